module ckpt_record_check (
  input  logic        record_valid,
  input  logic [23:0] record_sequence,
  input  logic [7:0]  newest_low,
  input  logic [15:0] newest_high,
  input  logic [15:0] newest_high_less,
  input  logic        floor_negative,
  input  logic [7:0]  floor_low,
  input  logic [7:0]  previous_low,
  input  logic        previous_borrow,
  output logic        borrow,
  output logic        pass
);

  logic [7:0]  sequence_low;
  logic [15:0] sequence_high;
  logic        high_match;
  logic        above_floor;
  logic        in_window;
  logic        not_after_previous;
  logic        not_newer;

  // every term compares the record with a register so that they run in
  // parallel, and the borrow of the low byte picks between them
  assign sequence_low  = record_sequence[7:0];
  assign sequence_high = record_sequence[23:8];
  assign borrow        = sequence_low > newest_low;

  // distance below 256
  assign high_match = borrow ? (sequence_high == newest_high_less) : (sequence_high == newest_high);

  // distance below the steps, with the floor at newest - steps
  assign above_floor = sequence_low > floor_low;
  assign in_window   = borrow ? (floor_negative & above_floor) : (floor_negative | above_floor);

  // distance not below the previous record's
  assign not_after_previous = sequence_low <= previous_low;
  assign not_newer          = borrow ? (~previous_borrow | not_after_previous) : (~previous_borrow & not_after_previous);

  assign pass = record_valid & high_match & in_window & not_newer;

endmodule
