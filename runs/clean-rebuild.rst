Rebuild from a clean checkout
=============================

``make signoff SIGNOFF_FLAGS=--record`` was started in a fresh clone of
commit 1ec9d4d, with an empty home folder and an empty build folder, on a
machine whose earlier builds were gone. The clone stood beside the locked
limits, so that sign-off's lock check compared them (2 of 2 passed). The
tool versions were those of ``tools/README.rst``.

Two faults of make signoff
--------------------------

The chain stopped twice on faults of its own, which were fixed and the chain
resumed in the same clone (a fast-forward that changed only the files named):

* ``scripts/signoff_step.py`` took one file after ``--after``, so the second
  input was read as the command, and the lane's whole run did not start
  (``FileNotFoundError: 'design.json'``). ``--after`` now takes several
  files (commit cb054ae). The lane's run was then started as the make step
  ``signoff-lane-run``.
* Under make signoff's ``-j2``, the stock flow's ``do-finish do-gds`` ran side
  by side, and the GDS merge read the final DEF before it was written
  (``Unable to open file: .../6_final.def``). Each call of the stock flow now
  runs its steps in order (``-j1``; commit 52ab9f1). The top's chain was
  then resumed with ``make signoff-top-layout``.

Neither fix changes a layout: the lane's layout, the top's synthesis, its
base layout and the first three ECO rounds are those of the flow as
committed at 1ec9d4d.

Times
-----

On this machine (15 cores), with the lane's whole run beside the top's chain:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - lane: synthesis to GDS, routing ECO, views of three corners
     - 7 min
   * - top: synthesis
     - 1 min
   * - top: base layout to GDS (detailed route 30 min)
     - 42 min
   * - each slack and electrical run between ECO rounds (``-j 6``)
     - 28 to 34 min
   * - each timing ECO round to GDS
     - 15 to 21 min
   * - lane: whole sign-off run (``-j 6``)
     - 2 h 29 min

The chain to the top's final layout thus takes about four and a half hours
before the top's whole run (3 h 23 min at ``-j 8`` for the release) and the
project's own checks: longer than the six hours that one working session
allows for a run that must land.

The lane: the same layout, SIGNOFF PASS
---------------------------------------

::

   signoff run signoff/nra_lane.toml -j 6 --record --out build/signoff/nra_lane
   SIGNOFF PASS nra_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(``record`` is not applicable in a run that writes the record.) Every one of
the lane's 21 figures that the run wrote to ``runs/signoff.csv`` equals the
figure of the release run (commit 1659236), among them setup +0.029123 ns,
hold +0.007543 ns, power 68.8757 mW, cell area 11,429.5 um2 and wire length
655,258 um; the drop was 0.483% on VDD and mutants 93.3%. The lane rebuilds
exactly from the repository.

The top: a different layout
---------------------------

The top's synthesis gave 39,825 cells (the release record: 39,787), and the
chain went its own way from there. The slack and electrical runs between
the rounds (``signoff run signoff/nra.toml --only slack,electrical -j 6
-D variant=V``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, func, SS
     - Hold (worst)
     - Slew over 0.32 ns (SS)
   * - base
     - -24.8 ps, 6 ends
     - +2.0 ps
     - 18 pins, worst 0.329 ns
   * - round 1 (``eco``)
     - -56.2 ps, 13 ends
     - +13.8 ps
     - 16 pins, worst 0.324 ns
   * - round 2 (``eco2``)
     - -56.6 ps, 15 ends
     - +14.0 ps
     - 16 pins, worst 0.324 ns
   * - round 3 (``eco3``)
     - -58.5 ps, 6 ends
     - +13.6 ps
     - 17 pins, worst 0.326 ns

The base's figure is not comparable: its clock trunk's nets bore the names of
their buffers, so their extracted wires could not be read (round 1 renames
them, ``top-eco.rst``). In the earlier build, from which the released layout came, the rounds
ended at -4.3 ps (round 2) and -3.7 ps (round 3) on the ingress, so the
rebuilt top is not the layout that was signed off, and the released
layouts can't be rebuilt from the repository as they were.

The setup miss
~~~~~~~~~~~~~~

Every round's worst path runs from ``m_axis_tready`` into the enable of the
egress output clock gates::

   m_axis_tready (in)                 694.6 139.0   port, east edge
   rebuffer106197..106196 (4 x INV)   691.8 -> 550.0
   input21 (BUFx6f)                   518.1 109.6
   remap124951 (NOR2x2)               517.8 107.5
   remap124952 (OR2x6)                517.5 107.2
   rebuffer117194, 117193 (2 x INV)   562.8, 608.6
   _58552_ (INVx8) ...                653.9 106.7
   u_egress.g_output[2].u_gate.u_icg  666.4 145.0   ENA, slack -56.6 ps

The port and the four clock gates lie within 30 um of each other at the east
edge, but the port buffer and the two gates of the enable were placed 175 um
west, beside the gathers that the port's other branch feeds, so that the
late signal runs there and back: 220 ps from the port to the enable.
The port's input delay is timed from a gather register whose clock comes
180 ps after the clock gates' (port budgets follow the tree), which leaves
the enable about 170 ps. The ECO rounds' setup repair found no move
(``repair_timing`` in round 2: 0 cells changed at -29.1 ps in its own
reading), since every cell on the path is already of the fastest threshold
and strong.

The slews over the limit
~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen are the scan-enable pins of the gathers' clock gates on one
``test_mode`` net (a BUFx4 driving 29 pins, 0.323 ns), one a long net
(0.326 ns). The rounds' own estimates read them under the limit.

The fix, in the fourth round
----------------------------

``flow/nra/eco_fix.tcl`` (make top-fix), on the sign-off run's constraints and
extracted wires, now also:

* takes out the detour of a late port branch: for a setup miss from an input
  port, the path's cells that lie more than 40 um outside the box of its two
  ends are the detour. If they are repeaters, then gates that drive nothing
  else, then an even number of inverters back, and each side input of the
  gates keeps 100 ps of slack, the first gate is fed from the last repeater
  of the right sense near the port, the gates go beside the first cell after
  the detour, and the inverters back are bypassed and removed. In the rebuilt
  top: ``eco: detour on m_axis_tready to u_egress.g_output[2].u_gate.u_icg/ENA:
  2 gates to 653.9 106.7 from rebuffer106198, 2 repeaters bypassed``. The
  side inputs had +326 ps and +190 ps.
* repairs the slews that sign-off reads within 5% of the limit
  (``repair_design`` on the extracted wires): 4 cells added.

A trial of the detour step alone on round 2's layout rerouted its 7 nets with
no violations.

The first final layout
----------------------

The chain was resumed (``make signoff-top-layout``) with the new round 4,
then the grid ECO (the same 14,300 new supply shapes over the lanes as the
released layout, and the grid below M7 unchanged), and ``make signoff
SIGNOFF_FLAGS=--record`` went on to the top's whole run at ``-j 10``. That
run was stopped before it ended. Checks that had passed in it: lock, size, structure, bench (16 of 16), design, equiv, coverage,
placement, crossings, rtl, gatesim (24 of 24), grid, mutants, parasitics,
corners, power (each lane counted at the 68.88 mW of the lane's own run).
Two had failed::

   FAIL  slack        62 of 63 items passed, 2504 s
           fail setup/func/SS: -0.001341 ns (at least 0), m_axis_tready to g_gather[2].u_gather.slot_hold[0]$_DFFE_PP_/D; 1 of 45445 endpoints miss, by 0.001341 ns in all
   FAIL  electrical   16 of 19 items passed, 2471 s

Its timing reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 3 (``eco3``)
     - Final (fourth round and grid ECO)
   * - setup, func, SS
     - -58.5 ps, 6 ends (egress clock gates)
     - -1.3 ps, 1 end: ``m_axis_tready`` to
       ``g_gather[2].u_gather.slot_hold[0]``; next +4.0 ps
   * - egress clock gates' enable
     - -58.5 ps
     - above +6.6 ps (not among the five worst)
   * - hold, func, FF
     - +13.6 ps
     - +13.6 ps
   * - slew over 0.32 ns, SS
     - 17 pins, worst 0.326 ns
     - 16 pins, worst 0.3232 ns: the ``test_mode`` net to the gathers'
       clock gates

Two misses remain on the rebuilt top, so it does not pass:

* setup -1.3 ps on the port's other branch, which runs from the port buffer
  by the gathers through a weak inverter (``rebuffer106635``, INVx1) and five
  gates to ``slot_hold[0]``. The round has no setup repair on the extracted
  wires; sizing that inverter would cover it.
* the 16 scan-enable pins. The round's slew repair found 9 violations in its
  own reading and mended them (7 cells resized, 4 buffers), among them the
  long net, but not the ``test_mode`` net. The functional constraints that
  the round reads hold ``test_mode`` at 0 by case analysis
  (``set_case_analysis 0 [get_ports {test_mode}]``), and the repair most
  likely passes over a net held constant, while sign-off still judges its
  slew; this cause was not checked.

The fourth round as committed now does both: it
lifts the case analysis on ``test_mode`` and ``scan_en`` for the slew
repair, and repairs setup within 5 ps on the sign-off run's wires. It was run
once on the rebuilt round 3, outside make (variant ``eco4b``): in its own
reading the slew repair mended 11 violations (9 cells resized, 6 buffers),
and the worst end went from -0.0571 ns at the round's start, before the
detour step, to +0.0052 ns after the setup repair (5 cells given a faster
threshold); 38 nets were rerouted with no violations. Sign-off has not judged that layout, and the grid ECO and the
whole run on it were not run.

The revised fourth round, judged
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` was started again in the same clone
after a fast-forward to commit 3dc2691, which changed the fourth round's
script and records. Make kept every step whose inputs had not changed: the
lane's layout and whole run, the top's synthesis, base layout, the first three
rounds and their slack runs. Round 4 ran again on round 3 (18:00 to 18:20,
GDS included), as in the trial, and the grid ECO and the top's whole run
followed. That whole run was stopped when a slack and electrical run on
round 4 (``signoff run signoff/nra.toml --only slack,electrical -j 4
-D variant=eco4``, beside it) ended::

   PASS  slack        63 of 63 items passed, 1817 s
   FAIL  electrical   16 of 19 items passed, 1812 s
           fail slew/func/SS: 1 pins over; worst rebuffer108604/A 0.334 ns (at most 0.32)
   figures: period_ns=0.889 setup_slack_ns=0.001863 hold_slack_ns=0.012651

The round's own fixes held: setup +1.9 ps (``m_axis_tready`` to
``g_gather[2].u_gather.slot_hold[0]``), the clock gates' enable and the 16
scan-enable pins within their limits, hold +12.7 ps. The new slew is on a net
that the round did not edit: ``net108595``, from ``rebuffer108603`` to
``rebuffer108604`` (both INVx4, 108 um apart, master and place as in round 3).
Its wire in round 3 ran along y = 156 to 158.5 um, mostly on M5, 121 um in
all; in round 4 it runs up to y = 187.7 um and back, 186 um in all (lengths
summed from the routed DEFs). The router's repairs around the
38 rerouted nets rip up and reroute neighbouring wires, and only the next
extraction shows what that did to them.

A fifth round
-------------

``make signoff`` now runs the fourth round's script a second time, as round 5
(``top-fix TOP_FIX_FROM=eco4 TOP_FIX_VARIANT=eco5``), on a slack run of
round 4, and the grid ECO takes round 5 (commit d8da609). The slack run above
was moved into that step's folder (``build/signoff/nra_eco4_slack``), and make
kept it rather than run it again at ``-j 6``. Round 5, in its own reading on
round 4's extracted wires::

   worst slack max 0.0028
   eco: 0 detours taken out
   [INFO RSZ-0034] Found 2 slew violations.
   eco: slew repair added 1 cells          (1 resized, 1 buffer)
   [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
   worst slack max 0.0086
   eco: 0 hold buffers taken out:
   eco: 0 clock leaves split
   eco: rerouting 7 nets
   eco: 0 router violations after, 0 rerouted nets without wire

A slack and electrical run on round 5 (``-D variant=eco5``, ``-j 4``, beside
the whole run) passed both::

   PASS  electrical   19 of 19 items passed, 1929 s
   PASS  slack        63 of 63 items passed, 1934 s
   figures: period_ns=0.889 setup_slack_ns=0.006569 hold_slack_ns=0.013372

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 3
     - Round 4
     - Round 5
   * - setup, func, SS
     - -58.5 ps
     - +1.9 ps
     - +6.6 ps
   * - hold (worst: shift, FF)
     - +13.6 ps
     - +12.7 ps
     - +13.4 ps
   * - slew over 0.32 ns, SS
     - 17 pins
     - 1 pin, 0.334 ns
     - none

The whole runs: SIGNOFF PASS at both levels
-------------------------------------------

After round 5 and the grid ECO (19:02 to 19:18), make went on to the top's
whole run, and kept the lane's, which had passed on the same layout and
inputs::

   signoff run signoff/nra_lane.toml -j 6 --record --out build/signoff/nra_lane
   SIGNOFF PASS nra_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/nra.toml -j 10 --record --out build/signoff/nra
   PASS  slack        63 of 63 items passed, 2810 s
   PASS  electrical   19 of 19 items passed, 2779 s
   PASS  ir           2 of 2 items passed, 7679 s
   PASS  lvs          7 of 7 items passed, 9351 s
   PASS  drc          3 of 3 items passed, 11018 s
   PASS  routing      6 of 6 items passed, 12313 s
   SIGNOFF PASS nra: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run took 3 h 25 min at ``-j 10`` (for 22 minutes of it, CI ran
beside it). Every other check passed too: lock, size, structure, bench (16 of
16), design, equiv, placement, coverage, crossings, rtl, gatesim (24 of 24),
grid, mutants, power, macros, parasitics, corners, exceptions, clocks,
constrained, sdc, levels, goals. The top's figures, which it wrote to
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Rebuilt top
     - Release 1.0
   * - setup, worst (func, SS)
     - +6.5 ps, ``m_axis_tready`` to ``g_gather[2].u_gather.slot_hold[0]``
     - +31.3 ps
   * - hold, worst (shift, FF)
     - +12.6 ps, ``m_axis_tready`` to ``u_egress.m_axis_tlast``
     - +13.3 ps
   * - slew, worst (SS)
     - 0.3045 ns, ``tdo_hold_2142331/Y`` (limit 0.32)
     -
   * - clock-pin slew (TT)
     - 41.5 ps
     - 44.5 ps
   * - port skew, ``clk`` (SS)
     - 34.9 ps (limit 44.45)
     - 23.2 ps
   * - power at the virus (TT)
     - 372.9 mW, each lane counted at its own run's 68.88 mW
     - 383.7 mW, lanes at 71.56 mW
   * - IR drop
     - VDD 1.30% (9.1 mV, descriptor SRAM), VSS 1.25% (8.74 mV, lane 0)
     - 1.30%, 1.30%
   * - mutants
     - 26 of 30 (86.7%), control 19 of 20
     - 26 of 30
   * - cells (synthesis), cell area, wire
     - 39,816, 13,057 um2, 2,844,500 um
     - 39,787, 12,840 um2, 2,860,970 um

The top now counts each lane at the 68.88 mW that the lane draws at the
final virus, so the earlier open item on the lanes' power (counted at
71.56 mW) is closed in this run.

Caveats, as run:

* The chain did not run in one piece from one commit. It was started on
  commit 1ec9d4d and resumed in the same clone after fast-forwards to
  52ab9f1, d782b58, 3dc2691 and d8da609, each time from the last step whose
  inputs were unchanged (make's dates on files, and the sign-off steps'
  reports newer than their layouts).
* The slack run on round 4 was run by hand (``-j 4``,
  ``--out build/signoff/nra_eco4_check``) and moved into the folder of the
  make step that round 5 reads (``build/signoff/nra_eco4_slack``), which
  make then kept instead of running it at ``-j 6``.
* Both whole runs were run without ``--release``.

The project's own checks
------------------------

``make checks``, the last step of make signoff, on the views of these runs:

::

   PASS: flat timing at SS, setup 10.9 ps, hold 26.1 ps
   PASS: flat timing at FF, setup 160.5 ps, hold 7.5 ps
   clock: insertion 542.7 ps (limit 595), skew across partitions 15.5 ps (limit 100)
   PASS: clock tree at SS, insertion 542.7 ps, skew across partitions 15.5 ps
   slvt: nra_lane 69447 cells (L 11964, R 52833, SL 4650), SLVT 6.7%
   slvt: nra 82475 cells (L 7042, R 62427, SL 13006), SLVT 15.8%
   PASS: SLVT share at most 15.8% (nra), limit 28%
   PASS: virus cell power 163.87 mW, sustained workload 158.12 mW (ratio 1.036)
   PASS: scan shift of nra_lane, 8 chains of up to 2048 flops, 0 misses
   PASS: scan shift of nra, 40 chains of up to 2530 flops, 0 misses
   PASS: reset X check, rtl 0 unknown of 28360, netlist 0 unknown of 28360
   PASS: BIST and TAP runs on the netlists, 6 passed, 0 failed
   PASS: every check passed (check-flat check-clock check-slvt check-power check-scan check-reset check-bist)

With that, ``make signoff`` ended without error at 23:20, about four hours and
twenty minutes after it was last started.

Times
~~~~~

Round 4 to GDS 20 minutes, its slack run 30 minutes (``-j 4``), round 5 to
GDS 14 minutes, the grid ECO with its GDS 2 minutes, the top's whole run
3 h 25 min. From an empty build folder the chain would thus take about nine
and a half hours.
