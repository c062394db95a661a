==========================================
First sign-off of timing on the routed layout
==========================================

The sign-off command was run on the routed database at HEADS = 6 with the checks slack, clocks, electrical, routing and antenna, every mode at every corner, with parasitics that it extracts itself. The first such run failed ``electrical`` on ports without a buffer:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 125 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[1], apb_pready, apb_psel, apb_pslverr and 120 more
   PASS  slack        45 of 45 items passed

Placement now buffers every port before design repair. The flow was run again from placement to GDS, and the same checks gave:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        40 of 45 items passed
         fail hold/func/ff_n40C_1v95: -0.041261 ns (at least 0), bin_count[0] to head[0].unit.correlator.input_count[0]$_DFF_P_/D; 7 of 66119 endpoints miss
         fail hold/func/tt_025C_1v80: -0.035098 ns (at least 0), bin_count[33] to head[4].unit.correlator.input_count[1]$_DFF_P_/D; 5 of 66119 endpoints miss
         fail setup/shift/ss_100C_1v60: -0.14149 ns (at least 0), rst_n to bridge.held_address[6]$_DFFE_PP_/DE; 35 of 66182 endpoints miss
   PASS  routing      6 of 6 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 367.53 ps (at most 150), head[4].unit.correlator.dwell_sum[87]$_DFFE_PP_/CLK; 245 of 28502 pins over

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - no port buffers
     - port buffers
   * - electrical
     - fails, 125 ports
     - passes
   * - setup, functional mode, ss
     - met
     - met
   * - hold, functional mode, worst
     - met
     - -0.041 ns at ff
   * - setup, shift mode, ss
     - met
     - -0.141 ns
   * - routing and antenna
     - pass
     - pass
   * - hold buffers, share of cell area (own script)
     - 0.68%
     - 0.40%

The port buffers moved the arrival of the count bins at their input registers, which now miss hold by up to 41 ps, and the flow's own hold repair does not report them. The shift-mode setup miss runs from ``rst_n`` through the test-mode reset bypass, and its report was not read further. The clock check was not run before the port buffers were added, so the slew behind the clock gates is not known to be new. All three stand in signoff/pending. Power, IR drop, DRC, LVS and the logic and gate-level checks were not run.
