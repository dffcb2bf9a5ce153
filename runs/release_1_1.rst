==========================================================================
Run record: release 1.1
==========================================================================

Release 1.1 recovers idle power and setup margin on release 1.0's
function, with the testbench locked. The design and flow changes and
the trials that judged them are in the run record "clock trunk gate,
scan chain order and delay chains" (trials T2 to T9 and its sections 10
and 11). This record gives the release run and its figures. Every
figure names the run that made it (``runs/runs.csv``: R1.1-build,
R1.1-own, R1.1-record, R1.1-release).

1. The release run
==================

Commit 2944c95 was cloned into an empty folder beside the locked files
(so that the sign-off's ``lock`` check compares the project with them)
and built with ``make signoff NUM_CORES=12`` (run R1.1-build, started
23:58:54). Stage times: synthesis to placement 3 minutes, clock tree
11 (the port-register step of section 3 included), global route 4,
detailed route and antenna rounds 22, two ECO rounds 18 with their
extractions, final stage and GDS 1; GDS after 60 minutes. The
clock-tree database is identical (SHA-256) to the one of the trial in
section 11 of the trunk-gate record, which ran on 8 threads from the
same tree database.

The sign-off command inside ``make signoff`` reported 29 checks in 27
minutes. 27 passed; ``slack`` and ``clocks`` failed, each on one item
only::

    fail pending/hold/scan_shift/*: nothing fails under the pending row llrf_core:slack:hold/scan_shift/*: remove the row
    fail pending/port_skew/func/slow_1p08V_125C/clk: nothing fails under the pending row llrf_core:clocks:port_skew/func/slow_1p08V_125C/clk: remove the row

The two open items of trial T8 were met, and their rows had to go. The
run was stopped there, the rows were removed (commit 1589464, which
changes ``signoff/pending`` only; no stage's inputs changed, so the
build stands for it), and on the same checkout and build:

- ``make own-checks NUM_CORES=3`` (R1.1-own, 12.8 minutes): every own
  check passes, and each rejects its bad input (section 5);
- ``signoff run signoff/llrf_core.toml --record -j 12`` (R1.1-record,
  33 minutes), which wrote ``runs/signoff.csv``::

      SIGNOFF PASS llrf_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- ``signoff run signoff/llrf_core.toml --release -j 12`` with its own
  output folder (R1.1-release, section 8). A first try with
  ``--release --record`` together stopped at once: the command writes
  the record only in a run of its own.

2. Sign-off figures (R1.1-record)
=================================

==============  ========  ===================================================
Check           Items     Figures
==============  ========  ===================================================
lock            3 of 3    the project's copies equal the locked files
design          14 of 14
bench           16 of 16  32 cycles per update, 24 cycles of loop latency,
                          learning pass 4,123 cycles
coverage        3 of 3    lines 99.5%, branches 98.3%
mutants         2 of 2    27 of 30 caught, 90% (3 proved equivalent);
                          control 18 of 20, 90%
gatesim         24 of 24
rtl             7 of 7    3 of 23,357 compare points rest on 20,000 random
                          cycles (``u_bridge.snap_data[31:29]``)
equiv           6 of 6
size            2 of 2    52,888 synthesized cells, 49,993 logic cells;
                          64,986 placed
structure       7 of 7
crossings       13 of 13  888 crossings
placement       3 of 3
macros          7 of 7
grid            7 of 7
routing         6 of 6    0 router violations; 4.13 m of wire
antenna         1 of 1    0 nets
power           4 of 4    17.43 mW on the command's workload window
                          (clock network 5.48 mW)
ir              2 of 2    VDD 0.321%, VSS 0.293% at flat-top
drc             3 of 3    0 markers (density not checked)
lvs             10 of 10
corners         12 of 12
parasitics      3 of 3
slack           42 of 42  setup: func +0.263 ns (slow), +2.281 (typical),
                          +3.054 (fast); scan_shift +17.59 ns. Hold: func
                          +0.033 ns (fast), +0.053 (slow); scan_shift
                          +0.053 ns (fast and slow)
clocks          13 of 13  port-register skew func clk 0.385 ns of 0.5
                          (slow), 0.215 (typical), 0.165 (fast); pclk
                          0.168 of 0.6; scan_shift 1.051 ns of 1.2 (slow);
                          clock slew 128.7 ps of 150 (typical)
electrical      19 of 19  worst slew 2.304 ns of 2.507 (``test_mode``'s
                          buffer tree, slow); worst load 63.81 fF of 64 (an
                          SRAM ``A_DOUT`` pin, slow); fanout 8 of 8
sdc             23 of 23
constrained     19 of 19
exceptions      3 of 3
goals           4 of 4    48 of 48 update cycles; loop latency 24 of 28;
                          learning pass 4,123 of 8,000; die area 3,542,030
                          of 3,542,100 um2
==============  ========  ===================================================

The mean clock arrival at the registers (the port budgets' reference)
is 4.196, 2.577 and 1.670 ns for ``clk`` and 4.469, 2.794 and 1.868 ns
for ``pclk`` at the slow, typical and fast corners (release 1.0: 3.00,
1.85 and 1.20 ns for ``clk``): the trunk gate and the gated root, bank
and release branches behind it add about 1.2 ns at the slow corner.

The worst setup and hold paths of each mode are in
``runs/release_1_1_paths.txt``, written by ``scripts/path_excerpt.py``
from the run's timing reports. The worst ``func`` setup path is the
``scan_in[7]`` input into the head of chain 7 (+0.263 ns against the 8 ns
crossing bound, behind the hold cell that shift mode needs); the worst
register path is again ``u_cal/op_q[17]`` to ``u_cal/q_re_rows1[29]``
(+0.369 ns; release 1.0: +0.041 ns).

3. The port-register skew
=========================

``flow/port_skew.tcl`` moved the ADC root gate from the end of the
trunk's balancing chain two buffers up (R1.1-build's clock-tree log)::

    Port registers: 237, farthest 0.718 ns from the mean latency 3.972 ns at the slow corner
    Port registers: u_adc_gate/u_cell clocked from delaynet_262_clk (was delaynet_261_clk), farthest 0.349 ns from the mean for 0.718 at the slow corner

Sign-off read 0.385 ns (T8: 0.679 ns), now on a bank read register at
4.581 ns against the mean of 4.196 ns; no ADC sample register is the
farthest any more. The ``scan_shift`` figure, which the command takes
over all 6,965 registers on port paths of the one shift clock, rose to
1.051 ns of 1.2 (release 1.0: 0.797 ns), on a bank reset release
register at 5.282 ns: the release registers sit behind the trunk and
release gates, which open in shift mode. It passes with 0.149 ns to
spare and is listed as a weak point in the README.

4. Targets of release 1.1
=========================

=====================================  ==============  ===============================
Target                                 Release 1.0     Release 1.1
=====================================  ==============  ===============================
Idle at most 11% of flat-top           14.3%           8.9% (1.558 of 17.588 mW)
Partial load at most 62.8%, flat-top   62.8%,          62.3%, 17.588 mW
at most 19.78 mW                       19.78 mW
Setup at least +0.15 ns (func, slow)   +0.041 ns       +0.263 ns (register paths
                                                       +0.369 ns)
Hold at least +0.02 ns, both modes     +0.020 ns       func +0.033 ns, scan_shift
                                                       +0.053 ns
Antenna diodes at most 1,000,          2,288 diodes,   696 diodes, antennas 0
antennas 0                             antennas 0
Placed cells at most 67,273            67,273          64,986
SRAM power counted                     0.004 mW        0.0515 mW at flat-top and
                                       (tool)          partial load, 0 idle
=====================================  ==============  ===============================

Idle, partial and flat-top power are ``make power-report`` (R1.1-own)
on the final database with the flow's extraction, the SRAM clock edges
counted from the bench run and priced at the Liberty's 36.01 pJ a read
and 42.32 pJ a write. Slack, diodes and cells are R1.1-record's.

5. The project's own checks (R1.1-own)
======================================

============================  =====================================================
Check                         Result
============================  =====================================================
check-floorplan               pass; chains 880 x 8; rejects ``clk`` on the north
                              edge
scan-sim                      8 chains of 880 flops, 7,040 flops, 3,776 cycles, no
                              mismatch; rejects swapped scan connections
xprop-sim                     every output known after reset, ID read, commit;
                              rejects ``diag_data[0]`` without reset
power-report                  flat-top 17.588 mW, partial 62.3%, idle 8.9%
                              (limits 65% and 15%); clock network 5.516 mW, 31.5%
                              of flat-top and 55.4% of idle; rejects an idle
                              window with swapped edges
clock-power                   3,132 cells in 49 rows add up to the clock network;
                              rejects rows that miss part of it
ir-windows                    VDD 0.599%, VSS 0.478% at 1.25 x flat-top (limit 2%);
                              rejects VDD taps on the VSS straps and tap currents
                              that do not add up
gated-flops                   6,954 of 7,040 (98.8%); rejects a database without
                              clock gates
============================  =====================================================

6. Added cells by cause
=======================

``make added-cells`` on the release's final database (release 1.0's
figures from its record):

=============  ==================  ==================
Cause          Release 1.0         Release 1.1
=============  ==================  ==================
setup          0                   0
hold           2,578               2,979
slew           1,514               641
load           5,802               5,724
ports          341                 342
tree levels    3,054               2,959
antenna        2,288               696
all            15,577 of 67,285    13,341 of 64,998
               cells (23.2%)       cells (20.5%)
=============  ==================  ==================

Trial T8, whose design and flow are the release's but for the
port-register step and the port budgets' reference pins, had 3,073 hold
cells, 649 slew cells and 664 diodes in 13,420 added cells (``make
added-cells`` on its final database): the release has 94 hold cells
fewer and 32 diodes more. Against release 1.0 the hold cells grew by
401 and the slew cells fell by 873; this record does not split those
two changes by cause. ``make clock-trunk`` with ``DB`` set to the final
database counts 63 ungated ``clk`` buffers for 62 sinks, as T8 did
(release 1.0: 138 for 101). ``make antenna-diodes`` on the release
build: 488 diodes on 271 nets at global route; of those nets 92 would
break the rule without their diodes on the routed wires, and 108 nets
did after the first detailed route before its antenna rounds.

7. Reports and views of the release database
============================================

Built in the release's checkout from its final database and the
sign-off output of R1.1-record (``make views``, ``make sram-timing
check-views test-check-views NUM_CORES=2``) and ``make readme-image``:

- ``sram-timing``: worst read +1.07, +0.98 and +1.14 ns (SP, FF, ER)
  at the slow corner; worst hold at the macro inputs +0.20, +0.20 and
  +0.12 ns at the slow corner and +0.09, +0.09 and +0.11 ns at the fast
  one (release 1.0: read +0.99, +1.02, +1.18; hold +0.11 at least).
- ``check-views``: CHECK PASS (provenance of the database and GDS,
  netlist ports, nets and instances, LEF outline and every pin against
  the GDS, Liberty of each corner against R1.1-record's port timing,
  SPEF of each corner); what it leaves out is printed with it and
  listed in the integration notes. ``test-check-views`` rejects a LEF
  with ``adc_data[5]`` moved.
- The README picture, from the release's final database.

8. The release bars (R1.1-release)
==================================

``signoff run signoff/llrf_core.toml --release -j 12 --out <own
folder>`` on the release's checkout and build (commit 1589464 with the
``runs/signoff.csv`` that R1.1-record wrote; started 02:27, 24
minutes)::

    SIGNOFF PASS llrf_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed with the figures of section 2, and the mutants run
gave the same survivors. ``record`` compared the 26 figures of
``runs/signoff.csv`` with the run's own and passed; ``lock`` passed
against the locked files beside the clone.

9. What was not run or checked
==============================

- The release's ``make signoff`` was stopped after its sign-off command
  had reported 29 checks, because two pending rows were stale; the
  own checks and the sign-off runs that followed ran separately on the
  same build, with the commit that removed the rows. No stage was
  rebuilt for that commit.
- DRC density was not checked by the sign-off command (its note).
- Power and IR rest on the SRAM's typical-only view for its share.
- The mutants run is one draw; its five survivors are listed in the
  README with their argument.
