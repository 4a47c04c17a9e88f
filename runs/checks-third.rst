Project checks on the final layouts
===================================

``make checks`` ran on the views of the last whole sign-off run of each
level: the lane's second run (``lane-signoff-second.rst``) and the top's run
on the layout of its third timing ECO and grid ECO (``top-signoff-second.rst``,
variant ``final``). The grid ECO changes nothing below M8, so it leaves the
netlist and the extracted wires as the third round left them.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Before (second ECO)
     - Final
   * - flat timing, SS
     - setup and hold >= 0
     - setup -9.1 ps, hold +26.1 ps
     - fail: setup -6.3 ps on one end (``s_axis_tready``'s register), hold
       +26.1 ps
   * - flat timing, FF
     - setup and hold >= 0
     - setup +174.3 ps, hold +6.3 ps
     - pass: setup +174.2 ps, hold +5.2 ps
   * - clock insertion
     - at most 595 ps
     - 544.6 ps
     - pass: 543.4 ps; every register between 459.3 and 543.4 ps
   * - skew across partitions
     - at most 100 ps
     - 18.7 ps
     - pass: 18.7 ps
   * - SLVT share
     - at most 28%
     - lane 6.7%, top 18.7%
     - pass: lane 6.7% (4,650 of 69,447 cells), top 18.7% (15,195 of 81,278)
   * - virus against sustained power
     - virus at least the sustained workload
     - 189.86 against 158.41 mW (first ECO's views)
     - pass: virus 188.98 mW, sustained 157.85 mW of cell power (ratio
       1.197); macros 92.24 and 92.83 mW
   * - scan shift
     - every chain
     - no misses
     - pass: 8 lane chains of up to 2,048 flops and 40 chains at the top's
       pins of up to 2,530 flops, no misses
   * - four-state reset
     - no control output unknown after reset
     - 0 unknown
     - pass: 0 of 28,360 sampled bits unknown, RTL and netlist
   * - BIST and TAP on netlists
     - bist, bist_fault and tap_reset pass
     - 6 of 6
     - pass: 6 of 6 runs, lane netlist in the top's RTL and both netlists

The flat miss is the path that sign-off's top run misses by 3.7 ps, from
``s_axis_tdest[0]`` through the ingress's ready logic and four hold buffers
into ``s_axis_tready``'s register; the flat run reads 2.6 ps more on it.
