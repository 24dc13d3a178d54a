C0 layout of every level
========================

C0 is B0's RTL in an outline of 197.856 x 319.680 um, 63,251 um2 as a
bounding box against B0's 80,204 um2. ``make c0`` builds it in build/c0 from
the C0 settings (flow/settings/LEVEL_c0.tcl), with the partitions on B0's
netlists and the top synthesized against the C0 partitions' views. The runs
below were made at commits 7c2ab55 to 035a2fb, and the top's again at
3eef57c with lockup latches in its scan chains (Scan lockup latches, below). A0, A1 and B0 rebuilt
byte for byte throughout (``make check-a0-unchanged``, ``check-a1-unchanged``
and ``check-b0-unchanged`` after their floorplan and clock tree stages ran
again on the changed scripts).

Floorplan
---------

The outline follows the plan (Stepping C0). The first trial stopped in the
top's grid: with 6.48 um channels no offset of the M8 straps at the 18 um
bump pitch kept clear of both channels' M6 pairs and the slices' pin edges
("no place for the M8 straps keeps clear of the channel straps and the
slices' pin edges"). The bands of the two horizontal channels and their pin
edges fall 7.2 um apart on the 9 um period of the straps unless the channel
widths add up to 16.128 um, so the first routed top had channels of 7.344
and 8.784 um (see Supply drop at the top for why they changed). The first slice floorplan, with a core 86.4 um tall, left no
row above the banks, and its M5 straps over the banks lost their rails
(PSM-0069 in placement); the core is now 88.56 um tall.

.. list-table:: Outlines (floorplan stage)
   :header-rows: 1

   * - Level
     - B0
     - C0
   * - hje_slice die
     - 108.864 x 99.360 um, 10,817 um2
     - 92.448 x 90.720 um, 8,387 um2
   * - hje_slice start utilization
     - 52.53%
     - 68.09%
   * - hje_shuffle die
     - 125.280 x 114.480 um, 14,342 um2
     - 115.776 x 114.480 um, 13,254 um2
   * - hje_shuffle start utilization
     - 52.55%
     - 56.97%
   * - hje_top die (bounding box)
     - 235.008 x 341.280 um, 80,204 um2
     - 197.856 x 319.680 um, 63,251 um2
   * - Notch
     - 58.752 x 123.120 um (25%, 36.1%)
     - 49.248 x 119.952 um (25%, 37.5%)
   * - Channels (columns, rows, shuffle)
     - 8.64, 8.64, 8.64 um
     - 6.48, 8.304, 7.824 um
   * - Bumps (VDD, VSS)
     - 226, 210
     - 177, 169
   * - Shuffle supply pins on M5 (VDD, VSS)
     - 23, 23
     - 26, 27

Hold buffers
------------

The hold buffers of B0 sit on shift paths whose two flops hang on different
leaves of the tree (plan, Hold buffers and scan order). In B0's routed
slice, 2,417 of the nets that hold buffers drive end at an SI pin and 201 at
a D pin, and at the top 2,039 at SI and 738 at D. The chains are now
stitched again in clock leaf order right after the tree. Its log reads::

    hje_slice:   leaf changes 3337 -> 575, tree levels between neighbours 24056 -> 2305, flop to flop wire 8850 -> 12273 um
    hje_shuffle: leaf changes 2963 -> 521, tree levels between neighbours 17986 -> 1864, flop to flop wire 8398 -> 13309 um
    hje_top:     leaf changes 3197 -> 570, tree levels between neighbours 31308 -> 2892, clock changes 54 -> 4, flop to flop wire 8086 -> 11017 um

In the routed C0 levels the nets driven by hold buffers end at 172 SI pins
in the slice, 124 in the shuffle and 165 at the top, against 2,417, 2,619
and 2,039 in B0. What is left is on functional paths: 247 D pins in the
slice, 320 in the shuffle and 1,371 at the top. At the top those are the
merge and dispatch registers that capture the partitions' outputs, and they
take 2.7 buffers each. That count rose from B0's 738 D pins as the wires
between the partitions and the top logic got shorter. It is the cause of
most of the top's remaining hold buffers, and C0 does not fix it. These counts are
those of the first C0 top (035a2fb). The top with lockup latches
(3eef57c) has 320 hold buffers more, most of them on functional D pins and
output ports (Scan lockup latches, below).

.. list-table:: Cells and cell area by class, routed (scripts/cell_classes.py on final.def; taps included)
   :header-rows: 1

   * - Class
     - slice B0
     - slice C0
     - shuffle B0
     - shuffle C0
     - top B0
     - top C0
   * - Logic
     - 11,645 / 2,304.0
     - 11,646 / 2,305.7
     - 16,747 / 3,005.1
     - 16,775 / 3,013.1
     - 7,353 / 1,798.4
     - 7,258 / 1,796.4
   * - Hold buffers
     - 3,334 / 264.7
     - 992 / 86.9
     - 3,612 / 292.3
     - 1,630 / 144.2
     - 4,628 / 377.6
     - 3,789 / 308.7
   * - Repair buffers and repeaters
     - 427 / 66.7
     - 373 / 55.7
     - 703 / 82.9
     - 667 / 80.4
     - 5,603 / 591.1
     - 2,049 / 194.8
   * - Port buffers
     - 316 / 24.2
     - 316 / 25.5
     - 655 / 52.0
     - 655 / 53.7
     - 521 / 38.9
     - 639 / 47.7
   * - Clock tree
     - 340 / 68.6
     - 373 / 65.1
     - 443 / 82.2
     - 447 / 83.3
     - 498 / 79.6
     - 490 / 72.5
   * - Spares
     - 432 / 48.1
     - 432 / 48.2
     - 512 / 57.2
     - 512 / 57.3
     - 592 / 65.9
     - 528 / 58.8
   * - Taps
     - 1,214 / 35.4
     - 1,081 / 31.5
     - 776 / 22.6
     - 776 / 22.6
     - 1,424 / 41.5
     - 1,309 / 38.2
   * - Total (cells / um2)
     - 17,708 / 2,811.7
     - 15,213 / 2,618.5
     - 23,448 / 3,594.4
     - 21,462 / 3,454.6
     - 20,619 / 2,993.1
     - 16,062 / 2,517.0

Without taps, the C0 top holds 14,753 cells against B0's 19,195
(sign-off's placed cells). The top's column is the build with lockup
latches (3eef57c). The first C0 top, at 035a2fb, had 3,469 hold buffers,
1,809 repair buffers, 7,241 logic cells and 14,177 placed cells; the
section on the latches gives the cause of the difference.

Crosstalk cures at the top
--------------------------

The first routed C0 top failed global routing: 36% of the die above what
detailed routing can fill, 1.38 mm of wire against 343 um before the
repair. The repair on the first global route had inserted 22,509 buffers::

    [INFO RSZ-0034] Found 20014 slew violations.
    [INFO RSZ-0037] Found 9960 long wires.
    [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires with edges over 71.263. 16643 pin(s) have such ...

B0's top flagged 76 such pins. The timer itself found no slew or load over
its limits on the same global route (report_check_types, worst slew 281 ps
against 320 ps). The cures come from the router's estimate of crosstalk,
which no sign-off limit asks for, so the C0 top turns them off
(crosstalk_repair 0, stored in its database after the floorplan). Global
routing then repaired 2 nets, and the top routed with no overflow.

A trial that put each chain's reg_clk flops first, to change clock once,
put scan_in[4] and scan_in[5] on reg_clk flops and missed the 943 ps bound
between the clocks by 64 ps at the slow corner. The leaf order keeps the
reg_clk flops in one run inside the chain instead (two clock changes).

Flat timing first read -6.4 ps of hold at the slow corner from scan_in[1]
to the first stage of chain 1, a gated merge flop clocked about 50 ps after
the flops' mean, because flat timing counts the port's budget from the mean
over the partitions' flops too. The top's ECO now keeps 12 ps over the
margin on the scan inputs, and flat timing passes (+46.9 ps of setup and
+3.6 ps of hold on the final top).

Supply drop at the top
----------------------

The first whole sign-off run of the top, with channels of 7.344 and
8.784 um, failed its ir check on VDD::

    FAIL  ir           1 of 2 items passed, 869 s
            fail drop/VDD: 4.3236 % (at most 2), 30.3 mV at output347 (144.801, 201.69)

The worst cells were the fabric port buffers at the east end of the channel
under the shuffle, and every 10 um bin of that channel east of x = 110 um
read 3.6 to 4.3%, while VSS read 0.55%. The project's grid check agreed:
28.5 mV from the bumps to the top's cells on VDD, 3.5 mV on VSS. The
channel's M6 pair had no stacked via from its VDD strap to M9 (its VSS strap
had 38), so the channel's VDD came along M5 and M6 from the channels' far
ends. The nearest M8 strap, a VSS strap at the bump pitch, stood 2.42 um
from the pair's middle, where the band rule of the grid script had kept it
0.21 um clear. In B0 that distance is 2.88 um at both channels. Channels of
8.304 and 7.824 um keep the same die and put the straps 3.12 and 2.90 um
from the middles, and the floorplan then has 33 VDD stacks to M9 along the
shuffle channel.

Port registers of the slice
---------------------------

B0's slice lost 30 ps of setup to A0 on the rst port into
u_input.lane_valid, whose capture flops seemed to sit 45 ps ahead of the
tree's mean. The port clock report (flow/port_clock_report.tcl, arrivals
midway between the early and late edge at the slow corner) shows that most
of the 45 ps is the 5% derate across a 220 ps tree, which the report's
launch and capture take at opposite ends, and that lane_valid's flops sit
10.3 ps before the flops' mean in B0 (13.4 ps in A0). The slack moved
between A0 and B0 with the hold buffers on the flops' shared D pin (one of
19.5 ps in A0, two of 51.6 ps in B0), which pad the in_valid[0] path that
shares an AND2 with rst. Every ungated register of the slice runs early as a
group (-11.1 ps on average in B0, the gated ones +2.8 ps), and nearly every
port register is ungated.

Tree changes were tried on B0's slice from its placement: latency offsets on
the ungated flops, a buffer before the lane_valid clock pins, other cluster
sizes and diameters, and skew bounds of 15 and 47 ps. Each one that clocked
the port registers later also clocked them later at the fast corner, and
hold repair then put two or three buffers more on the same D pin, so setup
on the port came out worse or unchanged. No tree change was adopted. In C0
the report reads (make build/c0/hje_slice/reports/port_clocks.rpt)::

    # mean flop clock arrival 216.7 ps over 4202 flops, slow corner, functional mode
    group            dir ports  flops      min     mean      max  min_off mean_off  max_off    setup
    in0_data         in     81     81    206.3    210.6    212.2    -10.4     -6.1     -4.4     70.7
    in_valid         in      2      3    203.9    205.9    206.9    -12.8    -10.8     -9.8     45.3
    match_data       out    97     97    204.3    207.5    223.4    -12.3     -9.2     +6.7     48.7
    rst              in      1     58    203.9    207.1    211.5    -12.8     -9.5     -5.2     30.4

and the slice's worst setup at sign-off is +31.5 ps, from rst to the clear
register.

Scan lockup latches
-------------------

The C0 top at 035a2fb ended in SIGNOFF PASS, but a check written after its
run (make check-scan-crossings-c0, which times each scan stage between clk
and reg_clk for hold at the fast corner in the shift mode, with both clocks
pulsed together) found two stages from reg_clk to clk short of hold::

    u_regport.hold_wdata[13]$_DFF_P_/QN -> u_regs.count\[30\]$_SDFFE_PP0P_/SI  reg_clk to clk  hold slack -238.5 ps
    u_regport.reg_rdata[17]$_SDFF_PP0_/QN -> spare_8_14/SI  reg_clk to clk  hold slack -241.3 ps
    4 scan stages between clocks, 2 of them short of hold

Sign-off does not time them, because the constraints set hold between the
clocks false for the functional mode's crossings, and the scan shift
simulation has no clock tree delays. The clk tree reaches its flops about
240 ps after the reg_clk tree reaches its own. A0 and A1 have 12 such
stages (worst -225.8 ps) and B0 8 (worst -240.2 ps); those steppings stay
as signed off, with the item in signoff/pending (scan_crossings).

flow/scan_lockup.tcl now runs in the C0 top's tree stage, after the leaf
order and before repair. At each stage between the clocks it puts a
DLLx1_ASAP7_75t_L, open while the launching clock is low, on the launching
flop's leaf beside that flop, so that the bit moves on half a shift period
after the launching edge. The tree stage's log reads::

    SCAN: 4 lockup latches on 3974 scan stages

and make check-scan-crossings-c0 on the routed top::

    scan_lockup_0/Q -> u_regport.reg_rdata\[27\]$_SDFF_PP0_/SI  clk to reg_clk  hold slack 5247.1 ps
    scan_lockup_1/Q -> u_regport.u_core_hold_sync.stage1$_DFF_P_/SI  clk to reg_clk  hold slack 5257.5 ps
    scan_lockup_2/Q -> u_regs.count\[30\]$_SDFFE_PP0P_/SI  reg_clk to clk  hold slack 4750.1 ps
    scan_lockup_3/Q -> spare_8_14/SI  reg_clk to clk  hold slack 4747.4 ps
    4 scan stages between clocks, 0 of them short of hold

The latches' own paths meet with hundreds of ps to spare at the slow
corner in both modes (report_checks through each latch: +863 ps from
scan_lockup_2 to its flop against the 943 ps bound between the clocks, and
+2.4 ns into its D pin). Sign-off's structure check lists them as latches
([[allow]] in signoff/hje_top_c0.toml). The scan shift simulation still
passes through all 36 chains with unchanged lengths, since a latch takes no
shift cycle.

With four more cells in the netlist, setup repair after the tree took
another course (it removed 459 buffers and inserted 360, where the first top
removed 815 and inserted 500), the tree stage ended at +3.3 ps of setup
against +17.3 ps, and the routing stage's hold repair put 320 more hold
buffers in the top (3,789 against 3,469). scripts/hold_buffer_ends.py
follows each hold buffer through the hold buffers after it and counts it
under the pin that the chain ends on (each buffer once, so its figures are
larger than the count of nets above); on the three routed tops' DEFs it
reads::

    ends on                           B0    C0_first          C0
    flop D                          1048        2023        2226
    flop SE                           10          21           8
    flop SI                         2882         268         285
    output port                        0         279         391
    BUFx2 A                          672         864         837
    other cells' inputs               16          14          42
    hold buffers                    4628        3469        3789

(C0_first is the top at 035a2fb, C0 the top at 3eef57c; the row of other
cells' inputs sums ten rows of buffers, inverters and AND gates.) The gain is on
functional D pins (+203) and output ports (+112), and the scan inputs,
the cause that C0 fixed, stay at 285. No change was made to win the rest
back. The top still holds 4,442 fewer cells than B0's.

Flat timing then read scan_out[20], which u_slice1's last stage drives
across the die through two inverters that setup repair put there, 8.9 ps
short of setup in the func mode, while the top's own timing read +10 ps:
flat timing counts the port budget from the mean over the partitions'
flops as well. The ECO stage now takes eco_port_setup, a maximum output
delay that its setup repair works to, and the C0 top's scan outputs are
repaired to 492 ps against their budget of 472 ps. The ECO resized one
cell, and flat timing passes at +30.2 ps of setup and +5.2 ps of hold.

The whole sign-off run of the top at 3eef57c, with --record, ends in
SIGNOFF PASS (30 passed; frozen, antenna, rebuilt and record not
applicable, the last because the run writes the record).

Results
-------

Sign-off figures come from whole runs in the working build
(build/signoff/NAME): the partitions' at 035a2fb and the top's at 3eef57c.
B0's come from the release run of v1.1.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
     - Wire (um)
     - Power (mW)
     - IR drop
   * - hje_slice, B0
     - +20.8
     - +9.3
     - 16,494
     - 2,776.3
     - 122,318
     - 14.66
     - 0.17%
   * - hje_slice, C0
     - +31.5
     - +8.6
     - 14,132
     - 2,587.0
     - 114,133
     - 14.65
     - 0.17%
   * - hje_shuffle, B0
     - +57.1
     - +8.6
     - 22,672
     - 3,571.8
     - 272,259
     - 40.66
     - 0.30%
   * - hje_shuffle, C0
     - +34.1
     - +9.8
     - 20,686
     - 3,432.0
     - 263,293
     - 40.66
     - 0.34%
   * - hje_top, B0
     - +48.7
     - +4.2
     - 19,195
     - 2,951.6
     - 316,089
     - 104.11
     - 1.97%, 1.24%
   * - hje_top, C0
     - +10.0
     - +6.1
     - 14,753
     - 2,478.8
     - 301,707
     - 103.63
     - 1.77%, 1.11%

Every C0 level ends in SIGNOFF PASS, with its goals of die area and power.
Every level routed with no overflow, no router DRC and no antenna
violation. The shuffle's global route counted 49 edges over their adjusted
capacity (B0: 33), the slice's 1 and the top's 12 (3 before the latches). The spares hold 2.87% of
the slice's instances, 2.32% of the shuffle's and 3.35% of the top's, with
no flop farther than 18.7 um from a spare flop. The top's sign-off ir check
reads 1.77% on VDD at u_shuffle, where the plan expected about 1.75% from
its 26 supply pins a net. The project's checks on C0 pass (make checks):
spares, floorplan, layout targets, SLVT (top 5.9%), four-state, scan shift
through all 36 chains, flat timing, memory clocks, scan stages between
clocks and the grid drop. The
grid drop check reads 0.69% on VDD and VSS from the bumps to the shuffle's
pins, 1.07% and 0.88% with the shuffle's own worst cell, and 0.53% at the
top's own cells, which read 4.5% on VDD before the channels changed.

What failed or stays unchecked
------------------------------

- The first routed top failed global routing (crosstalk cures) and the
  second failed ir at 4.32% (M8 straps too near the shuffle channel's M6
  pair), as above. Their reports were overwritten by the runs that
  followed, so runs.csv has no rows for them.
- The C0 partitions' records in runs.csv are taken from their final
  stage's figures. Their clock tree stage ran again on an unchanged
  ordering script and gave the same database, so the record script, which
  keeps only stages newer than the one before, stopped at it.
- The power goals of the partitions pass by 0.01 mW or less, since the
  memories' stated power is most of each figure.
- The top's setup at sign-off is +10.0 ps, against +24.9 ps before the
  latches and B0's +48.7 ps; its hold is +6.1 ps, against B0's +4.2 ps.
- The first C0 top (035a2fb) passed sign-off with two scan stages from
  reg_clk to clk that missed hold in shift, as above; A0, A1 and B0 keep
  that fault (signoff/pending, scan_crossings).
- The 320 hold buffers that the top gained with the latches were not won
  back.
- Power, IR drop and paths through the memories rest on their typical-only
  views and are estimates.
