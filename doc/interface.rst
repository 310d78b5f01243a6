================================
Petworth-SWA ports and registers
================================

The aligner takes one beat of four samples per line per frame on ``in_*``,
delays and interpolates each line by its own offset, and hands the aligned
beats on ``out_*`` to the FFT with the cyclic extension removed. The pilot
tracker sends one timing error per line per symbol on ``te_*``, and software
reaches the registers through a request and acknowledge port on its own
clock. This document gives everything that can be seen at the ports and in
the registers, precisely enough for a testbench and a reference model to be
written from it.

Release 1.1 added the LOOP_HOLD register, which stops
the loop of single lines (see Loop update). With LOOP_HOLD = 0, its reset
value, the block behaves exactly as release 1.0, which did not have the
register. Release 2.0 changes nothing that the ports or registers show: it
clocks each SRAM port only when it is selected and distributes the core
reset through a buffer tree. Release 2.1 is a new layout of release 2.0 with
the same ports and registers, and ID reads the same value.

This is release 3.0, a new layout with the function of release 2.2. Release
2.2 was a change in metal alone on release 2.1's layout. It added
FLAGS.tick_dropped (bit 17), which records a ``sym_tick`` that was ignored
because an update window was running, and ID reads 0x5357_4102 (revision
0x02). Release 3.0 reads the same ID, and its latency stays 10 cycles. With
no dropped tick the block behaves exactly as release 2.1, ID aside. In
release 2.1 FLAGS[17] reads 0, a write to it does nothing and ID reads
0x5357_4101.

Release 3.0 comes in two speed grades, with the core clock at 79.488 MHz or
at 100 MHz. Every cycle count in this document holds at either grade,
including the frame of nine cycles, so at 100 MHz a source must deliver one
beat a cycle in eight cycles of nine (44.44 Msps a line). In the VDSL2 chip
the lines run at 35.328 Msps and the core clock at 79.488 MHz.

Numbers are two's complement unless said otherwise. A port cycle is the set
of values sampled at one rising edge of ``clk``, and "cycle T + k" is the
port cycle k cycles after cycle T. ``>>>`` is an arithmetic shift right
(rounding towards minus infinity), and sat16 and sat24 clamp to the 16-bit
and 24-bit signed ranges.

The parameter ``TAPS`` (3, 4 or 5; the block is built with 5) sets the number of
interpolator taps. The reference tap is A = (TAPS - 1) / 2 rounded down, so
A = 1 for 3 and 4 taps and A = 2 for 5 taps.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 17 7 9 12 55

   * - Name
     - Width
     - Direction
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     -
     - core clock, 79.488 MHz (12.58 ns) or, in the faster grade, 100 MHz
       (10.00 ns); 25 MHz in scan shift
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - core reset, active low, asynchronous assertion, synchronized release
   * - ``reg_clk``
     - 1
     - in
     -
     - register clock, 50 MHz (20 ns), asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - asynchronous
     - register-side reset, active low, asynchronous assertion, synchronized
       release
   * - ``in_valid``
     - 1
     - in
     - ``clk``
     - input beat present
   * - ``in_line``
     - 3
     - in
     - ``clk``
     - line tag of the input beat
   * - ``in_data``
     - 64
     - in
     - ``clk``
     - four samples of the line, oldest in bits 15:0
   * - ``out_valid``
     - 1
     - out
     - ``clk``
     - output beat present (window beats of an active symbol only)
   * - ``out_line``
     - 3
     - out
     - ``clk``
     - line of the output beat, 0 while ``out_valid`` is low
   * - ``out_data``
     - 64
     - out
     - ``clk``
     - four aligned samples, oldest in bits 15:0, 0 while ``out_valid`` is
       low
   * - ``out_sym_start``
     - 1
     - out
     - ``clk``
     - first window beat of the line in this symbol, 0 while ``out_valid``
       is low
   * - ``te_valid``
     - 1
     - in
     - ``clk``
     - timing error present
   * - ``te_line``
     - 3
     - in
     - ``clk``
     - line of the timing error
   * - ``te_error``
     - 16
     - in
     - ``clk``
     - timing error in units of 1/32 sample
   * - ``te_ready``
     - 1
     - out
     - ``clk``
     - the block takes a timing error in this cycle
   * - ``sym_tick``
     - 1
     - in
     - ``clk``
     - chip symbol tick, one-cycle pulse
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - register request, held until ``reg_ack``
   * - ``reg_write``
     - 1
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 16
     - in
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - one-cycle pulse that completes the access
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - read data in the ``reg_ack`` cycle of a read, otherwise 0
   * - ``scan_en``
     - 1
     - in
     - test
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - 1
     - in
     - test
     - puts the register side on ``clk`` and bypasses the reset
       synchronizers, 0 in functional operation
   * - ``scan_in``
     - 8
     - in
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - ``clk``
     - scan chain outputs, each driven by the functional register at the end
       of its chain

The ports appear in the module header in this order: ``clk``, ``rst_n``,
``reg_clk``, ``reg_rst_n``, ``in_*``, ``out_*``, ``te_*``, ``sym_tick``,
``reg_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``.


Beats and frames
================

A beat carries four 16-bit samples of one line. ``in_data[16i+15:16i]`` holds
sample 4j + i of the line for i = 0 to 3, so bits 15:0 hold the oldest sample
and bits 63:48 the newest. Output beats use the same format.

A frame is nine port cycles, slots 0 to 8. Slots 0 to 7 each carry a beat of
one line, and slot 8 is empty. Every line owns one slot, and the pattern of
slots stays the same from frame to frame.

Framing
-------

The deframer learns the slot pattern after every core reset. The first port
cycle that the core takes is the one sampled at the third rising edge of
``clk`` after ``rst_n`` rises (``rst_n`` must change away from a rising edge).
Cycles before it count as cycles with ``in_valid`` = 0.

1. Search. The deframer waits for a cycle with ``in_valid`` = 1 that follows
   a cycle with ``in_valid`` = 0. That cycle is slot 0 of the learning frame.
2. Learn. Slots 0 to 7 of the learning frame must each carry ``in_valid`` = 1
   with eight different ``in_line`` tags, and slot 8 must carry
   ``in_valid`` = 0. If they do, the pattern map[s] = ``in_line`` of slot s is
   locked at the end of slot 8. At the first cycle that breaks these rules the
   deframer returns to search, and the search starts again in the following
   cycle, looking at that cycle and the failing one. The beats of the learning
   frame are not written.
3. Locked. The slot counter runs freely modulo 9. Frame m = 0 is the frame
   right after the learning frame, and m counts frames from there. The
   pattern stays until the next core reset.

For example, with traffic running through the reset, if the first cycle taken
is slot 1 of a frame, the deframer starts learning there, fails in slot 8 of
that frame (``in_valid`` = 0 where a beat is expected), and learns the next
frame, which starts in the following cycle.

Beats in reset or before lock are ignored. Once locked, each slot is handled
as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Slot content
     - Outcome
   * - slot s < 8, ``in_valid`` = 1, ``in_line`` = map[s]
     - Normal beat of line map[s].
   * - slot s < 8, ``in_valid`` = 1, ``in_line`` other than map[s]
     - Tag error. Line map[s] gets a beat of four zero samples in place of
       the data, which is written to its buffer as usual.
       FLAGS.tag_error[map[s]] is set and TAG_ERRORS counts up.
   * - slot s < 8, ``in_valid`` = 0
     - Tag error, handled the same way.
   * - slot 8, ``in_valid`` = 1
     - The beat is discarded. FLAGS.empty_slot is set and TAG_ERRORS counts
       up.
   * - slot 8, ``in_valid`` = 0
     - Nothing happens.

A tag error never disturbs another line, and the pattern is never relearned
while locked. TAG_ERRORS counts one for every faulty slot and saturates at
0xFFFF.


Delay and interpolation
=======================

Offsets
-------

Each line L has an applied offset D in units of 1/32 sample, a 17-bit signed
value with 12 integer bits and 5 phase bits. Its integer delay is d = D >>> 5
and its phase is p = D & 31. Offsets are accepted with 4 <= d <= 1020 and any
phase, that is 128 <= D <= 32671. Any other value is refused (see the timing
loop).

Output samples
--------------

Output sample n of a line is computed from its input samples x as::

    y[n] = sat16( ( sum over k = 0 .. TAPS-1 of c[p][k] * x[n - d + A - k]  + 512 ) >>> 10 )

The products and the sum are exact integers. Samples are indexed per line on
one scale for input and output, so input beat m carries x[4m] to x[4m+3] and
the output beat of frame m carries y[4m] to y[4m+3]. The delay refers to tap
A. At phase 0, c[0][A] = 1024 and every other tap is 0, so y[n] = x[n-d]
exactly.

Coefficients
------------

For phase p the coefficients are the Lagrange weights for the point
t = -p/32 on the nodes o_k = A - k, taken relative to x[n-d]::

    c_k(t) = product over j != k of (t - o_j) / (o_k - o_j)

Each weight is scaled by 1024 and rounded half away from zero. If the rounded
taps of a phase do not sum to exactly 1024, the difference is added to the
tap with the largest magnitude (the lowest k among equals). The results are
12-bit signed values (Q1.10). For ``TAPS`` = 4 some rows are:

.. list-table::
   :header-rows: 1

   * - p
     - c[p][0]
     - c[p][1]
     - c[p][2]
     - c[p][3]
   * - 0
     - 0
     - 1024
     - 0
     - 0
   * - 1
     - -10
     - 1007
     - 32
     - -5
   * - 8
     - -56
     - 840
     - 280
     - -40
   * - 16
     - -64
     - 576
     - 576
     - -64
   * - 31
     - -5
     - 32
     - 1007
     - -10

The model's script writes the full tables for 3, 4 and 5 taps into
``rtl/swa_coef_pkg.sv`` and ``tests/cases/coef_taps3.hex`` to
``coef_taps5.hex``.

As an example, take a line with D = 328 (d = 10, p = 8, a delay of 10.25
samples) and ``TAPS`` = 4. Then::

    y[n] = ( -56 x[n-9] + 840 x[n-10] + 280 x[n-11] - 40 x[n-12] + 512 ) >>> 10

and a constant input of 1000 gives (1024 x 1000 + 512) >>> 10 = 1000.

Buffer and window
-----------------

These rules fix which samples the hardware reads. They matter to a unit-level
testbench, and they guarantee the formula above at the ports.

Line L's buffer is one 512x32 macro. Word w holds x[2w'] in bits 15:0 and
x[2w'+1] in bits 31:16, where w = w' mod 512. Frame m writes samples 4m and
4m+1 (``in_data[31:0]``) to word 2 x (m mod 256) and samples 4m+2 and 4m+3
(``in_data[63:32]``) to the word after it.

For frame m the newest sample needed is e = (4m + 3 - d + A) mod 1024. With
wa = e >> 1, word A is read at (wa - 1) mod 512 and word B at wa, and the
parity is e & 1. The samples read, oldest first, are a0, a1 (word A) and b0,
b1 (word B).

The fetch unit keeps the newest ``TAPS`` samples read for each line,
hist[0] to hist[TAPS-1], oldest first. After the beat the new history is the
last ``TAPS`` of (hist, a0, a1, b0, b1). The window S holds ``TAPS`` + 3
samples, oldest first:

* parity 1: the last ``TAPS`` + 3 of (hist, a0, a1, b0, b1)
* parity 0: the last ``TAPS`` + 3 of (hist, a0, a1, b0)

Tap k of output lane i (i = 0 to 3) uses S[TAPS - 1 + i - k], and lane i is
``out_data[16i+15:16i]``.

For example, with ``TAPS`` = 4, d = 10 and m = 300, e = 1194 mod 1024 = 170
and the parity is 0. Word A (84) holds x[1192] and x[1193] and word B (85)
holds x[1194] and x[1195]. S is x[1188] to x[1194], and lane 0 (y[1200]) uses
S[3] = x[1191] for tap 0 down to S[0] = x[1188] for tap 3.

Within the accepted range every window sample was written at most 1,024
samples earlier, and a read never falls in the cycle of a write to the same
word. In the first two frames after an offset changes, the history does not
match the new offset. That happens only inside the extension, which is never
output.


Symbols and output
==================

Symbols and ticks
-----------------

A symbol is 2,208 frames (8,832 samples, 19,872 cycles). Frames 0 to 159 of
an aligned symbol carry the cyclic extension (640 samples) and are dropped.
Frames 160 to 2207 are the window, 2,048 beats and 8,192 samples per line.

``sym_tick`` is accepted in a cycle in which the core is out of reset, the
slot pattern is locked and no update window is running (see the timing loop).
A tick in any other cycle is ignored and not remembered. Frame 0 of the new
aligned symbol is the first frame whose slot-0 cycle comes strictly after the
cycle of the accepted tick, and it is the same frame for all eight lines. So
a tick in the slot-0 cycle itself leaves that frame in the old symbol.
Without ticks the symbol frame counter wraps from 2207 to 0 by itself, and
that wrap starts a symbol too, with no loop update. Before the first accepted
tick after reset there is no aligned symbol and nothing is output.

An accepted tick always starts a new symbol at the next frame. If it comes
during a window, the rest of that window is not output, and the next
``out_sym_start`` comes 160 frames after the new frame 0.

Dropped ticks
-------------

A tick that is ignored only because an update window runs is a dropped tick:
``sym_tick`` = 1 in one of the cycles T+1 to T+12 after a tick accepted in
cycle T, with no core reset since cycle T. FLAGS.tick_dropped is set at the
end of every cycle with a dropped tick, so a read whose core cycle comes after
that cycle returns 1. A tick in cycle T+12 is dropped and sets the flag; a
tick in cycle T+13 is accepted, starts a new update window and sets nothing.
Ticks ignored while the core is in reset, or before the slot pattern is locked
(the first cycles after a core reset among them), are not dropped ticks and
leave the flag as it is.

The flag is cleared by a write of 1 to FLAGS[17] and by the core reset. The
register-side reset alone leaves it. A dropped tick changes nothing else: the
running update, ``te_ready``, the symbol frame counter and every output go
on as in release 2.1.

Fill and activity
-----------------

The buffers are filled once m >= 257, that is after 257 frames (1,028
samples) have been written since lock. All lines write every frame, so they
fill together. Until then every window is forced to zero. At frame 0 of each
aligned symbol, the line's active flag takes the value of its filled flag,
and a line's window beats are output only in an active symbol. STATUS shows
both flags per line. STATUS.filled is set at the end of the slot-0 cycle of
frame 257 (frame 129 at 256 words), and STATUS.active takes its new value at
the end of the slot-0 cycle of each symbol's frame 0.

Output beats
------------

The output beat for frame m, slot s, line map[s] is driven on ``out_*``
exactly 10 cycles after the port cycle of the input beat. It carries
``out_valid`` = 1 when its frame is in the window (symbol frame 160 to 2207)
of an active symbol, with ``out_line`` = map[s] and the four samples of that
frame. ``out_sym_start`` is 1 on the beats of symbol frame 160. The symbol
frame and activity are those of the input beat, carried with it. While
``out_valid`` is 0, ``out_line``, ``out_data`` and ``out_sym_start`` are 0,
and nothing is output for slot 8.

With d a whole number of frames and phase 0, output beat j equals input beat
j - d/4 and leaves the block 10 cycles after input beat j arrives, which is
9d/4 + 10 cycles after the beat it carries. The latency beyond the programmed
delay is therefore 10 cycles, within the 11 that the block implementation
specification allows.


Timing error port and loop
==========================

Timing errors
-------------

``te_error`` is in units of 1/32 sample. A positive value means that the
line's symbol boundary reaches the output that much early, so the line needs
more delay.

A transfer is a cycle with ``te_valid`` = 1 and ``te_ready`` = 1. The tracker
holds ``te_valid``, ``te_line`` and ``te_error`` until it sees ``te_ready``.
``te_ready`` is 0 while the core is in reset and in the update window,
cycles T+1 to T+12 after an accepted tick in cycle T, and 1 otherwise. After a
core reset it rises one cycle after the first port cycle that the core takes
(see Framing), so the first transfer can come in the cycle after that. The
error becomes the line's pending error for the current symbol. A second
error for the same line before the next update replaces the first, so the
last one wins. An error taken in the tick's own cycle T belongs to the update
that follows it.

Loop update
-----------

The update runs in the update window after each accepted tick. It handles
the lines in slot order: the line in slot s reads its pending error, BASE,
CTRL, GAIN and LOOP_HOLD in cycle T+2+s, and its OFFSET, integ, phase and overrun flag
change at the end of cycle T+5+s. The last line is done at the end of cycle
T+12. In slot order every new offset lands after the line's last beat of the
old symbol, and it applies from frame 0 of the new symbol (tick in slots 0 to
4) or from frame 1 (tick in slots 5 to 8), inside the extension. For each
line, with e its pending error if it has one::

    E = e << 8                                   24 bits, units of 2^-13 sample
    applied = the line has a pending error, CTRL.loop_enable = 1
              and LOOP_HOLD.hold[L] = 0
    refused[L] = a candidate of the line has been refused since the last
                 update that applied an error to it and accepted its candidate
                 (0 after reset)

    if applied and refused[L]
        integ_new = 0
        phase_new = sat24(phase + E)
    else if applied
        integ_new = sat24(integ + (E >>> GAIN.ki_shift))
        phase_new = sat24(phase + (E >>> GAIN.kp_shift) + integ_new)
    else
        integ_new = integ
        phase_new = phase

    if CTRL.loop_clear = 1
        integ_new = 0
        phase_new = 0

    candidate = BASE[L] + (phase_new >>> 8)      17 bits signed, never wraps

    if 128 <= candidate <= 32671
        OFFSET[L] = candidate, integ = integ_new, phase = phase_new
        refused[L] = 0 if applied, otherwise it keeps its value
    else
        OFFSET[L] and phase keep their values
        integ = 0 if applied, otherwise it keeps its value
        FLAGS.overrun[L] = 1
        refused[L] = 1

A refused candidate leaves the line where it was. The next update that
applies an error to the line after a refusal moves it by that error alone, a
step of unit gain from an empty integrator, so its candidate is the old offset
plus the error: the delay that the tracker measured, when BASE[L] has not been
written in between. Updates without an applied error for the line (no pending
error, CTRL.loop_enable = 0 or the line held) come between without changing
this, even where they accept the line's unchanged candidate. A normal
update may pass the delay, by its integral term and, with kp_shift or ki_shift
at 0, even from an empty integrator, so near a bound its candidate can lie
beyond the bound although the delay does not. The step after the refusal then
lands on the delay, at every GAIN value, and the loop goes on from there,
whether the line's errors reach every update or only some. A
line whose delay lies beyond the bound stays at its old offset with the flag
set at every update. A refused applied error empties the integrator, so
neither the integrator nor the phase can wind up against the bound. refused[L]
is internal and cannot be read. Every refused candidate sets it, and only an
accepted candidate of an update that applies an error clears it. CTRL.loop_clear
and a write to BASE[L] leave it as it is, so a line refused before either
takes its next applied error at unit gain too, from the new BASE[L] and
phase. An applied error of 0 with the candidate in range clears it without
moving the line.

The update clears every pending error. It reads CTRL, GAIN, LOOP_HOLD and
BASE[L] in the cycle in which it handles line L. Each update recomputes every line's
candidate from BASE, whether or not an error arrived, so a write to BASE[L]
takes effect at the next update.

The loop runs on each line's own error, so a drift common to all lines
against ``sym_tick`` is corrected like any other. The mean is reported only.

A line whose LOOP_HOLD bit is 1 is handled as if it had no pending error, so
its integ and phase keep their values while the other lines go on tracking.
Firmware sets the bit while a line retrains, because the tracker's errors for
that line mean nothing then. Everything else about the update is unchanged for
the held line. Its candidate is still computed from BASE[L] and the kept
phase, an out-of-range candidate is still refused with FLAGS.overrun[L] set,
and CTRL.loop_clear still clears it. The error port does not see the hold.
``te_ready`` behaves as before, and an error for a held line is taken,
replaces an earlier one, counts in ERROR_MEAN (which reports what the tracker
delivered) and is cleared by the update like any other.

The update looks at the bit only when it handles the line, not when an error
arrives. An error taken while the bit was 1 is therefore applied if the bit
is 0 again by the next update. Firmware must keep the bit set until the first
accepted tick after the retrain has ended, so that the update which discards
the retrain's errors is the one that clears them. Release 1.0 ignores writes
to 0x0008 and reads it as 0, so firmware can tell the releases apart by
writing 0xFF there with CTRL.loop_enable = 0, reading it back and writing 0
again.
ERROR_MEAN holds the sum of the pending errors divided by their count,
truncated toward zero (0 when there are none), with the count (0 to 8) in
bits 19:16. The sum and the count are kept as errors arrive, and each
update writes ERROR_MEAN at the end of cycle T+11, so it reads the new value
from cycle T+12.

After reset every line has OFFSET = 128 (4.0 samples), integ = 0, phase = 0
and no pending error.

As an example with CTRL.loop_enable = 1, the reset gains (kp_shift 4,
ki_shift 10), BASE = 320 and one error of +32 (one sample): E = 8192, integ_new = 8,
phase_new = 512 + 8 = 520, and the offset becomes 320 + (520 >>> 8) = 322, a
delay of 10 1/16 samples.

When offsets apply
------------------

A line's new offset applies to its beats whose read addresses are computed
after the update has handled the line. These are the beats from frame 0 or
frame 1 of the new symbol on, depending on where the tick fell in its frame.
Both frames lie inside the extension, and the history has refilled long
before frame 160, so the output does not depend on which of the two it is. A
model may apply the new offsets from frame 0.


Registers
=========

``reg_addr`` is a word address. The registers sit in the ``clk`` domain and
are reset by the core reset only.

.. list-table::
   :header-rows: 1
   :widths: 12 15 9 64

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x0000
     - ID
     - RO
     - [31:8] block code 0x535741, [7:0] revision (0x02), 0x5357_4102
       in all (0x01 and 0x5357_4101 in release 2.1)
   * - 0x0001
     - CTRL
     - RW
     - [0] loop_enable (0), [1] loop_clear (0)
   * - 0x0002
     - GAIN
     - RW
     - [3:0] kp_shift (4), [11:8] ki_shift (10)
   * - 0x0003
     - STATUS
     - RO
     - [0] locked, [1] framed (a tick accepted since reset), [15:8] filled
       per line, [23:16] active per line (all 0)
   * - 0x0004
     - FLAGS
     - RW1C
     - [7:0] tag_error per line, [15:8] overrun per line, [16] empty_slot,
       [17] tick_dropped from release 2.2 (all 0)
   * - 0x0005
     - TAG_ERRORS
     - RO
     - [15:0] count of faulty slots since core reset, saturating (0)
   * - 0x0006
     - ERROR_MEAN
     - RO
     - [15:0] mean error, signed, [19:16] count (0)
   * - 0x0007
     - SLOT_MAP
     - RO
     - [3s+2:3s] line of slot s for s = 0 to 7 (0 before lock)
   * - 0x0008
     - LOOP_HOLD
     - RW
     - [7:0] hold per line (0), from release 1.1
   * - 0x0010 + L
     - BASE[L]
     - RW
     - [14:0] base delay in 1/32 sample (128)
   * - 0x0018 + L
     - OFFSET[L]
     - RO
     - [16:0] applied offset in 1/32 sample (128)
   * - 0x0020 + L
     - PHASE[L]
     - RO
     - [23:0] phase term, signed, units of 2^-13 sample, sign-extended to 32
       bits (0)
   * - 0x0028 + L
     - INTEG[L]
     - RO
     - [23:0] integrator, same format (0)

ID[7:0] names the function, not the mask set. It was 0x01 in release 2.1
and 0x02 from release 2.2's change in metal on. Release 3.0 is a new layout
of that function and keeps 0x02, and a later change in metal alone on
release 3.0 would read 0x03. Firmware identifies the block by ID[31:8] =
0x535741 and uses ID[7:0] to tell revisions apart, so a check on the whole
word would reject a revision of the same block.

Every access transfers all 32 bits. RW registers read back their written
bits, and unused bits read 0. Writes to RO registers and to undefined
addresses are ignored, and undefined addresses read 0. In FLAGS, writing 1
clears a bit and writing 0 leaves it. Every access is acknowledged.

The core performs each access in one ``clk`` cycle. A write takes effect at
the end of that cycle, and a read returns the contents at its start. No read
has a side effect, so every access is idempotent. The crossing does not fix
which core cycle between the request and ``reg_ack`` that is, so where a
write meets an update window (rows for BASE, CTRL, GAIN and LOOP_HOLD in
Where requests meet), a testbench that drives the port must accept the
outcome of any of those cycles.


Register port
=============

Protocol
--------

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds all four stable until the cycle in which ``reg_ack``
is 1. That cycle completes the transfer. ``reg_rdata`` carries the read data
in that cycle, and it is 0 for a write and in every cycle without
``reg_ack``. ``reg_ack`` is a one-cycle pulse. The next request may be
presented from the following cycle, and it is held by the master until its own
``reg_ack`` like any other. The number of cycles to ``reg_ack`` is not fixed,
because it depends on the phase of the two clocks and on the state of the
crossing. ``reg_ack`` comes at most 16 ``reg_clk`` cycles after the cycle in
which ``reg_req`` is first sampled high. After a reset of either side it may
come later, but at most 40 cycles after the end of that reset, which also
covers a reset that ends just before the request. ``reg_ack`` may be 1 at the first rising ``reg_clk`` edge after
``rst_n`` falls, for an access performed before the reset, and is 0 at every
later edge until the core has left reset.

The example writes 0x0000_0148 (10.25 samples) to BASE[2] and then reads
OFFSET[2]. Cycles are ``reg_clk`` cycles counted from the one in which
``reg_req`` first rises. The acknowledges move with the clock phases and the
grade, the write's to cycle 5 or 6 and the read's to cycles 14 to 16.

.. list-table::
   :header-rows: 1
   :widths: 12 38 18 32

   * - Cycle
     - Master
     - Block
     - Inside
   * - 0
     - ``reg_req`` 1, ``reg_write`` 1, ``reg_addr`` 0x0012,
       ``reg_wdata`` 0x0000_0148
     - ``reg_ack`` 0
     - register side loads the hold registers and raises its request
   * - from 1
     - holds
     - ``reg_ack`` 0
     - request synchronized into ``clk``, BASE[2] written, acknowledge
       synchronized back
   * - 5 or 6
     - holds
     - ``reg_ack`` 1, ``reg_rdata`` 0
     - write complete, request dropped
   * - the cycle after
     - ``reg_write`` 0, ``reg_addr`` 0x001A, ``reg_req`` stays 1
     - ``reg_ack`` 0
     - register side waits for the core's acknowledge to fall, then goes
       idle and loads the read
   * - 14 to 16
     - holds
     - ``reg_ack`` 1, ``reg_rdata`` 0x0000_0080
     - read complete, OFFSET[2] still at 4.0 samples until the next update
   * - the cycle after
     - ``reg_req`` 0
     - ``reg_ack`` 0
     -

Crossing
--------

The register side, on ``reg_clk``, works as follows. When it is idle and sees
``reg_req``, it loads ``reg_write``, ``reg_addr`` and ``reg_wdata`` into hold
registers, which have no reset, and raises its request. When it sees the
synchronized acknowledge high, it takes the core's read data, pulses
``reg_ack`` and drops the request. When it sees the synchronized acknowledge
low, it is idle again.

The core side, on ``clk``, passes the request through a two-flop
synchronizer. On its synchronized rising edge the core takes the hold
registers, performs the access, keeps the read data in a register and raises
its acknowledge. The acknowledge falls once the synchronized request is low.

Flush handshake
---------------

The register side is reset by either reset, because its reset synchronizer on
``reg_clk`` is cleared by ``rst_n`` as well as by ``reg_rst_n``. It comes out
of reset with a flush request raised, a level signal separate from the access
request. The core answers with a flush
acknowledge only when no access is pending and its access acknowledge has
been low for at least one cycle. The register side drops the flush request
when it sees the flush acknowledge, waits for the flush acknowledge to fall,
and only then becomes idle. Until then it accepts no request. A master that
holds ``reg_req`` through this time is served afterwards. Since the core
answers only once it is out of reset, a flush after a core reset also waits
for the core.


Resets
======

Core reset alone
----------------

``rst_n`` resets everything on ``clk``: the deframer, pointers, loop, output
and the register bank with the core side of the crossing. It also resets the
register side of the crossing, which drops its request and runs the flush
handshake. While the core is in reset, ``in_*`` and ``sym_tick`` are ignored,
``te_ready`` is 0, every ``out_*`` is 0 and no register request is
acknowledged. A request in flight or arriving meanwhile is taken by the
register side after the flush, performed and then acknowledged. An access cut
by a core reset may be performed again after it, which is harmless because
every access is idempotent. After the reset the deframer learns the slot
pattern again, and the registers hold their reset values.

Register-side reset alone
-------------------------

``reg_rst_n`` resets only the register-port side of the crossing, on
``reg_clk``. The core, its registers and the data path run on undisturbed.
While the register side is in reset and until its flush handshake is done,
``reg_ack`` and ``reg_rdata`` are 0 and no request is accepted. A request cut
by that reset may still complete once in the core, with the address and data
that were held, and without an acknowledge at the port. If it does, it is
performed within three ``clk`` cycles after ``reg_rst_n`` falls. The master
must not count on it either way, and may repeat the access.

In reset
--------

No port accepts a transfer while the logic behind it is in reset. ``in_*``
beats and ``sym_tick`` are ignored and ``te_ready`` is 0 while the core is in
reset. The register port completes no access while either side is in reset,
or while the register side is still flushing.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - A register write to BASE[L] in the cycle in which the update handles
       line L (cycle T+2+s for the line in slot s).
     - The update uses the old value. The new one is used from the following
       update.
   * - A write to CTRL or GAIN during an update window.
     - Lines handled after the write's cycle see the new value, and lines
       handled in or before it the old one.
   * - A write to LOOP_HOLD during an update window.
     - As for CTRL. Lines handled after the write's cycle see the new hold
       bits, and lines handled in or before it the old ones.
   * - A write that sets LOOP_HOLD.hold[L] in the cycle in which the update
       handles line L (cycle T+2+s for the line in slot s).
     - The update uses the old bit, so line L is not held in this update. It
       is held from the following update on.
   * - LOOP_HOLD.hold[L] = 1 together with CTRL.loop_clear = 1.
     - The clear wins. Integrator and phase become 0, provided BASE[L] is an
       accepted offset.
   * - LOOP_HOLD.hold[L] = 1 on a line whose candidate is out of range.
     - The candidate (BASE[L] plus the kept phase) is refused as for any
       line. OFFSET[L], integ and phase keep their values and
       FLAGS.overrun[L] is set. Once the hold is lifted, the line's next
       applied error moves it by the error alone, whether or not the held
       updates accepted the candidate in between.
   * - A timing error for a line whose LOOP_HOLD bit is 1.
     - It is taken and counted in ERROR_MEAN as usual. If the bit is still 1
       when the update handles the line, the update clears the error without
       using it. If the bit has been cleared by then, the error is applied.
   * - A FLAGS bit set by the hardware in the cycle in which a write of 1
       clears it.
     - The bit stays set.
   * - A register read in the cycle in which the hardware changes the
       register.
     - The read returns the old value. The crossing does not fix the core
       cycle of an access, so a read close to an update may return either
       value, and a testbench must accept both.
   * - A timing error for a line while its offset changes.
     - ``te_ready`` is 0 in the update window, so the transfer waits. It is
       taken after the window and counts for the next symbol.
   * - A timing error taken in the tick's own cycle.
     - It counts for the update that this tick starts.
   * - A second error for one line in one symbol.
     - The last one wins, and ERROR_MEAN counts the line once, with that
       error.
   * - A register access while the core is in reset.
     - It is not acknowledged. It is performed after the core leaves reset,
       then acknowledged.
   * - An access cut by a core reset.
     - It may be performed again after the reset.
   * - An access cut by a register-side reset.
     - It may complete once in the core, with no acknowledge.
   * - ``sym_tick`` during an update window (cycles T+1 to T+12 after an
       accepted tick in cycle T).
     - The tick is ignored and not remembered for the loop. From release
       2.2, FLAGS.tick_dropped is set at the end of its cycle.
   * - ``sym_tick`` in cycle T+12 after an accepted tick in cycle T, against
       one in cycle T+13.
     - The tick in T+12 is dropped and sets FLAGS.tick_dropped. The tick in
       T+13 is accepted and starts a new update window, and sets nothing.
   * - ``sym_tick`` before lock or while the core is in reset.
     - The tick is ignored, STATUS.framed stays 0 and FLAGS.tick_dropped is
       left as it is.
   * - ``sym_tick`` in the first cycle after a core reset ends.
     - The slot pattern is not locked yet, so the tick is ignored and is no
       dropped tick. FLAGS.tick_dropped, cleared by the reset, stays 0.
   * - A dropped tick in the cycle in which a write of 1 to FLAGS[17] is
       performed.
     - The flag stays set, as for every FLAGS bit that the hardware sets in
       the cycle of its clearing write.
   * - A FLAGS read performed in the cycle in which a dropped tick sets
       tick_dropped.
     - The read returns bit 17 as it was at the start of the cycle (0 if it
       was clear). The next read returns 1.
   * - A register-side reset while FLAGS.tick_dropped is 1.
     - The flag stays 1. Only a write of 1 to bit 17 or a core reset clears
       it.
   * - ``sym_tick`` in the slot-0 cycle of a frame.
     - That frame stays in the old symbol, and the next frame is frame 0.
   * - ``sym_tick`` during a window.
     - The rest of the window is not output, and the new symbol starts at the
       next frame.
   * - A tag error in the same frame as an offset change.
     - Both take effect independently. The line's zero beat is written, its
       flag is set and the offset changes as usual.
   * - Tag errors in several slots of one frame, or a beat in slot 8.
     - Each faulty slot counts once in TAG_ERRORS, and each flag is set on its
       own.
   * - A tag error when TAG_ERRORS is 0xFFFF.
     - The count stays at 0xFFFF, and the flag is set.
   * - CTRL.loop_clear set while an error is pending.
     - The clear wins. Integrator and phase become 0, provided BASE[L] is an
       accepted offset.
   * - A write to BASE[L] that puts the candidate out of range.
     - BASE[L] reads back the written value. The next update refuses the
       offset, keeps the old one and sets FLAGS.overrun[L]. The line's next
       applied error, and every one after it while the candidate stays
       refused, moves its phase by the error alone (see Loop update).


Short-reach derivative
======================

The short-reach derivative has the same ports, clocks, modes, registers and
pipeline as the standard block, and each line's buffer is one 256x32 macro.
It is built from the same RTL with ``SWA_DEPTH`` defined as 256, which sets
the top's ``DEPTH`` parameter (512 words by default). A line then holds 512
samples, and every rule above holds with these figures in place of the
standard ones.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Standard (512 words)
     - Derivative (256 words)
   * - Samples a line holds
     - 1,024 (29.0 us at 35.328 Msps)
     - 512 (14.5 us)
   * - Accepted integer delay d
     - 4 to 1020
     - 4 to 508
   * - Accepted offset D, in 1/32 sample
     - 128 to 32671
     - 128 to 16287
   * - Skew range between lines (largest D less smallest)
     - 1,016 31/32 samples (28.79 us)
     - 504 31/32 samples (14.29 us)
   * - Words of frame m
     - 2 x (m mod 256) and the word after it
     - 2 x (m mod 128) and the word after it
   * - Newest sample e, and words A and B
     - e mod 1024, words mod 512
     - e mod 512, words mod 256
   * - Buffers filled once
     - m >= 257 (1,028 samples)
     - m >= 129 (516 samples)
   * - ID
     - 0x5357_4102 (block code 0x535741)
     - 0x5357_5302 (block code 0x535753)

An offset one step outside the range (D = 16288, or 127) is refused as in
the standard block (see Loop update). BASE keeps its 15 bits and OFFSET its 17, so a value
that only the standard block accepts can still be written and read back, and
the next update refuses it. Software tells the two apart by ID[31:8].
