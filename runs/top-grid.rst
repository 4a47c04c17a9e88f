Top: power grid ECO and IR drop
===============================

The first whole sign-off run of the top (``top-signoff-first.rst``, layout
``eco2``) read 2.83% of drop on VDD and 4.16% on VSS against the limit of
1.5%, worst at the descriptor SRAM in the southwest corner and at egress bank
3 in the southeast. Each rail then had one 1.6 um M9 strap under every other
bump column, so its straps stood 100 um apart, and the first VDD column stood
71.5 um from the west edge, the last VSS column 73 um from the east edge. M9
reads 0.4 ohm a square in sign-off, so the current crossed up to 70 um of
thin M8 to reach those corners.

Fix
---

The grid ECO (``make top-grid``, ``flow/nra/grid_eco.tcl``) takes up the
grid of the routed layout and builds it again from ``flow/nra/pdn.tcl`` with a
new top layer:

* M9 covers the block in 1.8 um straps of VSS and VDD in turn, 3 um apart
  (each rail 30% of the layer, against 1.6% before). Wider straps are barred
  by the deck (2 um), and from 1.805 um the rules ask for two cuts from below.
* VDD and VSS bumps alternate along each column and across each row, so
  every column carries both rails. Each bump feeds the straps of its rail
  under its 16 um pad (``scripts/bump_sources.py`` writes the feed points).

M8 stays as it was. Everything up to M7 must come back unchanged, since the
signal wires were routed around it, and the script fails otherwise. It was
seen to fail with M8 at 1.8 um on a 6 um pitch, where the M7 straps' ends
moved (64 shorter, 64 up to 1.6 um longer). A first M9 layout with three
straps of each rail under each column came out with two VDD straps and one
VSS strap a column, as the script's counts showed, and was dropped for the
uniform straps. On the third timing ECO's layout the script passed:

::

   grid: 474826 supply shapes up to M7 before
   grid: 474826 supply shapes up to M7 after
   grid: VDD 115 M9 straps, 43 M8 straps, 4945 M8-M9 and 2776 M7-M8 via arrays
   grid: VSS 115 M9 straps, 43 M8 straps, 4945 M8-M9 and 2752 M7-M8 via arrays

Result
------

The whole sign-off run on the new layout (``top-signoff-second.rst``)
counts each lane at the 71.6 mW of its own run, 393 mW in all. The first run
had counted no lane power (107 mW in all), most likely because the lane's
second run had not yet recorded its figure when the top's power check read
it; this was not traced further.

To compare at the same power, the old grid was analysed again with the lanes
counted (``signoff run --only ir`` with the configuration of commit 944bc6b,
variant ``eco2``, 394 mW).

.. list-table::
   :header-rows: 1

   * - Worst drop at virus power
     - Old grid, lanes at 0 mW (first run)
     - Old grid, lanes at 71.6 mW
     - New grid, lanes at 71.6 mW (second run)
   * - VDD, whole net
     - 2.83% (19.8 mV, descriptor SRAM)
     - 3.95% (27.6 mV, lane 3)
     - 2.18% (15.2 mV, lane 0)
   * - VSS, whole net
     - 4.16% (29.1 mV, egress bank 3)
     - 4.16% (29.1 mV, egress bank 3)
     - 2.43% (17.0 mV, lane 1)
   * - VDD, the top's cells
     - 16.9 mV
     - 17.0 mV
     - 8.1 mV (1.16%)
   * - VSS, the top's cells
     - 26.8 mV
     - 26.8 mV
     - 9.0 mV (1.28%)
   * - lanes, VDD / VSS
     - 0.4 / 0.4 mV
     - 27.6 / 28.4 mV
     - 15.2 / 17.0 mV
   * - SRAMs, VDD / VSS
     - 19.8 / 29.1 mV
     - 19.8 / 29.1 mV
     - 11.2 / 8.8 mV

The maps (``nra_ir_vdd_after.png``, ``nra_ir_vss_after.png``, red at 1.5%,
beside ``nra_ir_vdd_before.png`` and ``nra_ir_vss_before.png`` of the old grid
with the lanes counted, and the first run's ``nra_ir_vdd.png`` and
``nra_ir_vss.png``) show the
top's own area under the limit everywhere. Each lane is one instance to the
solver, drawn as one point at its centre; its 102 mA enters through its M6
pins, and the drop to it is what remains over the limit, with the descriptor
SRAM's VDD, whose current enters through its M4 pins and the SRAM grid's M5
straps.

A denser M8 was tried on the same layout: 1.8 um straps on a 6 um pitch (each
rail 30% of M8, against 16%), with the M7 straps' ends let move by up to 2 um,
and seven feed points along each pad instead of three. An IR-only run on it
(``signoff run --only ir``, variant ``final2``, outside the committed flow)
read 1.87% on VDD and 1.96% on VSS, still at the lanes (13.1 and 13.7 mV), with
the descriptor SRAM at 9.6 mV and the top's cells at 7.1 mV. It was not taken
into the flow: the lanes stay over the limit, and the longer M7 ends would
have needed the router's checker again. The drop to the lanes is the open
item. Where along the way it arises (M8 and M9, the M7 straps over the lanes,
or the cuts onto their M6 pins) has not been taken apart yet; the solver's
current files of these runs hold each segment for that.
