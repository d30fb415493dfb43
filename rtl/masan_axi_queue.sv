// Short queue whose head is a register, used as the register slice of an AXI4 channel.
module masan_axi_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2              // entries, the head register included
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,   // registered
  output logic             out_valid,  // registered
  output logic [WIDTH-1:0] out_data,   // registered
  input  logic             out_ready,
  output logic [2:0]       count
);

  localparam int STORE = DEPTH - 1;
  localparam int INDEX = (STORE > 1) ? $clog2(STORE) : 1;

  logic [WIDTH-1:0] store [STORE];
  logic [2:0]       store_count;
  logic             push;
  logic             load_head;
  logic [2:0]       count_next;

  assign push = in_valid && in_ready;
  assign load_head = !out_valid || out_ready;
  assign count = store_count + {2'd0, out_valid};
  assign count_next = count + {2'd0, push} - {2'd0, out_valid && out_ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      store_count <= '0;
      in_ready <= 1'b0;
      for (int i = 0; i < STORE; i++) begin
        store[i] <= '0;
      end
    end else begin
      in_ready <= (count_next < 3'(DEPTH));

      if (load_head && (store_count != 3'd0)) begin
        out_valid <= 1'b1;
        out_data <= store[0];
        for (int i = 0; i < STORE - 1; i++) begin
          store[i] <= store[i+1];
        end
        if (push) begin
          store[INDEX'(store_count - 3'd1)] <= in_data;
        end else begin
          store_count <= store_count - 3'd1;
        end
      end else if (load_head) begin
        out_valid <= push;
        if (push) begin
          out_data <= in_data;
        end
      end else if (push) begin
        store[INDEX'(store_count)] <= in_data;
        store_count <= store_count + 3'd1;
      end
    end
  end

endmodule
