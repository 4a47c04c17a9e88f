Project checks on the release runs
==================================

``make checks`` ran on commit 23e646e, with the default inputs: the netlist
and the extracted wires of ``build/signoff/nra``, the top's release run
(``signoff-release.rst``), and of ``build/signoff/nra_lane``, the lane's
previous whole run on the same GDS (its release run went to a folder of its
own and reads the same layout). The top's views are those of the final
layout (variant ``final``); the checks ran beside the end of the top's run,
after its extraction had finished.

::

   PASS: flat timing at SS, setup 25.6 ps, hold 26.1 ps
   PASS: flat timing at FF, setup 173.6 ps, hold 4.6 ps
   PASS: clock tree at SS, insertion 544.5 ps, skew across partitions 18.5 ps
   PASS: SLVT share at most 18.7% (nra), limit 28%
   PASS: virus cell power 163.97 mW, sustained workload 157.85 mW (ratio 1.039)
   PASS: scan shift of nra_lane, 8 chains of up to 2048 flops, 0 misses
   PASS: scan shift of nra, 40 chains of up to 2530 flops, 0 misses
   PASS: reset X check, rtl 0 unknown of 28360, netlist 0 unknown of 28360
   PASS: BIST and TAP runs on the netlists, 6 passed, 0 failed
   PASS: every check passed (check-flat check-clock check-slvt check-power check-scan check-reset check-bist)

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - flat timing, SS
     - setup and hold >= 0
     - setup +25.6 ps, hold +26.1 ps
   * - flat timing, FF
     - setup and hold >= 0
     - setup +173.6 ps, hold +4.6 ps
   * - clock insertion
     - at most 595 ps
     - 544.5 ps; every register between 459.7 and 544.5 ps
   * - skew across partitions
     - at most 100 ps
     - 18.5 ps
   * - SLVT share
     - at most 28%
     - lane 6.7% (4,650 of 69,447 cells), top 18.7% (15,196 of 81,272)
   * - virus against sustained cell power
     - virus at least the sustained workload
     - 163.97 against 157.85 mW (virus 30.76 pairs a cycle, 48 to 4,800 ns;
       sustained 48 to 1,464 ns); macros 92.74 and 92.83 mW
   * - scan shift
     - every chain shifts
     - lane 8 chains, top 40 chains, 0 misses
   * - reset X check
     - no unknown after reset
     - 0 of 28,360 in RTL and netlist
   * - BIST and TAP on the netlists
     - six runs pass
     - 6 of 6

Flat hold at FF (+4.6 ps) is the smallest margin on the block. It is below
sign-off's hold at FF at either level (lane +7.5 ps, top +13.3 ps), because
sign-off times the top through the lane's Liberty views; the flat figure is
the one that counts both levels' wires at once.
