module fakeram7_256x32 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [0:255];

  // stuck read bit of the bench's fault runs
  logic fault_active;
  int   fault_bit;
  logic fault_value;
  int   fault_address;

  macro_fault #(.WIDTH(32)) u_fault (
    .active   (fault_active),
    .bit_index(fault_bit),
    .value    (fault_value),
    .address  (fault_address)
  );

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
      if (fault_active && (fault_address < 0 || fault_address == int'(addr_in))) begin
        rd_out[fault_bit] <= fault_value;
      end
    end
  end

endmodule
