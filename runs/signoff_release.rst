Release run of 76b0011
======================

``make -j2 signoff`` ran in a fresh clone of commit 76b0011 with an empty
build folder: every level from synthesis to GDS and views (partitions at
four threads side by side, the top at eight), the top's floorplan picture,
the partitions' whole sign-off runs side by side at four threads, the top's
at eight, and ``make checks``. The DEF, SPEF and netlists of every level came
out byte for byte the same as the working build's, and so did the picture
(``hje_top-final.png``).

Verdicts
--------

::

    SIGNOFF PASS hje_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hje_shuffle: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN hje_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The clone has no locked limits beside it, so the lock check had nothing to
compare there. Every other check of the top passes, the record of its
figures among them. It passes in the working tree, whose limits equal the
specification's.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Wire (um)
   * - hje_slice
     - +50.7
     - +8.2
     - 22.26
     - 122,650
   * - hje_shuffle
     - +29.4
     - +8.6
     - 133.79
     - 258,410
   * - hje_top
     - +12.9
     - +2.4
     - 227.73
     - 328,550

The top's ir check, open under its 'tool:' row::

    OPEN  ir           0 of 2 items passed, 541 s
            fail drop/VDD: 6.4697 % (at most 2), 45.3 mV at u_shuffle (110.62, 279.72) [open: tool: ...]
            fail drop/VSS: 4.0653 % (at most 2), 28.5 mV at u_shuffle (107.92, 279.72) [open: tool: ...]
            note: static, with ideal supplies: VDD over its 226 pin shapes on M9; VSS over its 210 pin shapes on M9

Project checks
--------------

Flat timing (``build/checks/flat_timing``)::

    corner   mode   check  slack ns  worst path
    slow     func   setup    0.0093  u_shuffle/spare_4_14/QN -> scan_out[11]
    slow     func   hold     0.0145  spare_29_14/QN -> u_merge.gen_buffer[2].u_buffer.gen_entry[2].data[8]$_DFF_P_/SI
    slow     shift  setup    0.4363  rst_n -> u_reset.u_core_sync.stage1$_DFF_P_/D
    slow     shift  hold     0.0145  spare_29_14/QN -> u_merge.gen_buffer[2].u_buffer.gen_entry[2].data[8]$_DFF_P_/SI
    fast     func   setup    0.1893  u_shuffle/spare_4_14/QN -> scan_out[11]
    fast     func   hold     0.0026  u_merge.gen_buffer[1].u_buffer.gen_entry[2].data[76]$_DFF_P_/QN -> u_merge...data[76]$_DFF_P_/SI
    fast     shift  setup    0.6410  rst_n -> u_reset.u_core_sync.stage1$_DFF_P_/D
    fast     shift  hold     0.0026  (the same path as fast func)
    flat timing: PASS

The top grid's drop (``build/checks/grid_drop.txt``)::

    VDD: 226 bumps, 289624 nodes, 721526 resistors, 892721 via cuts, 325.3 mA (top cells 4.9 mW)
      load               mA   top mV   top %   own mV   sum %
      top              7.01     3.90   0.618
      u_shuffle      191.13     9.43   1.497     6.75   2.569
      u_slice3        31.80     5.20   0.826     2.04   1.149
    VSS: 210 bumps, 299007 nodes, 743996 resistors, 919229 via cuts, 325.3 mA (top cells 4.9 mW)
      top              7.01     3.57   0.566
      u_shuffle      191.12    10.58   1.680     4.99   2.472
      u_slice2        31.80     5.97   0.948     2.13   1.285
    grid drop: PASS

CI
--

``.ci/run`` in another fresh clone of 76b0011, with HOME unset, ran at the
same time: 13 passed, 0 failed, in 19 min 37 s.

Not run
-------

The kit's DRC deck on the whole merged GDS: sign-off's drc ran on 168 of the
top's 840 windows.
