======================================================
Release 1.3: the integrator limit as a functional ECO
======================================================

Revision 2 adds the servo's integrator limit (``SERVO_ILIMIT``, ``ENGINE_FLAGS``, revision byte ``8'h02``)
to release 1.2's routed A0 database by a functional ECO, without a new placement. The frozen design's
files are release 1.2's. ``make`` rebuilds release 1.2's database, checks its final DEF against the
committed checksum (``eco/rev2/release_1_2.sha256``), applies the RTL and test patches of ``eco/rev2`` to a
copy under ``build/tracking_engine_rev2/source`` and runs the ECO stage ``eco/rev2/functional.tcl`` on the
routed database. The screened grade's ECO then starts from revision 2's database.

The patch
=========

The patch is derived by script, not by hand. The patched copy is synthesized twice: with the frozen
design's script and options (``build/tracking_engine_rev2/synth``, the reference of the ``equiv`` check and
the netlist that the screened ECO copies), and as a build for speed (``patch_synth``), from which the new
logic is taken, because nothing around it can move once it is placed into the routed database.

The equivalence checker lists the next-state points of the patched synthesis that differ from the frozen
one, with registers paired by name (the difference script in tools/; stand-ins for the new registers make
the pairing one to one). Every register of a listed vector is taken. ``scripts/netlist_patch.py`` copies
the fan-in cone of each such register pin, up to registers, ports, macros and kept cells such as the reset
bypass multiplexers, into a list of edits for the routed database. The first version of the list came
from the checker's diagnosis, which stops at 152 of the 165 points that differ, and missed ``done_data``
entirely; the list is now the checker's full record of the points left, 197 of 197.

.. code-block:: text

   differences: 197 points
   netlist patch: 197 registers listed, 96 pins of 65 registers moved onto new cones, 132 registers added, 2057 cells to add

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - count and names
   * - registers added
     - 132: ``registers.servo_limit[30:0]``, ``servo_limit_enable``, ``engine_flag_limited``;
       ``solver.integrator_early[31:0]``, ``integrator_above[32:0]``, ``integrator_below[32:0]``,
       ``integrator_limited``
   * - release 1.2 registers given new logic
     - 65: ``solver.integrator_new[31:0]`` (the clamp), ``registers.done_data[31:0]`` (the new registers and
       the revision byte in the read data) and ``registers.done_error`` (the two new offsets are mapped).
       ``integrator_new[31]`` keeps its enable flop with the enable tied high, since the build for speed
       gives it a feedback multiplexer instead
   * - logic cells added by the patch
     - 2,058 (2,057 from the cones and one tie cell), then 723 buffers that carry release 1.2 signals to the
       new cells, and the repairs' buffers: 3,408 instances added in all, before fill
   * - release 1.2 cells removed
     - 609, the old cones of those 65 registers, swept once nothing read them; listed by name in
       ``signoff/tracking_engine_rev2.frozen.toml`` (``make rev2-frozen-except``)
   * - release 1.2 cells moved or resized
     - none: every release 1.2 instance is locked and held while the new cells are placed and repaired
   * - nets routed again
     - 3,729 in the patch, then 405, 42, 987 and 111 in the four repair rounds

The stage's own list of every added and removed cell, moved pin, scan insertion and clock leaf is
``build/tracking_engine_rev2/finish/patch_list.txt``.

The ECO stage
=============

#. Release 1.2's database is read with both modes of the 120 MHz grade at the slow, typical and fast
   corners, and the fill is taken out.
#. The edits are applied: new cells and nets, the frozen registers' pins moved onto the new logic, the
   old cones swept.
#. A new input that reads a frozen signal reads the copy of that signal, behind the release's repair
   buffers, whose driver is nearest, each buffer level counting as 300 um.
#. Each release 1.2 net that gains new loads keeps its own loads; a new ``buf_4`` at its driver carries
   the signal to the new cells.
#. New cells start at the mean place of their neighbours, settle over 40 passes, are spread by the
   placer from there at the flow's density with every other cell locked (the split buffers held at
   their drivers), and are legalized alone.
#. Each new register is hung on the nearest leaf of ``clk``, found by walking the clock's net from its
   port through buffers and inverters only, so no leaf below a clock gate is taken, and at most three new
   sinks go to a leaf. The new registers of each of the 46 leaves so chosen then get a leaf buffer of
   their own, of the leaf driver's cell, fed from the driver's input and standing beside it (section
   Clock leaves).
#. Each new register enters a scan chain just ahead of the nearest release 1.2 register on an ungated
   ``clk`` leaf. The chains keep every release 1.2 register in its order; chain 2 grew from 1,831 to
   1,835 registers, chain 3 from 1,831 to 1,936 and chain 4 from 1,830 to 1,853 (``make rev2-scan-order``).
#. The changed nets are routed, and up to four rounds repair slew, capacitance, setup and hold on the
   extracted wires with every release 1.2 cell and clock net held, each round routed and extracted again.
#. Fill, GDS.

Timing of the ECO at 8.333 ns
=============================

Revision 2 ships at 104 and 120 MHz. Its timing was judged in the layout tool's own extraction at the
slow corner and 8.333 ns, where release 1.2's database reads +0.095 ns (sign-off +0.246 ns). Each line
below is one run of the stage; the worst setup slack is after the last repair round.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - run
     - worst setup
     - what limited it, and what followed
   * - first patch: clamp sums formed from the line word multiplexer in one cycle, cones of the default
       synthesis, cells at the mean of their neighbours
     - -12.3 ns
     - The reset bypass output drove 0.6 pF to new cells across the die, and chains of new cells
       zigzagged between far sources. Cells settle and are spread by the placer, and inputs read the
       nearest buffered copy of a signal.
   * - settled and spread placement
     - -3.29 ns
     - ``integrator_below``: the line word multiplexer and a 33-bit ripple adder of 37 stages in one cycle.
       The RTL takes the integrator word one cycle earlier into ``integrator_early``.
   * - integrator word a cycle earlier
     - -3.77 ns
     - ``integrator_above``: still a ripple adder, from ``servo_limit``; the default synthesis misses the
       clock by its own estimate and builds every adder for area.
   * - attempt 1: new logic from the build for speed
     - -0.571 ns
     - ``integrator_new`` and the release 1.2 ``accumulator``: the product bits' release drivers
       (``sdfxtp_1``, ``buf_2``), held in the repair, now drove three more adders.
   * - attempt 2: a new buffer beside each release driver for its new loads
     - -0.337 ns
     - ``deviation_new``: the placer had pulled the buffers towards their new loads, so the release drivers
       drove long stubs.
   * - attempt 3: buffers held at their drivers, buffered copies chosen by distance and depth
     - +0.029 ns
     - met; sign-off read +0.180 ns at ss for this database (``solver.byte_product[1][14]``), but its
       clocks failed (section Clock leaves)
   * - attempt 3 with the new registers on leaf buffers of their own, beside the leaf drivers
     - -0.131 ns
     - revision 2's database; the rounds went -0.650, -0.293, -0.666 and -0.131 ns
   * - trial: new logic's slews to 45% inside the limit, for the screened grade
     - -0.94 ns (-0.22 ns with small setup steps after the first round)
     - the rounds swung between -4.4 and -0.1 ns; not kept

Clock leaves
============

At first the new registers were added to release 1.2's leaves, three at most to a leaf. Sign-off's
clocks check then failed at tt: 230.68 ps on ``solver.integrator_early[21]``'s clock pin against 150 ps,
531 of 29,517 clock pins over, because release 1.2's leaves were at 146.9 ps already. The stage then gave
each leaf's new registers a buffer of their own, fed from the leaf driver's input, placed among its sinks.
The slews met, but the port skew check failed at ss: ``head[4].unit.correlator.input_valid`` came
0.5628 ns after the mean clock arrival at the port registers (limit 0.5 ns), because the new buffer drew
its parent net out across the core and slowed the port register's leaf beside it. The buffer now stands
beside the leaf driver and is held there while the new cells are spread, so the parent net keeps its
length and the buffer drives the wire to its few sinks.

Names and a loop
================

The first of these runs named the new registers and their nets with bare bus brackets, which the netlist
reader stores escaped. Sign-off's power check then could not match the SPEF to the netlist (``net
registers.servo_limit\[0\]$_SDFFE_PP0P_ not found``), so the stage now escapes them as the reader does. On
that run a new buffer of the patch was taken for a buffered copy of the net that it read, and two new
inputs moved behind it closed combinational loops (sign-off structure check: ``eco_cell_15``,
``eco_cell_24``); only release 1.2 buffers carry copies now.

The screened grade on revision 2
================================

The screened ECO is release 1.2's script, started from revision 2's database and synthesis. With slews
repaired to 20% inside 0.9 ns, as in release 1.2, it added 2,780 cells, and sign-off's share came to
3.03% of the 88,858 synthesized cells, over the 3% limit: 2,687 pins were over the 0.72 ns target before
the repair, against 1,752 over 0.9 ns on release 1.2. Repairing the new logic's slews to 45% inside the
limit in revision 2's own stage made its timing at 8.333 ns swing between rounds (table above), so the
screened repair target moved to 15% inside the limit (0.765 ns), which still leaves room for the 13%
by which sign-off once read two pins higher than the layout's timer. That ECO added 1,543 cells by
sign-off's count, 1.74%, and the electrical check passed with every net within 0.9 ns. At release 1.2's
repair target the change cost the screened ECO 355 cells by sign-off's count (2,691 against release
1.2's 2,336); at the new target it adds 793 fewer than release 1.2's.

Test lines changed
==================

No check was removed. Sign-off allows at most 12 bench runs and release 1.2 used 12, so the bench takes
a list of tests in ``+test=`` and each test after the first starts from both resets; the five new tests
ride on five existing runs.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - file, place
     - change
     - reason
   * - ``tb/tracking_engine_tests.svh``, registers test
     - ``ENGINE_INFO`` expected ``{16'h4D54, 8'h02, HEADS}``, twice
     - the revision byte
   * - ``tb/tracking_engine_tests.svh``, refused addresses
     - ``16'hF028, 16'hF02C`` replaced by ``16'hF030, 16'hF034``
     - the two offsets are mapped now; the next two unmapped words stand in, which a decode off by one
       index would hit
   * - ``tests/bench/tracking_engine_extra_tb.sv``
     - ``ENGINE_INFO_VALUE`` with ``8'h02``; checks of the two new registers in test mode added
     - the revision byte (finding V3)
   * - ``tb/tracking_engine_tb.sv``
     - the watchdog counts from each test's start; ``+test=`` takes a list, with both resets between tests
     - the 12-run limit
   * - ``model/tracking_model_pkg.sv``
     - the servo takes ``SERVO_ILIMIT``; ``ENGINE_FLAGS`` and revision ``8'h02``
     - the clamp
   * - ``tb/tracking_engine_assertions.sv``, ``tests/cases/assertion_plants.txt``
     - assertion on ``control_registers``: a clamp's set and a clearing write in one cycle leave the flag
       set; plant ``flag_clear_wins``
     - finding V5

The new tests are ``ilimit_boundary`` (inside, at and outside +L and -L, L = 0, L = 2^31 - 1 with the sum
saturated at -2^31, lines not visited, the limit disabled), ``ilimit_enable`` (enable set and cleared
between sweeps, the flag set, cleared after a service and set again, a host ``INTEGRATOR`` beyond L),
``ilimit_guard`` (reset values, writes refused while the engine runs), ``ilimit_reset_core`` and
``ilimit_reset_apb`` (each reset alone in mid-traffic, an access to each new register in the first cycle
after it). In the four-state simulator all 12 runs passed on the patched RTL and the five assertion
plants were caught; sign-off's bench passed 16 of 16 items with the solve figure at 374 cycles.

Unchecked
=========

* The flag's same-cycle rule is covered by the bound assertion in the four-state runs of the RTL only; on
  the netlists only equivalence covers it (finding V5).
* The ``SERVO_ILIMIT`` refusal is tested while heads run and while they are pending; the case where only
  the shared unit is busy cannot be reached from the ports.
* Mutant 108 of the draw (``servo_solver.sv`` line 342, ``sweep_received`` cleared on ``fetch_grant``
  stuck at 1), in release 1.2's fetch logic, survives: with it the fetch leaves its wait on the status
  reply one cycle before the sweep count's reply, which still arrives before the record needs it. No
  port-visible effect was found and no test was added.
* Equivalence of the patch list to the change rests on the final checks (the routed netlist against the
  patched RTL, and sign-off's ``equiv`` and ``rtl``); the list of differing points only selects what is
  copied.

Before and after
================

Release 1.2's figures are those of its release run (commit ae5b9da). Revision 2's and the screened
grade's come from ``--record`` runs on the working build of commit 0f76ce4 (13 of 13 checks passed in
each); IR drop, DRC and LVS were not run for them. Setup is given for the functional mode at ss, tt and
ff; it was not broken down by path group.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - release 1.2, 104 MHz
     - revision 2, 104 MHz
     - release 1.2, 120 MHz
     - revision 2, 120 MHz
   * - setup ss / tt / ff (ns)
     - +0.985 / +2.688 / +3.387
     - +0.991 / +2.691 / +3.388
     - +0.246 / +2.047 / +2.479
     - +0.058 / +1.723 / +2.222
   * - worst path at ss
     -
     -
     - ``head[3].unit.correlator.input_count[0]`` to ``partial_low[46]``
     - ``solver.operand_a[9]`` to ``solver.byte_product[7][12]``
   * - hold ss / tt / ff (ns)
     - +0.443 / +0.189 / +0.103
     - +0.345 / +0.153 / +0.077
     - the same
     - the same
   * - worst transition (ns)
     - 1.334
     - 1.200
     - the same
     - the same
   * - clock slew at tt (ps); port skew at ss (ns)
     - 146.9; 0.115
     - 149.2; 0.230
     - the same
     - the same
   * - power on the workload (mW)
     - 113.7
     - 116.1
     - 122.7
     - 125.4
   * - cell area (um2)
     - 1,420,937
     - 1,443,516
     - the same
     - the same

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - screened grade
     - on release 1.2
     - on revision 2
   * - setup ss / tt / ff (ns)
     - +0.639 / +2.569 / +3.314
     - +0.573 / +2.536 / +3.296
   * - hold ss / tt / ff (ns)
     - +0.428 / +0.136 / +0.054
     - +0.322 / +0.131 / +0.057
   * - worst transition (ns)
     - 0.851
     - 0.843
   * - clock slew at tt (ps)
     - 145.5
     - 149.6
   * - cells added; change share of the synthesized cells
     - 2,336; 2.71%
     - 1,531; 1.72% (slews repaired to 15% inside the limit, against 20%)
   * - power (mW)
     - 113.9
     - 116.1

The change cost the 120 MHz grade 0.188 ns of setup at ss, most of it on release 1.2's own multiplier
paths (``solver.operand_a`` to ``solver.byte_product``), which the patch does not touch but whose clock
leaves share parent nets with the new leaf buffers. The clock slew at tt is 149.2 ps against the 150 ps
limit, and the port skew doubled to 0.230 ns, both within their limits. ``make handoff`` passed 36 of 36
checks on the three shipping databases; the least period of ``clk`` at ss is 8.277 ns for revision 2
and 9.015 ns for the screened grade, which so does not meet 120 MHz.

Whole sign-off of revision 2 at 104 MHz
=======================================

After the recording runs, ``signoff run signoff/tracking_engine_rev2.toml --release`` ran alone on the
working build of commit 0f76ce4 (13:25 to 14:06 UTC). It is not the clean-checkout release run, which
follows in the next section.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 854 s
   PASS  equiv        6 of 6 items passed, 358 s
   PASS  rtl          7 of 7 items passed, 1050 s
   PASS  frozen       7 of 7 items passed, 614 s
   PASS  ir           2 of 2 items passed, 974 s
   PASS  lvs          11 of 11 items passed, 1597 s
   PASS  drc          3 of 3 items passed, 2424 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tracking_engine_rev2: 31 passed; not applicable: rebuilt, levels, faults

Coverage was 99.155% of lines and 98.252% of branches, mutants 93.3% of 30 and 90% of 20 in control logic
(one proved equivalent, one set aside by rule), and the IR drop 8.61 mV on ``VGND`` and 8.18 mV on
``VPWR``.

Release run from a clean checkout
=================================

``make signoff`` ran in a fresh clone of commit 417e36a, beside the project's other checkouts, with an
empty environment (``env -i``, a new ``HOME`` and only ``PATH`` kept), an empty build folder and the
sign-off command's release checks:

.. code-block:: sh

   env -i HOME=<empty folder> PATH="$PATH" make signoff SIGNOFF_FLAGS=--release

The target rebuilt release 1.2's A0 database from its RTL and checked the final DEF against
``eco/rev2/release_1_2.sha256`` (``build/tracking_engine/finish/tracking_engine.def: OK``), applied the
patches, synthesized the patched RTL, ran the ECO stage, every own check of revision 2 and ``signoff run
--release`` on ``tracking_engine_rev2`` and ``tracking_engine_rev2_120``, then built the screened grade on
revision 2's database, ran its own checks and ``signoff run --release`` on ``tracking_engine_screened``,
and last the own count of the screened ECO's changes. Nothing else heavy ran on the machine. It took 176
minutes (01:17 to 04:13 UTC); DRC took 2,835, 3,312 and 3,292 s of the three sign-offs, LVS 1,945, 2,243
and 2,235 s.

.. code-block:: text

   build/tracking_engine/finish/tracking_engine.def: OK
   scan load passed: 4096 words in 10 macros unchanged after 3904 shifts on 17 chains
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tracking_engine_rev2: 31 passed; not applicable: rebuilt, levels, faults
   revision 2 own checks passed: rev2-macro-inputs rev2-equivalence rev2-hold-buffers rev2-scan-order rev2-scan-shift rev2-scan-load rev2-reset-check rev2-routed-equivalence
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tracking_engine_rev2_120: 31 passed; not applicable: rebuilt, levels, faults
   scan shift passed: 17 chains at 37.6 us
   scan load passed: 4096 words in 10 macros unchanged after 3904 shifts on 17 chains
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tracking_engine_screened: 31 passed; not applicable: rebuilt, levels, faults
   A0 instances without fill, taps and antenna diodes: 116348
   added 1531, resized 0: 1.32% (limit 3%)
   A0 instances moved 0, removed 0
   screened changes passed
   revision 2 at 104 and 120 MHz and the screened grade: own checks and sign-off passed

make exited 0. The three report.json files hold ``"release": true`` and an empty ``not_run`` list. The
record checks compared 19, 19 and 20 figures with runs/signoff.csv, written by the recording runs of the
working build of 0f76ce4, and every one agreed. The own count of the screened changes takes revision 2's
routed instances without fill, taps and antenna diodes as its base (116,348), so it reads 1.32% where
sign-off's share of the synthesized cells reads 1.72%.

The final DEFs of the release build have these SHA-256 sums, for a later rebuild to compare:

.. code-block:: text

   6392dbe693c0bee259b9f9e462b22b4490a2279624f2d5818c409ff60d628f91  release 1.2, A0 (the committed sum)
   3d01b56a378af9625fcc24db0200e5c5d5ae66b9d1b2414f1045caa929f6c4fd  revision 2
   1f031e9af026dc3e5acb43224e8e15e3e6bd3650982197ba39cf7c9553c975dd  screened grade on revision 2

Figures of the release run
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (sign-off, release run)
     - revision 2, 104 MHz
     - revision 2, 120 MHz
     - screened, 104 MHz
   * - power on the workload, ss_100C_1v60
     - 116.1 mW
     - 125.4 mW
     - 116.1 mW
   * - setup, func, ss / tt / ff (ns)
     - +0.991 / +2.691 / +3.388
     - +0.058 / +1.723 / +2.222
     - +0.573 / +2.536 / +3.296
   * - setup, shift, ss / tt / ff (ns)
     - +5.580 / +7.632 / +8.391
     - +4.298 / +6.350 / +7.109
     - +5.553 / +7.628 / +8.392
   * - hold, both modes, ss / tt / ff (ns)
     - +0.345 / +0.153 / +0.077
     - +0.345 / +0.153 / +0.077
     - +0.322 / +0.131 / +0.057
   * - worst transition, ss
     - 1.200 ns at ``rebuffer512/A`` (limit 1.5)
     - the same
     - 0.843 ns at ``hold46009/A`` (limit 0.9)
   * - clock slew, tt; port skew; clock latency, ss
     - 149.2 ps; 0.230 ns; 3.87 ns
     - the same
     - 149.6 ps; 0.239 ns; 3.87 ns
   * - IR drop, ``VGND`` and ``VPWR``
     - 8.61 mV (0.54%) and 8.18 mV
     - 9.74 mV (0.61%) and 9.20 mV
     - 8.55 mV (0.53%) and 8.16 mV
   * - changes (sign-off frozen check)
     - 3,469 added, 609 removed, 0 resized, 0 moved
     - the same
     - 1,531 added (1.72%), 0 removed, resized or moved
   * - hold buffers (own script)
     - 1.19%
     - the same
     - 1.18%
   * - coverage, lines and branches; mutants, all and control
     - 99.2% and 98.3%; 93.3% and 90%
     - the same
     - the same
   * - gate-level bench; DRC; LVS
     - 24 of 24; 0; clean
     - 24 of 24; 0; clean
     - 24 of 24; 0; clean

Every figure equals the working build's (sections Before and after and Whole sign-off of revision 2 at
104 MHz). The surviving mutants are the reset bypass port (``reset_bypass.sv`` line 11), ``servo_solver.sv``
line 357, the weight RAM's deferral (``weight_ram.sv`` line 46) and mutant 108 (``servo_solver.sv`` line
343, fetch logic). In the screened sign-off the ``rtl`` check notes that 57 of 89,645 compare points, bits
of ``solver.byte_product``, rest on 20,000 random cycles rather than a proof. The project's own
equivalence checks of the screened netlist in the same run ended in proofs: to the patched RTL with
``scan_en`` held at 0 and registers matched freely, and to revision 2's netlist register by register.

The ECO stage's last line counts the filler cells as added (``148795 cells added``), since it compares
with release 1.2's cells after fill; the counts of its rounds, and sign-off's frozen check, leave fill out.

Not run in the release run
--------------------------

``make handoff`` is not part of ``make signoff``; it ran afterwards in the same clone (next section).
``make signoff-frozen``, the frozen design's own configurations, was not run;
release 1.2's database was rebuilt and matched its checksum.

Hand-off views of the release build
-----------------------------------

``env -i HOME=<empty folder> PATH="$PATH" make -j2 handoff THREADS=1`` ran in the same clone after the
release run, alone on the machine, in 14 minutes (04:26 to 04:41 UTC). Every check passed for the three
grades (36 of 36) and make exited 0. Least periods from the views, each equal to flat timing within 0.1 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - least period (ns)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``, revision 2 and 120 MHz models
     - 8.277
     - 5.039
     - 4.213
   * - ``clk``, screened model
     - 9.015
     - 5.039
     - 3.971
   * - ``pclk``, revision 2 and 120 MHz models
     - 7.871
     - 4.248
     - 2.587
   * - ``pclk``, screened model
     - 8.110
     - 4.374
     - 2.672

The port groups of the models agree with flat timing within 11.4 ps (``res_*`` output setup at ss, model
pessimistic); the ``bin_*`` groups within 3.0 ps. The least periods at ss equal those of the
working build of 0f76ce4 (8.277 and 9.015 ns). The integration manual takes its hand-off tables from this run.

``make rev2-bench rev2-bench-plant`` then ran in the same clone and environment in 46 s:

.. code-block:: text

   bench: 12 passed, 0 failed
   plants: 5 caught, 0 missed
