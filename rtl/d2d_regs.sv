module d2d_regs (
  input  logic             clk_core,
  input  logic             clk_cfg,
  input  logic             rst_n,
  input  logic             cfg_rst_n,
  input  logic             scan_en,

  input  logic             cfg_req,
  input  logic             cfg_we,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,

  input  logic [3:0]       ack_valid,
  input  logic [3:0]       ack_type,
  input  logic [47:0]      ack_seq,
  output logic [3:0]       link_ack_valid,
  output logic [3:0]       link_ack_type,
  output logic [3:0][11:0] link_ack_seq,

  output logic [11:0]      replay_limit,
  output logic [15:0]      drain_limit,
  output logic [3:0]       return_pending,
  input  logic [3:0]       return_start,

  input  logic [3:0]       link_fail,
  input  logic [3:0]       link_hold,
  input  logic [3:0]       link_restarted,
  input  logic             bridge_open,
  input  logic             bridge_fault,
  input  logic [3:0][15:0] link_lost_lanes,
  input  logic [3:0][1:0]  link_width,
  input  logic [3:0][11:0] link_rtt,
  input  logic [3:0]       link_drop,
  input  logic [3:0]       link_replay,
  input  logic [3:0][7:0]  link_lost_flits
);

  localparam logic [31:0] BLOCK_ID = 32'h0d2d_0001;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_REPLAY_LIMIT = 6'h01;
  localparam logic [5:0] ADDR_DRAIN_LIMIT = 6'h02;
  localparam logic [5:0] ADDR_RETURN = 6'h03;
  localparam logic [5:0] ADDR_STATUS = 6'h04;
  localparam logic [3:0] ADDR_LINK_STATE = 4'h2;
  localparam logic [3:0] ADDR_LINK_COUNT = 4'h3;
  localparam logic [3:0] ADDR_LINK_LOST = 4'h4;

  logic              cfg_rst_port_n;
  logic              cfg_rst_local_n;
  logic              req_level;
  logic              ack_seen;
  logic              port_start;
  logic              hold_we;
  logic [5:0]        hold_addr;
  logic [15:0]       hold_wdata;

  logic              req_seen;
  logic              cfg_rst_seen_n;
  logic              cfg_side_ready;
  logic              ack_level;
  logic              access_run;
  logic              access_capture;
  logic              access_we;
  logic [5:0]        access_addr;
  logic [15:0]       access_wdata;
  logic [31:0]       read_value;
  logic [31:0]       read_hold;
  logic              write_strobe;

  logic              config_enable;
  logic              config_clk;
  logic              count_enable;
  logic              count_clk;
  logic [3:0][7:0]   lost_prev;
  logic [3:0][7:0]   lost_delta;
  logic [3:0][15:0]  drop_count;
  logic [3:0][15:0]  replay_count;
  logic [3:0][15:0]  lost_count;
  logic [3:0][16:0]  lost_sum;

  // clk_cfg reset
  always_ff @(posedge clk_cfg) begin
    cfg_rst_port_n <= cfg_rst_n;
    cfg_rst_local_n <= cfg_rst_port_n;
  end

  // port side, four-phase on clk_cfg
  assign port_start = cfg_req && !req_level && !cfg_ack && !ack_seen;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_local_n) begin
      req_level <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'b0;
    end else begin
      if (port_start) begin
        req_level <= 1'b1;
      end
      if (req_level && ack_seen) begin
        req_level <= 1'b0;
        cfg_ack <= 1'b1;
        cfg_rdata <= read_hold;
      end
      if (cfg_ack && !cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // kept through a clk_cfg reset, so that a request already seen by clk_core
  // still finds the access it was raised for
  always_ff @(posedge clk_cfg) begin
    if (port_start) begin
      hold_we <= cfg_we;
      hold_addr <= cfg_addr[7:2];
      hold_wdata <= cfg_wdata[15:0];
    end
  end

  d2d_sync u_req_sync (
    .clk (clk_core),
    .d   (req_level),
    .q   (req_seen)
  );

  d2d_sync u_ack_sync (
    .clk (clk_cfg),
    .d   (ack_level),
    .q   (ack_seen)
  );

  // The request level and the held access are unreset until clk_cfg has run
  // its own reset, so no access is taken while the cfg_rst_n pin is low. The
  // extra register keeps the pin's release behind the request level's fall.
  d2d_sync u_cfg_rst_sync (
    .clk (clk_core),
    .d   (cfg_rst_n),
    .q   (cfg_rst_seen_n)
  );

  always_ff @(posedge clk_core) begin
    cfg_side_ready <= cfg_rst_seen_n;
  end

  // core side
  assign access_capture = req_seen && !access_run && !ack_level && cfg_side_ready;
  assign write_strobe = access_run && access_we;

  // An acknowledge that has begun to cross stays up through a reset until the
  // request falls, so that the access is neither repeated nor its read data
  // rewritten while clk_cfg samples them.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      access_run <= 1'b0;
      ack_level <= ack_level && req_seen;
    end else begin
      access_run <= access_capture;
      if (access_run) begin
        ack_level <= 1'b1;
      end else if (!req_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (access_capture) begin
      access_we <= hold_we;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
    if (access_run) begin
      read_hold <= read_value;
    end
  end

  // read mux
  always_comb begin
    read_value = 32'b0;
    if (access_addr == ADDR_ID) begin
      read_value = BLOCK_ID;
    end else if (access_addr == ADDR_REPLAY_LIMIT) begin
      read_value[11:0] = replay_limit;
    end else if (access_addr == ADDR_DRAIN_LIMIT) begin
      read_value[15:0] = drain_limit;
    end else if (access_addr == ADDR_RETURN) begin
      read_value[3:0] = return_pending;
    end else if (access_addr == ADDR_STATUS) begin
      read_value[13:0] = {bridge_fault, bridge_open, link_restarted, link_hold, link_fail};
    end else if (access_addr[5:2] == ADDR_LINK_STATE) begin
      read_value = {link_rtt[access_addr[1:0]], 2'b0, link_width[access_addr[1:0]], link_lost_lanes[access_addr[1:0]]};
    end else if (access_addr[5:2] == ADDR_LINK_COUNT) begin
      read_value = {replay_count[access_addr[1:0]], drop_count[access_addr[1:0]]};
    end else if (access_addr[5:2] == ADDR_LINK_LOST) begin
      read_value[15:0] = lost_count[access_addr[1:0]];
    end
  end

  // configuration registers
  assign config_enable = !rst_n || write_strobe || return_start != 4'b0;

  d2d_clock_gate u_config_gate (
    .clk       (clk_core),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .clk_gated (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      replay_limit <= 12'd1024;
      drain_limit <= 16'd4096;
      return_pending <= 4'b0;
    end else begin
      if (write_strobe && access_addr == ADDR_REPLAY_LIMIT) begin
        replay_limit <= access_wdata[11:0];
      end
      if (write_strobe && access_addr == ADDR_DRAIN_LIMIT) begin
        drain_limit <= access_wdata[15:0];
      end
      if (write_strobe && access_addr == ADDR_RETURN) begin
        return_pending <= (return_pending & ~return_start) | access_wdata[3:0];
      end else begin
        return_pending <= return_pending & ~return_start;
      end
    end
  end

  // link counters
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lost_prev <= '0;
      lost_delta <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        lost_prev[l] <= link_lost_flits[l];
        lost_delta[l] <= link_lost_flits[l] - lost_prev[l];
      end
    end
  end

  assign count_enable = !rst_n || link_drop != 4'b0 || link_replay != 4'b0 || lost_delta != 32'b0;

  d2d_clock_gate u_count_gate (
    .clk       (clk_core),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .clk_gated (count_clk)
  );

  for (genvar l = 0; l < 4; l++) begin : g_count
    assign lost_sum[l] = {1'b0, lost_count[l]} + {9'b0, lost_delta[l]};

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        drop_count[l] <= 16'd0;
        replay_count[l] <= 16'd0;
        lost_count[l] <= 16'd0;
      end else begin
        if (link_drop[l] && drop_count[l] != 16'hffff) begin
          drop_count[l] <= drop_count[l] + 16'd1;
        end
        if (link_replay[l] && replay_count[l] != 16'hffff) begin
          replay_count[l] <= replay_count[l] + 16'd1;
        end
        lost_count[l] <= lost_sum[l][15:0] | {16{lost_sum[l][16]}};
      end
    end
  end

  // ack/nak input registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      link_ack_valid <= 4'b0;
      link_ack_type <= 4'b0;
    end else begin
      link_ack_valid <= ack_valid;
      link_ack_type <= ack_type;
    end
  end

  always_ff @(posedge clk_core) begin
    link_ack_seq <= ack_seq;
  end

endmodule
