Static IR drop
==============

The block is supplied at 0.70 V through VDD and VSS bumps over its whole area.
The current runs down the top's grid (M9 to M7) to the four lanes' M6 supply
pins and to the top's cells in the band, then down each lane's grid to its
cells. Static drop is signed off separately at each level. The top's analysis
feeds the bump points at an ideal supply and loads each lane at its pins, and
the lane's analysis feeds its own pins at an ideal supply.

The specification allows 3% per rail at 1.25 times virus power. Sign-off
analyses the drop at virus power, and static drop is linear in current, so the
limit there is 2.4%. Because the two levels add along a path from a bump to a
lane cell, it is shared out as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Share at virus power
     - At 0.70 V
   * - top (``nra``)
     - bump feed points to the lanes' pins and to the top's cells and SRAMs
     - 1.5%
     - 10.5 mV
   * - lane (``nra_lane``)
     - the lane's M6 pins to its cells and SRAMs
     - 0.9%
     - 6.3 mV

Power grid
----------

Bumps
~~~~~

The bumps stand on a 50 um grid, and VDD and VSS alternate along each column
and across each row, so every column carries both rails.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - columns
     - x = 22.3 + 50i um, i = 0 to 13
   * - rows
     - y = 16.6 + 50j um, j = 0 to 8
   * - rail
     - VSS where i + j is even, VDD elsewhere (63 bumps a rail)
   * - pad
     - 16 um, landing on every M9 strap of its rail that lies wholly under it
       (two or three)
   * - feed points in sign-off
     - on each of those straps, at the pad's centre and 6 um either side
       (447 for VDD, 432 for VSS)

``scripts/bump_sources.py`` writes the feed points into the ``[power]`` table
of ``signoff/nra.toml``. Run it again if you move the bumps or the M9 straps.

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each rail (um)
     - Where
   * - M9
     - north-south
     - 1.8, VSS and VDD in turn on a 3 um pitch
     - 6.0
     - whole block, each rail 30% of the layer
   * - M8
     - east-west
     - 1.6
     - 10.0
     - whole block
   * - M8 by the descriptor SRAM
     - east-west
     - 1.2, VDD only
     - one in each gap between the 1.6 um straps
     - within 50 um of the descriptor SRAM (14 straps)
   * - M7
     - north-south
     - 0.544
     - 10.8
     - the band, between the lanes and north of them
   * - M7 over the lanes
     - north-south
     - 0.544
     - a VDD and a VSS strap 0.34 um either side of the middle of the lane's
       pins, then pairs on 2.7 um out to 1 um inside the lane, and one strap
       more at each edge that lands on M8 only
     - over each lane only
   * - M5, M6
     - north-south, east-west
     - 0.12, 0.288
     - 5.4
     - the band, as in the lane
   * - M5 over SRAMs
     - north-south
     - 0.12
     - 2.7
     - across each SRAM's M4 supply pins
   * - M1, M2
     - along the rows
     - 0.018
     - every row
     - the band

.. list-table::
   :header-rows: 1

   * - Connection
     - Cut arrays
   * - M8 to M9
     - at every crossing, cuts on a 0.114 um pitch (the deck's V8 spacing)
   * - M7 to M8
     - at every crossing, the grid generator's default array
   * - M7 to the lanes' M6 pins and to the band's M6
     - at every crossing, cuts on a 0.08 um pitch (the deck's V6 spacing),
       2,150 arrays onto each lane's pins of one rail
   * - M5 to M6, M2 to M5, M1 to M2, M4 to M5 at the SRAMs
     - at every crossing, the grid generator's default arrays

The whole grid is built at the floorplan, before any signal is placed or
routed: ``flow/nra/pdn.tcl`` lays the straps and cut arrays, and
``flow/nra/desc_straps.tcl`` adds the M8 straps by the descriptor SRAM after
it.

Lane grid
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each rail (um)
     - Where
   * - M6
     - east-west
     - 0.288
     - 5.4
     - whole lane. These straps are the lane's supply pins, 43 a rail, each
       135.1 um long
   * - M5
     - north-south
     - 0.12
     - 5.4
     - whole lane
   * - M5 over SRAMs
     - north-south
     - 0.12
     - 2.7
     - across each SRAM's M4 supply pins, with a halo of 1 um, so that the
       lane's straps still reach the rails along the macro's edges
   * - M1, M2
     - along the rows
     - 0.018
     - every row
     - whole lane

Each crossing of M1 and M2, M2 and M5, M5 and M6, and M4 and M5 at the SRAMs
has the grid generator's default cut array. The grid is built by
``flow/nra_lane/pdn.tcl``.

Why each part is where it is
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's M6 pins run east-west across the whole lane, so the top's
north-south M7 can land on them anywhere above the lane. The lane keeps its M5
and M6 straps at 5.4 um because the crossbars and prefix adders draw the most
current under the busiest M5 and M6 routing, and every strap there costs them
tracks.

The top routes signals on M7, but none over a lane, since the lane grid's M7
straps fill the lanes' outlines. They cost no signal tracks that the top's
nets would otherwise take over the lanes. They stand beside the middle of each pin because the solver
loads each lane pin at its middle, so the current that reaches a pin elsewhere
must run along the thin pin to get there.

M8 spreads each bump's current across the M9 straps. M9 straps stay at 1.8 um
because the rules ask for two cuts from below at 1.805 um and wider, and the
deck bars M9 wider than 2 um. With both rails in turn every 3 um, a 16 um pad
lands on straps of its own rail wherever it stands.

The first grid had each rail's M9 straps 100 um apart, the first VDD strap
71.5 um from the west edge and the last VSS strap 73 um from the east edge, so
the current of the corners crossed up to 70 um of M8. Bumps of both rails in
every column and the M9 straps over the whole block removed that. The bump
over the descriptor SRAM in the southwest corner is a VSS bump, and its VDD
current comes from the VDD bumps 50 um north and east, which the added M8
straps bring closer.

Runs
----

Each figure below names one of these runs. You can repeat a run with its
command from the repository's root.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Command
     - Record
   * - lane virus
     - the lane's final layout (variant ``eco``)
     - ``signoff run signoff/nra_lane.toml --only power,ir --out
       build/signoff/nra_lane_virus``
     - this page
   * - lane second
     - the same layout, earlier one-depth virus
     - whole sign-off run
     - "Lane: whole sign-off, second run"
   * - top old grid
     - ``eco2``, first grid, lanes counted
     - IR-only run with the configuration of commit 944bc6b
     - "Top: power grid ECO and IR drop"
   * - top final
     - ``final``, third timing ECO and M9 grid
     - whole sign-off run, earlier one-depth virus
     - "Top: whole sign-off, second run"
   * - top ir1
     - ``ir1``, third timing ECO and the full grid ECO
     - ``signoff run signoff/nra.toml --only ir -j 4 -D variant=ir1``
     - "Top: static IR drop along the path into the lanes"
   * - top eco4 slack
     - the first layout of the fourth timing ECO
     - ``signoff run signoff/nra.toml --only slack,electrical,clocks -D
       variant=eco4``
     - commit a96c1c9, which took the setup row off the pending list
   * - checks third
     - the final layouts of the third timing ECO
     - ``make checks``
     - "Project checks on the final layouts"
   * - lane virus2
     - the lane's final layout, final virus
     - ``signoff run signoff/nra_lane.toml --only power,ir --out
       build/signoff/nra_lane_virus2``
     - "Lane: sign-off with the new bench"
   * - top final b
     - ``final``, fourth timing ECO and the full grid ECO, final virus
     - ``signoff run signoff/nra.toml --only slack,electrical,ir,routing,drc,lvs
       --out build/signoff/nra_final_b``
     - "Top: checks on the final layout"

Power virus
-----------

The power virus is the testbench run ``+test=virus``. It drives the stimulus
that the block's requirements define. Every lane runs as fast as its output
stream carries, with four depths of nesting, null and present entries
alternating, alternating value patterns and egress never stalled. The
definition leaves the list lengths, the value width, the thresholds, the
pages and the phases of the patterns and of the lanes free, to be chosen for
the most switching while every lane keeps its full rate.

The power and IR figures on this page were taken with the first virus to this
definition (commit 1e4e112). That virus drew less cell power than the
sustained workload, which the specification does not allow, and commit 1b1941c
revised its free choices. The revised virus has not yet been run through
power and IR at either level.

.. list-table::
   :header-rows: 1

   * - Choice
     - As run for this page (1e4e112)
     - Revised (1b1941c)
   * - column
     - one on each lane, 20,480 pairs
     - one on each lane, 40,960 pairs, because activity rises along a column
       as its offsets widen
   * - pages
     - full pages of 128 pairs
     - 64 pairs, each followed by one VALUES beat, so the ingress carries a
       beat in nearly every cycle
   * - nulls
     - null and present in turn at every depth and at the leaf
     - the same, with lists at the fourth depth never empty, so that a null
       and a present leaf differ in every bit of the definition level
   * - list lengths
     - present lists hold 3, 5, 7 and 11 entries, from the outermost depth in
     - the same
   * - value width
     - 16 bits, which keeps the lanes at their full rate
     - the same
   * - value pattern
     - 0x5555 and 0xAAAA in turn every eight values from the start of each
       page, pages in the phases 0, 1, 1, 0
     - the same
   * - lanes
     - neighbouring lanes in opposite phase, for values and for nulls
     - the same, and stream bases of opposite bit patterns (0x5555_0000 and
       0xAAAA_0000)
   * - rate
     - 30.19 pairs a cycle for the block, traffic from 47 to 2,468 ns (lane
       virus and top ir1 runs, final netlists)
     - 30.76 pairs a cycle on the RTL, over 5,346 cycles
   * - cell power against the sustained workload
     - 152.07 against 157.85 mW (ratio 0.963)
     - 163.97 against 157.85 mW (ratio 1.039)

The last row comes from the project's power check on the final netlists
(``make check-power``), which prices both runs over their traffic windows. The
specification's section "Power virus" gives the reason for each revised choice.
The runs "lane second" and "top final" used the earlier one-depth stimulus,
now ``+test=flat_virus``, which lies outside the definition.

Sign-off takes the power of the final netlist with extracted parasitics at TT,
averaged over the whole simulation (2,513.6 ns in the lane virus run), and
counts every SRAM as accessed every cycle. It adds the specification's access
figure of each macro (24 mW a lane, 22 mW at the top) to what the macros'
typical Liberty views give at the simulated activity (19.2 mW a lane, 15.8 mW
at the top). The SRAM rows below are therefore above the specification's
figures, and all SRAM power is an estimate.

.. list-table:: Power at TT, 0.70 V (mW)
   :header-rows: 1

   * - Level and workload
     - Cells
     - SRAMs
     - Total
     - Run
   * - lane, virus of 1e4e112
     - 24.1 (clock 6.8, sequential 9.9, combinational 7.3)
     - 43.2
     - 67.3
     - lane virus
   * - top's cells and SRAMs, virus of 1e4e112
     - 52.4
     - 37.8
     - 90.1
     - top ir1
   * - lane, one-depth virus
     - 28.5
     - 43.1
     - 71.6
     - lane second
   * - top's cells and SRAMs, one-depth virus
     - 69.3
     - 37.8
     - 107.1
     - top final
   * - whole block, sustained workload
     - 157.85
     - 92.83 (Liberty only)
     - 250.7
     - checks third (flat netlist, traffic window only)

In the lane virus run, internal power is 32.4 mW, switching 10.0 mW and
leakage 0.90 mW. These three cover the cells and the Liberty part of the SRAMs
(43.3 mW), not the 24 mW that sign-off adds.

The top's IR runs count each lane at the power recorded by its last whole run,
71.6 mW, which is 4.3 mW above the lane virus figure. In top ir1 that gives
376.4 mW in all, and in top final 393.3 mW. A lower lane current can only
lower every drop of a resistive grid fed from ideal sources, so the top's
figures at the lanes are on the safe side.

Sign-off's cell figures cannot be set against the sustained workload's,
because sign-off averages over the whole simulation and the project's power
check over the traffic window only. Use the power check for that comparison.

Drop at virus power
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Share
     - Power
     - Run
   * - top, worst node
     - 1.29% (9.03 mV, descriptor SRAM)
     - 1.30% (9.09 mV, lane 0)
     - 1.5%
     - 376.4 mW
     - top ir1
   * - top, worst lane
     - 1.08% (7.56 mV, lane 1)
     - 1.30% (9.09 mV, lane 0)
     - 1.5%
     - 376.4 mW
     - top ir1
   * - top's cells
     - 1.03% (7.18 mV)
     - 1.21% (8.48 mV)
     - 1.5%
     - 376.4 mW
     - top ir1
   * - lane, worst node
     - 0.483% (3.38 mV)
     - 0.467% (3.27 mV)
     - 0.9%
     - 67.3 mW
     - lane virus

The lane's worst node on both rails is the clock leaf buffer
``clkbuf_leaf_88_clk`` at about (36.9, 233) um, between the lane's last M6 pin
and its north edge, beside dense staging bank 0. Its drop is the same 3.38 mV
on VDD as under the one-depth virus (lane second). The lane had no IR fix.

Budget from a bump to a lane cell
---------------------------------

.. list-table::
   :header-rows: 1

   * - Rail
     - Top, worst node
     - Lane, worst node
     - Sum at virus power
     - At 1.25 times virus power
     - Limit
   * - VDD
     - 1.29%
     - 0.48%
     - 1.77%
     - 2.22% (15.5 mV)
     - 3%
   * - VSS
     - 1.30%
     - 0.47%
     - 1.77%
     - 2.21% (15.5 mV)
     - 3%

For example, on VSS (1.30 + 0.47) x 1.25 = 2.2%. The sum is a bound and not the
drop of one real path. The worst VDD node of the top is the descriptor SRAM,
which lies on no path into a lane, and the lane's worst node lies at its north
edge, while the top's drop varies from pin to pin. Through the worst lane on
VDD the bound is (1.08 + 0.48) x 1.25 = 1.95%. Either way at least 0.78% of
the 3% is left.

Hot spots and their fixes
-------------------------

Two grid ECOs cleared the top's hot spots. The first replaced the thin M9 straps
under every other bump column with the mesh of M9 straps and bumps of both
rails in every column. The drops below are before (top old grid, 394 mW) and
after (top final, 393.3 mW).

.. list-table::
   :header-rows: 1

   * - Place
     - Rail
     - Before (mV)
     - After (mV)
     - Cause
     - Kind
     - Fix
   * - lanes (worst, lane 3 on VDD)
     - VDD / VSS
     - 27.6 / 28.4
     - 15.2 / 17.0
     - each rail's M9 straps 100 um apart, current spread over thin M8
     - strap
     - M9 mesh of 1.8 um straps of both rails in turn 3 um apart, and bumps of
       both rails in every column
   * - egress bank 3, southeast corner
     - VSS
     - 29.1
     - 8.8 or less (worst SRAM)
     - last VSS strap 73 um from the east edge, up to 70 um of M8 to cross
     - strap
     - M9 mesh and bumps, as above
   * - descriptor SRAM, southwest corner
     - VDD
     - 19.8
     - 11.2
     - first VDD strap 71.5 um from the west edge
     - strap
     - M9 mesh and bumps, as above
   * - top's cells
     - VDD / VSS
     - 17.0 / 26.8
     - 8.1 / 9.0
     - as for the corners
     - strap
     - M9 mesh and bumps, as above

The lanes stayed over the top's share (2.18% on VDD, 2.43% on VSS). Taken
apart along the path, most of the drop into lanes 0, 2 and 3 on VDD and into
lane 1 on VSS lay in the pins themselves, from the nearest M7 crossing to the
pin's middle, where the solver loads the lane. The second grid ECO added the M7
straps over the lanes with their cut arrays and the VDD M8 straps by the
descriptor SRAM. The drops below are before (top final, 393.3 mW) and after
(top ir1, 376.4 mW). The top's cells draw less in top ir1 because the virus
changed between the runs, while the lanes and the descriptor SRAM are counted
at the same power in both.

.. list-table::
   :header-rows: 1

   * - Place
     - Rail
     - Before (mV)
     - After (mV)
     - Cause
     - Kind
     - Fix
   * - lanes 0, 2 and 3
     - VDD
     - 15.23, 13.62, 14.25
     - 6.47, 5.92, 7.50
     - 8.4 to 9.3 mV along the pins, whose middles lay 3.4 to 4.4 um from the
       nearest VDD strap of the 10.8 um pitch
     - strap and via
     - M7 pairs beside the pin middles and on a 2.7 um pitch, with cut arrays
       on every pin crossed
   * - lane 1
     - VSS
     - 17.02
     - 7.92
     - 9.7 mV along the pins, whose middles lay 4.93 um from the nearest VSS
       strap
     - strap and via
     - as above
   * - lane 1
     - VDD
     - 9.66
     - 7.56
     - spread over M9 (2.8 mV), the pins (2.9 mV) and M7 (1.8 mV), since the
       pin middles already lay 0.47 um from a VDD strap
     - strap and via
     - as above
   * - lanes 0, 2 and 3
     - VSS
     - 13.61, 14.18, 13.63
     - 9.09, 8.35, 7.39
     - 4.9 to 6.6 mV along the pins, and M9
     - strap and via
     - as above
   * - descriptor SRAM
     - VDD
     - 11.20
     - 9.03
     - 5.64 mV in M9, since the bump over the SRAM is a VSS bump
     - strap and via
     - 14 VDD M8 straps of 1.2 um within 50 um, with 281 cut arrays onto M7
       and M9
   * - top's cells
     - VDD / VSS
     - 8.09 / 8.98
     - 7.18 / 8.48
     - under the share before the fix
     - none
     -

Spreading the clock trunk's buffers was considered for the descriptor SRAM,
which sits by the clock entry. Of the 5.45 mW drawn within 50 um of it, the
SRAM draws 5.16 mW and the clock root, mux, trunk and delay cells about
0.09 mW, so the buffers were left where they are.

Timing across the grid change
-----------------------------

Up to release 1.0 and in the clean rebuild, the M7 straps over the lanes and
the M8 straps by the descriptor SRAM were added after routing by a grid ECO,
which changed no signal wire and checked that the supply metal below M8 came
back unchanged. It could not move a strap, so where the regular grid's M7
strap of the other rail stood too near, a lane got only half of one rail's
pairs. The whole grid is now built at the floorplan, each lane gets all 51
straps of each rail, and the signal wires are routed around it from the
start. The slack below moved with the timing ECO rounds of those layouts,
not with the grid.

.. list-table::
   :header-rows: 1

   * - Layout
     - Run
     - Worst setup, SS (ps)
     - Worst hold, FF (ps)
   * - ``final``, third timing ECO and M9 grid
     - top final
     - -0.4 (``s_axis_tready``)
     - +15.8
   * - first layout of the fourth timing ECO
     - top eco4 slack
     - +5.0 (``beat_lane[0]``)
     - +15.8
   * - ``final``, fourth timing ECO and the full grid ECO
     - top final b
     - +31.3 (``m_axis_tlast``)
     - +13.3 (shift), +15.8 (func)

IR maps
-------

Every map shows the worst drop in each 2 um tile, from 0 to 2.5% of the supply
(17.5 mV) on the same colour scale, with the level's share marked on the scale
and the tiles over it outlined in white. A macro is one node to the solver, so
its outline is filled with the drop of its instance. In the top's maps each
lane is such a macro, showing the drop at its pins. The lane's maps show the
drop inside the lane over ideal pins, and what a lane cell sees is the sum of
the two.

Top, VDD, before (top final) and after (top ir1):

.. image:: ../runs/nra_ir_vdd_paths_before.png

.. image:: ../runs/nra_ir_vdd_paths_after.png

Top, VSS, before (top final) and after (top ir1):

.. image:: ../runs/nra_ir_vss_paths_before.png

.. image:: ../runs/nra_ir_vss_paths_after.png

Top, VDD and VSS, with the whole grid built at the floorplan (the routed base
layout of commit f2335e7, before its timing ECO, at 372.1 mW). The worst VDD
node is still the descriptor SRAM, and the worst VSS node lane 0, whose M7
straps per rail went from 62 to 51 when the core grid's own straps left the
lanes:

.. image:: ../runs/nra_ir_vdd_grid.png

.. image:: ../runs/nra_ir_vss_grid.png

Lane, VDD and VSS (lane virus). The lane had no IR fix, so each map stands for
both before and after. The lane is drawn at twice the top's pixels per um.

.. image:: ../runs/nra_lane_ir_vdd_virus.png

.. image:: ../runs/nra_lane_ir_vss_virus.png

Drawing the maps
----------------

``scripts/ir_map.py`` draws a map from the voltage file of one net in a
sign-off run's ``ir`` folder. Add ``--ground`` for VSS. For the top, first
write the macro outlines with ``scripts/ir_network.tcl``::

   IR_RUN=build/signoff/nra IR_NET=VDD IR_OUT=build/ir/nra_vdd \
     openroad -exit -no_init scripts/ir_network.tcl
   python3 scripts/ir_map.py build/signoff/nra/ir/VDD.voltage.csv \
     nra_ir_vdd.png --supply 0.7 --die 694.656 434.16 --tile 2 --scale 1.5 \
     --full-scale-pct 2.5 --limit-pct 1.5 \
     --macros build/ir/nra_vdd/VDD.macros.csv

The lane's supply nets have block pins, which ``ir_network.tcl`` does not
accept, so the lane's maps take the SRAM outlines from the run's DEF and the
macros' LEF files::

   python3 scripts/ir_map.py build/signoff/nra_lane_virus/ir/VDD.voltage.csv \
     runs/nra_lane_ir_vdd_virus.png --supply 0.7 --die 137.268 234.36 --tile 2 \
     --scale 3 --full-scale-pct 2.5 --limit-pct 0.9 \
     --def build/signoff/nra_lane_virus/layout/final.def \
     --lef $FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef \
           $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef

Figures at the final virus
--------------------------

With the final virus and the final layouts, the two levels read as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - VDD
     - VSS
     - Share
     - Run
   * - top
     - 384 mW (lanes at 71.56 mW each)
     - 1.30% (9.13 mV, descriptor SRAM); lanes 7.56 mV
     - 1.30% (9.09 mV, lane 0)
     - 1.5%
     - top final b
   * - top, grid at the floorplan
     - 372.1 mW (lanes at 68.88 mW each)
     - 1.30% (9.11 mV, descriptor SRAM)
     - 1.31% (9.19 mV, lane 0)
     - 1.5%
     - base layout of commit f2335e7, ``--only power,ir``
   * - top, delivered layout
     - 375.8 mW (lanes at 69.25 mW each)
     - 1.30% (9.12 mV, descriptor SRAM)
     - 1.32% (9.24 mV, in lane 0's outline)
     - 1.5%
     - top's whole run of ``runs/flat-input-margin.rst``
   * - lane
     - 68.9 mW
     - 0.483% (3.38 mV)
     - 0.467% (3.27 mV)
     - 0.9%
     - lane virus2
   * - lane, delivered layout
     - 69.25 mW
     - 0.825% (5.78 mV, a clock leaf buffer at a row end beside tile SRAM 0)
     - 0.492% (3.45 mV)
     - 0.9%
     - lane's whole run of ``runs/flat-input-margin.rst``

Added worst to worst, the bound from a bump to a lane cell on the delivered
layouts is 2.13% on VDD and 1.81% on VSS at virus power, or 2.66% and 2.27% at
1.25 times virus power, against 3%.

Decks and open items
--------------------

The kit's DRC deck, LVS and the router's check passed in both whole runs on
the delivered layouts, whose grid is built at the floorplan
(``runs/flat-input-margin.rst``). What follows is still open or only
estimated.

* The maps of the top after the fix are drawn from ``ir1``, whose grid is that
  of the final layout on the third timing ECO's netlist.
* The lane's parasitics for sign-off are extracted without the top's metal.
  One run with the top's M7 to M9 supply wires added above ``u_lane0``, the
  lane with the most M7 over it, measured +0.35% of wire capacitance and 0.4 ps
  less setup slack, with slack and electrical still passing
  (``runs/lane-top-metal.rst``).
* The current of single bumps has not been taken from the solver's files.
* All SRAM power rests on typical-only views and the specification's access
  figures, so every drop on this page is an estimate.
