// Ingress port partition

module igr_port #(
  parameter int DESKEW_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [255:0] lane_data,
  input  logic [7:0]   lane_sync,
  input  logic [3:0]   lane_valid,
  output logic         cred_valid,
  output logic [1:0]   cred_subport,
  output logic [2:0]   cred_vl,
  output logic [11:0]  cred_limit,
  input  logic         rdreq_valid,
  input  logic [7:0]   rdreq_block,
  input  logic [7:0]   rdreq_words,
  input  logic         rdreq_release,
  input  logic [1:0]   rdreq_subport,
  input  logic [3:0]   rdreq_vl,
  output logic         rdrsp_valid,
  output logic [255:0] rdrsp_data,
  output logic         rdrsp_last,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [1:0]   desc_subport,
  output logic [3:0]   desc_vl,
  output logic [7:0]   desc_block,
  output logic [12:0]  desc_bytes,
  output logic [15:0]  desc_dlid,
  output logic         port_ready,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic         cfg_error,
  output logic [31:0]  cfg_rdata
);

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  // Configuration
  logic       port_reset;
  logic [1:0] mode;
  logic [7:0] vl_enable;
  logic [2:0] mtu;
  logic [7:0] pool_cap;

  // Unit reset and port ready
  logic       unit_rst;
  logic [1:0] unit_mode;

  always_ff @(posedge clk) begin
    unit_rst <= !rst_n || port_reset;
  end

  // Copy the mode beside the receive units. CTRL.MODE changes only while
  // port_reset is 1, which holds unit_rst high through the next cycle, so the
  // copy equals the mode whenever the units run.
  always_ff @(posedge clk) begin
    unit_mode <= mode;
  end

  // Check the mode copy
  always_ff @(posedge clk) begin
    if (rst_n && !unit_rst) begin
      assert (unit_mode == mode)
        else $error("mode copy %0d differs from CTRL.MODE %0d while the units run", unit_mode, mode);
    end
  end

  always_ff @(posedge clk) begin
    port_ready <= rst_n && !port_reset && !unit_rst;
  end

  // Deskewed lanes
  logic [3:0]   ds_valid;
  logic [7:0]   ds_sync;
  logic [255:0] ds_data;
  logic [3:0]   ds_break;
  logic [3:0]   lane_locked;
  logic [3:0]   deskew_ev_framing;

  igr_deskew #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_deskew (
    .clk         (clk),
    .rst         (unit_rst),
    .lane_data   (lane_data),
    .lane_sync   (lane_sync),
    .lane_valid  (lane_valid),
    .mode        (unit_mode),
    .ds_valid    (ds_valid),
    .ds_sync     (ds_sync),
    .ds_data     (ds_data),
    .ds_break    (ds_break),
    .ev_framing  (deskew_ev_framing),
    .lane_locked (lane_locked)
  );

  // Reassembled words
  logic [3:0]    rw_valid;
  logic [1023:0] rw_data;
  logic [3:0]    rw_sop;
  logic [3:0]    rw_eop;
  logic [3:0]    rw_link;
  logic [3:0]    rw_abort;
  logic [23:0]   rw_bytes;
  logic [3:0]    rw_pop;
  logic [3:0]    reasm_ev_framing;
  logic [3:0]    reasm_ev_malformed;

  igr_reasm u_reasm (
    .clk          (clk),
    .rst          (unit_rst),
    .ds_valid     (ds_valid),
    .ds_sync      (ds_sync),
    .ds_data      (ds_data),
    .ds_break     (ds_break),
    .mode         (unit_mode),
    .rw_pop       (rw_pop),
    .rw_valid     (rw_valid),
    .rw_data      (rw_data),
    .rw_sop       (rw_sop),
    .rw_eop       (rw_eop),
    .rw_link      (rw_link),
    .rw_abort     (rw_abort),
    .rw_bytes     (rw_bytes),
    .ev_framing   (reasm_ev_framing),
    .ev_malformed (reasm_ev_malformed)
  );

  // Packet words and flow-control updates
  logic         pw_valid;
  logic [1:0]   pw_subport;
  logic [255:0] pw_data;
  logic         pw_sop;
  logic         pw_eop;
  logic [5:0]   pw_bytes;
  logic [3:0]   pw_vl;
  logic [15:0]  pw_dlid;
  logic         pw_good;
  logic [12:0]  pw_len;
  logic [1:0]   fc_valid;
  logic [3:0]   fc_subport;
  logic [7:0]   fc_vl;
  logic [23:0]  fc_fctbs;
  logic         parse_ev_vcrc_bad;
  logic         parse_ev_malformed;
  logic [1:0]   parse_ev_framing;

  igr_parse u_parse (
    .clk          (clk),
    .rst          (unit_rst),
    .rw_valid     (rw_valid),
    .rw_data      (rw_data),
    .rw_sop       (rw_sop),
    .rw_eop       (rw_eop),
    .rw_link      (rw_link),
    .rw_abort     (rw_abort),
    .rw_bytes     (rw_bytes),
    .mode         (unit_mode),
    .rw_pop       (rw_pop),
    .pw_valid     (pw_valid),
    .pw_subport   (pw_subport),
    .pw_data      (pw_data),
    .pw_sop       (pw_sop),
    .pw_eop       (pw_eop),
    .pw_bytes     (pw_bytes),
    .pw_vl        (pw_vl),
    .pw_dlid      (pw_dlid),
    .pw_good      (pw_good),
    .pw_len       (pw_len),
    .fc_valid     (fc_valid),
    .fc_subport   (fc_subport),
    .fc_vl        (fc_vl),
    .fc_fctbs     (fc_fctbs),
    .ev_vcrc_bad  (parse_ev_vcrc_bad),
    .ev_malformed (parse_ev_malformed),
    .ev_framing   (parse_ev_framing)
  );

  // Buffer writes, link reads, frees and chain drops
  logic         bw_valid;
  logic [7:0]   bw_block;
  logic [1:0]   bw_word;
  logic [255:0] bw_data;
  logic         bw_last;
  logic         bw_store;
  logic [1:0]   bw_subport;
  logic [3:0]   bw_vl;
  logic [7:0]   bw_first;
  logic [12:0]  bw_bytes;
  logic [15:0]  bw_dlid;
  logic         lk_rd_valid;
  logic [7:0]   lk_rd_block;
  logic [7:0]   lk_rd_next;
  logic         fr_valid;
  logic [7:0]   fr_block;
  logic [1:0]   fr_subport;
  logic [3:0]   fr_vl;
  logic         dq_drop_valid;
  logic [7:0]   dq_drop_first;
  logic [7:0]   dq_drop_last;
  logic [1:0]   dq_drop_subport;
  logic [3:0]   dq_drop_vl;
  logic [5:0]   dq_drop_blocks;
  logic         ev_vl15_drop;
  logic         ev_noblock_drop;
  logic         ev_stray_release;
  logic [8:0]   free_blocks;

  igr_vlbm u_vlbm (
    .clk              (clk),
    .rst              (unit_rst),
    .pw_valid         (pw_valid),
    .pw_subport       (pw_subport),
    .pw_data          (pw_data),
    .pw_sop           (pw_sop),
    .pw_eop           (pw_eop),
    .pw_bytes         (pw_bytes),
    .pw_vl            (pw_vl),
    .pw_dlid          (pw_dlid),
    .pw_good          (pw_good),
    .pw_len           (pw_len),
    .fc_valid         (fc_valid),
    .fc_subport       (fc_subport),
    .fc_vl            (fc_vl),
    .fc_fctbs         (fc_fctbs),
    .mode             (mode),
    .vl_enable        (vl_enable),
    .mtu              (mtu),
    .pool_cap         (pool_cap),
    .cred_valid       (cred_valid),
    .cred_subport     (cred_subport),
    .cred_vl          (cred_vl),
    .cred_limit       (cred_limit),
    .bw_valid         (bw_valid),
    .bw_block         (bw_block),
    .bw_word          (bw_word),
    .bw_data          (bw_data),
    .bw_last          (bw_last),
    .bw_store         (bw_store),
    .bw_subport       (bw_subport),
    .bw_vl            (bw_vl),
    .bw_first         (bw_first),
    .bw_bytes         (bw_bytes),
    .bw_dlid          (bw_dlid),
    .lk_rd_valid      (lk_rd_valid),
    .lk_rd_block      (lk_rd_block),
    .lk_rd_next       (lk_rd_next),
    .fr_valid         (fr_valid),
    .fr_block         (fr_block),
    .fr_subport       (fr_subport),
    .fr_vl            (fr_vl),
    .dq_drop_valid    (dq_drop_valid),
    .dq_drop_first    (dq_drop_first),
    .dq_drop_last     (dq_drop_last),
    .dq_drop_subport  (dq_drop_subport),
    .dq_drop_vl       (dq_drop_vl),
    .dq_drop_blocks   (dq_drop_blocks),
    .ev_vl15_drop     (ev_vl15_drop),
    .ev_noblock_drop  (ev_noblock_drop),
    .ev_stray_release (ev_stray_release),
    .free_blocks      (free_blocks)
  );

  // Packet buffer, read engine and descriptor queue
  logic ev_desc_drop;
  logic ev_forced_write;

  igr_buf u_buf (
    .clk             (clk),
    .rst             (unit_rst),
    .bw_valid        (bw_valid),
    .bw_block        (bw_block),
    .bw_word         (bw_word),
    .bw_data         (bw_data),
    .bw_last         (bw_last),
    .bw_store        (bw_store),
    .bw_subport      (bw_subport),
    .bw_vl           (bw_vl),
    .bw_first        (bw_first),
    .bw_bytes        (bw_bytes),
    .bw_dlid         (bw_dlid),
    .rdreq_valid     (rdreq_valid),
    .rdreq_block     (rdreq_block),
    .rdreq_words     (rdreq_words),
    .rdreq_release   (rdreq_release),
    .rdreq_subport   (rdreq_subport),
    .rdreq_vl        (rdreq_vl),
    .desc_ready      (desc_ready),
    .rdrsp_valid     (rdrsp_valid),
    .rdrsp_data      (rdrsp_data),
    .rdrsp_last      (rdrsp_last),
    .desc_valid      (desc_valid),
    .desc_subport    (desc_subport),
    .desc_vl         (desc_vl),
    .desc_block      (desc_block),
    .desc_bytes      (desc_bytes),
    .desc_dlid       (desc_dlid),
    .lk_rd_valid     (lk_rd_valid),
    .lk_rd_block     (lk_rd_block),
    .lk_rd_next      (lk_rd_next),
    .fr_valid        (fr_valid),
    .fr_block        (fr_block),
    .fr_subport      (fr_subport),
    .fr_vl           (fr_vl),
    .dq_drop_valid   (dq_drop_valid),
    .dq_drop_first   (dq_drop_first),
    .dq_drop_last    (dq_drop_last),
    .dq_drop_subport (dq_drop_subport),
    .dq_drop_vl      (dq_drop_vl),
    .dq_drop_blocks  (dq_drop_blocks),
    .ev_desc_drop    (ev_desc_drop),
    .ev_forced_write (ev_forced_write)
  );

  // Port registers, reset by the core reset alone
  igr_port_regs u_regs (
    .clk              (clk),
    .rst              (!rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .cfg_error        (cfg_error),
    .cfg_rdata        (cfg_rdata),
    .port_reset       (port_reset),
    .mode             (mode),
    .vl_enable        (vl_enable),
    .mtu              (mtu),
    .pool_cap         (pool_cap),
    .port_ready       (port_ready),
    .lane_locked      (lane_locked),
    .free_blocks      (free_blocks),
    .ev_vcrc_bad      (parse_ev_vcrc_bad),
    .ev_malformed     ({ev_noblock_drop, parse_ev_malformed, reasm_ev_malformed}),
    .ev_framing       ({parse_ev_framing, reasm_ev_framing, deskew_ev_framing}),
    .ev_vl15_drop     (ev_vl15_drop),
    .ev_desc_drop     (ev_desc_drop),
    .ev_stray_release (ev_stray_release),
    .ev_forced_write  (ev_forced_write),
    .ev_packet        (desc_valid && desc_ready)
  );

endmodule
