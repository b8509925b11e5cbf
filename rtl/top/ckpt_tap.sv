module ckpt_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_request,
  input  logic        bist_acknowledge,
  input  logic        core_ready,
  output logic        core_ready_echo,
  input  logic        result_fail,
  input  logic [49:0] result_flags,
  input  logic        test_mode
);

  localparam logic [31:0] IDCODE_VALUE = 32'h25C4B001;
  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  BIST_CTRL    = 4'b1000;
  localparam logic [3:0]  BIST_STATUS  = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [52:0] data_shift;
  logic [52:0] data_next;
  logic        serial_out;
  logic        acknowledge_seen;
  logic        core_ready_seen;
  logic        ready_clear_n;
  logic        ready_seen_late;
  logic        ready_seen_later;
  logic        bist_done;
  logic        bist_fail;
  logic [49:0] bist_flags;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = state_t'(tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE);
      RUN_TEST_IDLE:    state_next = state_t'(tms ? SELECT_DR : RUN_TEST_IDLE);
      SELECT_DR:        state_next = state_t'(tms ? SELECT_IR : CAPTURE_DR);
      CAPTURE_DR:       state_next = state_t'(tms ? EXIT1_DR : SHIFT_DR);
      SHIFT_DR:         state_next = state_t'(tms ? EXIT1_DR : SHIFT_DR);
      EXIT1_DR:         state_next = state_t'(tms ? UPDATE_DR : PAUSE_DR);
      PAUSE_DR:         state_next = state_t'(tms ? EXIT2_DR : PAUSE_DR);
      EXIT2_DR:         state_next = state_t'(tms ? UPDATE_DR : SHIFT_DR);
      UPDATE_DR:        state_next = state_t'(tms ? SELECT_DR : RUN_TEST_IDLE);
      SELECT_IR:        state_next = state_t'(tms ? TEST_LOGIC_RESET : CAPTURE_IR);
      CAPTURE_IR:       state_next = state_t'(tms ? EXIT1_IR : SHIFT_IR);
      SHIFT_IR:         state_next = state_t'(tms ? EXIT1_IR : SHIFT_IR);
      EXIT1_IR:         state_next = state_t'(tms ? UPDATE_IR : PAUSE_IR);
      PAUSE_IR:         state_next = state_t'(tms ? EXIT2_IR : PAUSE_IR);
      EXIT2_IR:         state_next = state_t'(tms ? UPDATE_IR : SHIFT_IR);
      default:          state_next = state_t'(tms ? SELECT_DR : RUN_TEST_IDLE);
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= '0;
      instruction       <= IDCODE;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= instruction_shift;
      end

      if (state == CAPTURE_IR) begin
        instruction_shift <= 4'b0101;
      end else if (state == SHIFT_IR) begin
        instruction_shift <= {tdi, instruction_shift[3:1]};
      end
    end
  end

  // data registers share one shift register, entered at the top bit of the selected length
  always_comb begin
    data_next = {1'b0, data_shift[52:1]};
    case (instruction)
      IDCODE:      data_next[31] = tdi;
      BIST_STATUS: data_next[52] = tdi;
      default:     data_next[0]  = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:      data_shift <= {21'd0, IDCODE_VALUE};
        BIST_STATUS: data_shift <= {bist_flags, bist_fail, bist_done, bist_request};
        default:     data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      data_shift <= data_next;
    end
  end

  // test data out on the falling edge
  assign serial_out = (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];

  // no reset here: a trst_n release timed from the rising edge would meet
  // this flop's falling edge with no recovery margin, and the reset state
  // drives zero at the next falling edge anyway
  always_ff @(negedge tck) begin
    tdo <= ((state == SHIFT_IR) | (state == SHIFT_DR)) & serial_out;
  end

  // bist request crossing
  ckpt_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clock    (tck),
    .reset_n  (trst_n),
    .data_in  (bist_acknowledge),
    .data_out (acknowledge_seen)
  );

  // The core's readiness clears the TAP's view of it at once, so that a core
  // reset reaches the view, and its echo, while tck is stopped. The view rises
  // through both flops as from a reset synchronizer. In test mode the
  // readiness is sampled as data instead, and only trst_n clears the flops.
  assign ready_clear_n = trst_n & (core_ready | test_mode);

  ckpt_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clock    (tck),
    .reset_n  (ready_clear_n),
    .data_in  (core_ready | ~test_mode),
    .data_out (core_ready_seen)
  );

  // the core waits for this echo of its readiness after its own reset
  assign core_ready_echo = core_ready_seen;

  // A pending request ends failed only once the view has been low at two
  // edges in a row. The view falls at once, but an acknowledge raised before
  // the reset acted takes two edges to be seen, and a view cleared while tck
  // was stopped is low at the first two edges after it runs again.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ready_seen_late  <= 1'b0;
      ready_seen_later <= 1'b0;
    end else begin
      ready_seen_late  <= core_ready_seen;
      ready_seen_later <= ready_seen_late;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
      bist_done    <= 1'b0;
      bist_fail    <= 1'b0;
      bist_flags   <= '0;
    end else begin
      if (bist_request && acknowledge_seen) begin
        bist_request <= 1'b0;
        bist_done    <= 1'b1;
        bist_fail    <= result_fail;
        bist_flags   <= result_flags;
      end else if (bist_request && !ready_seen_late && !ready_seen_later) begin
        bist_request <= 1'b0;
        bist_done    <= 1'b1;
        bist_fail    <= 1'b1;
      end else if (state == TEST_LOGIC_RESET) begin
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
      end else if (state == UPDATE_DR && instruction == BIST_CTRL && data_shift[0] && !bist_request && !acknowledge_seen) begin
        // a request that a core not yet seen ready might take is never raised
        bist_request <= core_ready_seen;
        bist_done    <= ~core_ready_seen;
        bist_fail    <= ~core_ready_seen;
      end
    end
  end

endmodule
