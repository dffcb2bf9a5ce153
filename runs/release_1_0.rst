==========================================================================
Run record: the third ECO fix, trial T1 and release 1.0
==========================================================================

Sign-off S4 (run record "the head routed, its ECO rounds and sign-off S3
and S4") failed on 6 slews and 5 loads at the slow corner and on the
port registers' skew in scan shift at the slow corner (1.2036 ns of
1.2). This record gives the cause of each, the fix in the ECO script
(commit 2eb23f7), the trial T1 that ran both ECO rounds of that script on
the routed database of run G5, and release 1.0, the complete
``make signoff`` from a clean checkout of commit 2eb23f7.

1. Causes of S4's open items
============================

Both ECO rounds of S4 saw the slew and load misses that S4 reported
(the second round's report before repair lists ``g_table[0].u_port/_365_/Y``
at 3.24 ns, the three hold cells of ER bank 2 and SRAM output
``A_DOUT[1]``), and ``repair_design`` left them: it reported 8 slew and
124 load violations and inserted 2 buffers. Their drivers have no
stronger cell in the kit (``nand3_1``, ``dlygate4sd3_1``,
``sdfrbpq_2``, the SRAM output), and the long wire sits between the
driver and the first repair buffer.

The port-register skew in scan shift comes from one clock net. The
clock path to ER bank 0's read register ``rdata[16]`` at the slow corner
(S4's database and parasitics, ``report_checks -format
full_clock_expanded``)::

    delaybuf_144_clk/X  (buf_4)  fanout 2  120 fF  slew 204 ps  0.284 ns
    delaybuf_143_clk/X  (buf_4)  fanout 3  374 fF  slew 600 ps  0.613 ns
    delaybuf_142_clk/X  (buf_4)  fanout 1   86 fF  slew 178 ps  0.464 ns

``delaybuf_143_clk``, a latency-balance buffer of the tree at (1,134,
975) um, drives a star net to three loads at (816, 801), (1,714, 1,327)
and (678, 1,327) um, over 1 mm of wire: the SRAM bank branches of
leaves 1, 2 and 4. Its slow edge makes the buffer after it slow too,
and every register behind it arrives late. Over the 7,039 scan-flop
clock pins in scan shift at the slow corner, the arrivals span 2.817 to
4.568 ns around a mean of 3.304 ns. Sizing this buffer and the two other
clock buffers over 300 ps of slew (``delaybuf_59_clk`` at 424 ps,
``delaybuf_279_clk`` at 385 ps) to ``buf_8`` in STA, with the same
parasitics, moves the latest pin to 4.220 ns and the mean to 3.202 ns:
the latest pin's distance from the mean falls from 1.264 to 1.018 ns
(these figures take the rise arrival, which is not exactly the
command's measure; S4's command figure was 1.2036 ns). The second ECO
round's register sizing does not explain the miss: the late registers
are the read registers behind this net.

2. Fix in the ECO
=================

Two steps after ``repair_design`` and the register sizing (commit 2eb23f7):

- Each driver that STA still reports over its slew or load limit gets
  a ``buf_8`` at its output pin that takes over all of its loads. Nets
  driven by a port or by the clock tree are left out; the report lines
  are parsed strictly, and a line that does not parse stops the stage.
- Each clock buffer whose output slew at the slow corner exceeds 300 ps
  (twice the typical clock-slew limit) takes the next stronger buffer.

The clock-buffer step reads the slew that STA gives with sign-off's
parasitics; a buffer that the same round sizes is rerouted, and its new
slew is seen only by the next round (T1's second round took
``delaybuf_143_clk`` on from ``buf_8`` to ``buf_16`` at 307 ps).

3. Trial T1
===========

Stages through the detailed route of the head were unchanged in content
since run G5, so the ECO rounds ran on G5's routed database in the
working build with ``make build/llrf_core/5_4_eco.odb NUM_CORES=12``,
while the release run's first stages ran beside them. The clean
checkout of the release reproduced G5's databases exactly through the
clock tree (same hashes of ``2_floorplan.odb`` to ``4_cts.odb``; the
global route's log is identical but for its run time).

Round 1 (67 minutes)::

    ECO: before, setup -1.859 ns, hold -0.482 ns, 167 slew and 75 load misses
    ECO: test_mode buffered at its pin and at 26 units
    [INFO RSZ-0038] Inserted 35 buffers in 170 nets.
    ECO: 117 registers upsized for load
    ECO: 12 drivers buffered for slew or load
    ECO: clock buffer delaybuf_59_clk sg13g2_buf_4 to buf_8 at 424 ps
    ECO: clock buffer delaybuf_143_clk sg13g2_buf_4 to buf_8 at 595 ps
    ECO: clock buffer delaybuf_279_clk sg13g2_buf_4 to buf_8 at 379 ps
    [INFO RSZ-0051] Resized 13 instances: 13 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 10 hold buffers.
    ECO: 828 nets routed again
    antenna rounds: 31 nets, then 2, then 0

The 12 buffered drivers are the three table-port ``nand3_1`` gates and
the three hold cells of S4, the SRAM output ``A_DOUT[1]`` of SP bank 0
and five bank read registers that were still over their limit after
the register sizing (``sdfrbpq_2`` by then).

Round 2 (47 minutes) read, on sign-off's extraction of round 1::

    ECO: before, setup 0.049 ns, hold -0.014 ns, 0 slew and 1 load misses
    ECO: 1 drivers buffered for slew or load
    ECO: clock buffer delaybuf_143_clk sg13g2_buf_8 to buf_16 at 307 ps
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO: 65 nets routed again
    antenna rounds: 4 nets, then 0

A sign-off run of the groups that S4 failed, ``signoff run
signoff/llrf_core.toml -j 4 --only slack,electrical,clocks,antenna``,
on T1's final database (7 minutes 18 seconds)::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    figures: period_ns=8.695 setup_slack_ns=0.040817 hold_slack_ns=0.020025

==========================================  ===============  ===============
Figure                                      S4               T1
==========================================  ===============  ===============
setup, func, slow                           +0.041 ns        +0.041 ns
hold, fast (both modes)                     +0.006 ns        +0.020 ns
slews over the limit, slow                  6                0 (worst 2.398 of 2.507 ns)
loads over the limit, slow                  5                0 (worst 597.1 of 600 fF)
port register skew, scan shift, slow        1.2036 ns        0.797 ns
port register skew, scan shift, typical     0.690 ns         0.465 ns
clock slew, typical                         130.8 ps         133.0 ps
antennas                                    0                0
==========================================  ===============  ===============

``make power-report`` on T1's database: flat-top 19.777 mW, partial load
12.424 mW (62.8%), idle 2.822 mW (14.3%, S4 14.2%; the larger clock
buffers sit ahead of the bank gates); static drop at 1.25 times flat-top
0.576% (VDD) and 0.659% (VSS). The SRAM share of each figure rests on
the macro's typical-only view and is an estimate.

The worst load, 597.1 fF of 600 at ``u_cal/op_q[3]``, has 0.5% to spare,
and the worst slew 4.4%; both are within the bar, and neither was
repaired further.

4. Release 1.0
==============

Commit 2eb23f7 was cloned into an empty folder and built with ``make
signoff NUM_CORES=12`` (started 01:29:51, exit status 0 after 21,577 s,
5 hours 59.6 minutes). The clean checkout reproduced G5's databases
through the clock tree byte for byte, and its final DEF and netlist are
identical to trial T1's (same SHA-256). Stage times: synthesis 2
minutes, floorplan to clock tree 12, global route 23, detailed route and
antenna rounds 122 (beside T1's ECO rounds on the same machine), ECO
rounds 51 and 33 with their extractions, final stage and GDS 2, the
sign-off command 84 on 12 jobs, the own checks 24.

The sign-off command::

    SIGNOFF PASS llrf_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable because a clean checkout has no locked copy
beside it to compare with; the locked limits file is committed in
signoff/ and is the one the run read. ``record`` wrote 24 figures to
``runs/signoff.csv``, committed with this record.

==============  ========  ===================================================
Check           Items     Figures
==============  ========  ===================================================
design          14 of 14
bench           16 of 16  12 runs pass; 32 cycles per update, 24 cycles of
                          loop latency, learning pass 4,123 cycles
coverage        3 of 3    lines 99.5%, branches 98.3%
mutants         2 of 2    27 of 30 caught, 90% (3 proved equivalent);
                          control 19 of 20, 95%
gatesim         24 of 24
rtl             7 of 7
equiv           6 of 6    3 of 23,353 compare points rest on 20,000
                          random cycles (``u_bridge.snap_data[31:29]``)
size            2 of 2    52,933 synthesized cells, 67,273 placed
structure       7 of 7
crossings       13 of 13
placement       3 of 3
macros          7 of 7
grid            7 of 7
routing         6 of 6    0 router violations
antenna         1 of 1    0 nets
power           4 of 4    19.66 mW (the command's own workload window)
ir              2 of 2    0.296%
drc             3 of 3    0 markers (density not checked)
lvs             10 of 10
corners         12 of 12
parasitics      3 of 3
slack           42 of 42  setup +0.041 ns (func, slow), hold +0.020 ns
                          (fast, both modes); recovery +3.35 ns, removal
                          +0.146 ns at least
clocks          13 of 13  port register skew 0.797 ns of 1.2 (scan_shift,
                          slow); clock slew 133.0 ps of 150
electrical      19 of 19  worst slew 2.398 ns of 2.507, worst load 597.1
                          fF of 600, fanout 8 of 8
sdc             23 of 23
constrained     19 of 19
exceptions      3 of 3
goals           4 of 4    die area 3,542,030 um2 of 3,542,100
==============  ========  ===================================================

The mutants run leaves four survivors: 14 (the test-mode reset bypass
of ``rst_sync``, not driven by any bench run), 16 and 23 (a Booth digit
of negative zero, the same as zero modulo the product's width) and 100
(a converter place flag that only gates power); the record of S3 and S4
gives the argument for each. S3's survivor 6, the lane saturation, is
caught by the ``dr1_phase`` check of commit 491c7d3.

The project's own checks (``make own-checks`` inside ``make signoff``),
each also run on its bad input:

============================  =====================================================
Check                         Result
============================  =====================================================
check-floorplan               pass; chains 880 x 7 and 879; rejects ``clk`` on the
                              north edge
scan-sim                      8 chains, 7,039 flops, 3,776 cycles, no mismatch;
                              rejects swapped scan connections
xprop-sim                     every output known after reset, ID read, commit;
                              rejects ``diag_data[0]`` without reset
power-report                  flat-top 19.777 mW, partial 62.8%, idle 14.3%
                              (limits 65% and 15%); clock network 6.052 mW;
                              rejects an idle window with swapped edges
clock-power                   3,225 cells in 42 rows add up to the clock network;
                              rejects rows that miss part of it
ir-windows                    VDD 0.576%, VSS 0.659% at 1.25 x flat-top (limit 2%);
                              rejects VDD taps on the VSS straps and tap currents
                              that do not add up
gated-flops                   6,930 of 7,039 (98.5%); rejects a database without
                              clock gates
============================  =====================================================

5. Added cells by cause
=======================

``make added-cells`` (commit 381db65, a report that reads the database)
on release 1.0's final database and, with ``DB``, on F2's:

=============  ==================  ==================
Cause          Release 1.0         F2
=============  ==================  ==================
setup          0                   6
hold           2,578               1,009
slew           1,514               1,452
load           5,802               5,709
ports          341                 314
tree levels    3,054               3,140
antenna        2,288               973
all            15,577 of 67,285    12,603 of 63,362
               cells (23.2%)       cells (19.9%)
=============  ==================  ==================

The repair cells (setup, hold, slew, load and ports) number 10,235
(15.2%), against F2's 8,490 (13.4%; the record of F2 counted 8,480).
The growth is the hold repair of the ``scan_shift`` view from the clock
tree on (+1,569): F2 left shift-mode hold open at -1.06 ns on 801
paths, and its own hold repair saw ``func`` only. Slew, load and port
cells grew by 182, the test-mode port tree (27) and the ECO's driver
buffers (13) among them. Of the load cells 5,742 are fanout repair,
driven by the kit's Liberty fanout limit of 8 (``default_max_fanout``),
which the electrical check holds every net to. The clock tree has 86
cells fewer than F2's, with 329 latency-balance cells against 501. The
antenna diodes grew by 1,315: the global route places diodes ahead of
its last repair, so that antenna and timing repair do not undo each
other (run record "clock power, shift-mode balance, lane map and reset
release").

6. What was not run or checked
==============================

- The release ran on one machine with its stages' thread counts pinned
  at 12 (the README's command); T1's ECO rounds ran beside its detailed
  route, which made that stage slower. Its final DEF and netlist are
  identical to T1's, which started from G5's route.
- Trial T1's partial sign-off ran only slack, electrical, clocks and
  antenna; the release's complete run is the sign-off.
- The sign-off's limits on SRAM timing rest on the macro's Liberty
  views; the SRAM share of power and IR rests on its typical-only view
  and is an estimate.

7. Reports and views of the release database
============================================

Built in the release's checkout after its run, from its final database
and its sign-off output (``make sram-timing views check-views
test-check-views NUM_CORES=2``; ``make added-cells`` and ``make
readme-image`` with ``DB`` set to that database):

- ``sram-timing``: worst read +0.99, +1.02 and +1.18 ns (SP, FF, ER) at
  the slow corner; worst hold at the macro inputs +0.54, +0.51, +0.36 ns
  at the slow corner and +0.20, +0.19, +0.11 ns at the fast one.
- ``check-views``: CHECK PASS, 125 items (provenance of the database and
  GDS, netlist ports, nets and instances, LEF outline and every pin
  against the GDS, Liberty of each corner against the run's port
  timing, SPEF of each corner). ``test-check-views`` rejects a LEF with
  ``adc_data[5]`` moved.
- ``added-cells``: section 5.
- The README picture, from the release's final database.

8. The release bars
===================

``signoff run signoff/llrf_core.toml --release -j 11 --out <own folder>``
on the release's checkout and build, after its ``make signoff`` (started
07:06, 60 minutes)::

    SIGNOFF PASS llrf_core: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed with the figures of section 4. ``record`` compared
the 26 figures of ``runs/signoff.csv`` that the release run wrote with
the run's own and passed. ``lock`` is not applicable for the reason in
section 4.
