// Ingress cluster testbench
`timescale 1ns/1ps

module igr_cluster_tb;
  import igr_tb_pkg::*;

  // Clocks, resets and test pins
  logic clk_core = 0;
  logic clk_fabric = 0;
  logic rst_core_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [33:0] scan_in = '0;
  logic [33:0] scan_out;
  logic scan_phase;
  realtime core_half = 0.4848485;

  // AHB-Lite master
  logic ahb_hresetn = 0;
  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // Port signals
  logic [255:0] lane_data [PORTS];
  logic [7:0] lane_sync [PORTS];
  logic [3:0] lane_valid [PORTS];
  logic cred_valid [PORTS];
  logic [1:0] cred_subport [PORTS];
  logic [3:0] cred_vl [PORTS];
  logic [11:0] cred_limit [PORTS];
  logic rdreq_want [PORTS];
  logic rdreq_valid [PORTS];
  logic [7:0] rdreq_block [PORTS];
  logic [7:0] rdreq_words [PORTS];
  logic rdreq_release [PORTS];
  logic [1:0] rdreq_subport [PORTS];
  logic [3:0] rdreq_vl [PORTS];
  logic rdrsp_valid [PORTS];
  logic [255:0] rdrsp_data [PORTS];
  logic rdrsp_last [PORTS];
  logic desc_valid [PORTS];
  logic desc_ready [PORTS];
  logic [1:0] desc_subport [PORTS];
  logic [3:0] desc_vl [PORTS];
  logic [7:0] desc_block [PORTS];
  logic [12:0] desc_bytes [PORTS];
  logic [15:0] desc_dlid [PORTS];
  logic port_ready [PORTS];

  assign ahb_hready = ahb_hreadyout;

  // The crossbar never presents a request while port_ready is low
  for (genvar p = 0; p < PORTS; p++) begin : gen_request
    assign rdreq_valid[p] = rdreq_want[p] & port_ready[p];
  end

  igr_cluster dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_phase(scan_phase),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    // Port 0
    .lane_data_p0(lane_data[0]),
    .lane_sync_p0(lane_sync[0]),
    .lane_valid_p0(lane_valid[0]),
    .cred_valid_p0(cred_valid[0]),
    .cred_subport_p0(cred_subport[0]),
    .cred_vl_p0(cred_vl[0]),
    .cred_limit_p0(cred_limit[0]),
    .rdreq_valid_p0(rdreq_valid[0]),
    .rdreq_block_p0(rdreq_block[0]),
    .rdreq_words_p0(rdreq_words[0]),
    .rdreq_release_p0(rdreq_release[0]),
    .rdreq_subport_p0(rdreq_subport[0]),
    .rdreq_vl_p0(rdreq_vl[0]),
    .rdrsp_valid_p0(rdrsp_valid[0]),
    .rdrsp_data_p0(rdrsp_data[0]),
    .rdrsp_last_p0(rdrsp_last[0]),
    .desc_valid_p0(desc_valid[0]),
    .desc_ready_p0(desc_ready[0]),
    .desc_subport_p0(desc_subport[0]),
    .desc_vl_p0(desc_vl[0]),
    .desc_block_p0(desc_block[0]),
    .desc_bytes_p0(desc_bytes[0]),
    .desc_dlid_p0(desc_dlid[0]),
    .port_ready_p0(port_ready[0]),
    // Port 1
    .lane_data_p1(lane_data[1]),
    .lane_sync_p1(lane_sync[1]),
    .lane_valid_p1(lane_valid[1]),
    .cred_valid_p1(cred_valid[1]),
    .cred_subport_p1(cred_subport[1]),
    .cred_vl_p1(cred_vl[1]),
    .cred_limit_p1(cred_limit[1]),
    .rdreq_valid_p1(rdreq_valid[1]),
    .rdreq_block_p1(rdreq_block[1]),
    .rdreq_words_p1(rdreq_words[1]),
    .rdreq_release_p1(rdreq_release[1]),
    .rdreq_subport_p1(rdreq_subport[1]),
    .rdreq_vl_p1(rdreq_vl[1]),
    .rdrsp_valid_p1(rdrsp_valid[1]),
    .rdrsp_data_p1(rdrsp_data[1]),
    .rdrsp_last_p1(rdrsp_last[1]),
    .desc_valid_p1(desc_valid[1]),
    .desc_ready_p1(desc_ready[1]),
    .desc_subport_p1(desc_subport[1]),
    .desc_vl_p1(desc_vl[1]),
    .desc_block_p1(desc_block[1]),
    .desc_bytes_p1(desc_bytes[1]),
    .desc_dlid_p1(desc_dlid[1]),
    .port_ready_p1(port_ready[1]),
    // Port 2
    .lane_data_p2(lane_data[2]),
    .lane_sync_p2(lane_sync[2]),
    .lane_valid_p2(lane_valid[2]),
    .cred_valid_p2(cred_valid[2]),
    .cred_subport_p2(cred_subport[2]),
    .cred_vl_p2(cred_vl[2]),
    .cred_limit_p2(cred_limit[2]),
    .rdreq_valid_p2(rdreq_valid[2]),
    .rdreq_block_p2(rdreq_block[2]),
    .rdreq_words_p2(rdreq_words[2]),
    .rdreq_release_p2(rdreq_release[2]),
    .rdreq_subport_p2(rdreq_subport[2]),
    .rdreq_vl_p2(rdreq_vl[2]),
    .rdrsp_valid_p2(rdrsp_valid[2]),
    .rdrsp_data_p2(rdrsp_data[2]),
    .rdrsp_last_p2(rdrsp_last[2]),
    .desc_valid_p2(desc_valid[2]),
    .desc_ready_p2(desc_ready[2]),
    .desc_subport_p2(desc_subport[2]),
    .desc_vl_p2(desc_vl[2]),
    .desc_block_p2(desc_block[2]),
    .desc_bytes_p2(desc_bytes[2]),
    .desc_dlid_p2(desc_dlid[2]),
    .port_ready_p2(port_ready[2]),
    // Port 3
    .lane_data_p3(lane_data[3]),
    .lane_sync_p3(lane_sync[3]),
    .lane_valid_p3(lane_valid[3]),
    .cred_valid_p3(cred_valid[3]),
    .cred_subport_p3(cred_subport[3]),
    .cred_vl_p3(cred_vl[3]),
    .cred_limit_p3(cred_limit[3]),
    .rdreq_valid_p3(rdreq_valid[3]),
    .rdreq_block_p3(rdreq_block[3]),
    .rdreq_words_p3(rdreq_words[3]),
    .rdreq_release_p3(rdreq_release[3]),
    .rdreq_subport_p3(rdreq_subport[3]),
    .rdreq_vl_p3(rdreq_vl[3]),
    .rdrsp_valid_p3(rdrsp_valid[3]),
    .rdrsp_data_p3(rdrsp_data[3]),
    .rdrsp_last_p3(rdrsp_last[3]),
    .desc_valid_p3(desc_valid[3]),
    .desc_ready_p3(desc_ready[3]),
    .desc_subport_p3(desc_subport[3]),
    .desc_vl_p3(desc_vl[3]),
    .desc_block_p3(desc_block[3]),
    .desc_bytes_p3(desc_bytes[3]),
    .desc_dlid_p3(desc_dlid[3]),
    .port_ready_p3(port_ready[3]),
    // Port 4
    .lane_data_p4(lane_data[4]),
    .lane_sync_p4(lane_sync[4]),
    .lane_valid_p4(lane_valid[4]),
    .cred_valid_p4(cred_valid[4]),
    .cred_subport_p4(cred_subport[4]),
    .cred_vl_p4(cred_vl[4]),
    .cred_limit_p4(cred_limit[4]),
    .rdreq_valid_p4(rdreq_valid[4]),
    .rdreq_block_p4(rdreq_block[4]),
    .rdreq_words_p4(rdreq_words[4]),
    .rdreq_release_p4(rdreq_release[4]),
    .rdreq_subport_p4(rdreq_subport[4]),
    .rdreq_vl_p4(rdreq_vl[4]),
    .rdrsp_valid_p4(rdrsp_valid[4]),
    .rdrsp_data_p4(rdrsp_data[4]),
    .rdrsp_last_p4(rdrsp_last[4]),
    .desc_valid_p4(desc_valid[4]),
    .desc_ready_p4(desc_ready[4]),
    .desc_subport_p4(desc_subport[4]),
    .desc_vl_p4(desc_vl[4]),
    .desc_block_p4(desc_block[4]),
    .desc_bytes_p4(desc_bytes[4]),
    .desc_dlid_p4(desc_dlid[4]),
    .port_ready_p4(port_ready[4]),
    // Port 5
    .lane_data_p5(lane_data[5]),
    .lane_sync_p5(lane_sync[5]),
    .lane_valid_p5(lane_valid[5]),
    .cred_valid_p5(cred_valid[5]),
    .cred_subport_p5(cred_subport[5]),
    .cred_vl_p5(cred_vl[5]),
    .cred_limit_p5(cred_limit[5]),
    .rdreq_valid_p5(rdreq_valid[5]),
    .rdreq_block_p5(rdreq_block[5]),
    .rdreq_words_p5(rdreq_words[5]),
    .rdreq_release_p5(rdreq_release[5]),
    .rdreq_subport_p5(rdreq_subport[5]),
    .rdreq_vl_p5(rdreq_vl[5]),
    .rdrsp_valid_p5(rdrsp_valid[5]),
    .rdrsp_data_p5(rdrsp_data[5]),
    .rdrsp_last_p5(rdrsp_last[5]),
    .desc_valid_p5(desc_valid[5]),
    .desc_ready_p5(desc_ready[5]),
    .desc_subport_p5(desc_subport[5]),
    .desc_vl_p5(desc_vl[5]),
    .desc_block_p5(desc_block[5]),
    .desc_bytes_p5(desc_bytes[5]),
    .desc_dlid_p5(desc_dlid[5]),
    .port_ready_p5(port_ready[5]),
    // Port 6
    .lane_data_p6(lane_data[6]),
    .lane_sync_p6(lane_sync[6]),
    .lane_valid_p6(lane_valid[6]),
    .cred_valid_p6(cred_valid[6]),
    .cred_subport_p6(cred_subport[6]),
    .cred_vl_p6(cred_vl[6]),
    .cred_limit_p6(cred_limit[6]),
    .rdreq_valid_p6(rdreq_valid[6]),
    .rdreq_block_p6(rdreq_block[6]),
    .rdreq_words_p6(rdreq_words[6]),
    .rdreq_release_p6(rdreq_release[6]),
    .rdreq_subport_p6(rdreq_subport[6]),
    .rdreq_vl_p6(rdreq_vl[6]),
    .rdrsp_valid_p6(rdrsp_valid[6]),
    .rdrsp_data_p6(rdrsp_data[6]),
    .rdrsp_last_p6(rdrsp_last[6]),
    .desc_valid_p6(desc_valid[6]),
    .desc_ready_p6(desc_ready[6]),
    .desc_subport_p6(desc_subport[6]),
    .desc_vl_p6(desc_vl[6]),
    .desc_block_p6(desc_block[6]),
    .desc_bytes_p6(desc_bytes[6]),
    .desc_dlid_p6(desc_dlid[6]),
    .port_ready_p6(port_ready[6]),
    // Port 7
    .lane_data_p7(lane_data[7]),
    .lane_sync_p7(lane_sync[7]),
    .lane_valid_p7(lane_valid[7]),
    .cred_valid_p7(cred_valid[7]),
    .cred_subport_p7(cred_subport[7]),
    .cred_vl_p7(cred_vl[7]),
    .cred_limit_p7(cred_limit[7]),
    .rdreq_valid_p7(rdreq_valid[7]),
    .rdreq_block_p7(rdreq_block[7]),
    .rdreq_words_p7(rdreq_words[7]),
    .rdreq_release_p7(rdreq_release[7]),
    .rdreq_subport_p7(rdreq_subport[7]),
    .rdreq_vl_p7(rdreq_vl[7]),
    .rdrsp_valid_p7(rdrsp_valid[7]),
    .rdrsp_data_p7(rdrsp_data[7]),
    .rdrsp_last_p7(rdrsp_last[7]),
    .desc_valid_p7(desc_valid[7]),
    .desc_ready_p7(desc_ready[7]),
    .desc_subport_p7(desc_subport[7]),
    .desc_vl_p7(desc_vl[7]),
    .desc_block_p7(desc_block[7]),
    .desc_bytes_p7(desc_bytes[7]),
    .desc_dlid_p7(desc_dlid[7]),
    .port_ready_p7(port_ready[7])
  );

  localparam logic [31:0] TOP_ID = 32'h1C7E_0100;
  localparam logic [31:0] VL_CFG_RESET = 32'h0042_0501;
  localparam int CTRL = 'h00;
  localparam int VL_CFG = 'h04;
  localparam int STATUS = 'h08;
  localparam int SCRATCH = 'h08;
  localparam int COUNTERS = 'h10;

  xbar xb [PORTS];
  lane_tx tx [PORTS];
  string test_name;
  longint watchdog = 60000;
  longint test_start = 0;
  logic [127:0] case_mem [0:16383];

  // Outputs are judged only once the power-on reset has acted
  bit outputs_judged = 0;

  // Directed steps of the error run
  tb_step steps [PORTS][$];

  // Expected counters since the last core reset
  int expect_count [PORTS][8];
  int maybe_counter [PORTS];
  bit counts_exact [PORTS];
  bit [7:0] counter_free [PORTS];
  bit probe_armed [PORTS];
  bit invariant_failed [PORTS];
  bit ready_late [PORTS];
  longint forced_total;

  // AHB state
  bit ahb_strict = 1;
  int ahb_waits;
  longint ahb_address_fabric;
  longint core_release_fabric;
  logic hresetn_seen;
  int reset_edges;

  // Measurement windows
  bit window_on;
  longint window_words [PORTS];
  longint window_starved [PORTS];

  // Scan phase monitor
  bit scan_watch;
  longint scan_last = -1;
  int scan_pulses;
  int scan_slot = -1;
  logic scan_en_seen = 0;
  int scan_en_slot = 4;

  // Gated edges seen at the ports in test mode
  localparam int PERIOD_UNKNOWN = 0;
  localparam int PERIOD_SHIFT = 1;
  localparam int PERIOD_CAPTURE = 2;
  localparam int PERIOD_CLOSED = 3;
  int scan_period;
  int edge_period;
  int edge_slot;
  logic [321:0] outputs_seen [PORTS];
  int capture_edges [PORTS];

  // Clocks
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_half = period / 2.0;
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin
    #0.37;
    forever #1.0 clk_fabric = ~clk_fabric;
  end

  // Port models, one step per core cycle
  always @(posedge clk_core) begin
    logic [255:0] data;
    logic [7:0] sync;
    logic [3:0] valid;
    bit want;
    bit releases;
    bit ready;
    bit desc_ready_next;
    logic [7:0] block;
    logic [7:0] words;
    logic [1:0] subport;
    logic [3:0] vl;
    cycle++;
    for (int p = 0; p < PORTS; p++) begin
      if (!outputs_judged) begin
        lane_valid[p] <= '0;
        rdreq_want[p] <= 0;
        desc_ready[p] <= 0;
        continue;
      end
      ready = port_ready[p];
      tx[p].step(ready, cred_valid[p], cred_subport[p], cred_vl[p], cred_limit[p], data, sync, valid);
      lane_data[p] <= data;
      lane_sync[p] <= sync;
      lane_valid[p] <= valid;
      xb[p].step(ready, desc_valid[p], desc_subport[p], desc_vl[p], desc_block[p], desc_bytes[p],
                 desc_dlid[p], rdrsp_valid[p], rdrsp_data[p], rdrsp_last[p], want, block, words,
                 releases, subport, vl, desc_ready_next);
      rdreq_want[p] <= want;
      rdreq_block[p] <= block;
      rdreq_words[p] <= words;
      rdreq_release[p] <= releases;
      rdreq_subport[p] <= subport;
      rdreq_vl[p] <= vl;
      desc_ready[p] <= desc_ready_next;

      // Credits held plus blocks in use stay within the buffer
      if (tx[p].up && !tx[p].frozen && !invariant_failed[p]
          && tx[p].avail_sum() + xb[p].inuse > BLOCKS) begin
        fail($sformatf("port %0d: %0d credits held and %0d blocks in use exceed the buffer", p,
                       tx[p].avail_sum(), xb[p].inuse));
        invariant_failed[p] = 1;
      end

      if (window_on) begin
        if (rdrsp_valid[p]) window_words[p]++;
        if (xb[p].outstanding.size() == 0) window_starved[p]++;
      end
    end

    // A core reset takes port_ready low by its seventh edge, seen here at the eighth
    if (!rst_core_n && !tx[0].frozen) begin
      reset_edges++;
      if (reset_edges > READY_FALL_EDGES) begin
        for (int p = 0; p < PORTS; p++) begin
          if (port_ready[p] && !ready_late[p]) begin
            fail($sformatf("port %0d: port_ready still 1 %0d edges into a core reset", p, reset_edges - 1));
            ready_late[p] = 1;
          end
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (ready_late[p] && !port_ready[p]) begin
          $display("[%0d] port %0d: port_ready fell %0d edges into the core reset", cycle, p, reset_edges - 1);
          ready_late[p] = 0;
        end
      end
    end else begin
      reset_edges = 0;
    end

    // The tester changes scan_en only in the idle slot 4, in which no clock
    // gate is enabled, so a gated register first sees it two edges later.
    // The flow's two-cycle constraint on scan_en rests on this.
    if (!test_mode) scan_slot = -1;
    else if (scan_phase) scan_slot = 0;
    else if (scan_slot >= 0) scan_slot = scan_slot + 1;
    if (scan_en !== scan_en_seen && cycle > 0 && !(test_mode && scan_slot == 4))
      fail($sformatf("scan_en changed in slot %0d, not in the idle slot 4", scan_slot));
    scan_en_seen = scan_en;

    // scan_phase is one cycle in five while test_mode is 1, else 0
    if (scan_watch) begin
      if (scan_phase) begin
        if (!test_mode) fail("scan_phase is 1 with test_mode at 0");
        if (scan_last >= 0 && cycle - scan_last != 5)
          fail($sformatf("scan_phase pulses %0d cycles apart", cycle - scan_last));
        scan_last = cycle;
        scan_pulses++;
      end else if (scan_last >= 0 && cycle - scan_last > 5 && test_mode) begin
        fail("scan_phase missed a slot 0");
        scan_last = cycle;
      end
    end

    // A port's outputs move only on its gate's edges. In shift, gate n passes only the edge
    // that ends slot n mod 4. After a shift with scan_en at 0 at the end of slot 4, every gate
    // passes the edges that end slots 0 and 1, and then none until the next shift.
    if (scan_watch) begin
      for (int p = 0; p < PORTS; p++) begin
        logic [321:0] outputs;
        outputs = port_outputs(p);
        if (edge_period != PERIOD_UNKNOWN && outputs !== outputs_seen[p]) begin
          if (edge_period == PERIOD_CAPTURE && edge_slot <= 1)
            capture_edges[p]++;
          else if (edge_period != PERIOD_SHIFT || edge_slot != p % 4)
            fail($sformatf("port %0d: outputs moved on the edge that ends slot %0d %0s", p, edge_slot,
                           edge_period == PERIOD_SHIFT ? "of a shift period" : edge_period == PERIOD_CAPTURE
                           ? "of the capture period" : "after the capture period"));
        end
        outputs_seen[p] = outputs;
      end

      // Record this edge's slot and period
      edge_slot = scan_slot;
      edge_period = test_mode ? scan_period : PERIOD_UNKNOWN;
      if (!test_mode) begin
        scan_period = PERIOD_UNKNOWN;
      end else if (scan_slot == 4) begin
        if (scan_en) scan_period = PERIOD_SHIFT;
        else if (scan_period == PERIOD_SHIFT) scan_period = PERIOD_CAPTURE;
        else if (scan_period == PERIOD_CAPTURE) scan_period = PERIOD_CLOSED;
      end
    end

    if (cycle - test_start > watchdog) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
      finish_bench();
    end
  end

  // Slave outputs are idle while the fabric reset is applied
  longint fabric_cycle = 0;
  always @(posedge clk_fabric) begin
    hresetn_seen <= ahb_hresetn;
    fabric_cycle <= fabric_cycle + 1;
  end
  always @(negedge clk_fabric) begin
    if (hresetn_seen === 1'b0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("AHB slave not idle during the fabric reset");
  end

  function automatic void finish_bench();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Every output of a port
  function automatic logic [321:0] port_outputs(int port);
    return {port_ready[port], rdrsp_valid[port], rdrsp_last[port], rdrsp_data[port], desc_valid[port],
            desc_subport[port], desc_vl[port], desc_block[port], desc_bytes[port], desc_dlid[port],
            cred_valid[port], cred_subport[port], cred_vl[port], cred_limit[port]};
  endfunction

  function automatic int port_base(int port);
    return 'h400 * (port + 1);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // One AHB transfer, driven on falling edges; reset_release 1 lets go of the core reset, 2 of the
  // fabric reset, together with the address phase
  task automatic ahb_access(input bit write, input int address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error,
                            input int reset_release = 0);
    int waits;
    waits = 0;
    @(negedge clk_fabric);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = 16'(address);
    ahb_hwrite = write;
    ahb_hsize = size;
    if (reset_release == 2) ahb_hresetn = 1;
    if (reset_release == 1) begin
      rst_core_n = 1;
      core_release_fabric = fabric_cycle;
    end
    ahb_address_fabric = fabric_cycle + 1;
    @(negedge clk_fabric);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (!ahb_hreadyout) begin
      @(negedge clk_fabric);
      waits++;
      if (waits > 400) begin
        fail($sformatf("AHB access to %04h never ends", address));
        break;
      end
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    ahb_waits = waits;
    if (ahb_strict && !error && waits + 2 > AHB_ACCESS_CYCLES)
      fail($sformatf("AHB access to %04h took %0d cycles", address, waits + 2));
  endtask

  // Start a transfer and leave it waiting in its data phase
  task automatic ahb_start(input bit write, input int address, input logic [31:0] wdata);
    @(negedge clk_fabric);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = 16'(address);
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge clk_fabric);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
  endtask

  // Wait for the end of a transfer that ahb_start left in its data phase
  task automatic ahb_finish(output logic [31:0] rdata, output bit error);
    int waits;
    waits = 0;
    while (!ahb_hreadyout) begin
      @(negedge clk_fabric);
      waits++;
      if (waits > 400) begin
        fail("AHB access never ends");
        break;
      end
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
  endtask

  task automatic reg_write(int address, logic [31:0] value, bit expect_error = 0);
    logic [31:0] rdata;
    bit error;
    ahb_access(1, address, value, 3'd2, rdata, error);
    if (error != expect_error)
      fail($sformatf("AHB write %04h <= %08h ended %0s", address, value, error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_read(int address, output logic [31:0] value, input bit expect_error = 0);
    bit error;
    ahb_access(0, address, 0, 3'd2, value, error);
    if (error != expect_error)
      fail($sformatf("AHB read %04h ended %0s", address, error ? "ERROR" : "OKAY"));
  endtask

  // Power-on reset of both domains; returns once the fabric side sees the core domain
  task automatic power_on();
    rst_core_n = 0;
    ahb_hresetn = 0;
    cycles(16);
    outputs_judged = 1;
    #0.3;
    rst_core_n = 1;
    @(negedge clk_fabric);
    ahb_hresetn = 1;
    repeat (8) @(posedge clk_fabric);
    wait_core_visible();
  endtask

  // Read ID until the fabric side sees the core domain out of reset
  task automatic wait_core_visible();
    logic [31:0] value;
    bit error;
    int tries;
    ahb_strict = 0;
    tries = 0;
    do begin
      ahb_access(0, 'h00, 0, 3'd2, value, error);
      tries++;
    end while (error && tries < 50);
    ahb_strict = 1;
    if (error || value != TOP_ID) fail($sformatf("ID reads %08h after reset", value));
    $display("[%0d] core domain visible after %0d ID reads", cycle, tries);
  endtask

  // Configure a port and let it out of port reset
  task automatic setup_port(int port, int mode, logic [31:0] vl_cfg);
    tx[port].configure(mode, vl_cfg);
    if (vl_cfg != VL_CFG_RESET) reg_write(port_base(port) + VL_CFG, vl_cfg);
    reg_write(port_base(port) + CTRL, 32'(mode << 1));
  endtask

  // Wait for credit limits of every enabled pair on the ports in the mask
  task automatic bring_up(int mask, int timeout = 2500);
    longint start;
    bit done;
    start = cycle;
    do begin
      @(posedge clk_core);
      done = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (mask[p] && !(tx[p].up && tx[p].all_limits())) done = 0;
      end
      if (cycle - start > timeout) begin
        fail($sformatf("ports %02h: no credit limits after %0d cycles", mask, timeout));
        done = 1;
      end
    end while (!done);
    $display("[%0d] ports %02h have credit limits", cycle, mask);
  endtask

  task automatic wait_tx_idle(int timeout);
    longint start;
    bit done;
    start = cycle;
    do begin
      @(posedge clk_core);
      done = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (tx[p].up && tx[p].cred_stream && !tx[p].idle()) done = 0;
      end
      if (cycle - start > timeout) begin
        for (int p = 0; p < PORTS; p++) begin
          if (tx[p].up && tx[p].cred_stream && !tx[p].idle())
            fail($sformatf("port %0d: transmitter still busy", p));
        end
        done = 1;
      end
    end while (!done);
  endtask

  // Wait until no port has made a descriptor for `quiet` cycles
  task automatic wait_quiet(int quiet, int timeout);
    longint start;
    longint last;
    start = cycle;
    forever begin
      @(posedge clk_core);
      last = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (xb[p].last_desc_cycle > last) last = xb[p].last_desc_cycle;
        if (xb[p].outstanding.size() != 0) last = cycle;
      end
      if (cycle - last >= quiet) break;
      if (cycle - start > timeout) begin
        fail("traffic does not settle");
        break;
      end
    end
  endtask

  task automatic read_counters(int port, output int values [8]);
    logic [31:0] value;
    for (int i = 0; i < 8; i++) begin
      reg_read(port_base(port) + COUNTERS + 4 * i, value);
      values[i] = value[15:0];
    end
  endtask

  // Forget every expectation of the core domain after a core reset
  function automatic void core_domain_reset();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 8; i++) expect_count[p][i] = 0;
      xb[p].desc_since_core = 0;
      xb[p].extra_cycles = 0;
      xb[p].maybe_sent = 0;
      xb[p].maybe_delivered = 0;
      counts_exact[p] = 1;
    end
  endfunction

  // Check a port at rest: credits, free blocks, counters and read credits
  task automatic check_port(int port);
    logic [31:0] status;
    int values [8];
    int expected [8];
    if (tx[port].no_lock) begin
      if (tx[port].cred_stream || xb[port].desc_count != 0)
        fail($sformatf("port %0d: lanes skewed by more than the tolerance passed link or data packets",
                       port));
    end
    for (int s = 0; s < tx[port].subports; s++) begin
      for (int v = 0; v < 8; v++) begin
        if (tx[port].up && !tx[port].no_lock && tx[port].enabled(s, v)) begin
          if (!tx[port].limit_valid[s][v])
            fail($sformatf("port %0d: no credit limit for subport %0d VL %0d", port, s, v));
          else if (tx[port].avail(s, v) != tx[port].reserve())
            fail($sformatf("port %0d: %0d credits at rest on subport %0d VL %0d, reserve is %0d", port,
                           tx[port].avail(s, v), s, v, tx[port].reserve()));
        end
      end
    end
    reg_read(port_base(port) + STATUS, status);
    if (status[0] != tx[port].up)
      fail($sformatf("port %0d: STATUS port_ready %0d", port, status[0]));
    if (tx[port].up && status[16:8] != 256)
      fail($sformatf("port %0d: %0d free blocks at rest", port, status[16:8]));
    if (tx[port].up && !tx[port].no_lock && status[7:4] != 4'hF)
      fail($sformatf("port %0d: STATUS shows lanes locked %04b after traffic", port, status[7:4]));
    read_counters(port, values);
    for (int i = 0; i < 8; i++) expected[i] = expect_count[port][i];
    if (maybe_counter[port] >= 0)
      expected[maybe_counter[port]] += int'(xb[port].maybe_sent - xb[port].maybe_delivered);
    for (int i = 0; i < 6; i++) begin
      if (!counter_free[port][i] && values[i] != expected[i])
        fail($sformatf("port %0d: counter at %02h reads %0d, expected %0d", port, COUNTERS + 4 * i,
                       values[i], expected[i]));
    end
    if (counts_exact[port] ? values[CNT_PACKETS] != xb[port].desc_since_core
                           : values[CNT_PACKETS] < xb[port].desc_since_core)
      fail($sformatf("port %0d: CNT_PACKETS %0d, %0d descriptors taken", port, values[CNT_PACKETS],
                     xb[port].desc_since_core));
    if (counts_exact[port] && values[CNT_FORCED_WRITE] != xb[port].extra_cycles)
      fail($sformatf("port %0d: %0d forced writes but %0d cycles lost in responses", port,
                     values[CNT_FORCED_WRITE], xb[port].extra_cycles));
    forced_total += values[CNT_FORCED_WRITE];
    if (xb[port].credits != READ_CREDITS)
      fail($sformatf("port %0d: crossbar holds %0d read credits", port, xb[port].credits));
    void'(xb[port].lost());
    $display("[%0d] port %0d checked: %0d descriptors, %0d words read, counters %p", cycle, port,
             xb[port].desc_count, xb[port].read_words, values);
  endtask

  // Stop the sources, resynchronize the credits, read everything back and check every port. The
  // forced writes of every port since the last core reset are printed under the figure named.
  task automatic end_run(string forced_figure = "forced_writes");
    logic [31:0] value;
    $display("[%0d] draining", cycle);
    for (int p = 0; p < PORTS; p++) tx[p].stop_generators();
    for (int p = 0; p < PORTS; p++) begin
      xb[p].policy = POLICY_ONCE;
      xb[p].only_subport = -1;
      for (int s = 0; s < 4; s++) xb[p].hold_vls[s] = 0;
      xb[p].read_new_first = 0;
      xb[p].desc_mode = READY_ALWAYS;
    end
    wait_tx_idle(6000);
    for (int p = 0; p < PORTS; p++) begin
      if (tx[p].up) tx[p].fc_round(0);
    end
    wait_tx_idle(1000);
    wait_quiet(200, 6000);
    cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      if (!xb[p].drained()) fail($sformatf("port %0d: packets left unread", p));
      check_port(p);
    end

    // Top PORT_READY mirrors the ports
    reg_read('h04, value);
    for (int p = 0; p < PORTS; p++) begin
      if (value[p] != port_ready[p])
        fail($sformatf("port %0d: PORT_READY bit %0d with port_ready_p%0d at %0d", p, value[p], p,
                       port_ready[p]));
    end
    $display("FIGURE %s %0d", forced_figure, forced_total);
  endtask

  // Rows from the transmitter's framer against the reference model's
  task automatic check_frames();
    int i;
    int checked;
    $readmemh("tests/cases/frames.hex", case_mem);
    i = 0;
    checked = 0;
    while (case_mem[i][127:120] != 8'hFF) begin
      tb_packet packet;
      block_t rows[$];
      int width;
      int size;
      int end_row;
      logic [15:0] crc;
      packet = new;
      width = int'(case_mem[i][119:112]);
      packet.link = case_mem[i][104];
      size = int'(case_mem[i][15:0]);
      packet.data = new[size];
      for (int b = 0; b < size; b++) packet.data[b] = case_mem[i + 1 + b / 8][8 * (b % 8) +: 8];
      i += 1 + (size + 7) / 8;
      crc = packet.crc(size - 2);
      if ({packet.data[size - 1], packet.data[size - 2]} != crc)
        fail($sformatf("frame case at %0d: CRC %04h differs from the model", i, crc));
      rows = frame_packet(packet, width, end_row);
      foreach (rows[r]) begin
        if (case_mem[i][127:120] != 8'h03 || case_mem[i][65:0] != rows[r])
          fail($sformatf("frame case at %0d: block %0d is %017h, model %017h", i, r, rows[r],
                         case_mem[i][65:0]));
        i++;
      end
      if (case_mem[i][127:120] == 8'h03) fail($sformatf("frame case at %0d: model has more rows", i));
      while (case_mem[i][127:120] == 8'h03) i++;
      checked++;
    end
    $display("[%0d] %0d framing vectors match the reference model", cycle, checked);
  endtask

  // Register script from the reference model
  task automatic run_register_script();
    int i;
    int count;
    $readmemh("tests/cases/regs.hex", case_mem);
    i = 0;
    count = 0;
    while (case_mem[i][127:120] != 8'hFF) begin
      logic [127:0] entry;
      logic [31:0] rdata;
      bit error;
      entry = case_mem[i];
      ahb_access(entry[112], int'(entry[111:96]), entry[95:64], entry[116:114], rdata, error);
      if (error != entry[113])
        fail($sformatf("register %s %04h: %s, model says %s", entry[112] ? "write" : "read",
                       entry[111:96], error ? "ERROR" : "OKAY", entry[113] ? "ERROR" : "OKAY"));
      else if (!entry[112] && !error && (rdata & entry[31:0]) != (entry[63:32] & entry[31:0]))
        fail($sformatf("register read %04h: %08h, model %08h (mask %08h)", entry[111:96], rdata,
                       entry[63:32], entry[31:0]));
      i++;
      count++;
    end
    $display("[%0d] %0d register accesses match the reference model", cycle, count);
  endtask

  function automatic tb_step step_of(int port, int number);
    while (steps[port].size() < number) begin
      tb_step step;
      step = new;
      step.number = steps[port].size() + 1;
      steps[port].push_back(step);
    end
    return steps[port][number - 1];
  endfunction

  // Directed packets and steps of the error run. Step 0 goes to the framer at once.
  task automatic load_directed();
    int i;
    int loaded;
    $readmemh("tests/cases/errors.hex", case_mem);
    i = 0;
    loaded = 0;
    while (case_mem[i][127:120] != 8'hFF) begin
      logic [127:0] entry;
      int port;
      int subport;
      int step;
      entry = case_mem[i];
      port = int'(entry[119:116]);
      subport = int'(entry[115:114]);
      step = int'(entry[63:56]);
      if (entry[127:120] inside {8'h10, 8'h11, 8'h51}) begin
        tb_packet packet;
        int size;
        packet = new;
        size = int'(entry[15:0]);
        packet.data = new[size];
        for (int b = 0; b < size; b++) packet.data[b] = case_mem[i + 1 + b / 8][8 * (b % 8) +: 8];
        if (entry[127:120] != 8'h11) begin
          packet.vl = int'(entry[111:108]);
          packet.charge_vl = entry[104] ? packet.vl : -1;
          packet.flags = int'(entry[103:96]);
          packet.outcome = int'(entry[95:88]);
          packet.cut = int'(entry[47:32]);
          packet.dlid = int'(entry[31:16]);
        end else begin
          packet.link = 1;
        end
        packet.subport = subport;
        if (step != 0) begin
          tb_step owner;
          owner = step_of(port, step);
          if (entry[127:120] == 8'h51) owner.packets.push_back(packet);
          else owner.directed[subport].push_back(packet);
        end else begin
          tx[port].directed[subport].push_back(packet);
        end
        loaded++;
        i += 1 + (size + 7) / 8;
      end else if (entry[127:120] == 8'h50) begin
        tb_step script;
        script = step_of(port, step);
        script.realign = entry[96];
        script.marker = entry[47:32] == 16'hFFFF ? -1 : int'(entry[47:32]);
        script.row_count = int'(entry[15:0]);
        for (int r = 0; r < int'(entry[15:0]); r++) begin
          for (int l = 0; l < 4; l++) script.lanes[l].push_back(case_mem[i + 1 + 4 * r + l][65:0]);
        end
        i += 1 + 4 * int'(entry[15:0]);
      end else begin
        if (entry[127:120] == 8'h12) begin
          tb_packet packet;
          packet = new;
          packet.link = 1;
          packet.fc_vl = int'(entry[111:108]);
          packet.fc_op = int'(entry[103:96]);
          packet.model_fctbs = int'(entry[11:0]);
          tx[port].directed[subport].push_back(packet);
          loaded++;
        end else if (entry[127:120] == 8'h20) begin
          if (entry[111:104] != CNT_PACKETS) expect_count[port][entry[106:104]] = int'(entry[15:0]);
        end else if (entry[127:120] == 8'h52) begin
          step_of(port, step).counts[entry[106:104]] = int'(entry[15:0]);
        end else if (entry[127:120] == 8'h53) begin
          setup_port(port, int'(entry[115:114]), entry[31:0]);
        end
        i++;
      end
    end
    $display("[%0d] %0d directed packets loaded", cycle, loaded);
  endtask

  function automatic bit port_at_rest(int port);
    return tx[port].idle() && xb[port].drained() && xb[port].awaiting.size() == 0;
  endfunction

  // Counters, free blocks and credits of a port at rest after a step
  task automatic check_step(int port, tb_step step, int start_counts [8]);
    int values [8];
    logic [31:0] status;
    read_counters(port, values);
    for (int i = 0; i < 6; i++) begin
      if (values[i] - start_counts[i] != step.counts[i])
        fail($sformatf("port %0d step %0d: counter at %02h rose by %0d, the model gives %0d", port,
                       step.number, COUNTERS + 4 * i, values[i] - start_counts[i], step.counts[i]));
    end
    reg_read(port_base(port) + STATUS, status);
    if (status[16:8] != 256)
      fail($sformatf("port %0d step %0d: %0d free blocks at rest", port, step.number, status[16:8]));
    for (int s = 0; s < tx[port].subports; s++) begin
      for (int v = 0; v < 8; v++) begin
        if (tx[port].enabled(s, v) && tx[port].avail(s, v) != tx[port].reserve())
          fail($sformatf("port %0d step %0d: %0d credits at rest on subport %0d VL %0d, reserve is %0d",
                         port, step.number, tx[port].avail(s, v), s, v, tx[port].reserve()));
      end
    end
    step.checked = 1;
    $display("[%0d] port %0d step %0d checked: framing +%0d, malformed +%0d, VCRC +%0d, %0d free blocks",
             cycle, port, step.number, values[CNT_FRAMING] - start_counts[CNT_FRAMING],
             values[CNT_MALFORMED] - start_counts[CNT_MALFORMED], values[CNT_VCRC] - start_counts[CNT_VCRC],
             status[16:8]);
  endtask

  // Play each port's steps in order, one at a time, with the ports side by side. A port takes
  // its next step 100 cycles after it came to rest. Packet steps wait until every port's raw
  // rows are checked, so that an RTL assertion on a runaway packet, which ends the run, does
  // not hide the framing counts.
  task automatic play_steps(int timeout);
    int next [PORTS];
    bit open [PORTS];
    longint rest [PORTS];
    int start_counts [PORTS][8];
    tb_step step;
    longint start;
    bit done;
    int raw_left;
    start = cycle;
    for (int p = 0; p < PORTS; p++) begin
      next[p] = 0;
      open[p] = 0;
      rest[p] = cycle;
    end
    do begin
      cycles(1);
      done = 1;
      raw_left = 0;
      for (int p = 0; p < PORTS; p++) begin
        foreach (steps[p][k]) begin
          if (steps[p][k].raw() && !steps[p][k].checked) raw_left++;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (!open[p] && next[p] == steps[p].size()) continue;
        done = 0;
        if (!port_at_rest(p)) begin
          rest[p] = cycle;
          continue;
        end
        if (cycle - rest[p] < 100) continue;

        // Check the step that is over, then resend the credit counts so that a credit lost
        // in one step shows in that step alone
        if (open[p]) begin
          check_step(p, steps[p][next[p] - 1], start_counts[p]);
          if (!steps[p][next[p] - 1].raw()) tx[p].fc_round(0);
          open[p] = 0;
          rest[p] = cycle;
          if (next[p] == steps[p].size() && steps[p][0].raw()) begin
            $display("[%0d] port %0d: traffic after its last raw rows", cycle, p);
            for (int s = 0; s < tx[p].subports; s++) tx[p].generate_on(s, 1, 2, 60, 12);
          end
          continue;
        end

        // Start the next
        step = steps[p][next[p]];
        if (!step.raw() && raw_left != 0) continue;
        read_counters(p, start_counts[p]);
        if (step.raw()) begin
          tx[p].scripts.push_back(step);
        end else begin
          for (int s = 0; s < 4; s++) begin
            foreach (step.directed[s][k]) tx[p].directed[s].push_back(step.directed[s][k]);
          end
        end
        $display("[%0d] port %0d step %0d starts", cycle, p, next[p] + 1);
        next[p]++;
        open[p] = 1;
        rest[p] = cycle;
      end
      if (cycle - start > timeout) begin
        fail($sformatf("directed steps not over after %0d cycles", timeout));
        done = 1;
      end
    end while (!done);
  endtask

  // Arm a probe read for the first cycle after the port comes back
  task automatic arm_probe(int port);
    if (port_ready[port]) xb[port].probe_on_fall = 1;
    else xb[port].probe(0, 1);
    probe_armed[port] = 1;
  endtask

  function automatic void check_probe(int port);
    if (!probe_armed[port]) return;
    if (xb[port].probe_taken != xb[port].ready_rise)
      fail($sformatf("port %0d: probe read taken at %0d, port_ready rose at %0d", port,
                     xb[port].probe_taken, xb[port].ready_rise));
    if (xb[port].probe_answered < 0)
      fail($sformatf("port %0d: probe read in the first ready cycle not answered", port));
    probe_armed[port] = 0;
  endfunction

  task automatic check_free_blocks();
    logic [31:0] status;
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_base(p) + STATUS, status);
      if (status[16:8] > 256) fail($sformatf("port %0d: STATUS shows %0d free blocks", p, status[16:8]));
    end
  endtask

  // Traffic of every mode for the reset runs. Port 3 enables every VL in 2x, and port 7 leaves
  // VL0 off, so the credit rotation has to come back to a pair above the lowest index.
  task automatic mixed_traffic(bit port0_1x = 0);
    int modes [PORTS] = '{0, 0, 1, 1, 2, 2, 2, 2};
    logic [31:0] configs [PORTS] = '{32'h0042_0503, 32'h0042_0501, 32'h0042_0403, 32'h0042_02FF,
                                     32'h0014_0101, 32'h0042_0201, 32'h0014_0103, 32'h0042_0106};
    if (port0_1x) begin
      modes[0] = 2;
      configs[0] = 32'h0014_0101;
    end
    for (int p = 0; p < PORTS; p++) begin
      setup_port(p, modes[p], configs[p]);
      for (int s = 0; s < tx[p].subports; s++) begin
        case (modes[p])
          0: tx[p].generate_on(s, configs[p][7:0], 2, p == 1 ? 1055 : 200, -1);
          1: tx[p].generate_on(s, configs[p][7:0], 2, 120, -1);
          default: tx[p].generate_on(s, configs[p][7:0], 2, 40, -1);
        endcase
      end
    end
    xb[1].policy = POLICY_BUSY;
    xb[1].hold = 3;
    xb[2].desc_mode = READY_STALL;
    xb[6].desc_mode = READY_STALL;
  endtask

  // Runs

  task automatic run_workload();
    int worst;
    int window;
    watchdog = 20000;
    power_on();
    for (int p = 0; p < PORTS; p++) begin
      setup_port(p, 2, 32'h0042_0101);
      for (int s = 0; s < 4; s++) tx[p].generate_on(s, 1, 2, 2, -1);
      xb[p].policy = POLICY_BUSY;
      xb[p].hold = 16;
    end
    bring_up(8'hFF);
    cycles(600);
    window = 3000;
    window_on = 1;
    $display("[%0d] power window start %0.3f ns", cycle, $realtime);
    $display("FIGURE power_window_start_ns %0.3f", $realtime);
    cycles(window);
    window_on = 0;
    $display("[%0d] power window end %0.3f ns", cycle, $realtime);
    $display("FIGURE power_window_end_ns %0.3f", $realtime);
    worst = 1000000;
    for (int p = 0; p < PORTS; p++) begin
      int rate;
      rate = int'(window_words[p] * 1000 / window);
      $display("[%0d] port %0d read %0d words in %0d cycles, %0d cycles without a read pending",
               cycle, p, window_words[p], window, window_starved[p]);
      if (window_starved[p] != 0)
        fail($sformatf("port %0d: read not always pending in the measurement window", p));
      if (rate < worst) worst = rate;
    end
    $display("FIGURE read_words_per_kcycle %0d", worst);
    end_run();
  endtask

  // Check the descriptor delay after the end block. With ready held at 1 it varies only by the
  // write wait, which is 1 to WRITE_WAIT_LIMIT cycles.
  function automatic int latency_spread(int port);
    longint low;
    longint high;
    low = 1000000;
    high = 0;
    foreach (xb[port].latencies[i]) begin
      if (xb[port].latencies[i] < low) low = xb[port].latencies[i];
      if (xb[port].latencies[i] > high) high = xb[port].latencies[i];
    end
    $display("[%0d] port %0d descriptor latency %0d to %0d cycles after the end block over %0d packets",
             cycle, port, low, high, xb[port].latencies.size());
    if (xb[port].latencies.size() == 0) begin
      fail($sformatf("port %0d: no descriptor latency measured", port));
      return 0;
    end
    if (high - low > WRITE_WAIT_LIMIT - 1)
      fail($sformatf("port %0d: a descriptor came %0d cycles later than the quickest, the write bound allows %0d",
                     port, high - low, WRITE_WAIT_LIMIT - 1));
    return int'(high - low);
  endfunction

  task automatic run_saturation();
    longint start_words [PORTS];
    int worst;
    int spread;
    int window;
    watchdog = 20000;
    power_on();
    for (int p = 0; p < PORTS; p++) begin
      setup_port(p, 0, 32'h0042_0507);
      tx[p].saturate = 1;
      tx[p].generate_on(0, 7, 2, 1055, -1);
      xb[p].policy = POLICY_BUSY;
      xb[p].hold = 2;
    end
    bring_up(8'hFF);
    cycles(500);
    window = 4000;
    for (int p = 0; p < PORTS; p++) start_words[p] = xb[p].desc_words;
    cycles(window);
    worst = 1000000;
    for (int p = 0; p < PORTS; p++) begin
      int rate;
      rate = int'((xb[p].desc_words - start_words[p]) * 1000 / window);
      $display("[%0d] port %0d wrote %0d words a kcycle", cycle, p, rate);
      if (rate < worst) worst = rate;
    end
    $display("FIGURE write_words_per_kcycle %0d", worst);
    end_run("saturation_forced_writes");

    // Every word is written within the write-queue bound of the quickest packet
    spread = 0;
    for (int p = 0; p < PORTS; p++) begin
      int port_spread;
      port_spread = latency_spread(p);
      if (port_spread > spread) spread = port_spread;
    end
    $display("FIGURE descriptor_latency_spread %0d", spread);
  endtask

  task automatic run_max_packets();
    tb_packet bad;
    longint start_words [PORTS];
    longint start_cycle;
    int worst;
    longint waits;
    watchdog = 15000;
    power_on();
    for (int p = 0; p < PORTS; p++) begin
      setup_port(p, 0, VL_CFG_RESET);
      tx[p].generate_on(0, 1, 1055, 1055, -1);
    end
    bring_up(8'hFF);
    cycles(300);

    // A 4 KB packet with a bad VCRC in the middle of the flow on port 3
    bad = data_packet(0, 16'h3F00, 1055, 77);
    bad.data[2000] ^= 8'h40;
    bad.charge_vl = 0;
    bad.outcome = DROP_VCRC;
    tx[3].directed[0].push_back(bad);
    expect_count[3][CNT_VCRC]++;

    start_cycle = cycle;
    for (int p = 0; p < PORTS; p++) start_words[p] = xb[p].desc_words;
    for (int p = 0; p < PORTS; p++) tx[p].credit_wait[0] = 0;
    cycles(2400);
    worst = 1000000;
    waits = 0;
    for (int p = 0; p < PORTS; p++) begin
      int rate;
      rate = int'((xb[p].desc_words - start_words[p]) * 1000 / (cycle - start_cycle));
      if (rate < worst) worst = rate;
      waits += tx[p].credit_wait[0];
    end
    $display("FIGURE max_packet_write_words_per_kcycle %0d", worst);
    $display("FIGURE max_packet_credit_wait_cycles %0d", waits / PORTS);
    end_run();

    // Every word of the 4x flows is written within the write-queue bound
    for (int p = 0; p < PORTS; p++) void'(latency_spread(p));
  endtask

  task automatic run_skew();
    int skews [PORTS][4] = '{'{0, 1, 2, 0}, '{2, 2, 0, 1}, '{2, 0, 2, 0}, '{0, 3, 0, 0},
                             '{0, 2, 1, 0}, '{2, 0, 0, 2}, '{2, 1, 0, 2}, '{2, 2, 0, 0}};
    watchdog = 20000;
    power_on();
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < 4; l++) tx[p].skew[l] = skews[p][l];
      if (p < 4) begin
        setup_port(p, 0, 32'h0042_0503);
        if (p != 3) tx[p].generate_on(0, 3, 2, p == 0 ? 1055 : 300, 60);
      end else begin
        setup_port(p, 1, 32'h0042_0403);
        tx[p].generate_on(0, 3, 2, 200, 50);
        tx[p].generate_on(1, 3, 2, 200, 50);
      end
      xb[p].desc_mode = p % 2 ? READY_STALL : READY_ALWAYS;
    end

    // Port 3 is one block beyond the tolerated skew and sends link packets only
    tx[3].no_lock = 1;
    counter_free[3][CNT_FRAMING] = 1;
    bring_up(8'hF7);

    // Carry the packets across several alignment markers
    wait_tx_idle(15000);
    $display("[%0d] skew traffic sent", cycle);

    // Port 1: lane 2 slips one block behind on an idle link. The next marker finds it late, so
    // the subport loses alignment once, counts one framing error and realigns on that marker.
    tx[1].stopped = 1;
    cycles(10);
    tx[1].skew[2]++;
    expect_count[1][CNT_FRAMING]++;
    begin
      int countdown;
      countdown = tx[1].am_countdown;
      while (tx[1].am_countdown <= countdown) begin
        countdown = tx[1].am_countdown;
        cycles(1);
      end
    end
    cycles(20);
    $display("[%0d] port 1 lane 2 slipped before the marker", cycle);
    tx[1].stopped = 0;
    tx[1].generate_on(0, 3, 2, 300, 10);
    wait_tx_idle(4000);
    end_run();
  endtask

  // Ports from first to last hold unread one-block packets of VL0 in 1x, with a pool cap above
  // the pool, and three VL15 packets on every subport. Once every credit is used the whole
  // buffer is in use, so every free map has run dry. Read it all back afterwards.
  task automatic check_full(int first, int last);
    logic [31:0] status;
    for (int p = first; p <= last; p++) begin
      int vl15;
      vl15 = 0;
      foreach (xb[p].stored[k]) begin
        if (xb[p].stored[k].vl == 15) vl15++;
      end
      for (int s = 0; s < 4; s++) begin
        if (tx[p].avail(s, 0) != 0)
          fail($sformatf("port %0d: %0d credits left on subport %0d with the pool used up", p,
                         tx[p].avail(s, 0), s));
      end
      reg_read(port_base(p) + STATUS, status);
      $display("[%0d] port %0d holds %0d packets, %0d of VL15, with %0d free blocks", cycle, p,
               xb[p].stored.size(), vl15, status[16:8]);
      if (vl15 != 12) fail($sformatf("port %0d: %0d VL15 packets stored of 12", p, vl15));
      if (status[16:8] != 0) fail($sformatf("port %0d: %0d free blocks in a full buffer", p, status[16:8]));
      xb[p].policy = POLICY_ONCE;
    end
  endtask

  // With the descriptor queue held full, five-block packets that start in the same row on all
  // four 1x subports reach the buffer in consecutive cycles and are dropped one behind the
  // other. Each drop records the chain before it in its own last block before any block of
  // that chain is walked, so the walker follows three records of five blocks left.
  task automatic drop_four_chains(int port);
    tb_packet chains [4];
    bit ready;
    maybe_counter[port] = CNT_DESC_DROP;
    tx[port].outcome_default = MAYBE;
    for (int s = 0; s < 4; s++) begin
      foreach (tx[port].queue[s][0][k]) tx[port].queue[s][0][k].outcome = MAYBE;
    end
    xb[port].desc_mode = READY_HOLD;
    cycles(100);
    tx[port].stopped = 1;
    ready = 0;
    for (int k = 0; k < 400 && !ready; k++) begin
      cycles(1);
      ready = 1;
      for (int s = 0; s < 4; s++) begin
        if (tx[port].rows[s].size() != 0 || tx[port].avail(s, 0) < 10) ready = 0;
      end
    end
    if (!ready) fail($sformatf("port %0d: subports not idle with a five-block packet's credits", port));
    for (int s = 0; s < 4; s++) begin
      chains[s] = data_packet(0, 16'h4E00, 150, s);
      chains[s].charge_vl = 0;
      chains[s].outcome = MAYBE;
      tx[port].directed[s].push_back(chains[s]);
    end
    tx[port].stopped = 0;
    for (int k = 0; k < 300 && chains[3].t_end < 0; k++) cycles(1);
    cycles(50);
    $display("[%0d] port %0d: four five-block packets ended at %0d %0d %0d %0d with the descriptor queue held",
             cycle, port, chains[0].t_end, chains[1].t_end, chains[2].t_end, chains[3].t_end);
    xb[port].desc_mode = READY_ALWAYS;
    cycles(150);
    tx[port].outcome_default = STORED;
  endtask

  task automatic run_drain();
    int worst;
    logic [31:0] value;
    watchdog = 20000;
    power_on();
    for (int p = 0; p < PORTS; p++) begin
      if (p < 4) begin
        setup_port(p, 2, 32'h0014_0101);
        for (int s = 0; s < 4; s++) tx[p].generate_on(s, 1, 2, 2, -1);
        xb[p].policy = POLICY_BUSY;
        xb[p].hold = 4;
        xb[p].only_subport = 0;
        xb[p].check_banks = 1;
      end else begin
        setup_port(p, 2, 32'h00FF_0201);
        xb[p].policy = POLICY_NONE;
        for (int s = 0; s < 4; s++) begin
          tx[p].generate_on(s, 1, 2, 2, -1);
          for (int k = 0; k < 3; k++) begin
            tb_packet packet;
            packet = data_packet(15, 16'h4D00 + k, 2, k);
            tx[p].directed[s].push_back(packet);
          end
        end
      end
    end
    bring_up(8'hFF);
    worst = 1000000;
    for (int phase = 0; phase < 4; phase++) begin
      for (int p = 0; p < 4; p++) begin
        xb[p].only_subport = phase;
        window_words[p] = 0;
        window_starved[p] = 0;
      end
      cycles(150);
      window_on = 1;
      cycles(600);
      window_on = 0;
      if (phase == 0) check_full(4, 7);
      if (phase == 1) drop_four_chains(6);
      for (int p = 0; p < 4; p++) begin
        int rate;
        rate = int'(window_words[p] * 1000 / 600);
        $display("[%0d] port %0d draining subport %0d: %0d words a kcycle, %0d cycles idle", cycle, p,
                 phase, rate, window_starved[p]);
        if (window_starved[p] != 0)
          fail($sformatf("port %0d: read not always pending while draining subport %0d", p, phase));
        if (rate < worst) worst = rate;
      end
    end
    $display("FIGURE drain_read_words_per_kcycle %0d", worst);

    // Successive one-word packets of one subport sit in successive banks, so no write is forced
    // from the core reset on
    for (int p = 0; p < 4; p++) begin
      reg_read(port_base(p) + COUNTERS + 4 * CNT_FORCED_WRITE, value);
      $display("[%0d] port %0d: %0d forced writes while draining one subport at a time", cycle, p,
               int'(value[15:0]));
      if (value[15:0] != 0)
        fail($sformatf("port %0d: %0d forced writes in a one-subport drain of one-word packets", p,
                       int'(value[15:0])));
    end
    end_run();

    // Port 6 dropped packets on purpose, so it has no exact word count
    for (int p = 4; p < PORTS; p++) begin
      if (p != 6 && tx[p].words_started != xb[p].desc_words)
        fail($sformatf("port %0d: %0d words sent, %0d stored", p, tx[p].words_started, xb[p].desc_words));
    end
  endtask

  // Blocks held by each pair from the stored packets
  function automatic int held_blocks(int port, int subport, int vl);
    int total;
    total = 0;
    foreach (xb[port].stored[i]) begin
      if ((subport < 0 || xb[port].stored[i].subport == subport)
          && (vl < 0 || xb[port].stored[i].vl == vl))
        total += xb[port].stored[i].blocks();
    end
    return total;
  endfunction

  // Blocks of packets whose release read has not yet returned its last word
  function automatic int releasing_blocks(int port);
    int total;
    total = 0;
    foreach (xb[port].outstanding[i]) begin
      if (xb[port].outstanding[i].releases && xb[port].outstanding[i].packet != null)
        total += xb[port].outstanding[i].packet.blocks();
    end
    return total;
  endfunction

  task automatic run_pool();
    int totals [PORTS];
    int vl15_stored [4];
    int avail_expect [int];
    int overrun_kept;
    int overrun_left;
    int overrun_count;
    int forced_before;
    logic [31:0] value;
    tb_packet kept;
    int i;
    watchdog = 30000;
    power_on();
    for (int p = 0; p < PORTS; p++) totals[p] = -1;
    overrun_kept = -1;
    overrun_left = -1;
    $readmemh("tests/cases/pool.hex", case_mem);
    i = 0;
    while (case_mem[i][127:120] != 8'hFF) begin
      logic [127:0] entry;
      int port;
      entry = case_mem[i];
      port = int'(entry[119:116]);
      case (entry[127:120])
        8'h40: begin
          int mode;
          mode = int'(entry[115:114]);
          setup_port(port, mode, {8'h0, entry[95:88], 5'h0, entry[98:96], entry[111:104]});
          xb[port].policy = POLICY_NONE;
          if (entry[87:80] == 3) begin
            tx[port].generate_on(0, 1, int'(entry[15:0]) / 4, int'(entry[15:0]) / 4, -1);
          end else if (entry[87:80] != 5) begin
            for (int s = 0; s < tx[port].subports; s++)
              tx[port].generate_on(s, int'(entry[111:104]), 2, 2, -1);
          end
        end
        8'h42: totals[port] = int'(entry[15:0]);
        8'h43: avail_expect[int'(entry[47:32])] = int'(entry[15:0]);
        8'h44: vl15_stored[entry[115:114]] = int'(entry[15:0]);
        8'h45: begin
          overrun_kept = int'(entry[15:0]);
          overrun_left = int'(entry[43:32]);
        end
        default: ;
      endcase
      i++;
    end

    // Port 3 keeps three maximum packets of its only active VL
    xb[3].policy = POLICY_BUSY;
    xb[3].hold = 3;

    // Port 5: subport 0 VL 0 overruns its credits and is not read, the other pairs keep theirs
    if (overrun_kept < 0) fail("pool cases hold no overrun record");
    tx[5].ignore_vls[0] = 1;
    maybe_counter[5] = CNT_MALFORMED;
    xb[5].policy = POLICY_ONCE;
    xb[5].hold_vls[0] = 1;

    // Ports 6 and 7 carry ordinary traffic
    for (int p = 6; p < PORTS; p++) begin
      setup_port(p, 1, 32'h0042_0403);
      tx[p].generate_on(0, 3, 2, 200, -1);
      tx[p].generate_on(1, 3, 2, 200, -1);
    end
    bring_up(8'hFF);
    cycles(200);
    tx[5].generate_on(0, 3, 2, 2, -1);
    tx[5].generate_on(1, 3, 2, 95, -1);

    // Fill: every pair takes what the pool gives it
    cycles(2500);
    for (int p = 0; p < 6; p++) begin
      if (p != 3) tx[p].stop_generators();
    end
    cycles(400);
    for (int p = 0; p < 6; p++) begin
      if (p == 3 || totals[p] < 0) continue;
      if (held_blocks(p, -1, -1) != totals[p])
        fail($sformatf("port %0d: %0d blocks held after the fill, model %0d", p, held_blocks(p, -1, -1),
                       totals[p]));
      for (int s = 0; s < tx[p].subports; s++) begin
        for (int v = 0; v < 8; v++) begin
          if (tx[p].enabled(s, v) && tx[p].avail(s, v) != 0)
            fail($sformatf("port %0d: %0d credits left on subport %0d VL %0d after the fill", p,
                           tx[p].avail(s, v), s, v));
          if (p == 0 && tx[p].enabled(s, v) && held_blocks(p, s, v) != tx[p].reserve() + tx[p].pool_cap)
            fail($sformatf("port 0: VL %0d holds %0d blocks, reserve plus cap is %0d", v,
                           held_blocks(p, s, v), tx[p].reserve() + tx[p].pool_cap));
        end
      end
      $display("[%0d] port %0d holds %0d blocks after the fill", cycle, p, held_blocks(p, -1, -1));
    end

    // An overrunning pair keeps only what its credits covered, and still counts what it sent
    overrun_count = 0;
    foreach (xb[5].stored[k]) begin
      if (xb[5].stored[k].subport == 0 && xb[5].stored[k].vl == 0) overrun_count++;
    end
    $display("[%0d] port 5 stored %0d of %0d overrunning packets, %0d credits left", cycle,
             overrun_count, xb[5].maybe_sent, tx[5].avail(0, 0));
    if (overrun_count != overrun_kept)
      fail($sformatf("port 5: %0d overrunning one-block packets stored, model %0d", overrun_count,
                     overrun_kept));
    if (tx[5].avail(0, 0) != overrun_left)
      fail($sformatf("port 5: %0d credits on subport 0 VL 0 after the overrun, model %0d",
                     tx[5].avail(0, 0), overrun_left));
    if (xb[5].maybe_sent < 2 * overrun_kept)
      fail($sformatf("port 5: only %0d overrunning packets sent", xb[5].maybe_sent));

    // Credited packets of the other pairs all find blocks
    foreach (xb[5].expected[key]) begin
      if (xb[5].expected[key].outcome == STORED && xb[5].expected[key].t_end >= 0
          && cycle - xb[5].expected[key].t_end > 200)
        fail($sformatf("port 5: credited packet DLID %04h of subport %0d VL %0d not stored beside the overrun",
                       xb[5].expected[key].dlid, xb[5].expected[key].subport, xb[5].expected[key].vl));
    end

    // Port 1: release the packets in bank 0 and read the one left there in every cycle. The fill
    // has used up almost every block of the other maps, so the new one-word packets are placed
    // in bank 0 and their writes wait behind the reads until the write queue is full.
    kept = null;
    foreach (xb[1].stored[k]) begin
      if (xb[1].stored[k].desc_block % 4 != 0) continue;
      if (kept == null) kept = xb[1].stored[k];
      else xb[1].directed.push_back(xb[1].read_of(xb[1].stored[k], 1));
    end
    if (kept == null) begin
      fail("port 1: no packet in bank 0 after the fill");
    end else begin
      $display("[%0d] port 1 releases %0d packets in bank 0 and reads DLID %04h 200 times", cycle,
               xb[1].directed.size(), kept.dlid);
      for (int k = 0; k < 200; k++) xb[1].directed.push_back(xb[1].read_of(kept, 0));
    end
    reg_read(port_base(1) + COUNTERS + 4 * CNT_FORCED_WRITE, value);
    forced_before = int'(value[15:0]);
    for (int s = 0; s < 4; s++) tx[1].generate_on(s, 8'h0F, 2, 2, 24);

    // Port 4: VL15 finds its reserve only, on every subport
    maybe_counter[4] = CNT_VL15_DROP;
    tx[4].outcome_default = MAYBE;
    for (int s = 0; s < tx[4].subports; s++) tx[4].generate_on(s, 9'h100, 18, 18, 6);

    // Port 2: a maximum packet waits on every VL
    tx[2].outcome_default = STORED;
    tx[2].generate_on(0, 8'hFF, 287, 287, 8);

    // Port 3: with three maximum packets (51 blocks) held, the active VL gets a maximum
    // packet's credits. A block stays in use until its release read is served, so count
    // blocks under a release read as held and wait for the 51-block state.
    tx[3].stop_generators();
    begin
      bit reached;
      int last_held;
      reached = 0;
      last_held = -1;
      for (int wait_cycles = 0; wait_cycles < 4000 && !reached; wait_cycles++) begin
        last_held = held_blocks(3, 0, 0) + releasing_blocks(3);
        if (releasing_blocks(3) == 0 && last_held == 51 && avail_expect.exists(last_held)
            && tx[3].avail(0, 0) >= avail_expect[last_held])
          reached = 1;
        else
          cycles(1);
      end
      if (!reached)
        fail($sformatf("port 3: %0d credits with %0d blocks held, model %0d", tx[3].avail(0, 0),
                       last_held, avail_expect.exists(last_held) ? avail_expect[last_held] : -1));
      else
        $display("[%0d] port 3 holds %0d blocks and has %0d credits", cycle, last_held,
                 tx[3].avail(0, 0));
    end
    xb[3].policy = POLICY_NONE;
    tx[3].generate_on(0, 1, 543, 543, 1);
    cycles(500);
    if (!avail_expect.exists(held_blocks(3, 0, 0)) || tx[3].avail(0, 0) != avail_expect[held_blocks(3, 0, 0)])
      fail($sformatf("port 3: %0d credits with %0d blocks held past the cap", tx[3].avail(0, 0),
                     held_blocks(3, 0, 0)));

    // VL15 outcome on port 4
    for (int s = 0; s < 4; s++) begin
      int count;
      count = 0;
      foreach (xb[4].stored[k]) begin
        if (xb[4].stored[k].vl == 15 && xb[4].stored[k].subport == s) count++;
      end
      if (count != vl15_stored[s])
        fail($sformatf("port 4: subport %0d stored %0d VL15 packets, model %0d", s, count,
                       vl15_stored[s]));
    end

    // Port 4: read the VL15 packets back, so each subport's reserve is whole again
    foreach (xb[4].stored[k]) begin
      if (xb[4].stored[k].vl == 15) xb[4].directed.push_back(xb[4].read_of(xb[4].stored[k], 1));
    end

    // Release slowly until every waiting maximum packet is in
    for (int k = 0; k < 600; k++) begin
      int count;
      cycles(6);
      if (xb[2].stored.size() != 0 && xb[2].stored[0].size() == 10)
        xb[2].directed.push_back(xb[2].read_of(xb[2].stored[0], 1));
      count = 0;
      foreach (xb[2].stored[j]) begin
        if (xb[2].stored[j].size() == 1150) count++;
      end
      if (count == 8) break;
    end
    for (int v = 0; v < 8; v++) begin
      if (tx[2].queue[0][v].size() != 0)
        fail($sformatf("port 2: the maximum packet of VL %0d still waits for credits", v));
    end

    // Port 4: a second VL15 burst fits the reserve exactly once the first has been read
    for (int k = 0; k < 200 && !(xb[4].directed.size() == 0 && xb[4].outstanding.size() == 0); k++)
      cycles(1);
    cycles(20);
    tx[4].outcome_default = STORED;
    for (int s = 0; s < tx[4].subports; s++) tx[4].generate_on(s, 9'h100, 18, 18, vl15_stored[s]);
    cycles(300);
    for (int s = 0; s < 4; s++) begin
      int count;
      count = 0;
      foreach (xb[4].stored[k]) begin
        if (xb[4].stored[k].vl == 15 && xb[4].stored[k].subport == s) count++;
      end
      if (count != vl15_stored[s])
        fail($sformatf("port 4: subport %0d stored %0d VL15 packets after its reserve came back, model %0d",
                       s, count, vl15_stored[s]));
    end

    // Port 1: the write queue filled up behind the reads of bank 0
    reg_read(port_base(1) + COUNTERS + 4 * CNT_FORCED_WRITE, value);
    $display("[%0d] port 1: %0d forced writes while bank 0 was read in every cycle", cycle,
             int'(value[15:0]) - forced_before);
    if (int'(value[15:0]) == forced_before)
      fail("port 1: no forced write while new packets waited for bank 0");
    end_run();
    check_handover();
    check_regrant(0, 4);
  endtask

  // Wait until a port's transmitter is idle with a given number of packets stored
  task automatic wait_stored(int port, int count);
    for (int k = 0; k < 1500 && !(tx[port].idle() && xb[port].stored.size() == count); k++) cycles(1);
    if (xb[port].stored.size() != count)
      fail($sformatf("port %0d: %0d packets stored, expected %0d", port, xb[port].stored.size(), count));
  endtask

  // Port 1 in 1x with VL0 to VL3, reserve 6 and a cap of 72, which is half of the pool left
  // once subport 3 holds 4 blocks beyond its reserve. Subports 1 and 2 then take the pool to 0
  // without an owner, and subport 0 uses its reserve. A block freed from subport 3, which holds
  // all its credits, gives subport 0 the one pool block, short of a maximum packet, so subport 0
  // owns the pool. Its packets are then released back to back, faster than the grant loop
  // visits it among 16 pairs, so it reaches a maximum packet's credits by reserve top-ups alone,
  // and must then give up the pool like any other owner.
  task automatic check_handover();
    localparam logic [31:0] HANDOVER_CFG = 32'h0048_010F;
    tb_packet packets[$];
    int held;
    reg_write(port_base(1) + CTRL, 32'h5);
    tx[1].stopped = 1;
    tx[1].stop_generators();
    reg_write(port_base(1) + VL_CFG, HANDOVER_CFG);
    tx[1].configure(2, HANDOVER_CFG);
    reg_write(port_base(1) + CTRL, 32'h4);
    tx[1].stopped = 0;
    xb[1].policy = POLICY_NONE;
    bring_up(8'h02);
    cycles(50);

    // Fill the pool to 0 without an owner, then use subport 0's reserve
    tx[1].generate_on(3, 1, 2, 2, 4);
    wait_stored(1, 4);
    cycles(50);
    held = 4;
    for (int s = 1; s <= 2; s++) begin
      tx[1].generate_on(s, 1, 2, 2, tx[1].reserve() + tx[1].pool_cap);
      held += tx[1].reserve() + tx[1].pool_cap;
      wait_stored(1, held);
    end
    tx[1].generate_on(0, 1, 2, 2, tx[1].reserve());
    held += tx[1].reserve();
    wait_stored(1, held);
    cycles(50);
    $display("[%0d] port 1: pool used up, credits on VL 0 of subports 0 to 3: %0d %0d %0d %0d", cycle,
             tx[1].avail(0, 0), tx[1].avail(1, 0), tx[1].avail(2, 0), tx[1].avail(3, 0));
    if (tx[1].avail(0, 0) != 0 || tx[1].avail(1, 0) != 0 || tx[1].avail(2, 0) != 0
        || tx[1].avail(3, 0) != tx[1].reserve())
      fail("port 1: credits after the pool ran out differ from the pool arithmetic");

    // One freed block of subport 3 goes to subport 0
    foreach (xb[1].stored[k]) begin
      if (xb[1].stored[k].subport == 3) begin
        xb[1].directed.push_back(xb[1].read_of(xb[1].stored[k], 1));
        break;
      end
    end
    cycles(60);
    if (tx[1].avail(0, 0) != 1)
      fail($sformatf("port 1: %0d credits on subport 0 VL 0 after one pool block came back", tx[1].avail(0, 0)));
    tx[1].generate_on(0, 1, 2, 2, 1);
    wait_stored(1, held);

    // Release subport 0 back to back, then everything else
    foreach (xb[1].stored[k]) begin
      if (xb[1].stored[k].subport == 0) packets.push_back(xb[1].stored[k]);
    end
    foreach (packets[k]) xb[1].directed.push_back(xb[1].read_of(packets[k], 1));
    for (int k = 0; k < 400 && xb[1].directed.size() + xb[1].outstanding.size() != 0; k++) cycles(1);
    $display("[%0d] port 1: released the %0d packets of the pool owner", cycle, packets.size());
    xb[1].policy = POLICY_ONCE;
    for (int k = 0; k < 600 && !xb[1].drained(); k++) cycles(1);
    cycles(50);

    // Subport 3 holds one packet and gets its reserve back from the pool
    xb[1].policy = POLICY_NONE;
    tx[1].generate_on(3, 1, 2, 2, 1);
    cycles(100);
    $display("[%0d] port 1: subport 3 VL 0 holds one packet and has %0d credits", cycle, tx[1].avail(3, 0));
    if (tx[1].avail(3, 0) != tx[1].reserve())
      fail($sformatf("port 1: %0d credits on subport 3 VL 0 with one packet held after the pool owner drained, reserve is %0d",
                     tx[1].avail(3, 0), tx[1].reserve()));
    xb[1].policy = POLICY_ONCE;
    for (int k = 0; k < 200 && !xb[1].drained(); k++) cycles(1);
  endtask

  // After a drain the pool is whole again, and no pair owns it. Every pair of the ports from
  // first to last sends one one-block packet that stays unread, and the pool grants each its
  // reserve back. A pair that kept the pool would leave every other pair a credit short.
  task automatic check_regrant(int first, int last);
    for (int p = first; p <= last; p++) begin
      xb[p].policy = POLICY_NONE;
      for (int s = 0; s < tx[p].subports; s++) tx[p].generate_on(s, tx[p].vl_enable, 2, 2, $countones(tx[p].vl_enable));
    end
    cycles(150);
    for (int p = first; p <= last; p++) begin
      int held;
      held = 0;
      for (int s = 0; s < tx[p].subports; s++) begin
        for (int v = 0; v < 8; v++) begin
          if (!tx[p].enabled(s, v)) continue;
          held++;
          if (tx[p].avail(s, v) != tx[p].reserve())
            fail($sformatf("port %0d: %0d credits on subport %0d VL %0d with one packet held, reserve is %0d",
                           p, tx[p].avail(s, v), s, v, tx[p].reserve()));
        end
      end
      $display("[%0d] port %0d: %0d pairs hold one packet each and have their reserve", cycle, p, held);
      xb[p].policy = POLICY_ONCE;
    end
    cycles(100);
    for (int p = first; p <= last; p++) begin
      if (!xb[p].drained()) fail($sformatf("port %0d: packets left unread after the regrant", p));
    end
  endtask

  // 2x on every port with VL 0 alone, MTU 4096 and a pool cap of 255, so the reserves take
  // 2 x (66 + 3) = 138 blocks and the pool is 118. With nothing read, subport 0 sends one-block
  // packets until its pair holds its reserve and the whole pool, 184 blocks. Subport 1 then
  // starts a VL 0 packet of 3,998 bytes, and the SDP of a good 326-byte VL15 packet cuts it after
  // 168 to 448 data blocks (11 to 28 blocks, one length per port). The cut packet's blocks stay
  // in use until its chain is walked, but the VL15 packet needs only the 3 blocks of its
  // subport's VL15 reserve, so it must be stored and offered.
  task automatic run_vl15_pool_drop();
    tb_packet management [PORTS];
    int cut_blocks [PORTS];
    int fill;
    bit offered;
    logic [31:0] status;
    watchdog = 12000;
    power_on();
    for (int p = 0; p < PORTS; p++) begin
      setup_port(p, 1, 32'h00FF_0501);
      tx[p].bursty = 1;
      tx[p].burst_phase = 4 * p;
      xb[p].policy = POLICY_NONE;
    end
    bring_up(8'hFF);
    fill = tx[0].reserve() + BLOCKS - tx[0].subports * (tx[0].reserve() + 3);

    // Fill subport 0's pair with one-block packets
    for (int p = 0; p < PORTS; p++) tx[p].generate_on(0, 1, 2, 2, fill);
    for (int p = 0; p < PORTS; p++) wait_stored(p, fill);
    cycles(50);

    // Check that the pool is used up
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_base(p) + STATUS, status);
      $display("[%0d] port %0d: subport 0 VL 0 holds %0d blocks with %0d credits left, subport 1 has %0d, %0d blocks free",
               cycle, p, held_blocks(p, 0, 0), tx[p].avail(0, 0), tx[p].avail(1, 0), status[16:8]);
      if (held_blocks(p, 0, 0) != fill || tx[p].avail(0, 0) != 0)
        fail($sformatf("port %0d: subport 0 VL 0 holds %0d blocks and %0d credits, its reserve and the pool are %0d blocks",
                       p, held_blocks(p, 0, 0), tx[p].avail(0, 0), fill));
      if (tx[p].avail(1, 0) != tx[p].reserve())
        fail($sformatf("port %0d: %0d credits on subport 1 VL 0 with no block held, reserve is %0d", p,
                       tx[p].avail(1, 0), tx[p].reserve()));
      if (status[16:8] != BLOCKS - fill)
        fail($sformatf("port %0d: %0d free blocks with %0d in use", p, status[16:8], fill));
    end

    // Cut a VL 0 packet on subport 1 with the SDP of a VL15 packet
    for (int p = 0; p < PORTS; p++) begin
      tb_packet cut;
      cut = credited_packet(0, 16'h5F00 + p, 999, p);
      cut.data = new[8 * (168 + 40 * p)](cut.data);
      cut.flags = FLAG_NO_END;
      cut.outcome = DROP_FRAMING;
      cut_blocks[p] = cut.blocks();
      expect_count[p][CNT_FRAMING]++;
      management[p] = data_packet(15, 16'h5F10 + p, 81, p);
      tx[p].directed[1].push_back(cut);
      tx[p].directed[1].push_back(management[p]);
    end
    $display("[%0d] VL 0 packets cut by a VL15 packet queued on subport 1 of every port", cycle);

    // Wait for the VL15 descriptors
    wait_tx_idle(2000);
    offered = 0;
    for (int k = 0; k < 600 && !offered; k++) begin
      cycles(1);
      offered = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (!management[p].delivered) offered = 0;
      end
    end
    cycles(100);

    // Check the VL15 packet, the counters and the pool. A miss is taken as read, so that the
    // drain does not report it again.
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] framing;
      logic [31:0] vl15_drops;
      reg_read(port_base(p) + COUNTERS + 4 * CNT_FRAMING, framing);
      reg_read(port_base(p) + COUNTERS + 4 * CNT_VL15_DROP, vl15_drops);
      $display("[%0d] port %0d: VL15 packet behind a %0d-block cut %0s, CNT_VL15_DROP %0d, CNT_FRAMING %0d",
               cycle, p, cut_blocks[p], management[p].delivered ? "offered" : "not offered",
               vl15_drops[15:0], framing[15:0]);
      if (!management[p].delivered) begin
        fail($sformatf("port %0d: VL15 packet DLID %04h on subport 1 never offered, with the pool at 0 and the subport's VL15 reserve free behind a %0d-block cut packet",
                       p, management[p].dlid, cut_blocks[p]));
        xb[p].expected.delete(xb[p].key(1, management[p].dlid));
      end
      if (vl15_drops[15:0] != expect_count[p][CNT_VL15_DROP]) begin
        fail($sformatf("port %0d: CNT_VL15_DROP reads %0d with subport 1's VL15 reserve free, expected %0d", p,
                       vl15_drops[15:0], expect_count[p][CNT_VL15_DROP]));
        expect_count[p][CNT_VL15_DROP] = int'(vl15_drops[15:0]);
      end
      if (framing[15:0] != expect_count[p][CNT_FRAMING]) begin
        fail($sformatf("port %0d: CNT_FRAMING reads %0d after one cut packet, expected %0d", p,
                       framing[15:0], expect_count[p][CNT_FRAMING]));
        expect_count[p][CNT_FRAMING] = int'(framing[15:0]);
      end
      if (tx[p].avail(0, 0) != 0)
        fail($sformatf("port %0d: %0d credits on subport 0 VL 0 after a packet cut within subport 1's reserve, the pool is 0",
                       p, tx[p].avail(0, 0)));
    end
    end_run();
  endtask

  task automatic run_errors();
    tx[7].frozen = 1;
    xb[7].frozen = 1;
    watchdog = 30000;
    power_on();
    run_register_script();
    setup_port(0, 0, 32'h0042_0503);
    setup_port(1, 2, 32'h001E_0203);
    setup_port(2, 1, VL_CFG_RESET);
    load_directed();
    for (int s = 0; s < 4; s++) begin
      if (s != 2) tx[1].generate_on(s, 1, 2, 2, 150);
    end
    tx[2].generate_on(0, 1, 9, 9, 150);
    bring_up(8'h7F);
    play_steps(20000);
    wait_tx_idle(8000);
    end_run();
  endtask

  task automatic run_descriptors();
    tb_packet first;
    tb_packet chains [$];
    tb_packet followers [$];
    int bank;
    int hits;
    int forced_before;
    logic [31:0] value;
    longint burst_start;
    longint burst_end;
    watchdog = 25000;
    power_on();
    for (int p = 0; p < PORTS; p++) begin
      if (p == 7) setup_port(p, 1, 32'h0042_0403);
      else if (p == 2) setup_port(p, 0, 32'h0042_0107);
      else setup_port(p, 0, 32'h0042_0101);
    end
    for (int p = 0; p < 4; p++) begin
      if (p != 2) tx[p].generate_on(0, 1, 2, 9, -1);
      xb[p].desc_mode = READY_STALL;
    end

    // Port 2 stores one-word packets of VL0 to VL2 for the release reads below
    tx[2].generate_on(0, 7, 2, 2, 160);
    xb[2].policy = POLICY_NONE;
    tx[7].generate_on(0, 3, 2, 100, -1);
    tx[7].generate_on(1, 3, 2, 100, -1);
    xb[7].desc_mode = READY_STALL;
    tx[4].generate_on(0, 1, 2, 95, -1);
    tx[5].saturate = 1;
    xb[6].policy = POLICY_NONE;
    bring_up(8'hFF);
    cycles(200);

    // Port 4: a long stall overflows the descriptor queue. Its packets of one credit fill the
    // 32 entries and the two at the cluster pins with a little over 34 of the 72 blocks the pair can hold, so
    // the chains below still find their credits.
    maybe_counter[4] = CNT_DESC_DROP;
    tx[4].outcome_default = MAYBE;
    tx[4].generate_on(0, 1, 2, 15, -1);
    foreach (tx[4].queue[0][0][k]) tx[4].queue[0][0][k].outcome = MAYBE;
    xb[4].desc_mode = READY_HOLD;
    value = 0;
    for (int k = 0; k < 40 && value[15:0] == 0; k++) begin
      cycles(20);
      reg_read(port_base(4) + COUNTERS + 4 * CNT_DESC_DROP, value);
    end
    if (value[15:0] == 0) fail("port 4: the descriptor queue never overflowed");

    // Port 4: three-block chains dropped just ahead of one-word packets, so each second drop
    // waits behind the walk of the chain before it. A chain of five credits starts only once
    // the pair holds its reserve of six, so the one-word packet never waits for a credit.
    for (int k = 0; k < 4; k++) begin
      tx[4].stopped = 1;
      for (int t = 0; t < 300 && (tx[4].rows[0].size() != 0 || tx[4].avail(0, 0) < tx[4].reserve()); t++)
        cycles(1);
      for (int j = 0; j < 2; j++) begin
        tb_packet packet;
        packet = data_packet(0, 16'h4A00 + 2 * k + j, j == 0 ? 79 : 2, k);
        packet.charge_vl = 0;
        packet.outcome = MAYBE;
        tx[4].directed[0].push_back(packet);
        if (j == 0) chains.push_back(packet);
        else followers.push_back(packet);
      end
      tx[4].stopped = 0;
      for (int t = 0; t < 100 && followers[k].t_end < 0; t++) cycles(1);
    end
    if (tx[4].directed[0].size() != 0) fail("port 4: chains still wait for credits with descriptors held");
    cycles(100);
    reg_read(port_base(4) + COUNTERS + 4 * CNT_DESC_DROP, value);
    $display("[%0d] port 4: %0d packets sent while descriptors were held, %0d of them taken, %0d dropped",
             cycle, xb[4].maybe_sent, xb[4].maybe_delivered, int'(value[15:0]));
    foreach (chains[k]) begin
      $display("[%0d] port 4: chain %04h ended at %0d, its one-word packet started at %0d", cycle,
               chains[k].dlid, chains[k].t_end, followers[k].t_start);
    end
    xb[4].desc_mode = READY_ALWAYS;
    cycles(100);
    tx[4].outcome_default = STORED;
    tx[4].generate_on(0, 1, 2, 95, -1);
    if (xb[4].maybe_sent == xb[4].maybe_delivered) fail("port 4: the descriptor queue never overflowed");
    foreach (chains[k]) begin
      if (chains[k].delivered) fail($sformatf("port 4: chain %04h was stored, not dropped", chains[k].dlid));
      if (followers[k].delivered)
        fail($sformatf("port 4: one-word packet %04h was stored, not dropped", followers[k].dlid));
      if (followers[k].t_start > chains[k].t_end + 2)
        fail($sformatf("port 4: one-word packet %04h started %0d cycles after the end of its chain",
                       followers[k].dlid, followers[k].t_start - chains[k].t_end));
    end

    // Port 6: reads of an idle port come back after six cycles
    tx[6].generate_on(0, 1, 2, 2, 1);
    cycles(100);
    tx[6].generate_on(0, 1, 40, 40, 1);
    cycles(200);
    if (xb[6].stored.size() == 2) begin
      tb_packet pair [2];
      tb_read request;
      pair[0] = xb[6].stored[0];
      pair[1] = xb[6].stored[1];
      for (int k = 0; k < 2; k++) begin
        request = xb[6].read_of(pair[k], 0);
        request.timed = 1;
        xb[6].directed.push_back(request);
        cycles(40);
      end

      // A partial read of the longer packet
      request = xb[6].read_of(pair[1].words() > 3 ? pair[1] : pair[0], 0);
      request.words = 3;
      xb[6].directed.push_back(request);
      cycles(40);
    end else begin
      fail("port 6: latency packets not stored");
    end
    xb[6].policy = POLICY_ONCE;

    // Port 2: release reads of one-word packets that all sit in one bank, so that bank is read
    // in every cycle, with the VL changing from each request to the next. One-word packets
    // arrive unread meanwhile, and a write for that bank has to be forced, stalling a release
    // read whose blocks must still be freed under its own VL.
    if (xb[2].stored.size() == 0) begin
      fail("port 2: no packets stored for the release reads");
    end else begin
      tb_packet in_bank[$];
      int reads;
      int last_vl;
      bank = xb[2].stored[0].desc_block % 4;
      foreach (xb[2].stored[k]) begin
        if (xb[2].stored[k].desc_block % 4 == bank) in_bank.push_back(xb[2].stored[k]);
      end
      reg_read(port_base(2) + COUNTERS + 4 * CNT_FORCED_WRITE, value);
      forced_before = int'(value[15:0]);

      // Start the arrivals first, so the first word for the bank lands early in the reads
      tx[2].generate_on(0, 7, 2, 2, 8);
      cycles(10);

      // Order the reads so that no two in a row share a VL
      reads = 0;
      last_vl = -1;
      while (in_bank.size() != 0) begin
        int pick;
        tb_packet packet;
        pick = 0;
        foreach (in_bank[k]) begin
          if (in_bank[k].vl != last_vl) begin
            pick = k;
            break;
          end
        end
        packet = in_bank[pick];
        in_bank.delete(pick);
        xb[2].directed.push_back(xb[2].read_of(packet, 1));
        last_vl = packet.vl;
        reads++;
      end
      for (int k = 0; k < 400 && !(xb[2].directed.size() == 0 && xb[2].outstanding.size() == 0); k++)
        cycles(1);
      cycles(100);
      reg_read(port_base(2) + COUNTERS + 4 * CNT_FORCED_WRITE, value);
      $display("[%0d] port 2 released %0d packets from bank %0d in a row: %0d forced writes", cycle,
               reads, bank, int'(value[15:0]) - forced_before);
      if (reads < 30) fail($sformatf("port 2: only %0d packets in bank %0d to release", reads, bank));
      if (int'(value[15:0]) == forced_before)
        fail("port 2: no forced write while one bank was released in every cycle");
    end
    xb[2].policy = POLICY_ONCE;

    // Port 5: a one-word packet read 20 times from one bank while two-word packets arrive, each
    // read as soon as its descriptor comes
    xb[5].policy = POLICY_NONE;
    tx[5].generate_on(0, 1, 2, 2, 1);
    cycles(100);
    if (xb[5].stored.size() == 1) begin
      first = xb[5].stored[0];
      bank = first.desc_block % 4;
      xb[5].read_new_first = 1;
      xb[5].keep_history = 1;
      tx[5].generate_on(0, 1, 9, 15, 16);
      cycles(8);
      burst_start = cycle;
      for (int k = 0; k < 20; k++) xb[5].directed.push_back(xb[5].read_of(first, 0));
      for (int k = 0; k < 200 && first.reads < 20; k++) cycles(1);
      burst_end = cycle;
      cycles(100);
      hits = 0;
      foreach (xb[5].history[k]) begin
        if (xb[5].history[k].desc_block % 4 == bank && xb[5].history[k].t_end >= burst_start - 20
            && xb[5].history[k].t_end <= burst_end)
          hits++;
      end
      $display("[%0d] port 5 read its first packet %0d times from bank %0d, %0d packets waited for it",
               cycle, first.reads, bank, hits);
      if (first.reads != 20 || hits == 0) fail("port 5: the early-descriptor case was not exercised");

      // Read the same bank in every cycle for longer than the write age limit, with one-word
      // packets arriving and left unread, so a write for that bank has to be forced
      xb[5].read_new_first = 0;
      reg_read(port_base(5) + COUNTERS + 4 * CNT_FORCED_WRITE, value);
      forced_before = int'(value[15:0]);
      for (int k = 0; k < 48; k++) xb[5].directed.push_back(xb[5].read_of(first, k == 47));
      cycles(4);
      tx[5].generate_on(0, 1, 2, 2, 8);
      for (int k = 0; k < 300 && first.reads < 68; k++) cycles(1);
      cycles(100);
      reg_read(port_base(5) + COUNTERS + 4 * CNT_FORCED_WRITE, value);
      $display("[%0d] port 5 read bank %0d %0d times in a row: %0d forced writes", cycle, bank,
               first.reads - 20, int'(value[15:0]) - forced_before);
      if (first.reads != 68) fail("port 5: the long read of one bank did not finish");
      if (int'(value[15:0]) == forced_before)
        fail("port 5: no forced write while one bank was read for 48 cycles with writes waiting");
    end else begin
      fail("port 5: first packet not stored");
    end
    xb[5].read_new_first = 0;
    xb[5].policy = POLICY_ONCE;
    cycles(300);
    end_run();
    $display("FIGURE early_descriptor_latency_spread %0d", latency_spread(5));
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    bit error;
    bit first_error;
    watchdog = 30000;
    power_on();
    mixed_traffic();
    bring_up(8'hFF);
    reg_write(SCRATCH, 32'h5A5A_1234);
    cycles(1500);

    // Core reset in mid-traffic, partner FCTBS moved, port 5 late with its link packets
    for (int p = 0; p < PORTS; p++) begin
      tx[p].fctbs_after_reset = p < 4 ? 1000 : 3900;
      arm_probe(p);
    end
    tx[5].fc_hold = 1;
    ahb_strict = 0;
    $display("[%0d] core reset", cycle);
    @(posedge clk_core);
    #0.3;
    rst_core_n = 0;
    cycles(8);
    reg_read(SCRATCH, value, 1);
    cycles(24);

    // Release with an access in the first fabric cycle after it
    ahb_access(1, SCRATCH, 32'h1111_2222, 3'd2, value, error, 1);
    first_error = error;
    $display("[%0d] first write after the core reset ended %0s", cycle, error ? "ERROR" : "OKAY");

    // Place the next address phase on the 24th fabric edge after the release
    while (fabric_cycle < core_release_fabric + AHB_CORE_READY_CYCLES - 2) @(negedge clk_fabric);
    ahb_strict = 1;
    ahb_access(0, SCRATCH, 0, 3'd2, value, error);
    $display("[%0d] SCRATCH read %0d fabric cycles after rst_core_n rose ended %0s after %0d wait states",
             cycle, ahb_address_fabric - core_release_fabric, error ? "ERROR" : "OKAY", ahb_waits);
    if (error)
      fail($sformatf("AHB ERROR for an access %0d fabric cycles after rst_core_n rose",
                     ahb_address_fabric - core_release_fabric));
    else if (value != (first_error ? 32'h0 : 32'h1111_2222))
      fail($sformatf("SCRATCH reads %08h after the core reset, first write ended %0s", value,
                     first_error ? "ERROR" : "OKAY"));
    reg_write(SCRATCH, 32'h3333_4444);
    reg_read(SCRATCH, value);
    if (value != 32'h3333_4444) fail($sformatf("SCRATCH reads %08h after the core reset", value));
    core_domain_reset();
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_base(p) + CTRL, value);
      if (value != 32'h1) fail($sformatf("port %0d: CTRL %08h after core reset", p, value));
      reg_read(port_base(p) + VL_CFG, value);
      if (value != VL_CFG_RESET) fail($sformatf("port %0d: VL_CFG %08h after core reset", p, value));
      reg_read(port_base(p) + COUNTERS + 4 * CNT_PACKETS, value);
      if (value != 0) fail($sformatf("port %0d: CNT_PACKETS %0d after core reset", p, value));
      if (port_ready[p]) fail($sformatf("port %0d: port_ready rose without a CTRL write", p));
    end

    // Back up, port 5 without link packets for a while. A data packet that its partner sends
    // before the first link packet finds no credit and is dropped as malformed.
    mixed_traffic();
    begin
      tb_packet early;
      early = data_packet(0, 16'hC500, 2, 11);
      early.charge_vl = 0;
      early.flags = FLAG_NO_CREDIT_CHECK;
      early.outcome = DROP_MALFORMED;
      tx[5].directed[0].push_back(early);
      expect_count[5][CNT_MALFORMED]++;
    end
    cycles(40);
    for (int p = 0; p < PORTS; p++) check_probe(p);
    bring_up(8'hDF);
    cycles(1200);
    if (tx[5].cred_stream) fail("port 5: credit limits before its first link packet");
    tx[5].fc_hold = 0;
    tx[5].fc_round_due = cycle;
    bring_up(8'h20);
    for (int k = 0; k < 3; k++) begin
      check_free_blocks();
      cycles(400);
    end
    end_run();
  endtask

  task automatic run_reset_fabric();
    logic [31:0] value;
    bit error;
    watchdog = 25000;
    power_on();
    mixed_traffic();
    bring_up(8'hFF);
    reg_write(SCRATCH, 32'hCAFE_0001);
    cycles(800);

    // Fabric reset while a read waits for the core side
    $display("[%0d] fabric reset during a read", cycle);
    ahb_strict = 0;
    ahb_start(0, port_base(0) + COUNTERS + 4 * CNT_PACKETS, 0);
    repeat (2) @(negedge clk_fabric);
    ahb_hresetn = 0;
    repeat (6) begin
      @(posedge clk_fabric);
      for (int p = 0; p < PORTS; p++) begin
        if (!port_ready[p]) fail($sformatf("port %0d: port_ready fell in a fabric reset", p));
      end
    end
    ahb_access(1, SCRATCH, 32'hBEEF_0002, 3'd2, value, error, 2);
    if (error) fail("first write after the fabric reset ended ERROR");
    reg_read(SCRATCH, value);
    if (value != 32'hBEEF_0002) fail($sformatf("SCRATCH reads %08h after the fabric reset", value));
    cycles(600);

    // Fabric reset while a write waits for the core side
    $display("[%0d] fabric reset during a write", cycle);
    ahb_start(1, SCRATCH, 32'h7777_0003);
    @(negedge clk_fabric);
    ahb_hresetn = 0;
    repeat (4) @(posedge clk_fabric);
    ahb_access(0, SCRATCH, 0, 3'd2, value, error, 2);
    if (error) fail("first read after the fabric reset ended ERROR");
    if (value != 32'hBEEF_0002 && value != 32'h7777_0003)
      fail($sformatf("SCRATCH reads %08h after a fabric reset during a write", value));
    reg_write(SCRATCH, 32'h8888_0004);
    reg_read(SCRATCH, value);
    if (value != 32'h8888_0004) fail($sformatf("SCRATCH reads %08h", value));
    reg_read(port_base(0) + CTRL, value);
    if (value != 32'h0) fail($sformatf("port 0: CTRL %08h after fabric resets", value));

    // Fabric reset right after a write ends. The first access waits for the core side to
    // answer the request toggle that the reset left behind.
    $display("[%0d] fabric reset after a write", cycle);
    @(negedge clk_fabric);
    ahb_hresetn = 0;
    ahb_access(1, SCRATCH, 32'h9999_0005, 3'd2, value, error, 2);
    if (error) fail("write after a one-cycle fabric reset ended ERROR");
    ahb_hresetn = 0;
    ahb_access(0, SCRATCH, 0, 3'd2, value, error, 2);
    $display("[%0d] read after the next fabric reset took %0d wait states", cycle, ahb_waits);
    if (error || value != 32'h9999_0005)
      fail($sformatf("SCRATCH read after a fabric reset that followed a write: %08h, %0s", value,
                     error ? "ERROR" : "OKAY"));
    ahb_strict = 1;
    cycles(800);
    end_run();

    // Core reset under a port register read that waits for the core side. The read ends with
    // ERROR unless the core side did it before the reset took effect.
    $display("[%0d] core reset during a port register read", cycle);
    ahb_strict = 0;
    ahb_start(0, port_base(0) + STATUS, 0);
    @(posedge clk_core);
    #0.3;
    rst_core_n = 0;
    ahb_finish(value, error);
    $display("[%0d] read in flight at the core reset ended %0s", cycle, error ? "ERROR" : "OKAY");
    cycles(12);
    #0.3;
    rst_core_n = 1;
    wait_core_visible();

    // Fabric reset just after a core reset begins, each a little later. The first access after
    // the fabric reset waits for an answer that the core side no longer gives, and ends with ERROR.
    for (int delay = 0; delay < 3; delay++) begin
      @(negedge clk_fabric);
      ahb_hresetn = 0;
      ahb_access(1, SCRATCH, 32'h5555_0000 + delay, 3'd2, value, error, 2);
      if (error) fail("write after a one-cycle fabric reset ended ERROR");
      @(posedge clk_core);
      #0.3;
      rst_core_n = 0;
      repeat (delay) @(negedge clk_fabric);
      ahb_hresetn = 0;
      ahb_access(0, SCRATCH, 0, 3'd2, value, error, 2);
      $display("[%0d] access after both resets, fabric reset %0d cycles later: %0s after %0d wait states",
               cycle, delay, error ? "ERROR" : "OKAY", ahb_waits);
      if (!error) fail("access after a fabric reset inside a core reset ended OKAY");
      cycles(12);
      #0.3;
      rst_core_n = 1;
      wait_core_visible();
    end
    reg_read(SCRATCH, value);
    if (value != 32'h0) fail($sformatf("SCRATCH reads %08h after the core resets", value));
    ahb_strict = 1;
  endtask

  task automatic run_reset_port();
    logic [31:0] value;
    watchdog = 25000;
    power_on();
    mixed_traffic(1);
    xb[0].policy = POLICY_NONE;
    bring_up(8'hFF);
    cycles(600);

    // A mode write outside port reset is refused
    reg_write(port_base(0) + CTRL, 32'h0, 1);
    reg_write(port_base(0) + VL_CFG, 32'h0042_0501, 1);
    reg_read(port_base(0) + CTRL, value);
    if (value != 32'h4) fail($sformatf("port 0: CTRL %08h after a refused mode change", value));
    if (!port_ready[0]) fail("port 0: port_ready fell on a refused mode change");

    // Port 3 alone in port reset, mid-traffic
    $display("[%0d] port 3 reset", cycle);
    counts_exact[3] = 0;
    arm_probe(3);
    reg_write(port_base(3) + CTRL, 32'h3);
    if (port_ready[3]) fail("port 3: port_ready still 1 when the PORT_RESET write ends");
    cycles(60);
    reg_write(port_base(3) + CTRL, 32'h2);
    if (!port_ready[3]) fail("port 3: port_ready still 0 when the write clearing PORT_RESET ends");
    reg_read(port_base(3) + STATUS, value);
    if (value[16:8] != 256 || !value[0]) fail($sformatf("port 3: STATUS %08h after port reset", value));
    cycles(20);
    check_probe(3);
    for (int p = 0; p < PORTS; p++) begin
      if (p != 3 && !port_ready[p]) fail($sformatf("port %0d: port_ready fell with port 3's reset", p));
    end
    cycles(600);

    // Port 0 from 1x to 4x inside its port reset, with packets waiting and half received
    $display("[%0d] port 0 mode change", cycle);
    counts_exact[0] = 0;
    arm_probe(0);
    reg_write(port_base(0) + CTRL, 32'h5);
    tx[0].stopped = 1;
    tx[0].stop_generators();
    reg_write(port_base(0) + CTRL, 32'h1);
    reg_write(port_base(0) + VL_CFG, 32'h0042_0503);
    tx[0].configure(0, 32'h0042_0503);
    reg_write(port_base(0) + CTRL, 32'h0);
    reg_read(port_base(0) + STATUS, value);
    if (value[16:8] != 256 || !value[0]) fail($sformatf("port 0: STATUS %08h after the mode change", value));
    cycles(20);
    check_probe(0);
    bring_up(8'h01);
    cycles(50);
    for (int v = 0; v < 2; v++) begin
      if (tx[0].avail(0, v) != 66)
        fail($sformatf("port 0: %0d credits on VL %0d after the mode change", tx[0].avail(0, v), v));
    end
    tx[0].stopped = 0;
    tx[0].generate_on(0, 3, 2, 1055, -1);
    xb[0].policy = POLICY_ONCE;
    for (int k = 0; k < 3; k++) begin
      check_free_blocks();
      cycles(400);
    end
    end_run();
  endtask

  task automatic run_scan();
    string counts = "";
    tb_packet chains [$];
    watchdog = 15000;
    power_on();
    for (int p = 0; p < PORTS; p++) setup_port(p, 0, p == 4 ? 32'h0042_0101 : VL_CFG_RESET);
    tx[0].generate_on(0, 1, 2, 300, -1);
    tx[4].generate_on(0, 1, 2, 20, -1);
    bring_up(8'hFF);
    cycles(400);

    // Store one eight-word packet on every port
    tx[0].stop_generators();
    tx[4].stop_generators();
    wait_tx_idle(1500);
    wait_quiet(50, 2000);
    for (int p = 0; p < PORTS; p++) begin
      tb_packet packet;
      xb[p].policy = POLICY_NONE;
      packet = data_packet(0, 16'h4D00 + p, 60, p);
      packet.charge_vl = 0;
      tx[p].directed[0].push_back(packet);
    end
    for (int p = 0; p < PORTS; p++) wait_stored(p, 1);

    // Read it again and again, so that the ports' outputs move on every gated edge
    // through the test window
    for (int p = 0; p < PORTS; p++) begin
      repeat (READ_CREDITS) xb[p].directed.push_back(xb[p].read_of(xb[p].stored[0], 0));
    end
    cycles(READ_LATENCY + 4);
    $display("[%0d] reads stream on every port", cycle);

    // Shift, then capture, with the port models muted
    for (int p = 0; p < PORTS; p++) begin
      tx[p].frozen = 1;
      xb[p].frozen = 1;
    end
    scan_watch = 1;
    @(negedge clk_core);
    test_mode = 1;
    void'($value$plusargs("scan_en_slot=%d", scan_en_slot));
    while (!scan_phase) @(posedge clk_core);
    cycles(scan_en_slot - 1);
    @(negedge clk_core);
    scan_en = 1;
    cycles(62);
    if (scan_pulses < 11) fail($sformatf("%0d scan_phase pulses in 62 shift cycles", scan_pulses));
    while (!scan_phase) @(posedge clk_core);
    cycles(scan_en_slot - 1);
    @(negedge clk_core);
    scan_en = 0;
    cycles(20);
    @(negedge clk_core);
    test_mode = 0;
    cycles(20);
    $display("[%0d] %0d scan_phase pulses seen", cycle, scan_pulses);
    scan_watch = 0;

    // Check the launch and capture edges at every port
    for (int p = 0; p < PORTS; p++) begin
      counts = {counts, $sformatf(" %0d", capture_edges[p])};
      if (capture_edges[p] != 2)
        fail($sformatf("port %0d: outputs moved on %0d edges of the capture period, not on its launch and capture edges",
                       p, capture_edges[p]));
    end
    $display("[%0d] capture edges at ports 0 to 7:%s", cycle, counts);

    // Back to function through a reset of both domains: on a netlist the shift
    // has loaded every scan register, the AHB bridge's on the fabric clock too
    // (in the RTL, scan_en moves nothing)
    @(posedge clk_core);
    power_on();
    core_domain_reset();
    for (int p = 0; p < PORTS; p++) begin
      tx[p].link_down();
      xb[p].drop_all();
      tx[p].frozen = 0;
      xb[p].frozen = 0;
      xb[p].policy = POLICY_ONCE;
    end

    // Every port with all eight VLs, in 1x so that every pair of the partition carries
    // traffic. Port 6 runs in 2x with no shared pool and holds its descriptors long enough to
    // drop packets, so a drop that is not accounted leaves a pair short of its reserve. Its
    // packets of at most three credits on VL2 to VL7 fill the 32 entries within their reserves
    // and leave VL0 and VL1 to the chains below.
    for (int p = 0; p < PORTS; p++) begin
      if (p == 6) begin
        setup_port(p, 1, 32'h0000_02FF);
        for (int s = 0; s < 2; s++) tx[p].generate_on(s, 8'hFC, 2, 40, -1);
      end else begin
        setup_port(p, 2, 32'h0042_01FF);
        for (int s = 0; s < 4; s++) tx[p].generate_on(s, 8'hFF, 2, 20, -1);
      end
    end
    maybe_counter[6] = CNT_DESC_DROP;
    tx[6].outcome_default = MAYBE;
    bring_up(8'hFF);
    xb[6].desc_mode = READY_HOLD;

    // A runt on every subport, one subport at a time: the first eight bytes of a ten-byte
    // packet, so its VCRC is cut off. Reassembly drops it as malformed, and the parser never
    // sees it, so it is not counted as a bad VCRC.
    for (int s = 0; s < 4; s++) begin
      tb_packet runts [PORTS];
      bit sent;
      for (int p = 0; p < PORTS; p++) begin
        runts[p] = null;
        if (s >= tx[p].subports) continue;
        runts[p] = data_packet(0, 16'h4C00 + s, 2, p + s);
        runts[p].data = new[8](runts[p].data);
        runts[p].outcome = DROP_MALFORMED;
        tx[p].directed[s].push_back(runts[p]);
        expect_count[p][CNT_MALFORMED]++;
      end
      for (int k = 0; k < 300; k++) begin
        sent = 1;
        for (int p = 0; p < PORTS; p++) begin
          if (runts[p] != null && runts[p].t_end < 0) sent = 0;
        end
        if (sent) break;
        cycles(1);
      end
      if (!sent) fail($sformatf("runts of subport %0d not sent", s));
      cycles(4);
    end
    $display("[%0d] a runt sent on every subport", cycle);

    // Port 0: runts that start in the same row on all four subports end in one cycle, and
    // each of them counts
    tx[0].stopped = 1;
    for (int k = 0; k < 200 && tx[0].rows[0].size() + tx[0].rows[1].size() + tx[0].rows[2].size()
         + tx[0].rows[3].size() != 0; k++)
      cycles(1);
    for (int s = 0; s < 4; s++) begin
      tb_packet runt;
      runt = data_packet(0, 16'h4C10 + s, 2, s);
      runt.data = new[8](runt.data);
      runt.outcome = DROP_MALFORMED;
      tx[0].directed[s].push_back(runt);
      expect_count[0][CNT_MALFORMED]++;
    end
    tx[0].stopped = 0;
    cycles(40);
    $display("[%0d] port 0: four runts ended in one cycle", cycle);
    cycles(200);

    // Port 6: four-block chains that end together on both subports, so one drop waits behind
    // the walk of the other. The third goes to VL0 again and fits only in the blocks that the
    // drop of the first gave back.
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 2; s++) begin
        tb_packet packet;
        packet = data_packet(k % 2, 16'h4B00 + 2 * k, 127, k);
        packet.charge_vl = k % 2;
        packet.outcome = MAYBE;
        tx[6].directed[s].push_back(packet);
        chains.push_back(packet);
        packet = data_packet(k % 2, 16'h4B01 + 2 * k, 2, k);
        packet.charge_vl = k % 2;
        packet.outcome = MAYBE;
        tx[6].directed[s].push_back(packet);
      end
    end
    for (int k = 0; k < 600 && tx[6].directed[0].size() + tx[6].directed[1].size() != 0; k++)
      cycles(1);
    if (tx[6].directed[0].size() + tx[6].directed[1].size() != 0)
      fail("port 6: chains still wait for credits with descriptors held");
    cycles(100);
    $display("[%0d] port 6: %0d packets sent while descriptors were held, %0d of them taken", cycle,
             xb[6].maybe_sent, xb[6].maybe_delivered);
    xb[6].desc_mode = READY_ALWAYS;
    cycles(200);
    tx[6].outcome_default = STORED;
    if (xb[6].maybe_sent == xb[6].maybe_delivered) fail("port 6: the descriptor queue never overflowed");
    foreach (chains[i]) begin
      if (chains[i].delivered) fail($sformatf("port 6: chain %04h was stored, not dropped", chains[i].dlid));
    end
    end_run();
  endtask

  // Tests of reassembly, the AHB crossing, the descriptor queue and the packet counts

  // Wait until every transmitter is idle and no descriptor has come for 100 cycles
  task automatic settle(int timeout);
    wait_tx_idle(timeout);
    wait_quiet(100, 3000);
    cycles(50);
  endtask

  // Every enabled pair of a port at rest holds exactly its reserve
  function automatic void check_reserves(int port, string when);
    for (int s = 0; s < tx[port].subports; s++) begin
      for (int v = 0; v < 8; v++) begin
        if (tx[port].enabled(s, v) && tx[port].avail(s, v) != tx[port].reserve())
          fail($sformatf("port %0d: %0d credits on subport %0d VL %0d %s, reserve is %0d", port,
                         tx[port].avail(s, v), s, v, when, tx[port].reserve()));
      end
    end
  endfunction

  function automatic tb_packet link_packet(int vl);
    tb_packet packet;
    packet = new;
    packet.link = 1;
    packet.fc_vl = vl;
    return packet;
  endfunction

  function automatic tb_packet credited_packet(int vl, int dlid, int pktlen, int seed);
    tb_packet packet;
    packet = data_packet(vl, dlid, pktlen, seed);
    packet.charge_vl = vl;
    return packet;
  endfunction

  // 1x at line rate in bursts of 25 valid cycles, every VL, MTU 256, pool caps 0 to 40
  task automatic setup_reassembly();
    for (int p = 0; p < PORTS; p++) begin
      setup_port(p, 2, {8'h0, 8'(p == PORTS - 1 ? 40 : 5 * p), 16'h01FF});
      tx[p].bursty = 1;
      tx[p].burst_phase = 4 * p;
    end
    bring_up(8'hFF);
  endtask

  // A data packet of 10 to 70 bytes and then eight link packets, one per VL, on every
  // subport, again and again. Each link packet moves FCTBS on by one, so at rest every pair
  // must hold exactly its reserve before the closing link packets resynchronize it.
  task automatic run_reasm_link_burst();
    int dlid;
    watchdog = 15000;
    power_on();
    setup_reassembly();
    dlid = 16'h5000;
    for (int p = 0; p < PORTS; p++) begin
      tx[p].fc_step = 1;
      for (int s = 0; s < 4; s++) begin
        for (int round = 0; round < 30; round++) begin
          int vl;
          vl = $urandom_range(7, 0);
          tx[p].directed[s].push_back(credited_packet(vl, dlid++, $urandom_range(17, 2), round));
          for (int v = 0; v < 8; v++) tx[p].directed[s].push_back(link_packet(v));
        end
      end
    end
    $display("[%0d] 30 rounds of a data packet and eight link packets queued on every subport", cycle);
    settle(10000);
    for (int p = 0; p < PORTS; p++) begin
      check_reserves(p, "after the link packet bursts");
      tx[p].fc_step = 0;
      $display("[%0d] port %0d: %0d packets stored and read", cycle, p, xb[p].desc_count);
    end
    end_run();
  endtask

  // A short good packet, a packet cut by an SLP after 2 to 12 data blocks, three link packets
  // (the first for the cut packet's VL) and a data packet, repeated on random subports
  task automatic run_reasm_cut_packets();
    int dlid;
    watchdog = 15000;
    power_on();
    setup_reassembly();
    dlid = 16'h5800;
    for (int p = 0; p < PORTS; p++) begin
      for (int round = 0; round < 40; round++) begin
        tb_packet cut;
        int s;
        int vl;
        s = $urandom_range(3, 0);
        vl = $urandom_range(7, 0);
        tx[p].directed[s].push_back(credited_packet($urandom_range(7, 0), dlid++, $urandom_range(4, 2), round));
        cut = credited_packet(vl, dlid++, 100, round);
        cut.data = new[8 * $urandom_range(12, 2)](cut.data);
        cut.flags = FLAG_NO_END;
        cut.outcome = DROP_FRAMING;
        tx[p].directed[s].push_back(cut);
        expect_count[p][CNT_FRAMING]++;
        tx[p].directed[s].push_back(link_packet(vl));
        for (int k = 0; k < 2; k++) tx[p].directed[s].push_back(link_packet($urandom_range(7, 0)));
        tx[p].directed[s].push_back(credited_packet($urandom_range(7, 0), dlid++, $urandom_range(17, 2), round));
      end
    end
    $display("[%0d] 40 cut packets queued on random subports of every port", cycle);
    settle(10000);
    end_run();
  endtask

  // A read of port 0's CTRL, with an ID read waiting in its address phase, is cut by a fabric
  // reset of 1 to 3 cycles that comes 1 to 14 cycles after its address phase. The access in the
  // first cycle after the reset, an ID read or a SCRATCH write, must be done and answered as its own.
  task automatic run_ahb_reset_cut();
    logic [31:0] value;
    logic [31:0] scratch;
    logic [31:0] data;
    bit error;
    int worst;
    watchdog = 30000;
    power_on();
    scratch = 32'h0;
    reg_write(SCRATCH, scratch);
    worst = 0;
    for (int delay = 1; delay <= 14; delay++) begin
      for (int length = 1; length <= 3; length++) begin
        for (int kind = 0; kind < 2; kind++) begin
          @(negedge clk_fabric);
          ahb_hsel = 1;
          ahb_htrans = 2'b10;
          ahb_haddr = 16'(port_base(0) + CTRL);
          ahb_hwrite = 0;
          ahb_hsize = 3'd2;
          @(negedge clk_fabric);
          ahb_haddr = 16'h0000;
          repeat (delay - 1) @(negedge clk_fabric);
          ahb_hresetn = 0;
          ahb_hsel = 0;
          ahb_htrans = 2'b00;
          repeat (length - 1) @(negedge clk_fabric);
          ahb_strict = 0;
          if (kind == 0) begin
            ahb_access(0, 'h00, 0, 3'd2, value, error, 2);
            if (error || value != TOP_ID)
              fail($sformatf("ID read after a %0d-cycle fabric reset %0d cycles into a port read: %08h, %0s",
                             length, delay, value, error ? "ERROR" : "OKAY"));
          end else begin
            data = 32'hA500_0000 | 32'(delay << 8) | 32'(length);
            ahb_access(1, SCRATCH, data, 3'd2, value, error, 2);
            if (error)
              fail($sformatf("SCRATCH write after a %0d-cycle fabric reset %0d cycles into a port read ended ERROR",
                             length, delay));
            else
              scratch = data;
          end
          if (ahb_waits > worst) worst = ahb_waits;
          ahb_strict = 1;
          reg_read(SCRATCH, value);
          if (value != scratch)
            fail($sformatf("SCRATCH reads %08h after a %0d-cycle fabric reset %0d cycles into a port read, expected %08h",
                           value, length, delay, scratch));
        end
      end
      $display("[%0d] fabric resets %0d cycles into a port read checked", cycle, delay);
    end
    $display("[%0d] first accesses after the fabric resets took at most %0d wait states", cycle, worst);
    end_run();
  endtask

  // Two descriptor stalls of eight cycles with one ready cycle between them, every 217
  // cycles, under one-descriptor-a-cycle bursts of 10-byte packets on all four 1x subports
  task automatic run_desc_double_stall();
    logic [31:0] value;
    watchdog = 15000;
    power_on();
    for (int p = 0; p < PORTS; p++) begin
      setup_port(p, 2, 32'h0080_0101);
      for (int s = 0; s < 4; s++) tx[p].generate_on(s, 1, 2, 2, -1);
      tx[p].bursty = p % 2;
      tx[p].rate_phase = 0;
      xb[p].desc_mode = READY_DOUBLE_STALL;
      xb[p].pattern_step = 27 * p;
    end
    bring_up(8'hFF);
    cycles(4000);
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_base(p) + COUNTERS + 4 * CNT_DESC_DROP, value);
      $display("[%0d] port %0d: %0d descriptors, %0d dropped under double stalls", cycle, p,
               xb[p].desc_count, value[15:0]);
    end
    end_run();
  endtask

  // Packets on subport 3 cut after one data block of a VL 1 header, each port in its own way.
  // The cut must leave VL 0's credit limit at FCTBS plus its reserve, and the partner must be
  // able to use exactly those credits.
  // On subport 2, VL 1 packets cut by an SDP or an SLP after 5 to 8 data blocks are dropped
  // whole by reassembly, so its credit limit must not move until a VL 1 link packet comes. A
  // packet cut after 12 data blocks has its first word taken by the parser, so it must raise
  // the limit by its 2 credits.
  task automatic run_abort_credit_vl();
    string ways [PORTS] = '{"by an SDP", "by an SLP", "by an EBP with count 0", "by an EOP with count 0",
                            "by an EOP with sync header 00 and count 0", "by an SDP", "by an SLP",
                            "by an EBP with count 0"};
    int sent [PORTS];
    int held [PORTS];
    int spent [PORTS];
    int long_credits;
    logic [31:0] value;
    watchdog = 15000;
    power_on();
    for (int p = 0; p < PORTS; p++) setup_port(p, 2, 32'h0028_0203);
    bring_up(8'hFF);
    cycles(50);

    // Send the cut packet, a VL 1 packet or link packet, and a VL 1 link packet
    for (int p = 0; p < PORTS; p++) begin
      tb_packet cut;
      cut = credited_packet(1, 16'h5C00 + p, 30, p);
      cut.data = new[8](cut.data);
      cut.outcome = DROP_FRAMING;
      case (p % 5)
        0, 1: cut.flags = FLAG_NO_END;
        2: begin
          cut.flags = FLAG_EBP | FLAG_EOP_ZERO;
          cut.cut = 1;
        end
        3: cut.flags = FLAG_EOP_ZERO;
        default: cut.flags = FLAG_BAD_SYNC_END | FLAG_EOP_ZERO;
      endcase
      tx[p].directed[3].push_back(cut);
      expect_count[p][CNT_FRAMING]++;
      if (p % 5 == 1) tx[p].directed[3].push_back(link_packet(1));
      else tx[p].directed[3].push_back(credited_packet(1, 16'h5C10 + p, 5, p));
      tx[p].directed[3].push_back(link_packet(1));
    end
    settle(2000);
    for (int p = 0; p < PORTS; p++) begin
      $display("[%0d] port %0d: packet cut %s, credits on subport 3: VL 0 %0d, VL 1 %0d", cycle, p, ways[p],
               tx[p].avail(3, 0), tx[p].avail(3, 1));
      check_reserves(p, $sformatf("after a VL 1 packet cut %s", ways[p]));
    end

    // Cut VL 1 packets on subport 2 after 5 to 8 data blocks, by a VL 0 data or link packet
    for (int p = 0; p < PORTS; p++) begin
      tx[p].hold_limit(2, 1, 1);
      held[p] = tx[p].limit[2][1];
      spent[p] = 0;
      for (int blocks = 5; blocks <= 8; blocks++) begin
        for (int way = 0; way < 2; way++) begin
          tb_packet cut;
          cut = credited_packet(1, 16'h5E00 + 2 * blocks + way, 30, blocks);
          cut.data = new[8 * blocks](cut.data);
          cut.flags = FLAG_NO_END;
          cut.outcome = DROP_FRAMING;
          tx[p].directed[2].push_back(cut);
          spent[p] += cut.credits();
          expect_count[p][CNT_FRAMING]++;
          if (way == 0) tx[p].directed[2].push_back(credited_packet(0, 16'h5E40 + blocks, 3, blocks));
          else tx[p].directed[2].push_back(link_packet(0));
        end
      end
    end
    $display("[%0d] VL 1 packets cut after 5 to 8 data blocks queued on subport 2 of every port", cycle);
    settle(2000);

    // Check the held limits, the partner's credits and one framing error a cut
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_base(p) + COUNTERS + 4 * CNT_FRAMING, value);
      if (value[15:0] != expect_count[p][CNT_FRAMING])
        fail($sformatf("port %0d: CNT_FRAMING %0d after the cuts on subport 2, expected %0d", p,
                       value[15:0], expect_count[p][CNT_FRAMING]));
      if (tx[p].limit[2][1] != held[p] || tx[p].avail(2, 1) != tx[p].reserve() - spent[p])
        fail($sformatf("port %0d: subport 2 VL 1 limit %0d and %0d credits after 8 cuts, expected %0d and %0d",
                       p, tx[p].limit[2][1], tx[p].avail(2, 1), held[p], tx[p].reserve() - spent[p]));
      $display("[%0d] port %0d: subport 2 VL 1 limit %0d after 8 cuts, partner holds %0d credits", cycle, p,
               tx[p].limit[2][1], tx[p].avail(2, 1));
      tx[p].hold_limit(2, 1, 0);
    end

    // Cut one VL 1 packet on subport 2 after 12 data blocks
    for (int p = 0; p < PORTS; p++) begin
      tb_packet cut;
      cut = credited_packet(1, 16'h5E20, 30, p);
      cut.data = new[96](cut.data);
      cut.flags = FLAG_NO_END;
      cut.outcome = DROP_FRAMING;
      long_credits = cut.credits();
      tx[p].directed[2].push_back(cut);
      expect_count[p][CNT_FRAMING]++;
      if (p % 2 == 0) tx[p].directed[2].push_back(credited_packet(0, 16'h5E50, 3, p));
      else tx[p].directed[2].push_back(link_packet(0));
    end
    settle(2000);
    for (int p = 0; p < PORTS; p++) begin
      if (tx[p].limit[2][1] != ((held[p] + long_credits) & 4095))
        fail($sformatf("port %0d: subport 2 VL 1 limit %0d after a cut after 12 data blocks, expected %0d", p,
                       tx[p].limit[2][1], (held[p] + long_credits) & 4095));
      $display("[%0d] port %0d: subport 2 VL 1 limit %0d after a cut after 12 data blocks", cycle, p,
               tx[p].limit[2][1]);
      tx[p].directed[2].push_back(link_packet(1));
    end

    // Resynchronize subport 2 VL 1 with its link packet
    settle(2000);
    for (int p = 0; p < PORTS; p++) check_reserves(p, "after the VL 1 link packet on subport 2");

    // Use every VL 0 credit that the partner holds, with nothing read
    for (int p = 0; p < PORTS; p++) begin
      xb[p].policy = POLICY_NONE;
      sent[p] = tx[p].avail(3, 0);
      for (int k = 0; k < sent[p]; k++) tx[p].directed[3].push_back(credited_packet(0, 16'h5D00 + k, 2, k));
    end
    for (int p = 0; p < PORTS; p++) wait_stored(p, sent[p]);
    $display("[%0d] every port stored the VL 0 packets that its credits allowed", cycle);
    end_run();
  endtask

  // 4x and 2x packets whose end block is followed in its own row by a data block. Each such
  // row is one framing error, and a data block in the next row adds nothing.
  task automatic run_framing_after_end();
    int sizes [3] = '{2, 6, 8};
    int strays;
    watchdog = 15000;
    power_on();
    for (int p = 0; p < PORTS; p++) begin
      if (p < 4) setup_port(p, 0, 32'h0042_0301);
      else setup_port(p, 1, 32'h0042_0301);
    end
    bring_up(8'hFF);
    cycles(50);
    strays = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < tx[p].subports; s++) begin
        for (int k = 0; k < 24; k++) begin
          tb_packet packet;
          packet = credited_packet(0, 16'h5E00 + 64 * s + k, p < 4 ? sizes[k % 3] : sizes[k % 2], k);
          if (k % 4 != 3) begin
            packet.flags = FLAG_STRAY_IN_ROW;
            if (k % 4 == 2) packet.flags |= FLAG_STRAY_AFTER;
            expect_count[p][CNT_FRAMING]++;
            strays++;
          end
          tx[p].directed[s].push_back(packet);
        end
      end
    end
    $display("[%0d] %0d packets with a data block after the end block queued", cycle, strays);
    settle(4000);
    end_run();
  endtask

  // A data packet of more than 8,192 words at full 4x rate on ports 0 and 1, then ordinary traffic
  task automatic run_runaway_length();
    int extra [2] = '{3414, 100};
    tb_packet runaways [2];
    watchdog = 25000;
    power_on();
    for (int p = 0; p < PORTS; p++) begin
      setup_port(p, 0, VL_CFG_RESET);
      tx[p].saturate = p < 2;
      if (p >= 2) tx[p].generate_on(0, 1, 2, 300, 40);
    end
    bring_up(8'hFF);
    for (int p = 0; p < 2; p++) begin
      int size;
      size = 262144 + extra[p];
      runaways[p] = credited_packet(0, 16'h5F00, 1055, p);
      runaways[p].data = new[size](runaways[p].data);
      for (int i = 4222; i < size; i++) runaways[p].data[i] = 8'(i * 7 + (i >> 9));
      runaways[p].seal();
      runaways[p].flags = FLAG_NO_CREDIT_CHECK;
      runaways[p].outcome = DROP_MALFORMED;
      tx[p].directed[0].push_back(runaways[p]);
      expect_count[p][CNT_MALFORMED]++;
      $display("[%0d] port %0d: runaway packet of %0d bytes queued", cycle, p, size);
    end

    // Hold the partner while the packet runs. It overruns by more than 2048 credits, so the
    // limit seen modulo 4096 appears to fall at its end, and a link packet must resynchronize it.
    for (int k = 0; k < 100 && (runaways[0].t_start == 0 || runaways[1].t_start == 0); k++) cycles(1);
    for (int p = 0; p < 2; p++) begin
      tx[p].stopped = 1;
      tx[p].limit_unchecked[0][0] = 1;
    end
    for (int k = 0; k < 12000 && (runaways[0].t_end < 0 || runaways[1].t_end < 0); k++) cycles(1);
    cycles(100);
    $display("[%0d] runaway packets sent, credits on VL 0 of ports 0 and 1: %0d %0d", cycle,
             tx[0].avail(0, 0), tx[1].avail(0, 0));
    for (int p = 0; p < 2; p++) tx[p].fc_round(0);
    cycles(100);
    for (int p = 0; p < 2; p++) begin
      check_reserves(p, "after the runaway packet and a link packet");
      tx[p].limit_unchecked[0][0] = 0;
      tx[p].stopped = 0;
      tx[p].generate_on(0, 1, 2, 300, 40);
    end
    settle(6000);
    end_run();
  endtask

  // A one-word packet right behind a packet of the same pair, in 4x with every lane valid in every
  // cycle and 0, 1 or 2 idle rows between the two. The pair holds its MTU 256 reserve of 6
  // credits. When the first packet uses all 6, the second finds no credit and must be dropped as
  // an overrun and counted in CNT_MALFORMED. When the first uses 5, the second must be stored.
  task automatic run_overrun_behind();
    logic [31:0] value;
    int dlid;
    watchdog = 12000;
    power_on();
    for (int p = 0; p < PORTS; p++) begin
      setup_port(p, 0, 32'h0000_0101);
      tx[p].saturate = 1;
    end
    bring_up(8'hFF);
    cycles(50);
    dlid = 16'h7000;
    for (int gap = 0; gap <= 2; gap++) begin
      for (int spare = 0; spare <= 1; spare++) begin
        bit marker_near;

        // Start clear of an alignment marker row, which would widen the gap
        do begin
          cycles(1);
          marker_near = 0;
          for (int p = 0; p < PORTS; p++) begin
            if (tx[p].am_countdown < 64) marker_near = 1;
          end
        end while (marker_near);

        // Queue the pair of packets on every port
        for (int p = 0; p < PORTS; p++) begin
          tb_packet first;
          tb_packet second;
          int credits;
          credits = tx[p].reserve() - spare;
          first = credited_packet(0, dlid, 16 * credits - 1, gap);
          second = credited_packet(0, dlid + 1, 2, gap);
          second.idle_rows = gap;
          second.flags = FLAG_NO_CREDIT_CHECK;
          if (spare == 0) begin
            second.outcome = DROP_MALFORMED;
            expect_count[p][CNT_MALFORMED]++;
          end
          if (tx[p].avail(0, 0) != tx[p].reserve())
            fail($sformatf("port %0d: %0d credits before the packets, reserve is %0d", p, tx[p].avail(0, 0),
                           tx[p].reserve()));
          tx[p].directed[0].push_back(first);
          tx[p].directed[0].push_back(second);
        end
        $display("[%0d] %0d-credit packet then a one-word packet %0d idle rows behind it queued on every port",
                 cycle, tx[0].reserve() - spare, gap);
        settle(2000);

        // Check the count of overruns and the credits back at the reserve
        for (int p = 0; p < PORTS; p++) begin
          reg_read(port_base(p) + COUNTERS + 4 * CNT_MALFORMED, value);
          if (value[15:0] != expect_count[p][CNT_MALFORMED])
            fail($sformatf("port %0d: CNT_MALFORMED %0d after a one-word packet %0d idle rows behind a %0d-credit packet, expected %0d",
                           p, value[15:0], gap, tx[p].reserve() - spare, expect_count[p][CNT_MALFORMED]));
          if (spare == 1 && xb[p].expected.exists(xb[p].key(0, dlid + 1)))
            fail($sformatf("port %0d: no descriptor for the one-word packet %0d idle rows behind a %0d-credit packet",
                           p, gap, tx[p].reserve() - spare));
        end
        for (int p = 0; p < PORTS; p++)
          check_reserves(p, $sformatf("after a one-word packet %0d idle rows behind", gap));
        dlid += 2;
      end
    end
    end_run();
  endtask

  // Tests of the 1x line rate

  // Packets per subport in each phase, about 4,000, 8,000 and 4,000 cycles
  localparam int LINK_PHASE_PACKETS = 1000;
  localparam int MIXED_PHASE_PACKETS = 2000;
  localparam int CUT_PHASE_PACKETS = 500;

  int rate_dlid [PORTS];

  function automatic string counter_name(int index);
    string names [8] = '{"CNT_VCRC", "CNT_MALFORMED", "CNT_FRAMING", "CNT_VL15_DROP", "CNT_DESC_DROP",
                         "CNT_STRAY_RELEASE", "CNT_FORCED_WRITE", "CNT_PACKETS"};
    return names[index];
  endfunction

  // 1x on every port, every VL, MTU 256, pool caps 8 to 40. Each lane is valid in 25 cycles and
  // idle in the next 8, so every 33 cycles hold exactly 25 blocks, the most that the lanes allow.
  // The transmitter sends an AM row on all four lanes in place of every 1024th valid row, in
  // the middle of a packet too. Each link packet moves FCTBS on by one, so a pair whose last
  // link packet took no effect holds one credit less than its reserve at rest.
  task automatic setup_line_rate();
    for (int p = 0; p < PORTS; p++) begin
      setup_port(p, 2, {8'h0, 8'(8 + 32 * p / 7), 16'h01FF});
      tx[p].bursty = 1;
      tx[p].burst_phase = 4 * p;
      tx[p].fc_step = 1;
      rate_dlid[p] = 16'h6000;
    end
  endtask

  // Queue packets back to back on a subport: link packets of VL 0 to 7 in turn, or packets cut
  // after 5 data blocks by the next SDP. With `data` set, a 10-byte data packet of a random VL
  // within its credits comes as every 36th to 60th packet. The cut packets carry VL15, because
  // the partner cannot know whether the port counted a cut packet on its pair, and VL15 has no
  // credits. A run of cut packets ends with a data packet, so that an SDP cuts each of them.
  function automatic void queue_line_rate(int port, int subport, int count, bit data, bit cut);
    int next_data;
    int vl;
    vl = 0;
    next_data = $urandom_range(60, 36);
    for (int k = 1; k <= count; k++) begin
      tb_packet packet;
      if (data && (k == next_data || (cut && k == count))) begin
        packet = credited_packet($urandom_range(7, 0), rate_dlid[port]++, 2, k);
        next_data = k + $urandom_range(60, 36);
      end else if (cut) begin
        packet = data_packet(15, rate_dlid[port]++, 100, k);
        packet.data = new[40](packet.data);
        packet.flags = FLAG_NO_END;
        packet.outcome = DROP_FRAMING;
        expect_count[port][CNT_FRAMING]++;
      end else begin
        packet = link_packet(vl);
        vl = (vl + 1) % 8;
      end
      tx[port].directed[subport].push_back(packet);
    end
  endfunction

  // Print a counter of every port, CNT_MALFORMED unless named, each 1,000 cycles until the
  // transmitters are idle
  task automatic watch_line_rate(string phase, int timeout, int counter = CNT_MALFORMED);
    longint start;
    longint next_report;
    bit busy;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < 4; s++) tx[p].credit_wait[s] = 0;
    end
    start = cycle;
    next_report = cycle + 1000;
    do begin
      cycles(1);
      if (cycle >= next_report) begin
        string line;
        logic [31:0] value;
        line = "";
        for (int p = 0; p < PORTS; p++) begin
          reg_read(port_base(p) + COUNTERS + 4 * counter, value);
          line = {line, $sformatf(" %0d", value[15:0])};
        end
        $display("[%0d] phase %s, %0d cycles in: %s of ports 0 to 7:%s", cycle, phase,
                 cycle - start, counter_name(counter), line);
        next_report += 1000;
      end
      busy = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (!tx[p].idle()) busy = 1;
      end
    end while (busy && cycle - start < timeout);
    if (busy) fail($sformatf("phase %s: transmitters still busy after %0d cycles", phase, timeout));

    // A packet held for credits would leave its lane below line rate
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < 4; s++) begin
        if (tx[p].credit_wait[s] != 0)
          fail($sformatf("phase %s: port %0d subport %0d waited for credits in %0d rows, below line rate",
                         phase, p, s, tx[p].credit_wait[s]));
      end
    end
    $display("[%0d] phase %s sent in %0d cycles", cycle, phase, cycle - start);
  endtask

  // Credits, counters and descriptors of every port at rest after a phase. A miss is reported
  // in the phase that made it, and the counts are then taken as read and the lost packets
  // dropped from the scoreboard, so that end_run and the next phase do not report it again.
  task automatic check_line_rate(string phase);
    settle(4000);
    for (int p = 0; p < PORTS; p++) begin
      int values [8];
      longint lost [$];
      check_reserves(p, $sformatf("after phase %s", phase));
      read_counters(p, values);
      for (int i = 0; i < 6; i++) begin
        if (values[i] != expect_count[p][i]) begin
          fail($sformatf("phase %s: port %0d: %s reads %0d, expected %0d", phase, p, counter_name(i),
                         values[i], expect_count[p][i]));
          expect_count[p][i] = values[i];
        end
      end
      if (values[CNT_PACKETS] != xb[p].desc_since_core)
        fail($sformatf("phase %s: port %0d: CNT_PACKETS reads %0d, %0d descriptors taken", phase, p,
                       values[CNT_PACKETS], xb[p].desc_since_core));

      // Good packets without a descriptor
      foreach (xb[p].expected[index]) begin
        tb_packet packet;
        packet = xb[p].expected[index];
        if (packet.outcome != STORED) continue;
        if (lost.size() < 3)
          fail($sformatf("phase %s: port %0d: good packet never offered, subport %0d DLID %04h VL %0d, %0d bytes, end block at cycle %0d",
                         phase, p, packet.subport, packet.dlid, packet.vl, packet.size(), packet.t_end));
        lost.push_back(index);
      end
      if (lost.size() > 3)
        fail($sformatf("phase %s: port %0d: %0d good packets never offered in all", phase, p, lost.size()));
      foreach (lost[k]) xb[p].expected.delete(lost[k]);
      $display("[%0d] phase %s: port %0d at rest: %0d descriptors, %0d lost, CNT_MALFORMED %0d, CNT_FRAMING %0d",
               cycle, phase, p, xb[p].desc_count, lost.size(), values[CNT_MALFORMED], values[CNT_FRAMING]);
    end
  endtask

  // Link packets back to back at the 1x line rate on all four subports of every port, from the
  // first link packets on (phase A), the same with a 10-byte data packet as every 36th to 60th
  // packet (B), and packets cut by an SDP after 5 data blocks with data packets likewise (C).
  // Each phase is checked at rest. Link packets and cut packets commit one word in three blocks,
  // slightly more than a subport's parser slots, and still no good packet may be lost and no
  // packet counted as malformed.
  task automatic run_reasm_link_rate();
    watchdog = 30000;
    power_on();
    setup_line_rate();

    // Phase A
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < 4; s++) queue_line_rate(p, s, LINK_PHASE_PACKETS, 0, 0);
    end
    $display("[%0d] phase A: %0d link packets queued on every subport", cycle, LINK_PHASE_PACKETS);
    bring_up(8'hFF);
    watch_line_rate("A", 12000);
    check_line_rate("A");

    // Phase B
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < 4; s++) queue_line_rate(p, s, MIXED_PHASE_PACKETS, 1, 0);
    end
    $display("[%0d] phase B: %0d link and data packets queued on every subport", cycle,
             MIXED_PHASE_PACKETS);
    watch_line_rate("B", 12000);
    check_line_rate("B");

    // Phase C
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < 4; s++) queue_line_rate(p, s, CUT_PHASE_PACKETS, 1, 1);
    end
    $display("[%0d] phase C: %0d cut and data packets queued on every subport", cycle,
             CUT_PHASE_PACKETS);
    watch_line_rate("C", 12000);
    check_line_rate("C");

    for (int p = 0; p < PORTS; p++) tx[p].fc_step = 0;
    end_run();
  endtask

  // Link packets per subport in the short link packet test, about 4,000 cycles
  localparam int SHORT_LINK_PACKETS = 1000;

  // Queue link packets of VL 0 to 7 in turn on a subport, with about one in four replaced by a
  // link packet of 1 or 2 bytes. Its data block still carries a whole VL15 link packet with a
  // good LPCRC beyond the count, so a receiver that reads the VL from an ignored byte discards
  // it without a count. Returns the number of short link packets.
  function automatic int queue_short_links(int port, int subport, int count);
    int vl;
    int shorts;
    vl = 0;
    shorts = 0;
    for (int k = 0; k < count; k++) begin
      tb_packet packet;
      if ($urandom_range(3, 0) == 0) begin
        packet = new;
        link_bytes(packet, 15, $urandom_range(4095, 0), 0);
        packet.end_bytes = $urandom_range(2, 1);
        expect_count[port][CNT_FRAMING]++;
        shorts++;
      end else begin
        packet = link_packet(vl);
        vl = (vl + 1) % 8;
      end
      tx[port].directed[subport].push_back(packet);
    end
    return shorts;
  endfunction

  // 1x at line rate on every port, as in reasm_link_rate, with link packets back to back on all
  // four subports and about one in four cut to 1 or 2 bytes. A link packet of 1 or 2 bytes has no
  // byte 2 and so no VL, and is one of another length: each must add exactly one to CNT_FRAMING,
  // whatever the bytes beyond its count hold. The good link packets must all take effect.
  task automatic run_link_short_framing();
    int shorts [PORTS];
    watchdog = 12000;
    power_on();
    setup_line_rate();

    // Queue the link packets
    for (int p = 0; p < PORTS; p++) begin
      shorts[p] = 0;
      for (int s = 0; s < 4; s++) shorts[p] += queue_short_links(p, s, SHORT_LINK_PACKETS);
    end
    $display("[%0d] %0d link packets queued on every subport, some of 1 or 2 bytes", cycle, SHORT_LINK_PACKETS);
    bring_up(8'hFF);
    watch_line_rate("short", 8000, CNT_FRAMING);
    settle(4000);

    // Check one framing error for each short link packet. A miss is taken as read, so that
    // the drain does not report it again.
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] value;
      reg_read(port_base(p) + COUNTERS + 4 * CNT_FRAMING, value);
      $display("[%0d] port %0d: CNT_FRAMING %0d after %0d short link packets", cycle, p, value[15:0], shorts[p]);
      if (value[15:0] != expect_count[p][CNT_FRAMING]) begin
        fail($sformatf("port %0d: CNT_FRAMING reads %0d after %0d link packets of 1 or 2 bytes, expected %0d", p,
                       value[15:0], shorts[p], expect_count[p][CNT_FRAMING]));
        expect_count[p][CNT_FRAMING] = int'(value[15:0]);
      end
    end

    // Check that every pair's last link packet took effect
    for (int p = 0; p < PORTS; p++) begin
      check_reserves(p, "after the short link packets");
      tx[p].fc_step = 0;
    end
    end_run();
  endtask

  // Everything that one test leaves behind, before the next test of a run powers on
  function automatic void bench_reset();
    outputs_judged = 0;
    forced_total = 0;
    reset_edges = 0;
    window_on = 0;
    ahb_strict = 1;
    for (int p = 0; p < PORTS; p++) begin
      xb[p] = new(p);
      tx[p] = new(p, xb[p]);
      steps[p].delete();
      maybe_counter[p] = -1;
      counts_exact[p] = 1;
      counter_free[p] = '0;
      probe_armed[p] = 0;
      invariant_failed[p] = 0;
      ready_late[p] = 0;
      window_words[p] = 0;
      window_starved[p] = 0;
      for (int i = 0; i < 8; i++) expect_count[p][i] = 0;
    end
  endfunction

  // Test selection. A run may name several tests, separated by commas, which follow each other
  // from a power-on reset.
  initial begin
    string names[$];
    string rest;
    int comma;
    crc_setup();
    cycle = 0;
    errors = 0;
    forced_total = 0;
    reset_edges = 0;
    window_on = 0;
    scan_watch = 0;
    scan_pulses = 0;
    scan_period = PERIOD_UNKNOWN;
    edge_period = PERIOD_UNKNOWN;
    edge_slot = -1;
    for (int p = 0; p < PORTS; p++) begin
      capture_edges[p] = 0;
      outputs_seen[p] = '0;
      xb[p] = new(p);
      tx[p] = new(p, xb[p]);
      maybe_counter[p] = -1;
      counts_exact[p] = 1;
      counter_free[p] = '0;
      probe_armed[p] = 0;
      invariant_failed[p] = 0;
      ready_late[p] = 0;
      for (int i = 0; i < 8; i++) expect_count[p][i] = 0;
      rdreq_want[p] = 0;
      desc_ready[p] = 0;
      lane_valid[p] = '0;
      lane_data[p] = '0;
      lane_sync[p] = '0;
      rdreq_block[p] = '0;
      rdreq_words[p] = '0;
      rdreq_release[p] = 0;
      rdreq_subport[p] = '0;
      rdreq_vl[p] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("[0] test %s", test_name);
    check_frames();
    rest = test_name;
    do begin
      comma = -1;
      for (int i = 0; i < rest.len() && comma < 0; i++) begin
        if (rest[i] == ",") comma = i;
      end
      names.push_back(comma < 0 ? rest : rest.substr(0, comma - 1));
      rest = comma < 0 ? "" : rest.substr(comma + 1, rest.len() - 1);
    end while (rest.len() != 0);
    foreach (names[k]) begin
      if (k != 0) begin
        bench_reset();
        $display("[%0d] test %s", cycle, names[k]);
      end
      test_start = cycle;
      run_test(names[k]);
    end
    finish_bench();
  end

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "saturation": run_saturation();
      "max_packets": run_max_packets();
      "skew": run_skew();
      "drain": run_drain();
      "pool": run_pool();
      "errors": run_errors();
      "descriptors": run_descriptors();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_port": run_reset_port();
      "scan": run_scan();
      "reasm_link_burst": run_reasm_link_burst();
      "reasm_cut_packets": run_reasm_cut_packets();
      "ahb_reset_cut": run_ahb_reset_cut();
      "desc_double_stall": run_desc_double_stall();
      "abort_credit_vl": run_abort_credit_vl();
      "framing_after_end": run_framing_after_end();
      "runaway_length": run_runaway_length();
      "overrun_behind": run_overrun_behind();
      "reasm_link_rate": run_reasm_link_rate();
      "vl15_pool_drop": run_vl15_pool_drop();
      "link_short_framing": run_link_short_framing();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
