Release 1.1: one make signoff from a clean checkout
==================================================

Release 1.1 is the compact outline. It keeps the RTL, function, latency and
partitions' areas of release 1.0 and reshapes the slices to 170.208 x
103.680 um, so that the top's die is 439.560 x 219.780 um (96,606 um2) at
2:1 (specification, Compact outline).

We cloned the repository at commit 364fb72 into a new folder, linked its
build/ to an empty folder under /var/cache and ran ``make signoff
SIGNOFF_RECORD=--record`` once, without a restart. It rebuilt every level of
both revisions from the committed files to GDS, ran ``signoff run`` on all six
configurations and the project's own checks on both hierarchies. The flow ran
at a pinned 8 threads a partition and 4 at the top, each sign-off run with 4
tools at once, and at most four stages at a time. Nothing was edited in the
clone while it ran. The hand-off views were written beside the later stages
with ``make handoff-REVISION-LEVEL``, from the finished databases.

Stages
------

Times are UTC, from the target's own log, which prints the start and end of
every stage. The run began at 19:56 on 21 December 2026.

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - End
     - Exit
     - Notes
   * - lookup_slice-eco
     - 19:56
     - 22:31
     - 0
     - synthesis to fill 51 minutes, 30 of them in detailed routing
       (15,095 violations in the first iteration); the ECO stage 104
       minutes, of which 74 in setup repair and its routing, 11 in the clock
       pin slew step (one leaf split, 16 of 32 sinks) and 15 in extraction
       and hold passes (65 hold buffers at FF)
   * - key_builder-eco
     - 19:56
     - 21:43
     - 0
     - synthesis to fill 63 minutes, 34 in detailed routing; the ECO stage
       44 minutes
   * - signoff-run-key_builder
     - 21:43
     - 22:09
     - 0
     - SIGNOFF PASS, 28 checks
   * - signoff-run-lookup_slice
     - 22:31
     - 22:55
     - 0
     - SIGNOFF PASS, 28 checks
   * - signoff-partitions-revb
     - 22:31
     - 23:20
     - 0
     - patched RTL, resynthesis, both late-change scripts, hold passes (3
       hold buffers in the slice, 16 in the key builder), final reports and
       GDS
   * - signoff-run-lookup_slice_revb
     - 23:20
     - 23:45
     - 0
     - SIGNOFF PASS, 29 checks
   * - signoff-run-key_builder_revb
     - 23:20
     - 23:45
     - 0
     - SIGNOFF PASS, 29 checks
   * - signoff-top-base
     - 22:31
     - 00:16
     - 0
     - views and synthesis 6 minutes, placement 8, tree and hold passes 4
       (1,172 and 1,437 hold buffers), global routing with the decaps 24,
       detailed routing 23 (2,499 violations in the first iteration, 0 after
       the fifth), ECO stage, final report and GDS 40
   * - atcam_top-revb
     - 00:16
     - 00:27
     - 0
     - revision B views, hold passes (nothing under 10 ps), final report and
       GDS
   * - signoff-run-atcam_top
     - 00:16
     - 01:45
     - 0
     - SIGNOFF OPEN, 28 checks pass, ir open on its 'tool:' rows; drc 5,358 s
   * - signoff-run-atcam_top_revb
     - 00:27
     - 01:57
     - 0
     - SIGNOFF OPEN, 29 checks pass, ir open on its 'tool:' rows
   * - signoff-checks
     - 01:45
     - 02:19
     - 0
     - every own check passes on revision A
   * - signoff-checks-revb
     - 02:19
     - 02:49
     - 0
     - every own check passes on revision B

The whole run took 6 hours 54 minutes, from 19:56 to 02:49 the next day, and the target ended with
every stage's exit status at 0. The hand-off views of both revisions were
written beside the top's sign-off runs from the finished databases, with
``make handoff-base-LEVEL`` and ``make handoff-revb-LEVEL`` level by level,
two threads a session, and ``make handoff-base handoff-revb`` then wrote each
revision's manifest of 45 files. The top's SS view gives a mean insertion of
465.0 ps at its own registers, and its FF view 299.0 ps.

Sign-off
--------

The command's last lines::

   SIGNOFF PASS lookup_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS key_builder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN atcam_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lookup_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS key_builder_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN atcam_top_revb (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The top's only open item, from revision A's run::

   OPEN  ir           0 of 2 items passed, 948 s
         fail drop/VDD: 3.6044 % (at most 2), 25.2 mV at u_slice1 (167.184, 50.847) [open: tool: ...]
         fail drop/VSS: 3.8056 % (at most 2), 26.6 mV at u_slice0 (167.184, 169.317) [open: tool: ...]

The command draws each slice's 42.15 mW at the single node at its centre.
With the same power spread over the partitions' supply pins, ``make
ir-partitions`` reads 1.155% and 0.955% (below). The evidence that the command takes
one node a partition is quoted in run signoff_clean.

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
   * - die (um)
     - 170.208 x 103.680
     - 65.232 x 138.240
     - 439.560 x 219.780
   * - setup at SS (ps)
     - +8.7
     - +15.1
     - +11.0 inside (commit_kind into bus_data), +42.6 at the ports
       (scan_out[13] from u_slice2)
   * - hold at SS, FF (ps)
     - +20.0, +9.2
     - +44.6, +7.8
     - +23.8, +16.1
   * - revision B setup, hold at SS, FF (ps)
     - +8.9, +20.1, +10.0
     - +15.1, +44.7, +10.0
     - +11.0, +23.8, +16.1 (shift mode at FF +16.1)
   * - placed cells, revision A and B
     - 27,866 and 27,896
     - 34,736 and 34,762
     - 9,982 and 9,982
   * - late change, cells added and moved
     - 30 and 0
     - 26 and 0
     - 0 and 0
   * - wire (um)
     - 281,178
     - 268,074
     - 143,503
   * - power on the workload (mW)
     - 42.15
     - 7.12
     - 177.98 (revision B 177.83)
   * - static IR drop in sign-off
     - 0.77%
     - 0.37%
     - 3.60% VDD, 3.81% VSS (one node a partition)
   * - mutants caught (all, control)
     - 96.7%, 100% (revision B the same)
     - 100%, 100%
     - 96.7%, 100%
   * - clock skew and latency in sign-off (ps)
     - 80.4, 201.7
     - 57.8, 209.9
     - 53.2, 499.8 (its own registers)
   * - clock slew at TT, limit 60 ps
     - 42.7
     - 57.0
     - 47.0

The own checks, revision A:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing at SS, func
     - setup +11.0 ps inside the levels, +165.9 ps across, +10.6 ps at the
       ports (scan outputs); hold +23.3, +43.4 and +34.1 ps
   * - flat timing at FF, func
     - hold +9.2 ps inside, +6.9 ps across (key builder to top), +16.1 ps at
       the ports
   * - insertion and skew at SS
     - clk 477.0 to 575.6 ps over 11,749 pins, skew 98.6 ps; ring_clk 524.7
       to 531.3 ps
   * - insertion and skew at FF (reported only)
     - clk 296.5 to 428.5 ps, skew 132.0 ps
   * - scan shift
     - 4 chains in each partition, 24 at the top (the longest 555 flops),
       flushed at 100 MHz
   * - four-state reset
     - RTL and every netlist, no control output unknown
   * - layout targets
     - utilization 46.19% and 50.31%, outline 2.0000:1, channels 11.664 and
       11.880 um, SLVT 3.17%, 0.64% and 2.02% (2.70%, 0.74% and 3.44%
       without decaps)
   * - top IR with spread partition power
     - 1.155% VDD at clock_clk_branch9, 0.955% VSS, at most 2.0%

The own checks, revision B, where they differ from revision A:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing at SS, func
     - setup +11.0 ps inside, +165.9 ps across, +10.8 ps at the ports; hold
       +23.3, +43.1 and +34.0 ps
   * - flat timing at FF
     - hold +10.0 ps inside, +6.9 ps across, +16.1 ps at the ports, in both
       modes
   * - insertion and skew at SS
     - clk 477.0 to 575.6 ps over 11,751 pins, skew 98.6 ps
   * - scan shift
     - 2,031 scan flops on the key builder's 4 chains, the two new flops
       included, and 11,905 at the top, all chains flushed
   * - layout targets
     - SLVT 3.14%, 0.63% and 2.02%; the rest as revision A
   * - top IR with spread partition power
     - 1.153% VDD, 0.950% VSS

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (2d67e2d)
     - Release 1.1 (364fb72)
   * - die
     - 482.760 x 241.380 um, 116,528.7 um2
     - 439.560 x 219.780 um, 96,606.5 um2
   * - slice
     - 191.808 x 92.880 um, 17,815.1 um2
     - 170.208 x 103.680 um, 17,647.2 um2
   * - slice setup at SS, hold at SS and FF
     - +13.5, +36.8, +15.3 ps
     - +8.7, +20.0, +9.2 ps
   * - slice wire, placed cells
     - 219,058 um, 28,850
     - 281,178 um, 27,866
   * - slice IR drop, power
     - 0.43%, 41.88 mW
     - 0.77%, 42.15 mW
   * - top setup at SS, hold at SS and FF
     - +30.7, +30.6, +14.4 ps
     - +11.0, +23.8, +16.1 ps
   * - top wire, cells of its own
     - 142,586 um, 9,523
     - 143,503 um, 9,982 (and 6,968 decaps)
   * - power on the workload
     - 176.80 mW
     - 177.98 mW
   * - skew through the hierarchy at SS, latest sink
     - 77.6 ps, 549.6 ps
     - 98.6 ps, 575.6 ps
   * - flat setup at the ports at SS
     - +14.3 ps
     - +10.6 ps
   * - top IR drop, sign-off and own check
     - 6.32% and 7.18%; 1.38% and 1.91%
     - 3.60% and 3.81%; 1.155% and 0.955%
   * - make signoff
     - 4 h 22 min
     - 6 h 54 min

The key builder is the same in both releases. The slice's new shape costs
it wire and margin: its worst path, the descriptor read data into the row
offset register, is the one that the ECO stage repairs to 30 ps (run
lookup_slice_compact). The top gained rows where release 1.0 had an
empty band north of the slices, so its decaps are placed by size rather than
in every free row, and its own IR drop fell with the doubled M8 and M9 mesh.

Skew through the hierarchy
--------------------------

Skew reads 98.6 ps at SS, 1.4 ps inside the limit, against 91.0 ps in the
stage-by-stage build of the same outline (run atcam_top_compact). Both ends
moved.

- The latest sink is the slice register key7[130], at 575.6 ps in all four
  slices. It is the only sink of a leaf 83 um from its spreading buffer, and
  its routed leg is far slower than the tree's M5 estimate (specification,
  Clock tree). The slice's own registers spread 85.7 ps.
- The earliest is the key builder's key_data[49] at 477.0 ps. The top's
  tree estimated the key builder's pin at 316.3 ps after padding, and
  extraction read 302.8 ps, 13.5 ps earlier, against 6.1 ps earlier in the
  stage-by-stage build. The branch is padded in 24 ps steps at SS, so the
  balancing cannot follow a shift of that size.

The top's clock report reads the partitions' means within 26.3 ps of each
other (key builder 473.5 ps, slices 480.1 to 480.3 ps, the top's own leaves
499.8 ps). A tighter gathering span for the slice's spreading buffers removes
the latest leg at its cause and has not been tried. A finer pad step for the
key builder's branch has not been tried either.

What was not run
----------------

- The command's DRC runs on a sample of each level's windows (194 of 968 at
  the top), and markers in rules that stock blocks also break are not judged.
- The top's ir item stays open in both revisions on its 'tool:' rows.
- Flat timing and the skew check were also run on the release databases from
  a separate copy of the checkout while the run's own checks waited for the
  top's sign-off. They read the same figures, and only the run's own output
  is quoted here.
