module kd_clock_check #(
  parameter int STATES = 16
) (
  input  logic ck_in,
  input  logic div_sync,
  input  logic test_mode
);

  localparam int PAIRS = STATES / 2;
  localparam int DIV4_GATES = 6 + PAIRS;
  localparam int DIV2_GATES = 5;

  logic [DIV4_GATES-1:0] div4;
  logic [DIV2_GATES-1:0] div2;
  logic [DIV4_GATES-1:0] div4_rose = '0;
  logic [DIV2_GATES-1:0] div2_rose = '0;
  string                 div4_name [DIV4_GATES];
  string                 div2_name [DIV2_GATES];
  int                    edges = 0;
  int                    div2_next = -1;
  logic                  div2_due = 1'b0;
  logic                  sync_seen = 1'b0;

  // gate outputs of each kind
  assign div4[0] = u_clocks.u_node.branch_div4;
  assign div4[1] = u_node_front.branch_div4;
  assign div4[2] = u_node_hold.branch_div4;
  assign div4[3] = u_node_stats.branch_div4;
  assign div4[4] = u_node_params.branch_div4;
  assign div4[5] = u_node_control.branch_div4;

  for (genvar q = 0; q < PAIRS; q++) begin : pair
    assign div4[6 + q] = u_bank.u_pair[q].u_node.branch_div4;
  end

  assign div2[0] = u_clocks.u_node.branch_div2;
  assign div2[1] = u_node_hold.branch_div2;
  assign div2[2] = u_node_trellis.branch_div2;
  assign div2[3] = u_node_stats.branch_div2;
  assign div2[4] = u_node_control.branch_div2;

  initial begin
    div4_name[0] = "u_clocks.u_node";
    div4_name[1] = "u_node_front";
    div4_name[2] = "u_node_hold";
    div4_name[3] = "u_node_stats";
    div4_name[4] = "u_node_params";
    div4_name[5] = "u_node_control";
    for (int q = 0; q < PAIRS; q++) begin
      div4_name[6 + q] = $sformatf("u_bank.u_pair[%0d].u_node", q);
    end
    div2_name[0] = "u_clocks.u_node";
    div2_name[1] = "u_node_hold";
    div2_name[2] = "u_node_trellis";
    div2_name[3] = "u_node_stats";
    div2_name[4] = "u_node_control";
  end

  // rising edges in each ck_in cycle
  for (genvar i = 0; i < DIV4_GATES; i++) begin : div4_edge
    always @(posedge div4[i]) begin
      div4_rose[i] = 1'b1;
    end
  end

  for (genvar i = 0; i < DIV2_GATES; i++) begin : div2_edge
    always @(posedge div2[i]) begin
      div2_rose[i] = 1'b1;
    end
  end

  // expected ck_div2 edges: with E0 the edge that captures a div_sync rise, E0 + 1 + 2k, and an edge of the old
  // phase at E0 + 1 still comes
  always @(posedge ck_in) begin
    edges <= edges + 1;
    div2_due <= edges + 1 == div2_next;
    if (edges + 1 == div2_next) begin
      div2_next <= edges + 3;
    end
    if (div_sync && !sync_seen && div2_next != edges + 2) begin
      div2_next <= edges + 4;
    end
    sync_seen <= div_sync;
  end

  function automatic string split(logic [31:0] rose, int count, string names []);
    string pulsed = "";
    string quiet = "";
    for (int i = 0; i < count; i++) begin
      if (rose[i]) begin
        pulsed = {pulsed, " ", names[i]};
      end else begin
        quiet = {quiet, " ", names[i]};
      end
    end
    return {"pulsed:", pulsed, "; did not:", quiet};
  endfunction

  // the gates of a kind agree, ck_div4 rises with the controller's, which the bench keeps, and ck_div2 follows the
  // divider relation
  always @(negedge ck_in) begin
    if (test_mode === 1'b0 && kelibia_det_tb.last_edge >= 0) begin
      if (div4_rose != '0 && div4_rose != '1) begin
        kelibia_det_tb.fail($sformatf("ck_div4 gates disagree at ck_in edge %0d, %s", kelibia_det_tb.cycle,
                                      split(32'(div4_rose), DIV4_GATES, div4_name)));
      end
      if (div2_rose != '0 && div2_rose != '1) begin
        kelibia_det_tb.fail($sformatf("ck_div2 gates disagree at ck_in edge %0d, %s", kelibia_det_tb.cycle,
                                      split(32'(div2_rose), DIV2_GATES, div2_name)));
      end
      if (div4_rose[0] != (kelibia_det_tb.last_edge == kelibia_det_tb.cycle)) begin
        kelibia_det_tb.fail($sformatf("ck_div4 %s at ck_in edge %0d, where the controller's %s",
                                      div4_rose[0] ? "rose" : "stayed low", kelibia_det_tb.cycle,
                                      div4_rose[0] ? "stayed low" : "rose"));
      end
      if (div2_rose[0] != div2_due) begin
        kelibia_det_tb.fail($sformatf("ck_div2 %s at ck_in edge %0d, where the divider relation %s",
                                      div2_rose[0] ? "rose" : "stayed low", kelibia_det_tb.cycle,
                                      div2_rose[0] ? "gives none" : "gives one"));
      end
    end
    div4_rose = '0;
    div2_rose = '0;
  end

  // data gates of the pattern units
  // a sample at a unit's input reaches the metric registers in eight edges, counting the one that takes it in, and the
  // next two bring in the samples whose metrics the trellis takes after a pass, so the gate must pass all ten
  localparam int DATA_EDGES = 10;

  logic [STATES-1:0] data_rose = '0;
  logic [STATES-1:0] data_due = '0;
  int                data_age [STATES];

  for (genvar p = 0; p < STATES; p++) begin : unit
    initial begin
      data_age[p] = DATA_EDGES;
    end

    always @(posedge u_bank.u_pattern[p].u_unit.data_clock) begin
      data_rose[p] = 1'b1;
    end

    // edges since a valid sample was last at the input, read before the edge moves it, with the count ended by a ck_in
    // reset, which empties the valid pipeline and may close the gate at once
    always @(posedge u_bank.u_pattern[p].u_unit.clock) begin
      if (u_bank.u_pattern[p].u_unit.reset !== 1'b0) begin
        data_age[p] = DATA_EDGES;
      end else if (u_bank.u_pattern[p].u_unit.vector_valid === 1'b1) begin
        data_age[p] = 0;
      end else if (data_age[p] < DATA_EDGES) begin
        data_age[p] = data_age[p] + 1;
      end
      data_due[p] = data_age[p] < DATA_EDGES;
    end

    always @(negedge ck_in) begin
      if (data_due[p] && !data_rose[p]) begin
        kelibia_det_tb.fail($sformatf("data gate of u_bank.u_pattern[%0d] held ck_in edge %0d, edge %0d of the %0d %s",
                                      p, kelibia_det_tb.cycle, data_age[p] + 1, DATA_EDGES,
                                      "that a valid sample at the unit's input needs"));
      end
      data_rose[p] = 1'b0;
      data_due[p] = 1'b0;
    end
  end

endmodule

bind kelibia_det kd_clock_check #(
  .STATES(STATES)
) u_clock_check (
  .ck_in(ck_in),
  .div_sync(div_sync),
  .test_mode(test_mode)
);
