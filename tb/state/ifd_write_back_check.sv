// Table write-back check

module ifd_write_back_check (
  input logic       clk,
  input logic       table_clk,
  input logic       reset,
  input logic       c_valid,
  input logic       c_write,
  input logic [1:0] c_kind,
  input logic [9:0] c_word
);

  localparam logic [1:0] KIND_READ = 2'd2;

  longint cycle = 0;
  longint reads = 0;
  logic   reset_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    $error("%s", message);
    $finish;
  endtask

  // Look at the write-back stage once reset has acted
  always @(negedge table_clk) begin
    if (reset) begin
      reset_seen = 1'b1;
    end else if (reset_seen && c_valid && c_kind == KIND_READ) begin
      reads++;
      if (c_write !== 1'b0) begin
        fail($sformatf("table write-back of a read writes the SRAMs at word %0d", c_word));
      end
    end
  end

  final begin
    $display("STATE write_back %m: %0d read write-backs checked", reads);
  end

endmodule

// Bind into the partition, so that the cycle count follows the ungated clock as the bench's does
bind ifd_decision ifd_write_back_check u_write_back_check (
  .clk       (clk),
  .table_clk (gated_clk),
  .reset     (reset),
  .c_valid   (u_table.c_valid),
  .c_write   (u_table.c_write),
  .c_kind    (u_table.c_kind),
  .c_word    (u_table.c_word)
);
