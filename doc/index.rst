Nested record assembler documents
=================================

The nested record assembler turns the repetition and definition levels of
nested columns into list offsets, validity bitmaps and null-spaced values. It is
built in ASAP7 at 1.125 GHz as four lane partitions and a top.

- `Specification <spec.rst>`_ gives the units, memories, rates, clocks, budgets,
  floorplan, power grid, test and sign-off of the design.
- `Interface <interface.rst>`_ gives what you see at the ports and what you must
  do to drive them.
- `Design review <design_review.rst>`_ lists the faults found in the plan, their
  fixes and the runs that cover them.
- `Integration notes <integration.rst>`_ are for the chip team that places the
  block.
- `Static IR drop <ir.rst>`_ gives the power grid of both levels, the power
  virus as run, the drop of each level against its share of the limit, the hot
  spots and their fixes, and the IR maps.
