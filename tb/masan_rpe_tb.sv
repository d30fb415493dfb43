module masan_rpe_tb;
  import masan_tb_pkg::*;

  localparam int MODE_IDLE = 0;
  localparam int MODE_RECORD = 1;
  localparam int MODE_REPLAY = 2;

  localparam int CLOSE_NONE = -1;

  // CLOCKS
  logic mclk = 1'b0;
  logic cclk = 1'b0;
  logic nclk = 1'b0;
  logic rclk = 1'b0;

  real mclk_period = 1.0;
  real period [3] = '{0.8333, 1.25, 1.0};
  real jitter = 0.004;
  real rclk_delay = 0.0;                  // added once to the next rclk edge

  initial begin
    real edge_time;
    void'($value$plusargs("period_ns=%f", mclk_period));
    period[2] = mclk_period;
    edge_time = 0.311;
    forever begin
      #(edge_time + jitter * ($urandom_range(2000, 0) / 1000.0 - 1.0) - $realtime);
      mclk = ~mclk;
      edge_time += mclk_period / 2.0;
    end
  end

  initial begin
    real edge_time;
    edge_time = 0.173;
    forever begin
      #(edge_time + jitter * ($urandom_range(2000, 0) / 1000.0 - 1.0) - $realtime);
      cclk = ~cclk;
      edge_time += 0.8333 / 2.0;
    end
  end

  initial begin
    real edge_time;
    edge_time = 0.457;
    forever begin
      #(edge_time + jitter * ($urandom_range(2000, 0) / 1000.0 - 1.0) - $realtime);
      nclk = ~nclk;
      edge_time += 1.25 / 2.0;
    end
  end

  initial begin
    real edge_time;
    edge_time = 2.713;
    forever begin
      #(edge_time + jitter * ($urandom_range(2000, 0) / 1000.0 - 1.0) - $realtime);
      rclk = ~rclk;
      edge_time += 5.0 + rclk_delay;
      rclk_delay = 0.0;
    end
  end

  // RESETS AND PORTS
  logic         mrst_n = 1'b0;
  logic         crst_n = 1'b0;
  logic         nrst_n = 1'b0;
  logic         rrst_n = 1'b0;

  logic [59:0]  cpu_tap_ptr;
  logic [59:0]  noc_tap_ptr;
  logic [39:0]  mem_tap_ptr;
  logic         cpu_start;
  logic         noc_start;
  logic         mem_start;
  logic [59:0]  cpu_force_ptr;
  logic [11:0]  cpu_force_en;
  logic         cpu_match;
  logic         cpu_stall;
  logic [59:0]  noc_force_ptr;
  logic [11:0]  noc_force_en;
  logic         noc_match;
  logic         noc_stall;
  logic [39:0]  mem_force_ptr;
  logic [7:0]   mem_force_en;
  logic         mem_match;
  logic         mem_stall;

  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  logic         reg_req = 1'b0;           // driven at the falling edge of rclk
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic [7:0]   scan_out;

  masan_rpe dut (
    .mclk          (mclk),
    .cclk          (cclk),
    .nclk          (nclk),
    .rclk          (rclk),
    .mrst_n        (mrst_n),
    .crst_n        (crst_n),
    .nrst_n        (nrst_n),
    .rrst_n        (rrst_n),
    .cpu_tap_ptr   (cpu_tap_ptr),
    .noc_tap_ptr   (noc_tap_ptr),
    .mem_tap_ptr   (mem_tap_ptr),
    .cpu_start     (cpu_start),
    .noc_start     (noc_start),
    .mem_start     (mem_start),
    .cpu_force_ptr (cpu_force_ptr),
    .cpu_force_en  (cpu_force_en),
    .cpu_match     (cpu_match),
    .cpu_stall     (cpu_stall),
    .noc_force_ptr (noc_force_ptr),
    .noc_force_en  (noc_force_en),
    .noc_match     (noc_match),
    .noc_stall     (noc_stall),
    .mem_force_ptr (mem_force_ptr),
    .mem_force_en  (mem_force_en),
    .mem_match     (mem_match),
    .mem_stall     (mem_stall),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // QUEUES BETWEEN THE DOMAINS
  // Queues 0-3 cpu to noc, 4-7 noc to cpu, 8-9 cpu to mem, 10-11 mem to cpu, 12-13 noc to mem, 14-15 mem to noc.
  // cpu lane i is queue i, noc lanes 0-7 are queues 0-7 and 8-11 are 12-15, mem lane j is queue 8+j.
  logic [59:0] cpu_own_gray;
  logic [59:0] cpu_own_bin;
  logic [59:0] noc_own_gray;
  logic [59:0] noc_own_bin;
  logic [39:0] mem_own_gray;
  logic [39:0] mem_own_bin;
  logic [59:0] cpu_model_tap;
  logic [59:0] noc_model_tap;
  logic [39:0] mem_model_tap;
  logic        cpu_model_start;
  logic        noc_model_start;
  logic        mem_model_start;

  masan_tb_domain #(
    .DOMAIN (0),
    .LANES  (12),
    .WRITER (12'h30F)
  ) cpu (
    .clk       (cclk),
    .far_gray  ({mem_own_gray[19:0], noc_own_gray[39:0]}),
    .far_bin   ({mem_own_bin[19:0], noc_own_bin[39:0]}),
    .force_ptr (cpu_force_ptr),
    .force_en  (cpu_force_en),
    .match     (cpu_match),
    .stall     (cpu_stall),
    .tap_ptr   (cpu_model_tap),
    .own_gray  (cpu_own_gray),
    .own_bin   (cpu_own_bin),
    .start     (cpu_model_start)
  );

  masan_tb_domain #(
    .DOMAIN (1),
    .LANES  (12),
    .WRITER (12'h3F0)
  ) noc (
    .clk       (nclk),
    .far_gray  ({mem_own_gray[39:20], cpu_own_gray[39:0]}),
    .far_bin   ({mem_own_bin[39:20], cpu_own_bin[39:0]}),
    .force_ptr (noc_force_ptr),
    .force_en  (noc_force_en),
    .match     (noc_match),
    .stall     (noc_stall),
    .tap_ptr   (noc_model_tap),
    .own_gray  (noc_own_gray),
    .own_bin   (noc_own_bin),
    .start     (noc_model_start)
  );

  masan_tb_domain #(
    .DOMAIN (2),
    .LANES  (8),
    .WRITER (12'h0CC)
  ) mem (
    .clk       (mclk),
    .far_gray  ({noc_own_gray[59:40], cpu_own_gray[59:40]}),
    .far_bin   ({noc_own_bin[59:40], cpu_own_bin[59:40]}),
    .force_ptr (mem_force_ptr),
    .force_en  (mem_force_en),
    .match     (mem_match),
    .stall     (mem_stall),
    .tap_ptr   (mem_model_tap),
    .own_gray  (mem_own_gray),
    .own_bin   (mem_own_bin),
    .start     (mem_model_start)
  );

  // VECTOR PORTS
  bit          vector_mode [3] = '{0, 0, 0};
  logic [59:0] cpu_vector_tap;
  logic [59:0] noc_vector_tap;
  logic [39:0] mem_vector_tap;
  logic        cpu_vector_start;
  logic        noc_vector_start;
  logic        mem_vector_start;

  masan_tb_vector #(
    .DOMAIN (0),
    .LANES  (12)
  ) cpu_vector (
    .clk       (cclk),
    .force_ptr (cpu_force_ptr),
    .force_en  (cpu_force_en),
    .match     (cpu_match),
    .stall     (cpu_stall),
    .tap_ptr   (cpu_vector_tap),
    .start     (cpu_vector_start)
  );

  masan_tb_vector #(
    .DOMAIN (1),
    .LANES  (12)
  ) noc_vector (
    .clk       (nclk),
    .force_ptr (noc_force_ptr),
    .force_en  (noc_force_en),
    .match     (noc_match),
    .stall     (noc_stall),
    .tap_ptr   (noc_vector_tap),
    .start     (noc_vector_start)
  );

  masan_tb_vector #(
    .DOMAIN (2),
    .LANES  (8)
  ) mem_vector (
    .clk       (mclk),
    .force_ptr (mem_force_ptr),
    .force_en  (mem_force_en),
    .match     (mem_match),
    .stall     (mem_stall),
    .tap_ptr   (mem_vector_tap),
    .start     (mem_vector_start)
  );

  assign cpu_tap_ptr = vector_mode[0] ? cpu_vector_tap : cpu_model_tap;
  assign noc_tap_ptr = vector_mode[1] ? noc_vector_tap : noc_model_tap;
  assign mem_tap_ptr = vector_mode[2] ? mem_vector_tap : mem_model_tap;
  assign cpu_start = vector_mode[0] ? cpu_vector_start : cpu_model_start;
  assign noc_start = vector_mode[1] ? noc_vector_start : noc_model_start;
  assign mem_start = vector_mode[2] ? mem_vector_start : mem_model_start;

  // AXI4 SUBORDINATE, RESET WITH MRST_N
  masan_tb_axi_mem axi (
    .clk     (mclk),
    .rst_n   (mrst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %0t: %s", $realtime, text);
    end
  endfunction

  function automatic int all_errors();
    return errors + axi.errors + cpu.errors + noc.errors + mem.errors + cpu_vector.errors + noc_vector.errors +
           mem_vector.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = all_errors();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", total);
    end
    $finish;
  endtask

  // REGISTER PORT PROTOCOL
  bit      rclk_reset_seen = 0;
  int      rclk_reset_edges = 0;
  bit      previous_req = 0;
  bit      previous_ack = 0;
  logic [31:0] previous_rdata = '0;

  // A reset that falls in the time step of a clock edge may or may not be seen at that edge, so edges are
  // counted only once the reset was low before them.
  realtime reset_fall [4] = '{0.0, 0.0, 0.0, 0.0};

  always @(negedge crst_n) reset_fall[0] = $realtime;
  always @(negedge nrst_n) reset_fall[1] = $realtime;
  always @(negedge mrst_n) reset_fall[2] = $realtime;
  always @(negedge rrst_n) reset_fall[3] = $realtime;

  always @(posedge rclk) begin
    if (!rrst_n) begin
      if (rclk_reset_edges >= 1 && reg_ack) begin
        fail("reg_ack high in rrst_n reset");
      end
      if ($realtime > reset_fall[3]) begin
        rclk_reset_edges++;
      end
      rclk_reset_seen = 1;
      previous_ack = 0;
    end else if (rclk_reset_seen) begin
      rclk_reset_edges = 0;
      // A sample here shows what the block set at the previous edge, from the request it saw there.
      if (reg_ack && !previous_ack && !previous_req) begin
        fail("reg_ack rose without reg_req");
      end
      if (previous_ack && !reg_ack && previous_req) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (previous_ack && reg_ack && reg_rdata != previous_rdata) begin
        fail("reg_rdata changed while reg_ack was high");
      end
      previous_req = reg_req;
      previous_ack = reg_ack;
      previous_rdata = reg_rdata;
    end
  end

  // EAST OUTPUTS IN RESET
  // Each domain's outputs are judged from the second edge of its reset on, which sees the first edge's values.
  int reset_edges [3] = '{0, 0, 0};

  always @(posedge cclk) begin
    if (!crst_n) begin
      if (reset_edges[0] >= 1 && (cpu_force_ptr != '0 || cpu_force_en != '0 || cpu_match || cpu_stall)) begin
        fail("cpu east outputs not 0 in crst_n reset");
      end
      if ($realtime > reset_fall[0]) begin
        reset_edges[0]++;
      end
    end else begin
      reset_edges[0] = 0;
    end
  end

  always @(posedge nclk) begin
    if (!nrst_n) begin
      if (reset_edges[1] >= 1 && (noc_force_ptr != '0 || noc_force_en != '0 || noc_match || noc_stall)) begin
        fail("noc east outputs not 0 in nrst_n reset");
      end
      if ($realtime > reset_fall[1]) begin
        reset_edges[1]++;
      end
    end else begin
      reset_edges[1] = 0;
    end
  end

  always @(posedge mclk) begin
    if (!mrst_n) begin
      if (reset_edges[2] >= 1 && (mem_force_ptr != '0 || mem_force_en != '0 || mem_match || mem_stall)) begin
        fail("mem east outputs not 0 in mrst_n reset");
      end
      if ($realtime > reset_fall[2]) begin
        reset_edges[2]++;
      end
    end else begin
      reset_edges[2] = 0;
    end
  end

  // REGISTER ACCESS
  realtime last_request_time = 0.0;
  realtime last_ack_time = 0.0;
  int      random_delay = 0;              // up to this many rclk cycles before each access

  // One process drives the port, so that each access is a short call at its caller.
  int          reg_requests = 0;
  int          reg_served = 0;
  bit          reg_command_write = 0;
  logic [9:0]  reg_command_address = '0;
  logic [31:0] reg_command_data = '0;
  logic [31:0] reg_result = '0;

  initial begin
    forever begin
      wait (reg_requests != reg_served);
      reg_port_access(reg_command_write, reg_command_address, reg_command_data, reg_result);
      reg_served = reg_requests;
    end
  end

  task automatic reg_port_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                                 output logic [31:0] result);
    int waited;
    result = '0;
    if (random_delay > 0) begin
      repeat ($urandom_range(random_delay, 0)) @(negedge rclk);
    end
    // Every change is made at the falling edge, half a cycle from the block's sampling edge.
    @(negedge rclk);
    reg_we = write;
    reg_addr = address;
    // A read drives random write data, which the block must ignore.
    reg_wdata = write ? data : $urandom();
    @(negedge rclk);
    reg_req = 1'b1;
    last_request_time = $realtime;
    waited = 0;
    do begin
      @(negedge rclk);
      waited++;
    end while (!reg_ack && waited < 500);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", address));
      reg_req = 1'b0;
      return;
    end
    last_ack_time = $realtime;
    result = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge rclk);
      waited++;
    end while (reg_ack && waited < 500);
    if (reg_ack) begin
      fail($sformatf("reg_ack stuck high after access to %h", address));
    end
  endtask

  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    reg_command_write = write;
    reg_command_address = address;
    reg_command_data = data;
    reg_requests++;
    wait (reg_served == reg_requests);
    result = reg_result;
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    reg_access(1'b0, address, data, data);
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    end
  endtask

  // CONFIGURATION KEPT BY THE BENCH
  logic [31:0] region_base [3] = '{32'h0000, 32'h1000, 32'h2000};
  int          region_len [3] = '{4096, 4096, 4096};
  int          seg_size [3] = '{12, 10, 10};
  int          watermark [3] = '{16, 16, 16};
  int          recorded_len [3] = '{0, 0, 0};

  task automatic do_write_config(input bit with_recorded_len);
    for (int d = 0; d < 3; d++) begin
      reg_write(REG_REGION_BASE + 10'(d), region_base[d]);
      reg_write(REG_REGION_LEN + 10'(d), 32'(region_len[d]));
      reg_write(REG_SEG_SIZE + 10'(d), 32'(seg_size[d]));
      reg_write(REG_WATERMARK + 10'(d), 32'(watermark[d]));
      if (with_recorded_len) begin
        reg_write(REG_RECORDED_LEN + 10'(d), 32'(recorded_len[d]));
      end
      axi.region_base[d] = {region_base[d], 8'h00};
      axi.region_bursts[d] = region_len[d];
      axi.read_bursts[d] = recorded_len[d];
    end
  endtask

  function automatic void default_config();
    for (int d = 0; d < 3; d++) begin
      region_base[d] = 32'(d) * 32'h1000;
      region_len[d] = 4096;
    end
    seg_size = '{12, 10, 10};
    watermark = '{16, 16, 16};
  endfunction

  // DOMAIN MODEL ACCESS
  function automatic void set_model_reset(input bit value);
    cpu.model_reset = value;
    noc.model_reset = value;
    mem.model_reset = value;
  endfunction

  function automatic void set_launch(input int d, input bit value);
    case (d)
      0: cpu.launch = value;
      1: noc.launch = value;
      default: mem.launch = value;
    endcase
  endfunction

  function automatic int domain_cycle(input int d);
    case (d)
      0: return cpu.cycle;
      1: return noc.cycle;
      default: return mem.cycle;
    endcase
  endfunction

  function automatic void set_traffic(input int d, input logic [31:0] seed, input int write_prob, input int read_prob,
                                      input real until_ns);
    int until_cycle;
    until_cycle = int'(until_ns / period[d]);
    case (d)
      0: begin
        cpu.traffic_seed = seed;
        cpu.write_prob = write_prob;
        cpu.read_prob = read_prob;
        cpu.active_until = until_cycle;
      end
      1: begin
        noc.traffic_seed = seed;
        noc.write_prob = write_prob;
        noc.read_prob = read_prob;
        noc.active_until = until_cycle;
      end
      default: begin
        mem.traffic_seed = seed;
        mem.write_prob = write_prob;
        mem.read_prob = read_prob;
        mem.active_until = until_cycle;
      end
    endcase
  endfunction

  function automatic void set_all_traffic(input logic [31:0] seed, input int write_prob, input int read_prob,
                                          input real until_ns);
    for (int d = 0; d < 3; d++) begin
      set_traffic(d, seed, write_prob, read_prob, until_ns);
    end
  endfunction

  function automatic int traffic_until(input int d);
    case (d)
      0: return cpu.active_until;
      1: return noc.active_until;
      default: return mem.active_until;
    endcase
  endfunction

  // Every queue starts empty at this pointer in record and replay alike.
  function automatic void set_queue_base(input int queue, input int base);
    if (queue < 12) begin
      cpu.lane_base[queue] = base;
    end
    if (queue < 8) begin
      noc.lane_base[queue] = base;
    end else if (queue >= 12) begin
      noc.lane_base[queue - 4] = base;
    end
    if (queue >= 8) begin
      mem.lane_base[queue - 8] = base;
    end
  endfunction

  task automatic begin_run(input int mode);
    cpu.mode = mode;
    noc.mode = mode;
    mem.mode = mode;
    cpu.clear_logs();
    noc.clear_logs();
    mem.clear_logs();
    if (mode == MODE_RECORD) begin
      cpu.record_seen.delete();
      noc.record_seen.delete();
      mem.record_seen.delete();
    end
  endtask

  function automatic void set_close_cycle(input int d, input int value);
    case (d)
      0: cpu.close_cycle = value;
      1: noc.close_cycle = value;
      default: mem.close_cycle = value;
    endcase
  endfunction

  // A COPY OF ONE DOMAIN'S LOGS AND REFERENCE
  logic [56:0] ref_data [$];
  int          ref_cycle [$];
  int          ref_clock [$];
  int          ref_type [$];
  int          ref_note [$];
  bit          log_stall [$];
  bit          log_match [$];
  bit          log_force [$];
  bit          log_applied [$];
  realtime     log_time [$];
  int          cycle_clock [$];

  logic [56:0] actual_data [$];          // decoded words of the region, for the pre-advance words

  task automatic fetch(input int d, input bit build);
    case (d)
      0: begin
        if (build) begin
          cpu.build_reference(actual_data);
        end
        ref_data = cpu.ref_data;
        ref_cycle = cpu.ref_cycle;
        ref_clock = cpu.ref_clock;
        ref_type = cpu.ref_type;
        ref_note = cpu.ref_note;
        log_stall = cpu.log_stall;
        log_match = cpu.log_match;
        log_force = cpu.log_force;
        log_applied = cpu.log_applied;
        log_time = cpu.log_time;
        cycle_clock = cpu.cycle_clock;
      end
      1: begin
        if (build) begin
          noc.build_reference(actual_data);
        end
        ref_data = noc.ref_data;
        ref_cycle = noc.ref_cycle;
        ref_clock = noc.ref_clock;
        ref_type = noc.ref_type;
        ref_note = noc.ref_note;
        log_stall = noc.log_stall;
        log_match = noc.log_match;
        log_force = noc.log_force;
        log_applied = noc.log_applied;
        log_time = noc.log_time;
        cycle_clock = noc.cycle_clock;
      end
      default: begin
        if (build) begin
          mem.build_reference(actual_data);
        end
        ref_data = mem.ref_data;
        ref_cycle = mem.ref_cycle;
        ref_clock = mem.ref_clock;
        ref_type = mem.ref_type;
        ref_note = mem.ref_note;
        log_stall = mem.log_stall;
        log_match = mem.log_match;
        log_force = mem.log_force;
        log_applied = mem.log_applied;
        log_time = mem.log_time;
        cycle_clock = mem.cycle_clock;
      end
    endcase
  endtask

  // RESET OF THE WHOLE SOC
  task automatic do_reset_all();
    set_model_reset(1);
    for (int d = 0; d < 3; d++) begin
      set_launch(d, 0);
    end
    cpu_vector.launch = 0;
    noc_vector.launch = 0;
    mem_vector.launch = 0;
    #(0.9 + $urandom_range(900, 0) / 1000.0);
    mrst_n = 1'b0;
    crst_n = 1'b0;
    nrst_n = 1'b0;
    rrst_n = 1'b0;
    reg_req = 1'b0;
    #(100.0 + $urandom_range(3000, 0) / 1000.0);
    rrst_n = 1'b1;
    #($urandom_range(2000, 100) / 1000.0);
    mrst_n = 1'b1;
    #($urandom_range(2000, 100) / 1000.0);
    crst_n = 1'b1;
    #($urandom_range(2000, 100) / 1000.0);
    nrst_n = 1'b1;
    #20.0;
    set_model_reset(0);
  endtask

  // RECORD
  realtime record_began = 0.0;
  realtime record_span = 0.0;            // first start to the stop request of the last record
  realtime stop_request_time = 0.0;
  realtime stop_ack_time = 0.0;
  realtime launch_time [3] = '{0.0, 0.0, 0.0};
  int      close_cycle [3] = '{0, 0, 0};
  int      close_kind [3] = '{0, 0, 0};
  int      prefix_words [3] = '{0, 0, 0};

  task automatic arm(input logic [31:0] ctrl);
    axi.clear_counts();
    axi.writes_allowed = (ctrl & CTRL_REP_ARM) == 0;
    reg_write(REG_CTRL, ctrl);
    // The arm level crosses into the domains in a few cycles; the acknowledge takes longer.
    #30.0;
  endtask

  task automatic launch(input int d);
    launch_time[d] = $realtime;
    set_launch(d, 1);
  endtask

  task automatic launch_in_order(input int first, input int second, input int third, input real gap_ns);
    record_began = $realtime;
    launch(first);
    #(gap_ns + $urandom_range(1000, 0) / 1000.0);
    launch(second);
    #(gap_ns + $urandom_range(1000, 0) / 1000.0);
    launch(third);
  endtask

  // Waits until every domain has passed the given cycle beyond its traffic.
  task automatic wait_quiet(input int extra, input real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while ($realtime < limit && (domain_cycle(0) < traffic_until(0) + extra ||
           domain_cycle(1) < traffic_until(1) + extra || domain_cycle(2) < traffic_until(2) + extra)) begin
      #20.0;
    end
    if ($realtime >= limit) begin
      fail($sformatf("domains did not reach their quiet tail: cycles %0d %0d %0d", domain_cycle(0), domain_cycle(1),
                     domain_cycle(2)));
    end
  endtask

  // Replay waits on every crossing five cycles longer than record did, so a domain can replay well behind
  // the record's pace. The tail gives the slowest domain time to finish before the first STOP ends replay.
  task automatic quiet_tail(input int extra, input real timeout_ns);
    wait_quiet(extra, timeout_ns);
    #(($realtime - record_began) * 1.5);
  endtask

  task automatic do_request_stop();
    logic [31:0] ignored;
    record_span = $realtime - record_began;
    reg_access(1'b1, REG_CTRL, CTRL_STOP, ignored);
    stop_request_time = last_request_time;
    stop_ack_time = last_ack_time;
  endtask

  // Polls CTRL until the hardware has cleared both arm bits.
  task automatic do_wait_disarmed(input real timeout_ns, input string what);
    logic [31:0] value;
    realtime limit;
    limit = $realtime + timeout_ns;
    do begin
      reg_read(REG_CTRL, value);
    end while ((value & 32'h3) != 0 && $realtime < limit);
    if ((value & 32'h3) != 0) begin
      fail($sformatf("%s: CTRL still armed (%h) after %0.0f ns", what, value, timeout_ns));
    end
  endtask

  task automatic do_read_recorded_len();
    logic [31:0] value;
    for (int d = 0; d < 3; d++) begin
      reg_read(REG_RECORDED_LEN + 10'(d), value);
      recorded_len[d] = int'(value[19:0]);
    end
  endtask

  // RECORD CHECK AGAINST THE REFERENCE
  function automatic int compare_prefix(input int d, input logic [63:0] words [$], output int mismatch);
    logic [56:0] data;
    int i;
    mismatch = -1;
    for (i = 0; i < words.size(); i++) begin
      void'(secded_decode(words[i], data));
      if (data[1:0] == 2'(TAG_MARKER) && data[21:18] != 4'(KIND_START_LO) && data[21:18] != 4'(KIND_START_HI)) begin
        break;
      end
      if (i >= ref_data.size() || words[i] != secded_encode(ref_data[i])) begin
        mismatch = i;
        break;
      end
    end
    return i;
  endfunction

  task automatic do_check_record(input int d, input int expected_kind, input bit marker_optional,
                                 input logic [29:0] error_bits);
    logic [63:0] words [$];
    logic [56:0] data;
    logic [39:0] base;
    int count;
    int mismatch;
    int status;
    int previous_cycle;
    int marker_cycle;
    int kind;
    int first_pad;
    int after_ack;
    int last_counted;
    int stall_faults;
    int most_pre_words;
    string name;

    name = $sformatf("record of domain %0d", d);
    base = {region_base[d], 8'h00};
    words.delete();
    actual_data.delete();
    for (int j = 0; j < 32 * recorded_len[d]; j++) begin
      words.push_back(axi.word_at(base + 40'(8 * j)));
      void'(secded_decode(words[j], data));
      actual_data.push_back(data);
    end
    fetch(d, 1);

    // CHECK BITS OF EVERY WORD
    for (int j = 0; j < words.size(); j++) begin
      status = secded_decode(words[j], data);
      if (status != 0 || words[j] != secded_encode(data)) begin
        fail($sformatf("%s: word %0d %h has wrong check bits", name, j, words[j]));
        break;
      end
    end

    // WORDS UP TO THE CLOSING MARKER
    count = compare_prefix(d, words, mismatch);
    stall_faults = 0;
    most_pre_words = 0;
    for (int j = 0; j < count && j < ref_type.size(); j++) begin
      if (ref_type[j] == 1 && ref_note[j] != 0) begin
        stall_faults++;
      end
      if (ref_type[j] == 2 && ref_note[j] > most_pre_words) begin
        most_pre_words = ref_note[j];
      end
    end
    if (stall_faults > 0) begin
      fail($sformatf("%s: %0d stalls left more than 7 of movement for the next event word", name, stall_faults));
    end
    if (most_pre_words > 5) begin
      fail($sformatf("%s: a stall wrote %0d pre-advance words, at most 5 are allowed", name, most_pre_words));
    end
    prefix_words[d] = count;
    if (mismatch >= 0) begin
      fail($sformatf("%s: word %0d is %s, expected %s", name, mismatch, word_text(words[mismatch][56:0]),
                     mismatch < ref_data.size() ? word_text(ref_data[mismatch]) : "no word"));
      for (int j = (mismatch > 2 ? mismatch - 2 : 0); j < mismatch + 3 && j < words.size(); j++) begin
        $display("  word %0d: %s", j, word_text(words[j][56:0]));
        if (j < ref_data.size()) begin
          $display("  expected %s, domain cycle %0d at %0t", word_text(ref_data[j]), ref_cycle[j],
                   log_time[ref_clock[j]]);
        end
      end
      close_cycle[d] = 0;
      return;
    end
    if (count < 2 && words.size() > 0) begin
      fail($sformatf("%s: no START words", name));
    end

    // CLOSING MARKER
    previous_cycle = count > 0 ? ref_cycle[count - 1] : 0;
    close_kind[d] = CLOSE_NONE;
    if (count == words.size()) begin
      // Replay ends at the end-of-data marker that steering adds with delta 1.
      close_cycle[d] = count > 0 ? ref_cycle[count - 1] + 1 : 0;
      if (expected_kind != CLOSE_NONE && !marker_optional) begin
        fail($sformatf("%s: %0d words and no closing marker", name, count));
      end
      return;
    end
    data = words[count][56:0];
    kind = int'(data[21:18]);
    close_kind[d] = kind;
    marker_cycle = previous_cycle + int'(data[17:2]);
    close_cycle[d] = marker_cycle;
    // A marker with delta 0 after an event or quiet word follows a word that the scheduler applies on the
    // same domain cycle, so replay ends one cycle later. After a pre-advance word it ends on that cycle.
    if (data[17:2] == '0 && count > 2 && ref_type[count - 1] != 2) begin
      close_cycle[d] = marker_cycle + 1;
    end
    if (kind != expected_kind) begin
      fail($sformatf("%s: word %0d is %s, expected closing marker kind %0d", name, count, word_text(data),
                     expected_kind));
    end
    if (int'(data[23:22]) != d || data[56:54] != 3'b000) begin
      fail($sformatf("%s: closing marker %s has wrong domain or flags", name, word_text(data)));
    end
    if (kind == KIND_STOP) begin
      if (data[53:24] != '0) begin
        fail($sformatf("%s: STOP payload %h", name, data[53:24]));
      end
      if (count < ref_data.size() && ref_cycle[count] < marker_cycle) begin
        fail($sformatf("%s: STOP on cycle %0d leaves out the word of cycle %0d", name, marker_cycle,
                       ref_cycle[count]));
      end
      if (marker_cycle < cycle_clock.size()) begin
        if (log_time[cycle_clock[marker_cycle]] < stop_request_time) begin
          fail($sformatf("%s: STOP on cycle %0d, before the stop was requested", name, marker_cycle));
        end
        after_ack = 0;
        for (int n = 0; n < marker_cycle; n++) begin
          if (log_time[cycle_clock[n]] > stop_ack_time) begin
            after_ack++;
          end
        end
        if (after_ack > 16) begin
          fail($sformatf("%s: STOP %0d domain cycles after the stop write was acknowledged", name, after_ack));
        end
      end else begin
        fail($sformatf("%s: STOP on cycle %0d, which the domain never ran", name, marker_cycle));
      end
    end
    if (kind == KIND_OVERFLOW) begin
      // The marker lands on the domain cycle of the first dropped word.
      if (data[53:24] == '0) begin
        fail($sformatf("%s: OVERFLOW with a count of 0", name));
      end
      if (count < ref_data.size() && marker_cycle != ref_cycle[count]) begin
        fail($sformatf("%s: OVERFLOW at cycle %0d, the first dropped word is of cycle %0d", name, marker_cycle,
                       ref_cycle[count]));
      end
      // The count ends at the latest on the domain cycle that saw a stop written during this record.
      if (log_time.size() > 0 && stop_ack_time >= log_time[0]) begin
        last_counted = marker_cycle + int'(data[53:24]) - 1;
        after_ack = 0;
        for (int n = 0; n <= last_counted; n++) begin
          if (n >= cycle_clock.size() || log_time[cycle_clock[n]] > stop_ack_time) begin
            after_ack++;
          end
        end
        if (after_ack > 16) begin
          fail($sformatf("%s: OVERFLOW counts cycles %0d to %0d, %0d of them after the stop write was acknowledged",
                         name, marker_cycle, last_counted, after_ack));
        end
      end
    end
    if (kind == KIND_ERROR && data[53:24] != error_bits) begin
      fail($sformatf("%s: ERROR payload %h, expected %h", name, data[53:24], error_bits));
    end

    // PAD TO THE END OF THE BURST
    first_pad = count + 1;
    for (int j = first_pad; j < words.size(); j++) begin
      data = words[j][56:0];
      if (data[1:0] != 2'(TAG_MARKER) || int'(data[21:18]) != KIND_PAD || int'(data[23:22]) != d ||
          data[53:24] != '0 || data[56:54] != '0) begin
        fail($sformatf("%s: word %0d after the closing marker is %s, expected PAD", name, j, word_text(data)));
        break;
      end
    end
  endtask

  // Counts words of the reference before the closing marker, by type.
  function automatic int count_type(input int d, input int word_type);
    int total;
    total = 0;
    for (int j = 0; j < prefix_words[d] && j < ref_type.size(); j++) begin
      if (ref_type[j] == word_type) begin
        total++;
      end
    end
    return total;
  endfunction

  int recorded_events [3] = '{0, 0, 0};
  int recorded_pre [3] = '{0, 0, 0};
  int recorded_quiet [3] = '{0, 0, 0};

  // Counter registers after a record.
  task automatic do_check_record_counters(input int d, input string what);
    logic [31:0] events;
    logic [31:0] stalls;
    int stalled;
    int stalled_before;
    fetch(d, 0);
    recorded_events[d] = count_type(d, 1);
    recorded_pre[d] = count_type(d, 2);
    recorded_quiet[d] = count_type(d, 3);
    // Stalled cycles up to the closing marker's cycle, and up to the end of the log.
    stalled = 0;
    stalled_before = 0;
    for (int k = 0; k < log_stall.size(); k++) begin
      stalled += int'(log_stall[k]);
      if (close_cycle[d] < cycle_clock.size() && k < cycle_clock[close_cycle[d]]) begin
        stalled_before += int'(log_stall[k]);
      end
    end
    if (close_cycle[d] >= cycle_clock.size()) begin
      stalled_before = stalled;
    end
    reg_read(REG_EVENTS + 10'(d), events);
    reg_read(REG_STALLS + 10'(d), stalls);
    $display("%s domain %0d: %0d words, %0d events, %0d pre-advance, %0d quiet, %0d stalled cycles, EVENTS %0d STALLS %0d",
             what, d, prefix_words[d], recorded_events[d], recorded_pre[d], recorded_quiet[d], stalled, events,
             stalls);
    // EVENTS counts event words alone, as replay counts the words it matches.
    if (int'(events) != recorded_events[d]) begin
      fail($sformatf("%s domain %0d: EVENTS reads %0d, recorded %0d event words", what, d, events,
                     recorded_events[d]));
    end
    if (int'(stalls) < stalled_before || int'(stalls) > stalled) begin
      fail($sformatf("%s domain %0d: STALLS reads %0d, %0d cycles had the stall output high before the end, %0d in all",
                     what, d, stalls, stalled_before, stalled));
    end
  endtask

  // REPLAY
  realtime end_time = 0.0;
  int      end_domain = -1;

  task automatic prepare_replay();
    for (int d = 0; d < 3; d++) begin
      set_close_cycle(d, close_cycle[d]);
    end
  endtask

  // Polls STATUS until REPLAY_END, then lets every domain run past the end.
  // The timeout grows with the record, which replay can take up to about three times as long to play.
  task automatic do_wait_replay_end(input real timeout_ns, output logic [31:0] status);
    realtime limit;
    if (timeout_ns < 3.0 * record_span) begin
      timeout_ns = 3.0 * record_span;
    end
    limit = $realtime + timeout_ns;
    do begin
      reg_read(REG_STATUS, status);
    end while (!status[6] && $realtime < limit);
    if (!status[6]) begin
      fail($sformatf("replay did not end within %0.0f ns, STATUS %h, cycles %0d %0d %0d", timeout_ns, status,
                     domain_cycle(0), domain_cycle(1), domain_cycle(2)));
    end
    #100.0;
  endtask

  // The time at which the first domain reached its closing marker with its forces on.
  function automatic realtime reach_time(input int d);
    int fall;
    case (d)
      0: fall = cpu.fall_cycle;
      1: fall = noc.fall_cycle;
      default: fall = mem.fall_cycle;
    endcase
    if (close_cycle[d] >= cycle_clock.size() || (fall >= 0 && fall < close_cycle[d])) begin
      return -1.0;
    end
    return log_time[cycle_clock[close_cycle[d]]];
  endfunction

  task automatic do_find_end_time();
    realtime reached;
    end_time = -1.0;
    end_domain = -1;
    for (int d = 0; d < 3; d++) begin
      fetch(d, 0);
      reached = reach_time(d);
      if (reached >= 0.0 && (end_time < 0.0 || reached < end_time)) begin
        end_time = reached;
        end_domain = d;
      end
    end
  endtask

  // Forces stay on until the end and every output falls within eight cycles of it.
  // No force may fall before the earliest end, and every output must be low eight cycles after end_at.
  task automatic do_check_replay_end(input int d, input realtime earliest, input realtime end_at,
                                     input bit require_complete);
    int fall;
    int last_high;
    int edges;
    int matched;
    int compared;
    int expected;
    fetch(d, 0);
    case (d)
      0: begin
        fall = cpu.fall_cycle;
        matched = cpu.matched;
        compared = cpu.compared;
      end
      1: begin
        fall = noc.fall_cycle;
        matched = noc.matched;
        compared = noc.compared;
      end
      default: begin
        fall = mem.fall_cycle;
        matched = mem.matched;
        compared = mem.compared;
      end
    endcase
    if (cycle_clock.size() == 0) begin
      fail($sformatf("replay domain %0d: no domain cycle ran", d));
      return;
    end
    if (fall >= 0 && earliest >= 0.0 && log_time[cycle_clock[fall]] < earliest) begin
      fail($sformatf("replay domain %0d: force_en fell at cycle %0d, before the end at %0t", d, fall, earliest));
    end
    if (fall < 0) begin
      fail($sformatf("replay domain %0d: force_en never fell", d));
    end
    if (end_at >= 0.0) begin
      last_high = -1;
      for (int k = 0; k < log_time.size(); k++) begin
        if (log_force[k] || log_match[k] || log_stall[k]) begin
          last_high = k;
        end
      end
      edges = 0;
      for (int k = 0; k <= last_high; k++) begin
        if (log_time[k] > end_at) begin
          edges++;
        end
      end
      if (edges > 7) begin
        fail($sformatf("replay domain %0d: an output was still high %0d edges after the end at %0t", d, edges,
                       end_at));
      end
    end
    expected = 0;
    for (int j = 0; j < ref_type.size(); j++) begin
      if (ref_type[j] == 1 && ref_cycle[j] < close_cycle[d]) begin
        expected++;
      end
    end
    $display("replay domain %0d: %0d of %0d recorded events matched, %0d domain cycles compared, forces fell at cycle %0d",
             d, matched, expected, compared, fall);
    if (require_complete && matched != expected) begin
      fail($sformatf("replay domain %0d: %0d of %0d recorded events applied", d, matched, expected));
    end
  endtask

  task automatic check_replay_status(input logic [31:0] status, input int domain, input int cause);
    if (!status[6] || int'(status[8:7]) != domain || int'(status[11:9]) != cause) begin
      fail($sformatf("STATUS %h: expected REPLAY_END from domain %0d with cause %0d", status, domain, cause));
    end
  endtask

  // THROUGHPUT
  real record_rate = 0.0;
  real replay_rate = 0.0;

  // At each rise of a domain's stall output its record FIFO holds about the same number of words, so the
  // words assembled up to the rises grow as the words that the merge took. The rate is the least-squares
  // slope over every rise in the window, which averages out the small differences between rises.
  task automatic do_measure_record(input realtime from_time, input realtime to_time);
    int j;
    int words;
    int points;
    real sum_t;
    real sum_w;
    real sum_tt;
    real sum_tw;
    real t;
    record_rate = 0.0;
    for (int d = 0; d < 3; d++) begin
      fetch(d, 0);
      j = 2;
      words = 0;
      points = 0;
      sum_t = 0.0;
      sum_w = 0.0;
      sum_tt = 0.0;
      sum_tw = 0.0;
      for (int k = 1; k < log_time.size() && log_time[k] < to_time; k++) begin
        while (j < ref_data.size() && ref_clock[j] < k) begin
          j++;
          words++;
        end
        if (log_stall[k] && !log_stall[k - 1] && log_time[k] >= from_time) begin
          t = (log_time[k] - from_time) / mclk_period;
          points++;
          sum_t += t;
          sum_w += words;
          sum_tt += t * t;
          sum_tw += t * words;
        end
      end
      if (points < 20) begin
        fail($sformatf("workload: domain %0d has %0d record stalls in the window, too few to measure", d, points));
        continue;
      end
      record_rate += (points * sum_tw - sum_t * sum_w) / (points * sum_tt - sum_t * sum_t);
    end
  endtask

  task automatic do_measure_replay(input realtime from_time, input realtime to_time);
    int words;
    int domain_words;
    int cycles;
    int stalled;
    words = 0;
    for (int d = 0; d < 3; d++) begin
      fetch(d, 0);
      domain_words = 0;
      cycles = 0;
      stalled = 0;
      for (int k = 0; k < log_time.size(); k++) begin
        if (log_time[k] >= from_time && log_time[k] < to_time) begin
          domain_words += int'(log_applied[k]);
          cycles++;
          stalled += int'(log_stall[k]);
        end
      end
      $display("replay window: domain %0d applied %0d words in %0d clock cycles, %0d of them stalled", d,
               domain_words, cycles, stalled);
      words += domain_words;
    end
    replay_rate = words / ((to_time - from_time) / mclk_period);
  endtask

  // CHECK AND SEQUENCE SERVER
  // Long procedures run in this one process and are called through short requests, which keeps the
  // simulation model small.
  localparam int OP_WRITE_CONFIG = 0;
  localparam int OP_RESET_ALL = 1;
  localparam int OP_REQUEST_STOP = 2;
  localparam int OP_WAIT_DISARMED = 3;
  localparam int OP_READ_RECORDED_LEN = 4;
  localparam int OP_CHECK_RECORD = 5;
  localparam int OP_CHECK_COUNTERS = 6;
  localparam int OP_WAIT_REPLAY_END = 7;
  localparam int OP_FIND_END_TIME = 8;
  localparam int OP_CHECK_REPLAY_END = 9;
  localparam int OP_MEASURE_RECORD = 10;
  localparam int OP_MEASURE_REPLAY = 11;
  localparam int OP_CHECK_ALL_RECORDS = 12;
  localparam int OP_CHECK_REPLAY_ALL = 13;
  localparam int OP_CHECK_RESET_VALUES = 14;
  localparam int OP_STALLED_CYCLES = 15;
  localparam int OP_STALL_HISTOGRAM = 16;
  localparam int OP_EVENT_ON_CYCLE_ONE = 17;
  localparam int OP_CHECK_REPLAY_COUNTERS = 18;
  localparam int OP_CHECK_FAULT_READS = 19;

  int          job_requests = 0;
  int          job_served = 0;
  int          job_op = 0;
  int          job_a = 0;
  int          job_b = 0;
  int          job_c = 0;
  logic [31:0] job_word = '0;
  realtime     job_t0 = 0.0;
  realtime     job_t1 = 0.0;
  string       job_text = "";
  int          job_result = 0;
  logic [31:0] job_status = '0;
  int          histogram [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  task automatic job(input int op, input int a, input int b, input int c, input logic [31:0] word,
                     input realtime t0, input realtime t1, input string text);
    job_op = op;
    job_a = a;
    job_b = b;
    job_c = c;
    job_word = word;
    job_t0 = t0;
    job_t1 = t1;
    job_text = text;
    job_requests++;
    wait (job_served == job_requests);
  endtask

  initial begin
    forever begin
      wait (job_requests != job_served);
      case (job_op)
        OP_WRITE_CONFIG: do_write_config(job_a != 0);
        OP_RESET_ALL: do_reset_all();
        OP_REQUEST_STOP: do_request_stop();
        OP_WAIT_DISARMED: do_wait_disarmed(job_t0, job_text);
        OP_READ_RECORDED_LEN: do_read_recorded_len();
        OP_CHECK_RECORD: do_check_record(job_a, job_b, job_c != 0, job_word[29:0]);
        OP_CHECK_COUNTERS: do_check_record_counters(job_a, job_text);
        OP_WAIT_REPLAY_END: do_wait_replay_end(job_t0, job_status);
        OP_FIND_END_TIME: do_find_end_time();
        OP_CHECK_REPLAY_END: do_check_replay_end(job_a, job_t0, job_t1, job_b != 0);
        OP_MEASURE_RECORD: do_measure_record(job_t0, job_t1);
        OP_MEASURE_REPLAY: do_measure_replay(job_t0, job_t1);
        OP_CHECK_ALL_RECORDS: do_check_all_records(job_text);
        OP_CHECK_REPLAY_ALL: do_check_replay_all(job_a != 0, job_word, job_b);
        OP_CHECK_RESET_VALUES: do_check_reset_values(job_word[9:0]);
        OP_STALLED_CYCLES: do_stalled_cycles(job_a, job_result);
        OP_STALL_HISTOGRAM: do_stall_histogram();
        OP_EVENT_ON_CYCLE_ONE: do_event_on_cycle_one(job_result);
        OP_CHECK_REPLAY_COUNTERS: do_check_replay_counters();
        OP_CHECK_FAULT_READS: do_check_fault_reads();
        default: fail($sformatf("unknown server request %0d", job_op));
      endcase
      job_served = job_requests;
    end
  end

  task automatic write_config(input bit with_recorded_len);
    job(OP_WRITE_CONFIG, int'(with_recorded_len), 0, 0, '0, 0.0, 0.0, "");
  endtask

  task automatic reset_all();
    job(OP_RESET_ALL, 0, 0, 0, '0, 0.0, 0.0, "");
  endtask

  task automatic request_stop();
    job(OP_REQUEST_STOP, 0, 0, 0, '0, 0.0, 0.0, "");
  endtask

  task automatic wait_disarmed(input real timeout_ns, input string what);
    job(OP_WAIT_DISARMED, 0, 0, 0, '0, timeout_ns, 0.0, what);
  endtask

  task automatic read_recorded_len();
    job(OP_READ_RECORDED_LEN, 0, 0, 0, '0, 0.0, 0.0, "");
  endtask

  task automatic check_record(input int d, input int expected_kind, input bit marker_optional,
                              input logic [29:0] error_bits);
    job(OP_CHECK_RECORD, d, expected_kind, int'(marker_optional), 32'(error_bits), 0.0, 0.0, "");
  endtask

  task automatic check_record_counters(input int d, input string what);
    job(OP_CHECK_COUNTERS, d, 0, 0, '0, 0.0, 0.0, what);
  endtask

  task automatic wait_replay_end(input real timeout_ns, output logic [31:0] status);
    job(OP_WAIT_REPLAY_END, 0, 0, 0, '0, timeout_ns, 0.0, "");
    status = job_status;
  endtask

  task automatic find_end_time();
    job(OP_FIND_END_TIME, 0, 0, 0, '0, 0.0, 0.0, "");
  endtask

  task automatic check_replay_end(input int d, input realtime end_at, input bit require_complete);
    job(OP_CHECK_REPLAY_END, d, int'(require_complete), 0, '0, end_at, end_at, "");
  endtask

  task automatic check_replay_end_after(input int d, input realtime earliest, input realtime end_at);
    job(OP_CHECK_REPLAY_END, d, 0, 0, '0, earliest, end_at, "");
  endtask

  task automatic measure_record(input realtime from_time, input realtime to_time);
    job(OP_MEASURE_RECORD, 0, 0, 0, '0, from_time, to_time, "");
  endtask

  task automatic measure_replay(input realtime from_time, input realtime to_time);
    job(OP_MEASURE_REPLAY, 0, 0, 0, '0, from_time, to_time, "");
  endtask

  task automatic check_all_records(input string what);
    job(OP_CHECK_ALL_RECORDS, 0, 0, 0, '0, 0.0, 0.0, what);
  endtask

  task automatic check_replay_all(input bit require_complete, input logic [31:0] status, input int cause);
    job(OP_CHECK_REPLAY_ALL, int'(require_complete), cause, 0, status, 0.0, 0.0, "");
  endtask

  task automatic check_reset_values(input logic [9:0] skip);
    job(OP_CHECK_RESET_VALUES, 0, 0, 0, 32'(skip), 0.0, 0.0, "");
  endtask

  task automatic check_replay_counters();
    job(OP_CHECK_REPLAY_COUNTERS, 0, 0, 0, '0, 0.0, 0.0, "");
  endtask

  task automatic check_fault_reads();
    job(OP_CHECK_FAULT_READS, 0, 0, 0, '0, 0.0, 0.0, "");
  endtask

  task automatic stalled_cycles(input int d, output int count);
    job(OP_STALLED_CYCLES, d, 0, 0, '0, 0.0, 0.0, "");
    count = job_result;
  endtask

  task automatic stall_histogram();
    job(OP_STALL_HISTOGRAM, 0, 0, 0, '0, 0.0, 0.0, "");
  endtask

  task automatic event_on_cycle_one(output int found);
    job(OP_EVENT_ON_CYCLE_ONE, 0, 0, 0, '0, 0.0, 0.0, "");
    found = job_result;
  endtask

  // LOG QUERIES
  task automatic do_stalled_cycles(input int d, output int count);
    fetch(d, 0);
    count = 0;
    for (int k = 0; k < log_stall.size(); k++) begin
      count += int'(log_stall[k]);
    end
  endtask

  // Stall runs in replay that end in a matched domain cycle followed at once by another match, which is an
  // event with delta 1.
  task automatic do_stall_histogram();
    int run_length;
    for (int i = 0; i < 8; i++) begin
      histogram[i] = 0;
    end
    for (int d = 0; d < 3; d++) begin
      fetch(d, 0);
      run_length = 0;
      for (int k = 0; k + 1 < log_stall.size(); k++) begin
        if (log_stall[k]) begin
          run_length++;
        end else begin
          if (run_length > 0 && log_match[k] && log_force[k] && !log_stall[k + 1] && log_match[k + 1]) begin
            histogram[run_length > 7 ? 7 : run_length]++;
          end
          run_length = 0;
        end
      end
    end
  endtask

  task automatic do_event_on_cycle_one(output int found);
    found = 0;
    for (int d = 0; d < 3; d++) begin
      fetch(d, 0);
      for (int j = 0; j < ref_cycle.size(); j++) begin
        if (ref_type[j] == 1 && ref_cycle[j] == 1) begin
          found = 1;
        end
      end
    end
  endtask

  // COMMON FLOWS
  task automatic start_soc();
    reset_all();
    reg_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after reset");
    write_config(0);
  endtask

  // The SoC restarts its domain logic for the next run, and the block keeps whatever state a reset alone
  // left in it.
  task automatic restart_models();
    set_model_reset(1);
    for (int d = 0; d < 3; d++) begin
      set_launch(d, 0);
    end
    #20.0;
    set_model_reset(0);
  endtask

  task automatic restart_domains();
    restart_models();
    write_config(0);
  endtask

  // A record whose traffic stops well before STOP, so that replay can apply every event.
  task automatic record_quiet_tail(input logic [31:0] seed, input int write_prob, input int read_prob,
                                   input real traffic_ns, input int order [3], input real gap_ns);
    start_soc();
    set_all_traffic(seed, write_prob, read_prob, traffic_ns);
    begin_run(MODE_RECORD);
    arm(CTRL_REC_ARM);
    launch_in_order(order[0], order[1], order[2], gap_ns);
    quiet_tail(400, traffic_ns * 6.0 + 20000.0);
    request_stop();
    wait_disarmed(5000.0, "record");
    read_recorded_len();
  endtask

  task automatic do_check_all_records(input string what);
    for (int d = 0; d < 3; d++) begin
      do_check_record(d, KIND_STOP, 0, '0);
      do_check_record_counters(d, what);
    end
  endtask

  task automatic replay_run(input int order [3], input real gap_ns, input real timeout_ns,
                            output logic [31:0] status);
    reset_all();
    write_config(1);
    axi.clear_counts();
    prepare_replay();
    begin_run(MODE_REPLAY);
    arm(CTRL_REP_ARM);
    // Let the fill reach every scheduler before the starts.
    #500.0;
    launch_in_order(order[0], order[1], order[2], gap_ns);
    wait_replay_end(timeout_ns, status);
    wait_disarmed(2000.0, "replay");
    reg_expect(REG_STATUS, 32'h38, 32'h3f, "STATUS once replay has ended");
    check_replay_counters();
  endtask

  // Counter registers after a replay: EVENTS counts the applied event words and STALLS the stalled cycles.
  task automatic do_check_replay_counters();
    logic [31:0] events;
    logic [31:0] stalls;
    int matched;
    int stalled;
    int stalled_before;
    for (int d = 0; d < 3; d++) begin
      fetch(d, 0);
      case (d)
        0: matched = cpu.matched;
        1: matched = noc.matched;
        default: matched = mem.matched;
      endcase
      stalled = 0;
      stalled_before = 0;
      for (int k = 0; k < log_stall.size(); k++) begin
        stalled += int'(log_stall[k]);
        if (log_force[k]) begin
          stalled_before += int'(log_stall[k]);
        end
      end
      reg_read(REG_EVENTS + 10'(d), events);
      reg_read(REG_STALLS + 10'(d), stalls);
      if (int'(events) != matched) begin
        fail($sformatf("replay domain %0d: EVENTS reads %0d, %0d events were matched", d, events, matched));
      end
      if (int'(stalls) < stalled_before || int'(stalls) > stalled) begin
        fail($sformatf("replay domain %0d: STALLS reads %0d, %0d to %0d cycles were stalled", d, stalls,
                       stalled_before, stalled));
      end
    end
  endtask

  // A domain's end reaches mclk about two of its cycles after its marker is at the pins and three mclk
  // cycles later, and the eight cycles in which every output must fall count from there.
  function automatic realtime arrival_in_mclk(input int d, input realtime at_pins);
    return at_pins - 2.0 * period[d] + 3.0 * mclk_period;
  endfunction

  // Ends that reach mclk less than 5 ns apart may be recorded in either order, so STATUS may name any of
  // them. The named domain applied every event before its marker.
  task automatic do_check_replay_all(input bit require_complete, input logic [31:0] status, input int cause);
    int named;
    realtime named_time;
    do_find_end_time();
    if (end_domain < 0) begin
      fail("replay: no domain reached its closing marker with its forces on");
      return;
    end
    named = int'(status[8:7]);
    named_time = -1.0;
    if (named < 3) begin
      fetch(named, 0);
      named_time = reach_time(named);
    end
    if (named_time < 0.0 ||
        arrival_in_mclk(named, named_time) >= arrival_in_mclk(end_domain, end_time) + 5.0) begin
      named = end_domain;
      named_time = end_time;
    end
    for (int d = 0; d < 3; d++) begin
      do_check_replay_end(d, end_time, arrival_in_mclk(named, named_time), require_complete || d == named);
    end
    check_replay_status(status, named, cause);
  endtask

  // TESTS
  string test_name = "record";
  real   watchdog_ns = 150000.0;

  // The vectors hold a quiet stretch of 65,735 domain cycles, once in record and once in replay.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "vectors") begin
      watchdog_ns = 400000.0;
    end
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running at %0t", test_name, $realtime));
    finish_run();
  end

  // Every register after reset, written and read back, with the writes that must be ignored.
  task automatic register_check();
    logic [31:0] pattern;
    start_soc();
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
    for (int d = 0; d < 3; d++) begin
      pattern = 32'hA5C3_0F00 ^ (32'(d) << 20) ^ 32'(d * 37);
      reg_write(REG_REGION_BASE + 10'(d), pattern);
      reg_write(REG_REGION_LEN + 10'(d), ~pattern);
      reg_write(REG_RECORDED_LEN + 10'(d), pattern ^ 32'h5555);
      reg_write(REG_SEG_SIZE + 10'(d), 32'(d + 5));
      reg_write(REG_WATERMARK + 10'(d), 32'(d * 9 + 40));
      reg_write(REG_EVENTS + 10'(d), pattern);
      reg_write(REG_STALLS + 10'(d), pattern);
    end
    // Each register is read twice, so that a read that disturbed it shows in the second.
    for (int k = 0; k < 6; k++) begin
      automatic int d = k % 3;
      pattern = 32'hA5C3_0F00 ^ (32'(d) << 20) ^ 32'(d * 37);
      reg_expect(REG_REGION_BASE + 10'(d), pattern, 32'hffff_ffff, "REGION_BASE written");
      reg_expect(REG_REGION_LEN + 10'(d), ~pattern, 32'h000f_ffff, "REGION_LEN written");
      reg_expect(REG_RECORDED_LEN + 10'(d), pattern ^ 32'h5555, 32'h000f_ffff, "RECORDED_LEN written");
      reg_expect(REG_SEG_SIZE + 10'(d), 32'(d + 5), 32'h3f, "SEG_SIZE written");
      reg_expect(REG_WATERMARK + 10'(d), 32'(d * 9 + 40), 32'h7f, "WATERMARK written");
      reg_expect(REG_EVENTS + 10'(d), 32'h0, 32'hffff_ffff, "EVENTS after a write");
      reg_expect(REG_STALLS + 10'(d), 32'h0, 32'hffff_ffff, "STALLS after a write");
    end
    reg_write(10'h003, 32'hffff_ffff);
    reg_expect(10'h003, 32'h0, 32'hffff_ffff, "unused address 0x003");
    reg_write(10'h3ff, 32'hffff_ffff);
    reg_expect(10'h3ff, 32'h0, 32'hffff_ffff, "unused address 0x3ff");
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_expect(REG_STATUS, 32'h0, 32'hffff_ffff, "STATUS after writing ones");
    reg_write(REG_CTRL, CTRL_REC_ARM | CTRL_REP_ARM);
    reg_expect(REG_CTRL, 32'h0, 32'hf, "CTRL after arming record and replay together");

    // Segments of 12, 12 and 10 bursts exceed the ring, so the arm is refused.
    reg_write(REG_SEG_SIZE, 32'd12);
    reg_write(REG_SEG_SIZE + 10'd1, 32'd12);
    reg_write(REG_SEG_SIZE + 10'd2, 32'd10);
    reg_write(REG_CTRL, CTRL_REC_ARM);
    reg_expect(REG_CTRL, 32'h0, 32'hf, "CTRL after a refused arm");
    reg_expect(REG_STATUS, 32'h2000_0000, 32'hffff_ffff, "STATUS after a refused arm");
    reg_write(REG_STATUS, 32'h2000_0000);
    reg_expect(REG_STATUS, 32'h0, 32'hffff_ffff, "STATUS after clearing CONFIG_ERR");

    // SEGMENT TOTALS
    segment_total_case(11, 11, 10);
    segment_total_case(12, 11, 10);
    segment_total_case(63, 63, 1);
    segment_total_case(63, 63, 2);
    segment_total_case(63, 63, 34);
    segment_total_case(63, 63, 63);
    write_config(1);
  endtask

  // A record arm with the three SEG_SIZE values given, which must be taken for a total of 32 or less and refused
  // for any larger total. An arm that was taken is stopped before the next case.
  task automatic segment_total_case(input int size0, input int size1, input int size2);
    logic [31:0] ctrl;
    logic [31:0] status;
    logic [31:0] expected_ctrl;
    int total;
    bit accepted;
    string name;

    total = size0 + size1 + size2;
    accepted = total <= 32;
    expected_ctrl = accepted ? CTRL_REC_ARM : 32'h0;
    name = $sformatf("E1 segment total %0d (SEG_SIZE %0d, %0d, %0d)", total, size0, size1, size2);
    reg_write(REG_SEG_SIZE, 32'(size0));
    reg_write(REG_SEG_SIZE + 10'd1, 32'(size1));
    reg_write(REG_SEG_SIZE + 10'd2, 32'(size2));
    reg_write(REG_CTRL, CTRL_REC_ARM);
    reg_read(REG_CTRL, ctrl);
    reg_read(REG_STATUS, status);
    if (ctrl != expected_ctrl) begin
      fail($sformatf("%s: CTRL reads %h after a record arm, expected %h (arm %s)", name, ctrl, expected_ctrl,
                     accepted ? "taken" : "refused"));
    end
    if (status[29] == accepted) begin
      fail($sformatf("%s: STATUS %h, CONFIG_ERR reads %0d, expected %0d", name, status, status[29], !accepted));
    end

    if (ctrl[1:0] != 2'b00) begin
      reg_write(REG_CTRL, CTRL_STOP);
      wait_disarmed(2000.0, name);
    end
    reg_write(REG_STATUS, 32'h2000_0000);
    reg_expect(REG_STATUS, 32'h0, 32'h2000_0000, {name, ": STATUS after clearing CONFIG_ERR"});
  endtask

  // LANE FAULTS AROUND STATUS CLEARS
  // A frozen lane's synchronizer keeps its value while the far end of its queue moves on. A jump then lets the
  // tap catch up by more than 7 in one domain cycle, which the record marks as a lane fault. The lanes are
  // read ends, so the far writer fills the queue during the freeze.
  int          fault_lanes [3][4] = '{'{4, 5, 6, 7}, '{0, 1, 2, 3}, '{0, 1, 4, 5}};
  int          fault_turn [3] = '{0, 0, 0};
  int          fault_jumps [3] = '{0, 0, 0};
  realtime     ack_rise_time = 0.0;

  // Clears and reads of each domain's LANE_FAULT bit, judged once the record has ended
  int          clear_domain [$];
  realtime     clear_request [$];
  realtime     clear_ack [$];
  int          read_domain [$];
  realtime     read_request [$];
  realtime     read_ack [$];
  bit          read_value [$];
  string       read_name [$];

  always @(posedge reg_ack) ack_rise_time = $realtime;

  function automatic string domain_name(input int d);
    case (d)
      0: return "cpu";
      1: return "noc";
      default: return "mem";
    endcase
  endfunction

  function automatic void set_freeze(input int d, input bit value);
    for (int k = 0; k < 4; k++) begin
      case (d)
        0: cpu.freeze[fault_lanes[d][k]] = value;
        1: noc.freeze[fault_lanes[d][k]] = value;
        default: mem.freeze[fault_lanes[d][k]] = value;
      endcase
    end
  endfunction

  // The tap shows the jump from the second domain edge on
  function automatic void lane_jump(input int d);
    int lane;
    lane = fault_lanes[d][fault_turn[d]];
    fault_turn[d] = (fault_turn[d] + 1) % 4;
    fault_jumps[d]++;
    case (d)
      0: cpu.jump_lane = lane;
      1: noc.jump_lane = lane;
      default: mem.jump_lane = lane;
    endcase
  endfunction

  task automatic fault_clear(input int d);
    reg_write(REG_STATUS, 32'(1) << (20 + d));
    clear_domain.push_back(d);
    clear_request.push_back(last_request_time);
    clear_ack.push_back(ack_rise_time);
  endtask

  task automatic fault_read(input int d, input string name);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    read_domain.push_back(d);
    read_request.push_back(last_request_time);
    read_ack.push_back(ack_rise_time);
    read_value.push_back(value[20 + d]);
    read_name.push_back(name);
  endtask

  // The clear starts at a falling edge of rclk, so its reg_req rises 20 ns later, at the second falling edge
  // after it. A jump asked for lands in the word cycle about three and a half domain cycles later, which is
  // placed offset_ns from the rise of reg_req, negative before it.
  task automatic clear_near_fault(input int d, input real offset_ns);
    @(negedge rclk);
    fork
      fault_clear(d);
      begin
        #(20.0 + offset_ns - 3.5 * period[d]);
        lane_jump(d);
      end
    join
    #30.0;
    fault_read(d, $sformatf("fault placed %0.1f ns from reg_req of a clear", offset_ns));
  endtask

  // Faults before reg_req of a clear, then faults after it, each followed by one just after reg_ack
  task automatic fault_cases(input int d);
    real early [7] = '{-14.0, -10.0, -8.0, -6.5, -5.0, -3.0, -1.0};
    real late [4] = '{6.0, 20.0, 35.0, 44.0};
    real after_ack [4] = '{46.0, 48.0, 52.0, 45.5};

    lane_jump(d);
    #30.0;
    fault_read(d, "first fault");
    fault_clear(d);
    fault_read(d, "read after its clear");
    lane_jump(d);
    #30.0;
    fault_read(d, "second fault after the clear");

    for (int k = 0; k < 7; k++) begin
      clear_near_fault(d, early[k]);
    end
    for (int k = 0; k < 4; k++) begin
      clear_near_fault(d, late[k]);
      clear_near_fault(d, after_ack[k]);
    end
  endtask

  // The occurrence is the domain cycle in which the block forms the fault word, two domain clock edges after
  // the pins carry its pointers. A read must show the bit once a fault came at least 24 domain cycles after
  // the one before it (cpu and noc), after reg_ack of the last clear and at least 6 mclk cycles before the
  // read's reg_req. It must read 0 when no fault came later than 6 mclk cycles before reg_req of the last
  // clear. Any other read may show either value.
  task automatic do_check_fault_reads();
    realtime faults [$];
    realtime since;
    int last_clear;
    int before_read;
    bit must_set;
    bit must_clear;
    string name;
    string timing;

    for (int d = 0; d < 3; d++) begin
      fetch(d, 0);
      faults.delete();
      for (int j = 0; j < ref_data.size(); j++) begin
        if (ref_type[j] == 1 && ref_data[j][55] && ref_clock[j] + 2 < log_time.size()) begin
          faults.push_back(log_time[ref_clock[j] + 2]);
        end
      end
      if (faults.size() != fault_jumps[d]) begin
        fail($sformatf("E2 LANE_FAULT %s: %0d jumps of frozen lanes gave %0d fault words, expected one each",
                       domain_name(d), fault_jumps[d], faults.size()));
      end

      for (int r = 0; r < read_domain.size(); r++) begin
        if (read_domain[r] != d) begin
          continue;
        end
        name = $sformatf("E2 LANE_FAULT %s, %s", domain_name(d), read_name[r]);
        last_clear = -1;
        for (int c = 0; c < clear_domain.size(); c++) begin
          if (clear_domain[c] == d && clear_ack[c] < read_request[r]) begin
            last_clear = c;
          end
        end
        if (last_clear < 0) begin
          fail($sformatf("%s: no clear before the read", name));
          continue;
        end

        must_set = 0;
        must_clear = 1;
        before_read = -1;
        for (int n = 0; n < faults.size(); n++) begin
          since = n == 0 ? 1.0e9 : faults[n] - faults[n - 1];
          if (faults[n] < read_ack[r]) begin
            before_read = n;
            if (faults[n] > clear_request[last_clear] - 6.0 * mclk_period) begin
              must_clear = 0;
            end
          end
          if (faults[n] >= clear_ack[last_clear] && faults[n] + 6.0 * mclk_period <= read_request[r] &&
              (d == 2 || since >= 24.0 * period[d])) begin
            must_set = 1;
          end
        end

        if (before_read < 0) begin
          timing = "no fault yet";
        end else begin
          timing = $sformatf("last fault %0.2f mclk cycles from reg_req of the clear, reg_ack %0.2f after reg_req",
                             (faults[before_read] - clear_request[last_clear]) / mclk_period,
                             (clear_ack[last_clear] - clear_request[last_clear]) / mclk_period);
        end
        if (must_set && !read_value[r]) begin
          fail($sformatf("%s: STATUS bit %0d reads 0 at %0t, expected 1 (%s)", name, 20 + d, read_request[r],
                         timing));
        end else if (must_clear && read_value[r]) begin
          fail($sformatf("%s: STATUS bit %0d reads 1 at %0t, expected 0 (%s)", name, 20 + d, read_request[r],
                         timing));
        end else if (!must_set && !must_clear) begin
          $display("%s: reads %0d, either value allowed (%s)", name, read_value[r], timing);
        end
      end
    end
  endtask

  // SEGMENTS OF ONE BURST
  // A segment of one burst holds exactly the 16 pairs of a spill, so it must spill each time it is full.
  task automatic one_burst_segment(input int d);
    string name;

    name = $sformatf("record with a segment of one burst for the %s domain", domain_name(d));
    seg_size = '{10, 10, 10};
    seg_size[d] = 1;
    start_soc();
    set_all_traffic(32'h5E60 + 32'(d), 13, 13, 1.0e9);
    begin_run(MODE_RECORD);
    arm(CTRL_REC_ARM);
    launch_in_order(0, 1, 2, 1.9);
    #4000.0;
    request_stop();
    wait_disarmed(3000.0, name);
    read_recorded_len();
    check_all_records(name);
    if (recorded_len[d] < 4) begin
      fail($sformatf("%s: RECORDED_LEN %0d, the segment did not refill", name, recorded_len[d]));
    end
    seg_size = '{12, 10, 10};
  endtask

  // COUNTERS AFTER A RESET OF ONE DOMAIN
  // EVENTS and STALLS keep the counts of the run up to the reset. In record, EVENTS lies between the event words in
  // DRAM and those of every domain cycle before the reset. The counts cross into mclk with some delay, so the least
  // count leaves out the last 16 domain cycles before the reset, and the most adds the three decisions that were
  // still in the output registers.
  task automatic check_reset_counters(input int d, input realtime reset_at, input bit replay);
    logic [31:0] events;
    logic [31:0] stalls;
    realtime settled;
    int events_least;
    int events_most;
    int stalls_least;
    int stalls_most;
    string name;

    name = $sformatf("%s with the %s domain reset alone", replay ? "replay" : "record", domain_name(d));
    fetch(d, 0);
    settled = reset_at - 16.0 * period[d];
    events_least = 0;
    events_most = 0;
    stalls_least = 0;
    stalls_most = 3;

    // EVENTS
    if (replay) begin
      for (int k = 0; k < log_time.size(); k++) begin
        if (log_match[k] && log_force[k] && !log_stall[k] && log_time[k] < reset_at) begin
          events_most++;
          events_least += int'(log_time[k] < settled);
        end
      end
      events_most += 3;
    end else begin
      events_least = count_type(d, 1);
      for (int j = 0; j < ref_type.size(); j++) begin
        if (ref_type[j] == 1 && log_time[ref_clock[j]] < reset_at) begin
          events_most++;
        end
      end
    end

    // STALLS
    for (int k = 0; k < log_stall.size(); k++) begin
      if (log_stall[k]) begin
        stalls_most++;
        if (log_time[k] < settled && (log_force[k] || !replay)) begin
          stalls_least++;
        end
      end
    end

    reg_read(REG_EVENTS + 10'(d), events);
    reg_read(REG_STALLS + 10'(d), stalls);
    $display("%s: EVENTS %0d, expected %0d to %0d, STALLS %0d, expected %0d to %0d", name, events, events_least,
             events_most, stalls, stalls_least, stalls_most);
    if (int'(events) < events_least || int'(events) > events_most) begin
      fail($sformatf("%s: EVENTS reads %0d, the run up to the reset gives %0d to %0d", name, events, events_least,
                     events_most));
    end
    if (int'(stalls) < stalls_least || int'(stalls) > stalls_most) begin
      fail($sformatf("%s: STALLS reads %0d, the run up to the reset gives %0d to %0d", name, stalls, stalls_least,
                     stalls_most));
    end
  endtask

  // ARM IN THE CYCLE AFTER A RUN'S END
  // The write responses of a stopped record are held and then let go so that the last one is taken a set number of
  // mclk cycles after the rclk fall that sets up the next arm. The last offset at which that arm is taken puts it in
  // the cycle after the run's end, since a write in the cycle of the end is ignored. Each 1 ns stretch of rclk then
  // moves the arm by one mclk cycle against cclk and nclk. Five of them cover every phase of nclk, whose edges repeat
  // against mclk every 5 ns, and cclk drifts slowly against that pattern.
  localparam int ARM_IGNORED = 0;
  localparam int ARM_TAKEN = 1;
  localparam int ARM_STUCK = 2;

  int arm_offset = 26;                    // mclk cycles from the setup of the arm to the last write response

  task automatic record_for_next_arm(input bit reset);
    if (reset) begin
      start_soc();
    end
    begin_run(MODE_RECORD);
    arm(CTRL_REC_ARM);
    launch_in_order(0, 1, 2, 1.3);
  endtask

  task automatic arm_at_run_end(input int offset, input string name, output int outcome);
    logic [31:0] ctrl;
    logic [31:0] status;
    int waiting;

    axi.b_held = 1;
    request_stop();
    // Every domain has written its STOP when the starts fall, ahead of the next arm.
    #300.0;
    restart_models();
    waiting = axi.responses.size();
    axi.clear_counts();
    // The access sets up at the next fall of rclk and raises reg_req at the one after.
    @(posedge rclk);
    fork
      reg_write(REG_CTRL, CTRL_REC_ARM);
      begin
        @(negedge rclk);
        repeat (offset - waiting) @(posedge mclk);
        @(negedge mclk);
        axi.b_held = 0;
      end
    join
    reg_read(REG_CTRL, ctrl);
    reg_read(REG_STATUS, status);

    $display("%s: %0d responses held, CTRL %h, STATUS %h after the arm", name, waiting, ctrl, status);
    if (ctrl[1:0] == 2'b00) begin
      outcome = ARM_IGNORED;
    end else if (status[5:0] == '0) begin
      outcome = ARM_TAKEN;
    end else begin
      fail($sformatf("%s: CTRL %h, STATUS %h before the starts, so the stopped record has not ended or a domain %s",
                     name, ctrl, status, "did not take the arm"));
      outcome = ARM_STUCK;
      return;
    end
    // A taken arm starts new counts, so the counters are not read here.
    read_recorded_len();
    for (int d = 0; d < 3; d++) begin
      check_record(d, KIND_STOP, 0, '0);
    end
    if (outcome == ARM_IGNORED) begin
      return;
    end

    // EVERY DOMAIN TAKES PART
    begin_run(MODE_RECORD);
    launch_in_order(0, 1, 2, 1.3);
    #100.0;
    reg_read(REG_STATUS, status);
    if (status[2:0] != 3'b111) begin
      fail($sformatf("%s: STATUS %h after the starts, RUNNING reads %b, expected 111", name, status, status[2:0]));
    end
  endtask

  task automatic arm_after_end_case();
    int outcome;
    int shift;
    int tries;
    bit ignored_before;
    string name;

    start_soc();
    set_all_traffic(32'hA4E1, 13, 13, 1.0e9);
    record_for_next_arm(0);
    shift = 0;
    ignored_before = 0;
    for (tries = 0; tries < 16 && shift < 5; tries++) begin
      #400.0;
      name = $sformatf("arm with the last response %0d mclk cycles after its setup, rclk moved %0d ns", arm_offset,
                       shift);
      arm_at_run_end(arm_offset, name, outcome);
      if (outcome == ARM_STUCK) begin
        record_for_next_arm(1);
      end else if (outcome == ARM_IGNORED) begin
        ignored_before = 1;
        arm_offset--;
        record_for_next_arm(0);
      end else if (!ignored_before) begin
        // Taken, so the end may come later still.
        arm_offset++;
      end else begin
        shift++;
        rclk_delay = 1.0;
      end
    end
    if (shift < 5) begin
      fail($sformatf("arm after a run's end: %0d phases reached in %0d tries, expected 5", shift, tries));
    end
    request_stop();
    wait_disarmed(5000.0, "record armed in the cycle after a run's end");
    read_recorded_len();
    check_all_records("record armed in the cycle after a run's end");
  endtask

  // The mem domain writes queue 10 before the cpu starts in record and starts after it in replay, so cpu lane 10
  // begins behind its START pointer. The cpu must be held at cycle 0 until that lane has caught up.
  task automatic cpu_start_behind_case();
    logic [31:0] status;
    logic [56:0] start_lo;
    logic [56:0] start_hi;
    logic [4:0]  start_pointer;
    logic [4:0]  live;
    logic [11:0] behind;
    int          distance;
    int          first_cycle;

    // RECORD, CPU STARTED AFTER MEM
    // The mem writers take turns of 16 cycles, and the cpu starts near mem cycle 40, inside the turn of
    // queue 10. The noc starts after the cpu, so no other cpu lane has moved before the cpu start edge.
    start_soc();
    set_all_traffic(32'h0C9B, 170, 190, 400.0);
    mem.stagger = 16;
    begin_run(MODE_RECORD);
    arm(CTRL_REC_ARM);
    record_began = $realtime;
    launch(2);
    #(43.0 + $urandom_range(2000, 0) / 1000.0);
    launch(0);
    #(2.0 + $urandom_range(1000, 0) / 1000.0);
    launch(1);
    quiet_tail(400, 20000.0);
    request_stop();
    wait_disarmed(5000.0, "record with the cpu started after mem");
    read_recorded_len();
    check_all_records("record with the cpu started after mem");
    start_lo = cpu.ref_data[0];
    start_hi = cpu.ref_data[1];

    // REPLAY, CPU STARTED FIRST
    replay_run('{0, 2, 1}, 2.1, 20000.0, status);
    check_replay_all(1, status, CAUSE_STOP);

    // HOLD AT CYCLE 0
    // The clock cycles before cycle_clock[0] are the stalled ones, so the taps must be at START by cycle_clock[0].
    if (cpu.cycle_clock.size() == 0) begin
      fail("cpu started first: cycle 0 was never given");
      return;
    end
    first_cycle = cpu.cycle_clock[0];
    behind = '0;
    for (int i = 0; i < 12; i++) begin
      start_pointer = i < 6 ? start_lo[24 + 5*i +: 5] : start_hi[24 + 5*(i-6) +: 5];
      behind[i] = 5'(start_pointer - cpu.log_tap[0][5*i +: 5]) inside {[5'd1 : 5'd16]};
    end
    distance = cpu.start_distance(start_lo, start_hi);
    if (behind != 12'h400) begin
      fail($sformatf("cpu started first: lanes %b behind START at the start edge, expected lane 10 alone", behind));
    end
    for (int k = 0; k < first_cycle; k++) begin
      if (cpu.log_match[k]) begin
        fail($sformatf("cpu started first: match high in stalled clock cycle %0d, before cycle 0", k));
      end
    end
    for (int i = 0; i < 12; i++) begin
      start_pointer = i < 6 ? start_lo[24 + 5*i +: 5] : start_hi[24 + 5*(i-6) +: 5];
      live = cpu.log_tap[first_cycle][5*i +: 5];
      if (5'(start_pointer - live) inside {[5'd1 : 5'd16]}) begin
        fail($sformatf("cpu started first: cycle 0 given in clock cycle %0d with lane %0d at %0d, START %0d",
                       first_cycle, i, live, start_pointer));
      end
    end
    $display("cpu started first in replay: lane 10 %0d behind START, cycle 0 held %0d clock cycles", distance,
             first_cycle);
    mem.stagger = 0;
  endtask

  task automatic test_record();
    logic [31:0] status;
    register_check();
    record_quiet_tail(32'h5A17, 110, 150, 2500.0, '{0, 1, 2}, 3.1);
    check_all_records("record");
    reg_read(REG_STATUS, status);
    if (status[5:0] != 6'b111_000 || status[29:16] != '0) begin
      fail($sformatf("STATUS after record %h: expected every domain ended and no error", status));
    end

    // STOP IN MID-TRAFFIC, HEAVIER LOAD, ARMED AGAIN WITHOUT A RESET
    restart_domains();
    set_all_traffic(32'hC0FFEE, 200, 220, 1.0e9);
    begin_run(MODE_RECORD);
    arm(CTRL_REC_ARM);
    launch_in_order(2, 0, 1, 5.3);
    #2500.0;
    request_stop();
    wait_disarmed(5000.0, "record mid-traffic");
    read_recorded_len();
    check_all_records("record mid-traffic");

    // LANE FAULTS AROUND STATUS CLEARS
    // Light traffic keeps the record from stalling, so that every jump lands on a domain cycle.
    restart_domains();
    set_all_traffic(32'hFA17, 16, 32, 1.0e9);
    for (int d = 0; d < 3; d++) begin
      set_freeze(d, 1);
    end
    begin_run(MODE_RECORD);
    arm(CTRL_REC_ARM);
    launch_in_order(0, 1, 2, 2.2);
    #300.0;
    for (int d = 0; d < 3; d++) begin
      fault_clear(d);
    end
    for (int d = 0; d < 3; d++) begin
      fault_cases(d);
    end
    request_stop();
    wait_disarmed(5000.0, "record with lane faults");
    read_recorded_len();
    check_all_records("record with lane faults");
    check_fault_reads();
    for (int d = 0; d < 3; d++) begin
      set_freeze(d, 0);
    end

    for (int d = 0; d < 3; d++) begin
      one_burst_segment(d);
    end
  endtask

  task automatic test_replay();
    logic [31:0] status;
    record_quiet_tail(32'h77AA, 140, 170, 2500.0, '{0, 1, 2}, 2.3);
    check_all_records("record");
    replay_run('{2, 1, 0}, 4.7, 20000.0, status);
    check_replay_all(1, status, CAUSE_STOP);

    // STOP IN MID-TRAFFIC, FULL LOAD
    // The replay is closed loop: a word that waits on another domain's pointer also waits for that domain's
    // cycle, its crossing and the readiness lag. Its rate is printed for reference.
    start_soc();
    set_all_traffic(32'h1234, 256, 256, 1.0e9);
    begin_run(MODE_RECORD);
    arm(CTRL_REC_ARM);
    launch_in_order(1, 2, 0, 3.7);
    #2000.0;
    request_stop();
    wait_disarmed(5000.0, "record mid-traffic");
    read_recorded_len();
    check_all_records("record mid-traffic");
    replay_run('{0, 2, 1}, 1.3, 20000.0, status);
    check_replay_all(0, status, CAUSE_STOP);
    if (end_time - launch_time[1] > 1000.0) begin
      measure_replay(launch_time[1] + 300.0, end_time - 200.0);
      $display("FIGURE closed_loop_replay_events_per_cycle %0.3f", replay_rate);
    end else begin
      $display("closed-loop replay ended %0.0f ns after the last start, too soon to measure", end_time - launch_time[1]);
    end

    // STOP WRITTEN IN MID-REPLAY
    // The write takes effect in mclk between its request and its acknowledge.
    restart_domains();
    write_config(1);
    prepare_replay();
    begin_run(MODE_REPLAY);
    arm(CTRL_REP_ARM);
    #500.0;
    launch_in_order(2, 0, 1, 2.2);
    #(800.0 + $urandom_range(2000, 0) / 1000.0);
    request_stop();
    wait_replay_end(5000.0, status);
    check_replay_status(status, 0, CAUSE_STOP);
    for (int d = 0; d < 3; d++) begin
      check_replay_end_after(d, stop_request_time, stop_ack_time);
    end
    wait_disarmed(2000.0, "replay stopped by a write");

    // CRAFTED, EMPTY AND ONE-BURST REGIONS
    cycle_zero_case();
    empty_region_case(3'b111, "replay of three empty regions");
    empty_region_case(3'b010, "replay with an empty noc region");
    one_burst_case();
  endtask

  // Record with every queue end moving on every cycle it can, and DRAM refresh gaps. Replay plays the taps
  // back ahead of the forces, so that the figure measures what the block delivers rather than how long the
  // domains wait on each other's crossings.
  task automatic test_workload();
    logic [31:0] status;
    realtime first;
    start_soc();
    axi.gap_period = 1500;
    axi.gap_length = 300;
    set_all_traffic(32'hBEEF, 256, 256, 1.0e9);
    begin_run(MODE_RECORD);
    arm(CTRL_REC_ARM);
    launch_in_order(0, 1, 2, 1.1);
    first = $realtime;
    #20000.0;
    request_stop();
    wait_disarmed(10000.0, "workload record");
    read_recorded_len();
    check_all_records("workload record");
    measure_record(first + 2000.0, first + 19000.0);

    cpu.playback = 1;
    noc.playback = 1;
    mem.playback = 1;
    replay_run('{1, 0, 2}, 2.9, 60000.0, status);
    check_replay_all(0, status, CAUSE_STOP);
    first = launch_time[2];
    if (end_time - first < 4000.0) begin
      fail($sformatf("workload replay ended after %0.0f ns, too short to measure", end_time - first));
    end else begin
      measure_replay(first + 1000.0, end_time - 500.0);
    end
    cpu.playback = 0;
    noc.playback = 0;
    mem.playback = 0;
    $display("FIGURE record_events_per_cycle %0.3f", record_rate);
    $display("FIGURE replay_events_per_cycle %0.3f", replay_rate);
  endtask

  task automatic test_overload();
    logic [31:0] status;
    int pre;
    int movement;
    int errors_before;
    // A small cpu segment and a refresh gap hold the cpu domain in record stall while the noc fills its queues.
    start_soc();
    errors_before = all_errors();
    seg_size[0] = 2;
    write_config(0);
    axi.gap_period = 2000;
    axi.gap_length = 300;
    set_all_traffic(32'h0FF1CE, 256, 256, 3500.0);
    begin_run(MODE_RECORD);
    arm(CTRL_REC_ARM);
    launch_in_order(0, 1, 2, 0.7);
    quiet_tail(300, 40000.0);
    request_stop();
    wait_disarmed(10000.0, "overload record");
    read_recorded_len();
    check_all_records("overload record");
    pre = recorded_pre[0] + recorded_pre[1] + recorded_pre[2];
    if (pre == 0) begin
      fail("overload: no pre-advance word was recorded, the case was not reached");
    end
    movement = cpu.most_stall_movement();
    if (noc.most_stall_movement() > movement) begin
      movement = noc.most_stall_movement();
    end
    if (mem.most_stall_movement() > movement) begin
      movement = mem.most_stall_movement();
    end
    replay_run('{2, 0, 1}, 3.3, 40000.0, status);
    check_replay_all(1, status, CAUSE_STOP);
    $display("CASE 1 %s: a tap moved by %0d during one record stall, recorded and replayed exactly",
             movement >= 16 && all_errors() == errors_before ? "PASS" : "FAIL", movement);

    // Writers that take turns fill the queues of a stalled domain one lane after another.
    restart_domains();
    cpu.stagger = 24;
    noc.stagger = 24;
    mem.stagger = 24;
    set_all_traffic(32'h0FF1CF, 256, 256, 3000.0);
    begin_run(MODE_RECORD);
    arm(CTRL_REC_ARM);
    launch_in_order(1, 0, 2, 0.9);
    quiet_tail(300, 40000.0);
    request_stop();
    wait_disarmed(10000.0, "overload record with staggered writers");
    read_recorded_len();
    check_all_records("overload record with staggered writers");
    cpu.stagger = 0;
    noc.stagger = 0;
    mem.stagger = 0;
    seg_size[0] = 12;

    // MEM LANES IN TURNS THROUGH A DRAM GAP
    walk_record("walk record with DRAM gaps", '{2, 28, 2}, '{154, 154, 77}, 1, 1, 5000.0);
  endtask

  task automatic test_drop();
    logic [31:0] status;
    int stalled;
    bit overflowed;
    start_soc();
    set_all_traffic(32'hD809, 256, 256, 1.0e9);
    begin_run(MODE_RECORD);
    arm(CTRL_REC_ARM | CTRL_DROP);
    launch_in_order(0, 1, 2, 2.1);
    #4000.0;
    request_stop();
    wait_disarmed(10000.0, "drop record");
    read_recorded_len();
    reg_read(REG_STATUS, status);
    overflowed = 0;
    for (int d = 0; d < 3; d++) begin
      if (status[23 + d]) begin
        overflowed = 1;
        check_record(d, KIND_OVERFLOW, 0, '0);
      end else begin
        check_record(d, KIND_STOP, 0, '0);
      end
      stalled_cycles(d, stalled);
      if (stalled != 0) begin
        fail($sformatf("drop mode: domain %0d stalled %0d cycles in record", d, stalled));
      end
    end
    if (!overflowed) begin
      fail($sformatf("drop mode: no domain overflowed, STATUS %h", status));
    end
    replay_run('{0, 1, 2}, 1.9, 40000.0, status);
    find_end_time();
    for (int d = 0; d < 3; d++) begin
      check_replay_end(d, end_time, 0);
    end
    if (end_domain >= 0) begin
      check_replay_status(status, end_domain, close_kind[end_domain] == KIND_OVERFLOW ? CAUSE_OVERFLOW : CAUSE_STOP);
      if (close_kind[end_domain] != KIND_OVERFLOW) begin
        fail($sformatf("drop replay ended at a STOP of domain %0d", end_domain));
      end
    end else begin
      fail("drop replay: no domain reached its closing marker");
    end

    // STOP WHILE DROPPING
    // The AXI4 subordinate holds every channel from the arm on, so the ring and the FIFOs fill and every
    // domain drops. Each OVERFLOW then waits for the hold to end, and STOP arrives in the meantime. Segments
    // of two bursts fill within a few hundred cycles, and the light traffic drops only once they are full.
    restart_domains();
    seg_size = '{2, 2, 2};
    write_config(0);
    set_all_traffic(32'hD80A, 16, 16, 1.0e9);
    begin_run(MODE_RECORD);
    axi.held = 1;
    arm(CTRL_REC_ARM | CTRL_DROP);
    launch_in_order(1, 2, 0, 1.3);
    #1500.0;
    request_stop();
    #1500.0;
    axi.held = 0;
    wait_disarmed(10000.0, "drop record stopped while dropping");
    read_recorded_len();
    reg_read(REG_STATUS, status);
    for (int d = 0; d < 3; d++) begin
      if (!status[23 + d]) begin
        fail($sformatf("drop mode with the AXI4 channels held: domain %0d did not drop, STATUS %h", d, status));
      end
      check_record(d, KIND_OVERFLOW, 0, '0);
    end
    seg_size = '{12, 10, 10};
  endtask

  task automatic test_stalls();
    logic [31:0] status;
    record_quiet_tail(32'h51A1, 200, 230, 3000.0, '{0, 1, 2}, 1.7);
    check_all_records("stalls record");
    // Delay a pointer in its synchronizer for 1, 2 or 5 cycles at points of the replay.
    for (int k = 0; k < 24; k++) begin
      cpu.hold_at.push_back(150 + 110 * k);
      cpu.hold_lane.push_back(k % 12);
      cpu.hold_length.push_back(k % 3 == 0 ? 1 : (k % 3 == 1 ? 2 : 5));
      noc.hold_at.push_back(120 + 80 * k);
      noc.hold_lane.push_back((k * 5) % 12);
      noc.hold_length.push_back(k % 3 == 0 ? 5 : (k % 3 == 1 ? 1 : 2));
      mem.hold_at.push_back(130 + 90 * k);
      mem.hold_lane.push_back((k * 3) % 8);
      mem.hold_length.push_back(k % 3 == 0 ? 2 : (k % 3 == 1 ? 5 : 1));
    end
    replay_run('{1, 2, 0}, 2.2, 20000.0, status);
    check_replay_all(1, status, CAUSE_STOP);
    stall_histogram();
    $display("replay stall runs followed by delta-1 events, lengths 1 to 7 and more: %0d %0d %0d %0d %0d %0d %0d", histogram[1],
             histogram[2], histogram[3], histogram[4], histogram[5], histogram[6], histogram[7]);
    if (histogram[1] == 0 || histogram[2] == 0 || histogram[5] == 0) begin
      fail("stalls: replay stalls of 1, 2 and 5 cycles before an event were not all reached");
    end
    cpu.hold_at.delete();
    noc.hold_at.delete();
    mem.hold_at.delete();

    // PRE-ADVANCE WORDS UNDER A TAP WALK
    walk_record("walk record", '{2, 2, 28}, '{77, 77, 77}, 0, 0, 3000.0);

    // NOC SOURCE DRAINING AT ITS FILL RATE
    watermark_walk_record();
  endtask

  // RESETS
  task automatic pulse_reset(input int which, input real length_ns);
    case (which)
      0: crst_n = 1'b0;
      1: nrst_n = 1'b0;
      2: mrst_n = 1'b0;
      default: rrst_n = 1'b0;
    endcase
    #(length_ns);
    case (which)
      0: crst_n = 1'b1;
      1: nrst_n = 1'b1;
      2: mrst_n = 1'b1;
      default: rrst_n = 1'b1;
    endcase
  endtask

  // Reset values after mrst_n, with one register left out.
  task automatic do_check_reset_values(input logic [9:0] skip);
    logic [31:0] expected;
    reg_expect(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL after mrst_n");
    reg_expect(REG_STATUS, 32'h0, 32'hffff_ffff, "STATUS after mrst_n");
    for (int d = 0; d < 3; d++) begin
      if (REG_REGION_BASE + 10'(d) != skip) begin
        reg_expect(REG_REGION_BASE + 10'(d), 32'(d) * 32'h1000, 32'hffff_ffff, "REGION_BASE after mrst_n");
      end
      if (REG_REGION_LEN + 10'(d) != skip) begin
        reg_expect(REG_REGION_LEN + 10'(d), 32'd4096, 32'h000f_ffff, "REGION_LEN after mrst_n");
      end
      reg_expect(REG_RECORDED_LEN + 10'(d), 32'd0, 32'h000f_ffff, "RECORDED_LEN after mrst_n");
      expected = d == 0 ? 32'd12 : 32'd10;
      reg_expect(REG_SEG_SIZE + 10'(d), expected, 32'h3f, "SEG_SIZE after mrst_n");
      reg_expect(REG_WATERMARK + 10'(d), 32'd16, 32'h7f, "WATERMARK after mrst_n");
      reg_expect(REG_EVENTS + 10'(d), 32'd0, 32'hffff_ffff, "EVENTS after mrst_n");
      reg_expect(REG_STALLS + 10'(d), 32'd0, 32'hffff_ffff, "STALLS after mrst_n");
    end
  endtask

  // A register write raised while mclk is in reset is held and then carried out.
  task automatic mclk_reset_with_request();
    logic [31:0] ignored;
    realtime released;
    fork
      pulse_reset(2, 15.0 + $urandom_range(5000, 0) / 1000.0);
      begin
        #2.0;
        reg_access(1'b1, REG_REGION_LEN + 10'd1, 32'd77, ignored);
      end
    join
    released = $realtime;
    if (last_ack_time <= last_request_time || last_ack_time < 0.0) begin
      fail("register write during mrst_n was not acknowledged");
    end
  endtask

  task automatic hold_domain_logic(input int d);
    set_launch(d, 0);
    case (d)
      0: cpu.mode = MODE_IDLE;
      1: noc.mode = MODE_IDLE;
      default: mem.mode = MODE_IDLE;
    endcase
  endtask

  // Record with one reset alone in mid-traffic.
  task automatic record_with_reset(input int which);
    logic [31:0] status;
    realtime reset_at;
    restart_domains();
    set_all_traffic(32'hAB00 + 32'(which), 150, 180, 1.0e9);
    begin_run(MODE_RECORD);
    arm(CTRL_REC_ARM);
    launch_in_order(0, 1, 2, 2.5);
    #(1500.0 + $urandom_range(3000, 0) / 1000.0);
    reset_at = $realtime;
    case (which)
      0, 1: begin
        pulse_reset(which, 12.0 + $urandom_range(4000, 0) / 1000.0);
        // The domain restarts only after the next arm: a start in the first cycle after the reset is ignored.
        @(posedge (which == 0 ? cclk : nclk));
        set_launch(which, 0);
        if (which == 0) begin
          cpu.mode = MODE_IDLE;
        end else begin
          noc.mode = MODE_IDLE;
        end
        reg_expect(REG_STATUS, 32'(1) << (26 + which), 32'(1) << (26 + which) | 32'(1) << which,
                   "STATUS in the first rclk cycle after the domain reset");
        #1000.0;
        request_stop();
        wait_disarmed(5000.0, "record after a domain reset");
        read_recorded_len();
        for (int d = 0; d < 3; d++) begin
          check_record(d, d == which ? CLOSE_NONE : KIND_STOP, 0, '0);
        end
        check_reset_counters(which, reset_at, 0);
        reg_read(REG_STATUS, status);
        if (!status[26 + which] || status[3 + which] == 1'b0 && status[which]) begin
          fail($sformatf("STATUS %h after domain %0d reset in record", status, which));
        end
        if (domain_cycle(which) > 0 && (which == 0 ? cpu_stall : noc_stall)) begin
          fail("stall output high after the domain reset");
        end
      end
      2: begin
        hold_domain_logic(2);
        mclk_reset_with_request();
        reg_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID in the first rclk cycle after mrst_n");
        reg_expect(REG_REGION_LEN + 10'd1, 32'd77, 32'h000f_ffff, "write held over mrst_n");
        check_reset_values(REG_REGION_LEN + 10'd1);
        // Every run has ended: the cpu and noc stall outputs are low.
        #200.0;
        if (cpu_stall || noc_stall || cpu_force_en != '0 || noc_force_en != '0) begin
          fail("cpu or noc outputs still active 200 ns after mrst_n");
        end
      end
      default: begin
        fork
          pulse_reset(3, 85.0 + $urandom_range(5000, 0) / 1000.0);
          begin
            #1.0;
            reg_req = 1'b0;
          end
        join
        reg_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID in the first rclk cycle after rrst_n");
        #500.0;
        request_stop();
        wait_disarmed(5000.0, "record across rrst_n");
        read_recorded_len();
        check_all_records("record across rrst_n");
      end
    endcase
  endtask

  int arm_outcomes [4] = '{0, 0, 0, 0};     // cpu recorded, cpu sat out, noc recorded, noc sat out

  // Each record follows the previous reset without a reset of the whole block, so a word that a reset left
  // behind in a FIFO would show in the next record.
  task automatic test_resets_record();
    int errors_before;
    start_soc();
    errors_before = all_errors();
    record_with_reset(0);
    record_with_reset(1);
    $display("CASE 4 %s: cpu reset alone in mid-record, the other records and the next cpu record exact",
             all_errors() == errors_before ? "PASS" : "FAIL");
    record_with_reset(2);
    record_with_reset(3);

    // RESETS AROUND AN ARM
    // The crst_n releases step through the window in which the arm meets the end of the cpu FIFO flush, and
    // the nrst_n pulses fall on either side of the arm.
    for (int k = 0; k < 6; k++) begin
      resets_around_arm(k, 7.0 + 2.0 * k, 2.0 + 4.0 * k);
    end
    $display("resets around an arm: cpu recorded after %0d and sat out %0d, noc recorded after %0d and sat out %0d",
             arm_outcomes[0], arm_outcomes[1], arm_outcomes[2], arm_outcomes[3]);
    if (arm_outcomes[0] == 0 || arm_outcomes[1] == 0) begin
      fail("resets around an arm: the crst_n releases did not reach both sides of the arm");
    end
  endtask

  // A record under full traffic ends with crst_n held, so the mclk side of the cpu record FIFO still holds
  // words, and the next arm meets the release of crst_n and a pulse of nrst_n. A domain whose reset is still
  // seen in mclk at the arm sits the run out with DOMAIN_RESET set. Any other domain records from its START
  // words, and no word of the last record may lead its new one. The noc domain is also reset between the
  // runs, which must leave DOMAIN_RESET clear and the next record whole.
  task automatic resets_around_arm(input int number, input real release_ns, input real pulse_ns);
    logic [31:0] status;
    string name;

    // RECORD ENDED WITH CRST_N HELD
    reg_write(REG_STATUS, 32'h1c00_0000);
    pulse_reset(1, 12.0);
    restart_models();
    set_all_traffic(32'hAB20 + 32'(number), 256, 256, 1.0e9);
    begin_run(MODE_RECORD);
    arm(CTRL_REC_ARM);
    launch_in_order(1, 2, 0, 1.9);
    #(300.0 + $urandom_range(2000, 0) / 1000.0);
    hold_domain_logic(0);
    crst_n = 1'b0;
    #50.0;
    request_stop();
    name = $sformatf("record ended with crst_n held, number %0d", number);
    wait_disarmed(5000.0, name);
    read_recorded_len();
    reg_read(REG_STATUS, status);
    if (status[28:26] != 3'b001) begin
      fail($sformatf("%s: STATUS %h, expected DOMAIN_RESET of the cpu domain alone", name, status));
    end
    for (int d = 0; d < 3; d++) begin
      check_record(d, d == 0 ? CLOSE_NONE : KIND_STOP, 0, '0);
    end

    // RELEASE AND PULSE AROUND THE NEXT ARM
    reg_write(REG_STATUS, 32'h1c00_0000);
    restart_models();
    set_all_traffic(32'hAB30 + 32'(number), 150, 180, 1.0e9);
    begin_run(MODE_RECORD);
    fork
      arm(CTRL_REC_ARM);
      begin
        @(posedge reg_req);
        #(release_ns);
        crst_n = 1'b1;
      end
      begin
        @(posedge reg_req);
        #(pulse_ns);
        pulse_reset(1, 12.0);
      end
    join
    launch_in_order(2, 1, 0, 1.7);
    #500.0;
    request_stop();
    name = $sformatf("record with crst_n released %0.1f ns and nrst_n falling %0.1f ns after the arm request",
                     release_ns, pulse_ns);
    wait_disarmed(5000.0, name);
    read_recorded_len();
    reg_read(REG_STATUS, status);
    for (int d = 0; d < 2; d++) begin
      if (recorded_len[d] == 0) begin
        arm_outcomes[2 * d + 1]++;
        if (!status[26 + d]) begin
          fail($sformatf("%s: domain %0d wrote nothing, STATUS %h has no DOMAIN_RESET", name, d, status));
        end
      end else begin
        arm_outcomes[2 * d]++;
      end
    end
    for (int d = 0; d < 3; d++) begin
      check_record(d, recorded_len[d] == 0 ? CLOSE_NONE : KIND_STOP, 0, '0);
      check_record_counters(d, name);
    end
  endtask

  // Replay of one record with one reset alone in mid-traffic.
  task automatic replay_with_reset(input int which);
    logic [31:0] status;
    realtime reset_at;
    realtime arrival;
    restart_domains();
    write_config(1);
    prepare_replay();
    begin_run(MODE_REPLAY);
    arm(CTRL_REP_ARM);
    #500.0;
    launch_in_order(0, 1, 2, 1.3);
    #(1000.0 + $urandom_range(3000, 0) / 1000.0);
    reset_at = $realtime;
    case (which)
      0, 1: begin
        pulse_reset(which, 12.0 + $urandom_range(4000, 0) / 1000.0);
        fork
          reg_read(REG_STATUS, status);
          begin
            // Start is still high in the first cycle after the reset, and the domain must not start again.
            @(posedge (which == 0 ? cclk : nclk));
            set_launch(which, 0);
          end
        join
        #200.0;
        // The other domains learn of the reset once it has passed the domain's reset synchronizer and a
        // status synchronizer into mclk, and their eight cycles count from there.
        arrival = reset_at + 2.0 * period[which] + 3.0 * mclk_period;
        for (int d = 0; d < 3; d++) begin
          check_replay_end_after(d, reset_at, d == which ? reset_at : arrival);
        end
        check_reset_counters(which, reset_at, 1);
        check_replay_status(status, which, CAUSE_RESET);
        if (!status[26 + which]) begin
          fail($sformatf("STATUS %h: DOMAIN_RESET of domain %0d not set", status, which));
        end
      end
      2: begin
        mclk_reset_with_request();
        reg_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID in the first rclk cycle after mrst_n");
        reg_expect(REG_REGION_LEN + 10'd1, 32'd77, 32'h000f_ffff, "write held over mrst_n");
        check_reset_values(REG_REGION_LEN + 10'd1);
        for (int d = 0; d < 3; d++) begin
          check_replay_end(d, reset_at, 0);
        end
      end
      default: begin
        fork
          pulse_reset(3, 85.0 + $urandom_range(5000, 0) / 1000.0);
          begin
            #1.0;
            reg_req = 1'b0;
          end
        join
        reg_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID in the first rclk cycle after rrst_n");
        wait_replay_end(20000.0, status);
        check_replay_all(1, status, CAUSE_STOP);
      end
    endcase
  endtask

  // As in record, each replay follows the previous reset without a reset of the whole block, and a last
  // replay must apply every recorded event.
  task automatic test_resets_replay();
    logic [31:0] status;
    record_quiet_tail(32'h3E5E7, 150, 180, 2000.0, '{0, 1, 2}, 2.0);
    check_all_records("record for the reset replays");
    for (int which = 0; which < 4; which++) begin
      replay_with_reset(which);
    end
    restart_domains();
    write_config(1);
    axi.clear_counts();
    prepare_replay();
    begin_run(MODE_REPLAY);
    arm(CTRL_REP_ARM);
    #500.0;
    launch_in_order(1, 2, 0, 2.1);
    wait_replay_end(20000.0, status);
    check_replay_all(1, status, CAUSE_STOP);
  endtask

  task automatic test_start();
    logic [31:0] status;
    int cycle_one;
    int first_event;
    int first_events [$];
    int errors_before;
    bit start_moved;
    bit on_time;
    int distance;
    // Queues start at non-zero pointers, the noc domain starts late in record and first in replay.
    for (int q = 0; q < 16; q++) begin
      set_queue_base(q, (q * 7 + 3) % 32);
    end
    start_soc();
    errors_before = all_errors();
    set_all_traffic(32'h57A7, 160, 190, 2000.0);
    begin_run(MODE_RECORD);
    random_delay = 3;
    arm(CTRL_REC_ARM);
    record_began = $realtime;
    fork
      begin
        launch(0);
        #(7.0 + $urandom_range(3000, 0) / 1000.0);
        launch(2);
        #(25.0 + $urandom_range(3000, 0) / 1000.0);
        launch(1);
      end
      begin
        // Requests that meet a running record: configuration writes are ignored.
        reg_expect(REG_STATUS, 32'h0, 32'h0, "STATUS around start");
        reg_write(REG_WATERMARK + 10'd1, 32'd40);
        reg_expect(REG_WATERMARK + 10'd1, 32'd16, 32'h7f, "WATERMARK written in a run");
        reg_write(REG_CTRL, CTRL_REP_ARM);
        reg_expect(REG_CTRL, CTRL_REC_ARM, 32'h3, "CTRL written in a run");
      end
    join
    quiet_tail(400, 20000.0);
    request_stop();
    wait_disarmed(5000.0, "start record");
    read_recorded_len();
    check_all_records("start record");
    event_on_cycle_one(cycle_one);
    if (!cycle_one) begin
      fail("start: no event was recorded on cycle 1");
    end
    fetch(1, 0);
    start_moved = ref_data.size() >= 2 && (word_payload(ref_data[0]) != '0 || word_payload(ref_data[1]) != '0);
    first_events.delete();
    for (int d = 0; d < 3; d++) begin
      fetch(d, 0);
      first_event = 0;
      for (int j = 0; j < ref_type.size() && ref_cycle[j] <= 1; j++) begin
        if (ref_type[j] == 1 && ref_cycle[j] == 1) begin
          first_event = 1;
        end
      end
      first_events.push_back(first_event);
    end

    reset_all();
    write_config(1);
    prepare_replay();
    begin_run(MODE_REPLAY);
    arm(CTRL_REP_ARM);
    #500.0;
    fork
      begin
        launch(1);
        #(3.0 + $urandom_range(3000, 0) / 1000.0);
        launch(0);
        #(11.0 + $urandom_range(3000, 0) / 1000.0);
        launch(2);
      end
      reg_expect(REG_STATUS, 32'h0, 32'h0, "STATUS around start");
    join
    wait_replay_end(20000.0, status);
    check_replay_all(1, status, CAUSE_STOP);
    random_delay = 0;
    for (int q = 0; q < 16; q++) begin
      set_queue_base(q, 0);
    end
    // The noc domain started last in record, when the cpu had filled its queues, and first in replay, when
    // they were empty, so its live taps start 16 behind START.
    distance = noc.start_distance(noc.ref_data[0], noc.ref_data[1]);
    $display("CASE 2 %s: noc START pointers non-zero, taps %0d behind them, cycle 0 held %0d clock cycles",
             start_moved && distance == 16 && noc.start_stalls() > 0 && all_errors() == errors_before ?
             "PASS" : "FAIL", distance, noc.start_stalls());
    on_time = 1;
    for (int d = 0; d < 3; d++) begin
      if (first_events[d] == 1) begin
        case (d)
          0: on_time &= cpu.matched_on(1);
          1: on_time &= noc.matched_on(1);
          default: on_time &= mem.matched_on(1);
        endcase
      end
    end
    $display("CASE 3 %s: events recorded on cycle 1 were matched on cycle 1 of replay",
             cycle_one && on_time && all_errors() == errors_before ? "PASS" : "FAIL");
    arm_after_end_case();
    cpu_start_behind_case();
  endtask

  // Markers that no record holds between START_HI and its closing marker: a PAD, unused kinds and a second
  // pair of START words, each with a delta and a payload of its own. The region grows by a burst where the
  // PAD words after the closing marker do not make room for them.
  task automatic plant_markers(input int d);
    logic [63:0] words [$];
    logic [39:0] base;
    int close;
    base = {region_base[d], 8'h00};
    close = prefix_words[d];
    for (int j = 0; j <= close; j++) begin
      if (j == 2) begin
        words.push_back(secded_encode(marker_word(KIND_PAD, d, 16'd2, '0)));
      end
      if (j == close / 3) begin
        words.push_back(secded_encode(marker_word(9, (d + 1) % 3, 16'd5, 30'($urandom()))));
      end
      if (j == 2 * close / 3) begin
        words.push_back(secded_encode(marker_word(KIND_START_LO, d, 16'd0, 30'($urandom()))));
        words.push_back(secded_encode(marker_word(KIND_START_HI, d, 16'd1, 30'($urandom()))));
      end
      if (j == close) begin
        words.push_back(secded_encode(marker_word(15, d, 16'd7, 30'($urandom()))));
      end
      words.push_back(axi.word_at(base + 40'(8 * j)));
    end
    while (words.size() % 32 != 0) begin
      words.push_back(secded_encode(marker_word(KIND_PAD, d, 16'd0, '0)));
    end
    for (int j = 0; j < words.size(); j += 2) begin
      axi.dram[base[39:4] + 36'(j / 2)] = {words[j + 1], words[j]};
    end
    recorded_len[d] = words.size() / 32;
  endtask

  task automatic test_ecc();
    logic [31:0] status;
    logic [39:0] base;
    logic [127:0] noc_beats [$];
    int noc_len;
    int bad_word;
    record_quiet_tail(32'hECC0, 150, 170, 2000.0, '{0, 1, 2}, 2.6);
    check_all_records("ecc record");

    // ECC_CORR AGAIN AFTER A CLEAR
    for (int d = 0; d < 3; d++) begin
      corrected_again(d);
    end

    // FOREIGN MARKERS
    // Replay drops them and must match the record exactly. The noc region is put back afterwards, because
    // the double-bit error below is placed by its recorded word number.
    base = {region_base[1], 8'h00};
    noc_len = recorded_len[1];
    for (int j = 0; j < 16 * noc_len; j++) begin
      noc_beats.push_back(axi.dram[base[39:4] + 36'(j)]);
    end
    for (int d = 0; d < 3; d++) begin
      plant_markers(d);
    end

    // SINGLE-BIT ERRORS AT EVERY POSITION OF A WORD IN EACH DOMAIN, TAGS AND START WORDS INCLUDED
    for (int d = 0; d < 3; d++) begin
      for (int j = 0; j < 64; j++) begin
        axi.poke_bit({region_base[d], 8'h00} + 40'(8 * j), (j * 5 + d * 11) % 64);
      end
    end
    replay_run('{0, 1, 2}, 2.0, 20000.0, status);
    check_replay_all(1, status, CAUSE_STOP);
    if (status[29:16] != 14'h0004) begin
      fail($sformatf("STATUS %h after single-bit errors and foreign markers: expected ECC_CORR alone", status));
    end

    // NOC REGION AS RECORDED
    for (int j = 0; j < noc_beats.size(); j++) begin
      axi.dram[base[39:4] + 36'(j)] = noc_beats[j];
    end
    recorded_len[1] = noc_len;
    for (int j = 0; j < 64; j++) begin
      axi.poke_bit(base + 40'(8 * j), (j * 5 + 11) % 64);
    end

    // DOUBLE-BIT ERROR IN A NOC WORD
    // Replay ends when the damaged word becomes the next word, so the cycle after the word before it is the
    // first one not forced. That word is an event word here.
    fetch(1, 0);
    bad_word = prefix_words[1] / 3;
    while (bad_word < prefix_words[1] - 1 && ref_type[bad_word - 1] != 1) begin
      bad_word++;
    end
    base = {region_base[1], 8'h00};
    axi.poke_bit(base + 40'(8 * bad_word), 10);
    axi.poke_bit(base + 40'(8 * bad_word), 33);
    close_cycle[1] = ref_cycle[bad_word - 1] + 1;
    replay_run('{0, 1, 2}, 2.0, 20000.0, status);
    check_replay_all(0, status, CAUSE_DOUBLE);
    if (!status[19]) begin
      fail($sformatf("STATUS %h: ECC_DOUBLE not set after a double-bit error in noc word %0d", status, bad_word));
    end

    // A scheduler takes no word after its first damaged one, so ECC_DOUBLE occurs once a domain and run, and a
    // clear at the end of the run must leave it clear.
    reg_write(REG_STATUS, 32'h0008_0000);
    #100.0;
    reg_read(REG_STATUS, status);
    if (status[19]) begin
      fail($sformatf("E2 ECC_DOUBLE noc, read after its clear at the end of replay: STATUS %h, bit 19 reads 1, %s",
                     status, "expected 0"));
    end
  endtask

  // One replay with a corrected word in the fill before the starts and another two thirds into the record,
  // which the scheduler takes long after the starts. The first sets ECC_CORR, which is cleared before the
  // starts, and the second must set it again.
  task automatic corrected_again(input int d);
    logic [31:0] status;
    logic [39:0] base;
    int late_word;
    string name;

    name = $sformatf("E2 ECC_CORR %s", domain_name(d));
    base = {region_base[d], 8'h00};
    late_word = 2 * prefix_words[d] / 3;
    axi.poke_bit(base + 40'(8 * 3), 20);
    axi.poke_bit(base + 40'(8 * late_word), 41);
    reset_all();
    write_config(1);
    axi.clear_counts();
    prepare_replay();
    begin_run(MODE_REPLAY);
    arm(CTRL_REP_ARM);
    #500.0;
    reg_read(REG_STATUS, status);
    if (!status[18]) begin
      fail($sformatf("%s, corrected word 3 in the fill: STATUS %h, bit 18 reads 0, expected 1", name, status));
    end
    reg_write(REG_STATUS, 32'h0004_0000);
    reg_read(REG_STATUS, status);
    if (status[18]) begin
      fail($sformatf("%s, read after its clear: STATUS %h, bit 18 reads 1, expected 0", name, status));
    end

    launch_in_order(0, 1, 2, 2.0);
    wait_replay_end(20000.0, status);
    wait_disarmed(2000.0, name);
    check_replay_all(1, status, CAUSE_STOP);
    if (!status[18]) begin
      fail($sformatf("%s, corrected word %0d after the clear: STATUS %h at the end of replay, bit 18 reads 0, %s",
                     name, late_word, status, "expected 1"));
    end
    axi.poke_bit(base + 40'(8 * 3), 20);
    axi.poke_bit(base + 40'(8 * late_word), 41);
  endtask

  // The last burst that a domain spilled after an error response holds its ERROR marker, then PAD.
  task automatic check_error_burst(input int d, input logic [29:0] error_bits);
    logic [39:0] base;
    logic [56:0] data;
    int marker;
    if (axi.write_count[d] <= recorded_len[d] + 1) begin
      fail($sformatf("domain %0d spilled %0d bursts after an error on its burst %0d, so its ERROR marker was lost",
                     d, axi.write_count[d], recorded_len[d]));
      return;
    end
    base = {region_base[d], 8'h00} + (40'(axi.write_count[d] - 1) << 8);
    marker = -1;
    for (int j = 0; j < 32; j++) begin
      data = axi.word_at(base + 40'(8 * j))[56:0];
      if (marker < 0 && data[1:0] == 2'(TAG_MARKER) && int'(data[21:18]) == KIND_ERROR) begin
        marker = j;
        if (data[53:24] != error_bits || int'(data[23:22]) != d) begin
          fail($sformatf("domain %0d: ERROR marker %s, expected payload %h", d, word_text(data), error_bits));
        end
      end else if (marker >= 0 && (data[1:0] != 2'(TAG_MARKER) || int'(data[21:18]) != KIND_PAD)) begin
        fail($sformatf("domain %0d: word %0d after the ERROR marker is %s, expected PAD", d, j, word_text(data)));
        break;
      end
    end
    if (marker < 0) begin
      fail($sformatf("domain %0d: no ERROR marker in its last burst after an error response", d));
    end
  endtask

  task automatic test_axi_errors();
    logic [31:0] status;
    realtime arrival;
    int errors_before;

    // ERROR RESPONSES ON B FOR A BURST OF EACH DOMAIN
    start_soc();
    axi.b_error_burst = '{5, 3, 4};
    set_all_traffic(32'hE44, 220, 240, 1.0e9);
    begin_run(MODE_RECORD);
    arm(CTRL_REC_ARM);
    launch_in_order(0, 1, 2, 1.5);
    #3000.0;
    request_stop();
    wait_disarmed(5000.0, "record with B errors");
    read_recorded_len();
    reg_read(REG_STATUS, status);
    if (!status[16]) begin
      fail($sformatf("STATUS %h: AXI_ERR not set after an error on B", status));
    end
    for (int d = 0; d < 3; d++) begin
      if (recorded_len[d] != axi.b_error_burst[d]) begin
        fail($sformatf("RECORDED_LEN of domain %0d is %0d after an error on its burst %0d", d, recorded_len[d],
                       axi.b_error_burst[d]));
        recorded_len[d] = axi.b_error_burst[d];
      end
      check_record(d, KIND_ERROR, 1, 30'h2);
      check_error_burst(d, 30'h2);
    end
    axi.b_error_burst = '{-1, -1, -1};

    // The records lost their closing markers, so replay ends at the end of the data of one of them.
    errors_before = all_errors();
    replay_run('{0, 1, 2}, 1.0, 20000.0, status);
    check_replay_all(0, status, CAUSE_END_OF_DATA);

    // FULL REGION
    start_soc();
    region_len[2] = 3;
    write_config(0);
    set_all_traffic(32'hF011, 200, 220, 1.0e9);
    begin_run(MODE_RECORD);
    arm(CTRL_REC_ARM);
    launch_in_order(0, 1, 2, 1.5);
    #2500.0;
    request_stop();
    wait_disarmed(5000.0, "record into a full region");
    read_recorded_len();
    reg_read(REG_STATUS, status);
    if (!status[17]) begin
      fail($sformatf("STATUS %h: REGION_FULL not set", status));
    end
    if (recorded_len[2] != 3) begin
      fail($sformatf("RECORDED_LEN of the full mem region is %0d, expected 3", recorded_len[2]));
    end
    check_record(0, KIND_STOP, 0, '0);
    check_record(1, KIND_STOP, 0, '0);
    check_record(2, KIND_ERROR, 0, 30'h1);
    replay_run('{0, 1, 2}, 1.0, 20000.0, status);
    check_replay_all(0, status, CAUSE_ERROR);
    if (int'(status[8:7]) != 2) begin
      fail($sformatf("STATUS %h: replay of a full region did not end at the mem record", status));
    end
    region_len[2] = 4096;
    $display("CASE 5 %s: a record ending early at its region or by an error ends replay in all domains",
             all_errors() == errors_before ? "PASS" : "FAIL");

    // ERROR RESPONSE ON R FOR A CPU BURST READ AFTER THE START
    record_quiet_tail(32'hE45, 150, 170, 1500.0, '{0, 1, 2}, 1.0);
    check_all_records("record before an error on R");
    axi.r_error_id = 0;
    axi.r_error_burst = 16;
    axi.r_error_time = -1.0;
    replay_run('{0, 1, 2}, 1.0, 20000.0, status);
    if (!status[16]) begin
      fail($sformatf("STATUS %h: AXI_ERR not set after an error on R", status));
    end
    check_replay_status(status, 0, CAUSE_READ_ERROR);
    if (axi.r_error_time < 0.0) begin
      fail("replay with an error on R: the error beat was never taken");
    end else begin
      // The error is known in mclk once its beat has passed the R register slice.
      arrival = axi.r_error_time + 3.0 * mclk_period;
      for (int d = 0; d < 3; d++) begin
        check_replay_end_after(d, axi.r_error_time, arrival);
      end
    end
    axi.r_error_id = -1;
  endtask

  // RECORD UNDER A TAP WALK
  // The taps walk by themselves and every queue end stands still. DRAM answers at once. With gaps set,
  // wready is held low for 200 to 600 cycles each time mem has been stalled for 20 cycles in a row.
  task automatic walk_record(input string name, input int sizes [3], input int probability [3], input bit turns,
                             input bit gaps, input real length_ns);
    logic [31:0] status;
    bit walking;
    int stalled_run;
    int gap_count;

    start_soc();
    seg_size = sizes;
    write_config(0);
    axi.ready_probability = 256;
    axi.response_delay = 0;
    set_all_traffic(32'h3A1C, 0, 0, 0.0);
    cpu.walk_prob = probability[0];
    noc.walk_prob = probability[1];
    mem.walk_prob = probability[2];
    mem.walk_turns = turns;
    begin_run(MODE_RECORD);
    arm(CTRL_REC_ARM);
    launch_in_order(0, 1, 2, 1.3);

    walking = 1;
    gap_count = 0;
    fork
      begin
        #(length_ns);
        walking = 0;
      end
      begin
        stalled_run = 0;
        while (walking) begin
          @(posedge mclk);
          stalled_run = mem_stall ? stalled_run + 1 : 0;
          if (gaps && stalled_run == 20 && axi.wready_hold == 0) begin
            axi.wready_hold = 200 + $urandom_range(400, 0);
            gap_count++;
          end
        end
      end
    join

    request_stop();
    wait_disarmed(10000.0, name);
    read_recorded_len();
    check_all_records(name);
    reg_read(REG_STATUS, status);
    if (status[25:23] != '0) begin
      fail($sformatf("%s: STATUS %h, OVERFLOW set for domains %b with DROP clear", name, status, status[25:23]));
    end else if (status[29:16] != '0) begin
      fail($sformatf("%s: STATUS %h, expected no sticky bit", name, status));
    end
    $display("%s: %0d, %0d and %0d pre-advance words, %0d DRAM gaps", name, recorded_pre[0], recorded_pre[1],
             recorded_pre[2], gap_count);
    if (recorded_pre[0] + recorded_pre[1] + recorded_pre[2] == 0 || (gaps && gap_count == 0)) begin
      fail($sformatf("%s: no pre-advance word or no DRAM gap, the case was not reached", name));
    end

    cpu.walk_prob = 0;
    noc.walk_prob = 0;
    mem.walk_prob = 0;
    mem.walk_turns = 0;
    axi.ready_probability = 224;
    axi.response_delay = 12;
    seg_size = '{12, 10, 10};
    restart_models();
  endtask

  // REGIONS WRITTEN BY OTHER SOFTWARE
  // Every lane starts at 17 and the queues stand still at 0, so each live pointer is 15 ahead of START and
  // no word waits for a tap. The first word after START_HI is an event word of cycle 0.
  localparam int CRAFT_STOP = 60;

  task automatic craft_region(input int d);
    int cycles [10] = '{0, 4, 5, 6, 9, 10, 13, 20, 21, 30};
    int lanes;
    int pointer [12];
    int previous;
    int next;
    int step;
    logic [63:0] words [$];
    logic [56:0] data;
    logic [29:0] payload;
    logic [59:0] seen [$];
    logic [59:0] value;
    bit events [int];
    logic [39:0] base;

    lanes = d == 2 ? 8 : 12;
    for (int i = 0; i < 12; i++) begin
      pointer[i] = i < lanes ? 17 : 0;
    end

    // START WORDS
    payload = '0;
    for (int i = 0; i < 6; i++) begin
      payload[5*i +: 5] = 5'(pointer[i]);
    end
    words.push_back(secded_encode(marker_word(KIND_START_LO, d, 16'd0, payload)));
    payload = '0;
    for (int i = 6; i < 12; i++) begin
      payload[5*(i-6) +: 5] = 5'(pointer[i]);
    end
    words.push_back(secded_encode(marker_word(KIND_START_HI, d, 16'd0, payload)));

    // EVENT WORDS AND THE POINTERS SEEN ON EACH DOMAIN CYCLE
    previous = 0;
    next = 0;
    for (int n = 0; n <= CRAFT_STOP; n++) begin
      if (next < 10 && cycles[next] == n) begin
        data = '0;
        data[1:0] = 2'(d);
        data[17:2] = 16'(n - previous);
        for (int i = 0; i < lanes; i++) begin
          step = (next + i) % 3 == 0 ? 0 : 1;
          data[18 + 3*i +: 3] = 3'(step);
          pointer[i] = (pointer[i] + step) & 31;
        end
        words.push_back(secded_encode(data));
        events[n] = 1;
        previous = n;
        next++;
      end
      value = '0;
      for (int i = 0; i < lanes; i++) begin
        value[5*i +: 5] = bin2gray(5'(pointer[i]));
      end
      seen.push_back(value);
    end

    words.push_back(secded_encode(marker_word(KIND_STOP, d, 16'(CRAFT_STOP - previous), '0)));
    while (words.size() % 32 != 0) begin
      words.push_back(secded_encode(marker_word(KIND_PAD, d, 16'd0, '0)));
    end
    base = {region_base[d], 8'h00};
    for (int j = 0; j < words.size(); j += 2) begin
      axi.dram[base[39:4] + 36'(j / 2)] = {words[j + 1], words[j]};
    end
    recorded_len[d] = words.size() / 32;
    close_cycle[d] = CRAFT_STOP;
    case (d)
      0: begin
        cpu.record_seen = seen;
        cpu.event_at = events;
      end
      1: begin
        noc.record_seen = seen;
        noc.event_at = events;
      end
      default: begin
        mem.record_seen = seen;
        mem.event_at = events;
      end
    endcase
  endtask

  function automatic bit east_low();
    return cpu_force_en == '0 && !cpu_match && !cpu_stall && noc_force_en == '0 && !noc_match && !noc_stall &&
           mem_force_en == '0 && !mem_match && !mem_stall;
  endfunction

  // Polls STATUS until REPLAY_END, then watches the east outputs stay low.
  task automatic replay_end_within(input real timeout_ns, input string name, output logic [31:0] status);
    realtime limit;
    limit = $realtime + timeout_ns;
    do begin
      reg_read(REG_STATUS, status);
    end while (!status[6] && $realtime < limit);
    if (!status[6]) begin
      fail($sformatf("%s: no REPLAY_END %0.0f ns after the starts, STATUS %h, CTRL armed, stall %b%b%b", name,
                     timeout_ns, status, cpu_stall, noc_stall, mem_stall));
      return;
    end
    #50.0;
    repeat (20) begin
      #10.0;
      if (!east_low()) begin
        fail($sformatf("%s: east outputs still high after the end: stall %b%b%b, force_en %h %h %h", name, cpu_stall,
                       noc_stall, mem_stall, cpu_force_en, noc_force_en, mem_force_en));
        break;
      end
    end
    wait_disarmed(2000.0, name);
  endtask

  // EVENT WORD ON CYCLE 0
  task automatic cycle_zero_case();
    logic [31:0] status;
    int matched [3];
    string name;
    name = "replay of an event word on cycle 0";
    reset_all();
    set_all_traffic(32'hC0, 0, 0, 0.0);
    for (int d = 0; d < 3; d++) begin
      craft_region(d);
    end
    write_config(1);
    prepare_replay();
    begin_run(MODE_REPLAY);
    arm(CTRL_REP_ARM);
    #500.0;
    launch_in_order(0, 1, 2, 1.0);
    replay_end_within(2000.0, name, status);
    check_replay_status(status, 0, CAUSE_STOP);
    matched = '{cpu.matched, noc.matched, mem.matched};
    for (int d = 0; d < 3; d++) begin
      if (matched[d] != 10) begin
        fail($sformatf("%s: domain %0d matched %0d of its 10 event words on their cycles", name, d, matched[d]));
      end
    end
    check_replay_counters();
  endtask

  // EMPTY REGIONS
  // A domain left at RECORDED_LEN 0, as a record leaves a domain that never started, has only the end of data
  // to replay. The empty domains start first, and the others hold the crafted regions.
  task automatic empty_region_case(input bit [2:0] empty, input string name);
    logic [31:0] status;
    int order [3];
    int count;
    reset_all();
    set_all_traffic(32'hE0, 0, 0, 0.0);
    count = 0;
    for (int d = 0; d < 3; d++) begin
      if (empty[d]) begin
        recorded_len[d] = 0;
        close_cycle[d] = 0;
        order[count] = d;
        count++;
      end
    end
    for (int d = 0; d < 3; d++) begin
      if (!empty[d]) begin
        craft_region(d);
        order[count] = d;
        count++;
      end
    end
    write_config(1);
    prepare_replay();
    begin_run(MODE_REPLAY);
    arm(CTRL_REP_ARM);
    #500.0;
    launch_in_order(order[0], order[1], order[2], 1.0);
    replay_end_within(2000.0, name, status);
    if (!status[6] || int'(status[11:9]) != CAUSE_END_OF_DATA || int'(status[8:7]) > 2 || !empty[status[8:7]] ||
        status[2:0] != '0) begin
      fail($sformatf("%s: STATUS %h, expected REPLAY_END at the end of data of an empty domain (%b), none running",
                     name, status, empty));
    end
  endtask

  // ONE-BURST REGION
  // The noc region is full at the arm, so its one burst holds START_LO, START_HI and ERROR. The noc starts
  // first in record and in replay, so its START pointers are the queue bases and replay ends on its cycle 0.
  task automatic one_burst_case();
    logic [31:0] status;
    start_soc();
    region_len[1] = 1;
    write_config(0);
    set_all_traffic(32'h0B1, 140, 170, 1.0e9);
    begin_run(MODE_RECORD);
    arm(CTRL_REC_ARM);
    launch_in_order(1, 0, 2, 2.0);
    #1200.0;
    request_stop();
    wait_disarmed(5000.0, "one-burst record");
    read_recorded_len();
    reg_read(REG_STATUS, status);
    if (recorded_len[1] != 1 || !status[17]) begin
      fail($sformatf("one-burst record: RECORDED_LEN %0d, STATUS %h, expected 1 and REGION_FULL", recorded_len[1],
                     status));
      recorded_len[1] = 1;
    end
    check_record(0, KIND_STOP, 0, '0);
    check_record(1, KIND_ERROR, 0, 30'h1);
    check_record(2, KIND_STOP, 0, '0);
    region_len[1] = 4096;

    reset_all();
    write_config(1);
    prepare_replay();
    begin_run(MODE_REPLAY);
    arm(CTRL_REP_ARM);
    #500.0;
    launch_in_order(1, 0, 2, 2.0);
    replay_end_within(2000.0, "replay of the one-burst region", status);
    check_replay_status(status, 1, CAUSE_ERROR);
  endtask

  // RECORD AT THE NOC WATERMARK
  // DRAM takes W beats in 4 of every 12 cycles, a little below the rate at which the walking noc lanes fill the
  // noc record FIFO. The FIFO then sits at the watermark, and a stall often sees room in its first cycles while
  // the last event words are still on their way in.
  task automatic watermark_walk_record();
    string name;
    int most;
    name = "walk record at the noc watermark";
    axi.gap_period = 12;
    axi.gap_length = 8;
    walk_record(name, '{2, 2, 28}, '{0, 192, 0}, 0, 0, 2000.0);
    axi.gap_period = 0;
    axi.gap_length = 300;
    for (int d = 0; d < 3; d++) begin
      most = most_stall_words(d);
      if (most > 5) begin
        fail($sformatf("%s: domain %0d wrote %0d pre-advance words in one stall, at most 5 are allowed", name, d,
                       most));
      end
    end
    $display("%s: at most %0d pre-advance words in one noc stall", name, most_stall_words(1));
  endtask

  // Pre-advance words of one stall, counted in the record in DRAM. The first word of a stall has a delta of 1
  // or more, and the other words of the same stall have delta 0.
  function automatic int most_stall_words(input int d);
    logic [39:0] base;
    logic [56:0] data;
    int run;
    int most;
    base = {region_base[d], 8'h00};
    run = 0;
    most = 0;
    for (int j = 0; j < 32 * recorded_len[d]; j++) begin
      void'(secded_decode(axi.word_at(base + 40'(8 * j)), data));
      if (data[1:0] == 2'(d) && word_pre(data)) begin
        run = (run == 0 || word_delta(data) != 0) ? 1 : run + 1;
        if (run > most) begin
          most = run;
        end
      end else begin
        run = 0;
      end
    end
    return most;
  endfunction

  // VECTORS FROM THE REFERENCE MODEL
  task automatic test_vectors();
    logic [127:0] index [0:15];
    int cases;
    int domain;
    int word_lines;
    int record_lines;
    int replay_lines;
    logic [63:0] words [$];
    logic [31:0] status;

    for (int i = 0; i < 16; i++) begin
      index[i] = '0;
    end
    $readmemh("tests/cases/vectors.hex", index);
    cases = 0;
    while (cases < 16 && index[cases][31:0] != 0) begin
      cases++;
    end
    if (cases == 0) begin
      fail("vectors: tests/cases/vectors.hex holds no case");
      return;
    end
    // The outputs must fall within eight cycles of the end's arrival in mclk, which comes after the first
    // ended line (the marker at the pins) by three mclk cycles less two cycles of the domain.
    cpu_vector.end_cycles = 7 + int'($ceil((3.0 * mclk_period - 2.0 * period[0]) / period[0]));
    noc_vector.end_cycles = 7 + int'($ceil((3.0 * mclk_period - 2.0 * period[1]) / period[1]));
    mem_vector.end_cycles = 7 + int'($ceil((3.0 * mclk_period - 2.0 * period[2]) / period[2]));
    for (int c = 0; c < cases; c++) begin
      domain = int'(index[c][97:96]);
      word_lines = int'(index[c][31:0]);
      record_lines = int'(index[c][63:32]);
      replay_lines = int'(index[c][95:64]);
      $display("vector case %0d: domain %0d, %0d words, %0d record lines, %0d replay lines", c, domain, word_lines,
               record_lines, replay_lines);
      case (domain)
        0: cpu_vector.load(c, word_lines, record_lines, replay_lines);
        1: noc_vector.load(c, word_lines, record_lines, replay_lines);
        default: mem_vector.load(c, word_lines, record_lines, replay_lines);
      endcase
      vector_case(c, domain, !index[c][98]);
    end
  endtask

  task automatic vector_case(input int number, input int domain, input bit compare_record);
    logic [63:0] expected [$];
    logic [63:0] word;
    logic [56:0] data;
    logic [39:0] base;
    logic [31:0] status;
    int stop_word;
    int total;
    int status_code;
    string name;

    name = $sformatf("vector case %0d", number);
    case (domain)
      0: expected = cpu_vector.words;
      1: expected = noc_vector.words;
      default: expected = mem_vector.words;
    endcase
    for (int d = 0; d < 3; d++) begin
      vector_mode[d] = (d == domain);
    end

    // RECORD
    start_soc();
    begin_run(MODE_IDLE);
    case (domain)
      0: begin
        cpu_vector.stall_free = compare_record;
        cpu_vector.begin_record();
      end
      1: begin
        noc_vector.stall_free = compare_record;
        noc_vector.begin_record();
      end
      default: begin
        mem_vector.stall_free = compare_record;
        mem_vector.begin_record();
      end
    endcase
    arm(CTRL_REC_ARM);
    case (domain)
      0: cpu_vector.launch = 1;
      1: noc_vector.launch = 1;
      default: mem_vector.launch = 1;
    endcase
    wait_vector_stop(domain);
    request_stop();
    wait_disarmed(5000.0, name);
    read_recorded_len();
    if (compare_record) begin
      base = {region_base[domain], 8'h00};
      total = 32 * recorded_len[domain];
      if (total != expected.size()) begin
        fail($sformatf("%s: %0d words recorded, expected %0d", name, total, expected.size()));
      end
      stop_word = -1;
      for (int j = 0; j < expected.size(); j++) begin
        if (expected[j][1:0] == 2'(TAG_MARKER) && int'(expected[j][21:18]) == KIND_STOP) begin
          stop_word = j;
        end
      end
      for (int j = 0; j < total && j < expected.size(); j++) begin
        word = axi.word_at(base + 40'(8 * j));
        if (j == stop_word) begin
          // STOP lands on the domain cycle that sees the request; its delta is left out.
          status_code = secded_decode(word, data);
          if (status_code != 0 || word != secded_encode(data) || data[1:0] != 2'(TAG_MARKER) ||
              int'(data[21:18]) != KIND_STOP || int'(data[23:22]) != domain) begin
            fail($sformatf("%s: word %0d is %h (%s), expected a well-formed STOP", name, j, word,
                           word_text(word[56:0])));
            break;
          end
        end else if (word != expected[j]) begin
          fail($sformatf("%s: word %0d is %h (%s), expected %h (%s)", name, j, word, word_text(word[56:0]),
                         expected[j], word_text(expected[j][56:0])));
          break;
        end
      end
    end else begin
      $display("%s: record stalls in the vectors are the model's assumption, record words not compared", name);
    end

    // REPLAY FROM THE EXPECTED WORDS
    reset_all();
    base = {region_base[domain], 8'h00};
    for (int j = 0; j < expected.size(); j += 2) begin
      axi.dram[base[39:4] + 36'(j / 2)] = {expected[j + 1], expected[j]};
    end
    for (int d = 0; d < 3; d++) begin
      recorded_len[d] = d == domain ? expected.size() / 32 : 0;
    end
    write_config(1);
    case (domain)
      0: cpu_vector.begin_replay();
      1: noc_vector.begin_replay();
      default: mem_vector.begin_replay();
    endcase
    arm(CTRL_REP_ARM);
    #5000.0;
    case (domain)
      0: cpu_vector.launch = 1;
      1: noc_vector.launch = 1;
      default: mem_vector.launch = 1;
    endcase
    wait_vector_done(domain);
    reg_read(REG_STATUS, status);
    if (!status[6] || int'(status[8:7]) != domain || int'(status[11:9]) != CAUSE_STOP) begin
      fail($sformatf("%s: STATUS %h after replay, expected the end at the STOP of domain %0d", name, status, domain));
    end
    for (int d = 0; d < 3; d++) begin
      vector_mode[d] = 0;
    end
  endtask

  task automatic wait_vector_stop(input int domain);
    realtime limit;
    bit done;
    limit = $realtime + 200000.0;
    do begin
      #50.0;
      case (domain)
        0: done = cpu_vector.at_last_line;
        1: done = noc_vector.at_last_line;
        default: done = mem_vector.at_last_line;
      endcase
    end while (!done && $realtime < limit);
    if (!done) begin
      fail("vector record did not reach its last line");
    end
  endtask

  task automatic wait_vector_done(input int domain);
    realtime limit;
    bit done;
    limit = $realtime + 200000.0;
    do begin
      #50.0;
      case (domain)
        0: done = cpu_vector.replay_done;
        1: done = noc_vector.replay_done;
        default: done = mem_vector.replay_done;
      endcase
    end while (!done && $realtime < limit);
    if (!done) begin
      fail("vector replay did not reach its last line");
    end
  endtask

  // MAIN
  initial begin
    default_config();
    for (int q = 0; q < 16; q++) begin
      set_queue_base(q, 0);
    end
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, mclk period %0.4f ns", test_name, mclk_period);
    case (test_name)
      "record": test_record();
      "replay": test_replay();
      "workload": test_workload();
      "overload": test_overload();
      "drop": test_drop();
      "stalls": test_stalls();
      "resets_record": test_resets_record();
      "resets_replay": test_resets_replay();
      "start": test_start();
      "ecc": test_ecc();
      "axi_errors": test_axi_errors();
      "vectors": test_vectors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
