// Packet reassembly

module igr_reasm
  import igr_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic [3:0]    ds_valid,
  input  logic [7:0]    ds_sync,
  input  logic [255:0]  ds_data,
  input  logic [3:0]    ds_break,
  input  logic [1:0]    mode,
  input  logic [3:0]    rw_pop,
  output logic [3:0]    rw_valid,
  output logic [1023:0] rw_data,
  output logic [3:0]    rw_sop,
  output logic [3:0]    rw_eop,
  output logic [3:0]    rw_link,
  output logic [3:0]    rw_abort,
  output logic [23:0]   rw_bytes,
  output logic [3:0]    ev_framing,
  output logic [3:0]    ev_malformed
);

  localparam int ENTRIES = 5;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  // Select the lanes of subport s, first lane in bit 0
  function automatic logic [3:0] subport_lanes(input logic [1:0] port_mode, input int s, input logic [3:0] bits);
    case (port_mode)
      MODE_2X: subport_lanes = s < 2 ? {2'b00, bits[2*s +: 2]} : 4'b0000;
      MODE_1X: subport_lanes = {3'b000, bits[s]};
      default: subport_lanes = s == 0 ? bits : 4'b0000;
    endcase
  endfunction

  // Pick the lane that fills column c of a word
  function automatic logic [1:0] column_lane(input logic [1:0] port_mode, input int s, input int c);
    if (s >= 2)
      column_lane = 2'(s);
    else if (s == 1)
      column_lane = port_mode == MODE_2X ? 2'(2 + c % 2) : 2'd1;
    else if (port_mode == MODE_2X)
      column_lane = 2'(c % 2);
    else if (port_mode == MODE_1X)
      column_lane = 2'd0;
    else
      column_lane = 2'(c);
  endfunction

  // Mark the bits whose lower bits are all set
  function automatic logic [3:0] leading_ones(input logic [3:0] bits);
    leading_ones[0] = bits[0];
    for (int i = 1; i < 4; i++)
      leading_ones[i] = leading_ones[i-1] && bits[i];
  endfunction

  // Classify the blocks of every lane
  logic [3:0]      lane_data;
  logic [3:0]      lane_start;
  logic [3:0]      lane_link;
  logic [3:0]      lane_end;
  logic [3:0]      lane_bad_end;
  logic [3:0][3:0] count_plane;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic       control;
    logic [7:0] kind;
    logic [3:0] count;

    assign control = ds_sync[2*l +: 2] == SYNC_CONTROL;
    assign kind = ds_data[64*l +: 8];
    assign count = ds_data[64*l+8 +: 4];
    assign lane_data[l] = ds_sync[2*l +: 2] == SYNC_DATA;
    assign lane_start[l] = control && (kind == BLOCK_SDP || kind == BLOCK_SLP);
    assign lane_link[l] = kind == BLOCK_SLP;
    assign lane_end[l] = control && (kind == BLOCK_EOP || kind == BLOCK_EBP);
    assign lane_bad_end[l] = kind == BLOCK_EBP || count == 4'd0 || count > 4'd8;
    for (genvar k = 0; k < 4; k++) begin : g_count
      assign count_plane[k][l] = count[k];
    end
  end

  logic [3:0] framing;
  logic [3:0] runt;

  for (genvar s = 0; s < 4; s++) begin : g_subport
    // Track the framing state
    logic       in_packet;
    logic       skipping;
    logic       link_packet;
    logic       first_word;
    logic [1:0] column;

    // Hold words until the parser takes them
    // The word under assembly is built in place in the entry at fill_slot and
    // stays there until the next block shows whether it ends the packet. The
    // words of the open packet start at first_slot, so an abort before the
    // parser has taken any of them can hand their entries back.
    logic [255:0]          word_data [ENTRIES];
    logic [5:0]            word_bytes [ENTRIES];
    logic [ENTRIES-1:0]    word_sop;
    logic [ENTRIES-1:0]    word_eop;
    logic [ENTRIES-1:0]    word_link;
    logic [ENTRIES-1:0]    word_abort;
    logic [ENTRIES-1:0]    head_slot;
    logic [ENTRIES-1:0]    fill_slot;
    logic [ENTRIES-1:0]    first_slot;
    logic [COUNT_BITS-1:0] stored;
    logic [COUNT_BITS-1:0] open_count;
    logic                  taken;

    // Decide what to do with the row
    logic [3:0]            used;
    logic                  row;
    logic [3:0]            data;
    logic [3:0]            start;
    logic [3:0]            link;
    logic [3:0]            stop_kind_end;
    logic [3:0]            bad_end;
    logic [3:0]            take;
    logic [3:0]            stop;
    logic [3:0]            after;
    logic [3:0]            clear;
    logic [3:0]            stop_count;
    logic [1:0]            stop_index;
    logic                  ended;
    logic                  stop_start;
    logic                  stop_link;
    logic                  stop_end;
    logic                  trailing;
    logic                  opening;
    logic                  opening_link;
    logic                  stray;
    logic                  pending;
    logic                  room;
    logic                  overflow;
    logic [3:0]            write_column;
    logic [255:0]          column_data;
    logic [2:0]            advance;
    logic                  complete;
    logic                  finish;
    logic                  proper;
    logic [1:0]            filled;
    logic                  has_data;
    logic                  count_ok;
    logic [5:0]            last_bytes;
    logic                  short_packet;
    logic                  popped;
    logic                  taken_now;
    logic                  aborted;
    logic                  rollback;
    logic                  abort_end;
    logic                  pending_done;
    logic                  filling_done;
    logic                  commit_pending;
    logic                  commit_filling;
    logic                  mark_last;
    logic [ENTRIES-1:0]    last_slot;
    logic [ENTRIES-1:0]    fill_next;
    logic [COUNT_BITS-1:0] committed_count;
    logic [COUNT_BITS-1:0] dropped_count;
    logic                  starts;
    logic                  error;
    logic                  hold_first;

    always_comb begin
      // Select the lanes of this subport
      used = subport_lanes(mode, s, 4'b1111);
      row = |(subport_lanes(mode, s, ds_valid) & 4'b0001) && !ds_break[s];
      data = subport_lanes(mode, s, lane_data) & used;
      start = subport_lanes(mode, s, lane_start) & used;
      link = subport_lanes(mode, s, lane_link);
      stop_kind_end = subport_lanes(mode, s, lane_end);
      bad_end = subport_lanes(mode, s, lane_bad_end);

      // Find the first block in the row that is not data
      take = leading_ones(data);
      stop = {take[2:0], 1'b1} & used & ~data;
      after = used & ~{take[2:0], 1'b1};
      ended = |stop;
      stop_index = {stop[3] | stop[2], stop[3] | stop[1]};
      stop_start = |(stop & start);
      stop_link = |(stop & link);
      stop_end = |(stop & stop_kind_end);
      trailing = |(after & data);
      for (int k = 0; k < 4; k++)
        stop_count[k] = |(stop & subport_lanes(mode, s, count_plane[k]));

      // Look for a start of packet and data blocks ahead of it
      clear = (leading_ones(~start) << 1) | 4'b0001;
      opening = |start;
      opening_link = |(start & clear & link);
      stray = |(data & clear);

      // Drop the packet when a new word finds no free entry
      // The test ignores a pop in the same cycle, which keeps the parser's
      // choice off the entry write enables at the cost of one entry.
      pending = in_packet && !first_word && column == 2'd0;
      room = 32'(stored) + 32'(pending) < ENTRIES;
      overflow = in_packet && row && column == 2'd0 && take[0] && !room;

      // Place data blocks in the word under assembly
      for (int c = 0; c < 4; c++) begin
        write_column[c] = in_packet && row && !overflow && take[2'(c) - column];
        column_data[64*c +: 64] = ds_data[64*column_lane(mode, s, c) +: 64];
      end
      advance = {1'b0, column} + (mode == MODE_2X ? 3'd2 : mode == MODE_1X ? 3'd1 : 3'd4);
      complete = in_packet && row && !ended && !overflow && advance[2];

      // End the packet in progress
      finish = in_packet && (ds_break[s] || (row && ended));
      proper = !ds_break[s] && stop_end && !(|(stop & bad_end));
      filled = ds_break[s] ? column : column + stop_index;
      has_data = !(first_word && filled == 2'd0);

      // Count the bytes that arrived, with an end block's count only when it is valid
      count_ok = !ds_break[s] && stop_end && stop_count != 4'd0 && stop_count <= 4'd8;
      if (overflow)
        last_bytes = 6'd32;
      else if (count_ok)
        last_bytes = {filled - 2'd1, 3'b000} + {2'b00, stop_count};
      else
        last_bytes = {filled == 2'd0, filled, 3'b000};

      // Find a runt without the byte sum: below 10 bytes is one data block, or two with one byte in the last
      short_packet = finish && proper && !overflow && !link_packet && first_word
                     && (filled == 2'd1 || (filled == 2'd2 && stop_count == 4'd1));

      // Keep an aborted packet only if the parser has taken a word of it
      popped = rw_pop[s] && stored != '0;
      taken_now = taken || (popped && open_count != '0 && stored == open_count);
      aborted = overflow || (finish && !(proper && has_data));
      rollback = aborted && !taken_now;
      abort_end = aborted && taken_now;

      // Commit the finished words
      pending_done = pending && (ds_break[s] || row);
      filling_done = finish && filled != 2'd0 && !overflow && !short_packet;
      commit_pending = pending_done && !rollback;
      commit_filling = filling_done && !rollback;
      mark_last = abort_end || (finish && proper && has_data && !overflow && !short_packet);
      last_slot = filled != 2'd0 && !overflow ? fill_slot : {fill_slot[0], fill_slot[ENTRIES-1:1]};

      // Count both outcomes ahead, so the parser's pop only selects and decrements
      committed_count = stored + COUNT_BITS'(pending_done) + COUNT_BITS'(filling_done);
      dropped_count = stored - open_count;

      if (rollback)
        fill_next = first_slot;
      else if (complete || filling_done)
        fill_next = {fill_slot[ENTRIES-2:0], fill_slot[ENTRIES-1]};
      else
        fill_next = fill_slot;
      starts = row && (in_packet ? ended && stop_start : opening);

      // A data block after a good end in the same row is an error of its own
      error = (in_packet && row && ended && (!proper || !has_data || trailing))
              || (!in_packet && !skipping && row && stray);
    end

    assign framing[s] = error;
    assign runt[s] = short_packet || (overflow && !(ended && !proper));

    // Write words in place
    always_ff @(posedge clk) begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int c = 0; c < 4; c++) begin
          if (write_column[c] && fill_slot[e])
            word_data[e][64*c +: 64] <= column_data[64*c +: 64];
        end
        if (mark_last && last_slot[e])
          word_bytes[e] <= last_bytes;
        else if (write_column[0] && fill_slot[e])
          word_bytes[e] <= 6'd32;
      end
    end

    // Set the word flags
    always_ff @(posedge clk) begin
      if (rst) begin
        word_sop <= '0;
        word_link <= '0;
        word_eop <= '0;
        word_abort <= '0;
      end else begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (write_column[0] && fill_slot[e]) begin
            word_sop[e] <= first_word;
            word_link[e] <= link_packet;
            word_eop[e] <= 1'b0;
            word_abort[e] <= 1'b0;
          end
          if (mark_last && last_slot[e]) begin
            word_eop[e] <= 1'b1;
            word_abort[e] <= abort_end;
          end
        end
      end
    end

    // Advance the pointers and the framing state
    always_ff @(posedge clk) begin
      if (rst) begin
        head_slot <= ENTRIES'(1);
        fill_slot <= ENTRIES'(1);
        first_slot <= ENTRIES'(1);
        stored <= '0;
        open_count <= '0;
        taken <= 1'b0;
        in_packet <= 1'b0;
        skipping <= 1'b1;
        link_packet <= 1'b0;
        first_word <= 1'b1;
        column <= '0;
      end else begin
        if (popped)
          head_slot <= {head_slot[ENTRIES-2:0], head_slot[ENTRIES-1]};
        fill_slot <= fill_next;
        stored <= (rollback ? dropped_count : committed_count) - COUNT_BITS'(popped);

        if (starts) begin
          first_slot <= fill_next;
          open_count <= '0;
          taken <= 1'b0;
        end else begin
          if (!taken_now)
            open_count <= open_count + COUNT_BITS'(commit_pending) + COUNT_BITS'(commit_filling);
          taken <= taken_now;
        end

        if (ds_break[s]) begin
          in_packet <= 1'b0;
          skipping <= 1'b1;
        end else if (row && in_packet && ended) begin
          in_packet <= stop_start;
          skipping <= !stop_start && !(proper && has_data && !trailing);
          link_packet <= stop_link;
          first_word <= 1'b1;
          column <= '0;
        end else if (row && in_packet && overflow) begin
          in_packet <= 1'b0;
          skipping <= 1'b1;
        end else if (row && in_packet) begin
          column <= advance[1:0];
          if (complete)
            first_word <= 1'b0;
        end else if (row && opening) begin
          in_packet <= 1'b1;
          skipping <= 1'b0;
          link_packet <= opening_link;
          first_word <= 1'b1;
          column <= '0;
        end else if (row && stray) begin
          skipping <= 1'b1;
        end
      end
    end

    // Check that no word is written over another, from the first reset on
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (rst)
        reset_seen <= 1'b1;
      if (reset_seen && !rst)
        assert (32'(stored) + 32'(pending) + 32'(in_packet && column != 2'd0) <= ENTRIES)
          else $error("subport %0d holds %0d words and %0d in assembly in %0d entries", s, stored,
                      32'(pending) + 32'(in_packet && column != 2'd0), ENTRIES);
    end

    // Present the head word
    logic [255:0] head_data;
    logic [5:0]   head_bytes;

    always_comb begin
      head_data = '0;
      head_bytes = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        head_data = head_data | ({256{head_slot[e]}} & word_data[e]);
        head_bytes = head_bytes | ({6{head_slot[e]}} & word_bytes[e]);
      end
    end

    // Offer a packet's first word only once its second word is committed or the
    // packet has ended. A packet cut before its ninth data block then never
    // takes a parser slot, because reassembly drops it whole.
    assign hold_first = in_packet && !taken && open_count == COUNT_BITS'(1);

    assign rw_valid[s] = stored != '0 && !(hold_first && stored == COUNT_BITS'(1));
    assign rw_data[256*s +: 256] = head_data;
    assign rw_bytes[6*s +: 6] = head_bytes;
    assign rw_sop[s] = |(head_slot & word_sop);
    assign rw_eop[s] = |(head_slot & word_eop);
    assign rw_link[s] = |(head_slot & word_link);
    assign rw_abort[s] = |(head_slot & word_abort);
  end

  // Count framing errors, and runts and queue overflows, one event a subport
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_framing <= 4'd0;
      ev_malformed <= 4'd0;
    end else begin
      ev_framing <= framing;
      ev_malformed <= runt;
    end
  end

endmodule
