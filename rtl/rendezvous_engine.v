// Rendezvous striping engine between the host queue engine and four rail engines.
module rendezvous_engine #(
  parameter WINDOW_DEPTH = 48
) (
  input  wire         clk,
  input  wire         reg_clk,
  input  wire         rst_n,
  input  wire         reg_rst_n,

  input  wire         host_desc_valid,
  output wire         host_desc_ready,
  input  wire [255:0] host_desc_data,

  output wire         host_cpl_valid,
  input  wire         host_cpl_ready,
  output wire [127:0] host_cpl_data,

  output wire [3:0]   rail_cmd_valid,
  input  wire [3:0]   rail_cmd_ready,
  output wire [183:0] rail_cmd_data,

  input  wire [3:0]   rail_cpl_valid,
  output wire [3:0]   rail_cpl_ready,
  input  wire [255:0] rail_cpl_data,

  input  wire [3:0]   status_rail_up,
  output wire [3:0]   status_rail_fenced,

  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [15:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire         reg_error,
  output wire [31:0]  reg_rdata,

  input  wire         scan_en,
  input  wire         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]   scan_out
);

  // The scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // RESETS
  wire rst;
  wire reg_rst;

  reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_synchronizer u_register_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  // REGISTERS
  wire        cmd_valid;
  wire        cmd_write;
  wire [15:0] cmd_addr;
  wire [31:0] cmd_wdata;
  wire        cmd_done;
  wire [31:0] cmd_rdata;
  wire        cmd_error;

  wire [3:0]  rail_enable;
  wire [4:0]  stripe_exponent;
  wire [23:0] rail_timeout;
  wire [15:0] rail_weight;
  wire [3:0]  rail_release;
  wire [3:0]  rail_up;
  wire [3:0]  rail_fenced;
  wire [3:0]  rail_down_seen;
  wire        walk_busy;
  wire [6:0]  window_used;
  wire [5:0]  records_queued;
  wire        desc_drop_event;
  wire [3:0]  stale_event;
  wire [3:0]  dup_event;
  wire        progress_read_request;
  wire [7:0]  progress_read_context;
  wire [1:0]  progress_read_rail;
  wire [3:0]  progress_done;
  wire [63:0] progress_data [0:3];

  register_port u_register_port (
    .reg_clk   (reg_clk),
    .reg_rst   (reg_rst),
    .clk       (clk),
    .rst       (rst),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_error (reg_error),
    .cmd_valid (cmd_valid),
    .cmd_write (cmd_write),
    .cmd_addr  (cmd_addr),
    .cmd_wdata (cmd_wdata),
    .cmd_done  (cmd_done),
    .cmd_rdata (cmd_rdata),
    .cmd_error (cmd_error)
  );

  config_registers u_config_registers (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .cmd_valid             (cmd_valid),
    .cmd_write             (cmd_write),
    .cmd_addr              (cmd_addr),
    .cmd_wdata             (cmd_wdata),
    .cmd_done              (cmd_done),
    .cmd_rdata             (cmd_rdata),
    .cmd_error             (cmd_error),
    .rail_enable           (rail_enable),
    .stripe_exponent       (stripe_exponent),
    .rail_timeout          (rail_timeout),
    .rail_weight           (rail_weight),
    .rail_release          (rail_release),
    .rail_up               (rail_up),
    .rail_fenced           (rail_fenced),
    .rail_down_seen        (rail_down_seen),
    .walk_busy             (walk_busy),
    .window_used           (window_used),
    .records_queued        (records_queued),
    .desc_drop_event       (desc_drop_event),
    .stale_event           (stale_event),
    .dup_event             (dup_event),
    .progress_read_request (progress_read_request),
    .progress_read_context (progress_read_context),
    .progress_read_rail    (progress_read_rail),
    .progress_read_done    (|progress_done),
    .progress_read_data    (progress_data[progress_read_rail])
  );

  // INTAKE AND CONTEXTS
  wire         message_valid;
  wire [7:0]   message_context;
  wire [1:0]   message_generation;
  wire [5:0]   message_count;
  wire [4:0]   message_exponent;
  wire [25:0]  message_last_bytes;
  wire [127:0] message_row;
  wire         planner_accept;
  wire         message_start;

  wire         record_valid;
  wire [7:0]   record_context;
  wire         record_error;
  wire         record_room;
  wire         context_read;
  wire [7:0]   context_read_address;
  // bits above the descriptor error are zero in every context row
  /* verilator lint_off UNUSEDSIGNAL */
  wire [127:0] context_data;
  /* verilator lint_on UNUSEDSIGNAL */

  host_intake #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_host_intake (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .host_desc_valid    (host_desc_valid),
    .host_desc_ready    (host_desc_ready),
    .host_desc_data     (host_desc_data),
    .stripe_exponent    (stripe_exponent),
    .walk_hold          (walk_busy),
    .release_valid      (record_valid),
    .release_context    (record_context),
    .desc_drop_event    (desc_drop_event),
    .message_valid      (message_valid),
    .message_context    (message_context),
    .message_generation (message_generation),
    .message_count      (message_count),
    .message_exponent   (message_exponent),
    .message_last_bytes (message_last_bytes),
    .message_row        (message_row),
    .message_taken      (message_start)
  );

  // The planner starts a message only in the cycle its context write is granted.
  context_store u_context_store (
    .clk           (clk),
    .read_request  (context_read),
    .read_address  (context_read_address),
    .read_data     (context_data),
    .write_request (message_valid & planner_accept),
    .write_address (message_context),
    .write_data    (message_row),
    .write_grant   (message_start)
  );

  // PLANNER AND STRIPE TABLE
  wire [3:0]   queue_space;
  wire [1:0]   choice_rail;
  wire         choice_valid;
  wire         walk_take;
  wire         planner_idle;
  wire [3:0]   waiting_valid;
  wire [27:0]  waiting_entry;
  wire [6:0]   free_index;

  wire         plan_command_valid;
  wire [1:0]   plan_command_rail;
  wire [45:0]  plan_command_data;
  wire [3:0]   plan_table_write;
  wire [1:0]   plan_table_segment;
  wire [7:0]   plan_table_address;
  wire [127:0] plan_table_data;

  wire         walk_active;
  wire         plan_valid;
  wire [6:0]   plan_entry;
  wire [5:0]   plan_count;
  wire         walk_table_read;
  wire         walk_table_write;
  wire [7:0]   walk_table_address;
  wire [511:0] walk_table_data;
  wire [511:0] table_rdata;
  wire         walk_command_valid;
  wire [1:0]   walk_command_rail;
  wire [45:0]  walk_command_data;

  stripe_planner u_stripe_planner (
    .clk                (clk),
    .rst                (rst),
    .message_context    (message_context),
    .message_generation (message_generation),
    .message_count      (message_count),
    .message_exponent   (message_exponent),
    .message_last_bytes (message_last_bytes),
    .accept             (planner_accept),
    .start              (message_start),
    .alloc_index        (free_index),
    .walk_hold          (walk_busy),
    .idle               (planner_idle),
    .waiting_valid      (waiting_valid),
    .waiting_entry      (waiting_entry),
    .current_valid      (plan_valid),
    .current_entry      (plan_entry),
    .planned_count      (plan_count),
    .rail_enable        (rail_enable),
    .rail_up            (rail_up),
    .rail_fenced        (rail_fenced),
    .rail_weight        (rail_weight),
    .queue_space        (queue_space),
    .choice_rail        (choice_rail),
    .choice_valid       (choice_valid),
    .walk_take          (walk_take),
    .command_valid      (plan_command_valid),
    .command_rail       (plan_command_rail),
    .command_data       (plan_command_data),
    .table_write        (plan_table_write),
    .table_segment      (plan_table_segment),
    .table_address      (plan_table_address),
    .table_row          (plan_table_data)
  );

  stripe_table u_stripe_table (
    .clk          (clk),
    .plan_write   (plan_table_write),
    .plan_segment (plan_table_segment),
    .plan_address (plan_table_address),
    .plan_data    (plan_table_data),
    .walk_active  (walk_active),
    .walk_read    (walk_table_read),
    .walk_write   (walk_table_write),
    .walk_address (walk_table_address),
    .walk_data    (walk_table_data),
    .read_data    (table_rdata)
  );

  // COMMAND QUEUES
  // The planner and the walk never write in the same cycle.
  wire [45:0] queue_data = walk_command_valid ? walk_command_data : plan_command_data;
  wire [3:0]  queue_write;
  wire [3:0]  cmd_taken;

  assign queue_write[0] = (plan_command_valid & (plan_command_rail == 2'd0)) | (walk_command_valid & (walk_command_rail == 2'd0));
  assign queue_write[1] = (plan_command_valid & (plan_command_rail == 2'd1)) | (walk_command_valid & (walk_command_rail == 2'd1));
  assign queue_write[2] = (plan_command_valid & (plan_command_rail == 2'd2)) | (walk_command_valid & (walk_command_rail == 2'd2));
  assign queue_write[3] = (plan_command_valid & (plan_command_rail == 2'd3)) | (walk_command_valid & (walk_command_rail == 2'd3));

  command_queue u_command_queue_0 (
    .clk            (clk),
    .rst            (rst),
    .fenced         (rail_fenced[0]),
    .rail_up        (rail_up[0]),
    .write          (queue_write[0]),
    .write_data     (queue_data),
    .space          (queue_space[0]),
    .rail_cmd_valid (rail_cmd_valid[0]),
    .rail_cmd_ready (rail_cmd_ready[0]),
    .rail_cmd_data  (rail_cmd_data[45:0]),
    .taken          (cmd_taken[0])
  );

  command_queue u_command_queue_1 (
    .clk            (clk),
    .rst            (rst),
    .fenced         (rail_fenced[1]),
    .rail_up        (rail_up[1]),
    .write          (queue_write[1]),
    .write_data     (queue_data),
    .space          (queue_space[1]),
    .rail_cmd_valid (rail_cmd_valid[1]),
    .rail_cmd_ready (rail_cmd_ready[1]),
    .rail_cmd_data  (rail_cmd_data[91:46]),
    .taken          (cmd_taken[1])
  );

  command_queue u_command_queue_2 (
    .clk            (clk),
    .rst            (rst),
    .fenced         (rail_fenced[2]),
    .rail_up        (rail_up[2]),
    .write          (queue_write[2]),
    .write_data     (queue_data),
    .space          (queue_space[2]),
    .rail_cmd_valid (rail_cmd_valid[2]),
    .rail_cmd_ready (rail_cmd_ready[2]),
    .rail_cmd_data  (rail_cmd_data[137:92]),
    .taken          (cmd_taken[2])
  );

  command_queue u_command_queue_3 (
    .clk            (clk),
    .rst            (rst),
    .fenced         (rail_fenced[3]),
    .rail_up        (rail_up[3]),
    .write          (queue_write[3]),
    .write_data     (queue_data),
    .space          (queue_space[3]),
    .rail_cmd_valid (rail_cmd_valid[3]),
    .rail_cmd_ready (rail_cmd_ready[3]),
    .rail_cmd_data  (rail_cmd_data[183:138]),
    .taken          (cmd_taken[3])
  );

  // COMPLETION PORTS
  wire [3:0]   steal;
  wire [3:0]   head_valid;
  wire [255:0] head_data;
  wire [3:0]   merge_valid;
  wire [3:0]   cpl_taken;

  completion_port u_completion_port_0 (
    .clk            (clk),
    .rst            (rst),
    .rail_cpl_valid (rail_cpl_valid[0]),
    .rail_cpl_ready (rail_cpl_ready[0]),
    .rail_cpl_data  (rail_cpl_data[63:0]),
    .steal          (steal[0]),
    .head_valid     (head_valid[0]),
    .head_data      (head_data[63:0]),
    .merge_valid    (merge_valid[0]),
    .taken          (cpl_taken[0])
  );

  completion_port u_completion_port_1 (
    .clk            (clk),
    .rst            (rst),
    .rail_cpl_valid (rail_cpl_valid[1]),
    .rail_cpl_ready (rail_cpl_ready[1]),
    .rail_cpl_data  (rail_cpl_data[127:64]),
    .steal          (steal[1]),
    .head_valid     (head_valid[1]),
    .head_data      (head_data[127:64]),
    .merge_valid    (merge_valid[1]),
    .taken          (cpl_taken[1])
  );

  completion_port u_completion_port_2 (
    .clk            (clk),
    .rst            (rst),
    .rail_cpl_valid (rail_cpl_valid[2]),
    .rail_cpl_ready (rail_cpl_ready[2]),
    .rail_cpl_data  (rail_cpl_data[191:128]),
    .steal          (steal[2]),
    .head_valid     (head_valid[2]),
    .head_data      (head_data[191:128]),
    .merge_valid    (merge_valid[2]),
    .taken          (cpl_taken[2])
  );

  completion_port u_completion_port_3 (
    .clk            (clk),
    .rst            (rst),
    .rail_cpl_valid (rail_cpl_valid[3]),
    .rail_cpl_ready (rail_cpl_ready[3]),
    .rail_cpl_data  (rail_cpl_data[255:192]),
    .steal          (steal[3]),
    .head_valid     (head_valid[3]),
    .head_data      (head_data[255:192]),
    .merge_valid    (merge_valid[3]),
    .taken          (cpl_taken[3])
  );

  // MERGE
  wire [67:0] cpl_fields = {head_data[208:192], head_data[144:128], head_data[80:64], head_data[16:0]};
  wire [3:0]                 merged_new;
  wire [3:0]                 merged_first;
  wire [WINDOW_DEPTH-1:0]    entry_valid;
  wire [WINDOW_DEPTH-1:0]    entry_done;
  wire [8*WINDOW_DEPTH-1:0]  entry_context;
  wire [2*WINDOW_DEPTH-1:0]  entry_generation;
  wire [32*WINDOW_DEPTH-1:0] entry_bitmap;

  completion_merge #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_completion_merge (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cpl_valid         (merge_valid),
    .cpl_fields        (cpl_fields),
    .rail_fenced       (rail_fenced),
    .merged_new        (merged_new),
    .merged_first      (merged_first),
    .stale_event       (stale_event),
    .dup_event         (dup_event),
    .alloc             (message_start),
    .alloc_context     (message_context),
    .alloc_generation  (message_generation),
    .alloc_count       (message_count),
    .free_index        (free_index),
    .record_room       (record_room),
    .record_valid      (record_valid),
    .record_context    (record_context),
    .record_error      (record_error),
    .entry_valid       (entry_valid),
    .entry_done        (entry_done),
    .entry_context     (entry_context),
    .entry_generation  (entry_generation),
    .entry_bitmap      (entry_bitmap),
    .window_used       (window_used)
  );

  // PROGRESS COUNTERS
  wire [3:0] progress_request;

  assign progress_request[0] = progress_read_request & (progress_read_rail == 2'd0);
  assign progress_request[1] = progress_read_request & (progress_read_rail == 2'd1);
  assign progress_request[2] = progress_read_request & (progress_read_rail == 2'd2);
  assign progress_request[3] = progress_read_request & (progress_read_rail == 2'd3);

  progress_counter u_progress_counter_0 (
    .clk          (clk),
    .rst          (rst),
    .head_valid    (head_valid[0]),
    .head_context  (head_data[7:0]),
    .head_bytes    (head_data[43:17]),
    .head_sequence (head_data[63:44]),
    .steal        (steal[0]),
    .merged_new   (merged_new[0]),
    .merged_first (merged_first[0]),
    .read_request (progress_request[0]),
    .read_context (progress_read_context),
    .read_done    (progress_done[0]),
    .read_data    (progress_data[0])
  );

  progress_counter u_progress_counter_1 (
    .clk          (clk),
    .rst          (rst),
    .head_valid    (head_valid[1]),
    .head_context  (head_data[71:64]),
    .head_bytes    (head_data[107:81]),
    .head_sequence (head_data[127:108]),
    .steal        (steal[1]),
    .merged_new   (merged_new[1]),
    .merged_first (merged_first[1]),
    .read_request (progress_request[1]),
    .read_context (progress_read_context),
    .read_done    (progress_done[1]),
    .read_data    (progress_data[1])
  );

  progress_counter u_progress_counter_2 (
    .clk          (clk),
    .rst          (rst),
    .head_valid    (head_valid[2]),
    .head_context  (head_data[135:128]),
    .head_bytes    (head_data[171:145]),
    .head_sequence (head_data[191:172]),
    .steal        (steal[2]),
    .merged_new   (merged_new[2]),
    .merged_first (merged_first[2]),
    .read_request (progress_request[2]),
    .read_context (progress_read_context),
    .read_done    (progress_done[2]),
    .read_data    (progress_data[2])
  );

  progress_counter u_progress_counter_3 (
    .clk          (clk),
    .rst          (rst),
    .head_valid    (head_valid[3]),
    .head_context  (head_data[199:192]),
    .head_bytes    (head_data[235:209]),
    .head_sequence (head_data[255:236]),
    .steal        (steal[3]),
    .merged_new   (merged_new[3]),
    .merged_first (merged_first[3]),
    .read_request (progress_request[3]),
    .read_context (progress_read_context),
    .read_done    (progress_done[3]),
    .read_data    (progress_data[3])
  );

  // RECORDS
  record_queue u_record_queue (
    .clk             (clk),
    .rst             (rst),
    .pick_valid      (record_valid),
    .pick_context    (record_context),
    .pick_error      (record_error),
    .room            (record_room),
    .context_read    (context_read),
    .context_address (context_read_address),
    .context_row     (context_data[109:0]),
    .host_cpl_valid  (host_cpl_valid),
    .host_cpl_ready  (host_cpl_ready),
    .host_cpl_data   (host_cpl_data),
    .records_queued  (records_queued)
  );

  // FENCES AND WALK
  reassignment #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_reassignment (
    .clk              (clk),
    .rst              (rst),
    .status_rail_up   (status_rail_up),
    .rail_up          (rail_up),
    .rail_fenced      (rail_fenced),
    .rail_down_seen   (rail_down_seen),
    .rail_release     (rail_release),
    .rail_timeout     (rail_timeout),
    .cpl_taken        (cpl_taken),
    .merged_new       (merged_new),
    .cmd_taken        (cmd_taken),
    .cmd_waiting      (rail_cmd_valid & ~rail_cmd_ready),
    .walk_busy        (walk_busy),
    .walk_active      (walk_active),
    .planner_idle     (planner_idle),
    .waiting_valid    (waiting_valid),
    .waiting_entry    (waiting_entry),
    .plan_valid       (plan_valid),
    .plan_entry       (plan_entry),
    .plan_count       (plan_count),
    .entry_valid      (entry_valid),
    .entry_done       (entry_done),
    .entry_context    (entry_context),
    .entry_generation (entry_generation),
    .entry_bitmap     (entry_bitmap),
    .table_read       (walk_table_read),
    .table_write      (walk_table_write),
    .table_address    (walk_table_address),
    .table_data       (walk_table_data),
    .table_rdata      (table_rdata),
    .choice_rail      (choice_rail),
    .choice_valid     (choice_valid),
    .queue_space      (queue_space),
    .choice_take      (walk_take),
    .command_valid    (walk_command_valid),
    .command_rail     (walk_command_rail),
    .command_data     (walk_command_data)
  );

  assign status_rail_fenced = rail_fenced;

endmodule
