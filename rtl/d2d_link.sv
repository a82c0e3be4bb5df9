module d2d_link #(
  parameter int FIFO_DEPTH = 6
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         flit_valid,
  input  logic [283:0] flit_data,
  output logic         credit,
  input  logic         ack_valid,
  input  logic         ack_type,
  input  logic [11:0]  ack_seq,
  input  logic         ctl_hold,
  input  logic         ctl_load,
  input  logic [63:0]  ctl_lane_sel,
  input  logic [15:0]  ctl_lane_active,
  input  logic [1:0]   ctl_width,
  input  logic         ctl_fail,
  input  logic [11:0]  ctl_replay_limit,
  output logic [15:0]  sts_lane_good,
  output logic         sts_oldest_valid,
  output logic [11:0]  sts_oldest_bseq,
  output logic         sts_drained,
  output logic         sts_restarted,
  output logic [11:0]  sts_rtt,
  output logic         sts_drop,
  output logic         sts_replay,
  output logic [7:0]   sts_lost,
  output logic [319:0] phy_lane,
  output logic [15:0]  phy_lane_active,
  input  logic [15:0]  phy_lane_good
);

  localparam int LEVEL_BITS = $clog2(FIFO_DEPTH + 1);

  logic                  reset_pin_n;
  logic                  reset_n;

  logic                  ack_valid_q;
  logic                  ack_type_q;
  logic [11:0]           ack_seq_q;
  logic                  hold_q;
  logic                  load_q;
  logic                  fail_q;
  logic [63:0]           lane_select_q;
  logic [15:0]           lane_active_q;
  logic [1:0]            width_q;
  logic [11:0]           replay_limit_q;
  logic [15:0]           lane_good_q;

  logic [283:0]          head_data;
  logic                  head_valid;
  logic [LEVEL_BITS-1:0] fifo_level;
  logic                  take;

  logic                  store;
  logic [6:0]            store_index;
  logic [319:0]          frame;
  logic                  predecide;
  logic [1:0]            fold_phase;
  logic [1:0]            fold_width;
  logic                  table_apply;
  logic                  stripe_sent;
  logic                  restart_sent;
  logic                  claim_block;

  logic                  token_valid;
  logic                  token_frame;
  logic [11:0]           token_seq;
  logic                  replay_busy;
  logic                  engine_busy;
  logic                  window_full;
  logic [11:0]           link_seq;
  logic [319:0]          replay_frame;

  assign scan_out = 4'd0;

  // reset, registered at the pin and once more for the units
  always_ff @(posedge clk_core) begin
    reset_pin_n <= rst_n;
    reset_n <= reset_pin_n;
  end

  // pin registers
  always_ff @(posedge clk_core) begin
    ack_valid_q <= ack_valid;
    ack_type_q <= ack_type;
    ack_seq_q <= ack_seq;
    hold_q <= ctl_hold;
    load_q <= ctl_load;
    fail_q <= ctl_fail;
    replay_limit_q <= ctl_replay_limit;
    lane_good_q <= phy_lane_good;
    sts_lane_good <= lane_good_q;
  end

  // the table is only valid with the load pulse, so it is held here until applied
  always_ff @(posedge clk_core) begin
    if (ctl_load) begin
      lane_select_q <= ctl_lane_sel;
      lane_active_q <= ctl_lane_active;
      width_q <= ctl_width;
    end
  end

  d2d_stage_fifo #(.FIFO_DEPTH(FIFO_DEPTH)) u_fifo (
    .clk_core   (clk_core),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .flit_valid (flit_valid),
    .flit_data  (flit_data),
    .take       (take),
    .flush      (fail_q),
    .head_data  (head_data),
    .head_valid (head_valid),
    .level      (fifo_level),
    .credit     (credit)
  );

  d2d_framer u_framer (
    .clk_core     (clk_core),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .head_data    (head_data),
    .head_valid   (head_valid),
    .hold         (hold_q),
    .fail         (fail_q),
    .load         (load_q),
    .load_width   (width_q),
    .load_active  (lane_active_q),
    .token_valid  (token_valid),
    .token_frame  (token_frame),
    .token_seq    (token_seq),
    .replay_busy  (replay_busy),
    .engine_busy  (engine_busy),
    .window_full  (window_full),
    .restarted    (sts_restarted),
    .replay_limit (replay_limit_q),
    .link_seq     (link_seq),
    .replay_frame (replay_frame),
    .take         (take),
    .store        (store),
    .store_index  (store_index),
    .frame        (frame),
    .predecide    (predecide),
    .fold_phase   (fold_phase),
    .fold_width   (fold_width),
    .table_apply  (table_apply),
    .stripe_sent  (stripe_sent),
    .restart_sent (restart_sent),
    .claim_block  (claim_block)
  );

  d2d_retry u_retry (
    .clk_core         (clk_core),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .ack_valid        (ack_valid_q),
    .ack_type         (ack_type_q),
    .ack_seq          (ack_seq_q),
    .hold             (hold_q),
    .load             (load_q),
    .fail             (fail_q),
    .replay_limit     (replay_limit_q),
    .flit_arrival     (flit_valid),
    .alloc            (take),
    .head_bseq        (head_data[283:272]),
    .head_valid       (head_valid),
    .fifo_level       (8'(fifo_level)),
    .store            (store),
    .store_index      (store_index),
    .store_frame      (frame),
    .predecide        (predecide),
    .claim_block      (claim_block),
    .stripe_sent      (stripe_sent),
    .restart_sent     (restart_sent),
    .token_valid      (token_valid),
    .token_frame      (token_frame),
    .token_seq        (token_seq),
    .replay_busy      (replay_busy),
    .engine_busy      (engine_busy),
    .window_full      (window_full),
    .restarted        (sts_restarted),
    .link_seq         (link_seq),
    .replay_frame     (replay_frame),
    .sts_oldest_valid (sts_oldest_valid),
    .sts_oldest_bseq  (sts_oldest_bseq),
    .sts_drained      (sts_drained),
    .sts_rtt          (sts_rtt),
    .sts_drop         (sts_drop),
    .sts_replay       (sts_replay),
    .sts_lost         (sts_lost)
  );

  d2d_gearbox u_gearbox (
    .clk_core        (clk_core),
    .rst_n           (reset_n),
    .frame           (frame),
    .fold_phase      (fold_phase),
    .fold_width      (fold_width),
    .table_apply     (table_apply),
    .lane_select     (lane_select_q),
    .lane_active     (lane_active_q),
    .phy_lane        (phy_lane),
    .phy_lane_active (phy_lane_active)
  );

endmodule
