=================================
Early sign-off of the constraints
=================================

The early sign-off run (``signoff run signoff/tracking_engine.toml --early``) was made on the HEADS = 10 netlist
of the trial synthesis, with ideal clocks and no parasitics, in both modes.

Result
======

.. code-block:: text

   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  exceptions   3 of 3 items passed
   FAIL  sdc          17 of 23 items passed
           fail driver/func: apb_paddr[0] ... driven by sky130_fd_sc_hd__buf_4, and no [[timing.port]] gives its driver
           fail load/func: apb_prdata[0] ... no [[timing.port]] gives load_ff (the SDC has 10)
           fail input_delay/shift: ... no [[timing.port]] gives input_ns (the SDC has [0, 16] ns ...)

Every constraint matched its objects, every endpoint was constrained, and every exception matched paths with its
reason. The six failing items are entries that the configuration lacks, not faults of the SDC: the limits give
no port driver or load, and their port budgets name the functional mode only, while the shift mode sets the same
budgets.

Fix
===

A trial copy of the configuration, kept in the build folder, added a ``[[timing.port]]`` entry for every port
with ``driver = "sky130_fd_sc_hd__buf_4"`` and ``load_ff = 10``, shift-mode entries with the functional budgets
of each interface, and the SRAM address and mask pins under ``[[timing.macro_pin]]``. With it the same run gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - configuration as committed
     - trial copy
   * - constrained
     - 19 of 19
     - 19 of 19
   * - exceptions
     - 3 of 3
     - 3 of 3
   * - sdc
     - 17 of 23
     - 23 of 23
   * - verdict
     - FAIL
     - PARTIAL

The entries still have to be added to ``signoff/tracking_engine.toml``. The early run does not judge the
macro pin entries, slack, clock latencies or what the port budgets count from, so these stay unchecked until a
placed database exists.
