// Extended Hamming (64,57) decoder: corrects one bit, flags two.
module masan_secded_dec (
  input  logic [63:0] word,
  output logic [56:0] data,
  output logic        corrected,
  output logic        double_error
);

  function automatic int data_position(input int index);
    int found;
    data_position = 0;
    found = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (found == index) begin
          data_position = position;
        end
        found++;
      end
    end
  endfunction

  function automatic logic [56:0] check_mask(input int check);
    for (int index = 0; index < 57; index++) begin
      check_mask[index] = ((data_position(index) >> check) & 1) != 0;
    end
  endfunction

  logic [5:0] syndrome;
  logic       parity_odd;

  // SYNDROME
  for (genvar check = 0; check < 6; check++) begin : g_syndrome
    localparam logic [56:0] MASK = check_mask(check);
    assign syndrome[check] = word[57 + check] ^ (^(word[56:0] & MASK));
  end

  assign parity_odd = ^word;

  // CORRECTION
  // A zero syndrome with odd parity is the parity bit alone, so the data passes unchanged
  for (genvar index = 0; index < 57; index++) begin : g_correct
    localparam logic [5:0] POSITION = 6'(data_position(index));
    assign data[index] = word[index] ^ (parity_odd & (syndrome == POSITION));
  end

  assign corrected = parity_odd;
  assign double_error = !parity_odd && (syndrome != 6'd0);

endmodule
