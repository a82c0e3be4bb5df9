module d2d_framer (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [283:0] head_data,
  input  logic         head_valid,
  input  logic         hold,
  input  logic         fail,
  input  logic         load,
  input  logic [1:0]   load_width,
  input  logic [15:0]  load_active,
  input  logic         token_valid,
  input  logic         token_frame,
  input  logic [11:0]  token_seq,
  input  logic         replay_busy,
  input  logic         engine_busy,
  input  logic         window_full,
  input  logic         restarted,
  input  logic [11:0]  replay_limit,
  input  logic [11:0]  link_seq,
  input  logic [319:0] replay_frame,
  output logic         take,
  output logic         store,
  output logic [6:0]   store_index,
  output logic [319:0] frame,
  output logic         predecide,
  output logic [1:0]   fold_phase,
  output logic [1:0]   fold_width,
  output logic         table_apply,
  output logic         stripe_sent,
  output logic         restart_sent,
  output logic         claim_block
);

  localparam logic [1:0] TYPE_DATA    = 2'd1;
  localparam logic [1:0] TYPE_MARKER  = 2'd2;
  localparam logic [1:0] KIND_STRIPE  = 2'd0;
  localparam logic [1:0] KIND_RESTART = 2'd1;
  localparam logic [1:0] KIND_REPLAY  = 2'd2;

  logic              advance;
  logic              applied;
  logic [1:0]        phase;
  logic [1:0]        width;
  logic              load_pending;
  logic              table_loaded;
  logic              quiet;
  logic [11:0]       quiet_count;
  logic [11:0]       quiet_step;

  logic              usable;
  logic              pick_apply;
  logic              pick_restart;
  logic              pick_data;
  logic              send_replay;

  logic [31:0]       aux_data;
  logic [31:0]       aux_stripe;
  logic [31:0]       aux_replay;
  logic [31:0]       aux_restart;
  logic [31:0]       aux_idle;
  logic [3:0][31:0]  head_part;
  logic [31:0]       marker;
  logic [31:0]       aux;

  logic [283:0]      build_data;
  logic [3:0][31:0]  build_part;
  logic [31:0]       build_marker;
  logic [31:0]       build_aux;
  logic              build_is_data;
  logic              build_replay;
  logic              build_apply;
  logic [1:0]        build_width;
  logic [6:0]        build_index;

  logic              clk_data;
  logic              clk_slot;
  logic [31:0]       crc;
  logic [287:0]      body;

  logic [1:0]        width_next;
  logic [1:0]        phase_next;
  logic [1:0]        last_next;

  // choice of the next frame
  assign usable = advance & !fail;
  assign pick_apply = load_pending & !engine_busy;
  assign pick_restart = table_loaded & !quiet & !restarted & !pick_apply & !replay_busy;
  assign pick_data = !load & !load_pending & restarted & head_valid & !hold & !replay_busy & !window_full;
  assign send_replay = token_valid & token_frame;

  assign take = usable & pick_data;
  assign applied = usable & pick_apply;
  assign stripe_sent = applied & !quiet;
  assign restart_sent = usable & pick_restart;
  assign claim_block = load_pending | build_apply;

  // crc terms of the head and of every marker
  for (genvar part = 0; part < 4; part++) begin : g_part
    d2d_crc32 #(.LOW(71 * part), .WIDTH(71)) u_crc_head (
      .slice (head_data[71 * part +: 71]),
      .term  (head_part[part])
    );
  end

  d2d_crc32 #(.LOW(284), .WIDTH(16), .PRESET(1'b1)) u_crc_data (
    .slice ({link_seq, 2'b00, TYPE_DATA}),
    .term  (aux_data)
  );

  d2d_crc32 #(.LOW(256), .WIDTH(44), .PRESET(1'b1)) u_crc_stripe (
    .slice ({12'hFFF, KIND_STRIPE, TYPE_MARKER, 10'd0, load_width, load_active}),
    .term  (aux_stripe)
  );

  d2d_crc32 #(.LOW(272), .WIDTH(28), .PRESET(1'b1)) u_crc_replay (
    .slice ({12'hFFF, KIND_REPLAY, TYPE_MARKER, token_seq}),
    .term  (aux_replay)
  );

  d2d_crc32 #(.LOW(272), .WIDTH(28), .PRESET(1'b1)) u_crc_restart (
    .slice ({12'hFFF, KIND_RESTART, TYPE_MARKER, 12'hFFF}),
    .term  (aux_restart)
  );

  d2d_crc32 #(.LOW(288), .WIDTH(12), .PRESET(1'b1)) u_crc_idle (
    .slice (12'hFFF),
    .term  (aux_idle)
  );

  always_comb begin
    marker = '0;
    aux = aux_idle;
    if (!fail) begin
      if (token_valid) begin
        marker = {KIND_REPLAY, TYPE_MARKER, token_seq, 16'd0};
        aux = aux_replay;
      end else if (pick_apply && !quiet) begin
        marker = {KIND_STRIPE, TYPE_MARKER, 10'd0, load_width, load_active};
        aux = aux_stripe;
      end else if (pick_restart) begin
        marker = {KIND_RESTART, TYPE_MARKER, 12'hFFF, 16'd0};
        aux = aux_restart;
      end else if (pick_data) begin
        aux = aux_data;
      end
    end
  end

  // first stage, flit and crc terms
  d2d_clock_gate u_gate_data (
    .clk       (clk_core),
    .enable    (take),
    .scan_en   (scan_en),
    .clk_gated (clk_data)
  );

  always_ff @(posedge clk_data) begin
    build_data <= head_data;
    build_part <= head_part;
  end

  d2d_clock_gate u_gate_slot (
    .clk       (clk_core),
    .enable    (advance),
    .scan_en   (scan_en),
    .clk_gated (clk_slot)
  );

  always_ff @(posedge clk_slot) begin
    build_marker <= marker;
    build_aux <= aux;
    build_index <= link_seq[6:0];
    build_width <= load_width;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      build_is_data <= 1'b0;
      build_replay <= 1'b0;
      build_apply <= 1'b0;
    end else if (advance) begin
      build_is_data <= take;
      build_replay <= !fail & send_replay;
      build_apply <= applied;
    end
  end

  // second stage, crc complete
  assign crc = ({32{build_is_data}} & (build_part[0] ^ build_part[1] ^ build_part[2] ^ build_part[3])) ^ build_aux;
  assign body = build_is_data ? {2'b00, TYPE_DATA, build_data} : {build_marker, 256'd0};

  always_ff @(posedge clk_slot)
    frame <= build_replay ? replay_frame : {crc, body};

  assign store = advance & build_is_data;
  assign store_index = build_index;

  // frame slots at the current width
  assign width_next = (advance && build_apply) ? build_width : width;
  assign phase_next = advance ? 2'd0 : phase + 2'd1;
  assign last_next = (width_next == 2'd0) ? 2'd0 : (width_next == 2'd1) ? 2'd1 : 2'd3;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      width <= 2'd0;
      phase <= 2'd0;
      advance <= 1'b1;
      predecide <= 1'b1;
      table_apply <= 1'b0;
    end else begin
      width <= width_next;
      phase <= phase_next;
      advance <= phase_next == last_next;
      // a replay read is issued two cycles ahead of the slot that carries it
      predecide <= (last_next == 2'd0) | (phase_next == 2'd1);
      table_apply <= advance & build_apply;
    end
  end

  assign fold_phase = phase;
  assign fold_width = width;

  // table load
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      table_loaded <= 1'b0;
    end else begin
      load_pending <= load | (load_pending & !applied);
      table_loaded <= table_loaded | applied;
    end
  end

  // restart markers wait replay_limit cycles from the slot that applied the
  // first table, because acks sent before the reset can still be arriving
  assign quiet_step = quiet_count + 12'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      quiet <= 1'b1;
      quiet_count <= 12'd0;
    end else if (quiet && (applied || table_loaded)) begin
      quiet <= quiet_step < replay_limit;
      quiet_count <= quiet_step;
    end
  end

endmodule
