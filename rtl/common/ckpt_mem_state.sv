module ckpt_mem_state #(
  parameter  int WORDS        = 128,
  localparam int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    test_enable,
  input  logic                    clock_enable,
  input  logic                    ren,
  input  logic [ADDRESS_BITS-1:0] raddr,
  input  logic                    wen,
  input  logic [ADDRESS_BITS-1:0] waddr,
  input  logic [63:0]             wdata,
  output logic [63:0]             rdata,
  input  logic                    bist_mode,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_clear,
  output logic                    bist_fail
);

  logic                    bist_in_range;
  logic                    macro_ren;
  logic                    macro_wen;
  logic [ADDRESS_BITS-1:0] macro_raddr;
  logic [ADDRESS_BITS-1:0] macro_waddr;
  logic [63:0]             macro_wdata;
  logic                    macro_clock_enable;
  logic                    gated_clock;
  logic                    check_pending;
  logic                    check_data;
  logic                    mismatch;

  // bist multiplexers
  assign bist_in_range = bist_addr < 8'(WORDS);
  assign macro_ren     = bist_mode ? (bist_read & bist_in_range) : ren;
  assign macro_wen     = bist_mode ? (bist_write & bist_in_range) : wen;
  assign macro_raddr   = bist_mode ? bist_addr[ADDRESS_BITS-1:0] : raddr;
  assign macro_waddr   = bist_mode ? bist_addr[ADDRESS_BITS-1:0] : waddr;
  assign macro_wdata   = bist_mode ? {64{bist_data}} : wdata;

  // clock only the edges that read or write
  assign macro_clock_enable = bist_mode ? (macro_ren | macro_wen) : clock_enable;

  ckpt_icg u_icg (
    .clock       (clock),
    .enable      (macro_clock_enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  generate
    if (WORDS == 128) begin : g_words128
      fakeregfile_128x64 u_macro (
        .rclk      (gated_clock),
        .wclk      (gated_clock),
        .ren_in    (macro_ren),
        .wen_in    (macro_wen),
        .raddr_in  (macro_raddr),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (rdata)
      );
    end else if (WORDS == 64) begin : g_words64
      fakeregfile_64x64 u_macro (
        .rclk      (gated_clock),
        .wclk      (gated_clock),
        .ren_in    (macro_ren),
        .wen_in    (macro_wen),
        .raddr_in  (macro_raddr),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (rdata)
      );
    end else begin : g_words_unsupported
      $error("ckpt_mem_state: WORDS must be 64 or 128");
    end
  endgenerate

  // compare one clock after the read
  always_ff @(posedge clock) begin
    check_data <= bist_data;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      check_pending <= 1'b0;
    end else begin
      check_pending <= bist_mode & bist_read & bist_in_range;
    end
  end

  assign mismatch = check_data ? ~&rdata : |rdata;

  always_ff @(posedge clock) begin
    if (!reset_n || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_pending && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
