Project checks on the routed layouts
====================================

Each check in ``scripts/`` (``make checks``) ran on the views of the whole
sign-off runs: the lane's netlist and parasitics from its second run
(``lane-signoff-second.rst``), and the top's from its run on the layout of the
top's second timing ECO (``top-signoff-first.rst``). The four lanes are the
same layout. The power comparison ran on the views of the first ECO's layout,
whose run was stopped (``top-signoff-first.rst``); its second run on the
final views was stopped to leave memory to the top's whole sign-off run. The
second ECO changed only buffers on the stream inputs and ``tdo``.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
     - Figure
   * - flat timing, SS
     - setup and hold >= 0
     - fail
     - setup -9.1 ps, one end (``s_axis_tready``'s register), hold +26.1 ps
   * - flat timing, FF
     - setup and hold >= 0
     - pass
     - setup +174.3 ps, hold +6.3 ps
   * - clock insertion
     - at most 595 ps
     - pass
     - 544.6 ps; every register between 461.4 and 544.6 ps
   * - skew across partitions
     - at most 100 ps
     - pass
     - 18.7 ps
   * - SLVT share
     - at most 28%
     - pass
     - lane 6.7%, top 18.7% of cells
   * - virus against sustained power
     - virus at least the sustained workload
     - pass
     - virus 189.86 mW, sustained 158.41 mW of cell power (ratio 1.199);
       macros 92.2 and 92.8 mW; first ECO's views
   * - scan shift
     - every chain
     - pass
     - 8 lane chains of up to 2,048 flops, 40 chains at the top's pins of up
       to 2,530 flops, no misses
   * - four-state reset
     - no control output unknown after reset
     - pass
     - 0 of 28,360 sampled bits unknown, RTL and netlist
   * - BIST and TAP on netlists
     - bist, bist_fault and tap_reset pass
     - pass
     - 6 of 6 runs, lane netlist in the top's RTL and both netlists

On the first ECO's views the flat run missed by 13.1 ps (-1.54 ns in all) on stream
input paths, behind the hold buffers that the second ECO took out; on the
final views only the path into ``s_axis_tready``'s register misses, the same
end as sign-off's setup miss on the top alone. The skew figure is the spread
of the mean register arrivals of the five partitions (the top and each lane).
