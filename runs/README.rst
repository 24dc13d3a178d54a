Runs
====

Every run that reached a stage worth keeping has a row in ``runs.csv``, and
each run that decided something has a short record beside this file. Figures
come from the stage's own report. Slacks and areas of synthesis rest on
wire estimates by fan-out and on the typical-only SRAM views, so they are
estimates.

The table below is written from ``runs.csv`` by ``scripts/runs_table.py``
(``make runs-table``). Edit the CSV and regenerate, never the table.

.. table of runs, written by scripts/runs_table.py

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - hje_top
     - synth
     - -0.0282
     - -0.0471
     - n/a
     - n/a
     - n/a
     - 1233.6
     - 8bfa3d9
   * - hje_shuffle
     - synth
     - -0.0393
     - -0.0953
     - n/a
     - n/a
     - n/a
     - 2672.7
     - 8bfa3d9
   * - hje_slice
     - synth
     - 0.0071
     - 0.0000
     - n/a
     - n/a
     - n/a
     - 1998.4
     - 8bfa3d9
   * - hje_top
     - 3_place
     - -0.0261
     - -0.0261
     - -0.0004
     - n/a
     - n/a
     - 1853.1
     - f132d09
   * - hje_slice
     - 3_place
     - 0.0755
     - 0.0000
     - -0.0046
     - n/a
     - n/a
     - 2472.2
     - d27255b
   * - hje_slice
     - 6_final
     - 0.0182
     - 0.0000
     - 0.0055
     - 0
     - 0
     - 2756.2
     - d27255b
   * - hje_shuffle
     - 3_place
     - 0.0717
     - 0.0000
     - -0.0002
     - n/a
     - n/a
     - 3220.6
     - d27255b
   * - hje_shuffle
     - 6_final
     - 0.0398
     - 0.0000
     - 0.0055
     - 0
     - 0
     - 3523.2
     - d27255b
   * - hje_shuffle
     - 5_route
     - -0.0230
     - -0.0230
     - 0.0065
     - 0
     - 0
     - 3505.1
     - 8bfa3d9
   * - hje_top
     - 3_place
     - 0.0205
     - 0.0000
     - -0.0002
     - n/a
     - n/a
     - 1926.3
     - 478fc42
   * - hje_top
     - 6_final
     - 0.0345
     - 0.0000
     - 0.0030
     - 0
     - 0
     - 2230.1
     - 478fc42
   * - hje_top
     - 3_place
     - -0.0512
     - -0.0589
     - -0.0002
     - n/a
     - n/a
     - 1760.2
     - c365eb4
   * - hje_top
     - 6_final
     - 0.0252
     - 0.0000
     - 0.0026
     - 0
     - 0
     - 2136.6
     - c365eb4
   * - hje_slice
     - 3_place
     - 0.0794
     - 0.0000
     - -0.0046
     - n/a
     - n/a
     - 2481.4
     - 0c762d9
   * - hje_slice
     - 6_final
     - 0.0450
     - 0.0000
     - 0.0083
     - 0
     - 0
     - 2823.9
     - 0c762d9
   * - hje_shuffle
     - 3_place
     - 0.0540
     - 0.0000
     - -0.0007
     - n/a
     - n/a
     - 3210.6
     - 0c762d9
   * - hje_shuffle
     - 6_final
     - 0.0152
     - 0.0000
     - 0.0093
     - 0
     - 0
     - 3564.1
     - 0c762d9
   * - hje_top
     - 3_place
     - 0.0421
     - 0.0000
     - -0.0003
     - n/a
     - n/a
     - 2414.7
     - 3684538
   * - hje_top
     - 6_final
     - 0.0120
     - 0.0000
     - 0.0036
     - 0
     - 0
     - 2977.1
     - 3684538
   * - hje_top
     - 6_final
     - 0.0120
     - 0.0000
     - 0.0036
     - 0
     - 0
     - 2977.1
     - 252573f
   * - hje_top
     - 3_place
     - 0.0114
     - 0.0000
     - -0.0001
     - n/a
     - n/a
     - 2239.4
     - 9d96d4b
   * - hje_top
     - 6_final
     - 0.0374
     - 0.0000
     - 0.0023
     - 0
     - 0
     - 2932.3
     - 9d96d4b
   * - hje_top
     - 3_place
     - 0.0075
     - 0.0000
     - -0.0000
     - n/a
     - n/a
     - 2241.9
     - d0afb18
   * - hje_top
     - 6_final
     - -0.0006
     - -0.0006
     - 0.0010
     - 0
     - 0
     - 3041.2
     - d0afb18
   * - hje_slice
     - 6_final
     - 0.0495
     - 0.0000
     - 0.0083
     - 0
     - 0
     - 2823.9
     - 5dd44a7
   * - hje_shuffle
     - 6_final
     - 0.0152
     - 0.0000
     - 0.0093
     - 0
     - 0
     - 3564.1
     - 5dd44a7
   * - hje_top
     - 5_2_eco
     - 0.0187
     - 0.0000
     - 0.0021
     - 0
     - 0
     - 3041.9
     - 2561fd7
   * - hje_top
     - 6_final
     - 0.0187
     - 0.0000
     - 0.0024
     - 0
     - 0
     - 3041.9
     - 2561fd7
   * - hje_top
     - 3_place
     - 0.0278
     - 0.0000
     - -0.0002
     - n/a
     - n/a
     - 2242.6
     - b51c04d
   * - hje_top
     - 5_route
     - -0.0088
     - -0.0088
     - -0.0044
     - 0
     - 0
     - 3060.5
     - b51c04d
   * - hje_top
     - 5_2_eco
     - 0.0145
     - 0.0000
     - 0.0026
     - 0
     - 0
     - 3061.8
     - b51c04d
   * - hje_top
     - 6_final
     - 0.0148
     - 0.0000
     - 0.0026
     - 0
     - 0
     - 3061.8
     - b51c04d
   * - hje_slice_a1
     - functional_eco
     - 0.0495
     - 0.0000
     - 0.0083
     - n/a
     - 0
     - 2823.9
     - 19238d4
   * - hje_shuffle_a1
     - functional_eco
     - 0.0152
     - 0.0000
     - 0.0093
     - n/a
     - 0
     - 3564.1
     - 19238d4
   * - hje_top_b0
     - 6_final
     - 0.0493
     - 0.0000
     - 0.0029
     - 0
     - 0
     - 2993.1
     - bc578c8
   * - hje_slice_b0
     - 6_final
     - 0.0202
     - 0.0000
     - 0.0095
     - 0
     - 0
     - 2811.7
     - 3cec87f
   * - hje_shuffle_b0
     - 6_final
     - 0.0516
     - 0.0000
     - 0.0083
     - 0
     - 0
     - 3594.4
     - 3cec87f
   * - hje_slice_c0
     - 6_final
     - 0.0304
     - 0.0000
     - 0.0090
     - 0
     - 0
     - 2618.5
     - 7c2ab55
   * - hje_shuffle_c0
     - 6_final
     - 0.0295
     - 0.0000
     - 0.0102
     - 0
     - 0
     - 3454.6
     - 7c2ab55
   * - hje_top_c0
     - 6_final
     - 0.0291
     - 0.0000
     - 0.0036
     - 0
     - 0
     - 2514.5
     - 5d553f8
   * - hje_top_c0
     - 6_final
     - 0.0099
     - 0.0000
     - 0.0052
     - 0
     - 0
     - 2517.0
     - f258c5d
   * - hje_top_a2
     - functional_eco
     - 0.0143
     - 0.0000
     - 0.0026
     - n/a
     - 0
     - 3061.8
     - de5b6ee
   * - hje_top_b1
     - functional_eco
     - 0.0493
     - 0.0000
     - 0.0029
     - n/a
     - 0
     - 2993.1
     - de5b6ee
   * - hje_slice
     - 5_route
     - 0.0434
     - 0.0000
     - 0.0100
     - 0
     - 0
     - 2930.0
     - 802f073
   * - hje_slice
     - 6_final
     - 0.0399
     - 0.0000
     - 0.0087
     - 0
     - 0
     - 2930.0
     - 802f073
   * - hje_shuffle
     - 5_route
     - 0.0097
     - 0.0000
     - 0.0101
     - 0
     - 5
     - 3644.4
     - 802f073
   * - hje_shuffle
     - 6_final
     - 0.0203
     - 0.0000
     - 0.0094
     - 0
     - 0
     - 3644.4
     - 802f073
   * - hje_top
     - 5_route
     - 0.0332
     - 0.0000
     - -0.0058
     - 0
     - 0
     - 3010.9
     - 802f073
   * - hje_top
     - 6_final
     - 0.0362
     - 0.0000
     - 0.0022
     - 0
     - 0
     - 3011.4
     - 802f073
   * - hje_slice_b0
     - 5_route
     - 0.0212
     - 0.0000
     - 0.0098
     - 0
     - 0
     - 2956.0
     - 802f073
   * - hje_slice_b0
     - 6_final
     - 0.0233
     - 0.0000
     - 0.0082
     - 0
     - 0
     - 2956.0
     - 802f073
   * - hje_shuffle_b0
     - 5_route
     - 0.0341
     - 0.0000
     - 0.0080
     - 0
     - 6
     - 3643.2
     - 802f073
   * - hje_shuffle_b0
     - 6_final
     - 0.0395
     - 0.0000
     - 0.0068
     - 0
     - 0
     - 3643.2
     - 802f073
   * - hje_slice_c0
     - 5_route
     - 0.0253
     - 0.0000
     - 0.0086
     - 0
     - 0
     - 2752.8
     - 802f073
   * - hje_slice_c0
     - 6_final
     - 0.0337
     - 0.0000
     - 0.0060
     - 0
     - 0
     - 2752.8
     - 802f073
   * - hje_shuffle_c0
     - 5_route
     - 0.0085
     - 0.0000
     - 0.0088
     - 0
     - 0
     - 3504.8
     - 802f073
   * - hje_shuffle_c0
     - 6_final
     - 0.0186
     - 0.0000
     - 0.0099
     - 0
     - 0
     - 3504.8
     - 802f073
   * - hje_top_c0
     - 5_route
     - -0.0295
     - -0.0295
     - 0.0054
     - 0
     - 0
     - 2480.0
     - 802f073
   * - hje_top_c0
     - 6_final
     - 0.0213
     - 0.0000
     - 0.0064
     - 0
     - 0
     - 2480.0
     - 802f073
   * - hje_shuffle_a1
     - functional_eco
     - 0.0203
     - 0.0000
     - 0.0093
     - n/a
     - 0
     - 3644.4
     - 802f073
   * - hje_slice_a1
     - functional_eco
     - 0.0400
     - 0.0000
     - 0.0087
     - n/a
     - 0
     - 2930.0
     - 802f073
   * - hje_top_a2
     - functional_eco
     - 0.0362
     - 0.0000
     - 0.0022
     - n/a
     - 0
     - 3011.4
     - 802f073
   * - hje_top_b0
     - 5_route
     - 0.0417
     - 0.0000
     - -0.0016
     - 0
     - 0
     - 3004.5
     - 53628b2
   * - hje_top_b0
     - 6_final
     - 0.0264
     - 0.0000
     - 0.0006
     - 0
     - 0
     - 3016.9
     - 53628b2
   * - hje_top_b1
     - functional_eco
     - 0.0264
     - 0.0000
     - 0.0004
     - n/a
     - 0
     - 3016.9
     - 53628b2
   * - hje_top_b0
     - 5_route
     - -0.1592
     - -2.5794
     - -0.0064
     - 0
     - 0
     - 3102.5
     - b4599de without the second setup repair
   * - hje_top_b0
     - 6_final
     - -0.0887
     - -1.4108
     - 0.0023
     - 0
     - 0
     - 3103.1
     - b4599de without the second setup repair
   * - hje_top
     - 5_route
     - 0.0397
     - 0.0000
     - 0.0024
     - 0
     - 0
     - 2844.9
     - b4599de
   * - hje_top
     - 6_final
     - 0.0638
     - 0.0000
     - 0.0044
     - 0
     - 0
     - 2844.9
     - b4599de
   * - hje_top_b0
     - 5_route
     - 0.0216
     - 0.0000
     - 0.0008
     - 0
     - 0
     - 3135.2
     - b4599de
   * - hje_top_b0
     - 6_final
     - 0.0435
     - 0.0000
     - 0.0020
     - 0
     - 0
     - 3135.8
     - b4599de
   * - hje_slice_c0
     - 5_route
     - 0.0229
     - 0.0000
     - 0.0096
     - 0
     - 0
     - 2753.8
     - b4599de
   * - hje_slice_c0
     - 6_final
     - 0.0185
     - 0.0000
     - 0.0102
     - 0
     - 0
     - 2753.8
     - b4599de
   * - hje_top_c0
     - 5_route
     - 0.0239
     - 0.0000
     - 0.0053
     - 0
     - 0
     - 2467.7
     - b4599de
   * - hje_top_c0
     - 6_final
     - 0.0086
     - 0.0000
     - 0.0022
     - 0
     - 0
     - 2495.9
     - b4599de
   * - hje_top_a2
     - functional_eco
     - 0.0638
     - 0.0000
     - 0.0044
     - n/a
     - 0
     - 2844.9
     - b4599de
   * - hje_top_b1
     - functional_eco
     - 0.0435
     - 0.0000
     - 0.0020
     - n/a
     - 0
     - 3135.8
     - b4599de
   * - hje_top
     - 5_route
     - 0.0391
     - 0.0000
     - -0.0177
     - 0
     - 0
     - 3227.5
     - 824dbbd
   * - hje_top
     - 6_final
     - 0.0526
     - 0.0000
     - 0.0023
     - 0
     - 0
     - 3227.7
     - 824dbbd
   * - hje_top_b0
     - 5_route
     - 0.0192
     - 0.0000
     - -0.0034
     - 0
     - 0
     - 3093.5
     - 824dbbd
   * - hje_top_b0
     - 6_final
     - 0.0112
     - 0.0000
     - 0.0021
     - 0
     - 0
     - 3108.2
     - 824dbbd
   * - hje_top_c0
     - 5_route
     - -0.0301
     - -0.0301
     - 0.0079
     - 0
     - 0
     - 2616.6
     - 824dbbd
   * - hje_top_c0
     - 6_final
     - 0.0057
     - 0.0000
     - 0.0090
     - 0
     - 0
     - 2616.6
     - 824dbbd
   * - hje_top_a2
     - functional_eco
     - 0.0526
     - 0.0000
     - 0.0023
     - n/a
     - 0
     - 3227.7
     - 824dbbd
   * - hje_top_b1
     - functional_eco
     - 0.0112
     - 0.0000
     - 0.0021
     - n/a
     - 0
     - 3108.2
     - 824dbbd

.. end of the table of runs

Columns
-------

- WNS and TNS are setup slack in ns at the slow corner, hold is the worst
  hold slack, and n/a marks a figure that the stage does not give.
- Overflow is the global router's, and DRC the detailed router's count.
- Area is standard-cell area in um2, without the SRAMs.
- Commit is the one whose sources made the run.

Records
-------

- ``synth_first.rst``: first synthesis of every level, cell counts against
  the plan's estimates.
- ``hje_partitions_place.rst``: partition floorplans and placement.
- ``hje_partitions_signoff.rst``: whole sign-off runs of both partitions.
- ``hje_shuffle_congestion.rst``: the shuffle's routing congestion, its cause
  and fix.
- ``hje_top_place.rst``: top floorplan and placement on the partitions'
  early views.
- ``hje_top_route.rst``: top layout to GDS on the partitions' views.
- ``ci_mutants.rst``: CI in a fresh clone before and after mutants joined it,
  with its run time.
- ``bench_top.rst``: the top testbench from its first pass to mutants and
  coverage.
- ``signoff_clean.rst``: ``make signoff`` from a clean clone, each level's
  verdict and what was left unrun.
- ``signoff_final.rst``: whole sign-off runs of 795240a, the top failing drc
  on V7 enclosures.
- ``hje_top_eco.rst``: the top grid's via enclosures, the ECO stage on the
  routed top, and the whole sign-off runs that followed.
- ``hje_top_grid.rst``: the top's supply grid, the project's own drop
  analysis of it, and how the sign-off drop check loads a partition.
- ``signoff_release.rst``: the release run of 76b0011 from a fresh clone,
  every level's verdict, flat timing, the grid drop and CI.
- ``a1_respin.rst``: the A1 functional ECOs on the A0 databases, their
  equivalence proofs, the first A1 sign-off runs and what failed in them,
  the layer comparison and the spares that A1 used.
- ``signoff_v1.rst``: the release run of 1a7f188 (v1.0) from a fresh clone,
  both steppings' verdicts at every level and the project checks.
- ``b0_layout.rst``: B0 laid out at every level, its pins held at A0's
  places, the memory clock gates on the register tree, and its sign-off
  figures against A0's; ``hje_top_b0-floorplan.png`` is the routed B0 top.
- ``layer_xor_v1.txt`` and ``spare_report_v1.txt``: the layer comparison
  and the spare report written by that run.
- ``a0_products.sha256``: digests of A0's netlists, layouts and views as
  signed off, read by ``make check-a0-unchanged``.
- ``a1_products.sha256``: the same for A1's 26 files, read by ``make
  check-a1-unchanged``.
- ``b0_products.sha256``: digests of B0's 23 netlists, layouts and views as
  signed off in the release run of v1.1, read by ``make check-b0-unchanged``.
- ``signoff_v1_1.rst``: the release run of 921e7c3 (v1.1) from a fresh clone
  beside the locked limits: all three steppings' verdicts at every level,
  the lock compared in every run, the project checks and what was not
  checked.
- ``c0_layout.rst``: C0 laid out at every level in its smaller outline,
  the hold buffers before and after the leaf order of the scan chains, the
  router's crosstalk cures at the top, the top's scan lockup latches, the top's supply drop and its fix,
  the port registers' clock arrivals, and the sign-off figures against
  B0's; ``hje_top_c0-floorplan.png`` is the routed C0 top
  (``make build/c0/hje_top/floorplan.png``) and
  ``hje_top_c0-congestion.png`` its signal wire per 2 um bin against the
  M2 to M7 tracks there (``make build/c0/hje_top/congestion.png``, red at
  40%).
- ``c0_products.sha256``: digests of C0's 23 netlists, layouts and views as
  signed off, read by ``make check-c0-unchanged``.
- ``signoff_v1_2.rst``: the release run of f258c5d (v1.2) from a fresh
  clone beside the locked limits: all four steppings built byte for byte as
  signed off, the twelve verdicts with the lock compared in each, the C0
  configurations with ``--release``, the project checks and what was not
  checked.
- ``c0_findings.rst``: the C0 top's hold buffers at the partition outputs
  and output ports taken apart at the fast corner (launch and capture clock
  arrivals, delay without the buffers, requirement), what a later stepping
  would move to remove them, and the setup that the lockup latches cost,
  path by path, against the top built without them.
- ``a2_b1_respin.rst``: the respins A2 and B1, metal-only ECOs of the A1
  and B0 tops that restitch scan chain 5: every stage between the clocks
  with its shift hold before and after, the chains, the nets and layers
  changed, func and shift timing, and the register port's corner before and
  after (``hje_top_a2-eco-start.png``, ``hje_top_a2-eco.png`` and the B1
  pair).
- ``a2_products.sha256`` and ``b1_products.sha256``: digests of each
  respin's netlist, layout, parasitics, chain list and views, read by
  ``make check-a2-unchanged`` and ``check-b1-unchanged``.
- ``signoff_v1_3.rst``: the release run of bdc71dc (v1.3) from a fresh
  clone beside the locked limits: all six steppings built byte for byte as
  signed off, the fourteen verdicts with the lock compared in each, the
  project checks (52 of 55, the flat timing of A0, A1 and B0 failing on
  their scan fault) and what was not checked.
