Top: timing closed in the base flow
===================================

The clean rebuild's top needed five timing ECO rounds and a grid ECO after
routing. This record follows the changes that move those fixes into the base
flow, each judged on a sign-off slack run of the routed base layout
(``signoff run signoff/nra.toml --only slack,electrical -j 6 -D
variant=base``), and the one timing ECO round that is left.

m_axis_tready at placement
--------------------------

Every ECO round of the rebuild missed on ``m_axis_tready`` into the enables of
the egress output clock gates. The placer had put the port's input buffer and
the enable gates 175 um west of the port, beside the gathers and the egress
pick registers, which the same signal also feeds, so the enable ran there and
back. ``flow/nra/port_split.tcl`` now runs after global placement. It finds
the gates between the port's buffer and the clock-gate enables, copies those
that also feed other logic (4 here: an OR2, an inverter, an OR3 and an
inverter), places the copies beside the clock gates, puts each branch on a
buffer of its own and moves the port's buffer to its pin:

::

   split: m_axis_tready, 5 clock-gate enables through 4 gates, 4 of them copied, 5 loads on the other branch

At placement (ideal clocks, SS, the same netlist):

.. list-table::
   :header-rows: 1

   * - Path from m_axis_tready
     - Rebuild (commit d8da609)
     - With the split
   * - to ``u_egress.m_axis_tlast``, worst
     - -5.2 ps
     - +88.4 ps
   * - to the output clock gates' enables
     - +106.2 ps
     - +267.0 ps

No later slack run of a routed base layout shows a miss into the clock-gate
enables. The other branch, to the gathers and the egress stall register,
missed by up to 12.2 ps in layout D (below).

Names of the trunk's and the scan tree's nets
---------------------------------------------

The first routed base layout of the new flow (commit f4c10b1) read -13.5 ps of
setup and +7.2 ps of hold, but sign-off reported 5,248 nets as unannotated:
the clock trunk's buffers and the scan_en tree's gave their names to their
output nets, and Verilog keeps nets and cells in one name space. The earlier
chain's first ECO round had renamed them, so the base layouts of the rebuild
were read with the clock trunk and H left without wires. The scripts now name
those nets apart (commit f2335e7), and the sign-off power check, which could
not read the netlist before, reads it.

The base layouts, read by sign-off
----------------------------------

Each layout below is the routed base of the flow named, read by the slack run
above at SS, TT and FF in the three modes.

.. list-table::
   :header-rows: 1

   * - Base layout
     - Setup (func, SS)
     - Hold (worst)
     - Slew over the limit (SS)
   * - A: commit f4c10b1 (port split, slews repaired to 10% under the
       limit, test_mode repaired after the clock tree with its case analysis
       lifted, grid at the floorplan)
     - -13.5 ps, 103 ends, all ``s_axis`` inputs into ``u_ingress``
     - +7.2 ps; read without the trunk's wires (above)
     - 17 pins, worst ``u_line_stage3.u_gate.u_icg/SE`` 0.362 ns on test_mode's
       net
   * - B: commit f2335e7 (A with the nets named apart)
     - -20.6 ps, 421 ends, all ``s_axis`` inputs into ``u_ingress``
     - -76.2 ps, tdo in shift and capture; -0.5 ps, ``u_desc.u_macro/addr_in[2]``
       at FF
     - 17 pins, the same test_mode net at 0.362 ns, and one data net at 0.344
       ns
   * - C: B with a buffer tree on test_mode instead of the repair after the
       clock tree
     - -64.6 ps, 1,161 ends, all ``s_axis`` inputs into ``u_ingress``
     - -114.3 ps, tdo in shift and capture
     - 20 pins, worst on data nets (0.393 and 0.356 ns)
   * - D: C with tdo's hold set after the clock tree (commit 99e62fa's flow)
     - -44.0 ps, 687 ends: 684 ``s_axis`` inputs into ``u_ingress``, and
       ``m_axis_tready`` into ``u_egress.stall`` (-12.2 ps) and two gathers'
       ``slot_hold[0]`` (-2.3 and -0.1 ps)
     - +11.1 ps (func, FF); tdo and every SRAM pin met
     - 7 pins, all on data nets, worst
       ``u_bus_stage0.g_part[0].part_data[111]`` 0.344 ns; none on test_mode's
       net

Layouts B, C and D come from the same netlist and floorplan, and their
setup misses at the ingress differ only with the placement's small changes.
Four causes stand out:

* **The ingress inputs.** Each failing path from ``s_axis`` carries a string
  of hold buffers (ten on ``s_axis_tkeep[93]`` in B, 41 ps each at SS). The
  flow's hold repair pads these inputs far beyond what sign-off asks for: on
  sign-off's wires their hold slack was still 0.22 ns at SS, 0.14 ns at TT
  and 0.09 ns at FF. The cause of the flow's view of these paths was not
  found in this session. The timing ECO takes such buffers out as far as
  hold allows at every corner, so the misses are closed there, not at the
  cause.
* **tdo's hold in shift and capture.** There tck reaches the core through
  the clock mux, and the port's budget counts from the core's mean arrival,
  which the flow's functional constraints do not show. The earlier chain's
  base layouts did not show this miss; their tck tap's net was among those
  read without wires. The flow now adds that hold requirement after the clock tree
  (``balance: tdo held to 506.8 ps after the falling edge of tck``).
* **test_mode's net.** The repair after the clock tree left it on a chain of
  BUFx4 cells (0.362 ns at sign-off). With a tree of its own, built at
  placement like scan_en's, none of its pins is over the limit in D.
* **m_axis_tready's other branch.** With the port's buffer at its pin, the
  branch to the gathers' hold registers and the egress stall register now
  crosses about 190 um from the port, and misses by up to 12.2 ps in D.

The timing ECO on B
-------------------

``make top-fix`` on layout B with its slack run (commit 39d0c28's script
without the hold repair, which came after):

::

   eco: 0 detours taken out
   eco: slew repair added 8 cells
   eco: 211 hold buffers taken out
   eco: rerouting 1663 nets
   eco: 0 router violations after, 0 rerouted nets without wire

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (func, SS)
     - Hold (worst)
     - Slew
   * - B, base
     - -20.6 ps
     - -76.2 ps (tdo, shift, FF)
     - 17 pins over
   * - B after the ECO
     - +5.2 ps
     - -76.1 ps (tdo, shift, FF); -0.5 ps (``u_desc.u_macro/addr_in[2]``, FF)
     - none over, worst 0.299 ns

The ECO closed setup and slew in one round. tdo's hold is now set in the base
flow, and the ECO now also repairs hold on sign-off's wires for the SRAM
address pin.

The timing ECO on D
-------------------

The same ``make top-fix``, now with the hold repair, on layout D and its slack
run (the flow and chain of commit 39d0c28), then the slack run on its result
(``-D variant=final``):

::

   eco: 0 detours taken out
   eco: slew repair added 10 cells
   eco: 239 hold buffers taken out
   eco: rerouting 3431 nets
   eco: 0 router violations after, 0 rerouted nets without wire

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (func, SS)
     - Hold (worst)
     - Slew
     - Slack and electrical
   * - D, base
     - -44.0 ps, 687 ends
     - +11.1 ps (FF)
     - 7 pins over, worst 0.344 ns
     - FAIL, FAIL
   * - D after the ECO
     - +1.3 ps (``s_axis_tdata[914]`` into ``u_ingress.beat_data[914]``)
     - +13.2 ps (FF)
     - none over, worst 0.307 ns
     - PASS, PASS

One ECO round on the routed base closes slack and electrical, so ``make
signoff`` needs no second round. The setup margin it leaves is small, and
it rests on the ECO's removal of the ingress hold buffers.

Power grid
----------

The whole grid is now built at the floorplan (``flow/nra/pdn.tcl`` and
``flow/nra/desc_straps.tcl``). The lane grid lays its own M7 straps, one set
of VDD and VSS 0.136 um apart on a 2.7 um pitch, which keeps the core grid's
M7 off the lanes:

.. list-table::
   :header-rows: 1

   * - Lane
     - Pair straps, grid ECO (VDD / VSS)
     - M7 straps, floorplan grid (VDD / VSS)
     - Cut arrays onto the lane's pins, floorplan grid, a rail
   * - u_lane0
     - 50 / 50
     - 51 / 51
     - 2,150
   * - u_lane1
     - 25 / 50
     - 51 / 51
     - 2,150
   * - u_lane2
     - 50 / 25
     - 51 / 51
     - 2,150
   * - u_lane3
     - 25 / 50
     - 51 / 51
     - 2,150

Under the grid ECO each lane also had 12 or 13 of the core grid's M7 straps
a rail. The 51st strap of each rail stands at the lane's edge and lands on M8
only.

The 14 VDD M8 straps by the descriptor SRAM, with their 112 M7-M8 and 169
M8-M9 cut arrays, are the same shapes as the grid ECO laid. On layout B
(``signoff run signoff/nra.toml --only power,ir -j 3 -D variant=base``, the
lanes counted at the 68.88 mW of their whole run):

.. list-table::
   :header-rows: 1

   * - Layout
     - Power
     - VDD
     - VSS
   * - rebuild, grid ECO (commit d8da609, whole run)
     - 372.9 mW
     - 1.301% (9.10 mV, descriptor SRAM)
     - 1.248% (8.74 mV, lane 0)
   * - B, grid at the floorplan
     - 372.1 mW
     - 1.302% (9.11 mV, descriptor SRAM)
     - 1.312% (9.19 mV, lane 0)

Both are within the top's share of 1.5%. VSS at lane 0 rose by 0.45 mV,
since lane 0 lost the 12 to 13 core grid straps a rail that crossed it. The
maps are ``nra_ir_vdd_grid.png`` and ``nra_ir_vss_grid.png``. The kit's DRC
deck, LVS and the router's check have not yet run on a grid built this way.

Times
-----

On this machine (15 cores), with other runs beside each, from the clean clone
of commit f4c10b1:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - lane: synthesis to its ECO's GDS, and the views of three corners
     - 8 min
   * - top: synthesis
     - 14 s
   * - top: floorplan to global route
     - 10 min
   * - top: detailed route
     - 28 min
   * - top: fill, reports and GDS
     - 3 min
   * - slack and electrical run on the base layout (``-j 6``)
     - 31 min
   * - timing ECO to GDS (layouts B and D)
     - 12 to 15 min
   * - slack and electrical run on the ECO's layout (``-j 12``)
     - 27 min
   * - power and IR run (``-j 3``, beside a slack run)
     - 18 min power, 61 min IR
