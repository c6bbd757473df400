// ============================================================================
// tmu_axi_memory.sv
// AXI4 read memory model with random latency and stalls
// ============================================================================

module tmu_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [3:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import tmu_ref_pkg::*;
  import tmu_tb_pkg::*;

  typedef struct {
    bit [39:0]  address;
    bit [127:0] data;
    bit [1:0]   response;
    longint     due;
  } read_t;

  read_t     pending [16][$];
  longint    cycle = 0;
  bit        trace = 1'b0;

  // AR payload held while the handshake waits
  bit        address_waiting = 1'b0;
  bit [66:0] address_held;

  // Beat on the R channel; inputs of the design change only at the falling edge
  bit        beat_unexpected = 1'b0;
  bit        beat_taken      = 1'b0;
  bit        beat_stray      = 1'b0;

  initial begin
    arready = 1'b0;
    rvalid  = 1'b0;
    rdata   = '0;
    rid     = '0;
    rresp   = '0;
    rlast   = 1'b0;
    trace   = $test$plusargs("axi_trace");
  end

  function automatic bit [66:0] address_payload();
    return {araddr, arid, arlen, arsize, arburst, arlock, arcache, arprot, arqos};
  endfunction

  // ==========================================================================
  // Address channel checks
  // ==========================================================================

  task automatic accept_read();
    read_t read;
    bit [35:0] block;
    block = araddr[39:4];
    if (araddr[3:0] != 4'd0 || arlen != 8'd0 || arsize != 3'b100 || arburst != 2'b01
        || arlock != 1'b0 || arcache != 4'b0011 || arprot != 3'b000 || arqos != 4'd0) begin
      report_error($sformatf("AXI read attributes: addr %h len %0d size %0d burst %0d lock %0d cache %h prot %0d qos %0d",
                             araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos));
    end
    if (pending[arid].size() != 0) begin
      report_error($sformatf("AXI read ID %0d reused while outstanding (addr %h)", arid, araddr));
    end
    if (!needed_blocks.exists(block)) begin
      report_error($sformatf("AXI read of block %h that no accepted footprint needs", block));
    end
    read.address  = araddr;
    read.data     = read_block(block);
    read.response = fault_of(block);
    read.due      = cycle + longint'(random_range(axi_latency_min, axi_latency_max));
    pending[arid].push_back(read);
    axi_reads++;
    axi_outstanding++;
    if (trace) begin
      $display("AXI AR %0t id %0d addr %h", $time, arid, araddr);
    end
  endtask

  // ==========================================================================
  // Handshakes, sampled at the rising edge
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (axi_reset_checks && (arvalid !== 1'b0 || rready !== 1'b0)) begin
        report_error($sformatf("AXI arvalid %b rready %b while fab_rst_n is asserted", arvalid, rready));
      end
      for (int id = 0; id < 16; id++) begin
        pending[id].delete();
      end
      axi_outstanding = 0;
      address_waiting = 1'b0;
    end else begin
      if (arvalid === 1'b1) begin
        if (address_waiting && address_payload() != address_held) begin
          report_error("AXI AR payload changed before its handshake");
        end
        if (arready) begin
          accept_read();
          address_waiting = 1'b0;
        end else begin
          address_waiting = 1'b1;
          address_held    = address_payload();
        end
      end else begin
        if (arvalid !== 1'b0) begin
          report_error("AXI arvalid unknown");
        end
        if (address_waiting) begin
          report_error("AXI arvalid fell before its handshake");
        end
        address_waiting = 1'b0;
      end

      if (rready !== 1'b0 && rready !== 1'b1) begin
        report_error("AXI rready unknown");
      end
      if (rvalid && rready === 1'b1) begin
        if (beat_unexpected) begin
          axi_unexpected_beats++;
          axi_unexpected_beat = 1'b0;
          if (beat_stray) begin
            axi_stray_beats++;
            axi_stray_before    = 1'b0;
            axi_stray_handshake = 1'b0;
          end
        end else begin
          if (rresp != 2'b00) begin
            axi_error_beats++;
          end
          void'(pending[rid].pop_front());
          axi_outstanding--;
        end
        axi_beats++;
        if (trace) begin
          $display("AXI R  %0t id %0d resp %0d%s", $time, rid, rresp, beat_unexpected ? " unexpected" : "");
        end
        beat_taken = 1'b1;
      end

      // Stray beat past its handshake
      if (beat_stray && rvalid && rready !== 1'b1 && arvalid === 1'b1 && arready) begin
        report_error($sformatf("AXI stray beat with ID %0d still waiting after its AR handshake", rid));
      end
    end
  end

  // ==========================================================================
  // Stray beats
  // ==========================================================================

  // The waiting AR's read is not yet outstanding, so a beat with its ID must
  // be dropped. A beat is offered in the handshake cycle only while rready is
  // high, and otherwise holds arready low until it is taken, because a beat
  // left waiting past the handshake would be the read's own reply.
  function automatic bit stray_beat_due();
    if (arvalid !== 1'b1 || pending[arid].size() != 0) begin
      return 1'b0;
    end
    if (axi_stray_handshake) begin
      if (rready !== 1'b1) begin
        return 1'b0;
      end
      arready = 1'b1;
      return 1'b1;
    end
    if (axi_stray_before) begin
      arready = 1'b0;
      return 1'b1;
    end
    if (axi_stray_percent > 0 && random_percent(axi_stray_percent)) begin
      if (rready !== 1'b1) begin
        arready = 1'b0;
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Drive at the falling edge
  // ==========================================================================

  task automatic present_beat();
    int ready_ids [$];
    int id;
    read_t read;
    int free_id;

    if (stray_beat_due()) begin
      rvalid          = 1'b1;
      rid             = arid;
      rresp           = 2'b00;
      rlast           = 1'b1;
      rdata           = {random64(), random64(), random64(), random64()};
      beat_unexpected = 1'b1;
      beat_stray      = 1'b1;
      return;
    end

    for (int i = 0; i < 16; i++) begin
      if (pending[i].size() > 0 && pending[i][0].due <= cycle) begin
        ready_ids.push_back(i);
      end
    end
    for (int i = ready_ids.size() - 1; i >= 0; i--) begin
      if (axi_held_ids[ready_ids[i]]) begin
        ready_ids.delete(i);
      end
    end

    // A beat for an ID with nothing outstanding
    if (axi_unexpected_beat && ready_ids.size() == 0) begin
      free_id = -1;
      for (int i = 0; i < 16; i++) begin
        if (pending[i].size() == 0 && free_id < 0) begin
          free_id = i;
        end
      end
      if (free_id >= 0) begin
        rvalid          = 1'b1;
        rid             = 4'(free_id);
        rresp           = 2'b00;
        rlast           = 1'b1;
        rdata           = {random64(), random64(), random64(), random64()};
        beat_unexpected = 1'b1;
        return;
      end
    end

    if (ready_ids.size() == 0 || !random_percent(axi_rvalid_percent)) begin
      rdata = {random64(), random64(), random64(), random64()};
      return;
    end
    id   = ready_ids[random_range(0, ready_ids.size() - 1)];
    read = pending[id][0];
    rdata = {random64(), random64(), random64(), random64()};
    if (read.address[4]) begin
      rdata[255:128] = read.data;
    end else begin
      rdata[127:0] = read.data;
    end
    rvalid          = 1'b1;
    rid             = 4'(id);
    rresp           = read.response;
    rlast           = 1'b1;
    beat_unexpected = 1'b0;
  endtask

  always @(negedge clk) begin
    arready = random_percent(rst_n ? axi_arready_percent : 50);
    if (rst_n && axi_read_limit >= 0 && axi_reads >= axi_read_limit) begin
      arready = 1'b0;
    end
    if (!rst_n || beat_taken) begin
      rvalid     = 1'b0;
      beat_taken = 1'b0;
      beat_stray = 1'b0;
    end
    if (rst_n && rvalid && beat_stray) begin
      arready = 1'b0;
    end
    if (rst_n && !rvalid) begin
      present_beat();
    end
  end

endmodule
