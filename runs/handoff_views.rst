==============
Hand-off views
==============

The A0 hand-off views were built and checked by ``make handoff`` from the routed database of the layout at
55% starting utilization (run record "Outline at 55% starting utilization"), which the flow of commit 16d78cb
made in build/tracking_engine. The database was read only, and the views went to the default folder:

.. code-block:: sh

   make handoff HANDOFF_DIR=build/handoff HANDOFF_GRADES=a0

make started no layout stage. The views depend on the content of the routed database and its GDS alone, and
every stage record of the layout build matched the committed flow. From an empty folder the run took
4 min 21 s with 4 threads a session, one session at a time. Most of it went to the three extractions (22 to
26 s each) and to the two sessions that find the reference registers with all three corners loaded (58 and
52 s). A second ``make handoff`` reran nothing and took 3 s.

The views were first developed on a copy of an earlier complete A0 build, whose outline was 3,447.70 x
1,586.96 um with every north and south pin on met2 (``make handoff BUILD=build/a0_ref
HANDOFF_DIR=build/handoff_dev``). Its figures stand beside the new ones below.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - view
     - result
   * - GDS
     - copied, 220 MB, the same byte for byte as the flow's
   * - LEF
     - 797 pins with 905 shapes (110 of them the met5 straps of ``VPWR`` and ``VGND``, 55 each),
       3,261.86 x 1,518.96 um, met1 to met4 closed
   * - Liberty at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - 797 pins each, ``clk`` minimum period 9.442, 5.406 and 4.346 ns
   * - netlist without supply pins
     - the same, byte for byte, as the layout flow's routed netlist
   * - netlist with supply pins
     - all 295,444 instances, the ten SRAMs among them, on ``VPWR`` and ``VGND``
   * - SPEF at the three corners
     - 108,440 nets, maximum, nominal and minimum rules
   * - SDC of ``func`` and ``shift``
     - 2,419 commands each as a timer reads them

The abstract as written closes met5 over the whole outline as well, which would cover the supply pins, so
the abstract script takes the met5 obstruction out. The SDC files carry over every comment of the
constraints, and each names its reference registers,
``head[3].unit.lines.line_sums[6].bank_sums[1].value[78]$_DFF_P_/CLK`` for ``clk`` and
``bridge.apb_prdata[3]$_DFF_P_/CLK`` for ``pclk`` in both modes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - earlier layout
     - this build
   * - outline
     - 3,447.70 x 1,586.96 um
     - 3,261.86 x 1,518.96 um
   * - north and south pins
     - met2, 1.84 um
     - met2 and met4 in turn, 0.92 um nominal
   * - LEF shapes, met5 straps among them
     - 910, 115
     - 905, 110
   * - SPEF nets
     - 108,777
     - 108,440
   * - ``clk`` minimum period of the models, ss / tt / ff
     - 9.267 / 5.758 / 4.640 ns
     - 9.442 / 5.406 / 4.346 ns
   * - ``clk`` reference register arrival at ss_100C_1v60, early / late
     - 3.462 / 3.826 ns
     - 3.438 / 3.800 ns
   * - worst port slack, flat, at ss_100C_1v60, setup / hold
     - +1.107 (``tune_``) / +0.353 (``res_`` out) ns
     - +0.987 (``res_`` in) / +0.524 (``raw_out_``) ns
   * - largest difference of a model from the flat timing
     - 7.4 ps
     - 7.2 ps
   * - ``make handoff`` from an empty folder
     - 5 min 12 s
     - 4 min 21 s

Checks
======

Every check passed:

.. code-block:: text

   abstract: 797 pins with 905 shapes, 3261.86 x 1518.96 um
   abstract: obstructions over the whole block on li1 met1 met2 met3 met4 nwell pwell
   handoff check abstract passed
   constraints: 2419 commands as read, 0 missing, 0 extra
   handoff check constraints passed

The abstract matched the routed database in the name, direction, use, layer and shapes of all 797 pins and
in its size. Each single-file SDC, read back and written out by the timer, gave the same 2,419 commands as
the mode's own constraint files, with no command missing or added. The pin positions that the abstract check
reports are those of the integration manual. Measured from the LEF, neighbouring north and south pins lie
0.69 or 1.15 um apart, because each pin is moved from its nominal place to a track of its layer. Two pins on
one layer lie 1.84 um apart in 207 of 246 places, 1.38, 2.30 or 2.76 um apart in 37, and 0.92 um apart on
met2 in the two places where the groups of two heads meet.

The timing models were compared with the flat timing of the routed netlist and its SPEF at each corner,
under the same port constraints, for the worst setup and hold slack of each port group. Flat timing took no
clock reconvergence credit, since a chip register that times against the model is never clocked through
the block's tree. The largest difference was 7.2 ps, against a margin of 20 ps:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - corner
     - worst port slack, flat (setup / hold, ns)
     - largest difference, setup (ps)
     - largest difference, hold (ps)
   * - ss_100C_1v60
     - +0.987 (``res_`` in) / +0.524 (``raw_out_``)
     - 7.2 (``raw_out_``)
     - 4.0 (``apb_`` in)
   * - tt_025C_1v80
     - +2.728 (``tune_``) / +0.234 (``raw_out_``)
     - 2.3 (``res_`` out)
     - 1.7 (``apb_`` in)
   * - ff_n40C_1v95
     - +3.329 (``tune_``) / +0.128 (``raw_out_``)
     - 1.4 (``apb_`` out)
     - 0.7 (``bin_``, ``raw_in_`` and ``apb_`` in)

.. code-block:: text

   group     ports       setup     model    diff      hold     model    diff
   bin_      input      2.5022    2.5041  0.0019    0.5961    0.5939 -0.0023
   tune_     output     1.2122    1.2059 -0.0063    0.6512    0.6535  0.0023
   raw_out_  output     2.5584    2.5511 -0.0072    0.5244    0.5267  0.0023
   res_      input      0.9867    0.9880  0.0013    0.9577    0.9557 -0.0020
   apb_      input     16.3575   16.3609  0.0034    0.9025    0.8986 -0.0040
   ss_100C_1v60: 8 port groups against the flat timing, margin 20 ps

The register arrivals that the port budgets count from, early and late, are 3.438 and 3.800 ns for ``clk``
and 1.876 and 2.073 ns for ``pclk`` at ss_100C_1v60, 1.881 and 2.079 ns and 1.015 and 1.121 ns at
tt_025C_1v80, and 1.254 and 1.385 ns and 0.670 and 0.741 ns at ff_n40C_1v95.

The reconvergence credit that the block's own timing takes lies only on the output ports, where the
reference register and the launching register share the trunk of the tree:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - output slack gained (ps), setup / hold
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``tune_*``
     - 91 / 91
     - 51 / 51
     - 34 / 34
   * - ``raw_out_*``
     - 109 / 109
     - 60 / 60
     - 40 / 40
   * - ``res_*``
     - 109 / 109
     - 60 / 60
     - 40 / 40
   * - ``apb_*``
     - 185 / 106
     - 99 / 56
     - 65 / 37

The writer of the timing models puts the block's derates into the models' setup and hold checks but leaves
their delay arcs without them. In a trial comparison on the earlier layout, before the check was written, a
model timed without a derate read the outputs 0.24 to 0.36 ns better than the flat timing at ss_100C_1v60,
about 5% of their clock-to-output delays. The port constraints of the comparison therefore keep the
constraints' 5% cell derate, which reaches only the delay arcs, and the integration manual asks the chip to
do the same.

Bad inputs
==========

The checks were seen to fail on bad inputs of the new views, each in a copy under build/handoff_bad, with the
check script run as its make rule runs it:

.. code-block:: text

   # the LEF with bin_count[3] moved 0.46 um east
   FAIL pin bin_count[3]: {met4 1488410 0 1488710 2000} in the abstract, {met4 1487950 0 1488250 2000} in the layout
   handoff check abstract: 1 failures

   # the tt_025C_1v80 model in place of the ss_100C_1v60 one
   FAIL bin_ input hold: the model is 1193.3 ps off the flat timing
   FAIL tune_ output setup: the model is 2997.3 ps off the flat timing
   FAIL tune_ output hold: the model is -2005.4 ps off the flat timing
   handoff check model: 15 failures

   # the func SDC with the bin input budget at 3.5 ns in place of 3.4 ns
   FAIL missing: set_input_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {head[3].unit.lines.line_sums[6].bank_sums[1].value[78]$_DFF_P_/CLK}] [get_ports {bin_count[0]}]
   FAIL extra: set_input_delay 3.5000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {head[3].unit.lines.line_sums[6].bank_sums[1].value[78]$_DFF_P_/CLK}] [get_ports {bin_count[0]}]
   constraints: 2419 commands as read, 60 missing, 60 extra
   handoff check constraints: 20 failures

The SDC check had not been shown failing on the earlier layout. It lists at most ten missing and ten extra
commands, and its last line counts the listed ones, so it reads 20 failures where 120 commands differ. The
line above it gives the full count.

Screened grade
==============

The screened views were built by the same target once the screened database existed (run record "Screened
grade ECO"), from build/tracking_engine_screened/finish, while the screened grade's whole sign-off ran beside
it:

.. code-block:: sh

   make handoff THREADS=4 -j3

make found the A0 views up to date and built the screened ones alone, in 1 min 54 s with three sessions at a
time. Every check passed:

.. code-block:: text

   abstract: 797 pins with 905 shapes, 3261.86 x 1518.96 um
   abstract: obstructions over the whole block on li1 met1 met2 met3 met4 nwell pwell
   handoff check abstract passed
   constraints: 2419 commands as read, 0 missing, 0 extra        (func, then shift)
   handoff check constraints passed
   ss_100C_1v60: 8 port groups against the flat timing, margin 20 ps
   tt_025C_1v80: 8 port groups against the flat timing, margin 20 ps
   ff_n40C_1v95: 8 port groups against the flat timing, margin 20 ps
   handoff check model passed

The GDS and the netlist without supply pins are the same, byte for byte, as the screened stage's. The SPEF
files hold 110,942 nets against A0's 108,440, from the ECO's buffers. The outline and the 797 pins are those
of A0, as the frozen check of the ECO requires.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - A0
     - screened
   * - worst port slack, flat, setup / hold, ss_100C_1v60
     - +0.987 / +0.524 ns
     - +1.011 (``res_`` in) / +0.493 (``raw_out_``) ns
   * - worst port slack, flat, setup / hold, tt_025C_1v80
     - +2.728 / +0.234 ns
     - +2.731 (``tune_``) / +0.210 (``raw_out_``) ns
   * - worst port slack, flat, setup / hold, ff_n40C_1v95
     - +3.329 / +0.128 ns
     - +3.328 (``tune_``) / +0.106 (``raw_out_``) ns
   * - largest difference of a model from the flat timing, ss / tt / ff
     - 7.2 / 2.3 / 1.4 ps
     - 7.8 (``tune_`` setup) / 2.3 / 1.7 ps
   * - ``clk`` minimum period of the models, ss / tt / ff
     - 9.442 / 5.406 / 4.346 ns
     - 9.544 / 5.403 / 4.219 ns
   * - reference register of ``clk``
     - ``head[3].unit.lines.line_sums[6].bank_sums[1].value[78]``
     - ``head[2].unit.lines.line_sums[4].bank_sums[0].value[91]``

The hold slacks of the port groups are 20 to 30 ps lower than at A0, from the 60 ps hold uncertainty of the
screened constraints against 40 ps. The ECO's buffers change the loads on the clock tree's leaf nets
slightly, so another register lies nearest the mean arrival of ``clk``. Its arrivals, early and late, are
3.441 and 3.803 ns at ss_100C_1v60, 1.883 and 2.081 ns at tt_025C_1v80 and 1.255 and 1.387 ns at
ff_n40C_1v95, within 3 ps of A0's. ``pclk`` keeps its register, at 1.877 and 2.075, 1.016 and 1.123, and 0.670
and 0.741 ns. The checks were not run again on bad inputs for this grade: they are the same scripts as for
A0, which were seen failing above.

Not checked
===========

* The SPEF files and both netlists are written from the routed database in the layout flow's own way and are
  not checked further. The GDS is a copy.
* The models cover the functional mode only, and only their port arcs were compared. Their minimum period,
  pulse width and clock tree arcs were not compared with the flat timing, and no other timer has read them.
* No chip-level run placed the LEF or timed the models with a chip's own clock tree.
* The shift-mode SDC was checked by reading it back only.
* The reference register of each clock is the one nearest the mean arrival at all three corners at once,
  while sign-off picks one at each corner. The port timing of the SDC can differ from sign-off's by that
  choice.
* The models' minimum period of ``clk`` at ss_100C_1v60 (9.442 ns for A0, 9.544 ns for the screened grade)
  was not compared with the flat timing, whose setup slack at the 9.615 ns period is positive in both.
