.. ---------------------------------------------------------------------------
.. spec.rst   llrf_core specification
.. ---------------------------------------------------------------------------

==========================================
llrf_core vector-sum field controller
==========================================

1. Design
=========

``llrf_core`` is the digital core of the Chamaeleon-LLRF controller chip in
IHP SG13G2. It regulates the vector sum of the eight cavity probe signals of
one superconducting cryomodule in pulsed operation. Samples of the eight
probes enter from the converter interface, are demodulated into I and Q,
calibrated and summed. The sum is compared with a set point from a table,
regulated by a PI controller with a saturating integrator, corrected by a
2x2 MIMO matrix for I/Q cross-coupling and added to a feedforward value from
a second table. The resulting I/Q word drives the vector-modulator DAC. The
error of every slot of the pulse is written to a third table. Between pulses
a learning engine filters the error table and adds the result into the
feedforward table. A host programs the block over APB on its own clock.

The block is implemented flat, as one level named ``llrf_core``, and flat
timing is its sign-off timing. Every limit in this document is the
specification's.

1.1 Main figures
----------------

The main figures of the block are listed below.

================================  ==========================================
Item                              Value
================================  ==========================================
Core clock ``clk``                115 MHz (8.695 ns)
APB clock ``pclk``                50 MHz (20.0 ns), asynchronous to ``clk``
Scan shift clock                  25 MHz (40.0 ns) on ``clk`` and ``pclk``
Probe channels                    8, 14-bit two's complement
Demodulation lanes ``N_LANES``    2 as built, 2 to 4 accepted
Rated strobe interval             ceil(8/``N_LANES``) = 4 cycles
Update interval                   8 strobes, 32 cycles
Slot                              8 updates
Pulse length L                    1 to 2,048 slots
Loop latency                      24 cycles, limit 28
Learning pass over 2,048 slots    about 4,200 cycles, limit 8,000
Tables                            SP, FF, ER, 2,048 x 32 bits each
SRAM macros                       12 x ``RM_IHPSG13_1P_512x32_c2_bm_bist``
================================  ==========================================

The plan had four lanes. The first synthesis counted 52,546 cells with two
lanes and 61,852 with four, far above the planned 32,000 at every lane
count, because each 18 by 16 bit multiplier maps to 1,500 to 2,000 cells in
a kit without a full-adder cell. The block is therefore built with two
lanes, the smallest accepted count (run record "demodulation lanes"). The
throughput goal of section 12 is met at its bound with two lanes as with
four.

2. Clocks, resets and modes
===========================

The block has two functional clocks and one test mode.

=========  =======  ===========  =========  ==================  =================
Clock      Port     Frequency    Period     Setup uncertainty   Hold uncertainty
=========  =======  ===========  =========  ==================  =================
clk        clk      115 MHz      8.695 ns   0.261 ns            0.05 ns
pclk       pclk     50 MHz       20.0 ns    0.600 ns            0.05 ns
shift      both     25 MHz       40.0 ns    1.200 ns            0.05 ns
=========  =======  ===========  =========  ==================  =================

The functional clocks are asynchronous to each other. Every path between
them, and every path from a reset input, is bounded by
``set_max_delay -ignore_clock_latency 8.0`` with ``set_false_path -hold``.
Clock groups are not used, because they would remove the bound.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
asynchronous and active low. Each enters through its own reset synchronizer
(``rst_sync``), which asserts its output at once and releases it on the
second rising edge of its clock.

In the core domain the synchronizer output drives only the reset release
registers (``rst_release``), one for each unit instance: the ADC input, each
lane, ``cal_vsum``, ``fb_ctrl``, ``tbl_seq``, ``learn_eng``, each table port,
each SRAM bank, ``cfg_shadow`` and ``host_bridge``, and one more beside
the trunk clock gate (``u_trunk_rst``, section 13.1). A unit's release
register is clocked behind the release gate, which is open through a core
reset and for the edge that releases it, and resets only its unit. The
trunk's release register runs on the free-running ``clk``. Each is
cleared
together with the synchronizer output and releases one edge after it. A core
reset thus still reaches all registers at once, all units leave reset on the
same edge, and each reset tree spans a single unit. The release registers
are top-level cells without a placement region (section 15.5). Global
placement puts each one by its connections, which are almost all reset pins
of its own unit.

The release is counted in rising edges of ``clk``, edge 1 being the first at
which the first stage of the core reset synchronizer takes the released
``rst_n``. When ``rst_n`` rises within the recovery window of that stage,
edge 1 may come one cycle later.

====  ===================================================================
Edge  Core reset release
====  ===================================================================
1     first stage of the core reset synchronizer released
2     synchronizer output released
3     release registers released, so the core units leave reset
4     first edge at which registers with the core reset take new values
====  ===================================================================

In test mode (``test_mode`` = 1) the output of each reset synchronizer and
of each release register is replaced by the reset port. The tester then
controls every asynchronous reset, and a scan shift through these registers
cannot reset a unit.

Timing is signed off in two modes. In ``func``, ``scan_en`` and ``test_mode``
are held at 0. In ``scan_shift``, both are held at 1 and the tester drives
``clk`` and ``pclk`` with the same 25 MHz shift clock.

3. Ports
========

The ports of the block are listed below. Every output comes straight from a
register. Inputs are driven by ``sg13g2_buf_4``. Outputs on the south edge
carry 20 fF and all others 10 fF.

==================  =====  ======  ======  ==========================================
Port                Dir    Width   Clock   Function
==================  =====  ======  ======  ==========================================
clk                 in     1       --      core clock
rst_n               in     1       --      core reset, asynchronous, active low
adc_data            in     112     clk     channel k in bits 14k+13 to 14k
adc_valid           in     1       clk     strobe, one cycle per sample set
trig_pulse          in     1       clk     pulse trigger, one-cycle pulse
dac_data            out    32      clk     drive word, Q in 31:16, I in 15:0
dac_valid           out    1       clk     drive active
diag_data           out    64      clk     error Q, error I, sum Q, sum I
diag_valid          out    1       clk     one cycle with each new diagnostic word
pclk                in     1       --      APB clock
presetn             in     1       --      APB reset, asynchronous, active low
apb_paddr           in     16      pclk    byte address
apb_psel            in     1       pclk    APB select
apb_penable         in     1       pclk    APB enable
apb_pwrite          in     1       pclk    APB write
apb_pwdata          in     32      pclk    write data
apb_prdata          out    32      pclk    read data
apb_pready          out    1       pclk    transfer done
apb_pslverr         out    1       pclk    transfer refused
test_mode           in     1       --      test mode, reset bypass
scan_en             in     1       shift   scan shift enable, clock-gate test enable
scan_in             in     8       shift   chain inputs
scan_out            out    8       shift   chain outputs
==================  =====  ======  ======  ==========================================

The converter ports, the trigger, ``rst_n`` and ``clk`` sit on the south
edge in the converter interface's order from west to east: ``adc_data``
from bit 0, ``adc_valid``, ``trig_pulse``, ``rst_n``, ``clk``,
``dac_valid``, ``dac_data`` from bit 0, ``diag_valid`` and ``diag_data``
from bit 0. The APB ports, ``pclk`` and ``presetn`` sit in the central part
of the north edge. The test ports sit on the west edge.

4. Function
===========

4.1 Notation
------------

All values are two's complement. ``x >>> n`` is an arithmetic shift right by
n bits, which rounds toward minus infinity. ``sat_n(x)`` clamps x to the
range -2^(n-1) to 2^(n-1)-1. ``clamp(x, lo, hi)`` clamps x to lo to hi.
Products and sums inside one formula are exact. I and Q values inside the
loop are 18 bits wide, coefficients and gains 16 bits, and table words hold
16-bit I in bits 15:0 and 16-bit Q in bits 31:16.

4.2 Sample input and window position
------------------------------------

Every ``adc_valid`` strobe carries one sample of each of the eight channels.
A strobe is accepted when it comes at least ``R`` = ceil(8/``N_LANES``)
cycles after the previous accepted strobe. A strobe that comes earlier is
ignored, is not counted, and sets the event ``STROBE_FAST``.

The window position p of an accepted strobe is the number of strobes
accepted before it since the core reset ended, modulo 8, so the first one
has position 0. It is counted in and between
pulses. A window is eight accepted strobes at positions 0 to 7. Position p
turns the IF phase by 135 degrees from position p-1, because the IF is 3/8
of the sample rate.

4.3 Demodulation
----------------

For channel k and a window of samples x[p], with the coefficient pair
C[p], S[p] of register ``DEMOD_COEF[p]``::

    AI = sum over p of x[p] * C[p]
    AQ = sum over p of x[p] * S[p]
    I_k = sat_18(AI >>> 14)
    Q_k = sat_18(AQ >>> 14)

The coefficient pairs are shared by all channels. Each of the ``N_LANES``
lanes serves up to ceil(8/``N_LANES``) included channels, one channel per
cycle. Which lane serves a channel depends on the channel mask (section
9.2), and the result does not.

4.4 Calibration and vector sum
------------------------------

Channel k is multiplied by its calibration gain G_k = GR_k + j GI_k from
register ``CAL_GAIN[k]`` (1.0 is 0x4000)::

    CI_k = sat_18((I_k * GR_k - Q_k * GI_k) >>> 14)
    CQ_k = sat_18((I_k * GI_k + Q_k * GR_k) >>> 14)
    VI   = sat_18(sum of CI_k over the included channels)
    VQ   = sat_18(sum of CQ_k over the included channels)

Channel k is included when bit k of ``CHAN_MASK`` is 1. With no channel
included the vector sum is 0.

4.5 Feedback
------------

For an update of slot s, with the set point SP[s] and feedforward FF[s]::

    EI = sat_18(4 * SPI[s] - VI)                  (Q likewise)
    PI = (EI * KP) >>> 12
    NI = clamp(NI + ((EI * KI) >>> 6), -LIM * 64, LIM * 64)
    UI = sat_18(PI + (NI >>> 6))
    YI = sat_18((M11 * UI + M12 * UQ) >>> 14)
    YQ = sat_18((M21 * UI + M22 * UQ) >>> 14)
    DI = sat_16((YI >>> 2) + FFI[s])              (Q likewise)

KP and KI are 16-bit with 12 fraction bits and serve I and Q alike. The
integrator N is 24 bits with 6 fraction bits, starts each pulse at 0 and
saturates at the unsigned limit LIM of register ``INT_LIMIT``. The new value of N is
used in the same update. M11 to M22 have 14 fraction bits (1.0 is 0x4000).
``INT_SAT`` is set when the sum NI + ((EI * KI) >>> 6) lies beyond
+-LIM * 64, ``DRIVE_SAT`` when (YI >>> 2) + FFI lies outside the 16-bit range
(I or Q).

4.6 Drive and diagnostic stream
-------------------------------

``dac_data`` holds {DQ, DI} from the first update of a pulse until the next
update, and ``dac_valid`` is 1 from the first drive word of a pulse until the
idle word. The converter interface takes ``dac_data`` in every cycle, and
``dac_valid`` marks the drive active. Whenever ``dac_valid`` is 0,
``dac_data`` is 0, during a core reset as well. The last
drive word of a pulse is held for one update interval, 8 x ``R`` cycles, and
is then replaced by the idle word. The integrator is cleared at the same
edge.

With every update, ``diag_data`` takes {EQ >>> 2, EI >>> 2, VQ >>> 2,
VI >>> 2}, each 16 bits, and ``diag_valid`` is 1 for one cycle.

The loop latency is counted from the edge that samples ``adc_valid`` with
the last sample of a window (edge 0) to the edge after which ``dac_data``
holds the word of that window. It is 24 cycles for every lane count and
channel mask, against the limit of 28.

4.7 Pulse sequence
------------------

A trigger is accepted when the core is out of reset, the configuration is
valid, no pulse or learning pass runs and no configuration copy is in
progress. The first trigger that arrives while a copy is in progress is held
and accepted when the copy counts as a commit (section 6). Any other trigger
is ignored and sets the event ``TRIG_IGNORED``. An accepted trigger latches
the pulse length L = ``PULSE_LEN`` + 1 from the shadow for the pulse and its
learning pass.

The first window of a pulse starts with the first accepted strobe of
position 0 that is sampled at or after the edge that accepts the trigger.
That edge is the one after the edge that samples ``trig_pulse``, or for a
held trigger the edge at which the copy counts (section 6). A strobe whose
``adc_valid`` is sampled at the accepting edge itself therefore already
counts. Update n (n = 0 to 8L-1) is computed from window n and belongs to
slot s = n / 8. The set point and feedforward word
of slot s are read from SP[s] and FF[s] before its first update. After the
eighth update of slot s the mean error is written::

    ERI[s] = (sum of the eight EI of slot s) >>> 5    (Q likewise)

After the last update the pulse units stay clocked until the idle word is
loaded and ER[L-1] is written. The pulse then ends. If ``LEARN_EN`` is 1 the
learning pass follows at once.

4.8 Learning pass
-----------------

The pass updates FF[s] for s = 0 to L-1 from the error table, with the
advance d of register ``LEARN_ADV``, the filter taps H0 to H3 (15 fraction
bits) and the learning gain LR + j LI (15 fraction bits). With E[i] = ER[i]
for 0 <= i <= L-1 and E[i] = 0 otherwise, and j = s + d::

    F  = H0 * E[j] + H1 * (E[j-1] + E[j+1])
       + H2 * (E[j-2] + E[j+2]) + H3 * (E[j-3] + E[j+3])
    f  = sat_18(F >>> 15)                           (I and Q alike)
    WI = (fI * LR - fQ * LI) >>> 15
    WQ = (fI * LI + fQ * LR) >>> 15
    FF[s] = sat_16(FF[s] + W)                       (I and Q alike)

Every F reads the error table as it was at the start of the pass. A pass
takes two cycles a slot and ends within 8,000 cycles for L = 2,048. The
number of cycles of the last pass is kept in ``PASS_CYCLES``. A pass can
also be started by the host with ``CMD.LEARN_START``.

5. Registers
============

The registers sit on ``pclk`` at the byte offsets below. Every access is a
full 32-bit word, ``apb_paddr[1:0]`` is ignored, and unused bits read 0. An
access to an offset that is not listed ends with ``apb_pslverr`` and reads 0.

===========  ================  ======  ==========  ====================================
Offset       Name              Access  Reset       Fields
===========  ================  ======  ==========  ====================================
0x000        ID                RO      see text    31:16 0x4C4C, 15:8 version 0x01, 3:0 N_LANES
0x004        CTRL              RW      0           0 LEARN_EN
0x008        CMD               WO      0           0 COMMIT, 1 LEARN_START
0x00C        STATUS            RO      --          0 CFG_VALID, 1 CORE_RESET, 2 PULSE_ACTIVE,
                                                   3 LEARN_ACTIVE, 4 HANDSHAKE_BUSY
0x010        EVENTS            RO      0           0 TRIG_IGNORED, 1 STROBE_FAST,
                                                   2 INT_SAT, 3 DRIVE_SAT
0x014        PASS_CYCLES       RO      0           15:0 cycles of the last learning pass
0x018        PULSE_COUNT       RO      0           15:0 pulses ended since the core reset
0x020        PULSE_LEN         RW      0           10:0 L - 1
0x024        CHAN_MASK         RW      0xFF        7:0 channel k included when bit k is 1
0x028        KP                RW      0           15:0 proportional gain
0x02C        KI                RW      0           15:0 integral gain
0x030        INT_LIMIT         RW      0           16:0 integrator limit LIM
0x034        MIMO_11           RW      0x4000      15:0 M11
0x038        MIMO_12           RW      0           15:0 M12
0x03C        MIMO_21           RW      0           15:0 M21
0x040        MIMO_22           RW      0x4000      15:0 M22
0x044        LEARN_ADV         RW      0           4:0 advance d in slots
0x048        LEARN_GAIN        RW      0           15:0 LR, 31:16 LI
0x04C        FIR_H01           RW      0           15:0 H0, 31:16 H1
0x050        FIR_H23           RW      0           15:0 H2, 31:16 H3
0x060-0x07C  DEMOD_COEF[p]     RW      0           15:0 C[p], 31:16 S[p], p = (offset-0x60)/4
0x080-0x09C  CAL_GAIN[k]       RW      0           15:0 GR_k, 31:16 GI_k, k = (offset-0x80)/4
0x2000-      SP[s]             RW      --          set point of slot s at 0x2000 + 4s
0x4000-      FF[s]             RW      --          feedforward of slot s at 0x4000 + 4s
0x6000-      ER[s]             RW      --          error of slot s at 0x6000 + 4s
===========  ================  ======  ==========  ====================================

The configuration registers (CTRL and 0x020 to 0x09C) are the APB copy. The
core works only from its own copy, the shadow, which is loaded as a whole by
a commit. Reading a configuration register returns the APB copy.

STATUS is read in the APB domain without waiting. EVENTS, PASS_CYCLES and
PULSE_COUNT are snapshots of core values, at most 32 ``pclk`` cycles old at
the edge that ends the read's setup phase.
EVENTS bits are sticky and cleared by every accepted commit when its copy
counts. CMD reads 0.

6. Configuration commit and crossings
=====================================

A write of CMD with ``COMMIT`` or ``LEARN_START`` set asks the core to copy
the APB configuration into the shadow. The access waits for a handshake in
progress, then raises a request that the core synchronizes. The core accepts
when it is out of reset and no pulse or learning pass runs. It then copies
the configuration, marks it invalid until the copy counts, and then marks it
valid. Otherwise it refuses, so a ``COMMIT`` or ``LEARN_START`` during a
pulse or a learning pass always ends with ``apb_pslverr``, and a trigger
during a learning pass is always ignored with ``TRIG_IGNORED`` while the
pass goes on. The access ends when the core has answered, with
``apb_pslverr`` = 0 when the copy was accepted and 1 when it was refused.
While the APB side sees the core in reset, it ends the access with
``apb_pslverr`` itself (section 8). A commit is never held for a pulse. It
is answered within 16 ``pclk`` cycles of the end of any handshake in
progress. With ``LEARN_START`` an accepted copy is followed by a learning
pass over L = ``PULSE_LEN`` + 1 slots, whatever ``LEARN_EN`` holds.

A copy counts only after the request has stayed asserted for three more core
cycles after the copy edge. A request that drops before then, as an APB reset
makes it do, leaves the configuration invalid, and triggers are refused until
the next accepted commit.

A trigger that the core takes at the copy edge wins, and the commit is
refused. The first trigger after the copy edge and up to the edge where the
copy counts is held, so a normal commit loses no pulse. The held trigger
starts its pulse when the copy counts, with the new shadow and its L. It is
ignored with ``TRIG_IGNORED`` when the copy does not count, when the copy is
the reload after a core reset, or when the commit carries ``LEARN_START``
and the pass starts. Further triggers during the copy are ignored with
``TRIG_IGNORED``, and that event survives the clear of EVENTS by the commit.

A write of a configuration register waits while a handshake is in progress,
so that a copy never sees a register change. Reads never wait.

The core takes a commit, table or snapshot request only after the APB side
has acknowledged the last core reset. The APB side returns the reset
acknowledge ``alive_ack``, which follows STATUS.CORE_RESET inverted and two
``pclk`` edges late, and which an APB reset clears. ``host_bridge`` holds a
flag that the core reset clears and that is set once the synchronized
acknowledge has read 0. Until the flag is set, ``cfg_shadow`` and
``host_bridge`` neither act on a request nor acknowledge it. Section 8.2
gives the timing and the order that this relies on.

The crossings of the block are listed below.

======================================  ================  =================================
Signal                                  Direction         Scheme
======================================  ================  =================================
rst_n, presetn                          port to domain    reset synchronizer
commit request, acknowledge             both ways         two-flop synchronizers
configuration                           pclk to clk       data qualified by the request
commit accepted flag                    clk to pclk       data qualified by the acknowledge
table request, acknowledge              both ways         two-flop synchronizers
table address, write data               pclk to clk       data qualified by the request
table read data                         clk to pclk       data qualified by the acknowledge
status snapshot request, acknowledge    both ways         two-flop synchronizers
status snapshot                         clk to pclk       data qualified by the acknowledge
core reset state                        clk to pclk       two-flop synchronizer
core reset acknowledge                  pclk to clk       two-flop synchronizer
======================================  ================  =================================

7. Tables
=========

Each table holds 2,048 words in four banks of 512 words. Slot s is in bank
s[10:9] at address s[8:0]. Each access enables and selects the bank of its
own slot. The host reaches the tables through the windows of section 5. A
host access waits until the core has done it, then ends with the read data,
or with ``apb_pslverr`` if the core is in reset or enters reset before the
access is done.

Each table grants the sequencer first, then the learning engine, then the
host. Accesses that meet in one cycle are done in that order, one per cycle.
During a learning pass the FF table can be busy in every cycle, so a host
access to FF or ER waits until the pass ends.

Table contents are not reset. An APB reset keeps them, because the table
request fields are held through it and the memory is written only on the
core clock. A core reset leaves all three tables undefined. It is
asynchronous and can change the memory inputs inside their setup window
while the learning pass writes FF or the sequencer writes ER, which may
corrupt the word being written or another word of the macro, and a pass
that it cuts leaves FF partly updated.

8. Resets of one domain
=======================

8.1 Core reset
--------------

A core reset (``rst_n`` low) leaves the APB registers as they are. While it
lasts, accesses to the tables, to EVENTS, PASS_CYCLES and PULSE_COUNT, and
commits end with ``apb_pslverr``, and strobes and triggers are ignored.
STATUS.CORE_RESET is 1. It ends any pulse or learning pass at once, drives
``dac_data``, ``dac_valid``, ``diag_data`` and ``diag_valid`` to 0, clears
the events and counters, restarts the window position at 0 and marks the
shadow invalid. A core reset starts a new phase frame, so the calibration in
use no longer fits the window position. When the reset ends, the core asks
for a reload, and the APB side copies its registers into the shadow through
the commit handshake, with configuration writes held until the copy is done.
The reload leaves the configuration invalid, and triggers are ignored with
``TRIG_IGNORED`` until the host's next accepted commit. Before that commit
the host rewrites SP and FF and loads a calibration for the new window
position, because the reset has left the tables undefined (section 7).

The core units leave reset on edge 3 of the release (section 2), and edge 4
is the first edge at which they take inputs. The APB side sees the core
state through an out-of-reset flag in ``host_bridge``. The reset clears the
flag at once, edge 4 sets it, and a two-flop synchronizer on ``pclk`` turns
it into STATUS.CORE_RESET. CORE_RESET is set on the second rising edge of
``pclk`` after ``rst_n`` falls and cleared on the second rising edge of
``pclk`` after edge 4, in both cases one edge later when the first flop
resolves late. A transfer is decided on the ``pclk`` edge that ends its
setup phase, with CORE_RESET as it was up to that edge, which is also the
value that a STATUS read decided on that edge returns. The table gives when
the core takes its first inputs and accesses after the reset.

====================================  =====================================================
Input or access                       After the core reset
====================================  =====================================================
Strobe on ``adc_valid``               accepted from edge 4, the first with window
                                      position 0. Strobes on edges 1 to 3 are ignored
                                      and set no event.
Trigger on ``trig_pulse``             taken from edge 4 and, before the host's first
                                      commit, ignored with ``TRIG_IGNORED``. A trigger
                                      on edges 1 to 3 sets no event.
Table, EVENTS, PASS_CYCLES,           ended with ``apb_pslverr`` while CORE_RESET is 1
PULSE_COUNT and commit accesses       at the edge that ends the setup phase, and
                                      accepted once it is 0 there, which is from the
                                      third rising edge of ``pclk`` after edge 4, or the
                                      fourth when the flag's first flop resolves late.
                                      The core takes the request once it has seen the
                                      reset acknowledge (section 8.2).
Reload request                        raised by the APB side on the first ``pclk`` edge
                                      at which CORE_RESET is 0 and the commit handshake
                                      is idle, and copied once the core has seen the
                                      reset acknowledge
====================================  =====================================================

Edge 1 comes within one ``clk`` period after ``rst_n`` rises, or within two
when ``rst_n`` rises inside the recovery window of the synchronizer's first
stage. Edge 4 therefore comes 3 to 4 periods after ``rst_n`` rises, or up
to 5. At the rated clocks the third ``pclk`` edge after edge 4 comes 66 to
95 ns after ``rst_n`` rises, with 20 ns more when the flag's first flop
resolves late and 8.7 ns more in the recovery case. The configuration
registers on ``pclk`` are not affected by a core reset, and writes to them
are only held while the reload copies them.

``rst_n`` must stay low for at least one ``clk`` period, and a core reset
must follow every use of test mode before the core runs. ``pclk`` must run
at 30 MHz or faster. With a slower ``pclk``, ``rst_n`` must stay low for at
least one ``pclk`` period, or the APB side can miss the reset. A runt pulse
can clear some release registers and miss others, and a scan load leaves
them with any values. The release gate opens only while the trunk's own
release register is cleared, so a unit whose release register is 0 while
that of the trunk is 1 would stay in reset until the next core reset.

8.2 Requests at the start of a core reset
-----------------------------------------

A core reset can begin while a commit, table or snapshot request crosses to
the core, and the APB side goes on raising requests until it sees
CORE_RESET. Such a request looks like a new one to the core after the reset,
so the core takes no request until the APB side has acknowledged the reset.

The APB side drops every open commit, table and snapshot request on the
``pclk`` edge after the one that sets CORE_RESET, ends the transfer with
``apb_pslverr``, and raises no request while CORE_RESET is 1. The reset
acknowledge ``alive_ack`` falls on the next edge, the second after CORE_RESET
is set, and rises on the second edge after CORE_RESET is cleared. An APB
reset clears it at once. In the core it passes a two-flop synchronizer
without reset. A flag in ``host_bridge``, cleared by the core reset, is set
on the first edge from edge 4 on at which the synchronized acknowledge is 0.
Only while the flag is set does ``cfg_shadow`` copy or refuse a commit and
does ``host_bridge`` start a table access or answer a snapshot request. A
request found asserted before then waits in its synchronizer, with no copy,
no table access and no acknowledge.

Every request that the APB side raised before it saw the reset is low one
``pclk`` period before the acknowledge falls. Two synchronizers into
``clk`` can differ by one ``clk`` period at most, which is shorter, so the
core has seen those requests low by the time it sees the acknowledge low.
Every request that it takes afterwards was raised after the APB side had
seen the reset, and every acknowledge answers the request that the core
took. The ``clk``-side synchronizers of the commit and table requests have
no reset and keep sampling through the core reset, and that of the snapshot
request is reset. ``commit_ok`` and the table read data have no reset, so a
core reset never changes them while the APB side may sample them.

The table below gives the events for ``rst_n`` low for one ``clk`` period
while a commit or a table access is in progress. Its request R was raised
before ``rst_n`` fell, or on a ``pclk`` edge after it up to edge A, the edge
that sets CORE_RESET. Times are from the fall of ``rst_n``. An edge that
follows a synchronized change comes one edge later when the first flop of
the synchronizer resolves late, which adds 20 ns from edge A on for the
CORE_RESET flag (up to 135 ns for the flag in ``host_bridge``). Edge 4 comes
up to 52 ns after ``rst_n`` falls in the recovery case of section 8.1, so it
can come before or after edge A.

============================  ============  ====================================  ====================================
When                          Time          Commit                                Table access
============================  ============  ====================================  ====================================
``rst_n`` falls               0             ``cfg_shadow`` idle, acknowledge 0,   ``host_bridge`` idle, no request to
                                            configuration invalid, reload asked   the table ports, acknowledge 0, flag
                                            for, flag cleared                     cleared. Table ports and banks are
                                                                                  reset, so a write on its way may or
                                                                                  may not reach the macro.
Edges 1 to 3                                R held in its synchronizer once       R held in its synchronizer once
                                            raised                                raised
``pclk`` edge A               20 to 40 ns   CORE_RESET set. R can still be        CORE_RESET set. R can still be
                                            raised on this edge.                  raised on this edge.
Edge 4                        35 to 44 ns   units out of reset. R not taken, so   units out of reset. R not taken, so
                                            no copy and no acknowledge.           no table access and no acknowledge.
``pclk`` edge A+1             40 to 60 ns   R dropped, transfer answered with     R dropped, transfer answered with
                                            ``apb_pslverr``                       ``apb_pslverr``
``pclk`` edge A+2             60 to 80 ns   reset acknowledge falls               reset acknowledge falls
Third ``clk`` edge after A+2  78 to 106 ns  flag set, R already seen low          flag set, R already seen low
After CORE_RESET is cleared                 reload raised, and copied from the    nothing further. The next table
                                            first edge at which the flag is set   access is taken when it arrives and
                                            and the request is synchronized. It   ended by its own acknowledge.
                                            leaves the configuration invalid.
============================  ============  ====================================  ====================================

The host sees the transfer end with ``apb_pslverr``, and CFG_VALID reads 0
from the second ``pclk`` edge after ``rst_n`` falls, or the third, until the
next accepted commit after the reload. No copy, table access or acknowledge
follows from R after the reset, so no later transfer is answered by it. A table write that the core had taken before ``rst_n``
fell may or may not be done, and the tables are undefined after the reset
in any case. When the core had answered R before ``rst_n`` fell, the
transfer ends with that answer or with ``apb_pslverr``, whichever reaches
the APB side first. The reset leaves the configuration invalid either way,
so a commit that ends with ``apb_pslverr`` = 0 in this case leaves CFG_VALID
at 0 too.

CORE_RESET is cleared on the second ``pclk`` edge after edge 4 (section
8.1), which can come before or after the flag is set. A reload or table
request raised before the flag is set waits for it in the synchronizer. With
``rst_n`` low for 100 ns or more, R is dropped and the acknowledge has
fallen before edge 1. The flag is then set on edge 4 and the core takes
requests from edge 5, with the same outcome for the host. An APB reset that
falls within these events drops R and the acknowledge together, and R is
then handled as section 8.3 gives.

The acknowledge shows that the APB side has seen a core reset, not which
one. Two core resets must therefore be at least 200 ns apart, from the rise
of ``rst_n`` to its next fall. With less, the core may still see the low
acknowledge of the first reset after the second has ended, and take a
request that the APB side raised after it saw the core out of the first
reset and before it saw the second.

8.3 APB reset
-------------

An APB reset (``presetn`` low) returns the APB registers to their reset
values and ends any access in progress without ``apb_pready``. The running
pulse, the learning pass and the shadow are left as they are, except that a
copy in progress whose request drops before it counts leaves the
configuration invalid. The table below gives the events for a commit or a
table access whose request R is asserted when ``presetn`` falls, with times
from that fall. A request raised just before it may be seen asserted for a
few edges only, and is then handled in the same way.

============================  ============  ====================================  ====================================
When                          Time          Commit                                Table access
============================  ============  ====================================  ====================================
``presetn`` falls             0             APB registers reset, R and the reset  APB registers reset, R and the reset
                                            acknowledge dropped at once,          acknowledge dropped at once,
                                            transfer ended without                transfer ended without
                                            ``apb_pready``                        ``apb_pready``
Third ``clk`` edge after      17 to 26 ns   R seen low. A copy that has not       R seen low. An access that the core
                                            counted ends and leaves the           has taken is finished without an
                                            configuration invalid. A copy that    acknowledge, so a write is done and
                                            has counted stands. The acknowledge   a read has no effect.
                                            returns to 0.
Release edge                                APB side out of reset, configuration  APB side out of reset
                                            registers at their reset values
Fifth ``pclk`` edge after it                first edge on which a commit or       first edge on which a table request
                                            reload request can be raised          can be raised
============================  ============  ====================================  ====================================

No handshake starts before the fifth ``pclk`` edge after the release edge,
so that an acknowledge still owed to R has returned to 0 on the APB side
first. The request and acknowledge pairs therefore return to idle on either
reset without a false transfer.

The reset acknowledge ``alive_ack`` drops with R, while the flag in
``host_bridge`` keeps its value. Once the core has set the flag after its
last reset, the low acknowledge has no effect in the core. While the core
still waits for the acknowledge of a core reset (section 8.2), the APB reset
lowers it at once, so the flag can be set and requests taken sooner than
section 8.2 gives. This is harmless, because the same reset drops every
commit, table and snapshot request, and the core sees them low by the time
it acts on the flag. No request raised before the core reset is taken in
this case either.

9. Units and pipeline
=====================

9.1 Units
---------

The block contains the units below, one module each. SRAMs, clock gates,
synchronizers, reset synchronizers and reset release registers sit behind
the wrappers ``sram_bank``, ``clk_gate``, ``sync_2ff``, ``rst_sync`` and
``rst_release``. The multiplier column counts signed multipliers of at most
18 by 16 bits, each pipelined in two stages.

======================  ===========  =========  ===========  ==================================================
Unit                    Module       Instances  Multipliers  Function
======================  ===========  =========  ===========  ==================================================
ADC input               adc_input    1          0            pin registers, strobe interval, window position
Demodulation lane       demod_lane   N_LANES    2 each       cosine and sine products, window sums
Calibration and sum     cal_vsum     1          4            complex multiplier over the channels, vector sum
Feedback                fb_ctrl      1          4            error, PI, MIMO, feedforward, drive and diagnostic
Table sequencer         tbl_seq      1          0            pulse state, slot and update counters, table accesses
Learning engine         learn_eng    1          6            FIR over ER, advance, learning gain, FF update
Table port              tbl_port     3          0            bank select and fixed-priority arbitration
SRAM bank               sram_bank    12         0            macro with its clock gate
APB registers           apb_regs     1          0            register file and table bridge on ``pclk``
Host bridge             host_bridge  1          0            core end of host table accesses and status
Configuration shadow    cfg_shadow   1          0            core copy of the configuration, lane map
======================  ===========  =========  ===========  ==================================================

With two lanes the block has 18 multipliers. The lane multipliers serve
their channels in turn, and the feedback and learning multipliers are
time-shared as sections 9.4 and 11 describe.

9.2 Lanes and channels
----------------------

Lane k has R = ceil(8/``N_LANES``) places, and place m of lane k is place
kR+m of the lane order. The included channels fill that order in ascending
order, so the i-th included channel (i = 0 for the lowest) is served by lane
floor(i/R) in place i mod R. A lane serves the channels of its places one
per cycle, place 0 first, so that a strobe can be taken every R cycles.
With all eight channels included the map is as below.

=========  ===  ============  ============  ============  ============
N_LANES    R    Lane 0        Lane 1        Lane 2        Lane 3
=========  ===  ============  ============  ============  ============
4          2    0, 1          2, 3          4, 5          6, 7
3          3    0, 1, 2       3, 4, 5       6, 7          none
2          4    0, 1, 2, 3    4, 5, 6, 7    none          none
=========  ===  ============  ============  ============  ============

With channels 1, 3, 5 and 7 excluded, the four included channels fill the
first four places and the last lanes have none, as below.

=========  ============  ============  ============  ============
N_LANES    Lane 0        Lane 1        Lane 2        Lane 3
=========  ============  ============  ============  ============
4          0, 2          4, 6          none          none
3          0, 2, 4       6             none          none
2          0, 2, 4, 6    none          none          none
=========  ============  ============  ============  ============

A lane whose place 0 is empty has no channel, and its root clock gate stays
closed for the whole pulse (section 13.1). An empty place of a lane in use
is handled like an excluded channel. The lane does not accumulate in its
cycle, and the multiplier operands stay on the channel of the place before.
The map does not change the function of section 4, because the lanes are
identical and share the coefficients.

The map is decoded from ``CHAN_MASK`` of the shadow into a register in
``cfg_shadow`` (36 bits, as channel c can only fill places 0 to c), which is
loaded on the edge after the copy edge. The map therefore changes only with
a copy. Section 6 allows a copy only while ``tbl_seq`` and ``learn_eng`` are
idle. A trigger taken at the copy edge refuses the copy, and a trigger held
during the copy starts its pulse when the copy counts, three edges after the
copy edge and two after the map is loaded. A pulse therefore runs with one
map from its trigger to the idle word.

The map is applied where the samples enter. The ADC input register stores
the channel of place f in its position f (bits 14f+13 to 14f), so lane k
always reads position kR+m for its place m, and its sample select is the
same as with all channels included.

Row f of the map register holds the channel of place f as one bit per
channel. Place f is filled when any bit of its row is 1, which is the case
exactly when f is less than the number of included channels. Every enable
that depends on an empty place decodes this filled bit or the row itself.
None decodes ``CHAN_MASK`` by channel index, and ``CHAN_MASK`` is read only
by the map decode in ``cfg_shadow``. With four lanes and ``CHAN_MASK`` =
0x55, for example, place 1 of lane 0 holds channel 2 and is filled, although
bit 1 of the mask is 0. The map register drives the logic below.

==========  ==========================================================  ==============================
Unit        Logic                                                       Map input
==========  ==========================================================  ==============================
adc_input   input select of position f                                  row f
adc_input   load enable of position f, with the strobe take             place f filled
demod_lane  coefficient load for the next window position               place 0 of the lane filled
demod_lane  operand sample select, moved to each filled place           places of the lane filled
demod_lane  product load, accumulate enable and result load of a place  place filled
cal_vsum    operand load in position i, held in an empty position       row of the place in position i
cal_vsum    gain select, ``CAL_GAIN`` of the channel in position i      row of the place in position i
cal_vsum    valid flags of the product stages, add enable of the sum    from the operand load
tbl_seq     root gate enable of lane k, with the pulse enable           place kR filled
==========  ==========================================================  ==============================

No map logic lies in a multiplier stage, and the input path from
``adc_data`` takes the select. The map register is loaded on the edge after
a copy edge and holds through every pulse, so each of these loads sees a
constant map while it acts. Its paths are still timed as ordinary
single-cycle paths, without an exception. Where an enable above becomes a
clock gate in synthesis, and at the lane root gates, whose enable also takes
the trigger in the same cycle (section 13.1), the gating checks of the
placed and routed design cover the path.

With three lanes, lane 2 has two places and is idle in the third cycle of
every strobe. A channel in place m of its lane has the last sample of a
window reduced to carry-save rows on edge m+1, added into its accumulator
on edge m+2 and saturated into the result register of its place on edge
m+3, with edges counted as in section 4.6.

9.3 Complex multiplier order
----------------------------

The complex multiplier takes one position per edge on edges 4 to 11.
Position i (0 to 7) is place floor(i/``N_LANES``) of lane i mod
``N_LANES``, so the multiplier takes place 0 of every lane first, then
place 1, and so on. The positions are fixed, and the channel in each follows
the map of section 9.2. The table gives the channel in each position on
edges 4 to 11 with all channels included and with channels 1, 3, 5 and 7
excluded, where a dash marks an empty position.

=========  ==========================  ==========================
N_LANES    All channels                Channels 0, 2, 4 and 6
=========  ==========================  ==========================
4          0, 2, 4, 6, 1, 3, 5, 7      0, 4, -, -, 2, 6, -, -
3          0, 3, 6, 1, 4, 7, 2, 5      0, 6, -, 2, -, -, 4, -
2          0, 4, 1, 5, 2, 6, 3, 7      0, -, 2, -, 4, -, 6, -
=========  ==========================  ==========================

Position i enters on edge 4+i. Its place in its lane is m =
floor(i/``N_LANES``), so it was ready on edge 3+m, and 3+m < 4+i for every
i. The gain loaded with a position is ``CAL_GAIN`` of the channel in it. An
empty position keeps its edge, with the multiplier's operands held. Each
place of a lane has its own result register, loaded when the place is
ready, because the lane starts accumulating the next window R cycles after
edge 0, before edge 11.

9.4 Loop latency
----------------

The latency budget below counts edges from edge 0, which samples
``adc_valid`` with the last sample of a window, to the edge after which
``dac_data`` holds the word of that window.

======================================================================  =====  =========
Step                                                                    Edges  Last edge
======================================================================  =====  =========
Lane product rows, accumulation and result of the first channel         3      3
Complex multiplier input, one channel per edge (section 9.3)            8      11
Complex product rows, part rows, then real and imaginary sums           3      14
Vector-sum accumulation                                                 1      15
Error (set point minus sum), loaded with the diagnostic word            1      16
PI products in two stages                                               2      18
Integrator accumulate and saturate in one cycle                         1      19
PI sum and saturation                                                   1      20
MIMO products on the same four multipliers, two stages                  2      22
MIMO sums                                                               1      23
Feedforward addition and saturation into the output register            1      24
======================================================================  =====  =========

The budget is 24 edges against the limit of 28, a margin of four. It does
not depend on the lane count, because every lane finishes its first channel
on edge 3 and the eight inputs of the single complex multiplier on edges 4
to 11 are the longest step for every lane count. It does not depend on the
channel mask, because the mask moves channels between positions but never
moves a position to another edge. The feedback multipliers are busy on edges
17, 18, 21 and 22 of each update, so they are free again long before the
next update, 8R edges later.

Every multiplier takes its 16-bit factor as eight radix-4 Booth digits,
which are recoded when the operand register is loaded. The first stage
reduces the nine partial-product rows to a sum row and a carry row, and no
stage holds more than one carry chain, because the area-mapped chain of a
35-bit sum takes about 6 ns at the slow corner. The complex multiplier forms
the real part as I x RE + Q x (-IM), with the digits of IM negated, so that
both parts are sums of four rows. On edge 13 these are reduced to two, of
which only the carry out of the 14 fraction bits is resolved, and on edge
14 the upper 21 bits are added and saturated. The MIMO sums take the same
carry from the product rows on edge 22. The integrator compares the new
value with the limit through two adders that take the limit as a third
operand, so that their carry chains run beside that of the sum and the
update closes in one cycle.

10. Tables and memories
=======================

10.1 Banks and addresses
------------------------

Each table is four banks of ``RM_IHPSG13_1P_512x32_c2_bm_bist``. The rows of
the macro array hold the tables, with FF in the south row next to the
logic, ER in the middle row and SP in the north row. Bank b of every table
sits in column b of the array (section 15.2). Slots map to banks as below.

================  ======  =============  ============
Slots             Bank    Addresses      Array column
================  ======  =============  ============
0 to 511          0       0 to 511       0 (west)
512 to 1,023      1       0 to 511       1
1,024 to 1,535    2       0 to 511       2
1,536 to 2,047    3       0 to 511       3 (east)
================  ======  =============  ============

Each access opens the clock gate of the bank that holds its own slot, and
the table port selects that bank's data. A bank is never opened because of
the slot that is running.

10.2 Accesses during a pulse
----------------------------

The sequencer reads SP and FF together, as one request to both table ports,
and writes ER once a slot. Edges are counted in windows of the pulse as in
section 4.6. T is the edge at which the pulse starts, which is the edge
after the one that samples ``trig_pulse``, or for a trigger held during a
copy the edge at which the copy counts (section 6). Each access is requested
two edges before the macro edge that the table gives, and the bank's launch
register takes it on the edge between. A slot lasts 64R cycles, 128 with
four lanes and 256 with two.

=====================  =======  =====================================  ==========================================
Access                 Table    Macro edge                             Used
=====================  =======  =====================================  ==========================================
Read of slot 0 or 1    SP, FF   T+3 for slot 0 and T+4 for slot 1      by update 8s, the first of the slot, at
                                                                       edge 16 (FF for the addition at edge 24)
Read of slot s >= 2    SP, FF   edge 19 of window 8s-9, after the      as above
                                last update of slot s-2
Write of ER[s]         ER       edge 19 of window 8s+7, after the      by the learning pass, after the pulse end
                                last update of slot s
=====================  =======  =====================================  ==========================================

Both reads at the trigger and each read after the last update of a slot are
made only for slots up to L-1, so a pulse of L slots reads every slot once.
The sequencer holds the words of the running slot and of the next one. A
read passes four register stages (section 10.3) and reaches the next-slot
register three edges after its macro edge. That register moves into the
running-slot register at edge 16 of window 8s-1, the last window of the slot
before. A read of slot s >= 2 therefore has at least 64R - 6 cycles of
margin, 122 with four lanes and 250 with two. Slot 0 reaches the
running-slot register at T+6, and edge 16 of window 0 comes at T+7R+16 at
the earliest, a margin of at least 24 cycles. The error word of slot s is
loaded at edge 17 of window 8s+7, one edge after the error of the slot's
last update.

The sequencer has the first grant at every table port, so these edges never
move. At a bank boundary the accesses of one edge fall into different banks,
because each opens the bank of its own slot. At edge 19 of window 4,087 slot
512 is read from bank 1 of SP and FF while ER[510] is written into bank 0 of
ER. ER[511] follows into bank 0 at edge 19 of window 4,095, after the
running-slot register has moved to slot 512 (finding DR-5). A table serves
the host in every cycle that the sequencer does not use.

10.3 SRAM read path
-------------------

The figures below are read from the macro's slow (1.08 V, 125 C) and fast
(1.32 V, -55 C) Liberty views. Setup and hold are read where the clock and
the data transition are both at the fourth point of the table axes (0.1072
ns slow, 0.0656 ns fast), and clock-to-output where the clock transition is
at that point and the load is 0.0051 pF. Ranges over the whole table are
given where they matter. Rise and fall values are separated by a slash.

============================  ==================================  ==================================
Figure                        Slow                                Fast
============================  ==================================  ==================================
A_CLK to A_DOUT, rise         6.43 ns (6.38 to 6.69 ns)           2.36 ns (2.34 to 2.46 ns)
A_CLK to A_DOUT, fall         6.32 ns (6.27 to 6.55 ns)           2.32 ns (2.30 to 2.42 ns)
A_ADDR setup                  -0.73 / -0.60 ns                    -0.23 / -0.18 ns
A_DIN setup                   -0.73 / -0.68 ns                    -0.21 / -0.19 ns
A_MEN, A_WEN setup            0.31 to 0.45 ns                     0.14 to 0.21 ns
A_REN setup                   -0.07 / 0.12 ns                     0.00 / 0.09 ns
A_ADDR hold                   0.85 / 0.70 ns (up to 1.38 ns)      0.34 / 0.28 ns (up to 0.64 ns)
A_DIN hold                    0.85 / 0.78 ns (up to 1.07 ns)      0.32 / 0.29 ns (up to 0.43 ns)
A_MEN, A_WEN, A_REN hold      0.37 to 0.41 ns                     0.16 to 0.18 ns
============================  ==================================  ==================================

At the slow corner read data leaves the macro 6.43 ns after its clock, or
6.75 ns with the 5% late derate of sign-off. The period less the setup
uncertainty is 8.695 - 0.261 = 8.434 ns, and the capture flop
(``sg13g2_sdfrbpq_1``) needs about 0.34 ns of setup, so 8.434 - 6.75 - 0.34
= 1.34 ns remain for route, logic and clock skew, and 1.07 ns at the worst
point of the table. An SP bank lies 1.0 to 1.5 mm of route from its table
port in the logic band, and an ER bank about 0.26 mm less. At the slow
corner a route of 1.0 to 1.5 mm takes four or
five buffer stages of about 0.25 ns each (``sg13g2_buf_4``), and the 4:1
bank select adds about 0.38 ns (``sg13g2_mux4_1``), so the path needs 1.4
to 1.6 ns before any port logic and every SP and ER read would miss setup
(finding DR-2).

Each bank's ``A_DOUT`` is therefore captured by a register placed in the
channel next to the macro's pins, on the bank's gated clock, with less than
70 um of route. Global placement by wire length alone put the capture
registers of the low bits of the west banks 190 to 375 um from their pins,
and the macro output, whose load limit is 64 fF, then drove up to 64.32 fF
(run L4-4). The global-placement stage therefore sets each capture register
in one of the two rows under the halo at the x position of its pin, even
bits in the upper row, and holds it there for the second placement pass.
After detailed placement the farthest capture register lies 35 um from
its pin at two lanes and 45 um at four. The bank select follows one cycle later, where the path from
the capture register across the array has the whole period less the flop's
clock-to-output of about 0.4 ns. A read takes four register stages: launch
register, macro, capture register and bank select. The placed and routed
timing report gives the worst SRAM read path of each table at the slow
corner.

10.4 SRAM inputs
----------------

Address, write data and control are launched from registers next to the
macro as well, which keeps their setup paths short, but their hold needs
added delay. At the slow corner ``A_ADDR`` and ``A_DIN`` need 0.85 ns of
hold, or 0.90 ns with the hold uncertainty of 0.05 ns. A launch flop gives
0.39 ns of clock-to-output (``sg13g2_sdfrbpq_1`` at 0.0186 ns clock
transition and 0.0234 pF), or 0.37 ns with the 5% early derate. About 0.53
ns is missing on each of these pins, plus any lead of the launch clock over
the macro's clock. At the fast corner 0.34 + 0.05 ns are needed against 0.16
ns. One ``sg13g2_dlygate4sd3_1`` (0.66 ns slow, 0.29 ns fast at the same
point) covers both corners. With 41 such pins in a bank (9 address and 32
data), about 490 delay cells are expected in the twelve banks. The control
pins need 0.46 ns at the slow corner and at most one buffer each. Hold on
the SRAM input pins is reported at every corner after routing.

The tree builder balances each macro's clock pin against the registers of
its bank with a chain of five to seven ``sg13g2_buf_4`` cells behind the
bank gate. With that chain the macro is clocked after its launch registers,
and release 1.1 carried 1,627 hold cells at the SRAM inputs (the four-lane
run L4-1 1,869). The table gives the budget of bank 0 of table 0 on the
two-lane clock-tree database before any hold repair (run SH-2L), as means
over each pin group. Launch and ``A_CLK`` are the clock arrivals at the
launch register and at the macro, data is the launch register's
clock-to-output and wire, and hold is the macro's Liberty requirement at
the path's slews.

=============================  ==============  ==============  ==============  ==============
Figure                         Slow, chain     Slow, no chain  Fast, chain     Fast, no chain
=============================  ==============  ==============  ==============  ==============
Launch register clock          3.38 ns         3.38 ns         1.58 ns         1.58 ns
``A_CLK``                      3.86 ns         2.95 ns         1.71 ns         1.33 ns
Data, ``A_DIN``                0.41 ns         0.41 ns         0.17 ns         0.17 ns
Hold, ``A_DIN``                0.75 ns         0.75 ns         0.29 ns         0.29 ns
Worst slack, ``A_DIN``         -0.89 ns        +0.01 ns        -0.31 ns        +0.07 ns
Worst slack, ``A_ADDR``        -0.79 ns        +0.11 ns        -0.28 ns        +0.10 ns
Pins below zero                43 of 44        0 of 44         43 of 44        0 of 44
=============================  ==============  ==============  ==============  ==============

The clock-tree stage therefore removes the chain, so that the macro's
leaf buffer hangs on the root net of the bank gate and the macro is
clocked 0.43 ns (slow) and 0.25 ns (fast) ahead of its launch registers.
The read path gains the same time. The input setup paths lose it, and
``A_MEN`` and ``A_WEN``, the tightest, still have over 6 ns at the slow
corner, because their launch registers sit next to the macro. Hold repair
with its margin of 0.05 ns then adds only short delay cells on the data
pins below that margin.

Every bank has launch registers of its own, listed below. None of them
drives a pin of another bank, and the table port's outputs reach the banks
only through them.

==============  =====================  ==========================================
Register        Bits                   Drives
==============  =====================  ==========================================
``men_q``       1                      ``A_MEN``, the gate enable and read flag
``we_q``        1                      ``A_WEN``, ``A_REN`` through an inverter,
                                       the read flag
``addr_q``      9                      ``A_ADDR``
``wdata_q``     32                     ``A_DIN``
==============  =====================  ==========================================

Each bank wrapper is kept as a module of its own in the hierarchical
synthesis, so equal registers of different banks cannot be merged. The
launch figures above, with a load of 0.0234 pF, hold only when these
registers are placed in front of the macro pins, in the channel or strip of
the bank logic (section 15.5). A launch register placed in the logic band
drives up to about 1 mm of route instead, which can exceed the load limit
of 300 fF.

10.5 Bank wrapper
-----------------

The wrapper ties the BIST inputs to 0, ``A_DLY`` to 1 and ``A_BM`` to all
ones, so no register drives the bit mask. The macro and its capture register
are clocked from the bank's clock gate, which opens for the access edge
and, on a read, for the capture edge after it, and while the bank is in
reset. The reset in that enable comes from the bank's own release register
(section 2), so no path from the core reset synchronizer ends on a bank's
gate enable.

11. Learning pass cycles
========================

A pass takes two cycles a slot, because the single-ported FF bank is read
for one slot in one cycle and written for an earlier slot in the other. The
ER table is read once a slot, since the seven-word window moves by one slot,
and these reads fit in the same two cycles on their own table. For L =
2,048 the steady state therefore takes 2 x 2,048 = 4,096 cycles.

Filling and draining the pipeline adds about 30 cycles: seven ER reads to
fill the window around slot d, the four-stage read path, the pre-adders, the
eight FIR products on four multipliers (two cycles plus one stage), the FIR
sum and saturation, the four learning-gain products on two multipliers (two
cycles plus one stage), the gain sums, the FF addition with saturation and
the write. Words E[i] outside 0 to L-1 are zero and need no access. A pass
over 2,048 slots thus takes about 4,130 cycles, within the figure of about
4,200 in section 1.1, and uses 52% of the limit of 8,000, a margin of 3,800
cycles. A pass over L slots takes about 2L + 30 cycles. The ``learn_full``
run of the testbench measures the figure (``bench_learn_pass_cycles``).

12. Throughput
==============

One update takes eight accepted strobes at the rated interval, or
8 x ceil(8/``N_LANES``) cycles. The locked goal
``bench_cycles_per_update + 8 * bench_lanes <= 48`` is met with equality at
every accepted lane count, as the table shows.

=========  ===  =================  ===========  ===
N_LANES    R    Cycles per update  8 x N_LANES  Sum
=========  ===  =================  ===========  ===
4          2    16                 32           48
3          3    24                 24           48
2          4    32                 16           48
=========  ===  =================  ===========  ===

The goal leaves no margin. The workload run must therefore drive strobes at
exactly R cycles, and the pipeline must accept a strobe every R cycles with
no lost cycle at a window, update or slot boundary. The shared multipliers
allow this rate, since the complex multiplier is busy 8 of every 8R cycles,
the feedback multipliers 4 of 8R and every lane multiplier at most one
channel a cycle.

With two lanes R is 4, so a strobe is accepted every fourth cycle, at
28.75 MS/s. The intervals of a pulse at 115 MHz follow from it, as listed
below.

======================  ========  ==========
Interval                Cycles    Time
======================  ========  ==========
Strobe                  4         34.8 ns
Update, 8 strobes       32        278.3 ns
Slot, 8 updates         256       2.226 us
Pulse of 2,048 slots    524,288   4.559 ms
======================  ========  ==========

A full table therefore lasts 4.56 ms, twice the 2.28 ms that four lanes give
at 57.5 MS/s, and a pulse of 2.3 ms holds about 1,030 slots. The workload
run of the testbench measures the update interval
(``bench_cycles_per_update``) and the lane count (``bench_lanes``).

13. Clock gating and power
==========================

13.1 Clock gates
----------------

The ``clk`` port drives two branches. The free-running branch clocks only
what must run between pulses: the trigger detector and pulse state of
``tbl_seq``, the strobe interval check and window position counter of
``adc_input``, the core reset synchronizer, the clock-domain synchronizers,
and the handshake registers of ``cfg_shadow`` and ``host_bridge`` with the
clock gates of their data registers. Everything else is clocked behind the
trunk gate (``u_trunk_gate``): the root gates of the units, the twelve bank
gates and the release gate (``u_release_gate``) of the reset release
registers.

Every unit behind the trunk sits behind a root-level clock gate. The gate of
an SRAM bank is part of the bank wrapper and is placed with the bank logic
under its macro. The other root gates are top-level cells without a
placement region (section 15.5), which global placement puts among the
registers that they clock. The gates on ``clk`` and ``pclk`` are listed
below, 26 on ``clk`` with four lanes and 24 with two, with the unit that
forms each enable. The trunk and release gates are top-level cells without
a placement region as well, and the tree builder places them (section
13.4).

=============  =======  ===========  ==============================================================
Gate           Count    Enable from  Open
=============  =======  ===========  ==============================================================
trunk          1        top level    while a trigger is held or a pulse runs, while the learning
                                     engine starts or runs, while a table port is accessed or
                                     busy, and from a core reset to its release edge
release        1        top level    from a core reset to its release edge
adc_input      1        tbl_seq      during a pulse, for the sample register
demod_lane     N_LANES  tbl_seq      during a pulse in which the lane has a channel (section 9.2)
cal_vsum       1        tbl_seq      during a pulse
fb_ctrl        1        tbl_seq      during a pulse, until the idle word and integrator clear
tbl_seq        1        tbl_seq      during a pulse, until ER[L-1] is written
learn_eng      1        learn_eng    during a learning pass
tbl_port       3        tbl_port     for the cycles of an access to its table
sram_bank      12       sram_bank    for the cycles of an access to its bank
apb_regs       2        apb_regs     on a configuration write, and for a status snapshot or while
                                     the APB side sees the core in reset (``pclk``)
=============  =======  ===========  ==============================================================

Every enable behind the trunk implies the trunk enable, so a gate
behind the trunk passes exactly the edges that it would pass on ``clk``
alone. The trunk enable is formed from registers and a few gates, without
the deep trigger and arbitration logic of the units' own enables,
because the trunk gate is clocked earliest in the tree:

- ``trig_q``, ``trig_held`` and the pulse state of ``tbl_seq``. A trigger
  is only accepted from ``trig_q`` or ``trig_held``, so these cover the
  pulse enable outside reset and add the edges of ignored triggers.
- ``learn_start`` and the learning engine's ``busy``, its enable outside
  reset.
- each table port's requests from the sequencer, the learning engine
  and the host, and its busy flags (``wake``), which is its enable
  without the reset term and with the host request taken before the
  hold that a learning pass puts on it.
- the trunk's own release register, for the reset terms of every unit.

A lane enable is the pulse enable masked by the lane map, or the reset
of ``tbl_seq``. A bank enable is up for the edge after an access to the
bank (``men_q``), for the capture edge after a read (``read_q``) and in
the bank's reset. The table port's ``issued1`` and ``read2`` are set by
the same edges and the same access, so the port enable is up in both
cycles. Every register that can raise one of the trunk's terms runs on
the free-running branch or behind a gate that is already open, so the
trunk never holds back the edge that opens a gate.

Every release register, the trunk's included, has the core reset
synchronizer output as its input and its asynchronous clear, so after a
core reset they all hold the same value (section 8.1 gives the
conditions). The trunk's release register therefore stands for the
reset term of every unit, and the release gate that clocks the units'
release registers is open exactly from a core reset to its release
edge. Once released, a release register only holds its value, so its
gate stays shut until the next core reset. The trunk's release
register, which a core reset clears at once, holds the trunk and release
gates open through the reset, so that the release registers take their
reset value in a two-state simulation that starts in reset. At the edge
that releases them it is still clear, so all units leave reset on edge 3
as before.

Every root gate on ``clk`` is also open while the unit that forms its
enable is in reset, so that gated registers take their reset values in a
two-state simulation that starts in reset. That reset comes from the
release register of the enabling unit, not from that of the gated unit. The
gates of ``adc_input``, the lanes, ``cal_vsum`` and ``fb_ctrl`` are
therefore held open through the release register of ``tbl_seq``. A lane's
enable is formed in ``tbl_seq`` from the pulse enable and the map register
of ``cfg_shadow``, so a lane's gate opens in reset although the map of a
reset shadow is empty. All release registers leave reset on the same edge,
so the function does not depend on which one holds a gate open. Only the
timing path from the release register to the gate enable does.

Register enables below the root gates become fine-grained clock gates in
synthesis, and ``cfg_shadow`` is gated by its copy enable. Every clock gate
is ``sg13g2_slgcp_1`` with its test enable on ``scan_en``. Between pulses,
after the learning pass, only the free-running branch and the trunk gate
run. The window position counter keeps counting there (review finding
DR-1), because its gate hangs on the free-running branch.

A root gate is clocked early in the tree, while its enable comes from a
register at the end of a branch, so the enable path loses about 2 ns of
branch latency. The trunk gate is clocked earliest, about 0.7 ns after
the ``clk`` pin, and its enable comes from registers about 4 ns down the
tree, so that path loses more than 3 ns. With the twelve bank enables in
the OR as well, the farthest from under the macros, the path missed by
0.51 ns at global route (run T2). With the units' own enables and their
reset terms, taken from release registers at the far ends of their
reset trees, it came to -0.60 ns on sign-off's extraction of the first
detailed route (run T5) and was still -0.02 ns after the ECO's repair.
The trunk enable therefore takes only registers and the trunk's own
release register, and global placement holds the trunk gate near the
middle of the core, where the tree builder puts it, so that its enable
logic gathers there. With each table
port's full access term, which waits for the learning pass's hold on the
host request, it still missed by 0.59 ns at global route (run T6), so
the host request enters before its hold. The core reset synchronizer
output is left out of both enables, because it reaches the release
registers through a long buffer tree: taken from the end of that tree it
missed by 0.57 ns at global route (run T7), while every other term of
the trunk enable had at least 1.19 ns to spare. The plan
placed the root gates themselves at the clock entry to shorten the
ungated trunk. A clock-tree run with them there ended 0.16 ns worse on
the gating checks and with 131 more hold buffers than one with the
gates among their units (run record "root clock gates"), so they stay
with their units, and the single trunk gate takes the part of the clock
entry. The gating checks of the placed and routed design cover these
paths.

13.2 Gated flops
----------------

At least 90% of flops must be behind a clock gate. The flops that run on
the free-running ``clk`` or ``pclk`` without a gate are listed below for two
lanes. The counts are measured, not estimated from the RTL. They are those
of the gated-flops check on the synthesized netlist of the RTL with the
trunk gate (section 13.1), grouped by register name. The placed netlist
of the same RTL, with scan flops, gives the same counts.

===================================================  ===================================  =====
Flops without a gate                                 Unit                                 Count
===================================================  ===================================  =====
Strobe interval check, window and take flags         adc_input                            7
Trigger detector, pulse state and learning start     tbl_seq                              6
Stages of the 12 two-flop synchronizers              apb_regs, host_bridge, cfg_shadow    24
Stages of the two reset synchronizers                rst_sync                             4
Release register of the trunk gate                   rst_release                          1
Commit, snapshot, table and reset handshakes         apb_regs                             17
Copy, table and snapshot handshakes                  host_bridge, cfg_shadow              21
APB protocol state and response                      apb_regs                             6
Total                                                                                     86
===================================================  ===================================  =====

That leaves 6,954 of 7,040 flops, or 98.8%, behind a gate. The window
position counter is not in the table, because synthesis gates it with its
count enable, so it is clocked only at accepted strobes. The 24 reset
release registers of the units (22 + ``N_LANES``) sit behind the release
gate. Release 1.0, which clocked them on the free-running ``clk``, had
109 ungated flops of 7,039 (98.5%). The frozen netlist,
without the release registers, the lane map and the reset acknowledge, had
81 ungated flops of 6,975 (98.8%). ``make gated-flops`` counts the figure on
the placed database, and ``make signoff`` on the final one.

13.3 Power budget
-----------------

Power is judged at the typical corner on the routed netlist with its
parasitics, with the activity of the bench's 256-slot pulse runs:
flat-top (all eight channels), partial load (channels 1, 3, 5 and 7
excluded) and idle (between pulses, after the learning pass). Partial
load must stay at or below 65% of flat-top and idle at or below 15%.

The plan's estimate, made in clock and data units for a four-lane build
before synthesis, gave 58% and 2.9%. It assumed that the lanes and
``cal_vsum`` carry 85% of flat-top and that the clock root costs little.
The first routed netlist (run S2) measured 71.0% and 18.6%, and showed
why: the clock network, built of ``sg13g2_buf_16`` cells, drew more than
half of flat-top, its free-running part with 378 latency-balancing delay
cells 3.3 mW in every window, and the lanes and the complex multiplier
carried only 62% of flat-top, so that gating inside a lane could not
reach 65%. Two changes followed. The clock tree is built of
``sg13g2_buf_4`` and ``sg13g2_buf_8`` cells, whose delay cells are
``sg13g2_buf_4`` as well (section 13.4), and the lane-to-channel map
follows the channel mask (section 9.2), so that with four channels
excluded one of the two lanes stays gated for the whole pulse.

The table gives the power of each part in mW: S2's routed netlist of the
frozen RTL, and the clock-tree netlist of the changed design with
placement parasitics (run G2). Each unit includes its clock branches
behind its root gate. The top level holds the free-running clock tree,
its delay cells, the ``pclk`` insertion delay and the repair buffers
that belong to no unit, and the root gates and reset release registers
are listed together.

==========================================  ======  =======  =====  ======  =======  =====
Part                                        S2                      G2 at the clock tree
------------------------------------------  ----------------------  ----------------------
..                                          Flat    Partial  Idle   Flat    Partial  Idle
==========================================  ======  =======  =====  ======  =======  =====
Top level, clock trunk and delay cells      5.87    5.81     3.34   1.86    1.68     1.04
demod_lane, two                             12.03   6.63     0.02   9.52    4.74     0.01
cal_vsum                                    3.44    2.02     0.00   2.81    1.60     0.00
fb_ctrl                                     1.14    1.12     0.00   0.87    0.85     0.00
adc_input                                   0.74    0.54     0.29   0.57    0.36     0.22
tbl_seq and learn_eng                       0.45    0.42     0.08   0.27    0.25     0.07
tbl_port and sram_bank                      0.34    0.29     0.18   0.26    0.22     0.05
apb_regs, host_bridge and cfg_shadow        0.75    0.71     0.67   0.48    0.36     0.34
Root gates and reset release registers      0.08    0.08     0.04   0.18    0.18     0.16
Total                                       24.86   17.65    4.62   16.87   10.24    1.89
Share of flat-top                           100%    71.0%    18.6%  100%    60.7%    11.2%
==========================================  ======  =======  =====  ======  =======  =====

In partial load lane 1 draws 0.03 mW in G2, against 3.36 mW with its
clock branches in S2. The lanes and ``cal_vsum`` carry 73% of flat-top
in G2, and the parts that do not scale with the channel count (the top
level, ``fb_ctrl``, the APB side and ``adc_input``'s free-running
registers) 24%. With these at full power and the rest at half, partial
load comes to 61%, which G2 reaches, so its margin rests on the lanes'
gating and on a clock trunk that stays small. Routed wiring added 9% to
flat-top between a clock-tree estimate (run CT-0) and the routed netlist
of the same design (S2).

The routed netlist of release 1.0 (commit 2eb23f7, ``make power-report``
in its ``make signoff``), with its own parasitics, gives the figures of
record below. Its report keeps every clock buffer and delay cell in one
row, so each unit here carries its registers and logic without its clock
branches, unlike the two columns above. Sign-off S4's database gave the
same figures within 0.02 mW in every row.

==========================================  ======  =======  =====
Part, release 1.0                           Flat    Partial  Idle
==========================================  ======  =======  =====
Clock tree, all buffers and delay cells     5.33    3.94     1.77
Top level, port and repair buffers          0.42    0.30     0.14
demod_lane, two                             8.39    4.14     0.01
cal_vsum                                    2.61    1.52     0.00
fb_ctrl                                     0.80    0.78     0.00
adc_input                                   0.57    0.40     0.27
tbl_seq and learn_eng                       0.34    0.28     0.04
tbl_port and sram_bank                      0.69    0.53     0.07
apb_regs, host_bridge and cfg_shadow        0.44    0.35     0.34
Root gates and reset release registers      0.20    0.20     0.18
Total                                       19.78   12.42    2.82
Share of flat-top                           100%    62.8%    14.3%
==========================================  ======  =======  =====

Both limits are met, partial load by 2.2 points and idle by 0.7. Of the
idle 2.82 mW, 1.72 mW are the 138 ``clk`` buffers ahead of every clock
gate, which run in every window. The clock tree of the same design,
rebuilt from a clean checkout of release 1.0 (run R1.0-CT), shows why
there are so many for 101 sinks. The 68 free-running registers (24 of
them reset release registers spread over the die, next to their units)
sit 22 buffer levels below the ``clk`` port, because the tree builder
balances them against the registers behind the gates with a chain of
latency-balancing buffers. The 22 root and bank gates sit 4 to 10 levels
down, among their units and under the macros, and the clock wire to
them also runs in every cycle. The trunk gate of section 13.1 puts the
root gates, the bank gates and the release registers behind one gate,
and the release registers behind a second gate that opens only from a
core reset to its release edge, so that between pulses only the
free-running branch runs, with 45
registers, the trunk's release register among them, and 11
fine-grained gates in the south half of the core. That
branch is still balanced against the trunk, and the delay cells that
balance it are described in section 13.4.

The SRAM access energy is counted and not taken from OpenSTA. The
macro's Liberty gives the energy of a rising ``A_CLK`` edge for each
state of ``A_MEN``, ``A_WEN`` and ``A_REN``, 36.01 pJ for a read and
42.32 pJ for a write at the typical corner. OpenSTA weighs each of these
energies by the static probability of its state as well as by the edge
rate of the pin. Behind a bank clock gate, which opens only for the
access edge and the capture edge after a read, an access is then counted
at about the duty of ``A_MEN``, 1/128 of its energy at flat-top, and the
twelve macros came to 0.004 mW in release 1.0, most of it leakage. The
power report therefore counts every ``A_CLK`` edge of each macro in the
netlist simulation by its state, checks the count against the SAIF
toggles of the bank clock, and puts the counted energy over the window in
place of the tool's ``A_CLK`` figure. The counted edges of the pulse runs
are given below (run R1.0-CT).

============  =============  ===========  ============
Window        Reads, SP, FF  Writes, ER   Access power
============  =============  ===========  ============
Flat-top      239, 239       240          0.052 mW
Partial load  239, 239       240          0.052 mW
Idle          0              0            0
============  =============  ===========  ============

A 256-slot pulse uses bank 0 of each table only. The flat-top window runs
from the first sample of window 128 to the last sample of window 2,047,
and holds the reads of slots 17 to 255 and the writes of ER[15] to
ER[254] (section 10.2). Applied to release 1.0's figures, the counted
energy adds 0.05 mW to flat-top and partial load, which gives 19.83 mW,
12.47 mW (62.9%) and 2.82 mW (14.2%). Partial load moves up by 0.1 point
and idle down by less than 0.1 point. The SRAM figures rest on the
macro's typical-only Liberty view and are estimates.

13.4 Clock tree
---------------

The ``clk`` and ``pclk`` trees are built by the tree builder after
placement, with ``sg13g2_buf_4`` at the root and ``sg13g2_buf_4`` and
``sg13g2_buf_8`` in the tree, leaf clusters of at most 8 sinks within
60 um (the kit's fanout limit of 8 binds clocks too) and a buffer every
100 um on long branches. The builder balances the free-running branch
against the gated ones with delay cells of the root buffer's master.

On a compact group of sinks the builder's H-tree can end with segments
shorter than the buffer distance, and its upper levels then get no
buffer. Two gated nets of 64 registers in ``tbl_seq`` of the four-lane
derivative came out so, each root buffer driving all 16 leaf buffers
(run L4-1). The clock-tree stage therefore halves every clock net with
more than 8 loads along its wider side until each part has at most 8,
and drives each part from a ``sg13g2_buf_8`` at its centre. The two-lane
tree has no such net.

The builder moves a clock gate to the middle of the sinks it drives, so
the trunk gate ends up near the middle of the core, about 700 um from
the ``clk`` pin, with three buffers ahead of it. Behind it the root
gates sit one gate deeper than in release 1.0, and the mean register
latency at the slow corner rises from 3.0 ns to about 3.9 ns. The
free-running branch is balanced to that latency by chains of
``sg13g2_buf_4`` delay cells, four chains of 16 to 22 cells that run in
every cycle (run T2). The clock-tree stage rebuilds every run of three
or more single-fanout buffers on that branch from
``sg13g2_dlygate4sd3_1`` delay cells, with a smaller delay cell or a
``sg13g2_buf_2`` to finish, until the mean latency of the registers
behind it is within 50 ps of the builder's. A delay cell gives about
0.6 ns at the slow corner for a fraction of the switched capacitance of
the buffers it replaces.

The builder also balances the root gates along shared chains of delay
buffers on the trunk, and hangs the shallowest gated subtrees at their
ends. The registers on port paths must stay within 0.5 ns of the mean
register latency at every corner (the port budgets count from that
mean). Where the port registers behind one root gate, eight or more,
sit over 0.15 ns above the mean on average, the clock-tree stage moves
that gate's clock input up its own chain to the tap that brings the
farthest port register nearest the mean; the ADC root gate, which
shared the release gate's chain, moves two buffers up (release 1.1:
0.385 ns of 0.5 at the slow corner, against 0.679 ns without the
move).

Sign-off allows 150 ps of clock-pin slew at the typical corner. A small
gated tree is clustered over up to 830 um, so every register clock pin
over 180 ps at the slow corner gets a ``sg13g2_buf_8`` beside its group
of sinks and one more every 300 um back toward its driver.

The routed ECO sizes up each clock buffer whose output slew exceeds
300 ps at the slow corner, on sign-off's extraction. One latency-balance
buffer (``sg13g2_buf_4``) ahead of three SRAM bank branches drove 374 fF
of clock wire over 1 mm at 600 ps, and the read registers behind it
arrived 1.2 ns after the mean of the scan flops in ``scan_shift`` (run
S4); release 1.0 carries it as ``sg13g2_buf_16`` and two other delay
cells as ``sg13g2_buf_8``, and those registers arrive 0.80 ns after the
mean.

In ``scan_shift`` one tester clock drives both trees, and every path
between the domains is timed for hold. Delay cells at the ``pclk`` port
bring the mean latency of the ``pclk`` registers to 0.30 ns after that
of ``cfg_shadow`` and ``host_bridge`` at the slow corner (about 0.14 ns
at the fast one), because the configuration copy's registers take
their data straight from ``cfg_apb`` registers. In ``func`` the two
clocks are asynchronous, and the APB budgets count from ``pclk``'s own
mean arrival.

14. Test
========

Scan is full. The flops are stitched by location after global placement
into eight chains whose lengths differ by at most one flop. Each clock
domain is swept in stripes 30 um high, alternately west to east and east
to west, from the south edge up, so that a scan hop joins neighbours.
Release 1.0 sorted the flops by position along the stripe first and by
stripe second, so its chains ran up and down the die at each position,
with 1,517 hops over 400 um and 1,577 mm of scan wire in all (run
R1.0-CT). Each such hop loaded a functional output with up to 1.5 mm of
wire, and the scan data inputs made half of the antenna violations at
global route (365 of 736 pins). Swept stripe by stripe, the same
placement of the present RTL has 240 mm of scan wire and 50 hops over
400 um, at the turns between stripes and across the channels (run T2).

The frozen netlist at two lanes had 6,975 flops. The release registers
(24) and the lane map with its load flag (37) add 61, the reset
acknowledge 3 and the trunk's release register 1, so the present
synthesis at two lanes has 7,040 flops. Each chain holds 880, and a load
takes 880 x 40 ns = 35.2 us at the 25 MHz shift clock. In ``scan_shift``
both ``clk`` and ``pclk`` carry the shift clock and are timed together,
with budgets of 10 ns on every port.

A chain changes clock domain at most once, through a lockup latch
``sg13g2_dllrq_1`` with ``RESET_B`` tied high. The ``pclk`` domain holds
899 flops, all in ``apb_regs``, about one chain, so a single
change of domain is enough. No chain ends on the first
stage of a synchronizer. The SRAMs are not in the chains, and their capture
registers are scanned like any other flop.

In test mode (``test_mode`` = 1) the outputs of both reset synchronizers
and of every reset release register are replaced by the reset port of their
domain, so the tester controls every asynchronous reset and holds ``rst_n``
and ``presetn`` high during shift. A core reset must follow test mode
before the core runs (section 8.1). In test mode the core units leave
reset as soon as ``rst_n`` rises, so a low pulse on ``rst_n`` must last
at least two ``pclk`` periods (40 ns), or the APB side can miss the core
reset and never acknowledge it. Every clock gate has
its test enable on ``scan_en``, so that every gated flop shifts.

15. Floorplan
=============

15.1 Outline
------------

The outline is frozen. It was derived once, at RTL freeze, from the frozen
netlist by the outline rule: a 1.4:1 rectangle with the long edge south,
whose core the synthesized standard cells with scan flops and the twelve
macros fill to 52% at the floorplan. The floorplan stage of run F1 measured
the areas below (run record "RTL freeze").

=====================================  ====================================
Item                                   Value
=====================================  ====================================
Standard cells with scan flops         842,399 um2
Macros, 12 x 416.64 x 191.34 um        956,639 um2
Core area at 52%                       (842,399 + 956,639) / 0.52 =
                                       3,459,688 um2
=====================================  ====================================

The die adds core margins of 10.08 um east and west and 11.34 um north and
south. With the die at 1.4:1, the core height h solves::

    1.4 h^2 + 2 (1.4 x 11.34 - 10.08) h = 3,459,688 um2,  h = 1,567.87 um

The height is rounded to the nearest whole row of 3.78 um, and the width,
the core area over that height, to the nearest whole site of 0.48 um. The
frozen outline is listed below. Positions in sections 15 and 16 are
measured from the die's south-west corner.

=====================================  ====================================
Item                                   Value
=====================================  ====================================
Die                                    2,225.76 x 1,591.38 um (1.3986:1)
Die area                               3,542,030 um2
Core                                   2,205.60 x 1,568.70 um, from
                                       (10.08, 11.34) to (2,215.68, 1,580.04)
Rows                                   415 rows of 3.78 um, 4,595 sites of
                                       0.48 um each
Utilization at freeze                  0.520
=====================================  ====================================

The die area joined the locked limits at RTL freeze as a goal on
``die_area_um2``. The floorplan stage no longer derives the outline. It
builds the frozen one from the plan settings, stops if the core is off the
row and site grid, and reports the utilization that the present netlist
reaches in it, 0.523 (853,857 um2 of standard cells with scan flops).

15.2 Macro array
----------------

The twelve macros form three rows of four against the north core edge,
unrotated, with their pins on their south edges and a halo of 10 um without
standard-cell rows around each. The array of four columns, two corridors of
60 um and a centre corridor of 150 um is 4 x 416.64 + 2 x 60 + 150 =
1,936.56 um wide. The floorplan stage centres it in the core on the site
grid, which gives planned columns at x = 144.48, 621.12, 1,187.76 and
1,664.40 um. The corridor blockages and the north pin span are computed
from these. The macros are placed 0.42 to 0.66 um further east, at the
columns below, as the placed database holds them.

====================  ========  =======================
Column or corridor    Width     x (um)
====================  ========  =======================
West margin           134.82    10.08 to 144.90
Column 0              416.64    144.90 to 561.54
West corridor         60.00     561.54 to 621.54
Column 1              416.64    621.54 to 1,038.18
Centre corridor       150.24    1,038.18 to 1,188.42
Column 2              416.64    1,188.42 to 1,605.06
East corridor         60.00     1,605.06 to 1,665.06
Column 3              416.64    1,665.06 to 2,081.70
East margin           133.98    2,081.70 to 2,215.68
====================  ========  =======================

The rows are stacked from the north core edge, SP at the top and FF nearest
the logic, with a channel of 70 um below each of the upper two. Each row is
moved down onto the 3.78 um row grid, which widens the channels to
73.26 um. The rows lie as below.

===================  ========  =======================
Row or channel       Height    y (um)
===================  ========  =======================
SP row               191.34    1,387.26 to 1,578.60
SP channel           73.26     1,314.00 to 1,387.26
ER row               191.34    1,122.66 to 1,314.00
ER channel           73.26     1,049.40 to 1,122.66
FF row               191.34    858.06 to 1,049.40
Logic band           846.72    11.34 to 858.06
===================  ========  =======================

The array and its channels take 3 x 191.34 + 2 x 73.26 + 1.44 = 721.98 um
of the core height of 1,568.70 um, with 1.44 um left above the SP row. The
remaining 846.72 um (224 rows) form the logic band. Its lowest 836.72 um,
up to the FF row's halo at y = 848.06 um, hold 221 rows across the whole
core width. Each channel keeps 53.26 um between the halos of its two rows,
room for 13 rows of cells.

15.3 Channels and corridors
---------------------------

Each channel holds the bank logic of the row above it (launch, capture and
hold cells) in front of the macro pins, and the bank logic of FF sits in the
top of the band. Metal1 to Metal4 are blocked over the macros, so the ER and
SP buses and the APB bus run south through the corridors, and Metal5
crosses the macros east and west. Each corridor carries a soft placement
blockage between the halos of the planned columns, from the FF row's halo
at y = 848.06 um to the north core edge, at x = 571.12 to 611.12, 1,047.76
to 1,177.76 and 1,614.40 to 1,654.40 um.

Column 0 uses the west corridor, columns 1 and 2 the centre corridor and
column 3 the east corridor. Each table's shared address, write data and
controls (43 signals) run down the centre corridor, and each bank sends its
32 read bits and 4 bank controls down its corridor. The corridors carry the
load below on the vertical layers Metal2 and Metal4, which have a pitch of
0.48 um.

==========  =========  ===============  =======  ====
Corridor    Width      Vertical tracks  Signals  Use
==========  =========  ===============  =======  ====
West        60.00 um   250              72       29%
Centre      150.24 um  626              317      51%
East        60.00 um   250              72       29%
==========  =========  ===============  =======  ====

The centre corridor carries the ER and SP banks of columns 1 and 2 (144),
the two shared buses (86) and the 87 APB signals. A channel of 73.26 um has
174 Metal3 tracks at 0.42 um, and at most 115 signals pass the mouth of the
centre corridor (the shared bus and two banks' read data), 66%.

15.4 Pins
---------

The pins of each edge are spread evenly over a span in the order below.
Each pin sits at the centre of its share of the span, moved to the nearest
track (0.48 um on Metal2, 0.42 um on Metal3), and is a rectangle of 0.2 by
0.8 um on Metal2 or 0.8 by 0.2 um on Metal3 at the die edge. Positions are
given from the die's south-west corner in the frozen outline, a die of
2,225.76 by 1,591.38 um around a core of 2,205.60 by 1,568.70 um whose
south-west corner is at (10.08, 11.34).

=====  =====  ======  ========  ======================  ===================================================
Edge   Pins   Layer   Pitch     Span (um)               Order from west, or from south on the west edge
=====  =====  ======  ========  ======================  ===================================================
South  214    Metal2  10.31 um  x 10.08 to 2,215.68     ``adc_data`` from bit 0, ``adc_valid``,
                                                        ``trig_pulse``, ``rst_n``, ``clk``, ``dac_valid``,
                                                        ``dac_data`` from bit 0, ``diag_valid``,
                                                        ``diag_data`` from bit 0
North  87     Metal2  1.49 um   x 1,047.76 to 1,177.76  ``apb_paddr`` from bit 0, ``apb_psel``,
                                                        ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``,
                                                        ``apb_prdata``, ``apb_pready``, ``apb_pslverr``,
                                                        ``pclk``, ``presetn``
West   18     Metal3  46.48 um  y 11.34 to 848.06       ``test_mode``, ``scan_en``, ``scan_in`` from bit 0,
                                                        ``scan_out`` from bit 0
=====  =====  ======  ========  ======================  ===================================================

The south span is the core width, so the pitch is 2,205.60 / 214 = 10.31 um
on average, and neighbouring pins lie 10.08 or 10.56 um apart. The ADC pins
take 112 x 10.31 = 1,154 um of the edge, with centres from x = 15.36 to
1,159.20 um, so each of the two lanes sits above the 56 pins of its four
channels, about 577 um wide. ``clk`` is the 116th pin, at x = 10.08 + 115.5
x 10.31 = 1,200.48 um, 88 um east of the middle of the edge.

The north span is the centre corridor less its two halos, 150 - 2 x 10 =
130 um, so the 87 APB pins lie 130 / 87 = 1.49 um apart on average, three or
four tracks, with centres from x = 1,048.32 to 1,176.96 um. The span is
computed from the planned macro columns. The macros are placed up to 0.66 um
further east, which puts the corridor between their halos at x = 1,048.18 to
1,178.42 um, and every north pin still lies inside it.

The west span runs from the south core edge up to the halo of the FF row,
which is placed at y = 858.06 um in the frozen outline. The 18 test pins
therefore lie (848.06 - 11.34) / 18 = 46.48 um apart.

15.5 Placement regions
----------------------

Global placement puts each unit in a region of the logic band, sized
from the unit's synthesized area at 60% fill. The regions form three
tiers. Converter-side units lie along the south pins, the complex
multiplier lies above the feedback unit, and control lies along the
north side of the band, under the FF bank registers. The regions are
removed after global placement, so that detailed placement, the clock
tree and repair can move cells across their edges. The units are placed
as below.

===================================  =====================================================================
Unit                                 Region
===================================  =====================================================================
adc_input                            above the ADC pins, at least 20 um high
demod_lane, lane 0 to N_LANES-1      lane k above the ADC pins of channels k x R to k x R + R - 1
fb_ctrl                              above the DAC and diagnostic pins, east to the core edge
cal_vsum                             east of the ADC pins, between ``fb_ctrl`` and the control tier
apb_regs, cfg_shadow, host_bridge    control tier, centred under the APB corridor between FF columns 1 and 2
learn_eng                            control tier, east of the registers to the core edge
tbl_seq and tbl_port, three          the west block above the lanes, up to the control tier
sram_bank logic                      the rows under its macro, next to the macro's pins, at least 20 um high
Root clock gates                     no region, placed with the registers that they clock (section 13.1)
Trunk and release clock gates        no region, moved by the tree builder to the middle of their loads (section 13.4)
Reset release registers              no region, placed by their connections, which are almost all reset pins of their unit
===================================  =====================================================================

The learning engine and the register block share one height h in the
control tier, chosen so that the learning engine's area and half of
the register block's area fill the tier east of the corridor's centre.

16. Power grid
==============

16.1 Layers
-----------

Signals use Metal1 to Metal5. The grid uses Metal1 rails along the rows
and TopMetal1 straps 5 um wide running north and south, one pair every
37.8 um, with the rails joined to the straps by via stacks two cuts wide.
Over the macros Metal5 straps join the macros' pins to TopMetal1. TopMetal2
belongs to the chip. The logic band has no Metal5 straps, because a strap
centred on a rail and joined to it puts a via stack under its whole length,
a wall on Metal2 to Metal4 that no vertical signal crosses (run record
"first global routes"). Over the macros only Metal5 and
TopMetal1 are free. The macros' supply pins are Metal4 stripes at an 11.24
um pitch, with ``VSS!`` over the full height, ``VDD!`` in the lowest 38.8
um and ``VDDARRAY!`` from 45.5 um to the top. Metal5 straps cross them at a
pitch under 38 um, so that a VDD strap crosses the ``VDD!`` stripes of every
macro. ``VDD!`` and ``VDDARRAY!`` both join VDD.

16.2 Supply taps
----------------

The chip feeds each rail at six taps, three on each of that rail's two
TopMetal2 straps, which cross the block parallel to the south edge. With die
height H and width W, the VDD straps lie 15 um below H/4 and 3H/4 and the
VSS straps 15 um above them. The taps lie on the TopMetal1 strap of their
net nearest to W/6, W/2 and 5W/6, and these twelve points are the IR
sources. The TopMetal1 straps have their centres at x = 20.08 + 37.8k um for
VSS (k = 0 to 58) and x = 38.98 + 37.8k um for VDD (k = 0 to 57). The frozen
die of 2,225.76 by 1,591.38 um puts the targets at x = 370.96, 1,112.88 and
1,854.80 um and gives the positions below, measured from the die's
south-west corner. The floorplan stage prints them, and the sign-off
configuration lists them as its power sources.

=====  =================  ==========================
Net    Strap y (um)       Tap x (um)
=====  =================  ==========================
VDD    382.84, 1,178.53   379.18, 1,097.38, 1,853.38
VSS    412.84, 1,208.53   360.28, 1,116.28, 1,872.28
=====  =================  ==========================

The straps of one net lie 37.8 um apart, so a tap can lie up to 18.9 um from
its target, and these lie 1.4 to 17.5 um from theirs. The lower straps cross the logic band, which ends at the
FF row's halo at y = 848.06 um, and the upper ones the ER row at y =
1,122.66 to 1,314.00 um, so the current of the upper taps runs down the
TopMetal1 straps to the band.

16.3 IR drop
------------

The specification allows a static drop of 2% per rail at 1.25 times
flat-top power. Static drop is proportional to current, so at flat-top
power the bar is 2% / 1.25 = 1.6%, which is the locked limit, or 19.2 mV
at the typical supply of 1.20 V. The block is a single level, so the whole
allowance is this level's.

The drop is computed on the routed database at the typical corner, with
the power of every cell and macro from the bench's activity in the
flat-top window of the 256-slot pulse runs and the routed parasitics, and
with the twelve taps of section 16.2 as the only sources. Sign-off's ``ir``
check computes it at flat-top power against 1.6%. The project's
``ir-windows`` check computes it in every window, checks that each tap
lies on a TopMetal1 strap of its net, and multiplies the flat-top drop by
1.25 against 2%, because the grid is linear.

A tap serves a region of W/3 by H/2, about 740 by 800 um. At a flat-top
power of 24.86 mW each rail carries about 21 mA, or 3.5 mA a tap. As an
example, a tapped TopMetal1 strap 5 um wide (0.021 ohm a square) that
carries half a tap's current each way over 400 um, drawn evenly along its
length, drops about 1.5 mV. Between the tapped straps the current runs east
and west in the Metal1 rails, about 112 of each net in parallel in the
band, each fed from a TopMetal1 strap of its net every 37.8 um.

The figures come from release 1.0 (commit 2eb23f7), whose routed
netlist draws 19.78 mW at flat top, from release 1.1 (the build of
commit 2944c95, run R1.1-own), and from run S2, which judged the routed
netlist of run F2, whose RTL is the frozen one. Sign-off's ``ir`` takes
its own workload window; ``ir-windows`` (``make power-report``) takes
the bench's flat-top window.

=====================================  ================  ================  ===============
Figure                                 VDD               VSS               Power
=====================================  ================  ================  ===============
Sign-off ``ir``, release 1.0           0.280% (3.35 mV)  0.296% (3.55 mV)  19.66 mW
``ir-windows`` at flat top,            0.461% (5.53 mV)  0.528% (6.33 mV)  19.78 mW
release 1.0
``ir-windows`` at 1.25 times flat      0.576% (6.91 mV)  0.659% (7.91 mV)  1.25 x 19.78 mW
top, release 1.0
Sign-off ``ir``, run S2                0.36% (4.31 mV)   0.36% (4.36 mV)   24.76 mW
``ir-windows`` at 1.25 times flat      0.661% (7.94 mV)  0.654% (7.85 mV)  1.25 x 24.86 mW
top, run S2
``ir-windows`` at flat top,            0.479% (5.75 mV)  0.383% (4.59 mV)  17.54 mW
release 1.1
``ir-windows`` at 1.25 times flat      0.599% (7.19 mV)  0.478% (5.74 mV)  1.25 x 17.54 mW
top, release 1.1
=====================================  ================  ================  ===============

Both rails stay within the bar of 2% at 1.25 times flat top with more
than a factor of three to spare. The drop is static with ideal supplies
at the twelve taps; dynamic drop is not analysed (integration notes,
section 9).

17. Hierarchy
=============

Flat timing across a hierarchy does not apply, because the block is one
level and its flat timing is its sign-off timing.

18. Four-lane derivative
========================

18.1 Configuration
------------------

The derivative ``llrf_core_l4`` is the same RTL built with four
demodulation lanes, with the ports, clocks, modes, SRAMs, tables and limits
of sections 2 to 17 and an outline of its own. Four lanes give the
statement's rate of one strobe every two cycles (57.5 MS/s) and its table of
2,048 slots in about 2.3 ms. The two-lane block stays as released and is
built from the same sources.

The top module stays ``llrf_core`` in both configurations. The lane count
reaches the default of ``N_LANES`` through the define ``LLRF_N_LANES``,
which the derivative's design file sets to 4, and which is 2 where it is
not defined. The lane field of the ID register (section 5) reads 4, and
this field tells the two cells apart on the chip. The configurations are
listed below.

=================================  ==========================  ================================
Item                               Two-lane block              Four-lane derivative
=================================  ==========================  ================================
Make variable                      ``CONFIG=llrf_core``        ``CONFIG=llrf_core_l4``
Design file                        ``design.json``             ``design_l4.json``
Sign-off configuration             ``signoff/llrf_core.toml``  ``signoff/llrf_core_l4.toml``
Floorplan settings                 ``flow/plan.tcl``           ``flow/plan_l4.tcl``
Build folder                       ``build/llrf_core``         ``build/llrf_core_l4``
Hand-off view names                ``llrf_core.*``             ``llrf_core_l4.*``
Outline                            frozen, section 15.1        section 18.5
=================================  ==========================  ================================

Both configurations make a cell named ``llrf_core`` with different
outlines, pins and supply straps. The derivative's hand-off views carry
``llrf_core_l4`` in their file names and folder, so that chip integration
cannot take the abstract of one for the other.

18.2 Intervals and pipeline
---------------------------

With R = 2 a strobe is accepted every second cycle. The intervals of a
pulse at 115 MHz are listed below.

======================  ========  ==========
Interval                Cycles    Time
======================  ========  ==========
Strobe                  2         17.4 ns
Update, 8 strobes       16        139.1 ns
Slot, 8 updates         128       1.113 us
Pulse of 2,048 slots    262,144   2.280 ms
======================  ========  ==========

The pipeline of section 9.4 does not change with the lane count. Each lane
multiplier takes one channel a cycle, the complex multiplier takes its
eight positions on edges 4 to 11 of every 16-cycle update and the feedback
multipliers are busy on edges 17, 18, 21 and 22. The next window's last
sample is taken on edge 16, so its complex-multiplier inputs start on edge
20, after those of the present update have ended. The loop latency stays
24 edges against the limit of 28. A slot of 128 cycles leaves the
sequencer's prefetch of slot s+1 about 122 cycles, and the learning pass
does not depend on the lane count (section 11).

18.3 Lane map and multiplier order
----------------------------------

Each lane has two places. The map of section 9.2 gives the assignment
below, with all channels and with channels 1, 3, 5 and 7 excluded.

==============================  ========  ========  ========  ========
Channels included               Lane 0    Lane 1    Lane 2    Lane 3
==============================  ========  ========  ========  ========
All eight                       0, 1      2, 3      4, 5      6, 7
0, 2, 4 and 6                   0, 2      4, 6      none      none
==============================  ========  ========  ========  ========

Under the partial mask lanes 2 and 3 have no channel, so their root gates
stay closed from the trigger to the idle word. The complex multiplier
takes place 0 of every lane, then place 1 (section 9.3). The channels in
positions 0 to 7 are listed below.

==============================  ==============================
Channels included               Positions 0 to 7, edges 4 to 11
==============================  ==============================
All eight                       0, 2, 4, 6, 1, 3, 5, 7
0, 2, 4 and 6                   0, 4, -, -, 2, 6, -, -
==============================  ==============================

18.4 Size, clock gates and scan
-------------------------------

The first four-lane synthesis of the present RTL (run L4-S) is compared
below with the statement of work, the plan and the two-lane block. The
synthesized counts are sign-off's, without the twelve macros (the
synthesis statistics give 60,635 with them). The two-lane block placed
1.23 cells for each synthesized one (release 1.1), which gave the
expected placed count of about 74,500. The first full pass (run L4-1)
placed 72,824.

==================================  ==========  ==========  ============  ================
Figure                              Statement   Plan        Two-lane,     Four-lane,
                                                            release 1.1   run L4-S
==================================  ==========  ==========  ============  ================
Synthesized cells                   --          62,000      52,888        60,623
Placed cells                        32,000      76,000      64,986        72,824 (run L4-1)
Flops                               --          --          7,040         7,480
Root clock gates on ``clk``         --          26          24            26
Cells with scan flops, um2          --          --          853,819       944,869
==================================  ==========  ==========  ============  ================

The statement's 32,000 placed cells hold at no lane count, because each
18 by 16 bit multiplier maps to 1,500 to 2,000 cells in a kit without a
full-adder cell (section 1.1). The cell ceiling of the derivative's limits
is twice the statement's 32,000, as for the two-lane block, and is not a
planned size.

Lanes 2 and 3 add 440 flops and two root gates. At the floorplan 7,394 of
the 7,480 flops (98.9%) are behind a clock gate, against the target of 90%,
and the 86 without a gate are those of section 13.2. The eight chains hold
935 flops each, and a load takes 935 x 40 ns = 37.4 us at the shift clock.
The chains are stitched as in section 14, with one change of clock
domain.

18.5 Outline
------------

The outline follows the rule of section 15.1 applied to the first
four-lane synthesis. The floorplan stage of run L4-S measured the areas
below.

=====================================  ====================================
Item                                   Value
=====================================  ====================================
Standard cells with scan flops         944,869 um2
Macros, 12 x 416.64 x 191.34 um        956,639 um2
Core area at 52%                       (944,869 + 956,639) / 0.52 =
                                       3,656,746 um2
=====================================  ====================================

With the core margins of 10.08 um and 11.34 um, the core height h solves::

    1.4 h^2 + 2 (1.4 x 11.34 - 10.08) h = 3,656,746 um2,  h = 1,612.02 um

Rounded to 426 rows and to 4,731 sites, this gives the outline below,
2.9% wider and 2.6% taller than the frozen two-lane die, with 5.6% more
area.

=====================================  ====================================
Item                                   Value
=====================================  ====================================
Die                                    2,291.04 x 1,632.96 um (1.4030:1)
Die area                               3,741,177 um2
Core                                   2,270.88 x 1,610.28 um, from
                                       (10.08, 11.34) to (2,280.96, 1,621.62)
Rows                                   426 rows of 3.78 um, 4,731 sites
Starting utilization                   0.520
=====================================  ====================================

The outline joins the derivative's limits as a goal on ``die_area_um2`` at
its freeze. Until then the project's floorplan check holds it to the rule,
an aspect within 1% of 1.4:1 and a starting utilization of 0.52 +/- 0.01.

18.6 Macro array and logic band
-------------------------------

The array of section 15.2 is centred in the wider core. The macros and
rows lie as below, from the placed floorplan.

===================  ========  ==========================================
Row or column        Size      Position (um)
===================  ========  ==========================================
Columns 0 to 3       416.64    x from 177.54, 654.18, 1,221.06, 1,697.70
Corridors            60, 150   x 594.18 to 654.18, 1,070.82 to 1,221.06,
                     and 60    1,637.70 to 1,697.70
SP row               191.34    y 1,428.84 to 1,620.18
ER row               191.34    y 1,164.24 to 1,355.58
FF row               191.34    y 899.64 to 1,090.98
Channels             73.26     y 1,090.98 to 1,164.24, 1,355.58 to 1,428.84
Logic band           888.30    y 11.34 to 899.64 (235 rows)
===================  ========  ==========================================

The band is 41.6 um taller than the two-lane band and 65.3 um wider, so it
holds 1.99 mm2 of rows up to the FF row's halo, against the two-lane
block's 1.85 mm2.

18.7 Pins and regions
---------------------

The pins keep the order and layers of section 15.4. The 214 south pins
share the core width of 2,270.88 um at 10.61 um. The ADC pins lie from
x = 15.36 to 1,193.28 um, 297 um for each lane's 28 pins, and ``clk`` lies
at x = 1,235.52 um. ``dac_data[0]`` is at 1,257.12 um and ``diag_data[63]``
at 2,275.68 um. The 87 APB pins lie in the centre corridor from x =
1,080.96 to 1,209.60 um, and the 18 test pins on the west edge from the
south core edge to the FF row's halo at y = 889.64 um, 48.79 um apart.

The regions follow the rules of section 15.5. Lane k lies above the pins
of channels 2k and 2k+1, which gives the spans below. The height of each
region is the lane's area at 60% fill over its width.

=========  ============  ======================  =====================
Lane       Channels      ``adc_data`` bits       Span x (um)
=========  ============  ======================  =====================
0          0, 1          0 to 27                 15.36 to 301.92
1          2, 3          28 to 55                312.48 to 599.04
2          4, 5          56 to 83                609.60 to 896.16
3          6, 7          84 to 111               906.72 to 1,193.28
=========  ============  ======================  =====================

``adc_input`` lies along the ADC pins below the lanes, ``cal_vsum`` east of
the ADC pins above ``fb_ctrl``, which lies above the DAC and diagnostic
pins, and the control tier along the north side of the band, as in the
two-lane block. In the derivative's first placement (run L4-P) the
regions came out as below.

==================  ======  ==========================================
Region              Cells   Box (um)
==================  ======  ==========================================
adc_input           952     (15.4, 11.3) to (1,203.8, 31.7)
Lanes 0 to 3        4,033   (x of the span, 31.7) to (x of the span,
                    to      386.9 to 390.0)
                    4,071
fb_ctrl             9,360   (1,246.6, 11.3) to (2,281.0, 217.4)
cal_vsum            7,661   (1,203.8, 217.4) to (1,941.9, 452.1)
Sequencer, ports    2,664   (10.1, 400.0) to (860.4, 839.6)
Registers           3,662   (860.4, 452.1) to (1,431.5, 839.6)
learn_eng           15,894  (1,431.5, 452.1) to (2,281.0, 839.6)
==================  ======  ==========================================

Global placement runs once on the derivative. The second pass that the
two-lane flow runs after the scan chains are stitched, to settle the
port buffers and the scan nets, diverged on this floorplan (GPL-0307)
with and without routability and with a smaller phase coefficient, so
the port buffers stay at their pins for detailed placement to
legalize. Placed timing at the slow corner was +0.15 ns (run L4-P).

18.8 Supply taps
----------------

The grid keeps its layers and pitch (section 16.1). The TopMetal1 straps
keep their centres at x = 20.08 + 37.8k um for VSS and 38.98 + 37.8k um for
VDD. With W = 2,291.04 um and H = 1,632.96 um, the targets lie at x =
381.84, 1,145.52 and 1,909.20 um, and the straps at y = H/4 and 3H/4 less or
plus 15 um. The taps are listed below. The floorplan stage prints them, and
the derivative's sign-off configuration lists them as its power sources.

=====  =================  ==========================
Net    Strap y (um)       Tap x (um)
=====  =================  ==========================
VDD    393.24, 1,209.72   379.18, 1,135.18, 1,891.18
VSS    423.24, 1,239.72   398.08, 1,154.08, 1,910.08
=====  =================  ==========================

The lower straps cross the logic band and the upper ones the ER row.

18.9 Power budget
-----------------

The budget below scales the routed per-unit figures of release 1.1
(``make power-report``, run R1.1-own, with the counted SRAM accesses of
section 13.3) by the activity of each unit at four lanes. A lane still
takes one channel a cycle, so each lane draws about what a two-lane lane
draws, and there are four. The complex multiplier, the feedback unit and
the data path of ``adc_input`` work twice as often, and the sequencer's
SRAM accesses come twice as fast. The clock tree grows with the 440 flops
of lanes 2 and 3. The free-running branch and the APB side do not change.
Under the partial mask two whole lanes and their clock branches stay
gated. The figures are in mW at the typical corner, and the four-lane
columns are estimates.

==========================================  ======  =======  =====  ======  =======  =====
Part                                        Release 1.1             Four lanes, estimate
------------------------------------------  ----------------------  ----------------------
..                                          Flat    Partial  Idle   Flat    Partial  Idle
==========================================  ======  =======  =====  ======  =======  =====
Clock tree, all buffers and delay cells     4.80    3.48     0.69   5.10    3.50     0.69
Top level, port and repair buffers          0.19    0.19     0.15   0.20    0.20     0.15
demod_lane                                  8.00    3.94     0.00   16.00   8.00     0.00
cal_vsum                                    2.59    1.49     0.00   5.20    3.00     0.00
fb_ctrl                                     0.74    0.74     0.00   1.50    1.50     0.00
adc_input                                   0.48    0.34     0.25   0.71    0.43     0.25
tbl_seq, learn_eng, ports, banks, SRAM      0.36    0.36     0.07   0.55    0.55     0.07
apb_regs, host_bridge and cfg_shadow        0.36    0.36     0.36   0.36    0.36     0.36
Root gates and reset release registers      0.08    0.07     0.02   0.10    0.09     0.02
Total                                       17.59   10.95    1.56   29.72   17.63    1.54
Share of flat-top                           100%    62.3%    8.9%   100%    59.3%    5.2%
==========================================  ======  =======  =====  ======  =======  =====

Partial load keeps about 6 points to the limit of 65%, because the lanes
and the complex multiplier, which the mask halves, carry 71% of flat-top.
Idle falls to about 60% of release 1.1's share, because flat-top rises by
about 70% while idle power stays near 1.55 mW.

The static drop scales with power. Release 1.1's ``ir-windows`` gives
0.48% (VDD) at its flat-top of 17.54 mW, or 0.60% at 1.25 times flat top,
so a flat top of 29.7 mW gives about 0.81%, or 1.0% at 1.25 times, against
the limit of 2%.

18.10 Status
------------

The derivative is not signed off. Its first full pass (run L4-1), its
rebuild with the clock-tree split (run L4-3) and what they leave open are
recorded in the run records "four-lane derivative, first full pass" and
"four-lane closure, extra testbench and both configurations" and in the
README. The derivative is frozen
with that pass, with the outline of section 18.5, which is to join its
limits as a goal on ``die_area_um2``.

19. Electrical and timing margins
=================================

19.1 Targets
------------

Both configurations hold the margins below at sign-off, at every corner
and in both modes. The slew limit is the kit's ``max_transition`` of
2.507 ns, and each load limit is the ``max_capacitance`` of the driving
pin in its Liberty view (64 fF for an SRAM output, 300 fF for
``sg13g2_sdfrbpq_1``, 600 fF for ``sg13g2_buf_2``). The port-register
skew bounds are those of the sign-off command.

==============================  =========================  =======================
Figure                          Bound                      Target
==============================  =========================  =======================
Worst load                      pin's Liberty limit        at most 90% of it
Worst slew                      2.507 ns                   at most 2.256 ns
Port-register skew, ``clk``     0.5 ns                     at most 0.45 ns
Port-register skew, ``pclk``    0.6 ns                     at most 0.54 ns
Port-register skew, shift       1.2 ns                     at most 1.08 ns
Setup, ``func``, slow corner    0                          at least +0.15 ns
Hold, both modes                0                          at least +0.02 ns
==============================  =========================  =======================

19.2 Repair margins
-------------------

Placement, the clock tree, global route and the first repair on the
detailed route's global routes use margins of 25% on slew and load, on
the flow's own estimates. The routed ECO repairs on the sign-off
command's own extraction at the slow corner (maximum RC), in two rounds,
and the nets that a round changes are routed again after its repair.

The ECO's electrical repair aims at 80% of every limit (a margin of 20%).
The remaining 10 points up to the target cover what the incremental
route adds to a changed net. Any driver that stays over 80% of a limit
after that repair, because it is a register, a macro output or a cell
without a stronger size, gets a ``sg13g2_buf_8`` at its output pin,
which takes over every load of the net. Registers are not resized
after the clock tree. ``sg13g2_sdfrbpq_2`` is 0.48 um wider than
``sg13g2_sdfrbpq_1``, so a resized register moves in legalization and
its clock net is routed again.

19.3 Port buffer trees
----------------------

An input under case analysis gets no buffer from the flow's port
buffering, and ``test_mode`` reaches the reset multiplexers of every
unit across the die. The ECO gives it a ``sg13g2_buf_8`` at its pin, a
trunk to branch buffers (``sg13g2_buf_8``) at the centre of at most
eight units each, and one ``sg13g2_buf_2`` among each unit's loads. The
units are halved along the wider side of their spread until each branch
holds eight or fewer. With every unit on the trunk, the four-lane trunk
carried 29 unit buffers and 113 antenna diodes at 2.668 ns of slew (run
L4-3), and the two-lane one read 2.304 ns in release 1.1.
