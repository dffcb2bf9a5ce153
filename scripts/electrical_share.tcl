# ------------------------------------------------------------------
# electrical_share.tcl   worst slew and load as a share of limit
# ------------------------------------------------------------------

# Every pin's slew and load against its Liberty limit at the slow and
# fast corners, on the database in DB with sign-off's parasitics in
# SPEF_DIR. Fails when any pin is over SHARE of its limit (default the
# specification's 90%).
source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
load_stage $::env(DB)
set share [expr {[info exists ::env(SHARE)] ? $::env(SHARE) : 0.9}]
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef $::env(SPEF_DIR)/$name.spef
  if {![file exists $spef]} {
    error "sign-off parasitics $spef are missing"
  }
  read_spef -corner $corner $spef
}

# ------------------------------------------------------------------
# Worst share of each check and corner
# ------------------------------------------------------------------

set report [file join $build_dir electrical_share.rpt]
set status 0
foreach corner {slow fast} {
  report_check_types -max_slew -max_capacitance -scenes $corner -max_count 1000000 -no_line_splits > $report
  set channel [open $report]
  set text [read $channel]
  close $channel

  set kind ""
  set worst [dict create]
  set pins 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line in {"max slew" "max capacitance"}} {
      set kind $line
      continue
    }
    if {![regexp {\((VIOLATED|MET)\)$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)$} $line -> pin limit value]} {
      error "unparsed check line: $line"
    }
    if {$kind eq ""} {
      error "check line before any check heading: $line"
    }
    incr pins
    if {$limit <= 0} {
      continue
    }
    set ratio [expr {$value / $limit}]
    if {![dict exists $worst $kind] || $ratio > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $ratio $pin $value $limit]
    }
  }
  foreach kind {"max slew" "max capacitance"} {
    if {![dict exists $worst $kind]} {
      puts "FAIL $kind at the $corner corner: no pin reported"
      set status 1
      continue
    }
    lassign [dict get $worst $kind] ratio pin value limit
    set verdict [expr {$ratio <= $share ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set status 1
    }
    puts [format "%s %s at the %s corner: worst %.1f%% of its limit, %s at %g of %g, bar %.0f%%" \
      $verdict $kind $corner [expr {100 * $ratio}] $pin $value $limit [expr {100 * $share}]]
  }
  puts "$pins check lines read at the $corner corner"
}
if {$status} {
  error "electrical share over the bar"
}
