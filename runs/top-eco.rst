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
router check after fill found none. The whole sign-off run on the ECO's
layout follows in ``top-signoff-first.rst``.
