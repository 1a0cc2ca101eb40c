// Broadcast spine and drain return

module resolver_spine
  import resolver_pkg::*;
#(
  parameter int COLUMNS = PARTITIONS / 2
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,

  // Issue register
  input  logic issue_any,
  input  logic [PARTITIONS-1:0] issue_valid,
  input  logic [PARTITIONS-1:0] issue_pixel_valid,
  input  logic issue_last,
  input  logic [COLUMNS-1:0][4:0] issue_x,
  input  logic [1:0][4:0] issue_y,
  input  logic [LAST_BIT-1:0] issue_payload,

  // Drain sequencer
  input  logic [PARTITIONS-1:0] read_request,
  input  logic [BANK_ADDR_BITS-1:0] read_address,

  // Active configuration
  input  logic configuration_load,
  input  logic [31:0] configuration_pattern,
  input  logic [31:0] configuration_clear_depth,
  input  logic [31:0] configuration_clear_id,
  input  logic configuration_clear,

  // Returns toward the issue stage and control
  output logic [PARTITIONS-1:0] credit_return,
  output logic [PARTITIONS-1:0] tile_done_return,
  output logic [PARTITIONS-1:0] clear_done_return,

  // Drain data toward the output buffer
  output logic buffer_write_valid,
  output logic [RECORD_BITS-1:0] buffer_write_data,

  // Partition ports, by partition or by column
  output logic [PARTITIONS-1:0] rec_valid,
  output logic [PARTITIONS-1:0] rec_pixel_valid,
  output logic [COLUMNS-1:0] rec_last,
  output logic [COLUMNS-1:0][4:0] rec_x,
  output logic [PARTITIONS-1:0][4:0] rec_y,
  output logic [COLUMNS-1:0][VERTEX_BITS-1:0] rec_vertex,
  output logic [COLUMNS-1:0][PLANE_BITS-1:0] rec_plane,
  output logic [COLUMNS-1:0][PRIM_BITS-1:0] rec_prim,
  input  logic [PARTITIONS-1:0] rec_credit,
  output logic [PARTITIONS-1:0] drain_req,
  output logic [COLUMNS-1:0][BANK_ADDR_BITS-1:0] drain_addr,
  input  logic [PARTITIONS-1:0] drain_valid,
  input  logic [PARTITIONS-1:0][RECORD_BITS-1:0] drain_data,
  input  logic [PARTITIONS-1:0] drain_tile_done,
  output logic [COLUMNS-1:0][31:0] cfg_pattern,
  output logic [COLUMNS-1:0][31:0] cfg_clear_depth,
  output logic [COLUMNS-1:0][31:0] cfg_clear_id,
  output logic [COLUMNS-1:0] cfg_clear,
  input  logic [PARTITIONS-1:0] cfg_clear_done
);

  localparam int SHARED_BITS = LAST_BIT + 1 + 10;
  localparam int LOCAL_BITS = 9;
  localparam int CONFIGURATION_BITS = 96;

  logic [COLUMNS-2:0] shared_valid;
  logic [SHARED_BITS-1:0] shared [COLUMNS];
  logic [COLUMNS-2:0] configuration_valid;
  logic [CONFIGURATION_BITS-1:0] configuration [COLUMNS];
  logic [COLUMNS-1:0] return_valid;
  logic [RECORD_BITS-1:0] return_data [COLUMNS];

  // First return registers, one beside each partition
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= '0;
      tile_done_return <= '0;
      clear_done_return <= '0;
    end else begin
      credit_return <= rec_credit;
      tile_done_return <= drain_tile_done;
      clear_done_return <= cfg_clear_done;
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    localparam int NORTH = column;
    localparam int SOUTH = column + COLUMNS;

    logic shared_valid_in;
    logic [SHARED_BITS-1:0] shared_in;
    logic shared_clk;
    logic [SHARED_BITS-1:0] shared_register;
    logic [LOCAL_BITS-1:0] local_record;
    logic [1:0] local_request;
    logic [BANK_ADDR_BITS-1:0] address_in;
    logic configuration_valid_in;
    logic [CONFIGURATION_BITS-1:0] configuration_in;
    logic configuration_clk;
    logic [CONFIGURATION_BITS-1:0] configuration_register;
    logic clear_in;
    logic previous_valid;
    logic [RECORD_BITS-1:0] previous_data;
    logic merged_valid;
    logic [RECORD_BITS-1:0] merged_data;

    // Take each chain from the west neighbour
    if (column == 0) begin : gen_west
      assign shared_valid_in = issue_any;
      assign shared_in = {issue_y, issue_last, issue_payload};
      assign address_in = read_address;
      assign configuration_valid_in = configuration_load;
      assign configuration_in = {configuration_clear_id, configuration_clear_depth, configuration_pattern};
      assign clear_in = configuration_clear;
      assign previous_valid = 1'b0;
      assign previous_data = '0;
    end else begin : gen_east
      assign shared_valid_in = shared_valid[column-1];
      assign shared_in = shared[column-1];
      assign address_in = drain_addr[column-1];
      assign configuration_valid_in = configuration_valid[column-1];
      assign configuration_in = configuration[column-1];
      assign clear_in = cfg_clear[column-1];
      assign previous_valid = return_valid[column-1];
      assign previous_data = return_data[column-1];
    end

    // Record stage, loaded only behind a record
    clock_gate u_record_gate (
      .clk(clk),
      .enable(shared_valid_in),
      .test_enable(scan_mode),
      .gated_clk(shared_clk)
    );

    always_ff @(posedge shared_clk) begin
      shared_register <= shared_in;
    end

    assign shared[column] = shared_register;

    // Delay the column's own fields to meet the record
    resolver_delay #(
      .WIDTH(LOCAL_BITS),
      .STAGES(column + 1)
    ) u_record_delay (
      .clk(clk),
      .reset_n(reset_n),
      .data_in({issue_valid[SOUTH], issue_valid[NORTH], issue_pixel_valid[SOUTH], issue_pixel_valid[NORTH], issue_x[column]}),
      .data_out(local_record)
    );

    assign rec_valid[NORTH] = local_record[7];
    assign rec_valid[SOUTH] = local_record[8];
    assign rec_pixel_valid[NORTH] = local_record[5];
    assign rec_pixel_valid[SOUTH] = local_record[6];
    assign rec_x[column] = local_record[4:0];
    assign rec_y[NORTH] = shared[column][LAST_BIT+5:LAST_BIT+1];
    assign rec_y[SOUTH] = shared[column][LAST_BIT+10:LAST_BIT+6];
    assign rec_last[column] = shared[column][LAST_BIT];
    assign rec_vertex[column] = shared[column][VERTEX_BITS-1:0];
    assign rec_plane[column] = shared[column][VERTEX_BITS+PLANE_BITS-1:VERTEX_BITS];
    assign rec_prim[column] = shared[column][LAST_BIT-1:VERTEX_BITS+PLANE_BITS];

    // Drain request stage
    resolver_delay #(
      .WIDTH(2),
      .STAGES(column + 1)
    ) u_request_delay (
      .clk(clk),
      .reset_n(reset_n),
      .data_in({read_request[SOUTH], read_request[NORTH]}),
      .data_out(local_request)
    );

    assign drain_req[NORTH] = local_request[0];
    assign drain_req[SOUTH] = local_request[1];

    always_ff @(posedge clk) begin
      drain_addr[column] <= address_in;
    end

    // Configuration stage, loaded only after an activation
    clock_gate u_configuration_gate (
      .clk(clk),
      .enable(configuration_valid_in),
      .test_enable(scan_mode),
      .gated_clk(configuration_clk)
    );

    always_ff @(posedge configuration_clk) begin
      configuration_register <= configuration_in;
    end

    assign configuration[column] = configuration_register;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        cfg_clear[column] <= 1'b0;
      end else begin
        cfg_clear[column] <= clear_in;
      end
    end

    // Pass the load enables east, except from the east column
    if (column < COLUMNS - 1) begin : gen_enable
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          shared_valid[column] <= 1'b0;
          configuration_valid[column] <= 1'b0;
        end else begin
          shared_valid[column] <= shared_valid_in;
          configuration_valid[column] <= configuration_valid_in;
        end
      end
    end

    assign cfg_pattern[column] = configuration[column][31:0];
    assign cfg_clear_depth[column] = configuration[column][63:32];
    assign cfg_clear_id[column] = configuration[column][95:64];

    // Merge this column's read data into the eastward return
    assign merged_valid = drain_valid[NORTH] | drain_valid[SOUTH] | previous_valid;
    assign merged_data = drain_valid[NORTH] ? drain_data[NORTH]
                       : drain_valid[SOUTH] ? drain_data[SOUTH]
                       : previous_data;

    if (column < COLUMNS - 1) begin : gen_return
      logic return_clk;

      clock_gate u_return_gate (
        .clk(clk),
        .enable(merged_valid),
        .test_enable(scan_mode),
        .gated_clk(return_clk)
      );

      logic [RECORD_BITS-1:0] return_register;

      always_ff @(posedge return_clk) begin
        return_register <= merged_data;
      end

      assign return_data[column] = return_register;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          return_valid[column] <= 1'b0;
        end else begin
          return_valid[column] <= merged_valid;
        end
      end
    end else begin : gen_buffer
      // The east column writes the output buffer directly
      assign return_valid[column] = merged_valid;
      assign return_data[column] = merged_data;
    end
  end

  assign buffer_write_valid = return_valid[COLUMNS-1];
  assign buffer_write_data = return_data[COLUMNS-1];

endmodule
