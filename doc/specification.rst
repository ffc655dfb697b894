Key partitioner specification
=============================

The key partitioner is the algorithmic-TCAM stage of a router forwarding
engine. It takes one lookup field vector per clk cycle from the parser, builds
a 256-bit key from it under one of 64 profiles and searches four independent
tables with that key. Each table answers with valid, hit, a 9-bit rule index, a
16-bit pointer and an error flag. Tables and configuration are written over a
daisy-chained register ring on its own clock, and writes use cycles that carry
no lookup. The router carries 16 of these blocks, four per pipe.

The block is built in ASAP7 for 1.125 GHz (888.9 ps). Ports, field formats,
the SEC-DED code, ring packets, registers, write ordering and reset behavior
are defined in the interface specification, and we do not repeat them here.
Port budgets and timing exceptions of the partitions are in the constraints
note.

Levels
------

We harden two partitions and assemble them at the top. The level names are
also the module names and the names used by the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Cells (estimate)
     - SRAM macros
   * - key_builder
     - u_key_builder
     - 22,000
     - 1 x fakeram7_64x256 (profile table)
   * - lookup_slice
     - u_slice0 to u_slice3
     - 22,000 each
     - 2 x fakeram7_128x64 (descriptors), 6 x fakeram_256x128 (bucket rows)
   * - atcam_top
     - one
     - 10,000 of its own
     - none

The key builder reads the profile entry named by the lookup's profile ID and
uses it to steer a byte crossbar, which places up to 32 of the vector's 64
bytes into the key. Each slice picks 20 of the 32 key bytes as a 160-bit slice
key, gathers seven configured bits of it to read one of 128 partition
descriptors, then gathers up to eight bits that the descriptor names, adds the
descriptor's base and reads one of 256 bucket rows. The row holds ternary
entries that are compared with the slice key, and the lowest matching entry
wins. The top broadcasts the key to the four slices, stages and encodes
writes, holds the ring node and registers the results at the east edge.

The sizing parameter is ENTRIES_PER_ROW. An entry occupies one codeword in each
of three bucket macros, so 1, 2 and 3 entries per row need 3, 6 and 9 bucket
macros per slice, or 21, 33 and 45 macros in the block. We plan on 2, which
gives the 33 macros and about 120,000 cells of the block as placed. Values 1
and 3 remain legal and are chosen only from the first synthesis counts.

Lookup pipeline
---------------

Edges are counted from the clk edge that captures the vector in the key
builder's input register. A lookup takes 12 cycles against the forwarding
pipeline's budget of 16, and the latency is constant.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Register at the edge
     - Work in the cycle before it
   * - 0
     - key_builder
     - input register (vector, profile ID, valid)
     - top port buffers
   * - 1
     - key_builder
     - first vector delay, profile memory latches the profile ID
     - profile ID to the profile memory
   * - 2
     - key_builder
     - second vector delay, profile register (224 of 256 bits used)
     - profile memory read, 218 ps plus 10% derate
   * - 3
     - key_builder
     - key register (256)
     - byte crossbar, 32 outputs each choosing 1 of 64 bytes
   * - 4
     - atcam_top
     - broadcast register
     - key bus to the spine mouth, pending write word merged into an idle slot
   * - 5
     - lookup_slice
     - key register (256)
     - broadcast along the spine
   * - 6
     - lookup_slice
     - slice key (160), descriptor memories latch the 7-bit index
     - byte select 20 of 32, seven index bits gathered straight from the
       256-bit key
   * - 7
     - lookup_slice
     - descriptor register (57 bits: base, valid, and for each gathered bit
       an aligned group of four key bits with its 2-bit select)
     - descriptor memory read, row-offset gather narrowed to four bits each
   * - 8
     - lookup_slice
     - bucket memories latch the row address
     - gather of up to eight bits, 8-bit add of the base
   * - 9
     - lookup_slice
     - row registers beside each bucket memory: 120 data bits, the 7-bit
       syndrome and the parity
     - bucket memory read, syndrome and parity trees
   * - 10
     - lookup_slice
     - per codeword: partial match, corrected pointer and index bits, error
       flags
     - syndrome decode and correction, masked compare
   * - 11
     - lookup_slice
     - result register
     - partial matches combined, lower entry wins, row error
   * - 12
     - atcam_top
     - output register at the east edge
     - spine to the east strip

The vector and its valid bit are registered at both edge 1 and edge 2, so a
vector always meets its own profile entry at the crossbar, even when lookups
with different profiles arrive back to back. The slice key rides along with
each slice stage.

The four spare cycles are kept for timing and are spent only on a long path
found in placed timing. By gate count the decode and compare stage (edge 9 to
10) came to 780 to 900 ps at SS in RVT. We moved the syndrome and parity trees
into the bucket read cycle instead of spending a stage, since the memory's
clock-to-output leaves about 500 ps of that cycle unused. Two other moves keep
the front end within the cycle: the seven index positions are resolved through
their byte selects when the configuration is written (the slice keeps 163
configuration bits for the 156 that are written), and each of the descriptor's
eight gather positions is narrowed to an aligned group of four key bits as the
descriptor is read, with the last 4:1 select after the register. With
these, placed timing at SS missed the period by 6.4 ps with ideal clocks, well
within the 44 ps allowed before the clock tree, and no spare stage was spent
(run lookup_slice_first_placement). If one is spent
later, the latency in the interface specification is updated with it.

Stored formats
--------------

The bit layouts of the profile entry, slice configuration, descriptor, entry
and codeword are in the interface specification (Table formats, SEC-DED code).
The choices behind them are as follows.

- Each 120-bit group is stored as one (128,120) extended Hamming codeword, so
  seven check bits and an overall parity bit fill the bucket macro's 128-bit
  word with no spare column.
- Value and mask bits are stored in pairs, 60 pairs of consecutive slice key
  bits to a codeword. A codeword can then be decoded and compared against 60
  key bits in the channel beside its own macro. Only a partial match, error
  flags and, from the third codeword, the pointer, rule index and valid bit
  leave that channel, which keeps the 768-bit row out of the slice's global
  routing.
- An entry is 346 bits (160 pairs, a 16-bit pointer, a 9-bit rule index and a
  valid bit). Entry e occupies bucket macros 3e to 3e + 2, and its third
  codeword holds the last 40 pairs, the pointer, the index and the valid bit,
  with 14 bits spare.
- The rule index is stored, not derived from the row. A rule whose gathered
  bits are don't-care is replicated in several buckets and must report one
  index, and three entries per row would give 768 entries against 512 codes.
- The check bits at positions 1 and 2 are inverted at encode and decode. An
  all-zero or all-one word (an unwritten or stuck row, or a gate simulation
  that starts from all ones) then gives syndrome 3 with even parity and is
  reported as uncorrectable rather than as a clean entry with valid set.

An uncorrectable codeword anywhere in the row sets error, and in the base
design the hit computed from the data stands beside it (flagged hit). A
correctable error is corrected and not reported. A descriptor or an entry with
its valid bit clear never hits.

Writes
------

The top stages a whole row entry, descriptor, slice configuration or profile
entry in clk-domain registers, encodes each 120-bit group of an entry into a
codeword with one shared encoder, and queues write words. A write word takes
the broadcast slot at edge 4 in any cycle in which the key builder presents no
valid key, and carries the table, the target, the address and up to 240 data
bits on bus_data. The words of an entry are sent at least two cycles apart,
since each codeword is encoded in the cycle after the previous word was sent,
so an entry needs three idle cycles that are not adjacent. Each slice
performs the write at the stage where a lookup in the same slot would use
that memory, so a lookup ahead of the write sees the old contents and one
behind it sees the new. Under continuous traffic writes wait.

Every update that a lookup can see is atomic.

- A slice configuration (156 bits) and a descriptor (128 bits) each travel in
  one word.
- An entry spans three codewords. Each slice keeps a 256-bit holding register,
  the first two words load it and write no macro, and the third word writes
  all three macros of the entry in its own slot. A clk reset clears the holding
  register, so an interrupted entry write leaves the old entry intact.
- A profile entry goes to the key builder over its cfg port with all 256 bits,
  the 32 reserved ones included, and is written in the first cycle without a
  valid vector at the profile memory. The key builder answers with cfg_done,
  and the top sends no later write word until then. Profile writes therefore
  take effect in the order software issued them relative to slice writes.

The ring node sits in atcam_top on ring_clk. Packets for other nodes are
forwarded with a fixed delay. A command for the clk domain crosses through a
request and acknowledge handshake with two-flop synchronizers behind a wrapper,
and the command word is held stable while the request is outstanding. The
handshake rules that keep a reset of either side alone safe are:

- the clk domain's reset state is held for 32 clk cycles after the reset and
  synchronized into ring_clk, so even a reset between two ring_clk edges is
  seen. While it is set the node raises no request, answers clk-domain
  commands with an error and sets a sticky status bit (CLK_RESET_SEEN);
- after its reset, the clk side accepts a request only once it has seen the
  request low, so a command is never taken twice;
- a command that arrives while a request is outstanding gets a busy response;
- the staging registers keep a fill mask, and a commit with a missing word is
  refused with an error;
- a commit is answered once its last write word has been performed, or with an
  error if a clk reset comes first;
- a command whose request falls while the clk side performs it, as after a
  ring reset, is finished but not acknowledged, and a request raised after the
  ring reset is taken only when that command is finished.

Tables and slice configuration are write-only. Only the top's own registers
can be read.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func mode
     - shift mode
   * - clk
     - clk
     - 888.9 ps (1.125 GHz)
     - 10 ns
   * - ring_clk
     - ring_clk
     - 5 ns (200 MHz), asynchronous to clk
     - 10 ns

In func mode scan_en is held at 0 by case analysis, and in shift mode it is 1.
Uncertainty is 27 ps for setup and 8 ps for hold in both modes. Setup is signed
off at SS (0.63 V, 100 C), and hold at SS and FF.

rst_n belongs to clk and ring_rst_n to ring_clk. Each enters a two-stage reset
synchronizer behind a wrapper, and all other registers use the synchronized
reset synchronously, because the ASAP7 scan flops have no asynchronous reset.
The top pipelines the clk reset into each partition so that no reset net
crosses the die in one cycle. While a domain is in reset its input port
accepts nothing, and a reset of one domain leaves the other running. SRAM
contents survive every reset, and so does the slice configuration, whose
registers have no reset. A clk reset alone therefore leaves lookups as they
were, and software writes the configuration only after power-up. What each
reset clears and how a request caught by it ends are given in the interface
specification, Resets.

Every pipeline stage and configuration group is clock gated in the RTL through
a wrapper around ICGx*_ASAP7_75t_R, enabled by that stage's valid or write. The
gate's SE pin is driven by scan_en.

Floorplan
---------

Outline estimates
~~~~~~~~~~~~~~~~~

The outlines below are derived from the estimated cell counts, the starting
utilizations (slice 46%, key builder 50%) and an assumed average cell area. They are estimates, to be replaced from the first synthesis
counts (see Measured at first synthesis).

We take an average of 0.135 um2 per cell. A scan flop (SDFHx1) is 1.35 x 0.27
= 0.36 um2, and the x1 two-input gates, AO22 and XOR2 cells that make up most
of the logic are 0.09 to 0.18 um2, about 0.11 um2 on average. With one cell in
ten a flop, that gives 0.1 x 0.36 + 0.9 x 0.11 = 0.135 um2.

Utilization is standard-cell area over the placeable area, which is the core
less the macros and their halos. Rows are cut 2 um around each macro on the
sides that face rows, and that ring is counted with the macro.

.. list-table::
   :header-rows: 1

   * - Item
     - lookup_slice
     - key_builder
   * - Cell area
     - 22,000 x 0.135 = 2,970 um2
     - 22,000 x 0.135 = 2,970 um2
   * - Placeable area at the starting utilization
     - 2,970 / 0.46 = 6,457 um2
     - 2,970 / 0.50 = 5,940 um2
   * - Macros
     - 6 x 1,404.5 + 2 x 361.2 = 9,149 um2
     - 1,556.1 um2
   * - Halos (pin side and one end)
     - 6 x 205.4 + 2 x 80.6 = 1,394 um2
     - 164 um2
   * - Outline area
     - 17,000 um2
     - 7,660 um2
   * - Outline
     - 167 x 102 um
     - 60 x 128 um
   * - Utilization at that outline
     - 45.8%
     - 49.8%

The slice height follows from the bucket macro (16.72 x 84.0 um). The macros are
flush with the slice edge away from the spine, and the band of rows between
them and the spine edge must be at least 14 um, since narrower rows get no
taps. That sets a floor of 84 + 2 + 14 = 100 um. Along the slice, the six
bucket macros and the descriptor column take 7 x 16.72 = 117.0 um and their
halos 14 um, which leaves 36 um of a 167 um slice for the three shared
channels and the key logic at the west end.

The key builder's width is set by its south edge, which carries 532 pins and
needs 51.1 um of it (Pins, below). We take 60 um, and the area then gives a
height of 7,660 / 60 = 128 um. The profile macro (33.25 x 46.8 um) sits in
the north-east corner, away from both pin edges, with a 24.8 um band of rows
to its west.

The die height is two slices and the spine, 2 x 102 + 12 = 216 um, and the
width is the sum of the columns:

.. list-table::
   :header-rows: 1

   * - Column, west to east
     - Width (um)
   * - top strip for the vector port buffers
     - 5
   * - u_key_builder, above the top's SW region
     - 60
   * - top channel joining the SW region to the spine mouth
     - 12
   * - u_slice0 (MX) over u_slice1 (R0)
     - 167
   * - channel between the pairs
     - 12
   * - u_slice2 (MX) over u_slice3 (R0)
     - 167
   * - top strip for the output registers
     - 9
   * - die
     - 432

This gives a 432 x 216 um die, exactly 2:1. The slice height of 102 um is the
value at which a 17,000 um2 slice closes the 2:1 outline with these columns,
and it leaves a 16 um band of rows along the spine edge. Both channels are at
the 12 um limit.

.. code-block:: text

   y=216 +----+--------+--+----------------+--+----------------+--+
         |west|        |  | u_slice0  MX   |  | u_slice2  MX   |  |
         |    | u_key_ |  |   pins down    |  |   pins down    |  |
   y=114 |    | builder|  +================+==+================+ e|
         |    |        |  |  spine: bus, results, clock trunk  | a|
   y=102 |    |        |  +================+==+================+ s|
    y=88 +----+--------+  | u_slice1  R0   |  | u_slice3  R0   | t|
         |  top SW region |   pins up      |  |   pins up      |  |
     y=0 +-clk-ring-scan--+----------------+--+----------------+--+
         x=0  5       65  77              244 256             423 432
         west edge: lfv_*                          east edge: res_*

The top holds the SW region (the ring node, the crossing, write staging, the
encoder and the reset synchronizers), the 5 um west strip with the vector port
buffers, the channel beside the key builder with the broadcast register and
write merge at the spine mouth, and the east strip with the output registers.
These regions have about 10,900 um2 of rows for 1,350 um2 of the top's own
cells, since the outline is set by the partitions. The top has no rows under
the slices, so every south-edge port is placed along the SW region.

Measured at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first syntheses at full size (SS library, LVT first, flops mapped to
DFFHQN before scan replacement) gave the figures below. Outlines come from the
level's outline script with the starting utilization, measured at floorplan
as standard-cell area over the rows (runs lookup_slice_first_placement and
key_builder_first_placement).

.. list-table::
   :header-rows: 1

   * - Figure
     - key_builder
     - lookup_slice
   * - Cells
     - 31,003
     - 24,098
   * - Cells without buffers and ties
     - 26,308
     - 21,218
   * - Standard-cell area
     - 3,305 um2
     - 2,806 um2
   * - Flops, clock gates
     - 2,029, 4
     - 2,247, 22
   * - Outline
     - 65.232 x 138.240 um
     - 191.808 x 92.880 um
   * - Utilization at floorplan
     - 50.3%
     - 45.3%

We set ENTRIES_PER_ROW from the slice counts at each value, with the key
builder at 31,003 cells and the top at about 3,000 of its own:

.. list-table::
   :header-rows: 1

   * - ENTRIES_PER_ROW
     - Slice cells
     - Block cells
     - Macros
   * - 1
     - 21,562
     - 120,300
     - 21
   * - 2
     - 24,098
     - 130,400
     - 33
   * - 3
     - 26,578
     - 140,300
     - 45

We keep 2. It gives the 33 macros of the requirements exactly, with the cell
count 9% over the stated 120,000, while 1 meets the cell count but leaves 12
of the 33 macros out. Most of the excess is in the key builder, 41% over its
planned 22,000 cells, mostly in its 256 one-of-64 byte selects. The slice is
10% over its plan. Nothing was added or removed to move these counts.

We corrected the planned sizes from the netlists of the frozen RTL, which
were synthesized again as flow variant sizes and are cell for cell the same
as the base netlists. Each combinational cell is charged to the registers or
macro pins that its output reaches. A cell that reaches several bits of one
select, such as a buffer on a select line, is counted as fan-out.

Nearly all the logic is in wide selects. Synthesis builds each one-of-N
select separately from NAND2, OA211, AO21, OR3 and OR4 cells, at 1.4 to 1.5
cells per input and with no decode shared between bit planes, and then
buffers the select and data lines that drive many selects.

.. list-table:: key_builder, 31,003 cells
   :header-rows: 1

   * - Part
     - Cells
     - Per unit
   * - Byte crossbar, 256 one-of-64 selects (32 key bytes x 8 bit planes)
     - 22,229
     - 86.8 per select
   * - Select fan-out, each key byte's select and enable to its eight planes
     - 3,392
     - 106 per key byte
   * - Vector fan-out, each vector bit to the 32 selects of its plane
     - 2,035
     - 4.0 per vector bit
   * - Flops (input, two vector delays, profile, key, control) and clock gates
     - 2,033
     - 2,029 flops, 4 gates
   * - Inverters after the QN-only flops, between the vector delays and at
       the key port
     - 1,279
     -
   * - Profile write, valid bits and other ports
     - 35
     -

The planned 22,000 cells is about what the 256 selects take alone. With
their fan-out and the flops, the key builder's planned size is 31,000 cells.

.. list-table:: lookup_slice, 23,890 cells
   :header-rows: 1

   * - Part
     - Cells
     - Per unit
   * - Byte select, 160 one-of-32 selects with their fan-out
     - 9,802
     - 61 per select (49 without fan-out)
   * - Descriptor index gather, seven one-of-256 selects on the bus word
     - 3,123
     - 446 per index bit
   * - Row offset gather, 32 one-of-40 selects on the descriptor read
     - 2,312
     - 72 per select
   * - Index positions resolved through the byte selects at a write
     - 1,145
     -
   * - SEC-DED syndrome, parity, decode and correction
     - 3,286
     - 548 per codeword
   * - Masked compare, pointer and rule index
     - 688
     - 115 per codeword
   * - Flops and clock gates
     - 2,269
     - 2,247 flops, 22 gates
   * - Key pipeline, holding register, row address, result and control
     - 1,265
     -

The selects and gathers take 16,382 cells (69%), and decode and compare
3,974. The frozen RTL synthesizes to 23,890 cells against 24,098 at first
synthesis, so the slice's planned size is 24,000 cells.

The top was not synthesized in the flow for this count, because its flow
reads the partitions' views. Its CI check synthesis, which maps the same
RTL but adds no buffers, gives 3,702 cells of its own:

.. list-table:: atcam_top, 3,702 cells in the check synthesis
   :header-rows: 1

   * - Part
     - Cells
   * - Broadcast register with the write-word assembly and merge
     - 1,572 (258 flops)
   * - Write staging: staging words, fill mask, commit register, sequencer
     - 611 (434 flops)
   * - Ring node
     - 476 (195 flops)
   * - SEC-DED encoder, shared by every 120-bit group
     - 414
   * - Inverters into the partitions' bus and cfg inputs
     - 362
   * - Output registers at the east edge
     - 228 (112 flops)
   * - Reset synchronizers and pipeline, clock gates, other
     - 39 (9 flops, 20 gates)

Most of the top is its write path. The flow's own synthesis, with buffers,
gave 4,385 cells (run atcam_top_route), so the top's planned size is 4,400
cells rather than 10,000, and the block's is 31,003 + 4 x 23,890 + 4,385 =
130,948 cells before placement.

The slice outline of RTL freeze departed from the estimate above. With the
byte select and the gathers taking 73% of the slice's cell area, a 176 x 100 um
shape spread that logic along a strip above the bucket macros, and the
descriptor address missed by 182 ps. The frozen slice was therefore wider and
lower (191.808 x 92.880 um), with a 4.7 um strip of rows above the buckets and
a 55.5 um west zone beside the descriptors. Two such slices beside the key
builder made the die 2.4:1, so the 2:1 rule left a 43 um band of empty rows
north of the slices. Compact outline, below, gives the slice the shape that
the 2:1 die asks for. The key builder is larger than the estimate because of
its cell count.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 1a2ecc4. The last changes before it came from
reports: the slice configuration survives rst_n (review R22), and the top's
pipeline reset keeps its minimum width as a history of three edges, because
the four-state reset simulation left res_valid unknown after the first lookup
with a counter that could not leave an unknown power-up state. From here on an
RTL change needs a reason from a report, a review or a failing test, and the
two late changes are made as ECOs on the routed databases.

The outlines below are those the starting utilization gives, measured by
``scripts/check_layout.tcl`` on each level's floorplan database (standard-cell
area over the core less macros and their 2 um halos, after scan replacement).
The top's starting utilization is not specified.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Starting utilization
   * - lookup_slice
     - 191.808 x 92.880
     - 189.648 x 90.720, at (1.080, 1.080)
     - 45.16% (target 46%)
   * - key_builder
     - 65.232 x 138.240
     - 63.072 x 136.080, at (1.080, 1.080)
     - 50.31% (target 50%)
   * - atcam_top
     - 482.760 x 241.380 (2:1)
     - 482.760 x 240.840, at (0, 0.270)
     - not specified

Compact outline
~~~~~~~~~~~~~~~

Release 1.1 keeps the RTL, the partitions' areas and every pin edge, and
derives the slice's shape from a 2:1 die instead. The top's columns stay as
built: a 5.184 um west strip, the key builder's 65.232 um, a channel of
11.664 um, two slice columns with a channel between them, and an east strip
of at least 5 um for the output registers. The die is two slices and the
11.88 um spine high, plus one row at each edge, so with a slice h high and w
wide:

.. code-block:: text

   die height  = 2 h + 11.88 + 0.54
   die width   = 2 x die height                       (2:1)
   east strip  = die width - (82.080 + w + 11.664 + w) >= 5.0

A slice height is a multiple of 2.16 um (eight rows), so that the mirrored
north pair keeps the top's rows. The sums for the two heights near the area
of RTL freeze (17,815 um2) are:

.. list-table::
   :header-rows: 1

   * - Slice height
     - Die
     - Die area
     - Widest slice
     - Slice area at that width
   * - 103.680 um
     - 439.560 x 219.780 um
     - 96,606 um2
     - 170.208 um
     - 17,647 um2
   * - 105.840 um
     - 448.200 x 224.100 um
     - 100,441 um2
     - 174.528 um
     - 18,472 um2

The second is over the 100,000 um2 die, so the slice is 170.208 x 103.680 um,
0.9% under its area of RTL freeze. The key builder keeps its 65.232 x
138.240 um: at 2:1 the die height follows from the slices alone, and its
column then leaves a 79.92 um SW region under it, above the 40 um that the
ring node, staging and encoder need.

The top's columns are then, west to east, the 5.184 um west strip, the key
builder's 65.232 um, a channel of 11.664 um, a slice, a second channel of
11.664 um, a slice and a 5.400 um east strip, 439.560 um in all. The die is
2.0000:1 with no band of rows north of the slices, and the top keeps
13,963 um2 of rows, against 32,767 um2 in release 1.0. The spine lies at
y = 103.950 to 115.830 um.

Inside the slice, the core is 168.048 x 101.520 um. The six bucket macros
(16.72 x 84.0 um) stand in three facing pairs flush with the south and east
core edges, around channels of 11.34 um (the channel rows that a pair's
codeword logic needs at 46%, plus 2 um halos), which takes 134.3 um. The
rows above them are 101.52 - 84.0 - 2.0 = 15.52 um high, three times the
4.7 um strip of RTL freeze, and the key zone at the west end is 31.7 um
wide, with the two descriptors (16.72 x 21.6 um) stacked in its south-west
corner. Measured on the floorplan database, the starting utilization is
46.19% against the 46% target (run lookup_slice_compact).

Pins
~~~~

Pins on a vertical edge are placed on M4 and on a horizontal edge on M5, both
at a 48 nm pitch. At two tracks per pin each pin takes 0.096 um of edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Ports
     - Pins
     - Length used
     - Edge available
   * - atcam_top
     - west, beside the key builder
     - lfv_data, lfv_profile, lfv_valid, lfv_sideband
     - 520
     - 49.9 um
     - 128 um
   * - atcam_top
     - east, at the spine's end
     - res_valid, res_hit, res_error, res_index, res_pointer
     - 112
     - 10.8 um
     - 216 um
   * - atcam_top
     - south, along the SW region
     - clk, ring_clk, rst_n, ring_rst_n, ring_in_*, ring_out_*, scan_en,
       scan_in, scan_out
     - 183
     - 17.6 um
     - 77 um
   * - key_builder
     - west
     - lfv_data, lfv_profile, lfv_valid, lfv_sideband
     - 520
     - 49.9 um
     - 128 um
   * - key_builder
     - south
     - key_valid and key_data toward the east end, then clk, rst_n, cfg_valid,
       cfg_addr, cfg_data, cfg_done, scan_en, scan_in, scan_out
     - 532
     - 51.1 um
     - 60 um
   * - lookup_slice
     - the long edge facing the spine
     - bus_valid, bus_write and bus_data toward the west end, clk in the
       middle, res_* toward the east end, table_id, rst_n, scan_en, scan_in,
       scan_out
     - 299
     - 28.7 um
     - 167 um

The top has no pins on its north edge, the key builder none on its north and
east edges, and the slice none outside its spine edge. The key builder's south
edge is the fullest at 85%. If the pin placer cannot fit it, M3 is added there
as a second layer.

Vector and key pins are ordered by bit plane, with bit b of every byte
together, because the crossbar and the byte select decompose into eight
independent bit planes with shared selects. clk is placed on the south edge
within 10 um of the south-west corner. table_id is tied at the top beside each
slice's pins.

Spine
~~~~~

Partitions route M1 to M6 only and the top uses M7 over them for north-south
wires, so every east-west top route runs in the 12 um spine. Its horizontal
layers are M2, M4 and M6.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks in 12 um
   * - M2
     - 7 tracks per 0.27 um row
     - 311
   * - M4
     - 48 nm
     - 250
   * - M6
     - 64 nm
     - 187
   * - all
     -
     - 748
   * - after the router's 25% adjustment
     -
     - 561

M2 counts only where the spine has no rows and no power straps, because rails
and cell pins take most of M2 where there are rows. Without M2 the spine gives
(250 + 187) x 0.75 = 328 usable tracks.

The key pins stay out of the spine. They leave the key builder on its south
edge for the broadcast register, so only the 258-bit bus enters the spine from
the west. The slices' reset pipeline stage and any bus repeaters are placed on
a band of rows in the spine's west half, beside the west pair, and M2 is not
counted there. From the west pair's east ends on, the spine has no rows and no
straps.

.. list-table::
   :header-rows: 1

   * - Wires
     - West half (rows)
     - Channel between the pairs (no rows)
   * - bus_valid, bus_write, bus_data
     - 258
     - 258
   * - results of u_slice0 and u_slice1 (28 each)
     -
     - 56
   * - scan_in and scan_out, scan_en
     - 33 (four slices)
     - 17 (east pair)
   * - reset pipeline
     - 4
     - 2
   * - clock trunk, double width and spacing on M6
     - 3
     - 3
   * - total
     - 298
     - 336
   * - usable tracks
     - 328 (M4, M6)
     - 561 (M2, M4, M6)
   * - use
     - 91%
     - 60%

The west half is the tight section, and the first top-level global route must
show it without overflow. By the platform's RC figures an unrepeated M4 run of
180 um, from the spine mouth to the east pair's bus pins, has 3.7 kohm and
34 fF, so the bus needs few repeaters and the band of rows can stay narrow.
M2 above and below the band adds tracks that the table does not count.

On the compact die the west row band runs from the spine mouth at
x = 82.1 um to x = 240.2 um, the rowless section to x = 317.3 um, and the east
band to the east edge. Its first global route had no overflow, with the
busiest cuts at 321 wires on 328 tracks (98%) in the west band, 334 on 558
(60%) in the rowless section and 155 on 328 (47%) in the east band (run
atcam_top_compact). Release 1.0's west band read 358 on 327.

Inside a slice
~~~~~~~~~~~~~~

The bucket macros are placed in three facing pairs (MY and R0) around shared
channels, so the left-edge M4 pins of both macros of a pair face standard
cells. The row registers, decoders and compare for those codewords are placed
in that channel. The descriptor pair and the key logic sit at the slice's west
end near the bus pins. A macro is placed flush with a partition edge wherever
the rows left beside it would be under 14 um.

In the compact outline the key zone is narrower and the rows above the
buckets are higher, so placement regions keep the descriptor's paths short
and the key logic's cells within what the routing can reach (run
lookup_slice_compact):

- The descriptor address cone (the seven one-of-256 gathers and the position
  registers that select in them) is held in the rows beside the descriptors'
  pins, and above them as far as it needs.
- The read data cone (the first half of the row offset gather) is held in
  the key zone's full width above the address cone.
- The byte select is held by output byte. The selects of the low bytes and
  the key word flops fill the key zone above the gathers, and the selects of
  the remaining bytes the west end of the rows above the buckets. Spread
  along those rows at will, the selects pulled each key word bit across the
  slice, and the repeaters of that broadcast took 80 mm of wire.
- Every net of more than 64 loads except the clock and scan_en is split
  into groups of up to 32 loads within 30 um after global placement, with a
  buffer at each group's centre. These are the select registers of the byte
  select and the gathers (257 loads each), the descriptor read data (160) and
  the key word into the gathers (about 120). Left to the slew repair, such a
  net became a chain of up to twelve buffers, 400 ps long.

Global placement takes a region as its bounding box and does not see the
macros inside it, so each region is one rectangle clear of the macros. The
regions guide global placement only and are removed before legalization.
They are sized at a density of 0.55, because global placement counts their
cells 7 to 22% larger than synthesis does, for pin density, and fills them
near the placement density of 0.6.

After global placement, repair, the split buffers, the clock tree and hold
repair added 37% to the cells of the key zone and 43% to those of the rows
above the buckets in the first routed build. At global route the key zone fills 61% of its rows and the rows
above the buckets 57%, against 50 to 56% in the channels, and two settings
keep the routing within reach:

- Hold repair at the clock tree and at global route aims at 10 ps, the
  margin of the ECO stage's hold passes. At 20 ps it added 2,898 buffers,
  and at 10 ps 1,219.
- Global routing leaves 25% of the M2 and M3 tracks to detailed routing, as
  the platform does, but 15% of M4 to M6, which carry no cell pins.

The ECO stage on the routed slice repairs setup to 30 ps. At 10 ps the
routing of its own changes took back 30 ps on the descriptor read data into
the row offset register, which stands 60 um east of the gather. It then gives
every clock leaf whose worst sink is over 55 ps at TT a twin driver, which
takes the far half of the sinks, as the top's ECO stage does. Sign-off holds
clock pins to 60 ps at TT, and one leaf of 32 sinks over 19 x 29 um of the
gather region read 75.1 ps once routed. The key builder, whose worst clock
pin reads 57.0 ps, sets no threshold and skips the step.

Two hold passes follow, at FF and then at SS, each with one corner loaded,
and then a second round of both. The pass at FF cannot see setup at SS, and
in the second release 1.2 run its 43 buffers cost the row offset path 97 ps
at SS. The pass at SS takes setup back to 10 ps, because the wires of its
own changes are not yet extracted, and the second round mends what its
sizing took from hold at FF. Both partitions also split two kinds of net
that the resizer's wire estimate does not see:

- On every path under the margin, a net with more than 40 ps of extracted
  wire to a load, whose loads do not fit one group of 32 within 30 um, gets
  a buffer at each group. A repeater on descriptor read data bit 11 drove 41
  gather inputs across the slice, and its far loads read 62 ps of wire,
  which sizing the repeater did not shorten.
- In the key builder, a net with a load over 288 ps of extracted slew, 10%
  under Liberty's 320 ps, gets a buffer at its loads. Routing took one net
  186 um around the vector input strip for loads within 30 x 17 um.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

A partition's grid is M1 and M2 rails with M5 and M6 straps, and the straps run
over the macros down to their M4 supply pins. Its M6 straps are its power pins.
M5 straps stand at a 5.4 um pitch over the rows, and a slice's bucket channels
get a second pair midway between them, because a channel's 7 um of rows fed
from one strap dropped 1.11% at the far end. The key zone keeps the 5.4 um
pitch, since the via stacks of a 2.7 um pitch take M3 and M4 tracks that the
gathers need.
The top adds M7 straps that join the partitions' M6 to an M8 and M9 mesh,
which is fed at bump points on M9. The bumps are 16 um pads on a 43.2 um grid
in a checkerboard, 10 columns by 5 rows and 25 bumps a rail on the compact
die. The first column is centred at x = 27.4 um and the first row at
y = 21.6 um, as in release 1.1. Each pad is centred between a VSS strap and
the VDD strap 3.6 um east of it, so each rail has straps 1.8 um and 5.4 um
from the pad's centre, on opposite sides, and both lie wholly under the pad
with 0.6 um to spare. A pad joins both straps of its own rail and feeds each
at three points 6 um apart. flow/atcam_top/bumps.py, which writes the
sign-off's feed points, stops if a pad covers fewer than two straps of its
rail.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of a VDD and VSS pair
     - Joined by
   * - M7, vertical
     - 0.544 um
     - 2.7 um
     - V6 to each partition's M6 pins and the top's M6, cut pitch 0.078 um
   * - M8, horizontal
     - 2.0 um, 1.0 um apart
     - 6.0 um
     - V7 at every M7 crossing
   * - M9, vertical
     - 2.0 um, 1.6 um apart
     - 7.2 um, a sixth of the bump pitch
     - V8 at every M8 crossing, cut pitch 0.114 um

The mesh is sized for a slice's whole current entering at its centre. That is
how sign-off draws a partition, and it is a fair design case for the top,
because a partition's current can gather where its logic is busiest. A slice
draws 42.2 mW, or 60.2 mA at 0.7 V, into its 19 M6 supply pins of each rail.
With sign-off's resistances (M6 0.38 and M7 to M9 0.401 ohm a square, 8.2 ohm
a V6 or V7 cut and 6.3 ohm a V8 cut) the current meets three resistances in
turn:

- Along the slice's own M6 pins to the nearest M7 strap of its rail. A pin is
  0.288 um wide, 1.32 ohm/um, and carries 3.2 mA on average and up to 5 mA
  nearest the bumps. The current runs at most half the M7 pitch each way, so
  at a 10.8 um pitch the two sides give 3.6 ohm in parallel and 11 to 18 mV,
  which alone is the top's whole 14 mV. At 2.7 um they give 0.89 ohm and
  3 to 4.5 mV.
- Across the M8 and M9 mesh to the bumps. A layer of straps w wide every p
  has a sheet resistance of 0.401 p / w ohm in its own direction: 2.7 ohm
  with 1.6 um straps every 10.8 um, and 1.2 ohm (M8) and 1.4 ohm (M9) as
  built. M8 and M9 carry only power, so they take the deck's widest strap
  (2.0 um) at its least spacing, 1.0 um on M8. M9 keeps 1.6 um, so that its
  pitch divides the bump pitch and every pad sits over the same straps.
- Into the bump. A pad that fed one strap at three points crowded a slice's
  current into 1.6 um of M9. Joined to both of its straps it halves that.

Every partition draws at once in sign-off, with the key builder and the
top's own cells, so the grid is judged on the whole die. Laid on release
1.1's routed top and analyzed with the sign-off's inputs (run
atcam_top_grid), it drops at most 10.9 mV on VSS, at u_slice2's node, 3.1 mV
under the top's 14 mV:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - mV
   * - M6 pins to the M7 straps
     - 4.3
   * - V6
     - 0.2
   * - M7 and V7
     - 2.4
   * - M8 and V8
     - 0.7
   * - M9 and the bump
     - 3.3

The M7 straps take 0.544 um of every 1.35 um, since M7 otherwise carries
only the top's few north-south wires: global routing used 0.71% of the M7
tracks in release 1.1. M8 and M9 carry no signal.

The static drop limit of 3% per rail is shared between the levels, because the
drop through the top's grid adds to the drop inside a partition. The top takes
2.0% since its grid carries the current of the whole die, and each partition
takes 1.0%.

.. list-table::
   :header-rows: 1

   * - Level
     - SRAM power
     - IR drop limit
   * - lookup_slice
     - 6 x 2.0 + 2 x 0.8 = 13.6 mW
     - 1.0%
   * - key_builder
     - 1.2 mW
     - 1.0%
   * - atcam_top, whole die
     - 4 x 13.6 + 1.2 = 55.6 mW
     - 2.0%

Standard-cell power comes from the activity of the sustained-workload
testbench run.

Release 1.1's grid had M7 every 10.8 um and M8 and M9 pairs of 1.6 um every
10.8 um, each pad feeding one strap. With every partition's power spread over
its pins it dropped 1.16% on VDD and 0.96% on VSS (make ir-partitions), but
sign-off's ir item, which draws each partition at its centre, read 3.60% and
3.81%, half of it along the slices' M6 pins (run atcam_top_grid). Built with
the grid above, on release 1.1's partitions, the item reads 1.48% on VDD and
1.50% on VSS, worst at u_slice2's node (10.5 mV). M7's signal tracks fell
from 291,044 to 191,907 in global routing, which used 0.86% of them, with no
overflow, and detailed routing ended with no violation in five iterations,
as before.

In the release 1.2 sign-off run (e751ba2), on the partitions of that run,
the item read 1.48% on VDD (10.4 mV at u_slice1's node) and 1.50% on VSS
(10.5 mV at u_slice2's), and ``make ir-partitions`` read 0.630% and 0.519%.

Decaps
~~~~~~

Each partition's rows are filled with the platform's fill, decaps included.
The top's decaps are sized from the charge that its own logic draws in a
cycle, instead of filling its free rows:

- The top's own power is release 1.0's 176.8 mW less four slices at
  41.88 mW and the key builder at 7.12 mW, so P = 2.16 mW at TT and 0.7 V.
- A cycle draws Q = P / (V f) = 2.16 mW x 888.9 ps / 0.7 V = 2.74 pC.
- SS puts the supply at 90% of nominal, and the static drop takes 3% of each
  rail, which leaves 4% (28 mV) for the droop within a cycle.
- The supply then needs C = Q / dV = 98.0 pF.
- The top's nets load 67.7 pF of pins and wire at placement, of which
  P / (V^2 f) = 3.9 pF switches in an average cycle. Idle drivers hold the
  other 63.8 pF between the rails.
- The decaps make up the difference, 34.2 pF.

A DECAPxN cell holds N pairs of transistors as gate capacitors, each pair
taken at INVx1's input capacitance at TT (0.62 fF), since the kit's
libraries give decaps no capacitance. The decaps are RVT and are placed before
detailed routing where the top's own cells drop most
(flow/atcam_top/decaps.tcl), and the ECO stage places the same capacitance
again. On the compact die that is 6,936 cells, against 104,200 decaps that
filled release 1.0's free rows. Built on the clock tree views of the
partitions, whose hold buffers loaded the top's nets with 81.0 pF, the same
derivation gave 20.9 pF in 4,603 cells.

Cell mix
~~~~~~~~

SLVT cells are at most 32% of the cells of each level, for leakage. Paths that
miss take LVT first.

The share is counted over every cell of the level that has transistors, so
decaps count with the logic, because they leak too. Fill and tap cells
(FILLER, FILLERxp5, TAPCELL and TAPCELL_WITH_FILLER) have no devices in the
kit's netlists and are left out, since their number only follows the free
row area. A partition's cells are counted in its own run, not in the top's.
The share without decaps is held to the same limit, so that decaps never
carry the logic's SLVT under it. The compact top holds 2.44% SLVT with its
decaps and 3.54% without them (run atcam_top_compact), against 1.09% with
104,200 decaps in release 1.0.

Clock tree
----------

clk enters on the south edge within 10 um of the SW corner, off the engine's
spine. The top trunk runs north through the SW region on M5 and M6 at minimum
width with double spacing, turns east just under the key builder, enters the spine
through the channel east of it and runs along the spine to its midpoint in
the channel between the pairs, and branches there to the four slices' clock
pins. The key builder and the SW leaf groups are tapped where the trunk
passes them and padded with delay to the far slices' arrival. Fed back from
the midpoint, the key builder's branch would be about 570 um long against
120 um direct.

Insertion delay is at most 595 ps at SS. We budget 300 ps from the pin to any
partition clock pin and 250 ps from a partition pin to its leaves, 550 ps in
all, which leaves 45 ps.

Skew is at most 100 ps through the hierarchy. The top balances the partitions'
mean leaf arrival rather than their pin arrival. Each partition's pin target is
a common leaf target minus that partition's measured mean insertion.

- Inside a partition, every leaf is within 20 ps of the partition's mean (a
  40 ps window).
- The partitions' means are within 40 ps of each other.
- The top's own leaves are held in the same window as the partitions' leaves.

Any two leaves are then at most 20 + 40 + 20 = 80 ps apart, 20 ps under the
limit. The window is read about the mean on purpose, because a 40 ps spread
with the mean at one end would allow 40 + 40 + 40 = 120 ps. Balancing pin
arrival instead would add the difference in the partitions' internal insertion
to the skew between them.

We set the common leaf target at 500 ps at SS, the insertion allowed at the
east output registers (Port timing, below). With the partitions' means within
20 ps of the target, every leaf lies between 460 and 540 ps, 55 ps inside the
595 ps limit. A far slice's pin arrival and mean insertion must then add up to
at most 520 ps, which is 10 ps less than a 300 ps top path and a 230 ps mean
inside the 250 ps partition budget would give. If the first top clock tree
cannot reach it, the target moves later by up to 40 ps, and the output
registers stay at 500 ps in the lower part of the window.

SRAM clock pins are hung on the register tree. Their 50 ps input hold is met by
clocking them slightly ahead of the registers that drive them, within the skew
window, or by delay cells, whichever placed timing supports. The address path
at edge 8 pays for the early clock.

ring_clk has a small tree of its own in the SW region, with no skew target
against clk. It is padded to the common leaf target, so that ring_out_* does
not change before the neighbor captures it at 500 ps (review R23).

As built in the first routed top (run atcam_top_route), the trunk is drawn at
minimum width with double spacing, because ASAP7's M5 and M6 width rules have
no legal double width for it. The leaf target the slice pins aim at is
480 ps: the balance of the top's own leaves at SS and FF together places them
about 25 ps after the slices' mean at SS, and at 500 ps the output registers
would pass their 500 ps.

On the compact die the slices' pins stand about 10 ps later than in release
1.0, because each pin aims at the common leaf target less its partition's
mean insertion. A branch buffer placed at its loads' centre can fall in the
rowless spine, so the tree's hook legalizes its buffers with the top's own
reach. Built on the routed views of both partitions, the top's clock report
reads (run atcam_top_compact):

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Compact die
     - Release 1.0
   * - slice clock pins
     - 318.3 to 320.6 ps
     - 309.5 ps
   * - key builder clock pin
     - 312.8 ps
     - 314.7 ps
   * - latest leaf, limit 595 ps
     - 544.1 ps
     - 513.6 ps
   * - skew through the hierarchy, limit 100 ps
     - 87.9 ps (119.3 ps at FF)
     - 57.6 ps (62.9 ps at FF)
   * - east output registers, budget 500 ps
     - 479.7 ps mean, 493.6 ps latest
     - 461.5 ps mean, 470.9 ps latest

Tree inside a partition
~~~~~~~~~~~~~~~~~~~~~~~

Every register and SRAM in a partition sees the same five stages: a root
beside the clock pin, a branch buffer, a clock gate (or a buffer standing in
for one), a spreading buffer and a leaf buffer. The flow's own tree builder is
given nothing to build. The sinks are gathered as follows.

- A leaf buffer drives at most 32 clock pins within a 30 x 30 um box.
- A spreading buffer drives at most 8 leaves within a 90 x 90 um box, and no
  leaf may stand more than 30 um (Manhattan) from it. The spreading buffer is
  placed at the centre of its leaves.
- A gate or stand-in whose registers need more than one spreading buffer is
  copied, one copy beside each spreading buffer, on the same enable.
- A branch buffer drives at most 6 gates or stand-ins within 50 um.

Groups are split in two about two centres, seeded at the extreme pins of the
longer side, each pin going to the nearer centre, until every group meets its
limits. The median split used before can hand a lone register to a group
across the die. In release 1.1 it gave key7[130] a leaf of its own 83 um from
its spreading buffer, whose other five leaves stood within 21 um, because the
register sat between the west and east groups of its gate and fell on the
west side of the median. That leg read 52.4 ps of wire delay at SS once
extracted, against 14.9 ps estimated, and 158 ps of slew, and its extra load
made the other five leaves 8 ps late as well. Leaves up to 37 um from their
spreading buffer read within 3 ps of the estimate, so the reach is set at
30 um, the leaf box. A register that no group reaches gets its own gate copy,
spreading buffer and leaf (two such registers in the slice).

Leaves are then balanced by delay buffers (BUFx2, about 16 ps at SS) in front
of the leaf. Each leaf aims at a target 8 ps under the latest leaf, by the
mean arrival of its clock pins, and takes the shortfall rounded to whole
buffers, so every leaf ends within 8 ps of the target. Bucket SRAM leaves aim
12 ps earlier, which pays part of the SRAMs' input hold at FF. The tree is
timed for this on a global route of the level rather than on the placement
estimate. In release 1.1 the placement estimate, with M5's RC on every clock
net, timed the slice's three root legs of 82 to 124 um 12 ps short of the
extracted wire and the key builder's legs of 109 and 143 um 17 ps short,
while the global route came within 4 and 10 ps. Each balance round routes
again only the nets that it changed.

Built this way, the slice reads as below at SS (extracted, make
lookup_slice-final, before the ECO stage):

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Release 1.1
     - Gathered tree
   * - registers, earliest and latest
     - 196.3 to 281.7 ps
     - 214.3 to 253.9 ps
   * - mean insertion
     - 217.5 ps
     - 230.8 ps
   * - window about the mean (limit 20 ps)
     - -21.2 to +64.2 ps
     - -16.5 to +23.1 ps
   * - farthest leaf from its spreading buffer
     - 82.4 um
     - 29.3 um
   * - leaves, spreading buffers, gate copies, delay buffers
     - 136, 42, 11, 73
     - 133, 49, 18, 185

The spread has fallen from 85.4 to 39.6 ps. What is left comes from the root
legs. The global route timed the slice's west legs (76 to 125 um from the
root, 134 to 157 ps of slew) 13 to 16 ps short of the extraction and its east
legs 2 to 8 ps long, so the registers fall into two groups about 20 ps apart.
Mean insertion rises by 13 ps, because the global route times the latest
leaf later than the placement estimate did and every leaf is padded up to it.

After the balance, the key builder's tree cells are fixed in place
(CLOCK_TREE_FIRM). Its vector input strip is crowded, and the hold buffers
of the tree and routing stages otherwise pushed one spreading buffer's pads
4 to 9 um off their leaves, which put 63 port registers outside the level's
port skew limit. The slice's cells are left free, because in one rebuild from
the same placement its window widened to -26.4 to +36.0 ps with them fixed.
In the release 1.2 sign-off run (e751ba2) both partitions met the window at
both corners after the ECO stage, on the final extraction:

.. list-table::
   :header-rows: 1

   * - Window about the mean
     - SS
     - FF
   * - lookup_slice (mean 227.6 ps at SS)
     - -13.8 to +16.6 ps
     - -17.0 to +17.8 ps
   * - key_builder (mean 230.8 ps at SS)
     - -12.6 to +16.2 ps
     - -18.2 to +17.2 ps

Padding
~~~~~~~

Every balance point is padded ahead of its input, in rounds, and then
trimmed. The pads are SLVT buffers of two sizes. Chained in this tree, a
BUFx2 adds about 16.0 ps at SS and 9.6 ps at FF, and a BUFx24 21.5 ps and
14.8 ps. The slices' pins carry about 60 ps of trunk wire, whose delay does
not change with the corner, so they keep about 70% of their SS arrival at
FF, where a chain of BUFx2 keeps 60%. Each point other than the pairs takes
the number of each size whose larger error over SS and FF is least. The
pairs are held at SS alone and take BUFx2. They are padded and trimmed
first, because every other target follows them.

- A round scales both sizes' steps by the most that any point moved against
  what its pads were taken to add, so that no point passes its targets.
- After the rounds, the pad next to each point is tried in each of twelve
  SLVT buffer sizes from BUFx2 to BUFx24, which moves the point by 1 to 8 ps,
  and the point keeps the size that meets its targets best.
- A point still more than 2 ps early with no pad of its own gets one on
  trial, which is removed where no size beats none.

The trunk turns under the key builder because the partition blocks M1 to
M6 and the top's next horizontal layer, M8, carries power. Turned at the
spine's height in the west strip, as in release 1.1, the trunk's net into
the spine mouth was routed 151.8 um around the key builder's south edge
against the 78.5 um that the tree's wire estimate timed. That put the
slices' pins 15 ps later than the balance saw, at both corners, and the key
builder's pin read 6.7 ps early of its target at SS and 33.9 ps at FF once
extracted (run atcam_top_clock_balance).

The key builder is tapped from the first spine buffer, in the channel, so
that its branch runs back under the key builder beside the trunk and
carries about 110 um of the trunk's wire as the slices' path does. Tapped
from the buffer before the turn, its delay was all pads, and its pin was
5.5 ps early at FF while 8.5 ps late at SS.

Built on the release 1.1 placement and views, the extracted top reads as
follows (clock report, run atcam_top_clock_balance).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - key builder pin against its target
     - +10.7 ps (313.5 against 302.8 ps)
     - +3.1 ps (218.9 against 215.8 ps)
   * - skew through the hierarchy, limit 100 ps
     - 85.6 ps
     - 89.4 ps
   * - latest leaf, limit 595 ps
     - 537.1 ps
     - 400.9 ps
   * - east output registers, budget 500 ps at SS
     - 462.6 to 475.0 ps
     - 316.9 to 325.8 ps

In the release 1.2 sign-off run (e751ba2), the flat measurement (``make
clock-skew``), which takes the late derated arrival at every sink, reads as
follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - skew through the hierarchy, limit 100 ps
     - 42.4 ps
     - 44.3 ps
   * - insertion, earliest to latest, limit 595 ps
     - 493.6 to 536.0 ps
     - 337.3 to 381.6 ps
   * - key builder's mean against the slices' means
     - +9.6 to +10.1 ps
     - -2.4 to -1.5 ps
   * - top's own registers about their mean
     - -22.5 to +15.2 ps
     - -9.5 to +8.0 ps

Skew is inside the 80 ps budget at both corners. The key builder's mean
stands 9.6 to 10.1 ps after the slices' at SS, at the edge of the 10 ps that
the padding aims at, because its branch extracts later against the slices'
pins than the placement estimate times it. The balance does not correct for
that offset yet. At the top, 6 of 811 registers lie more than 20 ps before
their mean at SS.

Port timing
-----------

The neighbors' clocks arrive 500 ps after our clock pin, so port budgets are
written against the pin edge. Every input is driven by BUFx4_ASAP7_75t_R and
every output carries 10 fF. The figures below are at SS, with t_su, t_h and
t_cq the register's setup, hold and clock-to-output times and L the insertion
delay of the register at the port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Delay against the pin edge
     - Path budget inside the die
   * - vector in (lfv_*)
     - input 355 + 500 = 855 ps
     - 888.9 + L - 855 - 27 - t_su = 6.9 + L - t_su, so 506.9 ps - t_su at
       L = 500 ps
   * - results out (res_*)
     - output 400 - 500 = -100 ps
     - 888.9 + 100 - 27 - L - t_cq = 961.9 - L - t_cq, so 461.9 ps - t_cq at
       L = 500 ps
   * - ring in
     - input 2.0 + 0.5 = 2.5 ns
     - 2.473 ns + L - t_su
   * - ring out
     - output 2.0 - 0.5 = 1.5 ns
     - 3.473 ns - L - t_cq
   * - scan ports in func mode
     - 30% of 888.9 ps
     -
   * - every port in shift mode
     - 30% of 10 ns, against the mean clock arrival
     -

Our clock tree decides the I/O slack. Every picosecond of insertion beyond
500 ps at an east output register comes out of the result budget, so the
output registers sit at the east edge with insertion at or under 500 ps. Later
insertion at the key builder's input registers adds to the vector's setup
budget but comes out of its hold margin, so those registers are clocked near
500 ps.

For hold, the neighbors' launch and capture are taken at 500 ps at SS, and at
our own mean register arrival at FF, since their trees scale like ours.

- Vector at SS: the earliest new vector arrives at 500 ps plus the path
  minimum and must come after L + 8 ps + t_h. The margin is 492 ps - L plus
  the path minimum less t_h, so insertion beyond 492 ps at an input register
  must be paid for by path delay.
- Results at SS: a result must not change before the action stage's capture
  edge at 500 ps plus 8 ps, so L + t_cq plus the path minimum must be at least
  508 ps. The output registers' insertion therefore has a floor of 508 ps
  less their clock-to-output and path minimum, below the 500 ps ceiling.
- At FF the same checks are made with 500 ps replaced by our mean register
  arrival at FF.

Spare cells
-----------

Every level holds spare cells, so that a late change can be made in metal
only, by reconnecting spares on the routed database, without new base layers.
The spares are placed by the flow after global placement
(flow/common/spare_cells.tcl), not by the RTL, so the RTL and its function
stay frozen. Equivalence sees a spare as a cell that nothing reads.

Release 1.3 adds them, so its revisions A and B are built on a new base, and
release 1.3 replaces release 1.2 as the base for tape-out. A metal-only claim
(revision C and any later change) is made against release 1.3's base layers.

A spare site is a row of cells side by side, all LVT, with one tie cell that
ties every spare input of the site.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells in a site
     - For
   * - gates
     - 2 INVx2, NAND2x1, NOR2x1, AND2x2, OR2x2, AO21x1, XOR2x1
     - logic of a change, in either polarity
   * - buffer
     - BUFx4
     - slew and long wires
   * - delay
     - HB2xp67
     - hold
   * - flop
     - SDFHx1
     - a new register
   * - tie
     - TIELOx1
     - ties the site's inputs

A site takes 1.31 um2 and 4.86 um of row. The combinational spares and the
tie cell are dont_touch, with every input on the site's tie net and their
outputs open, so that repair and buffer removal leave them alone.

A spare flop is a scan flop like any other, clocked from the free-running
clk. The tree gives spare flops leaves of their own: they are grouped as
free-running registers are, and each group's spreading buffer hangs on a
stand-in at the nearest branch buffer, so that they see the same stages as
every register and the leaf balance pads them into the window. A spare flop
is not dont_touch, since the tree builder stops on a dont_touch sink. Its SE
is on scan_en, and the stitching after global placement puts it into a chain
by location with the other flops of its clock domain. Only D is tied.

A spare flop is not put on a gated leaf. Behind a closed gate it would hold
its state, and a register that holds a state of its own with no counterpart
in the synthesized netlist is left undecided by equivalence (30 of the
slice's 44 spare flops on gated leaves in the run spare_cells). On clk it
loads 0 at every edge in functional mode, so QN is 1 from the first edge on.
It has no reset and drives nothing but the next scan input. In shift mode it
is one more bit of its chain, and the scan shift simulation flushes every
chain with it.

A change that uses a spare flop changes neither the tree nor the chain
order. Its register is written in the RTL on the free-running clk, and
equivalence then compares it register by register. The flop may hold the
inverse of its RTL register, since SDFH has only QN.

Count
~~~~~

Each late change counts at the larger of its sign-off count and its designed
size. The count by kind then follows from the changes that each level has
seen or is likely to see.

.. list-table::
   :header-rows: 1

   * - Level
     - Changes counted
     - Needed
     - Sites
   * - key_builder
     - Revision B as designed (4 flops, 33 gates; its script added 14
       cells). Revision C (12 flops, 14 gates, up to 18 delay cells for
       hold). After revision C, two more changes of revision B's designed
       size.
     - 20 flops, 80 gates, 18 delay cells
     - 40
   * - lookup_slice
     - Revision B's change (27 cells from its script and 3 hold buffers,
       designed as a few gates), twice over, and a new registered flag of
       up to 8 flops
     - 8 flops, 54 gates, 6 buffers
     - 44
   * - atcam_top
     - No late change yet. One change of the key builder's designed size at
       the result output registers, and one at write staging
     - 8 flops, 66 gates
     - 30

Each site holds every kind, so that any cell has every kind within reach,
and the spacing, not the total, sets the number of sites. The gates
therefore come out well above the count.

Placement
~~~~~~~~~

Sites go first to groups at the stages most likely to change, found by
instance name, and the rest spread over all logic. Within a group the first
site goes to the member cell nearest the group's centre. Every further site,
in a group and on the grid, goes to the cell farthest in Manhattan distance
from every site chosen so far, which keeps the largest gap near its least.
Sites are chosen after global placement, and at the top most cells come
later: repair_design buffers the long wires in the channels between the
partitions, and the tree and hold repair add more. The top's grid sites are
therefore spread over the logic cells and also over points every 4 um on
the straight line from each net's driver to each of its loads, where such a
point lies on a row. Chosen among the cells alone, they left one long-wire
buffer between slices 1 and 3 41.9 um from its nearest AND2 spare (run
signoff_main_revc).

.. list-table::
   :header-rows: 1

   * - Level
     - Groups (sites)
     - Grid sites
   * - key_builder
     - input and delay registers (8), profile register behind the profile
       memory's read data (8), key register (8)
     - 16
   * - lookup_slice
     - ECC decode in each of the six bucket macro channels (2 each), result
       register of the resolve stage (8)
     - 24
   * - atcam_top
     - result output registers (8), write staging (6)
     - 16

Spacing is stated as the farthest, in Manhattan distance, that any logic
cell of the level lies from a spare of each kind. It is at most 30 um in
each partition and 40 um at the top, whose rows are thin strips along the die
edges and the spine. The project's layout check counts each level's spares
by kind, in use or not, checks that every spare flop keeps its clock, scan
enable and chain, and measures the spacing on the final database.

Late changes (revisions B and C)
--------------------------------

Three functional changes were made after netlist freeze. The frozen design is
revision A (base), revision B is revision A with the first two changes, and
revision C is revision B with the third. Revision A stays exactly as make
rebuilds it from the committed RTL and scripts, and revisions B and C are made
beside it.

- The RTL changes are kept as patches in eco/revb/ and eco/revc/, one for each
  changed module, with the bench's own patch beside them. ``make eco-rtl``
  copies rtl/, tb/, sim/ and constraints/ to build/eco/revb/ and applies
  revision B's patches there, and ``make eco-rtl-revc`` makes build/eco/revc/
  with revision B's patches followed by revision C's. ``make
  lookup_slice-revb-synth``, ``make key_builder-revb-synth`` and ``make
  key_builder-revc-synth`` synthesize those copies into flow variants revb and
  revc. The resynthesized netlist is the reference for equivalence, register
  by register.
- A Tcl script edits the routed revision A database of each changed level. It
  adds or resizes at most 300 cells and moves at most 1% of the cells. Macros,
  pins, the power grid and the clock tree stay as they are, and new flops join
  existing clock-gate leaves and scan chains.
- Revision C's change is made on revision B's routed key builder database by
  reconnecting spare cells that the base layout holds. No cell is added,
  removed, resized or moved, and the base layers stay as they are.
- Each level has its own sign-off configuration for revision B
  (lookup_slice_revb, key_builder_revb and atcam_top_revb) and the key builder
  and top for revision C (key_builder_revc and atcam_top_revc), all with the
  same locked limits as revision A. The top's own logic is the same in every
  revision, and each top revision holds its own partitions. The slice of
  revision C is revision B's.

Each change is placed where revision A held a reserve for it, and spends one
two-input gate of delay there.

.. list-table::
   :header-rows: 1

   * - Change
     - Stage
     - Cells added by the script
     - Reserve held in revision A
   * - lookup_slice: an uncorrectable row reads as a miss with error set
     - edge 10 to 11
     - 1 inverter, 26 AND2
     - At least 60 ps of setup slack in the stage and a local placement
       density of at most 60%
   * - key_builder: key bytes 28 to 31 (L4 ports) read as zero on a
       non-first fragment
     - edges 0 to 2
     - 1 port buffer, 2 scan flops, 2 inverters, 1 NAND2, 4 AND2
     - The profile register's inputs, behind the profile memory's read
   * - key_builder (revision C): key byte 27 carries the profile ID under
       profile bit 225
     - edges 0 to 3
     - None. The RTL needs 12 flops and 13 two-input gates, taken from the
       spare cells.
     - Spare scan flops on the free-running clk and spare gates near the
       profile memory's outputs and the key register

The hold passes of the ECO stage follow each script, at FF and then at SS,
and their buffers count with the script's cells.

Uncorrectable row as a miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision B an uncorrectable codeword anywhere in the addressed row makes
the whole row untrusted. The result is a miss with error set (hit 0, index 0,
pointer 0, error 1, valid 1) at the same latency of 12 cycles, also when the
other entry of the row is clean and matches. A correctable error is still
corrected and not reported, and a descriptor with its valid bit clear still
gives a miss with error 0. Revision A keeps the flagged hit.

Note that an unwritten entry decodes as uncorrectable (two check bits are
inverted), so in revision B a row with one entry never written reads as a
miss with error for every key. Software must write every entry of every row
that a valid descriptor can reach, with valid 0 where the entry is unused,
before lookups reach it.

In the RTL, hit10, index10 and pointer10 are each ANDed with the inverse of
error10 before the result register. error10 is the existing row error (search10
and any of the six uncorrectable flags), and res_error and res_valid are
unchanged.

The netlist has no error10 net of its own. The D pin of res_error is reset_n
and error10, so the script takes that net, which is 0 in reset like every old
D of the result register. It adds one inverter on it and 26 AND2 gates in
front of the D pins of res_hit, res_index[8:0] and res_pointer[15:0], so that
each new D is the old D and not the error D. The 26 flops stay on the clock
gate u_result_gate, and no flop, clock or scan connection changes. Each path
into those flops gains an inverter or an AND2. Hold at those flops can only
improve.

L4 ports zeroed on a non-first fragment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision B lfv_sideband is sampled with lfv_valid, lfv_data and
lfv_profile at edge 0. When it is 1 (a non-first fragment) and bit 224 of the
profile entry read for the same lookup is 1, key bytes 28 to 31
(key_data[255:224], the L4 ports) are 0. In every other case the key is the
one revision A builds. Revision A ignores both bits. Bit 224 is carried over
the ring and written with the rest of the profile entry in both revisions
(review R6), so software can set it. Reserved profile bits must be written 0
unless this rule is wanted, and lfv_sideband must be 0 except on a non-first
fragment, since a configuration that works on revision A with bit 224 set
zeroes the L4 bytes on revision B.

A key byte whose enable bit is 0 reads as 0, so the change clears the enables
of key bytes 28 to 31 (profile bits 202, 209, 216 and 223) as the profile is
registered at edge 2. That input is the profile memory's read, with several
hundred picoseconds to spare, while the crossbar's 32 paths into
key_data[255:224] keep their own slack untouched. The sideband travels with
the vector through edges 0 and 1 and meets the memory read of its own lookup
at edge 2, so each lookup meets its own sideband and profile entry even when
lookups arrive back to back (review R1). The RTL adds two registers. Like the
vector registers beside them, they have no reset.

.. list-table::
   :header-rows: 1

   * - Register
     - Edge
     - Clock gate (enable)
     - Input
   * - input_sideband
     - 0
     - u_input_gate (lfv_valid)
     - lfv_sideband
   * - delay1_sideband
     - 1
     - u_delay1_gate (input_valid)
     - input_sideband

zero_l4 is delay1_sideband and read data bit 224, and the four enable bits of
the profile register take their read data bit and not zero_l4.

In the netlist the two flops are scan flops, each on the clock-gate leaf of
the stage that it joins and of the same master as a register beside it. Each
is inserted into the scan chain of that register, right ahead of it, so two
chains grow by one flop each. SDFH has only QN, so an inverter gives each
flop's true value to the logic after it, and each register holds the value
that its RTL names. lfv_sideband gets a port buffer like every other input.
The profile memory's read data pin 224, open in revision A, drives a NAND2
with delay1_sideband, and four AND2 gates in front of the D pins of profile
bits 202, 209, 216 and 223 make each new D the old D and that NAND2.

lfv_sideband is unread in revision A, so its pin has no hold check in the key
builder's revision A view, and the top's hold repair padded the other 519
vector inputs but not this one. Revision B's top therefore runs the ECO
stage's hold passes again with the revision B views.

Profile ID in key byte 27
~~~~~~~~~~~~~~~~~~~~~~~~~

In revision C, when bit 225 of the profile entry read for a lookup is 1, key
byte 27 (key_data[223:216]) is {2'b00, lfv_profile} of the same lookup in
place of the crossbar's byte. Profiles that share one layout can then share
one table, and its entries tell them apart by key byte 27 alone. With bit 225
at 0 the key is revision B's, and the L4 rule of revision B applies to bytes
28 to 31 as before. Revisions A and B ignore bit 225 and software writes it as
0 there, so their configurations carry over unchanged.

The profile ID travels beside the vector through two new registers. Both run
on the free-running clock, because the layout takes them from spare scan
flops, which are clocked from clk (Spare cells). They need no enable, since
every lookup moves one stage in every cycle and the input register holds the
ID between lookups. Whenever a valid lookup reaches edge 1 or 2, the register
there holds that lookup's own ID, also with lookups back to back. In an idle
cycle they take values that the key register, gated by delay2_valid, never
captures. A profile write takes an edge 1 slot without a valid vector, so the
memory read that shared_profile takes in that slot belongs to no lookup. Like
the vector registers, neither has a reset.

.. list-table::
   :header-rows: 1

   * - Register
     - Edge
     - Clock
     - Input
   * - delay1_profile[5:0]
     - 1
     - clk, free-running
     - input_profile
   * - shared_profile[5:0]
     - 2
     - clk, free-running
     - read data bit 225 ? delay1_profile : 0

The enable of key byte 27 in the profile register (bit 195) takes read data
bit 195 and not bit 225, so the crossbar gives 0 in byte 27 when the profile
shares a table. Key bits 216 to 221 before the key register are the
crossbar's bits ORed with shared_profile, and bits 222 and 223 stay the
crossbar's.

The ID stage and the enable of byte 27 start from the profile memory's read,
as the L4 rule does, with several hundred picoseconds to spare. The six
crossbar paths into key_data[221:216] gain one OR2 at the key register, and
their setup slack in revision B's routed database must cover it.

Verification
~~~~~~~~~~~~

Revisions B and C are checked as revision A is, and in addition:

- equivalence of the edited netlist against the netlist resynthesized from the
  patched RTL. That netlist takes the changed module from the synthesis of the
  patched copy and every other module from revision A's synthesis of the same
  RTL, because Yosys mapped the unchanged SEC-DED decoders of the copy to other
  XOR trees, and the proof then left their 128-input parity bits undecided
- the bench on the patched RTL and on the netlist, with the revision B tests
  of both changes and every revision A run, checked against revision B's
  results. The sign-off command takes at most twelve runs, so the steps of
  ecc_sweep and ecc_mask run inside revb_ecc, after its own, and not as runs
  of their own.
- for revision C, the same runs checked against revision C's results, with
  revc_share in place of keys. revc_share shares one table among nine
  profiles of one layout, six of them with bit 225 set and some with bit 224,
  issues every ordered pair of them back to back, moves bit 225 in two
  rewrites and then repeats every step of keys. Every lookup with bit 225
  clear is checked against revision B's model. The key builder's own bench
  adds a revc_share run with idle cycles between lookups and bit 225 rewritten
  in one idle cycle between lookups.
- a [frozen] comparison of each edited database against revision A's routed
  database, and for revision C against revision B's, base layers included
- the scan shift simulation through the chains that took the new flops

Test
----

Every flop except the synchronizer and reset-synchronizer stages is replaced by
SDFHx* by an odb script after floorplan, and chains are stitched by location
after global placement. A chain stays inside one level and one clock domain and
holds at most 1,000 flops. Partitions declare scan_en, scan_in and scan_out in
their RTL, and the top connects them to its scan ports. The 24 chains are
mapped to levels as the interface specification gives (Top-level ports):
four to the key builder, four to each slice, three to the top's clk registers
and one to its ring_clk registers. A level can therefore hold at most 4,000
scan flops (key builder, each slice), and the top 3,000 on clk and 1,000 on
ring_clk. The first synthesis counts must show that they fit. SDFH has only a
QN output, so the chains invert, and the shift simulation allows for it.

Estimates
---------

The SRAM macros come with a typical-only model (0.7 V, 25 C) that is used at
every corner with a 10% derate. It gives a 218 ps read (240 ps derated) and
50 ps setup and hold at each input. Every figure that rests on it is an
estimate, including the SRAM read stages (edges 1 to 2, 6 to 7 and 8 to 9) and
the SRAM input hold at FF. The outlines and cell areas in Floorplan are
estimates until the first synthesis.

The sign-off command counts one level's registers and its bounding box, so our
own scripts measure insertion delay and skew across the hierarchy, port timing
with the neighbors' clocks, utilization, channel widths, the 2:1 outline and
the SLVT share.
