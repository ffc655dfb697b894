Timing constraints
==================

The block runs on two clocks. clk carries one lookup per cycle at 1.125 GHz,
and ring_clk carries the register ring at 200 MHz, asynchronous to clk. Every
level (atcam_top, key_builder, lookup_slice) has one SDC for the functional
mode and one for scan shift, named LEVEL.func.sdc and LEVEL.shift.sdc in
constraints/. Times are in ps and loads in fF, as in the kit's Liberty.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - clk
     - clk
     - 888.89 ps
     - 10,000 ps
   * - ring_clk
     - ring_clk (atcam_top only)
     - 5,000 ps
     - 10,000 ps

Uncertainty is 27 ps for setup and 8 ps for hold in both modes. Every level
derates cells and nets by 5%, early and late. The SRAM macros have a typical
view only, so the partitions derate their cell delays by 10% instead
(fakeram_256x128 and fakeram7_128x64 in the slice, fakeram7_64x256 in the key
builder).

The mode is set by case analysis on scan_en: 0 in func, so the scan flops take
D and the clock gates follow their enables, and 1 in shift, so the flops take
SI and every gate is open. Note that OpenSTA passes no clock edge through an
ICG whose SE is held at 1, so in a flow session the registers behind the gates
are untimed in shift mode. The sign-off times them.

Every input, clocks included, is driven by BUFx4_ASAP7_75t_R and every port
carries 10 fF. A partition's timing views must be written from a copy of its
SDC without the driving cells, because write_timing_model counts the clock
port's driver into every arc.

Top-level port budgets
----------------------

The neighbors' clocks arrive 500 ps after our clock pin, so the functional
budgets at the top are written against the pin edge, with no reference pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Max (ps)
     - Min (ps)
   * - lfv_* in
     - clk
     - 855
     - E
   * - res_* out
     - clk
     - -100
     - -E
   * - ring_in_* in
     - ring_clk
     - 2,500
     - E
   * - ring_out_* out
     - ring_clk
     - 1,500
     - -E
   * - scan_en, scan_in, scan_out (chains 0 to 22)
     - clk, against the mean
     - 266.67
     - 0
   * - scan_in[23], scan_out[23]
     - ring_clk, against the mean
     - 1,500
     - 0

E is the neighbors' clock edge, at which they launch new inputs and capture
our outputs. It is 500 ps at the slow corner. At the other corners it is our
own mean register arrival, because the neighbors' trees scale like ours. An
output must therefore not change before E plus the 8 ps hold uncertainty, which
puts a floor under the insertion of the output registers. The sign-off loads
one corner at a time and takes 500 ps where SIGNOFF_ROLE is slow. A session
that holds several corners (the flow's) takes the earliest E, which is exact
at FF and would over-repair hold at FF if the slow figure were used. The
output hold at SS then rests on the output registers' 500 ps insertion and is
judged by the sign-off. Because the ring ports share the rule, the ring_clk
tree needs an insertion near 500 ps as well, or delay on the ring outputs.

Before the clock tree is built, the flow times the top with ideal clocks, and
the func SDC gives both clocks an ideal latency of 500 ps, the common leaf
target. Registers and partition clock pins then sit where the clock plan puts
them. The tool adds a clock's ideal latency to every port delay on it, so the
delays written against the pin edge (vector, result and ring ports) take the
500 ps off again, and E is 500 ps. The scan ports count from the mean arrival
and need no change. Once clock_tree_built is set, the latency is 0 and every
delay is the one in the table. We do not use -network_latency_included for
this, because write_sdc drops it and the flow reads its own written copy from
the floorplan on.

The scan ports get 30% of their own clock's period against the mean register
arrival. Scan chain 23 holds the top's ring_clk registers, so its ports count
from ring_clk. In shift mode every port except the clocks and resets gets 30%
of 10 ns (3,000 ps) against the mean arrival of its clock, with a minimum of 0.

Partition port budgets
----------------------

The top balances the partitions' mean leaf arrival, not their pin arrival, to
one common leaf target. We therefore write every partition budget against the
partition's own mean register arrival (at_mean_arrival), so that it holds
whatever the partition's insertion delay turns out to be. The common leaf
target is 500 ps after the top's clock pin at SS. A partition's mean is within
20 ps of it and the top's leaves within 40 ps, so a top register and a
partition's mean can be 60 ps apart.

Between a top register and a partition register the usable time is the period
less the setup uncertainty, 888.89 - 27 = 862 ps. We estimate what each side
needs at SS, put the 60 ps window between a partition's mean and the top's
leaves on the top's side, split the rest equally, and round the top's share to
10 ps. That share is the partition's input or output delay. The vector inputs
are the exception, since their arrival is fixed by the specification's 855 ps.

The estimates behind the table are:

* scan flop clock to output 60 ps, setup 30 ps;
* buffered route on M4 to M6 about 0.6 ps per um, from the platform's M4
  figures of 20 ohm and 0.19 fF per um with a BUFx4 every 70 um;
* the write merge mux ahead of the broadcast register 35 ps;
* SRAM setup 55 ps (50 ps with the 10% derate);
* the top's port buffer and its route across the 5 um west strip 45 ps.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Top's side (ps)
     - Partition's side (ps)
     - Budget (ps)
     - Partition keeps (ps)
   * - key_builder lfv_* in
     - 855 + 45 - 500
     - pin to input register, 80
     - 400
     - 462
   * - key_builder key_valid, key_data out
     - 60 um route 35, merge 35, setup 30, window 60: 160
     - clock to output 60, 120 um route 70: 130
     - 450
     - 412
   * - key_builder cfg_valid, cfg_addr, cfg_data in
     - clock to output 60, 80 um route 50, window 60: 170
     - 120 um route 70, SRAM setup 55: 125
     - 450
     - 412
   * - key_builder cfg_done out
     - 80 um route 50, write sequencer 100, setup 30, window 60: 240
     - clock to output 60, 120 um route 70: 130
     - 490
     - 372
   * - key_builder rst_n in
     - clock to output 60, 80 um route 50, window 60: 170
     - pin register, route 30, setup 30: 60
     - 490
     - 372
   * - lookup_slice rst_n, bus_valid, bus_write, bus_data, table_id in
     - clock to output 60, 200 um of spine 120, window 60: 240
     - pin to register, 60
     - 520
     - 342
   * - lookup_slice res_* out
     - 200 um of spine 120, setup 30, window 60: 210
     - clock to output 60, 100 um route 60: 120
     - 480
     - 382

The slice abstract is placed four times, so the farthest copy sets each
figure. The bus runs farthest to the east pair's west-end pins, and the results
of the west pair run farthest to the east output registers, about 200 um in
both cases. table_id is tied at the top and is timed with the bus, so it needs
no exception. One register of the top's reset pipeline drives every
partition's rst_n, and the partitions register it again at the pin, so the
slice's reset is budgeted like the bus.

The minimum delay is 0 against the mean on every partition port. At SS the
neighbors launch at 500 ps, which is the common leaf target, and at FF at our
own mean arrival, so a vector bit or a top register's output reaches the
partition no earlier than the partition's mean arrival plus a clock to output
that we do not credit. The 60 ps window between the means is left to the top,
which times these wires with the partitions' views and places any hold buffer
in its own rows. The scan ports get 30% of the period against the mean, as at
the top. Note that a partition's scan pins are wired straight to the top's
scan ports, so both budgets lie on one path and each counts the same 266.67 ps
outside its own pins, which leaves nothing for the top's wire. The top's wire
lives on what the partition does not use of its 595 ps. At placement the slice
uses 69 ps at a scan input and 157 to 218 ps from clock to a scan output at SS.

Exceptions
----------

The partitions have no exception other than the mode's case analysis. Their
reset arrives synchronously from the top's reset pipeline and is budgeted like
any other input. The top has the following, in both modes unless the table
says otherwise. Each bound is one clk period (888.89 ps), the specification's
limit for crossings and asynchronous inputs, set with -ignore_clock_latency and
paired with a hold-only false path. There is no full false path, multicycle
path or clock group.

.. list-table::
   :header-rows: 1

   * - Paths
     - Reason
   * - From rst_n and ring_rst_n
     - Each reset enters only a two-flop reset synchronizer, which resolves an
       edge in any phase. The bound keeps the release arriving within one
       synchronizer cycle, and hold has no meaning for an asynchronous input.
       A zero input delay gives the path a clock, so that check_setup counts
       the synchronizer input as constrained.
   * - From clk or ring_clk into the first stage of any two-flop synchronizer
     - The request, the acknowledge and the clk reset state cross only there.
       The bound keeps each crossing inside one synchronizer cycle, so the
       handshake takes its designed number of cycles. The two clocks are
       asynchronous, so hold is not checked.
   * - Through the outputs of the ring node's request word registers
       (u_ring_node.request_*) into clk, and of the response flag register
       (u_write_staging.response_error) into ring_clk
     - The request word is loaded only while no request is up and is read by
       clk after the synchronized request. The response flag is held while
       the acknowledge is high and is read by ring_clk after the synchronized
       acknowledge, or masked to an error when that is not seen. Each is
       settled two destination cycles before it is sampled, so a path within
       one clk period needs no clocked check. The paths are named by the
       registers' output nets, which survive the flow's swap of the registers
       for scan flops. A -from clock beside -through nets crashes OpenSTA, so
       the launch clock is implied by the nets.
   * - Setup from scan_in[*], func mode only
     - With scan_en at 0 every scan flop takes D, so no register captures a
       scan input and its setup has no meaning. Hold stays timed. The path
       from the SW ports to the chain heads of the east slices carries the
       top's 30% budget and the partition's in series, and missed in flat
       timing by 9.7 ps at SS. The sign-off equivalence check of every level
       holds scan_en at 0 against RTL in which scan_in is never read, so no
       register's next state depends on scan_in in this mode. The shift mode
       times these paths in full.
