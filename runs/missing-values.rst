Valid leaves without values: mend, layout and sign-off
======================================================

A lane stopped the whole block when valid leaves waited for values that could
not come. The defect was reproduced in simulation of the RTL at d07aacb, mended
at its cause (commit a6952fc), tested by a new bench run (3949917), and both
levels were laid out and signed off again from the mended RTL.

Cause
-----

The crossbar stage of a lane holds a vector until dense staging shows the
words that its valid leaves take, or until the value side's END has arrived.
Behind a waiting vector the tile buffer's writer bank fills, then the lane's
two-entry level queue, and the dispatcher holds the lane's next LEVELS beat at
the head of the one ingress. The END that would settle the missing values
stands behind that beat, so ``s_axis_tready`` stayed 0 until a core reset.
This happened with no values at all, with values sent after later LEVELS beats,
and also within the producer rules: a sparse column whose first beat has three
valid leaves keeps their three values in the value repacker's carry, short of a
staging word, and 39 following beats of null leaves filled the level path.

Mend
----

Once the level queue is full, a later LEVELS beat or END has reached the lane,
so under the producer rules every value that the waiting vector can take has
arrived. With staging and the value queue empty, dense staging now loads the
repacker's carried values (zero above them) into the window as a provisional
word, and a zero word as the high word when the vector needs one. A
provisional word is dropped again once the vector is taken, because later
values may still complete it, and reads from staging wait while one is held.
A provisional word that the vector passes is counted as owed, and staging
skips that many words as they arrive, so each later value still goes to its
own leaf. A vector that takes a zero from a provisional word sets error bit 2.
The level queue gained a ``full`` output, the repacker shows its carry, and the
crossbar stage reports when it takes a vector. Interface, Errors, has a row for
values sent late or never, against the producer rules.

Bench results
-------------

The run ``missing_values`` (chained as ``+test=errors+surplus+missing_values``)
sends each case with a clean column on another lane behind it:

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of d07aacb
     - Mended RTL
   * - 5,120 valid leaves, no values, at 8, 16 and 32 bits
     - ``MISS cycle 3020: missing values at 8 bits: not finished after 3000
       cycles``, lane at 2,432 pairs with ``s_axis_tready`` 0, the same at 16
       and 32 bits
     - pass, every leaf 0, error bits 0100
   * - 2,688 valid leaves at 32 bits, values after the 21st LEVELS beat
     - ``MISS cycle 12089: late values at 32 bits: not finished after 3000
       cycles``
     - pass, 768 value entries read 0, error bits 0100
   * - sparse column within the producer rules, at 8, 16 and 32 bits
     - ``MISS cycle 15112: sparse values at 8 bits: not finished after 3000
       cycles``, the same at 16 and 32 bits
     - pass, every line as the model gives it, error bits 0

All twelve sign-off lines print BENCH PASS on the mended RTL, in Verilator and
(``missing_values`` alone) in the four-state simulator. The throughput figures
did not change: ``pairs_per_cycle`` 30.12, ``pairs_per_cycle_after_release``
29.35, ``virus_pairs_per_cycle`` 30.76, ``short_lists_pairs_per_cycle`` 9.19,
``stall_drain_cycles`` 53.

Layout and sign-off
-------------------

Both levels were laid out anew from the mended RTL by ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone beside the locked limits, with an
empty home folder, on 15 cores. The build folder was a link to a folder under
``/var/cache`` that still held 34 files of an earlier session's project checks
and one lane picture. Every stage of the chain was built anew, because each of
its inputs in the fresh clone was newer. The lane's flow was started ahead of
the rest from commit a6952fc (the mended RTL and the bench line), and ``make
signoff`` went on from commit d372572, which adds only documents. The chain
then moved forward as below, and make kept every step whose inputs had not
changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Start
     - Time
   * - lane synthesis, layout, routing ECO and views
     - a6952fc
     - 21:50
     - 5 min
   * - lane whole run (``-j 8``), beside the top's flow
     - d372572
     - 21:55
     - 36 min, SIGNOFF PASS
   * - top synthesis and layout to GDS
     - d372572
     - 21:55
     - 18 min
   * - top slack run on the base layout (``-j 6``)
     - d372572
     - 22:13
     - 13 min
   * - top timing ECO
     - d372572
     - 22:26
     - 7 min
   * - top whole runs (``-j 10``), stopped to take in new bench cases and the
       empty ``signoff/pending``
     - d372572 to 816bee9
     - 22:33
     - 27 min in all
   * - top whole run (``-j 10``)
     - 816bee9
     - 23:01
     - stopped after 60 min, clocks failed (below)
   * - lane whole run again (``-j 6``, own folder)
     - 2d3befb
     - 00:03
     - 62 min, SIGNOFF PASS
   * - top timing ECO with a clock delay step of three buffers
     - 2d3befb
     - 23:55
     - 7 min
   * - top whole run (``-j 10``)
     - 2d3befb
     - 00:03
     - 83 min, SIGNOFF PASS
   * - project checks (``make checks``)
     - 2d3befb
     - 01:26
     - flat timing at SS failed (below)
   * - top timing ECO with one clock delay buffer
     - 0bed755
     - 01:28
     - 6 min
   * - top whole run (``-j 10``, own folder)
     - 0bed755
     - 01:37
     - 80 min, SIGNOFF PASS
   * - project checks on that run's views
     - 0bed755
     - 02:18
     - 16 min, every check passed

Port skew at the top
--------------------

The first whole run on the new top failed one item of the clocks check::

   fail port_skew/func/SS/clk: 0.057793 ns (at most 0.04445), u_egress.m_axis_tuser[15]$_DFF_P_/CLK at 0.4651, mean 0.5229; 44 of 2423 port registers over

The 44 registers of ``m_axis_tuser``, ``m_axis_tid`` and ``m_axis_tdest`` sit
behind the egress meta clock gate, whose branch the tree builder balanced
coarsely. They were as early in the base layout's slack run (0.4656 ns at SS
against 0.507 ns for the output data registers), so the timing ECO had not
moved them. The ECO gained a step that finds the registers taking or driving a
stream port through buffers alone (2,356 of them), measures their clock
arrival on the sign-off wires, and puts buffers in series behind the clock
gate of any group that lies more than 30 ps before the mean. The gate's
enable timing does not move.

The first version aimed at the mean with 15 ps a buffer and put in three. On
sign-off's wires each took 31 ps, so the registers went from 57.8 ps before
the mean to about 35 ps after it. The whole run passed (port skew 43.5 ps,
now at ``m_axis_tlast``, which lies on another branch), but the project's flat
timing, which counts the output budget from the mean of every register,
lanes included, missed by 17.6 ps at SS::

   FAIL: flat timing at SS, setup -17.6 ps, hold 16.6 ps

on ``m_axis_tdest[7]``, its one failing end. The step now adds only the
buffers that bring a group inside 30 ps of the mean, at 31 ps a buffer, which
is one buffer here (commit 0bed755)::

   eco: 1 buffers behind u_egress.u_meta_gate.u_icg, whose 44 early port registers lie 35.6 ps before the mean

The ECO's own timer puts the group 35.6 ps early where sign-off reads 57.8 ps,
so the step's threshold is loose by about 20 ps; with one buffer the group
lands 27 ps before sign-off's mean. The worst port register is now
``m_axis_tlast``, on the register tap's branch, 43.4 ps before the mean against
the limit of 44.45 ps, which leaves 1.1 ps.

Lane
----

The lane's whole run passed at d372572 (``-j 8``) and again at 2d3befb in a
folder of its own (``-j 6``), which adds the bench cases that came later::

   PASS  mutants      2 of 2 items passed, 1805 s
   SIGNOFF PASS nra_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
   * - cells after synthesis (sign-off's count)
     - 56,243
   * - placed cells
     - 70,013
   * - setup, SS
     - +46.8 ps (``vec_slot_mask[1]`` to the back end's spare data)
   * - hold, FF
     - +7.7 ps
   * - power at the virus, TT
     - 69.73 mW
   * - static IR drop, VDD and VSS
     - 0.490% (3.43 mV), 0.473% (3.31 mV)
   * - mutants, all and control draws
     - 28 of 30, 17 of 20 (27 of 30 at d372572)
   * - coverage through lane 0
     - 1,661 of 1,663 lines, 499 of 500 branches
   * - router and deck violations
     - 0 and 0

Top
---

The top's whole run on the layout with one clock delay buffer (``signoff run
signoff/nra.toml -j 10 --record --out build/signoff/nra_b``, commit 0bed755)::

   PASS  gatesim      24 of 24 items passed, 347 s
   PASS  mutants      2 of 2 items passed, 1115 s
   PASS  slack        63 of 63 items passed, 1342 s
   PASS  clocks       18 of 18 items passed, 3092 s
   PASS  ir           2 of 2 items passed, 3235 s
   PASS  drc          3 of 3 items passed, 3923 s
   PASS  routing      6 of 6 items passed, 4799 s
   SIGNOFF PASS nra: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base layout (slack run)
     - Three delay buffers (2d3befb)
     - One delay buffer (0bed755)
   * - setup, SS
     - -44.7 ps (829 ends)
     - +3.9 ps (``s_axis_tdata[751]``)
     - +3.8 ps (``s_axis_tdata[751]``)
   * - hold, FF
     - +6.8 ps
     - +13.2 ps (scan path in the ingress)
     - +13.3 ps (scan path in the ingress)
   * - slew pins over the limit, SS
     - 23
     - 0
     - 0
   * - ``clk`` port registers, worst distance from the mean at SS
     -
     - 43.5 ps (``m_axis_tlast``)
     - 43.4 ps (``m_axis_tlast``; the delayed group 27 ps before the mean)
   * - clock-pin slew, TT
     -
     - 39.8 ps
     - 39.8 ps
   * - power at the virus, TT
     -
     - 375.5 mW
     - 375.5 mW
   * - static IR drop, VDD and VSS
     -
     - 1.32% (9.24 mV), 1.36% (9.52 mV)
     - 1.32% (9.24 mV), 1.36% (9.52 mV)
   * - mutants, all and control draws
     -
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - router and deck violations
     -
     - 0 and 0
     - 0 and 0

Project checks
--------------

``make checks`` on the views of the 2d3befb runs failed only in flat timing at
SS (above). On the views of the 0bed755 run, with ``CHECK_TOP_NETLIST`` and
``CHECK_TOP_SPEF_*`` pointed at its folder, every check passed::

   PASS: flat timing at SS, setup 14.7 ps, hold 16.6 ps
   PASS: flat timing at FF, setup 167.8 ps, hold 7.8 ps
   PASS: start bit to its synchronizer at FF, hold 9810.2 ps without the exception
   PASS: clock tree at SS, insertion 563.6 ps, skew across partitions 32.9 ps
   PASS: SLVT share at most 15.6% (nra), limit 28%
   PASS: virus cell power 166.30 mW, sustained workload 160.59 mW (ratio 1.036)
   PASS: scan shift of nra, 40 chains of up to 2530 flops, 0 misses
   PASS: reset X check, rtl 0 unknown of 51151, netlist 0 unknown of 51151
   PASS: BIST and TAP runs on the netlists, 6 passed, 0 failed
   PASS: every check passed (check-flat check-start-hold check-clock check-slvt check-power check-scan check-reset check-bist)

The scan check also shifted the lane's eight chains of up to 2,053 flops with
no miss. The lane's SLVT share is 11.5% (8,053 of 70,013 cells).

A run of ``.ci/run`` in a clean clone of commit 0bed755, with an empty home
folder, ended with every check passed in 945 s (15.8 minutes), beside the
top's whole run.

Not run or not checked
----------------------

The last top whole run and its checks ran outside ``make signoff``, in
folders of their own, so ``make signoff`` was not run in one piece from one
commit, and no ``--release`` run was made. The base layouts were not built a
second time to compare digests. The IR maps in ``runs/`` are of the same grid
on an earlier layout. The ECO's clock delay step judges a group's lateness by
its own timer, which read the egress group 35.6 ps early where sign-off read
57.8 ps.
