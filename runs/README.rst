Runs
====

Every run that reached a stage worth keeping has a row in ``runs.csv``, and
each run that decided something has a short record beside this file. Figures
come from the stage's own report. Slacks and areas of synthesis rest on
wire estimates by fan-out and on the typical-only SRAM views, so they are
estimates.

The table below is written from ``runs.csv`` by ``scripts/runs_table.py``
(``make runs-table``). Edit the CSV and regenerate, never the table.

.. table of runs, written by scripts/runs_table.py

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - hje_top
     - synth
     - -0.0282
     - -0.0471
     - n/a
     - n/a
     - n/a
     - 1233.6
     - 8bfa3d9
   * - hje_shuffle
     - synth
     - -0.0393
     - -0.0953
     - n/a
     - n/a
     - n/a
     - 2672.7
     - 8bfa3d9
   * - hje_slice
     - synth
     - 0.0071
     - 0.0000
     - n/a
     - n/a
     - n/a
     - 1998.4
     - 8bfa3d9

.. end of the table of runs

Columns
-------

- WNS and TNS are setup slack in ns at the slow corner, hold is the worst
  hold slack, and n/a marks a figure that the stage does not give.
- Overflow is the global router's, and DRC the detailed router's count.
- Area is standard-cell area in um2, without the SRAMs.
- Commit is the one whose sources made the run.

Records
-------

- ``synth_first.rst``: first synthesis of every level, cell counts against
  the plan's estimates.
