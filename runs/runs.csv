run,commit,lanes,stage,synth_cells,placed_cells,util_pct,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
S-L2,25b32cb,2,synth,52546,,,,,,,,1740000,first synthesis at two lanes; area with macros
S-L3,25b32cb,3,synth,57229,,,,,,,,1790000,first synthesis at three lanes
S-L4,25b32cb,4,synth,61852,,,,,,,,1850000,first synthesis at four lanes
P-L4a,25b32cb with an earlier flow,4,detailed placement,,71340,54,-0.69,-25.93,not run,not run,not run,2007307,repair_design only; lane coefficient select failing
P-L4,25b32cb with flow of 2975fb1,4,detailed placement,67065,72903,54,-0.04,-0.08,not run,not run,not run,1997894,repair_timing after placement; adder map added
P-L2a,25b32cb with flow of 2975fb1,2,detailed placement,,,54,-0.70,-12.65,not run,not run,not run,1898548,lane and learning operands not yet pre-selected
P2,172702e,2,detailed placement,57921,63664,54,-0.28,-0.56,not run,not run,not run,1905722,trial netlist at two lanes; CI passes on this commit
CT-a,b16b5f0 with lane edits,2,clock tree,,66800,58,-0.29,-7.85,0.03,not run,not run,2043918,root gates where placement puts them; 759 hold buffers; flop skew 0.89 ns slow
CT-b,b16b5f0 with lane edits,2,clock tree,,66900,58,-0.45,-11.15,0.02,not run,not run,2048037,root gates moved to the clock entry; 890 hold buffers; not used
G-a,b16b5f0 with lane edits,2,global route without rip-up,,,58,,,,95909,not run,,Metal5 straps joined to Metal1: via walls across the band
G-c,b16b5f0 with lane edits,2,global route without rip-up,,,58,,,,20043,not run,,same placement with the band's Metal5 straps removed
F1-place,6d3d44e,2,detailed placement,51979,,54,0.00,0.00,not run,not run,not run,1863485,frozen RTL; first full pass
F1-cts,6d3d44e,2,clock tree,51979,,58,-0.02,-0.08,0.00,not run,not run,2005816,754 hold buffers; flop latency 2.49 to 3.26 ns slow
F1-grt,6d3d44e,2,global route,51979,62804,58,-0.05,-0.14,-0.09,0,not run,2014231,zero overflow after 3 rip-up iterations; antennas 0 by the router's estimate
F1-drt,6d3d44e,2,detailed route,51979,,,,,,0,0,,router converged to 0 markers in 87 min; 207 antenna nets; the antenna round stopped on DPL-0036 with the fill in place and nothing was saved
F2-drt,c9b5624,2,detailed route,51979,,,,,,0,0,,same database as F1-grt; router converged to 0 markers again; saved as 5_2_route_first before the antenna rounds
S1,c9b5624,2,sign-off of 5_2_route_first,51979,,,-0.91,-36.18,-0.15,0,0,,partial sign-off (layout and timing); 207 antenna nets; scan_shift hold -1.06 ns; recovery -0.32 ns
F2-ant,6820873,2,antenna rounds,51979,,,,,,0,0,,resumed from 5_2_route_first; 207 antenna nets; two rounds (249 then 11 diodes) to 0 antenna nets and 0 router markers; 93 min on 6 threads
F2-eco,11176bd,2,ECO with ECO_VIEW=func,51979,,,-0.92,-47.58,-0.15,,0,,before repair on sign-off's parasitics; 145 buffers and 65 resized for setup to +0.02 estimated; 48 hold buffers; 677 nets rerouted to 0 markers; antenna rounds 45 then 3 then 2 nets; two attempts with the shift-mode view (2221 hold cells) stopped in incremental global route
F2-final,a195484,2,final database and GDS,51979,63362,58,0.07,0.00,-0.05,,0,2018821,flow STA on its own extraction at nominal RC; 973 antenna diodes; 8480 repair buffers; 2810 clock buffers
S2,a195484,2,complete sign-off of 6_final,51979,63362,58,-0.27,,-0.025,0,0,,first complete run; func setup -0.27 ns and recovery -0.25 ns on the core reset tree; scan_shift hold -1.06 ns on 801 paths; 2 antenna nets; LVS passes
F3-cts,81f33b8,2,clock tree,51979,,59,-0.54,-77.22,0.00,,,2039585,shift-mode hold view: 2343 hold buffers (F1: 754); setup -0.54 ns on scan_en to pclk registers and APB decode after legalization
F3-grt,81f33b8,2,global route,51979,,59,-3.62,-14.67,-0.29,0,,2054064,repair to +0.05/+0.05 then 669 antenna nets took 1061 diodes and setup fell to -3.62 ns (APB read multiplexer)
F3-drt,81f33b8,2,repair and detailed route,51979,,,-0.43,-0.79,-0.21,,,,repair on global routes with diodes; 173 antenna nets left; router 57214 to 7203 markers in 6 iterations; stopped unconverged after 4.5 h on 8 threads
CT-0,81f33b8 tree settings on F3's placement,2,clock tree without repair,51979,,,,,,,,,root and tree buf_16; 378 delay cells; clock network 3.80 mW ungated and 24.0 mW behind gates with every gate open; power windows at the tree 22.86 mW flat; partial 70.3%; idle 17.3%
CT-P1,dda7637 tree settings on F3's placement,2,clock tree without repair,51979,,,,,,,,,root buf_4 and tree buf_4/buf_8; 383 delay cells; 1.32 mW ungated and 11.1 mW behind gates; power windows 15.93 mW flat; partial 64.4%; idle 9.1%; skew 1.16 ns slow
CT-P2a,dda7637 on F3's placement,2,clock tree and repair,51979,,57,-0.00,0.00,-0.02,,,,pclk balanced to the mean of all clk registers (dlygate4sd2); 51 leaf slew buffers; 1917 hold cells of which 866 into cfg_shadow
CT-P2,dda7637 on F3's placement,2,clock tree and repair,51979,,57,0.03,0.00,0.00,,,,pclk balanced to cfg_shadow and host_bridge; 1153 hold cells; power windows 16.01 mW flat; partial 64.5%; idle 9.5%
G0,dda7637 on CT-P2,2,global route with antennas first,51979,,,-0.36,,-0.65,0,,,642 antenna nets by the global router's estimate at 10% margin; 1666 diodes in five rounds; repair stopped on EST-0104 (no estimate allowed between antenna repair and incremental route)
G1,6266e01,2,clock tree and repair,52993,,57,-0.05,,0.02,,,,frozen outline 0.523 at floorplan; bank logic regions; pclk to the crossing registers ended 0.024 ns short; 1978 hold cells of which 679 into cfg_shadow and 690 SRAM inputs
G2-cts,a12ec1c,2,clock tree and repair,52993,,57,-0.04,-0.75,0.02,,,1963977,pclk 0.30 ns past the crossing registers (two dlygate4sd3); 1425 hold cells (690 SRAM inputs; 512 scan data inputs); 63 leaf slew buffers; 2235 tree buffers; 334 delay cells
G2-grt,3165ebd,2,global route,52993,,,,,,0,,,zero overflow (Metal2 53%); 674 antenna nets by estimate; diodes then repair; after repair setup -1.45 ns (scan_in to the pclk chain head through 3 hold cells; scan_en to a clock gate SCE -1.21; lane 0 behind a hold cell -1.17) and hold -0.26 ns (clk to the APB synchronizers; pclk latency 4.05 ns at the tree and 5.2 ns at global route)
G2b,7794bbf on G2's tree,2,clock tree repair and global route,52993,,,-1.05,,-0.90,0,,,scan_en cut and scan data setup cut in the flow's view; pclk delay cells beside the first load of the port net drove 900 um at 1.6 ns slew (pclk 3.96 ns at the tree; 4.68 ns at global route); 1827 hold endpoints at global route; 1798 more hold cells
G4,dc3a3e3,2,through global route,52993,,,-0.74,,-0.01,0,,,head RTL with the reset acknowledge; pclk delay cells in front of a buf_8 at the port (3.29 ns at the tree; 3.43 ns at global route); 1289 hold cells at the tree and 905 at global route; 1833 diodes; setup met before the hold repair and -0.74 ns after it (a buf_1 fanout buffer from placement at 1.9 ns slew)
G5,887cd04,2,through global route,52993,,55,-1.43,-11.32,-0.08,0,,1901257,placement repair with buf_2 and up and margins (setup +0.62 ns at placement; +0.16 at the tree with 1362 hold cells); global route: 1804 diodes; 1107 hold cells; setup met after the second setup repair and -1.43 ns after the final legalization and incremental route (table 0 write data nand3_1 driving 0.44 pF toward four banks at 6 ns slew)
G5-pre,f0db7ea,2,repair on G5's final global routes (start of the detail route stage),52993,,,0.07,0.00,0.05,,,,217 buffers and 51 resized for 83 slews and 170 loads; 8 hold cells (2556 hold cells in all); 1804 diodes; 132 nets over the antenna ratio by the global routes afterwards; the detailed route of this database was started but not finished in this session
G5-drt,f0db7ea,2,detailed route of G5-pre (incomplete),52993,,,,,,,10779,,router markers 34971 then 11491 then 10779 after iterations 0 to 2 in about 40 minutes on 14 threads (F3: 57214 then 32748 then 31506); stopped with the session; nothing saved past 5_1_grt
G5-route,34ac9db,2,detailed route and antenna rounds of G5-pre,52993,,58,,,,0,0,2017999,router converged 23141 to 0 markers in 8 iterations (49 min on 12 threads); antenna rounds 265 then 20 then 3 nets (354 + 30 + 3 diodes); 1 net left; stage 105 min
G5-eco,34ac9db,2,ECO round on sign-off's parasitics (ECO_VIEW=shift),52993,,58,-0.58,-1.32,-0.48,,0,,before repair; 35 buffers and 7 resized for 167 slews and 75 loads; setup to +0.055 and 15 hold cells by its estimate; 162 nets rerouted; antenna rounds 8 then 1 then 0 nets; 44 min
S3,35f0fa5 (database of G5-eco),2,complete sign-off of 6_final,52933,67143,58,-1.78,,-0.008,0,0,3542030,SIGNOFF FAIL with 25 checks passing; setup -1.78 ns at 3 scan_in paths; shift hold -0.008 ns at 1 APB input; 159 slews (test_mode); 54 loads; antennas 0; clock slew 131 ps; power 19.76 mW; partial 62.8%; idle 14.2%; 64 min
G5-eco2,769e236 (second round on S3's database),2,second ECO round on S3's parasitics,52993,,58,-1.86,,-0.008,,0,,before repair (matches S3); test_mode: port buffer and 26 unit buffers; 105 registers to sdfrbpq_2; setup to +0.034 and 6 hold cells by its estimate; 626 nets rerouted; antenna rounds 18 then 1 then 0; 56 min on 8 threads
S4,b1aaf5b (database of G5-eco2),2,complete sign-off of 6_final,52933,,58,0.041,,0.006,0,0,3542030,SIGNOFF FAIL with 27 checks passing; slack 42 of 42 (func setup +0.041 ns; hold +0.006 ns at fast in both modes); antennas 0; 6 slews and 5 loads at slow; port register skew 1.2036 ns of 1.2 in scan_shift slow; own checks pass (19.76 mW; partial 62.8%; idle 14.2%; IR 0.576% and 0.659%); 80 min
T1-eco1,2eb23f7 (route of G5),2,ECO round 1 by the new script on sign-off's parasitics of the routed database,52993,,58,-1.86,,-0.48,,0,,before repair: 167 slews and 75 loads; test_mode port buffer and 26 unit buffers; 35 repair buffers; 117 registers to sdfrbpq_2; 12 drivers buffered (3 table-port nand3_1; 3 hold cells; 5 read registers; 1 SRAM output); 3 clock buffers buf_4 to buf_8 (595; 424; 379 ps); 13 gates sized for setup; 10 hold cells; 828 nets rerouted; antenna rounds 31 then 2 then 0; 67 min on 12 threads beside another route
T1-eco2,2eb23f7,2,ECO round 2 on sign-off's parasitics of T1-eco1,52993,,58,0.049,,-0.014,,0,,before repair: 0 slews and 1 load (rdata[5] at 610 of 600 fF); 5 repair buffers; 8 registers to sdfrbpq_2; 1 driver buffered; delaybuf_143_clk buf_8 to buf_16 (307 ps); 2 hold cells; 65 nets rerouted; antenna rounds 4 then 0; 47 min on 12 threads
T1,2eb23f7 (database of T1-eco2),2,sign-off --only slack electrical clocks antenna,,,58,0.041,,0.020,,0,,SIGNOFF PARTIAL with the 4 groups passing: setup +0.041 ns (func slow); hold +0.020 ns (fast; both modes); 0 slews (worst 2.398 of 2.507 ns) and 0 loads (worst 597.1 of 600 fF); port register skew in scan shift 0.797 ns of 1.2 (S4: 1.2036); clock slew 133 ps; antennas 0; 7 min 18 s on 4 threads
R1.0,2eb23f7 (clean checkout),2,make signoff NUM_CORES=12 from a clean checkout: synthesis to GDS then sign-off and own checks,52933,67273,58,0.041,,0.020,0,0,3542030,release 1.0: SIGNOFF PASS with 28 checks passing (lock frozen rebuilt levels faults record not applicable); every own check passes; route 122 min (DRT beside trial T1); ECO rounds 51 and 33 min; sign-off command 84 min on 12 jobs; own checks 24 min; 5 h 59.6 min in all; DEF and netlist identical to T1's
R1.0-release,2eb23f7 (build of R1.0),2,signoff run --release on the release build,52933,67273,58,0.041,,0.020,0,0,3542030,SIGNOFF PASS with 29 checks passing under the release bars (record compares 26 figures with runs/signoff.csv and passes; lock frozen rebuilt levels faults not applicable); 60 min on 11 jobs
R1.0-CT,f0d9825 (clean clone; flow inputs of 2eb23f7),2,global route of release 1.0's design rebuilt with NUM_CORES=12,,64365,58,-1.43,-11.32,-0.08,0,,3542030,analysis run for release 1.1: 138 ungated clk buffers for 101 sinks (68 free-running registers 23 levels down behind buf_4 delay chains); scan wire 1577 mm with 1517 hops over 400 um; GRT antenna: 654 nets at 10% margin and 662 at the rule; 365 of 736 pins over the rule are SCD; 1306 diodes in the first pass and 1804 after five; clock-tree power estimate flat 17.03 mW partial 61.1% idle 11.4% (SRAM edges counted); GRT wirelength 7.52 m
T2,uncommitted (trunk gate with 20 enables; scan order; margins 0.20; one antenna pass),2,global route,,,57,-0.51,-0.53,-0.11,0,,3542030,scan wire 240 mm (50 hops over 400 um); placement setup +0.98 ns; clock tree moved the trunk gate to (1117 703) um; mean clk latency 3.88 ns (R1.0-CT 3.00); 117 ungated clk buffers; clock-tree power flat 16.66 mW partial 62.9% idle 8.9% (tool); worst setup the trunk gate enable from ER bank 3's release register; 205 nets and 338 diodes at GRT; 701 hold buffers at GRT
T3,uncommitted (T2 with the free-running delay chains rebuilt from delay cells),2,clock tree,,,,,,,,,3542030,83 buffers in five chains replaced by 24 delay cells; stopped after the clock tree for T4
T4,uncommitted (T3 with the trunk enable of four terms and the trunk tree's chains rebuilt),2,global route,,64300,57,0.34,0.00,-0.29,0,,3542030,9 chains and 76 cells fewer; clock tree setup +0.22 and hold +0.04 ns with 1340 hold cells; clock-tree power flat 16.28 mW partial 61.9% idle 7.5% (SRAM edges counted); 58 ungated clk buffers 0.395 mW; first GRT stopped on GRT-0183 heap underflow on a clock net with a non-default rule; rerun with the rules cleared; trunk enable +0.34 ns; 214 nets and 385 diodes; GRT wirelength 5.20 m (usage 25.5% against 39.8%)
T5,45c1390,2,global route,,,57,0.09,0.00,-0.20,0,,3542030,T4 with the release gate; mean clk latency 4.02 ns slow (T4 3.63 ns at its clock tree); clock tree setup +0.12 and hold +0.04 ns with 1736 hold cells; 10 chains and 71 cells fewer; clock-tree power flat 15.75 mW partial 60.7% idle 8.3% (SRAM edges counted); trunk tree 0.266 mW against T4's 0.720 mW; worst setup the trunk enable +0.09 ns; worst hold -0.20 ns on bank scan inputs before the detailed-route stage's repair; 242 nets and 375 diodes; 2816 hold cells in all
T6,uncommitted (T5 with the trunk enable from registers and the trunk's own release register),2,global route,,,57,-0.59,,-0.17,0,,3542030,7040 flops 98.8% gated; clock tree setup +0.31 and hold +0.04 ns with 1729 hold cells; 10 chains and 67 cells fewer; worst setup the trunk enable from u_seq state through a hold cell (0.70 ns) and the host hold of a table port's access; 396 diodes; the detailed-route stage's repair took it to +0.26 ns and hold +0.02 ns; stopped in detailed routing for T7
T7,8ec9320,2,global route,,,57,-0.57,,-0.24,0,,3542030,host request before its hold and the trunk gate held at the core centre in global placement; last trunk enable gate 380 um from the gate after the tree (700 um before); clock tree setup +0.31 and hold +0.05 ns; worst setup the trunk enable from the core reset synchronizer output through its buffer tree to the release registers (fanout buf_2 at 1.2 ns slew); every other start point of the trunk enable at least +1.19 ns; stopped for T8
T8,a520e9f,2,global route,,,57,0.49,0.00,-0.22,0,,3542030,clock tree setup +0.47 and hold -0.02 ns with 1808 hold cells; worst setup now u_adc sample registers +0.49 ns; trunk enable off the worst list; 466 diodes at global route; went on to detailed routing
T8-final,a520e9f,2,GDS after two ECO rounds (make gds NUM_CORES=12),,65077,,0.466,,0.028,0,0,3542030,68 min from synthesis to GDS; first detailed route 104 antenna nets then 6 then 0; ECO rounds -0.367 to +0.180 ns and -0.575 to +0.001 ns (scan_in[7] path) on sign-off's extraction; 664 diodes and 13420 added cells of 65077; power-report flat-top 17.63 mW partial 62.3% idle 9.2% (SRAM edges counted); IR at 1.25x VDD 0.610% VSS 0.483%; slack and hold figures from sign-off run T8
T8-signoff,a520e9f (build of T8-final),2,signoff run -j 11 (own output folder; no --record),,65077,,0.466,,0.028,0,,3542030,setup func +0.466 ns slow; hold func +0.028 ns fast; fails: removal scan_shift -0.099 ns fast (rst_n and presetn to their synchronizers); hold scan_shift -0.002 ns (scan_in[7] to cfg_apb[134] SCD); crossings: chain 7 ends on u_apb_rst.release_n; placement grid antenna parasitics electrical corners equiv structure size pass; the remaining checks in the run record
T9,a679ab1 (T8's route),2,both ECO rounds of the changed hold view and ECO hold margin on T8's first detailed route then signoff --only slack,,,,0.457,,-0.0002,,,3542030,ECO only (no new placement or route) on 6 threads; round 1 added 36 hold cells (T8: 12); scan-shift removal met (nothing left under its pending row); one scan-shift hold path left at -0.0002 ns (scan_in[7] to cfg_apb[134] SCD); func setup +0.457 ns
R1.1-build,2944c95 (clean clone),2,make signoff NUM_CORES=12 from a clean clone beside the locked files: synthesis to GDS then the sign-off command (stopped after 27 min),52888,64986,57,0.263,,0.033,0,0,3542030,GDS 60 min after the start (clock tree 11 min with the port-register step; global route 4; detailed route 22; two ECO rounds 18 with their extractions: setup -0.235 to +0.264 ns and nothing left to repair in round 2); clock-tree stage identical to the trial of section 11 of the trunk-gate record (same SHA-256); 29 checks reported before the stop: 27 pass and slack and clocks fail only because nothing fails under their two pending rows; stopped to empty the pending list
R1.1-own,2944c95 (build of R1.1-build),2,make own-checks NUM_CORES=3 on the release build,,64986,,,,,,,,every own check passes and each rejects its bad input; power-report flat-top 17.588 mW partial 62.3% idle 8.9% (SRAM edges counted); clock network 5.516 mW; IR at 1.25x VDD 0.599% VSS 0.478%; gated flops 6954 of 7040 (98.8%); scan-sim 8 chains of 880; 12.8 min
R1.1-record,1589464 (build of R1.1-build),2,signoff run --record -j 12 on the release build,52888,64986,57,0.263,,0.033,0,0,3542030,SIGNOFF PASS with 29 checks passing (frozen rebuilt levels faults record not applicable); lock passes against the locked copy beside the clone; setup func slow +0.263 ns; hold func fast +0.033 and scan_shift +0.053 ns; port-register skew func slow clk 0.385 of 0.5 and scan_shift 1.051 of 1.2; clock slew 128.7 ps; worst load 63.81 of 64 fF (SRAM A_DOUT[1]); 696 diodes and antennas 0; power 17.43 mW; IR 0.321%; 33 min
R1.1-release,1589464 (build of R1.1-build),2,signoff run --release -j 12 on the release build (own output folder),52888,64986,57,0.263,,0.033,0,0,3542030,release 1.1: SIGNOFF PASS with 30 checks passing under the release bars (record compares 26 figures with runs/signoff.csv and passes; lock passes; frozen rebuilt levels faults not applicable); same figures and mutant survivors as R1.1-record; 24 min
L4-2L,ccbdfef,2,make synth (two-lane) in a scratch build folder after the lane-count define,52900,,,,,,,,,netlist equal to release 1.1's line for line without the src attributes
L4-B,ccbdfef,4,signoff run signoff/llrf_core_l4.toml --only design bench,,,,,,,,,,locked testbench unchanged at four lanes: 12 of 12 runs pass (workload partial dr1_phase first); 16 cycles per update; loop latency 24; learning pass 4123 cycles; 475 s
L4-M,ccbdfef,4,signoff run signoff/llrf_core_l4.toml --only coverage mutants -j 6,,,,,,,,,,coverage passes; mutants 25 of 30 (83.3% against 85%) and control 18 of 20 (90%); survivors 6 9 15 17 25 99 104 (run record four-lane derivative section 7)
L4-S,ccbdfef,4,make synth and floorplan CONFIG=llrf_core_l4 (first four-lane synthesis),60635,,52.0,,,,,,3741177,58931 cells without ABC buffers; 7480 flops; 944869 um2 of cells with scan flops; 0.550 in the frozen two-lane outline; outline by the rule 2291.04 x 1632.96 um
L4-P1,e04cd95,4,make place CONFIG=llrf_core_l4 (stopped),,,,,,,,,3741177,second global placement pass diverged (GPL-0307); variants: max_phi_coef 1.02 and no routability also GPL-0307; -incremental skipped (GPL-0156) or diverged (GPL-0304)
L4-P,5d0e63a,4,place with the first global placement pass only,,,54,0.15,0.00,,,,3741177,placed slack +0.15 ns slow (5% OCV and uncertainty); check-floorplan passes with its bad input; chains 935 x 8
L4-CT,5d0e63a,4,clock tree stage then make power-windows on 4_cts with placement parasitics,,,56,0.72,0.00,0.03,,,3741177,1718 hold cells; ADC root gate moved (port registers 0.651 to 0.373 ns); power 28.71 mW flat; partial 57.3%; idle 5.5%
L4-1,5d0e63a,4,make gds CONFIG=llrf_core_l4 NUM_CORES=10 (first full pass) then signoff run signoff/llrf_core_l4.toml -j 10,60623,72824,57,0.328,0.00,0.043,0,0,3741177,GDS after 2.2 h with two stopped ECO attempts (DRT-0352; 5_3 ran outside make on the third and its stamp was then written); SIGNOFF FAIL with 26 checks passing; failed mutants (25 of 30) crossings (a configuration entry) electrical (fanout 16 of 8 at two tbl_seq clock buffers) record (no row); port skew clk 0.398 shift 0.950; clock slew 91.4 ps; 737 diodes; IR 0.408%; power 30.89 mW; 35 min
L4-1x,(this commit's signoff/llrf_core_l4.toml),4,signoff run --only crossings on L4-1's database,,,,,,,,,,13 of 13 with the pclk chain-end entry naming u_apb_rst.release_n only
L4-own,5d0e63a (build of L4-1),4,make own-checks CONFIG=llrf_core_l4 NUM_CORES=3,,72824,,,,,,,,every own check passes and rejects its bad input; flat-top 31.162 mW partial 58.3% idle 6.2%; clock network 7.984 mW; IR at 1.25x VDD 0.867% VSS 0.918%; gated 7394 of 7480 (98.9%); scan-sim 8 x 935
L4-views,5d0e63a (build of L4-1),4,make views and check-views CONFIG=llrf_core_l4 on L4-1's final files,,,,,,,,,,views named llrf_core_l4.*; CHECK PASS against L4-1's port timing; test-check-views rejects the moved pin
L4-HC,5d0e63a and 2944c95,2 and 4,make hold-cells on release 1.1's and L4-1's final databases,,,,,,,,,,release 1.1: 2969 hold cells (SRAM 1627 port 81 scan 201 gated-branch 991 other 69); L4-1: 2631 (SRAM 1869 port 107 scan 208 gated-branch 393 other 54)
L4-2,5d0e63a (build of L4-1; f470087's configuration),4,signoff run signoff/llrf_core_l4.toml -j 8 on L4-1's database with the three pending rows,60623,72824,57,0.328,0.00,0.043,0,0,3741177,SIGNOFF FAIL with 27 checks passing; open electrical and record under their rows; mutants failed only on its pending row (the check passed 26 of 30 with mutant 9 proved); crossings 13 of 13; 46 min beside a CI run
CI-f470087,f470087 (clean clone),2 and 4,.ci/run with CI=true and an empty HOME,,,,,,,,,,stopped at the four-lane mutants: the check passed 26 of 30 and failed only on its pending row (nothing under it); the two-lane part passed; 39 min; the row was removed
CI-512a0b0,512a0b0 (clean clone),2 and 4,.ci/run with CI=true and an empty HOME,,,,,,,,,,make ci: 5 passed 0 failed in 39.5 min; four-lane mutants 26 of 30; two-lane flow through global placement and its checks pass
CI-a3df997,a3df997 (CI of the project),2 and 4,.ci/run,,,,,,,,,,failed at the four-lane mutants: 25 of 30 (83.3%) because the proof of mutant 9 did not finish; two-lane 27 of 30
XB-L4,114ddf3 (working copy before commit),4,signoff run --only lock design bench mutants coverage -j 3 with the extra testbench,,,,,,,,,,all pass; mutants 27 of 30 (survivors 9 17 25; 6 and 15 caught by llrf_extra_tb) with mutant 9 unproved; locked testbench alone 83.3%; control 18 of 20
XB-2L,114ddf3 (working copy before commit),2,signoff run --only lock design bench mutants coverage -j 3 with the extra testbench,,,,,,,,,,all pass; mutants 28 of 30 (survivors 17 24; 15 caught by llrf_extra_tb; 9 proved); locked testbench alone 90.0%
CI-114ddf3,114ddf3 (clean clone),2 and 4,.ci/run with CI=true and an empty HOME,,,,,,,,,,make ci: 5 passed 0 failed in 53.5 min beside two sign-off runs
2L-R,114ddf3,2,make gds CONFIG=llrf_core NUM_CORES=7 then signoff run signoff/llrf_core.toml -j 6 --record,52888,64986,57,0.263,0.00,0.033,0,0,3542030,synthesis clock-tree database final netlist and DEF byte for byte release 1.1's; SIGNOFF PASS with 29 checks; recorded figures equal release 1.1's; mutants 27 of 30 (9 unproved); own checks pass (flat-top 17.588 mW partial 62.3% idle 8.9%); 68 min
L4-3,114ddf3,4,make gds CONFIG=llrf_core_l4 NUM_CORES=7 from the clock tree then signoff run signoff/llrf_core_l4.toml -j 7 --record,60623,73556,57,0.335,0.00,0.040,0,0,3741177,clock nets of 16 loads split (4 buffers); SIGNOFF FAIL with 28 checks passing; electrical failed on 91 slew pins (test_mode trunk with 29 unit buffers and 113 diodes; worst 2.668 ns of 2.507) and 1 load pin (301.4 of 300 fF); fanout worst 5; port skew clk 0.410 pclk 0.270 shift 0.958; clock slew 102.1 ps; mutants 27 of 30; own checks pass (flat-top 31.150 mW partial 58.3% idle 6.2%); 71 min
2L-rel,114ddf3 (build of 2L-R),2,signoff run signoff/llrf_core.toml --release -j 5,52888,64986,57,0.263,0.00,0.033,0,0,3542030,SIGNOFF PASS with 30 checks under the release bars; record compared 26 figures; mutants by the locked testbench alone 26 of 30 (survivors 9 15 17 24); 53 min beside the four-lane runs
L4-4,9a7c4b9,4,make gds CONFIG=llrf_core_l4 NUM_CORES=8 (both ECO rounds on L4-3's route) then signoff run --only parasitics corners electrical slack clocks -j 8,60623,,57,0.295,0.00,0.040,0,0,3741177,test_mode tree in 4 branches of 29 units; 404 registers upsized; 0 slew misses; 1 load miss (SRAM A_DOUT[6] 64.32 of 64 fF); port skew clk 0.471 shift 1.190 of 1.2; other checks not run
2L-eco,9a7c4b9,2,make gds CONFIG=llrf_core NUM_CORES=6 (both ECO rounds rerun on the new eco.tcl and settings),52888,64986,57,,,,,,3542030,5_4_eco.odb byte for byte that of 2L-R so the final stage did not rerun; second round had nothing to repair
SH-2L,a13280d,2,clock tree (scripts/sram_hold.tcl on 4_1_tree.odb),52888,,,,,,,,3542030,bank 0 of table 0: A_CLK 0.474 ns (slow) and 0.130 ns (fast) after its launch registers behind 5 to 7 balancing buf_4; Liberty hold A_DIN 0.749/0.293 ns; worst A_DIN slack -0.891/-0.307 ns; 43 of 44 pins below zero; with the chain removed A_CLK 0.430/0.251 ns ahead and no pin below zero (A_DIN +0.012/+0.074)
SH-L4,a13280d,4,clock tree (scripts/sram_hold.tcl on 4_1_tree.odb),60623,,,,,,,,3741177,bank 0 of table 0 with the chain: A_CLK 0.622 ns (slow) and 0.181 ns (fast) after its launch registers; worst A_DIN slack -1.027/-0.353 ns; 44 and 43 of 44 pins below zero
L4-5r1,cccb615,4,signoff run --only parasitics clocks on 5_3_eco.odb of L4-5,60623,,57,,,,,,3741177,port skew slow clk 0.377 pclk 0.239 shift 1.143 ns (latest g_table[1].g_bank[0].u_bank_rst/release_n at 5.013 against a mean of 3.870)
L4-5old,750c8d9 eco.tcl on L4-5's 5_2_route.odb,4,first ECO round of the old script (settings 8 and 0.7) then signoff run --only parasitics clocks,60623,,57,,,,,,3741177,378 registers resized; 1470 nets rerouted (710 with the new ECO); port skew slow clk 0.381 pclk 0.241 shift 1.217 ns over the bound of 1.2 (release register 5.144 against a mean of 3.927)
TB-2L,cccb615,2,signoff run --only bench mutants coverage with a scratch configuration without the extra bench -j 3,,,,,,,,,,main testbench alone: bench 16 of 16 in 26.8 s; mutants 27 of 30 (90%) control 18 of 20 with mutant 9 unproved (release 1.1's testbench 26 of 30); 99.52% lines 98.75% branches; survivors 9 17 24
TB-L4,cccb615,4,signoff run --only bench mutants with a scratch configuration without the extra bench -j 3,,,,,,,,,,main testbench alone: bench 16 of 16 in 20.2 s; mutants 27 of 30 (90%) control 18 of 20 with mutant 9 unproved (release 1.1's testbench 25 of 30); survivors 9 17 25
L4-5,cccb615,4,make gds CONFIG=llrf_core_l4 NUM_CORES=8 from synthesis then signoff run signoff/llrf_core_l4.toml -j 8 --record (not finished at the stop),60623,72766,57,0.359,0.00,0.043,0,,3741177,27 checks passed and none failed after 137 min (drc goals record not reported); worst slew 78.9% worst load 80.0% of their limits (slow); SRAM outputs 12.15 fF at most; hold cells 2180 (1038 at SRAM inputs); ECO round 2: 12 drivers over 80% 59 nets rerouted 0 congestion markers; own checks pass (flat-top 31.118 mW partial 58.3% idle 6.0% IR 0.860/0.891%); sram-timing read +1.95 hold +0.11 ns
2L-5,cccb615,2,make gds CONFIG=llrf_core NUM_CORES=4 from synthesis then signoff run signoff/llrf_core.toml -j 7 --record (not finished at the stop),52888,,57,,,,,,3542030,GDS reached; ECO round 1 before: setup -0.384 ns 53 slew and 9 load misses; 71 drivers buffered; round 2 before: setup +0.333 ns 0 misses 5 drivers buffered; sign-off passed 9 checks and none failed when stopped
XC-2L,410740f (flow and RTL of 1365eac),2,signoff run signoff/llrf_core.toml --only crossings -D stage=3_place -j 4 on a build to detailed placement,52888,,,,,,,,,crossings 13 of 13 items pass on the changed entries (888 crossings); u_bridge.core_alive checked as a synchroniser into u_apb.u_core_up.stage (1 crossing); qualified/u_apb.cfg_apb 747 crossings; the same at global placement
XC-L4,410740f (flow and RTL of 1365eac),4,signoff run signoff/llrf_core_l4.toml --only crossings -D stage=3_place -j 4 on a build to detailed placement,60623,,,,,,,,,crossings 13 of 13 items pass on the changed entries; u_bridge.core_alive checked as a synchroniser into u_apb.u_core_up.stage (1 crossing); the same at global placement
