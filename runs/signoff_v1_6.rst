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
- The working build's checks found three faults of the new A2 and B1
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

    VERDICTS

With the partition runs of this release (PASS for hje_slice, hje_shuffle,
hje_slice_b0, hje_shuffle_b0, hje_slice_c0 and hje_shuffle_c0; OPEN under
'tool:' rows for hje_slice_a1 and hje_shuffle_a1), SIGNED_LEVELS.

The 'tool:' rows were tried again: the A1 shuffle's frozen M1 reads 29
re-landed VIA12 cuts and the A1 slice's 2, and the A1 shuffle's
equivalence leaves 210 of 4,348 registers undecided, as before. TOP_IR

Figures
-------

FIGURES
