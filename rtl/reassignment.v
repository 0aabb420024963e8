// Rail timeouts and fences, and the window walk that reissues a fenced rail's stripes.
module reassignment #(
  parameter WINDOW_DEPTH = 48
) (
  input  wire                        clk,
  input  wire                        rst,

  // rail state
  input  wire [3:0]                  status_rail_up,
  output reg  [3:0]                  rail_up,
  output reg  [3:0]                  rail_fenced,
  output reg  [3:0]                  rail_down_seen,
  input  wire [3:0]                  rail_release,
  input  wire [23:0]                 rail_timeout,
  input  wire [3:0]                  cpl_taken,
  input  wire [3:0]                  merged_new,
  input  wire [3:0]                  cmd_taken,
  input  wire [3:0]                  cmd_waiting,       // valid high and ready low at the pins

  // walk
  output wire                        walk_busy,
  output reg                         walk_active,
  input  wire                        planner_idle,
  input  wire [3:0]                  waiting_valid,
  input  wire [27:0]                 waiting_entry,
  input  wire                        plan_valid,
  input  wire [6:0]                  plan_entry,
  input  wire [5:0]                  plan_count,
  input  wire [WINDOW_DEPTH-1:0]     entry_valid,
  input  wire [WINDOW_DEPTH-1:0]     entry_done,
  input  wire [8*WINDOW_DEPTH-1:0]   entry_context,
  input  wire [2*WINDOW_DEPTH-1:0]   entry_generation,
  input  wire [32*WINDOW_DEPTH-1:0]  entry_bitmap,

  output wire                        table_read,
  output wire                        table_write,
  output wire [7:0]                  table_address,
  output wire [511:0]                table_data,
  input  wire [511:0]                table_rdata,

  input  wire [1:0]                  choice_rail,
  input  wire                        choice_valid,
  input  wire [3:0]                  queue_space,
  output wire                        choice_take,

  output reg                         command_valid,
  output reg  [1:0]                  command_rail,
  output reg  [45:0]                 command_data
);

  localparam W = WINDOW_DEPTH;

  integer i;

  // RAIL STATUS
  always @(posedge clk) begin
    rail_up <= status_rail_up;
  end

  // TIMERS AND FENCES
  reg  [11:0] outstanding [0:3];
  reg  [23:0] timer       [0:3];
  wire [3:0]  fence_now;

  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_rail
      wire expired = (rail_timeout != 24'd0) & (timer[r] >= rail_timeout);

      assign fence_now[r] = ~rail_fenced[r] & (~rail_up[r] | expired);

      always @(posedge clk) begin
        if (rst) begin
          rail_fenced[r]    <= 1'b1;
          rail_down_seen[r] <= 1'b0;
        end else if (rail_release[r]) begin
          rail_fenced[r]    <= 1'b0;
          rail_down_seen[r] <= 1'b0;
        end else if (fence_now[r]) begin
          rail_fenced[r]    <= 1'b1;
        end else if (rail_fenced[r] & ~rail_up[r]) begin
          rail_down_seen[r] <= 1'b1;
        end
      end

      // commands taken by the rail and not yet completed with a new bit
      always @(posedge clk) begin
        if (rst | rail_fenced[r])
          outstanding[r] <= 12'd0;
        else if (cmd_taken[r] & ~merged_new[r])
          outstanding[r] <= outstanding[r] + 12'd1;
        else if (~cmd_taken[r] & merged_new[r] & (outstanding[r] != 12'd0))
          outstanding[r] <= outstanding[r] - 12'd1;
      end

      reg waiting;

      always @(posedge clk) begin
        waiting <= cmd_waiting[r];
      end

      // The count falls only when the merge reports the new bit, a few cycles after the
      // completion is taken, so the timer looks at what is left after this cycle's merge.
      wire owing = (outstanding[r] > {11'd0, merged_new[r]}) | waiting;

      always @(posedge clk) begin
        if (rst | rail_fenced[r] | cpl_taken[r] | ~owing)
          timer[r] <= 24'd0;
        else
          timer[r] <= timer[r] + 24'd1;
      end
    end
  endgenerate

  // WALK CONTROL
  localparam PHASE_READ  = 2'd0;
  localparam PHASE_DATA  = 2'd1;
  localparam PHASE_ISSUE = 2'd2;
  localparam PHASE_FIND  = 2'd3;

  reg       walk_pending;
  reg [1:0] phase;
  reg [W-1:0] visit;

  wire walk_start = walk_pending & ~walk_active & planner_idle;

  assign walk_busy = walk_pending | walk_active;

  // WAITING ENTRIES
  // Entries still waiting in the planner have no row yet.
  reg [W-1:0] waiting_mask;

  always @* begin
    for (i = 0; i < W; i = i + 1)
      waiting_mask[i] = (waiting_valid[0] & (waiting_entry[6:0] == i[6:0]))
                      | (waiting_valid[1] & (waiting_entry[13:7] == i[6:0]))
                      | (waiting_valid[2] & (waiting_entry[20:14] == i[6:0]))
                      | (waiting_valid[3] & (waiting_entry[27:21] == i[6:0]));
  end

  // FIND
  // The next entry is found while the current one is read, so the row read
  // leaves from a flop. An entry found earlier that has since finished only
  // brings a full bitmap and reissues nothing.
  wire [W-1:0] find_vector = visit & entry_valid & ~entry_done;
  reg  [W-1:0] find_below;
  wire [W-1:0] find_onehot = find_vector & ~find_below;
  wire         find_any    = |find_vector;
  reg  [7:0]   find_context;
  reg  [6:0]   find_index;

  always @* begin
    find_below[0] = 1'b0;
    for (i = 1; i < W; i = i + 1)
      find_below[i] = find_below[i-1] | find_vector[i-1];
  end

  always @* begin
    find_context = 8'd0;
    find_index   = 7'd0;
    for (i = 0; i < W; i = i + 1) begin
      find_context = find_context | ({8{find_onehot[i]}} & entry_context[8*i +: 8]);
      find_index   = find_index | ({7{find_onehot[i]}} & i[6:0]);
    end
  end

  reg         target_valid;
  reg [W-1:0] target_onehot;
  reg [6:0]   target_index;
  reg [7:0]   target_context;

  wire finding = walk_active & ((phase == PHASE_FIND) | ((phase == PHASE_READ) & target_valid));
  wire reading = walk_active & (phase == PHASE_READ) & target_valid;

  always @(posedge clk) begin
    if (finding) begin
      target_valid   <= find_any;
      target_onehot  <= find_onehot;
      target_index   <= find_index;
      target_context <= find_context;
    end
  end

  // READ
  reg [1:0]  target_generation;
  reg [31:0] target_bitmap;

  always @* begin
    target_generation = 2'd0;
    target_bitmap     = 32'd0;
    for (i = 0; i < W; i = i + 1) begin
      target_generation = target_generation | ({2{target_onehot[i]}} & entry_generation[2*i +: 2]);
      target_bitmap     = target_bitmap | ({32{target_onehot[i]}} & entry_bitmap[32*i +: 32]);
    end
  end

  reg [7:0]   walk_context;
  reg [1:0]   walk_generation;
  reg [31:0]  walk_bitmap;
  reg [W-1:0] walk_onehot;
  reg [6:0]   walk_index;

  always @(posedge clk) begin
    if (reading) begin
      walk_context    <= target_context;
      walk_generation <= target_generation;
      walk_bitmap     <= target_bitmap;
      walk_onehot     <= target_onehot;
      walk_index      <= target_index;
    end
  end

  // HELD STRIPES
  // A fence marks the rail in every planned entry, and in the message being planned only the
  // stripes planned so far. The rail engine drops every command it held when it goes down, so a
  // release keeps the marks. The walk clears an entry's marks when its row holds nothing to
  // reissue, or when it writes the row back with a held bit per stripe.
  reg  [W-1:0] held [0:3];
  reg  [3:0]   partial_valid;
  reg  [6:0]   partial_entry [0:3];
  reg  [5:0]   partial_count [0:3];
  reg  [3:0]   walk_held;
  wire         write_back;
  wire         skip_entry;
  wire [3:0]   held_clear = {4{write_back}} | ({4{skip_entry}} & walk_held);

  generate
    for (r = 0; r < 4; r = r + 1) begin : g_held
      // The written-back row carries its own held bits, so its entry takes no mark here.
      wire [W-1:0] marked  = {W{fence_now[r]}} & ~waiting_mask & ~({W{write_back}} & walk_onehot);
      wire [W-1:0] cleared = {W{held_clear[r]}} & walk_onehot;

      always @(posedge clk) begin
        if (rst)
          held[r] <= {W{1'b0}};
        else
          held[r] <= entry_valid & (marked | (held[r] & ~cleared));
      end

      always @(posedge clk) begin
        if (rst) begin
          partial_valid[r] <= 1'b0;
        end else if (fence_now[r]) begin
          partial_valid[r] <= plan_valid;
          partial_entry[r] <= plan_entry;
          partial_count[r] <= plan_count;
        end
      end

      always @(posedge clk) begin
        if (reading)
          walk_held[r] <= (|(target_onehot & held[r])) | fence_now[r];
      end
    end
  endgenerate

  // stripes of the walked entry that each rail held at its fence
  reg [31:0] dead [0:3];
  integer    rail;

  always @* begin
    for (rail = 0; rail < 4; rail = rail + 1) begin
      for (i = 0; i < 32; i = i + 1)
        dead[rail][i] = walk_held[rail]
                      & ~(partial_valid[rail] & (partial_entry[rail] == walk_index) & (i >= partial_count[rail]));
    end
  end

  // ROW
  reg  [127:0] fields;       // reissued, issued, rail of each stripe
  reg  [4:0]   row_exponent;
  reg  [25:0]  row_last_bytes;
  reg  [31:0]  candidates;
  reg  [31:0]  rdata_candidates;
  reg  [31:0]  issued;

  always @* begin
    for (i = 0; i < 32; i = i + 1)
      rdata_candidates[i] = table_rdata[128*(i/8) + 12*(i%8) + 2]
                          & (table_rdata[128*(i/8) + 12*(i%8) + 4] | dead[table_rdata[128*(i/8) + 12*(i%8) +: 2]][i])
                          & ~walk_bitmap[i];
  end

  always @* begin
    for (i = 0; i < 32; i = i + 1)
      issued[i] = fields[4*i + 2];
  end

  // ISSUE
  reg  [31:0] candidate_below;
  wire [31:0] candidate_onehot = candidates & ~candidate_below;
  reg  [4:0]  candidate_stripe;
  reg  [25:0] full_bytes;

  always @* begin
    candidate_below[0] = 1'b0;
    for (i = 1; i < 32; i = i + 1)
      candidate_below[i] = candidate_below[i-1] | candidates[i-1];
    candidate_stripe = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      if (candidate_onehot[i])
        candidate_stripe = candidate_stripe | i[4:0];
    end
    for (i = 0; i < 26; i = i + 1)
      full_bytes[i] = (i < row_exponent);
  end

  // no issued stripe above the chosen one
  wire        is_last      = ~|(issued & candidate_below);
  wire        last_command = ~|(candidates & candidate_below);
  wire        issuing      = walk_active & (phase == PHASE_ISSUE);
  wire        fire         = issuing & choice_valid & queue_space[choice_rail];
  wire [25:0] stripe_bytes = is_last ? row_last_bytes : full_bytes;

  assign choice_take = fire;

  assign write_back = fire & last_command;
  assign skip_entry = walk_active & (phase == PHASE_DATA) & ~(|rdata_candidates);

  reg [127:0] fields_next;

  always @* begin
    for (i = 0; i < 32; i = i + 1) begin
      if (candidate_onehot[i])
        fields_next[4*i +: 4] = {2'b11, choice_rail};
      else
        fields_next[4*i +: 4] = fields[4*i +: 4];
    end
  end

  // STATE
  always @(posedge clk) begin
    if (rst) begin
      walk_pending <= 1'b0;
      walk_active  <= 1'b0;
      phase        <= PHASE_READ;
    end else begin
      if (|fence_now)
        walk_pending <= 1'b1;
      else if (walk_start)
        walk_pending <= 1'b0;

      if (walk_start) begin
        walk_active <= 1'b1;
        phase       <= PHASE_FIND;
      end else if (walk_active) begin
        case (phase)
          PHASE_FIND: begin
            phase <= PHASE_READ;
          end
          PHASE_READ: begin
            if (target_valid)
              phase <= PHASE_DATA;
            else
              walk_active <= 1'b0;
          end
          PHASE_DATA: begin
            if (|rdata_candidates)
              phase <= PHASE_ISSUE;
            else
              phase <= PHASE_READ;
          end
          default: begin
            if (fire & last_command)
              phase <= PHASE_READ;
          end
        endcase
      end
    end
  end

  always @(posedge clk) begin
    if (walk_start) begin
      visit <= ~waiting_mask;
    end else if (finding) begin
      visit <= visit & ~find_onehot;
    end
  end

  always @(posedge clk) begin
    if (walk_active & (phase == PHASE_DATA)) begin
      for (i = 0; i < 32; i = i + 1)
        fields[4*i +: 4] <= table_rdata[128*(i/8) + 12*(i%8) +: 4];
      row_exponent   <= table_rdata[100:96];
      row_last_bytes <= table_rdata[126:101];
      candidates     <= rdata_candidates;
    end else if (fire) begin
      fields     <= fields_next;
      candidates <= candidates & ~candidate_onehot;
    end
  end

  // HELD BITS OF THE ROW
  // A rail fenced while its entry is walked holds the stripes it has in the row, and a stripe
  // given to a rail after its release does not. The row goes back with a held bit per stripe.
  reg [31:0] row_held;
  reg [31:0] row_held_next;

  always @* begin
    for (i = 0; i < 32; i = i + 1) begin
      if (fire & candidate_onehot[i])
        row_held_next[i] = fence_now[choice_rail];
      else
        row_held_next[i] = fields[4*i + 2] & (row_held[i] | fence_now[fields[4*i +: 2]]);
    end
  end

  always @(posedge clk) begin
    if (walk_active & (phase == PHASE_DATA)) begin
      for (i = 0; i < 32; i = i + 1)
        row_held[i] <= fence_now[table_rdata[128*(i/8) + 12*(i%8) +: 2]];
    end else if (issuing) begin
      row_held <= row_held_next;
    end
  end

  // COMMAND
  always @(posedge clk) begin
    if (rst)
      command_valid <= 1'b0;
    else
      command_valid <= fire;
  end

  always @(posedge clk) begin
    if (fire) begin
      command_rail <= choice_rail;
      command_data <= {stripe_bytes, row_exponent, candidate_stripe, walk_generation, walk_context};
    end
  end

  // STRIPE TABLE
  // The row goes back with the last reissued stripe of the entry.
  genvar k;
  generate
    for (k = 0; k < 32; k = k + 1) begin : g_field
      assign table_data[128*(k/8) + 12*(k%8) +: 12] = {7'd0, row_held_next[k], fields_next[4*k +: 4]};
    end
    for (k = 0; k < 4; k = k + 1) begin : g_segment
      assign table_data[128*k+127:128*k+96] = {1'b0, row_last_bytes, row_exponent};
    end
  endgenerate

  assign table_read    = reading;
  assign table_write   = fire & last_command;
  assign table_address = reading ? target_context : walk_context;

endmodule
