module ckpt_cycle_table (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         record_valid,
  input  logic [127:0] record_count,

  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,

  input  logic         occupancy_clear,
  input  logic         reverse_update,
  input  logic         reverse_error,
  input  logic [8:0]   reverse_steps,
  input  logic [143:0] reverse_totals,

  input  logic         bist_mode,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail,

  output logic [31:0]  cycle,
  output logic [8:0]   table_occupancy,
  output logic [143:0] ring_occupancy,
  output logic         ring_overwrite
);

  logic       macro_enable;
  logic [7:0] macro_address;
  logic [15:0] bank_overwrite;

  // the sequencer reads only while the west port is closed and drained, so a row write never meets a read
  assign macro_enable  = record_valid | read_enable;
  assign macro_address = record_valid ? cycle[7:0] : read_address;

  for (genvar half = 0; half < 2; half++) begin : g_macro
    ckpt_mem_value u_row (
      .clock      (clock),
      .reset_n    (reset_n),
      .ce         (macro_enable),
      .we         (record_valid),
      .addr       (macro_address),
      .wdata      (record_count[half * 64 +: 64]),
      .rdata      (read_data[half * 64 +: 64]),
      .bist_mode  (bist_mode),
      .bist_write (bist_write),
      .bist_read  (bist_read),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[half])
    );
  end

  // cycle counter
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cycle <= '0;
    end else if (reverse_update) begin
      cycle <= cycle - {23'd0, reverse_steps};
    end else if (record_valid) begin
      cycle <= cycle + 32'd1;
    end
  end

  // table occupancy
  always_ff @(posedge clock) begin
    if (!reset_n || occupancy_clear || (reverse_update && reverse_error)) begin
      table_occupancy <= '0;
    end else if (reverse_update) begin
      table_occupancy <= table_occupancy - reverse_steps;
    end else if (record_valid && !table_occupancy[8]) begin
      table_occupancy <= table_occupancy + 9'd1;
    end
  end

  // ring occupancies, saturating at 256
  for (genvar bank = 0; bank < 16; bank++) begin : g_ring
    logic [8:0] occupancy;
    logic [9:0] occupancy_sum;

    assign occupancy_sum = {1'b0, occupancy} + {2'b00, record_count[bank * 8 +: 8]};

    // a sum of exactly 256 fills the ring without losing a record
    assign bank_overwrite[bank] = occupancy_sum > 10'd256;

    always_ff @(posedge clock) begin
      if (!reset_n || occupancy_clear || (reverse_update && reverse_error)) begin
        occupancy <= '0;
      end else if (reverse_update) begin
        occupancy <= occupancy - reverse_totals[bank * 9 +: 9];
      end else if (record_valid) begin
        occupancy <= (occupancy_sum >= 10'd256) ? 9'd256 : occupancy_sum[8:0];
      end
    end

    assign ring_occupancy[bank * 9 +: 9] = occupancy;
  end

  // a cycle end that overwrites the oldest record of some ring
  assign ring_overwrite = record_valid & ~occupancy_clear & ~reverse_update & (|bank_overwrite);

endmodule
