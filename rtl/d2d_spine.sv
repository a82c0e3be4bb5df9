module d2d_spine #(
  parameter int FIFO_DEPTH = 6
) (
  input  logic              clk_core,
  input  logic              clk_cfg,
  input  logic              rst_n,
  input  logic              cfg_rst_n,

  input  logic [3:0]        fab_valid,
  input  logic [1087:0]     fab_flit,
  output logic [3:0]        fab_ready,

  input  logic [3:0]        ack_valid,
  input  logic [3:0]        ack_type,
  input  logic [47:0]       ack_seq,

  input  logic              cfg_req,
  input  logic              cfg_we,
  input  logic [7:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,

  input  logic              scan_en,
  input  logic [4:0]        scan_in,
  output logic [4:0]        scan_out,

  output logic [3:0]        link_rst_n,
  output logic [3:0]        link_flit_valid,
  output logic [3:0][283:0] link_flit_data,
  input  logic [3:0]        link_credit,
  output logic [3:0]        link_ack_valid,
  output logic [3:0]        link_ack_type,
  output logic [3:0][11:0]  link_ack_seq,
  output logic [3:0]        link_ctl_hold,
  output logic [3:0]        link_ctl_load,
  output logic [3:0][63:0]  link_ctl_lane_sel,
  output logic [3:0][15:0]  link_ctl_lane_active,
  output logic [3:0][1:0]   link_ctl_width,
  output logic [3:0]        link_ctl_fail,
  output logic [11:0]       link_ctl_replay_limit,
  input  logic [3:0][15:0]  link_sts_lane_good,
  input  logic [3:0]        link_sts_oldest_valid,
  input  logic [3:0][11:0]  link_sts_oldest_bseq,
  input  logic [3:0]        link_sts_drained,
  input  logic [3:0]        link_sts_restarted,
  input  logic [3:0][11:0]  link_sts_rtt,
  input  logic [3:0]        link_sts_drop,
  input  logic [3:0]        link_sts_replay,
  input  logic [3:0][7:0]   link_sts_lost
);

  logic              core_rst_port_n;
  logic              ingress_rst_n;
  logic              sched_rst_n;
  logic              status_rst_n;
  logic [1:0]        core_rst_delay_n;
  logic              link_status_rst_n;
  logic              regs_rst_n;
  logic [3:0]        stripe_rst_n;

  logic [3:0]        credit_q;
  logic [3:0][15:0]  lane_good_q;
  logic [3:0]        oldest_valid_q;
  logic [3:0][11:0]  oldest_bseq_q;
  logic [3:0]        drained_q;
  logic [3:0]        restarted_q;
  logic [3:0][11:0]  rtt_q;
  logic [3:0]        drop_q;
  logic [3:0]        replay_q;
  logic [3:0][7:0]   lost_q;

  logic [3:0]        pop;
  logic [3:0]        present;
  logic [11:0]       head_bseq;
  logic [3:0][283:0] bank_flit;
  logic              bridge_open;
  logic              bridge_fault;

  logic [15:0]       drain_limit;
  logic [3:0]        return_pending;
  logic [3:0]        return_start;
  logic [3:0][15:0]  lost_lanes;

  // chains are stitched after placement
  assign scan_out = 5'b0;

  // reset tree, one register per unit and per partition
  always_ff @(posedge clk_core) begin
    core_rst_port_n <= rst_n;
  end

  // keep, so that synthesis does not merge the copies into one register
  (* keep *)
  always_ff @(posedge clk_core) begin
    ingress_rst_n <= core_rst_port_n;
    sched_rst_n <= core_rst_port_n;
    status_rst_n <= core_rst_port_n;
    regs_rst_n <= core_rst_port_n;
  end

  // The partitions add two reset registers of their own, so after a reset of
  // one or two cycles their outputs are still stale when the spine's copies
  // release. Their status registers therefore stay in reset two cycles longer.
  always_ff @(posedge clk_core) begin
    core_rst_delay_n <= {core_rst_delay_n[0], core_rst_port_n};
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    link_status_rst_n <= core_rst_port_n & core_rst_delay_n[0] & core_rst_delay_n[1];
  end

  for (genvar l = 0; l < 4; l++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk_core) begin
      stripe_rst_n[l] <= core_rst_port_n;
      link_rst_n[l] <= core_rst_port_n;
    end
  end

  // partition status registers
  always_ff @(posedge clk_core) begin
    if (!status_rst_n) begin
      lane_good_q <= '0;
    end else begin
      lane_good_q <= link_sts_lane_good;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!link_status_rst_n) begin
      credit_q <= 4'b0;
      oldest_valid_q <= 4'b0;
      oldest_bseq_q <= '0;
      drained_q <= 4'b0;
      restarted_q <= 4'b0;
      rtt_q <= '0;
      drop_q <= 4'b0;
      replay_q <= 4'b0;
      lost_q <= '0;
    end else begin
      credit_q <= link_credit;
      oldest_valid_q <= link_sts_oldest_valid;
      oldest_bseq_q <= link_sts_oldest_bseq;
      drained_q <= link_sts_drained;
      restarted_q <= link_sts_restarted;
      rtt_q <= link_sts_rtt;
      drop_q <= link_sts_drop;
      replay_q <= link_sts_replay;
      lost_q <= link_sts_lost;
    end
  end

  assign bridge_fault = link_ctl_fail != 4'b0;

  d2d_ingress u_ingress (
    .clk        (clk_core),
    .rst_n      (ingress_rst_n),
    .port_rst_n (core_rst_port_n),
    .enable     (bridge_open && !bridge_fault),
    .fab_valid  (fab_valid),
    .fab_flit   (fab_flit),
    .fab_ready  (fab_ready),
    .pop        (pop),
    .present    (present),
    .head_bseq  (head_bseq),
    .bank_flit  (bank_flit)
  );

  d2d_sched #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_sched (
    .clk          (clk_core),
    .rst_n        (sched_rst_n),
    .present      (present),
    .head_bseq    (head_bseq),
    .bank_flit    (bank_flit),
    .pop          (pop),
    .link_hold    (link_ctl_hold),
    .link_fail    (link_ctl_fail),
    .link_width   (link_ctl_width),
    .link_credit  (credit_q),
    .oldest_valid (oldest_valid_q),
    .oldest_bseq  (oldest_bseq_q),
    .restarted    (restarted_q),
    .rtt          (rtt_q),
    .bridge_open  (bridge_open),
    .flit_valid   (link_flit_valid),
    .flit_data    (link_flit_data)
  );

  for (genvar l = 0; l < 4; l++) begin : g_link
    d2d_restripe u_restripe (
      .clk             (clk_core),
      .rst_n           (stripe_rst_n[l]),
      .lane_good       (lane_good_q[l]),
      .drained         (drained_q[l]),
      .drain_limit     (drain_limit),
      .return_pending  (return_pending[l]),
      .return_start    (return_start[l]),
      .ctl_hold        (link_ctl_hold[l]),
      .ctl_load        (link_ctl_load[l]),
      .ctl_lane_sel    (link_ctl_lane_sel[l]),
      .ctl_lane_active (link_ctl_lane_active[l]),
      .ctl_width       (link_ctl_width[l]),
      .ctl_fail        (link_ctl_fail[l]),
      .lost_lanes      (lost_lanes[l])
    );
  end

  d2d_regs u_regs (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .rst_n           (regs_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .ack_valid       (ack_valid),
    .ack_type        (ack_type),
    .ack_seq         (ack_seq),
    .link_ack_valid  (link_ack_valid),
    .link_ack_type   (link_ack_type),
    .link_ack_seq    (link_ack_seq),
    .replay_limit    (link_ctl_replay_limit),
    .drain_limit     (drain_limit),
    .return_pending  (return_pending),
    .return_start    (return_start),
    .link_fail       (link_ctl_fail),
    .link_hold       (link_ctl_hold),
    .link_restarted  (restarted_q),
    .bridge_open     (bridge_open),
    .bridge_fault    (bridge_fault),
    .link_lost_lanes (lost_lanes),
    .link_width      (link_ctl_width),
    .link_rtt        (rtt_q),
    .link_drop       (drop_q),
    .link_replay     (replay_q),
    .link_lost_flits (lost_q)
  );

endmodule
