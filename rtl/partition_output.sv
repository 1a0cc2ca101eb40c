// Drain output registers

module partition_output (
  input  logic         clk,
  input  logic         output_reset,
  input  logic         scan_mode,
  input  logic         drain_capture,
  input  logic [255:0] read_data,
  output logic         drain_valid,
  output logic [255:0] drain_data
);

  logic data_clock;

  // Register the read data
  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (drain_capture),
    .test_enable(scan_mode),
    .gated_clk  (data_clock)
  );

  always_ff @(posedge data_clock) begin
    drain_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (output_reset) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drain_capture;
    end
  end

endmodule
