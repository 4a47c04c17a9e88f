Nested record assembler
=======================

The nested record assembler turns the repetition and definition levels of
nested columns into the list offsets, validity bitmaps and null-spaced values of
an Arrow-style columnar layout. Every accelerator die carries eight of these
blocks, each beside its decompressors. Levels and dense values arrive on one
1,024-bit AXI4-Stream from the decompressors, and finished 1,024-bit lines leave
on another toward the network-on-chip bridge. What you see at the ports is
specified in Interface.

Overview
--------

The block is built in ASAP7 and runs at 1.125 GHz (889 ps). It holds 29 SRAM
macros. Four identical lane partitions (``nra_lane``) take one column each, and
the top (``nra``) parses the input, dispatches beats to the lanes and gathers
their output. The lane is hardened once and placed four times.

The first estimate was 26,000 cells a lane and 16,000 of the top's own (about
120,000 in all). Synthesis at full size gives 55,395 cells a lane and 39,796 for
the top, about 262,000 in all, and the planned size is corrected to these
figures. The difference lies in registers that the architecture fixes: the two
1,024-bit beats of each of the lane's two input queues, the value repacker, the
back end's holding registers and the top's per-lane line gathers. The kit's scan
flop has only an inverted output, which costs about two cells a register bit. No
PAIRS value from 6 to 10 comes near the estimate, and 6 or 7 miss the rate.

The ``cells`` limit of each level is the specification's ceiling for synthesis,
52,000 a lane and 32,000 for the top, twice the first estimate, because synthesis
settings alone move the count by half. The size check allows 1.5 times it.

Each lane retires PAIRS level pairs a cycle. PAIRS is a parameter of ``nra_pkg``,
set to 8 and accepted from 6 to 10. The block therefore retires up to 32 pairs a
cycle while the streams keep pace, and the sustained workload must reach at least
30. The vector width moves the size more than anything else. Above 8 the tile
buffers become 256x128, the dense reader needs a 24-value window, and the
floorplan must be redone.

Level semantics
---------------

A level pair is a 4-bit repetition level and a 4-bit definition level, and eight
pairs make a 64-bit level word. A column has up to four list depths and a leaf.
Its descriptor gives, for each depth, the definition level at which the list is
not null and the level at which it holds an element, together with the maximum
definition level. For every pair the lane derives list starts, list validity,
elements, leaf slots and leaf validity from these thresholds. Each list start
appends an offset and a validity bit to its depth, and each leaf slot appends a
value and a validity bit. The exact rules, the handling of levels above the
maximum, skipped depths and missing or surplus values are given in Interface,
sections "Level semantics" and "Errors". The reference model of the testbench is
written from those sections.

Units and pipeline
------------------

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Work
   * - Ingress parser
     - Registers each 1,024-bit ingress beat at the west edge and decodes its
       kind and lane. CONFIG beats are written into the column descriptor table
       (one 128x64 macro, 16 descriptors of eight words).
   * - Tile dispatcher
     - Sends level and value beats to the lanes over one registered 1,024-bit
       broadcast bus with a valid for each lane. A bus stage under each lane
       registers the beat again, for that lane only, one cycle later. It holds
       two level credits and two value credits for every lane and sends a beat
       only with a credit in hand. On START it reads the descriptor and sends
       it to the lane.
   * - Egress packer
     - Gathers the four 256-bit words of each finished lane line into a
       1,024-bit line and sends one line a cycle with its address. A line stage
       under each lane registers the lane's words before its gather. Its egress
       queue (four 256x128 macros, a line striped as two 128-bit entries in each
       bank) holds lines while the link is stalled or busy. The queue
       holds 32 lines, which keeps each line's address, stream, tag and kept
       byte count in flops small; it uses 64 of each bank's 256 entries.
   * - Test
     - The TAP (IEEE 1149.1, on ``tck``), the memory BIST controller for the
       top's five macros, the reset synchronizer, the clock mux and the
       collection of the lanes' BIST status.

Lane
~~~~

The lane registers every port at its boundary (``nra_lane``) and is split into a
front half (``lane_front``, instance ``u_front``) and a back half
(``lane_back``, instance ``u_back``). The front hands one vector event a cycle to
the back over a ready/valid handshake whose ready comes straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Stage
     - Module
     - Work
   * - in
     - lane_front
     - A level queue and a value queue, two beats each, drained in the same
       cycle. Pairs are repacked into words of PAIRS and values (8, 16 or 32
       bits) into words of eight 32-bit containers, carrying a partial word
       across beats. Only a column end leaves a partial word.
   * - L0
     - lane_front
     - Tile buffer, two 256x64 in ping-pong. One bank is filled while the other
       is read one word a cycle.
   * - L1
     - lane_front
     - Level decode against the column's thresholds.
   * - L2
     - lane_front
     - Prefix scans over the PAIRS-wide vector for each depth and the leaf, the
       per-depth running counts and the value read pointer. Each count is a
       32-bit add with clear in one cycle, the longest arithmetic in the lane.
   * - L3
     - lane_front
     - Offsets (running count plus prefix), slot and source indices.
   * - L4
     - lane_front
     - Crossbar. Each output slot takes a 32-bit value from a 16-value window of
       dense staging, or zero.
   * - L5
     - lane_back
     - Stream packers. Values are packed to the column width, offsets and
       validity are compacted into 256-bit words. Each stream has a one-word
       holding register, and an arbiter writes one word a cycle.
   * - L6
     - lane_back
     - Output staging, two 64x256 holding 32 line slots of two words in each
       bank, in which the lines of every stream are assembled. Each word goes
       to whichever bank has room and is not being read, and the banks used
       travel with the line; strict even and odd banks lost about 3% of the
       rate to clashes. A read wins a bank clash and the write waits in its
       holding register.
   * - out
     - lane_back
     - One 256-bit word a cycle, the four words of a finished line in order,
       tagged with stream, context, address and tag.

Dense-value staging is two 64x256 in ping-pong, eight values a word. Its reader
keeps the last word in a register, so an unaligned window of up to eight values
needs only one read a cycle. L1 to L4 stall while any holding register is full
or dense values are missing, and no pair is lost or repeated. Without
backpressure a level vector reaches output staging within eight cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Role
     - Wrapper
     - Macro
     - Size (um)
     - Count
     - mW for IR
   * - top
     - column descriptor table
     - ``sram_128x64``
     - fakeram7_128x64
     - 16.72 x 21.6
     - 1
     - 2.0
   * - top
     - egress queue
     - ``sram_256x128``
     - fakeram_256x128
     - 16.72 x 84.0
     - 4
     - 5.0
   * - lane
     - tile buffer (``u_front/u_tile0``, ``u_tile1``)
     - ``sram_256x64``
     - fakeram_256x64
     - 16.72 x 42.0
     - 2 x 4
     - 3.0
   * - lane
     - dense staging (``u_front/u_dense0``, ``u_dense1``)
     - ``sram_64x256``
     - fakeram7_64x256
     - 33.25 x 46.8
     - 2 x 4
     - 4.5
   * - lane
     - output staging (``u_back/u_stage0``, ``u_stage1``)
     - ``sram_64x256``
     - fakeram7_64x256
     - 33.25 x 46.8
     - 2 x 4
     - 4.5

Every macro is single-port and sits behind a wrapper in ``rtl/common``. The
wrapper holds a March C- collar (``mbist_collar``) that takes over the macro's
inputs while a BIST run is active and compares each read one cycle later. Read
data is registered in the macro, valid in the cycle after a read and held while
``ce`` is low or during a write.

The kit's simulation models can't be used. The two fakeram7 macros have only an
empty black-box stub. The fakeram_256x64 and fakeram_256x128 models OR every
write into the stored word and drive X on the read data whenever ``ce_in`` is
low, so March C- would fail on all twelve of them and a reused word would be
corrupted. The project therefore keeps its own behavioural model of all four in
``models/``, and the sign-off configuration names it in each macro entry. The
models can make bit 0 of word 3 read as 1 in copies chosen by instance path,
which the BIST fault run uses.

All four Liberty views are typical only (0.70 V, 25 C). Timing applies a 10%
derate to these instances at the slow and fast corners. Every figure that rests
on them, the SRAM timing and the SRAM power below included, is an estimate.

Bandwidth
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Path
     - Rate
   * - lane core
     - PAIRS pairs a cycle, 32 for the block
   * - ingress
     - one beat a cycle for one lane. A lane drains one level word and one
       value word a cycle, so a full level beat lasts 16 cycles and a full
       32-bit value beat 4.
   * - tile buffer
     - one 64-bit write and one 64-bit read a cycle, exactly what the lane
       consumes
   * - lane output
     - one 256-bit word a cycle for all of the lane's streams together
   * - egress
     - one line a cycle. The egress queue moves a line in two cycles.

The sustained workload has four columns of 16-bit values with one list depth,
lists of mean length 8 and a quarter of the leaves null, with one beat of each
lane in turn. At 8 pairs a cycle a lane needs the following.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Item
     - Arithmetic
     - Bits a cycle
   * - level pairs in
     - 8 x 8
     - 64
   * - dense values in (6 of 8 leaves valid)
     - 6 x 16
     - 96
   * - **ingress**
     -
     - **160**
   * - values out (null slots included)
     - 8 x 16
     - 128
   * - leaf validity
     - 8 x 1
     - 8
   * - offsets, one list start in 8 pairs
     - 1 x 32
     - 32
   * - list validity
     - 1 x 1
     - 1
   * - **output**
     -
     - **169**

The four lanes take 640 of the 1,024 ingress bits a cycle, which is 10 beats in
every 16 cycles. They write 169 of the 256 bits a lane can send a cycle, and
together 676 bits, or 0.66 lines a cycle, against one line a cycle at egress. The
value queue passes eight values a cycle against the six that the lane consumes.
Short lists, deep nesting or wide values need more than 256 output bits for 8
pairs, and the lane then runs at the rate its output allows.

The tile buffer can't get ahead by itself, because it is written as fast as it
is read. Its head start comes from the level queue, which holds two beats (32
cycles of work). A lane's next level beat is due every 16 cycles, and the stream
has 16 beat slots in that time against the 10 that the four lanes need. The
producer rules of Interface make this safe. A LEVELS beat is followed by all the
values that its valid leaves take before the next LEVELS beat of that lane. Once
a lane's next level beat has been accepted, every value of the beat it is
decoding has therefore been accepted too, and the value queue stays ahead of the
leaf slots. A lane always holds the data to finish the beat in hand, settling
its last values from the value repacker when no later value follows them
("Ping-pong handover"). A beat that
waits for a lane's full queue waits only until that lane drains a beat, and no
lane waits for data that stands behind data it can't take.

The egress queue absorbs stalls of the link and does not carry the normal flow.
Its four single-port banks take 512 bits a cycle, so a line takes two cycles to
write and two to read. During a stall it fills at half a line a cycle, and the
lanes slow to that rate. A queue of N lines lasts about 2N cycles of stall, and
then the lanes stop. Once the link runs again, new lines go straight out, but
the queue's head goes ahead of them whenever it has been read. The queue then
sends one line in three cycles (a two-cycle read and the cycle that sends it)
and the lanes keep the other two, so a full queue is empty again about 3N
cycles after the stall at the sustained rate, and sooner when the lanes have
little to send.

Contexts and completion
-----------------------

A lane holds two column contexts, each with the column's descriptor fields,
stream bases and tag. Every tile, vector, staged word and line carries its
context, so a new column can start on a lane while the tail of the previous one
is still in flight. The front gives out contexts in turn and holds a third START
until one is free.

A context is freed only when the column's summary line has been accepted at
egress. The lane sends the summary after all other lines of the column, and the
summary does not pass a line queued before it, so its acceptance shows that the
whole column has left the block. The top then pulses ``out_release`` to that
lane. A column without depths also sends a summary, so it frees its context the
same way. Freeing on the final offsets would hang on such a column, which has no
offsets, and would free too early when a value line of the column is still in
output staging.

Ping-pong handover
------------------

The tile buffer and dense staging each have two banks. The writer hands its
bank to the reader, together with the count of words and of pairs or values in
the last word, when the bank is full, at a column end, or whenever the reader's
bank is empty. The last case matters because the banks don't hold matching
amounts. A tile bank holds 2,048 pairs, while the two dense banks together hold
1,024 values. Take a long column of 32-bit values without nulls, sent as level
beats of 128 pairs each followed by its four value beats. If the tile bank went
to the reader only when full, its 16 level beats could only enter after the
values of the first 15, 1,920 of them, had been accepted. Dense staging would
fill at 1,024, the value queue would back up, and the ingress would stop with a
VALUES beat at its head while the tile bank still waits for the level beats
behind it. Handing over a part-filled bank keeps both readers moving.

Values beyond the column's valid leaves can fill both dense banks while the
reader waits for leaves that never come. The writer then drops each further
word once every pair received has passed the crossbar stage, since under the
producer rules such a value follows every leaf that could take it. While a
vector still waits at the crossbar, the writer holds the word, because that
vector can free a bank.
The dropped values still count as received, so END reports them as left over.

The opposite case, valid leaves whose values never come, would stop the block
the same way. The vector at the crossbar waits, the level path fills behind it,
and the END that settles the column waits at the ingress behind the lane's next
LEVELS beat. A vector therefore settles once the lane's level queue is full.
A later LEVELS beat or END has then reached the lane, so under the producer
rules every value that the vector can take has arrived too. When staging and the
value queue are empty, the values that it still lacks are the ones carried in
the value repacker (at most seven, short of a staging word), and after them
none. Dense staging shows the carried values, padded with zeros, to that one
vector as its window word, with a zero word above it when the vector needs two.
Both words are shown in the same cycle, because the next value beat or level
beat can end the condition, and reads from staging wait while such a word is
shown. The words are dropped once the vector is taken, because later values may
still complete them. This is what lets a sparse column pass a
long run of null leaves when its last values fill only part of a word. A window
word that a vector passes this way is counted as owed, and staging skips that
many words when they arrive, so each later value still reaches its own leaf. A
leaf that takes a zero this way sets error bit 2.

Egress ordering
---------------

Lines normally leave as they are finished. While ``m_axis_tready`` is 0,
finished lines wait in the egress queue. A new line may pass a non-empty queue
and go straight to the link, because sending every line through the queue after
a stall would cost two writes and two reads of single-port banks, one line in
four cycles, and hold the block near a third of its rate. A summary line does
not pass the queue. If any line is queued, the summary is queued behind it, so it
leaves last of its column. Lines of one column may leave in any order apart from
that, as Interface, section "Egress", states.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - port ``clk``, southwest corner
     - 889 ps
     - all functional logic and the memory BIST
   * - ``tck``
     - port ``tck``, south edge
     - 20 ns, asynchronous
     - the TAP in every mode, and every core register in shift and capture

The clock mux (``clock_mux``) selects ``tck`` for the core when ``test_mode`` is 1.
Its select is static within a mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Core clock
   * - func
     - 0
     - 0
     - ``clk``
   * - shift
     - 1
     - 1
     - ``tck``
   * - capture
     - 1
     - timed against ``tck``
     - ``tck``

Every mode is timed at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with 27 ps of
setup and 8 ps of hold uncertainty and 5% OCV.

``rst_n`` is asynchronous at the port. It clears the first two flops of the
reset synchronizer (``reset_sync``) at once, and they release on ``clk``. Two
further plain ``clk`` flops follow, which synchronize the assertion as well, so
the reset that reaches any synchronous reset changes only on a ``clk`` edge and
is timed as an ordinary ``clk`` path. The top's registers take the fourth flop.
The lanes take the third, because each lane registers ``rst_n`` once at its port
and uses that copy, so lanes and top leave reset on the same edge. The core
reset is held off while ``test_mode`` is 1. Every core register other than the
synchronizers uses a synchronous reset, because the kit's scan flops have no
asynchronous reset.

``trst_n`` resets the TAP controller, its instruction register and the BIST start
bit asynchronously, whether or not ``tck`` runs. These registers stay out of the
scan chains, like the synchronizers.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - BIST start
     - ``tck`` to ``clk``
     - two-flop synchronizer (``bit_sync``), then a rise detector on ``clk``
   * - BIST status
     - ``clk`` to ``tck``
     - done is synchronized into ``tck``. The fail bits change only between a
       start and the cycle after done, and a core reset leaves them as they
       are, so they are held from done until the next start and are read as
       data only while the synchronized done is 1.
   * - core reset
     - ``rst_n`` to ``clk``
     - ``reset_sync`` as above

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers. Every port of
the block and of a lane is registered inside, so a path through a port has one
flop and a wire on each side. The margins below take the setup (about 40 ps) and
clock-to-output (about 125 ps) of the kit's scan flop at SS, read from its
Liberty tables at a 40 ps clock slew and a light load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside budget
     - Inside margin
   * - ``s_axis_*`` inputs
     - 355 ps
     - 889 - 355 - 27 - 40 = 467 ps from pin to register
   * - ``s_axis_tready``
     - 355 ps
     - 889 - 355 - 27 - 125 = 382 ps from register to pin
   * - ``m_axis_*`` outputs
     - 445 ps
     - 889 - 445 - 27 - 125 = 292 ps
   * - ``m_axis_tready``
     - 445 ps
     - 889 - 445 - 27 - 40 = 377 ps
   * - test ports
     - 10 ns (half the ``tck`` period)
     - about 9.8 ns
   * - lane inputs
     - 489 ps (55% of 889)
     - 889 - 489 - 27 - 40 = 333 ps
   * - lane outputs
     - 489 ps
     - 889 - 489 - 27 - 125 = 248 ps

The egress outputs get the larger budget because the bridge is farther away. On
the top's side of a lane port the 489 ps hold the top's flop and the wire across
the band, about 364 ps of wire and repeaters after clock-to-output. The longest
such wire was the broadcast bus from the dispatcher to lane 3. The bus and
line stages under the lanes now end those wires a cycle early, so each lane
port sees only the short wire from its own stage, and flat timing across the
hierarchy measures the rest. Long paths are cut in RTL before layout, so
that placed slack at SS with scan, clock gates, OCV and uncertainty lies within
5% of the period (44 ps).

Floorplan
---------

The outline is a 1.6:1 rectangle. The four lanes (``u_lane0`` to ``u_lane3``, west
to east) sit in a row along the north, and the top's logic and macros fill a band
along the south. The clock enters at the southwest corner, ingress enters on the
west edge, egress leaves on the east edge and the test pins sit on the south
edge.

The first estimate of the lane is built from its six macros, their halos and
its logic at 46% utilization. Utilization here means standard cells over the
core less the macros and their halos. The estimate assumes halos of 5 um on the
sides that face logic and an average of 0.15 um\ :sup:`2` a cell.

.. list-table::
   :header-rows: 1
   :widths: 60 25 15

   * - Item
     - Arithmetic
     - um\ :sup:`2`
   * - dense and output staging
     - 4 x 33.25 x 46.8
     - 6,224
   * - tile buffers
     - 2 x 16.72 x 42.0
     - 1,404
   * - halos of the two staging stacks
     - 2 x 5 x (93.6 + 33.25 + 5)
     - 1,319
   * - halo around the tile pair
     - 43.44 x 52.0 - 33.44 x 42.0
     - 854
   * - logic
     - 26,000 x 0.15 / 0.46
     - 8,478
   * - **lane**
     -
     - **18,280**

Four lanes of width w and height h, with 10 um between and around them, and a
band of 120 um give a die of (4w + 50) x (h + 140) um. Setting that to 1.6:1 with
wh = 18,280 gives h = 166 and w = 110, so the lanes are about 110 x 166 um and the
die about 490 x 306 um (0.15 mm\ :sup:`2`). The outline is redone from the cell
area of the first synthesis of each level, which replaces the assumed cell size,
and joins the specification's limits at RTL freeze.

Inside a lane every pin sits on the south edge. The lane has about 1,400 pins
(the 1,024-bit broadcast bus and the 336-bit output word with their controls),
and the 110 um edge offers about 3,000 M3 and 2,300 M5 tracks. Dense staging
stacks on the northwest edge and output staging on the northeast, each pair
93.6 um tall, with the crossbar in the 43.5 um between them. The two tile buffers
sit back to back in the south centre, one mirrored, with logic on both pin edges.
The input queues, decode, scans and packers fill the south. Every macro faces its
pins (left edge, M4) toward the logic it serves, in R0 or MY, and no plain
channel between macros is wider than 12 um.

The band's height is set by its wiring and the egress queue, not by its cells
(16,000 x 0.15 / 0.46 = 5,200 um\ :sup:`2` of a 58,800 um\ :sup:`2` band). The
parser and the descriptor table sit at the west end by the ingress pins, the
dispatcher west of centre, the BIST controller and the TAP by the test pins, and
the egress packer at the east end by the egress pins. The middle of the band
carries about 2,000 east-west wires (the broadcast bus toward lanes 2 and 3, and
the output words of lanes 0 and 1 toward the packer). Across 120 um, M4 at 48 nm
and M6 at 64 nm give about 2,500 and 1,870 east-west tracks, less what the power
grid takes. No tall macro stands in the middle of the band or under a lane's pin
span. The four 84 um egress queue banks stand against the south edge at the east
end with at least 30 um of routing above them, which with the edge spacing sets
the band at 120 um.

Clock
-----

The clock enters at the southwest corner, passes the clock mux and runs on a
buffered trunk east along the band to its centre. From there an H reaches the
four lane clock pins, each at the middle of its lane's south edge, so every lane
sees the same trunk length. The trunk and the H use a non-default rule of double
width and spacing on M6 for their east-west runs and M7 for their north-south
runs. The path to the far lane's pin is about 425 um east and 130 um north,
about 555 um in all.

The flow places the buffers of the trunk and the H itself, before the clock tree
is built. A buffer beside the clock mux drives the trunk, which runs north to
40 um above the south edge, east to midway between the clock pins of lanes 1
and 2, and north to the centre of the H, 50 um below the lanes' clock pins.
Along each run of the trunk and each arm of the H, BUFx16f_ASAP7_75t_SL buffers
stand evenly spaced at most 120 um apart, the last at the run's end. At the H,
under each lane's clock pin, one such buffer drives the pin, and two taps
(BUFx4f_ASAP7_75t_SL) beside it drive the top's clock gates and registers
nearest that lane. The top's logic east of the gap between lanes 2 and 3 takes
a branch of its own along the band, with its two taps at the middle of that
logic. Every SRAM's clock pin has a tap beside it, fed from a buffer shared
with the other SRAMs nearest the same lane or branch. The clock tree is built
only below the taps and the clock gates, and the top's own registers are
balanced to the lane ports.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget at SS
   * - clock mux and root
     - 40 ps
   * - trunk and H
     - 300 ps
   * - lane tree
     - 180 ps
   * - margin
     - 75 ps
   * - **insertion delay limit**
     - **595 ps**

Skew across partitions must stay at or below 100 ps. Both figures are measured
flat at SS by the project's insertion and skew script from the first clock tree
of the top on.

Power grid and IR
-----------------

Lanes route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power. The lane grid has M1 and M2 rails and M5 and M6 straps, and its M6 straps
are its supply pins. M5 straps also run over each SRAM's M4 supply pins. The top
adds M7 straps that land on the lanes' M6 pins, then M8 and M9. Over each lane
the M7 straps stand in VDD and VSS pairs, one pair beside the middle of the
lane's supply pins and further pairs on a 2.7 um pitch, with cut arrays at every
crossing of a pin, because the drop along each pin's M6 stub from the nearest
M7 crossing to the pin's middle held most of the lanes' share. The top routes
no signals over the lanes, so these straps cost no tracks. Fourteen further VDD
straps on M8 lie within 50 um of the descriptor SRAM, where its supply drop
was highest. The widths, pitches and cut arrays of both levels, and the
measured drop in each part of the path, are in the user guide's chapter on
static IR drop. VDD and VSS bumps
lie on a 50 um grid over the whole block and alternate along each column and
across each row, so every column carries both rails. M9 covers the block in 1.8 um
straps of the two rails in turn, 3 um apart, and M8 runs across them. Sign-off
feeds each bump at points on the straps of its rail under its 16 um pad. On
this outline that gives 14 columns of nine bumps, 63 for each rail.

The limit is 3% per rail at 1.25 times virus power. Static drop is linear in
current, so at virus power, where sign-off analyses it, the limit is
3% / 1.25 = 2.4%. The drops of the two levels add along a path from a bump to a
lane cell, so the 2.4% is shared out as 1.5% for the top (bumps to lane pins and
the top's cells) and 0.9% inside a lane.

Every SRAM is counted as accessed every cycle at its figure in the memory table.
That gives 2 x 3.0 + 4 x 4.5 = 24 mW a lane and 4 x 5.0 + 2.0 = 22 mW at the
top, 118 mW in all, and these are estimates. Cell power comes from the power
virus below, simulated on the final netlist, because a statistical stand-in for
activity misses what a real workload does. The reference overview of the
power-integrity tool pipeline makes this point in its stage on estimating the
current and in its section "Where the methodology stops".

The crossbars and prefix adders draw the most current under the busiest M5 and
M6 routing, and every strap there costs them tracks. Hot spots are therefore
cleared from the IR map, by straps, vias and spreading the trunk's buffers, with
timing held, and not by adding straps everywhere. The IR maps at virus power
before and after these fixes are kept with the run records.

Power virus
~~~~~~~~~~~

The requirements define the power virus (``+test=virus``): all lanes are driven
as fast as the streams carry, with four-deep nesting, alternating null and
present entries and alternating value patterns, and egress is never stalled.
It is chosen as the worst case rather than a typical load, in the way the
section "Determining worst-case excitation test pattern" of *What is enough?
VDDQ Package Power Integrity Analysis with a DDR4 PHY* chooses its stimulus. The
virus must draw at least the sustained workload's cell power.

The testbench reads the definition as follows. Each lane takes one column with
four list depths, in which every list and every leaf may be null. At every depth
and at the leaf the entries alternate between null and present in column order,
so half of the lists at each depth and half of the leaf slots are null. A null
list is a single pair, which appends an offset and a validity bit at its depth
and no leaf slot. The four columns are sent at once, one beat of each lane in
turn, and ``m_axis_tready`` stays at 1.

The choices that the definition leaves open are made for the most switching
while every lane keeps its full rate.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Choice
     - Value
     - Reason
   * - list lengths
     - 3, 5, 7 and 11 entries, from the outermost depth in
     - Short lists add offsets, which keep the offset packers, output staging
       and egress busy. A lane stalls when several of its streams complete a
       word in one cycle, and equal outer lengths make the offsets of the four
       depths do so together: with 2, 2, 2 and 12 the block retired 23.7 pairs
       a cycle. Longer innermost lists switch less.
   * - value width
     - 16 bits
     - At 32 bits the lanes' output holds the block to about 20 pairs a cycle.
   * - thresholds
     - ``def_valid`` 1, 3, 5, 7, ``def_elem`` 2, 4, 6, 7, D = 8
     - A null leaf (d = 7) and a present one (d = 8) differ in every bit of d.
       Lists at depth 4 are then never empty, which the definition does not
       need.
   * - pages
     - 64 pairs, each followed by its values in one VALUES beat
     - Every lane takes four beats in 16 cycles, so the ingress carries a beat
       in nearly every cycle.
   * - value phases
     - 0x5555 and 0xAAAA, flipped every eight values (one value word) from the
       start of each page; pages in the phases 0, 1, 1, 0 in turn
     - Each entry of a lane's value queue is inverted every time it is written.
   * - lane phases
     - neighbouring lanes in opposite phase for values and for nulls; stream
       bases at 0x5555_0000 and 0xAAAA_0000 in turn
     - The broadcast bus carries the lanes' beats in turn, and the egress their
       lines and addresses.
   * - column length
     - 40,960 pairs a lane, a window of about 5,300 cycles
     - Activity rises along a column as its offsets widen. The netlist
       simulation of the window takes a few minutes.

The power check (``make check-power``) simulates both runs on the final netlists
and prices each over its own traffic window, from the first START accepted to
the last summary line, at TT. The figures below come from the final netlists
of the delivered layouts (``runs/flat-input-margin.rst``). Each run retires the
same pairs a cycle there as on the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Pairs a cycle
     - Cell power
   * - ``+test=virus``
     - 30.76
     - 166.46 mW
   * - ``+test=sustained``
     - 30.12
     - 160.83 mW

A one-depth stimulus without nulls (``+test=flat_virus``) drew 188.98 mW on the
netlists of an earlier layout, but it lies outside the definition and is kept
only as a run at the full rate.

Test
----

Every core register is a scan flop except the reset and crossing synchronizers
and the TAP's asynchronously reset registers. Each lane has eight chains and the
top eight, 40 in all at the top's pins, and every chain shifts at 50 MHz on
``tck`` through the clock mux. The kit's scan flop has only an inverted output, so
data is inverted from one flop to the next along a chain. Flops are swapped for
scan flops after the floorplan and stitched by location after a first global
placement. Every clock gate is a kit ICG behind ``clock_gate`` and takes
``test_mode`` on its test enable, so every gate is open in shift and capture.

Memory BIST runs March C- at full rate on all 29 macros at once. It is started
and read through the TAP instructions of Interface, section "Test access port".
Each lane returns a done bit and one fail bit a macro, and the top adds its own
five. A 256-word macro takes 10 x 256 = 2,560 cycles, which sets the length of a
run.

Sign-off
--------

There are two levels, ``nra_lane`` (hardened once, placed four times) and
``nra``. Their limits stand in ``signoff/nra_lane.limits.toml`` and
``signoff/nra.limits.toml``. The testbench runs at the top, and each lane is
tested where it stands.

The sign-off command checks the function (every testbench run on the RTL and the
netlists, coverage and mutants), the logic (size, equivalence, structure and
clock-domain crossings), the layout (placement, macros, the power grid, routing,
power and static IR drop), DRC and LVS, and timing in every mode at both corners
with extracted parasitics, OCV, port budgets and port skew. It also checks the
goals, among them 30 pairs a cycle from the sustained run. Its clock figures
count only the registers of the level under test, and it does not time across
the hierarchy, so the project's own scripts cover those and the other targets
below.

.. list-table::
   :header-rows: 1

   * - Project check
     - Limit
     - Measured on
   * - insertion delay and skew across partitions
     - 595 ps, 100 ps
     - flat timing at SS after the top's clock tree
   * - SLVT share
     - 28% of cells
     - synthesized and final netlists of each level
   * - utilization and plain channels
     - 46%, 12 um
     - placed lane (``make check-floorplan``) and placed top
   * - virus against workload power
     - virus at least the sustained workload's cell power
     - final netlist with ``+test=virus`` and ``+test=sustained``
   * - flat timing
     - no negative slack in any mode and corner
     - each level's final netlist and parasitics, linked at the top
   * - scan shift
     - every chain shifts a pattern through intact
     - the simulator on the final netlist in shift mode
   * - reset
     - no control output unknown after reset
     - a short four-state simulation in the simulator

Throughput comes from ``FIGURE pairs_per_cycle`` of the sustained run, power
from sign-off's power check on the virus run, and insertion delay, skew and IR
from the first layouts of each level. Each of these figures is recorded in the
run table as it is measured. The design is signed off when one ``make signoff``
from a clean checkout gives SIGNOFF PASS at both levels and the project's own
checks pass. Until then each miss stands in ``signoff/pending`` with its figure.
