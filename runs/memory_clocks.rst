Memory clock arrivals
=====================

Each slice holds three fakeram memories (two 256x128 banks and the 128x64
stash) and the shuffle eighteen register files (sixteen 64x64 queue banks and
two 128x64 lane buffers), each with a write clock (wclk) and a read clock
(rclk). flow/cts.tcl takes the clock pins named in macro_clock_pins off
before the tree is built and hangs each on the leaf net of the nearest flop
afterwards, so neither the tree builder nor its skew report sees them. Both
partitions name only clk. In A0 this moved the slices' three pins a slice,
and the shuffle's 36 register-file pins stayed on the tree builder's own
tree.

``make check-memory-clocks`` reads each level's final netlist and SPEF in
the timer (scripts/checks/memory_clocks.tcl), one corner a session in the
func mode, and reports each memory clock pin's late rising arrival beside
the arrivals of the flops on the same clock. It runs on each partition alone
and on the flat top, for every folder in MEMORY_CLOCK_BUILDS (build and
build/a1; B0 is run with ``MEMORY_CLOCK_BUILDS=build/b0``). It fails on a
missing netlist or SPEF, a session that does not finish, and a memory clock
pin that no clock reaches. Its case fails on a missing SPEF and on a small
netlist whose memory is clocked from a port without a clock.

Results
-------

Figures from ``make check-memory-clocks`` in the working build, on the A0
products of runs/a0_products.sha256 and the A1 products of
runs/a1_products.sha256 (build/checks/memory_clocks/build.txt and
build_a1.txt). Offsets are from the mean arrival of the level's clk flops.
The memories have one Liberty view for every corner, so their own timing is
an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Flop mean (ps)
     - Flop spread (ps)
     - Memory pins
     - Offsets, A0 (ps)
     - Offsets, A1 (ps)
   * - hje_slice
     - slow
     - 237.5
     - 31.4
     - 3
     - +9.8 to +15.4
     - +9.7 to +15.8
   * - hje_slice
     - fast
     - 138.6
     - 21.9
     - 3
     - +7.4 to +8.4
     - +7.4 to +8.6
   * - hje_shuffle
     - slow
     - 253.2
     - 29.7
     - 36
     - -12.6 to +9.9
     - -12.4 to +9.9
   * - hje_shuffle
     - fast
     - 148.2
     - 16.3
     - 36
     - -2.6 to +8.1
     - -2.5 to +8.1
   * - hje_top, flat
     - slow
     - 462.6
     - 282.9
     - 48
     - -9.7 to +17.4
     - -9.6 to +17.8
   * - hje_top, flat
     - fast
     - 278.1
     - 165.8
     - 48
     - -1.8 to +15.6
     - -1.9 to +15.6

At FF every memory clock pin lies inside its own partition's flop spread.
At SS three do not, in A0 and A1 alike: the slices' two banks arrive 1.1 and
2.7 ps after the latest flop (250.2 ps; 3.1 ps in A1), and one shuffle pin,
g_queue[7].u_queue.u_even.u_macro/rclk at 240.6 ps, 0.2 ps before the
earliest (240.8 ps). The flat top holds the same pins within the whole top's
wider spread. The slices' memories run 10 to 15 ps behind the flop mean at the
slow corner, because each hangs as one more load on a leaf net that the tree
builder had balanced without it::

    gen_bank[0].u_bank.u_macro/clk      clk    251.3   +13.9
    gen_bank[1].u_bank.u_macro/clk      clk    252.9   +15.4
    u_stash.u_macro/clk                 clk    247.2    +9.8

The shuffle's register files, which the tree builder clocked itself, spread
both ways. The two clock pins of one memory can differ by 13 ps, since the
builder takes them as separate sinks::

    g_queue[1].u_queue.u_even.u_macro/wclk    clk    246.1    -7.0
    g_queue[1].u_queue.u_even.u_macro/rclk    clk    259.0    +5.8
    u_rx.u_lane0_buffer.u_macro/rclk          clk    242.0   -11.2

In the flat top, each memory pin's offset from the flops of its own
partition instance equals its offset in the partition alone (within 0.1 ps).
The wide flop spread of the flat top comes from the top's own flops, whose
earliest arrival is 224.9 ps at the slow corner against a mean of 474.1.
A1 moves no memory pin by more than 0.4 ps, as it leaves the clock tree
unchanged.

Not checked
-----------

- The report gives no limit. The specification bounds skew only at port
  registers, which sign-off's clocks check holds.
- The shift mode was not reported.
- Early arrivals, which hold would use, are not reported.
