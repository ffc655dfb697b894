# raisin-atcam

The algorithmic-TCAM key partitioner of a router forwarding engine, in ASAP7 at
1.125 GHz (888.9 ps). It takes one 512-bit lookup field vector per cycle from
the parser, builds a 256-bit key under one of 64 profiles and searches four
tables with it, answering each lookup 12 cycles later with valid, hit, a 9-bit
rule index, a 16-bit pointer and an error flag. Tables are written over a
daisy-chained register ring on its own 200 MHz clock. The design is one key
builder partition, four lookup slice partitions and a top, with 33 SRAM macros.

![atcam_top routed](runs/atcam_top_route.png)

*The routed top with both partitions merged (run signoff_release): the key
builder in the west column over the top's SW region, the four slices around
the horizontal spine, M2 to M7 shown.*

## Status

Release 1.0 is commit 2d67e2d, and it stays buildable from that commit. From a
clean checkout of it, with an empty build folder, one `make signoff` rebuilt
every level of both revisions to GDS and signed them off in 4 hours 22
minutes without a restart (runs/signoff_release.rst, with the time of every
stage). RTL is frozen at 1a2ecc4 (specification, RTL freeze), and the two
late changes are made as revision B by scripts on the routed revision A
databases (specification, Late changes (revision B)). The verdicts and the
targets table below are release 1.0's.

Work on release 1.1, the compact outline, is under way on main. It keeps the
RTL, function, latency, partitions' areas and pin edges, and brings the top's
die under 100,000 um2 (the limit now locked for atcam_top). The slice's shape
that a 2:1 die gives, 170.208 x 103.680 um for a 439.560 x 219.780 um die
(96,606 um2), is derived in the specification (Compact outline). Every level
of both revisions has been built and run through sign-off on this machine,
stage by stage, but no single `make signoff` from a clean checkout has been
made, so release 1.0's verdicts and targets table below still stand as the
project's.

- The slice at the new outline: `signoff run` passes 28 checks (setup
  +8.8 ps at SS, hold +20.0 ps at SS and +10.0 ps at FF, IR drop 0.77%),
  and its revision B 29 (run lookup_slice_compact). The one failed item in
  each is the record, whose figures are release 1.0's (the slice now takes
  281,207 um of wire against 219,058 um). Its regions are rectangles clear of
  the macros, its ECO stage repairs setup to 30 ps, and a clock pin slew step
  splits any clock leaf over 55 ps at TT (one leaf read 75.1 ps once routed,
  against 60 ps).
- The key builder keeps its shape and its signed-off databases of both
  revisions: SIGNOFF PASS, setup +15.1 ps, hold at FF +7.8 ps (revision A)
  and +10.0 ps (revision B).
- The top at the new die, built on the routed views of both partitions (run
  atcam_top_compact): setup +18.8 ps at SS, hold +36.4 ps at SS and
  +14.4 ps at FF, and the result registers at 493.6 ps at most. Its sign-off
  run passes 27 checks, drc (6,660 s) and placement included, and fails
  three. The ir item ran before its 'tool:' rows went back into
  signoff/pending, levels fails because the slice's own run fails its record
  item, and record holds release 1.0's figures (die area 116,528.7 um2
  recorded against 96,606 um2). A release run with `--record` renews the
  record. Revision B passes 28 checks and fails the same three. The ir item reads
  3.60% on VDD and 3.81% on VSS with each partition's power at a single node
  (6.32% and 7.18% in release 1.0), so its 'tool:' rows stay in
  signoff/pending with the new figures; `make ir-partitions`, with that power
  spread over the pins, reads 1.12% and 0.89% (1.38% and 1.91% in release
  1.0). The die area row has left signoff/pending.
- Every own check passes on the compact hierarchy of revision A: flat timing
  in both modes at SS and FF (setup +12.0 ps inside the levels and +0.12 ps
  at the scan outputs at SS, hold +9.8 ps inside at FF), insertion 487.6 to
  578.5 ps and skew 91.0 ps at SS (limits 595 and 100 ps), scan shift through
  24 top chains, four-state reset, the layout targets (SLVT 2.01% at the top,
  3.44% without its decaps) and ir-partitions. They pass on revision B too
  (flat setup +0.25 ps at the scan outputs, hold +10.0 ps inside at FF, skew
  91.0 ps).
- A first sign-off run of the top caught its ECO stage covering the decaps
  that it had placed with 61,488 fill cells, since the detailed placer had
  not read them. The ECO routing now reads the rows again before it places
  fill.

The figures in this list come from builds on this machine of commits
681ea68 (slice) and 5b77390 (top), at four threads for the slice up to
global route and for the top. The slice's clock pin slew step ran there
after its hold passes. A clean build of the slice at 681ea68 at eight
threads, as the release run pins it and with the ECO stage in its own order,
matched it stage for stage (1,219 hold buffers at the tree, 15,095
violations in the first routing iteration, 948 nets routed again by the ECO
stage) and ended at setup +8.7 ps at SS and hold +20.0 ps at SS and +9.2 ps
at FF. Its sign-off run passed 27 checks and failed only the record (the
checkout had no lock beside it to compare). Run alone with the rows in
signoff/pending, the top's ir item reads OPEN.

Release 1.0 verdicts:

| Configuration | Sign-off verdict |
|---|---|
| lookup_slice | SIGNOFF PASS |
| key_builder | SIGNOFF PASS |
| atcam_top | SIGNOFF OPEN: 28 checks pass, ir open on its 'tool:' rows |
| lookup_slice_revb | SIGNOFF PASS |
| key_builder_revb | SIGNOFF PASS |
| atcam_top_revb | SIGNOFF OPEN: 29 checks pass, ir open on its 'tool:' rows |

The partitions of both revisions are signed off. The top is not signed off in
either revision while its ir rows stand in signoff/pending: the command draws
each partition's whole power at a single node at the instance's centre, and
the project's own IR check, with the same power spread over the pins, stands
in for it (below). Every own check passes on both hierarchies.

Closed:
- RTL of every level at full size (ENTRIES_PER_ROW = 2, 33 macros), with the
  review cases R1 to R31 answered (doc/design_review.rst), R25 to R31 from
  the review of the late changes.
- Both late changes: patches in eco/revb, reference model and bench for both
  revisions, scripts on the routed databases (27 cells in the slice, 26 in
  the key builder, none moved), each proved equivalent and signed off.
- Hold in every level's ECO stage: passes at FF and at SS with one corner
  loaded, after routing, aiming at 10 ps.
- The flat setup miss on two scan inputs into the east pair: the func SDC
  leaves the setup of scan_in untimed, with its reason and proof
  (doc/constraints.rst, Exceptions).
- Own checks on both hierarchies: flat timing in both modes at SS and FF,
  insertion and skew, scan shift through every chain, four-state reset on the
  RTL and every netlist, layout targets, and the top's IR drop with partition
  power spread over the pins.
- Hand-off views of both revisions of every level (`make handoff`), written
  from the release run's databases.
- CI: bench, mutants and coverage on every level, revision B's lock, design
  and bench, the slice through global placement and every level's early run.
- Revision B's bench catches what revision A's does. revb_ecc repeats every
  step of ecc_sweep and ecc_mask after its own, from the same vectors, so
  rewrite is back among revision B's twelve runs. The wrong correction in the
  decoder of entry 1, group 1 (mutant 8 of the slice) is caught there, and the
  slice catches 29 of 30 and 20 of 20 mutants in both revisions (signoff run
  --only bench,mutants on lookup_slice_revb).
- One copy of the clock tree, scan and late-change steps in flow/common, with
  each level's differences as settings; the top keeps its own trunk,
  balancing, chain plan and reports.
- The key builder on main, rebuilt on this machine from an empty build
  folder: SIGNOFF PASS, setup +15.1 ps, hold +7.8 ps at FF, as in release 1.0.
  Its revision B on that base: SIGNOFF PASS, setup +15.1 ps, hold +10.0 ps at
  FF, 26 cells added.
- The compact outline built through sign-off at every level of both
  revisions on this machine (above): the slice at 170.208 x 103.680 um and
  the top at 439.560 x 219.780 um, 96,606 um2 against the 100,000 um2 goal.
- The top's own IR check on the compact die: 1.12% on VDD and 0.89% on VSS.

Open:
- Release 1.1: one `make signoff` from a clean checkout of both revisions,
  its record in runs/ and the record figures of runs/signoff.csv, which are
  still release 1.0's. doc/integration.rst and the targets table quote
  release 1.0.
- The compact slice's clock leaves spread 85 ps after its ECO stage (25 ps
  at the tree), over the specification's 40 ps window inside a partition.
  The latest register is the only sink of a leaf 83 um from its spreading
  buffer, whose routed leg is far slower than the tree's M5 estimate. The top
  then reads 87.9 ps of skew through the hierarchy at SS, within the 100 ps
  limit, and 119.3 ps at FF, where it is reported only. A tighter gathering
  span for the spreading buffers has not been tried.
- The own checks (flat timing, insertion and skew, scan shift, four-state
  reset, layout targets, ir-partitions) have not been run on the compact
  hierarchy.
- Thin margins, all met. On the compact hierarchy, flat setup at SS reads
  +0.12 ps at the scan outputs in func mode (30% of the period, against
  +14.3 ps in release 1.0), and flat hold at FF +9.8 ps inside the slices.
  In release 1.0, hold at FF was +7.8 ps in the key builder (the pass reached
  +10.3 ps on its own extraction) and +4.1 ps in the top's revision B in
  shift mode from the lfv_sideband port, which flat timing read as +1.6 ps.
- Cell counts stay above the plan's estimates, as derived in the
  specification (Measured at first synthesis): key builder 31,003
  synthesized against about 22,000, slice 23,890.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Throughput | 1 key per cycle | 1.000 | 1.000 |
| Latency | at most 16 cycles | 12 cycles | 12 cycles |
| Cells, slice | about 22,000 (24,000 derived) | 23,890 synthesized, 28,850 placed | 28,877 placed (27 added) |
| Cells, key builder | about 22,000 (31,000 derived) | 31,003 synthesized, 34,736 placed | 34,762 placed (26 added) |
| Cells, top of its own | about 10,000 | 4,385 synthesized, 9,523 placed | 9,523 placed (the same database) |
| Late change cells | at most 300 added or resized, 1% moved | | slice 27 and 0, key builder 26 and 0, top 0 and 0 |
| SRAM macros | 33 | 33 | 33 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | slice 29, 20; key builder 30, 20; top 29, 20 | slice 29, 20; key builder 30, 20; top 29, 20 (slice rerun after the revb_ecc change) |
| Coverage | 90% lines and branches | 100% on every level | 100% on every level |
| Setup at SS | met | slice +13.5 ps, key builder +15.1 ps, top +30.7 ps | slice +13.5 ps, key builder +15.1 ps, top +30.7 ps |
| Hold at SS, FF | met | slice +36.8, +15.3 ps; key builder +44.6, +7.8 ps; top +30.6, +14.4 ps | slice +36.8, +15.3 ps; key builder +44.7, +10.0 ps; top +30.6, +14.4 ps (shift mode at FF +4.1 ps) |
| Flat timing | met | met: setup +13.3 ps inside the levels, +172.7 ps across, +14.3 ps at the ports at SS; hold +9.8 ps inside and +6.9 ps across at FF | met: setup +13.3 ps inside, +172.7 ps across, +15.1 ps at the ports at SS; hold +12.0 ps inside and +6.9 ps across at FF; in shift mode +1.6 ps at FF on lfv_sideband |
| Insertion, skew | 595 ps, 100 ps at SS | clk 472.0 to 549.6 ps, skew 77.6 ps (ring_clk 515.9 to 534.3 ps) | clk 472.0 to 549.6 ps, skew 77.6 ps |
| Starting utilization | slice 46%, key builder 50% | 45.16%, 50.31% | same databases |
| Outline, channels | 2:1, at most 12 um | 482.76 x 241.38 um (2.0000:1), channels 11.664 and 11.880 um | same |
| SLVT share, decaps counted | at most 32% per level | slice 4.05%, key builder 0.64%, top 1.09% | slice 4.04%, key builder 0.63%, top 1.09% |
| Static IR drop | 1% in a partition, 2% at the top | slice 0.43%, key builder 0.37%; top 6.32% VDD, 7.18% VSS in sign-off (one node a partition); 1.38%, 1.91% spread over the pins | as revision A; top 6.32% VDD, 7.17% VSS in sign-off; 1.38%, 1.91% spread |
| Scan chains | flushed, at most 1,000 flops | 24 top chains and 4 per partition flushed at 100 MHz | 24 top chains and 4 per partition flushed, the key builder's two new flops included |
| Four-state reset | no control output unknown | RTL and every netlist | RTL and every netlist |

Every figure comes from runs/signoff_release.rst, made at commit 2d67e2d.
Figures at the top rest on the partitions' views and on the typical-only SRAM
models, and are estimates; flat timing reads every level's own netlist and
extraction.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: common wrappers, key_builder, lookup_slice, atcam_top |
| eco/revb/ | the RTL and bench patches of revision B, which `make eco-rtl` applies to a copy |
| sim/ | simulation models of the two SRAMs that the kit ships without one |
| model/ | Python reference model and the bench's vector generator |
| tb/, tests/cases/ | the self-checking top-level testbench with its generated vectors, and the key builder's own bench |
| constraints/ | one SDC per level and mode (func, shift) |
| flow/ | OpenROAD-flow-scripts configurations and hook scripts per level |
| scripts/ | the CI driver and the project's own checks: floorplan and layout targets, flat timing, insertion and skew, scan shift, four-state reset, top IR drop with spread partition power |
| signoff/, design.json, designs/ | sign-off configurations and design descriptions |
| doc/ | specification, interface, constraints note, design review and integration notes |
| runs/ | the runs table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS verdict signs a level off. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
read_slang, OpenROAD, Verilator and Python 3, with KLayout's Python module for the layout pictures.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs, four groups
side by side:

- `signoff run --only lock,design,bench,mutants,coverage` on every level;
- `make eco-rtl` and `signoff run --only lock,design,bench` on the three
  revision B configurations;
- lookup_slice from RTL through global placement, failing on an
  unconstrained endpoint, an SDC line that matches nothing, an illegal macro
  or an unconnected supply, then `scripts/check_floorplan.tcl` on it;
- `signoff run --early` on every level: the placed slice, and the synthesized
  key builder and top.

`make signoff` rebuilds every level of both revisions from a clean checkout
to GDS and runs `signoff run` on all six configurations, then the project's
own checks on both hierarchies (`make check-layout flat-timing clock-skew
scan-shift reset-x ir-partitions`, and the same with `LEVEL_SUFFIX=_revb`).
Each stage starts once the stages that it reads are done, up to four at
once, each logged in build/logs, and the target ends with every stage's exit
status. It runs outside CI and took 4 hours 22 minutes in the release run
(runs/signoff_release.rst): the partitions 54 and 81 minutes to GDS with
their ECO stages, the top 53 minutes on their views, the revision B scripts
32 minutes for both partitions and 8 for the top, each sign-off run 15 to 20
minutes for a partition and 68 for the top, and the own checks 30 minutes a
revision.
`SIGNOFF_RECORD=--record` renews runs/signoff.csv. Each own check writes its
miss into signoff/pending under a key without a colon, and clears it when it
passes. `make handoff` writes the hand-off views of both revisions under
build/handoff (doc/integration.rst). `make bench` runs the bench alone.
