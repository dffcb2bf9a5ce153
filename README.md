# llrf_core

`llrf_core` is the vector-sum field controller and whole digital core of the
Chamaeleon-LLRF controller chip, in IHP SG13G2 at 115 MHz. It demodulates
eight cavity probe channels by non-IQ sampling, calibrates and sums them,
regulates the vector sum with a PI controller, a 2x2 MIMO correction and a
feedforward table, and drives the vector-modulator DAC. Three tables of
2,048 slots (set point, feedforward, error) sit in twelve 512x32 SRAMs, and
a learning engine updates the feedforward table between pulses. The host
programs the block over APB on its own clock.

![llrf_core layout: twelve SRAMs in three rows against the north edge, the units in their regions below them, TopMetal1 straps across the die](doc/images/llrf_core_layout.png)

The picture is drawn from the final database of release 1.1 by `make
readme-image`: the SRAM banks, the standard cells coloured by unit, the
Metal5 straps over the macros and the TopMetal1 straps of the grid.

## Status

Release 1.2 has not been made. The head's flow and
testbench (commits a13280d and cccb615) change what both
configurations build: SRAM read capture registers placed under their
pins, the tree builder's balancing chains ahead of the SRAM clock pins
removed, an ECO that repairs to 80% of each limit and buffers an
overloaded driver at its pin instead of resizing a register, the
`test_mode` tree in branches of eight units in both configurations
(specification 10.3, 10.4 and 19), and the checks of the extra
testbench's two runs inside the main testbench's `dr1_phase` and
`rst_core`. Both configurations were rebuilt from those inputs on a new
machine (runs L4-5 and 2L-5, run record "margins and closure of both
configurations for release 1.2").

- Closed by measurement: the main testbench alone catches 27 of 30
  mutants and 18 of 20 in control logic at both lane counts without
  mutant 9's proof (runs TB-2L, TB-L4); the derivative's worst slew and
  load are 78.9% and 80.0% of their limits at the slow corner and its
  SRAM outputs drive 12.15 fF at most (L4-5, `make
  electrical-share`); setup +0.359 ns and hold +0.043 ns; SRAM input
  hold cells 1,038 against L4-1's 1,869, with their cause; the ECO's
  congestion count is its own round's.
- Open: the derivative's port-register skew in `scan_shift` is 1.143 ns
  against the target of 1.08 ns (reset release registers behind the
  trunk and release gates); L4-5's sign-off had passed 27 checks and not
  finished `drc`, the goals and `record` (section "Four-lane
  derivative"); 2L-5's sign-off had passed 9 checks and not finished, so the
  two-lane figures below stay release 1.1's; `--release`, a clean-clone
  `make signoff` of one commit for both configurations, the views of
  the new builds and CI's time with its new split have not been run.

The repository holds two configurations of the block, chosen with
`CONFIG` (section Use): the two-lane block `llrf_core`, which is
released and signed off, and the four-lane derivative `llrf_core_l4`,
which has a complete layout and is not signed off (section "Four-lane
derivative" below). The rest of this section and its two tables are the
two-lane block's.

Both configurations were rebuilt from commit 114ddf3, which adds the
extra testbench and the clock-tree stage's split of wide clock nets.
The two-lane build made release 1.1's netlist and DEF byte for byte,
and `signoff run signoff/llrf_core.toml --record -j 6` on it read
SIGNOFF PASS with 29 checks passing and release 1.1's figures (run
2L-R; run record "four-lane closure, extra testbench and both
configurations"), and `signoff run signoff/llrf_core.toml --release -j
5` on the same build read SIGNOFF PASS with 30 checks passing, `record`
comparing 26 figures (run 2L-rel). Under the release bars the mutants
count the locked testbench alone: 26 of 30, the bar, with mutant 9
unproved. The derivative's build of that commit failed only
`electrical` (run L4-3). Later commits change the ECO script and give
each configuration its ECO settings. The two-lane ECO rerun on commit
9a7c4b9 wrote the same database as 2L-R's, byte for byte (run 2L-eco), so
the two-lane sign-off of 2L-R and 2L-rel stands for commit 750c8d9. The
head's flow builds a different two-lane database, which is not yet
signed off.

**Release 1.1 (commit bc1d0bc) is signed off: SIGNOFF PASS, and
SIGNOFF PASS under `--release`.** It recovers idle power and setup
margin on release 1.0's function; the testbench is locked and passes
unchanged. A clean clone of commit 2944c95, beside the locked files,
was built with `make signoff NUM_CORES=12` (run R1.1-build): GDS after
60 minutes, and then its sign-off command reported 27 checks passing
and `slack` and `clocks` failing only because nothing failed under
their two pending rows any more (trial T8's scan-shift hold path and
port-register skew, both met). That run was stopped, the rows were
removed (commit 1589464, `signoff/pending` only, so no stage changed),
and on the same build `make own-checks` passed (R1.1-own),
`signoff run --record -j 12` read SIGNOFF PASS with 29 checks passing
(R1.1-record, which wrote `runs/signoff.csv`), and `signoff run
--release -j 12` read SIGNOFF PASS with 30 checks passing under the
release bars (R1.1-release). Commit bc1d0bc adds only documents and run records
to 1589464: its design, constraints and flow are those of 2944c95. Run record
"release 1.1"; the tables below give its figures unless another run
is named.

Release 1.0 (commit 2eb23f7) stays signed off and
buildable (run record "the third ECO fix, trial T1 and release 1.0").

What release 1.1 changes against release 1.0 (run record "clock trunk
gate, scan chain order and delay chains"):

- a trunk clock gate ahead of every root gate, bank gate and reset
  release register, enabled from registers and a release register of
  its own, and a release gate that clocks the units' release registers
  only from a core reset to its release edge (specification 13.1), so
  that between pulses only the free-running branch of `clk` runs;
- `rst_n` must stay low for one `clk` period at least, and a core
  reset must follow test mode (specification 8.1);
- the scan chains stitched along each placement stripe as intended,
  where release 1.0's chains ran up and down the die (1,577 mm of scan
  wire against 240 mm, specification 14);
- the delay chains that balance the free-running branch and the trunk
  rebuilt from delay cells at the clock tree (specification 13.4), and
  the ADC root gate moved up the trunk's balancing chain, so that the
  port registers stay near the mean clock arrival;
- port budgets counted from a reference register picked on each
  stage's parasitics, as sign-off picks it;
- setup margins of 0.20 ns in repair from the clock tree on and
  0.18 ns in the routed ECO, and a hold margin of 0.04 ns there;
- one antenna repair pass at global route, with the rounds after
  detailed routing taking what the real wires break;
- SRAM access power counted from the simulation instead of OpenSTA's
  figure, which weighs each access twice by the duty of `A_MEN`
  (specification 13.3).

| Release 1.1 target | Release 1.0 | Release 1.1 | Run | State |
|---|---|---|---|---|
| Idle at most 11% of flat-top | 14.3% | 8.9% (1.558 mW) | power-report, R1.1-own | met |
| Partial load at most 62.8%, flat-top at most 19.78 mW | 62.8%, 19.78 mW | 62.3%, 17.588 mW | power-report, R1.1-own | met |
| Setup at least +0.15 ns (func, slow), hold at least +0.02 ns in both modes | +0.041 ns, +0.020 ns | setup +0.263 ns (register paths +0.369 ns); hold func +0.033 ns, scan_shift +0.053 ns (fast) | R1.1-record; `runs/release_1_1_paths.txt` | met |
| Antenna diodes at most 1,000, antennas 0, placed cells at most 67,273 | 2,288 diodes, 67,273 cells | 696 diodes, antennas 0, 64,986 placed cells | R1.1-record; `make added-cells` | met |
| SRAM power counted | 0.004 mW (tool) | 0.0515 mW at flat-top and partial load, 0 idle (478 reads and 240 writes) | power-report, R1.1-own | met |
| Every other sign-off check | SIGNOFF PASS | SIGNOFF PASS, 29 checks; under `--release` too | R1.1-record, R1.1-release | met |

The table gives each target of the specification with release 1.1's
figure, the run that gave it and, in brackets, release 1.0's where it
moved.

| Target (the specification's) | Bound | Measured | Run | State |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV | >= 0 in every mode | func +0.263 ns (typical +2.28, fast +3.05); scan_shift +17.59 ns (1.0: func +0.041 ns) | R1.1-record | met |
| Recovery and removal | >= 0 | recovery +3.89 ns, removal +0.139 ns at least, both modes, every corner | R1.1-record | met |
| Hold, every corner | >= 0 in every mode | func +0.033 ns, scan_shift +0.053 ns at the fast corner (1.0: +0.020 ns in both) | R1.1-record | met |
| Slew, capacitance, fanout | Liberty's limits | 0 pins over at every corner; worst slew 2.304 ns of 2.507 (the `test_mode` buffer tree), worst load 63.81 fF of 64 (an SRAM `A_DOUT` pin), both at the slow corner; fanout 8 of 8 | R1.1-record | met |
| Clock slew | <= 150 ps at the typical corner | 128.7 ps (1.0: 133.0 ps) | R1.1-record | met |
| Port register skew | within the command's bound of the mean | func, slow: clk 0.385 ns of 0.5, pclk 0.168 ns of 0.6; scan_shift, slow: 1.051 ns of 1.2 (1.0: 0.227, 0.127 and 0.797 ns) | R1.1-record | met |
| Antennas | none | 0 nets | R1.1-record | met |
| LVS, DRC, routing, grid, placement, macros, parasitics, corners, structure, equivalence, crossings | sign-off | pass (DRC: no marker, density not checked) | R1.1-record | met |
| Netlist simulations, RTL match | sign-off | gatesim 24 of 24, rtl 7 of 7 | R1.1-record | met |
| Throughput | cycles per update + 8 x lanes <= 48 | 32 + 16 = 48 | bench `workload`, R1.1-record | met |
| Loop latency | <= 28 cycles | 24 cycles | bench `workload`, R1.1-record | met |
| Learning pass over 2,048 slots | <= 8,000 cycles | 4,123 cycles | bench `learn_full`, R1.1-record | met |
| Size | about 32,000 placed cells (plan); the sign-off bar bounds synthesized cells at 1.5 times the setting of 64,000 | 52,888 synthesized (49,993 logic), 64,986 placed (696 of them antenna diodes; 1.0: 67,273 with 2,288) | R1.1-record | synthesized cells within the bar; placed cells above both the plan and the setting |
| Die area | <= 3,542,100 um2 (the frozen outline) | 3,542,030 um2, 2,225.76 x 1,591.38 um; 57% at the end | R1.1-record | met |
| Flops behind clock gates | >= 90% | 98.8% (6,954 of 7,040; 1.0: 98.5%) | gated-flops, R1.1-own | met |
| Pins, macro array, keep-outs, scan chains | specification sections 14 and 15 | all pass; chains of 880 x 8 | check-floorplan, R1.1-own | met |
| Scan shift through every chain | every scan_out returns its pattern | 8 chains, 0 mismatches, 3,776 cycles | scan-sim, R1.1-own | met |
| No unknown control output after reset | four-state simulation | every output known after reset, an ID read and a commit | xprop-sim, R1.1-own | met |
| Partial-load power | <= 65% of flat-top | 62.3% (10.95 of 17.59 mW; 1.0: 62.8%) | power-report, R1.1-own | met |
| Idle power | <= 15% of flat-top | 8.9% (1.558 of 17.588 mW; 1.0: 14.3%) | power-report, R1.1-own | met, 6.1 points of margin |
| Static IR drop | <= 2% at 1.25 times flat-top power | VDD 0.599%, VSS 0.478%; sign-off `ir` 0.321% at flat-top | power-report, R1.1-own; R1.1-record | met |
| SRAM read and input hold (review finding DR-2) | >= 0 | read +0.98 ns at least (FF table, slow); input hold +0.09 ns at least (SP and FF, fast) | sram-timing on the release database with R1.1-record's parasitics | met |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16; 99.5% lines, 98.3% branches; mutants 27 of 30 (90%), control 18 of 20 (90%) | R1.1-record | met |

Known weak points, each listed where it was found:

- Release 1.1's mutants run (R1.1-record, the locked testbench) leaves
  five survivors: 15, the test-mode reset bypass, which no bench run
  drives; 17 and 24, Booth digits of zero, the same as a zero product
  modulo its width; 100, a converter place flag that changes no output;
  and 105, which holds the trunk enable's reset term at 1, so that the
  trunk gate never closes. Behind an open trunk gate every root, bank
  and release gate still passes only the edges that its own enable
  allows, so 105 changes only power, which the testbench does not
  measure. Mutant 9 (the scan enable of the FF table port's root gate
  inverted), a survivor on T8's RTL, is proved equivalent in
  R1.1-record's run, which is the command's verdict and not a test that
  the bench added; the proof does not always finish within its time,
  and 2L-R kept mutant 9 as a survivor. The testbench is locked, so the
  better test is a second testbench, `llrf_extra_tb`, which both
  configurations name as their extra bench: its run `test_mode_reset`
  catches 15 (runs XB-2L and 2L-R). At two lanes the `mutants` check
  reads 28 of 30 with mutant 9 proved and 27 of 30 without; at a release
  the command counts the locked testbench alone (27 and 26 of 30).
- The worst load is an SRAM data output at 63.81 fF of its 64 fF limit
  (0.3%), and the worst slew 2.304 ns of 2.507 (8%), both at the slow
  corner; hold at the fast corner has 33 ps to spare in `func` and 53 ps
  in `scan_shift`.
- The port-register skew in `scan_shift` is 1.051 ns of 1.2 at the slow
  corner (release 1.0: 0.797 ns): the units' reset release registers,
  behind the trunk and release gates, arrive latest.
- The clock arrives at the registers 1.2 ns later than in release 1.0
  at the slow corner (4.20 against 3.00 ns for `clk`), through the
  trunk gate and the gated branches behind it; the integration notes
  give the figures.
- The bench's sweep of a trigger against a commit proves from the ports
  one pulse per trigger with one configuration, but not where the
  boundary sits against the copy edge; the bench's sweep of a core
  reset against a request cannot see the old DR-18 fault below about
  0.9 ns of clock phase, and two core resets less than 200 ns apart are
  excluded by the specification rather than handled.
- What the hand-off views' check (`make check-views`) leaves out is
  printed with it and listed in the integration notes.

## Four-lane derivative

The four-lane derivative `llrf_core_l4` (specification, section 18) is
the same RTL with `LLRF_N_LANES` = 4, a strobe every two cycles at
57.5 MS/s and the statement's table of 2,048 slots in 2.28 ms, in its
frozen outline of 2,291.04 x 1,632.96 um (3,741,177 um2, now a goal of
its limits). Its latest build is that of commit cccb615 from synthesis
(`make gds CONFIG=llrf_core_l4 NUM_CORES=8`, run L4-5), judged with
`signoff run signoff/llrf_core_l4.toml -j 8 --record`. When this commit was made, after 137 minutes, the run had
passed 27 checks (among them `electrical`, `slack`, `clocks`, `lvs`,
`gatesim`, `rtl`, `bench`, `coverage`, `mutants`, `power` and `ir`) and
failed none, and `drc`, the goals and `record` had not yet reported, so
the derivative is not signed off and its `record` row stays in
`signoff/pending`.
Run record "margins and closure of both configurations for release
1.2".

![llrf_core_l4 layout: the same array of twelve SRAMs with the bank logic in strips under each macro, four lanes side by side above the ADC pins, the complex multiplier and feedback east of them, the control tier under the array](doc/images/llrf_core_l4_layout.png)

The picture is drawn from L4-5's final database by `make readme-image
CONFIG=llrf_core_l4`.

The table gives the derivative's figures from L4-5, with L4-3's (the
last complete run before) in brackets where they moved.

| Target (the specification's) | Bound | Four-lane, run L4-5 | State |
|---|---|---|---|
| Setup, slow corner, 5% OCV | >= +0.15 ns in func | func +0.359 ns (typical +2.42, fast +3.09); scan_shift +17.12 ns (L4-3: +0.335) | met |
| Recovery and removal | >= 0 | recovery +2.75 ns, removal +0.106 ns at least | met |
| Hold, every corner | >= +0.02 ns in both modes | func +0.043 ns, scan_shift +0.043 ns (fast; L4-3: +0.040) | met |
| Slew and load, every corner | at most 90% of the Liberty limit | slow: worst slew 78.9% (1.98 of 2.51 ns), worst load 80.0% (0.24 of 0.3 pF); fast: 42.1% and 63.3%; SRAM outputs at most 12.15 fF of 64 (L4-3: 91 slew and 1 load misses; L4-4: 64.32 fF of 64) | met |
| Clock slew | <= 150 ps at the typical corner | 98.8 ps after the first ECO round (L4-5r1; L4-3: 102.1 ps) | met |
| Port register skew | at most 90% of the command's bound | first ECO round (L4-5r1), slow corner: clk 0.377 ns (target 0.45), pclk 0.239 ns (0.54), scan_shift 1.143 ns (1.08); L4-4: 0.471 and 1.190 ns | clk and pclk met; scan_shift open |
| SRAM read and input hold | >= 0 | read +1.95 ns at least (slow), input hold +0.11 ns at least (ER, slow and fast); release 1.1: +0.98 and +0.09 | met |
| SRAM input hold cells | the cause given | 1,038 of 2,180 hold cells at SRAM inputs (L4-1: 1,869); cause and fix in the run record | recorded |
| Antennas, LVS, routing, grid, placement, macros, parasitics, corners, structure, equivalence, crossings | sign-off | pass | met |
| Throughput, lanes | cycles per update + 8 x lanes <= 48; 4 lanes | 16 + 32 = 48; `bench_lanes` 4 | met |
| Loop latency | <= 28 cycles | 24 cycles | met |
| Learning pass over 2,048 slots | <= 8,000 cycles | 4,123 cycles | met |
| Size | about 32,000 placed cells (plan); the sign-off bar bounds synthesized cells at 1.5 times the setting of 64,000 | 60,623 synthesized, 72,766 placed (L4-3: 73,556) | synthesized cells within the bar; placed cells above both the plan and the setting |
| Die area | <= 3,741,250 um2 | 3,741,177 um2; 57% at the end | met |
| Flops behind clock gates | >= 90% | 98.9% (7,394 of 7,480) | met |
| Pins, macro array, keep-outs, scan chains | specification sections 14, 15 and 18 | all pass; chains of 935 x 8 | met |
| Scan shift through every chain | every scan_out returns its pattern | 8 chains, 0 mismatches, 3,996 cycles | met |
| No unknown control output after reset | four-state simulation | every output known after reset; ID reads 0x4C4C0104 | met |
| Partial-load power | <= 65% of flat-top | 58.3% of 31.118 mW | met |
| Idle power | <= 15% of flat-top | 6.0% | met |
| Static IR drop | <= 2% at 1.25 times flat-top power | VDD 0.860%, VSS 0.891% | met |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | bench 16 of 16 and coverage pass in L4-5; mutants of the main testbench alone 27 of 30 (90%), control 18 of 20, mutant 9 unproved (run TB-L4) | met |

The power, IR, gated-flop, scan, floorplan and electrical-share rows
come from `make own-checks`, `make electrical-share` and `make
sram-timing` with `CONFIG=llrf_core_l4` on L4-5's final database, each
check also rejecting its bad input.

## Equivalence and IR drop figures

Three of the 23,353 compare points between the RTL and the netlist,
the snapshot registers `u_bridge.snap_data[31:29]`, rest on 64 random
runs of 20,000 cycles rather than on a proof (sign-off check `rtl`;
release 1.0's run record lists the note under `equiv` by mistake). The
netlist against the synthesized netlist (`equiv`) proves every point.
These registers take bits 15 to 13 of PASS_CYCLES, which stay 0 in
every state reached from reset, because the learning engine counts a
pass in 13 bits plus one and the longest pass ends after 4,123 cycles.
Synthesis ties bits 15 and 14 low while the RTL keeps them as
registers, and the check compares next states from matched register
states rather than from reset, so it cannot use the fact that they
stay 0. Bit 13 is a register on both sides, and the check's log gives
no reason why it stays undecided with them (`signoff run --only rtl`
on R1.0-CT's placed database).

The sign-off command's `ir` figure of release 1.0 (0.296% at flat-top)
is lower than `make power-report`'s (0.461% VDD, 0.528% VSS at
flat-top), from almost the same power (19.66 against 19.78 mW) and the
same twelve taps, because the two solve the grid with different layer
resistances. The flow's stage loader sources the platform's wire RC
settings, and `set_layer_rc` writes them into the database, so the
database carries Metal1 at 1.367 ohm a square (the kit's LEF: 0.135)
and Via1 to Via4 at 2 ohm a cut (20). `ir-windows` solves with the
database's values, and sign-off with the kit's. On R1.0-CT's clock-tree
database with one uniform activity, the database's values give 16.6 and
17.8 mV of worst drop and the kit's 9.85 and 9.92 mV, the same ratios
(0.59 and 0.56) as release 1.0's two figures. The `ir-windows` figure is
therefore the pessimistic one, and both are far inside the limit.

## RTL freeze

The RTL was frozen at commit `a633b13`. Later RTL changes need a reason
from a report, a review finding or a failing test, named in the commit:
the lane map and the reset release registers (S2's power and timing
reports) and the reset acknowledge (review finding DR-18) are such
changes.
The die area that the outline rule gives at freeze is 3,542,030 um2
(2,225.76 x 1,591.38 um, 1.3986:1, 52% starting utilization).
The four-lane derivative adds one RTL change, the define
`LLRF_N_LANES` that sets the default of `N_LANES` (2 where it is not
defined). The two-lane synthesis gives release 1.1's netlist with it
(run L4-2L). The derivative is frozen with its first full pass (run
L4-1): its RTL is that of commit ccbdfef, and its die area of
3,741,177 um2 (2,291.04 x 1,632.96 um) is to join its locked limits as
a goal on `die_area_um2`. Later RTL changes to it need a reason from a
report, a review finding or a failing test.

## Tools

The project needs the `signoff` command (version 1.6d), which is its
sign-off: only SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout (with its Python module in
`$PYTHON_EXE`), ImageMagick for the README picture, and the IHP SG13G2
kit with its SRAM views at `$PDK_ROOT/ihp-sg13g2`.

## Use

The test command is `make ci`. It runs three jobs side by side, each at
a thread count of its own (5, 5 and 5): `signoff run --only
lock,design,bench,mutants,coverage` on each configuration
(`signoff/llrf_core.toml` and `signoff/llrf_core_l4.toml`), and for the
two-lane block the flow through global placement with its checks
(unconstrained endpoints, constraints that match nothing, macro legality,
supply connections), `signoff run --early` on the placed database, and
the floorplan and scan check with its bad input. Its time on a clean
clone with this split has not been measured yet; the sequential version
took 53.5 minutes (run CI-114ddf3).

Every target serves both configurations through the variable `CONFIG`:
`CONFIG=llrf_core` (the default) is the two-lane block and
`CONFIG=llrf_core_l4` the four-lane derivative. Each has its design
file (`design.json`, `design_l4.json`), floorplan settings
(`flow/plan.tcl`, `flow/plan_l4.tcl`), sign-off configuration
(`signoff/CONFIG.toml`) and build folder (`build/CONFIG`), and its
hand-off views are named after it (`build/CONFIG/views/CONFIG.*`). For
example, `make gds CONFIG=llrf_core_l4` builds the derivative's layout
and `make signoff CONFIG=llrf_core_l4` its whole sign-off. The build
folders below are the two-lane block's.

| Command | Result |
|---|---|
| `make synth` | ORFS synthesis with clock-gate inference, `build/llrf_core/1_synth.v` |
| `make floorplan` | outline, SRAM array, pins, scan flops and grid, `2_floorplan.odb` |
| `make place` | global placement in unit regions, SRAM read capture registers set under their pins, scan chains, repair, detailed placement, `3_place.odb` |
| `make cts` | clock trees of `sg13g2_buf_4` and `sg13g2_buf_8`, clock nets of more than 8 loads split, leaf slew buffers, `4_1_tree.odb`; then the delay chains rebuilt from delay cells, the balancing chains ahead of the SRAM clock pins removed, root gates of late port registers moved up their balancing chains, the `pclk` insertion delay, port budgets from the built tree, setup and hold repair, `4_cts.odb` |
| `make grt` | global route, antenna diodes, then repair on routed lengths with the diodes in place, `5_1_grt.odb` |
| `make route` | fill, detailed route (saved as `5_2_route_first.odb`) and antenna rounds, `5_2_route.odb`; `ROUTE_RESUME=1` takes up the saved route for the rounds |
| `make eco` | two rounds of slew, load, setup and hold repair on the parasitics that sign-off extracts from the database before each, with reroute and antenna rounds: `5_3_eco.odb`, `5_4_eco.odb`; `ECO_VIEW=func` leaves the shift-mode hold checks out; `ECO_SETTINGS` give the branch size of an input port's buffer tree, the repair margin and the share of a limit above which a driver gets a buffer at its pin (specification, section 19) |
| `make gds` | final database, DEF, netlist, SDC, SPEF and GDS, `6_final.*` |
| `make final-image` | picture of the final GDS, `6_final.png` |
| `make sram-timing` | worst SRAM read and input hold of each table, with the parasitics of the last sign-off run |
| `make views` | hand-off views in `build/llrf_core/views`: GDS, abstract LEF, Liberty of the slow, typical and fast corners (one session each), netlist, SPEF of the three RC corners that sign-off times, and the resolved SDC of `func` and `scan_shift` |
| `make check-views` | LEF against GDS (outline, every pin), Liberty of each corner against the last sign-off run's port timing, netlist and SPEF against the database's nets; `make test-check-views` shows it failing on a moved pin |
| `make power-report` | power of the three bench windows on the final netlist with its SPEF, per unit and per clock-tree level, with each SRAM clock edge counted in the simulation and charged at its state's energy in the macro's Liberty, and static drop per rail with its worst pin and the current of each of the six taps; summary in `build/llrf_core/power_summary.txt` |
| `make readme-image` | the README picture, `doc/images/CONFIG_layout.png`, from the final database |
| `make clock-trunk` | buffers of the `clk` network ahead of every clock gate, by master and level, and the sinks they reach, from the clock-tree database (`DB` names another) |
| `make antenna-diodes` | nets over the antenna rule on the first detailed route, as routed and with the global-route stage's diodes taken off |
| `make added-cells` | cells that the flow added, by step and by cause (setup, hold, slew, load, ports, tree levels, antenna), read from the final database |
| `make hold-cells` | the hold delay cells of the final database (`DB` names another) by cause: SRAM inputs, port inputs, scan paths, gated-branch skew, other; `make test-hold-cells` shows it failing on a cut hold cell |
| `make signoff` | every result from a clean checkout to GDS, then the sign-off command with `--record` and the project's own checks; without `CONFIG` both configurations side by side, each with `NUM_CORES` threads |
| `make own-checks` | check-floorplan, scan-sim, xprop-sim, power-report, gated-flops and electrical-share, each with its bad input |
| `make electrical-share` | every pin's slew and load as a share of its Liberty limit at the slow and fast corners, on the parasitics of the last sign-off run, against the specification's 90%; `make test-electrical-share` shows it failing a bar of 50% |
| `make ci` | the checks above, as CI runs them |

A stage reruns only when the content of its inputs changes. From a
clean clone, the flow of release 1.1 reached GDS in 1.0 hour with
`NUM_CORES=12` on this machine (synthesis to placement 3 minutes, clock
tree 11, global route 4, detailed route and antenna rounds 22, the two
ECO rounds with their extractions 18); the sign-off command took 33
minutes on 12 jobs and the own checks 13 minutes on 3 threads (run
record "release 1.1"). Release 1.0's `make signoff` took 6.0 hours,
most of it in a detailed route of 2.0 hours and ECO rounds of 1.5. The hand-off views are not committed; `make views` builds them from
the final database. Flat timing
across a hierarchy does not apply: the block is one level, and its flat
timing is its sign-off timing.

## Release

Release 1.1 is commit bc1d0bc. Its design,
constraints and flow are those of commit 2944c95, from which a clean
clone beside the locked files was built with `make signoff
NUM_CORES=12`; the commits after 2944c95 change only
`signoff/pending` (emptied), the documents and the run records. On that build the sign-off
command read SIGNOFF PASS with 29 checks passing, lock included
(`signoff run signoff/llrf_core.toml --record -j 12`; frozen, rebuilt,
levels, faults and record not applicable: nothing is frozen or
rebuilt, the block has no hardened sub-block, no fault is listed, and
the run wrote `runs/signoff.csv`), every own check passed, and
`signoff run signoff/llrf_core.toml --release -j 12` with its own
output folder read SIGNOFF PASS with 30 checks passing under the release
bars (`record` compared 26 figures with `runs/signoff.csv`; lock passed). Signed off: the
RTL, constraints, layout and GDS that this build made, at 115 MHz in
`func` and 25 MHz in `scan_shift` at the slow, typical and fast
corners. Not signed off: anything the sign-off command does not check
(metal density and fill, SRAM internals, dynamic IR drop; the
integration notes, section 9), and the hand-off views, which `make
views` builds and the project's own `make check-views` checks (on
release 1.1's views: CHECK PASS, LEF against GDS, Liberty of each
corner against R1.1-record's port timing, netlist and SPEF against the
database; `make test-check-views` rejects a LEF with one pin moved).

Release 1.0 is commit 2eb23f7: one `make signoff
NUM_CORES=12` from a clean checkout read SIGNOFF PASS with 28 checks
passing and every own check passed, and `--release` on its build read
SIGNOFF PASS with 29 (run record "the third ECO fix, trial T1 and
release 1.0").

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model, self-checking testbench (locked), extra testbench `llrf_extra_tb` of coefficient ranges and test mode, netlist testbenches |
| `constraints/` | SDC of the modes `func` and `scan_shift`, and the flow's SDC |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, sign-off record and run records |
| `tests/cases/` | inputs written for the project's own checks |
