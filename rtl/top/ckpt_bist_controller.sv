module ckpt_bist_controller (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic [49:0] fail_flags,
  output logic        bist_mode,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,
  output logic        done,
  output logic        fail
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [3:0] drain_count;
  logic       last_operation;
  logic       two_operations;
  logic       descending;
  logic       element_end;

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign two_operations = (element != 3'd0) & (element != 3'd5);
  assign descending     = (element == 3'd3) | (element == 3'd4);
  assign element_end    = (descending ? (address == 8'd0) : (address == 8'd255)) & (second | ~two_operations);
  assign last_operation = element_end & (element == 3'd5);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state       <= IDLE;
      element     <= '0;
      address     <= '0;
      second      <= 1'b0;
      drain_count <= '0;
      bist_mode   <= 1'b0;
      bist_write  <= 1'b0;
      bist_read   <= 1'b0;
      bist_addr   <= '0;
      bist_data   <= 1'b0;
      bist_clear  <= 1'b0;
      done        <= 1'b0;
      fail        <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      done       <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state      <= RUN;
            element    <= '0;
            address    <= '0;
            second     <= 1'b0;
            bist_mode  <= 1'b1;
            bist_clear <= 1'b1;
          end
        end

        RUN: begin
          bist_addr <= address;
          if (two_operations && !second) begin
            bist_write <= 1'b0;
            bist_read  <= 1'b1;
            bist_data  <= (element == 3'd2) | (element == 3'd4);
          end else if (element == 3'd5) begin
            bist_write <= 1'b0;
            bist_read  <= 1'b1;
            bist_data  <= 1'b0;
          end else begin
            bist_write <= 1'b1;
            bist_read  <= 1'b0;
            bist_data  <= (element == 3'd1) | (element == 3'd3);
          end

          if (two_operations) begin
            second <= ~second;
          end
          if (second || !two_operations) begin
            if (element_end) begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
            end else if (descending) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end

          if (last_operation) begin
            state       <= DRAIN;
            drain_count <= '0;
          end
        end

        // the lanes see each operation two clocks late and flag a miscompare two clocks after the read
        DRAIN: begin
          bist_write  <= 1'b0;
          bist_read   <= 1'b0;
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'd10) begin
            bist_mode <= 1'b0;
          end
          if (drain_count == 4'd15) begin
            state <= IDLE;
            done  <= 1'b1;
            fail  <= |fail_flags;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
