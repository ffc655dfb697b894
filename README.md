# raisin-atcam

The algorithmic-TCAM key partitioner of a router forwarding engine, in ASAP7 at
1.125 GHz (888.9 ps). It takes one 512-bit lookup field vector per cycle from
the parser, builds a 256-bit key under one of 64 profiles and searches four
tables with it, answering each lookup 12 cycles later with valid, hit, a 9-bit
rule index, a 16-bit pointer and an error flag. Tables are written over a
daisy-chained register ring on its own 200 MHz clock. The design is one key
builder partition, four lookup slice partitions and a top, with 33 SRAM macros.

![atcam_top routed](runs/atcam_top_route.png)

*The routed top of release 1.1 with both partitions merged (run
signoff_release_1_1): the key builder in the west column over the top's SW
region, the four slices around the horizontal spine, M2 to M7 shown.*

## Status

Release 1.1 is commit 364fb72, the compact outline, and is the last release
run: both revisions' partitions SIGNOFF PASS, and the top SIGNOFF OPEN on its
ir 'tool:' rows alone (runs/signoff_release_1_1.rst, 6 hours 54 minutes for
`make signoff`). Release 1.0, at 482.760 x 241.380 um, is commit 2d67e2d
(runs/signoff_release.rst). RTL is frozen at 1a2ecc4 (specification, RTL
freeze), and the two late changes are made as revision B by scripts on the
routed revision A databases (specification, Late changes (revision B)).

This commit prepares release 1.2, which changes no function, RTL, latency,
partition area or pin edge. Its first `make signoff` from a clean checkout
stopped in the partitions (run signoff_release_1_2_first), and it has not
been run again. Each change was built and measured on its own, on release
1.1's databases, as the runs below name:

| Figure | Release 1.1 (364fb72) | This commit, trial builds |
|---|---|---|
| Top ir item in sign-off (limit 2.0%) | 3.60% VDD, 3.81% VSS, 'tool:' rows | 1.48% VDD, 1.50% VSS, rows gone (atcam_top_grid) |
| Top IR drop, power spread over the pins | 1.155% VDD, 0.955% VSS | 0.447% VDD, 0.543% VSS (atcam_top_grid) |
| Skew through the hierarchy, SS and FF (limit 100 ps) | 98.6 ps, 132.0 ps | 90.7 ps, 94.1 ps on release 1.1's partitions (atcam_top_clock_balance) |
| Key builder pin against its target, SS and FF | -6.7 ps, -33.9 ps | +10.7 ps, +3.1 ps (atcam_top_clock_balance) |
| Slice register window about its mean at SS, FF (flow's clock report) | -21.2 to +64.2 ps, -21.0 to +64.2 ps | -16.6 to +23.0 ps, -17.4 to +24.0 ps (lookup_slice_clock_tree) |
| Key builder register window about its mean at SS, FF | -28.9 to +27.5 ps, -32.1 to +30.0 ps | -16.8 to +17.6 ps, -19.8 to +16.9 ps (lookup_slice_clock_tree) |
| Latest sink, east output registers (limits 595, 500 ps) | 575.6 ps, 488.2 ps | 571.1 ps, 475.0 ps (atcam_top_clock_balance) |
| Slice setup at SS, hold at SS and FF | +8.7, +20.0, +9.2 ps | +13.3, +27.4 (flow), +9.8 ps; SIGNOFF PASS, 29 checks (lookup_slice_clock_tree) |
| Slice wire | 281,178 um | 281,000 um, unchanged (lookup_slice_clock_tree) |
| Power on the workload | 177.98 mW | not run |
| `make signoff` | 6 h 54 min | first run stopped after 1 h 9 min in the partitions (signoff_release_1_2_first); the slice reached fill in 25 minutes against 51 |

What changed for release 1.2:
- **Top grid** (specification, Power grid and IR drop; run atcam_top_grid).
  Half of release 1.1's drop in the ir item lay along the slices' 0.288 um
  M6 pins to the nearest M7 strap, the rest in the M8 and M9 mesh and at the
  bump. M7 now stands every 2.7 um (global routing used 0.86% of its
  tracks), M8 and M9 straps are 2.0 um wide, and each bump joins both
  straps of its rail under the pad. Sign-off's drc rules pass on it.
- **Partition clock trees** (specification, Clock tree; run
  lookup_slice_clock_tree). Leaves gather about two centres within 30 um of
  their spreading buffer, and leaves are balanced on a global route.
- **Top clock balance** (run atcam_top_clock_balance). The trunk turns under
  the key builder, which is tapped in the channel, and each balance point
  mixes two pad sizes for SS and FF and trims its last pad.
- **Skew check** at FF as well as SS, with each level's window about its
  mean, seen to fail on release 1.1's outputs (132.0 ps at FF).
- **Scan chains** end at whichever end lies nearer their scan_out pin,
  because the trial top missed -29.1 ps on a slice chain that ended 108 um
  from its pin.
- **Run time.** The own checks read the top's extraction from a run of their
  own instead of waiting for its whole sign-off run, the top's sign-off runs
  take eight tools for their drc windows, and five stages run at once.
- **Slice wire** (run lookup_slice_wire): the extra 62 mm lies on the key word
  broadcast and the bus pins, because the gather regions pull key word flops
  away from the pins. Six region trials all read more wire at global route,
  so the slice's floorplan is unchanged.

What release 1.1 changed against release 1.0, from the two release runs:

| Figure | Release 1.0 (2d67e2d) | Release 1.1 (364fb72) |
|---|---|---|
| Die | 482.760 x 241.380 um, 116,528.7 um2 | 439.560 x 219.780 um, 96,606 um2 |
| Slice | 191.808 x 92.880 um, 17,815 um2 | 170.208 x 103.680 um, 17,647 um2 |
| Slice setup at SS, hold at SS and FF | +13.5, +36.8, +15.3 ps | +8.7, +20.0, +9.2 ps |
| Slice wire, placed cells | 219,058 um, 28,850 | 281,178 um, 27,866 |
| Slice IR drop | 0.43% | 0.77% |
| Top setup at SS, hold at SS and FF (estimates) | +30.7, +30.6, +14.4 ps | +11.0, +23.8, +16.1 ps |
| Top wire, cells of its own | 142,586 um, 9,523 | 143,503 um, 9,982 (and 6,968 decaps) |
| Power on the workload | 176.80 mW | 177.98 mW |
| Skew through the hierarchy at SS (limit 100 ps) | 77.6 ps | 98.6 ps |
| Top IR drop, own check (limit 2%) | 1.38% VDD, 1.91% VSS | 1.155% VDD, 0.955% VSS |
| `make signoff` | 4 h 22 min | 6 hours 54 minutes |

The key builder is unchanged.

Closed:
- RTL of every level at full size (ENTRIES_PER_ROW = 2, 33 macros), with the
  review cases R1 to R31 answered (doc/design_review.rst), R25 to R31 from
  the review of the late changes.
- Both late changes: patches in eco/revb, reference model and bench for both
  revisions, scripts on the routed databases (30 cells added in the slice and
  26 in the key builder, hold buffers included, none moved), each proved
  equivalent and signed off.
- The compact outline: the die from 116,528.7 to 96,606 um2 (17% less) at the
  same function, partitions' areas and starting utilization, every level of
  both revisions rebuilt and run through sign-off from one clean checkout.
- Hold in every level's ECO stage: passes at FF and at SS with one corner
  loaded, after routing, aiming at 10 ps. The slice's ECO stage repairs setup
  to 30 ps and splits any clock leaf over 55 ps at TT.
- The flat setup miss on two scan inputs into the east pair: the func SDC
  leaves the setup of scan_in untimed, with its reason and proof
  (doc/constraints.rst, Exceptions).
- Own checks on both hierarchies: flat timing in both modes at SS and FF,
  insertion and skew, scan shift through every chain, four-state reset on the
  RTL and every netlist, layout targets, and the top's IR drop with partition
  power spread over the pins.
- Hand-off views of both revisions of every level, written from the release
  run's databases (`make handoff-REVISION-LEVEL`, then `make handoff-base
  handoff-revb` for the manifests).
- CI: bench, mutants and coverage on every level, revision B's lock, design
  and bench, the slice through global placement and every level's early run.
- Revision B's bench catches what revision A's does: revb_ecc repeats every
  step of ecc_sweep and ecc_mask after its own, and the slice catches 29 of 30
  and 20 of 20 mutants in both revisions.
- One copy of the clock tree, scan and late-change steps in flow/common, with
  each level's differences as settings. The top keeps its own trunk,
  balancing, chain plan and reports.

Open:
- Release 1.2's own `make signoff` from a clean checkout, which is the only
  run that can sign the changes above off together. Until then the verdicts
  and the targets table below are release 1.1's. Its first run, from
  5b02247, stopped in the partitions after 1 h 9 min (run
  signoff_release_1_2_first). The slice's ECO stage stopped in its hold pass
  at SS on a legalization that held resized cells locked, which is fixed.
  The key builder failed sign-off on port skew (56.7 ps against 44.4 ps),
  from a spreading buffer whose pads moved and whose net detoured in the
  crowded west strip, and on slew at 20 pins of one detoured net (0.365 ns
  against 0.32 ns). The tree's cells are now fixed after the balance. In one
  rebuild the key builder's window came to -12.2 to +16.4 ps, but the
  slice's widened to -26.4 to +36.0 ps, and its ECO stage stopped on a
  resizer error (RSZ-0074). The detoured slew net has no fix yet.
- Skew through the hierarchy was measured with the new top tree only on
  release 1.1's partitions (90.7 ps at SS, 94.1 ps at FF), and with the new
  partition trees only inside each partition. The specification's own
  budget of 80 ps at SS is not reached, and revision B's FF figure stands at
  release 1.1's 132.0 ps in signoff/pending, since its top was not rebuilt.
- The slice's registers lie -16.6 to +23.0 ps about their mean at SS, 3 ps
  outside the specification's 20 ps, and the key builder's pin landed
  +10.7 ps of its target at SS against the 10 ps aim
  (runs lookup_slice_clock_tree, atcam_top_clock_balance).
- Thin margins. In release 1.1: slice setup +8.7 ps at SS and hold +9.2 ps
  at FF, key builder hold +7.8 ps at FF, flat hold at FF +9.2 ps inside the
  levels and +6.9 ps from the key builder into the top. With the new trees
  the slice reads +13.3 ps setup and +9.8 ps FF hold in sign-off, and the
  key builder +9.3 ps setup at SS in the flow's own timing (+15.1 ps in
  release 1.1), thinner, with its FF hold +13.5 ps. The flat hold across
  the new levels is not measured.
- The slice's extra 62 mm of wire since release 1.0 is traced but not
  recovered (run lookup_slice_wire).
- The trial top with the new grid missed setup by 29.1 ps at scan_out[17],
  on a slice chain that ended 108 um from its pin. The chains' new direction
  answers it, but no top has been built on partitions stitched that way.
- The DRC deck runs on a sample of each level's windows (194 of 968 at the
  top), and markers in rules that stock blocks also break are not judged.
- Cell counts stay above the plan's estimates, as derived in the
  specification (Measured at first synthesis): key builder 31,003
  synthesized against about 22,000, slice 23,890.
- Two mutants survive the release run's draw, in both revisions.
  lookup_slice mutant 15 drops the reset of write5, so a slice still takes
  a write word in the first cycle of its registered reset. At the top this
  is a slice configuration or descriptor word whose idle slot is sampled at
  the edge that first samples rst_n low. The design drops that word and the
  mutant writes it, and the commit is answered with an error in both. The
  interface specification (Resets) lets such a commit end either way, so
  the bench accepts both table states. The last word of an entry is also
  cut by the reset of the commit stages behind write5, which is why the
  entry commits of entry_reset never show the mutant. The case file
  entry_reset gains a block that loads what four probes of table 0 reach,
  two blocks that move descriptor 127 of table 0 between rows 21 and 23,
  and the four probes. A bench step that forces one idle slot against each
  reset offset, and expects the descriptor written exactly when the slot is
  sampled before the first edge that samples rst_n low, catches the mutant
  in both revisions (30 of 30 and 20 of 20 in the slice's draw). The
  committed bench has no such step yet, and the specification does not yet
  fix that edge.
- atcam_top mutant 10 ties bit 229 of the profile memory's write data to 0.
  Bits 224 to 255 of a profile entry are reserved. Revision A reads none of
  them and revision B reads only bit 224, so the mutant changes no output.
  We checked this by flattening the key builder with the profile memory's
  simulation model into single-bit cells and removing every cell outside
  the cone of its outputs. No cell is then left on cfg_data bits 224 to 255
  in revision A, or 225 to 255 in revision B. The command cuts the macro
  out of its own proof, so the mutant stays a survivor, within the bar of
  26 of 30.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Throughput | 1 key per cycle | 1.000 | 1.000 |
| Latency | at most 16 cycles | 12 cycles | 12 cycles |
| Die area | at most 100,000 um2 | 96,606 um2 | 96,606 um2 |
| Cells, slice | about 22,000 (24,000 derived) | 23,890 synthesized, 27,866 placed | 27,896 placed (30 added) |
| Cells, key builder | about 22,000 (31,000 derived) | 31,003 synthesized, 34,736 placed | 34,762 placed (26 added) |
| Cells, top of its own | about 10,000 | 4,385 synthesized, 9,982 placed | 9,982 placed (the same database) |
| Late change cells | at most 300 added or resized, 1% moved | | slice 30 and 0, key builder 26 and 0, top 0 and 0 |
| SRAM macros | 33 | 33 | 33 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | slice 29, 20; key builder 30, 20; top 29, 20 | slice 29, 20; key builder 30, 20; top 29, 20 |
| Coverage | 90% lines and branches | 100% on every level | 100% on every level |
| Setup at SS | met | slice +8.7 ps, key builder +15.1 ps, top +11.0 ps | slice +8.9 ps, key builder +15.1 ps, top +11.0 ps |
| Hold at SS, FF | met | slice +20.0, +9.2 ps; key builder +44.6, +7.8 ps; top +23.8, +16.1 ps | slice +20.1, +10.0 ps; key builder +44.7, +10.0 ps; top +23.8, +16.1 ps |
| Flat timing | met | met: setup +11.0 ps inside the levels, +165.9 ps across, +10.6 ps at the ports (scan outputs) at SS; hold +9.2 ps inside and +6.9 ps across at FF | met: setup +11.0 ps inside, +165.9 ps across, +10.8 ps at the ports at SS; hold +10.0 ps inside and +6.9 ps across at FF |
| Insertion, skew | 595 ps, 100 ps at SS and FF | clk 477.0 to 575.6 ps, skew 98.6 ps at SS, 132.0 ps at FF (ring_clk 524.7 to 531.3 ps) | clk 477.0 to 575.6 ps over 11,751 pins, skew 98.6 ps at SS, 132.0 ps at FF |
| Starting utilization | slice 46%, key builder 50% | 46.19%, 50.31% | same databases |
| Outline, channels | 2:1, at most 12 um | 439.56 x 219.78 um (2.0000:1), channels 11.664 and 11.880 um | same |
| SLVT share, decaps counted | at most 32% per level | slice 3.17%, key builder 0.64%, top 2.02% | slice 3.14%, key builder 0.63%, top 2.02% |
| Static IR drop | 1% in a partition, 2% at the top | slice 0.77%, key builder 0.37%; top 3.60% VDD, 3.81% VSS in sign-off (one node a partition); 1.155%, 0.955% spread over the pins | slice 0.77%, key builder 0.37%; top 3.60% VDD, 3.80% VSS in sign-off; 1.153%, 0.950% spread |
| Scan chains | flushed, at most 1,000 flops | 24 top chains and 4 per partition flushed at 100 MHz, the longest 555 flops | 24 top chains and 4 per partition flushed, the key builder's two new flops included |
| Four-state reset | no control output unknown | RTL and every netlist | RTL and every netlist |

Every figure comes from runs/signoff_release_1_1.rst, made at commit 364fb72.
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
status. It runs outside CI and took 6 hours 54 minutes in the release 1.1 run
(runs/signoff_release_1_1.rst): the partitions 2 hours 35 minutes (slice) and
1 hour 47 minutes (key builder) to GDS with their ECO stages, the top 1 hour
45 minutes on their views, the revision B scripts 49 minutes for both
partitions and 11 for the top, each sign-off run 23 to 25 minutes for a
partition and 89 to 90 minutes for the top, and the own checks 34 minutes for
revision A and 31 for revision B.
`SIGNOFF_RECORD=--record` renews runs/signoff.csv. Each own check writes its
miss into signoff/pending under a key without a colon, and clears it when it
passes. `make handoff` writes the hand-off views of both revisions under
build/handoff (doc/integration.rst). `make bench` runs the bench alone.
