Interface
=========

The nested record assembler takes the repetition and definition levels and the
dense values of nested columns on one 1,024-bit AXI4-Stream input and writes the
list offsets, validity bitmaps and null-spaced values of an Arrow-style layout as
1,024-bit lines, each with its address, on one AXI4-Stream output. This page
gives what you see at the ports and what you must do to drive them. The
sizes named here are those of the package ``nra_pkg``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``
     - 1
     - in
     - core clock, 889 ps
   * - ``rst_n``
     - 1
     - in
     - core reset, active low, asynchronous
   * - ``s_axis_tdata``
     - 1024
     - in
     - ingress beat
   * - ``s_axis_tkeep``
     - 128
     - in
     - byte enables; the valid bytes must be a prefix (bits 0 to n-1 set)
   * - ``s_axis_tdest``
     - 2
     - in
     - lane, for the kinds START, LEVELS, VALUES and END
   * - ``s_axis_tuser``
     - 3
     - in
     - beat kind
   * - ``s_axis_tlast``
     - 1
     - in
     - end of a page; not used by the block
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - 1
     - in, out
     - handshake
   * - ``m_axis_tdata``
     - 1024
     - out
     - egress line
   * - ``m_axis_tkeep``
     - 128
     - out
     - bytes of the line that hold data
   * - ``m_axis_tuser``
     - 32
     - out
     - line address, in units of 128 bytes
   * - ``m_axis_tid``
     - 4
     - out
     - stream
   * - ``m_axis_tdest``
     - 8
     - out
     - column tag
   * - ``m_axis_tlast``
     - 1
     - out
     - the column's summary line, which is its last line
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - 1
     - out, in
     - handshake
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 1
     - in (``tdo`` out)
     - test access port, IEEE 1149.1
   * - ``test_mode``
     - 1
     - in
     - 1 clocks every core register from ``tck``; 0 in normal operation
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 40
     - in, out
     - scan chains, eight for each lane and eight for the top

A transfer happens on a rising edge of ``clk`` where ``tvalid`` and ``tready``
are both 1. Both interfaces are registered inside the block, and no output
depends combinationally on an input.

Ingress beats
-------------

Every beat is a packet of its own kind, given by ``s_axis_tuser``. The number
of valid bytes, n, is the number of set bits of ``s_axis_tkeep``, which must be
bits 0 to n-1. ``s_axis_tlast`` may mark the end of a page and is ignored.

.. list-table::
   :header-rows: 1

   * - ``tuser``
     - Kind
     - Contents
   * - 0
     - CONFIG
     - bits 3:0 give the descriptor index (0 to 15); bits 64w+127:64w+64 give
       descriptor word w, for w = 0 to 7. All eight words are written.
       ``tdest`` and ``tkeep`` are ignored.
   * - 1
     - START
     - starts a column on lane ``tdest``. Bits 3:0 give the descriptor index
       and bits 15:8 the column tag. ``tkeep`` is ignored.
   * - 2
     - LEVELS
     - n level pairs for lane ``tdest``, one a byte in order from byte 0. A pair
       holds the definition level d in bits 3:0 and the repetition level r in
       bits 7:4.
   * - 3
     - VALUES
     - dense values for lane ``tdest`` at the column's width, little-endian, in
       order from byte 0. n must be a multiple of the width in bytes; bytes of a
       last incomplete value are ignored.
   * - 4
     - END
     - ends the column on lane ``tdest``. ``tkeep`` is ignored.
   * - 5 to 7
     - reserved
     - accepted and dropped

Bits not named here are ignored.

A LEVELS or VALUES beat may hold any number of pairs or values from 0 to the
full beat. The lane joins them into a continuous sequence of its column, so
pages of any size can be sent.

Column descriptor
-----------------

The block holds 16 descriptors of eight 64-bit words each. A CONFIG beat writes
one whole descriptor. A START beat copies the descriptor into the lane, so you
can rewrite a descriptor at any time after the START that used it has been
accepted. A column in progress keeps the values copied at its START.

.. list-table:: Word 0
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``depths``
     - number of list depths n, 0 to 4; values above 4 are taken as 4
   * - 7:4
     - ``max_def``
     - maximum definition level D
   * - 9:8
     - ``width``
     - value width: 0 for 8 bits, 1 for 16, 2 for 32 (3 is taken as 32)
   * - 16+8(k-1)+3 : 16+8(k-1)
     - ``def_valid[k]``
     - definition level at which the list at depth k is not null, k = 1 to 4
   * - 20+8(k-1)+3 : 20+8(k-1)
     - ``def_elem[k]``
     - definition level at which the list at depth k holds an element
   * - others
     - reserved
     - write 0

Words 1 to 5 hold the ten stream bases, two a word: stream 2(w-1) in bits 31:0
and stream 2(w-1)+1 in bits 63:32 of word w. Word 6 bits 31:0 holds the
summary base. Word 7 is reserved. A base is a line address, in units of 128
bytes.

Level semantics
---------------

Let def_elem[0] be 0. For every pair (r, d) of a column with n depths, and each
depth k from 1 to n:

.. list-table::
   :header-rows: 1

   * - Signal
     - Rule
   * - list_start[k]
     - r < k and d >= def_elem[k-1]
   * - list_valid[k]
     - d >= def_valid[k], recorded at each list start
   * - elem[k]
     - r <= k and d >= def_elem[k]
   * - leaf_slot
     - d >= def_elem[n] (every pair when n = 0)
   * - leaf_valid
     - leaf_slot and d = D

Each list start at depth k appends one offset, the number of elem[k] in all
earlier pairs of the column, to the offsets of depth k, and one bit, list_valid[k],
to the validity of depth k. Each leaf slot appends one value to the values and
one bit, leaf_valid, to the leaf validity. A valid leaf takes the next dense
value of the column; a null leaf takes the value 0. At the column's END each
depth appends one more offset, the number of elem[k] in the whole column.

Output streams
--------------

.. list-table::
   :header-rows: 1

   * - ``tid``
     - Stream
     - Entry
     - Entries a line
   * - 0
     - values
     - one value at the column's width
     - 128, 64 or 32
   * - 1
     - leaf validity
     - one bit
     - 1024
   * - 1+k (k = 1 to 4)
     - offsets of depth k
     - 32 bits, unsigned
     - 32
   * - 5+k (k = 1 to 4)
     - validity of depth k
     - one bit
     - 1024
   * - 10
     - summary
     - one record
     - 1

Entry j of a stream lies in line j div E, where E is the entries a line, at bits
w(j mod E)+w-1 : w(j mod E) for an entry of w bits. Line i of stream s goes to
address base[s] + i (modulo 2^32), on ``m_axis_tuser``. Bits of a line beyond a
stream's last entry are 0. ``m_axis_tkeep`` has every byte set in a full line;
in a stream's last line it covers the bytes that hold at least one entry. A
stream with no entries sends no line. Depths above n send nothing.

The summary line is sent after all other lines of the column, with
``m_axis_tlast`` set, to the summary base. Its bytes 0 to 31 are kept:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - pairs in the column
   * - 63:32
     - leaf slots
   * - 95:64
     - valid leaves
   * - 127:96
     - dense values received
   * - 131:128
     - errors: level above the maximum, skipped depth, values missing, values
       left over (bits 128 to 131)
   * - 255:132
     - 0

Lines of one column may leave in any order, except that its summary line leaves
last. Lines of different columns and lanes interleave freely. Every line carries
the column tag of its START on ``m_axis_tdest``.

Errors
------

The block never stops on bad input. It records the error in the summary and
goes on as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - What the block does
   * - r > n or d > D
     - the level is clamped to n or D before the level rules and the
       skipped-depth check are applied; error bit 0
   * - r = k > 0 where the previous pair of the column has d < def_elem[k], or
       r > 0 on the column's first pair
     - the pair is taken as it stands; error bit 1
   * - a valid leaf with no dense value left at the column's END
     - the leaf takes the value 0, and its validity bit stays 1; error bit 2
   * - dense values left over at the column's END
     - they are dropped; error bit 3. Values beyond the valid leaves of the
       LEVELS beats received are dropped as they arrive once the lane's dense
       staging is full, without waiting for END
   * - VALUES sent ahead of the LEVELS beat whose valid leaves take them,
       against the producer rules
     - values that find the dense staging full are dropped as left over; error
       bit 3. Later valid leaves take the values kept after them, or 0 when
       none is left, and error bit 2 may then be set
   * - VALUES sent after a later LEVELS beat of their lane, or never sent,
       against the producer rules
     - a valid leaf takes its value if the value arrives before the lane's
       level queue is full (two LEVELS or END beats waiting), and its value or
       0 otherwise. A leaf that takes 0 sets error bit 2. A value that arrives
       after its leaf took 0 is dropped but counts as received, and each later
       value still goes to its own leaf

Producer rules
--------------

For each lane, send a column as START, then its LEVELS and VALUES beats, then
END. Every LEVELS beat must be followed by the VALUES that its valid leaves
take, before the next LEVELS beat of that lane, and the values of a column must
all come before its END. Beats of different lanes may interleave in any way. A
lane holds two columns at once, so the next column's START may follow the END
without waiting for the lines of the first.

Under these rules no lane waits for data that stands behind data that it can't
take, and ``s_axis_tready`` returns to 1 while the egress link drains. A beat for
a lane whose input queue is full holds ``s_axis_tready`` low until that lane
takes data, and stops all lanes meanwhile.

Rates
-----

Each lane retires eight pairs a cycle once its pipeline is full, while its
levels, values and output keep pace, so the block retires up to 32 pairs a
cycle. The START, the pipeline and the egress add to this. Without
backpressure a flat column of 16,384 8-bit pairs alone on one lane sends its
summary line 2,091 cycles after its START is accepted, 43 more than the 2,048
cycles of its pairs. A lane writes at most one 256-bit word a cycle of output,
so columns with short lists, deep nesting or wide values run at the rate that
their output allows. The egress sends at most one line a cycle.

A START holds the ingress while the block reads the eight words of its
descriptor, one a cycle, so ``s_axis_tready`` is 0 in the eight cycles after a
START is accepted. In the ninth cycle it is 1 if the START's lane has room for
it in its input queue. A lane always has room once every column started on it
has sent its summary line, so on such a lane the next beat, if it is offered,
is accepted exactly nine cycles after the START. A lane that is still busy can
hold the port longer, as "Producer rules" describes.

A CONFIG holds the ingress while its eight words are written, so
``s_axis_tready`` is 0 in the seven cycles after a CONFIG is accepted.

Egress
------

Lines leave on ``m_axis`` as soon as they are complete. While ``m_axis_tready``
is 0, finished lines wait in the egress queue, which holds 32 lines; when it
is full, the lanes stop. A newly finished line may pass lines in the queue,
except a summary line, which leaves after every line queued before it.

Resets
------

``rst_n`` resets every core register. Its assertion and release are both
synchronized to ``clk``, so the core enters reset two to four cycles after
``rst_n`` falls, and ``s_axis_tready`` rises five or six ``clk`` cycles after
``rst_n`` rises. While the core is in reset ``s_axis_tready`` and
``m_axis_tvalid`` are 0, and the first beat offered after release is accepted
once ``s_axis_tready`` rises. A core reset drops every column in progress and
every queued line. The descriptors are not cleared; their contents after a
reset are those last written. A CONFIG accepted fewer than eight cycles before
the core enters reset can leave its descriptor partly written, so write it
again after the reset. A core reset leaves the test access port as it is, and
stops a memory BIST run, whose status then reads as not done.

``trst_n`` resets the test access port, its instruction register and the BIST
start bit, at once and whether or not ``tck`` runs. It leaves the core as it is,
and a BIST run already started goes on to its end. After ``trst_n`` rises the
instruction is IDCODE. Reaching Test-Logic-Reset through ``tms`` has the same
effect. ``tdo`` is 0 outside the Shift-IR and Shift-DR states. ``trst_n`` also
sets ``tdo`` to 0 at once.

Test access port
----------------

The port follows IEEE 1149.1, except that the manufacturer field of IDCODE
(bits 11:1) is 0, since the block has no JEP106 code. It has a 4-bit
instruction register, which captures 0001. Instructions not listed select the
bypass register. The instruction and the BIST start bit take their new values
on the falling edge of ``tck`` in Update-IR and Update-DR, so a run starts even
if ``tck`` stops low right after that edge.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x1A55E001
   * - MBIST_CTRL
     - 0010
     - 1 bit, the BIST start bit; a rise of the bit starts one run. A rise of
       the bit while ``rst_n`` is low starts nothing. A bit left at 1 across a
       core reset starts nothing: write 0, then 1. Capture-DR loads the
       current bit.
   * - MBIST_STATUS
     - 0011
     - 30 bits, read only: bit 0 is done, bits 29:1 are the fail bits of the
       29 memories
   * - BYPASS
     - 1111
     - 1 bit

The fail bits, from bit 1 up, are: the descriptor table, the egress queue banks
0 to 3, then for each lane from 0 to 3 its tile buffers 0 and 1, dense staging
0 and 1 and output staging 0 and 1. A status read while done is 0 returns 0 in
every fail bit.

Memory BIST
-----------

A run tests all 29 memories at once with March C- (up w0; up r0 w1; up r1 w0;
down r0 w1; down r1 w0; up r0) at the full clock rate, one operation a cycle,
with all-zero and all-one words. A run overwrites the memories, so start one
only while no column is in progress. While it runs, ``s_axis_tready`` is 0, for
exactly 2,569 cycles of ``clk``: 2,560 for March C- on the 256-word memories and
nine for the stages that carry the start out to the lanes' memories and their
done back. Done reaches MBIST_STATUS through two ``tck`` flops. Every status
read whose scan leaves Run-Test/Idle after ``s_axis_tready`` has risen shows
done, and no read shows it while ``s_axis_tready`` is still 0. Done stays 1
until the next run or core reset. A core reset clears done but not the fail
bits, so a read captured in the two ``tck`` cycles before the cleared done
reaches the port still shows the last run's done with its fail bits, and a
later read shows not done.

Scan
----

With ``test_mode`` at 1 every core register is clocked from ``tck`` and the 40
chains shift while ``scan_en`` is 1. The chains and their lengths are given
with the netlist. ``test_mode`` must be 0 in normal operation.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - CONFIG to a descriptor that a lane is using
     - the lane keeps its copy; the new contents serve the next START
   * - two columns on one lane
     - both proceed in order; lines of the second may leave before those of the
       first, but each column's summary leaves after its own lines
   * - a third START on a lane that holds two columns
     - waits in the lane until the first column's summary has left the block
   * - a read and a write to one output staging bank in one cycle
     - the read goes first; the write waits in its holding register
   * - lines of several lanes finished in one cycle
     - the order of their lines is free
   * - a summary line and queued lines
     - the summary leaves after the lines queued before it
