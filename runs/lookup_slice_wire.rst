lookup_slice: wire at the compact outline
=========================================

At the compact outline sign-off reads 281.2 mm of wire in the slice against
219.1 mm in release 1.0, with +8.7 ps of setup at SS and +9.2 ps of hold at FF
after the ECO stage, against +13.5 and +15.3 ps. We measured where the extra
wire lies on the release 1.1 database, compared it with a placement of release
1.0's scripts on the same netlist, and tried six changes to the slice's
regions at placement. None of them gives less wire at global route, so the
floorplan scripts stay as they are.

Where the wire is
-----------------

Each net of the routed release database (6_final.odb) was traced back through
buffers and inverters to the register, macro pin or port that drives its
repeater tree, and its routed length counted there:

.. list-table::
   :header-rows: 1

   * - Source
     - Routed wire (mm)
     - Share
   * - key word (word5) and its inverted copies
     - 82.3
     - 29%
   * - key6
     - 23.1
     - 8%
   * - key7
     - 16.4
     - 6%
   * - bus_data ports into word5
     - 14.5
     - 5%
   * - byte select logic into key6
     - 14.5
     - 5%
   * - key9
     - 13.9
     - 5%
   * - byte select registers
     - 13.7
     - 5%
   * - bucket read data
     - 13.6
     - 5%
   * - hold0
     - 12.6
     - 4%
   * - descriptor read data
     - 9.4
     - 3%
   * - all other sources
     - 67.6
     - 24%
   * - total
     - 281.6
     -

The longest signal nets are key word repeater segments of 90 to 125 um and the
descriptor read data groups of 41 loads (90 to 111 um).

Against release 1.0
-------------------

Release 1.0's floorplan and placement scripts (commit 2d67e2d) were run on the
release 1.1 netlist through detailed placement. Its signal nets read 173.8 mm
of half-perimeter wire against 234.8 mm for release 1.1, a difference of 61.0
mm, which is the routed difference within 1 mm. Per source:

.. list-table::
   :header-rows: 1

   * - Source
     - Release 1.0 (mm)
     - Release 1.1 (mm)
     - Change (mm)
   * - key word (word5)
     - 37.8
     - 68.6
     - +30.8
   * - bus_data ports into word5
     - 1.1
     - 13.3
     - +12.1
   * - key6
     - 8.8
     - 20.2
     - +11.4
   * - byte select logic into key6
     - 6.9
     - 13.2
     - +6.3
   * - hold0
     - 5.6
     - 11.3
     - +5.8
   * - key9
     - 8.3
     - 13.2
     - +4.9
   * - resolve logic into index_bus_position
     - 0.8
     - 5.0
     - +4.2
   * - descriptor read data
     - 3.5
     - 7.2
     - +3.7
   * - key7
     - 22.0
     - 15.2
     - -6.8
   * - byte select registers
     - 12.4
     - 7.8
     - -4.6

Three things account for most of it:

- In release 1.0 the key word flops stand in one row under the bus pins
  (y = 88 to 91 um). In release 1.1, 186 of them are members of the address
  region, because a single synthesis buffer is their only load and it lies in
  the address cone, so they stand at the region's top (y = 49 to 58 um),
  45 um below the pins. Every key word bit then runs from there to selects
  spread over the key zone and the rows above the buckets to x = 80 um.
- The regions cover the key zone, all but the rows above the descriptor
  stack, and the rows above the buckets to x = 80.6 um, and global placement
  keeps every cell that is not a member out of them. Cells of the key logic
  without a region were pushed east. The key6 flops stand at x = 43 to 127 um
  (10th to 90th percentile), the 1,063 cells of the resolve logic at
  x = 89 um on average, four offset_quads7 and two offset_select7 flops at
  x = 128 um and five base7 flops at x = 89 um. The resolve logic gives the
  worst placed path (word5 into index_bus_position, +5.0 ps), and the row
  offset registers the path that the ECO stage repairs.
- The byte select region over pair 0 keeps hold0 away from its loads in
  channel 0, at x = 103 um against 73 um in release 1.0.

Trials
------

Each trial was placed from the release netlist at four threads with its own
flow variant, timed with the level's SDC on the placed database, and routed
once globally with 30 congestion iterations (``make lookup_slice-
congestion``). Trial w0, the release scripts, reproduced the release placement
byte for byte.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from the release
     - Placed HPWL (mm)
     - Global route (mm)
     - Usage
     - Overflow
     - Placed WNS (ps)
     - Worst endpoint
   * - w0
     - none
     - 236.9
     - 317.2
     - 35.50%
     - 0
     - +5.0
     - index_bus_position
   * - w1
     - resolve logic in its own region above the descriptors, the
       descriptor registers in the gather region, key6 with its select
     - global placement diverged (GPL-0305)
     -
     -
     -
     -
     -
   * - w2
     - resolve logic and the descriptor registers in the gather region
     - 233.4
     - 320.1
     - 35.70%
     - 0
     - +8.1
     - bucket address
   * - w3
     - w2 with only offset_quads7 kept, and the key word flops with the
       byte select in the key zone
     - 232.5
     - 339.3
     - 37.75%
     - 0
     - +19.9
     - bucket address
   * - w4
     - w3 with key6 beside its select
     - 239.8
     - 353.2
     - 39.34%
     - 0
     - +4.0
     - bucket address
   * - w5
     - w3 with the byte select held by bit plane, each plane's key word
       flops with its selects
     - 231.4
     - 350.9
     - 39.01%
     - 0
     - +54.2
     - bucket address
   * - w6
     - w5 with key6 in its plane
     - 238.1
     - 356.1
     - 39.59%
     - 0
     - +12.6
     - bucket address

The rows above the descriptor stack are the only rows of the key zone outside
every region. In the release they hold 71 um2 of cells without a region (a
third of the resolve logic, 28 offset_quads7 flops and part of the row address
adder). Trial w1 filled them with the resolve logic, and global placement of
the remaining cells did not converge::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The other trials moved wire from one group to another. In w2 the row offset
path gained 48 ps at placement (+82.5 to +130.1 ps) and the position registers
287 ps, but the row address into the bucket macros lost 113 ps (+121.4 to +8.1
ps), since its registers now stand farther from the macros. Taking the key
word out of the address region (w3) removed the key zone's last free rows, and
key6 moved from x = 85 to 103 um on average. Holding the byte select by bit
plane (w5) cut the key word by 20.5 mm and the bus ports by 4.2 mm of half-
perimeter wire, but the select registers, which then reach every plane, grew
by 15.7 mm. The trial global route read 33.7 mm more than the release, much of
it on nets whose placement hardly changed, such as hold0 (+0.6 mm placed,
+12.8 mm of route guides) in the denser rows above the buckets. Keeping key6
beside its select (w4, w6) made every figure worse.

Trial w5, the best placed timing, was taken on through the clock tree and the
flow's global route. Its wire there is 332.8 mm against 324.7 mm (33.78% and
33.24% of the resources, no overflow), and the tree's hold repair added 1,489
buffers against 1,219. With global route parasitics the placed margin was
gone. The setup repair started from -171.4 ps on key6, which the select
registers now reach in every plane, against -79.1 ps on index_bus_position in
the release build, and after it the hold repair found 687 endpoints from
-105.3 ps on word5's D pins, against 219 from -17.6 ps::

   [INFO RSZ-0094] Found 206 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 206 out of 206 (100.00%) violating endpoints...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -171.383 |    -7532.1 |   -11145.4 |    206 | key6\[24\]$_DFF_P_/D
   [INFO RSZ-0046] Found 687 endpoints with hold violations.

The extra wire follows from the outline. At 31.7 um the key zone no longer
holds the byte select and the logic around it, and every arrangement tried
here that keeps one cone beside its neighbours pushes another out along the
rows above the buckets.

Not run
-------

- No trial was routed in detail or taken through the ECO stage, so none has
  a routed setup or an FF hold figure. Placed timing uses ideal clocks.
- The global route of w5 after the clock tree was stopped in its hold repair
  after 25 minutes, at -82.1 ps after 370 iterations, and its final slack was
  not read.
- The release 1.0 placement is compared by half-perimeter wire only, since
  its global route used release 1.0's routing reserve.
- The per-source sums come from a one-off script, and the trials' region
  scripts are not kept. The slice's scripts are those of the release.
