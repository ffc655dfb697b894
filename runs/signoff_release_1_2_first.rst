Release 1.2, first sign-off run
===============================

We started ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of
5b02247, with an empty build folder, at 09:51 UTC on 22 December 2026. It
stopped in the partitions. Both failures came from the release's own
changes, and neither had shown in the trial builds of each change alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - End
     - Exit
     - Notes
   * - lookup_slice-eco
     - 09:51
     - 10:33
     - 2
     - synthesis to fill 25 minutes (51 in release 1.1), ECO stage stopped
       in its hold pass at SS
   * - key_builder-eco
     - 09:51
     - 10:48
     - 0
     - synthesis to fill 29 minutes, ECO stage 26 minutes
   * - signoff-run-key_builder
     - 10:48
     - 11:00
     - 2
     - SIGNOFF FAIL, items clocks and electrical
   * - every later stage
     -
     -
     - not run
     - each reads one of the two partitions

Slice ECO stage
---------------

The gathered tree held. The slice's registers read 214.4 to 244.1 ps at SS,
-13.3 to +16.4 ps about their 227.7 ps mean, extracted before the ECO
stage, and the ECO stage's clock slew step found no leaf to split. The hold
pass at FF added 43 buffers, some of them on the row offset path, and the
pass at SS then read setup at -97.1 ps into ``offset_quads7[6]``. It sized
15 cells up and reached +1.7 ps, but its legalization stopped:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (3).
    _30137_ (OA211x2_ASAP7_75t_R) overlaps _29981_ (INVx11_ASAP7_75t_SL)
    wire14639 (BUFx12f_ASAP7_75t_L) overlaps wire14623 (BUFx3_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.
   Error: eco_hold.tcl, 67 DPL-0033

The ECO legalization locked every cell that the database held before the
pass, the resized ones too, so their wider masters could not move off their
neighbours. It now locks only the cells whose master is unchanged. In
release 1.1 the pass at SS had no setup to take back, so the case never
arose.

Key builder sign-off
--------------------

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 171 s
           fail slew/func/SS: 20 pins over; worst _41109_/B 0.3653 ns (at most 0.32), _45990_/B 0.3651 ns (at most 0.32)
   FAIL  clocks       7 of 10 items passed, 408 s
           fail port_skew/func/SS/clk: 0.056672 ns (at most 0.044444), input_data[146]$_DFF_P_/CLK at 0.2821, mean 0.2254; 63 of 783 port registers over

Setup was +2.8 ps and hold at FF +10.7 ps.

The port skew came from one spreading buffer. ``clock_spread5`` stands at
the west edge (x = 2.5 um) among the vector input registers, and drives
seven leaves through BUFx2 pads. Its registers read 255.7 to 302.2 ps at SS
against the level's mean of 242.5 ps, while the tree had balanced every
leaf to 234.6 ps on its global route. Two things moved after the balance:

- The hold repair of the tree and routing stages put up to five buffers on
  each of the 520 vector inputs in the same strip, and legalization moved
  the pads 4 to 9 um away from their leaves.
- The spreading buffer's net was routed 127.5 um (49 um of it on M6) for
  pins within a 2 x 40 um column, with 19.8 ps of wire delay and 65 ps of
  slew into the pads, which then took 34 to 37 ps each.

Every cell of the tree is now fixed in place (FIRM) once the balance is
done, so that later legalization moves only logic around it. The routing
detour is not addressed by this.

The slew misses are all loads of one net, ``net12517``, a repeater
(BUFx16f) driving 18 NAND2 inputs within a 30 x 17 um box. It was routed
186 um on M2 to M6 around the same crowded strip and reads 121 ps of wire
delay. The ECO stage's slew repair at SS saw 20 pins over but repaired 6
nets, because it sizes by its own wire estimate (EST-0027) and not by the
extraction. It is not fixed.

A trim that timed every leaf again on the final global route and added or
removed whole pads against the median leaf was tried on both partitions
and taken out. On the key builder it did not settle (15 pads added and 23
removed, then 4 and 12, then 12 and 4) and ended at 228.8 to 251.6 ps. On
the slice the final global route read the leaves at 220.2 to 291.1 ps,
against the 40 ps that the same tree measured once extracted, so that
route's clock figures are not good enough to balance on.

Rebuild
-------

Both partitions were built again from the tree, with the fixed tree cells
and the ECO legalization change, in a build folder that kept this run's
synthesis and placement. The key builder's ECO stage met DRT-1231 on a scan
input and routed again without that net's wires, as the stage allows. The
table gives the results.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (5b02247)
     - Rebuild
   * - slice register window at SS, extracted
     - -13.3 to +16.4 ps
     - -26.4 to +36.0 ps, in two groups about 25 ps apart
   * - slice ECO stage
     - stopped (DPL-0033)
     - stopped in its setup repair: RSZ-0074, no tree from the global routes of net ``_00024_`` (found route to 1 pins, expected 2)
   * - key builder register window at SS, extracted
     - -20.0 to +59.7 ps
     - -12.2 to +16.4 ps (FF -18.4 to +17.5 ps)
   * - key builder sign-off
     - FAIL: port skew 56.7 ps, slew 0.365 ns
     - FAIL on electrical alone: one pin (_37865_/A) at 0.32 ns slew at FF against 0.32 ns; port skew passes, setup +4.7 ps, hold +16.7 ps

The fixed tree cells brought the key builder inside its window, but the
slice, which met its window without them, came out 36 ps late on one side.
Its root legs split the registers into two groups, as in the trial build,
and the gap grew. One rebuild of each cannot separate the change from the
spread between builds, so the fixed cells stay under test. The slice's ECO
stopped on a resizer error that no earlier build had met. Release 1.2's
sign-off run has not been started again.
