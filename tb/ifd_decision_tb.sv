`timescale 1ns/1ps

// Decision testbench

module ifd_decision_tb;

  localparam int SYM_DEPTH = 4096;
  localparam int CMD_DEPTH = 262144;
  localparam int RPT_DEPTH = 131072;
  localparam int RESET_CYCLES = 8;
  localparam int CLEAR_CYCLES = 256;
  localparam int TAIL_CYCLES = 3000;
  localparam int BUFFER_WORDS = 8;
  localparam int TURNAROUND_LIMIT = 12;

  // Clock
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Design
  logic         rst_n = 1'b0;
  logic [3:0]   res_valid = '0;
  logic [3:0]   res_kind = '0;
  logic [3:0]   res_last = '0;
  logic [127:0] res_data = '0;
  logic         sym_valid = 1'b0;
  logic         sym_bank = 1'b0;
  logic [8:0]   sym_index = '0;
  logic         sym_readout = 1'b0;
  logic [15:0]  cfg_thr_wb = '0;
  logic [15:0]  cfg_thr_rb = '0;
  logic [15:0]  cfg_mask = '0;
  logic [15:0]  cfg_fresh = '0;
  logic [8:0]   cfg_rb_count = '0;
  logic [3:0]   cfg_iter_limit = '0;
  logic [2:0]   cfg_avg_shift = '0;
  logic         rpt_credit = 1'b0;

  logic         cmd_w_valid;
  logic [1:0]   cmd_w_kind;
  logic         cmd_w_bank;
  logic [1:0]   cmd_w_group;
  logic [3:0]   cmd_w_hyp;
  logic         cmd_e_valid;
  logic [1:0]   cmd_e_kind;
  logic         cmd_e_bank;
  logic [1:0]   cmd_e_group;
  logic [3:0]   cmd_e_hyp;
  logic         rpt_valid;
  logic         rpt_first;
  logic         rpt_last;
  logic [63:0]  rpt_data;
  logic [31:0]  stat_word;
  logic [7:0]   scan_out;

  ifd_decision dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .res_valid      (res_valid),
    .res_kind       (res_kind),
    .res_last       (res_last),
    .res_data       (res_data),
    .cmd_w_valid    (cmd_w_valid),
    .cmd_w_kind     (cmd_w_kind),
    .cmd_w_bank     (cmd_w_bank),
    .cmd_w_group    (cmd_w_group),
    .cmd_w_hyp      (cmd_w_hyp),
    .cmd_e_valid    (cmd_e_valid),
    .cmd_e_kind     (cmd_e_kind),
    .cmd_e_bank     (cmd_e_bank),
    .cmd_e_group    (cmd_e_group),
    .cmd_e_hyp      (cmd_e_hyp),
    .sym_valid      (sym_valid),
    .sym_bank       (sym_bank),
    .sym_index      (sym_index),
    .sym_readout    (sym_readout),
    .cfg_thr_wb     (cfg_thr_wb),
    .cfg_thr_rb     (cfg_thr_rb),
    .cfg_mask       (cfg_mask),
    .cfg_fresh      (cfg_fresh),
    .cfg_rb_count   (cfg_rb_count),
    .cfg_iter_limit (cfg_iter_limit),
    .cfg_avg_shift  (cfg_avg_shift),
    .rpt_valid      (rpt_valid),
    .rpt_first      (rpt_first),
    .rpt_last       (rpt_last),
    .rpt_data       (rpt_data),
    .rpt_credit     (rpt_credit),
    .stat_word      (stat_word)
  );

  // Case and options
  logic [127:0] sym_records [SYM_DEPTH];
  logic [143:0] cmd_records [CMD_DEPTH];
  logic [71:0]  rpt_records [RPT_DEPTH];
  logic [63:0]  symbol_headers [$];
  string        case_dir = "";
  string        test_name = "normal";
  string        reset_at = "cancel";
  logic         backpressure = 1'b0;
  logic         jitter = 1'b0;
  logic         fast = 1'b0;
  int unsigned  random_state = 32'h2545_F491;
  longint       max_cycles = 5000000;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  // Bench state
  typedef enum logic [3:0] {
    SYM_NEXT, SYM_OFFER, SYM_HOLD, SYM_GAP, SYM_WAIT_FRAMES, SYM_READOUT, SYM_READOUT_HOLD, SYM_DONE
  } symbol_state_t;

  typedef struct packed {
    logic [31:0]  record;
    logic         kind;
    logic         last;
    logic [127:0] data;
  } response_t;

  typedef struct packed {
    logic        first;
    logic        last;
    logic [63:0] data;
    longint      cycle;
  } buffer_t;

  logic          started = 1'b0;
  int            reset_phase = 1;
  longint        reset_cycle = 0;
  longint        release_cycle = 0;
  longint        reset_count = RESET_CYCLES;
  logic          reset_done = 1'b0;
  longint        reset_trigger_cycle = -1;

  symbol_state_t sym_state = SYM_NEXT;
  int            sym_index_record = 0;
  longint        sym_gap = 0;
  logic          offer_bank = 1'b0;
  int            symbols_started = 0;
  int            round_limits [SYM_DEPTH];
  int            round_rb = 273;

  int            cmd_index = 0;
  logic          start_seen = 1'b0;
  logic          start_bank = 1'b0;
  int            commands = 0;
  int            cancels = 0;

  response_t     response_q [$];
  logic          response_active = 1'b0;
  logic [1:0]    response_kind = 2'd0;
  int            response_record = 0;
  longint        response_next = 0;
  logic [1:0]    lane_q_history = 2'b00;
  longint        last_correlate_cycle = -1;
  longint        turnaround_worst = -1;
  logic          glitch_now = 1'b0;

  buffer_t       buffer_q [$];
  int            rpt_index = 0;
  logic          drain_enabled = 1'b1;
  longint        drain_toggle = 0;
  logic          out_frame_open = 1'b0;
  logic [1:0]    out_frame_kind = 2'd0;
  logic          readout_header_seen = 1'b0;
  int            sym_frames_out = 0;
  int            readout_frames = 0;
  int            words_checked = 0;

  longint        last_event = 0;
  int            finish_phase = 0;
  longint        finish_count = 0;

  // Load the case
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      fail("no +case=DIRECTORY given");
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("reset_at=%s", reset_at));
    void'($value$plusargs("seed=%d", random_state));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if (random_state == 0) begin
      random_state = 1;
    end
    backpressure = (test_name == "backpressure");
    jitter = (test_name == "backpressure" || test_name == "jitter" || $test$plusargs("jitter"));
    fast = $test$plusargs("fast");
    for (int i = 0; i < SYM_DEPTH; i++) begin
      sym_records[i] = '0;
      round_limits[i] = 8;
    end
    for (int i = 0; i < CMD_DEPTH; i++) begin
      cmd_records[i] = '0;
    end
    for (int i = 0; i < RPT_DEPTH; i++) begin
      rpt_records[i] = '0;
    end
    $readmemh({case_dir, "/sym.hex"}, sym_records);
    $readmemh({case_dir, "/cmd.hex"}, cmd_records);
    $readmemh({case_dir, "/rpt.hex"}, rpt_records);
    if (sym_records[0][127:124] == 4'h0 || cmd_records[0][143:140] == 4'h0 || rpt_records[0][71:68] == 4'h0) begin
      fail({"missing or empty case files in ", case_dir});
    end
    for (int i = 0; i < RPT_DEPTH && rpt_records[i][71:68] == 4'h1; i++) begin
      if (rpt_records[i][65] && rpt_records[i][63:62] == 2'd0) begin
        symbol_headers.push_back(rpt_records[i][63:0]);
      end
    end
    $display("decision bench: case %s, test %s, %0d symbol frames expected", case_dir, test_name,
             symbol_headers.size());
    started = 1'b1;
  end

  // Check the status word against the last completed round
  task automatic check_status(input logic idle);
    int          rounds;
    logic [63:0] header;
    logic [3:0]  iterations;
    logic [15:0] detected;
    logic        limit_hit;

    rounds = sym_frames_out;
    header = (rounds > 0) ? symbol_headers[rounds - 1] : 64'd0;
    iterations = header[12:9];
    detected = header[28:13];
    limit_hit = (rounds > 0) && (int'(iterations) == round_limits[rounds - 1]);
    if (stat_word[6:3] !== iterations || stat_word[22:7] !== detected || stat_word[26:23] !== 4'(rounds) ||
        stat_word[27] !== 1'b0 || stat_word[28] !== limit_hit || stat_word[31:29] !== 3'd0) begin
      fail($sformatf("status word %08h after %0d rounds: expected cancels %0d, mask %04h, rounds %0d, limit %0d",
                     stat_word, rounds, iterations, detected, rounds % 16, limit_hit));
    end
    if (idle && stat_word[2:0] !== 3'd0) begin
      fail($sformatf("status word %08h: round, report or sweep still shown running when idle", stat_word));
    end
  endtask

  // Reset in mid-traffic and replay the case
  task automatic assert_test_reset(input string where);
    $display("cycle %0d: core reset asserted %s", cycle, where);
    rst_n = 1'b0;
    reset_done = 1'b1;
    reset_phase = 1;
    reset_cycle = cycle;
    reset_count = RESET_CYCLES;
    reset_trigger_cycle = -1;
    sym_state = SYM_NEXT;
    sym_index_record = 0;
    symbols_started = 0;
    cmd_index = 0;
    response_q.delete();
    response_active = 1'b0;
    lane_q_history = 2'b00;
    last_correlate_cycle = -1;
    buffer_q.delete();
    rpt_index = 0;
    out_frame_open = 1'b0;
    readout_header_seen = 1'b0;
    sym_frames_out = 0;
    readout_frames = 0;
  endtask

  task automatic reset_control();
    if (reset_trigger_cycle >= 0 && cycle >= reset_trigger_cycle) begin
      assert_test_reset(reset_at == "report" ? "in the middle of a report frame" :
                        "in the middle of a cancel pass");
    end
    case (reset_phase)
      1: begin
        if (cycle >= reset_cycle + 3 && (cmd_w_valid || cmd_e_valid || rpt_valid)) begin
          fail("command or report word while the core reset is asserted");
        end
        if (reset_count == 0) begin
          rst_n = 1'b1;
          release_cycle = cycle;
          reset_phase = 2;
          $display("cycle %0d: core reset released, symbol offered in the same cycle", cycle);
        end else begin
          rst_n = 1'b0;
          reset_count--;
        end
      end
      2: begin
        if (cmd_w_valid || cmd_e_valid) begin
          fail($sformatf("command %0d cycles after reset, before the 1,024-word table clear can be done",
                         cycle - release_cycle));
        end
        if (rpt_valid) begin
          fail("report word before the table clear can be done");
        end
        if (cycle >= release_cycle + CLEAR_CYCLES) begin
          reset_phase = 0;
          last_event = cycle;
        end
      end
      default: begin
      end
    endcase
  endtask

  // Watch the command outputs and start lane responses
  task automatic watch_commands();
    logic [8:0]   west;
    logic [8:0]   east;
    logic [143:0] record;
    logic [1:0]   kind;
    int           words;

    start_seen = 1'b0;
    west = {cmd_w_valid, cmd_w_kind, cmd_w_bank, cmd_w_group, cmd_w_hyp};
    east = {cmd_e_valid, cmd_e_kind, cmd_e_bank, cmd_e_group, cmd_e_hyp};
    if (west !== east) begin
      fail($sformatf("west and east command copies differ: west %03h, east %03h", west, east));
    end
    if (!cmd_w_valid) begin
      return;
    end

    record = cmd_records[cmd_index];
    kind = cmd_w_kind;
    if (record[143:140] == 4'hF) begin
      fail($sformatf("unexpected command kind %0d bank %0d group %0d hyp %0d after the last expected one",
                     cmd_w_kind, cmd_w_bank, cmd_w_group, cmd_w_hyp));
    end
    if (record[143:140] != 4'h2) begin
      fail($sformatf("case record %0d: op %0h where a command is expected", cmd_index + 1, record[143:140]));
    end
    if (kind !== record[1:0] || cmd_w_bank !== record[2] || (kind == 2'd1 && cmd_w_group !== record[4:3]) ||
        (kind == 2'd2 && cmd_w_hyp !== record[8:5])) begin
      fail($sformatf("cmd record %0d: expected kind %0d bank %0d group %0d hyp %0d, got kind %0d bank %0d group %0d hyp %0d",
                     cmd_index + 1, record[1:0], record[2], record[4:3], record[8:5],
                     cmd_w_kind, cmd_w_bank, cmd_w_group, cmd_w_hyp));
    end
    if (response_active) begin
      fail($sformatf("cmd record %0d: command while the lanes still answer the pass of record %0d",
                     cmd_index + 1, response_record + 1));
    end
    response_record = cmd_index;
    cmd_index++;
    commands++;
    last_event = cycle;

    case (kind)
      2'd0: begin
        if (out_frame_open && out_frame_kind == 2'd1) begin
          fail("start command while a table read-out frame is still being sent");
        end
        check_status(1'b0);
        start_seen = 1'b1;
        start_bank = cmd_w_bank;
      end
      2'd1, 2'd2: begin
        while (cmd_records[cmd_index][143:140] == 4'h3) begin
          response_q.push_back('{record: cmd_index, kind: cmd_records[cmd_index][129],
                                 last: cmd_records[cmd_index][128], data: cmd_records[cmd_index][127:0]});
          cmd_index++;
        end
        if (response_q.size() == 0 || !response_q[response_q.size() - 1].last) begin
          fail($sformatf("cmd record %0d: pass without a complete response in the case", response_record + 1));
        end
        words = (3 * round_rb + 1) / 2;
        response_active = 1'b1;
        response_kind = kind;
        if (fast) begin
          response_next = cycle + 6;
        end else if (kind == 2'd1) begin
          response_next = cycle + 7 + words + (jitter ? random_range(0, 6) : 0);
        end else begin
          response_next = cycle + 12 + (jitter ? random_range(0, 6) : 0);
        end
        if (kind == 2'd2) begin
          longint turnaround;
          turnaround = cycle - last_correlate_cycle + 1;
          if (last_correlate_cycle < 0) begin
            fail("cancel command before any correlate pass of the round");
          end
          if (turnaround > turnaround_worst) begin
            turnaround_worst = turnaround;
          end
          if (turnaround > TURNAROUND_LIMIT) begin
            fail($sformatf("cmd record %0d: turnaround of %0d cycles exceeds %0d", response_record + 1,
                           turnaround, TURNAROUND_LIMIT));
          end
          cancels++;
          if (test_name == "reset" && reset_at == "cancel" && !reset_done && reset_trigger_cycle < 0) begin
            reset_trigger_cycle = cycle + 40;
          end
        end
      end
      default: begin
      end
    endcase
  endtask

  // Watch the report outputs, as the report buffer of the top
  task automatic watch_reports();
    if (!rpt_valid) begin
      return;
    end
    if (buffer_q.size() >= BUFFER_WORDS) begin
      fail($sformatf("report word %016h sent with no credit left (8 words held)", rpt_data));
    end
    buffer_q.push_back('{first: rpt_first, last: rpt_last, data: rpt_data, cycle: cycle});
    last_event = cycle;
    if (rpt_first) begin
      if (out_frame_open) begin
        fail("report header inside an unfinished frame");
      end
      out_frame_open = 1'b1;
      out_frame_kind = rpt_data[63:62];
      if (rpt_data[63:62] == 2'd1) begin
        if (sym_state != SYM_READOUT) begin
          fail("table read-out frame with no read-out requested");
        end
        readout_header_seen = 1'b1;
      end
    end else if (!out_frame_open) begin
      fail($sformatf("report word %016h outside a frame", rpt_data));
    end
    if (!rpt_first && out_frame_kind == 2'd0 && test_name == "reset" && reset_at == "report" && !reset_done &&
        reset_trigger_cycle < 0) begin
      reset_trigger_cycle = cycle + 1;
    end
    if (rpt_last) begin
      out_frame_open = 1'b0;
      if (out_frame_kind == 2'd0) begin
        sym_frames_out++;
      end else begin
        readout_frames++;
      end
    end
  endtask

  // Offer symbols and read-out requests
  task automatic drive_offer(input logic [127:0] record);
    sym_valid = 1'b1;
    sym_index = record[8:0];
    sym_bank = record[9];
    cfg_thr_wb = record[25:10];
    cfg_thr_rb = record[41:26];
    cfg_mask = record[57:42];
    cfg_rb_count = record[66:58];
    cfg_iter_limit = record[70:67];
    cfg_avg_shift = record[73:71];
    cfg_fresh = record[89:74];
  endtask

  task automatic drive_symbols();
    logic [127:0] record;

    sym_valid = 1'b0;
    sym_readout = 1'b0;
    {sym_bank, sym_index} = 10'(next_random());
    {cfg_thr_wb, cfg_thr_rb} = next_random();
    {cfg_mask, cfg_fresh} = next_random();
    {cfg_rb_count, cfg_iter_limit, cfg_avg_shift} = 16'(next_random());

    if (start_seen && (sym_state != SYM_OFFER || start_bank != offer_bank)) begin
      fail($sformatf("start command for bank %0d with no symbol of that bank offered", start_bank));
    end
    if (reset_phase == 1) begin
      return;
    end

    record = sym_records[sym_index_record];
    case (sym_state)
      SYM_NEXT: begin
        case (record[127:124])
          4'h1: begin
            drive_offer(record);
            offer_bank = record[9];
            sym_state = SYM_OFFER;
          end
          4'h2: begin
            sym_state = SYM_WAIT_FRAMES;

            // Request a read-out in the very cycle the reset ends, when it is the case's first request
            if (reset_phase == 2 && cycle == release_cycle && sym_frames_out >= symbols_started &&
                !out_frame_open) begin
              sym_readout = 1'b1;
              sym_state = SYM_READOUT;
              $display("cycle %0d: table read-out requested in the cycle the reset ends", cycle);
            end
          end
          4'hF: begin
            sym_state = SYM_DONE;
          end
          default: begin
            fail($sformatf("sym record %0d: unexpected op %0h", sym_index_record + 1, record[127:124]));
          end
        endcase
      end
      SYM_OFFER: begin
        drive_offer(record);
        if (start_seen) begin
          round_rb = (record[66:58] == 0 || record[66:58] > 273) ? 273 : int'(record[66:58]);
          round_limits[symbols_started] = int'(record[70:67]);
          symbols_started++;
          sym_state = SYM_HOLD;
        end
      end
      SYM_HOLD: begin
        // Keep the offer for one more cycle, as the top's registered sym_ port does
        drive_offer(record);
        sym_index_record++;
        sym_gap = jitter ? random_range(0, 3000) : 0;
        sym_state = SYM_GAP;
      end
      SYM_GAP: begin
        if (sym_gap == 0) begin
          sym_state = SYM_NEXT;
        end else begin
          sym_gap--;
        end
      end
      SYM_WAIT_FRAMES: begin
        if (sym_frames_out >= symbols_started && !out_frame_open) begin
          sym_readout = 1'b1;
          sym_state = SYM_READOUT;
        end
      end
      SYM_READOUT: begin
        sym_readout = 1'b1;
        if (readout_header_seen) begin
          sym_state = SYM_READOUT_HOLD;
        end
      end
      SYM_READOUT_HOLD: begin
        sym_readout = 1'b1;
        readout_header_seen = 1'b0;
        sym_index_record++;
        sym_state = SYM_NEXT;
      end
      default: begin
      end
    endcase
  endtask

  // Play the four lanes
  task automatic drive_lanes();
    response_t word;
    logic      allowed;
    logic      sent_q;

    res_valid = 4'h0;
    res_kind = 4'(next_random());
    res_last = 4'(next_random());
    res_data = {next_random(), next_random(), next_random(), next_random()};
    sent_q = 1'b0;

    if (glitch_now) begin
      res_valid = 4'b0010;
      res_kind = 4'h0;
      res_last = 4'h0;
      glitch_now = 1'b0;
    end else if (reset_phase != 1 && response_active && cycle >= response_next) begin
      word = response_q[0];
      allowed = 1'b1;
      if (response_kind == 2'd2) begin
        if (word.kind && lane_q_history == 2'b11) begin
          allowed = 1'b0;
        end
        if (jitter && next_random() % 8 == 0) begin
          allowed = 1'b0;
        end
      end
      if (allowed) begin
        void'(response_q.pop_front());
        res_valid = 4'hF;
        res_kind = {4{word.kind}};
        res_last = {4{word.last}};
        res_data = word.data;
        sent_q = word.kind;
        if (word.last) begin
          response_active = 1'b0;
          if (response_kind == 2'd1) begin
            last_correlate_cycle = cycle;
          end
        end
      end
    end
    lane_q_history = {lane_q_history[0], sent_q};
  endtask

  // Drain the report buffer and return credits
  task automatic drain_buffer();
    buffer_t      word;
    logic [71:0]  record;

    rpt_credit = 1'b0;
    if (backpressure && cycle >= drain_toggle) begin
      drain_enabled = !drain_enabled;
      drain_toggle = cycle + (drain_enabled ? random_range(20, 300) : random_range(200, 3000));
    end
    if (reset_phase == 1 || !drain_enabled || buffer_q.size() == 0 || buffer_q[0].cycle >= cycle) begin
      return;
    end

    word = buffer_q.pop_front();
    record = rpt_records[rpt_index];
    if (record[71:68] != 4'h1) begin
      fail($sformatf("unexpected report word first %0d last %0d data %016h after the last expected one",
                     word.first, word.last, word.data));
    end
    if (word.first !== record[65] || word.last !== record[64] || word.data !== record[63:0]) begin
      fail($sformatf("rpt record %0d: expected first %0d last %0d data %016h, got first %0d last %0d data %016h",
                     rpt_index + 1, record[65], record[64], record[63:0], word.first, word.last, word.data));
    end
    rpt_index++;
    words_checked++;
    rpt_credit = 1'b1;
    last_event = cycle;
  endtask

  // End of case, final checks and the lockstep check
  task automatic finish_control();
    case (finish_phase)
      0: begin
        if (reset_phase == 0 && sym_state == SYM_DONE && cmd_records[cmd_index][143:140] == 4'hF &&
            rpt_records[rpt_index][71:68] == 4'hF && buffer_q.size() == 0 && !response_active) begin
          $display("cycle %0d: all %0d commands and %0d report words matched", cycle, commands, words_checked);
          finish_phase = 1;
          finish_count = TAIL_CYCLES;
        end
      end
      1: begin
        if (finish_count == 0) begin
          check_status(1'b1);
          glitch_now = 1'b1;
          finish_phase = 2;
          finish_count = 8;
        end else begin
          finish_count--;
        end
      end
      2: begin
        if (finish_count == 0) begin
          if (stat_word[27] !== 1'b1) begin
            fail("lane lockstep error not shown in status bit 27 after lanes disagreed on res_valid");
          end
          $display("decision bench: %0d commands, %0d cancel passes, %0d symbol frames, %0d read-out frames",
                   commands, cancels, sym_frames_out, readout_frames);
          if (turnaround_worst >= 0) begin
            $display("FIGURE turnaround_cycles %0d", turnaround_worst);
          end
          $display("BENCH PASS");
          $finish;
        end
        finish_count--;
      end
      default: begin
      end
    endcase
  endtask

  // Check, then drive, on every falling edge
  always @(negedge clk) begin
    if (started) begin
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: case not finished after %0d cycles", cycle));
      end
      if (finish_phase == 0 && reset_phase == 0 && cycle > last_event + 100000) begin
        fail($sformatf("watchdog: no command or report word for %0d cycles (cmd record %0d, rpt record %0d)",
                       cycle - last_event, cmd_index + 1, rpt_index + 1));
      end
      reset_control();
      if (reset_phase == 0) begin
        watch_commands();
        watch_reports();
      end else begin
        start_seen = 1'b0;
      end
      drive_symbols();
      drive_lanes();
      drain_buffer();
      finish_control();
    end
  end

endmodule
