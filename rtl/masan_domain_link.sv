// Control levels into a domain, and its status and counters back into mclk.
module masan_domain_link (
  // MCLK SIDE
  input  logic        mclk,
  input  logic        mrst_n,
  input  logic        arm_m,               // one cycle at an arm
  input  logic [13:0] config_m,            // registered levels
  output logic        disarm_seen_m,       // the domain has seen the last disarm
  output logic [10:0] status_m,
  output logic        domain_reset_m,      // the domain is in reset
  input  logic [2:0]  taken_m,             // status flags that mclk has seen
  output logic [31:0] events_m,
  output logic [31:0] stalls_m,

  // DOMAIN SIDE
  input  logic        dclk,
  input  logic        drst_n,
  output logic [13:0] config_d,
  output logic        count_clear,         // a new arm or a reset of mclk, so the counts restart
  output logic [2:0]  taken_d,
  input  logic [10:0] status_d,
  input  logic [31:0] asm_events,
  input  logic [31:0] asm_stalls,
  input  logic [31:0] sched_events,
  input  logic [31:0] sched_stalls
);

  // CONTROL LEVELS
  // The levels are static or change one at a time between register
  // accesses, and the watermark only changes while the domain is not armed.
  masan_sync #(.WIDTH(14)) u_config_sync (
    .clk   (dclk),
    .rst_n (drst_n),
    .d     (config_m),
    .q     (config_d)
  );

  // STATUS LEVELS
  // Running (bit 0) and replaying (bit 4) are decoded in the domain and
  // are registered here. The other bits already leave domain flops and
  // cross as they are, which brings an end request to mclk a cycle sooner.
  logic [10:0] status_q;
  logic [10:0] status_sync;
  logic        running_q;
  logic        replaying_q;
  logic        domain_up;
  logic        domain_up_m;

  always_ff @(posedge dclk) begin
    if (!drst_n) begin
      running_q <= 1'b0;
      replaying_q <= 1'b0;
      domain_up <= 1'b0;
    end else begin
      running_q <= status_d[0];
      replaying_q <= status_d[4];
      domain_up <= 1'b1;
    end
  end

  assign status_q = {status_d[10:5], replaying_q, status_d[3:1], running_q};

  masan_sync #(.WIDTH(11)) u_status_sync (
    .clk   (mclk),
    .rst_n (mrst_n),
    .d     (status_q),
    .q     (status_sync)
  );

  // STATUS HANDSHAKE
  // The chain carries the inverse of taken_m and has no reset. Every
  // reset of the domain lasts longer than the chain, so the chain holds
  // taken_m's value before a flag can first be set.
  logic [2:0] taken_n;

  masan_sync #(.WIDTH(3), .RESET(1'b0)) u_status_taken_sync (
    .clk   (dclk),
    .rst_n (drst_n),
    .d     (~taken_m),
    .q     (taken_n)
  );

  assign taken_d = ~taken_n;

  // ARM ECHO
  // From an arm until the domain's echo rises, the status reads as zero, so
  // no level left from the last run counts in this one. The domain clears
  // its status a cycle before it raises the echo.
  logic armed_d;
  logic echo;
  logic echo_m;
  logic armed_m;
  logic live;

  always_ff @(posedge dclk) begin
    if (!drst_n) begin
      armed_d <= 1'b0;
      echo <= 1'b0;
    end else begin
      armed_d <= config_d[0] || config_d[1];
      echo <= armed_d;
    end
  end

  masan_sync u_echo_sync (
    .clk   (mclk),
    .rst_n (mrst_n),
    .d     (echo),
    .q     (echo_m)
  );

  // An echo counts only while the arm level is out, and the level leaves
  // only with the echo low, so the echo of the last run is never taken
  assign armed_m = config_m[0] || config_m[1];

  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      live <= 1'b0;
    end else begin
      if (arm_m) begin
        live <= 1'b0;
      end else if (echo_m && armed_m) begin
        live <= 1'b1;
      end
    end
  end

  // DISARM SEEN
  // The echo is trusted only once the arm level has been low for longer
  // than the round trip through both synchronizers (10 mclk cycles for
  // nclk), because a level that was high only briefly may not have echoed
  // yet. An arm written just after a run's end then leaves at most 11
  // cycles late and reaches nclk within 16 ns of the write, while reg_ack
  // needs at least 21 ns.
  localparam logic [3:0] DISARM_CYCLES = 4'd11;

  logic [3:0] disarm_age;

  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      disarm_age <= '0;
    end else if (armed_m) begin
      disarm_age <= '0;
    end else if (disarm_age != DISARM_CYCLES) begin
      disarm_age <= disarm_age + 4'd1;
    end
  end

  assign disarm_seen_m = (disarm_age == DISARM_CYCLES) && !echo_m;

  assign status_m = status_sync & {11{live && !arm_m}};

  masan_sync u_up_sync (
    .clk   (mclk),
    .rst_n (mrst_n),
    .d     (domain_up),
    .q     (domain_up_m)
  );

  assign domain_reset_m = !domain_up_m;

  // MCLK RESET
  // A reset of mclk alone clears the domain's counts and snapshot, so that
  // EVENTS and STALLS read their reset value afterwards. The chain has no
  // reset, because a reset of the domain alone must keep the counts.
  logic mclk_up;
  logic mclk_up_d;

  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      mclk_up <= 1'b0;
    end else begin
      mclk_up <= 1'b1;
    end
  end

  masan_sync #(.RESET(1'b0)) u_mclk_up_sync (
    .clk   (dclk),
    .rst_n (drst_n),
    .d     (mclk_up),
    .q     (mclk_up_d)
  );

  // COUNT RESTART
  // The arm and replay-mode levels take a second chain without reset, so
  // the counts restart at an arm but not when the domain leaves its own
  // reset in the middle of a run
  logic [2:0] count_levels;
  logic       count_armed;
  logic       count_replay;

  masan_sync #(.WIDTH(3), .RESET(1'b0)) u_count_sync (
    .clk   (dclk),
    .rst_n (drst_n),
    .d     ({config_m[6], config_m[1:0]}),
    .q     (count_levels)
  );

  always_ff @(posedge dclk) begin
    if (!mclk_up_d) begin
      count_armed <= 1'b0;
    end else begin
      count_armed <= count_levels[0] || count_levels[1];
    end
  end

  assign count_replay = count_levels[2];
  assign count_clear = !mclk_up_d || ((count_levels[0] || count_levels[1]) && !count_armed);

  // COUNTER SNAPSHOTS
  // The domain loads a new snapshot only after mclk has taken the last one,
  // so the snapshot is stable whenever mclk reads it.
  logic [63:0] snapshot;
  logic        snapshot_toggle;
  logic        taken_toggle;
  logic        taken_toggle_d;
  logic        snapshot_toggle_m;

  masan_sync #(.RESET(1'b0)) u_taken_sync (
    .clk   (dclk),
    .rst_n (drst_n),
    .d     (taken_toggle),
    .q     (taken_toggle_d)
  );

  // The snapshot follows mclk's reset, not the domain's, so it goes on
  // through a reset of the domain alone and keeps the counts readable
  always_ff @(posedge dclk) begin
    if (!mclk_up_d) begin
      snapshot <= '0;
      snapshot_toggle <= 1'b0;
    end else if (taken_toggle_d == snapshot_toggle) begin
      snapshot <= count_replay ? {sched_stalls, sched_events} : {asm_stalls, asm_events};
      snapshot_toggle <= !snapshot_toggle;
    end
  end

  masan_sync u_snapshot_sync (
    .clk   (mclk),
    .rst_n (mrst_n),
    .d     (snapshot_toggle),
    .q     (snapshot_toggle_m)
  );

  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      taken_toggle <= 1'b0;
      events_m <= '0;
      stalls_m <= '0;
    end else if (snapshot_toggle_m != taken_toggle) begin
      taken_toggle <= snapshot_toggle_m;
      events_m <= snapshot[31:0];
      stalls_m <= snapshot[63:32];
    end
  end

endmodule
