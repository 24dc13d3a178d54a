Top bench, coverage and mutants
===============================

The top bench first passed at 04702c8 and c95e2f9. Before that every run
stopped at the first register access:

.. code-block:: text

   FAIL  bench        0 of 10 items passed, 88 s
           fail run/test=workload: BENCH FAIL, after: [101000] BENCH ERROR: reg_ack rose with no request

Three faults of the bench and one of the RTL stood behind it:

- The register monitor read reg_req after the master had already lowered it
  in the same edge, so every acknowledge looked unrequested. The monitor and
  the master now sample reg_ack and reg_rdata at the falling edge of reg_clk.
- The host driver declared its take flag with an initializer inside an
  always block, which runs once, so no beat was ever seen taken.
- An event control on rst_n never woke under Verilator, so the fabric model
  missed every core reset. The reset tasks now call the hook themselves.
- The receive side returned a lane-buffer slot for every empty end-of-stream
  batch, which takes none, so the controller saw up to 9 of 8 slots.

Mutants then failed before any mutant was drawn, because the bench did not
pass on the RTL as the mutant check reads it:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 112 s
           error run: with no mutant on, run test=workload of hje_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: [36506000] BENCH ERROR: probe: STATE reads 00000013 after 36814 cycles, expected state 4

We read each module alone through Yosys, put it into the RTL bench, and only
the merge failed. Its round robin wrote grant bits at computed indices and
read grant back in the same loop; the Yosys reading granted a different
buffer, and a cycle-by-cycle comparison of the two readings differed in the
fourth cycle. The merge now rotates the requests and picks the first
(c075034, f9f1563), which both readings and the original loop agree on over
2,000 random cycles. The same whole-top reading then failed only
test=reg_reset, where reg_ack fell one reg_clk edge later than the interface
states; the synchronized reg_rst_n now clears the port directly (8070955).

.. list-table::
   :header-rows: 1

   * - Commit
     - Bench runs
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - 8bfa3d9
     - 0 of 10
     - not run
     - not run
     - not run
     - not run
   * - c779d76
     - 10 of 10
     - not run
     - not run
     - no reading
     - no reading
   * - 02500ea
     - 10 of 10
     - not run
     - not run
     - 4 survivors, bar met
     - bar met
   * - 695e548
     - 10 of 10
     - 99.8%
     - 99.0%
     - not run
     - not run
   * - b09c24b
     - 10 of 10
     - 100%
     - 99.8%
     - 30 of 30
     - 20 of 20
   * - b262703
     - 10 of 10
     - 100%
     - 99.8%
     - 30 of 30
     - 20 of 20
   * - e3d7a80
     - 10 of 10
     - 100%
     - 99.8%
     - 30 of 30
     - 20 of 20

The last row is build/bench/top (``signoff run signoff/hje_top.toml --only
lock,design,bench,coverage,mutants``). Its figures: host_tuples_per_cycle
1.845 over a build of 16,384 tuples, receive_tuples_per_cycle 1.882,
probe_to_result_cycles 14, link_to_result_cycles 21, flush_cycles 183.

At the partitions (``--only bench,mutants``), the slice keeps one survivor
at b262703 (build/bench/slice) and the shuffle two at f9f1563
(build/bench/shuffle), each level above its bars. The shuffle's bench passes
13 of 13 at b262703.

The survivors at 02500ea each got a test: a credit count set above the
granted K (a K = 1 build to every destination while the controller holds
each batch), COUNT decoded at CTRL's address (the register map is read back
after every reset), payload bit 30 of odd tuples (payloads now carry random
bits [30:20]) and a bucket valid bit stuck at 1 (the second workload join
probes keys that only the first one built).

What was not covered or not run:

- The branch of the receive side's credit return that owes two or more
  slots at once (hje_shuffle_rx.sv, owed_out) was never taken.
- The slice level kept three survivors before b09c24b. Two, a drop that was
  not counted as a build, are caught since then by reading each slice's
  build count. The third, bit 26 of the probe counter, needs 2^26 probes and
  stays.
- The shuffle keeps two. One holds lane 1's done flag of slot 7 for one
  cycle only, which shows only when lane 1 finishes that slot before lane 0;
  the stall run fills slot 7 with odd-count batches, but no run was seen to
  order the lanes that way. The other inverts one slot's age, and batch
  order between slots is free at the ports.
- probe_to_result_cycles is the port-to-port latency less 7 cycles of the
  receive stage, a constant of the bench that the plan does not yet state.
- All ten runs also pass in the simulator with a 1 ns/1 ps timescale, and
  test=min_reset, core_reset and reg_reset pass there from three random
  two-state starts of hje_top (local runs at 9d1bac7). The three starts gave
  the same figures, so we could not confirm that the start state was drawn.
- The gate-level runs of the top and the shuffle were not run: their
  netlists predate the RTL changes of this record. The slice's pass 20 of 20
  (build/bench/slice_gatesim) since the fabric model waits for the first
  reset before it judges any beat (5964275).
