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
