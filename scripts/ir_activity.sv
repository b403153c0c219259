// ============================================================================
// ir_activity.sv : workload activity window for the IR drop check
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Clock gate cell
// ----------------------------------------------------------------------------
// The kit's model is a UDP table, which Verilator does not take.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open_q;

  always_latch begin
    if (!CLK) open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule

// ----------------------------------------------------------------------------
// Activity window
// ----------------------------------------------------------------------------
// The window opens at the first primitive that the block takes, after the
// store fill and the refresh settling, and holds a fixed number of core
// cycles. Verilator's SAIF writer counts toggles and high time from the
// $dumpvars call but takes no $dumpoff, so the run ends with the window.
module hzc_ir_window (
  input logic clk_core,
  input logic prim_valid,
  input logic prim_ready
);

  string       saif_file;
  int unsigned skip_cycles;
  int unsigned window_cycles;
  realtime     opened;

  initial begin
    if ($value$plusargs("ir_saif=%s", saif_file)) begin
      if (!$value$plusargs("ir_skip=%d", skip_cycles)) skip_cycles = 0;
      if (!$value$plusargs("ir_cycles=%d", window_cycles)) window_cycles = 4096;

      do @(posedge clk_core); while (!(prim_valid && prim_ready));
      repeat (skip_cycles) @(posedge clk_core);

      opened = $realtime;
      $dumpfile(saif_file);
      $dumpvars;
      repeat (window_cycles) @(posedge clk_core);

      $display("IR WINDOW from %0d ps, %0d core cycles", longint'(opened * 1000.0), window_cycles);
      $finish;
    end
  end

endmodule

bind hzc_top_tb hzc_ir_window ir_window (
  .clk_core   (clk_core),
  .prim_valid (prim_valid),
  .prim_ready (prim_ready)
);
