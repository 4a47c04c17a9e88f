Errors rows for values sent out of order
========================================

Two rows of the Errors table in the interface specification stated outcomes
that the lane does not give for VALUES that break the producer rules. Both
come from the settling crossbar stage, which settles a waiting vector only
while dense staging and the value queue are empty, and sets error bit 2 for
every leaf that it settles with a zero. The rows now state what the RTL of
commit 55a10d3 does. No RTL, bench or layout changed.

Probe
-----

``make probe-errors`` runs ``tests/errors_rows_probe_tb.sv`` on the RTL in the
four-state simulator. It drives the block at its ports with ``m_axis_tready``
held at 1, prints what each valid leaf took and each summary's error bits, and
follows every probe column with a clean column on another lane, which it
compares with the model. It fails only when a column does not complete within
40,000 cycles, or when the clean column or the probe column's lines other
than its values differ from the model. It was seen to fail once, with the
probe column's END held back. The leaves' values and error bits are printed,
not judged. Run on the working tree of this record's commit::

   RESULT case1 81 late at 32 bits: 162 valid leaves, 157 own value, 5 read 0, ... errors 0100 (model from the values sent 0000)
   RESULT case2 7304 numbered ahead at 16 bits: 7296 valid leaves, 672 own value, 6616 read 0, ... 8 other value, ... errors 1100 (model from the values sent 1000)
   PROBE PASS

.. list-table::
   :header-rows: 1

   * - Case
     - Row before
     - Seen
   * - flat column, 32-bit values, 81 valid leaves in each of two LEVELS
       beats, the first beat's values after the second beat
     - 0 for every value that arrives once the level queue is full
     - 5 leaves took 0 and 157 their values, error bit 2; with 8 to 40 idle
       cycles before the late values, 10 to 25 leaves took 0
   * - flat column, 16-bit values, one LEVELS beat of 128 valid leaves, 7,304
       values, then 56 LEVELS beats of 128 valid leaves
     - 0 without error bit 2 once no value is left
     - 680 leaves took kept values and 6,616 took 0; errors 0xC (bits 2 and 3)

In every variation of the first case (8-, 16- and 32-bit values, valid leaves
at the front or back of a beat, values behind two later LEVELS beats), a leaf
took its value or 0, and error bit 2 was set exactly when a leaf took 0. Every
column completed and the clean column after it matched the model.

Not checked
-----------

The probe cannot see from the ports when the lane's level queue fills, so the
row's condition on the level queue rests on the RTL and the specification's
account of the settling stage. The probe is not part of ``make checks`` or CI.
