A vector that settled half its window: mend, layout and sign-off
=================================================================

The settling mend (``runs/missing-values.rst``) let a lane stop for good on
values that came late or never. The stop was reproduced in simulation of the
RTL at 7f6814c, mended at its cause in commit 55a10d3, tested by new cases of
the bench run ``missing_values``, and both levels were laid out and signed
off again from the mended RTL.

Cause
-----

A vector whose leaves reach into both window words settled them one at a
time. In the cycle that the settling condition held (level queue full,
staging and value queue empty) dense staging loaded the low word from the
value repacker's carried values, and the high word could only follow in a
later cycle under the same condition. If a late VALUES beat reached the value
queue in that cycle, or the level queue popped a beat, the condition ended.
Reads from staging wait while a provisional word is held, and the provisional
word was dropped only when the vector was taken, so the words that the late
values wrote into staging were never read. The lane kept its column, and the
next column on it held ``s_axis_tready`` at 0 for every lane until a core
reset. The same happened at a column's tail, where a vector of five leaves
from window position 6 settled its low word and the level queue popped in the
next cycle.

Mend
----

Both words now settle in the same cycle: the carried values, padded with
zeros, as the low word, and a zero word as the high word when the vector
needs one (commit 55a10d3, ``lane_f_dense``). A provisional word then waits
only for its vector to be taken, which needs nothing more from staging. The
specification says so in Dense staging (commit 8978a18). No other part of the
block holds a word on a condition that can end: the zero words that END
injects wait on a condition that lasts until the column retires.

Bench results
-------------

The run ``missing_values`` gained two sets of cases, each column followed by a
clean column on another lane (commits 04457ab to 07c1564):

* paced values, 168 columns at 32 bits without lists: a LEVELS beat with 1 to
  7 valid leaves and their values, a beat of 128 valid leaves, a beat of 128
  null leaves, and then the second beat's 128 values after a pause of 0 to 23
  idle cycles, which the bench checks at the port;
* first values never sent, 72 columns with two list depths at each width,
  whose first LEVELS beat's values never come.

A late-value column's summary is now expected with the model's errors, plus
error bit 2 where a value entry reads 0 in place of its value, since a column
whose late values all arrive in time reports no error.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of 7f6814c
     - Mended RTL
   * - paced values
     - stops at pauses 16, 19 and 22 for every count of 1 to 7 valid leaves,
       with 4 of 14 lines out: ``MISS cycle 22711: late values after 1 valid
       leaves, pause 16: not finished after 3000 cycles``
     - pass
   * - first values never sent
     - stops at 21 of 24 pauses at 8 bits, 21 at 16 bits, and at pauses 5 and
       12 at 32 bits: ``MISS cycle 108097: first values never sent at 8 bits,
       pause 0: not finished after 3000 cycles``
     - pass

The line ``+test=errors+surplus+missing_values`` ended in BENCH FAIL with 66
hangs on the old RTL and in BENCH PASS on the mended one, in Verilator. The
other eleven lines pass, with logs equal to those before the change, and the
throughput figures did not change: ``pairs_per_cycle`` 30.12,
``pairs_per_cycle_after_release`` 29.35, ``virus_pairs_per_cycle`` 30.76,
``short_lists_pairs_per_cycle`` 9.19, ``stall_drain_cycles`` 53. The line
takes 56,267 cycles where it took 16,904.

Weaknesses of the new cases: the block holds ``s_axis_tready`` low for 15
idle cycles after the last LEVELS beat (14 with two depths), so pauses up to
that length all look the same at the port. The never-sent columns draw their
pairs from fixed seeds that were seen to reach the defect, and a change in the
random generator or the lane's timing can make them miss it. The value check
stays loose, since any value entry of a late column may read 0.

Layout and sign-off
-------------------

Both levels were laid out anew from the mended RTL in a clean clone beside the
locked limits, with an empty home folder, on 15 cores, and an empty build
folder under ``/var/cache``.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Start
     - Time
   * - lane synthesis, layout, routing ECO and views
     - 55a10d3
     - 03:55
     - 4 min
   * - top synthesis and base layout to GDS
     - 55a10d3
     - 03:59
     - 28 min
   * - top slack run on the base layout (``-j 6``)
     - 55a10d3
     - 04:27
     - 13 min
   * - top timing ECO
     - 55a10d3
     - 04:40
     - 9 min
   * - lane whole run (``-j 6``)
     - 8978a18
     - 04:19
     - 59 min, SIGNOFF PASS
   * - top whole run (``-j 10``) in ``make signoff``
     - 8978a18
     - 05:19
     - stopped after 53 min, clocks failed (below)
   * - top timing ECO with the late port register step
     - e3aaacb
     - 06:18
     - 6 min
   * - ``make signoff SIGNOFF_FLAGS=--record``: every step before the top's
       whole run kept, then the top's whole run (``-j 10``) and the project's
       checks
     - e3aaacb
     - 06:24
     - top whole run 83 min, SIGNOFF PASS; checks 10 min, flat timing at SS
       failed (below)

A first lane run, started at 04:05 on 55a10d3 to see the layout checks early,
was stopped at 04:19 once the bench cases had landed; every check it had
reached passed.

Port skew at the top
--------------------

The first whole run on the new top failed one item of the clocks check::

   fail port_skew/func/SS/clk: 0.045043 ns (at most 0.04445), g_gather[2].u_gather.g_slot[1].g_word[1].word_data[118]$_DFF_P_/CLK at 0.5472, mean 0.5021; 2 of 2423 port registers over

The two registers end scan chains 34 and 35: ``word_data[114]`` drives
``scan_out[34]`` and ``word_data[118]`` takes ``scan_in[35]``. Sign-off counts
scan chain ends as port registers, and the gathers' branch is late in the
tree, while the ECO had looked only at early stream port registers. The ECO
now also finds the registers of the scan ports and moves any port register
that lies more than 20 ps after the mean from its clock leaf onto the leaf
buffer's input net, where a plain buffer drives the leaf, so that gating and
polarity stay as they were (commit e3aaacb)::

   eco: port register g_gather\[2\].u_gather.g_slot\[1\].g_word\[1\].word_data\[118\]$_DFF_P_ at 44.5 ps from the mean
   eco: port register u_ingress.beat_keep\[56\]$_DFF_P_ at 15.2 ps from the mean
   eco: 2 late port registers moved onto their leaf buffer's input
   eco: 0 clock delay buffers

The ECO's timer put the pair 44.5 ps after its own mean, where sign-off read
45.0 ps. The early group behind the egress meta gate, which needed a delay
buffer on the last layout, lay about 25 ps before the mean on this one, so the
clock delay step added none. On the ECO's layout the pair lies 22.6 ps after
the mean, the worst of the port registers, and its pins have the top's worst
clock slew at TT, 55.7 ps against 60 ps, because the leaf buffer's input net
is long.

Lane
----

The lane's whole run (``signoff run signoff/nra_lane.toml -j 6 --record``
through ``make signoff-lane-run``, commit 8978a18)::

   PASS  mutants      2 of 2 items passed, 1528 s
   SIGNOFF PASS nra_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier layout (``missing-values.rst``)
     - This layout
   * - cells after synthesis (sign-off's count)
     - 56,243
     - 55,764
   * - placed cells
     - 70,013
     - 74,610
   * - setup, SS
     - +46.8 ps
     - +32.8 ps (``vec_start_mask[2]`` to a back-end validity window)
   * - hold, FF
     - +7.7 ps
     - +6.3 ps (scan path into ``vec_offsets[296]``)
   * - clock-pin slew, TT
     - 32.3 ps
     - 31.7 ps
   * - power at the virus, TT
     - 69.73 mW
     - 69.25 mW
   * - static IR drop, VDD and VSS
     - 0.490% (3.43 mV), 0.473% (3.31 mV)
     - 0.825% (5.78 mV), 0.492% (3.45 mV)
   * - mutants, all and control draws
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - coverage through lane 0
     - 1,661 of 1,663 lines, 499 of 500 branches
     - the same
   * - router and deck violations
     - 0 and 0
     - 0 and 0

The lane's VDD drop rose because a clock leaf buffer (``clkbuf_leaf_26_clk``)
sits at the east end of a row that stops at tile SRAM 0's halo, at x = 49.1 um,
y = 57.0 um. Of the 164,537 VDD nodes, 21 drop more than 3.5 mV, all at that
row end. It passes the 0.9% of the budget, but the bound from a bump to a lane
cell now leaves 0.29% of VDD to the chip at 1.25 times virus power.

Top
---

The top's whole run in ``make signoff`` (``signoff run signoff/nra.toml -j 10
--record``, commit e3aaacb)::

   PASS  mutants      2 of 2 items passed, 1048 s
   PASS  slack        63 of 63 items passed, 1157 s
   PASS  clocks       18 of 18 items passed, 2984 s
   PASS  ir           2 of 2 items passed, 3507 s
   PASS  drc          3 of 3 items passed, 4195 s
   PASS  routing      6 of 6 items passed, 4965 s
   SIGNOFF PASS nra: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base layout (slack run)
     - After the timing ECO
   * - cells after synthesis (sign-off's count)
     - 39,323
     - 39,323
   * - setup, SS
     - -48.0 ps (1,150 ends)
     - +2.3 ps (``s_axis_tdata[1022]``)
   * - hold, FF
     - +12.0 ps
     - +14.1 ps (scan path in a gather)
   * - ``clk`` port registers, worst distance from the mean at SS
     -
     - 22.6 ps (the gather pair moved by the ECO)
   * - clock-pin slew, TT
     -
     - 55.7 ps
   * - power at the virus, TT
     -
     - 375.9 mW
   * - static IR drop, VDD and VSS
     -
     - 1.34% (9.38 mV), 1.32% (9.24 mV)
   * - mutants, all and control draws
     -
     - 26 of 30, 19 of 20
   * - coverage
     -
     - 2,076 of 2,078 lines, 690 of 692 branches
   * - router and deck violations
     - 0 (router)
     - 0 and 0

Project checks
--------------

``make checks`` at the end of ``make signoff`` failed in flat timing at SS
and passed everything else::

   FAIL: flat timing at SS, setup -4.0 ps, hold 26.4 ps
   PASS: flat timing at FF, setup 160.6 ps, hold 0.2 ps
   PASS: start bit to its synchronizer at FF, hold 9784.8 ps without the exception
   PASS: clock tree at SS, insertion 564.3 ps, skew across partitions 18.7 ps
   PASS: SLVT share at most 17.6% (nra), limit 28%
   PASS: virus cell power 166.57 mW, sustained workload 160.84 mW (ratio 1.036)
   PASS: scan shift of nra_lane, 8 chains of up to 2054 flops, 0 misses
   PASS: scan shift of nra, 40 chains of up to 2530 flops, 0 misses
   PASS: reset X check, rtl 0 unknown of 51151, netlist 0 unknown of 51151
   PASS: BIST and TAP runs on the netlists, 6 passed, 0 failed
   FAIL: checks that failed: check-flat

The lane's SLVT share is 13.4% (10,005 of 74,610 cells). The flat miss is on
the same path as sign-off's worst setup, ``s_axis_tdata[1022]`` into
``u_ingress.beat_data[1022]``, through nine hold buffers (total -98.4 ps over
the ends that miss). The flat script, run once more as a probe on the top alone with the
lanes as their timing views, read +3.2 ps on that path. Its capturing clock
arrived at 479.9 ps in both runs, and only the input budget's reference
moved:

.. list-table::
   :header-rows: 1

   * - At SS
     - Top alone, lanes as views
     - Flat check
   * - reference of the input budget (mean clock arrival over the registers)
     - 538.2 ps
     - 545.4 ps
   * - clock arrival at ``u_ingress.beat_data[1022]``
     - 479.9 ps
     - 479.9 ps
   * - setup slack
     - +3.2 ps
     - -4.0 ps

The flat check counts the mean over every register, the lanes' included,
which lies 7.2 ps after the top's own mean. The timing ECO's hold-buffer step
read only the 50 worst ends and left this end's nine hold buffers in place.
The next round (``runs/flat-input-margin.rst``) takes hold buffers off every
end within 20 ps of setup.

Not run or not checked
----------------------

No ``--release`` run was made. The base layouts were not built a second time
to compare digests. The IR maps in ``runs/`` are of the same grid on an
earlier layout. The bench's new cases were run in Verilator, and in sign-off's
bench, coverage and mutant checks, but not alone in a four-state simulator.
