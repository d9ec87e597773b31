module kd_command #(
  parameter int STATES = 16
) (
  input  logic         clock,
  input  logic         clock_in,
  input  logic         reset,
  input  logic         abort,
  input  logic         phase_moved,
  input  logic [31:0]  cmd_in_data,
  input  logic         cmd_in_valid,
  output logic         cmd_in_ready,
  output logic [31:0]  cmd_out_data,
  output logic         cmd_out_valid,
  input  logic         cmd_out_ready,
  input  logic         in_pass,
  input  logic         pass_done,
  input  logic         sync_found,
  input  logic         sync_miss,
  input  logic         pass_short,
  input  logic [15:0]  sync_pos,
  input  logic         stats_ack,
  // bits 511:480 lie outside the statistics record and are sent as zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] stats_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] param_rdata,
  input  logic         param_rvalid,
  input  logic         load_done,
  input  logic         load_busy,
  output logic         armed,
  output logic         cfg_apply,
  output logic [47:0]  cfg_taps0,
  output logic [47:0]  cfg_taps1,
  output logic [9:0]   cfg_delay,
  output logic         cfg_lead,
  output logic [15:0]  sync_mark,
  output logic [15:0]  data_len,
  output logic [2:0]   active_offset,
  output logic         param_write,
  output logic         param_read,
  output logic [6:0]   param_row,
  output logic [127:0] param_wdata,
  output logic         step,
  output logic [2:0]   step_offset,
  output logic         stats_request,
  output logic [1:0]   stats_op,
  output logic         stats_bank,
  output logic [6:0]   stats_row
);

  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_PARAM_WRITE = 4'd3;
  localparam logic [3:0] OP_PARAM_READ = 4'd4;
  localparam logic [3:0] OP_STEP = 4'd5;
  localparam logic [3:0] OP_STATS_READ = 4'd6;
  localparam logic [3:0] OP_STATS_CLEAR = 4'd7;

  // in_pass_local ends a ck_in cycle after in_pass, which is a ck_div4 edge later at the end of a pass, so the count
  // is one short of the 48 cycles that the pipelines need
  localparam logic [5:0] DRAIN_CYCLES = 6'd47;
  localparam logic [14:0] ID_CODE = 15'h4B44;
  localparam logic [7:0] ID_VERSION = 8'd2;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_PAYLOAD,
    PARSE_DISCARD
  } parse_t;

  typedef enum logic [2:0] {
    EXEC_IDLE,
    EXEC_RUN,
    EXEC_PARAM,
    EXEC_CLEAR,
    EXEC_RESPOND,
    EXEC_FINISH,
    EXEC_LOAD
  } exec_t;

  parse_t       parse_state;
  // the parser and registers enter and leave reset a cycle after the port registers
  logic         reset_logic;

  always_ff @(posedge clock) begin
    reset_logic <= reset;
  end

  logic [2:0]   payload_index;
  logic [3:0]   opcode;
  logic [8:0]   operand;
  logic [127:0] payload;
  logic [1:0]   lost_add;

  exec_t        exec_state;
  exec_t        exec_next;
  logic [4:0]   out_index;
  logic [4:0]   out_last;
  logic         out_load;
  logic         word_available;

  logic         take;
  logic         word_header;
  logic [3:0]   word_opcode;
  logic         word_known;
  logic         word_has_payload;
  logic         payload_last;
  logic         complete;

  logic         in_pass_local;
  logic         in_pass_seen;
  logic [5:0]   drain;
  logic         drained;
  logic         in_flight;
  logic [1:0]   settle;
  logic         load_clean;
  logic         pass_aborted;
  logic         pass_open;
  logic         drain_end;
  logic         pass_empty;
  logic         report;

  logic         register_write;
  logic         disarm;
  logic         step_accept;
  logic         stats_free;
  logic         stats_start;
  logic         stats_stop;
  logic         stats_ack_seen;
  logic         stats_cut;
  logic         rvalid_seen;
  logic         load_busy_seen;
  logic         load_done_seen;
  logic [8:0]   operand_local;

  logic [23:0]  align0_low;
  logic [23:0]  align0_high;
  logic [23:0]  align1_low;
  logic [23:0]  align1_high;
  logic [10:0]  delay;
  logic [15:0]  sync_position;
  logic [7:0]   lost;
  logic [7:2]   flags;
  logic [7:2]   flags_set;
  logic [7:2]   flags_clear;
  logic         lost_clear;
  logic [8:0]   lost_sum;

  logic [30:0]  status_value;
  logic [30:0]  read_value;
  logic [30:0]  param_words [8];
  logic [30:0]  stats_words [32];
  logic [526:0] stats_record;
  logic [154:0] param_record;
  logic [7:0]   echo_operand;
  logic [4:0]   out_index_ahead;
  logic [31:0]  word_here;
  logic [31:0]  word_ahead;
  logic [31:0]  response_here;
  logic [31:0]  response_ahead;
  logic         here_ready;
  logic         ahead_ready;
  logic         moved_on;

  // word decode on the port
  assign take = cmd_in_valid & cmd_in_ready;
  assign word_header = cmd_in_data[31];
  assign word_opcode = cmd_in_data[30:27];

  always_comb begin
    word_known = 1'b1;
    word_has_payload = 1'b0;
    case (word_opcode)
      OP_REG_WRITE: word_has_payload = 1'b1;
      OP_PARAM_WRITE: word_has_payload = 1'b1;
      OP_REG_READ, OP_PARAM_READ, OP_STEP, OP_STATS_READ, OP_STATS_CLEAR: word_has_payload = 1'b0;
      default: word_known = 1'b0;
    endcase
  end

  assign payload_last = (opcode == OP_PARAM_WRITE) ? (payload_index == 3'd4) : 1'b1;
  assign complete = take & (word_header ? (word_known & ~word_has_payload)
                                        : (parse_state == PARSE_PAYLOAD) & payload_last);

  // packet parser
  always_ff @(posedge clock) begin
    if (reset_logic) begin
      parse_state <= PARSE_HEADER;
      payload_index <= 3'd0;
      opcode <= 4'd0;
      operand <= 9'd0;
    end else if (take) begin
      if (word_header) begin
        payload_index <= 3'd0;
        if (!word_known) begin
          parse_state <= PARSE_DISCARD;
        end else begin
          parse_state <= word_has_payload ? PARSE_PAYLOAD : PARSE_HEADER;
          opcode <= word_opcode;
          operand <= cmd_in_data[8:0];
        end
      end else begin
        case (parse_state)
          PARSE_HEADER: parse_state <= PARSE_DISCARD;
          PARSE_PAYLOAD: begin
            if (payload_last) begin
              parse_state <= PARSE_HEADER;
            end
            payload_index <= payload_index + 3'd1;
          end
          default: parse_state <= PARSE_DISCARD;
        endcase
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int k = 0; k < 4; k++) begin
      if (take && !word_header && parse_state == PARSE_PAYLOAD && payload_index == 3'(k)) begin
        payload[31*k +: 31] <= cmd_in_data[30:0];
      end
    end
    if (take && !word_header && parse_state == PARSE_PAYLOAD && payload_index == 3'd4) begin
      payload[127:124] <= cmd_in_data[3:0];
    end
  end

  // discarded packets: a cut packet, an unknown opcode, a stray payload
  always_ff @(posedge clock) begin
    if (reset_logic) begin
      lost_add <= 2'd0;
    end else if (!take) begin
      lost_add <= 2'd0;
    end else if (word_header) begin
      lost_add <= 2'(parse_state == PARSE_PAYLOAD) + 2'(!word_known);
    end else begin
      lost_add <= 2'(parse_state == PARSE_HEADER);
    end
  end

  // pass tracking
  // in_pass comes from the reader side of the die, so it is taken on this region's ck_in branch before any
  // ck_div4 register sees it; u_input raises it a cycle early for this register
  always_ff @(posedge clock_in) begin
    in_pass_local <= in_pass;
  end

  always_ff @(posedge clock) begin
    // a ck_div4 reset may cut a pass short while its decisions are still in the ck_div2 pipeline, so the
    // drain starts over
    if (reset_logic) begin
      in_pass_seen <= 1'b0;
      drain <= DRAIN_CYCLES - 6'd1;
    end else begin
      in_pass_seen <= in_pass_local;
      if (in_pass_local) begin
        drain <= DRAIN_CYCLES - 6'd1;
      end else if (drain != 6'd0) begin
        drain <= drain - 6'd1;
      end
    end
  end

  assign drained = (drain == 6'd0) & ~in_pass_local;
  assign in_flight = in_pass_local | in_pass_seen | (drain != 6'd0);

  // the acknowledge comes from the statistics region, so the command logic, whose registers the ports also reach,
  // takes it through a register of this region; only the response words read it directly
  always_ff @(posedge clock) begin
    if (reset_logic) begin
      stats_ack_seen <= 1'b0;
    end else begin
      stats_ack_seen <= stats_ack;
    end
  end

  // a ck_div4 reset ends any statistics command, read or clear, so the flag leaves reset set and stays set until
  // the next statistics request
  always_ff @(posedge clock) begin
    if (reset_logic) begin
      stats_cut <= 1'b1;
    end else if (stats_request) begin
      stats_cut <= 1'b0;
    end
  end

  // the parameter store's status comes from its own region, so the command logic takes it through registers of this
  // region too; a load only starts from a step of this unit, so the later view never lets an access meet a load
  always_ff @(posedge clock) begin
    if (reset_logic) begin
      rvalid_seen <= 1'b0;
      load_busy_seen <= 1'b0;
      load_done_seen <= 1'b0;
    end else begin
      rvalid_seen <= param_rvalid;
      load_busy_seen <= load_busy;
      load_done_seen <= load_done;
    end
  end

  // command execution
  // a statistics command disarms the block first, since a pass that started from the arming after the command was
  // taken would lose its updates to the read or clear
  assign disarm = (exec_state == EXEC_RUN) & armed
                & ((opcode == OP_STEP) | (opcode == OP_STATS_READ) | (opcode == OP_STATS_CLEAR));
  assign step_accept = (exec_state == EXEC_RUN) & (opcode == OP_STEP) & ~armed & (settle == 2'd0)
                     & drained & ~abort & ~load_busy_seen;
  assign stats_free = drained & ~armed & (settle == 2'd0) & ~abort & ~stats_ack_seen;
  assign stats_start = (exec_state == EXEC_RUN) & ((opcode == OP_STATS_READ) | (opcode == OP_STATS_CLEAR))
                     & stats_free;
  assign register_write = (exec_state == EXEC_RUN) & (opcode == OP_REG_WRITE);
  assign word_available = moved_on ? ahead_ready : here_ready;
  assign out_load = (exec_state == EXEC_RESPOND) & word_available & (~cmd_out_valid | cmd_out_ready);
  // a read's request ends in the state after its last word, so that no port reaches the request register, which
  // faces the statistics region
  assign stats_stop = ((exec_state == EXEC_CLEAR) & stats_ack_seen) | (exec_state == EXEC_FINISH);

  always_comb begin
    case (opcode)
      OP_REG_READ: out_last = 5'd1;
      OP_PARAM_READ: out_last = 5'd5;
      default: out_last = 5'd17;
    endcase
  end

  always_comb begin
    exec_next = exec_state;
    case (exec_state)
      EXEC_IDLE: begin
        if (complete) begin
          exec_next = EXEC_RUN;
        end
      end
      EXEC_RUN: begin
        case (opcode)
          OP_REG_WRITE: exec_next = EXEC_IDLE;
          OP_REG_READ: exec_next = EXEC_RESPOND;
          OP_PARAM_WRITE: begin
            if (!load_busy_seen) begin
              exec_next = EXEC_IDLE;
            end
          end
          OP_PARAM_READ: begin
            if (!load_busy_seen) begin
              exec_next = EXEC_PARAM;
            end
          end
          OP_STEP: begin
            if (step_accept) begin
              exec_next = EXEC_LOAD;
            end
          end
          OP_STATS_READ: begin
            if (stats_free) begin
              exec_next = EXEC_RESPOND;
            end
          end
          OP_STATS_CLEAR: begin
            if (stats_free) begin
              exec_next = EXEC_CLEAR;
            end
          end
          default: exec_next = EXEC_IDLE;
        endcase
      end
      EXEC_PARAM: begin
        if (rvalid_seen) begin
          exec_next = EXEC_RESPOND;
        end
      end
      EXEC_CLEAR: begin
        if (stats_ack_seen) begin
          exec_next = EXEC_FINISH;
        end
      end
      EXEC_RESPOND: begin
        if (out_load && out_index == out_last) begin
          exec_next = EXEC_FINISH;
        end
      end
      // a step ends once the shadows are loaded, so the next command sees the block armed
      EXEC_LOAD: begin
        if (!load_clean) begin
          exec_next = EXEC_IDLE;
        end
      end
      EXEC_FINISH: begin
        if ((!cmd_out_valid || cmd_out_ready) && !stats_ack_seen) begin
          exec_next = EXEC_IDLE;
        end
      end
      default: exec_next = EXEC_IDLE;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset_logic) begin
      exec_state <= EXEC_IDLE;
    end else begin
      exec_state <= exec_next;
    end
  end

  // cmd_in_ready is high exactly while the next state is idle, so it falls with a command's last word
  // the port registers see the reset a cycle before the logic does, so no word is taken while the parser is in reset
  always_ff @(posedge clock) begin
    if (reset || reset_logic) begin
      cmd_in_ready <= 1'b0;
    end else begin
      cmd_in_ready <= exec_next == EXEC_IDLE;
    end
  end

  always_ff @(posedge clock) begin
    if (reset_logic) begin
      param_write <= 1'b0;
      param_read <= 1'b0;
      step <= 1'b0;
    end else begin
      param_write <= (exec_state == EXEC_RUN) & (opcode == OP_PARAM_WRITE) & ~load_busy_seen;
      param_read <= (exec_state == EXEC_RUN) & (opcode == OP_PARAM_READ) & ~load_busy_seen;
      step <= step_accept;
    end
  end

  // the parameter store and the statistics engine lie in other regions, so the write data and the operand fields that
  // they read leave from registers of this one rather than from the port registers; both are whole from the cycle
  // before the request
  always_ff @(posedge clock) begin
    param_wdata <= payload;
    operand_local <= operand;
  end

  assign cfg_apply = step;
  assign step_offset = operand_local[2:0];
  assign param_row = operand_local[6:0];
  assign stats_bank = operand_local[7];
  assign stats_row = operand_local[6:0];

  always_ff @(posedge clock) begin
    if (reset_logic) begin
      stats_request <= 1'b0;
      stats_op <= 2'd0;
    end else if (stats_start) begin
      stats_request <= 1'b1;
      if (opcode == OP_STATS_READ) begin
        stats_op <= 2'd0;
      end else begin
        stats_op <= operand[8] ? 2'd2 : 2'd1;
      end
    end else if (stats_stop) begin
      stats_request <= 1'b0;
    end
  end

  // arming
  always_ff @(posedge clock) begin
    if (reset_logic) begin
      armed <= 1'b0;
      load_clean <= 1'b0;
      settle <= 2'd0;
      active_offset <= 3'd0;
    end else begin
      if (abort || in_pass_local || disarm || step_accept) begin
        armed <= 1'b0;
      end else if (load_done_seen && load_clean) begin
        armed <= 1'b1;
      end
      if (step_accept) begin
        load_clean <= 1'b1;
      end else if (abort || load_done_seen) begin
        load_clean <= 1'b0;
      end
      // a pass may already have started from the old arming, so wait for it to show on in_pass
      if (disarm) begin
        settle <= 2'd2;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (step_accept) begin
        active_offset <= operand[2:0];
      end
    end
  end

  // status flags
  always_ff @(posedge clock) begin
    if (reset_logic) begin
      pass_aborted <= 1'b0;
    end else if (abort && in_flight) begin
      pass_aborted <= 1'b1;
    end else if (in_pass_local && !in_pass_seen) begin
      pass_aborted <= 1'b0;
    end
  end

  // a pass with no decided bit sends no group, so u_output never reports it and its end is taken from the drain
  always_ff @(posedge clock) begin
    if (reset_logic) begin
      pass_open <= 1'b0;
    end else if (in_pass_local && !in_pass_seen) begin
      pass_open <= 1'b1;
    end else if (pass_done || abort || drain_end) begin
      pass_open <= 1'b0;
    end
  end

  assign drain_end = (drain == 6'd1) & ~in_pass_local;
  assign pass_empty = pass_open & drain_end;

  // u_output sends nothing while abort is high, so flags that arrive in the first cycle of an abort come from a last
  // group that has already left, and they stand
  assign report = ~pass_aborted;
  assign flags_set = {(pass_done | pass_empty) & report, pass_short & report, (sync_miss | pass_empty) & report,
                      sync_found & report, phase_moved, abort & in_flight};
  assign flags_clear = (register_write && operand[7:0] == 8'h01) ? payload[7:2] : 6'd0;
  assign lost_clear = register_write & (operand[7:0] == 8'h01) & payload[8];
  assign lost_sum = (lost_clear ? 9'd0 : {1'b0, lost}) + {7'd0, lost_add};

  always_ff @(posedge clock) begin
    if (reset_logic) begin
      // a ck_div4 reset aborts any pass in flight, and the register that would record it is cleared here
      flags <= 6'b000001;
      lost <= 8'd0;
      sync_position <= 16'd0;
    end else begin
      flags <= flags_set | (flags & ~flags_clear);
      lost <= lost_sum[8] ? 8'hff : lost_sum[7:0];
      if (sync_found && report) begin
        sync_position <= sync_pos;
      end
    end
  end

  // configuration registers
  always_ff @(posedge clock) begin
    if (reset_logic) begin
      sync_mark <= 16'h4f1b;
      data_len <= 16'h8000;
      align0_low <= 24'h400000;
      align0_high <= 24'h000000;
      align1_low <= 24'h400000;
      align1_high <= 24'h000000;
      delay <= 11'd0;
    end else if (register_write) begin
      case (operand[7:0])
        8'h02: sync_mark <= payload[15:0];
        8'h03: data_len <= payload[15:0];
        8'h10: align0_low <= payload[23:0];
        8'h11: align0_high <= payload[23:0];
        8'h12: align1_low <= payload[23:0];
        8'h13: align1_high <= payload[23:0];
        8'h14: delay <= payload[10:0];
        default: ;
      endcase
    end
  end

  assign cfg_taps0 = {align0_high, align0_low};
  assign cfg_taps1 = {align1_high, align1_low};
  assign cfg_delay = delay[9:0];
  assign cfg_lead = delay[10];

  // register read
  assign status_value = {11'd0, stats_cut, active_offset, lost, flags, in_pass_seen, armed};

  always_comb begin
    case (operand[7:0])
      8'h00: read_value = {ID_CODE, ID_VERSION, 8'(STATES)};
      8'h01: read_value = status_value;
      8'h02: read_value = {15'd0, sync_mark};
      8'h03: read_value = {15'd0, data_len};
      8'h04: read_value = {15'd0, sync_position};
      8'h10: read_value = {7'd0, align0_low};
      8'h11: read_value = {7'd0, align0_high};
      8'h12: read_value = {7'd0, align1_low};
      8'h13: read_value = {7'd0, align1_high};
      8'h14: read_value = {20'd0, delay};
      default: read_value = 31'd0;
    endcase
  end

  // response words, indexed by out_index with the header at 0
  assign param_record = {27'd0, param_rdata};
  assign stats_record = {47'd0, stats_rdata[479:0]};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      param_words[k] = 31'd0;
    end
    for (int k = 0; k < 5; k++) begin
      param_words[k+1] = param_record[31*k +: 31];
    end
    for (int k = 0; k < 32; k++) begin
      stats_words[k] = 31'd0;
    end
    for (int k = 0; k < 17; k++) begin
      stats_words[k+1] = stats_record[31*k +: 31];
    end
  end

  function automatic logic [31:0] response_word(input logic [4:0] index);
    logic [30:0] word;
    case (opcode)
      OP_PARAM_READ: word = param_words[index[2:0]];
      OP_STATS_READ: word = stats_words[index];
      default: word = read_value;
    endcase
    return (index == 5'd0) ? {1'b1, opcode, 19'd0, echo_operand} : {1'b0, word};
  endfunction

  assign echo_operand = (opcode == OP_PARAM_READ) ? {1'b0, operand[6:0]} : operand[7:0];
  assign out_index_ahead = out_index + 5'd1;
  assign word_here = response_word(out_index);
  assign word_ahead = response_word(out_index_ahead);

  // the statistics and parameter records come from other regions, so the words for the current index and the one
  // after it are registered here first, and the response register loads whichever of the two its index has reached;
  // a word is ready once it was taken with its record valid
  always_ff @(posedge clock) begin
    response_here <= word_here;
    response_ahead <= word_ahead;
  end

  always_ff @(posedge clock) begin
    if (reset_logic) begin
      here_ready <= 1'b0;
      ahead_ready <= 1'b0;
      moved_on <= 1'b0;
    end else begin
      here_ready <= (out_index == 5'd0) | (opcode != OP_STATS_READ) | stats_ack;
      ahead_ready <= (opcode != OP_STATS_READ) | stats_ack;
      moved_on <= out_load;
    end
  end

  // response port
  always_ff @(posedge clock) begin
    if (reset_logic) begin
      out_index <= 5'd0;
    end else if (exec_state != EXEC_RESPOND) begin
      out_index <= 5'd0;
    end else if (out_load) begin
      out_index <= out_index + 5'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || reset_logic) begin
      cmd_out_valid <= 1'b0;
    end else if (out_load) begin
      cmd_out_valid <= 1'b1;
    end else if (cmd_out_ready) begin
      cmd_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset_logic) begin
      cmd_out_data <= 32'd0;
    end else if (out_load) begin
      cmd_out_data <= moved_on ? response_ahead : response_here;
    end
  end

  ready_only_when_idle: assert property (@(posedge clock) disable iff (reset_logic !== 1'b0)
    !cmd_in_ready || exec_state == EXEC_IDLE);
  response_held: assert property (@(posedge clock) disable iff (reset_logic !== 1'b0)
    $past(reset_logic) || !$past(cmd_out_valid && !cmd_out_ready)
    || (cmd_out_valid && cmd_out_data == $past(cmd_out_data)));
  stats_after_drain: assert property (@(posedge clock) disable iff (reset_logic !== 1'b0)
    !stats_request || $past(stats_request) || (drain == 6'd0 && !in_pass_seen));
  step_after_drain: assert property (@(posedge clock) disable iff (reset_logic !== 1'b0)
    !step || (!armed && drain == 6'd0 && !in_pass_seen));

endmodule
