// Per-rail stripe command FIFO with its output register at the east pins.
module command_queue (
  input  wire        clk,
  input  wire        rst,

  input  wire        fenced,
  input  wire        rail_up,

  input  wire        write,
  input  wire [45:0] write_data,
  output wire        space,

  output reg         rail_cmd_valid,
  input  wire        rail_cmd_ready,
  output reg  [45:0] rail_cmd_data,
  output reg         taken
);

  // WRITE SIDE
  reg  [4:0] write_pointer;
  reg  [4:0] read_pointer;
  reg  [5:0] count;
  reg        full;
  reg        almost_full;

  // A rail that is down is fenced in the next cycle, so it is flushed at once.
  // A flush in the same cycle as a write wins.
  wire flush        = fenced | ~rail_up;
  wire write_accept = write & ~flush;

  // The write in flight from the planner or the walk is not yet in the count.
  assign space = ~full & ~(almost_full & write);

  // READ SIDE
  reg         read_inflight;
  reg         hold_valid;
  reg  [45:0] hold_data;
  wire [45:0] read_data;

  wire take      = rail_cmd_valid & rail_cmd_ready;
  wire arrive    = read_inflight & ~flush;
  wire [1:0] slots_used = {1'b0, rail_cmd_valid} + {1'b0, hold_valid} + {1'b0, read_inflight};
  wire room      = (slots_used < 2'd2) | ((slots_used == 2'd2) & take);
  wire read      = ~flush & (count != 6'd0) & room;

  wire [5:0] count_next = count + {5'd0, write_accept} - {5'd0, read};

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      count         <= 6'd0;
      full          <= 1'b0;
      almost_full   <= 1'b0;
    end else if (flush) begin
      read_pointer  <= write_pointer;
      count         <= 6'd0;
      full          <= 1'b0;
      almost_full   <= 1'b0;
    end else begin
      if (write_accept)
        write_pointer <= write_pointer + 5'd1;
      if (read)
        read_pointer <= read_pointer + 5'd1;
      count       <= count_next;
      full        <= (count_next == 6'd32);
      almost_full <= (count_next == 6'd31);
    end
  end

  // OUTPUT REGISTER
  // A fenced rail keeps the command on the pins until it is taken or the rail goes down.
  always @(posedge clk) begin
    if (rst) begin
      rail_cmd_valid <= 1'b0;
      hold_valid     <= 1'b0;
      read_inflight  <= 1'b0;
    end else begin
      read_inflight <= read;
      if (flush) begin
        rail_cmd_valid <= rail_cmd_valid & ~rail_cmd_ready & rail_up;
        hold_valid     <= 1'b0;
      end else if (rail_cmd_valid & ~rail_cmd_ready) begin
        hold_valid <= hold_valid | arrive;
      end else begin
        rail_cmd_valid <= hold_valid | arrive;
        hold_valid     <= hold_valid & arrive;
      end
    end
  end

  wire out_open = ~flush & ~(rail_cmd_valid & ~rail_cmd_ready);

  always @(posedge clk) begin
    if (out_open & hold_valid)
      rail_cmd_data <= hold_data;
    else if (out_open & arrive)
      rail_cmd_data <= read_data;
  end

  always @(posedge clk) begin
    if (arrive & (~hold_valid | out_open))
      hold_data <= read_data;
  end

  always @(posedge clk) begin
    taken <= take;
  end

  regfile_32x46 u_fifo (
    .clk          (clk),
    .read_enable  (read),
    .read_addr    (read_pointer),
    .rdata        (read_data),
    .write_enable (write_accept),
    .write_addr   (write_pointer),
    .wdata        (write_data)
  );

endmodule
