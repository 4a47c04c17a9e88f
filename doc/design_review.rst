Design review
=============

Before any design work, the plan of the nested record assembler was reviewed by
reviewers who had no part in it and worked from the requirements and the plan
alone. They worked concrete cases through it by hand (area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards) and recomputed its budgets.
Nothing was simulated or laid out. Each finding below is a fault shown by its
failing case, and the plan was fixed before the specification was written from
it. Rows R1 to R11 come from the first review and S1 to S4 from a second review
of the fixed plan. The table keeps the result.

A finding is high when a stated target or a correct output fails, and medium
when a stated option or a corner case fails. Runs are named by the testbench's
plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With one beat buffer a lane, a cycle drains either a level word or a
       value word. The sustained workload needs 1.75 drain cycles for every 8
       pairs, which gives 4.6 pairs a cycle a lane and 18 for the block instead
       of 32, and about 3.4 a lane with a one-beat credit loop.
     - high
     - Separate level and value queues of two beats each, drained in the same
       cycle, with beats interleaved across lanes by the producer.
     - ``+test=sustained``, ``FIGURE pairs_per_cycle`` at least 30
   * - R2
     - Sparse streams coalesced in the egress buffer are capped at 256 bits a
       cycle, because each bit is written and read once in four single-port
       128-bit banks. One depth with lists of 3 caps the block at 21 pairs a
       cycle and the planned virus at 5.8, so the virus could not reach the
       workload's power.
     - high
     - Lines of every stream are assembled in the lane's output staging. The top
       gathers four words into a line and sends a line a cycle, and the egress
       buffer becomes a queue used only while the link is stalled or busy.
     - ``+test=sustained``, ``+test=short_lists``, and the virus against
       workload power check
   * - R3
     - Two words can complete in one output staging cycle (a value word and an
       offset word, or four offset words at r = 0 with four depths), and a read
       and a write can meet in one even or odd bank. Only a full staging or
       missing values stalled the pipe, so words were overwritten.
     - high
     - A holding register per stream, an arbiter that writes one word a cycle,
       the read first on a bank clash, and L1 to L4 stalled while any holding
       register is full.
     - ``+test=random +seed=1`` and ``+seed=2``, with egress backpressure,
       against the reference model
   * - R4
     - A page that ends mid-word. A level page of 1,001 pairs leaves one real
       pair in its last word, and the other seven slots decode as pairs. A value
       page of 37 leaves three empty containers, and every later slot takes the
       wrong value.
     - high
     - The lane input repacks pairs into words of PAIRS and values into words of
       eight containers, carrying a partial word across beats. Only a column end
       leaves a partial word, and its count is kept beside the tile.
     - ``+test=odd_pages`` at every value width
   * - R5
     - A new column started on a lane while the previous column's tail is still
       in the tiles, pipe, staging or egress. The tail is decoded with the new
       thresholds and sent to the new bases. Waiting for an empty lane instead
       deadlocks when the new column's first beat is ahead of the old one's last
       values.
     - high
     - Two column contexts a lane, tagged through tiles, pipe, staging and
       lines. The rule for freeing a context was changed again by S1.
     - ``+test=column_change``
   * - R6
     - At PAIRS = 10, ten values from offset 7 of the held word need value 16,
       outside the 16-value window. At PAIRS = 6 two pairs are left over at every
       full beat. The 256x128 tile buffers that PAIRS above 8 needs do not fit
       the lane.
     - medium
     - A 24-value window (two held words) above 8, the repacker of R4 for any
       PAIRS, and a new floorplan if PAIRS leaves 8.
     - No run while PAIRS is 8. If PAIRS moves, every run and the floorplan
       check are repeated at the new value.
   * - R7
     - With ``trst_n`` low and ``tck`` stopped, which IEEE 1149.1 allows, a TAP
       that resets only on a ``tck`` edge stays unknown. Its BIST start bit then
       crosses into ``clk`` when ``rst_n`` is released and can start BIST over
       live traffic.
     - high
     - The TAP controller, instruction register and BIST control bits reset
       asynchronously on ``trst_n`` and stay out of the scan chains with the
       synchronizers.
     - four-state reset simulation, ``+test=tap_reset``
   * - R8
     - The kit's fakeram_256x64 and fakeram_256x128 models OR each write into
       the stored word and drive X with ``ce_in`` low, so March C- fails on all
       twelve and reused words are corrupted. The two fakeram7 macros have only
       an empty stub.
     - high
     - The project's own behavioural model for all four macros, named in each
       macro entry of the sign-off configuration. The dense reader keeps its held
       word in a register.
     - ``+test=bist`` and ``+test=bist_fault`` on the RTL and the netlists
   * - R9
     - The lane's west macro column (two 64x256 at 46.8 um and two 256x64 at
       42 um) needs 177.6 um without halos in a 175 um lane. The outline also
       added up to 466 x 295 um, not the 456 x 285 um stated.
     - high
     - Tile buffers back to back in the lane's south centre, dense staging on the
       northwest edge and output staging on the northeast. The outline was
       recomputed to about 490 x 306 um.
     - placed lane: ``make check-floorplan``, sign-off's placement and macro
       checks
   * - R10
     - The four 84 um egress buffers at the east end of a 100 um band sit under
       the pin span of lane 3. The eastward wires then have about 1,900 tracks
       for 2,000 to 2,200 wires, and default halos need 104 um of band.
     - high
     - No tall macro in the middle of the band or under a lane's pin span. The
       egress buffers stand against the south edge at the east end with at least
       30 um of routing above them, in a band of about 120 um.
     - top global route, congestion map and overflow
   * - R11
     - Insertion delay is estimated at 585 to 635 ps for a 500 um trunk and a
       lane tree, against a limit of 595 ps.
     - medium (risk)
     - A budget of 40 ps for the mux and root, 300 ps for a trunk on wide wires
       with large buffers and 180 ps for the lane tree, with the margin kept.
       Measured from the first clock tree on.
     - insertion and skew script at SS after the first clock tree of the top
   * - S1
     - A context freed by the column's final offsets is not freed for a flat
       column, which has no depths and so no offsets. It is freed too early when
       a value line of the column is still in output staging, because lines of a
       column leave in any order.
     - high
     - Free the context when the column's summary line is accepted at egress.
       The summary leaves after all of the column's lines.
     - ``+test=column_change``, ``+test=random +seed=1`` and ``+seed=2``
   * - S2
     - After one egress stall, an egress queue that is not bypassed while
       non-empty carries every later line. Two writes and two reads of its
       single-port banks take four cycles a line, which holds the block at about
       a third of its rate.
     - high
     - New lines pass a non-empty queue. A summary line is queued behind any
       queued line, so it still leaves last.
     - ``+test=sustained``, ``FIGURE pairs_per_cycle_after_release``
   * - S3
     - Ping-pong banks of unequal capacity deadlock the ingress when values
       follow their levels. A tile bank of 2,048 pairs handed over only when
       full waits for level beats that stand behind values, which no longer fit
       the 1,024 values of dense staging.
     - high
     - Hand a part-filled level or value bank over with its count whenever the
       reader's bank is empty.
     - ``+test=odd_pages``, its long 32-bit column
   * - S4
     - The assertion of the core reset reaches registers with a synchronous
       reset straight from the asynchronous port, unsynchronized.
     - high
     - Synchronize the assertion too, through two further ``clk`` flops after the
       synchronizer, and time the reset as an ordinary ``clk`` path.
     - ``+test=core_reset``, and timing

The first review also checked the following and found them to hold: the level
semantics on a flat column, one depth and two depths with empty and null lists,
the port budgets with registered ports, the lane boundary budget for the
broadcast bus, the dense staging read path through the crossbar, the IR
arithmetic (3% / 1.25 = 2.4%, shared as 1.5% and 0.9%) and the SRAM power (24 mW
a lane, 22 mW at the top, 118 mW in all).
