// Active window that folds the four rails' completions into per-message stripe bitmaps.
module completion_merge #(
  parameter WINDOW_DEPTH = 48
) (
  input  wire                        clk,
  input  wire                        rst,
  input  wire                        scan_en,

  input  wire [3:0]                  cpl_valid,
  input  wire [67:0]                 cpl_fields,
  input  wire [3:0]                  rail_fenced,
  output reg  [3:0]                  merged_new,
  output reg  [3:0]                  merged_first,
  output reg  [3:0]                  stale_event,
  output reg  [3:0]                  dup_event,

  input  wire                        alloc,
  input  wire [7:0]                  alloc_context,
  input  wire [1:0]                  alloc_generation,
  input  wire [5:0]                  alloc_count,
  output reg  [6:0]                  free_index,

  input  wire                        record_room,
  output reg                         record_valid,
  output reg  [7:0]                  record_context,
  output reg                         record_error,

  output wire [WINDOW_DEPTH-1:0]     entry_valid,
  output wire [WINDOW_DEPTH-1:0]     entry_done,
  output wire [8*WINDOW_DEPTH-1:0]   entry_context,
  output wire [2*WINDOW_DEPTH-1:0]   entry_generation,
  output wire [32*WINDOW_DEPTH-1:0]  entry_bitmap,
  output reg  [6:0]                  window_used
);

  localparam W = WINDOW_DEPTH;

  integer i;
  integer j;

  // RAIL COMPLETION FIELDS
  wire [7:0]  cpl_context    [0:3];
  wire [1:0]  cpl_generation [0:3];
  wire [4:0]  cpl_stripe     [0:3];
  wire [31:0] stripe_onehot  [0:3];
  wire [3:0]  rail_active;
  wire [3:0]  rail_failed;
  wire [3:0]  shadowed;

  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_rail
      assign cpl_context[r]    = cpl_fields[17*r+7:17*r];
      assign cpl_generation[r] = cpl_fields[17*r+9:17*r+8];
      assign cpl_stripe[r]     = cpl_fields[17*r+14:17*r+10];
      assign stripe_onehot[r]  = 32'd1 << cpl_stripe[r];
      assign rail_active[r]    = cpl_valid[r] & ~rail_fenced[r];
      assign rail_failed[r]    = cpl_fields[17*r+16] | cpl_fields[17*r+15];
    end
  endgenerate

  // Two rails completing the same stripe in one cycle: the lower rail takes the bit.
  wire [14:0] cpl_key [0:3];
  assign cpl_key[0] = {cpl_stripe[0], cpl_generation[0], cpl_context[0]};
  assign cpl_key[1] = {cpl_stripe[1], cpl_generation[1], cpl_context[1]};
  assign cpl_key[2] = {cpl_stripe[2], cpl_generation[2], cpl_context[2]};
  assign cpl_key[3] = {cpl_stripe[3], cpl_generation[3], cpl_context[3]};

  assign shadowed[0] = 1'b0;
  assign shadowed[1] = rail_active[0] & (cpl_key[0] == cpl_key[1]);
  assign shadowed[2] = (rail_active[0] & (cpl_key[0] == cpl_key[2]))
                     | (rail_active[1] & (cpl_key[1] == cpl_key[2]));
  assign shadowed[3] = (rail_active[0] & (cpl_key[0] == cpl_key[3]))
                     | (rail_active[1] & (cpl_key[1] == cpl_key[3]))
                     | (rail_active[2] & (cpl_key[2] == cpl_key[3]));

  // ALLOCATION
  reg [W-1:0] free_onehot;
  reg [31:0]  alloc_bitmap;

  // Stripes at and above the count start set, so a completion for them is a duplicate.
  always @* begin
    for (i = 0; i < 32; i = i + 1)
      alloc_bitmap[i] = (i >= alloc_count);
  end

  // WINDOW ENTRIES
  wire [W-1:0]   pick_onehot;
  wire [4*W-1:0] match_flat;
  wire [4*W-1:0] fresh_flat;
  wire [4*W-1:0] first_flat;
  wire [W-1:0]   error_flat;

  genvar e;
  genvar q;
  generate
    for (e = 0; e < W; e = e + 1) begin : g_entry
      reg        valid;
      reg        done;
      reg [7:0]  context_number;
      reg [1:0]  generation;
      reg [31:0] bitmap;
      reg [5:0]  remaining;
      reg        error;
      reg [3:0]  seen;

      wire       allocate = alloc & free_onehot[e];
      wire       entry_clock;

      // context and generation change only at allocation
      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (allocate),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        context_number <= alloc_context;
        generation     <= alloc_generation;
      end

      // compare against the four rails
      wire [3:0] match;
      wire [3:0] fresh;
      wire [3:0] bit_set;

      for (q = 0; q < 4; q = q + 1) begin : g_compare
        assign match[q]   = rail_active[q] & valid & (context_number == cpl_context[q]) & (generation == cpl_generation[q]);
        assign bit_set[q] = |(bitmap & stripe_onehot[q]);
        assign fresh[q]   = match[q] & ~bit_set[q] & ~shadowed[q];
        assign match_flat[q*W+e] = match[q];
        assign fresh_flat[q*W+e] = fresh[q];
        assign first_flat[q*W+e] = fresh[q] & ~seen[q];
      end

      wire [31:0] set_bits = ({32{fresh[0]}} & stripe_onehot[0])
                           | ({32{fresh[1]}} & stripe_onehot[1])
                           | ({32{fresh[2]}} & stripe_onehot[2])
                           | ({32{fresh[3]}} & stripe_onehot[3]);
      wire [2:0]  fresh_count = {2'b00, fresh[0]} + {2'b00, fresh[1]} + {2'b00, fresh[2]} + {2'b00, fresh[3]};
      wire [5:0]  remaining_next = remaining - {3'b000, fresh_count};
      wire        failed = |(match & rail_failed);

      // control state
      always @(posedge clk) begin
        if (rst) begin
          valid <= 1'b0;
          done  <= 1'b0;
        end else if (allocate) begin
          valid <= 1'b1;
          done  <= (alloc_count == 6'd0);
        end else if (pick_onehot[e]) begin
          valid <= 1'b0;
          done  <= 1'b0;
        end else if (valid & (remaining_next == 6'd0)) begin
          done <= 1'b1;
        end
      end

      // merge state
      always @(posedge clk) begin
        if (allocate) begin
          bitmap    <= alloc_bitmap;
          remaining <= alloc_count;
          error     <= 1'b0;
          seen      <= 4'b0000;
        end else begin
          bitmap    <= bitmap | set_bits;
          remaining <= remaining_next;
          error     <= error | failed;
          seen      <= seen | fresh;
        end
      end

      assign entry_valid[e]              = valid;
      assign entry_done[e]               = done;
      assign entry_context[8*e+7:8*e]    = context_number;
      assign entry_generation[2*e+1:2*e] = generation;
      assign entry_bitmap[32*e+31:32*e]  = bitmap;
      assign error_flat[e]               = error;
    end
  endgenerate

  // PER-RAIL RESULTS
  reg [3:0] merged_any;
  reg [3:0] fresh_any;
  reg [3:0] first_any;

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      merged_any[i] = |match_flat[i*W +: W];
      fresh_any[i]  = |fresh_flat[i*W +: W];
      first_any[i]  = |first_flat[i*W +: W];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      merged_new  <= 4'b0000;
      stale_event <= 4'b0000;
      dup_event   <= 4'b0000;
    end else begin
      merged_new  <= fresh_any;
      stale_event <= cpl_valid & ~merged_any;
      dup_event   <= merged_any & ~fresh_any;
    end
  end

  always @(posedge clk) begin
    merged_first <= first_any;
  end

  // RECORD PICK (lowest done entry)
  wire [W-1:0] ready_vector = entry_valid & entry_done;
  reg  [W-1:0] ready_below;

  always @* begin
    ready_below[0] = 1'b0;
    for (i = 1; i < W; i = i + 1)
      ready_below[i] = ready_below[i-1] | ready_vector[i-1];
  end

  assign pick_onehot = {W{record_room}} & ready_vector & ~ready_below;

  reg [7:0] pick_context;
  reg       pick_error;

  always @* begin
    pick_context    = 8'd0;
    pick_error      = 1'b0;
    for (i = 0; i < W; i = i + 1) begin
      pick_context    = pick_context | ({8{pick_onehot[i]}} & entry_context[8*i +: 8]);
      pick_error      = pick_error | (pick_onehot[i] & error_flat[i]);
    end
  end

  always @(posedge clk) begin
    if (rst)
      record_valid <= 1'b0;
    else
      record_valid <= |pick_onehot;
  end

  always @(posedge clk) begin
    record_context <= pick_context;
    record_error   <= pick_error;
  end

  // NEXT FREE ENTRY
  // An entry freed by a pick is offered one cycle later, which keeps the pick
  // off this path. The intake counts the free entry a cycle later as well.
  wire [W-1:0] valid_next = entry_valid | ({W{alloc}} & free_onehot);
  reg  [W-1:0] used_below;
  reg  [W-1:0] free_onehot_next;
  reg  [6:0]   free_index_next;

  always @* begin
    used_below[0] = 1'b0;
    for (i = 1; i < W; i = i + 1)
      used_below[i] = used_below[i-1] | ~valid_next[i-1];
    free_onehot_next = ~valid_next & ~used_below;
    free_index_next  = 7'd0;
    for (i = 0; i < W; i = i + 1) begin
      for (j = 0; j < 7; j = j + 1) begin
        if (((i >> j) % 2) == 1)
          free_index_next[j] = free_index_next[j] | free_onehot_next[i];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      free_onehot <= {{(W-1){1'b0}}, 1'b1};
      free_index  <= 7'd0;
    end else begin
      free_onehot <= free_onehot_next;
      free_index  <= free_index_next;
    end
  end

  // OCCUPANCY
  always @(posedge clk) begin
    if (rst)
      window_used <= 7'd0;
    else if (alloc & ~(|pick_onehot))
      window_used <= window_used + 7'd1;
    else if (~alloc & (|pick_onehot))
      window_used <= window_used - 7'd1;
  end

endmodule
