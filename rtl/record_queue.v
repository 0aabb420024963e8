// Completion records built from the context row and queued for the host.
module record_queue (
  input  wire         clk,
  input  wire         rst,

  input  wire         pick_valid,
  input  wire [7:0]   pick_context,
  input  wire         pick_error,
  output wire         room,

  output wire         context_read,
  output wire [7:0]   context_address,
  input  wire [109:0] context_row,

  output reg          host_cpl_valid,
  input  wire         host_cpl_ready,
  output reg  [127:0] host_cpl_data,

  output wire [5:0]   records_queued
);

  // CONTEXT READ
  // From the edge that takes the last completion, the merge, the pick, the
  // context read, the FIFO write, the FIFO read and the output register take
  // six edges, so the record can leave at the seventh (eighth after a steal).
  assign context_read    = pick_valid;
  assign context_address = pick_context;

  reg       build_valid;
  reg [7:0] build_context;
  reg       build_error;

  always @(posedge clk) begin
    if (rst)
      build_valid <= 1'b0;
    else
      build_valid <= pick_valid;
  end

  always @(posedge clk) begin
    build_context <= pick_context;
    build_error   <= pick_error;
  end

  // RECORD
  wire [1:0]   status = context_row[109] ? 2'd2 : {1'b0, build_error};
  wire [127:0] record = {9'd0,
                         context_row[108:103],
                         context_row[102:98],
                         status,
                         context_row[97:96],
                         build_context,
                         context_row[95:0]};

  // FIFO POINTERS
  reg  [5:0] write_pointer;
  reg  [5:0] read_pointer;
  reg  [6:0] count;
  reg  [6:0] held;         // records past the pick: building or in the FIFO
  reg  [6:0] undelivered;  // records written and not yet taken by the host

  reg  read_inflight;
  reg  hold_valid;
  reg  [127:0] hold_data;
  wire [127:0] read_data;

  wire take = host_cpl_valid & host_cpl_ready;
  wire [1:0] slots_used = {1'b0, host_cpl_valid} + {1'b0, hold_valid} + {1'b0, read_inflight};
  wire slot_free = (slots_used < 2'd2) | ((slots_used == 2'd2) & take);
  wire read = (count != 7'd0) & slot_free;

  // The pick of the previous cycle is already counted through pick_valid.
  assign room = (held + {6'd0, pick_valid}) < 7'd64;
  assign records_queued = undelivered[6] ? 6'd63 : undelivered[5:0];

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      count         <= 7'd0;
      held          <= 7'd0;
      undelivered   <= 7'd0;
    end else begin
      if (build_valid)
        write_pointer <= write_pointer + 6'd1;
      if (read)
        read_pointer <= read_pointer + 6'd1;
      count       <= count + {6'd0, build_valid} - {6'd0, read};
      held        <= held + {6'd0, pick_valid} - {6'd0, read};
      undelivered <= undelivered + {6'd0, build_valid} - {6'd0, take};
    end
  end

  // OUTPUT REGISTER
  always @(posedge clk) begin
    if (rst) begin
      host_cpl_valid <= 1'b0;
      hold_valid     <= 1'b0;
      read_inflight  <= 1'b0;
    end else begin
      read_inflight <= read;
      if (host_cpl_valid & ~host_cpl_ready) begin
        hold_valid <= hold_valid | read_inflight;
      end else begin
        host_cpl_valid <= hold_valid | read_inflight;
        hold_valid     <= hold_valid & read_inflight;
      end
    end
  end

  wire out_open = ~(host_cpl_valid & ~host_cpl_ready);

  always @(posedge clk) begin
    if (out_open & hold_valid)
      host_cpl_data <= hold_data;
    else if (out_open & read_inflight)
      host_cpl_data <= read_data;
  end

  always @(posedge clk) begin
    if (read_inflight & (~hold_valid | out_open))
      hold_data <= read_data;
  end

  // 64 x 128 bits as two 64-bit halves
  regfile_64x64 u_fifo_lo (
    .clk          (clk),
    .read_enable  (read),
    .read_addr    (read_pointer),
    .rdata        (read_data[63:0]),
    .write_enable (build_valid),
    .write_addr   (write_pointer),
    .wdata        (record[63:0])
  );

  regfile_64x64 u_fifo_hi (
    .clk          (clk),
    .read_enable  (read),
    .read_addr    (read_pointer),
    .rdata        (read_data[127:64]),
    .write_enable (build_valid),
    .write_addr   (write_pointer),
    .wdata        (record[127:64])
  );

endmodule
