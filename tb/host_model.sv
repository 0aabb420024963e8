`timescale 1ns/1ps

module host_model
  import rendezvous_tb_pkg::*;
(
  input  logic         clk,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [255:0] desc_data,
  output logic         cpl_ready
);

  initial begin
    desc_valid = 0;
    desc_data = '0;
    cpl_ready = 0;
  end

  // SOURCE
  always @(posedge clk) begin
    if (source_on && descriptor_queue.size() < source_depth) begin
      longint length;
      if (source_min_length >= 0)
        length = source_min_length + longint'($urandom_range(32'(source_max_length - source_min_length), 0));
      else if ($urandom_range(99) < source_zero_pct)
        length = 0;
      else
        length = length_for($urandom_range(source_max_stripes, source_min_stripes), cfg_stripe_size);
      void'(send_new(length));
    end
  end

  always @(posedge clk) begin
    logic presenting;

    // DESCRIPTORS
    presenting = desc_valid;
    if (desc_valid && desc_ready) begin
      void'(descriptor_queue.pop_front());
      presenting = 0;
    end
    if (!presenting && descriptor_queue.size() > 0 && $urandom_range(99) < host_valid_pct)
      presenting = 1;
    desc_valid <= presenting;
    desc_data <= presenting ? descriptor_queue[0] : {8{$urandom}};

    // RECORDS
    cpl_ready <= $urandom_range(99) < host_ready_pct;
  end

endmodule
