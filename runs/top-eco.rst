Top: slack run and timing ECO
=============================

The routed top of ``top-route-second.rst`` was extracted and timed by the
sign-off command (``make top-slack``: slack and electrical, every mode and
corner). The global route's own estimate had been far more pessimistic
(-118.1 ps): with extracted wires the gathers and bus stages met.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Worst
   * - setup, func, SS
     - 19 of 45,445 ends miss, -0.039 ns in all
     - -8.9 ps, ``s_axis_tdata[440]`` to the ingress beat register
   * - output hold, shift and capture, every corner
     - ``tdo`` only
     - -21.9 ps at SS, -21.5 ps at FF
   * - hold, func, SS and TT
     - met
     - +21.7 ps
   * - slew, SS, every mode
     - 18 pins over 0.32 ns
     - 0.348 ns at a bus stage input of lane 0

The gate-level checks of a whole run could not read the netlist: each net of
the clock trunk and of scan_en's tree bore the name of the buffer that drives
it, and Verilog keeps nets and cells in one name space. The same clash made
the extracted wires of those nets unreadable to the timer (STA-1652).

The ECO (``make top-eco``, ``flow/nra/eco.tcl``) works on the routed database
with the slack run's parasitics:

* renames the 4,552 nets that share a name with a cell;
* repairs slews (11 cells resized, 5 buffers), setup with a 20 ps margin (123
  cells, nearly all given a faster threshold) and hold with a 10 ps margin
  (192 buffers, mostly on scan paths);
* puts two HB4xp67 delay cells in front of ``tdo``. The flow's constraints
  time ``tdo`` in functional mode only, where its hold is met, so the repair
  does not see the shift and capture miss;
* reroutes the 649 nets on the 335 new, resized or moved cells, fills and
  checks the route.

The incremental route closed in eight iterations with no violations; the
router check after fill found none.

First whole run on the ECO's layout
-----------------------------------

A whole sign-off run on this layout passed lock, size, design, bench, equiv,
coverage, placement, rtl, grid, gatesim, macros, parasitics, corners and power,
and failed:

* structure, on ``s_axis_tlast``, which the interface leaves unread (now
  listed under ``[[allow]]`` with its reason);
* crossings, since the top collars' fail bits now reach the TAP from their
  stage registers (the qualified crossing now names them);
* slack, setup at SS by 7.1 ps on 110 stream-input ends (-0.588 ns in all);
* electrical, four slews at SS, the worst 0.52 ns at the second ``tdo`` delay
  cell, which drives the port;
* ir, which could not start: its sources lay on the edges of the M9 straps,
  and VDD's on VSS's columns (the sources now stand on the straps' centres).

The run was then killed by the kernel for memory (28 GB in the sign-off
process, with the lane's run and other checks beside it) before routing, drc,
lvs, the timing audits and mutants; it has no verdict.

Second round
------------

Each miss into the ingress lay behind up to nine hold buffers (370 ps) that
hold repair had added under the flow's port constraints, which give the
stream inputs no share of the clock tree's latency, while sign-off's budgets
follow the tree. The second round (``make top-eco TOP_ECO_FROM=eco
TOP_ECO_VARIANT=eco2 TOP_SLACK_OUT=build/signoff/nra TOP_ECO_PORTS=1``)
reads that run's parasitics and its port budgets, takes out the 9,057 hold
buffers after the stream inputs, and lets hold repair put back 7,545. The
reroute of 9,880 nets closed with no violations. A slack run on it gave setup
-4.3 ps at SS on one end (``s_axis_tready``'s register) and hold -25.2 ps on
``tdo`` in shift mode: the round's slew repair resized the ``tdo`` delay cells.
The whole sign-off run on this layout is ``top-signoff-first.rst``.

Third round
-----------

The router's timing saw none of the three misses that remained. It reads no
derate, so sign-off's 5% reads as slack there (+24.9 ps on the path that
sign-off timed at -4.3 ps); it read 176 ps of slew where sign-off read 332 ps
at the clock gate of line stage 3; and the flow's functional constraints time
``tdo`` against the TAP's own clock, not against the core tree as shift and
capture mode do. The third round (``make top-eco TOP_ECO_FROM=eco2
TOP_ECO_VARIANT=eco3 ...``, settings as ``make signoff`` lists them) reads the
second round's whole run and adds three edits ahead of the usual repairs:

* a ``BUFx4f`` on each lane's ``test_mode`` pin and the clock gates of its bus
  and line stages, at their centre below the pin channel (six loads each);
* SLVT for the 12 cells on the setup paths within 30 ps;
* three HB4xp67 delay cells ahead of ``tdo``'s port buffer, kept from repair
  by ``dont_touch``.

As in the second round, the 7,535 hold buffers after the stream inputs were
taken out and hold repair then inserted 7,550; 9,918 nets were rerouted in 16
minutes with no violations. Slack and electrical on it (``signoff run signoff/nra.toml --only
slack,electrical -D variant=eco3``):

.. list-table::
   :header-rows: 1

   * - Check
     - Second round
     - Third round
   * - setup, func, SS
     - -4.3 ps, one end
     - -3.7 ps, one end (``u_ingress.s_axis_tready``); next +3.0 ps
   * - hold, func, worst
     - +15.8 ps (FF)
     - +15.8 ps (FF)
   * - ``tdo`` output hold, shift, SS / TT / FF
     - -25.2 / -39.2 / -55.9 ps
     - +193.1 / +107.6 / +52.4 ps
   * - slews over 0.32 ns
     - 3 pins on ``test_mode``
     - none (worst 0.317 ns, at a rebuffer's input)

The setup miss moved to ``s_axis_tdest[0]``: hold repair, which saw the
swapped cells of the ``s_axis_tdest[1]`` path as too fast for a short path
into the same AND-OR gate, put two hold buffers on that gate's other input,
which the ``s_axis_tdest[0]`` path also crosses. The register's D pin carries
four hold buffers in all. This path stays open; a fix would take the hold
delay off the shared gates, onto the short branches alone.
