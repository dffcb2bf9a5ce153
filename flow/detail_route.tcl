# ------------------------------------------------------------------
# detail_route.tcl   fill, detailed routing and antenna rounds
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# ROUTE_RESUME=1 takes up a routed database that this stage saved before
# its antenna rounds, when the rounds were lost, and skips the first
# route. Its global route must be the one of 5_1_grt.odb, whose hash is
# written beside it and compared here.
proc grt_hash {} {
  return [lindex [exec sha256sum $::build_dir/5_1_grt.odb] 0]
}
set resume [expr {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME) eq "1"}]
if {$resume} {
  set source_file $build_dir/5_2_route_first.grt_sha256
  if {![file exists $source_file] || [string trim [read [open $source_file]]] ne [grt_hash]} {
    error "5_2_route_first.odb was not routed from this 5_1_grt.odb"
  }
  load_stage $build_dir/5_2_route_first.odb
} else {
  load_stage $build_dir/5_1_grt.odb
}

set_routing_layers -signal [join $plan(signal_layers) -] -clock Metal3-Metal5
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}

set route_args [list \
  -droute_end_iter 64 \
  -output_drc $build_dir/logs/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1]

if {!$resume} {
# ------------------------------------------------------------------
# Repair on the final global routes
# ------------------------------------------------------------------

# The global-route stage repairs with its diodes in place, but its
# legalization and incremental route come after the repair. There, a
# table port's write data gate ended up driving 0.44 pF toward its four
# banks, spread along the macro row, at 6 ns of slew, and setup fell
# from met to -1.43 ns (run G5). One more repair on the routes as they
# stand comes first; the antenna rounds after routing take any net that
# it changes.
estimate_parasitics -global_routing
read_port_budgets
source $flow_dir/hold_view.tcl
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
set_dont_use sg13g2_buf_1
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 0.20 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
check_antennas

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Fill goes in ahead of the router, so that its wires see it. Decap
# cells are left out.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route {*}$route_args

# The routed database is kept before the antenna rounds, which can fail
write_db $build_dir/5_2_route_first.odb
set out [open $build_dir/5_2_route_first.grt_sha256 w]
puts $out [grt_hash]
close $out
}

# ------------------------------------------------------------------
# Antenna rounds
# ------------------------------------------------------------------

# Diodes need room, so the fill leaves for each round and returns after
# it. Each round costs another routing pass, so at most three.
set round 0
while {[check_antennas] > 0 && $round < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route {*}$route_args
  incr round
}
check_antennas

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area

write_db $build_dir/5_2_route.odb
