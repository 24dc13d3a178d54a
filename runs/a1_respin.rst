A1 respin from the A0 databases
===============================

A1 makes two changes to the signed-off A0 design: the transmit arbiter keeps
each destination's last credit for its end-of-stream batch, and each slice
gets a dropped-build flag in bit 0 of its status word 0. Both are built from
spare cells alone, rewired on V1 and above on the A0 final databases by the
functional ECO stage (flow/functional_eco.tcl) with the change scripts in
eco/a1. The RTL and bench changes are patches in eco/a1, applied to a copy of
the sources in build/a1/src. These runs were made in the working build at
commits 8be8292 (ECO stage) to 19238d4, on A0 layouts whose digests equal
runs/a0_products.sha256.

ECO
---

Each change script finds the changed logic by query. In the shuffle, each
destination's no-credit term is the one cell that reads exactly the inverted
outputs of its three credit count registers (an AND3), and its readers that
also read the inverted batch_ready are the full-batch request. Those pins
move to a new term, fewer than two credits, in a spare AO22. The one other
reader, the end-of-stream request's inverter, keeps the old term. In the
slice, the flag is the nearest spare flop to w_drop that does not end a scan
chain, and status bit 0's next state is ORed with the flag while
status_select is 0.

.. list-table::
   :header-rows: 1

   * - Partition
     - Spare cells (limit 30)
     - Nets with new pins
     - Router DRC
     - Setup, hold (stage, ps)
     - Slack through the change (ps)
   * - hje_shuffle
     - 8 AO22, 5.0 to 19.1 um from their pins
     - 36
     - 0
     - +15.2, +9.3
     - +344.6 (credits to decided_dest)
   * - hje_slice
     - 7 (flop, AOI21, INV, 2 NAND2, NOR2, AO22), 6.2 to 23.5 um
     - 16
     - 0
     - +49.5, +8.3
     - +431.9 (into status_word[0])

The stages' worst paths are A0's own (u_rx in the shuffle), so their slack
did not move. Each ECO took under two minutes at four threads, detailed
routing included. The router also moved neighbours of the rerouted nets:
sign-off counts 157 rerouted nets in the shuffle and 16 in the slice, with no
cell added, removed, resized or moved.

Equivalence
-----------

``make LEVEL-a1-equiv`` proves each patched netlist equal to the A1 RTL.

::

    hje_shuffle: Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free
    hje_slice:   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
                 name the reset, which may be rst=1
    hje_slice:   Verdict: EQUIVALENT (exit 0) ... the run starts from a reset, 3 ticks of clk: rst=1

The slice's flag sits in a spare flop (spare_26_14) whose name the RTL does
not know. From any power-up the proof found no pairing for it. Started from
three cycles of rst, which the registered clear needs to reach the flag, it
passes, so the A1 proofs start from that reset. Sign-off's equiv (against the
A1 netlist synthesized from the A1 RTL) and rtl checks pass at both
partitions.

Sign-off
--------

The first whole runs failed frozen on layer M1::

    fail layer/M1: 13 changes: _00161_ (VIA12 new at 75.465 88.335), ...

Every rewired pin takes a new V1 via, which the layer list counts as an M1
change, although its M1 enclosure lies inside the cell's pin. The A1
configurations now keep placement, base layers, clock tree, pins, pin order
and outline, and M1 is held by the layer comparison below. The same runs
failed the bench on the A0 testbench's idle-transmit assertion, which expects
a full batch to go on a single credit, before the A1 bench patch landed.
With both changes:

::

    SIGNOFF PASS hje_slice_a1: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS hje_shuffle_a1: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Host tuples a cycle
     - Mutants, all and control
   * - hje_slice_a1
     - +51.0
     - +8.2
     - 22.27
     - 1.819
     - 100%, 95%
   * - hje_shuffle_a1
     - +29.4
     - +8.6
     - 133.79
     - 1.819
     - 96.7%, 100%

Host throughput falls from 1.845 to 1.819 tuples a cycle under A1, above the
1.75 goal. A full batch that finds one credit now waits for a second.

The top's A1 layout is a byte copy of A0's, with the A1 partitions in its
GDS and views. Its first whole run ended in SIGNOFF FAIL on frozen alone,
beside ir under its 'tool:' row::

    ERROR frozen       0 of 1 items passed, 3 s
            error run: frozen.start is the final layout itself

Sign-off refuses a frozen start whose layout equals the final one, even
from a copy in another folder. The top's [frozen] table now starts from the
A0 netlist and holds the netlist, ports and clock tree (PASS, 3 of 3). Its
placement and base layers are not judged by that check, and rest on the copy
and on the layer comparison below. Every other check passed, levels (both
A1 partitions' runs) among them: setup +12.4 ps, hold +2.4 ps, 227.8 mW. Its
two faults, the A0 grant rule put back in the A1 sources and a flag that is
not sticky, each fail the A1 bench (faults, 2 of 2).

Layer comparison and spares
---------------------------

``make check-layer-xor`` XORs A0 and A1 layer by layer. No layer below V1
differs at any level, and the A1 changes lie on M2 to M5 and V1 to V4::

    hje_shuffle: 20/0 M2 2739 shapes, 21/0 V1 197, 25/0 V2 1038, 30/0 M3 4127,
                 35/0 V3 723, 40/0 M4 1661, 45/0 V4 577, 50/0 M5 830; PASS
    hje_slice:   20/0 M2 185, 21/0 V1 52, ... 50/0 M5 86; PASS
    hje_top:     20/0 M2 3939, 21/0 V1 405, ... 50/0 M5 1174; PASS

``make check-spare-report`` lists the spares that A1 used and those left.
After A1, 109 unused spares lie within 25 um of the transmit arbiter's centre
(8 AO22 among them) and 103 within 25 um of stage W.

Flat timing
-----------

``make check-flat-timing-a1`` times the A0 top with the A1 partitions' final
netlists and parasitics: setup +14.2 ps (SS func, u_shuffle/spare_4_14 to
scan_out[11]) and hold +2.6 ps (FF), both modes, PASS.

Not checked
-----------

- Sign-off's mutants are drawn across all modules. Of the slice's 50, one
  fell in the flag's logic (its set value stuck at 1) and was caught. None of
  the shuffle's fell in the credit test. Nine mutants of the A1 logic were
  tried by hand in the simulator while the bench was written, and every one
  that changes behaviour was caught. Two of them stand as faults of the A1
  top's sign-off (the A0 grant rule put back, a flag that is not sticky).
- The bench's credit monitor counts the credits that the fabric model has
  granted, less those in use, so a credit return still on its way into the
  engine can hide a violation for a cycle.
- test=credit_deadlock watches the deadlock for 2,500 cycles, not forever.
