First synthesis
===============

We synthesized every level with ``make -j3 synth`` at commit 8bfa3d9, each
level alone and the top with both partitions as black boxes. Cells, registers
and the SLVT share are counted by ``scripts/cells.py`` on ``synth.v``, and the
slacks come from the synthesis report at the slow corner, by fan-out wire
estimates and ideal clocks, so they are estimates.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Estimate
     - Share of estimate
     - Registers
     - SLVT
   * - hje_top (its own cells)
     - 6,333
     - 12,000
     - 53%
     - 3,163
     - 0.6%
   * - hje_shuffle
     - 16,792
     - 19,000
     - 88%
     - 4,290
     - 1.7%
   * - hje_slice (each of four)
     - 11,736
     - 20,000
     - 59%
     - 4,174
     - 0.3%
   * - Engine as placed
     - 70,069
     - about 111,000
     - 63%
     - 24,149
     -

The SRAMs are not counted: two fakeram_256x128 and one fakeram7_128x64 in
each slice, sixteen fakeregfile_64x64 and two fakeregfile_128x64 in the
shuffle. Every level is far inside its size limit (1.5 times the limits
file's ``cells``), and the SLVT share is far inside 32%.

The slice is small because its registers are the bulk of it, and they are
fixed by the plan. Of 4,174 registers, the match FIFO holds 1,668, the bucket
valid bits 1,024 and the input FIFO 831. BUCKETS is already 512, the upper
end of the accepted range of 256 to 512, so the slice cannot be brought
closer to its estimate without adding logic that serves no function. We keep
BUCKETS at 512, and the planned sizes in the documents follow these counts.

Worst paths
-----------

Three paths miss in synthesis, all by less than 40 ps:

.. code-block:: text

   hje_shuffle  u_rx.u_lane0.tail_valid -> u_rx.u_lane0.next_slot[1]   -39.3 ps
   hje_shuffle  u_ingress.remaining[1] -> u_ingress.remaining[30]      -19.1 ps
   hje_top      u_regs.match_count[0] -> u_regs.match_count[31]        -28.2 ps

- ``tail_valid`` drives 70 loads from one DFFHQNx2 with a 329 ps slew,
  and the slot search behind it is 13 cells deep. Layout repair buffers that
  fan-out.
- ``remaining`` and ``match_count`` are 32-bit counters whose carry runs as
  a chain of AND2 cells, which repair can resize.

We changed nothing for these misses. The placed shuffle and top will show
whether repair closes them, and the RTL changes if it does not.

The slice meets with 7.1 ps, on scan_en into the SE pins of the match FIFO's
clock gates. That path exists only in the layout's constraint mode, in which
scan_en is free.

What was not checked
--------------------

- Hold and port budgets with a real clock tree: synthesis sees ideal clocks.
- The top's paths into the partitions: the partitions have no timing views
  yet, so the top was synthesized against bare boxes.
