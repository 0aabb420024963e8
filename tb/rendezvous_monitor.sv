`timescale 1ns/1ps

module rendezvous_monitor
  import rendezvous_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         host_desc_valid,
  input logic         host_desc_ready,
  input logic [255:0] host_desc_data,
  input logic         host_cpl_valid,
  input logic         host_cpl_ready,
  input logic [127:0] host_cpl_data,
  input logic [3:0]   rail_cmd_valid,
  input logic [3:0]   rail_cmd_ready,
  input logic [183:0] rail_cmd_data,
  input logic [3:0]   rail_cpl_valid,
  input logic [3:0]   rail_cpl_ready,
  input logic [255:0] rail_cpl_data,
  input logic [3:0]   status_rail_up,
  input logic [3:0]   status_rail_fenced
);

  int          reset_edges = 0;
  int          edges_after_reset = 1000;
  int          last_reset_edges = 0;
  logic [3:0]  command_waiting = 4'h0;     // valid, not taken, at the previous edge
  logic [45:0] command_waiting_data[4];
  logic [3:0]  held = 4'h0;
  logic [3:0]  up_before = 4'h0;
  int          up_low_edges[4] = '{0, 0, 0, 0};
  int          ready_low_edges[4] = '{0, 0, 0, 0};
  longint      last_taken[4] = '{-10, -10, -10, -10};
  logic        record_waiting = 0;
  logic [127:0] record_waiting_data;
  bit          ready_since_reset = 1;

  always @(posedge clk) begin
    bit          reset_quiet;
    bit          protocol_off;
    bit          timed_out;
    bit          fell;
    bit          continuing;
    logic [45:0] data;
    cycle++;

    // CORE RESET
    if (!rst_n) begin
      reset_edges++;
      edges_after_reset = 0;
      in_core_reset = 1;
      ready_since_reset = 0;
    end else begin
      if (reset_edges > 0)
        last_reset_edges = reset_edges;
      reset_edges = 0;
      edges_after_reset++;
      if (edges_after_reset > 8)
        in_core_reset = 0;
    end
    if (reset_edges == 4) begin
      core_reset_seen();
      powered_up = 1;
    end

    // Outputs mean nothing until the first reset has acted.
    if (!powered_up) begin
      fenced_seen = 4'hF;
      up_before = status_rail_up;
    end else begin
      reset_quiet = reset_edges >= 4 || (edges_after_reset == 1 && last_reset_edges >= 4);
      protocol_off = reset_edges > 0 || edges_after_reset <= 3;
      if (reset_quiet && (host_desc_ready || host_cpl_valid || rail_cmd_valid != 0 || rail_cpl_ready != 0 ||
                          status_rail_fenced != 4'hF))
        report_error("outputs in core reset",
                     "host_desc_ready, host_cpl_valid, rail_cmd_valid and rail_cpl_ready low, status_rail_fenced 0xF",
                     $sformatf("%b %b %h %h %h", host_desc_ready, host_cpl_valid, rail_cmd_valid, rail_cpl_ready,
                               status_rail_fenced));

      // The core leaves reset at most three edges after rst_n rises, and no walk is pending then, so the
      // registered host_desc_ready must be high by the fifth edge.
      if (host_desc_ready && edges_after_reset > 0)
        ready_since_reset = 1;
      if (edges_after_reset == 5 && last_reset_edges >= 4 && !ready_since_reset)
        report_error("host_desc_ready after a core reset", "high by the fifth edge after rst_n rises", "low");

      // FENCES
      for (int r = 0; r < 4; r++) begin
        if (up_before[r] && !status_rail_up[r])
          up_fall_cycle[r] = cycle;
        up_low_edges[r] = status_rail_up[r] ? 0 : up_low_edges[r] + 1;
        if (status_rail_fenced[r] && !fenced_seen[r]) begin
          timed_out = cfg_timeout > 0 && timer[r] >= cfg_timeout - 6;
          fell = up_fall_cycle[r] >= 0 && cycle - up_fall_cycle[r] == 2;
          if (!timed_out && !fell && !in_core_reset)
            report_error($sformatf("status_rail_fenced[%0d] rise", r), "a timeout, a fall of status_rail_up or a reset",
                         $sformatf("timer %0d of %0d, no fall of status_rail_up", timer[r], cfg_timeout));
          fence_epoch[r]++;
          fence_cycle[r] = cycle;
          held[r] = command_waiting[r] || rail_cmd_valid[r];
          outstanding[r] = 0;
          timer[r] = 0;
        end
        if (!status_rail_fenced[r] && fenced_seen[r]) begin
          if (!release_allowed[r] && !protocol_off)
            report_error($sformatf("status_rail_fenced[%0d] fall", r), "only after an accepted RAIL_RELEASE write", "fell");
          held[r] = 0;
          outstanding[r] = 0;
          timer[r] = 0;
        end
        fenced_seen[r] = status_rail_fenced[r];
        if (!fenced_seen[r] && !in_core_reset && up_fall_cycle[r] >= 0 && cycle - up_fall_cycle[r] == 2)
          report_error($sformatf("status_rail_fenced[%0d] after status_rail_up fell", r), "high two edges later", "low");
        if (!fenced_seen[r] && cfg_timeout > 0 && timer[r] == cfg_timeout + 8)
          report_error($sformatf("status_rail_fenced[%0d] after the rail timeout", r),
                       $sformatf("high after %0d cycles with commands outstanding", cfg_timeout), "low");
      end
      up_before = status_rail_up;

      // DESCRIPTORS
      if (host_desc_valid && host_desc_ready)
        accept_descriptor(host_desc_data);

      // STRIPE COMMANDS
      for (int r = 0; r < 4; r++) begin
        data = rail_cmd_data[46 * r +: 46];
        continuing = command_waiting[r] && rail_cmd_valid[r] && data == command_waiting_data[r];
        if (command_waiting[r] && !protocol_off && !continuing) begin
          if (!(fenced_seen[r] && (up_low_edges[r] > 0 || !status_rail_up[r])))
            report_error($sformatf("rail %0d command held at the pins", r), "valid and data stable until taken",
                         $sformatf("valid %b data %h after %h", rail_cmd_valid[r], data, command_waiting_data[r]));
        end
        if (fenced_seen[r] && rail_cmd_valid[r] && !continuing && !(held[r] && fence_cycle[r] == cycle) && !protocol_off)
          report_error($sformatf("rail %0d command", r), "no new command on a fenced rail", $sformatf("%h", data));
        if (rail_cmd_valid[r] && up_low_edges[r] >= 3 && !protocol_off)
          report_error($sformatf("rail %0d command while status_rail_up is low", r),
                       "removed by the second edge after the fall", "valid");
        if (rail_cmd_valid[r] && !rail_cmd_ready[r] && !command_waiting[r])
          wait_edge[r] = cycle;
        if (rail_cmd_valid[r] && rail_cmd_ready[r]) begin
          take_edge[r] = cycle;
          take_command(r, data, fenced_seen[r] && held[r]);
          if (fenced_seen[r])
            held[r] = 0;
        end
        command_waiting[r] = rail_cmd_valid[r] && !rail_cmd_ready[r];
        command_waiting_data[r] = data;
        if (!rail_cmd_valid[r] && fenced_seen[r])
          held[r] = 0;
      end

      // RAIL COMPLETIONS
      for (int r = 0; r < 4; r++) begin
        if (rail_cpl_valid[r] && rail_cpl_ready[r]) begin
          take_completion(r, rail_cpl_data[64 * r +: 64]);
          last_taken[r] = cycle;
        end
        if (rail_cpl_valid[r] && !rail_cpl_ready[r] && !protocol_off)
          completion_stalls++;
        if (!rail_cpl_ready[r] && !in_core_reset && reset_edges == 0) begin
          ready_low_edges[r]++;
          if (!bubble_allowed[r])
            report_error($sformatf("rail_cpl_ready[%0d]", r), "high outside a core reset and a progress read bubble", "low");
          else if (ready_low_edges[r] == 1) begin
            bubble_count[r]++;
            bubble_cycle[r] = cycle;
            // The bubble holds a beat, so a completion must have been taken in the two cycles before it.
            if (cycle - last_taken[r] > 2)
              report_error($sformatf("rail_cpl_ready[%0d] bubble", r), "within two cycles of a completion taken",
                           $sformatf("%0d cycles after the last one", cycle - last_taken[r]));
          end
          if (ready_low_edges[r] == 2)
            report_error($sformatf("rail_cpl_ready[%0d] bubble", r), "one cycle", "two or more cycles");
        end else
          ready_low_edges[r] = 0;
        if (!fenced_seen[r] && cfg_timeout > 0 && !in_core_reset && !(rail_cpl_valid[r] && rail_cpl_ready[r]) &&
            (outstanding[r] > 0 || (rail_cmd_valid[r] && !rail_cmd_ready[r])))
          timer[r]++;
        if (fenced_seen[r])
          timer[r] = 0;
      end

      // COMPLETION RECORDS
      if (record_waiting && !protocol_off && (!host_cpl_valid || host_cpl_data != record_waiting_data))
        report_error("host_cpl_valid and host_cpl_data held", "stable until taken",
                     $sformatf("valid %b data %h after %h", host_cpl_valid, host_cpl_data, record_waiting_data));
      if (host_cpl_valid && host_cpl_ready)
        take_record(host_cpl_data);
      record_waiting = host_cpl_valid && !host_cpl_ready;
      record_waiting_data = host_cpl_data;
    end
  end

endmodule
