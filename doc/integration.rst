=============================
Tracking engine integration
=============================

The tracking engine, ``tracking_engine``, is delivered to the chip as one flat hard block on sky130hd. Its
outline is 3,261.86 x 1,491.76 um (4.866 mm2), with the long edges north and south. Its signals are routed on
met1 to met4 and every one of its pins lies on the die edge. Met5 belongs to the chip's power mesh, and the
block's own met5 straps, which cross the whole core, are its supply pins ``VPWR`` and ``VGND``. The block runs
on two clocks, ``clk`` at 104 MHz (120 MHz in the 120 MHz grade) and ``pclk`` at 25 MHz, which are asynchronous to each other, and it carries
the chip's 136-bit raw-capture stream from its west edge to its east edge in two register stages. Ports and
their behaviour are specified in "Tracking engine interface". This manual gives what the chip must provide and
what it can rely on at the block's boundary.

Three grades of the block ship, all of revision 2 (release 1.3): the base grade at 104 MHz, built to the
base targets; the 120 MHz grade, the same database signed off with ``clk`` at 8.333 ns; and the screened
navigation grade, an ECO on that database for tighter hold and transition targets. Revision 2 is itself a
functional ECO on release 1.2's routed A0 database, which adds the servo's integrator limit (section
Revision 2). Macros, pins, outline, power grid and clock tree are those of release 1.2 in every grade, so
all three grades have release 1.2's outline and pins.

Views
=====

``make handoff`` writes the views of each grade from its routed database, into ``build/handoff/a0``,
``build/handoff/grade120`` and ``build/handoff/screened``. It writes nothing into the layout's build folders, and it checks every view
before it finishes (section Checks of the views).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``tracking_engine.gds``
     - the flow's GDS of the routed block, cells and SRAMs merged
   * - ``tracking_engine.lef``
     - abstract: the outline, every pin with its shapes and antenna figures, met1 to met4 (and li1 and the
       wells) obstructed over the whole outline, met5 open outside the supply pins
   * - ``tracking_engine_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
     - timing models of the functional mode, one cell ``tracking_engine`` in a library named after its corner
   * - ``tracking_engine.v``
     - routed netlist without supply pins, the same as the layout flow's
   * - ``tracking_engine_supply.v``
     - routed netlist with ``VPWR`` and ``VGND`` on every cell and macro
   * - ``tracking_engine_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``, ``_ff_n40C_1v95.spef``
     - parasitics of the routed wires for each corner
   * - ``tracking_engine_func.sdc``, ``tracking_engine_shift.sdc``
     - the constraints of each mode in one file each

Each corner's SPEF is extracted with the PDK's rules for that corner: the maximum rules at ss_100C_1v60,
the nominal rules at tt_025C_1v80 and the minimum rules at ff_n40C_1v95, as the layout flow extracts its
slow and fast corners. Each timing model is written in a session with that corner alone loaded, with its
own SPEF, from the functional constraints less ``set_driving_cell``, so that no port driver is counted into
the model's arcs.

Grades
------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - item
     - A0
     - 120 MHz
     - screened
   * - views
     - ``build/handoff/a0``
     - ``build/handoff/grade120``
     - ``build/handoff/screened``
   * - routed database
     - ``build/tracking_engine_rev2/finish``
     - ``build/tracking_engine_rev2/finish``
     - ``build/tracking_engine_screened/finish``
   * - constraints
     - ``constraints/func`` and ``constraints/shift``
     - ``constraints/grade120``: the A0 constraints with ``clk`` and its bounds at 8.333 ns
     - ``constraints/screened``: the A0 constraints with 60 ps hold uncertainty and 0.9 ns maximum transition
   * - sign-off configuration
     - ``tracking_engine_rev2``
     - ``tracking_engine_rev2_120``
     - ``tracking_engine_screened``

The folder ``a0`` holds revision 2's views at 104 MHz, the base grade of this release. The 120 MHz grade
is the same database signed off at 8.333 ns, so its GDS, LEF, netlists and SPEF files are those of the
base grade. It still has a folder of its own, because its SDC files and the models written from them are
its own, and each grade's folder holds one complete, checked set of views.

The GDS, both netlists, the SPEF files, the models and the SDC files differ between the grades, because the
ECO adds and resizes cells. The outline and pins of the LEF are the same in both grades, but its antenna
figures can differ where the ECO changed a port's net, and each grade's LEF is checked against its own
database. A chip takes all its views of the block from one grade. ``make handoff`` builds the A0 and 120 MHz
views, and the screened views
whenever the screened database exists (``make screened``), and ``make handoff HANDOFF_GRADES="a0 screened"``
stops if it does not.

Revision 2
----------

Revision 2 adds two engine registers and changes the revision byte; nothing else changes at the ports.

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
     - ``{16'h4D54, 8'h02, HEADS}``: revision ``8'h02`` (release 1.2 reads ``8'h01``)
   * - ``0xF028``
     - ``SERVO_ILIMIT``
     - rw, E
     - ``[30:0]`` integrator limit, ``[31]`` enable; refused while the engine runs
   * - ``0xF02C``
     - ``ENGINE_FLAGS``
     - rw1c
     - ``[0]`` integrator limited

The servo's arithmetic with the limit is given in "Tracking engine interface, section Servo and solve".
With ``SERVO_ILIMIT[31]`` clear, revision 2 computes as release 1.2. The ports, their pin positions, the
port budgets, the clock and reset requirements and the supply pins are those of release 1.2, and the
timing budgets of the section Port budgets hold unchanged for revision 2 and its screened grade. The
132 new registers are on ``clk`` and in the block's own scan chains: chains 2, 3 and 4 hold 1,835, 1,936 and
1,853 registers, the other ``clk`` chains 1,830 or 1,831 as before, and the ``pclk`` chain 86. Every
register of release 1.2 keeps its place in its chain.

The pin positions, clock arrivals and model figures in the sections below were measured on release
1.2's layout. On revision 2 the models' least period of ``clk`` at ss is 8.277 ns, and 9.015 ns for the
screened grade, and the mean clock arrival at the port registers at ss is 3.87 ns (``make handoff`` and
the sign-off clocks check on revision 2's working build).

Pins
====

Every signal pin is a rectangle 0.3 um wide and 2 um long on the die edge, centred on a routing track of its
layer. The pins of the north and south edges alternate between met2 and met4 within each head's group,
starting on met2, at a nominal pitch of 0.92 um (1.84 um on each layer). Each pin is moved to the nearest
track of its layer, which lies at 0.23 um plus a multiple of 0.46 um on met2 and at 0.46 um plus a multiple of
0.92 um on met4, so two neighbouring pins of a group are 0.69 or 1.15 um apart. The pins of the west and east
edges are on met3, at a nominal pitch of 1.36 um, and each is moved to the nearest met3 track (0.34 um plus a
multiple of 0.68 um), so a long group can hold one step of 2.04 um between two neighbouring pins.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - edge
     - ports
     - rule and order
   * - north
     - ``tune_strobe``, ``tune_word``
     - Each head's 33 pins stand at the mouth of the north-row gap nearest its weight RAM, at most two heads a
       gap, so that the tuning words leave between the macros. From west to east: ``tune_strobe[h]``, then
       ``tune_word[32h]`` to ``tune_word[32h+31]``. Heads that share a gap are ordered by the position of
       their RAMs. At HEADS = 6 the two RAMs at each gap stand one above the other, and the lower head
       number lies west.
   * - south
     - ``bin_valid``, ``bin_last``, ``bin_count``
     - Each head's 10 pins at the mouth of the south-row gap nearest its weight RAM, in the same way. From
       west to east: ``bin_valid[h]``, ``bin_last[h]``, then ``bin_count[8h]`` to ``bin_count[8h+7]``.
   * - west
     - ``raw_in_*``; clocks, resets and ``apb_*``; ``scan_*``, ``test_mode``
     - Three groups stacked down the west end of the logic band, at a pitch of 1.36 um. The top group holds
       ``raw_in_valid`` and above it ``raw_in_data[0]`` to ``[135]``. The middle group holds, upward,
       ``clk``, ``rst_n``, ``pclk``, ``presetn`` and the APB ports in alphabetical order, each bus from bit 0.
       The bottom group holds, upward, ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[16]`` and
       ``scan_out[0]`` to ``[16]``.
   * - east
     - ``raw_out_*``; ``res_*``
     - Two groups stacked down the east end of the band. The top group holds ``raw_out_valid`` and above it
       ``raw_out_data[0]`` to ``[135]``. The bottom group holds, upward, ``res_tdata[0]`` to ``[127]``,
       ``res_tid[0]`` to ``[3]``, ``res_tready`` and ``res_tvalid``.

The pin script derives every position from the macro rows, so the positions move whenever the floorplan
does, and the LEF of the grade in use is the reference for them. For the A0 database of release 1.2 the
check of the views reported the positions below, and the same for the 120 MHz and screened grades (run
record "Release 1.2: a buffer at every input pin"). Positions run along the edge from the die's lower left corner, to the centres
of the pins. Each row has three gaps at HEADS = 6, and the tuning words and the bins of a pair of heads pass
through gaps at the same places in the two rows. The north and south positions are those of release 1.0,
and the west and east groups moved with the logic band as the outline grew. The step of 2.04 um falls
between ``apb_paddr[11]`` and ``[12]``, between ``raw_in_data[84]`` and ``[85]`` and between
``res_tdata[85]`` and ``[86]``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 23 23

   * - pins
     - edge
     - layer
     - from (um)
     - to (um)
   * - ``tune_*``, head 1
     - north
     - met2, met4
     - 14.950
     - 44.850
   * - ``tune_*``, head 2
     - north
     - met2, met4
     - 45.770
     - 75.210
   * - ``tune_*``, head 0
     - north
     - met2, met4
     - 1,462.110
     - 1,491.550
   * - ``tune_*``, head 3
     - north
     - met2, met4
     - 1,492.470
     - 1,521.910
   * - ``tune_*``, head 4
     - north
     - met2, met4
     - 2,705.950
     - 2,735.390
   * - ``tune_*``, head 5
     - north
     - met2, met4
     - 2,736.770
     - 2,766.210
   * - ``bin_*``, head 1
     - south
     - met2, met4
     - 36.570
     - 44.620
   * - ``bin_*``, head 2
     - south
     - met2, met4
     - 45.770
     - 53.820
   * - ``bin_*``, head 0
     - south
     - met2, met4
     - 1,483.270
     - 1,491.780
   * - ``bin_*``, head 3
     - south
     - met2, met4
     - 1,492.470
     - 1,500.980
   * - ``bin_*``, head 4
     - south
     - met2, met4
     - 2,727.570
     - 2,735.620
   * - ``bin_*``, head 5
     - south
     - met2, met4
     - 2,736.770
     - 2,744.820
   * - ``raw_in_valid``, ``raw_in_data``
     - west
     - met3
     - 804.780
     - 990.420
   * - ``clk`` to ``apb_pwrite``
     - west
     - met3
     - 613.020
     - 738.820
   * - ``scan_en`` to ``scan_out[16]``
     - west
     - met3
     - 499.460
     - 547.060
   * - ``raw_out_valid``, ``raw_out_data``
     - east
     - met3
     - 785.740
     - 970.700
   * - ``res_tdata[0]`` to ``res_tvalid``
     - east
     - met3
     - 518.500
     - 700.060

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - port
     - clock or reset
     - requirement
   * - ``clk``
     - 9.615 ns (104 MHz) in ``func``, 8.333 ns (120 MHz) in the 120 MHz grade's ``func``, 40 ns in ``shift``
     - core clock, rising edge
   * - ``pclk``
     - 40 ns (25 MHz) in both modes
     - APB clock, rising edge, asynchronous to ``clk`` in ``func``. ``pclk`` may stop while no APB access is open, but not while a reset is asserted.
   * - ``rst_n``
     - active low, asynchronous at the port
     - resets the ``clk`` domain; asserted for at least 160 ns
   * - ``presetn``
     - active low, asynchronous at the port
     - resets the ``pclk`` domain; asserted for at least 160 ns
   * - ``scan_en``, ``test_mode``
     - static
     - held at 0 in functional use, both at 1 while the scan chains shift

The minimum length of four ``pclk`` periods lets the other domain see a reset through both synchronizers
(see "Tracking engine specification, section Resets"), and the same length serves each reset alone and both
together. Both clocks must run while a reset is asserted, because the ``clk`` logic is reset synchronously
and each domain sees the other's reset through a synchronizer. The resets need no order. What each reset
does at the ports, and to an APB access that it cuts, is given in "Tracking engine interface, section
Resets".

Each clock enters at one pin on the west edge and drives the block's own tree. Each SRAM's port 0 clock pin
is driven by a clock gate inside the block, and port 1's clock pin is tied low, so the chip's tree sees only
the ``clk`` and ``pclk`` pins. The timing models give the tree's insertion delay as clock tree arcs of ``clk``
and ``pclk``, and the chip's tree must treat each pin as a sink with that delay, so that the block's
registers and the chip's registers that exchange data with them are balanced.

Each model also gives a minimum period of ``clk`` and ``pclk``. It holds for any transition at the clock pin
up to the pin's maximum transition in the model, which is the grade's transition limit (1.5 ns in A0 and the
120 MHz grade). A slow edge at the pin shifts the falling edge through the block's tree against the rising
edge. Every SRAM read is launched by the falling edge and captured by the next rising edge, so it limits the
period at twice its slack, and at tt_025C_1v80 and ff_n40C_1v95 the models' ``clk`` figure is that of an
SRAM read at a 1.5 ns transition. With a sharp edge at the pin the block needs less, as the table gives
for release 1.3's layout (``make handoff`` on the release build of 417e36a). A0 and the 120 MHz grade share the database and give the same
figures; the screened grade's clock pin takes 0.9 ns at most.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - least period (ns)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``, A0 and 120 MHz model (1.5 ns transition)
     - 8.277
     - 5.039
     - 4.213
   * - ``clk``, A0 and 120 MHz, sharp edge
     - 8.277
     - 4.380
     - 3.223
   * - ``clk``, screened model (0.9 ns transition)
     - 9.015
     - 5.039
     - 3.971
   * - ``pclk``, A0 and 120 MHz model
     - 7.871
     - 4.248
     - 2.587
   * - ``pclk``, screened model
     - 8.110
     - 4.374
     - 2.672

The ss figure of ``clk`` lies under 8.333 ns in A0 and the 120 MHz grade, so the 120 MHz model claims no
period that the block does not meet. The screened grade's 9.015 ns is over it: the screened grade is signed
off at 104 MHz only. Every model's figure agrees with flat timing of the routed block within 0.1 ps.

Each macro wrapper holds its SRAM deselected while ``scan_en`` is high or the core reset is asserted, so a
scan load leaves the weights and tables as they were. The tester must leave shift mode with ``rst_n`` low:
``rst_n`` falls after the last shift, ``scan_en`` falls while it is low, and the clocks run under reset
before ``rst_n`` rises. ``rst_n`` stays high during the shift, because in test mode it reaches the
asynchronous resets of the port strobes, which are on the chains. Capture cycles, with ``scan_en`` low, may
access the macros, so after a capture the tables must be written again.

Port budgets
============

The chip must deliver every input and take every output within the external delays below, in the
functional mode at every corner. Minimum input and output delays are 0 ns. Every input must be driven no
more weakly than by ``sky130_fd_sc_hd__buf_4``, and every output can drive at least 10 fF beyond its pin.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 28

   * - ports
     - clock
     - input (ns)
     - output (ns)
     - far end
   * - ``bin_valid``, ``bin_last``, ``bin_count``
     - clk
     - 3.4
     -
     - front ends, south
   * - ``tune_strobe``, ``tune_word``
     - clk
     -
     - 5.0
     - synthesizers across the die
   * - ``raw_in_valid``, ``raw_in_data``
     - clk
     - 4.8
     -
     - capture stream, west
   * - ``raw_out_valid``, ``raw_out_data``
     - clk
     -
     - 4.8
     - capture stream, east
   * - ``res_tready``; ``res_tvalid``, ``res_tdata``, ``res_tid``
     - clk
     - 4.3
     - 4.3
     - result sink, east
   * - ``apb_*``
     - pclk
     - 16.0
     - 16.0
     - APB bridge of the chip, west
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - clk
     - 2.4 (func), 10.0 (shift)
     - 2.4 (func), 10.0 (shift)
     - tester
   * - ``scan_in[16]``, ``scan_out[16]``
     - pclk
     - 10.0
     - 10.0
     - tester

The first six rows are the targets of the specification, locked in the block's sign-off limits, and all
three grades met them at every corner in release 1.3's release run. The scan rows give
each scan port a quarter of its chain's clock. ``rst_n`` and ``presetn`` have no budget against a clock. They
are bounded by one core period (9.615 ns, 8.333 ns in the 120 MHz grade) from the port in ``func``, and by 30 ns in ``shift``, where they
bypass their synchronizers and the tester drives them like the scan inputs.

Every budget counts from the mean arrival of its clock at the block's registers, not from the clock pin. In
the single-file SDC this arrival is that of one register, the clock pin nearest the mean at all three
corners, named by ``-reference_pin``. With the timing models the chip sees only the clock pin, so a check of
the block's ports with the models alone must move each budget by that register's clock arrival: an input
delay by its late arrival (or its early arrival for the minimum), an output delay by minus its early arrival
(or minus its late arrival for the minimum). The arrivals are those below (``make handoff`` on the release
build of 417e36a). The ECO's buffers change the loads of the tree's leaf nets slightly, so the screened
grade has another reference register for ``clk``, ``head[0].unit.lines.integrator[67]`` against A0's
``head[1].unit.lines.line_sums[5].bank_sums[0].value[30]``. Both take ``bridge.held_write`` for ``pclk``, and
the 120 MHz grade has A0's. Once the chip's tree balances the block's clock pins as required above, its own registers
arrive at the same time, and the budgets hold as written between them and the block's pins.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - register clock arrival (ns), early / late
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``, A0 and 120 MHz
     - 3.678 / 4.066
     - 2.019 / 2.232
     - 1.340 / 1.481
   * - ``pclk``, A0 and 120 MHz
     - 2.069 / 2.287
     - 1.157 / 1.279
     - 0.768 / 0.849
   * - ``clk``, screened
     - 3.679 / 4.066
     - 2.019 / 2.231
     - 1.341 / 1.482
   * - ``pclk``, screened
     - 2.067 / 2.284
     - 1.156 / 1.277
     - 0.767 / 0.848

The models carry the block's own derates in their setup and hold checks: 5% on cells and wires, and 10% on
the SRAMs, whose views are typical only. Their delay arcs, from a clock pin to an output and along the clock
tree, are not derated. The chip must therefore derate the block's instance by 5% early and late with
``set_timing_derate -cell_delay``, as it derates its own cells, and must not derate the model's checks
(``-cell_check``) again. Timed so, with the budgets above, the models give the slack of every port group
within 11.4 ps of the block's flat timing with its SPEF at every corner, in all three grades (``make
handoff`` on the release build of 417e36a).

That flat timing takes no credit for clock reconvergence, because a chip register that times against the
block is never clocked through the block's own tree. The block's sign-off timing takes it, along the common
part of the tree from ``clk`` to the reference register and the launching or capturing register, and so reads
the output ports better than a chip with the models will (``make handoff`` logs both readings for each port
group in the grade's check_handoff.log).

Pass-through
============

The raw-capture stream enters on the west edge (``raw_in_valid``, ``raw_in_data``) and leaves on the east edge
(``raw_out_valid``, ``raw_out_data``) exactly two ``clk`` cycles later, in the same order, with no gaps added
or removed. The block owns both register stages, 137 flops each, and the wire between them:

* The first stage (``passthrough.west_stage*``) is placed in the top third of the west end strip of the logic
  band, beside the ``raw_in`` pins, and the second (``passthrough.east_stage*``) in the same place at the east
  end, beside the ``raw_out`` pins. Each is held to its region by the placer.
* The port paths are short and meet the 4.8 ns budgets above. The only long segment, along the logic band
  between the two stages, has a whole cycle inside the block.
* Both stages are muxed-D scan flops on ``clk`` in the block's own chains, stitched by location with the
  rest of the block. The chip must not stitch them into its own chains, and the screened grade keeps the
  same scan order.
* ``raw_out_valid`` is low while the ``clk`` domain is in reset. The data stages have no reset.

The chip places the producer of the stream west of the block and its consumer east of it, and needs no
channel across the block for it.

Power
=====

``VPWR`` and ``VGND`` are the block's only supplies, and the SRAMs' ``vccd1`` and ``vssd1`` are joined to them
inside the block. Their pins are the horizontal met5 straps of the block's grid, 54 for ``VPWR`` and 54 for
``VGND``, each 1.6 um wide. Each net's straps lie at a pitch of 27.2 um, the two nets alternate 13.6 um apart,
and every strap runs across the whole core width, from 10.12 to 3,251.74 um from the die's west edge. The LEF
gives their shapes.
The chip's met5 mesh must meet every strap at both of its ends, at the block's west and east core edges,
because that is where the block's IR-drop analysis feeds it (signoff/tracking_engine.sources.toml, written
from the routed DEF by ``make power-sources``). A chip mesh at the same pitch can continue the straps straight
across the block.

The static IR-drop limit is 3% on each rail at ss_100C_1v60 (48 mV on 1.60 V), and the drops of the chip's
mesh and of the block's grid add. The block's share is 1% (16 mV) from the ends of its straps to its cells,
and the chip's mesh takes the other 2% (32 mV) up to those ends. In release 1.3's release run the block's
grid measured, on the bench's workload at ss_100C_1v60 and fed at the 108 strap ends of each net, 8.18 mV on
``VPWR`` (0.51%) and 8.61 mV on ``VGND`` (0.54%) for revision 2 at 116.1 mW, 9.20 and 9.74 mV (0.61%) for the
120 MHz grade at 125.4 mW, and 8.16 and 8.55 mV for the screened grade at 116.1 mW (run record "Release 1.3:
the integrator limit as a functional ECO", section Release run from a clean checkout). The chip's mesh must
carry that current, 78 mA at 1.60 V for the 120 MHz grade and 73 mA for the others, to the block. The SRAMs' share of that power is taken as their pin power
from the typical view and 5 mW each, so it is an estimate. The block's own
sign-off still holds it to the 3% of the specification, so a later run of the block that measures more than
1% must be reported to the chip as a change of the share.

What rests on typical SRAM views
================================

The SRAM macros have a typical view only (TT, 1.8 V, 25 C), which every corner of the block reads with 10%
derate. The following are therefore estimates:

* every path in the block that starts or ends at a macro, and so the block's internal slack at every corner;
* the models' minimum period and pulse width of ``clk`` where a macro's path sets them, and the small load of
  each macro clock pin on the clock gate that drives it, which enters the clock tree arcs;
* the SRAM power, which is their pin power from the typical view and 5 mW a macro as the specification
  assumes, and with it the IR drop and the supply current above.

No port path of the block passes through a macro, since every macro's read data is registered beside it, so
the port timing of the models rests on the cell libraries of each corner.

Checks of the views
===================

``make handoff`` ends with ``make check-handoff``, which fails on any of the following for either grade:

* a pin of the LEF whose name, direction, use, layer or shapes differ from the routed database, a pin missing
  on either side, an outline of another size, an open layer among met1 to met4, or a met5 obstruction;
* a single-file SDC that a timer does not read back to exactly the commands of the mode's own constraints;
* a port group (``bin_*``, ``tune_*``, ``raw_in_*``, ``raw_out_*``, ``res_*``, ``apb_*``) whose setup or
  hold slack with the model differs from the block's flat timing at that corner by more than 20 ps;
* a model whose minimum period of ``clk`` or ``pclk`` differs by more than 20 ps from the block's least
  period in flat timing at that corner (section Clocks and resets).

Both sides of the period check count the same checks. They are the setup and recovery checks of the paths
that the clock launches and captures at the block's registers and SRAMs, with the derates, uncertainty and
reconvergence credit of the constraints that the model is written from, and a path between opposite edges
counts at twice its slack. Paths from or to ports are left out, because the models time them as port arcs,
and so are the crossings between the two clocks, whose bounds do not scale with a period. The flat figure is
the timer's own least period on the grade's SPEF, taken at each transition of the clock pin's tables in the
model and at the pin's maximum transition, and the worst of these is compared.

A model differs from the flat timing only through the interpolation of its tables in slew and load, and
through the slew at its pins, which it was written without. 20 ps leaves room for that, about twice the largest
difference found on release 1.2's and release 1.3's layouts (11.4 ps, ``res_*`` output setup at ss, model pessimistic), and is half of the A0 hold uncertainty and a third of the screened grade's,
so a model that passes cannot take up more than half of the hold margin that the constraints keep.

On the layout of release 1.2's first release run the check failed for A0 and the 120 MHz grade on one
group: the ``bin_*`` input setup at ss_100C_1v60, where the model gave 1.899 ns against the flat 1.934 ns,
35.4 ps less. The port ``bin_last[2]`` had its first cell, a repair buffer, 657 um from its pin, so the model
lumped 0.103 pF at the pin. The layout now puts a buffer at every signal input pin and keeps the net from
pin to buffer through the repairs (run record "Release 1.2: a buffer at every input pin"). On release 1.3's
layout every check of the views passes for all three grades (36 of 36, release build of 417e36a), and the
``bin_*`` groups are within 3.0 ps of flat timing at every corner.

The netlists and the SPEF files are written from the same database in the same way as the layout flow's,
and the GDS is copied from it, and none of these is checked further here.
