// Drain sequencer

module resolver_drain
  import resolver_pkg::*;
#(
  parameter int CREDITS = 11
) (
  input  logic clk,
  input  logic reset_n,
  input  logic check_enable,
  input  logic start,
  input  logic word_sent,
  output logic [PARTITIONS-1:0] read_request,
  output logic [BANK_ADDR_BITS-1:0] read_address,
  output logic last_read
);

  localparam int CREDIT_COUNT_BITS = bits_for(CREDITS);

  function automatic int bits_for(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  localparam logic [4:0] LAST_PIXEL = 5'(TILE_PIXELS - 1);

  logic running;
  logic [4:0] pixel_x;
  logic [4:0] pixel_y;
  logic [CREDIT_COUNT_BITS-1:0] credit;
  logic read;

  // Read while the output buffer has room for every word in flight
  assign read = running & (credit != '0);
  assign last_read = read & (pixel_x == LAST_PIXEL) & (pixel_y == LAST_PIXEL);

  // Walk the tile in raster order
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      pixel_x <= 5'd0;
      pixel_y <= 5'd0;
    end else if (start) begin
      running <= 1'b1;
      pixel_x <= 5'd0;
      pixel_y <= 5'd0;
    end else if (read) begin
      running <= !last_read;
      pixel_x <= pixel_x + 5'd1;
      if (pixel_x == LAST_PIXEL) begin
        pixel_y <= pixel_y + 5'd1;
      end
    end
  end

  // Count free words of the output buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= CREDIT_COUNT_BITS'(CREDITS);
    end else begin
      credit <= credit - CREDIT_COUNT_BITS'(read) + CREDIT_COUNT_BITS'(word_sent);
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (credit <= CREDIT_COUNT_BITS'(CREDITS));
    end
  end

  // Map the pixel to its partition and bank address
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_request
    assign read_request[partition] = read && pixel_x[1:0] == 2'(partition % 4) && pixel_y[0] == 1'(partition / 4);
  end

  assign read_address = {pixel_y[4:1], pixel_x[4:2]};

endmodule
