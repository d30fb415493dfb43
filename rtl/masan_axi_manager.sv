// AXI4 manager that spills the ring segments to DRAM in record and fills them in replay.
module masan_axi_manager (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 replay,             // ring mode
  input  logic                 arm,                // one cycle at an arm
  input  logic                 fill_enable,        // replay armed and not ended
  input  logic [2:0][31:0]     region_base,        // address bits 39:8
  input  logic [2:0][19:0]     recorded_len,

  // RING
  input  logic [2:0][9:0]      segment_count,
  input  logic [2:0][9:0]      segment_pairs,
  output logic                 spill_read,
  output logic [1:0]           spill_domain,
  input  logic                 spill_data_valid,
  input  logic [127:0]         spill_data,
  output logic                 fill_valid,
  output logic [1:0]           fill_domain,
  output logic [127:0]         fill_pair,
  input  logic                 fill_ready,

  // STATUS
  output logic [2:0][19:0]     written_bursts,     // OKAY write responses before the first error
  output logic [2:0]           spill_idle,
  output logic                 fill_idle,
  output logic [2:0]           write_error,        // one cycle per error response on B
  output logic                 read_error,         // one cycle at the first error response of a burst on R
  output logic [1:0]           read_error_domain,

  // AXI4
  output logic [3:0]           axi_awid,
  output logic [39:0]          axi_awaddr,
  output logic [7:0]           axi_awlen,
  output logic [2:0]           axi_awsize,
  output logic [1:0]           axi_awburst,
  output logic                 axi_awvalid,
  input  logic                 axi_awready,
  output logic [127:0]         axi_wdata,
  output logic [15:0]          axi_wstrb,
  output logic                 axi_wlast,
  output logic                 axi_wvalid,
  input  logic                 axi_wready,
  input  logic [3:0]           axi_bid,
  input  logic [1:0]           axi_bresp,
  input  logic                 axi_bvalid,
  output logic                 axi_bready,
  output logic [3:0]           axi_arid,
  output logic [39:0]          axi_araddr,
  output logic [7:0]           axi_arlen,
  output logic [2:0]           axi_arsize,
  output logic [1:0]           axi_arburst,
  output logic                 axi_arvalid,
  input  logic                 axi_arready,
  input  logic [3:0]           axi_rid,
  input  logic [127:0]         axi_rdata,
  input  logic [1:0]           axi_rresp,
  input  logic                 axi_rlast,
  input  logic                 axi_rvalid,
  output logic                 axi_rready
);

  // Every burst is INCR, 16 beats of 16 bytes, with every strobe set
  localparam logic [7:0] BURST_LEN = 8'd15;
  localparam logic [2:0] BURST_SIZE = 3'd4;
  localparam logic [1:0] BURST_INCR = 2'd1;

  assign axi_awlen = BURST_LEN;
  assign axi_awsize = BURST_SIZE;
  assign axi_awburst = BURST_INCR;
  assign axi_wstrb = '1;
  assign axi_arlen = BURST_LEN;
  assign axi_arsize = BURST_SIZE;
  assign axi_arburst = BURST_INCR;

  // CHANNEL SLICES
  // W is paced by credit and B and R are read through valid alone, so
  // their counts and W's ready are left unread. Only bit 1 of a response
  // tells an error (SLVERR, DECERR) from OKAY.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        w_in_ready;
  logic [2:0]  b_count;
  logic [2:0]  r_count;
  logic [5:0]  b_out_data;
  logic [134:0] r_out_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        aw_in_valid;
  logic [33:0] aw_in_data;
  logic        aw_in_ready;
  logic [2:0]  aw_count;
  logic        w_in_valid;
  logic [128:0] w_in_data;
  logic [2:0]  w_count;
  logic        b_out_valid;
  logic        ar_in_valid;
  logic [33:0] ar_in_data;
  logic        ar_in_ready;
  logic [2:0]  ar_count;
  logic        r_out_valid;
  logic        r_out_ready;

  masan_axi_queue #(.WIDTH(34), .DEPTH(2)) u_aw_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (aw_in_valid),
    .in_data   (aw_in_data),
    .in_ready  (aw_in_ready),
    .out_valid (axi_awvalid),
    .out_data  ({axi_awid[1:0], axi_awaddr[39:8]}),
    .out_ready (axi_awready),
    .count     (aw_count)
  );

  // W holds five beats so that a ring read can be issued every cycle
  // against its three cycles of read latency.
  masan_axi_queue #(.WIDTH(129), .DEPTH(5)) u_w_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (w_in_valid),
    .in_data   (w_in_data),
    .in_ready  (w_in_ready),
    .out_valid (axi_wvalid),
    .out_data  ({axi_wlast, axi_wdata}),
    .out_ready (axi_wready),
    .count     (w_count)
  );

  masan_axi_queue #(.WIDTH(6), .DEPTH(2)) u_b_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (axi_bvalid),
    .in_data   ({axi_bid, axi_bresp}),
    .in_ready  (axi_bready),
    .out_valid (b_out_valid),
    .out_data  (b_out_data),
    .out_ready (1'b1),
    .count     (b_count)
  );

  masan_axi_queue #(.WIDTH(34), .DEPTH(2)) u_ar_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (ar_in_valid),
    .in_data   (ar_in_data),
    .in_ready  (ar_in_ready),
    .out_valid (axi_arvalid),
    .out_data  ({axi_arid[1:0], axi_araddr[39:8]}),
    .out_ready (axi_arready),
    .count     (ar_count)
  );

  masan_axi_queue #(.WIDTH(135), .DEPTH(2)) u_r_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (axi_rvalid),
    .in_data   ({axi_rid, axi_rresp, axi_rlast, axi_rdata}),
    .in_ready  (axi_rready),
    .out_valid (r_out_valid),
    .out_data  (r_out_data),
    .out_ready (r_out_ready),
    .count     (r_count)
  );

  // Bursts are aligned to 256 bytes and the ID is the domain number
  assign axi_awaddr[7:0] = 8'd0;
  assign axi_araddr[7:0] = 8'd0;
  assign axi_awid[3:2] = 2'd0;
  assign axi_arid[3:2] = 2'd0;

  // MODE
  // The ring mode changes only at an arm. A copy is kept here, near the
  // burst choice, and no burst starts in the arm cycle while it catches up.
  logic replay_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_q <= 1'b0;
    end else begin
      replay_q <= replay;
    end
  end

  // SPILL CHOICE
  // A new burst starts only once the previous AW has left, so W beats lead
  // their AW by at most one burst.
  logic [2:0][31:0] spill_address;
  logic [2:0][3:0]  write_outstanding;
  logic             spill_active;
  logic [1:0]       spill_active_domain;
  logic [4:0]       spill_beats_left;
  logic [1:0]       last_spill;
  logic             spill_start;
  logic [1:0]       spill_start_domain;
  logic [1:0]       spill_inflight;

  always_comb begin
    spill_start = 1'b0;
    spill_start_domain = 2'd0;
    for (int step = 1; step <= 3; step++) begin
      logic [1:0] d;
      d = 2'((int'(last_spill) + step) % 3);
      if (!spill_start && !replay_q && !arm && !spill_active && (aw_count == 3'd0) && aw_in_ready
          && (segment_count[d] >= 10'd16) && (write_outstanding[d] != 4'd15)) begin
        spill_start = 1'b1;
        spill_start_domain = d;
      end
    end
  end

  assign aw_in_valid = spill_start;
  assign aw_in_data = {spill_start_domain, spill_address[spill_start_domain]};

  // SPILL READS
  logic [2:0] read_age;                  // reads issued one to three cycles ago
  assign spill_inflight = {1'b0, read_age[0]} + {1'b0, read_age[1]} + {1'b0, read_age[2]};
  assign spill_read = spill_active
                   && (({1'b0, w_count} + {2'd0, spill_inflight}) < 4'd5);
  assign spill_domain = spill_active_domain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_active <= 1'b0;
      spill_active_domain <= '0;
      spill_beats_left <= '0;
      last_spill <= 2'd2;
      read_age <= '0;
    end else begin
      read_age <= {read_age[1:0], spill_read};
      if (spill_start) begin
        spill_active <= 1'b1;
        spill_active_domain <= spill_start_domain;
        spill_beats_left <= 5'd16;
        last_spill <= spill_start_domain;
      end else if (spill_read) begin
        spill_beats_left <= spill_beats_left - 5'd1;
        if (spill_beats_left == 5'd1) begin
          spill_active <= 1'b0;
        end
      end
    end
  end

  // W BEATS
  logic [3:0] w_beat;
  assign w_in_valid = spill_data_valid;
  assign w_in_data = {(w_beat == 4'd15), spill_data};

  always_ff @(posedge clk) begin
    if (!rst_n || arm) begin
      w_beat <= '0;
    end else if (spill_data_valid) begin
      w_beat <= w_beat + 4'd1;
    end
  end

  // WRITE RESPONSES
  logic       b_error;
  logic [2:0] write_failed;

  assign b_error = b_out_data[1];

  for (genvar d = 0; d < 3; d++) begin : g_write
    logic started;
    logic answered;
    assign started = spill_start && (spill_start_domain == 2'(d));
    assign answered = b_out_valid && (b_out_data[5:2] == 4'(d));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spill_address[d] <= '0;
        write_outstanding[d] <= '0;
        written_bursts[d] <= '0;
        write_failed[d] <= 1'b0;
        write_error[d] <= 1'b0;
      end else begin
        write_error[d] <= answered && b_error;
        write_outstanding[d] <= write_outstanding[d] + {3'd0, started} - {3'd0, answered};
        if (arm) begin
          spill_address[d] <= region_base[d];
          written_bursts[d] <= '0;
          write_failed[d] <= 1'b0;
        end else begin
          if (started) begin
            spill_address[d] <= spill_address[d] + 32'd1;
          end
          if (answered && b_error) begin
            write_failed[d] <= 1'b1;
          end else if (answered && !write_failed[d]) begin
            written_bursts[d] <= written_bursts[d] + 20'd1;
          end
        end
      end
    end

    assign spill_idle[d] = (segment_count[d] < 10'd16)
                        && !(spill_active && (spill_active_domain == 2'(d)))
                        && (write_outstanding[d] == 4'd0);
  end

  // FILL CHOICE
  // A read burst is issued only when its segment has room for all of it, so
  // a full segment never holds the shared R channel.
  logic [2:0][31:0] fill_address;
  logic [2:0][19:0] fill_issued;
  logic [2:0][9:0]  fill_reserved;
  logic [2:0]       fill_room;           // registered room for one more burst
  logic [5:0]       read_outstanding;
  logic [1:0]       last_fill;
  logic             fill_start;
  logic [1:0]       fill_start_domain;

  always_comb begin
    fill_start = 1'b0;
    fill_start_domain = 2'd0;
    for (int step = 1; step <= 3; step++) begin
      logic [1:0] d;
      d = 2'((int'(last_fill) + step) % 3);
      if (!fill_start && replay_q && !arm && fill_enable && ar_in_ready && (ar_count == 3'd0)
          && fill_room[d] && (read_outstanding != 6'd63)) begin
        fill_start = 1'b1;
        fill_start_domain = d;
      end
    end
  end

  assign ar_in_valid = fill_start;
  assign ar_in_data = {fill_start_domain, fill_address[fill_start_domain]};

  // READ DATA
  // From an error response on, the beats of that burst are dropped and
  // replay is ended by the registers.
  logic [3:0]   r_id;
  logic         r_error;
  logic         r_last;
  logic [127:0] r_data;
  logic         r_known;
  logic [2:0]   r_dropping;              // rest of a failed burst, by domain
  logic         r_drop;

  assign r_id = r_out_data[134:131];
  assign r_error = r_out_data[130];
  assign r_last = r_out_data[128];
  assign r_data = r_out_data[127:0];
  assign r_known = (r_id < 4'd3);

  assign r_drop = !r_known || r_error || r_dropping[r_id[1:0]];
  assign fill_valid = r_out_valid && !r_drop;
  assign fill_domain = r_id[1:0];
  assign fill_pair = r_data;
  assign r_out_ready = fill_ready || r_drop;

  logic r_accept;
  assign r_accept = r_out_valid && r_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_outstanding <= '0;
      last_fill <= 2'd2;
      read_error <= 1'b0;
      read_error_domain <= '0;
      r_dropping <= '0;
    end else begin
      read_error <= r_accept && r_known && r_error && !r_dropping[r_id[1:0]];
      read_error_domain <= r_id[1:0];
      for (int d = 0; d < 3; d++) begin
        if (r_accept && (r_id == 4'(d))) begin
          r_dropping[d] <= (r_error || r_dropping[d]) && !r_last;
        end
      end
      read_outstanding <= read_outstanding + {5'd0, fill_start} - {5'd0, r_accept && r_last};
      if (fill_start) begin
        last_fill <= fill_start_domain;
      end
    end
  end

  // A landed beat leaves the reservation a cycle late, which keeps the R
  // handshake out of the adder.
  //
  // Whether a domain has room for the next burst is registered from the
  // segment count of this cycle and the reservation and issue count of the
  // next, both for a burst issued now and for none, so the choice starts
  // from flops. A landing pair is then counted once, in the reservation,
  // and pairs read meanwhile only make the room look smaller.
  for (genvar d = 0; d < 3; d++) begin : g_fill
    logic        issued;
    logic        landed;
    logic        landed_q;
    logic [10:0] held;                   // pairs in the segment or reserved next cycle, before this issue
    logic        room_idle;
    logic        room_issued;

    assign issued = fill_start && (fill_start_domain == 2'(d));
    assign landed = r_accept && r_known && (r_id[1:0] == 2'(d));
    assign held = {1'b0, segment_count[d]} + {1'b0, fill_reserved[d]} - {10'd0, landed_q};
    assign room_idle = (fill_issued[d] != recorded_len[d])
                    && ((held + 11'd16) <= {1'b0, segment_pairs[d]});
    assign room_issued = ((fill_issued[d] + 20'd1) != recorded_len[d])
                      && ((held + 11'd32) <= {1'b0, segment_pairs[d]});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_address[d] <= '0;
        fill_issued[d] <= '0;
        fill_reserved[d] <= '0;
        landed_q <= 1'b0;
        fill_room[d] <= 1'b0;
      end else if (arm) begin
        fill_address[d] <= region_base[d];
        fill_issued[d] <= '0;
        fill_reserved[d] <= '0;
        landed_q <= 1'b0;
        fill_room[d] <= (recorded_len[d] != 20'd0) && (segment_pairs[d] >= 10'd16);
      end else begin
        landed_q <= landed;
        fill_room[d] <= issued ? room_issued : room_idle;
        if (issued) begin
          fill_address[d] <= fill_address[d] + 32'd1;
          fill_issued[d] <= fill_issued[d] + 20'd1;
        end
        fill_reserved[d] <= fill_reserved[d] + (issued ? 10'd16 : 10'd0) - {9'd0, landed_q};
      end
    end
  end

  assign fill_idle = (read_outstanding == 6'd0);

endmodule
