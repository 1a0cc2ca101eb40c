// Clear and drain control

module partition_control
  import resolver_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      output_reset,
  input  logic                      drain_req,
  input  logic [BANK_ADDR_BITS-1:0] drain_addr,
  input  logic [31:0]               cfg_pattern,
  input  logic [31:0]               cfg_clear_depth,
  input  logic [31:0]               cfg_clear_id,
  input  logic                      cfg_clear,
  input  logic                      tile_last,
  output logic [31:0]               pattern,
  output logic [63:0]               clear_word,
  output logic                      drain_read,
  output logic [BANK_ADDR_BITS-1:0] drain_address,
  output logic                      drain_capture,
  output logic                      clear_write,
  output logic [BANK_ADDR_BITS-1:0] clear_address,
  output logic                      drain_tile_done,
  output logic                      cfg_clear_done
);

  localparam logic [BANK_ADDR_BITS-1:0] FINAL_ADDRESS = BANK_ADDR_BITS'(BANK_WORDS - 1);

  logic                      clear_request;
  logic                      clear_running;
  logic [BANK_ADDR_BITS-1:0] clear_count;
  logic                      drain_write;
  logic [BANK_ADDR_BITS-1:0] drain_write_address;
  logic                      last_read;
  logic                      last_update;
  logic                      last_write;

  // Capture the configuration and drain address
  always_ff @(posedge clk) begin
    pattern <= cfg_pattern;
    clear_word <= {cfg_clear_depth, cfg_clear_id};
    drain_address <= drain_addr;
    drain_write_address <= drain_address;
  end

  // Step the bank clear
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_request <= 1'b0;
      clear_running <= 1'b0;
      clear_count <= '0;
    end else begin
      clear_request <= cfg_clear;
      if (clear_request) begin
        clear_running <= 1'b1;
        clear_count <= '0;
      end else if (clear_running) begin
        clear_running <= clear_count != FINAL_ADDRESS;
        clear_count <= clear_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_reset) begin
      cfg_clear_done <= 1'b0;
    end else if (clear_request) begin
      cfg_clear_done <= 1'b0;
    end else if (clear_running && clear_count == FINAL_ADDRESS) begin
      cfg_clear_done <= 1'b1;
    end
  end

  // Read the drain address, then clear it
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_read <= 1'b0;
      drain_write <= 1'b0;
    end else begin
      drain_read <= drain_req;
      drain_write <= drain_read;
    end
  end

  assign drain_capture = drain_write;
  assign clear_write = clear_running || drain_write;
  assign clear_address = clear_running ? clear_count : drain_write_address;

  // Follow the last record through the banks
  always_ff @(posedge clk) begin
    if (reset) begin
      last_read <= 1'b0;
      last_update <= 1'b0;
      last_write <= 1'b0;
    end else begin
      last_read <= tile_last;
      last_update <= last_read;
      last_write <= last_update;
    end
  end

  always_ff @(posedge clk) begin
    if (output_reset) begin
      drain_tile_done <= 1'b0;
    end else if (last_write) begin
      drain_tile_done <= 1'b1;
    end else if (drain_read) begin
      drain_tile_done <= 1'b0;
    end
  end

endmodule
