module kd_pairing #(
  parameter int STATES = 16
) (
  input  logic                   clock,
  input  logic                   clock_div2,
  input  logic                   reset_in,
  input  logic                   reset_div2,
  // an abort only excuses the framing check below, for marks of the aborted pass still in the bank
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   abort,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [STATES*24-1:0]   metrics,
  input  logic                   metric_valid,
  input  logic                   metric_first,
  output logic [STATES*4*13-1:0] branch,
  output logic                   branch_valid,
  output logic                   branch_first
);

  // metrics one sample late
  // the register takes every sample, so at each ck_div2 edge it holds the even sample while the
  // bank output holds the odd one
  logic [STATES*24-1:0] even;
  logic                 even_valid;
  logic                 even_first;

  always_ff @(posedge clock) begin
    even <= metrics;
  end

  always_ff @(posedge clock) begin
    if (reset_in) begin
      even_valid <= 1'b0;
      even_first <= 1'b0;
    end else begin
      even_valid <= metric_valid;
      even_first <= metric_first;
    end
  end

  // radix-4 branch metrics
  always_ff @(posedge clock_div2) begin
    for (int s = 0; s < STATES; s++) begin
      for (int q = 0; q < 4; q++) begin
        // state after the first bit is {s, u1} without its oldest bit
        branch[(4*s+q)*13 +: 13] <= 13'(even[24*s + 12*(q/2) +: 12])
                                  + 13'(metrics[24*((2*s + q/2) % STATES) + 12*(q%2) +: 12]);
      end
    end
  end

  always_ff @(posedge clock_div2) begin
    if (reset_div2) begin
      branch_valid <= 1'b0;
      branch_first <= 1'b0;
    end else begin
      branch_valid <= even_valid;
      branch_first <= even_first;
    end
  end

  // index 0 of a pass must reach the bank output in a cycle that ends without a ck_div2 edge,
  // and only the parity of the phase tells that
  first_at_even_phase: assert property (@(posedge clock) disable iff ((reset_in !== 1'b0) || (abort !== 1'b0))
    !metric_first || !phase[0]);

endmodule
