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
  // one write port reaches each entry.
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

  logic [SUPER_TILES-1:0]      raise_next;
  logic [SUPER_TILES-1:0][1:0] link_next;
  logic [SUPER_TILES-1:0]      refresh_next;

  // Surviving raises have distinct tiles, so each entry matches one link at
  // most and the link number can be merged with an OR.
  always_comb begin
    for (int s = 0; s < SUPER_TILES; s++) begin
      raise_next[s] = 1'b0;
      link_next[s]  = '0;
      for (int n = 0; n < UPD_LINKS; n++) begin
        logic match;

        match         = survivor[n] & (raise_tile[n] == TILE_W'(s));
        raise_next[s] = raise_next[s] | match;
        link_next[s]  = link_next[s] | ({2{match}} & 2'(n));
      end
      refresh_next[s] = refresh_due & (refresh_tile == TILE_W'(s));
    end
  end

  // ==========================================================================
  // Write candidates
  // ==========================================================================

  logic                              candidate_clk;
  logic [UPD_LINKS-1:0][DEPTH_W-1:0] candidate_max;
  logic [SUPER_TILES-1:0][1:0]       entry_link;
  logic [SUPER_TILES-1:0]            entry_raise;
  logic [SUPER_TILES-1:0]            entry_refresh;
  logic                              clearing;
  logic [DEPTH_W-1:0]                refresh_level;

  hzc_clock_gate u_candidate_gate (
    .clk       (clk_core),
    .enable    (|raise_valid),
    .scan_en   (scan_en),
    .gated_clk (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_max <= raise_max;
    entry_link    <= link_next;
  end

  // Reset loads the far depth into every entry through the refresh path
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      entry_raise   <= '0;
      entry_refresh <= '1;
      clearing      <= 1'b1;
    end else begin
      entry_raise   <= raise_next;
      entry_refresh <= refresh_next;
      clearing      <= 1'b0;
    end
  end

  assign refresh_level = refresh_max | {DEPTH_W{clearing}};

  // ==========================================================================
  // Entry writes
  // ==========================================================================

  // Each gate opens on the registered decode alone. The value compare stays
  // on the data side, where a raise at or below the stored value writes the
  // stored value back. A raise and a refresh in the same cycle keep the
  // larger value, and the refresh value already holds every earlier update.
  for (genvar s = 0; s < SUPER_TILES; s++) begin : g_entry
    logic               entry_clk;
    logic [DEPTH_W-1:0] raise_value;
    logic [DEPTH_W-1:0] base;
    logic [DEPTH_W-1:0] stored;

    assign raise_value = candidate_max[entry_link[s]];
    assign base        = entry_refresh[s] ? refresh_level : stored;

    hzc_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (entry_raise[s] | entry_refresh[s]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= (entry_raise[s] && raise_value > base) ? raise_value : base;
    end

    assign maxima[s] = stored;
  end

endmodule
