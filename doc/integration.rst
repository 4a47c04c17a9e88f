Integration notes
=================

The nested record assembler (``nra``) is a hard block of 694.656 x 434.16 um
(301,592 um\ :sup:`2`) in ASAP7 with 29 SRAM macros inside. It takes levels and
dense values from the decompressors on its west edge and sends finished lines
to the network-on-chip bridge from its east edge. Eight copies sit on each die.
The behaviour at every port is specified in Interface, and the sizes and
budgets below are derived in the specification. Each measured figure names the
run record under ``runs/`` that it comes from.

Both levels pass the sign-off command's whole run under its release bars
(SIGNOFF PASS, ``signoff-release.rst``). The open items at the end of this page
say what is still missing.

Pins
----

Signals route on M1 to M7 inside the block, and M8 and M9 carry only power, so
nothing of yours may cross the block on those two layers. Every signal pin sits
on the die edge. Positions below are pin centres in um from the block's
southwest corner, and the LEF gives each pin's exact shape.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Ports
     - Pins
     - Span
   * - west
     - M4 (664), M6 (496)
     - ``s_axis_*``
     - 1,160
     - y = 76.0 to 175.4 (``s_axis_tkeep`` from 76.0, ``s_axis_tdata`` from
       89.4); ``s_axis_tlast``, which the block ignores, at y = 2.0
   * - east
     - M4 (686), M6 (513)
     - ``m_axis_*``
     - 1,199
     - y = 90.0 to 203.7
   * - south
     - M5
     - ``clk`` at x = 4.0, ``rst_n`` at x = 20.0
     - 2
     -
   * - south
     - M5
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``
     - 6
     - ``tck`` at x = 91.2, the others at x = 124.5 to 124.9
   * - south
     - M5
     - ``scan_en`` at x = 440.1; ``scan_in[39:0]``, ``scan_out[39:0]``
     - 81
     - x = 12.3 to 589.9; each lane's eight chains under that lane, the top's
       eight (bits 32 to 39) along the band

The figures come from the final DEF of the delivered layout
(``runs/flat-input-margin.rst``).

Clock
-----

Bring ``clk`` from the chip's clock spine to its pin at the southwest corner
(M5, x = 4.0 um on the south edge). Inside, the clock passes the clock mux and
a buffered trunk along the south band, then an H to the four lanes. The
specification allows at most 595 ps of insertion delay at SS and 100 ps of skew
across the lanes and the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - insertion delay, every register
     - at most 564.3 ps
     -
     -
     - ``make checks`` (flat, both netlists)
   * - skew across partitions
     - 18.9 ps
     -
     -
     - ``make checks``
   * - mean arrival at the 2,423 ``clk`` port registers
     - 502.1 ps
     - 392.7 ps
     - 334.4 ps
     - top's whole run
   * - skew among those registers (limit 44.45 ps)
     - 22.5 ps
     - 21.0 ps
     - 22.7 ps
     - top's whole run
   * - mean arrival at the 9 ``tck`` port registers
     - 262.4 ps
     - 205.2 ps
     - 176.6 ps
     - top's whole run

The figures come from the delivered layout (``runs/flat-input-margin.rst``).

The port budgets below count from the mean clock arrival at the port
registers, which lies one insertion delay after the pin. The block's Liberty
times the ports from the ``clk`` pin, so that delay is included when you time
the block by its views. When you plan the neighbours by the budgets instead,
balance their clocks to the registers' arrival (502 ps at SS) and not to the
pin.

``tck`` runs at up to 50 MHz and is asynchronous to ``clk``. With ``test_mode``
at 1 it clocks every core register, so ``test_mode`` must be 0 in normal
operation.

Port budgets
------------

The budgets are the delays outside the block, counted from the mean clock
arrival at the port registers. Both AXI4-Stream interfaces are registered
inside the block, with no combinational path from port to port, so you can
add a register slice outside if your wire is longer than planned.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside budget
     - Worst slack inside, top's final layout
   * - ``s_axis_*`` inputs, ``s_axis_tready``
     - 355 ps
     - setup +25.4 ps at SS (``s_axis_tdata[656]``), hold +42.7 ps at FF
       (``s_axis_tdest[0]``)
   * - ``m_axis_*`` outputs, ``m_axis_tready``
     - 445 ps
     - setup +115.0 ps at SS (``m_axis_tdata[932]``), hold +73.1 ps at FF
       (``m_axis_tdata[31]``); ``m_axis_tready`` setup +22.3 ps at SS
   * - test ports, scan ports
     - 10 ns (half the ``tck`` period)
     - ``tdo`` setup +8.48 ns at SS (func mode), hold +430 ps at FF (shift
       and capture modes)

The slack figures come from the top's whole sign-off run on the delivered
layout (``runs/flat-input-margin.rst``). Your neighbour on the west must deliver
``s_axis_*`` within 355 ps of the registers' clock, and the bridge must
capture ``m_axis_*`` with 445 ps left for its wire and setup.

``tdo`` changes on the falling edge of ``tck``, and its budget counts to the
next falling edge, one period after the launch, which suits a tester that
strobes there. ``tdo`` follows the falling edge at the ``tck`` pin by 1.78 ns
at SS and 0.92 ns at FF. A receiver on an IEEE 1149.1 chain samples on the
rising edge in between, so it has half the period less that delay for its
wire and setup, 8.22 ns at SS with ``tck`` at 50 MHz.

Reset
-----

``rst_n`` is active low and asynchronous at the port. The block synchronizes
both its assertion and its release to ``clk``, so you can drive it from any
source, but ``clk`` must run while it is low, because the core's registers
reset on ``clk`` edges. The core enters reset two to four cycles after
``rst_n`` falls, and ``s_axis_tready`` rises five or six cycles after
``rst_n`` rises. While the core is
in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are 0, and the first beat
offered after the release is taken as soon as ``s_axis_tready`` rises. A core
reset drops every column and queued line, keeps the descriptors, stops a
memory BIST run and leaves the test access port alone. It is held off while
``test_mode`` is 1.

``trst_n`` resets the test access port at once, whether ``tck`` runs or not,
and leaves the core alone, so a BIST run in progress goes on to its end.
Release it with ``tms`` at 1 or with ``tck`` stopped, so that the controller
stays in Test-Logic-Reset whatever the timing of the release. Interface,
section "Resets", gives the full behaviour.

Producer rules
--------------

Send each lane's column as START, then its LEVELS and VALUES beats, then END.
Every LEVELS beat must be followed by all the values that its valid leaves take
before the next LEVELS beat of that lane, and all of a column's values must
come before its END. Interleave the lanes' beats as you like, preferably so
that each lane gets a share in proportion to its work, because a beat for a
lane whose input queue is full holds ``s_axis_tready`` low for every lane until
that lane takes data. Under these rules the block never deadlocks, and it
reaches up to 32 pairs a cycle while the streams keep pace (30.12 on the
sustained workload, ``signoff.csv``). Interface, section "Producer rules", is
the reference.

Power and bumps
---------------

VDD and VSS bumps sit on a 50 um grid over the whole block, alternating along
each column and across each row, so every column carries both rails. Columns
stand at x = 22.3 + 50i um (i = 0 to 13) and rows at y = 16.6 + 50j um
(j = 0 to 8), and the bump at column i and row j is VSS where i + j is even.
That gives 63 bumps for each rail. M9 covers the block in 1.8 um straps of VDD
and VSS in turn, 3 um apart, and each bump's 16 um pad lands on the straps of
its own rail under it.

.. list-table::
   :header-rows: 1

   * - Figure at virus power (TT, 0.70 V)
     - Value
     - Run
   * - block power, as the top's IR analysis counts it
     - 375.8 mW (each lane at 69.25 mW, from the lane's own whole run)
     - top's whole run
   * - each lane at the virus
     - 69.25 mW (SRAMs 43.2 as sign-off counts them)
     - lane's whole run
   * - current in each rail
     - 537 mA (671 mA at 1.25 times virus power)
     - from 375.8 mW at 0.70 V
   * - mean current a bump
     - 8.5 mA (63 bumps a rail)
     - from 537 mA
   * - cell power, virus against the sustained workload
     - 166.46 mW against 160.83 mW
     - ``make checks`` on the final netlists

The runs are those of the delivered layout (``runs/flat-input-margin.rst``).

The SRAM figures rest on typical-only macro models and on the specification's
per-macro access power, so they are estimates. Leakage is under 1 mW at each
level. The current of single bumps has not been extracted from the solver's
files, so plan the package with the mean and the IR maps
(``runs/nra_ir_vdd_grid.png``, ``runs/nra_ir_vss_grid.png``, of the same grid on an earlier layout).

IR drop
-------

The specification allows 3% of static drop per rail at 1.25 times virus
power, from the bump pads to the cells. Static drop is linear in current, so
at virus power, where sign-off analyses it, the limit is 2.4%. The drops of
the two levels add along a path from a bump to a lane cell, so the 2.4% is
shared out as 1.5% for the top (bumps to lane pins and the top's cells) and
0.9% inside a lane.

.. list-table::
   :header-rows: 1

   * - Drop at virus power
     - Limit
     - VDD
     - VSS
     - Run
   * - top, worst node
     - 1.5%
     - 1.30% (9.12 mV, x = 28.5 um, y = 13.0 um, at the descriptor SRAM)
     - 1.32% (9.24 mV, x = 78.7 um, y = 302.9 um, in lane 0's outline)
     - top's whole run
   * - inside a lane
     - 0.9%
     - 0.825% (5.78 mV)
     - 0.492% (3.45 mV)
     - lane's whole run
   * - bump to lane cell, bound (worst of each level added)
     - 2.4%
     - 2.13%
     - 1.81%
     - sum of the rows above
   * - the same at 1.25 times virus power
     - 3%
     - 2.66%
     - 2.27%
     - scaled

The runs are those of the delivered layout (``runs/flat-input-margin.rst``).

Sign-off feeds every bump at the ideal supply. The drop ahead of the bump pads
(package, bumps and the chip's own supply network) therefore belongs to the
chip and is not part of the block's 3%. At 1.25 times virus power the block
uses at most 2.66% of its 3% on VDD and 2.27% on VSS, which leaves about
0.34% (2.4 mV) of VDD and 0.73% (5.1 mV) of VSS to the chip. The static analysis at both levels is described in
``ir.rst``.

Scan
----

Scan uses 40 chains at the top's pins. Chains 0 to 31 pass through the lanes,
eight a lane from lane 0 on, and hold up to 2,054 flops each. Chains 32 to
39 belong to the top and hold up to 2,530 flops (``make checks``, scan shift).
To test the block:

#. Set ``test_mode`` to 1. Every core register is then clocked from ``tck``
   through the clock mux, and the core reset is held off.
#. Shift with ``scan_en`` at 1 at up to 50 MHz on ``tck``. A full load takes
   2,530 cycles, 50.6 us at 20 ns.
#. Capture with ``scan_en`` at 0 for one ``tck`` cycle, then shift out while
   the next pattern shifts in.
#. Return ``test_mode`` and ``scan_en`` to 0 and reset the core with
   ``rst_n`` before normal operation.

The kit's scan flop has only an inverted output, so a chain may invert from
``scan_in`` to ``scan_out``. The chains, their order, lengths and polarity
come with the netlist, where ``scripts/scan_chains.py`` traces them. The
reset synchronizer, the crossing synchronizers and the TAP's asynchronously
reset registers are not in any chain.

Test access port and memory BIST
--------------------------------

The test access port follows IEEE 1149.1, except that the manufacturer field
of IDCODE is 0 (Interface, section "Test access port"). It has a 4-bit
instruction register that captures 0001. Its instructions are IDCODE (0001, reads 0x1A55E001),
MBIST_CTRL (0010), MBIST_STATUS (0011) and BYPASS (1111), and every other code
selects the bypass register. Interface, sections "Test access port" and
"Memory BIST", give the registers in full.

To run the memory BIST over all 29 macros, with ``clk`` running at its full
rate and no column in progress:

#. Reset the TAP with ``trst_n`` or five ``tck`` cycles with ``tms`` at 1.
#. Load MBIST_CTRL, shift 0 into its one bit, then shift 1 in a second
   Shift-DR pass. The rise of the bit starts one run.
#. Load MBIST_STATUS and shift out its 30 bits until bit 0 (done) reads 1.
   Bits 29:1 are then the fail bits, and 0 means the macro passed.
#. Write every descriptor again with CONFIG beats, because the run
   overwrites all memories.

The run takes March C- over every macro at one operation a ``clk`` cycle and
holds ``s_axis_tready`` low for 2,569 cycles (2.28 us at 889 ps). Done is
seen through the TAP about 3,375 cycles (3.0 us) after the start bit is
written (``bist-netlist.rst``). The fail bits, from bit 1 up, are the
descriptor table, the egress queue banks 0 to 3, then for each lane from 0 to
3 its tile buffers 0 and 1, dense staging 0 and 1 and output staging 0 and 1.
A start bit left at 1 across a core reset starts nothing, so write 0 and then
1 for the next run. A core reset clears done but keeps the fail bits until the
next start, so a status read captured just after the reset can still show the
last run's done with its fail bits.

On the final netlists of both levels, a clean run read status 0x00000001, and
a fault planted in lane 2's second dense staging bank alone read 0x00200001,
fail bit 21 and no other. Five more runs planted faults in groups such that
each fail bit had to read back its own number, and all did
(``bist-netlist.rst``).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the top with the four lanes merged in
   * - LEF
     - the block's abstract, with its signal pins and its supply grid
   * - Liberty
     - the top at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), the lane also at TT
   * - netlist
     - the final Verilog netlist of the top and of the lane
   * - SPEF
     - extracted parasitics of the top and of the lane at SS, TT and FF
   * - SDC
     - one file per mode, ``func``, ``shift`` and ``capture``

``make signoff`` builds every level from the checkout to GDS and runs both
sign-off runs, and ``make views`` then writes these files to ``build/views/``.
The SRAM timing and power in the views rest on typical-only macro models and
are estimates. None of the views is kept in the repository.

Open items
----------

These items are still open.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - What it means for you
     - Run
   * - the top's mutant score
     - 25 of 30 caught, 26 needed
     - nothing at the ports: the five survivors change no output under the
       producer rules (``tb/README.rst``)
     - top's whole run
   * - current of single bumps
     - not extracted
     - plan the package with the mean per bump
     -
   * - the ``--release`` runs
     - not run on the delivered layout
     - the release bars need an empty list of open items
     -

The SRAM figures throughout rest on typical-only views and are estimates, and
the BIST was simulated without delays, with only stuck-at-1 faults planted
(``bist-netlist.rst``).
