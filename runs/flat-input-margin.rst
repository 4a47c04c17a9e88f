Flat timing at the stream ports: two timing ECO rounds on the top
=================================================================

The layouts of the RTL that settles both window words
(``runs/settle-both-words.rst``) passed both whole sign-off runs, but the
project's flat timing check missed setup at SS by 4.0 ps on
``s_axis_tdata[1022]`` and met hold at FF by only 0.2 ps on
``m_axis_tdata[396]``. The lane's layout and the top's base layout are
unchanged. The top's timing ECO now runs in two rounds, and the flat check
passes at both corners.

Cause
-----

The port budgets count from the mean clock arrival at the registers. Sign-off
times the top with the lanes as timing views, so its mean covers the top's
registers alone. The flat check reads both netlists, and its mean covers every
register, the lanes' included. At SS that mean lies 7.2 ps after the top's
own (545.4 against 538.2 ps). At FF the flat reference was a lane register
clocked at 383.6 ps, while the egress registers that drive ``m_axis_tdata``
are clocked at about 308 ps, and sign-off read 55.8 ps of hold where the flat
check read 0.2 ps.

The timing ECO took hold buffers off setup misses only for the 50 worst ends.
``s_axis_tdata[1022]`` was not among them and kept its nine hold buffers, at
+2.3 ps at sign-off and so -4.0 ps flat.

Fix
---

The timing ECO now runs in two rounds (commits c5be823, e99da0e and f8ff5e0).

The first round, from the base layout, takes hold buffers off every end
within 20 ps of setup, nearest the end first, until the end has the 20 ps or
hold would drop below 10 ps at some corner. Every one of the 1,159 ends
within the margin (setup +4.9 to +18.1 ps by the ECO's timer) gave up one
buffer, 12,692 nets were rerouted, and the router ended clean. A slack run on
the result passed slack, with setup +6.5 ps at SS, and the flat check read
+6.6 ps at SS. Electrical failed on one net, rerouted on a 26 um detour
northward between two inverters, whose slew rose to 0.388 ns (limit 0.32), and
flat hold at FF fell to -1.7 ps on ``m_axis_tdata[396]``::

   fail slew/func/SS: 3 pins over; worst rebuffer110520/A 0.3877 ns (at most 0.32), rebuffer110519/Y 0.3789 ns (at most 0.32)
   FAIL: flat timing at FF, setup 158.7 ps, hold -1.7 ps

The second round starts from the first round's layout, with the constraints
and wires of that slack run. It runs the same script with the port-register
steps and the hold-buffer step held off, and with every stream output held
45 ps past the fast corner's output reference for the hold repair. The ECO's
timer reads hold at FF about 11 ps below sign-off, so this asks for about
61 ps at sign-off, above the 57.5 ps between the flat reference and
sign-off's. The slew repair added one buffer, and the hold repair found 102
ends and added 935 buffers. 1,644 nets were rerouted, with no violation left.

A first try of the second round held the outputs 60 ps past the reference. Its
hold repair added 2,428 buffers for 618 ends, and the router stopped with
2,928 violations by the egress, so that layout was dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - First ECO round
     - Second ECO round
   * - setup at SS, sign-off
     - +6.5 ps
     - +5.3 ps (``u_bus_stage3.g_part[1].part_data[37]``)
   * - hold at FF, sign-off
     - +14.1 ps
     - +16.0 ps (scan path in ``u_bus_stage3``)
   * - output hold at FF, sign-off
     - +55.8 ps (``m_axis_tdata[396]``)
     - +73.1 ps (``m_axis_tdata[31]``)
   * - slew at SS
     - 3 pins over 0.32 ns
     - 0.308 ns at worst (``tck_tap/A``)
   * - flat timing at SS, setup
     - +6.6 ps
     - +5.4 ps
   * - flat timing at FF, hold
     - -1.7 ps
     - +6.3 ps

The first round's figures come from its slack run and from ``make check-flat``
pointed at that run's netlist and wires. The second round's come from the
top's whole run and the project's checks below.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit f8ff5e0
with an empty build folder, from 12:42 to 15:27 on 23 December 2026, and ended
without error. It built both levels from the RTL, ran both ECO rounds and
both slack runs between them, both whole runs and the project's checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - lane: synthesis to GDS, routing ECO, views of three corners
     - 12:46
   * - lane: whole run (``-j 8``), beside the top's flow
     - 13:19
   * - top: base layout to GDS
     - 13:12
   * - top: slack run on the base layout (``-j 6``)
     - 13:24
   * - top: first ECO round to GDS
     - 13:36
   * - top: slack run on the first round (``-j 6``)
     - 13:48
   * - top: second ECO round to GDS
     - 13:56
   * - top: whole run (``-j 10``)
     - 15:10
   * - project's checks
     - 15:27

Both rounds had been built once before, in an earlier clone: the first from
commit c5be823, whose script differs from f8ff5e0's only by the output hold
step that the first round holds off, and the second from f8ff5e0. Every
figure of this run's slack runs and ECO logs equals those builds', the lane's
whole run gives the figures of ``runs/settle-both-words.rst``, and the picture
of the final top (``runs/nra_routed.png``) is the same file byte for byte. The two whole runs::

   SIGNOFF PASS nra_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nra: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of the top's run:

.. code-block:: text

   setup/func/SS        0.00531 ns, u_dispatch.g_word[4].word_data[37]$_DFF_P_/QN to u_bus_stage3.g_part[1].part_data[37]$_DFF_P_/D
   hold/func/FF         0.015964 ns, u_bus_stage3.g_part[3].part_data[250]$_DFF_P_/QN to u_bus_stage3.g_part[3].part_data[186]$_DFF_P_/SI
   output_hold/func/FF  0.073074 ns, u_egress.g_output[0].output_data[31]$_DFF_P_/QN to m_axis_tdata[31]
   output_setup/func/SS 0.11502 ns, u_egress.g_output[3].output_data[164]$_DFF_P_/QN to m_axis_tdata[932]
   slew/func/SS         0 pins over; worst tck_tap/A 0.3083 ns (at most 0.32)
   port_skew/func/SS/clk 0.022491 ns (at most 0.04445), mean 0.5021; 0 of 2423 port registers over
   slew/func/TT (clock) 55.724 ps (at most 60); 0 of 20287 pins over
   power total          375.8 mW on the run test=virus, mode func, corner TT
   ir drop/VDD          1.3036 % (at most 1.5), 9.12 mV at u_desc.u_macro (28.52, 12.96)
   ir drop/VSS          1.3201 % (at most 1.5), 9.24 mV at u_lane0 (78.714, 302.913)
   drc 3 of 3, lvs 7 of 7, routing 6 of 6 items passed

At the ports, from the top's timing at SS and FF: the ``s_axis`` inputs have
+25.4 ps of setup at SS (``s_axis_tdata[656]``) and +42.7 ps of hold at FF
(``s_axis_tdest[0]``); ``m_axis_tready`` has +22.3 ps of setup at SS and
+34.9 ps of hold at FF; ``tdo`` has +8.48 ns of setup at SS in func mode and
+430 ps of hold at FF in shift and capture modes.

The project's checks on the views of the two whole runs (``make checks``)::

   PASS: flat timing at SS, setup 5.4 ps, hold 26.4 ps
   PASS: flat timing at FF, setup 158.0 ps, hold 6.3 ps
   PASS: clock tree at SS, insertion 564.3 ps, skew across partitions 18.9 ps
   PASS: SLVT share at most 17.6% (nra), limit 28%
   PASS: virus cell power 166.46 mW, sustained workload 160.83 mW (ratio 1.035)
   PASS: scan shift of nra_lane, 8 chains of up to 2054 flops, 0 misses
   PASS: scan shift of nra, 40 chains of up to 2530 flops, 0 misses
   PASS: reset X check, rtl 0 unknown of 51151, netlist 0 unknown of 51151
   PASS: BIST and TAP runs on the netlists, 6 passed, 0 failed
   PASS: every check passed (check-flat check-start-hold check-clock check-slvt check-power check-scan check-reset check-bist)

Flat setup at SS is worst on the same register as sign-off's
(``u_bus_stage3.g_part[1].part_data[37]``), and flat hold at FF on a scan
input inside each lane (``u_front.u_vector.vec_offsets[296]``), the lane's
own worst hold, no longer at a port. The lane's SLVT share is 13.4%.

Release runs
------------

In the same clone, moved on to commit dadbe49 (which adds only this record,
documents and ``runs/signoff.csv``), on the builds above::

   signoff run signoff/nra_lane.toml --release -j 6 --out build/signoff/nra_lane_release
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS nra_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/nra.toml --release -j 8 --out build/signoff/nra_release
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS nra: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's run took 69 minutes and the top's 88, side by side from 15:29 and
15:47.

Not done or still open:

* The flat hold margin at FF is 6.3 ps, on a scan input inside the lanes,
  the same as the lane's own hold margin.
* The ECO's own timer reads hold at FF about 11 ps below sign-off at the
  stream outputs, so the output hold step's margin is set by that offset and
  not by the timer alone.
* The first round's hold repair put in 125 buffers for the one end that its
  repair found.
