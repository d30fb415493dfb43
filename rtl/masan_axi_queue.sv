// Short queue whose head is a register, used as the register slice of an AXI4 channel.
module masan_axi_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2              // entries, the head register included
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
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

  typedef logic [INDEX-1:0] index_t;

  logic [2:0] store_count;
  index_t     store_head;
  index_t     store_tail;
  logic       push;
  logic       load_head;
  logic       from_store;
  logic       to_store;
  logic [2:0] count_next;

  assign push = in_valid && in_ready;
  assign load_head = !out_valid || out_ready;
  assign from_store = load_head && (store_count != 3'd0);
  assign to_store = push && (from_store || !load_head);
  assign count = store_count + {2'd0, out_valid};
  assign count_next = count + {2'd0, push} - {2'd0, out_valid && out_ready};

  // The store is a ring whose next free entry follows the oldest one, so
  // an entry read out can be written again in the same cycle
  function automatic index_t next_index(input index_t index);
    return (32'(index) == STORE - 1) ? '0 : index + 1'b1;
  endfunction

  always_comb begin
    store_tail = store_head;
    for (int step = 1; step < STORE; step++) begin
      if (32'(store_count) == step) begin
        store_tail = index_t'((32'(store_head) + step) % STORE);
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      store_count <= '0;
      store_head <= '0;
      in_ready <= 1'b0;
    end else begin
      in_ready <= (count_next < 3'(DEPTH));
      if (load_head) begin
        out_valid <= from_store || push;
      end
      if (from_store) begin
        store_head <= next_index(store_head);
      end
      store_count <= store_count + {2'd0, to_store} - {2'd0, from_store};
    end
  end

  // PAYLOAD
  logic [STORE-1:0][WIDTH-1:0] store;
  logic                        head_clk;

  for (genvar i = 0; i < STORE; i++) begin : g_store
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    masan_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (to_store && (store_tail == index_t'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign store[i] = entry;
  end

  masan_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (from_store || (load_head && push)),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= from_store ? store[store_head] : in_data;
  end

endmodule
