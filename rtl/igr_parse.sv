// Header parser and VCRC check

module igr_parse
  import igr_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic [3:0]    rw_valid,
  input  logic [1023:0] rw_data,
  input  logic [3:0]    rw_sop,
  input  logic [3:0]    rw_eop,
  input  logic [3:0]    rw_link,
  input  logic [3:0]    rw_abort,
  input  logic [23:0]   rw_bytes,
  input  logic [1:0]    mode,
  output logic [3:0]    rw_pop,
  output logic          pw_valid,
  output logic [1:0]    pw_subport,
  output logic [255:0]  pw_data,
  output logic          pw_sop,
  output logic          pw_eop,
  output logic [5:0]    pw_bytes,
  output logic [3:0]    pw_vl,
  output logic [15:0]   pw_dlid,
  output logic          pw_good,
  output logic [12:0]   pw_len,
  output logic [1:0]    fc_valid,
  output logic [3:0]    fc_subport,
  output logic [7:0]    fc_vl,
  output logic [23:0]   fc_fctbs,
  output logic          ev_vcrc_bad,
  output logic          ev_malformed,
  output logic [1:0]    ev_framing
);

  // CRC-16 over one word, bit 0 of byte 0 first
  function automatic logic [15:0] crc_zero_step(input logic [15:0] state);
    crc_zero_step = (state >> 1) ^ (state[0] ? CRC_REFLECTED_POLY : 16'h0000);
  endfunction

  function automatic logic [15:0] crc_advance(input logic [15:0] state, input int bits);
    crc_advance = state;
    for (int i = 0; i < bits; i++) begin
      crc_advance = crc_zero_step(crc_advance);
    end
  endfunction

  function automatic logic [16*256-1:0] word_data_matrix();
    logic [15:0] column;
    column = CRC_REFLECTED_POLY;
    for (int i = 255; i >= 0; i--) begin
      for (int b = 0; b < 16; b++) begin
        word_data_matrix[256*b + i] = column[b];
      end
      column = crc_zero_step(column);
    end
  endfunction

  function automatic logic [16*16-1:0] word_state_matrix();
    logic [15:0] column;
    for (int k = 0; k < 16; k++) begin
      column = crc_advance(16'h0001 << k, 256);
      for (int b = 0; b < 16; b++) begin
        word_state_matrix[16*b + k] = column[b];
      end
    end
  endfunction

  // A register that has taken a message and then its own VCRC always holds the same residue,
  // which is the final XOR fed into a zero register. A last word is zero-filled past its valid
  // bytes, so each byte count has that residue advanced over the zero bytes that follow.
  function automatic logic [64*16-1:0] residue_table();
    logic [15:0] state;
    state = 16'h0000;
    for (int i = 0; i < 16; i++) begin
      state = crc_zero_step(state) ^ CRC_REFLECTED_POLY;
    end
    for (int n = 63; n > 32; n--) begin
      residue_table[16*n +: 16] = state;
    end
    for (int n = 32; n >= 0; n--) begin
      residue_table[16*n +: 16] = state;
      state = crc_advance(state, 8);
    end
  endfunction

  // Row b of each matrix gives the inputs that XOR into CRC bit b
  localparam logic [16*256-1:0] DATA_MATRIX = word_data_matrix();
  localparam logic [16*16-1:0] STATE_MATRIX = word_state_matrix();
  localparam logic [64*16-1:0] RESIDUE = residue_table();
  localparam logic [15:0] INIT_ADVANCED = crc_advance(CRC_INIT, 256);

  // LRH length limits
  localparam logic [10:0] MIN_PKTLEN = 11'((MIN_PACKET_BYTES - 2 + 3) / 4);
  localparam logic [10:0] MAX_PKTLEN = 11'((MAX_PACKET_BYTES - 2) / 4);

  // LPCRC of a link packet's first four bytes
  function automatic logic [15:0] link_crc(input logic [31:0] bytes);
    link_crc = CRC_INIT;
    for (int i = 0; i < 32; i++) begin
      link_crc = (link_crc >> 1) ^ ((link_crc[0] ^ bytes[i]) ? CRC_REFLECTED_POLY : 16'h0000);
    end
    link_crc = ~link_crc;
  endfunction

  function automatic logic [3:0] rotate_slot(input logic [3:0] owner, input int steps);
    logic [7:0] twice;
    twice = {owner, owner};
    rotate_slot = twice[4 - steps +: 4];
  endfunction

  // Rotate the time slot
  logic [3:0] slot;
  logic [3:0] slot_next;

  assign slot_next = (mode == MODE_1X) ? {slot[2:0], slot[3]} : (mode == MODE_2X && slot[0]) ? 4'b0010 : 4'b0001;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 4'b0001;
    end else begin
      slot <= slot_next;
    end
  end

  // Give the slot to its own subport, else to the next one with a word
  logic [3:0] pick;

  always_comb begin
    pick = '0;
    for (int i = 3; i >= 0; i--) begin
      if (|(rw_valid & rotate_slot(slot, i)))
        pick = rotate_slot(slot, i);
    end
  end

  // Take a link packet at the head of another subport on the side path. Four
  // 1x subports can deliver slightly more than one word a cycle when they
  // carry only link packets, which the slots alone cannot keep up with.
  logic [3:0] link_ready;
  logic [3:0] link_pick;

  always_comb begin
    link_ready = rw_valid & rw_link & rw_sop & rw_eop & ~pick;
    link_pick = '0;
    for (int i = 3; i >= 0; i--) begin
      if (|(link_ready & rotate_slot(slot, i)))
        link_pick = rotate_slot(slot, i);
    end
  end

  assign rw_pop = pick | link_pick;

  // Mark each subport's bytes before its end
  logic [31:0] byte_valid [SUBPORTS];
  logic [31:0] byte_select [SUBPORTS];

  always_comb begin
    for (int s = 0; s < SUBPORTS; s++) begin
      for (int k = 0; k < 32; k++) begin
        byte_valid[s][k] = !rw_eop[s] || 6'(k) < rw_bytes[6*s +: 6];
        byte_select[s][k] = byte_valid[s][k] && pick[s];
      end
    end
  end

  // Select the chosen word, zero past its end
  logic [255:0] slot_data;
  logic [5:0]   slot_bytes;
  logic         slot_eop;
  logic [5:0]   word_bytes;

  always_comb begin
    slot_data = '0;
    slot_bytes = '0;
    for (int s = 0; s < SUBPORTS; s++) begin
      for (int k = 0; k < 32; k++) begin
        slot_data[8*k +: 8] = slot_data[8*k +: 8] | (rw_data[256*s + 8*k +: 8] & {8{byte_select[s][k]}});
      end
      slot_bytes = slot_bytes | (rw_bytes[6*s +: 6] & {6{pick[s]}});
    end
  end

  assign slot_eop = |(rw_eop & pick);
  assign word_bytes = slot_eop ? slot_bytes : 6'd32;

  // Stage 1 input register
  logic         s1_valid;
  logic [1:0]   s1_subport;
  logic         s1_sop;
  logic         s1_eop;
  logic         s1_link;
  logic         s1_abort;
  logic [5:0]   s1_bytes;
  logic [255:0] s1_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= |pick;
    end
  end

  always_ff @(posedge clk) begin
    s1_subport <= {pick[3] | pick[2], pick[3] | pick[1]};
    s1_sop <= |(rw_sop & pick);
    s1_eop <= |(rw_eop & pick);
    s1_link <= |(rw_link & pick);
    s1_abort <= |(rw_abort & pick);
    s1_bytes <= word_bytes;
    s1_data <= slot_data;
  end

  // Reduce the word to its CRC term
  logic [15:0] data_term;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      data_term[b] = ^(s1_data & DATA_MATRIX[256*b +: 256]);
    end
  end

  // Stage 2 register
  logic         s2_valid;
  logic [1:0]   s2_subport;
  logic         s2_sop;
  logic         s2_eop;
  logic         s2_link;
  logic         s2_abort;
  logic [5:0]   s2_bytes;
  logic [255:0] s2_data;
  logic [15:0]  s2_data_term;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_subport <= s1_subport;
    s2_sop <= s1_sop;
    s2_eop <= s1_eop;
    s2_link <= s1_link;
    s2_abort <= s1_abort;
    s2_bytes <= s1_bytes;
    s2_data <= s1_data;
    s2_data_term <= data_term;
  end

  // Per-subport packet state. The CRC state is kept already advanced over a full word of zeros,
  // so the next word's CRC is one XOR away and the residue compare stays off the state loop.
  logic [15:0] crc_advanced [SUBPORTS];
  logic [7:0]  word_count [SUBPORTS];
  logic [10:0] packet_length [SUBPORTS];
  logic        header_ok [SUBPORTS];
  logic [3:0]  link_packet;
  logic [3:0]  link_vl15;

  // Decode the LRH of a first word
  logic [3:0]  lrh_vl;
  logic [10:0] lrh_pktlen;
  logic        lrh_ok;

  assign lrh_vl = s2_data[7:4];
  assign lrh_pktlen = {s2_data[34:32], s2_data[47:40]};
  assign lrh_ok = (!lrh_vl[3] || lrh_vl == 4'd15) && lrh_pktlen >= MIN_PKTLEN && lrh_pktlen <= MAX_PKTLEN;

  // Pick this packet's state
  logic [15:0] crc_base;
  logic [7:0]  count_current;
  logic [10:0] length_current;
  logic        header_current;
  logic        link_current;
  logic        vl15_current;

  assign crc_base = s2_sop ? INIT_ADVANCED : crc_advanced[s2_subport];
  assign count_current = s2_sop ? 8'd0 : word_count[s2_subport];
  assign length_current = s2_sop ? lrh_pktlen : packet_length[s2_subport];
  assign header_current = s2_sop ? lrh_ok : header_ok[s2_subport];
  assign link_current = s2_sop ? s2_link : link_packet[s2_subport];
  assign vl15_current = s2_sop ? s2_data[23:20] == 4'd15 : link_vl15[s2_subport];

  // Close the CRC over this word
  logic [15:0] crc_word;
  logic [15:0] crc_word_advanced;
  logic        crc_match;

  assign crc_word = crc_base ^ s2_data_term;
  assign crc_match = crc_word == RESIDUE[16*s2_bytes +: 16];

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      crc_word_advanced[b] = ^(crc_word & STATE_MATRIX[16*b +: 16]);
    end
  end

  // Count words and bytes
  logic [7:0]  count_next;
  logic [12:0] packet_bytes;
  logic        length_ok;

  assign count_next = count_current + 8'(count_current != 8'hFF);
  assign packet_bytes = {s2_bytes[5] ? count_next : count_current, s2_bytes[4:0]};

  // B == 4 * PktLen + 2 needs no adder: the words before the last give PktLen[10:3] and the
  // last word's byte count gives PktLen[2:0] and the two VCRC bytes.
  assign length_ok = count_current == length_current[10:3] && s2_bytes == {1'b0, length_current[2:0], 2'b10};

  always_ff @(posedge clk) begin
    for (int s = 0; s < SUBPORTS; s++) begin
      if (s2_valid && s2_subport == 2'(s)) begin
        crc_advanced[s] <= crc_word_advanced;
        word_count[s] <= count_next;
        packet_length[s] <= length_current;
        header_ok[s] <= header_current;
        link_packet[s] <= link_current;
        link_vl15[s] <= vl15_current;
      end
    end
  end

  // Judge a data packet at its end
  logic data_end;
  logic packet_good;
  logic vcrc_bad;
  logic malformed;

  assign data_end = s2_valid && s2_eop && !link_current && !s2_abort;
  assign packet_good = data_end && crc_match && length_ok && header_current;
  assign vcrc_bad = data_end && !crc_match;
  assign malformed = data_end && crc_match && !(length_ok && header_current);

  // Judge a link packet, dropping VL15 ones without a count
  logic link_end;
  logic link_ok;
  logic fc_good;
  logic link_bad;

  assign link_end = s2_valid && s2_eop && link_current && !s2_abort && !vl15_current;
  assign link_ok = s2_sop && s2_bytes == 6'd6 && crc_match && s2_data[7:5] == 3'd0;
  assign fc_good = link_end && link_ok;
  assign link_bad = link_end && !link_ok;

  // Side path for link packets, as many stages as the main path, so that a
  // link packet keeps its lane order against the ends of its subport's packets
  logic        l1_valid;
  logic [1:0]  l1_subport;
  logic        l1_abort;
  logic        l1_six;
  logic [47:0] l1_data;
  logic [47:0] link_head;
  logic [5:0]  link_bytes;

  // Zero a link packet's bytes beyond its count, as the main path does
  always_comb begin
    link_head = '0;
    link_bytes = '0;
    for (int s = 0; s < SUBPORTS; s++) begin
      for (int k = 0; k < 6; k++) begin
        link_head[8*k +: 8] = link_head[8*k +: 8]
          | (rw_data[256*s + 8*k +: 8] & {8{link_pick[s] && 6'(k) < rw_bytes[6*s +: 6]}});
      end
      link_bytes = link_bytes | (rw_bytes[6*s +: 6] & {6{link_pick[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= |link_pick;
    end
  end

  always_ff @(posedge clk) begin
    l1_subport <= {link_pick[3] | link_pick[2], link_pick[3] | link_pick[1]};
    l1_abort <= |(rw_abort & link_pick);
    l1_six <= link_bytes == 6'd6;
    l1_data <= link_head;
  end

  // Judge the link packet like the main path
  logic        l2_valid;
  logic        l2_ok;
  logic        l2_vl15;
  logic [1:0]  l2_subport;
  logic [3:0]  l2_vl;
  logic [11:0] l2_fctbs;

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid && !l1_abort;
    end
  end

  always_ff @(posedge clk) begin
    l2_ok <= l1_six && link_crc(l1_data[31:0]) == l1_data[47:32] && l1_data[7:5] == 3'd0;
    l2_vl15 <= l1_data[23:20] == 4'd15;
    l2_subport <= l1_subport;
    l2_vl <= l1_data[23:20];
    l2_fctbs <= {l1_data[3:0], l1_data[15:8]};
  end

  logic        side_valid;
  logic        side_framing;
  logic [1:0]  side_subport;
  logic [3:0]  side_vl;
  logic [11:0] side_fctbs;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_valid <= 1'b0;
      side_framing <= 1'b0;
    end else begin
      side_valid <= l2_valid && !l2_vl15 && l2_ok;
      side_framing <= l2_valid && !l2_vl15 && !l2_ok;
    end
  end

  always_ff @(posedge clk) begin
    side_subport <= l2_subport;
    side_vl <= l2_vl;
    side_fctbs <= l2_fctbs;
  end

  // Output register
  logic [1:0] out_subport;
  logic       main_fc;
  logic       main_framing;

  always_ff @(posedge clk) begin
    if (rst) begin
      pw_valid <= 1'b0;
      main_fc <= 1'b0;
      ev_vcrc_bad <= 1'b0;
      ev_malformed <= 1'b0;
      main_framing <= 1'b0;
    end else begin
      pw_valid <= s2_valid && !link_current;
      main_fc <= fc_good;
      ev_vcrc_bad <= vcrc_bad;
      ev_malformed <= malformed;
      main_framing <= link_bad;
    end
  end

  always_ff @(posedge clk) begin
    out_subport <= s2_subport;
    pw_data <= s2_data;
    pw_sop <= s2_sop;
    pw_eop <= s2_eop;
    pw_bytes <= s2_bytes;
    pw_good <= packet_good;
    pw_len <= packet_bytes;
  end

  // Read header and FC fields from the word
  assign pw_subport = out_subport;
  assign pw_vl = pw_data[7:4];
  assign pw_dlid = {pw_data[23:16], pw_data[31:24]};
  assign fc_valid = {side_valid, main_fc};
  assign fc_subport = {side_subport, out_subport};
  assign fc_vl = {side_vl, pw_data[23:20]};
  assign fc_fctbs = {side_fctbs, pw_data[3:0], pw_data[15:8]};
  assign ev_framing = {side_framing, main_framing};

endmodule
