`timescale 1ns/1ps

module ckpt_lane_tb;

  localparam int BANKS = 4;
  localparam int WORDS = 128;
  localparam int RING_DEPTH = 256;
  localparam int HORIZON = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int CLOCK_LIMIT = 12000;

  // latency windows where the contract gives no exact figure
  localparam int COUNT_EARLIEST = 3;
  localparam int COUNT_LATEST = 8;
  localparam int DROP_EARLIEST = 1;
  localparam int DROP_LATEST = 6;
  localparam int FIRST_RESTORE_LATEST = 12;

  // a north input registered by the bench at edge k acts on the west port
  // sampled at edge k + NORTH_ACTS
  localparam int NORTH_ACTS = 2;

  localparam int LEVEL_BUSY = 0;
  localparam int LEVEL_DRAINED = 1;
  localparam int LEVEL_ERROR = 2;
  localparam int LEVEL_FAIL = 3;
  localparam int DONT_CARE = -1;

  typedef enum int {PORT_OPEN, PORT_ARMED, PORT_CLOSED} port_state_t;

  typedef struct packed {
    logic        valid;
    logic [6:0]  addr;
    logic [63:0] data;
    logic        known;
    logic [23:0] seq;
  } record_t;

  typedef struct packed {
    int          due;
    logic [31:0] counts;
  } count_t;

  typedef struct packed {
    int         due;
    logic [2:0] writes;
    logic       strobe;
  } drop_t;

  // clock and reset
  real core_period;
  logic core_clk;
  logic core_rst_n;
  int edge_index;
  int accepted_writes;

  // lane inputs, all driven from bench registers at the rising edge
  logic [3:0]   west_valid;
  logic [27:0]  west_addr;
  logic [255:0] west_data;
  logic         west_cycle_end;
  logic         seq_arm;
  logic         seq_close;
  logic         seq_clear;
  logic         seq_pop;
  logic [35:0]  seq_pop_total;
  logic [8:0]   seq_steps;
  logic [23:0]  seq_cycle;
  logic         seq_cycle_load;
  logic         bist_mode;
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_clear;

  // lane outputs
  logic [3:0]   east_valid;
  logic [27:0]  east_addr;
  logic [255:0] east_data;
  logic         rec_valid;
  logic [31:0]  rec_count;
  logic [2:0]   rec_drop;
  logic         rec_drop_strobe;
  logic         rec_drained;
  logic         rec_busy;
  logic         rec_error;
  logic [11:0]  bist_fail;
  logic [7:0]   scan_out;

  ckpt_lane dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .west_valid      (west_valid),
    .west_addr       (west_addr),
    .west_data       (west_data),
    .west_cycle_end  (west_cycle_end),
    .east_valid      (east_valid),
    .east_addr       (east_addr),
    .east_data       (east_data),
    .seq_arm         (seq_arm),
    .seq_close       (seq_close),
    .seq_clear       (seq_clear),
    .seq_pop         (seq_pop),
    .seq_pop_total   (seq_pop_total),
    .seq_steps       (seq_steps),
    .seq_cycle       (seq_cycle),
    .seq_cycle_load  (seq_cycle_load),
    .rec_valid       (rec_valid),
    .rec_count       (rec_count),
    .rec_drop        (rec_drop),
    .rec_drop_strobe (rec_drop_strobe),
    .rec_drained     (rec_drained),
    .rec_busy        (rec_busy),
    .rec_error       (rec_error),
    .bist_mode       (bist_mode),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .scan_en         (1'b0),
    .test_mode       (1'b0)
  );

  // run state
  string test_name;
  int errors;
  int check_from;
  logic [31:0] random_state;

  // reference model of the banks
  logic [63:0] word_value [BANKS][WORDS];
  logic word_known [BANKS][WORDS];
  logic history [BANKS][WORDS];
  int open_count [BANKS];
  logic [23:0] cycle_number;
  record_t ring [BANKS][$];
  port_state_t port_state;
  port_state_t port_next_state;
  int port_change_at;
  int reset_from;
  int reset_until;

  // staged west inputs for the next edge
  logic stage_valid [BANKS];
  logic [6:0] stage_addr [BANKS];
  logic [63:0] stage_data [BANKS];
  logic stage_strobe;
  logic stage_pending;
  logic seen_busy;
  logic seen_error;

  // expectations
  logic forward_valid [HORIZON][BANKS];
  logic [6:0] forward_addr [HORIZON][BANKS];
  logic [63:0] forward_data [HORIZON][BANKS];
  logic forward_known [HORIZON][BANKS];
  int last_forward_due;
  count_t count_queue [$];
  drop_t drop_queue [$];
  int count_latency;
  int drop_latency;
  record_t restore_queue [BANKS][$];
  int restore_last [BANKS];
  int restore_deadline [BANKS];
  logic popping;
  logic pop_may_stop;
  logic restore_stopped [BANKS];
  int restored_count [BANKS];
  int pop_edge;
  logic drain_watch;
  logic drain_seen;
  int drain_from;
  int level_old [4];
  int level_mid [4];
  int level_mid_from [4];
  int level_new [4];
  int level_from [4];
  logic [2:0] bist_background [256];
  logic [11:0] bist_expected;

  // clock
  initial begin
    core_clk = 1'b0;
    edge_index = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.94118;
    end
    forever begin
      #(core_period / 2.0);
      edge_index = edge_index + 1;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // watchdog
  always @(posedge core_clk) begin
    if (edge_index > CLOCK_LIMIT) begin
      $display("ERROR watchdog: run %s still going after %0d clocks", test_name, CLOCK_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // helpers
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [63:0] random64();
    logic [31:0] high;
    high = random32();
    return {high, random32()};
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("run %s: %0d clocks, %0d writes accepted, %0.2f a clock", test_name, edge_index, accepted_writes,
               real'(accepted_writes) / real'(edge_index));
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    $display("ERROR at clock %0d: %s", edge_index, message);
    errors = errors + 1;
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  function automatic int level_at(input int which, input int at);
    if (at >= level_from[which]) begin
      return level_new[which];
    end else if (at >= level_mid_from[which]) begin
      return level_mid[which];
    end
    return level_old[which];
  endfunction

  // the level is value from the edge from on; with a later second step it is
  // value up to the edge later_from and later_value from then on
  task automatic expect_levels(input int which, input int value, input int from, input int later_value, input int later_from);
    level_old[which] = level_at(which, edge_index);
    level_mid[which] = value;
    level_mid_from[which] = from;
    level_new[which] = later_value;
    level_from[which] = later_from;
  endtask

  task automatic expect_level(input int which, input int value, input int from);
    expect_levels(which, value, from, value, from);
  endtask

  // monitor
  always @(posedge core_clk) begin
    int slot;
    int value;
    logic any_long;
    record_t expected;
    count_t count_head;
    drop_t drop_head;

    slot = edge_index % HORIZON;
    if (edge_index >= check_from) begin

      // old and restored words
      for (int bank = 0; bank < BANKS; bank++) begin
        if (forward_valid[slot][bank]) begin
          if (!east_valid[bank]) begin
            fail($sformatf("bank %0d: old word of address %0d missing", bank, forward_addr[slot][bank]));
          end else if (east_addr[bank*7 +: 7] != forward_addr[slot][bank]) begin
            fail($sformatf("bank %0d: old word address %0d, expected %0d", bank, east_addr[bank*7 +: 7], forward_addr[slot][bank]));
          end else if (forward_known[slot][bank] && east_data[bank*64 +: 64] != forward_data[slot][bank]) begin
            fail($sformatf("bank %0d: old word of address %0d is %h, expected %h", bank, forward_addr[slot][bank], east_data[bank*64 +: 64], forward_data[slot][bank]));
          end
        end else if (east_valid[bank]) begin
          if (restore_queue[bank].size() == 0 || restore_stopped[bank]) begin
            fail($sformatf("bank %0d: east word at address %0d that nothing explains", bank, east_addr[bank*7 +: 7]));
          end else begin
            expected = restore_queue[bank].pop_front();
            if (restore_last[bank] >= 0 && edge_index != restore_last[bank] + 1) begin
              fail($sformatf("bank %0d: gap of %0d clocks between restored words", bank, edge_index - restore_last[bank] - 1));
            end
            restore_last[bank] = edge_index;
            restored_count[bank] = restored_count[bank] + 1;
            word_value[bank][expected.addr] = expected.data;
            word_known[bank][expected.addr] = expected.known;
            if (east_addr[bank*7 +: 7] != expected.addr) begin
              fail($sformatf("bank %0d: restored address %0d, expected %0d", bank, east_addr[bank*7 +: 7], expected.addr));
            end else if (expected.known && east_data[bank*64 +: 64] != expected.data) begin
              fail($sformatf("bank %0d: restored word of address %0d is %h, expected %h", bank, expected.addr, east_data[bank*64 +: 64], expected.data));
            end
          end
        end else if (restore_queue[bank].size() != 0 && !restore_stopped[bank]) begin
          if (pop_may_stop && (restore_last[bank] >= 0 || edge_index > restore_deadline[bank])) begin
            restore_stopped[bank] = 1'b1;
          end else if (restore_last[bank] >= 0) begin
            fail($sformatf("bank %0d: restored words stopped with %0d still due", bank, restore_queue[bank].size()));
            restore_queue[bank].delete();
          end else if (edge_index > restore_deadline[bank]) begin
            fail($sformatf("bank %0d: no restored word %0d clocks after seq_pop", bank, edge_index - pop_edge));
            restore_queue[bank].delete();
          end
        end
      end

      // record counts
      if (count_queue.size() != 0 && edge_index - count_queue[0].due > COUNT_LATEST) begin
        count_head = count_queue.pop_front();
        fail($sformatf("rec_valid of the strobe sampled at clock %0d missing", count_head.due));
      end
      if (rec_valid) begin
        if (count_queue.size() == 0) begin
          fail("rec_valid without a strobe");
        end else begin
          count_head = count_queue.pop_front();
          if (count_latency < 0 && edge_index - count_head.due >= COUNT_EARLIEST) begin
            count_latency = edge_index - count_head.due;
          end
          if (edge_index - count_head.due != count_latency) begin
            fail($sformatf("rec_valid %0d clocks after its strobe, earlier ones took %0d", edge_index - count_head.due, count_latency));
          end
          if (rec_count != count_head.counts) begin
            fail($sformatf("rec_count %h, expected %h", rec_count, count_head.counts));
          end
        end
      end

      // drops
      if (drop_queue.size() != 0 && edge_index - drop_queue[0].due > DROP_LATEST) begin
        drop_head = drop_queue.pop_front();
        fail($sformatf("drop report of clock %0d missing", drop_head.due));
      end
      if (rec_drop != 3'd0 || rec_drop_strobe) begin
        if (drop_queue.size() == 0) begin
          fail($sformatf("rec_drop %0d, rec_drop_strobe %0d without a dropped input", rec_drop, rec_drop_strobe));
        end else begin
          drop_head = drop_queue.pop_front();
          if (drop_latency < 0 && edge_index - drop_head.due >= DROP_EARLIEST) begin
            drop_latency = edge_index - drop_head.due;
          end
          if (edge_index - drop_head.due != drop_latency) begin
            fail($sformatf("drop report %0d clocks after the input, earlier ones took %0d", edge_index - drop_head.due, drop_latency));
          end
          if (rec_drop != drop_head.writes || rec_drop_strobe != drop_head.strobe) begin
            fail($sformatf("rec_drop %0d and rec_drop_strobe %0d, expected %0d and %0d", rec_drop, rec_drop_strobe, drop_head.writes, drop_head.strobe));
          end
        end
      end

      // drained only once the last old word and count have left
      if (drain_watch && edge_index >= drain_from && rec_drained) begin
        if (count_queue.size() != 0 || edge_index < last_forward_due) begin
          fail("rec_drained set while the forward pipeline still holds work");
        end
        drain_watch = 1'b0;
        drain_seen = 1'b1;
        expect_level(LEVEL_DRAINED, 1, edge_index + 1);
      end

      // levels
      value = level_at(LEVEL_BUSY, edge_index);
      if (value != DONT_CARE && rec_busy != value[0]) begin
        fail($sformatf("rec_busy %0d, expected %0d", rec_busy, value));
      end
      value = level_at(LEVEL_DRAINED, edge_index);
      if (value != DONT_CARE && rec_drained != value[0]) begin
        fail($sformatf("rec_drained %0d, expected %0d", rec_drained, value));
      end
      value = level_at(LEVEL_ERROR, edge_index);
      if (value != DONT_CARE && rec_error != value[0]) begin
        fail($sformatf("rec_error %0d, expected %0d", rec_error, value));
      end
      value = level_at(LEVEL_FAIL, edge_index);
      if (value != DONT_CARE && bist_fail != value[11:0]) begin
        fail($sformatf("bist_fail %h, expected %h", bist_fail, value[11:0]));
      end

      // a pop is running while records remain unread, and at most four are in flight
      if (popping && !pop_may_stop && edge_index >= pop_edge + 4) begin
        any_long = 1'b0;
        for (int bank = 0; bank < BANKS; bank++) begin
          if (restore_queue[bank].size() > 5) begin
            any_long = 1'b1;
          end
        end
        if (any_long && !rec_busy) begin
          fail("rec_busy low while records remain to be popped");
        end
      end
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      forward_valid[slot][bank] = 1'b0;
    end
  end

  // west inputs staged for this edge, with the model of what the lane makes of
  // them, and the outputs that the test reads as they stood before the edge
  always @(posedge core_clk) begin
    int sample;
    int due;
    logic accepted;
    logic [2:0] dropped;
    logic [31:0] counts;
    drop_t drop;
    count_t count;
    record_t record;

    sample = edge_index + 1;
    due = sample + 5;

    for (int bank = 0; bank < BANKS; bank++) begin
      west_valid[bank] <= stage_valid[bank];
      west_addr[bank*7 +: 7] <= stage_addr[bank];
      west_data[bank*64 +: 64] <= stage_data[bank];
    end
    west_cycle_end <= stage_strobe;

    if (port_change_at >= 0 && sample >= port_change_at) begin
      if (port_next_state != PORT_ARMED || port_state == PORT_OPEN) begin
        port_state = port_next_state;
      end
      port_change_at = -1;
    end

    if (sample < reset_from || sample > reset_until) begin
      accepted = (port_state != PORT_CLOSED);
      dropped = 3'd0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (stage_valid[bank] && accepted) begin
          accepted_writes = accepted_writes + 1;
          forward_valid[due % HORIZON][bank] = 1'b1;
          forward_addr[due % HORIZON][bank] = stage_addr[bank];
          forward_data[due % HORIZON][bank] = word_value[bank][stage_addr[bank]];
          forward_known[due % HORIZON][bank] = word_known[bank][stage_addr[bank]];
          last_forward_due = due;
          if (!history[bank][stage_addr[bank]]) begin
            history[bank][stage_addr[bank]] = 1'b1;
            record.valid = 1'b1;
            record.addr = stage_addr[bank];
            record.data = word_value[bank][stage_addr[bank]];
            record.known = word_known[bank][stage_addr[bank]];
            record.seq = cycle_number;
            ring[bank].push_back(record);
            if (ring[bank].size() > RING_DEPTH) begin
              void'(ring[bank].pop_front());
            end
            open_count[bank] = open_count[bank] + 1;
          end
          word_value[bank][stage_addr[bank]] = stage_data[bank];
          word_known[bank][stage_addr[bank]] = 1'b1;
        end else if (stage_valid[bank]) begin
          dropped = dropped + 3'd1;
        end
      end
      if (stage_strobe && accepted) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          counts[bank*8 +: 8] = 8'(open_count[bank]);
          open_count[bank] = 0;
          for (int word = 0; word < WORDS; word++) begin
            history[bank][word] = 1'b0;
          end
        end
        count.due = sample;
        count.counts = counts;
        count_queue.push_back(count);
        cycle_number = cycle_number + 24'd1;
        if (port_state == PORT_ARMED) begin
          port_state = PORT_CLOSED;
          drain_watch = 1'b1;
          drain_seen = 1'b0;
          drain_from = sample + 1;
          expect_level(LEVEL_DRAINED, DONT_CARE, sample + 1);
        end
      end
      if (dropped != 3'd0 || (stage_strobe && !accepted)) begin
        drop.due = sample;
        drop.writes = dropped;
        drop.strobe = stage_strobe && !accepted;
        drop_queue.push_back(drop);
      end
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      stage_valid[bank] = 1'b0;
    end
    stage_strobe = 1'b0;
    seen_busy = rec_busy;
    seen_error = rec_error;
    stage_pending = 1'b0;
  end

  // the test process stages west inputs, then waits here for the edge that
  // drives them; right after it, north inputs are assigned at the same edge
  task automatic tick();
    stage_pending = 1'b1;
    wait (!stage_pending);
  endtask

  task automatic idle(input int clocks);
    repeat (clocks) begin
      tick();
    end
  endtask

  task automatic stage(input int bank, input int addr, input logic [63:0] data);
    stage_valid[bank] = 1'b1;
    stage_addr[bank] = 7'(addr);
    stage_data[bank] = data;
  endtask

  task automatic schedule_port(input port_state_t next, input int at);
    port_next_state = next;
    port_change_at = at;
  endtask

  // reset, held for hold clocks with traffic that must be ignored, or with
  // the west port idle when quiet is set
  task automatic reset_lane(input int hold, input logic quiet = 1'b0);
    int release_edge;

    tick();
    core_rst_n <= 1'b0;
    reset_from = edge_index + 1;
    reset_until = 1 << 30;
    if (check_from > edge_index + 3) begin
      check_from = edge_index + 3;
    end
    for (int which = 0; which < 4; which++) begin
      expect_level(which, (which == LEVEL_DRAINED) ? DONT_CARE : 0, edge_index + 3);
    end
    for (int clock = 1; clock <= hold; clock++) begin
      if (!quiet) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          stage(bank, random_below(WORDS), random64());
        end
        stage_strobe = (clock % 2 == 0);
      end
      tick();
    end
    core_rst_n <= 1'b1;
    release_edge = edge_index;
    reset_until = release_edge + 1;

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < WORDS; word++) begin
        history[bank][word] = 1'b0;
      end
      open_count[bank] = 0;
      ring[bank].delete();
      restore_queue[bank].delete();
    end
    cycle_number = '0;
    port_state = PORT_OPEN;
    port_change_at = -1;
    drain_watch = 1'b0;
    popping = 1'b0;
    count_queue.delete();
    drop_queue.delete();
    expect_level(LEVEL_DRAINED, 0, release_edge + 4);
  endtask

  task automatic close_port();
    tick();
    seq_close <= 1'b1;
    schedule_port(PORT_CLOSED, edge_index + NORTH_ACTS);
    drain_watch = 1'b1;
    drain_seen = 1'b0;
    drain_from = edge_index + NORTH_ACTS;
    expect_level(LEVEL_DRAINED, DONT_CARE, edge_index + NORTH_ACTS);
  endtask

  task automatic wait_drained();
    int start;
    start = edge_index;
    while (!drain_seen) begin
      if (edge_index - start > 40) begin
        fail("rec_drained did not rise after the port closed");
        drain_watch = 1'b0;
        return;
      end
      tick();
    end
  endtask

  task automatic reopen();
    tick();
    seq_close <= 1'b0;
    seq_arm <= 1'b0;
    schedule_port(PORT_OPEN, edge_index + NORTH_ACTS);
    expect_level(LEVEL_DRAINED, DONT_CARE, edge_index + 1);
    idle(5);
    expect_level(LEVEL_DRAINED, 0, edge_index + 1);
  endtask

  task automatic load_cycle(input logic [23:0] value);
    tick();
    seq_cycle_load <= 1'b1;
    seq_cycle <= value;
    tick();
    seq_cycle_load <= 1'b0;
    cycle_number = value;
    idle(3);
  endtask

  // zero every word; rec_busy from the fourth edge after the pulse until the
  // last of the 128 words can have been written
  task automatic clear_words(input int density);
    int pulse_edge;

    random_traffic(1, density, 0, 10);
    seq_clear <= 1'b1;
    pulse_edge = edge_index;
    expect_levels(LEVEL_BUSY, DONT_CARE, pulse_edge + 1, 1, pulse_edge + 4);
    random_traffic(1, density, 0, 10);
    seq_clear <= 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < WORDS; word++) begin
        word_value[bank][word] = '0;
        word_known[bank][word] = 1'b1;
        history[bank][word] = 1'b0;
      end
      open_count[bank] = 0;
    end
    while (edge_index < pulse_edge + 127) begin
      random_traffic(1, density, (density > 0) ? 9 : 0, 10);
    end
    expect_level(LEVEL_BUSY, DONT_CARE, pulse_edge + 129);
    while (seen_busy || edge_index < pulse_edge + 129) begin
      if (edge_index > pulse_edge + 145) begin
        fail("rec_busy still set long after the clear");
        break;
      end
      tick();
    end
    expect_level(LEVEL_BUSY, 0, edge_index + 1);
  endtask

  task automatic clear_lane();
    close_port();
    idle(3);
    wait_drained();
    clear_words(0);
    reopen();
  endtask

  // pop totals[bank] records in every bank and report whether a bank failed.
  // once a record fails, the other banks may stop too, because the contract
  // stops the failing bank and leaves the state banks partly restored. every
  // bank must still restore, in order, the records it reaches before the first
  // failure in the lane, and never one past its own.
  task automatic pop(input int totals [BANKS], input logic [23:0] newest, input int steps, output logic failed);
    record_t record;
    logic [23:0] distance;
    logic [23:0] previous;
    int start;
    int reached [BANKS];
    int first_failure;

    tick();
    seq_pop <= 1'b1;
    seq_steps <= 9'(steps);
    seq_cycle <= newest;
    for (int bank = 0; bank < BANKS; bank++) begin
      seq_pop_total[bank*9 +: 9] <= 9'(totals[bank]);
      restore_last[bank] = -1;
      restore_deadline[bank] = edge_index + FIRST_RESTORE_LATEST;
      restore_stopped[bank] = 1'b0;
      restored_count[bank] = 0;
    end
    failed = 1'b0;
    first_failure = 1 << 30;
    for (int bank = 0; bank < BANKS; bank++) begin
      previous = '0;
      restore_queue[bank].delete();
      reached[bank] = totals[bank];
      for (int index = 0; index < totals[bank]; index++) begin
        if (ring[bank].size() == 0) begin
          fail($sformatf("bench: pop of bank %0d reaches below the records it knows", bank));
          break;
        end
        record = ring[bank].pop_back();
        distance = newest - record.seq;
        if (!record.valid || distance >= 24'(steps) || distance < previous) begin
          failed = 1'b1;
          reached[bank] = index;
          if (index < first_failure) begin
            first_failure = index;
          end
          ring[bank].delete();
          break;
        end
        previous = distance;
        restore_queue[bank].push_back(record);
      end
    end
    pop_may_stop = failed;

    pop_edge = edge_index;
    popping = 1'b1;
    expect_level(LEVEL_BUSY, DONT_CARE, pop_edge + 1);
    expect_level(LEVEL_DRAINED, DONT_CARE, pop_edge + 1);
    expect_levels(LEVEL_ERROR, DONT_CARE, pop_edge + 1, failed ? DONT_CARE : 0, pop_edge + 4);
    tick();
    seq_pop <= 1'b0;

    start = edge_index;
    while (restore_queue[0].size() + restore_queue[1].size() + restore_queue[2].size() + restore_queue[3].size() != 0) begin
      if (failed && edge_index >= pop_edge + 4 && !seen_busy) begin
        break;
      end
      if (edge_index - start > 300) begin
        fail("pop did not finish");
        break;
      end
      tick();
    end
    start = edge_index;
    while (edge_index < pop_edge + 4 || seen_busy) begin
      if (edge_index - start > 12) begin
        fail("rec_busy still set after the last restored word");
        break;
      end
      tick();
    end
    if (seen_error != failed) begin
      fail($sformatf("rec_error %0d when rec_busy fell, expected %0d", seen_error, failed));
    end
    expect_level(LEVEL_BUSY, 0, edge_index + 1);
    expect_level(LEVEL_ERROR, failed, edge_index + 1);
    idle(6);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (restored_count[bank] < ((reached[bank] < first_failure) ? reached[bank] : first_failure)) begin
        fail($sformatf("bank %0d: %0d records restored before the lane stopped, expected at least %0d", bank, restored_count[bank], (reached[bank] < first_failure) ? reached[bank] : first_failure));
      end
      if (restore_queue[bank].size() != 0) begin
        restore_queue[bank].delete();
        ring[bank].delete();
      end
    end
    popping = 1'b0;
    pop_may_stop = 1'b0;
    expect_level(LEVEL_DRAINED, 1, edge_index + 1);
  endtask

  // every address of every bank once, in a different order per bank
  task automatic write_all(input logic strobe_last);
    int stride [BANKS];
    stride = '{1, 127, 3, 5};
    for (int index = 0; index < WORDS; index++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        stage(bank, (index * stride[bank] + bank * 17) % WORDS, random64());
      end
      stage_strobe = strobe_last && (index == WORDS - 1);
      tick();
    end
  endtask

  // writes from a small pool of addresses so that neighbours collide often
  task automatic random_traffic(input int clocks, input int density, input int strobe_one_in, input int pool);
    for (int clock = 0; clock < clocks; clock++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (random_below(8) < density) begin
          stage(bank, (random_below(pool) * 37 + bank * 127) % WORDS, random64());
        end
      end
      stage_strobe = (strobe_one_in > 0) && (random_below(strobe_one_in) == 0);
      tick();
    end
  endtask

  // arm, keep writing, and close with a strobe at the given clock after arming
  task automatic arm_and_close(input int strobe_after, input int density);
    int arm_edge;
    tick();
    seq_arm <= 1'b1;
    arm_edge = edge_index;
    schedule_port(PORT_ARMED, arm_edge + NORTH_ACTS);
    while (edge_index + 1 < arm_edge + strobe_after) begin
      random_traffic(1, density, 0, 12);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (random_below(8) < density) begin
        stage(bank, random_below(WORDS), random64());
      end
    end
    stage_strobe = 1'b1;
    tick();
    if (port_state != PORT_CLOSED) begin
      fail("bench: the closing strobe met a port that was not armed");
    end
  endtask

  task automatic run_forward();
    int arm_edge;

    // the first write after reset
    reset_lane(6);
    stage(0, 3, 64'h0123_4567_89AB_CDEF);
    tick();
    for (int bank = 0; bank < BANKS; bank++) begin
      stage(bank, 3, random64());
    end
    tick();
    for (int bank = 0; bank < BANKS; bank++) begin
      stage(bank, (bank == 0) ? 3 : 4, random64());
    end
    stage_strobe = 1'b1;
    tick();
    idle(10);

    clear_lane();

    // back-to-back writes to one address and strobes that split them
    for (int clock = 0; clock < 24; clock++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        stage(bank, (clock % (bank + 2) == 0) ? 9 : 10 + bank, random64());
      end
      stage_strobe = (clock % 7 == 3) || (clock == 4);
      tick();
    end
    stage_strobe = 1'b1;
    tick();
    idle(3);
    stage_strobe = 1'b1;
    tick();

    random_traffic(600, 6, 6, 6);
    random_traffic(200, 3, 11, 40);
    stage_strobe = 1'b1;
    tick();

    // a full cycle in every bank gives a count of 128
    write_all(1'b1);
    random_traffic(20, 8, 0, 3);
    stage_strobe = 1'b1;
    tick();

    // a strobe before the arm acts ends a cycle, the first one after it closes
    tick();
    seq_arm <= 1'b1;
    arm_edge = edge_index;
    schedule_port(PORT_ARMED, arm_edge + NORTH_ACTS);
    while (edge_index + 2 < arm_edge + NORTH_ACTS) begin
      random_traffic(1, 8, 0, 5);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      stage(bank, 24 + bank, random64());
    end
    stage_strobe = 1'b1;
    tick();
    for (int bank = 0; bank < BANKS; bank++) begin
      stage(bank, 20 + bank, random64());
    end
    stage_strobe = 1'b1;
    tick();
    if (port_state != PORT_CLOSED) begin
      fail("bench: the closing strobe met a port that was not armed");
    end
    random_traffic(1, 8, 0, 5);
    for (int bank = 0; bank < BANKS; bank++) begin
      stage(bank, 20 + bank, random64());
    end
    stage_strobe = 1'b1;
    tick();
    random_traffic(4, 5, 3, 5);
    wait_drained();
    random_traffic(4, 8, 2, 5);
    load_cycle(cycle_number);
    reopen();

    // the closed cycle stays closed, the next one starts with empty history
    for (int bank = 0; bank < BANKS; bank++) begin
      stage(bank, 20 + bank, random64());
    end
    tick();
    random_traffic(150, 6, 5, 8);
    stage_strobe = 1'b1;
    tick();
  endtask

  task automatic run_pop();
    int totals [BANKS];
    logic failed;
    logic [23:0] newest;

    reset_lane(6);
    idle(4);
    clear_lane();

    // a full ring: two cycles of 128 records, popped with totals of 256
    write_all(1'b1);
    write_all(1'b0);
    random_traffic(16, 8, 0, 4);
    arm_and_close(5, 8);
    wait_drained();
    totals = '{256, 256, 256, 256};
    pop(totals, 24'd1, 2, failed);
    load_cycle(24'd0);
    reopen();

    // several steps with uneven counts, one cycle left in the ring
    write_all(1'b1);
    for (int cycle = 0; cycle < 3; cycle++) begin
      for (int clock = 0; clock < 20; clock++) begin
        if (cycle != 1 || clock < 5) begin
          stage(0, random_below(WORDS), random64());
        end
        if (clock % 3 == 0) begin
          stage(2, random_below(24), random64());
        end
        if (cycle == 2 && clock == 7) begin
          stage(3, 100, random64());
        end
        tick();
      end
      stage_strobe = 1'b1;
      tick();
    end
    arm_and_close(4, 4);
    wait_drained();
    for (int bank = 0; bank < BANKS; bank++) begin
      totals[bank] = 0;
      for (int index = 0; index < ring[bank].size(); index++) begin
        if (ring[bank][index].seq != 24'd0) begin
          totals[bank] = totals[bank] + 1;
        end
      end
    end
    pop(totals, cycle_number - 24'd1, 4, failed);
    load_cycle(24'd1);
    reopen();

    // replay error: totals past the window read an older record
    write_all(1'b1);
    arm_and_close(6, 4);
    wait_drained();
    for (int bank = 0; bank < BANKS; bank++) begin
      totals[bank] = 0;
      for (int index = 0; index < ring[bank].size(); index++) begin
        if (ring[bank][index].seq == 24'd2) begin
          totals[bank] = totals[bank] + 1;
        end
      end
    end
    totals[0] = totals[0] + 1;
    totals[1] = totals[1] + 3;
    pop(totals, 24'd2, 1, failed);
    if (!failed) begin
      fail("bench: the long totals did not reach an older record");
    end

    // rec_error holds through traffic; a good pop across the 24-bit wrap clears it
    load_cycle(24'hFFFFFF);
    reopen();
    write_all(1'b1);
    random_traffic(10, 4, 0, 30);
    arm_and_close(5, 4);
    wait_drained();
    for (int bank = 0; bank < BANKS; bank++) begin
      totals[bank] = 0;
      for (int index = 0; index < ring[bank].size(); index++) begin
        if (ring[bank][index].seq == 24'hFFFFFF || ring[bank][index].seq == 24'd0) begin
          totals[bank] = totals[bank] + 1;
        end
      end
    end
    pop(totals, 24'd0, 2, failed);
    load_cycle(24'hFFFFFF);
    reopen();

    // replay error: a window that ends before the newest record
    write_all(1'b1);
    for (int clock = 0; clock < 12; clock++) begin
      for (int bank = 0; bank < 3; bank++) begin
        if (clock < 3 + bank * 3) begin
          stage(bank, 40 + clock, random64());
        end
      end
      tick();
    end
    arm_and_close(5, 0);
    wait_drained();
    for (int bank = 0; bank < BANKS; bank++) begin
      totals[bank] = 128 + ((bank < 3) ? 3 + bank * 3 : 0);
    end
    pop(totals, 24'hFFFFFF, 2, failed);
    load_cycle(24'd16);
    reopen();

    // replay error: the distance falls after the cycle number was loaded backwards
    write_all(1'b0);
    arm_and_close(5, 0);
    wait_drained();
    load_cycle(24'd15);
    reopen();
    for (int clock = 0; clock < 10; clock++) begin
      for (int bank = 0; bank < 3; bank++) begin
        stage(bank, 60 + clock * (bank + 1), random64());
      end
      tick();
    end
    arm_and_close(5, 0);
    wait_drained();
    totals = '{138, 138, 138, 128};
    pop(totals, 24'd16, 2, failed);
    load_cycle(24'd15);
    reopen();
    write_all(1'b1);

    // replay error in one bank alone, for each bank in turn
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int clock = 0; clock < 4; clock++) begin
        for (int other = 0; other < BANKS; other++) begin
          stage(other, 110 + clock, random64());
        end
        tick();
      end
      arm_and_close(4, 0);
      wait_drained();
      totals = '{4, 4, 4, 4};
      totals[bank] = 5;
      pop(totals, cycle_number - 24'd1, 1, failed);
      load_cycle(cycle_number - 24'd1);
      reopen();
    end
    write_all(1'b1);

    // reverses across sequence numbers 256 and A5A600 (hex), the two older cycles below
    for (int crossing = 0; crossing < 2; crossing++) begin
      newest = (crossing == 0) ? 24'h000100 : 24'hA5A600;
      arm_and_close(4, 0);
      wait_drained();
      load_cycle(newest - 24'd2);
      reopen();
      for (int cycle = 0; cycle < 2; cycle++) begin
        random_traffic(12, 4, 0, 40);
        stage_strobe = 1'b1;
        tick();
      end
      random_traffic(6, 4, 0, 40);
      arm_and_close(4, 4);
      wait_drained();
      for (int bank = 0; bank < BANKS; bank++) begin
        totals[bank] = 0;
        for (int index = 0; index < ring[bank].size(); index++) begin
          if (newest - ring[bank][index].seq < 24'd3) begin
            totals[bank] = totals[bank] + 1;
          end
        end
        if (totals[bank] == 0) begin
          fail($sformatf("bench: bank %0d made no record across the crossing", bank));
        end
      end
      pop(totals, newest, 3, failed);
      load_cycle(newest - 24'd2);
      reopen();
    end
    write_all(1'b1);
  endtask

  // deepest reverse from newest that every full ring still holds, with the
  // front cycle of each full ring outside the lane in other_oldest. a full
  // ring has lost the older records of the cycle at its front.
  task automatic deepest_reverse(input logic [23:0] newest, input logic [23:0] other_oldest [$], output int steps, output int totals [BANKS]);
    logic held;

    steps = 0;
    held = 1'b1;
    while (held && steps < 256 && steps < int'(cycle_number)) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (ring[bank].size() >= RING_DEPTH && newest - ring[bank][0].seq <= 24'(steps)) begin
          held = 1'b0;
        end
      end
      foreach (other_oldest[index]) begin
        if (newest - other_oldest[index] <= 24'(steps)) begin
          held = 1'b0;
        end
      end
      if (held) begin
        steps = steps + 1;
      end
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      totals[bank] = 0;
      for (int index = 0; index < ring[bank].size(); index++) begin
        if (newest - ring[bank][index].seq < 24'(steps)) begin
          totals[bank] = totals[bank] + 1;
        end
      end
    end
    $display("reverse of %0d steps, records %0d %0d %0d %0d", steps, totals[0], totals[1], totals[2], totals[3]);
  endtask

  // stress: four writes per clock for 800 clocks in cycles of 1 to 12 clocks,
  // then the deepest reverse whose records the rings still hold, and every
  // word read back through old words
  task automatic run_stress();
    int spread [BANKS];
    int cycle_left;
    int totals [BANKS];
    int steps;
    logic [23:0] newest;
    logic [23:0] no_other_rings [$];
    logic failed;

    spread = '{128, 48, 16, 5};
    reset_lane(6);
    idle(4);
    clear_lane();

    // sustained writes with uneven address spreads across banks
    cycle_left = 1 + random_below(12);
    for (int clock = 0; clock < 800; clock++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        stage(bank, (random_below(spread[bank]) * 37 + bank * 29) % WORDS, random64());
      end
      cycle_left = cycle_left - 1;
      if (cycle_left == 0) begin
        stage_strobe = 1'b1;
        cycle_left = 1 + random_below(12);
      end
      tick();
    end
    arm_and_close(4, 8);
    wait_drained();

    newest = cycle_number - 24'd1;
    deepest_reverse(newest, no_other_rings, steps, totals);
    if (totals[0] < 200) begin
      fail($sformatf("bench: the reverse of %0d steps pops only %0d records in bank 0", steps, totals[0]));
    end
    pop(totals, newest, steps, failed);
    if (failed) begin
      fail("bench: the workload's reverse met a record outside its window");
    end
    load_cycle(newest - 24'(steps) + 24'd1);
    reopen();

    // restored words read back as old words
    write_all(1'b1);
  endtask

  task automatic idle_until(input int target);
    while (edge_index < target) begin
      tick();
    end
  endtask

  // the block drives an idle slot's address and data to zero
  task automatic quiet_west();
    for (int bank = 0; bank < BANKS; bank++) begin
      stage_addr[bank] = '0;
      stage_data[bank] = '0;
    end
  endtask

  // lane 0's traffic in the block's workload run, with the idle clocks that
  // the block's register accesses and sequencer leave. The block's reverse is
  // as deep as its fullest ring of sixteen allows, so the other twelve banks'
  // addresses are drawn too and only their records' cycle numbers are kept.
  localparam int BLOCK_BANKS = 16;

  task automatic run_workload();
    int cycle_lengths [8];
    int spreads [5];
    int spread [BLOCK_BANKS];
    int base [BLOCK_BANKS];
    int previous [BLOCK_BANKS];
    int address;
    logic other_history [BLOCK_BANKS][WORDS];
    logic [23:0] other_ring [BLOCK_BANKS][$];
    int readback [BANKS][8];
    int cycle_left;
    int totals [BANKS];
    int steps;
    int mark;
    int close_edge;
    logic [23:0] newest;
    logic [23:0] other_oldest [$];
    logic failed;

    // of 256 seeds, the one whose macro accesses per clock come nearest to
    // those of lane 0 in the block's run, bank by bank
    random_state = 32'h5EED_00C1;
    cycle_lengths = '{1, 1, 2, 3, 4, 6, 8, 12};
    spreads = '{1, 2, 4, 16, 128};

    // reset without traffic, the port closed for a clear, reopened
    reset_lane(7, 1'b1);
    quiet_west();
    mark = edge_index;
    idle_until(mark + 47);
    clear_lane();
    mark = edge_index;
    idle_until(mark + 75);

    // sustained writes, new spreads and bases for every cycle; banks 0 to 3
    // are this lane's, the others are drawn for their records alone
    cycle_left = 0;
    for (int bank = 0; bank < BLOCK_BANKS; bank++) begin
      previous[bank] = -1;
      for (int word = 0; word < WORDS; word++) begin
        other_history[bank][word] = 1'b0;
      end
    end
    for (int clock = 0; clock < 800; clock++) begin
      if (cycle_left == 0) begin
        cycle_left = cycle_lengths[random_below(8)];
        for (int bank = 0; bank < BLOCK_BANKS; bank++) begin
          spread[bank] = spreads[random_below(5)];
          base[bank] = random_below(WORDS);
        end
      end
      for (int bank = 0; bank < BLOCK_BANKS; bank++) begin
        if (previous[bank] < 0 || random_below(4) != 0) begin
          previous[bank] = (base[bank] + random_below(spread[bank])) % WORDS;
        end
        if (bank < BANKS) begin
          stage(bank, previous[bank], random64());
        end else if (!other_history[bank][previous[bank]]) begin
          other_history[bank][previous[bank]] = 1'b1;
          other_ring[bank].push_back(cycle_number);
          if (other_ring[bank].size() > RING_DEPTH) begin
            void'(other_ring[bank].pop_front());
          end
        end
      end
      cycle_left = cycle_left - 1;
      if (cycle_left == 0 || clock == 799) begin
        stage_strobe = 1'b1;
        cycle_left = 0;
        for (int bank = 0; bank < BLOCK_BANKS; bank++) begin
          for (int word = 0; word < WORDS; word++) begin
            other_history[bank][word] = 1'b0;
          end
        end
      end
      tick();
    end
    quiet_west();

    // arm, then the closing strobe with a write in every bank; the three
    // clocks of writes, the lone strobe and the last writes after it are dropped
    mark = edge_index;
    idle_until(mark + 34);
    tick();
    seq_arm <= 1'b1;
    schedule_port(PORT_ARMED, edge_index + NORTH_ACTS);
    idle_until(mark + 68);
    for (int bank = 0; bank < BLOCK_BANKS; bank++) begin
      address = random_below(WORDS);
      if (bank < BANKS) begin
        stage(bank, address, random64());
      end else begin
        other_ring[bank].push_back(cycle_number);
        if (other_ring[bank].size() > RING_DEPTH) begin
          void'(other_ring[bank].pop_front());
        end
      end
    end
    stage_strobe = 1'b1;
    tick();
    close_edge = edge_index;
    if (port_state != PORT_CLOSED) begin
      fail("bench: the closing strobe met a port that was not armed");
    end
    for (int clock = 0; clock < 3; clock++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        stage(bank, random_below(WORDS), random64());
      end
      tick();
    end
    stage_strobe = 1'b1;
    tick();
    stage(0, random_below(WORDS), random64());
    stage(3, random_below(WORDS), random64());
    stage_strobe = 1'b1;
    tick();
    quiet_west();
    wait_drained();

    // the deepest reverse whose records every ring of the block still holds
    newest = cycle_number - 24'd1;
    for (int bank = BANKS; bank < BLOCK_BANKS; bank++) begin
      if (other_ring[bank].size() >= RING_DEPTH) begin
        other_oldest.push_back(other_ring[bank][0]);
      end
    end
    deepest_reverse(newest, other_oldest, steps, totals);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (totals[bank] < 64) begin
        fail($sformatf("bench: the reverse of %0d steps pops only %0d records in bank %0d", steps, totals[bank], bank));
      end
      // eight of the addresses that the reverse restores, read back after it
      for (int word = 0; word < 8; word++) begin
        readback[bank][word] = (totals[bank] == 0) ? random_below(WORDS)
            : int'(ring[bank][ring[bank].size() - 1 - (word * totals[bank]) / 8].addr);
      end
    end

    // the block's sequencer reads a table row for each step once the lanes
    // have drained, and starts the pop 18 clocks plus the steps after the
    // closing strobe
    idle_until(close_edge + 17 + steps);
    pop(totals, newest, steps, failed);
    if (failed) begin
      fail("bench: the workload's reverse met a record outside its window");
    end
    mark = edge_index;
    idle_until(mark + 21);
    load_cycle(newest - 24'(steps) + 24'd1);
    reopen();

    // restored words read back as old words, then a strobe
    mark = edge_index;
    idle_until(mark + 665);
    for (int word = 0; word < 8; word++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        stage(bank, readback[bank][word], random64());
      end
      tick();
    end
    quiet_west();
    stage_strobe = 1'b1;
    tick();
    mark = edge_index;
    idle_until(mark + 547);
  endtask

  // the power workload: after a reset and a clear, a write in every bank in
  // every clock, in cycles of 1 to 12 clocks with new spreads and bases for
  // every cycle and one write in four repeating the bank's last address
  localparam int SUSTAINED_CLOCKS = 8000;

  task automatic run_sustained();
    int cycle_lengths [8];
    int spreads [5];
    int spread [BANKS];
    int base [BANKS];
    int previous [BANKS];
    int cycle_left;

    random_state = 32'h5EED_0016;
    cycle_lengths = '{1, 1, 2, 3, 4, 6, 8, 12};
    spreads = '{1, 2, 4, 16, 128};

    reset_lane(7, 1'b1);
    quiet_west();
    idle(4);
    clear_lane();

    cycle_left = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      previous[bank] = -1;
    end
    for (int clock = 0; clock < SUSTAINED_CLOCKS; clock++) begin
      if (cycle_left == 0) begin
        cycle_left = cycle_lengths[random_below(8)];
        for (int bank = 0; bank < BANKS; bank++) begin
          spread[bank] = spreads[random_below(5)];
          base[bank] = random_below(WORDS);
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (previous[bank] < 0 || random_below(4) != 0) begin
          previous[bank] = (base[bank] + random_below(spread[bank])) % WORDS;
        end
        stage(bank, previous[bank], random64());
      end
      cycle_left = cycle_left - 1;
      if (cycle_left == 0 || clock == SUSTAINED_CLOCKS - 1) begin
        stage_strobe = 1'b1;
        cycle_left = 0;
      end
      tick();
    end
    quiet_west();
  endtask

  task automatic bist_operation(input logic write, input logic read, input int addr, input logic data);
    tick();
    bist_write <= write;
    bist_read <= read;
    bist_addr <= 8'(addr);
    bist_data <= data;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (read) begin
        if (addr < WORDS && bist_background[addr][0] != data) begin
          bist_expected[3*bank] = 1'b1;
        end
        if (bist_background[addr][1] != data) begin
          bist_expected[3*bank + 1] = 1'b1;
        end
        if (bist_background[addr][2] != data) begin
          bist_expected[3*bank + 2] = 1'b1;
        end
      end
    end
    if (write) begin
      if (addr < WORDS) begin
        bist_background[addr][0] = data;
      end
      bist_background[addr][1] = data;
      bist_background[addr][2] = data;
    end
  endtask

  // fail flags may change while operations run and must settle after them
  task automatic bist_pass(input logic write, input logic read, input int first, input int last, input logic data);
    expect_level(LEVEL_FAIL, DONT_CARE, edge_index + 1);
    for (int addr = first; addr <= last; addr++) begin
      bist_operation(write, read, addr, data);
    end
    tick();
    bist_write <= 1'b0;
    bist_read <= 1'b0;
    idle(6);
    expect_level(LEVEL_FAIL, int'(bist_expected), edge_index + 1);
    idle(2);
  endtask

  task automatic bist_flags_clear();
    expect_level(LEVEL_FAIL, DONT_CARE, edge_index + 1);
    tick();
    bist_clear <= 1'b1;
    tick();
    bist_clear <= 1'b0;
    bist_expected = '0;
    idle(6);
    expect_level(LEVEL_FAIL, 0, edge_index + 1);
    idle(2);
  endtask

  task automatic run_bist();
    int totals [BANKS];
    logic failed;
    record_t blank;

    reset_lane(6);
    idle(4);
    close_port();
    idle(3);
    wait_drained();
    tick();
    bist_mode <= 1'b1;
    idle(4);

    // ones everywhere, read back with the same background
    bist_expected = '0;
    bist_pass(1'b1, 1'b0, 0, 255, 1'b1);
    bist_pass(1'b0, 1'b1, 0, 255, 1'b1);

    // zeros above 127 reach the rings only
    bist_pass(1'b1, 1'b0, 128, 255, 1'b0);
    bist_pass(1'b0, 1'b1, 128, 255, 1'b0);
    bist_pass(1'b0, 1'b1, 0, 127, 1'b1);

    // a ring miscompare above 127, sticky through passing reads
    bist_pass(1'b0, 1'b1, 200, 200, 1'b1);
    if (bist_expected != 12'hDB6) begin
      fail("bench: expected the ring flags alone");
    end
    bist_pass(1'b0, 1'b1, 5, 9, 1'b1);
    bist_flags_clear();

    // every macro fails a read of the opposite background
    bist_pass(1'b0, 1'b1, 72, 72, 1'b0);
    if (bist_expected != 12'hFFF) begin
      fail("bench: expected every flag");
    end
    bist_flags_clear();
    bist_pass(1'b0, 1'b1, 72, 72, 1'b1);

    // a clear zeroes the state banks and leaves the rings, so the state banks fail alone
    tick();
    bist_mode <= 1'b0;
    idle(4);
    clear_words(0);
    for (int addr = 0; addr < WORDS; addr++) begin
      bist_background[addr][0] = 1'b0;
    end
    tick();
    bist_mode <= 1'b1;
    idle(4);
    bist_pass(1'b0, 1'b1, 0, 127, 1'b1);
    if (bist_expected != 12'h249) begin
      fail("bench: expected the state bank flags alone");
    end
    bist_flags_clear();

    // zeros everywhere leave every ring entry without its valid bit
    bist_pass(1'b1, 1'b0, 0, 255, 1'b0);
    bist_pass(1'b0, 1'b1, 0, 255, 1'b0);
    tick();
    bist_mode <= 1'b0;
    idle(4);
    clear_words(0);
    blank = '0;
    blank.known = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      ring[bank].delete();
      for (int entry = 0; entry < RING_DEPTH; entry++) begin
        ring[bank].push_back(blank);
      end
    end
    reopen();

    // a pop that runs one past its records meets an entry without valid
    for (int clock = 0; clock < 8; clock++) begin
      for (int bank = 0; bank < 3; bank++) begin
        if (clock <= bank * 3) begin
          stage(bank, 50 + clock, random64());
        end
      end
      tick();
    end
    stage_strobe = 1'b1;
    tick();
    for (int clock = 0; clock < 6; clock++) begin
      stage(0, 90 + clock, random64());
      stage(2, 90 + clock, random64());
      tick();
    end
    arm_and_close(4, 0);
    wait_drained();
    totals = '{1 + 6 + 1, 4 + 1, 7 + 6 + 1, 1};
    pop(totals, 24'd1, 2, failed);
    if (!failed) begin
      fail("bench: the pop did not reach an entry without valid");
    end
    load_cycle(24'd0);
    reopen();

    // a background that follows the address parity, read back as old words
    close_port();
    idle(3);
    wait_drained();
    tick();
    bist_mode <= 1'b1;
    idle(4);
    for (int addr = 0; addr < 256; addr++) begin
      bist_operation(1'b1, 1'b0, addr, ^addr[6:0]);
    end
    tick();
    bist_write <= 1'b0;
    bist_mode <= 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < WORDS; word++) begin
        word_value[bank][word] = {64{^word[6:0]}};
        word_known[bank][word] = 1'b1;
      end
    end
    idle(4);
    reopen();
    write_all(1'b1);
  endtask

  task automatic run_clear();
    reset_lane(6);
    idle(4);
    clear_lane();
    write_all(1'b1);

    // flags and counts of the open cycle, then a clear against writes
    random_traffic(30, 6, 0, 10);
    for (int bank = 0; bank < BANKS; bank++) begin
      stage(bank, 7, random64());
    end
    close_port();
    random_traffic(8, 8, 4, 10);
    wait_drained();
    random_traffic(2, 8, 2, 10);
    clear_words(5);
    reopen();

    // the same addresses again: zero old words and fresh records
    random_traffic(40, 6, 0, 10);
    for (int bank = 0; bank < BANKS; bank++) begin
      stage(bank, 7, random64());
    end
    stage_strobe = 1'b1;
    tick();
    random_traffic(60, 6, 7, 10);
    stage_strobe = 1'b1;
    tick();

    // two clears in a row, the second straight after the first reopens
    clear_lane();
    random_traffic(3, 8, 0, 10);
    clear_lane();
    write_all(1'b1);
  endtask

  // run selection
  initial begin
    errors = 0;
    accepted_writes = 0;
    check_from = 1 << 30;
    random_state = 32'h5EED_0001;
    core_rst_n = 1'b0;
    west_valid = '0;
    west_addr = '0;
    west_data = '0;
    west_cycle_end = 1'b0;
    seq_arm = 1'b0;
    seq_close = 1'b0;
    seq_clear = 1'b0;
    seq_pop = 1'b0;
    seq_pop_total = '0;
    seq_steps = '0;
    seq_cycle = '0;
    seq_cycle_load = 1'b0;
    bist_mode = 1'b0;
    bist_write = 1'b0;
    bist_read = 1'b0;
    bist_addr = '0;
    bist_data = 1'b0;
    bist_clear = 1'b0;
    stage_strobe = 1'b0;
    stage_pending = 1'b0;
    seen_busy = 1'b0;
    seen_error = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      stage_valid[bank] = 1'b0;
      stage_addr[bank] = '0;
      stage_data[bank] = '0;
      open_count[bank] = 0;
      restore_last[bank] = -1;
      restore_deadline[bank] = 0;
      restore_stopped[bank] = 1'b0;
      restored_count[bank] = 0;
      for (int word = 0; word < WORDS; word++) begin
        word_value[bank][word] = '0;
        word_known[bank][word] = 1'b0;
        history[bank][word] = 1'b0;
      end
    end
    for (int slot = 0; slot < HORIZON; slot++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        forward_valid[slot][bank] = 1'b0;
        forward_addr[slot][bank] = '0;
        forward_data[slot][bank] = '0;
        forward_known[slot][bank] = 1'b0;
      end
    end
    for (int which = 0; which < 4; which++) begin
      level_old[which] = DONT_CARE;
      level_mid[which] = DONT_CARE;
      level_mid_from[which] = 0;
      level_new[which] = DONT_CARE;
      level_from[which] = 0;
    end
    for (int addr = 0; addr < 256; addr++) begin
      bist_background[addr] = 3'b000;
    end
    bist_expected = '0;
    cycle_number = '0;
    port_state = PORT_OPEN;
    port_next_state = PORT_OPEN;
    port_change_at = -1;
    reset_from = 0;
    reset_until = 1 << 30;
    last_forward_due = 0;
    count_latency = -1;
    drop_latency = -1;
    popping = 1'b0;
    pop_may_stop = 1'b0;
    pop_edge = 0;
    drain_watch = 1'b0;
    drain_seen = 1'b0;
    drain_from = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "forward";
    end
    case (test_name)
      "sustained": run_sustained();
      "workload":  run_workload();
      "stress":    run_stress();
      "forward":   run_forward();
      "pop":       run_pop();
      "bist":      run_bist();
      "clear":     run_clear();
      default:     fail($sformatf("unknown run %s", test_name));
    endcase

    idle(20);
    if (count_queue.size() != 0 || drop_queue.size() != 0) begin
      fail("counts or drop reports still due at the end");
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (restore_queue[bank].size() != 0) begin
        fail($sformatf("bank %0d: restored words still due at the end", bank));
      end
    end
    finish_run();
  end

endmodule
