// Deterministic-replay engine for 32 clock-domain crossings.
module masan_rpe #(
  parameter int SCHED_DEPTH = 4
) (
  // CLOCKS AND RESETS
  input  logic         mclk,
  input  logic         cclk,
  input  logic         nclk,
  input  logic         rclk,
  input  logic         mrst_n,
  input  logic         crst_n,
  input  logic         nrst_n,
  input  logic         rrst_n,

  // WEST: TAPS AND STARTS
  input  logic [59:0]  cpu_tap_ptr,
  input  logic [59:0]  noc_tap_ptr,
  input  logic [39:0]  mem_tap_ptr,
  input  logic         cpu_start,
  input  logic         noc_start,
  input  logic         mem_start,

  // EAST: FORCE AND STALL
  output logic [59:0]  cpu_force_ptr,
  output logic [11:0]  cpu_force_en,
  output logic         cpu_match,
  output logic         cpu_stall,
  output logic [59:0]  noc_force_ptr,
  output logic [11:0]  noc_force_en,
  output logic         noc_match,
  output logic         noc_stall,
  output logic [39:0]  mem_force_ptr,
  output logic [7:0]   mem_force_en,
  output logic         mem_match,
  output logic         mem_stall,

  // SOUTH: AXI4 MANAGER
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // NORTH: REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // NORTH: TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESET SYNCHRONIZERS
  logic m_rst_n;
  logic c_rst_n;
  logic n_rst_n;
  logic r_rst_n;

  masan_reset_sync u_mrst_sync (
    .clk       (mclk),
    .rst_in_n  (mrst_n),
    .test_mode (test_mode),
    .rst_out_n (m_rst_n)
  );

  masan_reset_sync u_crst_sync (
    .clk       (cclk),
    .rst_in_n  (crst_n),
    .test_mode (test_mode),
    .rst_out_n (c_rst_n)
  );

  masan_reset_sync u_nrst_sync (
    .clk       (nclk),
    .rst_in_n  (nrst_n),
    .test_mode (test_mode),
    .rst_out_n (n_rst_n)
  );

  masan_reset_sync u_rrst_sync (
    .clk       (rclk),
    .rst_in_n  (rrst_n),
    .test_mode (test_mode),
    .rst_out_n (r_rst_n)
  );

  // Scan chains are stitched by the flow, which connects scan_in and
  // scan_out, so scan_in has no reader in the RTL
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_in_unread;
  assign scan_in_unread = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // REGISTER PORT AND REGISTERS
  logic             access;
  logic             access_we;
  logic [9:0]       access_addr;
  logic [31:0]      access_wdata;
  logic [31:0]      access_rdata;
  logic             rec_arm;
  logic             replay_mode;
  logic             arm;
  logic             run_end;
  logic             steer_enable;
  logic [2:0][13:0] domain_config;
  logic [2:0][31:0] region_base;
  logic [2:0][19:0] region_len;
  logic [2:0][19:0] recorded_len;
  logic [2:0][5:0]  segment_size;

  masan_reg_port u_reg_port (
    .rclk         (rclk),
    .rrst_n       (r_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .mclk         (mclk),
    .mrst_n       (m_rst_n),
    .access       (access),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  // DOMAIN LEVELS
  // Bits of a domain's control word: 0 rec_arm, 1 rep_arm, 2 drop, 3 stop,
  // 4 kill, 5 replay end, 6 replay counters, 13:7 watermark. Status word:
  // 0 running, 1 ended, 2 lane fault, 3 overflow, 4 replaying, 5 end request,
  // 8:6 end cause, 9 corrected, 10 double-bit error.
  logic [13:0]      cpu_config;
  logic [13:0]      noc_config;
  logic [13:0]      mem_config;
  logic [10:0]      cpu_status;
  logic [10:0]      noc_status;
  logic [10:0]      mem_status;
  logic [2:0][10:0] status_m;
  logic [2:0]       domain_reset;
  logic [2:0]       lane_fault_taken;
  logic [2:0]       ecc_corrected_taken;
  logic [2:0]       ecc_double_taken;
  logic [2:0]       cpu_taken;
  logic [2:0]       noc_taken;
  logic [2:0][31:0] events;
  logic [2:0][31:0] stalls;
  logic [2:0]       disarm_seen;

  assign mem_config = domain_config[2];
  assign status_m[2] = mem_status;
  assign domain_reset[2] = 1'b0;
  assign disarm_seen[2] = 1'b1;                  // mem runs on mclk and sees every disarm

  // CPU DOMAIN
  logic        cpu_push;
  logic [63:0] cpu_push_word;
  logic [6:0]  cpu_free_entries;
  logic        cpu_rec_stall;
  logic        cpu_start_edge;
  logic [59:0] cpu_live_ptr;
  logic        cpu_in_valid;
  logic [63:0] cpu_in_word;
  logic        cpu_in_ready;
  logic [31:0] cpu_asm_events;
  logic [31:0] cpu_asm_stalls;
  logic [31:0] cpu_sched_events;
  logic [31:0] cpu_sched_stalls;
  logic        cpu_count_clear;

  masan_assembler #(.LANES(12), .DOMAIN(2'd0)) u_cpu_assembler (
    .clk          (cclk),
    .rst_n        (c_rst_n),
    .scan_en      (scan_en),
    .tap_ptr      (cpu_tap_ptr),
    .start        (cpu_start),
    .rec_arm      (cpu_config[0]),
    .rep_arm      (cpu_config[1]),
    .drop_mode    (cpu_config[2]),
    .stop_req     (cpu_config[3]),
    .kill         (cpu_config[4]),
    .watermark    (cpu_config[13:7]),
    .free_entries (cpu_free_entries),
    .stall_pin    (cpu_stall),
    .count_clear  (cpu_count_clear),
    .push         (cpu_push),
    .push_word    (cpu_push_word),
    .rec_stall    (cpu_rec_stall),
    .start_edge   (cpu_start_edge),
    .live_ptr     (cpu_live_ptr),
    .running      (cpu_status[0]),
    .ended        (cpu_status[1]),
    .lane_fault   (cpu_status[2]),
    .lane_fault_taken (cpu_taken[0]),
    .overflow     (cpu_status[3]),
    .event_count  (cpu_asm_events),
    .stall_count  (cpu_asm_stalls)
  );

  masan_scheduler #(.LANES(12), .DOMAIN(2'd0), .SCHED_DEPTH(SCHED_DEPTH)) u_cpu_scheduler (
    .clk           (cclk),
    .rst_n         (c_rst_n),
    .scan_en       (scan_en),
    .rep_arm       (cpu_config[1]),
    .replay_end    (cpu_config[5]),
    .start_edge    (cpu_start_edge),
    .live_ptr      (cpu_live_ptr),
    .rec_stall     (cpu_rec_stall),
    .count_clear   (cpu_count_clear),
    .in_valid      (cpu_in_valid),
    .in_word       (cpu_in_word),
    .in_ready      (cpu_in_ready),
    .force_ptr     (cpu_force_ptr),
    .force_en      (cpu_force_en),
    .match         (cpu_match),
    .stall         (cpu_stall),
    .end_req       (cpu_status[5]),
    .end_cause     (cpu_status[8:6]),
    .replaying     (cpu_status[4]),
    .ecc_corrected (cpu_status[9]),
    .ecc_double    (cpu_status[10]),
    .ecc_corrected_taken (cpu_taken[1]),
    .ecc_double_taken    (cpu_taken[2]),
    .event_count   (cpu_sched_events),
    .stall_count   (cpu_sched_stalls)
  );

  masan_domain_link u_cpu_link (
    .mclk           (mclk),
    .mrst_n         (m_rst_n),
    .arm_m          (arm),
    .config_m       (domain_config[0]),
    .disarm_seen_m  (disarm_seen[0]),
    .status_m       (status_m[0]),
    .domain_reset_m (domain_reset[0]),
    .taken_m        ({ecc_double_taken[0], ecc_corrected_taken[0], lane_fault_taken[0]}),
    .events_m       (events[0]),
    .stalls_m       (stalls[0]),
    .dclk           (cclk),
    .drst_n         (c_rst_n),
    .config_d       (cpu_config),
    .count_clear    (cpu_count_clear),
    .taken_d        (cpu_taken),
    .status_d       (cpu_status),
    .asm_events     (cpu_asm_events),
    .asm_stalls     (cpu_asm_stalls),
    .sched_events   (cpu_sched_events),
    .sched_stalls   (cpu_sched_stalls)
  );

  // NOC DOMAIN
  logic        noc_push;
  logic [63:0] noc_push_word;
  logic [6:0]  noc_free_entries;
  logic        noc_rec_stall;
  logic        noc_start_edge;
  logic [59:0] noc_live_ptr;
  logic        noc_in_valid;
  logic [63:0] noc_in_word;
  logic        noc_in_ready;
  logic [31:0] noc_asm_events;
  logic [31:0] noc_asm_stalls;
  logic [31:0] noc_sched_events;
  logic [31:0] noc_sched_stalls;
  logic        noc_count_clear;

  masan_assembler #(.LANES(12), .DOMAIN(2'd1)) u_noc_assembler (
    .clk          (nclk),
    .rst_n        (n_rst_n),
    .scan_en      (scan_en),
    .tap_ptr      (noc_tap_ptr),
    .start        (noc_start),
    .rec_arm      (noc_config[0]),
    .rep_arm      (noc_config[1]),
    .drop_mode    (noc_config[2]),
    .stop_req     (noc_config[3]),
    .kill         (noc_config[4]),
    .watermark    (noc_config[13:7]),
    .free_entries (noc_free_entries),
    .stall_pin    (noc_stall),
    .count_clear  (noc_count_clear),
    .push         (noc_push),
    .push_word    (noc_push_word),
    .rec_stall    (noc_rec_stall),
    .start_edge   (noc_start_edge),
    .live_ptr     (noc_live_ptr),
    .running      (noc_status[0]),
    .ended        (noc_status[1]),
    .lane_fault   (noc_status[2]),
    .lane_fault_taken (noc_taken[0]),
    .overflow     (noc_status[3]),
    .event_count  (noc_asm_events),
    .stall_count  (noc_asm_stalls)
  );

  masan_scheduler #(.LANES(12), .DOMAIN(2'd1), .SCHED_DEPTH(SCHED_DEPTH)) u_noc_scheduler (
    .clk           (nclk),
    .rst_n         (n_rst_n),
    .scan_en       (scan_en),
    .rep_arm       (noc_config[1]),
    .replay_end    (noc_config[5]),
    .start_edge    (noc_start_edge),
    .live_ptr      (noc_live_ptr),
    .rec_stall     (noc_rec_stall),
    .count_clear   (noc_count_clear),
    .in_valid      (noc_in_valid),
    .in_word       (noc_in_word),
    .in_ready      (noc_in_ready),
    .force_ptr     (noc_force_ptr),
    .force_en      (noc_force_en),
    .match         (noc_match),
    .stall         (noc_stall),
    .end_req       (noc_status[5]),
    .end_cause     (noc_status[8:6]),
    .replaying     (noc_status[4]),
    .ecc_corrected (noc_status[9]),
    .ecc_double    (noc_status[10]),
    .ecc_corrected_taken (noc_taken[1]),
    .ecc_double_taken    (noc_taken[2]),
    .event_count   (noc_sched_events),
    .stall_count   (noc_sched_stalls)
  );

  masan_domain_link u_noc_link (
    .mclk           (mclk),
    .mrst_n         (m_rst_n),
    .arm_m          (arm),
    .config_m       (domain_config[1]),
    .disarm_seen_m  (disarm_seen[1]),
    .status_m       (status_m[1]),
    .domain_reset_m (domain_reset[1]),
    .taken_m        ({ecc_double_taken[1], ecc_corrected_taken[1], lane_fault_taken[1]}),
    .events_m       (events[1]),
    .stalls_m       (stalls[1]),
    .dclk           (nclk),
    .drst_n         (n_rst_n),
    .config_d       (noc_config),
    .count_clear    (noc_count_clear),
    .taken_d        (noc_taken),
    .status_d       (noc_status),
    .asm_events     (noc_asm_events),
    .asm_stalls     (noc_asm_stalls),
    .sched_events   (noc_sched_events),
    .sched_stalls   (noc_sched_stalls)
  );

  // MEM DOMAIN
  logic        mem_push;
  logic [63:0] mem_push_word;
  logic [6:0]  mem_free_entries;
  logic        mem_rec_stall;
  logic        mem_start_edge;
  logic [39:0] mem_live_ptr;
  logic        mem_in_valid;
  logic [63:0] mem_in_word;
  logic        mem_in_ready;
  logic [31:0] mem_asm_events;
  logic [31:0] mem_asm_stalls;
  logic [31:0] mem_sched_events;
  logic [31:0] mem_sched_stalls;
  logic        mem_count_clear;

  assign mem_count_clear = !m_rst_n || arm;

  masan_assembler #(.LANES(8), .DOMAIN(2'd2)) u_mem_assembler (
    .clk          (mclk),
    .rst_n        (m_rst_n),
    .scan_en      (scan_en),
    .tap_ptr      (mem_tap_ptr),
    .start        (mem_start),
    .rec_arm      (mem_config[0]),
    .rep_arm      (mem_config[1]),
    .drop_mode    (mem_config[2]),
    .stop_req     (mem_config[3]),
    .kill         (mem_config[4]),
    .watermark    (mem_config[13:7]),
    .free_entries (mem_free_entries),
    .stall_pin    (mem_stall),
    .count_clear  (mem_count_clear),
    .push         (mem_push),
    .push_word    (mem_push_word),
    .rec_stall    (mem_rec_stall),
    .start_edge   (mem_start_edge),
    .live_ptr     (mem_live_ptr),
    .running      (mem_status[0]),
    .ended        (mem_status[1]),
    .lane_fault   (mem_status[2]),
    .lane_fault_taken (1'b1),
    .overflow     (mem_status[3]),
    .event_count  (mem_asm_events),
    .stall_count  (mem_asm_stalls)
  );

  masan_scheduler #(.LANES(8), .DOMAIN(2'd2), .SCHED_DEPTH(SCHED_DEPTH)) u_mem_scheduler (
    .clk           (mclk),
    .rst_n         (m_rst_n),
    .scan_en       (scan_en),
    .rep_arm       (mem_config[1]),
    .replay_end    (mem_config[5]),
    .start_edge    (mem_start_edge),
    .live_ptr      (mem_live_ptr),
    .rec_stall     (mem_rec_stall),
    .count_clear   (mem_count_clear),
    .in_valid      (mem_in_valid),
    .in_word       (mem_in_word),
    .in_ready      (mem_in_ready),
    .force_ptr     (mem_force_ptr),
    .force_en      (mem_force_en),
    .match         (mem_match),
    .stall         (mem_stall),
    .end_req       (mem_status[5]),
    .end_cause     (mem_status[8:6]),
    .replaying     (mem_status[4]),
    .ecc_corrected (mem_status[9]),
    .ecc_double    (mem_status[10]),
    .ecc_corrected_taken (1'b1),
    .ecc_double_taken    (1'b1),
    .event_count   (mem_sched_events),
    .stall_count   (mem_sched_stalls)
  );

  assign events[2] = mem_config[6] ? mem_sched_events : mem_asm_events;
  assign stalls[2] = mem_config[6] ? mem_sched_stalls : mem_asm_stalls;

  // CROSSING FIFOS
  logic        cpu_record_valid;
  logic [63:0] cpu_record_word;
  logic        cpu_record_ready;
  logic        noc_record_valid;
  logic [63:0] noc_record_word;
  logic        noc_record_ready;
  logic        cpu_replay_push;
  logic [63:0] cpu_replay_word;
  logic [6:0]  cpu_replay_free;
  logic        noc_replay_push;
  logic [63:0] noc_replay_word;
  logic [6:0]  noc_replay_free;

  masan_async_fifo u_cpu_record_fifo (
    .scan_en      (scan_en),
    .wclk         (cclk),
    .wrst_n       (c_rst_n),
    .wflush       (1'b0),
    .push         (cpu_push),
    .push_word    (cpu_push_word),
    .free_entries (cpu_free_entries),
    .rclk         (mclk),
    .rrst_n       (m_rst_n),
    .rflush       (run_end),
    .pop_valid    (cpu_record_valid),
    .pop_word     (cpu_record_word),
    .pop_ready    (cpu_record_ready)
  );

  masan_async_fifo u_noc_record_fifo (
    .scan_en      (scan_en),
    .wclk         (nclk),
    .wrst_n       (n_rst_n),
    .wflush       (1'b0),
    .push         (noc_push),
    .push_word    (noc_push_word),
    .free_entries (noc_free_entries),
    .rclk         (mclk),
    .rrst_n       (m_rst_n),
    .rflush       (run_end),
    .pop_valid    (noc_record_valid),
    .pop_word     (noc_record_word),
    .pop_ready    (noc_record_ready)
  );

  masan_async_fifo u_cpu_replay_fifo (
    .scan_en      (scan_en),
    .wclk         (mclk),
    .wrst_n       (m_rst_n),
    .wflush       (run_end),
    .push         (cpu_replay_push),
    .push_word    (cpu_replay_word),
    .free_entries (cpu_replay_free),
    .rclk         (cclk),
    .rrst_n       (c_rst_n),
    .rflush       (1'b0),
    .pop_valid    (cpu_in_valid),
    .pop_word     (cpu_in_word),
    .pop_ready    (cpu_in_ready)
  );

  masan_async_fifo u_noc_replay_fifo (
    .scan_en      (scan_en),
    .wclk         (mclk),
    .wrst_n       (m_rst_n),
    .wflush       (run_end),
    .push         (noc_replay_push),
    .push_word    (noc_replay_word),
    .free_entries (noc_replay_free),
    .rclk         (nclk),
    .rrst_n       (n_rst_n),
    .rflush       (1'b0),
    .pop_valid    (noc_in_valid),
    .pop_word     (noc_in_word),
    .pop_ready    (noc_in_ready)
  );

  // MERGE
  logic [2:0]       kill;
  logic [2:0]       closed;
  logic [2:0]       region_full;
  logic [2:0]       write_error;
  logic [2:0][9:0]  segment_count;
  logic [2:0][9:0]  segment_pairs;
  logic             merge_valid;
  logic [1:0]       merge_domain;
  logic [127:0]     merge_pair;
  logic             merge_ready;

  masan_merge u_merge (
    .clk              (mclk),
    .rst_n            (m_rst_n),
    .scan_en          (scan_en),
    .recording        (rec_arm),
    .arm              (arm),
    .cpu_valid        (cpu_record_valid),
    .cpu_word         (cpu_record_word),
    .cpu_ready        (cpu_record_ready),
    .noc_valid        (noc_record_valid),
    .noc_word         (noc_record_word),
    .noc_ready        (noc_record_ready),
    .mem_push         (mem_push),
    .mem_push_word    (mem_push_word),
    .mem_free_entries (mem_free_entries),
    .domain_reset     (domain_reset),
    .domain_ended     ({mem_status[1], status_m[1][1], status_m[0][1]}),
    .axi_error        (write_error),
    .region_len       (region_len),
    .segment_count    (segment_count),
    .segment_pairs    (segment_pairs),
    .write_valid      (merge_valid),
    .write_domain     (merge_domain),
    .write_pair       (merge_pair),
    .write_ready      (merge_ready),
    .kill             (kill),
    .closed           (closed),
    .region_full      (region_full)
  );

  // TRACE RING
  logic         fill_valid;
  logic [1:0]   fill_domain;
  logic [127:0] fill_pair;
  logic         fill_ready;
  logic         spill_read;
  logic [1:0]   spill_domain;
  logic         spill_data_valid;
  logic [127:0] spill_data;

  masan_trace_ring u_ring (
    .clk              (mclk),
    .rst_n            (m_rst_n),
    .scan_en          (scan_en),
    .replay           (replay_mode),
    .arm              (arm),
    .steer_enable     (steer_enable),
    .segment_size     (segment_size),
    .recorded_len     (recorded_len),
    .segment_count    (segment_count),
    .segment_pairs    (segment_pairs),
    .merge_valid      (merge_valid),
    .merge_domain     (merge_domain),
    .merge_pair       (merge_pair),
    .merge_ready      (merge_ready),
    .fill_valid       (fill_valid),
    .fill_domain      (fill_domain),
    .fill_pair        (fill_pair),
    .fill_ready       (fill_ready),
    .spill_read       (spill_read),
    .spill_domain     (spill_domain),
    .spill_data_valid (spill_data_valid),
    .spill_data       (spill_data),
    .cpu_push         (cpu_replay_push),
    .cpu_push_word    (cpu_replay_word),
    .cpu_free_entries (cpu_replay_free),
    .noc_push         (noc_replay_push),
    .noc_push_word    (noc_replay_word),
    .noc_free_entries (noc_replay_free),
    .mem_valid        (mem_in_valid),
    .mem_word         (mem_in_word),
    .mem_ready        (mem_in_ready)
  );

  // AXI4 MANAGER
  logic [2:0][19:0] written_bursts;
  logic [2:0]       spill_idle;
  logic             fill_idle;
  logic             read_error;
  logic [1:0]       read_error_domain;

  masan_axi_manager u_axi (
    .clk               (mclk),
    .rst_n             (m_rst_n),
    .scan_en           (scan_en),
    .replay            (replay_mode),
    .arm               (arm),
    .fill_enable       (steer_enable),
    .region_base       (region_base),
    .recorded_len      (recorded_len),
    .segment_count     (segment_count),
    .segment_pairs     (segment_pairs),
    .spill_read        (spill_read),
    .spill_domain      (spill_domain),
    .spill_data_valid  (spill_data_valid),
    .spill_data        (spill_data),
    .fill_valid        (fill_valid),
    .fill_domain       (fill_domain),
    .fill_pair         (fill_pair),
    .fill_ready        (fill_ready),
    .written_bursts    (written_bursts),
    .spill_idle        (spill_idle),
    .fill_idle         (fill_idle),
    .write_error       (write_error),
    .read_error        (read_error),
    .read_error_domain (read_error_domain),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready)
  );

  // REGISTERS
  logic [2:0] asm_running;
  logic [2:0] asm_lane_fault;
  logic [2:0] asm_overflow;
  logic [2:0] sched_replaying;
  logic [2:0] sched_end_req;
  logic [2:0][2:0] sched_end_cause;
  logic [2:0] sched_ecc_corrected;
  logic [2:0] sched_ecc_double;

  for (genvar d = 0; d < 3; d++) begin : g_status
    assign asm_running[d] = status_m[d][0];
    assign asm_lane_fault[d] = status_m[d][2];
    assign asm_overflow[d] = status_m[d][3];
    assign sched_replaying[d] = status_m[d][4];
    assign sched_end_req[d] = status_m[d][5];
    assign sched_end_cause[d] = status_m[d][8:6];
    assign sched_ecc_corrected[d] = status_m[d][9];
    assign sched_ecc_double[d] = status_m[d][10];
  end

  masan_regs u_regs (
    .clk                 (mclk),
    .rst_n               (m_rst_n),
    .access              (access),
    .access_we           (access_we),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
    .rec_arm             (rec_arm),
    .replay_mode         (replay_mode),
    .arm                 (arm),
    .run_end             (run_end),
    .steer_enable        (steer_enable),
    .domain_config       (domain_config),
    .disarm_seen         (disarm_seen),
    .region_base         (region_base),
    .region_len          (region_len),
    .segment_size        (segment_size),
    .asm_running         (asm_running),
    .asm_lane_fault      (asm_lane_fault),
    .asm_overflow        (asm_overflow),
    .sched_replaying     (sched_replaying),
    .sched_end_req       (sched_end_req),
    .sched_end_cause     (sched_end_cause),
    .sched_ecc_corrected (sched_ecc_corrected),
    .sched_ecc_double    (sched_ecc_double),
    .domain_reset        (domain_reset),
    .events              (events),
    .stalls              (stalls),
    .kill                (kill),
    .closed              (closed),
    .spill_idle          (spill_idle),
    .fill_idle           (fill_idle),
    .written_bursts      (written_bursts),
    .region_full         (region_full),
    .axi_write_error     (write_error),
    .axi_read_error      (read_error),
    .axi_read_domain     (read_error_domain),
    .recorded_len        (recorded_len),
    .lane_fault_last     (lane_fault_taken),
    .ecc_corrected_last  (ecc_corrected_taken),
    .ecc_double_last     (ecc_double_taken)
  );

endmodule
