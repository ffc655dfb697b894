Design review
=============

The architecture was reviewed before design work, against the requirements
alone, by working concrete cases through it and recomputing its budgets. Each
finding below came with a failing case and was fixed in the specification,
and none was left open. The slice stage alignment,
the (128,120) packing, the field widths of the descriptor and write word,
single-write ordering, the port timing arithmetic, the IR drop split, the macro
fit in a slice and the late changes' cell counts were found sound. A later
change to the architecture gets the same review and adds its rows here.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lookups with profiles 3 and 7 at edges 0 and 1. With no vector register
       at edge 2, the crossbar applied profile 3's selects to the second
       vector, in every back-to-back pair. A sparse bench misses it, because
       the gated delay register holds the first vector over an idle cycle.
     - serious
     - The vector and valid are registered at edge 1 and at edge 2.
     - Bench: workload, back-to-back profiles (a new profile every cycle,
       every key checked)
   * - R2
     - An entry written as three codewords in three idle slots. After the
       first, a lookup saw the first 60 pairs of the new rule with the pointer
       and valid bit of the old one, all with clean ECC, and hit with the old
       pointer. A clk reset between the words left the mix for good. A slice
       configuration in two words let a lookup use new byte selects with old
       gather positions.
     - serious
     - A 256-bit holding register per slice, with the entry's third word
       writing all three macros in one slot. Slice configuration and
       descriptors travel in one word each.
     - Bench: entry rewrite and clk reset (a lookup that matches only the old
       or only the new rule in every slot, and a clk reset between an
       entry's words)
   * - R3
     - A clk reset alone. A request acknowledged just before rst_n fell was
       taken again after the reset, writing a row from cleared staging.
       Queued writes were lost without notice, and during a long reset the
       ring side held a command and applied it afterwards.
     - serious
     - The clk reset state is synchronized into ring_clk and, while set,
       clk-domain commands get an error and CLK_RESET_SEEN is set. The clk
       side takes a request only after seeing it low, a second command gets
       busy, a commit with a missing staging word is refused, and a commit is
       answered only after its last word is performed.
     - Bench: reset-alone runs (clk reset at each handshake phase, ring reset
       mid-command, ring access and lookup in the first cycle after each
       reset)
   * - R4
     - The 257 key pins on the key builder's east edge at the 12 um spine
       mouth, where the write word and clock trunk also met them: about 400
       wires against 328 usable M4 and M6 tracks.
     - serious
     - Key pins on the key builder's south edge, broadcast register and write
       merge at the spine mouth in the top, and only the 258-bit bus enters
       the spine.
     - Run: first top-level global route, with the spine congestion map
   * - R5
     - A profile write followed by a descriptor write for the new key layout.
       The key builder wrote the profile at its own idle slot and the top sent
       the descriptor at the first idle broadcast slot. With idle slots at 10
       and 40, 29 lookups used the new descriptor with the old profile.
     - moderate
     - The key builder returns cfg_done, and the top holds later write words
       until it arrives.
     - Bench: profile-then-descriptor under load (90% load, every lookup
       checked against the model in issue order)
   * - R6
     - The second late change reads profile bit 224, but the ring, staging
       and cfg port carried only the 224 used bits. Software could never set
       the bit after freeze, and a power-up value would switch the change on
       at random.
     - moderate
     - All 256 bits of a profile entry are carried and written.
     - Bench: reserved bits (written, and shown to leave lookups unchanged).
       The late change's own bench sets bit 224 over the ring.
   * - R7
     - ENTRIES_PER_ROW = 3 gives 768 entries per slice against 512 rule index
       codes, and the row address did not travel with the result.
     - moderate
     - Each entry stores its 9-bit rule index, returned with the pointer,
       which also lets a replicated rule report one index.
     - Bench: workload (a rule replicated in several buckets). The trial
       synthesis at each entry count is simulated.
   * - R8
     - With a plain (128,120) code an all-zero or all-one row decodes clean:
       valid 1, value and mask all ones, pointer 0xFFFF, no error. The gate
       simulation starts from all ones.
     - moderate
     - Check bits 1 and 2 are inverted at encode and decode, so both words
       decode as uncorrectable.
     - Bench: unwritten rows (all-zero and all-one memory starts), planted
       errors (single and double errors through ECC_INJECT)
   * - R9
     - The key builder filled the west column to the die edge, leaving the
       520 vector inputs no room for port buffers, and ring and scan pins were
       spread under the slices, where the top has no rows.
     - moderate
     - A 5 um top strip along the west edge, and every south port along the
       SW region.
     - Run: floorplan check of pin sides and strips, top placement
   * - R10
     - The key builder's clock branch, fed from the spine midpoint, ran about
       570 um against 120 um direct, 300 to 345 ps at SS against the top's
       300 ps. Balancing every partition to it cost each register about
       55 ps.
     - moderate
     - The key builder and the SW leaf groups are tapped where the trunk
       passes and padded to the far slices' arrival.
     - Run: first top clock tree, insertion at each partition clock pin
   * - R11
     - The spine between the slice pairs carries the bus, the west pair's
       results, resets and clock branches, about 316 wires, against about
       262 tracks once top rows and their via stacks take their share.
     - moderate
     - No top rows or straps in that section, bus repeaters only in the west
       half, and M2 counted in the track budget.
     - Run: first top-level global route, read at that cross-section
   * - R12
     - 40 ps inside each partition and 40 ps between partition pins: key
       builder leaves at 180 to 220 ps and slice leaves at 210 to 250 ps
       after their pins, with the slice pin 40 ps later, put the edge 3 to 5
       path's leaves 110 ps apart. The top's own leaves had no share.
     - moderate
     - The top balances the partitions' mean leaf arrival (pin target is a
       common leaf target less the partition's mean insertion), with leaves
       within 20 ps of their partition's mean, means within 40 ps, and the
       top's leaves in the same window.
     - Run: flat insertion and skew script on the first routed hierarchy
   * - R13
     - The decode and compare stage (edge 9 to 10) comes to about 780 to
       900 ps at SS in RVT by gate count: scan flop clock-to-output, a
       six-level syndrome tree, decode, correction, compare and a 60-input
       AND, against 889 ps.
     - note
     - The syndrome and parity trees moved into the bucket read cycle, which
       the memory's clock-to-output leaves half unused, so no spare stage was
       spent. This changes no port, edge or latency.
     - Run: placed timing of lookup_slice on the trial netlist (-6.4 ps at
       SS with ideal clocks, worst paths in the byte select, run
       lookup_slice_first_placement)

Review of later changes
-----------------------

Three changes made after that review were reviewed the same way: the staging
buffer kept after a commit, the slice stage moves that R13 led to, and the
reset timing at the ports. The configuration write against running lookups,
positions above 159, late change 1 with the moved syndrome, the read-cycle
budget, ECC_INJECT on repeated commits, profile ordering, resets of two or
more edges and the ring reset's port timing were found sound. R20 to R22 came
from working resets of one domain alone through the plan's handshake and reset
rules.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - An entry commit whose third word leaves the broadcast register at edge
       k, with rst_n first sampled low at k - 2. The acknowledge rose at k + 1
       and fell at k + 2, the ring side caught it and answered ok, but the
       slices took the reset at k + 3 and cancelled the bucket write due at
       k + 4. Software repeats only commits not answered ok, so the entry was
       lost.
     - serious
     - The acknowledge waits until the slices' write edge, so a reset that
       cancels the write also cancels the acknowledge.
     - Bench: entry_reset, an entry commit swept against the reset edge, an
       ok response must mean the new entry is seen
   * - R15
     - rst_n sampled low at one edge only. The partitions saw one cycle of
       reset, and a lookup held in the top's broadcast register entered the
       slices the cycle after and was searched with cleared configuration,
       with res_valid set.
     - moderate
     - The top's pipeline reset is held for at least four cycles.
     - Bench: clk_reset, a one-edge reset under full traffic, no result may
       leave in the reset window
   * - R16
     - With the staging buffer kept after every commit, the fill mask stayed
       full after the first entry commit. A profile staged without its word 7
       took that word from the earlier entry, bit 224 (late change 2's flag)
       included, and was accepted without error.
     - moderate
     - An accepted commit clears the fill mask again, unless COMMIT bit 16
       (keep) is set for a repeated commit of one staged item.
     - Bench: registers, a commit with a missing word after an accepted one
       is refused, and keep commits one entry to several rows
   * - R17
     - A clk reset inside a ring reset. The ring reset held CLK_RESET_SEEN at
       0 until after the clk domain's stretched reset state had cleared, so
       STATUS read 0 while every slice configuration was cleared.
     - moderate
     - A ring reset sets CLK_RESET_SEEN.
     - Bench: ring_reset, a clk reset inside a ring reset reads
       CLK_RESET_SEEN as 1
   * - R18
     - The reset timing table gave 32 clk cycles for CLK_IN_RESET to clear,
       counted from the synchronizer, while the count starts at the pipeline
       reset, two edges later. The specification read the slice's -6.4 ps
       placed slack as met.
     - note
     - Both texts corrected.
     - Documents
   * - R19
     - The plan keeps the spine free of top rows from the west pair's east end
       to the east edge. The east pair's rst_n, scan and clk pins sit mid-edge
       in that section (x = 378 to 384 um), so their repeaters were placed in
       the north band and the east strip, and the reset path to u_slice2
       missed by 303 ps at placement.
     - moderate
     - Top rows and straps return in the spine from x = 338.9 um, just past
       the east pair's last bus pin. The busiest cut of that row band holds
       133 wires on 327 tracks.
     - Run: atcam_top_placement (global route, spine cross-sections)
   * - R20
     - A commit waits with its request high, and rst_n is low for three clk
       cycles between two ring_clk edges. The plan gave no minimum reset
       width, so the ring side could miss the reset and keep the request up
       while the clk side waited to see it low. Both sides waited for good
       and every later command got busy.
     - serious
     - The clk side reports its reset as CLK_IN_RESET for 32 clk cycles
       after it ends, so the node sees a reset of any width, drops the
       request and answers the commit with an error.
     - Bench: clk_reset, a three-cycle reset at six shifts against ring_clk
       with a commit waiting under full traffic, then a request that must be
       taken
   * - R21
     - Commit A waits under full traffic and ring_rst_n pulses. The node
       forgot A while the clk side still held it. Staging write B then raised
       the request, and A's completion in the next traffic gap answered B
       as ok although B was never stored. Returning the clk side to idle when
       the request fell instead let B change A's words while they were sent.
     - serious
     - The clk side finishes a command whose request fell without
       acknowledging it, and takes the next request only then. The node
       raises no request until the acknowledge is low.
     - Bench: ring_reset, an entry commit across a ring reset under full
       traffic, then a staging write that must wait for it, answer ok and
       be kept for the next commit
   * - R22
     - rst_n pulsed alone under traffic with every table loaded. The slice
       configuration was reset to zero while the tables survived, so every
       slice key became key byte 0 repeated and lookups returned wrong hits
       and misses with error clear. The configuration is write-only and
       CLK_RESET_SEEN asked only for queued writes, so software could not
       tell.
     - serious
     - The slice configuration registers have no reset and survive rst_n as
       the tables do. Software writes them after power-up only.
     - Bench: clk_reset, every lookup across 32 clk resets under traffic
       checked against the tables as loaded, with no configuration written
       again
   * - R23
     - The neighbors capture 500 ps after the clock pin, and ring_clk serves
       only a small group of flops. With about 150 ps of insertion and 70 ps
       to the port, ring_out_* changes at about 220 ps, before the next node
       captures the previous beat, and a minimum output delay of 0 against
       the pin would pass it. res_* has the same exposure with less margin.
     - serious
     - The func SDC sets the minimum output delay of res_* and ring_out_* to
       minus the neighbor's edge: 500 ps at SS and the top's own mean
       register arrival at FF. The top's tree pads ring_clk to the common
       leaf target, and a hold pass at SS alone repairs output hold against
       that edge.
     - Run: atcam_top_route, sign-off items output_hold/func/SS and FF on
       res_* and ring_out_*
   * - R24
     - The IR limit is shared as 1% in a partition and 2% in the top mesh,
       which carries the current of every partition, yet the plan gave no
       partition power to the top's run. Loaded with its own cells alone the
       top mesh would pass while the real drop exceeded 3%.
     - serious
     - The top's IR run draws each partition instance's power from that
       partition's own sign-off run (sustained workload, SRAMs included), at
       its M6 supply pins, and the run fails when a partition has no run.
       The sign-off command draws that power at one node of each pin, at the
       instance's centre, so the project's own check spreads it over the pins.
     - Run: atcam_top_route, sign-off item ir and ``make ir-partitions``

Review of the late changes
--------------------------

The plan of both late changes (nets, stage, new flops with their clock leaves
and chains, and the slack that each spends) was reviewed the same way, against
the requirements and the plan alone, with timing read on the rebuilt revision
A databases. For the slice change, a descriptor with valid clear, errors on
alternate cycles, reset, writes in flight, scan mode and the path of res_error
itself were found sound, and so was its netlist edit (+321 ps at SS into the
result register). For the key builder change, the alignment through edges 0 to
2 under back-to-back alternating profiles, idle cycles and a reset, the read of
bit 224 against profile writes, scan mode and the write path of bit 224 were
found sound, as were the chain lengths (at most 512 of 1,000), the cell counts
and the renamed registers in equivalence.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - lfv_sideband is unread in revision A, so the key builder's view has no
       hold check on that pin and the top's hold repair padded the other 519
       vector inputs but not this one. In revision B the pin reaches a flop
       with the same FF hold need, and the plan left the top untouched.
     - serious
     - The top's revision B runs the ECO stage's hold passes (FF, then SS)
       with the revision B views, and may add buffers within the 300-cell
       bound.
     - Run: atcam_top_revb sign-off, hold at FF; flat timing over the
       revision B hierarchy
   * - R26
     - The plan added no hold cells for the new flops. Before repair the key
       builder's FF hold was -28.3 ps on 3,018 endpoints, mostly vector input
       registers, and every lfv_data path to its register still carries two
       to four hold buffers. The sideband stages are in the same class.
     - moderate
     - Each script is followed by the ECO stage's hold passes, one corner
       each, which move only new cells, and their buffers count against the
       300-cell bound.
     - Run: key_builder_revb sign-off, hold at FF in func and shift modes
   * - R27
     - SDFH has only QN. A new flop fed from another's QN holds the inverse of
       its RTL register, which fails equivalence register by register, and a
       keep term taken as NAND2 of two QN nets computes sideband or bit 224,
       zeroing the L4 bytes of every first fragment.
     - moderate
     - An inverter gives each new flop's true value to the logic after it.
     - Run: key_builder_revb equivalence; bench on the netlist, all four
       combinations of sideband and bit 224
   * - R28
     - A row with entry 0 written and entry 1 never written. An unwritten
       word decodes as uncorrectable by design, so revision A returns entry
       0's hit with error set, and revision B returns a miss for every key
       that reaches the row, the normal state of a table being filled.
     - moderate
     - The interface requires every entry of every row that a valid
       descriptor can reach to be written, with valid 0 where unused, before
       lookups reach it. The specification states revision B's result.
     - Bench: revb_ecc, half-written rows (16 lookups, miss with error on
       revision B); model self-test for revision A's flagged hit
   * - R29
     - The keep term of the key builder change drove 32 AND gates across a
       42 x 25 um box, and a small NAND2 there slews past the limit at SS. An
       AND2 on the 32 crossbar paths costs 35 to 43 ps at SS, not 15 to 20,
       against +65 ps of slack.
     - note
     - The change clears the enables of key bytes 28 to 31 (profile bits 202,
       209, 216 and 223) at the profile register's inputs, behind the profile
       memory's read: two flops and five gates instead of four flops and 33.
     - Run: key_builder_revb, slack into the four enable bits before and
       after the script
   * - R30
     - Routing a changed net again rips its whole wire, so a new flop on a
       clock leaf reroutes that leaf, and a free legalization moved cells
       by up to 3.3 um, with no count of moved cells against the 1% bound.
     - note
     - Every base cell is locked while new cells are legalized, within
       20 um. [frozen] keeps ports, pins, pin order, outline and the clock
       tree, with the new flops listed as its only new sinks, and goals
       bound cells added and resized (300) and cells moved (1%).
     - Run: each revision B sign-off, items frozen and goals
   * - R31
     - The base bench writes bit 224 in profiles 22 and 63 to check that
       revision A ignores reserved bits. A configuration that works on
       revision A this way zeroes L4 bytes on revision B once the parser
       drives the sideband.
     - note
     - The interface requires reserved bits to be written 0 unless the
       revision B rule is wanted, and lfv_sideband to be 0 except on a
       non-first fragment.
     - The interface rule; the reserved-bit runs of both benches
   * - R32
     - The top grid of release 1.2 was sized for one slice's current at its
       centre, and its derivation totalled only the M6 term. Sign-off draws
       every partition at once: a model of the grid rose 0.3 to 1.0 mV at a
       slice's node when the other three slices drew too (12.06 to
       12.67 mV, 13.18 to 14.65 mV), before the key builder and the top.
     - moderate
     - The grid is judged on the whole die with every partition, the key
       builder and the top's cells drawing, and the specification lists each
       part of the worst node's drop and the margin (10.9 mV, 3.1 mV under
       14 mV).
     - Run: atcam_top_grid; the ir item of the top's sign-off
   * - R33
     - VDD and VSS pads share columns, and the plan did not fix where the
       straps sit under a pad. With the VDD straps at the pad's centre
       +-3.6 um, the VSS straps fall at 0 and +-7.2 um, and a 2.0 um strap at
       7.2 um reaches 8.2 um, past the 8.0 um half pad. Such a pad covers one
       strap of its rail, and the model read 13.64 to 14.65 mV.
     - moderate
     - Each pad is centred between a VSS strap and the VDD strap 3.6 um east
       of it, so each rail has straps at 1.8 and 5.4 um from the centre with
       0.6 um to spare. bumps.py stops when a pad covers fewer than two
       straps of its rail; it did with a 12 um pad.
     - The feed points in signoff/atcam_top.common.toml, written by
       bumps.py
   * - R34
     - The plan did not state the bump array's origin, and in the model the
       worst slice's drop moved from 9.7 to 12.7 mV with where the pad
       columns fall against the slices' centre lines.
     - note
     - The origin is stated (first column at x = 27.4 um, first row at
       y = 21.6 um, as in release 1.1) and the drop is quoted for it. The
       array is not moved to favour the slices' centres, since the sign-off
       model's single node at a centre is not where the current really
       enters.
     - Run: atcam_top_grid

Review of the release 1.2 clock plan
------------------------------------

The clock plan of release 1.2 (gathering about two centres within a 30 um
reach, leaf balance on a global route, the top's trunk turned under the key
builder, two pad sizes and the trim) was reviewed against the requirements
and the Clock tree section alone. The insertion and skew budgets (550 ps of
595, 20 + 40 + 20 ps), the port budget arithmetic, the reach against the
farthest leaf, the pad rounds approaching each target from below, the key
builder's tap against a feed from the midpoint, and the gate copies (each
copy takes the clock, enable and test enable of its gate) were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R35
     - The section quoted the compact die's top (slice pins at 318.3 ps, a
       480 ps leaf target) beside the gathered slice (mean 230.8 ps). Taken
       together they put the slice's latest register at 574.5 ps and pin
       plus mean 29 ps over the 520 ps that the target allows, which no
       build of release 1.2 has shown, since each pin's target follows its
       partition's measured mean.
     - serious
     - The figures of release 1.2 come from one build of every level. The
       skew check reads the latest sink and each partition's window about
       its mean from the extracted levels, at SS and FF.
     - ``make clock-skew`` in run signoff_release_1_2
   * - R36
     - Wire delay keeps its value at FF while a BUFx2 keeps 60% of its SS
       delay, so legs padded at SS alone drift apart at FF. Release 1.1 read
       119.3 ps of skew at FF on the compact die, and the plan let it pass
       as a figure reported only.
     - serious
     - The 100 ps limit holds at FF too: the skew check judges FF and
       writes a pending row on a miss. The top's pads other than the pairs
       are chosen on the larger error over SS and FF. Inside a partition
       every leaf is within 30 um of its spreading buffer, so the legs
       differ little in wire.
     - ``make clock-skew``, keys atcam_top-clock-skew and
       atcam_top-clock-skew-ff
   * - R37
     - A 39.6 ps spread inside the 40 ps window read -16.5 to +23.1 ps about
       the mean, and would read +-19.8 ps about its midrange.
     - moderate
     - No change. The top balances the partitions' means, so the window is
       read about the mean, as the 20 + 40 + 20 ps derivation needs.
     - The windows reported by ``make clock-skew``
   * - R38
     - Leaves are padded in whole BUFx2 steps and land within 8 ps of their
       aim, so a bucket SRAM leaf (12 ps earlier) can end 4 ps after the
       leaf that drives its address, or 28 ps before it, costing the
       address path at edge 8 that much setup.
     - moderate
     - No change. SRAM hold at FF and the address setup at SS are timed by
       sign-off with the built tree; both passed on the gathered slice.
     - The slice's sign-off, timing items at SS and FF
   * - R39
     - A new flop of a late change must join an existing leaf under a gate
       of a compatible enable, and a leaf built to its 32 pins has no room.
     - moderate
     - No change. Only the key builder's late change adds flops (two), and
       each takes the clock leaf of the data register beside it, of the same
       gate. [frozen] checks that the tree is otherwise kept, and the
       revision B sign-off times the leaf's new load.
     - Revision B sign-off, item frozen
   * - R40
     - The key builder's pin stood +10.7 ps at SS and +3.1 ps at FF of its
       target. Swapping one BUFx24 pad for a BUFx2 would read +5.2 and
       -2.1 ps.
     - note
     - Not changed in release 1.2. The trim chooses on the placement
       estimate, and the 7.9 ps by which the branch extracts later is not
       fed back. The offset is listed open.
     - The top's clock report in run signoff_release_1_2
   * - R41
     - ring_clk is padded to the clk leaf target at SS alone. At FF its
       chain of BUFx2 keeps about 60% of its delay and ring_out_* hold is
       timed against the neighbours' clock. The section also called the
       trunk double width, while it is drawn at minimum width.
     - note
     - ring_out_* hold at FF is timed by sign-off in func and shift modes.
       The trunk's width is stated as drawn.
     - The top's sign-off, hold at FF

Review of the release 1.3 plan
------------------------------

The plan of release 1.3 (spare sites in every level, placed after global
placement, and revision C made on revision B's key builder by reconnecting
spares) was reviewed twice against the requirements and the plan alone. R42
to R45 came from the plan's own first review, R46 to R52 from a second
review of the fixed plan. The cell names and sizes, the spare flop's
behaviour with D tied (QN is 1 from the first edge, one more chain bit in
shift mode), the bit positions of revision C (enable bit 195, key byte 27 at
key[223:216], bit 225 unread in revision B), the alignment of the profile ID
with its own lookup through back-to-back lookups, idle cycles, profile
writes and a reset, one gate per bit in every flop polarity, and the grid
spacing of both partitions were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R42
     - The first revision C set res_pointer to 0xFFFF on a miss. The action
       stage already receives res_hit, and revisions A and B define pointer
       0 on a miss, so every miss changed at the ports for no user that the
       interface did not already serve.
     - serious
     - Revision C became a key builder change with a function of its own:
       profile bit 225 puts the profile ID in key byte 27, so that profiles
       can share a table, and every existing configuration is unchanged.
     - Bench: revc cases, bit 225 set and clear under one shared table, and
       lookups with bit 225 clear against revision B's model
   * - R43
     - Spares in the base read as breaking the netlist freeze, and revision
       B's 300-cell and 1% limits would count cells that its script did not
       add.
     - moderate
     - No change. The freeze is of the RTL and its function, the base layout
       was rebuilt in releases 1.1 and 1.2 as well, and a spare is a cell
       that nothing reads. Revision B's limits count its own script's
       cells, since its [frozen] start is the base that holds the spares.
     - Equivalence and frozen items of every level of revisions A and B in
       run spare_cells
   * - R44
     - A spare count sized from revision B's 14 key builder cells falls
       short of the designed 4 flops and 33 gates.
     - low
     - Each late change counts at the larger of its sign-off count and its
       designed size (specification, Spare cells).
     - The layout check's count by kind, in run spare_cells
   * - R45
     - A spare flop with every input tied breaks its chain, and with its
       clock tied it leaves the tree.
     - low
     - Only combinational spares have every input tied. A spare flop keeps
       its clock, scan enable, scan input and output, and only D is tied.
     - The scan shift simulation through every chain, and the layout
       check's spare flop pins, in run spare_cells
   * - R46
     - Release 1.3 rebuilds placement, tree and routing of revisions A and
       B, so no base layer matches release 1.2. A chip made on release
       1.2's base cannot take revision C in metal alone.
     - serious
     - Release 1.3 replaces release 1.2 as the base for tape-out, and the
       metal-only claim is made against release 1.3's base layers
       (specification, Spare cells).
     - Revision C's [frozen] base_layers item, against revision B of
       release 1.3
   * - R47
     - "M2 to M4 as far as possible" leaves the changed layers open, and
       every reconnection reaches an M1 pin through V1. A route that spills
       onto M5 near the profile memory's pins changes M5 and V4, and the
       [frozen] layer list would be written after the fact.
     - moderate
     - The change is routed on M2 to M4 only, and the layers that it leaves
       alone are held in [frozen] layers, so that sign-off fails on a
       spill. The run record lists the masks that would be remade.
     - Run key_builder_revc, item frozen
   * - R48
     - The new registers sit on spare instances whose names are not the
       RTL's, and one group may hold the inverse of its RTL register.
       Renaming the instances would count as cells removed and added.
     - moderate
     - The instances keep their names. Equivalence matches renamed and
       inverted registers by their next-state functions.
     - Run key_builder_revc, item equivalence
   * - R49
     - The spare flops are clocked from ungated leaves between gated
       registers. Skew between the leaves of either sign eats the hold
       margin, and 12 to 18 paths may need a delay cell, against 6
       budgeted.
     - low
     - Spare flops stay on the free-running clk, since a spare flop on a
       gated leaf is left undecided by equivalence (run spare_cells), but
       on leaves of their own that the leaf balance pads into the window of
       every other register, so that the skew to the gated registers beside
       them is that of any two leaves. The count still budgets up to 18
       delay cells, and every site holds a delay cell and a buffer, 40 of
       each in the key builder.
     - Run key_builder_revc, hold at FF and SS
   * - R50
     - The top's write staging had 4 sites (32 gates, 4 flops) against one
       change of the key builder's designed size (33 gates).
     - low
     - Write staging gets 6 sites, and the grid 16 in place of 12.
     - The layout check's count by kind at the top
   * - R51
     - The top's south-west region is not a strip, so spacing measured
       along the strips is undefined there, and 12 grid sites left no
       margin.
     - low
     - Spacing is the Manhattan distance from any logic cell to the
       nearest spare of each kind, at most 40 um at the top, with 16 grid
       sites.
     - The layout check's spacing at the top
   * - R52
     - A revision C that skips the first profile delay passes any case in
       which consecutive lookups share a profile. Reset cases and the
       interface specification were not named.
     - low
     - The revc cases send back-to-back lookups with different IDs and
       opposite bit 225, and doc/interface.rst defines bit 225.
     - Bench: revc cases, and revision C's mutants
