make signoff on main with the top's spare sites chosen again
============================================================

Run signoff_main_revc stopped before its summary. It had shown one more
failure besides those of revision C's key builder: the top's layout check
missed the specification's spare spacing of 40 um in all three revisions
(40.0 to 41.9 um). This run takes ``make signoff`` on main again with
that fixed, and reads the top's three sign-off runs and the checks of
revisions B and C for the first time.

Fixes
-----

- Spare sites at the top (flow/common/spare_cells.tcl, used by the top
  through flow/atcam_top/spare_cells.tcl with spare_wire_step = 4). Sites are
  chosen just after global placement, among the logic cells then placed, and
  at the top most cells come later: repair_design's long-wire buffers in the
  channels between the partitions, the tree and the hold buffers (in run
  signoff_main_revc, 5,982 logic cells after global placement and 9,978 at
  the end). One such buffer, wire3973 in the channel between slices 1 and 3,
  set the 41.9 um. The top's 16 grid sites are now also spread over points
  every 4 um on the straight line from each net's driver to each of its
  loads, where the point lies on a row (49,276 points in this run). The
  partitions' choice is unchanged, and the site count stays the
  specification's 30.
- A second ``make signoff`` on a used build folder ran the top's hold passes
  again on 4_cts.odb, which added three hold buffers and rebuilt the top from
  global route. The passes now run once on each tree (hold_passes.done).
- Revision C's top is revision B's routed database, unchanged by design, and
  sign-off's frozen check stops on it ("error run: frozen.start is the final
  layout itself"; it did so in run signoff_main_revc too). That is a 'tool:'
  row in signoff/pending, and make atcam_top-revc-same, which compares the two
  6_final.odb byte for byte, stands in. It was seen to fail on a copy with one
  byte changed, and passes on this run's databases (md5 077de0ba for both).
  The stage calls it from 5385176 on, so in this run it was run by hand after
  the stage.

The run
-------

The build folder of run signoff_main_revc (clean clone of 93b42f6, with the
fixes up to 7590859 pulled before its revision C stage) was kept, its clone
was moved to 73727df, the top's results from global placement on and its
revision B and C results were deleted, and ``make signoff`` was started at
08:35 UTC. The partitions' flow stages and revision C's key builder found
their results up to date and only wrote their reports again, so the
partitions are the databases of run signoff_main_revc. Every sign-off run
and check ran again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - End
     - Exit
   * - lookup_slice-eco, key_builder-eco (reports only)
     - 08:35
     - 08:40, 08:41
     - 0, 0
   * - signoff-run-lookup_slice, signoff-run-key_builder
     - 08:40, 08:41
     - 09:20, 09:23
     - 0, 0 (OPEN)
   * - signoff-partitions-revb, key_builder-revc (up to date)
     - 08:41, 09:20
     - 08:42, 09:20
     - 0, 0
   * - signoff-run-lookup_slice_revb, signoff-run-key_builder_revb
     - 08:42
     - 09:23, 09:26
     - 0, 0 (OPEN)
   * - signoff-run-key_builder_revc
     - 09:20
     - 09:53
     - 0 (OPEN)
   * - signoff-top-base (placement to the ECO stage)
     - 08:41
     - 11:08
     - 0
   * - signoff-power-atcam_top, signoff-checks
     - 11:08, 11:13
     - 11:13, 12:29
     - 0, 0
   * - signoff-run-atcam_top
     - 11:08
     - 12:35
     - 2 (FAIL)
   * - atcam_top-revb, atcam_top-revc
     - 11:08, 11:41
     - 11:41, 11:55
     - 0, 0
   * - signoff-run-atcam_top_revb, signoff-run-atcam_top_revc
     - 11:41, 11:55
     - 13:09, 13:16
     - 2 (FAIL), 2 (FAIL)
   * - signoff-checks-revb, signoff-checks-revc
     - 12:29, 13:26
     - 13:26, running at 13:50
     - 0, not known

The exits of sign-off runs and checks are make's (2 when the sign-off run
fails, 0 for OPEN). The top's drc took 88 minutes (5,256 s, 194 windows).

Results
-------

Spare spacing at the top (the layout check on each revision's final
database; revisions B and C read the same top)::

   PASS spares: inv 60 (0 in use), nand2 30, ..., flop 30 (0 in use), tie 30 for 30 sites
   PASS spares: and2: every logic cell within 33.9 um of a spare, at most 40 um
   PASS spares: xor2: every logic cell within 34.0 um of a spare, at most 40 um
   (inv 33.2, nand2 33.3, nor2 33.0, or2 32.9, ao21 32.7, buf 33.1, delay 32.6,
   flop 33.0 um)

The partitions keep 19.1 to 21.1 um (slice) and 15.3 to 20.1 um (key
builder) against 30 um. Every layout item passes at every level.

The partitions' sign-off runs are OPEN: they fail only on record, with the
figures of run signoff_main_revc, all listed. Revision C's key builder is
OPEN on routing, drc, lvs, parasitics, electrical and record, with the same
figures as in that run.

The base checks (layout, flat timing, skew, scan shift, four-state reset,
partition IR) all pass. Flat timing is met in both modes at SS and FF:
setup at SS +17.2 ps inside the levels and +144.8 ps across; hold at FF
+7.06 ps inside and +4.35 ps across (u_key_builder to the top; run
signoff_main_revc: +7.14 ps). Insertion and skew are met: 512.9 to
579.4 ps and 66.5 ps at SS, 357.4 to 432.0 ps and 74.6 ps at FF. The top's
scan shift check passes on its 24 chains (12,149 scan flops).

The base top's sign-off run fails on levels and record; every other check
passes, drc, lvs, ir and mutants included::

   FAIL  levels   fail key_builder: no run of its own has judged this GDS
                  fail lookup_slice: no run of its own has judged this GDS
   FAIL  record   fail cell_area_um2: 1267.5, recorded as 1189.2 (within 23.8)
                  fail power_mw: 5.4103, recorded as 180.21 (within 3.6)
                  fail setup_slack_ns: 0.033226, recorded as 0.069534 (within 0.0178)

- levels takes a level's own run only where it says PASS on the same GDS.
  The partitions' runs are OPEN. Besides, this make merged the partitions'
  GDS again (ORFS's finish target always merges) after the views had copied
  them in run signoff_main_revc: the copies have the same size and differ in
  582 and 858 bytes of header dates, so the check found no run on the
  views' files.
- With no level run found, the top's power counts the partitions only
  through their Liberty views (5.410 mW). Counted by their own runs, as in
  release 1.2, it is 5.410 + 7.699 + 4 x 43.03 = 185.2 mW by hand, +2.8%
  against 180.21 mW and still past the 2% bound.
- The cell area adds the top's 360 spare cells.
- Setup at SS is +33.2 ps, on the output path from u_slice3/scan_out[0] to
  port scan_out[16] in func mode, against +69.5 ps in release 1.2. Not
  traced further; the next path is +71.7 ps (scan_out[12]).

All four stand in signoff/pending.

Revision B's top (sign-off FAIL on record only; levels is OPEN, since the
partitions' revision B runs are OPEN on their listed rows, and drc, lvs,
frozen and the goals on the cells that the late change may touch pass)::

   FAIL  record   fail cell_area_um2: 1267.8, recorded as 1189.2 (within 23.8)
                  fail eco_cells: 3, recorded as 0 (within 0)
                  fail power_mw: 185.08, recorded as 180.07 (within 3.6)
                  fail setup_slack_ns: 0.033226, recorded as 0.069534 (within 0.0178)

Here the partitions count with their own runs' power (7.699 mW for the key
builder, 43 mW for each slice). The three ECO cells are hold buffers of the
revision B stage's hold passes; at FF the worst endpoint before repair was
spare_grid8_flop/SI at +12.8 ps against the passes' 18 ps aim. Setup is
the base's scan_out[16] path.

Revision C's top (sign-off FAIL)::

   ERROR frozen   error run: frozen.start is the final layout itself
   FAIL  drc      fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm'
                    at (6.76, 184.20) in atcam_top, (10.29, 185.90) in atcam_top
                  fail rule/V1.M2.EN.2: 3 of 'enclosure of V1 by M2 on one side : 5nm'
                    at (7.68, 203.62) in atcam_top, (12.03, 200.69) in atcam_top, (34.57, 150.47) in atcam_top
   OPEN  levels   key_builder_revc and lookup_slice_revb say OPEN
   ERROR goals    error cells_added: this run measured no figure cells_added (and cells_removed,
                  cells_resized, cells_moved)
   ERROR record   error run: runs/signoff.csv has no row for atcam_top_revc

Every drc marker lies inside the key builder (x 5.2 to 70.4 um), where
revision C's route left its markers. The goals on the cells have no figure
because the frozen check, which measures them, stops. lvs passes at the top.
Setup, hold, electrical and the rest pass as in revision B.

The drc, goals and record rows and the 'tool:' rows for frozen and goals
stand in signoff/pending. The frozen row was added to the clone's list
while this run went on, and the run, started before, still counts frozen as
failed.

The checks of revision B all pass: every layout item (the top's spare
spacing as the base's), flat timing in both modes (setup at SS +17.1 ps,
hold at FF +4.35 ps), insertion and skew (66.5 ps at SS, 74.6 ps at FF),
scan shift on the top's 24 chains, four-state reset, and the partitions' IR
(0.612% VDD, 0.580% VSS).

The checks of revision C pass the layout items at every level (the top's
spare spacing as revision B's). Flat timing and the insertion and skew
check do not run on it: both stop on the extraction, whose loaded nets are
not all annotated::

   Error: parasitics: 2652 unannotated drivers, 2652 of them without load, 2 partially annotated

The two partly annotated nets are the key builder's spare_profile0_low and
key_next[220] (key_builder_revc:parasitics), opened where revision C's
route left its markers. The checks wrote each timing and skew item that
they could not run into signoff/pending as not run. Scan shift, four-state
reset and the partitions' IR of revision C were still to run when this
record was written, and their results, like the summary of ``make
signoff``, are not known.

Every miss above stands in signoff/pending with its figure. Since the
top's levels failure of this run comes from the second make, no row stands
for it: on an empty build folder, levels reads the partitions' OPEN runs as
revision B's top does, and is OPEN.
