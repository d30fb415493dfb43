module masan_tb_axi_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  // CONTROL, SET BY THE TOP
  int          ready_probability = 224;   // out of 256
  int          gap_period = 0;            // cycles between refresh gaps, 0 for none
  int          gap_length = 300;
  bit          held = 0;                  // every channel waits, as in a refresh that does not end
  int          response_delay = 12;       // first B or R beat after this many cycles
  logic [39:0] region_base [3];
  int          region_bursts [3];         // bursts that may be written
  int          read_bursts [3];           // bursts that may be read
  int          b_error_burst [3] = '{-1, -1, -1};  // answer this burst of each ID with SLVERR
  int          r_error_id = -1;
  int          r_error_burst = -1;
  bit          writes_allowed = 1;        // low in replay, which must not write
  bit          b_held = 0;                // write responses wait, every other channel runs on

  // RESULTS
  int          errors = 0;
  logic [127:0] dram [logic [35:0]];
  int          write_count [3];           // bursts accepted on AW since cleared
  int          read_count [3];
  int          written_ok [3];            // bursts answered OKAY
  int          beats_written = 0;
  int          beats_read = 0;
  realtime     r_error_time = -1.0;       // handshake of the last error beat on R

  // STATE
  bit          trace = 0;                 // +trace_axi prints every burst and read beat
  typedef struct {
    logic [39:0] address;
    int          id;
    bit          error;
  } burst_t;

  typedef struct {
    int          id;
    logic [1:0]  response;
    logic [39:0] address;
    longint      due;
  } response_t;

  typedef struct {
    int          id;
    logic [39:0] address;
    int          beat;
    longint      due;
    bit          error;
  } read_t;

  burst_t      write_queue [$];
  logic [127:0] early_beats [$];
  bit          early_last [$];
  int          beat_index = 0;
  // One queue each for all IDs: Verilator loses pushes into an array of queues from a task.
  response_t   responses [$];
  read_t       reads [$];
  bit          outstanding [logic [39:0]];
  longint      cycle = 0;
  bit          was_reset = 0;
  int          reset_edges = 0;
  realtime     reset_fall = 0.0;          // an edge in the same time step may not see the reset
  int          read_id = 0;
  bit          b_pending = 0;
  bit          r_pending = 0;

  // MANAGER SIGNALS AT THE PREVIOUS EDGE
  bit          previous_awvalid = 0;
  bit          previous_awready = 0;
  logic [51:0] previous_aw = '0;
  bit          previous_wvalid = 0;
  bit          previous_wready = 0;
  logic [144:0] previous_w = '0;
  bit          previous_arvalid = 0;
  bit          previous_arready = 0;
  logic [51:0] previous_ar = '0;

  // W GAP, SET BY THE TOP
  int          wready_hold = 0;           // cycles left in which wready stays low

  initial begin
    for (int d = 0; d < 3; d++) begin
      region_base[d] = 40'(d) << 20;
      region_bursts[d] = 4096;
      read_bursts[d] = 0;
      write_count[d] = 0;
      read_count[d] = 0;
      written_ok[d] = 0;
    end
    trace = $test$plusargs("trace_axi");
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    arready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 12) begin
      $display("BENCH FAIL %0t axi: %s", $realtime, text);
    end
  endfunction

  function automatic bit in_gap();
    if (held) begin
      return 1;
    end
    if (gap_period <= 0) begin
      return 0;
    end
    return (cycle % gap_period) >= (gap_period - gap_length);
  endfunction

  function automatic bit chance(input int probability);
    return int'($urandom_range(255, 0)) < probability;
  endfunction

  task automatic clear_counts();
    for (int d = 0; d < 3; d++) begin
      write_count[d] = 0;
      read_count[d] = 0;
      written_ok[d] = 0;
    end
  endtask

  function automatic logic [127:0] read_beat(input logic [39:0] address);
    if (!dram.exists(address[39:4])) begin
      fail($sformatf("read of DRAM never written at %h", address));
      return '0;
    end
    return dram[address[39:4]];
  endfunction

  // Words are stored per 16-byte beat; the top reads them as 64-bit words.
  function automatic logic [63:0] word_at(input logic [39:0] address);
    logic [127:0] beat;
    if (!dram.exists(address[39:4])) begin
      return '0;
    end
    beat = dram[address[39:4]];
    return address[3] ? beat[127:64] : beat[63:0];
  endfunction

  function automatic void poke_bit(input logic [39:0] address, input int bit_index);
    logic [127:0] beat;
    beat = dram[address[39:4]];
    beat[(address[3] ? 64 : 0) + bit_index] = ~beat[(address[3] ? 64 : 0) + bit_index];
    dram[address[39:4]] = beat;
  endfunction

  // WRITE ADDRESS CHECKS
  function automatic void accept_aw();
    burst_t burst;
    int id;
    logic [39:0] expected;
    id = int'(awid);
    if (trace) begin
      $display("%0t axi AW id %0d address %h", $realtime, id, awaddr);
    end
    if (!writes_allowed) begin
      fail($sformatf("AW to %h in replay", awaddr));
    end
    if (awlen != 8'd15 || awsize != 3'd4 || awburst != 2'd1 || awaddr[7:0] != 8'd0) begin
      fail($sformatf("AW shape len %0d size %0d burst %0d address %h", awlen, awsize, awburst, awaddr));
    end
    if (id > 2) begin
      fail($sformatf("AW with ID %0d", id));
      return;
    end
    expected = region_base[id] + (40'(write_count[id]) << 8);
    if (awaddr != expected) begin
      fail($sformatf("AW ID %0d burst %0d at %h, expected the next burst of its region at %h", id,
                     write_count[id], awaddr, expected));
    end
    if (write_count[id] >= region_bursts[id]) begin
      fail($sformatf("AW ID %0d past its region of %0d bursts", id, region_bursts[id]));
    end
    if (outstanding.exists(awaddr)) begin
      fail($sformatf("second write to %h while the first is outstanding", awaddr));
    end
    outstanding[awaddr] = 1;
    burst.address = awaddr;
    burst.id = id;
    burst.error = (write_count[id] == b_error_burst[id]);
    write_count[id]++;
    write_queue.push_back(burst);
  endfunction

  // W BEATS AGAINST THEIR BURSTS
  function automatic void pair_beats();
    response_t response;
    while (write_queue.size() > 0 && early_beats.size() > 0) begin
      if (early_last[0] != (beat_index == 15)) begin
        fail($sformatf("wlast %0d on beat %0d", early_last[0], beat_index));
      end
      if (!write_queue[0].error) begin
        dram[write_queue[0].address[39:4] + 36'(beat_index)] = early_beats[0];
      end
      void'(early_beats.pop_front());
      void'(early_last.pop_front());
      beat_index++;
      if (beat_index == 16) begin
        beat_index = 0;
        response.id = write_queue[0].id;
        response.response = write_queue[0].error ? 2'b10 : 2'b00;
        response.address = write_queue[0].address;
        response.due = cycle + longint'(response_delay) + longint'($urandom_range(20, 0));
        responses.push_back(response);
        void'(write_queue.pop_front());
      end
    end
    if (write_queue.size() == 0 && early_beats.size() > 16) begin
      fail("W data ran more than one burst ahead of its AW transfer");
    end
  endfunction

  // READ ADDRESS CHECKS
  function automatic void accept_ar();
    read_t burst;
    int id;
    logic [39:0] expected;
    id = int'(arid);
    if (arlen != 8'd15 || arsize != 3'd4 || arburst != 2'd1 || araddr[7:0] != 8'd0) begin
      fail($sformatf("AR shape len %0d size %0d burst %0d address %h", arlen, arsize, arburst, araddr));
    end
    if (id > 2) begin
      fail($sformatf("AR with ID %0d", id));
      return;
    end
    expected = region_base[id] + (40'(read_count[id]) << 8);
    if (araddr != expected) begin
      fail($sformatf("AR ID %0d burst %0d at %h, expected %h", id, read_count[id], araddr, expected));
    end
    if (read_count[id] >= read_bursts[id]) begin
      fail($sformatf("AR ID %0d beyond the %0d recorded bursts", id, read_bursts[id]));
    end
    if (trace) begin
      $display("%0t axi AR id %0d address %h first beat %h", $realtime, id, araddr, word_at(araddr + 8), word_at(araddr));
    end
    burst.id = id;
    burst.address = araddr;
    burst.beat = 0;
    burst.due = cycle + longint'(response_delay) + longint'($urandom_range(20, 0));
    burst.error = (id == r_error_id && read_count[id] == r_error_burst);
    read_count[id]++;
    reads.push_back(burst);
  endfunction

  function automatic int first_response(input int id);
    foreach (responses[i]) begin
      if (responses[i].id == id) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int first_read(input int id);
    foreach (reads[i]) begin
      if (reads[i].id == id) begin
        return i;
      end
    end
    return -1;
  endfunction

  always @(negedge rst_n) begin
    reset_fall = $realtime;
  end

  always @(posedge clk) begin
    int choices [$];
    int pick;
    int index;

    cycle++;
    if (!rst_n) begin
      // Outputs of the manager are judged from the second edge of a reset on.
      if (reset_edges >= 1 && (awvalid || wvalid || arvalid || bready || rready)) begin
        fail($sformatf("AXI valid or ready high in reset: aw %0d w %0d ar %0d b %0d r %0d", awvalid, wvalid,
                       arvalid, bready, rready));
      end
      if ($realtime > reset_fall) begin
        reset_edges++;
      end
      was_reset = 1;
      write_queue.delete();
      early_beats.delete();
      early_last.delete();
      beat_index = 0;
      outstanding.delete();
      responses.delete();
      reads.delete();
      previous_awvalid = 0;
      previous_wvalid = 0;
      previous_arvalid = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      b_pending = 0;
      r_pending = 0;
    end else if (was_reset) begin
      reset_edges = 0;

      // HELD TRANSFERS
      if (previous_awvalid && !previous_awready && (!awvalid || previous_aw != {awid, awaddr, awlen})) begin
        fail("AW changed before it was accepted");
      end
      if (previous_wvalid && !previous_wready && (!wvalid || previous_w != {wdata, wstrb, wlast})) begin
        fail("W changed before it was accepted");
      end
      if (previous_arvalid && !previous_arready && (!arvalid || previous_ar != {arid, araddr, arlen})) begin
        fail("AR changed before it was accepted");
      end
      previous_awvalid = awvalid;
      previous_awready = awready;
      previous_aw = {awid, awaddr, awlen};
      previous_wvalid = wvalid;
      previous_wready = wready;
      previous_w = {wdata, wstrb, wlast};
      previous_arvalid = arvalid;
      previous_arready = arready;
      previous_ar = {arid, araddr, arlen};

      // TRANSFERS AT THIS EDGE
      if (awvalid && awready) begin
        accept_aw();
      end
      if (wvalid && wready) begin
        if (wstrb != 16'hffff) begin
          fail($sformatf("write strobe %h", wstrb));
        end
        early_beats.push_back(wdata);
        early_last.push_back(wlast);
        beats_written++;
      end
      pair_beats();
      if (arvalid && arready) begin
        accept_ar();
      end
      if (bvalid && bready) begin
        index = first_response(int'(bid));
        outstanding.delete(responses[index].address);
        if (responses[index].response == 2'b00) begin
          written_ok[int'(bid)]++;
        end
        responses.delete(index);
        b_pending = 0;
      end
      if (rvalid && rready) begin
        index = first_read(read_id);
        if (trace) begin
          $display("%0t axi R id %0d beat %0d data %h last %0d", $realtime, rid, reads[index].beat, rdata, rlast);
        end
        beats_read++;
        if (rresp[1]) begin
          r_error_time = $realtime;
        end
        reads[index].beat++;
        if (reads[index].beat == 16) begin
          reads.delete(index);
        end
        r_pending = 0;
      end

      // READY
      awready <= !in_gap() && chance(ready_probability);
      wready <= !in_gap() && wready_hold == 0 && chance(ready_probability);
      if (wready_hold > 0) begin
        wready_hold--;
      end
      arready <= !in_gap() && chance(ready_probability);

      // WRITE RESPONSE, RANDOM ORDER BETWEEN IDS
      if (!b_pending && !in_gap() && !b_held) begin
        choices.delete();
        for (int d = 0; d < 3; d++) begin
          index = first_response(d);
          if (index >= 0 && responses[index].due <= cycle) begin
            choices.push_back(index);
          end
        end
        if (choices.size() > 0) begin
          pick = choices[$urandom_range(choices.size() - 1, 0)];
          bid <= 4'(responses[pick].id);
          bresp <= responses[pick].response;
          b_pending = 1;
        end
      end
      bvalid <= b_pending;

      // READ DATA, INTERLEAVED BETWEEN IDS
      if (!r_pending && !in_gap()) begin
        choices.delete();
        for (int d = 0; d < 3; d++) begin
          index = first_read(d);
          if (index >= 0 && reads[index].due <= cycle) begin
            choices.push_back(index);
          end
        end
        if (choices.size() > 0) begin
          pick = choices[$urandom_range(choices.size() - 1, 0)];
          read_id = reads[pick].id;
          rid <= 4'(reads[pick].id);
          rdata <= read_beat(reads[pick].address + 40'(reads[pick].beat * 16));
          rresp <= (reads[pick].error && reads[pick].beat == 0) ? 2'b10 : 2'b00;
          rlast <= reads[pick].beat == 15;
          r_pending = 1;
        end
      end
      rvalid <= r_pending;
    end
  end

endmodule
