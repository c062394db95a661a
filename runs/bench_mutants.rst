==========================================
Bench under Verilator, mutants and coverage
==========================================

The ``overrun`` run passed in the four-state simulator and failed under the sign-off command's Verilator
build at cycle 10198:

.. code-block:: text

   %Error: tracking_engine_tb.sv:133: Assertion failed in tracking_engine_tb.fail: cycle 10198: head 5:
   tuning word 8fd93207, model 8fd92f4a (line 5)

Tracing head 5 in both simulators showed the bench at fault, not the RTL. At cycle 9979 the bench pushed the
expected hop word into ``due_cycle[5]`` and at 9981 the hold's release word, and the queue still held one
entry. The hop entry was lost, so the next ordinary hop was taken for the release, the bench closed its
hold early and drove a second set of four ignored bins. A three-line module reproduced it: two
``push_back`` calls into ``q[h]`` of ``longint q[3][$]`` leave one entry in Verilator 5.046, and a dynamic
array of queues keeps both. The per-head queues of the bench (due words, their kinds, hold starts and ends)
are now dynamic arrays sized at the start, and all twelve runs pass in both simulators.

The first mutant run caught 23 of 30 mutants over all modules (76.7% against 85%) and 17 of 20 in control
logic. Each survivor got a check that the bench lacked: every line sum is read back at the end of the
tables, banks, servo and config_guard runs, tables clears and sets ``RUN`` before a sweep ends and adds a
phase where every head's weight accesses meet prefetches, every start reads ``HEAD_RUNNING`` back, and the
overrun run ends with every head overrunning.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - before
     - after
   * - bench runs passing under Verilator
     - 11 of 12
     - 12 of 12 (7.6 s of simulation)
   * - mutants, all modules
     - 23 of 30 (76.7%)
     - 28 of 30 (93.3%) in the whole sign-off run
   * - mutants, control logic
     - 17 of 20
     - 19 of 20 (95%)
   * - coverage, lines and branches
     - not run
     - 99.2% and 97.4%, no exclusion

Three survivors are left in the whole sign-off run, two in the
solver and one deferral in a weight RAM, each with the reason given in the record "First whole sign-off:
PASS", where no input that the specification allows reaches them. None of the three is proved. The
uncovered lines are listed in the record "First whole sign-off: PASS".

Internal assertions for the three survivors
===========================================

Each of the three survivors rests on a condition that no allowed input breaks. These conditions are now
checked on the RTL by tb/tracking_engine_assertions.sv, whose checkers are bound into every instance of
``servo_solver`` and ``weight_ram`` and fail with ``$error``:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - survivor
     - signals
     - assertion
   * - 20, ``servo_solver.sv`` line 338: bit 1 of the ``FETCH_WAIT`` compare in the logic of ``fetch_line``
     - ``fetch_state``, ``fetch_line``
     - ``fetch_line`` is 0 in every cycle of ``FETCH_WAIT``, the first included
   * - 29, ``servo_solver.sv`` line 710: ``!sum_tag.solve_step`` stuck at 1 in ``line_consumed``
     - ``sum_tag.valid``, ``.solve_step``, ``.second``
     - no solve step leaves the multiply pipeline with ``second`` set
   * - 95, ``weight_ram.sv`` line 44: ``defer`` stuck at 1 where the waiting access is captured
     - ``prefetch_read``, ``chain_request``
     - no prefetch in two consecutive cycles, and no chain access within two cycles of the previous one
       to the same RAM

The binds cannot go into the sign-off bench. With the first version of the file added to the bench files
of design.json, the design check failed on its rule that the bench does not reach inside the design:

.. code-block:: text

   fail bench/inside: 2 places where the bench reaches inside the design:
        tb/tracking_engine_assertions.sv:64 bind servo_solver, tb/tracking_engine_assertions.sv:75 bind weight_ram

design.json therefore lists the bench as before, and the file is read only by the project's own runs in
the four-state simulator (``make bench`` and ``make bench-plant``).

Planted violations
------------------

With ``PLANT`` defined, the file also binds a module into the bench that breaks one condition for one
cycle, chosen by ``+plant=NAME``. Registers are set and then restored, and nets are forced. tests/cases/assertion_plants.txt
lists each plant with its run and the message that must come first, and ``make bench-plant`` fails unless
every planted run fails with that message:

.. code-block:: text

   $ make bench-plant
   caught fetch_line (+test=workload, exit 1): ERROR: .../tb/tracking_engine_assertions.sv:16: fetch_line is 5 in the fetch wait state, where it must be 0
   caught solve_second (+test=registers, exit 1): ERROR: .../tb/tracking_engine_assertions.sv:24: solve step of line 2 leaves the multiply pipeline marked as a second word
   caught prefetch_pair (+test=registers, exit 1): ERROR: .../tb/tracking_engine_assertions.sv:45: prefetches in two consecutive cycles
   caught chain_pair (+test=registers, exit 1): ERROR: .../tb/tracking_engine_assertions.sv:49: chain access 2 cycles after the previous one to this weight RAM
   plants: 4 caught, 0 missed

Each planted run gave exactly one error. In a copy of the tree with the two checker binds removed, the same
command gave ``plants: 0 caught, 4 missed``, and every planted run passed the bench, so the planted states
leave nothing at the ports that the bench checks. The normal runs pass with the assertions bound in:

.. code-block:: text

   $ make bench BENCH_DIR=build/testbench_assert
   bench: 12 passed, 0 failed

The same plants were run under Verilator 5.046, built by hand with the options of the sign-off bench
check and the cell model that it writes:

.. code-block:: sh

   verilator --cc --main --exe --prefix Vbench --output-groups 3 --output-split-cfuncs 1000 --timing \
     --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
     -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= +define+PLANT --Mdir build/testbench_plant_verilator/obj \
     --top-module tracking_engine_tb -o bench --x-initial unique --x-assign unique -Itb -Imodel -Irtl \
     build/signoff/tb_assert/bench/models.sv $(python3 scripts/design_files.py files) \
     model/tracking_model_pkg.sv tb/tracking_engine_tb.sv tb/tracking_engine_assertions.sv
   make -s -C build/testbench_plant_verilator/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
   build/testbench_plant_verilator/obj/bench +verilator+seed+1 +test=workload +plant=fetch_line +period_ns=9.615

Every plant stopped its run (exit 1) at the same cycle as in the four-state simulator:

.. code-block:: text

   [195806000] %Error: tracking_engine_assertions.sv:16: Assertion failed in tracking_engine_tb.dut.solver.solver_assertions: fetch_line is 5 in the fetch wait state, where it must be 0
   [1130000] %Error: tracking_engine_assertions.sv:24: Assertion failed in tracking_engine_tb.dut.solver.solver_assertions: solve step of line 2 leaves the multiply pipeline marked as a second word
   [1139000] %Error: tracking_engine_assertions.sv:45: Assertion failed in tracking_engine_tb.dut.head[0].unit.weights.ram_assertions: prefetches in two consecutive cycles
   [1149000] %Error: tracking_engine_assertions.sv:49: Assertion failed in tracking_engine_tb.dut.head[0].unit.weights.ram_assertions: chain access 2 cycles after the previous one to this weight RAM

A first version released the forced nets without setting them back to 0. Verilator then held each net at 1
until its driver changed, and the chain plant failed one cycle early with ``1 cycles after``, so the plants
now set a forced net back to 0 before releasing it.

Mutants
-------

To see whether the assertions kill the survivors, the bench and mutants checks were run once with the
file listed in design.json, and once on the tree as it is left:

.. code-block:: sh

   signoff run signoff/tracking_engine.toml --only bench,mutants --out build/signoff/tb_assert_bound -j 3
   signoff run signoff/tracking_engine.toml --only bench,mutants --out build/signoff/tb_assert -j 3

Both gave the same verdicts, listed here for the second run:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 162 s
   PASS  mutants      2 of 2 items passed, 903 s
   note: survivor 20 (all): rtl/servo_solver.sv:338: bit 1 of a constant inverted in 'if (status_received && sweep_received) begin', in the logic of solver.fetch_line (Yosys's $eq, pin B, bit 1 of 2)
   note: survivor 29 (all): rtl/servo_solver.sv:710: '!sum_tag.solve_step' stuck at 1 in 'sum_tag.valid && !sum_tag.solve_step', in the logic of solver.line_consumed
   note: survivor 95 (control): rtl/weight_ram.sv:44: head[5].unit.weights.defer stuck at 1 as the condition of 'if (defer) begin', in the logic of head[5].unit.weights.waiting_address

Four threads were allowed, and three were given so that one stayed free for the Verilator builds. In the
first run the bench check ran all twelve runs under Verilator with the assertions bound, and all passed.
The mutants check cannot use them. It builds the bench around a flat, mutated netlist of
``tracking_engine`` (mutants/mutated.v), which holds no ``servo_solver`` or ``weight_ram`` and none of the
watched names, so the binds find no target and the mutant build holds no checker instance. The three
survivors stay. The assertions show that the bench never reaches the conditions under which they would
differ, which is why the bench cannot see them, but they prove nothing for other inputs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - before
     - after
   * - mutants, all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - mutants, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - survivors
     - 20, 29, 95
     - 20, 29, 95
   * - bench runs with the internal assertions
     - none
     - 12 of 12 (four-state simulator, and Verilator with the file listed)
   * - planted violations caught
     - none
     - 4 of 4 in both simulators

The figures before are those of the whole sign-off run, and an ``--only mutants`` run on a copy of the
unchanged tree gave the same. To see that the assertions are not vacuous, a copy of the file with
counters (not kept) was run over the twelve runs. The fetch spent 9,840 cycles in its wait, 20,992 solve
steps left the multiply pipeline, and the weight RAMs saw 30,797 prefetches, never closer than 2 cycles,
and 2,847 chain accesses, never closer than 37 cycles to the previous one on the same RAM. The registers
run has no fetch wait, solve step or prefetch.

The sign-off bench, coverage and gatesim checks do not run these assertions, and the netlist runs could
not bind them in any case, so sign-off sees none of them. The coverage and gatesim checks were not rerun,
since none of their inputs changed.
