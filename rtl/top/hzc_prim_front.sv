// ============================================================================
// hzc_prim_front.sv : primitive capture, early test, primitive queue
// ============================================================================

module hzc_prim_front
  import hzc_pkg::*;
  import hzc_top_pkg::*;
(
  input  logic                                 clk_core,
  input  logic                                 rst_port_n,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 core_ready,
  input  logic                                 prim_valid,
  output logic                                 prim_ready,
  input  logic [PRIM_W-1:0]                    prim_data,
  input  logic [SUPER_TILES-1:0][DEPTH_W-1:0]  maxima,
  input  logic                                 queue_pop,
  output logic                                 queue_valid,
  output prim_entry_t                          queue_head,
  output logic                                 prim_event,
  output logic                                 reject_event
);

  // ==========================================================================
  // Capture at the pins
  // ==========================================================================

  logic              capture_clk;
  logic              capture_valid;
  logic [PRIM_W-1:0] capture_data;

  // The gate opens on the registered prim_ready, because prim_valid arrives
  // too late in the cycle for the enable setup of the ICG. The register then
  // loads in every ready cycle, and capture_valid marks the real transfers.
  hzc_clock_gate u_capture_gate (
    .clk       (clk_core),
    .enable    (prim_ready),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= prim_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= prim_valid & prim_ready;
    end
  end

  // ==========================================================================
  // Per-view boxes and union super-tile range
  // ==========================================================================

  prim_entry_t           capture_entry;
  view_box_t [VIEWS-1:0] box;
  logic [VIEWS-1:0]      present;
  logic [VIEWS-1:0][2:0] first_column;
  logic [VIEWS-1:0][2:0] last_column;
  logic [VIEWS-1:0][2:0] first_row;
  logic [VIEWS-1:0][2:0] last_row;
  logic [2:0]            union_first_column;
  logic [2:0]            union_last_column;
  logic [2:0]            union_first_row;
  logic [2:0]            union_last_row;
  logic [7:0]            union_columns;
  logic [7:0]            union_rows;

  for (genvar v = 0; v < VIEWS; v++) begin : g_view
    logic [COORD_W-1:0] x0;
    logic [COORD_W-1:0] x1;
    logic [COORD_W-1:0] y0;
    logic [COORD_W-1:0] y1;
    view_box_t          view_box;

    assign x0 = capture_data[v*VIEW_W + V_X0_LSB +: COORD_W];
    assign x1 = capture_data[v*VIEW_W + V_X1_LSB +: COORD_W];
    assign y0 = capture_data[v*VIEW_W + V_Y0_LSB +: COORD_W];
    assign y1 = capture_data[v*VIEW_W + V_Y1_LSB +: COORD_W];

    assign present[v] = (x0 <= x1) && (y0 <= y1);

    // absent view: empty range that min and max ignore
    assign first_column[v] = present[v] ? x0[10:8] : 3'd7;
    assign last_column[v]  = present[v] ? x1[10:8] : 3'd0;
    assign first_row[v]    = present[v] ? y0[10:8] : 3'd7;
    assign last_row[v]     = present[v] ? y1[10:8] : 3'd0;

    assign view_box.present = present[v];
    assign view_box.x0      = x0[10:4];
    assign view_box.x1      = x1[10:4];
    assign view_box.y0      = y0[10:4];
    assign view_box.y1      = y1[10:4];
    assign view_box.zmin    = capture_data[v*VIEW_W + V_ZMIN_LSB +: DEPTH_W];
    assign view_box.zmax    = capture_data[v*VIEW_W + V_ZMAX_LSB +: DEPTH_W];
    assign box[v]           = view_box;
  end

  always_comb begin
    union_first_column = (first_column[0] < first_column[1]) ? first_column[0] : first_column[1];
    union_last_column  = (last_column[0] > last_column[1]) ? last_column[0] : last_column[1];
    union_first_row    = (first_row[0] < first_row[1]) ? first_row[0] : first_row[1];
    union_last_row     = (last_row[0] > last_row[1]) ? last_row[0] : last_row[1];

    for (int k = 0; k < 8; k++) begin
      union_columns[k] = (3'(k) >= union_first_column) && (3'(k) <= union_last_column);
      union_rows[k]    = (3'(k) >= union_first_row) && (3'(k) <= union_last_row);
    end
  end

  assign capture_entry.view0 = box[0];
  assign capture_entry.view1 = box[1];
  assign capture_entry.tag   = capture_data[TAG_LSB +: TAG_W];

  // ==========================================================================
  // Bounds register and far-bound compares
  // ==========================================================================

  logic               bounds_clk;
  logic               bounds_valid;
  logic [DEPTH_W-1:0] bounds_far;
  logic [7:0]         bounds_columns;
  logic [7:0]         bounds_rows;
  prim_entry_t        bounds_entry;

  hzc_clock_gate u_bounds_gate (
    .clk       (clk_core),
    .enable    (capture_valid),
    .scan_en   (scan_en),
    .gated_clk (bounds_clk)
  );

  always_ff @(posedge bounds_clk) begin
    bounds_far     <= capture_data[FAR_LSB +: DEPTH_W];
    bounds_columns <= union_columns;
    bounds_rows    <= union_rows;
    bounds_entry   <= capture_entry;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bounds_valid <= 1'b0;
    end else begin
      bounds_valid <= capture_valid;
    end
  end

  // A super-tile outside the union range counts as hidden, so a primitive
  // with both views empty is dropped here. It is not counted as a reject.
  logic [SUPER_TILES-1:0] hidden;

  always_comb begin
    for (int s = 0; s < SUPER_TILES; s++) begin
      hidden[s] = (bounds_far > maxima[s]) || !(bounds_columns[s%8] && bounds_rows[s/8]);
    end
  end

  // ==========================================================================
  // Verdict register and reject reduction
  // ==========================================================================

  logic                   verdict_clk;
  logic                   verdict_valid;
  logic [SUPER_TILES-1:0] verdict_hidden;
  prim_entry_t            verdict_entry;
  logic                   rejected;
  logic                   queue_push;

  hzc_clock_gate u_verdict_gate (
    .clk       (clk_core),
    .enable    (bounds_valid),
    .scan_en   (scan_en),
    .gated_clk (verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    verdict_hidden <= hidden;
    verdict_entry  <= bounds_entry;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= bounds_valid;
    end
  end

  assign rejected   = &verdict_hidden;
  assign queue_push = verdict_valid & !rejected;

  // ---------------------------------------------------------------- count events
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      prim_event   <= 1'b0;
      reject_event <= 1'b0;
    end else begin
      prim_event   <= capture_valid;
      reject_event <= verdict_valid & rejected & (verdict_entry.view0.present | verdict_entry.view1.present);
    end
  end

  // ==========================================================================
  // Primitive queue and ready
  // ==========================================================================

  logic [2:0] queue_count;
  logic [3:0] in_flight;

  hzc_top_fifo #(
    .WIDTH   (PRIM_ENTRY_W),
    .DEPTH   (PRIM_QUEUE_DEPTH),
    .PTR_W   (3),
    .COUNT_W (3)
  ) u_queue (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data (verdict_entry),
    .pop       (queue_pop),
    .count     (queue_count),
    .head      (queue_head)
  );

  assign queue_valid = queue_count != 3'd0;

  // prim_ready is registered, so the queue must hold every primitive still
  // in the three stages, the one that may be taken this cycle and the one
  // that may be taken next cycle.
  assign in_flight = 4'(queue_count)
                   + 4'(capture_valid)
                   + 4'(bounds_valid)
                   + 4'(verdict_valid)
                   + 4'(prim_ready)
                   - 4'(queue_pop);

  always_ff @(posedge clk_core) begin
    if (!rst_port_n) begin
      prim_ready <= 1'b0;
    end else begin
      prim_ready <= core_ready & (in_flight < 4'(PRIM_QUEUE_DEPTH));
    end
  end

endmodule
