Sign-off of 795240a
===================

We cloned 795240a, carried over the partitions' layouts from the clean-clone
run of 6fe560c (their inputs had not changed, so make rebuilt only the GDS
and views), rebuilt the top from synthesis, and ran the whole sign-off of
each level with ``--record``. The recorded figures equal those already in
``runs/signoff.csv`` for both partitions. The lock was not compared, since
the clone has no locked files beside it.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failed or open
   * - hje_slice
     - SIGNOFF PASS
     - none
   * - hje_shuffle
     - SIGNOFF PASS
     - none
   * - hje_top
     - SIGNOFF FAIL
     - drc; ir open under its pending row

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1319 s
           fail rule/V7.M7.EN.1: 24 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (45.06, 312.61) in hje_top ...
   OPEN  ir           0 of 2 items passed, 554 s
           fail drop/VDD: 28.184 % (at most 2), 197 mV at u_shuffle (110.62, 279.72)
           fail drop/VSS: 46.136 % (at most 2), 323 mV at u_shuffle (107.92, 279.72)

The release run of 6fe560c had failed the top's drc on M6.W.2, M7.W.2 and
V6.S.1-2-3 in the grid. The grid of 18e0769 cleared those three classes and
left the V7 enclosure class above, which is not yet fixed. The top's setup
slack is +42.2 ps and its hold slack +1.8 ps. ``make checks`` on the same
build passes every check but flat timing, which misses hold by 2.0 ps at
one endpoint (res_out_ready to u_merge.res_out_valid) at the fast corner.
