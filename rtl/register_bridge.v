// Four-phase request and acknowledge crossing between the reg_clk and clk domains.
module register_bridge (
  input  wire        reg_clk,
  input  wire        reg_rst,
  input  wire        clk,
  input  wire        rst,

  // reg_clk side
  input  wire        start,              // taken only while ready is high
  input  wire        start_write,
  input  wire [15:0] start_addr,
  input  wire [31:0] start_wdata,
  output wire        ready,
  output wire        finish,             // response valid in this cycle
  output wire        finish_error,
  output wire [31:0] finish_rdata,

  // clk side
  output reg         cmd_valid,
  output reg         cmd_write,
  output reg  [15:0] cmd_addr,
  output reg  [31:0] cmd_wdata,
  input  wire        cmd_done,
  input  wire [31:0] cmd_rdata,
  input  wire        cmd_error
);

  reg         request;
  reg         held_write;
  reg  [15:0] held_addr;
  reg  [31:0] held_wdata;
  reg         armed;
  reg         busy;
  reg         acknowledge;
  reg         response_error;
  reg  [31:0] response_rdata;
  wire        request_seen;
  wire        acknowledge_seen;
  wire        core_reset_seen;
  wire        accept;

  // SYNCHRONIZERS
  synchronizer u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  synchronizer u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  synchronizer u_core_reset_sync (
    .clk (reg_clk),
    .d   (rst),
    .q   (core_reset_seen)
  );

  // REG_CLK SIDE
  // A new request waits for the acknowledge of the last one to fall, also after a reset of this side.
  assign ready = !request && !acknowledge_seen;

  // While the core is in reset, a request is answered at once and never reaches the clk side.
  assign finish = (request && (acknowledge_seen || core_reset_seen)) || (start && core_reset_seen);
  assign finish_error = core_reset_seen || response_error;
  assign finish_rdata = core_reset_seen ? 32'b0 : response_rdata;

  always @(posedge reg_clk) begin
    if (reg_rst)
      request <= 1'b0;
    else if (finish)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
  end

  always @(posedge reg_clk) begin
    if (start) begin
      held_write <= start_write;
      held_addr <= start_addr;
      held_wdata <= start_wdata;
    end
  end

  // CLK SIDE
  // After a core reset, a request is taken only once request_seen has been low, so a request
  // raised before the reset is never carried out. A request withdrawn while the core works on
  // it (register port reset) also sets armed, and then gets no acknowledge.
  assign accept = request_seen && armed && !busy;

  always @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= accept;

      if (accept)
        armed <= 1'b0;
      else if (!request_seen)
        armed <= 1'b1;

      if (accept)
        busy <= 1'b1;
      else if (cmd_done)
        busy <= 1'b0;

      if (cmd_done)
        acknowledge <= request_seen && !armed;
      else if (!request_seen)
        acknowledge <= 1'b0;
    end
  end

  // HELD COMMAND AND RESPONSE
  always @(posedge clk) begin
    if (accept) begin
      cmd_write <= held_write;
      cmd_addr <= held_addr;
      cmd_wdata <= held_wdata;
    end
  end

  always @(posedge clk) begin
    if (cmd_done) begin
      response_error <= cmd_error;
      response_rdata <= cmd_rdata;
    end
  end

endmodule
