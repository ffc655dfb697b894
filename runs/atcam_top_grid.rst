Top grid for the ir item
========================

Release 1.1's top read 3.60% on VDD and 3.81% on VSS in sign-off's ir item
(run signoff_release_1_1), against the top's 2.0%. The item draws each
partition's whole power at one node at its centre. This record traces where
that drop builds, sizes a grid for it, and gives the result of the rebuilt
top.

Where the drop builds
---------------------

The item's own inputs of run signoff_release_1_1 (layer resistances, bump
points and instance power) were applied to the same routed database, the
resistor network was written with OpenROAD's write_pg_spice and solved in
ngspice. The solve gives 26.9 mV at u_slice0's node on VSS, where sign-off
reads 26.6 mV, and 26.5 mV at u_slice1 on VDD (sign-off 25.2 mV).

The network links a partition's node through 1 mohm to each of its 19 M6
supply pins of the rail, at the partition's centre x. So the node's own
attachment drops nothing, and the current first runs along the 0.288 um pins
to the nearest M7 strap. For u_slice0 that strap is 3.18 um west (4.2 ohm)
and the next 7.62 um east (10.0 ohm). Each pin carries 2.1 to 4.1 mA, 60.2 mA in all.

The table gives the current-weighted potential at each via layer inside the
slice's outline, so that the rows add up to the node's drop:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - VSS, u_slice0 (mV)
     - VDD, u_slice1 (mV)
   * - M6 pins, centre to the M7 straps
     - 12.90
     - 10.69
   * - V6
     - 0.29
     - 0.39
   * - M7
     - 3.66
     - 3.18
   * - V7
     - 0.12
     - 0.12
   * - M8
     - 3.26
     - 3.48
   * - V8
     - 0.10
     - 0.12
   * - M9 to the bump points
     - 6.58
     - 8.55
   * - node
     - 26.92
     - 26.53

Along the steepest path from u_slice0's node the M6 pin drops 11.6 mV, M8
5.7 mV and M9 7.0 mV, the last of it in the 1.6 um strap within 8 um of the
bump, where 3.4 mA of one feed point runs.

Half the drop is in the partition's pins, and the M7 pitch sets its length,
so the grid can change it. The rest is in the mesh and at the bump.

Grids tried on the same database
--------------------------------

Each grid was laid again on release 1.1's routed top by its PDN script
(pdngen -ripup, then the script) and analyzed by analyze_power_grid with the
item's inputs. The release grid laid this way reads exactly the sign-off's
3.81%. Signal wires on M7 were left in place, so these figures are
estimates for the grid alone.

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed
     - VDD
     - VSS
   * - release 1.1: M7 0.544 um every 10.8 um, M8 and M9 1.6 um every 10.8 um
     - one strap a pad
     - 3.60%
     - 3.81%
   * - M7 0.288 um every 2.7 um, M8 and M9 2.0 um every 7.2 um
     - one strap a pad
     - 1.89%
     - 2.33%
   * - the same
     - both straps under the pad
     - 1.77%
     - 1.98%
   * - the same, M8 every 6.0 um
     - both straps
     - 1.75%
     - 1.72%
   * - M7 0.544 um every 2.7 um, M8 2.0 um every 6.0 um, M9 2.0 um every 7.2 um
     - both straps
     - 1.50%
     - 1.55%
   * - the same, M9 1.7 um every 5.4 um
     - both straps
     - 1.39%
     - 1.55%

The fifth is built. Its worst node is u_slice2 on VSS (10.9 mV), of which the
M6 pins take 4.3 mV, M7 2.4 mV, M8 0.7 mV and M9 with the bump 3.3 mV. The
sixth gains nothing on VSS and would move M9 off the pitch that keeps every
pad over the same straps.

The top built with the grid
---------------------------

The top was built again from its floorplan with this grid, at four threads,
in a build folder of its own, and sign-off's ir item was run on its database
before the ECO stage. The ir item took each partition's power from release
1.1's partition runs. The flow stages read the partition views under the
checkout's build folder instead of the build folder's own, which held an
earlier build of the same partitions with the same outlines and pins (the
top flow now passes its view folder to every stage), so the top's timing in
this build is not release 1.1's. The ir item (``signoff run
signoff/atcam_top.toml --only ir``) read:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 600 s
   figures: ir_drop_pct 1.500, ir_drop_mv 10.503
   u_slice2,VSS,M1,349.0560,169.3170,0.010503
   u_slice1,VDD,M1,167.1840,50.8470,0.689666

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - New grid
   * - ir item, VDD
     - 3.60%
     - 1.48%
   * - ir item, VSS
     - 3.81%
     - 1.50%
   * - M7 tracks in global routing
     - 291,044
     - 191,907
   * - M7 usage, overflow
     - 0.71%, 0
     - 0.86%, 0
   * - Detailed routing violations, iterations 0 to 4
     - 2,499, 391, 311, 3, 0
     - 2,643, 416, 363, 15, 0

The grid costs the top's routing nothing that shows, and the four ir
'tool:' rows leave signoff/pending.

Sign-off's drc item was also run on this build's GDS before the ECO stage.
Every rule that it judges passed. The item failed gds/cells, because the
flow merged the other build's slice GDS while the sign-off configuration
names this build folder's views. The wider via arrays raise the markers in
rules that stock blocks also break, which are not judged, from 137,577 to
561,918, most of them V7.M8.AUX.2 (49,954 to 426,199) and V6.M7.AUX.2
(16,895 to 64,880). The item took 5,647 s against 5,358 s in release 1.1.

.. code-block:: text

   FAIL  drc          2 of 3 items passed, 5647 s
           fail gds/cells: 1 cells differ between the GDS and the database: lookup_slice is not drawn as in its library
           note: the deck ran on 194 of the die's 968 windows; --seed draws others
           note: 561918 markers lie in 16 rules that stock blocks break too, and are not judged

The top's setup at SS after its ECO stage read -29.1 ps on one endpoint,
scan_out[17], which u_slice3's chain 1 drives. That chain ended 108 um from
the slice's scan_out pin, and the slice's own delay to the pin was 489 ps
from its clock pin. Release 1.1 met the same path by +10.6 ps in flat
timing with a different placement of the top's repeaters. The partitions'
chains now end at whichever end lies nearer their pin (14.6 um for this
chain on release 1.1's placement), which was not yet built through the top.
Hold read +11.3 ps at FF and +12.0 ps at SS. The rest of sign-off was not
run on this build; the release run carries it.
