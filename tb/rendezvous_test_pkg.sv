`timescale 1ns/1ps

package rendezvous_test_pkg;
  import rendezvous_tb_pkg::*;

  class rendezvous_test;
    virtual rendezvous_pins pins;
    bit run_complete = 0;

    localparam int ACK_TIMEOUT = 200;

    function new(virtual rendezvous_pins pins);
      this.pins = pins;
    endfunction

    // DESCRIPTOR SOURCE
    // Descriptors not yet presented are withdrawn, and the one on the pins stays until taken.
    task source_stop();
      source_on = 0;
      @(posedge pins.clk);
      while (descriptor_queue.size() > (pins.host_desc_valid ? 1 : 0)) begin
        bit [255:0] d = descriptor_queue.pop_back();
        free_context(int'(d[7:0]));
      end
    endtask

    // WAITING
    task cycles(int count);
      repeat (count) @(posedge pins.clk);
    endtask

    task reg_cycles(int count);
      repeat (count) @(posedge pins.reg_clk);
    endtask

    function bit rails_quiet();
      for (int r = 0; r < 4; r++)
        if (rail_queue[r].size() > 0 || rail_offering[r])
          return 0;
      return 1;
    endfunction

    task drain(int limit = 20000);
      int waited = 0;
      while (waited < limit && (descriptor_queue.size() > 0 || pins.host_desc_valid || active.size() > 0 || !rails_quiet())) begin
        @(posedge pins.clk);
        waited++;
      end
      if (waited >= limit) begin
        string left = "";
        foreach (active[c])
          left = {left, $sformatf(" %0d(bits %h of %0d)", c, active[c].done_bits, active[c].stripes)};
        report_error("drain", "every message completed and its record delivered",
                     $sformatf("%0d queued, contexts in flight:%s", descriptor_queue.size(), left));
      end
    endtask

    task wait_fenced(int rail, int limit);
      int waited = 0;
      while (!fenced_seen[rail] && waited < limit) begin
        @(posedge pins.clk);
        waited++;
      end
      if (!fenced_seen[rail])
        report_error($sformatf("status_rail_fenced[%0d]", rail), $sformatf("high within %0d cycles", limit), "low");
    endtask

    function bit all_issued();
      foreach (active[c])
        if (active[c].stripes > 0 && active[c].issued != 32'(((64'h1 << active[c].stripes) - 1)))
          return 0;
      return 1;
    endfunction

    task wait_window_full(int quiet_cycles, int limit = 5000);
      longint taken = descriptors_taken;
      int still = 0;
      int waited = 0;
      while (still < quiet_cycles && waited < limit) begin
        @(posedge pins.clk);
        waited++;
        if (descriptors_taken != taken) begin
          taken = descriptors_taken;
          still = 0;
        end else
          still++;
      end
    endtask

    // REGISTER PORT
    task raise(input bit write, input bit [15:0] addr, input bit [31:0] wdata);
      @(posedge pins.reg_clk);
      pins.reg_req <= 1;
      pins.reg_write <= write;
      pins.reg_addr <= addr;
      pins.reg_wdata <= write ? wdata : $urandom;
    endtask

    task await_ack(output bit [31:0] rdata, output bit error, output bit answered);
      int waited = 0;
      answered = 0;
      rdata = '0;
      error = 0;
      while (waited < ACK_TIMEOUT) begin
        @(posedge pins.reg_clk);
        if (pins.reg_ack && pins.reg_req) begin
          answered = 1;
          rdata = pins.reg_rdata;
          error = pins.reg_error;
          break;
        end
        waited++;
      end
    endtask

    task lower();
      int waited = 0;
      pins.reg_req <= 0;
      @(posedge pins.reg_clk);
      while (pins.reg_ack && waited < ACK_TIMEOUT) begin
        @(posedge pins.reg_clk);
        waited++;
      end
      if (pins.reg_ack)
        report_error("reg_ack after reg_req fell", "low", "still high");
    endtask

    // A requester that is itself reset lets go of its request at once.
    task abandon();
      pins.reg_req <= 0;
    endtask

    // expect_error: 0 must succeed, 1 must fail, 2 either. hold_cycles keeps reg_req high after reg_ack
    // rises, while the register monitor checks that the answer stays put.
    task access(bit write, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit error,
                input int expect_error = 0, input int hold_cycles = 0);
      bit answered;
      register_accesses++;
      raise(write, addr, wdata);
      await_ack(rdata, error, answered);
      if (!answered) begin
        report_error($sformatf("%s of 0x%04h", write ? "write" : "read", addr), "reg_ack", "no answer");
        error = 1;
      end
      reg_cycles(hold_cycles);
      lower();
      if (expect_error != 2 && error != expect_error[0])
        report_error($sformatf("%s of 0x%04h (data %h)", write ? "write" : "read", addr, wdata),
                     expect_error ? "reg_error" : "no reg_error", error ? "reg_error" : "no reg_error");
    endtask

    task read_register(bit [15:0] addr, output bit [31:0] value);
      bit error;
      access(0, addr, 0, value, error);
    endtask

    task check_register(bit [15:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF, int hold_cycles = 0);
      bit [31:0] value;
      bit error;
      access(0, addr, 0, value, error, 0, hold_cycles);
      if (!error && (value & mask) != (expected & mask))
        report_error($sformatf("read of 0x%04h", addr), $sformatf("%h (mask %h)", expected, mask), $sformatf("%h", value));
    endtask

    task write_register(bit [15:0] addr, bit [31:0] value, int expect_error = 0, output bit error);
      bit [31:0]     rdata;
      longint        start = cycle;
      rail_setting_t setting;
      if (addr == STRIPE_SIZE_ADDR && expect_error != 1)
        stripe_size_write_started(int'(value[4:0]));
      if (addr == RAIL_RELEASE_ADDR && expect_error != 1)
        release_allowed = value[3:0];
      access(1, addr, value, rdata, error, expect_error);
      if (addr == STRIPE_SIZE_ADDR && expect_error != 1)
        stripe_size_write_ended(!error, int'(value[4:0]));
      if (error)
        return;
      case (addr)
        RAIL_ENABLE_ADDR, RAIL_WEIGHT_ADDR: begin
          if (addr == RAIL_ENABLE_ADDR)
            cfg_enable = value[3:0];
          else
            cfg_weight = value[15:0];
          setting.enable = cfg_enable;
          setting.weight = cfg_weight;
          setting.low = planned_before(start);
          setting.high = total_planned;
          segment_settings.push_back(setting);
        end
        RAIL_TIMEOUT_ADDR: cfg_timeout = int'(value[23:0]);
        DESC_DROP_COUNT_ADDR: exp_drop = 0;
        default: begin
          if (addr >= RAIL_STALE_COUNT_ADDR && addr < RAIL_STALE_COUNT_ADDR + 16) begin
            exp_stale[(addr - RAIL_STALE_COUNT_ADDR) / 4] = 0;
            exp_either[(addr - RAIL_STALE_COUNT_ADDR) / 4] = 0;
          end
          if (addr >= RAIL_DUP_COUNT_ADDR && addr < RAIL_DUP_COUNT_ADDR + 16) begin
            exp_dup[(addr - RAIL_DUP_COUNT_ADDR) / 4] = 0;
            exp_either[(addr - RAIL_DUP_COUNT_ADDR) / 4] = 0;
          end
        end
      endcase
    endtask

    task set_register(bit [15:0] addr, bit [31:0] value);
      bit error;
      write_register(addr, value, 0, error);
    endtask

    // RAILS
    task release_rails(bit [3:0] mask, bit accepted);
      bit error;
      int waited = 0;
      bit [3:0] fenced_before = pins.status_rail_fenced & mask;
      write_register(RAIL_RELEASE_ADDR, {28'h0, mask}, accepted ? 0 : 1, error);
      if (!error) begin
        while ((pins.status_rail_fenced & mask) != 0 && waited < 16) begin
          @(posedge pins.clk);
          waited++;
        end
        cycles(2);
        if ((pins.status_rail_fenced & mask) != 0)
          report_error($sformatf("status_rail_fenced after RAIL_RELEASE %h", mask), "low", $sformatf("%h", pins.status_rail_fenced));
      end else begin
        cycles(4);
        if ((pins.status_rail_fenced & mask) != fenced_before)
          report_error($sformatf("status_rail_fenced after a refused RAIL_RELEASE %h", mask), "still high",
                       $sformatf("%h", pins.status_rail_fenced));
      end
      release_allowed = 4'h0;
    endtask

    // The rail engine loses whatever it held, as a real reset would.
    task reset_rail(int rail, int low_cycles = 10);
      bit was_held = rail_hold[rail];
      int waited = 0;
      rail_hold[rail] = 1;
      while (rail_offering[rail] && waited < 200) begin
        @(posedge pins.clk);
        waited++;
      end
      rail_up[rail] = 0;
      rail_queue[rail].delete();
      cycles(low_cycles);
      rail_up[rail] = 1;
      rail_hold[rail] = was_held;
      cycles(3);
    endtask

    task set_latency(int low, int high);
      for (int r = 0; r < 4; r++) begin
        rail_latency_min[r] = low;
        rail_latency_max[r] = high;
      end
    endtask

    task set_ready(int percent);
      for (int r = 0; r < 4; r++)
        rail_ready_pct[r] = percent;
    endtask

    // COUNTERS AND PROGRESS
    task check_counters();
      bit [31:0] value;
      bit [31:0] dup;
      read_register(DESC_DROP_COUNT_ADDR, value);
      if (value != 32'(exp_drop > 16'hFFFF ? 16'hFFFF : exp_drop))
        report_error("DESC_DROP_COUNT", $sformatf("%0d", exp_drop), $sformatf("%0d", value));
      for (int r = 0; r < 4; r++) begin
        read_register(RAIL_STALE_COUNT_ADDR + 16'(4 * r), value);
        read_register(RAIL_DUP_COUNT_ADDR + 16'(4 * r), dup);
        if (value < exp_stale[r] || value > exp_stale[r] + exp_either[r] ||
            dup < exp_dup[r] || dup > exp_dup[r] + exp_either[r] ||
            value + dup != exp_stale[r] + exp_dup[r] + exp_either[r])
          report_error($sformatf("RAIL_STALE_COUNT and RAIL_DUP_COUNT of rail %0d", r),
                       $sformatf("%0d and %0d (plus %0d either way)", exp_stale[r], exp_dup[r], exp_either[r]),
                       $sformatf("%0d and %0d", value, dup));
      end
    endtask

    task clear_counters();
      set_register(DESC_DROP_COUNT_ADDR, $urandom);
      for (int r = 0; r < 4; r++) begin
        set_register(RAIL_STALE_COUNT_ADDR + 16'(4 * r), $urandom);
        set_register(RAIL_DUP_COUNT_ADDR + 16'(4 * r), $urandom);
      end
      check_counters();
    endtask

    // bytes_only reads just PROGRESS_BYTES_LO, for sweeps where the words stay below 2^32.
    task check_progress(int context_id, int rail, bit bytes_only = 0, bit reselect = 1);
      int        key = rail * 256 + context_id;
      bit [31:0] low;
      bit [31:0] high;
      bit [31:0] sequence_number;
      longint    start;
      longint    finish;
      bit        matched = 0;
      longint    seen_bytes;
      progress_state_t states[$];
      if (reselect)
        set_register(PROGRESS_SELECT_ADDR, {22'h0, 2'(rail), 8'(context_id)});
      bubble_count[rail] = 0;
      bubble_allowed[rail] = 1;
      start = cycle;
      read_register(PROGRESS_BYTES_LO_ADDR, low);
      finish = cycle;
      high = 0;
      sequence_number = 0;
      if (!bytes_only)
        read_register(PROGRESS_BYTES_HI_ADDR, high);
      else
        cycles(40);
      bubble_allowed[rail] = 0;
      if (!bytes_only)
        read_register(PROGRESS_SEQUENCE_ADDR, sequence_number);
      if (bubble_count[rail] > 1)
        report_error($sformatf("rail_cpl_ready[%0d] bubbles for one progress read", rail), "at most one",
                     $sformatf("%0d", bubble_count[rail]));
      seen_bytes = {high[7:0], low};
      if (high[31:8] != 0 || sequence_number[31:20] != 0)
        report_error("unlisted bits of PROGRESS_BYTES_HI and PROGRESS_SEQUENCE", "zero",
                     $sformatf("%h %h", high, sequence_number));
      if (!progress_known.exists(key)) begin
        note($sformatf("progress word of context %0d rail %0d not written since reset, not compared", context_id, rail));
        return;
      end
      states = progress_history[key];
      foreach (states[i]) begin
        bit last_before;
        bit during;
        last_before = states[i].cycle <= start && (i == states.size() - 1 || states[i + 1].cycle > start);
        during = states[i].cycle > start && states[i].cycle <= finish;
        if ((last_before || during) && states[i].bytes == seen_bytes &&
            (bytes_only || states[i].sequence_number == int'(sequence_number[19:0])))
          matched = 1;
      end
      if (!matched)
        report_error($sformatf("progress word of context %0d rail %0d", context_id, rail),
                     $sformatf("bytes %0d sequence %0d", states[$].bytes, states[$].sequence_number),
                     $sformatf("bytes %0d sequence %0d", seen_bytes, sequence_number[19:0]));

      // A read that took a bubble read the word in the slot of the completion taken two cycles before
      // the bubble, so it holds every completion up to the one before that and none after.
      if (bubble_count[rail] == 1) begin
        int last = -1;
        foreach (states[i])
          if (states[i].cycle <= bubble_cycle[rail] - 3)
            last = i;
        if (last >= 0 && (states[last].bytes != seen_bytes ||
                          (!bytes_only && states[last].sequence_number != int'(sequence_number[19:0]))))
          report_error($sformatf("progress word of context %0d rail %0d read with a bubble", context_id, rail),
                       $sformatf("bytes %0d sequence %0d, the word before the completion the bubble holds",
                                 states[last].bytes, states[last].sequence_number),
                       $sformatf("bytes %0d sequence %0d", seen_bytes, sequence_number[19:0]));
      end
    endtask

    // START OF EVERY RUN
    task check_reset_values();
      check_register(ENGINE_ID_ADDR, ENGINE_ID_VALUE);
      check_register(RAIL_ENABLE_ADDR, 32'hF);
      check_register(STRIPE_SIZE_ADDR, RESET_STRIPE_SIZE);
      check_register(RAIL_TIMEOUT_ADDR, RESET_RAIL_TIMEOUT);
      check_register(RAIL_WEIGHT_ADDR, 32'(RESET_RAIL_WEIGHT));
      check_register(RAIL_RELEASE_ADDR, 32'hFF);
      check_register(ENGINE_STATUS_ADDR, 32'h0000000F);
      check_register(PROGRESS_SELECT_ADDR, 32'h0);
      check_counters();
    endtask

    task bring_up(bit with_reset_values = 0);
      pins.rst_n = 0;
      pins.reg_rst_n = 0;
      rail_up = 4'h0;
      host_ready_pct = 100;
      #61.3;
      pins.reg_rst_n = 1;
      #0.9;
      pins.rst_n = 1;
      cycles(12);
      rail_up = 4'hF;
      cycles(6);
      reg_cycles(4);
      if (with_reset_values)
        check_reset_values();
      check_register(RAIL_RELEASE_ADDR, 32'hFF);
      release_rails(4'hF, 1);
      start_segment(1, 4'hF, 1);
    endtask

    // END OF EVERY RUN
    task finish_run();
      note($sformatf("%0d descriptors, %0d records, %0d stripes merged, %0d reissues, %0d register accesses",
                     descriptors_taken, records_delivered, stripes_merged, reissue_count, register_accesses));
      $display("FIGURE cycles %0d", cycle);
      if (error_count == 0 && !run_complete)
        report_error("run", "to reach its end", "stopped early");
      if (error_count == 0)
        $display("BENCH PASS");
      else begin
        $display("BENCH FAIL: %0d errors in run %s", error_count, run_name);
        $error("%0d checks failed", error_count);
      end
      $finish;
    endtask

    // RUN: WORKLOAD
    // Sustained traffic for the throughput figures, then a burst of one-stripe messages.
    task run_workload();
      longint merged;
      longint stalls;
      longint rate_hundredths;
      localparam int MEASURE = 4000;
      bring_up();
      set_latency(10, 10);
      source_min_stripes = 2;
      source_max_stripes = 32;
      source_depth = 4;
      source_on = 1;
      cycles(400);

      merged = stripes_merged;
      stalls = completion_stalls;
      cycles(MEASURE);
      merged = stripes_merged - merged;
      stalls = completion_stalls - stalls;
      $display("FIGURE stripe_rate_pct %0d", merged * 100 / MEASURE);
      $display("FIGURE completion_stall_cycles %0d", stalls);
      source_stop();
      drain();
      check_rail_order();

      start_segment(1, 4'hF);
      source_min_stripes = 1;
      source_max_stripes = 1;
      source_on = 1;
      cycles(300);
      merged = stripes_merged;
      cycles(2000);
      rate_hundredths = (stripes_merged - merged) * 10000 / 2000;
      note($sformatf("one-stripe messages: %0d.%02d stripes per 100 cycles", rate_hundredths / 100, rate_hundredths % 100));
      if (rate_hundredths < 4900)
        report_error("one-stripe message rate", "at least one every two cycles (49.00 per 100 allowing for the ends)",
                     $sformatf("%0d.%02d per 100 cycles", rate_hundredths / 100, rate_hundredths % 100));
      source_stop();
      drain();
      check_rail_order();
      check_counters();
    endtask

    // RUN: PROGRESS
    task interleave_held(int rail);
      rail_completion_t first[$];
      rail_completion_t second[$];
      bit [7:0] lead = rail_queue[rail][0].context_id;
      foreach (rail_queue[rail][i])
        if (rail_queue[rail][i].context_id == lead)
          first.push_back(rail_queue[rail][i]);
        else
          second.push_back(rail_queue[rail][i]);
      rail_queue[rail].delete();
      while (first.size() > 0 || second.size() > 0) begin
        if (first.size() > 0)
          rail_queue[rail].push_back(first.pop_front());
        if (second.size() > 0)
          rail_queue[rail].push_back(second.pop_front());
      end
    endtask

    task hold_and_send(bit [3:0] rails, int context_id, longint length, int commands);
      int taken_before = 0;
      for (int r = 0; r < 4; r++)
        taken_before += rail_taken_commands[r];
      rail_hold = rail_hold | rails;
      send(context_id, length);
      for (int waited = 0; waited < 2000; waited++) begin
        int now = 0;
        for (int r = 0; r < 4; r++)
          now += rail_taken_commands[r];
        if (now >= taken_before + commands)
          break;
        @(posedge pins.clk);
      end
    endtask

    task run_progress();
      rail_completion_t copy;
      rail_completion_t own;
      bring_up();
      set_latency(3, 3);

      // Back-to-back completions of one context on one rail
      set_register(RAIL_ENABLE_ADDR, 32'h1);
      for (int use_count = 0; use_count < 2; use_count++) begin
        hold_and_send(4'h1, 5, 32768, 8);
        rail_hold = 4'h0;
        drain();
        check_progress(5, 0);
      end
      hold_and_send(4'h1, 6, 16384, 4);
      hold_and_send(4'h1, 7, 16384, 4);
      interleave_held(0);
      rail_hold = 4'h0;
      drain();
      check_progress(6, 0);
      check_progress(7, 0);

      // Contexts reused in rotation over every rail
      for (int use_count = 0; use_count < 9; use_count++) begin
        int rail = use_count % 4;
        set_register(RAIL_ENABLE_ADDR, 32'h1 << rail);
        for (int c = 40; c < 43; c++)
          send(c, length_for(1 + (c + use_count) % 3, 12));
        drain();
        for (int c = 40; c < 43; c++)
          check_progress(c, rail);
        check_progress(40, (rail + 3) % 4);
      end
      set_register(RAIL_ENABLE_ADDR, 32'hF);

      // Four completions of one message in one cycle
      hold_and_send(4'hF, 50, 4 * 4096, 4);
      rail_hold = 4'h0;
      drain();
      for (int r = 0; r < 4; r++)
        check_progress(50, r);

      // Two completions of one stripe in one cycle, the lower rail taking the bit
      hold_and_send(4'hF, 51, 4 * 4096 - 100, 4);
      own = rail_queue[3][0];
      copy = rail_queue[1][0];
      rail_queue[3][0] = copy;
      own.due = cycle + 4;
      rail_queue[3].push_back(own);
      rail_hold = 4'h0;
      drain();
      hold_and_send(4'hF, 52, 4 * 4096 - 7, 4);
      own = rail_queue[0][0];
      copy = rail_queue[2][0];
      copy.bytes = 27'd77;
      rail_queue[0][0] = copy;
      own.due = cycle + 4;
      rail_queue[0].push_back(own);
      rail_hold = 4'h0;
      drain();
      check_progress(52, 0);
      check_progress(51, 3);
      check_counters();

      // Duplicates on later cycles and stale completions
      start_segment(0, 4'hF);
      hold_and_send(4'hF, 53, 4 * 4096, 4);
      copy = rail_queue[0][0];
      rail_queue[0].push_back(copy);
      copy.generation = copy.generation + 2'd1;
      rail_queue[2].push_front(copy);
      copy.context_id = 8'd200;
      rail_queue[2].push_front(copy);
      rail_hold = 4'hE;
      cycles(10);
      rail_hold = 4'h0;
      drain();
      copy.context_id = 8'd53;
      copy.generation = copy.generation - 2'd1;
      copy.due = cycle;
      rail_queue[3].push_back(copy);
      drain();
      check_counters();

      // Every counter non-zero before the clearing writes: a duplicate and a stale completion on
      // each rail, and a dropped descriptor
      hold_and_send(4'hF, 54, 8 * 4096, 8);
      send(54, 100);
      for (int waited = 0; waited < 200 && descriptor_queue.size() > 0; waited++)
        cycles(1);
      for (int r = 0; r < 4; r++) begin
        copy = rail_queue[r][0];
        rail_queue[r].insert(1, copy);
        copy.context_id = 8'd201;
        rail_queue[r].push_front(copy);
      end
      rail_hold = 4'h0;
      drain();
      check_counters();
      clear_counters();

      // Progress reads against a continuous completion stream on each rail. The reads start at
      // shifting phases, and each must take exactly one bubble of rail_cpl_ready.
      set_register(STRIPE_SIZE_ADDR, 6);
      start_segment(1, 4'hF);
      for (int rail = 0; rail < 4; rail++) begin
        int base = 60 + 16 * rail;
        int taken = rail_taken_commands[rail];
        int reads = 0;
        set_register(RAIL_ENABLE_ADDR, 32'h1 << rail);
        rail_hold = 4'h1 << rail;
        for (int c = base; c < base + 16; c++)
          send(c, 32 * 64 - 1 - (c - base));
        for (int waited = 0; waited < 2000 && rail_taken_commands[rail] < taken + 16 * 32; waited++)
          cycles(1);
        set_register(PROGRESS_SELECT_ADDR, {22'h0, 2'(rail), 8'(base)});
        rail_hold = 4'h0;
        cycles(12);
        while (rail_queue[rail].size() > 64) begin
          check_progress(base, rail, 1, 0);
          reads++;
          if (bubble_count[rail] != 1)
            report_error($sformatf("rail_cpl_ready[%0d] bubble for progress read %0d against a continuous stream", rail,
                                   reads), "one", $sformatf("%0d", bubble_count[rail]));
          reg_cycles(reads % 4);
        end
        note($sformatf("%0d progress reads against the stream of rail %0d", reads, rail));
        if (reads < 3)
          report_error($sformatf("progress reads against the stream of rail %0d", rail), "at least three",
                       $sformatf("%0d", reads));
        drain();
        check_progress(base, rail);
        check_progress(base + 15, rail);
      end
      check_rail_order();

      // Progress reads against short streams whose end moves by one cycle from read to read, so that
      // some reads become due just as their stream ends
      for (int rail = 0; rail < 4; rail++) begin
        set_register(RAIL_ENABLE_ADDR, 32'h1 << rail);
        set_register(PROGRESS_SELECT_ADDR, {22'h0, 2'(rail), 8'd124});
        for (int trial = 0; trial < 24; trial++) begin
          int stripes = 22 + 3 * (trial / 8);
          hold_and_send(4'h1 << rail, 124, length_for(stripes, 6), stripes);
          @(posedge pins.reg_clk);
          cycles(trial % 8);
          rail_hold = 4'h0;
          check_progress(124, rail, 1, 0);
          drain();
        end
      end
      check_counters();
    endtask

    // RUN: WINDOW
    // Held completions are shuffled, copied to the end of every rail's queue and followed by the
    // completion of one stripe per message, chosen by round, which keeps each entry open for its copies.
    // Only the copies on the failing rail fail. The held-back completions are due once every rail has
    // sent its copies, so no failing copy meets a finished message.
    function automatic void shuffle_completions(ref rail_completion_t items[$]);
      for (int i = items.size() - 1; i > 0; i--) begin
        int j = $urandom_range(i, 0);
        rail_completion_t item = items[i];
        items[i] = items[j];
        items[j] = item;
      end
    endfunction

    task copy_to_every_rail(int round, int failing_rail, bit [1:0] failing_status);
      rail_completion_t copies[4][$];
      rail_completion_t late[4][$];
      int               longest = 0;
      for (int r = 0; r < 4; r++) begin
        rail_completion_t kept[$];
        foreach (rail_queue[r][i]) begin
          rail_completion_t item = rail_queue[r][i];
          if (int'(item.stripe) == (int'(item.context_id) + 7 * round) % 32)
            late[r].push_back(item);
          else begin
            kept.push_back(item);
            item.repeat_of = 1;
            for (int q = 0; q < 4; q++) begin
              item.status = (q == failing_rail) ? failing_status : 2'd0;
              copies[q].push_back(item);
            end
          end
        end
        rail_queue[r] = kept;
      end
      for (int r = 0; r < 4; r++)
        if (2 * rail_queue[r].size() + copies[r].size() > longest)
          longest = 2 * rail_queue[r].size() + copies[r].size();
      for (int r = 0; r < 4; r++) begin
        shuffle_completions(rail_queue[r]);
        shuffle_completions(copies[r]);
        foreach (late[r][i])
          late[r][i].due = cycle + longest + 32;
        rail_queue[r] = {rail_queue[r], copies[r], late[r]};
      end
    endtask

    task run_window();
      int        depth;
      int        done_count;
      int        busy_count;
      bit [31:0] status;
      int        sent;
      bring_up();
      set_register(RAIL_TIMEOUT_ADDR, 0);
      set_latency(4, 4);

      // Window depth by filling
      rail_hold = 4'hF;
      source_min_stripes = 1;
      source_max_stripes = 1;
      source_depth = 2;
      source_on = 1;
      wait_window_full(200);
      source_stop();
      depth = active.size();
      note($sformatf("window depth %0d by filling", depth));
      if (depth < 48 || depth > 96)
        report_error("window depth", "48 to 96", $sformatf("%0d", depth));
      check_register(ENGINE_STATUS_ADDR, {10'h0, 6'd0, 1'b0, 7'(depth), 3'h0, 1'b0, 4'hF});

      // Records queued behind a stalled host
      host_ready_pct = 0;
      rail_hold = 4'hE;
      cycles(100);
      done_count = 0;
      busy_count = 0;
      foreach (active[c])
        if (active[c].complete())
          done_count++;
        else
          busy_count++;
      read_register(ENGINE_STATUS_ADDR, status);
      if (status[14:8] != 7'(busy_count) || status[21:16] != 6'(done_count))
        report_error("ENGINE_STATUS with records held by the host",
                     $sformatf("%0d entries in use and %0d records queued", busy_count, done_count),
                     $sformatf("%0d and %0d", status[14:8], status[21:16]));
      rail_hold = 4'h0;
      cycles(300);

      // More records than the FIFO holds: the count saturates and done entries stay in the window
      source_on = 1;
      wait_window_full(200);
      source_stop();
      cycles(50);
      done_count = 0;
      foreach (active[c])
        if (active[c].complete())
          done_count++;
      note($sformatf("%0d messages done behind a stalled host", done_count));
      if (done_count <= 64)
        report_error("messages done behind a stalled host", "more than the 64 records of the FIFO", $sformatf("%0d", done_count));
      check_register(ENGINE_STATUS_ADDR, {10'h0, 6'd63, 1'b0, 7'(depth), 3'h0, 1'b0, 4'hF});
      host_ready_pct = 30;
      drain();
      host_ready_pct = 100;
      check_register(ENGINE_STATUS_ADDR, 32'h0000000F);

      // Record backlog while new descriptors reuse the contexts just freed
      set_latency(2, 2);
      source_min_stripes = 1;
      source_max_stripes = 3;
      source_depth = 3;
      source_reuse_latest = 1;
      source_on = 1;
      for (int i = 0; i < 6; i++) begin
        rail_hold = 4'hF;
        cycles(70);
        rail_hold = 4'h0;
        cycles(50);
      end
      source_stop();
      source_reuse_latest = 0;
      drain();

      // More zero-length descriptors than the window holds, among normal ones
      sent = 0;
      while (sent < 2 * depth + 8) begin
        if (descriptor_queue.size() < 4) begin
          void'(send_new(sent % 4 == 3 ? length_for(1 + sent % 3, 12) : 0));
          sent++;
        end
        @(posedge pins.clk);
      end
      for (int i = 0; i < depth + 4; i++)
        void'(send_new(0));
      drain();

      // Every entry, stripe bit and rail, with each completion sent twice in shuffled order and every
      // completion of one rail failing. The same contexts come back two rounds later into entries just
      // left by other contexts, and those of rounds 0 and 2 sit in the second progress bank. A copy of
      // each completion then follows on every rail while one stripe of its message is held back, so
      // every rail brings a duplicate of every stripe bit of every entry.
      set_register(STRIPE_SIZE_ADDR, 6);
      for (int round = 0; round < 4; round++) begin
        int base = (round % 2) ? 0 : 128;
        int commands = 0;
        for (int r = 0; r < 4; r++)
          commands += rail_taken_commands[r];
        rail_hold = 4'hF;
        rail_status[round] = 2'(1 + round % 3);
        for (int i = 0; i < depth; i++)
          send(base + i, length_for(32, 6));
        for (int waited = 0; waited < 4000 && rail_taken_commands[0] + rail_taken_commands[1] + rail_taken_commands[2] +
                                             rail_taken_commands[3] < commands + 32 * depth; waited++)
          cycles(1);
        rail_status[round] = 2'd0;
        copy_to_every_rail(round, round, 2'(1 + round % 3));
        rail_repeat = 4'hF;
        rail_hold = 4'h0;
        drain();
        rail_repeat = 4'h0;
        send(255, 1);
        drain();
        if (round == 2)
          for (int i = 0; i < depth; i++)
            check_progress(base + i, i % 4, 1);
      end
      set_register(STRIPE_SIZE_ADDR, 12);

      // Commands wait at the pins of every rail while the FIFOs behind them fill, and each must still
      // leave once, in plan order
      start_segment(1, 4'hF);
      set_ready(0);
      for (int i = 0; i < 6; i++)
        void'(send_new(length_for(8, 12)));
      cycles(150);
      set_ready(100);
      drain();
      check_rail_order();

      // Record latency with nothing ahead
      set_latency(5, 5);
      check_record_latency = 1;
      foreach (active[c])
        note("unexpected message in flight");
      for (int stripes = 1; stripes <= 32; stripes = stripes * 2) begin
        void'(send_new(length_for(stripes, 12)));
        drain();
      end
      check_record_latency = 0;
      note($sformatf("longest record latency %0d cycles", max_record_latency));
      $display("FIGURE record_latency_cycles %0d", max_record_latency);
      check_counters();
    endtask

    // RUN: DESCRIPTORS
    task run_descriptors();
      int sizes[4] = '{6, 12, 20, 26};
      bit [31:0] value;
      bring_up();
      set_latency(3, 9);

      // Stripe exponent and count over lengths and stripe sizes
      foreach (sizes[i]) begin
        longint unit = longint'(1) << sizes[i];
        longint lengths[$] = '{0, 1, 2, 63, 64, 65, unit - 1, unit, unit + 1, 31 * unit, 32 * unit - 1, 32 * unit,
                               32 * unit + 1, 64 * unit + 3, MAX_LENGTH - 1, MAX_LENGTH};
        set_register(STRIPE_SIZE_ADDR, sizes[i]);
        start_segment(1, 4'hF);
        foreach (lengths[j])
          if (lengths[j] <= MAX_LENGTH)
            void'(send_new(lengths[j]));
        repeat (4)
          void'(send_new(longint'($urandom_range(32'h7FFF_FFFF, 1))));
        drain();
        check_rail_order();
      end

      // Maximum length on one rail
      set_register(STRIPE_SIZE_ADDR, 6);
      set_register(RAIL_ENABLE_ADDR, 32'h4);
      send(70, MAX_LENGTH);
      drain();
      check_progress(70, 2);
      set_register(RAIL_ENABLE_ADDR, 32'hF);
      set_register(STRIPE_SIZE_ADDR, 12);

      // Field check failures among normal descriptors
      send(80, 4096, 8'h00);
      void'(send_new(10000));
      send(81, 4096, 8'h02);
      send(82, 0, 8'hFF);
      send(83, MAX_LENGTH + 1);
      void'(send_new(3));
      send(84, 64'hFFFF_FFFF);
      send(85, 4096, 8'h01, 144'h1);
      send(86, 1, 8'h01, 144'h1 << 143);
      send(87, 8192, 8'h01, 144'h5A << 60);
      void'(send_new(8193));
      drain();
      send(80, 4096);
      send(85, 40000);
      drain();

      // A descriptor for a busy context is dropped
      set_register(RAIL_ENABLE_ADDR, 32'h8);
      hold_and_send(4'h8, 90, 3 * 4096, 3);
      send(90, 5000);
      send(90, 6000);
      cycles(60);
      check_register(ENGINE_STATUS_ADDR, {17'h0, 7'd1, 3'h0, 1'b0, 4'hF}, 32'h0000_7F1F);
      check_register(DESC_DROP_COUNT_ADDR, 2);
      rail_hold = 4'h0;
      drain();
      set_register(RAIL_ENABLE_ADDR, 32'hF);
      set_register(DESC_DROP_COUNT_ADDR, 32'h1);
      check_register(DESC_DROP_COUNT_ADDR, 0);

      // Failing completion status gives record status 1
      for (int status = 1; status < 4; status++) begin
        status_for_stripe[(100 + status) * 32 + 2] = 2'(status);
        send(100 + status, 4 * 4096);
      end
      send(104, 4 * 4096);
      drain();
      for (int c = 105; c < 108; c++) begin
        rail_completion_t extra;
        hold_and_send(4'hF, c, 4 * 4096, 4);
        extra = rail_queue[1][0];
        if (c == 105)
          extra.stripe = 5'd6;
        else if (c == 106) begin
          extra.stripe = 5'd31;
          extra.status = 2'd2;
        end else
          extra.status = 2'd1;
        rail_queue[2].push_front(extra);
        rail_hold = 4'hD;
        cycles(4);
        rail_hold = 4'h9;
        cycles(4);
        rail_hold = 4'h0;
        drain();
      end
      check_counters();
      read_register(ENGINE_STATUS_ADDR, value);
      if (value[21:8] != 0)
        report_error("ENGINE_STATUS when idle", "no entry in use and no record queued", $sformatf("%h", value));
    endtask

    // RUN: REGISTERS
    task expect_refused(bit write, bit [15:0] addr, bit [31:0] wdata = 32'h0);
      bit [31:0] rdata;
      bit error;
      access(write, addr, wdata, rdata, error, 1, 2);
    endtask

    task check_write(bit [15:0] addr, bit [31:0] value, bit [31:0] readback);
      set_register(addr, value);
      check_register(addr, readback, 32'hFFFF_FFFF, 2);
    endtask

    task run_registers();
      bit [15:0] unmapped[$] = '{16'h001C, 16'h0044, 16'h0048, 16'h0080, 16'h00FC, 16'h0110, 16'h0114, 16'h0200,
                                 16'h1000, 16'h8000, 16'hFFFC};
      bit [15:0] unaligned[$] = '{16'h0001, 16'h0002, 16'h0003, 16'h0006, 16'h000B, 16'h0011, 16'h0101, 16'h0107};
      bit [15:0] read_only[$] = '{ENGINE_ID_ADDR, ENGINE_STATUS_ADDR, PROGRESS_BYTES_LO_ADDR, PROGRESS_BYTES_HI_ADDR,
                                 PROGRESS_SEQUENCE_ADDR};
      bit [31:0] value;
      bit error;
      bring_up(1);

      // Writes and read-back
      check_write(RAIL_ENABLE_ADDR, 32'h5, 32'h5);
      check_write(RAIL_ENABLE_ADDR, 32'hFFFF_FFFA, 32'hA);
      check_write(RAIL_ENABLE_ADDR, 32'hF, 32'hF);
      check_write(STRIPE_SIZE_ADDR, 6, 6);
      check_write(STRIPE_SIZE_ADDR, 26, 26);
      check_write(STRIPE_SIZE_ADDR, 17, 17);
      check_write(STRIPE_SIZE_ADDR, 12, 12);
      check_write(RAIL_TIMEOUT_ADDR, 32'hFFFFFF, 32'hFFFFFF);
      check_write(RAIL_TIMEOUT_ADDR, 32'hA512_3456, 32'h12_3456);
      check_write(RAIL_TIMEOUT_ADDR, 0, 0);
      check_write(RAIL_TIMEOUT_ADDR, RESET_RAIL_TIMEOUT, RESET_RAIL_TIMEOUT);
      check_write(RAIL_WEIGHT_ADDR, 32'hFEDC, 32'hFEDC);
      check_write(RAIL_WEIGHT_ADDR, 32'h1234_5678, 32'h5678);
      check_write(RAIL_WEIGHT_ADDR, 32'h1111, 32'h1111);
      check_write(PROGRESS_SELECT_ADDR, 32'h3FF, 32'h3FF);
      check_write(PROGRESS_SELECT_ADDR, 32'hFFFF_FD55, 32'h155);
      check_write(PROGRESS_SELECT_ADDR, 0, 0);
      set_register(RAIL_RELEASE_ADDR, 0);
      check_register(RAIL_RELEASE_ADDR, 0, 32'hFFFF_FF0F);
      clear_counters();

      // Refused accesses change nothing
      foreach (unmapped[i]) begin
        expect_refused(0, unmapped[i]);
        expect_refused(1, unmapped[i], 32'hFFFF_FFFF);
      end
      foreach (unaligned[i]) begin
        expect_refused(0, unaligned[i]);
        expect_refused(1, unaligned[i], 32'h3);
      end
      foreach (read_only[i])
        expect_refused(1, read_only[i], 32'h1);
      expect_refused(1, STRIPE_SIZE_ADDR, 5);
      expect_refused(1, STRIPE_SIZE_ADDR, 27);
      expect_refused(1, STRIPE_SIZE_ADDR, 0);
      expect_refused(1, STRIPE_SIZE_ADDR, 31);
      expect_refused(1, RAIL_WEIGHT_ADDR, 32'h1110);
      expect_refused(1, RAIL_WEIGHT_ADDR, 32'h0111);
      expect_refused(1, RAIL_WEIGHT_ADDR, 32'h1011);
      expect_refused(1, RAIL_WEIGHT_ADDR, 32'h1101);
      expect_refused(1, RAIL_WEIGHT_ADDR, 32'h0);
      check_register(ENGINE_ID_ADDR, ENGINE_ID_VALUE);
      check_register(RAIL_ENABLE_ADDR, 32'hF);
      check_register(STRIPE_SIZE_ADDR, 12);
      check_register(RAIL_WEIGHT_ADDR, 32'h1111);
      check_register(RAIL_TIMEOUT_ADDR, RESET_RAIL_TIMEOUT);
      check_register(PROGRESS_SELECT_ADDR, 0);
      check_register(ENGINE_STATUS_ADDR, 32'hF);
      check_register(RAIL_RELEASE_ADDR, 0, 32'hF);

      // Weights and enables changed under traffic
      set_latency(4, 12);
      set_ready(90);
      host_valid_pct = 70;
      start_segment(1, 4'hF);
      source_min_stripes = 1;
      source_max_stripes = 8;
      source_zero_pct = 10;
      source_on = 1;
      cycles(300);
      set_register(RAIL_WEIGHT_ADDR, 32'h1234);
      cycles(300);
      set_register(RAIL_ENABLE_ADDR, 32'h5);
      check_register(ENGINE_STATUS_ADDR, 32'hF, 32'h0000_000F);
      cycles(300);
      set_register(RAIL_WEIGHT_ADDR, 32'h3F21);
      cycles(300);
      set_register(RAIL_ENABLE_ADDR, 32'hE);
      cycles(300);
      set_register(RAIL_ENABLE_ADDR, 32'hF);
      cycles(300);
      source_stop();
      drain();
      check_rail_order();

      // Stripe size changed under traffic
      source_on = 1;
      cycles(200);
      set_register(STRIPE_SIZE_ADDR, 8);
      cycles(300);
      set_register(STRIPE_SIZE_ADDR, 14);
      cycles(300);
      source_stop();
      drain();
      check_counters();
    endtask

    // RUN: CORE RESET
    task core_reset_pulse(int length_cycles, real offset_ns = 0.37);
      #(offset_ns);
      pins.rst_n = 0;
      cycles(length_cycles);
      #(offset_ns);
      pins.rst_n = 1;
    endtask

    task recover_rails();
      for (int r = 0; r < 4; r++)
        reset_rail(r);
      reg_cycles(4);
      check_register(RAIL_RELEASE_ADDR, 32'hFF);
      release_rails(4'hF, 1);
    endtask

    task run_core_reset();
      bit [31:0] rdata;
      bit        error;
      bit        answered;
      bit [31:0] high;
      bit [31:0] sequence_number;
      int        last_sequence;
      int        older;
      int        taken;
      bring_up();
      set_latency(5, 40);
      set_ready(80);
      host_ready_pct = 70;
      source_min_stripes = 1;
      source_max_stripes = 8;
      source_on = 1;
      start_segment(0, 4'hF);
      cycles(800);

      // Reset in mid-traffic with the rails keeping their completions
      rail_hold = 4'hF;
      cycles(30);
      core_reset_pulse(40, 0.53);
      cycles(12);
      rail_hold = 4'h0;
      for (int waited = 0; waited < 3000 && !rails_quiet(); waited++)
        @(posedge pins.clk);
      reg_cycles(4);
      check_counters();
      check_register(RAIL_RELEASE_ADDR, 32'h0F);
      release_rails(4'h1, 0);
      recover_rails();
      cycles(600);
      source_stop();
      drain();
      check_counters();
      set_ready(100);
      host_ready_pct = 100;

      // Reset while a read is pending, then a read in the first cycle after it
      set_register(STRIPE_SIZE_ADDR, 20);
      raise(0, STRIPE_SIZE_ADDR, 0);
      cycles(1);
      fork
        core_reset_pulse(40);
      join_none
      await_ack(rdata, error, answered);
      if (!answered || !error || rdata != 0)
        report_error("read pending at a core reset", "reg_error with reg_rdata zero",
                     $sformatf("answered %b reg_error %b reg_rdata %h", answered, error, rdata));
      lower();
      wait (pins.rst_n);
      raise(0, STRIPE_SIZE_ADDR, 0);
      await_ack(rdata, error, answered);
      lower();
      if (!answered || (error && rdata != 0) || (!error && rdata != RESET_STRIPE_SIZE))
        report_error("read in the first cycle after a core reset", "reg_error, or the reset STRIPE_SIZE",
                     $sformatf("answered %b reg_error %b reg_rdata %h", answered, error, rdata));
      reg_cycles(4);
      check_register(STRIPE_SIZE_ADDR, RESET_STRIPE_SIZE);

      // Reset while a write is pending, then a write in the first cycle after it
      raise(1, STRIPE_SIZE_ADDR, 20);
      cycles(1);
      fork
        core_reset_pulse(40, 0.11);
      join_none
      await_ack(rdata, error, answered);
      if (!answered || !error)
        report_error("write pending at a core reset", "reg_error", $sformatf("answered %b reg_error %b", answered, error));
      lower();
      wait (pins.rst_n);
      raise(1, RAIL_WEIGHT_ADDR, 32'h2222);
      await_ack(rdata, error, answered);
      lower();
      if (!answered)
        report_error("write in the first cycle after a core reset", "an answer", "none");
      reg_cycles(4);
      check_register(RAIL_WEIGHT_ADDR, error ? 32'h1111 : 32'h2222);
      check_register(STRIPE_SIZE_ADDR, RESET_STRIPE_SIZE);
      set_register(RAIL_WEIGHT_ADDR, 32'h1111);

      // A request that starts while the reset lasts
      fork
        core_reset_pulse(120, 0.71);
      join_none
      cycles(20);
      access(0, ENGINE_ID_ADDR, 0, rdata, error, 1);
      if (rdata != 0)
        report_error("read during a core reset", "reg_rdata zero", $sformatf("%h", rdata));
      wait (pins.rst_n);

      // Descriptors offered across the reset wait for a released rail
      void'(send_new(4096));
      void'(send_new(3 * 4096));
      reg_cycles(4);
      cycles(200);
      check_register(ENGINE_STATUS_ADDR, {17'h0, 7'd2, 8'h0F}, 32'h0000_7F0F);
      recover_rails();
      drain();
      check_counters();

      // Progress words on every rail after the reset
      for (int c = 9; c < 12; c++)
        send(c, 4 * 4096 - c);
      drain();
      for (int c = 9; c < 12; c++)
        for (int r = 0; r < 4; r++)
          check_progress(c, r);

      // PROGRESS_BYTES_HI and PROGRESS_SEQUENCE after a core reset read zero or the word read last,
      // which is on rail 3, and never an older word of rail 0, the rail that the reset selects.
      // One of the three words of rail 0 has a sequence that differs from both.
      last_sequence = progress_history[3 * 256 + 9][$].sequence_number;
      older = 9;
      for (int c = 10; c < 12; c++)
        if (progress_history[0 * 256 + older][$].sequence_number inside {0, last_sequence})
          older = c;
      check_progress(older, 0);
      check_progress(9, 3);
      core_reset_pulse(40);
      reg_cycles(4);
      read_register(PROGRESS_BYTES_HI_ADDR, high);
      read_register(PROGRESS_SEQUENCE_ADDR, sequence_number);
      if (!(high == 0 && sequence_number == 0) && !(high == 0 && sequence_number == 32'(last_sequence)))
        report_error("PROGRESS_BYTES_HI and PROGRESS_SEQUENCE after a core reset",
                     $sformatf("0 and 0, or 0 and %0d from the word read last", last_sequence),
                     $sformatf("%0d and %0d", high, sequence_number));
      recover_rails();

      // With test_mode high the resets act at the next edge, and the engine otherwise works as usual
      pins.test_mode = 1;
      reg_cycles(2);
      check_register(ENGINE_ID_ADDR, ENGINE_ID_VALUE);
      send(12, 3 * 4096);
      drain();
      #0.37;
      pins.rst_n = 0;
      cycles(2);
      if (pins.host_desc_ready || pins.status_rail_fenced != 4'hF)
        report_error("outputs at the second edge after rst_n falls with test_mode high",
                     "host_desc_ready low, status_rail_fenced 0xF",
                     $sformatf("%b %h", pins.host_desc_ready, pins.status_rail_fenced));
      cycles(38);
      #0.37;
      pins.rst_n = 1;
      cycles(2);
      if (!pins.host_desc_ready)
        report_error("host_desc_ready at the second edge after rst_n rises with test_mode high", "high", "low");
      reg_cycles(4);
      recover_rails();
      send(13, 5 * 4096);
      drain();
      check_counters();
      pins.test_mode = 0;
      reg_cycles(2);
      check_register(ENGINE_ID_ADDR, ENGINE_ID_VALUE);

      // Reset while a progress read waits behind a completion stream. The read may end either way, and
      // the requests after the reset must be answered.
      set_register(RAIL_ENABLE_ADDR, 32'h1);
      set_register(PROGRESS_SELECT_ADDR, 32'd20);
      taken = rail_taken_commands[0];
      rail_hold = 4'h1;
      for (int c = 20; c < 24; c++)
        send(c, 32 * 4096);
      for (int waited = 0; waited < 2000 && rail_taken_commands[0] < taken + 4 * 32; waited++)
        cycles(1);
      rail_hold = 4'h0;
      cycles(12);
      bubble_allowed[0] = 1;
      raise(0, PROGRESS_BYTES_LO_ADDR, 0);
      @(posedge pins.reg_clk);
      cycles(4);
      fork
        core_reset_pulse(40);
      join_none
      await_ack(rdata, error, answered);
      lower();
      if (!answered || (error && rdata != 0))
        report_error("progress read pending at a core reset", "an answer, with reg_rdata zero if reg_error",
                     $sformatf("answered %b reg_error %b reg_rdata %h", answered, error, rdata));
      wait (pins.rst_n);
      bubble_allowed[0] = 0;
      reg_cycles(4);
      check_register(ENGINE_ID_ADDR, ENGINE_ID_VALUE);
      recover_rails();
      void'(send_new(3 * 4096));
      drain();
    endtask

    // RUN: PORT RESET
    task port_reset_pulse(int length_cycles, real offset_ns);
      #(offset_ns);
      pins.reg_rst_n = 0;
      reg_cycles(length_cycles);
      #(offset_ns);
      pins.reg_rst_n = 1;
    endtask

    task run_port_reset();
      bit [31:0]     rdata;
      bit            error;
      bit            answered;
      longint        start;
      rail_setting_t setting;
      bring_up();
      set_register(STRIPE_SIZE_ADDR, 9);
      set_register(RAIL_TIMEOUT_ADDR, 32'h3000);
      set_latency(6, 20);
      set_ready(90);
      host_ready_pct = 90;
      start_segment(1, 4'hF);
      source_min_stripes = 1;
      source_max_stripes = 8;
      source_on = 1;
      cycles(200);

      // Reset while a read is pending, with a request raised in the reset answered after it
      raise(0, ENGINE_ID_ADDR, 0);
      reg_cycles(1);
      fork
        port_reset_pulse(5, 1.3);
      join_none
      #2.0;
      abandon();
      reg_cycles(2);
      raise(0, RAIL_TIMEOUT_ADDR, 0);
      await_ack(rdata, error, answered);
      lower();
      if (!answered || error || rdata != 32'h3000)
        report_error("read raised during a register port reset", "an answer of 0x3000 without reg_error",
                     $sformatf("answered %b reg_error %b reg_rdata %h", answered, error, rdata));

      // Reset while a write is pending, then a read in the first cycle after it
      start = cycle;
      raise(1, RAIL_WEIGHT_ADDR, 32'h2314);
      reg_cycles(1);
      fork
        port_reset_pulse(4, 2.1);
      join_none
      #2.5;
      abandon();
      wait (pins.reg_rst_n);
      raise(0, RAIL_WEIGHT_ADDR, 0);
      await_ack(rdata, error, answered);
      lower();
      if (!answered || error || (rdata != 32'h1111 && rdata != 32'h2314))
        report_error("read in the first cycle after a register port reset", "0x1111 or 0x2314 without reg_error",
                     $sformatf("answered %b reg_error %b reg_rdata %h", answered, error, rdata));
      if (rdata == 32'h2314) begin
        cfg_weight = 16'h2314;
        setting.enable = cfg_enable;
        setting.weight = cfg_weight;
        setting.low = planned_before(start);
        setting.high = total_planned;
        segment_settings.push_back(setting);
      end

      // Reset during a progress read, then a write in the first cycle after it
      set_register(PROGRESS_SELECT_ADDR, 32'h1_05);
      bubble_allowed[1] = 1;
      raise(0, PROGRESS_BYTES_LO_ADDR, 0);
      reg_cycles(1);
      fork
        port_reset_pulse(3, 0.4);
      join_none
      #1.0;
      abandon();
      wait (pins.reg_rst_n);
      raise(1, RAIL_ENABLE_ADDR, 32'hF);
      await_ack(rdata, error, answered);
      lower();
      if (!answered || error)
        report_error("write in the first cycle after a register port reset", "an answer without reg_error",
                     $sformatf("answered %b reg_error %b", answered, error));
      cycles(40);
      bubble_allowed[1] = 0;

      // The core kept its settings and its traffic
      check_register(STRIPE_SIZE_ADDR, 9);
      check_register(RAIL_TIMEOUT_ADDR, 32'h3000);
      check_register(ENGINE_ID_ADDR, ENGINE_ID_VALUE);
      cycles(300);
      source_stop();
      drain();
      check_rail_order();
      check_counters();
    endtask

    // RAIL TIMERS
    // Edges from the edge that samples the start of a stall to the first edge that samples
    // status_rail_fenced high, less RAIL_TIMEOUT. The monitor counts one edge per rising edge of clk.
    localparam int TAKE_TO_FENCE_EDGES = 3;    // a command transfer that gets no completion
    localparam int WAIT_TO_FENCE_EDGES = 2;    // a command waiting at the pins

    // A rail whose only command has completed has nothing to time, even with a timeout of one cycle.
    task idle_timer(int rail);
      bit [3:0] fenced;
      int       waited;
      set_register(RAIL_TIMEOUT_ADDR, 0);
      set_register(RAIL_ENABLE_ADDR, 32'h1 << rail);
      void'(send_new(4096));
      drain();
      cycles(100);
      set_register(RAIL_TIMEOUT_ADDR, 1);
      for (waited = 0; waited < 200 && pins.status_rail_fenced == 4'h0; waited++)
        cycles(1);
      fenced = pins.status_rail_fenced;
      if (fenced != 4'h0) begin
        report_error($sformatf("status_rail_fenced with RAIL_TIMEOUT 1 after the one command of rail %0d completed", rail),
                     "0 for 200 cycles", $sformatf("%h after %0d cycles", fenced, waited));
        set_register(RAIL_TIMEOUT_ADDR, 0);
        for (int r = 0; r < 4; r++)
          if (fenced[r])
            reset_rail(r);
        release_rails(fenced, 1);
      end
    endtask

    // The rail either has completed nothing since its release or has completed one command, and the
    // new command is either taken and held or left waiting at the pins.
    task timeout_fence_edges(int rail, int timeout, bit completed, bit waiting);
      longint start;
      longint from;
      int     edges;
      int     expected = timeout + (waiting ? WAIT_TO_FENCE_EDGES : TAKE_TO_FENCE_EDGES);
      string  what = $sformatf("timeout fence of rail %0d with RAIL_TIMEOUT %0d", rail, timeout);
      what = {what, waiting ? ", command waiting at the pins" : ", command taken"};
      what = {what, completed ? ", one completion before" : ", no completion since the release"};
      set_register(RAIL_TIMEOUT_ADDR, 0);
      set_register(RAIL_ENABLE_ADDR, 32'h1 << rail);
      if (completed) begin
        void'(send_new(4096));
        drain();
        cycles(20);
      end else begin
        reset_rail(rail);
        release_rails(4'h1 << rail, 1);
      end
      rail_hold[rail] = 1;
      if (waiting)
        rail_ready_pct[rail] = 0;
      set_register(RAIL_TIMEOUT_ADDR, timeout);
      start = cycle;
      void'(send_new(4096));
      wait_fenced(rail, timeout + 100);
      from = waiting ? wait_edge[rail] : take_edge[rail];
      if (from <= start)
        report_error({what, ": start of the stall"}, "a command at the pins", "none");
      else begin
        edges = int'(fence_cycle[rail] - from);
        note($sformatf("%s: status_rail_fenced first sampled high %0d edges after the stall began", what, edges));
        assert (edges == expected)
          else report_error({what, ": edges to the fence"}, $sformatf("%0d", expected), $sformatf("%0d", edges));
      end

      set_register(RAIL_TIMEOUT_ADDR, 0);
      reset_rail(rail);
      rail_ready_pct[rail] = 100;
      release_rails(4'h1 << rail, 1);
      rail_hold[rail] = 0;
      drain();
    endtask

    // RUN: FENCES
    task run_fences();
      int        timeouts[3] = '{5, 40, 200};
      rail_completion_t kept[$];
      int        reissues_before;
      longint    first_fence;
      longint    second_fence;
      int        waited;
      bring_up();
      set_register(RAIL_TIMEOUT_ADDR, 200);
      set_latency(8, 8);
      source_min_stripes = 2;
      source_max_stripes = 8;
      source_on = 1;
      start_segment(0, 4'hF);
      cycles(300);

      // Timeout fence, with release refused until the rail has been reset
      rail_hold[1] = 1;
      wait_fenced(1, 600);
      cycles(150);
      rail_hold[1] = 0;
      cycles(50);
      check_register(RAIL_RELEASE_ADDR, 32'h02);
      release_rails(4'h2, 0);
      release_rails(4'h3, 0);
      reset_rail(1);
      check_register(RAIL_RELEASE_ADDR, 32'h22);
      release_rails(4'h2, 1);
      cycles(300);

      // Fence on a fall of status_rail_up
      rail_hold[2] = 1;
      for (waited = 0; waited < 100 && rail_offering[2]; waited++)
        @(posedge pins.clk);
      rail_up[2] = 0;
      rail_queue[2].delete();
      wait_fenced(2, 8);
      cycles(20);
      rail_up[2] = 1;
      rail_hold[2] = 0;
      cycles(4);
      reg_cycles(2);
      check_register(RAIL_RELEASE_ADDR, 32'h44);
      release_rails(4'h4, 1);
      cycles(300);

      // A command held at the pins of a rail fenced by its timeout
      rail_hold[3] = 1;
      cycles(20);
      rail_ready_pct[3] = 0;
      for (waited = 0; waited < 400 && !pins.rail_cmd_valid[3]; waited++)
        @(posedge pins.clk);
      wait_fenced(3, 600);
      cycles(30);
      if (!pins.rail_cmd_valid[3])
        report_error("rail 3 command waiting when its rail was fenced", "still on the pins", "gone");
      rail_ready_pct[3] = 100;
      cycles(30);
      rail_hold[3] = 0;
      cycles(50);
      reset_rail(3);
      release_rails(4'h8, 1);
      cycles(200);

      // A command held at the pins of a rail whose status_rail_up falls
      rail_ready_pct[0] = 0;
      for (waited = 0; waited < 400 && !pins.rail_cmd_valid[0]; waited++)
        @(posedge pins.clk);
      rail_hold[0] = 1;
      for (waited = 0; waited < 100 && rail_offering[0]; waited++)
        @(posedge pins.clk);
      rail_up[0] = 0;
      rail_queue[0].delete();
      wait_fenced(0, 8);
      cycles(10);
      if (pins.rail_cmd_valid[0])
        report_error("rail 0 command after status_rail_up fell", "removed", "still valid");
      rail_ready_pct[0] = 100;
      rail_up[0] = 1;
      rail_hold[0] = 0;
      cycles(4);
      release_rails(4'h1, 1);
      cycles(200);

      // A second rail stalls while the walk for the first is under way
      set_register(RAIL_TIMEOUT_ADDR, 300);
      source_min_stripes = 4;
      source_max_stripes = 8;
      cycles(200);
      rail_hold[1] = 1;
      cycles(100);
      rail_hold[2] = 1;
      wait_fenced(1, 1000);
      first_fence = cycle;
      wait_fenced(2, 1000);
      second_fence = cycle;
      for (waited = 0; waited < 2000 && last_reissue_cycle < second_fence; waited++)
        @(posedge pins.clk);
      note($sformatf("rail 1 fenced at cycle %0d, rail 2 at %0d, last reissue at %0d", first_fence, second_fence,
                     last_reissue_cycle));
      cycles(300);
      rail_hold[1] = 0;
      rail_hold[2] = 0;
      cycles(100);
      reset_rail(1);
      check_register(RAIL_RELEASE_ADDR, 32'h26);
      release_rails(4'h6, 0);
      reset_rail(2);
      check_register(RAIL_RELEASE_ADDR, 32'h66);
      release_rails(4'hF, 1);
      release_rails(4'h6, 1);

      // A failing completion status gives record status 1
      for (int status = 1; status < 4; status++)
        status_for_stripe[(200 + status) * 32 + 1] = 2'(status);
      source_stop();
      send(201, 3 * 4096);
      send(202, 2 * 4096);
      send(203, 5 * 4096);
      drain();
      check_counters();

      // Idle rails with nothing outstanding are never fenced by their timer
      cycles(3 * cfg_timeout);
      if (pins.status_rail_fenced != 4'h0)
        report_error("status_rail_fenced of idle rails", "0", $sformatf("%h", pins.status_rail_fenced));

      // A rail that completes one of three commands and stalls with two outstanding still times out.
      // With no other rail enabled the walk must wait until one is.
      set_register(RAIL_ENABLE_ADDR, 32'h1);
      reissues_before = reissue_count;
      hold_and_send(4'h1, 210, 3 * 4096, 3);
      kept = rail_queue[0];
      kept.delete(0);
      rail_queue[0] = '{rail_queue[0][0]};
      rail_hold = 4'h0;
      for (waited = 0; waited < 100 && !rails_quiet(); waited++)
        cycles(1);
      rail_hold = 4'h1;
      rail_queue[0] = kept;
      wait_fenced(0, 2 * cfg_timeout);
      cycles(100);
      if (reissue_count != reissues_before)
        report_error("walk with no eligible rail", "no reissue", $sformatf("%0d reissues", reissue_count - reissues_before));
      set_register(RAIL_ENABLE_ADDR, 32'hF);
      for (waited = 0; waited < 2000 && active.size() > 0; waited++)
        cycles(1);
      reset_rail(0);
      release_rails(4'h1, 1);
      rail_hold = 4'h0;
      drain();

      // Every rail is fenced after a core reset, and nothing is sent until one is released
      core_reset_pulse(40);
      cycles(10);
      void'(send_new(4096));
      void'(send_new(8 * 4096));
      cycles(300);
      if (active.size() != 2)
        report_error("descriptors after a core reset", "two taken and waiting", $sformatf("%0d in flight", active.size()));
      recover_rails();
      drain();
      check_counters();

      // Rail timers
      set_latency(8, 8);
      for (int rail = 0; rail < 4; rail++)
        idle_timer(rail);
      foreach (timeouts[i])
        for (int kind = 0; kind < 4; kind++)
          timeout_fence_edges((i + kind) % 4, timeouts[i], kind[0], kind[1]);
      set_register(RAIL_ENABLE_ADDR, 32'hF);
      check_counters();
    endtask

    // RUN: WALK
    // Fills the window while every rail holds its completions, then fences each rail in turn. Each walk
    // must reissue exactly the stripes left on the fenced rail, spread as the shared round robin gives.
    task walk_each_rail(int min_stripes, int max_stripes);
      int current;
      int count;
      int planned = 0;
      int expected_spread[4];
      int expected_total;
      int taken_before = rail_taken_commands[0] + rail_taken_commands[1] + rail_taken_commands[2] +
                         rail_taken_commands[3];
      start_segment(1, 4'hF);
      rail_hold = 4'hF;
      source_min_stripes = min_stripes;
      source_max_stripes = max_stripes;
      source_on = 1;
      wait_window_full(300);
      source_stop();
      foreach (active[c])
        planned += active[c].stripes;
      for (int waited = 0; waited < 3000 && rail_taken_commands[0] + rail_taken_commands[1] + rail_taken_commands[2] +
                                            rail_taken_commands[3] < taken_before + planned; waited++)
        cycles(1);

      // About a third of the stripes complete, in shuffled order, so the walks see partly set bitmaps
      for (int r = 0; r < 4; r++)
        shuffle_rail_queue(r);
      rail_hold = 4'h0;
      cycles(planned / 12);
      rail_hold = 4'hF;
      cycles(40);
      for (int waited = 0; waited < 3000 && !all_issued(); waited++)
        cycles(1);
      check_rail_order();
      planner_state(current, count);

      for (int rail = 0; rail < 4; rail++) begin
        bit [3:0] eligible = cfg_enable & ~(4'h1 << rail);
        expected_spread = '{0, 0, 0, 0};
        foreach (active[c])
          for (int s = 0; s < active[c].stripes; s++)
            if (active[c].rail_of[s] == rail && !active[c].done_bits[s]) begin
              int new_count;
              current = next_rail(current, count, eligible, cfg_weight, new_count);
              count = new_count;
              expected_spread[current]++;
            end
        expected_total = expected_spread[0] + expected_spread[1] + expected_spread[2] + expected_spread[3];
        reissue_count = 0;
        reissue_by_rail = '{0, 0, 0, 0};
        start_segment(0, 4'hF);
        rail_up[rail] = 0;
        rail_queue[rail].delete();
        wait_fenced(rail, 8);
        for (int waited = 0; waited < 4000 && reissue_count < expected_total; waited++)
          cycles(1);
        cycles(20);
        if (reissue_by_rail != expected_spread)
          report_error($sformatf("reissues per rail after rail %0d was fenced with a full window", rail),
                       $sformatf("%p", expected_spread), $sformatf("%p", reissue_by_rail));
        rail_up[rail] = 1;
        cycles(4);
        release_rails(4'h1 << rail, 1);
      end
      rail_hold = 4'h0;
      drain();
    endtask

    task run_walk();
      int     current;
      int     count;
      int     expected_spread[4] = '{0, 0, 0, 0};
      int     depth;
      int     bound;
      longint fence_at;
      int     pause;
      int     waited;
      bring_up();
      set_register(RAIL_TIMEOUT_ADDR, 0);
      set_latency(6, 6);

      // Fence with a full window: each entry has one stripe on the fenced rail
      rail_hold = 4'hF;
      source_min_stripes = 4;
      source_max_stripes = 4;
      source_depth = 2;
      source_on = 1;
      wait_window_full(200);
      source_stop();
      depth = active.size();
      for (waited = 0; waited < 500 && rail_taken_commands[0] + rail_taken_commands[1] + rail_taken_commands[2] +
                                        rail_taken_commands[3] < 4 * depth; waited++)
        @(posedge pins.clk);
      check_rail_order();
      planner_state(current, count);
      for (int i = 0; i < depth; i++) begin
        int new_count;
        current = next_rail(current, count, 4'hD & cfg_enable, cfg_weight, new_count);
        count = new_count;
        expected_spread[current]++;
      end
      reissue_count = 0;
      reissue_by_rail = '{0, 0, 0, 0};
      start_segment(0, 4'hF);
      rail_up[1] = 0;
      rail_queue[1].delete();
      wait_fenced(1, 8);
      fence_at = cycle;
      bound = 3 * depth + 16;
      for (waited = 0; waited < 10 * depth && reissue_count < depth; waited++)
        @(posedge pins.clk);
      cycles(20);
      pause = int'(last_reissue_cycle - fence_at);
      note($sformatf("walk over %0d full entries reissued %0d stripes, last %0d cycles after the fence (bound %0d)",
                     depth, reissue_count, pause, bound));
      if (reissue_count != depth)
        report_error("stripes reissued by the walk", $sformatf("%0d", depth), $sformatf("%0d", reissue_count));
      if (reissue_by_rail != expected_spread)
        report_error("reissues per rail, the walk continuing the planner's round robin",
                     $sformatf("%p", expected_spread), $sformatf("%p", reissue_by_rail));
      if (pause > bound)
        report_error("walk time with a full window", $sformatf("at most %0d cycles (two per entry, one per command)", bound),
                     $sformatf("%0d cycles", pause));
      reg_cycles(2);
      check_register(ENGINE_STATUS_ADDR, {11'h0, 1'b0, 4'h0, 1'b0, 7'(depth), 3'h0, 1'b0, 4'hD}, 32'h0000_7F1F);
      rail_up[1] = 1;
      rail_hold = 4'h0;
      drain();
      cycles(4);
      release_rails(4'h2, 1);

      // Full windows fenced rail by rail: full rows, then rows with their last stripe in every segment
      set_register(STRIPE_SIZE_ADDR, 14);
      walk_each_rail(32, 32);
      walk_each_rail(1, 31);
      set_register(STRIPE_SIZE_ADDR, 12);
      source_min_stripes = 1;
      source_max_stripes = 8;

      // Stripe size written under traffic, then a rail fenced: reissues keep each message's stripes
      source_min_length = 20000;
      source_max_length = 60000;
      source_depth = 4;
      rail_hold[1] = 1;
      source_on = 1;
      cycles(150);
      set_register(STRIPE_SIZE_ADDR, 14);
      cycles(150);
      rail_up[1] = 0;
      rail_queue[1].delete();
      wait_fenced(1, 8);
      cycles(200);
      rail_up[1] = 1;
      rail_hold[1] = 0;
      cycles(4);
      release_rails(4'h2, 1);
      cycles(200);
      source_stop();
      drain();
      check_counters();
    endtask

    // RUN: RELEASE
    // Every case starts from a core reset, so that messages lost in one case do not hold up the next.
    task fresh_start();
      source_on = 0;
      rail_hold = 4'h0;
      rail_repeat = 4'h0;
      for (int r = 0; r < 4; r++) begin
        rail_queue[r].delete();
        rail_ready_pct[r] = 100;
        command_log[r].delete();
      end
      keep_logs = 0;
      record_log.delete();
      bring_up();
      set_register(RAIL_TIMEOUT_ADDR, 0);
      set_latency(10, 10);
      start_segment(0, 4'hF);
      stripe_takes.delete();
      reissue_count = 0;
      reissue_by_rail = '{0, 0, 0, 0};
    endtask

    function int commands_taken();
      return rail_taken_commands[0] + rail_taken_commands[1] + rail_taken_commands[2] + rail_taken_commands[3];
    endfunction

    task wait_taken(int count, int limit, int start = -1);
      if (start < 0)
        start = commands_taken();
      for (int waited = 0; waited < limit && commands_taken() < start + count; waited++)
        cycles(1);
      if (commands_taken() < start + count)
        report_error("commands taken by the rails", $sformatf("%0d", count), $sformatf("%0d", commands_taken() - start));
    endtask

    // The rail engine is reset and drops every command it holds.
    task rail_down(int rail);
      rail_up[rail] = 0;
      rail_queue[rail].delete();
      wait_fenced(rail, 8);
    endtask

    task check_walk_busy(string when);
      bit [31:0] status;
      read_register(ENGINE_STATUS_ADDR, status);
      if (!status[4])
        report_error($sformatf("ENGINE_STATUS walk bit %s", when), "1, walk under way", "0");
    endtask

    task check_records(longint earlier, int expected, string what);
      if (records_delivered - earlier != expected)
        report_error($sformatf("records after %s", what), $sformatf("%0d", expected),
                     $sformatf("%0d", records_delivered - earlier));
    endtask

    function void check_takes(int context_id, int first, int last, int expected, string what);
      for (int s = first; s <= last; s++) begin
        int key = context_id * 32 + s;
        int seen = stripe_takes.exists(key) ? stripe_takes[key] : 0;
        if (seen != expected) begin
          report_error($sformatf("%s: commands taken for context %0d stripe %0d", what, context_id, s),
                       $sformatf("%0d", expected), $sformatf("%0d", seen));
          return;
        end
      end
    endfunction

    // The planner finishes its message before any reissue, so the rail's first commands after the
    // fence are that message's remaining stripes in order. Returns the first of them.
    function int check_live_first(int rail, int context_id, string what);
      int first;
      if (command_log[rail].size() == 0) begin
        report_error($sformatf("%s: commands on rail %0d", what, rail), "the rest of the message", "none");
        return 0;
      end
      first = int'(command_log[rail][0][14:10]);
      if (command_log[rail][0][7:0] != 8'(context_id) || first == 0 || command_log[rail].size() < 32 - first) begin
        report_error($sformatf("%s: first command on rail %0d", what, rail),
                     $sformatf("context %0d at a stripe above 0", context_id),
                     $sformatf("context %0d stripe %0d", command_log[rail][0][7:0], first));
        return 0;
      end
      for (int s = first; s < 32; s++)
        if (command_log[rail][s - first][7:0] != 8'(context_id) || int'(command_log[rail][s - first][14:10]) != s) begin
          report_error($sformatf("%s: command %0d on rail %0d", what, s - first, rail),
                       $sformatf("context %0d stripe %0d", context_id, s),
                       $sformatf("context %0d stripe %0d", command_log[rail][s - first][7:0],
                                 command_log[rail][s - first][14:10]));
          break;
        end
      return first;
    endfunction

    // Rail 0 holds all 1,536 stripes of a full window when it goes down, and is released a few dozen
    // cycles into the walk. With fence_again it holds the stripes that the walk then gives it, and
    // goes down and is released a second time while the walk is still under way.
    task release_during_walk(bit fence_again);
      string  what = "rail 0 released early in a walk";
      longint records = records_delivered;
      int     taken;
      int     held_again = 0;
      if (fence_again)
        what = "rail 0 fenced twice in a walk";
      fresh_start();
      set_register(RAIL_ENABLE_ADDR, 32'h1);
      rail_hold[0] = 1;
      for (int i = 0; i < 48; i++)
        void'(send_new(131072));
      wait_taken(48 * 32, 4000);
      set_register(RAIL_ENABLE_ADDR, 32'hF);

      rail_down(0);
      rail_hold[0] = fence_again;
      cycles(28);
      rail_up[0] = 1;
      cycles(4);
      taken = rail_taken_commands[0];
      release_rails(4'h1, 1);
      note($sformatf("%s: %0d reissues when status_rail_fenced[0] fell", what, reissue_count));
      check_walk_busy("after the release of rail 0");

      if (fence_again) begin
        cycles(60);
        rail_down(0);
        held_again = rail_taken_commands[0] - taken;
        rail_hold[0] = 0;
        cycles(28);
        rail_up[0] = 1;
        cycles(4);
        release_rails(4'h1, 1);
        note($sformatf("%s: rail 0 took %0d reissues between its fences, %0d reissues in all at the second release",
                       what, held_again, reissue_count));
        check_walk_busy("after the second release of rail 0");
      end

      drain(8000);
      check_records(records, 48, what);
      if (reissue_count != 48 * 32 + held_again)
        report_error($sformatf("%s: reissues", what), $sformatf("%0d", 48 * 32 + held_again), $sformatf("%0d", reissue_count));
      check_counters();
    endtask

    // Twenty messages on every rail, with every rail down at once so that the walk has no eligible rail.
    task release_all_rails(bit one_at_a_time);
      string  what = "all rails down, released together";
      longint records = records_delivered;
      if (one_at_a_time)
        what = "all rails down, released one at a time";
      fresh_start();
      rail_hold = 4'hF;
      for (int i = 0; i < 20; i++)
        void'(send_new(6 * 4096));
      wait_taken(20 * 6, 1000);
      for (int r = 0; r < 4; r++) begin
        rail_up[r] = 0;
        rail_queue[r].delete();
      end
      rail_hold = 4'h0;
      cycles(100);
      if (pins.status_rail_fenced != 4'hF)
        report_error($sformatf("%s: status_rail_fenced", what), "F", $sformatf("%h", pins.status_rail_fenced));
      check_walk_busy("with every rail fenced");
      rail_up = 4'hF;
      cycles(4);
      if (one_at_a_time)
        for (int r = 0; r < 4; r++) begin
          release_rails(4'h1 << r, 1);
          cycles(30);
        end
      else
        release_rails(4'hF, 1);
      drain(4000);
      check_records(records, 20, what);
      if (reissue_count != 20 * 6)
        report_error($sformatf("%s: reissues", what), $sformatf("%0d", 20 * 6), $sformatf("%0d", reissue_count));
      check_counters();
    endtask

    // The only enabled rail goes down while the planner is inside a message, behind a full FIFO. The
    // planner finishes the message on the rail once it is released, or with move_rail on another rail
    // that RAIL_ENABLE then selects. In that case the fenced rail is released while the walk waits
    // for room on the new rail. The rail that takes the commands holds its completions until every
    // stripe has reached it once, so the live stripes are still open when the walk reads their row.
    task fence_mid_message(int rail, bit move_rail);
      string  what = $sformatf("rail %0d down in the middle of a message", rail);
      int     target = move_rail ? (rail + 1) % 4 : rail;
      longint records = records_delivered;
      int     first;
      int     taken;
      if (move_rail)
        what = $sformatf("%s, planner moved to rail %0d", what, target);
      fresh_start();
      set_register(RAIL_ENABLE_ADDR, 32'h1 << rail);
      rail_hold[rail] = 1;
      send(10, 32 * 4096);
      wait_taken(32, 500);
      rail_ready_pct[rail] = 0;
      send(11, 20 * 4096);
      send(12, 32 * 4096);
      cycles(150);

      keep_logs = 1;
      rail_down(rail);
      taken = commands_taken();
      rail_hold[target] = 1;
      rail_ready_pct[rail] = 100;
      cycles(28);
      for (int r = 0; r < 4; r++)
        command_log[r].delete();
      if (move_rail) begin
        rail_ready_pct[target] = 0;
        set_register(RAIL_ENABLE_ADDR, 32'h1 << target);
        cycles(100);
      end
      rail_up[rail] = 1;
      cycles(4);
      release_rails(4'h1 << rail, 1);
      if (move_rail) begin
        check_walk_busy($sformatf("after the release of rail %0d", rail));
        rail_ready_pct[target] = 100;
      end
      wait_taken(32 + 20 + 32, 2000, taken);
      cycles(20);
      rail_hold = 4'h0;
      drain(4000);
      keep_logs = 0;
      check_records(records, 3, what);
      first = check_live_first(target, 12, what);
      note($sformatf("%s: %0d stripes of the last message planned before the fall", what, first));
      check_takes(10, 0, 31, 2, what);
      check_takes(11, 0, 19, 1, what);
      check_takes(12, 0, 31, 1, what);
      check_counters();
    endtask

    // The same rail goes down twice before the walk starts. The planner waits inside a message behind
    // a full FIFO at the first fall, and the second fall follows the first release within a few
    // cycles, while the planner is back inside that message. Stripes planned between the two fences
    // are held by the second one. Completions are held until the walk has sent its reissues.
    task fence_twice_before_walk(int rail);
      string  what = $sformatf("rail %0d fenced twice before the walk", rail);
      longint records = records_delivered;
      int     first;
      bit     error;
      fresh_start();
      set_register(RAIL_ENABLE_ADDR, 32'h1 << rail);
      rail_hold[rail] = 1;
      send(20, 32 * 4096);
      wait_taken(32, 500);
      rail_ready_pct[rail] = 0;
      send(21, 32 * 4096);
      send(22, 32 * 4096);
      send(23, 32 * 4096);
      cycles(150);
      rail_down(rail);
      cycles(28);
      rail_up[rail] = 1;
      cycles(4);

      // The register handshake ends some 40 cycles after the release acts, so the second fall
      // is timed from status_rail_fenced instead.
      fork
        write_register(RAIL_RELEASE_ADDR, 32'h1 << rail, 0, error);
        begin
          for (int waited = 0; waited < 200 && fenced_seen[rail]; waited++)
            cycles(1);
          if (fenced_seen[rail])
            report_error($sformatf("status_rail_fenced[%0d] after RAIL_RELEASE", rail), "low", "high");
          cycles(4);
          rail_down(rail);
        end
      join
      release_allowed = 4'h0;
      cycles(28);
      rail_up[rail] = 1;
      cycles(4);
      release_rails(4'h1 << rail, 1);
      cycles(100);

      keep_logs = 1;
      for (int r = 0; r < 4; r++)
        command_log[r].delete();
      rail_ready_pct[rail] = 100;
      wait_taken(3 * 32, 2000);
      cycles(20);
      rail_hold[rail] = 0;
      drain(4000);
      keep_logs = 0;
      check_records(records, 4, what);
      first = check_live_first(rail, 22, what);
      note($sformatf("%s: %0d stripes of context 22 planned before the second fall", what, first));
      check_takes(20, 0, 31, 2, what);
      for (int c = 21; c < 24; c++)
        check_takes(c, 0, 31, 1, what);
      check_counters();
    endtask

    // A timeout fence at each stripe of a message on the only enabled rail, the stripe planned in
    // the cycle of the fence included. The sweep stops at the first timeout that loses a message.
    task timeout_fence_sweep();
      fresh_start();
      set_latency(8, 8);
      for (int timeout = 1; timeout <= 30; timeout++) begin
        int     rail = timeout % 4;
        int     errors = error_count;
        longint records = records_delivered;
        set_register(RAIL_ENABLE_ADDR, 32'h1 << rail);
        set_register(RAIL_TIMEOUT_ADDR, timeout);
        rail_hold[rail] = 1;
        void'(send_new(32 * 4096));
        wait_fenced(rail, timeout + 100);
        set_register(RAIL_TIMEOUT_ADDR, 0);
        reset_rail(rail);
        release_rails(4'h1 << rail, 1);
        rail_hold[rail] = 0;
        drain(3000);
        check_records(records, 1, $sformatf("a timeout fence after %0d cycles", timeout));
        if (error_count != errors) begin
          note($sformatf("timeout sweep stopped at RAIL_TIMEOUT %0d on rail %0d", timeout, rail));
          break;
        end
      end
      check_counters();
    endtask

    // Rail 0 holds a full window when it goes down, and rails 1 and 2 take no commands, so the walk
    // stops inside an entry once their FIFOs are full, with stripes of that entry already on rail 1.
    // Rail 1 then goes down and is released, and the walk goes on to give it more stripes of the same
    // entry. Those are live, so only the stripes that rail 1 held at its fence may be sent again. Rails 1
    // and 2 keep their completions until both walks are over, so that a second issue reaches the pins. With
    // refence_source, rail 0 is left out of RAIL_ENABLE and is released and fenced again while the walk
    // waits. The stripes of the entry still to be reissued are then held twice over, and they must lose
    // the mark as the walk gives them to live rails.
    task release_inside_walked_entry(bit refence_source);
      string     what = "rail 1 released inside the entry being walked";
      longint    records = records_delivered;
      int        contexts[$];
      int        index_of[int];
      int        entry = -1;
      bit [31:0] walked = '0;           // stripes of the entry that the first walk sent to a live rail
      bit [31:0] after_release = '0;
      int        before_fence;
      int        repeated = 0;
      int        lost = 0;
      bit [31:0] status;
      if (refence_source)
        what = {what, ", rail 0 fenced again"};
      fresh_start();
      set_register(RAIL_ENABLE_ADDR, 32'h1);
      rail_hold[0] = 1;
      for (int i = 0; i < 48; i++) begin
        contexts.push_back(send_new(131072));
        index_of[contexts[i]] = i;
      end
      wait_taken(48 * 32, 4000);

      // Walk stopped by full FIFOs
      set_register(RAIL_ENABLE_ADDR, refence_source ? 32'h6 : 32'h7);
      rail_ready_pct[1] = 0;
      rail_ready_pct[2] = 0;
      rail_hold[2] = 1;
      keep_logs = 1;
      for (int r = 0; r < 4; r++)
        command_log[r].delete();
      rail_down(0);
      cycles(150);
      check_walk_busy("with the FIFOs of rails 1 and 2 full");
      if (refence_source) begin
        rail_up[0] = 1;
        cycles(4);
        release_rails(4'h1, 1);
        rail_down(0);
        cycles(20);
      end

      // Rail 1 down and released
      rail_down(1);
      cycles(28);
      rail_up[1] = 1;
      rail_hold[1] = 1;
      rail_ready_pct[1] = 100;
      cycles(4);
      release_rails(4'h2, 1);
      check_walk_busy("after the release of rail 1");
      cycles(20);
      rail_ready_pct[2] = 100;

      // Both walks over
      for (int reads = 0; reads < 100; reads++) begin
        read_register(ENGINE_STATUS_ADDR, status);
        if (!status[4])
          break;
      end
      if (status[4])
        report_error($sformatf("%s: ENGINE_STATUS walk bit", what), "0 once both walks are over", "1");
      cycles(100);
      rail_hold = 4'h0;
      drain(8000);
      keep_logs = 0;
      check_records(records, 48, what);

      // The entry is the one that rail 1 took first after its release. The second walk reissues only
      // entries up to it, so on each rail the first walk's commands end with the last one of a later entry.
      // The first walk sends every stripe once, so the stripes it sent to rail 1 before the fence are those
      // that neither rail took from it.
      if (command_log[1].size() > 0 && index_of.exists(int'(command_log[1][0][7:0])))
        entry = index_of[int'(command_log[1][0][7:0])];
      if (entry >= 0 && entry < 47)
        for (int r = 1; r <= 2; r++) begin
          int last = -1;
          foreach (command_log[r][k])
            if (index_of.exists(int'(command_log[r][k][7:0])) && index_of[int'(command_log[r][k][7:0])] > entry)
              last = k;
          for (int k = 0; k <= last; k++)
            if (int'(command_log[r][k][7:0]) == contexts[entry]) begin
              walked[command_log[r][k][14:10]] = 1;
              if (r == 1)
                after_release[command_log[r][k][14:10]] = 1;
            end
        end
      before_fence = entry >= 0 ? 32 - $countones(walked) : 0;
      note($sformatf("%s: entry %0d (context %0d), %0d stripes on rail 1 at its fence, %0d given to it after its release",
                     what, entry, entry >= 0 ? contexts[entry] : -1, before_fence, $countones(after_release)));
      if (entry < 0 || entry >= 47 || before_fence == 0 || after_release == 0)
        report_error($sformatf("%s: stripes of one entry on rail 1", what),
                     "some held at the fence and some given after the release",
                     $sformatf("entry %0d, %0d held, %0d after the release", entry, before_fence, $countones(after_release)));

      // Every stripe is taken once on rail 0 and once more after the fences
      if (entry >= 0)
        for (int s = 0; s < 32; s++) begin
          int takes = stripe_takes.exists(contexts[entry] * 32 + s) ? stripe_takes[contexts[entry] * 32 + s] : 0;
          if (after_release[s] && takes != 2)
            repeated++;
          if (!walked[s] && takes != 2)
            lost++;
        end
      if (repeated != 0)
        report_error($sformatf("%s: stripes given to rail 1 after its release", what),
                     "each taken twice, on rail 0 and on rail 1",
                     $sformatf("%0d of %0d taken otherwise", repeated, $countones(after_release)));
      if (lost != 0)
        report_error($sformatf("%s: stripes held by rail 1 at its fence", what),
                     "each taken twice, on rail 0 and in the next walk",
                     $sformatf("%0d of %0d taken otherwise", lost, before_fence));
      foreach (contexts[i])
        check_takes(contexts[i], 0, 31, 2, what);
      check_counters();
    endtask

    task run_release();
      release_during_walk(0);
      release_all_rails(0);
      release_all_rails(1);
      fence_mid_message(2, 0);
      fence_mid_message(3, 1);
      timeout_fence_sweep();
      release_during_walk(1);
      fence_twice_before_walk(1);
      release_inside_walked_entry(0);
      release_inside_walked_entry(1);
    endtask

    // RUN: VECTORS
    // Reads one hex word per line up to the line of F digits, and returns 0 when the file cannot be used.
    function bit read_vectors(string path, int width, output bit [255:0] words[$]);
      int    file = $fopen(path, "r");
      string line;
      words.delete();
      if (file == 0) begin
        report_error($sformatf("vector file %s", path), "present", "missing");
        return 0;
      end
      while ($fgets(line, file) > 0) begin
        bit [255:0] word;
        bit         all_f = 1;
        int         digits = 0;
        for (int i = 0; i < line.len(); i++) begin
          byte ch = line[i];
          if (ch == "\n" || ch == "\r" || ch == " ")
            continue;
          digits++;
          if (ch != "F" && ch != "f")
            all_f = 0;
          if (!((ch >= "0" && ch <= "9") || (ch >= "a" && ch <= "f") || (ch >= "A" && ch <= "F"))) begin
            report_error($sformatf("vector file %s", path), "hex digits", line);
            $fclose(file);
            return 0;
          end
        end
        if (digits == 0)
          continue;
        if (all_f) begin
          $fclose(file);
          return 1;
        end
        if (digits * 4 > width + 3) begin
          report_error($sformatf("vector file %s", path), $sformatf("words of %0d bits", width), line);
          $fclose(file);
          return 0;
        end
        void'($sscanf(line, "%h", word));
        words.push_back(word);
      end
      $fclose(file);
      report_error($sformatf("vector file %s", path), "a closing line of F digits", "end of file");
      return 0;
    endfunction

    task run_vectors();
      bit [255:0] descriptors[$];
      bit [255:0] settings[$];
      bit [255:0] records[$];
      bit [255:0] commands[4][$];
      bit         usable = 1;
      bit [127:0] expected_by_context[int][$];
      usable &= read_vectors("tb/vectors/descriptors.hex", 256, descriptors);
      usable &= read_vectors("tb/vectors/settings.hex", 32, settings);
      usable &= read_vectors("tb/vectors/records.hex", 128, records);
      for (int r = 0; r < 4; r++)
        usable &= read_vectors($sformatf("tb/vectors/commands_r%0d.hex", r), 46, commands[r]);
      if (!usable || settings.size() < 3)
        begin
          report_error("replay vectors", "descriptors, settings, records and four command files", "not usable");
          return;
        end
      bring_up();
      set_latency(8, 8);
      set_register(STRIPE_SIZE_ADDR, settings[0][31:0]);
      set_register(RAIL_WEIGHT_ADDR, settings[1][31:0]);
      set_register(RAIL_ENABLE_ADDR, settings[2][31:0]);
      start_segment(1, 4'hF);
      keep_logs = 1;
      foreach (descriptors[i]) begin
        int c = int'(descriptors[i][7:0]);
        for (int waited = 0; waited < 20000 && (context_reserved[c] || descriptor_queue.size() > 4); waited++)
          @(posedge pins.clk);
        context_reserved[c] = 1;
        descriptor_queue.push_back(descriptors[i]);
      end
      drain(50000);
      keep_logs = 0;
      check_rail_order();

      for (int r = 0; r < 4; r++) begin
        if (command_log[r].size() != commands[r].size())
          report_error($sformatf("commands of rail %0d", r), $sformatf("%0d from the reference model", commands[r].size()),
                       $sformatf("%0d", command_log[r].size()));
        foreach (command_log[r][i])
          if (i < commands[r].size() && command_log[r][i] != commands[r][i][45:0]) begin
            report_error($sformatf("command %0d of rail %0d", i, r), $sformatf("%h", commands[r][i][45:0]),
                         $sformatf("%h", command_log[r][i]));
            break;
          end
      end
      foreach (records[i])
        expected_by_context[int'(records[i][103:96])].push_back(records[i][127:0]);
      if (record_log.size() != records.size())
        report_error("records", $sformatf("%0d from the reference model", records.size()),
                     $sformatf("%0d", record_log.size()));
      foreach (record_log[i]) begin
        int c = int'(record_log[i][103:96]);
        if (!expected_by_context.exists(c) || expected_by_context[c].size() == 0)
          report_error($sformatf("record of context %0d", c), "one from the reference model", $sformatf("%h", record_log[i]));
        else begin
          bit [127:0] expected = expected_by_context[c].pop_front();
          if (expected != record_log[i])
            report_error($sformatf("record of context %0d", c), $sformatf("%h", expected), $sformatf("%h", record_log[i]));
        end
      end
      check_counters();
    endtask

  endclass

endpackage
