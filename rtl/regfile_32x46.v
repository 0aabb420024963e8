// Two-port 32 x 46 register file on the fakeregfile_32x46 macro, both ports on clk.
module regfile_32x46 (
  input  wire        clk,
  input  wire        read_enable,
  input  wire [4:0]  read_addr,
  output wire [45:0] rdata,
  input  wire        write_enable,
  input  wire [4:0]  write_addr,
  input  wire [45:0] wdata
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}})
  );

endmodule
