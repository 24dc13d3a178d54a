// Register port: four-phase handshake in reg_clk, carried into clk by toggles.
module hje_top_regport (
  input  logic        clk,
  input  logic        core_reset,    // synchronized rst_n, active high
  input  logic        parts_ready,
  input  logic        scan_en,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,     // read data for acc_addr while acc_valid
  input  logic        reg_clk,
  input  logic        reg_reset,     // synchronized reg_rst_n, active high
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata
);

  // RESET HANDSHAKE, CLK HALF
  // A core reset holds core_hold until the register half is seen in reset,
  // so the other half resets even when rst_n is shorter than a reg_clk cycle.
  logic core_hold;
  logic core_hold_next;
  logic reg_half_in_core;
  logic core_half_reset;
  logic reg_half_reset;

  hje_sync u_reg_half_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (reg_half_reset),
    .q   (reg_half_in_core)
  );

  assign core_hold_next = core_reset || (core_hold && !reg_half_in_core);

  always_ff @(posedge clk) begin
    core_hold <= core_hold_next;
    core_half_reset <= core_hold_next || reg_half_in_core;
  end

  // RESET HANDSHAKE, REG_CLK HALF
  logic reg_hold;
  logic reg_hold_next;
  logic core_hold_in_reg;
  logic core_half_in_reg;
  logic port_rst;

  hje_sync u_core_hold_sync (
    .clk (reg_clk),
    .rst (1'b0),
    .d   (core_hold),
    .q   (core_hold_in_reg)
  );

  hje_sync u_core_half_sync (
    .clk (reg_clk),
    .rst (1'b0),
    .d   (core_half_reset),
    .q   (core_half_in_reg)
  );

  assign reg_hold_next = reg_reset || (reg_hold && !core_half_in_reg);

  always_ff @(posedge reg_clk) begin
    reg_hold <= reg_hold_next;
    reg_half_reset <= reg_hold_next || core_hold_in_reg;
  end

  // The synchronized reg_rst_n acts on the port directly as well, so that
  // reg_ack is low from the third reg_clk edge of a register reset.
  assign port_rst = reg_reset || reg_half_reset || core_half_in_reg;

  // PORT CAPTURE
  logic        request;
  logic        busy;
  logic        hold_clk;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;

  always_ff @(posedge reg_clk) begin
    request <= reg_req;
  end

  hje_icg u_hold_gate (
    .clk     (reg_clk),
    .enable  (!busy),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  // Address and data stay frozen from the request toggle until the access
  // is acknowledged, which is what lets clk take them without synchronizers.
  always_ff @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // REQUEST AND ACKNOWLEDGE, REG_CLK HALF
  logic        request_toggle;
  logic        ack_toggle;
  logic        ack_seen;
  logic        start;
  logic        complete;
  logic        dropped;       // request fell before the acknowledge
  logic        abandon;
  logic        rdata_clk;
  logic [31:0] read_hold;

  hje_sync u_ack_sync (
    .clk (reg_clk),
    .rst (port_rst),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  // An access starts only while reg_req is still high, since the hold
  // registers take the bus on the start edge and the bus is stable only while
  // reg_req is high. A request dropped before its start leaves nothing to
  // come back from the clk domain.
  assign start = !port_rst && !busy && request && reg_req;
  assign complete = busy && !reg_ack && (ack_seen == request_toggle);

  // An access whose request fell before its acknowledge, as when the host
  // drops it at a core reset, gets no acknowledge. Its completion only frees
  // the port, so that the next request cannot take it as its own. reg_req is
  // read here and not the request register, which would see the drop a cycle
  // late.
  assign abandon = dropped || !reg_req;

  // The toggle clears only once the clk half is seen in reset, because a
  // change that clk could still see would run the last access again.
  always_ff @(posedge reg_clk) begin
    if (core_half_in_reg) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (port_rst) begin
      busy <= 1'b0;
      reg_ack <= 1'b0;
      dropped <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (complete) begin
      reg_ack <= !abandon;
      busy <= !abandon;
      dropped <= 1'b0;
    end else if (reg_ack && !request) begin
      reg_ack <= 1'b0;
      busy <= 1'b0;
    end else if (busy && !reg_ack && !reg_req) begin
      dropped <= 1'b1;
    end
  end

  hje_icg u_rdata_gate (
    .clk     (reg_clk),
    .enable  (port_rst || (complete && !abandon)),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (port_rst) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_hold;
    end
  end

  // REQUEST AND ACKNOWLEDGE, CLK HALF
  logic request_sync;
  logic request_seen;
  logic take;
  logic access_clk;
  logic read_clk;

  hje_sync u_request_sync (
    .clk (clk),
    .rst (core_half_reset),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign take = !core_half_reset && parts_ready && (request_sync != request_seen);

  always_ff @(posedge clk) begin
    if (core_half_reset) begin
      request_seen <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= take;
      if (take) begin
        request_seen <= request_sync;
      end
    end
  end

  hje_icg u_access_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    acc_write <= hold_write;
    acc_addr <= hold_addr;
    acc_wdata <= hold_wdata;
  end

  // The acknowledge and its data clear only once the register half is seen
  // in reset, so reg_ack never rises on data that a core reset wiped.
  always_ff @(posedge clk) begin
    if (reg_half_in_core) begin
      ack_toggle <= 1'b0;
    end else if (acc_valid) begin
      ack_toggle <= request_seen;
    end
  end

  hje_icg u_read_gate (
    .clk     (clk),
    .enable  (reg_half_in_core || acc_valid),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reg_half_in_core) begin
      read_hold <= '0;
    end else begin
      read_hold <= acc_rdata;
    end
  end

endmodule
