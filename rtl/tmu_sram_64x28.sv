// ============================================================================
// tmu_sram_64x28.sv
// 64x28 decoded-tag bank on one macro
// ============================================================================

module tmu_sram_64x28 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  // Clock only in access cycles
  logic ram_clk;

  tmu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .clk_gated   (ram_clk)
  );

  fakeram7_64x28 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
