=====================================
Tracking engine interface
=====================================

The tracking engine, ``tracking_engine``, is one flat block with a core clock ``clk`` (104 MHz) and an APB clock ``pclk`` (25 MHz), asynchronous to each other.
Every figure below is given for the parameter ``HEADS``, the number of heads, which is 6 in this release (the default of the top level) and may be set from 6 to 11.
Head ``h`` owns bit ``h`` of every per-head port vector, and bits ``[8h+7:8h]`` or ``[32h+31:32h]`` of the wide ones.

Ports
=====

All inputs are sampled and all outputs are launched on the rising edge of their clock.
Every output named below as a strobe or valid is low while its domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 9.615 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 40 ns
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 16
     - pclk
     - byte address, APB4
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB4 transfer control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - byte strobes
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, zero on an error response
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - error response, valid with ``apb_pready``
   * - ``bin_valid``
     - in
     - HEADS
     - clk
     - a photon-count bin is present for the head
   * - ``bin_last``
     - in
     - HEADS
     - clk
     - last bin of the dwell, qualified by ``bin_valid``
   * - ``bin_count``
     - in
     - 8 x HEADS
     - clk
     - unsigned count of the bin
   * - ``tune_strobe``
     - out
     - HEADS
     - clk
     - one-cycle pulse: a new tuning word is on ``tune_word``
   * - ``tune_word``
     - out
     - 32 x HEADS
     - clk
     - synthesizer tuning word, held between strobes, zero after reset
   * - ``raw_in_valid``
     - in
     - 1
     - clk
     - pass-through beat present
   * - ``raw_in_data``
     - in
     - 136
     - clk
     - pass-through data
   * - ``raw_out_valid``
     - out
     - 1
     - clk
     - ``raw_in_valid`` two cycles later
   * - ``raw_out_data``
     - out
     - 136
     - clk
     - ``raw_in_data`` two cycles later
   * - ``res_tvalid``
     - out
     - 1
     - clk
     - AXI4-Stream result beat present
   * - ``res_tready``
     - in
     - 1
     - clk
     - sink accepts the beat
   * - ``res_tdata``
     - out
     - 128
     - clk
     - ``{T, Bz, By, Bx}``, 32 bits each, ``Bx`` in ``[31:0]``
   * - ``res_tid``
     - out
     - 4
     - clk
     - head number of the beat
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 17
     - clk, pclk
     - chain inputs, bits 0 to 15 on ``clk`` and bit 16 on ``pclk``
   * - ``scan_out``
     - out
     - 17
     - clk, pclk
     - chain outputs, as ``scan_in``

In the RTL ``scan_out`` is driven low and ``scan_in`` is unused. The chains are stitched in the layout, and a functional user holds ``scan_en`` and ``test_mode`` low.

Count bins and tuning words
===========================

A head runs sweeps. A sweep visits the enabled lines of the head in increasing line number, and each line's offsets 0 to N-1, where N is ``OFFSET_LAST`` + 1. Each visit is a hop.
For every hop the head sends one tuning word on ``tune_word`` with a one-cycle ``tune_strobe``. The word is

    ``tune_word = WORKING(line) + OFFSET_START + index * OFFSET_STEP`` (modulo 2^32),

where ``index`` is the offset number and all three terms are taken as 32-bit two's-complement numbers.

The front end then returns the dwell of that hop as bins, one bin per cycle at most, with ``bin_last`` on its last bin.
Dwells follow each other with no gap in the bin stream: the first valid bin after a ``bin_last`` belongs to the next hop, even when it arrives before that hop's tuning word.
A dwell holds at least two bins. The head accepts a valid bin in every cycle while it runs, and the bin counter ``BIN_COUNT`` counts each accepted bin.

Bins are ignored, and counted in ``IGNORED_BINS``, while the head is stopped, while it is held for an overrun, and while the core domain is in reset (the counter then does not count).
A ``bin_last`` that ends a dwell is at ``bin_last`` in cycle t, and the next tuning word is at ``tune_strobe`` in cycle t + 4, also where the next hop starts a new sweep. This hop latency is at most 6 cycles in every case but the overrun hold.

Correlation
-----------

Each weight word holds four signed 8-bit weights: slope, value, width and baseline. Each accepted bin, as an unsigned count c, adds c x w for each of the four weights w of its hop to that weight's dwell sum.
At the end of the dwell the four dwell sums are added into the line's four sums of the current bank. The first dwell of a line in a sweep loads the sums instead of adding and sets the line's visited bit for that bank.
Dwell sums and line sums are 32-bit two's complement and saturate at -2^31 and 2^31 - 1. A saturation sets the line's overflow flag in ``HEAD_FLAGS``.
A bin adds at most 255 x 128 = 32,640 in magnitude, so with 64 offsets a line's sums cannot saturate while every dwell holds at most 1,028 bins, and a dwell of 1,029 bins or more can saturate them.

Sweep boundary
--------------

When the last dwell of a sweep ends the head does, in one cycle: swap the sum banks, clear the visited bits of the new current bank, copy each line's ``NEXT`` into ``WORKING`` and count the sweep in ``SWEEP_COUNT``.
It raises its update request once the last dwell's sums and visited bit are in the finished bank, at most 6 cycles after the boundary. Bins of the next sweep go to the new current bank from the first one.
The update request stays up until the shared unit has written the line's new ``NEXT`` and ``INTEGRATOR`` words of every line and then ``UPDATE_DONE``.
The update counts as outstanding from its boundary until ``UPDATE_DONE``, also in the cycles before the request rises, and ``HEAD_STATUS[1]`` shows it from the cycle after the boundary.
If a sweep ends while the head's previous update is outstanding, the head holds at the boundary: it sets ``HEAD_FLAGS.overrun``, sends no tuning word and ignores bins until the request falls, then takes the boundary as above and goes on. ``RUN`` is sampled when the held boundary is taken. ``HEAD_STATUS[1]`` then reads 0 for one cycle, the cycle in which the held boundary is taken. The hop latency of that hop is then longer than 4 cycles.

A rising ``RUN`` bit arms a start, which is taken once the head is stopped and not pending. Clearing ``RUN`` before the start is taken cancels it. A start taken in the cycle in which ``RUN`` is cleared stands, and the head finishes that sweep and stops. Starting a head copies ``NEXT`` into ``WORKING``, clears the visited bits of the current bank, and sends the first tuning word within 8 cycles of the APB write. No update request is raised at a start.
Clearing a head's ``RUN`` bit lets the head finish its sweep. At that sweep's boundary the head swaps banks and raises its update request as usual, then stops instead of sending a tuning word.
If ``LINE_ENABLE`` is zero when the start would be taken, the start is dropped and ``RUN`` must rise again. A ``RUN`` bit set again before the stopping boundary lets the head go on as if it had never been cleared, because the bit is sampled at the boundary.
A head accepts bins from the cycle of its first tuning word after a start or after an overrun hold ends. Bins before that are ignored and counted.
A reset of the ``clk`` domain during a service leaves ``NEXT`` and ``INTEGRATOR`` updated for the lines already written and unchanged for the rest, and the partly written record is not pending.
A head counts as running from its start until it stops, and as pending while its update request is up.

Servo and solve
---------------

The shared unit serves heads whose update request is up, one at a time, in round-robin order. The next head is the lowest waiting head number above the head served last, or the lowest waiting head when none is above it, and head 0 comes first after reset. For each line j of the head it computes, with the finished bank (the bank that is not current):

* for a visited line, with e = finished slope sum, i = ``INTEGRATOR`` and the gains ``SERVO_KI`` and ``SERVO_KP``:

  | i' = sat32(i + ((KI x e) >>> 16))
  | d = sat32(i' + ((KP x e) >>> 16))
  | ``NEXT`` = ``NOMINAL`` + d (modulo 2^32), and ``INTEGRATOR`` = i'

* in revision 2, with the integrator limit enabled (``SERVO_ILIMIT[31]``) and L = ``SERVO_ILIMIT[30:0]``, the integrator is bounded before it is used:

  | i' = clamp(sat32(i + ((KI x e) >>> 16)), -L, L)
  | d = sat32(i' + ((KP x e) >>> 16)) with the clamped i'
  | ``NEXT`` = ``NOMINAL`` + d (modulo 2^32), and ``INTEGRATOR`` = i'

  A clamp that changes the value (sat32(...) above L or below -L) sets ``ENGINE_FLAGS[0]``. With the limit disabled revision 2 computes exactly as revision 1.

* for a line that was not visited in the finished sweep, ``NEXT`` and ``INTEGRATOR`` are left as they are and d = ``NEXT`` - ``NOMINAL`` (modulo 2^32, as a signed number).

Here KI x e and KP x e are exact 48-bit products of a 16-bit and a 32-bit two's-complement number, ``>>>`` is an arithmetic shift, and sat32 saturates to the 32-bit two's-complement range. clamp(v, -L, L) is v limited to the range from -L to L, so L = 0 holds the integrator at zero, and with L = 2^31 - 1 only a sum that saturates at -2^31 is changed, to -(2^31 - 1).
A host write of ``INTEGRATOR`` is stored as written, beyond L too. The limit applies at that line's next servo, and a line that is not visited is left as it is.

The solve then gives four results y0 to y3 (Bx, By, Bz and T) from the head's pseudo-inverse P (4 x 8 coefficients, 16-bit two's complement) and offsets o (32-bit two's complement) in the pseudo-inverse bank in use:

    y_r = sat32(((sum over j of P[r][j] x d_j) >>> 16) + o_r),

with the sum exact, then the shift, then the offset added and saturated.
The head's record is written into the snapshot write bank. The shared unit finishes all heads within 1,024 cycles of a sweep end that they share, at every head count up to 11.

Registers and memories
======================

APB
---

The bridge is an APB4 slave. Every access takes wait states while its target is reached across the clock boundary.
An access starts on ``apb_psel`` alone, and ``apb_penable`` is not read. APB4 raises ``apb_penable`` in the cycle
after the setup phase in every transfer, so the bridge's own state gives the phase, and an access whose setup
phase fell in an APB reset still completes after it.
An access completes with ``apb_pslverr`` high, no effect and zero read data when:

* ``apb_paddr[1:0]`` is not zero, or the address is not mapped below, or a head number is ``HEADS`` or more,
* a write has ``apb_pstrb`` other than ``4'hF``,
* a write goes to a read-only register, or a read to a write-only one,
* a write is refused by a rule below (head running, bank in use), or a read is refused (snapshot write bank),
* the core domain is in reset, as the section on resets states.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - address
     - contents
   * - ``0x0000 + 0x1000 x h``
     - head h, h = 0 to HEADS - 1, laid out as the next table
   * - ``0xC000``
     - pseudo-inverse bank 0, 256 words
   * - ``0xC400``
     - pseudo-inverse bank 1, 256 words
   * - ``0xC800``
     - snapshot bank 0, 256 words, read only
   * - ``0xCC00``
     - snapshot bank 1, 256 words, read only
   * - ``0xF000``
     - engine registers

Head region
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 48

   * - offset
     - name
     - access
     - contents
   * - ``0x000 + 4 x (64 x line + offset)``
     - weights
     - rw
     - ``{baseline, width, value, slope}``, slope in ``[7:0]``, line 0 to 7, offset 0 to 63
   * - ``0x800 + 0x40 x line + 0x00``
     - ``NOMINAL``
     - rw, H
     - nominal center of the line
   * - ``0x800 + 0x40 x line + 0x04``
     - ``WORKING``
     - ro
     - center used by the current sweep
   * - ``0x800 + 0x40 x line + 0x08``
     - ``NEXT``
     - rw, H
     - center for the next sweep
   * - ``0x800 + 0x40 x line + 0x0C``
     - ``INTEGRATOR``
     - rw, H
     - servo integrator, two's complement
   * - ``0x800 + 0x40 x line + 0x10 + 4 x k``
     - ``SUM0[k]``
     - ro
     - bank 0 sums, k = 0 slope, 1 value, 2 width, 3 baseline
   * - ``0x800 + 0x40 x line + 0x20 + 4 x k``
     - ``SUM1[k]``
     - ro
     - bank 1 sums, as ``SUM0``
   * - ``0x800 + 0x40 x line + 0x30``
     - ``FINISHED_SLOPE``
     - ro
     - slope sum of the bank that is not current
   * - ``0xA00``
     - ``LINE_ENABLE``
     - rw, H
     - ``[7:0]`` one bit a line
   * - ``0xA04``
     - ``OFFSET_LAST``
     - rw, H
     - ``[5:0]`` offsets per line less one
   * - ``0xA08``
     - ``OFFSET_START``
     - rw, H
     - offset of index 0, two's complement
   * - ``0xA0C``
     - ``OFFSET_STEP``
     - rw, H
     - offset step, two's complement
   * - ``0xA10``
     - ``HEAD_STATUS``
     - ro
     - ``[0]`` running, ``[1]`` update outstanding, ``[2]`` current bank, ``[3]`` held for overrun, ``[15:8]`` visited bits of the current bank, ``[23:16]`` visited bits of the finished bank
   * - ``0xA14``
     - ``HEAD_FLAGS``
     - rw1c
     - ``[7:0]`` sum overflow a line, ``[8]`` overrun; a 1 written clears the flag, and a flag set in the same cycle stays set
   * - ``0xA18``
     - ``SWEEP_COUNT``
     - ro
     - sweeps finished since reset
   * - ``0xA1C``
     - ``BIN_COUNT``
     - ro
     - bins accepted since reset, wraps
   * - ``0xA20``
     - ``IGNORED_BINS``
     - ro
     - valid bins ignored since reset, wraps
   * - ``0xA24``
     - ``UPDATE_DONE``
     - none
     - written by the shared unit alone; an APB access gets an error

A host write to a register marked H is refused with an error while the head is running or pending. Reads are always allowed. Unused bits read as zero and are not written. Other offsets are not mapped.
A register's reset value is zero, but for ``NOMINAL``, ``WORKING``, ``NEXT``, ``INTEGRATOR`` and the sums, which keep their value through a reset and are undefined after power-up. The weights, pseudo-inverse and snapshot memories keep their contents through a reset too.

Engine registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - address
     - name
     - access
     - contents
   * - ``0xF000``
     - ``ENGINE_INFO``
     - ro
     - ``{16'h4D54, 8'h02, HEADS}``; ``[15:8]`` is the revision, ``8'h01`` in revision 1
   * - ``0xF004``
     - ``RUN``
     - rw
     - one bit a head
   * - ``0xF008``
     - ``ENGINE_STATUS``
     - ro
     - ``[0]`` engine running, ``[1]`` shared unit busy, ``[2]`` pseudo-inverse bank in use, ``[3]`` pseudo-inverse change pending, ``[4]`` snapshot write bank, ``[5]`` snapshot exchange pending
   * - ``0xF00C``
     - ``COMMAND``
     - wo
     - ``[0]`` change the pseudo-inverse bank in use, ``[1]`` exchange the snapshot banks
   * - ``0xF010``
     - ``SERVO_KP``
     - rw, E
     - ``[15:0]`` proportional gain, two's complement
   * - ``0xF014``
     - ``SERVO_KI``
     - rw, E
     - ``[15:0]`` integral gain, two's complement
   * - ``0xF018``
     - ``RECORDS_SKIPPED``
     - ro
     - records overwritten before they were sent, wraps
   * - ``0xF01C``
     - ``RECORDS_SENT``
     - ro
     - result beats accepted by the sink, wraps; a beat counts from the core cycle after its handshake
   * - ``0xF020``
     - ``HEAD_RUNNING``
     - ro
     - one bit a head, as ``HEAD_STATUS[0]``
   * - ``0xF024``
     - ``HEAD_PENDING``
     - ro
     - one bit a head, the update request, which rises up to 6 cycles after the boundary and falls at ``UPDATE_DONE`` (``HEAD_STATUS[1]`` is set from the cycle after the boundary)
   * - ``0xF028``
     - ``SERVO_ILIMIT``
     - rw, E
     - ``[30:0]`` integrator limit L, ``[31]`` limit enable; revision 2
   * - ``0xF02C``
     - ``ENGINE_FLAGS``
     - rw1c
     - ``[0]`` integrator limited; a 1 written clears the flag, and a flag set in the same cycle stays set; revision 2

The engine is running while any head is running or pending, or the shared unit is busy. Access E is refused while the engine is running.
Engine registers reset with the core reset to zero, ``SERVO_ILIMIT`` and ``ENGINE_FLAGS`` included. In revision 1 the offsets ``0xF028`` and ``0xF02C`` are not mapped.

A ``COMMAND`` bit written while the same change is already pending has no further effect.
A pending pseudo-inverse bank change acts when a head's servo starts, or at once while no head is between the start of its servo and the end of its solve. A head's solve uses the bank in use when its servo starts.
The snapshot banks exchange between two records, at once if none is being written. A head's record is started before its ``UPDATE_DONE``, so an exchange commanded after the update is done leaves the record in the bank that the host can then read.
A change still pending when the shared unit goes idle acts then.

Pseudo-inverse banks
--------------------

Head h uses 20 words from word 20 x h. Word 20 x h + 4 x r + k (r = 0 to 3, k = 0 to 3) holds ``P[r][2k]`` in ``[15:0]`` and ``P[r][2k+1]`` in ``[31:16]``, and word 20 x h + 16 + r holds o_r.
Reads are always allowed. While the engine is running, a write to the bank in use, or to the other bank while a change is pending, is refused.

Snapshot banks and the result stream
------------------------------------

Head h's record lies in words 16 x h to 16 x h + 15 of the bank:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - word
     - contents
   * - 0
     - ``SWEEP_COUNT`` of the head after the finished sweep
   * - 1 to 4
     - Bx, By, Bz, T
   * - 5 to 12
     - ``NEXT`` of lines 0 to 7 after the update
   * - 13
     - ``[7:0]`` visited bits of the finished bank
   * - 14, 15
     - zero

The host may read the bank that is not the write bank. A read of the write bank, and every write, is refused.

Each record, once written, is pending for the stream, together with the number of the bank that holds it. The stream sends each pending record as one beat, ``res_tdata`` = words 4, 3, 2, 1 of the record and ``res_tid`` = h, from the bank stored with it, whatever exchanges follow.
When the stream is free it takes the pending record of the lowest head number. It does not take a record that is being written, and the shared unit does not start a head's record while the stream is reading that head's record.
A record that is still pending when the same head's next record is written is dropped and counted in ``RECORDS_SKIPPED``, so a stalled sink never stalls the shared unit. Beats follow AXI4-Stream: once ``res_tvalid`` is high, ``res_tdata`` and ``res_tid`` hold until ``res_tready`` is high.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - weight prefetch and an APB access to the same weight RAM
     - the prefetch goes first; the APB access waits at most one cycle. An APB write to the word being prefetched in the same cycle is seen from the following dwell that reads that word.
   * - shared unit and APB on the head chain
     - the shared unit goes first; APB accesses wait for a free slot.
   * - shared unit, stream and APB on a snapshot bank
     - shared unit, then stream, then APB.
   * - shared unit and APB on a pseudo-inverse bank
     - shared unit first.
   * - APB line-state or head-configuration write while the head runs or is pending
     - refused with an error, no effect.
   * - two host commands of the same kind before the first acts
     - one change.
   * - a bank change command during a head's service
     - acts at the next servo start at the latest, never between a head's servo start and the end of its solve; a record never mixes two pseudo-inverse banks.
   * - host read of a snapshot bank, and an exchange that makes it the write bank before the read is granted
     - the read is refused.

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is asynchronous at the port. Each reset's minimum length is 160 ns, which is 4 ``pclk`` periods: the other domain's two-flop synchronizer takes up to 3 periods of its own clock to see it, and the domain's own synchronizer 2 more of its own.

Every register that drives a memory's inputs, and all other control state and valid bits of the ``clk`` domain, is reset synchronously, two ``clk`` cycles after ``rst_n`` falls, so a memory access is never cut inside a cycle. Data registers behind a valid bit, except ``tune_word``, have no reset. ``tune_strobe``, ``res_tvalid`` and ``raw_out_valid`` fall at once with ``rst_n``.

While the ``clk`` domain is in reset, tuning strobes, ``res_tvalid`` and ``raw_out_valid`` are low, bins are ignored, and an APB access completes with an error and no effect.
While the ``pclk`` domain is in reset, ``apb_pready`` is low, so an access started in the first cycles after ``presetn`` rises waits until the bridge is out of reset and then completes as usual.

An APB access cut by a reset takes full effect or none:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - point of the access
     - ``rst_n`` alone
     - ``presetn`` alone
   * - setup phase, or request not yet seen by the ``clk`` side
     - error response, no effect
     - no effect
   * - request seen, access under way in the ``clk`` domain
     - error response, or a normal one if the acknowledge reaches the ``pclk`` side before the reset does; a write takes full effect or none, never after the reset, and full effect where the response is normal
     - a write takes full effect; a read has no effect
   * - acknowledge returned, transfer not yet complete
     - a write has taken full effect; the response is normal if the acknowledge reaches the ``pclk`` side before the reset does, else an error
     - the write has taken full effect
   * - the first access after the reset ends
     - error response and no effect while the ``pclk`` side still sees the reset (at most 3 ``pclk`` cycles), else as usual
     - completes as usual, with its own data

After ``presetn`` alone the ``clk`` side finishes an access that it had taken, discards its reply, and takes no new request until then, so a new read never gets the data of the cancelled one.
A read never completes without error with data from a reset register or from a cancelled access.
