Top: whole sign-off, first run
==============================

``signoff run signoff/nra.toml`` on the layout of the top's second timing ECO
(``top-eco.rst``, variant ``eco2``), with the lane's views from its routed
layout and the final bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 39,796 (20,287 registers)
   * - die
     - 694.656 x 434.16 um = 301,592 um2
   * - setup slack, SS, func
     - -4.3 ps, one end (``u_ingress.s_axis_tready``), -0.004 ns in all
   * - hold slack, func, every corner
     - met (+15.8 ps at FF)
   * - output hold of ``tdo``, shift and capture
     - -25.2 ps at SS, -55.9 ps at FF
   * - slews over 0.32 ns, SS
     - 2 pins: ``test_mode`` into lane 3 (0.330 ns) and the line stage 3
       clock gate's test enable (0.332 ns)
   * - IR drop at virus power
     - VDD 2.83% (19.8 mV, at the descriptor table's SRAM), VSS 4.16% (29.1 mV,
       at egress bank 3), before any fix; limit 1.5%

The power check passed; the run's power figure is written only at its end.
Its ``power/instances.tsv`` sums to 85.3 mW over the top's own cells and
SRAMs (Liberty power, before the SRAMs' planned figures are added); each lane
counts with the 71.6 mW of its own run.

Results by check:

Passed: lock, size, structure, design, bench, equiv, coverage, rtl,
placement, crossings, grid, gatesim, power, parasitics, corners, macros, lvs.
Failed: slack and electrical, as above, and ir. Not finished when this was
written, and so without a verdict: routing, drc, the timing audits (clocks,
sdc, constrained, exceptions), mutants and levels.

The IR maps at virus power before any fix (``nra_ir_vdd.png``,
``nra_ir_vss.png``, red at the 1.5% limit) show the worst drop at the SRAMs,
each counted at its full figure every cycle through pins on M4, then at the
west edge by the ingress's port buffers and registers, and in the band under
lane 1, where the dispatcher's bus registers and the bus stages stand. The first column of VDD bumps stands 71.5 um
from the west edge, so the ingress is fed from one side.

The ``tdo`` miss comes from the second ECO round: its slew repair resized the
two delay cells that the first round put in front of the port, which had met
the port's hold with 15.8 ps to spare. The setup miss is the path from
``s_axis_tdest`` through the ingress's ready logic into the ``s_axis_tready``
register, which still carries four hold buffers between its gates; the second
round took out only the buffers strung straight after the ports. The two
slews lie on the ``test_mode`` net into lane 3 and into the line stage's
clock gate under it.
