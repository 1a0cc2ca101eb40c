// Pixel span of one axis

module resolver_axis_span (
  input  logic signed [11:0] pixel0,
  input  logic signed [11:0] pixel1,
  input  logic signed [11:0] pixel2,
  output logic [4:0] low,
  output logic [4:0] high,
  output logic low_inside,
  output logic high_inside,
  output logic oversize
);

  logic signed [12:0] difference01;
  logic signed [12:0] difference12;
  logic signed [12:0] difference20;
  logic below01;
  logic below12;
  logic below20;
  logic signed [11:0] minimum;
  logic signed [11:0] maximum;

  function automatic logic within_one(input logic signed [12:0] difference);
    return difference == 13'sd0 || difference == 13'sd1 || difference == -13'sd1;
  endfunction

  // Compare all pairs at once, so that the span test runs beside the sort
  assign difference01 = 13'(pixel0) - 13'(pixel1);
  assign difference12 = 13'(pixel1) - 13'(pixel2);
  assign difference20 = 13'(pixel2) - 13'(pixel0);
  assign below01 = difference01[12];
  assign below12 = difference12[12];
  assign below20 = difference20[12];

  // Pick the smallest and largest pixel
  assign minimum = below01 ? (below20 ? pixel2 : pixel0) : (below12 ? pixel1 : pixel2);
  assign maximum = below01 ? (below12 ? pixel2 : pixel1) : (below20 ? pixel0 : pixel2);

  // Flag a span of more than two pixels
  assign oversize = !within_one(difference01) | !within_one(difference12) | !within_one(difference20);

  // Clip to the tile
  assign low = minimum[4:0];
  assign high = maximum[4:0];
  assign low_inside = minimum[11:5] == 7'd0;
  assign high_inside = maximum[11:5] == 7'd0;

endmodule
