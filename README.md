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

The picture is drawn from the final database of release 1.0 by `make
readme-image`: the SRAM banks, the standard cells coloured by unit, the
Metal5 straps over the macros and the TopMetal1 straps of the grid.

## Status

**Release 1.0 (commit 2eb23f7, tag `release-1.0`) is signed off:
SIGNOFF PASS, and SIGNOFF PASS under `--release`.** One
`make signoff NUM_CORES=12` from a clean checkout of that commit built
every result from synthesis to GDS and ran the sign-off command, which
read SIGNOFF PASS for `llrf_core`, goals and die area included, and then
the project's own checks, which all pass (run record "the third ECO fix,
trial T1 and release 1.0"; `runs/signoff.csv`). The target table below
gives that run's figures unless another run is named. The tag stays
buildable.

**The head is not signed off.** It carries the work toward release 1.1,
which recovers power and setup margin without changing the function
(the testbench is locked and passes unchanged on the head's RTL):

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
  rebuilt from delay cells at the clock tree (specification 13.4);
- setup margins of 0.20 ns in repair from the clock tree on and
  0.18 ns in the routed ECO;
- one antenna repair pass at global route, with the rounds after
  detailed routing taking what the real wires break;
- SRAM access power counted from the simulation instead of OpenSTA's
  figure, which weighs each access twice by the duty of `A_MEN`
  (specification 13.3).

The figures of this work come from trials at the clock tree, at global
route and, for T8 (commit a520e9f), to GDS with the sign-off command and
the project's own checks (run record "clock trunk gate, scan chain order
and delay chains"). T8's sign-off (SIGNOFF FAIL, 26 checks passing)
failed on scan-shift removal and hold, on port-register skew at the slow
corner (0.679 ns of 0.5, the ADC sample registers) and on one unlisted
crossing; `record` also failed, because T8 was compared with release
1.0's `runs/signoff.csv`. Each open item stands in `signoff/pending`
with its figure and cause. Since T8 the flow has changed in four places,
each judged on T8's databases (same run record, sections 10 and 11):
the hold view checks scan-shift removal at the reset synchronizers
(T9), the ECO repairs hold with a margin of 0.04 ns, the clock-tree
stage moves the ADC root gate up its balancing chain (port-register
skew 0.718 to 0.349 ns on the clock-tree estimate), and every stage
after the tree picks the reference pins of the port budgets on its
parasitics instead of the bare database (the cause of the scan-input
hold path). Still open before release 1.1: the release run itself
(`make signoff` from a clean clone beside the locked files, and
`--release` on its build). The table of the release 1.1 targets gives
the best figure so far.

| Release 1.1 target | Release 1.0 | Best so far | Run | State |
|---|---|---|---|---|
| Idle at most 11% of flat-top | 14.3% | 9.2% (1.61 mW) | power-report of T8's final database | met in a trial |
| Partial load at most 62.8%, flat-top at most 19.78 mW | 62.8%, 19.78 mW | 62.3%, 17.63 mW | power-report of T8's final database | met in a trial |
| Setup at least +0.15 ns (func, slow), hold at least +0.02 ns | +0.041 ns, +0.020 ns | func setup +0.466 ns, func hold +0.028 ns (fast); scan_shift removal -0.099 ns (T8), met after the hold view's fix (T9); scan_shift hold -0.0002 ns on one scan-input path (T9) | sign-off run T8, slack run T9 | func met; one scan_shift hold path open (signoff/pending) |
| Every other sign-off check | SIGNOFF PASS | clocks fail on port-register skew at the slow corner, 0.679 ns of 0.5 (typical 0.40, fast 0.24); the other 26 checks pass, DRC, LVS, gatesim, rtl, equiv, power, ir and goals among them | sign-off run T8 | open (signoff/pending) |
| Antenna diodes at most 1,000, antennas 0, placed cells at most 67,273 | 2,288 diodes, 67,273 cells | 664 diodes, antennas 0 (sign-off `antenna` passes); 13,420 added cells of 65,077 (`make added-cells`) | sign-off run T8 | met in a trial |
| SRAM power counted | 0.004 mW (tool) | 0.0515 mW at flat-top and partial load, 0 idle; partial +0.1 point, idle -0.04 point | R1.0-CT, T8 | met |

The table gives each target of the specification with release 1.0's
figure, the run and the commit that gave it.

| Target (the specification's) | Bound | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV | >= 0 in every mode | func +0.041 ns (typical +2.30, fast +2.87); scan_shift +17.48 ns | release 1.0, 2eb23f7 | met |
| Recovery and removal | >= 0 | recovery +3.35 ns, removal +0.15 ns at least, both modes, every corner (S2: -0.25 ns) | release 1.0, 2eb23f7 | met |
| Hold, every corner | >= 0 in every mode | func +0.020 ns and scan_shift +0.020 ns at the fast corner (S4: +0.006 ns; S2: -1.06 ns at 801 shift paths) | release 1.0, 2eb23f7 | met |
| Slew, capacitance, fanout | Liberty's limits | 0 pins over at every corner; worst slew 2.398 ns of 2.507, worst load 597.1 fF of 600, both at the slow corner (S4: 6 slews and 5 loads) | release 1.0, 2eb23f7 | met |
| Clock slew | <= 150 ps at the typical corner | 133.0 ps (S2: 328 ps) | release 1.0, 2eb23f7 | met |
| Port register skew | within the command's bound of the mean | scan_shift, slow: 0.797 ns of 1.2 (S4: 1.2036 ns); func, slow: clk 0.227 ns of 0.5, pclk 0.127 ns of 0.6 | release 1.0, 2eb23f7 | met |
| Antennas | none | 0 nets (S2: 2) | release 1.0, 2eb23f7 | met |
| LVS, DRC, routing, grid, placement, macros, parasitics, corners, structure, equivalence, crossings | sign-off | pass (DRC: no marker, density not checked) | release 1.0, 2eb23f7 | met |
| Netlist simulations, RTL match | sign-off | gatesim 24 of 24, rtl 7 of 7 | release 1.0, 2eb23f7 | met |
| Throughput | cycles per update + 8 x lanes <= 48 | 32 + 16 = 48 | bench `workload`, release 1.0 | met |
| Loop latency | <= 28 cycles | 24 cycles | bench `workload`, release 1.0 | met |
| Learning pass over 2,048 slots | <= 8,000 cycles | 4,123 cycles | bench `learn_full`, release 1.0 | met |
| Size | about 32,000 placed cells (limit 64,000, synthesis up to 1.5 times) | 52,933 synthesized (50,045 logic), 67,273 placed (2,288 of them antenna diodes) | release 1.0, 2eb23f7 | above the plan, within the limit |
| Die area | <= 3,542,100 um2 (the frozen outline) | 3,542,030 um2, 2,225.76 x 1,591.38 um; 58% at the end | release 1.0, 2eb23f7 | met |
| Flops behind clock gates | >= 90% | 98.5% (6,930 of 7,039) | gated-flops in release 1.0 | met |
| Pins, macro array, keep-outs, scan chains | specification sections 14 and 15 | all pass; chains of 880 x 7 and 879 | check-floorplan in release 1.0 | met |
| Scan shift through every chain | every scan_out returns its pattern | 8 chains, 0 mismatches, 3,776 cycles | scan-sim in release 1.0 | met |
| No unknown control output after reset | four-state simulation | every output known after reset, an ID read and a commit | xprop-sim on release 1.0's synthesized netlist | met |
| Partial-load power | <= 65% of flat-top | 62.8% (12.42 of 19.78 mW) | power-report in release 1.0, with its SPEF | met |
| Idle power | <= 15% of flat-top | 14.3% (2.82 of 19.78 mW) | power-report in release 1.0, with its SPEF | met, 0.7 points of margin |
| Static IR drop | <= 2% at 1.25 times flat-top power | VDD 0.576%, VSS 0.659% | power-report in release 1.0; sign-off ir passes | met |
| SRAM read and input hold (review finding DR-2) | >= 0 | read +0.99 / +1.02 / +1.18 ns (SP, FF, ER, slow); input hold +0.11 ns at least (ER, fast) | sram-timing on release 1.0's database with its sign-off parasitics | met |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16; 99.5% lines, 98.3% branches; mutants 90.0% overall, 95.0% in control | release 1.0, 2eb23f7 | met |

Known weak points, each listed where it was found: release 1.0's
mutants run leaves four survivors, all listed with their argument in
the run records (two Booth digits of zero, a converter place flag that
changes no output, and the test-mode reset bypass, which no bench run
drives); S3's lane saturation survivor is caught by the bench since
commit 491c7d3, which the release's mutants run confirms. Hold at the
fast corner has 20 ps to spare in both modes, and the worst load 2.9 fF
(0.5%) of its limit. The bench's sweep of a trigger against a commit
proves from the ports one pulse per trigger with one configuration, but
not where the boundary sits against the copy edge; the bench's sweep of
a core reset against a request cannot see the old DR-18 fault below
about 0.9 ns of clock phase, and two core resets less than 200 ns apart
are excluded by the specification rather than handled. The idle power
has 0.7 points of margin, most of it taken by the clock buffers ahead
of every gate (about 1.7 mW). What the hand-off views' check
(`make check-views`) leaves out is printed with it and listed in the
integration notes.

On the head's RTL the mutants run (signoff `--only mutants` with the
locked testbench, 86.7% overall and 90% in control, limits 85% and 70%,
on T8's RTL) leaves six survivors. Four are release 1.0's again under
new numbers (15, the test-mode reset bypass; 17 and 24, Booth digits of
zero; 100, the converter place flag). The other two hold a clock gate
open: survivor 9 inverts the scan enable of the FF table port's root
gate, and survivor 105 holds the trunk enable's reset term at 1, so that
the trunk never closes. Every gate behind an open gate still passes
only the edges that its own enable allows, and the port's registers take
the same values on the extra edges that they would hold, so only power
changes, which the testbench does not measure. The testbench is locked,
so none of them can get a better test in this work.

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

## Tools

The project needs the `signoff` command (version 1.6d), which is its
sign-off: only SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout (with its Python module in
`$PYTHON_EXE`), ImageMagick for the README picture, and the IHP SG13G2
kit with its SRAM views at `$PDK_ROOT/ihp-sg13g2`.

## Use

The test command is `make ci`. It runs `signoff run signoff/llrf_core.toml
--only lock,design,bench,mutants,coverage`, the flow through global
placement with its checks (unconstrained endpoints, constraints that match
nothing, macro legality, supply connections), `signoff run --early` on the
placed database, and the floorplan and scan check with its bad input.

| Command | Result |
|---|---|
| `make synth` | ORFS synthesis with clock-gate inference, `build/llrf_core/1_synth.v` |
| `make floorplan` | outline, SRAM array, pins, scan flops and grid, `2_floorplan.odb` |
| `make place` | global placement in unit regions, scan chains, repair, detailed placement, `3_place.odb` |
| `make cts` | clock trees of `sg13g2_buf_4` and `sg13g2_buf_8` with leaf slew buffers, `4_1_tree.odb`; then the `pclk` insertion delay, port budgets from the built tree, setup and hold repair, `4_cts.odb` |
| `make grt` | global route, antenna diodes, then repair on routed lengths with the diodes in place, `5_1_grt.odb` |
| `make route` | fill, detailed route (saved as `5_2_route_first.odb`) and antenna rounds, `5_2_route.odb`; `ROUTE_RESUME=1` takes up the saved route for the rounds |
| `make eco` | two rounds of slew, load, setup and hold repair on the parasitics that sign-off extracts from the database before each, with reroute and antenna rounds: `5_3_eco.odb`, `5_4_eco.odb`; `ECO_VIEW=func` leaves the shift-mode hold checks out |
| `make gds` | final database, DEF, netlist, SDC, SPEF and GDS, `6_final.*` |
| `make final-image` | picture of the final GDS, `6_final.png` |
| `make sram-timing` | worst SRAM read and input hold of each table, with the parasitics of the last sign-off run |
| `make views` | hand-off views in `build/llrf_core/views`: GDS, abstract LEF, Liberty of the slow, typical and fast corners (one session each), netlist, SPEF of the three RC corners that sign-off times, and the resolved SDC of `func` and `scan_shift` |
| `make check-views` | LEF against GDS (outline, every pin), Liberty of each corner against the last sign-off run's port timing, netlist and SPEF against the database's nets; `make test-check-views` shows it failing on a moved pin |
| `make power-report` | power of the three bench windows on the final netlist with its SPEF, per unit and per clock-tree level, with each SRAM clock edge counted in the simulation and charged at its state's energy in the macro's Liberty, and static drop per rail with its worst pin and the current of each of the six taps; summary in `build/llrf_core/power_summary.txt` |
| `make readme-image` | the README picture, `doc/images/llrf_core_layout.png`, from the final database |
| `make clock-trunk` | buffers of the `clk` network ahead of every clock gate, by master and level, and the sinks they reach, from the clock-tree database |
| `make antenna-diodes` | nets over the antenna rule on the first detailed route, as routed and with the global-route stage's diodes taken off |
| `make added-cells` | cells that the flow added, by step and by cause (setup, hold, slew, load, ports, tree levels, antenna), read from the final database |
| `make signoff` | every result from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make own-checks` | check-floorplan, scan-sim, xprop-sim, power-report, gated-flops, each with its bad input |
| `make ci` | the checks above, as CI runs them |

A stage reruns only when the content of its inputs changes. From a
clean checkout, `make signoff NUM_CORES=12` took 6.0 hours on this
machine for release 1.0: synthesis to global route 0.6 hours, detailed
route and antenna rounds 2.0, the two ECO rounds with their extractions
1.5, the sign-off command 1.4 and the own checks 0.4. The hand-off views are not committed; `make views` builds them from
the final database. Flat timing
across a hierarchy does not apply: the block is one level, and its flat
timing is its sign-off timing.

## Release

Release 1.0 is commit 2eb23f7. One `make signoff NUM_CORES=12` from a
clean checkout of that commit, with an empty build folder, read SIGNOFF
PASS for `llrf_core` with 28 checks passing (lock, frozen, rebuilt,
levels, faults and record not applicable: the clean checkout has no
locked copy beside it, nothing is frozen or rebuilt, the block has no
hardened sub-block, no fault is listed, and the figures were written to
`runs/signoff.csv`), and every own check passed. Signed off: the RTL,
constraints, layout and GDS that this run built from that commit, at
115 MHz in `func` and 25 MHz in `scan_shift` at the slow, typical and
fast corners. Not signed off: anything the sign-off command does not
check (metal density and fill, SRAM internals, dynamic IR drop; the
integration notes, section 9), and the hand-off views, which `make
views` builds and the project's own `make check-views` checks (on
release 1.0's views: 125 items pass, LEF against GDS, Liberty of each
corner against the release run's port timing, netlist and SPEF against
the database; `make test-check-views` rejects a LEF with one pin
moved). The
run of `signoff run signoff/llrf_core.toml --release -j 11` on the same
build, with its own output folder, read SIGNOFF PASS with 29 checks
passing (the release bars; `record` compared the run's 26 figures with
`runs/signoff.csv` and passed; lock, frozen, rebuilt, levels and faults
not applicable), in 60 minutes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model, self-checking testbench, netlist testbenches |
| `constraints/` | SDC of the modes `func` and `scan_shift`, and the flow's SDC |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, sign-off record and run records |
| `tests/cases/` | inputs written for the project's own checks |
