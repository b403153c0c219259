// ============================================================================
// hzc_collector.sv : response skids, step alignment, tag FIFO
// ============================================================================

module hzc_collector
  import hzc_pkg::*;
  import hzc_top_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_port_n,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [PARTS-1:0]              rsp_valid,
  input  logic [PARTS-1:0][RSP_W-1:0]   rsp_data,
  output logic                          rsp_credit,
  input  logic                          tag_valid,
  input  result_tag_t                   tag_data,
  output logic                          step_return,
  output logic                          res_valid,
  input  logic                          res_ready,
  output result_t                       result
);

  // ==========================================================================
  // Response skids
  // ==========================================================================

  logic [PARTS-1:0][2:0]       skid_count;
  logic [PARTS-1:0][RSP_W-1:0] skid_head;
  logic [PARTS-1:0]            filled_next;
  logic                        step_ready;
  logic                        step_pop;

  for (genvar j = 0; j < PARTS; j++) begin : g_skid
    hzc_top_fifo #(
      .WIDTH   (RSP_W),
      .DEPTH   (RSP_DEPTH),
      .PTR_W   (3),
      .COUNT_W (3)
    ) u_skid (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (rsp_valid[j]),
      .push_data (rsp_data[j]),
      .pop       (step_pop),
      .count     (skid_count[j]),
      .head      (skid_head[j])
    );

    assign filled_next[j] = (skid_count[j] + 3'(rsp_valid[j]) - 3'(step_pop)) != 3'd0;
  end

  // All eight skids hold a response. The flag is registered from the next
  // counts, so the output entry gates open on flops alone.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      step_ready <= 1'b0;
    end else begin
      step_ready <= &filled_next;
    end
  end

  // ==========================================================================
  // Tag FIFO
  // ==========================================================================

  // Every step is issued with a step credit, so the FIFO never overflows,
  // and a step's tag is written long before its eight responses arrive.
  result_tag_t tag_entry [TAG_DEPTH];
  logic [3:0]  tag_write_ptr;
  logic [3:0]  tag_read_ptr;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tag_write_ptr <= '0;
      tag_read_ptr  <= '0;
    end else begin
      tag_write_ptr <= tag_write_ptr + 4'(tag_valid);
      tag_read_ptr  <= tag_read_ptr + 4'(step_pop);
    end
  end

  for (genvar i = 0; i < TAG_DEPTH; i++) begin : g_tag
    logic        tag_clk;
    result_tag_t stored;

    hzc_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (tag_valid && tag_write_ptr == 4'(i)),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      stored <= tag_data;
    end

    assign tag_entry[i] = stored;
  end

  // ==========================================================================
  // Step assembly
  // ==========================================================================

  result_t      step;
  logic [255:0] mask0;
  logic [255:0] mask1;
  logic [15:0]  accept0;
  logic [15:0]  accept1;
  logic         out_space;

  // Partition p, bank b holds coarse column (p - b) mod 4, row b
  for (genvar p = 0; p < PARTS_PER_VIEW; p++) begin : g_column
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      localparam int COARSE = 4*b + ((p - b) & 3);

      assign mask0[16*COARSE +: 16] = skid_head[p][16*b +: 16];
      assign mask1[16*COARSE +: 16] = skid_head[PARTS_PER_VIEW + p][16*b +: 16];
      assign accept0[COARSE]        = skid_head[p][64 + b];
      assign accept1[COARSE]        = skid_head[PARTS_PER_VIEW + p][64 + b];
    end
  end

  assign step.mask0   = mask0;
  assign step.mask1   = mask1;
  assign step.accept0 = accept0;
  assign step.accept1 = accept1;
  assign step.tag     = tag_entry[tag_read_ptr];

  assign step_pop = step_ready & out_space;

  hzc_result_out u_out (
    .clk_core   (clk_core),
    .rst_port_n (rst_port_n),
    .scan_en    (scan_en),
    .push       (step_pop),
    .push_data  (step),
    .space      (out_space),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .result     (result)
  );

  // ==========================================================================
  // Credits back to the partitions and the walker
  // ==========================================================================

  logic [2:0] initial_credits;

  // The initial pulses cannot meet a pop: no step is issued before every
  // partition has returned its sixteen request credits.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      initial_credits <= 3'(RSP_DEPTH);
      rsp_credit      <= 1'b0;
      step_return     <= 1'b0;
    end else begin
      initial_credits <= initial_credits - 3'(initial_credits != 3'd0);
      rsp_credit      <= step_pop | (initial_credits != 3'd0);
      step_return     <= step_pop;
    end
  end

endmodule
