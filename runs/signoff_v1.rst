Release run of 1a7f188 (v1.0)
=============================

``make -j2 signoff`` ran in a fresh clone of commit 1a7f188 with an empty
build folder, in 86 minutes: both partitions from synthesis to GDS and views
(four threads each, side by side), the top (eight threads), the A1 sources,
netlists, functional ECOs, GDS and views of both steppings, the hand-off
views, the four partition sign-off runs side by side at four threads, the
two tops' runs after them at eight, and ``make checks``. A0's netlists,
layouts and partition views came out byte for byte as signed off
(check-a0-unchanged, 23 files), and the A1 DEF, SPEF and GDS files and the
floorplan picture equal those of the working build.

Verdicts
--------

::

    SIGNOFF PASS hje_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hje_shuffle: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hje_slice_a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hje_shuffle_a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN hje_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF OPEN hje_top_a1 (not signed off): 30 passed; open: ir; not applicable: lock, antenna, rebuilt

The clone has no locked limits beside it, so the lock check had nothing to
compare there. In the working tree it passes for every configuration. Each
top is open on ir alone, under its 'tool:' row in signoff/pending (run
record hje_top_grid). The A1 top's faults, levels and frozen checks pass.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Wire (um)
     - Host tuples a cycle
     - Mutants, all and control
   * - hje_slice
     - +50.7
     - +8.2
     - 22.26
     - 122,652
     - 1.845
     - 100%, 95%
   * - hje_shuffle
     - +29.4
     - +8.6
     - 133.79
     - 258,406
     - 1.845
     - 93.3%, 100%
   * - hje_top
     - +12.9
     - +2.4
     - 227.73
     - 328,552
     - 1.845
     - 100%, 100%
   * - hje_slice_a1
     - +51.0
     - +8.2
     - 22.27
     - 122,846
     - 1.819
     - 100%, 95%
   * - hje_shuffle_a1
     - +29.4
     - +8.6
     - 133.79
     - 258,633
     - 1.819
     - 96.7%, 100%
   * - hje_top_a1
     - +12.4
     - +2.4
     - 227.79
     - 328,552
     - 1.819
     - 100%, 100%

Checks
------

Every project check passed (12 steps), each bad case failing as planted::

    flat timing A0:  slow func setup 0.0093  u_shuffle/spare_4_14/QN -> scan_out[11]
                     fast func hold  0.0026  u_merge...gen_entry[2].data[76]/QN -> ...gen_entry[1].data[76]/SI
    flat timing A1:  slow func setup 0.0142  u_shuffle/spare_4_14/QN -> scan_out[11]
                     fast func hold  0.0026  (the same path)
    grid drop: PASS (1.50% on VDD, 1.68% on VSS at the shuffle)
    A0 unchanged: 23 files as signed off
    spare report: PASS
    layer XOR: PASS

The A1 flat setup is 4.9 ps better than A0's on the same path, whose wire
the router moved when it rerouted the arbiter's nets beside it.

Both worst setup paths end at scan_out[11] in the func mode, where the only
limit is the scan budget of half the period and the chain is idle. Flat
timing now also names the worst path that ends at a functional flop or port
(any port but scan_out, any flop pin but SI). We ran ``make
check-flat-timing`` and ``make check-flat-timing-a1`` again on the same
products (the digests of runs/a0_products.sha256 and
runs/a1_products.sha256), and every figure above came out the same::

    corner mode  check  A0 (ns)  A1 (ns)  worst path at a functional flop or port
    slow   func  setup  0.0152   0.0152   u_shuffle/u_rx.head_data[119]/QN -> u_shuffle/u_rx.eos_count[3][2]/D
    slow   func  hold   0.0322   0.0305   host_in_valid -> u_ingress.u_skid.write_ptr/D
    fast   func  setup  0.2049   0.2043   host_in_valid -> u_ingress.remaining[9]/D
    fast   func  hold   0.0083   0.0083   u_slice2/u_match.match_data[54]/QN -> u_merge...gen_entry[2].data[54]/D

The functional setup margin is +15.2 ps in both steppings, on the shuffle's
own receive path, with the same slack as the shuffle's final stage report.
In the shift mode the worst setup path already ends at a functional pin
(rst_n into the core reset synchronizer), and the worst hold path is a scan
path, as it should be. The layer
comparison (runs/layer_xor_v1.txt) finds no difference below V1 at any
level. The spare report (runs/spare_report_v1.txt) lists the 15 spares that
A1 uses.

CI
--

``.ci/run`` in a fresh clone of 765812a, which adds this run's records to
1a7f188, with HOME unset: 15 passed, 0 failed, in 23 minutes 31 seconds
(two sign-off drc runs of the top shared the machine). The A1 bench at the
top is one of its steps.

Not checked
-----------

- The top's drc samples 168 of its 840 windows of 10 um. Two more draws of
  the A0 top (``signoff run signoff/hje_top.toml --only drc --seed 2``, and
  seed 3, on the working build, whose files equal this run's) found no
  violation either, beside 121,669 and 124,005 markers in the 15 rules that
  stock blocks break too. How far the three draws overlap was not counted,
  so at most 504 windows are covered. The kit's deck has not run on the
  whole merged GDS.
- The A1 top's placement and base layers are not judged by its frozen
  check (run record a1_respin). They rest on its layout being a byte copy
  of A0's, and on the layer comparison.
