// ============================================================================
// hzc_top_tb.sv : self-checking testbench of the cull block top
// ============================================================================

module hzc_top_tb;

  import hzc_top_tb_pkg::*;

  // ==========================================================================
  // Bench settings
  // ==========================================================================

  // A synchronized reset reaches the port flops on the third clock edge after
  // the reset input falls (two synchronizer stages and the flop's own clear),
  // so ports are judged quiet from the fourth edge on.
  localparam int PORT_DROP_EDGES   = 3;

  localparam int CORE_RESET_MIN    = 8;
  localparam int REG_RESET_MIN     = 4;
  localparam int LATENCY_GOAL      = 13;
  localparam int RATE_GOAL         = 990;
  localparam int STIM_WORDS        = 32768;
  localparam int EXP_WORDS         = 16384;
  localparam int QUIET_CYCLES      = 64;
  localparam int FENCE_TIMEOUT     = 20000;
  localparam int READY_TIMEOUT     = 4000;
  localparam int REG_TIMEOUT       = 256;
  localparam int MAX_ERRORS        = 20;

  // crossing bounds in register clock cycles
  localparam int CONTROL_SETTLE    = 12;
  localparam int SNAPSHOT_FRESH    = 20;
  localparam int BRING_UP          = 16;

  // Held maxima are settled 4096 cycles after the last update. A refresh
  // that a wrongly enabled core starts shows in REFRESH_COUNT well within
  // REFRESH_WAIT cycles.
  localparam int SETTLE_CYCLES     = 4096;
  localparam int REFRESH_WAIT      = 120;

  // A control round takes about six register clock cycles plus six core
  // cycles, some 70 core cycles, and the reset sweeps span more than that.
  localparam int CROSSING_OFFSETS  = 96;
  localparam int REG_ROUND         = 8;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         clk_reg  = 1'b0;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         prim_valid;
  logic         prim_ready;
  logic [191:0] prim_data;
  logic         res_valid;
  logic         res_ready;
  logic [255:0] res_mask0;
  logic [255:0] res_mask1;
  logic [15:0]  res_accept0;
  logic [15:0]  res_accept1;
  logic [38:0]  res_tag;
  logic [3:0]   upd_valid;
  logic [47:0]  upd_data [LINKS];
  logic [3:0]   upd_credit;
  logic         upd_link_up;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [16:0]  scan_out;

  hzc_top dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (17'd0),
    .scan_out    (scan_out),
    .prim_valid  (prim_valid),
    .prim_ready  (prim_ready),
    .prim_data   (prim_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_mask0   (res_mask0),
    .res_mask1   (res_mask1),
    .res_accept0 (res_accept0),
    .res_accept1 (res_accept1),
    .res_tag     (res_tag),
    .upd0_valid  (upd_valid[0]),
    .upd0_data   (upd_data[0]),
    .upd0_credit (upd_credit[0]),
    .upd1_valid  (upd_valid[1]),
    .upd1_data   (upd_data[1]),
    .upd1_credit (upd_credit[1]),
    .upd2_valid  (upd_valid[2]),
    .upd2_data   (upd_data[2]),
    .upd2_credit (upd_credit[2]),
    .upd3_valid  (upd_valid[3]),
    .upd3_data   (upd_data[3]),
    .upd3_credit (upd_credit[3]),
    .upd_link_up (upd_link_up),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    prim_t       data;
    logic        must_reject;
    logic        must_pass;
    logic        on_credit;
    logic [1:0]  credit_link;
  } offered_t;

  typedef struct packed {
    prim_t       data;
    logic        must_reject;
    logic        must_pass;
    logic        alone;
    int unsigned accepted;
  } accepted_t;

  // run settings
  string       test_name;
  string       case_dir;
  int unsigned seed;
  real         core_period;
  real         reg_period;
  int          prim_gap_pct;
  int          link_gap_pct;
  int          ready_pct;
  int          errors;

  // clock edge counts
  int unsigned core_cycle;
  int unsigned reg_cycle;
  int          core_reset_edges;
  int          reg_reset_edges;
  logic        core_judged = 1'b0;
  logic        reg_judged  = 1'b0;
  logic        core_reset_sampled;

  // primitive and result scoreboard
  offered_t    prim_queue [$];
  logic        prim_hold = 1'b0;
  accepted_t   accepted_q [$];
  int          step_index;
  logic        res_stalled;
  logic [38:0] stalled_tag;
  logic [255:0] stalled_mask0;
  logic [255:0] stalled_mask1;
  logic [31:0] stalled_accept;
  int          quiet_count;

  // update links
  update_t     link_queue [LINKS][$];
  int          link_credits [LINKS];
  logic        link_up_sampled;
  update_t     uncredited [LINKS][$];
  int          initial_credits [LINKS];

  // depth store with every update whose credit has returned
  logic [255:0] shadow_fine    [COARSE_TILES];
  logic [15:0]  shadow_known   [COARSE_TILES];
  logic [15:0]  shadow_cmin    [COARSE_TILES];
  logic         shadow_cmin_ok [COARSE_TILES];
  int unsigned  tile_credited  [COARSE_TILES];
  int           tile_open      [COARSE_TILES];
  logic [3:0]   tile_links     [COARSE_TILES];
  logic         tile_unordered [COARSE_TILES];
  logic         settle_pending;

  // counts since the last core reset
  int unsigned epoch_prims;
  int unsigned epoch_results;
  int unsigned epoch_updates;
  int unsigned epoch_skipped;
  int unsigned epoch_skipped_empty;
  int unsigned epoch_step_bound;
  int unsigned epoch_start;

  // expected file
  logic [255:0]  stim_mem [STIM_WORDS];
  logic [1151:0] exp_mem  [EXP_WORDS];
  logic          exp_active;
  int            exp_index;

  // segment figures
  int unsigned seg_prims;
  int unsigned seg_results;
  int unsigned seg_updates;
  int unsigned seg_max_steps;
  int unsigned seg_first_accept;
  int unsigned seg_last_accept;
  int unsigned seg_first_result;
  int unsigned seg_last_result;
  int unsigned seg_max_latency;
  int unsigned seg_min_latency;
  int unsigned seg_alone_latency;
  int unsigned fig_prims;
  int unsigned fig_prim_cycles;
  int unsigned fig_tiles;
  int unsigned fig_tile_cycles;
  int unsigned fig_busy_tiles;
  int unsigned fig_busy_cycles;
  int unsigned fig_latency;
  int unsigned fig_min_latency;
  int unsigned fig_stream_latency;
  int          fig_latency_samples;

  // register port
  logic        reg_busy;
  logic        ack_sampled;
  logic        req_sampled;
  logic        reg_settled;
  logic [31:0] rdata_sampled;
  logic [31:0] control_value;
  logic [31:0] last_counter [5];
  int unsigned counts_seen [32][3];

  int          next_tag;
  int unsigned control_ack_cycle;
  int unsigned reg_high_edges;
  realtime     core_release_time;
  realtime     reg_release_time;
  realtime     link_up_time;
  logic        bring_up_bound;
  logic        bring_up_open;

  // agent commands
  typedef enum int {
    IDLE, FENCE, TRAFFIC, OPEN_PRIMS, STORE, PROBE, COUNTERS, REFRESHES, REFRESHED, LINK_UP, STATUS, READ, WRITE,
    SETTLE, CASE
  } command_t;

  command_t    command = IDLE;
  int          command_a;
  int          command_b;
  string       command_where;
  logic [31:0] command_result;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string what);
    if (errors >= MAX_ERRORS) return;
    errors++;
    $display("BENCH FAIL cycle %0d regcycle %0d: %s", core_cycle, reg_cycle, what);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_bench();
    $display("bench %s: %0d primitives, %0d results, %0d updates in the last core reset period, %0d errors",
             test_name, epoch_prims, epoch_results, epoch_updates, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  function automatic logic chance(int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  // ==========================================================================
  // Depth store reference
  // ==========================================================================

  // Loops run over flat tile and bit indices so that Verilator does not
  // unroll them.
  function automatic int tile_index(int v, int x, int y);
    return COARSE_SIDE * COARSE_SIDE * v + COARSE_SIDE * y + x;
  endfunction

  function automatic int update_index(int link, update_t update);
    return tile_index(link / 2, int'(update.x), int'(update.y));
  endfunction

  function automatic void forget_store();
    for (int t = 0; t < COARSE_TILES; t++) begin
      shadow_known[t]   = '0;
      shadow_cmin_ok[t] = 1'b0;
      tile_credited[t]  = 0;
      tile_open[t]      = 0;
      tile_links[t]     = '0;
      tile_unordered[t] = 1'b0;
    end
    for (int l = 0; l < LINKS; l++) uncredited[l].delete();
  endfunction

  // Updates to one coarse tile open on two links at once apply in either
  // order, so such a tile is forgotten once they have all returned.
  function automatic void note_update_sent(int link, update_t update);
    int t = update_index(link, update);
    uncredited[link].push_back(update);
    if (update.op == OP_FINE || update.op == OP_CLEAR) begin
      if ((tile_links[t] & ~(4'b1 << link)) != '0) tile_unordered[t] = 1'b1;
      tile_links[t][link] = 1'b1;
      tile_open[t]++;
    end
    epoch_updates++;
    seg_updates++;
  endfunction

  // Credits beyond the first eight return a link's updates in order, and a
  // primitive taken from that edge on sees the update.
  function automatic void note_credit(int link);
    update_t update;
    int      t;
    if (initial_credits[link] > 0) begin
      initial_credits[link]--;
      return;
    end
    if (uncredited[link].size() == 0) begin
      fail($sformatf("credit on link %0d with no update outstanding", link));
      return;
    end
    update = uncredited[link].pop_front();
    t      = update_index(link, update);
    if (update.op == OP_FINE) begin
      shadow_fine[t][16 * update.fine +: 16] = update.max;
      shadow_known[t][update.fine]          = 1'b1;
      if (update.min < shadow_cmin[t]) shadow_cmin[t] = update.min;
    end else if (update.op == OP_CLEAR) begin
      shadow_fine[t]    = {16{update.max}};
      shadow_known[t]   = 16'hFFFF;
      shadow_cmin[t]    = update.min;
      shadow_cmin_ok[t] = 1'b1;
    end
    if (update.op == OP_FINE || update.op == OP_CLEAR) begin
      tile_credited[t] = core_cycle;
      tile_open[t]--;
      if (tile_open[t] == 0) begin
        if (tile_unordered[t]) begin
          shadow_known[t]   = '0;
          shadow_cmin_ok[t] = 1'b0;
        end
        tile_links[t]     = '0;
        tile_unordered[t] = 1'b0;
      end
    end
  endfunction

  // a tile whose updates all returned their credits by the given edge
  function automatic logic tile_settled(int t, int unsigned accepted);
    return tile_open[t] == 0 && tile_credited[t] <= accepted;
  endfunction

  // expected mask and accept bits of one view at super-tile s, with care bits
  function automatic void expect_view(view_t box, int v, int s, logic active, int unsigned accepted,
                                      output logic [255:0] mask, output logic [255:0] care,
                                      output logic [15:0] accept, output logic [15:0] care_accept);
    mask        = '0;
    care        = '1;
    accept      = '0;
    care_accept = '1;
    if (!active) return;
    for (int i = 0; i < 256; i++) begin
      int   c     = i / 16;
      int   f     = i % 16;
      int   x     = coarse_x(s, c);
      int   y     = coarse_y(s, c);
      int   t     = tile_index(v, x, y);
      logic fresh = tile_settled(t, accepted);
      if (f == 0 && covers_area(box, 64 * x, 64 * y, 64) && box.zmax != 16'hFFFF) begin
        care_accept[c] = fresh && shadow_cmin_ok[t];
        accept[c]      = box.zmax < shadow_cmin[t];
      end
      if (covers_area(box, 64 * x + 16 * (f % 4), 64 * y + 16 * (f / 4), 16)) begin
        if (box.zmin == 16'h0000) begin
          mask[i] = 1'b1;
        end else begin
          care[i] = fresh && shadow_known[t][f];
          mask[i] = box.zmin <= shadow_fine[t][16 * f +: 16];
        end
      end
    end
    mask   = mask & care;
    accept = accept & care_accept;
  endfunction

  // A primitive must pass the early test when its far bound is at most a
  // settled fine maximum inside its union range, since the held super-tile
  // maximum never drops below the true one.
  function automatic logic far_within_store(prim_t prim, int unsigned accepted);
    int sx0;
    int sx1;
    int sy0;
    int sy1;
    if (!union_range(prim, sx0, sx1, sy0, sy1)) return 1'b0;
    for (int sy = sy0; sy <= sy1; sy++) begin
      for (int sx = sx0; sx <= sx1; sx++) begin
        for (int i = 0; i < 512; i++) begin
          int t = tile_index(i / 256, coarse_x(8 * sy + sx, i / 16 % 16), coarse_y(8 * sy + sx, i / 16 % 16));
          int f = i % 16;
          if (tile_settled(t, accepted) && shadow_known[t][f] && prim.far <= shadow_fine[t][16 * f +: 16]) return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Result checks
  // ==========================================================================

  function automatic string bit_place(logic [255:0] wrong);
    for (int i = 0; i < 256; i++) begin
      if (wrong[i]) return $sformatf("coarse %0d fine %0d", i / 16, i % 16);
    end
    return "none";
  endfunction

  function automatic void skip_primitive(accepted_t head, string why);
    if (head.must_pass || far_within_store(head.data, head.accepted)) begin
      fail($sformatf("primitive %06h gave no result (%s) but its far bound %04h is within the depth store",
                     head.data.tag, why, head.data.far));
    end
    epoch_skipped++;
    if (prim_steps(head.data) == 0) epoch_skipped_empty++;
  endfunction

  function automatic void check_expected_file(result_tag_t tag, logic [255:0] mask0, logic [255:0] mask1,
                                              logic [15:0] accept0, logic [15:0] accept1);
    expected_t expected;
    forever begin
      expected = expected_t'(exp_mem[exp_index]);
      if (&exp_mem[exp_index]) begin
        fail($sformatf("result %010h is beyond the end of the expected file", tag));
        return;
      end
      if (expected.tag == tag) break;
      if (!expected.optional) begin
        fail($sformatf("result tag %010h where the expected file has %010h (word %0d)", tag, expected.tag, exp_index));
        return;
      end
      while (!expected.tag.last) begin
        exp_index++;
        expected = expected_t'(exp_mem[exp_index]);
      end
      exp_index++;
    end
    if (((mask0 ^ expected.mask0) & expected.care0) != '0) begin
      fail($sformatf("tag %010h mask 0 differs from the expected file at %s", tag,
                     bit_place((mask0 ^ expected.mask0) & expected.care0)));
    end
    if (((mask1 ^ expected.mask1) & expected.care1) != '0) begin
      fail($sformatf("tag %010h mask 1 differs from the expected file at %s", tag,
                     bit_place((mask1 ^ expected.mask1) & expected.care1)));
    end
    if (((accept0 ^ expected.accept0) & expected.care_accept0) != '0) begin
      fail($sformatf("tag %010h accept 0 is %04h, expected file %04h under care %04h", tag, accept0,
                     expected.accept0, expected.care_accept0));
    end
    if (((accept1 ^ expected.accept1) & expected.care_accept1) != '0) begin
      fail($sformatf("tag %010h accept 1 is %04h, expected file %04h under care %04h", tag, accept1,
                     expected.accept1, expected.care_accept1));
    end
    exp_index++;
  endfunction

  function automatic void take_result(result_tag_t tag, logic [255:0] mask0, logic [255:0] mask1,
                                      logic [15:0] accept0, logic [15:0] accept1);
    accepted_t    head;
    result_tag_t  expected_tag;
    logic [255:0] mask;
    logic [255:0] care;
    logic [15:0]  accept;
    logic [15:0]  care_accept;

    // match the oldest primitive, passing over rejected ones
    forever begin
      if (accepted_q.size() == 0) begin
        fail($sformatf("result %010h with no primitive outstanding", tag));
        return;
      end
      head = accepted_q[0];
      if (step_index > 0) break;
      if (prim_steps(head.data) > 0 && tag == step_tag(head.data, 0)) break;
      skip_primitive(head, $sformatf("next result is %010h", tag));
      void'(accepted_q.pop_front());
    end

    // walker order
    expected_tag = step_tag(head.data, step_index);
    if (tag != expected_tag) begin
      fail($sformatf("result tag %010h, expected step %0d of %0d: %010h", tag, step_index,
                     prim_steps(head.data), expected_tag));
    end
    if (step_index == 0) begin
      if (head.must_reject) fail($sformatf("primitive %06h passed the early test, which must reject it", head.data.tag));
      if (core_cycle - head.accepted > seg_max_latency) seg_max_latency = core_cycle - head.accepted;
      if (core_cycle - head.accepted < seg_min_latency) seg_min_latency = core_cycle - head.accepted;
      if (head.alone && core_cycle - head.accepted > seg_alone_latency) seg_alone_latency = core_cycle - head.accepted;
    end

    // masks against the store the primitive must see
    expect_view(head.data.view0, 0, int'(expected_tag.tile0), expected_tag.active0, head.accepted, mask, care, accept,
                care_accept);
    if (((mask0 ^ mask) & care) != '0) begin
      fail($sformatf("tag %010h mask 0 wrong at %s", tag, bit_place((mask0 ^ mask) & care)));
    end
    if (((accept0 ^ accept) & care_accept) != '0) begin
      fail($sformatf("tag %010h accept 0 is %04h, expected %04h under care %04h", tag, accept0, accept, care_accept));
    end
    expect_view(head.data.view1, 1, int'(expected_tag.tile1), expected_tag.active1, head.accepted, mask, care, accept,
                care_accept);
    if (((mask1 ^ mask) & care) != '0) begin
      fail($sformatf("tag %010h mask 1 wrong at %s", tag, bit_place((mask1 ^ mask) & care)));
    end
    if (((accept1 ^ accept) & care_accept) != '0) begin
      fail($sformatf("tag %010h accept 1 is %04h, expected %04h under care %04h", tag, accept1, accept, care_accept));
    end

    if (exp_active) check_expected_file(tag, mask0, mask1, accept0, accept1);

    step_index++;
    if (step_index == prim_steps(head.data)) begin
      void'(accepted_q.pop_front());
      step_index = 0;
    end
    epoch_results++;
    seg_results++;
    if (seg_results == 1) seg_first_result = core_cycle;
    seg_last_result = core_cycle;
  endfunction

  // primitives still open once the block is quiet were rejected
  function automatic void settle_primitives();
    while (accepted_q.size() > 0) begin
      if (step_index > 0) begin
        fail($sformatf("primitive %06h stopped after %0d of %0d steps", accepted_q[0].data.tag, step_index,
                       prim_steps(accepted_q[0].data)));
        step_index = 0;
      end else begin
        skip_primitive(accepted_q[0], "block quiet");
      end
      void'(accepted_q.pop_front());
    end
  endfunction

  // ==========================================================================
  // Core clock monitor
  // ==========================================================================

  function automatic void start_core_period();
    accepted_q.delete();
    step_index          = 0;
    epoch_prims         = 0;
    epoch_results       = 0;
    epoch_updates       = 0;
    epoch_skipped       = 0;
    epoch_skipped_empty = 0;
    epoch_step_bound    = 0;
    epoch_start         = core_cycle;
    forget_store();
    for (int i = 0; i < 5; i++) last_counter[i] = 0;
    foreach (counts_seen[i]) counts_seen[i] = '{0, 0, 0};
  endfunction

  always @(posedge clk_core) begin : core_monitor
    offered_t offered;
    core_cycle++;
    if (!rst_core_n) core_reset_edges++;
    else core_reset_edges = 0;
    if (core_reset_edges > PORT_DROP_EDGES) core_judged = 1'b1;

    if (core_judged) begin
      // ports closed in reset
      if (core_reset_edges > PORT_DROP_EDGES) begin
        if (prim_ready) fail("prim_ready high in core reset");
        if (res_valid) fail("res_valid high in core reset");
        if (upd_link_up) fail("upd_link_up high in core reset");
        if (upd_credit != '0) fail("update credit pulse in core reset");
      end

      // primitive handshake
      if (prim_valid && prim_ready) begin
        offered = prim_queue.pop_front();
        if (prim_data != offered.data) fail("bench offered a primitive other than its queue head");
        accepted_q.push_back('{data: offered.data, must_reject: offered.must_reject, must_pass: offered.must_pass,
                               alone: accepted_q.size() == 0, accepted: core_cycle});
        epoch_prims++;
        epoch_step_bound += prim_steps(offered.data);
        seg_prims++;
        if (seg_prims == 1) seg_first_accept = core_cycle;
        seg_last_accept = core_cycle;
        if (prim_steps(offered.data) > seg_max_steps) seg_max_steps = prim_steps(offered.data);
        quiet_count = 0;
        prim_hold   = 1'b0;
      end else begin
        prim_hold = prim_valid;
      end

      // result handshake and hold
      if (res_stalled && core_reset_edges == 0) begin
        if (!res_valid) fail("res_valid dropped before res_ready");
        else if (res_tag != stalled_tag || res_mask0 != stalled_mask0 || res_mask1 != stalled_mask1 ||
                 {res_accept1, res_accept0} != stalled_accept) fail("result changed while held");
      end
      if (res_valid && res_ready) begin
        take_result(result_tag_t'(res_tag), res_mask0, res_mask1, res_accept0, res_accept1);
      end
      res_stalled    = res_valid && !res_ready;
      stalled_tag    = res_tag;
      stalled_mask0  = res_mask0;
      stalled_mask1  = res_mask1;
      stalled_accept = {res_accept1, res_accept0};
      if (res_valid || upd_valid != '0) quiet_count = 0;
      else quiet_count++;

      // link credits
      if (link_up_sampled && !upd_link_up && core_reset_edges == 0) fail("upd_link_up fell without a core reset");
      for (int l = 0; l < LINKS; l++) begin
        if (upd_link_up && !link_up_sampled) initial_credits[l] = LINK_DEPTH;
        if (upd_credit[l]) begin
          if (!upd_link_up) begin
            fail($sformatf("credit pulse on link %0d while upd_link_up is low", l));
          end else begin
            note_credit(l);
            link_credits[l]++;
            if (link_credits[l] > LINK_DEPTH) fail($sformatf("link %0d holds %0d credits", l, link_credits[l]));
          end
        end
        if (!upd_link_up) link_credits[l] = 0;
      end
      // bring-up time with the register side running
      if (bring_up_open && upd_link_up) begin
        bring_up_open = 1'b0;
        if (bring_up_bound && $realtime - core_release_time > BRING_UP * reg_period + core_period) begin
          fail($sformatf("upd_link_up rose %0.1f ns after rst_core_n, more than %0d register clock cycles",
                         $realtime - core_release_time, BRING_UP));
        end
      end
      link_up_sampled = upd_link_up;

      // a released reset loses everything in flight
      if (rst_core_n && core_reset_sampled) begin
        start_core_period();
        core_release_time = $realtime;
        bring_up_bound    = reg_high_edges > CONTROL_SETTLE;
        bring_up_open     = 1'b1;
      end
    end
    core_reset_sampled = !rst_core_n;
  end

  // ==========================================================================
  // Core clock drivers
  // ==========================================================================

  always @(negedge clk_core) begin : core_drivers
    update_t update;
    prim_valid = prim_valid && prim_hold;
    upd_valid  = '0;
    res_ready  = 1'b0;

    if (core_judged) begin
      if (!prim_hold && prim_queue.size() > 0 && !chance(prim_gap_pct) &&
          (!prim_queue[0].on_credit || upd_credit[prim_queue[0].credit_link])) begin
        prim_valid = 1'b1;
        prim_data  = prim_queue[0].data;
      end

      for (int l = 0; l < LINKS; l++) begin
        if (upd_link_up && link_credits[l] > 0 && link_queue[l].size() > 0 && !chance(link_gap_pct)) begin
          update = link_queue[l].pop_front();
          upd_valid[l] = 1'b1;
          upd_data[l]  = update;
          link_credits[l]--;
          note_update_sent(l, update);
        end
      end

      res_ready = ready_pct >= 100 || chance(ready_pct);
    end

    // fence settling, kept out of the test process to keep it small
    if (settle_pending) begin
      settle_primitives();
      settle_pending = 1'b0;
    end
  end

  // ==========================================================================
  // Register port monitor and accesses
  // ==========================================================================

  always @(posedge clk_reg) begin : register_monitor
    reg_cycle++;
    if (!rst_reg_n) begin
      reg_reset_edges++;
      reg_high_edges = 0;
    end else begin
      reg_reset_edges = 0;
      reg_high_edges++;
    end
    if (reg_reset_edges > PORT_DROP_EDGES) reg_judged = 1'b1;

    if (reg_judged) begin
      if (reg_reset_edges > PORT_DROP_EDGES && reg_ack) fail("reg_ack high in register reset");
      if (reg_reset_edges == 0 && reg_settled) begin
        if (reg_ack && !ack_sampled && !req_sampled) fail("reg_ack rose with no request");
        if (!reg_ack && ack_sampled && req_sampled) fail("reg_ack fell while reg_req was high");
        if (reg_ack && reg_write && reg_rdata != '0) fail($sformatf("reg_rdata %08h on a write acknowledge", reg_rdata));
        if (reg_ack && ack_sampled && reg_rdata != rdata_sampled) fail("reg_rdata changed while reg_ack was high");
      end
    end
    counts_seen[reg_cycle % 32] = '{epoch_prims, epoch_results, epoch_updates};
    reg_settled   = reg_reset_edges == 0;
    ack_sampled   = reg_ack;
    req_sampled   = reg_req;
    rdata_sampled = reg_rdata;
  end

  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    while (reg_busy) @(negedge clk_reg);
    reg_busy = 1'b1;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    reg_req   = 1'b1;
    finish_access(rdata);
  endtask

  // four-phase completion of a raised request
  task automatic finish_access(output logic [31:0] rdata);
    int waited = 0;
    while (!reg_ack && waited <= REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (!reg_ack) fail($sformatf("no reg_ack for %s of address %02h", reg_write ? "write" : "read", reg_addr));
    if (reg_write && reg_addr == ADDR_CONTROL) control_ack_cycle = reg_cycle;
    rdata   = reg_rdata;
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack && waited <= REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack) fail("reg_ack stayed high after reg_req fell");
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, addr, data, ignored);
    if (addr == ADDR_CONTROL) control_value = data & 32'h1;
  endtask

  task automatic settle_control();
    while (reg_cycle < control_ack_cycle + CONTROL_SETTLE) @(negedge clk_reg);
  endtask

  // value every mapped register must read, for addresses with a fixed value
  function automatic logic fixed_value(logic [7:0] addr, output logic [31:0] value);
    value = '0;
    if (addr == ADDR_ID) value = ID_VALUE;
    else if (addr == ADDR_CONTROL) value = control_value;
    else if (addr == ADDR_STATUS || (addr >= ADDR_PRIMS && addr <= ADDR_REFRESHES && addr[1:0] == 2'b00)) return 1'b0;
    return 1'b1;
  endfunction

  // Counters read while traffic runs never go back, never run ahead of the
  // bench and include everything counted 20 register cycles before the read.
  task automatic check_register(logic [7:0] addr);
    logic [31:0] value;
    logic [31:0] expected;
    int          slot;
    int unsigned seen [3] = counts_seen[(reg_cycle - SNAPSHOT_FRESH) % 32];
    reg_read(addr, value);
    if (fixed_value(addr, expected)) begin
      if (value != expected) fail($sformatf("register %02h reads %08h, expected %08h", addr, value, expected));
      return;
    end
    if (addr == ADDR_STATUS) begin
      if (value[31:1] != '0) fail($sformatf("STATUS reads %08h with reserved bits set", value));
      return;
    end
    slot = (addr - ADDR_PRIMS) / 4;
    if (value < last_counter[slot]) fail($sformatf("counter %02h went back from %0d to %0d", addr, last_counter[slot], value));
    last_counter[slot] = value;
    case (addr)
      ADDR_PRIMS: begin
        if (value > epoch_prims || value < seen[0]) begin
          fail($sformatf("PRIM_COUNT %0d outside %0d to %0d", value, seen[0], epoch_prims));
        end
      end
      ADDR_REJECTS: begin
        if (value > epoch_prims) fail($sformatf("REJECT_COUNT %0d ahead of %0d accepted", value, epoch_prims));
      end
      ADDR_STEPS: begin
        if (value > epoch_step_bound || value < seen[1]) begin
          fail($sformatf("STEP_COUNT %0d outside %0d to %0d", value, seen[1], epoch_step_bound));
        end
      end
      ADDR_UPDATES: begin
        if (value > epoch_updates || value < seen[2]) begin
          fail($sformatf("UPDATE_COUNT %0d outside %0d to %0d", value, seen[2], epoch_updates));
        end
      end
      default: ;
    endcase
  endtask

  // counters once the snapshot is fresh
  task automatic check_counters(string where);
    logic [31:0] prims;
    logic [31:0] rejects;
    logic [31:0] steps;
    logic [31:0] updates;
    logic [31:0] refreshes;
    repeat (SNAPSHOT_FRESH) @(negedge clk_reg);
    reg_read(ADDR_PRIMS, prims);
    reg_read(ADDR_REJECTS, rejects);
    reg_read(ADDR_STEPS, steps);
    reg_read(ADDR_UPDATES, updates);
    reg_read(ADDR_REFRESHES, refreshes);
    if (prims != epoch_prims || rejects != epoch_skipped - epoch_skipped_empty || steps != epoch_results ||
        updates != epoch_updates) begin
      fail($sformatf("%s: PRIM_COUNT %0d REJECT_COUNT %0d STEP_COUNT %0d UPDATE_COUNT %0d, expected %0d %0d %0d %0d",
                     where, prims, rejects, steps, updates, epoch_prims, epoch_skipped - epoch_skipped_empty,
                     epoch_results, epoch_updates));
    end

    // refresh starts are at least 32 cycles apart
    if (refreshes > (core_cycle - epoch_start) / 32 + 1) begin
      fail($sformatf("%s: %0d refreshes in %0d cycles", where, refreshes, core_cycle - epoch_start));
    end
  endtask

  task automatic read_refreshes(output logic [31:0] count);
    repeat (SNAPSHOT_FRESH) @(negedge clk_reg);
    reg_read(ADDR_REFRESHES, count);
  endtask

  task automatic wait_status_ready();
    logic [31:0] status;
    repeat (SNAPSHOT_FRESH) @(negedge clk_reg);
    reg_read(ADDR_STATUS, status);
    if (status != 32'h1) fail($sformatf("STATUS reads %08h after bring-up, expected core_ready alone", status));
  endtask

  // a refresh must complete once the maxima have had time to settle
  task automatic wait_refresh(logic [31:0] count, string where);
    logic [31:0] now = count;
    int unsigned start = core_cycle;
    while (now == count && core_cycle - start < SETTLE_CYCLES) begin
      repeat (4) @(negedge clk_reg);
      reg_read(ADDR_REFRESHES, now);
    end
    if (now == count) begin
      repeat (SNAPSHOT_FRESH) @(negedge clk_reg);
      reg_read(ADDR_REFRESHES, now);
    end
    if (now == count) fail($sformatf("%s: no refresh within %0d cycles with refresh_enable 1", where, SETTLE_CYCLES));
  endtask

  // ==========================================================================
  // Traffic control
  // ==========================================================================

  task automatic offer(prim_t prim, logic must_reject = 1'b0, logic must_pass = 1'b0);
    prim_queue.push_back('{data: prim, must_reject: must_reject, must_pass: must_pass, on_credit: 1'b0, credit_link: 2'd0});
  endtask

  // offered so that it is taken at the edge of the next credit on a link
  task automatic offer_on_credit(prim_t prim, int link, logic must_pass);
    prim_queue.push_back('{data: prim, must_reject: 1'b0, must_pass: must_pass, on_credit: 1'b1, credit_link: 2'(link)});
  endtask

  task automatic send(int link, update_t update);
    link_queue[link].push_back(update);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_link_up();
    int waited = 0;
    while (!upd_link_up && waited < READY_TIMEOUT) begin
      @(negedge clk_core);
      waited++;
    end
    if (!upd_link_up) fail("upd_link_up did not rise after reset");
  endtask

  function automatic logic traffic_drained();
    logic drained = prim_queue.size() == 0 && !prim_valid;
    for (int l = 0; l < LINKS; l++) begin
      drained = drained && link_queue[l].size() == 0 && link_credits[l] == LINK_DEPTH;
    end
    return drained;
  endfunction

  // every credit home, no primitive or result outstanding
  task automatic fence(int idle);
    int waited = 0;
    while (!(traffic_drained() && quiet_count >= QUIET_CYCLES) && waited < FENCE_TIMEOUT) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= FENCE_TIMEOUT) begin
      fail($sformatf("fence timed out: %0d primitives queued, link queues %0d %0d %0d %0d, credits %0d %0d %0d %0d",
                     prim_queue.size(), link_queue[0].size(), link_queue[1].size(), link_queue[2].size(),
                     link_queue[3].size(), link_credits[0], link_credits[1], link_credits[2], link_credits[3]));
    end
    settle_pending = 1'b1;
    wait (!settle_pending);
    wait_core(idle);
  endtask

  task automatic drain_queues();
    int waited = 0;
    while (!(prim_queue.size() == 0 && !prim_valid && link_queue[0].size() == 0 && link_queue[1].size() == 0 &&
             link_queue[2].size() == 0 && link_queue[3].size() == 0) && waited < FENCE_TIMEOUT) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= FENCE_TIMEOUT) fail("queued traffic was not taken");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic hold_core_reset(int cycles);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic hold_reg_reset(int cycles);
    rst_reg_n = 1'b0;
    repeat (cycles) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_release_time  = $realtime;
    control_value     = CONTROL_RESET;
    control_ack_cycle = reg_cycle;
  endtask

  task automatic power_on();
    fork
      begin
        repeat (3 * CORE_RESET_MIN) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (REG_RESET_MIN + 2) @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    wait_link_up();
    $display("upd_link_up rose %0d core cycles after rst_core_n", core_cycle - epoch_start);
  endtask

  // ==========================================================================
  // Directed traffic
  // ==========================================================================

  function automatic int random_depth(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int new_tag();
    next_tag++;
    return next_tag;
  endfunction

  // box within pixel rows row_low to row_high, empty one time in twenty
  function automatic view_t random_view(int row_low, int row_high, int zmin_low, int zmin_high);
    int x0 = int'($urandom_range(2047));
    int y0 = row_low + int'($urandom_range(row_high - row_low));
    int span = chance(20) ? 600 : chance(50) ? 200 : 40;
    int x1 = x0 + int'($urandom_range(span));
    int y1 = y0 + int'($urandom_range(span));
    int zmin = random_depth(zmin_low, zmin_high);
    int zmax = zmin + int'($urandom_range(16'h2000));
    if (chance(5)) return empty_view();
    if (x1 > 2047) x1 = 2047;
    if (y1 > row_high) y1 = row_high;
    if (zmax > 16'hFFFE) zmax = 16'hFFFE;
    return make_view(x0, x1, y0, y1, zmin, zmax);
  endfunction

  // primitive whose result is fixed by its boxes alone
  function automatic prim_t open_prim(int row_low, int row_high);
    view_t view0 = random_view(row_low, row_high, 1, 2);
    view_t view1 = random_view(row_low, row_high, 1, 2);
    view0.zmin = '0;
    view0.zmax = 16'hFFFF;
    view1.zmin = '0;
    view1.zmax = 16'hFFFF;
    return make_prim(view0, view1, 0, new_tag());
  endfunction

  function automatic prim_t depth_prim(int row_low, int row_high);
    view_t view0 = random_view(row_low, row_high, 16'h3000, 16'hD000);
    view_t view1 = random_view(row_low, row_high, 16'h3000, 16'hD000);
    int    far   = view0.zmax > view1.zmax ? view0.zmax : view1.zmax;
    if (chance(30)) far = random_depth(16'h8000, 16'hFFFF);
    return make_prim(view0, view1, far, new_tag());
  endfunction

  // every coarse tile of super-tile rows first to last in both views
  task automatic clear_rows(int first, int last);
    for (int i = 0; i < 2 * COARSE_SIDE * 4 * (last - first + 1); i++) begin
      int v   = i % 2;
      int x   = i / 2 % COARSE_SIDE;
      int y   = 4 * first + i / (2 * COARSE_SIDE);
      int max = random_depth(16'h4000, 16'hC000);
      send(2 * v + (x & 1), make_update(OP_CLEAR, x, y, 0, max, max - random_depth(0, 16'h3000)));
    end
  endtask

  task automatic random_updates(int count, int first_row, int last_row);
    for (int i = 0; i < count; i++) begin
      int      v   = int'($urandom_range(1));
      int      x   = int'($urandom_range(COARSE_SIDE - 1));
      int      y   = random_depth(4 * first_row, 4 * last_row + 3);
      int      max = random_depth(16'h3000, 16'hD000);
      logic [1:0] op = chance(15) ? OP_CLEAR : chance(5) ? 2'(2 + $urandom_range(1)) : OP_FINE;
      send(2 * v + (x & 1), make_update(op, x, y, int'($urandom_range(15)), max, max - random_depth(0, 16'h2000)));
    end
  endtask

  task automatic random_traffic(int prims, int updates);
    for (int i = 0; i < prims; i++) begin
      if (chance(30)) offer(open_prim(0, 2047));
      else offer(depth_prim(0, 511));
    end
    random_updates(updates, 0, 1);
  endtask

  // known store in rows 0 and 1, then primitives checked bit for bit
  task automatic exercise_store(int prims);
    clear_rows(0, 1);
    fence(0);
    for (int i = 0; i < prims; i++) offer(depth_prim(0, 511));
    fence(0);
  endtask

  // Clears on super-tile 63 mark it stale, and whether a refresh follows
  // shows the refresh_enable bit that the core holds. The clears go out once
  // the core must act on the latest CONTROL write.
  task automatic probe_refresh(logic enabled, logic [31:0] refreshes, string where);
    logic [31:0] count;
    settle_control();
    for (int c = 0; c < 4; c++) begin
      send(2 * (c % 2), make_update(OP_CLEAR, 28 + c, 28 + c, 0, random_depth(16'h1000, 16'h2000), 16'h0800));
    end
    fence(0);
    if (enabled) begin
      wait_refresh(refreshes, where);
    end else begin
      wait_core(REFRESH_WAIT);
      read_refreshes(count);
      if (count != refreshes) fail($sformatf("%s: REFRESH_COUNT went from %0d to %0d with refresh_enable 0",
                                             where, refreshes, count));
    end
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic open_segment();
    seg_prims         = 0;
    seg_results       = 0;
    seg_updates       = 0;
    seg_max_steps     = 0;
    seg_max_latency   = 0;
    seg_min_latency   = '1;
    seg_alone_latency = 0;
  endtask

  // A segment without updates and one-step primitives gives the primitive
  // rate, one with larger primitives the tile rate. Latency counts only
  // primitives taken with no older one outstanding.
  task automatic close_segment();
    if (seg_prims == 0) return;
    if (seg_updates == 0 && ready_pct >= 100 && seg_alone_latency > fig_latency) fig_latency = seg_alone_latency;
    if (seg_updates == 0 && seg_max_steps <= 1) begin
      fig_prims       += seg_prims;
      fig_prim_cycles += seg_last_accept - seg_first_accept + 1;
      if (seg_max_latency > fig_stream_latency) fig_stream_latency = seg_max_latency;
      if (seg_min_latency < fig_min_latency) fig_min_latency = seg_min_latency;
      fig_latency_samples++;
    end else if (seg_results > 0 && seg_max_steps > 1) begin
      if (seg_updates == 0) begin
        fig_tiles       += seg_results;
        fig_tile_cycles += seg_last_result - seg_first_result + 1;
      end else begin
        fig_busy_tiles  += seg_results;
        fig_busy_cycles += seg_last_result - seg_first_result + 1;
      end
    end
  endtask

  task automatic load_case(string name);
    string stim_file = {case_dir, "/top_", name, ".stim"};
    string exp_file  = {case_dir, "/top_", name, ".exp"};
    int    handle;
    logic  ended = 1'b0;
    foreach (exp_mem[i]) exp_mem[i] = '1;
    handle = $fopen(stim_file, "r");
    if (handle == 0) begin
      fail({"cannot open ", stim_file});
      finish_bench();
    end
    $fclose(handle);
    handle = $fopen(exp_file, "r");
    if (handle == 0) begin
      fail({"cannot open ", exp_file});
      finish_bench();
    end
    $fclose(handle);
    for (int i = 0; i < STIM_WORDS; i++) stim_mem[i] = {4'hF, 252'd0};
    $readmemh(stim_file, stim_mem);
    $readmemh(exp_file, exp_mem);
    foreach (stim_mem[i]) if (stim_mem[i][255:252] == STIM_END) ended = 1'b1;
    if (!ended) fail({stim_file, " has no end word within the bench's stimulus memory"});
  endtask

  task automatic play_case(string name);
    logic [255:0] word;
    int           index = 0;
    load_case(name);
    exp_index  = 0;
    exp_active = 1'b1;
    open_segment();
    forever begin
      word = stim_mem[index];
      index++;
      case (word[255:252])
        STIM_END:       break;
        STIM_PRIMITIVE: offer(prim_t'(word[191:0]));
        STIM_UPDATE:    send(int'(word[49:48]), update_t'(word[47:0]));
        STIM_FENCE: begin
          fence(0);
          close_segment();
          wait_core(int'(word[31:0]));
          open_segment();
        end
        STIM_REGISTER: begin
          drain_queues();
          reg_write_word(word[39:32], word[31:0]);
          settle_control();
        end
        default: begin
          fail($sformatf("%s stimulus word %0d has kind %0d", name, index - 1, word[255:252]));
          break;
        end
      endcase
    end
    fence(0);
    close_segment();
    exp_active = 1'b0;
    while (!(&exp_mem[exp_index])) begin
      expected_t expected = expected_t'(exp_mem[exp_index]);
      if (!expected.optional) begin
        fail($sformatf("%s: expected result %010h (word %0d) never came", name, expected.tag, exp_index));
        break;
      end
      exp_index++;
    end
    check_counters(name);
    $display("case %s: %0d primitives, %0d results, %0d updates", name, epoch_prims, epoch_results, epoch_updates);
  endtask

  // ==========================================================================
  // Bench agent
  // ==========================================================================

  // Tests hand their longer jobs to this process. Verilator copies a task's
  // body into every call site, and a test process holding all the copies
  // takes minutes to compile.
  initial begin : agent
    forever begin
      wait (command != IDLE);
      case (command)
        FENCE:      fence(command_a);
        TRAFFIC:    random_traffic(command_a, command_b);
        OPEN_PRIMS: for (int i = 0; i < command_a; i++) offer(open_prim(0, 2047));
        STORE:      exercise_store(command_a);
        PROBE:      probe_refresh(command_a[0], command_b, command_where);
        COUNTERS:   check_counters(command_where);
        REFRESHES:  read_refreshes(command_result);
        REFRESHED:  wait_refresh(command_b, command_where);
        LINK_UP:    wait_link_up();
        STATUS:     wait_status_ready();
        READ:       reg_read(8'(command_a), command_result);
        WRITE:      reg_write_word(8'(command_a), command_b);
        SETTLE:     settle_control();
        CASE:       play_case(command_where);
        default:    fail("unknown agent command");
      endcase
      command = IDLE;
    end
  end

  task automatic order(command_t kind, int a = 0, int b = 0, string where = "");
    command_a     = a;
    command_b     = b;
    command_where = where;
    command       = kind;
    wait (command == IDLE);
  endtask

  task automatic expect_read(logic [7:0] addr, logic [31:0] expected, string where);
    order(READ, addr);
    if (command_result != expected) fail($sformatf("%s: address %02h reads %08h, expected %08h", where, addr,
                                                   command_result, expected));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    real rate;
    order(CASE, .where("workload"));

    // one-step primitives alone in the block, once refreshes have settled
    wait_core(SETTLE_CYCLES);
    open_segment();
    for (int i = 0; i < 16; i++) begin
      int    s   = int'($urandom_range(SUPER_TILES - 1));
      int    x0  = 256 * (s % 8) + int'($urandom_range(200));
      int    y0  = 256 * (s / 8) + int'($urandom_range(200));
      view_t box = make_view(x0, x0 + int'($urandom_range(55)), y0, y0 + int'($urandom_range(55)),
                             random_depth(0, 16'hC000), 16'hFFFE);
      offer(make_prim(box, box, 0, new_tag()));
      order(FENCE);
    end
    if (seg_alone_latency > fig_latency) fig_latency = seg_alone_latency;

    if (fig_latency_samples == 0 || fig_tile_cycles == 0 || fig_busy_cycles == 0) begin
      fail("the workload lacks a one-step phase, a large-primitive phase or a phase with updates");
      return;
    end
    rate = 1000.0 * fig_prims / fig_prim_cycles;
    $display("FIGURE prims_per_kcycle %0.1f", rate);
    if (rate < RATE_GOAL) fail($sformatf("%0.1f primitives per 1000 cycles, goal %0d", rate, RATE_GOAL));
    rate = 1000.0 * fig_tiles / fig_tile_cycles;
    $display("FIGURE tiles_per_kcycle %0.1f", rate);
    if (rate < RATE_GOAL) fail($sformatf("%0.1f steps per 1000 cycles, goal %0d", rate, RATE_GOAL));
    $display("one-step primitives back to back: %0d in %0d cycles, first results after %0d to %0d cycles", fig_prims,
             fig_prim_cycles, fig_min_latency, fig_stream_latency);
    $display("FIGURE latency_cycles %0d", fig_latency);
    if (fig_latency > LATENCY_GOAL) fail($sformatf("latency %0d cycles, goal %0d", fig_latency, LATENCY_GOAL));
    rate = 1000.0 * fig_busy_tiles / fig_busy_cycles;
    $display("FIGURE tiles_updates_per_kcycle %0.1f", rate);
  endtask

  task automatic test_random();
    logic done  = 1'b0;
    int   reads = 0;
    prim_gap_pct = 5 + int'($urandom_range(30));
    link_gap_pct = 5 + int'($urandom_range(40));
    ready_pct    = 40 + int'($urandom_range(55));
    $display("random: primitive gaps %0d%%, link gaps %0d%%, res_ready %0d%%", prim_gap_pct, link_gap_pct, ready_pct);
    fork
      begin
        order(CASE, .where("random"));
        done = 1'b1;
      end
      while (!done) begin
        logic [7:0] addr;
        repeat (int'($urandom_range(30))) @(negedge clk_reg);
        case ($urandom_range(9))
          0:       addr = ADDR_ID;
          1:       addr = ADDR_CONTROL;
          2:       addr = ADDR_STATUS;
          3:       addr = 8'($urandom_range(255));
          default: addr = ADDR_PRIMS + 8'(4 * $urandom_range(4));
        endcase
        if (!done) begin
          check_register(addr);
          reads++;
        end
      end
    join
    $display("random: %0d register reads during traffic", reads);
  endtask

  // Each update is followed by a primitive taken at the edge of its credit,
  // the first edge at which it must be seen.
  task automatic credit_edge_rounds(int rounds);
    for (int i = 0; i < rounds; i++) begin
      int    v    = i % 2;
      int    x    = 8 + int'($urandom_range(15));
      int    y    = 8 + int'($urandom_range(15));
      int    f    = int'($urandom_range(15));
      int    link = 2 * v + int'($urandom_range(1));
      int    px   = 64 * x + 16 * (f % 4);
      int    py   = 64 * y + 16 * (f / 4);
      view_t box  = make_view(px, px + 15, py, py + 15, 16'h6000, 16'h4800);
      send(link, make_update(OP_CLEAR, x, y, 0, 16'h8000, 16'h7000));
      order(FENCE);
      send(link, make_update(OP_FINE, x, y, f, 16'h5000, 16'h4000));
      offer_on_credit(v == 0 ? make_prim(box, empty_view(), 0, new_tag()) : make_prim(empty_view(), box, 0, new_tag()),
                      link, 1'b0);
      order(FENCE);
    end
  endtask

  // Raises of a settled super-tile maximum, each seen by the early test of a
  // primitive taken at the edge of the raising clear's credit.
  task automatic raise_edge_rounds(int rounds);
    view_t box = make_view(1300, 1310, 1300, 1310, 16'h1000, 16'h1100);
    for (int c = 0; c < 16; c++) begin
      for (int v = 0; v < 2; v++) begin
        send(2 * v + (c % 2), make_update(OP_CLEAR, coarse_x(45, c), coarse_y(45, c), 0, 16'h2000, 16'h1800));
      end
    end
    order(FENCE);
    wait_core(SETTLE_CYCLES);
    reject_beyond_settled("before the raises");
    for (int i = 0; i < rounds; i++) begin
      int c = int'($urandom_range(15));
      send(2 + c % 2, make_update(OP_CLEAR, coarse_x(45, c), coarse_y(45, c), 0, 16'h3000 + 16'h100 * i, 16'h1800));
      offer_on_credit(make_prim(box, empty_view(), 16'h3000 + 16'h100 * i, new_tag()), 2 + c % 2, 1'b1);
      order(FENCE);
    end
  endtask

  // largest settled fine maximum of super-tile s, -1 while one is unknown
  function automatic int settled_maximum(int s);
    int highest = 0;
    for (int i = 0; i < 512; i++) begin
      int t = tile_index(i / 256, coarse_x(s, i / 16 % 16), coarse_y(s, i / 16 % 16));
      int f = i % 16;
      if (!tile_settled(t, core_cycle) || !shadow_known[t][f]) return -1;
      if (int'(shadow_fine[t][16 * f +: 16]) > highest) highest = int'(shadow_fine[t][16 * f +: 16]);
    end
    return highest;
  endfunction

  // one-step primitive inside super-tile s of view 0
  function automatic prim_t tile_prim(int s, int far);
    int x0 = 256 * (s % 8) + 96;
    int y0 = 256 * (s / 8) + 96;
    return make_prim(make_view(x0, x0 + 63, y0, y0 + 63, 0, 1), empty_view(), far, new_tag());
  endfunction

  // Coarse tile of super-tile s that takes its raise in the sweep. The
  // raises are spread over both views, all banks and two partitions of each
  // view for every line buffer line.
  function automatic void sweep_tile(int s, output int v, output int x, output int y);
    int k    = s / 8;
    int bank = k / 2;
    int part = (s % 8 + 3 * k) % 4;
    v = k % 2;
    x = 4 * (s % 8) + (part - bank + 4) % 4;
    y = 4 * (s / 8) + bank;
  endfunction

  task automatic clear_screen();
    for (int i = 0; i < COARSE_TILES; i++) begin
      int v = i % 2;
      int x = i / 2 % COARSE_SIDE;
      int y = i / (2 * COARSE_SIDE);
      send(2 * v + (x & 1), make_update(OP_CLEAR, x, y, 0, 0, 0));
    end
  endtask

  // Settled maxima reject anything beyond them. Call only 4096 cycles or
  // more after the last update, with every coarse tile cleared.
  task automatic reject_beyond_settled(string where);
    for (int s = 0; s < SUPER_TILES; s++) begin
      int highest = settled_maximum(s);
      if (highest < 0 || highest >= 16'hFFFE) fail($sformatf("%s: super-tile %0d is not settled", where, s));
      else offer(tile_prim(s, highest + 1), 1'b1);
    end
    order(FENCE);
  endtask

  // Every held maximum is raised by one, and then refreshed where a single
  // coarse tile holds its maximum.
  task automatic maxima_sweep();
    int highest [SUPER_TILES];
    int v;
    int x;
    int y;

    // a raise by one is seen at once
    foreach (highest[s]) begin
      highest[s] = settled_maximum(s);
      if (highest[s] < 0 || highest[s] >= 16'hFFFE) fail($sformatf("sweep: super-tile %0d is not known", s));
      sweep_tile(s, v, x, y);
      send(2 * v + (x & 1), make_update(OP_FINE, x, y, s % 16, highest[s] + 1, 0));
    end
    order(FENCE);
    foreach (highest[s]) offer(tile_prim(s, highest[s] + 1), 1'b0, 1'b1);
    order(FENCE);

    // Clears of depth 0 beside each raised tile start a refresh of every
    // super-tile, and a far raise of super-tile 0 ends each link's stream.
    foreach (highest[s]) begin
      sweep_tile(s, v, x, y);
      send(2 * (1 - v) + (x & 1), make_update(OP_CLEAR, x, y, 0, 0, 0));
    end
    send(0, make_update(OP_FINE, 2, 1, 5, 16'h8000, 0));
    send(1, make_update(OP_FINE, 1, 1, 6, 16'h8000, 0));
    send(2, make_update(OP_FINE, 2, 2, 9, 16'h8000, 0));
    send(3, make_update(OP_FINE, 3, 2, 10, 16'h8000, 0));
    order(FENCE, SETTLE_CYCLES);
    foreach (highest[s]) begin
      highest[s] = settled_maximum(s);
      if (highest[s] >= 0) offer(tile_prim(s, highest[s]), 1'b0, 1'b1);
    end
    reject_beyond_settled("after the sweep");
  endtask

  // Raise of one settled fine maximum in its 2-bit group k, the lower bits
  // kept. -1 when the value has no group below 3.
  function automatic int raised_value(int v, int x, int y, int f, int k);
    int t   = tile_index(v, x, y);
    int old = int'(shadow_fine[t][16 * f +: 16]);
    if (!shadow_known[t][f]) return -1;
    for (int i = 0; i < 8; i++) begin
      int group = (k + i) % 8;
      if ((old >> (2 * group) & 3) != 3) return old | 3 << (2 * group);
    end
    return -1;
  endfunction

  // Raises compared in every partition, bank and field, from the bank and
  // from the merged word, start no refresh. Needs a settled screen.
  task automatic raise_without_refresh();
    logic [31:0] count_before;
    order(REFRESHES);
    count_before = command_result;

    // bank reads, consecutive updates on other words
    for (int f = 0; f < 16; f++) begin
      for (int i = 0; i < 32; i++) begin
        int v     = i / 16;
        int p     = i / 4 % 4;
        int b     = i % 4;
        int x     = 4 * (i % 8) + (p - b + 4) % 4;
        int y     = 4 * (i / 8) + b;
        int value = raised_value(v, x, y, f, f + i);
        if (value < 0) fail($sformatf("raise: no raise left for view %0d tile %0d %0d field %0d", v, x, y, f));
        else send(2 * v + (x & 1), make_update(OP_FINE, x, y, f, value, 16'hFFFF));
      end
    end
    order(FENCE);

    // Each word takes its 16 fields back to back on one link of its view,
    // so that the later fields can read the merged word.
    for (int i = 0; i < 32; i++) begin
      int v = i / 16;
      int p = i / 4 % 4;
      int b = i % 4;
      int x = 4 * (i % 8) + (p - b + 4) % 4;
      int y = 16 + 4 * (i / 8) + b;
      for (int f = 0; f < 16; f++) begin
        int value = raised_value(v, x, y, f, 3 * f + i);
        if (value < 0) fail($sformatf("raise: no raise left for view %0d tile %0d %0d field %0d", v, x, y, f));
        else send(2 * v, make_update(OP_FINE, x, y, f, value, 16'hFFFF));
      end
    end
    order(FENCE, REFRESH_WAIT);

    order(REFRESHES);
    if (command_result != count_before) begin
      fail($sformatf("raises alone moved REFRESH_COUNT from %0d to %0d", count_before, command_result));
    end
  endtask

  // Every super-tile is raised once per round, on link (s + r) mod 4 in
  // round r, to a value above all earlier ones, and the held maxima are
  // probed once settled. Rounds r and r + 4 use one link for a super-tile
  // and their values share no set bit, so each bit of each link's raise is 0
  // in some held maximum under a settled probe.
  task automatic raise_every_bit();
    int levels [8] = '{16'h1111, 16'h2222, 16'h4444, 16'h5555, 16'h6EEE, 16'h8DDD, 16'h9BBB, 16'hAAAA};

    // settled screen at depth 0
    clear_screen();
    order(FENCE, SETTLE_CYCLES);
    reject_beyond_settled("after the clear");

    for (int r = 0; r < 8; r++) begin
      for (int s = 0; s < SUPER_TILES; s++) begin
        int c = (s + 5 * r) % 16;
        send((s + r) % 4, make_update(OP_FINE, coarse_x(s, c), coarse_y(s, c), (7 * s + r) % 16, levels[r], 0));
      end
      order(FENCE);

      // raise seen at once
      for (int s = 0; s < SUPER_TILES; s++) begin
        if (settled_maximum(s) != levels[r]) begin
          fail($sformatf("raise %04h: super-tile %0d has true maximum %0d", levels[r], s, settled_maximum(s)));
        end
        offer(tile_prim(s, levels[r]), 1'b0, 1'b1);
      end
      order(FENCE, SETTLE_CYCLES);

      reject_beyond_settled($sformatf("after the raises to %04h", levels[r]));
    end
  endtask

  task automatic test_visibility();
    order(CASE, .where("clear_all"));
    hold_core_reset(2 * CORE_RESET_MIN);
    order(LINK_UP);
    order(CASE, .where("visibility"));
    credit_edge_rounds(32);
    clear_screen();
    raise_edge_rounds(8);
    maxima_sweep();
    order(COUNTERS, .where("credit edge"));
  endtask

  task automatic test_registers();
    logic [31:0] expected;
    logic [31:0] refreshes;
    logic [31:0] control_words[] = '{32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'h0000_0002, 32'h0000_0001};
    view_t       box;

    // reset values and the whole address space
    order(STATUS);
    for (int addr = 0; addr < 256; addr++) begin
      if (addr == ADDR_STATUS) expected = 32'h1;
      else if (!fixed_value(8'(addr), expected)) expected = '0;
      expect_read(8'(addr), expected, "after reset");
    end

    // writes outside CONTROL change nothing
    for (int addr = 0; addr < 256; addr++) begin
      if (addr != ADDR_CONTROL) order(WRITE, addr, 32'hFFFF_FFFF);
    end
    for (int addr = 0; addr < 256; addr++) begin
      if (addr == ADDR_STATUS) expected = 32'h1;
      else if (!fixed_value(8'(addr), expected)) expected = '0;
      expect_read(8'(addr), expected, "after writes elsewhere");
    end

    // CONTROL keeps bit 0 alone
    foreach (control_words[i]) begin
      order(WRITE, ADDR_CONTROL, control_words[i]);
      expect_read(ADDR_CONTROL, control_words[i] & 32'h1, $sformatf("CONTROL written %08h", control_words[i]));
    end
    order(SETTLE);

    // super-tile 9 settles at 2000 in both views
    for (int c = 0; c < 16; c++) begin
      for (int v = 0; v < 2; v++) begin
        send(2 * v + (c % 2), make_update(OP_CLEAR, coarse_x(9, c), coarse_y(9, c), 0, 16'h2000, 16'h1000));
      end
    end
    order(FENCE);
    order(REFRESHED, 0, 0, "clears with refresh_enable 1");
    wait_core(SETTLE_CYCLES);
    box = make_view(300, 400, 300, 400, 16'h0800, 16'h0900);
    offer(make_prim(box, box, 16'h3000, new_tag()), 1'b1);
    offer(make_prim(box, box, 16'h2000, new_tag()));
    order(FENCE);

    // refresh_enable 0 stops refreshes
    order(WRITE, ADDR_CONTROL, 0);
    order(SETTLE);
    order(REFRESHES);
    refreshes = command_result;
    for (int c = 0; c < 16; c++) begin
      for (int v = 0; v < 2; v++) begin
        send(2 * v + (c % 2), make_update(OP_CLEAR, coarse_x(9, c), coarse_y(9, c), 0, 16'h0800, 16'h0400));
      end
    end
    order(FENCE, REFRESH_WAIT);
    box = make_view(260, 500, 270, 510, 16'h0300, 16'h0350);
    offer(make_prim(box, box, 16'h1800, new_tag()));
    order(FENCE);
    order(REFRESHES);
    if (command_result != refreshes) fail($sformatf("REFRESH_COUNT went from %0d to %0d with refresh_enable 0",
                                                    refreshes, command_result));

    // refresh_enable 1 again settles it at 0800
    order(WRITE, ADDR_CONTROL, 1);
    order(SETTLE);
    order(REFRESHED, 0, refreshes, "refresh_enable back to 1");
    wait_core(SETTLE_CYCLES);
    offer(make_prim(box, box, 16'h1800, new_tag()), 1'b1);
    order(FENCE);

    // a raise is seen by the next primitive and settles
    send(2, make_update(OP_CLEAR, coarse_x(9, 5), coarse_y(9, 5), 0, 16'h5000, 16'h4000));
    order(FENCE);
    offer(make_prim(box, empty_view(), 16'h1800, new_tag()), 1'b0, 1'b1);
    order(FENCE);
    wait_core(SETTLE_CYCLES);
    offer(make_prim(empty_view(), box, 16'h5001, new_tag()), 1'b1);
    offer(make_prim(empty_view(), box, 16'h5000, new_tag()), 1'b0, 1'b1);
    order(FENCE);

    // reserved operations are taken and dropped
    send(0, make_update(2'd2, coarse_x(9, 0), coarse_y(9, 0), 0, 16'h0000, 16'h0000));
    send(0, make_update(2'd3, coarse_x(9, 0), coarse_y(9, 0), 1, 16'h0000, 16'h0000));
    order(FENCE);
    offer(make_prim(make_view(256, 300, 256, 300, 16'h0700, 16'h0780), empty_view(), 0, new_tag()));
    order(FENCE);

    // counters after quiescence
    order(COUNTERS, .where("registers"));
    order(STATUS);
  endtask

  // --------------------------------------------------------------------------
  // core reset alone
  // --------------------------------------------------------------------------

  // A primitive, an update per link and a register read wait at release, so
  // each is offered in the first cycle after the reset ends.
  task automatic core_reset_with_accesses(int cycles, string where);
    logic [31:0] value;
    rst_core_n = 1'b0;
    repeat (cycles - 1) @(negedge clk_core);
    offer(open_prim(0, 2047));
    for (int l = 0; l < LINKS; l++) send(l, make_update(OP_CLEAR, 2 * (l % 2) + 1, 2 + l, 0, 16'h6000, 16'h5000));
    @(negedge clk_core);
    rst_core_n = 1'b1;
    fork
      begin
        reg_read(ADDR_ID, value);
        if (value != ID_VALUE) fail($sformatf("%s: ID reads %08h right after reset", where, value));
      end
      wait_link_up();
    join
    order(FENCE);
    order(COUNTERS, .where(where));
  endtask

  // wait for the named handshake at a falling edge
  task automatic wait_handshake(int kind);
    int   waited = 0;
    logic seen   = 1'b0;
    while (!seen && waited <= 2000) begin
      case (kind)
        1:       seen = prim_valid && prim_ready;
        2:       seen = upd_credit != '0;
        3:       seen = res_valid && res_ready;
        4:       seen = upd_valid != '0;
        default: seen = 1'b1;
      endcase
      if (!seen) begin
        @(negedge clk_core);
        waited++;
      end
    end
    if (!seen) fail($sformatf("handshake %0d never seen before the reset", kind));
  endtask

  // A refresh query still waiting for partition credits is lost at a core
  // reset. res_ready is held low so that tests, and the updates behind them,
  // fill the partitions before refresh_enable rises with super-tile 63
  // stale. Nothing is sent after the reset, so no refresh may complete.
  task automatic reset_with_query_waiting();
    order(WRITE, ADDR_CONTROL, 0);
    order(SETTLE);
    for (int c = 0; c < 4; c++) send(2 * (c % 2), make_update(OP_CLEAR, 28 + c, 28 + c, 0, 16'h1000, 16'h0800));
    order(FENCE);
    ready_pct = 0;
    order(OPEN_PRIMS, 48);
    wait_core(200);
    random_updates(96, 0, 7);
    wait_core(100);
    order(WRITE, ADDR_CONTROL, 1);
    order(SETTLE);
    wait_core(64);
    rst_core_n = 1'b0;
    for (int l = 0; l < LINKS; l++) link_queue[l].delete();
    repeat (CORE_RESET_MIN) @(negedge clk_core);
    rst_core_n = 1'b1;
    ready_pct = 100;
    order(LINK_UP);
    order(REFRESHES);
    if (command_result != 0) fail($sformatf("%0d refreshes after a core reset with no update", command_result));
    order(FENCE);
  endtask

  task automatic test_reset_core();
    int   kinds[]  = '{0, 1, 2, 3, 4, 0, 1, 3};
    int   writes[] = '{1, 2, 3, 2};
    order(STORE, 8);

    // mid-traffic, in the cycle of each kind of handshake
    foreach (kinds[i]) begin
      order(TRAFFIC, 150, 300);
      wait_core(10 + int'($urandom_range(50)));
      wait_handshake(kinds[i]);
      core_reset_with_accesses(i == 5 ? 5 * CORE_RESET_MIN : CORE_RESET_MIN, $sformatf("core reset %0d", i));
      order(STORE, 12);
    end

    // The core must run with the register's word after one, two and three
    // writes, and after two writes that follow a register reset.
    foreach (writes[i]) begin
      if (i == 3) hold_reg_reset(REG_RESET_MIN);
      for (int w = 0; w < writes[i]; w++) order(WRITE, ADDR_CONTROL, i == 2 && w == 2);
      order(SETTLE);
      hold_core_reset(CORE_RESET_MIN);
      order(LINK_UP);
      order(PROBE, control_value[0], 0, $sformatf("%0d CONTROL writes%s", writes[i], i == 3 ? " after a register reset" : ""));
    end
    reset_with_query_waiting();
    order(COUNTERS, .where("core reset"));
  endtask

  // --------------------------------------------------------------------------
  // register reset alone
  // --------------------------------------------------------------------------

  // A read held through a register reset is performed at release and
  // returns 0 before the first snapshot. The request stays up until a
  // snapshot with nonzero counts has arrived, and reg_rdata must hold.
  task automatic reads_before_snapshot();
    logic [7:0]  addresses[] = '{ADDR_STATUS, ADDR_PRIMS, ADDR_REJECTS, ADDR_STEPS, ADDR_UPDATES, ADDR_REFRESHES};
    logic [31:0] value;
    int          waited;
    order(FENCE);
    if (epoch_prims == 0 || epoch_updates == 0) fail("no counts to hide before the first snapshot");
    foreach (addresses[i]) begin
      while (reg_busy) @(negedge clk_reg);
      reg_busy = 1'b1;
      @(negedge clk_reg);
      reg_write = 1'b0;
      reg_addr  = addresses[i];
      reg_req   = 1'b1;
      hold_reg_reset(REG_RESET_MIN);
      waited = 0;
      while (!reg_ack && waited <= REG_TIMEOUT) begin
        @(negedge clk_reg);
        waited++;
      end
      if (reg_rdata != '0) fail($sformatf("address %02h reads %08h before the first snapshot", reg_addr, reg_rdata));
      repeat (SNAPSHOT_FRESH) @(negedge clk_reg);
      finish_access(value);
    end
    order(COUNTERS, .where("reads before the first snapshot"));
  endtask

  task automatic test_reset_reg();
    logic [31:0] value;
    logic [31:0] refreshes;
    int unsigned prims;
    order(STORE, 8);

    for (int i = 0; i < 6; i++) begin
      // CONTROL 0 and a stale super-tile before the reset
      order(WRITE, ADDR_CONTROL, 0);
      order(SETTLE);
      order(REFRESHES);
      refreshes = command_result;
      for (int c = 0; c < 4; c++) send(2 * (c % 2) + 1, make_update(OP_CLEAR, 28 + c, 28 + c, 0, 16'h1800, 16'h0800));
      order(FENCE);

      // reset in mid-traffic while a read is open, the request held through it
      order(TRAFFIC, 200, 150);
      wait_core(int'($urandom_range(100)));
      while (reg_busy) @(negedge clk_reg);
      reg_busy = 1'b1;
      @(negedge clk_reg);
      reg_write = 1'b0;
      reg_addr  = i % 2 == 0 ? ADDR_ID : ADDR_CONTROL;
      reg_req   = 1'b1;
      repeat (i / 2) @(negedge clk_reg);
      prims = epoch_prims;
      hold_reg_reset(i == 3 ? 3 * REG_RESET_MIN : REG_RESET_MIN);
      if (prim_queue.size() > 0 && epoch_prims == prims) fail($sformatf("register reset %0d stopped the primitive port", i));
      finish_access(value);
      if (value != (i % 2 == 0 ? ID_VALUE : CONTROL_RESET)) begin
        fail($sformatf("register reset %0d: the read held through the reset returns %08h", i, value));
      end

      // reset at minimum length with a read raised at release
      while (reg_busy) @(negedge clk_reg);
      reg_busy = 1'b1;
      @(negedge clk_reg);
      rst_reg_n = 1'b0;
      repeat (REG_RESET_MIN) @(negedge clk_reg);
      rst_reg_n         = 1'b1;
      reg_write         = 1'b0;
      reg_addr          = ADDR_CONTROL;
      reg_req           = 1'b1;
      control_value     = CONTROL_RESET;
      control_ack_cycle = reg_cycle;
      finish_access(value);
      if (value != CONTROL_RESET) fail($sformatf("register reset %0d: CONTROL reads %08h right after release", i, value));

      // the core runs on and takes the reset word
      order(FENCE);
      order(COUNTERS, .where($sformatf("register reset %0d", i)));
      order(REFRESHED, 0, refreshes, $sformatf("register reset %0d", i));
    end
    reads_before_snapshot();
    order(STORE, 8);
  endtask

  // --------------------------------------------------------------------------
  // resets across the control and snapshot crossings
  // --------------------------------------------------------------------------

  // The crossing rounds run freely and cannot be seen at the ports, so each
  // reset is placed one core cycle later after a CONTROL write, over more
  // than a round length.
  task automatic test_reset_crossing();
    logic [31:0] refreshes;
    for (int offset = 0; offset < CROSSING_OFFSETS; offset++) begin
      order(WRITE, ADDR_CONTROL, offset % 2);
      wait_core(offset);
      hold_core_reset(CORE_RESET_MIN);
      order(LINK_UP);
      order(PROBE, offset % 2, 0, $sformatf("core reset %0d cycles after a CONTROL write", offset));
      if (offset % 8 == 0) order(COUNTERS, .where($sformatf("core reset at offset %0d", offset)));
    end

    for (int offset = 0; offset < 2 * REG_ROUND; offset++) begin
      order(WRITE, ADDR_CONTROL, 0);
      order(SETTLE);
      order(REFRESHES);
      refreshes = command_result;
      for (int c = 0; c < 4; c++) send(2 * (c % 2), make_update(OP_CLEAR, 28 + c, 28 + c, 0, 16'h1800, 16'h0800));
      order(FENCE);
      repeat (offset) @(negedge clk_reg);
      hold_reg_reset(REG_RESET_MIN);
      order(PROBE, 1, refreshes, $sformatf("register reset at offset %0d", offset));
      expect_read(ADDR_CONTROL, CONTROL_RESET, "after a register reset");
    end

    for (int offset = 0; offset < 2 * REG_ROUND; offset++) begin
      @(negedge clk_reg);
      fork
        hold_reg_reset(REG_RESET_MIN);
        begin
          wait_core(offset);
          hold_core_reset(CORE_RESET_MIN);
        end
      join
      order(LINK_UP);
      order(PROBE, 1, 0, $sformatf("both resets, core %0d cycles later", offset));
      order(REFRESHES);
      refreshes = command_result;
      order(WRITE, ADDR_CONTROL, 0);
      order(SETTLE);
      order(PROBE, 0, refreshes, $sformatf("CONTROL 0 after both resets at offset %0d", offset));
    end
    order(STORE, 8);
  endtask

  // --------------------------------------------------------------------------
  // both resets at minimum length
  // --------------------------------------------------------------------------

  always @(posedge upd_link_up) link_up_time = $realtime;

  // The register side releases its logic four regclk edges after rst_reg_n
  // rises and sends its first control word at the fifth. A core reset
  // together with it must wait for that word, whatever the register side
  // held before.
  task automatic check_control_wait(string where);
    if (link_up_time < reg_release_time + 4 * reg_period) begin
      fail($sformatf("%s: upd_link_up rose %0.1f ns after rst_reg_n, before the register side's first control word",
                     where, link_up_time - reg_release_time));
    end
  endtask

  // Run with a random start state: both resets at minimum length from time
  // zero, then again in mid-traffic.
  task automatic test_reset_start();
    logic [31:0] expected;
    fork
      begin
        repeat (CORE_RESET_MIN) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (REG_RESET_MIN) @(negedge clk_reg);
        rst_reg_n        = 1'b1;
        reg_release_time = $realtime;
      end
    join
    order(LINK_UP);
    check_control_wait("first reset");
    order(STATUS);
    for (int addr = 0; addr <= ADDR_REFRESHES; addr += 4) begin
      if (addr == ADDR_STATUS) expected = 32'h1;
      else if (!fixed_value(8'(addr), expected)) expected = '0;
      expect_read(8'(addr), expected, "after the first reset");
    end

    // whatever the store holds, open primitives have fixed results
    order(OPEN_PRIMS, 40);
    order(FENCE);
    order(STORE, 20);

    for (int i = 0; i < 4; i++) begin
      order(TRAFFIC, 60, 200);
      wait_core(int'($urandom_range(150)));
      wait_handshake(i % 4 + 1);
      fork
        hold_reg_reset(REG_RESET_MIN);
        core_reset_with_accesses(CORE_RESET_MIN, $sformatf("both resets %0d", i));
      join
      check_control_wait($sformatf("both resets %0d", i));
      order(STATUS);
      order(STORE, 12);
    end
    order(TRAFFIC, 60, 200);
    wait_core(int'($urandom_range(150)));
    hold_core_reset(CORE_RESET_MIN);
    order(LINK_UP);
    hold_reg_reset(REG_RESET_MIN);
    order(STORE, 12);
    order(COUNTERS, .where("random start"));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    errors              = 0;
    core_cycle          = 0;
    reg_cycle           = 0;
    core_reset_edges    = 0;
    reg_reset_edges     = 0;
    core_reset_sampled  = 1'b1;
    step_index          = 0;
    res_stalled         = 1'b0;
    quiet_count         = 0;
    link_up_sampled     = 1'b0;
    exp_active          = 1'b0;
    settle_pending      = 1'b0;
    exp_index           = 0;
    reg_busy            = 1'b0;
    ack_sampled         = 1'b0;
    req_sampled         = 1'b0;
    reg_settled         = 1'b0;
    rdata_sampled       = '0;
    control_value       = CONTROL_RESET;
    next_tag            = 0;
    fig_prims           = 0;
    fig_prim_cycles     = 0;
    fig_tiles           = 0;
    fig_tile_cycles     = 0;
    fig_busy_tiles      = 0;
    fig_busy_cycles     = 0;
    fig_latency         = 0;
    fig_min_latency     = '1;
    fig_stream_latency  = 0;
    control_ack_cycle   = 0;
    reg_high_edges      = 0;
    core_release_time   = 0;
    reg_release_time    = 0;
    link_up_time        = 0;
    bring_up_bound      = 1'b0;
    bring_up_open       = 1'b0;
    fig_latency_samples = 0;
    prim_gap_pct        = 0;
    link_gap_pct        = 0;
    ready_pct           = 100;
    for (int l = 0; l < LINKS; l++) begin
      link_credits[l]    = 0;
      initial_credits[l] = 0;
      link_queue[l].delete();
    end
    prim_queue.delete();
    start_core_period();
    open_segment();

    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    prim_valid = 1'b0;
    prim_data  = '0;
    res_ready  = 1'b0;
    upd_valid  = '0;
    for (int l = 0; l < LINKS; l++) upd_data[l] = '0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.937;
    if (!$value$plusargs("reg_period_ns=%f", reg_period)) reg_period = 10.0;
    void'($urandom(seed));

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(1.0 + 0.01 * $urandom_range(700));
        forever #(reg_period / 2.0) clk_reg = ~clk_reg;
      end
      begin
        #(1.0e6);
        fail("watchdog: the test did not finish within 1 ms");
        finish_bench();
      end
    join_none

    $display("bench %s: seed %0d, core period %0.3f ns, register period %0.3f ns", test_name, seed, core_period, reg_period);
    if (test_name == "reset_start") begin
      test_reset_start();
    end else begin
      power_on();
      case (test_name)
        "workload":       test_workload();
        "random":         test_random();
        "visibility":     test_visibility();
        "refresh": begin
          order(CASE, .where("refresh"));
          order(CASE, .where("lower_fields"));
          raise_without_refresh();
        end
        "review_r1":      order(CASE, .where("review_r1"));
        "raise_links": begin
          order(CASE, .where("raise_links"));
          raise_every_bit();
        end
        "registers":      test_registers();
        "reset_core":     test_reset_core();
        "reset_reg":      test_reset_reg();
        "reset_crossing": test_reset_crossing();
        default:          fail({"unknown test ", test_name});
      endcase
    end
    finish_bench();
  end

endmodule
