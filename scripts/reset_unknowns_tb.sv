// Four-state check that a netlist's outputs are known once each reset is applied.
`timescale 1ps/1ps
module masan_reset_unknowns_tb;

  // CLOCKS
  logic mclk = 1'b0;
  logic cclk = 1'b0;
  logic nclk = 1'b0;
  logic rclk = 1'b0;

  always #500 mclk = ~mclk;
  always #417 cclk = ~cclk;
  always #625 nclk = ~nclk;
  always #5000 rclk = ~rclk;

  // PORTS
  logic         mrst_n = 1'b0;
  logic         crst_n = 1'b0;
  logic         nrst_n = 1'b0;
  logic         rrst_n = 1'b0;
  logic [59:0]  cpu_tap_ptr = '0;
  logic [59:0]  noc_tap_ptr = '0;
  logic [39:0]  mem_tap_ptr = '0;
  logic         cpu_start = 1'b0;
  logic         noc_start = 1'b0;
  logic         mem_start = 1'b0;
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
  logic         axi_awready = 1'b1;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 1'b1;
  logic [3:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [3:0]   axi_rid = '0;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  masan_rpe dut (.*);

  // OUTPUT CHECK
  // Control outputs must always be known. A payload must be known while
  // its valid, enable or acknowledge is high, and may be unknown otherwise,
  // since the AXI4 slices load their payload without a reset. scan_out
  // carries a chain's last flop and means nothing outside shift.
  int failures = 0;
  int step_failures;

  task automatic expect_known(input string step, input string name, input logic [159:0] value, input int width,
                              input logic qualifier);
    int unknown;
    if (qualifier !== 1'b1) begin
      return;
    end
    unknown = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown++;
      end
    end
    if (unknown > 0) begin
      $display("FAIL %s: %s has %0d unknown of %0d bits", step, name, unknown, width);
      step_failures++;
    end
  endtask

  task automatic expect_lanes(input string step, input string name, input logic [59:0] pointers,
                              input logic [11:0] enables, input int lanes);
    for (int lane = 0; lane < lanes; lane++) begin
      expect_known(step, $sformatf("%s lane %0d", name, lane), 160'(pointers[5 * lane +: 5]), 5, enables[lane]);
    end
  endtask

  task automatic check_outputs(input string step);
    step_failures = 0;
    expect_known(step, "cpu_stall", cpu_stall, 1, 1'b1);
    expect_known(step, "cpu_match", cpu_match, 1, 1'b1);
    expect_known(step, "cpu_force_en", cpu_force_en, 12, 1'b1);
    expect_known(step, "noc_stall", noc_stall, 1, 1'b1);
    expect_known(step, "noc_match", noc_match, 1, 1'b1);
    expect_known(step, "noc_force_en", noc_force_en, 12, 1'b1);
    expect_known(step, "mem_stall", mem_stall, 1, 1'b1);
    expect_known(step, "mem_match", mem_match, 1, 1'b1);
    expect_known(step, "mem_force_en", mem_force_en, 8, 1'b1);
    expect_known(step, "axi_awvalid", axi_awvalid, 1, 1'b1);
    expect_known(step, "axi_wvalid", axi_wvalid, 1, 1'b1);
    expect_known(step, "axi_arvalid", axi_arvalid, 1, 1'b1);
    expect_known(step, "axi_bready", axi_bready, 1, 1'b1);
    expect_known(step, "axi_rready", axi_rready, 1, 1'b1);
    expect_known(step, "reg_ack", reg_ack, 1, 1'b1);

    expect_lanes(step, "cpu_force_ptr", cpu_force_ptr, cpu_force_en, 12);
    expect_lanes(step, "noc_force_ptr", noc_force_ptr, noc_force_en, 12);
    expect_lanes(step, "mem_force_ptr", 60'(mem_force_ptr), 12'(mem_force_en), 8);
    expect_known(step, "axi_aw payload", {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}, 57, axi_awvalid);
    expect_known(step, "axi_w payload", {axi_wdata, axi_wstrb, axi_wlast}, 145, axi_wvalid);
    expect_known(step, "axi_ar payload", {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}, 57, axi_arvalid);
    expect_known(step, "reg_rdata", reg_rdata, 32, reg_ack);
    if (step_failures == 0) begin
      $display("PASS %s: every control output known, and every payload while it is valid", step);
    end
    failures += step_failures;
  endtask

  // STATUS READ
  // A read of STATUS through the register port, whose data must be known
  // with the acknowledge.
  task automatic read_status(input string step);
    @(negedge rclk);
    reg_we = 1'b0;
    reg_addr = 10'h002;
    reg_req = 1'b1;
    for (int cycle = 0; cycle < 50 && reg_ack !== 1'b1; cycle++) begin
      @(negedge rclk);
    end
    if (reg_ack !== 1'b1) begin
      $display("FAIL %s: no acknowledge in 50 rclk cycles", step);
      failures++;
    end else begin
      $display("%s: STATUS = 0x%h", step, reg_rdata);
      check_outputs(step);
    end
    reg_req = 1'b0;
    for (int cycle = 0; cycle < 50 && reg_ack !== 1'b0; cycle++) begin
      @(negedge rclk);
    end
  endtask

  // RESET SEQUENCE
  // Every flop starts unknown. All four resets are applied together for ten
  // rclk cycles, which covers the eight cycles of the slowest clock that the
  // interface asks for. Each reset is then applied alone while the others
  // run. No reset edge falls on a rising clock edge, so that the zero-delay
  // netlist has no race at the synchronizers.
  localparam int HOLD = 100_000;
  localparam int SETTLE = 200_000;

  initial begin
    #(HOLD + 123);
    check_outputs("all resets asserted");
    mrst_n = 1'b1;
    crst_n = 1'b1;
    nrst_n = 1'b1;
    rrst_n = 1'b1;
    #SETTLE;
    check_outputs("all resets released");
    read_status("STATUS read after reset");

    mrst_n = 1'b0;
    #HOLD;
    check_outputs("mrst_n asserted");
    mrst_n = 1'b1;
    #SETTLE;
    check_outputs("mrst_n released");

    crst_n = 1'b0;
    #HOLD;
    check_outputs("crst_n asserted");
    crst_n = 1'b1;
    #SETTLE;
    check_outputs("crst_n released");

    nrst_n = 1'b0;
    #HOLD;
    check_outputs("nrst_n asserted");
    nrst_n = 1'b1;
    #SETTLE;
    check_outputs("nrst_n released");

    rrst_n = 1'b0;
    #HOLD;
    check_outputs("rrst_n asserted");
    rrst_n = 1'b1;
    #SETTLE;
    check_outputs("rrst_n released");
    read_status("STATUS read after every reset");

    if (failures > 0) begin
      $fatal(1, "reset_unknowns: FAIL, %0d items", failures);
    end
    $display("reset_unknowns: PASS");
    $finish;
  end

endmodule
