module d2d_retry (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ack_valid,
  input  logic         ack_type,
  input  logic [11:0]  ack_seq,
  input  logic         hold,
  input  logic         load,
  input  logic         fail,
  input  logic [11:0]  replay_limit,
  input  logic         flit_arrival,
  input  logic         alloc,
  input  logic [11:0]  head_bseq,
  input  logic         head_valid,
  input  logic [7:0]   fifo_level,
  input  logic         store,
  input  logic [6:0]   store_index,
  input  logic [319:0] store_frame,
  input  logic         predecide,
  input  logic         claim_block,
  input  logic         stripe_sent,
  input  logic         restart_sent,
  output logic         token_valid,
  output logic         token_frame,
  output logic [11:0]  token_seq,
  output logic         replay_busy,
  output logic         engine_busy,
  output logic         window_full,
  output logic         restarted,
  output logic [11:0]  link_seq,
  output logic [319:0] replay_frame,
  output logic         sts_oldest_valid,
  output logic [11:0]  sts_oldest_bseq,
  output logic         sts_drained,
  output logic [11:0]  sts_rtt,
  output logic         sts_drop,
  output logic         sts_replay,
  output logic [7:0]   sts_lost
);

  // window state
  logic [11:0]      next_seq;
  logic [11:0]      base_seq;
  logic [11:0]      last_acked;
  logic [7:0]       count;
  logic [7:0]       count_next;
  logic [11:0]      checkpoint [16];

  // ack pipeline
  logic             ack1_valid;
  logic             ack1_nak;
  logic [11:0]      ack1_seq;
  logic [11:0]      ack1_next;
  logic [11:0]      ack1_dist_prior;
  logic [7:0]       ack1_less_prior;
  logic [11:0]      ack1_dist_passed;
  logic [7:0]       ack1_less_passed;
  logic [11:0]      ack1_dist_held;
  logic [7:0]       ack1_less_held;
  logic             ack1_passed;
  logic [11:0]      ack1_reach;
  logic             ack1_timed;
  logic             ack2_valid;
  logic             ack2_nak;
  logic [11:0]      ack2_seq;
  logic [11:0]      ack2_next;
  logic [11:0]      ack2_dist_prior;
  logic [7:0]       ack2_less_prior;
  logic [11:0]      ack2_dist_passed;
  logic [7:0]       ack2_less_passed;
  logic [11:0]      ack2_dist_held;
  logic [7:0]       ack2_less_held;
  logic             ack2_passed;
  logic [11:0]      ack2_dist;
  logic [7:0]       ack2_dist_less;
  logic             accepted_last;
  logic [11:0]      ack2_reach;
  logic             ack2_timed;

  logic             in_range;
  logic             accept;
  logic             drop;
  logic             freed;
  logic             refused;
  logic             ignored;
  logic             nak_seen;
  logic             nak_replay;
  logic             restart_done;

  // timer, drain and requests
  logic [11:0]      timer;
  logic             timer_expired;
  logic             timer_replay;
  logic             hold_last;
  logic             hold_rise;
  logic             seen;
  logic             request;
  logic [11:0]      request_first;

  // replay engine
  logic             active;
  logic [11:0]      cursor;
  logic             claim_taken;
  logic             stop;
  logic             step;
  logic             finish;
  logic             emit_frame;
  logic             pre1_valid;
  logic             pre1_frame;
  logic [11:0]      pre1_seq;
  logic             pre0_valid;
  logic             pre0_frame;
  logic [11:0]      pre0_seq;
  logic [11:0]      replay_first;
  logic [11:0]      replay_age;
  logic             young;

  // round trip
  logic             measuring;
  logic             measure_restart;
  logic [11:0]      measure_seq;
  logic [11:0]      rtt_count;
  logic             restart_armed;
  logic             start_data;
  logic             start_restart;
  logic             abandon;
  logic             stop_data;

  // store
  logic             ram_ce;
  logic             ram_we;
  logic [6:0]       ram_addr;
  logic             read_capture;
  logic [4:0][63:0] ram_rdata;
  logic             clk_replay;

  logic             fail_last;
  logic [7:0]       lost_sum;
  logic             arrival_last;

  // ack stage 1, distances from each value that last_acked can take by stage 2
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ack1_valid <= 1'b0;
      ack2_valid <= 1'b0;
      accepted_last <= 1'b0;
    end else begin
      // acks are ignored until the first restart marker, because earlier ones
      // can be stale from before the reset
      ack1_valid <= ack_valid & restart_armed;
      ack2_valid <= ack1_valid;
      accepted_last <= accept;
    end
  end

  always_ff @(posedge clk_core) begin
    ack1_nak <= ack_type;
    ack1_seq <= ack_seq;
    ack1_next <= ack_seq + 12'd1;
    ack1_dist_prior <= ack_seq - ack1_seq;
    ack1_less_prior <= ack_seq[7:0] + ~ack1_seq[7:0];
    ack1_dist_passed <= ack_seq - ack2_seq;
    ack1_less_passed <= ack_seq[7:0] + ~ack2_seq[7:0];
    ack1_dist_held <= ack_seq - last_acked;
    ack1_less_held <= ack_seq[7:0] + ~last_acked[7:0];
    ack1_passed <= accept;
    ack1_reach <= ack_seq + 12'd1 - measure_seq;
    ack1_timed <= measuring & !measure_restart;
    ack2_nak <= ack1_nak;
    ack2_seq <= ack1_seq;
    ack2_next <= ack1_next;
    ack2_dist_prior <= ack1_dist_prior;
    ack2_less_prior <= ack1_less_prior;
    ack2_dist_passed <= ack1_dist_passed;
    ack2_less_passed <= ack1_less_passed;
    ack2_dist_held <= ack1_dist_held;
    ack2_less_held <= ack1_less_held;
    ack2_passed <= ack1_passed;
    ack2_reach <= ack1_reach;
    ack2_timed <= ack1_timed;
  end

  // ack stage 2
  always_comb begin
    if (accepted_last) begin
      ack2_dist = ack2_dist_prior;
      ack2_dist_less = ack2_less_prior;
    end else if (ack2_passed) begin
      ack2_dist = ack2_dist_passed;
      ack2_dist_less = ack2_less_passed;
    end else begin
      ack2_dist = ack2_dist_held;
      ack2_dist_less = ack2_less_held;
    end
  end

  assign in_range = (ack2_dist[11:8] == 4'd0) & (ack2_dist[7:0] <= count);
  assign refused = ack2_nak & !restarted;
  assign accept = ack2_valid & in_range & !fail & !refused;
  assign drop = ack2_valid & (!in_range | refused) & !fail;
  assign freed = accept & (ack2_dist != 12'd0);
  assign ignored = young & (ack2_next == replay_first);
  assign nak_seen = accept & ack2_nak;
  assign nak_replay = nak_seen & !ignored & !hold;
  assign restart_done = accept & !restarted;

  always_comb begin
    count_next = count;
    if (fail)
      count_next = 8'd0;
    else if (accept && alloc)
      count_next = count - ack2_dist_less;
    else if (accept)
      count_next = count - ack2_dist[7:0];
    else if (alloc)
      count_next = count + 8'd1;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      next_seq <= 12'd0;
      base_seq <= 12'd0;
      last_acked <= 12'hFFF;
      count <= 8'd0;
    end else begin
      if (alloc)
        next_seq <= next_seq + 12'd1;
      if (fail) begin
        base_seq <= next_seq;
        last_acked <= next_seq - 12'd1;
      end else if (accept) begin
        base_seq <= ack2_next;
        last_acked <= ack2_seq;
      end
      count <= count_next;
    end
  end

  // sixteen blocks of 16 span twice the window, so the entry for the block
  // of the oldest open frame is never overwritten while that frame is open
  always_ff @(posedge clk_core)
    if (alloc && next_seq[3:0] == 4'd0)
      checkpoint[next_seq[7:4]] <= head_bseq;

  // replay timer and drain
  assign timer_expired = (count != 8'd0) & (timer >= replay_limit);
  assign timer_replay = timer_expired & !hold;
  assign hold_rise = hold & !hold_last;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      timer <= 12'd0;
      hold_last <= 1'b0;
      seen <= 1'b0;
      sts_drained <= 1'b0;
    end else begin
      if (freed || count == 8'd0 || timer_expired || claim_taken)
        timer <= 12'd0;
      else
        timer <= timer + 12'd1;
      hold_last <= hold;
      seen <= (seen & !hold_rise & !load) | (hold & (nak_seen | timer_expired));
      sts_drained <= hold & ((count == 8'd0) | seen);
    end
  end

  // replay requests
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_first <= 12'd0;
    end else begin
      request <= !fail & (nak_replay | timer_replay | stripe_sent | (request & !claim_taken & !hold_rise));
      // a release while the request waits moves its start to the new base
      if (nak_replay || (freed && (request || stripe_sent || timer_replay)))
        request_first <= ack2_next;
      else if (stripe_sent || timer_replay)
        request_first <= base_seq;
    end
  end

  // replay engine, which fills a slot two cycles before the framer takes it
  assign stop = hold_rise | fail;
  assign claim_taken = predecide & request & !claim_block & !stop;
  assign step = predecide & active & !claim_taken & !stop;
  assign finish = step & (cursor == next_seq);
  assign emit_frame = step & !finish;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      active <= 1'b0;
      cursor <= 12'd0;
      pre1_valid <= 1'b0;
      pre1_frame <= 1'b0;
      pre1_seq <= 12'd0;
      pre0_valid <= 1'b0;
      pre0_frame <= 1'b0;
      pre0_seq <= 12'd0;
      replay_first <= 12'd0;
      replay_age <= 12'hFFF;
      young <= 1'b0;
    end else begin
      active <= !stop & (claim_taken | (active & !finish));
      if (claim_taken)
        cursor <= request_first;
      else if (emit_frame)
        cursor <= cursor + 12'd1;
      pre1_valid <= claim_taken | emit_frame;
      pre1_frame <= emit_frame;
      pre1_seq <= claim_taken ? request_first : cursor;
      pre0_valid <= pre1_valid & !fail;
      pre0_frame <= pre1_frame;
      pre0_seq <= pre1_seq;
      if (claim_taken)
        replay_first <= request_first;
      if (claim_taken)
        replay_age <= 12'd0;
      else if (replay_age != 12'hFFF)
        replay_age <= replay_age + 12'd1;
      young <= replay_age < sts_rtt;
    end
  end

  assign token_valid = pre0_valid;
  assign token_frame = pre0_frame;
  assign token_seq = pre0_seq;
  assign engine_busy = active | pre1_valid | pre0_valid;
  assign replay_busy = engine_busy | request;
  assign window_full = count[7];
  assign link_seq = next_seq;

  // retry store
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      ram_ce <= store | emit_frame;
      ram_we <= store;
      read_capture <= ram_ce & !ram_we;
    end
  end

  always_ff @(posedge clk_core)
    ram_addr <= store ? store_index : cursor[6:0];

  for (genvar bank = 0; bank < 5; bank++) begin : g_bank
    d2d_retry_ram u_ram (
      .clk   (clk_core),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (store_frame[64 * bank +: 64]),
      .rdata (ram_rdata[bank])
    );
  end

  d2d_clock_gate u_gate_replay (
    .clk       (clk_core),
    .enable    (read_capture),
    .scan_en   (scan_en),
    .clk_gated (clk_replay)
  );

  always_ff @(posedge clk_replay)
    replay_frame <= ram_rdata;

  // round trip
  assign start_data = alloc & !measuring;
  assign start_restart = restart_sent & !restart_armed;
  assign abandon = emit_frame & measuring & !measure_restart & (cursor == measure_seq);
  // an ack of the frame just before the measured one gives a reach of 0
  assign stop_data = accept & measuring & ack2_timed & (ack2_reach != 12'd0) & (ack2_reach <= ack2_dist);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      measure_restart <= 1'b0;
      measure_seq <= 12'd0;
      rtt_count <= 12'd0;
      restart_armed <= 1'b0;
      restarted <= 1'b0;
      sts_rtt <= 12'd0;
    end else begin
      if (fail || stop_data || restart_done || abandon)
        measuring <= 1'b0;
      else if (start_data || start_restart)
        measuring <= 1'b1;
      if (start_restart)
        measure_restart <= 1'b1;
      else if (start_data)
        measure_restart <= 1'b0;
      if (start_data)
        measure_seq <= next_seq;
      if (start_data || start_restart)
        rtt_count <= 12'd1;
      else if (measuring && rtt_count != 12'hFFF)
        rtt_count <= rtt_count + 12'd1;
      restart_armed <= restart_armed | restart_sent;
      restarted <= restarted | restart_done;
      if (stop_data || restart_done)
        sts_rtt <= rtt_count;
    end
  end

  // the window and the fifo together hold well under 256 flits. A flit that
  // arrives is counted from a register a cycle later, since the flit port's
  // valid comes straight from the pin.
  assign lost_sum = count + fifo_level;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sts_oldest_valid <= 1'b0;
      sts_oldest_bseq <= 12'd0;
      sts_drop <= 1'b0;
      sts_replay <= 1'b0;
      sts_lost <= 8'd0;
      fail_last <= 1'b0;
      arrival_last <= 1'b0;
    end else begin
      sts_oldest_valid <= (count != 8'd0) | head_valid;
      if (count != 8'd0)
        sts_oldest_bseq <= checkpoint[base_seq[7:4]];
      else if (head_valid)
        sts_oldest_bseq <= head_bseq;
      sts_drop <= drop;
      sts_replay <= claim_taken;
      fail_last <= fail;
      arrival_last <= flit_arrival;
      if (fail && !fail_last)
        sts_lost <= lost_sum;
      else if (fail && arrival_last)
        sts_lost <= sts_lost + 8'd1;
    end
  end

endmodule
