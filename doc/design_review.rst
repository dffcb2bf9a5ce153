.. ---------------------------------------------------------------------------
.. design_review.rst   review findings of the llrf_core plan
.. ---------------------------------------------------------------------------

=========================
llrf_core design review
=========================

1. Findings
===========

The plan of ``llrf_core`` was reviewed against the statement of work before
design work began, by working concrete cases through it and recomputing its
budgets. Every finding below was accepted and the plan was changed as its
fix says. The section numbers refer to *llrf_core vector-sum field
controller* (the specification). Testbench runs are named by their
``+test`` argument. A finding stays open until the run that covers it
exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 24 8 30 22 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - The window position counter was gated between pulses. After an idle
       gap of 8k+3 strobes every channel turned by 3 x 135 = 405 degrees,
       and the loop settled 45 degrees off its set point.
     - high
     - Window position counted on the ungated clock over every accepted
       strobe since the core reset. The first window of a pulse starts with
       the first accepted strobe of position 0 sampled at or after the edge
       that accepts the trigger, so a strobe sampled at that edge counts. A
       core reset starts a new phase frame and the calibration is loaded
       again (sections 4.2, 4.7, 8).
     - ``dr1_phase``: two pulses with idle gaps of 8k+1 to 8k+7 strobes,
       phase of each pulse against the model
     - closed: ``dr1_phase`` passes in the bench of release 1.0
       (``make signoff`` of 2eb23f7), 16 of 16 items, and on its synthesized
       and final netlists (gatesim 24 of 24)
   * - DR-2
     - SRAM read data arrives 6.4 ns after the clock at the slow corner. The
       route from an SP or ER bank to its table port and the 4:1 bank
       select do not fit the remaining 1.1 to 1.3 ns, so every SP and ER
       read missed setup.
     - high
     - ``A_DOUT`` registered next to each macro, bank select one cycle
       later, inputs launched next to the macro with hold delay of about
       0.9 ns at the slow corner (sections 10.3, 10.4).
     - Placed and routed timing with the worst SRAM read path of each table
       at the slow corner, and hold on the SRAM input pins at every corner,
       in runs/
     - closed: on the final layout of release 1.0 (commit 2eb23f7;
       ``make sram-timing`` with the parasitics of its sign-off run) the
       worst read from the
       macros has +0.99 ns of setup in SP, +1.02 ns in FF and +1.18 ns in
       ER at the slow corner; hold at the macro inputs is +0.54, +0.51
       and +0.36 ns at the slow corner and +0.20, +0.19 and +0.11 ns at
       the fast one (S4: +0.11, +0.17, +0.05 and +0.11, +0.09, +0.09 ns;
       the bank branches' clock now arrives earlier, section 13.4). The
       SRAM clock pins carry 0.05 ns of extra hold uncertainty in the
       flow's view from the clock tree on (S2 on F2: +0.02, +0.53,
       +0.04 ns read; -0.025 ns hold at SP bank 3's ``A_DIN[5]``)
   * - DR-3
     - A commit during a pulse loaded the shadow at or during the learning
       pass, which then used two advances or updated FF twice. A pending
       commit held ``apb_pready`` low for a whole pulse (up to 4.56 ms at
       two lanes) or a whole core reset.
     - high
     - The shadow loads only with the core out of reset and the sequencer
       and learning engine idle, otherwise the commit is refused at once
       with ``apb_pslverr``. The pulse length is latched at the trigger for
       the pulse and its pass (sections 4.7, 6).
     - ``dr3_commit``: commits during a pulse, a pass and a core reset,
       checking the refusal, the bounded wait and FF against the model
     - closed: ``dr3_commit`` passes in the bench of release 1.0
       (``make signoff`` of 2eb23f7), 16 of 16 items, and on its synthesized
       and final netlists (gatesim 24 of 24)
   * - DR-4
     - The reload after a core reset copied registers that the host could
       write in the same cycle (0x00FF to 0x0100 loaded as 0x01FF). An APB
       reset between the synchronized request and the copy edge loaded
       reset values.
     - high
     - Reload through the commit handshake with configuration writes held
       until the copy is done. A copy counts only after the request stays
       asserted three more core cycles, and an early drop leaves the
       configuration invalid and refuses triggers (sections 6, 8).
     - ``dr4_reload``: a configuration write in the first cycle after the
       core reset ends, and an APB reset during a commit
     - closed: ``dr4_reload`` passes in the bench of release 1.0
       (``make signoff`` of 2eb23f7), 16 of 16 items, and on its synthesized
       and final netlists (gatesim 24 of 24)
   * - DR-5
     - Slot 512 is prefetched from bank 1 at edge 19 of window 4,087,
       after the last update of slot 510, and ER[511] is written
       after slot 512 has begun. Bank enables that followed the running
       slot read a gated bank and dropped ER[511]. The 256-slot power runs
       never cross a bank.
     - high
     - Each access enables and selects the bank of its own slot (sections
       7, 10.1, 10.2).
     - ``dr5_bank``: pulses of 513 and 2,048 slots, checking SP, FF and ER
       at slots 511, 512, 1,023, 1,024, 1,535 and 1,536
     - closed: ``dr5_bank`` passes in the bench of release 1.0
       (``make signoff`` of 2eb23f7), 16 of 16 items, and on its synthesized
       and final netlists (gatesim 24 of 24)
   * - DR-6
     - The pulse state dropped at the last strobe while the last window was
       still in the pipeline. The last drive word was lost, ``dac_data``
       kept a flat-top word, the integrator kept its value and ER[L-1] was
       lost. A pass with L <= d + 9 read ER[L-1] before it was written.
     - medium
     - The pulse units stay clocked until the last word has left and
       ER[L-1] is written, then the idle word is loaded and the integrator
       cleared before the gates close or the pass starts (sections 4.6,
       4.7).
     - ``dr6_short``: a 1-slot pulse with advance 0 and a 40-slot pulse with
       advance 31, checking the last word, the idle word and FF
     - closed: ``dr6_short`` passes in the bench of release 1.0
       (``make signoff`` of 2eb23f7), 16 of 16 items, and on its synthesized
       and final netlists (gatesim 24 of 24)
   * - DR-7
     - With two or three lanes the order 0, 2, 4, 6, 1, 3, 5, 7 took
       channel 2 on edge 5, before its lane had finished it, and used the
       previous window's result.
     - medium
     - The complex multiplier takes the first channel of every lane, then
       the second, and so on (section 9.3).
     - ``workload``: loop latency and results at the lane count that
       synthesis sets. Other lane counts are covered by the model.
     - closed: ``workload`` passes at two lanes in the bench of release 1.0
       (``make signoff`` of 2eb23f7), with 32 cycles per update and 24
       cycles of loop latency, and on both netlists (gatesim 24 of 24)
   * - DR-8
     - With channels 1, 3, 5 and 7 excluded every lane and the clock root
       kept running, and the lane's channel select kept its first
       multiplier stage toggling. The 65% limit needs the lanes and the
       complex multiplier to carry at least 70% of flat-top.
     - medium
     - An excluded channel gates its ADC register bits, accumulators and
       lane registers, and the operands stay on the included channel. A
       power budget per unit (section 13.3). If the first routed run misses
       65%, the lane map follows the mask.
     - Routed-netlist power of the flat-top and partial-load windows from
       ``workload`` and ``partial``, with a breakdown per unit, in runs/
     - closed: the routed netlist of release 1.0 (commit 2eb23f7), with
       its SPEF (``make power-report`` in its ``make signoff``), draws
       19.78 mW at flat top, 12.42 mW (62.8%) under partial load and
       2.82 mW (14.3%) idle, within both limits. Lanes 8.39 to 4.14 to
       0.01 mW, complex multiplier 2.61 to 1.52 to 0.00 mW, feedback 0.80
       to 0.78 to 0.00 mW, the whole clock tree 5.33 to 3.94 to 1.77 mW
       (section 13.3). S4 had 19.76 mW, 62.8% and 14.2%; S2 on F2 had
       drawn 24.86 mW, 71.0% and 18.6%
   * - DR-9
     - ``presetn`` sat in the APB budget row while asynchronous, and
       ``rst_n`` had no bound, which left the reset synchronizers' pins
       unconstrained and failed the constrained check.
     - medium
     - Both reset inputs carry the 8.0 ns crossing bound, and ``presetn``
       left the APB budget row (section 2).
     - Early sign-off run in CI, and the full run in ``func`` and
       ``scan_shift``
     - closed: the early run passes in CI; in release 1.0 (commit
       2eb23f7, complete ``make signoff`` from a clean checkout) recovery
       and removal pass in both modes at every corner. Recovery has 3.35,
       5.45 and 6.60 ns in ``func`` and 21.3, 24.4 and 26.2 ns in
       ``scan_shift``; removal 0.63, 0.35 and 0.22 ns in ``func`` and
       0.69, 0.36 and 0.15 ns in ``scan_shift`` (slow, typical, fast).
       The reset release register of each unit replaced S2's buffer tree
       (S2: recovery -0.25 ns in ``func``). Constrained and exceptions
       pass, with both reset inputs under their 8.0 ns bound
   * - DR-10
     - A path from an APB input to ``apb_prdata``, ``apb_pready`` or
       ``apb_pslverr`` would have about 1.4 ns left after both 9 ns
       budgets.
     - medium
     - Every output comes straight from a register (section 3).
     - Full sign-off timing in ``func``
     - closed: in release 1.0 (``make signoff`` of 2eb23f7) the slack check
       passes 42 of 42 items with the 9 ns APB budgets of ``func``, which
       the sdc check holds to the specification's. The worst ``func`` path
       over the whole block has +0.041 ns of setup at the slow corner and
       +0.020 ns of hold at the fast one
   * - DR-11
     - A core reset restarts the window position, so the calibration in
       the shadow no longer fits the cavity phase. The reload after the
       reset still made the configuration valid, and triggers were accepted
       before the host had recalibrated.
     - high
     - The reload copies the APB registers but leaves the configuration
       invalid, and triggers are ignored with ``TRIG_IGNORED`` until the
       host's next accepted commit (sections 6, 8).
     - ``reset_recovery``
     - closed: ``reset_recovery`` passes in the bench of release 1.0
       (``make signoff`` of 2eb23f7), 16 of 16 items, and on its synthesized
       and final netlists (gatesim 24 of 24)
   * - DR-12
     - The meaning of ``dac_valid`` was not stated, so a converter
       interface could take ``dac_data`` only while it is 1, or ignore it.
     - low
     - ``dac_data`` is taken in every cycle. ``dac_valid`` is a level that
       is 1 exactly while the drive words of a pulse are out, and
       ``dac_data`` is 0 whenever it is 0, during a core reset too (section
       4.6). The feedback unit already drives both this way, from registers
       with asynchronous reset.
     - ``rst_core``
     - closed: ``rst_core`` passes in the bench of release 1.0
       (``make signoff`` of 2eb23f7), 16 of 16 items, and on its synthesized
       and final netlists (gatesim 24 of 24)
   * - DR-13
     - The outcome of a learning start or commit during a pulse or a pass,
       and of a trigger during a pass, was spread over several sections.
     - low
     - Stated once (section 6). The commit is refused with
       ``apb_pslverr`` and the trigger is ignored with ``TRIG_IGNORED``
       while the pass goes on. The logic already behaved this way.
     - ``learn_full``
     - closed: ``learn_full`` passes in the bench of release 1.0
       (``make signoff`` of 2eb23f7), with a learning pass of 4,123 cycles,
       and on both netlists (gatesim 24 of 24)
   * - DR-14
     - A trigger in the three cycles after the copy edge was ignored, so
       every normal commit could lose a pulse.
     - medium
     - The first such trigger is held in one flop and accepted at the edge
       where the copy counts, with the new shadow. It is ignored with
       ``TRIG_IGNORED`` when the copy does not count, is the reload or
       starts a learning pass. A trigger at the copy edge still wins
       (section 6).
     - ``dr3_commit``
     - closed: ``dr3_commit`` passes in the bench of release 1.0
       (``make signoff`` of 2eb23f7), 16 of 16 items, and on its synthesized
       and final netlists (gatesim 24 of 24)
   * - DR-15
     - A core reset that falls while the learning pass writes FF or the
       sequencer writes ER can change the SRAM inputs inside their setup
       window and corrupt that word or another word of the macro. A pass
       cut short leaves FF partly updated, yet the tables were said to be
       kept.
     - high
     - A core reset leaves all three tables undefined. The host rewrites
       SP and FF and loads a calibration for the new window position
       before the commit that allows triggers again. An APB reset still
       keeps the tables (sections 7, 8).
     - ``reset_recovery``
     - closed: ``reset_recovery`` passes in the bench of release 1.0
       (``make signoff`` of 2eb23f7), 16 of 16 items, and on its synthesized
       and final netlists (gatesim 24 of 24)

The findings below come from the review of the change that makes the lane
map follow the channel mask and gives every core unit a reset release
register, made after the first complete sign-off. The changed specification
and the interface were worked through with concrete cases in the same way.
The review also found the map formula consistent with the tables of section
9.2 at four, three and two lanes, the multiplier orders of section 9.3, the
loop latency of 24 edges for every lane count and mask, the release edge
table and the counts of root gates and release registers. Where a finding
asked what the design does, the RTL was read, and the specification now
states what the RTL does.

.. list-table::
   :header-rows: 1
   :widths: 6 24 8 30 22 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-16
     - The interface defined the core's release edge as the second ``clk``
       edge, while the units leave reset on edge 3. With a strobe and a
       trigger sampled on edge 3, a testbench written from the interface
       expected the strobe at window position 0 and the trigger to set
       ``TRIG_IGNORED``, one strobe early. The interface gave CORE_RESET
       "within three pclk edges", and the integration notes the release
       on the second ``clk`` edge.
     - high
     - The interface counts core edges 1 to 4, with the release on edge 3
       and inputs from edge 4, and clears CORE_RESET on the second or third
       ``pclk`` edge after edge 4 (*llrf_core interface*, sections 1.1,
       5.3, 9.1 and 9.3). The integration notes give the third ``clk``
       edge (*llrf_core integration notes*, section 4).
     - ``rst_core``: strobe and trigger on edges 3 and 4 of the release,
       table reads set up around the flag
     - closed: fixed in the interface and the integration notes, and
       ``rst_core`` passes in the bench of release 1.0 (``make signoff`` of
       2eb23f7)
   * - DR-17
     - Section 13.3 still describes the map that keeps one included
       channel in every lane, with partial load at 58% and the fallback
       still to come, against section 9.2. From the per-unit figures of
       run F2 (DR-8), partial load is 17.65 of 24.86 mW (71.0%), and 65%
       needs 1.49 mW more saved. With two lanes only lane 1 is gated, which
       takes the lanes from 4.66 to about 4.14 mW, so partial load stays
       near 67% even with lane 1's branch clock buffers. The ungated clock
       root (3.34 mW) is untouched.
     - high
     - Section 13.3 to be derived again for two lanes from the
       per-instance figures of F2, with a second measure on the delay
       buffers of the clock root. The target stays in the pending list
       until a routed run measures it.
     - Routed-netlist power of the ``workload`` and ``partial`` windows,
       ``power_windows`` in the pending list
     - closed: section 13.3 rewritten from S2's and G2's per-unit figures,
       with the clock tree of ``sg13g2_buf_4`` and ``sg13g2_buf_8`` cells
       as the second measure. The routed netlist of release 1.0
       (``make power-report`` in its ``make signoff``) draws 19.78 mW
       at flat top, 12.42 mW (62.8%) under partial load and 2.82 mW
       (14.3%) idle. In partial load lane 1 draws 0.03 mW against lane
       0's 4.11 mW
   * - DR-18
     - A commit or table request meets a short core reset (``rst_n`` low
       for about one ``clk`` period) and its outcome was not stated. In the
       RTL the ``clk``-side synchronizers of both requests have no reset
       and an armed flag refuses a request found asserted on edge 4, so a
       request raised before ``rst_n`` falls is refused and the host gets
       ``apb_pslverr``. A request raised after edge 2 samples the line low,
       and before the APB side sees CORE_RESET, is taken as a new request:
       a table write lands after ``apb_pslverr``, a table access set up at
       once after it can be answered by its late acknowledge with stale
       data, and a commit can count as the reload, after which the APB
       side's reload counts as a commit and CFG_VALID becomes 1 without an
       accepted commit.
     - high
     - After a core reset the core takes no commit, table or snapshot
       request until the APB side acknowledges the reset (``alive_ack``,
       two flops into ``clk``), which it does one ``pclk`` period after it
       has dropped every request open when it saw CORE_RESET. A request
       found asserted is ignored, and the APB side ends its transfer with
       ``apb_pslverr`` itself. Two core resets must be at least 200 ns
       apart (sections 6, 8.2 and 8.3; *llrf_core interface*, section 9.4).
     - Bench steps in ``reset_recovery`` and ``rst_core``: a commit and a
       table write cut by a one-period core reset at every phase of the
       handshake, with CFG_VALID, TRIG_IGNORED, the transfer's answer and a
       read-back checked. A swept simulation outside the bench (pclk phase
       in 0.25 to 0.5 ns steps, reset offset in 0.25 to 0.5 ns steps):
       before the change 48 of 4,040 commit points ended with CFG_VALID 1
       without an accepted commit and 638 of 5,620 table reads were
       answered by a write's acknowledge; after it, none.
       The ``reset_recovery`` run also sweeps 456 points of reset lead
       (17 to 42 ns before the pclk edge ending the setup phase) at three
       clock phases: 138 fail on the RTL before the change (9 commits with
       CFG_VALID 1 without an accepted commit, 129 table writes done after
       ``apb_pslverr``), none on the changed RTL.
     - closed: ``reset_recovery`` and ``rst_core`` pass in the bench of
       release 1.0 (``make signoff`` of 2eb23f7). Two limits remain: below
       about 0.9 ns of clock phase the old RTL's fault is not visible at the
       ports, so the sweep cannot show it there; and two core resets 60 to
       90 ns apart still let 12 of 19,500 swept commits through, which the
       200 ns rule excludes
   * - DR-19
     - With four lanes and ``CHAN_MASK`` = 0x55, place 1 of lane 0, which
       enters the complex multiplier in position 4, holds channel 2 while
       mask bit 1 is 0. An enable decoded from ``CHAN_MASK`` by fixed
       position would drop CI_2. Section 9.2 said the map drives only the
       input select, the gain select and the lane gates.
     - medium
     - Section 9.2 lists every load of the map register: the input select
       and position loads of the ADC input register, the coefficient load,
       operand select, product, accumulate and result loads of each place,
       the operand load and gain select of the complex multiplier with the
       flags behind them, and the lane gate enables. A place is filled when
       its map row is not 0, that is when it is below the number of
       included channels. ``CHAN_MASK`` is read only by the map decode, as
       in the RTL.
     - ``dr1_phase`` mask steps (0xFF, 0x55, 0xC3, 0x0F, 0x40, 0x01) and
       ``partial`` at two lanes. Other lane counts are covered by the model.
     - closed: fixed in the specification, and ``dr1_phase`` and ``partial``
       pass at two lanes in the bench of release 1.0 (``make signoff`` of
       2eb23f7)
   * - DR-20
     - The placement of the root gates contradicted itself: section 13.1
       put them with their units, section 15.5 at the clock entry near
       x = 1,125 um, section 10.5 put the bank gates next to the macros,
       and the idle argument of section 13.3 rests on gates at the clock
       entry. Section 2 put each release register next to its unit, while
       section 15.5 gives top-level cells no region.
     - medium
     - Section 13.1 places the bank gates with the bank logic under their
       macros and the other root gates, top-level cells without a region,
       among the registers that they clock, as section 15.5 now does.
       Section 2 states that a release register has no region and is placed
       by its connections. Section 15.5 still needs a row for the release
       registers, and the idle sentence of section 13.3 still names gates
       at the clock entry.
     - Sections 2, 13.1 and 15.5, and the unit regions of the next global
       placement
     - closed: section 15.5 has rows for the release registers and the
       trunk and release gates. Sections 2, 13.1 and 13.3 are fixed (the
       idle figure no longer rests on gates at the clock entry), and the
       unit regions are those of the global placement of release 1.0
       (``make signoff`` of 2eb23f7)
   * - DR-21
     - Counts were not updated for the change. The ungated flops of
       section 13.2 left out the 22 + ``N_LANES`` release registers. Section
       14 bypassed only the reset synchronizers in test mode and kept 6,975
       flops, 871 or 872 a chain and 34.9 us a load. The idle figure of
       section 13.3 counts neither the release registers (about 0.08 mW)
       nor the input select wiring that toggles between pulses (about
       53 mm).
     - low
     - Section 13.2 lists the release registers among the ungated flops,
       109 of 7,039 at two lanes in the present synthesis, still above 98%
       gated. Section 14 gives 7,039 flops at two lanes, 879 or 880 a
       chain, 35.2 us a load, and the bypass of the release registers. The
       release registers stay on the free-running ``clk``, as in the RTL,
       and not on their units' gated clocks. They later moved behind the
       trunk gate (DR-24 to DR-30).
     - Gated-flop and chain counts of the next synthesis in runs/, and
       section 13.3 with DR-17
     - closed: release 1.0 (``make signoff`` of 2eb23f7) measured the counts
       of sections 13.2 and 14. Gated-flops gives 6,930 of 7,039 flops
       behind a gate (98.5%), check-floorplan chains of 880 x 7 and 879
       flops, and scan-sim shifts all 7,039. Its idle power in section 13.3,
       2.82 mW (14.3%), is measured on the routed netlist with its
       parasitics, so it includes the release registers and the input select
       wiring
   * - DR-22
     - Section 8 said host accesses are accepted "from the second rising
       edge of pclk after edge 4" without saying which edge of the
       transfer, so a table read set up one ``pclk`` cycle earlier or later
       could be expected either done or refused. It gave edge 4 as 3 to 4
       periods after ``rst_n`` rises, without the recovery case.
     - low
     - An access is decided by CORE_RESET at the ``pclk`` edge that ends
       its setup phase, the value that a STATUS read decided there returns.
       It is accepted from the third ``pclk`` edge after edge 4, or the
       fourth with a late flag flop, 66 to 95 ns after ``rst_n`` rises, and
       edge 4 comes up to 5 periods after ``rst_n`` rises in the recovery
       case (section 8.1).
     - ``rst_core``: table reads set up on the ``pclk`` edges around the
       flag
     - closed: fixed in the specification, and ``rst_core`` passes in the
       bench of release 1.0 (``make signoff`` of 2eb23f7)
   * - DR-23
     - Section 13.1 said a root gate is open while the unit that forms its
       enable is in reset, but not which release register that is for a
       lane. The lane enables are formed in ``tbl_seq`` from the map
       register of ``cfg_shadow``, so a lane's gate is held open through
       the release register of ``tbl_seq``, not the lane's own. The
       function is the same and the timing path differs.
     - low
     - Section 13.1 names the unit that forms each root gate's enable, and
       states that the gates of ``adc_input``, the lanes, ``cal_vsum`` and
       ``fb_ctrl`` are held open through the release register of
       ``tbl_seq``.
     - Section 13.1, and the gating checks of the routed design
     - closed: fixed in the specification. In release 1.0 (``make signoff``
       of 2eb23f7) the slack check passes 42 of 42 items, clock-gating setup
       and hold among them
   * - DR-24
     - The trunk gate of section 13.1 took the OR of all 20 enables behind
       it. The twelve bank enables come from under the macros, up to
       2.2 mm from the trunk gate, and the gate's clock arrives more than
       3 ns before the registers that form them. At global route the
       path from ER bank 3's release register missed setup by 0.51 ns
       (run T2).
     - medium
     - The trunk enable holds only the pulse, learning and table port
       enables and the core reset synchronizer output. A lane enable
       implies the pulse enable and a bank enable that of its table port
       (section 13.1 gives the argument).
     - Bench runs on the changed RTL (16 of 16), and the gating check at
       ``u_trunk_gate`` in the slack check of a routed sign-off run
     - closed: sign-off run T8 (commit a520e9f) passes every func setup
       item, clock-gating checks included, at +0.466 ns worst, and the
       trunk enable is not among the five worst paths (runs/t8_paths.txt)
   * - DR-25
     - Section 13.3 claimed the idle saving without a measurement. The
       free-running branch must still be balanced against the gated
       registers, which sit one gate deeper, so its chain of delay
       buffers stays and runs in every cycle.
     - medium
     - The delay chains are rebuilt from delay cells at the clock tree
       (section 13.4), and the idle figure comes from power-report on the
       routed netlist. The skew of the free-running port registers
       against the gated ones is judged by the clocks check of sign-off.
     - Power at the clock tree (runs T2 to T4, run record "clock trunk
       gate, scan chain order and delay chains"), power-report and the
       clocks check of a routed sign-off run
     - closed: power-report of release 1.1 (run R1.1-own) gives idle
       8.9% and partial load 62.3%. The clocks check of sign-off run T8
       failed port-register skew at the slow corner (0.679 ns of 0.5), on
       the gated ADC sample registers, not the free-running ones; the
       clock-tree stage now moves the ADC root gate up the trunk's
       balancing chain, and release 1.1's sign-off (R1.1-record) passes
       at 0.385 ns of 0.5 (run record "release 1.1")
   * - DR-26
     - Section 13.2 still listed the 24 release registers as ungated
       after they moved behind the trunk gate.
     - low
     - Section 13.2 gives 85 ungated flops of 7,039, 98.8% gated.
     - Synthesis figure of the floorplan stage and gated-flops on the
       placed database
     - closed: the floorplan stage of T4 prints 98.8% of 7,039 flops
       gated
   * - DR-27
     - Section 13.3 counted 21 root and bank gates. At two lanes there
       are 22.
     - low
     - Corrected to 22.
     - Section 13.3
     - closed: fixed in the specification
   * - DR-28
     - Other documents did not follow the change. DR-21's fix still
       placed the release registers on the free-running clock, section
       15.5 had no row for the trunk gate, and section 13.1 did not name
       the new path from the core reset synchronizer to a gate enable,
       the kind of path that failed the first sign-off by 0.91 ns.
     - low
     - Section 15.5 gives rows for the trunk gate and the release
       registers, section 13.1 names the path, and DR-21 notes the move.
     - Sections 13.1 and 15.5, and the slack check of a routed sign-off
       run for the path
     - closed: fixed in the documents, and sign-off run T8 passes every
       func setup item
   * - DR-29
     - Section 13.3 cited run R1.0-CT, which had no row or record.
     - low
     - Row R1.0-CT in the run table and the run record "clock trunk gate,
       scan chain order and delay chains".
     - runs/
     - closed: the row and the record exist
   * - DR-30
     - The placement stage put the trunk gate beside the ``clk`` pin
       between rows, and only a full build would show a wrong name or an
       illegal place. The tree builder then moves the gate anyway.
     - low
     - The placement stage no longer places the trunk gate. Global
       placement and the tree builder place it (sections 13.4, 15.5).
     - Placement and clock-tree logs of T4
     - closed: the step is removed
   * - DR-31
     - With the release gate enabled by the core reset synchronizer output
       and the release register of ``tbl_seq``, nothing made the release
       registers equal again. After a scan load that leaves
       ``u_seq_rst`` at 1 and ``u_learn_rst`` at 0, and a return to
       functional mode without a core reset, the gate stays shut and the
       learning engine stays in reset (simulated on commit cdadcf1). A
       runt pulse on the core reset could do the same.
     - low
     - Section 8.1 requires ``rst_n`` low for at least one ``clk`` period
       and a core reset after every use of test mode. The trunk and release
       gates take their reset term from the trunk's own release register.
       Release 1.0 needed the core reset after test mode as well, since its
       reset acknowledge flag stayed 0 in the same case.
     - Section 8.1. The locked testbench drives no scan load, so no run
       covers the case
     - closed: stated as a requirement of the specification; no test
   * - DR-32
     - The release gate clocked the release registers about 0.46 ns later,
       and the worst setup path, into the trunk enable, started at them and
       ran through the units' reset terms: +0.09 ns at global route (run
       T5), -0.60 ns on sign-off's extraction of T5's detailed route and
       -0.02 ns after the ECO's repair. ``u_seq_rst`` had the worst removal
       slack in the design, +0.19 ns, and a miss there would have shut the
       release gate before edge 3.
     - medium
     - The trunk enable is formed from registers with at most two gates
       after them: ``trig_q``, ``trig_held``, the pulse state, the
       learning engine's start and ``busy``, each table port's requests and
       busy flags, and one release register of the trunk's own on the
       free-running clock (section 13.1).
     - Bench runs on the changed RTL, and the slack check of a routed
       sign-off run at both corners
     - closed: sign-off run T8 passes every func setup item at +0.466 ns
       worst, and the trunk enable is not among the five worst paths
   * - DR-33
     - Section 13.3 said the release gate opens only in a core reset, while
       it also opens for the release edge. Section 13.1 did not name the
       path from the core reset synchronizer to the release gate enable,
       stated that the release registers hold one value without its
       conditions, and gave 3 to 4 ns for the start of the trunk enable
       path where T5 measured about 5 ns.
     - low
     - Sections 13.1, 13.3 and 8.1 corrected.
     - Sections 8.1, 13.1 and 13.3
     - closed: fixed in the specification
   * - DR-34
     - Taking the trunk enable from registers removes the worst start
       points, but on T5's routed database every path into the trunk
       enable ended in one ``sg13g2_nand3_1`` 457 um from the trunk gate,
       which drove 0.09 pF at 1.21 ns of slew. The tree builder moves the
       gate after placement, so no placement puts the enable logic beside
       it, and the free-running branch is balanced to the same latency as
       the units, so the trunk's release register launches as late.
     - medium
     - Global placement holds the trunk gate at the middle of the core,
       near where the tree builder puts it, so that the enable logic
       gathers there (T7: the last enable gate 380 um from the gate after
       the tree, against 700 um in T7's first placement). Each port's
       host request enters the trunk enable before its hold.
     - The slack check at ``u_trunk_gate`` in a routed sign-off run, with
       its start point
     - closed: sign-off run T8 passes every func setup item at +0.466 ns
       worst, and the trunk enable is not among the five worst paths
   * - DR-35
     - Every capture cycle in test mode loads the trunk's release register,
       which runs on the free-running clock, with 1, while the units'
       release registers keep their shifted values behind the shut release
       gate. A unit shifted to 0 then stays in reset. Section 14 and the
       tester's sequence in the integration notes did not say so.
     - low
     - Section 14 and integration notes section 7 require a core reset
       after test mode, as section 8.1 does.
     - Sections 8.1 and 14, integration notes section 7. The locked
       testbench drives no scan load
     - closed: stated in the documents; no test
   * - DR-36
     - Section 8.1 asked for ``rst_n`` low for two ``clk`` periods while
       the integration notes and the testbench use one. Section 13.3 gave
       44 free-running registers where the trunk's release register makes
       45, and section 13.1 and a code comment placed the trunk's release
       register beside the gate.
     - low
     - One period in every document, 45 registers, and the placement
       wording corrected.
     - Sections 8.1, 13.1 and 13.3
     - closed: fixed in the documents
   * - DR-37
     - The trunk and release gate enables also took the core reset
       synchronizer output, from the end of the buffer tree that carries
       it to the 25 release registers. At T7's global route that term
       missed setup into the trunk gate by 0.57 ns, while every other term
       had at least 1.19 ns to spare.
     - medium
     - Both enables take the reset term from the trunk's release register
       alone. The core reset clears it asynchronously, and in test mode its
       output is the reset input itself, so the synchronizer output adds no
       edge to either enable.
     - Bench runs on the changed RTL, and the slack check at
       ``u_trunk_gate`` in a routed sign-off run
     - closed: sign-off run T8 passes every func setup item at +0.466 ns
       worst, and the trunk enable is not among the five worst paths

The plan's section for the four-lane derivative was reviewed against the
statement of work and the derivative's locked limits before its
specification was written, which gave DL-1 to DL-4. Section 18 of the
specification was then checked against the requirements by a fresh
reviewer before the derivative's first layout run, which gave DL-5 to
DL-8. The reviewer recomputed the outline, the macro array, the pin and
tap positions, the lane spans, the pipeline at a strobe every two cycles,
the lane map and multiplier order under both masks, the gate and chain
counts and the power sums, and found them sound. DL-9 to DL-12 come
from the derivative's sign-off runs, a CI run and the extra testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 24 8 30 22 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DL-1
     - Both configurations make a cell named ``llrf_core`` with different
       outlines, pin positions and supply straps. Views written under one
       file name would give chip integration two incompatible abstracts
       of one cell.
     - high
     - The cell name stays, because the locked testbench instantiates
       ``llrf_core``. The derivative's views carry ``llrf_core_l4`` in
       their file names and folder (``make views CONFIG=llrf_core_l4``),
       the integration notes give each configuration's outline, pins and
       taps, and the ID register's lane field tells them apart
       (section 18.1).
     - ``make views`` and ``make check-views`` for each configuration,
       README and integration notes
     - closed: ``make views`` and ``make check-views`` with ``CONFIG=llrf_core_l4`` pass on the derivative's views, all named ``llrf_core_l4`` (run L4-views); release 1.1's views keep ``llrf_core``; integration notes section 10 and the README's own table for the derivative
   * - DL-2
     - Two more lanes fill the frozen two-lane core to 55% (0.550 at the
       first four-lane floorplan, run L4-S), against the outline rule's
       52%, and the derivative's limits held no outline.
     - high
     - The derivative's outline is computed by the rule of section 15.1
       from its first synthesis and recorded in section 18.5 (2,291.04 by
       1,632.96 um). The floorplan check holds the rule until the outline
       joins the derivative's limits at its freeze.
     - check-floorplan on the derivative, with its bad input, and the
       die-area goal in its closure run
     - open until the derivative's closure run: the outline is computed and recorded (section 18.5), check-floorplan passes on the derivative with its bad input (runs L4-P and L4-own); the die-area goal is not yet in the locked limits
   * - DL-3
     - The derivative's cell ceiling of 64,000 was described as a size
       planned for four lanes.
     - medium
     - The limits name the ceiling as twice the statement's 32,000. The
       size at the first synthesis is stated against the statement and
       the plan in section 18.4 (60,623 synthesized cells).
     - Size check of the derivative's sign-off run, README
     - closed: the size check of run L4-1 passes, 56,973 logic cells of at most 96,000 (60,623 synthesized, 72,824 placed), and the README states them against the statement's 32,000
   * - DL-4
     - Since the lane map follows the mask, the testbench had run only at
       two lanes. The four-lane map (channels 0, 2 / 4, 6 with lanes 2 and
       3 empty under the partial mask) and the order 0, 2, 4, 6, 1, 3, 5, 7
       rested on the model alone.
     - medium
     - The first four-lane runs are ``workload``, ``partial`` and
       ``dr1_phase``, then the whole bench and the netlist simulations.
     - The locked bench at four lanes, gatesim on both netlists
     - closed: ``workload``, ``partial`` and ``dr1_phase`` ran first and pass, then all twelve runs (run L4-B), and gatesim 24 of 24 on the synthesized and final netlists (run L4-1); under the partial mask lanes 2 and 3 draw 0.02 mW each
   * - DL-5
     - Section 18.9 said it scaled release 1.1's routed per-unit figures
       from section 13.3, which holds only runs S2, G2 and release 1.0.
       Scaled from release 1.0 as written, the clock tree would be
       5.66 mW and the lanes 16.8 mW, not the table's 5.1 and 15.8.
     - medium
     - Section 18.9 gives release 1.1's per-unit figures (run R1.1-own)
       beside the four-lane estimate, from which every row scales.
     - Section 18.9, and the routed power of the derivative's first pass
     - closed: section 18.9 gives release 1.1's figures; run L4-own measured 31.16 mW, 58.3% and 6.2% against the budget's 29.7 mW, 59.3% and 5.2%
   * - DL-6
     - Section 18.9 said idle falls to about a third of the two-lane
       share, while the estimate gives 5.2% against release 1.1's 8.9%.
     - low
     - Corrected to about 60% of release 1.1's share.
     - Section 18.9
     - closed: fixed in the document
   * - DL-7
     - The IR estimate took release 1.1's drop at 1.25 times flat top as
       its drop at flat top, which read as 1.25% at 1.25 times.
     - low
     - Section 18.9 starts from 0.48% at flat top (0.60% at 1.25 times),
       and section 16.3 lists release 1.1's drops.
     - Sections 16.3 and 18.9, and ``ir-windows`` on the derivative
     - closed: ``ir-windows`` on the derivative gives VDD 0.867% and VSS 0.918% at 1.25 times flat top (run L4-own), against the estimate of 1.0%
   * - DL-8
     - Section 18 did not state the gated-flop share of the derivative,
       and wrote the check's utilization tolerance as 1% where the check
       allows 0.52 +/- 0.01.
     - low
     - Section 18.4 gives 98.9% at the floorplan, and section 18.5 the
       check's tolerances as the check applies them.
     - ``gated-flops`` on the derivative, section 18.5
     - closed: gated-flops gives 7,394 of 7,480 (98.9%) on the derivative's final database (run L4-own), and section 18.5 states the check's tolerances
   * - DL-9
     - The locked testbench catches 26 of 30 of the derivative's mutants
       only when the command proves mutant 9 equivalent, a proof that
       took 19 s of its 25 s of processor time in L4-2 and did not finish
       in L4-1 or in a CI run of commit a3df997 (25 of 30, 83.3%).
       Survivors 6 (a Booth digit of lane 2's sine coefficient) and 15
       (the test-mode arm of the core reset synchronizer) lacked a run
       that reaches them.
     - medium
     - A second testbench of ``llrf_core``, ``llrf_extra_tb``, adds the
       runs ``coef_range`` (coefficient words over the whole 16-bit range,
       every lane in use, outputs against the reference model) and
       ``test_mode_reset`` (operation and resets in test mode, then a
       core reset). Both sign-off configurations name it as their extra
       bench.
     - ``mutants`` of both configurations (runs XB-L4, XB-2L) and CI
     - closed for CI and sign-off runs: 27 of 30 at four lanes and 28 of
       30 at two lanes with the extra bench; at a release only the locked
       testbench counts, and the four-lane figure is then 26 of 30 with
       mutant 9 proved and 25 of 30 without (README, weak points)
   * - DL-10
     - The tree builder's H-tree for two gated nets of 64 registers in
       ``tbl_seq`` gave its upper levels no buffer, so two root buffers
       drove 16 leaf buffers each against the fanout limit of 8 (run
       L4-1).
     - medium
     - The clock-tree stage halves every clock net with more than 8
       loads and drives each part from a ``sg13g2_buf_8`` (section
       13.4). It finds no such net in the two-lane tree.
     - ``electrical`` of the derivative's sign-off run on a rebuilt
       database (run L4-3)
     - closed: every fanout item of run L4-3 passes, the worst pin
       driving 5; the two-lane clock-tree database is unchanged
   * - DL-11
     - In test mode the core units leave reset as soon as ``rst_n``
       rises, so a low pulse shorter than a ``pclk`` period can pass
       unseen by the APB side, which then never acknowledges the core
       reset, and the core takes no further request. The specification
       gave no minimum for that case (found while writing the extra
       testbench).
     - low
     - Section 14 requires a low pulse of at least two ``pclk`` periods
       in test mode.
     - Section 14; ``test_mode_reset`` holds ``rst_n`` low for 150 ns.
       No run drives a shorter pulse
     - closed: stated as a requirement of the specification
   * - DL-12
     - The ECO hung the 29 unit buffers of ``test_mode`` on one star net
       from its pin buffer, which took 113 antenna diodes over the
       four-lane die and reached 2.67 ns of slew at the slow corner
       (limit 2.507), and one register output grew from 229 to 287 fF of
       wire in the second ECO round's reroute, past its 300 fF limit
       (run L4-3).
     - medium
     - For the derivative the ECO builds the port's tree in branches of
       at most 8 units, each driven by a ``sg13g2_buf_8`` at its centre,
       and upsizes scan flops from 70% of their load limit
       (``ECO_SETTINGS``). The two-lane settings keep release 1.1's ECO.
     - ``electrical`` of the derivative's sign-off run on a build with
       the new settings
     - closed: run L4-4 (build of 9a7c4b9) had no slew miss and no
       register load miss, and one SRAM output at 64.32 fF of 64. With
       the capture registers under their pins, ECO repair to 80% and
       buffers at overloaded drivers instead of resized registers
       (specification 10.3 and 19), run L4-5 passes ``electrical``, its
       worst pins reading 78.9% of the slew limit and 80.0% of a load
       limit at the slow corner and its SRAM outputs 12.15 fF at most
       (``make electrical-share``)

2. Budgets rechecked
====================

The review also recomputed the outline of about 2,080 by 1,486 um for
0.65 mm2 of cells, the fit of the 3 by 4 array with its channels and
corridors, the pin pitches on both edges, the loop latency of 24 edges, the
learning pass of about 4,200 cycles, the port budgets with registers at the
pins and the IR bar of 1.6%, and found them sound. It estimated 38,000 to
42,000 placed cells at four lanes, including ties for the SRAM inputs and
repair. The first synthesis and placement measure the cell count before the
lane count is set.

Later changes to the architecture get the same review, and their findings
are added to this table.
