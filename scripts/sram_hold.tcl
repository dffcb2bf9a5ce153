# ------------------------------------------------------------------
# sram_hold.tcl   hold budget of one bank's SRAM inputs
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1

# The clock-tree database has the tree and no hold repair yet
set db   [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/4_1_tree.odb"}]
set bank   [expr {[info exists ::env(BANK)] ? $::env(BANK) : "g_table\[0\].g_bank\[0\]"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "fast"}]
load_stage $db
set_routing_layers -signal [join $plan(signal_layers) -] -clock Metal3-Metal5
estimate_parasitics -placement

set macro [get_cells -quiet "$bank.u_bank/u_macro"]
if {$macro eq ""} {
  error "no macro $bank.u_bank/u_macro"
}

# ------------------------------------------------------------------
# Paths into each input pin
# ------------------------------------------------------------------

puts "Hold into the SRAM inputs of $bank at the $corner corner, [file tail $db]"
puts [format "%-12s %-32s %9s %9s %9s %9s %9s" \
  "Pin" "Launch register" "Launch" "A_CLK" "Data" "Hold" "Slack"]
set groups [dict create]
set report [file join $build_dir sram_hold_path.txt]
foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
  set name [get_property $pin lib_pin_name]
  if {![regexp {^A_(ADDR|DIN|MEN|WEN|REN)} $name -> group]} {
    continue
  }
  set path_end [lindex [find_timing_paths -path_delay min -to $pin -scenes $corner -group_path_count 1] 0]
  if {$path_end eq ""} {
    error "no hold path into $name"
  }
  set capture [expr {[$path_end target_clk_delay] * 1e9}]
  set arrival [expr {[$path_end data_arrival_time] * 1e9}]
  set hold    [expr {[$path_end margin] * 1e9}]
  set slack   [expr {[$path_end slack] * 1e9}]
  set start   [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
  report_checks -path_delay min -to $pin -scenes $corner -format full_clock_expanded -digits 3 > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*-?[0-9.]+\s+(-?[0-9.]+) [\^v] \S+/CLK \(} $text -> launch]} {
    error "no launch clock pin in the hold path into $name"
  }
  puts [format "%-12s %-32s %9.3f %9.3f %9.3f %9.3f %9.3f" $name [lindex [split $start /] end] \
    $launch $capture [expr {$arrival - $launch}] $hold $slack]
  dict lappend groups $group [list $launch $capture [expr {$arrival - $launch}] $hold $slack]
}

# ------------------------------------------------------------------
# Summary by pin group
# ------------------------------------------------------------------

puts ""
puts [format "%-6s %5s %9s %9s %9s %9s %9s %7s" Group Pins Launch A_CLK Data Hold Slack Missed]
dict for {group rows} $groups {
  set sums {0 0 0 0}
  set worst inf
  set missed 0
  foreach row $rows {
    lassign $row launch capture data hold slack
    set sums [lmap sum $sums value [list $launch $capture $data $hold] {expr {$sum + $value}}]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr missed
    }
  }
  set count [llength $rows]
  puts [format "%-6s %5d %9.3f %9.3f %9.3f %9.3f %9.3f %7d" $group $count \
    {*}[lmap sum $sums {expr {$sum / $count}}] $worst $missed]
}
