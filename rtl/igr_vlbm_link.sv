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
  input  logic [1:0]  drop_subport,
  input  logic [3:0]  drop_vl,
  input  logic        dq_drop_valid,
  input  logic [7:0]  dq_drop_first,
  input  logic [7:0]  dq_drop_last,
  input  logic [1:0]  dq_drop_subport,
  input  logic [3:0]  dq_drop_vl,
  input  logic [5:0]  dq_drop_blocks,
  input  logic        free_busy,
  output logic        walk_free,
  output logic [7:0]  walk_block,
  output logic [1:0]  walk_subport,
  output logic [3:0]  walk_vl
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

  // Dropped chains form one list, newest first, whose blocks are freed with
  // their pair's accounting: the stream's dropped packets and the chains
  // dropped by the descriptor queue. A chain is put in front by writing a
  // record of the chain it interrupts into the link word of its own last
  // block, so no chain waits in flops. Record fields: [7:0] next block,
  // [13:8] blocks left, [17:14] VL, [19:18] subport, [20] another chain
  // follows, [21] the next block is its chain's last.
  logic             list_any;
  logic [7:0]       list_saved;
  logic             list_in_ram;
  logic             list_switch;
  logic [5:0]       list_count;
  logic             list_last;
  logic             list_more;
  logic [1:0]       list_subport;
  logic [3:0]       list_vl;
  logic [7:0]       list_head;
  logic [5:0]       list_left;
  logic             list_end;
  logic             list_next;
  logic [1:0]       list_walk_subport;
  logic [3:0]       list_walk_vl;
  logic [21:0]      list_record;
  logic [21:0]      drop_record;
  logic             dq_push;
  logic             list_read;
  logic             walk_ready;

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

  // Take the list's head from the link read of the last cycle: a next block
  // inside a chain, or the record that ended the chain before it
  always_comb begin
    list_head = list_in_ram ? ram_rdata[7:0] : list_saved;
    list_left = list_switch ? ram_rdata[13:8] : list_count;
    list_walk_vl = list_switch ? ram_rdata[17:14] : list_vl;
    list_walk_subport = list_switch ? ram_rdata[19:18] : list_subport;
    list_next = list_switch ? ram_rdata[20] : list_more;
    list_end = list_switch ? ram_rdata[21] : list_last;
    list_record = {list_end, list_next, list_walk_subport, list_walk_vl, list_left, list_head};
    drop_record = {drop_blocks == 6'd1, list_any, drop_subport, drop_vl, drop_blocks, drop_first};
    dq_push = dq_drop_valid & (dq_drop_blocks != 6'd0);
  end

  // Choose a walk step; a block is freed in the cycle its link is read. The
  // walker waits for an idle link port whenever it may read, which keeps the
  // link read data off its own ready path.
  always_comb begin
    list_read = list_switch | ~list_last | list_more;
    walk_ready = list_any & ~drop_valid & ~dq_push & ~free_busy & (~list_read | link_idle);
    walk_read = walk_ready & list_read;
    walk_free = walk_ready;
    walk_block = list_head;
    walk_subport = list_walk_subport;
    walk_vl = list_walk_vl;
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

  // Queue link writes: the stream's next-block link and the list records.
  // A stream drop and a descriptor-queue drop in one cycle both go in front,
  // the descriptor queue's chain first.
  always_comb begin
    prepend_write = drop_valid & list_any;
    record_write = dq_push & (list_any | drop_valid);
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
        queue_next[queue_slot + {1'b0, chain_write}] <= list_record;
      end
      if (record_write) begin
        queue_block[queue_slot + {1'b0, chain_write} + {1'b0, prepend_write}] <= dq_drop_last;
        queue_next[queue_slot + {1'b0, chain_write} + {1'b0, prepend_write}] <= drop_valid ? drop_record : list_record;
      end
      if (grant_write) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + queue_pushes - {2'd0, grant_write};
    end
  end

  // Update the list
  always_ff @(posedge clk) begin
    if (rst) begin
      list_any <= 1'b0;
      list_in_ram <= 1'b0;
      list_switch <= 1'b0;
    end else if (drop_valid || dq_push) begin
      list_any <= 1'b1;
      list_in_ram <= 1'b0;
      list_switch <= 1'b0;
    end else if (walk_ready) begin
      list_any <= ~list_end | list_next;
      list_in_ram <= ~list_end | list_next;
      list_switch <= list_end & list_next;
    end else begin
      list_in_ram <= 1'b0;
      list_switch <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dq_push) begin
      list_saved <= dq_drop_first;
      list_count <= dq_drop_blocks;
      list_last <= dq_drop_blocks == 6'd1;
      list_more <= list_any | drop_valid;
      list_subport <= dq_drop_subport;
      list_vl <= dq_drop_vl;
    end else if (drop_valid) begin
      list_saved <= drop_first;
      list_count <= drop_blocks;
      list_last <= drop_blocks == 6'd1;
      list_more <= list_any;
      list_subport <= drop_subport;
      list_vl <= drop_vl;
    end else if (walk_ready) begin
      list_count <= list_left - 6'd1;
      list_last <= list_left == 6'd2;
      list_more <= list_next;
      list_subport <= list_walk_subport;
      list_vl <= list_walk_vl;
    end else begin
      list_saved <= list_head;
      list_count <= list_left;
      list_last <= list_end;
      list_more <= list_next;
      list_subport <= list_walk_subport;
      list_vl <= list_walk_vl;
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
      assert (!(list_any && list_left == 6'd0))
        else $error("drop list holds a chain with no block left");
      assert (!(drop_valid && drop_blocks == 6'd0))
        else $error("dropped chain with no block");
    end
  end

endmodule
