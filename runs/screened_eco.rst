====================
Screened grade ECO
====================

On the 4.955 mm2 layout
=======================

The ECO was run with ``make screened`` on the A0 database of the run "Outline at 55% starting
utilization" and judged with ``signoff run signoff/tracking_engine_screened.toml --only
slack,electrical,frozen``.

The first attempt, with the script of commit aad5437 (slews repaired to 8% inside the limit, rounds until no
pin is over), added 630 buffers and stopped after two rounds with no pin over in the layout timer, which
read setup at -0.151 ns at ss. Sign-off failed it on two counts::

    fail setup/func/ss_100C_1v60: -0.044926 ns (at least 0), head[1].unit.request_out[35]$_DFF_P_/Q to
         head[1].unit.stage[4]$_DFF_P_/D; 1 of 66176 endpoints miss
    fail slew/func/ss_100C_1v60: 2 pins over; worst hold19761/A 0.9425 ns (at most 0.9), input13374/X 0.9422 ns

The setup path runs from head 1's chain request register through two slew buffers (0.48 and 0.88 ns) on
the long chain wire. The round loop ended on slew alone, so the setup repair on extracted wires never ran.
The ECO now also takes another round while setup misses in the layout timer, and repairs slew to 20% inside
the limit, since sign-off read two pins 0.94 ns that the timer had within its 8% margin.

The second attempt (commit 920e97d) took two rounds and 4 minutes 43 seconds. The first round, with the
wider margin, added 2,393 buffers and left setup at -0.529 ns in the timer. The second round repaired setup
on the extracted wires and ended at +0.072 ns with no pin over the limit.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item (sign-off unless named)
     - A0
     - screened, second attempt
   * - setup slack, func, ss / tt / ff
     - +0.381 / +2.468 / +3.133 ns
     - +0.245 / +2.342 / +3.010 ns
   * - setup slack, shift, ss / tt / ff
     - +5.371 / +7.379 / +8.263 ns
     - +4.680 / +7.066 / +8.082 ns
   * - hold slack, func, ss / tt / ff
     - +0.448 / +0.234 / +0.139 ns (40 ps)
     - +0.429 / +0.177 / +0.078 ns (60 ps)
   * - pins over 0.9 ns
     - not counted (A0 limit 1.5 ns)
     - 0
   * - instances added / resized / A0 instances moved (layout script)
     -
     - 2,595 / 0 / 0, about 2.4% of the A0 instances
   * - hold buffers (own script)
     - 0.43%
     - 0.44% (1,477 buffers, 6,241 um2)

Sign-off's frozen, slack and electrical checks pass. The own checks ``screened-scan-order`` (17 chains
unchanged), ``screened-frozen-equivalence`` (equivalent to the A0 netlist, exit 0) and
``screened-hold-buffers`` passed on this build. In a clean clone under ``.ci/run`` the same ECO was rebuilt and
``screened-equivalence`` proved its netlist equal to the RTL with ``scan_en`` held at 0 (exit 0), and scan
order and equivalence to A0 passed again. At the time of this record ``screened-changes``, the scan shift and
the other sign-off checks (DRC, LVS, routing, antenna, IR drop, clocks, gate-level runs) had not been run on
the screened layout. The whole sign-off of this database came next and passed (run record "Screened grade:
first whole sign-off"), and ``screened-changes`` then read 2,543 added, 0 resized, 2.38% of the A0
instances, with none moved or removed.

Development run on the earlier layout
=====================================

These figures come from a development run on the earlier A0 layout, the one that passed the first whole
sign-off (run record "First whole sign-off: PASS"), copied to ``build/a0_ref``. The A0 floorplan was
changed afterwards, and the ECO was run again on the new layout (section "On the 4.955 mm2 layout"). None of
the figures below holds for that layout.

The ECO, ``eco/screened.tcl``, reads the routed A0 database with the screened constraints
(``constraints/screened``) in both modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, on parasitics
extracted from the routed wires. It removes the fill, repairs slew, capacitance and hold with every A0 cell
and clock net held, legalizes the new cells, routes their nets and extracts again, for up to three rounds,
and fills the rows again. It was run and judged with:

.. code-block:: sh

   make screened BUILD=build/a0_ref SCREENED_BUILD=build/screened_dev
   signoff run signoff/tracking_engine_screened.toml --only slack,clocks,electrical,frozen \
       -D build=build/screened_dev -D a0=build/a0_ref --out build/signoff/screened_dev -j 4

The ECO took 6 minutes on 8 threads and the sign-off 22 minutes on 4. The "before" column comes from the
same sign-off checks (slack and electrical) on the A0 database itself, with ``-D build=build/a0_ref``.

What drove it
=============

Hold already met the 60 ps uncertainty. Its worst path at ff_n40C_1v95, in both modes, runs from
``head[0].unit.weights.chain_word[16]`` to ``head[0].unit.stage[49]`` at +0.111 ns, 20 ps below the A0 figure
at 40 ps. The hold repair found no endpoint under its 0.05 ns margin and added no buffer.

The 0.9 ns transition limit was the whole change. At ss_100C_1v60 sign-off put 1,032 pins over it on A0:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 1032 pins over; worst passthrough.east_stage_data[9]$_DFF_P_/D 1.418 ns (at most 0.9),
        ANTENNA_117/DIODE 1.351 ns (at most 0.9)
   fail slew/func/tt_025C_1v80: 3 pins over; worst passthrough.east_stage_data[9]$_DFF_P_/D 0.9422 ns (at most 0.9)

Two groups of nets make them up. The long wires that A0 drives with one buffer at 1.5 ns: the pass-through
between its west and east stages along the north band, the bin inputs from the south pins to the input
registers, the APB address and write data from the west edge to the bridge, and the result stream's output
buffers at the east edge. Their antenna diodes sit on the same nets. The second and larger group is the
scan enable tree, whose ``SCE`` pins reached 1.283 ns. The scan enable and test mode are held constant by
case analysis in both modes, and the layout tool's timer then gives their nets no slew, so the flow never
saw these pins while sign-off checks them.

Attempts
========

The first ECO left every A0 cell free. repair_design resized 658 A0 cells and added 1,530, and sign-off failed
three checks. The frozen placement listed 38 A0 cells moved, one of them the flop
``head[1].unit.lines.line_sums[0].bank_sums[1].value[115]``, shifted one site by the resizer. Buffers added
for slew on ``head[3].unit.request_out[34]`` to ``head[3].unit.stage[30]`` left setup at -0.096 ns at ss. The
scan enable tree kept its 680 pins over the limit. The ECO now holds every A0 cell and clock net as
dont_touch during the repairs, so that it only adds buffers, and lifts the case analysis of ``scan_en`` and
``test_mode`` while slew is repaired and reported.

The second ECO passed frozen, slack and clocks, and left three pins over the limit on a 590 um wire between two
of its own buffers (``load_slew25687`` to ``load_slew25688``, 1.005 ns). Its timing after routing had read
the new extraction under the parasitics name of the scenes, which the timer ignores, so it still showed
the estimates of global routing. The ECO now reads each extraction into each scene by name and repeats its
round on the extracted wires until no pin is over the limit. The third round cleared the last two pins.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item (sign-off unless named)
     - before (A0)
     - after (screened)
   * - setup slack, func, ss / tt / ff
     - +0.503 / +2.286 / +2.982 ns
     - +0.491 / +2.231 / +2.920 ns
   * - setup slack, shift, ss / tt / ff
     - +5.695 / +7.537 / +8.339 ns
     - +5.442 / +7.539 / +8.340 ns
   * - hold slack, func and shift alike, ss / tt / ff
     - +0.511 / +0.236 / +0.111 ns
     - +0.511 / +0.225 / +0.111 ns
   * - pins over 0.9 ns, ss / tt
     - 1,032 / 3
     - 0 / 0
   * - worst transition
     - 1.418 ns at ss
     - 0.828 ns at ss (layout tool's extraction, with the test ports free)
   * - instances added / resized / A0 instances moved
     -
     - 630 / 0 / 0, of 107,082 counted (0.59%)
   * - hold buffers, share of cell area (own script)
     - 1,552, 0.43%
     - 1,552, 0.43% (none added)
   * - clock slew at registers, tt; port skew, clk
     - 113.6 ps; 0.171 ns (A0 sign-off)
     - 114.1 ps; 0.176 ns

The ECO added 635 cells: 610 slew buffers, 4 capacitance buffers, and 16 load gates and 5 diodes from
antenna repair. Sign-off counts no diode among its 630. Standard-cell area grew by 3,709 um2. The layout
tool's own timing after the third round read setup +0.337 / +2.310 / +2.974 ns and hold +0.453 / +0.185 /
+0.094 ns in the functional mode at ss / tt / ff, up to 0.15 ns more pessimistic than sign-off at ss.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 316 s
   PASS  electrical   19 of 19 items passed, 726 s
   PASS  slack        45 of 45 items passed, 728 s
   PASS  clocks       16 of 16 items passed, 1318 s
   figures: period_ns=9.615 setup_slack_ns=0.49067 hold_slack_ns=0.11098
   SIGNOFF PARTIAL tracking_engine_screened (not signed off): 4 passed

Own checks
==========

Each of these passed on the development build, and each was seen to fail on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - result
     - bad input that failed it
   * - ``make screened-changes``
     - 630 added, 0 resized, 0.59% of 3%; no A0 instance moved or removed
     - the first attempt's report (38 A0 cells moved); ``--limit 0.5``; a report without ``cells_moved``; a
       frozen check in error; a start DEF that the report did not compare with
   * - ``make screened-scan-order``
     - 17 chains, 28,495 flops, in the A0 order
     - a copy of the netlist with two flops of chain 0 swapped in name
   * - ``make screened-frozen-equivalence``
     - equivalent to the A0 netlist, register by register, scan paths included
     - a copy of the netlist with one ``nand2`` turned into an ``and2``
   * - ``make screened-equivalence``
     - equivalent to the RTL, with ``scan_en`` held at 0
     - not tried on this netlist; the script is that of the A0 netlists
   * - ``make screened-hold-buffers``
     - 0.43% of 2%
     - not tried; the script is that of A0
   * - ``make scan-shift`` on the screened netlist
     - 17 chains shifted
     - not tried; the script is that of A0

Not run or not checked
======================

* The sign-off ran slack, clocks, electrical and frozen only. Equivalence, gate-level simulation, placement,
  routing, antenna, power, IR drop, DRC, LVS, the constraint checks (sdc, constrained, exceptions) and goals
  were not run on the screened layout. The router and the layout tool's wiring and antenna checks reported
  no marker, fault or violation.
* ``make screened-signoff``, which runs all of the above and the whole sign-off, was not run.
* The lock check was not run. The locked limits hold no screened file yet, and
  signoff/tracking_engine_screened.limits.toml is a copy of the A0 limits with the screened uncertainty and
  transition. It carries the locked die area of 4,960,000 um2, which the earlier A0 layout (5,471,360 um2)
  does not meet.
* The SRAM timing views are typical only, so every path through a macro is an estimate.
