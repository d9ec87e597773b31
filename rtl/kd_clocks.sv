module kd_clocks (
  input  logic       ck_in,
  input  logic       div_sync,
  input  logic       rst_ck_in_n,
  input  logic       rst_ck_div2_n,
  input  logic       rst_ck_div4_n,
  input  logic       test_mode,
  output logic       enable_div2_next,
  output logic       enable_div4_next,
  output logic [1:0] phase,
  output logic       reset_in,
  output logic       reset_div2,
  output logic       reset_div4,
  output logic       abort_in,
  output logic       abort_div2,
  output logic       abort_div4,
  output logic       phase_moved_div4
);

  logic       clock;
  logic       clock_div2;
  logic       clock_div4;
  logic       sync_q;
  logic       sync_prev;
  logic       sync_late;
  logic       rise_next;
  logic       rise;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       moved;
  logic [3:0] moved_timer;
  logic       moved_active;
  logic       moved_seen_div4;
  logic       reset_in_pin;
  logic       reset_div2_pin;
  logic       reset_div4_pin;
  logic       reset_div2_in;
  logic       reset_div4_in;
  logic       reset_in_div2;
  logic       reset_div4_div2;
  logic       reset_in_div4;

  // own clock node
  kd_clock_node u_node (
    .clock(ck_in),
    .enable_div2_next(enable_div2_next),
    .enable_div4_next(enable_div4_next),
    .test_enable(test_mode),
    .branch_in(clock),
    .branch_div2(clock_div2),
    .branch_div4(clock_div4)
  );

  // divider alignment
  always_ff @(posedge clock) begin
    sync_q <= div_sync;
    sync_prev <= sync_q;
    sync_late <= sync_prev;
  end

  assign rise_next = sync_q & ~sync_prev;
  assign rise = sync_prev & ~sync_late;
  assign count_next = rise ? 2'd1 : count + 2'd1;

  // the counter has no reset, the reset sequence aligns it with a div_sync pulse
  always_ff @(posedge clock) begin
    count <= count_next;
    phase <= count_next;
  end

  // every enable register of the clock nodes loads these, so each holds the decode of the counter and rise of its
  // own cycle, and a realignment suppresses edges, so that a divided period only ever grows
  assign enable_div2_next = count_next[0] & ~rise_next;
  assign enable_div4_next = (count_next == 2'd3) & ~rise_next;

  // reset synchronizers
  assign reset_in_pin = ~rst_ck_in_n;
  assign reset_div2_pin = ~rst_ck_div2_n;
  assign reset_div4_pin = ~rst_ck_div4_n;

  kd_sync u_sync_in (
    .clock(clock),
    .data_in(reset_in_pin),
    .data_out(reset_in)
  );

  kd_sync u_sync_div2 (
    .clock(clock_div2),
    .data_in(reset_div2_pin),
    .data_out(reset_div2)
  );

  kd_sync u_sync_div4 (
    .clock(clock_div4),
    .data_in(reset_div4_pin),
    .data_out(reset_div4)
  );

  // resets retimed into the other domains
  always_ff @(posedge clock) begin
    reset_div2_in <= reset_div2;
    reset_div4_in <= reset_div4;
  end

  always_ff @(posedge clock_div2) begin
    reset_in_div2 <= reset_in;
    reset_div4_div2 <= reset_div4;
  end

  always_ff @(posedge clock_div4) begin
    reset_in_div4 <= reset_in;
  end

  // phase move
  assign moved = rise & (count != 2'd0);

  // the timer holds the move for sixteen ck_in cycles, so that the divided domains see it at two edges or more and the
  // framing checks downstream are excused while marks of the aborted pass drain from the bank
  // only the ck_div4 reset clears it, because that reset also clears STATUS and aborts by itself, while a move under a
  // ck_in or ck_div2 reset must still reach STATUS.phase_moved
  always_ff @(posedge clock) begin
    if (reset_div4) begin
      moved_timer <= 4'd0;
    end else begin
      if (moved) begin
        moved_timer <= 4'd15;
      end else if (moved_active) begin
        moved_timer <= moved_timer - 4'd1;
      end
    end
  end

  assign moved_active = moved_timer != 4'd0;

  always_ff @(posedge clock_div4) begin
    if (reset_div4) begin
      moved_seen_div4 <= 1'b0;
      phase_moved_div4 <= 1'b0;
    end else begin
      moved_seen_div4 <= moved_active;
      phase_moved_div4 <= moved_active & ~moved_seen_div4;
    end
  end

  // abort levels
  always_ff @(posedge clock) begin
    abort_in <= reset_in | reset_div2_in | reset_div4_in | moved | moved_active;
  end

  always_ff @(posedge clock_div2) begin
    abort_div2 <= reset_div2 | reset_in_div2 | reset_div4_div2 | moved_active;
  end

  // the ck_div2 reset clears the trellis valids, which reach u_output's crossing register one ck_div4 edge later,
  // so abort_div4 takes that reset with no retiming stage and never arrives after the gap in the valids
  always_ff @(posedge clock_div4) begin
    abort_div4 <= reset_div4 | reset_in_div4 | reset_div2 | moved_active;
  end

  // a divided period is never shorter than its nominal length
  div2_period: assert property (@(posedge clock) disable iff ((test_mode !== 1'b0) || (reset_in !== 1'b0))
    !enable_div2_next || !$past(enable_div2_next));
  div4_period: assert property (@(posedge clock) disable iff ((test_mode !== 1'b0) || (reset_in !== 1'b0))
    !enable_div4_next || !($past(enable_div4_next, 1) || $past(enable_div4_next, 2) || $past(enable_div4_next, 3)));

endmodule
