// Replay side of one domain: correction, event queue, count-down, forces and stall.
module masan_scheduler #(
  parameter int         LANES       = 12,
  parameter logic [1:0] DOMAIN      = 2'd0,
  parameter int         SCHED_DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               rep_arm,
  input  logic               replay_end,
  input  logic               start_edge,
  input  logic [5*LANES-1:0] live_ptr,
  input  logic               rec_stall,
  input  logic               count_clear,        // a new arm or a reset of mclk
  input  logic               in_valid,
  input  logic [63:0]        in_word,
  output logic               in_ready,
  output logic [5*LANES-1:0] force_ptr,
  output logic [LANES-1:0]   force_en,
  output logic               match,
  output logic               stall,
  output logic               end_req,
  output logic [2:0]         end_cause,
  output logic               replaying,
  output logic               ecc_corrected,
  output logic               ecc_double,
  input  logic               ecc_corrected_taken, // mclk has seen ecc_corrected
  input  logic               ecc_double_taken,
  output logic [31:0]        event_count,
  output logic [31:0]        stall_count
);

  localparam int         POINTER_BITS   = $clog2(SCHED_DEPTH);
  localparam int         FORCE_BITS     = 5 * LANES;
  localparam int         STEP_BITS      = 3 * LANES;
  localparam logic [1:0] TAG_MARKER     = 2'd3;
  localparam logic [2:0] CAUSE_STOP     = 3'd0;
  localparam logic [2:0] CAUSE_OVERFLOW = 3'd1;
  localparam logic [2:0] CAUSE_ERROR    = 3'd2;
  localparam logic [2:0] CAUSE_BAD      = 3'd3;
  localparam logic [2:0] CAUSE_DATA     = 3'd6;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  localparam pointer_t LAST_SLOT = pointer_t'(SCHED_DEPTH - 1);
  localparam logic [POINTER_BITS:0] DEPTH = (POINTER_BITS + 1)'(SCHED_DEPTH);

  // A queued word: event, pre-advance, quiet or closing marker
  typedef struct packed {
    logic [STEP_BITS-1:0] advance;       // 3 bits a lane
    logic [15:0]          delta;
    logic                 delta_zero;
    logic                 delta_one;
    logic                 delta_two;
    logic                 is_event;
    logic                 is_pre;
    logic                 is_end;
    logic                 is_early;      // closing marker ahead of START_HI
    logic [2:0]           cause;
  } entry_t;

  // FORCED POINTER ARITHMETIC
  function automatic logic [FORCE_BITS-1:0] add_lanes(input logic [FORCE_BITS-1:0] base, input logic [STEP_BITS-1:0] step);
    for (int lane = 0; lane < LANES; lane++) begin
      add_lanes[5*lane +: 5] = base[5*lane +: 5] + {2'b00, step[3*lane +: 3]};
    end
  endfunction

  function automatic logic [FORCE_BITS-1:0] to_gray(input logic [FORCE_BITS-1:0] binary);
    for (int lane = 0; lane < LANES; lane++) begin
      to_gray[5*lane +: 5] = binary[5*lane +: 5] ^ (binary[5*lane +: 5] >> 1);
    end
  endfunction

  // A forced pointer has passed the live one when forced - live lies in 1 to 16. Only the lanes that a word
  // moves are checked, because a lane left where it is cannot be moved past its live pointer.
  function automatic logic none_passed(input logic [FORCE_BITS-1:0] forced, input logic [FORCE_BITS-1:0] live,
                                       input logic [LANES-1:0] moving);
    logic [4:0] distance;
    none_passed = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      distance = forced[5*lane +: 5] - live[5*lane +: 5];
      if (moving[lane] && (distance[4] ? (distance[3:0] == 4'd0) : (distance[3:0] != 4'd0))) begin
        none_passed = 1'b0;
      end
    end
  endfunction

  function automatic logic [LANES-1:0] moved_lanes(input logic [STEP_BITS-1:0] step);
    for (int lane = 0; lane < LANES; lane++) begin
      moved_lanes[lane] = step[3*lane +: 3] != 3'd0;
    end
  endfunction

  // ARMING
  logic rep_arm_q;
  logic arm_rise;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rep_arm_q <= 1'b0;
    end else begin
      rep_arm_q <= rep_arm;
    end
  end

  assign arm_rise = rep_arm && !rep_arm_q;

  // ENTRY: CORRECTION
  logic        ended_q;
  logic        entry_closed;
  logic        drain;
  logic        take;
  logic        keep;
  logic        raw_valid;
  logic        raw_clk;
  logic [63:0] raw_word;
  logic        decode_keep;
  logic [56:0] decoded;
  logic        decoded_corrected;
  logic        decoded_double;
  logic        entry_valid;
  logic        entry_clk;
  logic [56:0] entry_data;
  logic        entry_corrected;
  logic        entry_double;

  // Words offered while this domain is not replaying are taken and dropped, so no stale word reaches the next run
  assign drain = !rep_arm || ended_q || replay_end || entry_closed;
  assign take = in_valid && in_ready;
  assign keep = take && !drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= keep;
    end
  end

  masan_clock_gate u_raw_gate (
    .clk     (clk),
    .enable  (keep),
    .scan_en (scan_en),
    .gclk    (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_word <= in_word;
  end

  masan_secded_dec u_dec (
    .word         (raw_word),
    .data         (decoded),
    .corrected    (decoded_corrected),
    .double_error (decoded_double)
  );

  assign decode_keep = raw_valid && !drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= decode_keep;
    end
  end

  masan_clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (decode_keep),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data <= decoded;
    entry_corrected <= decoded_corrected;
    entry_double <= decoded_double;
  end

  // ENTRY: CLASSIFICATION
  logic [1:0]  entry_tag;
  logic [3:0]  entry_kind;
  logic        entry_marker;
  logic        entry_bad;
  logic        entry_start_lo;
  logic        entry_start_hi;
  logic        entry_close;
  logic        entry_word;
  logic [15:0] entry_delta;
  logic        start_lo_seen;
  logic        start_hi_seen;
  logic        enqueue;
  entry_t      entry_new;

  assign entry_tag = entry_data[1:0];
  assign entry_kind = entry_data[21:18];
  assign entry_marker = entry_tag == TAG_MARKER;
  assign entry_bad = entry_double || (!entry_marker && entry_tag != DOMAIN);
  assign entry_start_lo = !entry_bad && entry_marker && entry_kind == 4'd0;
  assign entry_start_hi = !entry_bad && entry_marker && entry_kind == 4'd1;
  assign entry_close = !entry_bad && entry_marker && (entry_kind == 4'd2 || entry_kind == 4'd3 || entry_kind == 4'd4);
  assign entry_word = !entry_bad && !entry_marker;
  assign entry_delta = entry_data[17:2];

  // Before START_HI only an uncorrectable word or a closing marker is queued. The first ends the replay at once,
  // the second at the start edge whatever its delta, so a region without START words still ends on its
  // end-of-data marker while a domain that is never started takes no part. A word decoded before a drain
  // began can still be queued, but it sits behind the end of the replay and is never reached.
  assign enqueue = entry_valid && (entry_bad || entry_close || (start_hi_seen && entry_word));

  always_comb begin
    entry_new.advance = entry_data[18 +: STEP_BITS];
    entry_new.delta = entry_delta;
    entry_new.delta_zero = entry_delta == 16'd0;
    entry_new.delta_one = entry_delta == 16'd1;
    entry_new.delta_two = entry_delta == 16'd2;
    entry_new.is_event = entry_word && !entry_data[54] && !entry_data[56];
    entry_new.is_pre = entry_word && entry_data[54];
    entry_new.is_end = entry_bad || entry_close;
    entry_new.is_early = !start_hi_seen;
    if (entry_bad) begin
      entry_new.cause = CAUSE_BAD;
    end else if (entry_kind == 4'd3) begin
      entry_new.cause = CAUSE_OVERFLOW;
    end else if (entry_kind == 4'd4 && entry_data[26]) begin  // payload bit 2, end of data
      entry_new.cause = CAUSE_DATA;
    end else if (entry_kind == 4'd4) begin
      entry_new.cause = CAUSE_ERROR;
    end else begin
      entry_new.cause = CAUSE_STOP;
    end
  end

  // START WORDS
  logic [FORCE_BITS-1:0] forced;         // binary forced pointers as of the last applied word
  logic [FORCE_BITS-1:0] start_lo_ptr;
  logic [FORCE_BITS-1:0] start_hi_ptr;
  logic [FORCE_BITS-1:0] start_lo_mask;

  always_comb begin
    start_lo_ptr = '0;
    start_hi_ptr = '0;
    start_lo_mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane < 6) begin
        start_lo_ptr[5*lane +: 5] = entry_data[24 + 5*lane +: 5];
        start_lo_mask[5*lane +: 5] = 5'h1F;
      end else begin
        start_hi_ptr[5*lane +: 5] = entry_data[24 + 5*(lane-6) +: 5];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rep_arm) begin
      start_lo_seen <= 1'b0;
      start_hi_seen <= 1'b0;
      entry_closed <= 1'b0;
    end else if (entry_valid) begin
      if (!start_lo_seen && entry_start_lo) begin
        start_lo_seen <= 1'b1;
      end
      if (start_lo_seen && !start_hi_seen && entry_start_hi) begin
        start_hi_seen <= 1'b1;
      end
      if (enqueue && entry_new.is_end) begin
        entry_closed <= 1'b1;
      end
    end
  end

  // QUEUE
  // Gated slots without reset
  entry_t [SCHED_DEPTH-1:0] slots;
  pointer_t                 write_slot;
  pointer_t                 read_slot;
  logic [POINTER_BITS:0]    queue_count;
  logic                     queue_pop;
  entry_t                   queue_head;

  for (genvar slot = 0; slot < SCHED_DEPTH; slot++) begin : g_slot
    logic   slot_clk;
    entry_t word;

    masan_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (enqueue && (write_slot == pointer_t'(slot))),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= entry_new;
    end

    assign slots[slot] = word;
  end

  assign queue_head = slots[read_slot];

  always_ff @(posedge clk) begin
    if (!rst_n || !rep_arm) begin
      write_slot <= '0;
      read_slot <= '0;
      queue_count <= '0;
    end else begin
      if (enqueue) begin
        write_slot <= (write_slot == LAST_SLOT) ? '0 : write_slot + 1'b1;
      end
      if (queue_pop) begin
        read_slot <= (read_slot == LAST_SLOT) ? '0 : read_slot + 1'b1;
      end
      queue_count <= queue_count + (POINTER_BITS + 1)'(enqueue) - (POINTER_BITS + 1)'(queue_pop);
    end
  end

  // Room for one more word after this cycle, counting the words still in the correction stages
  logic [POINTER_BITS+1:0] reserved_next;

  assign reserved_next = (POINTER_BITS + 2)'(queue_count) + (POINTER_BITS + 2)'(enqueue) - (POINTER_BITS + 2)'(queue_pop) + (POINTER_BITS + 2)'(keep) + (POINTER_BITS + 2)'(decode_keep);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= drain || (reserved_next < (POINTER_BITS + 2)'(DEPTH));
    end
  end

  // THIRD, NEXT AND HEAD STAGES
  // The head holds the word being counted down, the next stage the word after it and the third stage the one
  // after that. The forced pointers after the head and after the next word (head_target, next_target) are kept
  // ready, so a retirement only selects registers.
  entry_t                third_entry;
  logic                  third_valid;
  entry_t                next_entry;
  logic                  next_valid;
  logic [15:0]           next_count;     // next_entry.delta - 1, never below 0
  logic [FORCE_BITS-1:0] next_target;
  logic                  head_valid;
  logic [15:0]           head_count;
  logic                  head_zero;
  logic                  head_one;
  logic                  head_event;
  logic                  head_pre;
  logic                  head_end;
  logic                  head_early;
  logic [2:0]            head_cause;
  logic [FORCE_BITS-1:0] head_target;
  logic [LANES-1:0]      head_moving;    // lanes that the head word moves
  logic                  count_open;     // no cycle given since the last word applied, or none applied yet
  logic                  load_open;
  logic                  ready_q;        // head_target has passed no live pointer
  logic                  start_ready_q;  // the START pointers have passed no live pointer
  logic                  apply;
  logic                  count_step;
  logic                  end_now;
  logic                  head_take;
  logic                  next_take;
  logic                  third_take;
  logic [FORCE_BITS-1:0] forced_plus_next;
  logic                  started;
  logic                  waiting;        // start edge seen, cycle 0 not yet given
  logic                  opening;        // this decision is for cycle 0
  logic                  halted;
  logic                  end_due;
  logic                  decide_stall;
  logic                  decide_enable;
  logic                  decide_match;
  logic                  start_now;

  assign head_take = next_valid && (apply || !head_valid) && !ended_q;
  assign next_take = third_valid && (!next_valid || (head_take && head_valid));
  assign third_take = (queue_count != '0) && (!third_valid || next_take);
  assign queue_pop = third_take;
  assign forced_plus_next = add_lanes(forced, next_entry.advance);

  // Gated stage payloads, no reset
  logic third_clk;
  logic next_clk;
  logic next_target_load;
  logic next_target_clk;
  logic head_clk;

  masan_clock_gate u_third_gate (
    .clk     (clk),
    .enable  (third_take),
    .scan_en (scan_en),
    .gclk    (third_clk)
  );

  always_ff @(posedge third_clk) begin
    third_entry <= queue_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rep_arm) begin
      third_valid <= 1'b0;
    end else if (third_take) begin
      third_valid <= 1'b1;
    end else if (next_take) begin
      third_valid <= 1'b0;
    end
  end

  masan_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (next_take),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_entry <= third_entry;
    next_count <= third_entry.delta_zero ? 16'd0 : third_entry.delta - 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rep_arm) begin
      next_valid <= 1'b0;
    end else if (next_take) begin
      next_valid <= 1'b1;
    end else if (head_take) begin
      next_valid <= 1'b0;
    end
  end

  // next_target equals head_target while the next stage is empty, so one
  // adder serves every refill. Both are set from the forced pointers when
  // the head is loaded empty, which cannot coincide with a refill.
  assign next_target_load = next_take || (head_take && !head_valid);

  masan_clock_gate u_next_target_gate (
    .clk     (clk),
    .enable  (next_target_load),
    .scan_en (scan_en),
    .gclk    (next_target_clk)
  );

  always_ff @(posedge next_target_clk) begin
    if (next_take) begin
      next_target <= add_lanes(next_target, third_entry.advance);
    end else begin
      next_target <= forced_plus_next;
    end
  end

  // The first word after START and a word after a pre-advance word count from a cycle that has not been
  // given yet (cycle 0, or the cycle the pre-advance word was inserted ahead of). After any other word the
  // count starts on the following cycle.
  assign load_open = head_valid ? head_pre : count_open;

  masan_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_take),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_event <= next_entry.is_event;
    head_pre <= next_entry.is_pre;
    head_end <= next_entry.is_end;
    head_early <= next_entry.is_early;
    head_cause <= next_entry.cause;
    head_target <= head_valid ? next_target : forced_plus_next;
    head_moving <= moved_lanes(next_entry.advance);
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      head_count <= load_open ? next_entry.delta : next_count;
      head_zero <= load_open ? next_entry.delta_zero : (next_entry.delta_zero || next_entry.delta_one);
      head_one <= load_open ? next_entry.delta_one : next_entry.delta_two;
    end else if (count_step) begin
      head_count <= head_count - 16'd1;
      head_zero <= head_one;
      head_one <= head_count == 16'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rep_arm) begin
      head_valid <= 1'b0;
      count_open <= 1'b1;
    end else begin
      if (head_take) begin
        head_valid <= 1'b1;
      end else if (apply || end_now) begin
        head_valid <= 1'b0;
      end
      if (apply) begin
        count_open <= head_pre;
      end
    end
  end

  // READINESS
  // Checked one word ahead against the live pointers of the previous cycle, which only errs towards a stall.
  // Each compare has fixed operands, so the decision meets them only in the last mux. Cycle 0 can apply a
  // word, and then needs the START pointers, the head word and the word after it in one cycle.
  logic start_passed;
  logic head_passed;
  logic next_passed;

  assign start_passed = none_passed(forced, live_ptr, '1);
  assign head_passed = none_passed(head_target, live_ptr, head_moving);
  assign next_passed = none_passed(next_target, live_ptr, moved_lanes(next_entry.advance));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      start_ready_q <= 1'b0;
    end else begin
      start_ready_q <= start_passed;
      if (head_take && !head_valid) begin
        ready_q <= 1'b0;
      end else if (apply) begin
        ready_q <= next_valid && next_passed;
      end else begin
        ready_q <= head_passed;
      end
    end
  end

  // FORCED POINTERS
  logic forced_load;
  logic forced_clk;

  assign forced_load = (entry_valid && !start_lo_seen && entry_start_lo)
                    || (entry_valid && start_lo_seen && !start_hi_seen && entry_start_hi)
                    || apply;

  masan_clock_gate u_forced_gate (
    .clk     (clk),
    .enable  (forced_load),
    .scan_en (scan_en),
    .gclk    (forced_clk)
  );

  always_ff @(posedge forced_clk) begin
    if (apply) begin
      forced <= head_target;
    end else if (!start_lo_seen) begin
      forced <= (forced & ~start_lo_mask) | start_lo_ptr;
    end else begin
      forced <= (forced & start_lo_mask) | start_hi_ptr;
    end
  end

  // DECISION

  assign halted = !rep_arm || ended_q || replay_end;
  assign opening = !started && (start_edge || waiting);
  assign end_due = head_valid && head_end
                && (head_cause == CAUSE_BAD || ((head_early || head_zero) && (started || opening)));

  // Cycle 0 waits for the first word after START, because a word with delta 0 is applied in cycle 0 itself.
  // A pre-advance word is applied in a stalled cycle of its own, every other word on a domain cycle.
  always_comb begin
    decide_stall = 1'b0;
    decide_enable = 1'b0;
    decide_match = 1'b0;
    apply = 1'b0;
    count_step = 1'b0;
    end_now = 1'b0;
    start_now = 1'b0;
    if (!rep_arm) begin
      decide_stall = rec_stall;
    end else if (halted) begin
      decide_stall = 1'b0;
    end else if (end_due) begin
      end_now = 1'b1;
    end else if (opening) begin
      if (!head_valid || !start_ready_q) begin
        decide_stall = 1'b1;
      end else if (!head_zero) begin
        start_now = 1'b1;
        count_step = 1'b1;
        decide_enable = 1'b1;
      end else if (ready_q) begin
        start_now = 1'b1;
        apply = 1'b1;
        decide_stall = head_pre;
        decide_enable = 1'b1;
        decide_match = head_event;
      end else begin
        decide_stall = 1'b1;
      end
    end else if (!started) begin
      decide_stall = 1'b0;
    end else if (!head_valid) begin
      decide_stall = 1'b1;
      decide_enable = 1'b1;
    end else if (!head_zero) begin
      count_step = 1'b1;
      decide_enable = 1'b1;
    end else if (ready_q) begin
      apply = 1'b1;
      decide_stall = head_pre;
      decide_enable = 1'b1;
      decide_match = head_event;
    end else begin
      decide_stall = 1'b1;
      decide_enable = 1'b1;
    end
  end

  // REPLAY STATE
  always_ff @(posedge clk) begin
    if (!rst_n || !rep_arm) begin
      started <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (start_now) begin
        started <= 1'b1;
      end
      waiting <= !started && !start_now && !halted && (waiting || start_edge);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || arm_rise) begin
      ended_q <= 1'b0;
      end_req <= 1'b0;
      end_cause <= '0;
    end else if (end_now) begin
      ended_q <= 1'b1;
      end_req <= 1'b1;
      end_cause <= head_cause;
    end
  end

  assign replaying = rep_arm && (started || waiting) && !ended_q && !replay_end;

  // OUTPUT REGISTERS
  // Force, match and stall pass through exactly three registers, so the count and the pins agree on every cycle
  logic [FORCE_BITS-1:0] force_ptr_1;
  logic [FORCE_BITS-1:0] force_ptr_2;
  logic                  force_en_1;
  logic                  force_en_2;
  logic                  match_1;
  logic                  match_2;
  logic                  stall_1;
  logic                  stall_2;

  // The two inner pointer stages have no reset. They take zero from the
  // decision in the first two edges of a reset, which is always longer.
  always_ff @(posedge clk) begin
    if (!decide_enable) begin
      force_ptr_1 <= '0;
    end else if (apply) begin
      force_ptr_1 <= to_gray(head_target);
    end else begin
      force_ptr_1 <= to_gray(forced);
    end
    force_ptr_2 <= force_ptr_1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_ptr <= '0;
      force_en_1 <= 1'b0;
      force_en_2 <= 1'b0;
      force_en <= '0;
      match_1 <= 1'b0;
      match_2 <= 1'b0;
      match <= 1'b0;
      stall_1 <= 1'b0;
      stall_2 <= 1'b0;
      stall <= 1'b0;
    end else begin
      force_ptr <= force_ptr_2;
      force_en_1 <= decide_enable;
      force_en_2 <= force_en_1;
      force_en <= {LANES{force_en_2}};
      match_1 <= decide_match;
      match_2 <= match_1;
      match <= match_2;
      stall_1 <= decide_stall;
      stall_2 <= stall_1;
      stall <= stall_2;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n || arm_rise) begin
      ecc_corrected <= 1'b0;
      ecc_double <= 1'b0;
    end else begin
      if (entry_valid && entry_corrected && !drain) begin
        ecc_corrected <= 1'b1;
      end else if (ecc_corrected_taken) begin
        ecc_corrected <= 1'b0;
      end
      if (enqueue && entry_bad && !drain) begin
        ecc_double <= 1'b1;
      end else if (ecc_double_taken) begin
        ecc_double <= 1'b0;
      end
    end
  end

  // EVENT AND STALL COUNTS
  // Split into 16-bit halves with the carry announced a step ahead, as in the assembler
  logic count_reset;
  logic event_step;
  logic event_low_full;
  logic stall_step;
  logic stall_low_full;

  // Matches and stalls are counted at the pins, so that none still in the
  // output registers at a reset of the domain is counted
  assign count_reset = count_clear;
  assign event_step = match;
  assign stall_step = stall && rep_arm_q;

  always_ff @(posedge clk) begin
    if (count_reset) begin
      event_count <= '0;
      event_low_full <= 1'b0;
    end else if (event_step) begin
      event_count[15:0] <= event_count[15:0] + 16'd1;
      event_low_full <= (event_count[15:0] == 16'hFFFE);
      if (event_low_full) begin
        event_count[31:16] <= event_count[31:16] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_reset) begin
      stall_count <= '0;
      stall_low_full <= 1'b0;
    end else if (stall_step) begin
      stall_count[15:0] <= stall_count[15:0] + 16'd1;
      stall_low_full <= (stall_count[15:0] == 16'hFFFE);
      if (stall_low_full) begin
        stall_count[31:16] <= stall_count[31:16] + 16'd1;
      end
    end
  end

endmodule
