// Trace ring of four interleaved 256x64 banks in three segments, with pair arbitration and replay steering.
module masan_trace_ring (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 replay,             // fill writes and the steering reads
  input  logic                 arm,                // one cycle at an arm, empties every segment
  input  logic                 steer_enable,       // replay armed and not ended
  input  logic [2:0][5:0]      segment_size,       // bursts of 32 words
  input  logic [2:0][19:0]     recorded_len,       // bursts that replay reads

  // SEGMENTS
  output logic [2:0][9:0]      segment_count,      // pairs held
  output logic [2:0][9:0]      segment_pairs,

  // WRITERS
  input  logic                 merge_valid,
  input  logic [1:0]           merge_domain,
  input  logic [127:0]         merge_pair,
  output logic                 merge_ready,
  input  logic                 fill_valid,
  input  logic [1:0]           fill_domain,
  input  logic [127:0]         fill_pair,
  output logic                 fill_ready,

  // SPILL READER
  input  logic                 spill_read,         // always granted
  input  logic [1:0]           spill_domain,
  output logic                 spill_data_valid,   // three cycles after spill_read
  output logic [127:0]         spill_data,

  // REPLAY STEERING
  output logic                 cpu_push,
  output logic [63:0]          cpu_push_word,
  input  logic [6:0]           cpu_free_entries,
  output logic                 noc_push,
  output logic [63:0]          noc_push_word,
  input  logic [6:0]           noc_free_entries,
  output logic                 mem_valid,
  output logic [63:0]          mem_word,
  input  logic                 mem_ready
);

  // SEGMENT BOUNDS
  logic [2:0][8:0] base_pair;
  logic [2:0][8:0] last_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_pairs <= '0;
      base_pair <= '0;
      last_pair <= '0;
    end else begin
      for (int d = 0; d < 3; d++) begin
        segment_pairs[d] <= {segment_size[d], 4'd0};
      end
      base_pair[0] <= 9'd0;
      base_pair[1] <= {segment_size[0][4:0], 4'd0};
      base_pair[2] <= {segment_size[0][4:0] + segment_size[1][4:0], 4'd0};
      last_pair[0] <= {segment_size[0][4:0], 4'd0} - 9'd1;
      last_pair[1] <= {segment_size[0][4:0] + segment_size[1][4:0], 4'd0} - 9'd1;
      last_pair[2] <= {segment_size[0][4:0] + segment_size[1][4:0] + segment_size[2][4:0], 4'd0} - 9'd1;
    end
  end

  // READER CHOICE
  logic [2:0][8:0] head;
  logic [2:0][8:0] tail;
  logic [2:0][1:0] steer_count;
  logic [2:0]      steer_pending;
  logic [2:0]      steer_landing;
  logic [1:0]      last_steer;
  logic            steer_read;
  logic [1:0]      steer_domain;
  logic            read_issue;
  logic [1:0]      read_domain;
  logic [8:0]      read_address;

  // Reads in flight (pending, landing) count against the two pair slots of a domain
  always_comb begin
    steer_read = 1'b0;
    steer_domain = 2'd0;
    for (int step = 1; step <= 3; step++) begin
      logic [1:0] d;
      d = 2'((int'(last_steer) + step) % 3);
      if (!steer_read && replay && steer_enable && (segment_count[d] != 10'd0)
          && ((steer_count[d] + {1'b0, steer_pending[d]} + {1'b0, steer_landing[d]}) <= 2'd1)) begin
        steer_read = 1'b1;
        steer_domain = d;
      end
    end
  end

  assign read_issue = replay ? steer_read : spill_read;
  assign read_domain = replay ? steer_domain : spill_domain;
  assign read_address = tail[read_domain];

  // WRITER CHOICE
  // The reader wins a bank pair, and the writer tries again in the next cycle.
  logic         write_valid;
  logic [1:0]   write_domain;
  logic [127:0] write_pair;
  logic [8:0]   write_address;
  logic         write_grant;

  assign write_valid = replay ? fill_valid : merge_valid;
  assign write_domain = replay ? fill_domain : merge_domain;
  assign write_pair = replay ? fill_pair : merge_pair;
  assign write_address = head[write_domain];
  assign write_grant = write_valid && !(read_issue && (read_address[0] == write_address[0]));
  assign merge_ready = !replay && write_grant;
  assign fill_ready = replay && write_grant;

  // BANKS
  // Each bank pair has its own input registers, placed beside its banks, so
  // an access reaches the macros one cycle after it is granted. Read data
  // still goes through pair select and steering in the cycle it leaves the
  // bank.
  logic [3:0][63:0] bank_rdata;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic         pair_read;
    logic         pair_write;
    logic         pair_ce;
    logic         pair_we;
    logic [7:0]   pair_addr;
    logic         pair_data_clk;
    logic [127:0] pair_wdata;

    assign pair_read = read_issue && (read_address[0] == 1'(pair));
    assign pair_write = write_grant && (write_address[0] == 1'(pair));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_ce <= 1'b0;
      end else begin
        pair_ce <= pair_read || pair_write;
      end
    end

    always_ff @(posedge clk) begin
      pair_we <= !pair_read;
      pair_addr <= pair_read ? read_address[8:1] : write_address[8:1];
    end

    masan_clock_gate u_wdata_gate (
      .clk     (clk),
      .enable  (pair_write),
      .scan_en (scan_en),
      .gclk    (pair_data_clk)
    );

    always_ff @(posedge pair_data_clk) begin
      pair_wdata <= write_pair;
    end

    for (genvar half = 0; half < 2; half++) begin : g_bank
      masan_sram_1p u_bank (
        .clk   (clk),
        .ce    (pair_ce),
        .we    (pair_we),
        .addr  (pair_addr),
        .wdata (pair_wdata[64*half +: 64]),
        .rdata (bank_rdata[2*pair + half])
      );
    end
  end

  // POINTERS
  logic [2:0] wrote;
  logic [2:0] read;

  for (genvar d = 0; d < 3; d++) begin : g_pointer
    assign wrote[d] = write_grant && (write_domain == 2'(d));
    assign read[d] = read_issue && (read_domain == 2'(d));

    always_ff @(posedge clk) begin
      if (!rst_n || arm) begin
        head[d] <= base_pair[d];
        tail[d] <= base_pair[d];
        segment_count[d] <= '0;
      end else begin
        if (wrote[d]) begin
          head[d] <= (head[d] == last_pair[d]) ? base_pair[d] : head[d] + 9'd1;
        end
        if (read[d]) begin
          tail[d] <= (tail[d] == last_pair[d]) ? base_pair[d] : tail[d] + 9'd1;
        end
        segment_count[d] <= segment_count[d] + {9'd0, wrote[d]} - {9'd0, read[d]};
      end
    end
  end

  // READ STAGES
  // Stage a holds a read while the pair registers present it, stage b while
  // its data leaves the banks
  logic       read_valid_a;
  logic       read_bank_a;
  logic [1:0] read_domain_a;
  logic       read_replay_a;
  logic       read_valid_b;
  logic       read_bank_b;
  logic [1:0] read_domain_b;
  logic       read_replay_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_a <= 1'b0;
      read_valid_b <= 1'b0;
      last_steer <= 2'd2;
    end else begin
      read_valid_a <= read_issue;
      read_valid_b <= read_valid_a;
      if (steer_read) begin
        last_steer <= steer_domain;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_bank_a <= read_address[0];
    read_domain_a <= read_domain;
    read_replay_a <= replay;
    read_bank_b <= read_bank_a;
    read_domain_b <= read_domain_a;
    read_replay_b <= read_replay_a;
  end

  // PAIR SELECT
  // The macro output, pair select and steering share one cycle. Steering
  // follows the segment the pair came from, never its tag.
  logic [127:0] read_pair;
  logic         spill_load;
  logic         spill_clk;

  assign read_pair = read_bank_b ? {bank_rdata[3], bank_rdata[2]} : {bank_rdata[1], bank_rdata[0]};
  assign spill_load = read_valid_b && !read_replay_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_data_valid <= 1'b0;
    end else begin
      spill_data_valid <= spill_load;
    end
  end

  masan_clock_gate u_spill_gate (
    .clk     (clk),
    .enable  (spill_load),
    .scan_en (scan_en),
    .gclk    (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill_data <= read_pair;
  end

  // STEERING BUFFERS
  // Two pair slots a domain. The first word of the head pair is passed on
  // from its slot and the second from a word register, which frees the slot
  // a cycle early and keeps one word a cycle flowing past the read latency.
  logic [2:0]       word_valid;
  logic [2:0][63:0] word_out;
  logic [2:0]       word_taken;

  for (genvar d = 0; d < 3; d++) begin : g_steer
    logic [1:0][127:0] slot_pair;
    logic              steer_head;
    logic              steer_tail;
    logic              second_valid;     // the second word of the last pair waits
    logic [63:0]       second_word;
    logic              arrive;
    logic              first_taken;
    logic              second_taken;
    logic [23:0]       released;         // pairs passed on since the arm
    logic              end_sent;
    logic              end_due;
    logic [63:0]       end_word;

    // END OF DATA
    // One ERROR marker (payload bit 2, delta 1) follows the last recorded
    // burst, so a record without its closing marker still ends in replay.
    masan_secded_enc u_end_enc (
      .data ({3'b000, 30'd4, 2'(d), 4'd4, 16'd1, 2'd3}),
      .word (end_word)
    );

    assign end_due = !end_sent && (released == {recorded_len[d], 4'd0});

    always_ff @(posedge clk) begin
      if (!rst_n || arm) begin
        released <= '0;
        end_sent <= 1'b0;
      end else begin
        if (second_taken) begin
          released <= released + 24'd1;
        end
        if (word_taken[d] && !second_valid && (steer_count[d] == 2'd0)) begin
          end_sent <= 1'b1;
        end
      end
    end

    // WORD SERIALIZER
    assign arrive = read_valid_b && read_replay_b && (read_domain_b == 2'(d));
    assign word_valid[d] = steer_enable && (second_valid || (steer_count[d] != 2'd0) || end_due);
    assign word_out[d] = second_valid ? second_word
                       : (steer_count[d] != 2'd0) ? slot_pair[steer_head][63:0]
                       : end_word;
    assign second_taken = word_taken[d] && second_valid;
    assign first_taken = word_taken[d] && !second_valid && (steer_count[d] != 2'd0);

    always_ff @(posedge clk) begin
      if (!rst_n || arm) begin
        steer_count[d] <= '0;
        steer_pending[d] <= 1'b0;
        steer_landing[d] <= 1'b0;
        steer_head <= 1'b0;
        steer_tail <= 1'b0;
        second_valid <= 1'b0;
      end else begin
        steer_pending[d] <= steer_read && (steer_domain == 2'(d));
        steer_landing[d] <= steer_pending[d];
        steer_count[d] <= steer_count[d] + {1'b0, arrive} - {1'b0, first_taken};
        if (arrive) begin
          steer_tail <= !steer_tail;
        end
        if (first_taken) begin
          steer_head <= !steer_head;
        end
        if (first_taken) begin
          second_valid <= 1'b1;
        end else if (second_taken) begin
          second_valid <= 1'b0;
        end
      end
    end

    // Gated slots and word register, no reset
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic         slot_clk;
      logic [127:0] pair;

      masan_clock_gate u_slot_gate (
        .clk     (clk),
        .enable  (arrive && (steer_tail == 1'(slot))),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        pair <= read_pair;
      end

      assign slot_pair[slot] = pair;
    end

    logic second_clk;

    masan_clock_gate u_second_gate (
      .clk     (clk),
      .enable  (first_taken),
      .scan_en (scan_en),
      .gclk    (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_word <= slot_pair[steer_head][127:64];
    end
  end

  // DESTINATIONS
  assign word_taken[0] = word_valid[0] && (cpu_free_entries != 7'd0);
  assign word_taken[1] = word_valid[1] && (noc_free_entries != 7'd0);
  assign word_taken[2] = word_valid[2] && mem_ready;

  assign cpu_push = word_taken[0];
  assign cpu_push_word = word_out[0];
  assign noc_push = word_taken[1];
  assign noc_push_word = word_out[1];
  assign mem_valid = word_valid[2];
  assign mem_word = word_out[2];

endmodule
