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
  logic                      update_clock;
  logic [31:0]               update_depth;
  logic [PRIM_BITS-1:0]      update_prim;
  logic [BANK_ADDR_BITS-1:0] update_address;

  logic                      read_enable;
  logic [BANK_ADDR_BITS-1:0] read_address;
  logic [63:0]               stored;
  logic                      wins;
  logic [63:0]               result;
  logic                      forward_clock;
  logic [63:0]               forward_word;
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
  // The previous update writes on the same edge as this sample is read, so a
  // match on its address takes the forwarded word instead of the read data.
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
    end else begin
      pending_write <= sample_write;
      update_write <= pending_write;
      update_forward <= pending_write && update_write && pending_address == update_address;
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
  assign stored = update_forward ? forward_word : read_data;
  assign wins = update_depth < stored[63:32];
  assign result = wins ? {update_depth, update_prim} : stored;

  // Keep the word just written
  clock_gate u_forward_gate (
    .clk        (clk),
    .enable     (update_write),
    .test_enable(scan_mode),
    .gated_clk  (forward_clock)
  );

  always_ff @(posedge forward_clock) begin
    forward_word <= result;
  end

  // Write the winner or the clear values
  assign write_enable = clear_write || update_write;
  assign write_address = clear_write ? clear_address : update_address;
  assign write_data = clear_write ? clear_word : result;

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
