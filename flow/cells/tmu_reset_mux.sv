// ============================================================================
// tmu_reset_mux.sv
// Reset bypass mapped to the kit's cells
// ============================================================================

// Read by synthesis in place of the behavioural mux in rtl/. Synthesis built
// the mux with its consensus term (the raw and the synchronized reset
// together), which let the raw reset reach past the synchronizer with
// test_mode at 0. The two cells here hold each input behind its own select.
module tmu_reset_mux (
  input  logic test_mode,
  input  logic rst_n_async,
  input  logic rst_n_sync,
  output logic rst_n
);

  logic functional;

  INVx1_ASAP7_75t_R u_bypass_select (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_async),
    .B1 (functional),
    .B2 (rst_n_sync),
    .Y  (rst_n)
  );

endmodule
