// ============================================================================
// tmu_rsp_join.sv
// In-order join of the four lane results with their tag
// ============================================================================

module tmu_rsp_join #(
  parameter int RESULT_DEPTH = 4,
  parameter int TAG_DEPTH    = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Tags of issued requests
  input  logic         tag_push,
  input  logic [7:0]   tag_in,
  output logic         tag_pop,

  // Slice results
  input  logic [3:0]   res_valid,
  output logic [3:0]   res_ready,
  input  logic [127:0] res_texel,

  // North port
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_texel,
  output logic [7:0]   rsp_tag
);

  import tmu_pkg::LANES;

  // Copies 0 to 3 serve the lanes and copy 4 the tag
  localparam int COPIES = LANES + 1;
  localparam int TAG    = LANES;

  localparam int COUNT_BITS = $clog2(RESULT_DEPTH + 1);

  logic [COPIES-1:0] join_fire;

  // --------------------------------------------------------------------------
  // Result FIFOs
  // --------------------------------------------------------------------------
  // Each FIFO stands beside its slice and sends its push and two flags, at
  // least one and at least two entries, to every copy of the join.
  logic [LANES-1:0]  result_push;
  logic [LANES-1:0]  result_empty;
  logic [LANES-1:0]  result_full;
  logic [LANES-1:0]  result_two;
  logic [127:0]      result_head;

  for (genvar i = 0; i < LANES; i++) begin : g_result
    logic [COUNT_BITS-1:0] count;

    tmu_fifo #(.WIDTH(32), .DEPTH(RESULT_DEPTH)) u_fifo (
      .clk         (clk),
      .rst         (~rst_n),
      .test_enable (scan_en),
      .push        (result_push[i]),
      .push_data   (res_texel[32*i +: 32]),
      .pop         (join_fire[i]),
      .pop_data    (result_head[32*i +: 32]),
      .empty       (result_empty[i]),
      .full        (result_full[i]),
      .count       (count)
    );

    assign res_ready[i]   = ~result_full[i];
    assign result_push[i] = res_valid[i] & ~result_full[i];
    assign result_two[i]  = (count >= COUNT_BITS'(2));
  end

  // --------------------------------------------------------------------------
  // Tag FIFO
  // --------------------------------------------------------------------------
  // The tag is pushed when the request is issued and popped by the join.
  // The request stage holds a credit for every place, so the FIFO never
  // overflows, and a result never arrives ahead of its tag.
  logic                           tag_empty;
  logic                           tag_full;
  logic [7:0]                     tag_head;
  logic [$clog2(TAG_DEPTH+1)-1:0] unused_tag_count;

  tmu_fifo #(.WIDTH(8), .DEPTH(TAG_DEPTH)) u_tag_fifo (
    .clk         (clk),
    .rst         (~rst_n),
    .test_enable (scan_en),
    .push        (tag_push),
    .push_data   (tag_in),
    .pop         (join_fire[TAG]),
    .pop_data    (tag_head),
    .empty       (tag_empty),
    .full        (tag_full),
    .count       (unused_tag_count)
  );

  assign tag_pop = join_fire[TAG];

  // --------------------------------------------------------------------------
  // Join copies and result registers
  // --------------------------------------------------------------------------
  // Every copy keeps its own "all results present" flag and result register
  // control, so each FIFO pops on local flops. The copies see the same
  // inputs and stay equal.
  logic [COPIES-1:0] all_present;
  logic [COPIES-1:0] copy_in_ready;
  logic [COPIES-1:0] copy_valid;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic [LANES-1:0] present_after;

    assign present_after = result_push | result_two | (~result_empty & {LANES{~join_fire[c]}});
    assign join_fire[c]  = all_present[c] & copy_in_ready[c];

    always_ff @(posedge clk) begin
      if (!rst_n)
        all_present[c] <= 1'b0;
      else
        all_present[c] <= &present_after;
    end

    if (c == TAG) begin : g_tag
      tmu_skid #(.WIDTH(8)) u_rsp_skid (
        .clk       (clk),
        .rst       (~rst_n),
        .in_valid  (all_present[c]),
        .in_ready  (copy_in_ready[c]),
        .in_data   (tag_head),
        .out_valid (copy_valid[c]),
        .out_ready (rsp_ready),
        .out_data  (rsp_tag)
      );
    end else begin : g_lane
      tmu_skid #(.WIDTH(32)) u_rsp_skid (
        .clk       (clk),
        .rst       (~rst_n),
        .in_valid  (all_present[c]),
        .in_ready  (copy_in_ready[c]),
        .in_data   (result_head[32*c +: 32]),
        .out_valid (copy_valid[c]),
        .out_ready (rsp_ready),
        .out_data  (rsp_texel[32*c +: 32])
      );
    end
  end

  assign rsp_valid = copy_valid[TAG];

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

  a_tag_no_overflow: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(tag_push && tag_full));

  a_tag_present: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(~|result_empty && tag_empty));

  a_copies_equal: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
                                   (join_fire == '0 || join_fire == '1) &&
                                   (copy_valid == '0 || copy_valid == '1));
`endif

endmodule
