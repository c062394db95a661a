===================================
Outline at 55% starting utilization
===================================

The specification's outline is the one that 55% starting utilization gives, at most 4,960,000 um2 of
die. The layout of the run "First whole sign-off: PASS" was 5.471 mm2 at 44.7%, with the loss in the
north row's five gaps of 83.72 um and in the two end strips of 100 um. This run is the first
arrangement tried against the new limit, on the same netlist (HEADS = 6, RTL of commit 2c36f13), from
commit 16d78cb.

Arrangement
===========

Three changes remove the loss outside the band, each taken from the data flow:

* Port 0's side pins alternate between the west and east edge along a row (R0 and MY in the north row,
  MX and R180 in the south), so two macros share each gap and the others abut at their halos. A row of
  five macros needs three gaps instead of five.
* The north and south pins alternate between met2 and met4 at 0.92 um, each layer at its 1.84 um pin
  pitch, so a gap for two heads' 66 tuning pins is 70.84 um.
* The core height comes from the area at 55%, rounded down to whole rows, and the end strips from the
  pass-through stages that they hold (30.36 um), no longer from a band density.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - earlier layout
     - this run
   * - die
     - 3,447.70 x 1,586.96 um, 5.471 mm2
     - 3,261.86 x 1,518.96 um, 4.955 mm2
   * - aspect
     - 2.17
     - 2.15
   * - utilization at placement start
     - 44.7%
     - 54.8%
   * - cells over the band
     - 54.2%
     - 59.8%
   * - worst head region
     - 54.6%
     - 61.3% (budget 62%)
   * - placed WNS, ss_100C_1v60, ideal clocks
     - +0.87 ns
     - +1.37 ns
   * - global route after the tree: die above 100% of what detailed routing can fill
     - 4.6%, tightest 117%
     - 14.6%, tightest 121%
   * - global route: edges over the adjusted capacity
     - 6,273 (7,142 tracks), all with free tracks
     - 12,292 (13,606 tracks), all with free tracks
   * - detailed routing markers
     - 0
     - 0 (about one minute)
   * - setup and hold after routing, extracted
     - see "Timing of the routed layout closed at sign-off"
     - +0.17 ns and +0.02 ns, +0.14 ns hold after the repair on routed wires

The congestion sits where it sat before, along the line where the north and south head areas meet and
in the west heads, and the nets in the busiest gcells are the heads' line-state sums and their selects,
not the pins or the pass-through. The gaps carry two heads' tuning pins each, and the gap mouths are not
among the busiest gcells.

.. image:: ../doc/layout_placed.png
   :width: 100%

Sign-off
========

``signoff run signoff/tracking_engine.toml --only slack,clocks,electrical,routing,antenna,macros,grid,placement,ir,power``
on the routed layout of this run gave 10 of 10 checks passed::

    figures: die_area_um2=4.9546e+06 core_area_um2=4.8495e+06 cell_area_um2=1.4185e+06 wire_length_um=7.7483e+06
    power_mw=195.71 period_ns=9.615 setup_slack_ns=0.38144 hold_slack_ns=0.13907

The IR drop at ss_100C_1v60 is 12.8 mV on VPWR and 13.2 mV on VGND (0.83%, against 3%), fed at the ends
of the met5 straps, whose feed points ``make power-sources`` wrote again for the new outline. Setup at
the slow corner is 0.12 ns lower than on the earlier layout (+0.503 ns), hold at the fast corner 8 ps
higher.

The floorplan check now fails when utilization lies more than half a point from 55% on either side. It
failed on the earlier layout's placement (``FAIL utilization 44.8% against 55%``) and passes on this
one. It also allows the orientations MY and R180, which keep the supply bars vertical.

The rest of the layout checks ran in a second run, ``--only size,equiv,rtl,structure,crossings,drc,lvs,corners,parasitics,sdc,constrained,exceptions``,
and all 12 passed: DRC with no marker (4,906 s on a loaded machine), LVS clean with the SRAMs as the kit's
black boxes, equivalence of the routed netlist, and the constraint checks with 133,440 timed endpoints.
The bench, coverage, mutants, gate-level runs, goals and record were left for the whole run from a clean
checkout. A run ``--only placement --record`` wrote the new die, core and cell areas into runs/signoff.csv.

Since the goal is met with the first arrangement, no second or third arrangement was run.
