// Four-state reset testbench of the cluster

`timescale 1ps / 1fs

// Declare a port's signals, with IDLE blocks on every lane and no read request
`define PORT_SIGNALS(n) \
  logic [255:0] lane_data_p``n; \
  logic [7:0]   lane_sync_p``n; \
  logic [3:0]   lane_valid_p``n; \
  wire          cred_valid_p``n; \
  wire  [1:0]   cred_subport_p``n; \
  wire  [3:0]   cred_vl_p``n; \
  wire  [11:0]  cred_limit_p``n; \
  logic         rdreq_valid_p``n; \
  logic [7:0]   rdreq_block_p``n; \
  logic [7:0]   rdreq_words_p``n; \
  logic         rdreq_release_p``n; \
  logic [1:0]   rdreq_subport_p``n; \
  logic [3:0]   rdreq_vl_p``n; \
  wire          rdrsp_valid_p``n; \
  wire  [255:0] rdrsp_data_p``n; \
  wire          rdrsp_last_p``n; \
  wire          desc_valid_p``n; \
  logic         desc_ready_p``n; \
  wire  [1:0]   desc_subport_p``n; \
  wire  [3:0]   desc_vl_p``n; \
  wire  [7:0]   desc_block_p``n; \
  wire  [12:0]  desc_bytes_p``n; \
  wire  [15:0]  desc_dlid_p``n; \
  wire          port_ready_p``n; \
  assign lane_data_p``n = {4{IDLE_BLOCK}}; \
  assign lane_sync_p``n = {4{SYNC_CONTROL}}; \
  assign lane_valid_p``n = 4'hF; \
  assign rdreq_valid_p``n = rdreq_valid[n]; \
  assign rdreq_block_p``n = 8'd0; \
  assign rdreq_words_p``n = 8'd1; \
  assign rdreq_release_p``n = 1'b0; \
  assign rdreq_subport_p``n = 2'd0; \
  assign rdreq_vl_p``n = 4'd0; \
  assign desc_ready_p``n = 1'b1;

// Check a port's valids and port_ready in every cycle, its other outputs while their valid is 1
`define PORT_CHECKS(n) \
  always @(negedge clk_core) begin \
    if (checking) begin \
      check_known(`"cred_valid_p``n`", $isunknown(cred_valid_p``n)); \
      check_known(`"rdrsp_valid_p``n`", $isunknown(rdrsp_valid_p``n)); \
      check_known(`"desc_valid_p``n`", $isunknown(desc_valid_p``n)); \
      check_known(`"port_ready_p``n`", $isunknown(port_ready_p``n)); \
      check_known(`"cred_subport_p``n`", cred_valid_p``n === 1'b1 && $isunknown(cred_subport_p``n)); \
      check_known(`"cred_vl_p``n`", cred_valid_p``n === 1'b1 && $isunknown(cred_vl_p``n)); \
      check_known(`"cred_limit_p``n`", cred_valid_p``n === 1'b1 && $isunknown(cred_limit_p``n)); \
      check_known(`"rdrsp_data_p``n`", rdrsp_valid_p``n === 1'b1 && $isunknown(rdrsp_data_p``n)); \
      check_known(`"rdrsp_last_p``n`", rdrsp_valid_p``n === 1'b1 && $isunknown(rdrsp_last_p``n)); \
      check_known(`"desc_subport_p``n`", desc_valid_p``n === 1'b1 && $isunknown(desc_subport_p``n)); \
      check_known(`"desc_vl_p``n`", desc_valid_p``n === 1'b1 && $isunknown(desc_vl_p``n)); \
      check_known(`"desc_block_p``n`", desc_valid_p``n === 1'b1 && $isunknown(desc_block_p``n)); \
      check_known(`"desc_bytes_p``n`", desc_valid_p``n === 1'b1 && $isunknown(desc_bytes_p``n)); \
      check_known(`"desc_dlid_p``n`", desc_valid_p``n === 1'b1 && $isunknown(desc_dlid_p``n)); \
      ready[n] = port_ready_p``n === 1'b1; \
    end \
  end

// Hold one partition's reset off, as a bad input for the self-test
`define HOLD_PORT_RESET(n) \
  initial begin \
    if ($value$plusargs("hold_port_reset=%d", hold_port_reset) && hold_port_reset == n) begin \
      $display("four_state_tb: bad input: reset of u_port%0d held off", n); \
      force dut.u_port``n.rst_n = 1'b1; \
    end \
  end

module four_state_tb;

  localparam real CORE_PERIOD = 969.697;
  localparam real FABRIC_PERIOD = 2000.0;
  localparam int PORTS = 8;
  localparam int RESET_CYCLES = 16;
  localparam int CORE_SETTLE_CYCLES = 40;
  localparam int ACCESS_TIMEOUT = 64;
  localparam int PROGRESS_CYCLES = 100;
  localparam logic [63:0] IDLE_BLOCK = 64'h1E;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h1C7E_0100;

  // The bench checks 3 top controls, 4 controls and 10 data outputs of each port, and
  // ahb_hrdata. scan_out is left out, because it carries chain data only in shift.
  localparam int CHECKED_OUTPUTS = 3 + PORTS * 14 + 1;

  // Clocks, resets and test pins
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [33:0] scan_in = '0;
  wire  [33:0] scan_out;
  wire         scan_phase;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(FABRIC_PERIOD / 2) clk_fabric = !clk_fabric;

  // AHB-Lite master with the cluster as its only slave
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  // Crossbar with no requests, taking every descriptor
  logic [PORTS-1:0] rdreq_valid = '0;

  `PORT_SIGNALS(0)
  `PORT_SIGNALS(1)
  `PORT_SIGNALS(2)
  `PORT_SIGNALS(3)
  `PORT_SIGNALS(4)
  `PORT_SIGNALS(5)
  `PORT_SIGNALS(6)
  `PORT_SIGNALS(7)

  igr_cluster dut (.*);

  // Bad inputs for the self-test
  int hold_port_reset = -1;
  int x_rdreq_valid = -1;

  `HOLD_PORT_RESET(0)
  `HOLD_PORT_RESET(1)
  `HOLD_PORT_RESET(2)
  `HOLD_PORT_RESET(3)
  `HOLD_PORT_RESET(4)
  `HOLD_PORT_RESET(5)
  `HOLD_PORT_RESET(6)
  `HOLD_PORT_RESET(7)

  // Output checks
  bit    checking = 1'b0;
  bit    read_phase = 1'b0;
  int    core_cycles = 0;
  int    unknown = 0;
  int    errors = 0;
  string reported [$];
  logic [PORTS-1:0] ready;

  // Report an output's first unknown value, and count every one
  function automatic void check_known(string name, bit is_unknown);
    bit seen;

    if (is_unknown) begin
      unknown++;
      seen = 1'b0;
      foreach (reported[index]) begin
        seen |= reported[index] == name;
      end
      if (!seen) begin
        reported.push_back(name);
        $display("four_state_tb: X on %s in core cycle %0d (%0t)", name, core_cycles, $realtime);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      core_cycles++;
      check_known("scan_phase", $isunknown(scan_phase));
      if (core_cycles % PROGRESS_CYCLES == 0) begin
        $display("four_state_tb: core cycle %0d, %0d unknown values so far", core_cycles, unknown);
      end
    end
  end

  always @(negedge clk_fabric) begin
    if (checking) begin
      check_known("ahb_hreadyout", $isunknown(ahb_hreadyout));
      check_known("ahb_hresp", $isunknown(ahb_hresp));
      check_known("ahb_hrdata", read_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && $isunknown(ahb_hrdata));
    end
  end

  `PORT_CHECKS(0)
  `PORT_CHECKS(1)
  `PORT_CHECKS(2)
  `PORT_CHECKS(3)
  `PORT_CHECKS(4)
  `PORT_CHECKS(5)
  `PORT_CHECKS(6)
  `PORT_CHECKS(7)

  // One AHB transfer, address phase then data phase, ended by ahb_hreadyout
  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits;

    ahb_hsel <= 1'b1;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    @(posedge clk_fabric);
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwdata <= wdata;
    read_phase <= !write;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < ACCESS_TIMEOUT);
    rdata = ahb_hrdata;
    error = ahb_hresp !== 1'b0;
    read_phase <= 1'b0;
    if (waits >= ACCESS_TIMEOUT) begin
      errors++;
      error = 1'b1;
      $display("four_state_tb: ERROR: AHB access to 0x%04h did not end in %0d cycles", address, ACCESS_TIMEOUT);
    end
  endtask

  // Reset, idle, release the ports, idle again
  int          idle_cycles = 300;
  logic [31:0] rdata;
  bit          error;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("x_rdreq_valid=%d", x_rdreq_valid));

    // Release the fabric reset on a fabric edge, and the core reset between edges,
    // since it is asynchronous
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_fabric);
        ahb_hresetn <= 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_core);
        #(CORE_PERIOD / 3);
        rst_core_n = 1'b1;
      end
    join
    $display("four_state_tb: resets held for %0d cycles of their clocks, both released by %0t", RESET_CYCLES, $realtime);
    checking = 1'b1;

    // Idle with every port held in its port reset
    repeat (idle_cycles) @(posedge clk_core);
    $display("four_state_tb: idle with the ports in port reset for %0d cycles", idle_cycles);
    repeat (CORE_SETTLE_CYCLES) @(posedge clk_fabric);

    // Read the cluster identifier
    @(posedge clk_fabric);
    ahb_access(1'b0, 16'h0000, 32'd0, rdata, error);
    if (error || rdata !== ID_VALUE) begin
      errors++;
      $display("four_state_tb: ERROR: ID read 0x%08h, error %0b", rdata, error);
    end

    // Clear PORT_RESET of every port, mode 4x
    for (int port = 0; port < PORTS; port++) begin
      ahb_access(1'b1, 16'h0400 * (port + 1), 32'd0, rdata, error);
      if (error) begin
        errors++;
        $display("four_state_tb: ERROR: CTRL write of port %0d ended with ERROR", port);
      end
    end
    repeat (8) @(posedge clk_core);
    $display("four_state_tb: ports released from port reset, port_ready %b", ready);
    if (ready !== '1) begin
      errors++;
      $display("four_state_tb: ERROR: not every port is ready");
    end

    // Put an unknown request on one port
    if (x_rdreq_valid >= 0) begin
      rdreq_valid[x_rdreq_valid] = 1'bx;
      $display("four_state_tb: bad input: rdreq_valid_p%0d unknown", x_rdreq_valid);
    end

    // Idle with every port running
    repeat (idle_cycles) @(posedge clk_core);
    $display("four_state_tb: idle with the ports ready for %0d cycles", idle_cycles);

    $display("four_state_tb: checked %0d outputs over %0d cycles, %0d unknown values on %0d outputs, %0d errors",
             CHECKED_OUTPUTS, core_cycles, unknown, reported.size(), errors);
    if (unknown == 0 && errors == 0) begin
      $display("four_state_tb: PASS");
    end else begin
      $display("four_state_tb: FAIL");
    end
    $finish;
  end

endmodule
