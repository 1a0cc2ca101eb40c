// Unknown control outputs

module four_state_bench;

  timeunit 1ns;
  timeprecision 1ps;

  // Edges that a reset must be low before it has acted: three synchronizer stages and the register
  localparam int RESET_EDGES = 4;
  localparam int REPORT_LIMIT = 10;

  resolver_tb bench ();

  int core_low_edges;
  int apb_low_edges;
  bit core_reset_acted;
  bit apb_reset_acted;
  int unknowns;
  longint core_checks;
  longint apb_checks;
  int unknown_at_start;

  // Count the edges of each reset
  always @(posedge bench.clk) begin
    core_low_edges = bench.rst_n === 1'b0 ? core_low_edges + 1 : 0;
    if (core_low_edges >= RESET_EDGES && !core_reset_acted) begin
      core_reset_acted = 1'b1;
      $display("four_state: %t rst_n has acted", $realtime);
    end
  end

  always @(posedge bench.pclk) begin
    apb_low_edges = bench.presetn === 1'b0 ? apb_low_edges + 1 : 0;
    if (apb_low_edges >= RESET_EDGES && !apb_reset_acted) begin
      apb_reset_acted = 1'b1;
      $display("four_state: %t presetn has acted", $realtime);
    end
  end

  function automatic void report(string name, string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("four_state: %t %s is %s", $realtime, name, value);
    end
    if (unknowns == 1) begin
      $error("four_state: %s is unknown after both resets", name);
    end
  endfunction

  // Check the core outputs in the middle of every clk cycle
  always @(negedge bench.clk) begin
    if (!core_reset_acted && !apb_reset_acted) begin
      unknown_at_start += $isunknown({bench.tri_ready, bench.vis_valid, bench.apb_pready, bench.apb_pslverr});
    end
    if (core_reset_acted && apb_reset_acted) begin
      core_checks++;
      if ($isunknown(bench.tri_ready)) report("tri_ready", $sformatf("%b", bench.tri_ready));
      if ($isunknown(bench.vis_valid)) report("vis_valid", $sformatf("%b", bench.vis_valid));
      if (bench.vis_valid === 1'b1 && $isunknown(bench.vis_data)) report("vis_data", $sformatf("%h", bench.vis_data));
    end
  end

  // Check the APB outputs in the middle of every pclk cycle
  always @(negedge bench.pclk) begin
    if (core_reset_acted && apb_reset_acted) begin
      apb_checks++;
      if ($isunknown(bench.apb_pready)) report("apb_pready", $sformatf("%b", bench.apb_pready));
      if ($isunknown(bench.apb_pslverr)) report("apb_pslverr", $sformatf("%b", bench.apb_pslverr));
    end
  end

  // A start without unknowns means the simulator did not run in four states
  final begin
    if (unknown_at_start == 0) begin
      $display("FOUR STATE FAIL: no control output was unknown before reset");
    end else if (core_checks == 0 || apb_checks == 0) begin
      $display("FOUR STATE FAIL: no cycle was checked");
    end else if (unknowns != 0) begin
      $display("FOUR STATE FAIL: %0d unknown values in %0d clk and %0d pclk cycles", unknowns, core_checks, apb_checks);
    end else begin
      $display("FOUR STATE PASS: %0d clk and %0d pclk cycles", core_checks, apb_checks);
    end
  end

endmodule
