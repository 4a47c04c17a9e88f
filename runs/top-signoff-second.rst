Top: whole sign-off, second run
===============================

``signoff run signoff/nra.toml -j 6 --record`` on the layout of the top's third
timing ECO and its grid ECO (variant ``final``, ``top-eco.rst`` and
``top-grid.rst``), with the lane's views from its routed layout and its
second whole run (``lane-signoff-second.rst``). It ran for 3 hours 42
minutes, the last check to end being the kit's DRC deck on 616 windows, and
ended in::

   SIGNOFF FAIL nra (not signed off): 24 passed; failed: slack, clocks, electrical; open: mutants, ir

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (``eco2``)
     - Second run (``final``)
   * - setup slack, SS, func
     - -4.3 ps, one end
     - -0.4 ps, one end (``u_ingress.s_axis_tready``), -0.0004 ns in all
   * - hold slack, every mode and corner
     - +15.8 ps in func; ``tdo`` -55.9 ps in shift and capture at FF
     - +15.8 ps (FF); ``tdo`` +54.1 ps at FF, +197.4 ps at SS
   * - slews over 0.32 ns
     - 3 pins on ``test_mode``
     - none
   * - IR drop at virus power, VDD / VSS
     - 2.83% / 4.16% (lanes not counted)
     - 2.18% / 2.43%, at the lanes (each counted at 71.6 mW)
   * - power in the IR analysis
     - 107 mW
     - 393 mW

Results by check
----------------

Passed: lock, size, structure, design, bench, equiv, coverage, placement,
rtl, crossings, grid, gatesim, power (393.3 mW, each lane at the 71.56 mW of
its own run), macros, parasitics, corners, exceptions, constrained, sdc, lvs,
routing (no router marker, open or short), drc (the kit's deck, clean),
levels and goals. Not applicable: frozen, antenna (ASAP7 has no antenna
rules), rebuilt, faults, and record, which wrote its 22 figures to
``runs/signoff.csv``.

Open (on the pending list): ir, as in ``top-grid.rst``, and mutants, 25 of 30
(83.3% against 85%, with two more proved equivalent), the survivors of the
first run.

Failed:

* clocks, three items, one a mode: at the typical corner four registers of
  one leaf under gather 1's slot 1 word 1 clock gate see 60.8 to 61.3 ps of
  clock slew, against ASAP7's 60 ps. The second ECO's layout reads the same
  pins 0.6 ps higher, so the ECOs did not cause it; the first run had not
  reached the check. Now on the pending list.
* slack, one setup end at SS, -0.4 ps (pending), and six pending rows of
  ``tdo``'s output hold under which nothing failed any more: ``tdo`` meets
  its hold by 54.1 ps at FF.
* electrical: three pending rows of ``test_mode`` slews under which nothing
  failed any more; no pin is over its limit (worst 0.315 ns against 0.32).


The run was started with the pending list of the first run, whose rows for
``tdo``'s output hold (six) and the ``test_mode`` slews (three) no longer had
anything under them: sign-off fails a row under which nothing fails, so slack
and electrical read as failed. With those rows taken out, a run of the two
checks on the same layout (``signoff run signoff/nra.toml --only
slack,electrical``) gave electrical PASS (19 of 19) and slack OPEN (62 of 63,
the setup row open).
