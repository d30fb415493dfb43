// Four-phase register port in rclk, with its request and acknowledge crossing to mclk.
module masan_reg_port (
  // RCLK SIDE
  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // MCLK SIDE
  input  logic        mclk,
  input  logic        mrst_n,
  output logic        access,
  output logic        access_we,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // PORT REGISTERS
  // The request fields hold from the rise of reg_req to the rise of
  // reg_ack, so mclk reads them from these registers after the handshake.
  logic        req_q;
  logic        we_q;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge rclk) begin
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // RCLK HANDSHAKE
  logic        cross_req;                // level to mclk
  logic        cross_ack;                // level from mclk
  logic        cross_ack_sync;
  logic [31:0] rdata_hold;

  masan_sync u_ack_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (cross_ack),
    .q     (cross_ack_sync)
  );

  // A new request waits until mclk has dropped its last acknowledge, which
  // also covers an acknowledge left over from before an rrst_n.
  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      cross_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (!cross_req && !reg_ack && req_q && !cross_ack_sync) begin
        cross_req <= 1'b1;
      end else if (cross_req && cross_ack_sync) begin
        cross_req <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= rdata_hold;
      end else if (reg_ack && !req_q) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // MCLK HANDSHAKE
  logic       cross_req_sync;
  logic       pending;
  logic       answer;

  masan_sync u_req_sync (
    .clk   (mclk),
    .rst_n (mrst_n),
    .d     (cross_req),
    .q     (cross_req_sync)
  );

  logic start;

  assign start = cross_req_sync && !cross_ack && !pending;

  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      access <= 1'b0;
      pending <= 1'b0;
      answer <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      access <= start;
      answer <= access;
      if (start) begin
        pending <= 1'b1;
      end
      if (answer) begin
        cross_ack <= 1'b1;
        pending <= 1'b0;
      end else if (cross_ack && !cross_req_sync) begin
        cross_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge mclk) begin
    if (start) begin
      access_we <= we_q;
      access_addr <= addr_q;
      access_wdata <= wdata_q;
    end
    if (answer) begin
      rdata_hold <= access_rdata;
    end
  end

endmodule
