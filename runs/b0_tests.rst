B0 tests
========

B0 puts each memory clock pin behind its own clock gate (hje_icg), enabled
exactly in the cycles in which that port reads or writes, and carries A1's two
rules in the base RTL: a full batch needs two credits at its destination, and
each slice has a sticky dropped-build flag in bit 0 of status word 0. The
locked bench, A1's, already passes on B0 at the top. The benches below test
what it cannot see: the gated clocks themselves, the wrappers at the edges of
their enables, and the two rules at the partition levels with the partition
as the DUT. They live in b0/tb and run in Verilator, as sign-off runs them,
and in the simulator.

Benches
-------

.. list-table::
   :header-rows: 1

   * - Module
     - DUT
     - Runs
     - Checks
   * - hje_b0_slice_tb
     - hje_slice
     - memories, drop_flag, random (seeds 1, 2)
     - Flag, counters and matches against a model of the table, and both
       SRAM wrappers beside the slice
   * - hje_b0_shuffle_tb
     - hje_shuffle
     - memories, last_credit, flush (K = 2, seeds 1 and 2; K = 4, seed 3),
       receive (seeds 1, 2)
     - Credit rule, flush order, batch contents and CRC-32, lane release
       order, and both register file wrappers beside the partition
   * - hje_b0_top_tb
     - hje_top, held in reset
     - memories (seeds 1, 2)
     - All four wrappers at once, and no engine output active in reset

Each run ends with BENCH PASS or BENCH FAIL and has a watchdog (60,000,
40,000 and 20,000 cycles). The longest run takes 2,140 cycles, well under a
second in either simulator.

The shared parts are hje_b0_gate_check (one gated clock), hje_b0_rf_test and
hje_b0_sram_test (one wrapper each, with its reference memory) and
hje_b0_pkg (enable patterns). They reuse the locked bench's package for the
failure count, the random numbers, the hashes and the header format.

Gated memory wrappers
~~~~~~~~~~~~~~~~~~~~~

Each wrapper test places its own instance of the wrapper beside the DUT,
because a bench may not reach inside the DUT. It reads the wrapper's gated
clock nets (write_clk, read_clk, macro_clk) and the macro model's array by
name.

- Gate. At every rising edge of clk the gated clock must rise if, and only
  if, the enable stood high at the end of the low phase, and every edge of the
  gated clock must fall at the time of the same edge of clk. The checker
  holds the enable as the gate's latch would, open while clk is low.
- Enable arrival. Each cycle's enable arrives early (in the high phase after
  the previous edge, as from a flop), late (first the other value in the high
  phase, then its own in the low phase) or as a pulse (an idle cycle whose
  enable rises and falls while clk is high). A late enable must act and a
  pulse must not.
- Patterns. Each port follows its own row of 1-0-1, 0-1-0, single cycles,
  alternation, bursts of 16 to 40 cycles and idle stretches of 8 to 20, so
  every burst has a first and a last cycle beside an idle one. Each wrapper
  is first filled and read back in two bursts over every address.
- Reference. Every access is checked against a reference memory. Read data
  is compared in the low phase of every cycle and must hold through idle
  cycles, and every word of the macro is compared with the reference in every
  cycle, so contents hold while the clock is stopped.
- Two ports. The register files run 64 cycles with both ports on, half on one
  address (the old word must come back) and half on two, and then 64 random
  cycles of both.
- Single port. The SRAMs take a write enable in idle cycles too, which must
  write nothing, and every enabled cycle returns the old word.

A run fails if its plan left out a same-address or two-address cycle, an idle
cycle of a port, an enable moved in the high phase or, on the SRAMs, an idle
cycle with the write enable high.

Dropped-build flag
~~~~~~~~~~~~~~~~~~

The slice bench sends entries against the input credits, one or two a cycle,
and returns match credits late at random, which fills the match FIFO and
stalls probes. A model of the table places each build in the first free slot,
else the free stash entry, else drops it, and gives the matches of each probe
in the order slot 0, slot 1, stash.

- A monitor reads status word 0 in every cycle in which it is selected. The
  flag may rise only after a build that the model drops has been sent, and
  once read set it must read set until a clear or a core reset is sent.
- test=drop_flag fills bucket 37 and stash entry 5, fills bucket 300 (the
  other bank) with a free stash entry, and sends a build to bucket 38 on the
  full stash entry: none of these may set the flag. The fourth build to
  bucket 37 is dropped and must set it, and builds that find room and probes
  behind it in the same stream, among them a probe of the dropped key, leave
  it set. A new join clears it with the counters, a second drop sets it again
  and a core reset clears it.
- test=random runs six joins over two to seven buckets and three stash
  entries, so drops come often, with probes among the builds and one sparse
  join with no drop.

At each idle point the bench compares words 0 to 5 with the model: the flag,
idle, builds done (the dropped ones included), probes, matches and stash
builds.

Credit rule
~~~~~~~~~~~

The shuffle bench plays the port controller. It sends the reset run with K
credits a destination, checks the engine's reset run and the credit header
after it, and returns each batch's credit after a delay of its destination.
Every batch header is checked against the controller's own count, which is
never below the engine's, because every return is counted before it can reach
the engine. A full batch that finds fewer than two credits fails, as does any
batch with none.

- test=last_credit sends 103 tuples to destination 5 (three full batches and
  seven more) and holds its returns for 150 cycles. After the first full
  batch the engine must wait with one credit, which status word 4 must show.
  A second phase sends 422 tuples over seven destinations and never returns
  the credit of a destination's last full batch, so every end-of-stream batch
  leaves on the kept credit.
- test=flush runs four phases (build and probe of two joins) of random
  streams with host gaps, fab_tx_ready stalls of up to 40% and return delays
  of 3 to 92 cycles, again keeping back the last full batch's credit.

Every batch is checked for its source, phase and join bits, its tuples in
host order for its destination, its CRC-32 and CRC-16, and zero padding.
End-of-stream batches must come in order 0 to 7, with no batch after them to
that destination, and tx_done must rise within 200 + 8n cycles of the start
for n tuples.

test=receive keeps a build open and sends 40 to 60 batches of 1 to 32 tuples
to this node against the lane-buffer slots that the engine grants, while the
lane credits are held back for long stretches, so slots are freed and filled
again out of index order. Each lane must give its half of every batch (lane 0
the even tuples) in the order in which the batches arrived, with the hash
fields of each entry, and all eight slots must come back at the end.

Sign-off
--------

Each level ran alone at three threads, the slice and the top on the benches
of commit 736de9e and the shuffle's second run on those of 2b8420a:

::

   signoff run signoff/hje_LEVEL_b0.toml --only lock,design,bench,coverage,mutants -j 3 --out build/b0/function/hje_LEVEL

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines, branches
     - Mutants, all
     - Mutants, control
   * - hje_slice
     - 11 runs pass
     - 100%, 100% (191, 73)
     - 30 of 30
     - 19 of 20
   * - hje_shuffle
     - 12 runs pass
     - 100%, 99.7% (720, 300 of 301)
     - 30 of 30
     - 20 of 20
   * - hje_top
     - 12 runs pass
     - 100%, 99.8% (1,172, 485 of 486)
     - 30 of 30
     - 20 of 20

The locked bars are 26 of 30 and 14 of 20. Sign-off's bench check runs the
design's own bench alone. The extra benches run in coverage and mutants,
where every one of their runs passed on the RTL as Yosys reads it, so the
names that they read inside their own wrappers survive that reading.

::

   PASS  mutants      2 of 2 items passed, 660 s
           note: survivor 106 (control): build/b0/src/rtl/hje_slice.sv:334: bit 26 of
           'probe_count + 32'd1' stuck at 0 in 'probe_count <= probe_count + 32'd1;'

The first shuffle run left one survivor, which no bench had reached,
because only the locked bench sends batches to the receive side and it does
not hold the lanes long enough for the lane buffers to fill out of order:

::

   note: survivor 25 (all): build/b0/src/rtl/hje_shuffle_rx.sv:459:
   u_rx.slot_fill[1] inverted as the condition of 'older[i][j] <= 1'b1;'

The mutant makes slot 0 always older than slot 1, so a batch refilled into
slot 0 leaves before an older one in slot 1. We added test=receive to the
shuffle bench (above). On a copy with this change it fails with seeds 1 and 2
(``lane 1 gives tuple 57e6bbd9932ac914 out of batch order``) and passes with
seed 3, so both failing seeds are in the configuration. The second run
catches it in hje_b0_shuffle_tb test=receive,seed=2.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All
     - Control
     - Survivor
   * - hje_shuffle
     - before test=receive
     - 29 of 30
     - 20 of 20
     - slot age, hje_shuffle_rx.sv:459
   * - hje_shuffle
     - after
     - 30 of 30
     - 20 of 20
     - none
   * - hje_slice
     - only run
     - 30 of 30
     - 19 of 20
     - bit 26 of the probe counter

The slice's survivor is bit 26 of probes done (status word 2). Reaching it
takes 2^26 probes, about 67 million cycles, which no bench run of a few
seconds can do, so it stays. Bit 26 of a counter is the case that the bars
allow for. Each run took 10 to 16 minutes at three threads (mutants 559 to
930 s), most of it the locked bench.

Coverage misses one branch at the shuffle and the top:
hje_shuffle_rx.sv:576, the arm of ``owed_total >= 4'd2`` where two or more
freed slots are owed at once. No bench frees two slots in one cycle.

Checks seen to fail
-------------------

Each check was run once on a bad copy in build/b0/tb_work/bad (Verilator),
and never on the RTL itself.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - First lines
   * - hje_sram_256x128 gate enable tied high
     - slice memories
     - gated clock rose 1 times in a cycle whose enable was 0
   * - hje_sram_128x64 gate enabled by we
     - slice memories
     - gated clock rose 0 times in a cycle whose enable was 1; read data
       0000000000000000, expected 5e20a06762e910fc
   * - hje_rf_64x64 write gate enable tied high
     - shuffle memories
     - hje_rf_64x64 write port: gated clock rose 1 times in a cycle whose
       enable was 0
   * - hje_rf_128x64 read gate enabled by wen
     - shuffle memories, top memories
     - hje_rf_128x64 read port: gated clock rose 1 times in a cycle whose
       enable was 0
   * - Gate cell as a plain AND of clk and enable
     - slice and shuffle memories
     - word 0 holds 9dcf8ede..., expected 0000...; gated clock rose 1 times in
       a cycle whose enable was 0
   * - A0 arbiter
     - last_credit, flush K = 2 seed 1
     - full batch to destination 5 on its last credit, end of stream still to
       go; destination 5 holds 0 credits while its batches wait, expected 1
   * - Flag that is not sticky
     - drop_flag, random seed 1
     - dropped-build flag fell without a clear
   * - A0 slice (no flag)
     - drop_flag, random seed 1
     - after the first drop: flag reads 0 after 2 dropped builds

The same three faults stand in hje_top_b0.toml as [[fault]] entries on the
build/b0/src copies: the A0 grant rule, the non-sticky flag and the lane
buffer's read gate on the write enable.

Weaknesses
----------

- The gated clocks inside the partitions are not watched, because a bench may
  not reach inside the DUT. The wrapper tests check each wrapper alone, and
  the partitions' own enables are tested only through their results.
- The wrapper tests read the wrappers' clock nets and the macro model's array
  by name. A renamed net or model breaks them, and they cannot run on a
  netlist.
- CI runs ``--only lock,design,bench`` on the B0 top, which runs A1's bench
  and none of these. ``make b0-tests`` (added after these runs, and run by
  CI) runs each of them in the simulator and passes a run only on the
  simulator's exit 0 and the bench's BENCH PASS: 4, 7 and 2 runs at the
  slice, shuffle and top pass. ``make b0-tests-case`` swaps in a slice whose
  flag is not sticky, and its drop_flag run fails with 181 errors, as it must.
- At K = 4 the A0 rule passes the flush runs, because the case of a full batch
  on the last credit does not arise there. The K = 2 runs carry that check.
- Checks are at zero delay. Whether the enable meets the gate's setup before
  the rising edge is left to timing.
- Some runs end a few cycles apart in Verilator and the simulator (slice
  random seed 1 at 1,071 and 1,070, shuffle flush seed 1 at 2,131 and 2,182),
  because a few bench processes read at the clock edge what others change
  there, and the two order them differently. Every run passes in both.
- No bench frees two lane-buffer slots in one cycle (the uncovered branch
  above).

Not run
-------

- gatesim and faults for the B0 configurations. The three [[fault]] entries
  were checked by hand on the benches, as above, but not by sign-off.
- The simulator ran every configured run once outside sign-off (slice 4,
  shuffle 7, top 2), and every one passed. No make target runs it.
