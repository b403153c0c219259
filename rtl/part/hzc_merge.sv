// ============================================================================
// hzc_merge.sv : shared update merge unit and coarse maximum
// ============================================================================

module hzc_merge
  import hzc_pkg::*;
  import hzc_part_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          issue,
  input  update_t                       head,

  input  logic [BANKS-1:0][WORD_W-1:0]  read_data,
  output logic [WORD_W-1:0]             merged,
  output logic [BANKS-1:0]              write_slot,
  output logic [TILE_W-1:0]             write_tile,

  output logic                          lower_valid,
  output logic [TILE_W-1:0]             lower_tile,

  output logic                          coarse_push,
  output coarse_op_t                    coarse_op
);

  function automatic logic [DEPTH_W-1:0] larger(
    input logic [DEPTH_W-1:0] left,
    input logic [DEPTH_W-1:0] right
  );
    return (left > right) ? left : right;
  endfunction

  localparam int SOURCES   = BANKS + 1;
  localparam int QUARTERS  = 4;
  localparam int QUARTER_W = DEPTH_W / QUARTERS;

  logic                                 address_valid;
  update_t                              address_op;
  logic                                 merge_valid;
  update_t                              merge_op;
  logic                                 merge_forward;
  logic [BANKS-1:0]                     merge_source;
  logic                                 merge_fine;
  logic                                 merge_clear;
  logic [FINE_PER_WORD-1:0]             merge_field;
  logic                                 merge_writes;
  logic                                 forward_next;
  logic                                 write_valid;
  update_t                              write_op;
  logic                                 tree_valid;
  update_t                              tree_op;
  logic [3:0][DEPTH_W-1:0]              group_max;

  logic [SOURCES-1:0][FINE_PER_WORD-1:0][DEPTH_W-1:0] source_word;
  logic [SOURCES-1:0]                                 source_select;
  logic [FINE_PER_WORD-1:0][DEPTH_W-1:0]              new_word;
  logic [FINE_PER_WORD-1:0][DEPTH_W-1:0]              merged_fields;
  logic [FINE_PER_WORD-1:0]                           select_clear;
  logic [FINE_PER_WORD-1:0][QUARTERS-1:0]             select_field;
  logic [FINE_PER_WORD-1:0][DEPTH_W-1:0]              field_maximum;

  // The old word, the field compares and the write selects stay as named
  // nets, so that ECO 1 can gate each select with its field's compare in the
  // netlist.
  (* keep *) logic [FINE_PER_WORD-1:0][DEPTH_W-1:0]   old_word;
  (* keep *) logic [FINE_PER_WORD-1:0]                below;
  (* keep *) logic [FINE_PER_WORD-1:0][QUARTERS-1:0]  write_select;

  logic [FINE_PER_WORD-1:0]             lower_fields;
  logic                                 lower_clear;
  logic [3:0][DEPTH_W-1:0]              next_group_max;

  // ---------------------------------------------------------------- stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      merge_valid   <= 1'b0;
      write_valid   <= 1'b0;
      tree_valid    <= 1'b0;
      lower_fields  <= '0;
      lower_clear   <= 1'b0;
    end else begin
      address_valid <= issue;
      merge_valid   <= address_valid;
      write_valid   <= merge_valid;
      tree_valid    <= write_valid;
      lower_fields  <= {FINE_PER_WORD{merge_valid && merge_fine}} & merge_field & below;
      lower_clear   <= merge_valid && merge_clear;
    end
  end

  assign forward_next = merge_writes && merge_op.bank == address_op.bank && merge_op.tile == address_op.tile;

  always_ff @(posedge clk) begin
    address_op    <= head;
    merge_op      <= address_op;
    merge_forward <= forward_next;
    merge_fine    <= address_op.op == OP_FINE;
    merge_clear   <= address_op.op == OP_CLEAR;
    for (int b = 0; b < BANKS; b++) begin
      merge_source[b] <= !forward_next && address_op.bank == 2'(b);
    end
    for (int f = 0; f < FINE_PER_WORD; f++) begin
      merge_field[f] <= address_op.field == 4'(f);
    end
    write_op      <= merge_op;
    tree_op       <= write_op;
    group_max     <= next_group_max;
    lower_tile    <= merge_op.tile;
  end

  // ---------------------------------------------------------------- write select registers
  // Each quarter of a field has its own select register and gate, so that the
  // ECO gate on a select drives four bits. The copies carry keep because
  // synthesis would otherwise merge registers with the same input.
  for (genvar f = 0; f < FINE_PER_WORD; f++) begin : g_select
    (* keep *) always_ff @(posedge clk) begin
      select_clear[f] <= address_op.op == OP_CLEAR;
    end

    for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
      (* keep *) always_ff @(posedge clk) begin
        select_field[f][q] <= address_op.field == 4'(f);
      end
    end
  end

  // ---------------------------------------------------------------- new maximum copies
  // Each field compares and writes from its own copy of the new maximum. One
  // register drove about 176 loads a bit through a buffer tree, which gave
  // below[f] its latest arrival and left the ECO 1 gate 107 ps short of its
  // reserve (run 039). The copies carry keep for the same reason as the
  // selects.
  for (genvar f = 0; f < FINE_PER_WORD; f++) begin : g_maximum
    (* keep *) always_ff @(posedge clk) begin
      field_maximum[f] <= address_op.maximum;
    end
  end

  // ---------------------------------------------------------------- merge
  // The merged-word register holds the only pending write of the partition,
  // because a merged word is always written in the next cycle. It drives the
  // write data of all four banks and is the forwarding source for any read
  // of the same word issued one cycle after the merging read.
  assign merge_writes = merge_valid && !merge_op.op[1];

  assign source_word   = {merged, read_data};
  assign source_select = {merge_forward, merge_source};

  always_comb begin
    old_word = '0;
    for (int s = 0; s < SOURCES; s++) begin
      old_word = old_word | (source_select[s] ? source_word[s] : '0);
    end
  end

  // ---------------------------------------------------------------- field compares
  // Each field is compared with all five word sources and the source is
  // picked after the compares, to keep the word select off the path from the
  // SRAM outputs to below[f]. below is the carry out of old + ~maximum. The
  // tree nodes are kept as nets in alternating polarity, so that a level can
  // map to a single inverting gate, because synthesis sees no late arrival at
  // the SRAM outputs and would otherwise build a ripple chain.
  for (genvar f = 0; f < FINE_PER_WORD; f++) begin : g_field
    (* keep *) logic [SOURCES-1:0] source_below;
    (* keep *) logic [1:0]         below_group;

    for (genvar s = 0; s < SOURCES; s++) begin : g_source
      logic [DEPTH_W-1:0]     carry_1;
      logic [DEPTH_W-1:0]     pass_1;
      (* keep *) logic [7:0]  carry_2_n;
      (* keep *) logic [7:1]  pass_2_n;
      (* keep *) logic [3:0]  carry_4;
      (* keep *) logic [3:1]  pass_4;
      (* keep *) logic [1:0]  carry_8_n;
      (* keep *) logic        pass_8_n;

      assign carry_1 = source_word[s][f] & ~field_maximum[f];
      assign pass_1  = source_word[s][f] | ~field_maximum[f];

      for (genvar k = 0; k < 8; k++) begin : g_pair
        assign carry_2_n[k] = !(carry_1[2*k+1] || (pass_1[2*k+1] && carry_1[2*k]));
        if (k > 0) begin : g_pass
          assign pass_2_n[k] = !(pass_1[2*k+1] && pass_1[2*k]);
        end
      end

      for (genvar k = 0; k < 4; k++) begin : g_quad
        assign carry_4[k] = !(carry_2_n[2*k+1] && (pass_2_n[2*k+1] || carry_2_n[2*k]));
        if (k > 0) begin : g_pass
          assign pass_4[k] = !(pass_2_n[2*k+1] || pass_2_n[2*k]);
        end
      end

      for (genvar k = 0; k < 2; k++) begin : g_octet
        assign carry_8_n[k] = !(carry_4[2*k+1] || (pass_4[2*k+1] && carry_4[2*k]));
      end

      assign pass_8_n        = !(pass_4[3] && pass_4[2]);
      assign source_below[s] = !(carry_8_n[1] && (pass_8_n || carry_8_n[0]));
    end

    // The source select is split over two kept groups, so that below[f] is
    // driven by one gate and keeps its name through buffer removal.
    assign below_group[0] = |(source_select[2:0] & source_below[2:0]);
    assign below_group[1] = |(source_select[4:3] & source_below[4:3]);
    assign below[f]       = below_group[0] || below_group[1];

    // Field write per quarter
    for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
      localparam int FIRST = q * QUARTER_W;

      assign write_select[f][q]               = select_clear[f] || select_field[f][q];
      assign new_word[f][FIRST +: QUARTER_W] = write_select[f][q] ? field_maximum[f][FIRST +: QUARTER_W]
                                                                  : old_word[f][FIRST +: QUARTER_W];
    end
  end

  // Lowering is kept per field and reduced after the register.
  assign lower_valid = lower_clear || |lower_fields;

  hzc_gated_register #(
    .WIDTH (WORD_W)
  ) u_merged (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (merge_writes),
    .d       (new_word),
    .q       (merged)
  );

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_slot[b] = merge_writes && merge_op.bank == 2'(b);
    end
  end

  assign write_tile = merge_op.tile;

  // ---------------------------------------------------------------- coarse maximum
  // The sixteen-way maximum is split over the write cycle and the next one,
  // four fields to one per group in the first.
  assign merged_fields = merged;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      next_group_max[g] = larger(larger(merged_fields[4*g], merged_fields[4*g+1]),
                                 larger(merged_fields[4*g+2], merged_fields[4*g+3]));
    end
  end

  assign coarse_push       = tree_valid;
  assign coarse_op.op      = tree_op.op;
  assign coarse_op.tile    = tree_op.tile;
  assign coarse_op.bank    = tree_op.bank;
  assign coarse_op.maximum = larger(larger(group_max[0], group_max[1]), larger(group_max[2], group_max[3]));
  assign coarse_op.minimum = tree_op.minimum;
  assign coarse_op.mark    = tree_op.mark;

endmodule
