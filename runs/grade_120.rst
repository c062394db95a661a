======================================
Release 1.2: the 120 MHz grade on A0
======================================

Release 1.2 signs off the A0 layout at 104 MHz (configuration ``tracking_engine``) and, on the same
database, with the core clock at 8.333 ns (configuration ``tracking_engine_120``). The flow now closes at
8.333 ns. This record gives the timing before and after, the attempts, the SRAM corner views, the RTL
changes with their paths, the clock tree trial and what went unchecked.

Before
======

Release 1.1's routed layout (commit d6f8c0d) under the 120 MHz constraints, ``signoff run
signoff/tracking_engine_120.toml --only slack,clocks`` (run ``before120``), missed setup at ss by 0.706 ns
at 12,416 of 60,234 endpoints, 3,515 ns in all. Worst setup by path group at ss, from
``scripts/slack_groups.tcl`` on that run's own database, SPEF and SDC:

.. code-block:: text

   group                         worst_ns  misses  worst path
   head:inside                     -0.706   12262  head[3].unit.request_out[34] -> head[3].unit.stage[5]
   solver:solver                   -0.697     133  solver.operand_b[4] -> solver.byte_product[0][15]
   in:res_tready                   -0.469       3  res_tready -> stream.records_sent[7]
   head:other                      -0.364      13  head[1].unit.running -> registers.run[5]
   passthrough:passthrough         -0.052       1  passthrough.west_stage_data[7] -> passthrough.east_stage_data[7]
   out:tune_word                    0.240       0  head[1].unit.sequencer.tune_word[8] -> tune_word[40]
   macro_out:pinv_table             0.292       0  pinv_table[0].bank.memory/dout0 -> read_data
   head:solver                      0.313       0  head[2].unit.update_request -> solver.tag_queue[31][6]

Inside the heads, 11,678 of the misses were one structure: ``head[*].unit.correlator.dwell_line`` and
``dwell_bank`` selecting one of sixteen 128-bit sum words into the four adders and back into the sums
(worst -0.691 ns). At tt and ff the worst groups were the port paths (``tune_word`` +1.579 and +2.133 ns,
``res_tready`` +1.651 and +2.447 ns); nothing missed there.

Loss from placement to sign-off on release 1.1, at 9.615 ns, from the stage logs and sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - point
     - worst setup (ns)
   * - placement, ideal clocks, after repair
     - +0.54
   * - clock tree, propagated clocks and derates
     - +0.62
   * - routed and extracted, before the routed-wire stage
     - -0.09
   * - routed-wire stage (flow timer)
     - +0.42
   * - sign-off, ss_100C_1v60
     - +0.576

The routing itself cost about 0.7 ns against the tree stage, and the routed-wire stage gave most of it back,
so layouts were judged after the clock tree with propagated clocks and derates, and routed only within
about 5% of the period there.

Attempts
========

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - layout
     - placement
     - clock tree
     - routed
     - routed-wire stage
     - sign-off at 8.333 ns, ss
   * - release 1.1 RTL, synthesis at 8.333 ns
     - +0.51
     - +0.27
     - not routed
     -
     -
   * - 1: synthesis fix, ring node split, handshake count, SRAM guard
     - +0.39
     - +0.19
     - -0.13
     - -0.13
     - -0.032 (1 endpoint)
   * - 2: sums read a cycle ahead, registered read selects, SRAM corner views
     - +0.49
     - +0.21
     - -0.06
     - +0.33
     - +0.399, electrical failed
   * - 3: reset port buffers (release 1.2)
     - +0.45
     - +0.41
     - +0.09
     - +0.32
     - +0.418

Synthesis first. Under the 120 MHz SDC, synthesis reported the clock out of reach (estimate 1.93 ns short)
and built every adder as a slow chain. Its estimate counted the clock tree's latency at the ports, which
put the tuning word outputs (5.0 ns budget) out of reach, while the constraints count port budgets from the
mean clock arrival. With the latency left out at the ports the estimate is 1.87 ns short on the final RTL,
still out of reach by its own model, and the layout's repair closes the rest. A run that frees the period
(``-tradeoff 3`` with the least period at 7.2 ns) reached 8.49 ns by the estimate but with 102,919 cells and
3.7% more area, which the 55% outline would have turned into about 5.07 mm2, over the 4.96 mm2 goal, so it
was not used. The first run of synthesis read no clock at all, because the grade's SDC sources the
functional files from another folder; synthesis now stops if ``clk`` or ``pclk`` is missing.

Attempt 1 left one endpoint, the ring node's new read stage: ``head[2].unit.read_index[4]`` to
``head[2].unit.stage_data[31]`` at -0.032 ns, the 104-word select of the line state. Attempt 2 moved that
select's decode into registers and read the sums a cycle ahead, and read the scaled SRAM views. It met
setup and hold, but ``rst_n`` reached the reset bypass and the synchronizer flops without a buffer
(electrical, port_buffers): ``buffer_ports`` leaves the reset ports, whose loads include the bypass
multiplexers that no repair may change, and in release 1.1 a slew buffer happened to take all the loads.
Attempt 3 gives each reset port a buffer at its pin in the placement stage.

RTL changes
===========

Each change is named by the path that called for it, from the reports above. The bench passes 12 of 12
runs with every change (hop 4 cycles, pass-through 2, service time 374 cycles, bin rate 1000 per mille).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - path (slack at ss, 8.333 ns)
     - change
   * - ``head[3].unit.request_out[34]`` to ``head[3].unit.stage[5]`` (-0.706 ns)
     - The ring node reads a register in two cycles: the index is registered with the request and the
       selected word a cycle later. A weight read takes five of the six ``NODE_DELAY`` cycles, so the slot
       and the ring are unchanged.
   * - ``head[*].unit.correlator.dwell_line`` / ``dwell_bank`` to ``head[*].unit.lines.line_sums[*].bank_sums[*].value`` (-0.691 ns, 11,678 endpoints)
     - The correlator gives the ending dwell's line and bank a cycle early; the line state reads those sums
       into a register behind its own clock gate, and a dwell that ends on the same sums in that cycle
       passes its result on.
   * - ``res_tready`` to ``stream.records_sent[7]`` (-0.469 ns)
     - The handshake is registered and counted a cycle later, so ``res_tready`` drives only the skid
       buffer's control and one flop. The stream's behaviour at the ports is unchanged.
   * - ``head[2].unit.read_index[4]`` to ``head[2].unit.stage_data[31]`` (-0.032 ns, attempt 1)
     - The line state registers its read select as a one-hot line and a word for each line.
   * - review finding T4 (no path)
     - Each SRAM is deselected while ``scan_en`` is high or the core reset is asserted.

``solver.operand_b`` to ``solver.byte_product`` (-0.697 ns) and ``head[*].unit.running`` to
``registers.run`` (-0.364 ns) closed by synthesis and repair without an RTL change. No register was added
on the tuning word route.

SRAM views for each corner
==========================

The flow and sign-off now time the macros at ss and ff against views scaled from the typical one by
``scripts/sram_liberty.sh`` and ``scripts/sram_corners.py``, with the 0.90 and 1.10 derate kept. The ratios
are measured from the kit's ``dfxtp_1`` CLK to Q and the ``buf_2``, ``buf_4`` and ``clkbuf_4`` A to X
tables, at input slews of 0.04 and 0.15 ns and at the macro's three load points.

.. list-table::
   :header-rows: 1
   :widths: 30 35 15 20

   * - ratio
     - arc and table
     - value
     - point
   * - delay, ss (largest)
     - ``dfxtp_1`` CLK to Q, cell_rise
     - 2.059
     - 0.04 ns, 1.72 fF
   * - delay, ff (smallest)
     - ``dfxtp_1`` CLK to Q, cell_rise
     - 0.626
     - 0.04 ns, 1.72 fF
   * - transition, ss
     - ``dfxtp_1`` CLK to Q, fall
     - 1.913
     - 0.04 ns, 27.56 fF
   * - transition, ff
     - ``dfxtp_1`` CLK to Q, fall
     - 0.697
     - 0.04 ns, 27.56 fF

Delays are multiplied by the largest ratio at ss and the smallest at ff. Each check keeps the larger of its
typical and scaled value: setup 0.212 ns at ss and the typical 0.103 ns at ff, hold the typical -0.056 ns at
ss and -0.035 ns at ff. Macro paths stay estimates.

Worst slack through the macros, func mode at 8.333 ns (ns). "1.1, typical" is run ``before120``; "1.1,
scaled" times the same layout with the scaled views (a scratch configuration, deleted after the run);
"1.2" is the final layout (runs ``g120_record`` for setup, hold from the same run's ff corner).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - group, ss setup
     - 1.1, typical
     - 1.1, scaled
     - 1.2
   * - into the weight RAMs
     - 0.565
     - 0.456
     - 1.146
   * - into the pseudo-inverse banks
     - 3.396
     - 3.287
     - 2.825
   * - into the snapshot banks
     - 5.760
     - 5.651
     - 2.245
   * - from the weight RAMs
     - 1.236
     - 0.738
     - 0.711
   * - from the pseudo-inverse banks
     - 0.292
     - -0.123
     - 1.192
   * - from the snapshot banks
     - 1.350
     - 0.936
     - 1.224

At ff, the scaled views cost 0.021 ns of hold on paths into the macros on release 1.1's layout (worst
0.141 to 0.120 ns, at ``snapshot_table[0].bank.memory/din0[2]``).

After
=====

The figures from here to the end are those of the layout of release 1.2's first release run (commit
2c20443). The layout was run again with a buffer at every input pin, which mends the failing hand-off check
below; the released layout's figures are in the run record "Release 1.2: a buffer at every input pin".

Release 1.2's layout, runs ``a0_record`` (104 MHz) and ``g120_record`` (120 MHz), ``--record`` runs of the
slack, clocks, electrical, power and layout checks on the working build.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 1.1 at 8.333 ns
     - 1.2 at 8.333 ns
     - 1.2 at 9.615 ns
   * - setup, func, ss / tt / ff (ns)
     - -0.706 / +1.579 / +2.133
     - +0.418 / +1.793 / +2.229
     - +1.352 / +2.900 / +3.511
   * - setup, shift, ss (ns)
     - +4.863
     - +4.331
     - +5.613
   * - hold, ff (ns)
     - +0.134
     - +0.136
     - +0.136
   * - ``res_tready`` in, ss (ns)
     - -0.469
     - +0.574
     -
   * - ``tune_word`` / ``tune_strobe`` out, ss (ns)
     - +0.240 / +0.606
     - +0.684 / +0.874
     -
   * - ``bin_*`` in, worst, ss (ns)
     - +1.790
     - +0.650
     -
   * - ``raw_in_*`` / ``raw_out_*``, ss (ns)
     - +0.734 / +1.379
     - +0.840 / +1.624
     -

Worst setup by path group at ss after the changes: ``head:inside`` +0.418 ns
(``head[3].unit.sequencer.line[1]`` to ``head[3].unit.sequencer.word_sum[31]``), resets into the stream and
the shared unit +0.459 to +0.503 ns, ``solver:solver`` +0.524 ns, ``in:res_tready`` +0.574 ns, ``bin_last``
+0.650 ns, ``tune_word`` +0.684 ns. No group misses at any corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2
   * - synthesized cells (sign-off count)
     - 85,411
     - 86,212
   * - registers
     - 28,502
     - 29,385
   * - cell area at sign-off (um2)
     - 1,354,120
     - 1,418,711
   * - die (um), area
     - 3,261.86 x 1,480.88, 4.830 mm2
     - 3,261.86 x 1,491.76, 4.866 mm2
   * - clock buffers, tree stage (placement wires)
     - 2,757
     - 3,255
   * - tree latency at the stage, ss
     - 3.31 to 3.46 ns
     - 3.60 to 3.73 ns
   * - clock latency at sign-off, ss
     - 3.74 ns
     - 4.07 ns
   * - register skew at sign-off
     - 0.224 ns
     - 0.364 ns
   * - clock slew at sign-off, tt (limit 150 ps)
     - 130.3 ps
     - 146.0 ps
   * - power on the workload, ss, 104 MHz
     - 111.4 mW
     - 112.6 mW (screened 112.9 mW)
   * - power on the workload, ss, 120 MHz
     -
     - 121.4 mW

The outline is derived again at 55% from the larger cell area: 10.88 um taller, with the same width, pin
sides and pin order. The tree has 883 more registers and 6 more gates to reach and came out 0.3 ns later,
with more skew; review finding 3 of release 1.1 (fewer levels, less latency) is not met.

Clock tree trial
================

A designed structure was built on release 1.1's placement and compared with the tree builder's own tree
from the pin: a trunk of ``buf_16`` cells to a hub at the band's middle, a branch to a tap for each head and
one for the shared logic, and the builder's trees below the taps. Its derivation and figures are in
"Tracking engine floorplan", section "Trunk and taps". It raised the register latency from 3.59-3.70 to
4.90-5.19 ns, added 1,179 clock buffers and more than doubled the hold buffers of the tree stage, and the
worst path inside a head gained 0.06 ns before repair, because 1.6 ns of each branch still lay below the
common point. It was not adopted. A deliberate skew on single register groups was not tried either, since
the worst paths at the tree stage spread over many groups (the reasons are in the same section).

Hand-off views
==============

``make handoff`` built the views of A0, the 120 MHz grade and the screened grade from release 1.2's
databases. The hand-off extraction now runs as sign-off's does (OpenROAD's extractor from the DEF, with cut
resistance); the router's own extraction had read release 1.1's worst setup path 0.156 ns slower. The
models' minimum period is now checked against the block's least period in flat timing, at every transition
of the model's clock pin up to its limit, as the model writer times it. On release 1.1's layout the models
agree with flat timing within 0.1 ps at every corner for ``clk`` and ``pclk``; the 9.442 ns of the older
record came from the layout before the 55% outline (release 1.1's own models gave 9.195 ns, and 9.041 ns
with the new extraction).

On release 1.2's layout 34 of the 36 checks pass. The models' least period of ``clk`` at ss is 7.917 ns for
A0 and the 120 MHz grade and 8.464 ns for the screened grade, each within 0.1 ps of flat timing, so the
120 MHz model claims no period over 8.333 ns and the screened grade does not meet 120 MHz. The two failures
are one check in A0 and the 120 MHz grade, the ``bin_*`` input setup at ss: 1.899 ns with the model against
1.934 ns flat (35.4 ps, margin 20 ps). ``bin_last[2]``'s first cell, a repair buffer, lies 657 um from the
pin, so the model lumps 0.103 pF at the pin, and the chip's ``buf_4`` takes 0.345 ns into that lump against
0.311 ns into the routed wire. The model is pessimistic there. A buffer kept at every ``bin_*`` pin would
remove it; the layout was not run again for it in this release.

Not checked
===========

* The hand-off check above fails on the ``bin_*`` ports of A0 and the 120 MHz grade (pessimistic by 35.4 ps).

* Power at 120 MHz: the first recording run of ``tracking_engine_120`` ran the workload at 104 MHz and
  failed sign-off's power check. The configuration now gives the bench the 8.333 ns period, and run
  ``g120_power`` measured 121.4 mW (clock group 23.2 mW, SRAMs 50.4 mW as estimated).
* The screened grade at 120 MHz was not timed by sign-off; it is signed off at 104 MHz only.
* The SRAM views stay scaled estimates; no characterized slow or fast macro view exists in the kit.
* The synthesis estimate still reports the clock out of reach (1.87 ns); the layout closes it.
