.. ---------------------------------------------------------------------------
.. interface.rst   llrf_core ports, registers and request ordering
.. ---------------------------------------------------------------------------

=====================
llrf_core interface
=====================

1. Design
=========

``llrf_core`` meets the converter interface and the timing receiver on its
south edge, on the core clock ``clk``, and the host bridge on its north
edge, on the APB clock ``pclk``. The two clocks are asynchronous. The
arithmetic of the loop and of the learning pass is defined in *llrf_core
vector-sum field controller* (the specification), section 4. The sizes,
timing and placement behind the figures below are derived there as well.

1.1 Terms
---------

The terms below are used throughout.

=====================  =====================================================================
Term                   Meaning
=====================  =====================================================================
R                      rated strobe interval, ceil(8/N_LANES) cycles: 2, 3 or 4
Edge e of window n     rising edge of ``clk`` e cycles after edge 0, the edge that samples
                       ``adc_valid`` with the last (position 7) strobe of window n
Update n               the result of window n of a pulse, n = 0 to 8L-1
Slot s                 updates 8s to 8s+7
D(n)                   rising edge of ``clk`` after which ``diag_valid`` is 1 for update n,
                       edge 16 of window n. A ``pclk`` edge is before or after D(n) by its
                       time against that edge.
Pulse end              edge that loads the idle word after the last update, edge 24 + 8R of
                       window 8L-1 (section 3.3)
Core edge k            k-th rising edge of ``clk`` of a core reset release, edge 1 being the
                       first at which the core's reset synchronizer takes ``rst_n`` high. It
                       comes within one ``clk`` period after ``rst_n`` rises, or one period
                       later when ``rst_n`` rises within that flop's recovery window.
Release edge           edge at which a domain leaves reset: core edge 3 for the core, and
                       the second rising edge of ``pclk`` after ``presetn`` rises for the
                       APB side. The first cycle after a reset is the edge after it, core
                       edge 4 for the core.
Wait state             a ``pclk`` cycle of the access phase with ``apb_pready`` = 0
Handshake              the commit handshake of a commit, learning start or reload, from the
                       rise of its request until request and acknowledge are idle again
Trigger edge           rising edge of ``clk`` after the edge that samples ``trig_pulse`` = 1,
                       at which the core acts on that trigger
Copy edge              edge at which a commit, learning start or reload loads the shadow
Count edge             copy edge + 3, at which the copy counts if its request is still
                       asserted
=====================  =====================================================================

2. Ports
========

The ports are listed below. Every output comes straight from a register.
Budgets are the largest external delays against the clock of the port,
counted from the mean arrival of that clock at the block's registers. The
smallest external delay is 0 ns for every port. Inputs are driven by
``sg13g2_buf_4``, and outputs carry 20 fF on the south edge and 10 fF
elsewhere.

============  ===  =====  =====  =====  ============  =================================================
Port          Dir  Width  Clock  Edge   Budget        Function
============  ===  =====  =====  =====  ============  =================================================
clk           in   1      none   south  none          core clock, 115 MHz
rst_n         in   1      none   south  max 8.0 ns    core reset, asynchronous, active low
adc_data      in   112    clk    south  in 3.5 ns     channel k in bits 14k+13 to 14k
adc_valid     in   1      clk    south  in 3.5 ns     strobe, one cycle a sample set
trig_pulse    in   1      clk    south  in 4.7 ns     pulse trigger
dac_data      out  32     clk    south  out 3.5 ns    drive word at every edge, Q in 31:16, I in 15:0
dac_valid     out  1      clk    south  out 3.5 ns    drive active, a level (section 3.3)
diag_data     out  64     clk    south  out 4.3 ns    EQ, EI, VQ, VI from the top, 16 bits each
diag_valid    out  1      clk    south  out 4.3 ns    one cycle with each diagnostic word
pclk          in   1      none   north  none          APB clock, 50 MHz
presetn       in   1      none   north  max 8.0 ns    APB reset, asynchronous, active low
apb_paddr     in   16     pclk   north  in 9.0 ns     byte address
apb_psel      in   1      pclk   north  in 9.0 ns     select
apb_penable   in   1      pclk   north  in 9.0 ns     access phase
apb_pwrite    in   1      pclk   north  in 9.0 ns     write
apb_pwdata    in   32     pclk   north  in 9.0 ns     write data
apb_prdata    out  32     pclk   north  out 9.0 ns    read data
apb_pready    out  1      pclk   north  out 9.0 ns    transfer ends
apb_pslverr   out  1      pclk   north  out 9.0 ns    transfer refused
test_mode     in   1      none   west   in 2.0 ns     reset bypass, 0 in operation
scan_en       in   1      shift  west   in 2.0 ns     scan shift and clock-gate test enable
scan_in       in   8      shift  west   in 2.0 ns     chain inputs
scan_out      out  8      shift  west   out 2.0 ns    chain outputs
============  ===  =====  =====  =====  ============  =================================================

The reset inputs are bounded at 8.0 ns by ``set_max_delay`` and have no
hold requirement. In the ``scan_shift`` mode every port has a budget of
10 ns each way against the 25 MHz shift clock, and ``clk`` and ``pclk``
carry that clock. In operation ``test_mode`` and ``scan_en`` are held at 0.

A core reset clears ``dac_data``, ``dac_valid``, ``diag_data`` and
``diag_valid`` as ``rst_n`` falls, without waiting for a ``clk`` edge, and
they stay 0 until a pulse drives them. After an APB reset ``apb_prdata``,
``apb_pready`` and ``apb_pslverr`` are 0. ``scan_out`` is 0 until scan
insertion and then carries the last flop of each chain.

3. Converter side
=================

3.1 Strobes and window position
-------------------------------

``adc_data`` and ``adc_valid`` are sampled on every rising edge of ``clk``.
A cycle with ``adc_valid`` = 1 is a strobe and carries one 14-bit two's
complement sample of every channel. A strobe is accepted when at least R
cycles have passed since the previous accepted strobe, and the first strobe
after the core leaves reset is accepted. An earlier strobe is ignored, is
not counted and sets ``EVENTS.STROBE_FAST``. ``adc_data`` is read only with
an accepted strobe of a window of a pulse.

Each accepted strobe has a window position p, the number of strobes
accepted before it since the core left reset, modulo 8. The first accepted
strobe after a core reset therefore has position 0. Strobes are counted in
and between pulses and during the learning pass.

3.2 Trigger
-----------

Every rising edge of ``clk`` at which ``trig_pulse`` is 1 is one trigger,
and the core acts on it at its trigger edge. A trigger is accepted at its
trigger edge when the core is out of reset, the configuration is valid, and
no pulse, learning pass or configuration copy is in progress. A pulse is in
progress up to and including its pulse end, and a learning pass from the
pulse end, or from the edge after the count edge of a LEARN_START, up to
and including the edge 2L + 29 cycles later. A trigger whose trigger edge
falls after a copy edge and up to the count edge of that copy is held
instead, if it is the first such trigger of the copy. The held trigger is
accepted at the count edge when the copy counts as a commit without
LEARN_START, and the pulse then uses the new shadow. Otherwise it is
ignored at the edge where the copy ends (section 8.4). Every other
trigger is ignored and sets ``EVENTS.TRIG_IGNORED``, except during a core
reset, when it is ignored without an event. A level held for k cycles is k
triggers, each handled as above, so a level that outlasts a pulse and its
learning pass starts another pulse.

3.3 Pulse timing
----------------

An accepted trigger latches L = ``PULSE_LEN`` + 1 from the shadow at the
edge where it is accepted, for the pulse and its learning pass. Window 0
begins with the first accepted strobe of position 0 sampled at or after
that edge, and the pulse has 8L windows. A pulse advances only with accepted strobes. The
events of update n are given below in edges of window n.

=======================  ==============================================================
Time                     Event
=======================  ==============================================================
after edge 16            ``diag_data`` takes the word of update n, and ``diag_valid``
                         is 1 for one cycle
after edge 24            ``dac_data`` takes the drive word of update n, and
                         ``dac_valid`` rises to 1 with the word of update 0
after edge 16            SP[s+2] and FF[s+2] are read, at edge 19 in the macros
                         (n = 8s+7). SP and FF of slots 0 and 1 are read at edges
                         3 and 4 after the edge that accepts the trigger.
after edge 16            ER[s] is written, at edge 19 in the macro (n = 8s+7)
after edge 24 + 8R       the idle word is loaded (``dac_data`` and ``dac_valid`` 0)
                         and the integrator cleared (n = 8L-1). This edge is the
                         pulse end.
=======================  ==============================================================

The loop latency, from edge 0 to the drive word, is 24 cycles for every
lane count and channel mask, against the limit of 28.

``dac_data`` is the drive word at every rising edge of ``clk``, and the
converter interface takes it in every cycle. ``dac_valid`` is a level that
marks the drive active. It is 1 exactly while the drive words of a pulse
are out, from the edge that loads the word of update 0 to the edge that
loads the idle word, and in that time ``dac_data`` holds each word until
the next update. Whenever ``dac_valid`` is 0, ``dac_data`` is 0. This holds
during and after a core reset too, which clears both asynchronously.

At the pulse end ``PULSE_COUNT`` counts the pulse. If ``LEARN_EN`` is 1 in
the configuration in use, the learning pass begins at the same edge, and
``dac_data`` and ``dac_valid`` stay 0 during it. The pass engine runs for
2L + 27 cycles, the figure that ``PASS_CYCLES`` takes, from the edge after
the pulse end. The core is idle again 2L + 29 edges after the pulse end,
and the first trigger edge at which it can accept a trigger is the one
after that (4,125 and 4,126 edges for L = 2,048). Without a pass the first
such trigger edge is the one after the pulse end.

3.4 Drive and diagnostic words
------------------------------

The words are formed as the specification, sections 4.5 and 4.6, defines.

============  =======  ====================================================
Port          Bits     Content
============  =======  ====================================================
dac_data      31:16    DQ, 16-bit two's complement
dac_data      15:0     DI
diag_data     63:48    EQ >>> 2
diag_data     47:32    EI >>> 2
diag_data     31:16    VQ >>> 2
diag_data     15:0     VI >>> 2
============  =======  ====================================================

Outside the drive words of a pulse ``dac_data`` and ``dac_valid`` are 0,
``diag_data`` keeps the last word and ``diag_valid`` is 0.

4. APB port
===========

4.1 Transfers
-------------

The port follows AMBA APB with ``apb_pready`` and ``apb_pslverr``. A
transfer has a setup phase (``apb_psel`` = 1, ``apb_penable`` = 0) and an
access phase (``apb_penable`` = 1), which ends on the ``pclk`` edge at which
``apb_pready`` is 1. Every access is a 32-bit word, and ``apb_paddr[1:0]`` is
ignored. ``apb_prdata`` is valid on that edge for a read, and is 0 for a
read that ends with ``apb_pslverr``. ``apb_pslverr`` is valid only on that
edge.

4.2 Wait states
---------------

The wait states of each kind of access are listed below. A register access
is decided on the edge that ends its setup phase, so it has no wait state
unless it is held. A handshake lasts at most 24 ``pclk`` cycles when
neither domain is reset.

============================================================  ==============================================
Access                                                        Wait states
============================================================  ==============================================
Read of any offset outside the table windows                  none
Write of a read-only or unlisted offset                       none
Write of CMD without COMMIT or LEARN_START                    none
Write of CTRL or a configuration register                     none, or while a handshake is in progress,
                                                              up to the edge after the one at which it ends
Write of CMD with COMMIT or LEARN_START                       at most 16, counted from the end of any
                                                              handshake in progress or of a reload that is
                                                              due
Table access                                                  at most 16
Table access to FF or ER while a learning pass runs           until the pass ends, then at most 16
============================================================  ==============================================

A table access, commit or snapshot register access while the APB side sees
the core in reset ends without a wait state. A transfer that is still open
when an APB reset ends is decided on the first edge after the release edge.
The longest stall is a table access to FF or ER during a pass over 2,048
slots, 4,125 core cycles (35.9 us, about 1,800 ``pclk`` cycles).

4.3 Errors
----------

A transfer ends with ``apb_pslverr`` = 1 in the cases below, and otherwise
with 0.

==========================================================  =============================================
Access                                                      Case
==========================================================  =============================================
Any access to an unlisted offset                            always, reads return 0
CMD write with COMMIT or LEARN_START                        refused (section 6)
Table access                                                core in reset, or enters reset before the
                                                            access is done (section 9.4)
Access to EVENTS, PASS_CYCLES or PULSE_COUNT                core in reset, reads return 0
==========================================================  =============================================

A write of a read-only register (ID, STATUS, EVENTS, PASS_CYCLES,
PULSE_COUNT) is ignored and ends without an error, apart from the case
above. CMD reads 0.

5. Registers
============

5.1 Map
-------

The registers are listed below with their implemented bits and their reset
values after an APB reset. Offsets 0x01C, 0x054 to 0x05C, 0x0A0 to 0x1FFC
and 0x8000 to 0xFFFC are not listed.

=================  =============  ==========  ======  ==============
Offset             Name           Bits        Access  Reset
=================  =============  ==========  ======  ==============
0x000              ID             31:8, 3:0   RO      0x4C4C_010N
0x004              CTRL           0           RW      0x0000_0000
0x008              CMD            1:0         WO      0x0000_0000
0x00C              STATUS         4:0         RO      0x0000_0000
0x010              EVENTS         3:0         RO      0x0000_0000
0x014              PASS_CYCLES    15:0        RO      0x0000_0000
0x018              PULSE_COUNT    15:0        RO      0x0000_0000
0x020              PULSE_LEN      10:0        RW      0x0000_0000
0x024              CHAN_MASK      7:0         RW      0x0000_00FF
0x028              KP             15:0        RW      0x0000_0000
0x02C              KI             15:0        RW      0x0000_0000
0x030              INT_LIMIT      16:0        RW      0x0000_0000
0x034              MIMO_11        15:0        RW      0x0000_4000
0x038              MIMO_12        15:0        RW      0x0000_0000
0x03C              MIMO_21        15:0        RW      0x0000_0000
0x040              MIMO_22        15:0        RW      0x0000_4000
0x044              LEARN_ADV      4:0         RW      0x0000_0000
0x048              LEARN_GAIN     31:0        RW      0x0000_0000
0x04C              FIR_H01        31:0        RW      0x0000_0000
0x050              FIR_H23        31:0        RW      0x0000_0000
0x060 to 0x07C     DEMOD_COEF[p]  31:0        RW      0x0000_0000
0x080 to 0x09C     CAL_GAIN[k]    31:0        RW      0x0000_0000
0x2000 to 0x3FFC   SP[s]          31:0        RW      not reset
0x4000 to 0x5FFC   FF[s]          31:0        RW      not reset
0x6000 to 0x7FFC   ER[s]          31:0        RW      not reset
=================  =============  ==========  ======  ==============

N in the ID value is ``N_LANES``. The block is built with two lanes, so ID
reads 0x4C4C_0102 and R is 4.

5.2 Fields
----------

The fields are listed below. Bits that are not listed read 0 and ignore
writes. Signed fields are two's complement, and the fraction column gives
the binary point.

=============  =====  ================  ========  ========  ====================================================
Register       Bits   Field             Type      Fraction  Meaning
=============  =====  ================  ========  ========  ====================================================
ID             31:16  ID_CODE           constant  0         0x4C4C
ID             15:8   VERSION           constant  0         0x01
ID             3:0    N_LANES           constant  0         demodulation lanes, 2 to 4
CTRL           0      LEARN_EN          bit                 learning pass after every pulse
CMD            0      COMMIT            bit                 copy the configuration into the shadow
CMD            1      LEARN_START       bit                 copy, then a learning pass over PULSE_LEN + 1 slots
STATUS         0      CFG_VALID         bit                 the core's configuration is valid
STATUS         1      CORE_RESET        bit                 the core is in reset
STATUS         2      PULSE_ACTIVE      bit                 from an accepted trigger to the pulse end
STATUS         3      LEARN_ACTIVE      bit                 a learning pass runs
STATUS         4      HANDSHAKE_BUSY    bit                 a handshake is in progress
EVENTS         0      TRIG_IGNORED      sticky              a trigger was ignored
EVENTS         1      STROBE_FAST       sticky              a strobe came before R cycles
EVENTS         2      INT_SAT           sticky              the integrator sum lay beyond +-LIM x 64
EVENTS         3      DRIVE_SAT         sticky              a drive sum lay outside the 16-bit range
PASS_CYCLES    15:0   PASS_CYCLES       unsigned  0         core cycles of the last learning pass
PULSE_COUNT    15:0   PULSE_COUNT       unsigned  0         pulses ended since the core reset, modulo 65,536
PULSE_LEN      10:0   PULSE_LEN         unsigned  0         L - 1, so L is 1 to 2,048
CHAN_MASK      7:0    CHAN_MASK         bits                channel k in the vector sum when bit k is 1
KP             15:0   KP                signed    12        proportional gain
KI             15:0   KI                signed    12        integral gain
INT_LIMIT      16:0   LIM               unsigned  0         integrator limit, N within +-LIM x 64
MIMO_11        15:0   M11               signed    14        MIMO matrix, 1.0 is 0x4000
MIMO_12        15:0   M12               signed    14
MIMO_21        15:0   M21               signed    14
MIMO_22        15:0   M22               signed    14
LEARN_ADV      4:0    d                 unsigned  0         advance of the learning filter, 0 to 31 slots
LEARN_GAIN     15:0   LR                signed    15        learning gain, real part
LEARN_GAIN     31:16  LI                signed    15        learning gain, imaginary part
FIR_H01        15:0   H0                signed    15        centre tap
FIR_H01        31:16  H1                signed    15        taps at distance 1
FIR_H23        15:0   H2                signed    15        taps at distance 2
FIR_H23        31:16  H3                signed    15        taps at distance 3
DEMOD_COEF[p]  15:0   C[p]              signed    14        cosine coefficient of position p = (offset-0x60)/4
DEMOD_COEF[p]  31:16  S[p]              signed    14        sine coefficient of position p
CAL_GAIN[k]    15:0   GR_k              signed    14        calibration gain of channel k = (offset-0x80)/4,
                                                            real part, 1.0 is 0x4000
CAL_GAIN[k]    31:16  GI_k              signed    14        imaginary part
=============  =====  ================  ========  ========  ====================================================

5.3 Register behaviour
----------------------

CTRL and the registers from 0x020 to 0x09C are the APB copy of the
configuration. A write changes only the APB copy, a read returns it, and
the core uses the shadow, which an accepted commit loads as a whole.
Reads have no side effect. A write of CMD with COMMIT or LEARN_START starts
the commit of section 6, and with both bits set it acts as LEARN_START.

STATUS is read without waiting. Each bit is a register on ``pclk``, and a
read returns it as it was up to the ``pclk`` edge that ends the setup phase.
A table, snapshot or commit access sees the core in reset or out of it by
the value of CORE_RESET at the edge at which it is decided, which is the
edge that ends its setup phase, or a later edge while it is held. The bits
follow the core as below.

==================  ==========================================================================
Bit                 Timing
==================  ==========================================================================
CORE_RESET          set on the second ``pclk`` edge after ``rst_n`` falls, and cleared on the
                    second ``pclk`` edge after core edge 4, each one edge later when the
                    first flop of its synchronizer resolves late
HANDSHAKE_BUSY      current, from the APB side
CFG_VALID           follows the core within three ``pclk`` edges
PULSE_ACTIVE        follows the core within three ``pclk`` edges. In the core it is 1 from the
                    edge that accepts a trigger to the pulse end.
LEARN_ACTIVE        follows the core within three ``pclk`` edges. In the core it is 1 from the
                    pulse end, or from the edge after the count edge of a LEARN_START, for
                    2L + 29 cycles.
==================  ==========================================================================

EVENTS, PASS_CYCLES and PULSE_COUNT are snapshots of the core, at most 32
``pclk`` cycles old at the edge that ends the read's setup phase. The snapshot reads 0 while the APB side sees the core
in reset and after an APB reset, until the first snapshot taken after it.
EVENTS bits are set by the core and cleared by a core reset and by every
accepted commit, never by a write. The commit clears them on the edge after
its count edge, and keeps an event whose strobe or trigger is sampled at
the count edge or later. ``TRIG_IGNORED`` also stays set through that clear
for a trigger ignored at or after the copy edge, and the reload after a
core reset clears nothing. Because the snapshot lags the core, EVENTS can
still read the bits from before the clear for up to 32 ``pclk`` cycles
after the commit's transfer ends. PASS_CYCLES is loaded at the end of every
learning pass with the number of core cycles in which the pass engine ran,
2L + 27, and a core reset clears it. PULSE_COUNT counts at every pulse end,
and a core reset clears it.

6. Configuration commit
=======================

A write of CMD with COMMIT or LEARN_START waits for a handshake in
progress, then raises the commit request. The core answers it as below,
and the access ends with the answer.

=============================================  =================================================  ===========
Core when the request arrives                  Outcome                                            pslverr
=============================================  =================================================  ===========
Out of reset, no pulse and no learning pass    the shadow is loaded at the copy edge, the         0
                                               configuration becomes valid at the count edge,
                                               and EVENTS are cleared on the edge after it.
                                               With LEARN_START a pass over PULSE_LEN + 1 slots
                                               starts on that edge, whatever LEARN_EN holds.
Pulse running, up to its end                   refused, shadow and validity unchanged             1
Learning pass running                          refused, shadow and validity unchanged             1
Trigger accepted at the edge that would be     refused, shadow and validity unchanged             1
the copy edge
In reset, or entering reset before the answer  ended by the APB side, no copy (section 9.4)       1
=============================================  =================================================  ===========

The configuration is invalid from the copy edge until the copy counts. A
copy counts when the request is still asserted at the count edge, three
core cycles after the copy edge. A copy whose request drops before (after
an APB reset) does not count and leaves the configuration invalid. The
reload after a core reset (section 9.1) copies the APB registers in the
same way but leaves the configuration invalid even when it counts.

The first trigger whose trigger edge falls after the copy edge and up to
the count edge is held. If the copy counts as a commit without
LEARN_START, the held trigger is accepted at the count edge and its pulse
runs with the new shadow, L included. In every other case (the copy does
not count, it is the reload, or it carries LEARN_START and the pass starts)
the held trigger is ignored at the edge where the copy ends and sets
``TRIG_IGNORED``. Further triggers during the same copy are ignored with
``TRIG_IGNORED``. After a LEARN_START the pass runs from the edge after the
count edge, so a trigger whose trigger edge is that edge is ignored with
``TRIG_IGNORED`` as during any pass. After a plain commit the normal rule
of section 3.2 applies from that edge on. A commit is never held for a
pulse or a pass.

7. Table windows
================

Each table has a window of 2,048 words. Word s is at the offsets below and
holds Q in bits 31:16 and I in bits 15:0, both 16-bit two's complement.

=====  ==================  =====================
Table  Word s at           Range
=====  ==================  =====================
SP     0x2000 + 4s         0x2000 to 0x3FFC
FF     0x4000 + 4s         0x4000 to 0x5FFC
ER     0x6000 + 4s         0x6000 to 0x7FFC
=====  ==================  =====================

A read returns the whole word and a write writes the whole word. An access
waits until the core has done it (section 4.2). Table contents are not
reset.

An APB reset keeps the tables. A table write whose transfer the APB reset
ends is either done whole or not done, and no other word changes. If the
core has taken it while a learning pass holds the table, it is done when
the pass ends, ahead of any later table access.

A core reset leaves all three tables undefined. The reset is asynchronous,
so it can cut a write of the learning pass to FF or of the sequencer to ER
inside the setup window of the memory, which may corrupt the word being
written or another word of the same macro, and a pass cut short leaves FF
partly updated. After a core reset the host must rewrite SP and FF, and
load a calibration for the new window position, before the commit that
allows triggers again. ER is undefined until a pulse or the host writes
it, so a learning start before the first pulse must follow a rewrite of
ER.

8. Requests that meet
=====================

8.1 Tables
----------

Each table grants the sequencer first, then the learning engine, then the
host, one access a cycle. From the ports this gives the outcomes below for
slot s of a running pulse or for a learning pass. An access to another word
than the one named only waits its turn. Where an outcome says either, the
order is free and the word is the old or the new one whole, never a mix.
The prefetch of slot s reads SP and FF together at edge 19 of window 8s-9,
after the last update of slot s-2, and those of slots 0 and 1 are read at
edges 3 and 4 after the edge that accepts the trigger (section 3.3).

=======  ==========================  ===============  ==========================================================
Table    Against                     Host access      Outcome
=======  ==========================  ===============  ==========================================================
SP, FF   prefetch of slot s >= 2     write of s       used by the pulse if the access ends before D(8s-9), and
                                                      not used by this pulse if its setup phase ends after
                                                      D(8s-9). Otherwise either.
SP, FF   prefetch of slot 0 or 1     write of s       used by the pulse if the access ends before the edge that
                                                      accepts the trigger, and not used by this pulse if its
                                                      setup phase ends after that edge. Otherwise either.
SP, FF   prefetch                    read             returns the table word, which a prefetch does not change
ER       error write of slot s       write of s       the sequencer's word stands if the access ends before
                                                      D(8s+7), and the host's word if its setup phase ends
                                                      after D(8s+7). Otherwise either.
ER       error write of slot s       read of s        the old word if the access ends before D(8s+7), and the
                                                      new word if its setup phase ends after D(8s+7).
                                                      Otherwise either.
FF, ER   learning pass after a       read or write    done before the pass if the access ends before the pulse
         pulse                                        end. Held until the pass ends if its setup phase ends
                                                      after the pulse end. Otherwise either.
FF, ER   learning pass after a       read or write    held until the pass ends, or done at once if the pass
         LEARN_START                                  has already ended
FF, ER   learning pass               held access      a write lands after the pass's update of that word, and a
                                                      read returns the word after the pass. The pass reads ER
                                                      as it was at its start.
SP       learning pass               read or write    done at once
=======  ==========================  ===============  ==========================================================

8.2 Commit and learning start
-----------------------------

A CMD write with COMMIT or LEARN_START during a pulse or a learning pass is
refused and ends with ``apb_pslverr`` = 1. The same holds during a core
reset, as section 6 gives. The pulse includes the cycles after its last
update until the idle word is loaded and ER[L-1] is written, and a pass
that follows a pulse starts at the pulse end, so a commit at that moment is
refused either way. A trigger and the commit request that reach the core in
the same cycle never both take effect. The trigger is
accepted and the commit refused. Seen from the ports, where the two cannot
be aligned to a cycle, the order is free. A trigger that comes after the
copy edge is held or ignored as section 6 gives, and never refuses the
commit. A commit that meets the reload after a core reset waits for it and
then makes its own handshake.

8.3 Configuration writes
------------------------

A write of CTRL or of a configuration register waits while a handshake is
in progress, so that the copy sees the register as it was before the write.
The write then lands in the APB copy and reaches the shadow with the next
accepted commit. Writes during a pulse or a learning pass are done at once
and do not change the running pulse or pass.

8.4 Triggers
------------

A trigger during a pulse (up to its end) or during a learning pass is
ignored and sets ``EVENTS.TRIG_IGNORED``, and the running pulse or pass
goes on unchanged. A trigger while the configuration is invalid is ignored
in the same way, except during a copy. During a copy the triggers are
handled as listed below, with the edges counted from the copy edge C.

==========================  =================================  =================================================
Trigger edge                Copy                               Outcome
==========================  =================================  =================================================
C                           any, configuration valid           accepted with the old shadow, commit refused
C                           any, configuration invalid         ignored with ``TRIG_IGNORED``, the copy goes on
C+1 to C+3, first           commit without LEARN_START,        held, accepted at C+3 with the new shadow
                            counts
C+1 to C+3, first           commit with LEARN_START, counts    ignored at C+3 with ``TRIG_IGNORED``, the pass
                                                               starts at C+4
C+1 to C+3, first           reload after a core reset          ignored at C+3 with ``TRIG_IGNORED``
C+1 to D, first             request drops, copy ends at edge   ignored at D with ``TRIG_IGNORED``
                            D <= C+3
C+1 to C+3, later ones      any                                ignored with ``TRIG_IGNORED``
C+4                         commit with LEARN_START, counts    ignored with ``TRIG_IGNORED``, the pass runs
C+4                         commit without LEARN_START,        accepted if no trigger was held, otherwise
                            counts                             ignored with ``TRIG_IGNORED`` (pulse running)
==========================  =================================  =================================================

In each of these cases ``TRIG_IGNORED`` stays set after the commit's clear
of EVENTS at C+4.

8.5 Strobes
-----------

A strobe that comes fewer than R cycles after the previous accepted strobe
is ignored, is not counted in the window position and sets
``EVENTS.STROBE_FAST``, in and between pulses. A pulse continues with the
next accepted strobe.

9. Resets
=========

9.1 Core reset
--------------

``rst_n`` = 0 puts the core in reset at once, and the core leaves it at its
release edge, core edge 3. Core edge 4 is the first edge at which it takes
strobes and triggers. It takes commit, table and snapshot requests once the
APB side has acknowledged the reset (section 9.4). The reset ends any pulse
or learning pass, drives ``dac_data``, ``dac_valid``, ``diag_data`` and
``diag_valid`` to 0, clears EVENTS, PASS_CYCLES and PULSE_COUNT, restarts
the window position and marks the configuration invalid. The APB registers
are kept, and the tables are left undefined (section 7).

Because the window position restarts at 0, the calibration and
demodulation coefficients in use before the reset no longer match the
cavity phase. When the core leaves reset it asks for a reload. Once the APB
side sees the core out of reset (``STATUS.CORE_RESET`` reads 0), it copies
its registers into the shadow through a handshake, during which
configuration writes wait. The reload leaves the configuration invalid
(``STATUS.CFG_VALID`` reads 0), so triggers are ignored with
``TRIG_IGNORED`` until the host's next accepted commit. After every core
reset the host must therefore rewrite the tables and the calibration and
then commit. If the APB side is in reset when the core leaves reset, the
reload waits for its release edge and copies the APB registers with their
reset values.

9.2 APB reset
-------------

``presetn`` = 0 puts the APB side in reset at once, and it leaves it at its
release edge. The reset returns the APB registers to their reset values and
ends any transfer in progress without ``apb_pready``. The running pulse,
learning pass and shadow are kept. A copy whose request drops before it
counts leaves the configuration invalid, and triggers are refused until the
next accepted commit. A copy that has counted stands, so the shadow may then
differ from the reset APB registers. A table write whose transfer the reset
ends may be done or not. A table read that it ends has no effect. No
commit, reload or table handshake starts before the fifth ``pclk`` edge
after the release edge, so that an acknowledge still owed to a request that
the reset ended has returned to 0 first. Request and acknowledge pairs
return to idle without a false transfer. Once the core has taken requests
after its last reset, an APB reset does not change when it takes them. An
APB reset that falls while the core still waits for the acknowledge of a
core reset (section 9.4) lowers that acknowledge too, so the core can take
requests sooner. The APB reset drops every request at the same time, and
the core sees them low by the time it acts on the low acknowledge, so no
request raised before the core reset is taken in this case either.

9.3 Accesses during and after a reset
-------------------------------------

The outcome of each request during a reset and in the first cycle after
the release edge is listed below. On the core side the first cycle after a
reset is core edge 4, the edge after the release edge. A strobe or trigger
sampled at core edge 3 or earlier is ignored. On the APB side the first cycle
after an APB reset is the setup phase at the edge after the release edge,
and a transfer that is still open then is handled from that edge.

======================  ============================  ==============================  ================  ===================
Request                 During core reset             After core reset                During APB reset  After APB reset
======================  ============================  ==============================  ================  ===================
Strobe                  ignored, no event             accepted, position 0            unaffected        unaffected
Trigger                 ignored, no event             ignored with TRIG_IGNORED       unaffected        unaffected
                                                      until the next accepted
                                                      commit
Configuration write     done, part of the reload      done and part of the reload     not answered      done
                                                      if the reload has not begun,
                                                      else waits until it is done
Register read           done                          done                            not answered      done
CMD write               pslverr                       pslverr while CORE_RESET        not answered      waits for any
                                                      reads 1, then waits for the                       handshake, then
                                                      reload and is answered                            is answered
STATUS read             done, CORE_RESET = 1          done, CORE_RESET cleared on     not answered      done, bits follow
                                                      the second or third ``pclk``                      the core within
                                                      edge after core edge 4                            three edges
Snapshot register read  pslverr, reads 0              pslverr while CORE_RESET        not answered      done, 0 until the
                                                      reads 1, then 0 until the                         first snapshot
                                                      first snapshot
Table access            pslverr                       pslverr while CORE_RESET        not answered      done
                                                      reads 1, then done
======================  ============================  ==============================  ================  ===================

The snapshot registers are EVENTS, PASS_CYCLES and PULSE_COUNT. A core
reset and an APB reset each act alone as above. The port of the domain in
reset accepts no transfer, and ``apb_pready`` stays 0 while the APB side is
in reset.

9.4 Requests at the start of a core reset
-----------------------------------------

A table access or commit whose request the APB side raised before it saw
the core reset is never done by the core after the reset. This covers a
request raised before ``rst_n`` fell, and one whose setup phase ends after
``rst_n`` fell, up to the ``pclk`` edge at which CORE_RESET is set. The
transfer ends with ``apb_pslverr``, which rises together with ``apb_pready``
on the first ``pclk`` edge after CORE_RESET is set, 40 to 60 ns after
``rst_n`` falls, or up to 80 ns when the first flop of the flag's
synchronizer resolves late. The core does not acknowledge such a request, so
no later transfer is ended by it. CFG_VALID reads 0 from the second ``pclk``
edge after ``rst_n`` falls, or the third when the first flop of its
synchronizer resolves late, and stays 0 through the reload until the next
accepted commit. A table write that the core had begun before
``rst_n`` fell may or may not be done, and the tables are undefined after the
reset in any case. A transfer that the core had answered before ``rst_n``
fell ends with that answer or with ``apb_pslverr``, and a commit that ends
without ``apb_pslverr`` in this way still leaves CFG_VALID at 0.

The core takes requests again once the APB side has acknowledged the reset.
With ``rst_n`` low for one ``clk`` period this is 78 to 106 ns after
``rst_n`` falls, or up to 135 ns when first flops of the synchronizers
resolve late. With ``rst_n`` low for 100 ns or more it is from core edge 5.
A table access or the reload that reaches the core earlier waits, within the
wait states of section 4.2.

``pclk`` must run at 30 MHz or faster. With a slower ``pclk``, ``rst_n`` must
stay low for at least one ``pclk`` period, or the APB side can miss the
reset. Two core resets must be at least 200 ns apart, from the rise of
``rst_n`` to its next fall. With less, a request that the APB side raised between the
two resets can be taken after the second one.
