// Atomic-min bank

module partition_bank
  import resolver_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_mode,
  input  logic                      sample_write,
  input  logic [31:0]               sample_depth,
  input  logic [PRIM_BITS-1:0]      sample_prim,
  input  logic [BANK_ADDR_BITS-1:0] sample_address,
  input  logic                      drain_read,
  input  logic [BANK_ADDR_BITS-1:0] drain_address,
  input  logic                      clear_write,
  input  logic [BANK_ADDR_BITS-1:0] clear_address,
  input  logic [63:0]               clear_word,
  output logic [63:0]               read_data
);

  logic                      pending_write;
  logic                      pending_clock;
  logic [31:0]               pending_depth;
  logic [PRIM_BITS-1:0]      pending_prim;
  logic [BANK_ADDR_BITS-1:0] pending_address;

  logic                      update_write;
  logic                      update_forward;
  logic                      update_forward_second;
  logic                      update_clock;
  logic [31:0]               update_depth;
  logic [PRIM_BITS-1:0]      update_prim;
  logic [BANK_ADDR_BITS-1:0] update_address;

  logic                      read_enable;
  logic [BANK_ADDR_BITS-1:0] read_address;
  logic [63:0]               stored;
  logic                      wins;
  logic [63:0]               result;
  logic                      forward_write;
  logic                      forward_clock;
  logic [63:0]               forward_word;
  logic [BANK_ADDR_BITS-1:0] forward_address;
  logic                      second_clock;
  logic [63:0]               second_word;
  logic                      write_enable;
  logic [BANK_ADDR_BITS-1:0] write_address;
  logic [63:0]               write_data;

  // Hold the sample during the read
  clock_gate u_pending_gate (
    .clk        (clk),
    .enable     (sample_write),
    .test_enable(scan_mode),
    .gated_clk  (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_depth <= sample_depth;
    pending_prim <= sample_prim;
    pending_address <= sample_address;
  end

  // Hold the sample during the update
  // The winner is written to the SRAM one cycle after the compare, from the
  // forward register, so the SRAM's write setup and hold stay out of the
  // one-cycle loop. The two updates ahead of a sample are then not yet in the
  // SRAM when it is read, and a match on either address takes its forwarded
  // word, the nearer one first.
  clock_gate u_update_gate (
    .clk        (clk),
    .enable     (pending_write),
    .test_enable(scan_mode),
    .gated_clk  (update_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_write <= 1'b0;
      update_write <= 1'b0;
      update_forward <= 1'b0;
      update_forward_second <= 1'b0;
      forward_write <= 1'b0;
    end else begin
      pending_write <= sample_write;
      update_write <= pending_write;
      update_forward <= pending_write && update_write && pending_address == update_address;
      update_forward_second <= pending_write && forward_write && pending_address == forward_address;
      forward_write <= update_write;
    end
  end

  always_ff @(posedge update_clock) begin
    update_depth <= pending_depth;
    update_prim <= pending_prim;
    update_address <= pending_address;
  end

  // Read for a sample or the drain
  assign read_enable = drain_read || pending_write;
  assign read_address = drain_read ? drain_address : pending_address;

  // Compare and select
  always_comb begin
    if (update_forward) begin
      stored = forward_word;
    end else if (update_forward_second) begin
      stored = second_word;
    end else begin
      stored = read_data;
    end
  end

  assign wins = update_depth < stored[63:32];
  assign result = wins ? {update_depth, update_prim} : stored;

  // Keep the two words last updated
  clock_gate u_forward_gate (
    .clk        (clk),
    .enable     (update_write),
    .test_enable(scan_mode),
    .gated_clk  (forward_clock)
  );

  always_ff @(posedge forward_clock) begin
    forward_word <= result;
    forward_address <= update_address;
  end

  clock_gate u_second_gate (
    .clk        (clk),
    .enable     (forward_write),
    .test_enable(scan_mode),
    .gated_clk  (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_word <= forward_word;
  end

  // Write the winner or the clear values
  assign write_enable = clear_write || forward_write;
  assign write_address = clear_write ? clear_address : forward_address;
  assign write_data = clear_write ? clear_word : forward_word;

  bank_sram u_sram (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data)
  );

endmodule
