Release sign-off of both levels
===============================

Both levels were run whole with the release bars, under which an open item
fails, on their final layouts: the lane after its routing ECO (layout of flow
bf1a7f4) and the top after the grid ECO on its fourth timing ECO (variant
``final``, flow of 8f1c7c1; ``top-final.rst``). ``signoff/pending`` lists
nothing. The sign-off command was version 1.6d.

Record first
------------

The release bars compare the main figures with ``runs/signoff.csv``, which
held those of the previous whole runs (the one-depth virus, and the top
before its fourth timing ECO). The checks whose figures had moved were first
run with ``--record`` (``--release`` can't write the record):

::

   signoff run signoff/nra.toml --only bench,size,placement,power,slack -j 8 --record --out build/signoff/nra_rec
   signoff run signoff/nra_lane.toml --only bench,power -j 4 --record --out build/signoff/nra_lane_rec

Both passed. The record then took the four-depth virus's bench figures
(5,449 cycles, 30.76 pairs a cycle in the virus), the top's power (393.3 to
383.7 mW), setup (-0.4 to +31.3 ps) and hold (+15.8 to +13.3 ps), and the
lane's power (71.56 to 68.88 mW); commit 1659236.

The runs
--------

::

   signoff run signoff/nra_lane.toml -j 4 --release --out build/signoff/nra_lane_release
   signoff run signoff/nra.toml -j 8 --release

The top's run is that of commit 1659236. The lane's began just before that
commit landed, from a working tree that differed from it only in the top's
rows of ``runs/signoff.csv``, which the lane does not read. The lane's run
went to a folder of its own, because the top's run reads
``build/signoff/nra_lane`` (its levels check, and each lane's power for the
top's power and IR). That folder holds the lane's previous whole run, which
passed on the same GDS and RTL with the one-depth virus, so the top counts
each lane at 71.56 mW where the lane draws 68.88 mW at the final virus: the
top's power and drop at the lanes err on the safe side by 4 x 2.7 mW.

The two runs shared the machine (15 cores): 2 h 30 min for the lane at
``-j 4`` and 3 h 23 min for the top at ``-j 8``.

Verdicts
--------

::

   SIGNOFF PASS nra_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nra: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"release": true``.

Excerpts of the top's run:

::

   PASS  mutants      2 of 2 items passed, 2246 s
   PASS  lvs          7 of 7 items passed, 3628 s
   PASS  power        4 of 4 items passed, 4387 s
   PASS  slack        63 of 63 items passed, 4596 s
   PASS  ir           2 of 2 items passed, 8296 s
   PASS  clocks       18 of 18 items passed, 8401 s
   PASS  routing      6 of 6 items passed, 11602 s
   PASS  drc          3 of 3 items passed, 12157 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   ir drop/VDD   1.3047 % (at most 1.5), 9.13 mV at u_desc.u_macro (28.52, 12.96)
   ir drop/VSS   1.2983 % (at most 1.5), 9.09 mV at u_lane0 (78.714, 302.913)
   power total   383.7 mW on the run test=virus, mode func, corner TT
   mutants all   86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   clocks slew/func/TT   44.54 ps (at most 60); 0 of 20287 pins over
   clocks port_skew/func/SS/clk   0.023238 ns (at most 0.04445)
   electrical slew/func/SS   0 pins over; worst rebuffer110113/A 0.3154 ns (at most 0.32)
   drc deck   ran 258 rules
   lvs opens  0 of 84478 nets open
   levels nra_lane   build/signoff/nra_lane/report.json says PASS
   goals die_area_um2   3.0159e+05 (at most 3.0159e+05)

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - nra_lane
     - nra
   * - setup, worst of every mode (SS)
     - +29.1 ps
     - +31.3 ps (``u_egress.m_axis_tlast``)
   * - hold, worst of every mode (FF)
     - +7.5 ps
     - +13.3 ps
   * - clock-pin slew (TT), limit 60 ps
     - 32.5 ps
     - 44.5 ps
   * - port skew (SS), limit 44.45 ps
     - 13.4 ps
     - 23.2 ps
   * - power at the virus (TT)
     - 68.88 mW
     - 383.7 mW (lanes at 71.56 mW each)
   * - static IR drop, VDD / VSS
     - 0.483% / 0.467% (limit 0.9%)
     - 1.305% / 1.298% (limit 1.5%)
   * - mutants caught
     - 28 of 30 (93.3%)
     - 26 of 30 (86.7%)
   * - DRC deck, router violations, LVS opens and shorts
     - 0, 0, 0
     - 0, 0, 0
   * - virus, pairs a cycle
     - 30.76
     - 30.76
   * - cell area, die area
     - 11,429 um2, 32,170 um2
     - 12,840 um2 (top's own cells), 301,592 um2
   * - wire length
     - 655 mm
     - 2,861 mm

What these runs do not show
---------------------------

* ``make signoff`` was not run from a clean checkout. The layouts were built
  by the flow's stages over several sessions, with the flow scripts as
  committed then, and no run from a clean checkout has confirmed that they
  rebuild.
* Sign-off times the top through the lane's Liberty views, not flat. The
  project's flat timing on these two runs' netlists and wires passed
  (``make checks``; ``checks-release.rst``).
* The lane's parasitics leave out the top's supply metal above it, which
  costs 0.4 ps of the lane's setup slack (``lane-top-metal.rst``).
