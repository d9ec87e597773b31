module kd_pattern (
  input  logic         clock,
  input  logic         clock_div4,
  input  logic         test_enable,
  input  logic         reset,
  input  logic [19:0]  vector,
  input  logic         vector_valid,
  input  logic         vector_first,
  input  logic [127:0] load_data,
  input  logic         load_enable,
  input  logic         shared_enable,
  output logic         own_enable,
  output logic [11:0]  metric0,
  output logic [11:0]  metric1,
  output logic         metric_valid,
  output logic         metric_first
);

  localparam int STAGES = 8;

  function automatic logic signed [8:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd255) begin
      return 9'sd255;
    end
    if (value < -14'sd256) begin
      return -9'sd256;
    end
    return value[8:0];
  endfunction

  // parameter shadow
  logic         shadow_clock;
  logic [127:0] shadow;

  kd_clock_gate u_gate (
    .clock(clock_div4),
    .enable(load_enable),
    .test_enable(test_enable),
    .gated_clock(shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    shadow <= load_data;
  end

  logic signed [9:0] target_a [2];
  logic signed [9:0] target_b [2];
  logic signed [9:0] target_pa;
  logic signed [9:0] target_pb;
  logic signed [7:0] predictor_aa;
  logic signed [7:0] predictor_ab;
  logic signed [7:0] predictor_ba;
  logic signed [7:0] predictor_bb;
  logic signed [8:0] factor_aa;
  logic signed [7:0] factor_ba;
  logic signed [8:0] factor_bb;
  logic [5:0]        bias [2];

  assign target_a[0] = shadow[9:0];
  assign target_a[1] = shadow[19:10];
  assign target_b[0] = shadow[29:20];
  assign target_b[1] = shadow[39:30];
  assign target_pa = shadow[49:40];
  assign target_pb = shadow[59:50];
  assign predictor_aa = shadow[67:60];
  assign predictor_ab = shadow[75:68];
  assign predictor_ba = shadow[83:76];
  assign predictor_bb = shadow[91:84];
  assign factor_aa = {1'b0, shadow[99:92]};
  assign factor_ba = shadow[107:100];
  assign factor_bb = {1'b0, shadow[115:108]};
  assign bias[0] = shadow[121:116];
  assign bias[1] = shadow[127:122];

  // valid and first
  logic [STAGES-2:0] valid_stage;
  logic [STAGES-2:0] first_stage;
  logic              settle;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_stage <= '0;
      first_stage <= '0;
      metric_valid <= 1'b0;
      metric_first <= 1'b0;
      settle <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[STAGES-3:0], vector_valid};
      first_stage <= {first_stage[STAGES-3:0], vector_first};
      metric_valid <= valid_stage[STAGES-2];
      metric_first <= first_stage[STAGES-2];
      settle <= metric_valid;
    end
  end

  // datapath clock
  // the gate also passes the two edges after the last valid metric, which bring in the metrics of the first index after
  // the pass, whose previous sample is still the last valid one, and of the first index of zero samples only, so that a
  // stopped datapath holds the zero-sample metrics that the trellis takes after a pass
  // every unit of the bank takes the enable of unit 0, whose valid pipeline stands for all of them, so that the other
  // units keep no valid pipeline of their own
  logic data_clock;

  assign own_enable = vector_valid | (|valid_stage) | metric_valid | settle;

  kd_clock_gate u_gate_data (
    .clock(clock),
    .enable(shared_enable),
    .test_enable(test_enable),
    .gated_clock(data_clock)
  );

  // consecutive joint samples arrive one per cycle, so each serves first as the previous sample
  // and a cycle later as the current one
  logic signed [9:0] previous_a;
  logic signed [9:0] previous_b;

  assign previous_a = vector[19:10];
  assign previous_b = vector[9:0];

  // previous-sample error
  logic signed [10:0] error_pa;
  logic signed [10:0] error_pb;

  always_ff @(posedge data_clock) begin
    error_pa <= previous_a - target_pa;
    error_pb <= previous_b - target_pb;
  end

  // noise prediction products
  logic signed [17:0] product_aa;
  logic signed [17:0] product_ab;
  logic signed [17:0] product_ba;
  logic signed [17:0] product_bb;
  logic signed [9:0]  sample_a;
  logic signed [9:0]  sample_b;

  always_ff @(posedge data_clock) begin
    product_aa <= predictor_aa * error_pa;
    product_ab <= predictor_ab * error_pb;
    product_ba <= predictor_ba * error_pa;
    product_bb <= predictor_bb * error_pb;
    sample_a <= previous_a;
    sample_b <= previous_b;
  end

  // predicted residual
  // (64a + 31 - q) >>> 6 equals a - ((q + 32) >>> 6) and takes a single adder
  logic signed [19:0] sum_a;
  logic signed [19:0] sum_b;
  logic signed [13:0] residual_a;
  logic signed [13:0] residual_b;

  assign sum_a = 20'($signed({sample_a, 6'd31})) - 20'(product_aa) - 20'(product_ab);
  assign sum_b = 20'($signed({sample_b, 6'd31})) - 20'(product_ba) - 20'(product_bb);

  always_ff @(posedge data_clock) begin
    residual_a <= 14'(sum_a >>> 6);
    residual_b <= 14'(sum_b >>> 6);
  end

  // residual against each hypothesis
  logic signed [8:0] noise_a [2];
  logic signed [8:0] noise_b [2];

  always_ff @(posedge data_clock) begin
    for (int u = 0; u < 2; u++) begin
      noise_a[u] <= saturate(residual_a - 14'(target_a[u]));
      noise_b[u] <= saturate(residual_b - 14'(target_b[u]));
    end
  end

  // whitening products
  // bits 2 to 0 of the lbb product cannot reach the rounded result, so they are not kept
  logic signed [16:0] product_full_bb [2];
  logic signed [16:0] product_waa [2];
  logic signed [16:0] product_wba [2];
  logic signed [13:0] product_wbb [2];

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      product_full_bb[u] = factor_bb * noise_b[u];
    end
  end

  always_ff @(posedge data_clock) begin
    for (int u = 0; u < 2; u++) begin
      product_waa[u] <= factor_aa * noise_a[u];
      product_wba[u] <= factor_ba * noise_b[u];
      product_wbb[u] <= product_full_bb[u][16:3];
    end
  end

  // whitened residual
  logic signed [17:0] sum_wa [2];
  logic signed [13:0] sum_wb [2];
  logic signed [8:0]  white_a [2];
  logic signed [8:0]  white_b [2];

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      sum_wa[u] = 18'(product_waa[u]) + 18'(product_wba[u]) + 18'sd8;
      sum_wb[u] = product_wbb[u] + 14'sd1;
    end
  end

  always_ff @(posedge data_clock) begin
    for (int u = 0; u < 2; u++) begin
      white_a[u] <= saturate(sum_wa[u][17:4]);
      white_b[u] <= saturate(14'($signed(sum_wb[u][13:1])));
    end
  end

  // squares
  // bit 1 of a square is always zero, so it is not kept
  logic [16:0] full_a [2];
  logic [16:0] full_b [2];
  logic [15:0] square_a [2];
  logic [15:0] square_b [2];

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      full_a[u] = 17'(white_a[u] * white_a[u]);
      full_b[u] = 17'(white_b[u] * white_b[u]);
    end
  end

  always_ff @(posedge data_clock) begin
    for (int u = 0; u < 2; u++) begin
      square_a[u] <= {full_a[u][16:2], full_a[u][0]};
      square_b[u] <= {full_b[u][16:2], full_b[u][0]};
    end
  end

  // metrics
  logic [17:0] sum_metric [2];

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      sum_metric[u] = 18'({square_a[u][15:1], 1'b0, square_a[u][0]}) + 18'({square_b[u][15:1], 1'b0, square_b[u][0]})
                    + 18'({bias[u], 6'd0});
    end
  end

  always_ff @(posedge data_clock) begin
    metric0 <= sum_metric[0][17:6];
    metric1 <= sum_metric[1][17:6];
  end

endmodule
