CI with mutants
===============

We ran ``bash .ci/run`` in a fresh clone with an empty HOME and a plain
build folder, as CI does, once before and three times after mutants joined the
function runs. The lock was not compared in these runs because the clone
has no locked files beside it (``N/A lock``), which CI's own clone has.

.. list-table::
   :header-rows: 1

   * - Commit
     - Function runs
     - Steps
     - Time
   * - 02500ea
     - lock, design, bench
     - 12 passed, 0 failed
     - 482 s
   * - f7d89ca
     - lock, design, bench, mutants
     - 12 passed, 1 failed
     - 1,281 s
   * - 072dbc8
     - lock, design, bench, mutants
     - 13 passed, 0 failed
     - 1,161 s
   * - 8310760
     - lock, design, bench, mutants
     - 13 passed, 0 failed
     - 1,192 s

The one failure at f7d89ca was our own pending list. The row for the top's
mutants had been added from a run at 02500ea, where 25 of 30 were caught,
and by f7d89ca the bench caught enough:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 502 s
           fail pending/all: nothing fails under the pending row hje_top:mutants:all: remove the row

We removed the row in cc7018a. The mutant scores at f7d89ca, each against
85% over all modules and 70% in control logic:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - hje_top
     - 96.7%
     - 100%
   * - hje_shuffle
     - 96.7%
     - 95.0%
   * - hje_slice
     - 96.7%
     - 90.0%

The run at 072dbc8 also ran every project check on its failing case, and
passed every step. The last two runs shared the machine with other layout
and sign-off runs (a load of about 10), and each level's bench took about
200 s against 80 s in the first. The function runs are most of the time:
455 s for the top, 277 s for the slice and 265 s for the shuffle at
072dbc8. CI took 19 minutes there, and we have not timed it on an idle
machine.

Later runs
----------

``.ci/run`` from a fresh clone with HOME unset:

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Time
   * - 60858b7
     - 13 passed, 0 failed
     - 23 min 34 s
   * - 7a3e1c0
     - 13 passed, 0 failed
     - 24 min 28 s

Both shared the machine with sign-off runs of 8 to 12 threads.
