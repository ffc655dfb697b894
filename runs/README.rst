Runs
====

One row for each run that decided something. Timing is setup at SS (0.63 V,
100 C) with the level's func SDC: 27 ps uncertainty, 5% derates, 10% on the
SRAMs. Before the clock tree, clocks are ideal. Figures that rest on partition
views written at placement, or on the typical-only SRAM models, are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Commit
   * - `lookup_slice_first_placement <lookup_slice_first_placement.rst>`_
     - lookup_slice
     - detailed placement, trial global route
     - -6.4
     - -7.4
     - not run
     - 0
     - not run
     - die 191.808 x 92.880 um, cells 3,182 um2
     - b5bd686
   * - `key_builder_first_placement <key_builder_first_placement.rst>`_
     - key_builder
     - detailed placement, trial global route
     - 0 (worst +107.5)
     - 0
     - not run
     - 0
     - not run
     - die 65.232 x 138.240 um, cells 3,280 um2
     - b5bd686
   * - `atcam_top_first_placement <atcam_top_first_placement.rst>`_
     - atcam_top
     - global route, estimated partition views
     - -117 (estimate)
     - -61,300 (estimate)
     - +32.8 (estimate)
     - 0
     - not run
     - die 443.88 x 221.94 um
     - 2ff0016
   * - `atcam_top_placement <atcam_top_placement.rst>`_
     - atcam_top
     - detailed placement and global route, placed partition views
     - -2.5 (estimate)
     - -4.8 (estimate)
     - not run
     - 0
     - not run
     - die 482.76 x 241.38 um
     - aceecc0
   * - `lookup_slice_route <lookup_slice_route.rst>`_
     - lookup_slice
     - GDS (fourth run), own clock tree, SS and FF, extracted
     - 0 (worst +10.4)
     - 0
     - +22.5 at SS, +8.7 at FF
     - 0
     - 0 router markers
     - die 191.808 x 92.880 um, 28,943 cells
     - a5a6f19
   * - `key_builder_route <key_builder_route.rst>`_
     - key_builder
     - GDS (second run, slew ECO), own clock tree, SS and FF, extracted
     - 0 (worst +12.8)
     - 0
     - +43.5 at SS, +4.3 at FF
     - 0
     - 0 router markers, 0 judged DRC markers
     - die 65.232 x 138.240 um, 34,704 cells
     - 7228ef3
   * - `lookup_slice_final <lookup_slice_final.rst>`_
     - lookup_slice
     - GDS at RTL freeze (third base run, wide-net ECO), SIGNOFF PASS
     - 0 (worst +13.5)
     - 0
     - +36.8 at SS, +15.3 at FF
     - 0
     - 0 router markers, 0 judged DRC markers
     - die 191.808 x 92.880 um, 28,834 cells
     - 50d6cf1
   * - `atcam_top_route <atcam_top_route.rst>`_
     - atcam_top
     - GDS (second run), own clock tree, SS and FF, extracted, routed partition views
     - -9.1 (estimate)
     - -9.1 (estimate)
     - +21.1 at SS, +5.9 at FF (estimate)
     - 0
     - 0 router markers, 0 judged DRC markers
     - die 482.76 x 241.38 um, 9,860 cells of its own
     - df536c5
   * - `atcam_top_route <atcam_top_route.rst>`_ (ECO)
     - atcam_top
     - GDS after the ECO stage, whole sign-off: 28 checks pass, ir fails (tool fault)
     - 0 (worst +6.8, estimate)
     - 0
     - +21.6 at SS, +5.7 at FF (estimate)
     - 0
     - 0 router markers, 0 judged DRC markers
     - die 482.76 x 241.38 um, 9,885 cells of its own
     - 68a42f5
   * - `signoff_clean <signoff_clean.rst>`_
     - lookup_slice, key_builder
     - clean rebuild with stages started one by one, ECO stage with one-corner hold passes, whole sign-off of revisions A and B: SIGNOFF PASS
     - 0 (worst +13.5 slice, +15.1 key builder)
     - 0
     - slice +36.8 at SS, +15.3 at FF; key builder +44.6, +7.9 (revision B +10.1)
     - 0
     - 0 router markers, 0 judged DRC markers
     - slice 28,850 cells (revision B 28,877); key builder 34,738 (34,764)
     - 2538109
   * - `signoff_clean <signoff_clean.rst>`_
     - atcam_top
     - clean rebuild with stages started one by one, on the routed partition views, ECO stage with clock leaf split and one-corner hold passes, whole sign-off of revisions A and B: SIGNOFF OPEN on the ir 'tool:' rows (revision B FAIL, its rows added after its run began)
     - 0 (worst +57.5, estimate)
     - 0
     - +34.4 at SS, +11.2 at FF (estimate)
     - 0
     - 0 router markers, 0 judged DRC markers
     - die 482.76 x 241.38 um, 9,440 cells of its own
     - 2538109
   * - `signoff_release <signoff_release.rst>`_
     - lookup_slice, key_builder
     - release 1.0: one make signoff from a clean checkout, both revisions: SIGNOFF PASS
     - 0 (worst +13.5 slice, +15.1 key builder)
     - 0
     - slice +36.8 at SS, +15.3 at FF; key builder +44.6, +7.8 (revision B +10.0)
     - 0
     - 0 router markers, 0 judged DRC markers
     - slice 28,850 cells (revision B 28,877); key builder 34,736 (34,762)
     - 2d67e2d
   * - `signoff_release <signoff_release.rst>`_
     - atcam_top
     - release 1.0: one make signoff from a clean checkout, both revisions: SIGNOFF OPEN on the ir 'tool:' rows alone
     - 0 (worst +30.7, estimate)
     - 0
     - +30.6 at SS, +14.4 at FF (revision B shift mode +4.1 at FF) (estimate)
     - 0
     - 0 router markers, 0 judged DRC markers
     - die 482.76 x 241.38 um, 9,523 cells of its own
     - 2d67e2d
   * - `lookup_slice_compact <lookup_slice_compact.rst>`_
     - lookup_slice
     - compact outline 170.208 x 103.680 um: fifteen placements, then builds through the clock tree, the routing reserve, and regions as rectangles clear of the macros through detailed routing, the ECO stage and the clock pin slew step; sign-off passes 28 checks, the record of release 1.0's figures aside
     - -12.0 placed (run 14), 0 placed (rectangles), -6.5 routed, -19.6 after the ECO stage at 10 ps, +8.8 at 30 ps with the clock slew step (sign-off)
     - -26.2 after the ECO stage at 10 ps, 0 at 30 ps
     - +20.0 at SS, +10.0 at FF (sign-off)
     - 184 after the clock tree (run 14), 0 with the reserve and with the rectangles
     - 17,928 after six iterations (run 14 with the reserve), 0 (rectangles)
     - die 170.208 x 103.680 um, starting utilization 46.19%
     - a3bcb2d
   * - `atcam_top_compact <atcam_top_compact.rst>`_
     - atcam_top
     - compact die, detailed route on the partitions' clock tree views, sized decaps, M8 and M9 at 10.8 um; then on routed views to GDS with the ECO stage, a first sign-off run (fill over the decaps), and the build on the final partitions with its sign-off run
     - -16.5 placed, +12.7 after the clock tree, -134.5 at global route (estimate); +5.1 routed and +18.8 after the ECO stage on the final partitions' views
     - 0 after the ECO stage
     - +36.4 at SS, +14.4 at FF after the ECO stage
     - 0
     - 0 router markers; sign-off DRC passes (194 of 968 windows)
     - die 439.56 x 219.78 um (96,606 um2), 9,807 cells of its own and 6,936 decaps
     - 5b77390
   * - `signoff_release_1_1 <signoff_release_1_1.rst>`_
     - lookup_slice, key_builder
     - release 1.1 (compact outline): one make signoff from a clean checkout, both revisions: SIGNOFF PASS
     - 0 (worst +8.7 slice, +15.1 key builder)
     - 0
     - slice +20.0 at SS, +9.2 at FF (revision B +10.0); key builder +44.6, +7.8 (revision B +10.0)
     - 0
     - 0 router markers, 0 judged DRC markers
     - slice 170.208 x 103.680 um, 27,866 cells (revision B 27,896); key builder 34,736 (34,762)
     - 364fb72
   * - `signoff_release_1_1 <signoff_release_1_1.rst>`_
     - atcam_top
     - release 1.1 (compact outline): one make signoff from a clean checkout, both revisions: SIGNOFF OPEN on the ir 'tool:' rows alone
     - 0 (worst +11.0, estimate)
     - 0
     - +23.8 at SS, +16.1 at FF (estimate)
     - 0
     - 0 router markers, 0 judged DRC markers
     - die 439.56 x 219.78 um (96,606 um2), 9,982 cells of its own
     - 364fb72
   * - `lookup_slice_wire <lookup_slice_wire.rst>`_
     - lookup_slice
     - wire at the compact outline: release 1.0's placement replayed on the same netlist, six region trials through placement and a trial global route, one of them through the clock tree and global route; none kept
     - +5.0 placed (release), +4.0 to +54.2 placed (trials), -171.4 before repair at global route (w5)
     - 0 placed
     - not run
     - 0
     - not run
     - die 170.208 x 103.680 um
     - 060158a
   * - `atcam_top_clock_balance <atcam_top_clock_balance.rst>`_
     - atcam_top
     - clock tree to GDS with the ECO stage on release 1.1's placement and views, twice (trunk turned under the key builder, two pad sizes and trim; then the key builder tapped in the channel), each extracted by sign-off and timed flat for skew
     - 0 (worst +12.8, estimate)
     - 0
     - +32.2 at SS, +10.6 at FF (estimate)
     - 0
     - 0 router markers
     - die 439.56 x 219.78 um, 10,158 cells of its own
     - 5ec4e40
   * - `atcam_top_grid <atcam_top_grid.rst>`_
     - atcam_top
     - top grid for the ir item: release 1.1's drop traced layer by layer, six grids laid on its routed database, the chosen grid built from the floorplan to GDS with the ECO stage; sign-off's ir and drc items
     - -29.1 (scan_out[17], estimate)
     - -29.1
     - +12.0 at SS, +11.3 at FF (estimate)
     - 0
     - 0 router markers, 0 judged DRC markers (gds/cells failed on the other build's slice GDS)
     - die 439.56 x 219.78 um; ir 1.48% VDD, 1.50% VSS in sign-off
     - 24052f2
   * - `lookup_slice_clock_tree <lookup_slice_clock_tree.rst>`_
     - lookup_slice, key_builder
     - sign-off (slice), ECO stage (key builder)
     - +13.3 (slice, sign-off), +9.3 (key builder, flow)
     - 0 (slice)
     - +9.8 at FF (slice, sign-off), +13.5 at FF (key builder, flow)
     - 0
     - 0 (slice)
     - slice wire 281,000 um
     - 2cde65c
   * - `signoff_release_1_2_first <signoff_release_1_2_first.rst>`_
     - lookup_slice, key_builder
     - ECO stage stopped (slice); sign-off FAIL (key builder)
     - +2.8 (key builder)
     - not read
     - +10.7 at FF (key builder)
     - 0
     - 0 judged (key builder)
     - key builder port skew 56.7 ps, slew 0.365 ns at 20 pins
     - 5b02247
   * - `signoff_release_1_2_second <signoff_release_1_2_second.rst>`_
     - every level, both revisions
     - make signoff ended, 2 h 42 min; sign-off FAIL (slice, both revisions); top's runs not started
     - -7.0 (slice), +4.7 (key builder), +45.1 (top, flow)
     - -7.7 (slice)
     - +10.1 at FF (slice), +17.5 at FF (key builder), +13.6 at FF (top, flow)
     - 0
     - 0 judged (partitions)
     - flat skew 43.7 ps at SS, 41.7 ps at FF; spread IR VSS 2.36%
     - 1c421b2
   * - `signoff_release_1_2 <signoff_release_1_2.rst>`_
     - every level, both revisions
     - make signoff ended, 2 h 45 min; SIGNOFF PASS on all six configurations; own checks pass
     - +14.4 (slice), +12.0 (key builder), +69.5 (top, estimate)
     - 0
     - +10.0 at FF (slice), +17.5 at FF (key builder), +18.1 at FF (top, estimate); flat +10.0 inside, +13.1 across
     - 0
     - 0 judged
     - flat skew 42.4 ps at SS, 44.3 ps at FF; top ir 1.48% VDD, 1.50% VSS in sign-off; slice wire 283,290 um
     - e751ba2
   * - `signoff_release_1_2_moved <signoff_release_1_2_moved.rst>`_
     - every level, both revisions
     - make signoff of e751ba2 with the top's revision B cells_moved goal (96) added, 2 h 51 min; SIGNOFF PASS on all six configurations; own checks pass; runs/signoff.csv unchanged
     - +14.4 (slice), +12.0 (key builder), +69.5 (top, estimate)
     - 0
     - +10.0 at FF (slice), +17.5 at FF (key builder), +18.1 at FF (top, estimate)
     - 0
     - 0 judged
     - revision B cells moved: 0 at every level (at most 288, 347, 96)
     - e751ba2 with the goal
   * - `lookup_slice_mutant_reset <lookup_slice_mutant_reset.rst>`_
     - every level, both revisions
     - RTL bench of all six configurations, mutants of five, coverage of two: lookup_slice 30 of 30 and 20 of 20 in both revisions, mutant 15 caught by entry_reset
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 6e4ea13
   * - `spare_cells <spare_cells.rst>`_
     - key_builder, lookup_slice
     - ECO stage and sign-off, spare flops on gated leaves; equivalence undecided on 30 of 44 slice spare flops
     - +10.2 (key builder), +13.8 (slice)
     - 0
     - +12.5 at FF (key builder), +10.1 at FF (slice)
     - 0
     - not read
     - 480 spare cells (key builder), 528 (slice)
     - 1f36640
   * - `partition_tree_spares <partition_tree_spares.rst>`_
     - key_builder, lookup_slice
     - ECO stage, spare flops on leaves of their own; windows missed, no sign-off run
     - +11.0 (key builder)
     - 0
     - +13.3 at FF (key builder)
     - 0
     - 0 after the ECO stage's last route (key builder)
     - mean insertion 248.4 ps (key builder), 243.7 ps (slice) at SS
     - 5a6f036
   * - `key_builder_revc_layout <key_builder_revc_layout.rst>`_
     - key_builder (revision C, on a copy of revision A)
     - spare reconnection and held-layer routing on M2 to M4; router at 12 to 21 markers, no database written
     - not run
     - not run
     - not run
     - not run
     - 12 to 21 router markers
     - 38 spares connected, none added or moved
     - 620f0bd
   * - `signoff_main_revc <signoff_main_revc.rst>`_
     - all levels, revisions A, B and C
     - make signoff on main with revision C's stage; partitions fail only on record, revision C's key builder on its 55 router markers and slew, the top's layout check on spare spacing; the top's sign-off runs and revision C's top not finished
     - +12.5 (slice), +11.0 (key builder)
     - 0
     - +7.1 at FF (slice), +13.3 at FF (key builder)
     - 0
     - 55 router markers (key builder, revision C)
     - cell area 3738.6 um2 (slice), 3875.3 um2 (key builder)
     - 7590859
   * - `signoff_main_revc_second <signoff_main_revc_second.rst>`_
     - all levels, revisions A, B and C
     - make signoff on main with the top's spare sites chosen over the wires as well; partitions and revision C's key builder OPEN on listed misses, the top's sign-off failing on levels and record, base checks passing (spare spacing 34.0 um against 40 at the top)
     - +33.2 (top, sign-off), +17.2 (flat, inside)
     - 0
     - +7.06 inside, +4.35 across, at FF (flat)
     - 0
     - 0 at the top in revisions A and B; 5 in revision C, inside the key builder
     - cell area 1267.5 um2 (top)
     - 73727df
