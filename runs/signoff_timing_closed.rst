==============================================
Timing of the routed layout closed at sign-off
==============================================

The first sign-off of timing on the routed layout left three misses: hold at the count-bin input registers
(-0.041 ns at ff_n40C_1v95), shift-mode setup from ``rst_n`` (-0.141 ns at ss_100C_1v60) and clock slew at
the registers (367.5 ps at tt_025C_1v80 against 150 ps). Each was traced to its cause and all three fixes went
into one run of the flow from synthesis to GDS, which sign-off then judged with the checks slack, clocks,
electrical, routing and antenna in both modes at every corner.

Clock slew
==========

The 245 slow clock pins sat on ten leaf nets, one for each SRAM, and not behind clock gates as first read.
The clock tree stage hung each macro's two clock pins on a register leaf net. The two pins of a macro lie at
opposite corners, port 0 on the edge that faces the logic and port 1 on the outer edge at the core boundary,
so each leaf pulled up to 1.4 mm of wire:

.. code-block:: text

   NET clknet_leaf_457_clk sinks_over=20 max=0.367491 fanout=23 driver=clkbuf_leaf_457_clk sky130_fd_sc_hd__clkbuf_16
   NET clknet_leaf_581_clk sinks_over=26 max=0.307849 fanout=29 driver=clkbuf_leaf_581_clk sky130_fd_sc_hd__clkbuf_16
   pinv_table[0].bank.memory clk0 1656.91 1177.03 clk1 2077.83 1573.47 leaf clkbuf_leaf_457_clk 2518.087 594.269

Each macro clock pin now gets its own ``clkbuf_4`` beside it, outside the halo, fed from the net above the
nearest ungated leaf, so the macro arrives within the tree's skew of the registers. Port 1 is unused, but its
clock stays connected, since a tied clock pin leaves the macro unclocked in the timer. Tying it was tried on
the routed database and the timer then listed the ten ``clk1`` pins as unclocked.

Hold at the bin inputs
======================

The flow repaired hold with a margin of 0.15 ns on global-route estimates. After detailed routing, extraction
with the kit's minimum rules put the bin input registers 0.2 ns lower. Their clock arrives 0.23 ns after the
mean arrival at the port registers, from which the port budgets count. A new stage, ``flow/eco.tcl``, now
extracts the routed wires with the kit's maximum and minimum rules, repairs hold to 0.05 ns on them, legalizes
only the new and resized cells, routes the touched nets again and writes the database that ``finish`` fills.

.. code-block:: text

   worst slack min -0.01          (routed, before the repair)
   [INFO RSZ-0032] Inserted 53 hold buffers.
   eco: 71 new or resized cells
   eco: 139 nets routed again
   router markers left: 0
   worst slack min 0.14           (after the repair)

Shift-mode setup from rst_n
===========================

In test mode ``rst_n`` bypasses its synchronizer and reaches every clk register and the reset-seen input of
the APB bridge, across the die. The shift mode read the functional bound of 9.615 ns from the crossing
constraints, and the path to ``bridge.held_address`` DE took 8.84 ns at ss. The reset ports are driven by the
tester like the scan inputs, so the shift mode now bounds them by three quarters of the 40 ns shift period
(``constraints/shift/resets.sdc``), and the functional bound stays in ``constraints/func/resets.sdc``.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - before
     - after
   * - setup, func, ss_100C_1v60
     - met
     - +0.503 ns
   * - setup, shift, ss_100C_1v60
     - -0.141 ns
     - +5.695 ns
   * - hold, worst over modes and corners
     - -0.041 ns at ff
     - +0.131 ns at ff
   * - clock slew at registers, tt
     - 367.5 ps, 245 pins
     - 113.6 ps
   * - port skew, clk, ss
     - 0.151 ns
     - 0.171 ns
   * - SRAM clock pin slew, ss (own measurement on sign-off's parasitics)
     - up to 1.14 ns before the gated leaves were left
     - 0.09 to 0.14 ns, 0.38 ns on the unused port 1 of the two snapshot banks
   * - hold buffers, share of cell area (own script)
     - 0.40%
     - 0.43%
   * - electrical, routing, antenna
     - pass
     - pass

Sign-off printed, for this run (``--only slack,clocks,electrical,routing,antenna``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 176 s
   PASS  electrical   19 of 19 items passed, 321 s
   FAIL  slack        45 of 47 items passed, 322 s
         fail pending/hold/*: nothing fails under the pending row tracking_engine:slack:hold/*: remove the row
   PASS  routing      6 of 6 items passed, 517 s
   FAIL  clocks       16 of 17 items passed, 611 s
         fail pending/slew/*: nothing fails under the pending row tracking_engine:clocks:slew/*: remove the row

The only failures were the pending rows that no longer had a miss under them, and they were removed. Power, IR
drop, DRC, LVS, gate-level runs and the logic checks were not part of this run. The SRAM timing views are
typical only, so the paths through the macros are estimates.
