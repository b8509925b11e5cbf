module ckpt_handshake_response (
  input  logic clock,
  input  logic reset_n,
  input  logic request,
  input  logic source_reset_n,
  input  logic accept_ready,
  input  logic finish,
  output logic start,
  output logic acknowledge
);

  logic request_seen;
  logic source_ready;
  logic seen_low;
  logic active;

  ckpt_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (request),
    .data_out (request_seen)
  );

  ckpt_sync #(
    .RESET_VALUE (1'b0)
  ) u_source_reset_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (source_reset_n),
    .data_out (source_ready)
  );

  // a request held high across our own reset is never acted on
  assign start = seen_low & request_seen & ~active & ~acknowledge & accept_ready;

  always_ff @(posedge clock) begin
    if (!reset_n || !source_ready) begin
      seen_low    <= 1'b0;
      active      <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        seen_low <= 1'b1;
      end

      if (start) begin
        active <= 1'b1;
      end

      if (finish && active) begin
        active      <= 1'b0;
        acknowledge <= 1'b1;
      end else if (acknowledge && !request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
