=====================================
Tracking engine specification
=====================================

.. This file grows section by section. The sections below fix the internal interfaces.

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
     - parameter ``HEADS`` (10, accepted 6 to 11), ports of the interface, the head ring, the shared units
   * - ``tracking_head``
     - HEADS
     - the head's four units, its registers and its node on the state chain; parameter ``HEAD``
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

Port 1 of every macro is tied off: ``csb1`` high, ``clk1`` to the macro's clock, ``addr1`` zero.
Every macro's read data is registered in its wrapper on the rising edge after the read, because the macro gives read data after the falling edge.

Reset distribution
==================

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

A weight RAM access from the chain waits at most one cycle behind a prefetch and is answered within the node delay.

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

Service of one head
===================

For head h the shared unit reads ``HEAD_STATUS`` and ``SWEEP_COUNT``, then for each line the words that the servo needs (``FINISHED_SLOPE``, ``INTEGRATOR`` and ``NOMINAL`` for a visited line, ``NEXT`` and ``NOMINAL`` for another), writes ``INTEGRATOR`` and ``NEXT`` of each visited line, and last writes ``UPDATE_DONE``, which lowers the head's update request.
The reads of the next waiting head are issued while the current head is solved, so the ring's round trip is paid once in a busy period.
The 20 pseudo-inverse words of the head are read from the bank in use, and the record is written as 16 words into the snapshot write bank.
