Top: checks on the final layout
===============================

The final layout of the top is the grid ECO (``make top-grid``, variant
``final``) on the fourth timing ECO (``make top-fix``, variant ``eco4``,
``top-fix.rst``). The grid ECO adds M7 straps over the lanes and VDD straps
on M8 near the descriptor SRAM (``top-ir-paths.rst``); its check proved that
no signal wire reaches M7 over a lane and that nothing else below M8 changed:

::

   grid: 14300 new supply shapes on M7 and M6-M7 cuts over the lanes
   grid: the grid below M7 is unchanged but for 0 strap ends

A whole sign-off run on this layout was started and stopped twice: the first
(``-j 8``) was ended by the kernel's out-of-memory killer after 15 minutes,
when it shared the machine with the lane's whole run and two other sign-off
runs; the second attempt at the checks that the changes touch (``--only
slack,electrical,gatesim,power,ir,routing,drc,lvs``) stopped when the disk
filled. The checks were then run again in two parts:

* ``signoff run signoff/nra.toml --only slack,electrical,gatesim,power,ir,routing,drc,lvs -j 6 --out build/signoff/nra_final_a``
  (gate-level bench and power finished before the disk filled);
* ``signoff run signoff/nra.toml --only slack,electrical,ir,routing,drc,lvs -j 8 --out build/signoff/nra_final_b``
  on commit 8f1c7c1.

The project's own checks ran on the views of the second: ``make check-flat
check-clock check-slvt`` with ``CHECK_TOP_NETLIST`` and the
``CHECK_TOP_SPEF_*`` of ``build/signoff/nra_final_b``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Second whole run (``top-signoff-second.rst``)
     - Final layout
   * - setup, worst of every mode (SS)
     - -0.4 ps, ``s_axis_tready``
     - +31.3 ps, ``u_egress.m_axis_tlast``
   * - hold, worst of every mode (FF)
     - +15.8 ps
     - +13.3 ps (shift and capture, ``s_axis_tdest[0]`` to ``beat_lane[0]``);
       +15.8 ps in func
   * - slack check
     - FAIL
     - PASS, 63 of 63
   * - electrical
     - PASS after the pending rows were removed
     - PASS, 19 of 19 (worst slew 0.317 ns against 0.32)
   * - gate-level bench
     - PASS
     - PASS, 24 of 24 (``nra_final_a``)
   * - power at the virus
     - 393.3 mW (one-depth virus)
     - PASS (``nra_final_a``, final virus); figure below
   * - flat timing, SS setup / hold
     - -6.3 / +26.1 ps
     - +25.6 / +26.1 ps
   * - flat timing, FF setup / hold
     - +174.2 / +5.2 ps
     - +173.6 / +4.6 ps
   * - clock insertion, skew across partitions
     - 543.4 ps, 18.7 ps
     - 544.5 ps, 18.5 ps
   * - SLVT share, lane / top
     - 6.7% / 18.7%
     - 6.7% / 18.7%
   * - static IR drop, VDD
     - 2.18% (15.2 mV, lane 0)
     - 1.30% (9.13 mV, descriptor SRAM); lanes 7.56 mV, the top's cells
       8.66 mV
   * - static IR drop, VSS
     - 2.43% (17.0 mV, lane 1)
     - 1.30% (9.09 mV, lane 0); SRAMs 8.60 mV, the top's cells 8.63 mV
   * - power in the IR analysis
     - 393.3 mW
     - 384 mW (lanes at 71.56 mW each, from the lane's previous whole run)

The IR figures are the solver's own summary and node files of
``nra_final_b`` (``ir/VDD.log``, ``ir/VSS.log``: ``Percentage drop : 1.30 %``
on each net); the limit is 1.5%. The lane counts at the 71.56 mW of its
previous whole run, above its 68.9 mW at the final virus
(``lane-signoff-third.rst``).

Not finished
------------

At the time of writing, ``nra_final_b`` had not finished the kit's DRC deck
(93 of 616 windows after 75 minutes), the router's check or LVS, so the grid
ECO's new M7 and M8 straps have not been through either deck on this layout.
Its ``ir`` check passed (``PASS  ir  2 of 2 items passed, 6083 s``). The timing audits (sdc,
constrained, exceptions), clocks, and the function and logic checks were not
run on this layout; clock-pin slew and port skew passed on the fourth ECO's
first layout (``top-fix.rst``), whose clock tree is the same.
