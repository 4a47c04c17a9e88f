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

The result on the rebuilt final layout
--------------------------------------

The chain was resumed (``make signoff-top-layout``) with the new round 4,
then the grid ECO (the same 14,300 new supply shapes over the lanes as the
released layout, and the grid below M7 unchanged), and ``make signoff
SIGNOFF_FLAGS=--record`` went on to the top's whole run at ``-j 10``. That
run had not ended when this record was written. Checks that had passed in
it: lock, size, structure, bench (16 of 16), design, equiv, coverage,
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
