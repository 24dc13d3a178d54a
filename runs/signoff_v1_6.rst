Release run of release 1.6
==========================

Release 1.6 takes the register port's start mend to every stepping (run
record regport_start_layouts). It ran on 2026-12-26 on the 15-core machine,
whose build had started empty, in a fresh clone of this repository with its
own empty build, beside the specification's locked limits, so every run's
lock check compared them. The partition runs had no ``--record``, since
their products are those of release 1.5 byte for byte, and their record
checks compared every main figure with runs/signoff.csv. The top runs had
``--record``, since the new layouts move their figures, and wrote them to
runs/signoff.csv.

The release is not one ``make signoff`` call. In the order it happened:

- The clone took commit bedc7e3 at 17:38 and built every stepping in 19
  minutes. The eight partition runs started at 17:57, four at a time.
- The working build's checks found faults of the new A2 and B1
  layouts (run record regport_start_layouts). Each mend was pulled into
  the clone, and ``make a2 b1`` there rebuilt the respins alone; every
  product of the clone then equalled the manifests of the commit it had
  pulled. The partitions' products did not change.
- The C0 and B1 tops started at 18:41, after the B0 and C0 partitions'
  verdicts. The B1 run was stopped at 18:46, since it had started before
  its frozen table named the new layout's rewired nets (db6d2fa), and
  started again at 18:46.
- The A2 top started at 19:34 after the A partitions' verdicts, and the B0
  top at 19:45.
- The second B1 run failed the slew limit at SS on the longest new scan
  stages (411.7 ps at spare_7_14/SI against 320 ps) and was stopped at
  19:45. B1 was mended (252629a), rebuilt in the clone equal to the
  manifest, and its run started at 20:06, when the C0 top's had ended.
- The third B1 run, with two entry inverters, passed at 21:18 and read the
  entry stage as its worst hold, +0.1 ps at FF. B1 took four inverters
  (824dbbd), was rebuilt in the clone equal to the manifest, and its fourth
  run started at 21:30.
- The A0 top started at 20:52 and the A1 top at 21:02, as runs ended; at
  most three tops ran at once. The A0 top ended at 21:46 and the A1 top at
  22:07.
- Every product of the clone equals the manifests of the last commit.

Verdicts
--------

::

    SIGNOFF PASS hje_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hje_shuffle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN hje_slice_a1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN hje_shuffle_a1 (not signed off): 27 passed; open: equiv, frozen; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hje_slice_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hje_shuffle_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hje_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hje_shuffle_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN hje_top (not signed off): 27 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN hje_top_a1 (not signed off): 28 passed; open: ir, slack, levels; not applicable: antenna, rebuilt, record
    SIGNOFF OPEN hje_top_a2 (not signed off): 29 passed; open: ir, levels; not applicable: antenna, rebuilt, record
    SIGNOFF OPEN hje_top_b0 (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS hje_top_b1: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS hje_top_c0: 30 passed; not applicable: frozen, antenna, rebuilt, record

With the partition runs of this release (PASS for hje_slice, hje_shuffle,
hje_slice_b0, hje_shuffle_b0, hje_slice_c0 and hje_shuffle_c0; OPEN under
'tool:' rows for hje_slice_a1 and hje_shuffle_a1), B1 and C0 are signed
off at every level.

The 'tool:' rows were tried again: the A1 shuffle's frozen M1 reads 29
re-landed VIA12 cuts and the A1 slice's 2, and the A1 shuffle's
equivalence leaves 210 of 4,348 registers undecided, as before. The top IR
check of A0, A1 and A2 reads 6.46% on VDD and 4.08% on VSS at u_shuffle,
as before; the project's grid analysis of the A0 top reads 1.49% and 1.68%
(make check-grid-drop on this release's runs).

Open items
----------

- A0 and A1, slack: their scan fault in shift, 20 stages at -191.4 ps
  (FF), -233.7 ps (TT) and -309.3 ps (SS); B0 the same fault, 20 stages at
  -240.8, -288.4 and -366.1 ps. A2 and B1 mend it::

      fail hold/shift/FF: -0.19141 ns (at least 0), u_regport.hold_addr[1]$_DFF_P_/QN to u_reset.u_core_sync.stage2$_DFF_P_/SI; 20 of 8950 endpoints miss

- A0, A1 and A2, ir ('tool:'), and A1 and A2, levels (the A1 partitions'
  'tool:' rows).
- B1's flat timing misses one func setup path to scan_out[22] by 8.5 ps
  (signoff/pending, flat_timing_b1); sign-off reads B1's setup at +49.9 ps.

Project checks
--------------

``make -k checks`` of the working build, whose products equal every
manifest, with SIGNOFF_RUNS at the clone's sign-off folder: 93 of 99 passed
at first. The flat timing of A0, A1, B0 and B1 failed, as listed. The probe
latency check found no bench log in the working build, and passed on the
release runs' logs. B1 had been rebuilt with four entry inverters during
the run, so its checks ran again on the final layout, and passed but for
its flat timing; its grid drop, which failed while its fourth sign-off run
had emptied the run folder, passed once that run had ended.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func SS
     - Hold, func FF
     - Power at TT
     - IR drop
     - Top cells
   * - hje_top (A0)
     - +64.3 ps
     - +2.5 ps
     - 228.6 mW
     - 6.46% ('tool:')
     - 21,343
   * - hje_top_a1
     - +64.3 ps
     - +2.5 ps
     - 228.5 mW
     - 6.46% ('tool:')
     - 21,343
   * - hje_top_a2
     - +64.3 ps
     - +2.8 ps
     - 228.5 mW
     - 6.46% ('tool:')
     - 21,343
   * - hje_top_b0
     - +49.9 ps
     - +1.4 ps
     - 105.3 mW
     - 1.97%
     - 20,612
   * - hje_top_b1
     - +49.9 ps
     - +1.4 ps
     - 105.3 mW
     - 1.97%
     - 20,612
   * - hje_top_c0
     - +5.7 ps
     - +8.5 ps
     - 104.1 mW
     - 1.78%
     - 15,969

The partitions' figures equal release 1.5's, and their record checks
compared them: slice +40.6 / +8.7 ps, shuffle +38.8 / +9.2 ps (A0); the A1
partitions +40.3 / +8.7 and +39.1 / +9.1 ps; B0 +25.2 / +7.8 and +51.4 /
+6.6 ps; C0 +21.4 / +9.8 and +37.6 / +10.0 ps. Every top's mutants read
100% and 100%.

Against release 1.5, the A0 top's setup is about the same (+64.5 ps then),
its hold 1.8 ps lower, and it draws 0.4 mW more with 4,042 more cells (run
record regport_start_layouts). B0 and B1 gained 22.9 ps of setup and lost
2.1 ps of hold; the C0 top lost 11.2 ps of setup and gained 2.6 ps of hold.
