=====================================
Tracking engine design review
=====================================

The plan was reviewed in two rounds by readers who had only the requirements and the plan, and who reported only the faults that they could show with a concrete case. Release 1.1's power changes were reviewed the same way, with their RTL as well.
Findings R1 to R11 come from the first round and S1 to S5 from the second. T1 to T4 come from the review of release 1.1's clock gates, the tied port 1 clock and the new clock tree settings, U1 to U5 from the review of the plan for the 120 MHz grade of release 1.2, and V1 to V5 from the review of the plan for release 1.3, the integrator limit made as a functional ECO on release 1.2's routed database. The fixes are in "Tracking engine specification", and those that show at the ports also in "Tracking engine interface".

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Ten heads end their sweeps together with 20-bin dwells. The servo rewrites head 5's line 0 center about 250 cycles into the next sweep, so offsets 0 to 9 use the old center and 10 to 63 the new one, and the split depends on the service slot.
     - serious
     - The servo writes ``NEXT``, and ``WORKING`` is loaded from it only at the sweep boundary, so the error of sweep k steers sweep k + 2. Host writes to line state are refused while the head runs or is pending.
     - bench runs workload and servo
   * - R2
     - A line is disabled after a sweep with slope sum S. Its bank keeps S, and every second sweep adds KI x e(S) to the integrator until it wraps.
     - serious
     - A visited bit per line and bank is set by the line's first dwell and cleared at the bank swap. An unvisited line keeps ``INTEGRATOR`` and ``NEXT``, and its deviation is ``NEXT`` less ``NOMINAL``.
     - bench run servo
   * - R3
     - The sink stalls past a sweep and head 3's record stays unsent while the next one is written. A read and a write of one address on two macro ports give undefined data or a beat from two sweeps.
     - serious
     - Each macro uses one port behind a fixed-priority arbiter. The shared unit waits while the stream reads a record, and the stream does not take a record that is being written.
     - bench run stall
   * - R4
     - ``presetn`` clears the held address and data 8 ns after a write request rises, and the ``clk`` side then writes 0 to address 0. In the mirror case ``rst_n`` clears the read data after the acknowledge, and the read completes without error with reset data.
     - serious
     - The held address, write data and read data have no reset, so an access cut by either reset takes full effect or none, as stated for each point of the handshake.
     - bench runs reset_core and reset_apb
   * - R5
     - The engine is stopped after a sweep end and head 9's pseudo-inverse words are rewritten during its solve, which then mixes eleven new words with nine old. The term "active bank" meant either the commanded bank or the bank in use.
     - serious
     - The engine counts as running until no head is running or pending and the shared unit is idle. Until then writes to the bank in use, or to the bank named by a pending change, are refused. A status bit shows the bank in use.
     - bench run banks
   * - R6
     - With 1.3 mm2 of cells, 55% was reached only by counting the pin strips and the pockets beside the table banks and leaving out the halos. The head regions came to 72 to 78%.
     - serious
     - The outline is derived with the halos counted and a density budget for each head region. If no arrangement routes at 55%, the outline that routes and its utilization are recorded against the target.
     - utilization script, global route without overflow
   * - R7
     - A macro turned a quarter turn has its met4 supply bars parallel to the horizontal met5 straps, which then land on a 1.74 um bar only by chance. Every macro fails the supply and IR checks.
     - serious
     - The macros keep their drawn orientation or its mirror image in three rows, so every met5 strap crosses the supply bars.
     - floorplan check, sign-off macros, grid and ir checks
   * - R8
     - The 530-cycle service figure assumed a multiplier that never waits. Serving the heads one after the other pays the ring round trip and the pipeline drain for each head, 902 to 1,012 cycles at eleven heads, and the overrun rule rested on the low figure.
     - serious
     - The next head's reads are issued during the current head's service, so the round trip is paid once in a busy period. A simulation of the shared units gave the last beat 648 cycles after the update request at ``HEADS`` = 11.
     - bench run workload (``FIGURE solve_cycles``)
   * - R9
     - With count 255 and weight -128 on all 64 offsets, the 32-bit line sums wrap on dwells of 1,029 bins, and the slope sum changes sign, so the servo steers away from the line.
     - minor
     - Dwell and line sums saturate and set a sticky flag, and the integrator saturates. The longest dwell without saturation is stated (1,028 bins).
     - bench run saturation
   * - R10
     - No macro edge holds the clock and control pins of both ports, so any orientation leaves one port's pins facing the die edge.
     - minor
     - Only port 0 is used, and each row is oriented so that the port 0 edge faces its band.
     - floorplan check, routing
   * - R11
     - IR drop was to be judged at the typical corner, while the targets hold at ss, 1.60 V, 100 C.
     - minor
     - IR drop is judged at ss_100C_1v60 with 5 mW per SRAM, which is 48 mV of drop and 3.13 mA a macro. The corner is in the locked limits.
     - sign-off ir check at ss_100C_1v60
   * - S1
     - The snapshot banks exchange while a record waits for a stalled sink. The stream then sends an older record as new, or mixes two sweeps in one beat.
     - serious
     - Each pending record keeps the number of its bank, and the stream reads that bank whatever exchanges follow.
     - bench runs banks and stall
   * - S2
     - After ``presetn`` alone, a new APB read receives the reply of the cancelled read that is still on the chain.
     - serious
     - The ``clk`` side finishes and discards an access that it had taken, and takes no new request until then.
     - bench run reset_apb
   * - S3
     - With requests going out and replies coming back, a far head's reply meets a near head's, or the reply of a weight RAM read that waited behind a prefetch.
     - serious
     - One ring carries requests and replies in the same direction, and every node replies a fixed 6 cycles after the request passes it.
     - bench runs tables and workload
   * - S4
     - ``rst_n`` falls just before a clock edge, and the asynchronous reset changes an SRAM's chip select or address inside the macro's window, which corrupts the access.
     - serious
     - Every register that drives a macro input is reset synchronously, two cycles after ``rst_n`` falls, and the reset's minimum length covers this delay. Zero-delay simulation cannot show the fault.
     - macro input check for the structure, bench run reset_core for the behaviour
   * - S5
     - The line enables, offset count, start or step change on a running head. The counts of one line are then paired with the prefetched weights of another.
     - serious
     - These writes are refused with an error while the head runs or is pending.
     - bench run config_guard
   * - T1
     - The cell area falls from 1,259,792 to 1,201,748 um2 once the center words need no load multiplexer (1,191,722 um2 in the final netlist), and the outline, derived from it at 55%, shrinks from 1,518.96 to 1,486.32 um of height (1,480.88 um in the final netlist). The documents still gave the release 1.0 outline, and the topmost met5 strap pair that the IR-drop feed points named was gone.
     - serious
     - The outline stays derived at 55% (4.830 mm2, within the 4.96 mm2 goal), the feed points are written again from the final layout, and the floorplan, specification, integration manual and README give the new outline. The width, the pin sides and the pin order are unchanged, and the hand-off LEF is the reference for the new pin positions.
     - own floorplan check, sign-off goals and ir checks, hand-off LEF check
   * - T2
     - The eight ``WORKING`` words of a head load on the same condition, start or sweep boundary, so their eight clock gates are copies of one another, and each gate's clock pin toggles every cycle.
     - minor
     - None. The seven extra gates a head cost about 0.1 mW for the block, against the 155 mW target, and a gate a line keeps each gated net to the 32 registers of one word.
     - sign-off power check
   * - T3
     - The documents named clock gates that do not exist: the table banks' read data registers load through an enable, not behind a gate, and the sizing text still named the load enables of the center words.
     - minor
     - The specification and the floorplan document name the gates as the RTL has them: 52 a head, 335 in the block, 20,648 registers behind them.
     - review of the text against the netlist
   * - T4
     - In shift mode ``scan_en`` opens every macro clock gate, while the macro inputs come from registers that shift. A scan load therefore writes the weight RAMs and the table banks at random, as it did in release 1.0, where the macros were clocked every cycle, but the specification now said that a macro sees a clock edge only for an access.
     - minor
     - Release 1.2: each macro wrapper holds ``csb0`` high while ``scan_en`` is high or the core reset is asserted, and the tester leaves shift with ``rst_n`` low, so a scan load leaves the weights and tables as they were. Capture cycles may still access the macros. (Release 1.1 only stated that a scan load overwrites every SRAM.)
     - scan load simulation on the scanned netlist (fails on release 1.1's, 1,594 of 4,096 words changed)
   * - U1
     - A macro derate made from the library's corner ratios would be above 0.90 early at ss and below 1.10 late at ff, which is a derate that helps, so the constraints would fail sign-off's rule for views that are typical only.
     - serious
     - The macros keep 0.90 and 1.10. Each corner times them against a Liberty view scaled from the typical one by the standard cells' delay ratio to that corner (``scripts/sram_liberty.sh``), and macro paths stay estimates.
     - sign-off sdc and slack checks of all three configurations, the run record's ratios and macro path slacks
   * - U2
     - The worst path at 120 MHz lies inside head 3's ring node, from ``request_out`` to the reply stage (a register read), not between a head and the shared unit. A register on one direction of the ring only would let replies meet.
     - serious
     - The register read is split over two of the node's six cycles: the index is registered with the request and the read select follows in the next cycle. The ring, its slots and ``NODE_DELAY`` are unchanged.
     - bench run workload (all heads end their sweeps together, service time, replies in their slots), the run record's path list
   * - U3
     - Placement is timed with ideal clocks, and an earlier layout lost about 1.2 ns from placement to routed sign-off, so a layout judged at placement can end short after routing.
     - serious
     - Layouts are judged after the clock tree with propagated clocks and the 5% derates, and routed only within about 5% of the period there.
     - the run record's timing of each layout after the tree and at sign-off, with the loss measured on release 1.1
   * - U4
     - A repeater register on the tuning word route would move ``tune_strobe`` from t + 4 to t + 5 after ``bin_last`` while the head accepts bins from its first tuning word, so the interface would be wrong although the bench limit of 6 cycles passes.
     - serious
     - No register is added on the tuning word route in this release, and the interface is unchanged at the ports.
     - bench figure hop_cycles (4 cycles)
   * - U5
     - A guard on ``scan_en`` alone lets the shifted state select and write a macro on the first edge after ``scan_en`` falls.
     - serious
     - The guard also holds the macros deselected while the core reset is asserted, and the exit from shift is made under reset (see T4).
     - scan load simulation, which also fails with a guard on ``scan_en`` alone
   * - V1
     - Editing rtl/, tb/ and the constraints in place changes the inputs whose content the synthesis and placement stages hash, so a clean build would synthesize and place A0 anew: not release 1.2's database, and nothing left to compare the ECO's start with.
     - serious
     - The frozen design's files stay at release 1.2. The RTL, test and model changes are patches in eco/rev2/, applied by make to a copy under the build folder, and the ECO stage first checks the rebuilt release 1.2 DEF against a committed checksum. Revision 2 has its own configurations with the locked limits and a frozen table.
     - release run of 417e36a (checksum matched, lock check with tb/ and model/ unchanged, frozen check of revision 2 against release 1.2)
   * - V2
     - Own checks, hand-off, screened ECO and the 120 MHz configuration read release 1.2's synthesis and layout folders, so they would pass on the old netlist, and the equivalence checks would compare a netlist holding the limit with release 1.2's synthesis.
     - serious
     - Revision 2's synthesis and layout live in a build folder of their own, which every own check, the hand-off views and the three shipping configurations read. The screened ECO starts from that database and copies that synthesis.
     - gate-level bench of the new tests on revision 2's netlists, own check logs naming revision 2's files, equivalence checks of the three shipping configurations
   * - V3
     - The extra bench of the resets in test mode checks ``ENGINE_INFO`` with revision ``8'h01`` too. A patch of tb/ alone leaves it failing on revision 2.
     - serious
     - The test patch covers every bench that sign-off or make runs (tb/, tests/bench/, tests/scan_load/). No check is removed, and each changed line is listed with its reason in the run record.
     - extra bench on the patched RTL and on revision 2's netlists, the run record's list of changed test lines
   * - V4
     - A new register hung on the nearest clock leaf can land below one of the shared unit's clock gates (``line_bank``, ``result_bank``), whose leaves lie among the servo's registers, and would then capture only when that line's gate opens.
     - serious
     - The ECO stage walks each new register's own clock from its port through buffers and inverters only, so a leaf below a clock gate is never a candidate, and it adds at most three sinks to a leaf, giving each leaf's slew.
     - equivalence checks (clock source of every register), gate-level bench of the limit tests, sign-off clocks check
   * - V5
     - A clamp and a clearing write of ``ENGINE_FLAGS`` in the same cycle cannot be placed from the ports, because the write crosses the bridge's synchronizer and the clamp's cycle follows the servo pipeline.
     - serious
     - The rule is a bound assertion on the RTL, seen to fire on a planted fault. Port-level tests cover the flag's set, its clear after a service has ended and a second set. On the netlists only equivalence covers the rule.
     - assertion plant run, RTL bench with the assertion bound, run record
