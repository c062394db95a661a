==========================
First whole sign-off: PASS
==========================

The sign-off command was run in full on the routed layout at HEADS = 6, with every check in both modes at
every corner, from the tree of commit a32ec81 (RTL of commit 2c36f13, layout built by the flow of commit
57c9786, bench of commit a32ec81):

.. code-block:: sh

   signoff run signoff/tracking_engine.toml --out build/signoff/tracking_engine --record -j 8

It took 41 minutes on 8 threads, of which the DRC deck took most. The verdict line and the checks:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 52 s
   PASS  bench        16 of 16 items passed, 66 s
   PASS  crossings    8 of 8 items passed, 209 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  electrical   19 of 19 items passed, 472 s
   PASS  slack        45 of 45 items passed, 478 s
   PASS  power        4 of 4 items passed, 776 s
   PASS  clocks       16 of 16 items passed, 844 s
   PASS  rtl          7 of 7 items passed, 927 s
   PASS  routing      6 of 6 items passed, 999 s
   PASS  gatesim      24 of 24 items passed, 1002 s
   PASS  ir           2 of 2 items passed, 1034 s
   PASS  mutants      2 of 2 items passed, 1240 s
   PASS  lvs          11 of 11 items passed, 1444 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS tracking_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lock, design, size, placement, equiv, antenna, grid, parasitics, corners, macros, exceptions, constrained,
sdc and drc passed as well. ``frozen`` and ``rebuilt`` have nothing listed, ``levels`` has no hardened block
below the top, ``faults`` has no planted fault listed, and ``record`` wrote its 17 figures to
runs/signoff.csv, which this run generated and which later runs are compared with.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - setup slack, func, ss_100C_1v60 / tt / ff
     - +0.503 / +2.286 / +2.982 ns
   * - setup slack, shift, ss / tt / ff
     - +5.695 / +7.537 / +8.339 ns
   * - hold slack, both modes, ss / tt / ff
     - +0.531 / +0.256 / +0.131 ns
   * - clock slew at registers, tt
     - 113.6 ps (limit 150)
   * - port skew, clk, ss
     - 0.171 ns (limit 0.5)
   * - power on the workload, ss_100C_1v60
     - 195.6 mW, of which SRAMs 100.6 mW and clock 31.2 mW
   * - static IR drop, fed at the ends of the met5 straps
     - 12.7 mV on VPWR, 12.5 mV on VGND (0.79%, limit 3%)
   * - DRC markers of the KLayout deck (236 rules)
     - 0
   * - LVS
     - 371,923 instances, 109,701 nets and 797 ports compared, no fault
   * - router violations, opens, shorts
     - 0
   * - coverage, lines / branches
     - 99.2% (1,121 of 1,130) / 97.4% (488 of 501), no exclusion
   * - mutants, all / control
     - 28 of 30 (93.3%) / 19 of 20 (95%)
   * - cells after synthesis (sign-off count, buffers and ties aside)
     - 88,775 (88,068)
   * - die area
     - 5.471 mm2 (limit 7 mm2)

What it leaves out
==================

The SRAMs have typical timing views only, so every path through a macro is an estimate with 10% derate,
and their power is what the Liberty and the 5 mW a macro of the specification give. The power run has no
cell delays, so glitch power is not counted. The rtl check proves all but 60 of 86,590 compare points; those
60 (bits of the solver's byte products) rest on 20,000 random cycles. The crossing check did not search the
shift mode, and lists the test-mode reset bypass with its reason without verifying it. Three mutants survive, and a fourth was set aside by
the command (an SRAM address bit inverted at every access). In the solver, a constant bit of the fetch
state's compare (``servo_solver.sv``, line 338) and the solve-step term of ``line_consumed`` (line 710)
change nothing that the bench can see, because ``fetch_line`` is 0 whenever the fetch enters its wait and no
solve step carries a second word; neither is proved. In a weight RAM, a deferral held on (``weight_ram.sv``,
line 44) shows only with two prefetches one cycle apart or two chain accesses to one RAM within two cycles,
which the minimum dwell of two bins and one APB access at a time rule out. The
uncovered lines are the ``test_mode`` arms of the reset bypass, dwell saturation above 65,000 bins,
solve-result saturation, the solver's wait for the stream and two register-map defaults.

The project's own checks ran in a clean clone under ``.ci/run`` on the same flow (macro inputs,
utilization, floorplan and scan targets, hold-buffer share 0.43%, scan shift through 17 chains, four-state
reset, routed equivalence), and all passed. Utilization at placement start stays at 44.7% against 55%, as
signoff/pending lists.

``make signoff`` was then run once end to end on the same build, with the flow's stages up to date. Every
own check passed, and the sign-off command gave ``SIGNOFF PASS tracking_engine: 30 passed``, with
``record`` comparing the run's 19 figures to runs/signoff.csv and finding them within 2%.
