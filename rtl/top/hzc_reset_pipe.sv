// ============================================================================
// hzc_reset_pipe.sv : port reset and delayed logic resets
// ============================================================================

module hzc_reset_pipe
  import hzc_pkg::*;
#(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_async_n,
  input  logic              test_mode,
  output logic              rst_port_n,
  output logic [COPIES-1:0] rst_logic_n
);

  logic [PART_RESET_STAGES-2:0] delay;

  hzc_reset_sync u_sync (
    .clk         (clk),
    .rst_async_n (rst_async_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_port_n)
  );

  // Port flops reset from rst_port_n. Everything behind them, partitions
  // included, resets PART_RESET_STAGES cycles later from one copy of the
  // last stage per load, so that all of it leaves reset on the same edge.
  always_ff @(posedge clk) begin
    delay[0] <= rst_port_n;
    for (int stage = 1; stage < PART_RESET_STAGES - 1; stage++) begin
      delay[stage] <= delay[stage-1];
    end
  end

  // The copies carry keep because synthesis merges registers that hold one
  // value, and one flop would then drive the resets of several loads.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic stage;

    (* keep *) always_ff @(posedge clk) begin
      stage <= delay[PART_RESET_STAGES-2];
    end

    assign rst_logic_n[copy] = stage;
  end

endmodule
