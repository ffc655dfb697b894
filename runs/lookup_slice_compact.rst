lookup_slice: the compact outline
=================================

The 2:1 die of at most 100,000 um2 gives the slice 170.208 x 103.680 um
(specification, Compact outline), against 191.808 x 92.880 um at RTL freeze.
The rows above the buckets grow from 4.7 to 15.5 um and the west zone shrinks
from 55.5 to 31.7 um, which is the shape that missed the descriptor address by
182 ps in the first trials (run lookup_slice_first_placement). Ten
placements were run from the same netlist, each through detailed placement
with the level's SDC at SS, ideal clocks and placement parasitics, at four
threads (three for runs 3 and 4). Each change came from the paths and the
placement of the run before it.

Study
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Key zone
     - Gather region
     - Wide nets split
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - 0
     - west end
     - none
     - no
     - -167.6
     - -805
     - descriptor address
   * - 1
     - between pair 0 and pair 1
     - none
     - no
     - -339.6
     - -1,157
     - descriptor address
   * - 2
     - between the pairs, descriptors at the north
     - address cone
     - no
     - global placement diverged (GPL-0305)
     -
     -
   * - 3
     - west end
     - address cone
     - no
     - -47.6
     - -164
     - row offset (offset_quads7)
   * - 4
     - between pair 0 and pair 1
     - address cone
     - no
     - -64.0
     - -400
     - row offset
   * - 5
     - west end
     - address and read cones
     - no
     - -179.6
     - -470
     - descriptor address
   * - 6
     - between pair 0 and pair 1
     - address and read cones
     - no
     - -208.8
     - -634
     - descriptor address
   * - 7
     - west end
     - address and read cones
     - yes
     - +24.2
     - 0
     - key6 from the byte select
   * - 8
     - between pair 0 and pair 1
     - address and read cones
     - yes
     - +0.3
     - 0
     - descriptor address
   * - 9
     - west end
     - none
     - yes
     - -120.5
     - -424
     - descriptor address

What the paths showed
---------------------

Run 0, the arrangement of RTL freeze at the new shape, placed the descriptor
address cone (the seven one-of-256 gathers, 3,418 cells at synthesis) in the
north-east of the strip, 100 to 150 um from the descriptors in the
south-west corner. Its inputs are the 256 key word flops, which also feed the
byte select, so nothing but seven address nets pulled the cone west. The
worst path ran through ten buffers on a select line and four on the data,
then 70 ps of wire into the macro::

   -167.6  index_bus_position[40]$_DFF_P_/QN -> u_descriptor_low/u_macro/addr_in[5]
       0.0  ^ index_bus_position[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     400.2  ^ load_slew12566/Y (BUFx4f_ASAP7_75t_L)       ten buffers on the select line
     583.2  v wire9180/Y (BUFx4f_ASAP7_75t_L)             four on the data
     979.5  v u_descriptor_low/u_macro/addr_in[5] (fakeram7_128x64)

Moving the key zone between the first and second pairs (run 1) shortened no
path: the cone still went where the strip had room.

A region holding the address cone and the position registers beside the
descriptors (run 3) brought the address to +3.0 ps. The worst path moved to
the row offset gather: a descriptor read data bit drives 160 gather inputs,
which now sat away from the descriptors, with 440 ps of wire on one
unbuffered net::

   -47.6  u_descriptor_low/u_macro/rd_out[2] -> offset_quads7[2]$_SDFF_PN0_/D
    239.8  ^ u_descriptor_low/u_macro/rd_out[2]    fanout 160, 155.0 fF
    680.0  ^ _29768_/B (NAND2x1_ASAP7_75t_R)       440.2 ps of wire

Taking the read data cone into the region as well (run 5) made the region
60 um high, and the address cone spread over it. The slew repair then built
each select line of 257 loads as a chain of twelve buffers, 400 ps from the
position register to the first gather input. Splitting every net of more
than 64 loads into groups of up to 32 within 30 um after global placement,
before the repair, the same split that the ECO stage of RTL freeze used on
the read data, turns those chains into trees two buffers deep (run 7). The
split alone does not place the cones (run 9), and with the key zone between
the pairs (run 8) the gathers have less room beside the descriptors.

Run 7's arrangement is kept: the key zone at the west end as at RTL freeze,
the gather region and the split. It meets setup at placement with +24.2 ps,
and the ten worst endpoints are the byte select into key6 and the result
outputs::

   Gather region: 5819 cells, 615.7 um2, 1.08 to 32.79 um by 1.08 to 61.27 um
   Wide nets: 72 split with 597 buffers
   tns max 0.00
   wns max 0.00
   SLVT 384 of 25364 cells (1.5%)

The starting utilization on its floorplan database is 46.19%
(``scripts/check_layout.tcl``)::

   PASS utilization: 46.19% at floorplan (2941.5 um2 of cells on 6368.6 um2 of core less macros and 2 um halos; 46.40% of the rows), target 46% within 1.0 point

Global route
------------

The first build of run 7's arrangement through the clock tree stopped at
global route with 959 overflows after 30 iterations, at 53% of the routing
resources (release 1.0's slice routed at 28% without overflow)::

   M2              227313        125422           55.18%             2 /  1 / 66
   M3              275857        212030           76.86%             0 /  2 / 61
   M4              219745        117100           53.29%             2 /  1 / 218
   M5              293217        135499           46.21%             1 /  3 / 356
   M6              286248        104368           36.46%             2 /  1 / 258
   Total          1302380        694419           53.32%             7 /  8 / 959
   [ERROR GRT-0116] Global routing finished with congestion.

The overflows lay along the rows above the buckets and in the key zone.
Summing the placed wire by the register that each repeater chain starts
from showed where the wire went: 80 mm of repeated wire carried the key word
(word5) and its inverted copies to the byte select, which had spread along
the rows above the buckets. Each fix below was judged by a global route of
the placed database (runs 10 to 12 with three iterations, 13 and 14 with 30):

.. list-table::
   :header-rows: 1

   * - Run
     - Change from run 7
     - WNS placed (ps)
     - Usage
     - Overflow
   * - 7
     - none
     - +24.2
     - 45.2%
     - 875 (3 iterations)
   * - 10
     - byte select region
     - +27.4
     - 36.9%
     - 564 (3), 139 (30)
   * - 11
     - run 10 at a placement density of 0.55
     - -14.4
     - 39.6%
     - 685 (3)
   * - 12
     - run 10 with the M5 straps at 5.4 um everywhere
     - +24.9
     - 35.9%
     - 215 (3)
   * - 13
     - run 10 with the second M5 straps in the bucket channels only
     - +18.5
     - 38.4%
     - 40 (30)
   * - 14
     - run 13 with partial blockages (50%) east of the descriptors' pins and
       at the north-west corner of the westmost bucket macro
     - -12.0
     - 40.5%
     - 1 (30)

The same arrangement, built through the clock tree, still overflowed at
global route (184, at 43% of the resources), in the key zone above the
gather region (x 20 to 40 um, y 60 to 90 um). The clock tree's hold repair,
with its 20 ps margin, had added 2,898 buffers, 12% more cells. Sizing the
regions at a density of 0.5 instead of 0.6 spread the byte select to 80 um
along the rows above the buckets and made it far worse (14,741 overflows
after 20 iterations, over the west pair), so the regions stay at 0.6.

Two builds of run 14's arrangement went on through the clock tree side by
side. With the clock tree's hold margin at 20 ps (2,898 hold buffers) global
route ended with 184 overflows, and with 10 ps (1,257 buffers) with 119, both
at 43% of the resources and both in the same spot::

   M3              283270        186452           65.82%             0 /  2 / 44
   M5              300632        114046           37.94%             0 /  2 / 103
   Total          1320366        571007           43.25%             3 /  6 / 184
   [ERROR GRT-0116] Global routing finished with congestion.

Setup after the clock tree read -18.9 ps in both, on the descriptor address.
The build with 184 overflows was let through global route with congestion
allowed, but the session ended before detailed routing, so it decided
nothing.

Routing reserve
---------------

The overflows lay on M5 and M3 at 43% of the resources, and the router
itself suggested a smaller reserve (``GRT-0704 Try reduce the layer
adjustment from 25% to 23%``). Cell pins are reached on M2 and M3, and M4 to
M6 carry only the macros' pins, so two trial global routes of the same clock
tree database (20 ps hold margin, 2,898 hold buffers) kept the platform's 25%
on M2 and M3 and lowered the rest:

.. list-table::
   :header-rows: 1

   * - Reserve
     - Demand
     - Usage
     - Overflow
     - Time
   * - 25% on M2 to M6
     - 571,007
     - 43.25%
     - 184
     - 6 min 48 s
   * - 20% on M2 to M6
     - 551,158
     - 39.68%
     - 0
     - 5 min 57 s
   * - 25% on M2 and M3, 15% on M4 to M6
     - 530,937
     - 37.08%
     - 0
     - 1 min 57 s

The third is kept (``ROUTING_ADJUSTMENT`` in the slice's settings). The
build then passed global route without overflow at 37.55% and 371 mm, but
detailed routing did not converge. Its violations fell from 36,640 to 24,793,
25,089, 20,064, 18,944 and 17,928 in the first six iterations, at 11 to
23 minutes each, against 18,214, 3,389, 2,812 and 52 in the key builder.
The report of the sixth iteration put every marker in the key zone::

   x 10 to 30 um, y 60 to 90 um     12,654 markers   the byte select and the gather region's top
   x 20 to 30 um, y 0 to 40 um       4,309 markers   beside the descriptors' pins
   elsewhere west of x = 40 um         739 markers
   east of x = 40 um                   226 markers

Key zone density
----------------

The cells of the global route database, summed in 10 um bins, showed those
spots at 78 to 95% of their rows, against 73% for the key zone as a whole,
52% in the rows above the buckets and 51 to 61% in the channels. Repair, the
split buffers and the clock tree added 37% to the zone's cells after global
placement, and 17% to the channels'.

Global placement had left 1,222 gather cells on the two descriptors and 526
cells on the westmost bucket macro, which legalization then pushed into the
nearest rows. Its log shows why: global placement takes a region as its
bounding box and counts no macro inside it. The gather region, drawn over the
stack, offered 1,908 um2 for 689 um2 of cells, and the byte select region
covered the bucket macro's north-west corner. It also counted the two partial
blockages (219 um2) as fixed area in every region, the channels included::

   Region name: gather       Region area: 1908.378 um^2  Fixed instances area: 218.817 um^2
   Region name: channel0     Region area:  616.560 um^2  Fixed instances area: 218.817 um^2

A partial blockage over the key zone at 75%, to leave room for the growth,
made every region's fixed area larger than the region, and global placement
diverged (``GPL-0305``).

Each region is now one rectangle clear of the macros. The address cone
stands beside the descriptors' pins and above them as far as it needs, the
read data cone above it across the zone, and the byte select is divided by
output byte between the zone above the gathers and the west end of the rows
above the buckets. The partial blockages are gone. The regions are sized at
0.55, since global placement counts their cells 7 to 22% larger than
synthesis does, and hold repair at the tree aims at the ECO stage's 10 ps
instead of 20 ps::

   Region address: 3667 cells, 19.80 to 32.79 um by 1.08 to 58.60 um
   Region gather: 2152 cells, 1.08 to 32.79 um by 58.60 to 70.34 um
   Region byte_select: 2608 cells, 1.08 to 32.79 um by 70.34 to 87.08 um
   Region byte_select_strip: 7056 cells, 1.08 to 80.62 um by 87.08 to 102.60 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Regions over the macros
     - Rectangles clear of them
   * - Cells on macros after global placement
     - 1,793
     - 17
   * - Densest 10 um bin of the key zone, placed and at global route
     - 93%, 95%
     - 85%, 90%
   * - Hold buffers at the tree
     - 2,898
     - 1,219
   * - Global route usage, overflow
     - 37.55%, 0
     - 33.24%, 0
   * - Detailed route, violations after iterations 0 and 1
     - 36,640, 24,793
     - 15,095, 4,162
   * - Detailed route
     - 17,928 after six iterations, stopped
     - 0 after nine iterations, 28 min at eight threads

.. image:: lookup_slice_compact.png

The placed slice with rectangular regions: the descriptors in the south-west
corner, the address cone beside their pins, the read data cone and the byte
select above them, the rest of the byte select along the west rows above the
buckets, and each channel's codeword logic in its own colour.

Detailed routing of the rectangular regions went 15,095, 4,162, 3,663, 245,
24, 3, 2, 2 and 0, like the key builder's. The densest spots left are one bin
of the address region's top (90%) and the end of the byte select's strip at
x = 80 to 100 um (77 to 90%), both routed clean.

ECO stage
---------

Before the ECO stage the routed slice read -6.5 ps at SS and +17.8 ps hold.
The ECO stage at its 10 ps setup margin resized 21 cells and read +10.4 ps,
but the extraction after its routing read -13.0 ps, and the final one
-19.6 ps, on the descriptor read data into the row offset register::

   -19.6  u_descriptor_low/u_macro/rd_out[11] -> offset_quads7[7]$_SDFF_PN0_/D
    221.9 ^ u_descriptor_low/u_macro/clk          launch clock
    925.2 v _35160_/Y (AND2x2_ASAP7_75t_L)          gather output at x = 28 um
   1028.7 v wire14379/Y (BUFx3_ASAP7_75t_L)         two repeaters, 104 ps, to x = 80 um
    184.9   offset_quads7[7] clock, 37 ps before the descriptors'

The row offset register stands near its loads, the bucket macros' address
adder, 60 um east of the gather, and the capture clock is early: the leaf
spread grew from 25 ps at the tree to 63 ps after routing. The ECO stage
now repairs setup to 30 ps, and was run again from the routed database.
At 30 ps the repair resized 121 cells and read +30.1 ps, and 948 nets were
routed again. Their detailed routing went 10,626, 2,162, 1,531, 895, 569,
500, 446, 356, 327, 211, 66, 22 and 14 violations, then stood at 3 from the
17th to the 29th iteration and reached 0 in the 30th (76 minutes at eight
threads, most of the ECO stage). The FF hold pass read -17.9 ps on its own
extraction, from the cells sized up, and added 72 buffers. The SS pass found
nothing under 10 ps. The stage ended at +9.1 ps of setup at SS, and hold
+17.0 ps at SS and +9.2 ps at FF.

Clock pin slew
--------------

The sign-off run of that database passed every item but two::

   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 75.129 ps (at most 60), word5[12]$_DFF_P_/CLK; 4 of 2219 pins over

The four pins hang on one leaf buffer (BUFx12f) with 32 sinks over 19 x 29 um
of the gather region. The tree sizes its leaves on an M5 wire estimate, and
the routed leaf net is slower. The top already had a step for this, so the
partitions' ECO stage now runs it too, after the setup repair and before the
hold passes: a leaf whose worst sink is over 55 ps at TT gets a twin of its
driver, which takes the far half of the sinks (``ECO_CLOCK_SLEW``). The key
builder sets no threshold and skips the step: its worst clock pin reads
57.0 ps, and its signed-off database is kept.

On the slice's ECO database the step split that one leaf (16 of 32 sinks)
and routed 55 nets again. The hold passes after it added 10 buffers at FF.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Clock pin slew TT (ps)
   * - before (routed)
     - -6.5
     - +17.8
     - -2.1
     - not read
   * - setup margin 10
     - -19.6
     - +17.8
     - +9.1
     - not read
   * - setup margin 30
     - +9.1
     - +17.0
     - +9.2
     - 75.1
   * - with the clock slew step
     - +8.8
     - +20.0
     - +10.0
     - 42.7

This build ran the clock slew step and the hold passes on the database that
the 30 ps stage had finished, so the stage's own order (setup, clock slew,
hold) has not been run in one go here.

The sign-off run of that database passed 28 checks, clocks included (42.7 ps
at TT). Its one failed item is the record, whose figures are release 1.0's
and which a run with ``--record`` renews::

   FAIL  record       16 of 17 items passed
         fail wire_length_um: 2.8121e+05, recorded as 2.1906e+05 (within 4.38e+03)
   SIGNOFF FAIL lookup_slice (not signed off): 28 passed; failed: record

The slice now takes 281,207 um of wire against 219,058 um at release 1.0, and
its workload power is 42.15 mW against 41.88 mW.

Clock spread
------------

The leaves spread 62.6 ps after routing and 85.4 ps after the ECO stage,
against 25 ps at the tree. The latest register, key7[130] at 281.7 ps, is the
only sink of a leaf that stands 83 um from its spreading buffer, whose five
other leaves lie within 16 um of it. The spreading buffers gather leaves
within 90 um, so this one sits at the centre of the cluster and drives an
83 um leg, which the tree's M5 estimate times far shorter than its routed
wire (46 ps of wire delay and 152 ps of slew at SS). A trial global route that
held clock nets to M4 to M6 gave the same guides for that net, M4 and M5, so
the layer is not the cause. A tighter gathering span for the spreading
buffers is the fix at the tree, and it has not been tried.

Figures carried over from RTL freeze
------------------------------------

- The wide-net step of the ECO stage buffered 3 descriptor read data nets,
  against 16 at RTL freeze, since the placement now splits the nets of more
  than 64 loads before the slew repair.
- The second M5 straps in the bucket channels hold the IR drop at 0.76% on
  VDD and 0.75% on VSS at the slice's sign-off (limit 1.0% in a partition),
  against 0.43% at RTL freeze. The worst node is in the key zone beside the
  address region (clock_branch1), which has more cells an area than before.
- The hold passes added 72 and then 10 buffers at FF, and none at SS, where
  RTL freeze's found nothing under 10 ps.

Not done
--------

- The study used one netlist and one thread count per run (four, or seven
  for runs 13 and 14 and the builds); placements at eight threads reproduced
  runs 7 and 14 exactly. The build with rectangular regions ran at four
  threads to global route and eight in detailed routing, so the release
  run at eight throughout may differ in detail.
