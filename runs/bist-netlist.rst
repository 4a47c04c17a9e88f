Memory BIST and TAP on the final netlists
=========================================

``make check-bist`` ran the bench's ``bist``, ``bist_fault`` and
``tap_reset`` runs on the final netlists of both levels. The lane's netlist
comes from its second whole sign-off run (``lane-signoff-second.rst``) and the
top's from its run on the layout of the third timing ECO and the grid ECO
(``top-signoff-second.rst``, variant ``final``). Each run was simulated twice:
once with the lane's netlist under the top's RTL, and once with both netlists,
where the four copies of the lane and the top hold all 29 macros (six in the
lane's netlist, five in the top's). The simulator ran in four states with the
cell models that ``scripts/cell_models.py`` writes from the kit's Liberty, the
project's behavioural SRAM models, ``clk`` at 0.889 ns and ``tck`` at 20 ns.

What changed in the bench
-------------------------

Before this run, ``bist_fault`` stuck one macro type at a time in every copy
of it, and checked that the fail bits of that type were set. A status word
that reported lane 1's macros at lane 2's bits, or any other swap between
copies of one type, passed. The models now take a list of instance paths, and
the bench plants the fault by path. The first run plants it in lane 2's
second dense staging bank alone (``u_lane2.u_front.u_dense1.u_macro``) and
expects fail bit 21 and no other. Five more runs plant it in every macro whose
fail bit number has bit k set (k = 0 to 4), so that over the five runs each
fail bit must read back its own number.

Nothing checked either that the run went at one March C- operation a cycle.
Every BIST run now counts the ``clk`` cycles in which ``s_axis_tready`` stays
low, which must lie between 2,560 (ten passes over the 256-word macros) and
2,600.

Both additions were seen to fail on the RTL with a fault put in by hand, in
copies outside the repository:

.. list-table::
   :header-rows: 1

   * - RTL change
     - Bench before
     - Bench after
   * - lanes 1 and 2 swapped in the status word (``nra_bist``)
     - ``bist_fault`` passes
     - fails: ``one macro: fail bits 0x00004000, expected 0x00100000``
   * - the last March C- element left out (``mbist_collar``,
       ``LAST_ELEMENT`` 4)
     - ``bist`` and ``bist_fault`` pass
     - fails: ``ingress closed for 2313 cycles, not 2560 to 2600``

Instructions and cycle counts
-----------------------------

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Used for
   * - IDCODE
     - 0001
     - read after ``trst_n``, by instruction, with pauses, after passes
       through Capture-DR and Capture-IR, and in the first access after a
       ``trst_n`` in mid-run
   * - MBIST_CTRL
     - 0010
     - the start bit, written 0 and then 1
   * - MBIST_STATUS
     - 0011
     - 30 bits read until bit 0 (done) is 1, then compared with the planted
       faults
   * - BYPASS
     - 1111
     - one-stage bypass, also with pauses and across a core reset
   * - unlisted
     - 0110
     - selects the bypass register

Every one of the eight BIST runs in each configuration held the ingress closed
for 2,569 ``clk`` cycles (2.28 us at 889 ps). The status read first saw done
3,374 or 3,375 cycles after the start bit was written (3.0 us), the
synchronizer into ``tck`` and the status polls included, and 3,431 cycles in
``tap_reset``, whose polls wait for the TAP reset and the IDCODE read.

.. list-table::
   :header-rows: 1

   * - Run
     - BIST runs
     - Cycles in all
     - Checks
     - Result, lane netlist in RTL
     - Result, both netlists
   * - ``+test=bist``
     - 1
     - 14,108
     - 93
     - pass
     - pass
   * - ``+test=bist_fault``
     - 6
     - 24,136
     - 64
     - pass
     - pass
   * - ``+test=tap_reset``
     - 1
     - 4,367
     - 114
     - pass
     - pass

.. list-table:: Fault runs on both netlists
   :header-rows: 1

   * - Planted in
     - Macros
     - Status read
   * - lane 2, dense staging 1
     - 1
     - 0x00200001
   * - fail bit number with bit 0 set
     - 15
     - 0x2aaaaaab
   * - bit 1 set
     - 14
     - 0x0ccccccd
   * - bit 2 set
     - 14
     - 0x30f0f0f1
   * - bit 3 set
     - 14
     - 0x3f00ff01
   * - bit 4 set
     - 14
     - 0x3fff0001

Each status equals the expected one, bit 0 being done. From the log of
``bist_fault`` on both netlists::

   test bist_fault, seed 1, clk period 0.889 ns
   bist fault: planted in u_lane2.u_front.u_dense1.u_macro alone, fail bit 21
   bist one macro: done seen at cycle 4740 (started at 1365), status 0x00200001
   bist one macro: ingress closed for 2569 cycles, 1368 to 3937
   bist fault: planted in 15 macros, each whose fail bit number has bit 0 set
   bist number bit 0: done seen at cycle 8609 (started at 5235), status 0x2aaaaaab
   summary: 64 checks, 0 misses, 0 beats in, 0 lines out, 0 columns checked
   BENCH PASS

From ``bist`` and ``tap_reset``::

   tap: IDCODE after an IR pass without shifting reads 0x1a55e001
   bist clean: done seen at cycle 12231 (started at 8857), status 0x00000001
   bist clean: ingress closed for 2569 cycles, 8860 to 11429
   summary: 93 checks, 0 misses, 445 beats in, 57 lines out, 4 columns checked

   tap reset: trst_n asserted at cycle 1326 with tck stopped
   tap: IDCODE in the first access after trst_n reads 0x1a55e001
   bist after trst_n: done seen at cycle 4099 (started at 668), status 0x00000001
   summary: 114 checks, 0 misses, 63 beats in, 98 lines out, 5 columns checked

The script closed with
``PASS: BIST and TAP runs on the netlists, 6 passed, 0 failed``. The same
three runs also pass on the RTL in both simulators.

What was not run
----------------

The netlists ran without cell or wire delays. The simulation shows that the
logic runs March C- at one operation a ``clk`` cycle and reports at the right
bits. Whether the BIST paths meet 889 ps rests on static timing, and both
levels' sign-off runs met setup on them (the top's one failing end is the
register of ``s_axis_tready``). The SRAMs are the project's behavioural models, and the
only fault planted is a stuck-at-1 on bit 0 of word 3. Stuck-at-0, coupling
and address faults were not planted, although March C- covers them. The new
bench has not yet been through the sign-off command's bench, gate simulation
and mutant checks, which will run it in their next whole run. Scan was held
off (``test_mode`` 0) in every run.
