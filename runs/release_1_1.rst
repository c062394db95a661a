===============================================
Release 1.1: make signoff from a clean checkout
===============================================

``make signoff`` ran in a fresh clone of commit d6f8c0d, beside the project's other checkouts, with an
empty environment (``env -i``, a new ``HOME`` and only ``PATH`` kept) and an empty build folder, with the
sign-off command's release checks on:

.. code-block:: sh

   env -i HOME=<empty folder> PATH="$PATH" make signoff SIGNOFF_FLAGS=--release

The target rebuilt A0 from the RTL to GDS, ran every own check of A0 and ``signoff run --release`` on
``signoff/tracking_engine.toml``, then built the screened grade by its ECO on the new A0 database, ran the
screened grade's own checks and ``signoff run --release`` on ``signoff/tracking_engine_screened.toml``, and
last the own count of the ECO's changes. Nothing else heavy ran on the machine. The clone stood beside the
project's working checkout, so the lock check compared the locked files. The whole target took 101 minutes
(17:11 to 18:52 UTC): the A0 flow to GDS and its own checks 5 minutes, A0's sign-off 46 minutes (DRC last,
at 2,756 s; LVS at 1,660 s), the ECO with its GDS and the screened own checks 4 minutes, and the screened
sign-off 46 minutes (DRC at 2,741 s, LVS at 1,729 s). The sign-offs took 10 minutes longer each than in
release 1.0, nearly all of it in DRC.

Verdicts
========

.. code-block:: text

   signoff 1.6d: tracking_engine (block, sky130hd)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 233 s
   PASS  slack        45 of 45 items passed, 517 s
   PASS  mutants      2 of 2 items passed, 519 s
   PASS  clocks       16 of 16 items passed, 863 s
   PASS  lvs          11 of 11 items passed, 1660 s
   PASS  drc          3 of 3 items passed, 2756 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tracking_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks passed: check-macro-inputs utilization check-floorplan hold-buffers scan-shift reset-check routed-equivalence

.. code-block:: text

   signoff 1.6d: tracking_engine_screened (block, sky130hd)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 673 s
   PASS  slack        45 of 45 items passed, 549 s
   PASS  lvs          11 of 11 items passed, 1729 s
   PASS  drc          3 of 3 items passed, 2741 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tracking_engine_screened: 31 passed; not applicable: rebuilt, levels, faults
   A0 instances without fill, taps and antenna diodes: 106781
   added 2314, resized 0: 2.17% (limit 3%)
   A0 instances moved 0, removed 0
   screened changes passed
   screened grade: own checks and sign-off passed
   A0 and screened grade: own checks and sign-off passed

make exited 0. Both report.json files hold ``"release": true`` and an empty ``not_run`` list. The goals now
include ``power_mw`` at most 155 in both configurations. The record check compared 19 figures of A0 and 20
of the screened grade with runs/signoff.csv, which the recording runs of the working build had renewed,
and every one agreed: the release build's final DEFs of both grades are the same, byte for byte, as the
working build's.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off, release run)
     - A0
     - screened
   * - power on the workload, ss_100C_1v60
     - 111.4 mW (SRAMs 50.3, estimate)
     - 111.9 mW
   * - setup slack, func, ss / tt / ff
     - +0.576 / +2.527 / +3.157 ns
     - +0.437 / +2.422 / +3.060 ns
   * - setup slack, shift, ss / tt / ff
     - +6.145 / +8.003 / +8.671 ns
     - +5.920 / +7.905 / +8.601 ns
   * - hold slack, both modes, ss / tt / ff
     - +0.392 / +0.224 / +0.134 ns
     - +0.372 / +0.203 / +0.114 ns
   * - worst transition
     - 1.034 ns (limit 1.5)
     - 0.755 ns (limit 0.9)
   * - clock slew at registers, tt; port skew of ``clk``
     - 130.3 ps; 0.079 ns
     - 130.4 ps; 0.083 ns
   * - IR drop, ``VPWR`` and ``VGND``
     - 7.7 and 7.5 mV (0.48%, 0.47%)
     - 7.6 and 7.4 mV (0.47%, 0.46%)
   * - die; synthesized cells
     - 4.830 mm2; 85,411
     - 4.830 mm2, outline unchanged
   * - coverage, lines and branches
     - 99.2% and 98.1%
     - 99.2% and 98.1%
   * - mutants, all and control
     - 90% and 90%
     - 90% and 90%
   * - gate-level bench
     - 24 of 24
     - 24 of 24
   * - DRC; LVS
     - 0; clean
     - 0; clean

The mutant runs of a release count the locked bench alone, so survivor 12, which the extra bench of the
resets in test mode catches, survives here with 20, 29, 94 and 108 (run record "Release 1.1: power on the
workload" and the README give the reasons).

CI
==

``.ci/run`` ran after the release run on a clean clone of commit 62d7916 (the release commit with two
record commits on top), with an empty environment and ``HOME``, and passed 21 of 21 steps in 1,464 s
(24 minutes). The layout sign-off step took 805 s and read the same setup and hold as the release run
(+0.576 and +0.134 ns). The function step counts the extra bench: mutant 12 was caught, and 20, 29, 94
and 108 survived, 90% in each draw by the locked bench alone.
