// ============================================================================
// tmu_axi_master.sv
// AXI4 block-read master and read tracker on fab_clk
// ============================================================================

module tmu_axi_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_async,
  input  logic         scan_en,

  // Phase and reset indication
  output logic         toggle,
  input  logic         tex_alive,

  // Read requests from the tex side
  input  logic         read_valid,
  output logic         read_ready,
  input  logic [1:0]   read_bank,
  input  logic [1:0]   read_slot,
  input  logic [35:0]  read_addr,

  // Responses to the tex side
  output logic         response_deliver,
  output logic         response_event,
  output logic [1:0]   response_bank,
  output logic [1:0]   response_slot,
  output logic         response_error,
  output logic [127:0] response_data,

  // AXI4 read address channel
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,

  // AXI4 read data channel
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [3:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         axi_rlast
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int IDS = 16;

  // --------------------------------------------------------------------------
  // Phase toggle
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      toggle <= 1'b0;
    else
      toggle <= ~toggle;
  end

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------
  logic        queue_reset;
  logic        queue_valid;
  logic        queue_ready;
  logic [39:0] queue_data;
  logic [1:0]  queue_bank;
  logic [1:0]  queue_slot;
  logic [35:0] queue_addr;

  // Requests of a tex side that has gone into reset are dropped.
  assign queue_reset = ~rst_n | ~tex_alive;

  tmu_skid #(.WIDTH(40)) u_request_skid (
    .clk       (clk),
    .rst       (queue_reset),
    .in_valid  (read_valid),
    .in_ready  (read_ready),
    .in_data   ({read_bank, read_slot, read_addr}),
    .out_valid (queue_valid),
    .out_ready (queue_ready),
    .out_data  (queue_data)
  );

  assign {queue_bank, queue_slot, queue_addr} = queue_data;

  // --------------------------------------------------------------------------
  // Read tracker
  // --------------------------------------------------------------------------
  // One read per ID at a time, so the count of reads owed on an ID is a
  // single bit. Only fab reset clears it. An ID is held from the load of its
  // address until its reply, but a beat is expected only once the address
  // handshake lies at least one edge behind it: a beat that comes earlier, or
  // in the handshake's own cycle, is dropped as unexpected.
  logic [IDS-1:0] outstanding;
  logic [IDS-1:0] accepted;
  logic [IDS-1:0] discard;
  logic [1:0]     id_bank [IDS];
  logic [1:0]     id_slot [IDS];
  logic [IDS-1:0] id_lane;
  logic [3:0]     free_id;
  logic           free_any;

  always_comb begin
    free_id = 4'd0;
    for (int i = IDS - 1; i >= 0; i--) begin
      if (!outstanding[i])
        free_id = 4'(i);
    end
  end

  assign free_any = ~(&outstanding);

  // --------------------------------------------------------------------------
  // Address channel register
  // --------------------------------------------------------------------------
  logic        arvalid_q;
  logic [3:0]  arid_q;
  logic [35:0] arblock_q;
  logic        ar_load;
  logic        address_clk;

  assign ar_load     = queue_valid & free_any & (~arvalid_q | axi_arready);
  assign queue_ready = ar_load;

  always_ff @(posedge clk) begin
    if (!rst_n)
      arvalid_q <= 1'b0;
    else if (ar_load)
      arvalid_q <= 1'b1;
    else if (axi_arready)
      arvalid_q <= 1'b0;
  end

  tmu_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (ar_load),
    .test_enable (scan_en),
    .clk_gated   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    arid_q    <= free_id;
    arblock_q <= queue_addr;
  end

  // Address handshake, one edge late
  logic       handshake_q;
  logic [3:0] handshake_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      handshake_q <= 1'b0;
    else
      handshake_q <= arvalid_q & axi_arready;
  end

  always_ff @(posedge clk) begin
    handshake_id_q <= arid_q;
  end

  assign axi_arvalid = arvalid_q & rst_n_async;
  assign axi_araddr  = {arblock_q, 4'b0000};
  assign axi_arid    = arid_q;
  assign axi_arlen   = 8'd0;
  assign axi_arsize  = 3'b100;
  assign axi_arburst = 2'b01;
  assign axi_arlock  = 1'b0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot  = 3'b000;
  assign axi_arqos   = 4'd0;

  // --------------------------------------------------------------------------
  // Data channel register
  // --------------------------------------------------------------------------
  // The tex side takes a response on every fab_clk edge, so the beat register
  // never stalls and rready stays high outside reset.
  logic         rready_q;
  logic         beat_valid;
  logic         beat_take;
  logic [3:0]   beat_id;
  logic [1:0]   beat_resp;
  logic [255:0] beat_data;
  logic         beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rready_q <= 1'b0;
    else
      rready_q <= 1'b1;
  end

  // The beat register takes rready_q, not the port, so that the raw reset
  // reaches no register. The two differ only in the first cycle of a reset,
  // which clears the beat register.
  assign axi_rready = rready_q & rst_n_async;
  assign beat_take  = axi_rvalid & rready_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= beat_take;
  end

  tmu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .clk_gated   (beat_clk)
  );

  // The beat is registered whole, because rid arrives late in the cycle and
  // selecting the half by it would drive 128 multiplexers from the port.
  always_ff @(posedge beat_clk) begin
    beat_id   <= axi_rid;
    beat_resp <= axi_rresp;
    beat_data <= axi_rdata;
  end

  // --------------------------------------------------------------------------
  // Response to the tex side
  // --------------------------------------------------------------------------
  logic beat_expected;

  assign beat_expected    = accepted[beat_id];
  assign response_deliver = beat_valid & beat_expected & ~discard[beat_id] & tex_alive;
  assign response_error   = beat_resp != 2'b00;
  assign response_event   = beat_valid & (~beat_expected | response_error);
  assign response_bank    = id_bank[beat_id];
  assign response_slot    = id_slot[beat_id];
  assign response_data    = id_lane[beat_id] ? beat_data[255:128] : beat_data[127:0];

  // --------------------------------------------------------------------------
  // Tracker update
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      accepted    <= '0;
      discard     <= '0;
    end else begin
      for (int i = 0; i < IDS; i++) begin
        if (ar_load && free_id == 4'(i)) begin
          outstanding[i] <= 1'b1;
          discard[i]     <= ~tex_alive;
        end else if (beat_valid && beat_expected && beat_id == 4'(i)) begin
          outstanding[i] <= 1'b0;
          discard[i]     <= 1'b0;
        end else if (!tex_alive) begin
          discard[i]     <= outstanding[i];
        end

        if (beat_valid && beat_expected && beat_id == 4'(i))
          accepted[i] <= 1'b0;
        else if (handshake_q && handshake_id_q == 4'(i))
          accepted[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      id_bank[free_id] <= queue_bank;
      id_slot[free_id] <= queue_slot;
      id_lane[free_id] <= queue_addr[0];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_id_free : assert property (@(posedge clk) disable iff (!rst_n)
    ar_load |-> !outstanding[free_id]);

  a_accepted_held : assert property (@(posedge clk) disable iff (!rst_n)
    (accepted & ~outstanding) == '0);

  a_ar_stable : assert property (@(posedge clk) disable iff (!rst_n)
    arvalid_q && !axi_arready |=> arvalid_q && $stable(arid_q) && $stable(arblock_q));

endmodule
