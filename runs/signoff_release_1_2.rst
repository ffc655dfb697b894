Release 1.2 sign-off run
========================

``make signoff SIGNOFF_RECORD=--record`` was started from a clean clone of
e751ba2, with an empty build folder, at 00:00 UTC on 23 December 2026, at
the start of a session. It ran to its end without a restart in 2 hours 45
minutes, built every level of both revisions to GDS, and every stage exited
0. All six configurations are SIGNOFF PASS, every own check passes, and
signoff/pending is empty. This run signs release 1.2 off.

Every figure below equals the staged build of the same fixes (run
signoff_release_1_2_second, at 34f50ca and after) to the last digit printed,
because the thread counts are pinned.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - End
     - Exit
     - Notes
   * - lookup_slice-eco
     - 00:00
     - 01:03
     - 0
     - synthesis to fill 26 minutes, ECO stage and final reports 37 minutes
   * - key_builder-eco
     - 00:00
     - 01:03
     - 0
     - synthesis to fill 32 minutes, ECO stage and final reports 31 minutes
   * - signoff-run-key_builder
     - 01:03
     - 01:16
     - 0
     - SIGNOFF PASS, 27 checks
   * - signoff-run-lookup_slice
     - 01:03
     - 01:17
     - 0
     - SIGNOFF PASS, 27 checks
   * - signoff-partitions-revb
     - 01:03
     - 01:26
     - 0
     - both partitions' late-change scripts
   * - signoff-run-lookup_slice_revb
     - 01:26
     - 01:38
     - 0
     - SIGNOFF PASS, 28 checks
   * - signoff-run-key_builder_revb
     - 01:26
     - 01:38
     - 0
     - SIGNOFF PASS, 28 checks
   * - signoff-top-base
     - 01:03
     - 02:00
     - 0
     - 56 minutes on the partitions' views
   * - signoff-power-atcam_top
     - 02:00
     - 02:02
     - 0
     - the top's extraction for the own checks
   * - atcam_top-revb
     - 02:00
     - 02:07
     - 0
     -
   * - signoff-power-atcam_top_revb
     - 02:07
     - 02:09
     - 0
     -
   * - signoff-checks
     - 02:02
     - 02:25
     - 0
     - own checks on revision A
   * - signoff-run-atcam_top
     - 02:00
     - 02:28
     - 0
     - SIGNOFF PASS, 28 checks (drc 28 minutes)
   * - signoff-run-atcam_top_revb
     - 02:07
     - 02:35
     - 0
     - SIGNOFF PASS, 29 checks
   * - signoff-checks-revb
     - 02:25
     - 02:46
     - 0
     - own checks on revision B

The last stage ended at 02:46:28, 2 hours 45 minutes after the first began.

``make handoff`` then wrote the hand-off views of both revisions from this
run's databases in 7 minutes 31 seconds, and exited 0.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lookup_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS key_builder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS atcam_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lookup_slice_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS key_builder_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS atcam_top_revb: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

   pass ir/drop/VDD: 1.4797 % (at most 2), 10.4 mV at u_slice1 (167.184, 50.847)
   pass ir/drop/VSS: 1.5037 % (at most 2), 10.5 mV at u_slice2 (349.056, 169.317)
   pass setup/func/SS: 0.0144 ns, word5[128]$_DFF_P_/QN to index_bus_position[31]$_DFF_P_/D (lookup_slice)
   pass hold/func/FF: 0.01002 ns, key8[132]$_DFF_P_/QN to key9[132]$_DFF_P_/D (lookup_slice)
   pass setup/func/SS: 0.011963 ns, cfg_data[101] to u_profile_memory/u_macro/wd_in[101] (key_builder)
   pass hold/func/FF: 0.01747 ns, input_data[16]$_DFF_P_/QN to delay1_data[16]$_DFF_P_/D (key_builder)

The record item is not applicable in a ``--record`` run, which renews
runs/signoff.csv with this run's figures instead. Sign-off's ir item draws
each partition's power at one node at its centre, and passes on the top
grid of release 1.2, so the 'tool:' rows that release 1.1 carried for it
are gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - lookup_slice
     - key_builder
     - atcam_top
   * - setup at SS (ps)
     - +14.4
     - +12.0
     - +69.5 (u_key_builder/key_valid into bus_data), +73.5 at the ports
       (scan_out[16]), estimates
   * - hold at SS, FF (ps)
     - +23.1, +10.0
     - +47.6, +17.5
     - +43.7, +18.1 (estimates)
   * - revision B setup, hold at SS, FF (ps)
     - +14.3, +22.5, +10.0
     - +11.9, +46.3, +17.5
     - +69.5, +43.7, +18.1
   * - placed cells without decaps, revision A and B
     - 28,308 and 28,335
     - 34,748 and 34,762
     - 9,624 and 9,624
   * - late change, cells added and moved (sign-off's [frozen] figures;
       goal on cells moved)
     - 27 and 0 (at most 288)
     - 14 and 0 (at most 347)
     - 0 and 0 (at most 96, a goal that this run did not hold: run
       signoff_release_1_2_moved)
   * - wire (um)
     - 283,290
     - 266,740
     - 144,013
   * - power on the workload (mW)
     - 42.25
     - 7.19
     - 180.21 (revision B 180.07)
   * - static IR drop in sign-off
     - 0.78%
     - 0.34%
     - 1.48% VDD, 1.50% VSS
   * - clock slew at TT, limit 60 ps
     - 38.7 ps
     - 31.0 ps
     - 42.8 ps
   * - port register skew at SS, FF (limit 44.4 ps)
     - 14.0, 14.9 ps
     - 12.9, 16.6 ps
     - 22.1, 6.5 ps
   * - worst data slew at SS (limit 320 ps)
     - 309.1 ps (key6[110]/D)
     - 263.3 ps
     - 288.6 ps
   * - mutants caught (all, control)
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - judged DRC markers
     - 0
     - 0
     - 0 (194 of 968 windows)

The survivors are the two that the README names: lookup_slice mutant 15
(write5's reset) and atcam_top mutant 10 (profile write data bit 229).

Own checks
----------

Both hierarchies passed ``make check-layout flat-timing clock-skew
scan-shift reset-x ir-partitions``.

.. code-block:: text

   setup  inside   all    26056   0   14.40   0.00     (func, SS)
   setup  across   all     1560   0   97.45   0.00
   setup  port     all      792   0   88.52   0.00
   hold   inside   all    25550   0   10.04   0.00     (func, FF)
   hold   across   all     1639   0   13.12   0.00
   hold   port     all      813   0   16.30   0.00
   hold   port     lfv input 523 0   10.75   0.00     (revision B, shift, FF)
   CLOCK INSERTION AND SKEW MET at SS   (skew 42.4 ps, 493.6 to 536.0 ps)
   CLOCK INSERTION AND SKEW MET at FF   (skew 44.3 ps, 337.3 to 381.6 ps)
   IR PASS VDD: 0.630% (4.41 mV at clock_clk_branch9 (318.2220, 114.4800)), at most 2.0%
   IR PASS VSS: 0.519% (3.63 mV at clock_pad23 (318.2220, 114.2100)), at most 2.0%
   SCAN SHIFT PASS: 24 chains                       (top; 4 in each partition)

Each partition's registers lie within 20 ps of its mean at both corners: the
slice -13.8 to +16.6 ps at SS and -17.0 to +17.8 ps at FF, the key builder
-12.6 to +16.2 ps and -18.2 to +17.2 ps. The key builder's mean stands +9.6
to +10.1 ps after the slices' at SS and -2.4 to -1.5 ps at FF. Six of the
top's 811 registers lie more than 20 ps before their mean at SS, none at FF.
The result output registers' latest arrival is 480.3 ps at SS on the views,
inside their 500 ps. One panel per partition and corner, the window of 20 ps
about the mean in red:

.. image:: partition_clock_arrivals.png

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (364fb72)
     - Release 1.2 (e751ba2)
   * - skew through the hierarchy, SS and FF
     - 98.6, 132.0 ps
     - 42.4, 44.3 ps
   * - top ir item in sign-off
     - 3.60% VDD, 3.81% VSS, 'tool:' rows
     - 1.48% VDD, 1.50% VSS, PASS
   * - slice setup at SS, hold at FF
     - +8.7, +9.2 ps
     - +14.4, +10.0 ps
   * - key builder setup at SS, hold at FF
     - +15.1, +7.8 ps
     - +12.0, +17.5 ps
   * - flat hold at FF across the levels
     - +6.9 ps
     - +13.1 ps
   * - ``make signoff``
     - 6 h 54 min
     - 2 h 45 min

Not checked
-----------

- The DRC deck ran on 194 of the top's 968 windows, and 559,822 markers in
  15 rules that stock blocks also break were not judged.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, with the partitions traced to their pins and not inside, and no
  device was extracted.
- Figures at the top rest on the partitions' views and the typical-only
  SRAM models, and are estimates. Flat timing reads every level's own
  netlist and extraction.
- The antenna item is not applicable on ASAP7.
