module ckpt_bank #(
  parameter  int WORDS        = 128,
  localparam int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    west_valid,
  input  logic [6:0]              west_addr,
  input  logic [63:0]             west_data,
  output logic                    s0_valid,
  input  logic                    port_open,
  input  logic                    flag_clear,
  input  logic                    count_clear,
  input  logic                    strobe_s2,
  input  logic [23:0]             cycle_number,
  input  logic                    clearing,
  input  logic [ADDRESS_BITS-1:0] clear_address,
  input  logic                    pop_start,
  input  logic [8:0]              pop_total,
  input  logic [7:0]              newest_low,
  input  logic [15:0]             newest_high,
  input  logic [15:0]             newest_high_less,
  input  logic                    floor_negative,
  input  logic [7:0]              floor_low,
  input  logic                    replay_error,
  output logic                    record_fail,
  output logic                    pop_busy,
  output logic                    pipeline_busy,
  output logic [7:0]              record_count,
  output logic                    east_valid,
  output logic [6:0]              east_addr,
  output logic [63:0]             east_data,
  input  logic                    bist_mode,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_clear,
  output logic [2:0]              bist_fail
);

  logic [6:0]  s0_addr;
  logic [63:0] s0_data;
  logic        s1_write;
  logic        s1_seen;
  logic        s1_valid;
  logic        s1_first;
  logic        s1_hit;
  logic [6:0]  s1_addr;
  logic [63:0] s1_data;
  logic        s2_valid;
  logic        s2_first;
  logic [6:0]  s2_addr;
  logic [63:0] s2_old;
  logic [63:0] held_data;
  logic [63:0] old_word;
  logic        s3_valid;
  logic [6:0]  s3_addr;
  logic [63:0] s3_data;

  logic                    state_clock_enable;
  logic                    state_wen;
  logic [ADDRESS_BITS-1:0] state_waddr;
  logic [63:0]             state_wdata;
  logic [63:0]             state_rdata;

  logic        push;
  logic        pop_read;
  logic [7:0]  pointer;
  logic        ring_ce;
  logic [7:0]  ring_addr;
  logic [63:0] value_rdata;
  logic [31:0] meta_rdata;
  logic [7:0]  open_count;
  logic [7:0]  count_next;

  logic [8:0]  remaining;
  logic        r1_pending;
  logic        record_valid;
  logic [23:0] record_sequence;
  logic [6:0]  record_addr;
  logic        record_borrow;
  logic [7:0]  previous_low;
  logic        previous_borrow;
  logic        record_pass;
  logic        restore_write;

  // s0 port register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= west_valid;
    end
  end

  always_ff @(posedge clock) begin
    s0_addr <= west_addr;
    s0_data <= west_data;
  end

  // s1 history flag, state bank read, address compare
  assign s1_write = s0_valid & port_open;

  ckpt_history_flags #(
    .WORDS (WORDS)
  ) u_history_flags (
    .clock   (clock),
    .reset_n (reset_n),
    .clear   (flag_clear),
    .set     (s1_write),
    .address (s0_addr[ADDRESS_BITS-1:0]),
    .seen    (s1_seen)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s1_write;
    end
  end

  always_ff @(posedge clock) begin
    s1_first <= ~s1_seen;
    s1_hit   <= s1_valid & (s0_addr == s1_addr);
    s1_addr  <= s0_addr;
    s1_data  <= s0_data;
  end

  // s2 old word select
  assign old_word = s1_hit ? held_data : state_rdata;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clock) begin
    s2_first  <= s1_first;
    s2_addr   <= s1_addr;
    s2_old    <= old_word;
    held_data <= s1_data;
  end

  // state bank write port
  assign state_wen   = s1_valid | restore_write | clearing;
  assign state_waddr = clearing ? clear_address : (r1_pending ? record_addr[ADDRESS_BITS-1:0] : s1_addr[ADDRESS_BITS-1:0]);
  assign state_wdata = {64{~clearing}} & (r1_pending ? value_rdata : s1_data);

  // the restore write enable comes late from the record check, so the
  // clock gate opens for every record in r1 instead
  assign state_clock_enable = s1_write | s1_valid | r1_pending | clearing;

  ckpt_mem_state #(
    .WORDS (WORDS)
  ) u_state (
    .clock        (clock),
    .reset_n      (reset_n),
    .test_enable  (scan_en),
    .clock_enable (state_clock_enable),
    .ren          (s1_write),
    .raddr        (s0_addr[ADDRESS_BITS-1:0]),
    .wen          (state_wen),
    .waddr        (state_waddr),
    .wdata        (state_wdata),
    .rdata        (state_rdata),
    .bist_mode    (bist_mode),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  // s3 ring push and r0 ring read
  assign push      = s2_valid & s2_first;
  assign pop_read  = (remaining != 9'd0) & ~replay_error;
  assign ring_ce   = push | pop_read;
  assign ring_addr = push ? pointer : pointer - 8'd1;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pointer <= 8'd0;
    end else if (push) begin
      pointer <= pointer + 8'd1;
    end else if (pop_read) begin
      pointer <= pointer - 8'd1;
    end
  end

  ckpt_mem_value u_value (
    .clock      (clock),
    .reset_n    (reset_n),
    .ce         (ring_ce),
    .we         (push),
    .addr       (ring_addr),
    .wdata      (s2_old),
    .rdata      (value_rdata),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

  ckpt_mem_meta u_meta (
    .clock      (clock),
    .reset_n    (reset_n),
    .ce         (ring_ce),
    .we         (push),
    .addr       (ring_addr),
    .wdata      ({1'b1, cycle_number, s2_addr}),
    .rdata      (meta_rdata),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[2])
  );

  // s3 record count
  assign count_next = open_count + {7'd0, push};

  always_ff @(posedge clock) begin
    if (!reset_n || count_clear || strobe_s2) begin
      open_count <= 8'd0;
    end else begin
      open_count <= count_next;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      record_count <= 8'd0;
    end else if (strobe_s2) begin
      record_count <= count_next;
    end
  end

  // r0 pop control
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      remaining <= 9'd0;
    end else if (pop_start) begin
      remaining <= pop_total;
    end else if (replay_error) begin
      remaining <= 9'd0;
    end else if (pop_read) begin
      remaining <= remaining - 9'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      r1_pending <= 1'b0;
    end else begin
      r1_pending <= pop_read;
    end
  end

  // r1 record check
  assign record_valid    = meta_rdata[31];
  assign record_sequence = meta_rdata[30:7];
  assign record_addr     = meta_rdata[6:0];

  ckpt_record_check u_record_check (
    .record_valid      (record_valid),
    .record_sequence   (record_sequence),
    .newest_low        (newest_low),
    .newest_high       (newest_high),
    .newest_high_less  (newest_high_less),
    .floor_negative    (floor_negative),
    .floor_low         (floor_low),
    .previous_low      (previous_low),
    .previous_borrow   (previous_borrow),
    .borrow            (record_borrow),
    .pass              (record_pass)
  );

  assign restore_write = r1_pending & record_pass & ~replay_error;
  assign record_fail   = r1_pending & ~record_pass & ~replay_error;

  // the first record of a pop is compared with the newest cycle
  always_ff @(posedge clock) begin
    if (!reset_n || pop_start) begin
      previous_low    <= 8'hff;
      previous_borrow <= 1'b0;
    end else if (restore_write) begin
      previous_low    <= record_sequence[7:0];
      previous_borrow <= record_borrow;
    end
  end

  assign pop_busy = (remaining != 9'd0) | r1_pending;

  // s3 east register, loaded by a forward write or a restored record
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= r1_pending ? restore_write : s2_valid;
    end
  end

  // load every popped record so that the late check result reaches only the valid bit
  always_ff @(posedge clock) begin
    if (r1_pending) begin
      s3_addr <= record_addr;
      s3_data <= value_rdata;
    end else if (s2_valid) begin
      s3_addr <= s2_addr;
      s3_data <= s2_old;
    end
  end

  assign pipeline_busy = s1_valid | s2_valid | s3_valid;

  // s4 east output register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= s3_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (s3_valid) begin
      east_addr <= s3_addr;
      east_data <= s3_data;
    end
  end

endmodule
