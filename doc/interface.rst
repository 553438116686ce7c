Maloja-PCE interface
====================

Maloja-PCE sits between the L1 controller of the modem and the RF transceiver. On the uplink it takes four
sample streams from L1, delays each by the fraction of the timing advance, rotates it by the Doppler
pre-compensation phase and hands it to the RF side, where the whole-sample part of the advance is applied. On
the downlink it derotates the four streams from the RF side and returns them to L1, while a correlator measures
timing and frequency residuals. Once per slot an orbit propagator computes the advance and the frequency
offsets from the ephemeris and the GNSS fix.

This document gives what you see at the ports and in the registers. Every number here is normative. Where two
requests can meet on one register, memory or pointer, the outcome is stated, or it is stated that the order is
free.

Streams and samples
-------------------

A stream is one polarization of one carrier.

======  ========  ============
Stream  Carrier   Polarization
======  ========  ============
0       A         X
1       A         Y
2       B         X
3       B         Y
======  ========  ============

A sample is a 32-bit word with I in bits [15:0] and Q in bits [31:16], both two's complement. A FIFO word and
a baseband beat hold two consecutive samples of one stream, the earlier one in bits [31:0]. Each direction
carries 4 x 245.76 Msps, which is 8 samples every 9 clk_core cycles.

Clocks
------

==========  ===========  ==============================================================================
Clock       Period (ns)  Source
==========  ===========  ==============================================================================
clk_core    0.904225     port ``clk_core``
clk_div2    1.80845      clk_core through a clock gate enabled every second cycle
clk_div4    3.61690      clk_core through a clock gate enabled every fourth cycle
bb_clk      1.80845      clk_div2, driven out on port ``bb_clk``
clk_rf      4.06901      port ``clk_rf``, asynchronous
clk_gnss    6.10948      port ``clk_gnss``, asynchronous
==========  ===========  ==============================================================================

Number the clk_core rising edges after ``rst_n`` is released so that edge 0 is the first edge at which the
core logic leaves reset. clk_div2 rises at every even edge and clk_div4 at every edge that is a multiple of 4.
The slot counter starts at 0 on edge 0, so a slot starts at edge ``k * SLOT_PERIOD``. Because ``SLOT_PERIOD``
is a multiple of 36, every slot starts on an edge where clk_core, clk_div2, clk_div4 and ``bb_clk`` all rise.
From the third clk_core edge after ``rst_n`` falls until the core leaves reset, both divided clocks run at the
clk_core rate, so that their synchronous resets take effect.

In test mode (``test_mode`` = 1) every clock gate passes clk_core.

Resets
------

The three reset inputs are active low and asynchronous. Each is released into its own domain through a
two-flop synchronizer. The logic uses synchronous resets from those synchronizers. Every ready and valid
output falls as soon as its own domain's reset input falls.

A structure that spans two domains is reset as one unit. The reset of the other domain reaches it through a
two-flop synchronizer, so it is asserted and released on the structure's own clock edges. A port whose own
domain is not in reset is therefore never changed asynchronously by another domain's reset.

==============  =============================================================  ==========================
Reset           What it resets                                                 Minimum low time
==============  =============================================================  ==========================
``rst_n``       clk_core, clk_div2 and clk_div4 logic, all registers, the      40 ns, with clk_core,
                RF side of the eight FIFOs and the clk_gnss side of the        clk_rf and clk_gnss
                GNSS FIFO                                                      running
``rf_rst_n``    the clk_rf logic, the eight sample FIFOs on both sides and     40 ns, with clk_core and
                the advance bundle                                             clk_rf running
``gnss_rst_n``  the clk_gnss logic and the GNSS FIFO on both sides             40 ns, with clk_core and
                                                                               clk_gnss running
==============  =============================================================  ==========================

The effect of each reset alone:

* ``rst_n`` returns every register to its reset value, clears the pending and active correction words (all
  fields zero), the phase and frequency accumulators, the loop integrators and trims, the propagator's copy of
  ``HOLD`` from the previous strobe and the Farrow history, and restarts the divider and the slot counter. The
  SRAM contents are kept. ``bb_ul_tready``, ``bb_dl_tvalid``, ``cfg_ready`` and ``cfg_rsp_valid`` fall at
  once. ``rf_ul_valid`` and ``gnss_ready`` fall on the first clk_rf or clk_gnss edge after the synchronized
  reset arrives (two or three edges).
* ``rf_rst_n`` empties the eight FIFOs, clears the advance bundle, the applied offsets and the uplink start
  state. ``rf_ul_valid`` falls at once. On the core side ``bb_ul_tready`` falls on a clk_div2 edge two or
  three edges later, and no FIFO is read after that edge. A downlink beat that is already offered on
  ``bb_dl`` stays valid until it is taken. Other words already read from the FIFOs are dropped, and their
  samples still advance the phase of their stream. The tracker windows on either side of a dropped ``tuser``
  beat give free results. Correction words, accumulators and registers are kept.
* ``gnss_rst_n`` empties the GNSS FIFO and drops a partly received fix. ``gnss_ready`` falls at once. The
  propagator keeps the last complete fix that has left the FIFO. A fix whose last word was accepted but is
  still in the FIFO is dropped with it. A fix is certain to be kept when ``gnss_rst_n`` falls 3 clk_gnss
  cycles or more after the edge that accepted its last word. That word is read from the FIFO at most 16
  clk_core cycles after that edge, because the first clk_div4 edge after it can miss the write pointer, two
  more pass the pointer through the synchronizer, and the fourth reads the word. The reset holds the read side
  from the second clk_core edge after ``gnss_rst_n`` falls, so a fall more than 14 clk_core cycles (12.66 ns)
  after the last word comes too late to stop that read. Three clk_gnss cycles (18.33 ns) are more than that,
  and two (12.22 ns) are not.

After a reset ends, each port stays idle (ready and valid low) until the logic behind it is out of reset.
Words taken before the far side of a FIFO leaves reset wait in it. A transfer offered on the first edge after
that is accepted normally.

Ports
-----

All ``bb_*`` and ``cfg_*`` ports are timed against ``bb_clk``, ``rf_*`` against ``clk_rf`` and ``gnss_*``
against ``clk_gnss``. The external share of each period is 0.72 ns for ``bb_*`` and ``cfg_*``, 1.83 ns for
``rf_*`` and 3.05 ns for ``gnss_*``.

=================  =====  ===  ========  ==============================================================
Port               Width  Dir  Clock     Function
=================  =====  ===  ========  ==============================================================
``clk_core``       1      in             core clock from the PLL
``rst_n``          1      in             core reset
``test_mode``      1      in             test mode: clock gates pass clk_core
``scan_en``        1      in             scan shift enable
``scan_in``        8      in             scan chain inputs
``scan_out``       8      out            scan chain outputs (0 in the RTL)
``bb_clk``         1      out            clk_div2 forwarded to L1
``bb_slot``        1      out  bb_clk    high for the first bb_clk cycle of each slot
``bb_ul_tdata``    64     in   bb_clk    two uplink samples
``bb_ul_tdest``    2      in   bb_clk    stream of the beat
``bb_ul_tuser``    1      in   bb_clk    first beat of a slot in this stream
``bb_ul_tvalid``   1      in   bb_clk    beat valid
``bb_ul_tready``   1      out  bb_clk    beat accepted
``bb_dl_tdata``    64     out  bb_clk    two derotated downlink samples
``bb_dl_tdest``    2      out  bb_clk    stream of the beat
``bb_dl_tuser``    1      out  bb_clk    first beat of a slot in this stream
``bb_dl_tvalid``   1      out  bb_clk    beat valid
``bb_dl_tready``   1      in   bb_clk    beat accepted
``cfg_data``       32     in   bb_clk    configuration packet word
``cfg_last``       1      in   bb_clk    last word (the CRC word) of a packet
``cfg_valid``      1      in   bb_clk    word valid
``cfg_ready``      1      out  bb_clk    word accepted
``cfg_rsp_data``   32     out  bb_clk    response word
``cfg_rsp_valid``  1      out  bb_clk    response word valid
``cfg_rsp_ready``  1      in   bb_clk    response word accepted
``clk_rf``         1      in             RF clock, 245.76 MHz
``rf_rst_n``       1      in             RF reset
``rf_dl_data``     128    in   clk_rf    one downlink sample per stream, stream s in bits [32s+31:32s]
``rf_dl_valid``    1      in   clk_rf    downlink samples valid
``rf_ul_data``     128    out  clk_rf    one uplink sample per stream, stream s in bits [32s+31:32s]
``rf_ul_valid``    1      out  clk_rf    uplink samples valid
``clk_gnss``       1      in             GNSS clock, 163.68 MHz
``gnss_rst_n``     1      in             GNSS reset
``gnss_data``      32     in   clk_gnss  GNSS fix word
``gnss_last``      1      in   clk_gnss  last word of a fix
``gnss_valid``     1      in   clk_gnss  word valid
``gnss_ready``     1      out  clk_gnss  word accepted
=================  =====  ===  ========  ==============================================================

Every handshake is AXI4-Stream: a transfer happens on a rising edge where valid and ready are both high.
A valid output, once high, stays high with its data unchanged until the transfer happens, except when its own
domain's reset falls.

Correction words
----------------

A correction word has three signed 32-bit fields.

=========  ===========================================================================================
Field      Meaning
=========  ===========================================================================================
advance    timing advance in samples, 16 integer and 16 fraction bits, less ``BASE_ADVANCE``
frequency  phase increment per sample, in cycles times 2^32
rate       increment of the frequency field per sample, times 2^16
=========  ===========================================================================================

There are four words: uplink carrier A, uplink carrier B, downlink carrier A and downlink carrier B. The
polarizations of a carrier share their carrier's word. The downlink advance field is reported only.

The integer advance of a word is ``A = clamp(advance[31:16], -64, +64)``. An advance outside that range
sets ``STATUS.ADV_RANGE`` at each uplink beat whose carrier holds such a word. Downlink words never set it.

Baseband uplink
---------------

L1 sends the four streams in strict rotation 0, 1, 2, 3, 0, ... and starts a slot in all four streams in one
rotation, so that word k of every stream is written to the same FIFO address. Slot starts of one stream are
at least 128 words apart. A beat out of rotation is accepted and sets ``STATUS.INTERLEAVE``. A beat is out of
rotation when its stream is not one more (mod 4) than that of the beat before, or not 0 for the first beat
after ``rst_n``. ``bb_ul_tready`` does not depend on ``bb_ul_tdest``. It is low while any uplink FIFO holds
80 words or more, counting the words still inside the corrector, against the RF side's published read pointer,
so a FIFO never holds more than 80 words plus a retard of at most 32 words.

Uplink processing
~~~~~~~~~~~~~~~~~

Each sample x[n] of stream s is processed in the order received. The two samples of a beat are processed on
consecutive clk_core cycles.

**Word latch.** Each carrier has a buffer of one uplink word, which the propagator fills when it delivers the
words of a strobe. A new word replaces the one that waits, so a slot start takes the word of the newest strobe
whose words have arrived. A take empties the buffer, and a word that arrives in the cycle of a take waits for
the next slot start. Each carrier keeps a flag per stream that is set when that stream has started a slot
with the carrier's current word. At a ``tuser`` beat of stream s of carrier c:

* if the flag of s is set (or after reset), the carrier takes the waiting word and clears both flags. If no
  word waits, the previous word stays, ``STATUS.UL_LATE`` of the carrier is set and the word is not fresh.
* the flag of s is then set. If the carrier's current word is fresh, the first sample of the beat loads the
  stream's accumulators (below).

Every field used for a sample (fraction, frequency, rate, integer advance) comes from the word that its carrier
held when the sample's beat entered, so the two polarizations change together.

For each fresh word the carrier also forms the change of integer advance ``D = A_new - A_previous`` against the
word that it held before, and from it ``adj = -D * frequency`` and ``step = frequency + adj`` (modulo 2^32).

**Fractional delay.** A cubic Lagrange interpolator in Farrow form, for I and Q separately, with the stream's
own history (zero after ``rst_n``) and ``mu = advance[15:0]`` as an unsigned fraction:

.. code-block:: text

   a = x[n-3]   b = x[n-2]   c = x[n-1]   d = x[n]
   d3 = -a + 3b - 3c + d
   d2 = 3a - 6b + 3c
   d1 = -2a - 3b + 6c - d
   h3 = (d3 * mu) >>> 16
   h2 = ((h3 + d2) * mu) >>> 16
   h1 = ((h2 + d1) * mu) >>> 16
   y  = sat16(((h1 + 6b) * 10923 + 32768) >>> 16)

``>>>`` is an arithmetic shift (rounding toward minus infinity), and sat16 saturates to -32768 to 32767. With
``mu`` = 0 the output is x[n-2], except that a value of magnitude 16384 or more gains one LSB (6 x 10923 is
65538).

**Phase accumulator.** Each stream has a 32-bit phase P and a 48-bit frequency F. For each sample:

.. code-block:: text

   load sample:   theta = P + adj     P <- P + step          F <- (frequency << 16) + sext(rate)
   other sample:  theta = P           P <- P + F[47:16]      F <- F + sext(rate)

All sums wrap. After ``rst_n`` P, F and the current words are zero.

**Sine and cosine.** With ``k = theta[31:22]``, quadrant ``q = k[9:8]`` and index ``i = k[7:0]``, and the
quarter table ``Q[j] = round(32767 * sin(2 * pi * (j + 0.5) / 1024))`` for j = 0 to 255:

=====  ============  ============
q      sin           cos
=====  ============  ============
0      Q[i]          Q[255 - i]
1      Q[255 - i]    -Q[i]
2      -Q[i]         -Q[255 - i]
3      -Q[255 - i]   Q[i]
=====  ============  ============

**Rotator.** The uplink sample is multiplied by e^(+j theta):

.. code-block:: text

   yi = sat16((xi * cos - xq * sin + 16384) >>> 15)
   yq = sat16((xi * sin + xq * cos + 16384) >>> 15)

The rotated samples are packed two per word, in order, and written to the stream's uplink FIFO. The write
side records the FIFO address of the first word of each slot of stream 0 and 2 and sends it to the RF side
with the carrier's integer advance A as the advance bundle.

RF uplink
~~~~~~~~~

The RF side keeps, for each carrier, a sample read position R into both of its FIFOs and the offset O that it
has applied (zero after reset).

* **Start.** Reading starts for all four streams on one clk_rf edge, once every uplink FIFO holds at least
  40 words, or once the FIFOs of one carrier hold at least 72 words. The second condition is needed because the
  offsets of the two carriers can differ by up to 128 samples, while ``bb_ul_tready`` keeps the fuller FIFOs under
  80 words. From then on ``rf_ul_valid`` is high and ``rf_ul_data`` carries one sample per stream per cycle,
  read at R, and R advances by one.
* **Advance bundle.** When R of carrier c reaches the first sample of a slot that has a bundle, the change
  ``D = A - O`` is applied. A positive change skips D samples (R moves forward by D). It is clamped so that the
  sample at the new R is already written in both FIFOs of the carrier, and a clamp sets ``STATUS.ADV_CLAMP``. A
  negative change sends ``|D|`` zero samples in both streams of the carrier while R holds. O then becomes O + D as
  applied, so a clamped advance is made up at the next slot.
* **Underrun.** If any stream would read a sample that is not written yet, all four streams stop at once,
  ``rf_ul_valid`` falls and ``STATUS.UL_UNDERRUN`` is set. Reading restarts for all four together under the
  start rule.
* **Published pointer.** The read pointer that crosses to the core side moves forward by at most one word per
  clk_rf cycle and never moves back.

Because of the adjustment ``adj`` the phase seen at the RF port is continuous across an advance change that is
not clamped: after a skip of D samples, and after a gap of ``|D|`` zero samples, the carrier phase continues as if
no sample had been skipped or inserted.

RF downlink and baseband downlink
---------------------------------

Each clk_rf cycle with ``rf_dl_valid`` high gives one sample per stream. Two consecutive valid samples form a
word, which is written to all four downlink FIFOs on one edge. If any downlink FIFO is full at that edge, the
word is dropped in all four streams and ``STATUS.DL_OVERFLOW`` is set, so the streams stay aligned.

The core side reads one word per clk_div2 cycle from the non-empty FIFOs in rotation 0, 1, 2, 3, while the
output can take it. ``bb_dl_tready`` low stops the reads but never the RF side. Each word is split into two
samples, each is derotated, and the pair is sent as one beat with ``bb_dl_tdest`` set to its stream. The first
beat of each stream read after a slot strobe has ``bb_dl_tuser`` set. For a beat read after the port last
held a beat back (``bb_dl_tvalid`` high and ``bb_dl_tready`` low), from the FIFO read to the beat at the port
takes at most 16 clk_core cycles.

**Derotator.** Each stream has its own phase accumulator, updated as on the uplink. Its load sample is the
first sample of the ``tuser`` beat, if the carrier's downlink word became active at that strobe, with
``adj`` = 0 and ``step`` = frequency. A sample uses the frequency and rate of the words that were active when
its FIFO word was read. The sample is multiplied by e^(-j theta):

.. code-block:: text

   yi = sat16((xi * cos + xq * sin + 16384) >>> 15)
   yq = sat16((xq * cos - xi * sin + 16384) >>> 15)

Downlink tracker
~~~~~~~~~~~~~~~~

The tracker runs beside the derotated samples and adds no latency. For each stream it rounds the derotated
samples to 8 bits, ``x8 = sat8((x + 128) >>> 8)`` on I and Q, and correlates the last N = ``CORR_TAPS``
samples with the sync sequence t[0..N-1] of +-1 +-j taps (t[0] meets the oldest sample):

.. code-block:: text

   C1[n] = sum over k < N/2  of x8[n - (N-1-k)] * conj(t[k])
   C2[n] = sum over k >= N/2 of x8[n - (N-1-k)] * conj(t[k])
   C[n]  = C1[n] + C2[n]
   M[n]  = |Ci[n]| + |Cq[n]|

A tap t[k] is stored as two bits, bit 0 the sign of I and bit 1 the sign of Q (1 means -1). The delay line of a
stream holds samples across slots and is cleared by ``rst_n``.

A stream's window runs from its ``tuser`` beat to the sample before its next ``tuser`` beat. In each window the
tracker keeps the first sample with the largest M (the peak), with ``E = M[peak-1]`` (0 at the first sample of
a window), ``L = M[peak+1]`` (0 if the peak is the window's last sample), and C1 and C2 at the peak. Each
carrier pairs the windows of its two streams that were closed by ``tuser`` beats read after the same slot
strobe, and its residuals are

.. code-block:: text

   timing    e_t = sat16(sum over both streams of (L - E))
   frequency e_f = sat16(sum over both streams of ((C2q * C1i - C2i * C1q) >>> 11))

They are shown in ``TRACK_A`` or ``TRACK_B`` and handed to the propagator at the next slot strobe. A window
whose partner stream closed its window after another strobe is dropped and never summed with a window of
another slot, and a window still waiting for its partner at the second strobe after the one that its closing
beat followed is dropped then, however long the reads have stopped. The window that is open when a ``SYNC``
register is written gives free results. The next window uses the new taps.

Orbit propagator
----------------

At each slot strobe the propagator computes the four correction words for the slot that starts at the next
strobe. It finishes within 1,000 clk_div4 cycles. The registers that it uses are taken at the strobe.

**Time.** The propagator keeps ``T_NEXT``, the start time of the next slot, in units of 2^-32 s (48 bits,
zero after reset). At a strobe, if a new GNSS fix has arrived, the receiver position G is replaced by the fix
and ``T_NEXT`` by the fix's time word shifted left by 16. The words are then computed for ``T = T_NEXT``, and
``T_NEXT`` advances by ``SLOT_TIME``. A strobe with ``MANUAL`` set also takes a new fix and advances
``T_NEXT`` by ``SLOT_TIME``, and computes nothing else.

**Ephemeris.** The set chosen by ``EPH_SELECT`` holds sixteen 64-bit words. Words 0 to 11 are the coefficients
c0 to c3 of x, y and z (word 3k + axis for ck), as signed numbers in units of 2^-24 m per s^k. Word 12 is the
epoch in units of 2^-16 s (bits [31:0]). Words 13 to 15 are stored and not used.

**Equations.** For a time T (2^-32 s) the propagator evaluates, with all products exact and each shifted
result truncated to 64 bits:

.. code-block:: text

   tau = (T >>> 16) - epoch                 (signed 32 bits, units of 2^-16 s)
   for each axis:
     p = ((((((c3 * tau) >>> 16) + c2) * tau >>> 16) + c1) * tau >>> 16) + c0
     v = ((((3 * c3 * tau) >>> 16) + 2 * c2) * tau >>> 16) + c1
     r = p - (G << 22)                      (G in units of 2^-2 m)
     rs = r >>> 18                          (units of 2^-6 m)
     vs = v >>> 18                          (units of 2^-6 m/s)
   S   = rsx^2 + rsy^2 + rsz^2              (unsigned)
   R   = floor(sqrt(S))                     (range, 2^-6 m)
   INV = floor(2^48 / R)                    (2^48 - 1 if R = 0)
   RD  = ((rsx*vsx + rsy*vsy + rsz*vsz) * INV) >>> 48       (range rate, 2^-6 m/s)
   TA  = (R * 1719176) >>> 10               (advance, samples with 16 fraction bits)
   FREQ_w = sat32((RD * K_F_w) >>> 24)      for each word w

Products and sums are exact. S fits in 64 bits for every range up to 20,000 km. It evaluates once at T and once at ``T + SLOT_TIME`` (giving ``FREQ2_w``), and forms
``RATE_w = sat32(((FREQ2_w - FREQ_w) * K_RATE) >>> 16)``. The plan computes the square root and the reciprocal
by Newton iterations. Any method is allowed if the results equal the floors above.

**Loops.** Each carrier has a timing loop and a frequency loop, each with an integrator and a trim. Residuals
reach the loops two strobes after the slot that they measure. The window of slot k closes after strobe k+1, and
its residuals are handed to the propagator at strobe k+2. A strobe is held when ``HOLD`` is set in its own
snapshot or in the snapshot of the previous strobe. At a strobe that computes words (``MANUAL`` clear), the
snapshot decides what the loops of both carriers do:

========================  =========================================================================
Strobe                    Integrators and trims
========================  =========================================================================
``LOOPS`` clear           set to zero, whatever ``HOLD`` holds
``LOOPS`` set, held       kept, and the residuals that the strobe brought are dropped
``LOOPS`` set, not held   updated for each carrier that has new residuals, kept for a carrier without
========================  =========================================================================

An update forms the following, with ``e << K`` saturated to 32 bits and the difference saturated again:

.. code-block:: text

   IT <- IT - (e_t << KI_T)       trim_t = IT - (e_t << KP_T)
   IF <- IF - (e_f << KI_F)       trim_f = IF - (e_f << KP_F)

The words of the strobe use the trims as they stand after this step, so a held strobe computes its words with
the held trims. A dropped residual is never applied later.

Because of the two-strobe lag, the residuals of slot k are dropped when ``HOLD`` is set in the snapshot of
strobe k+1 or k+2. To keep the loops out of a disturbance such as a beam switch or a GNSS outage, set ``HOLD``
during the first disturbed slot and clear it only after the strobe that ends the last disturbed slot. Updates
resume at the second strobe whose snapshot has ``HOLD`` clear. Note that the residuals of a slot that begins
with ``HOLD`` set and ends with it clear are used, because neither of the two strobes that decide on them sees
``HOLD``.

A strobe with ``MANUAL`` set computes no words, so it leaves the integrators and trims as they are, whatever
``LOOPS`` and ``HOLD`` hold, and the residuals that it brought are dropped. Its snapshot still counts as the
previous one for the next strobe. After ``rst_n`` the previous snapshot counts as having ``HOLD`` clear.

**Words.** For carrier c:

================  =================================================  ==========================
Word              advance                                            frequency, rate
================  =================================================  ==========================
uplink c          sat32(TA + trim_t - (BASE_ADVANCE << 16))          sat32(FREQ + trim_f), RATE
downlink c        sat32(TA - (BASE_ADVANCE << 16))                   sat32(FREQ + trim_f), RATE
================  =================================================  ==========================

With ``CONTROL.MANUAL`` set, the words are the ``MANUAL_*`` registers as held at the strobe, and none is
computed. ``ADV_REPORT`` shows TA of the last computation, so L1 can move ``BASE_ADVANCE`` and its frame
timing together.

GNSS fix
~~~~~~~~

A fix is four words: x, y and z of the receiver (signed, units of 2^-2 m) and the time of the next slot start
(units of 2^-16 s), the fourth with ``gnss_last`` set. A sequence that ends with ``gnss_last`` after any other
number of words is dropped and counts in ``GNSS_DROPS``. A complete fix is used at the next strobe and is
shown in ``GNSS_X`` to ``GNSS_TIME``.

Slot controller
---------------

The slot counter counts clk_core cycles from 0 to ``SLOT_PERIOD - 1``. The strobe is the cycle in which it is
0. At each strobe the controller:

* makes the downlink words that the propagator delivered active for the derotator. If none arrived since the
  last strobe, the previous words stay active, their rate keeps integrating and ``STATUS.DL_LATE`` is set
  (not at the first strobe after reset).
* raises ``bb_slot`` for one ``bb_clk`` cycle, which begins at the strobe's edge.
* starts the propagator.

The uplink words go to the carrier word buffers described under uplink processing.

Configuration
-------------

L1 writes and reads registers with packets of 32-bit words on ``cfg_*``. A packet is a header, the payload and
a CRC word, which carries ``cfg_last``.

=======  ========  ====================================================================
Bits     Field     Meaning
=======  ========  ====================================================================
31:28    opcode    1 write, 2 read
27:20    count     number of registers, 1 to 32
19:0     address   first register; the others follow at consecutive addresses
=======  ========  ====================================================================

A write carries ``count`` payload words and a read none. The word that carries ``cfg_last`` is taken as the CRC
word. It holds the CRC in bits [15:0] and zero in bits [31:16], and is compared in full. The CRC is CRC-16 with
polynomial 0x8005, initial value 0xFFFF, MSB first and no final XOR (0xAEE7 for the ASCII string "123456789"),
over every word before the CRC word, each word most significant bit first. A truncated packet with a correct
CRC therefore gets status 2.

Every packet gets one response word, ``{status[3:0], count[7:0], address[19:0]}``, followed for a good read by
``count`` data words.

======  ==================================================================================
Status  Meaning
======  ==================================================================================
0       done
1       CRC word wrong
2       ``cfg_last`` not on the word that the opcode and count call for
3       unknown opcode, or count 0 or above 32
4       an address not in the map, or a write to a read-only register
5       a value out of range (``SLOT_PERIOD``)
======  ==================================================================================

Checks are made in the order of the table and the first failure gives the status. Status 2 is not checked for a
packet with an unknown opcode or a count out of range. A packet of one word is its own header and CRC word, so
0x0000FFFF gets status 3 and any other word status 1, and the response echoes the word's count and address. A
packet with a non-zero status changes nothing. Status 1 counts in ``CRC_ERRORS``, the others in
``FRAME_ERRORS``. The receiver returns to the header state after every ``cfg_last`` and after reset. A packet
whose ``cfg_last`` comes later than the opcode and count call for is taken whole up to ``cfg_last``, and its
last word is checked as the CRC of every word before it. ``cfg_ready`` is low while a response waits.

Registers
~~~~~~~~~

==========  ===================  ====  ============  ================================================
Address     Name                 Type  Reset         Function
==========  ===================  ====  ============  ================================================
0x00000     ID                   RO    0x4D504345    block identifier
0x00001     CONTROL              RW    0x00000001    ``MANUAL``, ``LOOPS`` and ``HOLD``, below
0x00002     STATUS               W1C   0             sticky flags, below
0x00003     SLOT_PERIOD          RW    1105920       slot length in clk_core cycles, a multiple of
                                                     36 from 4608 to 2097144; used from the next
                                                     strobe
0x00004     SLOT_TIME_LO         RW    4294967       slot length in 2^-32 s, bits [31:0]
0x00005     SLOT_TIME_HI         RW    0             bits [47:32]
0x00006     K_RATE               RW    17476         2^32 / samples per slot, signed
0x00007     BASE_ADVANCE         RW    0             advance absorbed by L1, signed samples, 28 bits
0x00008     EPH_SELECT           RW    0             ephemeris set, 5 bits
0x00009     LOOP_GAIN            RW    0             KP_T [4:0], KI_T [9:5], KP_F [14:10], KI_F [19:15]
0x0000A     K_F_UL_A             RW    30257502      Doppler scale, uplink carrier A (1980 MHz)
0x0000B     K_F_UL_B             RW    30410318      uplink carrier B (1990 MHz)
0x0000C     K_F_DL_A             RW    -33161000     downlink carrier A (2170 MHz)
0x0000D     K_F_DL_B             RW    -33313815     downlink carrier B (2180 MHz)
0x00010     CRC_ERRORS           RO    0             16-bit saturating count
0x00011     FRAME_ERRORS         RO    0             16-bit saturating count
0x00012     GNSS_DROPS           RO    0             16-bit saturating count
0x00014     ADV_REPORT           RO    0             TA [43:16] of the latest computation, set
                                                     while it runs
0x00015     ADV_FRACTION         RO    0             TA [15:0], set with ``ADV_REPORT``
0x00016     RANGE_RATE           RO    0             RD of the latest computation (32 bits), set
                                                     while it runs
0x00017     TRACK_A              RO    0             e_f [31:16], e_t [15:0] of carrier A
0x00018     TRACK_B              RO    0             the same for carrier B
0x00019     PEAK_0 to PEAK_3     RO    0             index of the peak in the window [31:16] and its
 to 0x1C                                             M [15:0], for streams 0 to 3
0x00020     MANUAL words         RW    0             advance, frequency, rate of uplink A, uplink B,
 to 0x2B                                             downlink A, downlink B
0x00030     WORD readback        RO    0             the words of the last completed computation,
 to 0x3B                                             in the same order
0x00040     GNSS_X to GNSS_TIME  RO    0             the fix in use
 to 0x43
0x00100     SYNC_0 to SYNC_2     RW    0             sync sequence, taps 16j to 16j+15 in register
 to 0x102                                            j, tap k at bits [2(k mod 16)+1 : 2(k mod 16)]
0x01000     EPHEMERIS            RW    SRAM          set s, word w, half h at 0x1000 + 32s + 2w + h
 to 0x13FF
==========  ===================  ====  ============  ================================================

A register narrower than 32 bits reads with zeros above its field. The ``SYNC`` registers beyond
``(CORR_TAPS + 15) / 16`` are not in the map. The ``WORD`` readback registers change together in the cycle in
which a computation completes, and at no other time, so a manual strobe leaves them as they are.

``CONTROL`` bits:

=====  ==========  ====  =====  =================================================================
Bits   Name        Type  Reset  Function
=====  ==========  ====  =====  =================================================================
0      ``MANUAL``  RW    1      take the words from the ``MANUAL`` registers
1      ``LOOPS``   RW    0      run the timing and frequency loops
2      ``HOLD``    RW    0      keep the integrators and trims and drop new residuals
31:3               RO    0      read 0, and writes to them are ignored
=====  ==========  ====  =====  =================================================================

``STATUS`` bits: 0 UL_LATE_A, 1 UL_LATE_B, 2 DL_LATE, 3 ADV_CLAMP, 4 ADV_RANGE, 5 DL_OVERFLOW, 6 UL_UNDERRUN,
7 INTERLEAVE, 8 PROP_LATE (the propagator had not finished at a strobe). Writing 1 clears a bit. A flag that
is set in the same cycle as it is cleared stays set.

An ephemeris word is written when its high half (h = 1) is written. The low half is held until then, so write
the low half first. Reads return the stored halves.

Where requests meet
~~~~~~~~~~~~~~~~~~~

========================================  =================================================================
Requests                                  Outcome
========================================  =================================================================
register write and slot strobe            The registers of a write are written one at a time in address
                                          order, the last in the ``bb_clk`` cycle in which the response word
                                          is first offered (an ephemeris word before it). The computation
                                          started at a strobe uses the values held at that strobe, which are
                                          those written before its cycle. A write that completes in the same
                                          cycle is used from the next strobe. A strobe can therefore see part
                                          of a packet. Write a value that spans registers (``SLOT_TIME``, a
                                          ``MANUAL`` word, an ephemeris set in use) clear of the strobe.
``CONTROL`` write and slot strobe         ``MANUAL``, ``LOOPS`` and ``HOLD`` are taken at the strobe with the
                                          other registers. A write that completes in the cycle of a strobe is
                                          used from the next strobe, so ``HOLD`` set in that cycle first
                                          holds the next strobe.
``HOLD`` changed around strobes           ``HOLD`` in the snapshots of strobes k to m holds strobes k to m+1.
                                          Residuals arriving at those strobes are dropped, and updates
                                          resume at strobe m+2.
``LOOPS`` and ``HOLD`` changed together   A computing strobe with ``LOOPS`` clear zeroes the integrators and
                                          trims whatever ``HOLD`` holds. A later strobe with ``LOOPS`` set
                                          keeps those zeros while it is held.
``MANUAL`` and the loops                  A manual strobe leaves the integrators and trims as they are, also
                                          with ``LOOPS`` clear, and its ``HOLD`` holds the next strobe. The
                                          first computing strobe after ``MANUAL`` is cleared starts from the
                                          integrators and trims left before and follows the loop rules.
``rst_n`` alone and the loops             ``HOLD``, ``LOOPS``, the copy of ``HOLD`` from the previous strobe,
                                          the integrators and the trims are cleared, and ``MANUAL`` is set.
``rf_rst_n`` or ``gnss_rst_n`` alone      ``CONTROL``, the copy of ``HOLD`` from the previous strobe, the
                                          integrators and the trims are kept, and the next strobe follows
                                          the loop rules as usual.
``SLOT_PERIOD`` write and the slot        The running slot keeps its length. The new period starts at the
                                          next strobe.
ephemeris write or read and propagator    An ephemeris read or write that meets a computation waits until it
                                          ends, and its response comes after it, so a computation sees every
                                          set as it was at its start. ``cfg_ready`` is not lowered.
``STATUS`` clear and a new flag           The flag stays set.
advance jump and FIFO writes              A skip never passes the write pointer. A retard inserts zeros and
                                          never re-reads a sample.
GNSS fix and strobe                       A fix whose last word arrives before the strobe is used at that
                                          strobe. The exact cycle at which a fix counts as arrived is free.
two tuser beats of one carrier            The first latches the carrier's word, the second uses it. A second
                                          tuser beat of the same stream takes the word that waits then.
========================================  =================================================================

Scan and test
-------------

In test mode every clock gate passes clk_core, so all core, clk_div2 and clk_div4 flops shift on clk_core. The
eight scan chains are stitched after synthesis and keep to one shift clock (the core group, clk_rf or
clk_gnss). The RTL ties ``scan_out`` low.
