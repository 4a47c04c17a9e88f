Top: fourth timing ECO (setup at the ingress, clock-pin slew)
=============================================================

The second whole sign-off run of the top (``top-signoff-second.rst``, variant
``final``) left two timing misses, and flat timing on the same views a third:

::

   fail setup/func/SS: -0.000351 ns (at least 0), s_axis_tdest[0] to u_ingress.s_axis_tready$_DFF_P_/D
   fail slew/func/TT: 61.29 ps (at most 60), g_gather[1].u_gather.g_slot[1].g_word[1].word_data[124]$_DFF_P_/CLK; 4 of 20287 pins over
   FAIL: flat timing at SS, setup -6.3 ps

Setup at the ingress
--------------------

The failing path runs from ``s_axis_tdest[0]`` through five gates of the
ready logic into the ``s_axis_tready`` register, and carries four hold
buffers: two (``hold138402/3``) after the inverter that the short path shares,
and two (``hold125198/9``) right at the register's D pin, which every path to
it passes. At SS the four add 140 ps.

The cause lies in the earlier ECO rounds. Rounds 2 and 3 timed the stream
ports with the input delays of a sign-off run's constraints, which are written
in ns, in a session whose units were the flow's ps: a max input delay of
0.355 ns was read as 0.355 ps. The min delays are 0, so hold repair saw the
true budgets while setup repair saw none, and it padded the ready logic for
hold without seeing that setup had no room for it. The rounds' scripts are
left as they are, since they rebuild the layouts that followed them.

The fourth round (``make top-fix``, ``flow/nra/eco_fix.tcl``) reads the
sign-off run's constraints in ns, with its derates, and its extracted wires at
all three corners. For each end within 10 ps of setup it takes out the hold
buffers strung right before the end, nearest first, as long as the hold slack
at every corner stays above 10 ps:

::

   eco: u_ingress.s_axis_tready$_DFF_P_/D: setup -0.0024, hold 0.1722 0.1046 0.0633 ns at the three corners; 2 of 2 hold buffers out, 0.0704 0.0454 0.0322 ns
   eco: u_ingress.beat_lane[0]$_DFF_P_/D: setup 0.0046, hold 0.2351 0.1511 0.0999 ns at the three corners; 5 of 7 hold buffers out, 0.1490 0.1032 0.0822 ns

Clock-pin slew
--------------

The four registers sit under the clock gate of gather 1's slot 1 word 1, whose
subtree has fourteen leaves over 140 um. Leaf 3 (a BUFx16f) drives 32
registers, and its wire (29 fF) runs 25 um to a group of seven in the
northwest. The round gives every register whose clock slew exceeds 62 ps at
the worst corner (in this session's reading, which is 7 ps above sign-off's
typical-corner figure) a leaf of its own: a BUFx8 at the group's centre on the
leaf buffer's parent net, so that the group's latency hardly moves.

::

   eco: clock_split_1 takes 7 of clkbuf_leaf_3__22273_'s registers at 443.1 147.1
   eco: 0 router violations after, 0 rerouted nets without wire

Result
------

A first version of the round took out only whole chains (the two buffers at
``s_axis_tready``) and kept the seven at ``beat_lane[0]``. Sign-off on that
layout (``signoff run signoff/nra.toml --only slack,electrical,clocks -D
variant=eco4``, saved as ``eco4a``) and flat timing on its views
(``make check-flat``):

.. list-table::
   :header-rows: 1

   * - Check
     - Before (``final``, second whole run)
     - After (``eco4a``)
   * - setup, func, SS
     - -0.4 ps, ``s_axis_tready``
     - +5.0 ps, ``beat_lane[0]``
   * - hold, worst corner (FF)
     - +15.8 ps
     - +15.8 ps
   * - electrical
     - 19 of 19 passed
     - 19 of 19 passed
   * - flat timing, SS setup / hold
     - -6.3 / +26.1 ps
     - +0.3 / +26.1 ps (``beat_lane[0]``)
   * - flat timing, FF setup / hold
     - +174.2 / +5.2 ps
     - +174.4 / +6.4 ps
   * - clock-pin slew at TT, every mode
     - 61.3 ps, 4 of 20,287 pins over 60 ps
     - 44.7 ps (``g_gather[3]``, slot 0 word 0), none over
   * - port skew at SS, ``clk``
     - 23.2 ps
     - 23.3 ps (limit 44.5 ps)

On ``eco4a`` the clocks check failed only on its three pending rows, under
which nothing failed any more, and the slack check only on the setup row.
The slack run's worst setup end was then ``beat_lane[0]``, with seven hold
buffers (116 ps at FF) against 100 ps of hold slack. The round as committed
takes five of them out and keeps 17.7 ps of hold there; its layout
(``eco4``) is the source of the final grid ECO, whose sign-off figures are in
the record of that run.
