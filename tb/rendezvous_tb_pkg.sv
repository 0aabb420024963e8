`timescale 1ns/1ps

package rendezvous_tb_pkg;

  // REGISTER MAP
  localparam bit [15:0] ENGINE_ID_ADDR         = 16'h0000;
  localparam bit [15:0] RAIL_ENABLE_ADDR       = 16'h0004;
  localparam bit [15:0] STRIPE_SIZE_ADDR       = 16'h0008;
  localparam bit [15:0] RAIL_TIMEOUT_ADDR      = 16'h000C;
  localparam bit [15:0] RAIL_WEIGHT_ADDR       = 16'h0010;
  localparam bit [15:0] RAIL_RELEASE_ADDR      = 16'h0014;
  localparam bit [15:0] ENGINE_STATUS_ADDR     = 16'h0018;
  localparam bit [15:0] DESC_DROP_COUNT_ADDR   = 16'h0020;
  localparam bit [15:0] RAIL_STALE_COUNT_ADDR  = 16'h0024;
  localparam bit [15:0] RAIL_DUP_COUNT_ADDR    = 16'h0034;
  localparam bit [15:0] PROGRESS_SELECT_ADDR   = 16'h0100;
  localparam bit [15:0] PROGRESS_BYTES_LO_ADDR = 16'h0104;
  localparam bit [15:0] PROGRESS_BYTES_HI_ADDR = 16'h0108;
  localparam bit [15:0] PROGRESS_SEQUENCE_ADDR = 16'h010C;

  localparam bit [31:0] ENGINE_ID_VALUE     = 32'h52445A01;
  localparam int        RESET_STRIPE_SIZE   = 12;
  localparam int        RESET_RAIL_TIMEOUT  = 32'h010000;
  localparam bit [15:0] RESET_RAIL_WEIGHT   = 16'h1111;
  localparam longint    MAX_LENGTH          = 64'h8000_0000;

  // RUN STATE
  string  run_name = "";
  int     error_count = 0;
  longint cycle = 0;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void report_error(string what, string expected, string seen);
    error_count++;
    if (error_count <= 40)
      $display("ERROR: %s run %s: %s: expected %s, seen %s", now_text(), run_name, what, expected, seen);
    else if (error_count == 41)
      $display("ERROR: %s run %s: further errors not printed", now_text(), run_name);
  endfunction

  function automatic void note(string text);
    $display("NOTE: %s run %s: %s", now_text(), run_name, text);
  endfunction

  // FIELDS
  function automatic bit [255:0] make_descriptor(bit [7:0] context_id, bit [7:0] opcode, bit [31:0] length,
                                                 bit [63:0] host_tag, bit [143:0] reserved);
    return {reserved, host_tag, length, opcode, context_id};
  endfunction

  function automatic int stripe_exponent(longint length, int size);
    int e = size;
    while (length > (longint'(32) << e))
      e++;
    return e;
  endfunction

  function automatic int stripe_count(longint length, int e);
    return int'((length + (longint'(1) << e) - 1) >> e);
  endfunction

  function automatic longint stripe_bytes(longint length, int e, int n, int i);
    if (i < n - 1)
      return longint'(1) << e;
    return length - (longint'(n - 1) << e);
  endfunction

  // MESSAGES IN FLIGHT
  class message;
    bit [7:0]   context_id;
    bit [1:0]   generation;
    bit [31:0]  length;
    bit [63:0]  host_tag;
    bit         descriptor_error;
    int         size_options[$];
    int         exponent = -1;      // fixed by the first command or the record
    int         stripes = -1;
    int         plan_base = -1;
    int         segment;
    bit [31:0]  done_bits;
    bit [31:0]  issued;
    int         rail_of[32];
    int         epoch_of[32];
    int         issues[32];
    bit         failed;
    bit [3:0]   rail_seen;
    longint     accept_cycle;
    longint     done_cycle = -1;
    bit         check_latency;

    function bit complete();
      if (stripes < 0)
        return 0;
      if (stripes == 0)
        return 1;
      return done_bits == ((stripes == 32) ? 32'hFFFF_FFFF : ((32'h1 << stripes) - 1));
    endfunction
  endclass

  message active[int];            // by context
  int     context_generation[256];
  bit     context_reserved[256];
  int     freed_contexts[$];

  // CONFIGURATION MIRROR
  int        cfg_stripe_size = RESET_STRIPE_SIZE;
  int        cfg_stripe_size_next = -1;   // a write is under way
  bit [3:0]  cfg_enable = 4'hF;
  bit [15:0] cfg_weight = RESET_RAIL_WEIGHT;
  int        cfg_timeout = RESET_RAIL_TIMEOUT;

  // RAIL ORDER SEGMENTS
  typedef struct {
    bit [3:0]  enable;
    bit [15:0] weight;
    int        low;      // stripes below this index used the previous setting
    int        high;     // stripes from this index use this setting
  } rail_setting_t;

  int            total_planned = 0;
  int            segment_id = 0;
  int            segment_base = 0;
  bit            segment_strict = 0;
  bit            segment_from_reset = 0;     // the planner state is rail 0, count 0
  int            segment_start_rail = 0;
  int            segment_start_count = 0;
  bit [3:0]      segment_eligible = 4'hF;
  rail_setting_t segment_settings[$];
  int            assigned_rail[int];
  longint        assigned_cycle[int];
  int            last_plan_index[4] = '{-1, -1, -1, -1};

  // RAIL MODELS
  typedef struct {
    bit [7:0]  context_id;
    bit [1:0]  generation;
    bit [4:0]  stripe;
    bit [1:0]  status;
    bit [26:0] bytes;
    longint    due;
    bit        repeat_of;     // a copy sent again by the rail
  } rail_completion_t;

  rail_completion_t rail_queue[4][$];
  int        rail_ready_pct[4] = '{100, 100, 100, 100};
  int        rail_latency_min[4] = '{8, 8, 8, 8};
  int        rail_latency_max[4] = '{8, 8, 8, 8};
  bit [3:0]  rail_hold = 4'h0;
  bit [3:0]  rail_repeat = 4'h0;            // send every completion twice
  bit [3:0]  rail_up = 4'h0;
  bit [1:0]  rail_status[4] = '{0, 0, 0, 0};
  bit [1:0]  status_for_stripe[int];       // by context * 32 + stripe, used once
  bit [19:0] rail_sequence[4] = '{0, 0, 0, 0};
  bit [3:0]  rail_offering = 4'h0;
  int        rail_taken_commands[4] = '{0, 0, 0, 0};

  function automatic void shuffle_rail_queue(int rail);
    for (int i = rail_queue[rail].size() - 1; i > 0; i--) begin
      int j = $urandom_range(i, 0);
      rail_completion_t item = rail_queue[rail][i];
      rail_queue[rail][i] = rail_queue[rail][j];
      rail_queue[rail][j] = item;
    end
  endfunction

  // HOST MODEL
  bit [255:0] descriptor_queue[$];
  int         host_ready_pct = 100;
  int         host_valid_pct = 100;

  // DESCRIPTOR SOURCE
  bit     source_on = 0;
  int     source_min_stripes = 1;
  int     source_max_stripes = 8;
  int     source_zero_pct = 0;
  int     source_depth = 4;
  bit     source_reuse_latest = 0;
  longint source_min_length = -1;          // a length range overrides the stripe range
  longint source_max_length = -1;

  // SCOREBOARD STATE
  bit [3:0]  fenced_seen = 4'hF;
  int        fence_epoch[4] = '{0, 0, 0, 0};
  longint    fence_cycle[4] = '{-1, -1, -1, -1};
  bit [3:0]  release_allowed = 4'h0;      // a release write is under way
  int        outstanding[4] = '{0, 0, 0, 0};
  int        timer[4] = '{0, 0, 0, 0};
  longint    up_fall_cycle[4] = '{-1, -1, -1, -1};
  int        exp_stale[4] = '{0, 0, 0, 0};
  int        exp_dup[4] = '{0, 0, 0, 0};
  int        exp_either[4] = '{0, 0, 0, 0};
  int        exp_drop = 0;
  longint    stripes_merged = 0;
  longint    completion_stalls = 0;
  longint    records_delivered = 0;
  longint    descriptors_taken = 0;
  int        register_accesses = 0;
  int        reissue_count = 0;
  int        reissue_by_rail[4] = '{0, 0, 0, 0};
  longint    last_reissue_cycle = -1;
  bit        in_core_reset = 0;
  bit        powered_up = 0;                // the first core reset has acted
  bit        check_record_latency = 0;
  int        max_record_latency = 0;
  bit [3:0]  bubble_allowed = 4'h0;       // a PROGRESS_BYTES_LO read is under way on that rail
  int        bubble_count[4] = '{0, 0, 0, 0};
  longint    bubble_cycle[4] = '{-1, -1, -1, -1};
  bit [45:0] command_log[4][$];           // kept for the vectors run
  int        stripe_takes[int];            // by context * 32 + stripe, cleared by the test
  longint    take_edge[4] = '{-1, -1, -1, -1};
  longint    wait_edge[4] = '{-1, -1, -1, -1};  // first edge of a command waiting at the pins
  bit [127:0] record_log[$];
  bit        keep_logs = 0;

  // PROGRESS WORDS
  typedef struct {
    longint cycle;
    longint bytes;
    int     sequence_number;
  } progress_state_t;

  progress_state_t progress_history[int][$];   // by rail * 256 + context
  bit              progress_known[int];

  function automatic void progress_update(int rail, int context_id, longint bytes, int sequence_number, bit restart);
    int key = rail * 256 + context_id;
    progress_state_t state;
    longint total = bytes;
    if (!restart && progress_history.exists(key) && progress_history[key].size() > 0)
      total = progress_history[key][$].bytes + bytes;
    state.cycle = cycle;
    state.bytes = total;
    state.sequence_number = sequence_number;
    progress_history[key].push_back(state);
    if (progress_history[key].size() > 64)
      void'(progress_history[key].pop_front());
    progress_known[key] = 1;
  endfunction

  // CONTEXTS
  int context_pointer = 0;

  function automatic int allocate_context(bit reuse_latest);
    if (reuse_latest) begin
      while (freed_contexts.size() > 0) begin
        int c = freed_contexts.pop_back();
        if (!context_reserved[c]) begin
          context_reserved[c] = 1;
          return c;
        end
      end
    end
    for (int i = 0; i < 256; i++) begin
      int c = (context_pointer + i) % 256;
      if (!context_reserved[c]) begin
        context_reserved[c] = 1;
        context_pointer = (c + 1) % 256;
        return c;
      end
    end
    return -1;
  endfunction

  function automatic void free_context(int c);
    context_reserved[c] = 0;
    freed_contexts.push_back(c);
    if (freed_contexts.size() > 256)
      void'(freed_contexts.pop_front());
  endfunction

  function automatic longint length_for(int stripes, int size);
    longint unit = longint'(1) << size;
    if (stripes == 0)
      return 0;
    return longint'(stripes - 1) * unit + 1 + longint'($urandom_range(32'(unit - 1), 0));
  endfunction

  function automatic void send(int context_id, longint length, bit [7:0] opcode = 8'h01, bit [143:0] reserved = '0);
    bit [63:0] tag = {$urandom, $urandom};
    context_reserved[context_id] = 1;
    descriptor_queue.push_back(make_descriptor(8'(context_id), opcode, 32'(length), tag, reserved));
  endfunction

  function automatic int send_new(longint length);
    int c = allocate_context(source_reuse_latest);
    if (c >= 0)
      send(c, length);
    return c;
  endfunction

  // DESCRIPTOR INTAKE
  function automatic void accept_descriptor(bit [255:0] d);
    bit [7:0]  c = d[7:0];
    bit [7:0]  opcode = d[15:8];
    bit [31:0] length = d[47:16];
    message    m;
    descriptors_taken++;
    if (active.exists(c)) begin
      if (active[c].complete())
        report_error($sformatf("descriptor for context %0d whose record is about to be queued", c),
                     "a test that avoids this case", "an ambiguous drop");
      exp_drop++;
      return;
    end
    m = new;
    m.context_id = c;
    m.length = length;
    m.host_tag = d[111:48];
    m.accept_cycle = cycle;
    m.segment = segment_id;
    m.check_latency = check_record_latency;
    m.descriptor_error = (opcode != 8'h01) || (longint'(length) > MAX_LENGTH) || (d[255:112] != '0);
    if (m.descriptor_error) begin
      m.generation = 2'(context_generation[c]);
      m.exponent = 0;
      m.stripes = 0;
    end else begin
      context_generation[c] = (context_generation[c] + 1) % 4;
      m.generation = 2'(context_generation[c]);
      m.size_options.push_back(cfg_stripe_size);
      if (cfg_stripe_size_next >= 0 && cfg_stripe_size_next != cfg_stripe_size)
        m.size_options.push_back(cfg_stripe_size_next);
      if (m.size_options.size() == 1 ||
          stripe_exponent(length, m.size_options[0]) == stripe_exponent(length, m.size_options[1])) begin
        m.exponent = stripe_exponent(length, m.size_options[0]);
        m.stripes = stripe_count(length, m.exponent);
      end
    end
    if (m.stripes >= 0 && segment_strict) begin
      m.plan_base = total_planned;
      total_planned += m.stripes;
    end else if (m.stripes < 0) begin
      segment_strict = 0;
    end
    active[c] = m;
  endfunction

  function automatic bit fix_exponent(message m, int e, string where);
    foreach (m.size_options[i])
      if (stripe_exponent(m.length, m.size_options[i]) == e) begin
        m.exponent = e;
        m.stripes = stripe_count(m.length, e);
        return 1;
      end
    report_error($sformatf("%s exponent of context %0d length %0d", where, m.context_id, m.length),
                 $sformatf("%0d", stripe_exponent(m.length, m.size_options[0])), $sformatf("%0d", e));
    return 0;
  endfunction

  // STRIPE SIZE WRITES
  // A descriptor waiting in the intake may compute its exponent after the write, so every
  // message that has sent no command yet gets the new size as a second option.
  function automatic void stripe_size_write_started(int size);
    cfg_stripe_size_next = size;
    foreach (active[c]) begin
      message m = active[c];
      if (!m.descriptor_error && m.issued == 0 && m.size_options.size() == 1) begin
        m.size_options.push_back(size);
        if (stripe_exponent(m.length, size) != stripe_exponent(m.length, m.size_options[0])) begin
          m.exponent = -1;
          m.stripes = -1;
          segment_strict = 0;
        end
      end
    end
  endfunction

  function automatic void stripe_size_write_ended(bit accepted, int size);
    if (accepted)
      cfg_stripe_size = size;
    cfg_stripe_size_next = -1;
  endfunction

  // STRIPE COMMANDS
  function automatic void take_command(int r, bit [45:0] d, bit held);
    bit [7:0]  c = d[7:0];
    bit [1:0]  g = d[9:8];
    int        s = d[14:10];
    int        e = d[19:15];
    longint    bytes = longint'(d[45:20]) + 1;
    message    m;
    string     id = $sformatf("rail %0d command context %0d generation %0d stripe %0d", r, c, g, s);
    if (keep_logs)
      command_log[r].push_back(d);
    if (held)
      return;
    if (!active.exists(c)) begin
      report_error(id, "a command of a message in flight", "no such message");
      return;
    end
    m = active[c];
    if (m.generation != g || m.descriptor_error) begin
      report_error(id, $sformatf("generation %0d, no command for a descriptor error", m.generation),
                   $sformatf("generation %0d", g));
      return;
    end
    if (m.exponent < 0 && !fix_exponent(m, e, "command"))
      return;
    if (e != m.exponent)
      report_error({id, " exponent"}, $sformatf("%0d", m.exponent), $sformatf("%0d", e));
    if (s >= m.stripes) begin
      report_error({id, " stripe index"}, $sformatf("below %0d", m.stripes), $sformatf("%0d", s));
      return;
    end
    if (bytes != stripe_bytes(m.length, m.exponent, m.stripes, s))
      report_error({id, " bytes"}, $sformatf("%0d", stripe_bytes(m.length, m.exponent, m.stripes, s)),
                   $sformatf("%0d", bytes));
    if (fenced_seen[r])
      report_error(id, "no new command on a fenced rail", "a command taken");
    if (m.done_bits[s])
      report_error(id, "no command for a stripe already completed", "a command");
    if (!m.issued[s]) begin
      if (segment_strict && m.segment == segment_id && m.plan_base >= 0) begin
        int k = m.plan_base + s;
        if (k <= last_plan_index[r])
          report_error($sformatf("%s plan order", id), $sformatf("after stripe %0d of the plan", last_plan_index[r]),
                       $sformatf("stripe %0d of the plan", k));
        last_plan_index[r] = k;
        assigned_rail[k] = r;
        assigned_cycle[k] = cycle;
      end
    end else begin
      int previous = m.rail_of[s];
      if (fence_epoch[previous] == m.epoch_of[s] && !fenced_seen[previous])
        report_error({id, " reissue"}, $sformatf("rail %0d of its first issue fenced", previous), "rail not fenced");
      reissue_count++;
      reissue_by_rail[r]++;
      last_reissue_cycle = cycle;
    end
    m.issued[s] = 1;
    m.issues[s]++;
    if (stripe_takes.exists(int'(c) * 32 + s))
      stripe_takes[int'(c) * 32 + s]++;
    else
      stripe_takes[int'(c) * 32 + s] = 1;
    m.rail_of[s] = r;
    m.epoch_of[s] = fence_epoch[r];
    outstanding[r]++;
  endfunction

  // RAIL COMPLETIONS
  function automatic void take_completion(int r, bit [63:0] d);
    bit [7:0]  c = d[7:0];
    bit [1:0]  g = d[9:8];
    int        s = d[14:10];
    bit [1:0]  status = d[16:15];
    longint    bytes = longint'(d[43:17]);
    int        sequence_number = d[63:44];
    message    m;
    timer[r] = 0;
    if (fenced_seen[r]) begin
      exp_stale[r]++;
      return;
    end
    if (!active.exists(c) || active[c].generation != g || active[c].descriptor_error || active[c].stripes < 0) begin
      exp_stale[r]++;
      return;
    end
    m = active[c];
    if (s >= m.stripes || m.done_bits[s]) begin
      if (m.complete())
        exp_either[r]++;
      else begin
        exp_dup[r]++;
        if (status != 0)
          m.failed = 1;
      end
      return;
    end
    m.done_bits[s] = 1;
    if (status != 0)
      m.failed = 1;
    progress_update(r, c, bytes, sequence_number, !m.rail_seen[r]);
    m.rail_seen[r] = 1;
    if (outstanding[m.rail_of[s]] > 0)
      outstanding[m.rail_of[s]]--;
    stripes_merged++;
    if (m.complete())
      m.done_cycle = cycle;
  endfunction

  // COMPLETION RECORDS
  function automatic void take_record(bit [127:0] d);
    bit [7:0] c = d[103:96];
    bit [1:0] g = d[105:104];
    int       status = d[107:106];
    int       e = d[112:108];
    int       n = d[118:113];
    int       expected_status;
    message   m;
    string    id = $sformatf("record of context %0d", c);
    if (keep_logs)
      record_log.push_back(d);
    records_delivered++;
    if (!active.exists(c)) begin
      report_error(id, "a record of a message in flight", "no such message");
      return;
    end
    m = active[c];
    id = $sformatf("record of context %0d (host tag %h)", c, m.host_tag);
    if (d[63:0] != m.host_tag)
      report_error({id, " host tag"}, $sformatf("%h", m.host_tag), $sformatf("%h", d[63:0]));
    if (d[95:64] != m.length)
      report_error({id, " length"}, $sformatf("%0d", m.length), $sformatf("%0d", d[95:64]));
    if (g != m.generation)
      report_error({id, " generation"}, $sformatf("%0d", m.generation), $sformatf("%0d", g));
    if (m.exponent < 0)
      void'(fix_exponent(m, e, "record"));
    if (e != m.exponent || n != m.stripes)
      report_error({id, " exponent and stripes"}, $sformatf("%0d and %0d", m.exponent, m.stripes),
                   $sformatf("%0d and %0d", e, n));
    expected_status = m.descriptor_error ? 2 : (m.failed ? 1 : 0);
    if (status != expected_status)
      report_error({id, " status"}, $sformatf("%0d", expected_status), $sformatf("%0d", status));
    if (d[127:119] != 0)
      report_error({id, " reserved bits"}, "zero", $sformatf("%h", d[127:119]));
    if (!m.complete())
      report_error(id, $sformatf("every one of %0d stripes completed first", m.stripes),
                   $sformatf("stripe bitmap %h", m.done_bits));
    if (m.check_latency && m.done_cycle >= 0) begin
      int latency = int'(cycle - m.done_cycle);
      if (latency > max_record_latency)
        max_record_latency = latency;
      if (latency > 8)
        report_error({id, " latency from the last completion"}, "at most 8 cycles", $sformatf("%0d cycles", latency));
    end
    active.delete(c);
    free_context(c);
  endfunction

  // CORE RESET
  function automatic void core_reset_seen();
    foreach (active[c])
      free_context(c);
    active.delete();
    foreach (context_generation[c])
      context_generation[c] = 0;
    progress_known.delete();
    progress_history.delete();
    cfg_stripe_size = RESET_STRIPE_SIZE;
    cfg_stripe_size_next = -1;
    cfg_enable = 4'hF;
    cfg_weight = RESET_RAIL_WEIGHT;
    cfg_timeout = RESET_RAIL_TIMEOUT;
    for (int r = 0; r < 4; r++) begin
      exp_stale[r] = 0;
      exp_dup[r] = 0;
      exp_either[r] = 0;
      outstanding[r] = 0;
      timer[r] = 0;
    end
    exp_drop = 0;
    segment_strict = 0;
  endfunction

  // RAIL ORDER CHECK
  function automatic int next_rail(int current, int count, bit [3:0] eligible, bit [15:0] weight, output int new_count);
    int w = weight[4 * current +: 4];
    if (eligible[current] && count < w) begin
      new_count = count + 1;
      return current;
    end
    for (int i = 1; i <= 4; i++) begin
      int candidate = (current + i) % 4;
      if (eligible[candidate]) begin
        new_count = 1;
        return candidate;
      end
    end
    new_count = 0;
    return -1;
  endfunction

  function automatic int replay_order(int start_rail, int start_count, output int bad_index);
    int current = start_rail;
    int count = start_count;
    int setting = 0;
    bad_index = -1;
    for (int k = segment_base; k < total_planned; k++) begin
      int chosen;
      int new_count;
      while (setting + 1 < segment_settings.size() && k >= segment_settings[setting + 1].high)
        setting++;
      chosen = next_rail(current, count, segment_eligible & segment_settings[setting].enable,
                         segment_settings[setting].weight, new_count);
      while (chosen != assigned_rail[k] && setting + 1 < segment_settings.size() &&
             k >= segment_settings[setting + 1].low) begin
        setting++;
        chosen = next_rail(current, count, segment_eligible & segment_settings[setting].enable,
                           segment_settings[setting].weight, new_count);
      end
      if (chosen != assigned_rail[k]) begin
        bad_index = k;
        return k - segment_base;
      end
      current = chosen;
      count = new_count;
    end
    return total_planned - segment_base;
  endfunction

  // Planner state after the stripes of this stretch, from the start state the order check found.
  function automatic void planner_state(output int current, output int count);
    int bad;
    int setting = 0;
    current = segment_start_rail;
    count = segment_start_count;
    for (int k = segment_base; k < total_planned; k++) begin
      int new_count;
      while (setting + 1 < segment_settings.size() && k >= segment_settings[setting + 1].high)
        setting++;
      current = next_rail(current, count, segment_eligible & segment_settings[setting].enable,
                          segment_settings[setting].weight, new_count);
      count = new_count;
    end
  endfunction

  function automatic void check_rail_order();
    int best = -1;
    int best_bad = -1;
    int stripes = total_planned - segment_base;
    if (!segment_strict) begin
      note("rail order not checked in this stretch (fence, reset or stripe size change)");
      return;
    end
    for (int k = segment_base; k < total_planned; k++)
      if (!assigned_rail.exists(k)) begin
        report_error($sformatf("stripe %0d of the plan", k), "a command at the rail pins", "none");
        return;
      end
    for (int r = 0; r < (segment_from_reset ? 1 : 4) && best < stripes; r++)
      for (int c = 0; c < (segment_from_reset ? 1 : 16) && best < stripes; c++) begin
        int bad;
        int good = replay_order(r, c, bad);
        if (good > best) begin
          best = good;
          best_bad = bad;
          segment_start_rail = r;
          segment_start_count = c;
        end
      end
    if (best < stripes)
      report_error($sformatf("weighted round robin at stripe %0d of the plan (setting enable %h weight %h)",
                             best_bad, segment_settings[$].enable, segment_settings[$].weight),
                   "the rail the weights give", $sformatf("rail %0d", assigned_rail[best_bad]));
    else
      note($sformatf("rail order checked over %0d stripes", stripes));
  endfunction

  function automatic void start_segment(bit strict, bit [3:0] eligible, bit from_reset = 0);
    rail_setting_t s;
    segment_id++;
    segment_from_reset = from_reset;
    segment_base = total_planned;
    segment_strict = strict;
    segment_eligible = eligible;
    segment_settings.delete();
    s.enable = cfg_enable;
    s.weight = cfg_weight;
    s.low = total_planned;
    s.high = total_planned;
    segment_settings.push_back(s);
    assigned_rail.delete();
    assigned_cycle.delete();
    for (int r = 0; r < 4; r++)
      last_plan_index[r] = -1;
  endfunction

  function automatic int planned_before(longint when);
    int k = segment_base;
    foreach (assigned_cycle[i])
      if (assigned_cycle[i] < when && i + 1 > k)
        k = i + 1;
    return k;
  endfunction

endpackage
