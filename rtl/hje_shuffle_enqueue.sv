// Shuffle enqueue stage: places each beat's two tuples in the destination queues.
module hje_shuffle_enqueue (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic            beat_valid,
  input  logic [127:0]    beat_data,
  input  logic            beat_upper,
  input  logic            beat_last,
  input  logic [7:0]      beat_dest0,
  input  logic [7:0]      beat_dest1,
  output logic            advance,
  output logic [7:0]      write_even,
  output logic [7:0]      write_odd,
  output logic [7:0]      select_even,    // 1 writes the upper tuple
  output logic [7:0]      select_odd,
  output logic [7:0][5:0] addr_even,
  output logic [7:0][5:0] addr_odd,
  input  logic [7:0]      retire,
  output logic [7:0][4:0] open_count,
  output logic [7:0][1:0] open_slot,
  output logic [7:0]      crc_queue0,
  output logic [7:0]      crc_queue1,
  output logic            crc_pair,
  output logic            crc_roll,
  output logic            crc_close0,
  output logic            crc_close1,
  output logic [1:0]      crc_slot0,
  output logic [1:0]      crc_slot1,
  output logic [31:0]     crc_term0,
  output logic [31:0]     crc_term1,
  output logic            stream_done
);

  // IEEE CRC-32 TERM OF ONE TUPLE
  // The term from a zero state is linear in the tuple. Its rows are found at
  // elaboration, so that each bit is one balanced XOR tree.
  function automatic logic [31:0][63:0] term_rows();
    logic [31:0][63:0] rows;
    logic [31:0]       crc;
    for (int j = 0; j < 64; j++) begin
      crc = 32'd0;
      for (int i = 0; i < 64; i++) begin
        crc = (crc >> 1) ^ ({32{crc[0] ^ (i == j)}} & 32'hEDB88320);
      end
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = crc[i];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][63:0] TERM = term_rows();

  function automatic logic [31:0] tuple_term(input logic [63:0] bits);
    logic [31:0] term;
    for (int i = 0; i < 32; i++) begin
      term[i] = ^(TERM[i] & bits);
    end
    return term;
  endfunction

  // QUEUE POSITIONS
  // A position is {batch slot, tuple index}. The upper tuple of a beat that
  // goes to the same queue takes the next position, and opens the next batch
  // when the lower tuple closes one. Only when that batch's slot is still
  // taken, with three batches closed, does the upper tuple wait a cycle.
  logic [7:0][6:0] position;
  logic [7:0][6:0] upper_position;
  logic [7:0][2:0] used;            // closed batches not yet read out
  logic [7:0]      take0;
  logic [7:0]      take1;
  logic [7:0]      split;
  logic [7:0]      both;
  logic [7:0]      roll;            // lower tuple closes, upper opens the next batch
  logic [7:0]      pair;            // both tuples for this queue, before any wait
  logic [7:0]      room;
  logic [7:0]      close;
  logic            lower_done;
  logic            go;

  for (genvar q = 0; q < 8; q++) begin : g_queue
    assign take0[q] = beat_valid && !lower_done && beat_dest0[q];
    assign split[q] = take0[q] && beat_upper && beat_dest1[q] && position[q][4:0] == 5'd31 && used[q] == 3'd3;
    assign take1[q] = beat_valid && beat_upper && beat_dest1[q] && !split[q];
    assign both[q] = take0[q] && take1[q];
    assign roll[q] = both[q] && position[q][4:0] == 5'd31;
    assign upper_position[q] = position[q] + 7'(both[q]);
    assign room[q] = !(take0[q] || take1[q]) || used[q] != 3'd4;
    assign close[q] = (take0[q] && position[q][4:0] == 5'd31) || (take1[q] && upper_position[q][4:0] == 5'd31);

    // Bank writes go out before the other queues are checked. A beat held back
    // by another full queue writes the same rows again on its next try. The
    // data select needs no valid, since a bank takes data only when written.
    assign write_even[q] = room[q] && ((take0[q] && !position[q][0]) || (take1[q] && !upper_position[q][0]));
    assign write_odd[q] = room[q] && ((take0[q] && position[q][0]) || (take1[q] && upper_position[q][0]));
    assign pair[q] = !lower_done && beat_upper && beat_dest0[q] && beat_dest1[q];
    assign select_even[q] = beat_upper && beat_dest1[q] && !(position[q][0] ^ pair[q]);
    assign select_odd[q] = beat_upper && beat_dest1[q] && (position[q][0] ^ pair[q]);
    assign addr_even[q] = upper_position[q][0] ? position[q][6:1] : upper_position[q][6:1];
    assign addr_odd[q] = upper_position[q][0] ? upper_position[q][6:1] : position[q][6:1];

    assign open_count[q] = position[q][4:0];
    assign open_slot[q] = position[q][6:5];

    always_ff @(posedge clk) begin
      if (rst) begin
        position[q] <= 7'd0;
        used[q] <= 3'd0;
      end else begin
        if (start) begin
          position[q][4:0] <= 5'd0;
        end else if (go) begin
          position[q] <= position[q] + 7'(take0[q]) + 7'(take1[q]);
        end
        used[q] <= used[q] + 3'(go && close[q]) - 3'(retire[q]);
      end
    end
  end

  assign go = beat_valid && (&room);
  assign advance = !beat_valid || ((&room) && !(|split));

  always_ff @(posedge clk) begin
    if (rst) begin
      lower_done <= 1'b0;
    end else if (go) begin
      lower_done <= |split;
    end
  end

  // CRC STAGE REGISTERS
  logic [6:0] lane0_position;
  logic [6:0] lane1_position;

  always_comb begin
    lane0_position = 7'd0;
    lane1_position = 7'd0;
    for (int q = 0; q < 8; q++) begin
      lane0_position = lane0_position | ({7{beat_dest0[q]}} & position[q]);
      lane1_position = lane1_position | ({7{beat_dest1[q]}} & upper_position[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_queue0 <= 8'd0;
      crc_queue1 <= 8'd0;
      stream_done <= 1'b0;
    end else begin
      crc_queue0 <= go ? take0 : 8'd0;
      crc_queue1 <= go ? take1 : 8'd0;
      stream_done <= go && !(|split) && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    crc_pair <= |(both & ~roll);
    crc_roll <= |roll;
    crc_close0 <= lane0_position[4:0] == 5'd31;
    crc_close1 <= lane1_position[4:0] == 5'd31;
    crc_slot0 <= lane0_position[6:5];
    crc_slot1 <= lane1_position[6:5];
    crc_term0 <= tuple_term(beat_data[63:0]);
    crc_term1 <= tuple_term(beat_data[127:64]);
  end

endmodule
