// Simulation model of the fakeregfile_128x64 macro, with the pins of its LEF view.
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [63:0] wdata_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [63:0] mem [0:127];

  // WRITE PORT
  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // READ PORT
  // With rclk and wclk on one edge, a read of the word being written returns the old word.
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in];

endmodule
