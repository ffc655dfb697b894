signoff_release_1_2_moved
=========================

Release 1.2 (e751ba2) rebuilt from a clean checkout, with one change: the
revision B top's sign-off configuration (signoff/atcam_top_revb.toml) holds a
cells_moved goal, as the partitions' revision B configurations do. The
requirements bound each late change to "at most 300 cells added or resized
and 1% moved per level". Until this run the top's revision B configuration
held only the eco_cells goal, and its [frozen] table keeps ports, pins, pin
order, outline and the clock tree, not placement, so nothing bound the cells
that the top's two one-corner hold passes and their legalization move.

What was run
------------

- Checkout: e751ba2 in a work tree of its own, with an empty build folder.
  The goal block added to signoff/atcam_top_revb.toml::

      # 1% of the base's 9,624 cells
      [[goal]]
      figure = "cells_moved"
      max = 96

  Nothing else differs from e751ba2. ``signoff validate`` accepts the file,
  and ``signoff lock`` passed before the run.
- The base top's cell count: 9,624, both from sign-off's placed_cells figure
  of atcam_top_revb and from an odb count of the routed base top
  (build/flow/atcam_top/results/asap7/atcam_top/base/6_final.odb): 9,624
  cells besides 6,452 taps, 6,661 decaps, 372,786 fill cells and the five
  partitions. 1% of it is 96.
- Command: ``make signoff SIGNOFF_RECORD=--record``, 8 threads a partition
  and 4 at the top (the Makefile's FLOW_THREADS and TOP_THREADS), five
  stages at once.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - End
     - Exit
   * - lookup_slice-eco, key_builder-eco
     - 22:41
     - 23:44, 23:43
     - 0, 0
   * - signoff-run-key_builder, signoff-run-lookup_slice
     - 23:43, 23:44
     - 23:59, 00:00
     - 0, 0
   * - signoff-partitions-revb
     - 23:44
     - 00:10
     - 0
   * - signoff-run-key_builder_revb, signoff-run-lookup_slice_revb
     - 00:10
     - 00:23, 00:24
     - 0, 0
   * - signoff-top-base
     - 23:44
     - 00:45
     - 0
   * - signoff-power-atcam_top, signoff-checks
     - 00:45, 00:47
     - 00:47, 01:10
     - 0, 0
   * - atcam_top-revb
     - 00:45
     - 00:53
     - 0
   * - signoff-power-atcam_top_revb
     - 00:53
     - 00:55
     - 0
   * - signoff-run-atcam_top
     - 00:45
     - 01:14
     - 0
   * - signoff-run-atcam_top_revb
     - 00:53
     - 01:22
     - 0
   * - signoff-checks-revb
     - 01:10
     - 01:33
     - 0

The last stage ended at 01:33:05, 2 hours 51 minutes after the first began,
and every stage exited 0.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lookup_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS key_builder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS atcam_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lookup_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS key_builder_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS atcam_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Against the release run, each configuration passes one item more: the lock
item now applies, and atcam_top_revb's goals item holds five goals in place
of four. The goals item of each revision B configuration, from its
report.json:

.. code-block:: text

   lookup_slice_revb  eco_cells 27 (at most 300)  cells_moved 0 (at most 288)
   key_builder_revb   eco_cells 14 (at most 300)  cells_moved 0 (at most 347)
   atcam_top_revb     eco_cells 0 (at most 300)   cells_moved 0 (at most 96)

The [frozen] item's figures, each level's revision B against its routed base:

.. list-table::
   :header-rows: 1

   * - Figure
     - lookup_slice_revb
     - key_builder_revb
     - atcam_top_revb
   * - cells added
     - 27
     - 14
     - 0
   * - cells removed
     - 0
     - 0
     - 0
   * - cells resized
     - 0
     - 0
     - 0
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 76
     - 53
     - 0
   * - goal on cells moved
     - 288 (1% of 28,834)
     - 347 (1% of 34,704)
     - 96 (1% of 9,624)

The top's hold passes against the revision B partitions add, resize and
move nothing at the top, so revision B's top is the routed base top with no
change to its cells or wires.

The same build
--------------

The ``--record`` run renewed runs/signoff.csv, and the renewed file equals the
release run's figure for figure (setup and hold of every configuration,
wire, power, cell area, timed endpoints and eco_cells included), so every
database of this run matches the release run's in what sign-off measures.
The own checks (``make check-layout flat-timing clock-skew scan-shift
reset-x ir-partitions`` on both hierarchies) passed again. ``make handoff``
was not run.
