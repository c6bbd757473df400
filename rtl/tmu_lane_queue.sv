// ============================================================================
// tmu_lane_queue.sv
// Footprint FIFO from a remapper to its slice
// ============================================================================

module tmu_lane_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // From the remapper
  input  logic         in_valid,
  input  logic [3:0]   in_blk_valid,
  input  logic [143:0] in_blk_addr,
  input  logic [11:0]  in_blk_face,
  input  logic [3:0]   in_quad_valid,
  input  logic [7:0]   in_quad_bank,
  input  logic [7:0]   in_quad_pos,
  input  logic [7:0]   in_tex_qbank,
  input  logic [7:0]   in_tex_pos,
  input  logic [3:0]   in_tex_missing,
  input  logic [7:0]   in_frac_u,
  input  logic [7:0]   in_frac_v,

  // To the slice
  output logic         fp_valid,
  input  logic         fp_ready,
  output logic [3:0]   fp_blk_valid,
  output logic [143:0] fp_blk_addr,
  output logic [11:0]  fp_blk_face,
  output logic [3:0]   fp_quad_valid,
  output logic [7:0]   fp_quad_bank,
  output logic [7:0]   fp_quad_pos,
  output logic [7:0]   fp_tex_qbank,
  output logic [7:0]   fp_tex_pos,
  output logic [3:0]   fp_tex_missing,
  output logic [7:0]   fp_frac_u,
  output logic [7:0]   fp_frac_v,

  output logic         pop
);

  localparam int WIDTH = 216;

  logic [WIDTH-1:0]           push_data;
  logic [WIDTH-1:0]           head;
  logic                       empty;
  logic                       full;
  logic [$clog2(DEPTH+1)-1:0] unused_count;

  assign push_data = {in_blk_valid, in_blk_addr, in_blk_face, in_quad_valid, in_quad_bank, in_quad_pos,
                      in_tex_qbank, in_tex_pos, in_tex_missing, in_frac_u, in_frac_v};

  // The entries are the slice-boundary register: the slice sees the head
  // through the read multiplexer only.
  tmu_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_fifo (
    .clk         (clk),
    .rst         (~rst_n),
    .test_enable (scan_en),
    .push        (in_valid),
    .push_data   (push_data),
    .pop         (pop),
    .pop_data    (head),
    .empty       (empty),
    .full        (full),
    .count       (unused_count)
  );

  assign fp_valid = ~empty;
  assign pop      = fp_valid & fp_ready;

  assign {fp_blk_valid, fp_blk_addr, fp_blk_face, fp_quad_valid, fp_quad_bank, fp_quad_pos,
          fp_tex_qbank, fp_tex_pos, fp_tex_missing, fp_frac_u, fp_frac_v} = head;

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

  // The request credits leave room for every footprint in flight
  a_no_overflow: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(in_valid && full));
`endif

endmodule
