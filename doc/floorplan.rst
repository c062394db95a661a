=========
Floorplan
=========

The tracking engine is one flat block on sky130hd. Its weight RAMs stand in two rows along the north and
south edges, one RAM for each head, and the four table banks stand in a middle row with the shared unit
between the two pseudo-inverse banks. Each head's logic is placed in front of its own RAM, in the band
between that row and the middle row and in the gap on the west side of the RAM. Tuning words leave on the
north edge and count bins enter on the south edge, so every head is one edge away from one of its two
streams and two row gaps away from the other. The flow derives every position from the head count of the
netlist (6 to 11), so the same scripts serve any accepted HEADS. The figures below are for HEADS = 7.

.. image:: layout_placed.png
   :width: 100%

Outline
=======

The core is sized from the synthesized netlist at the start of the floorplan stage. Every register that
will be swapped for a scan flop is counted at its scan twin's area, and every macro is counted with a full
5 um halo. Utilization is standard-cell area, without taps, over the core less the macros and their halos
that fall inside it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item (HEADS = 7)
     - value
   * - standard cells after scan insertion
     - 1.445 mm2 (1.209 mm2 before)
   * - 7 weight RAMs (683.10 x 416.54 um) and 4 table banks (479.78 x 397.50 um)
     - 2.755 mm2
   * - halos of 5 um, full rings
     - 0.113 mm2
   * - core at 55% and 2:1
     - 3,317.52 x 1,656.48 um (5.495 mm2)
   * - die, with a 10.12 um margin
     - 3,337.76 x 1,676.72 um (5.596 mm2)
   * - utilization at placement start
     - 54.8%

The core height is rounded to whole rows and the width to whole sites. The die stays within the 7 mm2 of
the requirements for HEADS up to 9. At HEADS = 10 the same rule gives about 7.2 mm2, which the flow builds
but which is over the limit.

Macro placement
===============

The weight RAMs are split between the rows, the larger half (four at HEADS = 7) in the north row. Each row
is divided into equal columns, and each RAM stands at the east end of its column with 30 um to the column
edge. The north row is R0 with its top edge at the core top, and the south row is MX with its bottom edge
at the core bottom, so port 0's pins (bottom edge and lower left edge in R0) face the band and the west
gap in both rows. Every top edge lies 0.8 um above a multiple of 6.9 um, which the router needs for the
SRAM pins, so an edge row can stand up to 6.9 um off the core boundary.

The middle row holds, from west to east, pseudo-inverse bank 0, a 560 um channel for the shared unit,
pseudo-inverse bank 1 and the two snapshot banks, 60 um apart, centred in the core and mirrored (MX) so
that their pins face the taller north band. The snapshot banks are toward the east edge, where the result
stream leaves. The row's height is chosen so that a north column and a south column have the same free
area, which puts its bottom edge at 548.60 um and leaves bands of about 110 um (south) and 295 um (north).

The heads follow the state chain's ring, which starts and ends at the shared unit: west along the north
row from the column beside the shared unit, east along the south row, then west along the north row back
to the shared unit. Consecutive heads are therefore neighbours, and no chain hop crosses more than one
column.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - head
     - row, column
     - orientation
     - lower left corner (um)
   * - 0
     - north 0
     - R0
     - (126.50, 1247.16)
   * - 1
     - south 0
     - MX
     - (402.96, 12.06)
   * - 2
     - south 1
     - MX
     - (1508.80, 12.06)
   * - 3
     - south 2
     - MX
     - (2614.64, 12.06)
   * - 4
     - north 3
     - R0
     - (2614.64, 1247.16)
   * - 5
     - north 2
     - R0
     - (1785.26, 1247.16)
   * - 6
     - north 1
     - R0
     - (955.88, 1247.16)
   * - pseudo-inverse 0, 1
     - middle
     - MX
     - (369.38, 548.60), (1408.98, 548.60)
   * - snapshot 0, 1
     - middle
     - MX
     - (1949.02, 548.60), (2488.60, 548.60)

The macros keep R0 or MX, so their met4 supply bars stay vertical and every met5 strap crosses them. The
60 um gaps between adjacent banks of the middle row carry soft placement blockages, so that the routes that
cross the row there find free tracks.

Head regions
============

Synthesis keeps the hierarchy only in register names. Each head's registers are found by name, and the
logic between registers is given to the head to which at least two thirds of its neighbours on nets of up
to 24 pins belong, over six rounds. Cells that stay unassigned, and the shared unit, are free to go
anywhere. Each head is then held to an inclusive placement region: its column from the core edge to the
middle row, less its RAM and halo, in three boxes (the band, the west gap and the sliver east of the RAM).
The two pass-through stages are held to strips 60 um wide at the west and east ends of the middle row,
next to their pins, so the only long segment is the one with a whole cycle.

Every region is budgeted at 62% at placement start, against the 55% of the whole core. The shared unit,
bridge, result stream and pass-through (0.175 mm2 of cells) fill the rest of the middle row at about 32%.

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 20

   * - head
     - region (um2)
     - cells (um2)
     - density
   * - 0
     - 298,975
     - 181,074
     - 60.6%
   * - 1
     - 296,116
     - 181,712
     - 61.4%
   * - 2
     - 296,116
     - 180,579
     - 61.0%
   * - 3
     - 296,116
     - 180,207
     - 60.9%
   * - 4
     - 298,975
     - 182,768
     - 61.1%
   * - 5
     - 298,975
     - 183,465
     - 61.4%
   * - 6
     - 298,975
     - 180,145
     - 60.3%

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
     - each head's group at the north row gap nearest its RAM, met2, 1.84 um pitch
   * - ``bin_valid``, ``bin_last``, ``bin_count``
     - south
     - each head's group at the south row gap nearest its RAM, met2, 1.84 um pitch
   * - ``raw_in_*``, then ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, then ``scan_*``, ``test_mode``
     - west
     - stacked down the middle row's west end, met3, 1.36 um pitch
   * - ``raw_out_*``, then ``res_*``
     - east
     - stacked down the middle row's east end, met3, 1.36 um pitch

Signal pins use met2 and met3 only. The supply pins ``VPWR`` and ``VGND`` are on met5.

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
Signals are routed on met1 to met4.

Clock structure
===============

The core clock enters on the west edge at the middle row's west end. Its trunk is planned along the
middle row, with branches north and south through the row gaps and the shared unit's channel into each
head's band and west gap. The SRAM clock pins are to be balanced against the registers that capture their
read data, since the macros give read data after the falling edge. ``pclk`` serves only the bridge at the
west end and needs a small tree of its own. The tree is not built yet.

Scan
====

Registers are swapped for their muxed-D scan twins after the power grid, except the first stages of the
synchronizers. After a first global placement they are stitched by location into 16 chains on ``clk``
and one on ``pclk``, each chain going east in one strip and back west in the next, so both ends lie at the
west edge near the scan pins.
