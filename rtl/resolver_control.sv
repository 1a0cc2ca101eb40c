// Core control, configuration and status

module resolver_control
  import resolver_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,

  // Configuration update from the APB side
  input  logic update_request,
  input  logic [95:0] update_holding,
  output logic update_acknowledge,
  output logic core_request,
  input  logic core_acknowledge,

  // Status read from the APB side
  input  logic status_request,
  input  logic [1:0] status_select,
  output logic status_acknowledge,
  output logic [31:0] status_value,
  output logic core_running,

  // Input and issue
  input  logic accepted,
  input  logic drop_event,
  input  logic ready_state,
  input  logic last_issued,
  input  logic credits_full,
  output logic accept_allowed,
  output logic issue_enable,
  output logic credit_load,
  output logic tile_close,

  // Partition flags from the spine
  input  logic [PARTITIONS-1:0] tile_done_return,
  input  logic [PARTITIONS-1:0] clear_done_return,

  // Drain
  output logic drain_start,
  input  logic last_read,

  // Active configuration toward the spine
  output logic configuration_load,
  output logic [31:0] configuration_pattern,
  output logic [31:0] configuration_clear_depth,
  output logic [31:0] configuration_clear_id,
  output logic configuration_clear
);

  localparam int COLUMNS = PARTITIONS / 2;

  // Close the tile once the last read's data has reached the output buffer
  localparam int CLOSE_DELAY = COLUMNS + DRAIN_LATENCY + 1;
  localparam int TIMER_BITS = bits_for(CLOSE_DELAY);

  localparam logic [2:0] BOOT = 3'd0;
  localparam logic [2:0] CLEAR_START = 3'd1;
  localparam logic [2:0] CLEAR_WAIT = 3'd2;
  localparam logic [2:0] RUN = 3'd3;
  localparam logic [2:0] WAIT_DONE = 3'd4;
  localparam logic [2:0] DRAIN = 3'd5;
  localparam logic [2:0] FLUSH = 3'd6;

  function automatic int bits_for(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  logic [2:0] state;
  logic update_request_sync;
  logic core_acknowledge_sync;
  logic status_request_sync;
  logic update_arrival;
  logic pending_clk;
  logic [95:0] pending;
  logic pending_valid;
  logic activate;
  logic idle_activate;
  logic boot_activate;
  logic done_activate;
  logic close_activate;
  logic active_clk;
  logic tile_open;
  logic credits_loaded;
  logic clear_finished;
  logic all_tile_done;
  logic [PARTITIONS-1:0] tile_done;
  logic [PARTITIONS-1:0] clear_done;
  logic [PARTITIONS-1:0] clear_seen_low;
  logic [TIMER_BITS-1:0] close_timer;
  logic dropped;
  logic [31:0] drop_count;
  logic [31:0] tile_count;
  logic [31:0] status_word;
  logic status_capture;

  // Synchronize the requests from the APB side
  sync_cell u_update_request_sync (
    .clk(clk),
    .data_in(update_request),
    .data_out(update_request_sync)
  );

  sync_cell u_core_acknowledge_sync (
    .clk(clk),
    .data_in(core_acknowledge),
    .data_out(core_acknowledge_sync)
  );

  sync_cell u_status_request_sync (
    .clk(clk),
    .data_in(status_request),
    .data_out(status_request_sync)
  );

  // Take an update into the pending copy
  assign update_arrival = update_request_sync & !update_acknowledge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_acknowledge <= 1'b0;
    end else begin
      update_acknowledge <= update_request_sync;
    end
  end

  clock_gate u_pending_gate (
    .clk(clk),
    .enable(update_arrival),
    .test_enable(scan_mode),
    .gated_clk(pending_clk)
  );

  // The holding register stays still until this acknowledge returns
  always_ff @(posedge pending_clk) begin
    pending <= update_holding;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else if (update_arrival) begin
      pending_valid <= 1'b1;
    end else if (activate) begin
      pending_valid <= 1'b0;
    end
  end

  // Ask the APB side for an update after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_request <= 1'b0;
    end else if (state == BOOT && !core_request && !core_acknowledge_sync) begin
      core_request <= 1'b1;
    end else if (core_request && core_acknowledge_sync) begin
      core_request <= 1'b0;
    end
  end

  // Second return registers for the partition flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_done <= '0;
      clear_done <= '0;
    end else begin
      tile_done <= tile_done_return;
      clear_done <= clear_done_return;
    end
  end

  assign all_tile_done = &tile_done;
  assign clear_finished = (&clear_seen_low) & (&clear_done);

  // Decide every activation here, so that an update and a record never race.
  // A record accepted on the edge that brings an update keeps the tile open,
  // so the update waits for the end of that tile.
  assign boot_activate = state == BOOT && core_request && core_acknowledge_sync;
  assign idle_activate = state == RUN && pending_valid && !tile_open && !accepted;
  assign done_activate = state == WAIT_DONE && all_tile_done && pending_valid;
  assign close_activate = state == FLUSH && close_timer == '0 && pending_valid;
  assign activate = boot_activate | idle_activate | done_activate | close_activate;

  clock_gate u_active_gate (
    .clk(clk),
    .enable(activate),
    .test_enable(scan_mode),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    configuration_pattern <= pending[31:0];
    configuration_clear_depth <= pending[63:32];
    configuration_clear_id <= pending[95:64];
  end

  // Sequence reset, clears, tiles and drains
  assign tile_close = state == FLUSH && close_timer == '0;
  assign credit_load = state == CLEAR_WAIT && clear_finished && !credits_loaded;
  assign accept_allowed = state == RUN && !idle_activate;
  assign issue_enable = state == RUN;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= BOOT;
      credits_loaded <= 1'b0;
      clear_seen_low <= '0;
      close_timer <= '0;
      configuration_load <= 1'b0;
      configuration_clear <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      configuration_load <= activate;
      configuration_clear <= 1'b0;
      drain_start <= 1'b0;
      clear_seen_low <= clear_seen_low | ~clear_done;
      case (state)
        BOOT: begin
          if (boot_activate) begin
            state <= CLEAR_START;
          end
        end
        CLEAR_START: begin
          // Clear only with the spine and every partition empty
          if (credits_full || !credits_loaded) begin
            configuration_clear <= 1'b1;
            clear_seen_low <= '0;
            state <= CLEAR_WAIT;
          end
        end
        CLEAR_WAIT: begin
          if (clear_finished) begin
            credits_loaded <= 1'b1;
            state <= RUN;
          end
        end
        RUN: begin
          if (idle_activate) begin
            state <= CLEAR_START;
          end else if (last_issued) begin
            state <= WAIT_DONE;
          end
        end
        WAIT_DONE: begin
          if (all_tile_done) begin
            drain_start <= 1'b1;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (last_read) begin
            close_timer <= TIMER_BITS'(CLOSE_DELAY);
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (close_timer != '0) begin
            close_timer <= close_timer - 1'b1;
          end else if (pending_valid) begin
            state <= CLEAR_START;
          end else begin
            state <= RUN;
          end
        end
        default: begin
          state <= BOOT;
        end
      endcase
    end
  end

  // Track the open tile
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_open <= 1'b0;
    end else if (accepted) begin
      tile_open <= 1'b1;
    end else if (tile_close) begin
      tile_open <= 1'b0;
    end
  end

  // Status counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped <= 1'b0;
      drop_count <= '0;
      tile_count <= '0;
    end else begin
      if (drop_event) begin
        dropped <= 1'b1;
        drop_count <= drop_count + 1'b1;
      end
      if (tile_close) begin
        tile_count <= tile_count + 1'b1;
      end
    end
  end

  // Answer a status read into the holding register
  always_comb begin
    case (status_select)
      2'd0: status_word = {29'd0, pending_valid, dropped, ready_state};
      2'd1: status_word = drop_count;
      default: status_word = tile_count;
    endcase
  end

  // Answer only while running, so that nothing loaded in reset reaches the APB side
  assign status_capture = status_request_sync & !status_acknowledge & core_running;

  always_ff @(posedge clk) begin
    if (status_capture) begin
      status_value <= status_word;
    end
  end

  // No reset, so that a core reset never moves the acknowledge of a read in progress
  always_ff @(posedge clk) begin
    status_acknowledge <= status_request_sync & (status_acknowledge | status_capture);
  end

  // Tell the APB side that the core is out of reset. A read that met the reset is still
  // waiting, so stay low until it has ended, which makes the APB side end it with an error.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_running <= 1'b0;
    end else if (!status_request_sync) begin
      core_running <= 1'b1;
    end
  end

endmodule
