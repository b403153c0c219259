// ============================================================================
// hzc_top.sv : stereo hierarchical-Z cull block, top level
// ============================================================================

module hzc_top
  import hzc_pkg::*;
  import hzc_top_pkg::*;
(
  // ---------------------------------------------------------------- clocks, resets, test
  input  logic                    clk_core,
  input  logic                    clk_reg,
  input  logic                    rst_core_n,
  input  logic                    rst_reg_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // ---------------------------------------------------------------- west: primitives
  input  logic                    prim_valid,
  output logic                    prim_ready,
  input  logic [PRIM_W-1:0]       prim_data,

  // ---------------------------------------------------------------- east: results
  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [RES_MASK_W-1:0]   res_mask0,
  output logic [RES_MASK_W-1:0]   res_mask1,
  output logic [RES_ACCEPT_W-1:0] res_accept0,
  output logic [RES_ACCEPT_W-1:0] res_accept1,
  output logic [RES_TAG_W-1:0]    res_tag,

  // ---------------------------------------------------------------- south: update links
  input  logic                    upd0_valid,
  input  logic [UPD_W-1:0]        upd0_data,
  output logic                    upd0_credit,
  input  logic                    upd1_valid,
  input  logic [UPD_W-1:0]        upd1_data,
  output logic                    upd1_credit,
  input  logic                    upd2_valid,
  input  logic [UPD_W-1:0]        upd2_data,
  output logic                    upd2_credit,
  input  logic                    upd3_valid,
  input  logic [UPD_W-1:0]        upd3_data,
  output logic                    upd3_credit,
  output logic                    upd_link_up,

  // ---------------------------------------------------------------- north: registers
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [7:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata
);

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // logic reset copies: one per partition, then one per zone of the top
  localparam int RESET_WEST   = PARTS;
  localparam int RESET_CENTRE = PARTS + 1;
  localparam int RESET_EAST   = PARTS + 2;

  logic                rst_core_port_n;
  logic [PARTS+2:0]    rst_core_logic_n;
  logic                rst_reg_port_n;
  logic [0:0]          rst_reg_logic_n;

  hzc_reset_pipe #(
    .COPIES (PARTS + 3)
  ) u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_port_n  (rst_core_port_n),
    .rst_logic_n (rst_core_logic_n)
  );

  // Each partition registers its rst_n pin once more, so the top's own
  // zones take one more stage to leave reset on the same edge.
  logic [2:0] rst_zone_n;

  always_ff @(posedge clk_core) begin
    rst_zone_n <= rst_core_logic_n[RESET_EAST:RESET_WEST];
  end

  hzc_reset_pipe #(
    .COPIES (1)
  ) u_reg_reset (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .test_mode   (test_mode),
    .rst_port_n  (rst_reg_port_n),
    .rst_logic_n (rst_reg_logic_n)
  );

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  // ---------------------------------------------------------------- west
  logic                                core_ready;
  logic [SUPER_TILES-1:0][DEPTH_W-1:0] maxima;
  logic                                queue_pop;
  logic                                queue_valid;
  prim_entry_t                         queue_head;
  logic                                prim_event;
  logic                                reject_event;
  logic                                step_event;
  logic                                req_credits_full;
  logic [VIEWS-1:0]                    req_valid;
  request_t [VIEWS-1:0]                req_data;
  logic                                tag_valid;
  result_tag_t                         tag_data;
  logic                                step_return;

  // ---------------------------------------------------------------- partitions
  logic [PARTS-1:0]                    req_credit;
  logic                                rsp_credit;
  logic [PARTS-1:0]                    rsp_valid;
  logic [PARTS-1:0][RSP_W-1:0]         rsp_data;
  logic [PARTS-1:0]                    part_upd_valid;
  part_update_t [PARTS-1:0]            part_upd_data;
  logic [PARTS-1:0]                    part_upd_credit;
  logic [PARTS-1:0]                    reply_valid;
  logic [PARTS-1:0][DEPTH_W-1:0]       reply_max;
  logic [PARTS-1:0]                    lower_valid;
  logic [PARTS-1:0][TILE_W-1:0]        lower_tile;
  logic [PARTS-1:0][1:0]               part_scan_out;

  // ---------------------------------------------------------------- updates and refresh
  logic [UPD_LINKS-1:0]                link_valid;
  logic [UPD_LINKS-1:0][UPD_W-1:0]     link_data;
  logic [UPD_LINKS-1:0]                link_credit;
  logic [UPD_LINKS-1:0]                head_valid;
  logic [UPD_LINKS-1:0]                head_occupied;
  logic [UPD_LINKS-1:0][UPD_W-1:0]     head_data;
  logic [UPD_LINKS-1:0]                head_pop;
  logic [UPD_LINKS-1:0]                update_event;
  logic                                link_open;
  logic                                upd_credits_full;
  logic [UPD_LINKS-1:0]                raise_valid;
  logic [UPD_LINKS-1:0][TILE_W-1:0]    raise_tile;
  logic [UPD_LINKS-1:0][DEPTH_W-1:0]   raise_max;
  logic                                refresh_enable;
  logic                                query_start;
  logic                                query_sent;
  logic [TILE_W-1:0]                   refresh_tile;
  logic                                fold_enable;
  logic [DEPTH_W-1:0]                  fold_max;
  logic                                refresh_due;
  logic [DEPTH_W-1:0]                  refresh_max;
  logic                                refresh_event;

  // ---------------------------------------------------------------- crossings
  logic                                control_request;
  logic                                control_word;
  logic                                control_ack;
  logic                                snapshot_request;
  snapshot_t                           snapshot_word;
  logic                                snapshot_ack;

  // ==========================================================================
  // West: early test, maxima, refresh, walker
  // ==========================================================================

  hzc_prim_front u_front (
    .clk_core     (clk_core),
    .rst_port_n   (rst_core_port_n),
    .rst_n        (rst_zone_n[0]),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .prim_valid   (prim_valid),
    .prim_ready   (prim_ready),
    .prim_data    (prim_data),
    .maxima       (maxima),
    .queue_pop    (queue_pop),
    .queue_valid  (queue_valid),
    .queue_head   (queue_head),
    .prim_event   (prim_event),
    .reject_event (reject_event)
  );

  hzc_max_table u_max_table (
    .clk_core      (clk_core),
    .rst_n         (rst_zone_n[0]),
    .scan_en       (scan_en),
    .raise_valid   (raise_valid),
    .raise_tile    (raise_tile),
    .raise_max     (raise_max),
    .fold_enable   (fold_enable),
    .refresh_tile  (refresh_tile),
    .fold_max      (fold_max),
    .refresh_due   (refresh_due),
    .refresh_max   (refresh_max),
    .maxima        (maxima)
  );

  hzc_refresh u_refresh (
    .clk_core       (clk_core),
    .rst_n          (rst_zone_n[0]),
    .scan_en        (scan_en),
    .refresh_enable (refresh_enable),
    .lower_valid    (lower_valid),
    .lower_tile     (lower_tile),
    .reply_valid    (reply_valid),
    .reply_max      (reply_max),
    .query_start    (query_start),
    .refresh_tile   (refresh_tile),
    .query_sent     (query_sent),
    .fold_enable    (fold_enable),
    .fold_max       (fold_max),
    .refresh_due    (refresh_due),
    .refresh_max    (refresh_max),
    .refresh_event  (refresh_event)
  );

  hzc_walker u_walker (
    .clk_core         (clk_core),
    .rst_n            (rst_zone_n[0]),
    .scan_en          (scan_en),
    .queue_valid      (queue_valid),
    .queue_head       (queue_head),
    .queue_pop        (queue_pop),
    .req_credit       (req_credit),
    .step_return      (step_return),
    .req_credits_full (req_credits_full),
    .req_valid        (req_valid),
    .req_data         (req_data),
    .tag_valid        (tag_valid),
    .tag_data         (tag_data),
    .step_event       (step_event)
  );

  // ==========================================================================
  // East: collector and result port
  // ==========================================================================

  result_t result;

  hzc_collector u_collector (
    .clk_core    (clk_core),
    .rst_port_n  (rst_core_port_n),
    .rst_n       (rst_zone_n[2]),
    .scan_en     (scan_en),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_credit  (rsp_credit),
    .tag_valid   (tag_valid),
    .tag_data    (tag_data),
    .step_return (step_return),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .result      (result)
  );

  assign res_mask0   = result.mask0;
  assign res_mask1   = result.mask1;
  assign res_accept0 = result.accept0;
  assign res_accept1 = result.accept1;
  assign res_tag     = result.tag;

  // ==========================================================================
  // Centre: link queues, router, core registers
  // ==========================================================================

  assign link_valid  = {upd3_valid, upd2_valid, upd1_valid, upd0_valid};
  assign link_data   = {upd3_data, upd2_data, upd1_data, upd0_data};
  assign upd0_credit = link_credit[0];
  assign upd1_credit = link_credit[1];
  assign upd2_credit = link_credit[2];
  assign upd3_credit = link_credit[3];

  for (genvar n = 0; n < UPD_LINKS; n++) begin : g_link
    hzc_link_queue u_link (
      .clk_core   (clk_core),
      .rst_port_n (rst_core_port_n),
      .rst_n      (rst_zone_n[1]),
      .scan_en    (scan_en),
      .link_up    (link_open),
      .upd_valid  (link_valid[n]),
      .upd_data   (link_data[n]),
      .upd_credit (link_credit[n]),
      .head_valid (head_valid[n]),
      .occupied   (head_occupied[n]),
      .head_data  (head_data[n]),
      .head_pop   (head_pop[n])
    );
  end

  hzc_update_router u_router (
    .clk_core         (clk_core),
    .rst_n            (rst_zone_n[1]),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_occupied    (head_occupied),
    .head_data        (head_data),
    .head_pop         (head_pop),
    .update_event     (update_event),
    .upd_credit       (part_upd_credit),
    .upd_valid        (part_upd_valid),
    .upd_data         (part_upd_data),
    .upd_credits_full (upd_credits_full),
    .query_start      (query_start),
    .query_tile       (refresh_tile),
    .query_sent       (query_sent),
    .raise_valid      (raise_valid),
    .raise_tile       (raise_tile),
    .raise_max        (raise_max)
  );

  hzc_core_regs u_core_regs (
    .clk_core         (clk_core),
    .rst_port_n       (rst_core_port_n),
    .rst_n            (rst_zone_n[1]),
    .control_request  (control_request),
    .control_word     (control_word),
    .control_ack      (control_ack),
    .snapshot_request (snapshot_request),
    .snapshot_word    (snapshot_word),
    .snapshot_ack     (snapshot_ack),
    .req_credits_full (req_credits_full),
    .upd_credits_full (upd_credits_full),
    .core_ready       (core_ready),
    .refresh_enable   (refresh_enable),
    .upd_link_up      (upd_link_up),
    .link_open        (link_open),
    .prim_event       (prim_event),
    .reject_event     (reject_event),
    .step_event       (step_event),
    .update_event     (update_event),
    .refresh_event    (refresh_event)
  );

  // ==========================================================================
  // North: register file on clk_reg
  // ==========================================================================

  hzc_reg_file u_reg_file (
    .clk_reg          (clk_reg),
    .rst_port_n       (rst_reg_port_n),
    .rst_n            (rst_reg_logic_n[0]),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .control_request  (control_request),
    .control_word     (control_word),
    .control_ack      (control_ack),
    .snapshot_request (snapshot_request),
    .snapshot_word    (snapshot_word),
    .snapshot_ack     (snapshot_ack)
  );

  // ==========================================================================
  // Partitions: u_part0..3 view 0, u_part4..7 view 1
  // ==========================================================================

  hzc_part u_part0 (
    .clk_core        (clk_core),
    .rst_n           (rst_core_logic_n[0]),
    .req_part_index  (2'd0),
    .req_valid       (req_valid[0]),
    .req_data        (req_data[0]),
    .req_credit      (req_credit[0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_data        (rsp_data[0]),
    .rsp_credit      (rsp_credit),
    .upd_valid       (part_upd_valid[0]),
    .upd_data        (part_upd_data[0]),
    .upd_credit      (part_upd_credit[0]),
    .pmx_reply_valid (reply_valid[0]),
    .pmx_reply_max   (reply_max[0]),
    .pmx_lower_valid (lower_valid[0]),
    .pmx_lower_tile  (lower_tile[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (part_scan_out[0])
  );

  hzc_part u_part1 (
    .clk_core        (clk_core),
    .rst_n           (rst_core_logic_n[1]),
    .req_part_index  (2'd1),
    .req_valid       (req_valid[0]),
    .req_data        (req_data[0]),
    .req_credit      (req_credit[1]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_data        (rsp_data[1]),
    .rsp_credit      (rsp_credit),
    .upd_valid       (part_upd_valid[1]),
    .upd_data        (part_upd_data[1]),
    .upd_credit      (part_upd_credit[1]),
    .pmx_reply_valid (reply_valid[1]),
    .pmx_reply_max   (reply_max[1]),
    .pmx_lower_valid (lower_valid[1]),
    .pmx_lower_tile  (lower_tile[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (part_scan_out[1])
  );

  hzc_part u_part2 (
    .clk_core        (clk_core),
    .rst_n           (rst_core_logic_n[2]),
    .req_part_index  (2'd2),
    .req_valid       (req_valid[0]),
    .req_data        (req_data[0]),
    .req_credit      (req_credit[2]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_data        (rsp_data[2]),
    .rsp_credit      (rsp_credit),
    .upd_valid       (part_upd_valid[2]),
    .upd_data        (part_upd_data[2]),
    .upd_credit      (part_upd_credit[2]),
    .pmx_reply_valid (reply_valid[2]),
    .pmx_reply_max   (reply_max[2]),
    .pmx_lower_valid (lower_valid[2]),
    .pmx_lower_tile  (lower_tile[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (part_scan_out[2])
  );

  hzc_part u_part3 (
    .clk_core        (clk_core),
    .rst_n           (rst_core_logic_n[3]),
    .req_part_index  (2'd3),
    .req_valid       (req_valid[0]),
    .req_data        (req_data[0]),
    .req_credit      (req_credit[3]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_data        (rsp_data[3]),
    .rsp_credit      (rsp_credit),
    .upd_valid       (part_upd_valid[3]),
    .upd_data        (part_upd_data[3]),
    .upd_credit      (part_upd_credit[3]),
    .pmx_reply_valid (reply_valid[3]),
    .pmx_reply_max   (reply_max[3]),
    .pmx_lower_valid (lower_valid[3]),
    .pmx_lower_tile  (lower_tile[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (part_scan_out[3])
  );

  hzc_part u_part4 (
    .clk_core        (clk_core),
    .rst_n           (rst_core_logic_n[4]),
    .req_part_index  (2'd0),
    .req_valid       (req_valid[1]),
    .req_data        (req_data[1]),
    .req_credit      (req_credit[4]),
    .rsp_valid       (rsp_valid[4]),
    .rsp_data        (rsp_data[4]),
    .rsp_credit      (rsp_credit),
    .upd_valid       (part_upd_valid[4]),
    .upd_data        (part_upd_data[4]),
    .upd_credit      (part_upd_credit[4]),
    .pmx_reply_valid (reply_valid[4]),
    .pmx_reply_max   (reply_max[4]),
    .pmx_lower_valid (lower_valid[4]),
    .pmx_lower_tile  (lower_tile[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[9:8]),
    .scan_out        (part_scan_out[4])
  );

  hzc_part u_part5 (
    .clk_core        (clk_core),
    .rst_n           (rst_core_logic_n[5]),
    .req_part_index  (2'd1),
    .req_valid       (req_valid[1]),
    .req_data        (req_data[1]),
    .req_credit      (req_credit[5]),
    .rsp_valid       (rsp_valid[5]),
    .rsp_data        (rsp_data[5]),
    .rsp_credit      (rsp_credit),
    .upd_valid       (part_upd_valid[5]),
    .upd_data        (part_upd_data[5]),
    .upd_credit      (part_upd_credit[5]),
    .pmx_reply_valid (reply_valid[5]),
    .pmx_reply_max   (reply_max[5]),
    .pmx_lower_valid (lower_valid[5]),
    .pmx_lower_tile  (lower_tile[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:10]),
    .scan_out        (part_scan_out[5])
  );

  hzc_part u_part6 (
    .clk_core        (clk_core),
    .rst_n           (rst_core_logic_n[6]),
    .req_part_index  (2'd2),
    .req_valid       (req_valid[1]),
    .req_data        (req_data[1]),
    .req_credit      (req_credit[6]),
    .rsp_valid       (rsp_valid[6]),
    .rsp_data        (rsp_data[6]),
    .rsp_credit      (rsp_credit),
    .upd_valid       (part_upd_valid[6]),
    .upd_data        (part_upd_data[6]),
    .upd_credit      (part_upd_credit[6]),
    .pmx_reply_valid (reply_valid[6]),
    .pmx_reply_max   (reply_max[6]),
    .pmx_lower_valid (lower_valid[6]),
    .pmx_lower_tile  (lower_tile[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[13:12]),
    .scan_out        (part_scan_out[6])
  );

  hzc_part u_part7 (
    .clk_core        (clk_core),
    .rst_n           (rst_core_logic_n[7]),
    .req_part_index  (2'd3),
    .req_valid       (req_valid[1]),
    .req_data        (req_data[1]),
    .req_credit      (req_credit[7]),
    .rsp_valid       (rsp_valid[7]),
    .rsp_data        (rsp_data[7]),
    .rsp_credit      (rsp_credit),
    .upd_valid       (part_upd_valid[7]),
    .upd_data        (part_upd_data[7]),
    .upd_credit      (part_upd_credit[7]),
    .pmx_reply_valid (reply_valid[7]),
    .pmx_reply_max   (reply_max[7]),
    .pmx_lower_valid (lower_valid[7]),
    .pmx_lower_tile  (lower_tile[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:14]),
    .scan_out        (part_scan_out[7])
  );

endmodule
