Shuffle routing congestion
==========================

The shuffle's first layout (flow of commit 8bfa3d9, die 137.376 x 103.680 um,
placement density 0.65) routed without DRC violations, but its global route
went far over the capacity that the layer adjustments leave for detailed
routing, and detailed routing took ten times as long as the slice's::

    [INFO GRT-9010] 664 gcell edges exceed the adjusted capacity by 687 tracks; all have free tracks.
    [WARNING GRT-9012] 12% of the die asks for more than detailed routing can fill, up to 131% near (65.0, 69.5) um.
    [INFO DRT-0199]   Number of violations = 11759.

Cause
-----

The nine macros of each row leave channels of 4 to 6 um, all halo, so every
cell of the shuffle sits in the band between the two rows. Every bus crosses
that band from east to west: the 16 queue read ports (64 bits each) to the
transmit multiplexer, whose three groups sit at x = 31, 71 and 88 um, the lane
buffers' read data to the lane pins on the west edge, and the host data to
the queues. Only M2 and M4 run east to west below M5. Of the 2,165 nets that
the congestion report named, 266 were queue read data and 78 lane buffer
read data.

What was left after the band had been made taller lay on single gcell
columns, each 1 or 2 tracks over, at x = 44.7, 50.1 and 60.9 um. These are
the M5 strap pairs (pitch 5.4 um from 1.864 um). Where VDD and VSS straps
stood 0.072 um apart, the M2 to M5 via stacks of both nets fell into one
gcell column at every rail, and the adjusted capacity of those gcells fell
from 16 or 17 tracks to 8 to 11.

Fix
---

- The core aspect ratio went from 0.75 to 0.9 (die 125.280 x 114.480 um),
  which makes the band 11 um taller and the buses 12 um shorter (commit
  c3d4177).
- The placement density went to 0.58 and then 0.55, because repair and hold
  buffers add about 14% to the band's cells after global placement.
- VDD and VSS straps alternate every 2.7 um (spacing 2.58 um) at the same
  pitch per net, so that no gcell column holds both nets' via stacks
  (commit 2d069b0). The rails see straps of their own net 5.4 um apart as
  before, so the IR drop does not change.
- After the repairs at global routing, every net is routed again with 100
  congestion iterations. The incremental route that stood there gave up
  after a few passes and had left up to 39 edges over.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Edges over adjusted capacity (first / final global route)
     - Detailed route
     - WNS at global route
   * - 137 x 104 um, density 0.65, straps paired
     - 664 / 597
     - about 5 min, 0 violations
     - -23.0 ps
   * - 125 x 114 um, density 0.65
     - 8 / 19
     - 30 s, 0 violations
     - +38.4 ps
   * - density 0.58, straps paired, incremental reroute
     - 5 / 39
     - 0 violations
     - +36.9 ps
   * - straps alternating, full reroute
     - 5 / 5
     - 0 violations
     - +35.8 ps
   * - density 0.55 (commit 2d069b0)
     - 3 / 2
     - 0 violations
     - +44.5 ps
   * - commit d27255b, chains ending on reset flops
     - 4 / 4
     - 0 violations
     - +34.2 ps
   * - commit 0c762d9, 10 ps hold margin, scan pins moved
     - 7 / 6
     - 0 violations
     - +9.3 ps

No run overflowed the raw capacity of any edge (the router stops the stage
if one does). The shuffle netlist was synthesized again three times in this
series after RTL changes (16,696 to 16,733 cells), so the small counts move
by a few edges from run to run for that reason alone.

Routed usage at the crowded edges
---------------------------------

The shuffle still ends global routing with 2 to 6 gcell edges one track
over the adjusted capacity, all at the band's strap columns. The adjusted
capacity is the router's own reserve (the layer adjustments of the flow's
settings), not a limit, and no edge passes the raw capacity. The routed
database of the release build (ed9b3c7, six edges) shows what detailed
routing made of them. ``scripts/gcell_usage.py`` counts, in each gcell that
the congestion report names, the routed signal wires on M2 and M4 that cross
its middle, against the tracks that run through it and the M2 rail that
takes one of them::

    gcell (um)                        M2 tracks  M2 used  M4 tracks  M4 used  free
    ( 58.710,  29.070) - ( 59.280,  29.640)         15       12         12        9     6
    ( 58.710,  30.780) - ( 59.280,  31.350)         15       14         12       12     0
    ( 60.990,  38.760) - ( 61.560,  39.330)         15        7         12        9     9
    ( 58.140,  39.330) - ( 58.710,  39.900)         15        2         11        9    13
    ( 58.140,  46.170) - ( 58.710,  46.740)         15        6         12        9     9
    ( 58.710,  84.930) - ( 59.280,  85.500)         15       12         11        7     7

Every named gcell fits its wires in its own tracks, one of them with none to
spare, and detailed routing ends with no violation. The shuffle's sign-off
run passes routing and drc (run record hje_partitions_signoff), so the six
edges are no sign-off miss, and the pending row for them was removed before
the A1 respin freezes the shuffle's placement. A wider strap pitch would
remove via stacks from the band, but it would raise the shuffle's own drop,
which reads 0.96% of its 1% share, so it was not tried.
