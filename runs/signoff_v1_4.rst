Release run of release 1.4
==========================

``make -j4 signoff SIGNOFF_OPTIONS=--record`` ran in a fresh clone of commit
1fdd9a6 with an empty build folder, beside the specification's locked
limits, so the lock check of every sign-off run compared them. It started at
01:01 UTC on 2026-12-26 on the 15-core machine. ``--record`` wrote each
run's main figures to runs/signoff.csv, since the mended RTL and the new
layouts move them, so the record check of each run says that it wrote them
and compared none.

The run did not go through as one make call. In the order it happened:

- Every level of A0, A1, B0, C0, A2 and B1 was built from synthesis to GDS
  and views in 20 minutes, and the eight partition runs started, four at a
  time.
- Commit 8c52b12 (C0's power goals, signoff/hje_*_c0.toml alone) was pulled
  into the clone before any C0 run started.
- hje_shuffle_a1 failed its equivalence check: 210 of 4,348 registers
  undecided (below). make then started no further partition run, and the
  C0 partitions were started by hand in the clone with the same make
  targets.
- Flat timing of the working build found B0's port margins and B1's scan
  exit short (run record port_fault_layouts). Commit 53628b2 fixed both and
  was pulled into the clone, and ``make b0 b1 views`` there rebuilt B0's top
  and B1 before any top run started. Every product of the clone then equalled
  the manifests of 53628b2.
- hje_shuffle_a1 was run again with three times the time-outs (0d73d2f),
  and was undecided again. Its run started while the A1 and A2 tops were
  running, and emptied the report that their power checks read, so both
  tops' power checks ended in an error. Both runs were stopped, and the A1
  shuffle's undecided registers went into signoff/pending under a 'tool:'
  row (967997c). hje_shuffle_a1 was run once more and ended OPEN.
- hje_slice_c0 failed C0's own die-area goal (8,622 against 8,400 um2).
  The miss went into signoff/pending (1fa0e42) and the slice was run again,
  ending OPEN.
- The A0 top failed the specification's die-area goal, 80,793 against
  80,250 um2 (below). The miss went into signoff/pending (d4f7677) after
  the A0, B0 and B1 top runs had started, and those three read it as a
  failure.
- The A1 and A2 tops were started again by hand beside the B0, B1 and C0
  tops. The machine ran out of memory at 05:31, when the kernel stopped one
  of them, and the runs stood still for half an hour; both were then
  stopped. The A1 and A2 tops have no whole run in this release.
- The session ended before the C0 top's run and ``make checks`` of the
  clone had ended, so this record gives the figures of the runs that had
  ended, and the project checks of the working build, whose products are
  the same files.


Verdicts
--------

::

    SIGNOFF PASS hje_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS hje_shuffle: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN hje_slice_a1 (not signed off): 27 passed; open: frozen; not applicable: antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN hje_shuffle_a1 (not signed off): 26 passed; open: equiv, frozen; not applicable: antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS hje_slice_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hje_shuffle_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hje_slice_c0 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hje_shuffle_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL hje_top (not signed off): 26 passed; failed: goals; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL hje_top_b0 (not signed off): 28 passed; failed: goals; open: slack; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF FAIL hje_top_b1 (not signed off): 29 passed; failed: goals; open: frozen; not applicable: antenna, rebuilt, record

The C0 top had passed every check that had ended (lock to gatesim) when
this record was written.

Open and failed items
---------------------

- hje_top, hje_top_b0 and hje_top_b1, goals: die_area_um2 80,793 against
  the specification's 80,250 um2. The ten-entry slice inputs add 168 flops a
  slice, and the floorplan keeps each partition's start at or below 53%, so
  the slice's core grows by one 0.864 um width step (109.728 um wide, start
  53.01%) and the top by 1.728 um. At the old outline the slice would start
  at 53.4%.
- hje_slice_c0, goals: die_area_um2 8,622 against C0's own 8,400 um2, and
  the C0 top at 64,908 um2 against 64,000 (signoff/pending).
- hje_shuffle_a1, equiv ('tool:')::

      error registers: 210 of 4348 registers' next states are undecided: u_rx.check_term[0], u_rx.check_term[10], ...

  The reference is a separate synthesis of the A1 RTL, while the A1 layout
  netlist is the ECO of A0's, so the CRC-32 trees of the receive side's
  check differ in shape, and the check's second SAT effort runs out of time,
  also at three times the time-outs. ``make hje_shuffle-a1-equiv`` proves
  the same netlist equal to the A1 RTL in about a minute and stands in.
- Frozen M1 ('tool:'): 29 re-landed VIA12 cuts of neighbouring nets in the
  A1 shuffle, 2 in the A1 slice and 2 in the B1 top.
- hje_top, ir ('tool:'): 6.47% on VDD and 4.08% on VSS at u_shuffle, as in
  release 1.3.
- hje_top and hje_top_b0, slack: the scan fault in shift, 14 stages at
  -192.0 ps (FF) and -309.6 ps (SS) in A0, and 19 stages at -266.7 and
  -430.8 ps in B0, which A2 and B1 mend.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func SS
     - Hold, func FF
     - Power at TT
     - IR drop
     - Mutants, all and control
   * - hje_slice (A0, A1)
     - +40.6 ps (A1 +40.3)
     - +8.7 ps
     - 22.31 mW
     - 0.32%
     - 100% and 95%
   * - hje_shuffle (A0, A1)
     - +38.8 ps (A1 +39.1)
     - +9.2 ps (A1 +9.1)
     - 134.0 mW
     - 0.86%
     - 96.7% and 100%
   * - hje_slice_b0
     - +25.2 ps
     - +7.8 ps
     - 14.76 mW
     - 0.22%
     - 100% and 95%
   * - hje_shuffle_b0
     - +51.4 ps
     - +6.6 ps
     - 40.93 mW
     - 0.30%
     - 100% and 100%
   * - hje_slice_c0
     - +41.1 ps
     - +5.0 ps
     - 14.69 mW
     - 0.21%
     - 100% and 95%
   * - hje_shuffle_c0
     - +37.6 ps
     - +10.0 ps
     - 40.85 mW
     - 0.25%
     - 100% and 100%
   * - hje_top (A0)
     - +35.6 ps
     - +1.4 ps
     - 228.3 mW
     - 6.47% ('tool:')
     - 100% and 100%
   * - hje_top_b0
     - +29.6 ps
     - +2.1 ps
     - 105.0 mW
     - 1.98%
     - 100% and 100%
   * - hje_top_b1
     - +31.4 ps
     - +1.9 ps
     - 105.0 mW
     - 1.98%
     - 100% and 100%

The bench's host rate reads 1.918 tuples a cycle (1.845 in release 1.3),
since the enqueue stage no longer loses a cycle at a batch that closes and
opens in one beat.

Products
--------

Every product of the clone equals the manifests of 53628b2: A0 23, A1 26,
A2 9, B0 23, B1 9 and C0 23 files (sha256sum against ``runs/*_products.sha256``
in the clone, after its rebuild of B0 and B1).

Project checks and CI
---------------------

``make checks`` of the clone had not run when this was written. In the
working build, on the same products but for the B0 top and B1 before their
fix, it passed every check but the flat timing of A0, A1 and B0 (their scan
fault in shift) and the grid drop (no sign-off run there). The flat timing
of the fixed B0 and B1 was run alone: B0 fails only on its scan fault in
shift, B1 passes. The build rate, the port bench and their cases pass.

``make ci`` of d8b684d in a fresh clone with HOME unset, beside this run's
first builds, passed 21 of 22 steps in 19 min 58 s. The slice's layout
target check failed on its chain bound of 740 against the target of 730,
which 1fdd9a6 fixes. ``make ci`` of 526cf78, in a fresh clone with HOME
unset beside the C0 top's run, passed 22 of 22 steps in 19 min 29 s.

Not checked
-----------

- Whole sign-off runs of the A1 and A2 tops, the end of the C0 top's run,
  and ``make checks`` of the clean build.
- The kit's whole DRC deck on the merged GDS (sign-off samples windows of
  each top).
