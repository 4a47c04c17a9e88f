Top: second detailed route
==========================

Same netlist as ``top-route-first.rst`` (RTL of commit c41cfff), with three
floorplan changes aimed at the strip under the lanes where the first detailed
route failed:

* a soft placement blockage 12 um deep under the whole lane row, so that the
  lanes' 1,404 pins each fan out into a channel without cells;
* the bus and line stage fences moved below that channel (y = 149.9 to
  173.9 um);
* more of each layer held back in the placer's routability mode and the
  global router (half of M2, 45% of M3, 40% of M4 and M5, 35% of M6 and M7,
  against a quarter on every layer before).

The global route no longer fitted the capacity it counted (38,288 gcell edges
over it, every one with free tracks left), but the demand spread further down
the band, and the detailed router closed:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 215,823
     - 79,236
     - 37,928
     - 18,837
     - 8,986
     - 254
     - 46
     - 0

Detailed routing took 28 minutes at six threads, 7 GB. At global route the
slow corner missed by 118.1 ps with -6.6 ns in all (``make top-timing``): gather
0's slots (-117.6 ps, 110 ends), lane 3's and lane 0's bus stages (-103.4 and
-89.3 ps), gather 1 (-72.6 ps) and one scan path into the descriptor table's
collar (-118.1 ps). SLVT cells were 18.4%.

The stock final report stopped on the grid analysis, since the platform gives
M8 and M9 no resistance; a hook now sets the extraction rules' values.
