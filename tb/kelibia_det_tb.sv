`timescale 1ns / 1ps

module kelibia_det_tb;

  localparam int WAIT_LIMIT = 20000;
  localparam int ABORT_WINDOW = 16;
  localparam int SETTLE_CYCLES = 64;
  localparam int DRAIN_CYCLES = 48;

  // ports
  logic        ck_in = 1'b0;
  logic [9:0]  rdr0_sample = '0;
  logic [9:0]  rdr1_sample = '0;
  logic        rdr_valid = 1'b0;
  logic        div_sync = 1'b0;
  logic [31:0] cmd_in_data = '0;
  logic        cmd_in_valid = 1'b0;
  logic        cmd_in_ready;
  logic [31:0] cmd_out_data;
  logic        cmd_out_valid;
  logic        cmd_out_ready = 1'b1;
  logic [3:0]  dec_bits;
  logic [1:0]  dec_mark;
  logic        dec_valid;
  logic        rst_ck_in_n = 1'b0;
  logic        rst_ck_div2_n = 1'b0;
  logic        rst_ck_div4_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kelibia_det dut (
    .ck_in         (ck_in),
    .rdr0_sample   (rdr0_sample),
    .rdr1_sample   (rdr1_sample),
    .rdr_valid     (rdr_valid),
    .div_sync      (div_sync),
    .cmd_in_data   (cmd_in_data),
    .cmd_in_valid  (cmd_in_valid),
    .cmd_in_ready  (cmd_in_ready),
    .cmd_out_data  (cmd_out_data),
    .cmd_out_valid (cmd_out_valid),
    .cmd_out_ready (cmd_out_ready),
    .dec_bits      (dec_bits),
    .dec_mark      (dec_mark),
    .dec_valid     (dec_valid),
    .rst_ck_in_n   (rst_ck_in_n),
    .rst_ck_div2_n (rst_ck_div2_n),
    .rst_ck_div4_n (rst_ck_div4_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run options
  string       test_name = "";
  string       case_root = "tests/cases";
  string       case_dir;
  real         period_ns = 0.679;
  int unsigned seed = 0;
  bit          backpressure = 1'b0;
  bit          failed = 1'b0;
  bit          keep_going = 1'b0;
  int          mismatches = 0;

  // stimulus events, one entry per line
  byte         event_kind [$];
  int          event_line [$];
  logic [31:0] event_word [$];
  logic [31:0] event_other [$];
  int          event_count [$];
  int          event_j0 [$];
  int          event_spos [$];
  int          event_slot [$];
  string       event_injection [$];

  // samples and expected groups
  logic [19:0] sample_word [$];
  logic [5:0]  group_word [$];
  int          group_line [$];
  int          pass_group_first [$];
  int          pass_group_count [$];
  bit          pass_abort_listed [$];
  bit          pass_optional [$];
  int          pass_total;

  // pass state
  int          pass_edge [];
  int          pass_j0 [];
  int          pass_spos [];
  int          pass_seen [];
  bit          pass_stopped [];
  int          pass_injection [];
  int          pass_first_data [];
  int          pass_last_launch [];
  int          pass_data_groups [];
  int          pass_length [];
  int          pass_outcome [];
  int          passes_started = 0;
  int          output_pass = 0;
  int          next_sample = 0;
  real         bits_per_cycle = 2.0;
  int          latency_max = -1;
  int          passes_measured = 0;

  // command link state
  logic [31:0] expected_word [$];
  int          expected_line [$];
  int          expected_pass [$];
  bit          expected_started [$];
  byte         expected_kind [$];
  logic [31:0] expected_other [$];
  int          expected_group [$];
  bit          expected_taken [$];
  int          expected_next = 0;

  // responses that a reset may cut, and rows that a cut clear leaves either way
  bit          cut_closed [$];
  bit          cut_ended [$];
  int          cut_words [$];
  int          either_choice [$];
  int          cut_fewest = 1000;
  int          cut_most = -1;
  int          rows_cleared = 0;
  int          rows_kept = 0;
  int          rows_same = 0;

  // timed resets against statistics commands
  int          word_taken_edge [$];
  logic [31:0] word_taken [$];
  string       reset_case = "";
  int          reset_cases [string];
  bit          hold_ready = 1'b0;
  logic [31:0] received_word [$];
  int          received_cycle [$];
  int          responses_checked = 0;
  bit          stall_pending = 1'b0;
  logic [31:0] stalled_word;
  int          stall_left = 0;

  // time keeping on the bench side
  int          cycle;
  int          last_edge;
  int          next_edge;
  int          div4_count;
  logic        sync_captured;
  bit          checking = 1'b0;
  bit          div4_reset_held = 1'b0;
  int          div4_reset_since = 0;
  int          div4_reset_released = -100;
  int          in_holds = 1;
  int          div2_holds = 1;
  int          div4_holds = 1;
  int unsigned backpressure_state;
  int unsigned filler_state = 32'h2545_f491;

  function automatic int unsigned next_random(int unsigned state);
    int unsigned value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (at %0.3f ns, ck_in cycle %0d, ck_div4 cycle %0d)%s",
               test_name, reason, $realtime, cycle, div4_count,
               reset_case == "" ? "" : {", last reset case: ", reset_case});
      $finish;
    end
  endtask

  // with +keep_going a wrong response word is counted and the run goes on, so that one run shows every check
  // that a design misses. The run still fails.
  task automatic mismatch(string reason);
    if (!keep_going) begin
      fail(reason);
      return;
    end
    mismatches++;
    $display("BENCH FAIL %s: %s (at ck_in cycle %0d)%s", test_name, reason, cycle,
             reset_case == "" ? "" : {", last reset case: ", reset_case});
  endtask

  // main clock
  initial begin
    cycle = 0;
    last_edge = -1;
    next_edge = 32'h7fff_ffff;
    div4_count = 0;
    sync_captured = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) ck_in = 1'b1;
      #(period_ns / 2.0) ck_in = 1'b0;
    end
  end

  // the bench keeps its own ck_div4 from the div_sync rises that it drives, as the controller does: with E0 the
  // edge at which the port register captures a rise, ck_div4 rises at E0 + 1 + 4k, and an edge of the old phase
  // at E0 + 1 still comes, while those at E0 + 2 to E0 + 4 do not
  always @(posedge ck_in) begin
    cycle <= cycle + 1;
    if (cycle + 1 == next_edge) begin
      last_edge <= cycle + 1;
      div4_count <= div4_count + 1;
      next_edge <= cycle + 5;
    end
    if (div_sync && !sync_captured && next_edge != cycle + 2) begin
      next_edge <= cycle + 6;
    end
    sync_captured <= div_sync;
  end

  // waiting points: inputs change just after a ck_div4 edge, outputs are read just before one
  task automatic to_drive_point();
    do @(negedge ck_in); while (cycle != last_edge);
  endtask

  task automatic to_sample_point();
    do @(negedge ck_in); while (cycle != next_edge - 1);
  endtask

  // case files
  task automatic open_file(string name, output int handle);
    handle = $fopen({case_dir, "/", name}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s/%s", case_dir, name));
    end
  endtask

  function automatic bit blank_line(string line);
    string word;
    if ($sscanf(line, "%s", word) != 1) begin
      return 1'b1;
    end
    return word.substr(0, 0) == "#";
  endfunction

  task automatic read_stimulus();
    int handle;
    int line_number = 0;
    int fields;
    int count;
    int j0;
    int spos;
    int slot;
    bit ended = 1'b0;
    string line;
    string word;
    string injection;
    logic [31:0] value;
    logic [31:0] other;

    open_file("stimulus.txt", handle);
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (blank_line(line)) begin
        continue;
      end
      void'($sscanf(line, "%s", word));
      if (ended) begin
        fail($sformatf("stimulus line %0d: event after E", line_number));
      end
      value = '0;
      other = '0;
      count = 0;
      j0 = 0;
      spos = 0;
      slot = 0;
      injection = "";
      case (word)
        "C", "R", "Q": fields = $sscanf(line, "%s %h", word, value) - 2;
        "U": fields = $sscanf(line, "%s %h %h", word, value, other) - 3;
        "K", "H": fields = $sscanf(line, "%s %d", word, count) - 2;
        "T": fields = $sscanf(line, "%s %s %d %d", word, injection, count, slot) - 4;
        "W": fields = $sscanf(line, "%s %d %h", word, slot, value) - 3;
        "Y", "N": fields = $sscanf(line, "%s %d %h", word, count, value) - 3;
        "I", "D": fields = $sscanf(line, "%s %d", word, count) - 2;
        "P": fields = $sscanf(line, "%s %d %d %d", word, count, j0, spos) - 4;
        "S": fields = $sscanf(line, "%s %d %s %d", word, slot, injection, count) - 4;
        "A": fields = $sscanf(line, "%s %s %d", word, injection, count) - 3;
        "E": begin
          fields = 0;
          ended = 1'b1;
        end
        default: fields = -1;
      endcase
      if (fields != 0) begin
        fail($sformatf("stimulus line %0d: cannot read '%s'", line_number, line.substr(0, line.len() - 2)));
      end
      if (word == "S" || word == "A" || word == "T") begin
        if (!(injection inside {"rst_in", "rst_div2", "rst_div4", "rst_all",
                                "sync0", "sync1", "sync2", "sync3"}) || count < 1) begin
          fail($sformatf("stimulus line %0d: unknown injection '%s %0d'", line_number, injection, count));
        end
      end
      if (word == "W" && slot < 0) begin
        fail($sformatf("stimulus line %0d: bad command slot '%s'", line_number, line.substr(0, line.len() - 2)));
      end
      if (word == "T" && (is_sync(injection) || slot < 0)) begin
        fail($sformatf("stimulus line %0d: bad timed reset '%s'", line_number, line.substr(0, line.len() - 2)));
      end
      if (word == "P" && (count < 1 || j0 < 0 || spos < -1)) begin
        fail($sformatf("stimulus line %0d: bad pass '%s'", line_number, line.substr(0, line.len() - 2)));
      end
      event_kind.push_back(word[0]);
      event_line.push_back(line_number);
      event_word.push_back(value);
      event_other.push_back(other);
      event_count.push_back(count);
      event_j0.push_back(j0);
      event_spos.push_back(spos);
      event_slot.push_back(slot);
      event_injection.push_back(injection);
    end
    $fclose(handle);
    if (!ended) begin
      fail("stimulus.txt has no E line");
    end
  endtask

  task automatic read_samples();
    int handle;
    int line_number = 0;
    string line;
    logic [9:0] first;
    logic [9:0] second;

    open_file("samples.txt", handle);
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (blank_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%h %h", first, second) != 2) begin
        fail($sformatf("samples.txt line %0d: cannot read '%s'", line_number, line.substr(0, line.len() - 2)));
      end
      sample_word.push_back({first, second});
    end
    $fclose(handle);
  endtask

  task automatic read_groups();
    int handle;
    int line_number = 0;
    int first_group = 0;
    int fields;
    string line;
    string word;
    logic [3:0] bits;
    logic [1:0] mark;

    open_file("groups.txt", handle);
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (blank_line(line)) begin
        continue;
      end
      // a lone "a" ends an aborted pass, while "a 0" is a group
      fields = $sscanf(line, "%h %h", bits, mark);
      void'($sscanf(line, "%s", word));
      if (fields != 2 && (word == "-" || word == "a" || word == "?")) begin
        pass_group_first.push_back(first_group);
        pass_group_count.push_back(group_word.size() - first_group);
        pass_abort_listed.push_back(word == "a");
        pass_optional.push_back(word == "?");
        first_group = group_word.size();
      end else if (fields == 2) begin
        group_word.push_back({mark, bits});
        group_line.push_back(line_number);
      end else begin
        fail($sformatf("groups.txt line %0d: cannot read '%s'", line_number, line.substr(0, line.len() - 2)));
      end
    end
    $fclose(handle);
    if (group_word.size() != first_group) begin
      fail("groups.txt ends without a pass terminator");
    end
  endtask

  task automatic load_case();
    int passes = 0;
    int samples = 0;
    read_stimulus();
    read_samples();
    read_groups();
    foreach (event_kind[e]) begin
      if (event_kind[e] == "P") begin
        passes++;
        samples += event_count[e];
      end
    end
    if (samples != sample_word.size()) begin
      fail($sformatf("P events take %0d samples, samples.txt holds %0d", samples, sample_word.size()));
    end
    if (passes != pass_group_first.size()) begin
      fail($sformatf("stimulus has %0d passes, groups.txt %0d", passes, pass_group_first.size()));
    end
    pass_total = passes;
    pass_edge = new[passes];
    pass_j0 = new[passes];
    pass_spos = new[passes];
    pass_seen = new[passes];
    pass_stopped = new[passes];
    pass_injection = new[passes];
    pass_first_data = new[passes];
    pass_last_launch = new[passes];
    pass_data_groups = new[passes];
    pass_length = new[passes];
    pass_outcome = new[passes];
    foreach (pass_injection[p]) begin
      pass_injection[p] = -1;
      pass_first_data[p] = -1;
      pass_outcome[p] = -1;
    end
    foreach (event_kind[e]) begin
      if ((event_kind[e] == "Y" || event_kind[e] == "N") &&
          (event_count[e] < 0 || event_count[e] >= passes || !pass_optional[event_count[e]])) begin
        fail($sformatf("stimulus line %0d: pass %0d is not one that may start or not", event_line[e],
                       event_count[e]));
      end
    end
  endtask

  // watchdog, sized from the case, with two ck_div4 cycles for each word on the command link
  task automatic watchdog();
    int budget;
    budget = 400000 + 4 * sample_word.size();
    foreach (event_kind[e]) begin
      if (event_kind[e] == "I" || event_kind[e] == "D") begin
        budget += 8 * event_count[e];
      end
      if (event_kind[e] inside {"C", "R", "Y", "N", "Q", "U"}) begin
        budget += 8;
      end
    end
    #(real'(budget) * period_ns);
    $display("BENCH FAIL %s: watchdog after %0d ck_in cycles", test_name, budget);
    $fatal(1, "watchdog");
  endtask

  // resets and injections; injections may overlap on a pin, which then rises when the last of them ends
  task automatic drive_reset(string kind, logic level);
    int step;
    step = level ? -1 : 1;
    if (kind == "rst_in" || kind == "rst_all") begin
      in_holds += step;
      rst_ck_in_n = in_holds == 0;
    end
    if (kind == "rst_div2" || kind == "rst_all") begin
      div2_holds += step;
      rst_ck_div2_n = div2_holds == 0;
    end
    if (kind == "rst_div4" || kind == "rst_all") begin
      div4_holds += step;
      rst_ck_div4_n = div4_holds == 0;
      if (!level && div4_holds == 1) begin
        div4_reset_held = 1'b1;
        div4_reset_since = div4_count;
      end
      if (level && div4_holds == 0) begin
        div4_reset_held = 1'b0;
        div4_reset_released = div4_count;
        cmd_in_valid = 1'b0;
        cmd_in_data = '0;
        foreach (cut_closed[g]) begin
          cut_closed[g] = 1'b1;
        end
      end
    end
  endtask

  // while the command logic is held in reset, a header with an unknown opcode is offered, which the
  // port must not take; it is withdrawn with the reset pin, before the synchronizer can release.
  task automatic offer_during_reset();
    if (div4_reset_held && div4_count - div4_reset_since >= 3 && cycle == last_edge) begin
      cmd_in_data = 32'hf800_0000;
      cmd_in_valid = 1'b1;
    end
  endtask

  function automatic bit is_sync(string kind);
    return kind.substr(0, 3) == "sync";
  endfunction

  function automatic int sync_count(string kind);
    return int'(kind.getc(4)) - 48;
  endfunction

  // ck_in cycles after a pass's or a drive point's reference edge at which the pulse is driven, so that the
  // counter holds the named value when the rise takes effect, one cycle after the port register captures it
  function automatic int sync_drive_slot(int slot, int count);
    return slot + ((count - (slot + 2)) % 4 + 4) % 4;
  endfunction

  // command link, controller side
  task automatic idle_link();
    if (cmd_in_valid) begin
      to_drive_point();
      cmd_in_valid = 1'b0;
      cmd_in_data = '0;
    end
  endtask

  task automatic send_word(logic [31:0] word, int line);
    int waited = 0;
    to_drive_point();
    cmd_in_data = word;
    cmd_in_valid = 1'b1;
    forever begin
      to_sample_point();
      if (cmd_in_ready) begin
        break;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("stimulus line %0d: cmd_in_ready stayed low for %0d ck_div4 cycles with word %08h",
                       line, WAIT_LIMIT, word));
      end
    end
    word_taken_edge.push_back(next_edge);
    word_taken.push_back(word);
  endtask

  // 1 if the listed word is due, 0 if its pass went the other way, -1 while that pass is undecided
  function automatic int word_due(int k);
    if (expected_pass[k] < 0) begin
      return 1;
    end
    if (pass_outcome[expected_pass[k]] < 0) begin
      return -1;
    end
    return pass_outcome[expected_pass[k]] == int'(expected_started[k]);
  endfunction

  // only the words from expected_next on are still open. A cut response counts the words that it gave, and is
  // undecided until its reset ends.
  function automatic int words_due();
    int count = responses_checked;
    for (int k = expected_next; k < expected_word.size(); k++) begin
      if (expected_kind[k] == "Q") begin
        if (!cut_closed[expected_group[k]] && !cut_ended[expected_group[k]]) begin
          return -1;
        end
        continue;
      end
      if (word_due(k) < 0) begin
        return -1;
      end
      count += word_due(k);
    end
    return count;
  endfunction

  function automatic bit entry_skipped(int k);
    if (expected_kind[k] == "Q") begin
      return cut_ended[expected_group[k]];
    end
    return word_due(k) == 0;
  endfunction

  // a word that rests on a pass's outcome is compared once the outcome is known
  task automatic check_responses();
    logic [31:0] word;
    int          group;
    while (responses_checked < received_word.size()) begin
      while (expected_next < expected_word.size() && entry_skipped(expected_next)) begin
        expected_next++;
      end
      if (expected_next >= expected_word.size() || (expected_kind[expected_next] != "Q" && word_due(expected_next) < 0)) begin
        break;
      end
      word = received_word[responses_checked];
      group = expected_group[expected_next];

      // leading words of a cut response, and none after its reset
      if (expected_kind[expected_next] == "Q") begin
        if (word === expected_word[expected_next]) begin
          if (cut_closed[group]) begin
            mismatch($sformatf("cmd_out word %0d: %08h, word %0d of the response cut by the reset, came after that reset ended (stimulus line %0d)",
                           responses_checked, word, cut_words[group], expected_line[expected_next]));
          end
          cut_words[group]++;
          responses_checked++;
          expected_next++;
        end else begin
          cut_ended[group] = 1'b1;
        end
        continue;
      end

      // a row that a cut clear leaves cleared or unchanged, each word of the row the same way
      if (expected_kind[expected_next] == "U") begin
        if (either_choice[group] < 0 && word === expected_word[expected_next] && word !== expected_other[expected_next]) begin
          either_choice[group] = 0;
        end else if (either_choice[group] < 0 && word === expected_other[expected_next] && word !== expected_word[expected_next]) begin
          either_choice[group] = 1;
        end
        if (!(either_choice[group] <= 0 && word === expected_word[expected_next]) &&
            !(either_choice[group] != 0 && word === expected_other[expected_next])) begin
          mismatch($sformatf("cmd_out word %0d: expected %08h (row unchanged) or %08h (row cleared)%s (stimulus line %0d), got %08h at ck_in cycle %0d",
                         responses_checked, expected_word[expected_next], expected_other[expected_next],
                         either_choice[group] < 0 ? "" : (either_choice[group] == 0 ? ", as its earlier words unchanged" : ", as its earlier words cleared"),
                         expected_line[expected_next], word, received_cycle[responses_checked]));
        end
        responses_checked++;
        expected_next++;
        continue;
      end

      if (word !== expected_word[expected_next]) begin
        mismatch($sformatf("cmd_out word %0d: expected %08h (stimulus line %0d), got %08h at ck_in cycle %0d",
                       responses_checked, expected_word[expected_next], expected_line[expected_next],
                       word, received_cycle[responses_checked]));
      end
      responses_checked++;
      expected_next++;
    end
  endtask

  task automatic wait_responses(int line);
    int waited = 0;
    while (words_due() < 0 || received_word.size() < words_due()) begin
      to_sample_point();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("stimulus line %0d: %0d of %0d response words arrived (next expected %08h)",
                       line, received_word.size(), words_due(),
                       expected_word[expected_next < expected_word.size() ? expected_next : 0]));
      end
    end
  endtask

  // decision output bookkeeping
  function automatic bit pass_complete(int p);
    return pass_seen[p] == pass_group_count[p] || (pass_optional[p] && pass_outcome[p] == 0);
  endfunction

  function automatic bit outputs_settled();
    for (int p = output_pass; p < passes_started; p++) begin
      if (!pass_complete(p) && !pass_abort_listed[p]) begin
        return 1'b0;
      end
      if (!pass_complete(p) && pass_injection[p] >= 0 && div4_count - pass_injection[p] <= ABORT_WINDOW) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_outputs(int line);
    int waited = 0;
    while (!outputs_settled()) begin
      to_sample_point();
      waited++;
      if (waited > WAIT_LIMIT) begin
        for (int p = output_pass; p < passes_started; p++) begin
          if (!pass_complete(p) && !pass_abort_listed[p]) begin
            fail($sformatf("stimulus line %0d: pass %0d gave %0d of its %0d groups (next expected %02h, groups.txt line %0d)",
                           line, p, pass_seen[p], pass_group_count[p],
                           group_word[pass_group_first[p] + pass_seen[p]],
                           group_line[pass_group_first[p] + pass_seen[p]]));
          end
        end
        fail($sformatf("stimulus line %0d: an aborted pass kept its output", line));
      end
    end
  endtask

  // one pass of the reader port
  task automatic run_pass(int pass, int length, int j0, int spos, int line,
                          ref int injection_slot [$], ref string injection_kind [$], ref int injection_length [$],
                          ref int command_slot [$], ref logic [31:0] command_word [$], ref int command_line [$]);
    int start [$];
    int finish [$];
    int first_slot = 0;
    int last_slot;
    int relative;
    int command_state = 0;
    int command_taken = 0;

    if (command_slot.size() > 1) begin
      fail($sformatf("stimulus line %0d: more than one command word for pass %0d", command_line[1], pass));
    end

    // the reset pin or div_sync pulse window of each injection, in slots of the pass
    foreach (injection_kind[i]) begin
      if (is_sync(injection_kind[i])) begin
        start.push_back(sync_drive_slot(injection_slot[i], sync_count(injection_kind[i])));
      end else begin
        start.push_back(injection_slot[i]);
      end
      finish.push_back(start[i] + injection_length[i]);
      if (start[i] < first_slot) begin
        first_slot = start[i];
      end
    end
    last_slot = length;
    foreach (finish[i]) begin
      if (finish[i] > last_slot) begin
        last_slot = finish[i];
      end
    end

    // right behind a command word, slot 0 comes in the ck_div4 cycle in which the word is taken
    if (cmd_in_valid) begin
      idle_link();
    end else begin
      to_drive_point();
    end
    pass_edge[pass] = last_edge + 4 * ((3 - first_slot) / 4);
    pass_j0[pass] = j0;
    pass_spos[pass] = spos;
    pass_length[pass] = length;

    forever begin
      relative = cycle - pass_edge[pass];
      if (relative == 0) begin
        passes_started = pass + 1;
      end
      foreach (start[i]) begin
        if (relative == start[i] && command_slot.size() != 0 && start[i] > command_slot[0]) begin
          if (command_state < 2 || cycle < command_taken) begin
            fail($sformatf("stimulus line %0d: command word %08h not taken before the %s at slot %0d",
                           command_line[0], command_word[0], injection_kind[i], start[i]));
          end
          reset_case = $sformatf("%s with %s waiting (stimulus line %0d)", injection_kind[i],
                                 operation_name(command_word[0]), command_line[0]);
          reset_cases[{injection_kind[i], " with a waiting ", operation_kind(command_word[0])}]++;
        end
        if (relative == start[i]) begin
          if (pass_injection[pass] < 0) begin
            pass_injection[pass] = div4_count;
          end
          if (is_sync(injection_kind[i])) begin
            div_sync = 1'b1;
          end else begin
            drive_reset(injection_kind[i], 1'b0);
          end
        end
        if (relative == finish[i]) begin
          if (is_sync(injection_kind[i])) begin
            div_sync = 1'b0;
          end else begin
            drive_reset(injection_kind[i], 1'b1);
          end
        end
      end

      // a command word offered from its slot, which must be taken before the resets that follow it
      if (command_slot.size() != 0) begin
        if (command_state == 0 && relative >= command_slot[0] && cycle == last_edge) begin
          cmd_in_data = command_word[0];
          cmd_in_valid = 1'b1;
          command_state = 1;
        end else if (command_state == 1 && cycle == next_edge - 1 && cmd_in_ready) begin
          command_taken = next_edge;
          word_taken_edge.push_back(next_edge);
          word_taken.push_back(command_word[0]);
          command_state = 2;
        end else if (command_state == 2 && cycle == last_edge) begin
          cmd_in_valid = 1'b0;
          cmd_in_data = '0;
          command_state = 3;
        end
      end

      offer_during_reset();

      // outside the pass the pins carry noise, which the block must replace by zeros
      if (relative >= 0 && relative < length) begin
        rdr_valid = 1'b1;
        {rdr0_sample, rdr1_sample} = sample_word[next_sample];
        next_sample++;
      end else begin
        rdr_valid = 1'b0;
        filler_state = next_random(filler_state);
        {rdr0_sample, rdr1_sample} = filler_state[19:0];
      end

      if (relative >= last_slot) begin
        break;
      end
      @(negedge ck_in);
    end
    if (passes_started <= pass) begin
      fail($sformatf("stimulus line %0d: pass %0d never reached slot 0", line, pass));
    end
    if (command_slot.size() != 0 && command_state < 2) begin
      fail($sformatf("stimulus line %0d: command word %08h not taken during pass %0d", command_line[0],
                     command_word[0], pass));
    end
  endtask

  // an injection while idle, from the next drive point
  task automatic run_idle_injection(string kind, int length, int line);
    idle_link();
    wait_outputs(line);
    to_drive_point();
    if (passes_started > 0 && pass_abort_listed[passes_started - 1] && pass_injection[passes_started - 1] < 0) begin
      pass_injection[passes_started - 1] = div4_count;
    end
    if (is_sync(kind)) begin
      repeat (sync_drive_slot(0, sync_count(kind))) @(negedge ck_in);
      div_sync = 1'b1;
      repeat (length) @(negedge ck_in);
      div_sync = 1'b0;
    end else begin
      drive_reset(kind, 1'b0);
      repeat (length) begin
        @(negedge ck_in);
        offer_during_reset();
      end
      drive_reset(kind, 1'b1);
    end
  endtask

  // a reset that starts a given number of ck_div2 cycles after the ck_div4 edge that took the last command word
  function automatic string operation_name(logic [31:0] word);
    if (word[31] && word[30:27] == 4'd6) begin
      return $sformatf("STATS_READ %02h", word[7:0]);
    end
    if (word[31] && word[30:27] == 4'd7) begin
      return word[8] ? "STATS_CLEAR of every row" : $sformatf("STATS_CLEAR %02h", word[7:0]);
    end
    return $sformatf("command %08h", word);
  endfunction

  function automatic string operation_kind(logic [31:0] word);
    return word[30:27] == 4'd6 ? "STATS_READ" : word[8] ? "STATS_CLEAR of every row" : "STATS_CLEAR of one row";
  endfunction

  task automatic run_timed_reset(string kind, int length, int offset, int line);
    int start;
    string operation;

    if (word_taken.size() == 0) begin
      fail($sformatf("stimulus line %0d: timed reset before any command word", line));
    end
    operation = operation_name(word_taken[$]);
    reset_case = $sformatf("%s in %s from ck_div2 cycle %0d (stimulus line %0d)", kind, operation, offset, line);
    reset_cases[{kind, " in ", operation_kind(word_taken[$])}]++;
    start = word_taken_edge[$] + 2 * offset;
    idle_link();
    if (cycle > start) begin
      fail($sformatf("stimulus line %0d: timed reset due at ck_in cycle %0d, already past", line, start));
    end
    while (cycle < start) begin
      @(negedge ck_in);
    end

    drive_reset(kind, 1'b0);
    repeat (length) begin
      @(negedge ck_in);
      offer_during_reset();

      // cmd_in_ready stays low while a read that no ck_div4 reset ends is still sending
      if (!is_div4_reset(kind) && cmd_in_ready && cycle == next_edge - 1 && words_due() >= 0 &&
          received_word.size() + 1 < words_due()) begin
        fail("cmd_in_ready high while a statistics read is still sending its response");
      end
    end
    drive_reset(kind, 1'b1);
  endtask

  function automatic bit is_div4_reset(string kind);
    return kind == "rst_div4" || kind == "rst_all";
  endfunction

  // the command before the last one must end, which the next word being taken shows, inside the window that the
  // sweep covers
  task automatic check_window(int window, int line);
    int span;
    if (word_taken_edge.size() < 2) begin
      fail($sformatf("stimulus line %0d: a window check needs two command words", line));
    end
    span = (word_taken_edge[$] - word_taken_edge[word_taken_edge.size() - 2]) / 2;
    $display("window: %s ended %0d ck_div2 cycles after its word was taken, the sweep covers %0d",
             operation_name(word_taken[word_taken.size() - 2]), span, window);
    if (span >= window) begin
      fail($sformatf("stimulus line %0d: %s took %0d ck_div2 cycles, beyond the sweep of %0d",
                     line, operation_name(word_taken[word_taken.size() - 2]), span, window));
    end
  endtask

  // measurements of one finished pass
  task automatic finish_pass(int p);
    real ratio;
    if (pass_abort_listed[p] || pass_data_groups[p] == 0) begin
      return;
    end
    ratio = real'(4 * pass_data_groups[p]) / real'(pass_last_launch[p] - pass_first_data[p] + 4);
    if (ratio < bits_per_cycle) begin
      bits_per_cycle = ratio;
    end
    passes_measured++;
  endtask

  task automatic record_group(int p, int q);
    int data_index;
    int first_bit;
    int sample_index;
    int latency;
    if (pass_abort_listed[p]) begin
      return;
    end
    pass_last_launch[p] = last_edge;
    data_index = (pass_spos[p] < 0) ? q : q - (pass_spos[p] / 4 + 1);
    if (data_index < 0) begin
      return;
    end
    if (data_index == 0) begin
      pass_first_data[p] = last_edge;
    end
    pass_data_groups[p]++;

    // the decision of joint sample n belongs to trailing sample n - 3; latency counts from the ck_in
    // edge that puts that sample on the pin, one before the edge that captures it
    first_bit = pass_spos[p] + 1 + 4 * data_index;
    for (int b = 0; b < 4; b++) begin
      sample_index = pass_j0[p] + first_bit + b - 3;
      if (sample_index >= 0) begin
        latency = last_edge - (pass_edge[p] + sample_index);
        if (latency > latency_max) begin
          latency_max = latency;
        end
        break;
      end
    end
  endtask

  task automatic watch_decisions();
    int p;
    int q;
    logic [5:0] expected;

    while (output_pass < passes_started &&
           (pass_complete(output_pass) || (pass_abort_listed[output_pass] && output_pass + 1 < passes_started))) begin
      output_pass++;
    end
    p = output_pass;

    if (dec_valid) begin
      if (p >= passes_started) begin
        fail($sformatf("unlisted group, bits %h mark %h (%0d passes started, all complete)",
                       dec_bits, dec_mark, passes_started));
        return;
      end
      if (pass_stopped[p]) begin
        fail($sformatf("pass %0d: group %h/%h after its output had stopped", p, dec_bits, dec_mark));
      end
      if (pass_optional[p] && pass_outcome[p] < 0) begin
        pass_outcome[p] = 1;
        $display("pass %0d started on the arming that the command met", p);
      end
      if (pass_abort_listed[p] && pass_injection[p] >= 0 && div4_count - pass_injection[p] > ABORT_WINDOW) begin
        fail($sformatf("pass %0d: group %0d appeared %0d ck_div4 cycles after the injection", p, pass_seen[p],
                       div4_count - pass_injection[p]));
      end
      q = pass_seen[p];
      expected = group_word[pass_group_first[p] + q];
      if ({dec_mark, dec_bits} !== expected) begin
        fail($sformatf("pass %0d group %0d (groups.txt line %0d): expected bits %h mark %h, got bits %h mark %h",
                       p, q, group_line[pass_group_first[p] + q], expected[3:0], expected[5:4], dec_bits, dec_mark));
      end
      record_group(p, q);
      pass_seen[p]++;
      if (pass_complete(p)) begin
        finish_pass(p);
      end
      check_responses();
    end else if (p < passes_started && pass_seen[p] > 0 && !pass_complete(p)) begin
      if (pass_abort_listed[p]) begin
        pass_stopped[p] = 1'b1;
      end else begin
        fail($sformatf("pass %0d: dec_valid low after group %0d of %0d (gap within a pass)", p, pass_seen[p],
                       pass_group_count[p]));
      end
    end
  endtask

  // a pass that may start or not started none if no group of it has come once every pipeline has drained
  task automatic decide_outcomes();
    for (int p = output_pass; p < passes_started; p++) begin
      if (pass_optional[p] && pass_outcome[p] < 0 &&
          cycle - pass_edge[p] > 4 * (pass_length[p] / 4 + 1 + DRAIN_CYCLES)) begin
        pass_outcome[p] = 0;
        $display("pass %0d started none, the command disarmed the block first", p);
        check_responses();
      end
    end
  endtask

  task automatic watch_link();
    bit reset_recent;

    // the port takes nothing while the command logic is in reset
    if (div4_reset_held && div4_count - div4_reset_since >= 3) begin
      if (cmd_in_ready && cmd_in_valid) begin
        fail($sformatf("word %08h taken while rst_ck_div4_n is held low", cmd_in_data));
      end
      if (cmd_in_ready) begin
        fail("cmd_in_ready high while rst_ck_div4_n is held low");
      end
      if (cmd_out_valid) begin
        fail("cmd_out_valid high while rst_ck_div4_n is held low");
      end
    end

    reset_recent = div4_reset_held || div4_count - div4_reset_released <= 4;
    if (stall_pending && !reset_recent) begin
      if (!cmd_out_valid || cmd_out_data !== stalled_word) begin
        fail($sformatf("stalled response word %08h changed to %08h (valid %b) before cmd_out_ready",
                       stalled_word, cmd_out_data, cmd_out_valid));
      end
    end
    stall_pending = cmd_out_valid && !cmd_out_ready;
    stalled_word = cmd_out_data;

    if (cmd_out_valid && cmd_out_ready) begin
      received_word.push_back(cmd_out_data);
      received_cycle.push_back(cycle + 1);
      check_responses();
    end
  endtask

  // output monitor
  initial begin
    wait (checking);
    forever begin
      to_sample_point();
      watch_link();
      watch_decisions();
      decide_outcomes();
    end
  end

  // controller backpressure on responses
  initial begin
    wait (checking);
    forever begin
      to_drive_point();
      if (!backpressure || hold_ready) begin
        cmd_out_ready = 1'b1;
      end else if (stall_left > 0) begin
        stall_left--;
        cmd_out_ready = 1'b0;
      end else begin
        int unsigned draw;
        backpressure_state = next_random(backpressure_state);
        draw = backpressure_state;
        if (draw % 32 == 0) begin
          stall_left = int'((draw >> 8) % 16);
        end
        cmd_out_ready = (draw >> 16) % 4 != 0;
      end
    end
  end

  // no unknown output after the reset sequence, and the scan outputs stay low in func mode
  always @(negedge ck_in) begin
    if (checking) begin
      if ($isunknown({cmd_in_ready, cmd_out_data, cmd_out_valid, dec_bits, dec_mark, dec_valid, scan_out})) begin
        fail($sformatf("unknown output: cmd_in_ready %b cmd_out_valid %b cmd_out_data %h dec_valid %b dec_bits %b dec_mark %b scan_out %h",
                       cmd_in_ready, cmd_out_valid, cmd_out_data, dec_valid, dec_bits, dec_mark, scan_out));
      end
      if (scan_out !== '0) begin
        fail($sformatf("scan_out %h while scan_en is low", scan_out));
      end
    end
  end

  // event sequence
  initial begin
    int injection_slot [$];
    string injection_kind [$];
    int injection_length [$];
    int command_slot [$];
    logic [31:0] command_word [$];
    int command_line [$];
    static int pass = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME");
    end
    void'($value$plusargs("case_root=%s", case_root));
    keep_going = $test$plusargs("keep_going");
    if ($value$plusargs("seed=%d", seed)) begin
      backpressure = 1'b1;
      backpressure_state = seed * 32'h9e37_79b9 + 32'h6a09_e667;
      if (backpressure_state == 0) begin
        backpressure_state = 1;
      end
    end
    case_dir = {case_root, "/", test_name};
    load_case();
    fork
      watchdog();
    join_none

    // reset sequence: every reset low for 24 ck_in cycles, with the divider aligned in the fourth
    repeat (3) @(negedge ck_in);
    div_sync = 1'b1;
    repeat (2) @(negedge ck_in);
    div_sync = 1'b0;
    repeat (5) to_drive_point();
    drive_reset("rst_all", 1'b1);
    checking = 1'b1;

    foreach (event_kind[e]) begin
      case (event_kind[e])
        "C": send_word(event_word[e], event_line[e]);
        "R", "Y", "N", "Q", "U": begin
          if (event_kind[e] == "Q" && (e == 0 || event_kind[e - 1] != "Q")) begin
            cut_closed.push_back(1'b0);
            cut_ended.push_back(1'b0);
            cut_words.push_back(0);
          end
          if (event_kind[e] == "U" && (e == 0 || event_kind[e - 1] != "U")) begin
            either_choice.push_back(-1);
          end
          expected_word.push_back(event_word[e]);
          expected_other.push_back(event_other[e]);
          expected_kind.push_back(event_kind[e]);
          expected_group.push_back(event_kind[e] == "Q" ? cut_closed.size() - 1 :
                                   event_kind[e] == "U" ? either_choice.size() - 1 : -1);
          expected_line.push_back(event_line[e]);
          expected_pass.push_back(event_kind[e] inside {"Y", "N"} ? event_count[e] : -1);
          expected_started.push_back(event_kind[e] == "Y");
          check_responses();
        end
        "T": run_timed_reset(event_injection[e], event_count[e], event_slot[e], event_line[e]);
        "K": check_window(event_count[e], event_line[e]);
        "H": hold_ready = event_count[e] != 0;
        "I": begin
          idle_link();
          wait_responses(event_line[e]);
          repeat (event_count[e]) to_drive_point();
        end
        "D": begin
          idle_link();
          repeat (event_count[e]) to_drive_point();
        end
        "S": begin
          injection_slot.push_back(event_slot[e]);
          injection_kind.push_back(event_injection[e]);
          injection_length.push_back(event_count[e]);
        end
        "W": begin
          command_slot.push_back(event_slot[e]);
          command_word.push_back(event_word[e]);
          command_line.push_back(event_line[e]);
        end
        "A": run_idle_injection(event_injection[e], event_count[e], event_line[e]);
        "P": begin
          run_pass(pass, event_count[e], event_j0[e], event_spos[e], event_line[e],
                   injection_slot, injection_kind, injection_length, command_slot, command_word, command_line);
          injection_slot.delete();
          injection_kind.delete();
          injection_length.delete();
          command_slot.delete();
          command_word.delete();
          command_line.delete();
          pass++;
        end
        "E": begin
          idle_link();
          if (injection_kind.size() != 0 || command_slot.size() != 0) begin
            fail($sformatf("stimulus line %0d: injections or a command word with no pass to follow", event_line[e]));
          end
          wait_responses(event_line[e]);
          wait_outputs(event_line[e]);
          repeat (SETTLE_CYCLES) to_sample_point();
          if (received_word.size() > words_due()) begin
            fail($sformatf("%0d cmd_out words that no R line lists, the first %08h", received_word.size() -
                           words_due(), received_word[words_due()]));
          end
          for (int p = 0; p < pass_total; p++) begin
            if (!pass_complete(p) && !pass_abort_listed[p]) begin
              fail($sformatf("pass %0d gave %0d of its %0d groups", p, pass_seen[p], pass_group_count[p]));
            end
          end
        end
        default: fail($sformatf("stimulus line %0d: unknown event", event_line[e]));
      endcase
    end

    if (test_name == "workload") begin
      if (passes_measured == 0 || latency_max < 0) begin
        fail("workload: no complete pass to measure");
      end
      $display("FIGURE pass_bits_per_cycle %0.4f", bits_per_cycle);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    $display("%s: %0d passes, %0d groups, %0d response words checked", test_name, pass_total,
             group_word.size(), responses_checked);
    foreach (reset_cases[name]) begin
      $display("timed resets: %0d of %s", reset_cases[name], name);
    end
    if (cut_words.size() != 0 || either_choice.size() != 0) begin
      if (cut_words.size() == 0) begin
        cut_fewest = 0;
        cut_most = 0;
      end
      foreach (cut_words[g]) begin
        cut_fewest = cut_words[g] < cut_fewest ? cut_words[g] : cut_fewest;
        cut_most = cut_words[g] > cut_most ? cut_words[g] : cut_most;
      end
      foreach (either_choice[g]) begin
        case (either_choice[g])
          0: rows_kept++;
          1: rows_cleared++;
          default: rows_same++;
        endcase
      end
      $display("cut responses: %0d, giving %0d to %0d of their words; rows read after a cut clear: %0d cleared, %0d unchanged, %0d alike either way",
               cut_words.size(), cut_fewest, cut_most, rows_cleared, rows_kept, rows_same);
    end
    if (mismatches != 0) begin
      fail($sformatf("%0d response words differed from the expected ones", mismatches));
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
