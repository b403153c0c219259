// ============================================================================
// hzc_credit_return.sv : credit pulses for freed receive entries
// ============================================================================

module hzc_credit_return #(
  parameter int DEPTH   = 16,
  parameter int COUNT_W = 5
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       port_rst_n,
  input  logic [1:0] freed,
  output logic       credit
);

  logic [COUNT_W-1:0] owed;
  logic [COUNT_W-1:0] total;

  assign total = owed + COUNT_W'(freed);

  // Reset loads the whole depth as owed, so the initial credits leave as
  // pulses through the same path as returned ones.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= COUNT_W'(DEPTH);
    end else begin
      owed <= total - COUNT_W'(total != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= total != '0;
    end
  end

endmodule
