.. ---------------------------------------------------------------------------
.. second_pass.rst   antenna rounds, ECO, GDS and the first complete sign-off
.. ---------------------------------------------------------------------------

=====================================================================
Run record: antenna rounds, ECO, GDS and the first complete sign-off
=====================================================================

Two runs share this record. Run F2 finished the frozen design's first
complete route through its antenna rounds, the ECO and the GDS, and the
sign-off command judged it whole (S2). Run F3 rebuilt the clock tree and
the global route with the flow changes that S1 called for; it had not
reached its GDS when this record was written.

1. F2: antenna rounds
=====================

F2's routed database (``5_2_route_first.odb``, saved before the antenna
rounds, run record "first detailed routes") was taken up by the detail
route stage with ``ROUTE_RESUME=1`` (flow of commit 6820873, six
threads), after the stage had checked the hash of the global route it
came from. Two rounds cleared every antenna violation in 93 minutes::

    [INFO ANT-0002] Found 207 net violations.
    [INFO GRT-0015] Inserted 249 diodes.
    [INFO DRT-0199]   Number of violations = 5305.  ... 1486, 1418, 9, 1, 1, 0
    [INFO ANT-0002] Found 8 net violations.
    [INFO GRT-0015] Inserted 11 diodes.
    [INFO DRT-0199]   Number of violations = 381.   ... 21, 18, 0
    [INFO ANT-0002] Found 0 net violations.

2. F2: ECO on sign-off's parasitics
===================================

The ECO stage now reads the parasitics that sign-off extracts from the
routed database (``signoff run --only parasitics``), one file a corner,
and not the flow's own extraction at nominal RC. Its starting figures
reproduced S1's: setup -0.92 ns (S1: -0.91), hold -0.15 ns in ``func``,
56 slew and 148 load misses (S1: 58 and 150), and -1.06 ns of hold with
the shift-mode view (S1: -1.06).

The first two attempts repaired in the shift-mode view as well. Hold
repair then placed 2,221 delay cells on the routed database, 3,655 nets
had to be routed again, and the incremental global route stayed in
FastRoute's maze routing (``mazeRouteMSMD`` under ``endIncremental``, read
with gdb) for 50 minutes and then, bounded to five congestion iterations,
for 13 more, on one thread. Both attempts were stopped. The third attempt
ran with ``ECO_VIEW=func`` (flow of commit 11176bd): the shift-mode hold
stays open on this database, and its bulk repair moved to the clock-tree
stage (section 5)::

    ECO: before, setup -0.920 ns, hold -0.154 ns, 56 slew and 148 load misses
    [INFO RSZ-0038] Inserted 145 buffers in 272 nets.      (repair_design, 10% margins)
    [INFO RSZ-0051] Resized 65 instances                   (repair_timing -setup: +0.022 ns estimated)
    [INFO RSZ-0032] Inserted 48 hold buffers.              (+0.020 ns estimated)
    ECO: 677 nets routed again

The reroute converged to zero router markers (9,359, 1,924, 1,784, then
down to 0), and the ECO's antenna rounds took 45 nets to 3 (57 diodes)
and then to 2 (4 diodes), where the stage stops after its second round.
The stage took 112 minutes on six threads.

3. F2: final database and GDS
=============================

The final stage (flow of commit a195484) wrote the database, DEF,
netlist, SDC, SPEF and GDS. Its first attempt stopped on an ORFS
procedure that OpenROAD does not have (``find_physical_only_masters``),
and the GDS merge counted eight LEF cells of the SRAM kit that the DEF
never places as errors; both are fixed in that commit. The final
database::

    cells       63,362 placed (181,763 with 118,401 fill cells), of which
                973 antenna diodes, 2,810 clock buffers, 8,480 repair
                buffers, 6,976 registers, 170 clock gates; 12 SRAMs
    area        2,018,821 um2 of cells and macros, 58% of the core
    latency     clk flops 2.37 to 3.29 ns (mean 2.97) slow, 1.07 to 1.50 ns
                fast; clk SRAMs 2.58 to 3.05 ns slow; pclk flops 1.87 to
                2.11 ns (mean 1.96) slow
    flow STA    setup +0.07 ns, hold -0.05 ns on the flow's own extraction
                at nominal RC, which reads setup 0.3 ns better than
                sign-off (section 4)

The picture in ``doc/images/llrf_core_final.png`` is this GDS, drawn by
``make final-image``.

4. S2: the complete sign-off run
================================

The sign-off command judged the final database, netlist and GDS of F2
whole, in ``func`` and ``scan_shift`` at the slow, typical and fast
corners, and recorded its figures in ``runs/signoff.csv``::

    signoff run signoff/llrf_core.toml -j 11 --record

The pending list it read was written before the run, from the figures
of S1 and of the ECO; rows that the run proved wrong were corrected after
it (below). The verdicts, as the command printed them (notes left
out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 68 s
    OPEN  antenna      0 of 1 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 803 s
    PASS  placement    3 of 3 items passed, 820 s
    PASS  bench        16 of 16 items passed, 846 s
    PASS  crossings    13 of 13 items passed, 852 s
    PASS  grid         7 of 7 items passed, 881 s
    FAIL  electrical   11 of 19 items passed, 909 s
    PASS  parasitics   3 of 3 items passed, 911 s
    PASS  corners      12 of 12 items passed, 913 s
    FAIL  slack        34 of 42 items passed, 913 s
    PASS  lvs          10 of 10 items passed, 1407 s
    PASS  macros       7 of 7 items passed, 1651 s
    PASS  constrained  19 of 19 items passed, 1817 s
    FAIL  clocks       11 of 13 items passed, 1817 s
    PASS  exceptions   3 of 3 items passed, 1817 s
    PASS  sdc          23 of 23 items passed, 1818 s
    PASS  coverage     3 of 3 items passed, 1818 s
    PASS  routing      6 of 6 items passed, 1962 s
    PASS  power        4 of 4 items passed, 2077 s
    PASS  ir           2 of 2 items passed, 2321 s
    PASS  mutants      2 of 2 items passed, 2595 s
    PASS  gatesim      24 of 24 items passed, 2688 s
    PASS  rtl          7 of 7 items passed, 2952 s
    FAIL  drc          3 of 4 items passed, 4017 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL llrf_core (not signed off): 24 passed; failed: drc, slack, clocks, electrical; open: antenna

DRC ran the kit's 862 rules on the GDS with no marker, and found the GDS
equal to the database; its one failing item was the pending row written
before the run (``nothing fails under the pending row llrf_core:drc``).
The command notes that density was not checked and that the SRAMs are
black boxes. The run took 67 minutes on eleven jobs, most of it in DRC.

After the run, the pending list was set to S2's figures: the DRC row
went, and rows for setup, recovery and hold in ``func``, slew, load and
clock slew came in. A run of the four checks with failures then read
OPEN for each (``--only slack,electrical,clocks,antenna``)::

    OPEN  antenna      0 of 1 items passed, 110 s
    OPEN  electrical   11 of 19 items passed, 216 s
    OPEN  slack        34 of 42 items passed, 217 s
    OPEN  clocks       11 of 13 items passed, 397 s

The failing items:

- slack: setup in ``func`` at the slow corner -0.27 ns (13 endpoints,
  the core reset synchronizer into the SRAM banks' gate enables),
  recovery -0.25 ns (16 feedback registers on the same reset tree), hold
  in ``func`` at the fast corner -0.025 ns (one SRAM input, SP bank 3
  ``A_DIN[5]``); in ``scan_shift`` hold -1.06, -0.72 and -0.55 ns at the
  slow, typical and fast corners on 798 to 801 paths from ``pclk`` to
  ``clk`` registers, and output hold -0.05 and -0.07 ns at 8 and 21 APB
  outputs at the typical and fast corners. The ECO had read +0.02 ns of
  setup and hold on sign-off's parasitics; its new nets were estimated
  by wire load (EST-0027), and the reroute moved the rest.
- electrical: 2 slews over 2.507 ns (an ER bank's gate enable, 2.669 ns),
  43 loads over 300 fF at the slow corner (worst 359.9 fF), 11 at the
  typical corner, and 3 SRAM outputs over their 64 fF at the fast one.
  The ECO repaired at the slow and fast corners only.
- clocks: clock slew of 328 ps at the typical corner (limit 150 ps) at 9
  register clock pins in the SRAM banks.
- antenna: 2 nets, ratios 484 (``lane_res_i[63]`` on Metal2) and 258
  (Metal3), limit 200.

5. F3: clock tree and global route with the shift-mode view
===========================================================

S1 found three faults of the flow's repair, and F3 (the same placement as
F1, flow of this record's commit) rebuilt the clock tree and the global
route with a change for each:

- ``flow/shift_view.tcl`` adds the hold checks of scan shift to the
  flow's functional view: the hold cut between ``clk`` and ``pclk`` is
  taken back (their edges meet at time zero, as the one shift clock's
  do), and the APB outputs get a minimum output delay from the core
  clock's mean arrival. A quick timing run on F1's global-route database
  showed the check it adds: -0.91 ns on 813 endpoints, against S1's
  -1.06 ns on 801. ``scan_en``, constant in both sign-off modes, is kept
  out: its branches to the ``pclk`` registers first took delay cells and
  went 0.55 ns past their 8 ns bound.
- ``repair_design`` runs with 25% slew and load margins in the clock-tree
  and global-route stages, against sign-off's maximum RC.
- Antenna repair at global route places diodes only. F1's 297 jumpers did
  not survive detailed routing, which left 207 nets over the ratio.

Figures (slow corner; flow estimates)::

    clock tree  2,343 hold buffers (F1: 754); setup after repair +0.05 ns,
                after hold repair and legalization -0.54 ns (scan_en to
                pclk registers, APB decode); utilization 59%
    latency     clk flops 2.49 to 3.26 ns, mean 2.97; pclk flops 1.97 to
                2.22 ns, mean 2.14
    global      0 overflow; repair to +0.05 ns setup, +0.05 ns hold; then
    route       669 antenna nets took 1,061 diodes, after which setup read
                -3.62 ns (the APB read multiplexer's nand4_1 drove 230 fF
                on a rerouted net) and hold -0.29 ns
    detailed    a repair on the global routes with the diodes in place took
    route       setup to -0.43 ns and hold to -0.21 ns (RSZ-0064 left 651
                hold endpoints within margin), with 173 antenna nets left
                for the rounds after routing

Detailed routing of F3 started with 57,214 router markers (F1: 31,246)
and went to 32,748, 31,506, 11,863, 8,538 and 7,203 in its next
iterations, far slower than F1's (10,568, 9,603, 348). It was stopped
after four and a half hours on eight threads, to give the machine to S2,
and nothing of it was saved. F3's changes are therefore judged at global
route only, where they bought the shift-mode hold checks (0.00 ns after
the clock tree, against -0.91 ns) at the price of 2,343 hold cells and a
slower route, and where the diodes of the antenna repair cost more setup
than the global route's own repair had gained.

6. Conclusions
==============

- The frozen design has a complete layout: routed with no router marker,
  LVS clean, with GDS, views and picture (F2). Its own checks pass
  except power: scan shift through all eight chains, no unknown output
  after reset, 98.8% of flops gated, IR drop 0.661% of VDD at 1.25 times
  flat-top power (limit 2%), and the floorplan targets.
- Power misses both limits: partial load 71.0% and idle 18.6% of a
  24.86 mW flat top. The ungated clock root with its 22 ``buf_16`` delay
  buffers, which the tree builder adds to balance the ungated registers
  against the gated branches, draws 3.3 mW when idle; the gated branches'
  clock buffers draw 5.15 mW at flat top.
- Repair on sign-off's own parasitics brought setup from -0.92 to
  -0.27 ns and cut the slew and load misses from 58 and 150 to 2 and 43;
  what is left sits on the core reset's tree and on nets that the ECO
  estimated by wire load.
- The shift-mode hold misses come from the trees: ``pclk`` registers
  are clocked about 0.8 ns before ``clk`` registers at the slow corner.
  Delay cells for 800 paths cost a slower route (F3); a delay at the
  ``pclk`` root, balancing the two trees' mean arrival, would remove most
  of them and is the next change.
- F3's global route lost its setup to the antenna diodes. The next run
  should judge, at global route, antenna repair ahead of the last timing
  repair, and a tree that does not stack delay buffers at its root.
