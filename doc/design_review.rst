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
       strobe since the core reset. A pulse starts at the first position 0
       after its trigger. A core reset starts a new phase frame and the
       calibration is loaded again (sections 4.2, 4.7, 8).
     - ``dr1_phase``: two pulses with idle gaps of 8k+1 to 8k+7 strobes,
       phase of each pulse against the model
     - passes in the bench at commit c9b5624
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
     - open: on the final layout (run F2, ``make sram-timing`` with the
       parasitics of sign-off run S2) the worst read from the macros has
       +0.02 ns of setup in SP, +0.53 ns in FF and +0.04 ns in ER at the
       slow corner; hold at the macro inputs is +0.02, +0.13 and +0.36 ns
       at the slow corner and -0.03, +0.03 and +0.02 ns at the fast one.
       The one miss is SP bank 3's ``A_DIN[5]`` (-0.025 ns in S2); the
       ECO had repaired it on an estimate
   * - DR-3
     - A commit during a pulse loaded the shadow at or during the learning
       pass, which then used two advances or updated FF twice. A pending
       commit held ``apb_pready`` low for up to 2.3 ms or a whole core
       reset.
     - high
     - The shadow loads only with the core out of reset and the sequencer
       and learning engine idle, otherwise the commit is refused at once
       with ``apb_pslverr``. The pulse length is latched at the trigger for
       the pulse and its pass (sections 4.7, 6).
     - ``dr3_commit``: commits during a pulse, a pass and a core reset,
       checking the refusal, the bounded wait and FF against the model
     - passes in the bench at commit c9b5624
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
     - passes in the bench at commit c9b5624
   * - DR-5
     - Slot 512 is prefetched from bank 1 while slot 511 runs, and ER[511]
       is written after slot 512 has begun. Bank enables that followed the
       running slot read a gated bank and dropped ER[511]. The 256-slot
       power runs never cross a bank.
     - high
     - Each access enables and selects the bank of its own slot (sections
       7, 10.1, 10.2).
     - ``dr5_bank``: pulses of 513 and 2,048 slots, checking SP, FF and ER
       at slots 511, 512, 1,023, 1,024, 1,535 and 1,536
     - passes in the bench at commit c9b5624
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
     - passes in the bench at commit c9b5624
   * - DR-7
     - With two or three lanes the order 0, 2, 4, 6, 1, 3, 5, 7 took
       channel 2 on edge 5, before its lane had finished it, and used the
       previous window's result.
     - medium
     - The complex multiplier takes the first channel of every lane, then
       the second, and so on (section 9.3).
     - ``workload``: loop latency and results at the lane count that
       synthesis sets. Other lane counts are covered by the model.
     - passes in the bench at two lanes, commit c9b5624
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
     - open: the final netlist of run F2 with its SPEF (power-windows)
       draws 24.86 mW at flat top, 17.65 mW (71.0%) under partial load
       and 4.62 mW (18.6%) idle, over both limits. Lanes 8.28 to
       4.66 mW, complex multiplier 2.59 to 1.56 mW, feedback 0.88 to
       0.86 mW, clock buffers of the gated branches 5.15 to 2.90 mW, and
       the top level (the ungated clock root with its 22 delay buffers,
       the ungated registers and repair buffers) 5.87 to 5.81 mW, of
       which 3.34 mW stays when idle. Lanes and multiplier carry 44% of
       flat-top, short of the 70% that the 65% limit needs
   * - DR-9
     - ``presetn`` sat in the APB budget row while asynchronous, and
       ``rst_n`` had no bound, which left the reset synchronizers' pins
       unconstrained and failed the constrained check.
     - medium
     - Both reset inputs carry the 8.0 ns crossing bound, and ``presetn``
       left the APB budget row (section 2).
     - Early sign-off run in CI, and the full run in ``func`` and
       ``scan_shift``
     - open: the early run passes in CI; in the complete run S2 on the
       final layout recovery and removal pass in ``scan_shift``, removal
       passes in ``func``, and recovery in ``func`` misses by 0.25 ns at
       16 feedback registers through the core reset's buffer tree (S1:
       -0.32 ns). Removal has 1.23, 0.70 and 0.43 ns in ``func`` and
       0.26, 0.12 and 0.01 ns in ``scan_shift`` (slow, typical, fast);
       constrained (19 of 19) and exceptions (3 of 3) pass, with both
       reset inputs under their 8.0 ns bound
   * - DR-10
     - A path from an APB input to ``apb_prdata``, ``apb_pready`` or
       ``apb_pslverr`` would have about 1.4 ns left after both 9 ns
       budgets.
     - medium
     - Every output comes straight from a register (section 3).
     - Full sign-off timing in ``func``
     - open: no full sign-off run yet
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
     - closed: the run passes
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
     - closed: the run passes
   * - DR-13
     - The outcome of a learning start or commit during a pulse or a pass,
       and of a trigger during a pass, was spread over several sections.
     - low
     - Stated once (section 6). The commit is refused with
       ``apb_pslverr`` and the trigger is ignored with ``TRIG_IGNORED``
       while the pass goes on. The logic already behaved this way.
     - ``learn_full``
     - closed: the run passes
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
     - closed: the run passes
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
     - closed: the run passes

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
