module ckpt_mem_meta (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;
  logic        check_pending;
  logic        check_data;
  logic        mismatch;

  // bist multiplexers
  assign macro_ce    = bist_mode ? (bist_write | bist_read) : ce;
  assign macro_we    = bist_mode ? bist_write : we;
  assign macro_addr  = bist_mode ? bist_addr : addr;
  assign macro_wdata = bist_mode ? {32{bist_data}} : wdata;

  fakeram7_256x32 u_macro (
    .clk     (clock),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // compare one clock after the read
  always_ff @(posedge clock) begin
    check_data <= bist_data;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      check_pending <= 1'b0;
    end else begin
      check_pending <= bist_mode & bist_read & ~bist_write;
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
