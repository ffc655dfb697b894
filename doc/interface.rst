Interface
=========

The key partitioner takes one lookup field vector per clk cycle from the parser,
builds a 256-bit key from it under a per-profile table and searches four tables
with it. Each table answers 12 cycles later with one result. Tables and
configuration are written over a register ring on ring_clk. This note gives
every port, format and register, and the outcome wherever two requests meet on
one address or resource. Bit 0 is the least significant bit of every field.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - clk
     - 1
     - in
     -
     - Lookup clock, 1.125 GHz
   * - rst_n
     - 1
     - in
     - async
     - clk domain reset, active low
   * - ring_clk
     - 1
     - in
     -
     - Ring clock, 200 MHz, asynchronous to clk
   * - ring_rst_n
     - 1
     - in
     - async
     - ring_clk domain reset, active low
   * - lfv_valid
     - 1
     - in
     - clk
     - A vector is present
   * - lfv_data
     - 512
     - in
     - clk
     - Lookup field vector, byte b is lfv_data[8b+7:8b]
   * - lfv_profile
     - 6
     - in
     - clk
     - Profile ID, selects one of 64 profile entries
   * - lfv_sideband
     - 1
     - in
     - clk
     - Non-first fragment marker, read by revision B only (Lookups, rule 1)
   * - res_valid
     - 4
     - out
     - clk
     - Result valid, bit t for table t
   * - res_hit
     - 4
     - out
     - clk
     - An entry matched (Lookups, rules 7 and 8)
   * - res_error
     - 4
     - out
     - clk
     - Uncorrectable error in the bucket row
   * - res_index
     - 36
     - out
     - clk
     - Rule index of the winning entry, res_index[9t+8:9t] for table t
   * - res_pointer
     - 64
     - out
     - clk
     - Pointer of the winning entry, res_pointer[16t+15:16t] for table t
   * - ring_in_valid
     - 1
     - in
     - ring_clk
     - A ring packet is present
   * - ring_in_data
     - 64
     - in
     - ring_clk
     - Ring packet
   * - ring_out_valid
     - 1
     - out
     - ring_clk
     - A ring packet is present
   * - ring_out_data
     - 64
     - out
     - ring_clk
     - Ring packet
   * - scan_en
     - 1
     - in
     -
     - Scan shift enable, 0 in functional operation
   * - scan_in
     - 24
     - in
     - clk, ring_clk
     - Scan chain inputs
   * - scan_out
     - 24
     - out
     - clk, ring_clk
     - Scan chain outputs

Scan chains 0 to 3 belong to u_key_builder, chains 4 + 4s to 7 + 4s to
u_slice<s>, chains 20 to 22 to the top's clk registers and chain 23 to the
top's ring_clk registers. Every functional input is ignored while scan_en is 1.

Lookups
-------

A lookup is issued by driving lfv_valid high with lfv_data, lfv_profile and
lfv_sideband for one cycle. One lookup can be issued every cycle, without
backpressure. Its four results appear on the res ports exactly 12 cycles after
the clk edge that sampled lfv_valid, all four in the same cycle and in issue
order. res_valid is 1 in that cycle and 0 in cycles that carry no result.
The parser drives lfv_sideband to 1 with a non-first fragment and to 0 with
every other lookup, in both revisions. The bit is read only with lfv_valid.

Three revisions are specified. Revision A (base) is the design as frozen,
revision B adds the first two late changes of the key partitioner
specification (Late changes (revisions B and C)), and revision C adds the
third to revision B. They differ only in rules 1 and 8 below, and revision C
differs from revision B only in rule 1.

The lookup proceeds as follows.

1. The profile entry ``P = profile[lfv_profile]`` is read. For each key byte k
   (0 to 31), ``key[8k+7:8k] = P[7k+6] ? lfv_data byte P[7k+5:7k] : 0``.
   Profile bits 224 to 255 are reserved and stored. In revision A (base) none
   of them affects a lookup. In revisions B and C, when lfv_sideband is 1 and
   P[224] is 1, key bytes 28 to 31 (key[255:224]) are 0. In revision C, when
   P[225] is 1, key byte 27 (key[223:216]) is {2'b00, lfv_profile} of the same
   lookup in place of the byte above, whatever P[195]. Bits 226 to 255 affect
   no lookup in any revision.
2. Each table t then uses its own slice configuration C. For each slice key
   byte j (0 to 19), ``skey[8j+7:8j] = key byte C.byte_select[j]``, giving a
   160-bit slice key.
3. The seven descriptor index bits are gathered from the slice key:
   ``didx[i] = skey[C.index_position[i]]`` for i = 0 to 6. A position above
   159 reads 0.
4. Descriptor D = descriptor[didx] is read. If D.valid is 0 the result is a
   miss with error 0.
5. Up to eight bucket bits are gathered: ``g[i] = D.enable[i] ?
   skey[D.position[i]] : 0`` for i = 0 to 7, and the row is
   ``(D.base + g) mod 256``. A position above 159 reads 0.
6. Every codeword of the row is decoded and corrected (SEC-DED below). An entry
   matches when its valid bit is 1 and, for every slice key bit b,
   ``mask[b] = 0 or skey[b] = value[b]``. A mask bit of 1 compares its bit.
7. The lowest matching entry wins. hit, index and pointer come from it. On a
   miss, index and pointer are 0.
8. error is 1 when any codeword of the row is uncorrectable. A correctable
   error is corrected and is not reported. In revision A (base), with an
   uncorrectable codeword the hit, index and pointer are still computed from
   the data bits as stored and reported beside error ("flagged hit").
   In revision B the result is then a miss with error 1, index 0 and pointer
   0, also when the other entry of the row is clean and matches.

The bucket memories have no defined contents after power-up. An unwritten
codeword decodes as uncorrectable when it reads as all zeros or all ones, and
about half the time when it holds random bits. Software therefore writes every
entry of every row that a valid descriptor can reach, with valid 0 in an entry
that holds no rule, before lookups can reach the row (for a new descriptor,
before it is written with valid 1). A row with an unwritten entry can read
with error set. In revision A a written entry that matches is then reported
beside the error (a flagged hit). In revision B the row then reads as a miss
with error, so the rules already written in it are not found while the table
is still being filled.

Table formats
-------------

Slice configuration (156 bits, one register set per table)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5j+4 : 5j, j = 0 to 19
     - byte_select[j], key byte (0 to 31) placed in slice key byte j
   * - 100 + 8i + 7 : 100 + 8i, i = 0 to 6
     - index_position[i], slice key bit for descriptor index bit i

Descriptor (128 bits, 128 per table, stored in two 128x64 memories)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8i+7 : 8i, i = 0 to 7
     - position[i], slice key bit gathered into row offset bit i
   * - 71 : 64
     - enable[7:0], enable[i] takes position[i] into the offset
   * - 79 : 72
     - base, added to the gathered offset modulo 256
   * - 80
     - valid
   * - 127 : 81
     - reserved, stored and ignored

Bits 63:0 are held in the first memory and bits 127:64 in the second.

Entry (346 bits, ENTRIES_PER_ROW = 2 per row, 256 rows per table). An entry is
three 120-bit groups, each stored as one SEC-DED codeword. Group g holds the
(value, mask) pairs of slice key bits 60g to 60g + 59, pair b at group bits 2b
(value) and 2b + 1 (mask), counting b from the group's first key bit. Group 2
holds 40 pairs and then the following fields.

.. list-table::
   :header-rows: 1

   * - Group 2 bits
     - Field
   * - 79 : 0
     - (value, mask) pairs of slice key bits 120 to 159
   * - 95 : 80
     - pointer
   * - 104 : 96
     - rule index
   * - 105
     - valid
   * - 119 : 106
     - spare, written as 0 by software and ignored

Entry e of a row is held in bucket memories 3e, 3e + 1 and 3e + 2 at the row's
address, group g in memory 3e + g.

Profile entry (256 bits, 64 entries, one 64x256 memory): bits 7k+6 : 7k hold
{enable, source byte[5:0]} of key byte k, bits 255:224 are reserved and are
written with the rest. Bit 224 zeroes key bytes 28 to 31 of a non-first
fragment in revisions B and C (Lookups, rule 1) and is ignored in revision A
(base). Bit 225 puts the profile ID in key byte 27 in revision C, so that
profiles can share a table, and is ignored in revisions A and B. Bits 226 to
255 are ignored in all three. Software writes the reserved bits as 0, and
sets bit 224 only in a profile whose non-first fragments are to lose their L4
bytes and bit 225 only in a revision C profile that shares a table. Bit 225 is
written as 0 in revisions A and B, so their configurations carry over to
revision C. A configuration that works in revision A with other values there
can zero the L4 bytes of some lookups in revision B, and can change key byte
27 in revision C.

SEC-DED code
------------

Each 120-bit group d is stored as a 128-bit extended Hamming codeword c.
Codeword bit position p (0 to 127) holds:

* p = 0: overall parity, so that the XOR of all 128 stored bits, after the
  inversion below is undone, is 0;
* p = 1, 2, 4, 8, 16, 32, 64: check bit j at p = 2^j, the XOR of the bits at
  every other position q with bit j of q set;
* every other position: data, with d[0] at p = 3, d[1] at p = 5 and so on
  upward through the positions that are neither 0 nor a power of two.

The check bits at p = 1 and p = 2 are stored inverted. On a read both are
inverted back, and then the syndrome s is the XOR of the positions of all set
bits 1 to 127, and the parity P is the XOR of all 128 bits.

.. list-table::
   :header-rows: 1

   * - s
     - P
     - Outcome
   * - 0
     - 0
     - clean
   * - any
     - 1
     - single error at position s (s = 0: the parity bit), corrected
   * - not 0
     - 0
     - uncorrectable

Because of the inversion, an all-zero and an all-one word both give s = 3 and
P = 0, so an unwritten or stuck row is reported as uncorrectable.

Register ring
-------------

The ring is a chain of nodes. A packet is one beat of ring_in_data with
ring_in_valid high, and the node sends packets on ring_out_data with
ring_out_valid. A packet that the node samples at a ring_clk edge is driven
on ring_out_data from the 1st ring_clk edge after that edge, changed or not,
so that the next node samples it two edges after this one did. The exception
is a request for this node that waits on the clk domain (below).

.. list-table::
   :header-rows: 1

   * - Bits
     - Request
     - Response
   * - 63
     - 0
     - 1
   * - 62 : 59
     - hop count
     - 0
   * - 58 : 56
     - opcode: 1 read, 2 write (others reserved)
     - status: 0 ok, 1 busy, 2 error
   * - 55 : 48
     - tag
     - tag of the request
   * - 47 : 32
     - register address
     - register address of the request
   * - 31 : 0
     - write data
     - read data of an ok read, 0 in every other response

A response is forwarded unchanged. A request with a hop count above 0 is
forwarded with the hop count reduced by one. A request with a hop count of 0
is for this node and is consumed. A ring-domain request (an own register, or
any request that is refused at once) is answered in its own slot: the
response is driven on ring_out_data from the 1st ring_clk edge after the edge
that sampled the request, as a forwarded packet would be. Refused at once, in
the own slot: busy, the error while CLK_IN_RESET is 1, a bad address or
opcode, a read of a write-only register and a write to ID. The clk side
refuses a COMMIT that fails its own checks, after its slot has left empty. A
request for the clk domain is passed across, its slot leaves empty, and its response is sent
in the first cycle after completion in which no other packet leaves the node. Software keeps gaps in the ring traffic
so that this response can leave.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Function
   * - 0x0000
     - ID
     - R
     - ring_clk
     - 0x41544331
   * - 0x0001
     - STATUS
     - R, W1C
     - ring_clk
     - [0] CLK_RESET_SEEN, sticky, set while the clk domain is in reset and by a ring reset,
       cleared by writing 1. [1] CLK_IN_RESET, the synchronized clk reset.
       [2] BUSY, a clk-domain request is outstanding. [31:3] read 0
   * - 0x0100 + w, w = 0 to 11
     - STAGE[w]
     - W
     - clk
     - Staging word w, staging bits 32w+31 : 32w. Sets fill bit w
   * - 0x0110
     - ECC_INJECT
     - W
     - clk
     - Error injection for the next entry commit (below)
   * - 0x0120
     - COMMIT
     - W
     - clk
     - Sends the staged data to a table (below)

A read of a write-only register, a write to ID, an access to any other address
and a reserved opcode get an error response and change nothing.

The staging buffer is 384 bits, with a 12-bit fill mask. COMMIT's write data
names the target.

.. list-table::
   :header-rows: 1

   * - COMMIT bits
     - Field
   * - 1 : 0
     - kind: 0 slice configuration, 1 descriptor, 2 entry, 3 profile
   * - 3 : 2
     - table (slice configuration, descriptor, entry)
   * - 5 : 4
     - entry within the row (entry)
   * - 7 : 6
     - reserved, ignored
   * - 15 : 8
     - address: row 0 to 255, descriptor 0 to 127, profile 0 to 63
   * - 16
     - keep: the staging buffer and its fill mask stay as they are
   * - 31 : 17
     - reserved, ignored

A field that the kind does not use is ignored.

.. list-table::
   :header-rows: 1

   * - Kind
     - Staging bits used
     - Words that must be filled
   * - slice configuration
     - 155 : 0
     - 0 to 4
   * - descriptor
     - 127 : 0
     - 0 to 3
   * - entry
     - 359 : 0, group g in bits 120g+119 : 120g
     - 0 to 11
   * - profile
     - 255 : 0
     - 0 to 7

A commit whose words are not all filled, whose descriptor address is above 127,
whose profile address is above 63 or whose entry is not below ENTRIES_PER_ROW is
refused with an error response and changes nothing, and the fill mask stays as
it was. An accepted commit clears the fill mask, so the next commit needs all
its words staged again and cannot mix words of two staged items. With keep
set, the staging buffer and fill mask stay, so a staged entry can be committed
to several rows (a rule replicated in several buckets) by COMMIT alone. A clk
reset also clears the fill mask. A commit's response is sent once its last
write has been performed, and an ok response always means that every word of
the commit was performed.

ECC_INJECT applies to the next accepted entry commit and is then cleared. Bits
6:0 and 14:8 are two codeword bit positions, bits 7 and 15 their enables and
bits 17:16 the group (0 to 2) whose stored codeword gets the flips. Group 3
plants no error. With one enable a single-bit error is planted, with both a
double-bit error, and with equal positions and both enables nothing changes.

Write ordering
--------------

Writes use idle cycles: a write word is sent into the lookup pipeline in a cycle
in which no valid key leaves the key builder, and waits otherwise. The words of
an entry are sent at least two cycles apart, since each codeword is encoded in
the cycle after the previous word was sent, so an entry needs three idle cycles
that are not adjacent. Under continuous traffic (lfv_valid high every cycle)
writes wait indefinitely.

* A slice configuration or a descriptor is one word and is atomic. An entry is
  three words. The first two are held in the slice and change no memory, and
  the third writes all three codewords in one cycle, so a lookup sees the old
  entry or the new one, never a mix.
* Each write is performed at the pipeline stage where a lookup uses that table.
  A lookup issued before the write word was sent sees the old contents, and one
  issued after it sees the new. A lookup and a write never use one memory in
  the same cycle.
* A profile write is performed by the key builder at its first cycle without a
  valid vector at the profile memory. The top sends no later write until the
  key builder reports it done, so writes take effect in the order software
  commits them, profile writes included.
* A lookup issued in the cycle after a commit's response left the ring node sees
  the committed data.
* Only one clk-domain request is outstanding at a time. A request for the clk
  domain that arrives while one is outstanding gets a busy response and changes
  nothing. CLK_IN_RESET's error comes before busy, and busy before a COMMIT's
  own checks. A request stays outstanding, and BUSY stays 1, until at most two
  ring_clk edges after its response left the node. After a ring reset BUSY is
  1 until the clk side's acknowledge is low.

Resets
------

Either domain can be reset alone while the other runs. SRAM contents and the
slice configuration registers survive every reset.

.. list-table::
   :header-rows: 1

   * - State
     - rst_n
     - ring_rst_n
   * - Descriptors, entries, profiles (SRAM)
     - kept
     - kept
   * - Slice configuration (byte selects, index positions)
     - kept, no reset
     - kept
   * - Staging fill mask, ECC_INJECT
     - cleared
     - kept
   * - A commit in progress
     - cancelled, answered with an error
     - finished, not answered
   * - Held entry words in each slice
     - cleared
     - kept
   * - Lookups in flight
     - dropped, apart from those whose result is due before the 5th edge
     - unaffected
   * - Packets in the ring node
     - forwarded as usual
     - dropped
   * - CLK_RESET_SEEN
     - set
     - set

The slice configuration registers have no reset, so their contents after
power-up are undefined. Software writes the configuration of every table after
power-up, before it uses any lookup result.

clk reset (rst_n low). While it is low and for the synchronizer delay after,
lfv_valid is ignored. res_valid is 0 from the 5th clk edge counted from the
first that samples rst_n low until that delay has passed (Reset timing below),
so a lookup whose result is due at the 1st to 4th of these edges still gives
its result. The ring node sees
the reset through a synchronizer. While CLK_IN_RESET is 1 it raises no request, answers every
clk-domain request with an error response and sets CLK_RESET_SEEN. A request
that the clk side had not finished when the reset arrives is answered with an
error, however short the reset. One that it had finished can still be answered
ok. A commit caught by the reset may have been performed in part only at the
granularity of whole words: every word already performed is complete, and an
entry whose third word was not performed is left as it was. After the reset,
the clk side takes a new request only after it has seen the request line low,
so no request is taken twice. Lookups issued after the reset see the tables and
the slice configuration as they were before it, apart from the words of a
commit that it caught.

Whether a word of that commit was performed depends only on its slot edge,
the clk edge that sampled lfv_valid low for the idle cycle that the word
takes (the edge at which a lookup in its place would have been issued). A
slice configuration or descriptor word is performed exactly when its slot
edge comes before the first edge that samples rst_n low, so a word whose slot
edge is that first edge is dropped. The third word of an entry is performed
exactly when its slot edge comes at least three edges before the first edge
that samples rst_n low, because the bucket memories are written two edges
after the descriptor memories. Either way the commit can be answered with an
error. A profile word is performed exactly when its slot edge comes at most
three edges after the first edge that samples rst_n low, and is dropped when
it comes four or more edges after it; the commit is answered with an error
either way.

Software reacts to CLK_RESET_SEEN by staging again and repeating any commit
that was not answered with ok. Nothing else needs to be written.

ring reset (ring_rst_n low). From the 3rd ring_clk edge counted from the first
that samples ring_rst_n low, ring_out_valid is 0 and no packet is taken or forwarded, and the first
packet taken after the reset is the one sampled at the 3rd edge that samples
it high (Reset timing below). The node still takes the packets sampled at that
first edge and the next, and forwards one taken at the first of them at the
second. A request caught by the reset gets no
response. If the clk side had already taken it, it is performed in full.
Otherwise it is dropped. After the reset, the ring node raises no new request
until the clk side's acknowledge is low.

The clk side never acknowledges a command whose request fell while it was
being performed, so its completion is not taken as the answer to a later
request. A request raised after a ring reset is taken only once the clk side
has finished the command that it held, and waits with it under continuous
traffic. A staging write sent after the reset therefore cannot change the
words of a commit that is still being sent, and its ok response means that the
word is staged.

Reset timing. Both resets pass a two-flop synchronizer, and the clk reset then
passes two pipeline registers on its way across the die. The pipeline reset
is held for at least four cycles, so a shorter rst_n pulse acts as a four-cycle
one.

.. list-table::
   :header-rows: 1

   * - Event
     - Clock edge, counted from the first edge that samples the new level
   * - res_valid is 0 (rst_n low)
     - from the 5th clk edge on
   * - first lookup taken (rst_n high)
     - lfv_valid sampled at the 6th clk edge, and no earlier than the 10th
       edge counted from the first edge that sampled rst_n low since the
       pipeline reset was last high (that edge is the 1st)
   * - CLK_IN_RESET set (rst_n low)
     - within 3 ring_clk edges after the clk domain's synchronizer output falls
   * - CLK_IN_RESET cleared (rst_n high)
     - 32 clk cycles after the pipeline reset rises (the 4th clk edge, or
       later after a short pulse), then within 3 ring_clk edges
   * - ring_out_valid is 0 (ring_rst_n low)
     - from the 3rd ring_clk edge on
   * - first ring packet taken (ring_rst_n high)
     - ring_in_valid sampled at the 3rd ring_clk edge

CLK_IN_RESET is stretched by 32 clk cycles so that the ring side sees even a
clk reset that falls between two ring_clk edges, and answers the request
outstanding at that reset. A ring reset sets CLK_RESET_SEEN, since a clk reset
during it would leave no record. When a set and a write-1 clear of
CLK_RESET_SEEN meet in one cycle, the set wins. The set by a ring reset ends
with the reset, so a clear taken at the first packet edge after it clears the
bit. Because a clk reset clears the fill mask, software
stages the words again before it repeats a commit that was not answered ok.

Partition ports
---------------

key_builder

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Function
   * - clk, rst_n
     - 1
     - in
     - Clock and synchronous reset from the top's reset pipeline
   * - lfv_valid, lfv_data, lfv_profile, lfv_sideband
     - 1, 512, 6, 1
     - in
     - Straight from the top ports
   * - key_valid, key_data
     - 1, 256
     - out
     - Key register, three cycles after the input register
   * - cfg_valid, cfg_addr, cfg_data
     - 1, 6, 256
     - in
     - Profile write, held stable until cfg_done
   * - cfg_done
     - 1
     - out
     - One-cycle pulse after the profile memory was written
   * - scan_en, scan_in, scan_out
     - 1, 4, 4
     - in, in, out
     - Scan

lookup_slice

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Function
   * - clk, rst_n
     - 1
     - in
     - Clock and synchronous reset from the top's reset pipeline
   * - bus_valid, bus_write, bus_data
     - 1, 1, 256
     - in
     - Broadcast word, a key (bus_valid) or a write word (bus_write)
   * - table_id
     - 2
     - in
     - Table number of this slice, tied at the top
   * - res_valid, res_hit, res_error, res_index, res_pointer
     - 1, 1, 1, 9, 16
     - out
     - Result register
   * - scan_en, scan_in, scan_out
     - 1, 4, 4
     - in, in, out
     - Scan

The write word on bus_data is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 255 : 254
     - table
   * - 253 : 251
     - target: 0 slice configuration, 1 descriptor, 2 entry group 0 to the
       holding register, 3 entry group 1 to the holding register, 4 entry
       group 2 and commit
   * - 250
     - 0
   * - 249 : 248
     - entry within the row (targets 2 to 4)
   * - 247 : 240
     - address (descriptor 0 to 127, row 0 to 255)
   * - 239 : 0
     - data: configuration bits 155:0, descriptor bits 127:0, or one codeword
       in bits 127:0

A slice takes only words whose table field equals table_id. The holding
register keeps two codewords. Target 4 writes the held group 0 and group 1
codewords and the word's own group 2 codeword into the entry's three memories
in one cycle, and clears the holding register. A clk reset also clears it.

The cfg port carries profile writes. The top raises cfg_valid with cfg_addr and
cfg_data and holds all three until it samples cfg_done high. The key builder
writes the memory in its first cycle whose input register holds no valid
vector, and raises cfg_done for the following cycle. It writes at most once
for each rise of cfg_valid. A request raised while the key builder is in reset
is not written, even when it is still held after the reset ends. cfg_valid
must fall before the next request is taken.
