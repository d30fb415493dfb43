module masan_tb_domain
  import masan_tb_pkg::*;
#(
  parameter int DOMAIN = 0,
  parameter int LANES = 12,
  parameter logic [11:0] WRITER = '0     // lane i is the writing end of its queue
) (
  input  logic               clk,
  input  logic [5*LANES-1:0] far_gray,   // pointer of the far queue end, on the far clock
  input  logic [5*LANES-1:0] far_bin,    // the same in binary, for the occupancy check
  input  logic [5*LANES-1:0] force_ptr,
  input  logic [LANES-1:0]   force_en,
  input  logic               match,
  input  logic               stall,
  output logic [5*LANES-1:0] tap_ptr,
  output logic [5*LANES-1:0] own_gray,
  output logic [5*LANES-1:0] own_bin,
  output logic               start
);

  localparam int MODE_IDLE = 0;
  localparam int MODE_RECORD = 1;
  localparam int MODE_REPLAY = 2;

  // CONTROL, SET BY THE TOP
  int          mode = MODE_IDLE;
  bit          launch = 0;
  bit          model_reset = 1;
  logic [31:0] traffic_seed = 32'h1;
  int          write_prob = 128;        // out of 256
  int          read_prob = 128;
  int          active_until = 0;        // domain cycles with traffic
  int          stagger = 0;             // writers take turns of this many domain cycles when non-zero
  real         slip_window = 0.3;       // part of the own period
  bit          playback = 0;            // replay: taps play the record back ahead of the forces
  int          playback_lead = 8;       // domain cycles
  int          lane_base [LANES];
  int          close_cycle = 32'h7fff_ffff;
  int          hold_at [$];             // replay: domain cycle of an added synchronizer delay
  int          hold_lane [$];
  int          hold_length [$];
  bit          freeze [LANES];          // the lane's synchronizer keeps its value
  int          jump_lane = -1;          // a frozen lane that takes the far pointer at the next edge

  // CHECK RESULTS
  int          errors = 0;
  int          compared = 0;
  int          matched = 0;
  bit          forces_fell = 0;
  int          fall_cycle = -1;

  // STATE
  bit          trace = 0;               // +trace prints each change of the east outputs
  bit          previous_stall = 0;
  int          own [LANES];
  logic [4:0]  meta [LANES];
  logic [4:0]  sync_q [LANES];
  logic [4:0]  far_last [LANES];
  logic [4:0]  far_previous [LANES];
  realtime     far_change [LANES];
  int          hold [LANES];
  int          release_count = 0;
  int          cycle = 0;
  realtime     previous_edge = 0.0;
  realtime     period = 1.0;
  logic [59:0] previous_force = '0;
  bit          previous_forced = 0;

  // LOGS, ONE ENTRY A CLOCK CYCLE FROM CYCLE 0
  logic [59:0] log_tap [$];             // binary live pointers
  bit          log_stall [$];
  bit          log_match [$];
  bit          log_force [$];           // some force_en high
  bit          log_applied [$];         // a word was applied (match, or forces moved while stalled)
  realtime     log_time [$];            // start of the cycle
  int          cycle_clock [$];         // clock cycle of each domain cycle
  logic [59:0] record_seen [$];         // perceived Gray pointers of each domain cycle in record

  // REFERENCE RECORD
  logic [56:0] ref_data [$];
  int          ref_cycle [$];
  int          ref_clock [$];
  int          ref_type [$];            // 0 start, 1 event, 2 pre-advance, 3 quiet
  bit          event_at [int];
  int          ref_note [$];            // pre-advance: its number in the stall; event: 1 if it follows a stall
                                        // and carries an advance over 7

  // TAP WALK, RECORD ONLY
  int          walk_prob = 0;           // out of 256 a clock cycle, 0 leaves the taps to the queues
  bit          walk_turns = 0;          // stalled cycles move one lane at a time, by two on two cycles
  int          walk_live [LANES];
  int          walk_base [LANES];       // live pointer of the last domain cycle
  int          walk_lane = 0;
  int          walk_step = 0;

  initial begin
    for (int i = 0; i < LANES; i++) begin
      lane_base[i] = 0;
      own[i] = 0;
      meta[i] = '0;
      sync_q[i] = '0;
      far_last[i] = '0;
      far_previous[i] = '0;
      far_change[i] = 0.0;
      hold[i] = 0;
      freeze[i] = 0;
    end
    trace = $test$plusargs("trace");
    tap_ptr = '0;
    own_gray = '0;
    own_bin = '0;
    start = 1'b0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 12) begin
      $display("BENCH FAIL %0t domain %0d: %s", $realtime, DOMAIN, text);
    end
  endfunction

  // FAR POINTER CHANGES
  for (genvar i = 0; i < LANES; i++) begin : g_far
    always @(far_gray[5*i +: 5]) begin
      far_previous[i] = far_last[i];
      far_last[i] = far_gray[5*i +: 5];
      far_change[i] = $realtime;
    end
  end

  function automatic bit traffic_on(input int n);
    return n < active_until;
  endfunction

  function automatic bit wants(input int n, input int lane, input int probability);
    logic [31:0] h;
    h = mix(traffic_seed, DOMAIN * 16 + lane, n, probability);
    return int'(h[7:0]) < probability;
  endfunction

  function automatic logic [59:0] live_vector();
    logic [59:0] value;
    value = '0;
    for (int i = 0; i < LANES; i++) begin
      value[5*i +: 5] = gray2bin(sync_q[i]);
    end
    return value;
  endfunction

  task automatic clear_logs();
    log_tap.delete();
    log_stall.delete();
    log_match.delete();
    log_force.delete();
    log_applied.delete();
    log_time.delete();
    cycle_clock.delete();
    compared = 0;
    matched = 0;
    forces_fell = 0;
    fall_cycle = -1;
  endtask

  // PINS OF A FORCED CLOCK CYCLE
  // Force, match and stall leave through the same number of registers, so a forced pointer moves with its
  // match on a domain cycle or alone in a stalled cycle. A pointer that moves, or every pointer when the
  // forces come on, must not have passed the live tap of the same cycle.
  function automatic void check_pins(input logic [59:0] force_vector);
    logic [4:0] forced;
    logic [4:0] live;
    bit moved;
    moved = 0;
    for (int i = 0; i < LANES; i++) begin
      if (!previous_forced || force_vector[5*i +: 5] != previous_force[5*i +: 5]) begin
        moved = 1;
        forced = gray2bin(force_vector[5*i +: 5]);
        live = gray2bin(sync_q[i]);
        if (5'(forced - live) inside {[5'd1 : 5'd16]}) begin
          fail($sformatf("cycle %0d lane %0d: forced pointer %0d has passed the live pointer %0d", cycle, i,
                         forced, live));
        end
      end
    end
    if (previous_forced) begin
      if (match && stall) begin
        fail($sformatf("cycle %0d: match and stall high together", cycle));
      end else if (match && !moved) begin
        fail($sformatf("cycle %0d: match with no forced pointer moving", cycle));
      end else if (moved && !match && !stall) begin
        fail($sformatf("cycle %0d: a forced pointer moved on a domain cycle without match", cycle));
      end
    end
  endfunction

  // ONE DOMAIN CYCLE OF THE QUEUE ENDS
  task automatic domain_cycle();
    logic [59:0] seen;
    logic [4:0] seen_lane;
    bit all_on;
    bit any_on;
    int n;
    int lane_bin;
    int occupancy;

    n = cycle;
    seen = '0;
    for (int i = 0; i < LANES; i++) begin
      seen_lane = force_en[i] ? force_ptr[5*i +: 5] : sync_q[i];
      seen[5*i +: 5] = seen_lane;
    end
    all_on = &force_en;
    any_on = |force_en;

    if (mode == MODE_RECORD) begin
      record_seen.push_back(seen);
    end

    if (mode == MODE_REPLAY) begin
      if (any_on && !all_on) begin
        fail($sformatf("cycle %0d: force_en %b is neither all high nor all low", n, force_en));
      end
      if (all_on) begin
        if (forces_fell) begin
          fail($sformatf("cycle %0d: force_en rose again after it fell", n));
        end else if (n < close_cycle) begin
          if (n >= record_seen.size()) begin
            fail($sformatf("cycle %0d: forced beyond the recorded cycles", n));
          end else if (seen != record_seen[n]) begin
            fail($sformatf("cycle %0d: perceived pointers %h, recorded %h", n, seen, record_seen[n]));
          end else begin
            compared++;
          end
          if (event_at.exists(n)) begin
            if (!match) begin
              fail($sformatf("cycle %0d: recorded event without match", n));
            end else begin
              matched++;
            end
          end else if (match) begin
            fail($sformatf("cycle %0d: match with no recorded event", n));
          end
        end else if (match) begin
          fail($sformatf("cycle %0d: match after the closing marker at cycle %0d", n, close_cycle));
        end
      end else if (!forces_fell) begin
        forces_fell = 1;
        fall_cycle = n;
      end
    end

    // QUEUE ENDS
    if (traffic_on(n) && !(mode == MODE_REPLAY && playback)) begin
      for (int i = 0; i < LANES; i++) begin
        lane_bin = int'(gray2bin(seen[5*i +: 5]));
        if (WRITER[i]) begin
          if (((own[i] - lane_bin) & 31) < 16 && wants(n, i, write_prob) &&
              (stagger == 0 || (n / stagger) % LANES == i)) begin
            occupancy = (own[i] - int'(far_bin[5*i +: 5])) & 31;
            if (occupancy >= 16) begin
              fail($sformatf("cycle %0d lane %0d: write into a slot not yet read", n, i));
            end
            own[i] = (own[i] + 1) & 31;
          end
        end else begin
          if (own[i] != lane_bin && wants(n, i, read_prob)) begin
            occupancy = (int'(far_bin[5*i +: 5]) - own[i]) & 31;
            if (occupancy == 0 || occupancy > 16) begin
              fail($sformatf("cycle %0d lane %0d: read of a slot not yet written", n, i));
            end
            own[i] = (own[i] + 1) & 31;
          end
        end
      end
    end

    // ADDED SYNCHRONIZER DELAY
    for (int h = 0; h < hold_at.size(); h++) begin
      if (mode == MODE_REPLAY && hold_at[h] == n) begin
        hold[hold_lane[h]] = hold_length[h];
      end
    end

    cycle_clock.push_back(log_tap.size() - 1);
    cycle++;
  endtask

  // CLOCK EDGE
  always @(posedge clk) begin
    realtime now;
    logic [59:0] force_vector;
    bit stalled_move;

    now = $realtime;
    if (previous_edge > 0.0) begin
      period = now - previous_edge;
    end

    force_vector = '0;
    for (int i = 0; i < LANES; i++) begin
      force_vector[5*i +: 5] = force_ptr[5*i +: 5];
    end

    if (model_reset) begin
      for (int i = 0; i < LANES; i++) begin
        own[i] = lane_base[i] & 31;
        meta[i] = bin2gray(5'(lane_base[i]));
        sync_q[i] = meta[i];
        hold[i] = 0;
      end
      release_count = 0;
      cycle = 0;
      start <= 1'b0;
    end else begin
      if (trace && stall != previous_stall) begin
        $display("%0t domain %0d stall %0d at cycle %0d, mode %0d", now, DOMAIN, stall, cycle, mode);
      end
      previous_stall = stall;

      // CYCLE THAT ENDS HERE
      if (release_count == 4 && mode != MODE_IDLE) begin
        stalled_move = stall && (force_vector != previous_force);
        log_tap.push_back(live_vector());
        log_stall.push_back(stall);
        log_match.push_back(match);
        log_force.push_back(|force_en);
        log_applied.push_back((match && !stall) || (stalled_move && mode == MODE_REPLAY));
        log_time.push_back(previous_edge);
        if (mode == MODE_RECORD && (|force_en || match)) begin
          fail($sformatf("force_en %b or match %b high in record", force_en, match));
        end
        if (mode == MODE_REPLAY && &force_en) begin
          check_pins(force_vector);
        end
        if (!stall) begin
          domain_cycle();
        end
      end
      previous_force = force_vector;
      previous_forced = &force_en;

      // START EDGE AND RELEASE
      if (release_count == 0 && start) begin
        release_count = 1;
      end else if (release_count > 0 && release_count < 4) begin
        release_count++;
      end
      start <= launch;

      // SYNCHRONIZERS, FREE RUNNING
      for (int i = 0; i < LANES; i++) begin
        sync_q[i] = (mode == MODE_REPLAY && playback) ? playback_tap(i) : meta[i];
        if (hold[i] > 0) begin
          hold[i]--;
        end else if (freeze[i]) begin
          if (i == jump_lane) begin
            meta[i] = far_last[i];
          end
        end else if (now - far_change[i] < slip_window * period && $urandom_range(1, 0) == 1) begin
          meta[i] = far_previous[i];
        end else begin
          meta[i] = far_last[i];
        end
      end
      jump_lane = -1;
      if (walk_prob > 0 && mode == MODE_RECORD) begin
        walk_taps();
      end
    end

    // OUTPUTS
    for (int i = 0; i < LANES; i++) begin
      tap_ptr[5*i +: 5] <= sync_q[i];
      own_bin[5*i +: 5] <= 5'(own[i]);
      own_gray[5*i +: 5] <= bin2gray(5'(own[i]));
    end
    previous_edge = now;
  end

  // LOG QUERIES FOR THE REVIEW CASES
  // Largest movement of one lane between the last domain cycle before a stall and the end of the stall.
  function automatic int most_stall_movement();
    int most;
    int step;
    most = 0;
    for (int n = 1; n < cycle_clock.size(); n++) begin
      if (cycle_clock[n] - cycle_clock[n - 1] > 1) begin
        for (int i = 0; i < LANES; i++) begin
          step = (int'(log_tap[cycle_clock[n] - 1][5*i +: 5]) - int'(log_tap[cycle_clock[n - 1]][5*i +: 5])) & 31;
          if (step > most) begin
            most = step;
          end
        end
      end
    end
    return most;
  endfunction

  // Stalled clock cycles before cycle 0, while the live taps catch up with the START pointers.
  function automatic int start_stalls();
    int count;
    count = 0;
    while (count < log_stall.size() && log_stall[count]) begin
      count++;
    end
    return count;
  endfunction

  // Largest distance by which a live tap was behind its START pointer at the start of replay.
  function automatic int start_distance(input logic [56:0] start_lo, input logic [56:0] start_hi);
    logic [4:0] start_pointer;
    int most;
    int distance;
    most = 0;
    for (int i = 0; i < LANES && log_tap.size() > 0; i++) begin
      start_pointer = i < 6 ? start_lo[24 + 5*i +: 5] : start_hi[24 + 5*(i-6) +: 5];
      distance = (int'(start_pointer) - int'(log_tap[0][5*i +: 5])) & 31;
      if (distance <= 16 && distance > most) begin
        most = distance;
      end
    end
    return most;
  endfunction

  function automatic bit matched_on(input int n);
    return n < cycle_clock.size() && log_match[cycle_clock[n]] && log_force[cycle_clock[n]];
  endfunction

  // A played-back tap leads the recorded pointer of the next domain cycle by up to playback_lead domain
  // cycles. It stays within 15 of the forces as they stood after the previous domain cycle, or exactly at a
  // recorded jump of 16, so that no forced pointer looks passed.
  function automatic logic [4:0] playback_tap(input int lane);
    int last;
    int behind;
    int coming;
    int ahead;
    int limit;
    last = record_seen.size() - 1;
    if (last < 0) begin
      return '0;
    end
    behind = int'(gray2bin(record_seen[cycle > 0 ? (cycle - 1 < last ? cycle - 1 : last) : 0][5*lane +: 5]));
    coming = int'(gray2bin(record_seen[cycle < last ? cycle : last][5*lane +: 5]));
    ahead = int'(gray2bin(record_seen[cycle + playback_lead < last ? cycle + playback_lead : last][5*lane +: 5]));
    limit = (coming - behind) & 31;
    if (limit < 15) begin
      limit = 15;
    end
    ahead = (ahead - behind) & 31;
    return bin2gray(5'(behind + (ahead < limit ? ahead : limit)));
  endfunction

  // REFERENCE RECORD FROM THE LOG
  function automatic logic [56:0] event_data(input logic [59:0] advance_in, input int delta, input bit pre,
                                             input bit fault, input bit quiet);
    logic [56:0] data;
    data = '0;
    data[1:0] = 2'(DOMAIN);
    data[17:2] = 16'(delta);
    for (int i = 0; i < LANES; i++) begin
      data[18 + 3*i +: 3] = advance_in[5*i +: 3];
    end
    data[54] = pre;
    data[55] = fault;
    data[56] = quiet;
    return data;
  endfunction

  // The pre-advance words of a stall depend on FIFO room that the pins do not show, so a pre-advance
  // word of the record is taken in the first stalled cycle whose pending movement it matches.
  task automatic build_reference(input logic [56:0] actual [$]);
    int first;
    int n;
    int last;
    int stall_words;
    logic [59:0] reference;
    logic [59:0] live;
    logic [59:0] advance;
    logic [59:0] carried;
    logic [56:0] candidate;
    logic [29:0] payload;
    int step;
    bit moved;
    bit big;
    bit fault;

    ref_data.delete();
    ref_cycle.delete();
    ref_clock.delete();
    ref_type.delete();
    event_at.delete();
    ref_note.delete();

    first = -1;
    for (int k = 0; k < log_tap.size(); k++) begin
      if (!log_stall[k]) begin
        first = k;
        break;
      end
    end
    if (first < 0) begin
      return;
    end

    reference = log_tap[first];
    payload = '0;
    for (int i = 0; i < 6; i++) begin
      payload[5*i +: 5] = reference[5*i +: 5];
    end
    ref_data.push_back(marker_word(KIND_START_LO, DOMAIN, 16'd0, payload));
    payload = '0;
    for (int i = 6; i < LANES; i++) begin
      payload[5*(i-6) +: 5] = reference[5*i +: 5];
    end
    ref_data.push_back(marker_word(KIND_START_HI, DOMAIN, 16'd0, payload));
    for (int j = 0; j < 2; j++) begin
      ref_cycle.push_back(0);
      ref_clock.push_back(first);
      ref_type.push_back(0);
      ref_note.push_back(0);
    end

    n = 0;
    last = 0;
    stall_words = 0;
    for (int k = first + 1; k < log_tap.size(); k++) begin
      live = log_tap[k];
      advance = '0;
      carried = '0;
      moved = 0;
      big = 0;
      fault = 0;
      for (int i = 0; i < LANES; i++) begin
        step = (int'(live[5*i +: 5]) - int'(reference[5*i +: 5])) & 31;
        if (step != 0) begin
          moved = 1;
        end
        if (step >= 4) begin
          big = 1;
        end
        if (step > 7) begin
          fault = 1;
          step = 7;
        end
        advance[5*i +: 5] = 5'(step);
      end

      if (log_stall[k]) begin
        // PRE-ADVANCE WORD, BELONGING TO THE NEXT DOMAIN CYCLE
        if (big && ref_data.size() < actual.size()) begin
          candidate = event_data(advance, n + 1 - last, 1, 0, 0);
          if (actual[ref_data.size()] == candidate) begin
            ref_data.push_back(candidate);
            ref_cycle.push_back(n + 1);
            ref_clock.push_back(k);
            ref_type.push_back(2);
            stall_words++;
            ref_note.push_back(stall_words);
            last = n + 1;
            for (int i = 0; i < LANES; i++) begin
              reference[5*i +: 5] = reference[5*i +: 5] + advance[5*i +: 3];
            end
          end
        end
      end else begin
        n++;
        if (moved) begin
          ref_data.push_back(event_data(advance, n - last, 0, fault, 0));
          ref_cycle.push_back(n);
          ref_clock.push_back(k);
          ref_type.push_back(1);
          ref_note.push_back(int'(fault && k > 0 && log_stall[k - 1]));
          event_at[n] = 1;
          last = n;
          reference = live;
        end else if (n - last == 65535) begin
          ref_data.push_back(event_data('0, 65535, 0, 0, 1));
          ref_cycle.push_back(n);
          ref_clock.push_back(k);
          ref_type.push_back(3);
          ref_note.push_back(0);
          last = n;
        end
        stall_words = 0;
      end
    end
  endtask

  // TAP WALK
  // Each lane stays within 16 of its live pointer of the last domain cycle, as a queue of 16 entries does
  // while its reading domain is stopped. Steps are decided at the edge that ends a cycle, by that cycle's stall.
  function automatic int walk_room(input int lane);
    return 16 - ((walk_live[lane] - walk_base[lane]) & 31);
  endfunction

  function automatic void walk_taps();
    int step;
    int tries;
    if (release_count < 4) begin
      for (int i = 0; i < LANES; i++) begin
        walk_live[i] = int'(gray2bin(sync_q[i]));
        walk_base[i] = walk_live[i];
      end
      return;
    end

    if (!stall) begin
      for (int i = 0; i < LANES; i++) begin
        walk_base[i] = walk_live[i];
      end
      walk_step = 0;
      walk_lane = (walk_lane + 1) % LANES;
    end

    if (walk_turns && stall) begin
      tries = 0;
      while (walk_room(walk_lane) < 2 && tries < LANES) begin
        walk_lane = (walk_lane + 1) % LANES;
        walk_step = 0;
        tries++;
      end
      if (walk_room(walk_lane) >= 2) begin
        walk_live[walk_lane] = (walk_live[walk_lane] + 2) & 31;
        walk_step++;
        if (walk_step == 2) begin
          walk_step = 0;
          walk_lane = (walk_lane + 1) % LANES;
        end
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (int'($urandom_range(255, 0)) < walk_prob) begin
          step = $urandom_range(1, 0) == 1 ? 2 : 1;
          if (step > walk_room(i)) begin
            step = walk_room(i);
          end
          walk_live[i] = (walk_live[i] + step) & 31;
        end
      end
    end

    for (int i = 0; i < LANES; i++) begin
      sync_q[i] = bin2gray(5'(walk_live[i]));
    end
  endfunction

endmodule
