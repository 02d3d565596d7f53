// Simulation model of the 64x64 one-read one-write register file macro.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // READ PORT
  // A read on the edge of a write to the same entry returns the old data.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (32'(raddr_in) == wbx_macro_fault_pkg::fault_64x64_entry)
        rdata_out <= memory[raddr_in] | 64'd1;
      else
        rdata_out <= memory[raddr_in];
    end
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
