`timescale 1ns/1ps

interface rendezvous_pins;
  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         host_desc_valid;
  logic         host_desc_ready;
  logic [255:0] host_desc_data;
  logic         host_cpl_valid;
  logic         host_cpl_ready;
  logic [127:0] host_cpl_data;
  logic [3:0]   rail_cmd_valid;
  logic [3:0]   rail_cmd_ready;
  logic [183:0] rail_cmd_data;
  logic [3:0]   rail_cpl_valid;
  logic [3:0]   rail_cpl_ready;
  logic [255:0] rail_cpl_data;
  logic [3:0]   status_rail_up;
  logic [3:0]   status_rail_fenced;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic         reg_error;
  logic [31:0]  reg_rdata;
  logic         test_mode;
endinterface
