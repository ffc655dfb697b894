atcam_top: the compact die on the slice's clock tree views
==========================================================

We built the top at the compact die from synthesis through placement, its
own clock tree, global routing and detailed routing, with both partitions
entered as views of their clock tree databases (``make atcam_top-views
VIEW_STAGE=4_cts``): the slice of run lookup_slice_compact at 170.208 x
103.680 um and the key builder of release 1.0. The slice was not yet routed,
so the views carry the partitions' insertion before routing, and the routed
views will differ by some tens of ps. The GDS of neither partition was
merged. Every timing, clock and power figure below rests on these views and
on the typical-only SRAM models, and is an estimate. The flow ran at 4
threads.

Floorplan
---------

The outline script derives the die from the abstracts::

   Outline: key builder 65.232 x 138.240, slice 170.208 x 103.680 um
   Outline: columns 5.184 + 65.232 + 11.664 + 170.208 + 11.664 + 170.208 + 5.400 um
   Outline: die 439.560 x 219.780 um (2.0000:1), spine 11.88 um at y 103.950, SW region 79.920 um high, north band 0.00 um
   Spine rows end at x = 240.192 um and start again at x = 317.304 um

The die is 96,606 um2, under the 100,000 um2 goal, against 116,528.7 um2 in
release 1.0. Pins, partitions, rows and taps were placed by the scripts of
release 1.0 without a change, and ``scripts/check_floorplan.tcl``
passed all 19 items on the placed database (outline 2.0000:1, channels
11.664 um, clk 2.0 um from the SW corner, chains 20 to 22 of 269 clk flops
and chain 23 of 191 ring_clk flops). The top's 672 um2 of cells take 4.8% of
its 13,963 um2 of rows at floorplan.

What failed and what we changed
-------------------------------

1. Placement read -59.7 ps at SS on res_pointer[62] to scan_out[22]. Chain
   22 ended at the east output registers, and its last flop drove a 460 um
   wire to the SW ports within the 30% that func mode gives scan_out::

      res_pointer[62]$_DFF_P_/QN  ->  scan_out_buffer22 (BUFx24)  ->  scan_out[22]
      slew at the port 1,643 ps, wire 544 ps, slack -18.0 ps after the tree

   Each chain now ends at whichever of its two ends lies nearer its
   scan_out port, so scan_in, which has the rest of the cycle, carries the
   long wire. Placed WNS went from -59.7 to -16.5 ps, now on a slice's
   scan output (u_slice2/scan_out[3] to scan_out[15]).
2. The tree's hook then stopped the flow's legalization at DPL-0036 on
   clock_clk_branch8, which stood at its loads' centre in the rowless spine
   (x = 288.5 um), farther from a free site than the flow's default reach.
   The hook now legalizes its buffers with the top's own reach first.
3. With release 1.0's grid the top's IR check read 1.59% on VDD and 2.15%
   on VSS over u_slice3, over the top's 2.0%. The M8 and M9 mesh now has a
   strap pair every 10.8 um (below).
4. The decap hook first stopped at PSM-0021, since M8 and M9 have no
   resistance in the platform. It sets them as the final report does.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Worst endpoint
   * - detailed placement, ideal clocks
     - -16.5 (TNS -16.5)
     - not run
     - u_slice2/scan_out[3] to scan_out[15]
   * - clock tree and hold passes, placement parasitics
     - +12.7
     - +40.6 at SS, +20.0 at FF
     -
   * - global route
     - -134.5 (TNS -205.1)
     - not read
     - u_slice2/scan_out[3] to scan_out[15]

The trunk has six buffers, the midpoint and two spur buffers, with 10 clk
branches and one ring_clk branch, 14 stand-ins, 36 spreading buffers, 65
leaves and 196 delay pads. Its report with placement parasitics::

   u_slice0/clk        327.7 ps at SS, 222.8 ps at FF   (u_slice1 to u_slice3 within 1.2 ps)
   u_key_builder/clk   329.0 ps at SS, 202.5 ps at FF
   Hierarchy at slow: insertion 517.6 ps max, skew 46.6 ps, leaf means 481.2 to 500.8 ps (spread 19.6 ps)
   Hierarchy at fast: insertion 351.4 ps max, skew 55.0 ps, leaf means 308.3 to 332.0 ps (spread 23.7 ps)

.. list-table:: Clock arrival at SS, placement parasitics (ps)
   :header-rows: 1

   * - Sinks
     - Min
     - Mean
     - Max
     - Release 1.0, routed (mean, max)
   * - key builder leaves (pin + own insertion)
     - 473.8
     - 486.7
     - 498.5
     - 486.5, 511.3
   * - slice leaves (pin + own insertion)
     - 471.0
     - 481.2
     - 498.4
     - 471.2, 492.5
   * - top's own clk registers (811)
     - 475.1
     - 500.8
     - 517.6
     - 495.1, 513.6
   * - east output registers (112)
     - 475.1
     - 478.8
     - 494.4
     - 461.5, 470.9
   * - top's ring_clk registers (197)
     - 492.5
     - 508.4
     - 515.8
     - 512.5, 515.1

Skew through the hierarchy is 46.6 ps at SS and 55.0 ps at FF against
100 ps, and the latest leaf is at 517.6 ps against 595 ps. The east output
registers stay under the 500 ps of the result budget. The partitions'
insertion is that of their clock tree databases (slice 153.5 ps, key
builder 157.7 ps mean at SS), against 161.7 and 171.8 ps in release 1.0's
routed views, so every arrival above will move by some tens of ps once the
top is built on routed views.

Global route and the spine
--------------------------

Global routing has no overflow::

   Total          2682242        252824            9.43%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 160126 um

.. list-table:: Spine cross-sections
   :header-rows: 1

   * - Section
     - Busiest cut
     - Wires on usable tracks
     - Release 1.0, final route
   * - west row band, spine mouth to the west pair's results
     - x = 87.4 um
     - 321 on 328 (98%)
     - 358 on 327 (109%)
   * - no rows, to the east pair's last bus pin
     - x = 265.2 um
     - 334 on 558 (60%)
     - 334 on 557 (60%)
   * - east row band, to the east pair's east end
     - x = 432.3 um
     - 155 on 328 (47%)
     - 141 on 327 (43%)

The pre-route hook put 76 buffers on scan_en, and the stage's repair added
38 slew buffers and 852 hold buffers (96 in release 1.0). The hold misses
were on the broadcast register's inputs (bus_data, -22.4 ps at first),
which this session times with both corners on global route parasitics,
while the one-corner FF pass after the tree had read +20.0 ps for the whole
top. The cause was not traced. The repair took most of the stage's 15
minutes.
The global route reads -134.5 ps on u_slice2/scan_out[3] to scan_out[15],
the functional scan budget of release 1.0's placement record, and -10.6 ps
on res_index[1], which detailed routing and the ECO stage are left to take
up.

Power grid
----------

The project's IR check (scripts/ir_partitions.tcl) cannot take its inputs
from a sign-off run here, so it read an inputs file with release 1.0's
workload power: 41.88 mW a slice and 7.12 mW the key builder, spread over
their pins, and the top's own 2.16 mW spread evenly over its cells, with
the bumps of signoff/atcam_top.common.toml. Grids were compared by building
each on the first global route's database:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - release 1.0 (M7 10.8 um, M8 and M9 21.6 um)
     - 1.586%
     - 2.149%
     - u_slice3 (346.2, 50.5)
   * - M7 at 5.4 um
     - 1.125%
     - 1.927%
     - u_slice3
   * - M8 and M9 at 10.8 um
     - 0.971%
     - 0.821%
     - the top's own cells
   * - both
     - 0.888%
     - 0.777%
     - the top's own cells

The doubled mesh went into flow/atcam_top/pdn.tcl, and the bumps stay
where they were, on every fourth strap pair. On the routed database the
check reads::

   IR PASS VDD: 0.960% (6.72 mV at _3745_ (44.2800, 78.8400)), at most 2.0%
   IR PASS VSS: 0.760% (5.32 mV at place3546 (114.2100, 105.0300)), at most 2.0%

The worst places are now the top's own cells under the key builder's south
edge and at the spine mouth, and no longer a slice.

Decaps
------

flow/atcam_top/decaps.tcl sizes the decaps before detailed routing
(specification, Power grid and IR drop) and insert_decap places them where
the top's own cells drop most::

   Decaps: 98.0 pF needed for 2.16 mW at 4% droop, 81.0 pF of net load of which 3.9 pF switches, 20.9 pF to place
   [INFO DPL-0056] Placed 4603 decap cells. Total capacitance: 0.000021

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Capacitance (pF)
   * - DECAPx10_ASAP7_75t_R
     - 2,806
     - 17.40
   * - DECAPx6_ASAP7_75t_R
     - 475
     - 1.77
   * - DECAPx4_ASAP7_75t_R
     - 316
     - 0.78
   * - DECAPx2_ASAP7_75t_R
     - 556
     - 0.69
   * - DECAPx1_ASAP7_75t_R
     - 450
     - 0.28
   * - all
     - 4,603
     - 20.9

They take 1,118 um2 of the 13,963 um2 of rows, where release 1.0 filled
every free row with 104,200 decaps. The flow's fill step first stopped at
DPL-0050 (no fill cell for RVT rows) when its list held LVT fill cells
alone, so the top's list now has FILLER and FILLERxp5 in all three
threshold voltages. That list was tried on the routed database
(395,870 fill cells placed, check_placement clean), not in the flow.

``scripts/check_layout.tcl`` on the routed and filled database::

   INFO final utilization: 9.18% of the core less macros and halos, 8.50% of the rows (1187.0 um2 of cells)
   PASS slvt: 2.44% SLVT (363 of 14859 cells, 4603 of them decaps), at most 32%
   PASS slvt: 3.54% SLVT without decaps (363 of 10256 cells), at most 32%
   Layout check of atcam_top: 5 items passed, 0 failed

The share without decaps is a new item of the check. On a copy of the
database with two in five RVT and LVT logic cells swapped to SLVT it fails
while the share with decaps passes (29.07% with decaps, 42.12% without).
``scripts/check_floorplan.tcl`` fails on a copy of the placed database with
u_slice3 moved 1 um east (channel u_slice1 to u_slice3 12.66 um, and rows
and three output registers inside its halo).

Detailed routing
----------------

Detailed routing ended with no marker after the decaps were placed::

   [INFO DRT-0199]   Number of violations = 2816.
   [INFO DRT-0199]   Number of violations = 330.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 144172 um.
   Total number of vias = 91629.

The top then holds 10,256 cells of its own besides 4,603 decaps and 6,452
taps. Timing was not read on the routed database.

On routed views
---------------

The top was built again, through the final report, on views of the routed
compact slice (after its ECO stage at a 10 ps setup margin, -19.6 ps at SS
inside the slice) and of the key builder's routed base, at four threads.
Global route had no overflow at 9.68% and its repair added 77 hold buffers,
so the 852 above came from the clock tree views. Detailed routing ended
with no marker. Before the top's ECO stage, with its extraction::

   Timing at slow    wns max -11.50   worst slack min 15.86
   Timing at fast    wns max 0.00     worst slack min 12.37
   -11.5  u_write_staging.commit_kind[0]$_DFF_P_/QN -> bus_data[9]$_DFF_P_/D
   Hierarchy at slow: insertion 520.2 ps max, skew 71.7 ps, leaf means 475.8 to 496.5 ps (spread 20.7 ps)
   Hierarchy at fast: insertion 384.2 ps max, skew 103.9 ps, leaf means 309.0 to 344.7 ps (spread 35.8 ps)
   result output registers                 112    466.3    474.0    502.4

The setup miss is the top's own write staging into the broadcast register,
which its ECO stage repairs. That ECO stage ended at +23.1 ps of setup at
SS, and hold +16.8 ps at SS and +12.0 ps at FF.

First sign-off run
------------------

The top was built once more on views of the slice after its ECO stage at
30 ps (before the clock pin slew step), from synthesis to GDS at four
threads: setup +3.5 ps at SS before its ECO stage and +25.4 ps after it,
hold +32.5 ps at SS and +12.6 ps at FF. Its clock tree put the latest slice
leaf at 540.1 ps and the skew through the hierarchy at 91.5 ps at SS, and the
result registers at 482.4 ps at most. A copy of that database and its views
went through ``signoff run`` in a checkout of its own, beside the next build.
Every check passed but one::

   FAIL  placement    3 of 4 items passed
         fail legal: check_placement: overlap (61491): FILLER_136_1001 (FILLER_ASAP7_75t_SL) overlaps DECAP_855 (DECAPx10_ASAP7_75t_R), ...
   PASS  ir           2 of 2 items passed
   Total power      : 2.21e-03 W    Percentage drop  : 0.34 %     (VDD)

The ir item's pass is not a reading of the design. The command takes each
partition's power from that partition's own sign-off run, and the copied
checkout held none, so it drew 2.2 mW, the top's own cells alone, and gave
every partition 0.0 W. The run on the build itself (below) reads 178 mW.
The drc item was stopped after 50 minutes to free the cores for the next
build.

The overlaps were not in the routed database: the flow's fill step, in a
session of its own, placed fill around the decaps. Every routing step of the
ECO stage removes the fill and decaps, places the decaps again, routes, and
places fill, and the detailed placer's rows, read before insert_decap, did
not hold the new decaps. On a copy of the routed database, decaps and fill
placed in one session overlapped in 61,488 places, and none once
check_placement had read the rows in between (detailed_placement in its
place did the same). The ECO routing now calls check_placement before it
places fill (flow/common/eco_route.tcl).

Build on the final partitions
-----------------------------

The top was built from synthesis to GDS once more, at four threads, on the
views of the slice after its clock pin slew step and of the key builder's
signed-off base, with the ECO routing that reads the rows before the fill.
The decap derivation read 67.7 pF of net load at placement, against 81.0 pF
on the clock tree views, whose hold buffers had loaded the nets::

   Decaps: 98.0 pF needed for 2.16 mW at 4% droop, 67.7 pF of net load of which 3.9 pF switches, 34.2 pF to place
   Decaps: 6936 cells, 34.2 pF

The clock tree's hold passes added 1,125 and 1,634 buffers, global route 63,
and detailed routing went 2,625, 387, 303, 6 and 0. The ECO stage routed 566
nets again (1,373, 18, 9 and 0) and found no clock leaf over 55 ps at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO stage
     - After it
   * - setup at SS
     - +5.1 ps
     - +18.8 ps
   * - hold at SS, FF
     - +36.3 ps, +14.4 ps
     - +36.4 ps, +14.4 ps
   * - latest leaf, skew through the hierarchy at SS
     - 544.3 ps, 88.0 ps
     - 544.1 ps, 87.9 ps
   * - skew through the hierarchy at FF
     - 119.4 ps
     - 119.3 ps
   * - result registers, latest
     - 493.7 ps
     - 493.6 ps

The latest leaf and the skew come from the slice's register key7[130]
(specification, Clock tree). Revision B of the top, on the revision B views,
found nothing for its hold passes and reads the same.

Its sign-off run::

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.6046 % (at most 2), 25.2 mV at u_slice1 (167.184, 50.847)
         fail drop/VSS: 3.8059 % (at most 2), 26.6 mV at u_slice0 (167.184, 169.317)
   PASS  drc          3 of 3 items passed, 6660 s
   FAIL  levels       1 of 2 items passed
         fail lookup_slice: build/signoff/lookup_slice/report.json says FAIL
   FAIL  record       15 of 18 items passed
         fail die_area_um2: 96606, recorded as 1.1653e+05 (within 2.33e+03)
   SIGNOFF FAIL atcam_top (not signed off): 27 passed; failed: ir, levels, record

The placement item passes. With the partitions' own power at one node each
(178 mW in all), the ir item reads 3.60% and 3.81% at the slices' centre
nodes, and `make ir-partitions`, which spreads the same power over the
pins, reads 1.12% and 0.89%, so the 'tool:' rows went back into
signoff/pending with these figures. The run had read the list before they
did. The levels item follows the slice's record item, and the record item
holds release 1.0's die, cell area and core area. The workload power is
177.95 mW (176.80 mW in release 1.0) and the wire 143,220 um (142,586 um).

The own checks on the same hierarchy all pass: flat timing (setup +12.0 ps
inside the levels, +168.6 ps across, +0.12 ps at the scan outputs in func
mode at SS; hold +9.8 ps inside and +18.5 ps across at FF), insertion 487.6
to 578.5 ps and skew 91.0 ps at SS, scan shift through 24 chains, four-state
reset, the layout targets and ir-partitions.

Not run
-------

- The release run from a clean checkout. Every build here ran at four
  threads and in separate steps.
- Nothing else: revision B's sign-off run passed 28 checks and failed the
  same three items, and its own checks all pass.
