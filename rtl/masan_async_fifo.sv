// Two-clock 64-word FIFO on the register-file macro, with Gray pointers and a flush handshake.
module masan_async_fifo (
  input  logic        scan_en,

  // WRITE SIDE
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        wflush,
  input  logic        push,              // never while free_entries is 0
  input  logic [63:0] push_word,
  output logic [6:0]  free_entries,

  // READ SIDE
  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        rflush,
  output logic        pop_valid,
  output logic [63:0] pop_word,
  input  logic        pop_ready
);

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [1:0]  write_state;
  logic [1:0]  read_state;
  logic [6:0]  write_gray;
  logic [6:0]  read_gray;
  logic        sram_we;
  logic [5:0]  sram_waddr;
  logic        sram_re;
  logic [5:0]  sram_raddr;
  logic [63:0] sram_rdata;

  // STORE
  masan_sram_2clk u_sram (
    .wclk  (wclk),
    .we    (sram_we),
    .waddr (sram_waddr),
    .wdata (push_word),
    .rclk  (rclk),
    .re    (sram_re),
    .raddr (sram_raddr),
    .rdata (sram_rdata)
  );

  // WRITE SIDE CROSSINGS
  // The far state is registered once more after the synchronizer, in step
  // with the pointer conversion below.
  logic [1:0] write_far_sync;
  logic [1:0] write_far_state;
  logic [6:0] write_far_gray;
  logic [6:0] write_far_binary;

  masan_sync #(.WIDTH(2)) u_write_state_sync (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (read_state),
    .q     (write_far_sync)
  );

  masan_sync #(.WIDTH(7)) u_read_pointer_sync (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (read_gray),
    .q     (write_far_gray)
  );

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      write_far_state <= 2'b00;
      write_far_binary <= '0;
    end else begin
      write_far_state <= write_far_sync;
      write_far_binary <= gray_to_binary(write_far_gray);
    end
  end

  // WRITE SIDE
  logic       write_blocked;
  logic       write_clear;
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;

  masan_fifo_flush u_write_flush (
    .clk       (wclk),
    .rst_n     (wrst_n),
    .flush     (wflush),
    .far_state (write_far_state),
    .state     (write_state),
    .blocked   (write_blocked),
    .clear     (write_clear)
  );

  assign sram_we = push && !write_blocked;
  assign sram_waddr = write_pointer[5:0];
  assign write_pointer_next = write_pointer + {6'd0, sram_we};

  // Pointers are cleared only by the handshake, never by the reset alone,
  // because the far side may still be reading them.
  always_ff @(posedge wclk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge wclk) begin
    if (!wrst_n || write_blocked) begin
      free_entries <= '0;
    end else begin
      free_entries <= 7'd64 - (write_pointer_next - write_far_binary);
    end
  end

  // READ SIDE CROSSINGS
  logic [1:0] read_far_sync;
  logic [1:0] read_far_state;
  logic [6:0] read_far_gray;
  logic [6:0] read_far_binary;

  masan_sync #(.WIDTH(2)) u_read_state_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (write_state),
    .q     (read_far_sync)
  );

  masan_sync #(.WIDTH(7)) u_write_pointer_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (write_gray),
    .q     (read_far_gray)
  );

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      read_far_state <= 2'b00;
      read_far_binary <= '0;
    end else begin
      read_far_state <= read_far_sync;
      read_far_binary <= gray_to_binary(read_far_gray);
    end
  end

  // READ SIDE
  logic        read_blocked;
  logic        read_clear;
  logic [6:0]  read_pointer;
  logic [6:0]  read_pointer_next;
  logic        read_pending;             // macro read issued in the last cycle
  logic [1:0]  buffer_count;
  logic        buffer_head;
  logic        buffer_tail;
  logic [1:0][63:0] buffer_word;
  logic        pop;
  logic [1:0]  occupancy;

  masan_fifo_flush u_read_flush (
    .clk       (rclk),
    .rst_n     (rrst_n),
    .flush     (rflush),
    .far_state (read_far_state),
    .state     (read_state),
    .blocked   (read_blocked),
    .clear     (read_clear)
  );

  assign pop_valid = (buffer_count != 2'd0) && !read_blocked;
  assign pop_word = buffer_word[buffer_head];
  assign pop = pop_valid && pop_ready;
  assign occupancy = buffer_count + {1'b0, read_pending};

  // Two output entries hide the macro's read cycle at one word a cycle
  assign sram_re = !read_blocked
                && (read_far_binary != read_pointer)
                && ((occupancy < 2'd2) || ((occupancy == 2'd2) && pop));
  assign sram_raddr = read_pointer[5:0];
  assign read_pointer_next = read_pointer + {6'd0, sram_re};

  always_ff @(posedge rclk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge rclk) begin
    if (!rrst_n || read_clear) begin
      read_pending <= 1'b0;
      buffer_count <= '0;
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
    end else begin
      read_pending <= sram_re;
      buffer_count <= buffer_count + {1'b0, read_pending} - {1'b0, pop};
      if (read_pending) begin
        buffer_tail <= !buffer_tail;
      end
      if (pop) begin
        buffer_head <= !buffer_head;
      end
    end
  end

  // Gated output entries, no reset
  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic        entry_clk;
    logic [63:0] entry;

    masan_clock_gate u_entry_gate (
      .clk     (rclk),
      .enable  (read_pending && (buffer_tail == 1'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= sram_rdata;
    end

    assign buffer_word[i] = entry;
  end

endmodule
