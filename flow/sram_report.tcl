# ------------------------------------------------------------------
# sram_report.tcl   worst read and input hold of each table
# ------------------------------------------------------------------

set table_macros [dict create]
foreach macro [get_cells -hierarchical -filter "ref_name == $plan(sram)"] {
  regexp {g_table\\?\[(\d)\\?\]} [get_full_name $macro] -> table
  dict lappend table_macros $table $macro
}

foreach table {0 1 2} name {sp ff er} {
  set macros [dict get $table_macros $table]
  # One corner when the caller names it, else the worst of all
  set corner_args {}
  if {[info exists sta_corner]} {
    set corner_args [list -corner $sta_corner]
  }
  puts "Table $name, [llength $macros] banks: worst read from the macros"
  report_checks -from $macros -path_delay max -format end {*}$corner_args
  puts "Table $name, [llength $macros] banks: worst hold at the macro inputs"
  report_checks -to [get_pins -of_objects $macros -filter "direction == input"] -path_delay min -format end {*}$corner_args
}
