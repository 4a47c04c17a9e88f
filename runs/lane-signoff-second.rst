Lane: whole sign-off, second run
================================

The lane was rebuilt from synthesis to GDS with the flow of commit bf1a7f4 (``make lane-route``,
then ``make lane-eco``, whose router check found no violation to clear, so the
ECO stage passed the layout on unchanged), and ``signoff run
signoff/nra_lane.toml`` ran on it twice. The first run, with the default
time-out, passed 23 checks; its timing audits (clocks, sdc, constrained,
exceptions) for capture mode at SS were stopped after 60 minutes, and its
power virus was an intermediate version of the bench. The second run, with
``patience = 6`` and the final bench, is the one below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 55,395 (55,265 logic cells, 16,380 registers)
   * - die
     - 137.268 x 234.36 um = 32,170 um2
   * - setup slack, SS, func
     - +29.1 ps
   * - hold slack, FF
     - +7.5 ps
   * - routing, DRC
     - no router violation, no deck violation
   * - IR drop at virus power
     - VDD 0.483%, VSS 0.498% (limit 0.9%)
   * - mutants, coverage
     - 93.3% caught; 100% of lines and branches

Verdict: ``SIGNOFF PASS nra_lane: 27 passed; not applicable: frozen, antenna,
rebuilt, levels, goals, faults, record``. The timing audits (clocks, sdc,
constrained, exceptions) took 9,130 s of the run's 9,136; the figures went to
``runs/signoff.csv``. Power at the virus was 71.6 mW.

IR maps at virus power, before any fix, drawn by ``scripts/ir_map.py`` from the
run's voltage files, red at the 0.9% limit (``nra_lane_ir_vdd.png``,
``nra_lane_ir_vss.png``). The SRAMs show dark, since the map has only cell pins. The
highest drops lie in the channel between the two northern SRAM stacks and in a
spot on the west side about 90 um up; the worst is about half the limit, so no
strap was added.
