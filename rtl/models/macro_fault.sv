// A stuck read bit for the bench's fault runs. +macro_fault=PATTERN[,PATTERN]
// selects every macro whose path matches a pattern, whose parts between '*'
// must appear in the path in their order, because the same macro is
// u_lane0.g_bank[1]... in RTL and u_lane0.u_g_bank[1]... in a flattened
// netlist. +macro_fault_bit, +macro_fault_value and +macro_fault_addr give the
// bit (default 0), its value (default 0) and one address (default every one).
module macro_fault #(
  parameter int WIDTH = 32
) (
  output logic active,
  output int   bit_index,
  output logic value,
  output int   address
);

  function automatic logic path_matches(string path, string pattern);
    int from;
    int part;
    int stop;
    logic found;

    from = 0;
    part = 0;
    while (part < pattern.len()) begin
      stop = part;
      while (stop < pattern.len() && pattern.substr(stop, stop) != "*") stop++;
      if (stop > part) begin
        found = 1'b0;
        while (!found && from + stop - part <= path.len()) begin
          found = path.substr(from, from + stop - part - 1) == pattern.substr(part, stop - 1);
          from++;
        end
        if (!found) return 1'b0;
        from = from + stop - part - 1;
      end
      part = stop + 1;
    end
    return pattern.len() > 0;
  endfunction

  string list;
  string path;
  int    start;
  int    stop;
  int    level;

  initial begin
    active = 1'b0;
    bit_index = 0;
    value = 1'b0;
    address = -1;
    if ($value$plusargs("macro_fault=%s", list)) begin
      path = $sformatf("%m");
      void'($value$plusargs("macro_fault_bit=%d", bit_index));
      void'($value$plusargs("macro_fault_addr=%d", address));
      if ($value$plusargs("macro_fault_value=%d", level)) value = level != 0;

      start = 0;
      while (start < list.len()) begin
        stop = start;
        while (stop < list.len() && list.substr(stop, stop) != ",") stop++;
        if (stop > start && path_matches(path, list.substr(start, stop - 1))) active = 1'b1;
        start = stop + 1;
      end

      if (active && (bit_index < 0 || bit_index >= WIDTH)) begin
        $display("MACRO FAULT %s: bit %0d is not a read bit, no fault placed", path, bit_index);
        active = 1'b0;
      end else if (active && address < 0) begin
        $display("MACRO FAULT %s: read bit %0d stuck at %0d", path, bit_index, value);
      end else if (active) begin
        $display("MACRO FAULT %s: read bit %0d stuck at %0d at address %0d", path, bit_index, value, address);
      end
    end
  end

endmodule
