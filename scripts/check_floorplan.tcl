# ------------------------------------------------------------------
# check_floorplan.tcl   floorplan and scan targets of llrf_core
# ------------------------------------------------------------------

set misses 0
proc miss {text} {
  global misses
  puts "MISS  $text"
  incr misses
}

proc finish {} {
  global misses
  if {$misses} {
    puts "CHECK FAIL: $misses misses"
    exit 1
  }
  puts "CHECK PASS"
  exit 0
}

# ------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------

set target(utilization)  0.52
set target(aspect)       1.4
set target(rows)         {sp er ff}
set target(channel)      70.0
set target(corridors)    {60.0 150.0 60.0}
set target(chains)       8
set target(lockup_cell)  sg13g2_dllrq_1
set target(top_layer)    Metal5
set target(south)        {adc_data adc_valid trig_pulse rst_n clk dac_valid dac_data diag_valid diag_data}
set target(north)        {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_prdata apb_pready apb_pslverr pclk presetn}
set target(west)         {test_mode scan_en scan_in scan_out}

# Relative tolerance on sizes, and absolute one in um on spacings
set tolerance 0.01
set slack_um  5.0

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

foreach name {PLAN FLOORPLAN_DB PLACED_DB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    miss "cannot read $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
    finish
  }
}

if {[catch {source $::env(PLAN)} message]} {
  miss "cannot read the settings $::env(PLAN): $message"
  finish
}
foreach key {utilization aspect rows table_order halo channel corridor centre_corridor
             south_pins north_pins west_pins scan_chains lockup_cell signal_layers} {
  if {![info exists plan($key)]} {
    miss "settings lack plan($key)"
  }
}
if {$misses} {
  finish
}

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

if {abs($plan(utilization) - $target(utilization)) > 1e-6} {
  miss "settings: utilization $plan(utilization), target $target(utilization)"
}
if {abs($plan(aspect) - $target(aspect)) > 1e-6} {
  miss "settings: aspect $plan(aspect), target $target(aspect)"
}
if {$plan(rows) ne $target(rows)} {
  miss "settings: rows north to south $plan(rows), target $target(rows)"
}
foreach edge {south north west} {
  if {$plan(${edge}_pins) ne $target($edge)} {
    foreach port $plan(${edge}_pins) {
      if {$port ni $target($edge)} {
        miss "settings: $port on the $edge edge, which the target does not list there"
      }
    }
    foreach port $target($edge) {
      if {$port ni $plan(${edge}_pins)} {
        miss "settings: $port missing from the $edge edge"
      }
    }
    if {[lsort $plan(${edge}_pins)] eq [lsort $target($edge)]} {
      miss "settings: $edge edge order $plan(${edge}_pins), target $target($edge)"
    }
  }
}
if {$plan(scan_chains) != $target(chains)} {
  miss "settings: $plan(scan_chains) scan chains, target $target(chains)"
}
if {$plan(lockup_cell) ne $target(lockup_cell)} {
  miss "settings: lockup cell $plan(lockup_cell), target $target(lockup_cell)"
}
if {[lindex $plan(signal_layers) end] ne $target(top_layer)} {
  miss "settings: signals up to [lindex $plan(signal_layers) end], target $target(top_layer)"
}

# ------------------------------------------------------------------
# Utilization at the floorplan
# ------------------------------------------------------------------

set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $::env(FLOORPLAN_DB)} message]} {
  miss "cannot read $::env(FLOORPLAN_DB): $message"
  finish
}
set block [[$floorplan_db getChip] getBlock]
set core  [$block getCoreArea]
set used  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
if {abs($utilization - $target(utilization)) > $tolerance} {
  miss [format "floorplan: utilization %.3f, target %.2f" $utilization $target(utilization)]
}
puts [format "Floorplan utilization  %.3f" $utilization]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

if {[catch {read_db $::env(PLACED_DB)} message]} {
  miss "cannot read $::env(PLACED_DB): $message"
  finish
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die    [$block getDieArea]
set core   [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect / $target(aspect) - 1.0) > $tolerance} {
  miss [format "outline: die %.2f x %.2f um, aspect %.4f, target %.1f with the long edge south" \
    [um [$die dx]] [um [$die dy]] $aspect $target(aspect)]
}
puts [format "Die                    %.2f x %.2f um, aspect %.4f" [um [$die dx]] [um [$die dy]] $aspect]

# ------------------------------------------------------------------
# SRAM array
# ------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  miss "array: [llength $macros] macros, target 12"
}

set rows [dict create]
set columns [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ne "R0"} {
    miss "array: $name is [$inst getOrient], target R0 with pins south"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "array: $name is [$inst getPlacementStatus], target fixed"
  }
  if {![regexp {g_table\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]} $name -> index bank]} {
    miss "array: cannot tell the table and bank of $name"
    continue
  }
  set table [lindex $plan(table_order) $index]
  set box [$inst getBBox]
  dict lappend rows $table [list [um [$box yMin]] [um [$box yMax]]]
  dict lappend columns $bank [list [um [$box xMin]] [um [$box xMax]] $table]
}

# Rows from north to south, the top one against the core edge, with
# channels between them
set previous ""
foreach table $target(rows) {
  if {![dict exists $rows $table]} {
    miss "array: no row for table $table"
    continue
  }
  set ys [lsort -unique -index 0 [dict get $rows $table]]
  if {[llength $ys] != 1} {
    miss "array: the $table banks are not in one row"
  }
  lassign [lindex $ys 0] y0 y1
  if {$previous eq ""} {
    if {[um [$core yMax]] - $y1 > $slack_um} {
      miss [format "array: top row %s ends %.1f um below the core edge" $table [expr {[um [$core yMax]] - $y1}]]
    }
  } else {
    set channel [expr {$previous - $y1}]
    if {$channel < 0} {
      miss "array: row $table lies above the row before it"
    } elseif {abs($channel - $target(channel)) > $slack_um} {
      miss [format "array: channel above row %s is %.1f um, target %.0f" $table $channel $target(channel)]
    }
  }
  set previous $y0
}

# Banks 0 to 3 from west to east, with the corridors between them
set edges {}
foreach bank {0 1 2 3} {
  if {![dict exists $columns $bank]} {
    miss "array: no column for bank $bank"
    continue
  }
  set xs [lsort -unique [lmap entry [dict get $columns $bank] {lrange $entry 0 1}]]
  if {[llength $xs] != 1} {
    miss "array: bank $bank is not one column"
  }
  lappend edges [lindex $xs 0]
}
if {[llength $edges] == 4} {
  foreach corridor $target(corridors) left [lrange $edges 0 2] right [lrange $edges 1 3] {
    set width [expr {[lindex $right 0] - [lindex $left 1]}]
    if {abs($width - $corridor) > $slack_um} {
      miss [format "array: corridor of %.1f um between columns, target %.0f" $width $corridor]
    }
  }
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# No row and no standard cell within the halo of a macro
set halo [expr {round($plan(halo) * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
proc inside {box keepout} {
  lassign $keepout x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[inside [$row getBBox] $keepout]} {
      miss "keep-out: row [$row getName] enters the halo of [lindex $keepout 4]"
    }
  }
}
# Cells are held to the halos once legalized. Before that, in a global
# placement, the cut rows alone keep them out.
set row_ys [dict create]
foreach row [$block getRows] {
  dict set row_ys [[$row getBBox] yMin] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![dict exists $row_ys [[$inst getBBox] yMin]]} {
    set legal 0
    break
  }
}
if {$legal} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    foreach keepout $keepouts {
      if {[inside [$inst getBBox] $keepout]} {
        incr intruders
        if {$intruders <= 5} {
          miss "keep-out: [$inst getName] lies in the halo of [lindex $keepout 4]"
        }
      }
    }
  }
  if {$intruders > 5} {
    miss "keep-out: [expr {$intruders - 5}] more cells lie in macro halos"
  }
} else {
  puts "Note: cells are not legalized yet, so only rows are held to the halos"
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Ports of a name in bit order
proc ports_of {name} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend found [list 0 $bterm]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
      lappend found [list $index $bterm]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

foreach edge {south north west} {
  set previous -1e9
  set previous_name ""
  foreach name $target($edge) {
    set ports [ports_of $name]
    if {![llength $ports]} {
      miss "pins: no port $name"
      continue
    }
    foreach bterm $ports {
      lassign [$bterm getFirstPinLocation] placed x y
      if {!$placed} {
        miss "pins: [$bterm getName] is not placed"
        continue
      }
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set side [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : \
                      [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
      if {$side ne $edge} {
        miss "pins: [$bterm getName] on the $side edge, target $edge"
        continue
      }
      set position [expr {$edge eq "west" ? $y : $x}]
      if {$position <= $previous} {
        miss "pins: [$bterm getName] comes before $previous_name along the $edge edge"
      }
      set previous $position
      set previous_name [$bterm getName]
    }
  }
}

# APB pins inside the centre corridor
if {[llength $edges] == 4} {
  set corridor_x0 [lindex $edges 1 1]
  set corridor_x1 [lindex $edges 2 0]
  foreach name $target(north) {
    foreach bterm [ports_of $name] {
      lassign [$bterm getFirstPinLocation] placed x y
      if {[um $x] < $corridor_x0 || [um $x] > $corridor_x1} {
        miss [format "pins: %s at x %.1f um, outside the centre corridor" [$bterm getName] [um $x]]
      }
    }
  }
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Clock port of a register, through buffers, inverters and gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Buffers and the delay cells of hold repair pass a chain on unchanged
proc passes_on {cell} {
  return [expr {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]}]
}

# Next element of a chain: the scan flop or lockup latch that the net
# feeds through its scan or data pin, looking through buffers
proc next_element {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set cell [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && $cell eq $::plan(lockup_cell)} {
      lappend found [list latch $inst]
    } elseif {$pin eq "A" && [passes_on $cell]} {
      lappend found {*}[next_element [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" && [passes_on [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm X] getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

set lengths {}
set chained 0
for {set chain 0} {$chain < $target(chains)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "chains: no net on scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set changes 0
  set domain ""
  set last ""
  while {1} {
    set next [next_element $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      miss "chains: chain $chain forks after [expr {$last eq {} ? {its input} : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind inst
    if {$kind eq "latch"} {
      incr changes
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set port_name [clock_port [$inst findITerm CLK]]
    if {$domain ne "" && $port_name ne $domain && $changes == 0} {
      miss "chains: chain $chain changes from $domain to $port_name without a lockup latch at [$inst getName]"
    }
    set domain $port_name
    incr length
    set last $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || $length > $scan_flops} {
      break
    }
  }
  if {$changes > 1} {
    miss "chains: chain $chain changes clock domain $changes times"
  }
  if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
    miss "chains: chain $chain does not end on scan_out\[$chain\]"
  }
  lappend lengths $length
  incr chained $length
}
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    miss "chains: lengths $lengths differ by $spread flops, target at most 1"
  }
  if {$chained != $scan_flops} {
    miss "chains: $chained of $scan_flops scan flops are in the chains"
  }
  puts "Scan chains            $lengths"
}

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

# Supply straps stay off TopMetal2, and signal wires, once routed, on
# the target layer or below
set top_level [[[[ord::get_db] getTech] findLayer $target(top_layer)] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
          miss "layers: [$net getName] has a TopMetal2 strap, which the chip owns"
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_SHORT} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
        incr high
        break
      }
    }
  }
}
if {$high} {
  miss "layers: $high signal nets are routed above $target(top_layer)"
}

finish
