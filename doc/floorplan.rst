=========
Floorplan
=========

The tracking engine is one flat block on sky130hd. All ten SRAM macros stand in two rows along the long
edges: the north row holds the larger half of the weight RAMs with pseudo-inverse bank 0 and snapshot
bank 0, and the south row holds the other weight RAMs with bank 1 of each pair. The logic fills one band
between the rows. Every head's RAM faces the band with its port 0 edge, the pseudo-inverse banks face the
shared unit in the middle of the band, and the snapshot banks stand at the east end next to the result
stream. Tuning words leave through the gaps of the north row and count bins arrive through the gaps of
the south row. The flow derives every position from the head count of the netlist (6 to 11). The figures
below are for HEADS = 6 (88,695 cells from synthesis).

.. image:: layout_placed.png
   :width: 100%

The picture shows the placed design of the run "Placement at HEADS = 6", with a tie cell for every
tied pin.

Outline
=======

The core width is set by the north row and its height by the band. The north row holds
ceil(HEADS / 2) weight RAMs (683.10 x 416.54 um) and two table banks (479.78 x 397.50 um), each with a
gap on its west side. The gaps share the tuning-word pins, so a gap is wide enough for its share of
them at the 1.84 um pin pitch, plus both halos, and never narrower than 60 um. The band is sized so that
the standard cells fill 55% of it, less the two end strips of 100 um. The top and bottom rows of macros
each take a macro height, a 5 um halo and up to one 6.9 um routing-grid step.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item (HEADS = 6)
     - value
   * - standard cells, scan flops at their scan size
     - 1,257,562 um2
   * - north row gap: 198 pins over 5 gaps at 1.84 um, plus 2 x 5 um
     - 83.72 um
   * - south row gap: 60 pins over 5 gaps
     - 60.00 um
   * - north row: 3 x 683.10 + 2 x 479.78 + 5 x 83.72
     - 3,427.46 um
   * - band height: 1,257,562 / 0.55 / (3,427.46 - 2 x 100)
     - 708.44 um
   * - core: band plus 2 x (416.54 + 5 + 6.9), whole rows
     - 3,427.46 x 1,566.72 um (5.370 mm2)
   * - die, with a 10.12 um margin
     - 3,447.70 x 1,586.96 um (5.471 mm2)
   * - band as placed, between the row halos
     - 433.60 to 1,152.46 um
   * - utilization at placement start (cells over core less macros and halos)
     - 44.7%

A 2:1 core at 55% global utilization would be 3,117 um wide and could not hold the north row. The row
therefore sets the width, and the height follows from the band at 55%. The global figure is lower than
55% because the row gaps and end strips are kept for routes and the band takes only the cells. At 55% of
the band the design routes globally with no overflow (see the run record), while the three-row plan at
55% global utilization did not route. The same rule gives about 6.8 mm2 at HEADS = 8. From HEADS = 9 on,
the north row alone is about 5,000 um long and the die passes the 7 mm2 of the requirements, so the
flow builds it but it is over the limit. Only HEADS = 6 has been run.

Macro placement
===============

Each row runs from west to east: the weight RAMs of the heads west of the shared slot, the
pseudo-inverse bank over the slot, the other weight RAMs, and the snapshot bank flush with the east core
edge. Each macro aims at the middle of the area that it serves, and the row is then packed to its gap,
so at HEADS = 6 both rows are packed from the west edge. The north row is R0 with its top edge at the
core top, and the south row is MX with its bottom edge at the core bottom, so port 0 (bottom edge and
lower left edge in R0) faces the band in both rows. Every top edge lies 0.8 um above a multiple of
6.9 um. Port 0's left-edge pins (``csb0``, ``web0``, ``clk0`` and the upper address bits) face the gap
west of their macro, which is why no macro stands flush with the west core edge.

The heads follow the state chain's ring, which starts and ends at the shared unit: west along the north
half of the band from the shared slot, east along the south half, then back west in the north half.

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 24 24

   * - macro
     - row position
     - orientation
     - lower left corner (um)
     - head area (um)
   * - head 0 weights
     - north 2 of 5
     - R0
     - (860.66, 1157.46)
     - 1,036.78 to 1,963.44, north half
   * - head 1 weights
     - north 1 of 5
     - R0
     - (93.84, 1157.46)
     - 110.12 to 1,036.78, north half
   * - head 2 weights
     - south 1 of 5
     - MX
     - (187.68, 12.06)
     - 110.12 to 1,036.78, south half
   * - head 3 weights
     - south 2 of 5
     - MX
     - (931.04, 12.06)
     - 1,036.78 to 1,963.44, south half
   * - head 4 weights
     - south 4 of 5
     - MX
     - (2,214.44, 12.06)
     - 2,410.92 to 3,337.58, south half
   * - head 5 weights
     - north 4 of 5
     - R0
     - (2,190.98, 1157.46)
     - 2,410.92 to 3,337.58, north half
   * - pseudo-inverse 0, 1
     - north 3, south 3
     - R0, MX
     - (1,627.48, 1176.50), (1,674.40, 17.30)
     - shared slot 1,963.44 to 2,410.92
   * - snapshot 0, 1
     - north 5, south 5
     - R0, MX
     - (2,957.80, 1176.50), (2,957.80, 17.30)
     - east strip

The macros keep R0 or MX, so their met4 supply bars stay vertical and every met5 strap crosses them. The
gap west of every macro carries a soft placement blockage from the band's edge to the core edge, so
that the routes to the port 0 pins and to the pins on the die edge find free tracks.

Band and head areas
===================

The band is split at the height that gives each half the same area per head, three heads in each half at
HEADS = 6. Half of each row's heads (rounded up) lie west of the shared slot. The slot spans both halves
and its width is the band width times the share of cells that belong to no head (13.9%, 447.47 um), so
the slot and the head areas start at one density. Strips of 100 um at both ends of the band hold the
pass-through stages in their top third, beside the ``raw_in`` and ``raw_out`` pins, and leave the rest
for the bridge, the stream and the port cells.

Synthesis keeps the hierarchy only in register names. Each head's registers are found by name, and the
logic between registers is given to the head to which at least two thirds of its neighbours on nets of up
to 24 pins belong, over six rounds. The head areas are stored as empty regions: they set the RAM
positions and carry the density budget, but they hold no cells, because a region with cells is closed
to every other cell, the clock tree and repair buffers included. Placement is free within the band,
and only the pass-through stages are held to their regions.

Every head area is budgeted at 62% at placement start.

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 20

   * - head
     - area (um2)
     - cells (um2)
     - density
   * - 0
     - 333,070
     - 180,237
     - 54.1%
   * - 1
     - 333,070
     - 180,004
     - 54.0%
   * - 2
     - 333,070
     - 180,781
     - 54.3%
   * - 3
     - 333,070
     - 181,838
     - 54.6%
   * - 4
     - 333,070
     - 180,330
     - 54.1%
   * - 5
     - 333,070
     - 178,801
     - 53.7%

The cells of no head take 175,571 um2. The placer target density is 0.60, five points over the band.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - ports
     - edge
     - position
   * - ``tune_strobe``, ``tune_word``
     - north
     - each head's group at the north row gap nearest its RAM, at most two heads a gap, met2, 1.84 um pitch
   * - ``bin_valid``, ``bin_last``, ``bin_count``
     - south
     - each head's group at the south row gap nearest its RAM, at most two heads a gap, met2, 1.84 um pitch
   * - ``raw_in_*``, then ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, then ``scan_*``, ``test_mode``
     - west
     - stacked down the band's west end, met3, 1.36 um pitch
   * - ``raw_out_*``, then ``res_*``
     - east
     - stacked down the band's east end, met3, 1.36 um pitch

At HEADS = 6 the tuning words of heads 1 and 2 leave through the gap at 819 um, heads 0 and 3 at
1,586 um, head 5 at 2,149 um and head 4 at 2,916 um. The bins of head 1 enter through the west edge gap
of the south row, heads 0 and 2 at 901 um, head 3 at 1,645 um and heads 4 and 5 at 2,184 um. Signal
pins use met2 and met3 only. The supply pins ``VPWR`` and ``VGND`` are on met5.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - met1
     - 0.48
     - row
     - cell rails
   * - met4
     - 1.6
     - 54.28
     - straps over the cells, joined to the rails
   * - met5
     - 1.6
     - 27.2
     - straps across the whole core, block pins

The SRAMs are joined by a macro grid that connects their vertical met4 supply bars (``vccd1``, ``vssd1``)
to the met5 straps that cross them. Both nets pass the grid's connectivity check at the power grid stage.
Signals are routed on met1 to met4. The rails and straps take about 4% of met1 and met4 in global
routing.

Clock structure
===============

The core clock enters on the west edge at the band's middle, and the tree builder grows the tree from
that pin over the band, with a skew limit of 0.20 ns and a sink slew aim of 0.25 ns at the slow corner.
The SRAMs give read data after the falling edge, so their clock pins are taken off the clock net before
the tree is built. Afterwards each macro clock pin gets its own ``clkbuf_4`` beside it, outside the halo,
fed from the net above the nearest ungated leaf. The tree is balanced, so that net arrives within the
tree's skew of the registers that capture the read data. The two pins of a macro lie at opposite
corners, so hanging them on a register leaf would pull up to 1.4 mm of wire onto it (run record "Timing
of the routed layout closed at sign-off"). Port 1 of every macro is unused, but its clock stays
connected, since a tied clock pin would leave the macro unclocked in the timer.
``pclk`` serves only the bridge at the west end and gets a small tree of its own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (slow corner, placement wires)
     - ``clk``
     - ``pclk``
   * - sinks
     - 28,409
     - 89
   * - clock buffers
     - 3,697
     - 18
   * - latency
     - 3.16 to 3.29 ns
     - 1.85 to 1.86 ns
   * - skew of the tree
     - 134 ps
     - 4 ps
   * - largest slew at a register
     - 167 ps
     - 108 ps

After the tree the port budgets are read again, so that they count from the mean clock arrival, and
setup and hold are repaired at the slow (``ss_100C_1v60``) and fast (``ff_n40C_1v95``) corners with a
hold margin of 0.15 ns on estimated wires. After detailed routing, a repair stage extracts the wires with
the kit's maximum and minimum rules and repairs hold again to 0.05 ns, because the estimates had put the
bin input registers 0.2 ns too high. Slews are repaired to 45% inside the 1.5 ns limit (0.83 ns), so that the
screened grade's 0.9 ns needs few changes.

Scan
====

Registers are swapped for their muxed-D scan twins after the power grid, except the first stages of the
synchronizers. After a first global placement they are stitched by location into 16 chains on ``clk``
and one on ``pclk``, each chain going east in one strip and back west in the next, so both ends lie at the
west edge near the scan pins. At HEADS = 6 the ``clk`` chains hold 1,775 or 1,776 flops and the ``pclk``
chain 86.
