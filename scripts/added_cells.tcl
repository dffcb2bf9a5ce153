# ------------------------------------------------------------------
# added_cells.tcl   cells that the flow added, by cause
# ------------------------------------------------------------------

# A report, not a check: every instance of the database in DB (default
# the final one) whose name carries the prefix of the flow step that
# made it, counted by step and by cause, with its share of all cells
# that carry logic (fill, taps and end caps left out). Instance names
# are those of the clock-tree, repair and ECO steps; an added cell
# whose name matches none of them is counted as "unclassified" and
# listed, so that a new step cannot hide in the totals.
source [file join [file dirname [info script]] .. flow setup.tcl]

set db_file $build_dir/6_final.odb
if {[info exists ::env(DB)]} {
  set db_file $::env(DB)
}
read_db $db_file

# Step prefix, step, cause. The prefix follows the module path of the
# instance (or starts its name) and is a regular expression.
set steps {
  clkbuf_slew        "clock leaf slew buffer"        "tree levels"
  clkbuf             "clock tree buffer"             "tree levels"
  clkload            "clock tree dummy load"         "tree levels"
  delaybuf           "clock latency balance"         "tree levels"
  pclk_d             "pclk insertion delay"          "tree levels"
  hold               "hold repair"                   "hold"
  eco_hold           "ECO hold delay cell"           "hold"
  rebuffer           "setup rebuffering"             "setup"
  split              "setup load split"              "setup"
  clone              "setup gate clone"              "setup"
  fanout             "fanout repair"                 "load"
  max_cap            "load repair"                   "load"
  max_length         "wire length repair"            "slew"
  load_slew          "slew repair"                   "slew"
  wire               "wire repair"                   "slew"
  eco_drive          "ECO driver buffer"             "slew"
  input              "input port buffer"             "ports"
  output             "output port buffer"            "ports"
  {\w+_port_buffer}  "ECO input port buffer"         "ports"
  {\w+_buffer_\d+$}  "ECO input port unit buffer"    "ports"
  ANTENNA            "antenna diode"                 "antenna"
}

# Cells that carry no logic
proc physical_only {master} {
  return [regexp {^sg13g2_(fill|decap|tap|antennanp)} $master]
}

set step_count  [dict create]
set cause_count [dict create]
set logic_cells 0
set unclassified {}
foreach inst [[ord::get_db_block] getInsts] {
  set name   [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  set added 0
  foreach {prefix step cause} $steps {
    if {[regexp "(^|\\.u_\\w+/|^u_\\w+/|/)$prefix" $name]} {
      dict incr step_count $step
      dict incr cause_count $cause
      set added 1
      break
    }
  }
  if {[physical_only $master] && !$added} {
    continue
  }
  if {!$added && [regexp {^sg13g2_(buf|dlygate|inv)} $master] && ![regexp {(^|/)_\d+_$} $name]} {
    lappend unclassified "$name $master"
  }
  incr logic_cells
}

puts "database $db_file"
puts [format "%-32s %-12s %7s" "step" "cause" "cells"]
foreach {prefix step cause} $steps {
  if {[dict exists $step_count $step]} {
    puts [format "%-32s %-12s %7d" $step $cause [dict get $step_count $step]]
  }
}
puts ""
puts [format "%-12s %7s %7s" "cause" "cells" "share"]
set added_total 0
foreach cause {setup hold slew load ports "tree levels" antenna} {
  set count [expr {[dict exists $cause_count $cause] ? [dict get $cause_count $cause] : 0}]
  incr added_total $count
  puts [format "%-12s %7d %6.1f%%" $cause $count [expr {100.0 * $count / $logic_cells}]]
}
puts [format "%-12s %7d %6.1f%%" "all added" $added_total [expr {100.0 * $added_total / $logic_cells}]]
puts [format "%-12s %7d" "logic cells" $logic_cells]
puts "buffers and delay cells of no known step: [llength $unclassified]"
foreach line [lrange $unclassified 0 19] {
  puts "  $line"
}
