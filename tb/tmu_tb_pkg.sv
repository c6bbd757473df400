// ============================================================================
// tmu_tb_pkg.sv
// Testbench settings, counters and error reporting
// ============================================================================

package tmu_tb_pkg;

  // ==========================================================================
  // AXI memory settings, in fab_clk cycles and percent
  // ==========================================================================

  int axi_latency_min     = 4;
  int axi_latency_max     = 12;
  int axi_arready_percent = 100;
  int axi_rvalid_percent  = 100;
  bit axi_unexpected_beat = 1'b0;
  bit axi_reset_checks    = 1'b1;

  // R beats that carry the ID of an AR still waiting for its handshake. The
  // two flags each ask for one such beat, ahead of the handshake or in its
  // cycle, and the percent gives a random rate in fab_clk cycles.
  bit axi_stray_before    = 1'b0;
  bit axi_stray_handshake = 1'b0;
  int axi_stray_percent   = 0;

  // Replies of these read IDs are held back, and once the count of reads
  // reaches the limit the next one waits at its handshake (none if negative)
  bit [15:0] axi_held_ids   = '0;
  int        axi_read_limit = -1;

  // ==========================================================================
  // AXI counters
  // ==========================================================================

  int axi_reads            = 0;
  int axi_beats            = 0;
  int axi_error_beats      = 0;
  int axi_unexpected_beats = 0;
  int axi_outstanding      = 0;
  int axi_stray_beats      = 0;

  // Every block that an accepted footprint needs; a read of any other block is an error
  bit needed_blocks [bit [35:0]];

  // ==========================================================================
  // Errors
  // ==========================================================================

  int error_count  = 0;
  int errors_shown = 40;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= errors_shown) begin
      $display("BENCH ERROR %s", message);
    end
  endfunction

endpackage
