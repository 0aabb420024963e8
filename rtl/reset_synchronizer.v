// Synchronous active-high reset from an asynchronous active-low reset pin.
module reset_synchronizer (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst
);

  wire rst_n_sync;

  synchronizer u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Test patterns drive the reset straight from the pin.
  assign rst = test_mode ? ~rst_n : ~rst_n_sync;

endmodule
