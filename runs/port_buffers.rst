==========================================
Release 1.2: a buffer at every input pin
==========================================

Release 1.2's first release run (commit 2c20443, run record "Release 1.2: make signoff from a clean
checkout", first section) signed off all three grades, but ``make handoff`` passed 34 of its 36 checks. The
two failures were one check in A0 and in the 120 MHz grade: the ``bin_*`` input setup at ss_100C_1v60, where
the timing model gave 1.899 ns against the flat timing's 1.934 ns, 35.4 ps apart against a margin of 20 ps.

Cause
=====

A query of the routed database for the first cell on every input pin's net (distance from the pin to the
cell's origin) gave, on that layout:

.. list-table::
   :header-rows: 1
   :widths: 22 34 22

   * - input
     - first cell
     - distance (um)
   * - ``bin_last[2]``
     - ``rebuffer14136`` (``buf_2``)
     - 673
   * - ``bin_valid[2]``
     - ``rebuffer1893`` (``buf_6``)
     - 671
   * - ``apb_pwdata[24]``
     - ``load_slew41895`` (``clkbuf_1``)
     - 474
   * - ``test_mode``
     - two reset bypass multiplexers and an inverter
     - 80 to 641
   * - ``scan_en``
     - ``rebuffer`` (``inv_8``)
     - under 57
   * - every other signal input
     - its port buffer, or a hold buffer ahead of it
     - at most 80

``test_mode`` is held constant in both modes and has no timing. ``buffer_ports`` had left the other four
inputs out (its log names the count of buffered inputs, not the ones it
skips; a run with ``-inputs -outputs`` and ``-verbose`` left out the same four), so their pins drove the
logic directly and the repairs buffered them beside their loads. A Liberty pin holds one lumped capacitance,
and the chip's driver into 0.103 pF lumped takes longer than into the same capacitance behind the routed
wire's resistance: 0.345 ns against 0.311 ns for a ``buf_4``. The setup repair can also rebuffer a pin's net
and drop its port buffer, which would move the same fault to any input.

Change
======

``flow/place.tcl`` (commit 657c41c and the naming fix after it):

* every signal input with loads, other than ``clk``, ``pclk`` and ``test_mode`` (held constant by the
  constraints), gets a ``buf_4`` at its pin where ``buffer_ports`` left it out, by the same procedure that
  buffers the reset ports; on this netlist that is ``apb_pwdata[24]``, ``bin_last[2]``, ``bin_valid[2]`` and
  ``scan_en``, and ``apb_penable`` has no loads;
* the net from each input pin to its buffer (272 nets) is marked do-not-touch, so no repair inserts, removes
  or moves a buffer on it; the buffer itself may still be resized, and the hold repair still swaps port
  buffers for delay cells;
* placement stops if a signal input is left without its buffer.

The first run named the new cells after the port with its brackets (``bin_last[2]_port_buffer``). Timing read
the layout, but sign-off's power check stopped: its SPEF and the netlist spell such a name differently
("net apb_pwdata\[24\]_port_buffer not found"). The cells are now named without brackets
(``bin_last_2_port_buffer``). The flow's slack readings at every stage, and every figure of ``make
handoff``, came out the same as in the first run.

Results
=======

Every figure below is from the working build of the change, ``make handoff`` and the ``--record`` runs of
the three configurations (``a0_record``, ``g120_record``, ``screened_record``); the port slacks are by
``scripts/slack_groups.tcl`` on ``g120_record``. "Before" is release 1.2's first release run at 2c20443 and
its recording runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (2c20443)
     - after
   * - ``make handoff``: checks passed
     - 34 of 36
     - 36 of 36
   * - ``bin_*`` input setup at ss, model against flat, A0
     - 1.899 against 1.934 ns (35.4 ps)
     - 1.997 against 1.994 ns (2.5 ps)
   * - largest model difference of any port group, any corner, any grade
     - 35.4 ps
     - 11.4 ps (``res_*`` output setup at ss)
   * - least period of ``clk`` at ss, models of A0 and 120 MHz; screened
     - 7.917; 8.464 ns
     - 8.087; 8.417 ns
   * - setup, func, ss / tt / ff, A0 at 104 MHz
     - +1.352 / +2.900 / +3.511 ns
     - +0.985 / +2.688 / +3.387 ns
   * - setup, func, ss / tt / ff, 120 MHz
     - +0.418 / +1.793 / +2.229 ns
     - +0.246 / +2.047 / +2.479 ns
   * - worst path at 120 MHz, ss
     - ring node and line sums (run record "Release 1.2: the 120 MHz grade on A0")
     - ``head[3].unit.correlator.input_count[0]`` to ``head[3].unit.correlator.partial_low[46]``
   * - hold, both modes, ff (A0 and 120 MHz)
     - +0.136 ns
     - +0.103 ns (``bin_count[26]`` to ``head[3].unit.correlator.input_count[2]``)
   * - port slacks at ss, 120 MHz: ``res_tready``, ``tune_word``, ``tune_strobe``, ``bin_*`` (ns)
     - +0.574, +0.684, +0.874, +0.650
     - +0.603, +0.541, +0.826, +0.712 (``bin_last[2]``)
   * - clock slew at the registers, tt; ``clk`` port skew, ss
     - 146.0 ps; 0.159 ns
     - 146.9 ps; 0.115 ns
   * - worst transition, A0
     - 1.271 ns
     - 1.334 ns (``head[4].unit.correlator.input_count[6]``, limit 1.5)
   * - power on the workload, ss, A0 at 104 MHz; 120 MHz
     - 112.6; 121.4 mW
     - 113.7; 122.7 mW
   * - cell area (sign-off)
     - 1,418,710 um2
     - 1,420,940 um2
   * - screened grade: setup ss / tt / ff; hold ff (60 ps uncertainty)
     - +1.152 / +2.895 / +3.510; +0.065 ns
     - +0.639 / +2.569 / +3.314; +0.054 ns
   * - screened grade: worst transition (limit 0.9 ns); clock slew, tt
     - 0.787 ns; 144.8 ps
     - 0.851 ns (``hold46009/A``, ss); 145.5 ps
   * - hold buffers, A0; screened
     - 1.20%; 1.19%
     - 1.21%; 1.20%
   * - screened ECO: cells added, resized, moved
     - 1,847, 0, 0 (2.14% by sign-off)
     - 2,336, 0, 0 (2.71% by sign-off)

The outline, pins, macros and power grid are unchanged; the die is 3,261.86 x 1,491.76 um.

Why the slack fell
==================

Four buffers and 272 kept nets changed the timing-driven placement everywhere, not only near those pins. The
flow's own readings after each stage (its constraints at 8.333 ns) were, before and after: placement +0.45
and +0.53 ns, clock tree +0.41 and +0.23 ns, routed +0.09 and -0.56 ns (one endpoint,
``head[0].unit.stage_data[21]``, then -0.07 ns), routed-wire stage +0.32 and +0.10 ns. The new worst path at
120 MHz is a correlator sum in head 3: its launch register drives 29 loads with a 0.80 ns slew (1.28 ns from
clock to output) into a chain of four full adders. The layout still meets every limit, with less margin;
no further run was made to recover the slack.

The screened ECO started from more slew faults on the new A0 layout (1,752 pins over 0.9 ns, against 665)
and a lower setup slack (+0.993 ns at ss, against +1.301), and needed more buffers (table above). Its worst setup path is now a macro read,
``pinv_table[0].bank.memory/dout0[23]`` to ``pinv_table[0].bank.read_data[23]`` (+0.639 ns at ss), and its
change share, 2.71% of the synthesized cells by sign-off's count against the limit of 3%, is the closest of
its targets.

Power sources
=============

``make power-sources`` on the new layout wrote two more ``VPWR`` feed points than the committed
signoff/tracking_engine.sources.toml held: the top ``VPWR`` strap at 1,479.68 um, which the 10.88 um taller
outline of release 1.2 added, was missing from the file, because the file had been written on release 1.1's
layout and not again. Release 1.2's first release run therefore fed ``VPWR`` at 106 of its 108 strap ends,
which can only read the drop higher. The file is now written from this layout.

Not checked
===========

* No other input but ``test_mode`` was found more than 80 um from its first cell; outputs were not measured
  the same way
  (their model checks pass within 11.4 ps).
* The slack lost by the new placement was not recovered; the causes above are read from the flow's stage
  logs and the sign-off path, not from a run that isolates them.
