// ============================================================================
// hzc_result_out.sv : two-entry result buffer, registered ready
// ============================================================================

module hzc_result_out
  import hzc_top_pkg::*;
(
  input  logic    clk_core,
  input  logic    rst_port_n,
  input  logic    scan_en,
  input  logic    push,
  input  result_t push_data,
  output logic    space,
  output logic    res_valid,
  input  logic    res_ready,
  output result_t result
);

  localparam int GROUP_W = 64;
  localparam int GROUPS  = RESULT_W / GROUP_W;

  logic [1:0][RESULT_W-1:0] entry;
  logic [1:0]               filled;
  logic                     head;
  logic                     tail;
  logic                     shown;
  logic                     ready_seen;
  logic                     taken;
  logic                     current;

  // res_ready only goes into a flop. A transfer at the last edge is known
  // one cycle late, so the ports already show the next entry in that cycle.
  assign taken     = shown & ready_seen;
  assign current   = head ^ taken;
  assign res_valid = filled[current];
  assign space     = !(&filled) | taken;

  // ---------------------------------------------------------------- state
  always_ff @(posedge clk_core) begin
    if (!rst_port_n) begin
      filled     <= '0;
      head       <= 1'b0;
      tail       <= 1'b0;
      shown      <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= res_ready;
      shown      <= res_valid;
      head       <= current;
      tail       <= tail ^ push;
      for (int i = 0; i < 2; i++) begin
        if (push && tail == 1'(i)) begin
          filled[i] <= 1'b1;
        end else if (taken && head == 1'(i)) begin
          filled[i] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic    entry_clk;
    result_t stored;

    hzc_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (push && tail == 1'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // ---------------------------------------------------------------- output select
  // Each group of result bits takes its entry select from its own copies of
  // the head, shown and ready_seen registers, so that no select net spans
  // the east edge. One select drove all 583 bits through a buffer tree and
  // the result outputs missed setup through it. The groups follow the pin
  // order: eight of 64 mask bits, and the accept bits with the tag at the
  // spine. The copies carry keep because synthesis would otherwise merge
  // registers that hold one value.
  logic [RESULT_W-1:0] selected;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW  = g * GROUP_W;
    localparam int HIGH = (g == GROUPS - 1) ? RESULT_W - 1 : LOW + GROUP_W - 1;

    logic head_copy;
    logic shown_copy;
    logic ready_copy;
    logic select;

    (* keep *) always_ff @(posedge clk_core) begin
      if (!rst_port_n) begin
        head_copy  <= 1'b0;
        shown_copy <= 1'b0;
        ready_copy <= 1'b0;
      end else begin
        head_copy  <= select;
        shown_copy <= res_valid;
        ready_copy <= res_ready;
      end
    end

    assign select             = head_copy ^ (shown_copy & ready_copy);
    assign selected[HIGH:LOW] = select ? entry[1][HIGH:LOW] : entry[0][HIGH:LOW];
  end

  assign result = selected;

endmodule
