// Top registers and port configuration bus

module igr_top_regs (
  input  logic                clk,
  input  logic                rst_core_n,
  output logic                port_rst_stage_n,
  input  logic [7:0]          port_ready,
  output logic [7:0]          cfg_valid,
  output logic                cfg_write,
  output logic [7:0]          cfg_addr,
  output logic [31:0]         cfg_wdata,
  input  logic [7:0]          cfg_done,
  input  logic [7:0]          cfg_error,
  input  logic [7:0][31:0]    cfg_rdata,
  input  logic                req_toggle,
  input  logic                req_write,
  input  logic [13:0]         req_addr,
  input  logic [31:0]         req_wdata,
  output logic                ack_toggle,
  output logic                rsp_error,
  output logic [31:0]         rsp_rdata,
  output logic                core_ready
);

  localparam logic [31:0] ID_VALUE = 32'h1C7E_0100;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PORT_READY = 8'h01;
  localparam logic [7:0] ADDR_SCRATCH = 8'h02;

  // Synchronize the core reset
  logic core_rst_n;
  logic rst;

  igr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  assign rst = !core_rst_n;

  // Start the partitions' reset pipeline. Its last stage is in each port's retiming group beside
  // the partition, because one flop here cannot drive both ends of the row in a cycle.
  always_ff @(posedge clk) begin
    port_rst_stage_n <= core_rst_n;
  end

  // Sample the port ready status
  logic [7:0] port_ready_status;

  always_ff @(posedge clk) begin
    port_ready_status <= port_ready;
  end

  // Hold core_ready low for 32 cycles after a reset, so that the fabric side sees even a
  // one-cycle reset and refuses what it had in flight
  logic [4:0] ready_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_count <= 5'd0;
      core_ready <= 1'b0;
    end else begin
      if (ready_count != 5'd31) begin
        ready_count <= ready_count + 5'd1;
      end
      core_ready <= ready_count == 5'd31;
    end
  end

  // Synchronize the request toggle
  logic req_toggle_sync;

  igr_sync u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_toggle_sync)
  );

  // Access sequence
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_PORT_WAIT
  } state_t;

  state_t     state;
  logic       start;
  logic [5:0] block;
  logic [2:0] port_index;
  logic       port_block;
  logic       finish;

  assign start = core_ready && state == STATE_IDLE && req_toggle_sync != ack_toggle;
  assign port_block = block >= 6'd1 && block <= 6'd8;

  // Register the port response. A retiming group without a response returns zeros, and an OR of
  // the eight takes the addressed port's without waiting for the port index.
  logic        port_done;
  logic        port_error;
  logic [31:0] port_rdata;
  logic [31:0] any_rdata;

  always_comb begin
    any_rdata = 32'd0;
    for (int n = 0; n < 8; n++) begin
      any_rdata = any_rdata | cfg_rdata[n];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_done <= 1'b0;
    end else begin
      port_done <= state == STATE_PORT_WAIT && cfg_done != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    port_error <= cfg_error != 8'd0;
    port_rdata <= any_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (port_block) begin
            state <= STATE_PORT_WAIT;
          end else begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (port_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Take the request fields, stable while the toggles differ
  always_ff @(posedge clk) begin
    if (start) begin
      block <= req_addr[13:8];
      port_index <= 3'(req_addr[13:8] - 6'd1);
      cfg_write <= req_write;
      cfg_addr <= req_addr[7:0];
      cfg_wdata <= req_wdata;
    end
  end

  // Send one request to the addressed port
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 8'd0;
    end else if (state == STATE_EXECUTE && port_block) begin
      cfg_valid <= 8'(1) << port_index;
    end else begin
      cfg_valid <= 8'd0;
    end
  end

  // Decode a top register access
  logic        top_error;
  logic [31:0] top_rdata;
  logic        scratch_write;
  logic [31:0] scratch;

  always_comb begin
    top_error = 1'b0;
    top_rdata = 32'd0;
    case (cfg_addr)
      ADDR_ID: begin
        top_error = cfg_write;
        top_rdata = ID_VALUE;
      end
      ADDR_PORT_READY: begin
        top_error = cfg_write;
        top_rdata[7:0] = port_ready_status;
      end
      ADDR_SCRATCH: begin
        top_rdata = scratch;
      end
      default: begin
        top_error = 1'b1;
      end
    endcase
  end

  assign scratch_write = state == STATE_EXECUTE && block == 6'd0 && cfg_write && cfg_addr == ADDR_SCRATCH;

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= 32'd0;
    end else if (scratch_write) begin
      scratch <= cfg_wdata;
    end
  end

  // Complete the access
  assign finish = (state == STATE_EXECUTE && !port_block) || port_done;

  always_ff @(posedge clk) begin
    if (finish) begin
      if (port_done) begin
        rsp_error <= port_error;
        rsp_rdata <= port_rdata;
      end else begin
        rsp_error <= top_error;
        rsp_rdata <= top_error || cfg_write ? 32'd0 : top_rdata;
      end
    end
  end

  // Echo the request toggle. After a reset the fabric side's toggle, which it holds at 0 once it
  // sees core_ready low, is taken over at count 16, so that a request caught by the reset is
  // never executed.
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (!core_ready && ready_count[4]) begin
        ack_toggle <= req_toggle_sync;
      end else if (finish) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

endmodule
