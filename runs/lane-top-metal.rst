Lane: timing with the top's supply metal above it
=================================================

The lane is extracted on its own, so its parasitics leave out the top's
supply wires over it: the M7 pairs that the grid ECO lays over each lane
(``top-ir-paths.rst``), the regular M7 straps on 10.8 um, and the M8 and M9
straps. The lane routes signals on M1 to M6, so the M7 wires lie right over
its M6 signal wires and add capacitance to them that neither level's timing
counted.

Method
------

``scripts/lane_top_metal.py`` copies the lane's DEF (the layout of its
routing ECO, variant ``eco``) and adds to its VDD and VSS special nets every
M7, M8 and M9 supply wire that the final top's DEF draws over one lane
instance, clipped to the lane's outline and moved into its coordinates; vias
are left out. The copy is variant ``eco_topmetal`` of the lane's
configuration (``[vars] layout``), with the GDS of ``eco``:

::

   python3 scripts/lane_top_metal.py build/nra/results/asap7/nra/final/6_final.def \
     build/nra_lane/results/asap7/nra_lane/eco/6_final.def \
     build/nra_lane/results/asap7/nra_lane/eco_topmetal/6_final.def
   lane_top_metal: PASS ...: nra_lane u_lane0 at (10080, 187920); added VDD M7 62,
     VDD M8 24, VDD M9 23, VSS M7 63, VSS M8 23, VSS M9 23
   signoff run signoff/nra_lane.toml --only slack,electrical -D layout=eco_topmetal \
     -j 4 --out build/signoff/nra_lane_topmetal

It was run for ``u_lane0``, which has the most M7 above it. Over the other
three lanes the grid ECO left out the pair straps of one rail where the
regular 10.8 um grid's strap of the other rail stands too near: the final
top draws 62 and 63 M7 straps of VDD and VSS over ``u_lane0``, 38 and 62 over
``u_lane1``, 63 and 38 over ``u_lane2`` and 38 and 63 over ``u_lane3`` (counted
from the top's DEF). The script fails on an instance that is not placed (seen
with ``u_lane9``) or not placed ``N``, and when it finds no wire to add.

Results
-------

The baseline is the lane's release run (``signoff-release.rst``), on the same
layout and constraints without the top's metal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane alone
     - Lane under the top's metal
   * - wire capacitance, sum over the SS SPEF
     - 111.707 pF
     - 112.103 pF (+0.35%)
   * - nets whose capacitance changed
     -
     - 30,649 of 71,792; largest rise +1.0 fF (13.2 to 14.2 fF), largest
       share +12.5% of one net
   * - setup, worst (func, SS)
     - +29.1 ps
     - +28.8 ps, the same path
       (``u_front.u_vector.vec_valid`` to ``u_back.spare_data[175]``)
   * - hold, worst (FF)
     - +7.5 ps
     - +7.6 ps
   * - slack check / electrical
     - PASS 54 of 54 / PASS 19 of 19
     - PASS 54 of 54 / PASS 19 of 19 (worst slew 0.2362 ns against 0.32)

The top's metal costs the lane 0.4 ps of setup slack and no hold slack, and
both checks still pass with it. The lane's sign-off and its timing views
stay those of the lane alone.
