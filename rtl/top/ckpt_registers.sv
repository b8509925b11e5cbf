module ckpt_registers (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         hresetn,
  input  logic         trst_n,

  input  logic         host_request,
  input  logic [4:0]   host_index,
  input  logic         host_write,
  input  logic [31:0]  host_wdata,
  output logic         host_acknowledge,
  output logic [31:0]  host_rdata,
  output logic         host_error,
  output logic         host_ready,
  input  logic         host_ready_echo,
  output logic         irq,

  input  logic         tap_request,
  output logic         tap_acknowledge,
  output logic         tap_ready,
  input  logic         tap_ready_echo,
  output logic         tap_fail,
  output logic [49:0]  tap_flags,

  output logic         start_reverse,
  output logic         start_clear,
  output logic         start_bist,
  output logic [8:0]   steps,
  input  logic         busy,
  input  logic         armed,
  input  logic         reverse_done,
  input  logic         history_exhausted,
  input  logic         replay_error,
  input  logic         clear_done,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [49:0]  bist_flags,
  input  logic         ring_overwrite,

  input  logic [31:0]  cycle,
  input  logic [8:0]   table_occupancy,
  input  logic [8:0]   steps_done,
  input  logic [143:0] ring_occupancy,

  input  logic [11:0]  dropped_writes,
  input  logic [3:0]   dropped_strobes
);

  logic        host_start;
  logic        host_finish;
  logic        tap_start;
  logic        tap_finish;
  logic        tap_running;
  logic [6:0]  ready_count;
  logic [8:2]  status_sticky;
  logic [7:2]  status_set;
  logic [8:2]  status_value;
  logic        host_echo_low_seen;
  logic        tap_echo_low_seen;
  logic [8:2]  irq_enable;
  logic [31:0] dropped_write_count;
  logic [31:0] dropped_strobe_count;
  logic [4:0]  write_sum_low;
  logic [4:0]  write_sum_high;
  logic [5:0]  write_sum;
  logic        strobe_dropped;
  logic [32:0] write_count_next;
  logic [32:0] strobe_count_next;
  logic [31:0] read_value;
  logic        read_only;
  logic        write_error;
  logic        control_write;
  logic        status_write;
  logic        steps_write;
  logic        enable_write;
  logic        dropped_writes_write;
  logic        dropped_strobes_write;
  logic [2:0]  start_bits;
  logic        start_one_hot;
  logic        steps_in_range;
  logic [8:0]  ring_value;

  // readiness toward the other domains
  // Each rises once that side has echoed it low since our reset. An echo or a
  // request from before the reset reaches us within 16 clocks of it from the
  // AHB-Lite side (three periods of hclk to see our readiness fall, one to
  // echo it) and within 100 from the TAP (the same in tck periods in test
  // mode; otherwise the TAP's view and echo fall with our readiness), so
  // each echo is read only from then on.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready_count <= '0;
      host_ready  <= 1'b0;
      tap_ready   <= 1'b0;
    end else begin
      if (ready_count != 7'd100) begin
        ready_count <= ready_count + 7'd1;
      end
      host_ready <= host_echo_low_seen;
      tap_ready  <= tap_echo_low_seen;
    end
  end

  // register port crossing
  ckpt_handshake_response u_host_handshake (
    .clock          (clock),
    .reset_n        (reset_n),
    .request        (host_request),
    .source_reset_n (hresetn),
    .ready_echo     (host_ready_echo),
    .echo_settled   (ready_count >= 7'd16),
    .accept_ready   (1'b1),
    .finish         (host_finish),
    .start          (host_start),
    .acknowledge    (host_acknowledge),
    .echo_low_seen  (host_echo_low_seen)
  );

  // tap bist crossing
  // a tap request waits while the core is busy and loses a tie with a register access
  ckpt_handshake_response u_tap_handshake (
    .clock          (clock),
    .reset_n        (reset_n),
    .request        (tap_request),
    .source_reset_n (trst_n),
    .ready_echo     (tap_ready_echo),
    .echo_settled   (ready_count == 7'd100),
    .accept_ready   (~busy & ~host_start),
    .finish         (tap_finish),
    .start          (tap_start),
    .acknowledge    (tap_acknowledge),
    .echo_low_seen  (tap_echo_low_seen)
  );

  // access decode
  assign control_write         = host_start & host_write & (host_index == 5'd1);
  assign steps_write           = host_start & host_write & (host_index == 5'd2);
  assign status_write          = host_start & host_write & (host_index == 5'd3);
  assign enable_write          = host_start & host_write & (host_index == 5'd4);
  assign dropped_writes_write  = host_start & host_write & (host_index == 5'd8);
  assign dropped_strobes_write = host_start & host_write & (host_index == 5'd9);
  assign start_bits            = host_wdata[2:0];
  assign start_one_hot         = (start_bits == 3'b001) | (start_bits == 3'b010) | (start_bits == 3'b100);
  assign steps_in_range        = (host_wdata >= 32'd1) & (host_wdata <= 32'd256);
  assign read_only             = (host_index >= 5'd5) & (host_index != 5'd8) & (host_index != 5'd9);

  always_comb begin
    write_error = 1'b0;
    if (host_write) begin
      if (read_only) begin
        write_error = 1'b1;
      end else if (host_index == 5'd1) begin
        write_error = (start_bits != 3'b000) & (~start_one_hot | busy);
      end else if (host_index == 5'd2) begin
        write_error = ~steps_in_range;
      end
    end
  end

  assign ring_value = ring_occupancy[host_index[3:0] * 9 +: 9];

  always_comb begin
    read_value = '0;
    case (host_index)
      5'd2:    read_value[8:0]  = steps;
      5'd3:    read_value[8:0]  = {status_value, armed, busy};
      5'd4:    read_value[8:2]  = irq_enable;
      5'd5:    read_value       = cycle;
      5'd6:    read_value[8:0]  = table_occupancy;
      5'd7:    read_value[8:0]  = steps_done;
      5'd8:    read_value       = dropped_write_count;
      5'd9:    read_value       = dropped_strobe_count;
      5'd10:   read_value[23:0] = bist_flags[23:0];
      5'd11:   read_value[23:0] = bist_flags[47:24];
      5'd12:   read_value[1:0]  = bist_flags[49:48];
      default: read_value[8:0]  = host_index[4] ? ring_value : 9'd0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      host_finish <= 1'b0;
    end else begin
      host_finish <= host_start;
    end
  end

  // a core reset clears the response only while none is on its way to the host
  always_ff @(posedge clock) begin
    if (host_start) begin
      host_rdata <= host_write ? 32'd0 : read_value;
      host_error <= write_error;
    end else if (!reset_n && !host_finish && !host_acknowledge) begin
      host_rdata <= '0;
      host_error <= 1'b0;
    end
  end

  // operation starts
  assign start_reverse = control_write & ~write_error & start_bits[0];
  assign start_clear   = control_write & ~write_error & start_bits[1];
  assign start_bist    = (control_write & ~write_error & start_bits[2]) | tap_start;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      steps <= 9'd1;
    end else if (steps_write && steps_in_range) begin
      steps <= host_wdata[8:0];
    end
  end

  // status and interrupt
  // the done bits are set in the clock after busy falls, so a read in that clock sees them set already
  assign status_set[2] = reverse_done;
  assign status_set[3] = history_exhausted;
  assign status_set[4] = replay_error;
  assign status_set[5] = clear_done;
  assign status_set[6] = bist_done;
  assign status_set[7] = bist_done & bist_fail;
  assign status_value  = status_sticky | {1'b0, status_set};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      status_sticky <= '0;
      irq_enable    <= '0;
      irq           <= 1'b0;
    end else begin
      for (int bit_index = 2; bit_index <= 8; bit_index++) begin
        if (status_write && host_wdata[bit_index]) begin
          status_sticky[bit_index] <= 1'b0;
        end
      end
      for (int bit_index = 2; bit_index <= 7; bit_index++) begin
        if (status_set[bit_index]) begin
          status_sticky[bit_index] <= 1'b1;
        end
      end
      if (ring_overwrite) begin
        status_sticky[8] <= 1'b1;
      end
      if (enable_write) begin
        irq_enable <= host_wdata[8:2];
      end
      irq <= |(status_sticky & irq_enable);
    end
  end

  // tap result, held until the next tap run ends
  assign tap_finish = tap_running & bist_done;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tap_running <= 1'b0;
    end else if (tap_start) begin
      tap_running <= 1'b1;
    end else if (tap_finish) begin
      tap_running <= 1'b0;
    end
  end

  // a core reset clears the result only while none is on its way to the TAP
  always_ff @(posedge clock) begin
    if (tap_finish) begin
      tap_fail  <= bist_fail;
      tap_flags <= bist_flags;
    end else if (!reset_n && !tap_acknowledge) begin
      tap_fail  <= 1'b0;
      tap_flags <= '0;
    end
  end

  // drop counters
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_sum_low  <= '0;
      write_sum_high <= '0;
      write_sum      <= '0;
      strobe_dropped <= 1'b0;
    end else begin
      write_sum_low  <= {2'b00, dropped_writes[2:0]} + {2'b00, dropped_writes[5:3]};
      write_sum_high <= {2'b00, dropped_writes[8:6]} + {2'b00, dropped_writes[11:9]};
      write_sum      <= {1'b0, write_sum_low} + {1'b0, write_sum_high};
      strobe_dropped <= |dropped_strobes;
    end
  end

  assign write_count_next  = {1'b0, dropped_write_count} + {27'd0, write_sum};
  assign strobe_count_next = {1'b0, dropped_strobe_count} + {32'd0, strobe_dropped};

  always_ff @(posedge clock) begin
    if (!reset_n || dropped_writes_write) begin
      dropped_write_count <= '0;
    end else if (write_count_next[32]) begin
      dropped_write_count <= '1;
    end else begin
      dropped_write_count <= write_count_next[31:0];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || dropped_strobes_write) begin
      dropped_strobe_count <= '0;
    end else if (strobe_count_next[32]) begin
      dropped_strobe_count <= '1;
    end else begin
      dropped_strobe_count <= strobe_count_next[31:0];
    end
  end

endmodule
