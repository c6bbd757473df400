// ============================================================================
// tmu_reset_mux.sv
// Test bypass of a synchronized reset
// ============================================================================

module tmu_reset_mux (
  input  logic test_mode,
  input  logic rst_n_async,
  input  logic rst_n_sync,
  output logic rst_n
);

  assign rst_n = test_mode ? rst_n_async : rst_n_sync;

endmodule
