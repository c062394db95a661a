====
Runs
====

Slack after synthesis is the synthesis estimate of the layout at the slow corner (``ss_100C_1v60``), which counts
the derates and uncertainty of the constraints, estimated wires and an estimated clock tree. Hold, overflow and DRC count are not measured before placement. Area is the standard-cell
area without the SRAM macros.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 8 8 10 10 18

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC count
     - area (mm2)
   * - :doc:`synthesis_heads` HEADS = 6
     - synthesis
     - +0.12
     - 0
     - not run
     - not run
     - not run
     - 1.06
   * - :doc:`synthesis_heads` HEADS = 7
     - synthesis
     - +0.07
     - 0
     - not run
     - not run
     - not run
     - 1.21
   * - :doc:`synthesis_heads` HEADS = 8
     - synthesis
     - +0.13
     - 0
     - not run
     - not run
     - not run
     - 1.36
   * - :doc:`synthesis_heads` HEADS = 10
     - synthesis, equivalence
     - +0.10
     - 0
     - not run
     - not run
     - not run
     - 1.67
   * - :doc:`synthesis_heads` HEADS = 11
     - synthesis
     - +0.11
     - 0
     - not run
     - not run
     - not run
     - 1.82
   * - :doc:`early_constraints` HEADS = 10
     - early sign-off
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.67
   * - :doc:`synthesis_heads` second trial, HEADS = 6 (chosen)
     - synthesis
     - +1.31 at 85% aim
     - 0
     - not run
     - not run
     - not run
     - 1.08
   * - :doc:`synthesis_heads` second trial, HEADS = 7
     - synthesis
     - +1.29 at 85% aim
     - 0
     - not run
     - not run
     - not run
     - 1.24
   * - :doc:`placement_heads7` HEADS = 7, first
     - placement, global route
     - +0.83
     - 0
     - not run
     - 61% of gcells
     - not run
     - 1.60
   * - :doc:`placement_heads7` HEADS = 7, second
     - placement, global route
     - +1.22
     - 0
     - not run
     - 54% of gcells
     - not run
     - 1.60
   * - :doc:`placement_heads6` HEADS = 6, three rows
     - placement, global route
     - +0.81
     - 0
     - not run
     - 60% of die
     - not run
     - 1.39
   * - :doc:`placement_heads6` HEADS = 6, two rows, free placement
     - placement, global route
     - +1.18
     - 0
     - not run
     - none
     - not run
     - 1.37
   * - :doc:`placement_heads6` HEADS = 6, tie cell for every tied pin
     - placement, global route
     - +0.51
     - 0
     - not run
     - none
     - not run
     - 1.37
   * - :doc:`route_heads6` HEADS = 6
     - detailed route, extraction, fill, GDS
     - +0.33
     - 0
     - +0.08
     - none
     - 0
     - 1.47
   * - :doc:`macro_clock_gating` HEADS = 6, ungated SRAM clocks, hold margin 0.15
     - detailed route, extraction, fill, GDS
     - +0.14
     - 0
     - -0.06
     - none
     - 0
     - 1.42
   * - :doc:`signoff_timing_first` HEADS = 6, port buffers
     - routed, sign-off slack, clocks, electrical, routing, antenna
     - -0.141 (shift), met in func
     - not read
     - -0.041
     - none
     - 0
     - 1.43
   * - :doc:`signoff_timing_closed` HEADS = 6, macro clock buffers, repair on routed wires, shift-mode reset bound
     - routed, sign-off slack, clocks, electrical, routing, antenna
     - +0.503
     - 0
     - +0.131
     - none
     - 0
     - 1.42
   * - :doc:`bench_mutants` bench under Verilator, mutants, coverage
     - RTL sign-off checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`signoff_full` HEADS = 6, whole sign-off
     - sign-off, every check: SIGNOFF PASS
     - +0.503
     - 0
     - +0.131
     - none
     - 0
     - 1.42
   * - :doc:`outline_55` HEADS = 6, macros in mirrored pairs, pins on met2 and met4, 4.955 mm2
     - routed, sign-off slack, clocks, electrical, routing, antenna, macros, grid, placement, power, IR
     - +0.381
     - 0
     - +0.139
     - none (14.6% of the die above 100% of fill, all edges with free tracks)
     - 0
     - 1.42
   * - :doc:`handoff_views` A0 views of the 4.955 mm2 layout
     - hand-off views and their checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.42
   * - :doc:`signoff_clean_a0` A0, make signoff from a clean checkout
     - sign-off, every check: 28 passed, record failed on one stale figure
     - +0.381
     - 0
     - +0.139
     - none
     - 0
     - 1.42
   * - :doc:`screened_eco` screened ECO on the 4.955 mm2 layout, second attempt
     - ECO, sign-off slack, electrical, frozen
     - +0.245
     - 0
     - +0.078
     - none
     - 0
     - 1.43
   * - :doc:`signoff_screened` screened grade, first whole sign-off, with ``--record``
     - sign-off, every check: SIGNOFF PASS, 30 passed
     - +0.245
     - 0
     - +0.078
     - none
     - 0
     - 1.43
   * - :doc:`handoff_views` screened views of the 4.955 mm2 layout
     - hand-off views and their checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.43
   * - :doc:`release_1_0` A0, release 1.0, make signoff from a clean checkout of 9cedc7b, ``--release``
     - sign-off, every check: SIGNOFF PASS, 30 passed
     - +0.381
     - 0
     - +0.139
     - none
     - 0
     - 1.42
   * - :doc:`release_1_0` screened grade, release 1.0, the same make signoff
     - sign-off, every check: SIGNOFF PASS, 31 passed
     - +0.245
     - 0
     - +0.078
     - none
     - 0
     - 1.43
   * - :doc:`power_1_1` A0, release 1.1, first layout with the clock gates
     - sign-off power, ir, slack, clocks, electrical, constrained, macros: power 113.4 mW, ir failed on stale feed points
     - +0.416
     - 0
     - +0.097
     - none
     - not run
     - 1.36
   * - :doc:`power_1_1` A0, release 1.1, second layout (tree with ``buf_16`` leaves, routed-wire sizing)
     - sign-off, every check: crossings failed on the reset bypass, stopped before DRC
     - met, not read
     - 0
     - met, not read
     - none
     - not run
     - not read
   * - :doc:`power_1_1` A0, release 1.1, reset bypass kept
     - sign-off, every check: electrical failed, one pin at 1.561 ns, stopped
     - met, not read
     - 0
     - met, not read
     - none
     - not run
     - not read
   * - :doc:`power_1_1` A0, release 1.1, slews repaired on the routed wires
     - sign-off, every check: 18 passed, then the run was killed for memory before DRC and LVS
     - +0.576
     - 0
     - +0.134
     - none
     - not run
     - 1.35
   * - :doc:`power_1_1` A0 and screened grade, release 1.1, recording runs on the same build
     - sign-off of the recorded figures, ``--record``: 13 and 17 checks passed
     - +0.576 / +0.437
     - 0
     - +0.134 / +0.114
     - none
     - not run
     - 1.35 / 1.37
   * - :doc:`release_1_1` A0, release 1.1, make signoff from a clean checkout of d6f8c0d, ``--release``
     - sign-off, every check: SIGNOFF PASS, 30 passed
     - +0.576
     - 0
     - +0.134
     - none
     - 0
     - 1.35
   * - :doc:`release_1_1` screened grade, release 1.1, the same make signoff
     - sign-off, every check: SIGNOFF PASS, 31 passed
     - +0.437
     - 0
     - +0.114
     - none
     - 0
     - 1.37
   * - :doc:`grade_120` release 1.1's layout at 8.333 ns
     - sign-off, slack and clocks
     - -0.706
     - -3,515
     - +0.134
     - none
     - not run
     - 1.35
   * - :doc:`grade_120` attempt 1, at 8.333 ns
     - sign-off, slack, clocks, electrical
     - -0.032
     - -0.03
     - met, not read
     - none
     - not run
     - not read
   * - :doc:`grade_120` attempt 2, at 8.333 ns
     - sign-off, slack, clocks, electrical: electrical failed (``rst_n`` without a buffer)
     - +0.399
     - 0
     - +0.134
     - none
     - not run
     - not read
   * - :doc:`grade_120` A0, 120 MHz and screened grade, release 1.2, recording runs
     - sign-off of the recorded figures, ``--record``: 12, 10 (power at 104 MHz failed, measured again) and 13 checks passed
     - +1.352 / +0.418 / +1.152
     - 0
     - +0.136 / +0.136 / +0.065
     - none
     - not run
     - 1.42 / 1.42 / 1.43
   * - :doc:`release_1_2` A0, 120 MHz and screened grade, release 1.2, make signoff from a clean checkout of 2c20443, ``--release``
     - sign-off, every check: SIGNOFF PASS, 30, 30 and 31 passed
     - +1.352 / +0.418 / +1.152
     - 0
     - +0.136 / +0.136 / +0.065
     - none
     - 0
     - 1.42 / 1.42 / 1.43
   * - :doc:`port_buffers` A0, 120 MHz and screened grade, a buffer at every input pin, recording runs
     - sign-off of the recorded figures, ``--record``: 12, 12 and 13 checks passed; ``make handoff`` 36 of 36
     - +0.985 / +0.246 / +0.639
     - 0
     - +0.103 / +0.103 / +0.054
     - none
     - not run
     - 1.42 / 1.42 / 1.43
   * - :doc:`release_1_2` A0, 120 MHz and screened grade, release 1.2, make signoff from a clean checkout of ae5b9da, ``--release``
     - sign-off, every check: SIGNOFF PASS, 30, 30 and 31 passed
     - +0.985 / +0.246 / +0.639
     - 0
     - +0.103 / +0.103 / +0.054
     - none
     - 0
     - 1.42 / 1.42 / 1.43
   * - :doc:`release_1_3` revision 2, attempts at 8.333 ns in the layout tool's timing: new logic from a build for speed; split buffers; split buffers held at their drivers
     - functional ECO, routed
     - -0.571 / -0.337 / +0.029
     - not measured
     - not measured
     - none
     - 0
     - not measured
   * - :doc:`release_1_3` revision 2 at 104 and 120 MHz and the screened grade on it, recording runs
     - sign-off of the recorded figures, ``--record``: 13, 13 and 13 checks passed; ``make handoff`` 36 of 36
     - +0.991 / +0.058 / +0.573
     - 0
     - +0.077 / +0.077 / +0.057
     - none
     - not run
     - 1.44 / 1.44 / 1.45
   * - :doc:`release_1_3` revision 2 at 104 MHz, whole sign-off with the release bars on the working build of 0f76ce4
     - sign-off, every check: SIGNOFF PASS, 31 passed
     - +0.991
     - 0
     - +0.077
     - none
     - 0
     - 1.44
   * - :doc:`release_1_3` revision 2 at 104 and 120 MHz and the screened grade on it, release 1.3, make signoff from a clean checkout of 417e36a, ``--release``
     - sign-off, every check: SIGNOFF PASS, 31, 31 and 31 passed; every own check passed
     - +0.991 / +0.058 / +0.573
     - 0
     - +0.077 / +0.077 / +0.057
     - none
     - 0
     - 1.44 / 1.44 / 1.45
