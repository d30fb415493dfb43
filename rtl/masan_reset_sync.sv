// Reset synchronizer: asserts asynchronously, releases on the second clock edge.
module masan_reset_sync (
  input  logic clk,
  input  logic rst_in_n,                 // raw or combined active-low reset
  input  logic test_mode,                // scan takes the raw reset
  output logic rst_out_n
);

  logic stage1_qn;
  logic stage2_qn;

  // The kit flop has only QN: stage 1 is set in reset, stage 2 cleared
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  assign rst_out_n = test_mode ? rst_in_n : ~stage2_qn;

endmodule
