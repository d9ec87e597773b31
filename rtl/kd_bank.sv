module kd_bank #(
  parameter int STATES = 16
) (
  input  logic                 clock,
  input  logic                 enable_div4_next,
  input  logic                 test_enable,
  input  logic                 reset,
  input  logic [STATES*20-1:0] vector,
  input  logic                 vector_valid,
  input  logic                 vector_first,
  input  logic [127:0]         load_data,
  input  logic [3:0]           load_index,
  input  logic                 load_valid,
  output logic [STATES*24-1:0] metrics,
  output logic                 metric_valid,
  output logic                 metric_first
);

  // every unit has the same latency, so the valid, first and data gate enable of unit 0 stand for
  // the bank and those of the other units are left unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STATES-1:0] unit_valid;
  logic [STATES-1:0] unit_first;
  logic [STATES-1:0] unit_enable;
  /* verilator lint_on UNUSEDSIGNAL */

  // pattern units, a clock node for each pair
  for (genvar q = 0; q < STATES / 2; q++) begin : u_pair
    logic clock_pair;
    logic clock_pair_div4;

    /* verilator lint_off PINCONNECTEMPTY */
    kd_clock_node #(
      .DIV2(1'b0)
    ) u_node (
      .clock(clock),
      .enable_div2_next(1'b0),
      .enable_div4_next(enable_div4_next),
      .test_enable(test_enable),
      .branch_in(clock_pair),
      .branch_div2(),
      .branch_div4(clock_pair_div4)
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  for (genvar p = 0; p < STATES; p++) begin : u_pattern
    logic load_enable;

    assign load_enable = load_valid && load_index == 4'(p);

    kd_pattern u_unit (
      .clock(u_pair[p / 2].clock_pair),
      .clock_div4(u_pair[p / 2].clock_pair_div4),
      .test_enable(test_enable),
      .reset(reset),
      .vector(vector[20*p +: 20]),
      .vector_valid(vector_valid),
      .vector_first(vector_first),
      .load_data(load_data),
      .load_enable(load_enable),
      .shared_enable(unit_enable[0]),
      .own_enable(unit_enable[p]),
      .metric0(metrics[24*p +: 12]),
      .metric1(metrics[24*p+12 +: 12]),
      .metric_valid(unit_valid[p]),
      .metric_first(unit_first[p])
    );
  end

  assign metric_valid = unit_valid[0];
  assign metric_first = unit_first[0];

endmodule
