// Shifts a walking and a pseudo-random pattern through every scan chain of the netlist at once.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 8;
  localparam MARGIN = 20;
  localparam MAX_CYCLES = 1 << 16;
  localparam MAX_REPORTS = 5;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // Both clocks run at 10 ns in phase, so every chain shifts on the same edge.
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  wire         host_desc_ready;
  wire         host_cpl_valid;
  wire [127:0] host_cpl_data;
  wire [3:0]   rail_cmd_valid;
  wire [183:0] rail_cmd_data;
  wire [3:0]   rail_cpl_ready;
  wire [3:0]   status_rail_fenced;
  wire         reg_ack;
  wire         reg_error;
  wire [31:0]  reg_rdata;

  rendezvous_engine dut (
    .clk                (clk),
    .reg_clk            (reg_clk),
    .rst_n              (1'b1),
    .reg_rst_n          (1'b1),
    .host_desc_valid    (1'b0),
    .host_desc_ready    (host_desc_ready),
    .host_desc_data     (256'h0),
    .host_cpl_valid     (host_cpl_valid),
    .host_cpl_ready     (1'b0),
    .host_cpl_data      (host_cpl_data),
    .rail_cmd_valid     (rail_cmd_valid),
    .rail_cmd_ready     (4'h0),
    .rail_cmd_data      (rail_cmd_data),
    .rail_cpl_valid     (4'h0),
    .rail_cpl_ready     (rail_cpl_ready),
    .rail_cpl_data      (256'h0),
    .status_rail_up     (4'h0),
    .status_rail_fenced (status_rail_fenced),
    .reg_req            (1'b0),
    .reg_write          (1'b0),
    .reg_addr           (16'h0),
    .reg_wdata          (32'h0),
    .reg_ack            (reg_ack),
    .reg_error          (reg_error),
    .reg_rdata          (reg_rdata),
    .scan_en            (1'b1),
    .test_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // CHAIN TABLE
  integer length [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer longest;
  integer walk_cycles;
  integer cycles;
  reg ready = 1'b1;

  task read_chains;
    reg [1023:0] path;
    integer file;
    integer chain;
    integer fields;
    integer row;
  begin
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAILED: no +chains=FILE given");
      ready = 1'b0;
    end
    file = 0;
    if (ready) begin
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("SCAN SHIFT FAILED: cannot open %0s", path);
        ready = 1'b0;
      end
    end
    longest = 0;
    for (row = 0; ready && row < CHAINS; row = row + 1) begin
      fields = $fscanf(file, "%d %d %d\n", chain, length[row], inverted[row]);
      if (fields != 3 || chain != row || length[row] < 1) begin
        $display("SCAN SHIFT FAILED: line %0d of %0s is not a chain row", row + 1, path);
        ready = 1'b0;
      end else if (length[row] > longest) begin
        longest = length[row];
      end
    end
    if (file != 0)
      $fclose(file);
  end
  endtask

  // PATTERNS
  // The walking pattern runs longest + MARGIN cycles, then the pseudo-random one as long, and
  // zeros follow until the last random bit has left the longest chain.
  reg sent [0:CHAINS-1][0:MAX_CYCLES-1];

  task build_patterns;
    reg [30:0] lfsr;
    integer chain;
    integer cycle;
  begin
    walk_cycles = longest + MARGIN;
    cycles = 2 * walk_cycles + longest;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAILED: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      ready = 1'b0;
    end
    for (chain = 0; ready && chain < CHAINS; chain = chain + 1) begin
      lfsr = 31'h2545_F491 ^ (31'h0137_9BDF * (chain + 1));
      if (lfsr == 0)
        lfsr = 31'h1;
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        if (cycle < walk_cycles) begin
          // Each chain's one is offset, so data crossing between chains shows.
          sent[chain][cycle] = ((cycle + 3 * chain) % 17) == 0;
        end else if (cycle < 2 * walk_cycles) begin
          sent[chain][cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[3], lfsr[30:1]};
        end else begin
          sent[chain][cycle] = 1'b0;
        end
      end
    end
  end
  endtask

  // SHIFT AND COMPARE
  // scan_out is sampled and scan_in driven at the falling edge, away from the shifting edge.
  integer errors [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer failed;

  initial begin : shift
    integer chain;
    integer cycle;
    reg expected;

    read_chains;
    if (ready)
      build_patterns;
    if (!ready) begin
      $finish;
      disable shift;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain] = 0;
      unknown[chain] = 0;
    end
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ (inverted[chain] != 0);
          if (scan_out[chain] !== expected) begin
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
              unknown[chain] = unknown[chain] + 1;
            if (errors[chain] < MAX_REPORTS)
              $display("ERROR: scan_out[%0d] is %b at cycle %0d, expected %b (bit %0d shifted in)",
                       chain, scan_out[chain], cycle, expected, cycle - length[chain]);
            errors[chain] = errors[chain] + 1;
          end
        end
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // RESULTS
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches, %0d unknown",
               chain, length[chain], cycles - length[chain], errors[chain], unknown[chain]);
      if (errors[chain] > 0)
        failed = 1;
    end
    $display("%0d shift cycles", cycles);
    if (failed)
      $display("SCAN SHIFT FAILED: scan_out differs from the shifted pattern");
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
