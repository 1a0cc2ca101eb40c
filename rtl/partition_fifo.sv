// Record input and FIFO

module partition_fifo
  import resolver_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   output_reset,
  input  logic                   scan_mode,
  input  logic                   rec_valid,
  input  logic                   rec_pixel_valid,
  input  logic                   rec_last,
  input  logic [4:0]             rec_x,
  input  logic [4:0]             rec_y,
  input  logic [VERTEX_BITS-1:0] rec_vertex,
  input  logic [PLANE_BITS-1:0]  rec_plane,
  input  logic [PRIM_BITS-1:0]   rec_prim,
  output logic                   rec_credit,
  output logic                   pop_valid,
  output logic                   pop_pixel_valid,
  output logic                   pop_last,
  output logic [4:0]             pop_x,
  output logic [4:0]             pop_y,
  output logic [VERTEX_BITS-1:0] pop_vertex,
  output logic [PLANE_BITS-1:0]  pop_plane,
  output logic [PRIM_BITS-1:0]   pop_prim
);

  localparam int WORD_BITS = 2 + 10 + VERTEX_BITS + PLANE_BITS + PRIM_BITS;
  localparam int POINTER_BITS = CREDIT_BITS;
  localparam int COUNT_BITS = CREDIT_BITS;
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(FIFO_DEPTH - 1);

  logic                 input_valid;
  logic [WORD_BITS-1:0] input_word;

  logic [WORD_BITS-1:0]    entries [FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    empty;
  logic                    popped;
  logic                    ready;
  logic [WORD_BITS-1:0]    output_word;

  // Capture the port
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rec_valid;
    end
  end

  // Load by enable, not by a clock gate: the gate is clocked ahead of the
  // registers, so a port enable would lose that time from its budget.
  always_ff @(posedge clk) begin
    if (rec_valid) begin
      input_word <= {rec_pixel_valid, rec_last, rec_y, rec_x, rec_prim, rec_plane, rec_vertex};
    end
  end


  // Write one entry
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic                 entry_clock;
    logic [WORD_BITS-1:0] stored;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (input_valid && write_pointer == POINTER_BITS'(entry)),
      .test_enable(scan_mode),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= input_word;
    end

    assign entries[entry] = stored;
  end

  // Pace the pops
  // Two lanes need two cycles for a record, so a pop is never followed by
  // another in the next cycle.
  assign empty = count == '0;
  assign ready = (LANES == SAMPLES) || !popped;
  assign pop_valid = !empty && ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      popped <= 1'b0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      end
      if (pop_valid) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(input_valid) - COUNT_BITS'(pop_valid);
      popped <= pop_valid;
    end
  end

  // Read the head entry
  always_comb begin
    output_word = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      output_word = output_word | (entries[entry] & {WORD_BITS{read_pointer == POINTER_BITS'(entry)}});
    end
  end
  assign {pop_pixel_valid, pop_last, pop_y, pop_x, pop_prim, pop_plane, pop_vertex} = output_word;

  // Return one credit a pop
  always_ff @(posedge clk) begin
    if (output_reset) begin
      rec_credit <= 1'b0;
    end else begin
      rec_credit <= pop_valid;
    end
  end

endmodule
