// L2 return bus pass-through

module resolver_passthrough (
  input  logic clk,
  input  logic [511:0] north_data,
  input  logic [15:0] north_sideband,
  output logic [511:0] south_data,
  output logic [15:0] south_sideband
);

  logic [511:0] data_stage;
  logic [15:0] sideband_stage;

  // The bus owner budgets exactly two stages, with no reset and no clock gate
  always_ff @(posedge clk) begin
    data_stage <= north_data;
    sideband_stage <= north_sideband;
    south_data <= data_stage;
    south_sideband <= sideband_stage;
  end

endmodule
