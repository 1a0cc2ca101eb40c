// Sample locate

module partition_locate
  import resolver_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_mode,
  input  logic [31:0]               pattern,
  input  logic                      setup_valid,
  input  logic                      setup_pixel_valid,
  input  logic                      setup_last,
  input  logic [BANK_ADDR_BITS-1:0] setup_address,
  input  logic [PRIM_BITS-1:0]      setup_prim,
  input  logic [2:0]                setup_top_left,
  input  logic signed [33:0]        setup_edge [3],
  input  logic signed [37:0]        setup_depth,
  output logic                      sample_load,
  output logic [3:0]                offset_x [LANES],
  output logic [3:0]                offset_y [LANES],
  output logic                      lanes_valid,
  output logic                      lanes_phase,
  output logic                      lanes_pixel_valid,
  output logic                      lanes_last,
  output logic [PRIM_BITS-1:0]      lanes_prim,
  output logic [BANK_ADDR_BITS-1:0] lanes_address,
  output logic [2:0]                lanes_top_left,
  output logic signed [33:0]        lanes_edge [3],
  output logic signed [37:0]        lanes_depth
);

  localparam int PHASES = SAMPLES / LANES;

  logic second_phase;
  logic stage_valid;
  logic final_phase;
  logic lanes_clock;

  // Repeat a record for the second half of its samples
  // With two lanes a record stays in the setup registers for two cycles,
  // because the FIFO never pops on consecutive cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      second_phase <= 1'b0;
    end else begin
      second_phase <= PHASES > 1 && setup_valid;
    end
  end

  assign stage_valid = setup_valid || second_phase;
  assign final_phase = PHASES == 1 || second_phase;
  assign sample_load = stage_valid && setup_pixel_valid;

  // Pick the offsets of each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_offset
    if (PHASES == 1) begin : g_single
      assign offset_x[lane] = pattern[8*lane +: 4];
      assign offset_y[lane] = pattern[8*lane+4 +: 4];
    end else begin : g_double
      assign offset_x[lane] = second_phase ? pattern[8*(lane+LANES) +: 4] : pattern[8*lane +: 4];
      assign offset_y[lane] = second_phase ? pattern[8*(lane+LANES)+4 +: 4] : pattern[8*lane+4 +: 4];
    end
  end

  // Register the shared lane fields
  always_ff @(posedge clk) begin
    if (reset) begin
      lanes_valid <= 1'b0;
      lanes_phase <= 1'b0;
      lanes_pixel_valid <= 1'b0;
      lanes_last <= 1'b0;
    end else begin
      lanes_valid <= stage_valid;
      lanes_phase <= second_phase;
      lanes_pixel_valid <= setup_pixel_valid;
      lanes_last <= stage_valid && final_phase && setup_last;
    end
  end

  clock_gate u_lanes_gate (
    .clk        (clk),
    .enable     (sample_load),
    .test_enable(scan_mode),
    .gated_clk  (lanes_clock)
  );

  always_ff @(posedge lanes_clock) begin
    lanes_prim <= setup_prim;
    lanes_address <= setup_address;
    lanes_top_left <= setup_top_left;
    lanes_edge <= setup_edge;
    lanes_depth <= setup_depth;
  end


endmodule
