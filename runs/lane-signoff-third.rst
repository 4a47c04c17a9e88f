Lane: sign-off with the new bench
=================================

The bench changed after the lane's second whole run (``lane-signoff-second.rst``):
the power virus follows the requirements' definition, every START is checked
for the ingress's timing, BIST runs are checked to their exact length, and a
fault is planted in single macros. The lane's layout, RTL and constraints did
not change. The lane was signed off again with ``signoff run
signoff/nra_lane.toml -j 6 --out build/signoff/nra_lane_r3`` on commit
03c678d.

Two faults of the bench showed up on the way and were fixed before the run
that counts:

* The lane's own design file lacked the bench's new START timing package, so
  the lane's gate-level bench did not build (``tb/nra_tb.sv:283:3: Reference
  to 'start_watch' before declaration``).
* The memory models matched a planted fault against the instance path, which a
  flattened netlist writes with a prefix of its own (``u_u_lane2`` for
  ``u_lane2``). At the top, the gate-level ``bist_fault`` runs planted nothing
  and failed on every seed (``fail bits 0x00000000, expected 0x00100000``).
  The models now match each level of the path by its end. The top's
  gate-level check then passed 24 of 24.

Result
------

::

   PASS  lvs          7 of 7 items passed, 443 s
   PASS  bench        15 of 15 items passed, 1414 s
   PASS  slack        54 of 54 items passed, 1503 s
   PASS  power        3 of 3 items passed, 2298 s
   PASS  ir           2 of 2 items passed, 2522 s
   PASS  gatesim      24 of 24 items passed, 2562 s
   PASS  drc          3 of 3 items passed, 2975 s
   PASS  mutants      2 of 2 items passed, 3230 s
   ERROR sdc          0 of 1 items passed, 3969 s
   ERROR exceptions   0 of 1 items passed, 3969 s
   ERROR clocks       0 of 1 items passed, 3969 s
   ERROR constrained  0 of 1 items passed, 3969 s
   OSError: [Errno 28] No space left on device

Every check that finished passed, 26 in all. The disk of the build machine
filled 66 minutes into the run, while the timing audits (sdc, exceptions,
clocks, constrained) were still going, and the run stopped without a verdict.
Those four checks read the layout and the constraints only, which are those of
the second whole run, where they passed. They were not run again here, so the
lane has no whole run with the new bench that ends in a verdict.

The record check failed too, as it must after a change of bench: the run's
``bench_cycles`` is 2,827 against 2,696 in ``runs/signoff.csv``, which the next
whole run with ``--record`` writes anew.

The power and IR figures of this run belong to a state of the bench between
the first and the final form of the new virus (67.3 mW, the figure of the first
form); the lane's power and IR at the final virus come from a run of those two
checks alone, below.

Power and IR at the final virus
-------------------------------

``signoff run signoff/nra_lane.toml --only power,ir -j 3 --out
build/signoff/nra_lane_virus2`` on commit 8f1c7c1, whose bench holds the final
virus (40,960 pairs a lane, a window of 4,845 ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - One-depth virus (second whole run)
     - First four-depth form
     - Final four-depth virus
   * - power, in all
     - 71.6 mW
     - 67.3 mW
     - 68.9 mW
   * - cells (internal, switching, leakage)
     - 28.5 mW
     - 24.1 mW
     - 25.6 mW (33.3 and 10.7 with the macros' own, 0.9)
   * - SRAMs, as sign-off counts them
     - 43.1 mW
     - 43.2 mW
     - 43.2 mW
   * - IR drop, VDD
     - 0.483%
     - 0.483% (3.38 mV)
     - 0.483% (3.38 mV), at a clock leaf buffer on the north edge
   * - IR drop, VSS
     - 0.498%
     - 0.467% (3.27 mV)
     - 0.467% (3.27 mV)

The lane's worst drop sits at a clock leaf buffer, whose current does not
change with the data, so the virus moves it little. The maps
``nra_lane_ir_vdd_virus.png`` and ``nra_lane_ir_vss_virus.png`` are drawn
from this run.
