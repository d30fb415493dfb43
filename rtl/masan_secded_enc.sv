// Extended Hamming (64,57) encoder for event and marker words.
module masan_secded_enc (
  input  logic [56:0] data,
  output logic [63:0] word
);

  // Codeword position of a data bit: the positions from 3 up that are not powers of two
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

  logic [5:0] check_bits;

  for (genvar check = 0; check < 6; check++) begin : g_check
    localparam logic [56:0] MASK = check_mask(check);
    assign check_bits[check] = ^(data & MASK);
  end

  assign word[56:0] = data;
  assign word[62:57] = check_bits;
  assign word[63] = ^{data, check_bits};

endmodule
