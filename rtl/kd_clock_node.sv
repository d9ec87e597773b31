module kd_clock_node #(
  parameter bit DIV2 = 1'b1,
  parameter bit DIV4 = 1'b1
) (
  input  logic clock,
  // a node without one of the divided branches leaves its enable unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic enable_div2_next,
  input  logic enable_div4_next,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic test_enable,
  output logic branch_in,
  output logic branch_div2,
  output logic branch_div4
);

  // the ck_in branch goes through the same gate cell as the divided branches, so that all three keep one delay at
  // every corner
  kd_clock_gate u_gate_in (
    .clock(clock),
    .enable(1'b1),
    .test_enable(test_enable),
    .gated_clock(branch_in)
  );

  // divided branches
  if (DIV2) begin : div2
    logic enable;

    always_ff @(posedge branch_in) begin
      enable <= enable_div2_next;
    end

    kd_clock_gate u_gate_div2 (
      .clock(clock),
      .enable(enable),
      .test_enable(test_enable),
      .gated_clock(branch_div2)
    );
  end else begin : no_div2
    assign branch_div2 = 1'b0;
  end

  if (DIV4) begin : div4
    logic enable;

    always_ff @(posedge branch_in) begin
      enable <= enable_div4_next;
    end

    kd_clock_gate u_gate_div4 (
      .clock(clock),
      .enable(enable),
      .test_enable(test_enable),
      .gated_clock(branch_div4)
    );
  end else begin : no_div4
    assign branch_div4 = 1'b0;
  end

endmodule
