module masan_tb_vector
  import masan_tb_pkg::*;
#(
  parameter int DOMAIN = 0,
  parameter int LANES = 12
) (
  input  logic               clk,
  input  logic [5*LANES-1:0] force_ptr,
  input  logic [LANES-1:0]   force_en,
  input  logic               match,
  input  logic               stall,
  output logic [5*LANES-1:0] tap_ptr,
  output logic               start
);

  localparam int MODE_IDLE = 0;
  localparam int MODE_RECORD = 1;
  localparam int MODE_REPLAY = 2;

  // CONTROL AND RESULTS
  int           mode = MODE_IDLE;
  bit           launch = 0;
  bit           stall_free = 1;          // the record vector never stalls, so the block must not
  int           end_cycles = 7;          // ended clock cycles in which an output may still be high
  bit           at_last_line = 0;
  bit           replay_done = 0;
  int           errors = 0;
  logic [63:0]  words [$];
  logic [127:0] record_lines [$];
  logic [191:0] replay_lines [$];

  // STATE
  bit           started = 0;
  int           line = 0;
  int           left = 0;
  int           ended_cycles = 0;
  int           clock_cycle = 0;

  logic [63:0]  word_file [0:4095];
  logic [127:0] record_file [0:4095];
  logic [191:0] replay_file [0:4095];

  initial begin
    tap_ptr = '0;
    start = 1'b0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 12) begin
      $display("BENCH FAIL %0t vector domain %0d: %s", $realtime, DOMAIN, text);
    end
  endfunction

  task automatic load(input int number, input int word_count, input int record_count, input int replay_count);
    words.delete();
    record_lines.delete();
    replay_lines.delete();
    $readmemh($sformatf("tests/cases/vector_%0d_words.hex", number), word_file, 0, word_count - 1);
    $readmemh($sformatf("tests/cases/vector_%0d_record.hex", number), record_file, 0, record_count - 1);
    $readmemh($sformatf("tests/cases/vector_%0d_replay.hex", number), replay_file, 0, replay_count - 1);
    for (int i = 0; i < word_count; i++) begin
      words.push_back(word_file[i]);
    end
    for (int i = 0; i < record_count; i++) begin
      record_lines.push_back(record_file[i]);
    end
    for (int i = 0; i < replay_count; i++) begin
      replay_lines.push_back(replay_file[i]);
    end
  endtask

  task automatic begin_record();
    mode = MODE_RECORD;
    launch = 0;
    started = 0;
    line = 0;
    left = int'(record_lines[0][127:96]);
    at_last_line = 0;
    tap_ptr = record_lines[0][5*LANES-1:0];
  endtask

  task automatic begin_replay();
    mode = MODE_REPLAY;
    launch = 0;
    started = 0;
    line = 0;
    left = int'(replay_lines[0][191:160]);
    replay_done = 0;
    ended_cycles = 0;
    tap_ptr = replay_lines[0][5*LANES-1:0];
  endtask

  // PINS OF THE CYCLE THAT ENDS HERE
  task automatic check_replay_cycle();
    logic [191:0] value;
    logic [5*LANES-1:0] expected_ptr;
    logic [LANES-1:0] expected_en;
    value = replay_lines[line];
    expected_ptr = value[60 +: 5*LANES];
    expected_en = value[120 +: LANES];
    if (value[136]) begin
      if (ended_cycles >= end_cycles && (force_en != '0 || match || stall)) begin
        fail($sformatf("clock cycle %0d: force_en %b match %0d stall %0d still high %0d cycles after the end",
                       clock_cycle, force_en, match, stall, ended_cycles));
      end
      ended_cycles++;
      return;
    end
    if (value[134] && (force_en != expected_en || match != value[132] || stall != value[133])) begin
      fail($sformatf("clock cycle %0d: force_en %b match %0d stall %0d, expected %b %0d %0d", clock_cycle, force_en,
                     match, stall, expected_en, value[132], value[133]));
    end
    if (value[135] && force_ptr != expected_ptr) begin
      fail($sformatf("clock cycle %0d: force_ptr %h, expected %h", clock_cycle, force_ptr, expected_ptr));
    end
  endtask

  always @(posedge clk) begin
    if (mode == MODE_RECORD && started && stall_free) begin
      if (stall) begin
        fail($sformatf("record clock cycle %0d: stall high in a vector with no stall", clock_cycle));
      end
    end
    if (mode == MODE_REPLAY && started && !replay_done) begin
      check_replay_cycle();
    end

    // NEXT CLOCK CYCLE
    if (started) begin
      clock_cycle++;
      left--;
      if (mode == MODE_RECORD && left <= 0 && line + 1 < record_lines.size()) begin
        line++;
        left = int'(record_lines[line][127:96]);
      end else if (mode == MODE_REPLAY && left <= 0) begin
        if (line + 1 < replay_lines.size()) begin
          line++;
          left = int'(replay_lines[line][191:160]);
        end else begin
          replay_done = 1;
        end
      end
    end else if (start && mode != MODE_IDLE) begin
      started = 1;
      clock_cycle = 0;
    end
    if (mode == MODE_RECORD) begin
      at_last_line = started && line + 1 == record_lines.size();
      tap_ptr <= record_lines[line][5*LANES-1:0];
    end else if (mode == MODE_REPLAY) begin
      tap_ptr <= replay_lines[line][5*LANES-1:0];
    end
    start <= launch;
  end

endmodule
