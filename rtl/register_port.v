// Register port pins on reg_clk, with each request carried to the core through the bridge.
module register_port (
  input  wire        reg_clk,
  input  wire        reg_rst,
  input  wire        clk,
  input  wire        rst,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,
  output wire        reg_error,
  output wire        cmd_valid,
  output wire        cmd_write,
  output wire [15:0] cmd_addr,
  output wire [31:0] cmd_wdata,
  input  wire        cmd_done,
  input  wire [31:0] cmd_rdata,
  input  wire        cmd_error
);

  reg         ack_q;
  reg         error_q;
  reg  [31:0] rdata_q;
  wire        start;
  wire        ready;
  wire        finish;
  wire        finish_error;
  wire [31:0] finish_rdata;

  assign start = reg_req && !ack_q && ready;

  register_bridge u_bridge (
    .reg_clk      (reg_clk),
    .reg_rst      (reg_rst),
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .start_write  (reg_write),
    .start_addr   (reg_addr),
    .start_wdata  (reg_wdata),
    .ready        (ready),
    .finish       (finish),
    .finish_error (finish_error),
    .finish_rdata (finish_rdata),
    .cmd_valid    (cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .cmd_done     (cmd_done),
    .cmd_rdata    (cmd_rdata),
    .cmd_error    (cmd_error)
  );

  // RESPONSE
  always @(posedge reg_clk) begin
    if (reg_rst) begin
      ack_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= 32'b0;
    end else if (finish) begin
      ack_q <= 1'b1;
      error_q <= finish_error;
      rdata_q <= finish_rdata;
    end else if (!reg_req) begin
      ack_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= 32'b0;
    end
  end

  assign reg_ack = ack_q;
  assign reg_error = error_q;
  assign reg_rdata = rdata_q;

endmodule
