.. ---------------------------------------------------------------------------
.. release_1_2_closure.rst   run record of the closure for release 1.2
.. ---------------------------------------------------------------------------

==========================================================================
Run record: margins and closure of both configurations for release 1.2
==========================================================================

Release 1.1 met every limit of the two-lane block with little to spare
at a few points: an SRAM output at 63.81 of 64 fF, the ``test_mode`` tree
at 2.304 of 2.507 ns, and port-register skew in ``scan_shift`` at 1.051
of 1.2 ns. The derivative's build L4-4 missed one SRAM output load
(64.32 fF) and read 0.471 and 1.190 ns of port-register skew. This record
covers the causes, the fixes in the flow, and the rebuild of both
configurations from commit a13280d with the testbench of commit cccb615
(runs 2L-5 and L4-5). The machine was new, so both were built from
synthesis.

1. Main testbench
=================

At a release the sign-off command counts the main testbench alone. At
four lanes it caught 25 of 30 mutants once the proof of mutant 9 did not
finish, below the bar of 26. The checks of the extra testbench's runs
``coef_range`` and ``test_mode_reset`` now also stand in the main
testbench's runs ``dr1_phase`` and ``rst_core``. The diff against release
1.1's copy adds 340 lines and removes none, and ``workload``,
``partial`` and ``learn_full`` are unchanged.

=====================================  ===============  ===============
Figure (main testbench alone)          2 lanes          4 lanes
=====================================  ===============  ===============
Mutants caught, mutant 9 unproved      27 of 30         27 of 30
Mutants in control logic               18 of 20         18 of 20
Release 1.1's testbench                26 of 30         25 of 30
Bench, all twelve runs                 26.8 s           20.2 s
Lines, branches                        99.52%, 98.75%   not run
=====================================  ===============  ===============

Mutant 15 (the test-mode arm of the core reset synchronizer) is now
caught by ``rst_core`` at both lane counts, and the four-lane mutant 6
(the sign of Booth digit 7 of lane 2's sine coefficient) by
``dr1_phase``. Each new check was seen to fail on its fault, with the
command's mutant benches rebuilt from its build command::

    +test=rst_core +signoff_mutant=15
    ERROR at 1405765.791 ns: test mode: ER write decided on the fourth pclk edge
      after the release ended with pslverr 1 after 1 access cycles
    ERROR core never left reset, STATUS 00000002

    +test=dr1_phase +signoff_mutant=6 (four lanes)
    ERROR at 109726.553 ns: pulse of 4 slots: 64 mismatches, first: drive change 0

The two-lane draw's mutant 6 is a lane saturation fault that
``dr1_phase`` already caught. The survivors are 9, 17 and 24 at two lanes
and 9, 17 and 25 at four, with 100 and 105 (99 and 104) in control logic.

2. SRAM output load
===================

Every ``A_DOUT`` pin drives one capture register. Global placement by
wire length put the capture registers of the low bits of the west banks
far from their pins (farthest 374.8 um at two lanes, 360.2 um at four),
which is how the macro output reached 63.81 fF in release 1.1 and 64.32
fF in L4-4, against its limit of 64 fF. The global-placement stage now
sets each capture register in one of the two rows under the halo at its
pin and holds it there for the second placement pass::

    Capture registers: 384 moved under their A_DOUT pins, the farthest was 374.8 um away

After detailed placement the farthest capture register lies 35 um (two
lanes) and 45 um (four lanes) from its pin. Their outputs now cross the
channel toward the bank select instead, and the ECO buffers those whose
load is over 80% of 300 fF (section 4).

3. SRAM input hold cells
========================

Release 1.1 had 1,627 hold cells at SRAM inputs and L4-1 1,869. The
script ``scripts/sram_hold.tcl`` reports the hold budget of one bank's
input pins on the clock-tree database, before any hold repair. For bank
0 of table 0 (run SH-2L, two lanes; SH-L4 the same bank at four lanes),
as means over the group of pins:

=============================  ==========  ==========  ==========  ==========
Figure                         2L slow     2L fast     L4 slow     L4 fast
=============================  ==========  ==========  ==========  ==========
Launch register clock          3.382 ns    1.582 ns    3.434 ns    1.644 ns
``A_CLK``                      3.856 ns    1.712 ns    4.056 ns    1.825 ns
``A_DIN`` data                 0.405 ns    0.169 ns    0.377 ns    0.157 ns
``A_DIN`` hold (Liberty)       0.749 ns    0.293 ns    0.756 ns    0.296 ns
``A_DIN`` worst slack          -0.891 ns   -0.307 ns   -1.027 ns   -0.353 ns
``A_ADDR`` hold (Liberty)      0.693 ns    0.281 ns    0.714 ns    0.289 ns
``A_ADDR`` worst slack         -0.792 ns   -0.280 ns   -0.946 ns   -0.328 ns
Pins below zero                43 of 44    43 of 44    44 of 44    43 of 44
=============================  ==========  ==========  ==========  ==========

Two terms make the misses: the macro's own hold requirement, 0.69 to
0.76 ns at the slow corner and 0.28 to 0.30 ns at the fast one, against a
clock-to-output and wire of 0.16 to 0.41 ns, and a macro clock that
arrives after its launch registers (0.47 ns at the slow corner at two
lanes, 0.62 ns at four). The tree builder puts that lag in: it balances
each macro's clock pin against the bank's registers with five to seven
``sg13g2_buf_4`` cells behind the bank gate::

    clkbuf_1_1__f_g_table[0].g_bank[0].u_bank/bank_clk (buf_4) <- delaybuf_150_clk
      <- ... <- delaybuf_144_clk <- clkbuf_0_g_table[0].g_bank[0].u_bank/bank_clk
      <- g_table[0].g_bank[0].u_bank/u_gate/u_cell

The clock-tree stage now removes these chains (67 cells at two lanes, 64
at four), so the macro is clocked ahead of its launch registers. On the
same bank the two-lane database then reads ``A_CLK`` at 2.952 and 1.331
ns, and no input pin below zero: ``A_DIN`` +0.012 and +0.074 ns,
``A_ADDR`` +0.111 and +0.100 ns at the slow and fast corners. The input
setup paths lose the same time and keep over 6 ns (four lanes, slow
corner, clock-tree database: ``A_MEN`` +6.230, ``A_WEN`` +6.369,
``A_ADDR`` +6.745, ``A_DIN`` +6.705 ns), and the read path gains it.
After the clock-tree stage's hold repair (margin 0.05 ns, both modes),
``make hold-cells`` counts 599 cells at SRAM inputs at two lanes and 680
at four, against 1,627 and 1,869 in the final databases before.

4. Electrical margins
=====================

The ECO now repairs to 80% of every limit on sign-off's extraction, and
every driver that stays over 80% after ``repair_design`` (registers,
macro outputs and cells without a stronger size) gets a
``sg13g2_buf_8`` at its output pin. Registers are no longer resized.
``test_mode`` is built in branches of at most 8 units in both
configurations (specification, section 19). In L4-5 the two rounds
read, on sign-off's extraction of their input database::

    ECO: before, setup 0.343 ns, hold -0.487 ns, 51 slew and 16 load misses
    ECO: 222 drivers over 80% of a slew or load limit
    ECO: test_mode buffered at its pin, at 4 branches and at 29 units
    ECO: 195 drivers buffered for slew or load
    ECO: 710 nets routed again
    ...
    ECO: before, setup 0.360 ns, hold 0.001 ns, 0 slew and 0 load misses
    ECO: 12 drivers over 80% of a slew or load limit
    ECO: 11 drivers buffered for slew or load
    ECO: 59 nets routed again

The 51 slew misses of the first round were the reset multiplexers that
``test_mode`` reaches (3.58 ns before its tree), and the load misses
were mostly capture-register outputs, which now cross the channel
(section 2). The sign-off command's electrical reports give only the
pin of least slack, so a script of the project's own,
``make electrical-share``, reads every pin's slew and load against its
limit on sign-off's parasitics of the final database. It fails a bar of
50% on the slow corner, as ``make test-electrical-share`` checks.

==================================  =====================  =====================
Figure                              Before                 L4-5
==================================  =====================  =====================
Worst load, slow corner             64.32 of 64 fF (L4-4)  80.0% (u_learn/er_addr[8] Q, 0.24 of 0.3 pF)
Worst slew, slow corner             2.668 ns (L4-3)        78.9% (wire2452/A, 1.98 of 2.51 ns)
Worst load, fast corner             not read               63.3%
Worst slew, fast corner             not read               42.1% (an SRAM ``A_WEN``)
Worst SRAM output load              64.32 fF (L4-4)        12.15 fF (19.0%)
==================================  =====================  =====================

The typical corner was read only through the sign-off command's
least-slack pins (``A_DOUT[30]`` at 11.30 fF, ``A_WEN`` at 0.266 ns of
0.476).

5. Port-register skew
=====================

L4-4 read 0.471 ns (``clk``) and 1.190 ns (``scan_shift``) at the slow
corner, against L4-3's 0.410 and 0.958 ns, after its ECO resized 404
registers. The rule of that ECO (a register whose output load is over
70% of 300 fF takes ``sg13g2_sdfrbpq_2``) was applied to L4-5's routed
database in two ways. ``scripts/port_register_probe.tcl`` finds 383
such registers on 115 leaf clock nets, and only 2 of the 119 registers
on ``clk`` port paths on those nets::

    Registers over 70% of 300 fF: 383, on 115 leaf clock nets, with 2 of the port registers

The ECO of commit 750c8d9 was then run on the same routed database in a
folder of its own (run L4-5old, first round only), and its port-register
skew compared with the first round of the present ECO (run L4-5r1) by
``signoff run --only parasitics,clocks``. L4-5r1 reads, at the slow
corner::

    port_skew/func/slow_1p08V_125C/clk     0.37704 ns (at most 0.5), u_seq/trig_q$_DFF_PN0_/CLK at 4.189, mean 3.812
    port_skew/func/slow_1p08V_125C/pclk    0.23873 ns (at most 0.6)
    port_skew/scan_shift/slow_1p08V_125C/shift
                                           1.1427 ns (at most 1.2), g_table[1].g_bank[0].u_bank_rst/release_n$_DFF_PN0_/CLK at 5.013, mean 3.87

The old ECO on the same database (L4-5old) resized 378 registers and
routed 1,470 nets again, against 710, and read:

=========================  ==============  ==============
Slow corner                L4-5old         L4-5r1
=========================  ==============  ==============
``clk``                    0.381 ns        0.377 ns
``pclk``                   0.241 ns        0.239 ns
``scan_shift``             1.217 ns        1.143 ns
Mean scan-shift latency    3.927 ns        3.870 ns
Latest release register    5.144 ns        5.013 ns
=========================  ==============  ==============

Resizing moved the wider registers in legalization and routed their
clock nets again, which put 0.06 ns on the mean and 0.13 ns on the
latest release register, and took ``scan_shift`` over its bound of 1.2
ns. In ``scan_shift`` every scan flop is a port register (7,405 of
them), and the latest are the units' reset release registers, which
hang behind the trunk gate and the release gate. Without resizing the
figure is 1.143 ns, still above the specification's 1.08 ns; the
release registers' place in the tree sets it, and that is open.

6. ECO congestion markers
=========================

The ECO counted the global router's markers after its incremental
route, but the database keeps the markers of an earlier route, so L4-4
printed 216 in both rounds. Each round now removes the stored category
before its incremental route. L4-5's second round read::

    ECO: 67 congestion markers of an earlier route removed
    ECO: 0 congestion markers after the incremental route

7. Continuous integration
=========================

``make ci`` now runs the sources, bench and mutants of each
configuration and the two-lane flow through global placement as three
jobs side by side, at 5 threads each. Its time on a clean clone was not
measured yet; CI-114ddf3 took 53.5 minutes with the jobs in
sequence.

8. Runs
=======

==========  ====================================================================================
Run         Content
==========  ====================================================================================
SH-2L       ``scripts/sram_hold.tcl`` on the two-lane clock-tree database of a13280d's flow, with
            and without the SRAM clock chains, slow and fast corners
SH-L4       the same on the four-lane clock-tree database, with the chains
L4-5        ``make gds CONFIG=llrf_core_l4 NUM_CORES=8`` of cccb615's inputs from synthesis on a new
            machine, then ``signoff run signoff/llrf_core_l4.toml -j 8 --record``, own checks,
            ``make electrical-share`` and ``make sram-timing``
L4-5r1      ``signoff run --only parasitics,clocks`` on L4-5's first ECO round
L4-5old     the ECO of commit 750c8d9 (settings 8 and 0.7) on L4-5's routed database, first round,
            and ``signoff run --only parasitics,clocks`` on it
2L-5        ``make gds CONFIG=llrf_core NUM_CORES=4`` of the same inputs, then ``signoff run
            signoff/llrf_core.toml -j 7 --record``
==========  ====================================================================================

Not finished or not run for this record: L4-5's ``drc``, goals and record and
most of 2L-5's sign-off (both were still running), ``--release`` on either configuration, the
two-lane own checks, ``make views`` and ``make check-views`` on either
build, a clean-clone ``make signoff``, and CI's time on a clean clone.
