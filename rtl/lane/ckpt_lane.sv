module ckpt_lane #(
  parameter  int WORDS        = 128,
  localparam int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   west_valid,
  input  logic [27:0]  west_addr,
  input  logic [255:0] west_data,
  input  logic         west_cycle_end,
  output logic [3:0]   east_valid,
  output logic [27:0]  east_addr,
  output logic [255:0] east_data,
  input  logic         seq_arm,
  input  logic         seq_close,
  input  logic         seq_clear,
  input  logic         seq_pop,
  input  logic [35:0]  seq_pop_total,
  input  logic [8:0]   seq_steps,
  input  logic [23:0]  seq_cycle,
  input  logic         seq_cycle_load,
  output logic         rec_valid,
  output logic [31:0]  rec_count,
  output logic [2:0]   rec_drop,
  output logic         rec_drop_strobe,
  output logic         rec_drained,
  output logic         rec_busy,
  output logic         rec_error,
  input  logic         bist_mode,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [11:0]  bist_fail,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic        reset_n;

  logic        seq_arm_q;
  logic        seq_close_q;
  logic        seq_clear_q;
  logic        seq_pop_q;
  logic [35:0] seq_pop_total_q;
  logic [8:0]  seq_steps_q;
  logic [23:0] seq_cycle_q;
  logic        seq_cycle_load_q;
  logic        bist_mode_q;
  logic        bist_write_q;
  logic        bist_read_q;
  logic [7:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_clear_q;

  logic        strobe_raw;
  logic        port_open;
  logic        closed_by_strobe;
  logic        closing;
  logic        strobe_s0;
  logic        strobe_s1;
  logic        strobe_s2;
  logic [3:0]  s0_valid;
  logic [3:0]  write_dropped;

  logic [23:0] cycle_number;
  logic        clearing;
  logic [ADDRESS_BITS-1:0] clear_address;
  logic [7:0]  newest_low;
  logic [15:0] newest_high;
  logic [15:0] newest_high_less;
  logic        floor_negative;
  logic [7:0]  floor_low;
  logic [8:0]  floor;
  logic        replay_error;

  logic [3:0]  record_fail;
  logic [3:0]  pop_busy;
  logic [3:0]  pipeline_busy;

  // reset input register
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // north input registers
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      seq_arm_q        <= 1'b0;
      seq_close_q      <= 1'b0;
      seq_clear_q      <= 1'b0;
      seq_pop_q        <= 1'b0;
      seq_cycle_load_q <= 1'b0;
      bist_mode_q      <= 1'b0;
      bist_write_q     <= 1'b0;
      bist_read_q      <= 1'b0;
      bist_clear_q     <= 1'b0;
    end else begin
      seq_arm_q        <= seq_arm;
      seq_close_q      <= seq_close;
      seq_clear_q      <= seq_clear;
      seq_pop_q        <= seq_pop;
      seq_cycle_load_q <= seq_cycle_load;
      bist_mode_q      <= bist_mode;
      bist_write_q     <= bist_write;
      bist_read_q      <= bist_read;
      bist_clear_q     <= bist_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    seq_pop_total_q <= seq_pop_total;
    seq_steps_q     <= seq_steps;
    seq_cycle_q     <= seq_cycle;
    bist_addr_q     <= bist_addr;
    bist_data_q     <= bist_data;
  end

  // west port state
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      strobe_raw <= 1'b0;
    end else begin
      strobe_raw <= west_cycle_end;
    end
  end

  assign strobe_s0 = strobe_raw & port_open;

  // an armed lane accepts one more strobe and closes from the next clock
  assign closing = seq_arm_q & (closed_by_strobe | strobe_s0);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      closed_by_strobe <= 1'b0;
      port_open        <= 1'b0;
    end else begin
      closed_by_strobe <= closing;
      port_open        <= ~seq_close_q & ~closing;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      strobe_s1 <= 1'b0;
      strobe_s2 <= 1'b0;
    end else begin
      strobe_s1 <= strobe_s0;
      strobe_s2 <= strobe_s1;
    end
  end

  // drops
  assign write_dropped = s0_valid & {4{~port_open}};

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      rec_drop        <= 3'd0;
      rec_drop_strobe <= 1'b0;
    end else begin
      rec_drop        <= {2'd0, write_dropped[0]} + {2'd0, write_dropped[1]} + {2'd0, write_dropped[2]} + {2'd0, write_dropped[3]};
      rec_drop_strobe <= strobe_raw & ~port_open;
    end
  end

  // cycle number
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      cycle_number <= 24'd0;
    end else if (seq_cycle_load_q) begin
      cycle_number <= seq_cycle_q;
    end else if (strobe_s2) begin
      cycle_number <= cycle_number + 24'd1;
    end
  end

  // clear sequence
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      clearing      <= 1'b0;
      clear_address <= '0;
    end else if (seq_clear_q) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing      <= clear_address != ADDRESS_BITS'(WORDS - 1);
      clear_address <= clear_address + 1'b1;
    end
  end

  // pop window, newest cycle and floor at newest - steps
  assign floor = {1'b0, seq_cycle_q[7:0]} - seq_steps_q;

  always_ff @(posedge core_clk) begin
    if (seq_pop_q) begin
      newest_low       <= seq_cycle_q[7:0];
      newest_high      <= seq_cycle_q[23:8];
      newest_high_less <= seq_cycle_q[23:8] - 16'd1;
      floor_negative   <= floor[8];
      floor_low        <= floor[7:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n || seq_pop_q) begin
      replay_error <= 1'b0;
    end else if (record_fail != 4'd0) begin
      replay_error <= 1'b1;
    end
  end

  // banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ckpt_bank #(
      .WORDS (WORDS)
    ) u_bank (
      .clock            (core_clk),
      .reset_n          (reset_n),
      .scan_en          (scan_en),
      .west_valid       (west_valid[bank]),
      .west_addr        (west_addr[bank*7 +: 7]),
      .west_data        (west_data[bank*64 +: 64]),
      .s0_valid         (s0_valid[bank]),
      .port_open        (port_open),
      .flag_clear       (strobe_s0 | seq_clear_q | bist_mode_q),
      .count_clear      (seq_clear_q | bist_mode_q),
      .strobe_s2        (strobe_s2),
      .cycle_number     (cycle_number),
      .clearing         (clearing),
      .clear_address    (clear_address),
      .pop_start        (seq_pop_q),
      .pop_total        (seq_pop_total_q[bank*9 +: 9]),
      .newest_low       (newest_low),
      .newest_high      (newest_high),
      .newest_high_less (newest_high_less),
      .floor_negative   (floor_negative),
      .floor_low        (floor_low),
      .replay_error     (replay_error),
      .record_fail      (record_fail[bank]),
      .pop_busy         (pop_busy[bank]),
      .pipeline_busy    (pipeline_busy[bank]),
      .record_count     (rec_count[bank*8 +: 8]),
      .east_valid       (east_valid[bank]),
      .east_addr        (east_addr[bank*7 +: 7]),
      .east_data        (east_data[bank*64 +: 64]),
      .bist_mode        (bist_mode_q),
      .bist_write       (bist_write_q),
      .bist_read        (bist_read_q),
      .bist_addr        (bist_addr_q),
      .bist_data        (bist_data_q),
      .bist_clear       (bist_clear_q),
      .bist_fail        (bist_fail[bank*3 +: 3])
    );
  end

  // north output registers
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      rec_valid   <= 1'b0;
      rec_drained <= 1'b0;
      rec_busy    <= 1'b0;
    end else begin
      rec_valid   <= strobe_s2;
      rec_drained <= ~port_open & ~strobe_s1 & ~strobe_s2 & (pipeline_busy == 4'd0);
      rec_busy    <= seq_clear_q | clearing | seq_pop_q | (pop_busy != 4'd0);
    end
  end

  assign rec_error = replay_error;

  assign scan_out = 8'd0;

endmodule
