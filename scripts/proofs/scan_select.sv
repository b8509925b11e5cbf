// two scan flops that differ only in SI, with scan_en held low as outside shift
module scan_select (
  input  logic clock,
  input  logic data,
  input  logic scan_in_a,
  input  logic scan_in_b,
  output logic equal
);

  logic out_a;
  logic out_b;

  SDFHx1_ASAP7_75t_L u_a (
    .CLK (clock),
    .D   (data),
    .SE  (1'b0),
    .SI  (scan_in_a),
    .QN  (out_a)
  );

  SDFHx1_ASAP7_75t_L u_b (
    .CLK (clock),
    .D   (data),
    .SE  (1'b0),
    .SI  (scan_in_b),
    .QN  (out_b)
  );

  assign equal = (out_a == out_b);

endmodule
