Spare flops and the clock tree
==============================

The first builds of the partitions with spare cells (commits 97efa8d to
1f36640) tried two ways of clocking the spare flops. Neither could be
signed off, and the databases were not kept. The figures below are from the
flow's own clock and corner reports on the routed databases after the ECO
stage, and from one sign-off run of each partition.

Free-running stand-ins
----------------------

In the first build the spare flops were on clk and the tree builder took
them as free-running registers. A spare site stands alone, so each spare
flop came out as a group of its own, with its own stand-in buffer, and the
branch buffers clustered those stand-ins with the clock gates. The spare
leaves were the latest of the level, and the leaf balance padded every
other leaf up to them. We take the cause to be the branches: a spare site
at the edge of the logic is farther than 50 um from any gate, so its
stand-in gets a branch buffer of its own at the end of a long root leg. The
root legs were not measured in this build.

.. list-table::
   :header-rows: 1

   * - Window about the mean
     - SS
     - FF
   * - key_builder, release 1.2
     - -12.6 to +16.2 ps
     - -18.2 to +17.2 ps
   * - key_builder, spare flops as free-running registers
     - -15.9 to +20.5 ps
     - -22.8 to +20.6 ps
   * - lookup_slice, release 1.2
     - -13.8 to +16.6 ps
     - -17.0 to +17.8 ps
   * - lookup_slice, spare flops as free-running registers
     - -21.2 to +27.6 ps
     - -25.0 to +36.0 ps

The key builder's mean insertion rose by 12 ps. Both partitions broke the
window of 20 ps about the mean (Clock tree, specification).

Gated leaves
------------

In the second build each spare flop took the clock net of the nearest
register of its group's stage, gated or not, so that the tree put it on an
existing leaf. The windows came back near release 1.2's, but sign-off of the
slice failed equivalence:

.. list-table::
   :header-rows: 1

   * - Figure
     - key_builder
     - lookup_slice
   * - setup at SS
     - +10.2 ps (release 1.2: +12.0)
     - +13.8 ps (release 1.2: +14.4)
   * - hold at FF
     - +12.5 ps (release 1.2: +17.5)
     - +10.1 ps (release 1.2: +10.0)
   * - window at SS
     - -14.5 to +9.5 ps
     - -13.3 to +13.2 ps
   * - window at FF
     - -22.1 to +16.8 ps
     - -15.1 to +20.0 ps

Equivalence left the next state of 30 of the slice's 44 spare flops
undecided, and those 30 were the ones on gated leaves. Behind a closed gate
a spare flop holds its own state, which has no counterpart in the
synthesized netlist. The 14 on ungated leaves load a constant and were
proved. The key builder's run, on the same scheme, left 31 spare flops
undecided. The key builder's hold at FF lost 5 ps on lfv_data[93] into
input_data[93], whose leaf came out at 173.4 ps at FF against a mean of
162 ps, and its window at FF missed by 2.1 ps.

The slice's ir item also failed at 1.26% on VSS and 1.02% on VDD against
1.0%, at clock_branch1 (31.86, 30.24 um), at a row end beside a bucket
macro. Release 1.2 read 0.78% there.

Fix
---

Spare flops stay on clk, so that in functional mode they load 0 at every
edge and equivalence proves them constant. The tree now takes them apart
from the other sinks (clock_tree.tcl, spare leaves): they are grouped as
free-running registers are, but after the branches are built, and each
group's spreading buffer hangs on a stand-in fed from the nearest branch
buffer. No spare builds a branch of its own, and the leaf balance pads the
spare leaves to the target like any leaf. Revision C's two profile ID
registers are written on the free-running clock, as the spare flops that
carry them are.

Not checked here
----------------

The databases of both builds were lost with the machine, so no other item
of these runs can be read again. The ir failure is followed in the next
build's sign-off run.
