// Triangle input, footprint and skid queue

module resolver_input
  import resolver_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic port_enable,
  input  logic scan_mode,

  input  logic tri_valid,
  input  logic [RECORD_BITS-1:0] tri_data,
  output logic tri_ready,

  input  logic accept_allowed,
  input  logic tile_close,
  output logic accepted,
  output logic drop_event,

  input  logic pop,
  output logic head_valid,
  output logic [LAST_BIT-1:0] head_payload,
  output logic head_last,
  output logic [4:0] head_x_low,
  output logic [4:0] head_x_high,
  output logic [4:0] head_y_low,
  output logic [4:0] head_y_high,
  output logic [3:0] head_columns,
  output logic [1:0] head_rows
);

  localparam int QUEUE_DEPTH = 3;
  localparam int ENTRY_BITS = LAST_BIT + 1 + 20 + 6;

  logic ready_register;
  logic ready_seen;
  logic port_valid;
  logic [LAST_BIT:0] port_record;
  logic [4:0] x_low;
  logic [4:0] x_high;
  logic [4:0] y_low;
  logic [4:0] y_high;
  logic x_low_inside;
  logic x_high_inside;
  logic y_low_inside;
  logic y_high_inside;
  logic x_oversize;
  logic y_oversize;
  logic oversize;
  logic [3:0] columns;
  logic [1:0] rows;
  logic record_last;
  logic push;
  logic last_held;
  logic last_at_port;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] count;
  logic [2:0] occupancy_bound;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [ENTRY_BITS-1:0] entry [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0] head_entry;

  // Reserved record bits are never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RECORD_BITS-1:LAST_BIT+1] reserved_bits;
  assign reserved_bits = tri_data[RECORD_BITS-1:LAST_BIT+1];
  /* verilator lint_on UNUSEDSIGNAL */

  // Capture the port with nothing in front of the registers
  always_ff @(posedge clk) begin
    port_valid <= tri_valid;
    port_record <= tri_data[LAST_BIT:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= tri_ready;
    end
  end

  assign accepted = port_valid & ready_seen;
  assign record_last = port_record[LAST_BIT];

  // Find the footprint on each axis, flooring to whole pixels
  resolver_axis_span u_x_span (
    .pixel0(port_record[15:4]),
    .pixel1(port_record[47:36]),
    .pixel2(port_record[79:68]),
    .low(x_low),
    .high(x_high),
    .low_inside(x_low_inside),
    .high_inside(x_high_inside),
    .oversize(x_oversize)
  );

  resolver_axis_span u_y_span (
    .pixel0(port_record[31:20]),
    .pixel1(port_record[63:52]),
    .pixel2(port_record[95:84]),
    .low(y_low),
    .high(y_high),
    .low_inside(y_low_inside),
    .high_inside(y_high_inside),
    .oversize(y_oversize)
  );

  // Mark the touched partition columns and rows
  assign oversize = x_oversize | y_oversize;

  // Register the drop so that the footprint does not feed the counter's carry chain
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= accepted & oversize;
    end
  end

  always_comb begin
    columns = 4'd0;
    rows = 2'd0;
    if (!oversize) begin
      columns[x_low[1:0]] = x_low_inside;
      columns[x_high[1:0]] = columns[x_high[1:0]] | x_high_inside;
      rows[y_low[0]] = y_low_inside;
      rows[y_high[0]] = rows[y_high[0]] | y_high_inside;
    end
  end

  // Queue only records that touch a pixel or end the tile
  assign push = accepted & (record_last | ((|columns) & (|rows)));
  assign write_entry = {rows, columns, y_high, y_low, x_high, x_low, port_record};

  // Write the free entry for every accepted record and advance only on a push,
  // which keeps the footprint out of the clock-gate enables
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : gen_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(accepted && write_pointer == 2'(index)),
      .test_enable(scan_mode),
      .gated_clk(entry_clk)
    );

    logic [ENTRY_BITS-1:0] entry_register;

    always_ff @(posedge entry_clk) begin
      entry_register <= write_entry;
    end

    assign entry[index] = entry_register;
  end

  // Advance the queue pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // Select the head without reading past the last entry
  always_comb begin
    head_entry = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (read_pointer == 2'(index)) begin
        head_entry = entry[index];
      end
    end
  end
  assign head_valid = count != 2'd0;
  assign head_payload = head_entry[LAST_BIT-1:0];
  assign head_last = head_entry[LAST_BIT];
  assign head_x_low = head_entry[LAST_BIT+5:LAST_BIT+1];
  assign head_x_high = head_entry[LAST_BIT+10:LAST_BIT+6];
  assign head_y_low = head_entry[LAST_BIT+15:LAST_BIT+11];
  assign head_y_high = head_entry[LAST_BIT+20:LAST_BIT+16];
  assign head_columns = head_entry[LAST_BIT+24:LAST_BIT+21];
  assign head_rows = head_entry[LAST_BIT+26:LAST_BIT+25];

  // Hold the tile end until the tile closes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_held <= 1'b0;
    end else if (tile_close) begin
      last_held <= 1'b0;
    end else if (accepted && record_last) begin
      last_held <= 1'b1;
    end
  end

  // The only gates behind the input ports: drop ready on the edge that takes a tile end,
  // because a registered ready would otherwise let one more record in
  assign last_at_port = tri_valid & tri_data[LAST_BIT] & tri_ready;

  // Raise ready only while the queue can absorb every record already on its way
  assign occupancy_bound = 3'(count) + 3'(accepted) + 3'(ready_register) + 3'd1 - 3'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= accept_allowed
                      & (occupancy_bound <= 3'(QUEUE_DEPTH))
                      & !last_held
                      & !(accepted & record_last)
                      & !last_at_port;
    end
  end

  assign tri_ready = ready_register & port_enable;

endmodule
