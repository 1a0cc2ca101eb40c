// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_n,
  output logic port_enable
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Shift the raw reset through three flops
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Close the ports one cycle before the logic enters reset
  assign port_enable = stage2 & stage3;

  // Keep the logic out of reset while scan shifts
  assign reset_n = stage3 | scan_mode;

endmodule
