Huangpu-HJE integration notes
=============================

Huangpu-HJE is handed to chip integration as one hard block, hje_top, with the
shuffle partition and four join slices hardened inside it. The block is a
rectangle with its northeast corner notched, and the chip places the fabric
port controller in the notch. The die is 235.008 x 341.280 um with a notch of
58.752 x 123.120 um. The interface specification gives the behaviour at every port and register, and
these notes give what the chip needs around it.

Steppings
---------

The block comes in six steppings. A0, A1, A2, B0 and B1 have the same
outline, pins, clocks, registers, power grid and bumps, and C0 has B0's
clocks and registers in a smaller outline. A1 is a metal-only respin of A0: its
partitions differ from A0's by spare cells rewired on V1 and above, and the
top's own layout is A0's. B0 is a full-layer revision with new masks at
every layer. It behaves as A1 at every port and register, and gates the
clock of each memory port inside the block. Two rules differ.

.. list-table::
   :header-rows: 1

   * - Rule
     - A0
     - A1 and B0
   * - Credits that a full batch needs at its destination
     - 1 or more
     - 2 or more
   * - Slice status word 0, bit [0]
     - Reads 0
     - Dropped-build flag
   * - K that the port controller must grant
     - 1 or more (4 as built)
     - 2 or more (4 as built)

Every layer below V1 (M1, the vias to it and every device layer) is the same
in both steppings' GDS (make check-layer-xor, run record a1_respin), so a
chip can take A1 as a metal-only change on the same masks below V1.

A2 and B1 are metal-only respins of the A1 and B0 tops that mend a scan
fault (Scan, below). Their partitions are A1's and B0's, and every layer
below V1 is the same as in A1 and B0 (make check-layer-xor-a2 and -b1), so
a chip can take A2 on A1's masks and B1 on B0's. They behave as A1 and B0
at every port and register in functional operation. Only the order of
chain 5 differs.

.. list-table:: Which stepping to use
   :header-rows: 1

   * - Purpose
     - Stepping
   * - A chip on the A0 or A1 masks below V1
     - A2, the only one of the three whose chains shift with both clocks
       pulsed together
   * - A chip on the B0 masks below V1
     - B1, for the same reason
   * - A new chip, or one with room for a new footprint
     - C0, the smallest, with B0's behaviour
   * - Functional models of the A1 or B0 behaviour
     - any of A1, A2 or B0, B1, C0, whose netlists match at every port

C0 is B0 in a smaller outline, with B0's RTL and therefore B0's behaviour at
every port and register. Its footprint is new, so a chip that takes C0 in
place of B0 needs a new placement of the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, A1 and B0
     - C0
   * - Outline
     - 235.008 x 341.280 um
     - 197.856 x 319.680 um
   * - Notch in the northeast corner
     - 58.752 x 123.120 um
     - 49.248 x 119.952 um
   * - Area without the notch
     - 72,970 um2
     - 57,343 um2
   * - Host pins, west edge (from the south edge)
     - 256.4 to 268.8 um
     - 243.7 to 256.1 um
   * - Result pins, west edge
     - 286.7 to 299.1 um
     - 268.6 to 281.0 um
   * - Scan, clocks and resets, south edge (from the west edge)
     - 4.8 to 108.3 um
     - 4.0 to 91.3 um
   * - Register port, south edge
     - 131.7 to 139.0 um
     - 110.8 to 118.1 um
   * - fab_tx, the notch's vertical edge (from the south edge)
     - 285.6 to 298.0 um
     - 267.2 to 279.6 um
   * - fab_rx, the notch's horizontal edge (from the west edge)
     - 178.6 to 228.2 um
     - 150.6 to 187.7 um
   * - Supply bumps, 1.8 x 16 um on M9, 18 um apart on each net
     - 226 VDD, 210 VSS
     - 177 VDD, 169 VSS

Each pin keeps its edge, group and bus order, on the same layers (M4 on the
west edge and the notch's vertical edge, M5 on the south edge and the
notch's horizontal edge). The positions of every pin and bump are the
shapes of build/handoff/c0/hje_top.lef.

Hand-off views
--------------

make views builds every view of each stepping from the checkout and copies
them into build/handoff/STEPPING (a0, a1, a2, b0, b1 and c0). B0's abstract
has A0's pins in A0's places, and C0's has its own outline and pin places.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - hje_top.gds
     - Layout, partitions merged in
   * - hje_top.lef
     - Abstract with pins and obstructions (the same in A0, A1, A2, B0 and
       B1)
   * - hje_top_slow.lib, hje_top_typical.lib, hje_top_fast.lib
     - Timing models from the routed block with its parasitics, one for each
       of the kit's SS, TT and FF libraries, each written in a session that
       holds its corner alone, from constraints without the port drivers
   * - hje_top.v
     - Routed netlist of the top, with the partitions as blocks
   * - hje_top.spef
     - Parasitics of the top's own nets
   * - hje_top_func.sdc, hje_top_shift.sdc
     - Constraints of each mode, as the block was signed off, written from
       the routed top. Each port budget counts from the clock pin of a
       register at the tree's mean arrival (set_input_delay and
       set_output_delay with -reference_pin).
   * - hje_top_scan.txt
     - The 36 chains, each with its ports, its length and its flops from
       scan_in to scan_out, partition flops under their instance path

The SRAM macros have a typical timing view only, and the constraints derate
their delays by 10% where other cells get 5%. Every timing figure through
them, in the block's own sign-off and in the slow and fast Liberty views, is
therefore an estimate. The A1 views are timed against the A1 partitions'
views. Their arcs at the ports match A0's, since no change reaches a port.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Times
   * - clk
     - 0.943 ns (1.06 GHz)
     - 10 ns
     - Every port but the register port
   * - reg_clk
     - 5.0 ns, asynchronous to clk
     - 10 ns, pulsed with clk
     - The register port

.. list-table::
   :header-rows: 1

   * - Reset
     - Kind
     - Minimum length
   * - rst_n
     - Core reset, active low, asynchronous
     - 16 clk and 4 reg_clk cycles, whichever is longer (about 20 ns)
   * - reg_rst_n
     - Register port reset, active low, asynchronous
     - The same

Both clocks must run during a reset and after it. Both reset pins enter
two-flop synchronizers inside the block, and the wire from each pin to its
first stage is bounded to 943 ps. The interface specification says what each
reset alone does.

Port timing
-----------

Every port is driven by a flop or captured by one. The budgets below are the
external delays in the block's constraints, as maximum input and output delay
against the port's clock, with a minimum of 0. A BUFx2_ASAP7_75t_L driver and a
4 fF load are assumed at every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget
     - Die edge
   * - Fabric transmit
     - fab_tx_valid, fab_tx_ready, fab_tx_data[127:0]
     - clk
     - 380 ps
     - Notch, vertical edge
   * - Fabric receive
     - fab_rx_valid, fab_rx_ready, fab_rx_data[127:0]
     - clk
     - 380 ps
     - Notch, horizontal edge
   * - Host tuples
     - host_in_valid, host_in_ready, host_in_data[127:0]
     - clk
     - 470 ps
     - West, north part
   * - Results
     - res_out_valid, res_out_ready, res_out_data[127:0]
     - clk
     - 470 ps
     - West, north part
   * - Register port
     - reg_req, reg_ack, reg_write, reg_addr[7:0], reg_wdata[31:0],
       reg_rdata[31:0]
     - reg_clk
     - 2.25 ns
     - South
   * - Scan
     - scan_en, scan_in[35:0], scan_out[35:0]
     - clk
     - Half the period
     - South
   * - Clocks and resets
     - clk, rst_n, reg_clk, reg_rst_n
     -
     -
     - South

The fabric budget is the tightest because the port controller sits in the
notch, against the pins. The controller's own paths to and from these pins
must fit in 380 ps at the SS corner.

Fabric port controller
----------------------

The controller must do the following for the link to work:

- Buffer K = 4 batches for each destination node and grant the engine four
  credits for each. K must be at least one for A0 and at least two for A1,
  whose full batches leave each destination's last credit to its
  end-of-stream batch. At K = 1 an A1 engine sends no full batch and its
  build never ends. In its reset headers a 2-bit count of 0 stands for four.
- Send a batch with tuples to the engine only against a lane-buffer credit,
  and an empty batch without one. The engine grants eight credits in its reset
  headers and returns the others in the credit field of its headers.
- Act on the first reset header from the engine that arrives where a header
  belongs, after a header of another kind or after the controller's own
  reset. Drop every batch buffered for or from the engine and every such
  batch in transit, ignore the rest of that run, and then send exactly one
  run of 17 reset headers with nothing before it. A reset header where a data
  beat belongs is data.
- Finish or go on sending a frame that the engine's reset cut, until the
  engine's run arrives. The engine discards it, also when its data beats
  equal reset headers.
- Not rely on the source field of the engine's reset headers, which is 0
  after a core reset.
- Deliver each source's batches to the engine in the order that source sent
  them. The engine counts end-of-stream headers as they arrive, so an
  end-of-stream batch that overtakes an earlier batch of its source can end
  the phase without that batch.

A header error stops the engine's receive side until the next core reset. The
fabric between port controllers, and its freedom from deadlock across nodes,
belong to the fabric.

Host sequence
-------------

1. Reset every node and wait until every node's link is up (shuffle status
   word 0, bit [3]) and STATE[4] reads 1.
2. For a join, write NODE and COUNT on each node, then CTRL with [0] set and
   the join bit in [2]. Every node gets the same join bit for one join and the
   other bit for the next. Stream ceil(COUNT/2) beats.
3. Wait until every node reads build done. Then write COUNT and CTRL with [1]
   set, and stream the probe. Take matches from res_out while the probe
   streams, because a stalled res_out stalls host_in.
4. Wait until every node reads probe done before the next join starts on any
   node.

After a reset of any node the join in progress is lost on every node, so the
host must reset every node before it starts a join again. If a node's link is
not up once the controller's run has had time to arrive, the host resets the
node again (interface specification, Link reset). The host should not hold a
CTRL write open across either reset, because the write is performed again
after the reset. It may drop the request instead: the dropped access gets no
acknowledge, and the next request gets its own.

Scan
----

Each level has six chains, 36 in all, on scan_in[35:0] and scan_out[35:0]. A
chain holds about 700 flops, spares included. In shift mode both clocks run at
10 ns and scan_en is held high, which selects the scan path of every flop and
opens every clock gate of a register. In B0 the memory clock gates ignore
scan_en, and a memory is clocked in shift only where the shifting enables
decode an access. scan_en must be low in functional operation. Only the
func and shift modes are constrained, so capture is timed by the func
constraints.

The register port's 88 reg_clk flops sit in the top's chain 5 in A0, A1,
A2, B0 and B1, and in chains 4 and 5 in C0. In shift the tester pulses
clk and reg_clk together, and the clk tree reaches the register port about
230 ps after the reg_clk tree, so a stage from a reg_clk flop into a clk
flop needs a lockup latch or delay.

.. list-table:: Chain 5 by stepping
   :header-rows: 1

   * - Stepping
     - Stages from reg_clk into clk
     - Shift hold at FF
     - Use
   * - A0, A1
     - 20, none mended
     - -191.4 ps (signoff/pending)
     - Chain 5 loses bits; treat it as faulty
   * - B0
     - 20, none mended
     - -240.8 ps (signoff/pending)
     - Chain 5 loses bits; treat it as faulty
   * - A2, B1
     - 1, through 26 (A2) or 38 (B1) spare gates
     - met at every corner (sign-off)
     - Every chain shifts
   * - C0
     - 2 in chain 4 and 2 in chain 5, each through a lockup latch
     - met at every corner (sign-off)
     - Every chain shifts

Every chain keeps its length in every stepping: the top's chains 0 to 4
hold 665 flops and chain 5 660 in A0, A1, A2, B0 and B1, and the six chains
hold 664 flops each in C0. A2 and B1 put chain 5's part in the register
port's corner in a new order, its clk flops first and its reg_clk flops
after them, and end it on the same spare flop. The hand-off gives each stepping's chains, flop by flop from
scan_in to scan_out, in hje_top_scan.txt. In A2 and B1 the one stage from
reg_clk into clk runs through a delay that is gated by scan enable, so
scan_en must be high at least 2 ns before the first shift edge after
capture. C0's latches are listed in build/c0/hje_top/scan/lockup_latches.txt.

Capture is timed by the func constraints, in which clk and reg_clk are
asynchronous. The stages from reg_clk into the register port's clk flops
miss hold by up to about 260 ps when both clocks are pulsed together, so a test
program pulses one clock at a time in capture, in every stepping.

Power
-----

The block runs at 0.63 V at the SS corner. Its 30 SRAM macros draw 60 mW for
IR analysis (4 mW per fakeram_256x128, 2 mW per 128x64 macro, 1 mW per
fakeregfile_64x64), about 95 mA. With the logic at the router's default
activity the block draws an estimated 172 mW (run record hje_top_route).
Sign-off's power check also counts the power that the memories' Liberty files
state, and on the workload at TT it reads 133.8 mW for the shuffle and
22.3 mW for each slice (run record hje_partitions_signoff). Every power figure
rests on the memories' stated power and is an estimate.

Static IR drop is held to 3% of 0.63 V on each rail, 1% inside each
partition and 2% in the top from the bumps. The top's grid runs on M8 and M9
to 436 bump pins on M9 (226 VDD, 210 VSS, 18 um apart on each net, each
1.8 x 16 um), and the chip's supply reaches the block there. Their
positions are the M9 shapes of pins VDD and VSS in hje_top.lef, the same in
both steppings. The bumps take
325 mA on each rail at the typical corner. The project's grid analysis
(make check-grid-drop) reads 1.49% on VDD and 1.68% on VSS at the shuffle
from the bumps to its M5 pins, and 2.32% and 2.64% with the shuffle's own
worst cell (run record hje_top_grid). Signals use M2 to M7, and no signal is
routed on M1, M8 or M9.

B0 draws 104.1 mW on the workload at TT, against A0's 227.7 mW: 40.7 mW in
the shuffle and 14.7 mW in each slice (run record b0_layout). The bumps
therefore carry less than half of A0's current, and sign-off reads 1.97% on
VDD and 1.24% on VSS at the top.

Status
------

B1 and C0 are signed off at every level in release 1.6 (run record
signoff_v1_6), and their project checks pass but for B1's flat timing of
one scan output (below). For a chip, B1 is the stepping on B0's masks and
C0 the smaller block (63,251 um2 against 80,204 um2 as bounding boxes),
each with the port mends. The power and IR figures above are those of
release 1.3's layouts. In release 1.6 the A0, A1 and A2 tops draw 228.5 mW,
the B0 and B1 tops 105.3 mW and the C0 top 104.1 mW, and B0, B1 and C0
read 1.97%, 1.97% and 1.78% of IR drop on VDD.

.. list-table::
   :header-rows: 1

   * - Level
     - A0
     - A1
     - A2
     - B0
     - B1
     - C0
   * - hje_slice
     - SIGNOFF PASS
     - SIGNOFF OPEN on frozen M1 ('tool:')
     - A1's
     - SIGNOFF PASS
     - B0's
     - SIGNOFF PASS
   * - hje_shuffle
     - SIGNOFF PASS
     - SIGNOFF OPEN on equiv and frozen M1 ('tool:')
     - A1's
     - SIGNOFF PASS
     - B0's
     - SIGNOFF PASS
   * - hje_top
     - SIGNOFF OPEN on ir ('tool:') and shift hold (A0's fault)
     - SIGNOFF OPEN on ir ('tool:'), shift hold (the fault) and levels
     - SIGNOFF OPEN on ir ('tool:') and levels
     - SIGNOFF OPEN on shift hold (B0's fault)
     - SIGNOFF PASS
     - SIGNOFF PASS

The shift hold of A0, A1 and B0 is their scan fault (Scan, above): sign-off
reads it since the shift mode times clk and reg_clk as one clock, and
signoff/pending lists it as each stepping's own. A2 and B1 mend it.

The A1 partitions hold M1 in their frozen checks on every net but those that
the ECO rewired. The check counts V1 cuts that the router re-landed on
neighbouring nets as M1 changes (29 in the A1 shuffle and 2 in the A1
slice), so each stands under a 'tool:' row, and the layer comparison, which
finds no M1 difference, stands in (run record a1_frozen_m1). The respins A2
and B1 hold every net whose pins they do not change while they route, so
their frozen checks pass. The A1 and A2 tops' levels checks are open for
the A1 partitions' sake alone.

The IR drop of the A0, A1 and A2 tops stands under 'tool:' rows:

- The check shares each partition's current by the partition's M5 pins and
  puts each share on one node in the row of the partition's centre, where
  the partition draws it along its pins. It reads 6.46% on VDD and 4.08% on
  VSS at the shuffle.
- The project's own analysis of the drawn grid puts each partition's current
  where its own run draws it. It reads 1.49% on VDD and 1.68% on VSS at
  the shuffle's M5 pins from the bumps, against the top's 2%, and 2.32% and
  2.64% with the shuffle's own worst cell, against 3% of 0.63 V.
- A1 and A2 have the same grid, cells and partition pins as A0, and their
  partitions draw the same power to 0.1%.

An integrator who takes the block's supply at other bumps than its 436 pins
must run that analysis again.

Flat timing across the levels passes at both corners in both modes in A2
and C0, and in the func mode in A0, A1 and B0. In A0, A1 and B0 its shift
mode reads the scan fault of chain 5 (-306.8, -306.8 and -357.4 ps at SS),
as sign-off does. In B1 it reads one func setup path short, u_slice1's last
scan stage to scan_out[22] at -8.5 ps, whose data path is B0's: the port
budgets count from the register nearest the mean clock arrival over every
flop of the levels, and in B1 that register shares less of the launch
clock's path than in B0 (signoff/pending, flat_timing_b1).

- A0 and A1: setup +29.6 ps, hold +2.3 ps.
- A2: setup +29.6 ps, hold +2.3 ps.
- B0: setup +22.2 ps, hold +2.1 ps.
- B1: setup -8.5 ps on scan_out[22], hold +2.1 ps.
- C0: setup +23.3 ps, hold +9.0 ps.

Other items that were not checked:

- The merged GDS has not been checked with the kit's DRC deck as a whole.
  Sign-off's drc samples 168 of each top's 840 windows. Extra draws found no
  violation (run records signoff_v1 and signoff_v1_1).
- The A1 top's frozen check holds its netlist, ports and clock tree to A0's.
  Its placement and base layers rest on two things: its layout is a byte
  copy of A0's, and the layer comparison. Sign-off refuses a frozen start
  that equals the final layout.
