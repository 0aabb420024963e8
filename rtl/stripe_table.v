// Stripe table row per context in four single-port SRAM segments of eight stripes.
module stripe_table (
  input  wire         clk,

  input  wire [3:0]   plan_write,
  input  wire [1:0]   plan_segment,
  input  wire [7:0]   plan_address,
  input  wire [127:0] plan_data,

  input  wire         walk_active,
  input  wire         walk_read,
  input  wire         walk_write,
  input  wire [7:0]   walk_address,
  input  wire [511:0] walk_data,
  output wire [511:0] read_data
);

  // The planner is paused for the whole walk, so the walk owns the data and
  // address paths from a flop and only the enables wait for a command.
  wire       walk_access = walk_read | walk_write;
  wire [7:0] address     = walk_active ? walk_address : plan_address;

  // Segments past the last stripe are written with no issued stripe.
  wire [127:0] plan_segment_data [0:3];

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_segment
      assign plan_segment_data[k] = {plan_data[127:96], (plan_segment == k) ? plan_data[95:0] : 96'd0};
    end
  endgenerate

  sram_256x128 u_ram0 (
    .clk    (clk),
    .enable (plan_write[0] | walk_access),
    .write  (plan_write[0] | walk_write),
    .addr   (address),
    .wdata  (walk_active ? walk_data[127:0] : plan_segment_data[0]),
    .rdata  (read_data[127:0])
  );

  sram_256x128 u_ram1 (
    .clk    (clk),
    .enable (plan_write[1] | walk_access),
    .write  (plan_write[1] | walk_write),
    .addr   (address),
    .wdata  (walk_active ? walk_data[255:128] : plan_segment_data[1]),
    .rdata  (read_data[255:128])
  );

  sram_256x128 u_ram2 (
    .clk    (clk),
    .enable (plan_write[2] | walk_access),
    .write  (plan_write[2] | walk_write),
    .addr   (address),
    .wdata  (walk_active ? walk_data[383:256] : plan_segment_data[2]),
    .rdata  (read_data[383:256])
  );

  sram_256x128 u_ram3 (
    .clk    (clk),
    .enable (plan_write[3] | walk_access),
    .write  (plan_write[3] | walk_write),
    .addr   (address),
    .wdata  (walk_active ? walk_data[511:384] : plan_segment_data[3]),
    .rdata  (read_data[511:384])
  );

endmodule
