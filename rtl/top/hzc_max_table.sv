// ============================================================================
// hzc_max_table.sv : held super-tile maxima, raise and refresh writes
// ============================================================================

module hzc_max_table
  import hzc_pkg::*;
(
  input  logic                                 clk_core,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [UPD_LINKS-1:0]                 raise_valid,
  input  logic [UPD_LINKS-1:0][TILE_W-1:0]     raise_tile,
  input  logic [UPD_LINKS-1:0][DEPTH_W-1:0]    raise_max,
  input  logic                                 fold_enable,
  input  logic [TILE_W-1:0]                    refresh_tile,
  output logic [DEPTH_W-1:0]                   fold_max,
  input  logic                                 refresh_due,
  input  logic [DEPTH_W-1:0]                   refresh_max,
  output logic [SUPER_TILES-1:0][DEPTH_W-1:0]  maxima
);

  // ==========================================================================
  // Merge of same-tile raises
  // ==========================================================================

  logic [UPD_LINKS-1:0] discard;
  logic [UPD_LINKS-1:0] survivor;
  logic [UPD_LINKS-1:0] fold_hit;
  logic [DEPTH_W-1:0]   fold_value;

  // Of several raises to one tile only the largest survives, so that at most
  // one link writes each entry.
  always_comb begin
    discard = '0;
    for (int a = 0; a < UPD_LINKS; a++) begin
      for (int b = 0; b < UPD_LINKS; b++) begin
        if (b > a && raise_valid[a] && raise_valid[b] && raise_tile[a] == raise_tile[b]) begin
          if (raise_max[a] >= raise_max[b]) begin
            discard[b] = 1'b1;
          end else begin
            discard[a] = 1'b1;
          end
        end
      end
    end
    survivor = raise_valid & ~discard;
  end

  // ---------------------------------------------------------------- refresh fold
  always_comb begin
    fold_value = '0;
    for (int n = 0; n < UPD_LINKS; n++) begin
      fold_hit[n] = fold_enable & survivor[n] & (raise_tile[n] == refresh_tile);
      fold_value  = fold_value | ({DEPTH_W{fold_hit[n]}} & raise_max[n]);
    end
  end

  always_ff @(posedge clk_core) begin
    fold_max <= fold_value;
  end

  // ==========================================================================
  // Entry decode
  // ==========================================================================

  logic [UPD_LINKS-1:0][SUPER_TILES-1:0] hit_next;
  logic [UPD_LINKS-1:0]                  same_next;
  logic [SUPER_TILES-1:0]                refresh_next;

  // Surviving raises have distinct tiles, so each entry is hit by one link
  // at most.
  always_comb begin
    for (int n = 0; n < UPD_LINKS; n++) begin
      for (int s = 0; s < SUPER_TILES; s++) begin
        hit_next[n][s] = survivor[n] & (raise_tile[n] == TILE_W'(s));
      end
      same_next[n] = survivor[n] & refresh_due & (raise_tile[n] == refresh_tile);
    end
    for (int s = 0; s < SUPER_TILES; s++) begin
      refresh_next[s] = refresh_due & (refresh_tile == TILE_W'(s));
    end
  end

  // ==========================================================================
  // Candidate registers
  // ==========================================================================

  logic                                  candidate_clk;
  logic [UPD_LINKS-1:0][DEPTH_W-1:0]     candidate_max;
  logic [UPD_LINKS-1:0][SUPER_TILES-1:0] link_hit;
  logic [UPD_LINKS-1:0]                  refresh_same;
  logic [SUPER_TILES-1:0]                refresh_hit;
  logic                                  clearing;
  logic [DEPTH_W-1:0]                    refresh_level;

  hzc_clock_gate u_candidate_gate (
    .clk       (clk_core),
    .enable    (|raise_valid),
    .scan_en   (scan_en),
    .gated_clk (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_max <= raise_max;
  end

  // Reset loads the far depth into every entry through the refresh path
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      link_hit     <= '0;
      refresh_same <= '0;
      refresh_hit  <= '1;
      clearing     <= 1'b1;
    end else begin
      link_hit     <= hit_next;
      refresh_same <= same_next;
      refresh_hit  <= refresh_next;
      clearing     <= 1'b0;
    end
  end

  assign refresh_level = refresh_max | {DEPTH_W{clearing}};

  // ==========================================================================
  // Compare per link
  // ==========================================================================

  logic [SUPER_TILES-1:0][DEPTH_W-1:0] stored;
  logic [UPD_LINKS-1:0][DEPTH_W-1:0]   write_value;
  logic                                refresh_alone;

  // Each link reads its own entry and compares once, so that no entry holds
  // a comparator. A raise meeting the refresh write of its tile is compared
  // with the refresh value instead, which already holds every earlier
  // update, and the larger of the two is written.
  for (genvar n = 0; n < UPD_LINKS; n++) begin : g_link
    logic [DEPTH_W-1:0] current;
    logic [DEPTH_W-1:0] base;

    always_comb begin
      current = '0;
      for (int s = 0; s < SUPER_TILES; s++) begin
        current = current | ({DEPTH_W{link_hit[n][s]}} & stored[s]);
      end
    end

    assign base           = refresh_same[n] ? refresh_level : current;
    assign write_value[n] = (candidate_max[n] > base) ? candidate_max[n] : base;
  end

  assign refresh_alone = !(|refresh_same);

  // ==========================================================================
  // Entry writes
  // ==========================================================================

  // Each gate opens on registered decodes alone. A raise at or below the
  // stored value writes the stored value back, and a refresh that meets a
  // raise of its tile is left to the raise.
  for (genvar s = 0; s < SUPER_TILES; s++) begin : g_entry
    logic               entry_clk;
    logic [DEPTH_W-1:0] next;

    always_comb begin
      next = {DEPTH_W{refresh_hit[s] & refresh_alone}} & refresh_level;
      for (int n = 0; n < UPD_LINKS; n++) begin
        next = next | ({DEPTH_W{link_hit[n][s]}} & write_value[n]);
      end
    end

    hzc_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (link_hit[0][s] | link_hit[1][s] | link_hit[2][s] | link_hit[3][s] | refresh_hit[s]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored[s] <= next;
    end

    assign maxima[s] = stored[s];
  end

endmodule
