Release run of f258c5d (v1.2)
=============================

``make -j4 signoff`` ran in a fresh clone of commit f258c5d with an empty
build folder. The clone stood beside the specification's locked limits, so
the lock check of every sign-off run compared them. The run went from 03:57
to 07:04 UTC on 2026-12-25 on the 15-core machine (187 minutes) and ended
with exit 0. It ran, in this order:

- every level of A0, A1, B0 and C0 from synthesis to GDS and views, with the
  hand-off views of the four steppings and the floorplan pictures (7
  minutes);
- the eight partition sign-off runs, four at a time at four threads
  (3,059 s);
- the four tops one after another at eight threads: hje_top 1,575 s,
  hje_top_a1 1,962 s, hje_top_b0 1,897 s and hje_top_c0 1,687 s;
- ``make checks`` (657 s).

Beside the tops, the C0 configurations ran again with ``--release`` and one
more DRC draw of the C0 top ran (see Not checked). An earlier release run
of 035a2fb was stopped after its partitions; its record was this file's
first version, and it gave no verdict that this run does not repeat.

Products
--------

Every product of the four steppings came out as signed off:
``sha256sum --check`` of runs/a0_products.sha256 (23 files),
a1_products.sha256 (26), b0_products.sha256 (23) and c0_products.sha256
(23) passes in the clone, and so do ``make check-a0-unchanged``,
``check-a1-unchanged``, ``check-b0-unchanged`` and ``check-c0-unchanged``
in ``make checks``, each beside its failing case. A0, A1 and B0 are byte
for byte those of the release run of v1.1, and C0 is its working build at
3eef57c, whose records (c0_layout) therefore hold for this build.

Verdicts
--------

::

    SIGNOFF PASS hje_shuffle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hje_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hje_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN hje_shuffle_a1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hje_shuffle_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hje_slice_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hje_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hje_shuffle_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN hje_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN hje_top_a1 (not signed off): 30 passed; open: ir, levels; not applicable: antenna, rebuilt
    SIGNOFF PASS hje_top_b0: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS hje_top_c0: 31 passed; not applicable: frozen, antenna, rebuilt

The lock check passed in all twelve runs ("0 of 11 locked files are
missing or changed", "0 pending rows are not on the locked list"). The
record check, which compares the main figures with runs/signoff.csv,
passed at every level that has a record.

Open items
~~~~~~~~~~

Every open verdict rests on a row of signoff/pending whose reason starts
with 'tool:'. This run tried each of them again with sign-off 1.6d, and
each read as before:

- hje_top:ir and hje_top_a1:ir: 6.47% on VDD and 4.07% on VSS at u_shuffle,
  45.3 mV at (110.62, 279.72). The check puts each partition's current on
  one node of each M5 pin in the partition's centre row (run record
  hje_top_grid).
- hje_shuffle_a1:frozen:layer/M1: the re-landed V1 cuts on nets that A1
  left alone, which the check counts as M1 changes, while the layer
  comparison finds no M1 difference (run record a1_frozen_m1).
- hje_top_a1:levels is open only because hje_shuffle_a1's report is.

The other row of signoff/pending, scan_crossings, is no sign-off item: it
records that the tops of A0, A1 and B0 have scan stages between clk and
reg_clk that miss hold in shift. After the run, in this clone,
``make check-scan-crossings-a0`` and ``-a1`` read "24 scan stages between
clocks, 12 of them short of hold" and ``-b0`` "16 scan stages between
clocks, 8 of them short of hold". C0's passes in ``make checks``.

B0 and C0 have no open item. Their goals checks pass: throughput 1.819
host tuples a cycle (at least 1.75) at every level, B0's die area and
power (80,204 um2, 104.11 mW), and C0's own goals (63,251 um2 against at
most 64,000; 103.63 mW against at most B0's 104.1; the partitions' power
at most B0's figures). Each stepping's faults are caught by its benches.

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
     - Mutants, all and control
   * - hje_slice
     - +50.7
     - +8.2
     - 22.26
     - 0.30
     - 122,652
     - 16,687
     - 100%, 95%
   * - hje_shuffle
     - +29.4
     - +8.6
     - 133.79
     - 0.96
     - 258,406
     - 22,459
     - 93.3%, 100%
   * - hje_top
     - +12.9
     - +2.4
     - 227.73
     - 6.47 (open, 'tool:')
     - 328,552
     - 18,653
     - 100%, 100%
   * - hje_slice_a1
     - +51.0
     - +8.2
     - 22.27
     - 0.30
     - 122,846
     - 16,687
     - 100%, 95%
   * - hje_shuffle_a1
     - +29.4
     - +8.6
     - 133.79
     - 0.96
     - 258,633
     - 22,459
     - 96.7%, 100%
   * - hje_top_a1
     - +12.4
     - +2.4
     - 227.79
     - 6.47 (open, 'tool:')
     - 328,552
     - 18,653
     - 100%, 100%
   * - hje_slice_b0
     - +20.8
     - +9.3
     - 14.66
     - 0.17
     - 122,318
     - 16,494
     - 100%, 95%
   * - hje_shuffle_b0
     - +57.1
     - +8.6
     - 40.66
     - 0.30
     - 272,259
     - 22,672
     - 100%, 100%
   * - hje_top_b0
     - +48.7
     - +4.2
     - 104.11
     - 1.97
     - 316,089
     - 19,195
     - 100%, 100%
   * - hje_slice_c0
     - +31.5
     - +8.6
     - 14.65
     - 0.17
     - 114,133
     - 14,132
     - 100%, 95%
   * - hje_shuffle_c0
     - +34.1
     - +9.8
     - 40.66
     - 0.34
     - 263,293
     - 20,686
     - 100%, 100%
   * - hje_top_c0
     - +10.0
     - +6.1
     - 103.63
     - 1.77
     - 301,707
     - 14,753
     - 100%, 100%

Probe to result is 14 cycles at every level, and host throughput 1.845
tuples a cycle in A0 and 1.819 in A1, B0 and C0. Every A0, A1 and B0
figure equals the release run of v1.1's (run record signoff_v1_1), and
every C0 figure the working build's (run record c0_layout).

Checks
------

``make checks`` passed all 35 of its steps, and each bad case failed as
planted (12 cases in project-cases, and the digest, floorplan and scan
crossing cases among the steps). Its main figures:

::

    flat timing A0:  slow func setup 0.0093  u_shuffle/spare_4_14/QN -> scan_out[11]
                     fast func hold  0.0026  (u_merge, gen_entry[2] -> gen_entry[1] data[76] SI)
    flat timing A1:  slow func setup 0.0142, fast func hold 0.0026
    flat timing B0:  slow func setup 0.0496  u_regs.match_event/QN -> u_regs.match_count[31]/D
                     fast func hold  0.0029  u_regs.slice_status_q[0][22]/QN -> u_merge...data[52]/SI
    flat timing C0:  slow func setup 0.0302  fab_tx_ready -> u_shuffle/u_tx.reserved[1]/D
                     fast func hold  0.0052  (u_merge, gen_entry[1] data[39] -> data[40] SI)
    grid drop A0:    u_shuffle 1.50% (2.57% with its own worst cell)
    grid drop B0:    u_shuffle 0.74% (1.08% with its own)
    grid drop C0:    u_shuffle 0.69% (1.07% with its own)
    spares C0:       slice 2.87%, shuffle 2.32%, top 3.35%; farthest flop 12.3, 14.8, 18.7 um
    scan crossings C0: 4 scan stages between clocks, 0 of them short of hold
    scan crossings case (B0): 16 scan stages between clocks, 8 of them short of hold
    A0, A1, B0, C0 unchanged: 23, 26, 23 and 23 files
    scan shift through 36 chains, four-state, memory clocks, layer XOR,
    spare report, latency, floorplan and layout targets of every stepping: PASS

Not checked
-----------

- The tops' drc samples windows of 10 um: 168 of A0's, A1's and B0's 840,
  and 128 of C0's 640. The kit's deck has not run on the whole merged GDS.
  One more draw of the C0 top ran beside the run, ``signoff run
  signoff/hje_top_c0.toml --only drc --seed 2`` at four threads: it passes,
  with no judged marker beside 102,838 markers in the 16 rules that stock
  blocks break too. The windows that neither draw reached are not checked.
- C0's own benches are B0's, which count in sign-off's coverage and mutants
  as extra benches, but not at a release. Each C0 configuration therefore
  ran again with ``signoff run --release`` on this build, with its own
  --out:

  - hje_slice_c0 and hje_shuffle_c0 end in SIGNOFF PASS with the release
    flag set and nothing left unrun. The slice's mutants read 30 of 30 and
    19 of 20, with the known survivor at bit 26 of the probe counter; the
    shuffle's read 29 of 30 and 20 of 20, with the slot-age survivor at
    hje_shuffle_rx.sv:459 that only B0's test=receive catches (run record
    b0_tests). The locked bench may not change, so both survivors stay at a
    release. Coverage is 100% of lines in both, and of branches 100% in the
    slice and 99.7% in the shuffle.
  - hje_top_c0 ends in SIGNOFF PASS with the release flag set and nothing
    left unrun (31 passed; frozen, antenna and rebuilt not applicable).
    Its mutants read 30 of 30 and 20 of 20; coverage is 100% of lines and
    99.8% of branches, the branch left being hje_shuffle_rx.sv:576, as at
    the shuffle.
- The A0, A1 and B0 tops' scan stages between clocks, as above.
- The A1 top's frozen check still does not judge placement or base layers
  (run record a1_respin).
- The memories have one Liberty view for every corner, so power, IR drop
  and paths through a macro rest on typical-only models.

After the run
-------------

The commits after f258c5d up to this record's change only documents, run
records and scripts/hold_buffer_ends.py, a report script that no make rule
runs, so they change no product or sign-off input of the release.
