// ============================================================================
// tmu_tb.sv
// Self-checking top-level testbench of tmu_top
// ============================================================================

module tmu_tb;

  import tmu_ref_pkg::*;
  import tmu_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  tex_period = 0.714;
  real  apb_period = 10.03;

  logic tex_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic apb_clk = 1'b0;

  // fab_clk toggles on every tex_clk rising edge, so its rising edges align
  initial begin
    void'($value$plusargs("period_ns=%f", tex_period));
    forever begin
      #(tex_period / 2.0);
      tex_clk = ~tex_clk;
      if (tex_clk) begin
        fab_clk = ~fab_clk;
      end
    end
  end

  initial begin
    #1.13;
    forever begin
      #(apb_period / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         tex_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [255:0] req_sample = '0;
  logic [7:0]   req_tag = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b0;
  logic [127:0] rsp_texel;
  logic [7:0]   rsp_tag;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [3:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [45:0]  scan_out;

  tmu_top dut (
    .tex_clk     (tex_clk),
    .fab_clk     (fab_clk),
    .apb_clk     (apb_clk),
    .tex_rst_n   (tex_rst_n),
    .fab_rst_n   (fab_rst_n),
    .apb_rst_n   (apb_rst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_sample  (req_sample),
    .req_tag     (req_tag),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_texel   (rsp_texel),
    .rsp_tag     (rsp_tag),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arlock  (axi_arlock),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arqos   (axi_arqos),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (46'd0),
    .scan_out    (scan_out)
  );

  tmu_axi_memory u_memory (
    .clk     (fab_clk),
    .rst_n   (fab_rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arlock  (axi_arlock),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .arqos   (axi_arqos),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  // ==========================================================================
  // Requests and expected results
  // ==========================================================================

  typedef struct {
    bit [3:0][63:0] sample;
    int             group;
    bit             measure;
    bit             timed;
    bit             hit;
    bit             either;
    bit [3:0][31:0] alternate;
  } request_t;

  typedef struct {
    bit [7:0]        tag;
    bit [3:0][31:0]  texel;
    bit [3:0][63:0]  sample;
    longint          accepted;
    int              kind;
    int              group;
    bit              measure;
    bit              timed;
    bit              hit;
    bit              hit_paced;
    int              busiest;
    bit              either;
    bit [3:0][31:0]  alternate;
  } expected_t;

  request_t  request_queue [$];
  expected_t expected [$];

  longint tex_cycle              = 0;
  int     request_valid_percent  = 100;
  int     response_ready_percent = 100;
  bit     request_taken          = 1'b0;
  bit     request_presented      = 1'b0;
  request_t request_current;
  bit [7:0] next_tag             = 8'd0;

  int     in_flight_group [8];
  int     results_checked        = 0;
  longint last_progress          = 0;

  // Throughput window
  longint measure_first          = -1;
  longint measure_last           = -1;
  int     measure_count          = 0;

  // Latency by quad kind
  bit     record_latency         = 1'b0;
  int     latency_max [3]        = '{-1, -1, -1};
  int     last_latency           = 0;

  // Cycle counts of specification section 5.1, from request handshake to
  // result handshake with nothing else in flight
  localparam int HIT_LATENCY  = 12;
  localparam int FILL_LATENCY = 20;

  longint last_handshake         = -1;

  string  test_name              = "workload";
  int     seed                   = 1;
  bit     verbose                = 1'b0;

  // ==========================================================================
  // Request driver and result ready, at the falling edge
  // ==========================================================================

  always @(negedge tex_clk) begin
    if (request_taken || !request_presented) begin
      request_presented = 1'b0;
      if (request_queue.size() > 0 && random_percent(request_valid_percent)) begin
        request_current   = request_queue.pop_front();
        request_presented = 1'b1;
        req_valid         = 1'b1;
        req_sample        = request_current.sample;
        req_tag           = next_tag;
        next_tag          = next_tag + 8'd1;
      end else begin
        req_valid  = 1'b0;
        req_sample = {random64(), random64(), random64(), random64()};
        req_tag    = 8'(random64());
      end
    end
    request_taken = 1'b0;
    rsp_ready     = random_percent(response_ready_percent);
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic string describe_sample(bit [63:0] sample);
    footprint_t footprint;
    string text;
    footprint = make_footprint(descriptors[sample[49:47]], sample);
    text = $sformatf("face %0d u %h v %h desc %0d L %0d kind %0d frac %h,%h", sample[2:0],
                     sample[24:3], sample[46:25], sample[49:47], footprint.level, footprint.kind,
                     footprint.frac_u, footprint.frac_v);
    for (int t = 0; t < 4; t++) begin
      if (footprint.missing[t]) begin
        text = {text, $sformatf(" t%0d missing", t)};
      end else begin
        text = {text, $sformatf(" t%0d f%0d (%0d,%0d) blk %h =%h", t, footprint.face[t],
                                footprint.x[t], footprint.y[t], footprint.block[t],
                                footprint_texel(footprint, t))};
      end
    end
    return text;
  endfunction

  task automatic accept_request();
    expected_t item;
    footprint_t footprint;
    item.tag      = req_tag;
    item.sample   = request_current.sample;
    item.accepted = tex_cycle;
    item.group    = request_current.group;
    item.measure  = request_current.measure;
    item.timed    = request_current.timed;
    item.hit      = request_current.hit;
    item.busiest  = item.timed ? quad_busiest(item.sample) : 0;
    item.either   = request_current.either;
    item.alternate = request_current.alternate;
    item.kind     = 0;
    for (int lane = 0; lane < 4; lane++) begin
      footprint = make_footprint(descriptors[item.sample[lane][49:47]], item.sample[lane]);
      for (int t = 0; t < 4; t++) begin
        if (!footprint.missing[t]) begin
          needed_blocks[footprint.block[t]] = 1'b1;
        end
      end
      if (int'(footprint.kind) > item.kind) begin
        item.kind = int'(footprint.kind);
      end
      item.texel[lane] = sample_texel(descriptors[item.sample[lane][49:47]], item.sample[lane]);
    end
    item.hit_paced = item.hit && (expected.size() == 0 || expected[$].hit_paced);
    expected.push_back(item);
    in_flight_group[item.group]++;
    if (item.measure) begin
      if (measure_first < 0) begin
        measure_first = tex_cycle;
      end
      measure_last = tex_cycle;
      measure_count++;
    end
  endtask

  task automatic check_result();
    expected_t item;
    bit [31:0] got;
    int latency;
    if (expected.size() == 0) begin
      report_error($sformatf("result with tag %h and no request outstanding", rsp_tag));
      return;
    end
    item = expected.pop_front();
    in_flight_group[item.group]--;
    results_checked++;
    if (rsp_tag !== item.tag) begin
      report_error($sformatf("result %0d tag %h, expected %h", results_checked, rsp_tag, item.tag));
    end
    for (int lane = 0; lane < 4; lane++) begin
      got = rsp_texel[32*lane +: 32];
      if (got !== item.texel[lane] && !(item.either && got === item.alternate[lane])) begin
        report_error($sformatf("result %0d (tag %h) lane %0d: got %h expected %h; %s",
                               results_checked, item.tag, lane, got, item.texel[lane],
                               describe_sample(item.sample[lane])));
      end
    end
    latency        = int'(tex_cycle - item.accepted);
    last_latency   = latency;
    last_handshake = tex_cycle;
    if (item.timed && latency > latency_max[item.kind]) begin
      latency_max[item.kind] = latency;
    end
    if (item.timed && latency != FILL_LATENCY + item.busiest - 1) begin
      report_error($sformatf("result %0d (tag %h) took %0d cycles with %0d blocks in its busiest bank, expected %0d",
                             results_checked, item.tag, latency, item.busiest, FILL_LATENCY + item.busiest - 1));
    end
    if (verbose) begin
      $display("RESULT %0d tag %h kind %0d latency %0d%s", results_checked, item.tag, item.kind, latency,
               item.timed ? " timed" : "");
    end
  endtask

  // ==========================================================================
  // Port monitor, at the rising edge
  // ==========================================================================

  bit [136:0] result_held;
  bit         result_waiting = 1'b0;
  bit         pace_reported  = 1'b0;
  longint     due;

  always @(posedge tex_clk) begin
    tex_cycle++;
    if (!tex_rst_n) begin
      if (req_ready !== 1'b0 || rsp_valid !== 1'b0) begin
        report_error($sformatf("req_ready %b rsp_valid %b while tex_rst_n is asserted", req_ready, rsp_valid));
      end
      expected.delete();
      for (int g = 0; g < 8; g++) begin
        in_flight_group[g] = 0;
      end
      result_waiting = 1'b0;
      pace_reported  = 1'b0;
      last_progress  = tex_cycle;
    end else begin
      if (req_ready !== 1'b0 && req_ready !== 1'b1) begin
        report_error("req_ready unknown");
      end
      if (rsp_valid !== 1'b0 && rsp_valid !== 1'b1) begin
        report_error("rsp_valid unknown");
      end

      // A paced hit is due HIT_LATENCY cycles after its request, or in the
      // cycle after the result ahead of it, whichever is later
      if (expected.size() > 0 && expected[0].hit_paced) begin
        due = expected[0].accepted + HIT_LATENCY;
        if (last_handshake + 1 > due) begin
          due = last_handshake + 1;
        end
        if (rsp_valid === 1'b1 && tex_cycle < due) begin
          report_error($sformatf("hit result (tag %h) offered in cycle %0d, before its due cycle %0d",
                                 expected[0].tag, tex_cycle, due));
        end else if (rsp_valid !== 1'b1 && tex_cycle >= due && !pace_reported) begin
          report_error($sformatf("hit result (tag %h) not offered in cycle %0d, its due cycle %0d",
                                 expected[0].tag, tex_cycle, due));
          pace_reported = 1'b1;
        end
      end

      if (req_valid && req_ready === 1'b1) begin
        request_taken = 1'b1;
        accept_request();
      end
      if (result_waiting && (rsp_valid !== 1'b1 || {rsp_texel, rsp_tag} !== result_held[135:0])) begin
        report_error("result changed or withdrawn before its handshake");
      end
      result_waiting = 1'b0;
      if (rsp_valid === 1'b1) begin
        if (rsp_ready) begin
          check_result();
          pace_reported = 1'b0;
          last_progress = tex_cycle;
        end else begin
          result_waiting = 1'b1;
          result_held    = {1'b0, rsp_texel, rsp_tag};
        end
      end
      if (expected.size() == 0) begin
        last_progress = tex_cycle;
      end
      if (tex_cycle - last_progress > 20000) begin
        report_error($sformatf("no result for 20000 cycles with %0d requests outstanding", expected.size()));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Reset lengths
  // ==========================================================================

  // Interface specification section 7 gives each reset a minimum length, and
  // a shorter one is outside what the design must survive. The bench may
  // apply none, so a stimulus change cannot hide behind one. The 1 ps
  // allowance covers the rounding of the bench's real-valued delays.
  real tex_reset_fell = 0.0;
  real fab_reset_fell = 0.0;
  real apb_reset_fell = 0.0;

  function automatic void check_reset_length(string name, real fell, real minimum);
    if ($realtime - fell < minimum - 0.001) begin
      report_error($sformatf("%s held low for %0.3f ns, below its minimum of %0.3f ns", name,
                             $realtime - fell, minimum));
    end
  endfunction

  always @(negedge tex_rst_n) tex_reset_fell = $realtime;
  always @(negedge fab_rst_n) fab_reset_fell = $realtime;
  always @(negedge apb_rst_n) apb_reset_fell = $realtime;

  always @(posedge tex_rst_n) check_reset_length("tex_rst_n", tex_reset_fell, 8.0 * tex_period);
  always @(posedge fab_rst_n) check_reset_length("fab_rst_n", fab_reset_fell, 16.0 * tex_period);
  always @(posedge apb_rst_n) check_reset_length("apb_rst_n", apb_reset_fell, 8.0 * apb_period);

  // ==========================================================================
  // APB driver and monitor
  // ==========================================================================

  always @(posedge apb_clk) begin
    if (!apb_rst_n && apb_pready !== 1'b0) begin
      report_error("apb_pready high while apb_rst_n is asserted");
    end
  end

  // Returns done = 0 when an APB reset abandons the access
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            input bit [3:0] strobe, output bit [31:0] read_data, output bit error,
                            output bit done);
    int wait_cycles;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'(random64());
    apb_pstrb   = write ? strobe : 4'd0;
    apb_pprot   = 3'(random64());
    @(negedge apb_clk);
    apb_penable = 1'b1;
    done        = 1'b0;
    error       = 1'b0;
    read_data   = '0;
    wait_cycles = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        done      = 1'b1;
        read_data = apb_prdata;
        error     = apb_pslverr;
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) begin
          report_error($sformatf("apb_pslverr unknown at %h", address));
        end
        break;
      end
      wait_cycles++;
      if (wait_cycles > 3000) begin
        report_error($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = 12'(random64());
  endtask

  // Keep the descriptor model in step with a completed register write
  function automatic void shadow_write(bit [11:0] address, bit [31:0] data);
    int descriptor;
    int offset;
    int face;
    if (address < 12'h100 || address >= 12'h300) begin
      return;
    end
    descriptor = (int'(address) - 'h100) >> 6;
    offset     = (int'(address) - 'h100) & 'h3C;
    face       = offset >> 3;
    if (offset < 'h30) begin
      if (offset[2]) begin
        descriptors[descriptor].base[face][35:28] = data[7:0];
      end else begin
        descriptors[descriptor].base[face][27:0] = data[31:4];
      end
    end else if (offset == 'h30) begin
      descriptors[descriptor].size_code = data[3:0];
    end
  endfunction

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 1'b0,
                           bit [3:0] strobe = 4'hF);
    bit [31:0] unused;
    bit error;
    bit done;
    apb_access(1'b1, address, data, strobe, unused, error, done);
    if (done && error != expect_error) begin
      report_error($sformatf("APB write %h = %h strobe %h: pslverr %b, expected %b", address, data,
                             strobe, error, expect_error));
    end
    if (done && !error) begin
      shadow_write(address, data);
    end
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data,
                          input bit expect_error = 1'b0);
    bit error;
    bit done;
    apb_access(1'b0, address, 32'd0, 4'd0, data, error, done);
    if (done && error != expect_error) begin
      report_error($sformatf("APB read %h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] value, bit expect_error = 1'b0);
    bit [31:0] data;
    apb_read(address, data, expect_error);
    if (data !== value) begin
      report_error($sformatf("APB read %h = %h, expected %h", address, data, value));
    end
  endtask

  // ==========================================================================
  // Descriptors and invalidation
  // ==========================================================================

  function automatic bit [11:0] base_low_offset(int descriptor, int face);
    return 12'('h100 + 'h40 * descriptor + 8 * face);
  endfunction

  // The thirteen words go in random order, so no write can hide a wrong one.
  // The low base bits, which read 0, are written with random values.
  task automatic write_descriptor(int descriptor, int level, bit [5:0][35:0] base);
    int order [13];
    int swap;
    int j;
    for (int word = 0; word < 13; word++) begin
      order[word] = word;
    end
    for (int word = 12; word > 0; word--) begin
      j           = random_range(0, word);
      swap        = order[word];
      order[word] = order[j];
      order[j]    = swap;
    end
    foreach (order[i]) begin
      if (order[i] == 12) begin
        apb_write(12'('h130 + 'h40 * descriptor), 32'(level));
      end else if (order[i] % 2 == 0) begin
        apb_write(base_low_offset(descriptor, order[i] / 2), {base[order[i] / 2][27:0], 4'(random64())});
      end else begin
        apb_write(base_low_offset(descriptor, order[i] / 2) + 12'd4, {24'd0, base[order[i] / 2][35:28]});
      end
    end
  endtask

  // Faces one after another, each at least 16 KiB apart
  task automatic set_descriptor(int descriptor, int level, bit [35:0] first_base);
    bit [5:0][35:0] base;
    bit [35:0] stride;
    stride = 36'd1024;
    if (level > 7) begin
      stride = 36'd1 << (2 * (level - 2));
    end
    for (int face = 0; face < 6; face++) begin
      base[face] = first_base + 36'(face) * stride;
    end
    write_descriptor(descriptor, level, base);
  endtask

  task automatic read_status(output bit [31:0] status);
    apb_read(12'h008, status);
  endtask

  // kind 1: decoded caches, kind 2: both
  task automatic invalidate(int kind);
    bit [31:0] status;
    int polls;
    apb_write(12'h004, 32'(kind));
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[0] === 1'b1 && polls < 200);
    if (status[0] !== 1'b0) begin
      report_error($sformatf("STATUS.INV_BUSY stuck (status %h)", status));
    end
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  // A hit is held to the cycle counts of specification section 5.1; mark
  // only requests whose blocks are known to sit in the decoded cache
  task automatic issue(bit [3:0][63:0] sample, int group = 0, bit measure = 1'b0, bit timed = 1'b0,
                       bit hit = 1'b0);
    request_t request;
    request.sample  = sample;
    request.group   = group;
    request.measure = measure;
    request.timed   = timed;
    request.hit     = hit;
    request.either  = 1'b0;
    request.alternate = '0;
    request_queue.push_back(request);
  endtask

  function automatic int group_queued(int group);
    int count;
    count = 0;
    foreach (request_queue[i]) begin
      if (request_queue[i].group == group) begin
        count++;
      end
    end
    if (request_presented && request_current.group == group) begin
      count++;
    end
    return count;
  endfunction

  task automatic wait_group_idle(int group);
    while (group_queued(group) > 0 || in_flight_group[group] > 0) begin
      @(posedge tex_clk);
    end
  endtask

  task automatic wait_idle();
    while (request_queue.size() > 0 || request_presented || expected.size() > 0) begin
      @(posedge tex_clk);
    end
    repeat (2) @(posedge tex_clk);
  endtask

  task automatic wait_tex(int cycles);
    repeat (cycles) @(posedge tex_clk);
  endtask

  function automatic int level_of(int descriptor);
    return face_level(descriptors[descriptor].size_code);
  endfunction

  // Random footprint anywhere on a face, corners included
  function automatic bit [63:0] random_sample(int descriptor);
    int level;
    int size;
    int face;
    level = level_of(descriptor);
    size  = 1 << level;
    face  = random_range(0, 5);
    return sample_at(face, random_range(-1, size - 1), random_range(-1, size - 1),
                     random_range(0, 255), random_range(0, 255), descriptor, level);
  endfunction

  // Footprint of a given kind: 0 interior, 1 edge, 2 corner
  function automatic bit [63:0] sample_of_kind(int descriptor, int kind, int face = -1);
    int level;
    int size;
    int x0;
    int y0;
    bit [63:0] sample;
    footprint_t footprint;
    level = level_of(descriptor);
    size  = 1 << level;
    if (face < 0) begin
      face = random_range(0, 5);
    end
    for (int attempt = 0; attempt < 200; attempt++) begin
      case (kind)
        0: begin
          x0 = random_range(0, size - 2);
          y0 = random_range(0, size - 2);
        end
        1: begin
          if (random_percent(50)) begin
            x0 = random_percent(50) ? -1 : size - 1;
            y0 = random_range(0, size - 2);
          end else begin
            x0 = random_range(0, size - 2);
            y0 = random_percent(50) ? -1 : size - 1;
          end
        end
        default: begin
          x0 = random_percent(50) ? -1 : size - 1;
          y0 = random_percent(50) ? -1 : size - 1;
        end
      endcase
      sample    = sample_at(face, x0, y0, random_range(0, 255), random_range(0, 255), descriptor, level);
      footprint = make_footprint(descriptors[descriptor], sample);
      if (int'(footprint.kind) == kind) begin
        return sample;
      end
    end
    return sample;
  endfunction

  // Distinct blocks of one descriptor sharing a decoded-cache slot
  function automatic int decoded_conflicts(int descriptor);
    bit [35:0] slot_owner [bit [7:0]];
    bit [35:0] address;
    bit [7:0] slot;
    int level;
    int blocks;
    int conflicts;
    level     = level_of(descriptor);
    blocks    = 1 << (level - 2);
    conflicts = 0;
    for (int face = 0; face < 6; face++) begin
      for (int by = 0; by < blocks; by++) begin
        for (int bx = 0; bx < blocks; bx++) begin
          address = descriptors[descriptor].base[face] + 36'(by * blocks + bx);
          slot    = {2'(tag_bank(face, bx, by, level)), dcache_row(address)};
          if (slot_owner.exists(slot) && slot_owner[slot] != address) begin
            conflicts++;
          end
          slot_owner[slot] = address;
        end
      end
    end
    return conflicts;
  endfunction

  // Distinct blocks of a quad sharing a compressed-cache row
  function automatic int compressed_conflicts(bit [3:0][63:0] quad);
    bit [35:0] row_owner [bit [9:0]];
    footprint_t footprint;
    bit [9:0] slot;
    int conflicts;
    conflicts = 0;
    for (int lane = 0; lane < 4; lane++) begin
      footprint = make_footprint(descriptors[quad[lane][49:47]], quad[lane]);
      for (int t = 0; t < 4; t++) begin
        if (!footprint.missing[t]) begin
          slot = {2'(texel_tag_bank(footprint, t)), ccache_row(footprint.block[t])};
          if (row_owner.exists(slot) && row_owner[slot] != footprint.block[t]) begin
            conflicts++;
          end
          row_owner[slot] = footprint.block[t];
        end
      end
    end
    return conflicts;
  endfunction

  function automatic int quad_busiest(bit [3:0][63:0] quad);
    footprint_t footprints [4];
    for (int lane = 0; lane < 4; lane++) begin
      footprints[lane] = make_footprint(descriptors[quad[lane][49:47]], quad[lane]);
    end
    return busiest_bank_blocks(footprints);
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic release_resets();
    tex_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(12.0 * apb_period);
    #(tex_period * real'(random_range(1, 9)) / 10.0);
    fab_rst_n = 1'b1;
    #(tex_period * real'(random_range(1, 9)));
    apb_rst_n = 1'b1;
    #(tex_period * real'(random_range(1, 9)));
    tex_rst_n = 1'b1;
    wait_tex(8);
  endtask

  task automatic finish_run();
    real throughput;
    if (measure_count > 0) begin
      throughput = 4.0 * real'(measure_count) / real'(measure_last - measure_first + 1);
      if (test_name == "corner") begin
        $display("FIGURE corner_samples_per_cycle %0.3f", throughput);
      end else begin
        $display("FIGURE hit_samples_per_cycle %0.3f", throughput);
      end
    end
    if (record_latency) begin
      $display("FIGURE latency_interior_cycles %0d", latency_max[0]);
      $display("FIGURE latency_edge_cycles %0d", latency_max[1]);
      $display("FIGURE latency_corner_cycles %0d", latency_max[2]);
    end
    $display("SUMMARY test %s seed %0d: %0d results checked, %0d AXI reads, %0d error beats, %0d cycles, %0d errors",
             test_name, seed, results_checked, axi_reads, axi_error_beats, tex_cycle, error_count);
    if (error_count == 0 && results_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      if (results_checked == 0) begin
        $display("BENCH ERROR no result was checked");
      end
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic drain();
    longint start;
    start = tex_cycle;
    while ((request_queue.size() > 0 || request_presented || expected.size() > 0)
           && tex_cycle - start < 100000) begin
      @(posedge tex_clk);
    end
    if (expected.size() > 0 || request_queue.size() > 0) begin
      report_error($sformatf("%0d results never arrived", expected.size() + request_queue.size()));
    end
  endtask

  // ==========================================================================
  // Test: hit workload
  // ==========================================================================

  // Warm pass, then the same pass_quads measured; corners at their natural rate
  task automatic run_hit_sweep(int requests, bit corners);
    bit [3:0][63:0] quad;
    bit [3:0][63:0] pass_quads [$];
    int face;
    int kind;
    int reads_before;
    bit blocks [bit [35:0]];
    footprint_t footprint;
    for (int n = 0; n < requests; n++) begin
      face = n * 6 / requests;
      for (int lane = 0; lane < 4; lane++) begin
        if (corners) begin
          kind = random_percent(60) ? 2 : random_range(0, 1);
          quad[lane] = sample_of_kind(0, kind, face);
        end else begin
          quad[lane] = random_sample(0);
          quad[lane][2:0] = 3'(face);
        end
      end
      pass_quads.push_back(quad);
    end

    reads_before = axi_reads;
    foreach (pass_quads[i]) begin
      issue(pass_quads[i]);
      for (int lane = 0; lane < 4; lane++) begin
        footprint = make_footprint(descriptors[0], pass_quads[i][lane]);
        for (int t = 0; t < 4; t++) begin
          if (!footprint.missing[t]) begin
            blocks[footprint.block[t]] = 1'b1;
          end
        end
      end
    end
    wait_idle();

    // The faces fit the compressed cache, so every block is read exactly once
    if (axi_reads - reads_before != blocks.num()) begin
      report_error($sformatf("%0d AXI reads for %0d distinct blocks in the warm pass",
                             axi_reads - reads_before, blocks.num()));
    end

    reads_before = axi_reads;
    foreach (pass_quads[i]) begin
      issue(pass_quads[i], 0, 1'b1, 1'b0, 1'b1);
    end
    wait_idle();
    if (axi_reads != reads_before) begin
      report_error($sformatf("%0d AXI reads during the measured hit pass", axi_reads - reads_before));
    end
  endtask

  task automatic test_workload();
    set_descriptor(0, 4, 36'h0_0040_0000);
    if (decoded_conflicts(0) != 0) begin
      report_error("workload faces do not fit the decoded cache");
    end
    run_hit_sweep(1200, 1'b0);
  endtask

  task automatic test_corner();
    set_descriptor(0, 3, 36'h0_0080_0000);
    if (decoded_conflicts(0) != 0) begin
      report_error("corner faces do not fit the decoded cache");
    end
    run_hit_sweep(600, 1'b1);
  endtask

  // ==========================================================================
  // Test: latency of decoded misses that hit the compressed cache
  // ==========================================================================

  // Four lanes from a candidate pool, most distinct blocks in one compressed bank
  function automatic bit [3:0][63:0] worst_quad(bit [63:0] pool [$], bit need_corner, output int busiest);
    bit [3:0][63:0] quad;
    bit [3:0][63:0] best;
    int count;
    int best_count;
    bit has_corner;
    best_count = -1;
    best       = '0;
    for (int attempt = 0; attempt < 1500; attempt++) begin
      has_corner = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        quad[lane] = pool[random_range(0, pool.size() - 1)];
        if (make_footprint(descriptors[quad[lane][49:47]], quad[lane]).kind == KIND_CORNER) begin
          has_corner = 1'b1;
        end
      end
      if ((has_corner || !need_corner) && compressed_conflicts(quad) == 0) begin
        count = quad_busiest(quad);
        if (count > best_count) begin
          best_count = count;
          best       = quad;
        end
      end
    end
    busiest = best_count;
    return best;
  endfunction

  task automatic measure_quad(bit [3:0][63:0] quad, string label);
    int reads_before;
    int hit_latency;
    if (compressed_conflicts(quad) != 0) begin
      return;
    end
    issue(quad);
    wait_idle();

    // The repeat hits, since a footprint has at most one block in each tag bank
    issue(quad, 0, 1'b0, 1'b0, 1'b1);
    wait_idle();
    hit_latency = last_latency;
    invalidate(1);
    wait_tex(random_range(0, 3));
    reads_before   = axi_reads;
    record_latency = 1'b1;
    issue(quad, 0, 1'b0, 1'b1);
    wait_idle();
    if (axi_reads != reads_before) begin
      report_error($sformatf("quad %s missed the compressed cache after a decoded invalidate", label));
    end
    if (last_latency <= hit_latency) begin
      report_error($sformatf("quad %s took %0d cycles after a decoded invalidate, no more than a hit (%0d)",
                             label, last_latency, hit_latency));
    end
    if (verbose) begin
      $display("LATENCY quad %s busiest bank %0d", label, quad_busiest(quad));
    end
  endtask

  // Quads of a case file, one a line: faces, extra reads, face size, face,
  // origin and step of the 2x2 grid of footprint origins
  task automatic run_quad_cases(string path);
    int file;
    int fields;
    int faces;
    int extra;
    int size;
    int face;
    int x0;
    int y0;
    int step;
    int descriptor;
    int busiest;
    int cases;
    string line;
    bit [3:0][63:0] quad;

    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("no case file %s", path));
      return;
    end
    cases = 0;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%d %d %d %d %d %d %d", faces, extra, size, face, x0, y0, step);
      if (fields <= 0) begin
        continue;
      end
      if (fields != 7) begin
        report_error($sformatf("unread line in %s: %s", path, line));
        continue;
      end

      descriptor = -1;
      for (int d = 4; d >= 0; d--) begin
        if ((1 << level_of(d)) == size) begin
          descriptor = d;
        end
      end
      if (descriptor < 0) begin
        report_error($sformatf("no descriptor of face size %0d for a case of %s", size, path));
        continue;
      end

      for (int lane = 0; lane < 4; lane++) begin
        quad[lane] = sample_at(face, x0 + (lane % 2) * step, y0 + (lane / 2) * step, random_range(0, 255),
                               random_range(0, 255), descriptor, level_of(descriptor));
      end
      busiest = quad_busiest(quad);
      if (busiest != extra + 1) begin
        report_error($sformatf("case quad on %0d faces has %0d blocks in one bank, its file gives %0d",
                               faces, busiest, extra + 1));
      end
      if (compressed_conflicts(quad) != 0) begin
        report_error($sformatf("case quad on %0d faces shares a compressed row and can't be timed", faces));
      end
      $display("LATENCY case quad on %0d faces at size %0d: %0d blocks in one bank", faces, size, busiest);
      measure_quad(quad, $sformatf("case on %0d faces", faces));
      cases++;
    end
    $fclose(file);
    if (cases == 0) begin
      report_error($sformatf("no case in %s", path));
    end
  endtask

  task automatic test_latency();
    bit [63:0] pool [$];
    bit [3:0][63:0] quad;
    int busiest;
    int size;
    int face;
    int side;

    set_descriptor(0, 4, 36'h0_0100_0000);
    set_descriptor(1, 6, 36'h0_0200_0000);
    set_descriptor(2, 3, 36'h0_0300_0000);
    set_descriptor(3, 2, 36'h0_0400_0000);
    set_descriptor(4, 14, 36'h7_0000_0000);

    for (int descriptor = 0; descriptor < 3; descriptor++) begin
      size = 1 << level_of(descriptor);

      // One face: footprints on block corners
      pool.delete();
      face = random_range(0, 5);
      for (int by = 0; by < size / 4 - 1; by++) begin
        for (int bx = 0; bx < size / 4 - 1; bx++) begin
          pool.push_back(sample_at(face, 4 * bx + 3, 4 * by + 3, random_range(0, 255),
                                   random_range(0, 255), descriptor, level_of(descriptor)));
        end
      end
      if (pool.size() > 0) begin
        quad = worst_quad(pool, 1'b0, busiest);
        $display("LATENCY worst one-face quad at size %0d: %0d blocks in one bank", size, busiest);
        measure_quad(quad, "one face");
      end

      // Two faces: footprints across one side
      pool.delete();
      face = random_range(0, 5);
      side = random_range(0, 3);
      for (int k = 0; k < size - 1; k++) begin
        case (side)
          0:       pool.push_back(sample_at(face, -1, k, 200, random_range(0, 255), descriptor, level_of(descriptor)));
          1:       pool.push_back(sample_at(face, size - 1, k, 50, random_range(0, 255), descriptor, level_of(descriptor)));
          2:       pool.push_back(sample_at(face, k, -1, random_range(0, 255), 200, descriptor, level_of(descriptor)));
          default: pool.push_back(sample_at(face, k, size - 1, random_range(0, 255), 50, descriptor, level_of(descriptor)));
        endcase
      end
      quad = worst_quad(pool, 1'b0, busiest);
      $display("LATENCY worst two-face quad at size %0d: %0d blocks in one bank", size, busiest);
      measure_quad(quad, "two faces");

      // Three faces: corners and the edges beside them
      pool.delete();
      for (int f = 0; f < 6; f++) begin
        for (int corner = 0; corner < 4; corner++) begin
          pool.push_back(sample_at(f, corner[0] ? size - 1 : -1, corner[1] ? size - 1 : -1,
                                   random_range(0, 255), random_range(0, 255), descriptor, level_of(descriptor)));
          pool.push_back(sample_at(f, corner[0] ? size - 1 : -1, corner[1] ? size - 2 - random_range(0, 3) : random_range(0, 3),
                                   random_range(0, 255), random_range(0, 255), descriptor, level_of(descriptor)));
        end
      end
      quad = worst_quad(pool, 1'b1, busiest);
      $display("LATENCY worst three-face quad at size %0d: %0d blocks in one bank", size, busiest);
      measure_quad(quad, "three faces");
    end

    // Worst quads of the bank map's enumeration
    run_quad_cases("tests/cases/worst_quads.txt");

    // Random quads of each kind at every size
    for (int trial = 0; trial < 15; trial++) begin
      for (int lane = 0; lane < 4; lane++) begin
        quad[lane] = sample_of_kind(random_range(0, 4), trial % 3);
      end
      measure_quad(quad, $sformatf("random %0d", trial));
    end
  endtask

  // ==========================================================================
  // Test: misses under random back-pressure
  // ==========================================================================

  task automatic test_misses();
    bit [63:0] recent [$];
    bit [3:0][63:0] quad;
    bit [5:0][35:0] base;
    int levels [6] = '{2, 14, 3, 6, 9, 12};

    // Every face anywhere in the address space, top bits included
    for (int d = 0; d < 6; d++) begin
      for (int face = 0; face < 6; face++) begin
        base[face] = 36'(random64());
      end
      write_descriptor(d, levels[d], base);
    end

    axi_latency_min        = 1;
    axi_latency_max        = 40;
    axi_arready_percent    = 50;
    axi_rvalid_percent     = 60;
    request_valid_percent  = 70;
    response_ready_percent = 60;

    for (int n = 0; n < 500; n++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (recent.size() > 0 && random_percent(35)) begin
          quad[lane] = recent[random_range(0, recent.size() - 1)];
        end else begin
          quad[lane] = random_sample(random_range(0, 5));
          if (random_percent(5)) begin
            quad[lane][2:0] = 3'(random_range(6, 7));
          end
          recent.push_back(quad[lane]);
          if (recent.size() > 24) begin
            void'(recent.pop_front());
          end
        end
      end
      issue(quad);

      // Bursts at full rate now and then
      if (n % 100 == 50) begin
        wait_idle();
        request_valid_percent  = 100;
        response_ready_percent = 100;
        axi_arready_percent    = 100;
        axi_rvalid_percent     = 100;
      end else if (n % 100 == 99) begin
        wait_idle();
        request_valid_percent  = 70;
        response_ready_percent = 60;
        axi_arready_percent    = 50;
        axi_rvalid_percent     = 60;
      end
    end
  endtask

  // ==========================================================================
  // Test: every cube edge and corner
  // ==========================================================================

  task automatic test_seams();
    bit [63:0] samples [$];
    bit [3:0][63:0] quad;
    int levels [3] = '{2, 3, 10};
    int size;
    int positions [$];

    set_descriptor(0, 2, 36'h0_0500_0000);
    set_descriptor(1, 3, 36'h0_0600_0000);
    set_descriptor(2, 10, 36'h1_0000_0000);

    axi_latency_min        = 2;
    axi_latency_max        = 20;
    response_ready_percent = 80;
    request_valid_percent  = 90;

    for (int d = 0; d < 3; d++) begin
      size = 1 << levels[d];
      positions.delete();
      positions = {0, 1, size / 2 - 1, size - 3, size - 2};
      for (int face = 0; face < 6; face++) begin
        // Sides, at both ends and the middle
        foreach (positions[i]) begin
          if (positions[i] >= 0 && positions[i] <= size - 2) begin
            samples.push_back(sample_at(face, -1, positions[i], random_range(0, 255), random_range(0, 255), d, levels[d]));
            samples.push_back(sample_at(face, size - 1, positions[i], random_range(0, 255), random_range(0, 255), d, levels[d]));
            samples.push_back(sample_at(face, positions[i], -1, random_range(0, 255), random_range(0, 255), d, levels[d]));
            samples.push_back(sample_at(face, positions[i], size - 1, random_range(0, 255), random_range(0, 255), d, levels[d]));
          end
        end

        // Corners, with the missing texel weighted lightly and heavily
        for (int corner = 0; corner < 4; corner++) begin
          for (int weight = 0; weight < 3; weight++) begin
            samples.push_back(sample_at(face, corner[0] ? size - 1 : -1, corner[1] ? size - 1 : -1,
                                        weight == 0 ? 0 : random_range(0, 255),
                                        weight == 2 ? 255 : random_range(0, 255), d, levels[d]));
          end
        end
      end
    end

    // Shuffle into quads, so lanes meet at one seam and at different seams
    while (samples.size() % 4 != 0) begin
      samples.push_back(samples[random_range(0, samples.size() - 1)]);
    end
    for (int i = samples.size() - 1; i > 0; i--) begin
      int j;
      bit [63:0] swap;
      j = random_range(0, i);
      if (random_percent(70)) begin
        swap       = samples[i];
        samples[i] = samples[j];
        samples[j] = swap;
      end
    end
    for (int i = 0; i < samples.size(); i += 4) begin
      for (int lane = 0; lane < 4; lane++) begin
        quad[lane] = samples[i + lane];
      end
      issue(quad);
    end
    wait_idle();

    // The same seams again, now as hits
    for (int i = 0; i < samples.size(); i += 4) begin
      for (int lane = 0; lane < 4; lane++) begin
        quad[lane] = samples[(i + 4 * lane) % samples.size()];
      end
      issue(quad);
    end
  endtask

  // ==========================================================================
  // Test: invalidation and descriptor reload under traffic
  // ==========================================================================

  bit background_on = 1'b0;
  int background_descriptor = 0;

  initial begin
    bit [3:0][63:0] quad;
    forever begin
      @(posedge tex_clk);
      if (background_on && request_queue.size() < 4) begin
        for (int lane = 0; lane < 4; lane++) begin
          quad[lane] = random_sample(background_descriptor);
        end
        issue(quad, 1);
      end
    end
  end

  task automatic issue_group(int descriptor, int group, int count);
    bit [3:0][63:0] quad;
    for (int n = 0; n < count; n++) begin
      for (int lane = 0; lane < 4; lane++) begin
        quad[lane] = random_sample(descriptor);
      end
      issue(quad, group);
    end
  endtask

  // An invalidate that lands in each cycle of a fill
  task automatic invalidate_during_fill(int kind, int delay);
    bit [3:0][63:0] quad;
    for (int lane = 0; lane < 4; lane++) begin
      quad[lane] = random_sample(3);
    end
    fork
      invalidate(kind);
      begin
        wait_tex(delay);
        issue(quad, 3);
      end
    join
    wait_group_idle(3);
  endtask

  task automatic test_invalidate();
    bit [3:0][63:0] quad;

    // A: background, always valid; B: rewritten between invalidates
    add_region(36'h0_1000_0000, 36'h0_10FF_FFFF, 64'h1111);
    add_region(36'h0_2000_0000, 36'h0_20FF_FFFF, 64'h2222);
    add_region(36'h0_3000_0000, 36'h0_30FF_FFFF, 64'h3333);
    set_descriptor(0, 4, 36'h0_1000_0000);
    set_descriptor(1, 4, 36'h0_2000_0000);
    set_descriptor(2, 6, 36'h0_3000_0000);
    set_descriptor(3, 7, 36'h0_1080_0000);

    axi_latency_min        = 2;
    axi_latency_max        = 24;
    response_ready_percent = 85;
    request_valid_percent  = 90;

    background_descriptor = 0;
    background_on         = 1'b1;

    for (int round = 0; round < 4; round++) begin
      issue_group(1, 2, 40);
      wait_group_idle(2);

      case (round)
        // Rewrite B, then invalidate everything
        0, 2: begin
          regions[1].seed = random64();
          invalidate(2);
        end
        // Invalidate the decoded caches with B still in use
        1: begin
          issue_group(1, 2, 20);
          invalidate(1);
        end
        // Move descriptor 1 to fresh memory
        default: begin
          set_descriptor(1, 6, 36'h0_3000_0000 + 36'(random_range(1, 15)) * 36'h10_0000);
        end
      endcase
      issue_group(1, 2, 40);
      wait_group_idle(2);
    end

    // Invalidates landing across a fill, both kinds
    for (int delay = 0; delay < 48; delay++) begin
      invalidate_during_fill(delay % 2 + 1, delay);
    end

    // Descriptor reload of an idle descriptor while another is busy
    background_descriptor = 2;
    for (int round = 0; round < 3; round++) begin
      set_descriptor(1, 2 + round * 3, 36'h0_2000_0000 + 36'(random_range(0, 255)) * 36'h1000);
      issue_group(1, 2, 30);
      wait_group_idle(2);
    end
    background_on = 1'b0;
  endtask

  // ==========================================================================
  // Test: invalidate against fills in flight
  // ==========================================================================

  // Footprints whose four texels lie in one block, so that a result is wholly
  // from the old or wholly from the new memory
  function automatic bit [63:0] one_block_sample(int descriptor);
    bit [63:0] sample;
    footprint_t footprint;
    for (int attempt = 0; attempt < 200; attempt++) begin
      sample    = sample_of_kind(descriptor, 0);
      footprint = make_footprint(descriptors[descriptor], sample);
      if (footprint.block[0] == footprint.block[1] && footprint.block[0] == footprint.block[2]
          && footprint.block[0] == footprint.block[3]) begin
        break;
      end
    end
    return sample;
  endfunction

  // The blocks sit in the compressed cache with the old memory and miss the
  // decoded caches. An INV_ALL then lands at each cycle of the same quad's
  // fills, which may see either memory. Once INV_BUSY reads 0 the quad must
  // see the new memory, so a fill that outlived the clear shows up as stale.
  task automatic test_drain();
    request_t request;

    add_region(36'h0_2000_0000, 36'h0_20FF_FFFF, 64'h2222);
    set_descriptor(1, 4, 36'h0_2000_0000);
    axi_latency_min = 2;
    axi_latency_max = 10;

    for (int delay = 0; delay < 64; delay++) begin
      for (int lane = 0; lane < 4; lane++) begin
        request.sample[lane] = one_block_sample(1);
      end
      request.group   = 3;
      request.measure = 1'b0;
      request.timed   = 1'b0;
      request.hit     = 1'b0;
      request.either  = 1'b0;
      request_queue.push_back(request);
      wait_group_idle(3);
      invalidate(1);

      // Rewrite the memory
      for (int lane = 0; lane < 4; lane++) begin
        request.alternate[lane] = sample_texel(descriptors[1], request.sample[lane]);
      end
      regions[0].seed = random64();

      request.either = 1'b1;
      fork
        invalidate(2);
        begin
          wait_tex(delay);
          request_queue.push_back(request);
        end
      join
      wait_group_idle(3);

      request.either = 1'b0;
      request_queue.push_back(request);
      wait_group_idle(3);
    end
  endtask

  // ==========================================================================
  // Test: AXI and APB errors, aliasing, out-of-range fields
  // ==========================================================================

  task automatic test_errors();
    bit [31:0] status;
    bit [31:0] data;
    bit [3:0][63:0] quad;
    bit [35:0] failed [$];
    bit [35:0] block;
    int error_beats_before;
    int stray_beats_before;
    int unexpected_before;
    int ids_covered;
    int expected_count;
    int reads_before;
    bit [5:0][35:0] base;
    bit [11:0] unmapped [10] = '{12'h00C, 12'h010, 12'h0FC, 12'h134, 12'h138, 12'h13C, 12'h174,
                                 12'h2FC, 12'h300, 12'hFFC};

    // Registers
    apb_expect(12'h000, 32'h544D5501);
    apb_expect(12'h003, 32'h544D5501);
    apb_expect(12'h004, 32'h0);
    for (int i = 0; i < 10; i++) begin
      apb_expect(unmapped[i], 32'h0, 1'b1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb_write(base_low_offset(7, 5), 32'hFFFF_FFFF);
    apb_expect(base_low_offset(7, 5), 32'hFFFF_FFF0);
    apb_write(base_low_offset(7, 5) + 12'd4, 32'hFFFF_FFFF);
    apb_expect(base_low_offset(7, 5) + 12'd4, 32'h0000_00FF);
    apb_write(12'h1F0, 32'hFFFF_FFFF);
    apb_expect(12'h1F0, 32'h0000_000F);
    for (int strobe = 0; strobe < 15; strobe++) begin
      apb_write(base_low_offset(7, 5), 32'h1234_5670, 1'b1, 4'(strobe));
      apb_write(12'h1F0, 32'h0000_0003, 1'b1, 4'(strobe));
    end
    apb_expect(base_low_offset(7, 5), 32'hFFFF_FFF0);
    apb_expect(12'h1F0, 32'h0000_000F);
    apb_write(12'h004, 32'h0000_0003, 1'b1, 4'b0111);
    read_status(status);
    if (status !== 32'h0) begin
      report_error($sformatf("STATUS %h after reset, expected 0", status));
    end

    // Out-of-range size codes and faces 6 and 7
    set_descriptor(0, 4, 36'h0_0A00_0000);
    set_descriptor(5, 0, 36'h0_0B00_0000);
    set_descriptor(7, 15, 36'h0_0C00_0000);
    for (int n = 0; n < 30; n++) begin
      for (int lane = 0; lane < 4; lane++) begin
        quad[lane] = random_sample(random_percent(50) ? 5 : 7);
        if (random_percent(50)) begin
          quad[lane][2:0] = 3'(random_range(6, 7));
        end
      end
      issue(quad);
    end
    wait_idle();

    // Bases that differ only in the top address bits, sampled alternately
    for (int face = 0; face < 6; face++) begin
      base[face] = 36'h0_0D00_0000 + 36'(face) * 36'd1024;
    end
    write_descriptor(1, 4, base);
    for (int face = 0; face < 6; face++) begin
      base[face][35] = 1'b1;
    end
    write_descriptor(2, 4, base);
    for (int face = 0; face < 6; face++) begin
      base[face][35] = 1'b0;
      base[face][34] = 1'b1;
    end
    write_descriptor(3, 4, base);
    for (int n = 0; n < 60; n++) begin
      quad[0] = random_sample(1);
      quad[1] = quad[0];
      quad[1][49:47] = 3'd2;
      quad[2] = quad[0];
      quad[2][49:47] = 3'd3;
      quad[3] = quad[n % 3];
      issue(quad);
    end
    wait_idle();

    // Failed reads: SLVERR and DECERR on some blocks of descriptor 0
    for (int i = 0; i < 12; i++) begin
      block = descriptors[0].base[random_range(0, 5)] + 36'(random_range(0, 15));
      block_fault[block] = random_percent(50) ? 2'b10 : 2'b11;
      failed.push_back(block);
    end
    axi_latency_min     = 1;
    axi_latency_max     = 16;
    axi_rvalid_percent  = 70;
    axi_arready_percent = 70;
    error_beats_before  = axi_error_beats;
    for (int n = 0; n < 200; n++) begin
      for (int lane = 0; lane < 4; lane++) begin
        quad[lane] = random_sample(0);
      end
      issue(quad);
    end
    wait_idle();
    read_status(status);
    expected_count = axi_error_beats + axi_unexpected_beats;
    if (expected_count > 255) begin
      expected_count = 255;
    end
    if (axi_error_beats == error_beats_before) begin
      report_error("no failed AXI read took place");
    end
    if (status[1] !== 1'b1 || status[15:8] !== 8'(expected_count)) begin
      report_error($sformatf("STATUS %h after %0d failed reads, expected AXI_ERROR and count %0d",
                             status, axi_error_beats, expected_count));
    end

    // A failed block is read again each time
    block = failed[0];
    for (int face = 0; face < 6; face++) begin
      if (block >= descriptors[0].base[face] && block < descriptors[0].base[face] + 36'd16) begin
        quad = {4{sample_at(face, 4 * int'((block - descriptors[0].base[face]) % 4) + 1,
                            4 * int'((block - descriptors[0].base[face]) / 4) + 1, 0, 0, 0, 4)}};
      end
    end
    for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
      reads_before = axi_reads;
      issue(quad);
      wait_idle();
      if (axi_reads == reads_before) begin
        report_error($sformatf("failed block %h was cached", block));
      end
    end

    // Cleared by writing 1, and the block reads normally once it no longer fails
    apb_write(12'h008, 32'h0000_0002);
    read_status(status);
    if (status[1] !== 1'b0 || status[15:8] !== 8'd0) begin
      report_error($sformatf("STATUS %h after clearing AXI_ERROR", status));
    end
    block_fault.delete(block);
    issue(quad);
    wait_idle();
    apb_write(12'h008, 32'h0000_0002);

    // A beat with an ID that is not outstanding
    axi_unexpected_beat = 1'b1;
    wait (axi_unexpected_beat == 1'b0);
    wait_tex(40);
    read_status(status);
    if (status[1] !== 1'b1 || status[15:8] !== 8'd1) begin
      report_error($sformatf("STATUS %h after an unexpected read ID, expected AXI_ERROR and count 1", status));
    end
    apb_write(12'h008, 32'h0000_0002);
    read_status(status);
    if (status[1] !== 1'b0) begin
      report_error($sformatf("STATUS %h after clearing AXI_ERROR", status));
    end

    // Traffic still correct
    for (int n = 0; n < 40; n++) begin
      for (int lane = 0; lane < 4; lane++) begin
        quad[lane] = random_sample(random_range(0, 3));
      end
      issue(quad);
    end

    // A beat with the waiting AR's ID, ahead of its handshake and with it
    wait_idle();
    apb_write(12'h008, 32'h0000_0002);
    for (int round = 0; round < 4; round++) begin
      stray_beat_case(round % 2 == 1);
    end

    // The same on every read ID, twice, so that each ID has answered a read before
    for (int pass = 0; pass < 2; pass++) begin
      stray_id_sweep(ids_covered);
    end
    $display("- stray beats on read IDs 0 to %0d", ids_covered - 1);
    if (ids_covered < 8) begin
      report_error($sformatf("stray beats reached only %0d read IDs", ids_covered));
    end

    // Random traffic with stray beats
    error_beats_before  = axi_error_beats;
    stray_beats_before  = axi_stray_beats;
    unexpected_before   = axi_unexpected_beats;
    axi_latency_min     = 1;
    axi_latency_max     = 16;
    axi_rvalid_percent  = 70;
    axi_arready_percent = 60;
    axi_stray_percent   = 15;
    for (int n = 0; n < 150; n++) begin
      for (int lane = 0; lane < 4; lane++) begin
        quad[lane] = random_sample(random_range(0, 3));
      end
      issue(quad);
    end
    wait_idle();
    axi_stray_percent = 0;
    wait_tex(40);
    read_status(status);
    expected_count = axi_error_beats - error_beats_before + axi_unexpected_beats - unexpected_before;
    if (expected_count > 255) begin
      expected_count = 255;
    end
    if (axi_stray_beats == stray_beats_before) begin
      report_error("no stray AXI beat took place in random traffic");
    end
    if (status[1] !== 1'b1 || status[15:8] !== 8'(expected_count)) begin
      report_error($sformatf("STATUS %h after %0d stray beats and %0d failed reads, expected AXI_ERROR and count %0d",
                             status, axi_stray_beats - stray_beats_before, axi_error_beats - error_beats_before,
                             expected_count));
    end
    apb_write(12'h008, 32'h0000_0002);
  endtask

  // Four footprints inside one block of one face
  function automatic bit [3:0][63:0] one_block_quad(int descriptor);
    bit [3:0][63:0] quad;
    int level;
    int blocks;
    int face;
    int block_x;
    int block_y;
    level   = level_of(descriptor);
    blocks  = 1 << (level - 2);
    face    = random_range(0, 5);
    block_x = random_range(0, blocks - 1);
    block_y = random_range(0, blocks - 1);
    for (int lane = 0; lane < 4; lane++) begin
      quad[lane] = sample_at(face, 4 * block_x + random_range(0, 2), 4 * block_y + random_range(0, 2),
                             random_range(0, 255), random_range(0, 255), descriptor, level);
    end
    return quad;
  endfunction

  // One read held at its address handshake while a beat with its ID arrives,
  // ahead of the handshake or in its cycle. The beat must be dropped and
  // counted, and the result must come from the read's own reply, which the
  // memory holds back until STATUS has been read.
  task automatic stray_beat_case(bit with_handshake);
    bit [3:0][63:0] quad;
    bit [31:0] status;
    int reads_before;
    int checked_before;
    string label;

    label = with_handshake ? "in the AR handshake cycle" : "ahead of the AR handshake";
    invalidate(2);
    axi_latency_min     = 4;
    axi_latency_max     = 12;
    axi_rvalid_percent  = 0;
    axi_arready_percent = 0;
    quad           = one_block_quad(1);
    reads_before   = axi_reads;
    checked_before = results_checked;
    issue(quad);

    for (int cycle = 0; cycle < 200 && axi_arvalid !== 1'b1; cycle++) begin
      @(posedge fab_clk);
    end
    if (axi_arvalid !== 1'b1) begin
      report_error("no AXI read address for a stray beat case");
    end
    if (with_handshake) begin
      axi_stray_handshake = 1'b1;
    end else begin
      axi_stray_before = 1'b1;
    end
    for (int cycle = 0; cycle < 200 && (axi_stray_before || axi_stray_handshake); cycle++) begin
      @(posedge fab_clk);
    end
    if (axi_stray_before || axi_stray_handshake) begin
      report_error($sformatf("stray beat %s never taken", label));
      axi_stray_before    = 1'b0;
      axi_stray_handshake = 1'b0;
    end

    // Nothing may answer the request before its read's reply
    wait_tex(40);
    if (results_checked != checked_before) begin
      report_error($sformatf("%0d results after a stray beat %s, before the read's reply",
                             results_checked - checked_before, label));
    end
    if (!with_handshake && axi_reads != reads_before) begin
      report_error($sformatf("%0d AXI reads accepted with arready low", axi_reads - reads_before));
    end
    read_status(status);
    if (status[1] !== 1'b1 || status[15:8] !== 8'd1) begin
      report_error($sformatf("STATUS %h after a stray beat %s, expected AXI_ERROR and count 1", status, label));
    end

    // The read's own reply is not counted
    axi_arready_percent = 100;
    axi_rvalid_percent  = 100;
    wait_idle();
    wait_tex(40);
    if (axi_reads - reads_before != 1) begin
      report_error($sformatf("%0d AXI reads for one block after a stray beat %s", axi_reads - reads_before,
                             label));
    end
    read_status(status);
    if (status[1] !== 1'b1 || status[15:8] !== 8'd1) begin
      report_error($sformatf("STATUS %h once the reply to a read with a stray beat %s was taken, expected count 1",
                             status, label));
    end
    apb_write(12'h008, 32'h0000_0002);
  endtask

  // Waits up to the given fab_clk cycles for the count of AXI reads to reach a value
  task automatic wait_reads(int count, int cycles);
    for (int cycle = 0; cycle < cycles && axi_reads < count; cycle++) begin
      @(posedge fab_clk);
    end
  endtask

  // One quad needs four blocks in each lane, on faces 0 to 3. Every reply is
  // held, so its reads take IDs 0 upwards, and they pass the address channel
  // one at a time. Each read meets a beat with its ID ahead of its handshake
  // or in its cycle, which must be dropped and counted.
  task automatic stray_id_sweep(output int ids_covered);
    bit [3:0][63:0] quad;
    bit [31:0] status;
    int reads_before;
    string label;

    for (int lane = 0; lane < 4; lane++) begin
      quad[lane] = sample_at(lane, 3, 3, random_range(0, 255), random_range(0, 255), 1, level_of(1));
    end
    invalidate(2);
    apb_write(12'h008, 32'h0000_0002);
    axi_latency_min     = 1;
    axi_latency_max     = 4;
    axi_rvalid_percent  = 100;
    axi_arready_percent = 100;
    axi_held_ids        = 16'hFFFF;
    reads_before        = axi_reads;
    axi_read_limit      = reads_before;
    ids_covered         = 0;
    issue(quad);

    for (int id = 0; id < 16; id++) begin
      for (int cycle = 0; cycle < 200 && axi_arvalid !== 1'b1; cycle++) begin
        @(posedge fab_clk);
      end
      if (axi_arvalid !== 1'b1) begin
        break;
      end
      if (axi_arid !== 4'(id)) begin
        report_error($sformatf("read %0d of a quad with every reply held went out on ID %0d", id, axi_arid));
      end

      label = $sformatf("%s on read ID %0d", id % 2 == 1 ? "in the AR handshake cycle" : "ahead of the AR handshake",
                        axi_arid);
      if (id % 2 == 1) begin
        axi_stray_handshake = 1'b1;
      end else begin
        axi_stray_before = 1'b1;
      end
      for (int cycle = 0; cycle < 200 && (axi_stray_before || axi_stray_handshake); cycle++) begin
        @(posedge fab_clk);
      end
      if (axi_stray_before || axi_stray_handshake) begin
        report_error($sformatf("stray beat %s never taken", label));
        axi_stray_before    = 1'b0;
        axi_stray_handshake = 1'b0;
      end
      wait_tex(40);
      read_status(status);
      if (status[1] !== 1'b1 || status[15:8] !== 8'd1) begin
        report_error($sformatf("STATUS %h after a stray beat %s, expected AXI_ERROR and count 1", status, label));
      end
      apb_write(12'h008, 32'h0000_0002);

      axi_read_limit = reads_before + id + 1;
      wait_reads(axi_read_limit, 200);
      ids_covered++;
    end

    // Every reply taken, none counted
    axi_read_limit = -1;
    axi_held_ids   = '0;
    wait_idle();
    wait_tex(40);
    read_status(status);
    if (status[1] !== 1'b0 || status[15:8] !== 8'd0) begin
      report_error($sformatf("STATUS %h once the replies after %0d stray beats were taken, expected 0",
                             status, ids_covered));
    end
    apb_write(12'h008, 32'h0000_0002);
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  task automatic hold_tex_reset(int cycles);
    #(tex_period * real'(random_range(0, 99)) / 100.0);
    tex_rst_n = 1'b0;
    #(tex_period * real'(cycles));
    tex_rst_n = 1'b1;
  endtask

  task automatic hold_fab_reset(int cycles);
    #(tex_period * real'(random_range(0, 99)) / 100.0);
    fab_rst_n = 1'b0;
    #(2.0 * tex_period * real'(cycles));
    fab_rst_n = 1'b1;
  endtask

  task automatic hold_apb_reset(int cycles);
    #(apb_period * real'(random_range(0, 99)) / 100.0);
    apb_rst_n = 1'b0;
    #(apb_period * real'(cycles));
    apb_rst_n = 1'b1;
  endtask

  // Everything works again after a reset
  task automatic check_alive();
    bit [3:0][63:0] quad;
    apb_expect(12'h000, 32'h544D5501);
    for (int n = 0; n < 6; n++) begin
      for (int lane = 0; lane < 4; lane++) begin
        quad[lane] = random_sample(random_range(0, 1));
      end
      issue(quad, 2);
    end
    wait_group_idle(2);
  endtask

  task automatic test_resets();
    bit [3:0][63:0] quad;
    bit [31:0] old_word;
    bit [31:0] new_word;
    bit [31:0] unused;
    bit error;
    bit done;
    longint start;

    set_descriptor(0, 4, 36'h0_0E00_0000);
    set_descriptor(1, 10, 36'h2_0000_0000);
    axi_latency_min        = 2;
    axi_latency_max        = 16;
    response_ready_percent = 90;

    // Each reset alone in mid-traffic, with an access right after it
    background_descriptor = 1;
    background_on         = 1'b1;
    for (int round = 0; round < 3; round++) begin
      wait_tex(random_range(20, 80));
      hold_tex_reset(8 + round * 5);
      wait_tex(random_range(20, 80));
      hold_fab_reset(8 + round * 3);
      wait_tex(random_range(20, 80));
      fork
        hold_apb_reset(8 + round);
        begin
          wait_tex(random_range(0, 12));
          apb_access(1'b0, 12'h008, 32'd0, 4'd0, unused, error, done);
        end
      join
      apb_expect(12'h000, 32'h544D5501);
    end
    background_on = 1'b0;
    wait_idle();
    check_alive();

    // A descriptor write cut by an APB reset is done whole or not at all
    apb_read(base_low_offset(6, 2), old_word);
    fork
      apb_access(1'b1, base_low_offset(6, 2), ~old_word, 4'hF, unused, error, done);
      hold_apb_reset(8);
    join
    apb_read(base_low_offset(6, 2), new_word);
    if (new_word !== old_word && new_word !== {~old_word[31:4], 4'h0}) begin
      report_error($sformatf("descriptor word %h after a cut write of %h over %h", new_word, ~old_word, old_word));
    end

    // All three together at minimum length, from random starts
    background_on = 1'b1;
    for (int round = 0; round < 3; round++) begin
      wait_tex(random_range(10, 100));
      fork
        hold_tex_reset(8);
        begin
          #(tex_period * real'(random_range(0, 20)));
          hold_fab_reset(8);
        end
        begin
          #(tex_period * real'(random_range(0, 20)));
          hold_apb_reset(8);
        end
      join
    end
    background_on = 1'b0;
    wait_idle();
    check_alive();

    // tex reset in each cycle of a request's life
    for (int delay = 0; delay < 40; delay++) begin
      for (int lane = 0; lane < 4; lane++) begin
        quad[lane] = random_sample(1);
      end
      issue(quad, 1);
      wait (expected.size() > 0);
      wait_tex(delay);
      hold_tex_reset(8);
      wait_idle();
      check_alive();
    end

    // fab reset in each cycle of a read
    axi_latency_min = 6;
    axi_latency_max = 6;
    for (int delay = 0; delay < 12; delay++) begin
      for (int lane = 0; lane < 4; lane++) begin
        quad[lane] = random_sample(1);
      end
      start = axi_reads;
      issue(quad, 1);
      wait (axi_reads > start);
      repeat (delay) @(posedge fab_clk);
      hold_fab_reset(8);
      wait_idle();
    end
    check_alive();
  endtask

  // ==========================================================================
  // Test: stalls
  // ==========================================================================

  // Two in the request skid buffer, sixteen in the tag FIFO and two in the
  // result register. Every lane's path from its FIFO to its result FIFO holds
  // as many, so a place lost on any path shows as a smaller backlog.
  localparam int BACKLOG_REQUESTS = 20;

  // Quads offered against rsp_ready held low, counted when none is taken
  // for 200 cycles
  task automatic hold_backlog(bit [3:0][63:0] quads [$], bit hit, output int accepted);
    longint last_change;
    int outstanding;
    response_ready_percent = 0;
    foreach (quads[i]) begin
      issue(quads[i], 4, 1'b0, 1'b0, hit);
    end
    outstanding = expected.size();
    last_change = tex_cycle;
    while (tex_cycle - last_change < 200) begin
      @(posedge tex_clk);
      if (expected.size() != outstanding) begin
        outstanding = expected.size();
        last_change = tex_cycle;
      end
    end
    accepted = outstanding;
  endtask

  task automatic fill_backlog(int descriptor, int requests, output int accepted);
    bit [3:0][63:0] quads [$];
    bit [3:0][63:0] quad;
    for (int n = 0; n < requests; n++) begin
      for (int lane = 0; lane < 4; lane++) begin
        quad[lane] = random_sample(descriptor);
      end
      quads.push_back(quad);
    end
    hold_backlog(quads, 1'b0, accepted);
  endtask

  task automatic test_stalls();
    bit [3:0][63:0] quad;
    bit [3:0][63:0] hit_quads [$];
    bit [63:0] shared;
    int accepted;
    int most;

    set_descriptor(0, 4, 36'h0_0E00_0000);
    set_descriptor(1, 6, 36'h1_4000_0000);
    axi_latency_min       = 2;
    axi_latency_max       = 30;
    request_valid_percent = 100;

    // Result and tag FIFOs full behind rsp_ready, with hits and with misses
    most = 0;
    for (int round = 0; round < 6; round++) begin
      fill_backlog(round % 2, 40, accepted);
      if (verbose) begin
        $display("round %0d: %0d requests taken with rsp_ready low", round, accepted);
      end
      if (accepted > most) begin
        most = accepted;
      end
      if (accepted != BACKLOG_REQUESTS) begin
        report_error($sformatf("%0d requests taken with rsp_ready low, expected %0d", accepted, BACKLOG_REQUESTS));
      end
      response_ready_percent = (round < 3) ? 100 : 30;
      wait_group_idle(4);
    end
    $display("FIGURE backlog_requests %0d", most);

    // Hits behind rsp_ready held low: once it rises, every result must leave
    // in the cycle after the one ahead of it
    if (decoded_conflicts(0) != 0) begin
      report_error("stall faces do not fit the decoded cache");
    end
    response_ready_percent = 100;
    for (int n = 0; n < 24; n++) begin
      for (int lane = 0; lane < 4; lane++) begin
        quad[lane] = random_sample(0);
      end
      hit_quads.push_back(quad);
      issue(quad, 4);
    end
    wait_group_idle(4);
    for (int round = 0; round < 3; round++) begin
      hold_backlog(hit_quads, 1'b1, accepted);
      if (accepted != BACKLOG_REQUESTS) begin
        report_error($sformatf("%0d hits taken with rsp_ready low, expected %0d", accepted, BACKLOG_REQUESTS));
      end
      response_ready_percent = 100;
      wait_group_idle(4);
    end

    // tex reset with every result FIFO holding results. The first request
    // after it has one block on lanes 0 to 2 and a corner on lane 3, so
    // lane 3's result is often the last to arrive.
    for (int round = 0; round < 16; round++) begin
      fill_backlog(round % 2, 12, accepted);
      request_queue.delete();
      fork
        hold_tex_reset(8);
        begin
          wait (tex_rst_n === 1'b0);
          request_presented = 1'b0;
        end
      join
      wait_tex(4);
      response_ready_percent = 100;
      shared = one_block_sample(0);
      for (int lane = 0; lane < 3; lane++) begin
        quad[lane] = shared;
      end
      quad[3] = sample_of_kind(0, 2);
      issue(quad, 5);
      wait_group_idle(5);
      wait_idle();
    end

    // A SIZE write alone must reach every lane, for each descriptor. The
    // face 4 low base word goes just before it, with another size in its
    // bits [3:0], which read 0.
    for (int descriptor = 0; descriptor < 8; descriptor++) begin
      set_descriptor(descriptor, 4, 36'h0_4000_0000 + 36'(descriptor) * 36'h0_0100_0000);
      for (int round = 0; round < 2; round++) begin
        apb_write(base_low_offset(descriptor, 4), {descriptors[descriptor].base[4][27:0], 4'(7 + round)});
        apb_write(12'('h130 + 'h40 * descriptor), 32'(5 - round));
        for (int n = 0; n < 4; n++) begin
          for (int lane = 0; lane < 4; lane++) begin
            quad[lane] = random_sample(descriptor);
          end
          issue(quad, 6);
        end
        wait_group_idle(6);
      end
    end
  endtask

  // ==========================================================================
  // Test: faces that share texture memory
  // ==========================================================================

  // Face bases drawn from a window of 128 blocks, so faces of one descriptor
  // and of different descriptors coincide or overlap by a block offset
  task automatic write_shared_descriptors(bit [35:0] window);
    bit [35:0] used [$];
    bit [5:0][35:0] base;
    for (int descriptor = 0; descriptor < 8; descriptor++) begin
      for (int face = 0; face < 6; face++) begin
        if (used.size() > 0 && random_percent(40)) begin
          base[face] = used[random_range(0, used.size() - 1)];
        end else begin
          base[face] = window + 36'(random_range(0, 127));
        end
        used.push_back(base[face]);
      end
      write_descriptor(descriptor, random_range(2, 5), base);
    end
  endtask

  task automatic test_shared_faces();
    bit [5:0][35:0] base;
    bit [3:0][63:0] quad;
    bit [3:0][63:0] other;
    bit [35:0] shared;
    int reads_before;
    int size;
    int x;
    int y;

    // All six faces on one block address; texel (4,0) of +X, then of -Z
    shared = 36'h0_0900_0000;
    base   = {6{shared}};
    write_descriptor(0, 3, base);
    reads_before = axi_reads;
    quad = {4{make_sample(0, 'h480, 'h080, 0)}};
    issue(quad);
    wait_idle();
    if (axi_reads - reads_before != 1) begin
      report_error($sformatf("%0d AXI reads for block %h, expected 1", axi_reads - reads_before, shared + 36'd1));
    end
    quad = {4{make_sample(5, 'h480, 'h080, 0)}};
    issue(quad);
    wait_idle();

    // Every ordered pair of faces at sizes 4, 8 and 16: texel centres filled
    // through one face, then read through the other from the decoded cache
    for (int level = 2; level <= 4; level++) begin
      size = 1 << level;
      base = {6{shared + 36'h100 * 36'(level)}};
      write_descriptor(1, level, base);
      for (int first = 0; first < 6; first++) begin
        for (int second = 0; second < 6; second++) begin
          if (first == second) begin
            continue;
          end
          invalidate(1);
          for (int lane = 0; lane < 4; lane++) begin
            x           = random_range(0, size - 1);
            y           = random_range(0, size - 1);
            quad[lane]  = sample_at(first, x, y, 0, 0, 1, level);
            other[lane] = quad[lane];
            other[lane][2:0] = 3'(second);
          end
          issue(quad);
          wait_idle();
          issue(other);
          wait_idle();
        end
      end
    end

    // Random traffic on faces that share memory in part and in whole, with
    // the sharing drawn afresh in each round
    axi_latency_min        = 1;
    axi_latency_max        = 20;
    axi_arready_percent    = 80;
    axi_rvalid_percent     = 80;
    request_valid_percent  = 90;
    response_ready_percent = 90;
    for (int round = 0; round < 3; round++) begin
      write_shared_descriptors(36'h0_0A00_0000);
      for (int n = 0; n < 150; n++) begin
        for (int lane = 0; lane < 4; lane++) begin
          quad[lane] = random_sample(random_range(0, 7));
        end
        issue(quad);
      end
      wait_idle();
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("errors_shown=%d", errors_shown));
    seed_random(64'(seed) ^ 64'h7E57);
    memory_seed = random64();
    for (int g = 0; g < 8; g++) begin
      in_flight_group[g] = 0;
    end

    release_resets();

    case (test_name)
      "workload":     test_workload();
      "corner":       test_corner();
      "latency":      test_latency();
      "misses":       test_misses();
      "seams":        test_seams();
      "invalidate":   test_invalidate();
      "drain":        test_drain();
      "errors":       test_errors();
      "resets":       test_resets();
      "stalls":       test_stalls();
      "shared_faces": test_shared_faces();
      default:        report_error($sformatf("unknown test %s", test_name));
    endcase

    drain();
    finish_run();
  end

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    report_error($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
    finish_run();
  end

endmodule
