`timescale 1ns/1ps

module xcheck_watch #(
  parameter int    WIDTH = 1,
  parameter string NAME  = ""
) (
  input logic             clock,
  input logic             enable,
  input logic             report,
  input logic [WIDTH-1:0] value
);

  integer checked  = 0;
  integer unknown  = 0;
  real    first    = -1.0;
  logic [WIDTH-1:0] bad_bits = '0;

  always @(posedge clock) begin
    if (enable) begin
      checked = checked + 1;
      if ($isunknown(value)) begin
        if (unknown == 0) begin
          first = $realtime;
        end
        unknown = unknown + 1;
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
          if ($isunknown(value[bit_index])) begin
            bad_bits[bit_index] = 1'b1;
          end
        end
      end
    end
  end

  always @(posedge report) begin
    $display("XCHECK %s %0d %0d %0.3f %h", NAME, checked, unknown, first, bad_bits);
  end

endmodule

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 0.94118;
  localparam real HOST_PERIOD = 2.5;
  localparam real TAP_PERIOD  = 20.0;
  localparam int  CHAINS      = `XCHECK_SCAN_CHAINS;

  logic                core_clk = 1'b0;
  logic                hclk = 1'b0;
  logic                tck = 1'b0;
  logic                core_rst_n;
  logic                hresetn;
  logic                trst_n;
  logic                tms;
  logic                tdi;
  logic [15:0]         west_valid;
  logic [111:0]        west_addr;
  logic [1023:0]       west_data;
  logic                west_cycle_end;
  logic                ahb_hsel;
  logic [11:0]         ahb_haddr;
  logic [1:0]          ahb_htrans;
  logic                ahb_hwrite;
  logic [2:0]          ahb_hsize;
  logic [2:0]          ahb_hburst;
  logic [3:0]          ahb_hprot;
  logic                ahb_hmastlock;
  logic                ahb_hready;
  logic [31:0]         ahb_hwdata;
  logic [CHAINS-1:0]   scan_in;
  logic                scan_en;
  logic                test_mode;
  wire  [15:0]         east_valid;
  wire  [111:0]        east_addr;
  wire  [1023:0]       east_data;
  wire  [31:0]         ahb_hrdata;
  wire                 ahb_hreadyout;
  wire                 ahb_hresp;
  wire                 ahb_irq;
  wire                 tdo;
  wire  [CHAINS-1:0]   scan_out;
  logic                checking = 1'b0;
  logic                report = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(HOST_PERIOD / 2.0) hclk = ~hclk;
  always #(TAP_PERIOD / 2.0) tck = ~tck;

  shiso_ckpt dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .west_valid     (west_valid),
    .west_addr      (west_addr),
    .west_data      (west_data),
    .west_cycle_end (west_cycle_end),
    .east_valid     (east_valid),
    .east_addr      (east_addr),
    .east_data      (east_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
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
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // watched outputs
  xcheck_watch #(.WIDTH(1),  .NAME("ahb_hreadyout")) u_hreadyout (hclk, checking, report, ahb_hreadyout);
  xcheck_watch #(.WIDTH(1),  .NAME("ahb_hresp"))     u_hresp     (hclk, checking, report, ahb_hresp);
  xcheck_watch #(.WIDTH(1),  .NAME("ahb_irq"))       u_irq       (hclk, checking, report, ahb_irq);
  xcheck_watch #(.WIDTH(1),  .NAME("tdo"))           u_tdo       (tck, checking, report, tdo);
  xcheck_watch #(.WIDTH(16), .NAME("east_valid"))    u_east      (core_clk, checking, report, east_valid);
  xcheck_watch #(.WIDTH(CHAINS), .NAME("scan_out"))  u_scan      (core_clk, checking, report, scan_out);

  `define XCHECK_LANE(index) \
    xcheck_watch #(.WIDTH(1),  .NAME(`"lane``index.rec_valid`"))       u_lane``index``_valid       (core_clk, checking, report, dut.u_lane``index.rec_valid); \
    xcheck_watch #(.WIDTH(32), .NAME(`"lane``index.rec_count`"))       u_lane``index``_count       (core_clk, checking, report, dut.u_lane``index.rec_count); \
    xcheck_watch #(.WIDTH(3),  .NAME(`"lane``index.rec_drop`"))        u_lane``index``_drop        (core_clk, checking, report, dut.u_lane``index.rec_drop); \
    xcheck_watch #(.WIDTH(1),  .NAME(`"lane``index.rec_drop_strobe`")) u_lane``index``_drop_strobe (core_clk, checking, report, dut.u_lane``index.rec_drop_strobe); \
    xcheck_watch #(.WIDTH(1),  .NAME(`"lane``index.rec_drained`"))     u_lane``index``_drained     (core_clk, checking, report, dut.u_lane``index.rec_drained); \
    xcheck_watch #(.WIDTH(1),  .NAME(`"lane``index.rec_busy`"))        u_lane``index``_busy        (core_clk, checking, report, dut.u_lane``index.rec_busy); \
    xcheck_watch #(.WIDTH(1),  .NAME(`"lane``index.rec_error`"))       u_lane``index``_error       (core_clk, checking, report, dut.u_lane``index.rec_error);

  `XCHECK_LANE(0)
  `XCHECK_LANE(1)
  `XCHECK_LANE(2)
  `XCHECK_LANE(3)

  // Every input other than the resets, clocks and static test controls is
  // unknown while in reset. After release only the valid and select
  // qualifiers are driven. Addresses and data stay unknown.
  initial begin
    core_rst_n     = 1'b0;
    hresetn        = 1'b0;
    trst_n         = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    tms            = 1'bx;
    tdi            = 1'bx;
    west_valid     = 'x;
    west_addr      = 'x;
    west_data      = 'x;
    west_cycle_end = 1'bx;
    ahb_hsel       = 1'bx;
    ahb_haddr      = 'x;
    ahb_htrans     = 'x;
    ahb_hwrite     = 1'bx;
    ahb_hsize      = 'x;
    ahb_hburst     = 'x;
    ahb_hprot      = 'x;
    ahb_hmastlock  = 1'bx;
    ahb_hready     = 1'bx;
    ahb_hwdata     = 'x;
    scan_in        = 'x;

    repeat (`XCHECK_RESET_CLOCKS) @(posedge tck);

    // releases, each away from its own clock's rising edge
    @(negedge tck);
    trst_n = 1'b1;
    tms    = 1'b1;
    @(negedge hclk);
    hresetn    = 1'b1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hready = 1'b1;
    @(negedge core_clk);
    core_rst_n     = 1'b1;
    west_valid     = '0;
    west_cycle_end = 1'b0;
    checking       = 1'b1;

    repeat (`XCHECK_CLOCKS) @(posedge tck);
    checking = 1'b0;
    #1;
    report = 1'b1;
    #1;
    $display("XCHECK END");
    $finish;
  end

endmodule
