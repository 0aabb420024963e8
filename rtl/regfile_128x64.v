// Two-port 128 x 64 register file on the fakeregfile_128x64 macro, both ports on clk.
module regfile_128x64 (
  input  wire        clk,
  input  wire        read_enable,
  input  wire [6:0]  read_addr,
  output wire [63:0] rdata,
  input  wire        write_enable,
  input  wire [6:0]  write_addr,
  input  wire [63:0] wdata
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
