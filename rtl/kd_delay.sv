module kd_delay (
  input  logic       clock,
  input  logic       clock_div4,
  input  logic       test_enable,
  input  logic       reset_in,
  input  logic       reset_div4,
  input  logic       abort,
  input  logic [1:0] phase,
  input  logic       cfg_apply,
  input  logic [9:0] cfg_delay,
  input  logic       cfg_lead,
  input  logic [9:0] aligned0,
  input  logic [9:0] aligned1,
  input  logic       aligned_valid,
  input  logic       aligned_first,
  output logic [9:0] joint_a,
  output logic [9:0] joint_b,
  output logic       joint_valid,
  output logic       joint_first
);

  // slot 0 of a group reaches the input when phase is 2, and the macro path starts at a delay of 10
  localparam logic [1:0] SLOT0_PHASE = 2'd2;
  localparam int         LINE_TAPS = 10;

  logic [9:0]  active_delay;
  logic        active_lead;
  logic        use_macro;
  logic [7:0]  distance;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        read_bank;
  logic [63:0] write_data;
  logic [63:0] read_data0;
  logic [63:0] read_data1;
  logic [63:0] read_word;
  logic        lead;
  logic        macro_path;
  logic [9:0]  line_select;
  logic [1:0]  slot_base;
  logic [3:0]  previous_mask;
  logic [8:0]  skip_groups;
  logic [9:0]  line [LINE_TAPS];
  logic [9:0]  trail;
  logic        capture;
  logic        capture_clock;
  logic [9:0]  current [4];
  logic [9:0]  previous [1:3];
  logic [1:0]  next_slot;
  logic [3:0]  current_select;
  logic [3:1]  previous_select;
  logic [9:0]  lead_sample;
  logic [8:0]  groups_left;
  logic [8:0]  groups_next;
  logic        slot0;
  logic        valid_q;
  logic        first_q;

  // active delay and leading reader
  always_ff @(posedge clock_div4) begin
    if (reset_div4) begin
      active_delay <= 10'd0;
      active_lead <= 1'b0;
    end else if (cfg_apply) begin
      active_delay <= cfg_delay;
      active_lead <= cfg_lead;
    end
  end

  assign use_macro = active_delay >= 10'(LINE_TAPS);
  assign distance = 8'((active_delay - 10'(LINE_TAPS)) >> 2) + 8'd1;

  // settings as seen by the ck_in datapath
  always_ff @(posedge clock) begin
    lead <= active_lead;
    macro_path <= use_macro;
    for (int k = 0; k < LINE_TAPS; k++) begin
      line_select[k] <= !use_macro & (active_delay[3:0] == 4'(k));
    end
    slot_base <= 2'd1 - active_delay[1:0];
    previous_mask <= 4'b1110 << (2'd1 - active_delay[1:0]);
    skip_groups <= 9'((11'(active_delay) + 11'd3) >> 2);
  end

  // leading reader line and trailing reader stage
  always_ff @(posedge clock) begin
    line[0] <= lead ? aligned1 : aligned0;
    for (int k = 1; k < LINE_TAPS; k++) begin
      line[k] <= line[k - 1];
    end
    trail <= lead ? aligned0 : aligned1;
  end

  // ring of 256 words, even words in u_ram0 and odd words in u_ram1
  always_ff @(posedge clock_div4) begin
    if (reset_div4) begin
      write_pointer <= 8'd0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  always_ff @(posedge clock_div4) begin
    read_bank <= read_pointer[0];
  end

  assign read_pointer = write_pointer - distance;

  // line taps 1 to 4 hold a whole group in the cycle before the ck_div4 edge
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_data[16 * k +: 16] = {{6{line[4 - k][9]}}, line[4 - k]};
    end
  end

  kd_regfile_128x64 u_ram0 (
    .clock(clock_div4),
    .read_enable(use_macro & !read_pointer[0]),
    .read_address(read_pointer[7:1]),
    .read_data(read_data0),
    .write_enable(use_macro & !write_pointer[0]),
    .write_address(write_pointer[7:1]),
    .write_data(write_data)
  );

  kd_regfile_128x64 u_ram1 (
    .clock(clock_div4),
    .read_enable(use_macro & read_pointer[0]),
    .read_address(read_pointer[7:1]),
    .read_data(read_data1),
    .write_enable(use_macro & write_pointer[0]),
    .write_address(write_pointer[7:1]),
    .write_data(write_data)
  );

  assign read_word = read_bank ? read_data1 : read_data0;

  // read word capture, one ck_in edge after each ck_div4 edge
  assign capture = macro_path & (phase == 2'd0);

  kd_clock_gate u_gate_read (
    .clock(clock),
    .enable(capture),
    .test_enable(test_enable),
    .gated_clock(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    for (int k = 0; k < 4; k++) begin
      current[k] <= read_word[16 * k +: 10];
    end
    for (int k = 1; k < 4; k++) begin
      previous[k] <= current[k];
    end
  end

  // leading sample select, decoded a cycle ahead from the slot that the next cycle needs
  assign next_slot = phase + slot_base + 2'd1;

  always_ff @(posedge clock) begin
    for (int k = 0; k < 4; k++) begin
      current_select[k] <= macro_path & (next_slot == 2'(k)) & !previous_mask[k];
    end
    for (int k = 1; k < 4; k++) begin
      previous_select[k] <= macro_path & (next_slot == 2'(k)) & previous_mask[k];
    end
  end

  always_comb begin
    lead_sample = 10'd0;
    for (int k = 0; k < 4; k++) begin
      lead_sample = lead_sample | ({10{current_select[k]}} & current[k]);
    end
    for (int k = 1; k < 4; k++) begin
      lead_sample = lead_sample | ({10{previous_select[k]}} & previous[k]);
    end
    for (int k = 0; k < LINE_TAPS; k++) begin
      lead_sample = lead_sample | ({10{line_select[k]}} & line[k]);
    end
  end

  // joint span starts at the first whole group after the delay
  assign slot0 = phase == SLOT0_PHASE;

  always_comb begin
    if (aligned_first) begin
      groups_next = skip_groups;
    end else if (slot0 && groups_left != 9'd0) begin
      groups_next = groups_left - 9'd1;
    end else begin
      groups_next = groups_left;
    end
  end

  // an abort drops the joint framing of the pass, so that no first mark of it leaves after a phase move
  always_ff @(posedge clock) begin
    if (reset_in | abort) begin
      groups_left <= 9'd0;
      valid_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      groups_left <= groups_next;
      valid_q <= aligned_valid & (groups_next == 9'd0);
      first_q <= aligned_valid & (aligned_first ? (skip_groups == 9'd0) : (slot0 & (groups_left == 9'd1)));
    end
  end

  // joint output
  always_ff @(posedge clock) begin
    if (!valid_q) begin
      joint_a <= 10'd0;
      joint_b <= 10'd0;
    end else begin
      joint_a <= lead ? trail : lead_sample;
      joint_b <= lead ? lead_sample : trail;
    end
  end

  always_ff @(posedge clock) begin
    if (reset_in) begin
      joint_valid <= 1'b0;
      joint_first <= 1'b0;
    end else begin
      joint_valid <= valid_q;
      joint_first <= first_q;
    end
  end

  // group alignment that the write and read timing rely on
  first_at_slot0: assert property (@(posedge clock) disable iff ((reset_in !== 1'b0) || (abort !== 1'b0))
    !aligned_first || slot0);
  no_read_of_written_row: assert property (@(posedge clock_div4) disable iff (reset_div4 !== 1'b0)
    !use_macro || (read_pointer != write_pointer));

endmodule
