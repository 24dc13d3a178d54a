Huangpu-HJE plan
================

Huangpu-HJE is the shuffle hash-join engine of one node of an eight-node
accelerator, built in ASAP7 for 1.06 GHz at SS, 0.63 V and 100 C. The host
streams tuples into the engine. The shuffle partition hashes each key with
CRC-32C and sends the tuple over the fabric to the node that owns the hash,
and every node joins the tuples that it receives in four join slices. The
interface specification gives what is seen at the ports and registers. This
plan gives the structure, the clocking, the sizes and the floorplan.

Design and data flow
--------------------

A join has two phases, build and probe. For each phase the host writes the
node number and the tuple count through the register port, starts the phase
and streams the tuples at two a cycle. The host keeps two barriers across the
eight nodes: probes start only after every node reads build done, and the next
join starts only after every node reads probe done.

Shuffle partition
~~~~~~~~~~~~~~~~~

- Ingress takes a host beat of two tuples a cycle, computes the destination
  of each from h[2:0] and writes both into eight destination queues. A queue
  is two 1R1W 64x64 banks (fakeregfile_64x64), one for even and one for odd
  tuples, and holds four 32-tuple batches of 16 rows in each bank. Any two
  queues, or one queue twice, can be written in one cycle.
- When both tuples of a beat go to one queue and the lower one closes a
  batch, the upper one opens the next batch in the same cycle. The closing
  tuple is the 32nd, so the two always fall in different banks. The closed
  batch's CRC waits in a register of its own for its slot. Only when the
  next batch's slot is still taken, with three batches closed, does the
  upper tuple wait a cycle, and ingress with it.
- Each queue keeps a running IEEE CRC-32 of its open batch, so the header can
  carry it without a second pass over the data.
- The transmit arbiter sends full batches round robin to destinations that
  hold a link credit. At the end of the stream each destination gets one
  batch marked end of stream once it has no full batch left, in order 0 to 7.
  Full batches of other destinations can go between them.
- Transmit frames a batch as a header beat and up to 16 data beats. It sends
  17 reset headers and a credit header after every core reset, returns
  lane-buffer credits in its headers, and drives fab_tx from a three-beat
  buffer.
- Receive checks the CRC-16 of every header and the CRC-32 of every batch and
  writes each batch into one of eight 16-row slots of two 1R1W 128x64 lane
  buffers (fakeregfile_128x64), even tuples in lane 0 and odd in lane 1.
- Lane output releases a batch only when this node can take it (a build batch
  while this node builds the same join, a probe batch once its build is done),
  oldest slot first. It recomputes slice, bucket and stash index from the key
  and drives two lanes to the top.

Join slice
~~~~~~~~~~

- BUCKETS is the sizing parameter, 512 as built and 256 to 512 accepted. Two
  256x128 banks (fakeram_256x128) hold the buckets, chosen by the bucket's top
  bit, two 64-bit slots a row. The macro has no write mask, so a build writes
  the whole row.
- Valid bits are 2 x BUCKETS flops in clock-gated groups of eight buckets, so
  a new join clears them all in one cycle. The stash is one 128x64 macro
  (fakeram7_128x64), direct mapped by the stash index, with 128 valid flops.
- The pipeline has four stages. S holds the head of the input buffer and
  selects its valid bits, R reads the bank row and the stash entry, W merges
  a build into the first free slot or else a free stash entry and compares a
  probe, and M sends the hits to the match FIFO. A build holds the bank port
  for two cycles. W forwards its new valid bits to the next build in S when
  the bucket or stash index is the same.
- A build that finds both slots and its stash entry full is dropped. A0 keeps
  no record of it, and A1 sets the dropped-build flag of status word 0.
- A probe issues only while the match FIFO has three free entries for it and
  for every probe still in flight. Hits leave in the order slot 0, slot 1,
  stash.

Top
~~~

- Ingress registers host_in at the west edge in a two-entry skid buffer and
  carries the beats to the shuffle in one more stage under credits. It accepts
  exactly ceil(COUNT/2) beats a phase.
- Dispatch takes the two lanes to the four slices by the slice bits, under
  credits to each slice's input buffer. The lanes are independent, because the
  order of builds that meet in a slice is free. When both lanes want a
  slice's last credit they take it in turn.
- Merge takes the four match streams round robin into a four-entry result
  FIFO and the res_out register.
- The sequencer runs idle, build, build done, probe and probe done from the
  register commands and the done signals of the shuffle, the slices, dispatch
  and merge. A phase is done once these have been quiet for eight cycles.
- The register block holds the register map, the counters and the status
  capture, and the register port carries requests from reg_clk into clk.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Memories
   * - Top
     - hje_top
     - one
     - none of its own
   * - Shuffle partition
     - hje_shuffle
     - u_shuffle
     - 16 fakeregfile_64x64, 2 fakeregfile_128x64
   * - Join slice
     - hje_slice
     - u_slice0 to u_slice3
     - 2 fakeram_256x128, 1 fakeram7_128x64 each

Both partitions are hardened and the top is closed around them. There are 30
SRAM macros in all. Every SRAM, clock gate and synchronizer sits behind a
wrapper (hje_sram_*, hje_rf_*, hje_icg and hje_sync). The SDC clocks are clk
and reg_clk, and the modes are func and shift.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Reaches
   * - clk
     - 0.943 ns
     - 10 ns
     - Every partition and the top
   * - reg_clk
     - 5.0 ns, asynchronous to clk
     - 10 ns
     - The reg_clk half of the register port only

Resets
~~~~~~

rst_n and reg_rst_n are sampled by two-flop synchronizers in the top, each in
its own clock. No ASAP7 scan flop has an asynchronous reset, so every other
register has a synchronous one. The core synchronizer feeds two registers,
part_rst for the partitions and top_rst for the top's own logic, so both leave
reset on the same edge. The shuffle registers rst once more before it fans
out. Each partition reports rst_done, and the top keeps host_in_ready low, the
merge stopped and the register port closed until all five have done so. The
minimum reset lengths and the effect of each reset alone are in the interface
specification.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The register port is the only clock crossing. A four-phase request in reg_clk
flips a request toggle, which a two-flop synchronizer carries into clk. The
address, write flag and write data are held in reg_clk flops whose clock is
gated off while an access is open, so clk takes them without synchronizers.
The clk half performs the access, holds the read data and flips an acknowledge
toggle, which is synchronized back. reg_ack rises once the toggles agree, and
reg_rdata is loaded only then. An access starts only on an edge at which
reg_req itself is still high as well as the request register, because the
hold flops take the bus on that edge and the bus is stable only while reg_req
is high; a request dropped before its start leaves nothing to come back. A
flag records an access whose reg_req fell after its start and before the
acknowledge. Its acknowledge then only frees the port, so that the next
request waits for the dropped access to come back (about 6 reg_clk cycles
at most) and gets its own acknowledge. reg_req is read directly there, since
the request register sees a fall a cycle late.

The crossing resets as one unit:

- Each reset is carried into the other half through a synchronizer, and a
  hold register keeps it asserted until the other half is seen in reset. A
  reset shorter than a cycle of the other clock therefore still resets both
  halves.
- The request toggle clears only once the clk half is seen in reset, and the
  acknowledge toggle and the held read data clear only once the reg_clk half
  is seen in reset. A toggle that the other side could still see never
  changes alone, so no access is repeated and no stale acknowledge rises.
- A request is taken only while both halves are out of reset and every
  partition has left reset.

The constraints bound every path between the clocks to one core period
(943 ps) with a maximum delay and check no hold across them. The held data is
stable for at least two core cycles before the synchronized toggle enables
its capture, so one period of delay keeps it settled. The reset pins get the
same bound to their first synchronizer stage.

Test
~~~~

- Full scan. Every flop is a scan flop, and scan_en selects the scan path and
  also opens every clock gate of a register. B0's memory clock gates take no
  scan enable (Stepping B0).
- Clock gates are the kit's ICG cell behind hje_icg. They gate the data
  registers of FIFOs, buffers, output stages and valid-bit groups.
- Each level has six chains, stitched by location after a first global
  placement, 36 in all at the top's ports (scan_in[35:0], scan_out[35:0]).
  The RTL drives scan_out low. A chain holds about 700 flops. Every chain
  ends on a spare flop on the ungated clock whose D is tied low, so that
  every scan_out is known one clock into reset, and never on the first stage
  of a synchronizer.
- Shift mode runs both clocks at 10 ns with scan_en high. scan_en gets a
  buffer tree in every level.
- The tester pulses clk and reg_clk together in shift, so the shift mode
  times them as one clock, with setup and hold at every scan input between
  them. Hold from reg_clk to the D pins of the register port's clk flops is
  not checked there, since every flop takes SI while scan_en is high
  (make check-shift-exception-STEPPING proves it on each top). Capture is
  timed by the func mode, in which the clocks are asynchronous, so a test
  program pulses one clock at a time in capture.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

Two tuples a cycle is the beat rate of every stage in both directions. A full
batch takes a header and 16 data beats, so the fabric link carries at most 32
tuples in 17 beats, 1.88 tuples a cycle. The throughput goal is 1.75 host
tuples a cycle over a build, which leaves about 7% of the link for credit
headers, the end-of-stream flush and dispatch stalls.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Basis
   * - Link ceiling
     - 1.88 tuples a cycle
     - 32 tuples in 17 beats
   * - Throughput goal
     - 1.75 host tuples a cycle
     - 93% of the link ceiling
   * - Build capacity
     - 2.0 tuples a cycle
     - four slices at one build every two cycles
   * - Probe capacity
     - 4.0 tuples a cycle
     - four slices at one probe a cycle
   * - Result port
     - 1 match a cycle
     - one 96-bit match a beat

The workload run (test=workload) builds 16,384 tuples, several times the
1,024 that the batch queues hold. Its host rate counts the host side from the
first host beat to the last, and the loopback fabric, the lane buffers and
the queues can still hold about 1,300 tuples when the last beat is taken, so
it does not show a receive side that builds too slowly.
Sign-off's bench run at commit b262703 gave 1.845 host tuples a cycle (FIGURE
host_tuples_per_cycle), and the reference model gives 1.855 over the whole
phase. The same run offers 96 probe batches at the link's full rate and fails
when the engine takes them at less than 1.75 tuples a cycle. It reads 1.882
(FIGURE receive_tuples_per_cycle), and 1.662 in a trial with the two lanes
serialized where they meet on one slice, which is why each slice input takes
both lanes in one cycle.

Build capacity is only 6% above the link ceiling, and it holds only while the
hash spreads the tuples evenly over the slices. A skewed build stream is paced
by its busiest slice, which the credits to its input buffer pass back to the
lane buffers and the fabric.

In a uniform shuffle of eight nodes each node receives, over a build, as many
tuples as it sends, so its host rate holds only while its receive side
builds as fast. The rate bench (test=build_rate, make check-build-rate)
feeds the receive side from seven remote nodes at every lane-buffer credit
with uniform keys. Even a uniform spread puts a run of tuples on one slice
now and then, and a slot of the lane buffers is freed only once both lanes
have read it, so a lane held up behind a full slice input holds slots that
the fabric needs. With eight entries per slice input and lane 0 always
first on a slice's last credit, the receive side built 1.713 to 1.721 tuples
a cycle and the controller waited for a credit in 9% of cycles. Ten entries,
and the two lanes taking turns at a last credit, raise it to 1.797 to 1.806
tuples a cycle (1.789 to 1.803 with this node's own stream running), for 168
flops per slice and one in the top.

Port controller credits
~~~~~~~~~~~~~~~~~~~~~~~

The fabric port controller buffers K batches for each destination and grants
K credits to each. We set K = 4 (FABRIC_CREDITS).

- K must be at least two. Under the A1 grant rule a full batch needs two
  credits and the last one is kept for the end-of-stream batch. With K = 1 no
  full batch can go, every queue fills and end of stream never comes. The link
  model shows this deadlock at K = 1 and none at K = 2.
- K = 4 lets one destination stream alone under A1, with three batches in
  flight, as long as a credit returns within 3 x 17 = 51 cycles.
- A reset header carries each destination's credits in a 2-bit count in which
  0 stands for four, so four is the largest K that the header can set.

Buffer depths
~~~~~~~~~~~~~

A boundary link under credits has a round trip of about four cycles: the
sender's output register, the receiver's input register, the credit pulse
register and the sender's counter. Four credits therefore keep such a link at
one entry a cycle.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Depth
     - RTL name
     - Reason
   * - Host beats, top to shuffle
     - 4 beats
     - HOST_CREDITS
     - Boundary round trip at one beat a cycle
   * - Host skid buffer at host_in
     - 2 beats
     - top ingress
     - host_in_ready is registered, so one beat can arrive after ready falls
   * - Batch queue, each destination
     - 4 batches (2 x 64 rows)
     - fakeregfile_64x64
     - A 64-row bank holds four batch halves of 16 rows. One batch fills
       while three wait for credits or are sent
   * - Transmit output buffer
     - 3 beats
     - BUFFER_DEPTH in hje_shuffle_tx
     - A data beat is read in the cycle it is issued and enters a cycle later,
       so three places carry one beat a cycle behind a registered ready
   * - Lane buffers
     - 8 slots of 16 rows in each lane
     - LANE_SLOTS, fakeregfile_128x64
     - A 128-row buffer holds eight batch halves of 16 rows, one slot a
       credit
   * - Lanes, shuffle to dispatch
     - 4 entries each
     - LANE_CREDITS
     - Boundary round trip
   * - Slice input buffer
     - 10 entries (9 and the stage S register)
     - SLICE_IN_CREDITS
     - Both lanes can write in one cycle, so two entries a cycle over the
       round trip, and more to ride out the uneven spread of a uniform build
       (Throughput)
   * - Match FIFO, each slice
     - 16 matches
     - MATCH_DEPTH in hje_slice
     - Thirteen keep one-hit probes issuing every cycle under the three-entry
       reservation, and three more let a three-hit probe issue while the FIFO
       drains
   * - Matches, slice to merge
     - 4 entries each
     - MATCH_CREDITS
     - Boundary round trip
   * - Result FIFO
     - 4 entries and the res_out register
     - RESULT_DEPTH in hje_top_merge
     - Merge grants only against a free place, so res_out_ready can fall at
       any cycle without loss

Probe-to-result latency
~~~~~~~~~~~~~~~~~~~~~~~

A probe's match must reach res_out_valid within 16 cycles of the lane
buffer's read data, without contention. The budget is shared out as follows,
and the last column counts the registers that the RTL puts on the path.

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
     - Budget
     - As built
   * - Shuffle
     - Lane-buffer read data
     - Lane pins
     - 2
     - 2 (lane head, lane output)
   * - Top dispatch
     - Lane pins
     - Slice input pins
     - 2
     - 2 (lane FIFO, slice input register)
   * - Slice
     - Slice input pins
     - Match pins
     - 7
     - 7 (lane register, S, R, W, M, match FIFO, match output)
   * - Top merge
     - Match pins
     - res_out_valid
     - 4
     - 3 (match buffer, stage register, res_out register)
   * - Total
     -
     -
     - 15
     - 14

The as-built column is read from the RTL. The flush run (test=flush, sign-off
bench run at commit b262703) measures 21 cycles from the fab_rx beat that
carries the probe (FIGURE link_to_result_cycles). Less the seven cycles of the
receive checks and the lane-buffer write, that is 14 cycles (FIGURE
probe_to_result_cycles), as counted above.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition pin is a flop or feeds one, so the top's wire between two
partition pins, or between a pin and a top flop, gets what is left of the
period after both ends. The partition constraints give every pin an external
delay of 0.70 x 943 = 660 ps.

- Inside a partition each side keeps 943 - 660 - 28 = 255 ps for its flop
  and its pin buffer (28 ps is the setup uncertainty).
- The top's wire gets 943 - 28 - 30 - 255 - 25 = 605 ps, taking 30 ps of
  skew between the levels and 25 ps for the top flop's setup.
- The shuffle's fabric pins run straight to the top's fabric ports. They get
  the top's 380 ps and 100 ps for the port buffer and the wire to the notch
  edge, 480 ps in all.

Power
~~~~~

.. list-table:: SRAM power for IR drop
   :header-rows: 1

   * - Macro
     - Each
     - Count
     - Total
   * - fakeram_256x128
     - 4 mW
     - 8
     - 32 mW
   * - fakeram7_128x64
     - 2 mW
     - 4
     - 8 mW
   * - fakeregfile_128x64
     - 2 mW
     - 2
     - 4 mW
   * - fakeregfile_64x64
     - 1 mW
     - 16
     - 16 mW

That is 10 mW in each slice, 20 mW in the shuffle and 60 mW in all, about
95 mA at 0.63 V before the logic. With the logic at the router's default
activity the top's grid estimate takes 24 mW for each slice, 66 mW for the
shuffle and 10 mW for the top's own cells, 172 mW in all (run record
hje_top_route). The workload's activity has not been used yet.

Sign-off's own power check adds these memory figures to the power that the
memories' Liberty files state, which for the shuffle's eighteen is 125 mW. On
the workload at TT the shuffle then draws 133.8 mW and a slice 22.3 mW (run
record hje_partitions_signoff). The top's grid estimate above takes 66 mW for
the shuffle, so it is low by that difference if the Liberty figure holds.

Static IR drop is limited to 3% of 0.63 V, 18.9 mV, on each rail. The drops of
the levels add along the path from a bump to a cell, so we share the limit
out: 1% (6.3 mV) inside each partition from its M5 supply pins, and 2%
(12.6 mV) in the top from the bumps to the partition pins and to its own
cells. In their whole sign-off runs a slice reads 0.30% and the shuffle 0.96%
on VDD, 0.04 points inside its share, with the worst point on a queue bank
(run record hje_partitions_signoff).

Cell counts
~~~~~~~~~~~

.. list-table:: Cells at first synthesis, commit 8bfa3d9 (run record synth_first)
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Planned now
   * - hje_slice, each
     - 20,000
     - 11,736
     - 12,000
   * - hje_shuffle
     - 19,000
     - 16,792
     - 17,000
   * - hje_top, its own
     - 12,000
     - 6,333
     - 6,500
   * - All
     - 111,000
     - about 70,000
     - about 71,500

The counts are synthesized cells before scan insertion, repair and spares,
without the SRAM macros. The engine's total is 70,069 cells, of which 24,149
are registers. Placement adds tap and tie cells, at least 2% spares and repair
buffers. Registers are the bulk of a slice (4,174 of 11,736, of which the
match FIFO holds 1,668 and the bucket valid bits 1,024). The
slice is built with BUCKETS = 512, the upper end of the accepted range, so
BUCKETS cannot bring it nearer its estimate, and we correct the planned sizes
to the synthesized counts. The sign-off cell ceilings stay at twice the old
estimates and only guard against runaway synthesis.

Floorplan
---------

The die is a rectangle with its northeast corner notched for the fabric port
controller, the notch a quarter of the width and a third of the height.

.. code-block:: text

      y
    341 +---------+----------------+.........+
        | top     |   u_shuffle    |  notch  |  fab_tx on the notch's
        | logic   |                |         |  vertical edge
        |         |                |         |
    218 +---------+----------------+---------+  fab_rx on its horizontal edge
        |    u_slice0      |    u_slice1      |
        |                  |                  |
        +------------------+------------------+  plain channels, 12 um at most
        |    u_slice2      |    u_slice3      |
        |                  |                  |
      0 +-------------------------------------+ x
        0   register port, clocks, scan      235

Outline
~~~~~~~

The die is built around the partitions' outlines at 53% utilization,
109.7 x 99.4 um for a slice and 126.1 x 114.5 um for the shuffle (squarer
since commit c3d4177 to relieve its routing). The slices stand in a two by
two array from an edge strip of 4.3 um on the west and 6.5 um on the south,
which holds more port buffers, with channels of 8.6 um between the rows and
6.9 um between the columns. From these:

- Width. The slice band needs 4.3 + 2 x 109.7 + 6.9 + 4.3 = 235 um, and that
  sets the width. The north band holds the west strip, the top logic, the
  shuffle, a 4.3 um strip for the fabric pin buffers and the notch, a quarter
  of the width. That leaves 0.75 x 235 - 4.3 - 126.1 - 4.3 = 41.5 um for the
  top logic, which needs about 20 um (6,333 cells, 1,230 um2, 2,330 um2 at
  53%).
- Height. 6.5 + 2 x 99.4 + 2 x 8.6 (channels) + 114.5 + 4.3 (north strip) =
  341 um.
- Notch. 59 um wide, a quarter of 235, and 123 um high, the shuffle's height
  and two strips, which is 36% of the height.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die
     - Notch
   * - First cut, before synthesis
     - 250 x 310 um
     - 62 x 104 um
   * - Derived above
     - 235 x 341 um
     - 59 x 123 um
   * - Laid out (run record hje_top_route, commit 478fc42)
     - 235.008 x 341.280 um, 72,970 um2 without the notch
     - 58.752 x 123.120 um
   * - Laid out with ten-entry slice inputs
     - 235.008 x 341.280 um, 72,970 um2 without the notch
     - 58.752 x 123.120 um

Partitions and channels
~~~~~~~~~~~~~~~~~~~~~~~

- The shuffle stands 4.3 um west of the notch's vertical edge, with its
  fabric pins on its east edge, fab_tx above fab_rx. Its host, lane and
  control pins face the top logic on its west edge.
- The top's own logic fills the northwest, between the host and result pins
  and the shuffle's west edge. It is not a channel.
- The slices form a two by two array in the south band, and u_slice1 lies
  under the notch. Every slice has its signal pins on its north edge.
- Plain channels of 8.6 um run between the slice rows and under the
  shuffle, and one of 6.9 um between the slice columns.

The channel-density bound of "Reducing Channel Density by Routing Over The
Cells" (Section 2) sizes the channels: a channel needs at least as many
tracks as there are net segments crossing its busiest column. We take half
of the M4 and M6 tracks (48 nm and 64 nm pitch) as usable, 18.2 tracks a
micron. Each slice has 464 nets on the channel at its north edge, so plain
channel routing would need 29.1 um under the shuffle and 18.2 um between the
slice rows (run record hje_top_place), both over the specification's 12 um.

The buses are therefore routed over the cells. The partitions route up to M5
and the top up to M7, so a bus climbs to M6 and M7 at its pin and crosses the
partitions there. Only segments between pins on both sides of a channel would
stay in it, and none of our channels has pins on both sides, so the bound
falls to 4.05 um with two 2 um halos. The horizontal channels keep 8.6 um,
which leaves 16 rows (4.32 um) between the halos for repeaters. The channel
between the slice columns has no partition pin on either side and carries
no net. It is 6.9 um wide and holds the two halos and the M5 strap pair of
the grid, and its 2.9 um between the halos is too narrow for rows (the
floorplan leaves out row pieces under 14 um). It is that narrow so that the
die stays within the specification's area goal once the ten-entry slice
inputs widen each slice by one 0.864 um step. Section 3 of the same paper shows that segments on one side can
share one layer over the cells when their intervals do not partly overlap.
The partition pins of each bus are therefore placed in the order of the pins
at its far end, so that its nets nest or stand side by side and never cross
on one layer.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Die edge
   * - host_in, res_out
     - West, beside the top logic
   * - fab_tx
     - Notch vertical edge, level with the shuffle's transmit pins
   * - fab_rx
     - Notch horizontal edge, from the corner eastwards
   * - Scan, clocks, resets, scan_en, register port
     - South, the scan ports nearest their chains

- Partitions route signals on M2 to M5 and have their supply pins on M5.
  Signal pins are on M5 in the slices and on M4 in the shuffle.
- The top routes signals on M2 to M7, so its buses cross the partitions on
  M6 and M7.
- No level routes signals on M1, so the respin can rewire spares on V1 and
  above without touching M1.
- Every SRAM macro faces its pins toward the logic that uses it. In the
  shuffle the even banks form a row on the north edge and the odd banks one on
  the south edge, each ending in a lane buffer at the east.

Power grid
~~~~~~~~~~

- Rails on M1 and M2 in every level, and M5 straps at 5.4 um in the
  partitions and in the top's rows. The partitions' M5 straps (120 nm) are
  their supply pins. M6 strap pairs of 0.544 um run along the channels
  between the slice rows and under the shuffle and along the south strip,
  an M5 pair along the channel between the slice columns, and the M6 pairs
  join every M9 strap that crosses them.
- M9 straps of 1.8 um run north and south, 6 um apart on each net. M8 straps
  of 1.6 um run east and west at the bump pitch outside the partitions.
- Bumps are 1.8 x 16 um M9 pins at crossings of the same net, 18 um apart on
  each net, 226 on VDD and 210 on VSS. Where an M9 strap ends at its
  crossing, below the notch and along the north edge, the pad ends at the
  crossing.
- Over every partition the top has M8 straps of its own, 0.96 um wide and
  4 um apart on each net, VDD first with its centre 0.96 um above the
  partition's south edge. The outermost straps that cross a pin then lie
  0.1 to 3.4 um from its ends, and a slice's last stacked via ends 1.9 um
  below its pin edge.
- Each crossing of such a strap with a partition's M5 pin gets a stacked
  via whose M6 is split into pieces 128 nm apart along the M8 strap, each
  with one V5 and one V6 cut and a 54 x 54 nm M6 patch for the layer's
  least area. A 0.96 um strap takes 7 cut pairs, on one M7 piece of 32 nm
  (the cut's width, as the deck wants) with 12 V7 cuts.
- The kit's via rule gives the M7 of a V7 array no enclosure, and the kit's
  rules want 11 nm on two opposite sides (V7.M7.EN.1); the M8 of a V8 array
  wants 20 nm (V8.M8.EN.1). After the grid is built, each generated via's
  M7 and M8 pieces get that enclosure along the piece (run record
  hje_top_eco).

The sizes follow from where the partitions draw their current. The shuffle
draws 191 mA at 0.7 V (133.8 mW), and its memory rows take 60% of it through
the memories' M4 pins, which join single M5 pins: up to 0.34 mA per um of
one 120 nm pin, whose resistance is 3.86 ohm per um. Fed every P um, such a
pin drops w P^2 R / 8 between feeds, and each feed carries w P. A cut pair
of V5 and V6 is 20 ohm.

- With feeds 30 um apart (the M8 pitch of the first grid) the pin alone
  drops about 150 mV. At 4 um it drops 2.6 mV, and each feed carries 1.4 mA
  through 7 cut pairs (2.9 ohm), another 3.9 mV.
- The M6 pieces must stand 72 nm apart, because 54 nm pieces count as wide
  M6, so 128 nm is the closest split. They take the M6 tracks under each
  partition strap, about half the M6 tracks over the partitions, and the
  top's M6 routing there moves to the rest.
- Above M8 the shuffle's 191 mA reach the bumps. With bumps 30 um apart the
  M9 level alone read 8.4 mV at the shuffle even with 2 um M9 straps 10 um
  apart; with bumps 18 um apart and 1.8 um straps 6 um apart it reads
  2.0 mV. M9 straps are 1.8 um, not 2.0, so that
  the notch's west edge falls between two of them.

Resistances are the kit's (the RC settings at each layer's least width),
and M8 and M9, for which the kit gives none, take M7's 0.401 ohm per
square. Currents are the typical corner's power at 0.7 V. At SS the same
logic draws about 10% less, since its dynamic power falls with the square
of the supply; if the power stayed and only the supply fell to 0.63 V, the
current and every drop would rise by 11%.

The grid's drop is analysed by our own nodal solver
(scripts/checks/grid_drop.py, make check-grid-drop). It takes the top's grid
from the bumps to every partition's M5 pins as drawn, each via at its own
cuts, the top's own rails and cells at the top run's power, and each
partition's current where its own sign-off analysis draws it from its pins.
It reports the top's worst drop on each rail and its sum with each
partition's own worst cell, as shares of 0.63 V. It leaves out current
crowding across the width of a strap (each shape is a chain along its
length) and groups the cuts of one via within 0.25 um. Loaded as the
sign-off check loads a partition, it reads within 5% of that check on the
first grid (run record hje_top_grid).

Spares and the respin
---------------------

Every level carries spare inverters, NAND2, NOR2, XOR2, AOI, 2:1 muxes and
scan flops, at least 2% of its instances. The kit has no 2:1 mux cell, so a
spare mux is an AO22 with an inverter for its select. Spare flops hang on the
ungated clock and are stitched into the chains, and no flop is farther than
25 um from one. The transmit arbiter and the slice's stage W get spare
clusters beside them.

The A1 respin starts from the signed-off A0 databases and rewires spares on V1
and above only:

- In the shuffle, a full batch needs at least two credits and a batch marked
  end of stream needs one. A0 computes each destination's credit test once
  for the round robin and the flush alike, so the change is a few gates a
  destination on the grant path.
- In each slice, a spare flop becomes a sticky flag that a build sets when both
  slots and the stash entry are full, and a new join clears. It reads in bit
  [0] of slice status word 0, which reads 0 in A0.

Each change is at most 30 gates and is proved equal to its patched RTL.

Steppings
~~~~~~~~~

One checkout builds every stepping. A0 is built from rtl/, tb/ and the design
files as they stand, and none of them changes for A1. A1 is A0 with the
patches of eco/a1 applied in name order to a copy in build/a1/src:
rtl.patch holds the two RTL changes, and bench.patch the A1 testbench cases
and runs. ``make a1`` builds the A1 layouts and views, and the sign-off
configurations NAME_a1.toml judge them against A0's limits.

- A0's netlists, layouts and views rebuild byte for byte after A1 is added.
  ``make check-a0-unchanged`` compares them with the digests in
  runs/a0_products.sha256, written from the signed-off build.
- Each partition's A1 layout starts from its A0 final database. A change
  script in eco/a1 rewires spare cells on it, and the functional ECO stage
  (flow/functional_eco.tcl) routes the changed nets on M2 to M5, stops on an
  added, moved or resized cell or on more than 30 spares, and writes the A1
  database, netlist and parasitics. The A1 GDS and views follow from them.
- The top's own netlist and layout are A0's in both steppings. Its A1 GDS
  holds the A1 partitions, and its A1 timing views are written against their
  views.

Synthesis does not compute a patch. The A1 RTL is synthesized as the
reference, the change script finds the changed logic in the A0 netlist by
query, maps the new logic onto the nearest free spares, and the patched
netlist is proved equal to the A1 RTL (``make LEVEL-a1-equiv``). The spare
flop of the slice has no name that the RTL knows, so that proof starts from
three cycles of rst, which the registered clear needs to reach the flag.

.. list-table:: A1 changes as built
   :header-rows: 1

   * - Partition
     - Change in the A0 netlist
     - Spare cells
   * - hje_shuffle
     - For each destination, the cells of the full-batch request read a new
       term, fewer than two credits (an AO22 of the inverted count bits 1 and
       2, its second pair tied low), in place of the no-credit term. The
       end-of-stream request keeps the no-credit term.
     - 8 AO22
   * - hje_slice
     - A spare flop holds the flag, with the next state !clear & (flag |
       w_drop) in an AOI21. Status bit 0 ORs in the flag while status_select
       is 0 (INV, two NAND2, NOR2 and an AO22 whose pairs are each tied
       together).
     - 1 scan flop, 1 AOI21, 1 INV, 2 NAND2, 1 NOR2, 1 AO22

Stepping B0
~~~~~~~~~~~

B0 is a full-layer revision for power. On the workload at TT, A0's top draws
227.7 mW, and 222.8 mW of that is in the memories (sign-off power of the
release run). The kit's Liberty for every memory used here charges 1.345 pJ on
each edge of each clock pin whatever its enables do, so a clock pin costs
2.85 mW at 1.06 GHz. A0 ties every memory clock pin to clk, so the shuffle's
36 pins and each slice's 3 toggle in every cycle, while the workload writes at
most two of the sixteen queue banks in a cycle and a batch send reads two.

B0 puts each memory clock pin behind a clock gate of its own, enabled in
exactly the cycles in which that port reads or writes, and it carries A1's two
rules (the last credit kept for the end-of-stream batch, and the slice's
sticky flag) in its base RTL. Everything else is A0's: the outline, notch,
channels, partition outlines, pins, bumps and supply grid, and the same
limits. Placement, clock trees and routing are built anew at every level.

Sources
^^^^^^^

The B0 RTL is rtl/ with the modules of b0/rtl in place of their A0 versions:
the four memory wrappers, the transmit arbiter and the slice. Its bench is
A1's, unchanged, so ``make b0-sources`` copies the RTL, the testbench and the
design files to build/b0/src, applies eco/a1/bench.patch and puts the B0
modules over their A0 files. B0's own tests are in b0/tb and run as extra
benches of each level. A0 and A1 keep their sources and rebuild byte for
byte.

Memory clock gates
^^^^^^^^^^^^^^^^^^

Each gate is an hje_icg (the kit's ICGx1) inside the memory's wrapper. Its
scan enable is tied low, because no memory is in a chain and shift does not
need them. In shift a memory is clocked only where the shifting enable
registers happen to decode an access, which writes noise into it and costs
nothing that a scan test reads.

.. list-table:: Memory clock gates
   :header-rows: 1

   * - Wrapper
     - Pin
     - Gate
     - Enable
     - Enable comes from
     - Gates
   * - hje_rf_64x64 (queue banks)
     - wclk
     - u_write_icg
     - wen
     - write_even / write_odd of the enqueue stage, from the queue's room
       and the two tuple slots of the beat
     - 16
   * - hje_rf_64x64 (queue banks)
     - rclk
     - u_read_icg
     - ren
     - bank_read of the transmit side, from the issue of a data beat
     - 16
   * - hje_rf_128x64 (lane buffers)
     - wclk
     - u_write_icg
     - wen
     - take_data of the receive side (a data beat popped)
     - 2
   * - hje_rf_128x64 (lane buffers)
     - rclk
     - u_read_icg
     - ren
     - issue of the lane's next beat to the slices
     - 2
   * - hje_sram_256x128 (bucket banks)
     - clk
     - u_icg
     - ce
     - bank_enable, a register of stage S
     - 2 per slice
   * - hje_sram_128x64 (stash)
     - clk
     - u_icg
     - ce
     - stash_enable, a register of stage S
     - 1 per slice

The macro keeps its own enable pin on the same signal, so a gate that is
enabled late or not at all loses an access. The project's memory models
(model/macros) hold their read data while a port is not enabled, so under
them a stopped clock reads the same as an idle one, and a gate that is never
closed only costs power. The kit's own Verilog of fakeram_256x128 instead
sets its read data to X on an idle edge. In B0 no idle edge reaches a
memory, so the two models differ only if a gate opens when its port is not
used, and the B0 benches check that it never does. A register
file can be read and written in one cycle on separate gates, and a read of
the row being written returns the old word, as in A0.

The gate's latch is open while clk is low and closes at the rising edge, so
its enable must settle before the rising edge at the gate, less the gate's
setup time. The timer checks that as the gate's own setup arc. The gate is
clocked about one cell delay ahead of the macro pin, so each enable has that
much less time than it had at the macro's enable pin in A0. The slices'
enables are registers and lose nothing that matters. Every enable in the
shuffle is combinational (the queue banks' write enables and read enable, and
the lane buffers' write and read enables, each from an issue or a pop in the
same cycle), and those paths are the ones to watch in timing.

Placement and clock tree
^^^^^^^^^^^^^^^^^^^^^^^^

Each gate is placed beside its macro's clock pin, so that the gated net is a
few microns of wire. The gate's clock pin is an ordinary sink of the register
tree, and the tree builder gives each gated net a tree of its own and
balances it with the flops. The ICGx1 alone would drive the 25 fF macro pin
with about 150 ps of delay and a 300 ps slew at the slow corner, beyond the
memory's 227 ps tables, so each gated net gets a clock buffer (a BUFx12 in the
slice), and the gate drives only its input. In A0 the slices' memory
pins were taken off before the tree was built and hung on the leaf net of the
nearest flop after it, and the shuffle's register files stayed on the tree
builder's own tree of macro sinks. The memory clock report gives the arrival
at every memory pin beside the flops' in each stepping.

Because the gated branch is balanced with the flops, a memory pin is
clocked within the skew of the tree of the flops that feed it, and A0's
timing at the memories carries over. Three effects are still judged at
sign-off:

- Hold at the memories' inputs, which already needed about 50 ps, is
  repaired at the fast corner as in A0. A gated branch that comes out later
  than the flops costs hold there.
- Paths from read data to flops lose whatever the gated branch runs late at
  the slow corner, and paths into the memories gain it. The slice's
  read-merge-write runs from one bank's read pins to its own write pins and
  is not moved.
- The enable paths above meet the gate's setup (52 ps at the slow corner)
  at the gate's own clock pin, which is clocked with the flops.

Power and supply
^^^^^^^^^^^^^^^^

The estimate below counts, for each port, one clock pulse for each access of
the workload: each host tuple is written once into a queue bank and read once
from it, received once into a lane buffer and read once from it, and a slice
reads a bucket row and its stash entry for each probe, and reads and writes
the row for each build, with the stash written when the bucket is full. The memories' leakage and the fixed memory figures of the sign-off
configuration (1 mW for a 64x64, 2 mW for a 128x64, 4 mW for a 256x128) stay
as in A0. It is an estimate on the typical-only memory models, and the
sign-off power check of B0 replaces it.

.. list-table:: Workload power at TT, A0 sign-off against the B0 estimate
   :header-rows: 1

   * - Level
     - A0
     - B0 estimate
     - Target
   * - hje_shuffle
     - 133.8 mW
     - 45 to 52 mW
     - at most 65 mW
   * - hje_slice, each
     - 22.3 mW
     - about 17 mW
     - below 22.3 mW
   * - hje_top
     - 227.7 mW
     - 120 to 125 mW
     - at most 150 mW

The supply current falls in proportion, so the top's drop in the project's
grid check (1.50% on VDD in A0, from the bumps to every partition pin and top
cell) should fall to about 0.8%. The sign-off ir check of the top loads each
partition's current on one row of its pins. Scaled by the shuffle's current
alone its 6.47% falls to between 2.2% and 2.6%, near the top's 2% share. As
built, the shuffle draws 40.7 mW and the check reads 1.97% on VDD and 1.24%
on VSS, so it passes without a 'tool:' row (run record b0_layout). B0 keeps
A0's grid and bumps, so that its package is A0's.

For the chip, B0 is A1 at its ports and registers: K of at least two credits
at every destination, and the sticky flag in bit 0 of slice status word 0. It
draws about half of A0's power from the same bumps.

Stepping C0
~~~~~~~~~~~

C0 is B0 in a smaller outline. B0's die was sized when the partitions
started at 53% and the shuffle drew 134 mW, so its partitions carry cells and
macros on about half of their area and its top grid passes the sign-off ir
check at B0's 104 mW with little to spare. C0 keeps B0's RTL, constraints,
testbench, limits and margins, and designs the floorplan, pins, bumps, grid,
placement, clock trees and routing anew for an outline of at most
64,000 um2, 20% below B0's 80,204 um2. The floorplan rules of the
requirements carry over: the notched rectangle, the pin edges, plain
channels of at most 12 um, M1 to M5 in the partitions and M7 at the top,
spares at 2% with a spare flop within 25 um of every flop. The one rule that
C0 leaves is the start utilization of 53%, which the area target replaces:
each partition starts where its routing demand allows.

``make c0`` builds every level in build/c0. The partitions take B0's
netlists, since their RTL and constraints are B0's, and the top is
synthesized again against the C0 partitions' views. Each level runs as
LEVEL_c0, whose settings file sources A0's, takes B0's memory clocks (every
memory clock pin behind its own gate, and no macro pin moved before the tree)
and changes what is listed below. A0, A1 and B0 rebuild byte for byte from
the same checkout.

Partition outlines
^^^^^^^^^^^^^^^^^^

The start utilization is the synthesized cells, counted at the area of their
scan flops, and the macros over the core. We chose it from B0's routed
global route, where the demand is known:

- The slice used 20.8% of its routing resources on M2 to M5, and only 0.6%
  of its area was above the detailed router's capacity. Its logic column
  between the banks can take about 60% of cells, so the slice was sized at a
  68% start. The ten-entry slice inputs then added 168 flops, and the slice
  keeps that outline, which C0's area goal allows, by starting at 69.7%
  (70% in its settings). Its route stays clean: 0 overflow and one crowded
  edge at global route.
- The shuffle used 34.9%, with 6.8% of its area above capacity and 25
  crowded edges, all of them in the band between its memory rows. It starts
  at 57%. Placed at that size, its trial global route (before the tree) used
  36.2% with 2 crowded edges and the same 6.8% above capacity.

The banks of the slice are 84 um tall and stand on the south edge. Over them
the M5 straps reach the grid only through the rails of rows above their
halo, so the core is 88.56 um tall (84 um, the 2 um halo and 2.5 um of rows)
and its width follows from the content. The shuffle's width is set by its
memory rows: nine memories 8.36 um wide and a gap of at least two halos
(4 um) each, over 98% of the core width, need 113.5 um, which rounds up to
114.048 um. Its height follows from the content.

.. list-table:: Partition outlines (floorplan stage, build/c0)
   :header-rows: 1

   * - Partition
     - Cells
     - Macros
     - Start
     - Core
     - Die
     - B0 die
   * - hje_slice
     - 2433.3 um2
     - 3170.1 um2
     - 69.7%
     - 90.720 x 88.560 um
     - 92.448 x 90.720 um (8,387 um2)
     - 109.728 x 99.360 um (10,903 um2)
   * - hje_shuffle
     - 3042.3 um2
     - 4307.1 um2
     - 57.4%
     - 114.048 x 112.320 um
     - 115.776 x 114.480 um (13,254 um2)
     - 126.144 x 114.480 um (14,441 um2)

The macros keep B0's places and orientations, so every memory faces its pins
toward the logic that uses it: the slice's banks on the west and east edges
(MY and R0, pins inward) with the stash in the middle of the south edge, and
the shuffle's even banks in a row on the north edge and the odd banks on the
south edge, each row ending in a lane buffer at the east, all R0 with their
pins facing west into a gap of 4.06 um. The pins keep B0's groups, edges and
bus order at the same fractions of each edge. The slice's 317 pins lie on
its 92.4 um north edge and the shuffle's on its west and east edges, whose
height is B0's.

Top outline
^^^^^^^^^^^

The top keeps B0's arrangement: the slices in a two by two array in the
south band, the shuffle against the notch in the north band, and the top
logic between the shuffle and the west edge.

- Width. The slice band needs 4.32 (west strip) + 2 x 92.448 + 6.48
  (channel) + 2.16 (east strip) = 197.856 um. The notch takes a quarter, the
  fabric strip 4.32 um, the shuffle 115.776 um and the west strip 4.32 um,
  which leaves 24.2 um for the top logic. The trial placement on early views
  put 1,109 um2 of the top's cells there, at most 63% in any 10 um bin.
- Height. 6.48 (south strip) + 2 x 90.72 + 8.304 + 7.824 (channels) +
  114.48 + 1.152 (north strip) = 319.68 um. The east and north strips carry
  no pins. The east strip keeps the core margin and the slices' halo, and
  the shuffle stands 72 nm inside the core's north edge with its halo beyond
  the core, where no row lies.
- Channels. The channel-density bound of "Reducing Channel Density by
  Routing Over The Cells" (Section 2) gives, for the 464 nets at each slice
  row's pin edge, 29.5 um of plain channel, and 4.05 um once the buses cross
  over the cells as in A0 (flow/top_channels.py). The channels keep two 2 um
  halos. Between them the two horizontal channels hold bands of rows for
  repeaters, 4.30 and 3.82 um wide, while the 2.48 um left in the channel
  between the slice columns, which carries no partition pin and no net,
  holds the grid's M5 pair and no row. The M8 straps of the top grid run at the bump
  pitch and must keep clear of the M6 pairs in the horizontal channels and
  of the slices' pin edges. A strap must also stand far enough from the
  middle of a pair for the stacked vias from each of the pair's straps to
  M9: at 2.42 um the VDD strap of the shuffle channel got no via, and B0's
  straps stand 2.88 um away. For horizontal channel widths from 6.48 to
  9.8 um on the 48 nm track grid that keep the die at 319.68 um, 8.304 and
  7.824 um put the straps 3.12 and 2.90 um from the middles and 0.21 um clear
  of every band.
- Notch. 49.248 um wide (25% of the width) and 119.952 um high (37.5% of
  the height, A0's 36.1%), since it spans the shuffle and its two strips.
  The layout check takes "about a third" as 33% with 5 points either way.

.. list-table:: Top outline
   :header-rows: 1

   * - Figure
     - B0
     - C0
   * - Die (bounding box)
     - 235.008 x 341.280 um, 80,204 um2
     - 197.856 x 319.680 um, 63,251 um2
   * - Die without the notch
     - 72,970 um2
     - 57,343 um2
   * - Notch
     - 58.752 x 123.120 um
     - 49.248 x 119.952 um
   * - Channels (columns, rows, shuffle)
     - 6.912, 8.64, 8.64 um
     - 6.48, 8.304, 7.824 um
   * - Top logic beside the shuffle
     - 41.5 um wide
     - 24.2 um wide
   * - Bumps (VDD, VSS)
     - 226, 210
     - 177, 169

Bumps and grid
^^^^^^^^^^^^^^

The top grid is B0's design on the new outline: M9 straps of 1.8 um 6 um
apart on each net, M8 straps at the bump pitch outside the partitions, M8
straps of 0.96 um 4 um apart on each net over every partition, and bumps
every 18 um on each net, A0's pitch. The sign-off ir check of the top puts
each partition's current, shared by its M5 pins, on one node of each pin in
the partition's centre row. B0's shuffle fed 58 mA through 23 pins a net and
read 1.97% on VDD, almost all of it the drop of each pin's share through the
stacked via under its nearest M8 strap. At 114 um the shuffle would keep 21
pins a net on B0's 5.4 um strap pitch, and the check would read about
1.97 x 23 / 21 = 2.2%, over the top's 2%. C0's shuffle therefore has its M5
straps 4.32 um apart, 26 pins on VDD and 27 on VSS, which should bring the
check to about 1.97 x 23 / 26 = 1.75%. A slice keeps the 5.4 um pitch with
17 pins a net, each carrying 1.2 mA where B0's shuffle pins carried 2.5 mA.

Hold buffers and scan order
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A quarter of B0's top cells are hold buffers (4,628 of 19,195), and the
partitions carry 3,334 (slice) and 3,612 (shuffle). Of the nets that hold
buffers drive in the slice, 2,417 end at a scan flop's SI pin and 201 at a D
pin, and the top's count is alike. The chains were stitched by location
after the first global placement, before the tree existed, and the tree
builder then hung neighbouring stages on different leaves. Timed at the fast
corner with scan_en free, after the tree and setup repair and before hold
repair (B0's slice, rebuilt from its placement):

- A shift path from QN to the next SI has a clock-to-output of 32.1 ps on
  average and 0.2 ps of wire, against an SI hold time of 5.7 ps and the 8 ps
  hold uncertainty, which leaves about 18.6 ps before skew. It needs no
  buffer unless its clock skew takes more than 8.6 ps of that.
- The 815 paths within one leaf have a skew of 0.2 ps after the common path
  is credited, a median slack of 18.1 ps and a worst of 12.8 ps. None of
  them needs a buffer.
- 3,381 of the 4,196 shift paths join flops on different leaves. Their skew
  after the common path is credited has a median of 8.8 ps and reaches
  26.2 ps, and their median slack is 8.4 ps, under the 10 ps repair margin.
  For the paths under the margin, the skew is mostly the 5% derate on the
  clock path that the two flops do not share (a median of 67 ps and eight
  tree cells), 7.0 ps on top of 4.2 ps of nominal skew.

The shuffle (2,972 of 4,318 across leaves) and the top (3,091 of 3,962,
worst -29.7 ps) are alike. The fix is at the cause: once the tree is
built, and before setup and hold repair, flow/scan_leaf_order.tcl stitches
each chain again so that the flops
of one leaf are consecutive. A chain keeps its flops, its scan ports and its
last stage (a spare flop on the free clock), leaves are visited on a short
path from the chain's scan input, where a tree level that two neighbouring
leaves do not share costs as much as 5 um of wire, and the flops of a leaf
follow a short path. The register port's reg_clk flops in the top's chains
4 and 5 stay in one run, so each of those chains leaves clk and comes back
once, where the location order changed clock 54 times on the same
placement. In shift the tester pulses both clocks together, and the clk
tree reaches its flops about 240 ps after the reg_clk tree, so a stage
from reg_clk to clk cannot hold (A0, A1 and B0 miss it, as signoff/pending
lists, and A2 and B1 mend it on metal). C0 therefore puts a lockup latch at each of the four
stages between the clocks (flow/scan_lockup.tcl, after the new order and
before repair): a DLLx1, open while the launching clock is low, hangs on
the launching flop's leaf beside it and hands the bit on half a shift
period later. The chains keep their lengths, since the latch takes no
shift cycle, and sign-off's shift mode times each stage for hold with
both clocks pulsed together (make check-scan-crossings-c0 lists them). The
script
walks every chain from its scan input to its scan output before and after,
and stops on any difference from the chain list. In the trial on B0's databases, the shift paths under the
margin before hold repair fell from 2,095 to 116 in the slice, 1,686 to 118
in the shuffle and 1,229 to 78 at the top, and the routed hold buffers from
3,334 to 971, 3,612 to 1,658 and 4,628 to 2,165. The flop-to-flop scan wire
grows by 24 to 59%, since a leaf is up to 30 um across.

The buffers that remain are mostly on functional paths, some of them setup
critical, so hold repair in the C0 partitions keeps 20 ps of setup in hand
as the top's does. The hold margins (10 ps in the partitions, 5 ps at the
top), the setup margins and the uncertainties stay as in B0.

Repair at the top
^^^^^^^^^^^^^^^^^

The router's repairs also cure nets that switching neighbours may slow, over
and into hardened blocks, although no sign-off limit asks for crosstalk (the
timing checks read extracted wires with 5% OCV). B0's top flagged 76 pins so.
On C0's top, after the first global route, those cures took 22,509 buffers,
which crowded 36% of the die beyond what detailed routing can fill, while the
timer found no slew or load beyond its limits. The C0 top therefore sets
crosstalk_repair to 0, which stores the router's own setting for it in the
database after the floorplan (tools/layout_hooks.tcl, flow/design_settings.tcl).
Repair against the slew and load limits, with the top's 20% margins, is
unchanged.

Targets and checks
^^^^^^^^^^^^^^^^^^

C0 is signed off against the locked limits by signoff/NAME_c0.toml at every
level, with goals of its own: a die of at most 64,000 um2 at the top (8,400
um2 for a slice and 13,300 um2 for the shuffle, the outlines above) and no
more workload power at TT than B0 (105.1 mW at the top, 14.765 mW for a slice
and 40.93 mW for the shuffle, the figures of B0 with its ten-entry slice
inputs). Its RTL and benches are B0's, so C0 runs the
A1 bench and B0's own benches unchanged. The project's checks run on C0 as
on B0: spares, floorplan and layout targets at C0's own start utilization,
SLVT share, four-state, scan shift through every chain, flat timing at both
corners in both modes, memory clocks, the top's grid drop and C0's product
digests.

Respins A2 and B1
~~~~~~~~~~~~~~~~~

Chain 5 of the top holds the register port's 88 reg_clk flops among its
clk flops, stitched by location. In A0, A1 and B0 it enters reg_clk 20 times
and leaves it 20 times. Every stage from reg_clk into clk misses hold in
shift, by up to 191 ps at FF and 309 ps at SS in A0 and A1 and up to 241
and 366 ps in B0, since the clk tree reaches the register port about 230 ps
after the reg_clk tree. Stages from clk into reg_clk hold
by about 190 ps. Sign-off's
shift mode reads the fault since release 1.3 (signoff/pending), and C0 mends
it with lockup latches. A2 and B1 mend it in A1 and B0 by a metal-only ECO of
the top, under A1's respin rules: devices, M1 and placement stay, no cell is
added, moved or resized, the clock tree is unchanged, and new logic comes
from spare cells.

- The part of chain 5 from its first reg_clk flop on is put in a new order:
  its clk flops, then its reg_clk flops, then the spare flop that ends the
  chain. One stage from reg_clk into clk is left. Each clock's flops go in
  order of falling clock arrival at FF, so that no new stage within a clock
  captures later than it launches, except that the reg_clk flop with the
  latest arrival goes last, because it launches the exit and so leaves it
  the least delay to make up. The flop before the part launches the stage
  into the new order and keeps its place. While it arrives earlier than the
  part's latest clk flop, it joins the part and the flop before it takes its
  role, since a stage between neighbouring flops of one leaf holds by a few
  ps only. In A2 one synchronizer flop joins, and the order is entered from
  read_hold[28] at 263.7 ps into a flop at 253.6 ps (the ECO stage's log).
  In B1 the flops before the order arrive earlier than its latest flop for
  187 flops back, and joined, they would spread the order over the
  register file, whose long new stages break the slew limit at SS. B1
  therefore lets no flop join, and four spare inverters delay the stage
  from acc_addr[4] at 291.7 ps into spare_7_14 at 300.5 ps.
- The part is 141 flops in A2 and 138 in B1, spare flop included, in the
  register port's corner, so the new stages are short wherever they fall
  in the order. 129 scan inputs move in A2 and 134 in B1.
- A hold buffer that serves one scan input alone moves with its flop, so
  that no buffer is left without a load.
- The exit stage runs through a chain of spare gates, taken from the
  nearest clusters. The first gate ANDs it with the capture flop's scan
  enable net. The func mode holds scan_en at 0 by case analysis, so there
  the delay is constant and untimed. Without the gate, that mode's bound on
  every path between the clocks (943 ps, set_max_delay
  -ignore_clock_latency) would hold the delay to about 840 ps at SS, while
  hold at FF needs about 230 ps, and the gates' delay grows about 3.1 times
  from FF to SS. The window would be 238 to 258 ps at FF with the 5%
  derates. The other gates have all their inputs on the signal, but for
  each XOR2, whose second input stays tied low, and the inversions come out
  even, so the chain keeps its polarity and length.
- A2's exit takes 26 spare gates and B1's 38, since the spare flop that
  ends B1's chain is clocked later. The counts were set on the routed and
  extracted ECO at FF, and the scan-crossing report reads the exit's hold
  at +26.1 ps (A2) and +62.1 ps (B1) at FF. A1's limit of 30 gates bounds a
  functional change, and B1's configuration raises the ECO stage's limit to
  42 for gates that lie on the scan path alone, its exit and entry delays.
  A2 leaves 2.13% of its instances as unused spares and B1 2.12%, over the
  2% that the spare report asks of
  a respin. The spare flop that ends the chain gets a new scan input and
  stays free for a later change.
- The detailed router would move neighbouring wires to make way for the
  changed nets, and re-land V1 cuts of nets that the ECO left alone. Every
  other routed net is therefore drawn as special wiring for the route,
  which the router does not move, and gets its own wire back after it.
  Where violations are left, the nets near them are let go in up to two
  more rounds; the routes of A2 and B1 close in the first. Each V1 landing
  of a changed net is kept inside its M1 pin, so that M1 stays as it was
  on every net, the changed ones included.
- scan_en must settle before the first shift edge after capture through the
  gate and the delay, about 0.9 ns at SS, which the tester's half period
  covers (integration notes, Scan).
- A lockup latch from spares was not taken: a latch needs a clock, and the
  clock tree may not change. Restitching alone cannot end the chain on a
  reg_clk flop either, since scan_out's hold is held to clk's mean arrival
  and misses by about 140 ps from a reg_clk flop.
- The ECO finds the chains that hold reg_clk flops by query, and stops if a
  chain does not end on a spare flop on clk. In A0, A1 and B0 only chain 5
  holds them. The scan-crossing report (make check-scan-crossings-a2, -b1)
  lists every stage between the clocks after the ECO, and sign-off's shift
  mode times each.

The ECO is eco/scan_exit.tcl, sourced by eco/a2/hje_top.tcl and
eco/b1/hje_top.tcl in the functional ECO stage, on the released top
databases (build/a1/hje_top, which is A0's, and build/b0/hje_top). It writes
the new chain order to the respin's own build/a2/hje_top/scan/chains.txt and
build/b1/hje_top/scan/chains.txt, which the scan shift simulation and the
hand-off read. The scan shift simulation has no delays, so it proves the
order and polarity, and sign-off's shift mode proves the timing. The partitions of A2 and B1 are A1's and B0's as signed
off. hje_top_a2.toml and hje_top_b1.toml hold each to its start by a
[frozen] table (ports, clock tree, placement, base layers, pins, and M1 on
every net that the ECO did not change). Sign-off's M1 check counts a V1 cut
as an M1 change, so the changed nets are left out of it, and the layer
comparison holds M1 on every net. The project's checks run on both: layer
comparison below V1, spares, the shift exception, four-state, scan shift,
flat timing, the top's grid drop and product digests.

RTL freeze
----------

The RTL is frozen at commit f9f1563, whose change was the merge's round
robin. From then on an RTL change needs a reason from a report, a review
finding or a failing test, and its commit names that reason.

Partition interfaces
--------------------

Every partition runs on clk alone and is reset by rst, a registered
synchronous reset that the top drives from its synchronized core reset. The
top's own logic is reset by a register fed from the same synchronizer stage,
so both sides of every boundary see rst end on the same edge. The shuffle
registers rst once more inside, so it leaves reset a cycle later and says so
with rst_done. Every partition pin is driven by a flop or feeds one directly.

Data moves across a boundary under credits. The sender starts with as many
credits as the receiver has buffer entries (HOST_CREDITS, LANE_CREDITS,
SLICE_IN_CREDITS and MATCH_CREDITS in rtl/hje_pkg.sv), sends one entry per
credit with a one-cycle valid, and the receiver returns one credit for each
entry it frees as a one-cycle pulse. Credits count from the first cycle after
rst.

Shuffle partition (hje_shuffle)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Description
   * - clk, rst
     - in
     - Clock and registered reset
   * - rst_done
     - out
     - High from the first cycle after rst in which the partition can take
       traffic
   * - scan_en, scan_in[5:0], scan_out[5:0]
     - in, in, out
     - Scan. scan_out is driven low in the RTL
   * - cfg_node[2:0]
     - in
     - NODE register
   * - cmd_start, cmd_probe, cmd_join, cmd_count[31:0]
     - in
     - One-cycle phase start, with its kind (1 probe), join bit and tuple count
   * - seq_state[2:0], seq_join
     - in
     - Sequencer state and join bit, registered in the top
   * - host_valid, host_data[127:0], host_credit
     - in, in, out
     - Host beats from the top's ingress, HOST_CREDITS deep
   * - fab_tx_valid, fab_tx_ready, fab_tx_data[127:0]
     - out, in, out
     - Fabric transmit, connected straight to the top's ports
   * - fab_rx_valid, fab_rx_ready, fab_rx_data[127:0]
     - in, out, in
     - Fabric receive, connected straight to the top's ports
   * - lane_valid[1:0], lane0_data[82:0], lane1_data[82:0], lane_credit[1:0]
     - out, out, out, in
     - Two lanes to dispatch, LANE_CREDITS deep each. A lane entry is
       {probe, slice[1:0], stash[6:0], bucket[8:0], tuple[63:0]}
   * - tx_done
     - out
     - Every tuple of the current phase and every end-of-stream batch sent
   * - rx_done
     - out
     - Receive side of the current phase done
   * - link_error
     - out
     - Sticky link error
   * - status_sel[2:0], status_word[31:0]
     - in, out
     - Status word selected by SELECT

Join slice (hje_slice)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Description
   * - clk, rst, rst_done
     - in, in, out
     - As for the shuffle partition
   * - scan_en, scan_in[5:0], scan_out[5:0]
     - in, in, out
     - Scan. scan_out is driven low in the RTL
   * - join_clear
     - in
     - One-cycle pulse at a build start: clears every valid bit and the counters
   * - in_valid[1:0], in0_data[80:0], in1_data[80:0], in_credit
     - in, in, in, out
     - Tuples from dispatch, SLICE_IN_CREDITS deep. Both lanes can write in one
       cycle, lane 0 first. An entry is {probe, stash[6:0], bucket[8:0],
       tuple[63:0]}. The slice frees at most one entry a cycle.
   * - match_valid, match_data[96:0], match_credit
     - out, out, in
     - Matches to the merge, MATCH_CREDITS deep. A match is {stash_hit,
       key[31:0], build_payload[31:0], probe_payload[31:0]}
   * - idle
     - out
     - Input FIFO empty, nothing in the pipeline, match FIFO empty
   * - status_sel[2:0], status_word[31:0]
     - in, out
     - Status word selected by SELECT

Protocol models
---------------

Two Murphi models check the fabric link protocol and the slice's build
pipeline. They sit in model/murphi and run with ``make model``, outside CI,
under rumur on two threads. Every configuration is a separate run, bounded to
five minutes, so a run that does not finish in time fails. The link
configurations are edits of the link model's constants.

Link model
~~~~~~~~~~

The link model holds one engine, its port controller and one beat channel
each way. The engine is also every destination, as on the testbench's
loopback fabric. It covers:

- the transmit side: a queue per destination, the A0 or A1 grant rule, full
  batches to any destination that meets the rule, and one end-of-stream batch
  per destination in order 0, 1 once that destination has no full batch
  left. A ready full batch of any destination goes ahead of the end-of-stream
  batch, as in the arbiter.
- link credits both ways: K batches of buffer per destination in the
  controller, credits returned in the headers it sends, and our lane-buffer
  slots granted to it in the headers we send
- link reset: the engine's reset run, the controller's drop of every batch
  buffered for or from the engine and its own reset run, and the receive side
  discarding beats until a full run in a row, whose last header sets the
  credits. Data beats can be counted in that run when they pass for reset
  headers, and reset headers that follow the counted run without a break are
  dropped as part of it.
- repeated phases and one or two core resets after power-on, at any point

Every beat is checked against what its receiver expects in its state. A data
beat where a header belongs, a header inside a frame and a reset header while
the link is up are errors. We check that every batch arrives exactly once, in
order for its destination and from the current reset, with nothing after the
end-of-stream batch. Credits may never exceed the controller's buffer or our
slots, and while no reset is under way every credit of either kind is held in
one place only. From every reachable state every phase must be able to
finish, and no state may be stuck.

.. list-table:: Link model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Destinations
     - 2
     - 8
   * - Controller buffer per destination (K)
     - 1 or 2
     - 4
   * - Data beats of a full batch
     - 2
     - 16
   * - Data beats of an end-of-stream batch
     - 0 or 1
     - 0 to 16
   * - Reset headers in a run
     - 3
     - 17
   * - Lane-buffer slots
     - 2
     - 8
   * - Full batches a destination queue holds
     - 1
     - 4
   * - Full batches per destination in a phase
     - 2
     - any
   * - Batches between controller and receive port
     - 2
     - the fabric's
   * - Beats in flight each way
     - 3
     - the fabric's
   * - Core resets after power-on
     - 1 or 2
     - any
   * - Data beats that can pass for reset headers
     - those just ahead of a reset header (all in link_a0_k1_any_data)
     - any

The reset run is kept one beat longer than the longest frame, as in the
design, because that is what places at least one reset header where the
controller expects a header.

Tuple contents are not modelled, but a data beat read outside a frame can
pass for a reset header. The choice is made as the beat is read, so it adds
no state. It is offered only when a reset header already waits behind the
beat with nothing but data between, because any other header clears the
count again, and the read can always wait for that header, since a frame's
data beats and one header fit in the channel. Run link_a0_k1_any_data offers
the choice on every data beat and shows that this cut hides nothing at K = 1
with one core reset. With RUN_TAIL set to 0 the model keeps the old rule,
under which the run ends at the count.

The model leaves out:

- other nodes, so the controller's handling of their batches to us at our
  reset is unchecked
- phase and join bits, because the next phase starts only once every
  end-of-stream batch has arrived. Early batches of the next phase are left
  to the reference model and the testbench.
- CRC errors, the link-error stop, the controller's own reset, and tuple
  contents beyond a data beat that passes for a reset header
- round robin fairness and cycle timing. Any ready destination can win a
  grant, and the beats move one at a time in any interleaving.

Build pipeline model
~~~~~~~~~~~~~~~~~~~~

One rule firing of the build model is one clock cycle of a slice with its
stages S, R and W:

- S reads the valid bits of its bucket and the stash valid bit, with the
  forward of the bits that the build in W sets in the same cycle.
- R reads the bucket row, and for a probe the stash entry.
- W places a build in the first free slot, else in the stash entry if it is
  free, else drops it. It writes the row back with the other slot taken from
  R's read data, or writes the stash entry, and sets the valid bit. A probe in
  W compares both slots and the stash entry.

The only stall is the one in the RTL: S holds while R holds a build, because
that build writes through the same SRAM port in the next cycle. In each cycle
S takes a build, a probe or nothing, which covers an empty input buffer and
the probe's stall on match FIFO room. The model has two buckets with one row
in each bank, one stash entry shared by both, six builds a join (one more than
the five places) and one probe a bucket once every build has entered. Two
joins alternate the join bit, and a new join clears the valid bits.

We check that no build is lost unless both slots and the stash entry were
full, that no slot or stash entry is written twice, that no SRAM port takes a
read and a write in one cycle, that every valid word holds a tuple of the
current join and every kept build sits in exactly one of them, and that a
probe finds exactly the kept builds of its bucket. The overflow flag of the
A1 respin must be set exactly when a build was dropped.

The model leaves out the match FIFO and the results path, the counters, and
key comparison (builds are told apart by number). A new join starts only with
the pipeline empty, as the sequencer starts a build only in idle or probe
done, so the one-cycle register on the clear is unchecked. A single stash
entry means that every build shares it, which covers a shared stash index
but not two indexes.

Results
~~~~~~~

The figures below come from one run of ``make model`` on the models of commit
fe702c7, with its logs in build/model, on a machine shared with other jobs.
The whole target took 17 min 28 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule
     - K
     - Outcome
     - States
     - Time
   * - link_a0_k1
     - A0
     - 1
     - no error
     - 2,548,066
     - 40 s
   * - link_a0_k1_any_data
     - A0
     - 1
     - no error, every data beat may pass for a reset header
     - 3,862,154
     - 62 s
   * - link_a0_k1_resets2
     - A0
     - 1
     - no error, two core resets
     - 5,032,191
     - 73 s
   * - link_a0_k2
     - A0
     - 2
     - no error
     - 6,867,372
     - 106 s
   * - link_a1_k2
     - A1
     - 2
     - no error
     - 6,581,651
     - 107 s
   * - link_a0_k2_resets2
     - A0
     - 2
     - no error, two core resets
     - 14,081,261
     - 230 s
   * - link_a1_k2_resets2
     - A1
     - 2
     - no error, two core resets
     - 13,175,387
     - 215 s
   * - link_a1_k1
     - A1
     - 1
     - deadlock, as expected
     -
     - under 1 s
   * - link_no_marker
     - A0
     - 2
     - deadlock without the credit header after the reset run, as expected
     -
     - under 1 s
   * - link_no_wait
     - A0
     - 2
     - deadlock, or a reset header while the link is up, when the host may
       reset at any time, as expected
     -
     - under 1 s
   * - link_wait_link_up
     - A0
     - 2
     - deadlock when the host waits for the receive side's link up alone, as
       expected
     -
     - under 1 s
   * - link_no_run_tail
     - A0
     - 2
     - a reset header while the link is up under the old run rule, as
       expected
     -
     - 1 s
   * - build
     -
     -
     - no error
     - 38,019
     - 1 s

The target fails unless each of the last five link runs ends in the error
shown. A run that ends in an error stops at the first trace, so its state
count says nothing and is left out. The two runs with two core resets at K = 2
take the most time, 230 s and 215 s of the five-minute bound here, so a
machine about 1.3 times slower would fail the target.

Findings
~~~~~~~~

- Under A1 at K = 1 a destination's only credit is kept for its end-of-stream
  batch, so its full batch never goes, its queue stays full and the phase
  never ends. K must be at least two, as the port controller credits section
  sets.
- Two reset runs can reach the controller back to back when a core reset
  follows link up before the engine has sent anything else. The controller
  takes them as one run, answers only the first, and the link stays down
  (run link_no_marker). We therefore have the engine send a credit header
  right after its reset run.
- A second core reset while the controller's run is arriving splits that run
  across the reset. The engine counts only the part after its reset and the
  link stays down, or the controller's next run follows the rest of the first
  and the engine takes reset headers after its link is up (run
  link_no_wait). The same happens when the host waits
  only for the receive side's link up, because the engine's own run can still
  be in progress then (run link_wait_link_up). The host must therefore wait
  until link up is reported, and link up must be reported only once the
  engine has received a full run and has sent its own run and the credit
  header that follows it.
- Data beats of a frame cut by either end's link reset can pass for reset
  headers and be counted in the engine's run. The run then completes on one
  of the controller's first reset headers, and the rest of that run arrives
  while the link is up (run link_no_run_tail). We therefore drop reset
  headers that follow the counted run without a break. The last counted
  header is always one of the controller's, because a frame holds at most
  RESET_RUN - 1 data beats, and the model checks this.
- The build pipeline model found no fault. Its mutants show that the forward
  from W is needed for probes as well as builds, and that the stash bit is
  forwarded on the stash index alone, whatever the bucket.

The RTL sends the credit header after the reset run from commit 9437ca6 on,
and its link up status waits for our own run from commit ac60c5c on. The top
testbench's core reset test has a case for each: a second core reset as soon
as the link is up, and a reset run held back by fab_tx_ready. The
testbench's K = 1 case runs under A0 and must send every batch. Under A1 the
same case, and test=credit_deadlock, must show the model's deadlock at K = 1:
every queue full, host_in_ready low and no batch sent.

Decisions
~~~~~~~~~

Writing the link model needed these rules, which belong with the link reset
rules of the interface specification:

- The controller acts on the first reset header that it finds where a header
  belongs after any other header. It drops every batch buffered for or from
  the engine, sets its slot credits from that header's credit field, ignores
  the rest of that run, and then sends exactly one run of its own, with
  nothing before it.
- Reset headers that fall where the controller expects data are taken as data.
  The cut frame is completed and then dropped by the next reset header.
- The engine sends one credit header after its reset run, with the slots
  freed since its reset (usually none), and sends no batch before it.
- The host starts another core reset only once link up is reported, as above.
- A reset header that arrives where a header belongs once the run has ended
  is an unexpected message in the model. Under the rules above none is ever sent, and one that came
  after batches had been sent would grant credits twice.
- A1 needs K of at least two.

Mutants
~~~~~~~

``make model`` also builds each seeded fault of model/murphi/mutants.txt
and fails unless every one ends in an error trace. In the run above all 16
were caught:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
     - Caught by
   * - set_adds
     - Controller adds our reset slot grant to its old count
     - Slot credit count out of range
   * - no_drop
     - Controller keeps buffered batches at our reset
     - Transmit credit ownership
   * - keep_in_transit
     - Controller keeps batches in flight to us at our reset
     - Batch from before the core reset accepted
   * - short_run
     - Reset run as long as a frame
     - Credits taken from a data beat
   * - eos_any_order
     - End-of-stream batches in any destination order
     - End-of-stream order
   * - duplicate
     - Controller delivers a batch twice
     - Batch after end of stream
   * - reply_every_header
     - Controller answers every reset header of a run
     - Transmit credits above the port buffer
   * - lost_slot_credit
     - A freed lane-buffer slot is never returned
     - Slot credit ownership
   * - tail_sets_credits
     - Reset headers after the counted run set the credits again
     - Transmit credit ownership
   * - no_forward
     - No forward from W to S
     - Slot written twice
   * - no_probe_forward
     - Forward for builds only
     - Probe misses a kept build
   * - stash_forward_by_bucket
     - Stash bit forwarded only within one bucket
     - Stash entry written twice
   * - no_row_merge
     - Row written without the other slot's read data
     - Valid word without a tuple of this join
   * - build_every_cycle
     - No stall behind a build in R
     - SRAM read and write in one cycle
   * - drop_with_stash_free
     - A build with a free stash entry dropped
     - Drop with room left
   * - clear_keeps_stash
     - A new join keeps the stash valid bit
     - Valid word without a tuple of this join
