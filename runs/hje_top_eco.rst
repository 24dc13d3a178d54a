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

Make and the release run at 7a3e1c0
------------------------------------

Two faults of the make rules came out while the runs above were repeated.
A goal naming two outputs of one stage (``hje_shuffle-final`` names the DEF,
the netlist and the GDS) ran the stage again every time, and so every top
rebuild had also rerun both partitions' final stages and views. The layout
stages also went by file dates. At ee462cd each stage has its database as
its one target, the DEF, netlist and parasitics stand for it, every stage
depends on the content stamps of its inputs, and the GDS is written without
timestamps, so a rebuild gives the same bytes. A clean clone then found no
rule for ``build/hje_slice/3_place.odb``, because make uses the stamp
pattern only once in a chain; the stamps of the stages' outputs got a static
rule at 7a3e1c0. A second make after a full build now runs no stage.

The release run: a fresh clone of 7a3e1c0, ``make -j2 THREADS=4`` of both
partitions' final stages and views, then ``make THREADS=4 hje_top-final``
(3 min 27 s in all), then both partitions' whole ``signoff run ... -j 4
--record`` side by side, then the top's with ``-j 8 --record``, then
``make checks``. Its DEFs, netlists, parasitics, Liberty views and LEFs
have the same sha256 as the build of 60858b7 above (17 files compared).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - hje_slice
     - SIGNOFF PASS, 26 checks
     - 23 min 56 s
   * - hje_shuffle
     - SIGNOFF PASS, 26 checks
     - 24 min 59 s
   * - hje_top
     - SIGNOFF OPEN, 27 checks pass, ir open under its pending row
     - 29 min 39 s

``make checks`` passes all 8 steps: spares (top 2.69%, farthest flop
20.2 um from a spare flop), floorplan, SLVT (top 8.6%), four-state,
scan shift (36 chains through the top), flat timing as above, latency,
and each check's failing case.

The top's run, in part:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  ir           0 of 2 items passed, 621 s
           fail drop/VDD: 28.184 % (at most 2), 197 mV at u_shuffle (110.62, 279.72) [open: tool: ...]
           fail drop/VSS: 46.136 % (at most 2), 323 mV at u_shuffle (107.92, 279.72) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1775 s
           note: the deck ran on 168 of the die's 840 windows; --seed draws others
           note: 114421 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       2 of 2 items passed, 0 s
   figures: ... cell_area_um2=3000.4 wire_length_um=3.3592e+05 power_mw=227.51 period_ns=0.943
   setup_slack_ns=0.02245 hold_slack_ns=0.00248 timed_endpoints=18570
   SIGNOFF OPEN hje_top (not signed off): 27 passed; open: ir

The recorded figures of all three levels equal those of the runs at 9913ba5
and 60858b7, so ``runs/signoff.csv`` did not change.

A second draw of the top's DRC windows, ``signoff run signoff/hje_top.toml
--only drc --seed 2 -j 3`` on the same build, also passes: 168 other
sampled windows (the two draws may share some), no judged marker, 111,997
markers in the 13 rules that stock blocks break too. The whole deck on all
840 windows has not been run.
