module ckpt_sequencer (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         start_reverse,
  input  logic         start_clear,
  input  logic         start_bist,
  input  logic [8:0]   steps,

  input  logic [3:0]   lane_drained,
  input  logic [3:0]   lane_busy,
  input  logic [3:0]   lane_error,

  input  logic [23:0]  cycle,
  input  logic [8:0]   table_occupancy,
  input  logic [143:0] ring_occupancy,
  output logic         table_read,
  output logic [7:0]   table_address,
  input  logic [127:0] table_data,
  output logic         occupancy_clear,
  output logic         reverse_update,
  output logic         reverse_error,

  output logic         bist_start,
  input  logic         bist_done,
  input  logic         bist_fail,

  output logic         seq_arm,
  output logic         seq_close,
  output logic         seq_clear,
  output logic         seq_pop,
  output logic [143:0] seq_pop_total,
  output logic [8:0]   seq_steps,
  output logic [23:0]  seq_cycle,
  output logic         seq_cycle_load,

  output logic         busy,
  output logic         armed,
  output logic         reverse_done,
  output logic         history_exhausted,
  output logic         replay_error,
  output logic         clear_done,
  output logic         bist_finished,
  output logic         bist_failed,
  output logic [8:0]   steps_done
);

  typedef enum logic [3:0] {
    IDLE,
    ARM,
    SETTLE,
    SCAN,
    POP,
    POP_WAIT,
    UPDATE,
    LOAD,
    CLOSE,
    BIST_RUN,
    CLEAR,
    CLEAR_WAIT,
    EMPTY,
    REOPEN
  } state_t;

  state_t     state;
  logic       operation_reverse;
  logic       operation_bist;
  logic [3:0] wait_count;
  logic       wait_over;
  logic [8:0] steps_requested;
  logic [8:0] rows_left;
  logic [7:0] read_pointer;
  logic       scanning;
  logic       read_valid;
  logic       row_valid;
  logic       total_valid;
  logic       check_valid;
  logic [7:0] row_count [16];
  logic [8:0] running_total [16];
  logic [8:0] checked_total [16];
  logic [15:0] bank_pass;
  logic [8:0] steps_found;
  logic       replay_failed;
  logic       bist_result;

  // lane status is ignored for the first clocks of a wait, until the lanes have seen the change
  assign wait_over = (wait_count == 4'd10);

  assign busy            = (state != IDLE);
  assign armed           = (state == ARM);
  assign table_read      = (state == SCAN) & scanning & (rows_left != 9'd0);
  assign table_address   = read_pointer;
  assign reverse_update  = (state == UPDATE);
  assign reverse_error   = replay_failed;
  assign occupancy_clear = (state == EMPTY);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state             <= IDLE;
      operation_reverse <= 1'b0;
      operation_bist    <= 1'b0;
      wait_count        <= '0;
      steps_requested   <= 9'd1;
      rows_left         <= '0;
      read_pointer      <= '0;
      scanning          <= 1'b0;
      replay_failed     <= 1'b0;
      bist_result       <= 1'b0;
      steps_done        <= '0;
      bist_start        <= 1'b0;
      seq_arm           <= 1'b0;
      seq_close         <= 1'b0;
      seq_clear         <= 1'b0;
      seq_pop           <= 1'b0;
      seq_steps         <= '0;
      seq_cycle         <= '0;
      seq_cycle_load    <= 1'b0;
      reverse_done      <= 1'b0;
      history_exhausted <= 1'b0;
      replay_error      <= 1'b0;
      clear_done        <= 1'b0;
      bist_finished     <= 1'b0;
      bist_failed       <= 1'b0;
    end else begin
      bist_start        <= 1'b0;
      seq_clear         <= 1'b0;
      seq_pop           <= 1'b0;
      seq_cycle_load    <= 1'b0;
      reverse_done      <= 1'b0;
      history_exhausted <= 1'b0;
      replay_error      <= 1'b0;
      clear_done        <= 1'b0;
      bist_finished     <= 1'b0;
      bist_failed       <= 1'b0;
      if (!wait_over) begin
        wait_count <= wait_count + 4'd1;
      end

      case (state)
        IDLE: begin
          wait_count        <= '0;
          operation_reverse <= start_reverse;
          operation_bist    <= start_bist;
          steps_requested   <= steps;
          replay_failed     <= 1'b0;
          if (start_reverse) begin
            state   <= ARM;
            seq_arm <= 1'b1;
          end else if (start_clear || start_bist) begin
            state     <= CLOSE;
            seq_close <= 1'b1;
          end
        end

        // reverse: wait for the closing strobe to drain and its row to be written
        ARM: begin
          if (wait_over && (&lane_drained)) begin
            state      <= SETTLE;
            wait_count <= '0;
          end
        end

        SETTLE: begin
          if (wait_count == 4'd3) begin
            state        <= SCAN;
            rows_left    <= (steps_requested < table_occupancy) ? steps_requested : table_occupancy;
            read_pointer <= cycle[7:0] - 8'd1;
            scanning     <= 1'b1;
          end
        end

        SCAN: begin
          if (table_read) begin
            rows_left    <= rows_left - 9'd1;
            read_pointer <= read_pointer - 8'd1;
          end
          if (check_valid && !(&bank_pass)) begin
            scanning <= 1'b0;
          end
          if ((!scanning || rows_left == 9'd0) && !read_valid && !row_valid && !total_valid && !check_valid) begin
            state <= POP;
          end
        end

        POP: begin
          wait_count <= '0;
          seq_steps  <= steps_found;
          seq_cycle  <= cycle - 24'd1;
          if (steps_found == 9'd0) begin
            state <= UPDATE;
          end else begin
            state   <= POP_WAIT;
            seq_pop <= 1'b1;
          end
        end

        POP_WAIT: begin
          if (wait_over && !(|lane_busy)) begin
            state         <= UPDATE;
            replay_failed <= |lane_error;
          end
        end

        UPDATE: begin
          state <= LOAD;
        end

        LOAD: begin
          state          <= REOPEN;
          wait_count     <= '0;
          seq_cycle      <= cycle;
          seq_cycle_load <= 1'b1;
          steps_done     <= steps_found;
        end

        // clear and bist: close the port and wait for the pipelines to drain
        CLOSE: begin
          if (wait_over && (&lane_drained)) begin
            if (operation_bist) begin
              state      <= BIST_RUN;
              bist_start <= 1'b1;
            end else begin
              state     <= CLEAR;
              seq_clear <= 1'b1;
            end
          end
        end

        // history flags and open counts are cleared after bist with the same lane clear
        BIST_RUN: begin
          if (bist_done) begin
            state       <= CLEAR;
            bist_result <= bist_fail;
            seq_clear   <= 1'b1;
          end
        end

        CLEAR: begin
          state      <= CLEAR_WAIT;
          wait_count <= '0;
        end

        CLEAR_WAIT: begin
          if (wait_over && !(|lane_busy)) begin
            state <= EMPTY;
          end
        end

        EMPTY: begin
          state      <= REOPEN;
          wait_count <= '0;
        end

        // busy stays set until every lane has reopened the port, so that the
        // next operation never sees an old drained level
        REOPEN: begin
          seq_arm   <= 1'b0;
          seq_close <= 1'b0;
          if (wait_count >= 4'd3 && !(|lane_drained)) begin
            state <= IDLE;
            if (operation_reverse) begin
              reverse_done      <= 1'b1;
              history_exhausted <= (steps_done < steps_requested);
              replay_error      <= replay_failed;
            end else if (operation_bist) begin
              bist_finished <= 1'b1;
              bist_failed   <= bist_result;
            end else begin
              clear_done <= 1'b1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // step search pipeline: row read, running totals, compare, release
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_valid  <= 1'b0;
      row_valid   <= 1'b0;
      total_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      read_valid  <= table_read;
      row_valid   <= read_valid;
      total_valid <= row_valid;
      check_valid <= total_valid;
    end
  end

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [9:0] total_sum;

    assign total_sum = {1'b0, running_total[bank]} + {2'b00, row_count[bank]};

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        row_count[bank] <= '0;
      end else if (read_valid) begin
        row_count[bank] <= table_data[bank * 8 +: 8];
      end
    end

    // totals saturate at 511, which is enough to fail against any ring occupancy
    always_ff @(posedge clock) begin
      if (!reset_n || state == SETTLE) begin
        running_total[bank] <= '0;
      end else if (row_valid) begin
        running_total[bank] <= total_sum[9] ? 9'h1ff : total_sum[8:0];
      end
    end

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        checked_total[bank] <= '0;
        bank_pass[bank]     <= 1'b0;
      end else if (total_valid) begin
        checked_total[bank] <= running_total[bank];
        bank_pass[bank]     <= (running_total[bank] <= ring_occupancy[bank * 9 +: 9]);
      end
    end

    always_ff @(posedge clock) begin
      if (!reset_n || state == SETTLE) begin
        seq_pop_total[bank * 9 +: 9] <= '0;
      end else if (check_valid && scanning && (&bank_pass)) begin
        seq_pop_total[bank * 9 +: 9] <= checked_total[bank];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || state == SETTLE) begin
      steps_found <= '0;
    end else if (check_valid && scanning && (&bank_pass)) begin
      steps_found <= steps_found + 9'd1;
    end
  end

endmodule
