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
