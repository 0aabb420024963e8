// Message context rows in one single-port SRAM, record reads ahead of intake writes.
module context_store (
  input  wire         clk,

  input  wire         read_request,
  input  wire [7:0]   read_address,
  output wire [127:0] read_data,

  input  wire         write_request,
  input  wire [7:0]   write_address,
  input  wire [127:0] write_data,
  output wire         write_grant
);

  assign write_grant = write_request & ~read_request;

  sram_256x128 u_ram (
    .clk    (clk),
    .enable (read_request | write_request),
    .write  (write_grant),
    .addr   (read_request ? read_address : write_address),
    .wdata  (write_data),
    .rdata  (read_data)
  );

endmodule
