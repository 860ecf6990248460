// Packet buffer read engine

module igr_buf_read
  import igr_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       rdreq_valid,
  input  logic [7:0] rdreq_block,
  input  logic [7:0] rdreq_words,
  input  logic       rdreq_release,
  input  logic [1:0] rdreq_subport,
  input  logic [3:0] rdreq_vl,
  input  logic       stall,
  output logic       read_valid,
  output logic [3:0] read_bank,
  output logic [7:0] read_row,
  output logic       read_last,
  output logic       lk_rd_valid,
  output logic [7:0] lk_rd_block,
  input  logic [7:0] lk_rd_next,
  output logic       fr_valid,
  output logic [7:0] fr_block,
  output logic [1:0] fr_subport,
  output logic [3:0] fr_vl
);

  typedef struct packed {
    logic       free_blocks;
    logic [1:0] subport;
    logic [3:0] vl;
    logic [7:0] words;
    logic [7:0] block;
  } request_t;

  localparam int DEPTH = READ_CREDITS;
  localparam logic [3:0] LAST_SLOT = 4'(DEPTH - 1);

  request_t   fifo [DEPTH];
  logic [3:0] fifo_wptr;
  logic [3:0] fifo_rptr;
  logic [3:0] fifo_count;
  logic       fifo_empty;
  logic       fifo_push;
  request_t   pin_request;
  request_t   start_request;

  logic       active;
  logic [7:0] row;
  logic [1:0] word;
  logic [3:0] bank;
  logic [7:0] words_left;
  logic       free_blocks;
  logic [1:0] subport;
  logic [3:0] vl;
  logic [7:0] next_block;
  logic       link_wait;

  logic       last;
  logic       step;
  logic       enter_block;
  logic       idle_next;
  logic       start;
  logic       take_pins;

  // Decode the bank of a block's first word
  function automatic logic [3:0] first_bank(input logic [1:0] column);
    first_bank = 4'b0001 << column;
  endfunction

  // Step the request pointer around the FIFO
  function automatic logic [3:0] next_slot(input logic [3:0] slot);
    next_slot = (slot == LAST_SLOT) ? 4'd0 : slot + 4'd1;
  endfunction

  // Pack the request at the pins
  assign pin_request.free_blocks = rdreq_release;
  assign pin_request.subport = rdreq_subport;
  assign pin_request.vl = rdreq_vl;
  assign pin_request.words = rdreq_words;
  assign pin_request.block = rdreq_block;

  // Choose what the engine does next
  assign last = (words_left[7:1] == 7'd0);
  assign step = active & !stall & !last;
  assign enter_block = step & (word == 2'd3);
  assign idle_next = !active | (!stall & last);
  assign fifo_empty = (fifo_count == 4'd0);
  assign start = idle_next & (!fifo_empty | rdreq_valid);
  assign take_pins = idle_next & fifo_empty & rdreq_valid;
  assign fifo_push = rdreq_valid & !take_pins;
  assign start_request = fifo_empty ? pin_request : fifo[fifo_rptr];

  // Queue requests that find the engine busy
  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_wptr] <= pin_request;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wptr <= '0;
      fifo_rptr <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_wptr <= next_slot(fifo_wptr);
      end
      if (start & !fifo_empty) begin
        fifo_rptr <= next_slot(fifo_rptr);
      end
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(start & !fifo_empty);
    end
  end

  // Advance the current word
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      bank <= '0;
    end else if (step) begin
      bank <= enter_block ? first_bank(next_block[1:0]) : {bank[2:0], bank[3]};
    end else if (idle_next) begin
      active <= start;
      bank <= start ? first_bank(start_request.block[1:0]) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      words_left <= words_left - 8'd1;
      word <= word + 2'd1;
      if (enter_block) begin
        row <= next_block;
      end
    end else if (idle_next) begin
      words_left <= start_request.words;
      word <= 2'd0;
      row <= start_request.block;
      free_blocks <= start_request.free_blocks;
      subport <= start_request.subport;
      vl <= start_request.vl;
    end
  end

  // Read the next link as a block starts, when more words follow it
  always_ff @(posedge clk) begin
    if (rst) begin
      lk_rd_valid <= 1'b0;
      link_wait <= 1'b0;
    end else begin
      lk_rd_valid <= (enter_block & (words_left > 8'd5)) | (start & (start_request.words > 8'd4));
      link_wait <= lk_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (link_wait) begin
      next_block <= lk_rd_next;
    end
  end

  assign lk_rd_block = row;

  // Free a released block once its last word is read
  always_ff @(posedge clk) begin
    if (rst) begin
      fr_valid <= 1'b0;
    end else begin
      fr_valid <= active & !stall & free_blocks & ((word == 2'd3) | last);
    end
  end

  always_ff @(posedge clk) begin
    fr_block <= row;
    fr_subport <= subport;
    fr_vl <= vl;
  end

  assign read_valid = active;
  assign read_bank = bank;
  assign read_row = row;
  assign read_last = last;

  // Check the request FIFO against the read credits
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
      assert (!(fifo_push && fifo_count == 4'(DEPTH)))
        else $error("read request FIFO overflow");
    end
  end

endmodule
