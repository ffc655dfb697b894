# raisin-atcam

The algorithmic-TCAM key partitioner of a router forwarding engine, in ASAP7 at
1.125 GHz (888.9 ps). It takes one 512-bit lookup field vector per cycle from
the parser, builds a 256-bit key under one of 64 profiles and searches four
tables with it, answering each lookup 12 cycles later with valid, hit, a 9-bit
rule index, a 16-bit pointer and an error flag. Tables are written over a
daisy-chained register ring on its own 200 MHz clock. The design is one key
builder partition, four lookup slice partitions and a top, with 33 SRAM macros.

![atcam_top routed](runs/atcam_top_route.png)

*The routed top of release 1.2 (e751ba2) with both partitions merged: the
key builder in the west column over the top's SW region, the four slices
around the horizontal spine, M2 to M7 shown.*

## Status

Release 1.3 (spare cells in every level and revision C in metal only) is
open, and no level of it is signed off. Release 1.2 (e751ba2) stays the
signed-off design. What stands on main:
- Spare cells in every level, placed by flow/common/spare_cells.tcl after
  global placement (specification, Spare cells), counted by kind by the
  layout check. Spare flops are on clk, on leaves of their own. The top's
  grid sites are spread over its nets' wire points as well as its cells.
- Revision C's function: RTL and bench patches in eco/revc/, reference
  model, revc cases, designs and sign-off configurations, and CI on
  key_builder_revc and atcam_top_revc (specification, Late changes
  (revisions B and C)). `make handoff-revc` is written but not yet run.
- Revision C's layout stage (flow/key_builder/eco_revc.tcl with
  flow/common/eco_metal*.tcl, included through flow/revc.mk) is part of
  `make signoff`. It connects 38 spare cells of revision B's routed key
  builder and routes their nets on M2 to M4 with every other wire held, for
  six router iterations, and the database goes on to sign-off with the
  markers that remain (run signoff_main_revc).

Open for release 1.3, from `make signoff` on main (run
signoff_main_revc_second: 73727df, on the partitions' databases of run
signoff_main_revc; its last checks had not finished when it was written
up). Every failed check below stands in signoff/pending with its figure, and
`make signoff` still exits 1 while any of them fails.
- The partitions of both revisions are OPEN: they fail sign-off only on
  record, against release 1.2's figures in runs/signoff.csv. Cell area is
  +2.4% (key builder) and +3.1% (slice) from the spare cells; the key
  builder's power (+7.0%) and wire (+3.2%) were not traced further; revision
  B's slice adds 30 cells against 27.
- Revision C's key builder ends its routing with 55 router markers. Its
  sign-off is OPEN on lvs (13 shorts), parasitics (2 nets open), electrical
  (18 pins over the slew limit at SS, worst 0.703 ns on spare_key5_inv1/A,
  on the unbuffered runs from the profile sites to the key sites), routing,
  drc and record. Setup and hold pass (through the changed nets 36.8 ps of
  setup at SS, 13.8 ps of hold at FF).
- The top's sign-off fails on levels and record. levels finds no PASS run
  of the partitions, which are OPEN (and in this run their GDS had been
  merged again after the views copied them). Record: cell area +6.6% from
  the top's 360 spare cells; power 5.410 mW with the partitions counted only
  through their Liberty views (185.2 mW by hand with their runs' power,
  +2.8%); setup at SS +33.2 ps against +69.5 ps, on the path from
  u_slice3/scan_out[0] to port scan_out[16], not traced further. Every other
  check passes, drc, lvs, ir and mutants included.
- Revision B's top fails sign-off on record only, with levels OPEN on the
  partitions' runs: cell area +6.6%, 3 hold buffers of the late change's
  passes against 0, power 185.08 mW against 180.07 (+2.8%, the partitions
  counted by their runs), and the same setup path as the base's (+33.2 ps).
  Its checks pass.
- Revision C's top fails sign-off on drc (M3.S.6 2, V1.M2.EN.2 3, all
  inside the key builder, from its routing markers) and record (no row yet),
  and on frozen and the goals on cells, which sign-off cannot judge on a
  database that equals revision B's by design ('tool:' rows; `make
  atcam_top-revc-same` compares the two byte for byte in their place). lvs
  passes at the top. Its flat timing and skew checks do not run, since two
  of the key builder's nets are only partly extracted; its scan shift, reset
  and IR checks and the summary of `make signoff` had not finished when the
  run was written up.
- Both partitions' register windows miss the 20 ps about the mean on the
  new base: at SS the key builder reads -14.8 to +22.0 ps and the slices
  -23.3 to +40.1 ps (causes in run partition_tree_spares). The window is
  reported by the skew check and is not one of its limits.
- The base checks pass: every layout item at every level, spare spacing at
  the top included (32.6 to 34.0 um against 40 um, with the sites chosen
  over the wires as well), flat timing (hold at FF +7.06 ps inside the
  levels, +4.35 ps across), insertion and skew (66.5 ps at SS, 74.6 ps at
  FF), scan shift, four-state reset and the partitions' IR.

Release 1.2 is commit e751ba2, and is signed off. One `make signoff
SIGNOFF_RECORD=--record` from a clean checkout of it rebuilt every level of
both revisions to GDS in 2 hours 45 minutes without a restart. All six
configurations are SIGNOFF PASS, the top's ir item included, every own check
passes and signoff/pending is empty (runs/signoff_release_1_2.rst). Release
1.2 changes no function, RTL, latency, partition area or pin edge against
release 1.1 (364fb72), whose partitions passed and whose top stood open on
its ir 'tool:' rows (runs/signoff_release_1_1.rst). Release 1.0, at 482.760
x 241.380 um, is commit 2d67e2d. RTL is frozen at 1a2ecc4 (specification,
RTL freeze), and the two late changes are made as revision B by scripts on
the routed revision A databases (specification, Late changes (revisions B
and C)).

Both columns come from the release runs. Top figures rest on the partitions'
views and the typical-only SRAM models, and are estimates. Flat figures read
every level's own netlist and extraction.

| Figure | Release 1.1 (364fb72) | Release 1.2 (e751ba2) |
|---|---|---|
| Skew through the hierarchy, SS and FF (limit 100 ps, budget 80 ps) | 98.6 ps, 132.0 ps | 42.4 ps, 44.3 ps |
| Slice register window about its mean, SS and FF (limit 20 ps) | -21.2 to +64.2 ps, -21.0 to +64.2 ps | -13.8 to +16.6 ps, -17.0 to +17.8 ps |
| Key builder register window about its mean, SS and FF | -28.9 to +27.5 ps, -32.1 to +30.0 ps | -12.6 to +16.2 ps, -18.2 to +17.2 ps |
| Key builder's mean against the slices', SS and FF | -6.7 ps, -33.9 ps (pin against target) | +9.6 to +10.1 ps, -2.4 to -1.5 ps |
| Insertion at SS, latest sink (limit 595 ps); result output registers (500 ps) | 575.6 ps; 488.2 ps | 536.0 ps; 480.3 ps |
| Top ir item in sign-off (limit 2.0%) | 3.60% VDD, 3.81% VSS, 'tool:' rows | 1.48% VDD, 1.50% VSS, PASS |
| Top IR drop, power spread over the pins | 1.155% VDD, 0.955% VSS | 0.630% VDD, 0.519% VSS |
| Slice setup at SS, hold at SS and FF (sign-off) | +8.7, +20.0, +9.2 ps | +14.4, +23.1, +10.0 ps |
| Key builder setup at SS, hold at SS and FF (sign-off) | +15.1, +44.6, +7.8 ps | +12.0, +47.6, +17.5 ps |
| Top setup at SS, hold at FF (sign-off, estimates) | +11.0, +16.1 ps | +69.5, +18.1 ps |
| Flat setup at SS, inside, across, at the ports | +11.0, +165.9, +10.6 ps | +14.4, +97.5, +88.5 ps |
| Flat hold at FF, inside, across, at the ports | +9.2, +6.9 ps, met | +10.0, +13.1, +16.3 ps |
| Slice wire | 281,178 um | 283,290 um |
| Power on the workload | 177.98 mW | 180.21 mW |
| `make signoff` | 6 h 54 min | 2 h 45 min |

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
  top built on them meets output setup at +73.5 ps (scan_out[16]).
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
- Release 1.2: every level of both revisions SIGNOFF PASS from one clean
  `make signoff` of e751ba2 in 2 hours 45 minutes, the top's ir item at
  1.48% and 1.50% on the command's own model, skew through the hierarchy
  42.4 ps at SS and 44.3 ps at FF inside the 80 ps budget, and each
  partition's registers within 20 ps of its mean at both corners.
- RTL of every level at full size (ENTRIES_PER_ROW = 2, 33 macros), with the
  review cases R1 to R31 answered (doc/design_review.rst), R25 to R31 from
  the review of the late changes.
- Both late changes: patches in eco/revb, reference model and bench for both
  revisions, scripts on the routed databases (27 cells added in the slice and
  14 in the key builder in release 1.2, hold buffers included, none moved), each proved
  equivalent and signed off. Every level's revision B sign-off bounds cells
  moved at 1% of its base's cells, the top's at 96 of 9,624 (run
  signoff_release_1_2_moved: 0 moved at every level).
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
- The key builder's mean stands +9.6 to +10.1 ps after the slices' at SS,
  at the edge of the 10 ps aim, because its branch extracts later than the
  placement estimate times it and the balance does not correct for that.
  6 of the top's 811 registers lie more than 20 ps before their mean at SS
  in the release run (18 in release 1.2's second run).
- Key builder setup at SS is +12.0 ps against release 1.1's +15.1 ps. Its
  worst path is the profile memory's write data from cfg_data[101].
- The slice's extra 62 mm of wire since release 1.0 is traced but not
  recovered (run lookup_slice_wire). Its setup (+14.4 ps) is past release
  1.0's +13.5 ps, and its hold at FF (+10.0 ps) short of release 1.0's
  +15.3 ps.
- The DRC deck runs on a sample of each level's windows (194 of 968 at the
  top), and markers in rules that stock blocks also break are not judged.
- Cell counts stay above the plan's estimates, as derived in the
  specification (Measured at first synthesis): key builder 31,003
  synthesized against about 22,000, slice 23,890.
- One mutant of the release run's draw survives, in both revisions.
  atcam_top mutant 10 ties bit 229 of the profile memory's write data to 0.
  Bits 224 to 255 of a profile entry are reserved. Revision A reads none of
  them and revision B reads only bit 224, so the mutant changes no output.
  We checked this by flattening the key builder with the profile memory's
  simulation model into single-bit cells and removing every cell outside
  the cone of its outputs. No cell is then left on cfg_data bits 224 to 255
  in revision A, or 225 to 255 in revision B. The command cuts the macro
  out of its own proof, so the mutant stays a survivor, within the bar of
  26 of 30.
  lookup_slice mutant 15, which drops the reset of write5 so that a slice
  takes a write word in the first cycle of its registered reset, survived
  release 1.2's draw as well and is now caught (run
  lookup_slice_mutant_reset). The interface specification (Resets) fixes
  which words a clk reset drops, and entry_reset moves descriptor 127 of
  table 0 in one idle slot at each offset against the reset. The slice's
  draw catches 30 of 30 and 20 of 20 in both revisions.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Throughput | 1 key per cycle | 1.000 | 1.000 |
| Latency | at most 16 cycles | 12 cycles | 12 cycles |
| Die area | at most 100,000 um2 | 96,606 um2 | 96,606 um2 |
| Cells, slice | about 22,000 (24,000 derived) | 23,890 synthesized, 28,308 placed | 28,335 placed (27 added) |
| Cells, key builder | about 22,000 (31,000 derived) | 31,003 synthesized, 34,748 placed | 34,762 placed (14 added) |
| Cells, top of its own | about 10,000 | 4,385 synthesized, 9,624 placed | 9,624 placed (the same database) |
| Late change cells | at most 300 added or resized, 1% moved | | added or resized, then moved, each a sign-off goal: slice 27 and 0 (at most 288 moved), key builder 14 and 0 (at most 347), top 0 and 0 (at most 96) |
| SRAM macros | 33 | 33 | 33 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | slice 29, 20; key builder 30, 20; top 29, 20 | slice 29, 20; key builder 30, 20; top 29, 20 |
| Coverage | 90% lines and branches | 100% on every level | 100% on every level |
| Setup at SS | met | slice +14.4 ps, key builder +12.0 ps, top +69.5 ps | slice +14.3 ps, key builder +11.9 ps, top +69.5 ps |
| Hold at SS, FF | met | slice +23.1, +10.0 ps; key builder +47.6, +17.5 ps; top +43.7, +18.1 ps | slice +22.5, +10.0 ps; key builder +46.3, +17.5 ps; top +43.7, +18.1 ps |
| Flat timing | met | met: setup +14.4 ps inside the levels, +97.5 ps across, +88.5 ps at the ports (scan outputs) at SS; hold +10.0 ps inside, +13.1 ps across and +16.3 ps at the ports at FF | met: setup +14.5 ps inside, +97.5 ps across, +87.5 ps at the ports at SS; hold +10.0 ps inside and +13.5 ps across at FF, +10.8 ps at the vector inputs in shift mode at FF |
| Insertion, skew | 595 ps, 100 ps at SS and FF | clk 493.6 to 536.0 ps, skew 42.4 ps at SS, 44.3 ps at FF (ring_clk 521.9 to 528.9 ps) | clk 493.6 to 536.0 ps over 11,751 pins, skew 42.4 ps at SS, 44.3 ps at FF |
| Starting utilization | slice 46%, key builder 50% | 46.19%, 50.31% | same databases |
| Outline, channels | 2:1, at most 12 um | 439.56 x 219.78 um (2.0000:1), channels 11.664 and 11.880 um | same |
| SLVT share, decaps counted | at most 32% per level | slice 3.85%, key builder 0.93%, top 1.77% | slice 3.85%, key builder 0.93%, top 1.77% |
| Static IR drop | 1% in a partition, 2% at the top | slice 0.78%, key builder 0.34%; top 1.48% VDD, 1.50% VSS in sign-off (one node a partition); 0.630%, 0.519% spread over the pins | slice 0.78%, key builder 0.34%; top 1.48% VDD, 1.50% VSS in sign-off; 0.629%, 0.518% spread |
| Scan chains | flushed, at most 1,000 flops | 24 top chains and 4 per partition flushed at 100 MHz, the longest 555 flops | 24 top chains and 4 per partition flushed, the key builder's two new flops included |
| Four-state reset | no control output unknown | RTL and every netlist | RTL and every netlist |

Every figure comes from runs/signoff_release_1_2.rst, made at commit e751ba2,
except the top's cells moved against its goal, which comes from
runs/signoff_release_1_2_moved.rst: e751ba2 rebuilt with that goal added, whose
sign-off figures equal the release run's.
Figures at the top rest on the partitions' views and on the typical-only SRAM
models, and are estimates; flat timing reads every level's own netlist and
extraction.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: common wrappers, key_builder, lookup_slice, atcam_top |
| eco/revb/, eco/revc/ | the RTL and bench patches of revisions B and C, which `make eco-rtl` and `make eco-rtl-revc` apply to copies |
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
  revision B configurations, then `make eco-rtl-revc` and the same on
  key_builder_revc, with mutants and coverage, and on atcam_top_revc;
- lookup_slice from RTL through global placement, failing on an
  unconstrained endpoint, an SDC line that matches nothing, an illegal macro
  or an unconnected supply, then `scripts/check_floorplan.tcl` on it;
- `signoff run --early` on every level: the placed slice, and the synthesized
  key builder and top.

`make signoff` rebuilds every level of all three revisions from a clean
checkout to GDS and runs `signoff run` on all eight configurations, then the
project's own checks on the three hierarchies (`make check-layout
flat-timing clock-skew scan-shift reset-x ir-partitions`, and the same with
`LEVEL_SUFFIX=_revb` and `LEVEL_SUFFIX=_revc`). Revision C's slice is
revision B's, so its checks read the slice's revision B run.
Each stage starts once the stages that it reads are done, up to five at
once, each logged in build/logs, and the target ends with every stage's exit
status. It runs outside CI and took 2 hours 45 minutes in the release 1.2 run
(runs/signoff_release_1_2.rst): each partition 63 minutes to GDS with its
ECO stage, the top 56 minutes on their views, the revision B scripts 22
minutes for both partitions and 7 for the top, each sign-off run 12 to 14
minutes for a partition and 28 minutes for the top, and the own checks 23
minutes for revision A and 21 for revision B.
Run it on an empty build folder. A second run on a used one keeps the
databases but merges each partition's GDS again (ORFS's finish target
always merges), and the views that the top copied earlier then differ from
the partitions' GDS in their header dates, so the top's levels check finds
no run of the partitions on its views (run signoff_main_revc_second).
`SIGNOFF_RECORD=--record` renews runs/signoff.csv. Each own check writes its
miss into signoff/pending under a key without a colon, and clears it when it
passes. `make handoff` writes the hand-off views of both revisions under
build/handoff (doc/integration.rst). `make bench` runs the bench alone.
