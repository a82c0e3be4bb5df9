`timescale 1ns / 100ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int COMPARED = 256;
  localparam int HISTORY = MAX_LENGTH + COMPARED + 2;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // 100 MHz on clk_core, and a ratio that is not a whole number on clk_cfg
  always #5 clk_core = ~clk_core;
  always #13 clk_cfg = ~clk_cfg;

`ifdef SCAN_TOP
  d2d_tx dut (
    .clk_core  (clk_core),
    .clk_cfg   (clk_cfg),
    .rst_n     (1'b0),
    .cfg_rst_n (1'b0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  d2d_link dut (
    .clk_core (clk_core),
    .rst_n    (1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  bit history [CHAINS][HISTORY];
  logic [31:0] state [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];
  int cycles [2];
  bit done [2];

  function automatic bit next_bit(int chain);
    logic [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  function automatic int length(int chain);
    return LENGTHS[32 * chain +: 32];
  endfunction

  function automatic int domain_length(int domain);
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (int'(ON_CFG[chain]) == domain && length(chain) > longest)
        longest = length(chain);
    return longest;
  endfunction

  // bit n is set up before the n-th rising edge and comes out a chain length of edges later
  task automatic shift(int domain);
    int edges;
    cycles[domain]++;
    edges = cycles[domain];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (int'(ON_CFG[chain]) != domain)
        continue;
      if (edges >= length(chain) && length(chain) > 0) begin
        compared[chain]++;
        if ($isunknown(scan_out[chain]))
          unknown[chain]++;
        if (scan_out[chain] !== (history[chain][edges - length(chain) + 1] ^ PARITY[chain])) begin
          if (mismatches[chain] == 0)
            first_error[chain] = edges;
          mismatches[chain]++;
        end
      end
      history[chain][edges + 1] = next_bit(chain);
      scan_in[chain] = history[chain][edges + 1];
    end
    if (edges >= domain_length(domain) + COMPARED)
      done[domain] = 1'b1;
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E3779B9 ^ (32'(chain) * 32'h01000193) ^ SEED;
      history[chain][1] = next_bit(chain);
      scan_in[chain] = history[chain][1];
    end
    for (int domain = 0; domain < 2; domain++)
      done[domain] = domain_length(domain) == 0;
  end

  always @(negedge clk_core)
    if (!done[0])
      shift(0);

  always @(negedge clk_cfg)
    if (!done[1])
      shift(1);

  initial begin
    wait (done[0] && done[1]);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d compared %0d mismatches %0d unknown %0d first %0d",
               chain, compared[chain], mismatches[chain], unknown[chain], first_error[chain]);
    $display("SCAN cycles clk_core %0d clk_cfg %0d", cycles[0], cycles[1]);
    $finish;
  end

endmodule
