module ckpt_handshake_response (
  input  logic clock,
  input  logic reset_n,
  input  logic request,
  input  logic source_reset_n,
  input  logic ready_echo,
  input  logic echo_settled,
  input  logic accept_ready,
  input  logic finish,
  output logic start,
  output logic acknowledge,
  output logic echo_low_seen
);

  logic request_seen;
  logic source_ready;
  logic echo_seen;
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

  ckpt_sync #(
    .RESET_VALUE (1'b0)
  ) u_echo_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (ready_echo),
    .data_out (echo_seen)
  );

  // After our reset a request counts only once the source has echoed our
  // readiness low and then dropped its request, because a request raised on
  // the source's stale view of our readiness would otherwise be performed
  // while the source ends it with an error. The echo is read only once an
  // echo from before the reset can no longer be on its way (echo_settled).
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      echo_low_seen <= 1'b0;
    end else if (!echo_seen && echo_settled) begin
      echo_low_seen <= 1'b1;
    end
  end

  assign start = seen_low & request_seen & ~active & ~acknowledge & accept_ready;

  always_ff @(posedge clock) begin
    if (!reset_n || !source_ready) begin
      seen_low <= 1'b0;
      active   <= 1'b0;
    end else begin
      if (!request_seen && echo_low_seen) begin
        seen_low <= 1'b1;
      end

      if (start) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end
    end
  end

  // Our own reset leaves the acknowledge alone, so that an access performed
  // before the reset acted still reaches the source as performed.
  always_ff @(posedge clock) begin
    if (!source_ready) begin
      acknowledge <= 1'b0;
    end else if (finish && active) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
