// ============================================================================
// tmu_sram_pair_256x64.sv
// Bank of two 256x64 macros on one gated clock
// ============================================================================

module tmu_sram_pair_256x64 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Clock only in access cycles
  // The macros charge their clock pins at every edge whether enabled or not,
  // so the clock is stopped outside accesses. The output then keeps the last
  // read, which no reader relies on.
  logic ram_clk;

  tmu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .clk_gated   (ram_clk)
  );

  // Both halves share address and enables
  fakeram_256x64 u_ram_lo (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[63:0]),
    .rd_out  (rdata[63:0])
  );

  fakeram_256x64 u_ram_hi (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[127:64]),
    .rd_out  (rdata[127:64])
  );

endmodule
