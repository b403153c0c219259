// ============================================================================
// hzc_refresh.sv : stale super-tile refresh engine
// ============================================================================

module hzc_refresh
  import hzc_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           refresh_enable,
  input  logic [PARTS-1:0]               lower_valid,
  input  logic [PARTS-1:0][TILE_W-1:0]   lower_tile,
  input  logic [PARTS-1:0]               reply_valid,
  input  logic [PARTS-1:0][DEPTH_W-1:0]  reply_max,
  output logic                           query_start,
  output logic [TILE_W-1:0]              refresh_tile,
  input  logic                           query_sent,
  output logic                           fold_enable,
  input  logic [DEPTH_W-1:0]             fold_max,
  output logic                           refresh_due,
  output logic [DEPTH_W-1:0]             refresh_max,
  output logic                           refresh_event
);

  function automatic logic [DEPTH_W-1:0] larger(input logic [DEPTH_W-1:0] a, input logic [DEPTH_W-1:0] b);
    larger = (a > b) ? a : b;
  endfunction

  // lowest set bit, with a found flag on top
  function automatic logic [TILE_W:0] lowest(input logic [SUPER_TILES-1:0] bits);
    lowest = '0;
    for (int s = SUPER_TILES - 1; s >= 0; s--) begin
      if (bits[s]) begin
        lowest = {1'b1, TILE_W'(s)};
      end
    end
  endfunction

  // ==========================================================================
  // Stale tiles and round-robin pick
  // ==========================================================================

  logic [SUPER_TILES-1:0] stale;
  logic [SUPER_TILES-1:0] reported;
  logic [SUPER_TILES-1:0] started;
  logic [TILE_W-1:0]      pointer;
  logic                   pick_valid;
  logic [TILE_W-1:0]      pick_tile;
  logic                   start;

  always_comb begin
    for (int s = 0; s < SUPER_TILES; s++) begin
      reported[s] = 1'b0;
      for (int j = 0; j < PARTS; j++) begin
        reported[s] = reported[s] | (lower_valid[j] & (lower_tile[j] == TILE_W'(s)));
      end
      started[s] = start & (pick_tile == TILE_W'(s));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stale      <= '0;
      pointer    <= '0;
      pick_valid <= 1'b0;
      pick_tile  <= '0;
    end else begin
      logic [TILE_W:0] from_pointer;
      logic [TILE_W:0] from_zero;

      from_pointer = lowest(stale & ~((64'd1 << pointer) - 64'd1));
      from_zero    = lowest(stale);

      stale      <= (stale & ~started) | reported;
      pick_valid <= from_zero[TILE_W];
      pick_tile  <= from_pointer[TILE_W] ? from_pointer[TILE_W-1:0] : from_zero[TILE_W-1:0];
      if (start) begin
        pointer <= pick_tile + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Start and spacing
  // ==========================================================================

  logic       busy;
  logic [4:0] spacing;

  // spacing counts from the injection, so starts are 32 or more cycles apart
  assign start = refresh_enable & !busy & pick_valid & (spacing == 5'd31);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      spacing <= 5'd31;
    end else if (query_sent) begin
      spacing <= 5'd0;
    end else if (spacing != 5'd31) begin
      spacing <= spacing + 5'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      refresh_tile <= pick_tile;
    end
  end

  // ==========================================================================
  // Replies
  // ==========================================================================

  logic [PARTS-1:0]              replied;
  logic [PARTS-1:0][DEPTH_W-1:0] reply;

  for (genvar j = 0; j < PARTS; j++) begin : g_reply
    logic               reply_clk;
    logic [DEPTH_W-1:0] stored;

    hzc_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (reply_valid[j]),
      .scan_en   (scan_en),
      .gated_clk (reply_clk)
    );

    always_ff @(posedge reply_clk) begin
      stored <= reply_max[j];
    end

    assign reply[j] = stored;
  end

  // ==========================================================================
  // Fold and final write
  // ==========================================================================

  logic               combining;
  logic               refresh_write;
  logic [DEPTH_W-1:0] folded;
  logic [DEPTH_W-1:0] view_max0;
  logic [DEPTH_W-1:0] view_max1;

  // folded holds the updates to the tile that left the router after the
  // query, up to one cycle back. The final value also takes this cycle's
  // candidate, and the table merges the raises of the write cycle itself.
  always_ff @(posedge clk_core) begin
    if (start) begin
      folded <= '0;
    end else begin
      folded <= larger(folded, fold_max);
    end
  end

  always_ff @(posedge clk_core) begin
    if (&replied) begin
      view_max0 <= larger(larger(reply[0], reply[1]), larger(reply[2], reply[3]));
      view_max1 <= larger(larger(reply[4], reply[5]), larger(reply[6], reply[7]));
    end
    if (combining) begin
      refresh_max <= larger(larger(folded, fold_max), larger(view_max0, view_max1));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      query_start   <= 1'b0;
      fold_enable   <= 1'b0;
      replied       <= '0;
      combining     <= 1'b0;
      refresh_write <= 1'b0;
    end else begin
      query_start   <= start;
      combining     <= &replied;
      refresh_write <= combining;

      if (start) begin
        busy <= 1'b1;
      end else if (refresh_write) begin
        busy <= 1'b0;
      end

      if (query_sent) begin
        fold_enable <= 1'b1;
      end else if (refresh_write) begin
        fold_enable <= 1'b0;
      end

      if (&replied) begin
        replied <= '0;
      end else begin
        replied <= replied | reply_valid;
      end
    end
  end

  // the table decodes its entry one cycle ahead of the write
  assign refresh_due = combining;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      refresh_event <= 1'b0;
    end else begin
      refresh_event <= refresh_write;
    end
  end

endmodule
