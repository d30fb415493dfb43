// Deterministic-replay engine for 32 clock-domain crossings.
module masan_rpe #(
  parameter int SCHED_DEPTH = 8
) (
  // CLOCKS AND RESETS
  input  logic         mclk,
  input  logic         cclk,
  input  logic         nclk,
  input  logic         rclk,
  input  logic         mrst_n,
  input  logic         crst_n,
  input  logic         nrst_n,
  input  logic         rrst_n,

  // WEST: TAPS AND STARTS
  input  logic [59:0]  cpu_tap_ptr,
  input  logic [59:0]  noc_tap_ptr,
  input  logic [39:0]  mem_tap_ptr,
  input  logic         cpu_start,
  input  logic         noc_start,
  input  logic         mem_start,

  // EAST: FORCE AND STALL
  output logic [59:0]  cpu_force_ptr,
  output logic [11:0]  cpu_force_en,
  output logic         cpu_match,
  output logic         cpu_stall,
  output logic [59:0]  noc_force_ptr,
  output logic [11:0]  noc_force_en,
  output logic         noc_match,
  output logic         noc_stall,
  output logic [39:0]  mem_force_ptr,
  output logic [7:0]   mem_force_en,
  output logic         mem_match,
  output logic         mem_stall,

  // SOUTH: AXI4 MANAGER
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // NORTH: REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // NORTH: TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
