// Per-rail acknowledged bytes and last sequence for every context, kept by read-modify-write.
module progress_counter (
  input  wire        clk,
  input  wire        rst,

  input  wire        head_valid,
  input  wire [7:0]  head_context,
  input  wire [26:0] head_bytes,
  input  wire [19:0] head_sequence,
  output wire        steal,

  input  wire        merged_new,
  input  wire        merged_first,

  input  wire        read_request,
  input  wire [7:0]  read_context,
  output reg         read_done,
  output reg  [63:0] read_data
);

  // REGISTER READ SLOT
  reg       read_issued;
  reg [3:0] read_wait;

  wire read_pending    = read_request & ~read_issued;
  wire read_overdue    = read_wait[3];   // waited 8 cycles
  assign steal         = read_pending & head_valid & read_overdue;
  wire completion_slot = head_valid & ~steal;
  wire register_slot   = read_pending & (~head_valid | read_overdue);

  always @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_wait   <= 4'd0;
    end else begin
      read_issued <= read_request & (read_issued | register_slot);
      if (~read_pending | register_slot)
        read_wait <= 4'd0;
      else
        read_wait <= read_wait + 4'd1;
    end
  end

  // READ
  wire [7:0]  p0_context = completion_slot ? head_context : read_context;
  wire        p0_read    = completion_slot | register_slot;
  wire [63:0] bank0_data;
  wire [63:0] bank1_data;

  reg         p1_completion;
  reg         p1_register;
  reg [7:0]   p1_context;
  reg [26:0]  p1_bytes;
  reg [19:0]  p1_sequence;

  always @(posedge clk) begin
    if (rst) begin
      p1_completion <= 1'b0;
      p1_register   <= 1'b0;
    end else begin
      p1_completion <= completion_slot;
      p1_register   <= register_slot;
    end
  end

  always @(posedge clk) begin
    p1_context  <= p0_context;
    p1_bytes    <= head_bytes;
    p1_sequence <= head_sequence;
  end

  // STORED WORD AND FORWARDING
  reg         p2_write;
  reg         p2_register;
  reg         p2_first;
  reg [7:0]   p2_context;
  reg [26:0]  p2_bytes;
  reg [19:0]  p2_sequence;
  reg [63:0]  p2_stored;
  reg         p2_from_w1;
  reg         p2_from_w2;
  reg         p2_from_macro;

  reg         w1_valid;
  reg [7:0]   w1_context;
  reg [63:0]  w1_word;
  reg [63:0]  w2_word;

  always @(posedge clk) begin
    if (rst) begin
      p2_write    <= 1'b0;
      p2_register <= 1'b0;
    end else begin
      p2_write    <= p1_completion & merged_new;
      p2_register <= p1_register;
    end
  end

  // A word written in the last two cycles is not in the macro yet when this read was made.
  wire forward1 = p2_write & (p2_context == p1_context);
  wire forward2 = w1_valid & (w1_context == p1_context);

  always @(posedge clk) begin
    p2_first      <= merged_first;
    p2_context    <= p1_context;
    p2_bytes      <= p1_bytes;
    p2_sequence   <= p1_sequence;
    p2_stored     <= p1_context[7] ? bank1_data : bank0_data;
    p2_from_w1    <= forward1;
    p2_from_w2    <= ~forward1 & forward2;
    p2_from_macro <= ~forward1 & ~forward2;
  end

  // ADD
  // Each source has its own adder, so the forwarding select comes after the carry chain.
  wire [39:0] sum_w1      = w1_word[39:0] + {13'd0, p2_bytes};
  wire [39:0] sum_w2      = w2_word[39:0] + {13'd0, p2_bytes};
  wire [39:0] sum_macro   = p2_stored[39:0] + {13'd0, p2_bytes};
  wire [39:0] sum_forward = ({40{p2_from_w1}} & sum_w1)
                          | ({40{p2_from_w2}} & sum_w2)
                          | ({40{p2_from_macro}} & sum_macro);
  wire [39:0] total_bytes = p2_first ? {13'd0, p2_bytes} : sum_forward;
  wire [63:0] write_word  = {4'd0, p2_sequence, total_bytes};
  wire [63:0] current_word = ({64{p2_from_w1}} & w1_word)
                           | ({64{p2_from_w2}} & w2_word)
                           | ({64{p2_from_macro}} & p2_stored);

  always @(posedge clk) begin
    if (rst)
      w1_valid <= 1'b0;
    else
      w1_valid <= p2_write;
  end

  always @(posedge clk) begin
    w1_context <= p2_context;
    w1_word    <= write_word;
    w2_word    <= w1_word;
  end

  // REGISTER READ RESULT
  always @(posedge clk) begin
    if (rst)
      read_done <= 1'b0;
    else
      read_done <= p2_register;
  end

  always @(posedge clk) begin
    if (p2_register)
      read_data <= current_word;
  end

  // BANKS (context bit 7)
  regfile_128x64 u_bank0 (
    .clk          (clk),
    .read_enable  (p0_read & ~p0_context[7]),
    .read_addr    (p0_context[6:0]),
    .rdata        (bank0_data),
    .write_enable (p2_write & ~p2_context[7]),
    .write_addr   (p2_context[6:0]),
    .wdata        (write_word)
  );

  regfile_128x64 u_bank1 (
    .clk          (clk),
    .read_enable  (p0_read & p0_context[7]),
    .read_addr    (p0_context[6:0]),
    .rdata        (bank1_data),
    .write_enable (p2_write & p2_context[7]),
    .write_addr   (p2_context[6:0]),
    .wdata        (write_word)
  );

endmodule
