Saluda-SCE interface specification
==================================

Saluda-SCE finds the frame header of a DTMB-A signal, estimates the sparse
channel impulse response from the header's pilot block and sends the tap list
west to the equalizer. It also carries the 136-bit soft-decision bus from the
equalizer to the LDPC decoder through exactly two register stages.

This document gives what you see at the ports and in the registers, bit for
bit, so that you can verify the block from it. The reference model in
``model/`` computes exactly what is written here. Numbers are decimal unless
written with ``0x``.

Normal operation
----------------

You program the frame length, the window position, the thresholds, the two
replica seeds and the two sidelobe tables over APB, then set ``CTRL.ENABLE``.
The block then counts samples, captures a window of 1,024 samples once a frame
and, for each captured window, runs three phases: correlation of the pilot
block against the local replica, matching pursuit over the profile, and the
tap list on the tap link. Between frames it moves the window to follow the
header (track mode) or steps it through the frame until it finds one (search
mode).

Ports
-----

All ports of the core domain are sampled or driven on the rising edge of
``clk``; those of the APB domain on the rising edge of ``pclk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 136.08 MHz (18 times the 7.56 MHz symbol rate)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core-domain reset, active low
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - clk
     - Sample, two's complement
   * - ``smp_valid``
     - in
     - 1
     - clk
     - Sample present; may be high in any cycle (nominally one cycle in 18)
   * - ``tap_data``
     - out
     - 64
     - clk
     - Tap-list word
   * - ``tap_valid``, ``tap_last``
     - out
     - 1 each
     - clk
     - Word present; last word of a list
   * - ``tap_ready``
     - in
     - 1
     - clk
     - Receiver takes the word
   * - ``sd_in``
     - in
     - 136
     - clk
     - Soft-decision bus from the equalizer
   * - ``sd_out``
     - out
     - 136
     - clk
     - ``sd_in`` delayed by exactly two ``clk`` cycles
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB-domain reset, active low
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - pclk
     - APB select, enable, direction
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - Byte address; bits 1:0 are ignored
   * - ``apb_wdata``, ``apb_rdata``
     - in, out
     - 32 each
     - pclk
     - Write and read data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1 each
     - pclk
     - Transfer done; transfer refused
   * - ``irq``
     - out
     - 1
     - pclk
     - Interrupt, level, active high
   * - ``test_mode``
     - in
     - 1
     - static
     - Bypasses the reset synchronizers for the tester
   * - ``scan_en``
     - in
     - 1
     - static in a mode
     - Scan shift enable; also opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - clk or pclk
     - Scan chains (``scan_out`` is low until the chains are stitched)
   * - ``mbist_en``
     - in
     - 1
     - static
     - Memory BIST on the next core reset release
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1 each
     - clk
     - BIST finished; a BIST read mismatched

Tap link
~~~~~~~~

A word is transferred in each ``clk`` cycle in which ``tap_valid`` and
``tap_ready`` are both high. While ``tap_valid`` is high and ``tap_ready`` low,
``tap_data``, ``tap_valid`` and ``tap_last`` hold. ``tap_ready`` may stay low
for any time; the outcome for frames that end meanwhile is given under
*Frames, overrun and frame count*. A list is one header word followed by one
word per tap. ``tap_last`` is high on the final word of a list (the header
word when the list has no taps). Consecutive words of a list may follow in
consecutive cycles.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - Type, 0
   * - 62:44
     - 0
   * - 43
     - Restart: the frame averaged from a restart (see *Averaging*)
   * - 42
     - Overrun: a window was skipped or discarded since the previous
       processed frame started
   * - 41
     - Track: the frame was processed in track mode (the mode before its
       own tracking update)
   * - 40
     - Detected: tap 0 passed the detection threshold
   * - 39:37
     - 0
   * - 36:32
     - Tap count, 0 to 16
   * - 31:16
     - Window position of the frame, in samples from the frame counter's zero
   * - 15:0
     - Frame number

.. list-table:: Tap word
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - Type, 1
   * - 62:56
     - 0
   * - 55:32
     - Gain Q, 24-bit two's complement
   * - 31:8
     - Gain I, 24-bit two's complement
   * - 7:0
     - Lag, 0 to 255

The type bit lets a receiver find the start of a list after a core reset has
cut one short.

Latency
~~~~~~~

The estimate latency of a frame is counted in ``clk`` cycles from the cycle
in which the window's last sample is presented (``smp_valid`` high) to the
cycle in which the list's last word is transferred, with ``tap_ready`` held
high. It is at most 6,000 cycles at every allowed lane count. At 32 lanes and
16 taps it is about 4,400 cycles.

Clocks, resets and reset lengths
--------------------------------

``rst_n`` and ``presetn`` assert asynchronously and are released through a
two-stage reset synchronizer in their own clock. With ``test_mode`` high the
synchronizers are bypassed and the ports act directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Why
   * - ``rst_n``
     - 16 ``clk`` cycles, with ``clk`` and ``pclk`` running
     - 16 x 7.348 ns = 118 ns covers the three ``pclk`` cycles in which the
       APB side sees it, and the core's deepest pipeline (12 stages)
   * - ``presetn``
     - 8 ``pclk`` cycles, with ``clk`` and ``pclk`` running
     - 160 ns covers the four ``clk`` cycles in which the core side clears
       the handshake, with margin for the handshake's round trip
   * - both
     - each its own minimum
     -

**Core reset alone** (``rst_n``). Every core-domain register returns to its
reset value: configuration registers, tracking, frame count, the pursuit and
the tap link. The core's output registers (``tap_valid``, ``tap_last``,
``tap_data``, ``mbist_done`` and ``mbist_fail``) take the reset through a
second two-stage synchronizer as a clear at a rising edge of ``clk``: they are
low from the third rising edge of ``clk`` at which ``rst_n`` is low, and up to
that edge they change only as in normal operation. A list in progress
therefore ends without ``tap_last``, and the receiver must drop the words of a
list that ends so, including any word transferred after ``rst_n`` asserts.
Samples are not accepted while the core is in reset. The SRAMs
keep their contents, so the sidelobe tables survive a core reset. The APB
half of the handshake is cleared by a synchronized copy of the core reset.
From the cycle in which the APB side has seen the assertion of ``rst_n`` (at
most three ``pclk`` cycles after it) until it has seen the release, every APB
transfer completes in its first access cycle with ``apb_slverr`` high,
``apb_rdata`` zero and no effect. A transfer set up earlier, or already
waiting for the core, completes with ``apb_slverr`` within one ``pclk`` cycle
after the APB side has seen the reset; if it was a sidelobe-table write, the
word may or may not have been written.

**APB reset alone** (``presetn``). The APB slave returns to idle with
``apb_ready``, ``apb_slverr``, ``apb_rdata`` and ``irq`` low as ``presetn``
asserts, so the APB master and the interrupt's receiver must be reset by
``presetn`` too. The core half of the handshake is cleared by a synchronized
copy of the APB reset, so a request that the core has not yet carried out is
dropped, a sidelobe-table access held for the pursuit included, and a toggle
that falls to zero with the reset starts nothing. Configuration registers,
the interrupt status and all core processing are not affected.

**Handshake rule.** The other domain's reset is applied to each half of the
handshake as a synchronous clear, after a two-stage synchronizer. The request
and acknowledge toggles pass three synchronizer stages before their edge is
detected, so the clear always arrives first. Payload registers (address, write
data, read data) have no reset and hold while a request is outstanding.

**First access after a reset.** A transfer whose setup phase falls in the
first ``pclk`` cycle after ``presetn`` rises waits in its access phase (ready
low) until the slave's synchronizer releases, two ``pclk`` cycles later, and
then completes normally. A transfer after the APB side has seen ``rst_n``
released completes normally. Samples are ignored after a core reset until
``CTRL.ENABLE`` is set.

Sample input and window capture
-------------------------------

While ``CTRL.ENABLE`` is 1 and the core is out of reset, each cycle with
``smp_valid`` high delivers one sample and advances the symbol counter ``sc``:
``sc`` becomes 0 when ``sc + 1`` is not less than ``FRAME_LEN``, and ``sc + 1``
otherwise. ``sc`` is 0 after reset and when ``CTRL.ENABLE`` rises. While
``CTRL.ENABLE`` is 0 samples are ignored.

A window starts with the sample whose counter value (before the advance)
equals ``WIN_POS``, provided no window is being captured. It holds that sample
and the 1,023 that follow: samples ``r[0]`` to ``r[1023]``. ``r[0..255]`` is
the guard interval and ``r[256..1023]`` the 768-sample pilot block. The window
position of the frame is the value of ``WIN_POS`` at its start.

The header store has two buffers of 512 words, used alternately: each
captured window takes the other buffer from the last one (a capture abandoned
by ``CTRL.ENABLE`` falling counts as the last one). Word ``w``
of a buffer holds ``r[2w]`` in bits 23:0 and ``r[2w+1]`` in bits 47:24, each
with I in the low 12 bits and Q in the high 12 bits.

Frames, overrun and frame count
-------------------------------

``FRAME_COUNT`` is a 16-bit counter, 0 after reset, that wraps.

* **Window start with no free buffer.** A buffer is busy from the start of its
  capture until the end of its correlation. If the next buffer is busy when a
  window would start, the window is skipped: nothing is captured,
  ``FRAME_COUNT`` advances and the overrun status is set.
* **Window end.** When the window's last sample arrives, the frame takes the
  number ``f = FRAME_COUNT`` and ``FRAME_COUNT`` advances. If the previous
  frame is still being processed (correlation, pursuit or an unfinished tap
  list), the window is discarded whole, its buffer is freed and the overrun
  status is set. Otherwise processing of frame ``f`` starts.
* **Disable.** When ``CTRL.ENABLE`` falls, a window being captured is
  abandoned without a frame number; a frame being processed completes and
  sends its list.

At the start of processing, the frame takes copies of ``FLOOR``, ``DETECT``,
``STOP``, ``PURSUIT``, ``TRACK``, the seed ``SEED0`` (``f`` even) or
``SEED1`` (``f`` odd), the restart flag and the pending shift. Writes to those
registers after that point act from the next frame. The pursuit of frame ``f``
reads sidelobe table 0 (``f`` even) or table 1 (``f`` odd) as it is at the
time of each read. Firmware writes the seed and table for frame ``f + 1``
while frame ``f`` runs.

Replica
-------

The replica is the first 768 outputs of a degree-10 linear feedback sequence.
With the 10-bit seed ``s``, let ``a[i] = s[i]`` for ``i = 0..9`` and
``a[i] = a[i-10] XOR a[i-7]`` for ``i >= 10`` (the polynomial
``x^10 + x^3 + 1``, maximal length for any nonzero seed). Chip ``c[m]`` for
``m = 0..767`` is +1 where ``a[m] = 0`` and -1 where ``a[m] = 1``. A zero seed
gives all chips +1.

Correlation profile
-------------------

For lags ``k = 0..255`` the profile is

    R[k] = sum over n = 0..767 of r[256 + n] * c[(n - k) mod 768]

computed exactly, separately for I and Q, as 22-bit two's complement numbers
(the largest magnitude, 768 x 2,048, fits). ``LANES`` lanes compute ``LANES``
lags at a time. Pass ``p`` computes lags ``p * LANES`` to
``p * LANES + LANES - 1`` and reads the pilot block once, two samples a cycle,
so a pass takes 384 cycles and a profile ``ceil(256 / LANES) * 384`` cycles:
3,072 at 32 lanes, 4,224 at 24, 3,840 at 28 and 2,688 at 40. Only 32 divides
256, so at the other lane counts this is longer than 98,304 / ``LANES``. Lanes
whose lag would be 256 or more write nothing.

Magnitude
---------

For a complex value with 22-bit parts ``I`` and ``Q``, with ``x = |I|``,
``y = |Q|``:

    mag = max(x, y) + (min(x, y) >> 2) + (min(x, y) >> 3)

``mag`` is unsigned and below 2^22. ``mag20 = mag >> 2`` is the magnitude in
average units, 20 bits. The floor, detection and stop thresholds are in those
units.

Averaging
---------

Each lag has a frame-averaged magnitude ``avg[k]``, 20 bits. For frame ``f``,
with alpha from the frame's ``PURSUIT.ALPHA``, the frame's shift ``m`` (the
last move, see *Tracking*) and the previous frame's averages ``prev``:

* if the frame's restart flag is set, or ``k + m`` lies outside 0..255:
  ``avg[k] = mag20(R[k])`` and ``prev`` is not read;
* otherwise, with ``a = prev[k + m]`` and the 21-bit signed difference
  ``e = mag20(R[k]) - a``: ``avg[k] = a + (e >>> alpha)`` (arithmetic shift,
  rounding toward minus infinity). The result always lies between ``a`` and
  ``mag20(R[k])``.

The restart flag is set by reset, by ``CTRL.ENABLE`` rising, by a write to
``WIN_POS``, by each search step and by a return to search, and is cleared
when a frame takes its copy. The pending shift is set by a track move and is
cleared (to 0) when a frame takes its copy, and also by anything that sets the
restart flag. ``prev`` are the averages of the last processed frame; a
discarded or skipped window does not change them. If the restart flag is set
in the same cycle in which a frame takes its copy, the frame takes the flag
as it was before that cycle and the flag stays set for the next frame.

Matching pursuit
----------------

The pursuit works on the residual ``res[k]`` (22-bit complex), which starts as
``R[k]``, in passes ``t = 0, 1, 2, ...``.

1. In pass ``t >= 1``, with the previous pass's pick ``kp`` and gain ``g``
   (22-bit complex), every lag is updated. ``res[kp]`` becomes 0. For
   ``k != kp``, with ``d = k - kp`` and the sidelobe value ``sl(d)``, each of
   I and Q becomes

       sat22(res - ((g * sl(d)) >>> SL_SHIFT))

   where ``g * sl(d)`` is the exact 30-bit product of the 22-bit gain part and
   the 8-bit value, ``>>>`` rounds toward minus infinity and ``sat22`` limits
   to -2^21..2^21-1. Pass 0 changes nothing.
2. A lag is eligible when ``avg[k] > FLOOR``. The peak is the eligible lag with
   the largest ``mag(res[k])`` (after this pass's update); of equal ones the
   lowest lag wins.
3. The pass ends the pursuit without a pick if no lag is eligible or if
   ``mag(res[peak]) >> 2`` is less than ``STOP``. Otherwise it picks
   ``kp = peak`` with gain ``g = res[peak]`` (after this pass's update).
4. A pick of a lag not yet in the list appends an entry (lag, gain sign-extended
   to 24 bits). A pick of a lag already in the list adds its gain to that
   entry's gain, limited to the 24-bit range; the next pass still subtracts
   only the new gain. So every lag appears at most once, in the order of its
   first pick.
5. The pursuit ends after the pick that brings the number of picks to
   ``TAP_LIMIT`` (values above 16 act as 16). With ``TAP_LIMIT`` 0 the pass 0
   still runs, so that the averages are stored, but picks nothing.

Tap 0 is pass 0's pick, the strongest lag. It passes the detection threshold
when ``mag(res[k0]) >> 2`` at its pick is at least ``DETECT``.

Sidelobe tables
~~~~~~~~~~~~~~~

A table is 256 words of 32 bits. For ``d`` in -256..255, the value ``sl(d)``
is the signed byte ``b = (d + 256) mod 4`` (bits ``8b+7:8b``) of word
``(d + 256) >> 2``. Words 128 to 255 are never read by the pursuit and are
free for firmware. ``sl(0)`` is not used.

Tracking
--------

The frame's tracking update happens when its pursuit ends, whatever the state
of its tap list. The update lands in the cycle in which the list's header word
first appears on ``tap_data``, and ``WIN_POS`` changes one cycle later, so a
sample presented in that cycle or later is compared with the new position.
It uses the frame's copy of ``TRACK`` and the current ``FRAME_LEN``. ``detected`` is true when the list has a tap 0 and it passed
the detection threshold.

.. list-table::
   :header-rows: 1

   * - Mode
     - Detected
     - Action
   * - search
     - no
     - Search step: ``WIN_POS = (WIN_POS + 256) mod FRAME_LEN``, restart flag
       set
   * - search
     - yes
     - Mode becomes track, miss count 0, lock status set; the window does
       not move
   * - track
     - yes
     - Miss count 0; move (below)
   * - track
     - no
     - Miss count + 1; when it reaches ``TRACK.MISS_LIMIT`` (0 acts as 1),
       mode becomes search, miss count 0, restart flag set, lost status set;
       the window does not move

**Move.** With tap 0's lag ``k0``: ``e = k0 - TARGET``, limited to
``-STEP..STEP``, then rounded toward zero to a multiple of 4, giving ``m``.
If ``m`` is not zero, ``WIN_POS = (WIN_POS + m) mod FRAME_LEN`` and the
pending shift becomes ``m``, so that the next frame reads the average of lag
``k`` at lag ``k + m`` of the last one. Rounding after the limit keeps each
lag's average in the same candidate slice.

After reset and when ``CTRL.ENABLE`` rises the mode is search and the miss
count 0. A window moved behind the counter starts in the next frame period.

Firmware keeps ``WIN_POS`` below ``FRAME_LEN`` and ``FRAME_LEN`` at least
1,280, and leaves at least 6,000 cycles from a window's last sample to the
next window start. With less, the next window can start before the tracking
update has landed: it is then captured at the old position and still takes
the restart flag or pending shift that the update sets, so the step or move
applies one window late. With less than 6,000 cycles between window ends,
windows are discarded.

Registers
---------

Each register is 32 bits. Fields not listed read 0 and ignore writes, and a
write to a read-only register completes normally without effect. A field
reads back as written even where part of its range acts like another value
(``TAP_LIMIT`` above 16). Addresses not listed read 0 and complete with
``apb_slverr``, without effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x53434501
     - Block identifier
   * - 0x004
     - ``CTRL``
     - 0 ``ENABLE``
     - RW
     - 0
     - Accept samples and run
   * - 0x008
     - ``STATUS``
     - 0 enabled, 1 track, 2 busy, 3 capturing, 7:4 miss count, 8 BIST done,
       9 BIST fail
     - RO
     - 0
     - Busy is high from the window end that starts a frame's processing to
       its list's last word. Enabled is
       ``CTRL.ENABLE`` while ``mbist_en`` is low, and 0 while it is high
   * - 0x00C
     - ``FRAME_COUNT``
     - 15:0
     - RO
     - 0
     -
   * - 0x010
     - ``IRQ_STATUS``
     - 0 list done, 1 overrun, 2 lock, 3 lost
     - W1C
     - 0
     - An event in the cycle of a clearing write leaves its bit set
   * - 0x014
     - ``IRQ_ENABLE``
     - 3:0
     - RW
     - 0
     - ``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - 0x018
     - ``FRAME_LEN``
     - 15:0
     - RW
     - 4608
     - Frame period in samples
   * - 0x01C
     - ``WIN_POS``
     - 15:0
     - RW
     - 0
     - Window position; reads the current value, after tracking
   * - 0x020
     - ``FLOOR``
     - 19:0
     - RW
     - 0
     - Eligibility floor on the average
   * - 0x024
     - ``DETECT``
     - 19:0
     - RW
     - 0x01000
     - Detection threshold on tap 0
   * - 0x028
     - ``STOP``
     - 19:0
     - RW
     - 0x00100
     - Stop threshold on the peak
   * - 0x02C
     - ``PURSUIT``
     - 4:0 ``TAP_LIMIT``, 11:8 ``SL_SHIFT``, 14:12 ``ALPHA``
     - RW
     - 16, 7, 3
     -
   * - 0x030
     - ``TRACK``
     - 7:0 ``TARGET``, 15:8 ``STEP``, 19:16 ``MISS_LIMIT``
     - RW
     - 32, 64, 4
     -
   * - 0x034
     - ``SEED0``
     - 9:0
     - RW
     - 1
     - Replica seed for even frames
   * - 0x038
     - ``SEED1``
     - 9:0
     - RW
     - 1
     - Replica seed for odd frames
   * - 0x03C
     - ``LIST_INFO``
     - 4:0 ``TAPS``, 8 ``DETECTED``, 31:12 ``PEAK``
     - RO
     - 0
     - The last list's figures (added in release 1.1, see below)
   * - 0x400-0x7FC
     - ``SLTAB0``
     - word ``(addr >> 2) & 255``
     - RW
     - undefined
     - Sidelobe table 0
   * - 0x800-0xBFC
     - ``SLTAB1``
     - word ``(addr >> 2) & 255``
     - RW
     - undefined
     - Sidelobe table 1

The core samples a register for an APB read in the ``clk`` cycle in which the
read's command arrives from the handshake (cycle n). Such a read sees
``FRAME_COUNT`` and the ``STATUS`` capturing and busy bits as changed by a
sample presented in cycle n - 2 or earlier, and busy cleared by a list's last
word transferred in cycle n - 2 or earlier. ``STATUS`` track and miss count
change in the cycle in which the list's header word first appears on
``tap_data`` (see *Tracking*). Each ``IRQ_STATUS`` bit is set one cycle after
the change that raises it: overrun for a sample presented in cycle n - 3 or
earlier, list done for a last word transferred in cycle n - 3 or earlier, and
lock and lost from the cycle after the header word first appears.

``LIST_INFO`` (added in release 1.1; in release 1.0 the address 0x03C is not
listed, so it reads 0 and completes with ``apb_slverr``) holds the figures of
the last list sent:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 4:0
     - ``TAPS``
     - The list's tap count, as in its header word (bits 36:32)
   * - 8
     - ``DETECTED``
     - The header word's Detected bit (bit 40)
   * - 31:12
     - ``PEAK``
     - ``mag(res[k0]) >> 2`` of tap 0 at its pick, the value compared with
       ``DETECT``; 0 when the list has no tap

The register takes a list's figures in the cycle in which that list's last
word is transferred (``tap_valid``, ``tap_ready`` and ``tap_last`` high), the
list-done event. So a read after the list-done interrupt returns the list
that raised it, and while ``tap_ready`` holds a list the register keeps the
previous list's figures. A list cut short by a core reset leaves no figures;
a core reset clears the register to 0, so the first read after it returns 0
until the next list is done. A read sampled in the cycle of the list-done
event returns the previous list's figures, and one sampled in any later cycle
the new ones. As for every
register, a write to it completes without effect and an access during core
reset completes with ``apb_slverr``.

``IRQ_STATUS`` events: list done when a list's last word is transferred;
overrun when a window is skipped or discarded; lock and lost on the mode
changes above. ``irq`` is the interrupt level carried into the ``pclk`` domain
through a two-stage synchronizer.

APB transfers
~~~~~~~~~~~~~

The slave follows the APB protocol without ``PSTRB`` or ``PPROT``: a setup
cycle with ``apb_sel`` high and ``apb_enable`` low, then access cycles with
both high until ``apb_ready`` is high. Each transfer crosses to the core
domain through a toggle handshake and back, so a register access takes 6 or 7
``pclk`` cycles from the setup cycle to ``apb_ready``. The slave starts
a transfer on ``apb_sel`` whenever it is idle, so it does not need to see the
setup cycle. ``apb_rdata`` is 0 in a write. ``apb_rdata`` and ``apb_slverr`` are
valid in the cycle of ``apb_ready``. A write takes effect in the core before
``apb_ready`` rises, so a read that follows returns the new value. The slave
carries one transfer at a time.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB access to the sidelobe table that the running pursuit reads
     - Held (``apb_ready`` low) until the pursuit ends, then carried out
   * - APB access to the other table during the pursuit
     - Carried out at once
   * - APB access to a table while ``mbist_en`` is high
     - Completes with ``apb_slverr``, no effect
   * - APB access while the core is in reset
     - Completes with ``apb_slverr``, no effect (see resets)
   * - ``WIN_POS`` write in the cycle of a tracking update
     - The write wins
   * - ``IRQ_STATUS`` clear in the cycle of an event on that bit
     - The bit stays set
   * - Seed write after the window end of the frame that uses it
     - Used from the next frame of that parity
   * - Table write before the pursuit of the frame that uses it
     - Used by that frame
   * - ``tap_ready`` low past the next window's end
     - That window is discarded with overrun; the list is sent whole later
   * - Window's last sample presented in or before the cycle in which the
       previous list's last word is transferred
     - The window is discarded with overrun; from the next cycle on it
       starts processing
   * - Core reset during a list
     - The list ends without ``tap_last``; the next list starts with a header
       word; ``LIST_INFO`` reads 0 until a list is done
   * - ``LIST_INFO`` read sampled in the cycle of the list-done event
     - Returns the previous list's figures (0 after a core reset); the next
       read returns the new list's

Memory BIST
-----------

``mbist_en`` must change only while ``rst_n`` is low. When the core leaves
reset with ``mbist_en`` high, the memory BIST controller runs March C- (w0;
up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) on every SRAM through its
BIST port, with all-zero and all-one words, one group at a time: the four
header-store macros, the four set-A banks, the four set-B banks, and the two
sidelobe tables. The functional core stays idle meanwhile. ``mbist_done``
rises at the 6,435th rising edge of ``clk`` that sees ``rst_n`` high, which is
the 6,433rd after the edge at which the core's reset synchronizer releases:
ten operations a word over 640 words (the largest macro of each group), eight
cycles a group to switch the BIST enables, and one start cycle. It stays high
until the next core reset.
``mbist_fail`` rises at the first mismatching read and stays high, so judge it
when ``mbist_done`` is high.
``STATUS`` shows both. Each macro's BIST enable switches only with both of its
enables low and an idle cycle on each side. SRAM contents are undefined after
BIST, so leave it with a core reset and reload both sidelobe tables.

Test mode and scan
------------------

With ``test_mode`` high the reset synchronizers are bypassed. With
``scan_en`` high every clock gate is open and the flip-flops shift from
``scan_in[i]`` to ``scan_out[i]``. Chains hold flip-flops of one clock only;
the chain lengths are given in the integration notes once the chains are
stitched.

Soft-decision pass-through
--------------------------

``sd_out`` in cycle ``n`` equals ``sd_in`` in cycle ``n - 2``. The two stages
have no reset and run whatever the reset and mode, so ``sd_out`` is unknown
for two cycles after power-up.
