// Core configuration and status crossings

module ifd_top_config (
  input  logic         clk,
  input  logic         rst,

  input  logic         config_request,
  output logic         config_acknowledge,
  output logic         config_missing,
  input  logic [15:0]  hold_thr_wb,
  input  logic [15:0]  hold_thr_rb,
  input  logic [15:0]  hold_mask,
  input  logic [8:0]   hold_rb_count,
  input  logic [3:0]   hold_iter_limit,
  input  logic [2:0]   hold_avg_shift,
  input  logic [175:0] hold_hypothesis_id,
  input  logic         hold_readout,

  output logic [15:0]  config_thr_wb,
  output logic [15:0]  config_thr_rb,
  output logic [15:0]  config_mask,
  output logic [8:0]   config_rb_count,
  output logic [9:0]   config_last_index,
  output logic [3:0]   config_iter_limit,
  output logic [2:0]   config_avg_shift,
  output logic [175:0] config_hypothesis_id,

  input  logic         readout_started,
  output logic         sym_readout,

  output logic         status_request,
  input  logic         status_acknowledge,
  input  logic [31:0]  stat_word,
  input  logic         framing_error,
  output logic [31:0]  status_word,
  output logic         status_framing_error,
  output logic         status_readout
);

  logic       request_synced;
  logic       acknowledge_synced;
  logic       config_capture;
  logic [8:0] raw_rb_count;
  logic [3:0] raw_iter_limit;

  // Synchronize the ring's handshake
  ifd_sync2 #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (status_acknowledge),
    .sync_out (acknowledge_synced)
  );

  // Leave the request synchronizer out of the core reset, so that a request still high when the reset ends
  // reads high at once and is not taken for a new one
  ifd_sync2 #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (config_request),
    .sync_out (request_synced)
  );

  // Copy the held configuration on a new request
  assign config_capture = request_synced && !config_acknowledge;

  // Acknowledge throughout a core reset, so that the ring drops a request made before or during the reset and
  // sends the set again once the acknowledge falls
  always_ff @(posedge clk) begin
    if (rst) begin
      config_acknowledge <= 1'b1;
    end else begin
      config_acknowledge <= request_synced;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_missing <= 1'b1;
    end else if (config_capture) begin
      config_missing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (config_capture) begin
      config_thr_wb <= hold_thr_wb;
      config_thr_rb <= hold_thr_rb;
      config_mask <= hold_mask;
      raw_rb_count <= hold_rb_count;
      raw_iter_limit <= hold_iter_limit;
      config_avg_shift <= hold_avg_shift;
      config_hypothesis_id <= hold_hypothesis_id;
    end
  end

  // Use 273 RBs and 8 iterations for out-of-range values
  assign config_rb_count = (raw_rb_count == 9'd0 || raw_rb_count > 9'd273) ? 9'd273 : raw_rb_count;
  assign config_iter_limit = (raw_iter_limit == 4'd0 || raw_iter_limit > 4'd8) ? 4'd8 : raw_iter_limit;
  assign config_last_index = {config_rb_count, 1'b0} + {1'b0, config_rb_count} - 10'd1;

  // Hold the read-out request until its header leaves the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      sym_readout <= 1'b0;
    end else if (config_capture && hold_readout) begin
      sym_readout <= 1'b1;
    end else if (readout_started) begin
      sym_readout <= 1'b0;
    end
  end

  // Send the status continuously
  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
    end else if (!status_request && !acknowledge_synced) begin
      status_request <= 1'b1;
    end else if (status_request && acknowledge_synced) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!status_request && !acknowledge_synced) begin
      status_word <= stat_word;
      status_framing_error <= framing_error;
      status_readout <= sym_readout;
    end
  end

endmodule
