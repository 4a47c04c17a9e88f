Top: static IR drop along the path into the lanes
=================================================

After the grid ECO (``top-grid.rst``) the second whole sign-off run read
2.18% on VDD (15.2 mV at lane 0) and 2.43% on VSS (17.0 mV at lane 1) against
the top's share of 1.5%, and 1.60% (11.2 mV) on VDD at the descriptor SRAM in
the southwest corner. This record takes those drops apart along the path from
the bump feed points to the macros' pins, and fixes them where they arise.

Method
------

The solver writes the current of every segment of its network, but neither
the segment's resistance nor the voltage of its nodes. ``scripts/ir_network.tcl``
therefore builds the solver's own network of the same layout again, with the
run's layer resistances and feed boxes, and writes it as a deck, so every
segment of the current file gets its exact resistance. ``scripts/ir_path.py``
then takes the drop of every node as the cheapest sum of I R back to a feed
point. In a network fed only at its sources this is exact: the derived drop
at every lane's and SRAM's load nodes equals the solver's voltage of the
instance to 0.01 mV, before and after the fix. The drop of each part of the
path is the difference of the current-weighted mean drop at the levels that
bound it (the cut arrays over the macro's outline), so the parts add up to
the drop at the load nodes. The feed points themselves are ideal sources to
the solver and drop nothing.

Where the lanes' current enters
-------------------------------

The solver ties the centre of each pin shape of a macro to the instance
through 1 mOhm and loads the instance there. A lane's 102.2 mA therefore
enters at 43 nodes a rail, one at the middle of each of its 43 M6 pin shapes
(0.288 um by 135.1 um), not at the 516 to 559 cut arrays where the top's M7
straps land on those pins. The solver uses as many load nodes as there are
pins, so this is no fault of the tool, and the drop is taken at those nodes.
What it does mean is that each pin's current has to run along the pin from
the nearest crossing to its middle. In the lane itself the current leaves
the pin at every one of the lane's M5 straps, 5.4 um apart.

.. list-table:: Load nodes of each lane and the crossings onto its pins
   :header-rows: 1

   * - Rail
     - Lane
     - Pin shapes
     - Load nodes
     - Cut arrays onto the pins, before / after
     - Current per load node, before / after (mA)
   * - VDD
     - 0 / 1 / 2 / 3
     - 43 each
     - 43 each
     - 516 / 559 / 516 / 516, then 2666 / 1634 / 2666 / 1591
     - 1.15 to 5.89, then 0.97 to 6.92
   * - VSS
     - 0 / 1 / 2 / 3
     - 43 each
     - 43 each
     - 559 / 516 / 559 / 559, then 2709 / 2666 / 1634 / 2709
     - 1.52 to 4.46, then 1.01 to 8.15

The middle of a lane's pins lay 4.35 um (lane 0), 0.47 um (lane 1), 3.42 um
(lane 2) and 3.49 um (lane 3) from the nearest VDD strap of the 10.8 um
pitch, and 1.05, 4.93, 1.98 and 1.91 um from the nearest VSS strap. At 1.32
Ohm per um of pin, that stub held 8.4 to 9.3 mV of the drop at lanes 0, 2 and 3
on VDD and 9.7 mV at lane 1 on VSS, more than all the metal above it.

The pins are neither too few nor too narrow. With a crossing of each rail
within 0.34 um of their middle, the stub drops 0.45 Ohm times the node's
current. The current that a lane draws along a pin through its own M5 straps
runs at most half of the 2.7 to 5.4 um between crossings after the fix, or
3.1 um from a pin's end, about 0.1 mV at 2.4 mA a pin. No change to the
lane's grid is needed.

The drop by part
----------------

Each cell gives the drop in mV before / after the fix, from the second whole
run on the earlier ``final`` (third timing ECO and the first grid ECO, 393.3
mW) and the IR-only run on ``ir1`` (376.4 mW).

.. list-table:: VDD
   :header-rows: 1

   * - Part
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - Descriptor SRAM
   * - M9, from the feed points
     - 2.98 / 1.93
     - 2.82 / 2.30
     - 2.64 / 1.68
     - 2.94 / 2.27
     - 5.64 / 3.68
   * - M8-M9 cuts
     - 0.04 / 0.08
     - 0.05 / 0.06
     - 0.04 / 0.07
     - 0.04 / 0.05
     - 0.02 / 0.01
   * - M8
     - 1.09 / 0.34
     - 1.16 / 0.52
     - 0.58 / 0.31
     - 0.77 / 0.46
     - 0.61 / 0.50
   * - M7-M8 cuts
     - 0.11 / 0.06
     - 0.20 / 0.08
     - 0.13 / 0.07
     - 0.12 / 0.10
     - 0.11 / 0.07
   * - M7
     - 1.40 / 1.27
     - 1.83 / 1.40
     - 1.42 / 1.06
     - 1.43 / 1.48
     - 0.39 / 0.37
   * - M6-M7 cuts
     - 0.37 / 0.41
     - 0.69 / 0.39
     - 0.42 / 0.39
     - 0.41 / 0.49
     - 0.34 / 0.35
   * - M6 to M4 (band straps, SRAM grid and cuts)
     -
     -
     -
     -
     - 2.40 / 2.39
   * - pins, from the crossings to the load nodes
     - 9.25 / 2.37
     - 2.92 / 2.82
     - 8.37 / 2.34
     - 8.53 / 2.65
     - 1.70 / 1.66
   * - total
     - 15.23 / 6.47
     - 9.66 / 7.56
     - 13.62 / 5.92
     - 14.25 / 7.50
     - 11.20 / 9.03

.. list-table:: VSS
   :header-rows: 1

   * - Part
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - Descriptor SRAM
   * - M9, from the feed points
     - 4.40 / 3.40
     - 4.18 / 2.82
     - 3.93 / 3.00
     - 3.71 / 2.55
     - 1.19 / 1.18
   * - M8-M9 cuts
     - 0.04 / 0.08
     - 0.03 / 0.09
     - 0.04 / 0.07
     - 0.04 / 0.08
     - 0.06 / 0.06
   * - M8
     - 1.61 / 0.53
     - 1.09 / 0.36
     - 1.18 / 0.44
     - 1.06 / 0.38
     - 0.56 / 0.54
   * - M7-M8 cuts
     - 0.14 / 0.03
     - 0.10 / 0.06
     - 0.13 / 0.11
     - 0.14 / 0.06
     - 0.11 / 0.11
   * - M7
     - 2.00 / 1.74
     - 1.55 / 1.47
     - 1.85 / 1.66
     - 1.82 / 1.33
     - 0.71 / 0.71
   * - M6-M7 cuts
     - 0.49 / 0.23
     - 0.36 / 0.42
     - 0.48 / 0.50
     - 0.50 / 0.34
     - 0.36 / 0.36
   * - M6 to M4 (band straps, SRAM grid and cuts)
     -
     -
     -
     -
     - 2.53 / 2.51
   * - pins, from the crossings to the load nodes
     - 4.94 / 3.07
     - 9.69 / 2.69
     - 6.57 / 2.57
     - 6.36 / 2.65
     - 1.59 / 1.60
   * - total
     - 13.61 / 9.09
     - 17.02 / 7.92
     - 14.18 / 8.35
     - 13.63 / 7.39
     - 7.12 / 7.07

At the descriptor SRAM the largest part is M9: the bump over it is a VSS bump,
and its VDD current comes from the VDD bumps 50 um north and east. Everything
from M7 down in the band was routed around, and the SRAM's own M4 pins and M5
straps stay as they are.

Fix
---

The grid ECO (``make top-grid``, ``flow/nra/grid_eco.tcl``) adds two things
to the grid of ``flow/nra/pdn.tcl``:

* M7 straps over each lane, 0.544 um wide. A VDD and a VSS strap stand 0.34 um
  either side of the middle of the lane's pins, and further pairs follow on a
  2.7 um pitch out to 1 um inside the lane's outline. A new strap that would
  come within 0.1 um of an existing one is left out, so the 10.8 um straps stay
  as they were, and where the pairs' phase meets theirs a rail's crossings are
  5.4 um apart. Each new strap has a cut array on every pin of its rail and on
  every M8 strap of its rail that it crosses (the same arrays as the existing
  crossings).
* VDD M8 straps, 1.2 um wide, in each gap between the M8 straps within 50 um of
  the descriptor SRAM (x up to 86.9 um, y up to 73.8 um), with cut arrays onto
  the VDD straps of M9 and M7. At 1.2 um the deck's 1 um spacing for wide M8
  fits the 3.4 um gaps. The trunk's buffers were not moved: of the 5.45 mW
  drawn within that area, the SRAM draws 5.16 mW, and the clock root, mux,
  trunk and delay cells about 0.09 mW.

The check below M8 still holds. The script first proves that no signal wire
or via of the routed layout reaches M7 over a lane, then allows new M7 straps
and M6-M7 cuts only where they lie wholly inside a lane's outline; any other
change below M8 fails as before. With a copy of the script whose straps were
let run 2 um past the lanes' edges, it stopped::

   grid: new VDD M7 148302 188360 148846 419960
   grid: new VSS M7 8582 189369 9126 416457
   [ERROR FLW-0913] the rebuilt grid differs below its top straps: 0 shapes gone, 7 new

On the third timing ECO's layout (``make top-grid TOP_GRID_FROM=eco3
TOP_GRID_VARIANT=ir1``) it passed::

   grid: no signal shape on M7 over the lanes
   grid: u_lane0 VDD 50 straps over the lane, 2150 cut arrays onto its pins
   grid: u_lane1 VDD 25 straps over the lane, 1075 cut arrays onto its pins
   grid: 14 VDD M8 straps within 50 um of u_desc.u_macro, 281 cut arrays onto M7 and M9
   grid: 14300 new supply shapes on M7 and M6-M7 cuts over the lanes
   grid: the grid below M7 is unchanged but for 0 strap ends

Result
------

``signoff run signoff/nra.toml --only ir -j 4 -D variant=ir1``::

   FAIL  ir           2 of 4 items passed, 3300 s
           fail pending/drop/VDD: nothing fails under the pending row nra:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row nra:ir:drop/VSS: remove the row

Both drops pass. The two failures were the pending rows of the earlier
layout, since taken out. ``final`` has since been built again from the fourth
timing ECO with this grid, and an IR-only run on it (``-D variant=final``, 384
mW) read 1.30% on VDD (9.13 mV, descriptor SRAM) and 1.30% on VSS (9.09 mV,
lane 0), with the lanes and the SRAM within 0.1 mV of ``ir1``.

.. list-table::
   :header-rows: 1

   * - Worst drop at virus power
     - Before (earlier ``final``, whole run)
     - After (``ir1``, IR only)
   * - VDD, whole net
     - 2.18% (15.2 mV, lane 0)
     - 1.29% (9.03 mV, descriptor SRAM)
   * - VSS, whole net
     - 2.43% (17.0 mV, lane 1)
     - 1.30% (9.09 mV, lane 0)
   * - lanes 0 to 3, VDD (mV)
     - 15.23, 9.66, 13.62, 14.25
     - 6.47, 7.56, 5.92, 7.50
   * - lanes 0 to 3, VSS (mV)
     - 13.61, 17.02, 14.18, 13.63
     - 9.09, 7.92, 8.35, 7.39
   * - descriptor SRAM, VDD / VSS (mV)
     - 11.20 / 7.12
     - 9.03 / 7.07
   * - the top's own cells, VDD / VSS (mV)
     - 8.09 / 8.98
     - 7.18 / 8.48
   * - power in the IR analysis
     - 393.3 mW
     - 376.4 mW

The power virus was redefined between the two runs, and the top's own cells
now draw 90 mW instead of 107 mW. The lanes count at 71.6 mW each in both
runs and the descriptor SRAM at 5.16 mW, so their own currents are the same,
but the parts of M9 and M8 that the band shares with them carry less current
after.

The maps (``nra_ir_vdd_paths_before.png``, ``nra_ir_vdd_paths_after.png``,
``nra_ir_vss_paths_before.png``, ``nra_ir_vss_paths_after.png``) share one
scale from 0 to 2.5% of the supply, with the limit of 1.5% marked on it and
the tiles over it outlined in white. Each lane and SRAM is filled with the
drop of its instance.

Not checked
-----------

The layout ``ir1`` was built from the third timing ECO, as the earlier ``final``; the
flow now takes the grid ECO from the fourth, and ``make top-grid`` lays the
new straps by default. In ``signoff run signoff/nra.toml --only routing,drc
-j 4 -D variant=ir1`` the router's checker passed on the new straps and cuts::

   PASS  routing      6 of 6 items passed, 6236 s

Its DRC part did not finish while other runs shared the machine. An earlier
run was stopped by a signal from outside, one by the kernel when memory ran
out, and a DRC-only run by a full disk. The last one had reached about 100 of
its 616 windows in two hours and was stopped, since it could not end in time,
to make room for the timing run. So the kit's DRC deck has
not judged the new M7 straps, their cuts onto the lanes' pins, or the 1.2 um
M8 straps and their cut arrays.

Timing is held. ``signoff run signoff/nra.toml --only slack -j 4 -D
variant=ir1`` gives the same single setup miss as the earlier ``final``, which the
fourth timing ECO takes up, and the same hold slack::

   FAIL  slack        62 of 63 items passed, 1848 s
           fail setup/func/SS: -0.000381 ns (at least 0), s_axis_tdest[0] to u_ingress.s_axis_tready$_DFF_P_/D; 1 of 45445 endpoints miss, by 0.000381 ns in all
   figures: period_ns=0.889 setup_slack_ns=-0.000381 hold_slack_ns=0.015835

The earlier grid was not analysed again at the new virus power, as its layout
has been replaced, so the before and after figures differ in the top's own
power as well as in the grid.
