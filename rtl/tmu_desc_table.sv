// ============================================================================
// tmu_desc_table.sv
// Cube-map descriptor registers
// ============================================================================

module tmu_desc_table (
  input  logic          clk,
  input  logic          test_enable,

  // Register access
  input  logic          write,
  input  logic [2:0]    index,
  input  logic [3:0]    word,
  input  logic [31:0]   wdata,
  output logic [31:0]   rdata,

  // Flat copy for the remappers
  output logic [31:0]   desc_size,
  output logic [1727:0] desc_base
);

  import tmu_pkg::DESCRIPTORS;
  import tmu_pkg::FACES;

  localparam int SIZE_WORD = 12;

  // The table is data and has no reset, because software writes it before use
  logic [27:0] base_low  [DESCRIPTORS][FACES];
  logic [7:0]  base_high [DESCRIPTORS][FACES];
  logic [3:0]  level     [DESCRIPTORS];

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------
  // Each lane has its own copy beside its remapper, so the write bus is
  // registered at every copy and only 40 bits cross the die.
  logic        write_q;
  logic [2:0]  index_q;
  logic [3:0]  word_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    write_q <= write;
    index_q <= index;
    word_q  <= word;
    wdata_q <= wdata;
  end

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------
  logic [2:0] write_face;
  logic       write_high;

  assign write_face = word_q[3:1];
  assign write_high = word_q[0];

  // Each descriptor's registers take a clock only in its write cycles. They
  // are separate registers, so that no memory with a write port on each
  // gated clock is inferred.
  for (genvar d = 0; d < DESCRIPTORS; d++) begin : g_write_desc
    logic       desc_load;
    logic       desc_clk;
    logic [3:0] level_q;

    assign desc_load = write_q & (index_q == 3'(d));

    tmu_clock_gate u_desc_gate (
      .clk         (clk),
      .enable      (desc_load),
      .test_enable (test_enable),
      .clk_gated   (desc_clk)
    );

    for (genvar f = 0; f < FACES; f++) begin : g_write_face
      logic [27:0] base_low_q;
      logic [7:0]  base_high_q;

      always_ff @(posedge desc_clk) begin
        if (write_face == 3'(f) && !write_high)
          base_low_q <= wdata_q[31:4];
        if (write_face == 3'(f) && write_high)
          base_high_q <= wdata_q[7:0];
      end

      assign base_low[d][f]  = base_low_q;
      assign base_high[d][f] = base_high_q;
    end

    always_ff @(posedge desc_clk) begin
      if (word_q == 4'(SIZE_WORD))
        level_q <= wdata_q[3:0];
    end

    assign level[d] = level_q;
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------
  // The read takes the registered bus and is registered in turn, so only
  // flops drive the wires to and from the register block.
  logic [2:0]  read_face;
  logic        read_high;
  logic [31:0] read_value;

  assign read_face = word_q[3:1];
  assign read_high = word_q[0];

  always_comb begin
    read_value = 32'd0;
    if (word_q == 4'(SIZE_WORD))
      read_value = {28'd0, level[index_q]};
    else if (read_face < 3'(FACES) && read_high)
      read_value = {24'd0, base_high[index_q][read_face]};
    else if (read_face < 3'(FACES))
      read_value = {base_low[index_q][read_face], 4'd0};
  end

  always_ff @(posedge clk) begin
    rdata <= read_value;
  end

  // --------------------------------------------------------------------------
  // Flat outputs
  // --------------------------------------------------------------------------
  for (genvar d = 0; d < DESCRIPTORS; d++) begin : g_flat_desc
    assign desc_size[4*d +: 4] = level[d];
    for (genvar f = 0; f < FACES; f++) begin : g_flat_face
      assign desc_base[36*(FACES*d+f) +: 36] = {base_high[d][f], base_low[d][f]};
    end
  end

endmodule
