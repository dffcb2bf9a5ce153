# ------------------------------------------------------------------
# global_place.tcl   unit regions, global placement and scan chains
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal [join $plan(signal_layers) -] -clock Metal3-Metal5

# ------------------------------------------------------------------
# Floorplan geometry
# ------------------------------------------------------------------

set core      [$block getCoreArea]
set core_x0   [expr {double([$core xMin]) / $dbu}]
set core_y0   [expr {double([$core yMin]) / $dbu}]
set core_x1   [expr {double([$core xMax]) / $dbu}]

# Band of logic under the SRAM array, and the channels under each row
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {g_table\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]} [$inst getName] -> index bank
    set box [$inst getBBox]
    dict set macros [lindex $plan(table_order) $index] $bank [list \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
set band_y1 [expr {[lindex [dict get $macros ff 0] 1] - $plan(halo)}]

# South pin positions of a port pattern, west and east end
proc pin_span {pattern} {
  global block dbu
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lassign [$bterm getFirstPinLocation] found x y
      lappend xs [expr {double($x) / $dbu}]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# ------------------------------------------------------------------
# Unit regions
# ------------------------------------------------------------------

# Instances whose names begin with one of the prefixes
proc unit_insts {prefixes} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc unit_area {prefixes} {
  global dbu
  set area 0.0
  foreach inst [unit_insts $prefixes] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

# Region holding every instance under the prefixes
proc unit_region {name prefixes x0 y0 x1 y1} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members {}
  foreach inst [unit_insts $prefixes] {
    if {![[$inst getMaster] isBlock]} {
      $group addInst $inst
      lappend members $inst
    }
  }
  puts [format "Region %-6s %6d cells in (%7.1f %7.1f) (%7.1f %7.1f)" $name [llength $members] $x0 $y0 $x1 $y1]
}

# Regions are filled to this share of their rows. They tile the band
# in three tiers: converter-side units along the pins, the complex
# multiplier above the feedback, and control along the north side
set fill 0.6

# The ADC input registers sit above the ADC pins, and each lane above
# the bits of its own channels
lassign [pin_span adc_*] adc_x0 adc_x1
set adc_h   [expr {max(20.0, [unit_area u_adc/] / ($adc_x1 - $adc_x0) / $fill)}]
set lane_y0 [expr {$core_y0 + $adc_h}]
unit_region adc u_adc/ $adc_x0 $core_y0 $adc_x1 $lane_y0

set lane_ids {}
foreach inst [unit_insts g_lane] {
  regexp {g_lane\\?\[(\d)} [$inst getName] -> lane
  if {$lane ni $lane_ids} {
    lappend lane_ids $lane
  }
}
set channels [expr {(8 + [llength $lane_ids] - 1) / [llength $lane_ids]}]
foreach lane [lsort -integer $lane_ids] {
  set first [expr {14 * $channels * $lane}]
  set last  [expr {min(111, 14 * $channels * ($lane + 1) - 1)}]
  lassign [pin_span "adc_data\\\[$first\\\]"] x0
  lassign [pin_span "adc_data\\\[$last\\\]"] x1
  set height [expr {[unit_area "g_lane\[$lane\].u_lane/"] / ($x1 - $x0) / $fill}]
  unit_region lane$lane "g_lane\[$lane\].u_lane/" $x0 $lane_y0 $x1 [expr {$lane_y0 + $height}]
}

# Feedback with its output registers above the DAC and diagnostic pins
lassign [pin_span dac_*] dac_x0
set fb_y1 [expr {$core_y0 + [unit_area u_fb/] / ($core_x1 - $dac_x0) / $fill}]
unit_region fb u_fb/ $dac_x0 $core_y0 $core_x1 $fb_y1

# Control tier under the bank registers of the FF row: registers and
# host bridge centred under the APB corridor, the learning engine east
# of them, sequencer and table ports west of them. The learning engine
# and the registers share one height h, which solves
# h * (core_x1 - centre_x) = learn_area + registers_area / 2
set north_y1 [expr {$band_y1 - $plan(channel) + 2 * $plan(halo)}]
set centre_x [expr {([lindex [dict get $macros ff 1] 2] + [lindex [dict get $macros ff 2] 0]) / 2.0}]
set registers   {u_apb/ u_shadow/ u_bridge/}
set apb_area    [expr {[unit_area $registers] / $fill}]
set learn_area  [expr {[unit_area u_learn/] / $fill}]
set north_h     [expr {($learn_area + $apb_area / 2.0) / ($core_x1 - $centre_x)}]
set north_y0    [expr {$north_y1 - $north_h}]
set apb_x0      [expr {$centre_x - $apb_area / $north_h / 2.0}]
set apb_x1      [expr {$centre_x + $apb_area / $north_h / 2.0}]
unit_region apb   $registers $apb_x0 $north_y0 $apb_x1 $north_y1
unit_region learn u_learn/   $apb_x1 $north_y0 $core_x1 $north_y1

# The sequencer and table ports take the whole west block above the
# lanes, which no other unit needs
set lane_top 0.0
foreach region [$block getRegions] {
  if {[string match lane* [$region getName]]} {
    set lane_top [expr {max($lane_top, double([[lindex [$region getBoundaries] 0] yMax]) / $dbu)}]
  }
}
set ports {u_seq/ g_table[0].u_port/ g_table[1].u_port/ g_table[2].u_port/}
unit_region seq $ports $core_x0 [expr {$lane_top + $plan(halo)}] $apb_x0 $north_y1

# Complex multiplier between the lanes and the control tier, east of
# the lanes and above the feedback
set cal_x1 [expr {min($core_x1, $adc_x1 + [unit_area u_cal/] / $fill / ($north_y0 - $fb_y1))}]
unit_region cal u_cal/ $adc_x1 $fb_y1 $cal_x1 $north_y0

# Bank logic in the rows under its macro, whose pins face south. The
# read capture and the input registers of a bank sat 0.4 to 1 mm from
# their macro without a region (run S2), which cost read setup, input
# hold cells and the bank registers' load limits.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name   [string map {\\ ""} [$inst getName]]
  set prefix [string range $name 0 [string last / $name]]
  if {![regexp {g_table\[(\d)\]\.g_bank\[(\d)\]} $prefix -> table bank]} {
    error "cannot tell the table and bank of $name"
  }
  set box    [$inst getBBox]
  set x0     [expr {double([$box xMin]) / $dbu}]
  set x1     [expr {double([$box xMax]) / $dbu}]
  set top    [expr {double([$box yMin]) / $dbu - $plan(halo)}]
  set master [$inst getMaster]
  set logic  [expr {[unit_area $prefix] - double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set height [expr {max(20.0, $logic / ($x1 - $x0) / $fill)}]
  unit_region bank$table$bank $prefix $x0 [expr {$top - $height}] $x1 $top
}

# ------------------------------------------------------------------
# Global placement and scan chains
# ------------------------------------------------------------------

# The corridors' soft blockages stand aside while the units are placed
# in their regions, because the placer counts them as fixed cells in
# every region. Placement is not timing-driven: with regions, its
# rebuffering stops with RSZ-2008, and without them the units leave the
# pins and gather under the array. Timing repair follows placement.
set corridors {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend corridors [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  odb::dbBlockage_destroy $blockage
}
# The target density stays near the regions' fill, so that each unit
# spreads over its whole region and leaves room for the repair and
# clock buffers that follow
# The tree builder moves a clock gate to the middle of the sinks that it
# drives, which for the trunk gate is near the middle of the core. The
# gate is held there through global placement, so that its enable logic
# gathers near it. Placed by its connections, the last gate of its
# enable lay 700 um from the gate once the tree had moved it, and drove
# 0.09 pF at 1.2 ns of slew (runs T5 and T7).
set trunk [$block findInst u_trunk_gate/u_cell]
if {$trunk eq "NULL"} {
  error "no trunk clock gate u_trunk_gate/u_cell"
}
$trunk setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
$trunk setPlacementStatus FIRM

global_placement -density 0.62 -overflow 0.2 -routability_driven

# Read capture registers under their pins
# Placed by wire length alone, the capture registers of the low data
# bits of the west banks lay 190 to 300 um from their A_DOUT pins, whose
# limit is 64 fF, and the worst of them read 63.81 fF in release 1.1 and
# 64.32 fF in the four-lane run L4-4. Each capture register goes to one
# of the two rows under the halo at its pin, even bits above, and is held
# there through the settle pass.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set captures {}
set capture_before 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set top [expr {[$core yMin] + int(([$box yMin] - $plan(halo) * $dbu - [$core yMin]) / $row_height) * $row_height - $row_height}]
  foreach iterm [$inst getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    set net [$iterm getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]] || [[$load getMTerm] getName] ne "D"} {
      error "[$inst getName]/A_DOUT\[$bit\] drives [llength $loads] pins, not a capture register alone"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_y > [$box yMin] + $dbu} {
      error "[$inst getName]/A_DOUT\[$bit\] is not on the macro's south edge"
    }
    set register [$load getInst]
    lassign [$register getLocation] x y
    set capture_before [expr {max($capture_before, double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu)}]
    set width [[$register getMaster] getWidth]
    set x [expr {[$core xMin] + int(($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    $register setLocation $x [expr {$top - ($bit % 2) * $row_height}]
    $register setPlacementStatus FIRM
    lappend captures $register
  }
}
puts [format "Capture registers: %d moved under their A_DOUT pins, the farthest was %.1f um away" \
  [llength $captures] $capture_before]

source $flow_dir/scan_chains.tcl

# Ports get buffers once the chains own the scan ports
buffer_ports
global_connect

# A second pass settles the port buffers and the scan nets. On the
# four-lane floorplan it diverged every time (GPL-0307, with and without
# routability, at a smaller phase coefficient too, run L4-P1), while the
# first pass had converged. There the port buffers stay at their pins
# for detailed placement to legalize.
if {![info exists plan(settle_pass)] || $plan(settle_pass)} {
  global_placement -skip_initial_place -density 0.62 -routability_driven
}
$trunk setPlacementStatus PLACED
foreach register $captures {
  $register setPlacementStatus PLACED
}

# The regions have served. Repair buffers join no region, and the
# legalizer keeps such cells out of every region, so they go now.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach corridor $corridors {
  create_blockage -region $corridor -soft
}

estimate_parasitics -placement
report_design_area
write_db $build_dir/3_global_place.odb
