Top floorplan and placement on early views
==========================================

We floorplanned and placed the top from its synthesized netlist of commit
8bfa3d9 (6,333 cells of its own, both partitions as boxes) with the flow of
commit f132d09. The partitions were not final yet, so
``flow/top_early_views.tcl`` wrote an abstract and a slow and a fast timing
view of each from its database after the clock tree, with parasitics
estimated from placement. Every slack below rests on those views and on
placement estimates of the top's own wires, so it is an estimate.

The stages ran one by one, with ``PARTITION_VIEWS=build/hje_top/early``,
rather than through make, which would have rebuilt the partitions first.
The top's constraints stop the global-place check on the two reset
synchronizers, whose first stages count as unconstrained because rst_n and
reg_rst_n have a maximum delay but no input delay. Both runs below had
``set_input_delay 0`` on each reset pin appended to the build copy of the
constraints, which had no such lines at the time.

Floorplan
---------

.. figure:: hje_top-place.png

   Placement density of the top (run 2), with the partitions' outlines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 235.008 x 330.480 um, 71,066.4 um2 without the notch
   * - Notch
     - 58.752 x 112.320 um (25% of the width, 34% of the height)
   * - Slices
     - 108.864 x 99.360 um, u_slice2 and u_slice3 at y 6.48, u_slice0 and
       u_slice1 at y 114.48
   * - Shuffle
     - 137.376 x 103.680 um at (34.560, 222.480), 4.32 um from the notch
   * - Top logic
     - 30.2 x 103.7 um west of the shuffle
   * - Channels
     - 8.64 um each: between the slice columns, between the slice rows and
       under the shuffle
   * - Bumps
     - 42 VDD and 37 VSS on a 40 um grid for each net, M9 pins of 1.6 x 16 um

The channel check in ``flow/top_channels.py`` counts, for each channel,
the nets that must run along it at its busiest column (the local density of
"Reducing Channel Density by Routing Over The Cells", Section 2), and takes
half of the M4 and M6 tracks as usable. In plain channel routing the slice
buses would need far more than the specification's 12 um. Routed over the
cells on M6 and M7, every segment between pins on one side of a channel
leaves it, and none of our channels has pins on both sides.

.. list-table::
   :header-rows: 1

   * - Channel
     - Nets with pins on it
     - Plain density
     - Width needed
     - Over the cells
     - Width needed
   * - Between the slice rows
     - 464
     - 258
     - 18.2 um
     - 1
     - 4.05 um
   * - Under the shuffle
     - 464
     - 457
     - 29.1 um
     - 1
     - 4.05 um
   * - Between the slice columns
     - 0
     - 0
     - 4.00 um
     - 0
     - 4.00 um

The 4 um are the two placement halos. We kept 8.64 um, which leaves a band
of rows in each channel for repeaters on the buses to the far slices.

Placement
---------

The first placement put the scan ports in bus order on the south edge. The
shuffle's chains end on its west edge, 300 um up the die, and the functional
mode leaves a scan output only half a period to the tester, so those paths
failed:

.. code-block:: text

   scan_out[9] (output)   443.00  529.30  -86.35 (VIOLATED)
   scan_out[7] (output)   443.00  500.16  -57.16 (VIOLATED)
   scan_out[6] (output)   443.00  494.87  -51.87 (VIOLATED)

In run 2 each scan port takes the place on its stretch of the south edge
nearest to the chain it serves, which puts the shuffle's six chains at
x 34 um, below its west edge. One path is left:

.. code-block:: text

   scan_out[6] (output)                  443.00  469.10  -26.10 (VIOLATED)
   scan_out[9] (output)                  443.00  440.20    2.80 (MET)
   u_shuffle/scan_in[0] (hje_shuffle)    802.56  773.30   29.26 (MET)
   u_regs.tuple_count[31]$_SDFF_PP0_/D   890.76  841.73   49.03 (MET)

The worst functional path has 49 ps. Routed globally (a trial route of the
placed design, not saved), the same run read a WNS of +17.8 ps with
scan_out[6] at +58.8 ps, because the estimate after placement prices every
wire at the average layer while the long top nets go onto M6 and M7. The
routability check found that the design will route: the tightest gcell,
at (168.7, 301.0) um beside the notch, asks for 119% of an easy fill and
1% of the die for over 100%.

.. list-table::
   :header-rows: 1

   * - Run
     - Scan ports
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Top cell area (um2)
   * - 1
     - bus order, south edge 0.46 to 0.98
     - -0.0863
     - -0.2886
     - +0.0008
     - 1837.7
   * - 2
     - nearest their chains, south edge 0.02 to 0.44
     - -0.0261
     - -0.0261
     - -0.0004
     - 1853.1

WNS and TNS are at the slow corner in the functional mode, with the
constraints' 5% derates and 28 ps of setup uncertainty; hold is at the fast
corner. The top's cells (10,989 with taps, port buffers, repair buffers and
spares) fill 30% of its 6,187 um2 of rows.

Open points
-----------

- We asked for the shuffle's scan pins at the south end of its west edge,
  which shortens the last path by about 80 um.
- Spare clusters cover every flop within 25 um, and the top's flops spread
  along the channels beside the slices they serve, so 45 clusters were
  needed: 675 spare cells, 11% of the top's synthesized instances against
  the target of 2%.
- Hold was not repaired at this stage. IR drop was not analysed, so the
  40 um bump pitch is not yet backed by a figure.
