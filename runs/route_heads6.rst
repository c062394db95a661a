===================================
Clock tree and routing at HEADS = 6
===================================

The layout flow from the two-row placement through the clock tree, global and detailed routing on
met1 to met4, extraction and fill, at ``ss_100C_1v60`` (setup) and ``ff_n40C_1v95`` (hold) with the
functional constraints. The SRAM timing is from the typical views, so every slack here is an estimate.

First routing run
=================

Global routing after the tree had no overflow (62% of the tracks used), and timing on the global
routes was repaired from WNS -0.51 ns. Detailed routing fell from 8,210 markers to one within seven
rounds and then kept trading one to five markers for many rounds, all on one net of 115 pins, so the
run was stopped. A second run with the rounds bounded at 16 ended with four markers, an open on that
net and 1,534 nets over the antenna ratios (met3 side area, up to 958 against 400), and extraction
refused the open.

The net tied the unused port 1 address pins of all ten macros to one tie cell. Placement now gives
every tied pin a tie cell of its own, and routing repairs antennas again on the detailed routes and
routes the repair. Repairs on the global routes also fix the slews and loads that the hold buffers
push over their limits, with the same margins as behind the tree.

Result
======

.. code-block:: text

   worst slack max 0.33
   tns max 0.00
   worst slack min 0.08
   tns min 0.00
   hold buffers 1721, 8770 um2 of 1424786 um2 standard cells: 0.62% (limit 2.0%)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - second routing run
     - final
   * - router markers
     - 4
     - 0
   * - opens
     - 1
     - 0
   * - nets over the antenna ratios
     - 1,534
     - 0
   * - WNS after extraction, setup (ns)
     - not measured
     - +0.33
   * - TNS, setup (ns)
     - not measured
     - 0
   * - WNS, hold (ns)
     - not measured
     - +0.08
   * - signal wire (m)
     - 7.83
     - 7.99
   * - hold buffers, share of cell area
     - not measured
     - 1,721, 0.62%

The ``clk`` tree has 3,159 buffers, a latency of 3.23 to 3.31 ns and 74 ps of skew at placement
estimates, and at most 163 ps of slew at a register at the slow corner. Behind the tree setup WNS
was +0.39 ns and hold WNS +0.05 ns. No pin breaks the 1.5 ns slew limit or a capacitance limit after
extraction, and 47 pins are over 0.9 ns.

Not checked
===========

The SRAM clock pins hang on a leaf net of their capture registers, and those of heads 0 and 1 reach
1.06 to 1.14 ns of slew at the slow corner. They need a clock buffer of their own beside the macro.
Hold at the fast corner is from the flow's own timer with extracted wires, and no full sign-off has
been run on the routed design. The GDS was streamed out but not checked by DRC or LVS.
