// Tap register and reference pointer of one crossing.
module masan_lane (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] tap,                // raw west port, Gray
  input  logic       capture,            // reference takes the pointer (domain cycle)
  input  logic       step,               // reference moves on by the advance (pre-advance word)
  output logic [4:0] live,               // binary, from the tap register
  output logic [4:0] observed,           // live one cycle later, seen by the record logic
  output logic [2:0] advance,            // movement since the reference, at most 7
  output logic       moved,
  output logic       saturated,          // movement was over 7
  output logic       pending_full        // movement is 4 or more
);

  logic [4:0] tap_q;
  logic [4:0] reference;
  logic [4:0] distance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_q <= '0;
      observed <= '0;
    end else begin
      tap_q <= tap;
      observed <= live;
    end
  end

  // GRAY TO BINARY
  for (genvar i = 0; i < 5; i++) begin : g_binary
    assign live[i] = ^tap_q[4:i];
  end

  // MOVEMENT
  assign distance = observed - reference;
  assign moved = distance != 5'd0;
  assign saturated = distance[4:3] != 2'd0;
  assign pending_full = distance[4:2] != 3'd0;
  assign advance = saturated ? 3'd7 : distance[2:0];

  // A pre-advance word carries at most 7 and leaves the rest pending. A domain cycle takes the pointer, so an
  // event word over 7 loses the excess.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference <= '0;
    end else if (capture) begin
      reference <= observed;
    end else if (step && saturated) begin
      reference <= reference + 5'd7;
    end else if (step) begin
      reference <= observed;
    end
  end

endmodule
