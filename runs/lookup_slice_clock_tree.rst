Partition clock trees gathered about two centres
================================================

Release 1.1's slice spread its registers over 85.4 ps at SS against the
40 ps window. Its latest register, ``key7[130]``, was the only sink of a
leaf 83 um from its spreading buffer: the median split had handed it to the
west group of its gate although it sat between the two groups. That leg read
52.4 ps of wire delay once extracted, against 14.9 ps estimated, with 158 ps
of slew, and its load made the buffer's other five leaves 8 ps late as well.

The tree builder (flow/common/clock_tree.tcl, commits 07cc963 and 2cde65c)
now splits each group about two centres seeded at its extreme pins, and no
leaf may stand more than 30 um from its spreading buffer
(CLOCK_SPREAD_REACH). A register that no group reaches gets its own gate
copy, spreading buffer and leaf. Leaves are balanced on a global route of
the level, by the mean arrival of their clock pins, in whole BUFx2 pads.
The placement estimate had timed release 1.1's root legs 12 to 17 ps short
of the extraction, and the global route came within 4 to 10 ps. The ECO
stage's clock slew step stays as a backstop.

Both partitions were built from release 1.1's netlists with the new tree
and nothing else changed. The clock figures come from the flow's clock
report on the extracted database after the ECO stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Gathered tree
   * - slice registers at SS, window about the mean (limit 20 ps)
     - -21.2 to +64.2 ps
     - -16.6 to +23.0 ps, mean 231.0 ps
   * - slice registers at FF
     - -21.0 to +64.2 ps
     - -17.4 to +24.0 ps, mean 152.7 ps
   * - farthest leaf from its spreading buffer
     - 82.4 um
     - 29.3 um
   * - slice sign-off
     - SIGNOFF PASS, setup +8.7 ps, hold at FF +9.2 ps
     - SIGNOFF PASS (29 checks), setup +13.3 ps, hold at FF +9.8 ps
   * - slice wire, power
     - 281,178 um, 42.15 mW
     - 281,000 um, 42.22 mW
   * - slice ECO stage
     - 104 minutes
     - 66 minutes, 148 cells resized
   * - key builder registers at SS, window about the mean
     - -28.9 to +27.5 ps
     - -16.8 to +17.6 ps, mean 233.7 ps
   * - key builder registers at FF
     - -32.1 to +30.0 ps
     - -19.8 to +16.9 ps
   * - key builder setup at SS, hold at FF (flow)
     - +15.1 ps, +7.8 ps (sign-off)
     - +9.3 ps, +13.5 ps

The slice is still 3 ps over its window on the late side. What is left comes
from the root legs: the global route timed the west legs (76 to 125 um from
the root, 134 to 157 ps of slew) 13 to 16 ps short of the extraction and the
east legs 2 to 8 ps long, so the registers fall into two groups about 20 ps
apart. Repeaters on those legs have not been tried.

The key builder's sign-off run on this build did not finish before the
machine was replaced, so it has flow figures only. Its setup at SS is
5.8 ps thinner than release 1.1's.

In release 1.2's first sign-off run (run signoff_release_1_2_first) the same
tree, on the netlist with the new scan chain order, put one spreading
buffer of the key builder in its crowded west strip, where the pads moved
after the balance and the net was routed around the strip. The key builder
failed port skew there. The tree's cells are now fixed in place after the
balance.

The histograms of the partitions' register clock arrival are now drawn
from a later build, in run signoff_release_1_2_second.
