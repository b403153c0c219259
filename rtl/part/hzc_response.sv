// ============================================================================
// hzc_response.sv : in-order response assembly and output register
// ============================================================================

module hzc_response
  import hzc_pkg::*;
  import hzc_part_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  port_rst_n,
  input  logic                                  scan_en,
  input  logic                                  credit,

  input  logic                                  head_valid,
  input  logic                                  head_idle,
  input  logic [POINTER_W-1:0]                  read_pointer,
  input  logic [BANKS-1:0][POINTER_W-1:0]       bank_pointer,
  input  logic [POINTER_W-1:0]                  coarse_pointer,

  input  logic [BANKS-1:0]                      bank_part_valid,
  input  logic [BANKS-1:0][FINE_PER_WORD-1:0]   bank_part_mask,
  input  logic                                  coarse_part_valid,
  input  logic [BANKS-1:0]                      coarse_part_accept,

  output logic                                  respond,
  output logic                                  consume,
  output logic                                  rsp_valid,
  output logic [RSP_W-1:0]                      rsp_data
);

  logic [2:0]       credits;
  logic             passed;
  logic             complete;
  logic [RSP_W-1:0] assembled;

  // ---------------------------------------------------------------- readiness
  // An idle request may leave once every memory pointer has moved past it,
  // which keeps the pointers inside the occupied part of the ring.
  always_comb begin
    passed = coarse_pointer != read_pointer;
    for (int b = 0; b < BANKS; b++) begin
      passed = passed && bank_pointer[b] != read_pointer;
    end
  end

  assign complete = &bank_part_valid && coarse_part_valid;
  assign respond  = head_valid && credits != '0 && (head_idle ? passed : complete);
  assign consume  = respond && !head_idle;

  // ---------------------------------------------------------------- credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + 3'(credit) - 3'(respond);
    end
  end

  // ---------------------------------------------------------------- output registers
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= respond;
    end
  end

  assign assembled = head_idle ? '0 : {coarse_part_accept, bank_part_mask};

  hzc_gated_register #(
    .WIDTH (RSP_W)
  ) u_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (respond),
    .d       (assembled),
    .q       (rsp_data)
  );

endmodule
