===============================================
Release 1.2: make signoff from a clean checkout
===============================================

Release 1.2 was run twice from a clean checkout. The first run, of commit 2c20443, signed off all three
grades, but one check of ``make handoff`` failed on its layout. The layout was then run again with a buffer
kept at every input pin (run record "Release 1.2: a buffer at every input pin"), and the second run, of
commit ae5b9da, is the release.

Second run: commit ae5b9da
==========================

``make signoff`` ran in a fresh clone of commit ae5b9da, beside the project's other checkouts, with an empty
environment (``env -i``, a new ``HOME`` and only ``PATH`` kept), an empty build folder and the sign-off
command's release checks:

.. code-block:: sh

   env -i HOME=<empty folder> PATH="$PATH" make signoff SIGNOFF_FLAGS=--release

The target did the same as in the first run, below. Nothing else heavy ran on the machine. It took
144 minutes (04:05 to 06:29 UTC); DRC took 2,821, 2,629 and 2,499 s of the three
sign-offs, LVS 1,800, 1,702 and 1,543 s.

Verdicts
--------

.. code-block:: text

   own checks passed: check-macro-inputs utilization check-floorplan hold-buffers scan-shift scan-load reset-check routed-equivalence
   SIGNOFF PASS tracking_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tracking_engine_120: 30 passed; not applicable: frozen, rebuilt, levels, faults
   scan load passed
   SIGNOFF PASS tracking_engine_screened: 31 passed; not applicable: rebuilt, levels, faults
   A0 instances without fill, taps and antenna diodes: 113488
   added 2336, resized 0: 2.06% (limit 3%)
   A0 instances moved 0, removed 0
   screened changes passed
   A0 at 104 and 120 MHz and screened grade: own checks and sign-off passed

make exited 0. The three report.json files hold ``"release": true`` and an empty ``not_run`` list. The
record check compared 19, 19 and 20 figures with runs/signoff.csv, written by the recording runs of the
working build (run record "Release 1.2: a buffer at every input pin"), and every one agreed. The release
build's final DEFs of A0 and of the screened grade are the same, byte for byte, as the working build's, and
so is the layout picture drawn from them. ``make handoff`` ran on the working build, not in this run:
36 of 36 checks passed.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (sign-off, release run)
     - A0, 104 MHz
     - A0, 120 MHz
     - screened, 104 MHz
   * - power on the workload, ss_100C_1v60
     - 113.7 mW
     - 122.7 mW
     - 113.9 mW
   * - setup, func, ss / tt / ff (ns)
     - +0.985 / +2.688 / +3.387
     - +0.246 / +2.047 / +2.479
     - +0.639 / +2.569 / +3.314
   * - setup, shift, ss / tt / ff (ns)
     - +5.577 / +7.630 / +8.391
     - +4.295 / +6.348 / +7.109
     - +5.401 / +7.556 / +8.363
   * - hold, both modes, ss / tt / ff (ns)
     - +0.443 / +0.189 / +0.103
     - +0.443 / +0.189 / +0.103
     - +0.428 / +0.136 / +0.054
   * - worst transition
     - 1.334 ns (limit 1.5)
     - 1.334 ns
     - 0.851 ns (limit 0.9)
   * - clock slew, tt; port skew of ``clk``, ss; mean ``clk`` arrival at the port registers, ss
     - 146.9 ps; 0.115 ns; 3.856 ns
     - the same
     - 145.5 ps; 0.112 ns; 3.856 ns
   * - IR drop, worst rail
     - 8.44 mV (0.53%)
     - 9.54 mV (0.60%)
     - 8.30 mV (0.52%)
   * - hold buffers (own script)
     - 1.21%
     - the same
     - 1.20%
   * - coverage, lines and branches; mutants, all and control
     - 99.0% and 98.0%; 90% and 90%
     - the same
     - the same
   * - gate-level bench; DRC; LVS
     - 24 of 24; 0; clean
     - 24 of 24; 0; clean
     - 24 of 24; 0; clean

The surviving mutants are those of the first run (reset bypass port, ``servo_solver.sv`` lines 338, 710 and
324, the weight RAM's deferral).

First run: commit 2c20443
=========================

``make signoff`` ran in a fresh clone of commit 2c20443, beside the project's other checkouts, with an empty
environment (``env -i``, a new ``HOME`` and only ``PATH`` kept), an empty build folder and the sign-off
command's release checks:

.. code-block:: sh

   env -i HOME=<empty folder> PATH="$PATH" make signoff SIGNOFF_FLAGS=--release

The target rebuilt A0 from the RTL to GDS, ran every own check of A0 and ``signoff run --release`` on
``tracking_engine`` (104 MHz) and ``tracking_engine_120`` (the same database at 8.333 ns), then built the
screened grade by its ECO on the new A0 database, ran its own checks and ``signoff run --release`` on
``tracking_engine_screened``, and last the own count of the ECO's changes. Nothing else heavy ran on the
machine. It took 148 minutes (22:53 to 01:21 UTC); DRC took 2,511, 2,758 and 3,054 s of the three
sign-offs, LVS 1,550, 1,557 and 1,838 s.

Verdicts of the first run
-------------------------

.. code-block:: text

   own checks passed: check-macro-inputs utilization check-floorplan hold-buffers scan-shift scan-load reset-check routed-equivalence
   SIGNOFF PASS tracking_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tracking_engine_120: 30 passed; not applicable: frozen, rebuilt, levels, faults
   scan load passed
   SIGNOFF PASS tracking_engine_screened: 31 passed; not applicable: rebuilt, levels, faults
   A0 instances without fill, taps and antenna diodes: 112162
   added 1847, resized 0: 1.65% (limit 3%)
   A0 instances moved 0, removed 0
   screened changes passed
   A0 at 104 and 120 MHz and screened grade: own checks and sign-off passed

make exited 0. The three report.json files hold ``"release": true`` and an empty ``not_run`` list. The
record check compared 19, 19 and 20 figures with runs/signoff.csv, written by the recording runs of the
working build, and every one agreed; the release build's final DEFs of A0 and of the screened grade are the
same, byte for byte, as the working build's.

Figures of the first run
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (sign-off, release run)
     - A0, 104 MHz
     - A0, 120 MHz
     - screened, 104 MHz
   * - power on the workload, ss_100C_1v60
     - 112.6 mW
     - 121.4 mW
     - 112.9 mW
   * - setup, func, ss / tt / ff (ns)
     - +1.352 / +2.900 / +3.511
     - +0.418 / +1.793 / +2.229
     - +1.152 / +2.895 / +3.510
   * - setup, shift, ss / tt / ff (ns)
     - +5.613 / +7.669 / +8.442
     - +4.331 / +6.387 / +7.160
     - +5.596 / +7.654 / +8.438
   * - hold, both modes, ss / tt / ff (ns)
     - +0.499 / +0.248 / +0.136
     - +0.499 / +0.248 / +0.136
     - +0.463 / +0.139 / +0.065
   * - worst transition
     - 1.271 ns (limit 1.5)
     - 1.271 ns
     - 0.787 ns (limit 0.9)
   * - clock slew, tt; port skew; clock latency, ss
     - 146.0 ps; 0.159 ns; 4.07 ns
     - the same
     - 144.8 ps; 0.160 ns
   * - IR drop, worst rail
     - 8.13 mV (0.51%)
     - 9.18 mV (0.57%)
     - 8.16 mV (0.51%)
   * - hold buffers
     - 1.20%
     - the same
     - 1.19%
   * - coverage, lines and branches; mutants, all and control
     - 99.0% and 98.0%; 90% and 90%
     - the same
     - the same
   * - gate-level bench; DRC; LVS
     - 24 of 24; 0; clean
     - 24 of 24; 0; clean
     - 24 of 24; 0; clean

Not run in the first run
------------------------

``make handoff`` is not part of ``make signoff``; it ran on the working build, whose databases are the same
(run record "Release 1.2: the 120 MHz grade on A0", section Hand-off views), and one of its checks fails
there. ``.ci/run`` was not run on a clean clone after this run.
