Huangpu-HJE design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults they could show. A second review of
the plan then checked the link reset, the join bit and the dispatch lanes. The
table keeps each finding with its failing case, the fix now in the plan or the
interface specification, and the test or run that covers it. The plan's
section on the respins A2 and B1 had a review of its own on the same terms
(rows 45 to 52), and so did the changes for the port faults and the build
rate (rows 53 to 57) and the floorplan that keeps the dies within their
area goals (rows 58 to 62).

Bench runs are those of the top-level testbench (test=NAME). The link and
build models run with make model. Where a covering test does not exist yet,
the row says so.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - If a credit stood for one of the receiver's eight lane-buffer slots,
       the A1 rule would pin one credit at each of eight destinations, no
       batch could move, every queue would fill and end of stream would never
       come.
     - Serious
     - Credits are link credits with the port controller, which buffers K
       batches per destination. K = 4, and at least two is required.
     - Link model at K = 1 and 2 under the A0 and A1 rules (A1 at K = 1 must
       deadlock). test=core_reset sends every batch at K = 1 under A0. Under
       A1, test=credit_deadlock and test=core_reset show the deadlock at
       K = 1, and every A1 run sends its batches at K = 2 or 4 (eco/a1
       bench patch, sign-off bench of hje_top_a1).
   * - 2
     - A core reset after a header and six data beats leaves the far end
       counting ten more data beats, so headers are read as data. Old credits
       survive on one side while fresh ones are announced on the other.
     - Serious
     - A core reset is a link reset. Reset headers go first, half-sent frames
       are dropped both ways, and credits are set, not added.
     - test=core_reset (mid-batch, both directions), link model.
   * - 3
     - After a finished register access both toggles are 1. Resetting one
       domain alone makes them differ, so the other side runs a phantom access
       and the next request is acknowledged at once with stale data.
     - Serious
     - The crossing resets as one unit. Each reset reaches the other half
       through a synchronizer, a toggle clears only once the other half is
       seen in reset, and a request is taken only while both are out of reset.
     - test=reg_reset (each reset in each cycle of a transfer, with an access
       in the first cycle after), test=min_reset.
   * - 4
     - Node 0 finishes its probe and starts the next join, and its build
       batches reach node 3 while node 3 still probes. They are built into the
       old table, wiped by the next clear, or block node 3's lane buffers. An
       early empty end-of-stream batch is lost if the count clears on a start.
     - Serious
     - A second host barrier, the phase and join bit in every header, lane
       output holding a batch until this node can take it, and end-of-stream
       counts kept per phase and join bit, cleared when that phase's done
       state is left.
     - test=early (a next-phase batch and early end-of-stream headers
       injected by the fabric model).
   * - 5
     - A header had no check, so a count of 32 flipped to 0 closes an empty
       batch and the data beats are parsed as headers, inflating credits and
       overrunning slots.
     - Serious
     - A CRC-16 in every header. A header error stops the receive side with a
       sticky error until a core reset. A data error drops only its batch.
     - test=link_errors (a header flip and a data flip).
   * - 6
     - With the flush in destination order, four full batches for destination
       5 waited behind destination 0's three, each a credit round trip, while
       destination 0's credit was in flight.
     - Serious
     - Full batches stay round robin through the flush. Only the end-of-stream
       batches go in order 0 to 7.
     - test=flush (skewed destinations with a slow destination 0, FIGURE
       flush_cycles), link model (end-of-stream order).
   * - 7
     - Two builds to a bucket with one free slot and a full stash entry come
       through independent lanes in either order, so which one is dropped and
       which slot each takes depend on timing.
     - Serious
     - No change to the design. The interface specification leaves those
       outcomes free, and the testbench compares matches as a multiset and
       accepts any allowed drop.
     - test=overflow (with the build model's cases of a second build in S
       while the first is in W), build model (forward and stash at two
       buckets).
   * - 8
     - With res_out stalled and three free match entries, probes in three
       successive cycles each saw room for three, and nine matches arrived.
     - Serious
     - A probe issues only while the match FIFO has three entries for it and
       for every probe in flight.
     - test=stall (keys built three times, res_out_ready held low).
   * - 9
     - The partitions leave reset a cycle or two after the top, so
       host_in_ready could rise while the shuffle is still in reset.
     - Serious
     - Partitions report rst_done, and the top keeps the ports closed until
       all have done so.
     - The testbench's port checks in every run (no port ready or valid in
       reset, beats offered in every cycle), test=core_reset and test=reg_reset
       (an access in the first cycle after each reset).
   * - 10
     - The cell limits are twice the planned sizes, so a slice of 60,000
       cells would pass the size check and outgrow its place.
     - Serious
     - No change to the limits. They are a ceiling against runaway synthesis.
       The size is held by the die outline, which joins the targets at RTL
       freeze.
     - First synthesis at commit 8bfa3d9 (run record synth_first), and
       check-floorplan for 53% utilization in each partition. The outline
       joined the targets as the top's die area goal of 80,250 um2, met at
       80,204 um2 (goals check of hje_top).
   * - 11
     - Signals routed on M1 would make the respin change M1.
     - Lesser
     - No level routes signals on M1.
     - The layout target check in CI (lowest signal layer M2), and
       check-layer-xor: no layer below V1 differs between A0 and A1 at any
       level.
   * - 12
     - A sticky-flag flop behind a clock gate would never capture, and the
       clock tree is frozen in A1.
     - Lesser
     - Spare flops hang on the ungated clock.
     - check-spares (every spare flop clocked from port clk through buffers
       alone). The A1 flag flop (spare_26_14 of each slice) captures in
       test=drop_flag.
   * - 13
     - The kit has no 2:1 mux cell for the spare set.
     - Lesser
     - A spare mux is an AO22 with an inverter.
     - check-spares (every cluster holds an inverter for each AO22).
   * - 14
     - The arbiter change for A1 can reach 16 to 32 gates.
     - Lesser
     - A0 computes one credit test per destination for the round robin and
       the flush alike.
     - The functional ECO stage counts the rewired spares: 8 AO22 in the
       shuffle, one per destination, and 7 cells in the slice
       (check-spare-report lists them).
   * - 15
     - The throughput goal had no stated basis.
     - Lesser
     - The plan derives 1.75 from the link ceiling of 1.88.
     - test=workload on a build of 16,384 tuples (FIGURE
       host_tuples_per_cycle, at least 1.75 at sign-off).
   * - 16
     - A reset run shorter than a frame can land inside a frame that the far
       end is still counting, and data beats can look like reset headers, so
       framing may never realign after a core reset.
     - Serious
     - The engine sends 17 reset headers in a row, one more than a frame's
       data beats, so at least one lands where the far end expects a header.
       The receive side discards beats until it has seen 17 in a row. Tuple
       data is free, so up to 16 data beats of a cut frame can equal reset
       headers and start that count, and the seventeenth is then the first of
       the controller's run. Reset headers that follow the seventeenth
       without a break are discarded as the rest of the run, and framing and
       credits then start again.
     - test=core_reset (frames cut in both directions, a second reset as
       soon as the link is up), port bench test=reset_run (16 data beats
       equal to reset headers ahead of the controller's run), link model
       (reset run of one more than a frame's data beats, with data beats that
       may equal reset headers).
   * - 17
     - Batches buffered in the port controller or in transit before a link
       reset reach a node that has restarted, and credits granted before they
       are dropped count slots that old batches then fill.
     - Serious
     - A link reset drops every buffered or in-transit batch from or to that
       node and grants credits only afterwards. The host resets every node
       before it restarts any of them.
     - Link model (controller drop on reset). The host rule across nodes has
       no test, because the testbench and the model have one node on a
       loopback fabric.
   * - 18
     - With a join bit from a local count of joins, a node that was reset or
       missed a start labels its batches with the wrong join, and its peers
       hold them for good or build them into the wrong table.
     - Serious
     - The join bit comes from CTRL[2], written by the host with each build
       start, and the probe carries the bit of its build.
     - test=early and test=reg_reset (join bit written with every build
       start).
   * - 19
     - If a slice input took one lane a cycle, two heads for one slice (one
       cycle in four) would stall a lane and cap dispatch at 1.75 tuples a
       cycle, with no margin over the goal.
     - Lesser
     - Each slice's input buffer takes both lanes in one cycle, and the
       dispatch credits allow it. A uniform build also needs ten entries per
       slice input and the lanes taking turns at a slice's last credit, or
       the receive side builds under 1.75 (Throughput in the plan).
     - test=workload (probe batches at the link's full rate, FIGURE
       receive_tuples_per_cycle, fails below 1.75). A trial with the lanes
       serialized read 1.662. Builds at every lane-buffer credit from seven
       remote nodes: rate bench test=build_rate, make check-build-rate
       (fails below 1.75).

Later findings
--------------

The link model fixed four rules that the interface specification now states,
and the RTL follows them:

- The engine sends one credit header right after its reset run. Without it a
  second core reset gets no reply from the controller and the link deadlocks.
  Built in commit 9437ca6. test=core_reset resets a second time as soon as
  the link is up.
- The controller acts on the first reset header of a run and answers with
  exactly one run of 17. The testbench's fabric model frames resets this way
  since commit c779d76.
- The link counts as up, for shuffle status word 0 bit [3], only once the
  engine's own run and its credit header have been taken at fab_tx, and no
  batch header goes before that credit header. Built in commit ac60c5c. Every
  bench run waits for that bit after a reset.
- A reset header where a header belongs while the link is up is a header
  error. It used to set the transmit credits again, which would over-grant if
  a batch had been sent in between. Built in commit ac60c5c and checked in
  test=link_errors.

Top supply grid
---------------

The top's grid was rebuilt at b51c04d (plan, Power grid), and the changed
plan went to one reviewer with the requirements alone. The reviewer worked
the cases by hand and ran the kit's deck on small layouts of the grid's
shapes. Each finding was then tested on the routed top.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 20
     - A pin end under a memory row is fed from one side. With the outer
       strap 3.25 um from the end and the load to the end, the top reads
       13.7 mV at the shuffle, over its 12.6 mV share.
     - Serious
     - None needed on the built grid: the outermost straps that cross a pin
       lie 0.1 to 3.4 um from its ends, and the solver takes the
       partitions' own loads to the pin ends. The plan now states the
       strap offset.
     - make check-grid-drop on b51c04d: 9.43 mV on VDD and 10.58 mV on VSS
       at the shuffle, every pin node included (run record hje_top_grid).
   * - 21
     - The channels and strips are shorter than the 10.6 um that holds an
       M8 strap of both nets, so some rows have no M8 of one net along
       their length.
     - Serious
     - None needed: those rows reach M9 through the M6 pairs along the
       channels, which join every M9 strap that crosses them (every 3 um),
       and the plan now says so.
     - make check-grid-drop on b51c04d: the top's own cells read at most
       3.90 mV on VDD and 3.57 mV on VSS.
   * - 22
     - The deck's V7.M8.AUX.2 takes M8 as vertical and flags every V7 cut
       in a horizontal M8 strap, about 61,000 markers.
     - Serious if a stock block has no such marker
     - None in the grid, whose vias cannot meet a rule coded for the other
       direction. The deck does flag them, and stock blocks break the same
       rule, so sign-off's drc counts it with the stock classes and does
       not judge it.
     - Sign-off drc of the top at b51c04d passes (168 windows; 122,337
       markers in 15 rules that stock blocks break, V7.M8.AUX.2 among them
       in the drc folder's marker files).
   * - 23
     - The plan did not fix the width of the stacked via's M7 piece, and
       V6.M7.AUX.2 flags any piece wider than the V6 cut.
     - Lesser
     - The pieces are 32 nm, the cut's width, as the via rules give them.
       The plan now says so.
     - Sign-off drc of the top at b51c04d passes.
   * - 24
     - The 4.3 um strips at the west and east edges and beside the notch
       can miss one net's M5 strap, which leaves that net's rails there
       unconnected.
     - Lesser
     - None needed: every row's rails reach the grid in the built layout.
     - Sign-off grid check of the top at b51c04d passes (every supply pin
       reaches the grid).
   * - 25
     - The plan's hand budget leaves out V7 and the M8 mesh, does not state
       M8 and M9's resistance, and takes currents at 0.7 V where the limit
       is a share of 0.63 V.
     - Lesser
     - The plan now states the resistances and the corner. The solver
       models V7 and the mesh as drawn. At 0.63 V with the same power the
       drops rise by 11%, to 1.66% and 1.86% at the top and 2.86% and
       2.74% with the shuffle's own cell, still within the limits.
     - make check-grid-drop on b51c04d; the 11% case scaled from it.
   * - 26
     - The plan put M6 pairs along the channel between the slice columns,
       where a vertical M6 pair breaks M6.W.2.
     - Minor
     - The plan was wrong, not the grid: that channel has an M5 pair. The
       plan now says so.
     - Sign-off drc of the top at b51c04d passes.
   * - 27
     - A 54 x 32 nm M6 piece is below M6's least area.
     - Minor
     - Each piece gets a 54 x 54 nm patch (0.0029 um2), now in the plan.
     - The top's DEF at b51c04d (one patch on every split piece).
   * - 28
     - Most M6 and M7 pieces of the stacked vias lie off the routing tracks,
       so each can take a second track.
     - Minor
     - Not fixed. The deck's on-grid rules are off, and the routed top
       absorbed the pieces.
     - The routed top at b51c04d: detailed routing clean, setup +14.8 ps,
       3 crowded global-route edges.

Stepping B0
-----------

B0 changes the clock architecture, so its plan (Stepping B0) had one
reviewer's pass of the same kind. The reviewer had the requirements, the plan
and the kit's own files. Each finding was worked against the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 29
     - An ICGx1 driving a 25 fF memory clock pin takes about 147 ps at the
       slow corner with a 302 ps slew, beyond the memory's 227 ps tables, so
       every gated pin would fail the slew limit and read data would come
       365 ps after the clock.
     - Serious
     - The tree builder gives every gated net a tree of its own, and in the
       slice it put a BUFx12 behind each gate, so the gate drives 1.3 fF and
       the macro pin sees 29 ps. The plan now says so.
     - Sign-off electrical and clocks of hje_slice_b0 on its first routed
       layout (both pass; slew at the bank and stash clock pins 29 to 30 ps).
       The memory clock report of every B0 level (make check-memory-clocks).
   * - 30
     - With the memory pin clocked one gate delay after its flops, hold at the
       fast corner needs about 91 ps more at every memory input, up to 14,000
       hold buffers, and the buffers before an enable's fork slow the
       shuffle's combinational enables.
     - Moderate
     - The gated branch is balanced with the flops, so the memory pin is
       clocked within the tree's skew of its flops (250 ps against about
       228 ps for a launching flop in the slice), and hold is repaired as in
       A0. The plan's statement of a one-gate-delay offset was wrong and is
       gone.
     - Sign-off slack of the B0 levels at the fast corner (hold +9.3, +8.6
       and +4.2 ps), and at least 19.8 ps of hold at the memories' inputs
       (run record b0_layout).
   * - 31
     - The sign-off ir check of the top, scaled from A0's 6.47% by the
       shuffle's power, still reads 2.2 to 2.6%, above the top's 2% share,
       while the plan presented the fall as a gain.
     - Moderate
     - The plan now gives the range and says that B0 keeps A0's grid and
       bumps, as its package must. As built, the shuffle draws 40.7 mW and
       the check passes.
     - Sign-off ir of hje_top_b0 at commit 3cec87f: 1.97% on VDD, 1.24% on
       VSS (run record b0_layout). The project's grid check on B0's loads has
       not been run yet.
   * - 32
     - The power estimate counted one bucket-row pulse a probe and left out
       the stash, which is read on every probe and written when a bucket is
       full.
     - Minor
     - The estimate now counts the stash, and the sign-off power of each B0
       level replaces it.
     - Sign-off power of the B0 levels: 14.66, 40.66 and 104.11 mW (run
       record b0_layout), and the pulses at each memory clock pin
       (runs/memory_clock_activity.txt).
   * - 33
     - The plan said a stopped clock reads the same as an idle one, but the
       kit's Verilog of fakeram_256x128 sets its read data to X on an idle
       edge.
     - Minor
     - The plan now names the project's models, which hold their read data,
       and states that in B0 no idle edge reaches a memory.
     - B0 tests of the gated wrappers (b0/tb): a port's gated clock does not
       pulse in a cycle whose enable is low.
   * - 34
     - The Test section said scan_en opens every clock gate, but the memory
       gates have their scan enable tied low.
     - Minor
     - The Test section now exempts the memory gates, and the plan states
       that shift clocks a memory only where the shifting enables decode an
       access.
     - The scan shift simulation of the B0 netlists, which needs no memory.

Stepping C0
-----------

C0 changes the floorplan of every level and the scan order, so its plan
(Stepping C0) had one reviewer's pass of the same kind, with the
requirements and the plan alone. The rows below give each finding with the
fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 35
     - The requirements start the partitions at 53%. C0 starts the slice at
       68.1% and the shuffle at 57.0%, and with 53% partitions and C0's own
       channels the die would be 230.688 x 336.96 um (77,733 um2), 3% below
       B0, so the 20% goal exists only because the rule is left.
     - Serious
     - Kept. C0 is the area stepping, and its own goal (64,000 um2) replaces
       the 53% start, which A0, A1 and B0 keep and are still held to. The
       plan now says so, chooses each start from B0's routed demand and
       shows it at routing. The floorplan checks hold C0 to its own start
       (68% and 57%) and B0's partitions must fail those targets.
     - make check-floorplan-c0 and its case check-floorplan-c0-case,
       check-layout-c0 (run record c0_layout).
   * - 36
     - The evidence for 57% and 68% was taken before the tree, without the
       hold buffers, the longer scan wire or the shuffle's 53 supply pins,
       and the slice had no trial at all.
     - Moderate
     - Both partitions and the top were taken to detailed routing at the
       C0 outline: no overflow, no router DRC, and the shuffle's crowded
       edges at 49 against B0's 25, all cleared by detailed routing.
     - Run record c0_layout; sign-off placement and routing of every C0
       level.
   * - 37
     - The plan said the C0 settings source A0's, which would put the slice
       memories' clock pins on the nearest flop's leaf and leave the shuffle's
       memories on the tree builder's macro tree, bypassing B0's gates.
     - Moderate
     - The settings take B0's memory clocks (no macro pin moved), and the
       plan now says so. C0's RTL has B0's gates.
     - make check-memory-clocks-c0: every memory clock pin is driven
       through its gate, and its arrival is given beside the flops'.
   * - 38
     - The leaf order is blind to clocks: the top's chains hold reg_clk
       flops, the constraints check no hold between clk and reg_clk, and a
       reg_clk leaf in mid-chain adds two unchecked crossings.
     - Serious
     - Fixed in C0; open in A0, A1 and B0, where the fault is older than
       C0. The location order already changed clock 16 times in B0's chains
       4 and 5, and 54 times on C0's placement, against the constraints'
       comment that each chain keeps to one clock. The leaf order keeps each
       chain's reg_clk flops in one run and stops on a chain that changes
       clock more than twice, so those chains change clock twice each (clk
       to reg_clk and back to the spare flop that ends the chain). A run
       that put the reg_clk flops first, for a single change, put
       scan_in[4] and [5] on reg_clk flops and broke the 943 ps bound
       between the clocks by 64 ps. Timed with both clocks pulsed together,
       as in shift, every stage from reg_clk to clk missed hold by about
       240 ps, because the clk tree is that much later. C0 now puts a
       lockup latch (DLLx1, open while the launching clock is low, on the
       launching flop's leaf) at each of its four stages between the clocks
       (flow/scan_lockup.tcl). A0, A1 and B0 keep the fault, which
       signoff/pending lists as theirs, and A2 and B1 mend it (rows 45 to
       52).
     - The leaf order's own count (clock changes 54 to 4 at the top,
       build/c0/hje_top/logs/4_cts.log) and the latch list
       (build/c0/hje_top/scan/lockup_latches.txt). make
       check-scan-crossings-c0, in make checks, passes: 4 stages, each
       with about half the 10 ns shift period of hold slack. Before the
       latches it failed with 2 stages short of hold (worst -241.3 ps).
       check-scan-crossings-a0 and -a1 fail (12 stages, worst -225.8 ps)
       and check-scan-crossings-b0 fails (8 stages, worst -240.2 ps); B0's
       failure is the check's bad case (check-scan-crossings-case).
   * - 39
     - The reorder lands after setup repair, so the longer scan wire on the
       QN nets is never repaired for setup.
     - Minor
     - The reorder runs right after the tree, before setup and hold repair.
       The plan said otherwise and is corrected.
     - flow/cts.tcl order; setup slack of the C0 levels at sign-off.
   * - 40
     - The shuffle's macro gaps fall from 5.09 to 4.06 um, which leaves one
       site beyond the two halos at every bank's pins, in the band that held
       B0's crowded edges.
     - Moderate
     - Kept, because the routed shuffle shows the pins are reached: no
       overflow and no router DRC, and sign-off DRC, LVS and antenna pass.
     - Sign-off of hje_shuffle_c0 (run record c0_layout).
   * - 41
     - The ir estimate scales B0's 1.97% by pin count at TT current and
       0.63 V, while the fixed macro figures are powers and the supply may
       fall, which brings B0's figure to 2.08 to 2.19%, and no bump current
       is checked.
     - Minor
     - The shuffle's M5 pitch is 4.32 um (26 and 27 pins), and the top's
       sign-off ir check on C0's own loads decides. The bump current is
       not checked by the command or by the project.
     - Sign-off ir of hje_top_c0: 1.77% on VDD and 1.11% on VSS at the
       shuffle. make check-grid-drop-c0: 0.69% at the shuffle's pins,
       1.07% with its own worst cell. The first routed top failed at 4.32%
       on VDD for another cause, a channel strap without vias to M9 (run
       record c0_layout).
   * - 42
     - The notch is 37.5% of the height, further from a third than A0's
       36.1%.
     - Minor
     - The plan now states the tolerance that the layout check holds it
       to: a third, within 5 points.
     - make check-layout-c0-hje_top.
   * - 43
     - The channels' repeater bands fall to 2.48 and 3.34 um (3.82 um as
       built), with no count
       of repeaters per channel, and the north strip of 1.152 um cannot hold
       a 2 um halo.
     - Minor
     - The plan now gives each band and the north strip as built. The
       routed top has no overflow and no DRC with its repeaters placed.
     - Run record c0_layout (cells by class, congestion).
   * - 44
     - The parts of the hold slack in the plan did not add up to the
       median that it stated.
     - Minor
     - The plan now gives each part as measured, with the skew after the
       common path is credited.
     - Plan, Stepping C0, Hold buffers and scan order.
   * - 45
     - The plan sorted each clock's flops by falling arrival and then said
       that the reg_clk flop with the latest arrival launches the exit,
       which the sort puts first, not last. Sized on the earliest flop, the
       exit would miss hold by about 3 to 15 ps with 30 gates.
     - Serious
     - The plan now states the order as built: the latest reg_clk flop is
       moved last. The gate counts were set on the routed ECO.
     - Sign-off shift hold of hje_top_a2 and hje_top_b1 at SS, TT and FF
       (run record a2_b1_respin).
   * - 46
     - B1 takes 34 spare gates, over the 30 that the ECO stage allows a
       change, and A2 sits at the limit with no gate in hand.
     - Serious
     - No change to the count. The 30-gate bound is the statement of work's
       for A1's two functional changes. B1's configuration raises the
       stage's limit to 34, for gates on the scan path alone, and both tops
       keep over 2.6% unused spares. A2's exit holds by 31.6 ps at FF.
     - make check-spare-report-a2, -b1 and their case; sign-off shift hold.
   * - 47
     - The clk flop before the restitched part keeps its place and feeds
       the clk flop with the latest arrival, which may capture later than
       it launches by up to 26 ps.
     - Moderate
     - While the flop before the part arrives earlier than the part's
       latest clk flop, it joins the part (A2: one flop). B1, where 187
       flops would join, lets none join and delays the stage into the order
       by four spare inverters. The ECO stage prints the entry's arrivals.
     - ECO stage logs; flat timing hold of A2 and B1 (make
       check-flat-timing-a2, -b1); sign-off shift hold.
   * - 48
     - Ordering by arrival alone could stitch flops across the top logic,
       with long wires and slews that no buffer can mend.
     - Moderate
     - The restitched part lies within the register port's corner (141
       flops in A2 and 138 in B1), so every new stage is short. Joining the
       187 flops before B1's part spread it over the register file, and
       sign-off read the slew of its longest new stages over the limit at
       SS; B1 therefore lets no flop join. The plan says so.
     - Sign-off electrical of hje_top_a2 and hje_top_b1; run record
       a2_b1_respin (wire of the changed nets).
   * - 49
     - The exit delay relies on the scan-enable gate, but the plan did not
       say that the func mode holds scan_en at 0, nor how long scan_en must
       settle before the first shift edge.
     - Minor
     - Both are now in the plan, and the settling time in the integration
       notes.
     - constraints/hje_top.sdc (case analysis in func); integration notes,
       Scan.
   * - 50
     - The frozen table leaves the changed nets out of M1, where the
       statement of work freezes M1 on every net.
     - Minor
     - No change to the table, because sign-off counts a V1 cut as M1. The
       layer comparison holds M1 and every layer below V1 on every net.
     - make check-layer-xor-a2 and -b1.
   * - 51
     - The check list for A2 and B1 left out the shift exception, the scan
       shift simulation has no delays, and a chain list written in the
       checkout would change the earlier steppings.
     - Minor
     - The shift exception runs on all six tops. The plan says that the
       simulation proves order and polarity and sign-off the timing. Each
       respin writes its chain list in its own build folder.
     - make check-shift-exception-a2, -b1; check-scan-shift-a2, -b1;
       check-a0-unchanged, -a1, -b0.
   * - 52
     - The C0 section puts reg_clk flops in chains 4 and 5, and the ECO
       mends chain 5 only.
     - Minor
     - In A0, A1 and B0 only chain 5 holds reg_clk flops. The ECO finds the
       chains by query and stops on one that does not end on a spare flop
       on clk, and the scan-crossing report lists every stage between the
       clocks after it.
     - make check-scan-crossings-a2 and -b1 (run record a2_b1_respin).
   * - 53
     - The workload run's host rate passed a receive side that builds only
       1.72 tuples a cycle, since the queues, lane buffers and loopback
       fabric still hold about 1,300 tuples when the last host beat is
       taken, and the specification gave build_rate neither a bound nor a
       window.
     - Minor
     - Rates holds both figures to 1.75 and gives each its window. The plan
       no longer calls the host rate the sustained one.
     - make check-build-rate (rate bench, fails below 1.75), test=workload.
   * - 54
     - A reset header after the receive side's run but before link up, and a
       reset header with a bad CRC-16 right after the seventeenth, had two
       readings in Link reset and Link errors.
     - Minor
     - One rule in both sections: once the receive side's run has ended, a
       reset header where a header belongs is a header error, and so is one
       that fails its CRC-16.
     - Port bench test=reset_run covers the run's tail, test=link_errors
       reset headers while the link is up. The two cases of the finding
       have no run of their own.
   * - 55
     - A request lowered on the edge at which reg_ack rises is acknowledged
       for one cycle, which the dropped-access rule denied, and the request
       table and the port table still said that no request can meet
       another and that reg_req stays high until reg_ack.
     - Minor
     - The register port section states the one-cycle acknowledge and that
       the next request starts once reg_ack is sampled low. The tables give
       the dropped access's outcome, and the plan's crossing describes the
       drop flag.
     - Port bench test=dropped_access, which drops the access before, at
       and after the edge at which its acknowledge returns.
   * - 56
     - The enqueue stage's roll, which opens the next batch with the upper
       tuple in the cycle the lower one closes a batch, was not in the
       plan.
     - Minor
     - The plan's shuffle section states it, the bank of each tuple and the
       one case in which ingress waits.
     - Port bench test=ingress_rate (450 beats in 450 cycles over two to
       seven destinations).
   * - 57
     - The plan still gave C0's power goals as B0's figures before the
       ten-entry slice inputs.
     - Minor
     - The plan gives the goals of the C0 configurations, 105.1, 14.765 and
       40.93 mW.
     - Sign-off goals of hje_top_c0, hje_slice_c0 and hje_shuffle_c0.
   * - 58
     - With the channel between the slice columns at 6.912 um, the B0 top's
       spare clusters are set by the flop cover of a narrower top logic, 25
       clusters of 15 on 19,483 routed instances, 1.92% against the 2% of
       the requirements.
     - Serious
     - B0's top takes its spare share at 5.5% of the placed instances,
       since its instances grow about 2.6 times by routing. It has 480
       spares, 2.46%. A0 keeps 2.17% and C0 its own share.
     - make check-spares-b0 (failed at 1.92%, passes at 2.46%).
   * - 59
     - The bad case of C0's floorplan check still looked for the slice start
       of 52.5% against a 68% target, so with the C0 slice at 70% the case
       could not pass.
     - Moderate
     - The case reads the target from C0_START_hje_slice and any start
       figure.
     - make check-floorplan-c0-case.
   * - 60
     - The scan figures of chain 5 in the plan, signoff/pending and the B1
       ECO (stages between the clocks, chain length, flops restitched, exit
       slack) are those of the release 1.4 layouts, and the new tops give
       other counts (19 stages in A0, 13 in B0).
     - Moderate
     - The figures are taken again from the new tops' sign-off and the scan
       crossing reports.
     - Sign-off shift mode of every top, make check-scan-crossings-a0, -b0,
       -a2 and -b1.
   * - 61
     - The plan gave the channel between the slice columns a band of rows
       for repeaters, but its 2.9 um between the halos is under the 14 um
       row minimum, so it holds no row. C0's 2.48 um channel is the same.
     - Minor
     - The plan states that the channel carries no net and holds the halos
       and the M5 pair, and gives the horizontal channels' 16 rows (4.32 um).
     - 2_floorplan.def of each top (no row between the slice columns).
   * - 62
     - The route stage's setup repair on the B0 top was taken back whole for
       its hold cost and left -183.8 ps. A second repair must not leave hold
       unrepaired or fire where setup already meets.
     - Minor
     - The second setup repair runs only where setup misses after hold
       repair, and is followed by a hold repair. Only the B0 top takes it.
     - The route logs of every level (four repairs in the B0 top, two at
       every other level).

Open points
-----------

- The link model spends a slot credit on an empty batch and returns one,
  where the RTL and the bench's fabric use no credit for it. Each convention
  is consistent on its own, but the model does not match the RTL there.
- The host rule that every node is reset before any restarts a join has no
  test, because the testbench and the models have one node on a loopback
  fabric.
- Rows 29 to 34 also list statements that the reviewer found vague: the
  workload's length and phase mix behind the estimate, how the tree builder
  treats a gated net with one macro sink (now seen in the slice), which
  register enables a bucket bank's write, a same-cycle read and write of one
  register-file row under separate gates (the model returns the old word and
  the Liberty has no arc between the two clocks), and the absence of a proof
  of B0 against A1 (B0's RTL carries A1's two modules as files, and B0 passes
  A1's bench).
- The rows above that name a bench run rest on sign-off's bench runs of the
  testbench at commit b262703, which pass at the top and in both partitions.
- The stages from reg_clk to clk of the top's chain 5 miss hold in shift in
  A0, A1 and B0, which sign-off reads since release 1.3 and signoff/pending
  lists as those steppings' fault. C0 (row 38) and the respins A2 and B1
  (rows 45 to 52) mend it.
