// Simulation model of the fakeram_256x128 macro, with the pins of its LEF view.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [127:0] wd_in,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire         ce_in,
  input  wire         clk
);

  reg [127:0] mem [0:255];

  // A write cycle leaves rd_out unchanged, and a cycle without ce_in holds it.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
