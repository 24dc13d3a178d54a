Partition floorplans and placement
==================================

We floorplanned and placed hje_slice and hje_shuffle from their synthesized
netlists with ``make hje_slice-place hje_shuffle-place``, four threads each,
side by side. The figures below are from the flow of commit 0c762d9. The
slice netlist is that of commit 8bfa3d9 with the pin budgets of 9188197, and
the shuffle netlist was synthesized again after each change to its RTL, so
its cell count moved by a few dozen cells between runs.

Both partitions start at 53% utilization, counted as cells (flops at the
area of their scan twins) and macros over the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - hje_slice
     - hje_shuffle
   * - Die
     - 108.864 x 99.360 um
     - 125.280 x 114.480 um
   * - Core utilization at the floorplan
     - 52.55%
     - 52.53%
   * - Scan flops, chains, longest chain
     - 4,201, 6, 701
     - 4,324, 6, 721
   * - Spare clusters (15 cells each)
     - 27
     - 32
   * - Spares in the final instances, farthest flop from a spare flop
     - 2.45%, 13.9 um
     - 2.21%, 15.0 um
   * - Cells after placement
     - 14,113
     - 19,404
   * - Placed WNS at SS, func
     - +79.4 ps
     - +54.0 ps

The placed WNS is taken in the functional mode (scan_en held low) with the
scan flops and clock gates in place, 5% derates on cells and nets, 10% on
the memories, 28 ps of setup uncertainty and ideal clocks. The slice's worst
placed path comes in at the rst pin, whose budget is 70% of the period. The
shuffle's is inside the receive side (lines from ``3_place_setup.rpt``)::

    Startpoint: u_rx.head_data[79]$_DFFE_PP_
    Endpoint: u_rx.eos_count[2][2]$_SDFFE_PP0P_
              53.98   slack (MET)

Both are well inside the target of -47 ps, so no pipelining was needed. The
shuffle's path has the least margin after routing, and a register stage for
it was suggested to the RTL's owners as an option, not a need.

Floorplans
----------

.. figure:: hje_slice-place.png

   Placement density of hje_slice at 3_place (commit 0c762d9).

.. figure:: hje_shuffle-place.png

   Placement density of hje_shuffle at 3_place (commit 0c762d9).

The slice's bucket banks stand on its west and east edges with their pins
facing the logic, and the stash sits in the middle of the south edge. Every
signal pin is on the north edge. The shuffle's even banks form a row on the
north edge and its odd banks one on the south edge, with a lane buffer at the
east end of each. The logic lies in the band between the rows. How the
shuffle's outline was chosen is in ``hje_shuffle_congestion.rst``.

Checks of the placement flow
----------------------------

``make hje_slice-place`` must stop on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro and an unconnected supply. Each was
seen to stop it once, on a copy of the slice's floorplan database and
constraints in ``build/faults`` with one fault planted (``BUILD_DIR`` pointed
the stage there):

.. list-table::
   :header-rows: 1

   * - Fault planted
     - Message that stopped the run
   * - ``set_output_delay`` lines commented out
     - ``Warning: There are 139 unconstrained endpoints.`` and
       ``Error: global_place.tcl, 25 unconstrained endpoints``
   * - ``set_input_delay`` on ``no_such_port`` appended
     - ``Error: synth.sdc, 76 constraint matches nothing: get_ports no_such_port``
   * - stash moved onto a bank
     - ``illegal macro u_stash.u_macro: overlaps gen_bank\[0\].u_bank.u_macro``
   * - VSS global connection removed
     - ``unconnected supply spare_0_tie/VSS`` and 351 more lines

After legalization the stage also runs ``check_power_grid`` on VDD and VSS.
Run at the global-placement stage, that check failed on every cell, which
does not yet touch its rail, so it was moved behind detailed placement. It
has not been seen to fail there on a broken grid.

``make check-layout-hje_slice`` and ``make check-layout-hje_shuffle`` pass
with 0 faults. ``make check-layout-case`` reports 14 faults in its case, as
it must, among them the two rules added here (a macro row facing the wrong
way and a chain that ends on a flop without reset). ``make hje_slice-equiv`` proved the placed slice equal to its
RTL (``Verdict: EQUIVALENT (exit 0)``, scan_en held at 0).
