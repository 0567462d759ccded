// Lane clock gate check

module ifd_gate_open_check (
  input logic clk,
  input logic reset,
  input logic test_mode,
  input logic clock_enable,
  input logic gated_clk
);

  longint cycle = 0;
  longint pulses = 0;
  logic   reset_seen = 1'b0;
  logic   gate_open = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    $error("%s", message);
    $finish;
  endtask

  // Sample the enable while the gate's latch is open
  always @(negedge clk) begin
    if (reset) begin
      reset_seen = 1'b1;
    end
    gate_open = clock_enable;
  end

  // Judge every pulse in functional mode once reset has acted
  always @(posedge gated_clk) begin
    if (reset_seen && !test_mode) begin
      pulses++;
      if (!gate_open) begin
        fail("gated_clk rose in a cycle with clock_enable low and test_mode low");
      end
    end
  end

  final begin
    $display("STATE gate_open %m: %0d gated clock pulses checked", pulses);
  end

endmodule

bind ifd_lane ifd_gate_open_check u_gate_open_check (
  .clk          (clk),
  .reset        (reset),
  .test_mode    (test_mode),
  .clock_enable (clock_enable),
  .gated_clk    (gated_clk)
);
