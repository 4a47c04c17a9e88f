Sign-off of the mended RTL
==========================

Both levels were built again from the RTL with the four mends
(``rtl-mends.rst``) by ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone, with an empty home folder and an empty build folder, on 15 cores. The
clone stood beside the locked limits, so sign-off's lock check compared them
(2 of 2 passed at both levels).

The chain started on commit 1cd7bef. Before the top's timing ECO it was
moved forward twice in the same clone, and make went on from the last step
whose inputs were unchanged:

* to c16b065, which adds only records and the open item of the top's mutant
  score to ``signoff/pending``;
* to e73c643, after the top's first whole run (below) failed in gate
  simulation and parasitics. That commit changes only ``flow/nra/eco_fix.tcl``,
  so make kept the lane, its whole run, the top's base layout and its slack
  run, and redid the top's timing ECO and its whole run.

Step times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
   * - lane synthesis, layout and routing ECO
     - 17:25
     - 3 min
   * - lane views, three corners
     - 17:28
     - under 1 min
   * - lane whole run (``-j 8``), beside the top's flow
     - 17:28
     - 38 min, SIGNOFF PASS
   * - top synthesis and layout to GDS
     - 17:29
     - 22 min
   * - top slack run on the base layout (``-j 6``)
     - 17:51
     - 14 min
   * - top timing ECO
     - 18:05
     - 9 min
   * - top timing ECO again, at e73c643
     - 18:41
     - 9 min
   * - top whole run (``-j 10``)
     - 18:51
     - 79 min, SIGNOFF OPEN (mutants)
   * - project checks (``make checks``)
     - 20:10
     - 14 min, every check passed

A second clean clone of e73c643, built with ``make lane-route lane-eco
lane-views top-route`` beside the top's whole run (23 minutes), gave the same
files as the chain by MD5: the lane's routed DEF, the views' stamp, the top's
netlist, its DEFs from 1_synth to 6_final, 6_final.v and its SPEF. The GDS
files of both levels have the same digest from ``scripts/gds_digest.py``
(top d7ea2da3dd25b051d761538ec2a59ea2, lane c6d1e9b64a13091e3357837bf77df850).

Lane
----

The lane's whole run (``signoff run signoff/nra_lane.toml -j 8 --record``)
ended in SIGNOFF PASS with 28 checks passed, the rest not applicable::

   PASS  slack        54 of 54 items passed, 611 s
   PASS  mutants      2 of 2 items passed, 1431 s
   SIGNOFF PASS nra_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
   * - cells after synthesis
     - 56,650
   * - setup, SS
     - +33.7 ps
   * - hold, FF
     - +6.6 ps
   * - clock insertion, SS
     - 201.3 ps
   * - clock skew
     - 24.4 ps
   * - mutants caught, all modules / control logic
     - 93.3% / 80.0%
   * - power at the virus
     - 69.30 mW
   * - static IR drop
     - 0.538% (3.77 mV)

Top
---

The slack run on the base layout read setup -40.4 ps (1,065 ends, almost all
``s_axis`` inputs into the ingress registers, padded with nine or ten hold
buffers each) and 23 slew pins over the limit at SS, with hold +10.9 ps. The
timing ECO took 250 hold buffers off 49 ``s_axis`` ends, repaired the slews
(12 cells) and setup, put 198 hold buffers where hold needed them and split
one clock leaf. Its estimate was setup +4.9 ps and hold +13.7 ps, with no
router violation after rerouting 4,907 nets.

The first whole run on that layout failed in gate simulation and in
parasitics::

   error run: yosys exited with 1: .../layout/final.v:242156: ERROR: Cannot add cell `\port_split_1' because a signal with the same name was already created ...
   fail SS: 1 of 87941 loaded nets have no or partial parasitics (unrouted or open?): port_split_1

``flow/nra/port_split.tcl`` names the net of each gate it copies like the
copy itself, and one of them, ``port_split_1``, survived to the final
netlist. The ECO now renames every net that bears a cell's name as its last
edit (``eco: net port_split_1 renamed port_split_1_net``), which changes no
shape. The script that made the name is not changed yet, because that would
have rebuilt the top from placement. The run was stopped and the chain went
on at e73c643.

The whole run at e73c643 (``signoff run signoff/nra.toml -j 10 --record``)
ended in SIGNOFF OPEN, every check passed but the mutant score, which stands
in ``signoff/pending`` (``rtl-mends.rst`` and ``tb/README.rst`` give the
survivors)::

   PASS  gatesim      24 of 24 items passed, 340 s
   OPEN  mutants      1 of 2 items passed, 1062 s
   PASS  parasitics   3 of 3 items passed, 1109 s
   PASS  slack        63 of 63 items passed, 1114 s
   PASS  ir           2 of 2 items passed, 3233 s
   PASS  drc          3 of 3 items passed, 4060 s
   PASS  routing      6 of 6 items passed, 4721 s
   SIGNOFF OPEN nra (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base layout (slack run)
     - Final layout (whole run)
   * - setup, SS
     - -40.4 ps (1,065 ends)
     - +3.1 ps (``s_axis_tdata[685]``)
   * - hold, FF
     - +10.9 ps
     - +13.7 ps (reset synchronizer)
   * - slew pins over the limit, SS
     - 23
     - 0
   * - cells (sign-off's count after synthesis)
     - 40,242
     - 40,242
   * - placed cells
     -
     - 84,739
   * - clock-pin slew, TT
     -
     - 45.7 ps
   * - ``clk`` port registers, mean arrival and skew at SS
     -
     - 507.0 ps, 26.4 ps (limit 44.45)
   * - power at the virus, TT
     -
     - 375.8 mW
   * - static IR drop, VDD and VSS
     -
     - 1.30% (9.10 mV, descriptor SRAM), 1.32% (9.24 mV, lane 0)
   * - router and deck violations
     -
     - 0 and 0

``tdo`` follows the falling edge of ``tck`` at its pin by 1.84 ns at SS and
0.93 ns at FF (``timing/func/SS/setup.rpt`` and ``FF``), and its sign-off
hold in shift and capture is +451 ps at FF.

The exceptions check noted that the hold false path from the TAP's start bit
to its synchronizer (``constraints/nra_crossings.sdc``) lies inside one clock
in shift and capture, where ``tck`` clocks both ends, and needs the project's
proof. ``make check-start-hold`` (``scripts/start_hold.tcl``, commit a2228b6)
times that path without the exception on these views::

   PASS: start bit to its synchronizer at FF, hold 9785.8 ps without the exception

once for each mode, because the bit is launched on the falling edge and taken
on the rising one. That check was run by hand after the chain, not within it.

Project checks
--------------

``make checks`` ended the chain on the views of both whole runs and passed
every check (20:10 to 20:24)::

   PASS: flat timing at SS, setup 3.6 ps, hold 27.6 ps
   PASS: flat timing at FF, setup 166.5 ps, hold 6.6 ps
   PASS: clock tree at SS, insertion 551.5 ps, skew across partitions 17.7 ps
   PASS: SLVT share at most 17.3% (nra), limit 28%
   PASS: virus cell power 166.85 mW, sustained workload 160.65 mW (ratio 1.039)
   PASS: scan shift of nra, 40 chains of up to 2530 flops, 0 misses
   PASS: reset X check, rtl 0 unknown of 51151, netlist 0 unknown of 51151
   PASS: BIST and TAP runs on the netlists, 6 passed, 0 failed

The lane's SLVT share is 7.8%. The scan check also shifted the lane's eight
chains of up to 2,048 flops with no miss.

Not run or not checked
----------------------

The ``--release`` runs were not made: the top's open mutant item bars them.
The base layout's second build covered the lane and the top's base, not the
slack run and timing ECO that follow it. The IR maps in ``runs/`` are of the
same grid on an earlier layout.

