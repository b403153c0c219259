// ============================================================================
// hzc_core_regs.sv : core side of control and snapshot crossings
// ============================================================================

module hzc_core_regs
  import hzc_pkg::*;
  import hzc_top_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_port_n,
  input  logic                 rst_n,
  input  logic                 control_request,
  input  logic                 control_word,
  output logic                 control_ack,
  output logic                 snapshot_request,
  output snapshot_t            snapshot_word,
  input  logic                 snapshot_ack,
  input  logic                 req_credits_full,
  input  logic                 upd_credits_full,
  output logic                 core_ready,
  output logic                 refresh_enable,
  output logic                 upd_link_up,
  output logic                 link_open,
  input  logic                 prim_event,
  input  logic                 reject_event,
  input  logic                 step_event,
  input  logic [UPD_LINKS-1:0] update_event,
  input  logic                 refresh_event
);

  // ==========================================================================
  // Reset holdoff
  // ==========================================================================

  // Both crossings ignore the register side for CROSSING_HOLDOFF cycles after
  // a core reset. When the two resets fall together, the register side
  // clears its own flops up to six regclk edges later, and until then its
  // request and acknowledge carry whatever state it powered up in. The wait
  // also covers a core reset alone in mid-round, since the register side can
  // still be capturing the interrupted snapshot up to two regclk periods
  // after the request fell.
  logic [5:0] holdoff;
  logic       settled;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (!settled) begin
      holdoff <= holdoff + 6'd1;
    end
  end

  assign settled = holdoff == 6'(CROSSING_HOLDOFF - 1);

  // ==========================================================================
  // Control word in
  // ==========================================================================

  logic control_seen;
  logic control_armed;
  logic control_take;
  logic control_arrived;

  hzc_sync u_control_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (control_request),
    .q     (control_seen)
  );

  // A word is taken only from a round whose rising request the core has
  // seen. A request that is already high when the holdoff ends is still
  // acknowledged, without its word, so that the loop cannot stall.
  assign control_take = settled & control_seen & !control_ack & control_armed;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      control_ack     <= 1'b0;
      control_armed   <= 1'b0;
      control_arrived <= 1'b0;
    end else if (settled && control_seen && !control_ack) begin
      control_ack     <= 1'b1;
      control_arrived <= control_arrived | control_armed;
    end else if (settled && !control_seen) begin
      control_ack     <= 1'b0;
      control_armed   <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (control_take) begin
      refresh_enable <= control_word;
    end
  end

  // ==========================================================================
  // Ready and link up
  // ==========================================================================

  logic partitions_ready;

  // Credits are only counted up before core_ready, so the full state is
  // seen once and held.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      partitions_ready <= 1'b0;
      core_ready       <= 1'b0;
    end else begin
      partitions_ready <= partitions_ready | (req_credits_full & upd_credits_full);
      core_ready       <= control_arrived & partitions_ready;
    end
  end

  // The port has its own copy of the link-up flop, so that it can stand at
  // the pin. The inner copy resets with the logic, which also keeps synthesis
  // from merging the two.
  always_ff @(posedge clk_core) begin
    if (!rst_port_n) begin
      upd_link_up <= 1'b0;
    end else begin
      upd_link_up <= core_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      link_open <= 1'b0;
    end else begin
      link_open <= core_ready;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  localparam int PRIMS     = 0;
  localparam int REJECTS   = 1;
  localparam int STEPS     = 2;
  localparam int UPDATES   = 3;
  localparam int REFRESHES = 4;
  localparam int COUNTERS  = 5;

  logic                     prim_seen;
  logic                     reject_seen;
  logic                     step_seen;
  logic [UPD_LINKS-1:0]     update_seen;
  logic                     refresh_seen;
  logic [COUNTERS-1:0][2:0] increment;

  // Events arrive registered at their sources, across the spine
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      prim_seen    <= 1'b0;
      reject_seen  <= 1'b0;
      step_seen    <= 1'b0;
      update_seen  <= '0;
      refresh_seen <= 1'b0;
    end else begin
      prim_seen    <= prim_event;
      reject_seen  <= reject_event;
      step_seen    <= step_event;
      update_seen  <= update_event;
      refresh_seen <= refresh_event;
    end
  end

  assign increment[PRIMS]     = 3'(prim_seen);
  assign increment[REJECTS]   = 3'(reject_seen);
  assign increment[STEPS]     = 3'(step_seen);
  assign increment[UPDATES]   = 3'(update_seen[0]) + 3'(update_seen[1]) + 3'(update_seen[2]) + 3'(update_seen[3]);
  assign increment[REFRESHES] = 3'(refresh_seen);

  // ==========================================================================
  // Snapshot out
  // ==========================================================================

  logic                      snapshot_ack_seen;
  logic                      snapshot_start;
  logic [COUNT_SEGMENTS-1:0] snapshot_load;

  hzc_sync u_snapshot_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_seen)
  );

  // ---------------------------------------------------------------- load sequence
  // Segment k loads in the cycle after the start plus k. The start itself
  // is registered first, so every segment gate opens on a flop.
  assign snapshot_start = settled & !snapshot_request & !snapshot_ack_seen & !(|snapshot_load);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      snapshot_load <= '0;
    end else begin
      snapshot_load <= {snapshot_load[COUNT_SEGMENTS-2:0], snapshot_start};
    end
  end

  // the request rises with the last segment
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_load[COUNT_SEGMENTS-1]) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_request && snapshot_ack_seen) begin
      snapshot_request <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- counts and held word
  logic [COUNTERS-1:0][COUNT_SEGMENTS-1:0][COUNT_SEGMENT_W-1:0] held;
  logic                                                         held_ready;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [COUNT_SEGMENTS-1:0][COUNT_SEGMENT_W-1:0] count;
    logic [COUNT_SEGMENTS-1:1]                      carry;

    // A count is a row of segments with a registered carry between them, so
    // no increment path spans more than one segment. The held word takes
    // segment k k cycles after segment 0 to make up for the carry delay.
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        count <= '0;
        carry <= '0;
      end else begin
        {carry[1], count[0]} <= {1'b0, count[0]} + (COUNT_SEGMENT_W + 1)'(increment[c]);
        for (int k = 1; k < COUNT_SEGMENTS - 1; k++) begin
          {carry[k+1], count[k]} <= {1'b0, count[k]} + (COUNT_SEGMENT_W + 1)'(carry[k]);
        end
        count[COUNT_SEGMENTS-1] <= count[COUNT_SEGMENTS-1] + COUNT_SEGMENT_W'(carry[COUNT_SEGMENTS-1]);
      end
    end

    // The held segments load through enable multiplexers and not clock gates.
    // A segment's eight flops follow their count bits and the snapshot
    // crossing and land up to 100 um apart, so a gate's branch reached them
    // about 200 ps after the rest of the tree.
    for (genvar k = 0; k < COUNT_SEGMENTS; k++) begin : g_segment
      logic [COUNT_SEGMENT_W-1:0] stored;

      always_ff @(posedge clk_core) begin
        if (snapshot_load[k]) begin
          stored <= count[k];
        end
      end

      assign held[c][k] = stored;
    end
  end

  always_ff @(posedge clk_core) begin
    if (snapshot_load[COUNT_SEGMENTS-1]) begin
      held_ready <= core_ready;
    end
  end

  assign snapshot_word.core_ready = held_ready;
  assign snapshot_word.prims      = held[PRIMS];
  assign snapshot_word.rejects    = held[REJECTS];
  assign snapshot_word.steps      = held[STEPS];
  assign snapshot_word.updates    = held[UPDATES];
  assign snapshot_word.refreshes  = held[REFRESHES];

endmodule
