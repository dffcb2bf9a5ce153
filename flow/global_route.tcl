# ------------------------------------------------------------------
# global_route.tcl   global routing, repair and antennas
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage $build_dir/4_cts.odb
# No parasitics are estimated ahead of the antenna repair (below), so
# the port budgets here count from the mean arrival without wires
read_port_budgets
source $flow_dir/hold_view.tcl

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

# Metal2 carries the cell pins' access, so it is held back most. The
# vertical layers carry most of the demand, from the south pins and the
# configuration buses to the SRAM array, so Metal4 keeps nearly all of
# its tracks, while the horizontal Metal3 and Metal5 have room to spare.
set_routing_layers -signal [join $plan(signal_layers) -] -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# The tree builder gives its clock nets non-default rules, and the
# incremental route after repair stopped on one of them with GRT-0183,
# heap underflow during 3D maze routing (net delaynet_85_clk, run T4).
# Clock nets are routed with the default width and spacing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/logs/5_1_congestion.rpt -verbose

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# Diodes only, and ahead of the timing repair. With the repair first,
# 1,061 diodes on 669 nets came after it and took setup from +0.05 ns
# to -3.62 ns, mostly on the APB read multiplexer, whose nand4_1 then
# drove 230 fF (run F3). Jumpers fared no better: of 691 nets over the
# ratio, 297 took jumpers, and the detailed router left 207 nets over
# it, mostly scan hops and bank read buses on long Metal3 and Metal4
# runs. A diode beside the gate holds whatever layers the router picks.
# The margin of 10% covers the difference between the global router's
# layer estimate and the detailed router's wires; 30% marked half again
# as many nets. One pass only: release 1.0's first pass put 1,306 diodes
# on 654 nets, and four more passes on the global routes added 498, while
# 132 nets still broke the rule after detailed routing. The rounds after
# detailed routing place diodes where the real wires need them.
repair_antennas sg13g2_antennanp -diode_only -iterations 1 -ratio_margin 10
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Repair on routed wire lengths
# ------------------------------------------------------------------

# The repair sees the diodes' load. Its new buffers split nets, so the
# antenna check below runs on the final global routes. No parasitics
# are estimated before the incremental route starts: with an estimate
# ahead of the antenna repair, its diodes left nets that the repair
# then refused with EST-0104, inconsistent parasitics state (runs G0
# and G2), and a second estimate after the diodes did not clear them.
global_route -start_incremental
# Repair buffers start at buf_2: the buf_1 trees that repair built drove
# 100 to 330 fF at 0.7 to 2 ns slew, on the core reset (run S1) and on
# the APB decode (this stage, before this line)
set_dont_use sg13g2_buf_1
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 0.20 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# The hold cells and their reroutes cost setup that the first pass had
# met (no setup miss before 905 hold cells, -0.74 ns after them, run G4)
repair_timing -setup -setup_margin 0.20 -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/logs/5_1_congestion_repair.rpt
check_antennas

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

source $flow_dir/cell_report.tcl
write_db $build_dir/5_1_grt.odb
