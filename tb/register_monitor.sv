`timescale 1ns/1ps

module register_monitor
  import rendezvous_tb_pkg::*;
(
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        reg_req,
  input logic        reg_write,
  input logic [15:0] reg_addr,
  input logic        reg_ack,
  input logic        reg_error,
  input logic [31:0] reg_rdata
);

  int          edges_in_reset = 0;
  bit          quiet_until_answer = 0;
  bit          ack_seen = 0;
  bit          port_powered_up = 0;
  bit          answer_error;
  logic [31:0] answer_rdata;

  // PORT PROTOCOL
  always @(posedge reg_clk) begin
    logic was_req;
    logic was_ack;
    was_req = reg_req;
    was_ack = ack_seen;
    if (!reg_rst_n) begin
      edges_in_reset++;
      if (edges_in_reset >= 4) begin
        quiet_until_answer = 1;
        port_powered_up = 1;
      end
    end else
      edges_in_reset = 0;
    if (!port_powered_up) begin
      ack_seen = reg_ack;
    end else begin
      if (edges_in_reset >= 4 && (reg_ack || reg_error || reg_rdata != 0))
        report_error("register port in its reset", "reg_ack, reg_error and reg_rdata low",
                     $sformatf("reg_ack %b reg_error %b reg_rdata %h", reg_ack, reg_error, reg_rdata));
      else if (quiet_until_answer) begin
        if (reg_ack)
          quiet_until_answer = 0;
        else if (reg_error || reg_rdata != 0)
          report_error("register port in or after its reset", "reg_error and reg_rdata low",
                       $sformatf("reg_error %b reg_rdata %h", reg_error, reg_rdata));
      end
      if (reg_ack && !was_ack) begin
        if (!was_req && edges_in_reset == 0)
          report_error("reg_ack", "only while reg_req is high", "reg_ack without a request");
        if ((reg_write || reg_error) && reg_rdata != 0)
          report_error($sformatf("reg_rdata of a %s to 0x%04h", reg_error ? "failed access" : "write", reg_addr),
                       "zero", $sformatf("%h", reg_rdata));
        answer_error = reg_error;
        answer_rdata = reg_rdata;
      end else if (reg_ack && was_ack && was_req && reg_rst_n) begin
        if (reg_error != answer_error || reg_rdata != answer_rdata)
          report_error("register answer while reg_ack is high", $sformatf("stable %b %h", answer_error, answer_rdata),
                       $sformatf("%b %h", reg_error, reg_rdata));
      end
      if (was_ack && !reg_ack && was_req && reg_rst_n && edges_in_reset == 0)
        report_error("reg_ack", "high until reg_req falls", "dropped early");
      ack_seen = reg_ack;
    end
  end

endmodule
