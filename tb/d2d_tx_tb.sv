`timescale 1ns/1ps

module d2d_tx_tb;
  import d2d_tb_pkg::*;

  localparam int SB_SIZE = 8192;
  localparam int QUEUE = 256;
  localparam logic ACK = 1'b0;
  localparam logic NAK = 1'b1;
  localparam int HOLD_MARGIN = 24;

  logic clk_core;
  logic clk_cfg;
  logic rst_n;
  logic cfg_rst_n;
  logic [3:0] fab_valid;
  logic [1087:0] fab_flit;
  logic [3:0] fab_ready;
  logic [319:0] phy_lane [4];
  logic [15:0] phy_lane_good [4];
  logic [15:0] phy_lane_active [4];
  logic [3:0] ack_valid;
  logic [3:0] ack_type;
  logic [47:0] ack_seq;
  logic cfg_req;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  d2d_tx dut (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .fab_valid        (fab_valid),
    .fab_flit         (fab_flit),
    .fab_ready        (fab_ready),
    .phy0_lane        (phy_lane[0]),
    .phy0_lane_good   (phy_lane_good[0]),
    .phy0_lane_active (phy_lane_active[0]),
    .phy1_lane        (phy_lane[1]),
    .phy1_lane_good   (phy_lane_good[1]),
    .phy1_lane_active (phy_lane_active[1]),
    .phy2_lane        (phy_lane[2]),
    .phy2_lane_good   (phy_lane_good[2]),
    .phy2_lane_active (phy_lane_active[2]),
    .phy3_lane        (phy_lane[3]),
    .phy3_lane_good   (phy_lane_good[3]),
    .phy3_lane_active (phy_lane_active[3]),
    .ack_valid        (ack_valid),
    .ack_type         (ack_type),
    .ack_seq          (ack_seq),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // clocks
  real period_ns;
  real half_low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    half_low_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_core = 1'b0;
    forever begin
      #(period_ns - half_low_ns) clk_core = 1'b1;
      #(half_low_ns) clk_core = 1'b0;
    end
  end

  // clk_cfg, asynchronous to clk_core
  initial begin
    clk_cfg = 1'b0;
    #3.217;
    forever #5 clk_cfg = ~clk_cfg;
  end

  // run state
  int cycle;
  int run_limit;
  int errors;
  bit finished;
  string test_name;
  logic [31:0] random_state;

  // resets as the bench applied them
  int reset_fall_cycle;
  int reset_rise_cycle;
  int reset_edge;
  bit outputs_valid;

  // fabric sources
  int source_left [4];
  int source_rate [4];
  int source_period [4];
  int source_index [4];
  int accepted_total [4];

  // scoreboard of accepted flits, by acceptance order
  logic [1:0] sb_stream [SB_SIZE];
  int sb_index [SB_SIZE];
  logic [11:0] sb_bseq [SB_SIZE];
  int accept_count;
  int deliver_count;
  int epoch_start;
  int lost_by_reset;
  logic [11:0] next_bseq;

  // far-end reorder by bridge sequence
  bit rb_valid [4096];
  logic [271:0] rb_flit [4096];
  int rb_count;
  logic [11:0] reorder_next;
  int reorder_span;
  int reorder_arrivals;

  // far-end receivers
  logic [15:0] rx_mask [4];
  logic [15:0] rx_previous_mask [4];
  int rx_width [4];
  int rx_phase [4];
  logic [319:0] rx_frame [4];
  logic [319:0] rx_history [4];
  int rx_launch [4];
  bit rx_hunting [4];
  bit rx_restarted [4];
  bit rx_expect_stripe [4];
  bit rx_bad_run [4];
  bit rx_expect_replay [4];
  int rx_replay_gap [4];
  int rx_discarded [4];
  int rx_realigned [4];
  logic [11:0] rx_stripe_next [4];
  logic [11:0] rx_first_after_stripe [4];
  bit rx_after_stripe [4];
  int loss_report_cycle [4];
  logic [11:0] rx_expected [4];
  logic [11:0] rx_wire [4];
  logic [11:0] rx_bseq_of [4][4096];
  int rx_launch_of [4][4096];
  int port_round_trip [4];
  logic [11:0] port_acked [4];
  int rx_fresh [4];
  int rx_repeats [4];
  int rx_bad [4];
  int rx_idles [4];
  int rx_stripes [4];
  int rx_replays [4];
  int rx_naks [4];
  int rx_restarts [4];
  int rx_first_marker [4];
  int rx_max_open [4];
  int rx_max_ahead;
  bit reopen_valid [4];
  logic [11:0] reopen_seq [4];
  logic [11:0] reopen_bseq [4];
  int reopen_launch [4];
  logic [1:0] rx_link_of [4096];
  logic [11:0] rx_replay_seq [4];
  int rx_replay_repeats [4];
  bit rx_lane_warned [4];
  int accept_cycle_of [4096];
  int first_data_launch;
  int first_accept;

  // far-end faults
  int corrupt_count [4];
  int corrupt_at [4];
  int corrupted [4];
  int corrupt_idle [4];
  int corrupt_replay_at [4];
  int replay_countdown [4];
  bit corrupt_stripe [4];
  logic [15:0] lane_dead [4];
  logic [15:0] good_level [4];
  logic [15:0] kill_on_replay [4];
  int flap_lane [4];
  int flap_start [4];
  int flap_period [4];
  int flap_low [4];
  int flap_count [4];
  bit link_failed [4];

  // ack/nak return path
  int ack_delay [4];
  bit ack_hold [4];
  int ack_drop_until [4];
  bit ack_flood;
  logic [11:0] held_seq [4];
  bit held_valid [4];
  int queue_due [4][QUEUE];
  logic queue_type [4][QUEUE];
  logic [11:0] queue_seq [4][QUEUE];
  bit queue_update [4][QUEUE];
  int queue_head [4];
  int queue_count [4];
  int acks_lost [4];
  bit restart_acked [4];
  int restart_end [4];

  // first fab_ready after a reset has closed the bridge
  bit ready_watch;
  int ready_rise;
  bit ready_restarted;
  realtime core_edge_ns;

  // latency probe
  bit probe_armed;
  bit probe_taken;
  bit probe_done;
  logic [11:0] probe_bseq;
  int probe_accept;
  int probe_latency;

  // failures and the end of a run
  function automatic void fail(input string check, input string detail);
    errors++;
    $display("FAIL %s: %s (cycle %0d, test %s)", check, detail, cycle, test_name);
    if (errors >= 20) end_run();
  endfunction

  function automatic void end_run();
    if (finished) return;
    finished = 1;
    for (int link = 0; link < 4; link++)
      $display("link %0d: %0d new frames, %0d repeats, %0d bad, %0d naks, %0d acks lost, markers: %0d stripe %0d replay %0d restart",
               link, rx_fresh[link], rx_repeats[link], rx_bad[link], rx_naks[link], acks_lost[link], rx_stripes[link],
               rx_replays[link], rx_restarts[link]);
    $display("%0d flits accepted, %0d delivered, %0d lost to rst_n", accept_count, deliver_count, lost_by_reset);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit core_settled();
    return outputs_valid && rst_n && cycle - reset_rise_cycle > 8;
  endfunction

  // scoreboard
  function automatic void accept_flit(input int stream);
    int slot;
    for (int link = 0; link < 4; link++)
      if (!restart_acked[link] && !link_failed[link])
        fail("restart gate", $sformatf("stream %0d transfer before link %0d ended its restart", stream, link));
    if (accept_count - deliver_count >= SB_SIZE) begin
      fail("scoreboard", "more flits outstanding than the scoreboard holds");
      return;
    end
    if (first_accept < 0) first_accept = cycle;
    slot = accept_count % SB_SIZE;
    sb_stream[slot] = 2'(stream);
    sb_index[slot] = source_index[stream];
    sb_bseq[slot] = next_bseq;
    accept_cycle_of[next_bseq] = cycle;
    if (probe_armed && !probe_taken) begin
      probe_taken = 1;
      probe_bseq = next_bseq;
      probe_accept = cycle;
    end
    next_bseq++;
    accept_count++;
    accepted_total[stream]++;
    source_index[stream]++;
    if (source_left[stream] > 0) source_left[stream]--;
  endfunction

  function automatic void deliver_in_order(input logic [11:0] bseq);
    int slot;
    logic [271:0] expected;
    if (deliver_count >= accept_count) begin
      fail("scoreboard", $sformatf("bridge sequence %0d delivered but no flit is outstanding", bseq));
      return;
    end
    slot = deliver_count % SB_SIZE;
    expected = make_flit(sb_stream[slot], sb_index[slot]);
    if (sb_bseq[slot] != bseq)
      fail("scoreboard", $sformatf("delivered bridge sequence %0d where %0d is next", bseq, sb_bseq[slot]));
    else if (rb_flit[bseq] != expected)
      fail("flit content", $sformatf("bridge sequence %0d carries header %h, stream %0d flit %0d expected (header %h)",
                                     bseq, rb_flit[bseq][271:256], sb_stream[slot], sb_index[slot], expected[271:256]));
    deliver_count++;
  endfunction

  function automatic void deliver(input int link, input logic [11:0] bseq, input logic [271:0] flit);
    int distance;
    if (rx_restarted[link]) reorder_arrivals++;
    distance = seq_distance(bseq, reorder_next);
    if (distance < 0) begin
      fail("exactly once", $sformatf("bridge sequence %0d on link %0d was delivered before", bseq, link));
      return;
    end
    if (distance >= reorder_span) begin
      fail("reorder window", $sformatf("bridge sequence %0d on link %0d is %0d past the reorder point %0d",
                                       bseq, link, distance, reorder_next));
      return;
    end
    if (rb_valid[bseq]) begin
      fail("exactly once", $sformatf("bridge sequence %0d arrived twice (link %0d)", bseq, link));
      return;
    end
    rb_valid[bseq] = 1;
    rb_flit[bseq] = flit;
    rb_count++;
    while (rb_valid[reorder_next]) begin
      deliver_in_order(reorder_next);
      rb_valid[reorder_next] = 0;
      rb_count--;
      reorder_next++;
    end
  endfunction

  // flits the bridge discarded leave gaps that the reorder never passes
  function automatic int flush_gaps();
    int missing;
    logic [11:0] bseq;
    missing = 0;
    while (deliver_count < accept_count) begin
      bseq = sb_bseq[deliver_count % SB_SIZE];
      if (rb_valid[bseq]) begin
        deliver_in_order(bseq);
        rb_valid[bseq] = 0;
        rb_count--;
      end else begin
        missing++;
        deliver_count++;
      end
      reorder_next = bseq + 1;
    end
    if (rb_count != 0) fail("exactly once", $sformatf("%0d flits delivered that were never accepted", rb_count));
    return missing;
  endfunction

  function automatic void clear_reorder();
    if (rb_count != 0)
      for (int b = 0; b < 4096; b++) rb_valid[b] = 0;
    rb_count = 0;
    reorder_next = 0;
  endfunction

  // return path
  function automatic void push_response(input int link, input logic kind, input logic [11:0] seq,
                                        input bit update, input int due);
    int slot;
    if (queue_count[link] >= QUEUE) begin
      fail("bench", $sformatf("ack queue of link %0d overflowed", link));
      return;
    end
    if (queue_count[link] > 0) begin
      slot = (queue_head[link] + queue_count[link] - 1) % QUEUE;
      if (due < queue_due[link][slot]) due = queue_due[link][slot];
    end
    slot = (queue_head[link] + queue_count[link]) % QUEUE;
    queue_due[link][slot] = due;
    queue_type[link][slot] = kind;
    queue_seq[link][slot] = seq;
    queue_update[link][slot] = update;
    queue_count[link]++;
  endfunction

  function automatic void respond(input int link, input logic kind, input logic [11:0] seq);
    if (kind == ACK && ack_hold[link]) begin
      held_seq[link] = seq;
      held_valid[link] = 1;
      return;
    end
    if (kind == ACK && cycle < ack_drop_until[link]) begin
      acks_lost[link]++;
      return;
    end
    push_response(link, kind, seq, 1, cycle + ack_delay[link]);
  endfunction

  function automatic void release_acks(input int link);
    ack_hold[link] = 0;
    if (held_valid[link]) push_response(link, ACK, held_seq[link], 1, cycle + ack_delay[link]);
    held_valid[link] = 0;
  endfunction

  // far end, one frame
  function automatic void restart_marker(input int link, input logic [319:0] frame, input int launch);
    if (frame[283:272] != 12'hFFF || frame[271:0] != 0)
      fail("restart marker", $sformatf("link %0d restart marker fields %h", link, frame[287:256]));
    if (reorder_arrivals != 0)
      fail("restart gate", $sformatf("restart marker on link %0d after %0d flits of the new epoch arrived",
                                     link, reorder_arrivals));
    if (!rx_restarted[link]) rx_first_marker[link] = launch;
    rx_restarted[link] = 1;
    rx_restarts[link]++;
    rx_expected[link] = 0;
    rx_wire[link] = 0;
    port_acked[link] = 12'hFFF;
    reopen_valid[link] = 0;
    if (deliver_count < epoch_start) begin
      lost_by_reset += epoch_start - deliver_count;
      deliver_count = epoch_start;
    end
    clear_reorder();
    respond(link, ACK, 12'hFFF);
  endfunction

  function automatic void data_frame(input int link, input logic [319:0] frame, input int launch);
    logic [11:0] bseq;
    logic [11:0] oldest;
    logic [11:0] block_start;
    logic [11:0] open_frames;
    int ahead;
    bseq = frame[283:272];
    if (!rx_restarted[link]) fail("restart", $sformatf("data frame on link %0d before its restart marker", link));
    if (frame[287:286] != 0) fail("data frame", $sformatf("link %0d data frame with marker kind %0d", link, frame[287:286]));

    if (rx_wire[link] != rx_expected[link]) begin
      if (rx_bseq_of[link][rx_wire[link]] != bseq)
        fail("replay", $sformatf("link %0d resent sequence %0d with bridge sequence %0d, first sent with %0d",
                                 link, rx_wire[link], bseq, rx_bseq_of[link][rx_wire[link]]));
      rx_repeats[link]++;
    end else begin
      open_frames = rx_expected[link] - port_acked[link];
      if (!link_failed[link]) begin
        if (open_frames > 128)
          fail("window", $sformatf("link %0d sent sequence %0d with only %0d acked", link, rx_expected[link],
                                   port_acked[link]));
        if (int'(open_frames) > rx_max_open[link]) rx_max_open[link] = int'(open_frames);
      end
      // a partition reports the first flit of the block of 16 that holds its oldest open frame
      for (int other = 0; other < 4; other++) begin
        if (link_failed[other] || port_acked[other] + 12'd1 == rx_expected[other]) continue;
        block_start = (port_acked[other] + 12'd1) & 12'hFF0;
        oldest = rx_bseq_of[other][block_start];

        // with its window empty a link reports its FIFO head instead, which is the frame that reopens the window.
        // A flit accepted by the time that frame is sent can have been granted against the head, since the report
        // falls back to the block's first flit only once the frame is in the window.
        if (reopen_valid[other] && block_start == (reopen_seq[other] & 12'hFF0) &&
            accept_cycle_of[bseq] <= reopen_launch[other])
          oldest = reopen_bseq[other];
        ahead = seq_distance(bseq, oldest);
        if (ahead >= 1016)
          fail("bridge window", $sformatf("bridge sequence %0d on link %0d is %0d past %0d, first of link %0d's block at %0d",
                                          bseq, link, ahead, oldest, other, block_start));
        if (ahead > rx_max_ahead) rx_max_ahead = ahead;
      end
      if (port_acked[link] + 12'd1 == rx_expected[link]) begin
        reopen_valid[link] = rx_expected[link][3:0] != 0;
        reopen_seq[link] = rx_expected[link];
        reopen_bseq[link] = bseq;
        reopen_launch[link] = launch;
      end
      rx_bseq_of[link][rx_expected[link]] = bseq;
      rx_launch_of[link][rx_expected[link]] = launch;
      rx_link_of[bseq] = 2'(link);
      rx_expected[link]++;
      rx_fresh[link]++;
      if (first_data_launch < 0) first_data_launch = launch;
      if (rx_after_stripe[link]) rx_first_after_stripe[link] = bseq;

      // frames the framer took before the report leave within the margin, and nothing new follows until the new table
      if (loss_report_cycle[link] >= 0 && launch > loss_report_cycle[link] + HOLD_MARGIN)
        fail("hold", $sformatf("link %0d sent link sequence %0d (bridge sequence %0d) %0d cycles after a lane-loss report, before its new table",
                               link, rx_expected[link], bseq, launch - loss_report_cycle[link]));
      rx_after_stripe[link] = 0;
      if (probe_taken && !probe_done && bseq == probe_bseq) begin
        probe_done = 1;
        probe_latency = launch - probe_accept;
      end
      deliver(link, bseq, frame[271:0]);
    end
    rx_wire[link]++;
    respond(link, ACK, rx_expected[link] - 12'd1);
  endfunction

  function automatic void receive_frame(input int link, input logic [319:0] frame, input int launch);
    logic [1:0] kind;
    logic [1:0] ftype;
    logic [11:0] seq;
    bit hit;
    bit misalign;
    bit ends_run;

    ftype = frame[285:284];
    kind = frame[287:286];
    seq = frame[283:272];

    // injected corruption of one lane word, never inside a run of bad frames
    hit = 0;
    misalign = 0;
    if (rx_restarted[link] && !rx_bad_run[link]) begin
      if (ftype == TYPE_DATA && replay_countdown[link] >= 0) begin
        hit = replay_countdown[link] == 0;
        replay_countdown[link]--;
      end
      if (ftype == TYPE_DATA && corrupt_count[link] > 0) begin
        hit = 1;
        corrupt_count[link]--;
      end
      if (ftype == TYPE_DATA && corrupt_at[link] >= 0 && int'(rx_wire[link]) == corrupt_at[link]) begin
        hit = 1;
        corrupt_at[link] = -1;
      end
      if (ftype == TYPE_IDLE && corrupt_idle[link] > 0) begin
        hit = 1;
        corrupt_idle[link]--;
      end
      if (ftype == TYPE_MARKER && kind == KIND_STRIPE && corrupt_stripe[link]) begin
        hit = 1;
        misalign = 1;
        corrupt_stripe[link] = 0;
      end
    end
    if (hit) begin
      frame[20 * (corrupted[link] % 14) + 7] ^= 1'b1;
      corrupted[link]++;
    end

    if (!frame_good(frame, ftype == TYPE_DATA ? rx_wire[link] : 12'hFFF)) begin
      rx_bad[link]++;
      if (!rx_bad_run[link] && !rx_hunting[link]) begin
        respond(link, NAK, rx_expected[link] - 12'd1);
        rx_naks[link]++;
      end
      rx_bad_run[link] = 1;

      // a lost stripe marker leaves the far end one cycle off the frame boundary
      if (misalign && rx_width[link] < 16) begin
        rx_hunting[link] = 1;
        rx_phase[link] = 1;
        rx_expect_stripe[link] = 0;
      end
      return;
    end
    rx_hunting[link] = 0;

    if (rx_expect_stripe[link] && !(ftype == TYPE_MARKER && kind == KIND_STRIPE))
      fail("stripe marker", $sformatf("first frame on link %0d after the mask became %h is type %0d kind %0d",
                                      link, rx_mask[link], ftype, kind));
    rx_expect_stripe[link] = 0;

    // every new table is followed by a replay, an empty one included
    if (rx_expect_replay[link] && ftype == TYPE_IDLE) begin
      rx_replay_gap[link]++;
    end else if (rx_expect_replay[link]) begin
      if (!(ftype == TYPE_MARKER && kind == KIND_REPLAY))
        fail("replay marker", $sformatf("link %0d sent type %0d kind %0d after its stripe marker, not a replay-start marker",
                                        link, ftype, kind));
      else if (rx_replay_gap[link] > 4)
        fail("replay marker", $sformatf("link %0d sent %0d idle frames between its stripe and replay-start markers",
                                        link, rx_replay_gap[link]));
      rx_expect_replay[link] = 0;
    end

    // a run of bad frames ends only on a replay-start or link-restart marker
    ends_run = ftype == TYPE_MARKER && (kind == KIND_REPLAY || kind == KIND_RESTART);
    if (rx_bad_run[link] && !ends_run && !(ftype == TYPE_MARKER && kind == KIND_STRIPE)) begin
      if (ftype == TYPE_DATA) rx_discarded[link]++;
      return;
    end
    if (ends_run) rx_bad_run[link] = 0;

    case (ftype)
      TYPE_IDLE: begin
        rx_idles[link]++;
        if (frame[287:0] != 0) fail("idle frame", $sformatf("link %0d idle frame has fields %h", link, frame[287:256]));
      end
      TYPE_MARKER: begin
        case (kind)
          KIND_RESTART: restart_marker(link, frame, launch);
          KIND_STRIPE: begin
            rx_stripes[link]++;
            rx_expect_replay[link] = 1;
            rx_replay_gap[link] = 0;
            rx_stripe_next[link] = rx_expected[link];
            rx_after_stripe[link] = 1;
            if (frame[271:256] != rx_mask[link] || seq != 12'(width_code(rx_width[link])) || frame[255:0] != 0)
              fail("stripe marker", $sformatf("link %0d marker mask %h code %0d, lanes show mask %h",
                                              link, frame[271:256], seq, rx_mask[link]));
          end
          KIND_REPLAY: begin
            rx_replays[link]++;
            if (frame[271:0] != 0) fail("replay marker", $sformatf("link %0d replay marker carries data", link));
            if (seq_distance(rx_expected[link], seq) < 0 || seq_distance(rx_expected[link], seq) > 128)
              fail("replay marker", $sformatf("link %0d replays from %0d while %0d is expected",
                                              link, seq, rx_expected[link]));
            rx_wire[link] = seq;
            rx_replay_seq[link] = seq;
            rx_replay_repeats[link] = rx_repeats[link];
            if (corrupt_replay_at[link] >= 0) begin
              replay_countdown[link] = corrupt_replay_at[link];
              corrupt_replay_at[link] = -1;
            end
            if (kill_on_replay[link] != 0) begin
              good_level[link] &= ~kill_on_replay[link];
              lane_dead[link] |= kill_on_replay[link];
              kill_on_replay[link] = 0;
            end
          end
          default: fail("marker", $sformatf("link %0d marker of kind 3", link));
        endcase
      end
      TYPE_DATA: data_frame(link, frame, launch);
      default: fail("frame type", $sformatf("link %0d frame of type 3", link));
    endcase
  endfunction

  // far end, one cycle of lanes
  function automatic void receive_cycle(input int link);
    logic [319:0] lanes;
    logic [15:0] active;
    logic [319:0] words;
    logic [19:0] word;
    int width;
    int index;

    lanes = phy_lane[link];
    active = phy_lane_active[link];

    if (core_settled()) begin
      for (int j = 0; j < 16; j++)
        if (!active[j] && lanes[20*j +: 20] != 0 && !rx_lane_warned[link]) begin
          fail("idle lane", $sformatf("link %0d lane %0d is inactive but drives %h", link, j, lanes[20*j +: 20]));
          rx_lane_warned[link] = 1;
        end
    end

    if (active != rx_mask[link]) begin
      if (rx_phase[link] != 0 && core_settled())
        fail("frame boundary", $sformatf("link %0d mask changed from %h to %h inside a frame", link, rx_mask[link],
                                         active));
      rx_previous_mask[link] = rx_mask[link];
      rx_mask[link] = active;
      loss_report_cycle[link] = -1;
      rx_width[link] = popcount16(active);
      rx_phase[link] = 0;
      rx_hunting[link] = 0;
      if (rx_width[link] != 0 && rx_width[link] != 4 && rx_width[link] != 8 && rx_width[link] != 16) begin
        if (core_settled() && !link_failed[link]) fail("active mask", $sformatf("link %0d mask %h has no valid width", link, active));
        rx_width[link] = 0;
      end
      if (rx_restarted[link] && core_settled() && rx_width[link] != 0) rx_expect_stripe[link] = 1;
    end

    width = rx_width[link];
    if (width == 0 || link_failed[link]) return;

    words = '0;
    index = 0;
    for (int j = 0; j < 16; j++)
      if (active[j]) begin
        word = lane_dead[link][j] ? 20'(mix32(32'(cycle * 16 + j))) | 20'h1 : lanes[20*j +: 20];
        words[20*index +: 20] = word;
        rx_frame[link][20 * (rx_phase[link] * width + index) +: 20] = word;
        index++;
      end
    if (rx_phase[link] == 0) rx_launch[link] = cycle - 1;
    rx_history[link] = (rx_history[link] >> (20 * width)) | (words << (320 - 20 * width));
    rx_phase[link]++;

    if (rx_phase[link] == 16 / width) begin
      rx_phase[link] = 0;
      receive_frame(link, rx_frame[link], rx_launch[link]);
    end else if (rx_hunting[link] && frame_good(rx_history[link], 12'hFFF) &&
                 rx_history[link][285:284] == TYPE_MARKER) begin
      rx_phase[link] = 0;
      rx_realigned[link]++;
      receive_frame(link, rx_history[link], cycle - 16 / width);
    end
  endfunction

  // per-cycle work on clk_core
  always @(posedge clk_core) begin
    bit taken [4];
    int slot;
    cycle++;
    core_edge_ns = $realtime;
    reset_edge = rst_n ? 0 : reset_edge + 1;

    // fabric transfers
    for (int stream = 0; stream < 4; stream++) begin
      taken[stream] = fab_valid[stream] && fab_ready[stream];
      if (taken[stream]) accept_flit(stream);
    end
    if (reset_edge >= 3 && (fab_valid & fab_ready) != 4'h0)
      fail("reset", $sformatf("streams %b transferred at edge %0d of rst_n, where the ingress takes its reset values",
                              fab_valid & fab_ready, reset_edge));
    if (ready_watch && fab_ready != 4'h0) begin
      ready_watch = 0;
      ready_rise = cycle;
      ready_restarted = restart_acked[0] && restart_acked[1] && restart_acked[2] && restart_acked[3];
    end

    // far ends
    if (outputs_valid)
      for (int link = 0; link < 4; link++) receive_cycle(link);

    // lane-loss reports as the bench causes them
    for (int link = 0; link < 4; link++)
      if (loss_report_cycle[link] < 0 && core_settled() && rx_restarted[link] && !link_failed[link] &&
          (rx_mask[link] & ~good_level[link]) != 0)
        loss_report_cycle[link] = cycle;

    // ack/nak port, or acks outside every window to fill the drop counters
    for (int link = 0; link < 4; link++) begin
      slot = queue_head[link];
      if (ack_flood) begin
        ack_valid[link] <= 1'b1;
        ack_type[link] <= cycle[0];
        ack_seq[12*link +: 12] <= rx_expected[link] + 12'd2000;
      end else if (queue_count[link] > 0 && queue_due[link][slot] <= cycle) begin
        ack_valid[link] <= 1'b1;
        ack_type[link] <= queue_type[link][slot];
        ack_seq[12*link +: 12] <= queue_seq[link][slot];
        if (queue_update[link][slot]) port_acked[link] = queue_seq[link][slot];
        if (queue_update[link][slot] && queue_type[link][slot] == ACK)
          port_round_trip[link] = cycle - rx_launch_of[link][queue_seq[link][slot]];
        // only an ack that answers a marker ends the restart, not one injected ahead of the markers
        if (queue_type[link][slot] == ACK && queue_seq[link][slot] == 12'hFFF && rx_restarted[link] &&
            !restart_acked[link]) begin
          restart_acked[link] = 1;
          restart_end[link] = cycle;
        end
        queue_head[link] = (slot + 1) % QUEUE;
        queue_count[link]--;
      end else begin
        ack_valid[link] <= 1'b0;
      end
    end

    // fabric offers
    for (int stream = 0; stream < 4; stream++) begin
      if (fab_valid[stream] && !taken[stream]) continue;
      if (source_left[stream] != 0 &&
          (source_period[stream] > 0 ? cycle % source_period[stream] == 0
                                     : int'(next_random() % 256) < source_rate[stream])) begin
        fab_valid[stream] <= 1'b1;
        fab_flit[272*stream +: 272] <= make_flit(stream, source_index[stream]);
      end else begin
        fab_valid[stream] <= 1'b0;
      end
    end

    // lane good levels, with any flapping lane
    for (int link = 0; link < 4; link++) begin
      if (flap_lane[link] >= 0 && cycle >= flap_start[link]) begin
        if ((cycle - flap_start[link]) / flap_period[link] >= flap_count[link]) begin
          good_level[link][flap_lane[link]] = 1'b1;
          lane_dead[link][flap_lane[link]] = 1'b0;
          flap_lane[link] = -1;
        end else begin
          good_level[link][flap_lane[link]] = (cycle - flap_start[link]) % flap_period[link] >= flap_low[link];
          lane_dead[link][flap_lane[link]] = !good_level[link][flap_lane[link]];
        end
      end
      phy_lane_good[link] <= good_level[link];
    end

    if (cycle >= run_limit) begin
      fail("watchdog", $sformatf("test %s still running after %0d cycles", test_name, run_limit));
      end_run();
    end
  end

  // register port
  bit cfg_in_core_reset;

  always @(posedge clk_cfg)
    if (cfg_in_core_reset && cfg_ack) fail("reset", "cfg_ack rose while clk_core logic is in reset");

  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int limit = 600);
    int waited;
    @(posedge clk_cfg);
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (!cfg_ack && waited < limit);
    rdata = cfg_rdata;
    if (!cfg_ack) fail("register port", $sformatf("no cfg_ack for address %h", address));
    cfg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack && waited < limit);
    if (cfg_ack) fail("register port", $sformatf("cfg_ack stays high after address %h", address));
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, address, wdata, unused);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] rdata);
    cfg_access(1'b0, address, 32'h0, rdata);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] value;
    cfg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail("register", $sformatf("%s at %h reads %h, expected %h under mask %h", name, address, value, expected,
                                 mask));
  endtask

  task automatic read_link(input logic [7:0] base, input int link, output logic [31:0] value);
    cfg_read(base + 8'(4 * link), value);
  endtask

  // stimulus helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // power-up release of cfg_rst_n
  initial begin
    repeat (6) @(posedge clk_cfg);
    cfg_rst_n <= 1'b1;
  end

  // core reset in the background, for cases that act while it is low
  event core_reset_start;
  int core_reset_length;

  initial forever begin
    @(core_reset_start);
    core_reset(core_reset_length);
    @(posedge clk_cfg);
    cfg_in_core_reset = 0;
  end

  // rst_n changes at falling edges, since a change made at a rising edge can be sampled at that edge or the next
  task automatic core_reset(input int length);
    @(negedge clk_core);
    rst_n <= 1'b0;
    reset_fall_cycle = cycle;
    repeat (length) @(negedge clk_core);
    rst_n <= 1'b1;
    reset_rise_cycle = cycle;

    // the far end's new epoch starts once frames from before the reset have left the lanes at edge 6
    if (length < 6) repeat (6 - length) @(negedge clk_core);
    next_bseq = 0;
    epoch_start = accept_count;
    reorder_arrivals = 0;
    first_data_launch = -1;
    first_accept = -1;
    for (int link = 0; link < 4; link++) begin
      restart_acked[link] = 0;
      link_failed[link] = 0;
      rx_restarted[link] = 0;
      rx_hunting[link] = 1;
      rx_expect_stripe[link] = 0;
      rx_expect_replay[link] = 0;
      loss_report_cycle[link] = -1;
    end
    reorder_span = 1024;
  endtask

  task automatic wait_open(input int limit = 3000);
    int waited;
    waited = 0;
    while (!(restart_acked[0] && restart_acked[1] && restart_acked[2] && restart_acked[3] && fab_ready == 4'hF)
           && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) fail("restart", $sformatf("bridge not open %0d cycles after reset", limit));
  endtask

  task automatic start_sources(input int rate);
    for (int stream = 0; stream < 4; stream++) begin
      source_rate[stream] = rate;
      source_period[stream] = 0;
      source_left[stream] = -1;
    end
  endtask

  task automatic stop_sources();
    for (int stream = 0; stream < 4; stream++) source_left[stream] = 0;
  endtask

  task automatic send_burst(input int per_stream);
    for (int stream = 0; stream < 4; stream++) begin
      source_rate[stream] = 256;
      source_period[stream] = 0;
      source_left[stream] = per_stream;
    end
  endtask

  function automatic int total_fresh();
    return rx_fresh[0] + rx_fresh[1] + rx_fresh[2] + rx_fresh[3];
  endfunction

  function automatic bit quiet();
    if (deliver_count != accept_count || fab_valid != 0) return 0;
    for (int stream = 0; stream < 4; stream++) if (source_left[stream] != 0) return 0;
    for (int link = 0; link < 4; link++) if (queue_count[link] != 0) return 0;
    return 1;
  endfunction

  task automatic wait_quiet(input int limit, input string what);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < 40 && waited < limit) begin
      @(posedge clk_core);
      waited++;
      calm = quiet() ? calm + 1 : 0;
    end
    if (calm < 40)
      fail("delivery", $sformatf("%s: %0d of %0d accepted flits delivered after %0d cycles", what, deliver_count,
                                 accept_count, limit));
  endtask

  task automatic wait_mask(input int link, input logic [15:0] mask, input int limit, input string what);
    int waited;
    waited = 0;
    while (rx_mask[link] != mask && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (rx_mask[link] != mask)
      fail(what, $sformatf("link %0d lane mask %h, expected %h after %0d cycles", link, rx_mask[link], mask, limit));
  endtask

  task automatic kill_lanes(input int link, input logic [15:0] lanes, input bit dead);
    good_level[link] &= ~lanes;
    if (dead) lane_dead[link] |= lanes;
  endtask

  task automatic heal_lanes(input int link);
    good_level[link] = 16'hFFFF;
    lane_dead[link] = 16'h0;
  endtask

  task automatic expect_link_state(input int link, input logic [15:0] lost, input int width, input string what);
    expect_reg(ADDR_LINK_STATE + 8'(4 * link), {14'h0, width_code(width), lost}, 32'h000F_FFFF,
               $sformatf("LINK_STATE %0d (%s)", link, what));
  endtask

  task automatic expect_counts(input int link, input int drops, input int replays, input string what);
    expect_reg(ADDR_LINK_COUNT + 8'(4 * link), {16'(replays), 16'(drops)}, 32'hFFFF_FFFF,
               $sformatf("LINK_COUNT %0d (%s)", link, what));
  endtask

  task automatic expect_no_drops(input string what);
    for (int link = 0; link < 4; link++)
      expect_reg(ADDR_LINK_COUNT + 8'(4 * link), 32'h0, 32'h0000_FFFF, $sformatf("drops of link %0d (%s)", link, what));
  endtask

  task automatic read_replays(input int link, output int replays);
    logic [31:0] value;
    read_link(ADDR_LINK_COUNT, link, value);
    replays = int'(value[31:16]);
  endtask

  task automatic inject_ack(input int link, input logic kind, input logic [11:0] seq, input bit update);
    @(posedge clk_core);
    push_response(link, kind, seq, update, cycle + 1);
    wait_cycles(4);
  endtask

  `include "d2d_tx_tests.svh"

  // start of every run
  initial begin
    cycle = 0;
    errors = 0;
    finished = 0;
    run_limit = 40000;
    random_state = 32'h2D2D_0001;
    reset_fall_cycle = 0;
    reset_rise_cycle = 0;
    reset_edge = 0;
    outputs_valid = 0;
    cfg_in_core_reset = 0;
    accept_count = 0;
    deliver_count = 0;
    epoch_start = 0;
    lost_by_reset = 0;
    next_bseq = 0;
    rb_count = 0;
    reorder_next = 0;
    reorder_span = 1024;
    reorder_arrivals = 0;
    rx_max_ahead = 0;
    first_data_launch = -1;
    first_accept = -1;
    ack_flood = 0;
    ready_watch = 0;
    ready_rise = -1;
    ready_restarted = 0;
    core_edge_ns = 0.0;
    probe_armed = 0;
    probe_taken = 0;
    probe_done = 0;
    probe_bseq = 0;
    probe_accept = 0;
    probe_latency = 0;
    for (int b = 0; b < 4096; b++) begin
      rb_valid[b] = 0;
      rb_flit[b] = '0;
      rx_link_of[b] = 0;
      accept_cycle_of[b] = 0;
    end
    for (int stream = 0; stream < 4; stream++) begin
      source_left[stream] = 0;
      source_rate[stream] = 0;
      source_period[stream] = 0;
      source_index[stream] = 0;
      accepted_total[stream] = 0;
    end
    for (int link = 0; link < 4; link++) begin
      rx_mask[link] = 0;
      rx_previous_mask[link] = 0;
      rx_width[link] = 0;
      rx_phase[link] = 0;
      rx_frame[link] = '0;
      rx_history[link] = '0;
      rx_launch[link] = 0;
      rx_hunting[link] = 1;
      rx_restarted[link] = 0;
      rx_expect_stripe[link] = 0;
      rx_bad_run[link] = 0;
      rx_expect_replay[link] = 0;
      rx_replay_gap[link] = 0;
      rx_discarded[link] = 0;
      rx_realigned[link] = 0;
      rx_stripe_next[link] = 0;
      rx_first_after_stripe[link] = 0;
      loss_report_cycle[link] = -1;
      rx_after_stripe[link] = 0;
      corrupt_idle[link] = 0;
      corrupt_replay_at[link] = -1;
      replay_countdown[link] = -1;
      corrupt_stripe[link] = 0;
      rx_expected[link] = 0;
      rx_wire[link] = 0;
      port_acked[link] = 12'hFFF;
      for (int s = 0; s < 4096; s++) begin
        rx_bseq_of[link][s] = 0;
        rx_launch_of[link][s] = 0;
      end
      port_round_trip[link] = 0;
      rx_fresh[link] = 0;
      rx_repeats[link] = 0;
      rx_bad[link] = 0;
      rx_idles[link] = 0;
      rx_stripes[link] = 0;
      rx_replays[link] = 0;
      rx_naks[link] = 0;
      rx_restarts[link] = 0;
      rx_first_marker[link] = 0;
      rx_max_open[link] = 0;
      reopen_valid[link] = 0;
      reopen_seq[link] = 0;
      reopen_bseq[link] = 0;
      reopen_launch[link] = 0;
      rx_replay_seq[link] = 0;
      rx_replay_repeats[link] = 0;
      rx_lane_warned[link] = 0;
      corrupt_count[link] = 0;
      corrupt_at[link] = -1;
      corrupted[link] = 0;
      lane_dead[link] = 0;
      good_level[link] = 16'hFFFF;
      kill_on_replay[link] = 0;
      flap_lane[link] = -1;
      flap_start[link] = 0;
      flap_period[link] = 1;
      flap_low[link] = 0;
      flap_count[link] = 0;
      link_failed[link] = 0;
      ack_delay[link] = 6;
      ack_hold[link] = 0;
      ack_drop_until[link] = 0;
      held_seq[link] = 0;
      held_valid[link] = 0;
      queue_head[link] = 0;
      queue_count[link] = 0;
      acks_lost[link] = 0;
      restart_acked[link] = 0;
      restart_end[link] = 0;
      phy_lane_good[link] = 16'hFFFF;
    end
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fab_valid = 4'h0;
    fab_flit = '0;
    ack_valid = 4'h0;
    ack_type = 4'h0;
    ack_seq = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 8'h0;
    cfg_wdata = 32'h0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    check_crc_vectors();

    // both resets from power-up
    repeat (12) @(posedge clk_core);
    rst_n <= 1'b1;
    reset_rise_cycle = cycle;
    outputs_valid = 1;
    wait (cfg_rst_n === 1'b1);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "nak": test_nak();
      "window": test_window();
      "loss": test_loss();
      "fail": test_fail();
      "regs": test_regs();
      "resets": test_resets();
      "sched": test_sched();
      "acks": test_acks();
      "limits": test_limits();
      default: fail("bench", $sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
