Release 1.2, second sign-off run
================================

We started ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of
1c421b2, with an empty build folder, at 17:17 UTC on 22 December 2026, eight
minutes into the session. It ran to its end without a restart in 2 hours 42
minutes, and built every level of both revisions to GDS. Two levels failed
sign-off, the own checks failed on four rows, and the top's two sign-off runs
were never started, because nothing in ``make signoff`` asked for them. The
run does not sign release 1.2 off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - End
     - Exit
     - Notes
   * - lookup_slice-eco
     - 17:17
     - 18:11
     - 0
     - synthesis to fill 29 minutes, final reports and ECO stage 25 minutes
   * - key_builder-eco
     - 17:17
     - 18:14
     - 0
     - synthesis to fill 34 minutes, final reports and ECO stage 23 minutes
   * - signoff-run-lookup_slice
     - 18:11
     - 18:24
     - 2
     - SIGNOFF FAIL on slack alone: setup -7.0 ps at SS
   * - signoff-run-key_builder
     - 18:14
     - 18:27
     - 0
     - SIGNOFF PASS, 27 checks
   * - signoff-partitions-revb
     - 18:14
     - 18:40
     - 0
     -
   * - signoff-run-lookup_slice_revb
     - 18:40
     - 18:57
     - 2
     - SIGNOFF FAIL on slack alone: setup -10.5 ps at SS
   * - signoff-run-key_builder_revb
     - 18:40
     - 18:58
     - 0
     - SIGNOFF PASS
   * - signoff-top-base
     - 18:14
     - 19:13
     - 0
     - 59 minutes, against 1 hour 45 minutes in release 1.1
   * - atcam_top-revb
     - 19:13
     - 19:20
     - 0
     -
   * - signoff-checks
     - 19:15
     - 19:38
     - 2
     - flat setup inside the slices, IR drop with spread power
   * - signoff-checks-revb
     - 19:38
     - 19:59
     - 2
     - the same two, and input hold in shift mode at FF
   * - signoff-run-atcam_top, signoff-run-atcam_top_revb
     -
     -
     - not run
     - no target depended on them

Partitions
----------

The key builder's tree cells were fixed in place after the balance and the
slice's were left free, as the first run and its rebuild had suggested.
Both trees met the specification's window at both corners, extracted before
the ECO stage:

.. list-table::
   :header-rows: 1

   * - Register window about the mean
     - SS
     - FF
   * - lookup_slice (mean 227.7 ps at SS)
     - -13.3 to +16.4 ps
     - -16.8 to +18.2 ps
   * - key_builder (mean 230.8 ps at SS)
     - -12.6 to +16.1 ps
     - -18.1 to +17.2 ps

After the ECO stage of the build that followed the fixes below (commit
34f50ca, on this run's routed partitions), the windows read -13.8 to +16.6
ps (SS) and -17.0 to +17.8 ps (FF) in the slice, and -12.6 to +16.2 ps and
-18.2 to +17.2 ps in the key builder. One panel per partition and corner,
with the window of 20 ps about the mean in red:

.. image:: partition_clock_arrivals.png

The key builder's new slew step found two nets over 288 ps on the
extraction, with 60 load pins up to 319.8 ps, and buffered them. Its
sign-off passed with setup +4.7 ps, hold at FF +17.5 ps and port skew
inside its limit.

The slice's ECO stage again took setup to 30 ps, and its hold pass at FF
added 43 buffers. The pass at SS then read -97.1 ps, sized 15 cells up and
stopped at +1.7 ps on wires that it had not extracted. Extracted, the
routed slice read -7.0 ps:

.. code-block:: text

   fail setup/func/SS: -0.006952 ns (at least 0), u_descriptor_low/u_macro/rd_out[11] to offset_quads7[5]$_SDFF_PN0_/D; 2 of 5453 endpoints miss

   41   37.9   30.5   29.6  528.1 v wire15285/Y (BUFx12f_ASAP7_75t_R)
    1    0.7   26.3  181.2  709.4 v _30107_/Y (OA211x2_ASAP7_75t_R)

The repeater ``wire15285``, which routing repair put on a descriptor read
data bit, drives 41 gather inputs across the slice, and its far loads see
62 ps of extracted wire. Sizing the repeater does not shorten it. A trial of
the ECO stage on this run's routed slice, with the pass at SS taking setup
back to 10 ps and a second round of passes, ended at -9.2 ps, because the
repair again sized ``wire15285`` up (to BUFx16f) and left the wire as it was.

Fix (ac997dc): every net with more than 40 ps of extracted wire to a load, on
a path under the margin, whose loads do not fit one group of 32 within
30 um, gets a buffer at each group. The pass at SS takes setup back to 10 ps,
and a second round of hold passes follows the first. On this run's routed
slice the ECO stage split ``net15282`` and one other net with four buffers,
and the slice read setup +14.4 ps at SS and hold +10.0 ps at FF in sign-off
(SIGNOFF PASS, 29 checks). The key builder, with the same ECO stage, read
setup +12.0 ps and hold +17.5 ps (SIGNOFF PASS, 29 checks).

Top
---

The top was built in 59 minutes. On the partitions' views its clock report
read 40.1 ps of skew through the hierarchy at SS and 38.4 ps at FF, and the
flat measurement (``make clock-skew``) read:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - skew through the hierarchy (limit 100 ps, budget 80 ps)
     - 43.7 ps
     - 41.7 ps
   * - insertion, earliest to latest
     - 493.3 to 537.0 ps
     - 340.6 to 382.3 ps
   * - key builder's mean against the slices' means
     - +11.4 to +13.0 ps
     - -0.3 to +0.8 ps
   * - top's own registers about their mean
     - -23.1 to +12.5 ps (18 of 811 beyond 20 ps)
     - -8.9 to +8.3 ps

Release 1.1 read 98.6 ps at SS and 132.0 ps at FF.

Own checks
----------

Four rows failed:

.. code-block:: text

   atcam_top-flat-setup-ss-func     flat setup at SS, func mode: inside WNS -2.4 ps, TNS -9.6 ps, 4 endpoints
   atcam_top-ir-partitions          IR FAIL VSS: 2.361% (16.53 mV at clock_clk_branch8 (94.6620, 105.0300)), at most 2.0%
   atcam_top_revb-flat-setup-ss-func  flat setup at SS, func mode: inside WNS -6.0 ps, TNS -35.6 ps, 8 endpoints
   atcam_top_revb-io-hold-ff-shift  flat hold at FF, shift mode: port WNS -3.9 ps, TNS -3.9 ps, 1 endpoints

- The flat setup misses are the slices' own (above).
- The VSS drop sat on one M1 rail. All 95 nodes over 5 mV lie on the rail at
  y = 105.03 um, the first row of the spine, between x = 91 and 103 um,
  under a cluster of clock buffers (``clock_clk_branch8``, pads 112 and 114).
  The top grid's M5 straps over the slices ended at y = 105.547 um for VSS,
  because the partitions' 1 um halo kept them off the rail 0.08 um above the
  halo's edge, so that rail, and the one of the spine's last row, reached
  the grid only in the channels. VDD read 0.650%. Fix (7783350): the halo
  is 0.5 um above and below a partition, and the rebuilt floorplan's VSS
  straps run from y = 105.007 to 114.773 um.
- In revision B the key builder's new sideband register missed hold at FF
  in shift mode by 3.9 ps, from ``lfv_sideband``. The other vector inputs
  took their hold buffers at the tree stage's 20 ps margin, and the sideband
  only the late change's passes at 10 ps in func mode. Fix (a3de5d3): one
  more buffer on its way in.
- Flat hold across the levels at FF read +2.3 ps, from the key builder's
  ``key_data[89]`` into the top's ``bus_data[89]``, against +6.9 ps in
  release 1.1. The top's hold passes aimed at 10 ps on the partitions'
  views, which read this path 11 ps later than the flat timing. Fix
  (0c100f1): the top's passes aim at 18 ps.

The top's sign-off runs had dropped out of ``make signoff`` when the checks
were made to read the top's extraction from a run of their own. They are
stages of it again (34f50ca).

Top sign-off, run by hand
-------------------------

We ran ``signoff run signoff/atcam_top.toml -j 4`` on the run's finished top
afterwards, from the same clone. It failed on three items and passed 26,
drc included (194 of 968 windows, 3,222 s):

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 543 s
           fail drop/VSS: 2.3494 % (at most 2), 16.4 mV at clock_clk_branch8 (94.662, 105.03)
   FAIL  levels       1 of 2 items passed, 0 s
           fail lookup_slice: .../signoff/lookup_slice/report.json says FAIL
   FAIL  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 1200.9, recorded as 1164.1 (within 23.3)
           fail setup_slack_ns: 0.045046, recorded as 0.010956 (within 0.0178)

The command's own model put the VSS drop on the same rail as the spread
check. VDD passed at 1.48%, at the centre node of u_slice1, as on the trial
top of run atcam_top_grid, so the new grid carries a slice's whole power
drawn at its centre. The record item compares with release
1.1's figures, and a run with ``SIGNOFF_RECORD=--record`` writes the new
ones instead. Setup in the top read +45.0 ps and hold +13.6 ps.

Build of the fixes
------------------

The fixes were then built in one build folder, stage by stage and not by one
``make signoff``: the partitions' ECO stages from this run's routed
partitions, then the top from synthesis, revision B, the sign-off runs and
the own checks.

- Both partitions of revision A: SIGNOFF PASS, 29 checks each (slice setup
  +14.4 ps, hold at FF +10.0 ps; key builder +12.0 ps and +17.5 ps).
- Revision B partitions: every item passes except record, which compares
  the late change's cell count with release 1.1's (slice 27 against 30, key
  builder 14 against 26) and which ``SIGNOFF_RECORD=--record`` renews. The
  key builder's 14 cells include the four delay buffers.
- The top's own checks on revision A all pass: flat setup at SS +14.4 ps
  inside, +97.7 ps across and +56.1 ps at the ports; flat hold at FF
  +10.0 ps inside, +13.1 ps across and +16.3 ps at the ports; skew 42.4 ps
  at SS and 44.1 ps at FF; spread IR drop 0.630% VDD and 0.519% VSS; scan
  shift and four-state reset.
- The top's sign-off passed ir (1.48% VDD, 1.50% VSS), clocks, slack, drc,
  lvs and 23 other items. It failed electrical on one pin, ``wire7406/A`` at
  0.339 ns, at the end of a BUFx2 repeater's 173 um net along the south edge
  that carries scan_out[16], and record.
- Revision B's top failed electrical on the same net (``wire7412/A``,
  0.339 ns), and output setup by 10.5 ps at scan_out[16], after its own hold
  pass at SS repaired slew by estimate along that chain again.
- Revision B's flat hold in shift mode at FF still missed, by 0.7 ps, with
  one delay buffer on the sideband, since the hold passes then added one
  hold buffer fewer. The key builder now takes four (6f33c49).

The top's ECO stage now also splits nets over 288 ps of extracted slew,
with the buffer halfway along when the loads lie together far from their
driver, and leaves partition and SRAM pins out of the search. A first
trial without that exclusion, as one more hold pass at SS on the finished
top, buffered ``wire7406``'s net halfway and cleared it, but also split 222
partition input nets, whose views set no slew limit, and three of those new
buffers read up to 0.565 ns.

With the exclusion, the top was built again from its routed database through
the whole ECO stage (finish, ECO stage, ``signoff run --only
electrical,slack,clocks``). The ECO stage's first step buffered the nets
over 288 ps, the hold pass at SS found none left, and the three items
passed:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 66 s
   PASS  electrical   13 of 13 items passed, 66 s
   PASS  clocks       16 of 16 items passed, 114 s
   figures: period_ns=0.88889 setup_slack_ns=0.069534 hold_slack_ns=0.018133

Revision B's top, made again from that database with the key builder's
four delay buffers, passed the same three items with the same figures. The
own checks of revision A all passed again on the rebuilt top (flat setup at
the ports +88.5 ps, hold at FF +10.0 ps inside and +13.1 ps across, skew
42.4 ps at SS and 44.3 ps at FF, spread IR drop 0.630% and 0.519%). The
other sign-off items of both tops were not run again. Revision B's flat
timing on the rebuilt top met in every mode and corner, with the vector
inputs' hold in shift mode at FF at +10.8 ps, and signoff/pending is empty.
