// Record setup

module partition_setup
  import resolver_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_mode,
  input  logic                   pop_valid,
  input  logic                   pop_pixel_valid,
  input  logic                   pop_last,
  input  logic [4:0]             pop_x,
  input  logic [4:0]             pop_y,
  input  logic [VERTEX_BITS-1:0] pop_vertex,
  input  logic [PLANE_BITS-1:0]  pop_plane,
  input  logic [PRIM_BITS-1:0]   pop_prim,
  output logic                   setup_valid,
  output logic                   setup_pixel_valid,
  output logic                   setup_last,
  output logic [BANK_ADDR_BITS-1:0] setup_address,
  output logic [PRIM_BITS-1:0]   setup_prim,
  output logic signed [33:0]     setup_edge [3],
  output logic signed [16:0]     setup_dx [3],
  output logic signed [16:0]     setup_dy [3],
  output logic [2:0]             setup_top_left,
  output logic signed [37:0]     setup_depth,
  output logic signed [31:0]     setup_dzdx,
  output logic signed [31:0]     setup_dzdy
);

  logic [15:0] vertex_x [3];
  logic [15:0] vertex_y [3];
  logic [16:0] origin_x;
  logic [16:0] origin_y;

  logic                 difference_valid;
  logic                 difference_pixel_valid;
  logic                 difference_last;
  logic                 difference_clock;
  logic signed [16:0]   difference_dx [3];
  logic signed [16:0]   difference_dy [3];
  logic signed [16:0]   difference_rx [3];
  logic signed [16:0]   difference_ry [3];
  logic [31:0]          difference_z0;
  logic signed [31:0]   difference_dzdx;
  logic signed [31:0]   difference_dzdy;
  logic [4:0]           difference_x;
  logic [4:0]           difference_y;
  logic [PRIM_BITS-1:0] difference_prim;

  logic                 product_valid;
  logic                 product_pixel_valid;
  logic                 product_last;
  logic                 product_clock;
  logic signed [25:0]   product_dx_ry_low [3];
  logic signed [25:0]   product_dx_ry_high [3];
  logic signed [25:0]   product_dy_rx_low [3];
  logic signed [25:0]   product_dy_rx_high [3];
  logic signed [16:0]   product_dx [3];
  logic signed [16:0]   product_dy [3];
  logic [2:0]           product_top_left;
  logic [31:0]          product_z0;
  logic signed [37:0]   product_depth_x;
  logic signed [37:0]   product_depth_y;
  logic signed [31:0]   product_dzdx;
  logic signed [31:0]   product_dzdy;
  logic [BANK_ADDR_BITS-1:0] product_address;
  logic [PRIM_BITS-1:0] product_prim;

  logic signed [8:0]    low_rx [3];
  logic signed [8:0]    low_ry [3];
  logic signed [8:0]    high_rx [3];
  logic signed [8:0]    high_ry [3];
  logic signed [33:0]   sum_dx_ry [3];
  logic signed [33:0]   sum_dy_rx [3];
  logic signed [5:0]    pixel_x;
  logic signed [5:0]    pixel_y;
  logic                 setup_clock;

  // Split the vertices
  for (genvar corner = 0; corner < 3; corner++) begin : g_corner
    assign vertex_x[corner] = pop_vertex[32*corner +: 16];
    assign vertex_y[corner] = pop_vertex[32*corner+16 +: 16];
  end

  assign origin_x = {8'd0, pop_x, 4'd0};
  assign origin_y = {8'd0, pop_y, 4'd0};

  // Take edge and origin differences
  // Every register here holds its record between pops, which lets two lanes
  // read it for a second cycle.
  clock_gate u_difference_gate (
    .clk        (clk),
    .enable     (pop_valid && pop_pixel_valid),
    .test_enable(scan_mode),
    .gated_clk  (difference_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      difference_valid <= 1'b0;
      difference_pixel_valid <= 1'b0;
      difference_last <= 1'b0;
    end else begin
      difference_valid <= pop_valid;
      if (pop_valid) begin
        difference_pixel_valid <= pop_pixel_valid;
        difference_last <= pop_last;
      end
    end
  end

  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_difference
    localparam int START = edge_index;
    localparam int FINISH = (edge_index + 1) % 3;

    always_ff @(posedge difference_clock) begin
      difference_dx[edge_index] <= {vertex_x[FINISH][15], vertex_x[FINISH]} - {vertex_x[START][15], vertex_x[START]};
      difference_dy[edge_index] <= {vertex_y[FINISH][15], vertex_y[FINISH]} - {vertex_y[START][15], vertex_y[START]};
      difference_rx[edge_index] <= origin_x - {vertex_x[START][15], vertex_x[START]};
      difference_ry[edge_index] <= origin_y - {vertex_y[START][15], vertex_y[START]};
    end
  end

  always_ff @(posedge difference_clock) begin
    difference_z0 <= pop_plane[31:0];
    difference_dzdx <= pop_plane[63:32];
    difference_dzdy <= pop_plane[95:64];
    difference_x <= pop_x;
    difference_y <= pop_y;
    difference_prim <= pop_prim;
  end

  // Multiply at the pixel origin
  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (difference_valid && difference_pixel_valid),
    .test_enable(scan_mode),
    .gated_clk  (product_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_pixel_valid <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= difference_valid;
      if (difference_valid) begin
        product_pixel_valid <= difference_pixel_valid;
        product_last <= difference_last;
      end
    end
  end

  // Split each origin difference into a signed high byte and an unsigned low
  // byte, so that no stage holds a whole 17 x 17 product.
  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_product
    assign low_rx[edge_index] = {1'b0, difference_rx[edge_index][7:0]};
    assign low_ry[edge_index] = {1'b0, difference_ry[edge_index][7:0]};
    assign high_rx[edge_index] = difference_rx[edge_index][16:8];
    assign high_ry[edge_index] = difference_ry[edge_index][16:8];

    always_ff @(posedge product_clock) begin
      product_dx_ry_low[edge_index] <= difference_dx[edge_index] * low_ry[edge_index];
      product_dx_ry_high[edge_index] <= difference_dx[edge_index] * high_ry[edge_index];
      product_dy_rx_low[edge_index] <= difference_dy[edge_index] * low_rx[edge_index];
      product_dy_rx_high[edge_index] <= difference_dy[edge_index] * high_rx[edge_index];
      product_dx[edge_index] <= difference_dx[edge_index];
      product_dy[edge_index] <= difference_dy[edge_index];
      product_top_left[edge_index] <= difference_dy[edge_index] < 0 || (difference_dy[edge_index] == 0 && difference_dx[edge_index] > 0);
    end
  end

  // Multiply the depth steps
  assign pixel_x = {1'b0, difference_x};
  assign pixel_y = {1'b0, difference_y};

  always_ff @(posedge product_clock) begin
    product_z0 <= difference_z0;
    product_depth_x <= difference_dzdx * pixel_x;
    product_depth_y <= difference_dzdy * pixel_y;
    product_dzdx <= difference_dzdx;
    product_dzdy <= difference_dzdy;
    product_address <= {difference_y[4:1], difference_x[4:2]};
    product_prim <= difference_prim;
  end

  // Sum the products
  clock_gate u_setup_gate (
    .clk        (clk),
    .enable     (product_valid && product_pixel_valid),
    .test_enable(scan_mode),
    .gated_clk  (setup_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_valid <= 1'b0;
      setup_pixel_valid <= 1'b0;
      setup_last <= 1'b0;
    end else begin
      setup_valid <= product_valid;
      if (product_valid) begin
        setup_pixel_valid <= product_pixel_valid;
        setup_last <= product_last;
      end
    end
  end

  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_edge
    assign sum_dx_ry[edge_index] = {product_dx_ry_high[edge_index], 8'd0} + {{8{product_dx_ry_low[edge_index][25]}}, product_dx_ry_low[edge_index]};
    assign sum_dy_rx[edge_index] = {product_dy_rx_high[edge_index], 8'd0} + {{8{product_dy_rx_low[edge_index][25]}}, product_dy_rx_low[edge_index]};

    always_ff @(posedge setup_clock) begin
      setup_edge[edge_index] <= sum_dx_ry[edge_index] - sum_dy_rx[edge_index];
      setup_dx[edge_index] <= product_dx[edge_index];
      setup_dy[edge_index] <= product_dy[edge_index];
    end
  end

  always_ff @(posedge setup_clock) begin
    setup_top_left <= product_top_left;
    setup_depth <= {6'd0, product_z0} + product_depth_x + product_depth_y;
    setup_dzdx <= product_dzdx;
    setup_dzdy <= product_dzdy;
    setup_address <= product_address;
    setup_prim <= product_prim;
  end

endmodule
