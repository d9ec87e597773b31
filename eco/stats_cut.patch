--- a/rtl/kd_command.sv
+++ b/rtl/kd_command.sv
@@ -60,7 +60,7 @@
   // is one short of the 48 cycles that the pipelines need
   localparam logic [5:0] DRAIN_CYCLES = 6'd47;
   localparam logic [14:0] ID_CODE = 15'h4B44;
-  localparam logic [7:0] ID_VERSION = 8'd1;
+  localparam logic [7:0] ID_VERSION = 8'd2;
 
   typedef enum logic [1:0] {
     PARSE_HEADER,
@@ -124,6 +124,7 @@
   logic         stats_start;
   logic         stats_stop;
   logic         stats_ack_seen;
+  logic         stats_cut;
   logic         rvalid_seen;
   logic         load_busy_seen;
   logic         load_done_seen;
@@ -270,6 +271,16 @@
     end
   end
 
+  // a ck_div4 reset ends any statistics command, read or clear, so the flag leaves reset set and stays set until
+  // the next statistics request
+  always_ff @(posedge clock) begin
+    if (reset_logic) begin
+      stats_cut <= 1'b1;
+    end else if (stats_request) begin
+      stats_cut <= 1'b0;
+    end
+  end
+
   // the parameter store's status comes from its own region, so the command logic takes it through registers of this
   // region too; a load only starts from a step of this unit, so the later view never lets an access meet a load
   always_ff @(posedge clock) begin
@@ -532,7 +543,7 @@
   assign cfg_lead = delay[10];
 
   // register read
-  assign status_value = {12'd0, active_offset, lost, flags, in_pass_seen, armed};
+  assign status_value = {11'd0, stats_cut, active_offset, lost, flags, in_pass_seen, armed};
 
   always_comb begin
     case (operand[7:0])
--- a/design.json
+++ b/design.json
@@ -70,8 +70,8 @@
       "+test=reset_div4",
       "+test=reset_all",
       "+test=div_sync",
-      "+test=div_sync_early",
-      "+test=metrics"
+      "+test=metrics",
+      "+test=reset_stats"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/kd_model.py
+++ b/model/kd_model.py
@@ -74,11 +74,13 @@
 STATUS_SYNC_MISS = 1 << 5
 STATUS_SHORT = 1 << 6
 STATUS_PASS_DONE = 1 << 7
+STATUS_STATS_CUT = 1 << 19
 STICKY_MASK = 0xFC
 
 RESET_TAPS = (0, 0, 64, 0, 0, 0)
 RESET_SYNC_MARK = 0x4F1B
 RESET_DATA_LEN = 0x8000
+VERSION = 2
 
 RESET_KINDS = ("rst_in", "rst_div2", "rst_div4", "rst_all")
 SYNC_KINDS = ("sync0", "sync1", "sync2", "sync3")
@@ -92,6 +94,12 @@
     pass
 
 
+@dataclass
+class Either:
+    # a row that a clear cut short by a ck_div4 reset left either cleared or as it was
+    fields: list
+
+
 def sat(value, width):
     low = -(1 << (width - 1))
     high = (1 << (width - 1)) - 1
@@ -499,6 +507,7 @@
         self.parser = "header"
         self.packet = None
         self.armed = False
+        self.stats_cut = True
 
     def inject(self, kind, in_pass=False):
         if kind in RESET_KINDS:
@@ -523,11 +532,13 @@
         value = self.sticky | (self.lost << 8) | (self.offset << 16)
         if self.armed:
             value |= STATUS_ARMED
+        if self.stats_cut:
+            value |= STATUS_STATS_CUT
         return value
 
     def read_register(self, address):
         if address == REG_ID:
-            return (0x4B44 << 16) | (1 << 8) | self.states
+            return (0x4B44 << 16) | (VERSION << 8) | self.states
         if address == REG_STATUS:
             return self.status()
         if address == REG_SYNC_MARK:
@@ -613,10 +624,11 @@
         if opcode in (OP_STATS_READ, OP_STATS_CLEAR):
             # passes run whole in this model, so a pass that the arming started has drained by now
             self.armed = False
+            self.stats_cut = False
         if opcode == OP_STATS_READ:
             bank = (operand >> 7) & 1
             fields = self.stats[bank][self.row_index(operand & 0x7F)]
-            if fields is None:
+            if fields is None or isinstance(fields, Either):
                 raise UnknownContent("STATS_READ of bank %d row %d with unknown content" % (bank, operand & 0x7F))
             return [header(opcode, operand)] + pack_words(pack_stats(fields), 17)
         if opcode == OP_STATS_CLEAR:
@@ -630,6 +642,44 @@
     def row_index(self, row):
         return row & 0x7F
 
+    def named_rows(self, operand):
+        if operand & 0x100:
+            return [(bank, row) for bank in range(2) for row in range(128)]
+        return [((operand >> 7) & 1, self.row_index(operand & 0x7F))]
+
+    def stats_command_reset(self, kind, word):
+        # a reset that starts between the rise of a statistics command's request and its last word or row. A
+        # ck_div4 reset ends the command, so its response may stop after any word, and each row that a clear
+        # names is either cleared or left as it was. The other resets let the command complete.
+        opcode = (word >> 27) & 0xF
+        assert word >> 31 and opcode in (OP_STATS_READ, OP_STATS_CLEAR), hex(word)
+        cut = kind in ("rst_div4", "rst_all")
+        before = {}
+        if opcode == OP_STATS_CLEAR:
+            before = {(bank, row): self.stats[bank][row] for bank, row in self.named_rows(word & 0x1FF)}
+        responses = self.word(word)
+        if cut:
+            for (bank, row), fields in before.items():
+                if isinstance(fields, list) and any(fields):
+                    self.stats[bank][row] = Either(fields)
+                elif fields is None or isinstance(fields, Either):
+                    self.stats[bank][row] = fields
+        self.inject(kind)
+        return responses, cut
+
+    def read_either(self, word):
+        # the responses of a read of such a row, as it was and cleared
+        bank = (word >> 7) & 1
+        row = self.row_index(word & 0x7F)
+        content = self.stats[bank][row]
+        assert isinstance(content, Either)
+        self.stats[bank][row] = content.fields
+        kept = self.word(word)
+        self.stats[bank][row] = [0] * 15
+        cleared = self.word(word)
+        self.stats[bank][row] = content
+        return kept, cleared
+
     def step(self, offset):
         self.active = Config(registers_to_taps(self.align[0], self.align[1]),
                              registers_to_taps(self.align[2], self.align[3]),
@@ -682,8 +732,10 @@
         for (bank, p), terms in updates.items():
             row = self.row(result.offset, p)
             current = self.stats[bank][row]
-            if current is not None:
+            if isinstance(current, list):
                 self.stats[bank][row] = [x + y for x, y in zip(current, terms)]
+            else:
+                self.stats[bank][row] = None
         self.sticky |= STATUS_PASS_DONE
         if output.sync_found:
             self.sticky |= STATUS_SYNC_FOUND
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -10,9 +10,9 @@
 import channel
 from kd_model import (OP_PARAM_READ, OP_PARAM_WRITE, OP_REG_READ, OP_REG_WRITE, OP_STATS_CLEAR, OP_STATS_READ,
                       OP_STEP, PARAM_FIELDS, REG_ALIGN0_HI, REG_ALIGN0_LO, REG_ALIGN1_HI, REG_ALIGN1_LO, REG_DATA_LEN,
-                      REG_DELAY, REG_ID, REG_STATUS, REG_SYNC_MARK, REG_SYNC_POS, RESET_SYNC_MARK, RESET_TAPS,
-                      STATUS_ARMED, SYNC_KINDS, Detector, ParamRecord, first_joint, header, pack_words, pass_slots,
-                      run_datapath, sync_capture_slot, taps_to_registers)
+                      REG_DELAY, REG_ID, REG_STATUS, REG_SYNC_MARK, REG_SYNC_POS, RESET_KINDS, RESET_SYNC_MARK,
+                      RESET_TAPS, STATUS_ARMED, SYNC_KINDS, Detector, Either, ParamRecord, first_joint, header,
+                      pack_words, pass_slots, run_datapath, sync_capture_slot, taps_to_registers)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
@@ -20,6 +20,12 @@
 LOAD_WAIT = 32
 RESET_LENGTH = 16
 
+# sweep windows of a reset against a statistics command, in ck_div2 cycles from the ck_div4 edge that takes its
+# word (the derivation is in the cases README), which the bench checks against the same command without a reset
+SWEEP_READ = 56
+SWEEP_ROW = 24
+SWEEP_EVERY = 148
+
 
 @dataclass
 class Setup:
@@ -132,6 +138,38 @@
                 if before[bank][row] != [0] * 15:
                     self.detector.stats[bank][row] = None
 
+    def stats_reset(self, word, kind, cycle):
+        # the command with a reset started in the given ck_div2 cycle, then an access in the first ck_div4 cycle
+        # after the reset pin rises
+        self.wait(0)
+        self.lines.append("H 1")
+        self.lines.append("C %08x" % word)
+        responses, cut = self.detector.stats_command_reset(kind, word)
+        for response in responses:
+            self.lines.append("%s %08x" % ("Q" if cut else "R", response))
+        self.lines.append("T %s %d %d" % (kind, RESET_LENGTH, cycle))
+        self.lines.append("H 0")
+        return cut
+
+    def stats_window(self, word, window):
+        # the same command without a reset, and the check that it ends inside the sweep
+        self.wait(0)
+        self.lines.append("H 1")
+        self.send(word)
+        self.reg_read(REG_STATUS)
+        self.lines.append("K %d" % window)
+        self.lines.append("H 0")
+
+    def read_row(self, bank, row):
+        word = header(OP_STATS_READ, (bank << 7) | row)
+        if not isinstance(self.detector.stats[bank][row], Either):
+            return self.send(word)
+        kept, cleared = self.detector.read_either(word)
+        self.lines.append("C %08x" % word)
+        for first, second in zip(kept, cleared):
+            self.lines.append("U %08x %08x" % (first, second))
+        return kept
+
     def reg_write(self, address, value, ignored=0):
         self.send(header(OP_REG_WRITE, address | (ignored << 8)))
         self.send(value & 0x7FFFFFFF)
@@ -868,18 +906,10 @@
     for p in (6, 9):
         for bank in range(2):
             case.stats_read(bank, (2 << 4) | p)
-    return case
-
-
-def build_div_sync_early():
-    case = Case("div_sync_early")
-    case.prologue()
-    setup = setup_for(2)
-    case.write_offset(setup)
-    case.clear_status()
 
     # a rise captured in each of the first twenty slots of a pass; those at slots 2, 6, 10 and so on find the phases
     # agreeing, the others move the phase and abort the pass before joint sample 16, so no row may change
+    case.stats_clear(every=True)
     delays = (0, 3, 6, 1, 4, 0, 2, 5, 7, 1, 0, 3, 6, 2, 5, 0, 4, 1, 7, 3)
     for slot, delay in enumerate(delays):
         kind = next(kind for kind in SYNC_KINDS if sync_capture_slot(slot, kind) == slot)
@@ -898,6 +928,90 @@
     return case
 
 
+def sweep(window, whole):
+    if whole:
+        return list(range(window))
+    return sorted(set(range(12)) | set(range(12, window - 12, 8)) | set(range(window - 12, window)))
+
+
+def filled_rows(case, offsets):
+    rows = []
+    for offset in offsets:
+        for p in range(16):
+            for bank in range(2):
+                fields = case.detector.stats[bank][(offset << 4) | p]
+                if isinstance(fields, list) and fields[0]:
+                    rows.append((bank, (offset << 4) | p))
+    return rows
+
+
+def fill(case, offset, data_count, label):
+    setup = setup_for(offset)
+    standard_pass(case, setup, 4 * offset, offset & 1, data_count, label, sync_slot=offset % 4)
+
+
+def build_reset_stats():
+    case = Case("reset_stats")
+    case.prologue()
+    for offset in range(8):
+        case.write_offset(setup_for(offset))
+
+    # reads of rows that hold data, each followed by the same read without a reset
+    for offset in (1, 2, 3, 4):
+        fill(case, offset, 300, "fill%d" % offset)
+    rows = filled_rows(case, (1, 2, 3, 4))
+    assert len(rows) >= 4 * SWEEP_ROW + 1, len(rows)
+    bank, row = rows[0]
+    case.stats_window(header(OP_STATS_READ, (bank << 7) | row), SWEEP_READ)
+    index = 0
+    for kind in RESET_KINDS:
+        for cycle in sweep(SWEEP_READ, True):
+            bank, row = rows[index % len(rows)]
+            index += 1
+            case.stats_reset(header(OP_STATS_READ, (bank << 7) | row), kind, cycle)
+            case.reg_read(REG_STATUS)
+            case.read_row(bank, row)
+            case.reg_read(REG_STATUS)
+
+    # one-row clears, each of its own row, then that row and the same row of the other bank
+    bank, row = rows.pop()
+    case.stats_window(header(OP_STATS_CLEAR, (bank << 7) | row), SWEEP_ROW)
+    index = 0
+    for kind in RESET_KINDS:
+        for cycle in sweep(SWEEP_ROW, True):
+            bank, row = rows[index]
+            index += 1
+            case.stats_reset(header(OP_STATS_CLEAR, (bank << 7) | row), kind, cycle)
+            case.reg_read(REG_STATUS)
+            case.read_row(bank, row)
+            case.read_row(1 - bank, row)
+            case.reg_read(REG_STATUS)
+
+    # clears of every row, each after a short pass that fills rows of one offset, which are then read
+    case.stats_clear(every=True)
+    fill(case, 0, 40, "every")
+    case.stats_window(header(OP_STATS_CLEAR, 0x100), SWEEP_EVERY)
+    index = 0
+    for kind in RESET_KINDS:
+        for cycle in sweep(SWEEP_EVERY, False):
+            offset = index % 8
+            index += 1
+            fill(case, offset, 40, "every%d" % index)
+            rows = filled_rows(case, (offset,))
+            checked = []
+            for bank in range(2):
+                own = [row for row_bank, row in rows if row_bank == bank]
+                checked += [(bank, own[0]), (bank, own[-1])]
+            cut = case.stats_reset(header(OP_STATS_CLEAR, 0x100), kind, cycle)
+            case.reg_read(REG_STATUS)
+            for bank, row in checked:
+                case.read_row(bank, row)
+            case.reg_read(REG_STATUS)
+            if cut:
+                case.stats_clear(every=True)
+    return case
+
+
 def random_record(rng):
     values = {}
     for name, _, width, is_signed in PARAM_FIELDS:
@@ -981,8 +1095,8 @@
     "reset_div4": lambda: build_reset_one("rst_div4"),
     "reset_all": build_reset_all,
     "div_sync": build_div_sync,
-    "div_sync_early": build_div_sync_early,
     "metrics": build_metrics,
+    "reset_stats": build_reset_stats,
 }
 
 
@@ -996,9 +1110,9 @@
     "reset_div2": "rst_ck_div2_n in mid-pass and idle, steps right after it, also late in a pass",
     "reset_div4": "rst_ck_div4_n in mid-pass and idle, in a parameter write and in statistics commands",
     "reset_all": "the resets together and alone at minimum length, in each ck_in cycle of a group",
-    "div_sync": "div_sync rises at each counter value, idle and in mid-pass",
-    "div_sync_early": "a div_sync rise in each of the first 20 slots of a pass, each followed by a clean pass",
+    "div_sync": "div_sync rises at each counter value, idle, in mid-pass and in each of the first 20 slots of a pass",
     "metrics": "random records and samples, so that decisions rest on the exact metrics, then the longest pass",
+    "reset_stats": "each reset alone and all three at minimum length in each ck_div2 cycle of statistics commands",
 }
 
 README = """Bench cases
@@ -1024,21 +1138,26 @@
 
 .. table:: Events
 
-   ===================== ==========================================================================================
-   line                  event
-   ===================== ==========================================================================================
-   ``C hhhhhhhh``        send the word on cmd_in, waiting for cmd_in_ready
-   ``R hhhhhhhh``        the next word on cmd_out must equal this word
-   ``Y n hhhhhhhh``      the same, but only if P event n of the run (from 0) started a pass
-   ``N n hhhhhhhh``      the same, but only if P event n started none
-   ``I n``               wait until every response listed so far has arrived, then n more ck_div4 cycles
-   ``D n``               wait n ck_div4 cycles without activity
-   ``P len j0 spos``     from the next group boundary, hold rdr_valid high for len slots with the next len lines of
-                         samples.txt, then low; j0 is the pass's J0 and spos the sync position i_s, or -1
-   ``S slot kind dur``   inject at sample slot ``slot`` of the next P, counted from its slot 0 (negative: before it)
-   ``A kind dur``        inject now, once the previous events have completed
-   ``E``                 end of the run
-   ===================== ==========================================================================================
+   ======================= ==========================================================================================
+   line                    event
+   ======================= ==========================================================================================
+   ``C hhhhhhhh``          send the word on cmd_in, waiting for cmd_in_ready
+   ``R hhhhhhhh``          the next word on cmd_out must equal this word
+   ``Y n hhhhhhhh``        the same, but only if P event n of the run (from 0) started a pass
+   ``N n hhhhhhhh``        the same, but only if P event n started none
+   ``Q hhhhhhhh``          a word of a response that the next T line may cut (see below)
+   ``U hhhhhhhh gggggggg`` the next word must equal h if its row is as it was, g if it was cleared (see below)
+   ``I n``                 wait until every response listed so far has arrived, then n more ck_div4 cycles
+   ``D n``                 wait n ck_div4 cycles without activity
+   ``P len j0 spos``       from the next group boundary, hold rdr_valid high for len slots with the next len lines of
+                           samples.txt, then low; j0 is the pass's J0 and spos the sync position i_s, or -1
+   ``S slot kind dur``     inject at sample slot ``slot`` of the next P, counted from its slot 0 (negative: before it)
+   ``A kind dur``          inject now, once the previous events have completed
+   ``T kind dur k``        inject from ck_div2 cycle k after the ck_div4 edge that took the last C word
+   ``K n``                 the last C word must have been taken less than n ck_div2 cycles after the one before it
+   ``H n``                 hold cmd_out_ready high (1), or return it to the run's backpressure (0)
+   ``E``                   end of the run
+   ======================= ==========================================================================================
 
 An injection of kind rst_in, rst_div2 or rst_div4 holds that reset pin low for dur ck_in cycles, and rst_all holds
 all three. Kind syncN is a div_sync pulse of dur ck_in cycles whose rise finds the divider counter at N in the
@@ -1050,6 +1169,13 @@
 against a pass start, with the P event 0 to 3 ck_div4 cycles behind it. A P line right after a C line starts in
 the ck_div4 cycle in which that word is taken. The words that depend on the outcome are given as Y and N lines.
 
+Consecutive Q lines are the words of a response that a ck_div4 reset ends. The words that arrive before that
+reset's pin rises must match the leading Q lines in order, and no word of the response may come after it, so a
+received word that matches no further Q line is compared with the next R line. Consecutive U lines are the words of
+one statistics read of a row that a cut clear leaves either cleared or as it was, and every word of the row must
+take the same side. With the option +keep_going the bench counts every wrong response word instead of stopping at
+the first, and the run still fails.
+
 samples.txt holds one line per slot of every P event: rdr0_sample and rdr1_sample as three hex digits each
 (10-bit two's complement).
 
@@ -1062,6 +1188,42 @@
 The bench takes it as started at its first group, and as started none when no group has come 48 ck_div4 cycles
 after its last slot. Y and N words wait until then.
 
+Resets against statistics commands
+----------------------------------
+
+The reset_stats run starts each reset alone and all three together, held for the minimum length of 16 ck_in
+cycles, in each ck_div2 cycle of a statistics command. The bench cannot see the request, so the cycles are counted
+from the ck_div4 edge that takes the command's header, which comes before the request rises. The specification
+puts no figure on the handshake, so each window is derived from the work that the command does after it:
+
+.. table:: Sweep windows
+
+   =================== ========= =====================================================================
+   command             window    derivation (ck_div2 cycles)
+   =================== ========= =====================================================================
+   STATS_READ          56        header and 17 payload words at one per ck_div4 cycle (36), and 20
+   one-row STATS_CLEAR 24        one row (2 or fewer), and 20
+   STATS_CLEAR of all  148       128 rows of each bank at one per ck_div2 cycle (128), and 20
+   =================== ========= =====================================================================
+
+The 20 ck_div2 cycles cover the request, the acknowledge and the registers at the region boundary. Each sweep is
+preceded by the same command without a reset, followed by a STATUS read, and a K line fails the run if the command
+ended (the STATUS read was taken) outside the window, so the sweep reaches past its last word or last row cleared.
+cmd_out_ready is held high from each swept command to the end of its reset, so the windows hold with
+backpressure too.
+
+A read and a one-row clear are swept in every cycle of their windows. A clear of every row is swept in its first
+and last 12 cycles and in every 8th cycle between (40 of 148), because each case needs a pass to fill rows first
+and the whole window would take the run past its time budget.
+
+Every case is followed by a STATUS read offered in the first ck_div4 cycle after the reset pin rises, a statistics
+read that must complete with its data checked, and a second STATUS read that shows STATUS.stats_cut fallen. A read
+is read again from the same row. A one-row clear reads its row and the same row of the other bank, and each row is
+used by one case only, after passes at offsets 1 to 4 have filled it. A clear of every row comes after a short pass
+at one offset (offsets 0 to 7 in turn) and reads the first and the last filled row of that offset in each bank. A
+ck_div4 reset, alone or with the others, makes a read a Q group and leaves each row of a clear either way (U lines),
+and a clear of every row then follows to bring the rows back to known contents.
+
 Signals
 -------
 
@@ -1104,7 +1266,7 @@
         case.write()
         rate = case.errors / case.bits if case.bits else 0.0
         words_in = sum(line.startswith("C") for line in case.lines)
-        words_out = sum(line.startswith(("R", "Y")) for line in case.lines)
+        words_out = sum(line.startswith(("R", "Y", "Q", "U")) for line in case.lines)
         groups = sum(len(result.groups) for result in case.passes)
         rows.append((name, len(case.passes), "{:,}".format(case.slots()), "{:,}".format(groups),
                      "{:,}".format(words_in), "{:,}".format(words_out), PURPOSES[name]))
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,11 +7,11 @@
 
 import channel
 import make_cases
-from kd_model import (MASK16, OP_PARAM_READ, OP_PARAM_WRITE, OP_REG_READ, OP_REG_WRITE, OP_STATS_CLEAR,
-                      OP_STATS_READ, OP_STEP, REG_DATA_LEN, REG_ID, REG_STATUS, REG_SYNC_MARK, STATS_FIELDS, Config,
-                      Detector, ParamRecord, acs, align, best_state, detect, first_joint, header, joint_samples,
-                      modulo_less, output_groups, pack_stats, pack_words, pass_slots, pattern_metrics,
-                      run_datapath, sat, statistics, sync_capture_slot, taps_to_registers, unpack_stats, unpack_words)
+from kd_model import (MASK16, OP_PARAM_READ, OP_PARAM_WRITE, OP_REG_READ, OP_REG_WRITE, OP_STATS_CLEAR, OP_STATS_READ,
+                      OP_STEP, REG_DATA_LEN, REG_ID, REG_STATUS, REG_SYNC_MARK, STATS_FIELDS, Config, Detector, Either,
+                      ParamRecord, UnknownContent, acs, align, best_state, detect, first_joint, header, joint_samples,
+                      modulo_less, output_groups, pack_stats, pack_words, pass_slots, pattern_metrics, run_datapath,
+                      sat, statistics, sync_capture_slot, taps_to_registers, unpack_stats, unpack_words)
 
 EXAMPLE = ParamRecord(ta0=100, ta1=-100, tb0=50, tb1=-50, tpa=20, tpb=-30, paa=32, pab=-16, pba=8, pbb=64,
                       laa=16, lba=-8, lbb=32, bias0=5, bias1=7)
@@ -272,7 +272,7 @@
 
     def test_reset_values(self):
         detector = Detector()
-        expected = {REG_ID: 0x4B440110, REG_STATUS: 0x4, REG_SYNC_MARK: 0x4F1B, REG_DATA_LEN: 0x8000, 0x04: 0,
+        expected = {REG_ID: 0x4B440210, REG_STATUS: 0x80004, REG_SYNC_MARK: 0x4F1B, REG_DATA_LEN: 0x8000, 0x04: 0,
                     0x10: 0x400000, 0x11: 0, 0x12: 0x400000, 0x13: 0, 0x14: 0}
         for address, value in expected.items():
             self.assertEqual(detector.word(header(OP_REG_READ, address)), [header(OP_REG_READ, address), value])
@@ -284,11 +284,13 @@
         self.run_words(detector, [header(OP_REG_WRITE, 0x14), 0x7FFFFFFF])
         self.assertEqual(detector.read_register(0x14), 0x7FF)
         self.run_words(detector, [header(OP_REG_WRITE, REG_ID), 0])
-        self.assertEqual(detector.read_register(REG_ID), 0x4B440110)
+        self.assertEqual(detector.read_register(REG_ID), 0x4B440210)
         self.run_words(detector, [header(OP_REG_WRITE, REG_STATUS), 0x3])
-        self.assertEqual(detector.status(), 0x4)
+        self.assertEqual(detector.status(), 0x80004)
         self.run_words(detector, [header(OP_REG_WRITE, REG_STATUS), 0x4])
-        self.assertEqual(detector.status(), 0x0)
+        self.assertEqual(detector.status(), 0x80000)
+        self.run_words(detector, [header(OP_REG_WRITE, REG_STATUS), 0x7FFFFFFF])
+        self.assertEqual(detector.status(), 0x80000)
 
     def test_framing_and_lost(self):
         detector = Detector()
@@ -332,7 +334,7 @@
         detector.word(header(OP_REG_WRITE, 0x14))
         detector.word(5 | (1 << 10))
         detector.word(header(OP_STEP, 2 | 0x100))
-        self.assertEqual(detector.status(), 0x4 | 0x1 | (2 << 16))
+        self.assertEqual(detector.status(), 0x80000 | 0x4 | 0x1 | (2 << 16))
         self.assertEqual(detector.active.delay, 5)
         self.assertEqual(detector.active.lead, 1)
         detector.word(header(OP_STATS_CLEAR, 0x100))
@@ -341,6 +343,68 @@
         self.assertEqual(responses[0], header(OP_STATS_READ, 0xA1))
         self.assertEqual(responses[1:], [0] * 17)
 
+    def test_stats_cut(self):
+        detector = Detector()
+        self.assertEqual(detector.status() & 0x80000, 0x80000)
+        detector.word(header(OP_REG_READ, REG_STATUS))
+        self.assertEqual(detector.status() & 0x80000, 0x80000)
+        detector.word(header(OP_STATS_CLEAR, 0x100))
+        self.assertEqual(detector.status() & 0x80000, 0)
+        for kind in ("rst_in", "rst_div2", "sync1"):
+            detector.inject(kind)
+            self.assertEqual(detector.status() & 0x80000, 0, kind)
+        for kind, command in (("rst_div4", header(OP_STATS_READ, 0x85)), ("rst_all", header(OP_STATS_CLEAR, 0x05))):
+            detector.inject(kind)
+            self.assertEqual(detector.status() & 0x80000, 0x80000, kind)
+            detector.word(header(OP_REG_WRITE, REG_STATUS))
+            detector.word(0x7FFFFFFF)
+            detector.word(header(OP_REG_READ, REG_ID))
+            self.assertEqual(detector.status() & 0x80000, 0x80000, kind)
+            detector.word(command)
+            self.assertEqual(detector.status() & 0x80000, 0, kind)
+
+    def test_reset_during_statistics(self):
+        detector = Detector()
+        detector.stats = [[[0] * 15 for _ in range(128)] for _ in range(2)]
+        row = list(range(1, 16))
+        detector.stats[1][0x21] = list(row)
+        detector.stats[0][0x05] = list(row)
+        read = header(OP_STATS_READ, 0x80 | 0x21)
+        full = detector.word(read)
+        for kind in ("rst_in", "rst_div2"):
+            responses, cut = detector.stats_command_reset(kind, read)
+            self.assertEqual((responses, cut), (full, False))
+            self.assertEqual(detector.status() & 0x80000, 0)
+        responses, cut = detector.stats_command_reset("rst_div4", read)
+        self.assertEqual((responses, cut), (full, True))
+        self.assertEqual(detector.status(), 0x80004)
+        self.assertEqual(detector.stats[1][0x21], row)
+
+        # a cut clear leaves each named row either way, and only those
+        responses, cut = detector.stats_command_reset("rst_all", header(OP_STATS_CLEAR, 0x80 | 0x21))
+        self.assertEqual((responses, cut), ([], True))
+        self.assertIsInstance(detector.stats[1][0x21], Either)
+        self.assertEqual(detector.stats[0][0x05], row)
+        kept, cleared = detector.read_either(read)
+        self.assertEqual(kept, full)
+        self.assertEqual(cleared, [read] + [0] * 17)
+        self.assertEqual(detector.status() & 0x80000, 0)
+        with self.assertRaises(UnknownContent):
+            detector.word(read)
+        detector.stats_command_reset("rst_div4", header(OP_STATS_CLEAR, 0x100))
+        self.assertIsInstance(detector.stats[0][0x05], Either)
+        self.assertEqual(detector.stats[0][0x06], [0] * 15)
+        detector.stats_command_reset("rst_div2", header(OP_STATS_CLEAR, 0x100))
+        self.assertEqual(detector.stats[0][0x05], [0] * 15)
+        self.assertEqual(detector.stats[1][0x21], [0] * 15)
+
+    def test_sweep_cycles(self):
+        self.assertEqual(make_cases.sweep(24, True), list(range(24)))
+        cycles = make_cases.sweep(148, False)
+        self.assertEqual(len(cycles), 40)
+        self.assertEqual(cycles[:14], list(range(13)) + [20])
+        self.assertEqual(cycles[-13:], [132] + list(range(136, 148)))
+
 
 class Passes(unittest.TestCase):
     def test_abort_and_disarm(self):
@@ -398,6 +462,7 @@
             detector.params[(2 << 4) | p] = record.pack()
         detector.stats = [[[0] * 15 for _ in range(128)] for _ in range(2)]
         detector.write_register(REG_STATUS, 0xFC)
+        detector.stats_cut = False
         detector.data_len = 150
         detector.align = list(taps_to_registers(setup.taps[0]) + taps_to_registers(setup.taps[1]))
         detector.step(2)
--- a/tb/kelibia_det_tb.sv
+++ b/tb/kelibia_det_tb.sv
@@ -62,11 +62,14 @@
   int unsigned seed = 0;
   bit          backpressure = 1'b0;
   bit          failed = 1'b0;
+  bit          keep_going = 1'b0;
+  int          mismatches = 0;
 
   // stimulus events, one entry per line
   byte         event_kind [$];
   int          event_line [$];
   logic [31:0] event_word [$];
+  logic [31:0] event_other [$];
   int          event_count [$];
   int          event_j0 [$];
   int          event_spos [$];
@@ -107,7 +110,29 @@
   int          expected_line [$];
   int          expected_pass [$];
   bit          expected_started [$];
+  byte         expected_kind [$];
+  logic [31:0] expected_other [$];
+  int          expected_group [$];
+  bit          expected_taken [$];
   int          expected_next = 0;
+
+  // responses that a reset may cut, and rows that a cut clear leaves either way
+  bit          cut_closed [$];
+  bit          cut_ended [$];
+  int          cut_words [$];
+  int          either_choice [$];
+  int          cut_fewest = 1000;
+  int          cut_most = -1;
+  int          rows_cleared = 0;
+  int          rows_kept = 0;
+  int          rows_same = 0;
+
+  // timed resets against statistics commands
+  int          word_taken_edge [$];
+  logic [31:0] word_taken [$];
+  string       reset_case = "";
+  int          reset_cases [string];
+  bit          hold_ready = 1'b0;
   logic [31:0] received_word [$];
   int          received_cycle [$];
   int          responses_checked = 0;
@@ -138,12 +163,25 @@
   task automatic fail(string reason);
     if (!failed) begin
       failed = 1'b1;
-      $display("BENCH FAIL %s: %s (at %0.3f ns, ck_in cycle %0d, ck_div4 cycle %0d)",
-               test_name, reason, $realtime, cycle, div4_count);
+      $display("BENCH FAIL %s: %s (at %0.3f ns, ck_in cycle %0d, ck_div4 cycle %0d)%s",
+               test_name, reason, $realtime, cycle, div4_count,
+               reset_case == "" ? "" : {", last reset case: ", reset_case});
       $finish;
     end
   endtask
 
+  // with +keep_going a wrong response word is counted and the run goes on, so that one run shows every check
+  // that a design misses. The run still fails.
+  task automatic mismatch(string reason);
+    if (!keep_going) begin
+      fail(reason);
+      return;
+    end
+    mismatches++;
+    $display("BENCH FAIL %s: %s (at ck_in cycle %0d)%s", test_name, reason, cycle,
+             reset_case == "" ? "" : {", last reset case: ", reset_case});
+  endtask
+
   // main clock
   initial begin
     cycle = 0;
@@ -212,6 +250,7 @@
     string word;
     string injection;
     logic [31:0] value;
+    logic [31:0] other;
 
     open_file("stimulus.txt", handle);
     while ($fgets(line, handle) > 0) begin
@@ -224,13 +263,17 @@
         fail($sformatf("stimulus line %0d: event after E", line_number));
       end
       value = '0;
+      other = '0;
       count = 0;
       j0 = 0;
       spos = 0;
       slot = 0;
       injection = "";
       case (word)
-        "C", "R": fields = $sscanf(line, "%s %h", word, value) - 2;
+        "C", "R", "Q": fields = $sscanf(line, "%s %h", word, value) - 2;
+        "U": fields = $sscanf(line, "%s %h %h", word, value, other) - 3;
+        "K", "H": fields = $sscanf(line, "%s %d", word, count) - 2;
+        "T": fields = $sscanf(line, "%s %s %d %d", word, injection, count, slot) - 4;
         "Y", "N": fields = $sscanf(line, "%s %d %h", word, count, value) - 3;
         "I", "D": fields = $sscanf(line, "%s %d", word, count) - 2;
         "P": fields = $sscanf(line, "%s %d %d %d", word, count, j0, spos) - 4;
@@ -245,18 +288,22 @@
       if (fields != 0) begin
         fail($sformatf("stimulus line %0d: cannot read '%s'", line_number, line.substr(0, line.len() - 2)));
       end
-      if (word == "S" || word == "A") begin
+      if (word == "S" || word == "A" || word == "T") begin
         if (!(injection inside {"rst_in", "rst_div2", "rst_div4", "rst_all",
                                 "sync0", "sync1", "sync2", "sync3"}) || count < 1) begin
           fail($sformatf("stimulus line %0d: unknown injection '%s %0d'", line_number, injection, count));
         end
       end
+      if (word == "T" && (is_sync(injection) || slot < 0)) begin
+        fail($sformatf("stimulus line %0d: bad timed reset '%s'", line_number, line.substr(0, line.len() - 2)));
+      end
       if (word == "P" && (count < 1 || j0 < 0 || spos < -1)) begin
         fail($sformatf("stimulus line %0d: bad pass '%s'", line_number, line.substr(0, line.len() - 2)));
       end
       event_kind.push_back(word[0]);
       event_line.push_back(line_number);
       event_word.push_back(value);
+      event_other.push_back(other);
       event_count.push_back(count);
       event_j0.push_back(j0);
       event_spos.push_back(spos);
@@ -455,6 +502,8 @@
                        line, WAIT_LIMIT, word));
       end
     end
+    word_taken_edge.push_back(next_edge);
+    word_taken.push_back(word);
   endtask
 
   // 1 if the listed word is due, 0 if its pass went the other way, -1 while that pass is undecided
@@ -468,9 +517,17 @@
     return pass_outcome[expected_pass[k]] == int'(expected_started[k]);
   endfunction
 
+  // only the words from expected_next on are still open. A cut response counts the words that it gave, and is
+  // undecided until its reset ends.
   function automatic int words_due();
-    int count = 0;
-    foreach (expected_word[k]) begin
+    int count = responses_checked;
+    for (int k = expected_next; k < expected_word.size(); k++) begin
+      if (expected_kind[k] == "Q") begin
+        if (!cut_closed[expected_group[k]] && !cut_ended[expected_group[k]]) begin
+          return -1;
+        end
+        continue;
+      end
       if (word_due(k) < 0) begin
         return -1;
       end
@@ -479,19 +536,66 @@
     return count;
   endfunction
 
+  function automatic bit entry_skipped(int k);
+    if (expected_kind[k] == "Q") begin
+      return cut_ended[expected_group[k]];
+    end
+    return word_due(k) == 0;
+  endfunction
+
   // a word that rests on a pass's outcome is compared once the outcome is known
   task automatic check_responses();
+    logic [31:0] word;
+    int          group;
     while (responses_checked < received_word.size()) begin
-      while (expected_next < expected_word.size() && word_due(expected_next) == 0) begin
+      while (expected_next < expected_word.size() && entry_skipped(expected_next)) begin
         expected_next++;
       end
-      if (expected_next >= expected_word.size() || word_due(expected_next) < 0) begin
+      if (expected_next >= expected_word.size() || (expected_kind[expected_next] != "Q" && word_due(expected_next) < 0)) begin
         break;
       end
-      if (received_word[responses_checked] !== expected_word[expected_next]) begin
-        fail($sformatf("cmd_out word %0d: expected %08h (stimulus line %0d), got %08h at ck_in cycle %0d",
+      word = received_word[responses_checked];
+      group = expected_group[expected_next];
+
+      // leading words of a cut response, and none after its reset
+      if (expected_kind[expected_next] == "Q") begin
+        if (word === expected_word[expected_next]) begin
+          if (cut_closed[group]) begin
+            mismatch($sformatf("cmd_out word %0d: %08h, word %0d of the response cut by the reset, came after that reset ended (stimulus line %0d)",
+                           responses_checked, word, cut_words[group], expected_line[expected_next]));
+          end
+          cut_words[group]++;
+          responses_checked++;
+          expected_next++;
+        end else begin
+          cut_ended[group] = 1'b1;
+        end
+        continue;
+      end
+
+      // a row that a cut clear leaves cleared or unchanged, each word of the row the same way
+      if (expected_kind[expected_next] == "U") begin
+        if (either_choice[group] < 0 && word === expected_word[expected_next] && word !== expected_other[expected_next]) begin
+          either_choice[group] = 0;
+        end else if (either_choice[group] < 0 && word === expected_other[expected_next] && word !== expected_word[expected_next]) begin
+          either_choice[group] = 1;
+        end
+        if (!(either_choice[group] <= 0 && word === expected_word[expected_next]) &&
+            !(either_choice[group] != 0 && word === expected_other[expected_next])) begin
+          mismatch($sformatf("cmd_out word %0d: expected %08h (row unchanged) or %08h (row cleared)%s (stimulus line %0d), got %08h at ck_in cycle %0d",
+                         responses_checked, expected_word[expected_next], expected_other[expected_next],
+                         either_choice[group] < 0 ? "" : (either_choice[group] == 0 ? ", as its earlier words unchanged" : ", as its earlier words cleared"),
+                         expected_line[expected_next], word, received_cycle[responses_checked]));
+        end
+        responses_checked++;
+        expected_next++;
+        continue;
+      end
+
+      if (word !== expected_word[expected_next]) begin
+        mismatch($sformatf("cmd_out word %0d: expected %08h (stimulus line %0d), got %08h at ck_in cycle %0d",
                        responses_checked, expected_word[expected_next], expected_line[expected_next],
-                       received_word[responses_checked], received_cycle[responses_checked]));
+                       word, received_cycle[responses_checked]));
       end
       responses_checked++;
       expected_next++;
@@ -657,6 +761,74 @@
     end
   endtask
 
+  // a reset that starts a given number of ck_div2 cycles after the ck_div4 edge that took the last command word
+  function automatic string operation_name(logic [31:0] word);
+    if (word[31] && word[30:27] == 4'd6) begin
+      return $sformatf("STATS_READ %02h", word[7:0]);
+    end
+    if (word[31] && word[30:27] == 4'd7) begin
+      return word[8] ? "STATS_CLEAR of every row" : $sformatf("STATS_CLEAR %02h", word[7:0]);
+    end
+    return $sformatf("command %08h", word);
+  endfunction
+
+  task automatic run_timed_reset(string kind, int length, int offset, int line);
+    int start;
+    string operation;
+
+    if (word_taken.size() == 0) begin
+      fail($sformatf("stimulus line %0d: timed reset before any command word", line));
+    end
+    operation = operation_name(word_taken[$]);
+    reset_case = $sformatf("%s in %s from ck_div2 cycle %0d (stimulus line %0d)", kind, operation, offset, line);
+    reset_cases[{kind, " in ", word_taken[$][30:27] == 4'd6 ? "STATS_READ" :
+                 word_taken[$][8] ? "STATS_CLEAR of every row" : "STATS_CLEAR of one row"}]++;
+    start = word_taken_edge[$] + 2 * offset;
+    idle_link();
+    if (cycle > start) begin
+      fail($sformatf("stimulus line %0d: timed reset due at ck_in cycle %0d, already past", line, start));
+    end
+    while (cycle < start) begin
+      @(negedge ck_in);
+    end
+
+    drive_reset(kind, 1'b0);
+    repeat (length) begin
+      @(negedge ck_in);
+      offer_during_reset();
+
+      // cmd_in_ready stays low while a read that no ck_div4 reset ends is still sending
+      if (!is_div4_reset(kind) && cmd_in_ready && cycle == next_edge - 1 && words_due() >= 0 &&
+          received_word.size() + 1 < words_due()) begin
+        fail("cmd_in_ready high while a statistics read is still sending its response");
+      end
+    end
+    drive_reset(kind, 1'b1);
+    foreach (cut_closed[g]) begin
+      cut_closed[g] = 1'b1;
+    end
+  endtask
+
+  function automatic bit is_div4_reset(string kind);
+    return kind == "rst_div4" || kind == "rst_all";
+  endfunction
+
+  // the command before the last one must end, which the next word being taken shows, inside the window that the
+  // sweep covers
+  task automatic check_window(int window, int line);
+    int span;
+    if (word_taken_edge.size() < 2) begin
+      fail($sformatf("stimulus line %0d: a window check needs two command words", line));
+    end
+    span = (word_taken_edge[$] - word_taken_edge[word_taken_edge.size() - 2]) / 2;
+    $display("window: %s ended %0d ck_div2 cycles after its word was taken, the sweep covers %0d",
+             operation_name(word_taken[word_taken.size() - 2]), span, window);
+    if (span >= window) begin
+      fail($sformatf("stimulus line %0d: %s took %0d ck_div2 cycles, beyond the sweep of %0d",
+                     line, operation_name(word_taken[word_taken.size() - 2]), span, window));
+    end
+  endtask
+
   // measurements of one finished pass
   task automatic finish_pass(int p);
     real ratio;
@@ -814,7 +986,7 @@
     wait (checking);
     forever begin
       to_drive_point();
-      if (!backpressure) begin
+      if (!backpressure || hold_ready) begin
         cmd_out_ready = 1'b1;
       end else if (stall_left > 0) begin
         stall_left--;
@@ -855,6 +1027,7 @@
       fail("no +test=NAME");
     end
     void'($value$plusargs("case_root=%s", case_root));
+    keep_going = $test$plusargs("keep_going");
     if ($value$plusargs("seed=%d", seed)) begin
       backpressure = 1'b1;
       backpressure_state = seed * 32'h9e37_79b9 + 32'h6a09_e667;
@@ -880,13 +1053,28 @@
     foreach (event_kind[e]) begin
       case (event_kind[e])
         "C": send_word(event_word[e], event_line[e]);
-        "R", "Y", "N": begin
+        "R", "Y", "N", "Q", "U": begin
+          if (event_kind[e] == "Q" && (e == 0 || event_kind[e - 1] != "Q")) begin
+            cut_closed.push_back(1'b0);
+            cut_ended.push_back(1'b0);
+            cut_words.push_back(0);
+          end
+          if (event_kind[e] == "U" && (e == 0 || event_kind[e - 1] != "U")) begin
+            either_choice.push_back(-1);
+          end
           expected_word.push_back(event_word[e]);
+          expected_other.push_back(event_other[e]);
+          expected_kind.push_back(event_kind[e]);
+          expected_group.push_back(event_kind[e] == "Q" ? cut_closed.size() - 1 :
+                                   event_kind[e] == "U" ? either_choice.size() - 1 : -1);
           expected_line.push_back(event_line[e]);
-          expected_pass.push_back(event_kind[e] == "R" ? -1 : event_count[e]);
+          expected_pass.push_back(event_kind[e] inside {"Y", "N"} ? event_count[e] : -1);
           expected_started.push_back(event_kind[e] == "Y");
           check_responses();
         end
+        "T": run_timed_reset(event_injection[e], event_count[e], event_slot[e], event_line[e]);
+        "K": check_window(event_count[e], event_line[e]);
+        "H": hold_ready = event_count[e] != 0;
         "I": begin
           idle_link();
           wait_responses(event_line[e]);
@@ -941,6 +1129,27 @@
     end
     $display("%s: %0d passes, %0d groups, %0d response words checked", test_name, pass_total,
              group_word.size(), responses_checked);
+    if (reset_cases.num() != 0) begin
+      foreach (reset_cases[name]) begin
+        $display("timed resets: %0d of %s", reset_cases[name], name);
+      end
+      foreach (cut_words[g]) begin
+        cut_fewest = cut_words[g] < cut_fewest ? cut_words[g] : cut_fewest;
+        cut_most = cut_words[g] > cut_most ? cut_words[g] : cut_most;
+      end
+      foreach (either_choice[g]) begin
+        case (either_choice[g])
+          0: rows_kept++;
+          1: rows_cleared++;
+          default: rows_same++;
+        endcase
+      end
+      $display("cut responses: %0d, giving %0d to %0d of their words; rows read after a cut clear: %0d cleared, %0d unchanged, %0d alike either way",
+               cut_words.size(), cut_fewest, cut_most, rows_cleared, rows_kept, rows_same);
+    end
+    if (mismatches != 0) begin
+      fail($sformatf("%0d response words differed from the expected ones", mismatches));
+    end
     if (!failed) begin
       $display("BENCH PASS");
     end
