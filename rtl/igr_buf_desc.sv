// Packet buffer descriptor queue

module igr_buf_desc
  import igr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        bw_valid,
  input  logic        bw_last,
  input  logic [7:0]  bw_block,
  input  logic        bw_store,
  input  logic [1:0]  bw_subport,
  input  logic [3:0]  bw_vl,
  input  logic [7:0]  bw_first,
  input  logic [12:0] bw_bytes,
  input  logic [15:0] bw_dlid,
  output logic [5:0]  word_tag,
  output logic [5:0]  head_tag,
  input  logic        head_busy,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [1:0]  desc_subport,
  output logic [3:0]  desc_vl,
  output logic [7:0]  desc_block,
  output logic [12:0] desc_bytes,
  output logic [15:0] desc_dlid,
  output logic        dq_drop_valid,
  output logic [7:0]  dq_drop_first,
  output logic [7:0]  dq_drop_last,
  output logic [1:0]  dq_drop_subport,
  output logic [3:0]  dq_drop_vl,
  output logic [5:0]  dq_drop_blocks,
  output logic        ev_desc_drop
);

  typedef struct packed {
    logic [1:0]  subport;
    logic [3:0]  vl;
    logic [7:0]  block;
    logic [12:0] bytes;
    logic [15:0] dlid;
  } descriptor_t;

  localparam int DEPTH = DESC_QUEUE_DEPTH;

  descriptor_t slot [DEPTH];
  descriptor_t arriving;
  descriptor_t head;
  logic [5:0]  wptr;
  logic [5:0]  rptr;
  logic [5:0]  stored;
  logic        full;
  logic        store;
  logic        push;
  logic        advance;

  // Pack the descriptor of the packet ending now
  assign arriving.subport = bw_subport;
  assign arriving.vl = bw_vl;
  assign arriving.block = bw_first;
  assign arriving.bytes = bw_bytes;
  assign arriving.dlid = bw_dlid;

  // A descriptor takes its entry at the packet's last word and stays hidden until its words are
  // written, so the queue counts hidden entries and the output register toward its depth.
  assign stored = wptr - rptr;
  assign full = (stored == 6'(DEPTH)) | ((stored == 6'(DEPTH - 1)) & desc_valid);
  assign store = bw_valid & bw_last & bw_store;
  assign push = store & !full;

  // Words carry the slot of the next descriptor, so a descriptor waits for every word before it
  assign word_tag = wptr;
  assign head_tag = rptr;
  assign advance = (stored != 6'd0) & !head_busy & (!desc_valid | desc_ready);
  assign head = slot[rptr[4:0]];

  always_ff @(posedge clk) begin
    if (push) begin
      slot[wptr[4:0]] <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wptr <= '0;
      rptr <= '0;
      desc_valid <= 1'b0;
    end else begin
      if (push) begin
        wptr <= wptr + 6'd1;
      end
      if (advance) begin
        rptr <= rptr + 6'd1;
      end
      desc_valid <= advance | (desc_valid & !desc_ready);
    end
  end

  // Present the head at the registered outputs
  always_ff @(posedge clk) begin
    if (advance) begin
      desc_subport <= head.subport;
      desc_vl <= head.vl;
      desc_block <= head.block;
      desc_bytes <= head.bytes;
      desc_dlid <= head.dlid;
    end
  end

  // Hand the chain of a packet that finds the queue full back for freeing
  always_ff @(posedge clk) begin
    if (rst) begin
      dq_drop_valid <= 1'b0;
    end else begin
      dq_drop_valid <= store & full;
    end
  end

  always_ff @(posedge clk) begin
    dq_drop_first <= bw_first;
    dq_drop_last <= bw_block;
    dq_drop_subport <= bw_subport;
    dq_drop_vl <= bw_vl;
    dq_drop_blocks <= bw_bytes[12:7] + 6'(bw_bytes[6:0] != 7'd0);
  end

  assign ev_desc_drop = dq_drop_valid;

endmodule
