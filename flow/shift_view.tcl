# ------------------------------------------------------------------
# shift_view.tcl   hold checks of scan shift, added to the flow's view
# ------------------------------------------------------------------

# OpenROAD repairs one set of constraints, the functional one, while
# sign-off also times scan shift. There one tester clock drives clk and
# pclk (scan_shift.sdc), so two kinds of hold check exist that the
# functional constraints leave out:
#  - every path between the two domains, which func bounds as a
#    crossing and cuts for hold, is a same-clock path across two trees;
#  - the APB outputs, launched on the pclk tree, are held against the
#    shift clock's mean arrival, which the clk registers dominate.
# The functional clocks' edges meet at time zero, as the shift clock's
# do, so taking back the hold cut between them gives the first check,
# and a minimum output delay from the core clock's mean arrival gives
# the second. On the first routed layout the flow read that output check
# 0.12 ns looser than sign-off did (run S1), hence its 0.15 ns. Setup
# stays as func has it. Sourced after the constraints, once the clock
# tree is built.

unset_path_exceptions -hold -from [get_clocks clk]  -to [get_clocks pclk]
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]

# scan_en is held constant in both sign-off modes, so its paths carry no
# check there. Its input delay counts from clk; without this cut, hold
# repair put delay cells on its branches to the pclk registers and pushed
# them past their 8 ns bound (-0.55 ns after the clock tree).
set_false_path -hold -from [get_ports scan_en] -to [get_clocks pclk]
set_output_delay -min 0.15 -add_delay {*}[at_mean_arrival clk] \
  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
