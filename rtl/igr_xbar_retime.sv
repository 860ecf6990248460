// Crossbar link retiming for one port

module igr_xbar_retime (
  input  logic         clk,
  input  logic         regs_rst_n,
  output logic         port_rst_n,
  input  logic         regs_cfg_valid,
  input  logic         regs_cfg_write,
  input  logic [7:0]   regs_cfg_addr,
  input  logic [31:0]  regs_cfg_wdata,
  output logic         regs_cfg_done,
  output logic         regs_cfg_error,
  output logic [31:0]  regs_cfg_rdata,
  input  logic         xbar_rdreq_valid,
  input  logic [7:0]   xbar_rdreq_block,
  input  logic [7:0]   xbar_rdreq_words,
  input  logic         xbar_rdreq_release,
  input  logic [1:0]   xbar_rdreq_subport,
  input  logic [3:0]   xbar_rdreq_vl,
  output logic         xbar_rdrsp_valid,
  output logic [255:0] xbar_rdrsp_data,
  output logic         xbar_rdrsp_last,
  output logic         xbar_desc_valid,
  input  logic         xbar_desc_ready,
  output logic [1:0]   xbar_desc_subport,
  output logic [3:0]   xbar_desc_vl,
  output logic [7:0]   xbar_desc_block,
  output logic [12:0]  xbar_desc_bytes,
  output logic [15:0]  xbar_desc_dlid,
  output logic         xbar_port_ready,
  output logic         port_rdreq_valid,
  output logic [7:0]   port_rdreq_block,
  output logic [7:0]   port_rdreq_words,
  output logic         port_rdreq_release,
  output logic [1:0]   port_rdreq_subport,
  output logic [3:0]   port_rdreq_vl,
  input  logic         port_rdrsp_valid,
  input  logic [255:0] port_rdrsp_data,
  input  logic         port_rdrsp_last,
  input  logic         port_desc_valid,
  output logic         port_desc_ready,
  input  logic [1:0]   port_desc_subport,
  input  logic [3:0]   port_desc_vl,
  input  logic [7:0]   port_desc_block,
  input  logic [12:0]  port_desc_bytes,
  input  logic [15:0]  port_desc_dlid,
  input  logic         port_ready,
  output logic         port_cfg_valid,
  output logic         port_cfg_write,
  output logic [7:0]   port_cfg_addr,
  output logic [31:0]  port_cfg_wdata,
  input  logic         port_cfg_done,
  input  logic         port_cfg_error,
  input  logic [31:0]  port_cfg_rdata
);

  localparam int DESC_BITS = 43;

  // Last stage of the partition's reset pipeline. Keep it apart from the other ports' copies,
  // which have the same input but sit beside their own partitions.
  (* keep *)
  always_ff @(posedge clk) begin
    port_rst_n <= regs_rst_n;
  end

  // Configuration request stage
  always_ff @(posedge clk) begin
    port_cfg_valid <= regs_cfg_valid;
    port_cfg_write <= regs_cfg_write;
    port_cfg_addr <= regs_cfg_addr;
    port_cfg_wdata <= regs_cfg_wdata;
  end

  // Configuration response stage, all zeros in a cycle without a response
  always_ff @(posedge clk) begin
    regs_cfg_done <= port_cfg_done;
    regs_cfg_error <= port_cfg_done && port_cfg_error;
    regs_cfg_rdata <= port_cfg_done ? port_cfg_rdata : 32'd0;
  end

  // Port ready
  always_ff @(posedge clk) begin
    xbar_port_ready <= port_ready;
  end

  // Read request stage, refused while the crossbar sees the port not ready
  always_ff @(posedge clk) begin
    port_rdreq_valid <= xbar_rdreq_valid && xbar_port_ready;
    port_rdreq_block <= xbar_rdreq_block;
    port_rdreq_words <= xbar_rdreq_words;
    port_rdreq_release <= xbar_rdreq_release;
    port_rdreq_subport <= xbar_rdreq_subport;
    port_rdreq_vl <= xbar_rdreq_vl;
  end

  // Read response stage
  always_ff @(posedge clk) begin
    xbar_rdrsp_valid <= port_rdrsp_valid && port_ready;
    xbar_rdrsp_data <= port_rdrsp_data;
    xbar_rdrsp_last <= port_rdrsp_last;
  end

  // Descriptor output register and skid entry
  logic [DESC_BITS-1:0] port_desc;
  logic [DESC_BITS-1:0] output_desc;
  logic [DESC_BITS-1:0] skid_desc;
  logic                 skid_empty;
  logic                 accept;
  logic                 load_output;

  assign port_desc = {port_desc_subport, port_desc_vl, port_desc_block, port_desc_bytes, port_desc_dlid};
  assign port_desc_ready = skid_empty;
  assign accept = port_desc_valid && skid_empty;
  assign load_output = !xbar_desc_valid || xbar_desc_ready;

  // Flush both entries while the port is not ready, so that no old descriptor follows a reset
  always_ff @(posedge clk) begin
    if (!port_ready) begin
      xbar_desc_valid <= 1'b0;
      skid_empty <= 1'b1;
    end else if (load_output) begin
      xbar_desc_valid <= accept || !skid_empty;
      skid_empty <= 1'b1;
    end else if (accept) begin
      skid_empty <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      output_desc <= skid_empty ? port_desc : skid_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_empty) begin
      skid_desc <= port_desc;
    end
  end

  assign {xbar_desc_subport, xbar_desc_vl, xbar_desc_block, xbar_desc_bytes, xbar_desc_dlid} = output_desc;

endmodule
