=====================================
Tracking engine specification
=====================================

The tracking engine keeps ``HEADS`` diamond NV magnetometer heads (6 in this release, the default of the top level) locked to their ODMR lines and turns the tracked line positions into the field and temperature at each head.
Every head hops its microwave synthesizer over eight lines at up to 64 offsets a line, correlates the photon counts that come back against four line-shape weights of each offset, and keeps the sums and servo state of every line.
When a head finishes a sweep, a shared unit closes the PI loop of each of its lines and maps the eight line deviations through the head's pseudo-inverse to Bx, By, Bz and T, which are stored in a snapshot memory and sent on an AXI4-Stream port.
The block is one flat level, ``tracking_engine``, on sky130hd at 104 MHz, with ``HEADS`` + 4 SRAM macros (10 at the chosen ``HEADS`` = 6), and it also carries the chip's 136-bit raw-capture stream across its outline in two register stages.
Ports, registers and the behaviour seen at the ports are specified in "Tracking engine interface" and are not repeated here.

The block is implemented flat. A hardened head would block met1 to met4 over its area, and because met5 is kept for the chip's power mesh, every north-south wire and the pass-through would then need a channel between partitions that the 7 mm2 outline cannot hold.

Data flow
=========

A sweep visits the enabled lines of a head in increasing line number, and each line's offsets in turn.
For every hop the hop sequencer adds the hop's offset to the line's working center and sends the sum north as a tuning word with a one-cycle strobe.
The front end answers with at most one count bin per cycle and marks the last bin of the dwell. The dwell length is the front end's.

The correlator bank multiplies each bin by the four weights of its hop, which were prefetched from the head's weight RAM during the previous dwell, and accumulates the four products over the dwell.
At the end of the dwell the four dwell sums are added into the line's sums in the bank of the sweep that the dwell belongs to.
The first dwell of a line in a sweep loads the sums instead of adding and sets the line's visited bit for that bank, so a bank is not cleared explicitly.

At the sweep boundary the head swaps its sum banks, clears the visited bits of the new current bank, copies each line's ``NEXT`` into ``WORKING`` and raises its update request.
The sequencer reads only ``WORKING``, so one pass over a line uses one center.
The shared unit serves the waiting heads in turn over the state chain. For each visited line it computes the new integrator, the deviation and the next center from the finished slope sum, writes ``INTEGRATOR`` and ``NEXT`` back and keeps the deviation.
A line that was not visited keeps its state, and its deviation is ``NEXT`` less ``NOMINAL``.
The solve then multiplies the eight deviations by the head's 4 x 8 pseudo-inverse, adds the head's offsets and writes the head's record into the snapshot write bank, and the result stream sends it as one beat.
The error measured in sweep k therefore steers the tuning words of sweep k + 2. This delay is fixed, and the loop gains must allow for it.
The arithmetic is given in "Tracking engine interface, section Servo and solve".

Host accesses arrive over APB on ``pclk`` and cross into ``clk`` in the APB bridge.
Accesses to a head's registers, line state and weights travel on the state chain at lower priority than the shared unit. The engine registers and the four table banks are reached from ``control_registers`` directly.

Modules
=======

One module a file in ``rtl/``, named as the file.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - module
     - count
     - contents
   * - ``tracking_pkg``
     - package
     - chain request and reply types, address constants
   * - ``tracking_engine``
     - top
     - parameter ``HEADS`` (6, accepted 6 to 11), ports of the interface, the head ring, the shared units
   * - ``tracking_head``
     - HEADS
     - the head's four units, its registers and its node on the state chain, with parameter ``HEAD``
   * - ``hop_sequencer``
     - HEADS
     - line and offset counters, offset generator, tuning word adder and output register
   * - ``correlator_bank``
     - HEADS
     - bin input register, four 8 x 8 multipliers in two stages, four dwell accumulators
   * - ``line_state``
     - HEADS
     - centers, integrators, two banks of four sums and visited bits for eight lines, clock gated by line and bank
   * - ``weight_ram``
     - HEADS
     - one ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 arbitrated: prefetch first, then the chain
   * - ``servo_solver``
     - 1
     - service sequencer, chain master, one pipelined 16 x 32 multiply-accumulate
   * - ``table_ram``
     - 4
     - one ``sky130_sram_1kbyte_1rw1r_32x256_8``, port 0 arbitrated among up to three requesters in fixed priority
   * - ``result_stream``
     - 1
     - pending records with their bank, record reader, two-entry skid buffer, AXI4-Stream source
   * - ``apb_bridge``
     - 1
     - APB4 slave on ``pclk``, four-phase request and acknowledge into ``clk``
   * - ``control_registers``
     - 1
     - engine registers, address decode, chain injection of host accesses
   * - ``raw_passthrough``
     - 1
     - two register stages of 137 bits
   * - ``clock_gate``
     - wrapper
     - ``sky130_fd_sc_hd__sdlclkp`` with ``scan_en`` on its test enable
   * - ``synchronizer``
     - wrapper
     - two flops, the first of which is not scanned
   * - ``reset_synchronizer``
     - wrapper
     - asynchronous assertion, synchronous release, bypassed by the reset port when ``test_mode`` is set

Every array, port width, macro count and floorplan position follows ``HEADS``.

Correlator and line state
=========================

Pipeline
--------

A bin at the ports in cycle t moves through the head as below. Each row gives the cycle in which the register holds the bin's value.

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - register
     - cycle
     - contents
   * - ports
     - t
     - ``bin_valid``, ``bin_last``, ``bin_count``
   * - bin input register
     - t + 1
     - the bin and its last flag, in the head's band
   * - multiply stage 1
     - t + 2
     - partial products of the four 8 x 8 multiplies, with the bin's bank and first-dwell flag attached
   * - multiply stage 2
     - t + 3
     - four products of the unsigned count and a signed weight
   * - dwell accumulator
     - t + 4
     - loaded with the product on the first bin of a dwell, added to otherwise
   * - line sum
     - t + 5
     - written on the last bin of a dwell, into the bank carried with the bin

For dwells that follow each other without a gap, the line-sum adder takes the finished dwell's total from the accumulators in cycle t + 4, and the next dwell's first product loads the accumulators at the end of that cycle. The clear therefore costs no cycle.
This accumulate-or-load and the line-sum add are the paths of the head that must close in one cycle while bins arrive every cycle.

The bank and the first-dwell flag are attached one cycle after the input register, once the sequencer has moved on for a bin that follows ``bin_last``, and travel with the bin because the last dwell of a sweep reaches the line sums three cycles after the boundary has swapped the banks.
The first-dwell flag is set for offset index 0. A line's visited bit cannot serve, because earlier dwells of the same line may still be in the pipeline when it is read.
The update request is raised in the cycle after the last dwell's sums and visited bit have been written, so the shared unit never reads a finished bank that is still being written.

Weight prefetch
---------------

The prefetch runs two hops ahead. When the last bin of dwell n is in the input register, the sequencer issues the read of hop n + 2, the hop after the one now starting, including the first hops of the next sweep. A start issues its first two reads two cycles apart.
The word waits in a holding register and moves into the multipliers' clock-gated weight register with the first bin of its dwell.
Because a dwell holds at least two bins, prefetches are at least two cycles apart, and a chain access to the weight RAM waits at most one cycle. This holds while chain accesses to one head's weight RAM are also at least two cycles apart, which one APB access at a time ensures.

Hop latency
-----------

The hop latency is counted from the cycle in which ``bin_last`` is at the port to the cycle in which ``tune_strobe`` is at the port.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - step
   * - t
     - ``bin_last`` at the port
   * - t + 1
     - bin input register
   * - t + 2
     - sequencer advance: line and offset counters and the offset register, which loads ``OFFSET_START`` for index 0 and adds ``OFFSET_STEP`` otherwise. At a sweep boundary ``NEXT`` is copied into ``WORKING`` on the same edge.
   * - t + 3
     - center plus offset
   * - t + 4
     - output register in the north pin strip, ``tune_strobe`` and ``tune_word`` at the ports

The design uses 4 cycles of the 6-cycle settling budget of the synthesizers.
The two spare cycles are kept for a repeater register on the route from the head's band to the north pin strip, if placement needs one. Such a register must delay the strobe and the word alike.

Longest dwell without saturation
--------------------------------

A weight lies in -128 to 127 and a count in 0 to 255, so a bin adds at most 255 x 128 = 32,640 in magnitude to a dwell sum.
Over the 64 offsets of a line, dwells of D bins give a line sum of at most 64 x 32,640 x D = 2,088,960 x D.
At D = 1,028 this is 2,147,450,880, which still fits in the range of -2^31 to 2^31 - 1, so 1,028 bins is the longest dwell that cannot saturate.
At D = 1,029 the sum can reach -2,149,539,840, beyond -2^31.
A test of saturation must therefore use dwells of at least 1,029 bins at weight -128 and count 255 on all 64 offsets.
The dwell accumulators saturate too, but they hold one dwell and cannot saturate below 65,794 bins.

Shared unit
===========

Service of one head
-------------------

For head h the shared unit reads ``HEAD_STATUS`` and ``SWEEP_COUNT``, then for each line the words that the servo needs (``FINISHED_SLOPE``, ``INTEGRATOR`` and ``NOMINAL`` for a visited line, ``NEXT`` and ``NOMINAL`` for another), writes ``INTEGRATOR`` and ``NEXT`` of each visited line, and last writes ``UPDATE_DONE``, which lowers the head's update request.
The reads of the next waiting head are issued while the current head is served, so the ring's round trip is paid once in a busy period.
The 20 pseudo-inverse words of the head are read from the bank in use, and the record is written as 16 words into the snapshot write bank.

The next head is chosen in round-robin order when its first read is issued: the lowest waiting head number above the head chosen last, or the lowest waiting head when none is above it. Head 0 comes first after reset, and a head that overruns in every sweep cannot keep a higher head waiting. A head whose request rises after the choice waits for the following one.
An update counts as outstanding from its sweep boundary, a few cycles before the request rises, until ``UPDATE_DONE``, and ``HEAD_STATUS[1]`` shows it from the cycle after the boundary, as "Tracking engine interface, section Sweep boundary" gives.

Resources
---------

The multiply-accumulate takes one multiply a cycle, and each request on the chain takes one slot a cycle.
With every line visited, one head's service needs the following.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - resource
     - per head
     - made up of
   * - multiplies
     - 48
     - 16 for the servo (KI x e and KP x e of each line) and 32 for the solve (4 x 8)
   * - chain slots
     - 43
     - 2 status reads, 24 line reads, 16 writes and the ``UPDATE_DONE`` write
   * - pseudo-inverse reads
     - 20
     - 16 coefficient words and 4 offset words
   * - snapshot writes
     - 16
     - one record

The multiplier is the limiting resource at 48 cycles a head. The chain carries 43 requests in that time and leaves 5 slots a head for host accesses.
To keep the multiplier busy, each line read of the next head must be issued at least one ring round trip before the multiply that uses it, and its status reads one round trip before its line reads.
Two round trips (32 cycles at ``HEADS`` = 11) are as long as the 32 multiplies of a solve, so the next head's status reads are issued during the current head's servo and its line reads during the solve.

Busy period
-----------

The worst case is a sweep end shared by all heads with every line visited.
The multiplier is not kept busy in every cycle, and a head costs about 63 cycles rather than 48, for three reasons:
the write-backs of ``INTEGRATOR`` and ``NEXT`` take the chain in every cycle of the servo and cannot wait,
the next head's line reads go out only once the servo has used that line's buffer, so the last line's reply arrives late and the next servo waits,
and each solve starts with four cycles of pseudo-inverse reads.
The record is not written from a buffer. The solve waits instead while the stream reads the same head's previous record, at most 4 cycles.

Counted from the update request, which follows ``bin_last`` at the ports by 5 cycles, a simulation of the shared units with a simplified head (not part of the committed bench) gave the last record written after 576 cycles at ``HEADS`` = 10 and 639 at ``HEADS`` = 11, and the last beat on the stream after 585 and 648.
Both stay below the 1,024 cycles allowed. At the chosen ``HEADS`` = 6 the workload run of the bench measures the figure (``FIGURE solve_cycles``), and the README gives its value.

Overrun
-------

A head is held for an overrun when its sweep ends while its previous update is still outstanding (see "Tracking engine interface, section Sweep boundary").
Counted from the ``bin_last`` that ends a sweep, every head's update is complete within the busy period above, about 580 cycles at ``HEADS`` = 10 and 645 at ``HEADS`` = 11, provided that no head is served twice in that time.
No head can overrun while every running head's sweeps last at least that long. If one head's sweeps are shorter, that head can be served twice in one busy period, and any head can then overrun.
A sweep of n hops with dwells of at least b bins lasts at least n x b cycles.
When every running head sweeps all 8 lines at 64 offsets, each sweep lasts at least 1,024 cycles and no head can overrun. A sweep of one line at 64 offsets with dwells of 8 bins (512 cycles) can overrun.

Integrator limit
----------------

Revision 2 bounds each line's integrator to the range that ``SERVO_ILIMIT`` gives ("Tracking engine interface, section Servo and solve"), so that a line that was lost for a while does not come back with an integrator wound up to 2^31 - 1.
The integrator's add follows the KI product register and feeds both the ``INTEGRATOR`` write-back and the deviation's add one cycle later, when the KP product arrives.
On release 1.2's layout that add had 0.38 ns to spare at 8.333 ns and ss, too little for a compare and a select in series with it.
The shared unit therefore takes the integrator word a second time, one cycle earlier than for the add, and forms i - L - 1 and i + L from that register in the cycle before the product arrives.
The product is then added to the integrator and to both of these in parallel, and the signs of the two extra sums choose L, -L or the sum itself, in place of sat32's bounds when the limit is enabled.
The clamp so adds one selection after the add and no stage to the servo, and a head's service takes as many cycles as in revision 1 (374 cycles for the bench's solve figure in both).
The line's buffer holds the integrator word from the line's first read until its second operation has left the pipeline, so the earlier copy is the same word.
``SERVO_ILIMIT`` can only be written while the engine is idle (access E), but its paths are timed as single-cycle paths all the same.
A clamp that changes a value raises a one-cycle pulse, registered in the shared unit, that sets ``ENGINE_FLAGS[0]`` in the control registers in the next cycle.

Host access rules
-----------------

Line enables, offset count, offset start and step decide which weight word the prefetch reads for each hop and to which line a dwell's sums are added.
A change on a running head could pair one line's counts with another line's prefetched weights, so these writes, and the host writes of ``NOMINAL``, ``NEXT`` and ``INTEGRATOR``, are refused with an error while the head runs or is pending (access H in "Tracking engine interface, section Head region").
The shared unit's own writes of ``NEXT`` and ``INTEGRATOR`` are chain requests with ``host`` = 0 and are always taken.

State chain
===========

The shared unit reaches every head's registers, line state and weight RAM over one ring: a request path and a reply path, each with one register in every head, in head order 0 to HEADS - 1.
The floorplan places the heads in ring order, so no stage spans more than one head's pitch.
The master at the head of the ring is ``control_registers``, which injects the shared unit's request when there is one and else the host's.
Requests and replies travel in the same direction, and every node replies a fixed ``NODE_DELAY`` = 6 cycles after the request passes it, so each reply lands in the slot that its own request reserved and replies never meet.

Types, in ``tracking_pkg``:

.. code-block:: systemverilog

   typedef struct packed {
     logic        valid;
     logic        write;
     logic        host;    // 1: APB access, 0: shared unit
     logic [3:0]  head;
     logic [9:0]  index;   // word in the head region, byte offset [11:2]
     logic [31:0] data;
   } chain_request_t;

   typedef struct packed {
     logic        valid;
     logic        host;
     logic        error;
     logic [31:0] data;    // read data, zero for a write or an error
   } chain_reply_t;

Node timing. ``request_out`` is ``request_in`` registered, every cycle. ``reply_out`` is registered: in cycle c + 1 it holds ``reply_in`` of cycle c, except that when a request for this head is on ``request_in`` in cycle t, the node's own reply is on ``reply_out`` in cycle t + ``NODE_DELAY``.
Node 0's ``reply_in`` is idle. A request injected on node 0's ``request_in`` in cycle s therefore returns on node HEADS - 1's ``reply_out`` in cycle s + HEADS - 1 + ``NODE_DELAY`` for every head.
Every request gets exactly one reply, writes too. A reply has ``error`` set for an unmapped index, an access refused by the head's rules, or a host access to ``UPDATE_DONE``.

A request injected in cycle s reaches node k in cycle s + k, and its reply leaves node k in cycle s + k + 6 and then moves one node a cycle, as the request did.
The reply thus stays 6 cycles behind its own request all the way round, and the replies of requests injected in different cycles stay in different slots. A chain with requests going out and replies coming back would let a far head's reply meet a near head's.

A weight RAM access from the chain waits at most one cycle behind a prefetch and is answered within the node delay.
Such a read uses one cycle of wait, one for the wrapper's input registers, one for the macro access, one for the read data register and one to reach ``reply_out``, which is 5 of the 6 cycles. A node whose reply is ready early holds it until its slot.
A register or line-state read takes two cycles: the index is registered in the cycle after the request passes, and the selected word in the cycle after that, so the word is read one cycle after the request passes the node. The line state holds its read select as a one-hot line and a word for each line.

Head ports
==========

.. list-table::
   :header-rows: 1
   :widths: 25 8 67

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - core clock
   * - ``core_reset_n``, ``port_reset_n``
     - in
     - as the reset table
   * - ``scan_en``
     - in
     - test enable of the head's clock gates
   * - ``bin_valid``, ``bin_last``, ``bin_count[7:0]``
     - in
     - the head's bin ports, straight from the block's ports
   * - ``tune_strobe``, ``tune_word[31:0]``
     - out
     - the head's tuning ports, registered
   * - ``run``
     - in
     - the head's ``RUN`` bit
   * - ``running``
     - out
     - ``HEAD_STATUS[0]``
   * - ``update_request``
     - out
     - ``HEAD_STATUS[1]``, registered
   * - ``request_in``, ``request_out``
     - in, out
     - ``chain_request_t``
   * - ``reply_in``, ``reply_out``
     - in, out
     - ``chain_reply_t``

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 27 8 25 22

   * - bank
     - macro
     - count
     - requesters on port 0, in priority
     - contents
   * - weight RAM
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - HEADS
     - correlator prefetch, chain
     - 8 lines x 64 offsets, one word of four weights at {line, offset}
   * - pseudo-inverse 0 and 1
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 2
     - shared unit, host
     - 20 words a head, 220 of 256 words at ``HEADS`` = 11
   * - snapshot 0 and 1
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 2
     - shared unit, result stream, host
     - 16 words a head, 176 of 256 words at ``HEADS`` = 11

Only port 0 (read and write) of each macro is used. Its pins lie on the bottom edge and the lower part of the left edge, and each macro is placed in its drawn orientation or mirrored so that this edge faces the band of its logic.
Port 1 of every macro is tied off: ``csb1`` high, ``clk1`` low, ``addr1`` zero.
Port 0's clock comes from a clock gate in the wrapper, enabled in every cycle in which the wrapper selects the macro (``csb0`` low), so in functional mode the macro sees a clock edge only for an access.
Each wrapper grants port 0 to one requester a cycle in the fixed priority of the table, so two requests never meet on one macro and a read always returns a whole word.
The outcomes at the ports where requests meet are given in "Tracking engine interface, section Where requests meet".

Every macro's read data is registered in its wrapper on the rising edge after the read, because the macro gives read data after the falling edge.
That path has half a period less setup uncertainty, 4.51 ns, for the macro's access time and the wire, so the read data register is placed next to the macro's data pins, and the clock tree balances the macro's clock gate against the clock of that register.

Weight RAM
----------

The prefetch goes first and a chain access waits at most one cycle, as the weight prefetch above requires.
A host write to the word that is prefetched in the same cycle is seen from the next dwell that reads the word.

Pseudo-inverse banks
--------------------

The shared unit reads the bank in use. A bank change command takes effect between two heads' solves, never inside one, so a record never mixes two banks, and ``ENGINE_STATUS[2]`` shows the bank in use.
The engine counts as running until no head is running or pending and the shared unit is idle. While it runs, host writes to the bank in use, or to the bank named by a pending change, are refused, so a solve never reads a table that the host is rewriting.

Snapshot banks
--------------

The shared unit writes the write bank, the result stream reads the bank stored with each pending record, and the host may read the other bank.
The banks exchange on a host command between two records, as "Tracking engine interface, section Engine registers" states.
Each record, once written, is pending together with the number of the bank that holds it, and the stream reads that bank whatever exchanges follow. A bank exchange thus never sends an older record as new or mixes two records in one beat.
The stream reads the four words of a record in at most four cycles. The shared unit does not start a head's record while the stream reads that head's record, and the stream does not take a record that is being written.

Pass-through
============

``raw_in_valid`` and ``raw_in_data`` are registered once near the west edge and once near the east edge, and leave on ``raw_out_*`` two cycles after they entered.
The two stages hold 137 bits each. The only long segment, about 3.5 mm along the north band, lies between them and has a whole cycle.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 20 20 35 25

   * - clock
     - source
     - period
     - mode
   * - ``clk``
     - port
     - 9.615 ns (104 MHz), 8.333 ns (120 MHz) in the 120 MHz grade
     - func
   * - ``pclk``
     - port
     - 40 ns (25 MHz), asynchronous to ``clk``
     - func
   * - ``clk``, ``pclk``
     - ports
     - 40 ns (25 MHz scan shift)
     - shift

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (``scan_en`` = 1, ``test_mode`` = 1).
The 120 MHz grade is the A0 layout signed off with ``clk`` at 8.333 ns in functional mode (configuration ``tracking_engine_120``). Its port budgets in ns, uncertainty, shift clocks and ``pclk`` are A0's, and the bounds of one core period on the crossings and resets follow its period.
Uncertainty is 0.30 ns for setup and 0.04 ns for hold in both modes, at ss, 1.60 V, 100 C, and hold is also checked at ff.
The maximum transition is 1.5 ns.

The only crossing is the APB bridge. A request level and an acknowledge level each pass a two-flop synchronizer, and the address and data are held stable while the request is up.

Port timing
-----------

The time left inside the block is the period less the external delay and the setup uncertainty. Minimum input and output delays are 0 ns. The external delays are the same in both grades.

.. list-table::
   :header-rows: 1
   :widths: 20 9 12 12 12 35

   * - ports
     - edge
     - external
     - internal at 104 MHz
     - internal at 120 MHz
     - registered at
   * - ``bin_*``
     - south
     - 3.40 ns
     - 5.92 ns
     - 4.63 ns
     - bin input register in the head's band
   * - ``tune_*``
     - north
     - 5.00 ns
     - 4.32 ns
     - 3.03 ns
     - output register in the north pin strip
   * - ``raw_in_*``
     - west
     - 4.80 ns
     - 4.52 ns
     - 3.23 ns
     - first pass-through stage
   * - ``raw_out_*``
     - east
     - 4.80 ns
     - 4.52 ns
     - 3.23 ns
     - second pass-through stage
   * - ``res_*``
     - east
     - 4.30 ns
     - 5.02 ns
     - 3.73 ns
     - skid buffer near the east edge
   * - ``apb_*``
     - west
     - 16.0 ns
     - 23.7 ns
     - 23.7 ns
     - bridge, ``pclk`` side

``res_tready`` drives only the skid buffer's control and one flop, which counts the beat for ``RECORDS_SENT`` in the next cycle, because the count's carry does not fit in the input's 3.73 ns at 120 MHz.

Resets
======

Reset distribution
------------------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - net
     - domain
     - use
   * - ``core_reset_n``
     - clk
     - ``rst_n`` sampled by two flops with no reset, so it asserts and releases on ``clk`` edges. Used as a synchronous reset by all ``clk`` logic, and above all by every register that drives a macro input.
   * - ``port_reset_n``
     - clk
     - asynchronous assertion, synchronous release. Used only by ``tune_strobe``, ``res_tvalid`` and ``raw_out_valid``.
   * - ``apb_reset_n``
     - pclk
     - asynchronous assertion, synchronous release of ``presetn``, used by the bridge's ``pclk`` half.
   * - ``core_reset_seen``
     - pclk
     - ``core_reset_n`` low, synchronized into ``pclk``
   * - ``apb_reset_seen``
     - clk
     - ``apb_reset_n`` low, synchronized into ``clk``

With ``test_mode`` set every one of these follows its reset port directly.

Core reset assertion
--------------------

Every register that drives an SRAM input is reset synchronously, two ``clk`` cycles after ``rst_n`` falls.
An asynchronous assertion close to a clock edge could change chip select or address inside the macro's setup and hold window and corrupt the access.
The rest of the ``clk`` logic uses the same synchronous reset, and only the three port strobes of ``port_reset_n`` fall at once.
Zero-delay simulation cannot show this fault, so the structure is held by a check that no register driving a macro input has an asynchronous reset.

Minimum length
--------------

Each reset must last until the other domain has seen it, through its own synchronizer and then the other domain's.
A two-flop synchronizer needs up to 3 periods of its clock to pass a level that changes at any time.

.. list-table::
   :header-rows: 1
   :widths: 16 32 32 20

   * - reset
     - own domain
     - other domain
     - total
   * - ``rst_n``
     - ``core_reset_n``, up to 3 ``clk`` periods, 28.8 ns
     - ``core_reset_seen``, up to 3 ``pclk`` periods, 120 ns
     - 148.8 ns
   * - ``presetn``
     - ``apb_reset_n``, at once
     - ``apb_reset_seen``, up to 3 ``clk`` periods, 28.8 ns
     - 28.8 ns

The minimum length of both resets is 160 ns, which is 4 ``pclk`` periods and covers the longer case with 11 ns to spare.
``presetn`` takes the same figure so that one length serves each reset alone and both together.

APB bridge through a reset
--------------------------

While either side sees the other in reset, it returns its half of the handshake to idle, so either reset alone leaves the bridge idle on both sides.
The held address, write data and read data have no reset. An access that a reset cuts therefore takes full effect or none, never an effect with cleared words, as tabulated in "Tracking engine interface, section Resets".

After ``presetn`` alone, the ``clk`` side finishes an access that it had taken and discards the reply, and it takes no new request until then.
A new read after the reset thus gets its own data and not the reply of the cancelled read that may still be on the chain.

Power
=====

The supplies are ``VPWR`` and ``VGND``, with the block's pins on met5.
The grid has met1 rails in the standard-cell rows, met4 straps wherever there are cells, and met5 straps across the whole core at the chip mesh pitch.
The SRAMs' met4 supply bars run along their short edges. Because every macro keeps its drawn orientation or its mirror image, these bars stay vertical and every horizontal met5 strap that passes over a macro crosses and joins them.
Signals stay on met1 to met4.

Static IR drop is at most 3% on each rail at ss_100C_1v60, which is 48 mV on 1.60 V, with each SRAM taken at 5 mW, or 3.13 mA.
At ``HEADS`` = 6 the 10 macros draw 31.3 mA. The cells' current comes from the activity of the workload run.

The typical SRAM views charge the same energy for every clock edge, whether the port is selected or not: 13.81 pJ an edge on a weight RAM and 9.59 pJ on a table bank, for each of ``clk0`` and ``clk1``.
Clocked every cycle at 104 MHz, each port cost 2.87 mW a weight RAM and 1.99 mW a table bank, 50.4 mW for the ten macros.
Port 1 is unused, so its clock is tied low, and port 0 is clocked only in cycles with an access, so the SRAMs' pin power on the workload fell to 0.3 mW in release 1.1.

The nominal, working and next centers and the integrator of each line load at most once a sweep or on a host write.
Each of these 32-bit words therefore has its own clock gate, enabled by its load condition, as the line sums already had.
A head has 53 clock gates: 32 for these words, 16 for the sums, one for the sums read a cycle ahead of a dwell end, one for each of the weight RAM's two read data registers and one for its macro, and one more in the correlator's weight registers.

The block's power on the workload at ss_100C_1v60 is 111.4 mW for A0 and 111.9 mW for the screened grade in release 1.1, against 195.7 mW in release 1.0. The run record "Release 1.1: power on the workload" gives it by group before and after these changes.
The SRAMs' share comes from their typical views, plus 5 mW each as the requirements assume, so it is an estimate.
The project's target is at most 155 mW, and every sign-off configuration holds the power figure to it. In release 1.2 the workload draws 113.7 mW in A0 and 113.9 mW in the screened grade at 104 MHz, and 122.7 mW in the 120 MHz grade, whose workload runs the core clock at 8.333 ns (run record "Release 1.2: a buffer at every input pin").

Scan and test
=============

Every flop except the synchronizers' first stages is a muxed-D scan flop, swapped in after the floorplan and stitched by location after global placement.
There are 16 chains on ``clk`` (``scan_in[15:0]``) and one on ``pclk`` (``scan_in[16]``), and no chain crosses a domain.
At ``HEADS`` = 6 the ``clk`` chains hold about 1,780 flops each, so one load takes about 71 us at 25 MHz.
Clock gates take ``scan_en`` on their test enable, and the reset synchronizers are bypassed by the reset port when ``test_mode`` is set.
Clock gates are placed in ``line_state`` (one per line and bank for the sums and one per line and word for the centers and the integrator), in each macro wrapper for the macro's clock, in the weight RAM for its two read data registers, in the correlator's weight registers, in the shared unit and in the result stream.
Each macro wrapper holds ``csb0`` high while ``scan_en`` is high or the core reset is asserted, so a scan load leaves the weights and tables as they were and the macros see no access in shift mode.
The shifted state could select and write a macro on the first edge after ``scan_en`` falls, so the tester leaves shift mode with ``rst_n`` low: ``rst_n`` falls after the last shift, ``scan_en`` falls while it is low, and the clocks run under reset before ``rst_n`` rises.
``rst_n`` stays high during the shift itself, because in test mode it reaches the asynchronous resets of the port strobes, which are on the chains.
A gate-level simulation of the final netlist (``make scan-load``) writes known tables into every SRAM, shifts random data through every chain for twice the longest chain's length at 40 ns, leaves shift mode as above and runs four clock cycles under reset, after which every macro word must be unchanged. The tables are written and read back in the SRAM models' arrays, not through the block's ports.
Capture cycles, in which ``scan_en`` is low and the macro inputs come from the logic, may access the macros and are not covered by this test.

Floorplan
=========

The floorplan is given, with its sizes derived, in "Tracking engine floorplan". The outline is a rectangle of 2.20:1 with its long edges north and south, derived from the cell area of the synthesis at 55% starting utilization: 4.866 mm2 of die in release 1.2 (3,261.86 x 1,491.76 um), against the 4.96 mm2 goal (release 1.1 gave 4.830 mm2 and release 1.0, without the clock gates of the center words, 4.955 mm2). The longer macro row sets the core width, and the macros of a row share gaps in pairs, so that 91% of the free area lies in the logic band, which is 60% full at placement start.
Utilization is standard-cell area over core area less macros and their halos, and each head region has its own density budget as well as the global figure.
Each head's logic is placed beside its weight RAM, its bins enter from the south edge and its tuning words leave at the north edge, the pass-through crosses from west to east, and the heads follow each other in ring order.

Sizing
======

A head costs about 12,800 cells, 4,090 registers and 19 clock gates, and the shared unit, bridge, stream and pass-through about 11,900 cells, as synthesized at ``HEADS`` = 6 (88,775 cells). Registers and clock gates are counted by name, and the logic between registers by the floorplan's assignment of cells to heads.
Release 1.1 puts each line-state word and each macro clock behind a clock gate (see Power), which gives a head 52 clock gates and the block 85,421 cells from synthesis. Release 1.2 adds, for the 120 MHz grade, the sums read a cycle ahead behind one more gate a head, the registered read selects of the line state and the ring node's read stage, 883 registers in all, and synthesis at 8.333 ns gives 86,212 cells by the sign-off's count.
Line state holds 3,088 of a head's registers. Each of the eight lines has its nominal, working and next centers and its integrator, eight sums in two banks, all of 32 bits, and two visited bits, 386 registers in all.
Most of the rest of a head's cells are the chain's read select over the 128 line-state words and the 16-way select of the sums at a dwell end. In release 1.0 the load enables of the center words were among them too.
``HEADS`` may be set from 6 to 11 and is set to the count that comes nearest 90,000 cells. Six heads give 88,695 cells and seven give 102,685 (see the run record "Trial synthesis and the head count"), so ``HEADS`` is 6, with ten macros: six weight RAMs and the four table banks.
The outline is derived from the same synthesis in "Tracking engine floorplan".

Screened grade
==============

The screened navigation grade is an ECO on the routed A0 database, with its own sign-off configuration ``tracking_engine_screened``. A0 and the screened grade both ship. From release 1.3 the base database is revision 2 (section Revision 2), and the screened ECO starts from it; in the counting below, A0 then stands for revision 2's database.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - target
     - A0
     - screened
   * - hold uncertainty
     - 40 ps
     - 60 ps
   * - maximum transition
     - 1.5 ns
     - 0.9 ns
   * - hold buffers
     -
     - under 2% of cell area, about 24,000 um2 at ``HEADS`` = 6
   * - instances added or resized
     -
     - at most 3% of the placed instances

The ECO uses legalizing moves only and keeps setup met. Macros, pins, clock tree and scan order stay frozen, and the result is proved equivalent to the frozen netlist.

Counting the changes
--------------------

The 3% is taken over the instances of the routed A0 database less its filler, tap and antenna diode cells. Logic cells, flops, buffers, the cells of the clock tree, tie cells and the macros all count. Filler cells are removed before the repair and placed again after it, taps never change, and diodes have no logic function, so none of the three is counted on either side of the share.
A change is an instance that is added or whose cell changes size.
An added instance is legalized onto free sites, and that is the only move allowed. Every A0 instance, resized or not, keeps its place, and an A0 instance that moves or is removed fails the grade.

Revision 2
==========

Revision 2 adds the integrator limit (section Integrator limit) as a functional ECO on release 1.2's
routed A0 database. The frozen design keeps its files and rebuilds its database, whose final DEF is
checked against the released one; the RTL and test changes are patches applied to a copy, and revision 2
has its own sign-off configurations with the same locked limits.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - rule
   * - start
     - release 1.2's routed A0 database, checked against its final DEF's checksum
   * - kept
     - macros, pins and their order, outline, power grid, clock tree cells and their places, and every
       release 1.2 cell's place and size
   * - added
     - the new logic and registers, buffers that carry release 1.2 signals to them, and repair buffers
   * - removed
     - only release 1.2 cells whose function the new logic replaces, each listed
   * - new registers
     - on a leaf of their own clock's tree outside every clock gate, and in the scan chains without
       changing the order of release 1.2's registers
   * - configurations
     - ``tracking_engine_rev2`` (104 MHz) and ``tracking_engine_rev2_120`` (120 MHz), with a frozen table
       against release 1.2; the screened grade's ``tracking_engine_screened`` reads revision 2

Sign-off names
==============

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - name
   * - level and configuration
     - ``tracking_engine``, signoff/tracking_engine.toml including signoff/tracking_engine.limits.toml;
       revision 2: signoff/tracking_engine_rev2.toml and signoff/tracking_engine_rev2_120.toml
   * - modes
     - ``func``, ``shift``
   * - clocks
     - ``clk``, ``pclk``
   * - port prefixes
     - ``bin_``, ``tune_``, ``raw_in_``, ``raw_out_``, ``res_``, ``apb_``, ``scan_``

The workload run of the testbench prints these figures.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - figure
     - measured
     - required
   * - ``FIGURE solve_cycles``
     - cycles from a ``bin_last`` that ends a sweep on all heads at once to the first cycle of ``res_tvalid`` for the last head's beat, with ``res_tready`` high
     - at most 1,024
   * - ``FIGURE hop_cycles``
     - largest hop latency over all hops outside an overrun hold
     - at most 6
   * - ``FIGURE passthrough_cycles``
     - cycles from ``raw_in_valid`` to ``raw_out_valid``
     - 2
   * - ``FIGURE bin_rate_permille``
     - bins accepted per 1,000 valid bins offered to running heads that are not held
     - 1,000
