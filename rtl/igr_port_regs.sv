// Port configuration registers

module igr_port_regs
  import igr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,
  output logic        port_reset,
  output logic [1:0]  mode,
  output logic [7:0]  vl_enable,
  output logic [2:0]  mtu,
  output logic [7:0]  pool_cap,
  input  logic        port_ready,
  input  logic [3:0]  lane_locked,
  input  logic [8:0]  free_blocks,
  input  logic        ev_vcrc_bad,
  input  logic [5:0]  ev_malformed,
  input  logic [9:0]  ev_framing,
  input  logic        ev_vl15_drop,
  input  logic        ev_desc_drop,
  input  logic        ev_stray_release,
  input  logic        ev_forced_write,
  input  logic        ev_packet
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_VL_CFG = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_COUNTER_FIRST = 8'h04;
  localparam logic [7:0] ADDR_COUNTER_LAST = 8'h0B;
  localparam int COUNTERS = 8;

  // Reserved blocks of a configuration, against the 256-block buffer
  function automatic logic reserve_exceeded(
    input logic [1:0] port_mode,
    input logic [7:0] enable,
    input logic [2:0] mtu_code
  );
    logic [3:0]  enabled;
    logic [10:0] per_subport;
    logic [12:0] total;
    enabled = 4'd0;
    for (int v = 0; v < 8; v++) begin
      enabled = enabled + 4'(enable[v]);
    end
    per_subport = 11'(enabled) * 11'(mtu_credits(mtu_code)) + 11'(VL15_RESERVE);
    total = 13'(per_subport) * 13'(mode_subports(port_mode));
    reserve_exceeded = total > 13'(BLOCKS);
  endfunction

  // Request stage
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  // Decode the address
  logic is_ctrl;
  logic is_vl_cfg;
  logic is_status;
  logic is_counter;

  assign is_ctrl = request_addr == ADDR_CTRL;
  assign is_vl_cfg = request_addr == ADDR_VL_CFG;
  assign is_status = request_addr == ADDR_STATUS;
  assign is_counter = request_addr >= ADDR_COUNTER_FIRST && request_addr <= ADDR_COUNTER_LAST;

  // Check a CTRL write against the current state
  logic [1:0] new_mode;
  logic       ctrl_error;

  assign new_mode = request_wdata[2:1];
  assign ctrl_error = new_mode == 2'd3
                   || (!port_reset && new_mode != mode)
                   || reserve_exceeded(new_mode, vl_enable, mtu);

  // Check a VL_CFG write against the current state
  logic [7:0] new_vl_enable;
  logic [2:0] new_mtu;
  logic       vl_cfg_error;

  assign new_vl_enable = request_wdata[7:0];
  assign new_mtu = request_wdata[10:8];
  assign vl_cfg_error = !port_reset
                     || new_mtu == 3'd0
                     || new_mtu > 3'd5
                     || reserve_exceeded(mode, new_vl_enable, new_mtu);

  logic request_error;

  assign request_error = !(is_ctrl || is_vl_cfg || is_status || is_counter)
                      || (request_write && (is_status || is_counter))
                      || (request_write && is_ctrl && ctrl_error)
                      || (request_write && is_vl_cfg && vl_cfg_error);

  // Decision stage
  logic decision_valid;
  logic decision_error;
  logic write_ctrl;
  logic write_vl_cfg;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
      decision_error <= 1'b0;
      write_ctrl <= 1'b0;
      write_vl_cfg <= 1'b0;
    end else begin
      decision_valid <= request_valid;
      decision_error <= request_error;
      write_ctrl <= request_valid && request_write && is_ctrl && !ctrl_error;
      write_vl_cfg <= request_valid && request_write && is_vl_cfg && !vl_cfg_error;
    end
  end

  // Apply writes
  always_ff @(posedge clk) begin
    if (rst) begin
      port_reset <= 1'b1;
      mode <= MODE_4X;
    end else if (write_ctrl) begin
      port_reset <= request_wdata[0];
      mode <= request_wdata[2:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vl_enable <= 8'h01;
      mtu <= 3'd5;
      pool_cap <= 8'h42;
    end else if (write_vl_cfg) begin
      vl_enable <= request_wdata[7:0];
      mtu <= request_wdata[10:8];
      pool_cap <= request_wdata[23:16];
    end
  end

  // Register the event pulses
  logic       vcrc_event;
  logic [5:0] malformed_events;
  logic [9:0] framing_events;
  logic       vl15_drop_event;
  logic       desc_drop_event;
  logic       stray_release_event;
  logic       forced_write_event;
  logic       packet_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      vcrc_event <= 1'b0;
      malformed_events <= 6'd0;
      framing_events <= 10'd0;
      vl15_drop_event <= 1'b0;
      desc_drop_event <= 1'b0;
      stray_release_event <= 1'b0;
      forced_write_event <= 1'b0;
      packet_event <= 1'b0;
    end else begin
      vcrc_event <= ev_vcrc_bad;
      malformed_events <= ev_malformed;
      framing_events <= ev_framing;
      vl15_drop_event <= ev_vl15_drop;
      desc_drop_event <= ev_desc_drop;
      stray_release_event <= ev_stray_release;
      forced_write_event <= ev_forced_write;
      packet_event <= ev_packet;
    end
  end

  // The events of a cycle that come several at a time are summed into a
  // register of their own, and the counter adds the registered sum a cycle
  // later. Summed and added in one cycle, nine framing events and the
  // 16-bit add took 962 ps at SS between registers placed apart, and missed
  // setup by 51.1 ps (run P13).
  //
  // The sums have no reset: their event registers are reset, so a sum is
  // zero one cycle into reset and the counters, which are held in reset for
  // eight cycles, never add an unknown sum. With a synchronous reset the
  // reset input's longest wire reached them and missed setup by 18.5 ps at
  // SS (sign-off SO22).
  logic [3:0] malformed_sum;
  logic [3:0] framing_sum;

  always_ff @(posedge clk) begin
    malformed_sum <= 4'($countones(malformed_events));
    framing_sum <= 4'($countones(framing_events));
  end

  // Count events, in register order
  logic [COUNTERS-1:0][3:0]  increment;
  logic [COUNTERS-1:0][15:0] counter;

  assign increment[0] = 4'(vcrc_event);
  assign increment[1] = malformed_sum;
  assign increment[2] = framing_sum;
  assign increment[3] = 4'(vl15_drop_event);
  assign increment[4] = 4'(desc_drop_event);
  assign increment[5] = 4'(stray_release_event);
  assign increment[6] = 4'(forced_write_event);
  assign increment[7] = 4'(packet_event);

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    logic [16:0] sum;

    assign sum = 17'(counter[i]) + 17'(increment[i]);

    // Saturate at all ones
    always_ff @(posedge clk) begin
      if (rst) begin
        counter[i] <= 16'd0;
      end else if (sum[16]) begin
        counter[i] <= 16'hFFFF;
      end else begin
        counter[i] <= sum[15:0];
      end
    end
  end

  // Select read data
  logic [31:0] read_data;
  logic [2:0]  counter_index;

  assign counter_index = 3'(request_addr - ADDR_COUNTER_FIRST);

  always_comb begin
    read_data = 32'd0;
    if (is_ctrl) begin
      read_data[0] = port_reset;
      read_data[2:1] = mode;
    end else if (is_vl_cfg) begin
      read_data[7:0] = vl_enable;
      read_data[10:8] = mtu;
      read_data[23:16] = pool_cap;
    end else if (is_status) begin
      read_data[0] = port_ready;
      read_data[7:4] = lane_locked;
      read_data[16:8] = free_blocks;
    end else if (is_counter) begin
      read_data[15:0] = counter[counter_index];
    end
  end

  // Response stage
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_done <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_done <= decision_valid;
      cfg_error <= decision_valid && decision_error;
      if (decision_valid && !decision_error && !request_write) begin
        cfg_rdata <= read_data;
      end else begin
        cfg_rdata <= 32'd0;
      end
    end
  end

endmodule
