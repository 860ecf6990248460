// AHB-Lite register slave

module igr_ahb (
  input  logic        clk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        req_toggle,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata,
  input  logic        core_ready
);

  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [5:0] LAST_BLOCK = 6'd8;

  // Synchronize the core side's acknowledge and reset status
  logic ack_sync;
  logic core_ready_sync;

  igr_sync u_ack_sync (
    .clk (clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  igr_sync u_ready_sync (
    .clk (clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  typedef enum logic [1:0] {
    STATE_ACCEPT,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_ERROR
  } state_t;

  state_t state;
  logic   transfer;
  logic   refused;
  logic   settled;

  // Check the address phase
  assign transfer = state == STATE_ACCEPT && hsel && hready && htrans[1];
  assign refused = hsize != SIZE_WORD
                || haddr[1:0] != 2'd0
                || haddr[15:10] > LAST_BLOCK
                || !core_ready_sync;

  // The toggles match when no request is outstanding at the core side
  assign settled = ack_sync == req_toggle;

  // Hold the address phase
  logic        access_write;
  logic [13:0] access_addr;

  always_ff @(posedge clk) begin
    if (transfer) begin
      access_write <= hwrite;
      access_addr <= haddr[15:2];
    end
  end

  // Transfer sequence with registered responses
  always_ff @(posedge clk) begin
    if (!hresetn) begin
      state <= STATE_ACCEPT;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        STATE_ACCEPT: begin
          hresp <= 1'b0;
          if (transfer && refused) begin
            state <= STATE_ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (transfer) begin
            state <= STATE_ISSUE;
            hreadyout <= 1'b0;
          end
        end
        STATE_ISSUE: begin
          if (!core_ready_sync) begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
          end else if (settled) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (settled && rsp_error) begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
          end else if (settled) begin
            state <= STATE_ACCEPT;
            hreadyout <= 1'b1;
          end else if (!core_ready_sync) begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
          end
        end
        default: begin
          state <= STATE_ACCEPT;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Send the request with its write data from the data phase
  logic issue;

  assign issue = hresetn && state == STATE_ISSUE && core_ready_sync && settled;

  // The fabric reset leaves the request toggle alone, so that an access still open on the core
  // side keeps the toggles apart and the first access after the reset waits for its acknowledge.
  // While the core side is not ready the toggle is held at 0, which the core side copies before
  // it reports ready.
  always_ff @(posedge clk) begin
    if (!core_ready_sync) begin
      req_toggle <= 1'b0;
    end else if (issue) begin
      req_toggle <= !req_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      req_write <= access_write;
      req_addr <= access_addr;
      req_wdata <= hwdata;
    end
  end

  // Return read data
  always_ff @(posedge clk) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (state == STATE_WAIT && settled) begin
      hrdata <= rsp_rdata;
    end
  end

endmodule
