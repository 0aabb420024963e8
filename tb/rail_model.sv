`timescale 1ns/1ps

module rail_model
  import rendezvous_tb_pkg::*;
(
  input  logic        clk,
  input  logic [1:0]  rail,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [45:0] cmd_data,
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [63:0] cpl_data,
  output logic        up
);

  logic             offer_valid = 0;
  rail_completion_t offer;
  logic [19:0]      offer_sequence;

  initial begin
    cmd_ready = 0;
    cpl_valid = 0;
    cpl_data = '0;
    up = 0;
  end

  function automatic rail_completion_t completion_for(logic [45:0] command);
    rail_completion_t item;
    int key = int'(command[7:0]) * 32 + int'(command[14:10]);
    item.context_id = command[7:0];
    item.generation = command[9:8];
    item.stripe = command[14:10];
    item.bytes = 27'(command[45:20]) + 27'd1;
    item.status = rail_status[rail];
    if (status_for_stripe.exists(key)) begin
      item.status = status_for_stripe[key];
      status_for_stripe.delete(key);
    end
    item.due = cycle + longint'($urandom_range(rail_latency_max[rail], rail_latency_min[rail]));
    item.repeat_of = 0;
    return item;
  endfunction

  always @(posedge clk) begin
    logic next_offer;

    // COMMANDS
    if (cmd_valid && cmd_ready) begin
      rail_queue[rail].push_back(completion_for(cmd_data));
      rail_taken_commands[rail]++;
    end
    cmd_ready <= rail_up[rail] && ($urandom_range(99) < rail_ready_pct[rail]);

    // COMPLETIONS
    next_offer = offer_valid;
    if (offer_valid && cpl_ready) begin
      next_offer = 0;
      if (rail_repeat[rail] && !offer.repeat_of) begin
        offer.repeat_of = 1;
        rail_queue[rail].push_front(offer);
      end
    end
    if (!next_offer && !rail_hold[rail] && rail_up[rail] && rail_queue[rail].size() > 0 &&
        rail_queue[rail][0].due <= cycle) begin
      offer = rail_queue[rail].pop_front();
      offer_sequence = rail_sequence[rail];
      rail_sequence[rail] = rail_sequence[rail] + 20'd1;
      next_offer = 1;
    end
    offer_valid <= next_offer;
    rail_offering[rail] = next_offer;
    cpl_valid <= next_offer;
    cpl_data <= next_offer ? {offer_sequence, offer.bytes, offer.status, offer.stripe, offer.generation, offer.context_id}
                           : 64'h0;
    up <= rail_up[rail];
  end

endmodule
