// Clock gate with a scan override.
module masan_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,                  // forces the clock on during shift
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
