// VL buffer manager free maps

module igr_vlbm_alloc (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] pref_map,
  output logic       offer_valid,
  output logic [7:0] offer_block,
  input  logic       take,
  input  logic       set_valid,
  input  logic [7:0] set_block,
  output logic       set_allocated,
  output logic [8:0] free_count,
  output logic [8:0] free_exact
);

  // Rows whose index has bit b set
  function automatic logic [63:0] row_bit(input int b);
    for (int i = 0; i < 64; i++) begin
      row_bit[i] = ((i >> b) & 1) == 1;
    end
  endfunction

  // For positions 1 to 7 of eight, whether any lower position is set
  function automatic logic [6:0] lower_any(input logic [7:0] bits);
    for (int i = 1; i < 8; i++) begin
      lower_any[i-1] = |(bits & ((8'd1 << i) - 8'd1));
    end
  endfunction

  // Block b is bit b/4 of map b mod 4. Each map keeps two reserved
  // candidates, already cleared from the map. A take is only registered;
  // the map pops its head one cycle later, so a map taken in the previous
  // cycle offers its second candidate.
  logic [3:0][63:0] free_map;
  logic [3:0]       head_valid;
  logic [3:0][5:0]  head_row;
  logic [3:0]       next_valid;
  logic [3:0][5:0]  next_row;
  logic [3:0]       taken;

  logic [3:0][63:0] lowest;
  logic [3:0][5:0]  lowest_row;
  logic [3:0]       map_any;

  logic [3:0]       offer_ok;
  logic [3:0][5:0]  offer_row;
  logic [1:0]       offer_map;
  logic [1:0]       probe_map;
  logic [3:0]       push;
  logic [63:0]      set_row_hot;
  logic [3:0]       set_map_hot;
  logic [3:0][63:0] set_mask;
  logic [3:0]       set_cand;
  logic [63:0]      set_map_bits;
  logic             set_is_cand;
  logic             set_frees;
  logic             set_frees_q;
  logic             take_q;
  logic [8:0]       free_exact_q;
  logic [63:0]      exact_bits;
  logic             rst_q;
  // The checks arm once the reset has been high for eight cycles in a row:
  // a random start state of a simulation, before the reset has reached
  // this module through its pipeline, neither arms them nor holds them off
  logic [3:0]       reset_run = 4'd0;
  logic             reset_seen = 1'b0;

  // Find the lowest free row of every map in eight groups of eight rows
  for (genvar m = 0; m < 4; m++) begin : g_map
    logic [63:0] map_bits;
    logic [7:0]  group_any;
    logic [7:0]  group_below;
    logic [63:0] row_below;
    logic [63:0] map_lowest;

    always_comb begin
      map_bits = free_map[m];
      for (int g = 0; g < 8; g++) begin
        group_any[g] = |map_bits[8*g +: 8];
        row_below[8*g +: 8] = {lower_any(map_bits[8*g +: 8]), 1'b0};
      end
      group_below = {lower_any(group_any), 1'b0};
      for (int i = 0; i < 64; i++) begin
        map_lowest[i] = map_bits[i] & ~row_below[i] & ~group_below[i / 8];
      end
    end

    always_comb begin
      lowest[m] = map_lowest;
      map_any[m] = |group_any;
      for (int b = 0; b < 6; b++) begin
        lowest_row[m][b] = |(map_lowest & row_bit(b));
      end
    end
  end

  // Offer the preferred map's candidate, else the next map that has one
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      offer_ok[m] = taken[m] ? next_valid[m] : head_valid[m];
      offer_row[m] = taken[m] ? next_row[m] : head_row[m];
    end
    offer_map = pref_map;
    offer_valid = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      probe_map = pref_map + 2'(i);
      if (offer_ok[probe_map]) begin
        offer_map = probe_map;
        offer_valid = 1'b1;
      end
    end
    offer_block = {offer_row[offer_map], offer_map};
  end

  // Refill the candidate queue of each map from its lowest free row
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      push[m] = taken[m] | ~head_valid[m] | ~next_valid[m];
    end
  end

  // Return a freed block to its map unless it is a candidate
  always_comb begin
    set_row_hot = 64'd1 << set_block[7:2];
    set_map_hot = 4'd1 << set_block[1:0];
    for (int m = 0; m < 4; m++) begin
      set_cand[m] = (head_valid[m] & ~taken[m] & (head_row[m] == set_block[7:2]))
        | (next_valid[m] & (next_row[m] == set_block[7:2]));
      set_mask[m] = set_row_hot & {64{set_valid & set_map_hot[m] & ~set_cand[m]}};
    end
    set_is_cand = set_cand[set_block[1:0]];
    set_map_bits = free_map[set_block[1:0]];
    set_allocated = ~set_map_bits[set_block[7:2]] & ~set_is_cand;
    set_frees = set_valid & set_allocated;
  end

  // Update maps and candidate queues
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int m = 0; m < 4; m++) begin
        free_map[m] <= {{62{1'b1}}, 2'b00};
        head_row[m] <= 6'd0;
        next_row[m] <= 6'd1;
      end
      head_valid <= '1;
      next_valid <= '1;
      taken <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        free_map[m] <= (free_map[m] & ~(lowest[m] & {64{push[m]}})) | set_mask[m];
        taken[m] <= take & (offer_map == 2'(m));
        if (taken[m] || !head_valid[m]) begin
          head_valid[m] <= next_valid[m];
          head_row[m] <= next_row[m];
          next_valid[m] <= map_any[m];
          next_row[m] <= lowest_row[m];
        end else if (!next_valid[m]) begin
          next_valid[m] <= map_any[m];
          next_row[m] <= lowest_row[m];
        end
      end
    end
  end

  // Count free blocks one cycle late for status
  always_ff @(posedge clk) begin
    if (rst) begin
      set_frees_q <= 1'b0;
      take_q <= 1'b0;
      free_count <= 9'd256;
    end else begin
      set_frees_q <= set_frees;
      take_q <= take;
      free_count <= free_count + {8'd0, set_frees_q} - {8'd0, take_q};
    end
  end

  // Count free blocks exactly for assertions
  always_comb begin
    free_exact = 9'd0;
    exact_bits = '0;
    for (int m = 0; m < 4; m++) begin
      free_exact = free_exact + {8'd0, head_valid[m] & ~taken[m]} + {8'd0, next_valid[m]};
      exact_bits = free_map[m];
      for (int i = 0; i < 64; i++) begin
        free_exact = free_exact + {8'd0, exact_bits[i]};
      end
    end
  end

  // Check the allocation rules, from the first reset on
  always_ff @(posedge clk) begin
    free_exact_q <= free_exact;
    rst_q <= rst;
    reset_run <= !rst ? 4'd0 : reset_run == 4'd8 ? 4'd8 : reset_run + 4'd1;
    if (reset_run == 4'd8) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !rst && !rst_q) begin
      assert (!(take && !offer_valid))
        else $error("block taken with no candidate");
      assert (free_count == free_exact_q)
        else $error("free block count %0d differs from maps %0d", free_count, free_exact_q);
    end
  end

endmodule
