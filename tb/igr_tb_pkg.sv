// Cluster testbench models
`timescale 1ns/1ps

package igr_tb_pkg;

  localparam int PORTS = 8;
  localparam int READ_CREDITS = 12;
  localparam int BLOCKS = 256;
  localparam int AM_PERIOD = 1024;
  localparam int READ_LATENCY = 6;
  localparam int WRITE_WAIT_LIMIT = 16;
  localparam int READY_FALL_EDGES = 7;
  localparam int AHB_CORE_READY_CYCLES = 24;
  localparam int AHB_ACCESS_CYCLES = 16;

  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;
  localparam logic [7:0] BLOCK_IDLE = 8'h1E;
  localparam logic [7:0] BLOCK_AM = 8'h4B;
  localparam logic [7:0] BLOCK_SDP = 8'h78;
  localparam logic [7:0] BLOCK_SLP = 8'h55;
  localparam logic [7:0] BLOCK_EOP = 8'hE1;
  localparam logic [7:0] BLOCK_EBP = 8'hFE;
  localparam logic [47:0] AM_PATTERN = 48'h5A5A_C3C3_0F0F;

  // Packet outcomes, as in the reference model
  localparam int STORED = 0;
  localparam int DROP_VCRC = 1;
  localparam int DROP_MALFORMED = 2;
  localparam int DROP_FRAMING = 3;
  localparam int DROP_VL15 = 4;
  localparam int MAYBE = 6;

  // Transmitter flags, as in the case files
  localparam int FLAG_EBP = 1;
  localparam int FLAG_BAD_SYNC_END = 2;
  localparam int FLAG_EOP_ZERO = 4;
  localparam int FLAG_NO_DATA = 8;
  localparam int FLAG_STRAY_AFTER = 16;
  localparam int FLAG_NO_CREDIT_CHECK = 32;
  localparam int FLAG_NO_END = 64;
  localparam int FLAG_STRAY_IN_ROW = 128;

  // Crossbar read policies and descriptor ready patterns
  localparam int POLICY_NONE = 0;
  localparam int POLICY_ONCE = 1;
  localparam int POLICY_BUSY = 2;
  localparam int READY_ALWAYS = 0;
  localparam int READY_STALL = 1;
  localparam int READY_HOLD = 2;
  localparam int READY_DOUBLE_STALL = 3;

  // Counter indices in register order
  localparam int CNT_VCRC = 0;
  localparam int CNT_MALFORMED = 1;
  localparam int CNT_FRAMING = 2;
  localparam int CNT_VL15_DROP = 3;
  localparam int CNT_DESC_DROP = 4;
  localparam int CNT_STRAY_RELEASE = 5;
  localparam int CNT_FORCED_WRITE = 6;
  localparam int CNT_PACKETS = 7;

  typedef logic [65:0] block_t;
  typedef block_t block_queue_t[$];

  localparam block_t IDLE_BLOCK = {SYNC_CONTROL, 56'h0, BLOCK_IDLE};

  longint cycle;
  int errors;
  logic [15:0] crc_table [256];

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("[%0d] ERROR %s", cycle, message);
  endfunction

  function automatic int mtu_credits(int mtu);
    case (mtu)
      1: return 6;
      2: return 10;
      3: return 18;
      4: return 34;
      5: return 66;
      default: return 0;
    endcase
  endfunction

  function automatic int mode_subports(int mode);
    return mode == 2 ? 4 : mode == 1 ? 2 : 1;
  endfunction

  // Fill the CRC-16 table, reflected polynomial 0xD008
  function automatic void crc_setup();
    for (int i = 0; i < 256; i++) begin
      logic [15:0] value;
      value = 16'(i);
      for (int b = 0; b < 8; b++) value = value[0] ? ((value >> 1) ^ 16'hD008) : (value >> 1);
      crc_table[i] = value;
    end
  endfunction

  class tb_packet;
    int port;
    int subport;
    int vl;
    int dlid;
    int seq;
    byte unsigned data[];
    bit link;
    int fc_vl = -1;
    int fc_op;
    int charge_vl = -1;
    int model_fctbs = -1;
    int flags;
    int cut;
    int idle_rows;
    int end_bytes;
    int outcome = STORED;
    longint t_start;
    longint t_end = -1;
    longint t_desc = -1;
    int desc_block = -1;
    int reads;
    bit delivered;
    bit released;
    bit overdue;

    function int size();
      return data.size();
    endfunction

    function int credits();
      return (data.size() + 63) / 64;
    endfunction

    function int blocks();
      return (data.size() + 127) / 128;
    endfunction

    function int words();
      return (data.size() + 31) / 32;
    endfunction

    function logic [15:0] crc(int count);
      logic [15:0] value;
      value = 16'hFFFF;
      for (int i = 0; i < count; i++) value = (value >> 8) ^ crc_table[(value ^ 16'(data[i])) & 16'hFF];
      return value ^ 16'hFFFF;
    endfunction

    // Write the VCRC over every byte before it
    function void seal();
      logic [15:0] value;
      value = crc(data.size() - 2);
      data[data.size() - 2] = value[7:0];
      data[data.size() - 1] = value[15:8];
    endfunction

    // Word of a read response and the mask of its defined bytes
    function logic [255:0] word(int index, output logic [255:0] mask);
      logic [255:0] value;
      value = '0;
      mask = '0;
      for (int b = 0; b < 32; b++) begin
        if (32 * index + b < data.size()) begin
          value[8 * b +: 8] = data[32 * index + b];
          mask[8 * b +: 8] = 8'hFF;
        end
      end
      return value;
    endfunction
  endclass

  // Build a data packet of 4*pktlen+2 bytes with the reference model's payload
  function automatic tb_packet data_packet(int vl, int dlid, int pktlen, int seed);
    tb_packet packet;
    int size;
    packet = new;
    size = 4 * pktlen + 2;
    packet.vl = vl;
    packet.dlid = dlid;
    packet.data = new[size];
    packet.data[0] = 8'(vl << 4);
    packet.data[1] = 8'h02;
    packet.data[2] = 8'(dlid >> 8);
    packet.data[3] = 8'(dlid);
    packet.data[4] = 8'((pktlen >> 8) & 7);
    packet.data[5] = 8'(pktlen);
    packet.data[6] = 8'h01;
    packet.data[7] = 8'h00;
    for (int i = 8; i < size - 2; i++) packet.data[i] = 8'(seed * 131 + (i - 8) * 29 + ((i - 8) >> 8));
    packet.seal();
    return packet;
  endfunction

  // Build a flow-control packet
  function automatic void link_bytes(tb_packet packet, int vl, int fctbs, int op);
    logic [15:0] value;
    packet.link = 1;
    packet.data = new[6];
    packet.data[0] = 8'((op << 4) | ((fctbs >> 8) & 15));
    packet.data[1] = 8'(fctbs);
    packet.data[2] = 8'(vl << 4);
    packet.data[3] = 8'h00;
    value = packet.crc(4);
    packet.data[4] = value[7:0];
    packet.data[5] = value[15:8];
  endfunction

  // Rows of one packet on a subport of `width` lanes; the end block's row goes in end_row
  function automatic block_queue_t frame_packet(tb_packet packet, int width, output int end_row);
    block_t rows[$];
    block_t stream[$];
    int data_blocks;
    int last_bytes;
    logic [7:0] kind;
    logic [1:0] end_sync;
    data_blocks = (packet.size() + 7) / 8;
    last_bytes = packet.size() - 8 * (data_blocks - 1);
    if ((packet.flags & FLAG_NO_DATA) != 0) begin
      data_blocks = 0;
      last_bytes = 8;
    end
    if ((packet.flags & FLAG_EBP) != 0) begin
      data_blocks = packet.cut;
      last_bytes = 8;
    end
    for (int j = 0; j < data_blocks; j++) begin
      logic [63:0] value;
      value = '0;
      for (int b = 0; b < 8; b++) begin
        if (8 * j + b < packet.size()) value[8 * b +: 8] = packet.data[8 * j + b];
      end
      stream.push_back({SYNC_DATA, value});
    end

    // End block
    kind = (packet.flags & FLAG_EBP) != 0 ? BLOCK_EBP : BLOCK_EOP;
    end_sync = (packet.flags & FLAG_BAD_SYNC_END) != 0 ? 2'b00 : SYNC_CONTROL;
    // A count short of the data leaves bytes beyond it in the last data block
    if (packet.end_bytes != 0) last_bytes = packet.end_bytes;
    if ((packet.flags & FLAG_EOP_ZERO) != 0) last_bytes = 0;
    if ((packet.flags & FLAG_NO_END) == 0) stream.push_back({end_sync, 52'h0, 4'(last_bytes), kind});
    end_row = 1 + (stream.size() - 1) / width;
    if ((packet.flags & FLAG_STRAY_IN_ROW) != 0 && stream.size() % width != 0)
      stream.push_back({SYNC_DATA, 64'hDDDD_DDDD_DDDD_DDDD});

    // Idle rows ahead of the packet, then its start row and the stream padded to whole rows
    for (int i = 0; i < packet.idle_rows * width; i++) rows.push_back(IDLE_BLOCK);
    end_row += packet.idle_rows;
    rows.push_back({SYNC_CONTROL, 56'h0, packet.link ? BLOCK_SLP : BLOCK_SDP});
    for (int i = 1; i < width; i++) rows.push_back(IDLE_BLOCK);
    while (stream.size() % width != 0) stream.push_back(IDLE_BLOCK);
    foreach (stream[i]) rows.push_back(stream[i]);
    if ((packet.flags & FLAG_STRAY_AFTER) != 0) begin
      rows.push_back({SYNC_DATA, 64'hEEEE_EEEE_EEEE_EEEE});
      for (int i = 1; i < width; i++) rows.push_back(IDLE_BLOCK);
    end
    return rows;
  endfunction

  class tb_read;
    tb_packet packet;
    int block;
    int words;
    bit releases;
    int subport;
    int vl;
    bit timed;
    bit probe;
    longint taken;
    longint last_cycle;
    int index;
  endclass

  // Crossbar side of one port: descriptors, read requests, responses and the scoreboard
  class xbar;
    int port;
    tb_packet expected[longint];
    tb_packet stored[$];
    tb_read outstanding[$];
    tb_read directed[$];
    int credits = READ_CREDITS;
    int policy = POLICY_ONCE;
    int hold;
    int only_subport = -1;
    int hold_vls[4];
    bit read_new_first;
    bit check_banks;
    int desc_mode = READY_ALWAYS;
    int stall_left;
    int run_left;
    int pattern_step;
    bit frozen;

    bit want;
    tb_read want_read;
    bit desc_ready = 1;
    bit ready_last;
    longint ready_rise = -1;
    longint ready_fall = -1;
    bit offer_pending;
    logic [44:0] offer_fields;

    int seq;
    tb_packet awaiting[$];
    int last_seq[4];
    int last_bank[4];
    int inuse;
    longint last_word_cycle = -1;

    // Statistics
    longint desc_count;
    longint desc_words;
    longint desc_since_core;
    longint read_words;
    longint extra_cycles;
    longint maybe_sent;
    longint maybe_delivered;
    longint latencies[$];
    longint last_desc_cycle;
    longint probe_taken = -1;
    longint probe_answered = -1;
    bit probe_on_fall;
    bit keep_history;
    tb_packet history[$];

    function new(int index);
      port = index;
      for (int s = 0; s < 4; s++) begin
        last_bank[s] = -1;
        last_seq[s] = 0;
        hold_vls[s] = 0;
      end
    endfunction

    function longint key(int subport, int dlid);
      return (longint'(subport) << 16) | longint'(dlid);
    endfunction

    // Scoreboard entry for a packet that the transmitter starts
    function void sent(tb_packet packet);
      packet.seq = ++seq;
      if (packet.link) return;
      expected[key(packet.subport, packet.dlid)] = packet;
      if (packet.outcome == STORED) begin
        inuse += packet.blocks();
        awaiting.push_back(packet);
      end
      if (packet.outcome == MAYBE) maybe_sent++;
    endfunction

    // Forget the port's packets when port_ready falls
    function void drop_all();
      outstanding.delete();
      stored.delete();
      expected.delete();
      awaiting.delete();
      credits = READ_CREDITS;
      inuse = 0;
      want = 0;
      want_read = null;
      offer_pending = 0;
      last_word_cycle = -1;
      for (int i = directed.size() - 1; i >= 0; i--) begin
        if (!directed[i].probe) directed.delete(i);
      end
      if (probe_on_fall) begin
        probe(0, 1);
        probe_on_fall = 0;
      end
      for (int s = 0; s < 4; s++) begin
        last_bank[s] = -1;
        last_seq[s] = 0;
      end
    endfunction

    function bit eligible(tb_packet packet);
      if (packet.released) return 0;
      if (only_subport >= 0 && packet.subport != only_subport) return 0;
      if (hold_vls[packet.subport][packet.vl]) return 0;
      return 1;
    endfunction

    function tb_read read_of(tb_packet packet, bit releases);
      tb_read request;
      request = new;
      request.packet = packet;
      request.block = packet.desc_block;
      request.words = packet.words();
      request.releases = releases;
      request.subport = packet.subport;
      request.vl = packet.vl;
      return request;
    endfunction

    // Queue a read that ignores the policy; a probe reads garbage from a free port
    function void probe(int block, int words);
      tb_read request;
      request = new;
      request.block = block;
      request.words = words;
      request.probe = 1;
      request.timed = 1;
      probe_taken = -1;
      probe_answered = -1;
      directed.push_back(request);
    endfunction

    function void choose();
      int count;
      int first;
      want = 0;
      want_read = null;
      if (credits <= 0) return;
      if (directed.size() != 0) begin
        want = 1;
        want_read = directed[0];
        return;
      end
      if (policy == POLICY_NONE) return;
      count = 0;
      first = -1;
      foreach (stored[i]) begin
        if (eligible(stored[i])) begin
          if (first < 0) first = i;
          count++;
        end
      end
      if (first < 0) return;
      want = 1;
      want_read = read_of(stored[first], policy == POLICY_ONCE || count > hold);
    endfunction

    function void commit(tb_read request);
      request.taken = cycle;
      credits--;
      if (credits < 0) fail($sformatf("port %0d: more than twelve reads outstanding", port));
      outstanding.push_back(request);
      if (directed.size() != 0 && directed[0] == request) void'(directed.pop_front());
      if (request.probe) probe_taken = cycle;
      if (request.packet == null) return;
      request.packet.reads++;
      foreach (stored[i]) begin
        if (stored[i] == request.packet) begin
          stored.delete(i);
          break;
        end
      end
      if (request.releases) begin
        request.packet.released = 1;
        inuse -= request.packet.blocks();
      end else begin
        stored.push_back(request.packet);
      end
    endfunction

    function void accept(logic [1:0] subport, logic [3:0] vl, logic [7:0] block, logic [12:0] bytes,
                         logic [15:0] dlid);
      tb_packet packet;
      longint index;
      index = key(subport, dlid);
      if (!expected.exists(index)) begin
        fail($sformatf("port %0d: descriptor of an unknown packet, subport %0d DLID %04h", port,
                       subport, dlid));
        return;
      end
      packet = expected[index];
      expected.delete(index);
      if (packet.outcome != STORED && packet.outcome != MAYBE)
        fail($sformatf("port %0d: descriptor of DLID %04h, which must be dropped (outcome %0d)",
                       port, dlid, packet.outcome));
      if (vl != 4'(packet.vl) || bytes != 13'(packet.size()))
        fail($sformatf("port %0d: descriptor of DLID %04h has VL %0d bytes %0d, sent VL %0d bytes %0d",
                       port, dlid, vl, bytes, packet.vl, packet.size()));
      if (packet.seq <= last_seq[subport])
        fail($sformatf("port %0d: descriptor of DLID %04h out of order on subport %0d", port, dlid,
                       subport));
      last_seq[subport] = packet.seq;
      if (check_banks && last_bank[subport] >= 0 && int'(block % 4) != (last_bank[subport] + 1) % 4)
        fail($sformatf("port %0d: subport %0d packet starts in bank %0d after bank %0d", port,
                       subport, block % 4, last_bank[subport]));
      last_bank[subport] = block % 4;
      packet.delivered = 1;
      packet.desc_block = block;
      packet.t_desc = cycle;
      if (packet.outcome == MAYBE || packet.overdue) begin
        if (packet.outcome == MAYBE) maybe_delivered++;
        inuse += packet.blocks();
      end
      if (packet.t_end >= 0) latencies.push_back(cycle - packet.t_end);
      stored.push_back(packet);
      desc_count++;
      desc_since_core++;
      desc_words += packet.words();
      last_desc_cycle = cycle;
      if (keep_history) history.push_back(packet);
      if (read_new_first) directed.push_front(read_of(packet, 1));
    endfunction

    function void response(logic [255:0] data, bit last);
      tb_read request;
      logic [255:0] mask;
      logic [255:0] value;
      longint ideal;
      if (outstanding.size() == 0) begin
        fail($sformatf("port %0d: response word with no request", port));
        return;
      end
      request = outstanding[0];
      if (request.index == 0) begin
        ideal = request.taken + READ_LATENCY;
        if (last_word_cycle + 1 > ideal) ideal = last_word_cycle + 1;
        if (request.timed && cycle - request.taken != READ_LATENCY)
          fail($sformatf("port %0d: read latency %0d cycles on an idle port", port,
                         cycle - request.taken));
      end else begin
        ideal = request.last_cycle + 1;
      end
      if (cycle < ideal) fail($sformatf("port %0d: response word earlier than allowed", port));
      extra_cycles += cycle - ideal;
      if (request.packet != null) begin
        value = request.packet.word(request.index, mask);
        if ((data & mask) != (value & mask))
          fail($sformatf("port %0d: word %0d of DLID %04h reads %064h, expected %064h", port,
                         request.index, request.packet.dlid, data & mask, value & mask));
      end
      if (last != (request.index == request.words - 1))
        fail($sformatf("port %0d: rdrsp_last wrong on word %0d of %0d", port, request.index,
                       request.words));
      request.index++;
      request.last_cycle = cycle;
      last_word_cycle = cycle;
      read_words++;
      if (last) begin
        credits++;
        if (request.probe) probe_answered = cycle;
        void'(outstanding.pop_front());
      end
    endfunction

    function void step(input bit ready, input bit desc_valid, input logic [1:0] desc_subport,
                       input logic [3:0] desc_vl, input logic [7:0] desc_block,
                       input logic [12:0] desc_bytes, input logic [15:0] desc_dlid,
                       input bit rsp_valid, input logic [255:0] rsp_data, input bit rsp_last,
                       output bit rd_valid, output logic [7:0] rd_block, output logic [7:0] rd_words,
                       output bit rd_release, output logic [1:0] rd_subport,
                       output logic [3:0] rd_vl, output bit ready_out);
      logic [44:0] fields;
      rd_valid = 0;
      rd_block = '0;
      rd_words = '0;
      rd_release = 0;
      rd_subport = '0;
      rd_vl = '0;
      ready_out = 0;
      if (frozen) begin
        ready_last = 0;
        return;
      end

      // A packet whose descriptor is long overdue no longer counts as holding blocks
      while (awaiting.size() != 0 && (awaiting[0].delivered || (awaiting[0].t_end >= 0
             && cycle - awaiting[0].t_end > 500))) begin
        if (!awaiting[0].delivered) begin
          awaiting[0].overdue = 1;
          inuse -= awaiting[0].blocks();
        end
        void'(awaiting.pop_front());
      end

      // Port ready edges
      if (!ready && ready_last) begin
        drop_all();
        ready_fall = cycle;
      end
      if (ready && !ready_last) ready_rise = cycle;

      // Request sampled at this edge
      if (want && ready) commit(want_read);

      // Nothing leaves a port that is not ready
      if (!ready && (desc_valid || rsp_valid))
        fail($sformatf("port %0d: descriptor or response while port_ready is 0", port));

      // Descriptor held until it moves
      fields = {desc_subport, desc_vl, desc_block, desc_bytes, desc_dlid, 2'b0};
      if (ready && offer_pending && (!desc_valid || fields != offer_fields))
        fail($sformatf("port %0d: descriptor changed before it moved", port));
      offer_pending = ready && desc_valid && !desc_ready;
      offer_fields = fields;
      if (ready && desc_valid && desc_ready) accept(desc_subport, desc_vl, desc_block, desc_bytes,
                                                    desc_dlid);
      if (ready && rsp_valid) response(rsp_data, rsp_last);

      // Next request and ready
      choose();
      if (want) begin
        rd_valid = 1;
        rd_block = 8'(want_read.block);
        rd_words = 8'(want_read.words);
        rd_release = want_read.releases;
        rd_subport = 2'(want_read.subport);
        rd_vl = 4'(want_read.vl);
      end
      case (desc_mode)
        READY_STALL: begin
          if (stall_left > 0) begin
            stall_left--;
            desc_ready = 0;
          end else if (run_left > 0) begin
            run_left--;
            desc_ready = 1;
          end else begin
            stall_left = $urandom_range(7, 0);
            run_left = $urandom_range(24, 12);
            desc_ready = 0;
          end
        end
        READY_HOLD: desc_ready = 0;
        READY_DOUBLE_STALL: begin
          desc_ready = !(pattern_step < 8 || (pattern_step >= 9 && pattern_step < 17));
          pattern_step = (pattern_step + 1) % 217;
        end
        default: desc_ready = 1;
      endcase
      ready_out = desc_ready;
      ready_last = ready;
    endfunction

    function bit drained();
      return stored.size() == 0 && outstanding.size() == 0 && directed.size() == 0;
    endfunction

    // Packets that should have been stored and never got a descriptor
    function int lost();
      int count;
      count = 0;
      foreach (expected[index]) begin
        if (expected[index].outcome == STORED) begin
          if (count < 4)
            fail($sformatf("port %0d: no descriptor for subport %0d DLID %04h (%0d bytes, VL %0d, end block at %0d)",
                           port, expected[index].subport, expected[index].dlid, expected[index].size(),
                           expected[index].vl, expected[index].t_end));
          count++;
        end
      end
      return count;
    endfunction
  endclass

  // One step of a directed run: raw rows with the packets they carry, or packets for the
  // framer, and the counters that the port shows once the step is over
  class tb_step;
    int number;
    int marker = -1;
    bit realign;
    block_t lanes[4][$];
    tb_packet packets[$];
    tb_packet directed[4][$];
    int counts[6];
    int row_count;
    bit checked;

    // The framer plays the lanes out, so their count is kept apart
    function bit raw();
      return row_count != 0;
    endfunction
  endclass

  // Link partner of one port: lane framing, skew, credits and flow-control packets
  class lane_tx;
    int port;
    int mode;
    int width = 4;
    int subports = 1;
    int vl_enable = 1;
    int mtu = 5;
    int pool_cap = 66;
    bit saturate;
    bit bursty;
    int rate_phase;
    int burst_phase;
    int fc_step;
    int skew[4];
    block_t ring[4][8];
    int ring_index;
    block_t rows[4][$];
    tb_packet row_tag[4][$];
    tb_packet directed[4][$];
    tb_packet queue[4][9][$];
    tb_packet link_queue[4][$];
    int vl_turn[4];
    int am_countdown = AM_PERIOD;
    bit up;
    longint up_time;
    bit ready_last;
    bit frozen;
    bit stopped;
    int ignore_vls[4];
    bit no_lock;
    longint fc_round_due;
    longint fc_retry_due;
    bit fc_hold;
    int fc_op;
    int fctbs_after_reset = -1;

    // Raw rows
    tb_step scripts[$];
    tb_step playing;
    bit realigning;
    int realign_marker;
    int realign_rows;
    int markers_sent;

    // Partner credit state
    int fctbs[4][8];
    int limit[4][8];
    bit limit_valid[4][8];
    bit fc_sent[4][8];
    bit overrun[4][8];
    bit limit_unchecked[4][8];
    longint limit_time[4][8];
    bit limit_held[4][8];
    int held_limit[4][8];
    bit cred_stream;
    int valid_pairs;

    // Generator
    int gen_count[4];
    int gen_vls[4];
    int gen_min[4];
    int gen_max[4];
    int gen_seq[4];
    int outcome_default = STORED;

    // Statistics
    longint credit_wait[4];
    longint packets_started;
    longint words_started;
    longint cred_before_fc;

    xbar board;

    function new(int index, xbar scoreboard);
      port = index;
      board = scoreboard;
      no_lock = 0;
      for (int s = 0; s < 4; s++) ignore_vls[s] = 0;
      rate_phase = 4 * index;
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < 8; i++) ring[l][i] = IDLE_BLOCK;
      end
    endfunction

    function void configure(int new_mode, logic [31:0] vl_cfg);
      for (int s = 0; s < 4; s++) begin
        rows[s].delete();
        row_tag[s].delete();
        directed[s].delete();
        link_queue[s].delete();
        gen_count[s] = 0;
        for (int v = 0; v < 9; v++) queue[s][v].delete();
      end
      mode = new_mode;
      subports = mode_subports(mode);
      width = 4 / subports;
      vl_enable = vl_cfg[7:0];
      mtu = vl_cfg[10:8];
      pool_cap = vl_cfg[23:16];
    endfunction

    function int reserve();
      return mtu_credits(mtu);
    endfunction

    function bit enabled(int subport, int vl);
      return subport < subports && vl < 8 && vl_enable[vl];
    endfunction

    function bit ignores(int subport, int vl);
      return vl >= 0 && vl < 8 && ignore_vls[subport][vl];
    endfunction

    function int avail(int subport, int vl);
      return (limit[subport][vl] - fctbs[subport][vl]) & 4095;
    endfunction

    // Hold a pair's limit where it stands, which only a link packet for the pair may move
    function void hold_limit(int subport, int vl, bit hold);
      limit_held[subport][vl] = hold;
      held_limit[subport][vl] = limit[subport][vl];
    endfunction

    function int avail_sum();
      int total;
      total = 0;
      for (int s = 0; s < subports; s++) begin
        for (int v = 0; v < 8; v++) begin
          if (enabled(s, v) && limit_valid[s][v] && avail(s, v) < 2048) total += avail(s, v);
        end
      end
      return total;
    endfunction

    function bit all_limits();
      for (int s = 0; s < subports; s++) begin
        for (int v = 0; v < 8; v++) begin
          if (enabled(s, v) && !limit_valid[s][v]) return 0;
        end
      end
      return 1;
    endfunction

    // Queue one flow-control packet for every enabled pair, or only those without a limit
    function void fc_round(bit missing_only);
      for (int s = 0; s < subports; s++) begin
        for (int v = 0; v < 8; v++) begin
          if (enabled(s, v) && (!missing_only || !limit_valid[s][v])) begin
            tb_packet packet;
            packet = new;
            packet.link = 1;
            packet.fc_vl = v;
            packet.fc_op = fc_op;
            link_queue[s].push_back(packet);
          end
        end
      end
    endfunction

    // Forget the link when port_ready falls
    function void link_down();
      up = 0;
      cred_stream = 0;
      for (int s = 0; s < 4; s++) begin
        rows[s].delete();
        row_tag[s].delete();
        link_queue[s].delete();
        for (int v = 0; v < 8; v++) begin
          limit_valid[s][v] = 0;
          limit_held[s][v] = 0;
          fc_sent[s][v] = 0;
          overrun[s][v] = 0;
          if (fctbs_after_reset >= 0) fctbs[s][v] = fctbs_after_reset;
        end
      end
    endfunction

    // Lanes are locked once a credit arrives, or well after the first AM
    function bit may_send(int subport, tb_packet packet);
      if (!cred_stream && cycle < up_time + 200) return 0;
      if (packet.link || packet.charge_vl < 0 || ignores(subport, packet.charge_vl)) return 1;
      if ((packet.flags & FLAG_NO_CREDIT_CHECK) != 0) return 1;
      return may_send_within(subport, packet);
    endfunction

    // A limit behind FCTBS, after an overrun, leaves no credit until the port catches up
    function bit may_send_within(int subport, tb_packet packet);
      return limit_valid[subport][packet.charge_vl] && avail(subport, packet.charge_vl) < 2048
          && avail(subport, packet.charge_vl) >= packet.credits();
    endfunction

    function void generate_one(int subport, int index);
      tb_packet packet;
      int vl;
      int pktlen;
      vl = index == 8 ? 15 : index;
      pktlen = $urandom_range(gen_max[subport], gen_min[subport]);
      packet = data_packet(vl, gen_seq[subport] & 16'h3FFF, pktlen, $urandom_range(255, 0));
      gen_seq[subport]++;
      packet.charge_vl = index == 8 ? -1 : index;
      packet.outcome = ignores(subport, packet.charge_vl) ? MAYBE : outcome_default;
      queue[subport][index].push_back(packet);
      if (gen_count[subport] > 0) gen_count[subport]--;
    endfunction

    function tb_packet pick(int subport);
      tb_packet packet;
      bit waiting;
      waiting = 0;
      if (directed[subport].size() != 0) begin
        if (may_send(subport, directed[subport][0])) return directed[subport].pop_front();
        credit_wait[subport]++;
        return null;
      end
      for (int i = 0; i < 9; i++) begin
        int index;
        index = (vl_turn[subport] + i) % 9;
        if (queue[subport][index].size() == 0 && gen_count[subport] != 0 && gen_vls[subport][index])
          generate_one(subport, index);
        if (queue[subport][index].size() == 0) continue;
        packet = queue[subport][index][0];
        if (!may_send(subport, packet)) begin
          waiting = 1;
          continue;
        end
        void'(queue[subport][index].pop_front());
        vl_turn[subport] = (index + 1) % 9;
        return packet;
      end
      if (waiting) credit_wait[subport]++;
      return null;
    endfunction

    function bit scripting();
      return scripts.size() != 0 || playing != null || realigning;
    endfunction

    // Hold packets back while raw rows wait for their marker slot, play or realign the lanes.
    // Link packets may go until a marker slot is near.
    function bit quiet(bit link);
      if (playing != null || realigning) return 1;
      if (scripts.size() == 0) return 0;
      if (!link) return 1;
      return scripts[0].marker >= 0 && am_countdown <= scripts[0].marker + 24;
    endfunction

    // Raw rows start with every subport idle, either so that their marker row falls in the
    // marker slot, or so that they end before the next marker slot
    function bit script_due();
      if (playing != null || realigning || scripts.size() == 0) return 0;
      if (!cred_stream || !all_limits()) return 0;
      for (int s = 0; s < 4; s++) begin
        if (rows[s].size() != 0) return 0;
      end
      if (scripts[0].marker >= 0) return am_countdown == scripts[0].marker;
      return am_countdown > scripts[0].lanes[0].size() + 1;
    endfunction

    function void start_script();
      playing = scripts.pop_front();
      foreach (playing.packets[i]) begin
        tb_packet packet;
        packet = playing.packets[i];
        packet.port = port;
        packet.t_start = cycle;
        if (packet.charge_vl >= 0) begin
          if (!may_send_within(packet.subport, packet)) overrun[packet.subport][packet.charge_vl] = 1;
          fctbs[packet.subport][packet.charge_vl] = (fctbs[packet.subport][packet.charge_vl]
                                                     + packet.credits()) & 4095;
        end
        packets_started++;
        board.sent(packet);
      end
    endfunction

    // Resend the credit counts once the rows are over, after the next marker if lanes lost it
    function void finish_script();
      foreach (playing.packets[i]) playing.packets[i].t_end = cycle;
      if (playing.realign) begin
        realigning = 1;
        realign_marker = markers_sent;
        realign_rows = 0;
      end else begin
        fc_round(0);
      end
      playing = null;
    endfunction

    function void start_packet(int subport);
      tb_packet packet;
      block_t framed[$];
      int end_row;
      packet = null;
      if (link_queue[subport].size() != 0 && !quiet(1)) packet = link_queue[subport].pop_front();
      else if (!stopped && !quiet(0)) packet = pick(subport);
      if (packet == null) return;
      packet.port = port;
      packet.subport = subport;
      packet.t_start = cycle;
      if (packet.link && packet.fc_vl >= 0) begin
        if (packet.model_fctbs >= 0 && packet.model_fctbs != fctbs[subport][packet.fc_vl])
          fail($sformatf("port %0d: partner FCTBS %0d on subport %0d VL %0d, reference model %0d",
                         port, fctbs[subport][packet.fc_vl], subport, packet.fc_vl, packet.model_fctbs));

        // Move FCTBS on, so that a link packet that takes no effect leaves its pair a credit short
        if (fc_step != 0 && limit_valid[subport][packet.fc_vl]
            && avail(subport, packet.fc_vl) > fc_step && avail(subport, packet.fc_vl) < 2048)
          fctbs[subport][packet.fc_vl] = (fctbs[subport][packet.fc_vl] + fc_step) & 4095;
        link_bytes(packet, packet.fc_vl, fctbs[subport][packet.fc_vl], packet.fc_op);
        fc_sent[subport][packet.fc_vl] = 1;
        limit_held[subport][packet.fc_vl] = 0;
      end else if (!packet.link) begin
        if (packet.charge_vl >= 0) begin
          if (!may_send_within(subport, packet)) overrun[subport][packet.charge_vl] = 1;
          fctbs[subport][packet.charge_vl] = (fctbs[subport][packet.charge_vl] + packet.credits()) & 4095;
        end
        packets_started++;
        if (packet.outcome == STORED) words_started += packet.words();
      end
      board.sent(packet);
      framed = frame_packet(packet, width, end_row);
      foreach (framed[i]) rows[subport].push_back(framed[i]);
      for (int r = 0; r < framed.size() / width; r++) row_tag[subport].push_back(r == end_row ? packet : null);
    endfunction

    function void monitor(bit ready, bit cred_valid, logic [1:0] cred_subport, logic [3:0] cred_vl,
                          logic [11:0] cred_limit);
      int s;
      int v;
      int count;
      if (cred_valid && !ready)
        fail($sformatf("port %0d: credit output while port_ready is 0", port));
      if (cred_valid && ready) begin
        s = cred_subport;
        v = cred_vl;
        if (!enabled(s, v)) begin
          fail($sformatf("port %0d: credit for subport %0d VL %0d, which is not enabled", port, s, v));
        end else if (!fc_sent[s][v]) begin
          cred_before_fc++;
          fail($sformatf("port %0d: credit for subport %0d VL %0d before its link packet", port, s, v));
        end else begin
          if (limit_valid[s][v] && !limit_unchecked[s][v] && ((cred_limit - limit[s][v]) & 12'hFFF) >= 2048)
            fail($sformatf("port %0d: credit limit of subport %0d VL %0d fell from %0d to %0d", port,
                           s, v, limit[s][v], cred_limit));
          if (limit_held[s][v] && cred_limit != held_limit[s][v]) begin
            fail($sformatf("port %0d: credit limit of subport %0d VL %0d moved from %0d to %0d with no link packet",
                           port, s, v, held_limit[s][v], cred_limit));
            held_limit[s][v] = cred_limit;
          end
          limit[s][v] = cred_limit;
          limit_valid[s][v] = 1;
          limit_time[s][v] = cycle;
          if (avail(s, v) < 2048) overrun[s][v] = 0;
          if (avail(s, v) >= 2048) begin
            if (!ignores(s, v) && !overrun[s][v])
              fail($sformatf("port %0d: credit limit %0d of subport %0d VL %0d is behind FCTBS %0d",
                             port, cred_limit, s, v, fctbs[s][v]));
          end else if (avail(s, v) > reserve() + pool_cap) begin
            fail($sformatf("port %0d: %0d credits on subport %0d VL %0d, above reserve and cap",
                           port, avail(s, v), s, v));
          end
        end
        cred_stream = 1;
      end else if (ready && cred_stream) begin
        fail($sformatf("port %0d: no credit output in a cycle after link packets arrived", port));
      end

      // Every pair in the rotation comes round within one turn
      count = 0;
      for (int i = 0; i < subports; i++) begin
        for (int j = 0; j < 8; j++) begin
          if (enabled(i, j) && limit_valid[i][j]) count++;
        end
      end
      valid_pairs = count;
      if (ready) begin
        for (int i = 0; i < subports; i++) begin
          for (int j = 0; j < 8; j++) begin
            if (enabled(i, j) && limit_valid[i][j] && cycle - limit_time[i][j] > count + 1) begin
              fail($sformatf("port %0d: credit of subport %0d VL %0d not presented for %0d cycles",
                             port, i, j, cycle - limit_time[i][j]));
              limit_time[i][j] = cycle;
            end
          end
        end
      end
    endfunction

    function void step(input bit ready, input bit cred_valid, input logic [1:0] cred_subport,
                       input logic [3:0] cred_vl, input logic [11:0] cred_limit,
                       output logic [255:0] lane_data, output logic [7:0] lane_sync,
                       output logic [3:0] lane_valid);
      block_t row[4];
      bit slot;
      lane_data = {4{64'hDEAD_0BAD_F00D_0BAD}};
      lane_sync = '0;
      lane_valid = '0;
      if (frozen) begin
        ready_last = 0;
        return;
      end
      monitor(ready, cred_valid, cred_subport, cred_vl, cred_limit);

      // Port ready edges
      if (!ready && ready_last) link_down();
      if (ready && !ready_last) begin
        up = 1;
        up_time = cycle;
        am_countdown = 4;
        fc_round_due = cycle + 24;
        fc_retry_due = cycle + 400;
      end
      ready_last = ready;
      if (up && !fc_hold && fc_round_due != 0 && cycle >= fc_round_due) begin
        fc_round(0);
        fc_round_due = 0;
      end
      if (up && !fc_hold && cycle >= fc_retry_due) begin
        if (!all_limits()) fc_round(1);
        fc_retry_due = cycle + 400;
      end

      // Line rate is 25 blocks in 33 cycles
      if (saturate) begin
        slot = 1;
      end else if (bursty) begin
        slot = burst_phase < 25;
        burst_phase = (burst_phase + 1) % 33;
      end else begin
        rate_phase += 25;
        slot = rate_phase >= 33;
        if (slot) rate_phase -= 33;
      end
      if (!slot) return;

      // One row of the port
      am_countdown--;
      if (script_due()) start_script();
      if (am_countdown <= 0) begin
        am_countdown = AM_PERIOD;
        markers_sent++;
        for (int l = 0; l < 4; l++) row[l] = {SYNC_CONTROL, AM_PATTERN, 8'(l), BLOCK_AM};
      end else begin
        for (int s = 0; s < subports; s++) begin
          if (rows[s].size() == 0 && up) start_packet(s);
          // Read the size first: Verilator 5.046 may evaluate the pop of a
          // conditional before its condition and send IDLE for the last block
          for (int i = 0; i < width; i++) begin
            int left;
            left = rows[s].size();
            row[s * width + i] = left != 0 ? rows[s].pop_front() : IDLE_BLOCK;
          end
          if (row_tag[s].size() != 0) begin
            tb_packet tag;
            tag = row_tag[s].pop_front();
            if (tag != null) tag.t_end = cycle;
          end
        end
      end

      // Raw rows replace the port's, marker slot included
      if (playing != null) begin
        for (int l = 0; l < 4; l++) row[l] = playing.lanes[l].pop_front();
        if (playing.lanes[0].size() == 0) finish_script();
      end else if (realigning && markers_sent > realign_marker) begin
        realign_rows++;
        if (realign_rows >= 8) begin
          realigning = 0;
          fc_round(0);
        end
      end

      // Lane skew in blocks
      for (int l = 0; l < 4; l++) begin
        block_t block;
        ring[l][ring_index] = row[l];
        block = ring[l][(ring_index - skew[l]) & 7];
        lane_data[64 * l +: 64] = block[63:0];
        lane_sync[2 * l +: 2] = block[65:64];
      end
      ring_index = (ring_index + 1) & 7;
      lane_valid = 4'hF;
    endfunction

    function bit idle();
      if (scripting()) return 0;
      for (int s = 0; s < 4; s++) begin
        if (rows[s].size() != 0 || directed[s].size() != 0 || link_queue[s].size() != 0) return 0;
        if (gen_count[s] != 0) return 0;
        for (int v = 0; v < 9; v++) begin
          if (queue[s][v].size() != 0) return 0;
        end
      end
      return 1;
    endfunction

    function void stop_generators();
      for (int s = 0; s < 4; s++) gen_count[s] = 0;
    endfunction

    function void generate_on(int subport, int vls, int pktlen_min, int pktlen_max, int count);
      gen_vls[subport] = vls;
      gen_min[subport] = pktlen_min;
      gen_max[subport] = pktlen_max;
      gen_count[subport] = count;
    endfunction
  endclass

endpackage
