// VL buffer manager

module igr_vlbm
  import igr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         pw_valid,
  input  logic [1:0]   pw_subport,
  input  logic [255:0] pw_data,
  input  logic         pw_sop,
  input  logic         pw_eop,
  input  logic [5:0]   pw_bytes,
  input  logic [3:0]   pw_vl,
  input  logic [15:0]  pw_dlid,
  input  logic         pw_good,
  input  logic [12:0]  pw_len,
  input  logic [1:0]   fc_valid,
  input  logic [3:0]   fc_subport,
  input  logic [7:0]   fc_vl,
  input  logic [23:0]  fc_fctbs,
  input  logic [1:0]   mode,
  input  logic [7:0]   vl_enable,
  input  logic [2:0]   mtu,
  input  logic [7:0]   pool_cap,
  output logic         cred_valid,
  output logic [1:0]   cred_subport,
  output logic [2:0]   cred_vl,
  output logic [11:0]  cred_limit,
  output logic         bw_valid,
  output logic [7:0]   bw_block,
  output logic [1:0]   bw_word,
  output logic [255:0] bw_data,
  output logic         bw_last,
  output logic         bw_store,
  output logic [1:0]   bw_subport,
  output logic [3:0]   bw_vl,
  output logic [7:0]   bw_first,
  output logic [12:0]  bw_bytes,
  output logic [15:0]  bw_dlid,
  input  logic         lk_rd_valid,
  input  logic [7:0]   lk_rd_block,
  output logic [7:0]   lk_rd_next,
  input  logic         fr_valid,
  input  logic [7:0]   fr_block,
  input  logic [1:0]   fr_subport,
  input  logic [3:0]   fr_vl,
  input  logic         dq_drop_valid,
  input  logic [7:0]   dq_drop_first,
  input  logic [7:0]   dq_drop_last,
  input  logic [1:0]   dq_drop_subport,
  input  logic [3:0]   dq_drop_vl,
  input  logic [5:0]   dq_drop_blocks,
  output logic         ev_vl15_drop,
  output logic         ev_noblock_drop,
  output logic         ev_stray_release,
  output logic [8:0]   free_blocks
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_VL15 = 2'd2;

  // Packet state of each subport
  logic [3:0]        pkt_active;
  logic [3:0][1:0]   pkt_kind;
  logic [3:0][3:0]   pkt_vl;
  logic [3:0][12:0]  pkt_words;
  logic [3:0][6:0]   pkt_budget;
  logic [3:0]        pkt_credit_next;
  logic [3:0]        pkt_dropping;
  logic [3:0]        pkt_overrun;
  logic [3:0][7:0]   pkt_first;
  logic [3:0][7:0]   pkt_block;
  logic [3:0][5:0]   pkt_blocks;
  logic [3:0][15:0]  pkt_dlid;
  logic [3:0][1:0]   start_bank;

  // Allocator
  logic [1:0]        pref_map;
  logic [7:0]        word_block;
  logic              offer_valid;
  logic [7:0]        offer_block;
  logic              take;
  logic              set_valid;
  logic [7:0]        set_block;
  logic              set_allocated;
  logic [8:0]        free_exact;

  // Credit accounting
  logic [4:0]        sop_pair;
  logic [4:0]        word_pair;
  logic              word_end;
  logic [6:0]        word_credits;
  logic              word_has_credit;
  logic [3:0]        vl15_take;
  logic [3:0]        vl15_room;
  logic [11:0]       credits_total;

  // Link port and walker
  logic              chain_write;
  logic              chain_write_q;
  logic [7:0]        chain_block_q;
  logic [7:0]        chain_next_q;
  logic              walk_free;
  logic [7:0]        walk_block;
  logic [1:0]        walk_subport;
  logic [3:0]        walk_vl;
  logic              ram_ce;
  logic              ram_we;
  logic [7:0]        ram_addr;
  logic [31:0]       ram_wdata;
  logic [31:0]       ram_rdata;
  logic [21:0]       ram_link;
  logic [9:0]        ram_unused;

  // End of a packet, handled one cycle after its last word
  logic              end_data;
  logic              end_drop;
  logic [4:0]        end_pair;
  logic [3:0]        end_vl;
  logic [6:0]        end_consumed;
  logic [11:0]       end_k;
  logic [5:0]        end_blocks;
  logic [5:0]        end_dropped;
  logic [7:0]        end_first;
  logic [7:0]        end_last;

  // Frees registered for the free port
  logic              freed_valid;
  logic [7:0]        freed_block;
  logic [1:0]        freed_subport;
  logic [3:0]        freed_vl;
  logic              freed_pair_enabled;
  logic              walked_valid;
  logic [7:0]        walked_block;
  logic [1:0]        walked_subport;
  logic [3:0]        walked_vl;
  logic              walked_pair_enabled;
  logic              free_accounted;
  logic [4:0]        free_pair;

  // Released blocks, accounted one cycle after the free
  logic              release_data;
  logic              release_vl15;
  logic              release_allocated;
  logic [4:0]        release_pair;
  logic              release_counted;
  logic              release_vl15_counted;

  // Register the arriving word
  logic              input_valid;
  logic [1:0]        input_subport;
  logic              input_sop;
  logic              input_eop;
  logic [3:0]        input_vl;
  logic [15:0]       input_dlid;
  logic              input_good;
  logic [12:0]       input_len;
  logic [5:0]        input_bytes;
  logic [255:0]      input_data;
  logic              input_end;
  logic [1:0]        input_fc_valid;
  logic [3:0]        input_fc_subport;
  logic [7:0]        input_fc_vl;
  logic [23:0]       input_fc_fctbs;
  logic [1:0]        input_pref;

  // Flow-control packets take the same stage, so they keep their order
  // against the last words of data packets
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_fc_valid <= 2'b00;
    end else begin
      input_valid <= pw_valid;
      input_fc_valid <= fc_valid;
    end
    input_fc_subport <= fc_subport;
    input_fc_vl <= fc_vl;
    input_fc_fctbs <= fc_fctbs;
    input_subport <= pw_subport;
    input_sop <= pw_sop;
    input_eop <= pw_eop;
    input_vl <= pw_vl;
    input_dlid <= pw_dlid;
    input_good <= pw_good;
    input_len <= pw_len;
    input_bytes <= pw_bytes;
    input_data <= pw_data;
  end

  // Read the credits of the arriving word's pair while it is registered, and
  // choose its preferred map, both forwarded from the word ahead of it
  logic [3:0]        arrive_vl;
  logic [4:0]        read_pair;
  logic              arrive_data;
  logic              arrive_enabled;
  logic              arrive_behind;
  logic [1:0]        arrive_map;
  logic [1:0]        held_map;
  logic [5:0]        held_unused;
  logic [1:0]        arrive_start;
  logic [1:0]        arrive_pref;

  always_comb begin
    if (pw_sop) begin
      arrive_vl = pw_vl;
    end else if (input_valid && input_sop && input_subport == pw_subport) begin
      arrive_vl = input_vl;
    end else begin
      arrive_vl = pkt_vl[pw_subport];
    end
    read_pair = {pw_subport, arrive_vl[2:0]};
    sop_pair = {pw_subport, pw_vl[2:0]};
    arrive_data = ~arrive_vl[3];
    arrive_enabled = vl_enable[arrive_vl[2:0]] & ({1'b0, pw_subport} < mode_subports(mode));
    arrive_behind = input_valid & (input_subport == pw_subport);
    {held_unused, held_map} = pkt_block[pw_subport];
    arrive_map = arrive_behind ? word_block[1:0] : held_map;
    arrive_start = start_bank[pw_subport] + {1'b0, arrive_behind & input_sop};
    arrive_pref = pw_sop ? arrive_start : arrive_map;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_end <= 1'b0;
    end else begin
      input_end <= pw_valid & pw_eop & arrive_data & arrive_enabled;
    end
    input_pref <= arrive_pref;
  end

  // Decode the word against its subport's packet
  logic [1:0]        subport;
  logic [1:0]        word_kind;
  logic [3:0]        word_vl;
  logic [12:0]       word_index;
  logic [7:0]        current_block;
  logic              was_dropping;
  logic              was_overrun;
  logic [6:0]        budget;
  logic              credit_ok;
  logic              need_block;
  logic              kind_ok;
  logic              block_ok;
  logic              accept;
  logic [7:0]        chain_last;
  logic [7:0]        word_first;
  logic [5:0]        blocks_before;
  logic [5:0]        blocks_after;
  logic              overrun;
  logic              overrun_before;
  logic              drop_counted;
  logic [11:0]       k;
  logic [12:0]       next_need;
  logic [6:0]        consumed;
  logic              store;
  logic [12:0]       words_next;

  always_comb begin
    subport = input_subport;
    if (!input_sop) begin
      word_kind = pkt_kind[subport];
    end else if (input_vl == 4'd15) begin
      word_kind = KIND_VL15;
    end else if (input_vl[3]) begin
      word_kind = KIND_NONE;
    end else begin
      word_kind = KIND_DATA;
    end
    word_vl = input_sop ? input_vl : pkt_vl[subport];
    word_index = input_sop ? 13'd0 : pkt_words[subport];
    word_pair = {subport, word_vl[2:0]};
    was_dropping = ~input_sop & pkt_dropping[subport];
    was_overrun = ~input_sop & pkt_overrun[subport];
    need_block = word_index[1:0] == 2'd0;
    current_block = pkt_block[subport];
    pref_map = input_pref;
    word_end = input_end;
    overrun_before = word_kind == KIND_DATA & was_overrun;
    k = word_index[12:1] + 12'd1;
    next_need = {1'b0, word_index[12:1]} + {12'd0, word_index[0]} + 13'd1;
    words_next = word_index + 13'd1;
    blocks_before = input_sop ? 6'd0 : pkt_blocks[subport];
  end

  // Accept a word only with credit and, at a block start, a free block
  always_comb begin
    budget = input_sop ? word_credits : pkt_budget[subport];
    credit_ok = input_sop ? word_has_credit : pkt_credit_next[subport];
    kind_ok = (word_kind == KIND_DATA && credit_ok) || word_kind == KIND_VL15;
    block_ok = offer_valid & ((word_kind != KIND_VL15) | vl15_room[subport]);
    accept = input_valid & ~was_dropping & kind_ok & (~need_block | block_ok);
    take = accept & need_block;
    chain_write = take & ~input_sop;
    vl15_take = {3'd0, take & (word_kind == KIND_VL15)} << subport;
    word_block = need_block ? offer_block : current_block;
    chain_last = take ? offer_block : current_block;
    word_first = input_sop ? offer_block : pkt_first[subport];
    blocks_after = blocks_before + {5'd0, take};

    // Count a refused packet once, at its end, unless the parser has failed
    // it and counted it already
    drop_counted = input_valid & input_eop & input_good & (was_dropping | ~accept);

    // Count credits from the words that arrived
    overrun = overrun_before | ((word_kind == KIND_DATA) & ~credit_ok);
    consumed = overrun ? budget : k[6:0];
    store = accept & input_good;
  end

  // Update subport state
  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_active <= '0;
      for (int s = 0; s < 4; s++) begin
        start_bank[s] <= 2'(s);
      end
    end else if (input_valid) begin
      pkt_active[subport] <= ~input_eop;
      if (input_sop) begin
        start_bank[subport] <= start_bank[subport] + 2'd1;
      end
    end
    if (input_valid) begin
      pkt_kind[subport] <= word_kind;
      pkt_vl[subport] <= word_vl;
      pkt_words[subport] <= words_next;
      pkt_budget[subport] <= budget;
      if (input_sop) begin
        pkt_credit_next[subport] <= word_has_credit;
      end else begin
        pkt_credit_next[subport] <= {6'd0, pkt_budget[subport]} >= next_need;
      end
      pkt_dropping[subport] <= was_dropping | ~accept;
      pkt_overrun[subport] <= overrun;
      pkt_first[subport] <= word_first;
      pkt_block[subport] <= chain_last;
      pkt_blocks[subport] <= blocks_after;
      if (input_sop) begin
        pkt_dlid[subport] <= input_dlid;
      end
    end
  end

  // Hand the end of a packet to the credit and walk stages
  always_ff @(posedge clk) begin
    if (rst) begin
      end_data <= 1'b0;
      end_drop <= 1'b0;
    end else begin
      end_data <= input_end;
      end_drop <= input_valid & input_eop & ~store & (take | (blocks_before != 6'd0));
    end
    end_pair <= word_pair;
    end_vl <= word_vl;
    end_consumed <= consumed;
    end_k <= k;
    end_blocks <= blocks_after;
    end_dropped <= store ? 6'd0 : blocks_after;
    end_first <= word_first;
    end_last <= chain_last;
  end

  // Queue the next-block link one cycle after the take
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_write_q <= 1'b0;
    end else begin
      chain_write_q <= chain_write;
    end
    chain_block_q <= current_block;
    chain_next_q <= offer_block;
  end

  // Register the write stream
  always_ff @(posedge clk) begin
    if (rst) begin
      bw_valid <= 1'b0;
      bw_last <= 1'b0;
    end else begin
      bw_valid <= accept;
      bw_last <= accept & input_eop;
    end
    bw_block <= word_block;
    bw_word <= word_index[1:0];
    bw_data <= input_data;
    bw_store <= input_good;
    bw_subport <= subport;
    bw_vl <= word_vl;
    bw_first <= word_first;
    bw_bytes <= input_len;
    bw_dlid <= input_sop ? input_dlid : pkt_dlid[subport];
  end

  // Count drops
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_noblock_drop <= 1'b0;
      ev_vl15_drop <= 1'b0;
      ev_stray_release <= 1'b0;
    end else begin
      ev_noblock_drop <= drop_counted & (word_kind == KIND_DATA);
      ev_vl15_drop <= drop_counted & (word_kind == KIND_VL15);
      ev_stray_release <= freed_valid & ~set_allocated;
    end
  end

  // Free one block per cycle: a release from the buffer, else a walk step.
  // The walker steps only in cycles without a release, so the two never
  // meet a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      freed_valid <= 1'b0;
      walked_valid <= 1'b0;
    end else begin
      freed_valid <= fr_valid;
      walked_valid <= walk_free;
    end
    freed_block <= fr_block;
    freed_subport <= fr_subport;
    freed_vl <= fr_vl;
    walked_block <= walk_block;
    walked_subport <= walk_subport;
    walked_vl <= walk_vl;
  end

  always_comb begin
    set_valid = freed_valid | walked_valid;
    set_block = freed_valid ? freed_block : walked_block;
    free_accounted = freed_valid | walked_valid;
    free_pair = freed_valid ? {freed_subport, freed_vl[2:0]} : {walked_subport, walked_vl[2:0]};
    freed_pair_enabled = vl_enable[freed_vl[2:0]] & ({1'b0, freed_subport} < mode_subports(mode));
    walked_pair_enabled = vl_enable[walked_vl[2:0]] & ({1'b0, walked_subport} < mode_subports(mode));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_data <= 1'b0;
      release_vl15 <= 1'b0;
    end else if (freed_valid) begin
      release_data <= ~freed_vl[3] & freed_pair_enabled;
      release_vl15 <= freed_vl == 4'd15;
    end else begin
      release_data <= walked_valid & ~walked_vl[3] & walked_pair_enabled;
      release_vl15 <= walked_valid & (walked_vl == 4'd15);
    end
    release_allocated <= set_allocated;
    release_pair <= free_pair;
  end

  // Account a release only for a block that was allocated
  always_comb begin
    release_counted = release_data & release_allocated;
    release_vl15_counted = release_vl15 & release_allocated;
  end

  igr_vlbm_alloc u_alloc (
    .clk           (clk),
    .rst           (rst),
    .pref_map      (pref_map),
    .offer_valid   (offer_valid),
    .offer_block   (offer_block),
    .take          (take),
    .set_valid     (set_valid),
    .set_block     (set_block),
    .set_allocated (set_allocated),
    .free_count    (free_blocks),
    .free_exact    (free_exact)
  );

  igr_vlbm_credit u_credit (
    .clk             (clk),
    .rst             (rst),
    .mode            (mode),
    .vl_enable       (vl_enable),
    .mtu             (mtu),
    .pool_cap        (pool_cap),
    .fc_valid        (input_fc_valid),
    .fc_subport      (input_fc_subport),
    .fc_vl           (input_fc_vl),
    .fc_fctbs        (input_fc_fctbs),
    .sop_pair        (sop_pair),
    .read_pair       (read_pair),
    .word_end        (word_end),
    .word_credits    (word_credits),
    .word_has_credit (word_has_credit),
    .end_data        (end_data),
    .end_pair        (end_pair),
    .end_consumed    (end_consumed),
    .end_k           (end_k),
    .end_blocks      (end_blocks),
    .vl15_take       (vl15_take),
    .vl15_room       (vl15_room),
    .free_valid      (free_accounted),
    .free_pair       (free_pair),
    .release_data    (release_counted),
    .release_vl15    (release_vl15_counted),
    .release_pair    (release_pair),
    .cred_valid      (cred_valid),
    .cred_subport    (cred_subport),
    .cred_vl         (cred_vl),
    .cred_limit      (cred_limit),
    .credits_total   (credits_total)
  );

  igr_vlbm_link u_walk (
    .clk             (clk),
    .rst             (rst),
    .ram_ce          (ram_ce),
    .ram_we          (ram_we),
    .ram_addr        (ram_addr),
    .ram_wdata       (ram_wdata),
    .ram_rdata       (ram_link),
    .lk_rd_valid     (lk_rd_valid),
    .lk_rd_block     (lk_rd_block),
    .lk_rd_next      (lk_rd_next),
    .chain_write     (chain_write_q),
    .chain_block     (chain_block_q),
    .chain_next      (chain_next_q),
    .drop_valid      (end_drop),
    .drop_first      (end_first),
    .drop_last       (end_last),
    .drop_blocks     (end_dropped),
    .drop_subport    (end_pair[4:3]),
    .drop_vl         (end_vl),
    .dq_drop_valid   (dq_drop_valid),
    .dq_drop_first   (dq_drop_first),
    .dq_drop_last    (dq_drop_last),
    .dq_drop_subport (dq_drop_subport),
    .dq_drop_vl      (dq_drop_vl),
    .dq_drop_blocks  (dq_drop_blocks),
    .free_busy       (fr_valid),
    .walk_free       (walk_free),
    .walk_block      (walk_block),
    .walk_subport    (walk_subport),
    .walk_vl         (walk_vl)
  );

  igr_sram_256x32 u_link (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  assign {ram_unused, ram_link} = ram_rdata;

  // Blocks of data packets whose credits are not yet settled
  logic [8:0]        in_progress;
  logic              rst_q;
  // The checks arm once the reset has been high for eight cycles in a row:
  // a random start state of a simulation, before the reset has reached
  // this module through its pipeline, neither arms them nor holds them off
  logic [3:0]       reset_run = 4'd0;
  logic             reset_seen = 1'b0;

  always_comb begin
    in_progress = end_data ? 9'(end_blocks) : 9'd0;
    for (int s = 0; s < 4; s++) begin
      if (pkt_active[s] && pkt_kind[s] == KIND_DATA) begin
        in_progress = in_progress + 9'(pkt_blocks[s]);
      end
    end
  end

  // Mark packets that have reached 255 words. The parser's word count saturates there, and the
  // word index here wraps at 8192, so a longer packet has no length to check.
  logic [3:0]       pkt_long;
  logic             was_long;

  assign was_long = ~input_sop & pkt_long[subport];

  always_ff @(posedge clk) begin
    if (input_valid) begin
      pkt_long[subport] <= was_long | (words_next >= 13'd255);
    end
  end

  // Check the buffer invariant and the free rules, from the first reset on
  always_ff @(posedge clk) begin
    rst_q <= rst;
    reset_run <= !rst ? 4'd0 : reset_run == 4'd8 ? 4'd8 : reset_run + 4'd1;
    if (reset_run == 4'd8) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !rst && !rst_q) begin
      assert (credits_total + 12'd256 - {3'd0, free_exact} <= 12'd256 + {3'd0, in_progress})
        else $error("credits held %0d plus blocks in use %0d exceed 256", credits_total, 9'd256 - free_exact);
      assert (!(input_valid && input_eop && !was_long && words_next < 13'd255) || 13'(input_len) == 13'({word_index, 5'd0} + {13'd0, input_bytes}))
        else $error("packet length %0d disagrees with %0d words and %0d bytes", input_len, word_index + 13'd1, input_bytes);
      assert (!(walked_valid && !freed_valid && !set_allocated))
        else $error("walk frees block %0d that is not allocated", walked_block);
      assert (!(walked_valid && freed_valid))
        else $error("walk step and release meet at the free port");
      assert (!(input_valid && input_sop && pkt_active[subport]))
        else $error("subport %0d starts a packet inside a packet", subport);
      for (int s = 0; s < 4; s++) begin
        assert (!(pkt_active[s] && pkt_kind[s] == KIND_DATA && {1'b0, pkt_blocks[s]} > pkt_budget[s]))
          else $error("subport %0d packet holds %0d blocks on %0d credits", s, pkt_blocks[s], pkt_budget[s]);
      end
    end
  end

endmodule
