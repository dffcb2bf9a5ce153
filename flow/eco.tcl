# ------------------------------------------------------------------
# eco.tcl   timing repair on the routed database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# A second round takes the first one's database and its own extraction
set eco_in  [expr {[info exists ::env(ECO_IN)]  ? $::env(ECO_IN)  : "5_2_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_3_eco"}]
load_stage $build_dir/$eco_in.odb

set_routing_layers -signal [join $plan(signal_layers) -] -clock Metal3-Metal5
set block [ord::get_db_block]

# The hold checks of scan shift join the view unless ECO_VIEW=func. The
# clock-tree and global-route stages repair them in bulk; a database
# whose tree was built without them needs some 2,200 hold cells here,
# and the incremental global route of that many stayed over an hour in
# its maze routing, twice (run F2's ECO). Such a database takes
# ECO_VIEW=func, and its shift-mode hold stays open.
set eco_view shift
if {[info exists ::env(ECO_VIEW)]} {
  set eco_view $::env(ECO_VIEW)
}
if {$eco_view ni {shift func}} {
  error "ECO_VIEW is shift or func, not $eco_view"
}

foreach setting {ECO_PORT_BRANCH_UNITS ECO_REPAIR_MARGIN ECO_DRIVE_SHARE} {
  if {![info exists ::env($setting)]} {
    error "ECO: $setting is not set (the Makefile sets it)"
  }
}
set port_branch_units $::env(ECO_PORT_BRANCH_UNITS)
set repair_margin     $::env(ECO_REPAIR_MARGIN)
set drive_share       $::env(ECO_DRIVE_SHARE)

# ------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------

# Sign-off's own extraction of this database, one file a corner (the
# Makefile runs its parasitics check ahead of this stage), so that the
# repair sees what sign-off reads: maximum RC at the slow corner,
# minimum at the fast one, and its via resistances. The flow's own
# extraction at nominal RC read setup 0.9 ns better than sign-off on the
# first routed layout (run S1).
set spef_dir $build_dir/${eco_out}_parasitics/parasitics
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef_file $spef_dir/$name.spef
  if {![file exists $spef_file]} {
    error "sign-off parasitics $spef_file are missing"
  }
  read_spef -corner $corner $spef_file
}

# Port budgets from the mean arrival on these parasitics
read_port_budgets

set ::hold_view_shift [expr {$eco_view eq "shift"}]
source $flow_dir/hold_view.tcl

# Sign-off times scan data inputs for setup in func too: scan_in into
# the pclk chain's head is bounded by the 8 ns crossing, and it missed
# by 1.78 ns behind four hold cells (run S3). The ECO takes back the
# cut that the earlier stages make.
unset_path_exceptions -setup -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "lib_pin_name == SCD"]

# In scan shift the APB inputs count from the shift clock's mean
# arrival, which the clk registers set, and not from pclk: apb_paddr[2]
# missed hold by 8 ps there (run S3)
if {$eco_view eq "shift"} {
  set_input_delay -min 0.0 -add_delay {*}[at_mean_arrival clk] \
    [get_ports {apb_paddr[*] apb_pwdata[*] apb_psel apb_penable apb_pwrite}]
}
puts "ECO: view $eco_view"

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
puts [format "ECO: before, setup %.3f ns, hold %.3f ns, %d slew and %d load misses" \
  [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $slew_misses $cap_misses]
report_check_types -max_slew -max_capacitance -violators

# ------------------------------------------------------------------
# Repair, when anything fails
# ------------------------------------------------------------------

# Where each instance stands now, to find the nets that the repair
# touches
proc placement_map {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] "[$inst getLocation] [[$inst getMaster] getName]"
  }
  return $places
}

# Input ports that drive logic without a port buffer. buffer_ports
# skips inputs under case analysis, and repair_design does not buffer a
# net that a port drives: test_mode reached the 24 reset release units
# across the die straight from its pin, at 3.4 ns of slew (run G5's
# final report).
proc unbuffered_inputs {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "POWER" && ![string match "*antenna*" [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads > 1} {
      lappend ports $bterm
    }
  }
  return $ports
}
# Driver pins of nets whose slew or load at the slow corner is over the
# share of its limit, nets driven by a port or by the clock tree left
# out (the port buffers and the clock-buffer sizing take those), and
# drivers that are buffers of the strongest size used here
proc overloaded_drivers {share} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -scenes slow -max_count 1000000 -no_line_splits
  }
  set drivers [dict create]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {![regexp {\((VIOLATED|MET)\)$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)$} $line -> name limit value]} {
      error "ECO: unparsed check line: $line"
    }
    if {$limit <= 0 || $value <= $share * $limit} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "ECO: check on $name, which is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND CLOCK} || [llength [$db_net getBTerms]] > 0} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    if {[get_property [get_cells -of_objects $driver] ref_name] in {sg13g2_buf_8 sg13g2_buf_16}} {
      puts "ECO: [get_full_name $driver] is a strong buffer at [format %.0f%% [expr {100.0 * $value / $limit}]] of its limit on $name"
      continue
    }
    dict set drivers [get_full_name $driver] $driver
  }
  return [dict values $drivers]
}
proc eco_buffer {master name input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set port_buffers [unbuffered_inputs]
puts "ECO: [llength $port_buffers] input ports without a port buffer: [lmap bterm $port_buffers {$bterm getName}]"
set overloaded [llength [overloaded_drivers $drive_share]]
puts "ECO: $overloaded drivers over [format %.0f%% [expr {100.0 * $drive_share}]] of a slew or load limit"

if {$setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0 || $cap_misses > 0 || [llength $port_buffers] > 0 || $overloaded > 0} {
  remove_fillers
  set before [placement_map]

  # The database keeps the markers of an earlier route, which the count
  # must not include
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    puts "ECO: [$category getMarkerCount] congestion markers of an earlier route removed"
    odb::dbMarkerCategory_destroy $category
  }

  global_route -start_incremental

  # The port gets a buffer at its pin, and each unit that it reaches a
  # buffer of its own among that unit's loads. repair_design cannot
  # build this tree: the new nets have no parasitics in its view, and the
  # die-wide net behind a port buffer looked short to it (first try of
  # run S4). A diode goes with the unit of its nearest load.
  foreach bterm $port_buffers {
    set block    [ord::get_db_block]
    set name     [$bterm getName]
    set port_net [$bterm getNet]
    set loads    {}
    set diodes   {}
    foreach iterm [$port_net getITerms] {
      if {[string match "*antenna*" [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes $iterm
      } else {
        lappend loads $iterm
      }
    }

    set groups [dict create]
    foreach iterm $loads {
      dict lappend groups [lindex [split [[$iterm getInst] getName] /] 0] $iterm
    }
    foreach diode $diodes {
      lassign [[$diode getInst] getLocation] dx dy
      set best {}
      set best_distance inf
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [lindex [split [[$iterm getInst] getName] /] 0]
        }
      }
      dict lappend groups $best $diode
    }
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
    }

    set trunk [odb::dbNet_create $block ${name}_trunk]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    eco_buffer sg13g2_buf_8 ${name}_port_buffer $port_net $trunk [$box xMin] [$box yMin]

    set units {}
    dict for {unit iterms} $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $iterms]
      lappend units [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $iterms]
    }

    # With ECO_PORT_BRANCH_UNITS above 0, the units are halved along the
    # wider side into branches of at most that many, each with a buf_8 at
    # its centre. With 0 they all hang on the trunk.
    set branches [list $units]
    set done {}
    while {[llength $branches] > 0} {
      set branch [lindex $branches 0]
      set branches [lrange $branches 1 end]
      if {$port_branch_units == 0 || [llength $branch] <= $port_branch_units} {
        lappend done $branch
        continue
      }
      set xs [lsort -integer [lmap unit $branch {lindex $unit 0}]]
      set ys [lsort -integer [lmap unit $branch {lindex $unit 1}]]
      set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
      set branch [lsort -integer -index $axis $branch]
      set half [expr {[llength $branch] / 2}]
      lappend branches [lrange $branch 0 [expr {$half - 1}]] [lrange $branch $half end]
    }

    set index 0
    set branch_index 0
    foreach branch $done {
      if {$port_branch_units == 0} {
        set branch_net $trunk
      } else {
        set branch_net [odb::dbNet_create $block ${name}_branch_$branch_index]
      }
      set sum_x 0
      set sum_y 0
      foreach unit $branch {
        lassign $unit x y iterms
        incr sum_x $x
        incr sum_y $y
        set net [odb::dbNet_create $block ${name}_net_$index]
        foreach iterm $iterms {
          $iterm connect $net
        }
        eco_buffer sg13g2_buf_2 ${name}_buffer_$index $branch_net $net $x $y
        incr index
      }
      if {$port_branch_units > 0} {
        set count [llength $branch]
        eco_buffer sg13g2_buf_8 ${name}_branch_buffer_$branch_index $trunk $branch_net \
          [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        incr branch_index
      }
    }
    puts "ECO: $name buffered at its pin, at $branch_index branches and at $index units"
  }
  global_connect

  # Repair aims at 1 - ECO_REPAIR_MARGIN of each limit on sign-off's
  # extraction, and the reroute of the nets that it changes may add the
  # rest up to the specification's 90%. New buffers start at buf_2, as in
  # the clock-tree and global-route stages.
  set_dont_use sg13g2_buf_1
  repair_design -slew_margin [expr {100 * $repair_margin}] -cap_margin [expr {100 * $repair_margin}]

  # Drivers that stay over ECO_DRIVE_SHARE of their slew or load limit
  # after repair_design, which sizes no register and no macro, each get
  # a buffer at the output pin that takes over all of the loads. A
  # register is never resized here: its wider cell moves in legalization,
  # and its clock net is routed again, which moved the port registers'
  # clock arrivals (run L4-4, 404 registers sized up).
  set buffered 0
  foreach driver [overloaded_drivers $drive_share] {
    set net   [get_nets -of_objects $driver]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x y
    if {!$ok} {
      error "ECO: no position for the pin [get_full_name $driver]"
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -load_pins [lmap pin $loads {get_full_name $pin}] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_drive_$buffered -net_name eco_drive_net_$buffered
    puts "ECO: buffer eco_drive_$buffered at [get_full_name $driver], [llength $loads] loads"
    incr buffered
  }
  puts "ECO: $buffered drivers buffered for slew or load"

  # Clock buffers whose output slew at the slow corner exceeds twice the
  # typical clock-slew limit take the next stronger cell. A delay buffer
  # (buf_4) of the tree drove a star net of 374 fF over 1 mm at 600 ps,
  # and the SRAM bank branch behind it arrived 1.2 ns after the mean in
  # scan shift, the port-skew miss of run S4.
  set resized 0
  foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_*"] {
    set inst [sta::sta_to_db_inst $cell]
    set net  [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_(\d+)$} $master -> size] || $size >= 16} {
      continue
    }
    set slew [get_property [get_pins -of_objects $cell -filter "direction == output"] slew_max]
    if {$slew > 0.3} {
      replace_cell $cell sg13g2_buf_[expr {2 * $size}]
      puts [format "ECO: clock buffer %s %s to buf_%d at %.0f ps" [get_full_name $cell] $master [expr {2 * $size}] [expr {$slew * 1000}]]
      incr resized
    }
  }
  puts "ECO: $resized clock buffers sized up for slew"
  # 0.18 ns on sign-off's own extraction, so that 0.15 ns is left after
  # the reroute
  repair_timing -setup -setup_margin 0.18 -repair_tns 100
  # 0.04 ns: with 0.02 ns the flow's view left one scan-input hold path
  # at -0.002 ns in sign-off's scan_shift mode (run T8)
  repair_timing -hold -hold_margin 0.04

  # Only new and resized cells move, around cells that keep their wires
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq "[$inst getLocation] [[$inst getMaster] getName]"
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement

  # repair_timing can leave a few hold endpoints (RSZ-0064), mostly SRAM
  # inputs. Each gets a delay cell next to the driver of its net.
  set delays 0
  foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
    set pin    [$path_end pin]
    set net    [get_nets -of_objects $pin]
    set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_full_name $net] -load_pins [get_full_name $pin] \
      -location [lmap coordinate [$driver getLocation] {expr {$coordinate / 1000.0}}] \
      -buffer_name eco_hold_$delays -net_name eco_hold_net_$delays
    incr delays
  }
  puts "ECO: $delays delay cells on hold endpoints that repair left"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net on a new, moved or resized instance is routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq "[$inst getLocation] [[$inst getMaster] getName]"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets routed again"

  # With some 2,000 hold cells of the shift view, the incremental route
  # spent over an hour in its congestion iterations on one thread, so
  # their number is bounded. In the four-lane ECO (run L4-1) five and
  # thirty iterations both left ten gcells over by one track, each a
  # gcell edge without a free track that one net must cross. With five
  # the detailed router refused the guides (DRT-0352), with thirty it
  # took them and cleared the overflow.
  global_route -end_incremental -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $build_dir/logs/${eco_out}_congestion.rpt
  set congested 0
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    set congested [$category getMarkerCount]
  }
  puts "ECO: $congested congestion markers after the incremental route"
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  set route_args [list -droute_end_iter 64 -output_drc $build_dir/logs/${eco_out}_drc.rpt -verbose 1]
  detailed_route {*}$route_args

  # Rerouted nets can break the antenna rule again: diodes and another
  # route, at most twice
  set round 0
  while {[check_antennas] > 0 && $round < 2} {
    remove_fillers

    # The diode repair routes its nets again on its own, and where the
    # incremental route left congestion it marks the guides congested,
    # which the detailed router then refuses (DRT-0352, four-lane ECO of
    # run L4-1). There the diodes go in between an incremental start and
    # an end that allows the congestion.
    if {$congested} {
      global_route -start_incremental
    }
    repair_antennas sg13g2_antennanp -diode_only -iterations 1 -ratio_margin 10
    detailed_placement
    if {$congested} {
      global_route -end_incremental -allow_congestion -congestion_iterations 30
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
    incr round
  }
  check_antennas
} else {
  puts "ECO: nothing to repair"
}

write_db $build_dir/$eco_out.odb
