Integration notes
=================

The key partitioner is delivered as one hard block, atcam_top, which holds
the key builder and four lookup slices as hardened partitions and the top's
own logic around them. The chip places atcam_top alone. The partitions' views
are handed over beside the top's for hierarchical timing, extraction and LVS.
The die is 439.560 x 219.780 um (2:1, 96,606 um2), routed on M1 to M7 with the
supply mesh on M8 and M9, and the partitions use M1 to M6 only
(specification, Compact outline and Spine).

These notes cover what the chip must provide at the block's boundary. What
each port carries, the ring packets, the registers and the reset behavior are
in the interface specification, and the budgets behind the port delays are in
the timing constraints note.

Pins
----

Every pin is on the die edge. Vertical edges carry M4 pins and the south edge
carries M5 pins, all on the 48 nm track grid. The abstract LEF gives every
position.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Clock
   * - west, beside the key builder
     - lfv_data, lfv_profile, lfv_valid, lfv_sideband
     - 520
     - clk
   * - east, at the spine's end
     - res_valid, res_hit, res_error, res_index, res_pointer
     - 112
     - clk
   * - south, west end (SW region)
     - clk, ring_clk, rst_n, ring_rst_n
     - 4
     -
   * - south, after the clocks
     - ring_in_valid, ring_in_data, ring_out_valid, ring_out_data
     - 130
     - ring_clk
   * - south, after the ring
     - scan_en, scan_in[23:0], scan_out[23:0]
     - 49
     - clk, and ring_clk for chain 23
   * - north
     - none
     -
     -

The vector pins are ordered by bit plane, with bit b of every byte together,
because the key builder's crossbar is split into eight bit planes. The parser's
outputs are best placed west of the block in the same order. The results leave
in the order of tables 0, 2, 1 and 3 from north to south. clk is the south pin
nearest the SW corner, followed by ring_clk, rst_n and ring_rst_n, and the ring
and scan ports follow along the SW region.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - func
     - shift
     - Insertion at SS
   * - clk
     - clk, south edge, SW corner
     - 888.9 ps (1.125 GHz)
     - 10 ns
     - 493.6 to 536.0 ps, mean 510.6 ps
   * - ring_clk
     - ring_clk, beside clk
     - 5 ns (200 MHz), asynchronous to clk
     - 10 ns
     - 521.9 to 528.9 ps

The specification's limits are 595 ps of insertion and 100 ps of skew,
counted from the clk pin to every register and SRAM clock pin through the
hierarchy, and are judged at SS and at FF. The skew of clk is 42.4 ps at SS
and 44.3 ps at FF. Insertion and skew come from the flat measurement over
every level's own netlist and extraction (``make clock-skew``, run
signoff_release_1_2).

The block has its own clock trees from its two pins, and the chip must not
add a tree inside the outline. Two arrivals matter to the neighbors.

- The east output registers are clocked at 465.1 to 480.3 ps at SS, below the
  500 ps on which the result budget rests.
- The key builder's leaves, which hold the vector input registers, lie at
  473.6 to 500.1 ps at SS (mean 484.8 ps).

Both figures are from the top's clock report in run signoff_release_1_2.

Port timing
-----------

Every port budget is written against the edge at our clock pin. The chip must
deliver the neighbors' clocks (parser, action stage and the ring nodes) 500 ps
after our clock pin at SS. At the other corners the neighbors' edge is taken
as our own mean register arrival, because their trees scale like ours. E below
is that edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input or output delay, max (ps)
     - Min (ps)
   * - lfv_* in
     - clk
     - 855 (the parser's 355 after its edge at 500)
     - E
   * - res_* out
     - clk
     - -100 (the action stage's 400 before its edge at 500)
     - -E
   * - ring_in_* in
     - ring_clk
     - 2,500
     - E
   * - ring_out_* out
     - ring_clk
     - 1,500
     - -E
   * - scan_en, scan_in and scan_out of chains 0 to 22, func
     - clk, against the mean register arrival
     - 266.67, with setup from scan_in not timed
     - 0
   * - scan_in[23], scan_out[23], func
     - ring_clk, against the mean register arrival
     - 1,500
     - 0
   * - every port but clocks and resets, shift
     - own clock, against the mean register arrival
     - 3,000
     - 0

Every input is timed as driven by BUFx4_ASAP7_75t_R and every output with
10 fF of load. The chip's drivers and loads on these ports must be no weaker
and no heavier.

The minimum delays take the neighbors' edge at exactly E. A new vector or ring
packet must not arrive before our registers have captured the previous one,
and a result must not change before the action stage has captured the
previous one. Any skew that the chip leaves between our clock pin and the
neighbors' clocks therefore comes out of the hold margins below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Run
   * - setup at SS, worst port
     - +73.5 ps (scan_out[16] from u_slice3), against the partitions' views
     - signoff_release_1_2, sign-off
   * - output hold at SS, FF
     - +38.7 ps, +28.2 ps (res_pointer[61])
     - signoff_release_1_2, sign-off
   * - port skew at the output registers, SS and FF
     - 22.1 ps and 6.5 ps, 44.4 ps allowed
     - signoff_release_1_2, sign-off
   * - flat timing at the ports, func
     - setup +88.5 ps at SS (scan outputs), setup from scan_in untimed in
       func mode; hold +38.7 ps at SS and +16.3 ps at FF
     - signoff_release_1_2, own checks

The reset inputs are bounded to one clk period (888.89 ps) from the pin to
their synchronizers, without a hold check. Inside the block, the clock
domain crossings are bounded and explained in the timing constraints note
(Exceptions). The chip needs no exception of its own for them.

Supplies and IR drop
--------------------

The block has one voltage domain with one supply and one ground net.

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Partition pins inside the block
   * - VDD
     - M9 straps, 2.0 um wide on a 7.2 um pitch, each 3.6 um east of a VSS
       strap
     - M6 straps of each partition, joined by the top's M7 straps on a 2.7 um
       pitch
   * - VSS
     - M9 straps, 2.0 um wide on a 7.2 um pitch, the first 4.0 um from the
       west edge
     - as VDD

The M8 and M9 mesh covers the whole die. Our IR runs feed it at bump points,
16 um pads on a 43.2 um grid with VDD and VSS alternating, so the chip's
supply must reach the M9 straps at least that densely.

The static drop limit is 3% per rail through the hierarchy. Because a
partition's drop adds to the drop in the top's mesh, each partition is held to
1.0% and the top to 2.0%. The drop is counted from the bump points, which the
runs take as ideal, so the package and the chip's supply up to the bumps are
outside the 3%.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Static drop
     - Power on the sustained workload
     - Run
   * - lookup_slice (each of four)
     - 1.0%
     - 0.78%
     - 42.2 mW
     - signoff_release_1_2
   * - key_builder
     - 1.0%
     - 0.34%
     - 7.19 mW
     - signoff_release_1_2
   * - atcam_top, whole block
     - 2.0%
     - 1.48% VDD, 1.50% VSS
     - 180.21 mW
     - signoff_release_1_2

The top's sign-off figures draw each partition's whole power at one node at
its centre. With each partition's power spread over its supply pins, the
project's own check (``make ir-partitions``) reads 0.630% and 0.519%.

Resets
------

rst_n resets the clk domain and ring_rst_n the ring_clk domain. Both are
active low and may be asserted and released in any phase, since each enters
only a two-flop reset synchronizer. Either can be pulsed alone while the other
domain runs, and no order between them is needed. A reset takes effect from
the first edge of its own clock that samples it low, and a short rst_n acts as
a four-cycle one. SRAM contents and the slice configuration survive both
resets.

The slice configuration registers have no reset, so software must write the
configuration of every table after power-up before it uses any lookup result.
The cycle counts after each reset edge, and what each reset clears, are given
in the interface specification (Resets).

Scan and test mode
------------------

scan_en is the only test control. It is 0 in functional operation, where the
scan flops take D and every clock gate follows its enable. At 1 every scan flop
shifts, every clock gate passes its clock and every functional input is
ignored. Capture runs with scan_en at 0 on the test clocks. Shift is timed at
10 ns on both clocks (100 MHz).

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
   * - 0 to 3
     - u_key_builder
     - clk
   * - 4 + 4s to 7 + 4s
     - u_slice<s>, s = 0 to 3
     - clk
   * - 20 to 22
     - top
     - clk
   * - 23
     - top
     - ring_clk

A chain stays inside one level and one clock domain and holds at most 1,000
flops, and the longest holds 555. Every chain was flushed at 100 MHz in the
shift simulation of the final netlists (``make scan-shift``, run
signoff_release_1_2). SDFH flops have only a QN output, so each flop inverts, and
whether a chain returns its data inverted depends on its length and on any
inverter on its path. ``make scan-shift`` prints both for every chain from its
trace of the final netlists. The synchronizer and reset synchronizer stages
are not scanned, and the SRAMs have no test mode or bypass.

Revisions
---------

The block is delivered in two revisions with the same pins, macros, power
grid and clock trees. Each has its own sign-off configuration at every level,
with the same limits.

.. list-table::
   :header-rows: 1

   * - Revision
     - Flow variant
     - Function
   * - A (base)
     - base
     - An uncorrectable row returns its flagged hit beside error.
       lfv_sideband and profile bit 224 are ignored.
   * - B
     - revb
     - An uncorrectable row returns a miss with error set (hit, index and
       pointer 0). With lfv_sideband at 1 and profile bit 224 set, key bytes 28
       to 31 (the L4 ports) are 0.

Revision B is made by scripts on the routed revision A databases of the
lookup slice and the key builder (specification, Late changes). The slice
gains one inverter and 26 AND2 gates and no flop. The key builder gains two
scan flops, one in each of two of its chains, with a port buffer on
lfv_sideband followed by four BUFx2 delay buffers, two inverters, a NAND2
and four AND2 gates. The delay buffers keep the sideband's hold across the
top in shift mode at FF, which the late change's own hold passes do not
see. The hold passes that follow each script add their own buffers. The top's own logic is the same in
both revisions, and its revision B holds the revision B partitions and runs
its hold passes again against their views.

Revision B asks two things of software and the parser that revision A does
not.

- An unwritten entry decodes as uncorrectable, so every entry of every row
  that a valid descriptor can reach must be written, with valid 0 where the
  entry is unused. Otherwise the row reads as a miss with error.
- Reserved profile bits must be written 0 unless the L4 rule is wanted, and
  lfv_sideband must be 0 except on a non-first fragment. Software sets bit 224
  over the ring (review R6).

Revision B's clock arrivals and the partitions' hold at FF equal revision
A's in the tables above, and its IR drop is within 0.01 points of them (run
signoff_release_1_2). What differs is setup at SS (slice +14.3 ps against
+14.4 ps, key builder +11.9 ps against +12.0 ps), flat hold at FF across the
levels (+13.5 ps against +13.1 ps), flat hold at the vector inputs in shift
mode at FF (+10.8 ps, set by the sideband) and the power on the workload
(180.07 mW against 180.21 mW).

Estimates
---------

The SRAM macros come with a typical-only view (0.7 V, 25 C), which every corner
uses with a 10% derate. It gives a 218 ps read (240 ps derated) and 50 ps of
setup and hold at each input. Every path through an SRAM is therefore an
estimate, in every view. The top's own timing and its Liberty views rest on the
partitions' abstracts as well, and are estimates in the same sense. Flat timing
through the hierarchy, which reads every level's own netlist and extraction, is
the reference.

ASAP7 has one set of extraction rules, so the SS, TT and FF parasitics of a
level hold the same RC values, and only the cells differ between corners.

The Liberty views are written in func mode (scan_en at 0). Shift mode is timed
from the netlist, the parasitics and the shift SDC.

Open items
----------

Every level of both revisions is signed off, the top included (run
signoff_release_1_2).

- The key builder's mean register arrival stands 9.6 to 10.1 ps after the
  slices' at SS, at the edge of the 10 ps that the top's padding aims at,
  and 6 of the top's 811 registers lie more than 20 ps before their mean at
  SS. Skew through the hierarchy is 42.4 ps at SS and 44.3 ps at FF all the
  same.
- The DRC deck ran on a sample of each level's windows, and markers in rules
  that stock blocks also break are not judged. ASAP7 has no LVS deck, so the
  GDS is traced to the cells' pins and no device is extracted.

Hand-off views
--------------

``make handoff`` writes the views of every revision, and ``make
handoff-base``, ``make handoff-revb`` or ``make handoff-revc`` one of them.
Each level's views go to build/handoff/REVISION/LEVEL/, with REVISION being
base (revision A), revb (revision B) or revc (revision C). Revision C's slice
is revision B's, written again from the same database.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - LEVEL.gds
     - Layout, a copy of the routed database's GDS. The top's holds the
       partitions' layout.
   * - LEVEL.lef
     - Abstract, with the pins and the obstructed layers
   * - LEVEL_ss.lib, LEVEL_tt.lib, LEVEL_ff.lib
     - Timing model of one corner, func mode, clock trees included
   * - LEVEL_ss.insertion and so on
     - Mean, earliest and latest clock arrival at the level's own registers
       (ps)
   * - LEVEL.v
     - Netlist, without supply connections and without fill, tap and decap
       cells, as the flow writes its own final netlist
   * - LEVEL_ss.spef, LEVEL_tt.spef, LEVEL_ff.spef
     - Parasitics extracted from the routed database with the flow's rules
   * - LEVEL.func.sdc, LEVEL.shift.sdc
     - The level's constraints, as the flow and the sign-off read them
   * - source
     - The database that the views came from and the checkout that wrote them

A revision's manifest.sha256 lists the checksum of every file once all three
levels are written.

The views are written from the finished routed databases, which ``make
signoff`` (or ``make signoff-build-stages`` alone) produces for both
revisions. A database counts as finished
when the mark that its last stage writes (eco.done in revision A, revb.done in
revision B) is newer than its routed, filled and final databases and its GDS.
Otherwise the target fails and names the database. Each Liberty view is written
in an openroad session that loads that corner alone, because a session with
several corners gives every view the slow corner's clock-to-output. The top's
views are timed through the partitions' views of the same revision and corner.
Every session runs with two threads.

The SDC files source the sign-off's helper for the mean clock arrival
(/opt/signoff/sdc.tcl), and the top's reads SIGNOFF_ROLE to place the
neighbors' edge at SS. A chip flow that reads them needs both, or the budgets
in the table above written against its own clock.
