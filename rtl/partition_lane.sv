// Sample lane

module partition_lane (
  input  logic               clk,
  input  logic               scan_mode,
  input  logic               load,
  input  logic [3:0]         offset_x,
  input  logic [3:0]         offset_y,
  input  logic signed [16:0] setup_dx [3],
  input  logic signed [16:0] setup_dy [3],
  input  logic signed [31:0] setup_dzdx,
  input  logic signed [31:0] setup_dzdy,
  input  logic signed [33:0] origin_edge [3],
  input  logic signed [37:0] origin_depth,
  input  logic [2:0]         top_left,
  output logic               covered,
  output logic [31:0]        depth
);

  logic signed [4:0]  step_x;
  logic signed [4:0]  step_y;
  logic signed [21:0] edge_step_x [3];
  logic signed [21:0] edge_step_y [3];
  logic signed [36:0] depth_step_x;
  logic signed [36:0] depth_step_y;
  logic               step_clock;
  logic signed [21:0] step_edge [3];
  logic signed [36:0] step_depth;
  logic signed [33:0] sample_edge [3];
  logic signed [43:0] scaled_depth;
  logic signed [39:0] sample_depth;
  logic [2:0]         edge_passed;

  assign step_x = {1'b0, offset_x};
  assign step_y = {1'b0, offset_y};

  clock_gate u_step_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_mode),
    .gated_clk  (step_clock)
  );

  // Scale the steps by the sample offset
  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_step
    assign edge_step_x[edge_index] = setup_dy[edge_index] * step_x;
    assign edge_step_y[edge_index] = setup_dx[edge_index] * step_y;

    always_ff @(posedge step_clock) begin
      step_edge[edge_index] <= edge_step_y[edge_index] - edge_step_x[edge_index];
    end
  end

  assign depth_step_x = setup_dzdx * step_x;
  assign depth_step_y = setup_dzdy * step_y;

  always_ff @(posedge step_clock) begin
    step_depth <= depth_step_x + depth_step_y;
  end

  // Move the edges to the sample and apply the fill rule
  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_edge
    assign sample_edge[edge_index] = origin_edge[edge_index] + {{12{step_edge[edge_index][21]}}, step_edge[edge_index]};
    assign edge_passed[edge_index] = sample_edge[edge_index] > 0 || (sample_edge[edge_index] == 0 && top_left[edge_index]);
  end

  assign covered = &edge_passed;

  // Move the depth to the sample
  // The sum is kept in sixteenths so that one arithmetic shift gives the
  // floor of the whole offset term.
  assign scaled_depth = {{2{origin_depth[37]}}, origin_depth, 4'd0} + {{7{step_depth[36]}}, step_depth};
  assign sample_depth = 40'(scaled_depth >>> 4);

  // Clamp the depth
  always_comb begin
    if (sample_depth[39]) begin
      depth = '0;
    end else if (|sample_depth[38:32]) begin
      depth = '1;
    end else begin
      depth = sample_depth[31:0];
    end
  end

endmodule
