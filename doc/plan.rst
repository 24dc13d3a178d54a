Huangpu-HJE plan
================

Partition interfaces
--------------------

Every partition runs on clk alone and is reset by rst, a registered
synchronous reset that the top drives from its synchronized core reset. The
top's own logic is reset by a register fed from the same synchronizer stage,
so both sides of every boundary leave reset in the same cycle. Every partition
pin is driven by a flop or feeds one directly.

Data moves across a boundary under credits. The sender starts with as many
credits as the receiver has buffer entries (HOST_CREDITS, LANE_CREDITS,
SLICE_IN_CREDITS and MATCH_CREDITS in rtl/hje_pkg.sv), sends one entry per
credit with a one-cycle valid, and the receiver returns one credit for each
entry it frees as a one-cycle pulse. Credits count from the first cycle after
rst.

Shuffle partition (hje_shuffle)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Description
   * - clk, rst
     - in
     - Clock and registered reset
   * - rst_done
     - out
     - High from the first cycle after rst in which the partition can take
       traffic
   * - scan_en, scan_in[5:0], scan_out[5:0]
     - in, in, out
     - Scan; scan_out is driven low in the RTL
   * - cfg_node[2:0]
     - in
     - NODE register
   * - cmd_start, cmd_probe, cmd_join, cmd_count[31:0]
     - in
     - One-cycle phase start, with its kind (1 probe), join bit and tuple count
   * - seq_state[2:0], seq_join
     - in
     - Sequencer state and join bit, registered in the top
   * - host_valid, host_data[127:0], host_credit
     - in, in, out
     - Host beats from the top's ingress, HOST_CREDITS deep
   * - fab_tx_valid, fab_tx_ready, fab_tx_data[127:0]
     - out, in, out
     - Fabric transmit, connected straight to the top's ports
   * - fab_rx_valid, fab_rx_ready, fab_rx_data[127:0]
     - in, out, in
     - Fabric receive, connected straight to the top's ports
   * - lane_valid[1:0], lane0_data[82:0], lane1_data[82:0], lane_credit[1:0]
     - out, out, out, in
     - Two lanes to dispatch, LANE_CREDITS deep each. A lane entry is
       {probe, slice[1:0], stash[6:0], bucket[8:0], tuple[63:0]}
   * - tx_done
     - out
     - Every tuple of the current phase and every end-of-stream batch sent
   * - rx_done
     - out
     - Receive side of the current phase done
   * - link_error
     - out
     - Sticky link error
   * - status_sel[2:0], status_word[31:0]
     - in, out
     - Status word selected by SELECT

Join slice (hje_slice)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Description
   * - clk, rst, rst_done
     - in, in, out
     - As for the shuffle partition
   * - scan_en, scan_in[5:0], scan_out[5:0]
     - in, in, out
     - Scan; scan_out is driven low in the RTL
   * - join_clear
     - in
     - One-cycle pulse at a build start: clears every valid bit and the counters
   * - in_valid[1:0], in0_data[80:0], in1_data[80:0], in_credit
     - in, in, in, out
     - Tuples from dispatch, SLICE_IN_CREDITS deep. Both lanes can write in one
       cycle, lane 0 first. An entry is {probe, stash[6:0], bucket[8:0],
       tuple[63:0]}. The slice frees at most one entry a cycle.
   * - match_valid, match_data[96:0], match_credit
     - out, out, in
     - Matches to the merge, MATCH_CREDITS deep. A match is {stash_hit,
       key[31:0], build_payload[31:0], probe_payload[31:0]}
   * - idle
     - out
     - Input FIFO empty, nothing in the pipeline, match FIFO empty
   * - status_sel[2:0], status_word[31:0]
     - in, out
     - Status word selected by SELECT

Probe to result
~~~~~~~~~~~~~~~

A probe's match must reach res_out_valid within 16 cycles of the lane buffer's
read data, without contention. The stages are shared out as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
     - Cycles at most
   * - Shuffle
     - Lane-buffer read data
     - Lane pins
     - 2
   * - Top dispatch
     - Lane pins
     - Slice input pins
     - 2
   * - Slice
     - Slice input pins
     - Match pins
     - 7
   * - Top merge
     - Match pins
     - res_out_valid
     - 4
