// Control levels into a domain, and its status and counters back into mclk.
module masan_domain_link (
  // MCLK SIDE
  input  logic        mclk,
  input  logic        mrst_n,
  input  logic [13:0] config_m,            // registered levels
  output logic [10:0] status_m,
  output logic        domain_reset_m,      // the domain is in reset
  output logic [31:0] events_m,
  output logic [31:0] stalls_m,

  // DOMAIN SIDE
  input  logic        dclk,
  input  logic        drst_n,
  output logic [13:0] config_d,
  input  logic [10:0] status_d,
  input  logic        count_replay,        // count the scheduler, not the assembler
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
  logic [10:0] status_q;
  logic        domain_up;
  logic        domain_up_m;

  always_ff @(posedge dclk) begin
    if (!drst_n) begin
      status_q <= '0;
      domain_up <= 1'b0;
    end else begin
      status_q <= status_d;
      domain_up <= 1'b1;
    end
  end

  masan_sync #(.WIDTH(11)) u_status_sync (
    .clk   (mclk),
    .rst_n (mrst_n),
    .d     (status_q),
    .q     (status_m)
  );

  masan_sync u_up_sync (
    .clk   (mclk),
    .rst_n (mrst_n),
    .d     (domain_up),
    .q     (domain_up_m)
  );

  assign domain_reset_m = !domain_up_m;

  // COUNTER SNAPSHOTS
  // The domain loads a new snapshot only after mclk has taken the last one,
  // so the snapshot is stable whenever mclk reads it.
  logic [63:0] snapshot;
  logic        snapshot_toggle;
  logic        taken_toggle;
  logic        taken_toggle_d;
  logic        snapshot_toggle_m;

  masan_sync u_taken_sync (
    .clk   (dclk),
    .rst_n (drst_n),
    .d     (taken_toggle),
    .q     (taken_toggle_d)
  );

  always_ff @(posedge dclk) begin
    if (!drst_n) begin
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
