.. ==========================================================================
.. interface.rst : ports, registers, transfer rules and results
.. ==========================================================================

Stawell-PTE interface
=====================

Stawell-PTE takes burst windows from the channelizer on a sample stream,
estimates the symbol rate, timing and carrier frequency of each burst
preamble, and delivers one result per announced burst to the burst
demodulator. It is configured over AHB-Lite. This document specifies what is
seen at the ports and registers of the top ``stawell`` and of the lane
partition ``stawell_lane``, fully enough to verify either level from it.

1. Conventions
--------------

All sample and spectrum words are complex, ``{re[15:0], im[15:0]}``, with the
real part in bits 31 to 16, both in two's complement. ``>>>`` is an
arithmetic shift right (rounding toward minus infinity). ``sat16(x)`` limits
``x`` to the range -32768 to 32767. ``bitrev9(p)`` reverses the nine bits of
``p``. A cycle is a ``dsp_clk`` cycle unless an ``hclk`` cycle is named.

The parameters below are fixed for the delivered design.

.. table:: Parameters

   ============== ======= ===========================================
   name           value   meaning
   ============== ======= ===========================================
   ``DESC_DEPTH`` 16      descriptor table entries (16 to 32 allowed)
   ``N``          512     samples per window and transform points
   ``SLOTS``      8       capture slots
   ``LANES``      4       lane partitions
   ``FIFO_DEPTH`` 4       result words in the estimate FIFO
   ``TPL_LEAD``   6       cycles from an inverse start to its first
                          template word, at the lane's pins
   ============== ======= ===========================================

2. Top ports
------------

The top ports are listed below by interface. Directions are seen from the
block.

.. table:: Top ports

   ==================== ===== ====== ======== =====================================
   port                 dir   width  clock    function
   ==================== ===== ====== ======== =====================================
   ``dsp_clk``          in    1               processing clock, 115 MHz
   ``dsp_rst_n``        in    1               processing reset, active low
   ``s_axis_tdata``     in    32     dsp_clk  announcement or sample
   ``s_axis_tvalid``    in    1      dsp_clk  beat valid
   ``s_axis_tready``    out   1      dsp_clk  beat accepted when high with valid
   ``s_axis_tlast``     in    1      dsp_clk  last beat of a transfer
   ``s_axis_tuser``     in    1      dsp_clk  beat is an announcement
   ``s_axis_tid``       in    8      dsp_clk  burst identifier of a sample beat
   ``m_est_data``       out   64     dsp_clk  result word (section 6)
   ``m_est_valid``      out   1      dsp_clk  result valid
   ``m_est_ready``      in    1      dsp_clk  result taken when high with valid
   ``hclk``             in    1               AHB clock, 50 MHz, asynchronous
   ``hresetn``          in    1               AHB reset, active low
   ``ahb_hsel``         in    1      hclk     slave select
   ``ahb_haddr``        in    16     hclk     byte address
   ``ahb_htrans``       in    2      hclk     transfer type
   ``ahb_hwrite``       in    1      hclk     write when high
   ``ahb_hsize``        in    3      hclk     transfer size
   ``ahb_hburst``       in    3      hclk     burst type, not used
   ``ahb_hprot``        in    4      hclk     protection, not used
   ``ahb_hwdata``       in    32     hclk     write data
   ``ahb_hready``       in    1      hclk     bus ready
   ``ahb_hreadyout``    out   1      hclk     slave ready
   ``ahb_hresp``        out   1      hclk     error response when high
   ``ahb_hrdata``       out   32     hclk     read data
   ``irq``              out   1      hclk     interrupt, active high level
   ``test_mode``        in    1      static   test mode
   ``scan_en``          in    1      shift    scan shift enable
   ``scan_in``          in    20     shift    scan chain inputs
   ``scan_out``         out   20     shift    scan chain outputs
   ==================== ===== ====== ======== =====================================

In functional use ``test_mode`` and ``scan_en`` are held low. Scan chains 0
to 3 belong to the top and chains 4k+4 to 4k+7 to lane k. Chains 4 to 19 read 0
at ``scan_out`` while ``test_mode`` is low, because the lanes' chains end
on registers without reset.

3. Resets
---------

Both resets assert asynchronously and are released synchronously to their
own clock through a two-flop synchronizer. In test mode the synchronizers
are bypassed and the pins reset the flops directly. The minimum length of
each reset is 8 ``hclk`` cycles (160 ns). That covers the synchronizer of
its own clock and the flag that the other clock keeps of it.

A reset of ``dsp_rst_n`` alone does the following.

- The time base, descriptor table, capture slots, batch, interpolator,
  estimate FIFO, counters and every ``dsp_clk`` register return to their
  reset values. The template memories keep their contents. ``LANE_ISO`` and ``LANE_RESET`` return to 1, so the lanes
  are reset and clamped.
- ``s_axis_tready`` and ``m_est_valid`` are low from the assertion until
  the first cycle after the synchronized release. The domain leaves reset
  on the second ``dsp_clk`` edge after the pin rises, and
  ``s_axis_tready`` can first be high after the third.
- The ``hclk`` side sets its flag ``DSP_IN_RESET`` (register ``HSTATUS``)
  within one ``hclk`` cycle of the assertion and clears it two to three
  ``hclk`` cycles after the release. Every AHB access to a ``dsp_clk``
  register or template while the flag is set ends with an ERROR response,
  and an access already waiting for the ``dsp_clk`` side ends with ERROR.
  Its request is dropped on both sides and never takes effect after the
  release. Such a write may have taken effect before the reset, so
  software repeats a template write that ended with ERROR.

A reset of ``hresetn`` alone does the following.

- The AHB slave returns to idle with ``ahb_hreadyout`` high and ``irq``
  low.
- A ``dsp_clk`` side access that is in flight when ``hresetn`` asserts
  either takes effect once or not at all. None takes effect after the
  release unless a new transfer asks for it.
- The ``dsp_clk`` domain goes on working: stream, batches and results are
  not disturbed.

No port accepts a transfer while the logic behind it is in reset. An
access in the first cycle after either reset ends is served normally. For
``hresetn`` that is the first cycle after its synchronized release, one to
two ``hclk`` cycles after the pin rises. ``ahb_hreadyout`` is high
throughout, so an address phase before then is not taken.

4. Sample stream
----------------

4.1 Transfers
~~~~~~~~~~~~~

Two kinds of transfer share the stream, as given below. A beat moves when
``s_axis_tvalid`` and ``s_axis_tready`` are both high.

.. table:: Stream transfers

   ============== ====== ========= ===============================================
   transfer       beats  tuser     data
   ============== ====== ========= ===============================================
   announcement   1      1         ``tdata[31:24]`` identifier, ``tdata[23:0]``
                                   deadline in cycles
   window         512    0         ``tdata = {I[15:0], Q[15:0]}``, sample 0 first,
                                   ``tid`` the identifier on every beat
   ============== ====== ========= ===============================================

A window is always 512 consecutive beats. Inside a window every beat is a
sample of it, whatever ``tuser`` and ``tlast`` hold, and ``tid`` is read on
the first beat only. ``tid`` is not read on an announcement. Windows of
different bursts may arrive in any order, but a window never precedes its
own announcement.

4.2 Flow control
~~~~~~~~~~~~~~~~

``s_axis_tready`` depends on no input in the same cycle. Between transfers
it is high while a capture slot is free, and low while all eight slots are
in use. Inside a window it stays high, so a window that has started is
never stalled. Read-out of stored windows never stalls the stream.

4.3 Announcements
~~~~~~~~~~~~~~~~~

The deadline counts from the first cycle in which the announcement beat was
presented with ``s_axis_tvalid`` high, so cycles that it waits for
``s_axis_tready`` are taken off it. An announcement presented during a
``dsp_rst_n`` reset counts from the first cycle after the synchronized
release. On entry the block adds the deadline to its 26-bit time base,
``TIME``, and subtracts the wait. All later comparisons use the signed
26-bit difference.

An announcement enters the descriptor table unless one of the cases below
applies. It is then dropped, counted in ``REJECT_COUNT`` and reported with
status "rejected".

- The table is full (``DESC_DEPTH`` entries in use).
- An entry with the same identifier is still waiting for its window.

An announcement is never back-pressured by the table.

4.4 Windows
~~~~~~~~~~~

On its first beat a window is bound to the table entry that has its
identifier and is waiting for its window, and it is written to a free
capture slot. A window whose identifier matches no waiting entry is
accepted at full rate, dropped, and counted in ``DROP_COUNT``. An entry
whose window has been written completely is "stored".

The channelizer may have at most ``DESC_DEPTH`` - 8 bursts announced whose
windows have not arrived. Stored bursts take the other eight entries. A
selected burst leaves the table at dispatch, so announcements within this
limit are never rejected for a full table.

5. Scheduling
-------------

5.1 Expiry
~~~~~~~~~~

An entry expires when it can no longer finish before its deadline, that is
when its absolute deadline minus ``TIME`` is less than ``BATCH_LATENCY``
(signed 26-bit difference). The table is scanned continuously, also while
dispatch is held, and an entry that is found late keeps a sticky expired
mark. Each entry is visited at least once every ``DESC_DEPTH`` + 4
cycles.

An expired entry is retired with status "missed" and counted in
``MISSED_COUNT`` at its first scan visit at which the estimate FIFO has an
unreserved place for its report. No entry is retired during a dispatch
decision, so that a report cannot take a place that the batch needs. An
entry whose window is being written is retired only after the window ends.
Retiring a stored entry frees its slot. A selected burst is never retired.

A dispatch decision does not start while an entry that has been found
expired waits for its report, unless its window is being written. With
``m_est_ready`` high, the report of an expired entry therefore enters the
FIFO at most 34,200 cycles after the entry expires or after its window
ends, whichever is later. Cycles in which ``m_est_ready`` is low and the
FIFO has no unreserved place add to that bound.

5.2 Dispatch
~~~~~~~~~~~~

A batch starts when all of the following hold.

- No batch is running.
- The estimate FIFO is empty and has no reserved place.
- ``CTRL.HOLD``, ``CTRL.TPL_LOAD``, ``POWER.LANE_ISO`` and
  ``POWER.LANE_RESET`` are all 0, ``test_mode`` is low and memory BIST is
  not running.
- At least one stored entry is not expired.

The dispatch decision takes at most 200 cycles. It selects up to four
stored entries that are not expired, earliest absolute deadline first, with
ties going to the lower table index. The earliest goes to lane 0, the next
to lane 1, and so on. The decision selects only among the entries that
were eligible when its first pass over the table visited them, so an entry
stored after that visit waits for the next decision. An entry that expires during the decision may still be
selected if it was eligible when the decision began; a test must not rely
on either outcome for a burst whose slack at dispatch lies within 256
cycles of ``BATCH_LATENCY``.

A decision that finds no eligible entry, because the last one expired
meanwhile, ends without a batch. At dispatch the selected entries leave
the table, their identifiers go with
the batch, and one FIFO place is reserved for each selected burst. A
reserved place is released when that burst's estimate is written. The
selected slots are read out and freed when their read-out ends; a slot is
never written between its selection and the end of its read-out.

5.3 Batch
~~~~~~~~~

A batch issues the same command sequence to all four lanes, which run in
lockstep. Lanes without a burst in the batch run too, and their results
are discarded. The steps and their budgets are listed below.

.. table:: Batch steps

   ================================================ ============ ==========
   step                                             cycles       STEP code
   ================================================ ============ ==========
   dispatch decision                                at most 200  1
   load window into work buffer 0                   520          2
   forward transform, 9 stages                      4,698        3
   inverse transform for candidate c, half h, with  6 x 4,714    4 to 9
   peak record (order c0A, c0B, c1A, c1B, c2A, c2B)
   estimates                                        at most 400  10
   ================================================ ============ ==========

A lane takes at most 36,000 cycles from its load command to its last peak
record, and the block accepts a burst every 9,000 cycles under sustained
load. ``BATCH_CYCLES`` gives the lane figure of the last batch.

5.4 Results
~~~~~~~~~~~

Every announced burst gives exactly one result: an estimate, "missed" or
"rejected". The one exception is a rejected report lost for want of a
holding register, which is counted in ``LOST_COUNT`` instead. The FIFO is written by one source at a time, in this order of
priority.

1. Estimates of the running batch, into reserved places, in lane order.
2. Reports of expired entries, into unreserved places.
3. The report of a rejected announcement, into an unreserved place.

One rejected report waits in a holding register. A rejection that finds it
full is counted in ``LOST_COUNT`` and gives no report. No report of either
kind enters the FIFO during a dispatch decision, so that the selected
bursts always find their reserved places. Estimates of one
batch leave in lane order, so in deadline order. A report is written into
the FIFO at the scan visit that retires its entry, and a word written into
an empty FIFO is at the port in the next cycle. ``m_est_valid`` stays high
and ``m_est_data`` stays fixed until the word is taken.

From release 2.1's ECO on, an estimate whose level (bits 5:0) is below
``LEVEL_FLOOR`` is written into the FIFO with status 3 (weak) and every
other field as an estimate. A floor of 0 makes no estimate weak. Missed and
rejected reports are unchanged. The level is compared with the floor only
when the FIFO writes the word, so a word already in the FIFO and the word
presented at the port never change when the floor is written. A new floor
applies to every estimate that the FIFO writes after the register write
takes effect in ``dsp_clk``, which is before the write's AHB response.
Whether an estimate written in the same ``dsp_clk`` cycle sees the old or
the new floor is free.

6. Result word
--------------

The fields of ``m_est_data`` are given below. Fields that a status does not
use are 0.

.. table:: Result word

   ========= ============ ===================================================
   bits      field        meaning
   ========= ============ ===================================================
   63:62     status       0 estimate, 1 missed, 2 rejected, 3 weak (from
                          release 2.1's ECO on, section 5.4)
   61:54     id           burst identifier
   53:52     cand         best candidate c* (0 to 2)
   51:41     rate         rate offset, signed, in 1/1024 of a candidate step
   40:22     timing       peak lag in 1/1024 sample, modulo 512 samples
   21:6      phase        phase step from half A to half B, signed, in
                          units of pi/32768 rad
   5:0       level        peak level of ``c*`` (section 7.8), 0 before
                          release 1.3
   ========= ============ ===================================================

7. Estimate computation
-----------------------

The computation is exact. A reference model that follows this section gives
the same result word, bit for bit.

7.1 Twiddles
~~~~~~~~~~~~

For ``e`` = 0 to 255, ``C[e] = floor(32767 cos(2 pi e / 512) + 0.5)`` and
``S[e] = floor(32767 sin(2 pi e / 512) + 0.5)``.

7.2 Butterfly
~~~~~~~~~~~~~

A transform has nine stages ``s`` = 0 to 8, each of 256 butterflies ``m`` =
0 to 255, in increasing order. With ``half = 256 >> s``,
``g = m >> (8 - s)`` and ``j = m & (half - 1)``, butterfly ``m`` takes
positions ``pa = 2 g half + j`` and ``pb = pa + half``, and twiddle
``e = j << s``. From ``a = in[pa]`` and ``b = in[pb]``::

   sr = ar + br        si = ai + bi
   dr = ar - br        di = ai - bi
   out[pa] = (sr >>> 1, si >>> 1)
   forward:  pr = dr C[e] + di S[e]     pi = di C[e] - dr S[e]
   inverse:  pr = dr C[e] - di S[e]     pi = di C[e] + dr S[e]
   out[pb] = (sat16(pr >>> 16), sat16(pi >>> 16))

The sums are exact (17 bits), and so are the products and their sums.

7.3 Forward transform
~~~~~~~~~~~~~~~~~~~~~

Stage 0 takes the window in sample order, ``in[n]`` = sample ``n``. Each
stage takes the previous stage's output. The held spectrum is
``H[k] = out8[bitrev9(k)]``, in natural bin order.

7.4 Template and spectral multiply
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Template memory ``c`` (0 to 2) holds at word ``k`` the value
``{half B bin k, half A bin k}``, half A in bits 31 to 0. For candidate
``c`` and half ``h`` the template is ``T[k]``, that half of word ``k``. The
inverse transform takes ``in[k] = mul(H[k], T[k])``, where::

   mul(x, t) = (sat16((xr tr + xi ti) >>> 15), sat16((xi tr - xr ti) >>> 15))

which is ``x`` times the conjugate of ``t``.

7.5 Peak
~~~~~~~~

The inverse transform's output is ``y[n] = out8[bitrev9(n)]`` for lag ``n``.
Its magnitude is ``M(n) = yr^2 + yi^2``, 32 bits unsigned. The peak tracker
starts from maximum 0 at lag 0 and visits the output positions ``p`` = 0 to
511 in order, taking lag ``n = bitrev9(p)`` as the new peak when ``M(n)`` is
strictly greater than the maximum. The neighbours are
``n- = (n - 1) mod 512`` and ``n+ = (n + 1) mod 512``.

7.6 Reduction
~~~~~~~~~~~~~

For each lane in the batch and each candidate ``c``, with peaks ``nA``,
``nB`` of halves A and B, the metric is ``Q[c] = M_A(nA) + M_B(nB)``, 33 bits
unsigned. The best candidate ``c*`` is the first ``c`` with the greatest
``Q[c]``.

The parabolic offset of three values ``a``, ``b``, ``c`` around a maximum
``b`` is::

   num = c - a
   den = 2 b - a - c
   off(a, b, c) = 0                                     if den = 0
                = sign(num) floor(|num| 512 / den)     otherwise

which lies between -512 and 512.

- rate = ``off(Q[0], Q[1], Q[2])`` if ``c*`` = 1, else 0.
- timing = ``(1024 nA + off(M_A(nA-), M_A(nA), M_A(nA+))) mod 2^19``, from
  half A of ``c*``.
- phase = the angle of ``z = yB(nB) conj(yA(nA))`` of ``c*``, by the
  vectoring rotation below.

7.7 Phase
~~~~~~~~~

``zr = yBr yAr + yBi yAi`` and ``zi = yBi yAr - yBr yAi`` are exact. With
``A[i] = floor(atan(2^-i) 32768 / pi + 0.5)`` for ``i`` = 0 to 15, and
``x``, ``y`` exact signed integers::

   x = zr   y = zi   t = 0
   if x < 0:  x = -x   y = -y   t = -32768
   for i = 0 to 15:
       if y < 0:  x, y, t = x - (y >>> i), y + (x >>> i), t - A[i]
       else:      x, y, t = x + (y >>> i), y - (x >>> i), t + A[i]
   phase = t mod 2^16, as a signed 16-bit value

7.8 Peak level
~~~~~~~~~~~~~~

With ``Q = Q[c*]``, ``p`` the position of the leading one of ``Q`` and
``b`` the bit of ``Q`` just below it::

   level = 0                  if Q < 2
         = min(2 p + b, 63)   otherwise

The level rises by two steps for each doubling of ``Q``. It reaches 63 at
``Q = 3 x 2^30`` and is held there from ``Q = 2^32`` on, where ``2 p + b``
would give 64 or 65. The level is formed while the estimate is written into
the result FIFO, so the estimate takes no extra cycle.

8. Registers
------------

Only word transfers (``ahb_hsize`` = 2) at word-aligned addresses are
served. Any other transfer, an unmapped address, or a write to a read-only
register ends with an ERROR response and has no effect. IDLE and BUSY
transfers get a zero-wait OKAY. An ERROR response takes two cycles, as
AHB-Lite defines. Accesses to ``ID`` and ``HSTATUS`` complete in the
``hclk`` domain. All others cross to ``dsp_clk`` and insert wait states.

The registers are listed below. Counters saturate at their maximum, and a
write of any value clears them.

.. table:: Register map

   ========= ================ ====== ==========================================
   offset    name             access fields (reset value)
   ========= ================ ====== ==========================================
   0x0000    ID               RO     0x5354_0001
   0x0004    HSTATUS          RO     [0] DSP_IN_RESET
   0x0100    CTRL             RW     [0] HOLD (0), [1] TPL_LOAD (0)
   0x0104    POWER            RW     [0] LANE_ISO (1), [1] LANE_RESET (1)
   0x0108    BATCH_LATENCY    RW     [23:0] (36,000)
   0x010C    STATUS           RO     [0] BUSY, [1] TPL_READY, [5:2] STEP,
                                     [9:6] STAGE, [13:10] stored windows,
                                     [19:14] table entries, [22:20] FIFO
                                     words, [25:23] reserved places
   0x0110    DROP_COUNT       RW0    [15:0] windows dropped
   0x0114    REJECT_COUNT     RW0    [15:0] announcements rejected
   0x0118    LOST_COUNT       RW0    [15:0] rejected reports lost
   0x011C    MISSED_COUNT     RW0    [15:0] bursts missed
   0x0120    BATCH_CYCLES     RO     [17:0] last batch, load to last record
   0x0124    TIME             RO     [25:0] time base
   0x0128    IRQ_STATUS       W1C    [0] MBIST_DONE, [1] DROPPED,
                                     [2] REJECTED, [3] LOST, [4] MISSED
   0x012C    IRQ_ENABLE       RW     [4:0] (0)
   0x0130    MBIST_CTRL       WO     [0] START
   0x0134    MBIST_STATUS     RO     [0] DONE, [1] RUNNING, [2] FAIL,
                                     [26:8] fail bit of each macro
   0x0138    LEVEL_FLOOR      RW     [5:0] level floor (0), from release
                                     2.1's ECO on
   0x4000    TEMPLATE         RW     template memories (section 8.2)
   ========= ================ ====== ==========================================

RW0 is a counter that a write clears. Reserved bits and write-only
registers read 0.

8.1 Register rules
~~~~~~~~~~~~~~~~~~

- ``STATUS`` stored windows counts table entries in the stored state, so
  windows of the running batch are not counted while they are read out.
- ``STATUS.STEP`` follows the batch step codes of section 5.3, with 0 while
  no batch runs, and ``STATUS.STAGE`` gives the transform stage within the
  step (0 to 8 in steps 3 to 9, and 0 in every other step and while no
  batch runs). ``STAGE`` is counted by the batch sequencer one cycle
  behind ``STEP``, so a read in the first cycle of a step can show the
  previous step's last stage, and it can differ from the lane's own stage
  for a few cycles at a stage boundary.
  ``TPL_READY`` is high when ``TPL_LOAD`` is 1 and no batch is running.
- ``BUSY`` is 1 while ``STEP`` is not 0, a dispatch decision that ends
  without a batch included, and a batch is running while ``BUSY`` is 1.
- Setting ``TPL_LOAD`` holds dispatch after the running batch.
- A write to ``POWER`` with bit 0 or bit 1 at 1 while a batch is running
  ends with ERROR and has no effect.
- An event in the cycle of a write that clears its counter leaves the
  counter at 1. A bit of ``IRQ_STATUS`` that is set and cleared in the same
  cycle stays set.
- ``irq`` is high while ``IRQ_STATUS`` and ``IRQ_ENABLE`` share a set bit.
  It follows the ``dsp_clk`` side within four ``hclk`` cycles.
- ``MBIST_CTRL.START`` is accepted only while ``test_mode`` is high, no
  batch is running and memory BIST is not already running. Otherwise the
  write ends with ERROR. A write with bit 0 clear ends with OKAY and has no
  effect.
- ``MBIST_STATUS.FAIL`` is the OR of the 19 fail bits.
- ``MBIST_STATUS`` fail bits 8 to 14 are capture memories 0 to 3 and
  template memories 0 to 2. Bit ``15 + 3k + i`` is lane k's memory i (0
  held spectrum, 1 work buffer 0, 2 work buffer 1).
- ``LEVEL_FLOOR`` is present from release 2.1's ECO on. In release 2.0 and
  the release 2.1 base, 0x0138 is unmapped, and every access to it ends
  with ERROR, as at every unmapped offset. From the ECO on, 0x0138 is an
  ordinary RW register, and a word read or write of it ends with OKAY. A
  read returns the floor in bits 5:0 and 0 in bits 31:6, and a write loads
  bits 5:0 and ignores bits 31:6.

8.2 Template memories
~~~~~~~~~~~~~~~~~~~~~

Template memory ``c`` word ``k`` half ``h`` is at ``0x4000 + 0x1000 c +
8 k + 4 h`` for ``c`` = 0 to 2, half A at ``h`` = 0. A write changes only
that half. Reads and writes are served only while ``STATUS.TPL_READY`` is
high and memory BIST is not running. Any other template access ends with
ERROR and has no effect. Addresses from 0x7000 to 0x7FFF are unmapped.

9. Power and isolation
----------------------

The lanes' supply is switched on the board. Every lane output is clamped
to 0 in the top while ``LANE_ISO`` is 1 and ``test_mode`` is low. In test
mode neither ``LANE_ISO`` nor ``LANE_RESET`` acts, and the lanes are reset
by ``dsp_rst_n`` directly.

The chip's power manager must keep the following sequences.

.. table:: Power sequences

   ===== ============================================ ===========================
   step  power-up                                     power-down
   ===== ============================================ ===========================
   1     switch VDD_SW on, wait until it is stable,   set ``CTRL.HOLD``, wait for
         then 8 ``hclk`` cycles more                  ``STATUS.BUSY`` = 0
   2     write ``POWER`` = 0b01 (reset released)      write ``POWER`` = 0b01
                                                      (isolation on)
   3     wait 8 ``hclk`` cycles                       write ``POWER`` = 0b11
                                                      (reset on)
   4     write ``POWER`` = 0b00 (isolation released)  switch VDD_SW off
   5     clear ``CTRL.HOLD``                          
   ===== ============================================ ===========================

While a lane is off its outputs are unknown. No unknown reaches a top
register or port, and the next batch after power-up gives the same results
as before.

10. Memory BIST
---------------

Memory BIST runs March C- on all 19 memories through their BIST ports at
``dsp_clk`` speed, with 0 and 1 the all-zeros and all-ones words::

   any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)

It is started by writing ``MBIST_CTRL.START`` with ``test_mode`` high. The
top tests its memories one at a time (capture 0 to 3, then template 0 to
2) while each lane tests its own three in turn. ``MBIST_STATUS.DONE`` is set
when all have finished, which takes about 36,000 cycles, and each fail bit
is set if any read of that memory differed. A start clears ``DONE`` and
every fail bit, and ``RUNNING`` stays 1 until ``DONE`` is set. All memories
hold zeros afterwards, templates included.

11. Lane partition interface
----------------------------

11.1 Ports
~~~~~~~~~~

The ports of ``stawell_lane`` face the spine on its south edge.

.. table:: Lane ports

   ============== ===== ====== ===================================================
   port           dir   width  function
   ============== ===== ====== ===================================================
   ``dsp_clk``    in    1      clock
   ``rst_n``      in    1      reset, active low, released synchronously by the top
   ``ctl_start``  in    1      one-cycle command strobe
   ``ctl_op``     in    3      0 load, 1 forward, 2 inverse, 3 to 7 reserved
   ``ctl_cand``   in    2      candidate of an inverse command
   ``ctl_half``   in    1      half of an inverse command (0 A, 1 B)
   ``ctl_done``   out   1      one-cycle pulse when a command has finished
   ``cap_valid``  in    1      capture sample valid
   ``cap_data``   in    32     capture sample
   ``tpl_valid``  in    1      template word valid
   ``tpl_data``   in    32     template word
   ``pk_valid``   out   1      peak record beat valid
   ``pk_last``    out   1      last beat of a record
   ``pk_data``    out   32     peak record beat
   ``bist_start`` in    1      one-cycle BIST strobe
   ``bist_done``  out   1      BIST finished, held until the next start
   ``bist_fail``  out   3      fail bit of each memory, held with done
   ``test_mode``  in    1      test mode, not read inside the lane
   ``scan_en``    in    1      scan shift enable
   ``scan_in``    in    4      scan chain inputs
   ``scan_out``   out   4      scan chain outputs
   ============== ===== ====== ===================================================

11.2 Commands
~~~~~~~~~~~~~

Cycle numbers below are counted at the lane's pins from the cycle in which
``ctl_start`` is high (cycle 0). A start is taken only while the lane is
idle, and ignored otherwise or with a reserved code. The lane is idle again
in the cycle of its ``ctl_done``, so a start in that cycle is taken.

- Load (0): each cycle with ``cap_valid`` high, from cycle 0 on, writes
  ``cap_data`` to work buffer 0 at the next address, from 0 to 511. Samples
  before the start and after the 512th are ignored. ``ctl_done`` follows within
  8 cycles of the 512th sample.
- Forward (1): the forward transform of work buffer 0 into the held
  spectrum. ``ctl_done`` by cycle 4,698.
- Inverse (2): ``tpl_valid`` is high in cycles ``TPL_LEAD`` to
  ``TPL_LEAD`` + 511, carrying ``T[b(i)]`` in cycle ``TPL_LEAD + i``, with
  ``b(2m) = m`` and ``b(2m+1) = m + 256``. The lane multiplies, transforms,
  tracks the peak, reads the two neighbours back and sends the peak record.
  ``ctl_done`` comes in the cycle after ``pk_last``, by cycle 4,714.

The lane reads the held spectrum only in inverse commands, so it stays
valid until the next forward command.

11.3 Peak record
~~~~~~~~~~~~~~~~

A record is five beats with ``pk_valid`` high in consecutive cycles and
``pk_last`` on the fifth, as below.

.. table:: Peak record

   ===== ===========================================================
   beat  ``pk_data``
   ===== ===========================================================
   0     [11:10] candidate, [9] half, [8:0] peak lag ``n``, rest 0
   1     ``y[n]``
   2     ``M(n)``
   3     ``M(n-)``
   4     ``M(n+)``
   ===== ===========================================================

11.4 BIST
~~~~~~~~~

``bist_start`` runs March C- on the held spectrum, work buffer 0 and work
buffer 1 in turn. It is taken only while the lane is idle and no BIST is
running. ``bist_done`` falls in the cycle after the start and rises when
the third memory has finished. ``bist_fail[i]`` is memory i's result. Both
are 0 after reset. The lane takes no command during BIST.
