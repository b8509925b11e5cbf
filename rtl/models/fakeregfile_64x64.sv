module fakeregfile_64x64 (
  input  logic rclk,
  input  logic wclk,
  input  logic ren_in,
  input  logic wen_in,
  input  logic [5:0] raddr_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:63];

  // stuck read bit of the bench's fault runs
  logic fault_active;
  int   fault_bit;
  logic fault_value;
  int   fault_address;

  macro_fault #(.WIDTH(64)) u_fault (
    .active   (fault_active),
    .bit_index(fault_bit),
    .value    (fault_value),
    .address  (fault_address)
  );

  // read before write when both ports use one address in one edge
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (fault_active && (fault_address < 0 || fault_address == int'(raddr_in))) begin
        rdata_out[fault_bit] <= fault_value;
      end
    end
  end

endmodule
