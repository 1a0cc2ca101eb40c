// Visibility partition

module partition
  import resolver_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rec_valid,
  input  logic                      rec_pixel_valid,
  input  logic                      rec_last,
  input  logic [4:0]                rec_x,
  input  logic [4:0]                rec_y,
  input  logic [VERTEX_BITS-1:0]    rec_vertex,
  input  logic [PLANE_BITS-1:0]     rec_plane,
  input  logic [PRIM_BITS-1:0]      rec_prim,
  output logic                      rec_credit,
  input  logic                      drain_req,
  input  logic [BANK_ADDR_BITS-1:0] drain_addr,
  output logic                      drain_valid,
  output logic [255:0]              drain_data,
  output logic                      drain_tile_done,
  input  logic [31:0]               cfg_pattern,
  input  logic [31:0]               cfg_clear_depth,
  input  logic [31:0]               cfg_clear_id,
  input  logic                      cfg_clear,
  output logic                      cfg_clear_done,
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [5:0]                scan_in,
  output logic [5:0]                scan_out
);

  logic [1:0] reset_pipe;
  logic       reset;
  logic       output_reset;
  logic       unused_scan;

  logic                   pop_valid;
  logic                   pop_pixel_valid;
  logic                   pop_last;
  logic [4:0]             pop_x;
  logic [4:0]             pop_y;
  logic [VERTEX_BITS-1:0] pop_vertex;
  logic [PLANE_BITS-1:0]  pop_plane;
  logic [PRIM_BITS-1:0]   pop_prim;

  logic                      setup_valid;
  logic                      setup_pixel_valid;
  logic                      setup_last;
  logic [BANK_ADDR_BITS-1:0] setup_address;
  logic [PRIM_BITS-1:0]      setup_prim;
  logic signed [33:0]        setup_edge [3];
  logic signed [16:0]        setup_dx [3];
  logic signed [16:0]        setup_dy [3];
  logic [2:0]                setup_top_left;
  logic signed [37:0]        setup_depth;
  logic signed [31:0]        setup_dzdx;
  logic signed [31:0]        setup_dzdy;

  logic                      sample_load;
  logic [3:0]                offset_x [LANES];
  logic [3:0]                offset_y [LANES];
  logic                      lanes_valid;
  logic                      lanes_phase;
  logic                      lanes_pixel_valid;
  logic                      lanes_last;
  logic [PRIM_BITS-1:0]      lanes_prim;
  logic [BANK_ADDR_BITS-1:0] lanes_address;
  logic [2:0]                lanes_top_left;
  logic signed [33:0]        lanes_edge [3];
  logic signed [37:0]        lanes_depth;
  logic                      lane_covered [LANES];
  logic [31:0]               lane_depth [LANES];

  logic [31:0]               pattern;
  logic [63:0]               clear_word;
  logic                      drain_read;
  logic [BANK_ADDR_BITS-1:0] drain_address;
  logic                      drain_capture;
  logic                      clear_write;
  logic [BANK_ADDR_BITS-1:0] clear_address;
  logic [255:0]              read_data;

  // Pipe the reset
  // The output registers already reset from the first stage, so the ports
  // are inactive for every cycle in which the logic behind them is in reset.
  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], rst_n};
  end

  assign reset = !reset_pipe[1];
  assign output_reset = !(reset_pipe[0] && reset_pipe[1]);

  // Leave scan to the layout
  assign scan_out = '0;
  assign unused_scan = scan_en ^ (^scan_in);

  // Take records in
  partition_fifo #(
    .LANES(LANES)
  ) u_fifo (
    .clk            (clk),
    .reset          (reset),
    .output_reset   (output_reset),
    .scan_mode      (scan_mode),
    .rec_valid      (rec_valid),
    .rec_pixel_valid(rec_pixel_valid),
    .rec_last       (rec_last),
    .rec_x          (rec_x),
    .rec_y          (rec_y),
    .rec_vertex     (rec_vertex),
    .rec_plane      (rec_plane),
    .rec_prim       (rec_prim),
    .rec_credit     (rec_credit),
    .pop_valid      (pop_valid),
    .pop_pixel_valid(pop_pixel_valid),
    .pop_last       (pop_last),
    .pop_x          (pop_x),
    .pop_y          (pop_y),
    .pop_vertex     (pop_vertex),
    .pop_plane      (pop_plane),
    .pop_prim       (pop_prim)
  );

  // Set up edges and depth
  partition_setup u_setup (
    .clk              (clk),
    .reset            (reset),
    .scan_mode        (scan_mode),
    .pop_valid        (pop_valid),
    .pop_pixel_valid  (pop_pixel_valid),
    .pop_last         (pop_last),
    .pop_x            (pop_x),
    .pop_y            (pop_y),
    .pop_vertex       (pop_vertex),
    .pop_plane        (pop_plane),
    .pop_prim         (pop_prim),
    .setup_valid      (setup_valid),
    .setup_pixel_valid(setup_pixel_valid),
    .setup_last       (setup_last),
    .setup_address    (setup_address),
    .setup_prim       (setup_prim),
    .setup_edge       (setup_edge),
    .setup_dx         (setup_dx),
    .setup_dy         (setup_dy),
    .setup_top_left   (setup_top_left),
    .setup_depth      (setup_depth),
    .setup_dzdx       (setup_dzdx),
    .setup_dzdy       (setup_dzdy)
  );

  // Locate the samples
  partition_locate #(
    .LANES(LANES)
  ) u_locate (
    .clk              (clk),
    .reset            (reset),
    .scan_mode        (scan_mode),
    .pattern          (pattern),
    .setup_valid      (setup_valid),
    .setup_pixel_valid(setup_pixel_valid),
    .setup_last       (setup_last),
    .setup_address    (setup_address),
    .setup_prim       (setup_prim),
    .setup_top_left   (setup_top_left),
    .setup_edge       (setup_edge),
    .setup_depth      (setup_depth),
    .sample_load      (sample_load),
    .offset_x         (offset_x),
    .offset_y         (offset_y),
    .lanes_valid      (lanes_valid),
    .lanes_phase      (lanes_phase),
    .lanes_pixel_valid(lanes_pixel_valid),
    .lanes_last       (lanes_last),
    .lanes_prim       (lanes_prim),
    .lanes_address    (lanes_address),
    .lanes_top_left   (lanes_top_left),
    .lanes_edge       (lanes_edge),
    .lanes_depth      (lanes_depth)
  );

  // Test coverage and depth
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    partition_lane u_lane (
      .clk         (clk),
      .scan_mode   (scan_mode),
      .load        (sample_load),
      .offset_x    (offset_x[lane]),
      .offset_y    (offset_y[lane]),
      .setup_dx    (setup_dx),
      .setup_dy    (setup_dy),
      .setup_dzdx  (setup_dzdx),
      .setup_dzdy  (setup_dzdy),
      .origin_edge (lanes_edge),
      .origin_depth(lanes_depth),
      .top_left    (lanes_top_left),
      .covered     (lane_covered[lane]),
      .depth       (lane_depth[lane])
    );
  end

  // Update the banks
  // With two lanes, lane j serves bank j and then bank j + 2.
  for (genvar bank = 0; bank < SAMPLES; bank++) begin : g_bank
    localparam int LANE = bank % LANES;
    localparam logic PHASE = 1'(bank / LANES);

    logic sample_write;

    assign sample_write = lanes_valid && lanes_pixel_valid && lanes_phase == PHASE && lane_covered[LANE];

    partition_bank u_bank (
      .clk           (clk),
      .reset         (reset),
      .scan_mode     (scan_mode),
      .sample_write  (sample_write),
      .sample_depth  (lane_depth[LANE]),
      .sample_prim   (lanes_prim),
      .sample_address(lanes_address),
      .drain_read    (drain_read),
      .drain_address (drain_address),
      .clear_write   (clear_write),
      .clear_address (clear_address),
      .clear_word    (clear_word),
      .read_data     (read_data[64*bank +: 64])
    );
  end

  // Clear and drain
  partition_control u_control (
    .clk            (clk),
    .reset          (reset),
    .output_reset   (output_reset),
    .drain_req      (drain_req),
    .drain_addr     (drain_addr),
    .cfg_pattern    (cfg_pattern),
    .cfg_clear_depth(cfg_clear_depth),
    .cfg_clear_id   (cfg_clear_id),
    .cfg_clear      (cfg_clear),
    .tile_last      (lanes_last),
    .pattern        (pattern),
    .clear_word     (clear_word),
    .drain_read     (drain_read),
    .drain_address  (drain_address),
    .drain_capture  (drain_capture),
    .clear_write    (clear_write),
    .clear_address  (clear_address),
    .drain_tile_done(drain_tile_done),
    .cfg_clear_done (cfg_clear_done)
  );

  // Send the drained pixel
  partition_output u_output (
    .clk          (clk),
    .output_reset (output_reset),
    .scan_mode    (scan_mode),
    .drain_capture(drain_capture),
    .read_data    (read_data),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data)
  );

endmodule
