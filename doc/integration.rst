Integration notes
=================

The nested record assembler (``nra``) is a hard block of about 490 x 306 um in
ASAP7 on the first outline, with 29 SRAM macros inside. It takes levels and
dense values from the decompressors on its west edge and sends finished lines to
the network-on-chip bridge from its east edge. Eight copies sit on each die. The
behaviour at every port is specified in Interface, and the sizes and budgets
below are derived in the specification.

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Place
     - Clock
     - Outside budget
   * - core clock and reset
     - ``clk``, ``rst_n``
     - ``clk`` at the southwest corner
     - ``clk``
     - ``rst_n`` is asynchronous
   * - ingress (AXI4-Stream)
     - ``s_axis_*``
     - west edge
     - ``clk``
     - 355 ps, ``s_axis_tready`` included
   * - egress (AXI4-Stream)
     - ``m_axis_*``
     - east edge
     - ``clk``
     - 445 ps, ``m_axis_tready`` included
   * - test access port
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - south edge
     - ``tck``, 20 ns
     - half the ``tck`` period
   * - scan and test mode
     - ``test_mode``, ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - south edge
     - ``tck``
     - half the ``tck`` period

The budgets are the delays outside the block, counted from the mean clock
arrival at the block's registers. Your neighbour on the west must deliver
``s_axis_*`` within 355 ps of that arrival, and the bridge must capture
``m_axis_*`` with 445 ps left for its wire and setup. Both interfaces are
registered inside the block, with no combinational path from port to port, so
you can add a register slice outside if the wire is longer than planned. The LEF
gives the pin positions and layers.

Clock
-----

Bring ``clk`` from the chip's clock spine to the pin at the southwest corner.
Inside, the clock passes the clock mux and a trunk along the south band, then an
H to the four lanes. The insertion delay from the pin to the registers is at
most 595 ps at SS, and skew across the lanes and the top is at most 100 ps. The
port budgets count from the mean clock arrival at the block's registers, which
lies one insertion delay after the pin. The block's Liberty times the ports from
the ``clk`` pin, so that delay is included when you time the block by its views.
When you plan the neighbours by the budgets, balance their clocks to the
registers' arrival and not to the pin.

``tck`` runs at up to 50 MHz and is asynchronous to ``clk``. With ``test_mode`` at
1 it clocks every core register, so ``test_mode`` must be 0 in normal operation.

Reset
-----

``rst_n`` is active low and asynchronous at the port. The block synchronizes
both its assertion and its release to ``clk``, so you can drive it from any
source. The core enters reset a few cycles after ``rst_n`` falls and leaves it a
few cycles after it rises. While the core is in reset, ``s_axis_tready`` and
``m_axis_tvalid`` are 0. A core reset drops every column and queued line but
keeps the descriptors and leaves the test access port alone.

``trst_n`` resets the test access port at once, whether ``tck`` runs or not, and
leaves the core alone. Release it with ``tms`` at 1 or with ``tck`` stopped, so
the controller stays in Test-Logic-Reset whatever the timing of the release.
Interface, section "Resets", gives the full behaviour.

Producer rules
--------------

Send each lane's column as START, then its LEVELS and VALUES beats, then END.
Every LEVELS beat must be followed by all the values that its valid leaves take
before the next LEVELS beat of that lane, and all of a column's values must come
before its END. Interleave the lanes' beats as you like, preferably so that each
lane gets a share in proportion to its work, because a beat for a lane whose
input queue is full holds ``s_axis_tready`` low for every lane until that lane
takes data. Under these rules the block never deadlocks, and it reaches its rate
of up to 32 pairs a cycle while the streams keep pace. Interface, section
"Producer rules", is the reference.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the top with the four lanes merged in
   * - LEF
     - the block's abstract, with its signal pins and its power pins on M9
   * - Liberty
     - one file per corner, SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - netlist
     - the final Verilog netlist of the top and of the lane
   * - SPEF
     - extracted parasitics of the top and of the lane, with the kit's one RC set
   * - SDC
     - one file per mode, ``func``, ``shift`` and ``capture``

``make signoff`` builds every level from the checkout to GDS and runs both
sign-off runs, and ``make views`` then writes these files to ``build/views/``:
GDS, netlist, LEF and SPEF of each level, the top's Liberty at SS and FF and
the lane's at SS, TT and FF, and each mode's constraints as sign-off applied
them. The SRAM timing and power in the views rest on
typical-only macro models and are estimates. None of the views is kept in the
repository.

Power
-----

VDD and VSS bumps sit on a 50 um grid over the whole block, alternating along
each column and across each row, so every column carries both rails. Columns
stand at x = 22.3 + 50i um and rows at y = 16.6 + 50j um, and the bump at
column i and row j is VSS where i + j is even: 14 columns of nine bumps, 63 for
each rail. M9 covers the block in 1.8 um straps of VDD and VSS in turn, 3 um
apart, and a bump's 16 um pad lands on the straps of its own rail under it.
The block routes signals up to M7 and leaves M8 and M9 to power, so nothing of
yours may cross it on those layers.
Static IR drop inside the block is held to 2.4% of the supply at the power
virus, which leaves 3% at 1.25 times that power. The SRAMs alone are estimated
at 118 mW.

Test access
-----------

The test access port follows IEEE 1149.1. Its instructions read the IDCODE,
start a memory BIST run over all 29 macros (March C- at the full ``clk`` rate)
and read the run's done and fail bits. Interface, sections "Test access port"
and "Memory BIST", give the codes, the order of the fail bits and the length of
a run.

Scan uses 40 chains at the top's pins, eight for each lane and eight for the
top, shifted on ``tck`` with ``test_mode`` and ``scan_en`` at 1. The kit's scan
flop has only an inverted output, so a chain may invert. The chains and their
lengths come with the netlist.
