# ------------------------------------------------------------------
# sram_timing.tcl   worst SRAM read and SRAM input hold of each table
# ------------------------------------------------------------------

# A report, not a check: the final database in the functional mode with
# the parasitics that sign-off extracted from it, one file a corner, so
# that the figures are the ones sign-off times. Environment: BUILD (the
# stage databases), SPEF_DIR (sign-off's parasitics folder).
source [file join [file dirname [info script]] .. flow setup.tcl]

foreach name {slow_1p08V_125C fast_1p32V_m40C} {
  if {![file exists $::env(SPEF_DIR)/$name.spef]} {
    error "sign-off parasitics $::env(SPEF_DIR)/$name.spef are missing"
  }
}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/func.sdc
read_spef -corner slow $::env(SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(SPEF_DIR)/fast_1p32V_m40C.spef

foreach corner {slow fast} {
  puts "== corner $corner"
  set sta_corner $corner
  source $flow_dir/sram_report.tcl
}
