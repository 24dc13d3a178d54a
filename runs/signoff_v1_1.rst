Release run of 921e7c3 (v1.1)
=============================

``make -j4 signoff`` ran in a fresh clone of commit 921e7c3 with an empty
build folder. The clone stood beside the specification's locked limits, so
the lock check of every sign-off run compared them. The run went from 15:54
to 18:44 UTC on 2026-12-24 on the 15-core machine (171 minutes) and ended
with exit 0. It ran, in this order:

- every level of A0 from synthesis to GDS and views (partitions at four
  threads each, side by side; the top at eight), with the top's floorplan
  picture;
- the A1 sources, netlists, functional ECOs, GDS and views;
- the hand-off views of the three steppings;
- B0 at every level from synthesis to GDS and views;
- the six partition sign-off runs, four at a time at four threads (3,158 s);
- the three tops one after another at eight threads: hje_top 1,708 s,
  hje_top_a1 2,264 s (a CI run shared the machine with it) and hje_top_b0
  2,225 s;
- ``make checks`` (518 s), beside which two extra DRC draws of the B0 top
  began (see Not checked).

The builds took the first 15 minutes.

Products
--------

- A0's 23 netlists, layouts and partition views came out as signed off
  (``check-a0-unchanged``, runs/a0_products.sha256), and so did A1's 26
  (``check-a1-unchanged``, runs/a1_products.sha256).
- B0's 23 netlists, layouts and partition views equal the working build's
  byte for byte. Among them are the DEF, GDS, SPEF and netlist of every
  level and the views that B0's working sign-off runs judged. So the B0
  records (b0_layout, b0_tests, b0_checks) hold for this build.
- Their digests were written after this run as runs/b0_products.sha256, and
  ``sha256sum --check`` of that file passes in this run's clone. Later runs
  compare it through ``make check-b0-unchanged``. That check joined ``make
  checks`` after 921e7c3, so this run did not run it.

Verdicts
--------

::

    SIGNOFF PASS hje_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hje_shuffle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN hje_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS hje_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN hje_shuffle_a1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN hje_top_a1 (not signed off): 30 passed; open: ir, levels; not applicable: antenna, rebuilt
    SIGNOFF PASS hje_slice_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hje_shuffle_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hje_top_b0: 31 passed; not applicable: frozen, antenna, rebuilt

Lock
~~~~

The lock check passed in all nine runs. It read::

    PASS  lock         2 of 2 items passed
            files: 0 of 11 locked files are missing or changed
            pending: 0 pending rows are not on the locked list

In the release run of v1.0 it had nothing to compare.

Open items
~~~~~~~~~~

Every open item is a row of signoff/pending whose reason starts with
'tool:'. This run tried each of them again with sign-off 1.6d, and each
read as before.

- hje_top:ir and hje_top_a1:ir: 6.47% on VDD and 4.07% on VSS at u_shuffle.
  The check puts each partition's current on one node of each M5 pin in the
  partition's centre row (run record hje_top_grid).
- hje_shuffle_a1:frozen:layer/M1: 44 re-landed V1 cuts on nets that A1 left
  alone. The check counts them as M1 changes, while the layer comparison
  finds no M1 difference (run record a1_frozen_m1).
- hje_top_a1:levels is open only because hje_shuffle_a1's report says OPEN
  ("listed at the block's level"). Its other partitions pass.

B0 has no open item. Its top passes ir at 1.97% on VDD and 1.24% on VSS,
and its goals check passes throughput (1.819, at least 1.75), die area
(80,204 um2, at most 80,250) and power (104.11 mW, at most 150). Its three
faults are each caught by the bench.

Figures
-------

From each run's report.json in this run's build.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Power at TT (mW)
     - IR drop (%)
     - Wire (um)
     - Cells
     - Host tuples a cycle
     - Mutants, all and control
   * - hje_slice
     - +50.7
     - +8.2
     - 22.26
     - 0.30
     - 122,652
     - 16,687
     - 1.845
     - 100%, 95%
   * - hje_shuffle
     - +29.4
     - +8.6
     - 133.79
     - 0.96
     - 258,406
     - 22,459
     - 1.845
     - 93.3%, 100%
   * - hje_top
     - +12.9
     - +2.4
     - 227.73
     - 6.47 (open)
     - 328,552
     - 18,653
     - 1.845
     - 100%, 100%
   * - hje_slice_a1
     - +51.0
     - +8.2
     - 22.27
     - 0.30
     - 122,846
     - 16,687
     - 1.819
     - 100%, 95%
   * - hje_shuffle_a1
     - +29.4
     - +8.6
     - 133.79
     - 0.96
     - 258,633
     - 22,459
     - 1.819
     - 96.7%, 100%
   * - hje_top_a1
     - +12.4
     - +2.4
     - 227.79
     - 6.47 (open)
     - 328,552
     - 18,653
     - 1.819
     - 100%, 100%
   * - hje_slice_b0
     - +20.8
     - +9.3
     - 14.66
     - 0.17
     - 122,318
     - 16,494
     - 1.819
     - 100%, 95%
   * - hje_shuffle_b0
     - +57.1
     - +8.6
     - 40.66
     - 0.30
     - 272,259
     - 22,672
     - 1.819
     - 100%, 100%
   * - hje_top_b0
     - +48.7
     - +4.2
     - 104.11
     - 1.97
     - 316,089
     - 19,195
     - 1.819
     - 100%, 100%

Probe to result is 14 cycles at every level. Every A0 and A1 figure equals
the v1.0 release run's (run record signoff_v1). Every B0 figure equals the
working build's (run record b0_layout). Sign-off's record check, which
compares the recorded figures in runs/signoff.csv, passed at every level.

Checks
------

``make checks`` passed all 23 of its steps, and each bad case failed as
planted (12 cases). Its main figures:

::

    flat timing A0:  slow func setup 0.0093  u_shuffle/spare_4_14/QN -> scan_out[11]
                     fast func hold  0.0026  (u_merge, gen_entry[2] -> gen_entry[1] data[76] SI)
                     worst functional setup 0.0152  u_shuffle/u_rx.head_data[119] -> u_rx.eos_count[3][2]
    flat timing A1:  slow func setup 0.0142, fast func hold 0.0026, worst functional setup 0.0152
    flat timing B0:  slow func setup 0.0496  u_regs.match_event/QN -> u_regs.match_count[31]/D
                     fast func hold  0.0029  u_regs.slice_status_q[0][22]/QN -> u_merge...data[52]/SI
    grid drop A0:    1.50% on VDD, 1.68% on VSS at u_shuffle (2.57% and 2.47% with its own worst cell)
    grid drop B0:    0.74% on VDD, 0.89% on VSS at u_shuffle (1.08% and 1.20% with its own)
    spares B0:       slice 2.45%, shuffle 2.12%, top 2.89%; farthest flop 14.6, 14.9, 19.1 um
    SLVT B0:         slice 0.6%, shuffle 0.4%, top 8.0%
    A0 unchanged:    23 files; A1 unchanged: 26 files
    memory clocks, layer XOR, spare report, latency, four-state, scan shift,
    floorplan and layout targets: PASS

B0's worst flat setup path is functional, on the register port's match
counter. Its worst functional hold is +8.3 ps at FF, on reg_wdata[29].

Not checked
-----------

- The tops' drc samples 168 of each die's 840 windows of 10 um, and each
  partition's 36 of its 110 or 156. The kit's deck has not run on the whole
  merged GDS.
- Two more draws of the B0 top ran on this build after the run:
  ``signoff run signoff/hje_top_b0.toml --only drc --seed 2`` and
  ``--seed 3``, at four threads each.
  - Both pass, with no judged marker, beside 122,110 and 125,886 markers in
    the 14 rules that stock blocks break too.
  - We placed each window by the centre of its V2 shapes on a 10 um grid.
    By that estimate the three draws cover about 270 distinct windows of
    the 840.
  - That estimate is low, since one draw's 168 windows give only 154 to 160
    places that way.
  - The windows that no draw reached are not checked.
- B0's own benches (b0/tb) count in sign-off's coverage and mutants as
  extra benches, but not at a release. After the run we therefore ran each
  B0 configuration with ``signoff run --release`` on this build, with its
  own --out:
  - hje_slice_b0, hje_shuffle_b0 and hje_top_b0 each end in SIGNOFF PASS
    with the release flag set and nothing left unrun.
  - Those runs judge coverage and mutants on the locked bench alone. Under
    that rule the shuffle's mutants read 29 of 30 and 20 of 20. Its survivor
    is the slot-age mutant at hje_shuffle_rx.sv:459, which only B0's
    test=receive catches (run record b0_tests). The locked bench may not
    change, so that survivor stays at a release.
  - The slice reads 30 of 30 and 19 of 20, with the known survivor at bit 26
    of the probe counter. The top reads 30 of 30 and 20 of 20.
  - Coverage is 100% of lines at every level. Branch coverage is 100% at the
    slice, 99.7% at the shuffle and 99.8% at the top.
- ``make b0-tests`` runs those benches in the simulator with a pass line of
  their own. It was added after 921e7c3, so it is not part of this run. It
  passes in the working build and in CI.
- The A1 top's frozen check still does not judge placement or base layers
  (run record a1_respin).
- The memories have one Liberty view for every corner, so power, IR drop
  and paths through a macro rest on typical-only models.

After the run
-------------

The commits from 921e7c3 to 332cc30 were pulled into the release clone,
and make ran three times on its build:

- ``make a1 views`` wrote the A1 top's new stamps once. It therefore made
  the A1 top's GDS, views and hand-off SDC again.
- A second ``make a1 views b0`` ran no stage.
- ``make check-a0-unchanged check-a1-unchanged check-b0-unchanged`` passed
  on 23, 26 and 23 files, and ``check-b0-unchanged-case`` failed on its
  planted digest as it must.
- ``make b0-tests`` passed 4, 7 and 2 runs. ``b0-tests-case`` failed the
  non-sticky slice's drop_flag run, as it must.

So these commits change no product of the release.

CI
--

``.ci/run`` in a fresh clone of 273f145, which adds ``make b0-tests`` and
its case to CI, with HOME unset: 19 passed, 0 failed, in 29 minutes. It
shared the machine with this run's A0 and A1 top sign-off runs.
