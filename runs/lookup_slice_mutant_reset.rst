Slice mutant 15 caught by a descriptor write against the reset edge
===================================================================

In release 1.2's draw (run signoff_release_1_2), lookup_slice mutant 15
survived in both revisions. It holds reset_n at 1 in the reset of write5,
the slice's write flag at edge 5, so a slice still takes a write word in the
first cycle of its registered reset. At the ports this is a slice
configuration or descriptor word whose idle slot is sampled at the first
edge that samples rst_n low. The design drops that word and the mutant
writes it, and the commit is answered with an error in both. The interface
specification left the outcome open, so the bench accepted either table
state after such a reset. The entry commits of entry_reset never showed the
mutant, because an entry's third word is also cut by the reset of commit6
and commit7 behind write5.

We read the outcome from the RTL of the top's write staging and broadcast
register and of the slice's write path, and wrote it into the interface
specification (Resets). A word's slot edge is the clk edge that sampled
lfv_valid low for the idle cycle that it takes. A slice configuration or
descriptor word is performed exactly when its slot edge comes before the
first edge that samples rst_n low, and the third word of an entry exactly
when it comes at least three edges before. The commit can still be answered
with an error.

The entry_reset run now carries the generator's ring blocks 3 to 5 and
lookup group 1. Block 3 loads what four probes of table 0 reach, and blocks
4 and 5 move descriptor 127 of table 0 from row 21 to row 23 and back. All
four probes tell the two rows apart in revision A and three of them in
revision B, where one loses its L4 bytes and misses in both. The new step
sends one move under full traffic, forces one idle slot and starts a
20-cycle clk reset so that the slot edge lies from three edges before the
first edge that samples rst_n low to two edges after it, one trial for each
offset (the slot edge less that first edge). After the reset the probes tell
whether the word was written. The step fails when that differs from the
rule, or when the slot did not land at the offset that the trial wanted. No
other case file changed when the generator was run again.

The RTL passes the step in both revisions, with the word written at offsets
-3 to -1 and dropped at 0 to +2. Mutant 15 fails it at offset 0, in the same
lines in both revisions (mutants/runs/15.log of each mutants run):

.. code-block:: text

   descriptor word in the slot at edge 39756, rst_n first sampled low at edge 39757: written, status 2
   descriptor word in the slot at edge 40234, rst_n first sampled low at edge 40234: written, status 2
   BENCH FAIL: descriptor word with its slot edge 0 edges from the first edge that samples rst_n low written (clk cycle 40423, ring cycle 7186, 35932000)
   descriptor word in the slot at edge 40712, rst_n first sampled low at edge 40711: dropped, status 2

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (e751ba2)
     - This run (6e4ea13)
   * - lookup_slice mutants (all, control)
     - 29 of 30 (15 survives), 20 of 20
     - 30 of 30, 20 of 20
   * - lookup_slice_revb mutants
     - 29 of 30 (15 survives), 20 of 20
     - 30 of 30, 20 of 20
   * - atcam_top and atcam_top_revb mutants
     - 29 of 30 (10 survives), 20 of 20
     - 29 of 30 (10 survives), 20 of 20
   * - key_builder mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - lookup_slice and atcam_top coverage, lines and branches
     - 100%
     - 100%
   * - entry_reset run on the RTL
     - 29 us simulated, 0.5 s
     - 37 us simulated, 0.9 to 1.1 s
   * - bench of every level, both revisions
     - pass
     - pass

The runs were ``signoff run signoff/NAME.toml --only lock,design,bench``
on all six configurations, ``--only mutants`` on every configuration but
key_builder_revb, and ``--only coverage`` on lookup_slice and atcam_top, all
on the RTL at 6e4ea13.

Not run: the bench on netlists (gatesim), the mutants of key_builder_revb,
and coverage of the key builder. The entry third-word rule is held
by the bench only as before, since its entry step accepts either table state
at every offset. A print of the slot edges in a copy of that step, not
committed, showed the entry written at offsets -5 to -3 and kept at -2 to 0
(18 of 36 trials), as the rule states.
