module shiso_ckpt #(
  parameter int SCAN_CHAINS = 36
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  input  logic [15:0]            west_valid,
  input  logic [111:0]           west_addr,
  input  logic [1023:0]          west_data,
  input  logic                   west_cycle_end,
  output logic [15:0]            east_valid,
  output logic [111:0]           east_addr,
  output logic [1023:0]          east_data,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic                   ahb_hmastlock,
  input  logic                   ahb_hready,
  input  logic [31:0]            ahb_hwdata,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic                   ahb_irq,

  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  // trst_n also feeds a core synchronizer, so that a tap reset clears the core half of the bist handshake
  /* verilator lint_off SYNCASYNCNET */
  input  logic                   trst_n,
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_on SYNCASYNCNET */
  output logic                   tdo,

  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   scan_en,
  input  logic                   test_mode
);

  logic         reset_synchronized_n;
  logic         core_reset_n;

  logic         host_request;
  logic [4:0]   host_index;
  logic         host_write;
  logic [31:0]  host_wdata;
  logic         host_acknowledge;
  logic [31:0]  host_rdata;
  logic         host_error;
  logic         host_ready;
  logic         host_ready_echo;
  logic         core_irq;

  logic         tap_request;
  logic         tap_acknowledge;
  logic         tap_ready;
  logic         tap_ready_echo;
  logic         tap_fail;
  logic [49:0]  tap_flags;

  logic         start_reverse;
  logic         start_clear;
  logic         start_bist;
  logic [8:0]   steps;
  logic         busy;
  logic         armed;
  logic         reverse_done;
  logic         history_exhausted;
  logic         replay_error;
  logic         clear_done;
  logic         bist_finished;
  logic         bist_failed;
  logic [8:0]   steps_done;

  logic [31:0]  cycle;
  logic [8:0]   table_occupancy;
  logic [143:0] ring_occupancy;
  logic         ring_overwrite;
  logic         table_read;
  logic [7:0]   table_address;
  logic [127:0] table_data;
  logic         occupancy_clear;
  logic         reverse_update;
  logic         reverse_error;

  logic         bist_start;
  logic         bist_done;
  logic         bist_fail;
  logic [49:0]  bist_flags;
  logic         bist_mode;
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_clear;

  logic         seq_arm;
  logic         seq_close;
  logic         seq_clear;
  logic         seq_pop;
  logic [143:0] seq_pop_total;
  logic [8:0]   seq_steps;
  logic [23:0]  seq_cycle;
  logic         seq_cycle_load;

  logic [3:0]   lane_rec_valid;
  logic [127:0] lane_rec_count;
  logic [11:0]  lane_rec_drop;
  logic [3:0]   lane_rec_drop_strobe;
  logic [3:0]   lane_rec_drained;
  logic [3:0]   lane_rec_busy;
  logic [3:0]   lane_rec_error;
  logic [47:0]  lane_bist_fail;

  logic         record_valid;
  logic [127:0] record_count;
  logic [11:0]  dropped_writes;
  logic [3:0]   dropped_strobes;
  logic [3:0]   lane_drained;
  logic [3:0]   lane_busy;
  logic [3:0]   lane_error;
  logic [47:0]  lane_fail;
  logic [1:0]   table_fail;

  logic         unused_inputs;

  // burst, protection and lock are accepted and ignored
  assign unused_inputs = ^{ahb_hburst, ahb_hprot, ahb_hmastlock, scan_in[SCAN_CHAINS-1:32]};

  // core reset
  ckpt_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_synchronized_n)
  );

  // one plain flop drives every synchronous core reset, lanes included
  always_ff @(posedge core_clk) begin
    core_reset_n <= reset_synchronized_n;
  end

  // register port
  ckpt_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq),
    .core_ready     (host_ready),
    .core_ready_echo (host_ready_echo),
    .core_irq       (core_irq),
    .request        (host_request),
    .request_index  (host_index),
    .request_write  (host_write),
    .request_wdata  (host_wdata),
    .acknowledge    (host_acknowledge),
    .response_rdata (host_rdata),
    .response_error (host_error)
  );

  ckpt_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .bist_request     (tap_request),
    .bist_acknowledge (tap_acknowledge),
    .core_ready       (tap_ready),
    .core_ready_echo  (tap_ready_echo),
    .result_fail      (tap_fail),
    .result_flags     (tap_flags),
    .test_mode        (test_mode)
  );

  ckpt_registers u_registers (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .hresetn           (hresetn),
    .trst_n            (trst_n),
    .host_request      (host_request),
    .host_index        (host_index),
    .host_write        (host_write),
    .host_wdata        (host_wdata),
    .host_acknowledge  (host_acknowledge),
    .host_rdata        (host_rdata),
    .host_error        (host_error),
    .host_ready        (host_ready),
    .host_ready_echo   (host_ready_echo),
    .irq               (core_irq),
    .tap_request       (tap_request),
    .tap_acknowledge   (tap_acknowledge),
    .tap_ready         (tap_ready),
    .tap_ready_echo    (tap_ready_echo),
    .tap_fail          (tap_fail),
    .tap_flags         (tap_flags),
    .start_reverse     (start_reverse),
    .start_clear       (start_clear),
    .start_bist        (start_bist),
    .steps             (steps),
    .busy              (busy),
    .armed             (armed),
    .reverse_done      (reverse_done),
    .history_exhausted (history_exhausted),
    .replay_error      (replay_error),
    .clear_done        (clear_done),
    .bist_done         (bist_finished),
    .bist_fail         (bist_failed),
    .bist_flags        (bist_flags),
    .ring_overwrite    (ring_overwrite),
    .cycle             (cycle),
    .table_occupancy   (table_occupancy),
    .steps_done        (steps_done),
    .ring_occupancy    (ring_occupancy),
    .dropped_writes    (dropped_writes),
    .dropped_strobes   (dropped_strobes)
  );

  ckpt_sequencer u_sequencer (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .start_reverse     (start_reverse),
    .start_clear       (start_clear),
    .start_bist        (start_bist),
    .steps             (steps),
    .lane_drained      (lane_drained),
    .lane_busy         (lane_busy),
    .lane_error        (lane_error),
    .cycle             (cycle[23:0]),
    .table_occupancy   (table_occupancy),
    .ring_occupancy    (ring_occupancy),
    .table_read        (table_read),
    .table_address     (table_address),
    .table_data        (table_data),
    .occupancy_clear   (occupancy_clear),
    .reverse_update    (reverse_update),
    .reverse_error     (reverse_error),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .seq_arm           (seq_arm),
    .seq_close         (seq_close),
    .seq_clear         (seq_clear),
    .seq_pop           (seq_pop),
    .seq_pop_total     (seq_pop_total),
    .seq_steps         (seq_steps),
    .seq_cycle         (seq_cycle),
    .seq_cycle_load    (seq_cycle_load),
    .busy              (busy),
    .armed             (armed),
    .reverse_done      (reverse_done),
    .history_exhausted (history_exhausted),
    .replay_error      (replay_error),
    .clear_done        (clear_done),
    .bist_finished     (bist_finished),
    .bist_failed       (bist_failed),
    .steps_done        (steps_done)
  );

  ckpt_cycle_table u_cycle_table (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .record_valid    (record_valid),
    .record_count    (record_count),
    .read_enable     (table_read),
    .read_address    (table_address),
    .read_data       (table_data),
    .occupancy_clear (occupancy_clear),
    .reverse_update  (reverse_update),
    .reverse_error   (reverse_error),
    .reverse_steps   (seq_steps),
    .reverse_totals  (seq_pop_total),
    .bist_mode       (bist_mode),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_clear      (bist_clear),
    .bist_fail       (table_fail),
    .cycle           (cycle),
    .table_occupancy (table_occupancy),
    .ring_occupancy  (ring_occupancy),
    .ring_overwrite  (ring_overwrite)
  );

  ckpt_bist_controller u_bist_controller (
    .clock      (core_clk),
    .reset_n    (core_reset_n),
    .start      (bist_start),
    .fail_flags (bist_flags),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .done       (bist_done),
    .fail       (bist_fail)
  );

  assign bist_flags = {table_fail, lane_fail};

  // lane outputs are registered here as well as in the lanes
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      record_valid    <= 1'b0;
      record_count    <= '0;
      dropped_writes  <= '0;
      dropped_strobes <= '0;
      lane_drained    <= '0;
      lane_busy       <= '0;
      lane_error      <= '0;
      lane_fail       <= '0;
    end else begin
      record_valid    <= |lane_rec_valid;
      record_count    <= lane_rec_count;
      dropped_writes  <= lane_rec_drop;
      dropped_strobes <= lane_rec_drop_strobe;
      lane_drained    <= lane_rec_drained;
      lane_busy       <= lane_rec_busy;
      lane_error      <= lane_rec_error;
      lane_fail       <= lane_bist_fail;
    end
  end

  // lanes
  ckpt_lane u_lane0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .west_valid      (west_valid[3:0]),
    .west_addr       (west_addr[27:0]),
    .west_data       (west_data[255:0]),
    .west_cycle_end  (west_cycle_end),
    .east_valid      (east_valid[3:0]),
    .east_addr       (east_addr[27:0]),
    .east_data       (east_data[255:0]),
    .seq_arm         (seq_arm),
    .seq_close       (seq_close),
    .seq_clear       (seq_clear),
    .seq_pop         (seq_pop),
    .seq_pop_total   (seq_pop_total[35:0]),
    .seq_steps       (seq_steps),
    .seq_cycle       (seq_cycle),
    .seq_cycle_load  (seq_cycle_load),
    .rec_valid       (lane_rec_valid[0]),
    .rec_count       (lane_rec_count[31:0]),
    .rec_drop        (lane_rec_drop[2:0]),
    .rec_drop_strobe (lane_rec_drop_strobe[0]),
    .rec_drained     (lane_rec_drained[0]),
    .rec_busy        (lane_rec_busy[0]),
    .rec_error       (lane_rec_error[0]),
    .bist_mode       (bist_mode),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_clear      (bist_clear),
    .bist_fail       (lane_bist_fail[11:0]),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  ckpt_lane u_lane1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .west_valid      (west_valid[7:4]),
    .west_addr       (west_addr[55:28]),
    .west_data       (west_data[511:256]),
    .west_cycle_end  (west_cycle_end),
    .east_valid      (east_valid[7:4]),
    .east_addr       (east_addr[55:28]),
    .east_data       (east_data[511:256]),
    .seq_arm         (seq_arm),
    .seq_close       (seq_close),
    .seq_clear       (seq_clear),
    .seq_pop         (seq_pop),
    .seq_pop_total   (seq_pop_total[71:36]),
    .seq_steps       (seq_steps),
    .seq_cycle       (seq_cycle),
    .seq_cycle_load  (seq_cycle_load),
    .rec_valid       (lane_rec_valid[1]),
    .rec_count       (lane_rec_count[63:32]),
    .rec_drop        (lane_rec_drop[5:3]),
    .rec_drop_strobe (lane_rec_drop_strobe[1]),
    .rec_drained     (lane_rec_drained[1]),
    .rec_busy        (lane_rec_busy[1]),
    .rec_error       (lane_rec_error[1]),
    .bist_mode       (bist_mode),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_clear      (bist_clear),
    .bist_fail       (lane_bist_fail[23:12]),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  ckpt_lane u_lane2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .west_valid      (west_valid[11:8]),
    .west_addr       (west_addr[83:56]),
    .west_data       (west_data[767:512]),
    .west_cycle_end  (west_cycle_end),
    .east_valid      (east_valid[11:8]),
    .east_addr       (east_addr[83:56]),
    .east_data       (east_data[767:512]),
    .seq_arm         (seq_arm),
    .seq_close       (seq_close),
    .seq_clear       (seq_clear),
    .seq_pop         (seq_pop),
    .seq_pop_total   (seq_pop_total[107:72]),
    .seq_steps       (seq_steps),
    .seq_cycle       (seq_cycle),
    .seq_cycle_load  (seq_cycle_load),
    .rec_valid       (lane_rec_valid[2]),
    .rec_count       (lane_rec_count[95:64]),
    .rec_drop        (lane_rec_drop[8:6]),
    .rec_drop_strobe (lane_rec_drop_strobe[2]),
    .rec_drained     (lane_rec_drained[2]),
    .rec_busy        (lane_rec_busy[2]),
    .rec_error       (lane_rec_error[2]),
    .bist_mode       (bist_mode),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_clear      (bist_clear),
    .bist_fail       (lane_bist_fail[35:24]),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  ckpt_lane u_lane3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .west_valid      (west_valid[15:12]),
    .west_addr       (west_addr[111:84]),
    .west_data       (west_data[1023:768]),
    .west_cycle_end  (west_cycle_end),
    .east_valid      (east_valid[15:12]),
    .east_addr       (east_addr[111:84]),
    .east_data       (east_data[1023:768]),
    .seq_arm         (seq_arm),
    .seq_close       (seq_close),
    .seq_clear       (seq_clear),
    .seq_pop         (seq_pop),
    .seq_pop_total   (seq_pop_total[143:108]),
    .seq_steps       (seq_steps),
    .seq_cycle       (seq_cycle),
    .seq_cycle_load  (seq_cycle_load),
    .rec_valid       (lane_rec_valid[3]),
    .rec_count       (lane_rec_count[127:96]),
    .rec_drop        (lane_rec_drop[11:9]),
    .rec_drop_strobe (lane_rec_drop_strobe[3]),
    .rec_drained     (lane_rec_drained[3]),
    .rec_busy        (lane_rec_busy[3]),
    .rec_error       (lane_rec_error[3]),
    .bist_mode       (bist_mode),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_clear      (bist_clear),
    .bist_fail       (lane_bist_fail[47:36]),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // top chains are connected by scan insertion
  assign scan_out[SCAN_CHAINS-1:32] = '0;

endmodule
