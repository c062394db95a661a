=========
Floorplan
=========

The tracking engine is one flat block on sky130hd. All ten SRAM macros stand in two rows along the long
edges: the north row holds the larger half of the weight RAMs with pseudo-inverse bank 0 and snapshot
bank 0, and the south row holds the other weight RAMs with bank 1 of each pair. The logic fills one band
between the rows. Every macro faces the band with its port 0 edge, and within a row the macros are
mirrored in pairs, so that each gap between macros serves the port 0 side pins of the two macros beside
it and the other macros abut at their halos. Tuning words leave through the gaps of the north row and
count bins arrive through the gaps of the south row. The flow derives every position from the head count
of the netlist (6 to 11). The figures below are for HEADS = 6 and release 1.1 (85,421 cells from
synthesis) and come from the run "Release 1.1: power on the workload".

.. image:: layout_placed.png
   :width: 100%

The picture shows the placed design of that run, with a tie cell for every tied pin.

Outline
=======

The core area is the standard-cell area at 55% plus the macros and their halos. The core width is set
by the longer macro row, and the height follows from the area, rounded down to whole cell rows. A row
of n macros has (n + 1) / 2 gaps, rounded down, plus one when n is even, and n / 2 abutments of two
halos. A gap is wide enough for the pins of the two heads that share it, placed on met2 and met4 in turn
at 0.92 um (1.84 um on each layer), plus both halos, and never narrower than 60 um.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item (HEADS = 6)
     - value
   * - standard cells, scan flops at their scan size
     - 1,191,722 um2
   * - macros; halos of 5 um
     - 2,470,081 um2; 102,070 um2
   * - core area: cells / 0.55 + macros + halos
     - 4,738,920 um2
   * - north row gap: 66 pins at 0.92 um, plus 2 x 5 um
     - 70.84 um
   * - north row: 3 x 683.10 + 2 x 479.78 + 3 x 70.84 + 2 x 10
     - 3,241.38 um
   * - south row, with gaps of 60 um for 20 bin pins each
     - 3,209.64 um
   * - core: north row width, height rounded down to 537 rows
     - 3,241.62 x 1,460.64 um (4.735 mm2)
   * - die, with a 10.12 um margin
     - 3,261.86 x 1,480.88 um (4.830 mm2), aspect 2.20
   * - band as placed, between the row halos
     - 433.60 to 1,042.06 um (608.46 um)
   * - cells over the band
     - 60.4%
   * - utilization at placement start (cells over core less macros and halos)
     - 55.0%

A 2:1 core of the same area would be 3,079 um wide and could not hold a row. The utilization script reads
55.0%: the halos of macros flush with the core's north, south and east edges lie partly outside the core,
which adds about 22,000 um2 of free area, and rounding the height down to whole rows takes about as much
away. The spare width of the shorter south row goes to its gaps, so both rows have 70.84 um gaps. Of the
free area, 91.1% lies in the band and the rest in the row gaps and above the shorter table banks.

Release 1.0's netlist, with the load multiplexers of the center words, gave 1,259,792 um2 of cells and an
outline of 3,261.86 x 1,518.96 um (4.955 mm2, 551 rows). Earlier outlines of that netlist are kept in the
run records: two rows with a gap west of every macro and 1.84 um pins on met2 alone (5.471 mm2, 44.7%, band at 54%), and three rows at 55% overall,
which overflowed global routing.

Macro placement
===============

Each row runs from west to east: the weight RAMs of the heads west of the shared slot, the
pseudo-inverse bank, the other weight RAMs, and the snapshot bank flush with the east core edge. The
macros are packed from the west with a gap before the first. Even positions keep port 0's side pins on
the west (R0 in the north row, MX in the south) and odd positions turn them east (MY and R180), so a gap
lies west of every even macro and east of an odd last one, and an odd macro abuts the next at 10 um.
All four orientations keep the met4 supply bars vertical, so every met5 strap crosses them. The north
row's top edge and the south row's top edge lie 0.8 um above a multiple of 6.9 um.

The heads follow the state chain's ring, which starts and ends at the shared unit: west along the north
half of the band from the shared slot, east along the south half, then back west in the north half.

.. list-table::
   :header-rows: 1
   :widths: 26 16 12 26

   * - macro
     - row position
     - orientation
     - lower left corner (um)
   * - head 1 weights
     - north 1 of 5
     - R0
     - (80.96, 1088.46)
   * - head 0 weights
     - north 2 of 5
     - MY
     - (774.18, 1088.46)
   * - pseudo-inverse 0
     - north 3 of 5
     - R0
     - (1,528.12, 1107.50)
   * - head 5 weights
     - north 4 of 5
     - MY
     - (2,018.02, 1088.46)
   * - snapshot 0
     - north 5 of 5
     - R0
     - (2,771.96, 1107.50)
   * - head 2 weights
     - south 1 of 5
     - MX
     - (80.96, 12.06)
   * - head 3 weights
     - south 2 of 5
     - R180
     - (774.18, 12.06)
   * - pseudo-inverse 1
     - south 3 of 5
     - MX
     - (1,528.12, 17.30)
   * - head 4 weights
     - south 4 of 5
     - R180
     - (2,018.02, 12.06)
   * - snapshot 1
     - south 5 of 5
     - MX
     - (2,771.96, 17.30)

Every gap carries a soft placement blockage from the band's edge to the core edge, so that the routes to
the side pins and to the pins on the die edge find free tracks. Between abutted macros the port 1 pins
face each other. They are tied, and their ties sit in the band. The port 1 clock pins of abutted macros
lie next to the neighbour, so their buffers stand at the band's edge below the macro (see "Clock
structure").

Band and head areas
===================

The band is split at the height that gives each half the same area per head, three heads in each half at
HEADS = 6. Half of each row's heads (rounded up) lie west of the shared slot. The slot spans both halves
and its width is the band width times the share of cells that belong to no head (14.9%, 474.83 um), so
the slot and the head areas start at one density. The end strips hold the pass-through stages in their
top third at the head regions' density budget of 62%, but are at least 30 um wide. The stages take
5,495 um2, so the strips are 30.36 um, and the rest of each strip is open to the bridge, the stream and
the port cells.

Synthesis keeps the hierarchy only in register names. Each head's registers are found by name, and the
logic between registers is given to the head to which at least two thirds of its neighbours on nets of up
to 24 pins belong, over six rounds. The head areas are stored as empty regions: they carry the density
budget, but they hold no cells, because a region with cells is closed to every other cell, the clock
tree and repair buffers included. Placement is free within the band, and only the pass-through stages
are held to their regions.

Every head area is budgeted at 62% at placement start.

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 20

   * - head
     - area (um2)
     - cells (um2)
     - density
   * - 0
     - 274,423
     - 168,363
     - 61.4%
   * - 1
     - 274,423
     - 168,395
     - 61.4%
   * - 2
     - 274,423
     - 169,561
     - 61.8%
   * - 3
     - 274,423
     - 169,420
     - 61.7%
   * - 4
     - 274,423
     - 169,195
     - 61.7%
   * - 5
     - 274,423
     - 169,601
     - 61.8%

The cells of no head take 177,186 um2. The placer target density is 0.60, and the placer raises it to
0.61, the least that the band holds.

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
     - each head's group at the north row gap nearest its RAM, at most two heads a gap, met2 and met4 in turn at 0.92 um
   * - ``bin_valid``, ``bin_last``, ``bin_count``
     - south
     - each head's group at the south row gap nearest its RAM, at most two heads a gap, met2 and met4 in turn at 0.92 um
   * - ``raw_in_*``, then ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, then ``scan_*``, ``test_mode``
     - west
     - stacked down the band's west end, met3, 1.36 um pitch
   * - ``raw_out_*``, then ``res_*``
     - east
     - stacked down the band's east end, met3, 1.36 um pitch

At HEADS = 6 the tuning words of heads 1 and 2 leave through the west gap (15 to 75 um), heads 0 and 3
through the middle gap (1,462 to 1,522 um) and heads 4 and 5 through the east gap (2,706 to 2,766 um).
The bins enter through the south row's gaps at the same places (37 to 54 um, 1,483 to 1,501 um and
2,728 to 2,745 um). Signal pins use met2, met3 and met4. The supply pins ``VPWR`` and ``VGND`` are on met5.

Every signal input but the clocks and ``test_mode``, which the constraints hold constant, has a buffer at
its pin, placed at the pin's position in the core, and every output has one before its pin. The net from an
input pin to its buffer is kept through every repair, so the wire from a pin to the logic, which can be
hundreds of microns where a head's bins enter at a gap far from its area, is driven by the block's own
buffer and lies inside the timing models, not on the chip's driver (run record "Release 1.2: a buffer at
every input pin").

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
that pin over the band. Every macro's port 0 clock comes from its own clock gate in the wrapper and its
port 1 clock is tied low, so the macro clock pins are sinks behind gates like the gated registers, and
the tree balances each macro's gate against the gates of the registers that capture its read data.
``pclk`` serves only the bridge at the west end and gets a small tree of its own.

Of the 28,413 registers on ``clk``, 20,648 lie behind 335 clock gates: the line sums, the line
state's center and integrator words, the weight RAMs' read data registers and others. The clock pins of
the other 7,765 registers and of the 335 gates toggle every cycle.
The tree's settings follow from these counts and from the band:

* The clock slew limit at registers is 150 ps at the typical corner. In release 1.0 the leaves aimed at
  162.8 ps at the slow corner and sign-off read 117.3 ps at the typical one after routing, 0.72 of the
  aim. A slow corner aim of 190 ps (``-load_ratio 0.70``) so gives about 137 ps. At that aim a leaf
  drives about 16 registers, against 12 in release 1.0, so the tree needs fewer leaves, buffers and wire.
* The band is 3.2 mm long and the clock pin lies at its west end, so the tree's trunk has to cross the
  whole band. Inverters from the library, which the tree builder picks by default, reach across it
  faster than clock buffers: trees built of ``clkbuf_8`` and ``clkbuf_16`` alone were 1.4 to 1.7 ns later.
  The leaves are the library's choice too: a ``buf_16`` at every leaf gave 17% more buffers for the
  same latency.
* The skew limit stays at 0.20 ns, because a larger one saved buffers but added latency in a trial.

The tree builder's result moves with the placement. An earlier choice, an aim of 179 ps with a
``buf_16`` at every leaf, gave 3,351 buffers on one placement of release 1.1 and 3,757 on the next, after
a small change to the reset logic, so the settings were judged again on the final placement (run record
"Release 1.1: power on the workload").

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (slow corner, placement wires)
     - ``clk``, release 1.0
     - ``clk``, release 1.1
     - ``pclk``, release 1.1
   * - sinks
     - 28,413
     - 28,423
     - 89
   * - clock buffers
     - 3,700
     - 2,757
     - 14
   * - levels
     - 14 to 17
     - 12 to 16
     - 6
   * - latency
     - 3.24 to 3.31 ns
     - 3.31 to 3.46 ns
     - 1.48 to 1.49 ns
   * - skew of the tree
     - 64 ps
     - 153 ps
     - 7 ps
   * - largest slew at a register
     - 162 ps
     - 180 ps
     - 111 ps

The release 1.0 tree took the macro clock pins off the net before it was built and gave each a
``clkbuf_4`` of its own afterwards, fed from the net above the nearest ungated leaf. That step is gone
with the macro clock gates. The trials behind these settings, and the figures at sign-off, are in the
run record "Release 1.1: power on the workload".

Trunk and taps
--------------

Release 1.2 measured a designed structure against the tree builder's own: a trunk of ``buf_16`` cells from
the pin along the band to a hub at its middle, one branch from the hub to each head and one to the shared
logic at the east end, each ending in a tap at the median of its group's clock pins, and the builder's trees
below the taps and behind the gates. The heads are placed as columns across both halves of the band, so
the sinks were grouped by the head in their names rather than by area.

The wire on ``met3`` and ``met4`` has 0.157 ohm/um and 0.215 and 0.148 fF/um, so 1 mm of trunk is about
160 ohm and 0.18 pF. Its Elmore delay driving a ``buf_16`` input is about 0.01 ns, and the stage delay is
almost all the driver's. The delay per millimetre therefore falls as the buffers move apart, and the
spacing is set by the slew at the next buffer. The figures below are for a chain of equal segments at
``ss_100C_1v60``, from the kit's Liberty tables, without derates.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - segment (um)
     - ``buf_16`` stage, slew (ns)
     - ``clkbuf_16`` stage, slew (ns)
     - ``clkbuf_8`` stage, slew (ns)
   * - 400
     - 0.291, 0.130
     - 0.336, 0.134
     - 0.402, 0.191
   * - 600
     - 0.342, 0.170
     - 0.393, 0.176
     - 0.496, 0.264
   * - 800
     - 0.393, 0.210
     - 0.450, 0.219
     - 0.589, 0.339
   * - 1,000
     - 0.444, 0.251
     - 0.507, 0.262
     - 0.682, 0.416
   * - 1,200
     - 0.495, 0.292
     - 0.563, 0.307
     - 0.775, 0.492

``buf_16`` is the fastest of the three at every spacing. At 1,000 um its slew reaches the 0.25 ns limit
that the registers' clock pins have, so the trunk's segments are at most 1,000 um long.
From the pin to the hub are 1,825 um, which takes the root and two trunk stages.
The longest branch is 1,313 um, to the shared tap, which takes two stages, the second being the tap's
driver. The taps thus sit five stages from the pin. At 0.42 to 0.44 ns a stage and 0.07 ns at the port,
the hub's output lies about 1.4 ns after the clock edge, or 1.5 ns with the late derate. On the placed
trunk it is 1.58 ns, because the hub drives seven branches, and the tap drivers' outputs are about
2.4 ns.

Below a tap, the latest gated branch sets the latency: the gate's share of the tap's tree, the gate and
the tree behind it. The taps' trees take 1.3 to 2.7 ns at the slow corner, so the outline with this
trunk gives a median latency of 3.75 ns at the shared tap and 5.06 ns at the latest, head 1. After the
taps are balanced to head 1, every tap's median lies between 4.99 and 5.09 ns.

The trial ran the clock tree stage on release 1.1's placement with the 120 MHz constraints, with propagated
clocks, the 5% derates and placement wires at the slow corner. Latencies are register clock arrivals with
the late derate.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - tree from the pin
     - trunk and taps
   * - clock buffers on ``clk``
     - 2,825
     - 4,004
   * - buffers and inverters from the pin to a register (typical)
     - 11 to 14 (12)
     - 12 to 20 (16)
   * - latency
     - 3.59 to 3.70 ns
     - 4.90 to 5.19 ns
   * - skew between register clock pins
     - 0.12 ns
     - 0.29 ns
   * - clock net length (half perimeters)
     - 535,753 um
     - 628,691 um
   * - common path, ``head[3]`` ``request_out[34]`` to ``stage[5]``
     - 0.96 ns (CRPR 0.09 ns)
     - 3.45 ns (CRPR 0.33 ns)
   * - ``request_out[34]`` to ``stage[5]``, late launch less early capture, less CRPR
     - 0.35 ns less 0.09 ns
     - 0.53 ns less 0.33 ns
   * - common path, ``head[3]`` to the shared logic
     - 0.96 ns (CRPR 0.09 ns)
     - 1.58 ns (CRPR 0.15 ns)
   * - setup slack before repair, worst and total
     - -1.75 ns, -696 ns
     - -0.95 ns, -489 ns
   * - hold slack before repair, worst and total
     - -0.07 ns, -3.2 ns
     - -0.19 ns, -11.5 ns
   * - setup and hold slack after repair
     - 0.10 ns, 0.15 ns
     - 0.22 ns, 0.15 ns
   * - setup buffers, resized cells, hold buffers in repair
     - 4,750, 31,200, 663
     - 3,633, 24,567, 1,601
   * - cell area after the stage
     - 3,859,225 um2
     - 3,903,311 um2

The trunk gives a head's own paths a common path of 3.45 ns, against 0.96 ns, and takes 0.24 ns more of
the derates' pessimism back. The clock still costs ``request_out[34]`` to ``stage[5]`` 0.20 ns, against
0.26 ns, because 1.6 ns of each branch lie below the common point and carry the 10% spread between the
late and early derates. The structure costs 1.3 to 1.5 ns of latency, 1,179 clock buffers and more hold
buffers, because each tap's tree is as deep as its own latest gated branch and the other taps are padded
to the latest tap.

The flow keeps the builder's tree from the pin. The trunk did not give fewer levels or less latency, the
measure that the structure was meant to improve, and the worst path inside a head gained 0.06 ns before
repair.

The added latency lay below the taps, not in the trunk. The trunk brought the edge to the tap drivers'
outputs at about 2.4 ns, close to the builder's own tree at the same distance from the pin. The builder's
trees below the taps then took 2.5 to 2.8 ns, of which about 1.6 ns lay below the common point of a
head's own paths, and every tap was padded to head 1, the tap with the deepest gated branch. The 4.9 to
5.2 ns of the trial are therefore not a limit of the outline. A next tree would put each head's clock
gates beside its tap, so that gated and free branches start at the tap, build the tap trees to a common
depth instead of padding them to the deepest one, and keep the trunk, so that the registers' latency
comes to the trunk's 2.4 ns plus one tap tree.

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
