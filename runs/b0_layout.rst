B0 layout of every level
========================

B0 puts each memory clock pin behind a clock gate of its own (hje_icg, one
ICGx1 a port), enabled only in the cycles that port reads or writes, because
the kit's memory Liberty charges 1.345 pJ on every clock edge whatever the
enables say. Each level is synthesized again from build/b0/src and laid out
anew in build/b0 by the A0 stage scripts, run as LEVEL_b0 with a settings file
that sources A0's and changes only what B0 needs. ``make b0`` builds all three
levels to GDS and views, and ``make signoff`` signs them off after A0 and A1.
The runs below were made at commits 111ecda to 3cec87f, with A0's products
equal to runs/a0_products.sha256 throughout.

Floorplan
---------

B0 keeps A0's outline, notch, channels, partition outlines, macro places,
bumps and supply grid, which the A0 floorplan scripts give again from the same
settings. The pins did not come out the same. The pin placer weighs the nets
that reach each group, and the new netlists moved 168 of the slice's 317 pins,
170 of the shuffle's 656 (the lane group by 0.288 um) and 133 of the top's
672. ``flow/hold_pins.tcl`` now puts every signal pin back where the level's
A0 floorplan DEF has it, with the same layer, shape and status, after the
floorplan stage. The B0 partition LEFs have exactly A0's pins and size, and the
top's pin section, bumps, special nets and partition places equal A0's.

Memory clock gates
------------------

The B0 settings set ``macro_clock_pins`` to an empty list, so that cts.tcl
moves no macro pin. Each gate's CLK pin is then a sink of the register tree.
The tree builder did more than we planned: it put one BUFx12 on each gated
net and balanced the memory pin, through the gate and that buffer, with the
flops. The gates are clocked 50 to 95 ps ahead of the flops and the
memory pins land close to the flops' mean.

.. list-table:: Slow corner, final layout (reports/memory_gates.rpt)
   :header-rows: 1

   * - Level
     - Gate CLK (ps)
     - Memory pin after flop mean (ps)
     - Worst enable slack (ps)
     - Worst memory input hold (ps)
     - Worst read data setup (ps)
   * - hje_slice
     - 179.8 to 186.3
     - +11.9 to +14.4
     - 557.1
     - 20.1 (stash)
     - 271.9
   * - hje_shuffle
     - 162.7 to 204.4
     - -21.2 to +13.6
     - 190.2
     - 19.8 (lane buffer 1)
     - 336.1

The hold figure is the worst over both corners, after the hold repair of the
A0 settings (10 ps margin). With the memory pins balanced, hold at the
memories needed no new margin.

The gate's enable pays for the earlier gate clock. The worst is the read gate
of queue 0's even bank, whose enable comes from the transmit arbiter's issue
(u_tx.resets_left[2] through five AND gates and a slew buffer). It meets by
190.2 ps, while the same signal at the memory's ren_in meets by 255.2 ps,
since the gate sees the clock 62 ps before the memory pin and needs 58 ps of
setup against the memory's 50.

The slice's gates stand 2.5 to 3.1 um from their memory clock pins. In the
shuffle the odd banks' gates stand 4.7 to 5.9 um away and lane buffer 1's 3.2
to 3.7 um. The even banks (28.2 to 29.4 um) and lane buffer 0 (31.6 to 34.0
um) sit in the north row, where the clock pins lie 25.6 um above each memory's
south edge, in the 4.3 um gaps between memories. Those gaps hold no row once
the 2 um halos are cut out, so the nearest site is below the memory, and the
placer took it. No scripted placement was added, because it could not come
closer.

Results
-------

Sign-off figures come from whole runs (build/signoff/NAME), A0's from
runs/signoff.csv. Every level is SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
     - Cell area (um2)
     - Synthesized cells
     - Power (mW)
     - Power target (mW)
   * - hje_slice, A0
     - +50.7
     - 0
     - +8.2
     - 2788.5
     - 11737
     - 22.26
     -
   * - hje_slice, B0
     - +20.8
     - 0
     - +9.3
     - 2776.3
     - 11663
     - 14.66
     - below 22.3
   * - hje_shuffle, A0
     - +29.4
     - 0
     - +8.6
     - 3541.4
     - 16777
     - 133.79
     -
   * - hje_shuffle, B0
     - +57.1
     - 0
     - +8.6
     - 3571.8
     - 16751
     - 40.66
     - 65
   * - hje_top, A0
     - +12.9
     - 0
     - +2.4
     - 3020.3
     - 7459
     - 227.73
     -
   * - hje_top, B0
     - +48.7
     - 0
     - +4.2
     - 2951.6
     - 7444
     - 104.11
     - 150

Memory power fell from 18.98 to 11.40 mW in a slice and from 125.17 to
32.58 mW in the shuffle. The top's static drop, which failed at 6.47% on VDD
under A0's 'tool:' row, now reads 1.97% on VDD and 1.24% on VSS at u_shuffle
(limit 2%), because the shuffle draws less than a third of A0's current.

Every level routed with no overflow, no router DRC and no antenna violation.
The shuffle's global route counted 33 edges over their adjusted capacity
against A0's 6, all of them clear after detailed routing. The top's ECO
stage found nothing to repair. The spares hold 2.45% of the slice's
instances, 2.12% of the shuffle's and 2.89% of the top's, with no flop
farther than 19.1 um from a spare flop.

The slice gave up 30 ps of setup. Its worst path is now the rst port into
u_input.lane_valid, whose capture flops sit on a leaf 45 ps ahead of the
tree's mean while the port's budget counts from that mean::

   236.50  236.50   clock network delay (propagated)
   660.10  896.60 ^ input external delay
   ...
   191.77 1134.77   clock network delay (propagated)
            20.18   slack (MET)

Rebuilding both partitions from their floorplans after the sign-off runs gave
byte-identical DEF, netlist, parasitics, GDS, LEF and Liberty.

What failed or stays unchecked
------------------------------

- The first whole runs of both partitions failed only on record, since
  runs/signoff.csv had no B0 rows yet; the runs with --record passed.
- hold_pins.tcl first stopped on the top, whose notch pins are FIXED in A0's
  DEF, and then on the partitions' supply pins. It now reads signal pins
  alone and keeps their status.
- Flat timing is not yet among the project checks for B0. Run by hand
  (``make check-flat-timing-in FLAT_TOP_BUILD=build/b0
  FLAT_PARTITION_BUILD=build/b0 FLAT_OUT=build/b0/flat_timing``), it passed
  with +49.6 ps of setup (slow, func) and +7.5 ps of hold, both in the top's
  own registers. It joined ``make checks`` afterwards as check-flat-timing-b0,
  which reads +49.6 ps of setup and +2.9 ps of hold at FF (run records
  b0_checks and signoff_v1_1).
- Memory power and the memories' timing rest on the kit's typical-only
  memory views, so those figures are estimates.
- The top took 4,628 hold buffers against A0's 3,906 on partition views with
  nearly A0's clock latency (slice 218.8 ps, shuffle 236.4 ps). We did not
  find why.
