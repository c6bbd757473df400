// ============================================================================
// tmu_cbank.sv
// One compressed-cache bank with merge and miss tracking
// ============================================================================

module tmu_cbank
  import tmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Requests from the four slices
  input  logic [3:0]   req_valid,
  output logic [3:0]   req_ready,
  input  logic [143:0] req_addr,

  // Block bus: one copy of the bus register for slices 0 and 1 ([127:0])
  // and one for slices 2 and 3 ([255:128])
  output logic [3:0]   blk_valid,
  output logic [255:0] blk_data,
  output logic         blk_error,

  // Misses toward the fill unit
  output logic [3:0]   send_request,
  output logic [143:0] slot_addr,
  input  logic [3:0]   send_grant,
  input  logic         replay,

  // Fills, held two cycles from fill_valid
  input  logic         fill_valid,
  input  logic [1:0]   fill_slot,
  input  logic         fill_error,
  input  logic [127:0] fill_data,

  // Invalidate
  input  logic         inval_clear,
  output logic         busy
);

  localparam int SLOTS = 4;
  localparam int ROWS  = 256;

  // --------------------------------------------------------------------------
  // Request heads
  // --------------------------------------------------------------------------
  logic [3:0]                 head_valid;
  logic [BLOCK_ADDR_BITS-1:0] head_addr [SLOTS];
  logic [CTAG_ROW_BITS-1:0]   head_row  [SLOTS];
  logic [3:0]                 head_load;
  logic [3:0]                 deliver;

  // One entry per slice is enough: a slice keeps at most one request
  // outstanding per bank, and ready returns in the cycle the block leaves.
  assign req_ready = ~head_valid;
  assign head_load = req_valid & ~head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= '0;
    else
      head_valid <= (head_valid & ~deliver) | head_load;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_head
    logic                       head_clk;
    logic [BLOCK_ADDR_BITS-1:0] addr_q;

    tmu_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load[s]),
      .test_enable (scan_en),
      .clk_gated   (head_clk)
    );

    // The request crosses the south band, so it lands on the flop alone and
    // the row hash is taken from the head, in parallel with arbitration.
    always_ff @(posedge head_clk) begin
      addr_q <= req_addr[36*s +: 36];
    end

    assign head_addr[s]          = addr_q;
    assign head_row[s]           = ccache_row(addr_q);
    assign slot_addr[36*s +: 36] = addr_q;
  end

  // Equal heads
  // Compared from the held heads, which stay fixed until delivery, so the
  // miss stage and the fill forward see the same result as the issue cycle.
  logic [5:0] same_pair;
  logic [3:0] same [SLOTS];

  assign same_pair[0] = head_addr[0] == head_addr[1];
  assign same_pair[1] = head_addr[0] == head_addr[2];
  assign same_pair[2] = head_addr[0] == head_addr[3];
  assign same_pair[3] = head_addr[1] == head_addr[2];
  assign same_pair[4] = head_addr[1] == head_addr[3];
  assign same_pair[5] = head_addr[2] == head_addr[3];

  assign same[0] = {same_pair[2], same_pair[1], same_pair[0], 1'b1};
  assign same[1] = {same_pair[4], same_pair[3], 1'b1, same_pair[0]};
  assign same[2] = {same_pair[5], 1'b1, same_pair[3], same_pair[1]};
  assign same[3] = {1'b1, same_pair[5], same_pair[4], same_pair[2]};

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------
  logic [3:0] slot_busy;
  logic [3:0] slot_wait;
  logic [3:0] slot_owner;
  logic [3:0] slot_sent;
  logic [3:0] slot_filling;
  logic [1:0] slot_link [SLOTS];

  assign send_request = slot_owner & slot_wait & ~slot_sent & ~slot_filling;

  // --------------------------------------------------------------------------
  // Arbitration and merge
  // --------------------------------------------------------------------------
  logic [1:0] round_robin;
  logic [3:0] eligible;
  logic [1:0] winner;
  logic       issue;
  logic [3:0] issue_mask;

  assign eligible = head_valid & ~slot_busy;

  always_comb begin
    winner = round_robin;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (eligible[round_robin + 2'(k)])
        winner = round_robin + 2'(k);
    end
  end

  // A fill owns the macros in its write cycle, so the bus is free for its
  // forward in the cycle after.
  assign issue      = (|eligible) & ~fill_valid;
  assign issue_mask = issue ? (eligible & same[winner]) : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n)
      round_robin <= 2'd0;
    else if (issue)
      round_robin <= winner + 2'd1;
  end

  // --------------------------------------------------------------------------
  // Tag and data macros
  // --------------------------------------------------------------------------
  logic                     fill_take;
  logic                     fill_write;
  logic                     ram_ce;
  logic [CTAG_ROW_BITS-1:0] fill_row;
  logic [CTAG_ROW_BITS-1:0] ram_addr;
  logic [31:0]              tag_wdata;
  logic [31:0]              tag_rdata;
  logic [127:0]             data_rdata;

  assign fill_take  = fill_valid & slot_owner[fill_slot] & slot_wait[fill_slot];
  assign fill_write = fill_take & ~fill_error;
  assign ram_ce     = issue | fill_write;
  assign fill_row   = head_row[fill_slot];
  assign ram_addr   = fill_valid ? fill_row : head_row[winner];
  assign tag_wdata  = {4'b0000, head_addr[fill_slot][35:8]};

  tmu_sram_256x32 u_ctag (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (ram_ce),
    .we          (fill_write),
    .addr        (ram_addr),
    .wdata       (tag_wdata),
    .rdata       (tag_rdata)
  );

  tmu_sram_pair_256x64 u_cdata (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (ram_ce),
    .we          (fill_write),
    .addr        (ram_addr),
    .wdata       (fill_data),
    .rdata       (data_rdata)
  );

  // Valid bits
  // A fill's valid bit is set one cycle after its write, in the forward
  // cycle, which keeps the 256 enables off the slot state. No lookup falls in
  // the forward cycle, because issue stops while fill_valid is high, and the
  // bank is busy until the forward is done, so no clear falls between.
  logic                     valid_set;
  logic [CTAG_ROW_BITS-1:0] valid_row;
  logic [ROWS-1:0]          row_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_set <= 1'b0;
    else
      valid_set <= fill_write;
  end

  always_ff @(posedge clk) begin
    valid_row <= fill_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || inval_clear)
      row_valid <= '0;
    else if (valid_set)
      row_valid[valid_row] <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Lookup stage: compare
  // --------------------------------------------------------------------------
  logic                     lookup_valid;
  logic [3:0]               lookup_mask;
  logic [1:0]               lookup_slot;
  logic [CTAG_ROW_BITS-1:0] lookup_row;
  logic [27:0]              lookup_tag;
  logic                     lookup_match;
  logic                     hit;
  logic                     miss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_mask  <= 4'b0000;
      lookup_slot  <= 2'd0;
    end else begin
      lookup_valid <= issue;
      lookup_mask  <= issue_mask;
      lookup_slot  <= winner;
    end
  end

  // Row and tag are kept from the issue cycle, so the valid-bit read and the
  // compare start at registers beside the tag macro. The winner's head holds
  // until delivery, so the tag is the one that the head still carries.
  always_ff @(posedge clk) begin
    lookup_row <= ram_addr;
    lookup_tag <= head_addr[winner][35:8];
  end

  assign lookup_match = row_valid[lookup_row] & (tag_rdata == {4'b0000, lookup_tag});
  assign hit          = lookup_valid & lookup_match;
  assign miss         = lookup_valid & ~lookup_match;

  // --------------------------------------------------------------------------
  // Miss stage: join a read in flight or start one
  // --------------------------------------------------------------------------
  logic       miss_valid;
  logic [3:0] miss_mask;
  logic [1:0] miss_slot;
  logic       forward;
  logic       forward_join;
  logic [3:0] attach_hits;
  logic [1:0] attach_owner;
  logic       new_owner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_mask  <= 4'b0000;
      miss_slot  <= 2'd0;
    end else begin
      miss_valid <= miss;
      miss_mask  <= lookup_mask;
      miss_slot  <= lookup_slot;
    end
  end

  // A lookup issued just before a fill's write misses on the old tag. It is
  // served by that fill's forward, which leaves in the same cycle.
  assign forward_join = miss_valid & forward & same[miss_slot][fill_slot];
  assign attach_hits  = slot_owner & slot_wait & same[miss_slot];
  assign new_owner    = miss_valid & ~forward_join & ~(|attach_hits);

  always_comb begin
    attach_owner = miss_slot;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (attach_hits[k])
        attach_owner = 2'(k);
    end
  end

  // --------------------------------------------------------------------------
  // Fill forward
  // --------------------------------------------------------------------------
  logic [3:0] forward_mask;

  always_ff @(posedge clk) begin
    if (!rst_n)
      forward <= 1'b0;
    else
      forward <= fill_take;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      forward_mask[s] = slot_wait[s] & (slot_link[s] == fill_slot);
    if (forward_join)
      forward_mask = forward_mask | miss_mask;
  end

  assign deliver = (hit ? lookup_mask : 4'b0000) | (forward ? forward_mask : 4'b0000);

  // --------------------------------------------------------------------------
  // Slot state update
  // --------------------------------------------------------------------------
  // Only the clear on delivery sits behind the compare; the sets never meet
  // a delivery of the same slot.
  logic [3:0] wait_set;
  logic [3:0] owner_set;
  logic [3:0] filling_set;

  assign wait_set    = (miss_valid & ~forward_join) ? miss_mask : 4'b0000;
  assign owner_set   = new_owner ? (4'b0001 << miss_slot) : 4'b0000;
  assign filling_set = fill_take ? (4'b0001 << fill_slot) : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy    <= '0;
      slot_wait    <= '0;
      slot_owner   <= '0;
      slot_sent    <= '0;
      slot_filling <= '0;
    end else begin
      slot_busy    <= (slot_busy | issue_mask) & ~deliver;
      slot_wait    <= (slot_wait | wait_set) & ~deliver;
      slot_owner   <= (slot_owner | owner_set) & ~deliver;
      slot_filling <= (slot_filling | filling_set) & ~deliver;
      if (replay)
        slot_sent <= '0;
      else
        slot_sent <= (slot_sent | send_grant) & ~deliver;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (wait_set[s])
        slot_link[s] <= new_owner ? miss_slot : attach_owner;
    end
  end

  // --------------------------------------------------------------------------
  // Bus register
  // --------------------------------------------------------------------------
  // The bus runs the width of the die, from the bank to all four slices. It
  // leaves from two copies of the register, each with its own clock gate, so
  // that each copy is placed between the bank and its pair of slices and no
  // net spans the die. Both copies load the same value in the same cycle.
  logic       bus_load;
  logic [1:0] bus_clk;
  logic [127:0] bus_next;

  assign bus_load = lookup_valid | forward;
  assign bus_next = forward ? fill_data : data_rdata;

  for (genvar c = 0; c < 2; c++) begin : g_bus
    tmu_clock_gate u_bus_gate (
      .clk         (clk),
      .enable      (bus_load),
      .test_enable (scan_en),
      .clk_gated   (bus_clk[c])
    );

    always_ff @(posedge bus_clk[c]) begin
      blk_data[128*c +: 128] <= bus_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 4'b0000;
      blk_error <= 1'b0;
    end else begin
      blk_valid <= deliver;
      blk_error <= forward & fill_error;
    end
  end

  assign busy = (|head_valid) | fill_valid | forward;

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

  a_block_has_request : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    (deliver & ~(head_valid & slot_busy)) == 4'b0000);

  a_fill_spacing : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    forward |-> !fill_valid);

  a_one_source : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    !(hit && forward));
`endif

endmodule
