Mutants at the top
==================

The sign-off mutant check at the top caught 25 of the 30 mutants drawn over
all modules in the second whole sign-off run (``top-signoff-second.rst``),
one short of its bar of 26. Of the five survivors, four change nothing that
the ports can show. Their reasons stand in the testbench README, section
"Mutants that no test catches". The fifth, in the dispatcher, compares
``START_SEND_PHASE`` as 10 instead of 8 in ``beat_take_next``. The ingress
then no longer predicts that a START leaves, and ``s_axis_tready`` returns
one cycle later after every START. No check failed, because the interface
specification gave no time for a START.

The specification now gives it, under "Rates": ``s_axis_tready`` is 0 in the
eight cycles after a START is accepted, while the descriptor is read, and 1
in the ninth when the START's lane has room, which it always has once every
column started on it has sent its summary. Every run follows ``s_axis_tready``
through each START, and checks the ninth cycle where the lane is idle. The
mutant now fails 11 of the 12 runs at their first START, and only
``bist_fault`` sends none::

   MISS cycle 53: s_axis_tready 0 9 cycles after the START on idle lane 0

The mutant in ``nra_lane`` (``front_done == 4'hf`` stuck at 1 in lane 2) can
not be reached from the ports. All four lanes take the BIST start in the same
cycle and their collars run sequences of fixed length, so the other lanes'
done bits, which the top also waits for, rise in the same cycle as lane 2's
would without the mutant. In its place the specification now gives the length
of a run at the ports, exactly 2,569 cycles of ``s_axis_tready`` at 0, and
says when done shows at the TAP. Every BIST run checks both.

Each new check was seen to fail once, on a copy of the RTL outside the
repository, and all twelve runs pass on the RTL.

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Runs that fail
     - First miss
   * - the sign-off mutant of ``beat_take_next``
     - every run but ``bist_fault``
     - ``s_axis_tready 0 9 cycles after the START on idle lane 0``
   * - ``START_SEND_PHASE`` set to 7
     - every run but ``bist_fault``
     - ``s_axis_tready 1 8 cycles after the START on lane 0``
   * - ``front_done == 4'hf`` replaced by 1 in the lane's source, so in all
       four lanes
     - ``bist``, ``bist_fault``, ``tap_reset``
     - ``clean: ingress closed for 2565 cycles, not 2569``
   * - done to the TAP held at 0
     - ``bist``, ``bist_fault``, ``tap_reset``
     - ``clean: no done in a status read begun 15 cycles after s_axis_tready
       rose``
   * - done to the TAP raised for the whole run
     - ``bist``, ``bist_fault``
     - ``clean: done read while s_axis_tready is 0``

The earlier window of 2,560 to 2,600 cycles passed the third change.

.. list-table::
   :header-rows: 1

   * - Mutants
     - Before
     - After
     - Bar
   * - drawn over all modules
     - 25 of 30
     - 26 of 30
     - 26
   * - in control logic
     - 19 of 20
     - 19 of 20
     - 14

Both runs used the same draw and seed. The run after the change
(``--only mutants``, four jobs, 862 s) reported::

   note: survivor 2 (all): rtl/top/nra_egress.sv:321: u_egress.candidate_meta[45] inverted ...
   note: survivor 7 (all): rtl/lane/lane_b_values.sv:149: ... g_lane[10].u_gate.enable
   note: survivor 18 (all): rtl/lane/lane_f_context.sv:37: ... start_allowed ...
   note: survivor 23 (all): rtl/lane/nra_lane.sv:208: 'front_done == 4'hf' stuck at 1 ...
   note: survivor 100 (control): rtl/top/nra_dispatch.sv:126: ... desc_read

Its only failure was the pending row of the mutant score, under which nothing
failed any more. The row was removed, and the check then passed::

   PASS  mutants      2 of 2 items passed, 888 s

What stays unchecked: the reasons for the four survivors are arguments from
the RTL, not proofs that the project runs. The sign-off check's own proofs
did not settle them either.
