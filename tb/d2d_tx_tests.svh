  task automatic check_crc_vectors();
    logic [331:0] vectors [32];
    for (int i = 0; i < 32; i++) vectors[i] = '0;
    $readmemh("tests/cases/crc_vectors.hex", vectors);
    for (int i = 0; i < 32; i++) begin
      if (vectors[i] == '0) begin
        fail("crc vectors", $sformatf("vector %0d missing from tests/cases/crc_vectors.hex", i));
        break;
      end
      if (crc300(vectors[i][299:0]) != vectors[i][331:300])
        fail("crc vectors", $sformatf("vector %0d: bench crc %h, model crc %h", i, crc300(vectors[i][299:0]),
                                      vectors[i][331:300]));
    end
  endtask

  task automatic wait_restarted(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      if ((restart_acked[0] || link_failed[0]) && (restart_acked[1] || link_failed[1]) &&
          (restart_acked[2] || link_failed[2]) && (restart_acked[3] || link_failed[3])) break;
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) fail("restart", $sformatf("links not restarted %0d cycles after reset", limit));
  endtask

  task automatic wait_replay(input int link, input int markers, input int limit);
    int waited;
    waited = 0;
    while (rx_replays[link] == markers && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  task automatic poll_return_clear(input logic [3:0] bits, input string what);
    logic [31:0] value;
    for (int attempt = 0; attempt < 40; attempt++) begin
      cfg_read(ADDR_RETURN, value);
      if ((value[3:0] & bits) == 0) return;
      wait_cycles(50);
    end
    fail("RETURN", $sformatf("%s: RETURN still reads %h", what, value));
  endtask

  task automatic test_workload();
    int min_rate;
    int start_count;
    int start_cycle;
    int rate;
    if (!$value$plusargs("min_rate=%d", min_rate)) min_rate = 3990;
    run_limit = 6000;
    for (int link = 0; link < 4; link++) ack_delay[link] = 4;
    wait_open();

    // steady state at full width
    start_sources(256);
    wait_cycles(300);
    start_count = total_fresh();
    start_cycle = cycle;
    wait_cycles(2000);
    rate = (total_fresh() - start_count) * 1000 / (cycle - start_cycle);
    $display("links carried %0d %0d %0d %0d data frames in total", rx_fresh[0], rx_fresh[1], rx_fresh[2],
             rx_fresh[3]);
    $display("FIGURE tx_flits_per_kcycle %0d", rate);
    if (rate < min_rate)
      fail("throughput", $sformatf("%0d data frames per 1,000 cycles, at least %0d required", rate, min_rate));

    stop_sources();
    wait_quiet(1000, "workload");
    expect_reg(ADDR_STATUS, 32'h0000_1F00, 32'h0000_3FFF, "STATUS after the workload");
    for (int link = 0; link < 4; link++) expect_counts(link, 0, 0, "workload");
  endtask

  task automatic test_latency();
    int worst;
    int waited;
    int start [4];
    int carried [4];
    int total;
    run_limit = 9000;
    wait_open();
    wait_cycles(100);

    // one flit at a time into an idle bridge
    worst = 0;
    for (int stream = 0; stream < 4; stream++) begin
      probe_armed = 1;
      probe_taken = 0;
      probe_done = 0;
      source_rate[stream] = 256;
      source_period[stream] = 0;
      source_left[stream] = 1;
      waited = 0;
      while (!probe_done && waited < 300) begin
        @(posedge clk_core);
        waited++;
      end
      probe_armed = 0;
      if (!probe_done) begin
        fail("latency", $sformatf("flit of stream %0d never reached a lane", stream));
      end else begin
        $display("stream %0d: fabric to lane %0d cycles", stream, probe_latency);
        if (probe_latency > worst) worst = probe_latency;
      end
      wait_quiet(300, "latency probe");
    end
    $display("FIGURE fabric_to_lane_cycles %0d", worst);
    if (worst > 11) fail("latency", $sformatf("%0d cycles from fabric to lane, the limit is 11", worst));

    // link 3 restarts at 8 lanes beside three at full width
    kill_lanes(3, 16'h0008, 1);
    core_reset(12);
    wait_open();
    if (rx_mask[3] != 16'h01F7) fail("narrow link", $sformatf("link 3 lane mask %h, expected 01f7", rx_mask[3]));
    expect_link_state(3, 16'h0008, 8, "lane 3 low at reset");
    start_sources(256);
    wait_cycles(200);
    for (int link = 0; link < 4; link++) start[link] = rx_fresh[link];
    wait_cycles(1400);
    total = 0;
    for (int link = 0; link < 4; link++) begin
      carried[link] = rx_fresh[link] - start[link];
      total += carried[link];
    end
    $display("shares over 1,400 cycles: %0d %0d %0d %0d", carried[0], carried[1], carried[2], carried[3]);

    // quanta 16, 16, 16 and 8 give link 3 one seventh
    if (carried[3] * 7 * 10 < total * 9 || carried[3] * 7 * 10 > total * 11)
      fail("quantum share", $sformatf("link 3 carried %0d of %0d flits at 8 lanes", carried[3], total));
    for (int link = 0; link < 3; link++)
      if (carried[link] * 10 < carried[3] * 2 * 9 || carried[link] * 10 > carried[3] * 2 * 11)
        fail("quantum share", $sformatf("link %0d carried %0d flits beside %0d on link 3", link, carried[link],
                                        carried[3]));
    stop_sources();
    wait_quiet(1000, "narrow link");
    heal_lanes(3);
  endtask

  task automatic test_nak();
    logic [31:0] value;
    int replays [4];
    int repeats;
    int naks;
    int replay_seen;
    int waited;
    int markers [4];
    logic [11:0] newest [4];
    logic [11:0] first;
    int fresh;
    int offset_of_second [3];
    run_limit = 24000;
    offset_of_second = '{0, 4, 12};
    wait_open();

    // frames 16 cycles apart on each link with acks 30 cycles late
    for (int link = 0; link < 4; link++) ack_delay[link] = 30;
    source_period[0] = 4;
    source_left[0] = 40;
    wait_quiet(800, "spaced frames");
    for (int link = 0; link < 4; link++) begin
      read_link(ADDR_LINK_STATE, link, value);
      if (int'(value[31:20]) < port_round_trip[link] || int'(value[31:20]) > port_round_trip[link] + 16)
        fail("round trip", $sformatf("link %0d measured %0d cycles on spaced frames, acks return %0d cycles after the frame",
                                     link, value[31:20], port_round_trip[link]));
      ack_delay[link] = 20;
    end

    // nak of 4095 on every link just after start-up
    for (int link = 0; link < 4; link++) corrupt_count[link] = 1;
    send_burst(4);
    wait_quiet(400, "nak of 4095 after start-up");
    for (int link = 0; link < 4; link++) begin
      if (corrupted[link] != 1) fail("nak", $sformatf("link %0d carried no data frame to corrupt", link));
      expect_counts(link, 0, 1, "nak of 4095 after start-up");
    end

    // nak at the window base minus one
    corrupt_count[1] = 1;
    send_burst(4);
    wait_quiet(400, "nak at the window base minus one");
    expect_counts(1, 0, 2, "nak at the window base minus one");

    // link 2's frame and its first replay both fail, so the far end naks the same frame twice
    naks = rx_naks[2];
    corrupt_count[2] = 1;
    corrupt_replay_at[2] = 0;
    source_period[0] = 2;
    source_left[0] = 40;
    waited = 0;
    while (rx_naks[2] == naks && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end

    // a copy of the first nak, well inside the round trip, must be ignored
    push_response(2, NAK, rx_expected[2] - 12'd1, 1, cycle + ack_delay[2] + 8);
    wait_quiet(800, "nak repeated during a replay");
    if (rx_naks[2] - naks != 2) fail("nak", $sformatf("link 2 sent %0d naks, expected 2", rx_naks[2] - naks));
    expect_counts(2, 0, 3, "nak repeated during a replay");

    // an idle frame fails with link 0's window empty and link 1's full of frames the far end holds
    ack_hold[1] = 1;
    send_burst(4);
    wait_quiet(400, "burst before the bad idles");
    for (int link = 0; link < 2; link++) begin
      markers[link] = rx_replays[link];
      newest[link] = rx_expected[link] - 12'd1;
      corrupt_idle[link] = 1;
    end
    wait_cycles(100);
    for (int link = 0; link < 2; link++) begin
      if (rx_replays[link] != markers[link] + 1 || rx_replay_seq[link] != newest[link] + 12'd1)
        fail("empty replay", $sformatf("link %0d sent %0d replay markers, the last from %0d, after a nak of its newest frame %0d",
                                       link, rx_replays[link] - markers[link], rx_replay_seq[link], newest[link]));
      if (rx_bad_run[link]) fail("empty replay", $sformatf("far end of link %0d still in its run of bad frames", link));
    end
    release_acks(1);
    send_burst(8);
    wait_quiet(400, "traffic after a nak of the newest frame");
    expect_counts(0, 0, 2, "nak of the newest frame at an empty window");
    expect_counts(1, 0, 3, "nak of the newest frame at a full window");

    // lost acks of link 3 give one timer replay and no more
    cfg_write(ADDR_REPLAY_LIMIT, 32'd200);
    repeats = rx_repeats[3];
    replay_seen = rx_replays[3];
    ack_drop_until[3] = cycle + 60;
    send_burst(4);
    wait_cycles(900);
    if (rx_replays[3] != replay_seen + 1 || rx_repeats[3] == repeats)
      fail("replay timer", $sformatf("link 3 sent %0d replays and %0d repeated frames after its acks were lost",
                                     rx_replays[3] - replay_seen, rx_repeats[3] - repeats));
    expect_counts(3, 0, 2, "lost acks");
    cfg_write(ADDR_REPLAY_LIMIT, 32'd1024);

    // nak-driven replays under load
    for (int link = 0; link < 4; link++) read_replays(link, replays[link]);
    start_sources(256);
    for (int round = 0; round < 8; round++) begin
      wait_cycles(120);
      corrupt_count[round % 4] = 1;
    end
    wait_cycles(200);
    stop_sources();
    wait_quiet(1500, "replays under load");
    for (int link = 0; link < 4; link++)
      expect_counts(link, 0, replays[link] + 2, "two corrupted frames under load");

    // with naks 100 cycles late the window fills, so a frame that fails in the replay draws a nak in mid-replay
    ack_delay[0] = 100;
    foreach (offset_of_second[i]) begin
      read_replays(0, replays[0]);
      naks = rx_naks[0];
      start_sources(256);
      wait_cycles(200);
      corrupt_count[0] = 1;
      corrupt_replay_at[0] = offset_of_second[i];
      wait_cycles(500);
      stop_sources();
      wait_quiet(1000, "nak in mid-replay");
      if (rx_naks[0] - naks != 2 || replay_countdown[0] >= 0)
        fail("nak in mid-replay", $sformatf("link 0 sent %0d naks for frame %0d of its replay", rx_naks[0] - naks,
                                            offset_of_second[i]));
      expect_counts(0, 0, replays[0] + 2, $sformatf("nak of replayed frame %0d", offset_of_second[i]));
    end
    ack_delay[0] = 20;

    // link 3's measured frame waits over 4,100 cycles behind older frames that are acked one by one
    cfg_write(ADDR_REPLAY_LIMIT, 32'd4095);
    ack_hold[3] = 1;
    first = rx_expected[3];
    send_burst(8);
    wait_quiet(400, "burst before the long round trip");
    push_response(3, ACK, first, 1, cycle + 1);
    wait_cycles(20);
    send_burst(4);
    wait_quiet(400, "measured burst");
    for (int step = 1; step <= 3; step++) begin
      wait_cycles(1500);
      push_response(3, ACK, first + 12'(step), 1, cycle + 1);
    end
    wait_cycles(100);
    release_acks(3);
    wait_quiet(400, "long round trip");
    read_link(ADDR_LINK_STATE, 3, value);
    if (value[31:20] != 12'hFFF)
      fail("round trip", $sformatf("link 3 measured %0d cycles for a frame acked after 4,600", value[31:20]));
    expect_counts(3, 0, replays[3] + 2, "long round trip");

    // the quantum floor of 1 lets link 3 carry traffic and measure again
    fresh = rx_fresh[3];
    send_burst(64);
    wait_quiet(1000, "traffic after the long round trip");
    read_link(ADDR_LINK_STATE, 3, value);
    $display("link 3 carried %0d of 256 flits after a round trip of 4095, then measured %0d", rx_fresh[3] - fresh,
             value[31:20]);
    if (rx_fresh[3] == fresh) fail("quantum floor", "link 3 carried nothing after a round trip of 4095");
    if (value[31:20] > 12'd100) fail("quantum floor", $sformatf("link 3 measured %0d cycles afterwards", value[31:20]));
    cfg_write(ADDR_REPLAY_LIMIT, 32'd1024);

    // link 0's measured frame is abandoned by its replay, and its ack meets the start of the next measurement
    ack_delay[0] = 40;
    for (int offset = 34; offset <= 41; offset++) begin
      wait_quiet(400, "before an abandoned measurement");
      naks = rx_naks[0];
      markers[0] = rx_replays[0];
      corrupt_count[0] = 1;
      send_burst(1);
      wait_replay(0, markers[0], 200);
      if (rx_naks[0] != naks + 1 || rx_replays[0] != markers[0] + 1)
        fail("bench", $sformatf("link 0 sent %0d naks and %0d replays for one bad frame", rx_naks[0] - naks,
                                rx_replays[0] - markers[0]));
      wait_cycles(offset);
      send_burst(1);
      wait_quiet(400, "frame after an abandoned measurement");
      read_link(ADDR_LINK_STATE, 0, value);
      if (int'(value[31:20]) < port_round_trip[0] || int'(value[31:20]) > port_round_trip[0] + 16)
        fail("round trip", $sformatf("link 0 measured %0d cycles after an abandoned measurement (offset %0d), acks return %0d cycles after the frame",
                                     value[31:20], offset, port_round_trip[0]));
    end
    ack_delay[0] = 20;
  endtask

  task automatic test_window();
    int waited;
    int carried;
    int markers;
    int nak_at;
    int round_trip;
    logic [31:0] value;
    logic [11:0] newest;
    logic [11:0] base;
    run_limit = 16000;
    wait_open();
    corrupt_at[1] = 4095;

    // run every link up to the wrap
    start_sources(256);
    waited = 0;
    while (rx_expected[0] < 12'd3990 && waited < 6000) begin
      @(posedge clk_core);
      waited++;
    end

    // link 0 fills its window across the wrap while the others go on
    ack_hold[0] = 1;
    corrupt_at[2] = 0;
    corrupt_at[3] = 1;
    wait_cycles(150);
    carried = rx_fresh[1] + rx_fresh[2] + rx_fresh[3];
    wait_cycles(100);
    carried = rx_fresh[1] + rx_fresh[2] + rx_fresh[3] - carried;
    if (carried < 240)
      fail("credit", $sformatf("links 1 to 3 carried %0d flits in 100 cycles beside a full window", carried));
    wait_cycles(50);
    if (rx_max_open[0] != 128) fail("window", $sformatf("link 0 reached %0d open frames, not 128", rx_max_open[0]));
    release_acks(0);
    wait_cycles(600);
    stop_sources();
    wait_quiet(1500, "window and wrap");
    for (int link = 0; link < 4; link++) begin
      if (rx_fresh[link] <= 4096) fail("wrap", $sformatf("link %0d sent only %0d frames", link, rx_fresh[link]));
      expect_counts(link, 0, link == 0 ? 0 : 1, "window and wrap");
    end
    for (int link = 1; link < 4; link++)
      if (corrupted[link] != 1) fail("wrap", $sformatf("link %0d frame near the wrap was not corrupted", link));

    // acks at an empty window
    inject_ack(3, ACK, rx_expected[3], 0);
    inject_ack(3, ACK, rx_expected[3] - 12'd2, 0);
    inject_ack(3, ACK, rx_expected[3] - 12'd1, 0);
    expect_counts(3, 2, 1, "acks at an empty window");

    // acks and a nak at an open window
    ack_hold[3] = 1;
    send_burst(4);
    wait_quiet(400, "burst with acks held");
    base = port_acked[3] + 12'd1;
    newest = rx_expected[3] - 12'd1;
    if (newest == base - 12'd1) fail("window", "link 3 holds no open frame");
    inject_ack(3, ACK, base - 12'd2, 0);
    inject_ack(3, ACK, newest + 12'd1, 0);
    inject_ack(3, ACK, base - 12'd1, 0);

    // an ack of the oldest minus one releases nothing, so the round trip runs on to the nak
    wait_cycles(200);
    markers = rx_replays[3];
    nak_at = cycle;
    inject_ack(3, NAK, newest, 1);
    wait_replay(3, markers, 40);
    if (rx_replays[3] != markers + 1 || rx_replay_seq[3] != newest + 12'd1)
      fail("empty replay", $sformatf("link 3 sent %0d replay markers, the last from %0d, after a nak of the newest frame %0d",
                                     rx_replays[3] - markers, rx_replay_seq[3], newest));
    release_acks(3);
    wait_quiet(400, "open window");
    expect_counts(3, 4, 2, "acks at an open window");
    read_link(ADDR_LINK_STATE, 3, value);
    round_trip = nak_at - rx_launch_of[3][base];
    $display("link 3 measured %0d cycles, the nak left the port %0d cycles after the measured frame", value[31:20],
             round_trip);
    if (int'(value[31:20]) < round_trip || int'(value[31:20]) > round_trip + 20)
      fail("round trip", $sformatf("link 3 measured %0d cycles, the nak that released the frame came %0d cycles after it",
                                   value[31:20], round_trip));
    wait_cycles(1200);
    expect_counts(3, 4, 2, "window empty after a nak of the newest frame");
  endtask

  task automatic test_loss();
    int stripes [4];
    int waited;
    int replays;
    int lost_at;
    int realigned;
    int fresh;
    int restarts;
    int round_trip;
    logic [31:0] value;
    run_limit = 16000;

    // lane loss among the restart markers after power-up, long before the ack of 4095 returns
    for (int link = 0; link < 4; link++) ack_delay[link] = 120;
    cfg_write(ADDR_REPLAY_LIMIT, 32'd300);
    waited = 0;
    while (!rx_restarted[3] && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(10);
    stripes[3] = rx_stripes[3];
    replays = rx_replays[3];
    kill_lanes(3, 16'h0004, 0);
    wait_mask(3, 16'h01FB, 300, "re-stripe during the restart");
    waited = 0;
    while (rx_replays[3] == replays && waited < 100) begin
      @(posedge clk_core);
      waited++;
    end
    if (rx_stripes[3] != stripes[3] + 1 || rx_replays[3] != replays + 1)
      fail("restart re-stripe", $sformatf("link 3 sent %0d stripe and %0d replay-start markers on its table of 8 lanes",
                                          rx_stripes[3] - stripes[3], rx_replays[3] - replays));
    restarts = rx_restarts[3];
    waited = 0;
    while (!restart_acked[3] && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (rx_restarts[3] == restarts)
      fail("restart re-stripe", "link 3 sent no restart marker after the replay-start marker on its new table");
    wait_open();
    round_trip = restart_end[3] - rx_first_marker[3];
    read_link(ADDR_LINK_STATE, 3, value);
    if (int'(value[31:20]) < round_trip || int'(value[31:20]) > round_trip + 16)
      fail("round trip", $sformatf("link 3 measured %0d cycles, its restart took %0d at the port from the first marker",
                                   value[31:20], round_trip));
    expect_link_state(3, 16'h0004, 8, "lane 2 lost during the restart");
    heal_lanes(3);
    cfg_write(ADDR_RETURN, 32'h8);
    wait_mask(3, 16'hFFFF, 1000, "return after the re-stripe during the restart");
    cfg_write(ADDR_REPLAY_LIMIT, 32'd1024);

    for (int link = 0; link < 4; link++) ack_delay[link] = 8;
    wait_open();
    start_sources(192);
    wait_cycles(200);

    // lane 5 of link 0 reads low but still carries data
    stripes[0] = rx_stripes[0];
    kill_lanes(0, 16'h0020, 0);
    wait_mask(0, 16'h01DF, 1500, "re-stripe to 8 lanes");
    wait_cycles(100);
    if (rx_stripes[0] != stripes[0] + 1) fail("stripe marker", "link 0 sent no single stripe marker at 8 lanes");
    expect_link_state(0, 16'h0020, 8, "lane 5 lost");

    // lanes 2 and 8 to 15 of link 0 die, of which 2 and 8 are in its table
    kill_lanes(0, 16'hFF04, 1);
    wait_mask(0, 16'h001B, 2000, "re-stripe to 4 lanes");
    wait_cycles(100);
    expect_link_state(0, 16'h0124, 4, "lanes 2 and 8 lost");

    // lane 11 of link 1 dies at full width
    kill_lanes(1, 16'h0800, 1);
    wait_mask(1, 16'h00FF, 2000, "hard loss at full width");
    wait_cycles(100);
    expect_link_state(1, 16'h0800, 8, "lane 11 died");

    // link 2 loses lane 4, then lane 6 during the replay on its new table
    ack_delay[2] = 40;
    wait_cycles(100);
    kill_on_replay[2] = 16'h0040;
    kill_lanes(2, 16'h0010, 1);
    wait_mask(2, 16'h01EF, 2000, "re-stripe of link 2");
    wait_mask(2, 16'h03AF, 2000, "re-stripe during the replay");
    if (kill_on_replay[2] != 0) fail("loss during replay", "link 2 sent no replay on its new table");
    wait_cycles(100);
    expect_link_state(2, 16'h0050, 8, "lane 6 lost during the replay");
    ack_delay[2] = 8;

    // lane 7 of link 3 drops for 20 cycles in every 300
    stripes[3] = rx_stripes[3];
    flap_start[3] = cycle + 2;
    flap_period[3] = 300;
    flap_low[3] = 20;
    flap_count[3] = 4;
    flap_lane[3] = 7;
    wait_cycles(1250);
    if (rx_mask[3] != 16'h017F) fail("flapping lane", $sformatf("link 3 lane mask %h, expected 017f", rx_mask[3]));
    if (rx_stripes[3] != stripes[3] + 1)
      fail("flapping lane", $sformatf("link 3 sent %0d stripe markers, expected one", rx_stripes[3] - stripes[3]));
    expect_link_state(3, 16'h0080, 8, "flapping lane 7");

    // return command on every link
    for (int link = 0; link < 4; link++) heal_lanes(link);
    wait_cycles(20);
    cfg_write(ADDR_RETURN, 32'hF);
    for (int link = 0; link < 4; link++) wait_mask(link, 16'hFFFF, 2000, "return to 16 lanes");
    poll_return_clear(4'hF, "return on every link");
    for (int link = 0; link < 4; link++) expect_link_state(link, 16'h0000, 16, "after the return command");

    // RETURN written while every link is in a lane-loss sequence runs after it
    for (int link = 0; link < 4; link++) begin
      stripes[link] = rx_stripes[link];
      ack_hold[link] = 1;
    end
    wait_cycles(100);
    for (int link = 0; link < 4; link++) good_level[link][12] = 1'b0;
    wait_cycles(30);
    for (int link = 0; link < 4; link++) good_level[link][12] = 1'b1;
    wait_cycles(50);
    expect_reg(ADDR_STATUS, 32'h0000_00F0, 32'h0000_00F0, "every link in its sequence");
    cfg_write(ADDR_RETURN, 32'hF);
    expect_reg(ADDR_RETURN, 32'hF, 32'hF, "RETURN pending on every link");
    for (int link = 0; link < 4; link++) release_acks(link);
    for (int link = 0; link < 4; link++) begin
      waited = 0;
      while (rx_stripes[link] < stripes[link] + 2 && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      if (rx_stripes[link] != stripes[link] + 2 || rx_previous_mask[link] != 16'h00FF || rx_mask[link] != 16'hFFFF)
        fail("pending return", $sformatf("link %0d went through %0d stripe changes to mask %h, last from %h", link,
                                         rx_stripes[link] - stripes[link], rx_mask[link], rx_previous_mask[link]));
    end
    poll_return_clear(4'hF, "pending return on every link");
    for (int link = 0; link < 4; link++) expect_link_state(link, 16'h0000, 16, "after the pending return");

    // link 1's window fills with acks held, so its FIFO is full when lane 3 drops
    read_replays(1, replays);
    ack_hold[1] = 1;
    wait_cycles(300);
    lost_at = cycle;
    kill_lanes(1, 16'h0008, 0);
    wait_cycles(60);
    release_acks(1);
    wait_mask(1, 16'h01F7, 1000, "re-stripe with a full FIFO");
    wait_cycles(100);
    if (rx_replay_seq[1] != rx_stripe_next[1])
      fail("empty replay", $sformatf("link 1 resumed with a replay from %0d, its window was empty up to %0d",
                                     rx_replay_seq[1], rx_stripe_next[1]));
    if (accept_cycle_of[rx_first_after_stripe[1]] >= lost_at)
      fail("fifo at resume", $sformatf("link 1's first flit after the new table was accepted %0d cycles after the loss",
                                       accept_cycle_of[rx_first_after_stripe[1]] - lost_at));
    expect_counts(1, 0, replays + 1, "resume with an empty window");

    // the far end loses link 1's next stripe marker and finds the frames again from the replay-start marker
    realigned = rx_realigned[1];
    fresh = rx_fresh[1];
    corrupt_stripe[1] = 1;
    kill_lanes(1, 16'h0010, 0);
    wait_mask(1, 16'h03E7, 1000, "re-stripe with a lost stripe marker");
    wait_cycles(200);
    if (corrupt_stripe[1] || rx_realigned[1] != realigned + 1)
      fail("lost stripe marker", $sformatf("link 1 far end realigned %0d times", rx_realigned[1] - realigned));
    if (rx_fresh[1] - fresh < 20)
      fail("lost stripe marker", $sformatf("link 1 carried %0d new frames afterwards", rx_fresh[1] - fresh));
    expect_link_state(1, 16'h0018, 8, "lanes 3 and 4 lost");
    heal_lanes(1);
    cfg_write(ADDR_RETURN, 32'h2);
    wait_mask(1, 16'hFFFF, 1000, "return after the lost stripe marker");
    stop_sources();
    wait_quiet(2000, "lane loss");
    expect_no_drops("lane loss");
    expect_reg(ADDR_STATUS, 32'h0000_1F00, 32'h0000_3FFF, "STATUS after the return command");
  endtask

  task automatic test_fail();
    int waited;
    int calm;
    int mark;
    int missing;
    int ahead;
    int reopened;
    logic [11:0] first;
    logic [11:0] head;
    logic [11:0] sent [4];
    logic [31:0] value;
    run_limit = 26000;
    wait_open();
    cfg_write(ADDR_REPLAY_LIMIT, 32'd4095);
    cfg_write(ADDR_DRAIN_LIMIT, 32'd1200);
    start_sources(256);
    wait_cycles(200);

    // link 0 held with its acks withheld, so the others must stop short of 1,024 past its oldest
    rx_max_ahead = 0;
    ack_hold[0] = 1;
    kill_lanes(0, 16'h0200, 0);
    wait_cycles(600);
    if (rx_mask[0] != 16'hFFFF) fail("drain", "link 0 re-striped before its drain deadline");
    expect_reg(ADDR_STATUS, 32'h0000_0010, 32'h0000_0011, "link 0 in its sequence");
    wait_cycles(800);
    $display("flits granted up to %0d past the block that holds link 0's oldest frame", rx_max_ahead);
    if (rx_max_ahead < 1008)
      fail("bridge window", $sformatf("other links stopped %0d past link 0's reported oldest, not 1,015", rx_max_ahead));
    if (rx_mask[0] != 16'h00FF) fail("drain", $sformatf("link 0 lane mask %h after its drain deadline", rx_mask[0]));
    release_acks(0);
    wait_cycles(300);

    // link 0 held again with exactly 64 frames open and nothing in its FIFO
    stop_sources();
    wait_quiet(1000, "traffic before the half window");
    cfg_write(ADDR_DRAIN_LIMIT, 32'd3000);
    ack_hold[0] = 1;
    send_burst(128);
    wait_quiet(1000, "burst before the half window");
    if (rx_expected[0] - port_acked[0] - 12'd1 < 12'd64)
      fail("bench", $sformatf("link 0 holds only %0d open frames", rx_expected[0] - port_acked[0] - 12'd1));
    push_response(0, ACK, rx_expected[0] - 12'd65, 1, cycle + 1);
    wait_cycles(10);
    rx_max_ahead = 0;
    kill_lanes(0, 16'h0008, 0);
    wait_cycles(30);
    start_sources(256);
    wait_cycles(700);
    $display("flits granted up to %0d past link 0's oldest block with 64 frames open", rx_max_ahead);
    if (rx_max_ahead < 1008)
      fail("bridge window", $sformatf("other links stopped %0d past link 0's reported oldest, not 1,015", rx_max_ahead));
    release_acks(0);
    wait_mask(0, 16'h01F7, 1000, "re-stripe after the half window");
    wait_cycles(300);
    cfg_write(ADDR_DRAIN_LIMIT, 32'd4096);

    // link 0 fills its window and FIFO, is held, and keeps two frames of its last block open. Once the acks return
    // its window is empty, so it reports its FIFO head until the first of those flits reopens the window.
    stop_sources();
    wait_quiet(1000, "traffic before the emptied window");
    for (int attempt = 0; attempt < 60 && rx_expected[0][3:0] != 4'd12; attempt++) begin
      send_burst(1);
      wait_quiet(400, "frames up to the end of a block of link 0");
    end
    first = rx_expected[0];
    mark = cycle;
    ack_hold[0] = 1;
    start_sources(256);
    while (rx_expected[0] - first < 12'd128 && cycle - mark < 1500) @(posedge clk_core);
    wait_cycles(30);
    kill_lanes(0, 16'h0010, 0);
    wait_cycles(30);
    push_response(0, ACK, first + 12'd125, 1, cycle + 1);
    wait_cycles(500);
    for (int link = 1; link < 4; link++) sent[link] = rx_expected[link];
    mark = cycle;
    release_acks(0);
    wait_mask(0, 16'h05E7, 1000, "re-stripe after an emptied window");
    wait_cycles(200);

    // while the window was empty the FIFO head was link 0's oldest flit, so the flits sent up to 8 cycles after it
    // reopens the window may lie up to 1,015 past it
    head = rx_first_after_stripe[0];
    reopened = rx_launch_of[0][rx_stripe_next[0]];
    first = first + 12'd116;
    if (rx_stripe_next[0] != first + 12'd12 || reopened < mark || seq_distance(head, rx_bseq_of[0][first]) < 12)
      fail("bench", $sformatf("link 0 reopened at link sequence %0d with bridge sequence %0d, its block starts at %0d with %0d",
                              rx_stripe_next[0], head, first, rx_bseq_of[0][first]));
    ahead = -4096;
    for (int link = 1; link < 4; link++)
      for (logic [11:0] seq = sent[link]; seq != rx_expected[link]; seq++)
        if (rx_launch_of[link][seq] <= reopened + 8 && seq_distance(rx_bseq_of[link][seq], head) > ahead)
          ahead = seq_distance(rx_bseq_of[link][seq], head);
    $display("link 0 reopened its window at link sequence %0d with bridge sequence %0d, %0d past its block; others reached %0d past it",
             rx_stripe_next[0], head, seq_distance(head, rx_bseq_of[0][first]), ahead);
    if (ahead < 1008)
      fail("bridge window", $sformatf("other links stopped %0d past link 0's FIFO head %0d while its window was empty", ahead, head));
    cfg_write(ADDR_REPLAY_LIMIT, 32'd1024);

    // link 2 falls below 4 usable lanes
    reorder_span = 4096;
    kill_lanes(2, 16'hFFF8, 1);
    for (int attempt = 0; attempt < 40; attempt++) begin
      cfg_read(ADDR_STATUS, value);
      if (value[2]) break;
      wait_cycles(20);
    end
    if (!value[2]) fail("link failure", "link 2 not failed with 3 usable lanes");
    link_failed[2] = 1;
    waited = 0;
    calm = 0;
    while (calm < 20 && waited < 200) begin
      @(posedge clk_core);
      waited++;
      calm = fab_ready == 4'h0 ? calm + 1 : 0;
    end
    if (calm < 20) fail("link failure", "fab_ready did not fall on every stream");
    mark = accept_count;
    wait_cycles(400);
    if (accept_count != mark) fail("link failure", "flits accepted after the link failed");
    missing = flush_gaps();
    read_link(ADDR_LINK_LOST, 2, value);
    $display("link 2 failed: %0d flits never delivered, LINK_LOST reads %0d", missing, value[15:0]);
    if (value[15:0] != 16'(missing))
      fail("link failure", $sformatf("LINK_LOST reads %0d, %0d flits were lost", value[15:0], missing));
    expect_reg(ADDR_STATUS, 32'h0000_2004, 32'h0000_200F, "STATUS after the failure");
    expect_reg(ADDR_LINK_STATE + 8'd8, 32'h0, 32'h0003_0000, "width code of the failed link");
    for (int link = 0; link < 4; link++)
      if (link != 2) expect_reg(ADDR_LINK_LOST + 8'(4 * link), 32'h0, 32'hFFFF, "LINK_LOST of a live link");
    cfg_write(ADDR_RETURN, 32'h4);
    expect_reg(ADDR_RETURN, 32'h0, 32'hF, "RETURN of a failed link");
    stop_sources();

    // still short of lanes when reset ends
    core_reset(12);
    link_failed[2] = 1;
    reorder_span = 4096;
    mark = accept_count;
    wait_cycles(400);
    expect_reg(ADDR_STATUS, 32'h0000_2004, 32'h0000_200F, "link 2 short of lanes at reset");
    if (accept_count != mark) fail("link failure", "flits accepted with link 2 failed at reset");

    // recovery
    heal_lanes(2);
    core_reset(12);
    wait_restarted(2000);
    wait_quiet(1500, "pending flits after recovery");
    send_burst(16);
    wait_quiet(1500, "after recovery");
    expect_reg(ADDR_STATUS, 32'h0000_1F00, 32'h0000_3FFF, "STATUS after recovery");
    expect_reg(ADDR_LINK_LOST + 8'd8, 32'h0, 32'hFFFF, "LINK_LOST after recovery");
  endtask

  task automatic test_regs();
    logic [31:0] value;
    int round_trip;
    int replay_seen;
    int stripes [4];
    int drops;
    int start;
    logic [7:0] unmapped [9];
    run_limit = 110000;
    unmapped = '{8'h14, 8'h18, 8'h1C, 8'h50, 8'h54, 8'h7C, 8'h80, 8'hC0, 8'hFC};
    wait_open();
    wait_cycles(50);

    // reset values
    expect_reg(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID");
    expect_reg(ADDR_REPLAY_LIMIT, 32'd1024, 32'hFFFF_FFFF, "REPLAY_LIMIT reset");
    expect_reg(ADDR_DRAIN_LIMIT, 32'd4096, 32'hFFFF_FFFF, "DRAIN_LIMIT reset");
    expect_reg(ADDR_RETURN, 32'h0, 32'hFFFF_FFFF, "RETURN reset");
    expect_reg(ADDR_STATUS, 32'h0000_1F00, 32'hFFFF_FFFF, "STATUS once open");
    for (int link = 0; link < 4; link++) begin
      read_link(ADDR_LINK_STATE, link, value);
      round_trip = restart_end[link] - rx_first_marker[link];
      if (value[19:0] != 0) fail("register", $sformatf("LINK_STATE %0d reads %h", link, value));
      if (int'(value[31:20]) < round_trip || int'(value[31:20]) > round_trip + 16)
        fail("round trip", $sformatf("link %0d measured %0d cycles, the restart took %0d at the port", link,
                                     value[31:20], round_trip));
      expect_reg(ADDR_LINK_COUNT + 8'(4 * link), 32'h0, 32'hFFFF_FFFF, "LINK_COUNT reset");
      expect_reg(ADDR_LINK_LOST + 8'(4 * link), 32'h0, 32'hFFFF_FFFF, "LINK_LOST reset");
    end

    // read/write fields
    cfg_write(ADDR_REPLAY_LIMIT, 32'hFFFF_FFFF);
    expect_reg(ADDR_REPLAY_LIMIT, 32'h0000_0FFF, 32'hFFFF_FFFF, "REPLAY_LIMIT all ones");
    cfg_write(ADDR_REPLAY_LIMIT, 32'h0000_05A5);
    expect_reg(ADDR_REPLAY_LIMIT, 32'h0000_05A5, 32'hFFFF_FFFF, "REPLAY_LIMIT pattern");
    cfg_write(ADDR_DRAIN_LIMIT, 32'hFFFF_FFFF);
    expect_reg(ADDR_DRAIN_LIMIT, 32'h0000_FFFF, 32'hFFFF_FFFF, "DRAIN_LIMIT all ones");
    cfg_write(ADDR_DRAIN_LIMIT, 32'h0000_1234);
    expect_reg(ADDR_DRAIN_LIMIT, 32'h0000_1234, 32'hFFFF_FFFF, "DRAIN_LIMIT pattern");

    // read-only registers ignore writes
    cfg_write(ADDR_ID, 32'h0);
    expect_reg(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID after a write");
    cfg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_reg(ADDR_STATUS, 32'h0000_1F00, 32'hFFFF_FFFF, "STATUS after a write");
    for (int link = 0; link < 4; link++) begin
      cfg_write(ADDR_LINK_STATE + 8'(4 * link), 32'hFFFF_FFFF);
      cfg_write(ADDR_LINK_COUNT + 8'(4 * link), 32'hFFFF_FFFF);
      cfg_write(ADDR_LINK_LOST + 8'(4 * link), 32'hFFFF_FFFF);
      expect_reg(ADDR_LINK_STATE + 8'(4 * link), 32'h0, 32'h000F_FFFF, "LINK_STATE after a write");
      expect_reg(ADDR_LINK_COUNT + 8'(4 * link), 32'h0, 32'hFFFF_FFFF, "LINK_COUNT after a write");
      expect_reg(ADDR_LINK_LOST + 8'(4 * link), 32'h0, 32'hFFFF_FFFF, "LINK_LOST after a write");
    end

    // unmapped addresses
    foreach (unmapped[i]) begin
      expect_reg(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
      cfg_write(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address after a write");
    end
    expect_reg(ADDR_REPLAY_LIMIT, 32'h0000_05A5, 32'hFFFF_FFFF, "REPLAY_LIMIT after unmapped writes");

    // address bits 1:0 are ignored
    expect_reg(8'h03, BLOCK_ID, 32'hFFFF_FFFF, "ID at byte address 3");
    cfg_write(8'h06, 32'h0000_0321);
    expect_reg(ADDR_REPLAY_LIMIT, 32'h0000_0321, 32'hFFFF_FFFF, "REPLAY_LIMIT written at byte address 6");
    cfg_write(ADDR_DRAIN_LIMIT, 32'd4096);

    // REPLAY_LIMIT sets the replay timer
    cfg_write(ADDR_REPLAY_LIMIT, 32'd100);
    ack_hold[0] = 1;
    replay_seen = rx_replays[0];
    start = rx_fresh[0];
    send_burst(4);
    while (rx_fresh[0] == start) @(posedge clk_core);
    start = cycle;
    while (rx_replays[0] == replay_seen && cycle - start < 400) @(posedge clk_core);
    if (cycle - start < 90 || cycle - start > 130)
      fail("replay timer", $sformatf("replay came %0d cycles after the first frame, REPLAY_LIMIT is 100",
                                     cycle - start));
    release_acks(0);
    cfg_write(ADDR_REPLAY_LIMIT, 32'd1024);
    wait_quiet(500, "replay timer");

    // RETURN on a running link
    for (int link = 0; link < 4; link++) stripes[link] = rx_stripes[link];
    cfg_write(ADDR_RETURN, 32'h1);
    poll_return_clear(4'h1, "return on link 0");
    wait_cycles(200);
    if (rx_stripes[0] != stripes[0] + 1) fail("RETURN", "link 0 sent no stripe marker for its return");
    expect_link_state(0, 16'h0000, 16, "return of a full link");

    // RETURN written during a sequence stays pending, and a write of 0 keeps it
    ack_hold[1] = 1;
    start_sources(64);
    wait_cycles(100);
    good_level[1][12] = 1'b0;
    wait_cycles(30);
    good_level[1][12] = 1'b1;
    wait_cycles(50);
    expect_reg(ADDR_STATUS, 32'h0000_0020, 32'h0000_0020, "link 1 in its sequence");
    cfg_write(ADDR_RETURN, 32'h2);
    expect_reg(ADDR_RETURN, 32'h2, 32'hF, "RETURN pending during a sequence");
    cfg_write(ADDR_RETURN, 32'h0);
    expect_reg(ADDR_RETURN, 32'h2, 32'hF, "RETURN after a write of 0");
    release_acks(1);
    wait_mask(1, 16'h00FF, 1500, "re-stripe after lane 12 dropped");
    wait_mask(1, 16'hFFFF, 1500, "pending return");
    poll_return_clear(4'h2, "pending return on link 1");
    expect_link_state(1, 16'h0000, 16, "after the pending return");
    stop_sources();
    wait_quiet(1000, "pending return");

    // RETURN on two links at once
    for (int link = 0; link < 4; link++) stripes[link] = rx_stripes[link];
    cfg_write(ADDR_RETURN, 32'hC);
    poll_return_clear(4'hC, "return on links 2 and 3");
    wait_cycles(200);
    for (int link = 0; link < 4; link++)
      if (rx_stripes[link] != stripes[link] + (link >= 2 ? 1 : 0))
        fail("RETURN", $sformatf("link %0d sent %0d stripe markers", link, rx_stripes[link] - stripes[link]));

    // acks outside the window are counted, and the count saturates
    read_link(ADDR_LINK_COUNT, 3, value);
    drops = int'(value[15:0]);
    for (int i = 0; i < 3; i++) inject_ack(3, i == 1 ? NAK : ACK, rx_expected[3] + 12'd10, 0);
    expect_reg(ADDR_LINK_COUNT + 8'd12, 32'(drops + 3), 32'h0000_FFFF, "drops of link 3");

    // with REPLAY_LIMIT 0 a link that holds frames starts a replay in every frame slot
    for (int link = 0; link < 4; link++) ack_hold[link] = 1;
    send_burst(4);
    wait_quiet(400, "burst before the flood");
    cfg_write(ADDR_REPLAY_LIMIT, 32'd0);
    @(posedge clk_core);
    ack_flood = 1;
    wait_cycles(65600);
    ack_flood = 0;
    cfg_write(ADDR_REPLAY_LIMIT, 32'd1024);
    for (int link = 0; link < 4; link++) release_acks(link);
    wait_quiet(600, "after the flood");
    for (int link = 0; link < 4; link++)
      expect_counts(link, 16'hFFFF, 16'hFFFF, "both counters saturated");
    expect_reg(ADDR_STATUS, 32'h0000_1F00, 32'hFFFF_FFFF, "STATUS at the end");
  endtask

  // reopening after a reset
  task automatic check_reopen(input string what);
    logic [31:0] value;
    int gate;
    int longest;
    int round_trip;
    for (int k = 0; k < 8 && fab_ready != 4'h0; k++) @(posedge clk_core);
    ready_rise = -1;
    ready_watch = 1;
    wait_cycles(200);
    cfg_read(ADDR_STATUS, value);
    if (value[12:8] != 5'h0) fail("restart gate", $sformatf("%s: STATUS reads %h in the quiet time", what, value));
    wait_restarted(2000);
    wait_open();
    wait_cycles(1);
    gate = 0;
    longest = 0;
    for (int link = 0; link < 4; link++) begin
      round_trip = restart_end[link] - rx_first_marker[link];
      if (restart_end[link] > gate) gate = restart_end[link];
      if (round_trip > longest) longest = round_trip;
    end
    if (!ready_restarted || ready_rise < gate + longest)
      fail("restart gate", $sformatf("%s: fab_ready rose %0d cycles after rst_n, the last restart ack left %0d cycles after it and the longest round trip is %0d",
                                     what, ready_rise - reset_rise_cycle, gate - reset_rise_cycle, longest));
  endtask

  // returns at the rising clk_cfg edge ahead of the one that lies phase_ns after a rising clk_core edge, within 0.12 ns
  task automatic align_request(input real phase_ns);
    real target;
    real offset;
    target = phase_ns - $floor(phase_ns / period_ns) * period_ns;
    for (int attempt = 0; attempt < 8; attempt++) begin
      @(posedge clk_cfg);
      offset = $realtime + 10.0 - core_edge_ns;
      offset = offset - $floor(offset / period_ns) * period_ns;
      if (offset > target - 0.12 && offset < target + 0.12) return;
    end
    fail("bench", $sformatf("no clk_cfg edge %.1f ns after a clk_core edge", phase_ns));
  endtask

  // the request is raised at a falling clk_cfg edge, so that the next rising edge is the first to sample it, and
  // rst_n is sampled low from the low_edge-th rising clk_core edge after that one
  task automatic access_across_reset(input logic write, input logic [31:0] wdata, input int low_edge, input int length,
                                     output logic [31:0] rdata);
    int waited;
    @(negedge clk_cfg);
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= ADDR_REPLAY_LIMIT;
    cfg_wdata <= wdata;
    fork
      begin
        @(posedge clk_cfg);
        repeat (low_edge - 1) @(posedge clk_core);
        core_reset(length);
      end
      begin
        waited = 0;
        do begin
          @(posedge clk_cfg);
          waited++;
        end while (!cfg_ack && waited < 600);
        rdata = cfg_rdata;
        if (!cfg_ack) fail("register port", "no cfg_ack for an access across rst_n");
        @(negedge clk_cfg);
        cfg_req <= 1'b0;
        waited = 0;
        do begin
          @(posedge clk_cfg);
          waited++;
        end while (cfg_ack && waited < 600);
      end
    join
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int restarts;
    int delivered;
    int accepted;
    int gate;
    int longest;
    int round_trip [4];
    int measured [4];
    int waited;
    int quiet_time;
    int stale_at [3];
    int ingress_reset [2];
    int write_reset_edge [2];
    real read_phase [3];
    int offer_cycle;
    int fall_cycle;
    int lead [4];
    int markers [4];
    bit marker_ahead [32];
    int marked;
    run_limit = 40000;
    stale_at = '{2, 12, 600};
    ingress_reset = '{3, 12};
    write_reset_edge = '{6, 7};
    read_phase = '{0.4, 3.0, 6.4};
    for (int link = 0; link < 4; link++) ack_delay[link] = 10;
    wait_open();
    cfg_write(ADDR_REPLAY_LIMIT, 32'd777);
    start_sources(256);
    wait_cycles(300);

    // rst_n alone in mid-traffic, with a read waiting across it
    core_reset_length = 60;
    -> core_reset_start;
    wait_cycles(6);
    cfg_in_core_reset = 1;
    cfg_read(ADDR_ID, value);
    if (value != BLOCK_ID) fail("reset", $sformatf("read across rst_n returned %h", value));
    wait (rst_n === 1'b1 && !cfg_in_core_reset);
    wait_restarted(2000);
    wait_cycles(300);
    expect_reg(ADDR_REPLAY_LIMIT, 32'd1024, 32'hFFFF_FFFF, "REPLAY_LIMIT after rst_n");
    $display("rst_n in mid-traffic: %0d flits lost", lost_by_reset);

    // an access in the first cycle after rst_n ends
    core_reset(20);
    cfg_write(ADDR_REPLAY_LIMIT, 32'd555);
    expect_reg(ADDR_REPLAY_LIMIT, 32'd555, 32'hFFFF_FFFF, "write in the first cycle after rst_n");
    wait_restarted(2000);
    wait_cycles(300);

    // cfg_rst_n alone in the middle of a write that is held across it
    restarts = rx_restarts[0] + rx_restarts[1] + rx_restarts[2] + rx_restarts[3];
    delivered = deliver_count;
    accepted = accept_count;
    @(posedge clk_cfg);
    cfg_req <= 1'b1;
    cfg_we <= 1'b1;
    cfg_addr <= ADDR_DRAIN_LIMIT;
    cfg_wdata <= 32'h0000_3333;
    @(posedge clk_cfg);
    cfg_rst_n <= 1'b0;
    for (int k = 0; k < 8; k++) begin
      @(posedge clk_cfg);
      if (k >= 4 && cfg_ack) fail("cfg reset", "cfg_ack high while clk_cfg logic is in reset");
    end
    cfg_rst_n <= 1'b1;
    for (int k = 0; k < 200 && !cfg_ack; k++) @(posedge clk_cfg);
    if (!cfg_ack) fail("cfg reset", "a request held across cfg_rst_n was not served");
    cfg_req <= 1'b0;
    for (int k = 0; k < 200 && cfg_ack; k++) @(posedge clk_cfg);
    expect_reg(ADDR_DRAIN_LIMIT, 32'h0000_3333, 32'hFFFF_FFFF, "write held across cfg_rst_n");
    expect_reg(ADDR_REPLAY_LIMIT, 32'd555, 32'hFFFF_FFFF, "REPLAY_LIMIT kept across cfg_rst_n");

    // an access in the first cycle after cfg_rst_n ends
    @(posedge clk_cfg);
    cfg_rst_n <= 1'b0;
    repeat (6) @(posedge clk_cfg);
    cfg_rst_n <= 1'b1;
    expect_reg(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, "read in the first cycle after cfg_rst_n");
    if (rx_restarts[0] + rx_restarts[1] + rx_restarts[2] + rx_restarts[3] != restarts)
      fail("cfg reset", "a link restarted on cfg_rst_n");
    if (deliver_count - delivered < 1000 || accept_count - accepted < 1000)
      fail("cfg reset", $sformatf("traffic slowed across cfg_rst_n: %0d accepted, %0d delivered",
                                  accept_count - accepted, deliver_count - delivered));

    // unequal round trips at restart
    ack_delay[0] = 5;
    ack_delay[1] = 20;
    ack_delay[2] = 60;
    ack_delay[3] = 12;
    core_reset(20);
    wait_restarted(2000);
    while (first_data_launch < 0) @(posedge clk_core);
    gate = 0;
    longest = 0;
    for (int link = 0; link < 4; link++) begin
      round_trip[link] = restart_end[link] - rx_first_marker[link];
      if (restart_end[link] > gate) gate = restart_end[link];
      if (round_trip[link] > longest) longest = round_trip[link];
    end
    $display("restart round trips at the port %0d %0d %0d %0d, first data frame %0d cycles after the last ack",
             round_trip[0], round_trip[1], round_trip[2], round_trip[3], first_data_launch - gate);
    if (first_accept < gate + longest)
      fail("restart gate", $sformatf("fabric transfer %0d cycles after the last restart ack, the longest round trip is %0d",
                                     first_accept - gate, longest));
    if (first_data_launch < gate + longest)
      fail("restart gate", $sformatf("first data frame %0d cycles after the last restart ack, the longest round trip is %0d",
                                     first_data_launch - gate, longest));
    wait_cycles(300);
    for (int link = 0; link < 4; link++) begin
      read_link(ADDR_LINK_STATE, link, value);
      measured[link] = int'(value[31:20]);
      if (measured[link] < round_trip[link] || measured[link] > round_trip[link] + 16)
        fail("round trip", $sformatf("link %0d measured %0d cycles against %0d at the port", link, measured[link],
                                     round_trip[link]));
    end
    $display("round trips in LINK_STATE %0d %0d %0d %0d", measured[0], measured[1], measured[2], measured[3]);

    // lane 0 of link 1 already low when rst_n ends
    for (int link = 0; link < 4; link++) ack_delay[link] = 10;
    kill_lanes(1, 16'h0001, 1);
    core_reset(20);
    wait_restarted(2000);
    wait_cycles(300);
    if (rx_mask[1] != 16'h01FE) fail("narrow restart", $sformatf("link 1 lane mask %h, expected 01fe", rx_mask[1]));
    expect_link_state(1, 16'h0001, 8, "lane 0 low at reset");
    stop_sources();
    wait_quiet(2000, "resets");

    // acks and naks of 4095 from before the reset arrive in the quiet time
    heal_lanes(1);
    core_reset(20);
    foreach (stale_at[i]) begin
      wait_cycles(stale_at[i] - (cycle - reset_rise_cycle));
      for (int link = 0; link < 4; link++) begin
        push_response(link, ACK, 12'hFFF, 0, cycle + 1);
        push_response(link, NAK, 12'hFFF, 0, cycle + 2);
      end
    end
    expect_reg(ADDR_STATUS, 32'h0, 32'h0000_1F00, "quiet time after stale acks");

    // from here the far end's acks are lost, so a single ack of 4095 must end each restart
    for (int link = 0; link < 4; link++) ack_drop_until[link] = cycle + 100000;
    waited = 0;
    while (!(rx_restarted[0] && rx_restarted[1] && rx_restarted[2] && rx_restarted[3]) && waited < 1500) begin
      @(posedge clk_core);
      waited++;
    end
    for (int link = 0; link < 4; link++) begin
      quiet_time = rx_first_marker[link] - reset_rise_cycle;
      if (!rx_restarted[link] || quiet_time < 1024 || quiet_time > 1024 + 64)
        fail("quiet time", $sformatf("link %0d sent its first restart marker %0d cycles after rst_n rose, REPLAY_LIMIT is 1024",
                                     link, quiet_time));
      push_response(link, NAK, 12'hFFF, 0, cycle + 1);
    end
    wait_cycles(60);
    expect_reg(ADDR_STATUS, 32'h0, 32'h0000_1F00, "nak of 4095 during the restart");
    for (int link = 0; link < 4; link++) push_response(link, ACK, 12'hFFF, 1, cycle + 1);
    waited = 0;
    value = 0;
    while (value[11:8] != 4'hF && waited < 10) begin
      cfg_read(ADDR_STATUS, value);
      waited++;
    end
    if (value[11:8] != 4'hF) fail("restart", $sformatf("STATUS %h after one ack of 4095 on every link", value));
    restarts = rx_restarts[0] + rx_restarts[1] + rx_restarts[2] + rx_restarts[3];
    wait_cycles(20);
    if (rx_restarts[0] + rx_restarts[1] + rx_restarts[2] + rx_restarts[3] != restarts)
      fail("restart", "restart markers still sent after the restart ended");
    for (int link = 0; link < 4; link++) begin
      ack_drop_until[link] = 0;
      expect_counts(link, 1, 0, "stale acks, then a nak during the restart");
    end
    wait_open();
    send_burst(16);
    wait_quiet(1000, "after the stale acks");

    // two streams at full rate when rst_n falls
    for (int link = 0; link < 4; link++) ack_delay[link] = 10;
    foreach (ingress_reset[i]) begin
      wait_open();
      for (int stream = 0; stream < 2; stream++) begin
        source_rate[stream] = 256;
        source_period[stream] = 1;
        source_left[stream] = -1;
      end
      wait_cycles(50);
      core_reset(ingress_reset[i]);
      stop_sources();
    end
    wait_open();
    wait_quiet(1000, "streams across rst_n");

    // write carried out just before rst_n
    foreach (write_reset_edge[i]) begin
      access_across_reset(1'b1, 32'd555, write_reset_edge[i], 8, value);
      expect_reg(ADDR_REPLAY_LIMIT, 32'd1024, 32'hFFFF_FFFF,
                 $sformatf("REPLAY_LIMIT written with rst_n sampled low from the %0dth clk_core edge after the request",
                           write_reset_edge[i]));
    end

    // read across rst_n at three clk_cfg phases
    foreach (read_phase[i]) begin
      cfg_write(ADDR_REPLAY_LIMIT, 32'd555);
      align_request(read_phase[i]);

      // rst_n sampled low from the twelfth clk_core edge after the one read_phase ahead of the request's edge
      access_across_reset(1'b0, 32'd0, 12 - int'($floor(read_phase[i] / period_ns)), 20, value);
      if (value != 32'd555)
        fail("register port", $sformatf("read of REPLAY_LIMIT across rst_n returned %0d, 555 was read before it (clk_cfg %.1f ns after clk_core)",
                                        value, read_phase[i]));
      expect_reg(ADDR_REPLAY_LIMIT, 32'd1024, 32'hFFFF_FFFF, "REPLAY_LIMIT after a read across rst_n");
    end
    wait_restarted(2000);

    // both resets across a write, rst_n released first
    fork
      begin
        @(negedge clk_cfg);
        cfg_req <= 1'b1;
        cfg_we <= 1'b1;
        cfg_addr <= ADDR_REPLAY_LIMIT;
        cfg_wdata <= 32'd300;
        @(posedge clk_cfg);
        #1 cfg_rst_n <= 1'b0;
        @(negedge clk_cfg);
        cfg_req <= 1'b0;
        repeat (4) @(negedge clk_cfg);
        cfg_rst_n <= 1'b1;
        repeat (4) begin
          @(posedge clk_cfg);
          if (cfg_ack) fail("cfg reset", "cfg_ack for a write abandoned by cfg_rst_n");
        end
      end
      begin
        @(negedge clk_cfg);
        repeat (2) @(posedge clk_core);
        core_reset(8);
      end
    join
    expect_reg(ADDR_REPLAY_LIMIT, 32'd1024, 32'hFFFF_FFFF, "REPLAY_LIMIT after both resets across a write");
    waited = 0;
    while (!(rx_restarted[0] && rx_restarted[1] && rx_restarted[2] && rx_restarted[3]) && waited < 1500) begin
      @(posedge clk_core);
      waited++;
    end
    for (int link = 0; link < 4; link++) begin
      quiet_time = rx_first_marker[link] - reset_rise_cycle;
      if (!rx_restarted[link] || quiet_time < 1024 || quiet_time > 1024 + 64) begin
        fail("quiet time", $sformatf("link %0d sent its first restart marker %0d cycles after both resets, REPLAY_LIMIT resets to 1024",
                                     link, quiet_time));
        break;
      end
    end

    // rst_n of one and two cycles with the bridge open and idle, the far end a cycle away
    for (int link = 0; link < 4; link++) ack_delay[link] = 1;
    for (int length = 1; length <= 2; length++) begin
      wait_open();
      wait_cycles(20);
      core_reset(length);
      check_reopen($sformatf("%0d-cycle rst_n", length));
    end

    // one-cycle rst_n with one flit for each link taken by its framer after the spine's reset edge, then every
    // window and FIFO filled, so a credit counted twice overruns a FIFO
    ack_delay = '{3, 11, 19, 30};
    wait_open();
    wait_cycles(50);
    offer_cycle = cycle + 2;
    wait (cycle == offer_cycle);
    send_burst(1);
    wait (cycle == offer_cycle + 3);
    core_reset(1);
    check_reopen("one-cycle rst_n with flits in flight");
    for (int link = 0; link < 4; link++) ack_hold[link] = 1;
    start_sources(256);
    wait_cycles(400);
    for (int link = 0; link < 4; link++) release_acks(link);
    stop_sources();
    wait_quiet(2000, "windows and FIFOs filled after a one-cycle rst_n");
    expect_no_drops("windows and FIFOs filled after a one-cycle rst_n");
    expect_reg(ADDR_STATUS, 32'h0000_1F00, 32'h0000_3FFF, "STATUS after the short resets");

    // rst_n as nak-driven replays start
    // The nak of link l is sampled 4 * round + l - 8 edges ahead of the first edge that samples rst_n low, so the
    // sweep runs from naks that the reset already ignores to replays whose marker has left on the lanes. An ack far
    // outside the window follows each nak, so that a drop is counted around the same edges.
    for (int link = 0; link < 4; link++) ack_delay[link] = 10;
    marked = 0;
    for (int round = 0; round < 8; round++) begin
      wait_open();
      for (int link = 0; link < 4; link++) ack_hold[link] = 1;
      send_burst(2);
      wait_quiet(400, "burst ahead of a replay across rst_n");

      fall_cycle = cycle + 40;
      for (int link = 0; link < 4; link++) begin
        lead[link] = 4 * round + link - 8;
        markers[link] = rx_replays[link];
        push_response(link, NAK, port_acked[link], 0, fall_cycle - lead[link]);
        push_response(link, ACK, port_acked[link] + 12'd2048, 0, fall_cycle - lead[link] + 1);
      end
      wait (cycle == fall_cycle);
      for (int link = 0; link < 4; link++) begin
        marker_ahead[lead[link] + 8] = rx_replays[link] != markers[link];
        marked += int'(marker_ahead[lead[link] + 8]);
      end
      core_reset(4);
      for (int link = 0; link < 4; link++) release_acks(link);

      // wait before reading, since a count that the reset failed to stop can land a few cycles after it ends
      wait_cycles(40);
      for (int link = 0; link < 4; link++)
        expect_counts(link, 0, 0, $sformatf("rst_n %0d cycles after a nak", lead[link]));
    end
    $display("rst_n across nak replays: replay-start marker on the lanes ahead of rst_n on %0d of 32 links", marked);
    if (marker_ahead[0] || !marker_ahead[31])
      fail("bench", "the naks ahead of rst_n do not span the start of the replay");
    wait_open();
    send_burst(4);
    wait_quiet(600, "traffic after the replays across rst_n");
    expect_no_drops("traffic after the replays across rst_n");
  endtask

  task automatic check_rotation(input logic [11:0] first, input int count, input string what);
    logic [11:0] bseq;
    int breaks;
    breaks = 0;
    for (int k = 1; k < count; k++) begin
      bseq = first + 12'(k);
      if (rx_link_of[bseq] != rx_link_of[bseq - 12'd1] + 2'd1) begin
        if (breaks == 0)
          fail("grant order", $sformatf("%s: bridge sequence %0d went to link %0d after %0d went to link %0d", what, bseq,
                                        rx_link_of[bseq], bseq - 12'd1, rx_link_of[bseq - 12'd1]));
        breaks++;
      end
    end
    if (breaks > 1) fail("grant order", $sformatf("%s: %0d flits in all out of rotation", what, breaks));
  endtask

  task automatic test_sched();
    logic [11:0] first;
    logic [31:0] value;
    int round_trip [4];
    int quantum [4];
    int quantum_sum;
    int start [4];
    int carried [4];
    int total;
    run_limit = 12000;
    wait_open();

    // equal quanta and spare credit, so every flit goes to the link after the previous one
    for (int streams = 1; streams <= 4; streams++) begin
      first = next_bseq;
      for (int stream = 0; stream < streams; stream++) begin
        source_rate[stream] = 256;
        source_period[stream] = streams == 1 ? 2 : 1;
        source_left[stream] = 50;
      end
      wait_quiet(800, "grant order");
      check_rotation(first, 50 * streams, $sformatf("%0d streams", streams));
    end

    // a long ack delay on link 0 cuts its quantum below its lane count
    ack_delay[0] = 510;
    send_burst(2);
    wait_cycles(700);
    quantum_sum = 0;
    for (int link = 0; link < 4; link++) begin
      read_link(ADDR_LINK_STATE, link, value);
      round_trip[link] = int'(value[31:20]);
      quantum[link] = quantum_of(16, round_trip[link]);
      quantum_sum += quantum[link];
    end
    $display("round trips %0d %0d %0d %0d, quanta %0d %0d %0d %0d", round_trip[0], round_trip[1], round_trip[2],
             round_trip[3], quantum[0], quantum[1], quantum[2], quantum[3]);
    if (round_trip[0] < 510 || round_trip[0] > 540)
      fail("round trip", $sformatf("link 0 measured %0d cycles with acks 510 cycles late", round_trip[0]));

    // shares in proportion to the quanta once link 0's acks return
    start_sources(256);
    wait_cycles(1500);
    for (int link = 0; link < 4; link++) start[link] = rx_fresh[link];
    wait_cycles(2000);
    total = 0;
    for (int link = 0; link < 4; link++) begin
      carried[link] = rx_fresh[link] - start[link];
      total += carried[link];
    end
    $display("shares over 2,000 cycles: %0d %0d %0d %0d", carried[0], carried[1], carried[2], carried[3]);
    for (int link = 0; link < 4; link++)
      if (carried[link] * quantum_sum * 100 < total * quantum[link] * 85 ||
          carried[link] * quantum_sum * 100 > total * quantum[link] * 115)
        fail("quantum share", $sformatf("link %0d carried %0d of %0d flits with a quantum of %0d in %0d", link,
                                        carried[link], total, quantum[link], quantum_sum));
    stop_sources();
    wait_quiet(2000, "long round trip");
    ack_delay[0] = 6;
    expect_no_drops("scheduling");
  endtask

  task automatic far_ack(input int link, input logic kind, input logic [11:0] far_seq, input int gap);
    @(posedge clk_core);
    if (gap >= 0) push_response(link, ACK, port_acked[link], 0, cycle + 1);
    push_response(link, kind, far_seq, 0, cycle + 2 + (gap > 0 ? gap : 0));
    wait_cycles(8);
  endtask

  // each far ack comes alone, right after an accepted ack, or one cycle after it
  task automatic far_acks(input int link, input string what);
    logic [31:0] value;
    logic [11:0] newest;
    logic [11:0] offset [2];
    int drops;
    int replays;
    offset = '{12'd64, 12'd2048};
    read_link(ADDR_LINK_COUNT, link, value);
    drops = int'(value[15:0]);
    replays = int'(value[31:16]);
    newest = rx_expected[link] - 12'd1;
    foreach (offset[i])
      for (int kind = 0; kind < 2; kind++)
        for (int gap = -1; gap <= 1; gap++) begin
          far_ack(link, kind[0], newest + offset[i], gap);
          drops++;
        end
    expect_counts(link, drops, replays, what);
  endtask

  task automatic test_acks();
    logic [31:0] value;
    logic [11:0] base;
    logic [11:0] newest;
    int replays;
    int markers;
    int repeats;
    int waited;
    run_limit = 12000;
    wait_open();
    send_burst(8);
    wait_quiet(600, "first burst");

    // acks and naks 64 and 2,048 past the newest frame
    for (int link = 0; link < 4; link++) far_acks(link, "far acks at an empty window");
    cfg_write(ADDR_REPLAY_LIMIT, 32'd4095);
    for (int link = 0; link < 4; link++) ack_hold[link] = 1;
    send_burst(8);
    wait_quiet(600, "burst with acks held");
    for (int link = 0; link < 4; link++) far_acks(link, "far acks at an open window");
    for (int link = 0; link < 4; link++) release_acks(link);
    wait_quiet(600, "far acks");
    cfg_write(ADDR_REPLAY_LIMIT, 32'd1024);

    // the held acks left long round trips, so one burst with acks flowing measures them again
    send_burst(8);
    wait_quiet(600, "burst after the far acks");

    // a nak during a replay of link 1, not ignored, stops it and starts another
    ack_hold[1] = 1;
    send_burst(100);
    wait_quiet(1500, "burst for the replay");
    base = port_acked[1] + 12'd1;
    newest = rx_expected[1] - 12'd1;
    if (newest - base < 12'd64) fail("bench", $sformatf("link 1 holds only %0d frames for the replay", newest - base + 12'd1));
    read_replays(1, replays);
    markers = rx_replays[1];
    inject_ack(1, NAK, base - 12'd1, 1);
    waited = 0;
    while (rx_replays[1] == markers && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    push_response(1, NAK, base + 12'd40, 1, cycle + 1);
    repeats = rx_replay_repeats[1];
    waited = 0;
    while (rx_replay_seq[1] != base + 12'd41 && waited < 300) begin
      @(posedge clk_core);
      waited++;
    end
    if (rx_replay_seq[1] != base + 12'd41)
      fail("nak during a replay", $sformatf("link 1 sent no replay from %0d after a nak of %0d", base + 12'd41,
                                            base + 12'd40));
    else if (rx_replay_repeats[1] - repeats >= 32)
      fail("nak during a replay", $sformatf("link 1 resent %0d of %0d frames before the second replay",
                                            rx_replay_repeats[1] - repeats, newest - base + 12'd1));
    release_acks(1);
    wait_quiet(1000, "nak during a replay");
    read_link(ADDR_LINK_COUNT, 1, value);
    if (int'(value[31:16]) != replays + 2)
      fail("nak during a replay", $sformatf("LINK_COUNT 1 shows %0d replays, %0d expected", value[31:16], replays + 2));

    send_burst(16);
    wait_quiet(600, "after the far acks");
    expect_reg(ADDR_STATUS, 32'h0000_1F00, 32'h0000_3FFF, "STATUS after the far acks");
  endtask

  task automatic test_limits();
    int markers;
    int fresh;
    int start;
    int written;
    int done;
    run_limit = 14000;
    for (int link = 0; link < 4; link++) ack_delay[link] = 8;
    wait_open();

    // REPLAY_LIMIT lowered from 2000 to 100 while link 0's timer is past 100
    cfg_write(ADDR_REPLAY_LIMIT, 32'd2000);
    ack_hold[0] = 1;
    markers = rx_replays[0];
    fresh = rx_fresh[0];
    send_burst(4);
    while (rx_fresh[0] == fresh) @(posedge clk_core);
    start = cycle;
    wait_cycles(400);
    written = cycle;
    cfg_write(ADDR_REPLAY_LIMIT, 32'd100);
    done = cycle;
    wait_replay(0, markers, 2500);
    $display("replay %0d cycles after the first frame, limit lowered between %0d and %0d", cycle - start,
             written - start, done - start);
    if (cycle < written || cycle > done + 20)
      fail("REPLAY_LIMIT", $sformatf("replay %0d cycles after the first frame, limit lowered between %0d and %0d",
                                     cycle - start, written - start, done - start));
    release_acks(0);
    wait_quiet(600, "lowered replay limit");

    // REPLAY_LIMIT raised from 200 to 1500 before link 0's timer reaches 200
    cfg_write(ADDR_REPLAY_LIMIT, 32'd200);
    ack_hold[0] = 1;
    markers = rx_replays[0];
    fresh = rx_fresh[0];
    send_burst(4);
    while (rx_fresh[0] == fresh) @(posedge clk_core);
    start = cycle;
    cfg_write(ADDR_REPLAY_LIMIT, 32'd1500);
    if (cycle - start >= 190) fail("bench", $sformatf("REPLAY_LIMIT write took %0d cycles", cycle - start));
    wait_replay(0, markers, 2500);
    $display("replay %0d cycles after the first frame with the limit raised to 1500", cycle - start);
    if (cycle - start < 1500 || cycle - start > 1540)
      fail("REPLAY_LIMIT", $sformatf("replay %0d cycles after the first frame, limit raised to 1500", cycle - start));
    release_acks(0);
    wait_quiet(600, "raised replay limit");

    // DRAIN_LIMIT written during a drain applies from the next first report
    cfg_write(ADDR_REPLAY_LIMIT, 32'd4095);
    cfg_write(ADDR_DRAIN_LIMIT, 32'd1500);
    ack_hold[0] = 1;
    send_burst(4);
    wait_quiet(600, "burst before the drain");
    start = cycle;
    kill_lanes(0, 16'h0020, 0);
    wait_cycles(200);
    cfg_write(ADDR_DRAIN_LIMIT, 32'd300);
    wait_mask(0, 16'h01DF, 2000, "drain with DRAIN_LIMIT rewritten");
    $display("re-stripe %0d cycles after a report with DRAIN_LIMIT 1500", cycle - start);
    if (cycle - start < 1500 || cycle - start > 1580)
      fail("DRAIN_LIMIT", $sformatf("re-stripe %0d cycles after the report, DRAIN_LIMIT was 1500 at the report",
                                    cycle - start));
    wait_cycles(100);
    start = cycle;
    kill_lanes(0, 16'h0002, 0);
    wait_mask(0, 16'h03DD, 2000, "drain with the new DRAIN_LIMIT");
    $display("re-stripe %0d cycles after a report with DRAIN_LIMIT 300", cycle - start);
    if (cycle - start < 300 || cycle - start > 380)
      fail("DRAIN_LIMIT", $sformatf("re-stripe %0d cycles after the report, DRAIN_LIMIT was 300", cycle - start));
    expect_link_state(0, 16'h0022, 8, "two lanes lost");

    // back to full width
    release_acks(0);
    heal_lanes(0);
    cfg_write(ADDR_REPLAY_LIMIT, 32'd1024);
    cfg_write(ADDR_DRAIN_LIMIT, 32'd4096);
    cfg_write(ADDR_RETURN, 32'h1);
    wait_mask(0, 16'hFFFF, 1500, "return after the drains");
    wait_quiet(1000, "limits");
    expect_no_drops("limits");
    expect_reg(ADDR_STATUS, 32'h0000_1F00, 32'h0000_3FFF, "STATUS after the limits");
  endtask
