===============================================
Release 1.0: make signoff from a clean checkout
===============================================

``make signoff`` ran in a fresh clone of commit 9cedc7b, with an empty environment (``env -i``, a new
``HOME`` and only ``PATH`` kept) and an empty build folder, with the sign-off command's release checks on:

.. code-block:: sh

   env -i HOME=<empty folder> PATH="$PATH" make signoff SIGNOFF_FLAGS=--release

The target rebuilt A0 from the RTL to GDS, ran every own check of A0 and ``signoff run --release`` on
``signoff/tracking_engine.toml``, then built the screened grade by its ECO on the new A0 database, ran the
screened grade's own checks and ``signoff run --release`` on ``signoff/tracking_engine_screened.toml``, and
last the own count of the ECO's changes. A release run refuses ``--only`` and ``--record``, so every check of
each configuration ran and the record check compared the figures with runs/signoff.csv. Nothing else ran
on the machine. The whole target took 81 minutes (07:16 to 08:37 UTC): the A0 flow to GDS 4 minutes, the own checks of A0
1 minute, A0's sign-off 36 minutes (DRC last, at 2,193 s; LVS at 1,464 s), the ECO with its GDS 2.5 minutes,
the screened own checks 1 minute and the screened sign-off 36 minutes (DRC last, at 2,170 s; LVS at
1,375 s).

Verdicts
========

.. code-block:: text

   signoff 1.6d: tracking_engine (block, sky130hd)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        45 of 45 items passed, 462 s
   PASS  lvs          11 of 11 items passed, 1464 s
   PASS  drc          3 of 3 items passed, 2193 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tracking_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks passed: check-macro-inputs utilization check-floorplan hold-buffers scan-shift reset-check routed-equivalence

.. code-block:: text

   signoff 1.6d: tracking_engine_screened (block, sky130hd)
   PASS  lock         1 of 1 items passed, 0 s
           note: this configuration includes no locked *.limits.toml, so its limits are its own
   PASS  frozen       7 of 7 items passed, 534 s
   PASS  slack        45 of 45 items passed, 397 s
   PASS  lvs          11 of 11 items passed, 1375 s
   PASS  drc          3 of 3 items passed, 2170 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tracking_engine_screened: 31 passed; not applicable: rebuilt, levels, faults
   A0 instances without fill, taps and antenna diodes: 106855
   added 2543, resized 0: 2.38% (limit 3%)
   A0 instances moved 0, removed 0
   screened changes passed
   screened grade: own checks and sign-off passed
   A0 and screened grade: own checks and sign-off passed

make exited 0.

Both report.json files hold ``"release": true`` and an empty ``not_run`` list. frozen does not apply to
A0, which freezes nothing; rebuilt and levels have nothing to judge (no committed view, no hardened block
inside); faults has no entry. The record check compared 19 figures of A0 and 20 of the screened grade
with runs/signoff.csv and found each within its tolerance.

A0
==

Own checks: 10 macros with 798 registers in the cones of their inputs, none with a live set or clear;
utilization at placement start 54.8%, worst head region 61.3%; floorplan check passed; hold buffers 1,477,
6,241 um2 of 1,418,509 um2 of standard cells, 0.44%; scan trace and shift through 17 chains of 28,495 flops;
no unknown control output after reset in the four-state simulator; the routed scan netlist equivalent to
the RTL with ``scan_en`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - limit
     - measured
   * - setup slack, func, ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95
     - >= 0, 0.30 ns uncertainty
     - +0.381 / +2.468 / +3.133 ns
   * - setup slack, shift, ss / tt / ff
     - >= 0
     - +5.371 / +7.379 / +8.263 ns
   * - hold and removal slack, func, ss / tt / ff; shift
     - >= 0, 40 ps uncertainty
     - +0.448 / +0.234 / +0.139 ns; +0.473 / +0.258 / +0.139 ns
   * - worst transition, ss
     - 1.5 ns
     - 0.931 ns (``snapshot_table[0].bank.memory/addr0[0]``), 0 pins over
   * - clock slew at registers, tt; port skew of ``clk`` and ``pclk``, ss
     - 150 ps; 0.5 and 1.2 ns
     - 117.3 ps; 0.101 and 0.049 ns
   * - static IR drop, ss_100C_1v60, ``VGND`` / ``VPWR``
     - 3%
     - 13.2 mV (0.83%) / 12.8 mV (0.80%)
   * - power on the workload, ss_100C_1v60
     - none
     - 195.7 mW (SRAMs 100.6 mW, estimate)
   * - DRC markers; LVS
     - 0; clean
     - 0 (236 rules); 295,444 instances, 109,474 nets, 797 ports compared, clean
   * - router violations, opens, shorts; antenna
     - 0
     - 0 of 108,763 nets; 0
   * - die area; synthesized cells
     - at most 4.96 mm2; 180,000 (size check ceiling)
     - 4.955 mm2; 88,775
   * - coverage, lines and branches
     - 90%
     - 99.2% and 97.4%
   * - mutants, all and control
     - 85% and 70%
     - 96.7% (29 of 30) and 95% (19 of 20)
   * - bench on the synthesized and routed netlists
     - every run, four starts
     - 24 of 24

Screened grade
==============

The ECO (``eco/screened.tcl``) on the new A0 database took two rounds, as in the run "Screened grade ECO":
before it, the layout timer read setup +0.173 ns at ss and hold +0.122 ns at ff with 60 ps of uncertainty,
and 981 pins over 0.9 ns; after round 2, setup +0.072 ns, hold +0.083 ns and no pin over, with 2,595 cells
added by the layout script's count, none resized or moved.

Own checks: hold buffers 1,477, 6,241 um2 of 1,432,166 um2, 0.44%; scan order unchanged in all 17 chains;
the screened netlist equivalent to the RTL with ``scan_en`` at 0 and to the A0 netlist register by
register (both exit 0); the scan shift through 17 chains; the change count above.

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
   * - hold and removal slack, func, ss / tt / ff; shift
     - >= 0, 60 ps uncertainty
     - +0.429 / +0.177 / +0.078 ns; +0.454 / +0.177 / +0.078 ns
   * - worst transition, ss
     - 0.9 ns on every net
     - 0.744 ns (``head[1].unit.weights.macro/addr0[6]``), 0 pins over at any corner
   * - clock slew at registers, tt; port skew of ``clk`` and ``pclk``, ss
     - 150 ps; 0.5 and 1.2 ns
     - 119.7 ps; 0.103 and 0.052 ns
   * - static IR drop, ss_100C_1v60, ``VGND`` / ``VPWR``
     - 3%
     - 13.2 mV (0.83%) / 12.8 mV (0.80%)
   * - power on the workload, ss_100C_1v60
     - none
     - 195.9 mW (SRAMs 100.6 mW, estimate)
   * - frozen: ports, logic, clock tree, placement, pins, pin order, outline
     - 0 changes
     - 0 changes; 2,543 cells added, 0 resized, 0 moved, 0 removed
   * - changed share: own count; sign-off goal
     - 3% of A0's instances; 0.03 of synthesized cells
     - 2.38%; 0.0286
   * - DRC markers; LVS
     - 0; clean
     - 0 (236 rules); 297,035 instances, 112,017 nets, 797 ports compared, clean
   * - router violations, opens, shorts; antenna
     - 0
     - 0 of 111,265 nets; 0
   * - coverage; mutants; bench on both netlists
     - as A0
     - 99.2% and 97.4%; 96.7% and 95%; 24 of 24

Against earlier runs
====================

The figures that the run record "A0 sign-off from a clean checkout" (commit 07298bf) names for A0 came out
the same here, and so did those of the run record "Screened grade: first whole sign-off" for the screened
grade, except these:

* The mutants check set aside mutant 20 by its own rule (a change only to a RAM's idle pins, unused reads,
  order of words or scan mode) and drew another, so "all" reads 96.7% (29 of 30) where earlier runs read
  93.3% (28 of 30). Survivors 29 and 95 remain, each with a bench assertion of the condition that makes it
  unreachable (run record "Bench under Verilator, mutants and coverage"). The design and bench are
  unchanged.
* This machine ran DRC in 2,193 s, against 4,579 s for the earlier clean-checkout run.
* Five of A0's figures in runs/signoff.csv still came from the layout before the 55% outline (setup slack
  0.503 ns recorded against 0.381 measured, hold 0.131 against 0.139, power 195.61 against 195.71 mW, wire
  7.838e6 against 7.748e6 um, 133,430 timed endpoints against 133,438). Each is within the record check's
  tolerance, so the check passed. They were renewed after this run (below).

Record renewed
==============

After the run, partial runs on its A0 database wrote A0's figures into runs/signoff.csv:

.. code-block:: sh

   signoff run signoff/tracking_engine.toml --only slack,power,routing --record --out build/signoff/a0_record
   signoff run signoff/tracking_engine.toml --only exceptions --record --out build/signoff/a0_record_exc
   signoff run signoff/tracking_engine.toml --only constrained --record --out build/signoff/a0_record_con

Each passed its checks and wrote the figures of the table above: setup slack 0.381443 ns, hold 0.139068 ns,
power 195.706 mW, wire length 7.7483e6 um, 133,438 timed endpoints, and exceptions, excepted endpoints and
the largest max delay unchanged. A partial run is not signed off, and its verdict reads PARTIAL. The
screened grade's recorded figures already came from its layout and were left as they were.

CI
==

``.ci/run`` on a clean clone of commit 279f61b, with an empty environment, passed all 21 steps in about
21 minutes on this machine (layout sign-off step 652 s), against about 36 minutes on the earlier machine.

Not checked
===========

* The SRAMs have typical timing views only: every path through a macro and the SRAM power are estimates.
* DRC did not check density, and the SRAMs are black boxes to DRC and LVS.
* The 7,034 excepted endpoints of A0 (7,036 of the screened grade) were counted, not listed against the
  7,018 of the layout before the 55% outline.
