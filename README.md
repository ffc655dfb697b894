# raisin-atcam

The algorithmic-TCAM key partitioner of a router forwarding engine, in ASAP7 at
1.125 GHz (888.9 ps). It takes one 512-bit lookup field vector per cycle from
the parser, builds a 256-bit key under one of 64 profiles and searches four
tables with it, answering each lookup 12 cycles later with valid, hit, a 9-bit
rule index, a 16-bit pointer and an error flag. Tables are written over a
daisy-chained register ring on its own 200 MHz clock. The design is one key
builder partition, four lookup slice partitions and a top, with 33 SRAM macros.

![atcam_top routed](runs/atcam_top_route.png)

*The routed top at commit 34f50ca with both partitions merged: the key builder
in the west column over the top's SW region, the four slices around the
horizontal spine, M2 to M7 shown.*

## Status

Release 1.1 is commit 364fb72, the compact outline, and is the last release
that one `make signoff` has signed off: both revisions' partitions SIGNOFF
PASS, and the top SIGNOFF OPEN on its ir 'tool:' rows alone
(runs/signoff_release_1_1.rst). Release 1.0, at 482.760 x 241.380 um, is
commit 2d67e2d. RTL is frozen at 1a2ecc4 (specification, RTL freeze), and the
two late changes are made as revision B by scripts on the routed revision A
databases (specification, Late changes (revision B)).

Release 1.2 changes no function, RTL, latency, partition area or pin edge,
and is not yet signed off by one `make signoff`. Its second run, from a clean
clone of 1c421b2, ran through every level of both revisions in 2 hours 42
minutes without a restart (run signoff_release_1_2_second). The slice failed
sign-off on setup (-7.0 ps), the top's spread IR check read 2.36% on one VSS
rail, a revision B input missed hold in shift mode by 3.9 ps, and the top's
sign-off runs were not part of `make signoff`. Each of these is fixed.

The figures below come from a build of those fixes at commit 34f50ca, made
stage by stage in one build folder from the second run's routed partitions
and not by one `make signoff`. In that build both partitions of revision A
and the top's ir, clocks, slack, drc and lvs items pass sign-off. The top
fails on the slew of one pin (wire7406/A, 0.339 ns against 0.32 ns), a
173 um net along the south edge that the ECO stage's slew repair cannot see,
and on its record item, which compares with release 1.1's figures and which
`SIGNOFF_RECORD=--record` renews. The top's ECO stage now splits such nets as
well. Built again through that ECO stage, the top passed electrical, slack
(setup +69.5 ps, hold +18.1 ps) and clocks, and its other items were not run
again.

| Figure | Release 1.1 (364fb72) | Release 1.2 fixes (34f50ca), staged build |
|---|---|---|
| Skew through the hierarchy, SS and FF (limit 100 ps, budget 80 ps) | 98.6 ps, 132.0 ps | 42.4 ps, 44.1 ps |
| Slice register window about its mean, SS and FF (limit 20 ps) | -21.2 to +64.2 ps, -21.0 to +64.2 ps | -13.8 to +16.6 ps, -17.0 to +17.8 ps |
| Key builder register window about its mean, SS and FF | -28.9 to +27.5 ps, -32.1 to +30.0 ps | -12.6 to +16.2 ps, -18.2 to +17.2 ps |
| Key builder's mean against the slices', SS and FF | -6.7 ps, -33.9 ps (pin against target) | +9.6 to +10.1 ps, -2.4 to -1.5 ps |
| Insertion at SS, latest sink (limit 595 ps); east output registers (500 ps) | 575.6 ps; 488.2 ps | 536.0 ps; 480.3 ps |
| Top ir item in sign-off (limit 2.0%) | 3.60% VDD, 3.81% VSS, 'tool:' rows | 1.48% VDD, 1.50% VSS, PASS |
| Top IR drop, power spread over the pins | 1.155% VDD, 0.955% VSS | 0.630% VDD, 0.519% VSS |
| Slice setup at SS, hold at SS and FF (sign-off) | +8.7, +20.0, +9.2 ps | +14.4, +23.2 (flow), +10.0 ps |
| Key builder setup at SS, hold at FF (sign-off) | +15.1, +7.8 ps | +12.0, +17.5 ps |
| Top setup at SS, hold at FF (sign-off, estimates) | +11.0, +16.1 ps | +34.4, +13.7 ps |
| Flat setup at SS, inside, across, at the ports | +11.0, +165.9, +10.6 ps | +14.4, +97.7, +56.1 ps |
| Flat hold at FF, inside, across, at the ports | +9.2, +6.9 ps, met | +10.0, +13.1, +16.3 ps |
| Slice wire | 281,178 um | 283,290 um |
| Power on the workload | 177.98 mW | 180.21 mW |
| `make signoff` | 6 h 54 min | 2 h 42 min in the second run, without the top's sign-off runs |

What changed for release 1.2:
- **Top grid** (specification, Power grid and IR drop; run atcam_top_grid).
  Half of release 1.1's drop in the ir item lay along the slices' 0.288 um
  M6 pins to the nearest M7 strap, the rest in the M8 and M9 mesh and at the
  bump. M7 now stands every 2.7 um (global routing used 0.86% of its
  tracks), M8 and M9 straps are 2.0 um wide, and each bump joins both
  straps of its rail under the pad. The partitions' grid halo is 0.5 um
  above and below, so that the M5 straps reach the rails of the spine's
  first and last rows (run signoff_release_1_2_second).
- **Partition clock trees** (specification, Clock tree; runs
  lookup_slice_clock_tree, signoff_release_1_2_second). Leaves gather about
  two centres within 30 um of their spreading buffer, leaves are balanced on
  a global route, and the key builder's tree cells are fixed in place after
  the balance.
- **Top clock balance** (run atcam_top_clock_balance). The trunk turns under
  the key builder, which is tapped in the channel, and each balance point
  mixes two pad sizes for SS and FF and trims its last pad.
- **Skew check** at FF as well as SS, with each level's window about its
  mean, seen to fail on release 1.1's outputs (132.0 ps at FF).
- **ECO stage** (specification, Inside a slice). A second round of hold
  passes, setup taken back to 10 ps at SS, and nets split where their
  extracted wire or slew is beyond what the resizer's estimate sees. The
  top's hold passes aim at 18 ps, since flat hold across the key builder's
  outputs read 11 ps less than the views.
- **Scan chains** end at whichever end lies nearer their scan_out pin. The
  top built on them meets output setup at +34.4 ps (scan_out[16]).
- **Run time.** The own checks read the top's extraction from a run of their
  own, the top's sign-off runs take eight tools for their drc windows and
  run beside the checks, and five stages run at once.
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
  and the targets table below are release 1.1's. Its first run (5b02247)
  stopped in the partitions (run signoff_release_1_2_first), and its second
  (1c421b2) ended with the misses that commits ac997dc to 34f50ca fix (run
  signoff_release_1_2_second). The top rebuilt with the last fix was run
  through three sign-off items only.
- Revision B's top, in the staged build before the last fix, failed
  electrical on the same south-edge net and output setup at scan_out[16] by
  10.5 ps, and its flat hold in shift mode at FF missed by 0.7 ps with one
  delay buffer on the sideband (now four). Rebuilt after the fix, it passed
  electrical, slack and clocks, its flat hold at the vector inputs read
  +10.8 ps, and its FF skew passes, so signoff/pending is empty.
- The key builder's mean stands +9.6 to +10.1 ps after the slices' at SS,
  at the edge of the 10 ps aim, because its branch extracts later than the
  placement estimate times it and the balance does not correct for that.
  18 of the top's 811 registers lay more than 20 ps before their mean at SS
  in the second run, and 6 in the staged build.
- Key builder setup at SS is +12.0 ps against release 1.1's +15.1 ps.
- The slice's extra 62 mm of wire since release 1.0 is traced but not
  recovered (run lookup_slice_wire).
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
