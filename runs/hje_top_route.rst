Top layout to GDS on the partitions' views
==========================================

We took the top from its netlist of 05:51 UTC (synthesized against the
partitions' slow views, 6,333 cells of its own) through floorplan,
placement, clock tree, routing and the GDS merge, with the flow and
settings of commit 478fc42 and the partitions' views and GDS of 06:02
(shuffle) and 06:05 (slice). The stages ran one by one in laypnr's
sessions, as make runs them, because make would have rebuilt the
partitions from new constraints first. Two things in the run are not yet
in the repository: the layout's scan scripts were the partition layout
engineer's working copies, which end every chain on a flop that reset
clears, and the build copy of the constraints had an input delay on rst_n
and reg_rst_n (see the placement record).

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
     - 14,714 after routing, 2,230 um2, 28% of the top's rows
   * - Spares
     - 450 cells in 30 clusters
   * - Bumps
     - 44 VDD and 42 VSS, 40 um apart on each net
   * - Clock tree
     - 252.9 to 517.4 ps to the top's registers and the partitions' clock
       pins, 104 ps between registers by the timer
   * - Global route
     - no overflow, 10 edges over the adjusted capacity, 273,844 um
   * - Detailed route
     - no violation, no signal wire on M1, M8 or M9

Sign-off's slack, electrical, placement, macros, grid, routing, clocks
and constrained groups all pass (``signoff run signoff/hje_top.toml --only
slack,electrical,placement,macros,grid,routing,clocks,constrained --out
build/signoff-top-slack``):

.. code-block:: text

   PASS  routing      5 of 5 items passed, 97 s
   PASS  clocks       16 of 16 items passed, 173 s
   PASS  constrained  19 of 19 items passed, 173 s
   figures: die_area_um2=80204 core_area_um2=79110 cell_area_um2=2188.6
   wire_length_um=2.438e+05 period_ns=0.943 setup_slack_ns=0.02675
   hold_slack_ns=0.00235 timed_endpoints=15402

Sign-off counts the die by its bounding box, so its area includes the
notch. The project's own checks on the same files also pass:

- ``make check-spares``: 450 spare cells are 3.38% of the top's 13,295
  instances, and no flop is farther than 18.6 um from a spare flop.
- ``make check-floorplan``: all six channels between partitions are
  8.64 um wide.
- ``make check-flat-timing`` (both partitions' netlists and parasitics in
  the top): setup +39.8 ps and hold +16.7 ps at the slow corner, hold
  +3.0 ps at the fast one, with 3,684 nets at the partitions' outputs
  left without parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - Placement
     - +0.0205
     - 0
     - -0.0002
   * - Clock tree
     - -0.0480
     - -0.3769
     - +0.0010
   * - Global route
     - +0.0292
     - 0
     - +0.0019
   * - Final, extracted
     - +0.0345
     - 0
     - +0.0030
   * - Sign-off, SS func
     - +0.0268
     - 0
     - +0.0164
   * - Sign-off, FF func
     - +0.1731
     - 0
     - +0.0024

The flow's figures are the layout's own timing at the slow corner in the
functional mode, and hold at the fast corner. The partitions are timed by
their views, not flat.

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
  shorts. The top was routed again on the new views for the results above.

Not run
-------

- The GDS was merged but not checked by the kit's DRC deck or by LVS.
- IR drop was not run by sign-off, which needs the workload's power. Our
  own estimate (``flow/top_ir.tcl``, top cells alone at default activity,
  the partitions lumped at one node each) gave 9.9 mV on VDD and 10.1 mV
  on VSS for the top's cells on an earlier run with the same grid, against
  a 2% limit of 14 mV at 0.7 V. With the partitions drawing 24 and 66 mW,
  the top's cells saw 12.7 mV on VDD and 33.0 mV on VSS, but that run
  feeds each partition's current into one node, so it overstates the drop
  near the partitions. The 40 um bump pitch is therefore not yet proven.
- The equivalence of the final netlist was not proved, and the top's whole
  sign-off was not run by us.
