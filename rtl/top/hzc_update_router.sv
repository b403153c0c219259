// ============================================================================
// hzc_update_router.sv : update routing, query injection, raise point
// ============================================================================

module hzc_update_router
  import hzc_pkg::*;
  import hzc_top_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [UPD_LINKS-1:0]                head_valid,
  input  logic [UPD_LINKS-1:0]                head_occupied,
  input  logic [UPD_LINKS-1:0][UPD_W-1:0]     head_data,
  output logic [UPD_LINKS-1:0]                head_pop,
  output logic [UPD_LINKS-1:0]                update_event,
  input  logic [PARTS-1:0]                    upd_credit,
  output logic [PARTS-1:0]                    upd_valid,
  output part_update_t [PARTS-1:0]            upd_data,
  output logic                                upd_credits_full,
  input  logic                                query_start,
  input  logic [TILE_W-1:0]                   query_tile,
  output logic                                query_sent,
  output logic [UPD_LINKS-1:0]                raise_valid,
  output logic [UPD_LINKS-1:0][TILE_W-1:0]    raise_tile,
  output logic [UPD_LINKS-1:0][DEPTH_W-1:0]   raise_max
);

  // ==========================================================================
  // Link heads
  // ==========================================================================

  link_update_t [UPD_LINKS-1:0] link;
  part_update_t [UPD_LINKS-1:0] converted;
  logic [UPD_LINKS-1:0][1:0]    target;
  logic [UPD_LINKS-1:0]         reserved;

  for (genvar n = 0; n < UPD_LINKS; n++) begin : g_link
    link_update_t head;
    part_update_t update;

    assign head        = head_data[n];
    assign link[n]     = head;
    assign target[n]   = head.column[1:0] + head.row[1:0];
    assign reserved[n] = head.op[1];

    assign update.op   = head.op;
    assign update.tile = {head.row[4:2], head.column[4:2]};
    assign update.bank = head.row[1:0];
    assign update.fine = head.fine;
    assign update.max  = head.max;
    assign update.min  = head.min;
    assign converted[n] = update;
  end

  // ==========================================================================
  // Partition credits and query injection
  // ==========================================================================

  logic [PARTS-1:0][2:0] credits;
  logic [PARTS-1:0]      credit_held;
  logic [PARTS-1:0]      credit_full;
  logic                  query_pending;
  logic [TILE_W-1:0]     pending_tile;
  logic                  inject;

  always_comb begin
    for (int j = 0; j < PARTS; j++) begin
      credit_held[j] = credits[j] != 3'd0;
      credit_full[j] = credits[j] == 3'(UPD_DEPTH);
    end
  end

  assign upd_credits_full = &credit_full;
  assign inject           = query_pending & (&credit_held);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      query_pending <= 1'b0;
      query_sent    <= 1'b0;
    end else begin
      query_pending <= query_start | (query_pending & !inject);
      query_sent    <= inject;
    end
  end

  always_ff @(posedge clk_core) begin
    if (query_start) begin
      pending_tile <= query_tile;
    end
  end

  // ==========================================================================
  // Round-robin pick per partition
  // ==========================================================================

  logic [PARTS-1:0] grant_even;
  logic [PARTS-1:0] grant_odd;
  logic [PARTS-1:0] favour_odd;
  logic [PARTS-1:0] sent;

  // Partition j serves view j/4 from links 2v (even) and 2v+1 (odd)
  always_comb begin
    for (int j = 0; j < PARTS; j++) begin
      logic even_wants;
      logic odd_wants;
      logic open;

      even_wants = head_valid[2*(j/4)] & !reserved[2*(j/4)] & (target[2*(j/4)] == 2'(j%4));
      odd_wants  = head_valid[2*(j/4)+1] & !reserved[2*(j/4)+1] & (target[2*(j/4)+1] == 2'(j%4));
      open       = credit_held[j] & !inject;

      grant_even[j] = open & even_wants & (!odd_wants | !favour_odd[j]);
      grant_odd[j]  = open & odd_wants & (!even_wants | favour_odd[j]);
      sent[j]       = inject | grant_even[j] | grant_odd[j];
    end
  end

  // reserved ops leave at once and are dropped
  always_comb begin
    for (int v = 0; v < VIEWS; v++) begin
      head_pop[2*v]   = head_valid[2*v] & (reserved[2*v] | (|grant_even[4*v +: 4]));
      head_pop[2*v+1] = head_valid[2*v+1] & (reserved[2*v+1] | (|grant_odd[4*v +: 4]));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      update_event <= '0;
    end else begin
      update_event <= head_pop;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credits    <= '0;
      favour_odd <= '0;
    end else begin
      for (int j = 0; j < PARTS; j++) begin
        credits[j] <= credits[j] + 3'(upd_credit[j]) - 3'(sent[j]);
        if (grant_even[j]) begin
          favour_odd[j] <= 1'b1;
        end else if (grant_odd[j]) begin
          favour_odd[j] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Router output registers
  // ==========================================================================

  part_update_t query;

  assign query.op   = OP_QUERY;
  assign query.tile = pending_tile;
  assign query.bank = '0;
  assign query.fine = '0;
  assign query.max  = '0;
  assign query.min  = '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      upd_valid <= '0;
    end else begin
      upd_valid <= sent;
    end
  end

  // A stream's gate opens while either link of its view may hold a head or
  // a query waits, because the pick itself settles too late for the enable.
  // In the other open cycles the register loads an unsent head, and
  // upd_valid stays low.
  for (genvar j = 0; j < PARTS; j++) begin : g_output
    logic         output_clk;
    part_update_t stored;

    hzc_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (head_occupied[2*(j/4)] | head_occupied[2*(j/4)+1] | query_pending),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
      if (inject) begin
        stored <= query;
      end else if (grant_even[j]) begin
        stored <= converted[2*(j/4)];
      end else begin
        stored <= converted[2*(j/4)+1];
      end
    end

    assign upd_data[j] = stored;
  end

  // ---------------------------------------------------------------- raise point
  logic raise_clk;

  hzc_clock_gate u_raise_gate (
    .clk       (clk_core),
    .enable    (|head_occupied),
    .scan_en   (scan_en),
    .gated_clk (raise_clk)
  );

  always_ff @(posedge raise_clk) begin
    for (int n = 0; n < UPD_LINKS; n++) begin
      raise_tile[n] <= converted[n].tile;
      raise_max[n]  <= link[n].max;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      raise_valid <= '0;
    end else begin
      raise_valid <= head_pop & ~reserved;
    end
  end

endmodule
