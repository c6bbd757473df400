// ============================================================================
// tmu_ccache.sv
// Compressed block cache, fill unit and AXI read master
// ============================================================================

module tmu_ccache
  import tmu_pkg::*;
(
  input  logic         tex_clk,
  input  logic         fab_clk,
  input  logic         tex_rst_n,
  input  logic         fab_rst_n,
  input  logic         fab_rst_n_async,
  input  logic         scan_en,

  // Block requests, slice s and bank p at index 4s+p
  input  logic [15:0]  blkreq_valid,
  output logic [15:0]  blkreq_ready,
  input  logic [575:0] blkreq_addr,

  // Block buses: [511:0] to slices 0 and 1, [1023:512] to slices 2 and 3,
  // bank p at 128p within each
  output logic [15:0]  blk_valid,
  output logic [1023:0] blk_data,
  output logic [3:0]   blk_error,

  // Invalidate and errors
  input  logic         inval_req,
  output logic         inval_done,
  output logic         error_event,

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
  input  logic         axi_rlast
);

  // --------------------------------------------------------------------------
  // Internal wiring
  // --------------------------------------------------------------------------
  logic [15:0]  bank_req_valid;
  logic [15:0]  bank_req_ready;
  logic [575:0] bank_req_addr;
  logic [15:0]  bank_blk_valid;
  logic [15:0]  send_request;
  logic [575:0] slot_addr;
  logic [15:0]  send_grant;
  logic         replay;
  logic [3:0]   fill_valid;
  logic [1:0]   fill_slot;
  logic         fill_error;
  logic [127:0] fill_data;
  logic [3:0]   bank_busy;
  logic         inval_clear;

  logic         fab_toggle;
  logic         aligned;
  logic         fab_down;
  logic         tex_alive;
  logic         read_valid;
  logic         read_ready;
  logic [1:0]   read_bank;
  logic [1:0]   read_slot;
  logic [35:0]  read_addr;
  logic         response_deliver;
  logic         response_event;
  logic [1:0]   response_bank;
  logic [1:0]   response_slot;
  logic         response_error;
  logic [127:0] response_data;

  // Ports are slice-major, each bank takes its four slices together
  for (genvar s = 0; s < LANES; s++) begin : g_slice
    for (genvar p = 0; p < BANKS; p++) begin : g_bank
      assign bank_req_valid[4*p + s]           = blkreq_valid[4*s + p];
      assign blkreq_ready[4*s + p]             = bank_req_ready[4*p + s];
      assign bank_req_addr[36*(4*p + s) +: 36] = blkreq_addr[36*(4*s + p) +: 36];
      assign blk_valid[4*s + p]                = bank_blk_valid[4*p + s];
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  tmu_cbank u_cbank0 (
    .clk          (tex_clk),
    .rst_n        (tex_rst_n),
    .scan_en      (scan_en),
    .req_valid    (bank_req_valid[3:0]),
    .req_ready    (bank_req_ready[3:0]),
    .req_addr     (bank_req_addr[143:0]),
    .blk_valid    (bank_blk_valid[3:0]),
    .blk_data     ({blk_data[639:512], blk_data[127:0]}),
    .blk_error    (blk_error[0]),
    .send_request (send_request[3:0]),
    .slot_addr    (slot_addr[143:0]),
    .send_grant   (send_grant[3:0]),
    .replay       (replay),
    .fill_valid   (fill_valid[0]),
    .fill_slot    (fill_slot),
    .fill_error   (fill_error),
    .fill_data    (fill_data),
    .inval_clear  (inval_clear),
    .busy         (bank_busy[0])
  );

  tmu_cbank u_cbank1 (
    .clk          (tex_clk),
    .rst_n        (tex_rst_n),
    .scan_en      (scan_en),
    .req_valid    (bank_req_valid[7:4]),
    .req_ready    (bank_req_ready[7:4]),
    .req_addr     (bank_req_addr[287:144]),
    .blk_valid    (bank_blk_valid[7:4]),
    .blk_data     ({blk_data[767:640], blk_data[255:128]}),
    .blk_error    (blk_error[1]),
    .send_request (send_request[7:4]),
    .slot_addr    (slot_addr[287:144]),
    .send_grant   (send_grant[7:4]),
    .replay       (replay),
    .fill_valid   (fill_valid[1]),
    .fill_slot    (fill_slot),
    .fill_error   (fill_error),
    .fill_data    (fill_data),
    .inval_clear  (inval_clear),
    .busy         (bank_busy[1])
  );

  tmu_cbank u_cbank2 (
    .clk          (tex_clk),
    .rst_n        (tex_rst_n),
    .scan_en      (scan_en),
    .req_valid    (bank_req_valid[11:8]),
    .req_ready    (bank_req_ready[11:8]),
    .req_addr     (bank_req_addr[431:288]),
    .blk_valid    (bank_blk_valid[11:8]),
    .blk_data     ({blk_data[895:768], blk_data[383:256]}),
    .blk_error    (blk_error[2]),
    .send_request (send_request[11:8]),
    .slot_addr    (slot_addr[431:288]),
    .send_grant   (send_grant[11:8]),
    .replay       (replay),
    .fill_valid   (fill_valid[2]),
    .fill_slot    (fill_slot),
    .fill_error   (fill_error),
    .fill_data    (fill_data),
    .inval_clear  (inval_clear),
    .busy         (bank_busy[2])
  );

  tmu_cbank u_cbank3 (
    .clk          (tex_clk),
    .rst_n        (tex_rst_n),
    .scan_en      (scan_en),
    .req_valid    (bank_req_valid[15:12]),
    .req_ready    (bank_req_ready[15:12]),
    .req_addr     (bank_req_addr[575:432]),
    .blk_valid    (bank_blk_valid[15:12]),
    .blk_data     ({blk_data[1023:896], blk_data[511:384]}),
    .blk_error    (blk_error[3]),
    .send_request (send_request[15:12]),
    .slot_addr    (slot_addr[575:432]),
    .send_grant   (send_grant[15:12]),
    .replay       (replay),
    .fill_valid   (fill_valid[3]),
    .fill_slot    (fill_slot),
    .fill_error   (fill_error),
    .fill_data    (fill_data),
    .inval_clear  (inval_clear),
    .busy         (bank_busy[3])
  );

  // --------------------------------------------------------------------------
  // Fill unit and crossing
  // --------------------------------------------------------------------------
  tmu_fab_phase u_fab_phase (
    .clk        (tex_clk),
    .rst_n      (tex_rst_n),
    .fab_toggle (fab_toggle),
    .aligned    (aligned),
    .fab_down   (fab_down)
  );

  tmu_fill u_fill (
    .clk              (tex_clk),
    .rst_n            (tex_rst_n),
    .scan_en          (scan_en),
    .aligned          (aligned),
    .fab_down         (fab_down),
    .send_request     (send_request),
    .slot_addr        (slot_addr),
    .send_grant       (send_grant),
    .replay           (replay),
    .fill_valid       (fill_valid),
    .fill_slot        (fill_slot),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .tex_alive        (tex_alive),
    .read_valid       (read_valid),
    .read_ready       (read_ready),
    .read_bank        (read_bank),
    .read_slot        (read_slot),
    .read_addr        (read_addr),
    .response_deliver (response_deliver),
    .response_event   (response_event),
    .response_bank    (response_bank),
    .response_slot    (response_slot),
    .response_error   (response_error),
    .response_data    (response_data),
    .error_event      (error_event)
  );

  tmu_axi_master u_axi_master (
    .clk              (fab_clk),
    .rst_n            (fab_rst_n),
    .rst_n_async      (fab_rst_n_async),
    .scan_en          (scan_en),
    .toggle           (fab_toggle),
    .tex_alive        (tex_alive),
    .read_valid       (read_valid),
    .read_ready       (read_ready),
    .read_bank        (read_bank),
    .read_slot        (read_slot),
    .read_addr        (read_addr),
    .response_deliver (response_deliver),
    .response_event   (response_event),
    .response_bank    (response_bank),
    .response_slot    (response_slot),
    .response_error   (response_error),
    .response_data    (response_data),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arlock       (axi_arlock),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_arqos        (axi_arqos),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rid          (axi_rid),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast)
  );

  // --------------------------------------------------------------------------
  // Invalidate
  // --------------------------------------------------------------------------
  // The slices have drained before inval_req rises, so once the banks hold no
  // request and no fill, no read can set a valid bit after the clear.
  assign inval_clear = inval_req & ~inval_done & ~(|bank_busy);

  always_ff @(posedge tex_clk) begin
    if (!tex_rst_n)
      inval_done <= 1'b0;
    else if (!inval_req)
      inval_done <= 1'b0;
    else if (inval_clear)
      inval_done <= 1'b1;
  end

endmodule
