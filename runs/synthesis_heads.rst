=====================================
Trial synthesis and the head count
=====================================

The first complete RTL was synthesized at five head counts to fix ``HEADS`` against the planned size of about
90,000 cells. Every run used the functional constraints, the slow library ``sky130_fd_sc_hd__ss_100C_1v60``,
the technology LEF for wire loads, and registers kept as written. The RTL was the working tree of the first
complete top, before its first commit, and all five runs read the same files.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 16 16 30

   * - HEADS
     - cells
     - registers
     - cell area (mm2)
     - estimated slack (ns)
     - latest path
   * - 6
     - 83,428
     - 28,498
     - 1.06
     - +0.12
     - ``solver.product_tag`` to ``solver.accumulator``
   * - 7
     - 96,128
     - 32,592
     - 1.21
     - +0.07
     - ``sequencer.line`` to ``sequencer.word_sum``
   * - 8
     - 108,294
     - 36,686
     - 1.36
     - +0.13
     - ``sequencer.offset[0]`` to ``sequencer.offset[31]``
   * - 10
     - 133,848
     - 44,874
     - 1.67
     - +0.10
     - ``correlator.dwell_bank`` to ``lines.line_sums`` bank sums
   * - 11
     - 145,268
     - 48,968
     - 1.82
     - +0.11
     - ``sequencer.line`` to ``sequencer.word_sum``

The counts include the 14 macros at HEADS = 10 (HEADS + 4 in general) and 209 clock gates at HEADS = 10.
A head costs about 12,370 cells and 4,090 registers, against the 7,800 cells and 3,700 flops that the
specification estimated. The shared units cost about 9,200 cells.

Head count
==========

The first trial put HEADS = 7 nearest (96,128 cells), with HEADS = 6 almost as near (83,428), on head RTL
that was not yet committed. The choice was therefore repeated on the committed RTL.

Second trial
------------

The second trial synthesized the committed RTL (the head at commit 48444f2) with the synthesis script aiming at
85% of the period (``aim 0.85``), which the script has kept since, because at a full aim synthesis spends all the
slack on area and placement finds none. Everything else was as above.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 22 20

   * - HEADS
     - cells
     - registers
     - area with macros (mm2)
     - estimated spare (ns)
   * - 6
     - 88,695
     - 28,498
     - 3.549
     - 1.31
   * - 7
     - 102,685
     - 32,592
     - 3.996
     - 1.29

A head costs 13,990 cells and 4,094 registers here. HEADS = 6 comes nearest the planned 90,000 cells (1,305 under),
against 12,685 over at HEADS = 7, so ``HEADS`` is 6. That gives 10 macros (six weight RAMs and the four table banks),
2.47 mm2 of macros beside about 1.08 mm2 of cells, and the outline and floorplan are derived for it. The planned
HEADS = 10 would have about 145,000 cells at this aim, 61% over the plan.

Timing after synthesis
======================

The estimate meets the 9.615 ns clock at every head count, but by 0.07 to 0.13 ns only. It counts the 5% derates
of the constraints (on one head they took the slack from 0.14 to 0.05 ns), but neither placed wires nor the skew
of a built clock tree. These register paths are the latest at HEADS = 10:

.. list-table::
   :header-rows: 1
   :widths: 38 44 10

   * - start
     - end
     - slack (ns)
   * - ``head[8].unit.correlator.dwell_bank``
     - ``head[8].unit.lines.line_sums[0].bank_sums[0].value[10]``
     - +0.105
   * - ``head[2].unit.request_out[34]``
     - ``head[2].unit.stage[3]``
     - +0.111
   * - ``head[7].unit.correlator.dwell_line[0]``
     - ``head[7].unit.lines.line_sums[0].bank_sums[0].value[42]``
     - +0.128
   * - ``head[9].unit.sequencer.line[0]``
     - ``head[9].unit.sequencer.word_sum[31]``
     - +0.130
   * - ``head[7].unit.sequencer.offset[0]``
     - ``head[7].unit.sequencer.offset[31]``
     - +0.20 (HEADS = 8)
   * - ``solver.product_tag[1]``
     - ``solver.accumulator[50]``
     - +0.12 (HEADS = 6)

The dwell-end path decodes the line and bank into a select of 64 loads (2.4 ns), adds the dwell sum and saturates
in one cycle, and ends at 8.39 ns. The chain node path decodes the request and selects the head's read word
in one cycle (8.89 ns). The sequencer path selects one of eight working centers and adds the offset
(8.86 ns). Each of these has to be split by a register to leave room for layout.

Checks
======

The HEADS = 10 netlist was proved equal to the RTL (``EQUIVALENT``, exit 0, 14 macros compared at their pins,
23 s). The macro input check found 1,218 registers in the cones of the 14 macros' inputs, none with a live
set or clear. The same check failed, as it must, on a copy of the netlist in which
``head[9].unit.request_out[32]`` was given an asynchronous clear on a reset net.

The synthesis self-check reported its register steps as simulated, not proved (30 of 33), and a four-state
warning at ``rtl/apb_bridge.sv`` line 21 that ``apb_pready`` can be unknown after power-up in the netlist where
the RTL has a value. Neither was followed up. HEADS = 6, 7, 8 and 11 were not checked for equivalence, and
no run went beyond synthesis.
