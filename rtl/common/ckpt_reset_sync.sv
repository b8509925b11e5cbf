module ckpt_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic synchronized_n;

  ckpt_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clock    (clock),
    .reset_n  (reset_in_n),
    .data_in  (1'b1),
    .data_out (synchronized_n)
  );

  // test mode hands the reset to the pin so that the tester controls it
  assign reset_out_n = test_mode ? reset_in_n : synchronized_n;

endmodule
