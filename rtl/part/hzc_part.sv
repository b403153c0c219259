// ============================================================================
// hzc_part.sv : hierarchical-Z cull partition
// ============================================================================

module hzc_part
  import hzc_pkg::*;
  import hzc_part_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic [1:0]          req_part_index,

  input  logic                req_valid,
  input  logic [REQ_W-1:0]    req_data,
  output logic                req_credit,

  output logic                rsp_valid,
  output logic [RSP_W-1:0]    rsp_data,
  input  logic                rsp_credit,

  input  logic                upd_valid,
  input  logic [PUPD_W-1:0]   upd_data,
  output logic                upd_credit,

  output logic                pmx_reply_valid,
  output logic [DEPTH_W-1:0]  pmx_reply_max,
  output logic                pmx_lower_valid,
  output logic [TILE_W-1:0]   pmx_lower_tile,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out
);

  logic                                   request_valid;
  logic [REQ_W-1:0]                       request_data;
  logic                                   update_valid;
  logic [PUPD_W-1:0]                      update_data;
  logic                                   response_credit;
  logic [1:0]                             part_index;

  logic [POINTER_W-1:0]                   write_pointer;
  logic [POINTER_W-1:0]                   read_pointer;
  logic                                   head_valid;
  logic                                   head_idle;
  logic [STAMP_W-1:0]                     stamp;
  logic                                   respond;
  logic                                   consume;

  logic [BANKS-1:0][POINTER_W-1:0]        bank_pointer;
  logic [BANKS-1:0]                       bank_candidate_valid;
  logic [BANKS-1:0]                       bank_candidate_idle;
  logic [BANKS-1:0][TILE_W-1:0]           bank_candidate_tile;
  logic [BANKS-1:0][INDEX_W-1:0]          bank_detail_index;
  logic [BANKS-1:0][DEPTH_W-1:0]          bank_detail_zmin;
  logic [BANKS-1:0][BOX_W-1:0]            bank_detail_box;
  logic [BANKS-1:0]                       bank_blocked;
  logic [BANKS-1:0]                       bank_update_read;
  logic [BANKS-1:0][WORD_W-1:0]           bank_read_data;
  logic [BANKS-1:0]                       bank_part_valid;
  logic [BANKS-1:0][FINE_PER_WORD-1:0]    bank_part_mask;

  logic [POINTER_W-1:0]                   coarse_pointer;
  logic                                   coarse_candidate_valid;
  logic                                   coarse_candidate_idle;
  logic [TILE_W-1:0]                      coarse_candidate_tile;
  logic [STAMP_W-1:0]                     coarse_candidate_stamp;
  logic [INDEX_W-1:0]                     coarse_detail_index;
  logic [DEPTH_W-1:0]                     coarse_detail_zmax;
  logic [BOX_W-1:0]                       coarse_detail_box;
  logic                                   coarse_served;
  logic                                   coarse_part_valid;
  logic [BANKS-1:0]                       coarse_part_accept;
  logic                                   reply_valid;
  logic [DEPTH_W-1:0]                     reply_max;

  logic [1:0]                             update_freed;
  logic                                   issue;
  update_t                                head;
  logic [WORD_W-1:0]                      merged;
  logic [BANKS-1:0]                       write_slot;
  logic [TILE_W-1:0]                      write_tile;
  logic                                   lower_valid;
  logic [TILE_W-1:0]                      lower_tile;
  logic                                   coarse_push;
  coarse_op_t                             coarse_op;

  // ---------------------------------------------------------------- reset registers
  // rst_n comes late in the cycle from the top's spine, so it is registered
  // before it fans out to every control flop.
  logic reset_n;
  logic port_reset_n;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // The valid and credit output flops also clear on the pin's rst_n, so they
  // are low from the first edge at which rst_n is low, whatever their
  // power-up state. They hold clear until reset_n rises as well, because the
  // credit counters still carry their reset load at the first edge with
  // rst_n high and would send one credit too many.
  assign port_reset_n = rst_n && reset_n;

  // ---------------------------------------------------------------- input registers
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      request_valid   <= 1'b0;
      update_valid    <= 1'b0;
      response_credit <= 1'b0;
    end else begin
      request_valid   <= req_valid;
      update_valid    <= upd_valid;
      response_credit <= rsp_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    request_data <= req_data;
    update_data  <= upd_data;
    part_index   <= req_part_index;
  end

  // ---------------------------------------------------------------- request buffer
  hzc_request_buffer u_requests (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .in_valid       (request_valid),
    .in_data        (request_data),
    .in_stamp       (stamp),
    .respond        (respond),
    .write_pointer  (write_pointer),
    .read_pointer   (read_pointer),
    .head_valid     (head_valid),
    .head_idle      (head_idle),
    .bank_pointer   (bank_pointer),
    .bank_valid     (bank_candidate_valid),
    .bank_idle      (bank_candidate_idle),
    .bank_tile      (bank_candidate_tile),
    .coarse_pointer (coarse_pointer),
    .coarse_valid   (coarse_candidate_valid),
    .coarse_idle    (coarse_candidate_idle),
    .coarse_tile    (coarse_candidate_tile),
    .coarse_stamp   (coarse_candidate_stamp),
    .bank_index     (bank_detail_index),
    .bank_zmin      (bank_detail_zmin),
    .bank_box       (bank_detail_box),
    .coarse_index   (coarse_detail_index),
    .coarse_zmax    (coarse_detail_zmax),
    .coarse_box     (coarse_detail_box)
  );

  // ---------------------------------------------------------------- update queue
  hzc_update_queue u_updates (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .in_valid      (update_valid),
    .in_data       (update_data),
    .write_pointer (write_pointer),
    .stamp         (stamp),
    .freed         (update_freed),
    .bank_pointer  (bank_pointer),
    .write_slot    (write_slot),
    .coarse_served (coarse_served),
    .blocked       (bank_blocked),
    .issue         (issue),
    .head          (head)
  );

  // ---------------------------------------------------------------- merge unit
  hzc_merge u_merge (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .issue       (issue),
    .head        (head),
    .read_data   (bank_read_data),
    .merged      (merged),
    .write_slot  (write_slot),
    .write_tile  (write_tile),
    .lower_valid (lower_valid),
    .lower_tile  (lower_tile),
    .coarse_push (coarse_push),
    .coarse_op   (coarse_op)
  );

  // ---------------------------------------------------------------- banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_update_read[b] = issue && head.op == OP_FINE && head.bank == 2'(b);
    end
  end

  hzc_bank #(
    .LANES (LANES),
    .BANK  (0)
  ) u_bank0 (
    .clk             (clk_core),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .part_index      (part_index),
    .candidate_valid (bank_candidate_valid[0]),
    .candidate_idle  (bank_candidate_idle[0]),
    .candidate_tile  (bank_candidate_tile[0]),
    .blocked         (bank_blocked[0]),
    .pointer         (bank_pointer[0]),
    .detail_index    (bank_detail_index[0]),
    .detail_zmin     (bank_detail_zmin[0]),
    .detail_box      (bank_detail_box[0]),
    .update_read     (bank_update_read[0]),
    .update_tile     (head.tile),
    .write_slot      (write_slot[0]),
    .write_tile      (write_tile),
    .merged          (merged),
    .read_data       (bank_read_data[0]),
    .consume         (consume),
    .part_valid      (bank_part_valid[0]),
    .part_mask       (bank_part_mask[0])
  );

  hzc_bank #(
    .LANES (LANES),
    .BANK  (1)
  ) u_bank1 (
    .clk             (clk_core),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .part_index      (part_index),
    .candidate_valid (bank_candidate_valid[1]),
    .candidate_idle  (bank_candidate_idle[1]),
    .candidate_tile  (bank_candidate_tile[1]),
    .blocked         (bank_blocked[1]),
    .pointer         (bank_pointer[1]),
    .detail_index    (bank_detail_index[1]),
    .detail_zmin     (bank_detail_zmin[1]),
    .detail_box      (bank_detail_box[1]),
    .update_read     (bank_update_read[1]),
    .update_tile     (head.tile),
    .write_slot      (write_slot[1]),
    .write_tile      (write_tile),
    .merged          (merged),
    .read_data       (bank_read_data[1]),
    .consume         (consume),
    .part_valid      (bank_part_valid[1]),
    .part_mask       (bank_part_mask[1])
  );

  hzc_bank #(
    .LANES (LANES),
    .BANK  (2)
  ) u_bank2 (
    .clk             (clk_core),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .part_index      (part_index),
    .candidate_valid (bank_candidate_valid[2]),
    .candidate_idle  (bank_candidate_idle[2]),
    .candidate_tile  (bank_candidate_tile[2]),
    .blocked         (bank_blocked[2]),
    .pointer         (bank_pointer[2]),
    .detail_index    (bank_detail_index[2]),
    .detail_zmin     (bank_detail_zmin[2]),
    .detail_box      (bank_detail_box[2]),
    .update_read     (bank_update_read[2]),
    .update_tile     (head.tile),
    .write_slot      (write_slot[2]),
    .write_tile      (write_tile),
    .merged          (merged),
    .read_data       (bank_read_data[2]),
    .consume         (consume),
    .part_valid      (bank_part_valid[2]),
    .part_mask       (bank_part_mask[2])
  );

  hzc_bank #(
    .LANES (LANES),
    .BANK  (3)
  ) u_bank3 (
    .clk             (clk_core),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .part_index      (part_index),
    .candidate_valid (bank_candidate_valid[3]),
    .candidate_idle  (bank_candidate_idle[3]),
    .candidate_tile  (bank_candidate_tile[3]),
    .blocked         (bank_blocked[3]),
    .pointer         (bank_pointer[3]),
    .detail_index    (bank_detail_index[3]),
    .detail_zmin     (bank_detail_zmin[3]),
    .detail_box      (bank_detail_box[3]),
    .update_read     (bank_update_read[3]),
    .update_tile     (head.tile),
    .write_slot      (write_slot[3]),
    .write_tile      (write_tile),
    .merged          (merged),
    .read_data       (bank_read_data[3]),
    .consume         (consume),
    .part_valid      (bank_part_valid[3]),
    .part_mask       (bank_part_mask[3])
  );

  // ---------------------------------------------------------------- coarse unit
  hzc_coarse u_coarse (
    .clk             (clk_core),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .part_index      (part_index),
    .candidate_valid (coarse_candidate_valid),
    .candidate_idle  (coarse_candidate_idle),
    .candidate_tile  (coarse_candidate_tile),
    .candidate_stamp (coarse_candidate_stamp),
    .pointer         (coarse_pointer),
    .detail_index    (coarse_detail_index),
    .detail_zmax     (coarse_detail_zmax),
    .detail_box      (coarse_detail_box),
    .push            (coarse_push),
    .push_op         (coarse_op),
    .served          (coarse_served),
    .consume         (consume),
    .part_valid      (coarse_part_valid),
    .part_accept     (coarse_part_accept),
    .reply_valid     (reply_valid),
    .reply_max       (reply_max)
  );

  // ---------------------------------------------------------------- response
  hzc_response u_response (
    .clk                (clk_core),
    .rst_n              (reset_n),
    .port_rst_n         (port_reset_n),
    .scan_en            (scan_en),
    .credit             (response_credit),
    .head_valid         (head_valid),
    .head_idle          (head_idle),
    .read_pointer       (read_pointer),
    .bank_pointer       (bank_pointer),
    .coarse_pointer     (coarse_pointer),
    .bank_part_valid    (bank_part_valid),
    .bank_part_mask     (bank_part_mask),
    .coarse_part_valid  (coarse_part_valid),
    .coarse_part_accept (coarse_part_accept),
    .respond            (respond),
    .consume            (consume),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data)
  );

  // ---------------------------------------------------------------- credits
  hzc_credit_return #(
    .DEPTH   (REQ_DEPTH),
    .COUNT_W (5)
  ) u_request_credits (
    .clk        (clk_core),
    .rst_n      (reset_n),
    .port_rst_n (port_reset_n),
    .freed      ({1'b0, respond}),
    .credit     (req_credit)
  );

  hzc_credit_return #(
    .DEPTH   (UPD_DEPTH),
    .COUNT_W (3)
  ) u_update_credits (
    .clk        (clk_core),
    .rst_n      (reset_n),
    .port_rst_n (port_reset_n),
    .freed      (update_freed),
    .credit     (upd_credit)
  );

  // ---------------------------------------------------------------- report registers
  always_ff @(posedge clk_core) begin
    if (!port_reset_n) begin
      pmx_lower_valid <= 1'b0;
      pmx_reply_valid <= 1'b0;
    end else begin
      pmx_lower_valid <= lower_valid;
      pmx_reply_valid <= reply_valid;
    end
  end

  hzc_gated_register #(
    .WIDTH (TILE_W)
  ) u_lower_tile (
    .clk     (clk_core),
    .scan_en (scan_en),
    .enable  (lower_valid),
    .d       (lower_tile),
    .q       (pmx_lower_tile)
  );

  hzc_gated_register #(
    .WIDTH (DEPTH_W)
  ) u_reply_max (
    .clk     (clk_core),
    .scan_en (scan_en),
    .enable  (reply_valid),
    .d       (reply_max),
    .q       (pmx_reply_max)
  );

  // Scan chains are stitched in layout.
  assign scan_out = '0;

endmodule
