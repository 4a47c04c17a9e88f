Top: a flow that rebuilds
=========================

Release 1.0's top did not come back from its own commit. In the clean
rebuild the lane's layout returned exactly, while the top's synthesis gave
39,825 cells (39,816 by sign-off's count) against the release's 39,796
(39,787), and the layouts went apart from there.

Cause
-----

Synthesis is repeatable. Two runs of the top's synthesis at commit f6b3806,
each into an empty folder with the same lane views, wrote the same netlist as
the clean rebuild had (MD5 ``b0cd150f7ed6ef9cbdf5cde70c28a658``).

The top's synthesis reads the lane's abstract and slow timing view, and these
are written from the lane's newest saved stage. The same synthesis run on
views written from each lane stage of the clean rebuild gives:

.. list-table::
   :header-rows: 1

   * - Lane stage the views came from
     - Cells (synthesis)
     - Netlist MD5
   * - ``3_place``
     - 39,738
     - ``a1c32cd7f5ca``
   * - ``4_cts``
     - 39,796, the release's count
     - ``cf2772d11b95``
   * - ``5_route``, ``6_final`` and the lane ECO's ``6_final``
     - 39,825
     - ``b0cd150f7ed6``

The abstract is the same from every stage; the slow view's arcs differ, and
synthesis trades the spare time that they leave for area. The release's
netlist was thus made while the lane stood at its clock tree, and make kept
it after the views were written again from the routed lane, because the views
were an order-only prerequisite of the top's synthesis.

Fix
---

* The top's synthesis and its first layout step depend on a stamp of the
  views' checksums (``build/nra/lane/views.md5``), which is rewritten only
  when a view's content changes. A netlist made from other views is thus
  always made again.
* ``make lane-views`` writes the views again when they came from another
  lane stage, besides when the lane's database, the script or the SDC is
  newer.
* Every stage already ran at a pinned thread count: synthesis 6, each layout
  stage and the views 6, the lane's routing ECO 4, the top's timing ECO 6.

Two base layouts from empty build folders
-----------------------------------------

Two clean clones of commit f4c10b1, each with an empty build folder, ran
``make lane-route lane-eco lane-views top-route`` side by side. Every file
compared is the same in both:

.. list-table::
   :header-rows: 1

   * - File
     - MD5 (first 12 digits), both runs
   * - lane views (``views.md5``)
     - ``dd10b161f58b``
   * - lane after its ECO, ``6_final.def``
     - ``abd63a6a40ee`` (the clean rebuild's too)
   * - top netlist, ``nra.v``
     - ``b0cd150f7ed6``
   * - top ``1_synth.def``
     - ``948680f95cb7``
   * - top ``2_floorplan.def``
     - ``44702a4c4833``
   * - top ``3_place.def``
     - ``4a9dbc89315e``
   * - top ``4_cts.def``
     - ``ceda7c16e959``
   * - top ``5_1_grt.def``
     - ``ea728dece420``
   * - top ``5_2_route.def``
     - ``f968a21103d6``
   * - top ``6_final.def``
     - ``043f27da4d24``
   * - top ``6_final.v``
     - ``8f3db73aa2ab``
   * - top ``6_final.spef``
     - ``0c6d05c53c53``

The two GDS files differ only in the dates of their library and structure
records: ``scripts/gds_digest.py``, which leaves those dates out, gives
``637bf415af516f4ee178b1290ba3c217`` for both. The release build of the next commit
that changes the flow is to be compared the same way.
