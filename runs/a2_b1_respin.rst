Respins A2 and B1: scan chain 5 between the clocks
===================================================

In shift the tester pulses clk and reg_clk together. Chain 5 of the A0, A1
and B0 tops holds the register port's 87 reg_clk flops among clk flops,
stitched by location, and the clk tree reaches the register port about
230 ps after the reg_clk tree. Every stage from a reg_clk flop into a clk
flop then misses hold. Release 1.3's shift constraints let sign-off see it
(constraints/hje_top.sdc, signoff/pending). A2 and B1 mend it on metal
alone, from the released A1 and B0 top databases, with the A1 and B0
partitions as signed off (doc/plan.rst, Respins A2 and B1).

These runs were made in the working build at commits bcc3394 to c30b31f:
the ECO stage (``make a2 b1``), the scan-crossing report
(``make check-scan-crossings-STEPPING``), whole sign-off runs of
hje_top_a2 and hje_top_b1 with ``--record``, and sign-off's timing group
of hje_top_a1 and hje_top_b0 under the same constraints. The release run
of 1.3 repeats them from a clean checkout (run record signoff_v1_3).

The change
----------

eco/scan_exit.tcl runs inside the functional ECO stage
(flow/functional_eco.tcl), sourced by eco/a2/hje_top.tcl and
eco/b1/hje_top.tcl. It traces each flop's clock pin up to its port, finds
the chains that hold reg_clk flops (chain 5 alone in both), and puts the
part from the first reg_clk flop on in a new order: the clk flops by
falling clock arrival at FF, then the reg_clk flops the same way with the
latest one last, then the spare flop spare_9_14 that ends the chain. A hold
buffer that served one scan input alone moves with its flop. The one stage
left from reg_clk into clk runs through spare gates, the first of which ANDs
it with spare_9_14's scan enable net, so that the func mode, with scan_en at
0, does not time the delay.

::

    ECO: chain 5 enters the new order from u_regport.acc_addr\[4\]$_DFF_P_ at 269.5 ps into u_regport.acc_wdata\[7\]$_DFF_P_ at 270.6 ps
    ECO: chain 5 restitched from position 539: 35 clk flops, then 87 reg_clk flops
    ECO: 114 scan inputs moved
    ECO: spare_15_13 (AO22x1_ASAP7_75t_L) for chain 5 exit delay 1, 2.9 um from its pins
    ECO: chain 5 exit from u_regport.hold_addr\[2\]$_DFF_P_ to spare_9_14 through 30 spare gates, 22 inverting

The gate counts were set on the routed and extracted ECO, since the
placement estimate read the exit about 30 to 50 ps worse than extraction
did. A
first ECO kept each clock's flops in their old relative order (25 moved
scan inputs in A2), but four new stages within a clock then missed hold by
up to 8.4 ps at FF, each from a synchronizer flop on the ungated tree into a
gated flop. Ordering by arrival removed them. A first count of 34 and 40
gates gave the exit +51.0 and +63.0 ps at FF, and the counts were lowered to
30 and 34.

.. list-table:: The ECOs
   :header-rows: 1

   * - Figure
     - A2 (from A1)
     - B1 (from B0)
   * - Flops in the new order, spare flop included
     - 123 (35 clk, 87 reg_clk), x 110 to 142 um, y 1 to 4 um
     - 111 (23 clk, 87 reg_clk), x 113 to 141 um, y 1 to 4 um
   * - Scan inputs with a new predecessor
     - 115
     - 103
   * - Spare gates on the exit
     - 30 from clusters 9, 15 and 32: 4 AO22, 4 AOI21, 9 INV, 5 NAND2,
       4 NOR2, 4 XOR2
     - 34 from clusters 9, 14 and 16: 6 AO22, 4 AOI21, 11 INV, 4 NAND2,
       5 NOR2, 4 XOR2
   * - Spare flops used
     - 0
     - 0
   * - Unused spares, share of the top's instances
     - 2.81% to 2.65% (2% asked)
     - 2.89% to 2.71%
   * - Nets routed again (ECO stage, sign-off's nets_rerouted)
     - 158, 166
     - 148, 150
   * - Cells added, removed, resized, moved (sign-off frozen)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Router DRC and antenna violations
     - 0, 0
     - 0, 0
   * - Top wire length (sign-off)
     - 328,552 to 328,990 um
     - 316,089 to 316,566 um

Stages between the clocks
-------------------------

``make check-scan-crossings-STEPPING`` lists every scan input whose path
comes from the other clock, with its hold slack at the fast corner in shift.

.. list-table:: Before (A1 is A0's top)
   :header-rows: 1

   * - Top
     - reg_clk into clk
     - clk into reg_clk
   * - A1
     - 12 stages, -213.6 to -225.8 ps
     - 12 stages, +188.7 to +212.8 ps
   * - B0
     - 8 stages, -214.0 to -240.2 ps
     - 8 stages, +217.1 to +228.9 ps

::

    A2:
    u_regport.u_reg_half_sync.stage2$_DFF_P_/QN -> u_regport.hold_wdata\[1\]$_DFF_P_/SI  clk to reg_clk  hold slack 189.4 ps
    u_regport.hold_addr[2]$_DFF_P_/QN -> spare_9_14/SI  reg_clk to clk  hold slack 31.6 ps
    2 scan stages between clocks, 0 of them short of hold
    B1:
    u_reset.u_core_sync.stage2$_DFF_P_/QN -> u_regport.hold_wdata\[19\]$_DFF_P_/SI  clk to reg_clk  hold slack 227.6 ps
    u_regport.hold_addr[1]$_DFF_P_/QN -> spare_9_14/SI  reg_clk to clk  hold slack 18.8 ps
    2 scan stages between clocks, 0 of them short of hold

At SS the exit holds by +122.2 ps (A2) and +119.7 ps (B1), from the same
session. The stage from the flop before the new order into its first flop
captures 1.1 ps (A2) and 0.1 ps (B1) after it launches, which sign-off
times with the rest.

Chains
------

Chains 0 to 4 of each top, and every partition chain, are unchanged. Chain
5 keeps its flops and length (662 in A1 and A2, 664 in B0 and B1) and so
its polarity, with its part in the register port's corner in the new order.
``make check-scan-shift-a2`` and ``-b1`` shift a pattern through all 36
chains of each, with the respin's chain list for the top:
"SCAN-SHIFT PASS: 36 chains". The hand-off's scan description
(build/handoff/a2/hje_top_scan.txt, b1) lists every chain flop by flop.

Nets and layers
---------------

Every layer below V1 is unchanged (``make check-layer-xor-a2``, ``-b1``,
"layer XOR: PASS"). The shapes that differ lie on V1 and above:

.. list-table:: Differing shapes (layer comparison)
   :header-rows: 1

   * - Layer
     - A1 to A2
     - B0 to B1
   * - M2, V1
     - 3,198, 338
     - 1,608, 318
   * - V2, M3, V3
     - 899, 1,832, 396
     - 764, 1,544, 339
   * - M4, V4, M5
     - 678, 139, 350
     - 555, 76, 193
   * - V5, M6, V6, M7
     - 56, 96, 14, 20
     - 32, 83, 20, 26

Sign-off's frozen check holds ports, clock tree, placement, base layers,
pins, pin order, outline and M1 on every net but those whose pins the ECO
changed (123 in A2, 103 in B1, as scripts/checks/frozen_except.py derives
and make check-a2-frozen-except and -b1 compare). B1 passes it. In A2 the
router also re-landed one VIA12 cut on each of four nets beside the
register port whose pins did not change (clknet_8_0_0_clk, net293, net9612,
net9627), with no M1 wire or rectangle moved. The check counts each as an M1
change, as it did in the A1 shuffle, so A2's frozen check stands under the
'tool:' row hje_top_a2:frozen:layer/M1, and the layer comparison, which
finds M1 unchanged, stands in. The clock tree's cells, places and sinks are
unchanged in both.

Timing
------

.. list-table:: Sign-off slack (ps), before and after
   :header-rows: 1

   * - Mode, check, corner
     - A1
     - A2
     - B0
     - B1
   * - func setup SS, TT, FF
     - +12.4, +140.7, +196.5
     - +12.4, +140.7, +196.5
     - +48.7, +139.4, +187.7
     - +48.6, +139.4, +187.7
   * - func hold SS, TT, FF
     - +13.4, +8.3, +2.4
     - +13.4, +8.3, +2.4
     - +9.5, +6.2, +4.2
     - +9.5, +6.2, +4.2
   * - shift setup SS, TT, FF
     - +424.4, +558.1, +634.8
     - +424.4, +558.1, +634.8
     - +393.2, +532.6, +612.8
     - +393.1, +532.6, +612.8
   * - shift hold SS, TT, FF
     - -361.7, -275.4, -226.1
     - +13.4, +8.3, +2.4
     - -385.3, -300.2, -249.7
     - +9.5, +6.2, +4.2

The functional mode moved by 0.1 ps at most. Shift hold is now set by
within-clock paths that the ECO did not touch. The power at TT is
unchanged to 0.001 mW (227.787 and 104.109 mW), and the ECO's own gates
switch in shift alone.

Flat timing across each respin's levels passes in both modes at both
corners: A2 setup +8.3 ps and hold +2.6 ps, B1 +49.6 and +2.9 ps, the same
as B0. A2's worst setup is the path from the shuffle's spare flop
spare_4_14 to scan_out[11], whose output delay counts from the register
nearest the mean clock arrival. That register is u_slice3's in A2 and
u_slice1's in A1, picked by arrivals that differ by a fraction of a ps, and
the reference in A2 shares less clock path with the launch, so the path
gives up 5.9 ps of reconvergence credit (A1 +14.2 ps). The data path is
the same cell for cell.

Sign-off
--------

::

    SIGNOFF PASS hje_top_b1: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF FAIL hje_top_a2 (not signed off): 28 passed; failed: ir; open: frozen, levels; not applicable: antenna, rebuilt, record

hje_top_a2's ir is A1's (6.47% on VDD and 4.07% on VSS at u_shuffle, each
partition's current in one row), and its row hje_top_a2:ir was added to
signoff/pending after this run started, so the release run reads it as
open. Its levels check is open because hje_shuffle_a1's report is.

Pictures
--------

The register port's corner of each top (x 110 to 146 um, y 0 to 7 um) at
the start and after the ECO, with the nets that the ECO routed again drawn
bright by layer and the spare gates filled (scripts/eco_picture.py,
``make build/a2/hje_top/eco_after.png``):

.. image:: hje_top_a2-eco-start.png
.. image:: hje_top_a2-eco.png
.. image:: hje_top_b1-eco-start.png
.. image:: hje_top_b1-eco.png

Not checked
-----------

- The scan shift simulation has no delays. Shift timing rests on sign-off.
- scan_en's own arrival is not timed in either mode, since both hold it by
  case analysis. With the exit gated by scan enable, scan_en must settle
  about 0.9 ns at SS before the first shift edge after capture, which the
  integration notes ask for with margin (2 ns).
- The four VIA12 cuts re-landed in A2 were not held by the router. The
  project has no way yet to hold nets that an ECO does not change.
