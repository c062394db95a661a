======================================
Screened grade: first whole sign-off
======================================

The screened database of the run "Screened grade ECO" (second attempt, commit 920e97d, built in
build/tracking_engine_screened from the A0 database of the run "Outline at 55% starting utilization") was
judged by the whole sign-off, every check in both modes at every corner, and the run wrote the grade's
figures into runs/signoff.csv (commit e9b9021):

.. code-block:: sh

   signoff run signoff/tracking_engine_screened.toml -D build=build/tracking_engine_screened \
       -D a0=build/tracking_engine --out build/signoff/tracking_engine_screened --record

``make screened`` found the database up to date with the committed ECO before the run. The run took 87
minutes. DRC was the last check to end, 5,239 s after the start, and LVS ended at 3,452 s. The screened
hand-off views were built beside it (run record "Hand-off views").

Verdict
=======

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 1245 s
   PASS  routing      6 of 6 items passed, 1650 s
   PASS  power        4 of 4 items passed, 1686 s
   PASS  ir           2 of 2 items passed, 1789 s
   PASS  lvs          11 of 11 items passed, 3452 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=195.93 period_ns=9.615 setup_slack_ns=0.24474 hold_slack_ns=0.078482
            timed_endpoints=1.3344e+05 exceptions=16 excepted_endpoints=7036 max_delays_ns=39.615 changed_share=0.028645
   SIGNOFF PASS tracking_engine_screened: 30 passed; not applicable: rebuilt, levels, faults, record

Every check that can judge the block passed. rebuilt and levels have nothing to judge (no committed view,
no hardened block inside), faults has no entry, and a recording run does not compare the record. The lock
check notes that this configuration includes no locked limits file: the screened limits are the project's
own, the A0 limits with the screened hold uncertainty and transition.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - limit (screened)
     - measured
   * - setup slack, func, ss / tt / ff
     - >= 0, 0.30 ns uncertainty
     - +0.245 / +2.342 / +3.010 ns
   * - setup slack, shift, ss / tt / ff
     - >= 0
     - +4.680 / +7.066 / +8.082 ns
   * - hold and removal slack, both modes, ss / tt / ff
     - >= 0, 60 ps uncertainty
     - +0.429 / +0.177 / +0.078 ns
   * - worst transition, ss (both modes)
     - 0.9 ns on every net
     - 0.744 ns (``head[1].unit.weights.macro/addr0[6]``), 0 pins over
   * - clock slew at registers, tt; port skew, ``clk`` at ss
     - 150 ps; 0.5 ns
     - 119.7 ps; 0.103 ns
   * - static IR drop, ss_100C_1v60, ``VGND`` / ``VPWR``
     - 3%
     - 13.2 mV (0.83%) / 12.8 mV (0.80%)
   * - power on the workload, ss_100C_1v60
     - none
     - 195.9 mW (SRAMs 100.6 mW, estimate)
   * - frozen: ports, logic, clock tree, placement, pins, pin order, outline
     - 0 changes
     - 0 changes; 2,543 cells added, 0 resized, 0 moved, 0 removed, 15,190 nets rerouted
   * - changed share, goal ``(cells_added + cells_resized) / synth_cells``
     - at most 0.03
     - 0.0286
   * - DRC markers; LVS
     - 0; clean
     - 0 (236 rules); 297,035 instances, 112,017 nets, 797 ports compared, clean
   * - router violations, opens, shorts; antenna
     - 0
     - 0 of 111,265 nets; 0
   * - equivalence to the synthesized netlist; to the RTL
     - proved
     - 28,502 registers and 502 outputs proved; RTL: 59 of 86,590 points on 20,000 random cycles
   * - bench on the synthesized and routed netlists
     - every run, four starts
     - 24 of 24
   * - coverage, lines and branches; mutants, all and control
     - 90%; 85% and 70%
     - 99.2% and 97.4%; 93.3% and 95%
   * - die area
     - at most 4.96 mm2
     - 4.955 mm2

The worst setup path at ss is the one that drove the ECO's second round, from head 1's chain request register
``head[1].unit.request_out[35]`` to ``head[1].unit.stage[4]``; the worst hold path at ff runs from
``head[0].unit.sequencer.word_sum[20]`` into the scan input of ``head[0].unit.offset_step[9]``. The worst
transitions are on SRAM address pins, all under 0.75 ns.

Own checks
==========

``make screened-changes`` read this run's frozen check:

.. code-block:: text

   A0 instances without fill, taps and antenna diodes: 106855
   added 2543, resized 0: 2.38% (limit 3%)
   A0 instances moved 0, removed 0
   screened changes passed

The specification's share (2.38%) counts against the A0 database's instances less fill, taps and diodes,
as its section "Counting the changes" defines; sign-off's goal counts against the 88,775 synthesized cells
and reads 2.86%. Both are within 3%. The other own checks of the screened grade (scan order, equivalence to
A0 and to the RTL, hold buffers, scan shift) were not run again for this run; they passed on this database
before (run record "Screened grade ECO") and run again in ``make signoff``.

Not checked
===========

* The SRAM timing views are typical only, so every path through a macro and the SRAM power are estimates,
  as for A0.
* Density was not checked by the DRC deck, and the SRAMs are black boxes to DRC and LVS.
* The 7,036 excepted endpoints (7,034 at A0) were counted but not listed against the earlier layout's 7,018.
