C0 top: hold buffers at the partition outputs and the setup lost to the latches
===============================================================================

The C0 top (hje_top_c0, build/c0/hje_top) captures every partition output in
a register of its own, in u_dispatch, u_merge and u_regs, and drives the
result port from u_merge.out_data. The run record c0_layout gives two
figures that it does not explain. The top carries 3,789 hold buffers, 2,226
of them ending on D pins of those capture registers and 391 on output
ports. Its sign-off setup fell from +24.9 ps to +10.0 ps when the four scan
lockup latches entered the netlist (6833723). The runs below take both
apart on the routed databases. They were made on the working build at
c5c0155, whose C0 files match runs/c0_products.sha256, and on a clone at
91ea882 for the top without latches.

The figures come from three scripts, run through
scripts/c0_findings.mk from the repository root::

    make -f Makefile -f scripts/c0_findings.mk c0-hold-figures
    make -f Makefile -f scripts/c0_findings.mk c0-setup-figures C0_BEFORE_ROOT=CLONE

Each session opens a level as the flow does (flow/common.tcl,
load_constraints on the build's synth.sdc, propagated clocks) in the
functional mode (SDC_MODE=func), and writes its tables to build/findings/c0.
Times are in ps.

Hold buffers at the partition outputs
-------------------------------------

scripts/hold_path_figures.tcl follows each hold buffer of a database to the
D pin or output port that its chain ends on, and times the worst min path
to that end at one corner. The launch of a partition output is the top's
early clock arrival at the partition's clock pin plus the clock-to-output
arc of the partition's fast view. The delay without hold buffers is the
path's data delay with each hold buffer's own input-to-output delay taken
out (the wires between them stay in). scripts/partition_launch_figures.tcl
then opens the partition's own database and SPEF (6_final.odb,
final.spef) at the fast corner and times the min path from its clock port
to the same output port, which gives the launch flop, its clock arrival
inside the partition, its clock-to-Q and the path to the port.

Three sessions were run on the top:

- the routed top (6_final.odb with final.spef), fast corner
- the tree stage's database (4_cts.odb) under a new global route and its
  estimate, with slow and fast defined as in the flow, at the fast corner.
  This is the state that the routing stage's hold repair starts from, with
  the tree stage's 1,307 hold buffers already in
- the same database with its hold buffers removed, on the placement
  estimate, which is what the tree stage's repair saw

The sample takes, for each partition instance, the D pin with the least
slack once its buffers are taken out and the one at the median. The launch
column is the top's clock at the partition pin plus the partition's own
tree to the launch flop. Clock-to-output is the launch flop's clock-to-Q
plus its path to the port, from the partition's database. The top's timing
uses the view's arc instead, which differs from it by up to 5.8 ps either
way on these ports (4.4 ps less on status_word[13]). The hold requirement is the 8 ps uncertainty
plus the library hold, less CRPR.

.. list-table:: Partition outputs into top registers, fast corner, func mode
   :header-rows: 1

   * - Partition pin
     - Capture register (D)
     - Launch clock
     - Clock to output
     - Top wire
     - Capture clock
     - Hold requirement
     - Slack without buffers, routed
     - Same, route-stage estimate
     - Buffers on path, their delay, slack
   * - u_slice0/status_word[13]
     - u_regs.slice_status_q[0][13]
     - 154.2 + 113.5 = 267.7
     - 30.0 + 20.3
     - 0.3
     - 322.3
     - 2.6
     - -11.0
     - -20.8
     - 5, 57.6, +46.6
   * - u_slice0/match_data[45]
     - u_merge buffer 0, entry 2, data[45]
     - 154.2 + 115.4 = 269.6
     - 40.2 + 26.7
     - 8.7
     - 335.2
     - 3.8
     - +11.9
     - -0.1
     - 4, 54.0, +65.9
   * - u_slice1/status_word[21]
     - u_regs.slice_status_q[1][21]
     - 159.2 + 113.5 = 272.7
     - 30.5 + 21.7
     - 1.3
     - 321.9
     - -3.0
     - +6.3
     - -10.4
     - 4, 54.0, +60.3
   * - u_slice1/status_word[26]
     - u_regs.slice_status_q[1][26]
     - 159.2 + 113.0 = 272.2
     - 31.1 + 26.1
     - 5.9
     - 321.4
     - -3.2
     - +20.9
     - +2.1
     - 5, 61.5, +82.4
   * - u_slice2/status_word[13]
     - u_regs.slice_status_q[2][13]
     - 163.8 + 113.5 = 277.3
     - 30.0 + 20.3
     - 0.3
     - 324.7
     - -3.8
     - +2.7
     - -7.8
     - 4, 52.5, +55.2
   * - u_slice2/match_data[11]
     - u_merge buffer 2, entry 2, data[11]
     - 163.8 + 115.9 = 279.7
     - 38.5 + 36.0
     - 4.4
     - 327.8
     - 2.5
     - +23.5
     - +20.7
     - 4, 56.3, +79.8
   * - u_slice3/match_data[30]
     - u_merge buffer 3, entry 1, data[30]
     - 164.8 + 114.1 = 278.9
     - 42.1 + 30.4
     - 1.0
     - 338.2
     - 3.8
     - +7.4
     - -3.1
     - 6, 67.1, +74.5
   * - u_slice3/status_word[11]
     - u_regs.slice_status_q[3][11]
     - 164.8 + 113.7 = 278.5
     - 30.6 + 20.4
     - 3.6
     - 320.2
     - -3.6
     - +18.6
     - +3.3
     - 7, 95.3, +113.9
   * - u_shuffle/lane0_data[35]
     - u_dispatch.u_lane0 entry 3, data[35]
     - 136.4 + 121.7 = 258.1
     - 35.7 + 21.3
     - 1.5
     - 312.2
     - 0.0
     - +0.1
     - +16.6
     - 5, 62.5, +62.6
   * - u_shuffle/lane0_data[34]
     - u_dispatch.u_lane0 entry 3, data[34]
     - 136.4 + 131.4 = 267.8
     - 36.2 + 25.4
     - 1.4
     - 313.5
     - 0.3
     - +13.0
     - +17.4
     - 3, 45.9, +58.9

For the output ports the reference is the clock arrival at the register
that constraints/hje_top.sdc takes through at_mean_arrival (323.3 ps at
the fast corner on the routed top), the minimum output delay is 0 and CRPR
is 11.0 ps, so the requirement is 320.3 ps. Every output port with hold
buffers is driven from a top register, none from a partition.

.. list-table:: Output ports, fast corner, func mode
   :header-rows: 1

   * - Port
     - Launch register
     - Launch clock
     - Clock to Q
     - Wire without buffers
     - Reference clock
     - Slack without buffers, routed
     - Same, route-stage estimate
     - Buffers on path, their delay, slack
   * - res_out_data[0]
     - u_merge.out_data[0]
     - 274.6
     - 30.5
     - 18.5
     - 323.3
     - +3.3
     - -0.8
     - 4, 50.4, +53.7
   * - res_out_data[31]
     - u_merge.out_data[31]
     - 273.9
     - 29.7
     - 21.9
     - 323.3
     - +5.1
     - +1.5
     - 4, 47.9, +53.0
   * - res_out_data[64]
     - u_merge.out_data[64]
     - 274.5
     - 34.0
     - 19.9
     - 323.3
     - +8.1
     - +5.2
     - 4, 43.6, +51.7
   * - res_out_data[97]
     - u_merge.out_data[97]
     - 274.3
     - 33.1
     - 19.8
     - 323.3
     - +6.7
     - +2.1
     - 4, 46.9, +53.6
   * - host_in_ready
     - u_ingress.host_in_ready
     - 271.1
     - 31.4
     - 25.4
     - 323.3
     - +7.6
     - +4.4
     - 4, 47.0, +54.6

Over every chain that ends on a D pin behind a partition output (503 chain
ends; a chain that branches is counted once, at the D pin it ends on), the
routed top reads a mean of +17.3 ps without the buffers, 57 ends under the
5 ps margin of the routing stage's repair and 34 under zero. On the
route-stage estimate the mean is +13.2 ps, with 137 ends under 5 ps and 85
under zero. The 101 output ports read +6.9 ps on average without their
buffers, 16 of them under 5 ps. On average 4.2 hold buffers stand on each
of these paths.

Cause
~~~~~

The top's wires add nothing here: 0.3 to 8.7 ps from partition pin to
capture register. That is what c0_layout called shorter wires. The hold
margin is set by the clocks:

- The launch flops of the slices sit at 268 to 280 ps (the top's tree to
  the slice pins, 154 to 165 ps, plus 113 to 116 ps inside), and those of
  the shuffle at 258 to 268 ps.
- The capture registers sit at 312 to 338 ps, with the rest of the top's
  registers. The u_merge buffers and u_dispatch lanes hang below clock gates
  with two or three tree buffers after the gate, and u_regs.slice_status_q
  is ungated but twelve buffers deep. Each is clocked 42 to 66 ps after the
  flop that launches into it, because the partitions' pins are tapped off
  the tree at 136 to 165 ps and their own trees add only 113 to 132 ps.
- Clock-to-Q plus the path to the partition's port is 50 to 75 ps, which
  covers that skew with -11 to +24 ps to spare once the requirement
  (-4 to +4 ps) is counted.

The routing stage's repair reads these paths on its global-route estimate,
where over a quarter of them fall under its 5 ps margin (worst -20.8 ps),
and pads them. It pads far beyond the deficit: 4 to 7 buffers of 10 to
17 ps each, 46 to 95 ps on a path that needed at most 26 ps. Paths from the
shuffle also got 3 to 5 buffers there, though none of them read under
+12.7 ps on that estimate. These runs do not explain that part of the
repair.

The output ports have the same shape. The result registers are clocked
48 to 52 ps before the register that serves as the output reference, and
clock-to-Q plus the wire to the west edge (about 50 ps) leaves +3 to +8 ps
routed and -1 to +5 ps on the route-stage estimate.

What a later stepping would change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Any one of these removes the buffers at their cause. The figures are what
the worst sampled path needs to reach the 5 ps repair margin on the
route-stage estimate (and, in parentheses, on the routed top).

- Clock the capture registers of partition outputs earlier, by 26 ps
  (16 ps). They run 42 to 66 ps behind the launch flops, and a skew of at
  most 29 ps clears every sampled path. Setup from the partitions into
  these registers loses the same amount, which was not timed here.
- Tap the partitions' clock pins later, by the same 26 ps (16 ps), from
  136 to 165 ps now. This moves every path in and out of the partitions:
  the top's worst setup path, into u_shuffle/fab_tx_ready (+8.6 ps),
  gains, and the paths out of the partitions lose.
- Make the partitions' clock-to-output longer at the fast corner by 26 ps
  (16 ps) on status_word and match_data, and by up to 5 ps on the shuffle
  lanes. That is a minimum output delay in the partitions' constraints,
  repaired inside the partition. At the slow corner it costs the partition
  port's setup about 1.7 times as much, where the slice's match_data group
  has +48.7 ps.
- For the output ports, clock u_merge.out_data and u_ingress.host_in_ready
  6 ps later (2 ps), or count their minimum output delay from the
  launching registers' own arrival instead of the mean. The second changes
  a constraint, which needs its written reason.

Setup lost to the lockup latches
--------------------------------

The top without latches was rebuilt with ``make c0`` in a clone of 91ea882
(layout stages at four threads, one stage at a time). All 23 C0 files then
matched runs/c0_products.sha256 of that commit, so it is the top that was
signed off at 035a2fb. scripts/setup_path_cells.tcl times each top's
6_final.odb with final.spef at the slow corner in the func mode, lists its
five worst endpoints and the cells on each path, and times the other
build's five as well. The router's timer gives +27.8 and +8.6 ps where
sign-off gave +24.9 and +10.0 ps.

.. list-table:: Five worst setup endpoints, slow corner, func mode (slack in the other build in parentheses)
   :header-rows: 1

   * - Build
     - Endpoint
     - Startpoint
     - Slack
   * - before
     - u_shuffle/fab_tx_ready
     - fab_tx_ready
     - +27.8 (+8.6)
   * - before
     - u_merge.stage_data[91]/D
     - u_merge buffer 2, count[0]
     - +46.9 (+66.9)
   * - before
     - u_shuffle/scan_in[5]
     - scan_in[11]
     - +53.6 (+64.5)
   * - before
     - u_slice1/scan_in[2]
     - scan_in[20]
     - +59.9 (+92.1)
   * - before
     - u_shuffle/scan_in[0]
     - scan_in[6]
     - +62.6 (+54.4)
   * - latches
     - u_shuffle/fab_tx_ready
     - fab_tx_ready
     - +8.6 (+27.8)
   * - latches
     - u_merge.stage_data[51]/D
     - u_merge buffer 2, count[0]
     - +46.1 (+81.9)
   * - latches
     - u_shuffle/scan_in[0]
     - scan_in[6]
     - +54.4 (+62.6)
   * - latches
     - u_merge.stage_data[56]/D
     - u_merge buffer 1, count[0]
     - +59.1 (+69.4)
   * - latches
     - u_merge.free[2]/D
     - res_out_ready
     - +59.3 (+69.7)

Only the worst endpoint moved the sign-off figure. The u_merge paths run
through 16 and 17 cells whose repair cells differ between the builds
(remap, rebuffer and load_slew instances of other names and sizes), but
they keep more than 46 ps. The worst path is the fabric input fab_tx_ready
through one port buffer, input130, into the shuffle's pin. The buffer is
the same cell in both builds. Its stages:

.. list-table:: fab_tx_ready to u_shuffle/fab_tx_ready, slow corner
   :header-rows: 1

   * - Step
     - Before
     - Latches
     - Change
   * - Reference register clock (at_mean_arrival)
     - 536.0
     - 541.9
     - +5.9
   * - Port to input130/A (wire)
     - 32.2
     - 40.0
     - +7.7
   * - input130, BUFx12f_ASAP7_75t_SL
     - 29.4
     - 32.7
     - +3.4
   * - input130/Y to the shuffle pin (wire)
     - 6.2
     - 8.7
     - +2.6
   * - Data arrival
     - 983.8
     - 1003.4
     - +19.5
   * - u_shuffle/clk
     - 1161.8
     - 1164.5
     - +2.7
   * - Setup of the view's pin
     - 122.2
     - 124.5
     - +2.4
   * - Slack
     - +27.8
     - +8.6
     - -19.2

Two things moved:

- input130 stands 9.2 um farther from the port. Both builds place it at
  (137.808, 201.420) um as a BUFx3 up to 3_place.odb, which is the same
  file in both. In the first top the tree stage's setup repair moved it to
  (146.556, 201.690) and sized it to BUFx6f. With the latches the same
  repair sized it but left it at (137.322, 201.420), and the routing stage
  later sized both to BUFx12f (the first at 146.124, the second at
  136.890). The port sits at (148.464, 267.276) on the notch edge. The
  longer wires cost 10.3 ps and the slower slew into the shuffle pin 2.4 ps
  more of setup.
- The input delay counts from the mean clock arrival of the top's
  registers, which rose from 502.9 to 508.5 ps, and its reference register
  from 536.0 to 541.9 ps.

The repair diverged at its first sizing pass: both start from the same
worst slack (-26.3 ps) and the same 15 endpoints, but sized 1,112 cells
before and 1,117 with the latches, and from its first buffering pass on it
worked other endpoints. It ended with 815 buffers removed and 500 inserted
(+17.3 ps) against 459 and 360 (+3.3 ps, stuck at -13.3 ps on
fab_tx_ready through its later rows, each taken back). The latches
themselves are on no setup path that binds. The routing stage then added
more hold buffers on the new course.

.. list-table:: Cells of the two tops (scripts/cell_classes.py and scripts/hold_buffer_ends.py on final.def)
   :header-rows: 1

   * - Class
     - Before (91ea882)
     - Latches (c5c0155)
   * - Logic, partitions included
     - 7,246
     - 7,263
   * - Hold buffers
     - 3,469
     - 3,789
   * - ending on flop D
     - 2,023
     - 2,226
   * - ending on flop SI
     - 268
     - 285
   * - ending on output ports
     - 279
     - 391
   * - Repair buffers
     - 1,809
     - 2,049
   * - Port buffers
     - 640
     - 639
   * - Clock tree
     - 490
     - 490
   * - Spares
     - 528
     - 528
   * - Taps
     - 1,309
     - 1,309
   * - Placed cells (no taps, no partitions)
     - 14,177
     - 14,753

A later stepping that wants the setup back would fix input130 beside the
fabric port before the tree stage (a placement of its own next to the
notch pins), so that no repair course decides where it stands. The
figure to win is the 19.2 ps above, 10.3 ps of it in the two wires.

What was estimated or not run
-----------------------------

- The slack without hold buffers takes out the buffers' own delays only.
  Their input loads and the re-routed wire of a path without them are not
  modelled, so those figures are estimates.
- The route-stage figures come from a new global route on 4_cts.odb, not
  from the routing stage's own session, whose setup repair ran before its
  hold repair. They are close to but not the state that repair saw.
- Why the routing stage's repair put 3 to 5 buffers on shuffle paths with
  +11.8 ps or more, and 46 to 95 ps on paths short by at most 26 ps, was
  not found.
- Partition launch figures are at the fast corner only. The partitions'
  views are written one corner a session without port drivers, and the
  top's timing uses them, so its clock-to-output differs by up to 5.8 ps
  from the partition's own database on the sampled ports.
- No sign-off run was made on either top. The setup figures are the
  router's timer on the flow's extraction and differ from sign-off's by
  1.4 to 2.9 ps.
- None of the options above was tried in a layout.
