module kd_input (
  input  logic       clock,
  input  logic       reset,
  input  logic       abort,
  input  logic [1:0] phase,
  input  logic       armed,
  input  logic [9:0] rdr0_sample,
  input  logic [9:0] rdr1_sample,
  input  logic       rdr_valid,
  output logic [9:0] sample0,
  output logic [9:0] sample1,
  output logic       sample_valid,
  output logic       sample_first,
  output logic       in_pass
);

  // the second stage holds slot 0 of a group when phase is 2
  localparam logic [1:0] SLOT0_PHASE = 2'd2;
  localparam logic [1:0] SLOT3_PHASE = 2'd1;

  logic [9:0]  port0;
  logic [9:0]  port1;
  logic        port_valid;
  logic [9:0]  stage0;
  logic [9:0]  stage1;
  logic        stage_valid;
  logic        armed_seen;
  logic        armed_used;
  logic        active;
  logic        ending;
  logic [13:0] group_count;
  logic        slot0;
  logic        slot3;
  logic        start;
  logic        take;
  logic        fell;
  logic        keep;
  logic        last;
  logic [2:0]  abort_tail;
  logic        start_next;

  // port registers and second stage
  always_ff @(posedge clock) begin
    port0 <= rdr0_sample;
    port1 <= rdr1_sample;
    stage0 <= port0;
    stage1 <= port1;
  end

  // the port register has no reset, so that no register of u_clocks faces it; the second stage is the first that a
  // reset clears, and take drops every sample while the reset lasts
  always_ff @(posedge clock) begin
    port_valid <= rdr_valid;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= port_valid;
    end
  end

  // armed is a ck_div4 level, and one arming allows one pass start
  always_ff @(posedge clock) begin
    if (reset) begin
      armed_seen <= 1'b0;
      armed_used <= 1'b1;
    end else begin
      armed_seen <= armed;
      if (start | abort) begin
        armed_used <= 1'b1;
      end else if (!armed_seen) begin
        armed_used <= 1'b0;
      end
    end
  end

  // pass framing
  assign slot0 = phase == SLOT0_PHASE;
  assign slot3 = phase == SLOT3_PHASE;
  assign start = !active & slot0 & stage_valid & armed_seen & !armed_used & !abort;
  assign take = (start | active) & !abort & !reset;
  assign fell = ending | !stage_valid;
  assign keep = take & !fell;
  assign last = slot3 & (fell | (group_count == 14'h3fff));

  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
      ending <= 1'b0;
      group_count <= 14'd0;
    end else begin
      active <= take & !last;
      ending <= take & fell & !last;
      if (start) begin
        group_count <= 14'd0;
      end else if (take & slot3) begin
        group_count <= group_count + 14'd1;
      end
    end
  end

  // outputs
  always_ff @(posedge clock) begin
    sample0 <= keep ? stage0 : 10'd0;
    sample1 <= keep ? stage1 : 10'd0;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample_valid <= take;
      sample_first <= start;
    end
  end

  // an abort in the first cycles of a pass can end sample_valid before any ck_div4 edge has seen it, since a
  // realignment suppresses edges, so in_pass is held for seven more cycles, longer than the widest gap between
  // ck_div4 edges, and u_command still counts the pass as in flight when the abort reaches it
  always_ff @(posedge clock) begin
    if (reset) begin
      abort_tail <= 3'd0;
    end else if (abort & sample_valid) begin
      abort_tail <= 3'd7;
    end else if (abort_tail != 3'd0) begin
      abort_tail <= abort_tail - 3'd1;
    end
  end

  // u_command takes in_pass through a register on its own side of the die, so in_pass also covers a start in the
  // next cycle: a start takes a sample that was at the port a cycle earlier, while armed; armed moves only on ck_div4
  // edges, and armed_seen holds its new value from the cycle after the edge up to slot 0
  always_ff @(posedge clock) begin
    start_next <= port_valid & armed_seen;
  end

  assign in_pass = (start_next & slot0 & !abort & !reset) | sample_valid | (abort_tail != 3'd0);

  start_seen_early: assert property (@(posedge clock) disable iff ((reset !== 1'b0) || (abort !== 1'b0))
    !start || start_next);

  // slot 0 leaves in the cycle before a ck_div4 edge
  first_at_slot0: assert property (@(posedge clock) disable iff ((reset !== 1'b0) || (abort !== 1'b0))
    !sample_first || (phase == 2'd3));

endmodule
