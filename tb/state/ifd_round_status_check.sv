// Round status check

module ifd_round_status_check (
  input logic        clk,
  input logic        rst_n,
  input logic        cmd_valid,
  input logic [1:0]  cmd_kind,
  input logic [31:0] stat_word
);

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_END   = 2'd3;

  longint cycle = 0;
  longint round_cycles = 0;
  logic   reset = 1'b0;
  logic   reset_seen = 1'b0;
  logic   round_open = 1'b0;

  // Copy the partition's reset register at the pin, so that the check reads ports alone
  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset <= !rst_n;
  end

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    $error("%s", message);
    $finish;
  endtask

  // Bit 0 follows the commands on cmd_ by one cycle: set after a start, cleared after an end
  always @(negedge clk) begin
    if (reset_seen) begin
      if (round_open) begin
        round_cycles++;
      end
      if (stat_word[0] !== round_open) begin
        fail($sformatf("status bit 0 reads %b with the round %s", stat_word[0],
                       round_open ? "running (start command seen, end command not yet)" : "not running"));
      end
    end
    if (reset) begin
      reset_seen = 1'b1;
      round_open = 1'b0;
    end else if (cmd_valid && cmd_kind == KIND_START) begin
      round_open = 1'b1;
    end else if (cmd_valid && cmd_kind == KIND_END) begin
      round_open = 1'b0;
    end
  end

  final begin
    $display("STATE round_status %m: %0d cycles of a running round checked", round_cycles);
  end

endmodule

// Bind into the partition on its ports, so that the check runs in the decision's bench and the top's
bind ifd_decision ifd_round_status_check u_round_status_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .cmd_valid (cmd_w_valid),
  .cmd_kind  (cmd_w_kind),
  .stat_word (stat_word)
);
