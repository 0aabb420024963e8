// Descriptor intake: field checks, busy contexts, generations and the stripe plan of each message.
module host_intake #(
  parameter WINDOW_DEPTH = 48
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         host_desc_valid,
  output reg          host_desc_ready,
  input  wire [255:0] host_desc_data,

  input  wire [4:0]   stripe_exponent,
  input  wire         walk_hold,
  input  wire         release_valid,
  input  wire [7:0]   release_context,
  output reg          desc_drop_event,

  output reg          message_valid,
  output reg  [7:0]   message_context,
  output reg  [1:0]   message_generation,
  output reg  [5:0]   message_count,
  output reg  [4:0]   message_exponent,
  output reg  [25:0]  message_last_bytes,
  output wire [127:0] message_row,
  input  wire         message_taken
);

  integer i;

  // DESCRIPTOR REGISTER
  wire        take = host_desc_valid & host_desc_ready;
  wire        descriptor_clock;
  reg [255:0] descriptor;
  reg         descriptor_valid;

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clock)
  );

  always @(posedge descriptor_clock) begin
    descriptor <= host_desc_data;
  end

  // FIELD CHECK
  wire [31:0] desc_length  = descriptor[47:16];
  wire        opcode_bad   = (descriptor[15:8] != 8'h01);
  wire        reserved_bad = |descriptor[255:112];
  wire        length_bad   = desc_length[31] & (|desc_length[30:0]);

  // SPARE SLOT
  // Ready leaves a flop, so a second slot keeps descriptors flowing in the cycle
  // after the pipeline moves again. The spare always holds the older descriptor.
  reg         spare_valid;
  reg  [7:0]  spare_context;
  reg         spare_error;
  reg  [31:0] spare_length;
  reg  [63:0] spare_tag;

  wire        head_valid   = spare_valid | descriptor_valid;
  wire [7:0]  head_context = spare_valid ? spare_context : descriptor[7:0];
  wire        head_error   = spare_valid ? spare_error : (opcode_bad | reserved_bad | length_bad);
  wire [31:0] head_length  = spare_valid ? spare_length : desc_length;
  wire [63:0] head_tag     = spare_valid ? spare_tag : descriptor[111:48];

  // PIPELINE ADVANCE
  reg  check_valid;
  reg  size_valid;

  wire advance_size  = size_valid & (~message_valid | message_taken);
  wire advance_check = check_valid & (~size_valid | advance_size);
  wire advance_head  = head_valid & (~check_valid | advance_check);
  wire descriptor_used = advance_head & ~spare_valid;
  wire to_spare      = take & descriptor_valid & ~descriptor_used;

  always @(posedge clk) begin
    if (to_spare) begin
      spare_context <= descriptor[7:0];
      spare_error   <= opcode_bad | reserved_bad | length_bad;
      spare_length  <= desc_length;
      spare_tag     <= descriptor[111:48];
    end
  end

  // BUSY CONTEXTS AND GENERATIONS
  reg  [255:0] busy;
  reg  [511:0] generation;

  // A descriptor error takes the context but keeps its generation.
  wire        context_busy    = busy[head_context];
  wire [1:0]  generation_next = generation[2*head_context +: 2] + {1'b0, ~head_error};
  wire        accept          = advance_head & ~context_busy;
  wire        drop            = advance_head & context_busy;

  // A descriptor checked in the cycle its context is released is still dropped.
  always @(posedge clk) begin
    if (rst) begin
      busy       <= 256'd0;
      generation <= 512'd0;
    end else begin
      for (i = 0; i < 256; i = i + 1) begin
        if (accept & (head_context == i[7:0])) begin
          busy[i]             <= 1'b1;
          generation[2*i +: 2] <= generation_next;
        end else if (release_valid & (release_context == i[7:0])) begin
          busy[i] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      desc_drop_event <= 1'b0;
    else
      desc_drop_event <= drop;
  end

  // CHECKED DESCRIPTOR
  reg  [7:0]  check_context;
  reg  [1:0]  check_generation;
  reg         check_error;
  reg         check_zero;
  reg  [31:0] check_length;
  reg  [63:0] check_tag;
  reg  [30:0] check_length_minus_one;

  always @(posedge clk) begin
    if (accept) begin
      check_context          <= head_context;
      check_generation       <= generation_next;
      check_error            <= head_error;
      check_zero             <= (head_length == 32'd0);
      check_length           <= head_length;
      check_tag              <= head_tag;
      check_length_minus_one <= head_length[30:0] - 31'd1;
    end
  end

  // STRIPE EXPONENT
  // e is the least value not below STRIPE_SIZE with length <= 32 x 2^e, from
  // the bit length of length - 1.
  reg  [4:0]  length_bits;

  always @* begin
    length_bits = 5'd0;
    for (i = 0; i < 31; i = i + 1) begin
      if (check_length_minus_one[i])
        length_bits = i[4:0] + 5'd1;
    end
  end

  wire        wide            = ~check_zero & ({1'b0, length_bits} > {1'b0, stripe_exponent} + 6'd5);
  wire [4:0]  exponent_chosen = wide ? (length_bits - 5'd5) : stripe_exponent;

  reg  [7:0]  size_context;
  reg  [1:0]  size_generation;
  reg         size_error;
  reg         size_zero;
  reg  [31:0] size_length;
  reg  [63:0] size_tag;
  reg  [30:0] size_length_minus_one;
  reg  [4:0]  size_exponent;

  always @(posedge clk) begin
    if (advance_check) begin
      size_context          <= check_context;
      size_generation       <= check_generation;
      size_error            <= check_error;
      size_zero             <= check_zero;
      size_length           <= check_length;
      size_tag              <= check_tag;
      size_length_minus_one <= check_length_minus_one;
      size_exponent         <= check_error ? 5'd0 : exponent_chosen;
    end
  end

  // STRIPE COUNT AND LAST STRIPE
  wire [4:0]  stripes_minus_one = size_length_minus_one[size_exponent +: 5];
  reg  [25:0] exponent_mask;

  always @* begin
    for (i = 0; i < 26; i = i + 1)
      exponent_mask[i] = (i < size_exponent);
  end

  wire no_stripes = size_error | size_zero;

  reg  [31:0] message_length;
  reg  [63:0] message_tag;
  reg         message_error;

  always @(posedge clk) begin
    if (advance_size) begin
      message_context    <= size_context;
      message_generation <= size_generation;
      message_count      <= no_stripes ? 6'd0 : {1'b0, stripes_minus_one[4:0]} + 6'd1;
      message_exponent   <= size_exponent;
      message_last_bytes <= size_length_minus_one[25:0] & exponent_mask;
      message_length     <= size_length;
      message_tag        <= size_tag;
      message_error      <= size_error;
    end
  end

  assign message_row = {18'd0,
                        message_error,
                        message_count,
                        message_exponent,
                        message_generation,
                        message_length,
                        message_tag};

  // WINDOW ENTRIES PROMISED
  // Descriptors past the pin register each hold a window entry until their record is queued.
  reg  [6:0] committed;
  wire [6:0] committed_next = committed + {6'd0, take} - {6'd0, drop} - {6'd0, release_valid};

  wire descriptor_valid_next = (descriptor_valid & ~descriptor_used) | take;
  wire spare_valid_next      = (spare_valid & ~advance_head) | to_spare;
  wire check_valid_next      = (check_valid & ~advance_check) | accept;
  wire size_valid_next       = (size_valid & ~advance_size) | advance_check;
  wire message_valid_next    = (message_valid & ~message_taken) | advance_size;

  always @(posedge clk) begin
    if (rst) begin
      descriptor_valid <= 1'b0;
      spare_valid      <= 1'b0;
      check_valid      <= 1'b0;
      size_valid       <= 1'b0;
      message_valid    <= 1'b0;
      committed        <= 7'd0;
      host_desc_ready  <= 1'b0;
    end else begin
      descriptor_valid <= descriptor_valid_next;
      spare_valid      <= spare_valid_next;
      check_valid      <= check_valid_next;
      size_valid       <= size_valid_next;
      message_valid    <= message_valid_next;
      committed        <= committed_next;
      host_desc_ready  <= ~walk_hold & ~(spare_valid_next & descriptor_valid_next) & (committed_next < WINDOW_DEPTH);
    end
  end

endmodule
