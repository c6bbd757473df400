// ============================================================================
// tmu_top.sv
// Baluster-TMU cube-map seam fetcher top level
// ============================================================================

module tmu_top (
  // Clocks and resets
  input  logic         tex_clk,
  input  logic         fab_clk,
  input  logic         apb_clk,
  input  logic         tex_rst_n,
  input  logic         fab_rst_n,
  input  logic         apb_rst_n,

  // Requests
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [255:0] req_sample,
  input  logic [7:0]   req_tag,

  // Results
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_texel,
  output logic [7:0]   rsp_tag,

  // AXI4 read master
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
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [3:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // APB4 slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [45:0]  scan_in,
  output logic [45:0]  scan_out
);

  import tmu_pkg::LANES;

  localparam int LANE_DEPTH   = 4;
  localparam int RESULT_DEPTH = 4;
  localparam int TAG_DEPTH    = 16;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic tex_rst_n_sync;
  logic fab_rst_n_sync;
  logic apb_rst_n_sync;

  tmu_reset_sync u_tex_reset_sync (
    .clk         (tex_clk),
    .rst_n_async (tex_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (tex_rst_n_sync)
  );

  // tex_clk reset copies
  // Each band takes the synchronized reset through a third stage of its own,
  // which stands in the band, so that the release reaches every register of
  // the band in one cycle. Both copies release on the same edge. They are
  // cleared and bypassed like the synchronizer, so they stay off the chains.
  logic tex_reset_north;
  logic tex_reset_south;
  logic tex_rst_n_north;
  logic tex_rst_n_south;

  always_ff @(posedge tex_clk or negedge tex_rst_n) begin
    if (!tex_rst_n) begin
      tex_reset_north <= 1'b0;
      tex_reset_south <= 1'b0;
    end else begin
      tex_reset_north <= tex_rst_n_sync;
      tex_reset_south <= tex_rst_n_sync;
    end
  end

  tmu_reset_mux u_north_bypass (
    .test_mode   (test_mode),
    .rst_n_async (tex_rst_n),
    .rst_n_sync  (tex_reset_north),
    .rst_n       (tex_rst_n_north)
  );

  tmu_reset_mux u_south_bypass (
    .test_mode   (test_mode),
    .rst_n_async (tex_rst_n),
    .rst_n_sync  (tex_reset_south),
    .rst_n       (tex_rst_n_south)
  );

  tmu_reset_sync u_fab_reset_sync (
    .clk         (fab_clk),
    .rst_n_async (fab_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (fab_rst_n_sync)
  );

  tmu_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .rst_n_async (apb_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (apb_rst_n_sync)
  );

  // ==========================================================================
  // Request register and credits
  // ==========================================================================
  logic         req_ready_q;
  logic [3:0]   issue;
  logic [255:0] issue_sample;
  logic         tag_push;
  logic [7:0]   issue_tag;
  logic [3:0]   lane_pop;
  logic         tag_pop;

  tmu_req_stage #(
    .LANE_DEPTH (LANE_DEPTH),
    .TAG_DEPTH  (TAG_DEPTH)
  ) u_req_stage (
    .clk          (tex_clk),
    .rst_n        (tex_rst_n_north),
    .req_valid    (req_valid),
    .req_ready    (req_ready_q),
    .req_sample   (req_sample),
    .req_tag      (req_tag),
    .issue        (issue),
    .issue_sample (issue_sample),
    .tag_push     (tag_push),
    .issue_tag    (issue_tag),
    .lane_pop     (lane_pop),
    .tag_pop      (tag_pop)
  );

  // The raw reset port closes the handshake from the first cycle of reset
  assign req_ready = req_ready_q & tex_rst_n;

  // ==========================================================================
  // Descriptor table and register crossing
  // ==========================================================================
  logic          xfer_req;
  logic          xfer_ack;
  logic          xfer_write;
  logic [9:0]    xfer_addr;
  logic [31:0]   xfer_wdata;
  logic [31:0]   xfer_rdata;
  logic          apb_pready_q;
  logic [2:0]    unused_pprot;

  assign unused_pprot = apb_pprot;

  tmu_apb_slave u_apb_slave (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n_sync),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .pstrb      (apb_pstrb),
    .prdata     (apb_prdata),
    .pready     (apb_pready_q),
    .pslverr    (apb_pslverr),
    .xfer_req   (xfer_req),
    .xfer_ack   (xfer_ack),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_rdata (xfer_rdata)
  );

  assign apb_pready = apb_pready_q & apb_rst_n;

  logic          desc_write;
  logic [2:0]    desc_index;
  logic [3:0]    desc_word;
  logic [31:0]   desc_wdata;
  logic [31:0]   desc_rdata;
  logic          ctrl_write;
  logic          status_write;
  logic [1:0]    write_bits;
  logic [31:0]   status;

  tmu_apb_regs u_apb_regs (
    .clk          (tex_clk),
    .rst_n        (tex_rst_n_south),
    .xfer_req     (xfer_req),
    .xfer_ack     (xfer_ack),
    .xfer_write   (xfer_write),
    .xfer_addr    (xfer_addr),
    .xfer_wdata   (xfer_wdata),
    .xfer_rdata   (xfer_rdata),
    .desc_write   (desc_write),
    .desc_index   (desc_index),
    .desc_word    (desc_word),
    .desc_wdata   (desc_wdata),
    .desc_rdata   (desc_rdata),
    .ctrl_write   (ctrl_write),
    .status_write (status_write),
    .write_bits   (write_bits),
    .status       (status)
  );

  // One descriptor copy per lane, placed beside its remapper
  logic [31:0]   desc_size [4];
  logic [1727:0] desc_base [4];
  logic [31:0]   desc_copy_rdata [4];

  for (genvar i = 0; i < 4; i++) begin : g_desc
    tmu_desc_table u_desc_table (
      .clk         (tex_clk),
      .test_enable (scan_en),
      .write       (desc_write),
      .index       (desc_index),
      .word        (desc_word),
      .wdata       (desc_wdata),
      .rdata       (desc_copy_rdata[i]),
      .desc_size   (desc_size[i]),
      .desc_base   (desc_base[i])
    );
  end

  // The copies hold the same values, so reads come from lane 0's
  assign desc_rdata = desc_copy_rdata[0];

  // ==========================================================================
  // Invalidate control and status
  // ==========================================================================
  logic       slice_inval_req;
  logic [3:0] slice_inval_done;
  logic       cache_inval_req;
  logic       cache_inval_done;
  logic       error_event;

  tmu_inval_ctrl u_inval_ctrl (
    .clk              (tex_clk),
    .rst_n            (tex_rst_n_south),
    .ctrl_write       (ctrl_write),
    .status_write     (status_write),
    .write_bits       (write_bits),
    .status           (status),
    .slice_inval_req  (slice_inval_req),
    .slice_inval_done (slice_inval_done),
    .cache_inval_req  (cache_inval_req),
    .cache_inval_done (cache_inval_done),
    .error_event      (error_event)
  );

  // ==========================================================================
  // Lanes and slices
  // ==========================================================================
  logic [15:0]  blkreq_valid;
  logic [15:0]  blkreq_ready;
  logic [575:0] blkreq_addr;
  logic [15:0]  blk_valid;
  logic [1023:0] blk_data;    // [511:0] to slices 0 and 1, [1023:512] to 2 and 3
  logic [3:0]   blk_error;
  logic [3:0]   res_valid;
  logic [3:0]   res_ready;
  logic [127:0] res_texel;

  // Remap outputs
  logic         remap_valid       [LANES];
  logic [3:0]   remap_blk_valid   [LANES];
  logic [143:0] remap_blk_addr    [LANES];
  logic [11:0]  remap_blk_face    [LANES];
  logic [3:0]   remap_quad_valid  [LANES];
  logic [7:0]   remap_quad_bank   [LANES];
  logic [7:0]   remap_quad_pos    [LANES];
  logic [7:0]   remap_tex_qbank   [LANES];
  logic [7:0]   remap_tex_pos     [LANES];
  logic [3:0]   remap_tex_missing [LANES];
  logic [7:0]   remap_frac_u      [LANES];
  logic [7:0]   remap_frac_v      [LANES];

  // Slice footprint ports
  logic         fp_valid       [LANES];
  logic         fp_ready       [LANES];
  logic [3:0]   fp_blk_valid   [LANES];
  logic [143:0] fp_blk_addr    [LANES];
  logic [11:0]  fp_blk_face    [LANES];
  logic [3:0]   fp_quad_valid  [LANES];
  logic [7:0]   fp_quad_bank   [LANES];
  logic [7:0]   fp_quad_pos    [LANES];
  logic [7:0]   fp_tex_qbank   [LANES];
  logic [7:0]   fp_tex_pos     [LANES];
  logic [3:0]   fp_tex_missing [LANES];
  logic [7:0]   fp_frac_u      [LANES];
  logic [7:0]   fp_frac_v      [LANES];

  // --------------------------------------------------------------------------
  // Lane instances
  // --------------------------------------------------------------------------
  // Instance names are fixed by the floorplan (remapper i above slice i), so
  // each lane is written out rather than generated.
  tmu_remap u_remap0 (
    .clk             (tex_clk),
    .rst_n           (tex_rst_n_north),
    .scan_en         (scan_en),
    .in_valid        (issue[0]),
    .in_sample       (issue_sample[63:0]),
    .desc_size       (desc_size[0]),
    .desc_base       (desc_base[0]),
    .out_valid       (remap_valid[0]),
    .out_blk_valid   (remap_blk_valid[0]),
    .out_blk_addr    (remap_blk_addr[0]),
    .out_blk_face    (remap_blk_face[0]),
    .out_quad_valid  (remap_quad_valid[0]),
    .out_quad_bank   (remap_quad_bank[0]),
    .out_quad_pos    (remap_quad_pos[0]),
    .out_tex_qbank   (remap_tex_qbank[0]),
    .out_tex_pos     (remap_tex_pos[0]),
    .out_tex_missing (remap_tex_missing[0]),
    .out_frac_u      (remap_frac_u[0]),
    .out_frac_v      (remap_frac_v[0])
  );

  tmu_remap u_remap1 (
    .clk             (tex_clk),
    .rst_n           (tex_rst_n_north),
    .scan_en         (scan_en),
    .in_valid        (issue[1]),
    .in_sample       (issue_sample[127:64]),
    .desc_size       (desc_size[1]),
    .desc_base       (desc_base[1]),
    .out_valid       (remap_valid[1]),
    .out_blk_valid   (remap_blk_valid[1]),
    .out_blk_addr    (remap_blk_addr[1]),
    .out_blk_face    (remap_blk_face[1]),
    .out_quad_valid  (remap_quad_valid[1]),
    .out_quad_bank   (remap_quad_bank[1]),
    .out_quad_pos    (remap_quad_pos[1]),
    .out_tex_qbank   (remap_tex_qbank[1]),
    .out_tex_pos     (remap_tex_pos[1]),
    .out_tex_missing (remap_tex_missing[1]),
    .out_frac_u      (remap_frac_u[1]),
    .out_frac_v      (remap_frac_v[1])
  );

  tmu_remap u_remap2 (
    .clk             (tex_clk),
    .rst_n           (tex_rst_n_north),
    .scan_en         (scan_en),
    .in_valid        (issue[2]),
    .in_sample       (issue_sample[191:128]),
    .desc_size       (desc_size[2]),
    .desc_base       (desc_base[2]),
    .out_valid       (remap_valid[2]),
    .out_blk_valid   (remap_blk_valid[2]),
    .out_blk_addr    (remap_blk_addr[2]),
    .out_blk_face    (remap_blk_face[2]),
    .out_quad_valid  (remap_quad_valid[2]),
    .out_quad_bank   (remap_quad_bank[2]),
    .out_quad_pos    (remap_quad_pos[2]),
    .out_tex_qbank   (remap_tex_qbank[2]),
    .out_tex_pos     (remap_tex_pos[2]),
    .out_tex_missing (remap_tex_missing[2]),
    .out_frac_u      (remap_frac_u[2]),
    .out_frac_v      (remap_frac_v[2])
  );

  tmu_remap u_remap3 (
    .clk             (tex_clk),
    .rst_n           (tex_rst_n_north),
    .scan_en         (scan_en),
    .in_valid        (issue[3]),
    .in_sample       (issue_sample[255:192]),
    .desc_size       (desc_size[3]),
    .desc_base       (desc_base[3]),
    .out_valid       (remap_valid[3]),
    .out_blk_valid   (remap_blk_valid[3]),
    .out_blk_addr    (remap_blk_addr[3]),
    .out_blk_face    (remap_blk_face[3]),
    .out_quad_valid  (remap_quad_valid[3]),
    .out_quad_bank   (remap_quad_bank[3]),
    .out_quad_pos    (remap_quad_pos[3]),
    .out_tex_qbank   (remap_tex_qbank[3]),
    .out_tex_pos     (remap_tex_pos[3]),
    .out_tex_missing (remap_tex_missing[3]),
    .out_frac_u      (remap_frac_u[3]),
    .out_frac_v      (remap_frac_v[3])
  );

  // --------------------------------------------------------------------------
  // Footprint FIFOs
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    tmu_lane_queue #(.DEPTH(LANE_DEPTH)) u_lane_queue (
      .clk            (tex_clk),
      .rst_n          (tex_rst_n_north),
      .scan_en        (scan_en),
      .in_valid       (remap_valid[i]),
      .in_blk_valid   (remap_blk_valid[i]),
      .in_blk_addr    (remap_blk_addr[i]),
      .in_blk_face    (remap_blk_face[i]),
      .in_quad_valid  (remap_quad_valid[i]),
      .in_quad_bank   (remap_quad_bank[i]),
      .in_quad_pos    (remap_quad_pos[i]),
      .in_tex_qbank   (remap_tex_qbank[i]),
      .in_tex_pos     (remap_tex_pos[i]),
      .in_tex_missing (remap_tex_missing[i]),
      .in_frac_u      (remap_frac_u[i]),
      .in_frac_v      (remap_frac_v[i]),
      .fp_valid       (fp_valid[i]),
      .fp_ready       (fp_ready[i]),
      .fp_blk_valid   (fp_blk_valid[i]),
      .fp_blk_addr    (fp_blk_addr[i]),
      .fp_blk_face    (fp_blk_face[i]),
      .fp_quad_valid  (fp_quad_valid[i]),
      .fp_quad_bank   (fp_quad_bank[i]),
      .fp_quad_pos    (fp_quad_pos[i]),
      .fp_tex_qbank   (fp_tex_qbank[i]),
      .fp_tex_pos     (fp_tex_pos[i]),
      .fp_tex_missing (fp_tex_missing[i]),
      .fp_frac_u      (fp_frac_u[i]),
      .fp_frac_v      (fp_frac_v[i]),
      .pop            (lane_pop[i])
    );
  end

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  // Slice s drives compressed bank p on block channel 4s+p, and every slice
  // listens to all four block buses.
  tmu_slice u_slice0 (
    .tex_clk        (tex_clk),
    .tex_rst_n      (tex_rst_n_south),
    .fp_valid       (fp_valid[0]),
    .fp_ready       (fp_ready[0]),
    .fp_blk_valid   (fp_blk_valid[0]),
    .fp_blk_addr    (fp_blk_addr[0]),
    .fp_blk_face    (fp_blk_face[0]),
    .fp_quad_valid  (fp_quad_valid[0]),
    .fp_quad_bank   (fp_quad_bank[0]),
    .fp_quad_pos    (fp_quad_pos[0]),
    .fp_tex_qbank   (fp_tex_qbank[0]),
    .fp_tex_pos     (fp_tex_pos[0]),
    .fp_tex_missing (fp_tex_missing[0]),
    .fp_frac_u      (fp_frac_u[0]),
    .fp_frac_v      (fp_frac_v[0]),
    .res_valid      (res_valid[0]),
    .res_ready      (res_ready[0]),
    .res_texel      (res_texel[31:0]),
    .blkreq_valid   (blkreq_valid[3:0]),
    .blkreq_ready   (blkreq_ready[3:0]),
    .blkreq_addr    (blkreq_addr[143:0]),
    .blk_valid      (blk_valid[3:0]),
    .blk_data       (blk_data[511:0]),
    .blk_error      (blk_error),
    .inval_req      (slice_inval_req),
    .inval_done     (slice_inval_done[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  tmu_slice u_slice1 (
    .tex_clk        (tex_clk),
    .tex_rst_n      (tex_rst_n_south),
    .fp_valid       (fp_valid[1]),
    .fp_ready       (fp_ready[1]),
    .fp_blk_valid   (fp_blk_valid[1]),
    .fp_blk_addr    (fp_blk_addr[1]),
    .fp_blk_face    (fp_blk_face[1]),
    .fp_quad_valid  (fp_quad_valid[1]),
    .fp_quad_bank   (fp_quad_bank[1]),
    .fp_quad_pos    (fp_quad_pos[1]),
    .fp_tex_qbank   (fp_tex_qbank[1]),
    .fp_tex_pos     (fp_tex_pos[1]),
    .fp_tex_missing (fp_tex_missing[1]),
    .fp_frac_u      (fp_frac_u[1]),
    .fp_frac_v      (fp_frac_v[1]),
    .res_valid      (res_valid[1]),
    .res_ready      (res_ready[1]),
    .res_texel      (res_texel[63:32]),
    .blkreq_valid   (blkreq_valid[7:4]),
    .blkreq_ready   (blkreq_ready[7:4]),
    .blkreq_addr    (blkreq_addr[287:144]),
    .blk_valid      (blk_valid[7:4]),
    .blk_data       (blk_data[511:0]),
    .blk_error      (blk_error),
    .inval_req      (slice_inval_req),
    .inval_done     (slice_inval_done[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  tmu_slice u_slice2 (
    .tex_clk        (tex_clk),
    .tex_rst_n      (tex_rst_n_south),
    .fp_valid       (fp_valid[2]),
    .fp_ready       (fp_ready[2]),
    .fp_blk_valid   (fp_blk_valid[2]),
    .fp_blk_addr    (fp_blk_addr[2]),
    .fp_blk_face    (fp_blk_face[2]),
    .fp_quad_valid  (fp_quad_valid[2]),
    .fp_quad_bank   (fp_quad_bank[2]),
    .fp_quad_pos    (fp_quad_pos[2]),
    .fp_tex_qbank   (fp_tex_qbank[2]),
    .fp_tex_pos     (fp_tex_pos[2]),
    .fp_tex_missing (fp_tex_missing[2]),
    .fp_frac_u      (fp_frac_u[2]),
    .fp_frac_v      (fp_frac_v[2]),
    .res_valid      (res_valid[2]),
    .res_ready      (res_ready[2]),
    .res_texel      (res_texel[95:64]),
    .blkreq_valid   (blkreq_valid[11:8]),
    .blkreq_ready   (blkreq_ready[11:8]),
    .blkreq_addr    (blkreq_addr[431:288]),
    .blk_valid      (blk_valid[11:8]),
    .blk_data       (blk_data[1023:512]),
    .blk_error      (blk_error),
    .inval_req      (slice_inval_req),
    .inval_done     (slice_inval_done[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  tmu_slice u_slice3 (
    .tex_clk        (tex_clk),
    .tex_rst_n      (tex_rst_n_south),
    .fp_valid       (fp_valid[3]),
    .fp_ready       (fp_ready[3]),
    .fp_blk_valid   (fp_blk_valid[3]),
    .fp_blk_addr    (fp_blk_addr[3]),
    .fp_blk_face    (fp_blk_face[3]),
    .fp_quad_valid  (fp_quad_valid[3]),
    .fp_quad_bank   (fp_quad_bank[3]),
    .fp_quad_pos    (fp_quad_pos[3]),
    .fp_tex_qbank   (fp_tex_qbank[3]),
    .fp_tex_pos     (fp_tex_pos[3]),
    .fp_tex_missing (fp_tex_missing[3]),
    .fp_frac_u      (fp_frac_u[3]),
    .fp_frac_v      (fp_frac_v[3]),
    .res_valid      (res_valid[3]),
    .res_ready      (res_ready[3]),
    .res_texel      (res_texel[127:96]),
    .blkreq_valid   (blkreq_valid[15:12]),
    .blkreq_ready   (blkreq_ready[15:12]),
    .blkreq_addr    (blkreq_addr[575:432]),
    .blk_valid      (blk_valid[15:12]),
    .blk_data       (blk_data[1023:512]),
    .blk_error      (blk_error),
    .inval_req      (slice_inval_req),
    .inval_done     (slice_inval_done[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  // Top chains are stitched in layout
  logic [13:0] unused_top_scan_in;

  assign unused_top_scan_in = scan_in[45:32];
  assign scan_out[45:32]    = '0;

  // ==========================================================================
  // Result join
  // ==========================================================================
  logic rsp_valid_q;

  tmu_rsp_join #(
    .RESULT_DEPTH (RESULT_DEPTH),
    .TAG_DEPTH    (TAG_DEPTH)
  ) u_rsp_join (
    .clk       (tex_clk),
    .rst_n     (tex_rst_n_north),
    .scan_en   (scan_en),
    .tag_push  (tag_push),
    .tag_in    (issue_tag),
    .tag_pop   (tag_pop),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_texel (res_texel),
    .rsp_valid (rsp_valid_q),
    .rsp_ready (rsp_ready),
    .rsp_texel (rsp_texel),
    .rsp_tag   (rsp_tag)
  );

  assign rsp_valid = rsp_valid_q & tex_rst_n;

  // ==========================================================================
  // Compressed cache and AXI master
  // ==========================================================================
  tmu_ccache u_ccache (
    .tex_clk         (tex_clk),
    .fab_clk         (fab_clk),
    .tex_rst_n       (tex_rst_n_south),
    .fab_rst_n       (fab_rst_n_sync),
    .fab_rst_n_async (fab_rst_n),
    .scan_en         (scan_en),
    .blkreq_valid    (blkreq_valid),
    .blkreq_ready    (blkreq_ready),
    .blkreq_addr     (blkreq_addr),
    .blk_valid       (blk_valid),
    .blk_data        (blk_data),
    .blk_error       (blk_error),
    .inval_req       (cache_inval_req),
    .inval_done      (cache_inval_done),
    .error_event     (error_event),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arid        (axi_arid),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arlock      (axi_arlock),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_arqos       (axi_arqos),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rid         (axi_rid),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================
`ifndef SYNTHESIS
  // No port offers or takes a transfer while its reset port is asserted
  always_comb begin
    if (!tex_rst_n) begin
      a_no_req_in_reset: assert (!req_ready);
      a_no_rsp_in_reset: assert (!rsp_valid);
    end
    if (!fab_rst_n) begin
      a_no_ar_in_reset: assert (!axi_arvalid);
      a_no_r_in_reset:  assert (!axi_rready);
    end
    if (!apb_rst_n)
      a_no_apb_in_reset: assert (!apb_pready);
  end

  // The state is random until the first reset
  logic tex_reset_seen;

  initial
    tex_reset_seen = 1'b0;

  always @(posedge tex_clk) begin
    if (!tex_rst_n_north)
      tex_reset_seen <= 1'b1;
  end

  // The lane credits count on every remapper returning its footprint in
  // the same cycle
  for (genvar i = 1; i < LANES; i++) begin : g_lane_check
    a_lanes_in_step: assert property (@(posedge tex_clk) disable iff (!tex_reset_seen || !tex_rst_n_north)
                                      remap_valid[i] == remap_valid[0]);
  end
`endif

endmodule
