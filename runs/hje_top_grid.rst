Top supply grid and its drop
============================

This record covers the top's supply grid from the first grid (as built at
ed9b3c7) to the grid of b51c04d, the project's own drop analysis of it, and
what the sign-off drop check does with a hardened partition. The partitions'
layouts and sign-off runs are those of ed9b3c7 (both SIGNOFF PASS, figures
unchanged) and were not rebuilt. Layout stages ran at eight threads for the
top.

What the sign-off check does with a partition
---------------------------------------------

The check reads the top with each partition as a block whose power is the
partition's own run's (133.8 mW for the shuffle, 22.3 mW for a slice). Its
segment currents (ir/NET.current.csv) carry no direction, so
``scripts/ir_spread.py`` marks a pin node as drawing current when no choice
of directions for its segments balances them (an imbalance within 0.2% of
the node's largest segment is taken as rounding of the file's four digits).
On the whole top runs of both grids it finds the same pattern:

.. list-table::
   :header-rows: 1

   * - Run
     - Block
     - Pin nodes (VDD)
     - Drawing current
     - Rows
   * - first grid (ed9b3c7)
     - u_shuffle
     - 92
     - 23
     - y = 279.72 um
   * - first grid (ed9b3c7)
     - each slice
     - 80 or 100
     - 20
     - the slice's centre row
   * - grid of b51c04d
     - u_shuffle
     - 2,599
     - 23
     - y = 279.72 um
   * - grid of b51c04d
     - each slice
     - 1,940
     - 20
     - the slice's centre row

The shuffle has 23 VDD and 23 VSS pins and a slice 20, so the check puts one
node on every pin, all in the row of the partition's centre. Each of the
shuffle's nodes has two M5 segments, one each way along its pin, and in the
release run the 46 segments add up to 191.1 mA on each net, the shuffle's
whole current (``hje_top_ir_nodes.txt``, written by ``scripts/ir_spread.py
--list u_shuffle``), about 8.3 mA a pin. The pending row
of the last release said the check put a partition's whole current on one
node. That was not true, and the row was rewritten.

To see how the check shares the current, our solver was loaded the same way
(``--like-signoff``: each partition's current shared evenly by its pins, one
node a pin in the check's row). It then reads what the check reads:

.. list-table::
   :header-rows: 1

   * - Grid
     - Node
     - Check (mV)
     - Our solver (mV)
   * - first grid
     - u_shuffle VDD
     - 197.3
     - 207.6
   * - first grid
     - u_shuffle VSS
     - 323.0
     - 318.5
   * - b51c04d
     - u_shuffle VDD
     - 45.3
     - 45.9
   * - b51c04d
     - u_shuffle VSS
     - 28.5
     - 29.2
   * - b51c04d
     - a slice, VDD
     - 8.3
     - 8.3

The partitions draw their current along the whole length of their pins,
not in one row. The shuffle's own run puts 93% of its current into its two
memory rows at the north and south edges, through the memories' M4 pins,
and those meet single 120 nm M5 pins at up to 0.34 mA per um. Loaded in one
row, the 191 mA of the shuffle enter the top's grid through 23 points a net
(8.3 mA each) in one M8 band. To read 2% of 0.7 V there, the whole path from
each point to the bumps would have to stay under 1.7 ohm, where a 120 nm pin
takes one column of cuts and each V5 and V6 cut pair is 20 ohm. We do not
build the grid for a load that the partitions do not draw, so the check
stays open under a 'tool:' row and our solver stands in.

Our analysis
------------

``scripts/checks/grid_drop.py`` (``make check-grid-drop``) builds the
top's grid from its DEF as drawn: every special wire from M1 to M9, every
via at its own cut count and with its own metal pieces, the partitions' M5
pins from their abstracts, and the bumps as sources. Each shape is a
resistor chain along its length, with nodes where cuts land, shapes of one
layer meet, or loads draw. Resistances are the kit's (setRC.tcl at each
layer's least width; M8 and M9 take M7's 0.401 ohm per square, since the
kit gives them none). Loads are the top's cells at the top run's power map
and each partition's current where its own run's analysis draws it from its
pins (the M4 to M5 via currents of its ir/NET.current.csv). That run spread
its power map over its own grid, and the currents that leave its pins add
up to its power at 0.7 V: 191.13 mA for the shuffle's 133.8 mW and 31.80 mA
for a slice's 22.26 mW. It solves both nets with SciPy and reports the
top's worst drop and its sum with each partition's own worst cell, as
shares of 0.63 V.

It leaves out current crowding across the width of a strap and groups the
cuts of one via within 0.25 um. It is seen to fail on a small case without
its stacked via (``make check-grid-drop-case``), and on the routed top of
b51c04d with the 14,500 V5, V6 and V7 vias over u_slice0 taken out of the
DEF::

    FAIL VDD: u_slice0 draws 31.799 mA through grid that reaches no bump
    FAIL VSS: u_slice0 draws 31.799 mA through grid that reaches no bump

Cause
-----

On the first grid our analysis read 750 mV on VDD at the shuffle, 119% of
0.63 V. The drop built up below M8:

- Each partition pin met the top's M8 only where a 1.6 um M8 strap of its
  net crossed it, 30 um apart, and the shuffle's memory rows lie beyond the
  outermost crossings, so a pin carried its memory's current up to 29 um on
  3.86 ohm per um.
- Each stacked via had one V5 and one V6 cut (20.4 ohm in its cuts alone),
  because its M6 and M7 were kept to the least width.
- Above M8, the bumps 30 um apart on 1.6 um M9 straps left 8 to 17 mV at
  the shuffle, whatever was done below.

Fix
---

Each step was judged at the floorplan with our analysis, the partitions'
loads and no top cells (the top's cells add under 0.1 mV at a partition):

.. list-table:: Worst drop at the shuffle (mV)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - first grid (ed9b3c7, routed)
     - 750.2
     - 311.3
   * - stacks split into cuts 128 nm apart along M6
     - 573.3
     - 154.7
   * - and partition M8 straps, 1.6 um at 6 um a net
     - 27.0
     - 24.2
   * - and M9 straps 2.0 um at 10 um a net
     - 18.1
     - 23.2
   * - partition M8 1.6 um at 5.2 um, split at 96 nm
     - 14.3
     - 14.3
   * - and M9 at 6 um
     - 12.1
     - 13.7
   * - bumps at 24 um, M9 2.0 um at 8 um, partition M8 0.96 um at 4 um
     - 12.0
     - 11.4
   * - bumps at 18 um, M9 1.8 um at 6 um, partition M8 0.96 um at 4 um
       (b51c04d)
     - 9.4
     - 10.6

The 96 nm split was not kept: its 54 nm M6 pieces count as wide M6 and want
72 nm between them, and the router's final check found 46,335 M6 spacing
markers. At 128 nm they stand 74 nm apart. The 2.0 um M9 straps at 6 um
could not keep the notch's west edge between two of them, and a strap cut
there left two M9 spacing markers, so they are 1.8 um. The grid's structure
changed, so it went to a reviewer's pass (doc/design_review.rst).

Results
-------

The top was laid out again from the floorplan (b51c04d):

.. list-table::
   :header-rows: 1

   * - Stage
     - First grid (ed9b3c7)
     - b51c04d
   * - Setup after route
     - -32.5 ps
     - -8.8 ps
   * - Hold after route
     - -2.0 ps
     - -4.4 ps
   * - Crowded gcell edges at global route
     - 8
     - 3
   * - ECO: clock moves, hold buffers, rerouted nets
     - 3, 10, 22
     - 3, 19, 42
   * - Final setup, hold
     - +18.7, +2.4 ps
     - +14.8, +2.6 ps

The ECO stage stopped on the first layout of this grid: it had moved the
input of a clock buffer that hung on a leaf net to the nearest leaf, which
lay in that buffer's own branch, and closed a loop of two buffers. Sinks
that are buffers now stay (0febfd3).

``make check-grid-drop`` on the routed top, with the top run's power map::

    VDD: 226 bumps, 289624 nodes, 721526 resistors, 892721 via cuts, 325.3 mA (top cells 4.9 mW)
      u_shuffle      191.13     9.43   1.497     6.75   2.569
      u_slice2        31.80     4.66   0.740     2.04   1.063
    VSS: 210 bumps, 299007 nodes, 743996 resistors, 919229 via cuts, 325.3 mA (top cells 4.9 mW)
      u_shuffle      191.12    10.58   1.680     4.99   2.472
    grid drop: PASS

The columns are the load's current, the top's drop in mV and in % of 0.63 V,
the partition's own worst cell in mV, and the sum in %. The top's own cells
read at most 3.9 mV (0.62%). On the shuffle the drop divides as 2.0 mV from
the bumps to M9, 0.1 to M8, 1.2 to M7, 1.7 to M6 and 4.5 in the V5 cuts and
along the pins.

The whole top sign-off run of b51c04d ends in SIGNOFF OPEN on ir alone
(setup +12.9 ps, hold +2.4 ps, drc and lvs passing), once its figures were
recorded, and the release run of 76b0011 repeats it from a fresh clone
(run record signoff_release). Its ir check reads 6.47% on VDD and 4.07% on
VSS at the shuffle, under the rewritten 'tool:' row.

Not checked
-----------

- The reviewer's pass is in doc/design_review.rst. No current-density limit
  was checked, because the kit gives none.
- Our solver was compared with the sign-off check only where both load a
  partition alike; with the partitions' own loads there is nothing to
  compare it with.
