// Register file, run control and status in mclk.
module masan_regs (
  input  logic                 clk,
  input  logic                 rst_n,

  // ACCESS
  input  logic                 access,             // one cycle per register access
  input  logic                 access_we,
  input  logic [9:0]           access_addr,
  input  logic [31:0]          access_wdata,
  output logic [31:0]          access_rdata,       // the cycle after access

  // RUN CONTROL
  output logic                 rec_arm,
  output logic                 replay_mode,        // the last arm was a replay arm
  output logic                 arm,                // one cycle, with the arm bit
  output logic                 run_end,            // one cycle as the last domain ends
  output logic                 steer_enable,       // replay armed and not ended
  output logic [2:0][13:0]     domain_config,      // registered levels for each domain
  input  logic [2:0]           disarm_seen,        // the domain has seen its last disarm
  output logic [2:0][31:0]     region_base,
  output logic [2:0][19:0]     region_len,
  output logic [2:0][5:0]      segment_size,

  // DOMAIN STATUS, MCLK VIEW
  input  logic [2:0]           asm_running,
  input  logic [2:0]           asm_lane_fault,
  input  logic [2:0]           asm_overflow,
  input  logic [2:0]           sched_replaying,
  input  logic [2:0]           sched_end_req,
  input  logic [2:0][2:0]      sched_end_cause,
  input  logic [2:0]           sched_ecc_corrected,
  input  logic [2:0]           sched_ecc_double,
  input  logic [2:0]           domain_reset,
  input  logic [2:0][31:0]     events,
  input  logic [2:0][31:0]     stalls,

  // RECORD PATH STATUS
  input  logic [2:0]           kill,
  input  logic [2:0]           closed,
  input  logic [2:0]           spill_idle,
  input  logic                 fill_idle,
  input  logic [2:0][19:0]     written_bursts,
  input  logic [2:0]           region_full,
  input  logic [2:0]           axi_write_error,
  input  logic                 axi_read_error,
  input  logic [1:0]           axi_read_domain,
  output logic [2:0][19:0]     recorded_len,

  // STATUS HANDSHAKE, ONE BIT A DOMAIN
  output logic [2:0]           lane_fault_last,     // the flag as registered here
  output logic [2:0]           ecc_corrected_last,
  output logic [2:0]           ecc_double_last
);

  localparam logic [31:0] BLOCK_ID = 32'h4D52_5045;

  localparam logic [2:0] CAUSE_STOP = 3'd0;
  localparam logic [2:0] CAUSE_RESET = 3'd4;
  localparam logic [2:0] CAUSE_READ = 3'd5;

  // REGISTERS
  logic              rep_arm;
  logic              drop;
  logic              stop_req;
  logic [2:0][6:0]   watermark;
  logic [2:0]        ended;
  logic              replay_end;
  logic [1:0]        end_domain;
  logic [2:0]        end_cause;
  logic              cause_pending;
  logic [1:0]        cause_wait;
  logic [3:0]        settle;
  logic              axi_err;
  logic              region_full_flag;
  logic              ecc_corr;
  logic              ecc_double;
  logic [2:0]        lane_fault;
  logic [2:0]        overflow;
  logic [2:0]        domain_reset_flag;
  logic              config_err;
  logic [2:0]        overflow_last;

  // ACCESS DECODE
  logic        write;
  logic [1:0]  index;
  logic        index_valid;
  logic        run_active;
  logic        write_ctrl;
  logic        write_status;
  logic        write_config;
  logic [5:0]  group;

  assign write = access && access_we;
  assign index = access_addr[1:0];
  assign index_valid = (access_addr[1:0] != 2'd3);
  assign group = access_addr[7:2];
  assign run_active = rec_arm || rep_arm;
  assign write_ctrl = write && (access_addr == 10'h001) && !run_end;
  assign write_status = write && (access_addr == 10'h002);
  assign write_config = write && !run_active && index_valid && (access_addr[9:8] == 2'd0);

  // ARMING
  logic       ask_record;
  logic       ask_replay;
  logic       ask_stop;
  logic [7:0] segment_total;
  logic       arm_record;
  logic       arm_replay;
  logic       arm_refused;

  assign ask_record = access_wdata[0];
  assign ask_replay = access_wdata[1];
  assign ask_stop = access_wdata[3];
  assign segment_total = {2'b00, segment_size[0]} + {2'b00, segment_size[1]} + {2'b00, segment_size[2]};
  assign arm_refused = write_ctrl && !run_active && (ask_record != ask_replay) && (segment_total > 8'd32);
  assign arm_record = write_ctrl && !run_active && ask_record && !ask_replay && !arm_refused;
  assign arm_replay = write_ctrl && !run_active && ask_replay && !ask_record && !arm_refused;

  // FRESH STATUS
  // An arm clears the mem domain's status two cycles later, and the links
  // of the other domains hold theirs at zero from the arm on. Domain status
  // is therefore ignored in those two cycles.
  logic       arm_q;
  logic       status_blank;
  logic [2:0] end_request;
  logic [2:0] replaying;
  logic [2:0] recording;

  assign status_blank = arm || arm_q;
  assign end_request = sched_end_req & {3{!status_blank}};
  assign replaying = sched_replaying & {3{!status_blank}};
  assign recording = asm_running & {3{!status_blank}};

  // END OF RUN
  logic [2:0] record_done;
  logic       replay_settled;
  logic       replay_break;
  logic [1:0] break_domain;
  logic       break_by_reset;
  logic       break_by_read;

  for (genvar d = 0; d < 3; d++) begin : g_done
    assign record_done[d] = closed[d] && spill_idle[d];
  end

  assign replay_settled = replay_end && (settle == 4'd15);
  assign run_end = (rec_arm && (&record_done))
                || (rep_arm && replay_settled && !(|replaying) && fill_idle);

  always_comb begin
    replay_break = 1'b0;
    break_domain = 2'd0;
    break_by_reset = 1'b0;
    break_by_read = 1'b0;
    for (int d = 2; d >= 0; d--) begin
      if (end_request[d] || domain_reset[d]) begin
        replay_break = 1'b1;
        break_domain = 2'(d);
        break_by_reset = domain_reset[d];
      end
    end
    if (!replay_break && axi_read_error) begin
      replay_break = 1'b1;
      break_domain = axi_read_domain;
      break_by_read = 1'b1;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_arm <= 1'b0;
      rep_arm <= 1'b0;
      drop <= 1'b0;
      replay_mode <= 1'b0;
      arm <= 1'b0;
      arm_q <= 1'b0;
      stop_req <= 1'b0;
      ended <= '0;
      replay_end <= 1'b0;
      end_domain <= '0;
      end_cause <= '0;
      cause_pending <= 1'b0;
      cause_wait <= '0;
      settle <= '0;
    end else begin
      arm <= arm_record || arm_replay;
      arm_q <= arm;

      if (write_ctrl && !run_active && !(ask_record && ask_replay)) begin
        drop <= access_wdata[2];
      end

      if (arm_record || arm_replay) begin
        rec_arm <= arm_record;
        rep_arm <= arm_replay;
        replay_mode <= arm_replay;
        stop_req <= 1'b0;
        ended <= '0;
        replay_end <= 1'b0;
        end_domain <= '0;
        end_cause <= '0;
        cause_pending <= 1'b0;
        settle <= '0;
      end else if (run_end) begin
        rec_arm <= 1'b0;
        rep_arm <= 1'b0;
        ended <= '1;
      end else begin
        if (write_ctrl && run_active && ask_stop) begin
          stop_req <= 1'b1;
        end

        // In record a domain has ended once its last burst is answered
        if (rec_arm) begin
          ended <= ended | record_done;
        end

        // In replay the first break ends every domain
        if (rep_arm && !replay_end) begin
          if (replay_break) begin
            replay_end <= 1'b1;
            end_domain <= break_domain;
            end_cause <= break_by_read ? CAUSE_READ : CAUSE_RESET;
            cause_pending <= !break_by_reset && !break_by_read;
            cause_wait <= '0;
          end else if (write_ctrl && ask_stop) begin
            replay_end <= 1'b1;
            end_domain <= 2'd0;
            end_cause <= CAUSE_STOP;
          end
        end

        // The cause code crosses beside its request, so it is read two cycles later
        if (cause_pending) begin
          cause_wait <= cause_wait + 2'd1;
          if (cause_wait == 2'd2) begin
            end_cause <= sched_end_cause[end_domain];
            cause_pending <= 1'b0;
          end
        end

        if (replay_end && (settle != 4'd15)) begin
          settle <= settle + 4'd1;
        end

        if (rep_arm && replay_settled) begin
          ended <= ended | ~replaying;
        end
      end
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 3; d++) begin
        region_base[d] <= {18'd0, 2'(d), 12'd0};
        region_len[d] <= 20'd4096;
        recorded_len[d] <= '0;
      end
      segment_size[0] <= 6'd12;
      segment_size[1] <= 6'd10;
      segment_size[2] <= 6'd10;
      watermark[0] <= 7'd16;
      watermark[1] <= 7'd16;
      watermark[2] <= 7'd16;
    end else begin
      if (write_config) begin
        case (group)
          6'h04: region_base[index] <= access_wdata;
          6'h05: region_len[index] <= access_wdata[19:0];
          6'h06: begin
            if (!run_end) begin
              recorded_len[index] <= access_wdata[19:0];
            end
          end
          6'h07: segment_size[index] <= access_wdata[5:0];
          6'h08: watermark[index] <= access_wdata[6:0];
          default: begin
          end
        endcase
      end
      if (run_end && rec_arm) begin
        recorded_len <= written_bursts;
      end
    end
  end

  // STICKY STATUS
  // A clearing write loses to a set in the same cycle. A bit is set on a
  // rising edge of its domain's flag. The cpu and noc flags of lane fault
  // and ECC stay high in their domain until the registered copy here
  // returns to it, and the mem flags last one cycle for each occurrence,
  // so every occurrence after the previous one has ended gives a new edge.
  logic [29:16] clear_bits;
  assign clear_bits = write_status ? access_wdata[29:16] : 14'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_err <= 1'b0;
      region_full_flag <= 1'b0;
      ecc_corr <= 1'b0;
      ecc_double <= 1'b0;
      lane_fault <= '0;
      overflow <= '0;
      domain_reset_flag <= '0;
      config_err <= 1'b0;
      ecc_corrected_last <= '0;
      ecc_double_last <= '0;
      lane_fault_last <= '0;
      overflow_last <= '0;
    end else begin
      ecc_corrected_last <= sched_ecc_corrected;
      ecc_double_last <= sched_ecc_double;
      lane_fault_last <= asm_lane_fault;
      overflow_last <= asm_overflow;

      axi_err <= (|axi_write_error) || axi_read_error || (axi_err && !clear_bits[16]);
      region_full_flag <= (|region_full) || (region_full_flag && !clear_bits[17]);
      ecc_corr <= (|(sched_ecc_corrected & ~ecc_corrected_last)) || (ecc_corr && !clear_bits[18]);
      ecc_double <= (|(sched_ecc_double & ~ecc_double_last)) || (ecc_double && !clear_bits[19]);
      lane_fault <= (asm_lane_fault & ~lane_fault_last) | (lane_fault & ~clear_bits[22:20]);
      overflow <= (asm_overflow & ~overflow_last) | (overflow & ~clear_bits[25:23]);
      domain_reset_flag <= (domain_reset & {3{run_active}}) | (domain_reset_flag & ~clear_bits[28:26]);
      config_err <= arm_refused || (config_err && !clear_bits[29]);
    end
  end

  // STATUS WORD
  // The end of replay is shown only once its cause has arrived, so that
  // REPLAY_END never reads 1 beside a provisional cause
  logic [2:0]  running;
  logic        end_shown;
  logic [5:0]  end_fields;
  logic [31:0] status;

  assign running = ((recording & {3{rec_arm}}) | (replaying & {3{rep_arm}})) & ~ended;
  assign end_shown = replay_end && !cause_pending;
  assign end_fields = end_shown ? {end_cause, end_domain, 1'b1} : 6'd0;
  assign status = {2'b00, config_err, domain_reset_flag, overflow, lane_fault,
                   ecc_double, ecc_corr, region_full_flag, axi_err,
                   4'd0, end_fields, ended, running};

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_rdata <= '0;
    end else if (access) begin
      access_rdata <= '0;
      if (access_addr == 10'h000) begin
        access_rdata <= BLOCK_ID;
      end else if (access_addr == 10'h001) begin
        access_rdata <= {29'd0, drop, rep_arm, rec_arm};
      end else if (access_addr == 10'h002) begin
        access_rdata <= status;
      end else if ((access_addr[9:8] == 2'd0) && index_valid) begin
        case (group)
          6'h04: access_rdata <= region_base[index];
          6'h05: access_rdata <= {12'd0, region_len[index]};
          6'h06: access_rdata <= {12'd0, recorded_len[index]};
          6'h07: access_rdata <= {26'd0, segment_size[index]};
          6'h08: access_rdata <= {25'd0, watermark[index]};
          6'h09: access_rdata <= events[index];
          6'h0A: access_rdata <= stalls[index];
          default: begin
          end
        endcase
      end
    end
  end

  // DOMAIN LEVELS
  // Every level that crosses to a domain leaves a flop. Stop, kill and
  // replay end are qualified by the domain's own arm level so that an arm
  // never meets a stale stop. The replay end level is taken from the
  // condition that sets replay_end, so it leaves for the domains in the
  // same cycle as replay_end itself.
  // An arm accepted soon after a run's end is held back from a domain
  // until its link reports the disarm seen, because a low of one mclk
  // cycle can fall between two edges of the domain's synchronizer.
  logic       replay_end_set;
  logic [2:0] arm_open;                  // the domain may take the current arm
  logic [2:0] domain_rec_arm;
  logic [2:0] domain_rep_arm;

  assign replay_end_set = rep_arm && !replay_end && (replay_break || (write_ctrl && ask_stop));

  for (genvar d = 0; d < 3; d++) begin : g_arm
    assign arm_open[d] = domain_config[d][0] || domain_config[d][1] || disarm_seen[d];
    assign domain_rec_arm[d] = rec_arm && arm_open[d];
    assign domain_rep_arm[d] = rep_arm && arm_open[d];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      domain_config <= '0;
      steer_enable <= 1'b0;
    end else begin
      steer_enable <= rep_arm && !replay_end;
      for (int d = 0; d < 3; d++) begin
        domain_config[d] <= {watermark[d],
                             replay_mode,
                             (replay_end || replay_end_set) && domain_rep_arm[d],
                             kill[d] && domain_rec_arm[d],
                             stop_req && domain_rec_arm[d],
                             drop,
                             domain_rep_arm[d],
                             domain_rec_arm[d]};
      end
    end
  end

endmodule
