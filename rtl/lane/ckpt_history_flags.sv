module ckpt_history_flags #(
  parameter  int WORDS        = 128,
  localparam int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    clear,
  input  logic                    set,
  input  logic [ADDRESS_BITS-1:0] address,
  output logic                    seen
);

  logic [WORDS-1:0] flags;

  assign seen = flags[address];

  // clear wins over a set in the same clock
  always_ff @(posedge clock) begin
    if (!reset_n || clear) begin
      flags <= '0;
    end else if (set) begin
      flags[address] <= 1'b1;
    end
  end

endmodule
