RTL mends: value surplus, TAP update edge, stalled egress queue, status after a core reset
==========================================================================================

Four defects were reproduced in simulation of the frozen RTL (commit c41cfff,
unchanged up to aa553cb) and mended at their causes. Each has a bench run that
fails on the old RTL and passes on the mended one. Sign-off takes at most
twelve bench runs, so each new run is chained behind a related one
(``+test=errors+surplus``, ``+test=tap_reset+tap_update``,
``+test=column_change+stall_queue``, ``+test=bist_fault+status_reset``); each
also runs alone.

Causes and mends
----------------

Value surplus (``rtl/lane/lane_f_dense.sv``, ``lane_front.sv``,
``lane_f_tile.sv``, ``lane_f_vector.sv``). Dense staging refused the
repacker's word while the writer's bank was full and the reader's bank was not
done. The reader advances only for valid leaves, so a column with more values
than leaves stopped with its VALUES beat at the head of the ingress, and the
END that would settle it stood behind it with every other lane's beats. The
lane front now flags when every pair received has left the level queue, the
tile buffer and the scans. While the flag is set a word that finds the
writer's bank full is dropped, counted as received, and error bit 3 follows
at END. Under the producer rules such a value lies beyond every valid leaf
received, so no documented outcome changes.

TAP update edge (``rtl/top/nra_tap.sv``). The instruction register and the
BIST start bit loaded on the rising edge of ``tck`` that leaves Update-IR and
Update-DR. They now load on the falling edge in those states, as IEEE 1149.1
asks, with their asynchronous clear on ``trst_n`` kept. The register names
did not change, so the crossing constraints and ``SCAN_EXCLUDE`` (``u_tap.*``)
cover them as before; the reasons in ``signoff/nra.toml`` were brought up to
date.

Stalled egress queue (``rtl/top/nra_egress.sv``). A queue read started as
soon as one line was queued, also while the port stalled, and the line read
became the picked head, which could not be replaced while ``m_axis_tvalid``
stood against a low ``m_axis_tready``, so no queue write could start again.
A picked head now yields to any slot line while the port is stalled. After a
stall the head went only in cycles in which no slot had a line, which on the
sustained workload emptied a full queue in 187 cycles (5.8 N). The head now
goes ahead of the slot lines whenever the port ran in the last cycle, which
sends one queued line in three cycles, and the same queue empties in 95
cycles. Both terms are built from registers, so ``m_axis_tready`` reaches no
new logic.

Status after a core reset (``rtl/top/nra_bist.sv``, ``rtl/top/nra.sv``). The
core reset cleared done and the fail bits at once, while the synchronized done
in the ``tck`` domain fell two ``tck`` edges later, so a read in that window
returned done with no fail bit. The fail bits (``lane_fail_seen`` and
``collar_fail_stage``) now have no reset and change only between a start and
the cycle after done. A read in the window returns the last run's done with
its fail bits, and a later read returns not done. At power-up the bits are
unknown, but the TAP captures 0 in every fail bit while the synchronized done
is 0; ``tests/reset_xcheck_tb.sv`` gained a status read before any run, which
expects 0 and a known ``tdo``. A ``tck``-side copy of the fail bits, loaded as
the synchronized done rises, was rejected: a core reset between done and that
edge would load the cleared bits with done at 1.

Bench results
-------------

The simulator, each run alone (``tools/sim.sh nra_tb``, the RTL file list of
``design.json``):

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of aa553cb
     - Mended RTL (commit 1cd7bef)
   * - ``surplus``
     - ``MISS cycle 3021: surplus at 8 bits: not finished after 3000 cycles``,
       the same at 16 and 32 bits
     - pass
   * - ``tap_update``
     - ``MISS cycle 1654: tap update: no BIST run in 300 cycles with tck stopped
       after Update-DR``, a whole run after the core reset, status 0x00000001
       after it
     - pass, the run starts 3 ``clk`` cycles after the falling edge
   * - ``stall_queue``
     - ``MISS cycle 1393: stall queue: 1 lines of Y (tag 0) left after the
       summary of X (tag 1) at cycle 1390``; ``32 lines took 161 cycles after
       the release, more than 96``
     - pass, ``FIGURE stall_drain_cycles 53``
   * - ``status_reset``
     - ``MISS cycle 5527: status reset 1: read 0x00000001 with the core reset
       in Select-DR-Scan, not 0 or 0x00000005: done with the fail bit gone``,
       at each of three reset offsets
     - pass

Every one of the twelve listed runs prints BENCH PASS on the mended RTL. The
figures of the sustained and virus runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of aa553cb
     - Mended RTL
   * - ``pairs_per_cycle``
     - 30.12
     - 30.12
   * - ``pairs_per_cycle_after_release``
     - 29.47
     - 29.35
   * - ``egress_values_per_cycle_after_stall`` (backlog included)
     - 32.12
     - 32.38
   * - ``virus_pairs_per_cycle``
     - 30.76
     - 30.76
   * - ``short_lists_pairs_per_cycle``
     - 9.19
     - 9.19

The rate after a stall is ``pairs_per_cycle_after_release``: the pairs of
LEVELS beats accepted after the release over the cycles from the release to
the last summary line. The window figure, formerly printed as
``pairs_per_cycle_after_stall``, counts the value entries sent in 512 cycles
from 100 cycles after the release, so it includes the stall's backlog and is
not a rate of the block.

Lane layout
-----------

The lane's flow (``make lane-route lane-eco``) on the RTL of aa553cb and on
the mended lane, each followed by ``signoff run signoff/nra_lane.toml --only
slack,electrical -j 4``:

.. list-table::
   :header-rows: 1

   * - Lane
     - Cells after synthesis
     - Setup (ps)
     - Hold (ps)
     - Electrical
   * - RTL of aa553cb
     - 55,401
     - +29.1
     - +7.5
     - pass
   * - mended (commit dccfe20)
     - 56,656
     - +33.7
     - +6.6
     - pass

The mend itself is five flops and an OR in the writer's accept. Synthesis
gave 1,255 more cells, most of them outside the changed logic; the cell count
of this synthesis moves by some hundreds with small changes of the RTL.

Not checked here
----------------

The claim that the fail bits' change just after a start cannot be read rests
on the instruction scan that a switch from MBIST_CTRL to MBIST_STATUS needs
(about ten ``tck`` edges against the two of the done synchronizer), not on a
check. Input outside the producer rules, VALUES sent ahead of their LEVELS
beat, can now lose values where the block stopped before; the interface's
Errors table states the outcome, and no bench run drives it.
