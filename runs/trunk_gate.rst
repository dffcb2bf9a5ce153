==========================================================================
Run record: clock trunk gate, scan chain order and delay chains
==========================================================================

Release 1.0 met its power limits with little to spare (idle 14.3% of
15%) and closed setup at +0.041 ns. This record follows the runs that
looked for the causes on a clean rebuild of release 1.0's design and
tried the fixes: run R1.0-CT, release 1.0 rebuilt from a clean clone of
commit f0d9825 to global route with ``NUM_CORES=12``, and trials T2 to
T4 of the changed RTL and flow, each judged at the clock tree and at
global route. Power figures in this record are ``power_windows.py`` and
``clock_power.tcl`` on the clock-tree database with placement
parasitics and the SRAM access counts of section 13.3. They are
estimates: release 1.0's routed netlist drew 2.82 mW idle where its
clock-tree database reads 1.94 mW.

1. What runs between pulses in release 1.0
==========================================

``make clock-trunk`` on R1.0-CT's clock-tree database lists the part
of the ``clk`` network that no clock gate interrupts::

    Ungated clk buffers: 138
      sg13g2_buf_4              78
      sg13g2_buf_8              51
      sg13g2_inv_2               5
      sg13g2_inv_1               4
    Sinks: 101
      kind      unit                                 count  levels
      gate      g_table[*].g_bank[*].u_bank             12  8,9,10,11
      gate      u_cal_gate                               1  5
      gate      u_seq_gate                               1  6
      ...
      register  g_table[*].g_bank[*].u_bank_rst         12  23
      register  u_adc                                    7  23
      register  u_bridge                                15  23
      register  u_shadow                                14  23

The 68 free-running registers, 24 of them reset release registers
spread over the die next to their units, sit 23 levels below the port,
because the tree builder balances them against the gated registers,
whose own trees are deep, with chains of ``sg13g2_buf_4`` delay cells.
The 22 root and bank gates sit 5 to 11 levels down. Both parts run in
every cycle: 0.949 mW of the 1.161 mW of clock power in the idle window
at the clock tree, and 1.72 mW in release 1.0's routed report.

2. Scan chain order
===================

The chain stitcher sorted the flops by their position along the stripe
and then by stripe, and Tcl's stable ``lsort`` left the position as the
major key. The chains therefore ran up and down the die at each
position instead of along each stripe. Scan hop lengths on the placed
databases:

=========================  ============  ========  ================
Hop length                 R1.0-CT       T2        T4
=========================  ============  ========  ================
under 50 um                2,948         6,176
50 to 200 um               1,443         675
200 to 400 um              1,131         138
400 um and more            1,517         50
Scan wire in all           1,577 mm      240 mm
Setup at placement         +0.62 ns      +0.98 ns
=========================  ============  ========  ================

Each long hop hung up to 1.5 mm of wire on a functional register output.
At global route of R1.0-CT, 365 of the 736 pins over the antenna ratio
were scan data inputs (``SCD``), and the bank read and lane registers
made most of the rest.

3. Antenna diodes at global route
=================================

R1.0-CT's global route found 654 nets over the ratio with the 10%
margin and 662 at the rule itself, so the margin is not what makes the
count. The first repair pass placed 1,306 diodes on the 654 nets, and
the four further passes on the global routes brought the total to
1,804. Release 1.0 then still had 132 nets over the rule after detailed
routing. The GRT estimate by how far each net exceeds the rule (R1.0-CT,
at the rule):

=================  =====
Ratio over rule    Nets
=================  =====
1.0 to 1.1         49
1.1 to 1.5         187
1.5 to 2           118
2 to 3             163
3 and more         145
=================  =====

The global-route stage now makes one pass, and the rounds after detailed
routing take the nets that the real wires break. T2's global route,
with the new chain order, found 205 nets and placed 338 diodes.

4. Trunk gate, trials T2 to T4
==============================

T2 put the root gates, bank gates and release registers behind one
trunk gate (section 13.1 of the specification), with the trunk enable
the OR of all 20 enables behind it, the scan order fixed, setup margins
of 0.20 ns in repair, and one antenna pass. The tree builder moved the
trunk gate from beside the ``clk`` pin, where the placement stage had put
it, to the middle of its loads (1,117, 703 um), and the mean register
latency at the slow corner rose from 3.00 ns to 3.88 ns.

==========================================  ===========  ===========
Clock-tree database                         R1.0-CT      T2
==========================================  ===========  ===========
Flat-top power                              17.030 mW    16.657 mW
Partial load                                61.0%        62.9%
Idle                                        11.4%        8.9%
clk buffers with no gate ahead, idle        0.949 mW     0.688 mW
clk buffers behind the trunk only, flat     none         0.866 mW
Mean clk register latency, slow             3.00 ns      3.88 ns
==========================================  ===========  ===========

Idle fell, but the free-running branch was still balanced by four
chains of 16 to 22 ``sg13g2_buf_4`` cells (about 2 ns each), and the
trunk's own tree added 0.866 mW in every window with a pulse, so partial
load rose. At global route T2 missed setup by 0.51 ns on the trunk gate's
enable, from ER bank 3's release register through the OR of the bank
enables under the macros::

    clock network delay (propagated)               4.405
    g_table[0].g_bank[3].u_bank_rst/.../Q            0.480    4.885
    _27_/Y (sg13g2_nor2_2)   110 fF  slew 0.723    0.608    6.843
    _29_/Y (sg13g2_nand2_2)  175 fF  slew 0.943    0.991    7.888
    u_trunk_gate/u_cell/GATE                                9.503
    clock network delay (propagated)               0.695
    data required time                                      8.997
    slack (VIOLATED)                                        -0.506

T3 rebuilt the free-running chains from delay cells (section 13.4 of
the specification): 83 buffers in five runs became 24 delay cells, with
the mean latency behind each within 45 ps of the builder's. T3 was
stopped after its clock tree for T4. T4 also dropped the lane and bank terms from the trunk
enable, because they imply the pulse and table port enables, and
rebuilt the delay chains of the trunk's own tree.

==========================================  ===========  ===========  ===========
Clock-tree database                         R1.0-CT      T2           T4
==========================================  ===========  ===========  ===========
Flat-top power                              17.080 mW    16.657 mW    16.280 mW
Partial load                                61.1%        62.9%        61.9%
Idle                                        11.4%        8.9%         7.5%
clk buffers with no gate ahead              138          117          58
Their power, every window                   0.949 mW     0.688 mW     0.395 mW
Setup at the clock tree                     +0.16 ns     -0.04 ns     +0.22 ns
Setup at global route                       -1.43 ns     -0.51 ns     +0.34 ns
Hold cells at the clock tree                1,362        1,247        1,340
Diodes at global route                      1,804        338          385
Global route wirelength                     7.52 m       not kept     5.20 m
==========================================  ===========  ===========  ===========

T2's power figures are the tool's (its SRAM access power was not
counted, about 0.05 mW at flat-top and partial load); the other two
include the counted SRAM edges. R1.0-CT's setup at global route is
before the detailed-route stage's repair on the final global routes,
which release 1.0 also needed.

T4's first global route stopped with ``GRT-0183`` (heap underflow during
3D maze routing) on ``delaynet_85_clk``, a net of the tree builder with
its non-default rule. The global-route stage now clears the clock nets'
non-default rules before it routes, and the rerun of the same database
completed with no overflow.

T5 put the release registers behind a release gate of their own, open
only through a core reset and at the release edge (section 13.1). The
trunk's own tree behind the trunk gate alone dropped from 0.720 mW to
0.266 mW in every window with a pulse, and the mean register latency
rose to 4.02 ns at the slow corner.

==========================================  ===========  ===========
Clock-tree database                         T4           T5
==========================================  ===========  ===========
Flat-top power                              16.280 mW    15.751 mW
Partial load                                61.9%        60.7%
Idle                                        7.5%         8.3%
Idle power                                  1.220 mW     1.303 mW
clk buffers behind the trunk gate only      0.720 mW     0.266 mW
Setup at the clock tree                     +0.22 ns     +0.12 ns
Hold cells at the clock tree                1,340        1,736
Setup at global route                       +0.34 ns     +0.09 ns
Hold at global route                        -0.29 ns     -0.20 ns
Diodes at global route                      385          375
==========================================  ===========  ===========

Idle rose as a share because flat-top fell, and by 0.08 mW in itself,
with 61 ungated buffers against 58 (0.420 against 0.395 mW). T5's
global route went on to detailed routing.

5. Which diodes the real wires need
===================================

``make antenna-diodes`` on T5's first detailed route, which holds the
global-route stage's diodes, checks the rule on the routed wires twice,
as routed and with every diode taken off in the session::

    Diodes: 375 on 248 nets
    Nets over the rule as routed: 132
    Nets over the rule without diodes: 206, of them 87 of the 248 nets with a diode

Of the 248 nets that the global route marked, 161 would meet the rule
on their real wires without a diode, and 119 nets that it did not mark
break it. The global route's layer estimate is a poor guide on this
design, so the stage keeps to one pass, and the rounds after detailed
routing, which see the real wires, do the rest.

6. T5 routed, before the ECO
============================

T5's detailed route converged in about 13 minutes on 12 threads, with
132 nets over the antenna rule, then 11, 1 and 1 after the three rounds.
The first ECO round read -0.604 ns of setup on sign-off's extraction,
all of it on the trunk enable, from the units' release registers
through their reset terms, and its repair stopped at -0.017 ns; the run
was stopped there for T6. ``power_windows.py`` on the routed database
with sign-off's typical extraction (``typ_1p20V_25C.spef`` of the first
ECO round)::

    window       reads  writes  A_CLK tool mW A_CLK count mW    SRAM mW   power mW  of flat-top
    flat           478     240         0.0011         0.0515      0.054     17.600       100.0%
    partial        478     240         0.0011         0.0515      0.054     10.966        62.3%
    idle             0       0         0.0000         0.0000      0.003      1.566         8.9%

Release 1.0's routed figures, from the flow's own extraction of its
final database, were 19.78 mW, 62.8% and 14.3%.

7. Trunk enable from registers, T6 and T7
=========================================

T6 formed the trunk enable from registers (``trig_q``, ``trig_held``, the
pulse state, the learning engine's start and busy flag, each table
port's enable without its reset term) and a release register of the
trunk's own beside it, which also enables the release gate. Its global
route still missed by 0.59 ns on the trunk enable, now through a table
port's host access term::

    clock network delay (propagated)                        4.396
    u_seq/state[1]$_DFFE_PN0P_/Q                   0.420    4.816
    u_seq/hold10352/X (sg13g2_dlygate4sd3_1)       0.702    5.518
    u_seq/_1686_/Y (sg13g2_nor2b_1)  73 fF  slew 0.940  0.840  6.358
    g_table[1].u_port/_732_/Y (sg13g2_o21ai_1)     0.854    7.221
    ...
    u_trunk_gate/u_cell/GATE                                9.415
    clock network delay (propagated)                        0.767
    data required time                                      8.829
    slack (VIOLATED)                                       -0.585

The learning pass holds the host's requests off the FF and ER ports
(``host_hold``, from the pulse state), and the hold cell that the hold
repair put on the state register lies on this path. The detailed-route
stage's repair took it to +0.26 ns, but T5 showed that the ECO on
sign-off's extraction loses more than that on this enable. T7 takes each
port's host request before the hold (``wake`` in ``tbl_port``): a held
request opens the trunk but not the port's gate, so only power can
change, and only in the learning state, for nearly all of which the
learning engine's busy flag holds the trunk open anyway.
T6 was stopped in its detailed route.

T7 took the host request before its hold and held the trunk gate at
the middle of the core through global placement. At its global route
the trunk enable still missed by 0.57 ns, now from the core reset
synchronizer output, which it took from the end of the buffer tree that
carries that output to the 25 release registers::

    u_core_rst/release_n$_DFF_PN0_/Q                 0.452    5.066
    fanout6262/X (sg13g2_buf_2)   287 fF  slew 0.912  0.734  6.070
    fanout10191/X (sg13g2_buf_2)  380 fF  slew 1.203  0.915  7.681
    u_trunk_gate/u_cell/GATE                                  9.432
    slack (VIOLATED)                                         -0.568

Every other start point of the trunk enable had at least 1.19 ns to
spare at the same global route (``find_timing_paths`` from each
register group: the pulse state +1.47 ns, ``trig_q`` +2.26 ns, the
learning engine's ``busy`` +2.55 ns, ``u_trunk_rst`` +2.61 ns, the
sequencer's read request +1.19 ns). The core reset clears the trunk's
release register at once, so the synchronizer output adds nothing to
either enable, and T8 leaves it out.

8. T8 routed
============

T8's global route met setup by 0.49 ns, with the trunk enable off the
worst list, and the detailed-route stage's repair on the final global
routes gave +0.68 ns and hold +0.01 ns. Its first detailed route left 104
nets over the antenna rule, then 6 and 0 after two rounds.
``make antenna-diodes`` on that first route::

    Diodes: 466 on 271 nets
    Nets over the rule as routed: 104
    Nets over the rule without diodes: 180, of them 84 of the 271 nets with a diode

T8 went on through two ECO rounds (the first read -0.367 ns on
sign-off's extraction and repaired to +0.180 ns, the second -0.575 ns on
the scan input path ``scan_in[7]`` to ``u_apb/cfg_apb[134]`` and
repaired to +0.001 ns), the final database and GDS, 68 minutes after
its synthesis started.

9. T8's final database
======================

``make power-report`` on T8's final database with its own SPEF, the
SRAM edges counted::

    window       reads  writes  A_CLK tool mW A_CLK count mW    SRAM mW   power mW  of flat-top
    flat           478     240         0.0011         0.0515      0.054     17.630       100.0%
    partial        478     240         0.0011         0.0515      0.054     10.988        62.3%
    idle             0       0         0.0000         0.0000      0.003      1.614         9.2%
    PASS ir windows: drop at 1.25 x flat-top: VDD 0.610%, VSS 0.483%, limit 2.0%

The clock buffers by the gates ahead of them, against release 1.0's
routed report (its single row "clk no gate", 138 cells, 1.72 mW in every
window)::

    clock  row           cells    flat mW partial mW    idle mW
    clk    no gate          63      0.639      0.639      0.639
    clk    one gate        280      0.666      0.666      0.012
    clk    two gates       520      1.236      1.028      0.000
    clk    three gates    1707      2.498      1.345      0.001

``make added-cells`` on the final database: 13,420 added cells of 65,077
(release 1.0: 67,273 placed), 664 of them antenna diodes (release 1.0:
2,288), 3,073 hold cells, 5,733 fanout buffers.

The sign-off command on T8's build (``signoff run signoff/llrf_core.toml
-j 11`` with its own output folder) passed setup in both modes at every
corner: func +0.466 ns at the slow corner (release 1.0: +0.041 ns), and
func hold +0.028 ns at the fast corner. It failed on removal in scan
shift (-0.099 ns at the fast corner, ``rst_n`` and ``presetn`` to their
reset synchronizers), on one scan-shift hold path (-0.002 ns,
``scan_in[7]`` to the first flop of chain 7), and on one crossing that
no entry lists: the stripe order ends chain 7 on ``u_apb_rst.release_n``
(``pclk``), which reaches ``scan_out[7]``, where release 1.0's chain 7
ended on a ``cfg_apb`` flop that the entry names. Each stands in
``signoff/pending``. The five worst paths of each mode and check are in
``runs/t8_paths.txt``.

The rest of the run read SIGNOFF FAIL with 26 checks passing (lock,
design, size, structure, equiv, placement, grid, antenna, parasitics,
electrical, corners, lvs, bench, constrained, exceptions, sdc, coverage,
routing, macros, power, ir, gatesim, mutants, rtl, drc, goals) in 38
minutes on 11 jobs. Besides slack and crossings, two more failed:

- clocks: port-register skew in func at the slow corner, 0.679 ns of
  0.5, ``u_adc/smp_data[8]`` clocked at 4.858 ns against the mean of
  4.179 ns, 84 of 228 port registers over; 0.401 ns at the typical and
  0.239 ns at the fast corner pass, as do clock slew (125.4 ps) and scan
  shift (0.773 ns of 1.2). The ADC sample registers sit behind the
  trunk gate, six latency-balance buffers of the trunk's tree (shared
  with the release gate's branch), the ADC root gate and a fine gate.
  Release 1.0 read 0.227 ns. The register latencies at the slow corner
  on T8's final database with the flow's own SPEF (``::clock_arrival``
  of the sign-off's SDC helper) show two groups: the 112 ADC sample
  registers at 4.44 to 4.67 ns (mean 4.58), and the 32 DAC and 64
  diagnostic output registers at 3.94 to 4.05 ns, with the strobe and
  trigger registers at 4.05 and 4.31 ns. The ADC branch passes six
  latency-balance buffers of the trunk's tree (``delaybuf_261`` to
  ``delaybuf_266``, about 1.3 ns) that it shares with the release gate's
  branch; taking about 0.4 ns off that branch, or balancing the port
  registers as a group at the clock tree, is the fix to try next.
- record: the run was compared with release 1.0's ``runs/signoff.csv``
  (setup 0.465 against 0.041 ns, power 17.47 against 19.66 mW, wire
  length 4.13 against 6.44 m, cell area 1.031 against 1.063 mm2), as
  any run without ``--record`` is until the next release writes it.


The project's own checks on T8's final database all pass and each
rejects its bad input: check-floorplan, scan-sim (8 chains of 880 flops,
3,776 cycles), xprop-sim, power-report (the figures above), the IR taps
and windows, and gated-flops (6,954 of 7,040 flops, 98.8%).

10. Fixes after T8, not yet run
===============================

- The flow's hold view carries sign-off's scan-shift input delay on
  ``rst_n`` and ``presetn``. On T8's final database with its own SPEF the
  view reads -0.11 ns at ``u_core_rst`` and -0.07 ns at ``u_apb_rst`` at
  the fast corner, against sign-off's -0.099 and -0.087 ns, where the old
  view saw nothing, so hold repair and the ECO's delay cells now see
  these endpoints.
- The ECO repairs hold with a margin of 0.04 ns in place of 0.02 ns.
- The crossing entry for the chain end at ``scan_out`` also names
  ``u_apb_rst.release_n``. ``signoff run --only crossings`` on T8's
  build with the new entry passes the check's items (13 of 13 besides
  the pending row, which it then reports as having nothing under it, so
  the row is removed).

Trial T9 ran both ECO rounds of this flow (commit a679ab1) on T8's
first detailed route, on 6 threads, and then ``signoff run --only
slack``: the scan-shift removal items pass (nothing fails under their
pending row, which is removed), and func setup reads +0.457 ns. One
scan-shift hold path is left at -0.0002 ns, ``scan_in[7]`` to the first
flop of chain 7, about 1 mm from its pin. The ECO's own view reads that
path's setup at 0.000 ns against the 2 ns budget of the scan inputs in
func, so hold repair cannot add delay to it; the chain head has to move
nearer its pin. The port-register skew of the clocks check was not
rerun. The next complete run is release 1.1's ``make signoff`` from a
clean clone.

11. Port-register skew and the flow's port budgets, after T9
=============================================================

Sign-off's ``clocks`` check holds every register on a port path within
0.5 ns of the mean latency of all ``clk`` registers. A script with the
project's reading of that rule (the registers that ``adc_data``,
``adc_valid``, ``trig_pulse`` and ``scan_in`` reach through logic, and
those that reach ``dac_*``, ``diag_*`` and ``scan_out``; latency midway
between early and late, as the SDC helper takes it) gave 0.679 ns from
a mean of 4.179 ns on T8's final database with sign-off's slow
extraction, the figure the check reported. The 112 registers behind the
ADC root gate sat at 4.61 to 4.86 ns: the tree builder had hung the ADC
gate and the release gate, both shallow, at the end of one chain of six
balancing buffers on the trunk, and the release branch set the chain's
length. The DAC and diagnostic registers sat at 4.10 to 4.22 ns.

``flow/port_skew.tcl`` (sourced by ``cts.tcl`` after the delay chains
are rebuilt) groups the port registers by the root gate that clocks
them and moves a group's gate up its own clock path, tap by tap, when
the group of eight or more registers sits over 0.15 ns above the mean,
keeping the tap that brings the farthest port register nearest the
mean. On T8's tree database (clock-tree stage of the head, 8 threads)::

    Port registers: 237, farthest 0.718 ns from the mean latency 3.972 ns at the slow corner
    Port registers behind u_adc_gate/u_cell: 112, mean 4.621 ns
      tap delaynet_263_clk: farthest port register 0.440 ns from the mean 3.968 ns
      tap delaynet_262_clk: farthest port register 0.349 ns from the mean 3.963 ns
      tap delaynet_264_clk: farthest port register 0.346 ns from the mean 3.966 ns
    Port registers: farthest 0.349 ns from the mean latency 3.963 ns at the slow corner, u_seq/trig_q
    Port registers: farthest 0.149 ns from the mean latency 1.763 ns at the fast corner, u_seq/trig_q

The clock-tree estimate and sign-off agreed on T8 (0.70 against 0.68
ns before the move), so the move is judged at this stage. The stage
then added 1,667 hold cells (T8: 1,808) and closed at setup +0.81 ns
and hold -0.02 ns on its estimate (T8: +0.47 and -0.02).

The scan-input hold path of T9 had another cause. The SDC picks the
reference pin of every port budget, the register nearest the mean
latency, when it is read, and OpenSTA cannot replace an input delay
that has one. Each stage read the SDC on the bare database, before any
parasitics; on the routed database the ECO's choice was a lane reset
release register that sits 0.8 ns after the mean at the slow corner
once extracted. The ECO thus read ``scan_in[7]`` into the head of chain
7 at -0.575 ns of setup, against sign-off's +0.457, and at +0.113 ns of
hold, against sign-off's -0.0002, and downsized the hold cell there.
A stage after the tree now loads the SDC with plain budgets and
propagated clocks and reads it again once its parasitics are in
(``read_port_budgets`` in ``flow/setup.tcl``): after the placement
estimate at the clock tree, after the global-route estimate before the
detailed route, after sign-off's extraction in the ECO and after the
final extraction in the final stage's reports. Global route reads it
without parasitics as before, since no estimate may come ahead of its
antenna repair. The resolved SDC of the hand-off views is read on the
typical extraction. On T9's first ECO database the ECO's view now
reads that path at +0.126 ns of hold behind the delay cell it had
there, and the worst setup at -0.10 ns in place of -0.58 ns.
