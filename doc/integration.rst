.. ---------------------------------------------------------------------------
.. integration.rst   chip integration notes for llrf_core
.. ---------------------------------------------------------------------------

================================
llrf_core integration notes
================================

1. Block
========

``llrf_core`` is the whole digital core of the LLRF controller chip, a hard
block of one level in IHP SG13G2 that contains twelve
``RM_IHPSG13_1P_512x32_c2_bm_bist`` macros. Its neighbours are the converter
interface and the timing receiver on the south edge and the host bridge on
the north edge. What the block does at its ports and registers is specified
in *llrf_core interface*, and its design in *llrf_core vector-sum field
controller* (the specification). Figures measured on a layout name their
run as the run table does. Its main figures are listed below.

===========================  =========================================================
Item                         Value
===========================  =========================================================
Outline                      die 2,225.76 x 1,591.38 um (1.3986:1), frozen with the
                             RTL, and core 2,205.60 x 1,568.70 um at (10.08, 11.34)
Macro array                  three rows of four SRAMs against the north edge, from
                             y = 858.06 um (FF row) to 1,578.60 um (SP row)
Supply                       VDD and VSS, 1.20 V typical, corners 1.08 V and 1.32 V
Layers used by the block     Metal1 to Metal5 for signals, Metal1 and TopMetal1 for
                             the grid, and Metal5 for the grid over the macros only
Layer left to the chip       TopMetal2
Clocks                       ``clk`` 115 MHz, ``pclk`` 50 MHz, asynchronous
Demodulation lanes           2, so the rated strobe interval R is 4 cycles
Timing modes                 ``func`` and ``scan_shift``
Power at flat top            17.59 mW (``make power-report`` in release 1.1)
===========================  =========================================================

The block is signed off as release 1.1 (commit bc1d0bc; its design,
constraints and flow are those of commit 2944c95): a clean clone was
built with ``make signoff``, the sign-off command read SIGNOFF PASS on
that build and SIGNOFF PASS under the release bars, and the project's
own checks passed on its database (run record "release 1.1"). The
figures in these notes are that release's unless another run is named.
Release 1.0 (commit 2eb23f7) remains signed off. Section 9 lists what the sign-off
did not check.

2. Pins
=======

Every signal pin is a rectangle at the die edge, 0.20 by 0.80 um on Metal2
on the south and north edges and 0.80 by 0.20 um on Metal3 on the west
edge. The pins of an edge are spread evenly over its span, each on the
nearest track, in the order below. The south order is the converter
interface's.

=====  =====  =======  ====================  ==========  =========================================
Edge   Pins   Layer    Span (um)             Pitch (um)  Order, from west or from south
=====  =====  =======  ====================  ==========  =========================================
South  214    Metal2   x 10.08 to 2,215.68   10.08 to    ``adc_data`` from bit 0, ``adc_valid``,
                                             10.56       ``trig_pulse``, ``rst_n``, ``clk``,
                                                         ``dac_valid``, ``dac_data`` from bit 0,
                                                         ``diag_valid``, ``diag_data`` from bit 0
North  87     Metal2   x 1,047.76 to         1.44 to     ``apb_paddr`` from bit 0, ``apb_psel``,
                       1,177.76              1.92        ``apb_penable``, ``apb_pwrite``,
                                                         ``apb_pwdata``, ``apb_prdata``,
                                                         ``apb_pready``, ``apb_pslverr``, ``pclk``,
                                                         ``presetn``
West   18     Metal3   y 11.34 to 848.06     46.20 to    ``test_mode``, ``scan_en``, ``scan_in``
                                             46.62       from bit 0, ``scan_out`` from bit 0
=====  =====  =======  ====================  ==========  =========================================

The pin centres of each group are listed below, as the placed database of
run G5 holds them. They are unchanged since run F2, because the outline is
frozen, and the LEF view gives every pin.

================  ========  ==========================  ==================
Pins              Edge      First and last centre (um)  Other coordinate
================  ========  ==========================  ==================
adc_data[111:0]   south     x 15.36 to 1,159.20         y 0.40
adc_valid         south     x 1,169.76                  y 0.40
trig_pulse        south     x 1,179.84                  y 0.40
rst_n             south     x 1,190.40                  y 0.40
clk               south     x 1,200.48                  y 0.40
dac_valid         south     x 1,210.56                  y 0.40
dac_data[31:0]    south     x 1,221.12 to 1,540.80      y 0.40
diag_valid        south     x 1,550.88                  y 0.40
diag_data[63:0]   south     x 1,561.44 to 2,210.40      y 0.40
apb_paddr[15:0]   north     x 1,048.32 to 1,070.88      y 1,590.98
apb_psel          north     x 1,072.32                  y 1,590.98
apb_penable       north     x 1,073.76                  y 1,590.98
apb_pwrite        north     x 1,075.20                  y 1,590.98
apb_pwdata[31:0]  north     x 1,077.12 to 1,123.20      y 1,590.98
apb_prdata[31:0]  north     x 1,124.64 to 1,171.20      y 1,590.98
apb_pready        north     x 1,172.64                  y 1,590.98
apb_pslverr       north     x 1,174.08                  y 1,590.98
pclk              north     x 1,175.52                  y 1,590.98
presetn           north     x 1,176.96                  y 1,590.98
test_mode         west      y 34.44                     x 0.40
scan_en           west      y 81.06                     x 0.40
scan_in[7:0]      west      y 127.68 to 452.76          x 0.40
scan_out[7:0]     west      y 499.38 to 824.88          x 0.40
================  ========  ==========================  ==================

Every wide bus ends on the south edge, so the converter interface and the
timing receiver should lie against it. The north pins sit at the mouth of
the block's central routing corridor between the macro columns, and the
host bridge's APB bus should reach them from the north.

3. Supply
=========

The block's grid ends on TopMetal1, whose straps run north and south over
the whole core and are its VDD and VSS pins. They are 5.0 um wide, with
their centres at x = 20.08 + 37.8k um for VSS (k = 0 to 58) and
x = 38.98 + 37.8k um for VDD (k = 0 to 57). The VSS straps run from
y = 10.71 um and the VDD straps from y = 11.12 um, and both end at
y = 1,580.26 um. Twelve VDD straps end at 1,580.67 um instead, because
they carry a via stack onto the VDD rail along the north core edge where
that rail runs in the margins and corridors (x = 38.98 to 114.58, 605.98,
1,059.58 to 1,172.98, 1,626.58 and 2,117.98 to 2,193.58 um). The macros'
``VDD!`` and ``VDDARRAY!`` are joined to VDD and ``VSS!`` to VSS inside
the block.

The chip provides two TopMetal2 straps a rail across the block, parallel to
the south edge, and joins each to the block at three taps, each a TopVia2
array onto a TopMetal1 strap of the same net. The straps and taps are listed
below, measured from the die's south-west corner. They are the supply
sources of the block's IR analysis.

=====  ===================  ================================================
Net    Strap centre y (um)  Tap x (um), on the TopMetal1 strap of the net
=====  ===================  ================================================
VDD    382.84, 1,178.53     379.18, 1,097.38, 1,853.38
VSS    412.84, 1,208.53     360.28, 1,116.28, 1,872.28
=====  ===================  ================================================

The straps lie 15 um below (VDD) and above (VSS) the quarter and
three-quarter lines of the die height, and the taps on the TopMetal1 strap
nearest to a sixth, a half and five sixths of the die width. More vias from a
chip strap onto TopMetal1 straps of the same net can only lower the drop.
The block has no shape on TopMetal2.

The specification allows a static drop of 2% per rail at 1.25 times
flat-top power. The block's drop, counted from the taps, was held to 1.6%
at flat-top power, which is the whole of that allowance. The drop in the
chip's straps up to the taps adds to it and was not part of the block's
analysis. The measured drops below, on the grid of the current flow, leave
the rest of the allowance for the chip.

==========================================  ===========  ===========  ============
Analysis (layout of run F2)                 VDD          VSS          Power
==========================================  ===========  ===========  ============
Sign-off ``ir``, run S2                     0.36%        0.36%        flat top,
                                            (4.31 mV)    (4.36 mV)    24.76 mW
Project's ``ir-windows``, scaled to 1.25    0.661%       0.654%       1.25 times
times flat-top power                        (7.9 mV)     (7.8 mV)     flat top
==========================================  ===========  ===========  ============

Release 1.1 on the same grid and taps: sign-off ``ir`` 0.321% for VDD
and 0.293% for VSS at flat top (17.43 mW on the command's window), and
the project's ``ir-windows`` 0.599% for VDD and 0.478% for VSS (7.19 and
5.74 mV) at 1.25 times flat-top power (17.59 mW at flat top).

The allowance has not been divided between the block and the chip. By the
larger figure of S2's layout, 1.34% (16.1 mV) at 1.25 times flat-top
power remains for the chip's straps and taps; by release 1.1's, 1.40%
(16.8 mV). The flat-top current of release 1.1 is about 14.7 mA a rail,
or 18.3 mA at 1.25 times flat-top power (S2's layout: 21 and 26 mA).

4. Clocks and resets
====================

The chip drives the clocks and resets below.

==========  ===============================  ==================================================
Port        Drive                            Notes
==========  ===============================  ==================================================
clk         115 MHz (8.695 ns) in operation  enters at x = 1,200.48 um on the south edge, the
                                             block builds the tree
pclk        50 MHz (20.0 ns), asynchronous   enters at x = 1,175.52 um on the north edge, with
            to ``clk``                       a separate tree
rst_n       asynchronous, active low         synchronized inside, the core leaves reset on the
                                             third ``clk`` edge after ``rst_n`` rises, bounded
                                             at 8.0 ns
presetn     asynchronous, active low         synchronized inside, the APB side leaves reset on
                                             the second ``pclk`` edge, bounded at 8.0 ns
test_mode   0 in operation                   1 in test, replaces every reset synchronizer and
                                             reset release register by its reset port
scan_en     0 in operation                   1 during shift, also the test enable of every
                                             clock gate
==========  ===============================  ==================================================

The block is timed with the specification's clock uncertainty of 3% of the
period for setup (0.261 ns and 0.600 ns) and 50 ps for hold, so the chip's
clocks must stay within it. In the ``scan_shift`` mode the tester drives
``clk`` and ``pclk`` from one 25 MHz shift clock, and the block is timed
with that clock arriving at both pins at the same time, so the chip must
deliver it to both pins without skew between them. The block's insertion
delay, from its clock pin to the mean of its registers, is 4.20, 2.58 and
1.67 ns for ``clk`` and 4.47, 2.79 and 1.87 ns for ``pclk`` at the slow,
typical and fast corners (release 1.1, the sign-off's mean clock arrival;
release 1.0: 3.00, 1.85 and 1.20 ns for ``clk``). The ``clk`` tree of
release 1.1 passes the trunk gate and a root gate before most registers,
which added about 1.2 ns at the slow corner. The Liberty views of that
layout carry the same tree.

Each reset may be applied alone. Their effects are listed below, and the
interface gives the outcome of each access (*llrf_core interface*,
section 9).

=============  ====================================================  ===============================================
Reset alone    Effect                                                What the host does afterwards
=============  ====================================================  ===============================================
Core reset     any pulse or learning pass ends, ``dac_data``,        waits for STATUS.CORE_RESET = 0, rewrites SP
               ``dac_valid``, ``diag_data`` and ``diag_valid``       and FF, loads a calibration for the new window
               clear as ``rst_n`` falls, the window position         position and commits. The block reloads its
               restarts, the configuration becomes invalid, the      shadow from the APB registers by itself, but
               tables become undefined. Table, commit and snapshot   triggers stay ignored until that commit.
               accesses end with ``apb_pslverr``, strobes and
               triggers are ignored. The APB registers are kept.
APB reset      APB registers return to their reset values, the       programs the configuration again and commits.
               transfer in progress ends without ``apb_pready``.     A commit without reprogramming would load the
               The running pulse, learning pass, shadow and tables   reset values into the shadow.
               are kept. A commit cut before it counts leaves the
               configuration invalid.
=============  ====================================================  ===============================================

No port accepts a transfer while the logic behind it is in reset. A table
access or a commit that a core reset meets ends with ``apb_pslverr``, and a
table write that the core finished just before the reset may have been
done. The core takes no request until the APB side has acknowledged the
reset (*llrf_core interface*, section 9.4). Two core resets must be at
least 200 ns apart, from ``rst_n`` rising to its next fall, and the
testbench applies core resets as short as one ``clk`` period, the
shortest that the block allows. A core reset must follow every use of
test mode before the core runs, because a scan load leaves the reset
release registers with any values (*llrf_core vector-sum field
controller*, section 8.1).

5. Neighbours
=============

5.1 Converter interface
-----------------------

The converter interface drives the probe samples and takes the drive and
diagnostic words on ``clk``, as below.

=======================  ===========================================================================
Port                     What the converter interface must do
=======================  ===========================================================================
adc_data                 present one 14-bit two's complement sample of each channel, channel k in
                         bits 14k+13 to 14k, in the cycle of the strobe
adc_valid                pulse for one cycle with each sample set, at least 4 cycles apart
                         (28.75 MS/s). A strobe that comes sooner is dropped and sets
                         EVENTS.STROBE_FAST. A pulse advances with each accepted strobe, so it
                         reaches the rated update rate only with strobes exactly 4 cycles apart.
dac_data                 take the word in every cycle. It holds each drive word for one update
                         (32 cycles at the rated rate) and is 0 whenever ``dac_valid`` is 0.
dac_valid                use as the drive enable. It is a level, 1 from the first drive word of a
                         pulse until one update interval after the last, and not a strobe per word.
diag_data, diag_valid    take ``diag_data`` in the cycle in which ``diag_valid`` is 1, once per
                         update. Between pulses ``diag_data`` holds the last word.
=======================  ===========================================================================

A core reset clears ``dac_data``, ``dac_valid``, ``diag_data`` and
``diag_valid`` as ``rst_n`` falls, without waiting for a ``clk`` edge, so
the word captured in that cycle must not be used. They stay 0 through the
reset and until the next pulse. Strobes sampled during a core reset and on
the first three edges of its release are ignored, and the window position
counts from the first strobe after that.

5.2 Timing receiver
-------------------

``trig_pulse`` must be high for one ``clk`` cycle a trigger, synchronous to
``clk`` at the block's pin. A level held for k cycles is k triggers, each
handled as below, so a level that outlasts a pulse and its learning pass
starts another pulse. The core acts on a trigger at the edge after
the one that samples it. A trigger is ignored, and sets
EVENTS.TRIG_IGNORED, while a pulse or learning pass runs, while the
configuration is invalid, and at the edges set out for a configuration
copy in *llrf_core interface*, section 8.4. During a core reset it is
ignored without an event.

With strobes at the rated interval of 4 cycles, a pulse of L slots has the
timing below, in ``clk`` edges after the edge that accepts its trigger. The
range comes from the window position of the strobes at the trigger.

=============================================  ========================  ======================
Event                                          Edges after the trigger   L = 2,048, at most
=============================================  ========================  ======================
First drive word at ``dac_data``               52 to 83                  0.72 us
Pulse end, ``dac_valid`` falls                 256L + 52 to 256L + 83    4.559 ms
First edge that accepts the next trigger,      256L + 53 to 256L + 84    4.559 ms
without learning
First edge that accepts the next trigger,      258L + 82 to 258L + 113   4.595 ms
with the learning pass
=============================================  ========================  ======================

A trigger that meets a configuration commit from the host is settled in the
core. At the edge where the commit would load the shadow, a trigger wins
and the commit is refused with ``apb_pslverr``, so the host retries. The
first trigger in the three edges after that edge is held and starts its
pulse with the new configuration. The order of a trigger and a commit is
free as seen from the ports.

5.3 Host bridge
---------------

The host bridge drives the APB port on ``pclk`` with ``apb_pready`` and
``apb_pslverr``. Every access is a 32-bit word, and ``apb_paddr[1:0]`` is
ignored. It must handle the answers below.

===========================================  ===================================================================
Case                                         What the host bridge must do
===========================================  ===================================================================
Wait states                                  accept up to 16 for a commit or a table access, and for a table
                                             access to FF or ER during a learning pass the whole pass, 4,125
                                             core cycles (35.9 us) for L = 2,048. The specification bounds the
                                             pass at 8,000 cycles (70 us), so a time-out must be longer.
``apb_pslverr`` on an unlisted offset        none needed. Reads return 0 and writes are ignored.
``apb_pslverr`` on a commit                  retry after the pulse and its learning pass, which
                                             STATUS.PULSE_ACTIVE and STATUS.LEARN_ACTIVE show. A commit is
                                             refused during a pulse or pass, when a trigger meets it, and
                                             while the core is in reset.
``apb_pslverr`` on a table access or on      read STATUS.CORE_RESET. The core was in reset or entered it, and
EVENTS, PASS_CYCLES or PULSE_COUNT           the tables must be rewritten.
APB reset during a transfer                  drop the transfer, which ends without ``apb_pready``
===========================================  ===================================================================

Configuration writes wait only while a commit handshake is in progress,
about 200 ns. Register reads, STATUS included, are answered without wait
states. The register map and the outcomes are in *llrf_core interface*,
sections 4 to 9.

6. Port budgets
===============

The budgets below are set in the SDC of each mode. Every one counts from
the mean arrival of the port's clock at the block's registers, so the
neighbour keeps the budget and the block takes the rest of the period, less
the setup uncertainty, for its path between the pin and its register
(column "Block"). Every minimum delay is 0 ns, so an input may change from
the clock edge on and an output holds its value up to the edge. The
sign-off keeps the port registers within 0.5 ns of that mean for ``clk``
and 0.6 ns for ``pclk`` (release 1.1: 0.39 ns and 0.17 ns at the slow corner;
release 1.0: 0.23 ns and 0.13 ns).

=====================================  =====  ==========  ==========  ========  ===================================
Ports                                  Clock  Input max   Output max  Block     Block's path
=====================================  =====  ==========  ==========  ========  ===================================
adc_data, adc_valid                    clk    3.5 ns      none        4.93 ns   pin through the lane-map select to
                                                                                the input registers above the pins
trig_pulse                             clk    4.7 ns      none        3.73 ns   pin to one register of the trigger
                                                                                detector
dac_data, dac_valid                    clk    none        3.5 ns      4.93 ns   output registers above the pins
                                                                                to the pins
diag_data, diag_valid                  clk    none        4.3 ns      4.13 ns   output registers above the pins
                                                                                to the pins
APB inputs and outputs                 pclk   9.0 ns      9.0 ns      10.40 ns  address decode into the answer
                                                                                registers, and those registers
                                                                                to the pins
scan_in, scan_en, test_mode, scan_out  clk    2.0 ns      2.0 ns      6.43 ns   ``func`` mode only, in which
                                                                                ``scan_en`` and ``test_mode`` are
                                                                                held at 0
every port in ``scan_shift``           shift  10 ns       10 ns       28.8 ns   25 MHz shift clock
rst_n, presetn                         none   8.0 ns      none        none      bound to the reset synchronizers
=====================================  =====  ==========  ==========  ========  ===================================

Every output comes straight from a register, so no path crosses the block
from an input to an output. Inputs are driven by ``sg13g2_buf_4`` in the
SDC. Outputs on the south edge carry 20 fF and all others 10 fF. The reset
inputs are bounded by ``set_max_delay -ignore_clock_latency`` with no hold
check, because both resets are asynchronous and enter through reset
synchronizers.

7. Scan and memory test
=======================

The block has full scan in eight chains, from ``scan_in[k]`` to
``scan_out[k]`` on the west edge. Shift runs at 25 MHz with ``test_mode`` =
1 and ``scan_en`` = 1, with the tester driving ``clk`` and ``pclk`` from the
same shift clock and holding ``rst_n`` and ``presetn`` high. Capture with
``scan_en`` = 0 and ``test_mode`` = 1 is not a timed mode of the block.
After test, ``test_mode`` returns to 0 and a core reset (``rst_n`` low for
at least one ``clk`` period) must follow before the core runs, because a
scan load or a capture leaves the reset release registers with unequal
values that only a core reset makes equal again. The chains of the
current placed design are listed below.

=================================  ===========================================================
Item                               Value (release 1.1)
=================================  ===========================================================
Scan flops                         7,040
Chains                             8 of 880 flops
Lockup latches                     1 (``sg13g2_dllrq_1``), where chain 6 passes from the ``clk``
                                   flops to the ``pclk`` flops. Chain 7 holds ``pclk`` flops only.
Load or unload of one pattern      880 shift cycles, 35.2 us at 25 MHz
=================================  ===========================================================

No chain ends on the first stage of a synchronizer. The shift simulation
through all eight chains passed on the final netlist of release 1.1
(chains of 880 flops, 3,776 shift cycles).

The SRAMs are not in the chains, and their BIST ports are tied inside the
block and are not pins. Each macro has ``A_BIST_EN`` and the other BIST
inputs at 0, ``A_DLY`` at 1 and ``A_BM`` at all ones. The host can test the
memories through the table windows of the interface, which reach every word
of the twelve macros.

8. Hand-off views
=================

``make views`` builds the views below from the final database into
``build/llrf_core/views``, and ``make check-views`` checks them against
the GDS, the database and the port timing of the last sign-off run. The
last views were built from the final database of release 1.1, and
``make check-views`` passed on them against the port timing of the
release's sign-off run.

==========  =============================================================================
View        Content
==========  =============================================================================
GDS         layout of ``llrf_core`` with the SRAM macros merged
LEF         outline, signal pins on Metal2 and Metal3, the VDD and VSS pins on the
            TopMetal1 straps, obstructions on Metal1 to TopMetal1, nothing on TopMetal2
Liberty     timing models at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
            (1.32 V, -40 C) corners, each written in a session with only that corner
            loaded and with no input driver, so that the chip's drivers count
Netlist     final Verilog netlist with the scan chains, clock tree, repair buffers and
            antenna diodes
SPEF        one per RC corner, maximum RC at slow, nominal at typical and minimum at fast
SDC         constraints of the ``func`` and ``scan_shift`` modes as OpenROAD resolves
            them on the final layout, every port delay a plain number
==========  =============================================================================

The project's own mode files take the port delays from the mean clock
arrival of the port registers through a procedure of the sign-off
installation. The resolved files in the views need no such procedure, and
their port delays hold for this layout's clock tree only. The Liberty views hide the paths
inside the block, so a flat timing run of the chip with the block's netlist
and SPEF is the check of the converter and APB paths across its edge.

9. Limits of the block's sign-off
=================================

The items below were not checked by the block's sign-off, or only in part,
and are left to the chip or noted for it.

=================================  ===========================================================================
Item                               State
=================================  ===========================================================================
Metal density and fill             not checked. The block has standard-cell fillers and no metal fill, so
                                   fill and the density rules over the block are the chip's.
SRAM macros                        black boxes in DRC and LVS. The kit's GDS and LEF are used as delivered.
RC corners                         the kit's extraction rules are nominal only. Maximum and minimum RC are
                                   the nominal capacitance times 1.12 and 0.88.
IR drop                            static only, with ideal supplies at the twelve taps. Dynamic drop and the
                                   chip's straps are not analysed.
Power                              activity from a simulation without cell delays, so glitch power is left
                                   out
Equivalence and RTL match          with ``scan_en`` = 0 and ``test_mode`` = 0 only, and ``scan_out`` not
                                   compared. The scan path is covered by the shift simulation (section 7).
Clock-domain crossings             structure only. The ``scan_shift`` mode was not searched, and two
                                   crossings listed with a reason were not checked. Gray coding, pulse
                                   widths and data stability are left to the testbench.
Routing rules                      the router's checker skips some LEF58_ENCLOSURE rules of the LEF
Liberty against the layout         not judged by the sign-off. ``make check-views`` is the project's check
                                   of the views.
=================================  ===========================================================================

No check of release 1.1's sign-off failed, and its pending list is
empty. Its margins: setup +0.263 ns (``func``, slow), hold +0.033 ns
(``func``) and +0.053 ns (``scan_shift``) at the fast corner, worst slew
2.304 ns of 2.507, worst load 63.81 fF of 64 at an SRAM data output, port
register skew in ``scan_shift`` 1.05 ns of 1.2, and the idle power 8.9%
of flat-top against 15%.

The testbench's sweep of a core reset against a commit or table request
cannot see faults below about 0.9 ns of clock phase, and its sweep of a
trigger against a commit proves one pulse per trigger without locating the
boundary at the copy edge. Two core resets less than 200 ns apart are
excluded by the specification rather than handled.

10. Four-lane derivative
========================

The four-lane derivative (specification, section 18) is the same RTL with
four demodulation lanes, built as ``make ... CONFIG=llrf_core_l4``. Its
cell is also named ``llrf_core``, with another outline, other pin
positions and other supply straps, so its abstract must never stand in
for the two-lane block's. Its hand-off views carry the configuration's
name (``build/llrf_core_l4/views/llrf_core_l4.lef``, ``.gds``, ``.v``,
``llrf_core_l4_CORNER.lib`` and ``.spef``, ``llrf_core_l4_MODE.sdc``),
and bits 3:0 of the ID register read 4 where the two-lane block reads 2.
The derivative is not signed off (README). Its outline and supply are
listed below.

===========================  =========================================================
Item                         Value
===========================  =========================================================
Outline                      die 2,291.04 x 1,632.96 um (1.4030:1), and core
                             2,270.88 x 1,610.28 um at (10.08, 11.34)
Macro array                  three rows of four SRAMs against the north edge, from
                             y = 899.64 um (FF row) to 1,620.18 um (SP row)
VDD straps and taps          y = 393.24 and 1,209.72 um, taps at x = 379.18,
                             1,135.18 and 1,891.18 um
VSS straps and taps          y = 423.24 and 1,239.72 um, taps at x = 398.08,
                             1,154.08 and 1,910.08 um
===========================  =========================================================

The pins keep the edges, layers and order of section 2. Their centres are
listed below, as the derivative's floorplan database holds them.

================  ========  ==========================  ==================
Pins              Edge      First and last centre (um)  Other coordinate
================  ========  ==========================  ==================
adc_data[111:0]   south     x 15.36 to 1,193.28         y 0.40
adc_valid         south     x 1,203.84                  y 0.40
trig_pulse        south     x 1,214.40                  y 0.40
rst_n             south     x 1,224.96                  y 0.40
clk               south     x 1,235.52                  y 0.40
dac_valid         south     x 1,246.56                  y 0.40
dac_data[31:0]    south     x 1,257.12 to 1,585.92      y 0.40
diag_valid        south     x 1,596.48                  y 0.40
diag_data[63:0]   south     x 1,607.04 to 2,275.68      y 0.40
apb_paddr[15:0]   north     x 1,080.96 to 1,103.52      y 1,632.56
apb_psel          north     x 1,104.96                  y 1,632.56
apb_penable       north     x 1,106.40                  y 1,632.56
apb_pwrite        north     x 1,107.84                  y 1,632.56
apb_pwdata[31:0]  north     x 1,109.76 to 1,155.84      y 1,632.56
apb_prdata[31:0]  north     x 1,157.28 to 1,203.84      y 1,632.56
apb_pready        north     x 1,205.28                  y 1,632.56
apb_pslverr       north     x 1,206.72                  y 1,632.56
pclk              north     x 1,208.16                  y 1,632.56
presetn           north     x 1,209.60                  y 1,632.56
test_mode         west      y 35.70                     x 0.40
scan_en           west      y 84.42                     x 0.40
scan_in[7:0]      west      y 133.14 to 475.02          x 0.40
scan_out[7:0]     west      y 523.74 to 865.20          x 0.40
================  ========  ==========================  ==================

A strobe may come every second cycle (57.5 MS/s), an update takes 16
cycles, and the diagnostic stream carries a word every 16 cycles. The
port budgets, clocks, resets and scan arrangement are those of sections
4 to 7, with eight chains of 935 flops (37.4 us a load at 25 MHz).
