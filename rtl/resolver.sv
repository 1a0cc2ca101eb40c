// Visibility resolver

module resolver
  import resolver_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  input  logic tri_valid,
  output logic tri_ready,
  input  logic [RECORD_BITS-1:0] tri_data,

  output logic vis_valid,
  input  logic vis_ready,
  output logic [RECORD_BITS-1:0] vis_data,

  input  logic [511:0] l2_north_data,
  input  logic [15:0] l2_north_sideband,
  output logic [511:0] l2_south_data,
  output logic [15:0] l2_south_sideband,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int COLUMNS = PARTITIONS / 2;
  localparam int PARTITION_SCAN_BITS = PARTITIONS * PARTITION_CHAINS;

  // A read takes its credit on the edge that loads column 0. Its word reaches the
  // buffer COLUMNS + DRAIN_LATENCY cycles later, leaves one cycle after that, and the
  // credit is back at the sequencer two cycles later, so this many words keep the
  // drain at one word a cycle.
  localparam int OUTPUT_DEPTH = COLUMNS + 3 + DRAIN_LATENCY;

  logic core_reset_n;
  logic check_enable;
  logic core_port_enable;
  logic core_running;
  logic apb_reset_n;
  logic apb_port_enable;

  logic update_request;
  logic [95:0] update_holding;
  logic update_acknowledge;
  logic core_request;
  logic core_acknowledge;
  logic status_request;
  logic [1:0] status_select;
  logic status_acknowledge;
  logic [31:0] status_value;

  logic accept_allowed;
  logic accepted;
  logic drop_event;
  logic tile_close;
  logic pop;
  logic head_valid;
  logic [LAST_BIT-1:0] head_payload;
  logic head_last;
  logic [4:0] head_x_low;
  logic [4:0] head_x_high;
  logic [4:0] head_y_low;
  logic [4:0] head_y_high;
  logic [3:0] head_columns;
  logic [1:0] head_rows;

  logic issue_enable;
  logic credit_load;
  logic credits_full;
  logic last_issued;
  logic issue_any;
  logic [PARTITIONS-1:0] issue_valid;
  logic [PARTITIONS-1:0] issue_pixel_valid;
  logic issue_last;
  logic [COLUMNS-1:0][4:0] issue_x;
  logic [1:0][4:0] issue_y;
  logic [LAST_BIT-1:0] issue_payload;

  logic drain_start;
  logic last_read;
  logic word_sent;
  logic [PARTITIONS-1:0] read_request;
  logic [BANK_ADDR_BITS-1:0] read_address;
  logic buffer_write_valid;
  logic [RECORD_BITS-1:0] buffer_write_data;

  logic configuration_load;
  logic [31:0] configuration_pattern;
  logic [31:0] configuration_clear_depth;
  logic [31:0] configuration_clear_id;
  logic configuration_clear;
  logic [PARTITIONS-1:0] credit_return;
  logic [PARTITIONS-1:0] tile_done_return;
  logic [PARTITIONS-1:0] clear_done_return;

  logic [PARTITIONS-1:0] rec_valid;
  logic [PARTITIONS-1:0] rec_pixel_valid;
  logic [COLUMNS-1:0] rec_last;
  logic [COLUMNS-1:0][4:0] rec_x;
  logic [PARTITIONS-1:0][4:0] rec_y;
  logic [COLUMNS-1:0][VERTEX_BITS-1:0] rec_vertex;
  logic [COLUMNS-1:0][PLANE_BITS-1:0] rec_plane;
  logic [COLUMNS-1:0][PRIM_BITS-1:0] rec_prim;
  logic [PARTITIONS-1:0] rec_credit;
  logic [PARTITIONS-1:0] drain_req;
  logic [COLUMNS-1:0][BANK_ADDR_BITS-1:0] drain_addr;
  logic [PARTITIONS-1:0] drain_valid;
  logic [PARTITIONS-1:0][RECORD_BITS-1:0] drain_data;
  logic [PARTITIONS-1:0] drain_tile_done;
  logic [COLUMNS-1:0][31:0] cfg_pattern;
  logic [COLUMNS-1:0][31:0] cfg_clear_depth;
  logic [COLUMNS-1:0][31:0] cfg_clear_id;
  logic [COLUMNS-1:0] cfg_clear;
  logic [PARTITIONS-1:0] cfg_clear_done;

  // Reset synchronizers
  reset_sync u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .scan_mode(scan_mode),
    .reset_n(core_reset_n),
    .port_enable(core_port_enable)
  );

  // Arm the RTL assertions only from a known reset
  // The raw reset input reaches nothing but these checks, which synthesis
  // drops: simulation from a random start holds rst_n low from time zero,
  // so the checks never judge the state before the reset has acted.
  assign check_enable = rst_n && core_reset_n;

  reset_sync u_apb_reset (
    .clk(pclk),
    .reset_in_n(presetn),
    .scan_mode(scan_mode),
    .reset_n(apb_reset_n),
    .port_enable(apb_port_enable)
  );

  // Pass-through bus
  resolver_passthrough u_passthrough (
    .clk(clk),
    .north_data(l2_north_data),
    .north_sideband(l2_north_sideband),
    .south_data(l2_south_data),
    .south_sideband(l2_south_sideband)
  );

  // APB registers
  resolver_apb u_apb (
    .pclk(pclk),
    .reset_n(apb_reset_n),
    .port_enable(apb_port_enable),
    .scan_mode(scan_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .update_request(update_request),
    .update_holding(update_holding),
    .update_acknowledge(update_acknowledge),
    .core_request(core_request),
    .core_acknowledge(core_acknowledge),
    .status_request(status_request),
    .status_select(status_select),
    .status_acknowledge(status_acknowledge),
    .status_value(status_value),
    .core_running(core_running)
  );

  // Core control
  resolver_control u_control (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_mode(scan_mode),
    .update_request(update_request),
    .update_holding(update_holding),
    .update_acknowledge(update_acknowledge),
    .core_request(core_request),
    .core_acknowledge(core_acknowledge),
    .status_request(status_request),
    .status_select(status_select),
    .status_acknowledge(status_acknowledge),
    .status_value(status_value),
    .core_running(core_running),
    .accepted(accepted),
    .drop_event(drop_event),
    .ready_state(tri_ready),
    .last_issued(last_issued),
    .credits_full(credits_full),
    .accept_allowed(accept_allowed),
    .issue_enable(issue_enable),
    .credit_load(credit_load),
    .tile_close(tile_close),
    .tile_done_return(tile_done_return),
    .clear_done_return(clear_done_return),
    .drain_start(drain_start),
    .last_read(last_read),
    .configuration_load(configuration_load),
    .configuration_pattern(configuration_pattern),
    .configuration_clear_depth(configuration_clear_depth),
    .configuration_clear_id(configuration_clear_id),
    .configuration_clear(configuration_clear)
  );

  // Input, footprint and skid queue
  resolver_input u_input (
    .clk(clk),
    .reset_n(core_reset_n),
    .port_enable(core_port_enable),
    .scan_mode(scan_mode),
    .tri_valid(tri_valid),
    .tri_data(tri_data),
    .tri_ready(tri_ready),
    .accept_allowed(accept_allowed),
    .tile_close(tile_close),
    .accepted(accepted),
    .drop_event(drop_event),
    .pop(pop),
    .head_valid(head_valid),
    .head_payload(head_payload),
    .head_last(head_last),
    .head_x_low(head_x_low),
    .head_x_high(head_x_high),
    .head_y_low(head_y_low),
    .head_y_high(head_y_high),
    .head_columns(head_columns),
    .head_rows(head_rows)
  );

  // Issue and credits
  resolver_issue u_issue (
    .clk(clk),
    .reset_n(core_reset_n),
    .check_enable(check_enable),
    .port_enable(core_port_enable),
    .issue_enable(issue_enable),
    .credit_load(credit_load),
    .credit_return(credit_return),
    .credits_full(credits_full),
    .last_issued(last_issued),
    .head_valid(head_valid),
    .head_payload(head_payload),
    .head_last(head_last),
    .head_x_low(head_x_low),
    .head_x_high(head_x_high),
    .head_y_low(head_y_low),
    .head_y_high(head_y_high),
    .head_columns(head_columns),
    .head_rows(head_rows),
    .pop(pop),
    .issue_any(issue_any),
    .issue_valid(issue_valid),
    .issue_pixel_valid(issue_pixel_valid),
    .issue_last(issue_last),
    .issue_x(issue_x),
    .issue_y(issue_y),
    .issue_payload(issue_payload)
  );

  // Drain sequencer
  resolver_drain #(
    .CREDITS(OUTPUT_DEPTH)
  ) u_drain (
    .clk(clk),
    .reset_n(core_reset_n),
    .check_enable(check_enable),
    .start(drain_start),
    .word_sent(word_sent),
    .read_request(read_request),
    .read_address(read_address),
    .last_read(last_read)
  );

  // Spine
  resolver_spine u_spine (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_mode(scan_mode),
    .issue_any(issue_any),
    .issue_valid(issue_valid),
    .issue_pixel_valid(issue_pixel_valid),
    .issue_last(issue_last),
    .issue_x(issue_x),
    .issue_y(issue_y),
    .issue_payload(issue_payload),
    .read_request(read_request),
    .read_address(read_address),
    .configuration_load(configuration_load),
    .configuration_pattern(configuration_pattern),
    .configuration_clear_depth(configuration_clear_depth),
    .configuration_clear_id(configuration_clear_id),
    .configuration_clear(configuration_clear),
    .credit_return(credit_return),
    .tile_done_return(tile_done_return),
    .clear_done_return(clear_done_return),
    .buffer_write_valid(buffer_write_valid),
    .buffer_write_data(buffer_write_data),
    .rec_valid(rec_valid),
    .rec_pixel_valid(rec_pixel_valid),
    .rec_last(rec_last),
    .rec_x(rec_x),
    .rec_y(rec_y),
    .rec_vertex(rec_vertex),
    .rec_plane(rec_plane),
    .rec_prim(rec_prim),
    .rec_credit(rec_credit),
    .drain_req(drain_req),
    .drain_addr(drain_addr),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .drain_tile_done(drain_tile_done),
    .cfg_pattern(cfg_pattern),
    .cfg_clear_depth(cfg_clear_depth),
    .cfg_clear_id(cfg_clear_id),
    .cfg_clear(cfg_clear),
    .cfg_clear_done(cfg_clear_done)
  );

  // Output buffer at the east end
  resolver_output_buffer #(
    .DEPTH(OUTPUT_DEPTH)
  ) u_output_buffer (
    .clk(clk),
    .reset_n(core_reset_n),
    .check_enable(check_enable),
    .port_enable(core_port_enable),
    .scan_mode(scan_mode),
    .write_valid(buffer_write_valid),
    .write_data(buffer_write_data),
    .vis_valid(vis_valid),
    .vis_ready(vis_ready),
    .vis_data(vis_data),
    .word_sent(word_sent)
  );

  // Partitions, north row 0 to 3 and south row 4 to 7
  partition u_partition0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rec_valid(rec_valid[0]),
    .rec_pixel_valid(rec_pixel_valid[0]),
    .rec_last(rec_last[0]),
    .rec_x(rec_x[0]),
    .rec_y(rec_y[0]),
    .rec_vertex(rec_vertex[0]),
    .rec_plane(rec_plane[0]),
    .rec_prim(rec_prim[0]),
    .rec_credit(rec_credit[0]),
    .drain_req(drain_req[0]),
    .drain_addr(drain_addr[0]),
    .drain_valid(drain_valid[0]),
    .drain_data(drain_data[0]),
    .drain_tile_done(drain_tile_done[0]),
    .cfg_pattern(cfg_pattern[0]),
    .cfg_clear_depth(cfg_clear_depth[0]),
    .cfg_clear_id(cfg_clear_id[0]),
    .cfg_clear(cfg_clear[0]),
    .cfg_clear_done(cfg_clear_done[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[5:0]),
    .scan_out(scan_out[5:0])
  );

  partition u_partition1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rec_valid(rec_valid[1]),
    .rec_pixel_valid(rec_pixel_valid[1]),
    .rec_last(rec_last[1]),
    .rec_x(rec_x[1]),
    .rec_y(rec_y[1]),
    .rec_vertex(rec_vertex[1]),
    .rec_plane(rec_plane[1]),
    .rec_prim(rec_prim[1]),
    .rec_credit(rec_credit[1]),
    .drain_req(drain_req[1]),
    .drain_addr(drain_addr[1]),
    .drain_valid(drain_valid[1]),
    .drain_data(drain_data[1]),
    .drain_tile_done(drain_tile_done[1]),
    .cfg_pattern(cfg_pattern[1]),
    .cfg_clear_depth(cfg_clear_depth[1]),
    .cfg_clear_id(cfg_clear_id[1]),
    .cfg_clear(cfg_clear[1]),
    .cfg_clear_done(cfg_clear_done[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:6]),
    .scan_out(scan_out[11:6])
  );

  partition u_partition2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rec_valid(rec_valid[2]),
    .rec_pixel_valid(rec_pixel_valid[2]),
    .rec_last(rec_last[2]),
    .rec_x(rec_x[2]),
    .rec_y(rec_y[2]),
    .rec_vertex(rec_vertex[2]),
    .rec_plane(rec_plane[2]),
    .rec_prim(rec_prim[2]),
    .rec_credit(rec_credit[2]),
    .drain_req(drain_req[2]),
    .drain_addr(drain_addr[2]),
    .drain_valid(drain_valid[2]),
    .drain_data(drain_data[2]),
    .drain_tile_done(drain_tile_done[2]),
    .cfg_pattern(cfg_pattern[2]),
    .cfg_clear_depth(cfg_clear_depth[2]),
    .cfg_clear_id(cfg_clear_id[2]),
    .cfg_clear(cfg_clear[2]),
    .cfg_clear_done(cfg_clear_done[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[17:12]),
    .scan_out(scan_out[17:12])
  );

  partition u_partition3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rec_valid(rec_valid[3]),
    .rec_pixel_valid(rec_pixel_valid[3]),
    .rec_last(rec_last[3]),
    .rec_x(rec_x[3]),
    .rec_y(rec_y[3]),
    .rec_vertex(rec_vertex[3]),
    .rec_plane(rec_plane[3]),
    .rec_prim(rec_prim[3]),
    .rec_credit(rec_credit[3]),
    .drain_req(drain_req[3]),
    .drain_addr(drain_addr[3]),
    .drain_valid(drain_valid[3]),
    .drain_data(drain_data[3]),
    .drain_tile_done(drain_tile_done[3]),
    .cfg_pattern(cfg_pattern[3]),
    .cfg_clear_depth(cfg_clear_depth[3]),
    .cfg_clear_id(cfg_clear_id[3]),
    .cfg_clear(cfg_clear[3]),
    .cfg_clear_done(cfg_clear_done[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[23:18]),
    .scan_out(scan_out[23:18])
  );

  partition u_partition4 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rec_valid(rec_valid[4]),
    .rec_pixel_valid(rec_pixel_valid[4]),
    .rec_last(rec_last[0]),
    .rec_x(rec_x[0]),
    .rec_y(rec_y[4]),
    .rec_vertex(rec_vertex[0]),
    .rec_plane(rec_plane[0]),
    .rec_prim(rec_prim[0]),
    .rec_credit(rec_credit[4]),
    .drain_req(drain_req[4]),
    .drain_addr(drain_addr[0]),
    .drain_valid(drain_valid[4]),
    .drain_data(drain_data[4]),
    .drain_tile_done(drain_tile_done[4]),
    .cfg_pattern(cfg_pattern[0]),
    .cfg_clear_depth(cfg_clear_depth[0]),
    .cfg_clear_id(cfg_clear_id[0]),
    .cfg_clear(cfg_clear[0]),
    .cfg_clear_done(cfg_clear_done[4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[29:24]),
    .scan_out(scan_out[29:24])
  );

  partition u_partition5 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rec_valid(rec_valid[5]),
    .rec_pixel_valid(rec_pixel_valid[5]),
    .rec_last(rec_last[1]),
    .rec_x(rec_x[1]),
    .rec_y(rec_y[5]),
    .rec_vertex(rec_vertex[1]),
    .rec_plane(rec_plane[1]),
    .rec_prim(rec_prim[1]),
    .rec_credit(rec_credit[5]),
    .drain_req(drain_req[5]),
    .drain_addr(drain_addr[1]),
    .drain_valid(drain_valid[5]),
    .drain_data(drain_data[5]),
    .drain_tile_done(drain_tile_done[5]),
    .cfg_pattern(cfg_pattern[1]),
    .cfg_clear_depth(cfg_clear_depth[1]),
    .cfg_clear_id(cfg_clear_id[1]),
    .cfg_clear(cfg_clear[1]),
    .cfg_clear_done(cfg_clear_done[5]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[35:30]),
    .scan_out(scan_out[35:30])
  );

  partition u_partition6 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rec_valid(rec_valid[6]),
    .rec_pixel_valid(rec_pixel_valid[6]),
    .rec_last(rec_last[2]),
    .rec_x(rec_x[2]),
    .rec_y(rec_y[6]),
    .rec_vertex(rec_vertex[2]),
    .rec_plane(rec_plane[2]),
    .rec_prim(rec_prim[2]),
    .rec_credit(rec_credit[6]),
    .drain_req(drain_req[6]),
    .drain_addr(drain_addr[2]),
    .drain_valid(drain_valid[6]),
    .drain_data(drain_data[6]),
    .drain_tile_done(drain_tile_done[6]),
    .cfg_pattern(cfg_pattern[2]),
    .cfg_clear_depth(cfg_clear_depth[2]),
    .cfg_clear_id(cfg_clear_id[2]),
    .cfg_clear(cfg_clear[2]),
    .cfg_clear_done(cfg_clear_done[6]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[41:36]),
    .scan_out(scan_out[41:36])
  );

  partition u_partition7 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rec_valid(rec_valid[7]),
    .rec_pixel_valid(rec_pixel_valid[7]),
    .rec_last(rec_last[3]),
    .rec_x(rec_x[3]),
    .rec_y(rec_y[7]),
    .rec_vertex(rec_vertex[3]),
    .rec_plane(rec_plane[3]),
    .rec_prim(rec_prim[3]),
    .rec_credit(rec_credit[7]),
    .drain_req(drain_req[7]),
    .drain_addr(drain_addr[3]),
    .drain_valid(drain_valid[7]),
    .drain_data(drain_data[7]),
    .drain_tile_done(drain_tile_done[7]),
    .cfg_pattern(cfg_pattern[3]),
    .cfg_clear_depth(cfg_clear_depth[3]),
    .cfg_clear_id(cfg_clear_id[3]),
    .cfg_clear(cfg_clear[3]),
    .cfg_clear_done(cfg_clear_done[7]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[47:42]),
    .scan_out(scan_out[47:42])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[TOP_CHAINS-1:PARTITION_SCAN_BITS] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-1:PARTITION_SCAN_BITS] top_scan_in;
  assign top_scan_in = scan_in[TOP_CHAINS-1:PARTITION_SCAN_BITS];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
