`timescale 1ns/1ps

module bist_tap_tb;

  localparam real CORE_PERIOD = 0.94118;
  localparam real HOST_PERIOD = 2.5;
  localparam real TAP_PERIOD  = 20.0;
  localparam int  CHAINS      = `BIST_SCAN_CHAINS;
  localparam int  STATUS_BITS = 53;

  logic              core_clk = 1'b0;
  logic              hclk = 1'b0;
  logic              tck = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              hresetn = 1'b0;
  logic              trst_n = 1'b0;
  logic              tms = 1'b1;
  logic              tdi = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [15:0]       east_valid;
  wire  [111:0]      east_addr;
  wire  [1023:0]     east_data;
  wire  [31:0]       ahb_hrdata;
  wire               ahb_hreadyout;
  wire               ahb_hresp;
  wire               ahb_irq;
  wire               tdo;
  wire  [CHAINS-1:0] scan_out;
  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] idcode;
  logic              sample;
  integer            poll;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(HOST_PERIOD / 2.0) hclk = ~hclk;
  always #(TAP_PERIOD / 2.0) tck = ~tck;

  shiso_ckpt dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .west_valid     (16'd0),
    .west_addr      (112'd0),
    .west_data      (1024'd0),
    .west_cycle_end (1'b0),
    .east_valid     (east_valid),
    .east_addr      (east_addr),
    .east_data      (east_data),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hmastlock  (1'b0),
    .ahb_hready     (1'b1),
    .ahb_hwdata     (32'd0),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .trst_n         (trst_n),
    .tdo            (tdo),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // one tck clock: inputs change on the falling edge, tdo is read on the rising edge
  task automatic tap_clock(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // from Run-Test/Idle through Shift-IR and back, least significant bit first
  task automatic tap_instruction(input logic [3:0] code);
    tap_clock(1'b1, 1'b0, sample);
    tap_clock(1'b1, 1'b0, sample);
    tap_clock(1'b0, 1'b0, sample);
    tap_clock(1'b0, 1'b0, sample);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_clock(bit_index == 3, code[bit_index], sample);
    end
    tap_clock(1'b1, 1'b0, sample);
    tap_clock(1'b0, 1'b0, sample);
  endtask

  task automatic tap_data(input int length, input logic [STATUS_BITS-1:0] data_in, output logic [STATUS_BITS-1:0] data_out);
    data_out = '0;
    tap_clock(1'b1, 1'b0, sample);
    tap_clock(1'b0, 1'b0, sample);
    tap_clock(1'b0, 1'b0, sample);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_clock(bit_index == length - 1, data_in[bit_index], sample);
      data_out[bit_index] = sample;
    end
    tap_clock(1'b1, 1'b0, sample);
    tap_clock(1'b0, 1'b0, sample);
  endtask

  initial begin
    repeat (4) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge tck);

    // Test-Logic-Reset to Run-Test/Idle, then the IDCODE that reset selects
    tap_clock(1'b1, 1'b0, sample);
    tap_clock(1'b0, 1'b0, sample);
    tap_data(32, '0, idcode);
    $display("BIST IDCODE %b", idcode[31:0]);

    // the request
    tap_instruction(4'b1000);
    tap_data(1, 53'd1, status);

    tap_instruction(4'b1001);
    for (poll = 0; poll < `BIST_POLLS; poll++) begin
      repeat (16) @(posedge tck);
      tap_data(STATUS_BITS, '0, status);
      $display("BIST STATUS %0d %b", poll, status);
      if (status[1] === 1'b1) begin
        break;
      end
    end
    $display("BIST END");
    $finish;
  end

endmodule
