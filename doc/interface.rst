Huangpu-HJE interface
=====================

Huangpu-HJE joins 64-bit tuples. The host streams a build relation and then a
probe relation into the engine, the shuffle partition sends every tuple over the
fabric to the node that owns its key, and the receiving node builds a hash table
from the build tuples and emits one 96-bit match for each pair of build and
probe tuples with equal keys. This document states what is seen at the ports and
registers, fully enough to verify the engine from it. The plan gives the
internal structure.

The engine exists in three steppings, A0, A1 and B0, with the same ports,
clocks and registers. A1 differs from A0 in two rules only: the transmit
arbiter keeps each destination's last credit for its end-of-stream batch
(Transmit order), and each slice reports dropped builds in a flag of its
status word 0 (Slice status words). B0 behaves as A1 at every port and
register, so a rule given below for A1 holds for B0 too. B0 gates the clock of
each memory port inside the engine, which changes its power and nothing that
is seen at the ports. Where this document gives no stepping, a rule holds for
all three.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - clk
     - in
     - Core clock, 0.943 ns. Every port but the register port is timed to it.
   * - rst_n
     - in
     - Core reset, active low, asynchronous to both clocks.
   * - reg_clk
     - in
     - Register port clock, 5.0 ns, asynchronous to clk.
   * - reg_rst_n
     - in
     - Register port reset, active low, asynchronous to both clocks.
   * - scan_en
     - in
     - Selects the scan path of every flop and enables every clock gate. Held
       low in functional operation.
   * - scan_in[35:0], scan_out[35:0]
     - in, out
     - Scan chains. Bits [5:0] are the top level's own, [11:6] the shuffle
       partition's, and [17:12], [23:18], [29:24] and [35:30] those of slices 0
       to 3. They are stitched in the layout, so the RTL drives scan_out low.

Each reset is synchronized in its own domain. Both resets must be held low for
at least 16 clk cycles and at least 4 reg_clk cycles, whichever is longer
(about 20 ns), and clk and reg_clk must run during that time and after it.
The reset pins are sampled by two-flop synchronizers and act on synchronous
resets behind them, so a shorter pulse can be missed. The longer of the two
lengths covers both synchronizers and the registered core reset that the
partitions take. Each reset is carried into the other half of the register
port by a handshake that holds itself until the other half is seen in reset,
so that crossing needs no longer pulse.

.. list-table:: Reset of one domain
   :header-rows: 1

   * - Reset
     - What it clears
     - What it leaves
   * - rst_n alone
     - Every register on clk: the sequencer (idle), NODE, COUNT and SELECT
       (0), the counters, every hash table, the batch queues, the lane
       buffers, every FIFO and the sticky link error. The link is reset as
       described under Link reset. The register port's handshake also resets
       the port itself, as for reg_rst_n.
     - Nothing of the join in progress. Every batch, tuple and match inside
       the engine is lost.
   * - reg_rst_n alone
     - The register port: both halves of its clock crossing, reg_ack and
       reg_rdata (0).
     - Every register of the map, the sequencer and the data path. Traffic
       goes on unchanged.
   * - Both
     - As rst_n alone.
     - As rst_n alone.

No port accepts a transfer while the logic behind it is in reset. From the
fifth rising edge of clk after rst_n falls, host_in_ready, fab_rx_ready,
fab_tx_valid and res_out_valid are low, and they stay low until every partition
is out of reset (STATE[4]). reg_ack is low from the third rising edge of
reg_clk after reg_rst_n falls, and within four reg_clk cycles after rst_n
falls. An acknowledge that was already on its way when rst_n fell can still
rise in those four cycles. It answers a request raised before the fall, whose
access has then been performed. No request is taken until both halves of the
register port and every partition are out of reset.

A reset drops the acknowledge of a register access that is open when it
asserts. A request that the host holds high across either reset is performed
once both halves are out of reset and is then acknowledged. An access that was
performed before the reset is then performed twice, so the host should not
hold a write to CTRL across a reset. It may drop the request instead (Register
port). A dropped access has been performed at most once, and after reg_rst_n
alone the host starts it again. Before it repeats a CTRL write, the host reads
STATE and repeats only a start that was not taken.

Host tuples
-----------

A tuple is a 32-bit key in bits [63:32] and a 32-bit payload in [31:0]. A host
beat carries two tuples: tuple 2k in bits [63:0] and tuple 2k+1 in [127:64].

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - host_in_valid
     - in
     - Beat valid. It may fall before its beat is taken.
   * - host_in_ready
     - out
     - Registered. A beat is taken on a rising edge of clk with valid and ready
       both high.
   * - host_in_data[127:0]
     - in
     - Two tuples.
   * - res_out_valid
     - out
     - Match valid.
   * - res_out_ready
     - in
     - A match is taken on a rising edge with valid and ready both high. Valid
       and data hold until taken.
   * - res_out_data[127:0]
     - out
     - A match, in the format below.

The host writes the tuple count of a phase before it starts the phase, and then
sends exactly ceil(count/2) beats. An odd count leaves bits [127:64] of the last
beat unused, and the engine ignores them. Beats sent outside a phase, or beyond
the count, are not accepted (host_in_ready stays low).

.. list-table:: Match format on res_out_data
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - Probe payload
   * - [63:32]
     - Build payload
   * - [95:64]
     - Key
   * - [97:96]
     - Slice that produced the match
   * - [98]
     - 1 when the build tuple was found in the stash, 0 when in a bucket slot
   * - [127:99]
     - Zero

Hash
----

h is the CRC-32C (Castagnoli, reflected polynomial 0x82F63B78, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF) of the key's four bytes, least significant
byte first. For the ASCII string "123456789" it is 0xE3069283, and for key
0x12345678 it is 0xB2131DF3.

.. list-table::
   :header-rows: 1

   * - Bits of h
     - Use
   * - [2:0]
     - Destination node
   * - [4:3]
     - Slice
   * - [13:5]
     - Bucket (the low log2(BUCKETS) bits are used)
   * - [20:14]
     - Stash index

For key 0x12345678: node 3, slice 2, bucket 239, stash index 76.

Fabric link
-----------

The transmit and receive ports connect to the fabric port controller in the
notch. Both are 128-bit valid/ready interfaces with the same handshake as the
host ports: fab_tx_valid, fab_tx_ready and fab_tx_data[127:0] leave the engine,
and fab_rx_valid, fab_rx_ready and fab_rx_data[127:0] enter it. fab_rx_ready is
registered.

Frames
~~~~~~

Every frame starts with a header beat. A batch header is followed by
ceil(n/2) data beats for its n tuples, two tuples a beat in the host's order.
An odd count leaves the upper half of its last data beat zero, and a received
batch whose padding is not zero fails its CRC-32 check. Credit and reset
headers are one beat long. A full batch of 32 tuples takes 17 beats.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [127:124]
     - Kind: 1 batch, 2 credit, 15 link reset. Other values are header errors.
   * - [123:121]
     - Source node
   * - [120:118]
     - Destination node
   * - [117]
     - Phase: 0 build, 1 probe
   * - [116]
     - Join bit
   * - [115]
     - End of stream
   * - [114:109]
     - Tuple count, 0 to 32
   * - [108:93]
     - Credit field
   * - [92:61]
     - CRC-32 of the batch's tuples
   * - [60:16]
     - Zero
   * - [15:0]
     - CRC-16 of bits [127:16]

Phase and join bit are those of the sending engine's phase. The join bit is
CTRL[2] as the host wrote it with the build start, and the probe of that join
carries the same bit. The engine keeps no count of joins of its own, so the
host must give every node the same join bit for one join and change it for the
next.

The CRC-16 is CRC-16/CCITT-FALSE (polynomial 0x1021, not reflected, initial
value 0xFFFF, no final XOR) over bits [127:16] taken as 14 bytes, most
significant byte first. The CRC-32 is the IEEE CRC-32 (reflected polynomial
0xEDB88320, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF, as zlib's crc32)
over the batch's tuples in order, each as eight bytes least significant byte
first. An empty batch carries the CRC-32 of no bytes, 0, and the receive side
does not check this field in an empty batch.

Credits
~~~~~~~

The port controller keeps a buffer of K = 4 batches for each destination node
and grants the engine K credits for each. Each batch the engine sends, with or
without tuples, uses one credit of its destination. K must be at least two,
because under the A1 grant rule a full batch needs two credits and the last
credit of each destination is kept for its end-of-stream batch.

In the other direction each credit stands for one of the engine's eight
lane-buffer slots. The controller sends a batch with tuples only against such
a credit. A batch with no tuples takes no slot, so the controller sends it
without a credit and the engine returns none for it. If the controller sends
a batch with tuples while every slot is taken, the engine holds its header
until a slot is freed, with fab_rx_ready low once its input buffer is full.
No beat is lost. A header that fails its checks is not held (Link errors).

In headers that the controller sends, the credit field holds eight 2-bit
counts, bits [2d+1:2d] of the field for destination d, each a number of
credits returned. In headers that the engine sends, bits [3:0] of the field
hold the number of lane-buffer slots freed since the last header that the
engine sent, 0 to 8, and bits [15:4] are zero. Credits are carried in batch
headers and in credit headers. A credit header has all fields but kind,
source, credit and CRC-16 zero. The engine sends a credit header when it has
credits to return, in the order given under Requests that meet, and once after
its reset run (see Link reset).

Link reset
~~~~~~~~~~

Every core reset of the engine is a link reset, and nothing else is. A reset
header has kind 15, the source node, zero in every other field but the credit
field, and a valid CRC-16.

After its core reset the engine sends 17 reset headers in a row before
anything else, even when the reset cut a frame short. A frame holds at most 16
data beats, so at least one of the 17 lands where the controller expects a
header. Their credit field is 8, the number of free lane-buffer slots, and it
sets the controller's credit count for this engine rather than adding to it.
The run ends at the first header of another kind, so the engine sends one
credit header right after it (credit field 0 when no slot has been freed).
Without that header a second core reset, sent before any other header, would
continue the first run at the controller and get no reply. The source field of
a reset header is the NODE register, which is 0 after a core reset unless the
host has written it by then, so the controller must not rely on it.

After its core reset the receive side discards every beat until it has seen 17
reset headers in a row. Any other beat, or a header that fails its CRC-16,
starts the count again. Tuple data is free, so up to 16 data beats of a frame
cut short by the engine's reset or by the controller's can equal reset
headers, and the count may start inside that frame. The seventeenth is
therefore always one of the controller's own. It sets each destination's
transmit credits to its 2-bit count in its credit field, which the
controller fills with K. In a reset header a count of 0 stands for four
credits, so K = 4 is sent as 0. Reset headers that follow the seventeenth
without a break belong to the same run and are discarded, and framing starts
again with the first beat of another kind, which is read as a header.

The link is up once the receive side has seen its 17 reset headers and the
engine's own 17 reset headers and the credit header after them have left
fab_tx. No batch is sent before that, and shuffle status word 0, bit [3],
reads 1 from then on. Once the receive side's run has ended, a reset header
where a header belongs is a header error, whether or not the link is up yet,
and so is a reset header that fails its CRC-16 right after the seventeenth
(see Link errors). Under these rules neither arrives.

The controller acts on the first reset header that it finds where a header
belongs, after a header of another kind or after its own reset. It then drops
every batch buffered for or from the engine, and every such batch still in
transit on the fabric, sets its slot credits for the engine from that header's
credit field, ignores the rest of that run, and sends exactly one run of 17
reset headers with nothing before it. A reset header that lands where the
controller expects a data beat is taken as data, so the cut frame completes
at the controller and is dropped by the reset header that follows it.

A reset of one node therefore loses batches that other nodes sent to it or
that it sent to them, and with them the join in progress on every node. The
host must reset every node before it starts a join on any of them again, and
must not reset a node again until its link is up or the controller's run has
had time to arrive. A core reset while the controller's run is only partly
received can leave the link down, and so can a header of that run that fails
its CRC-16.

Link errors
~~~~~~~~~~~

A header that fails its CRC-16 or has an unknown kind or a count over 32, and
a reset header where a header belongs once the receive side's run has ended,
stop the receive side. The
sticky link error in STATE is set in the cycle after the header reaches the
front of the receive side's input buffer, also while every lane-buffer slot is
taken, and from then on every beat is taken and discarded until the next core
reset. A batch whose data fails its CRC-32 is dropped, counted in the shuffle
status, and its slot and credit are returned. A dropped batch that is marked
end of stream still counts among the end-of-stream headers of its phase and
join bit.

Transmit order
~~~~~~~~~~~~~~

During a phase the engine sends each full batch of 32 tuples to a destination
that holds enough credits, choosing among destinations round robin in
increasing destination number from the last full batch granted (from
destination 0 after a core reset). Once the phase's last host beat is taken,
each destination gets one batch marked end of stream after its last full
batch, in fixed destination order from 0 to 7. That batch holds the
destination's partial remainder, 0 to 31 tuples. Full batches of later
destinations may go out between them.

.. list-table:: Credits that a batch needs at its destination
   :header-rows: 1

   * - Batch
     - A0
     - A1 and B0
   * - Full
     - 1 or more
     - 2 or more
   * - End of stream
     - 1 or more
     - 1 or more

Under A1 a full batch therefore never takes a destination's last credit. Once
the last full batch of a destination has gone, its end-of-stream batch goes as
soon as its turn in the flush order comes, without waiting for a credit to
return. Under A0 it waits when the full batches took every credit. Each batch
still uses one credit, so the port controller must grant K of at least two
under A1 and B0 (Credits).

Receive
~~~~~~~

A batch is accepted into one of eight lane-buffer slots. A batch with no tuples
takes no slot. A build batch is released to the join slices only while the
engine builds with the same join bit, and a probe batch only once this node's
build phase is done with the same join bit. Batches of the next phase may
therefore arrive early and wait. End-of-stream headers are counted for each
phase and join bit as they arrive. The receive side of a phase is done when
eight end-of-stream headers of that phase and join bit have arrived and every
batch of it has left the lane buffers.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - reg_req
     - in
     - Request, held high until reg_ack rises, unless the host drops the
       access (below).
   * - reg_ack
     - out
     - Acknowledge, registered.
   * - reg_write
     - in
     - 1 for a write, 0 for a read. Stable while reg_req is high.
   * - reg_addr[7:0]
     - in
     - Word address. Stable while reg_req is high.
   * - reg_wdata[31:0]
     - in
     - Write data. Stable while reg_req is high.
   * - reg_rdata[31:0]
     - out
     - Read data, valid while reg_ack is high.

Every port is sampled and driven on the rising edge of reg_clk. The host raises
reg_req, the engine performs the access in the clk domain and raises reg_ack,
the host lowers reg_req, and the engine lowers reg_ack. A new request may start
once reg_ack is low. At the stated clock periods reg_ack rises on the fifth
rising edge of reg_clk after the one on which the host raises reg_req, or on
the sixth when a synchronizer resolves late. It falls on the second edge after
the one on which the host lowers reg_req. After a reset, no request is taken
until both halves of the port and every partition are out of reset, so
reg_ack rises no earlier than the ninth edge after the reset pin rises (the
later pin, when both were low). A request raised on one of the first four
edges after the rise is acknowledged on the ninth or tenth edge after the
rise, as the phase of the two clocks falls, or one edge later when a
synchronizer resolves late; a request raised later is acknowledged as above.

The port starts an access no earlier than the second edge after the one on
which the host raises reg_req, and only on an edge at which it samples reg_req
high. It takes reg_write, reg_addr and reg_wdata on that edge. A host that lowers reg_req before reg_ack
rises drops the access, as it may at a reset or at any other time. An access
dropped on the first edge after its request rose is never performed. One
dropped later may still be performed, but reg_ack does not rise for it, and a
new request is not started until the dropped access has come back from the
clk domain or the port has been reset. Each acknowledge therefore belongs to
the request that it answers, with that request's read data. A request lowered
on the edge at which reg_ack rises is still acknowledged, so the host starts
its next request only once it has sampled reg_ack low.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ID
     - R
     - 0x484A4530
   * - 0x01
     - NODE
     - RW
     - [2:0] this node's number
   * - 0x02
     - COUNT
     - RW
     - [31:0] tuple count of the next phase
   * - 0x03
     - CTRL
     - W
     - Writing 1 to [0] starts a build with join bit [2]. Writing 1 to [1]
       starts a probe. Reads 0.
   * - 0x04
     - STATE
     - R
     - [2:0] sequencer state (0 idle, 1 build, 2 build done, 3 probe, 4 probe
       done), [3] sticky link error, [4] every partition out of reset, [5] join
       bit of the current join
   * - 0x05
     - SELECT
     - RW
     - [1:0] slice, [6:4] status word
   * - 0x06
     - SLICE_STATUS
     - R
     - Status word [6:4] of SELECT from slice [1:0] of SELECT
   * - 0x07
     - SHUFFLE_STATUS
     - R
     - Status word [6:4] of SELECT from the shuffle partition
   * - 0x08
     - MATCHES
     - R
     - Matches sent on res_out since the last build start
   * - 0x09
     - TUPLES
     - R
     - Host tuples taken since the last phase start

Reads of other addresses return 0, and writes to them and to read-only
registers are ignored. A start build is taken only in idle and probe done, and
a start probe only in build done. Others are ignored. A start build clears
every slice's hash table in one cycle.

.. list-table:: Slice status words
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - [0] dropped-build flag (A1 and B0, reads 0 in A0), [1] slice idle
   * - 1
     - Builds done since the last build start
   * - 2
     - Probes done since the last build start
   * - 3
     - Matches emitted since the last build start
   * - 4
     - Builds placed in the stash

Under A1 the dropped-build flag is set by the first build that finds both
slots of its bucket and its stash entry full, which is dropped and gives no
match. It stays set, whatever later builds do, until the slice's counters
clear: at a start build, which clears every slice in one cycle, and at a core
reset. A build that takes a slot or a free stash entry leaves the flag as it
is. A read of word 0 taken after the dropped build has left the slice's
pipeline returns the flag set, and builds done (word 1) counts the dropped
build too.

.. list-table:: Shuffle status words
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - [0] link error, [1] transmit idle, [2] receive side of the running
       build or probe done (0 in other states), [3] link up (17 reset headers
       received, and the engine's own run and the credit header after it sent)
   * - 1
     - Batches sent, empty end-of-stream batches included
   * - 2
     - Batches with tuples that pass their CRC-32
   * - 3
     - Batches with tuples that fail their CRC-32
   * - 4
     - Transmit credits, 4 bits for each destination

Shuffle words 1 to 3 count from the core reset. Counters wrap, and words that
the tables leave out read 0.

Join sequence
-------------

After a reset, wait until the link is up on every node (shuffle status word 0,
bit [3]) and STATE[4] reads 1.

1. Write NODE and COUNT, then CTRL with [0] set and the join bit. The engine
   clears its hash tables, and takes ceil(COUNT/2) beats.
2. STATE reads build done once this node's stream has been sent, eight
   end-of-stream headers of the build have arrived, and every build tuple is in
   a table.
3. Once every node reads build done, write COUNT and CTRL with [1] set. The
   probe runs the same way, and STATE reads probe done once every match has left
   res_out.
4. Once every node reads probe done, the next join may start, with the other
   join bit.

Rates
-----

With no stall from outside, the engine takes one host beat (two tuples) a
cycle. The fabric link carries at most 32 tuples in 17 beats, 1.88 tuples a
cycle, in each direction, and res_out gives one match a cycle. A node is
required to sustain at least 1.75 host tuples a cycle over a build. In a
uniform shuffle a node receives as many tuples as it sends, so its receive
side must build as fast. Both are measured: host_tuples_per_cycle of the
workload run, from the first host beat to the last, and build_rate of the
rate bench, the tuples of a uniform build of 16,387 tuples from seven remote
nodes, sent at every lane-buffer credit, over the cycles from the first
batch beat taken to the last. Each must be at least 1.75.
Each slice's input buffer takes a tuple from both dispatch lanes in the same
cycle, so two tuples for one slice in one cycle do not stall dispatch while
that slice has two credits. When it has one, the lanes take it in turn. A
slice builds one tuple every two cycles and probes one a cycle.

A probe's match reaches res_out_valid at most 16 cycles after the probe is
read from the lane buffer, when nothing stalls.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Register port
     - A second request
     - Cannot meet the first, because a request may start only once reg_ack
       is low. After a dropped access, the next request waits until the
       dropped access has come back. The dropped access, if performed, goes
       first.
   * - CTRL
     - [0] and [1] set in one write
     - The start that the present state allows is taken and the other is
       ignored.
   * - COUNT, NODE, SELECT
     - A write during a phase
     - COUNT takes effect at the next start. NODE changes the source field of
       headers formed after the write. SELECT changes the next status read.
   * - MATCHES, TUPLES
     - Clear at a start and a count in one cycle
     - Cannot meet, because no match or host tuple is taken in the cycle of an
       accepted start.
   * - host_in
     - A beat offered before the start is accepted
     - Not taken. host_in_ready rises in a later cycle.
   * - fab_tx
     - Reset headers, batch headers, credit headers and data beats
     - The reset run and its credit header first. A batch's data beats
       follow its header without another beat between. A batch header that
       has been formed goes before a credit header. A batch whose header is
       not yet formed, granted or not, does not hold one back.
   * - Transmit credits of one destination
     - A credit returned and a batch sent in one cycle
     - Both are counted. Under A1 a full batch is granted on the credits held
       before the return, so a return in the same cycle does not let a full
       batch take the last credit.
   * - Dropped-build flag (A1)
     - A dropped build and a start build in one cycle
     - Cannot meet, because a start build is taken only in idle and probe
       done, when no build is in a slice. A core reset clears the flag
       whatever the slice holds.
   * - Slice input
     - Tuples from both lanes in one cycle
     - Both are taken, lane 0 first. The order between lanes is free.
   * - Bucket and stash entry
     - Builds from either lane
     - See the list below.
   * - res_out
     - Matches from the four slices
     - Taken round robin. The order between slices is free.

Outcomes left free
------------------

- Builds that meet on one bucket or stash entry may be placed in either order.
  The slot that each tuple takes, and which tuple is dropped when the bucket and
  the stash entry are both full, are not specified. At most two tuples of a
  bucket and one of a stash entry are kept. A dropped build gives no match.
- Matches of one probe leave in the order slot 0, slot 1, stash. The order of
  matches between probes that go to different slices is not specified.
- Each probe tuple gives one match for each kept build tuple with its key.
