// Merges the record words of the three domains into pairs for their ring segments.
module masan_merge (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  recording,     // record armed
  input  logic                  arm,           // one cycle at the record arm

  // SOURCES
  input  logic                  cpu_valid,
  input  logic [63:0]           cpu_word,
  output logic                  cpu_ready,
  input  logic                  noc_valid,
  input  logic [63:0]           noc_word,
  output logic                  noc_ready,
  input  logic                  mem_push,      // from the mem assembler
  input  logic [63:0]           mem_push_word,
  output logic [6:0]            mem_free_entries,

  // DOMAIN EVENTS
  input  logic [2:0]            domain_reset,  // a domain is in reset alone
  input  logic [2:0]            domain_ended,  // the assembler has ended, mclk view
  input  logic [2:0]            axi_error,     // error response on B for a domain
  input  logic [2:0][19:0]      region_len,

  // RING WRITER
  input  logic [2:0][9:0]       segment_count, // pairs held in each segment
  input  logic [2:0][9:0]       segment_pairs, // size of each segment in pairs
  output logic                  write_valid,
  output logic [1:0]            write_domain,
  output logic [127:0]          write_pair,
  input  logic                  write_ready,

  // STATUS
  output logic [2:0]            kill,          // end the domain's record, level until the next arm
  output logic [2:0]            closed,        // every word of the domain is in its segment
  output logic [2:0]            region_full    // one cycle when a region fills
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] PAD  = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  localparam logic [3:0] KIND_STOP     = 4'd2;
  localparam logic [3:0] KIND_OVERFLOW = 4'd3;
  localparam logic [3:0] KIND_ERROR    = 4'd4;
  localparam logic [3:0] KIND_PAD      = 4'd5;

  // MEM SKID BUFFER
  // Gated entries without reset. An entry is written before the head reaches it.
  localparam int SKID = 24;

  logic [SKID-1:0][63:0] skid_word;
  logic [SKID-1:0]       skid_select;
  logic [4:0]            skid_head;
  logic [4:0]            skid_tail;
  logic [4:0]            skid_count;
  logic                  mem_valid;
  logic [63:0]           mem_word;
  logic                  mem_ready;
  logic                  skid_pop;
  logic [4:0]            skid_count_next;

  assign mem_valid = (skid_count != 5'd0);
  assign skid_pop = mem_valid && mem_ready;
  assign skid_count_next = skid_count + {4'd0, mem_push} - {4'd0, skid_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
      mem_free_entries <= '0;
    end else begin
      skid_count <= skid_count_next;
      mem_free_entries <= 7'(SKID) - {2'd0, skid_count_next};
      if (mem_push) begin
        skid_tail <= (skid_tail == 5'(SKID - 1)) ? 5'd0 : skid_tail + 5'd1;
      end
      if (skid_pop) begin
        skid_head <= (skid_head == 5'(SKID - 1)) ? 5'd0 : skid_head + 5'd1;
      end
    end
  end

  for (genvar i = 0; i < SKID; i++) begin : g_skid
    logic        entry_clk;
    logic [63:0] entry;

    masan_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (mem_push && (skid_tail == 5'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= mem_push_word;
    end

    assign skid_word[i] = entry;
    assign skid_select[i] = (skid_head == 5'(i));
  end

  // Head read as AND-OR
  always_comb begin
    mem_word = '0;
    for (int i = 0; i < SKID; i++) begin
      mem_word = mem_word | (skid_word[i] & {64{skid_select[i]}});
    end
  end

  // SOURCE VIEW
  logic [2:0]       source_valid;
  logic [2:0][63:0] source_word;
  logic [2:0]       source_ready;

  assign source_valid = {mem_valid, noc_valid, cpu_valid};
  assign source_word = {mem_word, noc_word, cpu_word};
  assign cpu_ready = source_ready[0];
  assign noc_ready = source_ready[1];
  assign mem_ready = source_ready[2];

  // PER-DOMAIN STATE
  logic [2:0][1:0]  state;
  logic [2:0]       hold_valid;
  logic [2:0][63:0] hold_word;
  logic [2:0][4:0]  word_position;       // word within the current 256-byte burst
  logic [2:0][19:0] bursts_left;         // whole bursts before the last one of the region
  logic [2:0]       seen;                // a word of the domain has arrived since the arm
  logic [2:0][1:0]  error_bits;          // ERROR payload waiting to be written
  logic [2:0][2:0]  ended_age;
  logic [2:0]       room;                // the segment has room for a new pair
  logic [2:0]       single_burst;        // the region is one burst long

  // CANDIDATE WORDS
  logic [2:0]       from_source;         // the candidate is the source's word
  logic [2:0]       candidate;
  logic [2:0][56:0] marker_data;
  logic [2:0][63:0] marker_word;
  logic [2:0][63:0] candidate_word;
  logic [2:0]       at_limit;
  logic [2:0]       closing;

  for (genvar d = 0; d < 3; d++) begin : g_candidate
    // In a one-burst region the limit is reached after START_LO and START_HI
    assign at_limit[d] = (bursts_left[d] == 20'd0) && (word_position[d] == {3'd0, single_burst[d], 1'b0});

    assign marker_data[d] = {3'b000,
                             (state[d] == PAD) ? 30'd0 : {28'd0, error_bits[d] | {1'b0, at_limit[d]}},
                             2'(d),
                             (state[d] == PAD) ? KIND_PAD : KIND_ERROR,
                             16'd0,
                             2'd3};

    masan_secded_enc u_marker_enc (
      .data (marker_data[d]),
      .word (marker_word[d])
    );

    assign from_source[d] = (state[d] == OPEN) && !at_limit[d] && (error_bits[d] == 2'd0);
    assign candidate[d] = (room[d] || hold_valid[d])
                       && (((state[d] == OPEN) && (at_limit[d] || (error_bits[d] != 2'd0) || source_valid[d]))
                        || (state[d] == PAD));
    assign candidate_word[d] = from_source[d] ? source_word[d] : marker_word[d];
    assign closing[d] = (candidate_word[d][1:0] == 2'd3)
                     && ((candidate_word[d][21:18] == KIND_STOP)
                      || (candidate_word[d][21:18] == KIND_OVERFLOW)
                      || (candidate_word[d][21:18] == KIND_ERROR));
  end

  // ROUND ROBIN
  // The first word of a pair only needs its held-word register, so it is
  // taken even while the pair queue is full.
  logic [1:0] last_domain;
  logic [1:0] queue_count;
  logic       take;
  logic [1:0] take_domain;
  logic [2:0] take_onehot;

  always_comb begin
    take = 1'b0;
    take_domain = 2'd0;
    for (int step = 1; step <= 3; step++) begin
      logic [1:0] d;
      d = 2'((int'(last_domain) + step) % 3);
      if (!take && candidate[d] && (!hold_valid[d] || (queue_count != 2'd2))) begin
        take = 1'b1;
        take_domain = d;
      end
    end
  end

  for (genvar d = 0; d < 3; d++) begin : g_take
    assign take_onehot[d] = take && (take_domain == 2'(d));
    assign source_ready[d] = (take_onehot[d] && from_source[d])
                          || (state[d] == IDLE)
                          || (state[d] == DONE);
  end

  logic [63:0] take_word;
  assign take_word = candidate_word[take_domain];

  // HELD WORDS
  // A held word loads only on the first word of a pair, so its clock is gated
  logic [2:0] hold_load;

  for (genvar d = 0; d < 3; d++) begin : g_hold
    logic        hold_clk;
    logic [63:0] word;

    assign hold_load[d] = take_onehot[d] && !hold_valid[d];

    masan_clock_gate u_hold_gate (
      .clk     (clk),
      .enable  (hold_load[d]),
      .scan_en (scan_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      word <= take_word;
    end

    assign hold_word[d] = word;
  end

  // DOMAIN STATE
  logic pair_push;
  assign pair_push = take && hold_valid[take_domain];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 3; d++) begin
        state[d] <= IDLE;
        hold_valid[d] <= 1'b0;
        word_position[d] <= '0;
        bursts_left[d] <= '0;
        seen[d] <= 1'b0;
        single_burst[d] <= 1'b0;
        error_bits[d] <= '0;
        ended_age[d] <= '0;
      end
      region_full <= '0;
    end else begin
      for (int d = 0; d < 3; d++) begin
        region_full[d] <= 1'b0;

        if (domain_ended[d] && (ended_age[d] != 3'd7)) begin
          ended_age[d] <= ended_age[d] + 3'd1;
        end else if (!domain_ended[d]) begin
          ended_age[d] <= '0;
        end

        if (!recording) begin
          state[d] <= IDLE;
          hold_valid[d] <= 1'b0;
          error_bits[d] <= '0;
        end else if (arm) begin
          state[d] <= OPEN;
          hold_valid[d] <= 1'b0;
          word_position[d] <= '0;
          bursts_left[d] <= (region_len[d] == 20'd0) ? 20'd0 : region_len[d] - 20'd1;
          single_burst[d] <= (region_len[d] <= 20'd1);
          seen[d] <= 1'b0;
          error_bits[d] <= '0;
          ended_age[d] <= '0;
        end else if (domain_reset[d] && ((state[d] == OPEN) || (state[d] == PAD))) begin
          // A domain reset alone gets no closing marker, and its open burst stays in the ring
          state[d] <= DONE;
          hold_valid[d] <= 1'b0;
        end else begin
          if (axi_error[d] && (state[d] == OPEN)) begin
            error_bits[d][1] <= 1'b1;
          end

          if (take_onehot[d]) begin
            seen[d] <= 1'b1;
            hold_valid[d] <= !hold_valid[d];
            word_position[d] <= word_position[d] + 5'd1;
            if ((word_position[d] == 5'd31) && (bursts_left[d] != 20'd0)) begin
              bursts_left[d] <= bursts_left[d] - 20'd1;
            end

            if ((state[d] == OPEN) && at_limit[d]) begin
              region_full[d] <= 1'b1;
            end

            if ((state[d] == OPEN) && closing[d]) begin
              error_bits[d] <= '0;
              state[d] <= (word_position[d] == 5'd31) ? DONE : PAD;
            end else if ((state[d] == PAD) && (word_position[d] == 5'd31)) begin
              state[d] <= DONE;
            end
          end else if ((state[d] == OPEN) && !seen[d] && (ended_age[d] == 3'd7) && !source_valid[d]) begin
            // The assembler ended before its start edge and wrote nothing
            state[d] <= DONE;
          end
        end
      end
    end
  end

  // PAIR QUEUE
  // Two gated entries. The front entry loads a new pair or the back one,
  // the back entry only a new pair.
  logic [127:0]      front_pair;
  logic [1:0]        front_domain;
  logic [127:0]      back_pair;
  logic [1:0]        back_domain;
  logic              queue_pop;
  logic [127:0]      new_pair;
  logic              push_front;
  logic              front_load;
  logic              back_load;
  logic              front_clk;
  logic              back_clk;

  assign new_pair = {take_word, hold_word[take_domain]};
  assign queue_pop = write_valid && write_ready;
  assign write_valid = (queue_count != 2'd0);
  assign write_domain = front_domain;
  assign write_pair = front_pair;

  assign push_front = pair_push && ((queue_count == 2'd0) || ((queue_count == 2'd1) && queue_pop));
  assign front_load = push_front || queue_pop;
  assign back_load = pair_push && !push_front;

  masan_clock_gate u_front_gate (
    .clk     (clk),
    .enable  (front_load),
    .scan_en (scan_en),
    .gclk    (front_clk)
  );

  masan_clock_gate u_back_gate (
    .clk     (clk),
    .enable  (back_load),
    .scan_en (scan_en),
    .gclk    (back_clk)
  );

  always_ff @(posedge front_clk) begin
    if (push_front) begin
      front_pair <= new_pair;
      front_domain <= take_domain;
    end else begin
      front_pair <= back_pair;
      front_domain <= back_domain;
    end
  end

  always_ff @(posedge back_clk) begin
    back_pair <= new_pair;
    back_domain <= take_domain;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      last_domain <= 2'd2;
    end else begin
      if (take) begin
        last_domain <= take_domain;
      end
      queue_count <= queue_count + {1'b0, pair_push} - {1'b0, queue_pop};
    end
  end

  // SEGMENT ROOM
  // A pair holds its place in the segment from its first word on, while it
  // is in the held word, the pair queue or the ring. The room flop is loaded
  // for the cycle ahead, with the pair that this cycle starts, so a segment
  // fills to its last pair. A spill read frees its place a cycle late.
  logic [2:0]       front_queued;
  logic [2:0]       back_queued;
  logic [2:0][10:0] occupied;            // pairs of the domain held or on their way

  for (genvar d = 0; d < 3; d++) begin : g_room
    logic room_idle;
    logic room_started;

    assign front_queued[d] = (queue_count != 2'd0) && (front_domain == 2'(d));
    assign back_queued[d] = (queue_count == 2'd2) && (back_domain == 2'(d));
    assign occupied[d] = {1'b0, segment_count[d]}
                       + {10'd0, front_queued[d]}
                       + {10'd0, back_queued[d]}
                       + {10'd0, hold_valid[d]};
    assign room_idle = (occupied[d] + 11'd1) <= {1'b0, segment_pairs[d]};
    assign room_started = (occupied[d] + 11'd2) <= {1'b0, segment_pairs[d]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        room[d] <= 1'b0;
      end else begin
        room[d] <= hold_load[d] ? room_started : room_idle;
      end
    end
  end

  // STATUS
  for (genvar d = 0; d < 3; d++) begin : g_status
    logic queued;
    assign queued = front_queued[d] || back_queued[d];
    assign kill[d] = recording && ((state[d] == PAD) || (state[d] == DONE));
    assign closed[d] = (state[d] == DONE) && !queued;
  end

endmodule
