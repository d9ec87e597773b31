module kelibia_det #(
  parameter int STATES = 16
) (
  input  logic        ck_in,
  input  logic [9:0]  rdr0_sample,
  input  logic [9:0]  rdr1_sample,
  input  logic        rdr_valid,
  input  logic        div_sync,
  input  logic [31:0] cmd_in_data,
  input  logic        cmd_in_valid,
  output logic        cmd_in_ready,
  output logic [31:0] cmd_out_data,
  output logic        cmd_out_valid,
  input  logic        cmd_out_ready,
  output logic [3:0]  dec_bits,
  output logic [1:0]  dec_mark,
  output logic        dec_valid,
  input  logic        rst_ck_in_n,
  input  logic        rst_ck_div2_n,
  input  logic        rst_ck_div4_n,
  input  logic        test_mode,
  // the scan chains are stitched into the netlist, so the RTL leaves these open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  logic                   enable_div2_next;
  logic                   enable_div4_next;
  logic                   clock_front;
  logic                   clock_front_div4;
  logic                   clock_hold;
  logic                   clock_hold_div2;
  logic                   clock_hold_div4;
  logic                   clock_trellis;
  logic                   clock_trellis_div2;
  logic                   clock_stats_div2;
  logic                   clock_stats_div4;
  logic                   clock_params_div4;
  logic                   clock_control;
  logic                   clock_control_div2;
  logic                   clock_control_div4;
  logic [1:0]             phase;
  logic                   reset_in;
  logic                   reset_div2;
  logic                   reset_div4;
  logic                   abort_in;
  logic                   abort_div2;
  logic                   abort_div4;
  logic                   phase_moved_div4;

  logic [9:0]             sample0;
  logic [9:0]             sample1;
  logic                   sample_valid;
  logic                   sample_first;
  logic                   in_pass;
  logic [9:0]             aligned0;
  logic [9:0]             aligned1;
  logic                   aligned_valid0;
  logic                   aligned_first0;
  logic                   aligned_valid1;
  logic                   aligned_first1;
  logic [9:0]             joint_a;
  logic [9:0]             joint_b;
  logic                   joint_valid;
  logic                   joint_first;
  logic [STATES*20-1:0]   vector;
  logic                   vector_valid;
  logic                   vector_first;
  logic [9:0]             hold_a;
  logic [9:0]             hold_b;
  logic                   hold_valid;
  logic                   hold_first;
  logic [STATES*24-1:0]   metrics;
  logic                   metric_valid;
  logic                   metric_first;
  logic [STATES*4*13-1:0] branch;
  logic                   branch_valid;
  logic                   branch_first;
  logic [1:0]             decision;
  logic                   decision_valid;
  logic                   decision_first;

  logic                   request_valid;
  logic                   request_first;
  logic [1:0]             request_decision;
  logic                   pair_valid;
  logic                   pair_first;
  logic [1:0]             pair_decision;
  logic [29:0]            pair_a;
  logic [29:0]            pair_b;
  logic                   stats_ack;
  logic [511:0]           stats_rdata;
  logic                   stats_request;
  logic [1:0]             stats_op;
  logic                   stats_bank;
  logic [6:0]             stats_row;

  logic                   pass_done;
  logic                   sync_found;
  logic                   sync_miss;
  logic                   pass_short;
  logic [15:0]            sync_pos;
  logic [15:0]            sync_mark;
  logic [15:0]            data_len;

  logic                   armed;
  logic                   cfg_apply;
  logic [47:0]            cfg_taps0;
  logic [47:0]            cfg_taps1;
  logic [9:0]             cfg_delay;
  logic                   cfg_lead;
  logic [2:0]             active_offset;
  logic                   param_write;
  logic                   param_read;
  logic [6:0]             param_row;
  logic [127:0]           param_wdata;
  logic [127:0]           param_rdata;
  logic                   param_rvalid;
  logic                   step;
  logic [2:0]             step_offset;
  logic [127:0]           load_data;
  logic [3:0]             load_index;
  logic                   load_valid;
  logic                   load_done;
  logic                   load_busy;

  assign scan_out = 16'd0;

  // clocks and resets
  kd_clocks u_clocks (
    .ck_in(ck_in),
    .div_sync(div_sync),
    .rst_ck_in_n(rst_ck_in_n),
    .rst_ck_div2_n(rst_ck_div2_n),
    .rst_ck_div4_n(rst_ck_div4_n),
    .test_mode(test_mode),
    .enable_div2_next(enable_div2_next),
    .enable_div4_next(enable_div4_next),
    .phase(phase),
    .reset_in(reset_in),
    .reset_div2(reset_div2),
    .reset_div4(reset_div4),
    .abort_in(abort_in),
    .abort_div2(abort_div2),
    .abort_div4(abort_div4),
    .phase_moved_div4(phase_moved_div4)
  );

  // clock nodes, one for each region, below the common ck_in trunk
  // a region leaves the branches open that it has no registers on
  /* verilator lint_off PINCONNECTEMPTY */
  kd_clock_node #(
    .DIV2(1'b0)
  ) u_node_front (
    .clock(ck_in),
    .enable_div2_next(enable_div2_next),
    .enable_div4_next(enable_div4_next),
    .test_enable(test_mode),
    .branch_in(clock_front),
    .branch_div2(),
    .branch_div4(clock_front_div4)
  );

  kd_clock_node u_node_hold (
    .clock(ck_in),
    .enable_div2_next(enable_div2_next),
    .enable_div4_next(enable_div4_next),
    .test_enable(test_mode),
    .branch_in(clock_hold),
    .branch_div2(clock_hold_div2),
    .branch_div4(clock_hold_div4)
  );

  kd_clock_node #(
    .DIV4(1'b0)
  ) u_node_trellis (
    .clock(ck_in),
    .enable_div2_next(enable_div2_next),
    .enable_div4_next(enable_div4_next),
    .test_enable(test_mode),
    .branch_in(clock_trellis),
    .branch_div2(clock_trellis_div2),
    .branch_div4()
  );

  // the ck_in branches of these two clock only the enable registers of their nodes
  kd_clock_node u_node_stats (
    .clock(ck_in),
    .enable_div2_next(enable_div2_next),
    .enable_div4_next(enable_div4_next),
    .test_enable(test_mode),
    .branch_in(),
    .branch_div2(clock_stats_div2),
    .branch_div4(clock_stats_div4)
  );

  kd_clock_node #(
    .DIV2(1'b0)
  ) u_node_params (
    .clock(ck_in),
    .enable_div2_next(enable_div2_next),
    .enable_div4_next(enable_div4_next),
    .test_enable(test_mode),
    .branch_in(),
    .branch_div2(),
    .branch_div4(clock_params_div4)
  );

  kd_clock_node u_node_control (
    .clock(ck_in),
    .enable_div2_next(enable_div2_next),
    .enable_div4_next(enable_div4_next),
    .test_enable(test_mode),
    .branch_in(clock_control),
    .branch_div2(clock_control_div2),
    .branch_div4(clock_control_div4)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // reader samples
  kd_input u_input (
    .clock(clock_front),
    .reset(reset_in),
    .abort(abort_in),
    .phase(phase),
    .armed(armed),
    .rdr0_sample(rdr0_sample),
    .rdr1_sample(rdr1_sample),
    .rdr_valid(rdr_valid),
    .sample0(sample0),
    .sample1(sample1),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .in_pass(in_pass)
  );

  kd_align u_align0 (
    .clock(clock_front),
    .clock_div4(clock_front_div4),
    .reset_div4(reset_div4),
    .cfg_apply(cfg_apply),
    .cfg_taps(cfg_taps0),
    .sample(sample0),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .aligned(aligned0),
    .aligned_valid(aligned_valid0),
    .aligned_first(aligned_first0)
  );

  kd_align u_align1 (
    .clock(clock_front),
    .clock_div4(clock_front_div4),
    .reset_div4(reset_div4),
    .cfg_apply(cfg_apply),
    .cfg_taps(cfg_taps1),
    .sample(sample1),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .aligned(aligned1),
    .aligned_valid(aligned_valid1),
    .aligned_first(aligned_first1)
  );

  kd_delay u_delay (
    .clock(clock_front),
    .clock_div4(clock_front_div4),
    .test_enable(test_mode),
    .reset_in(reset_in),
    .reset_div4(reset_div4),
    .abort(abort_in),
    .phase(phase),
    .cfg_apply(cfg_apply),
    .cfg_delay(cfg_delay),
    .cfg_lead(cfg_lead),
    .aligned0(aligned0),
    .aligned1(aligned1),
    .aligned_valid(aligned_valid0),
    .aligned_first(aligned_first0),
    .joint_a(joint_a),
    .joint_b(joint_b),
    .joint_valid(joint_valid),
    .joint_first(joint_first)
  );

  // branch metrics
  kd_joint #(
    .STATES(STATES)
  ) u_joint (
    .clock(clock_front),
    .reset(reset_in),
    .joint_a(joint_a),
    .joint_b(joint_b),
    .joint_valid(joint_valid),
    .joint_first(joint_first),
    .vector(vector),
    .vector_valid(vector_valid),
    .vector_first(vector_first),
    .hold_a(hold_a),
    .hold_b(hold_b),
    .hold_valid(hold_valid),
    .hold_first(hold_first)
  );

  kd_bank #(
    .STATES(STATES)
  ) u_bank (
    .clock(ck_in),
    .enable_div4_next(enable_div4_next),
    .test_enable(test_mode),
    .reset(reset_in),
    .vector(vector),
    .vector_valid(vector_valid),
    .vector_first(vector_first),
    .load_data(load_data),
    .load_index(load_index),
    .load_valid(load_valid),
    .metrics(metrics),
    .metric_valid(metric_valid),
    .metric_first(metric_first)
  );

  kd_pairing #(
    .STATES(STATES)
  ) u_pairing (
    .clock(clock_trellis),
    .clock_div2(clock_trellis_div2),
    .reset_in(reset_in),
    .reset_div2(reset_div2),
    .abort(abort_in),
    .phase(phase),
    .metrics(metrics),
    .metric_valid(metric_valid),
    .metric_first(metric_first),
    .branch(branch),
    .branch_valid(branch_valid),
    .branch_first(branch_first)
  );

  // decisions
  kd_trellis #(
    .STATES(STATES)
  ) u_trellis (
    .clock(clock_trellis_div2),
    .reset(reset_div2),
    .branch(branch),
    .branch_valid(branch_valid),
    .branch_first(branch_first),
    .decision(decision),
    .decision_valid(decision_valid),
    .decision_first(decision_first)
  );

  kd_output u_output (
    .clock_div2(clock_control_div2),
    .clock_div4(clock_control_div4),
    .reset_div2(reset_div2),
    .reset_div4(reset_div4),
    .abort_div4(abort_div4),
    .decision(decision),
    .decision_valid(decision_valid),
    .decision_first(decision_first),
    .sync_mark(sync_mark),
    .data_len(data_len),
    .dec_bits(dec_bits),
    .dec_mark(dec_mark),
    .dec_valid(dec_valid),
    .pass_done(pass_done),
    .sync_found(sync_found),
    .sync_miss(sync_miss),
    .pass_short(pass_short),
    .sync_pos(sync_pos)
  );

  // statistics
  kd_hold u_hold (
    .clock(clock_hold),
    .clock_div2(clock_hold_div2),
    .clock_div4(clock_hold_div4),
    .reset_in(reset_in),
    .reset_div2(reset_div2),
    .reset_div4(reset_div4),
    .hold_a(hold_a),
    .hold_b(hold_b),
    .hold_valid(hold_valid),
    .hold_first(hold_first),
    .request_valid(request_valid),
    .request_first(request_first),
    .request_decision(request_decision),
    .pair_valid(pair_valid),
    .pair_first(pair_first),
    .pair_decision(pair_decision),
    .pair_a(pair_a),
    .pair_b(pair_b)
  );

  kd_stats #(
    .STATES(STATES)
  ) u_stats (
    .clock_div2(clock_stats_div2),
    .clock_div4(clock_stats_div4),
    .test_enable(test_mode),
    .reset_div2(reset_div2),
    .abort_div2(abort_div2),
    .decision(decision),
    .decision_valid(decision_valid),
    .decision_first(decision_first),
    .load_data(load_data),
    .load_index(load_index),
    .load_valid(load_valid),
    .active_offset(active_offset),
    .stats_request(stats_request),
    .stats_op(stats_op),
    .stats_bank(stats_bank),
    .stats_row(stats_row),
    .stats_ack(stats_ack),
    .stats_rdata(stats_rdata),
    .request_valid(request_valid),
    .request_first(request_first),
    .request_decision(request_decision),
    .pair_valid(pair_valid),
    .pair_first(pair_first),
    .pair_decision(pair_decision),
    .pair_a(pair_a),
    .pair_b(pair_b)
  );

  // parameters and command link
  kd_params #(
    .STATES(STATES)
  ) u_params (
    .clock(clock_params_div4),
    .test_enable(test_mode),
    .reset(reset_div4),
    .param_write(param_write),
    .param_read(param_read),
    .param_row(param_row),
    .param_wdata(param_wdata),
    .step(step),
    .step_offset(step_offset),
    .param_rdata(param_rdata),
    .param_rvalid(param_rvalid),
    .load_data(load_data),
    .load_index(load_index),
    .load_valid(load_valid),
    .load_done(load_done),
    .load_busy(load_busy)
  );

  kd_command #(
    .STATES(STATES)
  ) u_command (
    .clock(clock_control_div4),
    .clock_in(clock_control),
    .reset(reset_div4),
    .abort(abort_div4),
    .phase_moved(phase_moved_div4),
    .cmd_in_data(cmd_in_data),
    .cmd_in_valid(cmd_in_valid),
    .cmd_in_ready(cmd_in_ready),
    .cmd_out_data(cmd_out_data),
    .cmd_out_valid(cmd_out_valid),
    .cmd_out_ready(cmd_out_ready),
    .in_pass(in_pass),
    .pass_done(pass_done),
    .sync_found(sync_found),
    .sync_miss(sync_miss),
    .pass_short(pass_short),
    .sync_pos(sync_pos),
    .stats_ack(stats_ack),
    .stats_rdata(stats_rdata),
    .param_rdata(param_rdata),
    .param_rvalid(param_rvalid),
    .load_done(load_done),
    .load_busy(load_busy),
    .armed(armed),
    .cfg_apply(cfg_apply),
    .cfg_taps0(cfg_taps0),
    .cfg_taps1(cfg_taps1),
    .cfg_delay(cfg_delay),
    .cfg_lead(cfg_lead),
    .sync_mark(sync_mark),
    .data_len(data_len),
    .active_offset(active_offset),
    .param_write(param_write),
    .param_read(param_read),
    .param_row(param_row),
    .param_wdata(param_wdata),
    .step(step),
    .step_offset(step_offset),
    .stats_request(stats_request),
    .stats_op(stats_op),
    .stats_bank(stats_bank),
    .stats_row(stats_row)
  );

  // both aligners see the same framing, so the delay line takes the first one's
  aligners_agree: assert property (@(posedge clock_front) disable iff (reset_in !== 1'b0)
    (aligned_valid1 == aligned_valid0) && (aligned_first1 == aligned_first0));

endmodule
