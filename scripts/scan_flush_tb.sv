// Scan shift through every chain of a gate-level netlist.
`timescale 1ps/1ps
module masan_scan_flush_tb;

  // SHIFT CLOCK
  // Every chain shifts on its own clock port, and all four ports take the
  // same 100 MHz shift clock.
  logic shift_clock = 1'b0;
  always #5000 shift_clock = ~shift_clock;

  // PORTS
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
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
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_rready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  masan_rpe dut (
    .mclk (shift_clock),
    .cclk (shift_clock),
    .nclk (shift_clock),
    .rclk (shift_clock),
    .mrst_n (1'b1),
    .crst_n (1'b1),
    .nrst_n (1'b1),
    .rrst_n (1'b1),
    .cpu_tap_ptr ('0),
    .noc_tap_ptr ('0),
    .mem_tap_ptr ('0),
    .cpu_start (1'b0),
    .noc_start (1'b0),
    .mem_start (1'b0),
    .axi_awready (1'b0),
    .axi_wready (1'b0),
    .axi_bid ('0),
    .axi_bresp ('0),
    .axi_bvalid (1'b0),
    .axi_arready (1'b0),
    .axi_rid ('0),
    .axi_rdata ('0),
    .axi_rresp ('0),
    .axi_rlast (1'b0),
    .axi_rvalid (1'b0),
    .reg_req (1'b0),
    .reg_we (1'b0),
    .reg_addr ('0),
    .reg_wdata ('0),
    .scan_en (1'b1),
    .test_mode (1'b1),
    .*
  );

  // PATTERN
  // Eight zeros, a single one and eight zeros fix the chain length, and
  // 0011 repeated then toggles every flop both ways.
  localparam int PATTERN_LENGTH = 49;

  function automatic logic pattern_bit(input int index);
    if (index < 8 || (index > 8 && index < 17) || index >= PATTERN_LENGTH) begin
      return 1'b0;
    end
    if (index == 8) begin
      return 1'b1;
    end
    return ((index - 17) % 4) >= 2;
  endfunction

  // CHAIN TABLE
  int length [8];
  logic inverted [8];
  int errors [8];
  int longest = 0;
  int failed = 0;

  initial begin
    string path;
    string first;
    string last;
    int file;
    int chain;
    int flops;
    int inversion;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_flush: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_flush: can't read %s", path);
    end
    for (int index = 0; index < 8; index++) begin
      if ($fscanf(file, "%d %d %d %s %s", chain, flops, inversion, first, last) != 5 || chain != index) begin
        $fatal(1, "scan_flush: %s has no line for chain %0d", path, index);
      end
      length[index] = flops;
      inverted[index] = inversion;
      errors[index] = 0;
      longest = flops > longest ? flops : longest;
    end
    $fclose(file);

    // SHIFT
    // The value driven before edge e + 1 leaves scan_out just after edge
    // e + length, inverted once for each flop and inverter on the way.
    for (int cycle = 0; cycle < longest + PATTERN_LENGTH; cycle++) begin
      scan_in = {8{pattern_bit(cycle)}};
      @(posedge shift_clock);
      #1000;
      for (int index = 0; index < 8; index++) begin
        int position;
        logic expected;
        position = cycle + 1 - length[index];
        if (position < 0 || position >= PATTERN_LENGTH) begin
          continue;
        end
        expected = pattern_bit(position) ^ inverted[index];
        if (scan_out[index] !== expected) begin
          if (errors[index] == 0) begin
            $display("FAIL chain %0d: bit %0d of the pattern is %b at scan_out after %0d cycles, %b expected",
                     index, position, scan_out[index], cycle + 1, expected);
          end
          errors[index]++;
        end
      end
    end

    // RESULT
    for (int index = 0; index < 8; index++) begin
      failed += errors[index] > 0;
      if (errors[index] == 0) begin
        string polarity;
        polarity = inverted[index] ? "inverted" : "not inverted";
        $display("PASS chain %0d: %0d bits out after %0d cycles, %s", index, PATTERN_LENGTH, length[index], polarity);
      end else begin
        $display("FAIL chain %0d: %0d of %0d bits wrong", index, errors[index], PATTERN_LENGTH);
      end
    end
    if (failed > 0) begin
      $fatal(1, "scan_flush: FAIL, %0d of 8 chains", failed);
    end
    $display("scan_flush: PASS");
    $finish;
  end

endmodule
