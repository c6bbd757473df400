// ============================================================================
// tmu_fifo.sv
// Synchronous flop FIFO with registered flags
// ============================================================================

module tmu_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         pop_data,
  output logic                     empty,
  output logic                     full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    do_push;
  logic                    do_pop;

  // Pushing into a full FIFO or popping an empty one is ignored
  assign do_push  = push & ~full;
  assign do_pop   = pop & ~empty;
  assign pop_data = entries[read_pointer];

  // Pointers and flags
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      empty         <= 1'b1;
      full          <= 1'b0;
    end else begin
      if (do_push)
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (do_pop)
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      if (do_push & ~do_pop) begin
        count <= count + 1'b1;
        empty <= 1'b0;
        full  <= (count == ($clog2(DEPTH+1))'(DEPTH - 1));
      end else if (do_pop & ~do_push) begin
        count <= count - 1'b1;
        full  <= 1'b0;
        empty <= (count == ($clog2(DEPTH+1))'(1));
      end
    end
  end

  // Storage
  // Each entry takes a clock only in the cycle it is written. The entries
  // are separate registers, so that no memory with a write port on each
  // gated clock is inferred.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_load;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    assign entry_load = do_push & (write_pointer == POINTER_BITS'(e));

    tmu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_enable),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign entries[e] = entry_data;
  end

endmodule
