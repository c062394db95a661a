======================
Placement at HEADS = 6
======================

Runs of the layout flow from the HEADS = 6 netlist (88,695 cells from synthesis) to timing-driven
placement and global routing on met1 to met4, at ``ss_100C_1v60`` with the functional constraints, ideal
clocks and estimated wires. The SRAM timing is from the typical views, so every slack here is an
estimate.

Cause
=====

The three-row floorplan (weight RAMs north and south, table banks in a middle row) placed with WNS
+0.81 ns and TNS 0 in a 3,137.66 x 1,578.80 um die, but global routing overflowed in 60% of the die.
Routing the same placement again without the clock net gave 58%, so the unbuilt clock was not the cause.
The router's resource table showed a shortage over the whole die and not a hot spot:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            339768        400752          117.95%            18 /  0 / 151302
   met2            433845        423321           97.57%             0 / 22 / 54504
   met3            454937        427783           94.03%            17 /  0 / 84875
   met4            435217        326538           75.03%             0 /  9 / 20426
   Total          1663767       1578394           94.87%            35 / 31 / 311107

Routed with unlimited capacity, the same nets needed 1,335,881 tracks, 80% of what the die offers, and
the detours of the real route added 18% to that. The SRAMs block met1 to met4 (capacity 0 in both
directions over every macro), so only the area outside them carries signals. Of the 8.4 m of
half-perimeter wire, 65% lay in nets longer than 200 um: 2.66 m inside single heads, whose logic was
stretched over 146 um bands and the gap beside each RAM, and 1.57 m inside the shared unit, which was
split between the banks of the middle row. Of the 20,000 worst gcells, about 2,000 lay over macros,
where the router had pushed wires across the RAMs of heads 1 and 3 and the snapshot bank 1 for want of
room beside them. The power rails and straps take about 4% of met1 and met4, and the router had already
moved met3 and met4 wires off their tracks to find room.

Fix
===

The macros were moved into two rows along the north and south core edges, with the pseudo-inverse banks
over a shared slot in the middle of one band, and the logic in that band. Five runs settled the details:

* Run 1 held each head to a region of the band at 55% of the global outline. Overflow fell to 25% of
  the die, all in the head regions, because the band itself was at 62% after repair.
* Run 2 sized the band at 45%, which cut the overflow to 9%. The rest lay in a pocket between the
  west core edge and the first south RAM, where the RAM's left-edge pins and cells met.
* Run 3 gave every macro a blocked gap on its west side, where its port 0 has the left-edge pins:
  10% of the die, but only 0.4 tracks over in a crowded gcell.
* Run 4, with the solver held to the shared slot, stopped in placement with the rows outside the
  regions 170% full: a region with cells is closed to all other cells, so nothing else fitted.
* Run 5 left room at the band's ends for the bridge and the stream. The row gaps were still full of
  port and repair buffers, because no other free rows were left near their pins.

The head regions were the last cause: being closed, they left the clock tree, repair and port buffers
only the row gaps and the shared slot. The heads' areas are now kept as empty regions, for the RAM
positions and the density budget, and placement is free in the band. That routed with no overflow even
at 45%, so the band was set back to 55% for the final run, which also routes.

.. code-block:: text

   worst slack max 1.18
   tns max 0.00
   worst slack min 0.15
   standard cells 1257562 um2, utilization 44.7% (target 55%)
   utilization 0.4471 worst_head_density 0.5459

In the final run, 1,068 gcell edges are over the capacity that the layer adjustments leave, by 1,105
tracks, and every one of them still has free tracks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - three rows
     - two rows, free placement
   * - die (mm2)
     - 4.954
     - 5.471
   * - WNS, setup (ns)
     - +0.81
     - +1.18
   * - TNS, setup (ns)
     - 0
     - 0
   * - utilization at placement start
     - 55% (sizing target)
     - 44.7% (54.2% in the band)
   * - densest head area
     - not measured
     - 54.6%
   * - global route usage, all nets
     - 92.5%
     - 57.1%
   * - die over capacity, edges short of tracks
     - 60%, 110,295
     - none
   * - global route wire (m)
     - 14.05
     - 10.05

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - run
     - band density
     - die (mm2)
     - global route
   * - 1, closed head regions
     - 55% of the core
     - 5.399
     - 25% of the die over, 4,771 edges short
   * - 2, band at 45%
     - 45%
     - 5.932
     - 9%, 4,158 edges
   * - 3, gap west of every macro
     - 45%
     - 5.940
     - 10%, 836 edges
   * - 4, solver held to its slot
     - 45%
     - 5.940
     - stopped in placement
   * - 5, room at the band's ends
     - 45%
     - 6.015
     - 5%, 1,283 edges
   * - trial, free placement
     - 45%
     - 6.015
     - no overflow, usage 50.7%
   * - final, free placement
     - 55%
     - 5.471
     - no overflow, usage 57.1%

Tie cells
=========

The routing runs that followed showed one net that tied the unused port 1 address pins of all ten
macros, 115 pins across the die. Placement now gives every tied pin its own tie cell. With that the
placement gives WNS +0.51 ns, TNS 0 and no global route overflow, and the picture in the floorplan
reference is of this placement. The outline, macro positions and head areas are unchanged.

Not checked
===========

Placement does not hold the heads to their areas. In the trial, between 13% (head 4, whose logic took
the shared slot next to its RAM) and 93% (head 5) of a head's cells lay within 20 um of its area, so
the head areas are a budget and not a fence. Only HEADS = 6 was run.
