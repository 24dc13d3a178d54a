Layouts within the die-area goals
=================================

The ten-entry slice inputs of release 1.4 added 168 flops to each slice. At
the 53% start the slice's core grew by one 0.864 um width step, to 109.728 um,
and the A and B tops by 1.728 um, to 236.736 x 341.280 um. Sign-off read the
specification's die-area goal as failed at every A and B top::

    FAIL  goals        2 of 3 items passed
            fail die_area_um2: 80793 (at most 80250)

C0 missed its own goals the same way (8,622 um2 for the slice against 8,400,
64,908 um2 at the top against 64,000).

Floorplan
---------

The partitions keep their 53% start. The channel between the slice columns
carries no net, since every slice has its pins on its north edge, and only
the two 2 um halos and the grid's M5 pair stand in it. It goes from 8.64 to
6.912 um, which gives the 1.728 um back. Its 2.9 um between the halos held
no row before either, since the floorplan leaves out row pieces under 14 um.
The horizontal channels keep 8.64 um. C0's slice keeps its 92.448 x
90.720 um outline by starting at 69.7% (70% in its settings, against 68%
before), and the C0 top goes back to 197.856 um wide. The C0 slice's global
route has no overflow and one crowded edge.

.. list-table:: Outlines (floorplan stage, commit b4599de)
   :header-rows: 1

   * - Level
     - Release 1.4
     - Now
     - Goal
   * - A and B tops
     - 236.736 x 341.280 um, 80,793 um2
     - 235.008 x 341.280 um, 80,204 um2
     - 80,250 um2
   * - C0 slice
     - 95.040 x 90.720 um, 8,622 um2 (start 67.81%)
     - 92.448 x 90.720 um, 8,387 um2 (start 69.74%)
     - 8,400 um2
   * - C0 top
     - 203.040 x 319.680 um, 64,908 um2
     - 197.856 x 319.680 um, 63,251 um2
     - 64,000 um2

B0 top, merge select
--------------------

The first layout of the B0 top on the new floorplan ended at -88.7 ps on the
router's timer. Every failing path ran from a merge buffer's count register
through the select logic to the merge's stage register::

    Startpoint: u_merge.gen_buffer[1].u_buffer.count[2]$_SDFF_PP0_
    Endpoint: u_merge.stage_data[78]$_SDFF_PP0_
      34.47  879.88 ^ load_slew1942/Y (BUFx5_ASAP7_75t_SL)
      38.52  918.40 ^ load_slew10961/Y (BUFx6f_ASAP7_75t_L)
      52.00  970.41 ^ load_slew1941/Y (BUFx2_ASAP7_75t_SL)
      ...
      45.86 1206.52 ^ load_slew11691/Y (BUFx2_ASAP7_75t_L)
     -88.70   slack (VIOLATED)

The select net runs from the top logic at x = 38 um along the channel under
the shuffle to the merge's first multiplexers at x = 162 um, beside the
slices' result pins, through eight buffers in series that the slew repair
had put on it (361 ps, against 229 ps through the release 1.4 layout's
buffer tree of BUFx6f cells). At global route the setup repair had reached
+22.7 ps, and the router then took the whole repair back because it cost
hold slack on the merge buffers' scan inputs, and reported that setup was
left unrepaired (its messages are in tools/README.rst, Log excerpts).

The route stage now repairs setup once more, and hold after it, where setup
still misses once hold is repaired. Only the B0 top takes that branch, and
every other level's layout is unchanged byte for byte.

B0 top, spares
--------------

On the new floorplan the B0 top's flop cover needed 25 spare clusters, 375
cells on 19,483 routed instances, and make check-spares-b0 failed::

    FAIL hje_top: spares are 1.92% of 19483 instances, under 2%

The top's instances grow about 2.6 times from placement to routing, most of
them hold buffers, so B0's top now takes its spare share at 5.5% of the
placed instances (commit 963ece1). It has 480 spares, 2.46%. A0's top keeps
375, 2.17%, and the C0 top 495, 3.48%.

Results
-------

.. list-table:: Router's timer after the final stage (commits b4599de and 963ece1)
   :header-rows: 1

   * - Level
     - Release 1.4
     - First layout
     - Now
   * - hje_top (A0)
     - +36.2 ps setup, +2.2 ps hold
     - +63.8 ps, +4.4 ps
     - the same
   * - hje_top_b0
     - +26.4 ps, +0.6 ps
     - -88.7 ps, +2.3 ps
     - +6.1 ps, +2.5 ps
   * - hje_slice_c0
     - +33.7 ps, +6.0 ps
     - +18.5 ps, +10.2 ps
     - the same
   * - hje_top_c0
     - +21.3 ps, +6.4 ps
     - +8.6 ps, +2.2 ps
     - the same

A2 and B1 were built again by their ECO scripts on the new A1 and B0 tops,
with 30 and 38 spare gates. Their frozen lists hold 112 and 128 nets, and
the frozen M1 check reads one re-landed VIA12 cut of a neighbouring net in
each (net9050 in A2, net2926 in B1), which stand under 'tool:' rows.

The B0 top's margin is now thin. Its worst path is the same merge select,
and a later layout could take back the margin by placing the merge's first
multiplexers nearer the select logic or by registering the select. Neither
is done here, because the RTL is frozen for this change.
