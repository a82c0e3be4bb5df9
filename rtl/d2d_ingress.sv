module d2d_ingress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              enable,
  input  logic [3:0]        fab_valid,
  input  logic [1087:0]     fab_flit,
  output logic [3:0]        fab_ready,
  input  logic [3:0]        pop,
  output logic [3:0]        present,
  output logic [11:0]       head_bseq,
  output logic [3:0][283:0] bank_flit
);

  logic                   ready;
  logic [3:0]             accept;
  logic [1:0][3:0]        skid_valid;
  logic [1:0][3:0][271:0] skid_flit;
  logic [1:0]             skid_busy;
  logic                   skid_write_ptr;
  logic                   skid_read_ptr;
  logic [1:0][2:0]        skid_size;
  logic [1:0]             skid_front;
  logic [1:0][3:0][1:0]   skid_order;
  logic [1:0][3:0]        skid_moved;
  logic [1:0][3:0]        skid_valid_next;
  logic [1:0]             skid_retired;
  logic [1:0]             skid_used_next;
  logic [2:0]             first_size;
  logic                   skid_read_ptr_next;
  logic [3:0]             front_flit_ptr;
  logic [3:0][271:0]      front_flit;
  logic [3:0]             held_valid_next;
  logic [3:0][1:0]        held_order;
  logic [3:0][1:0]        fill_order;
  logic                   fill_front;
  logic [3:0][3:0]        steer_select;
  logic [3:0]             queue_room;
  logic [2:0]             move_count;

  logic [11:0]            tail_bseq;
  logic [11:0]            tail_next;
  logic [3:0][1:0]        bank_slot;
  logic [3:0]             bank_write;
  logic [3:0][283:0]      bank_data;
  logic [3:0][1:0][283:0] bank_entry;
  logic [3:0][1:0]        bank_valid;
  logic [3:0]             bank_write_ptr;
  logic [3:0]             bank_read_ptr;
  logic [3:0][1:0]        bank_order;
  logic [3:0]             bank_pop;
  logic [2:0]             pop_count;
  logic [11:0]            head_next;
  logic [3:0]             queue_count;

  // skid register, two entries per stream filled in turn
  assign fab_ready = {4{ready}};
  assign accept = fab_valid & fab_ready;

  // a free entry loads every cycle, so that its enable comes straight from a
  // register and not from fab_valid or a pop
  for (genvar k = 0; k < 2; k++) begin : g_skid
    assign skid_busy[k] = skid_valid[k] != 4'b0;
    assign skid_size[k] = {2'b0, skid_valid[k][0]} + {2'b0, skid_valid[k][1]} + {2'b0, skid_valid[k][2]} + {2'b0, skid_valid[k][3]};

    always_ff @(posedge clk) begin
      if (!skid_busy[k]) begin
        skid_flit[k] <= fab_flit;
      end
    end

    // stamp order within the front entry, in stream order
    assign skid_front[k] = skid_read_ptr == 1'(k);
    assign skid_order[k][0] = 2'd0;
    for (genvar i = 1; i < 4; i++) begin : g_order
      assign skid_order[k][i] = skid_order[k][i-1] + {1'b0, skid_valid[k][i-1]};
    end

    for (genvar i = 0; i < 4; i++) begin : g_moved
      assign skid_moved[k][i] = skid_front[k] && skid_valid[k][i] && {1'b0, skid_order[k][i]} < move_count;
    end

    assign skid_retired[k] = skid_front[k] && skid_busy[k] && (skid_valid[k] & ~skid_moved[k]) == 4'b0;

    always_comb begin
      skid_valid_next[k] = skid_valid[k] & ~skid_moved[k];
      if (accept != 4'b0 && skid_write_ptr == 1'(k)) begin
        skid_valid_next[k] = accept;
      end
    end
  end

  assign first_size = skid_size[skid_read_ptr];
  assign skid_read_ptr_next = skid_read_ptr ^ (skid_retired != 2'b0);

  // The front entry's valid flits and their order one cycle ahead, for the
  // registered steering selects. The next front entry is either the entry that
  // holds flits now or, when the flits accepted this cycle fill it, the accepted
  // flits. Both are decoded apart, so that fab_valid, which arrives late in the
  // cycle, passes only through its own short decode and the final choice.
  assign held_valid_next = skid_valid[skid_read_ptr_next] & ~skid_moved[skid_read_ptr_next];
  assign fill_front = accept != 4'b0 && skid_write_ptr == skid_read_ptr_next;
  assign held_order[0] = 2'd0;
  assign held_order[1] = {1'b0, held_valid_next[0]};
  assign held_order[2] = {1'b0, held_valid_next[0]} + {1'b0, held_valid_next[1]};
  assign held_order[3] = {1'b0, held_valid_next[0]} + {1'b0, held_valid_next[1]} + {1'b0, held_valid_next[2]};
  assign fill_order[0] = 2'd0;
  assign fill_order[1] = {1'b0, accept[0]};
  assign fill_order[2] = {1'b0, accept[0]} + {1'b0, accept[1]};
  assign fill_order[3] = {1'b0, accept[0]} + {1'b0, accept[1]} + {1'b0, accept[2]};

  // as many flits of the front entry as the banks have room for
  always_comb begin
    queue_room = 4'd8 - queue_count;
    move_count = {1'b0, first_size} <= queue_room ? first_size : queue_room[2:0];
    skid_used_next = {1'b0, skid_busy[0]} + {1'b0, skid_busy[1]} + {1'b0, accept != 4'b0} - {1'b0, skid_retired[0]} - {1'b0, skid_retired[1]};
  end

  // ready falls a cycle ahead of the unit's own reset, from the spine's port
  // register, so that no flit is taken at the edge that clears the skid
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= enable && skid_used_next < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
      skid_write_ptr <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      skid_write_ptr <= skid_write_ptr ^ (accept != 4'b0);
    end
  end

  // copies of the read pointer, one per stream, drive the 1,088 data selects
  // so that neither the control logic nor any select waits behind a deep
  // buffer tree, and keep stops synthesis from merging them
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_read_ptr <= 1'b0;
    end else begin
      skid_read_ptr <= skid_read_ptr_next;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_front
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        front_flit_ptr[i] <= 1'b0;
      end else begin
        front_flit_ptr[i] <= skid_read_ptr_next;
      end
    end

    assign front_flit[i] = front_flit_ptr[i] ? skid_flit[1][i] : skid_flit[0][i];
  end

  // flit with bridge sequence tail + k goes to bank (tail + k) mod 4
  assign tail_next = tail_bseq + {9'b0, move_count};

  for (genvar j = 0; j < 4; j++) begin : g_bank
    logic [271:0] steered;
    logic [1:0]   slot_next;

    assign bank_slot[j] = 2'(j) - tail_bseq[1:0];
    assign bank_write[j] = {1'b0, bank_slot[j]} < move_count;

    // each select drives 272 loads, so it is a register loaded from the next
    // state of the skid and the tail
    assign slot_next = 2'(j) - tail_next[1:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        steer_select[j] <= 4'b0;
      end else begin
        for (int i = 0; i < 4; i++) begin
          steer_select[j][i] <= fill_front ? accept[i] && fill_order[i] == slot_next
                                           : held_valid_next[i] && held_order[i] == slot_next;
        end
      end
    end

    always_comb begin
      steered = 272'b0;
      for (int i = 0; i < 4; i++) begin
        steered = steered | ({272{steer_select[j][i]}} & front_flit[i]);
      end
    end

    assign bank_data[j] = {tail_bseq + {10'b0, bank_slot[j]}, steered};

    always_ff @(posedge clk) begin
      if (!bank_valid[j][0]) begin
        bank_entry[j][0] <= bank_data[j];
      end
      if (!bank_valid[j][1]) begin
        bank_entry[j][1] <= bank_data[j];
      end
    end

    // bank head and pop
    assign bank_flit[j] = bank_read_ptr[j] ? bank_entry[j][1] : bank_entry[j][0];
    assign bank_order[j] = 2'(j) - head_bseq[1:0];
    assign bank_pop[j] = pop[bank_order[j]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_valid[j] <= 2'b0;
        bank_write_ptr[j] <= 1'b0;
        bank_read_ptr[j] <= 1'b0;
      end else begin
        if (bank_write[j]) begin
          bank_valid[j][bank_write_ptr[j]] <= 1'b1;
          bank_write_ptr[j] <= !bank_write_ptr[j];
        end
        if (bank_pop[j]) begin
          bank_valid[j][bank_read_ptr[j]] <= 1'b0;
          bank_read_ptr[j] <= !bank_read_ptr[j];
        end
      end
    end
  end

  always_comb begin
    pop_count = {2'b0, pop[0]} + {2'b0, pop[1]} + {2'b0, pop[2]} + {2'b0, pop[3]};
    if (pop[3]) begin
      head_next = head_bseq + 12'd4;
    end else if (pop[2]) begin
      head_next = head_bseq + 12'd3;
    end else if (pop[1]) begin
      head_next = head_bseq + 12'd2;
    end else if (pop[0]) begin
      head_next = head_bseq + 12'd1;
    end else begin
      head_next = head_bseq;
    end
    for (int k = 0; k < 4; k++) begin
      present[k] = queue_count > 4'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_bseq <= 12'b0;
      head_bseq <= 12'b0;
      queue_count <= 4'b0;
    end else begin
      tail_bseq <= tail_next;
      head_bseq <= head_next;
      queue_count <= queue_count + {1'b0, move_count} - {1'b0, pop_count};
    end
  end

endmodule
