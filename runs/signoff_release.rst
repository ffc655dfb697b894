Release 1.0: one make signoff from a clean checkout
==================================================

We cloned the repository at commit 2d67e2d into a new folder, linked its
build/ to an empty folder under /var/cache and ran ``make signoff
SIGNOFF_RECORD=--record`` once, without a restart. It rebuilt every level of
both revisions from the committed files to GDS, ECO stages and late changes
included, ran ``signoff run`` on all six configurations and the project's own
checks on both hierarchies. The flow ran at a pinned 8 threads a partition and
4 at the top, each sign-off run with 4 tools at once, and at most four stages
at a time. Nothing was edited in the clone while it ran.

The run replaces the release record made earlier the same day
(signoff_clean), whose stages were started one by one and partly repeated.

Stages
------

Times are UTC on 20 December 2026, from the target's own log, which prints
the start and end of every stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - End
     - Exit
     - Notes
   * - lookup_slice-eco
     - 14:41
     - 15:35
     - 0
     - synthesis to GDS 51 minutes, 16 of them in detailed routing; the ECO
       stage buffered 16 wide nets (setup -14.0 to +13.5 ps at SS) and its
       hold passes found nothing under 10 ps
   * - key_builder-eco
     - 14:41
     - 16:02
     - 0
     - synthesis to GDS 64 minutes, 22 in detailed routing; the ECO stage
       added 22 slew buffers, then 32 hold buffers at FF (+4.3 to +10.3 ps on
       its own extraction)
   * - signoff-run-lookup_slice
     - 15:35
     - 15:54
     - 0
     - SIGNOFF PASS, 28 checks
   * - signoff-run-key_builder
     - 16:02
     - 16:21
     - 0
     - SIGNOFF PASS, 28 checks
   * - signoff-partitions-revb
     - 16:02
     - 16:34
     - 0
     - patched RTL, resynthesis, both late-change scripts, hold passes
       (16 hold buffers in the key builder), final reports and GDS
   * - signoff-run-lookup_slice_revb
     - 16:34
     - 16:49
     - 0
     - SIGNOFF PASS, 29 checks
   * - signoff-run-key_builder_revb
     - 16:34
     - 16:49
     - 0
     - SIGNOFF PASS, 29 checks
   * - signoff-top-base
     - 16:02
     - 16:55
     - 0
     - views and synthesis 5 minutes, placement 10, tree and hold passes 2,
       global routing 3, detailed routing 14, final report, ECO stage and GDS
       19
   * - atcam_top-revb
     - 16:55
     - 17:03
     - 0
     - revision B views, hold passes (nothing under 10 ps), final report and
       GDS
   * - signoff-run-atcam_top
     - 16:55
     - 18:03
     - 0
     - SIGNOFF OPEN, 28 checks pass, ir open on its 'tool:' rows
   * - signoff-run-atcam_top_revb
     - 17:03
     - 18:11
     - 0
     - SIGNOFF OPEN, 29 checks pass, ir open on its 'tool:' rows
   * - signoff-checks
     - 18:03
     - 18:32
     - 0
     - every own check passes on revision A
   * - signoff-checks-revb
     - 18:32
     - 19:03
     - 0
     - every own check passes on revision B

The whole run took 4 hours 22 minutes, from 14:41 to 19:03, and the target
ended with every stage's exit status at 0. The hand-off views were written
beside its later stages, from its finished databases (below).

Sign-off
--------

The command's last lines::

   SIGNOFF PASS lookup_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS key_builder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN atcam_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lookup_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS key_builder_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN atcam_top_revb (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The top's only open item, here from revision B's run (revision A's read
6.3246% and 7.1796% at the same nodes)::

   OPEN  ir           0 of 2 items passed, 699 s
         fail drop/VDD: 6.3201 % (at most 2), 44.2 mV at u_slice1 (177.984, 45.447) [open: tool: ...]
         fail drop/VSS: 7.1746 % (at most 2), 50.2 mV at u_slice1 (177.984, 45.063) [open: tool: ...]

Before this run the ir item was tried again alone on the earlier release
database (``signoff run signoff/atcam_top.toml --only ir``, signoff 1.6d), as
the command's notes ask of every 'tool:' row. It read the same 6.3246% and
7.1797% at the same node of u_slice1. The evidence that the command draws
each partition's power at one node is quoted in run signoff_clean.

Figures
-------

SS is 0.63 V and 100 C. The top's figures rest on the partitions' views and
on the typical-only SRAM views, and are estimates. Flat timing reads every
level's own netlist and extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - lookup_slice
     - key_builder
     - atcam_top
   * - setup at SS (ps)
     - +13.5
     - +15.1
     - +30.7 (scan_out[12] from u_slice2), +40.9 inside
   * - hold at SS, FF (ps)
     - +36.8, +15.3
     - +44.6, +7.8
     - +30.6, +14.4
   * - revision B setup, hold at SS, FF (ps)
     - +13.5, +36.8, +15.3
     - +15.1, +44.7, +10.0
     - +30.7, +30.6, +14.4 (shift mode at FF +4.1)
   * - placed cells, revision A and B
     - 28,850 and 28,877
     - 34,736 and 34,762
     - 9,523 and 9,523
   * - late change, cells added and moved
     - 27 and 0
     - 26 and 0
     - 0 and 0
   * - power on the workload (mW)
     - 41.88
     - 7.12
     - 176.80 (revision B 176.67)
   * - static IR drop in sign-off
     - 0.43%
     - 0.37%
     - 6.32% VDD, 7.18% VSS (one node a partition)
   * - mutants caught (all, control)
     - 96.7%, 100% (revision B 93.3%, 100%)
     - 100%, 100%
     - 96.7%, 100%
   * - clock skew and latency in sign-off (ps)
     - 36.1, 201.2
     - 57.8, 209.9
     - 61.5, 495.2 (its own registers)

The own checks, revision A:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing at SS, func
     - setup +13.3 ps inside the levels, +172.7 ps across, +14.3 ps at the
       ports (scan outputs); hold +30.6, +36.5 and +24.7 ps
   * - flat timing at FF, func
     - hold +9.8 ps inside, +6.9 ps across (key builder to top), +18.0 ps at
       the ports
   * - insertion and skew at SS
     - clk 472.0 to 549.6 ps, skew 77.6 ps; ring_clk 515.9 to 534.3 ps
   * - scan shift
     - 4 chains in each partition, 24 at the top, flushed at 100 MHz
   * - four-state reset
     - RTL and every netlist, no control output unknown
   * - layout targets
     - utilization 45.16% and 50.31%, outline 2.0000:1, channels 11.664 and
       11.880 um, SLVT 4.05%, 0.64% and 1.09%
   * - top IR with spread partition power
     - 1.377% VDD, 1.908% VSS at u_slice3, at most 2.0%

The own checks, revision B, where they differ from revision A:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing at SS, func
     - setup +13.3 ps inside, +172.7 ps across, +15.1 ps at the ports; hold
       +30.6, +36.1 and +23.9 ps
   * - flat timing at FF
     - hold +12.0 ps inside, +6.9 ps across; at the ports +18.0 ps in func
       mode and +1.6 ps in shift mode, from lfv_sideband into the key
       builder's new flop (revision A +22.2 ps, where the pin is unread)
   * - insertion and skew at SS
     - clk 472.0 to 549.6 ps over 11,751 pins, skew 77.6 ps
   * - scan shift
     - 2,031 scan flops on the key builder's 4 chains, the two new flops
       included, and 11,905 at the top, all chains flushed
   * - layout targets
     - SLVT 4.04%, 0.63% and 1.09%; the rest as revision A
   * - top IR with spread partition power
     - 1.376% VDD, 1.907% VSS at u_slice3

Against the earlier release run
-------------------------------

The partitions came out as before: the slice's routed database is the same
file (its 5_route.odb has the same checksum in both runs), and the key
builder differs by two cells, since its ECO stage ran once here and three
times there. The top was built on those views and its own ECO stage ran once.
Its setup reads +30.7 ps against +57.5 ps, its FF hold +14.4 ps against
+11.2 ps, and it has 83 more cells. Skew through the hierarchy fell from 81.3
to 77.6 ps.

Hand-off views
--------------

``make -j2 handoff``, first on the partitions' targets and then whole, wrote
build/handoff/base and build/handoff/revb in the same clone, each with every level's GDS, LEF, netlist, Liberty and
SPEF at SS, TT and FF, the SDC of both modes and a manifest.sha256. Each
Liberty view was written in a session with its corner alone. The top's FF view
gives a mean insertion of 294.6 ps in revision B.

What was not run
----------------

- The command's DRC runs on a sample of each level's windows, and markers in
  rules that stock blocks also break are not judged.
- The top's ir item stays open in both revisions on its 'tool:' rows.
- Revision B's bench list leaves out the ecc_mask and rewrite runs, to stay
  within twelve runs with revb_ecc and revb_l4. Mutant 8 of
  lookup_slice_revb (``syndrome[1]`` stuck at 1 in the correction of entry 1,
  group 1) survives there, while revision A's ecc_mask run catches the same
  mutant. The mutant bar passes (28 of 30, all 20 control mutants), but the
  survivor needs a revision B run that holds both sweeps.
