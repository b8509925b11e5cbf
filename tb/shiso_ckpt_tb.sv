`timescale 1ns/1ps

module shiso_ckpt_tb;

  localparam int SLOTS = 16;
  localparam int SCAN_CHAINS = 36;
  localparam int OP_WIDTH = 544;
  localparam int PROGRAM_WORDS = 32768;
  localparam int QUEUE_DEPTH = 1024;
  localparam int ERROR_LIMIT = 20;
  localparam real HCLK_PERIOD = 2.5;
  localparam real TCK_PERIOD = 20.0;
  localparam real WATCHDOG_NS = 1000000.0;
  localparam int RESET_EDGES = 3;
  localparam int RETRY_LIMIT = 200;
  localparam int POLL_READ_LIMIT = 800;
  // the bench runs from the repository root, and release 1.2's programs are written into its patched copy
  localparam string CASES = "tests/cases/";

  // opcodes, shared with model/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_CLOCK = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_AHB = 8'h03;
  localparam logic [7:0] OP_AHB_WAIT = 8'h04;
  localparam logic [7:0] OP_POLL = 8'h05;
  localparam logic [7:0] OP_BRANCH = 8'h06;
  localparam logic [7:0] OP_JUMP = 8'h07;
  localparam logic [7:0] OP_CORE_RESET = 8'h08;
  localparam logic [7:0] OP_AHB_RESET = 8'h09;
  localparam logic [7:0] OP_TAP_TRST = 8'h0A;
  localparam logic [7:0] OP_TAP_IR = 8'h0B;
  localparam logic [7:0] OP_TAP_DR = 8'h0C;
  localparam logic [7:0] OP_TAP_WAIT = 8'h0D;
  localparam logic [7:0] OP_TAP_POLL = 8'h0E;
  localparam logic [7:0] OP_TAP_RESET = 8'h0F;
  localparam logic [7:0] OP_EXPECT_RESTORE = 8'h10;
  localparam logic [7:0] OP_RESTORE_END = 8'h11;
  localparam logic [7:0] OP_WINDOW = 8'h12;
  localparam logic [7:0] OP_CHECK_MISSED = 8'h13;
  localparam logic [7:0] OP_RATE_START = 8'h14;
  localparam logic [7:0] OP_RATE_STOP = 8'h15;
  localparam logic [7:0] OP_MARK = 8'h16;
  localparam logic [7:0] OP_WAIT_HCLK = 8'h17;
  localparam logic [7:0] OP_CHECK_IRQ = 8'h18;
  localparam logic [7:0] OP_FAIL = 8'h19;
  localparam logic [7:0] OP_TEST_MODE = 8'h1A;
  localparam logic [7:0] OP_RESET_AFTER_CLOSE = 8'h1B;
  localparam logic [7:0] OP_SOLID_START = 8'h1C;
  localparam logic [7:0] OP_ALIGN = 8'h1D;
  localparam logic [7:0] OP_CASE = 8'h1E;
  localparam logic [7:0] OP_SWEEP_END = 8'h1F;
  localparam logic [7:0] OP_WAIT_RESET = 8'h20;
  localparam logic [7:0] OP_PROBE_RUN = 8'h21;
  localparam logic [7:0] OP_RESET_NEAR_OPEN = 8'h22;
  localparam logic [7:0] OP_PROBE_UNTIL_AHB = 8'h23;
  localparam logic [7:0] OP_HCLK_SHIFT = 8'h24;
  localparam logic [7:0] OP_TAP_STOP = 8'h25;
  localparam logic [7:0] OP_BEGIN = 8'hA5;
  localparam logic [31:0] BEGIN_SIGNATURE = 32'h5C4B7E57;

  localparam logic [1:0] KIND_ACCEPT = 2'd0;
  localparam logic [1:0] KIND_DROP = 2'd1;
  localparam logic [1:0] KIND_MAYBE = 2'd2;
  localparam logic [1:0] KIND_PROBE = 2'd3;

  // clocks and resets
  real core_period;
  logic core_clk;
  logic hclk;
  logic tck;
  logic program_core_rst_n;
  logic ahb_core_rst_n;
  logic core_rst_n;
  logic hresetn;
  logic trst_n;
  logic test_mode;

  // ports
  logic [15:0] west_valid;
  logic [111:0] west_addr;
  logic [1023:0] west_data;
  logic west_cycle_end;
  logic [15:0] east_valid;
  logic [111:0] east_addr;
  logic [1023:0] east_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;
  logic tms;
  logic tdi;
  logic tdo;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic timed_core_rst_n = 1'b1;
  logic tap_core_rst_n = 1'b1;

  assign core_rst_n = program_core_rst_n & ahb_core_rst_n & timed_core_rst_n & tap_core_rst_n;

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
    .ahb_hburst     (3'b000),
    .ahb_hprot      (4'b0011),
    .ahb_hmastlock  (1'b0),
    .ahb_hready     (ahb_hreadyout),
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
    .scan_in        ('0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (test_mode)
  );

  // run state
  logic [OP_WIDTH-1:0] program_memory [PROGRAM_WORDS];
  string test_name;
  int errors;
  int program_counter;
  int clock_index;
  int hclk_edges;
  realtime hclk_fall;
  int tag_counter;
  logic checking;
  logic pending_reset_valid;
  logic pending_reset_level;
  int error_limit;

  // sweep cases and their timed core resets
  string case_name;
  logic case_open = 1'b0;
  int case_errors;
  int sweep_cases;
  int sweep_failed;
  int sweep_okay;
  int sweep_error;
  logic timed_reset_armed = 1'b0;
  realtime timed_reset_at;
  logic reset_seen = 1'b0;
  realtime reset_fall;
  realtime reset_reference;
  string reset_reference_name;

  // west port probes: a write each clock whose acceptance is only recorded
  realtime drive_time [256];
  logic probe_closed;
  logic probe_reopened;
  int probe_close_clock;
  int probe_open_clock;
  int run_clocks;

  // forward expectations, indexed by the clock in which the east word is due
  logic fwd_set [8][SLOTS];
  logic [1:0] fwd_kind [8][SLOTS];
  logic [6:0] fwd_addr [8][SLOTS];
  logic fwd_unknown [8][SLOTS];
  logic [19:0] fwd_tag [8][SLOTS];
  logic fwd_measured [8][SLOTS];
  logic fwd_solid [8][SLOTS];

  // backgrounds seen along a readback of march words
  logic solid_seen [SLOTS];
  logic solid_value [SLOTS];
  int solid_changes [SLOTS];

  // restored words, expected and observed
  logic [6:0] expect_addr [SLOTS][QUEUE_DEPTH];
  logic expect_unknown [SLOTS][QUEUE_DEPTH];
  logic [19:0] expect_tag [SLOTS][QUEUE_DEPTH];
  int expect_head [SLOTS];
  int expect_tail [SLOTS];
  logic [6:0] seen_addr [SLOTS][QUEUE_DEPTH];
  logic [63:0] seen_data [SLOTS][QUEUE_DEPTH];
  int seen_head [SLOTS];
  int seen_tail [SLOTS];
  int restore_count [SLOTS];
  int restore_first [SLOTS];
  int restore_last [SLOTS];

  // window and rate bookkeeping
  int missed_writes;
  logic window_missed;
  int window_missed_clock;
  logic rate_measuring;
  int rate_count;
  int rate_first;
  int rate_last;
  int accepted_writes;

  // ahb master
  logic [OP_WIDTH-1:0] ahb_queue [64];
  int ahb_head;
  int ahb_tail;
  logic ahb_active;
  logic [31:0] ahb_last_rdata;
  logic ahb_last_error;
  logic ahb_abandoned;

  // tap master
  logic [OP_WIDTH-1:0] tap_queue [64];
  int tap_head;
  int tap_tail;
  logic tap_active;
  logic tap_in_reset_state;
  logic [63:0] tap_last_out;

  function automatic logic [63:0] write_data(input logic [63:0] tag);
    logic [63:0] value;
    value = tag * 64'h9E3779B97F4A7C15;
    value = value ^ (value >> 29);
    value = value * 64'hBF58476D1CE4E5B9;
    value = value ^ (value >> 32);
    return value;
  endfunction

  // the case, and the core reset that it placed, ahead of each failure line
  function automatic string case_text();
    string text;
    string side;
    realtime offset;
    if (!case_open) return "";
    text = {"case ", case_name};
    if (reset_seen) begin
      offset = reset_fall - reset_reference;
      side = "after";
      if (offset < 0) begin
        offset = -offset;
        side = "before";
      end
      text = {text, $sformatf(", core_rst_n fell at %0.3f ns, %0.3f ns %s the %s", reset_fall, offset, side, reset_reference_name)};
    end
    return {text, ": "};
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= error_limit) begin
      $display("BENCH ERROR at %0.1f ns, clock %0d, op %0d: %s%s", $realtime, clock_index, program_counter - 1, case_text(), message);
    end
    if (errors == error_limit) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // clock generation
  initial begin
    core_period = 0.94118;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // hclk_shift lengthens one low phase, which moves hclk against core_clk as two
  // asynchronous clocks drift
  real hclk_shift = 0.0;

  initial begin
    hclk = 1'b0;
    #0.37;
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
      if (!hclk && hclk_shift > 0.0) begin
        #(hclk_shift);
        hclk_shift = 0.0;
      end
    end
  end

  // a stop requested while tck is high holds it at 0 from its next falling edge
  logic tck_hold = 1'b0;

  initial begin
    tck = 1'b0;
    #3.1;
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      if (tck_hold) wait (!tck_hold);
    end
  end

  always @(posedge hclk) hclk_edges <= hclk_edges + 1;
  always @(negedge hclk) hclk_fall = $realtime;

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog at %0.1f ns, op %0d", $realtime, program_counter - 1);
    $finish;
  end

  // timed core reset, low for the specification's minimum of three core clock edges
  initial begin
    forever begin
      wait (timed_reset_armed);
      if (timed_reset_at > $realtime) #(timed_reset_at - $realtime);
      timed_core_rst_n = 1'b0;
      reset_fall = $realtime;
      reset_seen = 1'b1;
      repeat (RESET_EDGES) @(posedge core_clk);
      @(negedge core_clk);
      timed_core_rst_n = 1'b1;
      timed_reset_armed = 1'b0;
    end
  end

  function automatic void arm_core_reset(input realtime at, input realtime reference, input string reference_name);
    if (timed_reset_armed) begin
      fail("a timed core reset is still pending");
      return;
    end
    timed_reset_at = at;
    reset_reference = reference;
    reset_reference_name = reference_name;
    timed_reset_armed = 1'b1;
  endfunction

  // east checks, one clock at a time

  // a march element leaves solid words, and along ascending addresses the
  // background of a bank changes at most once
  function automatic void check_solid(input int slot, input logic [6:0] address, input logic [63:0] data);
    if (data !== 64'h0 && data !== {64{1'b1}}) begin
      fail($sformatf("slot %0d old word at address %0d: data %h, expected a solid background", slot, address, data));
      return;
    end
    if (solid_seen[slot] && data[0] !== solid_value[slot]) begin
      solid_changes[slot]++;
      if (slot == 0) $display("slot 0 background %b from address %0d", data[0], address);
      if (solid_changes[slot] > 1) begin
        fail($sformatf("slot %0d background changes again at address %0d", slot, address));
      end
    end
    solid_seen[slot] = 1'b1;
    solid_value[slot] = data[0];
  endfunction

  function automatic void match_restores(input int slot);
    int e;
    int s;
    while (expect_head[slot] != expect_tail[slot] && seen_head[slot] != seen_tail[slot]) begin
      e = expect_head[slot] % QUEUE_DEPTH;
      s = seen_head[slot] % QUEUE_DEPTH;
      if (seen_addr[slot][s] !== expect_addr[slot][e]) begin
        fail($sformatf("slot %0d restored word %0d: address %0d, expected %0d", slot, seen_head[slot], seen_addr[slot][s], expect_addr[slot][e]));
      end else if (!expect_unknown[slot][e] && seen_data[slot][s] !== write_data(64'(expect_tag[slot][e]))) begin
        fail($sformatf("slot %0d restored word %0d at address %0d: data %h, expected %h", slot, seen_head[slot], seen_addr[slot][s], seen_data[slot][s], write_data(64'(expect_tag[slot][e]))));
      end
      expect_head[slot]++;
      seen_head[slot]++;
    end
  endfunction

  function automatic void observe_restore(input int slot, input logic [6:0] address, input logic [63:0] data);
    if (seen_tail[slot] - seen_head[slot] >= QUEUE_DEPTH) begin
      fail($sformatf("slot %0d restored word queue overflow", slot));
      return;
    end
    seen_addr[slot][seen_tail[slot] % QUEUE_DEPTH] = address;
    seen_data[slot][seen_tail[slot] % QUEUE_DEPTH] = data;
    seen_tail[slot]++;
    if (restore_count[slot] == 0) restore_first[slot] = clock_index;
    restore_last[slot] = clock_index;
    restore_count[slot]++;
    match_restores(slot);
  endfunction

  function automatic void check_east();
    int index;
    logic [6:0] address;
    logic [63:0] data;
    logic valid;
    index = clock_index % 8;
    for (int slot = 0; slot < SLOTS; slot++) begin
      valid = east_valid[slot];
      address = east_addr[slot*7 +: 7];
      data = east_data[slot*64 +: 64];
      if (checking && core_rst_n) begin
        if (valid === 1'bx || valid === 1'bz) begin
          fail($sformatf("slot %0d east_valid is unknown", slot));
        end else if (fwd_set[index][slot] && fwd_kind[index][slot] == KIND_PROBE) begin
          if (valid && address === fwd_addr[index][slot]) begin
            if (probe_closed && !probe_reopened) begin
              probe_reopened = 1'b1;
              probe_open_clock = clock_index - 5;
            end
          end else begin
            if (!probe_closed) begin
              probe_closed = 1'b1;
              probe_close_clock = clock_index - 5;
            end
            if (valid) observe_restore(slot, address, data);
          end
        end else if (fwd_set[index][slot] && fwd_kind[index][slot] == KIND_MAYBE && !(valid && address === fwd_addr[index][slot])) begin
          // a write that may have been dropped; a word with another address is a restored one
          missed_writes++;
          if (!window_missed) window_missed_clock = clock_index - 5;
          window_missed = 1'b1;
          if (valid) observe_restore(slot, address, data);
        end else if (fwd_set[index][slot] && fwd_kind[index][slot] != KIND_DROP) begin
          if (!valid) begin
            fail($sformatf("slot %0d old word for address %0d missing", slot, fwd_addr[index][slot]));
          end else begin
            accepted_writes++;
            if (window_missed && fwd_kind[index][slot] == KIND_MAYBE) begin
              fail($sformatf("slot %0d write accepted after a write of clock %0d was dropped", slot, window_missed_clock));
            end
            if (address !== fwd_addr[index][slot]) begin
              fail($sformatf("slot %0d old word address %0d, expected %0d", slot, address, fwd_addr[index][slot]));
            end else if (!fwd_unknown[index][slot] && data !== write_data(64'(fwd_tag[index][slot]))) begin
              fail($sformatf("slot %0d old word at address %0d: data %h, expected %h", slot, address, data, write_data(64'(fwd_tag[index][slot]))));
            end else if (fwd_solid[index][slot]) begin
              check_solid(slot, address, data);
            end else if (fwd_measured[index][slot]) begin
              rate_count++;
              if (rate_first < 0) rate_first = clock_index;
              rate_last = clock_index;
            end
          end
        end else if (valid) begin
          observe_restore(slot, address, data);
        end
      end
      fwd_set[index][slot] = 1'b0;
    end
  endfunction

  // every core clock: check the east words due now, then drive the staged inputs
  logic staged = 1'b0;
  logic staged_strobe;
  logic [15:0] staged_valid;
  logic [111:0] staged_addresses;
  logic [383:0] staged_expectation;

  always @(negedge core_clk) begin
    int due;
    check_east();
    if (pending_reset_valid) begin
      program_core_rst_n = pending_reset_level;
      if (pending_reset_level) ahb_core_rst_n = 1'b1;
      if (pending_reset_level) checking = 1'b1;
      pending_reset_valid = 1'b0;
    end
    if (!staged) begin
      staged_strobe = 1'b0;
      staged_valid = 16'h0;
    end
    due = (clock_index + 5) % 8;
    drive_time[clock_index % 256] = $realtime;
    west_cycle_end = staged_strobe;
    west_valid = staged_valid;
    west_addr = staged_addresses;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (staged_valid[slot]) begin
        tag_counter++;
        west_data[slot*64 +: 64] = write_data(64'(tag_counter));
        fwd_set[due][slot] = 1'b1;
        fwd_kind[due][slot] = staged_expectation[slot*24 +: 2];
        fwd_unknown[due][slot] = staged_expectation[slot*24 + 2];
        fwd_tag[due][slot] = staged_expectation[slot*24 + 3 +: 20];
        fwd_addr[due][slot] = staged_addresses[slot*7 +: 7];
        fwd_measured[due][slot] = rate_measuring;
        fwd_solid[due][slot] = staged_expectation[slot*24 + 23];
      end else begin
        west_data[slot*64 +: 64] = 64'h0;
        fwd_set[due][slot] = 1'b0;
      end
    end
    clock_index++;
    staged = 1'b0;
  end

  task automatic tick(input logic strobe, input logic [15:0] valid, input logic [111:0] addresses, input logic [383:0] expectation);
    staged_strobe = strobe;
    staged_valid = valid;
    staged_addresses = addresses;
    staged_expectation = expectation;
    staged = 1'b1;
    wait (!staged);
  endtask

  task automatic idle_tick();
    tick(1'b0, 16'h0, 112'h0, 384'h0);
  endtask

  // ahb-lite master
  task automatic ahb_hold_reset(input int cycles);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic ahb_address(input logic [OP_WIDTH-1:0] op);
    ahb_hsel = 1'b1;
    ahb_htrans = op[125] ? op[127:126] : 2'b10;
    ahb_haddr = op[23:12];
    ahb_hwrite = op[8];
    ahb_hsize = op[11:9];
  endtask

  // a timed core reset counts from the rising edge of hclk that samples the address phase
  function automatic void address_sampled(input logic [OP_WIDTH-1:0] op);
    if (op[7:0] == OP_AHB && op[132]) begin
      arm_core_reset($realtime + real'(op[148:133]) / 1000.0, $realtime, "address phase");
    end
  endfunction

  // with follow, the next transfer's address phase is driven in this one's data
  // phase and sampled in the clock in which this one ends; with address_taken, this
  // transfer's own address phase was sampled that way
  task automatic ahb_transfer(input logic [OP_WIDTH-1:0] op, input logic address_taken, input logic follow,
                              input logic [OP_WIDTH-1:0] next, output logic next_taken,
                              output logic response, output logic [31:0] rdata);
    logic write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic sampled_ready;
    logic sampled_response;
    logic [31:0] sampled_data;
    logic error_first;
    logic reset_abandon;
    logic reset_wanted;
    logic reset_applied;
    int reset_wait;
    int waits;
    write = op[8];
    address = op[23:12];
    wdata = op[55:24];
    reset_abandon = 1'b0;
    reset_wanted = op[123] | op[124];
    reset_applied = 1'b0;
    reset_wait = int'(op[131:129]);
    next_taken = 1'b0;
    response = 1'bx;
    rdata = 32'hx;
    ahb_abandoned = 1'b0;

    // address phase
    if (!address_taken) begin
      ahb_address(op);
      waits = 0;
      forever begin
        #(HCLK_PERIOD / 4.0);
        sampled_ready = ahb_hreadyout;
        @(posedge hclk);
        if (sampled_ready === 1'b1) break;
        waits++;
        if (waits > 200) begin
          fail("ahb address phase never accepted");
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          return;
        end
        @(negedge hclk);
      end
      address_sampled(op);
      @(negedge hclk);
    end

    // data phase
    if (follow) begin
      ahb_address(next);
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
    end
    // a read leaves ones on hwdata, which the slave must ignore
    ahb_hwdata = write ? wdata : 32'hFFFFFFFF;
    error_first = 1'b0;
    waits = 0;
    forever begin
      #(HCLK_PERIOD / 4.0);
      sampled_ready = ahb_hreadyout;
      sampled_response = ahb_hresp;
      sampled_data = ahb_hrdata;
      if (sampled_ready === 1'b0 && sampled_response === 1'b0 && waits == reset_wait) begin
        if (op[123]) ahb_core_rst_n = 1'b0;
        if (op[124]) reset_abandon = 1'b1;
        reset_applied = reset_wanted;
      end
      if (error_first && !(sampled_response === 1'b1 && sampled_ready === 1'b1)) begin
        fail($sformatf("ahb ERROR at 0x%03h not held for its second cycle", address));
      end
      @(posedge hclk);
      if (reset_abandon) begin
        @(negedge hclk);
        ahb_hold_reset(3);
        ahb_abandoned = 1'b1;
        return;
      end
      if (sampled_ready === 1'b1) break;
      if (sampled_ready !== 1'b0 || sampled_response === 1'bx) begin
        fail($sformatf("ahb response unknown at 0x%03h", address));
        break;
      end
      error_first = sampled_response;
      waits++;
      if (waits > 400) begin
        fail($sformatf("ahb transfer at 0x%03h never completed", address));
        break;
      end
      @(negedge hclk);
    end
    if (follow && sampled_ready === 1'b1) begin
      next_taken = 1'b1;
      address_sampled(next);
    end else if (follow) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
    end

    // protocol checks
    if (reset_wanted && !reset_applied) begin
      fail($sformatf("ahb transfer at 0x%03h ended before its reset at wait state %0d", address, reset_wait));
    end
    if (sampled_response === 1'b1 && !error_first) begin
      fail($sformatf("ahb ERROR at 0x%03h without its first cycle", address));
    end
    if (op[128] && waits != 0) begin
      fail($sformatf("ahb transfer at 0x%03h took %0d wait states, expected none", address, waits));
    end
    if (sampled_ready === 1'b1) begin
      response = sampled_response;
      rdata = sampled_data;
    end
    ahb_last_error = response;
    ahb_last_rdata = rdata;
    @(negedge hclk);
  endtask

  function automatic string direction(input logic write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string response_name(input logic response);
    if (response) return "ERROR";
    return "OKAY";
  endfunction

  // with bit 151 either response is accepted, and read data is still checked on OKAY
  function automatic void ahb_check(input logic [OP_WIDTH-1:0] op, input logic response, input logic [31:0] rdata, input string what);
    logic write;
    logic [11:0] address;
    logic [31:0] expected;
    write = op[8];
    address = op[23:12];
    if (response !== 1'b0 && response !== 1'b1) begin
      fail($sformatf("ahb %s at 0x%03h: %sno response", direction(write), address, what));
      return;
    end
    if (op[151]) begin
      if (response) sweep_error++;
      else sweep_okay++;
    end
    if (!op[151] && op[56] !== response) begin
      fail($sformatf("ahb %s at 0x%03h: %sresponse %s, expected %s", direction(write), address, what,
                     response_name(response), response_name(op[56])));
    end else if (!write && !response) begin
      expected = op[88:57] + (op[121] ? 32'(missed_writes) : 32'd0);
      if ((rdata & op[120:89]) !== (expected & op[120:89])) begin
        fail($sformatf("ahb read at 0x%03h: %sOKAY with data %h, expected %h under mask %h", address, what, rdata, expected, op[120:89]));
      end
    end
  endfunction

  // reads back to back until one returns OKAY with the data that bits 153 to 216
  // wait for; that read is checked, and the one already sampled behind it is not
  task automatic ahb_poll_back_to_back(input logic [OP_WIDTH-1:0] op);
    logic taken;
    logic next_taken;
    logic response;
    logic [31:0] rdata;
    logic unused_taken;
    logic unused_response;
    logic [31:0] unused_data;
    int reads;
    taken = 1'b0;
    reads = 0;
    forever begin
      ahb_transfer(op, taken, 1'b1, op, next_taken, response, rdata);
      reads++;
      if (response === 1'b0 && (rdata & op[216:185]) == op[184:153]) break;
      if (response !== 1'b0) begin
        fail($sformatf("back-to-back read %0d at 0x%03h: response %b, expected OKAY", reads, op[23:12], response));
        break;
      end
      if (!next_taken || reads >= POLL_READ_LIMIT) begin
        fail($sformatf("back-to-back reads at 0x%03h gave up after %0d reads at %h", op[23:12], reads, rdata));
        break;
      end
      taken = next_taken;
    end
    if (next_taken) ahb_transfer(op, 1'b1, 1'b0, op, unused_taken, unused_response, unused_data);
    ahb_check(op, response, rdata, $sformatf("read %0d, the first that ended the wait, ", reads));
    ahb_last_error = response;
    ahb_last_rdata = rdata;
  endtask

  initial begin
    logic [OP_WIDTH-1:0] op;
    logic [OP_WIDTH-1:0] next;
    logic follow;
    logic taken;
    logic next_taken;
    logic response;
    logic [31:0] rdata;
    int tries;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'h0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    hresetn = 1'b0;
    ahb_active = 1'b0;
    ahb_head = 0;
    ahb_tail = 0;
    taken = 1'b0;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    forever begin
      if (ahb_head == ahb_tail) begin
        ahb_active = 1'b0;
        @(negedge hclk);
      end else begin
        ahb_active = 1'b1;
        op = ahb_queue[ahb_head % 64];
        if (op[7:0] == OP_AHB_RESET) begin
          ahb_hold_reset(int'(op[15:8]));
        end else if (op[152]) begin
          ahb_poll_back_to_back(op);
        end else begin
          // bit 149: the next queued transfer follows with no idle cycle
          follow = op[149];
          next = ahb_queue[(ahb_head + 1) % 64];
          if (follow && (ahb_head + 1 == ahb_tail || next[7:0] != OP_AHB || next[152] || op[150])) begin
            fail("a back-to-back transfer has no plain transfer queued behind it");
            follow = 1'b0;
          end
          // bit 150: repeat on ERROR, as software waits for the core after a reset
          tries = 0;
          forever begin
            ahb_transfer(op, taken, follow, next, next_taken, response, rdata);
            taken = 1'b0;
            tries++;
            if (!op[150] || response !== 1'b1) break;
            if (tries >= RETRY_LIMIT) break;
          end
          // a transfer that hresetn ended has no response to check
          if (!ahb_abandoned && op[150] && response === 1'b1) begin
            fail($sformatf("ahb %s at 0x%03h still ended with ERROR after %0d tries", direction(op[8]), op[23:12], tries));
          end else if (!ahb_abandoned) begin
            ahb_check(op, response, rdata, "");
          end
          taken = next_taken;
        end
        ahb_head++;
      end
    end
  end

  // ieee 1149.1 master
  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_leave_reset();
    logic unused;
    if (tap_in_reset_state) begin
      tap_step(1'b0, 1'b0, unused);
      tap_in_reset_state = 1'b0;
    end
  endtask

  task automatic tap_scan(input logic instruction, input int length, input logic [63:0] data_in, input int trst_after, input int pause_at, output logic [63:0] data_out, output logic abandoned);
    logic bit_out;
    logic pause_out;
    tap_leave_reset();
    data_out = 64'h0;
    abandoned = 1'b0;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction) tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      if (trst_after != 0 && i == trst_after) begin
        @(negedge tck);
        trst_n = 1'b0;
        repeat (2) @(negedge tck);
        trst_n = 1'b1;
        tms = 1'b0;
        tap_in_reset_state = 1'b1;
        abandoned = 1'b1;
        return;
      end
      tap_step(i == length - 1 || i == pause_at - 1, data_in[i], bit_out);
      data_out[i] = bit_out;

      // exit1, two clocks in pause, exit2 and back to shift, with tdo low throughout
      if (i == pause_at - 1 && i != length - 1) begin
        tap_step(1'b0, 1'b0, pause_out);
        if (pause_out !== 1'b0) fail("tdo not low in exit1");
        tap_step(1'b0, 1'b0, pause_out);
        if (pause_out !== 1'b0) fail("tdo not low in pause");
        tap_step(1'b1, 1'b0, pause_out);
        if (pause_out !== 1'b0) fail("tdo not low in pause");
        tap_step(1'b0, 1'b0, pause_out);
        if (pause_out !== 1'b0) fail("tdo not low in exit2");
      end
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_execute(input logic [OP_WIDTH-1:0] op);
    logic [63:0] data_out;
    logic abandoned;
    logic unused;
    case (op[7:0])
      OP_TAP_RESET: begin
        repeat (5) tap_step(1'b1, 1'b0, unused);
        tap_in_reset_state = 1'b1;
      end
      OP_TAP_TRST: begin
        @(negedge tck);
        trst_n = 1'b0;
        repeat (int'(op[15:8])) @(negedge tck);
        trst_n = 1'b1;
        tms = 1'b0;
        tap_in_reset_state = 1'b1;
      end
      OP_TAP_IR: begin
        tap_scan(1'b1, 4, 64'(op[11:8]), 0, int'(op[31:25]), data_out, abandoned);
        if (data_out[3:0] !== 4'b0101) begin
          fail($sformatf("tap instruction capture %b, expected 0101", data_out[3:0]));
        end
      end
      OP_TAP_DR: begin
        tap_scan(1'b0, int'(op[15:8]), op[95:32], int'(op[24:17]), int'(op[31:25]), data_out, abandoned);
        tap_last_out = data_out;
        if (!abandoned && (data_out & op[223:160]) !== (op[159:96] & op[223:160])) begin
          fail($sformatf("tap data register out %h, expected %h under mask %h", data_out, op[159:96], op[223:160]));
        end
      end
      OP_TAP_STOP: begin
        // tck stops at 0 in Pause-DR (0) or Shift-DR (1) of a BIST_CTRL scan that
        // shifts in the 1, or in Run-Test/Idle (2). While it is stopped, core_rst_n
        // is low for op[23:16] rising edges of core_clk, and tck runs again op[39:24]
        // clocks after the rise. A scan then updates at the third rising edge.
        tap_leave_reset();
        if (op[9:8] != 2'd2) begin
          tap_step(1'b1, 1'b0, unused);
          tap_step(1'b0, 1'b0, unused);
          tap_step(1'b0, 1'b0, unused);
          if (op[9:8] == 2'd0) begin
            tap_step(1'b1, 1'b1, unused);
            tap_step(1'b0, 1'b0, unused);
          end
        end
        tck_hold = 1'b1;
        @(negedge tck);
        tms = op[9:8] != 2'd2;
        tdi = op[9:8] == 2'd1;
        repeat (4) @(posedge core_clk);
        @(negedge core_clk);
        tap_core_rst_n = 1'b0;
        repeat (int'(op[23:16])) @(posedge core_clk);
        @(negedge core_clk);
        tap_core_rst_n = 1'b1;
        repeat (int'(op[39:24])) @(posedge core_clk);
        tck_hold = 1'b0;
        @(posedge tck);
        if (op[9:8] != 2'd2) begin
          tap_step(1'b1, 1'b0, unused);
          tap_step(1'b0, 1'b0, unused);
        end
      end
      default: fail("bad tap operation");
    endcase
  endtask

  initial begin
    logic [OP_WIDTH-1:0] op;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    tap_active = 1'b0;
    tap_head = 0;
    tap_tail = 0;
    tap_in_reset_state = 1'b1;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    forever begin
      if (tap_head == tap_tail) begin
        tap_active = 1'b0;
        @(negedge tck);
        if (!tap_in_reset_state) tms = 1'b0;
        @(posedge tck);
        if (trst_n && tdo !== 1'b0) fail("tdo not low outside a shift state");
      end else begin
        tap_active = 1'b1;
        op = tap_queue[tap_head % 64];
        tap_execute(op);
        tap_head++;
      end
    end
  end

  // interpreter helpers
  task automatic ahb_push(input logic [OP_WIDTH-1:0] op);
    ahb_queue[ahb_tail % 64] = op;
    ahb_tail++;
    ahb_active = 1'b1;
  endtask

  task automatic ahb_wait();
    int limit;
    limit = 0;
    while (ahb_active || ahb_head != ahb_tail) begin
      idle_tick();
      limit++;
      if (limit > 20000) begin
        fail("ahb master stuck");
        return;
      end
    end
  endtask

  task automatic ahb_read_now(input logic [11:0] address, output logic [31:0] data);
    logic [OP_WIDTH-1:0] request;
    request = '0;
    request[7:0] = OP_AHB;
    request[11:9] = 3'd2;
    request[23:12] = address;
    request[120:89] = 32'h0;
    ahb_push(request);
    ahb_wait();
    data = ahb_last_rdata;
  endtask

  task automatic tap_push(input logic [OP_WIDTH-1:0] op);
    tap_queue[tap_tail % 64] = op;
    tap_tail++;
    tap_active = 1'b1;
  endtask

  task automatic tap_wait();
    int limit;
    limit = 0;
    while (tap_active || tap_head != tap_tail) begin
      idle_tick();
      limit++;
      if (limit > 200000) begin
        fail("tap master stuck");
        return;
      end
    end
  endtask

  function automatic string op_text(input logic [OP_WIDTH-1:0] op);
    string text;
    logic [7:0] character;
    text = "";
    for (int i = 0; i < 60; i++) begin
      character = op[8 + 8*i +: 8];
      if (character == 8'h0) break;
      text = $sformatf("%s%c", text, character);
    end
    return text;
  endfunction

  function automatic void close_case();
    if (case_open && errors > case_errors) sweep_failed++;
    case_open = 1'b0;
  endfunction

  // probes carry no tags, since the program cannot know how many the wait takes
  int probe_saved_tag;

  task automatic start_probes();
    probe_closed = 1'b0;
    probe_reopened = 1'b0;
    probe_saved_tag = tag_counter;
  endtask

  task automatic probe_tick(input int slot, input logic [6:0] address);
    logic [111:0] addresses;
    logic [383:0] expectation;
    addresses = '0;
    addresses[slot*7 +: 7] = address;
    expectation = '0;
    expectation[slot*24 +: 2] = KIND_PROBE;
    tick(1'b0, 16'(1) << slot, addresses, expectation);
  endtask

  task automatic end_probes();
    // the last probes are still in the pipeline
    repeat (6) idle_tick();
    tag_counter = probe_saved_tag;
  endtask

  task automatic finish_run();
    repeat (8) idle_tick();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (expect_head[slot] != expect_tail[slot] || seen_head[slot] != seen_tail[slot]) begin
        fail($sformatf("slot %0d restored words left unmatched at the end", slot));
      end
    end
    $display("run %s: %0d clocks, %0d writes accepted, %0.2f a clock", test_name, clock_index, accepted_writes,
             real'(accepted_writes) / real'(clock_index));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // interpreter
  initial begin
    logic [OP_WIDTH-1:0] op;
    logic [31:0] data;
    logic [63:0] tap_data;
    int tries;
    real rate;
    real lowest;

    errors = 0;
    error_limit = ERROR_LIMIT;
    void'($value$plusargs("error_limit=%d", error_limit));
    sweep_cases = 0;
    sweep_failed = 0;
    sweep_okay = 0;
    sweep_error = 0;
    run_clocks = 0;
    clock_index = 0;
    hclk_edges = 0;
    tag_counter = 0;
    checking = 1'b0;
    pending_reset_valid = 1'b0;
    program_core_rst_n = 1'b0;
    ahb_core_rst_n = 1'b1;
    test_mode = 1'b0;
    west_valid = '0;
    west_addr = '0;
    west_data = '0;
    west_cycle_end = 1'b0;
    missed_writes = 0;
    window_missed = 1'b0;
    rate_measuring = 1'b0;
    rate_count = 0;
    rate_first = -1;
    rate_last = -1;
    accepted_writes = 0;
    for (int i = 0; i < 8; i++) begin
      for (int slot = 0; slot < SLOTS; slot++) fwd_set[i][slot] = 1'b0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      expect_head[slot] = 0;
      expect_tail[slot] = 0;
      seen_head[slot] = 0;
      seen_tail[slot] = 0;
      restore_count[slot] = 0;
      solid_seen[slot] = 1'b0;
      solid_changes[slot] = 0;
    end
    for (int i = 0; i < PROGRAM_WORDS; i++) program_memory[i] = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    $readmemh({CASES, test_name, ".hex"}, program_memory);
    if (program_memory[0][7:0] != OP_BEGIN || program_memory[0][39:8] != BEGIN_SIGNATURE) begin
      $display("BENCH FAIL %s%s.hex is missing or not a bench program", CASES, test_name);
      $finish;
      program_counter = PROGRAM_WORDS;
    end else if (program_memory[0][40] && !$test$plusargs("macro_fault=")) begin
      // the program expects the stuck read bits that +macro_fault places in the macro models
      $display("BENCH FAIL %s%s.hex needs the +macro_fault plusargs named in its header", CASES, test_name);
      $finish;
      program_counter = PROGRAM_WORDS;
    end else begin
      $display("run %s, core_clk period %0.5f ns", test_name, core_period);
      program_counter = 1;
    end
    while (program_counter < PROGRAM_WORDS) begin
      op = program_memory[program_counter];
      program_counter++;
      case (op[7:0])
        OP_END: finish_run();
        OP_CLOCK: tick(op[8], op[24:9], op[136:25], op[520:137]);
        OP_IDLE: repeat (int'(op[39:8])) idle_tick();
        OP_AHB: begin
          ahb_push(op);
          if (!op[122]) ahb_wait();
        end
        OP_AHB_WAIT: ahb_wait();
        OP_AHB_RESET: ahb_push(op);
        OP_POLL: begin
          tries = 0;
          forever begin
            ahb_read_now(op[23:12], data);
            if (!ahb_last_error && (data & op[87:56]) == op[55:24]) break;
            tries++;
            if (tries >= int'(op[119:88])) begin
              fail($sformatf("poll of 0x%03h gave up at %h, waiting for %h under mask %h", op[23:12], data, op[55:24], op[87:56]));
              break;
            end
          end
        end
        OP_BRANCH: begin
          // bit 120 branches on the data of the last transfer, such as a read in the background
          if (op[120]) begin
            data = ahb_last_rdata;
          end else begin
            ahb_read_now(op[23:12], data);
          end
          if ((data & op[87:56]) == op[55:24]) begin
            program_counter = int'(op[119:88]);
            $display("branch at 0x%03h taken, read %h", op[23:12], data);
          end else begin
            $display("branch at 0x%03h not taken, read %h", op[23:12], data);
          end
        end
        OP_JUMP: program_counter = int'(op[39:8]);
        OP_CORE_RESET: begin
          pending_reset_valid = 1'b1;
          pending_reset_level = op[8];
        end
        OP_TAP_TRST, OP_TAP_IR, OP_TAP_RESET: begin
          tap_push(op);
          if (op[7:0] == OP_TAP_IR && !op[16]) tap_wait();
        end
        OP_TAP_DR: begin
          tap_push(op);
          if (!op[16]) tap_wait();
        end
        OP_TAP_STOP: begin
          tap_push(op);
          tap_wait();
        end
        OP_TAP_WAIT: tap_wait();
        OP_TAP_POLL: begin
          tries = 0;
          forever begin
            logic [OP_WIDTH-1:0] request;
            request = '0;
            request[7:0] = OP_TAP_DR;
            request[15:8] = op[15:8];
            tap_push(request);
            tap_wait();
            if ((tap_last_out & op[159:96]) == op[95:32]) break;
            tries++;
            if (tries >= int'(op[191:160])) begin
              fail($sformatf("tap poll gave up at %h", tap_last_out));
              break;
            end
          end
          // bit 192: the value that ended the poll must also match bits 256 to 383
          if (op[192] && (tap_last_out & op[383:320]) !== (op[319:256] & op[383:320])) begin
            fail($sformatf("tap read %h (busy %b, done %b, fail %b), expected %h under mask %h", tap_last_out,
                           tap_last_out[0], tap_last_out[1], tap_last_out[2], op[319:256], op[383:320]));
          end
        end
        OP_EXPECT_RESTORE: begin
          int slot;
          slot = int'(op[11:8]);
          expect_addr[slot][expect_tail[slot] % QUEUE_DEPTH] = op[18:12];
          expect_unknown[slot][expect_tail[slot] % QUEUE_DEPTH] = op[19];
          expect_tag[slot][expect_tail[slot] % QUEUE_DEPTH] = op[39:20];
          expect_tail[slot]++;
          match_restores(slot);
        end
        OP_RESTORE_END: begin
          lowest = 1.0e9;
          for (int slot = 0; slot < SLOTS; slot++) begin
            if (expect_head[slot] != expect_tail[slot]) begin
              fail($sformatf("slot %0d: %0d restored words missing", slot, expect_tail[slot] - expect_head[slot]));
            end
            if (seen_head[slot] != seen_tail[slot]) begin
              fail($sformatf("slot %0d: %0d restored words not expected", slot, seen_tail[slot] - seen_head[slot]));
            end
            expect_head[slot] = 0;
            expect_tail[slot] = 0;
            seen_head[slot] = 0;
            seen_tail[slot] = 0;
            if (restore_count[slot] > 0) begin
              rate = real'(restore_count[slot]) / real'(restore_last[slot] - restore_first[slot] + 1);
              if (rate < lowest) lowest = rate;
              if (op[8]) $display("slot %0d restored %0d words in %0d clocks", slot, restore_count[slot], restore_last[slot] - restore_first[slot] + 1);
            end
            restore_count[slot] = 0;
          end
          if (op[8]) begin
            if (lowest > 1.0e8) begin
              fail("no restored words to measure");
            end else begin
              $display("FIGURE restore_rate %0.2f", 16.0 * lowest);
            end
          end
        end
        OP_WINDOW: begin
          missed_writes = 0;
          window_missed = 1'b0;
        end
        OP_CHECK_MISSED: begin
          if (missed_writes != int'(op[39:8])) begin
            fail($sformatf("%0d writes dropped in the window, expected %0d", missed_writes, op[39:8]));
          end
        end
        OP_RATE_START: begin
          rate_measuring = 1'b1;
          rate_count = 0;
          rate_first = -1;
          rate_last = -1;
        end
        OP_RATE_STOP: begin
          rate_measuring = 1'b0;
          repeat (6) idle_tick();
          if (rate_first < 0) begin
            fail("no writes checked in the measured window");
          end else begin
            $display("FIGURE write_rate %0.2f", real'(rate_count) / real'(rate_last - rate_first + 1));
          end
        end
        OP_MARK: $display("case %0d at %0.1f ns", op[39:8], $realtime);
        OP_WAIT_HCLK: begin
          tries = hclk_edges + int'(op[39:8]);
          while (hclk_edges < tries) idle_tick();
        end
        OP_CHECK_IRQ: begin
          if (ahb_irq !== op[8]) fail($sformatf("ahb_irq is %b, expected %b", ahb_irq, op[8]));
        end
        OP_FAIL: fail($sformatf("program reached failure point %0d", op[39:8]));
        OP_TEST_MODE: test_mode = op[8];
        OP_RESET_AFTER_CLOSE: begin
          int slot;
          int saved_tag;
          logic [111:0] addresses;
          logic [383:0] expectation;
          slot = int'(op[11:8]);
          addresses = '0;
          addresses[slot*7 +: 7] = op[18:12];
          expectation = '0;
          expectation[slot*24 +: 3] = {1'b1, KIND_MAYBE};
          // the program cannot know how many writes the wait takes, so they use no tags
          saved_tag = tag_counter;
          tries = 0;
          while (!window_missed) begin
            tick(1'b0, 16'(1) << slot, addresses, expectation);
            tries++;
            if (tries > 4000) begin
              fail("west port never closed");
              break;
            end
          end
          tag_counter = saved_tag;
          while (clock_index < window_missed_clock + int'(op[39:20])) idle_tick();
          pending_reset_valid = 1'b1;
          pending_reset_level = 1'b0;
        end
        OP_SOLID_START: begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            solid_seen[slot] = 1'b0;
            solid_changes[slot] = 0;
          end
        end
        OP_ALIGN: begin
          // idle to a core clock whose falling edge lies in a window (ps) after a falling edge
          // of hclk, so that an access queued now reaches the core at the same distance from
          // the west inputs that follow it each time
          tries = 0;
          while (($realtime - hclk_fall) * 1000.0 < real'(op[23:8]) || ($realtime - hclk_fall) * 1000.0 >= real'(op[39:24])) begin
            idle_tick();
            tries++;
            if (tries > 10000) begin
              fail("no core clock in the hclk window");
              break;
            end
          end
        end
        OP_CASE: begin
          close_case();
          case_name = op_text(op);
          case_open = 1'b1;
          case_errors = errors;
          reset_seen = 1'b0;
          sweep_cases++;
        end
        OP_SWEEP_END: begin
          close_case();
          if (sweep_cases == 0) fail($sformatf("sweep %s ran no case", op_text(op)));
          if (sweep_error + sweep_okay == 0) begin
            $display("sweep %s: %0d of %0d cases failed", op_text(op), sweep_failed, sweep_cases);
          end else begin
            $display("sweep %s: %0d of %0d cases failed, the swept transfers ended with ERROR %0d times and with OKAY %0d times",
                     op_text(op), sweep_failed, sweep_cases, sweep_error, sweep_okay);
          end
          sweep_cases = 0;
          sweep_failed = 0;
          sweep_okay = 0;
          sweep_error = 0;
        end
        OP_WAIT_RESET: begin
          tries = 0;
          while (timed_reset_armed && tries < 20000) begin
            idle_tick();
            tries++;
          end
          if (timed_reset_armed) fail("the timed core reset never ended");
          if (!reset_seen) fail("the core reset of this case never fell");
        end
        OP_PROBE_RUN: begin
          // core clocks from the first dropped probe to the first one taken again
          start_probes();
          tries = 0;
          while (!probe_reopened && tries < 10000) begin
            probe_tick(int'(op[11:8]), op[18:12]);
            tries++;
          end
          end_probes();
          if (!probe_closed) begin
            fail("west port never closed");
          end else if (!probe_reopened) begin
            fail("west port never reopened");
          end else begin
            run_clocks = probe_open_clock - probe_close_clock;
            $display("west port closed at clock %0d and reopened %0d clocks later", probe_close_clock, run_clocks);
          end
        end
        OP_RESET_NEAR_OPEN: begin
          // the reopening follows the first dropped probe by the measured run
          realtime opening;
          if (run_clocks <= 0) fail("no measured run to place the core reset from");
          start_probes();
          tries = 0;
          while (!probe_closed && tries < 4000) begin
            probe_tick(int'(op[11:8]), op[18:12]);
            tries++;
          end
          end_probes();
          if (!probe_closed) begin
            fail("west port never closed");
          end else begin
            opening = drive_time[probe_close_clock % 256] + core_period / 2.0 + real'(run_clocks) * core_period;
            if (opening + real'($signed(op[55:24])) / 1000.0 <= $realtime) fail("the port closed too late to place the core reset");
            arm_core_reset(opening + real'($signed(op[55:24])) / 1000.0, opening, "port reopening");
            tries = 0;
            while (timed_reset_armed && tries < 20000) begin
              idle_tick();
              tries++;
            end
            if (timed_reset_armed) fail("the timed core reset never ended");
            if (!reset_seen) fail("the core reset of this case never fell");
          end
        end
        OP_HCLK_SHIFT: begin
          hclk_shift = real'(op[23:8]) / 1000.0;
          tries = 0;
          while (hclk_shift > 0.0 && tries < 100) begin
            idle_tick();
            tries++;
          end
          if (hclk_shift > 0.0) fail("hclk shift never taken");
        end
        OP_PROBE_UNTIL_AHB: begin
          start_probes();
          tries = 0;
          while ((ahb_active || ahb_head != ahb_tail) && tries < 20000) begin
            probe_tick(int'(op[11:8]), op[18:12]);
            tries++;
          end
          end_probes();
          if (ahb_active || ahb_head != ahb_tail) fail("ahb master stuck");
        end
        default: begin
          fail($sformatf("bad opcode %h", op[7:0]));
          finish_run();
        end
      endcase
    end
  end

endmodule
