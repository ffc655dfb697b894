atcam_top: clock balance of the key builder's branch at SS and FF
==================================================================

We rebuilt the top twice from its clock tree stage on release 1.1's
placement and partition views, with ``make atcam_top-cts``, ``-grt``,
``-route``, ``-final`` and ``-eco`` at 4 threads, the first time with the
scripts of commit 17f3a77 and the second with those of 5ec4e40. The
partitions were not rebuilt, so their own windows are release 1.1's. The flow folders were
copies of release 1.1's, and the copied stage databases up to placement were
stamped in stage order, so that ORFS took them as current against the newer
checkout. A first start without that reran synthesis and the floorplan, and
was stopped with the release's files put back. Each rebuilt top was
extracted by ``signoff run signoff/atcam_top.toml --only parasitics``, and
``make clock-skew`` timed it flat with both partitions' release 1.1 sign-off
outputs. The figures from partition views and typical-only SRAM models are
estimates.

Cause
-----

In release 1.1 the balance placed the key builder's pin 7.4 ps after its
target at SS and 19.6 ps before it at FF. Extracted, the pin read 6.7 ps
early at SS and 33.9 ps early at FF::

   clock_key_builder   1 sinks  slow target 308.9 arrival 316.3  fast target 213.6 arrival 194.0
   u_key_builder/clk   302.8 (SS), 186.5 (FF)
   u_slice0/clk        318.0 (SS), 225.5 (FF)

Of the 13.5 ps between the estimate and the extracted pin at SS, 4.7 ps is
the measure: the balance reads the late arrival without derates, the clock
report the mean of early and late arrival with the SDC's derates, which puts
the slices 3.9 ps earlier as well. The other 8.9 ps come from lighter
extracted loads along the branch's 15 cells, 2.6 ps of them on trunk2's
nine-pin net. That alone would have left the pin near its target, since the
slices' trunk stages came out faster too. They did not, because one trunk
net was routed far longer than the estimate timed::

   clock_trunk3_clk: ndr clock_trunk M6 91.1 M5 60.1 M4 0.8 M3 0.5 M7 0.3
   trunk3 (1.9, 109.9) to trunk4 (80.4, 109.9): 78.5 um estimated, 151.8 um routed
   wire delay 8.4 ps estimated, 23.4 ps extracted, at SS and at FF alike

The trunk turned east at the spine's height in the west strip, beside the
key builder. The partition blocks M1 to M6 and the top's next horizontal
layer is M8, which carries power, so the router took the net around the key
builder's south edge. The slices' pins came out 15 ps later than the balance
saw, at both corners, and every target that follows them moved by as much.

At FF the pads were the larger fault. A chain of BUFx2 keeps 60% of its SS
delay at FF (16.0 and 9.6 ps a pad), while the slices' pins, with about
60 ps of trunk wire on their path, keep about 70%. The branch needed 185 ps
at SS and 135 ps at FF, a ratio of 0.73, so even by the estimate its pin
was 19.6 ps early at FF. The top's own leaves had the same fault (35 to
10 ps early at FF).

Fix
---

- The trunk's north run stops 2 um under the key builder and turns east
  there. Its net into the channel east of the key builder is an L that the
  router can take as estimated (clock_tree_pre.tcl, TRUNK POINTS).
- Every balance point takes a mix of BUFx24 and BUFx2 pads, the counts whose
  larger error over SS and FF is least. A BUFx24 pad adds 21.5 ps at SS and
  14.8 ps at FF. The pairs, held at SS alone, take BUFx2.
- After the rounds the pad beside each point is tried in twelve SLVT sizes,
  all points at once in one timing update a size, and each point keeps its
  best. A point more than 2 ps early with no pad gets one on trial. The
  pairs are padded and trimmed first, because the others' targets follow
  them. In the first rebuild they were trimmed after the others and moved
  the key builder's target by 10.6 ps after its pads were chosen.
- In the second rebuild the key builder is tapped from the first spine
  buffer, in the channel, rather than from the buffer before the turn. Its
  branch then carries the trunk's 110 um under the key builder, wire whose
  delay is the same at both corners, as the slices' path does.

The first rebuild (trunk turn and pads) read, extracted::

   u_key_builder/clk   304.6 (SS), 204.2 (FF); targets 296.2 and 209.7
   Hierarchy at slow: insertion 528.5 ps max, skew 81.7 ps
   Hierarchy at fast: insertion 393.0 ps max, skew 96.2 ps
   MISSED atcam_top-clock-skew-ff: clk 102.0 ps (315.3 to 417.4)

Its routed trunk net now matched the estimate. The branch came out 8.1 ps
and the slices 10.8 ps earlier than the placement estimate at SS (5.7 and
5.2 ps at FF), so the relative error fell from 14.1 to 2.7 ps. The key
builder's earliest register (key_data[49], 32.3 ps before its mean at FF)
set the FF skew, 5.5 ps early with its pin. That led to the second rebuild.

The second rebuild read, extracted::

   u_key_builder/clk   313.5 (SS), 218.9 (FF); targets 302.8 and 215.8
   Hierarchy at slow: insertion 537.1 ps max, skew 85.6 ps
   Hierarchy at fast: insertion 400.9 ps max, skew 89.4 ps
   CLOCK INSERTION AND SKEW MET at FF   (clk 94.1 ps, 331.7 to 425.8)

The balance left the pin 2.8 ps late at SS and 2.6 ps early at FF. Between
the balance and the extracted report it gained 7.9 ps at SS and 5.7 ps at FF
on its target. Its tap wire from the channel extracted 3.4 ps slower than
estimated (14.9 against 11.5 ps at SS), and the slices' five stages after
the tap each extracted 1.1 to 1.3 ps faster than the M6 estimate times them.
The pin stands 0.7 ps beyond the 10 ps aimed at, at SS. The balance does not
correct for that bias. An SS offset on the key builder's target, taken from
this run, would be the next step, and it was not built. The two slice pairs
kept different trial pads and came out 4.8 ps apart at SS (313.6 and
308.8 ps), which adds to the SS skew.

Results
-------

Arrivals are from the top's clock report on the extracted database
(``make atcam_top-clock-report``), the pin target being the slices' mean
leaf arrival less the key builder's mean insertion. Skew is given from that
report and from ``make clock-skew``, which takes the late derated arrival
at every sink.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - First rebuild
     - Second rebuild
   * - key builder pin at SS, balance estimate (pin, target)
     - +7.4 ps (316.3, 308.9)
     - +3.9 ps (316.4, 312.5)
     - +2.8 ps (319.4, 316.6)
   * - key builder pin at SS, extracted (pin, target)
     - -6.7 ps (302.8, 309.5)
     - +8.5 ps (304.6, 296.2)
     - +10.7 ps (313.5, 302.8)
   * - key builder pin at FF, balance estimate (pin, target)
     - -19.6 ps (194.0, 213.6)
     - -6.8 ps (212.3, 219.1)
     - -2.6 ps (219.9, 222.5)
   * - key builder pin at FF, extracted (pin, target)
     - -33.9 ps (186.5, 220.4)
     - -5.5 ps (204.2, 209.7)
     - +3.1 ps (218.9, 215.8)
   * - skew at SS, clock report and make clock-skew (limit 100 ps)
     - 95.3, 98.6 ps
     - 81.7, 86.5 ps
     - 85.6, 90.7 ps
   * - skew at FF, clock report and make clock-skew (limit 100 ps)
     - 124.6, 132.0 ps
     - 96.2, 102.0 ps
     - 89.4, 94.1 ps
   * - latest sink at SS, make clock-skew (limit 595 ps)
     - 575.6 ps
     - 562.0 ps
     - 571.1 ps
   * - east output registers at SS (budget 500 ps)
     - 467.1 to 488.2 ps
     - 454.8 to 466.3 ps
     - 462.6 to 475.0 ps
   * - top's own clk registers at SS, at FF
     - 467.1 to 520.4, 291.6 to 338.7 ps
     - 454.8 to 494.3, 306.0 to 332.1 ps
     - 462.6 to 507.7, 312.9 to 347.1 ps
   * - delay pads
     - 201
     - 171
     - 146
   * - top's own cells (hold buffers of the tree's FF pass)
     - 9,982 (1,437)
     - 9,939 (2,137)
     - 10,158 (2,457)
   * - setup at SS, hold at SS and FF, flow's extraction (estimate)
     - +11.0, +23.8, +16.1 ps
     - +27.8, +23.2, +11.4 ps
     - +12.8, +32.2, +10.6 ps
   * - detailed routing violations
     - 0
     - 0
     - 0

The key builder's inputs now see a later clock at FF, so the tree's FF hold
pass put 2,457 buffers on the inputs against 1,437 in release 1.1, and the top's
own cells came to 10,158 against 9,982.

Each level's window about its own mean, from ``make clock-skew`` (clk, ps,
sinks more than 20 ps from the mean):

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Release 1.1
     - First rebuild
     - Second rebuild
   * - top (811 sinks), SS
     - -38.1 to +22.7 (153)
     - -26.6 to +15.3 (103)
     - -25.4 to +23.8 (118)
   * - top, FF
     - -23.9 to +27.2 (115)
     - -15.7 to +13.0 (0)
     - -14.5 to +23.4 (13)
   * - key builder (2,030 sinks), SS
     - -29.4 to +27.8 (538)
     - -29.4 to +27.8 (538)
     - -29.4 to +27.8 (538)
   * - key builder, FF
     - -32.3 to +30.1 (749)
     - -32.3 to +30.1 (749)
     - -32.3 to +30.1 (749)
   * - each slice (2,227 sinks), SS
     - -21.2 to +64.6 (147)
     - -21.2 to +64.6 (147)
     - -21.2 to +64.6 (147)
   * - each slice, FF
     - -21.0 to +64.3 (173)
     - -21.0 to +64.3 (174)
     - -21.0 to +64.3 (174)

The slices' window is unchanged (release views), and with it the slices'
latest register, 64 ps after their mean, which the top cannot move. At SS
the earliest sink is now a slice register, so the skew is nearly the
slices' own spread.

The check fails
---------------

``make clock-skew`` on release 1.1's sign-off outputs (FLAT_LEVELS naming
them) passed SS and failed FF, on real input::

   MISSED atcam_top-clock-skew-ff: clk 132.0 ps (296.5 to 428.5)
   MISSED atcam_top_revb-clock-skew-ff: clk 132.0 ps (296.5 to 428.5)

With the limit lowered to 90 ps (``make clock-skew-func-SS
SKEW_LIMIT_PS=90``) the SS session failed as well, exited 1 and wrote its
row, which the next run at 100 ps cleared::

   MISSED atcam_top-clock-skew: clk 98.6 ps (477.0 to 575.6)
   atcam_top-clock-skew   clk 98.6 ps (477.0 to 575.6) at SS against skew at most 90 ps (own script clock_skew.tcl)

What was not run
----------------

- No full sign-off run of the rebuilt top: only its extraction. Setup and
  hold are the flow's own, on its extraction and the partition views.
- The key builder's pin misses the 10 ps aimed at by 0.7 ps at SS. No
  build with an offset on its SS target was run.
- Revision B was not rebuilt. Its pending FF row carries release 1.1's
  figure.
- The partitions' windows are release 1.1's. Tightening them is separate
  work, and the skew figures above move with it.
