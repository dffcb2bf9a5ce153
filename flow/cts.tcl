# ------------------------------------------------------------------
# cts.tcl   clock tree and timing repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage $build_dir/3_place.odb

set_routing_layers -signal [join $plan(signal_layers) -] -clock Metal3-Metal5

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaf clusters
# stay at 8 and the long trunks get a buffer every 100 um.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -repair_clock_nets

set_placement_padding -global -left 0 -right 0
detailed_placement

# Port budgets count from the mean arrival once the tree is built
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/llrf_core.sdc
source $flow_dir/shift_view.tcl
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Sign-off reads slew and load at maximum RC (1.12 times nominal) with
# its own via resistances. On the first routed layout, repair without
# margins left 58 slews and 150 loads over their limits there, and a
# reset tree of buf_1 cells at 2 ns slew that cost 0.9 ns of setup.
# Repair buffers start at buf_2: the buf_1 trees that repair built drove
# 100 to 330 fF at 0.7 to 2 ns slew, on the core reset (run S1) and on
# the APB decode (this stage, before this line)
set_dont_use sg13g2_buf_1
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
source $flow_dir/clock_report.tcl
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

write_db $build_dir/4_cts.odb
