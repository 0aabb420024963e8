`timescale 1ns/1ps

module four_state_reset_tb;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg [3:0] rail_up = 4'h0;
  reg reg_req = 1'b0;
  reg [15:0] reg_addr = 16'h0000;

  always #0.6 clk = ~clk;

  // The register clock is offset so that its edges drift against clk.
  initial begin
    #3.37;
    forever #5.0 reg_clk = ~reg_clk;
  end

  wire         host_desc_ready;
  wire         host_cpl_valid;
  wire [127:0] host_cpl_data;
  wire [3:0]   rail_cmd_valid;
  wire [183:0] rail_cmd_data;
  wire [3:0]   rail_cpl_ready;
  wire [3:0]   status_rail_fenced;
  wire         reg_ack;
  wire         reg_error;
  wire [31:0]  reg_rdata;
  wire [7:0]   scan_out;

  rendezvous_engine dut (
    .clk                (clk),
    .reg_clk            (reg_clk),
    .rst_n              (rst_n),
    .reg_rst_n          (reg_rst_n),
    .host_desc_valid    (1'b0),
    .host_desc_ready    (host_desc_ready),
    .host_desc_data     (256'h0),
    .host_cpl_valid     (host_cpl_valid),
    .host_cpl_ready     (1'b1),
    .host_cpl_data      (host_cpl_data),
    .rail_cmd_valid     (rail_cmd_valid),
    .rail_cmd_ready     (4'hF),
    .rail_cmd_data      (rail_cmd_data),
    .rail_cpl_valid     (4'h0),
    .rail_cpl_ready     (rail_cpl_ready),
    .rail_cpl_data      (256'h0),
    .status_rail_up     (rail_up),
    .status_rail_fenced (status_rail_fenced),
    .reg_req            (reg_req),
    .reg_write          (1'b0),
    .reg_addr           (reg_addr),
    .reg_wdata          (32'h0),
    .reg_ack            (reg_ack),
    .reg_error          (reg_error),
    .reg_rdata          (reg_rdata),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out)
  );

  // CHECKS
  wire [14:0] core_controls = {host_desc_ready, host_cpl_valid, rail_cmd_valid, rail_cpl_ready, status_rail_fenced};
  wire [1:0]  port_controls = {reg_ack, reg_error};

  integer core_edges = 0;
  integer port_edges = 0;
  integer failures = 0;

  always @(posedge clk) begin
    if (!rst_n && core_edges < 4)
      core_edges = core_edges + 1;
    if (core_edges >= 4 && ^core_controls === 1'bx) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("ERROR: %0.3f ns: unknown clk-domain control output %b %b %b %b %b", $realtime, host_desc_ready,
                 host_cpl_valid, rail_cmd_valid, rail_cpl_ready, status_rail_fenced);
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n && port_edges < 4)
      port_edges = port_edges + 1;
    if (port_edges >= 4 && ^port_controls === 1'bx) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("ERROR: %0.3f ns: unknown reg_clk-domain control output %b %b", $realtime, reg_ack, reg_error);
    end
  end

  // SEQUENCE
  initial begin
    #61.3;
    reg_rst_n = 1'b1;
    #0.9;
    rst_n = 1'b1;
    repeat (12) @(posedge clk);
    rail_up = 4'hF;
    repeat (200) @(posedge clk);

    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_addr <= 16'h0000;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
    repeat (100) @(posedge clk);

    if (core_edges < 4 || port_edges < 4) begin
      $display("ERROR: reset was not seen on both clocks");
      failures = failures + 1;
    end
    if (failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d unknown samples", failures);
    $finish;
  end

  initial begin
    #20000;
    $display("ERROR: time-out, the register read was not answered");
    $display("FOUR-STATE FAIL: time-out");
    $finish;
  end

endmodule
