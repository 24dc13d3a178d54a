Project checks on B0
====================

Stepping B0 puts a clock gate on every memory clock pin and carries A1's
credit rule and dropped-build flag in its base RTL. Every level is laid out
anew in build/b0 on A0's floorplan scripts and settings, and all three
levels have a whole sign-off run that passes (build/signoff/hje_slice_b0,
hje_shuffle_b0 and hje_top_b0, the last ending
``SIGNOFF PASS hje_top_b0: 30 passed``). The project's own checks cover
what sign-off does not measure, and until now they read only A0 and A1.

We added a B0 variant of each check that judges one layout. The rules in
scripts/checks/checks.mk now read their levels from ``CHECK_BUILD``, which
stays ``build`` for A0, and the B0 section calls them with
``CHECK_BUILD=build/b0`` and its output in build/checks/b0. Flat timing and
memory clocks take build/b0 as their stepping folder, and the grid drop
takes the ``_b0`` sign-off runs. All of them are in ``PROJECT_CHECKS``, so
``make checks`` runs them. The variants reuse the A0 bad cases, because the
scripts are the same. A check whose input is missing must fail, so each
variant was run once more with ``B0_LEVEL_DIR=build/checks/none``, and all
nine failed on the missing DEF, netlist, chain report or SPEF.

Every figure below comes from a run of the named target in the working
build. The B0 figures read build/b0 as signed off in the runs above, and
the A0 figures read the A0 products of runs/a0_products.sha256.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make check-spares-b0``
     - PASS
   * - ``make check-floorplan-b0``
     - PASS
   * - ``make check-slvt-b0``
     - PASS
   * - ``make check-layout-b0``
     - PASS, 0 faults at each level
   * - ``make check-four-state-b0``
     - PASS, RTL and netlists
   * - ``make check-scan-shift-b0``
     - PASS, 6, 6 and 36 chains
   * - ``make check-flat-timing-b0``
     - PASS
   * - ``make check-memory-clocks-b0``
     - PASS (reported, not judged)
   * - ``make check-grid-drop-b0``
     - PASS

The heavy checks ran after the top's sign-off run had finished, with
``THREADS=3``. Flat timing took 24 s and 0.9 GB, memory clocks 15 s and
the grid drop 18 s. The others took under 10 s each.

Spares
------

``check-spares-b0`` (build/checks/b0/spares.txt) and ``check-spares``
(build/checks/spares.txt). Each of the 96 B0 spare flops is clocked from
port clk and stitched.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances, B0
     - Spares, B0
     - Share, A0
     - Share, B0
     - Farthest flop, A0 (um)
     - Farthest flop, B0 (um)
   * - hje_slice
     - 16497
     - 405
     - 2.43%
     - 2.45%
     - 14.1
     - 14.6
   * - hje_shuffle
     - 22690
     - 480
     - 2.14%
     - 2.12%
     - 14.6
     - 14.9
   * - hje_top
     - 19200
     - 555
     - 2.81%
     - 2.89%
     - 19.9
     - 19.1

The top carries 37 spare clusters in B0 against 35 in A0.

Floorplan and layout targets
----------------------------

``check-floorplan-b0`` reads the B0 floorplan and routed DEFs::

    partition            core um  start %  latest %  latest stage
    hje_slice      107.1 x  97.2    52.53     57.10  build/b0/hje_slice/final.def
    hje_shuffle    123.6 x 112.3    52.59     56.79  build/b0/hje_shuffle/final.def

A0 started at 52.55% in both partitions and ended at 57.22% and 56.57%.
The six channels are 8.64 um wide in both steppings, against the 12 um
limit.

``check-layout-b0`` runs flow/check_targets.py on each level with its B0
settings (flow/settings/LEVEL_b0.tcl) and its floorplan, placed and routed
DEFs. It found no fault at any level. Every macro has the orientation and
edge that the settings give, no cell lies within 2 um of a macro, and every
pin is on its edge (317 in the slice, 656 in the shuffle, 672 at the top).
The notch is 58.8 x 123.1 um (25% of the width and 36% of the height), and
no signal wire leaves M2 to M5 in a partition or M2 to M7 at the top.

SLVT share
----------

``check-slvt-b0`` reads the latest netlists, which are the final ones, so
it also stands for ``check-slvt`` on B0.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, B0
     - SLVT, A0
     - SLVT, B0
   * - hje_slice
     - 16494
     - 0.4%
     - 0.6%
   * - hje_shuffle
     - 22672
     - 1.0%
     - 0.4%
   * - hje_top
     - 19195
     - 12.1%
     - 8.0%

Four-state reset and scan shift
-------------------------------

``check-four-state-b0`` runs the four-state bench on the B0 RTL from
build/b0/src and on the three B0 final netlists. In both, the 41 control
outputs are known in every one of the 200 clk cycles after reset.

``check-scan-shift-b0`` shifts a pattern through every chain of the B0
netlists. Every chain delivered its 65 bits after exactly its length.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Lengths, B0
     - Lengths, A0
   * - hje_slice
     - 6
     - 701 (five), 697
     - 701 (five), 696
   * - hje_shuffle
     - 6
     - 721 (five), 719
     - 721 (five), 719
   * - hje_top, own
     - 6
     - 664 (six)
     - 664 (five), 662
   * - hje_top, all
     - 36
     - own six, shuffle on bits 6 to 11, slices on 12 to 35
     - same

Flat timing
-----------

``check-flat-timing-b0`` reads the three B0 final netlists with each
partition instance's SPEF under its path (build/checks/b0/flat_timing).
A0's figures come from ``check-flat-timing`` (build/checks/flat_timing).

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS, A0 (ps)
     - Setup WNS, B0 (ps)
     - Hold WNS, A0 (ps)
     - Hold WNS, B0 (ps)
   * - SS, func
     - +9.3
     - +49.6
     - +14.5
     - +7.5
   * - SS, shift
     - +436.3
     - +409.6
     - +14.5
     - +7.5
   * - FF, func
     - +189.3
     - +207.3
     - +2.6
     - +2.9
   * - FF, shift
     - +641.0
     - +624.5
     - +2.6
     - +2.9

TNS is zero in every case. The worst B0 paths::

    slow func   setup  0.0496  u_regs.match_event$_SDFF_PP0_/QN -> u_regs.match_count[31]$_SDFF_PP0_/D
    slow func   hold   0.0075  u_regs.slice_status_q[0][22]$_DFF_P_/QN -> u_merge.gen_buffer[1].u_buffer.gen_entry[1].data[52]$_DFF_P_/SI
    slow shift  setup  0.4096  rst_n -> u_reset.u_core_sync.stage1$_DFF_P_/D
    fast func   setup  0.2073  scan_in[11] -> u_shuffle/spare_28_14/SI
    fast func   hold   0.0029  u_regs.slice_status_q[0][22]$_DFF_P_/QN -> u_merge.gen_buffer[1].u_buffer.gen_entry[1].data[52]$_DFF_P_/SI

and the worst at a functional flop or port::

    slow func   setup  0.0496  u_regs.match_event$_SDFF_PP0_/QN -> u_regs.match_count[31]$_SDFF_PP0_/D
    slow func   hold   0.0279  reg_wdata[29] -> u_regport.hold_wdata[29]$_DFF_P_/D
    fast func   setup  0.2371  host_in_valid -> u_ingress.remaining[3]$_SDFFE_PP0P_/D
    fast func   hold   0.0083  reg_wdata[29] -> u_regport.hold_wdata[29]$_DFF_P_/D

In A0 the worst func setup path ended at scan_out[11] and the worst
functional one had +15.2 ps on the shuffle's receive path. In B0 the worst
path is functional, +49.6 ps in the top's match counter, and the scan-out
path is no longer the worst. The top's own sign-off gave +48.7 ps setup and
+4.2 ps hold, so the flat hold at FF is 1.3 ps below it.

Memory clocks
-------------

``check-memory-clocks-b0`` (build/checks/memory_clocks/build_b0.txt) against
A0's ``check-memory-clocks`` (build.txt). Offsets are from the mean arrival
of the level's clk flops, and the memories' own timing is an estimate
because their Liberty view serves every corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Flop mean, B0 (ps)
     - Flop spread, B0 (ps)
     - Offsets, A0 (ps)
     - Offsets, B0 (ps)
   * - hje_slice
     - SS
     - 237.1
     - 34.9
     - +9.8 to +15.4
     - +11.9 to +14.4
   * - hje_slice
     - FF
     - 139.3
     - 20.9
     - +7.4 to +8.4
     - +6.3 to +8.8
   * - hje_shuffle
     - SS
     - 256.5
     - 42.0
     - -12.6 to +9.9
     - -21.2 to +13.6
   * - hje_shuffle
     - FF
     - 149.2
     - 21.5
     - -2.6 to +8.1
     - -9.2 to +9.2
   * - hje_top, flat
     - SS
     - 486.5
     - 72.0
     - -9.7 to +17.4
     - -34.8 to +21.0
   * - hje_top, flat
     - FF
     - 293.2
     - 39.9
     - -1.8 to +15.6
     - -16.0 to +13.6

Each B0 memory pin sits one clock gate after a leaf of the register tree.
The slices' memories land where A0's did. The shuffle's spread widens by
about 12 ps, with its earliest pins at queue 0's even bank::

    g_queue[0].u_queue.u_even.u_macro/rclk    clk    235.3    -21.2
    g_queue[0].u_queue.u_even.u_macro/wclk    clk    238.2    -18.3
    g_queue[4].u_queue.u_odd.u_macro/rclk     clk    270.1    +13.6

At the flat top the flop spread falls from 282.9 ps in A0 to 72.0 ps,
because the top's own flops no longer arrive early (478.7 ps at the
earliest, against 224.9 in A0). The offsets against the whole top's mean
therefore move with the partitions' insertion delays. Against the flops of
their own partition instance the shuffle's pins run from -21.2 to +13.6 ps
and the slices' from +11.9 to +14.4 ps at SS, as in the partitions alone.
At FF every pin lies inside its partition's flop spread. At SS one pin
arrives before the earliest flop, in the shuffle alone and at the top::

    g_queue[0].u_queue.u_even.u_macro/rclk    235.3 ps, earliest flop 236.4 ps

In A0 at SS the slices' two banks arrived up to 2.7 ps after the latest
flop and one shuffle pin 0.2 ps before the earliest.

Top grid drop
-------------

``check-grid-drop-b0`` solves the B0 top's grid as drawn in
build/b0/hje_top/final.def, loaded by the B0 partitions' own runs and the
top's power map from build/signoff/hje_top_b0/power/instances.tsv
(build/checks/b0/grid_drop.txt). A0's figures come from
``check-grid-drop`` (build/checks/grid_drop.txt). The worst load is
u_shuffle on both rails in both steppings.

.. list-table::
   :header-rows: 1

   * - Rail
     - Current, A0 (mA)
     - Current, B0 (mA)
     - Top drop, A0
     - Top drop, B0
     - With u_shuffle's own, A0
     - With u_shuffle's own, B0
   * - VDD
     - 325.3
     - 148.7
     - 1.50%
     - 0.74%
     - 2.57%
     - 1.08%
   * - VSS
     - 325.3
     - 148.7
     - 1.68%
     - 0.89%
     - 2.47%
     - 1.20%

The limits are 2% for the top's share and 3% for the sum. The drop falls
with the current, since the grid is A0's and the gated memories draw far
less: u_shuffle's load fell from 191.1 to 58.1 mA and each slice's from
31.8 to 20.9 mA. From report lines::

    VDD: 226 bumps, 290167 nodes, 722612 resistors, 892721 via cuts, 148.7 mA (top cells 4.8 mW)
      u_shuffle       58.09     4.67   0.742     2.09   1.075
    VSS: 210 bumps, 299525 nodes, 745032 resistors, 919229 via cuts, 148.7 mA (top cells 4.8 mW)
      u_shuffle       58.09     5.57   0.885     2.00   1.201

Not run or not covered
----------------------

- The spare report, the layer comparison and the A1 frozen exceptions have
  no B0 variant. They compare a metal-only respin with A0, and B0 changes
  every layer.
- The probe latency has no variant of its own, because ``check-latency``
  already reads the B0 sign-off runs' bench logs (14 cycles, limit 16).
- The B0 variants have no bad cases of their own. Each runs a script whose
  A0 case we ran again after the change (spares, floorplan, SLVT, four-state,
  scan shift, grid drop and the layout targets all failed their bad cases
  as expected).
- The weaknesses listed in scripts/checks/README.rst apply to B0 as well.
  The scan shift runs without cell timing, the four-state run has no
  traffic, and the memories' timing is an estimate.
- Both product manifests still match, so A0 and A1 are unchanged (23 and 26
  files).
