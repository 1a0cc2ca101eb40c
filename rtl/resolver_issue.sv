// Record issue and partition credits

module resolver_issue
  import resolver_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic check_enable,
  input  logic port_enable,

  input  logic issue_enable,
  input  logic credit_load,
  input  logic [PARTITIONS-1:0] credit_return,
  output logic credits_full,
  output logic last_issued,

  input  logic head_valid,
  input  logic [LAST_BIT-1:0] head_payload,
  input  logic head_last,
  input  logic [4:0] head_x_low,
  input  logic [4:0] head_x_high,
  input  logic [4:0] head_y_low,
  input  logic [4:0] head_y_high,
  input  logic [3:0] head_columns,
  input  logic [1:0] head_rows,
  output logic pop,

  output logic issue_any,
  output logic [PARTITIONS-1:0] issue_valid,
  output logic [PARTITIONS-1:0] issue_pixel_valid,
  output logic issue_last,
  output logic [3:0][4:0] issue_x,
  output logic [1:0][4:0] issue_y,
  output logic [LAST_BIT-1:0] issue_payload
);

  logic [PARTITIONS-1:0] pixel_valid;
  logic [PARTITIONS-1:0] needed;
  logic [PARTITIONS-1:0] has_credit;
  logic [PARTITIONS-1:0] return_register;
  logic [PARTITIONS-1:0] full;
  logic [CREDIT_BITS-1:0] credit [PARTITIONS];

  // Find the partitions that the head record needs
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_need
    assign pixel_valid[partition] = head_columns[partition % 4] & head_rows[partition / 4];
    assign needed[partition] = head_last | pixel_valid[partition];
    assign has_credit[partition] = credit[partition] != '0;
    assign full[partition] = credit[partition] == CREDIT_BITS'(FIFO_DEPTH);
  end

  // Issue only with a credit at every needed partition
  assign pop = issue_enable & port_enable & head_valid & (&(~needed | has_credit));
  assign last_issued = pop & head_last;
  assign credits_full = &full;

  // Second register of the credit return
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_register <= '0;
    end else begin
      return_register <= credit_return;
    end
  end

  // Count credits, loaded once after the first bank clear
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_credit
    logic take;

    assign take = pop & needed[partition];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit[partition] <= '0;
      end else if (credit_load) begin
        credit[partition] <= CREDIT_BITS'(FIFO_DEPTH);
      end else begin
        credit[partition] <= credit[partition] - CREDIT_BITS'(take) + CREDIT_BITS'(return_register[partition]);
      end
    end

    always_ff @(posedge clk) begin
      if (check_enable) begin
        assert (credit[partition] <= CREDIT_BITS'(FIFO_DEPTH));
        assert (!(take && credit[partition] == '0));
      end
    end
  end

  // Load the issue register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_any <= 1'b0;
      issue_valid <= '0;
    end else begin
      issue_any <= pop;
      issue_valid <= pop ? needed : '0;
    end
  end

  // The data follows the queue head every cycle, so it needs no enable
  always_ff @(posedge clk) begin
    issue_pixel_valid <= pixel_valid;
    issue_last <= head_last;
    issue_payload <= head_payload;
    for (int column = 0; column < 4; column++) begin
      issue_x[column] <= (head_x_low[1:0] == 2'(column)) ? head_x_low : head_x_high;
    end
    for (int row = 0; row < 2; row++) begin
      issue_y[row] <= (head_y_low[0] == 1'(row)) ? head_y_low : head_y_high;
    end
  end

endmodule
