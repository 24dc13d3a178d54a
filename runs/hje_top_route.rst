Top layout to GDS on the partitions' views
==========================================

We took the top from its netlist of 08:03 UTC (synthesized from the
current RTL against the partitions' slow views, 7,459 cells of its own)
through floorplan, placement, clock tree, routing and the GDS merge, with
the flow and settings of commit 9d96d4b and the partitions' views and GDS
that the partition layout noted as stable at 07:00 UTC (slice 06:43,
shuffle 06:58). The stages ran one by one in the router's sessions, as
make runs them, because make would have rebuilt the partitions from newer
RTL first.

.. figure:: hje_top-final.png

   The routed top with the partitions' abstracts. M7 (pink) carries the
   buses north to south over the slices and M6 (blue) east to west.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 235.008 x 341.280 um, 72,970.0 um2 without the notch
   * - Notch
     - 58.752 x 123.120 um (25% of the width, 36% of the height)
   * - Shuffle
     - 125.280 x 114.480 um, top logic 42.3 um wide beside it
   * - Channels
     - 8.64 um each, 4.05 um needed with over-the-cell routing
   * - Top cells
     - 19,851 after routing, 2,932 um2, 37% of the top's 7,966 um2 of rows;
       76.5% of the core with the partitions (sign-off's figure)
   * - Spares
     - 525 cells in 35 clusters, 2.85% of the top's instances, no flop
       farther than 18.6 um from a spare flop (``make check-spares``)
   * - Bumps
     - 80 VDD and 80 VSS, 30 um apart on each net
   * - Clock tree
     - 259.3 to 514.5 ps to the top's registers and the partitions' clock
       pins, 102 ps between registers by the timer with derates; sign-off
       reads 41 ps of skew and 17 ps at the port registers
   * - Global route
     - no overflow, 4 edges over the adjusted capacity, 372,674 um
   * - Detailed route
     - no violation, no signal wire on M1, M8 or M9

The partitions' clock pins are sinks of the tree with the insertion delay
of their views, so the tree reaches them that much earlier than the top's
own registers.

Sign-off's slack, electrical, placement, macros, grid, routing, clocks,
constrained, power and ir groups all pass (``signoff run
signoff/hje_top.toml --only
slack,electrical,placement,macros,grid,routing,clocks,constrained,power,ir
--out build/signoff-top-slack``), once the clocks group's pending row from
the run before was removed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 60 s
   PASS  routing      5 of 5 items passed, 77 s
   FAIL  clocks       16 of 17 items passed, 152 s
         fail pending/slew/*/TT: nothing fails under the pending row hje_top:clocks:slew/*/TT: remove the row
   PASS  power        4 of 4 items passed, 198 s
   PASS  ir           2 of 2 items passed, 229 s
   figures: die_area_um2=80204 core_area_um2=79110 cell_area_um2=2890.8 wire_length_um=3.2298e+05
   power_mw=4.6804 period_ns=0.943 setup_slack_ns=0.042209 hold_slack_ns=0.001802 timed_endpoints=18570

Sign-off counts the die by its bounding box, so its area includes the
notch. ``make check-layout-hje_top``'s script found no fault on the DEFs of
the run at 3684538, whose floorplan is the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - Placement
     - +0.0114
     - 0
     - -0.0001
   * - Clock tree
     - +0.0012
     - 0
     - +0.0053
   * - Global route
     - +0.0148
     - 0
     - +0.0003
   * - Final, extracted
     - +0.0374
     - 0
     - +0.0023
   * - Sign-off, SS func
     - +0.0422
     - 0
     - +0.0152
   * - Sign-off, FF func
     - +0.1933
     - 0
     - +0.0018
   * - Flat, SS func
     - +0.0152
     - 0
     - +0.0053
   * - Flat, FF func
     - +0.1984
     - 0
     - -0.0020

The flow's figures are the layout's own timing at the slow corner in the
functional mode, and hold at the fast corner. Sign-off times the partitions
by their views. The flat rows come from ``make check-flat-timing``, with
both partitions' netlists and parasitics in the top, and 3,757 nets at the
partitions' outputs left without parasitics.

What failed on the way
----------------------

- Pins on the notch's edges shorted to the notch, which the router takes
  for a wide obstruction (520 violations, then 260 for spacing). They now
  stop two M4 or M5 pitches inside the die.
- With the M8 straps at a fixed offset, the stacked vias from the slices'
  M5 straps landed on the slices' pin edge and blocked 28 pins. The M8
  straps are now placed clear of the pin edges and of the channel straps.
- A sign-off run at 06:03 read a shuffle view that was rebuilt after our
  route, 112.32 um high instead of 114.48, and found 656 opens and 598
  shorts. The top is routed again whenever a partition's views change.
- One net from the shuffle channel to u_slice3 crossed u_slice1 with no
  buffer site and reached 0.348 ns of slew against 0.32. The repair now
  keeps 20% of the slew and load limits in hand.
- With that margin, scan_in[11] to u_shuffle/scan_in[5] missed setup by
  9 ps at sign-off while the router's own timing gave +0.7 ps. The path
  runs 330 um from the south edge to the shuffle's scan pins. Repairing
  setup to a 15 ps margin cleared it (+28.5 ps at sign-off).
- With a hold margin of 10 ps, and then 5 ps, hold repair stopped at its
  buffer limit on thousands of scan paths that hold by about 5 ps, and the
  register port's request flop kept -10 ps. A 2 ps margin reached it, but
  on the next partitions sign-off found scan paths in the merge FIFO 3.8 ps
  short of hold. A 6 ps margin with half the cells' count allowed as hold
  buffers put 11 hold buffers on host_in_valid's path and missed setup by
  72 ps. Hold is now repaired to 5 ps with that allowance, while keeping
  20 ps of setup in hand.
- The kit's DRC deck, run on the top's own layers from M4 up (partitions
  emptied, FEOL sections left out), found 297 M5 straps over the 480 nm
  limit, 628 V6 cuts closer than 45 nm and 888 M6 and 58 M7 pieces over
  640 nm across, all in the grid's straps and stacked vias. M5 straps are
  now 0.408 um, and stacked vias use 78 nm cuts with least-width M6 and M7
  pieces. What the deck still finds there is listed under open points.
- With that grid, the clock tree hung five spare flops that lie tens of
  microns apart on one leaf net (130 ps of slew at TT against 60), and in
  another trial gated merge FIFO flops on both sides of u_slice0. A cap on
  unbuffered clock wire and 20 um clusters each moved the miss elsewhere.
  The run above, with setup repaired to 25 ps, has no such leaf net, but
  nothing in the flow prevents one.
- In a run with the clock tree's clusters at 20 um instead of 30, routed
  slew rose to 0.53 ns on buffers that setup repair had added on the global
  route, where no slew repair followed. Slew and load are now repaired on
  the global route too, with the same margins.

Bump pitch
----------

The bumps are the supply's only feed. Sign-off's ir check passes on this
run, but it counts the top's own 4.7 mW alone, because the partitions'
views carry no power:

.. code-block:: text

   0.94486 % (at most 2), 6.61 mV at clkbuf_4_0__f_clk (43.794, 239.49)
   0.8 % (at most 2), 5.6 mV at clkbuf_4_0__f_clk (43.794, 239.22)

These are VDD and VSS. With the 0.504 um M5 straps of commit 252573f the
same check read 0.54% and 0.41%.

With the partitions at 24 and 66 mW (their logic at default activity at
TT and their memories at the specification's figures), given as
``macro_mw`` in a scratch configuration under build/, the same check reads
7.05% on VDD and 15.3% on VSS, both at the shuffle's centre, where it puts
the shuffle's whole current on one node. The shuffle draws it through its
M5 straps every 5.4 um, so that figure is the model's. Our own estimates
spread each partition's current over the M8 straps above it:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Bump pitch
     - VDD worst
     - VSS worst
   * - Mesh of M8 and M9, 172 mW
     - 40 um
     - 43.2 mV (6.17%)
     - 19.6 mV (2.79%)
   * - Mesh of M8 and M9, 172 mW, pads centred
     - 30 um
     - 20.6 mV (2.94%)
     - 4.9 mV (0.71%)
   * - Mesh of M8 and M9, 172 mW, pads kept on the strap
     - 30 um
     - 9.7 mV (1.38%)
     - 4.9 mV (0.71%)
   * - Mesh of M8 and M9, 172 mW
     - 24 um
     - 8.2 mV (1.17%)
     - 7.2 mV (1.02%)
   * - Top's own cells, 9.7 mW
     - 30 um
     - 7.6 mV (1.08%)
     - 7.6 mV (1.09%)

The mesh figures are ``flow/top_bump_drop.py`` on the DEF, at 0.4 ohm a
square on M8 and M9, leaving out the stacked vias and everything below
M8. With every pad centred on its crossing, the bumps where an M9 strap
ends (below the notch and along the north edge) found no room and were
left out, and the worst point lay below the notch at the east edge. A pad
there now ends at its crossing instead, which added two VDD bumps and
brought VDD to 1.38%. The last row is the router's own
analysis (``flow/top_ir.tcl`` with the partitions at zero) of the rails,
M5 straps and via stacks under the top's cells.

We kept 30 um. At 24 um the denser M8 grid puts more stacked vias over the
partitions, and the one run we made at that pitch missed setup by 135 ps
at the router's own final timing (u_merge.stage_data[77]). An extra VDD
strap at the east edge was not drawn by the grid generator at the spacing
that M9 needs, and was left out.

Open points
-----------

- The kit's DRC deck was not run on the merged GDS: at the partition
  level alone it ran over an hour in 25 GB. On the top's own layers from
  M4 up (partitions emptied, FEOL sections left out) it still finds 2,392
  M4.S.5, 968 M5.S.5, 24 M4.S.3 and 14 M4.S.4 markers on signal wires, and 62
  V5.M6.AUX.2, 45 V7.M8.AUX.2 and 7 V4.M5.AUX.2 markers in the grid's via
  arrays. Whether a stock block has these classes was not checked. LVS was
  not run.
- Sign-off's ir check counts no partition power, so its figure holds for
  the top's own current. With the partitions' current spread over the
  grid, our estimate reads 1.38% on VDD; the stacked vias and the
  partitions' own grids come on top of it.
- Flat timing misses hold by 2.0 ps at the fast corner on res_out_ready to
  u_merge.res_out_valid, which sign-off's timing by views passes by 1.8 ps
  (listed in signoff/pending).
- The clock tree can hang flops on both sides of a partition on one leaf
  net, as two runs showed; this run has none.
- The equivalence of the final netlist was not proved, and the top's whole
  sign-off was not run by us.
