===================================
Release 1.1: power on the workload
===================================

Release 1.0 drew 195.7 mW on the bench's workload at ss_100C_1v60 in its sign-off power check. The check's
instance table showed three groups clocked without need: the SRAM clock pins, which the typical views
charge on every edge whether the port is selected or not (port 1 is not used at all), the line state's
center and integrator words, which load at most once a sweep but sat on the free-running clock, and the
clock tree that served those words. The target for release 1.1 is at most 155 mW for both grades, held by a
``[[goal]]`` on ``power_mw`` in both sign-off configurations.

Changes
=======

* Each SRAM wrapper clocks port 0 through its own clock gate, enabled in cycles in which it selects the
  macro, and ties port 1's clock low (commit 84b6dae).
* Each nominal, working and next center and each integrator word of every line loads behind its own clock
  gate, with its old load condition as the enable (commit 84b6dae). A head has 52 clock gates, the block 335.
* The clock tree aims at 190 ps at its leaves at ss (``-load_ratio 0.70``), derived in "Tracking engine
  floorplan", section Clock structure, and the step that gave each macro clock pin a buffer of its own is
  gone (commits bc79253 and d96a3ea).
* The routed-wire stage sizes drivers on every path under 0.5 ns of slack and repairs slews on the routed
  wires (commits bc79253 and b2a6c3e, see "Worst paths").
* The reset bypasses of test mode are one kit multiplexer each, kept through synthesis and layout
  (commits bdd6312, 6e3b52e and d96a3ea, see "Reset bypass").

The review of these changes (T1 to T4 in "Tracking engine design review") changed the documents only.

Power by group
==============

The table is written by ``scripts/power_groups.py`` from the power check's instance table of each run:
release 1.0's release run and the recording runs of release 1.1 on the working build of commit 4216aae,
whose RTL, flow and databases are those of the release run (run record "Release 1.1: make signoff from a
clean checkout"). The SRAMs' pin power comes from their typical views and the
requirements' 5 mW a macro is added, so the SRAM rows are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - group
     - instances, 1.0 A0
     - mW, 1.0 A0
     - instances, 1.1 A0
     - mW, 1.1 A0
     - instances, 1.1 screened
     - mW, 1.1 screened
   * - SRAMs, pin power and the configured 5 mW each
     - 10
     - 100.6
     - 10
     - 50.3
     - 10
     - 50.3
   * - of which the SRAMs' pin power
     - 10
     - 50.6
     - 10
     - 0.3
     - 10
     - 0.3
   * - enable scan flops (sedfxtp)
     - 8,627
     - 29.5
     - 2,483
     - 6.3
     - 2,483
     - 6.3
   * - other flops
     - 20,123
     - 21.9
     - 26,188
     - 22.1
     - 26,188
     - 22.0
   * - line state's center and integrator words, in the two rows above
     - 6,144
     - 23.1
     - 6,144
     - 0.1
     - 6,144
     - 0.1
   * - clock gates
     - 133
     - 0.3
     - 335
     - 0.8
     - 335
     - 0.8
   * - clock group of the check (tree cells and gates)
     - 3,884
     - 30.6
     - 3,106
     - 20.0
     - 3,106
     - 20.0
   * - combinational, with repair and hold buffers
     -
     - 13.5
     -
     - 13.0
     -
     - 13.5
   * - total
     -
     - 195.7
     -
     - 111.4
     -
     - 111.9

Each lever's own share, read from the same tables:

* port 1's clock: 25.2 mW in release 1.0 (the view's energy of each ``clk1`` edge at 104 MHz), none now;
* port 0's clock: the other 25.4 mW of SRAM pin power fell to 0.3 mW, since the macros are accessed
  in a few percent of the cycles;
* the line-state words: 23.1 mW fell to 0.1 mW, and the flops are now ``sdfxtp``, not ``sedfxtp``,
  because their enables moved into the clock gates;
* the clock group: 30.6 mW fell to 20.0 mW. 6,144 of its sinks now sit behind gates that
  open at most once a sweep, and the tree's own settings took the rest (next section). The two causes
  were not measured apart.

Port 1 with its clock tied
==========================

The floorplan document of release 1.0 said that a tied clock pin would leave the macro unclocked in the
timer. With ``clk1`` tied low, the timer takes the pin as a constant, so port 1's setup and hold checks
have no clock and are not timed, and no check reports them. Sign-off's checks on the layout with the tied
pins: constrained PASS (nothing unconstrained), macros PASS 11 of 11, clocks PASS 16 of 16, electrical
PASS 19 of 19, slack PASS 45 of 45 (whole A0 sign-off below). The address and chip select of port 1 are tied too, and
their 0.04 ns slew limit stays listed under ``[[timing.macro_pin]]`` with the others.

Clock tree
==========

Trials of ``clock_tree_synthesis`` settings ran on one placement each (the trial script, kept outside the
repository, loads the placed database, builds the tree and reports the figures at the slow corner with
placement wires). The first placement is that of the netlist before the reset bypass change (next
section); the second is the final one.

.. list-table::
   :header-rows: 1
   :widths: 44 10 8 20 9 9

   * - settings
     - buffers
     - levels
     - latency (ns)
     - skew (ps)
     - wire (mm)
   * - release 1.0 on its own placement: defaults, ``-max_skew 0.20 -max_sink_slew 0.25``
     - 3,700
     - 17
     - 3.24 to 3.31
     - 64
     - 682
   * - first placement, release 1.0's settings
     - 3,991
     - 18
     - 3.69 to 3.84
     - 145
     - 779
   * - first, ``clkbuf_4``/``8``/``16`` only, clusters of 24 within 60 um
     - 9,850
     - 14
     - 4.23 to 4.50
     - 273
     - 825
   * - first, ``clkbuf_8``/``16`` only, no inverters
     - 3,582
     - 17
     - 5.09 to 5.37
     - 286
     - 780
   * - first, as above with ``clkbuf_16`` leaves
     - 3,499
     - 17
     - 5.26 to 5.49
     - 227
     - 773
   * - first, release 1.0's settings, 400 um between buffers
     - 4,139
     - 18
     - 3.71 to 3.84
     - 126
     - 779
   * - first, ``-load_ratio 0.70``
     - 3,454
     - 16
     - 3.28 to 3.41
     - 132
     - 757
   * - first, ``-load_ratio 0.70 -max_skew 0.30``
     - 3,197
     - 14
     - 3.49 to 3.64
     - 154
     - 739
   * - first, ``-load_ratio 0.66``, ``buf_16`` leaves
     - 3,351
     - 13
     - 3.16 to 3.25
     - 84
     - 781
   * - second placement, release 1.0's settings
     - 3,461
     - 16
     - 3.68 to 3.79
     - 108
     - 714
   * - second, ``-load_ratio 0.66``, ``buf_16`` leaves
     - 3,757
     - 16
     - 3.48 to 3.67
     - 190
     - 722
   * - second, ``-load_ratio 0.70``, ``buf_16`` leaves
     - 3,218
     - 15
     - 3.32 to 3.43
     - 106
     - 711
   * - second, ``-load_ratio 0.70`` (the flow's setting)
     - 2,757
     - 16
     - 3.31 to 3.46
     - 153
     - 689

Trees of clock buffers alone were 1.4 to 1.7 ns later than those with the library's inverters, and the
best setting of the first placement was among the worst on the second, after a change of a few cells. The
flow keeps the setting that the requirement derives (the slew aim) and leaves the cells to the library.
On the final placement that tree has 20% fewer buffers and 3.5% less wire than release 1.0's settings give,
and arrives 0.35 ns earlier; against release 1.0's own tree it has 25% fewer buffers and one level less,
with 0.1 ns more latency. At sign-off:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (sign-off, ss_100C_1v60 unless named)
     - release 1.0, A0
     - release 1.1, A0
   * - clock tree cells (clock group less the gates)
     - 3,751
     - 2,771
   * - clock group power
     - 30.6 mW
     - 20.0 mW
   * - latency of ``clk``
     - 3.67 ns
     - 3.74 ns
   * - skew of ``clk`` (sign-off's figure, over all registers)
     - 0.235 ns
     - 0.224 ns
   * - port skew of ``clk`` (limit 0.5 ns)
     - 0.101 ns
     - 0.079 ns
   * - clock slew at registers, tt (limit 150 ps)
     - 117.3 ps
     - 130.3 ps

The latency at sign-off is 0.07 ns longer than release 1.0's, since the gated branches add a gate's delay
that the tree balances, and the slew aim was raised.

Reset bypass
============

A whole A0 sign-off of the first layout failed crossings::

    FAIL  crossings    7 of 8 items passed, 323 s
        fail reset/rst_n: rst_n to bridge.access_valid: stage 1 of 2 (bridge.access_valid) must feed one
             flip-flop of its own clock and nothing else, and feeds registers.operation_address[10], ...

Synthesis had mapped ``core_reset_n = test_mode ? rst_n : core_reset_sampled`` to an ``a222oi`` with the
consensus term ``rst_n & sync_stage2``, which is redundant in function but leaves a structural path from
``rst_n`` to about 3,000 registers with ``test_mode`` at 0. Release 1.0's netlist had a plain ``mux2i``
there. The five test-mode bypasses of the resets are now a wrapper, ``reset_bypass``, around one kit
multiplexer, which synthesis and layout keep (commits bdd6312, 6e3b52e and d96a3ea). The crossings check
then passed 8 of 8. The new netlist came out of synthesis with 85,421 cells instead of 88,863, with the
line-state read selects mapped another way, and the outline followed it (4.830 mm2).

Worst paths
===========

The worst setup path of release 1.0 (head 4 ``request_out[33]`` to ``stage[5]``, +0.381 ns) had an
``or3_2`` driving 110 fF in 1.66 ns. On the first layout of release 1.1 the worst path (head 0
``request_out[41]`` to ``stage[17]``, +0.416 ns) again had undersized drivers in the read select of the
reply: a ``nand4_1`` driving 33.6 fF with a 1.05 ns slew and 1.16 ns of delay, behind an ``a221oi_1`` at
0.75 ns. The repairs before routing stop at a margin of 0.05 ns, so no path above it was looked at, and the
estimates missed these loads. Raising that margin to 0.5 ns made the routed slack worse (the flow's own
figure fell from 0.34 to 0.24 ns, with 1,000 more hold buffers), so the margin went back to 0.05 ns and the
routed-wire stage now sizes every path under 0.5 ns on the extracted wires, where the loads are known. On
that layout the flow's worst setup slack went from 0.32 to 0.55 ns.

The same stage now repairs slews on the routed wires too: a whole A0 sign-off found ``apb_prdata[26]``'s
output buffer input at 1.561 ns (``output14209/A``, limit 1.5), a long net that the estimates had passed.
The repair found 6 nets over 1.35 ns and added 10 buffers.

On the final layout the worst setup path at ss (A0, +0.576 ns) runs from head 3's ``request_out[34]`` to
``stage[5]``. Its slowest cells are a ``buf_4`` driving 13 loads and 121 fF in 0.66 ns and an ``a22o_1`` at
0.54 ns; no slew on it exceeds 0.49 ns. The launch clock still arrives 0.38 ns after the capture
clock, less 0.12 ns of common path. Setup and hold at sign-off (recording runs, equal to the release run):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - slack (ns), ss / tt / ff
     - A0
     - screened
   * - setup, func
     - +0.576 / +2.527 / +3.157
     - +0.437 / +2.422 / +3.060
   * - setup, shift
     - +6.145 / +8.003 / +8.671
     - +5.920 / +7.905 / +8.601
   * - hold, both modes (A0 40 ps, screened 60 ps)
     - +0.392 / +0.224 / +0.134
     - +0.372 / +0.203 / +0.114

Cell area is 1,354,117 um2 for A0 (1,418,509 in release 1.0) and 1,367,331 um2 for the screened grade;
hold buffers take 0.43% of A0's cell area. The worst transition is 1.034 ns at A0 (an SRAM address pin,
limit 1.5) and 0.755 ns on the screened grade (limit 0.9).

Screened grade
==============

The ECO ran again on the new A0 database (``make screened``, commit 44bccfb with A0's cells locked
during its repairs). Before it, the layout timer read 1,775 pins over the 0.9 ns limit and hold at
+0.118 ns at ff with 60 ps. It took three rounds and added 2,342 buffers, resized none and moved none, and
ended with no pin over the limit. Sign-off's frozen check passed (7 of 7) and its goals read 2.71% of A0's
instances changed (limit 3%), no cell moved or removed. The screened grade draws 111.9 mW, within the goal.
Its scan order, its equivalence to A0 and to the RTL, its hold buffer share and its scan shift passed.

Hand-off views
==============

``make handoff`` rebuilt every view of both grades from the working build's databases in 5 minutes 11
seconds (with two sign-off runs on the machine) and each check passed: the abstract LEF against the
layout, the standalone SDCs against the project's constraints, and at each of the three corners the
Liberty model against the block's flat timing for the 8 port groups, within 7.8 ps against a margin of
20 ps in both grades. The integration manual takes its pin positions, clock references and model figures
from these logs.

Sign-off runs of the working build
==================================

The whole A0 sign-off of the final layout passed 18 checks (lock, design, size, structure, bench, grid,
coverage, placement, crossings, equiv, antenna, macros, parasitics, electrical, mutants, corners, slack and
power) and was then killed by the kernel for memory, while a screened recording run, ``make handoff`` and
a mutants run shared the machine. Its DRC and LVS never ran. The recorded figures then came from partial
``--record`` runs, one at a time, and DRC, LVS and the rest ran first in the release run.

Not checked
===========

* The SRAM power and every path through a macro rest on the typical views.
* The clock tree trials read placement wires and the default activity, not sign-off's figures; only the
  final tree was signed off.
* The share of the clock group's fall that came from the gated sinks and that from the tree settings was
  not measured apart.
* In shift mode the macro clock gates are open and a scan load writes the SRAMs at random (finding T4); the
  contents after a scan load are not simulated.
