Partition sign-off runs
=======================

Both partitions were taken from synthesis to GDS and hand-off views with
the flow of commit 0c762d9 and then signed off with ``signoff run``, each
in a whole run of its own. Between layouts we ran
``signoff run signoff/LEVEL.toml --only slack,electrical`` and the layout
groups into folders of their own under ``build/so``.

Flow figures
------------

Figures of each stage, from ``build/LEVEL/reports/STAGE.metrics``. Setup is
at SS in the functional mode, hold at FF with scan_en free. Clocks are
ideal up to placement and propagated from the clock tree on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice WNS / hold (ps)
     - Slice cells
     - Shuffle WNS / hold (ps)
     - Shuffle cells
   * - 2_floorplan
     - +86.4 / -19.2
     - 12,951
     - +99.3 / -17.7
     - 17,570
   * - 3_place
     - +79.4 / -4.6
     - 14,113
     - +54.0 / -0.7
     - 19,404
   * - 4_cts
     - +46.2 / +9.3
     - 17,339
     - +26.7 / +10.0
     - 22,712
   * - 5_1_grt
     - +40.4 / +9.8
     - 17,901
     - +9.3 / +9.6
     - 23,235
   * - 6_final (extracted)
     - +45.0 / +8.3
     - 17,901
     - +15.2 / +9.3
     - 23,235

TNS is zero at every stage of both. Neither global route overflowed an
edge. The slice ended with no gcell edge over the adjusted capacity and the
shuffle with 6 (see ``hje_shuffle_congestion.rst``). Detailed routing left
0 violations on both, and ``check_antennas`` found none (the kit has no
antenna rules). Cell area went from 2,481 to 2,824 um2 in the slice and
from 3,211 to 3,564 um2 in the shuffle between placement and the end,
mostly in the clock tree and the hold buffers of the 10 ps margin.

The shuffle's worst path after routing is the receive side's end-of-stream
count, from ``u_rx.head_data[119]`` through 21 cells to
``u_rx.eos_count[3][2]``, with 33 ps of clock skew against it::

    242.87  242.87   clock network delay (propagated)
           1105.86   data arrival time
             15.17   slack (MET)

No stage left a violation, so no ECO stage was run on either routed
database.

Slice
-----

The whole run of the slice (``build/so/slice_full2``, with ``--record``)
passed 26 checks and failed one::

    PASS  slack        36 of 36 items passed, 324 s
    PASS  clocks       10 of 10 items passed, 567 s
    PASS  routing      5 of 5 items passed, 869 s
    PASS  ir           2 of 2 items passed, 1128 s
    FAIL  gatesim      0 of 20 items passed, 1157 s
    PASS  drc          3 of 3 items passed, 1160 s
    SIGNOFF FAIL hje_slice (not signed off): 26 passed; failed: gatesim

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +50.7 ps
   * - Hold slack, func and shift, FF
     - +8.2 ps
   * - Setup slack, shift, SS
     - +2.77 ns
   * - Clock latency, skew, port skew
     - 219 ps, 29 ps, 17 ps
   * - Clock slew at a register (TT)
     - 51.8 ps (limit 60)
   * - Placed cells, cell area
     - 16,687, 2,788 um2
   * - Utilization (cells, taps, macros over the core)
     - 57.6%
   * - Power on the workload (TT)
     - 22.3 mW, of which 19.0 mW in the memories
   * - Static IR drop
     - 0.30% (limit 1%)
   * - DRC, router markers
     - 0, 0 (13,078 markers in rules that stock blocks break)

The gatesim failure is every test from the random start seed1, on the
synthesized netlist as well as the final one (``BENCH ERROR: engine header
f15977050fc76b36cbaeca38ad154759 has a bad CRC-16`` at 1000 ns). The same
check passed 20 of 20 on the layout of 05:39 with the RTL and testbench of
then, so we take it for a reset fault of the present RTL, not of the
layout, and passed it on to the testbench's owners.

Shuffle
-------

The whole run of the shuffle (``build/so/shuffle_full1``, with
``--record``) passed 26 checks and failed one::

    PASS  slack        36 of 36 items passed, 545 s
    PASS  routing      5 of 5 items passed, 672 s
    FAIL  bench        5 of 13 items passed, 788 s
    PASS  ir           2 of 2 items passed, 895 s
    PASS  gatesim      20 of 20 items passed, 930 s
    PASS  drc          3 of 3 items passed, 987 s
    SIGNOFF FAIL hje_shuffle (not signed off): 26 passed; failed: bench

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +29.4 ps
   * - Hold slack, func and shift, FF
     - +8.6 ps
   * - Setup slack, shift, SS
     - +2.76 ns
   * - Clock latency, skew, port skew
     - 234 ps, 26 ps, 10 ps
   * - Clock slew at a register (TT)
     - 28.8 ps (limit 60)
   * - Placed cells, cell area
     - 22,459, 3,541 um2
   * - Power on the workload (TT)
     - 133.8 mW, of which 125.2 mW in the memories
   * - Static IR drop
     - 0.96% on VDD, 0.71% on VSS (limit 1%)
   * - DRC, router markers
     - 0, 0 (10,766 markers in rules that stock blocks break)

The bench failures are runs of the testbench on the RTL (``transmit idles
while a destination holds a batch to send and a credit`` in the workload
run, and wrong STATE reads in seven others). They do not involve the
layout, and the final netlist passed gatesim in the same run.

The shuffle's IR drop is the weak figure. Its worst point is on
``g_queue[2].u_queue.u_odd.u_macro`` (6.75 mV at 38.254, 15.024 um), and
almost all of the current is the memories': sign-off adds the
specification's 1 and 2 mW a memory to what their Liberty files state,
which is 125 mW for the eighteen. The margin to the limit is 0.04 points.
A denser M5 grid over the memory rows would be the fix if that figure
grows.

An earlier whole run of both partitions, started from another session on
a working tree that was being rebuilt, reported 35 ``M4 may not bend``
and 2 M4 spacing markers on the shuffle at about (80.25, 83.30) um. The
layout of 0c762d9 passed DRC in four runs with different window seeds
(the default and ``--seed`` 1 to 3, 36 of 156 windows each), which did not
show them again. Whether those windows covered the two places is not known. A run of the kit's deck over the whole shuffle was tried
and stopped: its device rules had not finished after an hour.

Sign-off reads the shuffle's core from its rows, which exist only in the
band between the macro rows, so ``core_area_um2`` reads 6,405 um2 and
``utilisation_pct`` 122.9. The placement check passes. The floorplan's own
figure, cells and macros over the core box, is 52.5%.

Release run
-----------

The release run, from a clean clone of commit 6fe560c, rebuilt both
partitions with the same stage figures as above to the last digit (its log
shows, for the shuffle, ``STAGE 6_final: setup_wns_ns 0.0152 ... cells
23235``). With the RTL and testbench frozen there, both partitions passed
26 checks, bench and gatesim included, and each failed only the comparison
with the recorded figures::

    FAIL  record       20 of 21 items passed, 0 s
            fail bench_flush_cycles: 183, recorded as 240 (within 4.8)
    SIGNOFF FAIL hje_slice (not signed off): 26 passed; failed: record

    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): ...
    SIGNOFF FAIL hje_shuffle (not signed off): 26 passed; failed: record

Our whole runs had recorded the slice's figures from the testbench before
its freeze, and the shuffle's while its testbench failed, which left four
bench figures out. The slice's row was renewed after the clone was taken,
and the shuffle's bench figures were recorded again with
``--only bench --record`` on the frozen testbench.

Open checks
-----------

The DRC deck runs on 36 windows of 10 um in a run, of 110 on the slice and
156 on the shuffle. The slice was also run with ``--seed 1`` (pass). Its run
with seed 2 was stopped unfinished, to keep the machine free for the release
run, and seed 3 was not run.

Power and IR drop rest on the memories' stated power, so they are estimates,
as is every path through a memory, whose timing views are typical only.
