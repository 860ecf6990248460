// Packet buffer

module igr_buf
  import igr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         bw_valid,
  input  logic [7:0]   bw_block,
  input  logic [1:0]   bw_word,
  input  logic [255:0] bw_data,
  input  logic         bw_last,
  input  logic         bw_store,
  input  logic [1:0]   bw_subport,
  input  logic [3:0]   bw_vl,
  input  logic [7:0]   bw_first,
  input  logic [12:0]  bw_bytes,
  input  logic [15:0]  bw_dlid,
  input  logic         rdreq_valid,
  input  logic [7:0]   rdreq_block,
  input  logic [7:0]   rdreq_words,
  input  logic         rdreq_release,
  input  logic [1:0]   rdreq_subport,
  input  logic [3:0]   rdreq_vl,
  output logic         rdrsp_valid,
  output logic [255:0] rdrsp_data,
  output logic         rdrsp_last,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [1:0]   desc_subport,
  output logic [3:0]   desc_vl,
  output logic [7:0]   desc_block,
  output logic [12:0]  desc_bytes,
  output logic [15:0]  desc_dlid,
  output logic         lk_rd_valid,
  output logic [7:0]   lk_rd_block,
  input  logic [7:0]   lk_rd_next,
  output logic         fr_valid,
  output logic [7:0]   fr_block,
  output logic [1:0]   fr_subport,
  output logic [3:0]   fr_vl,
  output logic         dq_drop_valid,
  output logic [7:0]   dq_drop_first,
  output logic [7:0]   dq_drop_last,
  output logic [1:0]   dq_drop_subport,
  output logic [3:0]   dq_drop_vl,
  output logic [5:0]   dq_drop_blocks,
  output logic         ev_desc_drop,
  output logic         ev_forced_write
);

  localparam int ENTRIES = WRITE_QUEUE_DEPTH;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // A write that has waited this many cycles takes its bank from a read. The full-queue rule alone
  // would leave a write waiting for as long as its bank is read every cycle.
  localparam int WAIT_LIMIT = 16;
  localparam logic [3:0] LAST_WAIT = 4'(WAIT_LIMIT - 1);

  // Write queue entries
  logic [ENTRIES-1:0] queue_valid;
  logic [3:0]         queue_bank [ENTRIES];
  logic [7:0]         queue_row [ENTRIES];
  logic [255:0]       queue_data [ENTRIES];
  logic [5:0]         queue_tag [ENTRIES];
  logic [3:0]         queue_age [ENTRIES];
  logic [PAIRS-1:0]   queue_order;

  // Write candidates for this cycle, prepared in the one before
  logic [ENTRIES-1:0] oldest;
  logic [ENTRIES-1:0] alternate;
  logic [3:0]         oldest_bank;
  logic               queue_full;
  logic               queue_aged;

  // Next state of the queue
  logic [3:0]         bw_bank;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] load;
  logic [ENTRIES-1:0] valid_next;
  logic [3:0]         bank_next [ENTRIES];
  logic [PAIRS-1:0]   order_next;
  logic [ENTRIES-1:0] older_next [ENTRIES];
  logic [ENTRIES-1:0] eligible_next [BANKS];
  logic [ENTRIES-1:0] oldest_next;
  logic [ENTRIES-1:0] outside_next [BANKS];
  logic [3:0]         oldest_bank_next;
  logic [ENTRIES-1:0] alternate_next;
  logic               aged_next;

  // Bank access of this cycle
  logic               read_valid;
  logic [3:0]         read_bank;
  logic [7:0]         read_row;
  logic               read_last;
  logic               conflict;
  logic               force_due;
  logic               force_write;
  logic               use_alternate;
  logic [ENTRIES-1:0] write_sel;
  logic [3:0]         alternate_bank;
  logic [7:0]         oldest_row;
  logic [7:0]         alternate_row;
  logic [255:0]       oldest_data;
  logic [255:0]       alternate_data;
  logic [3:0]         write_bank;
  logic [7:0]         write_row;
  logic [255:0]       write_data;
  logic [3:0]         bank_read;
  logic [3:0]         bank_ce;
  logic [3:0]         bank_we;
  logic [7:0]         bank_addr [BANKS];
  logic [255:0]       bank_rdata [BANKS];

  // Read pipeline
  logic               issue;
  logic               access_valid;
  logic               access_last;
  logic [3:0]         access_bank;
  logic               fetch_valid;
  logic               fetch_last;
  logic [255:0]       fetch_data;
  logic [255:0]       fetch_next;

  // Descriptor tracking
  logic [5:0]         word_tag;
  logic [5:0]         head_tag;
  logic               head_busy;

  // Find the order bit of two entries, set when the lower index entered first
  function automatic int pair_index(input int first, input int second);
    pair_index = first * ENTRIES - (first * (first + 1)) / 2 + second - first - 1;
  endfunction

  igr_buf_read u_read (
    .clk           (clk),
    .rst           (rst),
    .rdreq_valid   (rdreq_valid),
    .rdreq_block   (rdreq_block),
    .rdreq_words   (rdreq_words),
    .rdreq_release (rdreq_release),
    .rdreq_subport (rdreq_subport),
    .rdreq_vl      (rdreq_vl),
    .stall         (force_write),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_row      (read_row),
    .read_last     (read_last),
    .lk_rd_valid   (lk_rd_valid),
    .lk_rd_block   (lk_rd_block),
    .lk_rd_next    (lk_rd_next),
    .fr_valid      (fr_valid),
    .fr_block      (fr_block),
    .fr_subport    (fr_subport),
    .fr_vl         (fr_vl)
  );

  igr_buf_desc u_desc (
    .clk             (clk),
    .rst             (rst),
    .bw_valid        (bw_valid),
    .bw_last         (bw_last),
    .bw_block        (bw_block),
    .bw_store        (bw_store),
    .bw_subport      (bw_subport),
    .bw_vl           (bw_vl),
    .bw_first        (bw_first),
    .bw_bytes        (bw_bytes),
    .bw_dlid         (bw_dlid),
    .word_tag        (word_tag),
    .head_tag        (head_tag),
    .head_busy       (head_busy),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_subport    (desc_subport),
    .desc_vl         (desc_vl),
    .desc_block      (desc_block),
    .desc_bytes      (desc_bytes),
    .desc_dlid       (desc_dlid),
    .dq_drop_valid   (dq_drop_valid),
    .dq_drop_first   (dq_drop_first),
    .dq_drop_last    (dq_drop_last),
    .dq_drop_subport (dq_drop_subport),
    .dq_drop_vl      (dq_drop_vl),
    .dq_drop_blocks  (dq_drop_blocks),
    .ev_desc_drop    (ev_desc_drop)
  );

  // Write the oldest entry, or the oldest outside its bank when a read holds that bank
  assign conflict = |(read_bank & oldest_bank);
  assign force_due = queue_aged | (queue_full & bw_valid);
  assign force_write = conflict & force_due;
  assign use_alternate = conflict & !force_due;
  assign write_sel = use_alternate ? alternate : oldest;

  // Select both candidates from registered choices and decide between them last
  always_comb begin
    alternate_bank = '0;
    oldest_row = '0;
    alternate_row = '0;
    oldest_data = '0;
    alternate_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      alternate_bank = alternate_bank | ({4{alternate[e]}} & queue_bank[e]);
      oldest_row = oldest_row | ({8{oldest[e]}} & queue_row[e]);
      alternate_row = alternate_row | ({8{alternate[e]}} & queue_row[e]);
      oldest_data = oldest_data | ({256{oldest[e]}} & queue_data[e]);
      alternate_data = alternate_data | ({256{alternate[e]}} & queue_data[e]);
    end
  end

  assign write_bank = use_alternate ? alternate_bank : oldest_bank;
  assign write_row = use_alternate ? alternate_row : oldest_row;
  assign write_data = use_alternate ? alternate_data : oldest_data;

  // Drive the bank pins
  assign bank_read = read_bank & {4{!force_write}};
  assign bank_ce = bank_read | write_bank;
  assign bank_we = write_bank;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_addr[k] = bank_read[k] ? read_row : write_row;
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : gen_bank
    igr_sram_256x128 u_low (
      .clk   (clk),
      .ce    (bank_ce[k]),
      .we    (bank_we[k]),
      .addr  (bank_addr[k]),
      .wdata (write_data[127:0]),
      .rdata (bank_rdata[k][127:0])
    );

    igr_sram_256x128 u_high (
      .clk   (clk),
      .ce    (bank_ce[k]),
      .we    (bank_we[k]),
      .addr  (bank_addr[k]),
      .wdata (write_data[255:128]),
      .rdata (bank_rdata[k][255:128])
    );
  end

  // Place an arriving word in the lowest free entry, or in the oldest when it leaves this cycle
  assign bw_bank = 4'b0001 << (bw_block[1:0] + bw_word);
  assign first_free = ~queue_valid & (queue_valid + 8'd1);
  assign load = {ENTRIES{bw_valid}} & (queue_full ? oldest : first_free);

  always_comb begin
    valid_next = (queue_valid & ~write_sel) | load;
    for (int e = 0; e < ENTRIES; e++) begin
      bank_next[e] = load[e] ? bw_bank : queue_bank[e];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i) begin
          order_next[pair_index(i, j)] = load[j] | (queue_order[pair_index(i, j)] & !load[i]);
        end
      end
    end
  end

  // Prepare next cycle's candidates
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_order
    for (genvar f = 0; f < ENTRIES; f++) begin : gen_pair
      if (e < f) begin : gen_before
        assign older_next[e][f] = order_next[pair_index(e, f)];
      end else if (e > f) begin : gen_after
        assign older_next[e][f] = !order_next[pair_index(f, e)];
      end else begin : gen_self
        assign older_next[e][f] = 1'b1;
      end
    end
  end

  always_comb begin
    oldest_bank_next = '0;
    for (int r = 0; r < BANKS; r++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        eligible_next[r][e] = valid_next[e] & !bank_next[e][r];
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      oldest_next[e] = valid_next[e] & (&(~valid_next | older_next[e]));
      for (int r = 0; r < BANKS; r++) begin
        outside_next[r][e] = eligible_next[r][e] & (&(~eligible_next[r] | older_next[e]));
      end
      oldest_bank_next = oldest_bank_next | ({4{oldest_next[e]}} & bank_next[e]);
    end
    alternate_next = '0;
    for (int r = 0; r < BANKS; r++) begin
      alternate_next = alternate_next | ({ENTRIES{oldest_bank_next[r]}} & outside_next[r]);
    end
  end

  always_comb begin
    aged_next = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      aged_next = aged_next | (queue_valid[e] & !write_sel[e] & (queue_age[e] == LAST_WAIT - 4'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      oldest <= '0;
      alternate <= '0;
      oldest_bank <= '0;
      queue_full <= 1'b0;
      queue_aged <= 1'b0;
    end else begin
      queue_valid <= valid_next;
      oldest <= oldest_next;
      alternate <= alternate_next;
      oldest_bank <= oldest_bank_next;
      queue_full <= &valid_next;
      queue_aged <= aged_next;
    end
  end

  // Store arriving words
  always_ff @(posedge clk) begin
    queue_order <= order_next;
    for (int e = 0; e < ENTRIES; e++) begin
      queue_age[e] <= load[e] ? 4'd0 : queue_age[e] + 4'd1;
      if (load[e]) begin
        queue_bank[e] <= bw_bank;
        queue_row[e] <= bw_block;
        queue_data[e] <= bw_data;
        queue_tag[e] <= word_tag;
      end
    end
  end

  // Hold the head descriptor while any word up to its packet's last is queued
  always_comb begin
    head_busy = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_busy = head_busy | (queue_valid[e] & (queue_tag[e] == head_tag));
    end
  end

  // Carry the read through the macro, the read register and the output register
  assign issue = read_valid & !force_write;

  always_comb begin
    fetch_next = '0;
    for (int k = 0; k < BANKS; k++) begin
      fetch_next = fetch_next | ({256{access_bank[k]}} & bank_rdata[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      access_last <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
      rdrsp_valid <= 1'b0;
      rdrsp_last <= 1'b0;
      ev_forced_write <= 1'b0;
    end else begin
      access_valid <= issue;
      access_last <= issue & read_last;
      fetch_valid <= access_valid;
      fetch_last <= access_last;
      rdrsp_valid <= fetch_valid;
      rdrsp_last <= fetch_last;
      ev_forced_write <= force_write;
    end
  end

  always_ff @(posedge clk) begin
    access_bank <= read_bank;
    fetch_data <= fetch_next;
    rdrsp_data <= fetch_data;
  end

  // Check bank sharing, the write wait bound and descriptor order
  // The checks arm once the reset has been high for eight cycles in a row:
  // a random start state of a simulation, before the reset has reached
  // this module through its pipeline, neither arms them nor holds them off
  logic [3:0] reset_run = 4'd0;
  logic       reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    reset_run <= !rst ? 4'd0 : reset_run == 4'd8 ? 4'd8 : reset_run + 4'd1;
    if (reset_run == 4'd8) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !rst) begin
      assert ((bank_read & write_bank) == 4'b0000)
        else $error("read and write on one bank in one cycle");
      assert (!(bw_valid && queue_full) || write_sel == oldest)
        else $error("write queue full with no entry leaving");
      for (int e = 0; e < ENTRIES; e++) begin
        assert (!(queue_valid[e] && queue_age[e] == LAST_WAIT) || write_sel[e])
          else $error("write queue entry %0d past its wait bound", e);
        assert (!(desc_valid && queue_valid[e] && queue_row[e] == desc_block))
          else $error("descriptor of block %0d out while entry %0d holds one of its words", desc_block, e);
      end
    end
  end

endmodule
