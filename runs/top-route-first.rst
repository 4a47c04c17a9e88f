Top: first detailed route
=========================

The RTL of commit c41cfff gives each lane its own bus stage and line stage
(``nra_bus_stage``, ``nra_line_stage``), fenced in a 24 um strip directly under
the lane during global placement. The lane views came from the lane's clock
tree stage for synthesis and placement, and from the routed lane after its
ECO from the global route on. The top was synthesized to 39,796 cells (20,287
registers).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - SLVT
   * - placement, ideal clocks
     - +70.9
     - 0
     - +10.7
     - 10.8%
   * - global route
     - -225.6
     - -3.6
     - +11.5
     - 16.4%

The stages removed the misses into the lanes' inputs. At global route only
four units missed (``make top-timing``, slow corner): gather 0's slots (-225.6
ps, 50 ends), bus stage 3 (-121.2 ps, 25 ends), bus stage 0 (-90.1 ps, 9 ends)
and the dispatcher's upper bus word (-25.5 ps, 2 ends). The worst paths run
330 um from a line stage to a slot that placement pulled toward the egress,
and 220 um from the dispatcher to lane 3's stage, on strings of x1 and x2
inverters with slews of 150 to 260 ps. The repair inside the global route step
reported +29.5 ps at its end; the same database timed afresh gave -225.6 ps.

Detailed route
--------------

The global route ended with 3,016 gcell edges over the capacity it counted
(a quarter of each layer's tracks held back) but none over the tracks
themselves. The detailed router's first pass left 374,077 violations, and the
router stopped there::

    [WARNING DRT-9910] 374077 violations are left after 0 rounds; this layout does not close.

.. list-table::
   :header-rows: 1

   * - Violation
     - Count
   * - short, M6
     - 94,950
   * - cut spacing, V4
     - 38,361
   * - short, M4
     - 36,435
   * - short, M5
     - 26,956
   * - end-of-line keep-out, M4 to M6
     - 66,929

Of the violations, 316,000 lie between y = 140 and 200 um, the top 40 um of
the band and the lanes' south edge; the routing demand map shows the same
strip full from the west lane to the egress, while the band below it is nearly
empty. The lanes bring 1,404 pins each (833 on M3, 571 on M5) to that edge,
and the stage fences put 5,600 flops right under them.

Fix for the next run: a channel of 12 um under the lanes kept free of cells,
the stage fences below it, and more capacity held back in the global router
and the placer (half of M2, 45% of M3, 40% of M4 and M5, 35% of M6 and M7),
so that wires spread into the empty band.
