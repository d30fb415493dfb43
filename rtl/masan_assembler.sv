// Record side of one domain: lanes, domain cycle count and event words.
module masan_assembler #(
  parameter int         LANES  = 12,
  parameter logic [1:0] DOMAIN = 2'd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [5*LANES-1:0] tap_ptr,
  input  logic               start,
  input  logic               rec_arm,
  input  logic               rep_arm,
  input  logic               drop_mode,
  input  logic               stop_req,
  input  logic               kill,
  input  logic [6:0]         watermark,
  input  logic [6:0]         free_entries,
  input  logic               stall_pin,
  input  logic               count_clear,        // a new arm or a reset of mclk
  output logic               push,
  output logic [63:0]        push_word,
  output logic               rec_stall,
  output logic               start_edge,
  output logic [5*LANES-1:0] live_ptr,
  output logic               running,
  output logic               ended,
  output logic               lane_fault,
  input  logic               lane_fault_taken,   // mclk has seen lane_fault
  output logic               overflow,
  output logic [31:0]        event_count,
  output logic [31:0]        stall_count
);

  localparam logic [1:0]  TAG_MARKER    = 2'd3;
  localparam logic [3:0]  KIND_START_LO = 4'd0;
  localparam logic [3:0]  KIND_START_HI = 4'd1;
  localparam logic [3:0]  KIND_STOP     = 4'd2;
  localparam logic [3:0]  KIND_OVERFLOW = 4'd3;
  localparam logic [15:0] DELTA_QUIET   = 16'hFFFF;
  localparam logic [29:0] DROP_LIMIT    = 30'h3FFF_FFFF;
  localparam logic [6:0]  ROOM_OVERFLOW = 7'd4;

  // INPUT REGISTERS
  logic start_q;
  logic stall_q;
  logic stall_seen;                      // stall pin in the cycle the lanes' observed pointers hold

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      stall_q <= 1'b0;
      stall_seen <= 1'b0;
    end else begin
      start_q <= start;
      stall_q <= stall_pin;
      stall_seen <= stall_q;
    end
  end

  // LANES
  logic [5*LANES-1:0] observed;
  logic [LANES-1:0]   moved;
  logic [LANES-1:0]   saturated;
  logic [LANES-1:0]   pending_full;
  logic [3*LANES-1:0] advance;
  logic               lane_capture;
  logic               lane_step;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    masan_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .tap          (tap_ptr[5*lane +: 5]),
      .capture      (lane_capture),
      .step         (lane_step),
      .live         (live_ptr[5*lane +: 5]),
      .observed     (observed[5*lane +: 5]),
      .advance      (advance[3*lane +: 3]),
      .moved        (moved[lane]),
      .saturated    (saturated[lane]),
      .pending_full (pending_full[lane])
    );
  end

  // ARMING AND START
  logic       armed;
  logic       armed_q;
  logic       arm_rise;
  logic       started;
  logic [3:0] start_phase;               // cycles 1 to 4 after the start edge
  logic       recording;
  logic       observing;                 // the observed pointers are of cycle 0 or later
  logic       cycle0_done;
  logic       closing;                   // nothing more is observed
  logic       closed;                    // the closing marker is queued
  logic       ended_q;

  assign armed = rec_arm || rep_arm;
  assign arm_rise = armed && !armed_q;
  assign start_edge = start_q && armed && !started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      started <= 1'b0;
      start_phase <= '0;
    end else begin
      armed_q <= armed;
      started <= armed && (started || start_edge);
      start_phase <= {start_phase[2:0], start_edge && rec_arm};
    end
  end

  // OBSERVATION
  // Cycle 0 is the cycle that begins three edges after the start edge, and its pointers reach observed two edges later
  logic        domain_cycle;
  logic        stalled_cycle;
  logic        cycle_zero;
  logic        cycle_later;
  logic [15:0] delta_count;              // domain cycles since the cycle of the last word
  logic [15:0] delta_now;
  logic [15:0] delta_word;
  logic        stall_words;              // pre-advance words were written for the coming domain cycle
  logic        moving;
  logic        quiet_due;
  logic        any_pending;
  logic        any_saturated;
  logic        word_event;
  logic        word_quiet;
  logic        word_pre;
  logic        stop_now;
  logic        word_stop;                // STOP in place of the event word

  assign domain_cycle = observing && !closing && !stall_seen;
  assign stalled_cycle = observing && !closing && stall_seen;
  assign cycle_zero = domain_cycle && !cycle0_done;
  assign cycle_later = domain_cycle && cycle0_done;
  assign delta_now = delta_count + 16'd1;
  assign delta_word = stall_words ? 16'd0 : delta_now;
  assign moving = |moved;
  assign quiet_due = delta_count == (DELTA_QUIET - 16'd1);
  assign any_pending = cycle0_done && (|pending_full);
  assign any_saturated = |saturated;
  assign stop_now = domain_cycle && stop_req;
  assign word_stop = stop_now && cycle_later;
  assign word_event = cycle_later && moving && !stop_req;
  assign word_quiet = cycle_later && !moving && !stop_req && !stall_words && quiet_due;

  // Pre-advance words start once the FIFO has room above the watermark and go on to the end of the stall, using
  // the reserve that the watermark keeps for them. They are also written whenever the stall request was low in
  // the last five cycles, because the observed stall lags the request by five cycles, so a domain cycle is coming.
  logic       pre_allowed;
  logic [3:0] release_history;

  assign word_pre = stalled_cycle && any_pending && (pre_allowed || (free_entries > watermark) || !rec_stall || (|release_history));

  assign lane_capture = domain_cycle;
  assign lane_step = word_pre;

  always_ff @(posedge clk) begin
    if (!rst_n || !rec_arm) begin
      recording <= 1'b0;
      observing <= 1'b0;
      cycle0_done <= 1'b0;
      stall_words <= 1'b0;
      pre_allowed <= 1'b0;
      delta_count <= '0;
    end else begin
      if (start_edge && !ended_q) begin
        recording <= 1'b1;
      end
      if (start_phase[3] && recording) begin
        observing <= 1'b1;
      end
      if (cycle_zero) begin
        cycle0_done <= 1'b1;
      end

      // The first pre-advance word of a stall already belongs to the next domain cycle
      if (cycle_zero || word_event || word_quiet || (cycle_later && stall_words)) begin
        delta_count <= '0;
      end else if (cycle_later) begin
        delta_count <= delta_now;
      end
      if (word_pre) begin
        stall_words <= 1'b1;
      end else if (domain_cycle) begin
        stall_words <= 1'b0;
      end
      if (stalled_cycle && (free_entries > watermark)) begin
        pre_allowed <= 1'b1;
      end else if (domain_cycle) begin
        pre_allowed <= 1'b0;
      end
    end
  end

  // WORD FIELDS
  logic [35:0] advance_field;
  logic [29:0] start_lo_payload;
  logic [29:0] start_hi_payload;

  always_comb begin
    advance_field = '0;
    advance_field[3*LANES-1:0] = advance;
  end

  always_comb begin
    start_lo_payload = '0;
    start_hi_payload = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane < 6) begin
        start_lo_payload[5*lane +: 5] = observed[5*lane +: 5];
      end else begin
        start_hi_payload[5*(lane-6) +: 5] = observed[5*lane +: 5];
      end
    end
  end

  function automatic logic [56:0] marker(input logic [3:0] kind, input logic [15:0] delta, input logic [29:0] payload);
    marker = {3'b000, payload, DOMAIN, kind, delta, TAG_MARKER};
  endfunction

  // WORDS OF THE OBSERVED CYCLE
  // Cycle 0 gives two words, every other cycle at most one. A stop seen in cycle 0 follows the START words.
  logic        word_valid;
  logic [56:0] word_data;
  logic        word_hi;                  // START_HI follows
  logic        word_stop_after;          // a STOP with delta 0 follows

  // Only the quiet bit depends on whether a lane moved. A quiet word's delta is 65,535 anyway.
  logic [35:0] word_upper;

  always_comb begin
    if (cycle_zero) begin
      word_upper = {start_lo_payload, DOMAIN, KIND_START_LO};
    end else if (word_stop) begin
      word_upper = {30'd0, DOMAIN, KIND_STOP};
    end else begin
      word_upper = advance_field;
    end
  end

  assign word_data[56] = word_quiet;
  assign word_data[55] = any_saturated && cycle_later && !stop_req;
  assign word_data[54] = stalled_cycle;
  assign word_data[53:18] = word_upper;
  assign word_data[17:2] = cycle_zero ? 16'd0 : delta_word;
  assign word_data[1:0] = (cycle_zero || word_stop) ? TAG_MARKER : DOMAIN;

  // OBSERVATION REGISTER
  logic        obs_valid;
  logic [56:0] obs_word;
  logic        obs_hi;
  logic [29:0] obs_hi_payload;
  logic        obs_stop;
  logic        obs_stop_after;
  logic        obs_domain_cycle;

  assign word_valid = cycle_zero || word_event || word_quiet || word_pre || word_stop;
  assign word_hi = cycle_zero;
  assign word_stop_after = stop_now && cycle_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obs_valid <= 1'b0;
      obs_hi <= 1'b0;
      obs_stop <= 1'b0;
      obs_stop_after <= 1'b0;
      obs_domain_cycle <= 1'b0;
    end else begin
      obs_valid <= word_valid;
      obs_hi <= word_hi;
      obs_stop <= word_stop;
      obs_stop_after <= word_stop_after;
      obs_domain_cycle <= domain_cycle;
    end
  end

  always_ff @(posedge clk) begin
    obs_word <= word_data;
    if (word_hi) begin
      obs_hi_payload <= start_hi_payload;
    end
  end

  // OUTPUT QUEUE AND PUSH
  logic [56:0] queue_head;
  logic [56:0] queue_tail;
  logic [1:0]  queue_count;
  logic        room;
  logic        queue_pop;
  logic [1:0]  queue_kept;
  logic        dropping;
  logic        first_valid;
  logic        first_fits;
  logic        first_drop;
  logic        first_write;
  logic        second_write;
  logic [56:0] second_word;
  logic        stop_deferred;
  logic        overflow_ready;
  logic        late_valid;
  logic [56:0] late_word;
  logic        late_write;
  logic [15:0] drop_delta;
  logic [29:0] drop_cycles;
  logic        head_is_event;
  logic [63:0] head_encoded;

  // Words observed after the closing marker was queued are dropped without counting. Only drop mode discards
  // a word that finds the queue full, because in stall mode the watermark keeps room for every word.
  assign room = free_entries > {6'd0, push};
  assign queue_pop = (queue_count != 2'd0) && room && !kill;
  assign queue_kept = queue_count - {1'b0, queue_pop};
  assign first_valid = obs_valid && !closed;
  assign first_fits = queue_kept != 2'd2;
  assign first_drop = first_valid && !first_fits && !dropping && drop_mode;
  assign first_write = first_valid && first_fits && !dropping && !kill;
  assign second_write = obs_hi && first_write;
  assign second_word = marker(KIND_START_HI, 16'd0, obs_hi_payload);

  assign overflow_ready = dropping && !closed && (queue_count == 2'd0) && !push && (free_entries >= ROOM_OVERFLOW);
  assign late_valid = stop_deferred || overflow_ready;
  assign late_word = stop_deferred ? marker(KIND_STOP, 16'd0, 30'd0) : marker(KIND_OVERFLOW, drop_delta, drop_cycles);
  assign late_write = late_valid && !first_write && (queue_kept != 2'd2) && !kill;

  always_ff @(posedge clk) begin
    if (!rst_n || !recording || kill) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_kept + {1'b0, first_write} + {1'b0, second_write} + {1'b0, late_write};
    end
  end

  // Gated entries, no reset
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;

  assign head_load = ((queue_kept == 2'd0) && (first_write || late_write)) || queue_pop;
  assign tail_load = second_write || ((queue_kept == 2'd1) && (first_write || late_write));

  masan_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  masan_clock_gate u_tail_gate (
    .clk     (clk),
    .enable  (tail_load),
    .scan_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (queue_kept == 2'd0 && first_write) begin
      queue_head <= obs_word;
    end else if (queue_kept == 2'd0 && late_write) begin
      queue_head <= late_word;
    end else begin
      queue_head <= queue_tail;
    end
  end

  always_ff @(posedge tail_clk) begin
    if (second_write) begin
      queue_tail <= second_word;
    end else if (first_write) begin
      queue_tail <= obs_word;
    end else begin
      queue_tail <= late_word;
    end
  end

  masan_secded_enc u_enc (
    .data (queue_head),
    .word (head_encoded)
  );

  assign head_is_event = (queue_head[1:0] != TAG_MARKER) && !queue_head[54] && !queue_head[56];

  logic push_is_event;
  logic push_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      push <= 1'b0;
      push_is_event <= 1'b0;
    end else begin
      push <= queue_pop;
      push_is_event <= queue_pop && head_is_event;
    end
  end

  masan_clock_gate u_push_gate (
    .clk     (clk),
    .enable  (queue_pop),
    .scan_en (scan_en),
    .gclk    (push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_word <= head_encoded;
  end

  // CLOSING AND DROP
  // A stop seen while dropping is not written, and the OVERFLOW marker closes the record instead
  always_ff @(posedge clk) begin
    if (!rst_n || !rec_arm) begin
      closing <= 1'b0;
      closed <= 1'b0;
      stop_deferred <= 1'b0;
      dropping <= 1'b0;
      drop_delta <= '0;
      drop_cycles <= '0;
    end else begin
      if (stop_now || (overflow_ready && late_write) || kill) begin
        closing <= 1'b1;
      end
      if ((first_write && obs_stop) || late_write || kill) begin
        closed <= 1'b1;
      end

      if (obs_stop_after && !dropping && !first_drop && !kill) begin
        stop_deferred <= 1'b1;
      end else if (late_write || kill) begin
        stop_deferred <= 1'b0;
      end

      if (first_drop) begin
        dropping <= 1'b1;
        drop_delta <= obs_word[17:2];
        drop_cycles <= {29'd0, obs_domain_cycle};
      end else if (dropping && obs_domain_cycle && drop_cycles != DROP_LIMIT) begin
        drop_cycles <= drop_cycles + 30'd1;
      end
    end
  end

  // END OF RECORD
  // The record ends once the closing marker has left the push register. A stop or kill before the start edge
  // ends it with nothing written.
  logic drained;

  assign drained = closed && !stop_deferred && (queue_count == 2'd0) && !push;

  always_ff @(posedge clk) begin
    if (!rst_n || arm_rise) begin
      ended_q <= 1'b0;
    end else if (recording && (drained || kill)) begin
      ended_q <= 1'b1;
    end else if (rec_arm && !recording && !start_edge && (stop_req || kill)) begin
      ended_q <= 1'b1;
    end
  end

  assign ended = ended_q;
  assign running = recording && !ended_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_history <= '0;
    end else begin
      release_history <= {release_history[2:0], !rec_stall};
    end
  end

  // RECORD STALL
  // Once requested, the stall holds until no lane has 4 or more pending, so the first domain cycle after it
  // finds at most 5 in any lane. From the first stalled cycle with room above the watermark only the lanes hold
  // the request. The pre-advance words that follow may use the reserve, and a slowly draining source would
  // otherwise hold the stall with a word for each lane that reaches 4.
  logic below_watermark;
  logic releasing;                       // this stall has seen room and ends once the lanes are written

  assign below_watermark = free_entries <= watermark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_stall <= 1'b0;
      releasing <= 1'b0;
    end else begin
      rec_stall <= recording && !closing && !drop_mode && ((below_watermark && !releasing) || (rec_stall && any_pending));
      releasing <= rec_stall && (releasing || (stalled_cycle && (free_entries > watermark)));
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n || arm_rise) begin
      lane_fault <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (word_event && any_saturated) begin
        lane_fault <= 1'b1;
      end else if (lane_fault_taken) begin
        lane_fault <= 1'b0;
      end
      if (first_drop) begin
        overflow <= 1'b1;
      end
    end
  end

  // EVENT AND STALL COUNTS
  // The upper half steps on a registered flag that the lower half is all ones, so no carry runs through 32 bits
  // in one cycle.
  logic count_reset;
  logic event_step;
  logic event_low_full;
  logic stall_step;
  logic stall_low_full;

  assign count_reset = count_clear;
  assign event_step = push_is_event;
  assign stall_step = stalled_cycle && recording;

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
