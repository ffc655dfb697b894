Every level of both revisions from a clean build folder, stage by stage
=======================================================================

We rebuilt every level of both revisions from the committed files into an
empty build folder, ran ``signoff run`` on all six configurations and then
the project's own checks on both hierarchies. The flow ran at a pinned 8
threads for the partitions and 4 for the top. The stages are the targets that
``make signoff`` ran at that commit (``make signoff-build``, ``signoff-run`` and
``signoff-checks``), started one by one, partly side by side, while the fixes
below were written. Several stages were stopped and run again, as listed, so
this is not a single uninterrupted ``make signoff``. Each final database was
made by the scripts as committed at commit 2538109, except that the
partitions' revision B databases were built before two later changes to the
ECO stage's hold pass (a slew check at SS and its log line), which found
nothing to repair on either partition and leave their databases as they are.

Stages
------

All times are UTC on 20 December 2026, taken from the flow's logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - End
     - Notes
   * - lookup_slice, synthesis to GDS (make lookup_slice-final)
     - 08:36
     - 09:24
     - 2,092 s in the flow's steps, 1,087 s of it in detailed routing
   * - key_builder, synthesis to GDS (make key_builder-final)
     - 08:36
     - 09:33
     - 2,844 s in the flow's steps, 1,552 s in detailed routing
   * - lookup_slice ECO stage
     - 09:25
     - 10:01
     - run twice, see below
   * - key_builder ECO stage
     - 09:33
     - 11:05
     - run three times, see below
   * - lookup_slice revision B (make lookup_slice-revb)
     - 11:53
     - 12:06
     - third run; the first two were made before the chain insertion and
       the reference netlist changed
   * - key_builder revision B (make key_builder-revb)
     - 11:17
     - 11:32
     - second run; the first stopped in the script (FLW-966, below)
   * - atcam_top, synthesis to GDS on the partitions' routed views
     - 11:05
     - 11:59
     - views 3 minutes, placement 7, tree and hold passes 5, routing 19
   * - atcam_top ECO stage
     - 11:59
     - 12:56
     - run three times, see below
   * - atcam_top revision B (make atcam_top-revb)
     - 12:56
     - 13:01
     - revision B views, hold passes, final report and GDS
   * - sign-off, lookup_slice and key_builder
     - 11:17
     - 11:36
     - side by side, 4 tools each
   * - sign-off, key_builder_revb and lookup_slice_revb
     - 11:42
     - 12:26
     - key_builder_revb started again after a [frozen] fix
   * - sign-off, atcam_top and atcam_top_revb
     - 12:56
     - 14:24
     - the third top run; atcam_top took 70 minutes beside the other, 44 of
       them in mutants and 69 in DRC on 245 of 1,225 windows
   * - own checks, partitions, both revisions
     - 12:38
     - 12:45
     - layout, scan shift and four-state reset
   * - own checks, hierarchy, both revisions
     - 13:22
     - 14:15
     - flat timing, insertion and skew, scan shift, reset, layout, top IR

Failures and what followed
--------------------------

1. The ECO stage's first hold pass crashed on the slice (signal 11 in
   detailed routing). The router had failed its connectivity check on every
   net of a database that OpenRCX had extracted in the same session::

      Error: checkConnectivity break, net bus_write
      make[1]: *** [/work/main/flow/common/run.mk:4: run-tcl] Error 139

   Extraction now runs in a session of its own (flow/common/eco_extract.tcl),
   and a pass with nothing under its margin leaves the database untouched.
2. The key builder's FF hold pass found 32 endpoints under 10 ps and its free
   legalization then moved 3,217 cells. Global routing of the 3,313 nets on
   them was still in maze routing 40 minutes later and was stopped. The pass
   now locks every existing cell and places only its buffers, within 20 um:
   32 buffers, 96 nets routed again.
3. The key builder's revision B script stopped on its second flop
   (``FLW-0966 ... ends its chain``): a hold buffer stood between the chosen
   neighbor's QN and the next scan input. A new flop now goes into the chain
   ahead of its neighbor, taking whatever fed the neighbor's scan input.
4. Sign-off of the slice's revision B left six registers undecided in
   equivalence, the parity bits ``g_entry[*].u_group*.u_decode.syndrome[0]``.
   Yosys had mapped the copy's unchanged decoders to other XOR trees than the
   base's (56 XOR2 and 314 XNOR2 against 81 and 287 in one decoder), and the
   proof's conflict limit does not settle two 128-input parity trees of
   different shape. A larger patience changed nothing. The reference netlist
   now takes the changed module from the patched copy's synthesis and every
   other module from revision A's (scripts/splice_netlist.py), and
   equivalence passes in 22 s.
5. The first top sign-off failed electrical: ``place3932/A 0.4746 ns (at most
   0.32)`` at SS. The net (32 fF, 7 kOhm) had been routed again by the ECO
   stage across the north-east slice on thin metal, and no step read slew
   after that routing. The SS hold pass now repairs slew and capacitance on
   its own extraction.
6. The second top sign-off failed clocks, ``slew/func/TT: 80.063 ps (at most
   60), u_write_staging.g_stage[4].value[25]$_DFF_P_/CLK; 12 of 1008 pins
   over``, on clock_leaf9_clk (BUFx12f, 32 sinks), and crossings, since a
   scan input with its setup untimed is taken as asynchronous. The top's ECO
   stage now splits any clock leaf whose worst sink is over 55 ps at TT with
   a twin of its driver, which took 16 of the 32 sinks, and the scan inputs
   are listed as a func-mode crossing with their reason.
7. The key builder's revision B sign-off failed frozen on two except names
   from the plan before review (four flops) that matched nothing; the list
   names the two flops that the change adds.

Results
-------

Every figure below is from the sign-off command's report on the final
database of each configuration, SS 0.63 V 100 C for setup, SS and FF for hold.
The top's figures rest on the partitions' views and on the typical-only SRAM
views, and are estimates.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ps)
     - Hold SS, FF (ps)
     - IR drop
     - Cells placed
     - ECO cells, moved
   * - lookup_slice
     - SIGNOFF PASS
     - +13.5
     - +36.8, +15.3
     - 0.43%
     - 28,850
     - 
   * - key_builder
     - SIGNOFF PASS
     - +15.1
     - +44.6, +7.9
     - 0.37%
     - 34,738
     - 
   * - lookup_slice_revb
     - SIGNOFF PASS
     - +13.5
     - +36.8, +15.3
     - 0.43%
     - 28,877
     - 27 added, 0 moved
   * - key_builder_revb
     - SIGNOFF PASS
     - +15.1
     - +44.7, +10.1
     - 0.37%
     - 34,764
     - 26 added, 0 moved
   * - atcam_top
     - SIGNOFF OPEN (ir, 'tool:' rows)
     - +57.5
     - +34.4, +11.2
     - 6.32%, 7.18% (sign-off); 1.38%, 1.91% (spread)
     - 9,440 of its own
     - 
   * - atcam_top_revb
     - SIGNOFF FAIL (ir alone; its 'tool:' rows were added after the run started)
     - +57.5
     - +34.4, +11.2 (shift +6.2 at FF)
     - 6.32%, 7.17% (sign-off); 1.38%, 1.91% (spread)
     - 9,440 of its own
     - 0 added, 0 moved

The late changes' own paths, from the scripts' reports and one SS session on
each final database: the slice's 26 result register inputs had +321.4 ps in
revision A and +301.5 ps in revision B; the key builder's four enable bits
of key bytes 28 to 31 had +581.5 ps and +486.5 ps.

Hold after the ECO stage's passes, which aim at 10 ps: the key builder's FF
hold rose from +4.3 ps to +7.9 ps (the pass reads +10 ps before its buffers
are routed, and the final extraction reads less), the top's FF hold is +11.2
ps in the flow's report, and the slice needed no buffer.

Own checks
----------

Revision A, from ``make check-layout flat-timing clock-skew scan-shift
reset-x ir-partitions`` on the sign-off runs above:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func, SS
     - met: setup inside the levels +13.3 ps, across boundaries +125.9 ps,
       ports +28.3 ps (scan outputs); hold +37.0 inside, +38.5 across,
       +23.4 at the ports
   * - flat timing, func, FF
     - met: hold +9.9 ps inside, +9.1 ps across boundaries
   * - flat timing, shift, SS and FF
     - met
   * - insertion and skew, SS
     - met: clk 482.8 to 564.0 ps (mean 507.3), skew 81.3 ps; ring_clk 529.1
       to 537.9 ps
   * - scan shift, 100 MHz
     - 24 chains of the top and 4 of each partition flushed
   * - four-state reset
     - RTL and every level's netlist pass
   * - layout targets
     - starting utilization 45.16% and 50.31%, outline 2.0000:1, channels
       11.664 and 11.880 um, SLVT with decaps counted 4.05%, 0.65% and 1.13%
   * - top IR drop, partition power spread over the pins
     - 1.377% VDD, 1.908% VSS, both worst at u_slice3 (378.6, 45.4)

Revision B, the same checks with ``LEVEL_SUFFIX=_revb``: flat timing met in every
session (setup +13.3 ps inside the levels and +125.9 ps across at SS; hold
+12.1 ps inside and +9.1 ps across at FF), insertion and skew as in revision
A (clk 482.8 to 564.0 ps, skew 81.3 ps), scan shift through all 24 top
chains and 4 per partition, the key builder's chains with its two new flops
included, four-state reset on the patched RTL and every netlist, layout
targets (SLVT 4.04%, 0.64% and 1.13%), and the top's IR drop with spread
partition power, 1.376% VDD and 1.907% VSS.

The command's own IR files against the project's, for the claim in the
'tool:' rows. In sign-off's voltage file a slice has one terminal row, at
one node at the instance's centre, where the slice's whole 41.88 mW enters
the top's grid::

   build/signoff/atcam_top/ir/VDD.voltage.csv
   u_slice1,VDD,M1,177.9840,45.4470,0.655728
   u_key_builder,VDD,M1,37.8000,170.9970,0.694478

   Worstcase IR drop: 4.43e-02 V
   Percentage drop  : 6.32 %

The project's check cuts each partition's supply pins into pieces at the
M7 pitch (578 for a slice, 260 for the key builder) and spreads the same
power over them, so the slice's current enters at many nodes::

   build/checks/atcam_top/ir/VDD.voltage.csv
   u_slice1_7,VDD,M1,174.0150,94.5000,0.692336
   u_slice1,VDD,M1,175.1280,45.4470,0.691463
   u_slice1_9,VDD,M1,173.4750,94.5000,0.692345

   IR PASS VDD: 1.377% (9.64 mV at u_slice3 (378.6000, 45.4470)), at most 2.0%
   IR PASS VSS: 1.908% (13.36 mV at u_slice3 (378.6000, 45.0630)), at most 2.0%

At u_slice1's centre the sign-off reads 44.3 mV of drop and the spread
reading 8.5 mV. The top's grid is the same in both readings; only where the
partition's current enters differs.

Not run
-------

- atcam_top_revb was not run again with its ir rows in signoff/pending, so
  its verdict is FAIL on ir alone, where atcam_top's, with the same rows,
  is OPEN.
- ``make handoff`` was run on the revision A levels and the revision B
  partitions while the top's revision B was still being built, not on this
  final set.
- Coverage, mutants and the gate simulation run inside each sign-off run;
  no mutant run was made apart from them.
