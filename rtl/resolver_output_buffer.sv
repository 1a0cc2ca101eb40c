// Visibility output buffer

module resolver_output_buffer
  import resolver_pkg::*;
#(
  parameter int DEPTH = 11
) (
  input  logic clk,
  input  logic reset_n,
  input  logic check_enable,
  input  logic port_enable,
  input  logic scan_mode,
  input  logic write_valid,
  input  logic [RECORD_BITS-1:0] write_data,
  output logic vis_valid,
  input  logic vis_ready,
  output logic [RECORD_BITS-1:0] vis_data,
  output logic word_sent
);

  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER_BITS = bits_for(ENTRIES - 1);
  localparam int COUNT_BITS = bits_for(ENTRIES);

  function automatic int bits_for(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  logic output_valid;
  logic advance;
  logic queue_empty;
  logic push;
  logic pop;
  logic output_load;
  logic output_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [RECORD_BITS-1:0] entry [ENTRIES];
  logic [RECORD_BITS-1:0] queue_head;

  // Keep vis_ready two gates from the enables, because it arrives late in the cycle
  assign advance = !output_valid | (vis_ready & port_enable);
  assign queue_empty = count == '0;
  assign pop = advance & !queue_empty;
  assign push = write_valid & !(advance & queue_empty);
  assign output_load = advance & (write_valid | !queue_empty);

  // Store words behind the output register
  for (genvar index = 0; index < ENTRIES; index++) begin : gen_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_BITS'(index)),
      .test_enable(scan_mode),
      .gated_clk(entry_clk)
    );

    logic [RECORD_BITS-1:0] entry_register;

    always_ff @(posedge entry_clk) begin
      entry_register <= write_data;
    end

    assign entry[index] = entry_register;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(push && !pop && count == COUNT_BITS'(ENTRIES)));
    end
  end

  // Output register, fed from the queue or straight from the spine
  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_mode),
    .gated_clk(output_clk)
  );

  // Select the oldest word without reading past the last entry
  always_comb begin
    queue_head = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (read_pointer == POINTER_BITS'(index)) begin
        queue_head = entry[index];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    vis_data <= queue_empty ? write_data : queue_head;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      word_sent <= 1'b0;
    end else begin
      if (advance) begin
        output_valid <= write_valid | !queue_empty;
      end
      word_sent <= vis_valid & vis_ready;
    end
  end

  assign vis_valid = output_valid & port_enable;

endmodule
