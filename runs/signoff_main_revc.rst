make signoff on main with revision C's stages
=============================================

At 93b42f6, ``make signoff`` from a clean checkout stopped at the key builder's
revision C stage and failed the revision B checks::

   make[1]: *** [Makefile:75: stage-key_builder-revc] Error 2
   signoff: signoff-checks-revb: 2
   signoff: signoff-checks-revc: not run

The revision C stage had no target, because the Makefile did not include
flow/revc.mk, so revision C's top, both of its sign-off runs and its checks
never ran. The stage's routing had also never ended without router markers,
and it stopped on them (FLW-0974), so the include alone would not have been
enough.

Fixes
-----

- The Makefile includes flow/revc.mk.
- In the scratch routing session, a kept via's metal on the routing layers is
  part of its branch's pin, and only its cut and its other metal are held as
  the net's special shapes. Before, the router read a branch touching its own
  net's via as a short. On ORFS gcd with one pin moved between nets, the
  route took 53 iterations and 7 min 20 s for 1 um of wire, and now ends with
  no marker in its first iteration (10.5 s for the whole script). Markers
  between a kept wire and its own branch are no longer counted, and a report
  entry without its sources fails the count.
- The route stops after six router iterations. On the base key builder they
  took the count from 1,014 to 67 in about ten minutes at four threads, and
  the seventh, the first on stubborn tiles, ran for ten minutes at 14 GB and
  was stopped. The earlier route needed all 64 iterations, 3 h 18 min, and
  still ended with 10 markers.
- Markers left by the router, and changed nets over the antenna rule, are
  written into signoff/pending (key_builder_revc-route and
  key_builder_revc-antenna) with their counts, and the stage goes on, so that
  sign-off judges the layout. Both rows are cleared when the count is 0.
- A window that held only the shapes near the routed nets was tried. It
  covered the whole key builder (3,942 tiles of 2 um over a 65.2 x 138.2 um
  die) and removed no cell, so it was taken out again.

The run
-------

A clean clone of 93b42f6 started ``make signoff`` at 01:36 UTC. The fixes
above were pulled into the clone while the partitions were being built, before
the key builder's revision C stage started, and they touch no script of an
earlier stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - End
     - Exit
   * - lookup_slice-eco, key_builder-eco (side by side)
     - 01:36
     - 03:59, 04:20
     - 0, 0
   * - signoff-run-lookup_slice, signoff-run-key_builder
     - 03:59, 04:20
     - 04:25, 04:53
     - 1, 1 (record)
   * - signoff-partitions-revb
     - 04:20
     - 05:28
     - 0
   * - signoff-top-base
     - 04:20
     - 06:32
     - 0
   * - signoff-run-lookup_slice_revb, signoff-run-key_builder_revb
     - 05:28
     - 06:00, 06:02
     - 1, 1 (record)
   * - key_builder-revc
     - 05:28
     - 06:04
     - 0
   * - signoff-run-key_builder_revc
     - 06:04
     - 06:29
     - 1
   * - signoff-power-atcam_top, signoff-checks
     - 06:32, 06:35
     - 06:35, running at 07:18
     - 0, not known
   * - atcam_top-revb, signoff-power-atcam_top_revb
     - 06:32, 06:45
     - 06:45, 06:51
     - 0, 0
   * - atcam_top-revc
     - 06:45
     - 07:00
     - 0

The make exits of sign-off runs and checks stand in build/logs/STAGE.status
(1 for a sign-off FAIL, 2 for a check target that failed). The partitions
took 2 h 23 min and 2 h 44 min, against 63 minutes each in the release 1.2
run. For the first 30 minutes of the ECO stage a four-thread trial of the
revision C route ran beside them, and the key builder's ECO stage spent
about 25 minutes in a detailed route that ended with 8,794 markers before
the next pass cleaned them (as in run partition_tree_spares). Neither was
traced further.

Revision C's routing on revision B's database::

   Base setup slack into key bits 216 to 221: 149.2 ps
   Base setup slack into the enable of key byte 27: 584.0 ps
   Spare cells used: 38
   Nets with changed pins: 70
   Held nets: 36266, nets changed: 70, branches: 25
   Number of violations = 1054, 460, 370, 125, 57, 55, 55
   Router markers between a kept wire and its own branch: 0
   Router DRC violations: 55
   [WARNING FLW-0974] the routing of the change left 55 DRC violations

The 55 markers are 44 shorts (7 on M2, 37 on M3), 7 metal spacing, 3 end of
line keep-out and 1 end of line marker on M3.

Results
-------

The partitions' sign-off runs fail only on record, which compares a run's
main figures with release 1.2's in runs/signoff.csv::

   lookup_slice      fail cell_area_um2: 3738.6, recorded as 3625.9 (within 72.5)
   key_builder       fail cell_area_um2: 3875.3, recorded as 3785.5 (within 75.7)
                     fail power_mw: 7.6991, recorded as 7.192 (within 0.144)
                     fail wire_length_um: 2.7533e+05, recorded as 2.6674e+05 (within 5.33e+03)
   lookup_slice_revb fail cell_area_um2: 3741.2, recorded as 3628.3 (within 72.6)
                     fail eco_cells: 30, recorded as 27 (within 0.54)
   key_builder_revb  fail cell_area_um2: 3877, recorded as 3787.2 (within 75.7)
                     fail power_mw: 7.6988, recorded as 7.1917 (within 0.144)
                     fail wire_length_um: 2.755e+05, recorded as 2.6689e+05 (within 5.34e+03)

Every other check of the four runs passes. Setup at SS is +12.5 ps in the
slice and +11.0 ps in the key builder, hold at FF +7.1 ps and +13.3 ps
(release 1.2: +14.4, +12.0, +10.0 and +17.5 ps). The slice's ir item passes
at 0.90%.

Revision C's key builder passes frozen (no via or metal from V4 up differs
from revision B), goals (no cell added, removed, resized or moved), slack,
equiv, bench, gatesim and mutants. It fails::

   FAIL  lvs          fail shorts: 13 shorts
   FAIL  parasitics   2 of 36306 loaded nets have no or partial parasitics: spare_profile0_low, key_next\[220\]
   FAIL  electrical   slew/func/SS: 18 pins over; worst spare_key5_inv1/A 0.703 ns (at most 0.32)
   FAIL  routing      Short/M3: 37, Short/M2: 7, Lef58EolKeepOut/M3: 15, Min_Area/M2: 12, Metal_Spacing/M3: 7 and more
   FAIL  drc          M2.S.6: 1, M3.S.6: 2, V1.M2.EN.2: 5 (36 of 98 windows)
   ERROR record       runs/signoff.csv has no row for key_builder_revc

The layer comparison after the stage reads M1, V1, M2, V2, M3, V3 and M4
changed, V4 and up unchanged. Through the changed nets setup is 36.8 ps at
SS and hold 13.8 ps at FF. The slew misses lie on the six shared_profile
runs from the profile sites to the inverters at the key sites, which no
buffer drives.

The base checks' layout item fails at the top::

   FAIL spares: and2: every logic cell within 41.9 um of a spare, at most 40 um
   FAIL spares: delay: every logic cell within 41.2 um of a spare, at most 40 um
   (nand2 40.7, nor2 40.3, or2 41.0, ao21 40.3, xor2 40.8, buf 40.7, flop 40.0 um)

For AND2 one cell sets the figure. wire3973, a buffer that the ECO stage's
net splitting placed at (254.6, 81.7) um after the spares, lies 41.9 um from
the nearest AND2 spare, and the next farthest cell lies 32.8 um away (a
short script on the top's final database, not committed). The other kinds
were not searched cell by cell. The layout checks of
revisions B and C, run by hand on the databases of their tops' own
extraction and power runs ahead of checks-revb and checks-revc, fail the same
item with the same figures. Every other layout item passes at every level,
and the partitions' layout, scan shift and four-state reset checks pass in
revisions A and B (also run by hand ahead of the checks stages).

Flat timing is met in func and shift mode at SS and FF, with hold at FF
+7.06 ps inside the levels and +7.14 ps across them. Insertion and skew are
met at SS (510.7 to 575.8 ps, 65.1 ps of skew) and at FF (354.4 to
428.8 ps, 74.3 ps). The top's scan shift check passes on its chains. The windows about each
partition's mean at SS are -23.3 to +40.1 ps in the slices (311 of 2,263
flops outside 20 ps) and -14.8 to +22.0 ps in the key builder (10 of 2,069).

Every miss above stands in signoff/pending with its figure.

Not run or not finished
-----------------------

The session ended while these still ran or waited, so their results are not
known: the top's three sign-off runs (started at 06:32, 06:45 and 07:00),
the base checks after the top's scan shift, and the checks of revisions B
and C.
``make signoff`` therefore did not reach its summary, and no run time is
given for it.
