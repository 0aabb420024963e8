// Rail completion capture register and skid slot behind a registered ready.
module completion_port (
  input  wire        clk,
  input  wire        rst,

  input  wire        rail_cpl_valid,
  output reg         rail_cpl_ready,
  input  wire [63:0] rail_cpl_data,

  input  wire        steal,        // progress read takes this cycle's slot
  output wire        head_valid,
  output wire [63:0] head_data,
  output wire        merge_valid,
  output wire        taken
);

  // PIN CAPTURE
  // The pins go straight into these flops, without reset or enable, because
  // the completion inputs leave only about 420 ps inside the block.
  reg        capture_valid;
  reg [63:0] capture_data;
  reg        capture_ready;   // ready as it was driven in the capture cycle

  always @(posedge clk) begin
    capture_valid <= rail_cpl_valid;
    capture_data  <= rail_cpl_data;
    capture_ready <= rail_cpl_ready;
  end

  assign taken = capture_valid & capture_ready;

  // SKID SLOT
  // The capture register and this slot form the two entries. A steal holds the
  // head for one cycle and ready drops for the next one, so the slot drains in
  // the cycle without a transfer.
  reg        skid_valid;
  reg [63:0] skid_data;

  assign head_valid  = skid_valid | taken;
  assign head_data   = skid_valid ? skid_data : capture_data;
  assign merge_valid = head_valid & ~steal;

  always @(posedge clk) begin
    if (rst)
      skid_valid <= 1'b0;
    else if (skid_valid)
      skid_valid <= steal | taken;
    else
      skid_valid <= steal & taken;
  end

  always @(posedge clk) begin
    if (~(skid_valid & steal))
      skid_data <= capture_data;
  end

  // READY
  always @(posedge clk) begin
    if (rst)
      rail_cpl_ready <= 1'b0;
    else
      rail_cpl_ready <= ~steal;
  end

endmodule
