// APB registers and clock-domain handshakes

module resolver_apb (
  input  logic pclk,
  input  logic reset_n,
  input  logic port_enable,
  input  logic scan_mode,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // Configuration update toward the core
  output logic update_request,
  output logic [95:0] update_holding,
  input  logic update_acknowledge,
  input  logic core_request,
  output logic core_acknowledge,

  // Status read from the core
  output logic status_request,
  output logic [1:0] status_select,
  input  logic status_acknowledge,
  input  logic [31:0] status_value,
  input  logic core_running
);

  localparam logic [31:0] PATTERN_RESET = 32'hEAA26E26;
  localparam logic [31:0] CLEAR_DEPTH_RESET = 32'hFFFFFFFF;
  localparam logic [31:0] CLEAR_ID_RESET = 32'hFFFFFFFF;

  logic update_acknowledge_sync;
  logic core_request_sync;
  logic status_acknowledge_sync;
  logic core_running_sync;
  logic [31:0] pattern;
  logic [31:0] clear_depth;
  logic [31:0] clear_id;
  logic pready_register;
  logic access;
  logic select_pattern;
  logic select_clear_depth;
  logic select_clear_id;
  logic select_commit;
  logic select_status;
  logic mapped;
  logic commit_write;
  logic status_start;
  logic update_wanted;
  logic update_release;
  logic update_start;
  logic update_in_flight;
  logic answering;
  logic answer_pending;
  logic answer_start;
  logic staged_load;
  logic staged_clk;
  logic [95:0] update_staged;
  logic holding_clk;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    logic [31:0] merged;
    for (int index = 0; index < 4; index++) begin
      merged[8*index +: 8] = strobe[index] ? new_value[8*index +: 8] : old_value[8*index +: 8];
    end
    return merged;
  endfunction

  // Synchronize the core's answers
  sync_cell u_update_acknowledge_sync (
    .clk(pclk),
    .data_in(update_acknowledge),
    .data_out(update_acknowledge_sync)
  );

  sync_cell u_core_request_sync (
    .clk(pclk),
    .data_in(core_request),
    .data_out(core_request_sync)
  );

  sync_cell u_status_acknowledge_sync (
    .clk(pclk),
    .data_in(status_acknowledge),
    .data_out(status_acknowledge_sync)
  );

  sync_cell u_core_running_sync (
    .clk(pclk),
    .data_in(core_running),
    .data_out(core_running_sync)
  );

  // Decode the access
  assign access = apb_psel & apb_penable & !pready_register & port_enable;
  assign select_pattern = apb_paddr == 12'h000;
  assign select_clear_depth = apb_paddr == 12'h004;
  assign select_clear_id = apb_paddr == 12'h008;
  assign select_commit = apb_paddr == 12'h00C;
  assign select_status = apb_paddr == 12'h010 || apb_paddr == 12'h014 || apb_paddr == 12'h018;
  assign mapped = select_pattern | select_clear_depth | select_clear_id | select_commit | select_status;
  assign commit_write = access & apb_pwrite & select_commit;
  assign status_start = access & !apb_pwrite & select_status & core_running_sync
                      & !status_request & !status_acknowledge_sync;

  // Configuration registers
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      pattern <= PATTERN_RESET;
      clear_depth <= CLEAR_DEPTH_RESET;
      clear_id <= CLEAR_ID_RESET;
    end else if (access && apb_pwrite) begin
      if (select_pattern) begin
        pattern <= merge_bytes(pattern, apb_pwdata, apb_pstrb);
      end
      if (select_clear_depth) begin
        clear_depth <= merge_bytes(clear_depth, apb_pwdata, apb_pstrb);
      end
      if (select_clear_id) begin
        clear_id <= merge_bytes(clear_id, apb_pwdata, apb_pstrb);
      end
    end
  end

  // Complete the access with a registered ready
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      pready_register <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      status_request <= 1'b0;
    end else begin
      pready_register <= 1'b0;
      if (access) begin
        if (!mapped) begin
          pready_register <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (apb_pwrite || !select_status) begin
          pready_register <= 1'b1;
          apb_pslverr <= 1'b0;
          apb_prdata <= select_pattern ? pattern
                      : select_clear_depth ? clear_depth
                      : select_clear_id ? clear_id
                      : select_commit ? {31'd0, update_in_flight}
                      : 32'd0;
        end else if (!core_running_sync) begin
          // The core is in reset, so end the read with an error
          pready_register <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
          status_request <= 1'b0;
        end else if (status_start) begin
          status_request <= 1'b1;
        end else if (status_request && status_acknowledge_sync) begin
          pready_register <= 1'b1;
          apb_pslverr <= 1'b0;
          apb_prdata <= status_value;
          status_request <= 1'b0;
        end
      end
    end
  end

  // Hold the status select until the next request
  always_ff @(posedge pclk) begin
    if (status_start) begin
      status_select <= apb_paddr[3:2];
    end
  end

  assign apb_pready = pready_register & port_enable;

  // Send an update after reset, after a commit and when the core asks
  assign update_in_flight = update_wanted | update_request | update_release;
  assign update_start = update_wanted & !update_request & !update_release & !update_acknowledge_sync;

  assign answer_start = core_request_sync & !core_acknowledge & !answering;

  // Take each update's values at the event that asks for it, since a commit held behind an
  // update in flight is sent later, when the registers may already hold newer writes
  assign staged_load = !reset_n | commit_write | answer_start;

  clock_gate u_staged_gate (
    .clk(pclk),
    .enable(staged_load),
    .test_enable(scan_mode),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (!reset_n) begin
      update_staged <= {CLEAR_ID_RESET, CLEAR_DEPTH_RESET, PATTERN_RESET};
    end else begin
      update_staged <= {clear_id, clear_depth, pattern};
    end
  end

  clock_gate u_holding_gate (
    .clk(pclk),
    .enable(update_start),
    .test_enable(scan_mode),
    .gated_clk(holding_clk)
  );

  // No reset, so that the APB reset never changes it while the core samples it
  always_ff @(posedge holding_clk) begin
    update_holding <= update_staged;
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      update_wanted <= 1'b1;
      update_request <= 1'b0;
      update_release <= 1'b0;
      answering <= 1'b0;
      answer_pending <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      if (update_start) begin
        update_wanted <= 1'b0;
        update_request <= 1'b1;
        answer_pending <= answering;
      end
      if (update_request && update_acknowledge_sync) begin
        update_request <= 1'b0;
        update_release <= 1'b1;
      end
      if (update_release && !update_acknowledge_sync) begin
        update_release <= 1'b0;
        answer_pending <= 1'b0;
        if (answer_pending) begin
          core_acknowledge <= 1'b1;
          answering <= 1'b0;
        end
      end
      if (commit_write) begin
        update_wanted <= 1'b1;
      end

      // Answer the core's request with a fresh update, then acknowledge it
      if (answer_start) begin
        answering <= 1'b1;
        update_wanted <= 1'b1;
      end
      if (!core_request_sync && core_acknowledge) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

endmodule
