Sign-off from a clean clone
===========================

We ran ``make signoff`` in a fresh clone with an empty HOME and a plain
build folder, to see that every level builds from the repository alone and
what the sign-off command says of each. The layout of all three levels was
first built at 0e6669f in 216 s. The clone was then brought to 0e221af,
which changed only the top, so only the top was synthesized and laid out
again before the three sign-off runs. The lock was not compared, because
the clone has no locked files beside it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Checks passed
     - Failed
     - Run time
   * - hje_slice
     - 26
     - record
     - 1,138 s
   * - hje_shuffle
     - 26
     - record
     - 1,048 s
   * - hje_top
     - 22 before we stopped it
     - structure, ir
     - stopped after 1,063 s

Both partitions pass every check but record, gate-level simulation,
mutants, DRC, LVS, power and IR drop included. Their record failed for
want of current figures in ``runs/signoff.csv``, which the layout's own
runs renew:

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
           fail bench_flush_cycles: 183, recorded as 240 (within 4.8)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hje_shuffle: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - hje_slice
     - hje_shuffle
   * - Setup slack, func, SS
     - +50.7 ps
     - +29.4 ps
   * - Hold slack
     - +8.2 ps
     - +8.6 ps
   * - Power on the workload, TT
     - 22.3 mW
     - 133.8 mW
   * - Static IR drop (limit 1%)
     - 0.30%
     - 0.96%
   * - Mutants, all and control
     - 100%, 95%
     - 93.3%, 100%
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 99.7%

Power and IR drop rest on the memories' stated power and every path
through a memory on its typical-only view, so these are estimates.

The top
-------

At the top, slack, clocks, crossings, equivalence, LVS, coverage, bench,
power and gate-level simulation passed (setup +17.5 ps at SS and hold
+2.8 ps at FF in func). Two checks failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 22 s
           fail constant_output: 29 constant outputs not listed under [[allow]] what = "constant_output": res_out_data[100], ...
   FAIL  ir           0 of 2 items passed, 1055 s
           fail drop/VDD: 14.282 % (at most 2), 100 mV at u_shuffle (110.62, 279.72)
           fail drop/VSS: 31.1 % (at most 2), 218 mV at u_shuffle (107.92, 279.72)

- The constant outputs are res_out_data[127:99], which the match format
  fixes at zero. They are now allowed by name in the top's configuration
  (8d86cc8), and ``signoff run --only structure`` passes on the routed top.
- The drop comes with the partitions' own power, which the check draws
  from one node at each partition's centre, while the shuffle draws its
  133.8 mW through M5 straps 5.4 um apart. That model alone would give
  similar drops on both rails, and VSS reads twice VDD at the same point,
  so the top's own VSS path over the shuffle is suspect as well. The miss
  stands in the pending list with both figures. The layout's mesh estimate
  was made with the shuffle at 66 mW, and scaled to its own figure it
  comes to about 1.8% against the top's 2% share, so this limit is not
  shown to hold.

Not run
-------

We stopped the top's run while its mutants and DRC were still running, to
leave the machine to CI. The top's mutants, DRC, levels and record, and
``make checks`` after the sign-off runs, were therefore not run here.
