// One lane of the shuffle's lane output, from lane-buffer reads to the dispatch pins.
module hje_shuffle_lane
  import hje_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [7:0]        slot_release,
  input  logic [63:0]       slot_before,     // [8*i+j] slot i older than slot j
  input  logic [7:0]        slot_commit,
  input  logic [7:0]        slot_empty,      // no tuple of the slot in this lane
  input  logic [31:0]       slot_last_row,
  input  logic [7:0]        slot_probe,
  output logic [7:0]        slot_done,
  output logic              read_enable,
  output logic [6:0]        read_addr,
  input  logic [63:0]       read_data,
  input  logic              credit,
  output logic              idle,
  output logic              out_valid,
  output logic [LANE_W-1:0] out_data
);

  // HASH
  // reflected CRC-32C, least significant bit first
  function automatic logic [31:0] key_crc(input logic [31:0] state, input logic [31:0] key);
    logic [31:0] crc;
    logic        feedback;
    crc = state;
    for (int i = 0; i < 32; i++) begin
      feedback = crc[0] ^ key[i];
      crc = (crc >> 1) ^ ({32{feedback}} & 32'h82F63B78);
    end
    return crc;
  endfunction

  // Each hash bit is the parity of a fixed set of key bits, built as one
  // balanced XOR tree.
  function automatic logic [31:0][31:0] key_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int j = 0; j < 32; j++) begin
      column = key_crc(32'd0, 32'd1 << j);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0] KEY_MASK = key_masks();
  localparam logic [31:0]       KEY_BASE = ~key_crc(32'hFFFFFFFF, 32'd0);

  // OUTPUT BUFFER AND CREDITS
  logic        fetch_valid;       // read data arrives this cycle
  logic        fetch_probe;
  logic        head_valid;
  logic        head_probe;
  logic [63:0] head_tuple;
  logic        tail_valid;
  logic        tail_probe;
  logic [63:0] tail_tuple;
  logic        head_load;
  logic        credit_q;
  logic [2:0]  credit_count;
  logic        send;
  logic [1:0]  occupancy;
  logic        room;

  assign send = head_valid & ((credit_count != 3'd0) | credit_q);
  assign head_load = ~head_valid | send;
  assign occupancy = {1'b0, fetch_valid} + {1'b0, head_valid} + {1'b0, tail_valid};

  // Two entries cover the read in flight and the one waiting for a credit.
  assign room = (occupancy < 2'd2) | ((occupancy == 2'd2) & send);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      credit_q <= 1'b0;
      credit_count <= 3'(LANE_CREDITS);
      out_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= tail_valid | fetch_valid;
      end
      if (tail_valid) begin
        tail_valid <= ~head_load | fetch_valid;
      end else begin
        tail_valid <= fetch_valid & ~head_load;
      end
      credit_q <= credit;
      credit_count <= credit_count + {2'd0, credit_q} - {2'd0, send};
      out_valid <= send;
    end
  end

  // slice, stash and bucket of the head tuple
  logic [STASH_LSB+STASH_W-1:SLICE_LSB] hash;

  always_comb begin
    for (int i = SLICE_LSB; i < STASH_LSB + STASH_W; i++) begin
      hash[i] = KEY_BASE[i] ^ (^(head_tuple[63:KEY_LSB] & KEY_MASK[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_tuple <= tail_valid ? tail_tuple : read_data;
      head_probe <= tail_valid ? tail_probe : fetch_probe;
    end
    if (~tail_valid | head_load) begin
      tail_tuple <= read_data;
      tail_probe <= fetch_probe;
    end
    out_data <= {head_probe, hash[SLICE_LSB+:2], hash[STASH_LSB+:STASH_W], hash[BUCKET_LSB+:BUCKET_W], head_tuple};
  end

  // SLOT CHOICE
  // The next slot is chosen a cycle ahead so that a lane moves from one
  // batch to the next without a gap.
  logic       current_valid;
  logic [2:0] current_slot;
  logic       current_probe;
  logic [3:0] row;
  logic [3:0] last_row;
  logic       next_valid;
  logic [2:0] next_slot;
  logic [7:0] done;
  logic       issue;
  logic       finish;
  logic       take;
  logic [7:0] candidate;
  logic [7:0] oldest;
  logic [2:0] oldest_slot;

  assign issue = current_valid & room;
  assign finish = issue & (row == last_row);
  assign take = (~current_valid | finish) & next_valid & slot_release[next_slot];

  always_comb begin
    candidate = slot_release & ~done;
    if (current_valid) begin
      candidate[current_slot] = 1'b0;
    end
    if (take) begin
      candidate[next_slot] = 1'b0;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      oldest[i] = candidate[i];
      for (int j = 0; j < 8; j++) begin
        if (candidate[j] & slot_before[8*j+i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    oldest_slot = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (oldest[i]) begin
        oldest_slot = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      current_valid <= take | (current_valid & ~finish);
      next_valid <= |candidate;
    end
  end

  always_ff @(posedge clk) begin
    next_slot <= oldest_slot;
    if (take) begin
      current_slot <= next_slot;
      current_probe <= slot_probe[next_slot];
      last_row <= slot_last_row[4*next_slot+:4];
      row <= 4'd0;
    end else if (issue) begin
      row <= row + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (slot_commit[s]) begin
        done[s] <= slot_empty[s];
      end else if (finish & (current_slot == 3'(s))) begin
        done[s] <= 1'b1;
      end
    end
  end

  assign slot_done = done;

  // LANE-BUFFER READ
  assign read_enable = issue;
  assign read_addr = {current_slot, row};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
    end
    fetch_probe <= current_probe;
  end

  assign idle = ~current_valid & ~fetch_valid & ~head_valid & ~tail_valid & ~out_valid;

endmodule
