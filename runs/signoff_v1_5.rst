Release run of release 1.5
==========================

Release 1.5 takes the layouts of release 1.4 back within their area goals
(run record die_area_layouts) and holds the respins' neighbouring nets. It
ran on 2026-12-26 in the clone of release 1.4 on the 15-core machine, whose
build had started empty for that release, beside the specification's locked
limits, so every run's lock check compared them. Each run had ``--record``,
since the new layouts move the main figures, and wrote them to
runs/signoff.csv.

The release is not one ``make signoff`` call. In the order it happened:

- The clone took commit b4599de and rebuilt every stepping. Every product
  equalled the manifests of that commit, and the runs of hje_slice_c0, the
  A0 top and the B0 top started at 07:41 and 07:47.
- A review of the new floorplan found the B0 top's spares at 1.92%. The B0
  run was stopped, B0 and B1 were built again at 963ece1, equal to its
  manifests, and the B0 top's run started again at 08:02.
- The C0 top's run, started at 08:28 after hje_slice_c0, failed hold by
  2.0 ps and port skew at 145 ps against 47 ps (below). It was stopped at 09:21, and the C0
  top was built again at 1d0dcd3. Its run started again at 09:42.
- At 1559c16 the respins hold their neighbouring nets and A2 takes 26 exit
  gates. A2 and B1 were built again in the clone, equal to the manifests,
  before their runs started. The A1 and B1 tops started at 09:21.
- The A2 top started at 09:58 as the fourth run at once. The machine ran
  out of memory at 11:25, after the A2 run had passed its mutants, and the
  kernel stopped it, as its score set it to be chosen first. It started
  again at 11:29.
- The other seven partition runs were not repeated: their products are
  those of release 1.4 byte for byte, and the tops read their reports from
  that release (run record signoff_v1_4).

Later commits change comments in flow files, documents and
signoff/pending, and ``make`` in the working build gave products equal to
every manifest of the final commit.

Verdicts
--------

::

    SIGNOFF PASS hje_slice_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hje_top (not signed off): 27 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN hje_top_a1 (not signed off): 28 passed; open: ir, slack, levels; not applicable: antenna, rebuilt, record
    SIGNOFF OPEN hje_top_b0 (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS hje_top_b1: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS hje_top_c0: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF OPEN hje_top_a2 (not signed off): 29 passed; open: ir, levels; not applicable: antenna, rebuilt, record

With the partition runs of release 1.4 (PASS for hje_slice, hje_shuffle,
hje_slice_b0, hje_shuffle_b0 and hje_shuffle_c0; OPEN under 'tool:' rows for
hje_slice_a1 and hje_shuffle_a1), B1 and C0 are signed off at every level.

Open items
----------

- A0, A1 and B0, slack: their scan fault in shift, 19 stages at -199.5 ps
  (FF) and -328.7 ps (SS) in A0 and A1, and 13 stages at -249.8 and
  -404.4 ps in B0, which A2 and B1 mend::

      fail hold/shift/FF: -0.24983 ns (at least 0), u_regport.hold_wdata[24]$_DFF_P_/QN to u_regport.acc_wdata[28]$_DFF_P_/SI; 13 of 8950 endpoints miss

- A0 and A1, ir ('tool:'): 6.46% on VDD and 4.08% on VSS at u_shuffle, as
  in earlier releases. The project's grid analysis reads 1.49% and 1.68%
  (make check-grid-drop, on this release's runs).
- A1 and A2, levels: the A1 partitions' 'tool:' rows. A2's shift hold and
  frozen checks pass, so A2 is open on the 'tool:' rows alone (ir as A0). Tried again in this release
  with ``--only frozen`` and ``--only equiv`` in folders of their own, they
  read as before: 29 and 2 re-landed VIA12 cuts, and 210 of 4,348 registers
  undecided.

C0 top, first run
-----------------

::

    fail hold/func/FF: -0.002023 ns (at least 0), u_slice3/match_data[27] to u_merge.gen_buffer[3].u_buffer.gen_entry[2].data[27]$_DFF_P_/D; 3 of 8949 endpoints miss
    fail port_skew/func/SS/clk: 0.14459 ns (at most 0.04715), u_merge.gen_buffer[3].u_buffer.gen_entry[2].data[70]$_DFF_P_/CLK at 0.6367, mean 0.4921; 1 of 417 port registers over

The ECO stage had moved the clock gate of that merge entry, 99 um from its
leaf, to the nearest leaf of the same root, which arrives 123 ps later, and
the hold repair then added 386 buffers behind the late gate. A clock sink
now moves only to a leaf within 20 ps of its own arrival (1d0dcd3). None is
near enough for that gate, so it stays, and the C0 top needs no hold buffer
from the ECO stage. The second run passed both checks.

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
   * - hje_slice_c0
     - +21.4 ps
     - +9.8 ps
     - 14.68 mW
     - 0.18%
     - 100% and 95%
   * - hje_top (A0)
     - +64.5 ps
     - +4.3 ps
     - 228.2 mW
     - 6.46% ('tool:')
     - 100% and 100%
   * - hje_top_a1
     - +64.7 ps
     - +4.3 ps
     - 228.1 mW
     - 6.46% ('tool:')
     - 100% and 100%
   * - hje_top_a2
     - +62.5 ps
     - +4.3 ps
     - 228.1 mW
     - 6.46% ('tool:')
     - 100% and 100%
   * - hje_top_b0
     - +27.0 ps
     - +3.5 ps
     - 105.0 mW
     - 1.97%
     - 100% and 100%
   * - hje_top_b1
     - +27.0 ps
     - +3.5 ps
     - 105.0 mW
     - 1.97%
     - 100% and 100%
   * - hje_top_c0
     - +16.9 ps
     - +5.9 ps
     - 104.1 mW
     - 1.78%
     - 100% and 100%

The dies are 80,204 um2 at the A and B tops and 63,251 um2 at the C0 top,
and the C0 slice is 8,387 um2, within every goal.

Project checks
--------------

``make -k checks`` ran in the working build, whose products equal the
manifests of the final commit, beside the release runs. Its grid-drop checks
read the sign-off runs of the working build, which this release did not
make, and failed for that alone; they were run again on the clone's runs
(``SIGNOFF_RUNS=`` the clone's build/signoff) and pass for A0, A2, B0, B1
and C0. The bad case of the respins' spare report still looked for the figures
of an earlier B1 layout (2.71% of 19,200 instances), so it failed on the
new one; it now holds B1 to a bar between its spares before and after the
ECO and fails as planted. 90 checks passed. Every other check passed but
the flat timing of A0, A1 and B0, which reads their scan fault in shift and
is listed in signoff/pending (flat_timing_a0, flat_timing_a1,
flat_timing_b0). Flat timing of B0 and B1 reads the merge select at +6.1 ps
setup, where the top's own sign-off reads +27.0 ps.

``make ci`` of 040b931, in a fresh clone with HOME unset and at low
priority beside the A2 top's run, passed 22 of 22 steps in 23 min 7 s.

Not checked
-----------

- The kit's whole DRC deck on the merged GDS (sign-off samples windows of
  each top).
- A ``make signoff`` from an empty build in one call, which takes longer
  than a working session.
