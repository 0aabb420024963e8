`timescale 1ns/1ps

module rendezvous_engine_tb;
  import rendezvous_tb_pkg::*;
  import rendezvous_test_pkg::*;

  rendezvous_pins pins ();

  // CLOCKS
  real  clk_period_ns = 1.2047;
  logic clk = 0;
  logic reg_clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.2047;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts 3.37 ns late so that its edges drift against clk.
  initial begin
    #3.37;
    forever #5.0 reg_clk = ~reg_clk;
  end

  assign pins.clk = clk;
  assign pins.reg_clk = reg_clk;

  // DESIGN AND MODELS
  wire [7:0] scan_out;

  rendezvous_engine dut (
    .clk                (clk),
    .reg_clk            (reg_clk),
    .rst_n              (pins.rst_n),
    .reg_rst_n          (pins.reg_rst_n),
    .host_desc_valid    (pins.host_desc_valid),
    .host_desc_ready    (pins.host_desc_ready),
    .host_desc_data     (pins.host_desc_data),
    .host_cpl_valid     (pins.host_cpl_valid),
    .host_cpl_ready     (pins.host_cpl_ready),
    .host_cpl_data      (pins.host_cpl_data),
    .rail_cmd_valid     (pins.rail_cmd_valid),
    .rail_cmd_ready     (pins.rail_cmd_ready),
    .rail_cmd_data      (pins.rail_cmd_data),
    .rail_cpl_valid     (pins.rail_cpl_valid),
    .rail_cpl_ready     (pins.rail_cpl_ready),
    .rail_cpl_data      (pins.rail_cpl_data),
    .status_rail_up     (pins.status_rail_up),
    .status_rail_fenced (pins.status_rail_fenced),
    .reg_req            (pins.reg_req),
    .reg_write          (pins.reg_write),
    .reg_addr           (pins.reg_addr),
    .reg_wdata          (pins.reg_wdata),
    .reg_ack            (pins.reg_ack),
    .reg_error          (pins.reg_error),
    .reg_rdata          (pins.reg_rdata),
    .scan_en            (1'b0),
    .test_mode          (pins.test_mode),
    .scan_in            (8'h00),
    .scan_out           (scan_out)
  );

  host_model u_host (
    .clk        (clk),
    .desc_valid (pins.host_desc_valid),
    .desc_ready (pins.host_desc_ready),
    .desc_data  (pins.host_desc_data),
    .cpl_ready  (pins.host_cpl_ready)
  );

  for (genvar r = 0; r < 4; r++) begin : g_rail
    rail_model u_rail (
      .clk       (clk),
      .rail      (2'(r)),
      .cmd_valid (pins.rail_cmd_valid[r]),
      .cmd_ready (pins.rail_cmd_ready[r]),
      .cmd_data  (pins.rail_cmd_data[46 * r +: 46]),
      .cpl_valid (pins.rail_cpl_valid[r]),
      .cpl_ready (pins.rail_cpl_ready[r]),
      .cpl_data  (pins.rail_cpl_data[64 * r +: 64]),
      .up        (pins.status_rail_up[r])
    );
  end

  register_monitor u_register_monitor (
    .reg_clk   (reg_clk),
    .reg_rst_n (pins.reg_rst_n),
    .reg_req   (pins.reg_req),
    .reg_write (pins.reg_write),
    .reg_addr  (pins.reg_addr),
    .reg_ack   (pins.reg_ack),
    .reg_error (pins.reg_error),
    .reg_rdata (pins.reg_rdata)
  );

  rendezvous_monitor u_monitor (
    .clk                (clk),
    .rst_n              (pins.rst_n),
    .host_desc_valid    (pins.host_desc_valid),
    .host_desc_ready    (pins.host_desc_ready),
    .host_desc_data     (pins.host_desc_data),
    .host_cpl_valid     (pins.host_cpl_valid),
    .host_cpl_ready     (pins.host_cpl_ready),
    .host_cpl_data      (pins.host_cpl_data),
    .rail_cmd_valid     (pins.rail_cmd_valid),
    .rail_cmd_ready     (pins.rail_cmd_ready),
    .rail_cmd_data      (pins.rail_cmd_data),
    .rail_cpl_valid     (pins.rail_cpl_valid),
    .rail_cpl_ready     (pins.rail_cpl_ready),
    .rail_cpl_data      (pins.rail_cpl_data),
    .status_rail_up     (pins.status_rail_up),
    .status_rail_fenced (pins.status_rail_fenced)
  );

  // RUN SELECTION
  initial begin
    rendezvous_test test;
    string          name;
    real            watchdog_us;
    pins.rst_n = 0;
    pins.reg_rst_n = 0;
    pins.reg_req = 0;
    pins.reg_write = 0;
    pins.reg_addr = '0;
    pins.reg_wdata = '0;
    pins.test_mode = 0;
    test = new(pins);
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    run_name = name;
    case (name)
      "workload":    watchdog_us = 60;
      "vectors":     watchdog_us = 120;
      "release":     watchdog_us = 150;
      default:       watchdog_us = 100;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        report_error("watchdog", $sformatf("run finished within %0.0f us", watchdog_us), "still running");
        test.finish_run();
      end
    join_none
    case (name)
      "workload":    test.run_workload();
      "progress":    test.run_progress();
      "window":      test.run_window();
      "descriptors": test.run_descriptors();
      "registers":   test.run_registers();
      "core_reset":  test.run_core_reset();
      "port_reset":  test.run_port_reset();
      "fences":      test.run_fences();
      "walk":        test.run_walk();
      "release":     test.run_release();
      "vectors":     test.run_vectors();
      default:       report_error("plusarg +test", "a known run", name);
    endcase
    test.run_complete = 1;
    test.finish_run();
  end

endmodule
