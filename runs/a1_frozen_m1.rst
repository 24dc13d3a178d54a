A1 frozen check on M1
=====================

A1 rewires spare cells of the signed-off A0 partitions on V1 and above. The
first A1 configurations held placement, base layers, clock tree, pins, pin
order and outline, but no metal layer, so sign-off judged no M1 shape of any
net and M1 rested on the layer comparison alone. The [frozen] tables of
signoff/hje_slice_a1.toml and signoff/hje_shuffle_a1.toml now list M1, with
an exception for the rewired nets only. These runs were made in the working
build on the A1 products of runs/a1_products.sha256.

Rewired nets
------------

``scripts/checks/frozen_except.py`` compares the connections of every net in
the A0 and A1 final DEFs, and the M1 shapes of every net (wires, and the V1
cuts that land on M1) in the way the frozen check does: a shape is a change
when the other layout holds it on no net. The rewired nets are exactly those
that the ECO stage routed again.

.. list-table::
   :header-rows: 1

   * - Partition
     - Rewired nets
     - Excepted (rewired, M1 changed)
     - Rewired, no M1 change
     - Other nets with an M1 change
   * - hje_slice
     - 16
     - 13
     - 3 (_00162_, _04016_, _05305_)
     - 0
   * - hje_shuffle
     - 36
     - 31
     - 5 (_00098_, _16205_, _16206_, _16208_, _16212_)
     - 44

A rewired net whose new cuts all stand where A0 had a cut (on a spare's tie
net) shows no change, and sign-off fails an exception that matches nothing::

    fail listed: 3 frozen.except names that match no change: _00162_, _04016_, _05305_

so the lists hold the 13 and 31 rewired nets that changed.
``make check-a1-frozen-except`` derives both lists again and fails when a
configuration differs from them. Its case (tests/cases/checks/frozen_except)
fails on a list that names a net that was not rewired, and on a missing DEF.

Runs
----

The frozen check alone (``signoff run signoff/LEVEL_a1.toml --only frozen -j 2
--out build/findings/LEVEL_a1``), then a whole run of each at -j 4::

    hje_slice_a1:   PASS  frozen  9 of 9 items passed
                    note: layer/M1: frozen.except allows 13 changes
    SIGNOFF PASS hje_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults

    hje_shuffle_a1: OPEN  frozen  8 of 9 items passed
                    fail layer/M1: 44 changes: _01588_ (VIA12 new at 45.063 74.133), _01590_ (VIA12 new
                    at 45.117 74.061), ... and 39 more [open: tool: ...]
    SIGNOFF OPEN hje_shuffle_a1 (not signed off): 28 passed; open: frozen; not applicable: antenna,
                    rebuilt, levels, goals, faults

The 44 nets in the shuffle keep their pins. The router gave each a new V1
cut on one of its own pins when the arbiter's rewired nets were routed
beside them (the ECO destroyed 36 nets and sign-off counts 157 rerouted).
Between them they gain 44 VIA12 cuts and lose 46, and no M1 wire or
rectangle changes. The check counts a V1 cut as a change of M1, since its
landing is drawn on M1, so it cannot hold M1 apart from V1, which A1 may
change on any net. The row stands in signoff/pending under
hje_shuffle_a1:frozen:layer/M1 as a 'tool:' row, and the layer comparison
(``make check-layer-xor``), which finds M1 unchanged as drawn, stands in.
Listing V1 beside M1 adds nothing, because every V1 shape is a VIA12 cut
that the M1 item already counts.

Planted change
--------------

A scratch copy of each A1 final DEF under build/findings gained one M1 wire,
0.144 um long, from a V1 cut of net _00001_, which A1 does not rewire. A
scratch configuration under build/findings pointed files.def at it::

    hje_slice_a1_planted:   fail layer/M1: 1 changes: _00001_ (wire new at 88.749 95.895)
    hje_shuffle_a1_planted: fail layer/M1: 45 changes: _00001_ (wire new at 13.365 81.495), _01588_ ...

Both fail frozen. The slice's check is the sharper one. In the shuffle, a new
change shows as one more failing entry, under a row that is already open, so
a planted change there is seen in the item's count and names, not in the
verdict.

Not checked
-----------

- The A1 top's run was not repeated. Its levels check reads the partitions'
  whole runs, and the shuffle's is now OPEN rather than PASS.
- Special nets (the M1 rails) are judged by the check but were not compared
  by the script.
