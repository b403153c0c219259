// ============================================================================
// hzc_link_queue.sv : update link queue and credit return
// ============================================================================

module hzc_link_queue
  import hzc_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_port_n,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             link_up,
  input  logic             upd_valid,
  input  logic [UPD_W-1:0] upd_data,
  output logic             upd_credit,
  output logic             head_valid,
  output logic             occupied,
  output logic [UPD_W-1:0] head_data,
  input  logic             head_pop
);

  // ==========================================================================
  // Capture at the pins
  // ==========================================================================

  // Each port bit feeds one flop and nothing else, so the capture register
  // can stand at the channel end with only the pin wire in front of it.
  logic             capture_valid;
  logic [UPD_W-1:0] capture_data;

  always_ff @(posedge clk_core) begin
    if (!rst_port_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= upd_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    capture_data <= upd_data;
  end

  // ==========================================================================
  // Queue
  // ==========================================================================

  logic [3:0] count;

  hzc_top_fifo #(
    .WIDTH   (UPD_W),
    .DEPTH   (UPD_LINK_DEPTH),
    .PTR_W   (3),
    .COUNT_W (4)
  ) u_queue (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (capture_valid),
    .push_data (capture_data),
    .pop       (head_pop),
    .count     (count),
    .head      (head_data)
  );

  assign head_valid = count != 4'd0;

  // A head can only be present in a cycle after one was present or an
  // entry was pushed, so this flag covers every cycle with a head.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      occupied <= 1'b0;
    end else begin
      occupied <= head_valid | capture_valid;
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [3:0] initial_credits;
  logic       initial_due;
  logic       credit_due;

  // A freed entry takes the pulse slot first, and the initial credits wait
  // for an idle cycle, so no pulse is lost when the two meet.
  assign initial_due = link_up & (initial_credits != 4'd0);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      initial_credits <= 4'(UPD_LINK_DEPTH);
    end else if (initial_due && !head_pop) begin
      initial_credits <= initial_credits - 4'd1;
    end
  end

  // The pulse is registered at the queue and again at the pin. Both stages
  // reset with the port, so no pulse leaves while the logic is in reset.
  always_ff @(posedge clk_core) begin
    if (!rst_port_n) begin
      credit_due <= 1'b0;
      upd_credit <= 1'b0;
    end else begin
      credit_due <= head_pop | initial_due;
      upd_credit <= credit_due;
    end
  end

endmodule
