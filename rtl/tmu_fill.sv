// ============================================================================
// tmu_fill.sv
// Miss send and fill return on the tex_clk side
// ============================================================================

module tmu_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // fab_clk phase
  input  logic         aligned,
  input  logic         fab_down,

  // Banks
  input  logic [15:0]  send_request,
  input  logic [575:0] slot_addr,
  output logic [15:0]  send_grant,
  output logic         replay,
  output logic [3:0]   fill_valid,
  output logic [1:0]   fill_slot,
  output logic         fill_error,
  output logic [127:0] fill_data,

  // Read requests to the fab side
  output logic         tex_alive,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [1:0]   read_bank,
  output logic [1:0]   read_slot,
  output logic [35:0]  read_addr,

  // Responses from the fab side
  input  logic         response_deliver,
  input  logic         response_event,
  input  logic [1:0]   response_bank,
  input  logic [1:0]   response_slot,
  input  logic         response_error,
  input  logic [127:0] response_data,

  output logic         error_event
);

  // --------------------------------------------------------------------------
  // Reset indication
  // --------------------------------------------------------------------------
  // Low from the first cycle of tex reset, so the fab side sees at least one
  // of its edges with it low and discards the reads still owed.
  always_ff @(posedge clk) begin
    if (!rst_n)
      tex_alive <= 1'b0;
    else
      tex_alive <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Miss selection
  // --------------------------------------------------------------------------
  // The banks' requests are registered here first, so the pick and the
  // address mux start at local flops and not across the memory row. The
  // registered copy drops the slot granted in the same cycle, whose sent
  // flag the bank sets only at that edge.
  logic [15:0] request;
  logic [3:0]  pointer;
  logic [15:0] upper;
  logic [3:0]  pick;
  logic        pick_valid;
  logic        read_fire;
  logic        read_load;
  logic        read_clk;

  function automatic logic [3:0] lowest(input logic [15:0] bits);
    lowest = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i])
        lowest = 4'(i);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 16'd0;
    else
      request <= send_request & ~send_grant;
  end

  // Round robin over bank-major slots, starting at the pointer
  assign upper      = request & ~((16'd1 << pointer) - 16'd1);
  assign pick       = (|upper) ? lowest(upper) : lowest(request);
  assign pick_valid = |request;
  assign read_fire  = aligned & read_valid & read_ready;
  assign read_load  = pick_valid & ~fab_down & (~read_valid | read_fire);
  assign send_grant = read_load ? (16'd1 << pick) : 16'd0;

  // While the fab side is in reset every miss is sent again, so the read
  // register is emptied and the banks clear their sent flags.
  assign replay = fab_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      pointer    <= 4'd0;
    end else begin
      if (fab_down)
        read_valid <= 1'b0;
      else if (read_load)
        read_valid <= 1'b1;
      else if (read_fire)
        read_valid <= 1'b0;
      if (read_load)
        pointer <= pick + 4'd1;
    end
  end

  tmu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bank <= pick[3:2];
    read_slot <= pick[1:0];
    read_addr <= slot_addr[36*pick +: 36];
  end

  // --------------------------------------------------------------------------
  // Fill register
  // --------------------------------------------------------------------------
  // Loaded only on aligned edges, so it holds for the bank's write cycle and
  // its forward cycle.
  logic take;
  logic fill_clk;

  assign take = aligned & response_deliver;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid  <= 4'b0000;
      error_event <= 1'b0;
    end else begin
      fill_valid  <= take ? (4'b0001 << response_bank) : 4'b0000;
      error_event <= aligned & response_event;
    end
  end

  tmu_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .clk_gated   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_slot  <= response_slot;
    fill_error <= response_error;
    fill_data  <= response_data;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  // The state is random until the first reset
  logic reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // A registered request is still raised by its bank
  a_request_live : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    (request & ~send_request) == 16'd0);
`endif

endmodule
