module ckpt_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,
  input  logic        core_ready,
  output logic        core_ready_echo,
  input  logic        core_irq,
  output logic        request,
  output logic [4:0]  request_index,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  localparam logic [31:0] ID_VALUE = 32'h5C4B0101;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    RESPONSE,
    ERROR_FIRST,
    ERROR_SECOND,
    READY_LOST_FIRST,
    READY_LOST_SECOND
  } state_t;

  state_t     state;
  logic       acknowledge_seen;
  logic       core_ready_seen;
  logic       transfer;
  logic       aligned_word;
  logic       id_offset;
  logic       core_offset;
  logic [9:0] word_index;

  // these stages keep sampling through hresetn, so the first transfer after it sees the core as it is
  ckpt_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clock    (hclk),
    .reset_n  (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  ckpt_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clock    (hclk),
    .reset_n  (1'b1),
    .data_in  (core_ready),
    .data_out (core_ready_seen)
  );

  ckpt_sync #(
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clock    (hclk),
    .reset_n  (1'b1),
    .data_in  (core_irq),
    .data_out (ahb_irq)
  );

  // address decode
  assign transfer     = ahb_hsel & ahb_hready & ((ahb_htrans == 2'b10) | (ahb_htrans == 2'b11));
  assign aligned_word = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
  assign word_index   = ahb_haddr[11:2];
  assign id_offset    = (word_index == 10'd0);
  assign core_offset  = ((word_index >= 10'd1) & (word_index <= 10'd12)) | ((word_index >= 10'd16) & (word_index <= 10'd31));

  // the core waits for this echo of its readiness after its own reset
  always_ff @(posedge hclk) begin
    core_ready_echo <= core_ready_seen;
  end

  // no reset: request data already crossing must survive hresetn
  always_ff @(posedge hclk) begin
    if (hresetn && (state == IDLE || state == ERROR_SECOND) && transfer) begin
      request_index <= word_index[4:0];
      request_write <= ahb_hwrite;
    end
    if (hresetn && state == REQUEST && core_ready_seen && !acknowledge_seen) begin
      request_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
      request       <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          state         <= IDLE;
          if (transfer) begin
            if (!aligned_word || (id_offset && ahb_hwrite) || (!id_offset && !core_offset) || (core_offset && !core_ready_seen)) begin
              state         <= ERROR_FIRST;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else if (id_offset) begin
              ahb_hrdata <= ID_VALUE;
            end else begin
              state         <= REQUEST;
              ahb_hreadyout <= 1'b0;
            end
          end
        end

        // write data is valid from here and held by the master while waiting
        REQUEST: begin
          if (!core_ready_seen) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!acknowledge_seen) begin
            state   <= RESPONSE;
            request <= 1'b1;
          end
        end

        // An acknowledge raised before a core reset acted can arrive up to a
        // clock after the readiness fall, so the request is held two more
        // clocks for it before the transfer ends with ERROR.
        RESPONSE, READY_LOST_FIRST, READY_LOST_SECOND: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            if (response_error) begin
              state     <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              state         <= IDLE;
              ahb_hreadyout <= 1'b1;
              ahb_hrdata    <= response_rdata;
            end
          end else if (state == READY_LOST_SECOND) begin
            state     <= ERROR_FIRST;
            request   <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (state == READY_LOST_FIRST) begin
            state <= READY_LOST_SECOND;
          end else if (!core_ready_seen) begin
            state <= READY_LOST_FIRST;
          end
        end

        ERROR_FIRST: begin
          state         <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b1;
        end

        default: begin
          state         <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
        end
      endcase
    end
  end

endmodule
