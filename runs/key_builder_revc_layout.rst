key_builder: revision C layout stage (held-layer routing)
=========================================================

Revision C puts the profile ID into key byte 27 when profile bit 225 is set
(specification, Late changes, Profile ID in key byte 27). The layout stage
(``make -f Makefile -f flow/revc.mk key_builder-revc``, script
flow/key_builder/eco_revc.tcl) connects spare cells of revision B's routed
key builder and routes only the connections that it made, on M2 to M4, with
every other wire held (flow/common/eco_metal*.tcl).

Revision B's database was not built when these runs were made, so the stage
was tried on a copy of the revision A base database (6_final.odb, .sdc and
.spef of the base variant, before its ECO stage) in a scratch work folder.
It holds the same spares, input registers, profile register, memory and key
register as revision B, without revision B's own cells. The make target
itself has not been run.

Mapping
-------

Every new register holds the value that its RTL names, as SDFH has only QN.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Sites
   * - delay1_profile[i] = input_profile[i]
     - 6 flops, D from an inverter on the input register's QN
     - grid3, grid6, grid11, grid14, input2, input4
   * - ~profile_read[225]
     - 1 inverter on rd_out[225] of the profile memory (new net)
     - profile0
   * - shared_profile[i] = bit 225 & delay1_profile[i]
     - 6 flops, D from NOR2(~bit 225, delay1 QN)
     - profile0, 2, 3, 4, 5, 7
   * - enable of byte 27 (profile[195])
     - AND2(old D, ~bit 225)
     - profile2
   * - key bits 216 to 221
     - OR2(old D, inverter on shared_profile QN)
     - key0, key3, key4, key5, key6, key7

That is 12 flops, 13 inverters, 6 NOR2, 6 OR2 and 1 AND2 (38 spares).
Spares were picked by query, the nearest free one of its kind to the pin it
serves. The profile ID input registers sit together at the north end of the
west edge, away from most input sites, so the delay1 flops come from the
nearest input or grid sites (3 to 30 um away). The shared_profile flops come
from the profile sites, which keeps the profile register group's sites for
them. Every used combinational spare lost its dont_touch flag, since odb
connects no pin of a dont_touch cell. The tie nets lost it while their pins
moved and got it back. No cell was added, removed, resized or moved (the
script checks master, place and orientation of every cell).

Timing of the base, with the base's SPEF::

   Base setup slack into key bits 216 to 221: 148.0 ps
   Base setup slack into the enable of key byte 27: 584.4 ps

Nets
----

The change touched 70 nets: 27 new ones and 43 that had a wire. The 43 were:
the six QN nets of the profile ID input registers, the twelve QN nets of the
used spare flops (their chain connection), the old D nets of key bits 216 to
221 and of profile[195], and 18 tie nets of used sites.

First attempt: whole nets on M2 to M4
-------------------------------------

All 70 nets lost their wires and were routed again on M2 to M4 in the
scratch session. That cannot keep the upper layers, because 11 of the 43
old wires had shapes there, for example::

   _01511_: 4 pins, was on M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   spare_profile0_flop_scan: 3 pins, was on M3 M4 M5 M6 V1 V2 V3 V4 V5
   key_next\[218\]: 2 pins, was on M3 M4 M5 V1 V2 V3 V4

The router also stayed at 16 markers from its eleventh iteration on, at
17 GB, and the run was stopped.

Second attempt: kept wires with branches
----------------------------------------

A changed net that had a wire now keeps it. Pieces that touched a pin the
net lost are cut away, and a net without new pins also loses its dangling
pieces. The new pins go to a branch net in the scratch session whose pin is
the kept wire's metal on M2 to M4, and the branch is added to the kept wire
afterwards. New nets are routed whole. Two tie nets (spare_input2_low,
spare_profile2_low), whose M2 wire ran into the used flop's M2 pin, could
not be cut and are routed whole, which is allowed because they lie on M1
to M3 only::

   Held nets: 36196, nets changed: 70, branches: 25

The router's markers by iteration were::

   1069 541 501 226 133 81 81 58 58 52 52 47 47 44 44 44 43 51 51 43 43 40
   40 40 40 47 47 36 36 36 36 35 35 45 37 37 28 28 28 27 21 31 28 28 28 28
   13 13 12 21 20 20 20 ... 11 11 10 10 10

The router ended after 64 iterations with 10 markers, 1,882 um of wire and
3,317 vias, in 3 h 18 min (9 h 45 min of CPU at 4 threads, 19.6 GB at
peak). The stage then stopped, as it must::

   Router DRC violations: 10
   [ERROR FLW-0974] the routing of the change left 10 DRC violations

.. list-table::
   :header-rows: 1

   * - Marker
     - Nets
     - Layer
   * - Lef58EolKeepOut (2)
     - key_next[220] and its branch
     - M4
   * - Short (2)
     - net12257, key_next[218], each with its own branch
     - M3
   * - Short (3)
     - branches of spare_profile7_flop_scan, net12257 and
       spare_profile0_flop_scan with _27523_, _04500_ and _00366_
     - M3, M2
   * - Short (2)
     - eco_input_profile_1 with net8003, eco_shared_profile_next_0 with
       spare_profile0_low
     - M2, M3
   * - Metal Spacing
     - eco_share_off with VSS
     - M3

The four markers between a net and its own branch are an artefact of the
scratch session, where the kept wire and the branch are different nets,
and would join in the database. The other six are real. Every branch and
new net stayed on M2 to M4 (the splice checks this), so the kept wires
held V4 to M6.

The markers at the end sit at the profile and key sites and on the long
shared_profile runs. Cures that were not tried: the shared_profile flops
at sites nearer the key register, so that the six long runs carry
delay1_profile instead and the key sites stay less crowded, buffers from
the spare buf cells on the long runs, and a branch pin that takes the kept
wire's vias as well, so that a branch may touch its own wire at a via.

Status
------

- The stage does not yet give a database without router markers, so no
  6_1_fill.odb was written, and the final report, GDS, clock and corner
  reports, layer comparison, antenna check and sign-off of revision C were
  not run. No setup or hold figure after the change exists, and none at SS
  or FF from revision B, which was not built.
- At 3 h 18 min the routing alone is far over the time that make signoff
  allows a stage. Every held net is special in the scratch session, and
  each router iteration took about two minutes however few markers were
  left.
- The layer comparison (flow/common/eco_metal_layers.tcl) and the routing
  and splice were checked on a small routed ASAP7 design (ORFS gcd) with
  one pin moved between nets: M1 to M4 and V1 to V3 changed, V4 to M6
  unchanged, no router marker. With M4 named as a layer to keep, the
  comparison failed as it must (FLW-0995).
- The [frozen] layers in signoff/key_builder_revc.toml (V4, M5, V5, M6)
  passed ``signoff validate``. Their names have not been checked against a
  database by a sign-off run.
- The router's check cannot see cut spacing between a branch's new via and
  a via of its own kept wire, which is special in the scratch session.
  The sign-off DRC would.
- The region picture (runs/key_builder_revc_region.png) was not made, as
  there is no routed result.

The stage as it stands now, and its first run on revision B's database
inside ``make signoff``, are recorded in run signoff_main_revc.
