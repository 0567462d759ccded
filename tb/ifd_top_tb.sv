`timescale 1ns/1ps

// Top-level testbench

module ifd_top_tb;

  localparam int PILOT_DEPTH = 262144;
  localparam int REPORT_DEPTH = 131072;
  localparam int RING_DEPTH = 4096;
  localparam int TAIL_CYCLES = 1500;
  localparam int IDLE_CYCLES = 2000;
  localparam int SQUEEZE_IDLE = 16;
  localparam int RING_RECORD_CYCLES = 20000;
  localparam int RING_RESET_CYCLES = 7;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Clocks
  real period_ns = 1.0;
  real ring_period_ns = 10.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start the ring clock off the core clock's edges, since the two are asynchronous
  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    #(0.37);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Design
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         pilot_valid = 1'b0;
  logic         pilot_first = 1'b0;
  logic         pilot_last = 1'b0;
  logic [127:0] pilot_data = '0;
  logic [8:0]   pilot_symbol = '0;
  logic         pilot_ready;
  logic         report_valid;
  logic         report_first;
  logic         report_last;
  logic [63:0]  report_data;
  logic         report_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [8:0]   scan_out;

  ifd_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pilot_valid    (pilot_valid),
    .pilot_first    (pilot_first),
    .pilot_last     (pilot_last),
    .pilot_data     (pilot_data),
    .pilot_symbol   (pilot_symbol),
    .pilot_ready    (pilot_ready),
    .report_valid   (report_valid),
    .report_first   (report_first),
    .report_last    (report_last),
    .report_data    (report_data),
    .report_ready   (report_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'h000),
    .scan_out       (scan_out)
  );

  // Case and options
  logic [143:0] pilot_records [PILOT_DEPTH];
  logic [71:0]  report_records [REPORT_DEPTH];
  logic [39:0]  ring_records [RING_DEPTH];
  logic [39:0]  in_reset_records [RING_DEPTH];
  logic [63:0]  symbol_headers [$];
  string        case_dir = "";
  string        test_name = "normal";
  int unsigned  random_state = 32'h9E37_79B9;
  longint       max_cycles = 0;
  int           case_symbols = 0;
  int           first_beat_index = 0;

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
    $display("ERROR at cycle %0d (ring cycle %0d): %s", cycle, ring_cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  // Ring register model
  logic [15:0] ring_registers [128];

  function automatic logic [15:0] register_mask(input logic [6:0] address);
    if (address >= 7'h10 && address <= 7'h1F) begin
      return 16'h07FF;
    end
    case (address)
      7'h04, 7'h05, 7'h06: return 16'hFFFF;
      7'h07: return 16'h01FF;
      7'h08: return 16'h070F;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic register_dynamic(input logic [6:0] address);
    return address >= 7'h01 && address <= 7'h03;
  endfunction

  // Bits compared on a read-back; unused bits of a field register are left free
  function automatic logic [15:0] compare_mask(input logic [6:0] address);
    if (register_mask(address) != 16'h0000) begin
      return register_mask(address);
    end
    return 16'hFFFF;
  endfunction

  task automatic reset_registers();
    for (int address = 0; address < 128; address++) begin
      ring_registers[address] = 16'h0000;
    end
    ring_registers[7'h00] = 16'h1FD1;
    ring_registers[7'h04] = 16'h0040;
    ring_registers[7'h05] = 16'h2000;
    ring_registers[7'h06] = 16'hFFFF;
    ring_registers[7'h07] = 16'd273;
    ring_registers[7'h08] = 16'h0608;
    for (int h = 0; h < 16; h++) begin
      ring_registers[7'h10 + h] = 16'((h & 1) << 10) | 16'(h >> 1);
    end
  endtask

  function automatic int effective_rb(input logic [15:0] value);
    return (value[8:0] == 0 || value[8:0] > 273) ? 273 : int'(value[8:0]);
  endfunction

  function automatic int effective_limit(input logic [15:0] value);
    return (value[3:0] == 0 || value[3:0] > 8) ? 8 : int'(value[3:0]);
  endfunction

  // Ring scoreboard
  typedef struct packed {
    logic       valid;
    logic [7:0] data;
    logic       dont_care;
    logic       read_high;
    logic       read_low;
    logic       dynamic_read;
    logic [6:0] address;
  } ring_slot_t;

  ring_slot_t  ring_history [8];
  logic        ring_previous_valid = 1'b0;
  int          ring_position = 0;
  logic [7:0]  ring_hop = 8'h00;
  logic        ring_write = 1'b0;
  logic [6:0]  ring_address = 7'h00;
  logic [7:0]  ring_data_high = 8'h00;
  logic [7:0]  ring_read_high = 8'h00;
  logic [15:0] ring_read_value = 16'h0000;
  int          ring_read_count = 0;
  int          ring_bytes_checked = 0;
  longint      ring_reset_assert = 0;
  longint      ring_reset_release = NEVER;

  initial begin
    reset_registers();
    for (int i = 0; i < 8; i++) begin
      ring_history[i] = '0;
    end
  end

  // Capture each arriving byte with the byte it must leave as
  always @(posedge ring_clk) begin
    ring_slot_t slot;
    longint     arrival;

    arrival = ring_cycle;
    slot = '0;
    if (arrival >= ring_reset_assert && arrival <= ring_reset_assert + 1) begin
      slot.dont_care = 1'b1;
    end
    if (arrival == ring_reset_release) begin
      ring_previous_valid = 1'b0;
    end
    if (ring_in_valid) begin
      ring_position = ring_previous_valid ? ring_position + 1 : 0;
      if (arrival >= ring_reset_assert + 2 && arrival < ring_reset_release) begin
        slot.valid = 1'b0;
      end else if (!slot.dont_care) begin
        slot.valid = 1'b1;
        case (ring_position)
          0: begin
            ring_hop = ring_in_data;
            slot.data = (ring_in_data == 8'h00 || ring_in_data == 8'hFF) ? 8'hFF : ring_in_data - 8'h01;
          end
          1: begin
            ring_write = ring_in_data[7];
            ring_address = ring_in_data[6:0];
            slot.data = ring_in_data;
          end
          2: begin
            ring_data_high = ring_in_data;
            slot.data = ring_in_data;
            if (ring_hop == 8'h00 && !ring_write) begin
              slot.read_high = 1'b1;
              slot.dynamic_read = register_dynamic(ring_address);
              slot.address = ring_address;
              slot.data = ring_registers[ring_address][15:8];
            end
          end
          3: begin
            slot.data = ring_in_data;
            if (ring_hop == 8'h00 && !ring_write) begin
              slot.read_low = 1'b1;
              slot.dynamic_read = register_dynamic(ring_address);
              slot.address = ring_address;
              slot.data = ring_registers[ring_address][7:0];
            end
            if (ring_hop == 8'h00 && ring_write && register_mask(ring_address) != 16'h0000) begin
              ring_registers[ring_address] = {ring_data_high, ring_in_data} & register_mask(ring_address);
            end
          end
          default: begin
            slot.dont_care = 1'b1;
          end
        endcase
      end
    end
    ring_previous_valid = ring_in_valid;
    ring_history[arrival % 8] = slot;
    ring_cycle = ring_cycle + 1;
  end

  // Check each byte leaving two ring cycles after it arrived
  always @(negedge ring_clk) begin
    ring_slot_t slot;
    logic [15:0] mask;

    if (ring_cycle >= 4) begin
      slot = ring_history[(ring_cycle - 2) % 8];
      if (!slot.dont_care) begin
        if (!slot.valid) begin
          if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00) begin
            fail($sformatf("ring output valid %0d data %02h where no byte may leave", ring_out_valid,
                           ring_out_data));
          end
        end else begin
          if (ring_out_valid !== 1'b1) begin
            fail($sformatf("ring byte %02h that arrived in ring cycle %0d did not leave 2 ring cycles later",
                           slot.data, ring_cycle - 2));
          end
          if (slot.read_high || slot.read_low) begin
            mask = compare_mask(slot.address);
            if (!slot.dynamic_read &&
                (ring_out_data & (slot.read_high ? mask[15:8] : mask[7:0])) !==
                (slot.data & (slot.read_high ? mask[15:8] : mask[7:0]))) begin
              fail($sformatf("read of ring register %02h: %s byte expected %02h, got %02h", slot.address,
                             slot.read_high ? "high" : "low", slot.data, ring_out_data));
            end
            if (slot.read_high) begin
              ring_read_high = ring_out_data;
            end else begin
              ring_read_value = {ring_read_high, ring_out_data};
              ring_read_count++;
            end
          end else if (ring_out_data !== slot.data) begin
            fail($sformatf("ring byte expected to leave as %02h, got %02h", slot.data, ring_out_data));
          end
          ring_bytes_checked++;
        end
      end
    end
  end

  // Ring driver
  task automatic ring_byte(input logic valid, input logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = valid ? data : 8'(next_random());
  endtask

  task automatic ring_packet(input logic [7:0] hop, input logic [7:0] control, input logic [15:0] data);
    ring_byte(1'b1, hop);
    ring_byte(1'b1, control);
    ring_byte(1'b1, data[15:8]);
    ring_byte(1'b1, data[7:0]);
    ring_byte(1'b0, 8'h00);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [15:0] value);
    int count;

    count = ring_read_count;
    ring_packet(8'h00, {1'b0, address}, 16'(next_random()));
    repeat (3) @(negedge ring_clk);
    if (ring_read_count == count) begin
      fail($sformatf("no answer to the read of ring register %02h", address));
    end
    value = ring_read_value;
  endtask

  task automatic ring_write_register(input logic [6:0] address, input logic [15:0] value);
    ring_packet(8'h00, {1'b1, address}, value);
  endtask

  task automatic ring_read_all();
    logic [15:0] value;

    for (int address = 0; address <= 8'h1F; address++) begin
      if (address <= 8'h09 || address >= 8'h10) begin
        ring_read(7'(address), value);
      end
    end
    ring_read(7'h7F, value);
  endtask

  task automatic ring_wait_transfer(input string where);
    logic [15:0] value;

    for (int poll = 0; poll < 200; poll++) begin
      ring_read(7'h01, value);
      if (!value[0] && !value[1]) begin
        return;
      end
    end
    fail({"configuration transfer still pending or core still in reset ", where});
  endtask

  // Core-side state
  typedef enum logic [2:0] {PD_WAIT, PD_RUN, PD_IDLE, PD_RING, PD_DONE} pilot_state_t;

  logic         started = 1'b0;
  logic         pilots_go = 1'b0;
  logic         config_hold = 1'b0;
  logic         expect_not_ready = 1'b0;
  logic         core_in_reset = 1'b1;
  logic         core_release_request = 1'b0;
  logic         ring_release_pending = 1'b0;
  longint       core_reset_assert = 0;
  longint       core_reset_release = NEVER;
  logic         reset_done = 1'b0;
  logic         reset_rewound = 1'b1;

  pilot_state_t pilot_state = PD_WAIT;
  int           pilot_index = 0;
  longint       idle_count = 0;
  logic         pilots_done = 1'b0;
  int           beats_taken = 0;
  int           beats_total = 0;
  int           pilot_stalls = 0;
  logic         in_symbol = 1'b0;
  int           beat_in_symbol = 0;
  int           symbols_opened = 0;
  int           symbols_closed = 0;
  logic         framing_error = 1'b0;
  longint       closing_cycles [$];
  int           case_rb = 273;
  int           case_limit = 8;

  logic         ready_pattern = 1'b1;
  longint       ready_toggle = 0;
  logic         report_hold = 1'b0;
  logic         hold_pending = 1'b0;
  logic [65:0]  held_word = '0;
  int           report_index = 0;
  logic         frame_open = 1'b0;
  logic         frame_reset = 1'b0;
  int           frame_words = 0;
  logic [1:0]   frame_kind = 2'd0;
  int           symbol_frames = 0;
  int           readout_frames = 0;
  int           words_checked = 0;
  longint       round_worst = -1;
  logic         traffic_done = 1'b0;
  logic         ring_request = 1'b0;
  logic [31:0]  ring_request_packet = '0;
  int           schedule_packets = 0;

  logic         disturb_trigger = 1'b0;
  logic         restore_trigger = 1'b0;
  int           disturb_symbol = 0;
  longint       last_event = 0;

  function automatic logic core_reset_window();
    return cycle >= core_reset_assert && cycle <= core_reset_release;
  endfunction

  // Load the case
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      fail("no +case=DIRECTORY given");
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", random_state));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if (random_state == 0) begin
      random_state = 1;
    end
    for (int i = 0; i < PILOT_DEPTH; i++) begin
      pilot_records[i] = '0;
    end
    for (int i = 0; i < REPORT_DEPTH; i++) begin
      report_records[i] = '0;
    end
    for (int i = 0; i < RING_DEPTH; i++) begin
      ring_records[i] = '0;
      in_reset_records[i] = '0;
    end
    $readmemh({case_dir, "/pilots.hex"}, pilot_records);
    $readmemh({case_dir, "/report.hex"}, report_records);
    $readmemh({case_dir, "/ring.hex"}, ring_records);
    if (pilot_records[0][143:140] == 4'h0 || report_records[0][71:68] == 4'h0 || ring_records[0][39:36] == 4'h0) begin
      fail({"missing or empty case files in ", case_dir});
    end
    if (test_name == "rst_write") begin
      $readmemh({case_dir, "/ring_in_reset.hex"}, in_reset_records);
      if (in_reset_records[0][39:36] != 4'h1) begin
        fail({"test rst_write needs the writes of ring_in_reset.hex in ", case_dir});
      end
    end
    first_beat_index = -1;
    for (int i = 0; i < PILOT_DEPTH && pilot_records[i][143:140] != 4'hF; i++) begin
      if (pilot_records[i][143:140] == 4'h1) begin
        beats_total++;
        if (first_beat_index < 0) begin
          first_beat_index = i;
        end
        if (pilot_records[i][137]) begin
          case_symbols++;
        end
      end
    end
    if (first_beat_index < 0) begin
      first_beat_index = 0;
    end
    if (max_cycles == 0) begin
      max_cycles = 400000 + 40 * longint'(beats_total);
      for (int i = 0; i < PILOT_DEPTH && pilot_records[i][143:140] != 4'hF; i++) begin
        if (pilot_records[i][143:140] == 4'h5) begin
          max_cycles += 2 * longint'(pilot_records[i][31:0]);
        end
        if (pilot_records[i][143:140] == 4'h2) begin
          max_cycles += RING_RECORD_CYCLES;
        end
      end
    end
    for (int i = 0; i < REPORT_DEPTH && report_records[i][71:68] == 4'h1; i++) begin
      if (report_records[i][65] && report_records[i][63:62] == 2'd0) begin
        symbol_headers.push_back(report_records[i][63:0]);
      end
    end
    disturb_symbol = (case_symbols >= 2) ? 1 : 0;
    $display("top bench: case %s, test %s, %0d symbols, %0d beats, %0d symbol frames expected", case_dir,
             test_name, case_symbols, beats_total, symbol_headers.size());
    started = 1'b1;
  end

  // Core reset control
  task automatic assert_core_reset(input string where);
    $display("cycle %0d: core reset asserted %s", cycle, where);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_assert = cycle;
    core_reset_release = NEVER;
    reset_done = 1'b1;
  endtask

  task automatic core_reset_control();
    if (core_in_reset && core_release_request) begin
      rst_n = 1'b1;
      core_in_reset = 1'b0;
      core_release_request = 1'b0;
      core_reset_release = cycle;
      $display("cycle %0d: core reset released", cycle);
    end
    if (core_reset_window() && cycle >= core_reset_assert + 5) begin
      if (pilot_ready !== 1'b0) begin
        fail("pilot_ready high in core reset or in the first cycle after it");
      end
      if (report_valid !== 1'b0) begin
        fail("report_valid high in core reset or in the first cycle after it");
      end
    end
    if (expect_not_ready && pilot_ready !== 1'b0) begin
      fail("pilot_ready high before any configuration transfer could have completed");
    end
  endtask

  // Rewind the case after a core reset
  task automatic rewind_case();
    pilot_index = first_beat_index;
    pilot_state = PD_RUN;
    pilots_done = 1'b0;
    in_symbol = 1'b0;
    beat_in_symbol = 0;
    symbols_opened = 0;
    symbols_closed = 0;
    framing_error = 1'b0;
    closing_cycles.delete();
    report_index = 0;
    frame_reset = frame_open;
    symbol_frames = 0;
    readout_frames = 0;
    hold_pending = 1'b0;
    report_hold = 1'b0;
    traffic_done = 1'b0;
  endtask

  // Account for a pilot beat taken by the design
  task automatic take_beat(input logic [143:0] record);
    logic closing;

    pilot_index++;
    beats_taken++;
    last_event = cycle;
    if (record[137]) begin
      if (in_symbol) begin
        framing_error = 1'b1;
      end
      in_symbol = 1'b1;
      beat_in_symbol = 0;
      symbols_opened++;
    end
    if (in_symbol) begin
      closing = (beat_in_symbol == 3 * case_rb - 1);
      if (record[138] != closing) begin
        framing_error = 1'b1;
      end
      beat_in_symbol++;
      if (closing) begin
        in_symbol = 1'b0;
        symbols_closed++;
        closing_cycles.push_back(cycle);
        if (disturb_trigger) begin
          restore_trigger = 1'b1;
        end
      end
      if (symbols_opened == disturb_symbol + 1 && beat_in_symbol == (3 * case_rb) / 2 + 1) begin
        disturb_trigger = 1'b1;
      end
      if ((test_name == "rst_symbol" || test_name == "rst_write") && !reset_done && in_symbol &&
          beat_in_symbol == ((case_rb > 1) ? (3 * case_rb) / 2 + 1 : 2)) begin
        assert_core_reset($sformatf("after beat %0d of a symbol's pilots", beat_in_symbol));
      end
    end
  endtask

  // Offer pilot beats
  task automatic drive_pilots();
    logic [143:0] record;
    logic         offered;
    logic         advance;

    pilot_valid = 1'b0;
    pilot_first = 1'b0;
    pilot_last = 1'b0;
    pilot_data = {next_random(), next_random(), next_random(), next_random()};
    pilot_symbol = 9'(next_random());

    if (core_reset_window()) begin
      if (!reset_rewound && reset_done) begin
        rewind_case();
        reset_rewound = 1'b1;
      end
      if (pilots_go && cycle >= core_reset_assert + 5) begin
        record = pilot_records[pilot_index];
        pilot_valid = 1'b1;
        pilot_first = record[137];
        pilot_last = record[138];
        pilot_symbol = record[136:128];
        pilot_data = record[127:0];
      end
      return;
    end
    reset_rewound = 1'b0;

    // Offer beats outside any symbol until the case starts, which the design takes and drops
    if (pilot_state == PD_WAIT) begin
      if (pilots_go) begin
        pilot_state = PD_RUN;
      end else begin
        pilot_valid = 1'b1;
        return;
      end
    end

    advance = 1'b1;
    while (advance) begin
      advance = 1'b0;
      case (pilot_state)
        PD_IDLE: begin
          last_event = cycle;
          if (idle_count == 0) begin
            pilot_state = PD_RUN;
            advance = 1'b1;
          end else begin
            idle_count--;
          end
        end
        PD_RING: begin
          last_event = cycle;
          if (!ring_request) begin
            pilot_state = PD_RUN;
            advance = 1'b1;
          end
        end
        PD_RUN: begin
          record = pilot_records[pilot_index];
          case (record[143:140])
            4'h2: begin
              if (reset_done || test_name == "stall" || test_name == "ring_rst") begin
                fail($sformatf("pilots record %0d: a ring packet in the schedule does not go with test %s",
                               pilot_index + 1, test_name));
              end
              pilot_index++;
              ring_request_packet = record[31:0];
              ring_request = 1'b1;
              pilot_state = PD_RING;
            end
            4'h1: begin
              offered = 1'b1;
              if (record[137] && config_hold) begin
                offered = 1'b0;
                restore_trigger = 1'b1;
              end
              if (test_name == "stall" && next_random() % 8 == 0) begin
                offered = 1'b0;
              end
              if (offered) begin
                pilot_valid = 1'b1;
                pilot_first = record[137];
                pilot_last = record[138];
                pilot_symbol = record[136:128];
                pilot_data = record[127:0];
                if (pilot_ready) begin
                  take_beat(record);
                end else begin
                  pilot_stalls++;
                end
              end
            end
            4'h5: begin
              pilot_index++;
              idle_count = longint'(record[31:0]);
              if (test_name == "squeeze" && idle_count > SQUEEZE_IDLE) begin
                idle_count = SQUEEZE_IDLE;
              end
              if (idle_count == 0) begin
                advance = 1'b1;
              end else begin
                idle_count--;
                pilot_state = PD_IDLE;
              end
            end
            4'hF: begin
              pilot_state = PD_DONE;
              pilots_done = 1'b1;
            end
            default: begin
              fail($sformatf("pilots record %0d: unexpected op %0h", pilot_index + 1, record[143:140]));
            end
          endcase
        end
        default: begin
        end
      endcase
    end
  endtask

  // Play the DSP memory
  task automatic drive_report();
    logic        ready;
    logic [71:0] record;
    logic        transfer;

    if (core_reset_window()) begin
      hold_pending = 1'b0;
      report_ready = (cycle >= core_reset_assert + 5);
      return;
    end

    if (hold_pending && (report_valid !== 1'b1 || {report_first, report_last, report_data} !== held_word)) begin
      fail($sformatf("report word %016h dropped or changed without a transfer (now valid %0d data %016h)",
                     held_word[63:0], report_valid, report_data));
    end

    ready = 1'b1;
    if (test_name == "stall") begin
      if (cycle >= ready_toggle) begin
        ready_pattern = !ready_pattern;
        ready_toggle = cycle + (ready_pattern ? random_range(1, 200) : random_range(20, 1500));
      end
      ready = ready_pattern;
    end
    if (report_hold) begin
      ready = 1'b0;
      if (report_valid && !reset_done) begin
        assert_core_reset("with a report frame half sent");
        report_ready = 1'b0;
        return;
      end
    end
    report_ready = ready;

    transfer = report_valid && ready;
    hold_pending = report_valid && !ready;
    held_word = {report_first, report_last, report_data};
    if (!transfer) begin
      return;
    end

    record = report_records[report_index];
    if (record[71:68] != 4'h1) begin
      fail($sformatf("unexpected report word first %0d last %0d data %016h after the last expected one",
                     report_first, report_last, report_data));
    end
    if (report_first !== record[65] || report_last !== record[64] || report_data !== record[63:0]) begin
      fail($sformatf("report record %0d: expected first %0d last %0d data %016h, got first %0d last %0d data %016h",
                     report_index + 1, record[65], record[64], record[63:0], report_first, report_last,
                     report_data));
    end
    report_index++;
    words_checked++;
    last_event = cycle;
    frame_words++;
    if (report_first) begin
      // Drop a frame that a new header interrupts, which only a core reset may cause
      if (frame_open) begin
        if (!frame_reset) begin
          fail("report header inside an unfinished frame with no core reset between");
        end
        $display("cycle %0d: frame of %0d words cut by a core reset, dropped", cycle, frame_words - 1);
      end
      frame_reset = 1'b0;
      frame_words = 1;
      frame_open = 1'b1;
      frame_kind = report_data[63:62];
      if (test_name == "rst_report" && !reset_done && report_data[63:62] == 2'd0 && report_data[12:9] != 0) begin
        report_hold = 1'b1;
      end
    end
    if (report_last) begin
      frame_open = 1'b0;
      if (frame_kind == 2'd0) begin
        symbol_frames++;
        if (closing_cycles.size() > 0) begin
          longint round;
          round = cycle - closing_cycles.pop_front();
          if (round > round_worst) begin
            round_worst = round;
          end
          $display("cycle %0d: report of symbol %0d complete, %0d cycles after its last pilot", cycle,
                   symbol_frames - 1, round);
        end
      end else begin
        readout_frames++;
        $display("cycle %0d: table read-out frame complete", cycle);
      end
    end
  endtask

  // Core-side checks and drivers on every falling edge
  always @(negedge clk) begin
    if (started) begin
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: case not finished after %0d cycles", cycle));
      end
      if (pilots_go && !traffic_done && cycle > last_event + 100000) begin
        fail($sformatf("watchdog: no pilot or report progress for %0d cycles (pilots record %0d, report record %0d)",
                       cycle - last_event, pilot_index + 1, report_index + 1));
      end
      core_reset_control();
      drive_pilots();
      if (ring_release_pending) begin
        ring_release_pending = 1'b0;
        if (pilot_valid !== 1'b1 || pilot_ready !== 1'b1) begin
          fail($sformatf("pilot beat in the first cycle after a ring reset: valid %0d, ready %0d, both must be 1",
                         pilot_valid, pilot_ready));
        end
        $display("cycle %0d: pilot beat offered and taken in the first cycle after the ring reset", cycle);
      end
      drive_report();
      if (pilots_go && !core_in_reset && pilots_done && report_records[report_index][71:68] == 4'hF) begin
        traffic_done = 1'b1;
      end
    end
  end

  // Change the configuration during a round, then restore it before the next symbol opens
  logic [15:0] saved_registers [128];
  logic [6:0]  disturbed [7] = '{7'h04, 7'h05, 7'h06, 7'h07, 7'h08, 7'h10, 7'h13};

  task automatic disturb_configuration();
    $display("cycle %0d: configuration changed in the middle of symbol %0d", cycle, disturb_symbol);
    config_hold = 1'b1;
    for (int i = 0; i < 7; i++) begin
      saved_registers[disturbed[i]] = ring_registers[disturbed[i]];
    end
    ring_write_register(7'h04, ~saved_registers[7'h04]);
    ring_write_register(7'h05, saved_registers[7'h05] ^ 16'h5A5A);
    ring_write_register(7'h06, ~saved_registers[7'h06]);
    ring_write_register(7'h07, (saved_registers[7'h07] == 16'd1) ? 16'd2 : 16'd1);
    ring_write_register(7'h08, saved_registers[7'h08] ^ 16'h0503);
    ring_write_register(7'h10, saved_registers[7'h10] ^ 16'h0155);
    ring_write_register(7'h13, saved_registers[7'h13] ^ 16'h0400);
    last_event = cycle;
  endtask

  task automatic restore_configuration();
    $display("cycle %0d: configuration restored after the last pilot of symbol %0d", cycle, disturb_symbol);
    for (int i = 0; i < 7; i++) begin
      ring_write_register(disturbed[i], saved_registers[disturbed[i]]);
    end
    ring_wait_transfer("after the restore");
    config_hold = 1'b0;
    last_event = cycle;
  endtask

  // Ring reset in the middle of a packet while pilots flow
  task automatic ring_reset_mid_packet();
    logic [15:0] value;
    int          count;

    // Assert the ring reset after the second byte of a write to thr_wb, with ring_in_valid high throughout
    $display("cycle %0d: ring reset asserted in the middle of a write to thr_wb", cycle);
    ring_byte(1'b1, 8'h00);
    ring_byte(1'b1, {1'b1, 7'h04});
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_reset_assert = ring_cycle;
    ring_reset_release = NEVER;
    reset_registers();
    ring_in_valid = 1'b1;
    ring_in_data = 8'h12;
    ring_byte(1'b1, 8'h34);
    repeat (3) ring_byte(1'b1, 8'(next_random()));

    // Release with bytes still arriving, which the scoreboard expects dropped up to the last cycle of the reset
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_reset_release = ring_cycle + RING_RESET_CYCLES;
    $display("cycle %0d: ring_rst_n released in ring cycle %0d, reset expected to end after ring cycle %0d", cycle,
             ring_cycle, ring_reset_release - 1);
    ring_in_valid = 1'b1;
    ring_in_data = 8'(next_random());
    repeat (RING_RESET_CYCLES - 2) ring_byte(1'b1, 8'(next_random()));

    // Offer a hop count of 0 in the last cycle of the reset, which a node leaving reset early would take
    ring_byte(1'b1, 8'h00);
    $display("cycle %0d: hop byte offered in ring cycle %0d, the last of the reset, must be dropped", cycle,
             ring_cycle);

    // Start a read of thr_wb in the first cycle after the reset
    count = ring_read_count;
    ring_byte(1'b1, 8'h00);
    ring_release_pending = 1'b1;
    $display("cycle %0d: read of thr_wb started in ring cycle %0d, the first after the reset", cycle, ring_cycle);
    ring_byte(1'b1, {1'b0, 7'h04});
    ring_byte(1'b1, 8'(next_random()));
    ring_byte(1'b1, 8'(next_random()));
    ring_byte(1'b0, 8'h00);
    repeat (3) @(negedge ring_clk);
    if (ring_read_count != count + 1 || ring_read_value !== 16'h0040) begin
      fail($sformatf("read of thr_wb in the first ring cycle after the ring reset: expected 0040, got %04h",
                     ring_read_value));
    end

    // Read every register back, and check that the core is still running on its own copy
    ring_read_all();
    ring_read(7'h01, value);
    if (value[1:0] !== 2'b00) begin
      fail($sformatf("control register %04h after a ring reset alone: expected no core reset and no transfer",
                     value));
    end
    $display("cycle %0d: registers read back at their reset values after the ring reset", cycle);
    last_event = cycle;
  endtask

  // Write the configuration while the core is in reset, and read it back
  task automatic write_in_reset();
    logic [15:0] value;
    int          writes;

    writes = 0;
    for (int i = 0; i < RING_DEPTH && in_reset_records[i][39:36] != 4'hF; i++) begin
      ring_packet(in_reset_records[i][31:24], in_reset_records[i][23:16], in_reset_records[i][15:0]);
      writes++;
    end
    ring_read_all();
    ring_read(7'h01, value);
    if (value[1:0] !== 2'b11) begin
      fail($sformatf("control register %04h after writes in core reset: expected core in reset, transfer pending",
                     value));
    end
    if (!core_in_reset) begin
      fail("the core reset ended before the writes of this test were read back");
    end
    case_rb = effective_rb(ring_registers[7'h07]);
    case_limit = effective_limit(ring_registers[7'h08]);
    $display("cycle %0d: %0d ring writes sent and read back during the core reset", cycle, writes);
  endtask

  // Send each ring packet of the pilot schedule, then release the pilots once its transfer is complete
  initial begin
    forever begin
      wait (ring_request);
      ring_packet(ring_request_packet[31:24], ring_request_packet[23:16], ring_request_packet[15:0]);
      ring_wait_transfer("after a packet of the pilot schedule");
      case_rb = effective_rb(ring_registers[7'h07]);
      case_limit = effective_limit(ring_registers[7'h08]);
      schedule_packets++;
      $display("cycle %0d: schedule packet %0d sent, hop %0d, control %02h, data %04h", cycle, schedule_packets,
               ring_request_packet[31:24], ring_request_packet[23:16], ring_request_packet[15:0]);
      ring_request = 1'b0;
    end
  end

  // Check the status word and control register at the end
  task automatic check_final_status();
    logic [15:0] control;
    logic [15:0] status_low;
    logic [15:0] status_high;
    logic [31:0] status;
    logic [63:0] header;
    logic        limit_hit;

    ring_read(7'h01, control);
    ring_read(7'h02, status_low);
    ring_read(7'h03, status_high);
    status = {status_high, status_low};
    if (control[3:0] !== {1'b0, framing_error, 2'b00}) begin
      fail($sformatf("control register %04h: expected no reset, no pending transfer, framing error %0d, no read-out",
                     control, framing_error));
    end
    header = (symbol_frames > 0) ? symbol_headers[symbol_frames - 1] : 64'd0;
    limit_hit = (symbol_frames > 0) && (int'(header[12:9]) == case_limit);
    if (status[2:0] !== 3'd0 || status[6:3] !== header[12:9] || status[22:7] !== header[28:13] ||
        status[26:23] !== 4'(symbol_frames) || status[27] !== 1'b0 || status[28] !== limit_hit ||
        status[31:29] !== 3'd0) begin
      fail($sformatf("status word %08h after %0d rounds: expected idle, cancels %0d, mask %04h, limit %0d",
                     status, symbol_frames, header[12:9], header[28:13], limit_hit));
    end
  endtask

  // Run sequence
  initial begin
    logic [15:0] value;

    wait (started);

    // Release the core first and hold the ring in reset, so no configuration can arrive
    repeat (8) @(negedge ring_clk);
    expect_not_ready = 1'b1;
    core_release_request = 1'b1;
    repeat (300) @(negedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_reset_release = ring_cycle;
    repeat (2) @(negedge ring_clk);
    expect_not_ready = 1'b0;
    repeat (12) @(negedge ring_clk);

    // Configure from the case and read every register back
    for (int i = 0; i < RING_DEPTH && ring_records[i][39:36] != 4'hF; i++) begin
      if (ring_records[i][39:36] != 4'h1) begin
        fail($sformatf("ring record %0d: unexpected op %0h", i + 1, ring_records[i][39:36]));
      end
      ring_packet(ring_records[i][31:24], ring_records[i][23:16], ring_records[i][15:0]);
    end
    ring_read_all();
    ring_wait_transfer("after the configuration");
    case_rb = effective_rb(ring_registers[7'h07]);
    case_limit = effective_limit(ring_registers[7'h08]);
    $display("cycle %0d: configuration transferred, %0d RBs, iteration limit %0d, %0d ring bytes checked", cycle,
             case_rb, case_limit, ring_bytes_checked);
    last_event = cycle;
    pilots_go = 1'b1;

    // Run the scenario of this test
    case (test_name)
      "rst_symbol", "rst_report", "rst_write": begin
        wait (core_in_reset || traffic_done);
        if (!core_in_reset) begin
          fail("the reset of this test was never reached");
        end
        repeat (60) @(negedge clk);
        ring_read(7'h01, value);
        if (!value[0]) begin
          fail($sformatf("control register %04h does not show the core in reset", value));
        end
        if (test_name == "rst_write") begin
          write_in_reset();
        end
        repeat (20) @(negedge clk);
        core_release_request = 1'b1;
        wait (!core_in_reset);
        if (test_name == "rst_write") begin
          ring_wait_transfer("after the writes made during the core reset");
          $display("cycle %0d: configuration transfer after the core reset complete", cycle);
        end
      end
      "ring_rst": begin
        // Start at the first beat. The reset and its release take about 150 core cycles, and the pilot beat
        // after the release must still fall inside the 180 beats of the config case's first symbol.
        wait (beats_taken >= 1 || traffic_done);
        if (traffic_done) begin
          fail("the ring reset of this test was never reached in mid-traffic");
        end
        ring_reset_mid_packet();
      end
      "stall": begin
        if (case_symbols == 0) begin
          fail("the stall test needs a case with pilot symbols");
        end
        wait (disturb_trigger || traffic_done);
        if (!disturb_trigger) begin
          fail("the configuration change of this test was never reached");
        end
        disturb_configuration();
        wait (restore_trigger);
        restore_configuration();
      end
      default: begin
      end
    endcase

    wait (traffic_done);
    if ((test_name == "rst_symbol" || test_name == "rst_report" || test_name == "rst_write") && !reset_done) begin
      fail("the reset of this test was never reached");
    end
    $display("cycle %0d: every expected report word received (%0d words, %0d symbol frames, %0d read-out frames)",
             cycle, words_checked, symbol_frames, readout_frames);
    repeat (TAIL_CYCLES) @(negedge clk);
    check_final_status();
    $display("top bench: %0d beats taken, %0d stall cycles, %0d ring bytes checked", beats_taken, pilot_stalls,
             ring_bytes_checked);

    // Leave the block idle with clocks running
    if (test_name == "workload") begin
      $display("FIGURE idle_start_ns %0d", longint'($realtime));
      repeat (IDLE_CYCLES) @(negedge clk);
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
      if (round_worst >= 0) begin
        $display("FIGURE round_cycles %0d", round_worst);
      end
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
