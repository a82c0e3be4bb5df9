`timescale 1ns/1ps

module reset_x_tb;

  logic          clk_core = 1'b0;
  logic          clk_cfg = 1'b0;
  logic          rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic [3:0]    fab_valid = 4'b0;
  logic [1087:0] fab_flit = '0;
  logic [3:0]    fab_ready;
  logic [319:0]  phy_lane [4];
  logic [15:0]   phy_lane_active [4];
  logic [15:0]   lane_good = 16'hFFFF;
  logic [3:0]    ack_valid = 4'b0;
  logic [3:0]    ack_type = 4'b0;
  logic [47:0]   ack_seq = '0;
  logic          cfg_req = 1'b0;
  logic          cfg_we = 1'b0;
  logic [7:0]    cfg_addr = 8'h0;
  logic [31:0]   cfg_wdata = 32'h0;
  logic          cfg_ack;
  logic [31:0]   cfg_rdata;
  logic          scan_en = 1'b0;
  logic [20:0]   scan_in = '0;
  logic [20:0]   scan_out;
  logic          cfg_clock_run = 1'b1;
  int            unknown = 0;
  string         order;

  always #0.4445 clk_core = ~clk_core;
  always #5 if (cfg_clock_run) clk_cfg = ~clk_cfg;

  d2d_tx dut (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .fab_valid        (fab_valid),
    .fab_flit         (fab_flit),
    .fab_ready        (fab_ready),
    .phy0_lane        (phy_lane[0]),
    .phy0_lane_good   (lane_good),
    .phy0_lane_active (phy_lane_active[0]),
    .phy1_lane        (phy_lane[1]),
    .phy1_lane_good   (lane_good),
    .phy1_lane_active (phy_lane_active[1]),
    .phy2_lane        (phy_lane[2]),
    .phy2_lane_good   (lane_good),
    .phy2_lane_active (phy_lane_active[2]),
    .phy3_lane        (phy_lane[3]),
    .phy3_lane_good   (lane_good),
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

  task automatic expect_known(input string name, input logic [319:0] value);
    if ($isunknown(value)) begin
      $display("unknown after reset: %s = %h", name, value);
      unknown++;
    end
  endtask

  task automatic expect_low(input string name, input logic value);
    if (value !== 1'b0) begin
      $display("%s is %b with no access made", name, value);
      unknown++;
    end
  endtask

  task automatic check_core_outputs;
    expect_known("fab_ready", 320'(fab_ready));
    for (int link = 0; link < 4; link++) begin
      expect_known($sformatf("phy%0d_lane_active", link), 320'(phy_lane_active[link]));
      expect_known($sformatf("phy%0d_lane", link), phy_lane[link]);
    end
  endtask

  // Icarus takes an unknown if condition as false, so an unknown write strobe of
  // the register unit never reaches a register here. The strobe and the access
  // start are therefore checked themselves, from the third clk_core edge after
  // rst_n ends, when the clk_core side runs whatever clk_cfg has done. With
  // clk_cfg stopped they must also stay low, since the bench makes no access.
  initial begin
    @(posedge rst_n);
    repeat (3) @(posedge clk_core);
    forever begin
      @(negedge clk_core);
      if (order == "cfg_stopped") begin
        expect_low("register access start", dut.u_spine.u_regs.access_capture);
        expect_low("register write strobe", dut.u_spine.u_regs.write_strobe);
      end else begin
        expect_known("register access start", 320'(dut.u_spine.u_regs.access_capture));
        expect_known("register write strobe", 320'(dut.u_spine.u_regs.write_strobe));
      end
    end
  end

  // outputs sampled every core cycle once both resets have had time to act
  initial begin
    if (!$value$plusargs("order=%s", order)) order = "together";
    if (order == "core_first") begin
      // rst_n ends while clk_cfg has yet to act on cfg_rst_n at its third edge
      repeat (8) @(posedge clk_core);
      rst_n <= 1'b1;
      repeat (4) @(posedge clk_cfg);
      cfg_rst_n <= 1'b1;
    end else if (order == "cfg_stopped") begin
      // clk_cfg stays low from power-up until well after rst_n ends, then runs
      // the minimum three cycles with cfg_rst_n low. cfg_ack has no reset until
      // then, so only the clk_core outputs are checked while clk_cfg is stopped.
      cfg_clock_run = 1'b0;
      repeat (8) @(posedge clk_core);
      rst_n <= 1'b1;
      repeat (8) @(posedge clk_core);
      repeat (1200) begin
        @(negedge clk_core);
        check_core_outputs();
      end
      cfg_clock_run = 1'b1;
      repeat (3) @(posedge clk_cfg);
      cfg_rst_n <= 1'b1;
    end else begin
      repeat (8) @(posedge clk_cfg);
      cfg_rst_n = 1'b1;
      rst_n = 1'b1;
    end
    repeat (8) @(posedge clk_core);
    repeat (400) begin
      @(negedge clk_core);
      check_core_outputs();
      expect_known("cfg_ack", 320'(cfg_ack));
    end
    if (unknown == 0)
      $display("RESET-X PASS (%s)", order);
    else
      $display("RESET-X FAIL (%s) %0d unknown samples", order, unknown);
    $finish;
  end

endmodule
