// Core-side registers of the register map, with the event counters and the progress word read.
module config_registers (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        cmd_valid,
  input  wire        cmd_write,
  input  wire [15:0] cmd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] cmd_wdata,          // [31:24] is never stored
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         cmd_done,
  output reg  [31:0] cmd_rdata,
  output reg         cmd_error,
  output wire [3:0]  rail_enable,
  output wire [4:0]  stripe_exponent,
  output wire [23:0] rail_timeout,
  output wire [15:0] rail_weight,
  output reg  [3:0]  rail_release,
  input  wire [3:0]  rail_up,
  input  wire [3:0]  rail_fenced,
  input  wire [3:0]  rail_down_seen,
  input  wire        walk_busy,
  input  wire [6:0]  window_used,
  input  wire [5:0]  records_queued,
  input  wire        desc_drop_event,
  input  wire [3:0]  stale_event,
  input  wire [3:0]  dup_event,
  output reg         progress_read_request,
  output reg  [7:0]  progress_read_context,
  output reg  [1:0]  progress_read_rail,
  input  wire        progress_read_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] progress_read_data  // [63:60] is zero
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam [15:0] ADDR_ENGINE_ID       = 16'h0000;
  localparam [15:0] ADDR_RAIL_ENABLE     = 16'h0004;
  localparam [15:0] ADDR_STRIPE_SIZE     = 16'h0008;
  localparam [15:0] ADDR_RAIL_TIMEOUT    = 16'h000C;
  localparam [15:0] ADDR_RAIL_WEIGHT     = 16'h0010;
  localparam [15:0] ADDR_RAIL_RELEASE    = 16'h0014;
  localparam [15:0] ADDR_ENGINE_STATUS   = 16'h0018;
  localparam [15:0] ADDR_DESC_DROP_COUNT = 16'h0020;
  localparam [15:0] ADDR_PROGRESS_SELECT = 16'h0100;
  localparam [15:0] ADDR_PROGRESS_LO     = 16'h0104;
  localparam [15:0] ADDR_PROGRESS_HI     = 16'h0108;
  localparam [15:0] ADDR_PROGRESS_SEQ    = 16'h010C;
  localparam [31:0] ENGINE_ID            = 32'h52445A01;
  localparam        COUNTERS             = 9;

  reg  [3:0]             rail_enable_q;
  reg  [4:0]             stripe_exponent_q;
  reg  [23:0]            rail_timeout_q;
  reg  [15:0]            rail_weight_q;
  reg  [9:0]             progress_select;
  reg  [7:0]             progress_bytes_high;
  reg  [19:0]            progress_sequence;
  reg  [15:0]            count_read;
  wire [16*COUNTERS-1:0] count;             // DESC_DROP_COUNT, RAIL_STALE_COUNT 0 to 3, RAIL_DUP_COUNT 0 to 3
  wire [COUNTERS-1:0]    count_event;
  wire [COUNTERS-1:0]    count_hit;
  wire                   rail_enable_clk;
  wire                   stripe_exponent_clk;
  wire                   rail_timeout_clk;
  wire                   rail_weight_clk;
  wire                   progress_select_clk;
  wire                   progress_word_clk;
  integer                i;

  // ADDRESS DECODE
  wire hit_engine_id       = cmd_addr == ADDR_ENGINE_ID;
  wire hit_rail_enable     = cmd_addr == ADDR_RAIL_ENABLE;
  wire hit_stripe_size     = cmd_addr == ADDR_STRIPE_SIZE;
  wire hit_rail_timeout    = cmd_addr == ADDR_RAIL_TIMEOUT;
  wire hit_rail_weight     = cmd_addr == ADDR_RAIL_WEIGHT;
  wire hit_rail_release    = cmd_addr == ADDR_RAIL_RELEASE;
  wire hit_engine_status   = cmd_addr == ADDR_ENGINE_STATUS;
  wire hit_progress_select = cmd_addr == ADDR_PROGRESS_SELECT;
  wire hit_progress_lo     = cmd_addr == ADDR_PROGRESS_LO;
  wire hit_progress_hi     = cmd_addr == ADDR_PROGRESS_HI;
  wire hit_progress_seq    = cmd_addr == ADDR_PROGRESS_SEQ;

  wire read_only = hit_engine_id || hit_engine_status || hit_progress_lo || hit_progress_hi || hit_progress_seq;
  wire mapped = read_only || hit_rail_enable || hit_stripe_size || hit_rail_timeout || hit_rail_weight
             || hit_rail_release || hit_progress_select || (|count_hit);

  // WRITE CHECKS
  wire       stripe_legal = cmd_wdata[4:0] >= 5'd6 && cmd_wdata[4:0] <= 5'd26;
  wire       weight_legal = (|cmd_wdata[3:0]) && (|cmd_wdata[7:4]) && (|cmd_wdata[11:8]) && (|cmd_wdata[15:12]);
  wire [3:0] release_ready = rail_fenced & rail_down_seen & rail_up;
  wire [3:0] release_fenced = cmd_wdata[3:0] & rail_fenced;
  wire       release_legal = (release_fenced & ~release_ready) == 4'b0;

  wire illegal_value = (hit_stripe_size && !stripe_legal)
                    || (hit_rail_weight && !weight_legal)
                    || (hit_rail_release && !release_legal);
  wire request_error = !mapped || (cmd_write && (read_only || illegal_value));
  wire write_accepted = cmd_valid && cmd_write && !request_error;
  wire progress_start = cmd_valid && !cmd_write && hit_progress_lo;

  // CONFIGURATION REGISTERS
  // Every gate opens during reset so that the synchronous reset reaches its registers.
  clock_gate u_gate_rail_enable (
    .clk         (clk),
    .enable      (rst || (write_accepted && hit_rail_enable)),
    .test_enable (scan_en),
    .gated_clk   (rail_enable_clk)
  );

  always @(posedge rail_enable_clk) begin
    if (rst)
      rail_enable_q <= 4'hF;
    else
      rail_enable_q <= cmd_wdata[3:0];
  end

  clock_gate u_gate_stripe_size (
    .clk         (clk),
    .enable      (rst || (write_accepted && hit_stripe_size)),
    .test_enable (scan_en),
    .gated_clk   (stripe_exponent_clk)
  );

  always @(posedge stripe_exponent_clk) begin
    if (rst)
      stripe_exponent_q <= 5'd12;
    else
      stripe_exponent_q <= cmd_wdata[4:0];
  end

  clock_gate u_gate_rail_timeout (
    .clk         (clk),
    .enable      (rst || (write_accepted && hit_rail_timeout)),
    .test_enable (scan_en),
    .gated_clk   (rail_timeout_clk)
  );

  always @(posedge rail_timeout_clk) begin
    if (rst)
      rail_timeout_q <= 24'h010000;
    else
      rail_timeout_q <= cmd_wdata[23:0];
  end

  clock_gate u_gate_rail_weight (
    .clk         (clk),
    .enable      (rst || (write_accepted && hit_rail_weight)),
    .test_enable (scan_en),
    .gated_clk   (rail_weight_clk)
  );

  always @(posedge rail_weight_clk) begin
    if (rst)
      rail_weight_q <= 16'h1111;
    else
      rail_weight_q <= cmd_wdata[15:0];
  end

  clock_gate u_gate_progress_select (
    .clk         (clk),
    .enable      (rst || (write_accepted && hit_progress_select)),
    .test_enable (scan_en),
    .gated_clk   (progress_select_clk)
  );

  always @(posedge progress_select_clk) begin
    if (rst)
      progress_select <= 10'b0;
    else
      progress_select <= cmd_wdata[9:0];
  end

  assign rail_enable = rail_enable_q;
  assign stripe_exponent = stripe_exponent_q;
  assign rail_timeout = rail_timeout_q;
  assign rail_weight = rail_weight_q;

  // RAIL RELEASE
  always @(posedge clk) begin
    if (rst)
      rail_release <= 4'b0;
    else
      rail_release <= {4{write_accepted && hit_rail_release}} & release_fenced;
  end

  // EVENT COUNTERS
  // A clear and an event in the same cycle leave the counter at zero.
  assign count_event = {dup_event, stale_event, desc_drop_event};

  genvar k;
  generate
    for (k = 0; k < COUNTERS; k = k + 1) begin : g_counter
      localparam [15:0] ADDRESS = ADDR_DESC_DROP_COUNT + 4 * k;

      wire       clear = write_accepted && count_hit[k];
      wire       counter_clk;
      reg [15:0] value;

      assign count_hit[k] = cmd_addr == ADDRESS;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (rst || count_event[k] || clear),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always @(posedge counter_clk) begin
        if (rst || clear)
          value <= 16'b0;
        else if (value != 16'hFFFF)
          value <= value + 16'd1;
      end

      assign count[16*k +: 16] = value;
    end
  endgenerate

  always @(*) begin
    count_read = 16'b0;
    for (i = 0; i < COUNTERS; i = i + 1)
      count_read = count_read | ({16{count_hit[i]}} & count[16*i +: 16]);
  end

  // PROGRESS WORD
  // The request holds until progress_read_done, and the response leaves with that pulse.
  always @(posedge clk) begin
    if (rst)
      progress_read_request <= 1'b0;
    else if (progress_start)
      progress_read_request <= 1'b1;
    else if (progress_read_done)
      progress_read_request <= 1'b0;
  end

  always @(*) begin
    progress_read_context = progress_select[7:0];
    progress_read_rail = progress_select[9:8];
  end

  clock_gate u_gate_progress_word (
    .clk         (clk),
    .enable      (rst || progress_read_done),
    .test_enable (scan_en),
    .gated_clk   (progress_word_clk)
  );

  always @(posedge progress_word_clk) begin
    if (rst) begin
      progress_bytes_high <= 8'b0;
      progress_sequence <= 20'b0;
    end else begin
      progress_bytes_high <= progress_read_data[39:32];
      progress_sequence <= progress_read_data[59:40];
    end
  end

  // READ DATA
  wire [31:0] read_value = ({32{hit_engine_id}} & ENGINE_ID)
                         | ({32{hit_rail_enable}} & {28'b0, rail_enable_q})
                         | ({32{hit_stripe_size}} & {27'b0, stripe_exponent_q})
                         | ({32{hit_rail_timeout}} & {8'b0, rail_timeout_q})
                         | ({32{hit_rail_weight}} & {16'b0, rail_weight_q})
                         | ({32{hit_rail_release}} & {24'b0, rail_down_seen, rail_fenced})
                         | ({32{hit_engine_status}} & {10'b0, records_queued, 1'b0, window_used, 3'b0, walk_busy, rail_up})
                         | ({32{hit_progress_select}} & {22'b0, progress_select})
                         | ({32{hit_progress_hi}} & {24'b0, progress_bytes_high})
                         | ({32{hit_progress_seq}} & {12'b0, progress_sequence})
                         | {16'b0, count_read};

  // RESPONSE
  always @(posedge clk) begin
    if (rst) begin
      cmd_done <= 1'b0;
      cmd_error <= 1'b0;
      cmd_rdata <= 32'b0;
    end else if (progress_read_done) begin
      cmd_done <= 1'b1;
      cmd_error <= 1'b0;
      cmd_rdata <= progress_read_data[31:0];
    end else begin
      cmd_done <= cmd_valid && !progress_start;
      cmd_error <= cmd_valid && request_error;
      cmd_rdata <= {32{cmd_valid && !cmd_write && !request_error}} & read_value;
    end
  end

endmodule
