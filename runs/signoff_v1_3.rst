Release run of bdc71dc (v1.3)
=============================

``make -j4 signoff`` ran in a fresh clone of commit bdc71dc with an empty
build folder, beside the specification's locked limits, so the lock check
of every sign-off run compared them. It ran from 10:35 to 13:52 UTC on
2026-12-25 on the 15-core machine (197 minutes), in this order:

- every level of A0, A1, B0, C0, A2 and B1 from synthesis to GDS and views,
  the hand-off views of the six steppings and the floorplan pictures
  (19 minutes);
- the eight partition sign-off runs, four at a time at four threads
  (3,670 s);
- the six tops, three at a time at five threads (6,196 s, with a peak of
  34.8 GB in use);
- ``make checks`` (1,282 s).

Two earlier starts, of c30b31f and f3d1c3b, stopped in the build: the
hand-off's scan description and then B1's ECO named chain lists that no
rule made in a clean build (f3d1c3b and bdc71dc fixed them). Neither
reached a sign-off run.

The run ended with exit 2, because ``make checks`` failed three of its 55
project checks: the flat timing of A0, A1 and B0, on the scan fault that
sign-off lists for those steppings (below). Every other step passed.

Products
--------

Every product came out byte for byte as signed off: ``make
check-a0-unchanged`` (23 files), ``check-a1-unchanged`` (26),
``check-b0-unchanged`` (23), ``check-c0-unchanged`` (23),
``check-a2-unchanged`` (9) and ``check-b1-unchanged`` (9), each beside its
failing case. A0, A1, B0 and C0 are therefore those of release 1.2, and A2
and B1 those of their working build (run record a2_b1_respin).

Verdicts
--------

::

    SIGNOFF PASS hje_shuffle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hje_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN hje_shuffle_a1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hje_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hje_shuffle_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hje_slice_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hje_shuffle_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hje_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN hje_top (not signed off): 28 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN hje_top_a1 (not signed off): 29 passed; open: ir, slack, levels; not applicable: antenna, rebuilt
    SIGNOFF OPEN hje_top_a2 (not signed off): 29 passed; open: frozen, ir, levels; not applicable: antenna, rebuilt
    SIGNOFF OPEN hje_top_b0 (not signed off): 30 passed; open: slack; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS hje_top_b1: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS hje_top_c0: 31 passed; not applicable: frozen, antenna, rebuilt

The lock check passed in all fourteen runs ("0 of 11 locked files are
missing or changed", "0 pending rows are not on the locked list"). The
record check, which compares the main figures with runs/signoff.csv,
passed in every top ("22 of 22 items passed"). A2 and B1 reuse A1's and
B0's partition runs through their [[macro]] reports.

B1 and C0 are signed off at every level. Every open item rests on a row of
signoff/pending:

- hje_top, hje_top_a1 and hje_top_b0, slack: hold in shift at SS, TT and FF,
  the scan fault of those steppings, which A2, B1 and C0 mend.

  ::

      fail hold/shift/FF: -0.22611 ns (at least 0), u_regport.u_core_half_sync.stage1$_DFF_P_/QN to u_regport.acc_wdata[16]$_DFF_P_/SI; 12 of 8941 endpoints miss, by 2.621 ns in all
      fail hold/shift/FF: -0.2497 ns (at least 0), u_regport.reg_rdata[30]$_SDFF_PP0_/QN to u_regport.acc_wdata[26]$_DFF_P_/SI; 8 of 8943 endpoints miss, by 1.948 ns in all

- hje_top, hje_top_a1 and hje_top_a2, ir ('tool:'): 6.47% on VDD and 4.07%
  on VSS at u_shuffle, 45.3 mV at (110.62, 279.72), with each partition's
  current in one row (run record hje_top_grid).
- hje_shuffle_a1 and hje_top_a2, frozen layer/M1 ('tool:'): V1 cuts that
  the router re-landed on nets that the ECO left alone, 44 in the shuffle
  and 4 in the A2 top, which the check counts as M1 changes while the layer
  comparison finds none (run records a1_frozen_m1 and a2_b1_respin).
- hje_top_a1 and hje_top_a2, levels: open because hje_shuffle_a1 is.

Project checks
--------------

``make checks`` ran check-slvt, the six steppings' digests with their
cases, and the 55 project checks with their cases: 52 passed and 3 failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, A2 / B1 / C0 (setup, hold; slow and fast, func and shift)
     - +8.3 and +2.6 ps / +49.6 and +2.9 ps / +30.2 and +5.2 ps, pass
   * - Flat timing, A0 / A1 / B0
     - fail: shift hold -361.9 / -361.9 / -374.9 ps at SS (-225.8, -225.8,
       -240.2 ps at FF) on the chain 5 stages; func mode +9.3 and +2.6 ps /
       +14.2 and +2.6 ps / +49.6 and +2.9 ps
   * - Shift exception, every top
     - 82 D pins covered and held in scan mode; without the exception 43 of
       them miss hold (worst -215.0 to -253.0 ps); its case fails as planted
   * - Scan shift
     - every level of A0, B0, C0, A2 and B1 (36 chains at each top)
   * - Four-state, spares, floorplan, layout targets, SLVT, memory clocks,
       grid drop, latency
     - pass in every stepping that runs them
   * - Respins
     - spare reports (A2 2.65%, B1 2.71% unused), layer comparisons (no
       difference below V1) and frozen exceptions of A2 and B1 pass, and so
       do A1's

The three failures are listed in signoff/pending as flat_timing_a0,
flat_timing_a1 and flat_timing_b0, added after this run (the commit that
adds this record), since the flat timing check times the shift mode with
the same constraints as sign-off and so reads the same fault.

CI
--

``make ci`` in a fresh clone of 05b406d, with HOME unset, passed 19 of 19
steps in 6 min 35 s, beside the end of this run.

Not checked
-----------

- The kit's whole DRC deck on the merged GDS. Sign-off samples 168 of each
  A and B top's 840 windows, and 128 of C0's 640.
- A frozen check of the A1 top's placement, which sign-off refuses because
  that layout is a byte copy of A0's.
- The C0 configurations were not run again with ``--release`` in this
  release, nor any extra DRC draw. Release 1.2 did both on the same C0
  products.
