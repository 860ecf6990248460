// VL buffer manager credit accounting and pool

module igr_vlbm_credit
  import igr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  mode,
  input  logic [7:0]  vl_enable,
  input  logic [2:0]  mtu,
  input  logic [7:0]  pool_cap,
  input  logic [1:0]  fc_valid,
  input  logic [3:0]  fc_subport,
  input  logic [7:0]  fc_vl,
  input  logic [23:0] fc_fctbs,
  input  logic [4:0]  sop_pair,
  input  logic [4:0]  read_pair,
  input  logic        word_end,
  output logic [6:0]  word_credits,
  output logic        word_has_credit,
  input  logic        end_data,
  input  logic [4:0]  end_pair,
  input  logic [6:0]  end_consumed,
  input  logic [11:0] end_k,
  input  logic [5:0]  end_blocks,
  input  logic [3:0]  vl15_take,
  output logic [3:0]  vl15_room,
  input  logic        free_valid,
  input  logic [4:0]  free_pair,
  input  logic        release_data,
  input  logic        release_vl15,
  input  logic [4:0]  release_pair,
  output logic        cred_valid,
  output logic [1:0]  cred_subport,
  output logic [2:0]  cred_vl,
  output logic [11:0] cred_limit,
  output logic [11:0] credits_total
);

  // Per (subport, VL) state. Pair index is {subport, vl}. Excess is the
  // entitlement E = G + U minus the reserve R, as a signed count.
  logic [31:0][6:0]  credits;
  logic [31:0][8:0]  excess;
  logic [31:0][11:0] abr;
  logic [31:0]       seen;

  logic [3:0][1:0]   vl15_used;
  logic signed [9:0] pool;
  logic              owner_valid;
  logic [4:0]        owner_pair;

  // Static configuration. The pool's start value is registered twice, and a
  // CTRL write may change the mode in the cycle that ends the port reset, so
  // the pool keeps loading its start value for two cycles after the reset.
  logic [6:0]        reserve;
  logic [31:0]       pair_enabled;
  logic [31:0]       eligible;
  logic [3:0]        enabled_count;
  logic [11:0]       reserve_total;
  logic [11:0]       reserve_total_q;
  logic signed [9:0] pool_start;
  logic [8:0]        excess_start;

  always_comb begin
    reserve = mtu_credits(mtu);
    enabled_count = 4'd0;
    for (int v = 0; v < 8; v++) begin
      enabled_count = enabled_count + {3'd0, vl_enable[v]};
    end
    for (int p = 0; p < 32; p++) begin
      pair_enabled[p] = vl_enable[p % 8] & (3'(p / 8) < mode_subports(mode));
    end
    reserve_total = ({8'd0, enabled_count} * {5'd0, reserve} + 12'd3) << mode;
    excess_start = -{2'd0, reserve};
    eligible = seen & pair_enabled;
  end

  logic              rst_q;
  logic              rst_q2;
  logic              pool_load;

  // Stretch the reset for the pool start
  always_ff @(posedge clk) begin
    rst_q <= rst;
    rst_q2 <= rst_q;
  end

  assign pool_load = rst | rst_q | rst_q2;

  always_ff @(posedge clk) begin
    reserve_total_q <= reserve_total;
    if (reserve_total_q > 12'd511) begin
      pool_start <= -10'sd256;
    end else begin
      pool_start <= 10'sd256 - $signed({1'b0, reserve_total_q[8:0]});
    end
  end

  // Read ports, each a decoded select
  logic [4:0]        word_pair;
  logic [31:0]       sop_hot;
  logic [31:0]       word_hot;
  logic [31:0]       end_hot;
  logic [31:0]       release_hot;
  logic [31:0]       free_hot;
  logic [31:0]       pointer_hot;
  logic [1:0][31:0]  fc_hot;
  logic [6:0]        sop_read_credits;
  logic [6:0]        word_read_credits;
  logic [11:0]       word_read_abr;
  logic [8:0]        word_read_excess;
  logic [8:0]        free_read_excess;
  logic [6:0]        pointer_credits;
  logic [8:0]        pointer_excess;
  logic [11:0]       pointer_abr;
  logic [4:0]        pointer;
  logic [1:0][4:0]   fc_pair;
  logic [1:0][11:0]  fc_value;
  logic [1:0]        fc_write;
  logic [1:0]        fc_defer;

  always_comb begin
    sop_hot = 32'd1 << sop_pair;
    word_hot = 32'd1 << word_pair;
    end_hot = 32'd1 << end_pair;
    release_hot = 32'd1 << release_pair;
    free_hot = 32'd1 << free_pair;
    pointer_hot = 32'd1 << pointer;
    for (int f = 0; f < 2; f++) begin
      fc_pair[f] = {fc_subport[2*f +: 2], fc_vl[4*f +: 3]};
      fc_value[f] = fc_fctbs[12*f +: 12];
      fc_hot[f] = 32'd1 << fc_pair[f];
      fc_write[f] = fc_valid[f] & ~fc_vl[4*f+3] & pair_enabled[fc_pair[f]];
    end
    sop_read_credits = 7'd0;
    word_read_credits = 7'd0;
    word_read_abr = 12'd0;
    word_read_excess = 9'd0;
    free_read_excess = 9'd0;
    pointer_credits = 7'd0;
    pointer_excess = 9'd0;
    pointer_abr = 12'd0;
    for (int p = 0; p < 32; p++) begin
      sop_read_credits = sop_read_credits | (credits[p] & {7{sop_hot[p]}});
      word_read_credits = word_read_credits | (credits[p] & {7{word_hot[p]}});
      word_read_abr = word_read_abr | (abr[p] & {12{word_hot[p]}});
      word_read_excess = word_read_excess | (excess[p] & {9{word_hot[p]}});
      free_read_excess = free_read_excess | (excess[p] & {9{free_hot[p]}});
      pointer_credits = pointer_credits | (credits[p] & {7{pointer_hot[p]}});
      pointer_excess = pointer_excess | (excess[p] & {9{pointer_hot[p]}});
      pointer_abr = pointer_abr | (abr[p] & {12{pointer_hot[p]}});
    end
  end

  // Grant apply stage registers. The bases are read in the grant cycle, so
  // only a grant to the same pair can make them stale.
  logic              apply_valid;
  logic [4:0]        apply_pair;
  logic [6:0]        apply_amount;
  logic              apply_from_pool;
  logic              apply_meets_end;
  logic              apply_meets_release;
  logic [6:0]        apply_credits;
  logic [8:0]        apply_excess;

  // End-of-packet port, a cycle after the packet's last word. Its bases were
  // read in that word's cycle and forwarded past that cycle's writes.
  logic [6:0]        base_credits;
  logic [8:0]        base_excess;
  logic [8:0]        release_base;
  logic [11:0]       base_abr;
  logic              base_abr_fresh;
  logic              end_write;
  logic              release_into_end;
  logic              release_write;
  logic [6:0]        end_credits_new;
  logic [11:0]       end_abr_new;
  logic              end_abr_write;
  logic [1:0]        fc_on_end;
  logic [8:0]        end_excess_new;
  logic [8:0]        end_excess_alone;
  logic [8:0]        end_excess_freed;
  logic [8:0]        release_excess_new;
  logic [6:0]        apply_credits_new;
  logic [8:0]        apply_excess_new;
  logic [9:0]        end_above_old;
  logic [9:0]        end_above_new;
  logic [9:0]        release_above_old;
  logic [9:0]        release_above_new;
  logic              apply_hold;
  logic              apply_on_release;
  logic              apply_alone;
  logic [6:0]        release_grant;
  logic [9:0]        apply_above_old;
  logic [9:0]        apply_above_new;

  always_comb begin
    end_write = end_data;
    release_write = release_data;
    release_into_end = release_write & end_write & (release_pair == end_pair);

    // Add a grant to a release that writes its pair in the same cycle. A
    // grant that meets an end on its pair waits a cycle and is then added to
    // the end's result, which keeps the end adder short. The pairs were
    // compared a cycle early.
    apply_hold = apply_valid & apply_meets_end;
    apply_on_release = apply_valid & apply_meets_release & release_write & ~apply_meets_end;
    apply_alone = apply_valid & ~apply_hold & ~apply_on_release;
    release_grant = apply_on_release ? apply_amount : 7'd0;

    end_credits_new = base_credits - end_consumed;
    end_abr_new = base_abr_fresh ? base_abr : base_abr + end_k;
    for (int f = 0; f < 2; f++) begin
      fc_on_end[f] = fc_write[f] & (fc_pair[f] == end_pair);
    end
    end_abr_write = end_write & ~|fc_on_end;
    end_excess_alone = base_excess + {3'd0, end_blocks} - {2'd0, end_consumed};
    end_excess_freed = base_excess + {3'd0, end_blocks} - {2'd0, end_consumed} - 9'd1;
    end_excess_new = release_into_end ? end_excess_freed : end_excess_alone;
    release_excess_new = release_base + {2'd0, release_grant} - 9'd1;

    apply_credits_new = apply_credits + apply_amount;
    apply_excess_new = apply_excess + {2'd0, apply_amount};

    // Entitlement above the reserve before and after, for the pool
    end_above_old = base_excess[8] ? 10'd0 : {1'b0, base_excess};
    end_above_new = end_excess_new[8] ? 10'd0 : {1'b0, end_excess_new};
    release_above_old = release_base[8] ? 10'd0 : {1'b0, release_base};
    release_above_new = release_excess_new[8] ? 10'd0 : {1'b0, release_excess_new};
    apply_above_old = apply_excess[8] ? 10'd0 : {1'b0, apply_excess};
    apply_above_new = apply_excess_new[8] ? 10'd0 : {1'b0, apply_excess_new};
  end

  // Read a starting packet's credits as its word arrives, with a packet end on
  // that pair forwarded. Grants in flight are left out, which only makes the
  // check stricter. A packet never consumes more credits than it found, so an
  // inequality test tells whether the previous packet left any.
  //
  // A flow-control packet for the pair in the cycle of a packet's last word
  // already counts that packet, so its FCTBS is written by the end-of-packet
  // port in place of adding the packet's credits. The two flow-control ports
  // carry packets of different subports, so they never meet on one pair.
  logic [6:0]        arrive_credits;
  logic              word_end_here;
  logic              word_apply;
  logic              word_release;
  logic [1:0]        word_fc;

  function automatic logic hit(input logic valid, input logic [4:0] pair, input logic [4:0] target);
    hit = valid & (pair == target);
  endfunction

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      fc_defer[f] = fc_write[f] & word_end & (fc_pair[f] == word_pair);
      word_fc[f] = hit(fc_write[f] & ~fc_defer[f], fc_pair[f], word_pair);
    end
    word_end_here = hit(end_write, end_pair, word_pair);
    word_apply = hit(apply_valid, apply_pair, word_pair);
    word_release = hit(release_write & ~release_into_end, release_pair, word_pair);
    word_credits = arrive_credits - (word_end_here ? end_consumed : 7'd0);
    word_has_credit = word_end_here ? (arrive_credits != end_consumed) : (arrive_credits != 7'd0);
  end

  // Read the entitlement of a freed block's pair in the cycle of the free,
  // forwarded past that cycle's writes, for the release port a cycle later
  always_ff @(posedge clk) begin
    if (hit(end_write, end_pair, free_pair)) begin
      release_base <= end_excess_new;
    end else if (hit(release_write & ~release_into_end, release_pair, free_pair)) begin
      release_base <= release_excess_new;
    end else if (hit(apply_valid, apply_pair, free_pair)) begin
      release_base <= apply_excess_new;
    end else begin
      release_base <= free_read_excess;
    end
  end

  // Read the pair of the word being decided for the end-of-packet port
  always_ff @(posedge clk) begin
    word_pair <= read_pair;
    if (hit(end_write, end_pair, sop_pair)) begin
      arrive_credits <= end_credits_new;
    end else begin
      arrive_credits <= sop_read_credits;
    end
    if (word_end_here) begin
      base_excess <= end_excess_new;
    end else if (word_release) begin
      base_excess <= release_excess_new;
    end else if (word_apply) begin
      base_excess <= apply_excess_new;
    end else begin
      base_excess <= word_read_excess;
    end
    if (word_end_here) begin
      base_credits <= end_credits_new;
    end else if (word_apply) begin
      base_credits <= apply_credits_new;
    end else begin
      base_credits <= word_read_credits;
    end
    base_abr_fresh <= |fc_defer;
    if (fc_defer[0] || word_fc[0]) begin
      base_abr <= fc_value[0];
    end else if (fc_defer[1] || word_fc[1]) begin
      base_abr <= fc_value[1];
    end else if (word_end_here && end_abr_write) begin
      base_abr <= end_abr_new;
    end else begin
      base_abr <= word_read_abr;
    end
  end

  // Write the pair state
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
      abr <= '0;
      seen <= '0;
      for (int p = 0; p < 32; p++) begin
        excess[p] <= excess_start;
      end
    end else begin
      for (int p = 0; p < 32; p++) begin
        if (end_write && end_hot[p]) begin
          credits[p] <= end_credits_new;
        end else if (apply_valid && apply_pair == 5'(p)) begin
          credits[p] <= apply_credits_new;
        end
        if ((fc_write[0] && fc_hot[0][p]) || (fc_write[1] && fc_hot[1][p])) begin
          seen[p] <= 1'b1;
        end
        if (fc_write[0] && ~fc_defer[0] && fc_hot[0][p]) begin
          abr[p] <= fc_value[0];
        end else if (fc_write[1] && ~fc_defer[1] && fc_hot[1][p]) begin
          abr[p] <= fc_value[1];
        end else if (end_abr_write && end_hot[p]) begin
          abr[p] <= end_abr_new;
        end
        if (end_write && end_hot[p]) begin
          excess[p] <= end_excess_new;
        end else if (release_write && ~release_into_end && release_hot[p]) begin
          excess[p] <= release_excess_new;
        end else if (apply_valid && apply_pair == 5'(p)) begin
          excess[p] <= apply_excess_new;
        end
      end
    end
  end

  // A grant applied this cycle makes an earlier read of its pair stale. Ends
  // and releases only lower G and E, so a read from before them can only
  // make a grant smaller.
  function automatic logic granted(input logic [4:0] pair);
    granted = apply_valid & (apply_pair == pair);
  endfunction

  // Round-robin pointer over pairs that have had a flow-control packet
  logic [31:0]       above_ptr;
  logic [31:0]       upper;
  logic [4:0]        next_upper;
  logic [4:0]        next_any;
  logic              found_upper;
  logic              found_any;

  always_comb begin
    above_ptr = ~((32'd2 << pointer) - 32'd1);
    upper = eligible & above_ptr;
    next_upper = 5'd0;
    next_any = 5'd0;
    found_upper = 1'b0;
    found_any = 1'b0;
    for (int p = 31; p >= 0; p--) begin
      if (upper[p]) begin
        next_upper = 5'(p);
        found_upper = 1'b1;
      end
      if (eligible[p]) begin
        next_any = 5'(p);
        found_any = 1'b1;
      end
    end
  end

  // Visit stage: credit output and grant candidate
  logic              visit_valid;
  logic [4:0]        visit_pair;
  logic [6:0]        visit_credits;
  logic [8:0]        visit_excess;
  logic [11:0]       visit_abr;
  logic              visit_stale;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= 5'd0;
      visit_valid <= 1'b0;
      cred_valid <= 1'b0;
    end else begin
      if (found_upper) begin
        pointer <= next_upper;
      end else if (found_any) begin
        pointer <= next_any;
      end
      visit_valid <= eligible[pointer];
      cred_valid <= visit_valid;
    end
    visit_pair <= pointer;
    visit_credits <= pointer_credits;
    visit_excess <= pointer_excess;
    visit_stale <= granted(pointer);
    visit_abr <= pointer_abr;
    cred_subport <= visit_pair[4:3];
    cred_vl <= visit_pair[2:0];
    cred_limit <= visit_abr + {5'd0, visit_credits};
  end

  // Room stage: reserve top-up and pool room
  logic              room_valid;
  logic [4:0]        room_pair;
  logic              room_stale;
  logic              room_below;
  logic [6:0]        room_topup;
  logic [6:0]        room_amount;
  logic              room_zero;
  logic signed [10:0] cap_left;
  logic signed [7:0] mtu_left;
  logic [6:0]        cap_room;
  logic [6:0]        mtu_room;
  logic [6:0]        topup;

  always_comb begin
    cap_left = $signed({3'd0, pool_cap}) - $signed({{2{visit_excess[8]}}, visit_excess});
    mtu_left = $signed({1'b0, reserve}) - $signed({1'b0, visit_credits});
    if (cap_left <= 11'sd0) begin
      cap_room = 7'd0;
    end else if (cap_left >= 11'sd127) begin
      cap_room = 7'd127;
    end else begin
      cap_room = cap_left[6:0];
    end
    mtu_room = mtu_left[7] ? 7'd0 : mtu_left[6:0];
    topup = -visit_excess[6:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room_valid <= 1'b0;
    end else begin
      room_valid <= visit_valid;
    end
    room_pair <= visit_pair;
    room_stale <= visit_stale | granted(visit_pair);
    room_below <= visit_excess[8];
    room_topup <= topup;
    room_amount <= cap_room < mtu_room ? cap_room : mtu_room;
    room_zero <= cap_room == 7'd0 || mtu_room == 7'd0;
  end

  // Grant stage: compare, select and update the pool in one cycle. Only a
  // pair granted since its read is skipped. The stage also stops while a
  // grant waits behind an end on its pair.
  logic              grant_live;
  logic              owner_ok;
  logic              pool_covers;
  logic              pool_positive;
  logic              do_topup;
  logic              do_pool;
  logic [6:0]        pool_amount;
  logic              owner_done;
  logic signed [9:0] pool_gain;
  logic signed [9:0] pool_kept;
  logic signed [9:0] pool_rest;

  always_comb begin
    grant_live = room_valid & ~room_stale & ~granted(room_pair) & ~apply_hold;
    owner_ok = ~owner_valid | (owner_pair == room_pair);
    pool_positive = ~pool[9] & (pool != 10'sd0);
    pool_covers = pool >= $signed({3'd0, room_amount});
    do_topup = grant_live & room_below;
    do_pool = grant_live & ~room_below & ~room_zero & owner_ok & pool_positive;
    pool_amount = pool_covers ? room_amount : pool[6:0];
    owner_done = grant_live & owner_valid & (owner_pair == room_pair) & ~room_below & room_zero;
    pool_kept = pool + pool_gain;
    pool_rest = pool - $signed({3'd0, room_amount}) + pool_gain;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_valid <= 1'b0;
      owner_valid <= 1'b0;
      owner_pair <= 5'd0;
    end else begin
      apply_valid <= apply_hold | do_topup | do_pool;
      if (do_pool) begin
        owner_valid <= ~pool_covers;
        owner_pair <= room_pair;
      end else if (owner_done) begin
        owner_valid <= 1'b0;
      end
    end
    if (pool_load) begin
      pool <= pool_start;
    end else if (!do_pool) begin
      pool <= pool_kept;
    end else if (pool_covers) begin
      pool <= pool_rest;
    end else begin
      pool <= pool_gain;
    end
    if (apply_hold) begin
      apply_meets_end <= hit(word_end, word_pair, apply_pair);
      apply_meets_release <= hit(free_valid, free_pair, apply_pair);
    end else begin
      apply_pair <= room_pair;
      apply_amount <= do_topup ? room_topup : pool_amount;
      apply_from_pool <= do_pool;
      apply_meets_end <= hit(word_end, word_pair, room_pair);
      apply_meets_release <= hit(free_valid, free_pair, room_pair);
    end
  end

  // Read the granted pair afresh for the apply cycle, forwarded past this
  // cycle's end and release writes
  logic [31:0]       room_hot;
  logic [6:0]        room_read_credits;
  logic [8:0]        room_read_excess;

  always_comb begin
    room_hot = 32'd1 << room_pair;
    room_read_credits = 7'd0;
    room_read_excess = 9'd0;
    for (int p = 0; p < 32; p++) begin
      room_read_credits = room_read_credits | (credits[p] & {7{room_hot[p]}});
      room_read_excess = room_read_excess | (excess[p] & {9{room_hot[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (apply_hold) begin
      apply_credits <= end_credits_new;
      apply_excess <= end_excess_new;
    end else if (hit(end_write, end_pair, room_pair)) begin
      apply_credits <= end_credits_new;
      apply_excess <= end_excess_new;
    end else if (hit(release_write & ~release_into_end, release_pair, room_pair)) begin
      apply_credits <= room_read_credits;
      apply_excess <= release_excess_new;
    end else begin
      apply_credits <= room_read_credits;
      apply_excess <= room_read_excess;
    end
  end

  // Apply pool returns two cycles late, which only delays grants. A pool
  // grant is charged in full when it is made, and its refund settles it here
  // against what the pair actually rose above its reserve.
  logic [9:0]        gain_end_old;
  logic [9:0]        gain_end_new;
  logic [9:0]        gain_release_old;
  logic [9:0]        gain_release_new;
  logic [9:0]        gain_apply_old;
  logic [9:0]        gain_apply_new;
  logic [6:0]        gain_refund;

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_end_old <= 10'd0;
      gain_end_new <= 10'd0;
      gain_release_old <= 10'd0;
      gain_release_new <= 10'd0;
      gain_apply_old <= 10'd0;
      gain_apply_new <= 10'd0;
      gain_refund <= 7'd0;
      pool_gain <= 10'sd0;
    end else begin
      gain_end_old <= end_write ? end_above_old : 10'd0;
      gain_end_new <= end_write ? end_above_new : 10'd0;
      gain_release_old <= (release_write && !release_into_end) ? release_above_old : 10'd0;
      gain_release_new <= (release_write && !release_into_end) ? release_above_new : 10'd0;
      gain_apply_old <= apply_alone ? apply_above_old : 10'd0;
      gain_apply_new <= apply_alone ? apply_above_new : 10'd0;
      gain_refund <= (apply_valid && apply_from_pool && !apply_hold) ? apply_amount : 7'd0;
      pool_gain <= $signed(gain_end_old - gain_end_new + gain_release_old - gain_release_new
        + gain_apply_old - gain_apply_new + {3'd0, gain_refund});
    end
  end

  // Count VL15 blocks of each subport, a dropped packet's until the walk frees them
  always_ff @(posedge clk) begin
    if (rst) begin
      vl15_used <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        vl15_used[s] <= vl15_used[s] + {1'b0, vl15_take[s]}
          - ((release_vl15 && release_pair[4:3] == 2'(s) && vl15_used[s] != 2'd0) ? 2'd1 : 2'd0);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      vl15_room[s] = vl15_used[s] != 2'd3;
    end
  end

  // Sums for assertions
  logic [11:0]       entitled_total;
  logic [11:0]       above_total;
  logic [11:0]       vl15_total;
  logic signed [12:0] pool_book;
  logic [8:0]        entitled;
  logic [8:0]        pair_excess;

  always_comb begin
    credits_total = 12'd0;
    entitled = 9'd0;
    pair_excess = 9'd0;
    entitled_total = 12'd0;
    above_total = 12'd0;
    vl15_total = 12'd0;
    for (int p = 0; p < 32; p++) begin
      credits_total = credits_total + {5'd0, credits[p]};
      pair_excess = excess[p];
      if (pair_enabled[p]) begin
        entitled = pair_excess + {2'd0, reserve};
        entitled_total = entitled_total + {3'd0, entitled};
        if (!pair_excess[8]) begin
          above_total = above_total + {3'd0, pair_excess};
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      vl15_total = vl15_total + {10'd0, vl15_used[s]};
    end
    pool_book = 13'(pool) + 13'(pool_gain) + $signed({3'd0, gain_end_old}) - $signed({3'd0, gain_end_new})
      + $signed({3'd0, gain_release_old}) - $signed({3'd0, gain_release_new})
      + $signed({3'd0, gain_apply_old}) - $signed({3'd0, gain_apply_new}) + $signed({6'd0, gain_refund})
      + ((apply_valid && apply_from_pool) ? $signed({6'd0, apply_amount}) : 13'sd0);
  end

  // The checks arm once the reset has been high for eight cycles in a row:
  // a random start state of a simulation, before the reset has reached
  // this module through its pipeline, neither arms them nor holds them off
  logic [3:0]       reset_run = 4'd0;
  logic             reset_seen = 1'b0;

  // Check the pool, from the first reset on
  always_ff @(posedge clk) begin
    reset_run <= !rst ? 4'd0 : reset_run == 4'd8 ? 4'd8 : reset_run + 4'd1;
    if (reset_run == 4'd8) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !rst) begin
      assert (!(pool_load && (do_pool || end_data || pool_gain != 10'sd0)))
        else $error("pool changes while it loads its start value");
    end
    if (reset_seen && !pool_load) begin
      assert (entitled_total + vl15_total <= 12'd256)
        else $error("entitlements %0d and VL15 %0d exceed the buffer", entitled_total, vl15_total);
      assert (pool >= 10'sd0 && pool_book >= 13'sd0)
        else $error("pool negative: %0d, %0d with returns in flight", pool, pool_book);
      assert (pool_book + $signed({1'b0, above_total}) + $signed({1'b0, reserve_total}) == 13'sd256)
        else $error("pool bookkeeping off: pool %0d above %0d", pool_book, above_total);
      for (int p = 0; p < 32; p++) begin
        assert (!(pair_enabled[p] && excess[p] > 9'd255 && (-excess[p]) > {2'd0, reserve}))
          else $error("pair %0d entitlement below zero", p);
        assert (credits[p] <= reserve)
          else $error("pair %0d holds %0d credits, above one packet", p, credits[p]);
      end
      assert (!(owner_valid && !pair_enabled[owner_pair]))
        else $error("pool owner is not an enabled pair");
      assert (!(apply_valid && end_write && (end_pair == apply_pair) != apply_hold))
        else $error("grant to pair %0d written with the end on its pair", apply_pair);
      assert (!(apply_valid && release_write && !release_into_end && (release_pair == apply_pair) != apply_on_release))
        else $error("grant to pair %0d not merged with the release on its pair", apply_pair);
      assert (!(do_pool && owner_valid && owner_pair != room_pair))
        else $error("pair %0d takes pool credits while pair %0d owns the pool", room_pair, owner_pair);
    end
  end

endmodule
