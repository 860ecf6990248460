// VL buffer manager link port and chain walker

module igr_vlbm_link (
  input  logic        clk,
  input  logic        rst,
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [21:0] ram_rdata,
  input  logic        lk_rd_valid,
  input  logic [7:0]  lk_rd_block,
  output logic [7:0]  lk_rd_next,
  input  logic        chain_write,
  input  logic [7:0]  chain_block,
  input  logic [7:0]  chain_next,
  input  logic        drop_valid,
  input  logic [7:0]  drop_first,
  input  logic [7:0]  drop_last,
  input  logic [5:0]  drop_blocks,
  input  logic        dq_drop_valid,
  input  logic [7:0]  dq_drop_first,
  input  logic [7:0]  dq_drop_last,
  input  logic [1:0]  dq_drop_subport,
  input  logic [3:0]  dq_drop_vl,
  input  logic [5:0]  dq_drop_blocks,
  input  logic        free_busy,
  output logic        walk_free,
  output logic [7:0]  walk_block,
  output logic        walk_queued,
  output logic [1:0]  walk_subport,
  output logic [3:0]  walk_vl,
  output logic        garbage_free,
  output logic [8:0]  garbage_blocks
);

  // Link writes wait here while the buffer reads links
  logic [3:0][7:0]  queue_block;
  logic [3:0][21:0] queue_next;
  logic [1:0]       queue_head;
  logic [2:0]       queue_count;
  logic             grant_read;
  logic             grant_write;
  logic             link_idle;
  logic             walk_read;
  logic             prepend_write;
  logic             record_write;
  logic [1:0]       queue_slot;
  logic [2:0]       queue_pushes;

  // Dropped chains of the stream form one garbage list, newest first. A
  // chain is put in front by linking its last block to the list head, and
  // the walker waits for the link write queue to empty before it reads a
  // link, so every link of a walked chain has landed.
  logic [7:0]       garbage_saved;
  logic [8:0]       garbage_count;
  logic             garbage_any;
  logic             garbage_many;
  logic             garbage_in_ram;
  logic [7:0]       garbage_head;

  // Chains dropped by the descriptor queue form a second list, newest first,
  // whose blocks are freed with their pair's accounting. A chain is put in
  // front by writing a record of the chain it interrupts into the link word
  // of its own last block, so no chain waits in flops. Record fields: [7:0]
  // next block, [13:8] blocks left, [17:14] VL, [19:18] subport, [20]
  // another chain follows, [21] the next block is its chain's last.
  logic             overflow_any;
  logic [7:0]       overflow_saved;
  logic             overflow_in_ram;
  logic             overflow_switch;
  logic [5:0]       overflow_count;
  logic             overflow_last;
  logic             overflow_more;
  logic [1:0]       overflow_subport;
  logic [3:0]       overflow_vl;
  logic [7:0]       overflow_head;
  logic [5:0]       overflow_left;
  logic             overflow_end;
  logic             overflow_next;
  logic [1:0]       overflow_walk_subport;
  logic [3:0]       overflow_walk_vl;
  logic [21:0]      overflow_record;
  logic             overflow_push;
  logic             overflow_read;

  logic             turn;
  logic             garbage_ready;
  logic             overflow_ready;
  logic             step_garbage;
  logic             step_queued;

  // Answer a buffer link read from a queued write to the same block, newest first
  logic             forward_hit;
  logic [7:0]       forward_next;
  logic             forward_hit_q;
  logic [7:0]       forward_next_q;
  logic [1:0]       forward_slot;

  always_comb begin
    forward_hit = 1'b0;
    forward_next = 8'd0;
    forward_slot = 2'd0;
    for (int i = 0; i < 4; i++) begin
      forward_slot = queue_head + 2'(i);
      if (3'(i) < queue_count && queue_block[forward_slot] == lk_rd_block) begin
        forward_hit = 1'b1;
        forward_next = 8'(queue_next[forward_slot]);
      end
    end
    if (chain_write && chain_block == lk_rd_block) begin
      forward_hit = 1'b1;
      forward_next = chain_next;
    end
    lk_rd_next = forward_hit_q ? forward_next_q : ram_rdata[7:0];
  end

  always_ff @(posedge clk) begin
    forward_hit_q <= lk_rd_valid & forward_hit;
    forward_next_q <= forward_next;
  end

  // Arbitrate the link macro: buffer reads first, then link writes, then the walker
  always_comb begin
    grant_read = lk_rd_valid;
    grant_write = ~lk_rd_valid & (queue_count != 3'd0);
    link_idle = ~lk_rd_valid & (queue_count == 3'd0);
  end

  // Take the overflow list's head from the link read of the last cycle: a
  // next block inside a chain, or the record that ended the chain before it
  always_comb begin
    overflow_head = overflow_in_ram ? ram_rdata[7:0] : overflow_saved;
    overflow_left = overflow_switch ? ram_rdata[13:8] : overflow_count;
    overflow_walk_vl = overflow_switch ? ram_rdata[17:14] : overflow_vl;
    overflow_walk_subport = overflow_switch ? ram_rdata[19:18] : overflow_subport;
    overflow_next = overflow_switch ? ram_rdata[20] : overflow_more;
    overflow_end = overflow_switch ? ram_rdata[21] : overflow_last;
    overflow_record = {overflow_end, overflow_next, overflow_walk_subport, overflow_walk_vl, overflow_left, overflow_head};
    overflow_push = dq_drop_valid & (dq_drop_blocks != 6'd0);
  end

  // Choose a walk step; a block is freed in the cycle its link is read. The
  // overflow walker waits for an idle link port whenever it may read, which
  // keeps the link read data off its own ready path.
  always_comb begin
    garbage_head = garbage_in_ram ? ram_rdata[7:0] : garbage_saved;
    overflow_read = overflow_switch | ~overflow_last | overflow_more;
    garbage_ready = garbage_any & ~drop_valid & ~free_busy & (~garbage_many | link_idle);
    overflow_ready = overflow_any & ~overflow_push & ~free_busy & (~overflow_read | link_idle);
    step_garbage = garbage_ready & (~overflow_ready | ~turn);
    step_queued = overflow_ready & ~step_garbage;
    walk_read = (step_garbage & garbage_many) | (step_queued & overflow_read);
    walk_free = step_garbage | step_queued;
    walk_block = step_garbage ? garbage_head : overflow_head;
    walk_queued = step_queued;
    walk_subport = overflow_walk_subport;
    walk_vl = overflow_walk_vl;
    garbage_free = step_garbage;
    garbage_blocks = garbage_count;
  end

  // Drive the link macro
  always_comb begin
    ram_ce = grant_read | grant_write | walk_read;
    ram_we = grant_write;
    if (grant_read) begin
      ram_addr = lk_rd_block;
    end else if (grant_write) begin
      ram_addr = queue_block[queue_head];
    end else begin
      ram_addr = walk_block;
    end
    ram_wdata = {10'd0, queue_next[queue_head]};
  end

  // Queue link writes: the stream's next-block link and the two lists' links
  always_comb begin
    prepend_write = drop_valid & garbage_any;
    record_write = overflow_push & overflow_any;
    queue_slot = queue_head + queue_count[1:0];
    queue_pushes = {2'd0, chain_write} + {2'd0, prepend_write} + {2'd0, record_write};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (chain_write) begin
        queue_block[queue_slot] <= chain_block;
        queue_next[queue_slot] <= {14'd0, chain_next};
      end
      if (prepend_write) begin
        queue_block[queue_slot + {1'b0, chain_write}] <= drop_last;
        queue_next[queue_slot + {1'b0, chain_write}] <= {14'd0, garbage_head};
      end
      if (record_write) begin
        queue_block[queue_slot + {1'b0, chain_write} + {1'b0, prepend_write}] <= dq_drop_last;
        queue_next[queue_slot + {1'b0, chain_write} + {1'b0, prepend_write}] <= overflow_record;
      end
      if (grant_write) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + queue_pushes - {2'd0, grant_write};
    end
  end

  // Update the garbage list
  always_ff @(posedge clk) begin
    if (rst) begin
      garbage_saved <= 8'd0;
      garbage_count <= 9'd0;
      garbage_any <= 1'b0;
      garbage_many <= 1'b0;
      garbage_in_ram <= 1'b0;
      turn <= 1'b0;
    end else begin
      if (drop_valid) begin
        garbage_saved <= drop_first;
        garbage_count <= garbage_count + {3'd0, drop_blocks};
        garbage_any <= 1'b1;
        garbage_many <= garbage_any | (drop_blocks != 6'd1);
        garbage_in_ram <= 1'b0;
      end else if (step_garbage) begin
        garbage_count <= garbage_count - 9'd1;
        garbage_any <= garbage_many;
        garbage_many <= garbage_count > 9'd2;
        garbage_in_ram <= garbage_many;
      end else begin
        garbage_saved <= garbage_head;
        garbage_in_ram <= 1'b0;
      end
      if (step_garbage) begin
        turn <= 1'b1;
      end else if (step_queued) begin
        turn <= 1'b0;
      end
    end
  end

  // Update the overflow list
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_any <= 1'b0;
      overflow_in_ram <= 1'b0;
      overflow_switch <= 1'b0;
    end else if (overflow_push) begin
      overflow_any <= 1'b1;
      overflow_in_ram <= 1'b0;
      overflow_switch <= 1'b0;
    end else if (step_queued) begin
      overflow_any <= ~overflow_end | overflow_next;
      overflow_in_ram <= ~overflow_end | overflow_next;
      overflow_switch <= overflow_end & overflow_next;
    end else begin
      overflow_in_ram <= 1'b0;
      overflow_switch <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (overflow_push) begin
      overflow_saved <= dq_drop_first;
      overflow_count <= dq_drop_blocks;
      overflow_last <= dq_drop_blocks == 6'd1;
      overflow_more <= overflow_any;
      overflow_subport <= dq_drop_subport;
      overflow_vl <= dq_drop_vl;
    end else if (step_queued) begin
      overflow_count <= overflow_left - 6'd1;
      overflow_last <= overflow_left == 6'd2;
      overflow_more <= overflow_next;
      overflow_subport <= overflow_walk_subport;
      overflow_vl <= overflow_walk_vl;
    end else begin
      overflow_saved <= overflow_head;
      overflow_count <= overflow_left;
      overflow_last <= overflow_end;
      overflow_more <= overflow_next;
      overflow_subport <= overflow_walk_subport;
      overflow_vl <= overflow_walk_vl;
    end
  end

  // The checks arm once the reset has been high for eight cycles in a row:
  // a random start state of a simulation, before the reset has reached
  // this module through its pipeline, neither arms them nor holds them off
  logic [3:0]       reset_run = 4'd0;
  logic             reset_seen = 1'b0;

  // Check the link port, from the first reset on
  always_ff @(posedge clk) begin
    reset_run <= !rst ? 4'd0 : reset_run == 4'd8 ? 4'd8 : reset_run + 4'd1;
    if (reset_run == 4'd8) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !rst) begin
      assert ({2'd0, grant_read} + {2'd0, grant_write} + {2'd0, walk_read} <= 3'd1)
        else $error("more than one link macro access in a cycle");
      assert (queue_count + queue_pushes - {2'd0, grant_write} <= 3'd4)
        else $error("link write queue overflow");
      assert (!(dq_drop_valid && dq_drop_blocks == 6'd0))
        else $error("descriptor-queue drop with no block");
      assert (!(overflow_any && overflow_left == 6'd0))
        else $error("overflow list holds a chain with no block left");
      assert (!(drop_valid && drop_blocks == 6'd0))
        else $error("dropped chain with no block");
    end
  end

endmodule
