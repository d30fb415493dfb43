// Two-flop synchronizer for a level or a Gray-coded bus.
module masan_sync #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b1       // 0 for a chain that needs no reset
) (
  input  logic             clk,
  input  logic             rst_n,        // synchronous, of the receiving domain
  input  logic [WIDTH-1:0] d,            // from another clock domain
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  if (RESET) begin : g_reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        meta <= '0;
        q <= '0;
      end else begin
        meta <= d;
        q <= meta;
      end
    end
  end else begin : g_free
    always_ff @(posedge clk) begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
