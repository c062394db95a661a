=============================
Placement at HEADS = 7
=============================

Two runs of the layout flow from the HEADS = 7 netlist (96,128 cells, 32,592 registers) to timing-driven
placement with repair, at ``ss_100C_1v60`` with the functional constraints, ideal clocks and estimated
wires. Scan flops and the instantiated clock gates are in both. The SRAM timing is from the typical views,
so every slack here is an estimate.

First run
=========

The weight RAMs stood in the middle of their columns with the head's logic on both sides, and the table
banks faced the south band with their pins. Timing met with margin:

.. code-block:: text

   worst slack max 0.83
   tns max 0.00
   head[4].unit.correlator.partial_high[0] -> head[4].unit.correlator.product[15]   0.83 (MET)

The utilization at placement start was 55.5%, and the densest head region 62.8%, both just over their
budgets of 55.5% and 62%, because the outline was sized with the halos of the edge rows left out. Global
routing of the placed design overflowed in 61% of the die. The worst places lay along the south edge of the
middle row, at the pins of the snapshot and pseudo-inverse banks, where the south band is only 110 um tall,
and in the south band between the two halves of each south head, which had to reach each other round
their RAM.

Fixes
=====

* The outline is sized with full halo rings, which brings utilization to 54.8%.
* Each weight RAM stands at the east end of its column, so a head's logic is one piece in front of port
  0's edge and in the west gap, and no longer splits round its RAM.
* The middle row is mirrored, so the bank pins face the 295 um north band and not the 110 um south band.

Second run
==========

.. code-block:: text

   worst slack max 1.22
   tns max 0.00
   worst slack min 0.15
   Design area 4349626 um^2

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first run
     - second run
   * - WNS, setup (ns)
     - +0.83
     - +1.22
   * - TNS, setup (ns)
     - 0
     - 0
   * - utilization at placement start
     - 55.5%
     - 54.8%
   * - densest head region
     - 62.8%
     - 61.4%
   * - die area, gcells over capacity
     - 61%
     - 54%
   * - standard cells after repair (mm2)
     - 1.602
     - 1.595

The worst setup path of the second run is the correlator's multiplier, from ``partial_high`` to
``product`` inside one head, which is a register-to-register path of its own pipeline stage. No path runs
between heads or from a head to the shared unit near the limit, so no RTL path needs a change for
placement. The floorplan check passes on the placed design: 16 chains of 2,031 or 2,032 flops on ``clk``,
86 flops on ``pclk``, macros in R0 and MX, no cell in a halo, pins on their sides.

The early sign-off of the placed DEF passed the lock, tap, exception and constrained-endpoint checks and
failed only the port budget check, on the scan ports, which the sign-off configuration does not give a
budget yet:

.. code-block:: text

   FAIL  sdc          19 of 23 items passed
         fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns

Congestion is the open problem. Global routing without the layer adjustments gave the same 54%, so the
demand comes from the design and not from the settings. The crowded areas are the head regions in both
bands, at about four tracks over capacity per crowded gcell, which is spread demand and not a hot spot.
At 61% in the head regions, the register files of the line state (3,088 flops a head, read through wide
multiplexers) need more than met1 to met4 give. The next runs must try routability-driven placement and a
lower density in the head regions, and if neither routes, take the larger outline that the specification
allows for this case and record its utilization against the 55% target.

Not run
=======

The clock tree, detailed routing, hold repair at the fast corner and the run at HEADS = 10 were not run.
The hold figure above is with ideal clocks and means little. The picture in the floorplan reference is of
the second run.
