=================================
SRAM clocks behind clock gates
=================================

The clock tree stage takes each SRAM's clock pins off the tree and joins them, once the tree is built, to the leaf net of the registers that capture the macro's read data.
Equivalence of the routed scan netlist to the RTL (scan enable held at 0) then failed:

.. code-block:: text

   Verdict: NOT-EQUIVALENT (exit 1)
   Found difference for PO: head[0].unit.weights.macro.clk0 (index 0)
   points that differ (12): head[0].unit.weights.macro.clk0, head[0].unit.weights.macro.clk1, head[1].unit.weights.macro.clk0, ... and 8 more

Every register that captures a weight RAM's read data sits behind the clock gate of its read register, so the six weight RAMs had been clocked through clock gates and would have missed every access while the gate was closed.
The stage now joins a macro only to a leaf net that reaches the clock port through buffers and inverters alone: the leaf of its ungated capture registers where there is one (the table banks), and otherwise the ungated leaf whose driver is nearest the macro's clock pin (all six weight RAMs).
The routed scan netlist is then proved equal to the RTL (``EQUIVALENT``, exit 0, 10 macros compared at their pins).

The changed macro clocks moved hold into and out of the macros. The hold margin of repair was raised from 0.05 to 0.15 ns, as large sky130hd blocks have needed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - after routing and extraction, flow's timer
     - gated macro clocks, margin 0.05
     - ungated, margin 0.05
     - ungated, margin 0.15
   * - setup WNS (ns)
     - +0.33
     - +0.31
     - +0.14
   * - hold WNS / TNS (ns)
     - +0.08 / 0
     - -0.08 / -0.35
     - -0.06 / -0.15
   * - hold buffers, share of cell area
     - 0.62%
     - not measured
     - 0.68%
   * - equivalence of the routed netlist
     - fails
     - passes
     - passes
   * - router markers, antennas
     - 0, 0
     - 0, 0
     - 0, 0

The remaining hold misses were not traced to their paths in this run, and the SRAM clock slew of the weight RAMs on the new leaves was not measured. Both are open in signoff/pending.
