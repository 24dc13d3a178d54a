Top grid enclosures and the routed ECO stage
============================================

This record covers the runs from d0afb18 to 2561fd7, built in the clone of
the sign-off run of 795240a, with its partitions' layouts rebuilt by make
(their inputs unchanged but for the final stage's report, see below) and
the top rebuilt from its floorplan. Layout stages ran at four threads.

V7 enclosure in the top grid
----------------------------

The whole top run at 795240a failed drc on 24 markers of V7.M7.EN.1 (V7
enclosure by M7 on at least two opposite sides, 11 nm), all in the M7 to M8
via arrays of the grid's stacked vias. Reading the GDS at the markers:

- Each stacked via from an M5 strap to an M8 strap has an M7 piece of least
  width (32 nm, the cut's width) whose length equals its column of V7 cuts
  (21 cuts at 78 nm, 1.592 um), so the first and last cut of every column
  have no M7 beyond them on three sides.
- The kit's generate rule for V7 (M8_M7 in the technology LEF) gives M7 an
  enclosure of 0 in both directions. A larger cut pitch changes nothing,
  since the piece follows the array (tried at 80 nm: 20 cuts, 1.552 um,
  still flush).
- All 946 such vias in the grid have the same shape. The deck flagged 24
  end cuts in its sampled windows, while the same rule run on the whole
  merged GDS (an own probe, not kept) flagged none: the rule's form, not
  the vias, decides which of them it reports.
- The channel stacks' M8 pieces under V8 (5 x 5 cuts) had no M8 beyond the
  array either, so their corner cuts break V8.M8.EN.1 (20 nm) in the same
  way, though no sampled window held one.

flow/top_pdn.tcl now gives every generated via with a bottom layer of M7
11 nm of M7 along the piece, and every one with a bottom layer of M8 20 nm
of M8, after pdngen; the cuts stay where they were. The whole top run at
9913ba5 then found no marker of either class in its 168 windows, and the
pending row for drc was removed.

The new grid changed the global-route estimates by a few tracks, and with
them the placement repairs: the top's own cells after placement went from
12,285 to 12,280, and its tree and repairs came out differently from there
on (3_place, 4_cts and 5_route in ``runs.csv``). The layout stages are
otherwise unchanged and repeat exactly at four threads.

Routed timing and the ECO stage
-------------------------------

On that layout the final stage read setup -0.6 ps at the slow corner on
fab_tx_ready into the shuffle. Its port budget counts from the mean clock
arrival that the constraints choose when they are read; the final stage had
read them before the extracted wires, and sign-off reads them after. Read
after the wires, as the final stage now does, the same layout gives
+18.7 ps.

flow/eco.tcl (stage 5_2_eco, for levels whose settings give ECO margins,
so far the top alone) works on the routed database:

- extraction, then the constraints read on the extracted wires;
- clock sinks over 45 ps of slew at the typical corner and more than 30 um
  from their leaf buffer move to the nearest leaf buffer of the same root
  (port or clock gate);
- setup repair to 10 ps, which found nothing to do;
- hold: a BUFx2 before each endpoint under 2 ps, beside its pin, while the
  endpoint keeps 25 ps of setup; inputs keep 5 ps more, because flat timing
  read hold on res_out_ready 3.8 ps worse than the top's own timing at
  795240a (its port budgets count from a mean arrival among the partitions'
  own registers);
- legalization of the new cells alone, the changed nets' wires destroyed,
  incremental global route, detailed route, extraction; again while an
  endpoint misses hold on the new wires, up to three passes.

The repair's own hold mode had first been tried in this place: to mend one
endpoint at -9.3 ps it inserted 454 to 1,720 buffers, depending on the
margin, across shared fan-out, which is why the stage buffers each pin.

Figures of the stage at 2561fd7 (``build/hje_top/logs/5_2_eco.log``):

.. code-block:: text

   ECO: before, setup 18.7 ps, hold -4.3 ps
   ECO: u_merge.gen_buffer[0].u_buffer.gen_entry[1].data[8]$_DFF_P_/CLK (50.9 ps at typical, 109.0 um from its leaf) moves to clkbuf_leaf_2__04721_, 11.0 um away
   ECO: u_merge.gen_buffer[0].u_buffer.gen_entry[0].data[8]$_DFF_P_/CLK (65.9 ps at typical, 116.0 um from its leaf) moves to clkbuf_leaf_6__04720_, 8.0 um away
   ECO: spare_29_14/CLK (83.7 ps at typical, 107.0 um from its leaf) moves to clkbuf_leaf_6_clk, 8.0 um away
   ECO: after pass 1, setup 18.7 ps, hold -0.4 ps
   ECO: after pass 2, setup 18.7 ps, hold 2.1 ps
   STAGE 5_2_eco: setup_wns_ns 0.0187 ... eco_clock_moves 3 eco_hold_buffers 10 eco_hold_left 0 eco_new_cells 10 eco_rerouted_nets 22 drc_violations 0 antenna_violations 0

Two sign-off runs decided the clock rule. At 5dd44a7, before the stage
moved clock sinks, clocks failed slew at TT: 88.0 ps at spare_29_14/CLK, a
spare flop that the tree had hung 107 um from its leaf, with 7 of 3,982
clock pins over 60 ps. At 9913ba5, with a 55 ps limit in the stage, one pin
stayed over: 63.6 ps at a merge flop 110 um from its leaf, where the
stage's own extraction read 50.9 ps; hence the 45 ps limit. At 2561fd7,
``signoff run signoff/hje_top.toml --only clocks,slack`` passes both.

Flat timing at 2561fd7 (``make check-flat-timing``) passes:

.. code-block:: text

   corner   mode   setup WNS ns setup TNS ns  hold WNS ns  hold TNS ns unannotated
   slow     func         0.0002       0.0000       0.0035       0.0000        3757
   slow     shift        0.3821       0.0000       0.0035       0.0000        3757
   fast     func         0.1800       0.0000       0.0014       0.0000        3757
   fast     shift        0.6088       0.0000       0.0014       0.0000        3757

The setup figure is thin: the worst path runs from the shuffle's last scan
flop to scan_out[11] in the functional mode, against half a period of
output budget. The unannotated drivers are outputs with no net: the
spare cells' outputs and the carry outputs of full adders that nothing
reads (checked on the shuffle's netlist and parasitics).

Partitions
----------

The final stage now reads the constraints after the parasitics, so make
ran the partitions' final stage again. Both whole runs at 9913ba5, with
``--record``, end in SIGNOFF PASS with the same figures as at 795240a
(slice setup +50.7 ps, hold +8.2 ps; shuffle +29.4 ps and +8.6 ps), and
left ``runs/signoff.csv`` unchanged for them.
