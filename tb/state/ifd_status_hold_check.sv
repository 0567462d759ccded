// Status hold check

module ifd_status_hold_check (
  input logic        clk,
  input logic        rst,
  input logic        status_request,
  input logic [31:0] status_word,
  input logic        status_framing_error,
  input logic        status_readout
);

  longint      cycle = 0;
  longint      held_cycles = 0;
  logic        reset_seen = 1'b0;
  logic        request_seen = 1'b0;
  logic [33:0] hold_seen = '0;
  logic [33:0] hold;

  assign hold = {status_word, status_framing_error, status_readout};

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    $error("%s", message);
    $finish;
  endtask

  // Compare with the value of the previous cycle after a cycle with the request high
  always @(negedge clk) begin
    if (rst) begin
      reset_seen = 1'b1;
    end else if (reset_seen && request_seen) begin
      held_cycles++;
      if (hold !== hold_seen) begin
        fail($sformatf("status hold register changed from %09h to %09h while status_request was high",
                       hold_seen, hold));
      end
    end
    request_seen = status_request && !rst;
    hold_seen = hold;
  end

  final begin
    $display("STATE status_hold %m: %0d cycles after status_request high checked", held_cycles);
  end

endmodule

bind ifd_top_config ifd_status_hold_check u_status_hold_check (
  .clk                  (clk),
  .rst                  (rst),
  .status_request       (status_request),
  .status_word          (status_word),
  .status_framing_error (status_framing_error),
  .status_readout       (status_readout)
);
