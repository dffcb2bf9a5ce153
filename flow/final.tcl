# ------------------------------------------------------------------
# final.tcl   final database, netlist, DEF and parasitics
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage $build_dir/5_4_eco.odb

global_connect
write_db $build_dir/6_final.odb

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The DEF and the database are written ahead of extraction, which
# drops the router's patches
write_def $build_dir/6_final.def
# Cells without a Liberty view (fill, taps) carry no logic
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[get_lib_cells -quiet */$name] eq ""} {
        lappend names $name
      }
    }
  }
  return $names
}
write_verilog -remove_cells [physical_only_masters] $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
read_port_budgets

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

source $flow_dir/clock_report.tcl
source $flow_dir/sram_report.tcl
source $flow_dir/cell_report.tcl
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage
