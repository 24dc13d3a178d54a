Release run of 035a2fb, stopped after the partitions
====================================================

``make -j4 signoff`` ran in a fresh clone of commit 035a2fb with an empty
build folder, beside the specification's locked limits, from 00:36 UTC on
2026-12-25. It was stopped by hand once the eight partition runs had ended
(01:35), because the four tops one after another would not have ended
within the session. The C0 top's whole sign-off run and ``make checks``
then ran in the same clone. The sign-off runs of the A0, A1 and B0 tops
were not repeated. This is therefore not the release run of 1.2: no tag
was made, and a complete ``make signoff`` is still to be run.

What ran, in order:

- every level of A0, A1, B0 and C0 from synthesis to GDS and views, with the
  hand-off views of the four steppings and the floorplan pictures (10
  minutes);
- the eight partition sign-off runs, four at a time at four threads
  (3,225 s);
- the first seconds of the A0 top's run, which was stopped;
- the C0 top's run at eight threads;
- ``make checks``.

Products
--------

Every product of the four steppings came out byte for byte as in the
working build: ``sha256sum --check`` of runs/a0_products.sha256 (23 files),
a1_products.sha256 (26), b0_products.sha256 (23) and c0_products.sha256
(23) passes in the clone.

Verdicts
--------

The lock check passed in every run that ended::

    SIGNOFF PASS hje_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hje_shuffle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hje_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN hje_shuffle_a1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hje_slice_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hje_shuffle_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hje_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hje_shuffle_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hje_top_c0: 31 passed; not applicable: frozen, antenna, rebuilt

The C0 top's figures equal those of its working-build run, which the record
check compares with runs/signoff.csv::

    figures: ... die_area_um2=63251 core_area_um2=62275 cell_area_um2=2476.4 wire_length_um=2.9811e+05
    power_mw=103.68 period_ns=0.943 setup_slack_ns=0.02491 hold_slack_ns=0.00219 ...

Every verdict agrees with the working
build's, so the C0 figures of the README and run record c0_layout
hold for a clean checkout.

Project checks
--------------

``make checks`` in the clone ran 33 steps: 31 passed and 2 failed. The two
that failed are the grid drop of A0 and of B0, which read their top's
sign-off power map and stopped at its absence::

    GRID-DROP FAIL no file build/signoff/hje_top/power/instances.tsv

because those tops' runs were stopped. Every other step passed, among them
the digests of all four steppings, flat timing of A0, A1, B0 and C0, the
C0 variants (spares, floorplan at C0's own start and its case, SLVT,
layout targets, four-state, scan shift through all 36 chains, memory
clocks, and the grid drop at 0.69% on VDD), the layer comparison and the
project's bad cases (12 of 12).

Not run or not checked
----------------------

- The sign-off runs of the A0, A1 and B0 tops, and so the grid drop of A0
  and B0. Their products equal those of the release run of v1.1 byte for
  byte, whose verdicts stand (run record signoff_v1_1).
- ``make check-scan-crossings-c0`` and ``check-scan-crossings-b0``, which
  joined the project after 035a2fb and fail on the design
  (signoff/pending, scan_crossings).
- The kit's DRC deck on the whole merged GDS. The C0 top's run sampled 128
  of its 640 windows.
