// ============================================================================
// hzc_bank.sv : depth bank with compare lanes and answer queue
// ============================================================================

module hzc_bank
  import hzc_pkg::*;
  import hzc_part_pkg::*;
#(
  parameter int LANES = 16,
  parameter int BANK  = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [1:0]                part_index,

  input  logic                      candidate_valid,
  input  logic                      candidate_idle,
  input  logic [TILE_W-1:0]         candidate_tile,
  input  logic                      blocked,
  output logic [POINTER_W-1:0]      pointer,

  output logic [INDEX_W-1:0]        detail_index,
  input  logic [DEPTH_W-1:0]        detail_zmin,
  input  logic [BOX_W-1:0]          detail_box,

  input  logic                      update_read,
  input  logic [TILE_W-1:0]         update_tile,
  input  logic                      write_slot,
  input  logic [TILE_W-1:0]         write_tile,
  input  logic [WORD_W-1:0]         merged,
  output logic [WORD_W-1:0]         read_data,

  input  logic                      consume,
  output logic                      part_valid,
  output logic [FINE_PER_WORD-1:0]  part_mask
);

  localparam int PASSES = (FINE_PER_WORD + LANES - 1) / LANES;
  localparam int SECOND = FINE_PER_WORD - LANES;
  localparam logic [1:0] ROW = 2'(BANK);

  logic                                  skip;
  logic                                  test_read;
  logic                                  lanes_free;
  logic [RESERVE_W-1:0]                  reserved;

  logic                                  ram_enable;
  logic                                  ram_write;
  logic [TILE_W-1:0]                     ram_address;

  logic                                  address_test;
  logic [INDEX_W-1:0]                    address_index;
  logic [1:0]                            column;
  logic [3:0]                            column_in;
  logic [3:0]                            row_in;
  logic [FINE_PER_WORD-1:0]              box_mask;

  logic                                  compare_test;
  logic [FINE_PER_WORD-1:0]              compare_forward;
  logic [DEPTH_W-1:0]                    compare_zmin;
  logic [FINE_PER_WORD-1:0]              compare_box;
  logic [FINE_PER_WORD-1:0][DEPTH_W-1:0] word;

  logic                                  answer_valid;
  logic [FINE_PER_WORD-1:0]              answer;
  logic                                  answer_empty;
  logic [FINE_PER_WORD-1:0]              answer_head;

  // ---------------------------------------------------------------- slot choice
  // A merged word of this bank is written in the cycle after its merge, so
  // that slot is closed to reads. Idle requests pass without a slot.
  assign skip      = candidate_valid && candidate_idle && !blocked;
  assign test_read = candidate_valid
                  && !candidate_idle
                  && !blocked
                  && !write_slot
                  && lanes_free
                  && reserved != RESERVE_W'(ANSWER_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer    <= '0;
      reserved   <= '0;
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
    end else begin
      pointer    <= pointer + POINTER_W'(skip || test_read);
      reserved   <= reserved + RESERVE_W'(test_read) - RESERVE_W'(consume);
      ram_enable <= write_slot || update_read || test_read;
      ram_write  <= write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (write_slot) begin
      ram_address <= write_tile;
    end else if (update_read) begin
      ram_address <= update_tile;
    end else begin
      ram_address <= candidate_tile;
    end
  end

  hzc_bank_ram u_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (merged),
    .read_data  (read_data)
  );

  // ---------------------------------------------------------------- address stage
  // Coarse column (p - b) mod 4 and row b of this bank inside the super-tile.
  assign detail_index = address_index;
  assign column       = part_index - ROW;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      column_in[k] = detail_box[3:0] <= {column, 2'(k)} && {column, 2'(k)} <= detail_box[7:4];
      row_in[k]    = detail_box[11:8] <= {ROW, 2'(k)} && {ROW, 2'(k)} <= detail_box[15:12];
    end
    for (int f = 0; f < FINE_PER_WORD; f++) begin
      box_mask[f] = column_in[f % 4] && row_in[f / 4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_test <= 1'b0;
      compare_test <= 1'b0;
    end else begin
      address_test <= test_read;
      compare_test <= address_test;
    end
  end

  always_ff @(posedge clk) begin
    address_index <= pointer[INDEX_W-1:0];
    compare_zmin  <= detail_zmin;
    compare_box   <= box_mask;
  end

  // Each field has its own copy of the forward select beside its lane. One
  // register drove all 256 select bits and set the partition's worst setup
  // path (run 035). The copies carry keep because synthesis would otherwise
  // merge registers with the same input.
  for (genvar f = 0; f < FINE_PER_WORD; f++) begin : g_forward
    (* keep *) always_ff @(posedge clk) begin
      compare_forward[f] <= write_slot && write_tile == ram_address;
    end
  end

  // ---------------------------------------------------------------- compare lanes
  always_comb begin
    for (int f = 0; f < FINE_PER_WORD; f++) begin
      word[f] = compare_forward[f] ? merged[DEPTH_W*f +: DEPTH_W] : read_data[DEPTH_W*f +: DEPTH_W];
    end
  end

  if (PASSES == 1) begin : g_one_pass

    assign lanes_free   = 1'b1;
    assign answer_valid = compare_test;

    always_comb begin
      for (int f = 0; f < FINE_PER_WORD; f++) begin
        answer[f] = compare_box[f] && compare_zmin <= word[f];
      end
    end

  end else begin : g_two_passes

    // The upper fields are held for the second pass, so the bank may read
    // for an update in the cycle between the passes of a test.
    logic                                 second_valid;
    logic [SECOND-1:0][DEPTH_W-1:0]       second_fields;
    logic [DEPTH_W-1:0]                   second_zmin;
    logic [SECOND-1:0]                    second_box;
    logic [LANES-1:0]                     first_mask;
    logic [LANES-1:0]                     lane_mask;
    logic [DEPTH_W-1:0]                   lane_zmin;

    assign lanes_free   = !address_test;
    assign answer_valid = second_valid;
    assign lane_zmin    = second_valid ? second_zmin : compare_zmin;

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      logic [DEPTH_W-1:0] field;
      logic               covered;

      if (i < SECOND) begin : g_shared
        assign field  = second_valid ? second_fields[i] : word[i];
        assign covered = second_valid ? second_box[i] : compare_box[i];
      end else begin : g_first
        assign field  = word[i];
        assign covered = compare_box[i];
      end

      assign lane_mask[i] = covered && lane_zmin <= field;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_valid <= 1'b0;
      end else begin
        second_valid <= compare_test;
      end
    end

    always_ff @(posedge clk) begin
      second_fields <= word[FINE_PER_WORD-1:LANES];
      second_zmin   <= compare_zmin;
      second_box    <= compare_box[FINE_PER_WORD-1:LANES];
      first_mask    <= lane_mask;
    end

    assign answer = {lane_mask[SECOND-1:0], first_mask};

  end

  // ---------------------------------------------------------------- answer queue
  // An answer that arrives for the response being sent bypasses the queue.
  hzc_fifo #(
    .WIDTH (FINE_PER_WORD),
    .DEPTH (ANSWER_DEPTH)
  ) u_answers (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (answer_valid && !(consume && answer_empty)),
    .push_data (answer),
    .pop       (consume && !answer_empty),
    .empty     (answer_empty),
    .head      (answer_head)
  );

  assign part_valid = !answer_empty || answer_valid;
  assign part_mask  = answer_empty ? answer : answer_head;

endmodule
