from dataclasses import dataclass, field

MASK16 = 0xFFFF
MAX_PASS = 65536

PARAM_FIELDS = (
    ("ta0", 0, 10, True),
    ("ta1", 10, 10, True),
    ("tb0", 20, 10, True),
    ("tb1", 30, 10, True),
    ("tpa", 40, 10, True),
    ("tpb", 50, 10, True),
    ("paa", 60, 8, True),
    ("pab", 68, 8, True),
    ("pba", 76, 8, True),
    ("pbb", 84, 8, True),
    ("laa", 92, 8, False),
    ("lba", 100, 8, True),
    ("lbb", 108, 8, False),
    ("bias0", 116, 6, False),
    ("bias1", 122, 6, False),
)

STATS_FIELDS = (
    ("count", 0, 16),
    ("sum_a", 16, 26),
    ("sum_b", 42, 26),
    ("sum_pa", 68, 26),
    ("sum_pb", 94, 26),
    ("m_aa", 120, 36),
    ("m_ab", 156, 36),
    ("m_bb", 192, 36),
    ("c_aa", 228, 36),
    ("c_ab", 264, 36),
    ("c_ba", 300, 36),
    ("c_bb", 336, 36),
    ("p_aa", 372, 36),
    ("p_ab", 408, 36),
    ("p_bb", 444, 36),
)

STATS_NAMES = tuple(name for name, _, _ in STATS_FIELDS)

OP_REG_WRITE = 1
OP_REG_READ = 2
OP_PARAM_WRITE = 3
OP_PARAM_READ = 4
OP_STEP = 5
OP_STATS_READ = 6
OP_STATS_CLEAR = 7

PAYLOADS = {OP_REG_WRITE: 1, OP_REG_READ: 0, OP_PARAM_WRITE: 5, OP_PARAM_READ: 0, OP_STEP: 0,
            OP_STATS_READ: 0, OP_STATS_CLEAR: 0}

OPERAND_MASK = {OP_REG_WRITE: 0xFF, OP_REG_READ: 0xFF, OP_PARAM_WRITE: 0x7F, OP_PARAM_READ: 0x7F, OP_STEP: 0x7,
                OP_STATS_READ: 0xFF, OP_STATS_CLEAR: 0x1FF}

REG_ID = 0x00
REG_STATUS = 0x01
REG_SYNC_MARK = 0x02
REG_DATA_LEN = 0x03
REG_SYNC_POS = 0x04
REG_ALIGN0_LO = 0x10
REG_ALIGN0_HI = 0x11
REG_ALIGN1_LO = 0x12
REG_ALIGN1_HI = 0x13
REG_DELAY = 0x14

STATUS_ARMED = 1 << 0
STATUS_IN_PASS = 1 << 1
STATUS_ABORTED = 1 << 2
STATUS_PHASE_MOVED = 1 << 3
STATUS_SYNC_FOUND = 1 << 4
STATUS_SYNC_MISS = 1 << 5
STATUS_SHORT = 1 << 6
STATUS_PASS_DONE = 1 << 7
STATUS_STATS_CUT = 1 << 19
STICKY_MASK = 0xFC

RESET_TAPS = (0, 0, 64, 0, 0, 0)
RESET_SYNC_MARK = 0x4F1B
RESET_DATA_LEN = 0x8000
VERSION = 2

RESET_KINDS = ("rst_in", "rst_div2", "rst_div4", "rst_all")
SYNC_KINDS = ("sync0", "sync1", "sync2", "sync3")

# the first decisions come from trellis step 9, which takes joint samples 18 and 19, so an abort before joint
# sample 16 of a pass finds no decision on its way to the statistics
EARLY_ABORT = 16

# injections in a pass stop 32 ck_in cycles before its last group can leave. That group left 55 to 58 cycles after
# slot J0 + f in the simulator, f being its first decided bit, and a reset reaches the output within its minimum
# length of 16 cycles, so 16 cycles of margin remain.
GROUP_LATENCY = 55
ABORT_REACH = 16
ABORT_MARGIN = 16

# a phase move against a ck_div4 reset, counted in ck_in cycles from the first edge that samples the reset pin high
# again to the edge that captures the rise. The ck_div4 synchronizer releases up to about 8 cycles after the pin,
# later when the move suppresses a ck_div4 edge, so a move captured up to 3 cycles after the pin is lost with the
# rest of STATUS and one captured 6 or more cycles after is reported. At 4 and 5 the outcome depends on the phase.
MOVE_LOST_LAST = 3
MOVE_KEPT_FIRST = 6


class UnknownContent(Exception):
    pass


@dataclass
class Either:
    # a row that a clear cut short by a ck_div4 reset left either cleared or as it was
    fields: list


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if value < low:
        return low
    if value > high:
        return high
    return value


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def sync_capture_slot(slot, kind):
    # slot 0 is captured at the edge after a ck_div4 edge, where the counter goes from 0 to 1, and a rise takes
    # effect in the cycle after its capture, so a rise captured at slot s finds the counter at (s + 2) mod 4; this
    # is the first slot from the given one at which the rise finds the counter of its kind
    count = SYNC_KINDS.index(kind)
    return slot + (count - (slot + 2)) % 4


def modulo_less(x, y):
    return ((x - y) & MASK16) >> 15 == 1


def header(opcode, operand):
    return 0x80000000 | (opcode << 27) | operand


def pack_words(value, count):
    return [(value >> (31 * k)) & 0x7FFFFFFF for k in range(count)]


def unpack_words(words):
    value = 0
    for k, word in enumerate(words):
        value |= (word & 0x7FFFFFFF) << (31 * k)
    return value


@dataclass
class ParamRecord:
    ta0: int = 0
    ta1: int = 0
    tb0: int = 0
    tb1: int = 0
    tpa: int = 0
    tpb: int = 0
    paa: int = 0
    pab: int = 0
    pba: int = 0
    pbb: int = 0
    laa: int = 0
    lba: int = 0
    lbb: int = 0
    bias0: int = 0
    bias1: int = 0

    def pack(self):
        value = 0
        for name, low, width, is_signed in PARAM_FIELDS:
            number = getattr(self, name)
            if is_signed:
                assert -(1 << (width - 1)) <= number < (1 << (width - 1)), (name, number)
            else:
                assert 0 <= number < (1 << width), (name, number)
            value |= (number & ((1 << width) - 1)) << low
        return value

    @classmethod
    def unpack(cls, value):
        record = cls()
        for name, low, width, is_signed in PARAM_FIELDS:
            number = (value >> low) & ((1 << width) - 1)
            if is_signed:
                number = to_signed(number, width)
            setattr(record, name, number)
        return record


def pack_stats(fields):
    value = 0
    for (name, low, width), number in zip(STATS_FIELDS, fields):
        value |= (number & ((1 << width) - 1)) << low
    return value


def unpack_stats(value):
    fields = []
    for name, low, width in STATS_FIELDS:
        number = (value >> low) & ((1 << width) - 1)
        if name != "count":
            number = to_signed(number, width)
        fields.append(number)
    return fields


# data path

def align(samples, taps):
    out = []
    c0, c1, c2, c3, c4, c5 = taps
    history = [0, 0, 0, 0, 0, 0]
    for x in samples:
        history = [x] + history[:5]
        acc = (c0 * history[0] + c1 * history[1] + c2 * history[2] + c3 * history[3] + c4 * history[4]
               + c5 * history[5] + 32)
        out.append(sat(acc >> 6, 10))
    return out


def first_joint(delay):
    return 4 * ((delay + 3) // 4)


def joint_samples(aligned0, aligned1, delay, lead):
    count = len(aligned0)
    start = first_joint(delay)
    a = []
    b = []
    for n in range(start, count):
        if lead == 0:
            a.append(aligned0[n - delay])
            b.append(aligned1[n])
        else:
            a.append(aligned0[n])
            b.append(aligned1[n - delay])
    return a, b


def pattern_metrics(a, b, pa, pb, record):
    ea_prev = pa - record.tpa
    eb_prev = pb - record.tpb
    qa = record.paa * ea_prev + record.pab * eb_prev
    qb = record.pba * ea_prev + record.pbb * eb_prev
    sa = a - ((qa + 32) >> 6)
    sb = b - ((qb + 32) >> 6)
    metrics = []
    for ta, tb, bias in ((record.ta0, record.tb0, record.bias0), (record.ta1, record.tb1, record.bias1)):
        wa = sat(sa - ta, 9)
        wb = sat(sb - tb, 9)
        ya = record.laa * wa + record.lba * wb
        yb = record.lbb * wb
        ra = sat((ya + 8) >> 4, 9)
        rb = sat((yb + 8) >> 4, 9)
        metrics.append(((ra * ra + rb * rb) >> 6) + bias)
    return metrics


def state_bits(states):
    bits = states.bit_length() - 1
    assert 1 << bits == states and bits >= 2
    return bits


def acs(candidates):
    c0, c1, c2, c3 = candidates
    w01 = 1 if modulo_less(c1, c0) else 0
    w23 = 3 if modulo_less(c3, c2) else 2
    if modulo_less(candidates[w23], candidates[w01]):
        return w23
    return w01


def best_state(metrics):
    index = list(range(len(metrics)))
    while len(index) > 1:
        index = [y if modulo_less(metrics[y], metrics[x]) else x for x, y in zip(index[0::2], index[1::2])]
    return index[0]


def detect(a, b, shadows, trace=None):
    states = len(shadows)
    bits = state_bits(states)
    count = len(a)
    assert count % 2 == 0
    steps = count // 2

    def vector(j):
        if 0 <= j < count:
            return a[j], b[j]
        return 0, 0

    pm = [0] * states
    sv = [0] * states
    decisions = []
    for k in range(steps + 9):
        a0, b0 = vector(2 * k)
        pa0, pb0 = vector(2 * k - 1)
        a1, b1 = vector(2 * k + 1)
        first = [pattern_metrics(a0, b0, pa0, pb0, record) for record in shadows]
        second = [pattern_metrics(a1, b1, a0, b0, record) for record in shadows]
        new_pm = [0] * states
        new_sv = [0] * states
        for target in range(states):
            u1 = (target >> 1) & 1
            u2 = target & 1
            base = target >> 2
            candidates = []
            for i in range(4):
                pred = (i << (bits - 2)) | base
                middle = ((pred << 1) & (states - 1)) | u1
                branch = first[pred][u1] + second[middle][u2]
                assert branch < 1 << 13
                candidates.append((pm[pred] + branch) & MASK16)
            win = acs(candidates)
            pred = (win << (bits - 2)) | base
            new_pm[target] = candidates[win]
            new_sv[target] = ((sv[pred] & 0x3FFFF) << 2) | (u1 << 1) | u2
        pm = new_pm
        sv = new_sv
        if trace is not None:
            trace.append((list(pm), list(sv)))
        if k >= 9:
            best = best_state(pm)
            decisions.append((sv[best] >> 19) & 1)
            decisions.append((sv[best] >> 18) & 1)
    return decisions


def context_of(decisions, j, bits):
    p = 0
    for i in range(j - bits, j):
        p = (p << 1) | (decisions[i] if i >= 0 else 0)
    return p


def statistics(a, b, decisions, shadows):
    states = len(shadows)
    bits = state_bits(states)
    totals = {}
    for j, u in enumerate(decisions):
        p = context_of(decisions, j, bits)
        record = shadows[p]
        pa = a[j - 1] if j > 0 else 0
        pb = b[j - 1] if j > 0 else 0
        ea = a[j] - (record.ta1 if u else record.ta0)
        eb = b[j] - (record.tb1 if u else record.tb0)
        ea_prev = pa - record.tpa
        eb_prev = pb - record.tpb
        terms = (1, ea, eb, ea_prev, eb_prev, ea * ea, ea * eb, eb * eb, ea * ea_prev, ea * eb_prev,
                 eb * ea_prev, eb * eb_prev, ea_prev * ea_prev, ea_prev * eb_prev, eb_prev * eb_prev)
        key = (j & 1, p)
        row = totals.setdefault(key, [0] * 15)
        for i, term in enumerate(terms):
            row[i] += term
    return totals


def find_sync(decisions, mark):
    window = 0
    for i, bit in enumerate(decisions):
        window = ((window << 1) | bit) & MASK16
        if i >= 15 and window == mark:
            return i
    return None


@dataclass
class Output:
    groups: list
    sync_pos: object
    short: bool

    @property
    def sync_found(self):
        return self.sync_pos is not None


def output_groups(decisions, mark, data_len):
    count = len(decisions)
    length = data_len if data_len else MAX_PASS

    def bits_of(start, last):
        value = 0
        for i in range(4):
            index = start + i
            if index <= last and index < count:
                value |= decisions[index] << i
        return value

    sync_pos = find_sync(decisions, mark)
    groups = []
    if sync_pos is None:
        natural = count // 4
        for g in range(natural):
            groups.append((bits_of(4 * g, count - 1), 2 if g == natural - 1 else 0))
        return Output(groups, None, False)

    sync_group = sync_pos // 4
    last_data = sync_pos + length
    short = last_data > count - 1
    end = count - 1 if short else last_data
    for g in range(sync_group + 1):
        groups.append((bits_of(4 * g, count - 1), 1 if g == sync_group else 0))
    if end == sync_pos:
        groups[-1] = (groups[-1][0], 3)
        return Output(groups, sync_pos, short)
    k = 0
    while True:
        start = sync_pos + 1 + 4 * k
        last = start + 3 >= end
        groups.append((bits_of(start, end), 2 if last else 0))
        if last:
            break
        k += 1
    return Output(groups, sync_pos, short)


@dataclass
class PassResult:
    started: bool
    length: int
    slots: int = 0
    first_joint: int = 0
    joint_count: int = 0
    decisions: list = field(default_factory=list)
    joint: tuple = ((), ())
    output: object = None
    updates: dict = field(default_factory=dict)
    aborted: bool = False
    abort_slot: int = -1
    offset: int = 0

    @property
    def groups(self):
        # an aborted pass stops before its last group, so none of its groups carries dec_mark[1]
        if self.output is None:
            return []
        if self.aborted:
            return self.output.groups[:-1]
        return self.output.groups

    @property
    def sync_pos(self):
        if self.output is None or self.output.sync_pos is None:
            return -1
        return self.output.sync_pos


def pass_slots(length):
    return 4 * (length // 4 + 1)


def last_group_bit(output):
    count = len(output.groups)
    sync = output.sync_pos
    if sync is None or count == sync // 4 + 1:
        return 4 * (count - 1)
    return sync + 1 + 4 * (count - sync // 4 - 2)


def latest_injection(result):
    # the last slot of a pass at which an injection is sure to end it before its last group leaves
    assert result.output.groups, "an injection in a pass that sends no group is not modelled"
    return result.first_joint + last_group_bit(result.output) + GROUP_LATENCY - ABORT_REACH - ABORT_MARGIN


def run_datapath(samples0, samples1, config, shadows, mark, data_len):
    slots = pass_slots(len(samples0))
    assert slots <= MAX_PASS
    x0 = list(samples0) + [0] * (slots - len(samples0))
    x1 = list(samples1) + [0] * (slots - len(samples1))
    y0 = align(x0, config.taps0)
    y1 = align(x1, config.taps1)
    a, b = joint_samples(y0, y1, config.delay, config.lead)
    # a pass that ends by its J0 decides no bit and sends no group; 1 to 15 joint samples are not modelled
    assert not a or len(a) >= 16, "pass of %d slots with J0 = %d leaves %d joint samples, and 1 to 15 are not " \
        "modelled" % (slots, first_joint(config.delay), len(a))
    decisions = detect(a, b, shadows)
    output = output_groups(decisions, mark, data_len)
    updates = statistics(a, b, decisions, shadows)
    return slots, a, b, decisions, output, updates


# control

@dataclass
class Config:
    taps0: tuple = RESET_TAPS
    taps1: tuple = RESET_TAPS
    delay: int = 0
    lead: int = 0


def taps_to_registers(taps):
    low = 0
    high = 0
    for k in range(3):
        low |= (taps[k] & 0xFF) << (8 * k)
        high |= (taps[k + 3] & 0xFF) << (8 * k)
    return low, high


def registers_to_taps(low, high):
    return tuple(to_signed(low >> (8 * k), 8) for k in range(3)) + tuple(to_signed(high >> (8 * k), 8)
                                                                         for k in range(3))


class Detector:
    def __init__(self, states=16):
        self.states = states
        self.bits = state_bits(states)
        self.params = [None] * 128
        self.stats = [[None] * 128 for _ in range(2)]
        self.armed = False
        self.shadows = None
        self.div4_release = None
        self.reset_div4()

    # resets and injections

    def reset_div4(self):
        self.sync_mark = RESET_SYNC_MARK
        self.data_len = RESET_DATA_LEN
        self.sync_pos = 0
        self.align = [0x400000, 0, 0x400000, 0]
        self.delay_reg = 0
        self.active = Config()
        self.offset = 0
        self.sticky = STATUS_ABORTED
        self.lost = 0
        self.parser = "header"
        self.packet = None
        self.armed = False
        self.stats_cut = True

    def inject(self, kind, in_pass=False, slot=None, length=None):
        # slot and length are those of an S line, given only for the injections of one P event in their order
        if kind in RESET_KINDS:
            self.armed = False
            if in_pass:
                self.sticky |= STATUS_ABORTED
            if kind in ("rst_div4", "rst_all"):
                self.reset_div4()
                self.div4_release = None if slot is None else slot + length
            return True
        assert kind in SYNC_KINDS, kind
        if kind == "sync0":
            return False
        if slot is None or self.move_reported(sync_capture_slot(slot, kind)):
            self.sticky |= STATUS_PHASE_MOVED
        if in_pass:
            self.armed = False
            self.sticky |= STATUS_ABORTED
        return in_pass

    def move_reported(self, capture):
        # whether a move outlasts a ck_div4 reset of the same P event
        if self.div4_release is None:
            return True
        distance = capture - self.div4_release
        assert not MOVE_LOST_LAST < distance < MOVE_KEPT_FIRST, (
            "phase move captured %d ck_in cycles after the ck_div4 reset pin is sampled high again, which may or "
            "may not be reported" % distance)
        return distance >= MOVE_KEPT_FIRST

    # command link

    def status(self):
        value = self.sticky | (self.lost << 8) | (self.offset << 16)
        if self.armed:
            value |= STATUS_ARMED
        if self.stats_cut:
            value |= STATUS_STATS_CUT
        return value

    def read_register(self, address):
        if address == REG_ID:
            return (0x4B44 << 16) | (VERSION << 8) | self.states
        if address == REG_STATUS:
            return self.status()
        if address == REG_SYNC_MARK:
            return self.sync_mark
        if address == REG_DATA_LEN:
            return self.data_len
        if address == REG_SYNC_POS:
            return self.sync_pos
        if REG_ALIGN0_LO <= address <= REG_ALIGN1_HI:
            return self.align[address - REG_ALIGN0_LO]
        if address == REG_DELAY:
            return self.delay_reg
        return 0

    def write_register(self, address, value):
        if address == REG_STATUS:
            self.sticky &= ~(value & STICKY_MASK)
            if value & 0x100:
                self.lost = 0
        elif address == REG_SYNC_MARK:
            self.sync_mark = value & 0xFFFF
        elif address == REG_DATA_LEN:
            self.data_len = value & 0xFFFF
        elif REG_ALIGN0_LO <= address <= REG_ALIGN1_HI:
            self.align[address - REG_ALIGN0_LO] = value & 0xFFFFFF
        elif address == REG_DELAY:
            self.delay_reg = value & 0x7FF

    def row(self, offset, pattern):
        return (offset << 4) | pattern

    def lose(self):
        self.lost = min(self.lost + 1, 255)

    def word(self, word):
        word &= 0xFFFFFFFF
        if word >> 31:
            if self.parser == "payload":
                self.lose()
            self.parser = "header"
            self.packet = None
            opcode = (word >> 27) & 0xF
            if opcode not in PAYLOADS:
                self.lose()
                self.parser = "discard"
                return []
            operand = word & OPERAND_MASK[opcode]
            if PAYLOADS[opcode] == 0:
                return self.execute(opcode, operand, [])
            self.packet = (opcode, operand, [])
            self.parser = "payload"
            return []
        if self.parser == "payload":
            opcode, operand, payloads = self.packet
            payloads.append(word & 0x7FFFFFFF)
            if len(payloads) == PAYLOADS[opcode]:
                self.parser = "header"
                self.packet = None
                return self.execute(opcode, operand, payloads)
            return []
        if self.parser == "header":
            self.lose()
            self.parser = "discard"
        return []

    def execute(self, opcode, operand, payloads):
        if opcode == OP_REG_WRITE:
            self.write_register(operand, payloads[0])
            return []
        if opcode == OP_REG_READ:
            return [header(opcode, operand), self.read_register(operand)]
        if opcode == OP_PARAM_WRITE:
            self.params[self.row_index(operand)] = unpack_words(payloads) & ((1 << 128) - 1)
            return []
        if opcode == OP_PARAM_READ:
            value = self.params[self.row_index(operand)]
            if value is None:
                raise UnknownContent("PARAM_READ of unwritten row %d" % operand)
            return [header(opcode, operand)] + pack_words(value, 5)
        if opcode == OP_STEP:
            self.step(operand & 7)
            return []
        if opcode in (OP_STATS_READ, OP_STATS_CLEAR):
            # passes run whole in this model, so a pass that the arming started has drained by now
            self.armed = False
            self.stats_cut = False
        if opcode == OP_STATS_READ:
            return self.read_response(operand)
        if opcode == OP_STATS_CLEAR:
            if operand & 0x100:
                self.stats = [[[0] * 15 for _ in range(128)] for _ in range(2)]
            else:
                self.stats[(operand >> 7) & 1][self.row_index(operand & 0x7F)] = [0] * 15
            return []
        raise AssertionError(opcode)

    def read_response(self, operand):
        bank = (operand >> 7) & 1
        fields = self.stats[bank][self.row_index(operand & 0x7F)]
        if fields is None or isinstance(fields, Either):
            raise UnknownContent("STATS_READ of bank %d row %d with unknown content" % (bank, operand & 0x7F))
        return [header(OP_STATS_READ, operand)] + pack_words(pack_stats(fields), 17)

    def row_index(self, row):
        return row & 0x7F

    def named_rows(self, operand):
        if operand & 0x100:
            return [(bank, row) for bank in range(2) for row in range(128)]
        return [((operand >> 7) & 1, self.row_index(operand & 0x7F))]

    def stats_command_reset(self, kind, word):
        # a reset that starts while a statistics command waits or runs, from the word being taken to its last word
        # or row. A ck_div4 reset ends the command, and the other resets let it complete.
        cut = kind in ("rst_div4", "rst_all")
        if cut:
            responses = self.cut_command(word)
        else:
            responses = self.word(word)
        self.inject(kind)
        return responses, cut

    def cut_command(self, word):
        # a statistics command that a ck_div4 reset ended, applied once the reset has reached the registers. Any
        # leading part of its response may have left, and each row that a clear names is either cleared or as it
        # was.
        opcode = (word >> 27) & 0xF
        assert word >> 31 and opcode in (OP_STATS_READ, OP_STATS_CLEAR), hex(word)
        operand = word & OPERAND_MASK[opcode]
        if opcode == OP_STATS_READ:
            return self.read_response(operand)
        for bank, row in self.named_rows(operand):
            fields = self.stats[bank][row]
            if isinstance(fields, list) and any(fields):
                self.stats[bank][row] = Either(fields)
        return []

    def read_either(self, word):
        # the responses of a read of such a row, as it was and cleared
        bank = (word >> 7) & 1
        row = self.row_index(word & 0x7F)
        content = self.stats[bank][row]
        assert isinstance(content, Either)
        self.stats[bank][row] = content.fields
        kept = self.word(word)
        self.stats[bank][row] = [0] * 15
        cleared = self.word(word)
        self.stats[bank][row] = content
        return kept, cleared

    def step(self, offset):
        self.active = Config(registers_to_taps(self.align[0], self.align[1]),
                             registers_to_taps(self.align[2], self.align[3]),
                             self.delay_reg & 0x3FF, (self.delay_reg >> 10) & 1)
        self.offset = offset
        shadows = []
        for p in range(self.states):
            value = self.params[self.row(offset, p)]
            if value is None:
                raise UnknownContent("STEP loads unwritten parameter row of offset %d pattern %d" % (offset, p))
            shadows.append(ParamRecord.unpack(value))
        self.shadows = shadows
        self.armed = True

    # passes

    def run_pass(self, samples0, samples1, injection=None):
        # injection is (slot, kind), or (slot, kind, length) as its S line gives it
        length = len(samples0)
        slot = kind = None
        timing = {}
        self.div4_release = None
        if injection is not None:
            slot, kind = injection[:2]
            if len(injection) > 2:
                timing = {"slot": slot, "length": injection[2]}
            if kind in SYNC_KINDS:
                slot = sync_capture_slot(slot, kind)
                # a pass is framed on the phase that held before it, so a move may come only once it has started
                assert kind == "sync0" or slot >= 0, "phase move before the pass's slot 0"
            if slot < 0:
                self.inject(kind, in_pass=False, **timing)
        if not self.armed:
            if injection is not None and slot >= 0:
                self.inject(kind, in_pass=False, **timing)
            return PassResult(False, length, first_joint=first_joint(self.active.delay))

        self.armed = False
        slots, a, b, decisions, output, updates = run_datapath(samples0, samples1, self.active, self.shadows,
                                                               self.sync_mark, self.data_len)
        result = PassResult(True, length, slots, first_joint(self.active.delay), len(decisions), decisions,
                            (a, b), output, updates, offset=self.offset)

        if injection is not None and slot >= 0:
            assert slot <= latest_injection(result), (
                "injection at slot %d may come after the last group has left, the latest is slot %d" % (
                    slot, latest_injection(result)))
            if self.inject(kind, in_pass=True, **timing):
                result.aborted = True
                result.abort_slot = slot
                if slot >= result.first_joint + EARLY_ABORT:
                    for p in range(self.states):
                        for bank in range(2):
                            self.stats[bank][self.row(result.offset, p)] = None
                return result

        for (bank, p), terms in updates.items():
            row = self.row(result.offset, p)
            current = self.stats[bank][row]
            if isinstance(current, list):
                self.stats[bank][row] = [x + y for x, y in zip(current, terms)]
            else:
                self.stats[bank][row] = None
        self.sticky |= STATUS_PASS_DONE
        if output.sync_found:
            self.sticky |= STATUS_SYNC_FOUND
            self.sync_pos = output.sync_pos
            if output.short:
                self.sticky |= STATUS_SHORT
        else:
            self.sticky |= STATUS_SYNC_MISS
        return result
