// ============================================================================
// tag_credit_check.sv
// Proof harness of the tag credits against the tag FIFO
// ============================================================================

module tag_credit_check (
  input logic       clk,
  input logic       rst_n,
  input logic       req_valid,
  input logic [3:0] lane_pop,
  input logic [3:0] res_valid,
  input logic       rsp_ready
);

  logic [3:0]   issue;
  logic [255:0] issue_sample;
  logic         tag_push;
  logic [7:0]   issue_tag;
  logic         tag_pop;
  logic [3:0]   res_ready;
  logic         rsp_valid;
  logic [127:0] rsp_texel;
  logic [7:0]   rsp_tag;

  // Request stage and join as the top connects them
  tmu_req_stage u_req_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_ready    (),
    .req_sample   ('0),
    .req_tag      ('0),
    .issue        (issue),
    .issue_sample (issue_sample),
    .tag_push     (tag_push),
    .issue_tag    (issue_tag),
    .lane_pop     (lane_pop),
    .tag_pop      (tag_pop)
  );

  tmu_rsp_join u_rsp_join (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .tag_push  (tag_push),
    .tag_in    (issue_tag),
    .tag_pop   (tag_pop),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_texel ('0),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_texel (rsp_texel),
    .rsp_tag   (rsp_tag)
  );

  // Requests in flight and results owed by each slice
  logic       started = 1'b0;
  logic [5:0] tags;
  logic [5:0] owed [4];

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      tags <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        owed[lane] <= '0;
      end
    end else begin
      tags <= tags + 6'(tag_push) - 6'(tag_pop);
      for (int lane = 0; lane < 4; lane++) begin
        owed[lane] <= owed[lane] + 6'(issue[lane]) - 6'(res_valid[lane] & res_ready[lane]);
      end
    end
  end

  // Environment
  // The lane credits return at any time, since the lane FIFOs are left out.
  // A slice offers a result only for a footprint that it was sent.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (started && rst_n) begin
        assume (!res_valid[lane] || owed[lane] != 6'd0);
      end
    end
  end

  // Properties
  always_comb begin
    if (started && rst_n) begin
      assert (!(tag_push && u_rsp_join.tag_full));
      assert (!(tag_pop && u_rsp_join.tag_empty));
    end
  end

  // Induction lemmas
  // The credits and the FIFO's count add up to its depth, each slice's owed
  // results and its result FIFO add up to the tags in flight, and the copies
  // of the request stage and the join stay equal.
  always_comb begin
    if (started && rst_n) begin
      assert (tags == 6'(u_rsp_join.u_tag_fifo.count));
      assert (6'(u_req_stage.g_credit[4].count) + tags == 6'd16);
      assert (u_req_stage.credit_one[4] == (u_req_stage.g_credit[4].count >= 5'd1));
      assert (u_req_stage.credit_two[4] == (u_req_stage.g_credit[4].count >= 5'd2));
      assert (!u_req_stage.all_credit[4] || u_req_stage.g_credit[4].count != 5'd0);
      assert (u_rsp_join.u_tag_fifo.count <= 5'd16);
      assert (u_rsp_join.u_tag_fifo.full == (u_rsp_join.u_tag_fifo.count == 5'd16));
      assert (u_rsp_join.u_tag_fifo.empty == (u_rsp_join.u_tag_fifo.count == 5'd0));

      assert (u_req_stage.all_credit == '0 || u_req_stage.all_credit == '1);
      assert (u_req_stage.copy_valid == '0 || u_req_stage.copy_valid == '1);
      assert (u_req_stage.copy_in_ready == '0 || u_req_stage.copy_in_ready == '1);
      assert (u_rsp_join.all_present == '0 || u_rsp_join.all_present == '1);
      assert (u_rsp_join.copy_in_ready == '0 || u_rsp_join.copy_in_ready == '1);
      assert (u_rsp_join.copy_valid == '0 || u_rsp_join.copy_valid == '1);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_lemma
    always_comb begin
      if (started && rst_n) begin
        assert (owed[lane] <= tags);
        assert (tags == owed[lane] + 6'(u_rsp_join.g_result[lane].count));
        assert (u_rsp_join.g_result[lane].count <= 3'd4);
        assert (!u_rsp_join.all_present[4] || u_rsp_join.g_result[lane].count != 3'd0);
        assert (u_rsp_join.g_result[lane].u_fifo.empty == (u_rsp_join.g_result[lane].count == 3'd0));
        assert (u_rsp_join.g_result[lane].u_fifo.full == (u_rsp_join.g_result[lane].count == 3'd4));
      end
    end
  end

endmodule
