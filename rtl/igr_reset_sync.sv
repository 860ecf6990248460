// Reset synchronizer

module igr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;

  // Sample the raw reset into synchronous flops only
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    rst_out_n <= stage1;
  end

endmodule
