// Stripe issue by weighted round robin, one command per cycle, with the stripe table segments.
module stripe_planner (
  input  wire         clk,
  input  wire         rst,

  // message from the intake
  input  wire [7:0]   message_context,
  input  wire [1:0]   message_generation,
  input  wire [5:0]   message_count,
  input  wire [4:0]   message_exponent,
  input  wire [25:0]  message_last_bytes,
  output wire         accept,
  input  wire         start,
  input  wire [6:0]   alloc_index,

  // walk
  input  wire         walk_hold,
  output wire         idle,
  output reg  [3:0]   waiting_valid,
  output wire [27:0]  waiting_entry,
  output reg          current_valid,
  output reg  [6:0]   current_entry,
  output wire [5:0]   planned_count,     // stripes of the current message planned after this edge

  // rail choice
  input  wire [3:0]   rail_enable,
  input  wire [3:0]   rail_up,
  input  wire [3:0]   rail_fenced,
  input  wire [15:0]  rail_weight,
  input  wire [3:0]   queue_space,
  output wire [1:0]   choice_rail,
  output wire         choice_valid,
  input  wire         walk_take,

  // command to the rail FIFOs
  output reg          command_valid,
  output reg  [1:0]   command_rail,
  output reg  [45:0]  command_data,

  // stripe table segment write
  output reg  [3:0]   table_write,
  output reg  [1:0]   table_segment,
  output reg  [7:0]   table_address,
  output wire [127:0] table_row
);

  integer i;

  // RAIL CHOICE
  reg  [1:0] current_rail;
  reg  [3:0] current_count;

  wire [3:0] eligible = rail_enable & rail_up & ~rail_fenced;
  wire [3:0] current_weight = rail_weight[4*current_rail +: 4];
  wire       stay = eligible[current_rail] & (current_count < current_weight);

  // first eligible rail after the current one, in the order 0, 1, 2, 3, 0
  wire [7:0] eligible_twice = {eligible, eligible};
  wire [2:0] eligible_after = eligible_twice[current_rail + 3'd1 +: 3];
  reg  [1:0] step;

  always @* begin
    if (eligible_after[0])
      step = 2'd0;
    else if (eligible_after[1])
      step = 2'd1;
    else if (eligible_after[2])
      step = 2'd2;
    else
      step = 2'd3;
  end

  wire [1:0] next_rail = current_rail + 2'd1 + step;

  assign choice_rail  = stay ? current_rail : next_rail;
  assign choice_valid = |eligible;

  // CURRENT MESSAGE
  reg  [7:0]  current_context;
  reg  [1:0]  current_generation;
  reg  [4:0]  current_exponent;
  reg  [25:0] current_last_bytes;
  reg  [25:0] current_full_bytes;
  reg  [4:0]  current_last;
  reg  [4:0]  stripe;

  wire is_last = (stripe == current_last);
  wire fire    = current_valid & choice_valid & queue_space[choice_rail];

  always @(posedge clk) begin
    if (rst) begin
      current_rail  <= 2'd0;
      current_count <= 4'd0;
    end else if (fire | walk_take) begin
      if (stay) begin
        current_count <= current_count + 4'd1;
      end else begin
        current_rail  <= next_rail;
        current_count <= 4'd1;
      end
    end
  end

  // WAITING MESSAGES
  // Up to four started messages wait, so starts held back by a burst of record
  // reads still land before the current message ends.
  reg  [52:0] waiting [0:3];   // entry, last bytes, exponent, last stripe, generation, context
  wire [52:0] message_word = {alloc_index,
                              message_last_bytes,
                              message_exponent,
                              message_count[4:0] - 5'd1,
                              message_generation,
                              message_context};
  wire        push = start & (message_count != 6'd0);

  // The head moves up at a message boundary unless a walk holds the planner.
  wire move = waiting_valid[0] & ~walk_hold & (~current_valid | (fire & is_last));

  assign accept = ~walk_hold & ~waiting_valid[3];

  // waiting_valid is a thermometer: slot k holds a message only if slot k-1 does
  wire [4:0] valid_above = {1'b0, waiting_valid};
  wire [4:0] valid_below = {waiting_valid, 1'b1};

  always @(posedge clk) begin
    if (rst)
      waiting_valid <= 4'd0;
    else if (move)
      waiting_valid <= valid_above[4:1] | ({4{push}} & waiting_valid & ~valid_above[4:1]);
    else if (push)
      waiting_valid <= waiting_valid | valid_below[3:0];
  end

  always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      if (move) begin
        if (push & waiting_valid[i] & ~valid_above[i+1])
          waiting[i] <= message_word;
        else if (i < 3)
          waiting[i] <= waiting[(i+1)%4];
      end else if (push & ~waiting_valid[i] & valid_below[i]) begin
        waiting[i] <= message_word;
      end
    end
  end

  assign waiting_entry = {waiting[3][52:46], waiting[2][52:46], waiting[1][52:46], waiting[0][52:46]};

  wire [4:0]  head_exponent = waiting[0][19:15];
  reg  [25:0] head_full_bytes;

  always @* begin
    for (i = 0; i < 26; i = i + 1)
      head_full_bytes[i] = (i < head_exponent);
  end

  always @(posedge clk) begin
    if (rst)
      current_valid <= 1'b0;
    else if (move)
      current_valid <= 1'b1;
    else if (fire & is_last)
      current_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (move) begin
      current_entry      <= waiting[0][52:46];
      current_context    <= waiting[0][7:0];
      current_generation <= waiting[0][9:8];
      current_last       <= waiting[0][14:10];
      current_exponent   <= head_exponent;
      current_last_bytes <= waiting[0][45:20];
      current_full_bytes <= head_full_bytes;
      stripe             <= 5'd0;
    end else if (fire) begin
      stripe <= stripe + 5'd1;
    end
  end

  assign planned_count = {1'b0, stripe} + {5'd0, fire};

  // COMMAND
  wire [25:0] stripe_bytes = is_last ? current_last_bytes : current_full_bytes;

  always @(posedge clk) begin
    if (rst)
      command_valid <= 1'b0;
    else
      command_valid <= fire;
  end

  always @(posedge clk) begin
    if (fire) begin
      command_rail <= choice_rail;
      command_data <= {stripe_bytes, current_exponent, stripe, current_generation, current_context};
    end
  end

  // STRIPE TABLE SEGMENT
  reg  [95:0] segment;
  reg  [95:0] segment_next;
  wire [2:0]  slot = stripe[2:0];

  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      if (slot == i[2:0])
        segment_next[12*i +: 12] = {8'd0, 2'b01, choice_rail};
      else if (slot == 3'd0)
        segment_next[12*i +: 12] = 12'd0;
      else
        segment_next[12*i +: 12] = segment[12*i +: 12];
    end
  end

  always @(posedge clk) begin
    if (fire)
      segment <= segment_next;
  end

  // The last stripe also clears the segments above it.
  reg [3:0] last_segments;

  always @* begin
    for (i = 0; i < 4; i = i + 1)
      last_segments[i] = (i >= stripe[4:3]);
  end

  always @(posedge clk) begin
    if (rst)
      table_write <= 4'd0;
    else if (fire & is_last)
      table_write <= last_segments;
    else if (fire & (slot == 3'd7))
      table_write <= 4'd1 << stripe[4:3];
    else
      table_write <= 4'd0;
  end

  // Slot 0 of a segment is issued before every write of that segment, so its state and padding
  // are constants, as is the unused top bit. They are driven outside the staging register, which
  // has no reset, so that they hold their value from the first cycle.
  reg [127:0] table_data;

  assign table_row = {1'b0, table_data[126:12], 8'd0, 2'b01, table_data[1:0]};

  always @(posedge clk) begin
    if (fire) begin
      table_segment <= stripe[4:3];
      table_address <= current_context;
      table_data    <= {1'b0, current_last_bytes, current_exponent, segment_next};
    end
  end

  assign idle = ~current_valid & ~command_valid & ~(|table_write);

endmodule
