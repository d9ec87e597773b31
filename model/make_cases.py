import argparse
import copy
import os
import random
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
from kd_model import (MOVE_KEPT_FIRST, OP_PARAM_READ, OP_PARAM_WRITE, OP_REG_READ, OP_REG_WRITE, OP_STATS_CLEAR,
                      OP_STATS_READ, OP_STEP, PARAM_FIELDS, REG_ALIGN0_HI, REG_ALIGN0_LO, REG_ALIGN1_HI, REG_ALIGN1_LO,
                      REG_DATA_LEN, REG_DELAY, REG_ID, REG_STATUS, REG_SYNC_MARK, REG_SYNC_POS, RESET_KINDS,
                      RESET_SYNC_MARK, RESET_TAPS, STATUS_ABORTED, STATUS_ARMED, STATUS_PASS_DONE, STATUS_PHASE_MOVED,
                      STATUS_STATS_CUT, STATUS_SYNC_MISS, SYNC_KINDS, Detector, Either, ParamRecord, first_joint,
                      header, pack_words, pass_slots, run_datapath, sync_capture_slot, taps_to_registers)

DIV4_KINDS = ("rst_div4", "rst_all")

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
DRAIN = 64
LOAD_WAIT = 32
RESET_LENGTH = 16

# sweep windows of a reset against a statistics command, in ck_div2 cycles from the ck_div4 edge that takes its
# word (the derivation is in the cases README), which the bench checks against the same command without a reset
SWEEP_READ = 56
SWEEP_ROW = 24
SWEEP_EVERY = 148

# a sync miss of 96 random bits, aborted while its groups leave, then a pass with 40 data bits
LEAVING_DATA = 96
CLEAN_DATA = 40


@dataclass
class Setup:
    offset: int
    geometry: object
    records: list
    taps: tuple


_setups = {}


def setup_for(offset, states=16):
    if (offset, states) not in _setups:
        geometry = channel.offset_geometry(offset)
        records, taps = channel.derive_params(geometry, "training/%d" % offset, states=states)
        _setups[(offset, states)] = Setup(offset, geometry, records, tuple(taps))
    return _setups[(offset, states)]


@dataclass
class Signal:
    samples0: list
    samples1: list
    track: object
    delay: int
    data_start: int
    data_count: int
    expected_sync: object


def preamble_length(sync_slot):
    return 24 + (sync_slot - (24 + 15)) % 4


def signal_length(delay, data_count, sync_slot=0, marked=True, tail=24):
    return first_joint(delay) + preamble_length(sync_slot) + (16 if marked else 0) + data_count + tail


def make_signal(rng, setup, delay, lead, data_count, sync_slot=0, sync=RESET_SYNC_MARK, tail=24, data=None):
    start = first_joint(delay)
    preamble = preamble_length(sync_slot)
    marked = sync is not None
    length = signal_length(delay, data_count, sync_slot, marked, tail)
    if data is None:
        data = [rng.getrandbits(1) for _ in range(data_count)]
    track = channel.make_track(rng, -64, length + delay + 96, start - 3 + preamble, sync, data)
    samples0, samples1 = channel.simulate(track, setup.geometry, delay, lead, length, rng)
    data_start = preamble + (16 if marked else 0)
    return Signal(samples0, samples1, track, delay, data_start, data_count,
                  preamble + 15 if marked else None)


class Case:
    def __init__(self, name, states=16):
        self.name = name
        self.folder = name if states == 16 else os.path.join("states%d" % states, name)
        self.detector = Detector(states)
        self.lines = []
        self.sample_lines = []
        self.group_lines = []
        self.passes = []
        self.bits = 0
        self.errors = 0
        self.other = None
        self.race = None

    # command link

    def send(self, word):
        self.lines.append("C %08x" % word)
        responses = self.detector.word(word)
        if self.other is None:
            for response in responses:
                self.lines.append("R %08x" % response)
        else:
            self.respond(responses, self.other.word(word))
        return responses

    def respond(self, started, none):
        # words that differ between the two outcomes of a race are listed for each
        assert len(started) == len(none), self.name
        for first, second in zip(started, none):
            if first == second:
                self.lines.append("R %08x" % first)
            else:
                self.lines.append("Y %d %08x" % (self.race, first))
                self.lines.append("N %d %08x" % (self.race, second))

    def join(self):
        assert vars(self.detector) == vars(self.other), (self.name, "the outcomes of the race do not meet again")
        self.other = None
        self.race = None

    def send_dropped(self, word):
        # a command that a reset clears before it answers
        self.lines.append("C %08x" % word)

    def forget_offset(self, offset):
        for bank in range(2):
            for p in range(16):
                self.detector.stats[bank][(offset << 4) | p] = None

    def cut_clear(self):
        # a clear that a reset stops part way leaves each row either as it was or zero
        before = [list(rows) for rows in self.detector.stats]
        self.stats_clear(every=True)
        self.inject("rst_div4")
        for bank in range(2):
            for row in range(128):
                if before[bank][row] != [0] * 15:
                    self.detector.stats[bank][row] = None

    def stats_reset(self, word, kind, cycle):
        # the command with a reset started in the given ck_div2 cycle, then an access in the first ck_div4 cycle
        # after the reset pin rises
        self.wait(0)
        self.lines.append("H 1")
        self.lines.append("C %08x" % word)
        responses, cut = self.detector.stats_command_reset(kind, word)
        for response in responses:
            self.lines.append("%s %08x" % ("Q" if cut else "R", response))
        self.lines.append("T %s %d %d" % (kind, RESET_LENGTH, cycle))
        self.lines.append("H 0")
        return cut

    def stats_window(self, word, window):
        # the same command without a reset, and the check that it ends inside the sweep
        self.wait(0)
        self.lines.append("H 1")
        self.send(word)
        self.reg_read(REG_STATUS)
        self.lines.append("K %d" % window)
        self.lines.append("H 0")

    def read_row(self, bank, row):
        word = header(OP_STATS_READ, (bank << 7) | row)
        if not isinstance(self.detector.stats[bank][row], Either):
            return self.send(word)
        kept, cleared = self.detector.read_either(word)
        self.lines.append("C %08x" % word)
        for first, second in zip(kept, cleared):
            self.lines.append("U %08x %08x" % (first, second))
        return kept

    def reg_write(self, address, value, ignored=0):
        self.send(header(OP_REG_WRITE, address | (ignored << 8)))
        self.send(value & 0x7FFFFFFF)

    def reg_read(self, address, ignored=0):
        return self.send(header(OP_REG_READ, address | (ignored << 8)))[1]

    def param_write(self, row, record, ignored=0):
        value = record.pack() if isinstance(record, ParamRecord) else record
        self.send(header(OP_PARAM_WRITE, row | (ignored << 7)))
        words = pack_words(value, 5)
        words[4] |= (ignored & 0x7FFFFFF) << 4
        for word in words:
            self.send(word)

    def param_read(self, row, ignored=0):
        return self.send(header(OP_PARAM_READ, row | (ignored << 7)))

    def write_offset(self, setup):
        for p, record in enumerate(setup.records):
            self.param_write((setup.offset << 4) | p, record)

    def step(self, offset, ignored=0):
        self.send(header(OP_STEP, offset | (ignored << 3)))

    def stats_read(self, bank, row, ignored=0):
        return self.send(header(OP_STATS_READ, (bank << 7) | row | (ignored << 8)))

    def stats_clear(self, bank=0, row=0, every=False):
        self.send(header(OP_STATS_CLEAR, (0x100 if every else 0) | (bank << 7) | row))

    def clear_status(self):
        self.reg_write(REG_STATUS, 0x1FC)

    def stage(self, setup, delay, lead):
        low, high = taps_to_registers(setup.taps[0])
        self.reg_write(REG_ALIGN0_LO, low)
        self.reg_write(REG_ALIGN0_HI, high)
        low, high = taps_to_registers(setup.taps[1])
        self.reg_write(REG_ALIGN1_LO, low)
        self.reg_write(REG_ALIGN1_HI, high)
        self.reg_write(REG_DELAY, delay | (lead << 10))

    def arm(self, offset):
        self.step(offset)
        self.wait(LOAD_WAIT)
        status = self.reg_read(REG_STATUS)
        assert status & STATUS_ARMED, (self.name, hex(status))
        self.wait(0)

    def prologue(self):
        self.reg_read(REG_ID)
        self.reg_read(REG_STATUS)
        self.stats_clear(every=True)

    # bench events

    def wait(self, cycles):
        self.lines.append("I %d" % cycles)

    def drain(self, cycles=DRAIN):
        self.lines.append("D %d" % cycles)

    def inject(self, kind, length=RESET_LENGTH):
        assert self.other is None, self.name
        # a reset must not meet a response still on its way out
        if not self.lines[-1].startswith("I"):
            self.wait(0)
        self.lines.append("A %s %d" % (kind, length))
        self.detector.inject(kind, in_pass=False)

    def check(self, signal, injection):
        detector = self.detector
        if not detector.armed or (injection is not None and injection[0] < 0):
            return True
        output = run_datapath(signal.samples0, signal.samples1, detector.active, detector.shadows,
                              detector.sync_mark, detector.data_len)[4]
        return output.sync_pos == signal.expected_sync

    def run(self, make, injection=None, drain=True, more=(), race=None, gap=None, command=None):
        for attempt in range(20):
            signal = make(attempt)
            if self.check(signal, injection):
                break
        else:
            raise AssertionError("%s: no signal gave the intended sync position" % self.name)
        if injection is not None:
            assert race is None and self.other is None, self.name
            for slot, kind, length in (injection,) + tuple(more):
                self.lines.append("S %d %s %d" % (slot, kind, length))
        if race is not None:
            # the command word meets the pass start: it either disarms the block first, so that the sector
            # starts no pass, or finds the pass started and runs once it has drained
            assert self.other is None and self.detector.armed, self.name
            self.other = copy.deepcopy(self.detector)
            self.race = len(self.passes)
            self.lines.append("C %08x" % race)
            none = self.other.word(race)
            assert not self.other.run_pass(signal.samples0, signal.samples1).started, self.name
        result = self.detector.run_pass(signal.samples0, signal.samples1, injection)
        if race is not None:
            started = self.detector.word(race)
            assert started != none, (self.name, "the race's outcomes give the same response")
            self.respond(started, none)
            if gap is not None:
                self.lines.append("D %d" % gap)
        elif self.other is not None:
            alternative = self.other.run_pass(signal.samples0, signal.samples1)
            assert alternative.groups == result.groups and alternative.updates == result.updates, self.name
        for slot, kind, length in more:
            joins = result.aborted or not result.started
            assert slot >= injection[0] and joins, (self.name, "further injections join an abort")
            self.detector.inject(kind, in_pass=result.started, slot=slot, length=length)
        if command is not None:
            self.waiting_command(command, (injection,) + tuple(more))
        self.lines.append("P %d %d %d" % (len(signal.samples0), result.first_joint, result.sync_pos))
        for x0, x1 in zip(signal.samples0, signal.samples1):
            self.sample_lines.append("%03x %03x" % (x0 & 0x3FF, x1 & 0x3FF))
        for bits, mark in result.groups:
            self.group_lines.append("%x %x" % (bits, mark))
        if race is not None:
            assert result.started and result.groups, self.name
            self.group_lines.append("?")
        else:
            self.group_lines.append("a" if result.aborted else "-")
        if result.started and not result.aborted and signal.data_count:
            self.score(signal, result)
        self.passes.append(result)
        if drain:
            self.drain()
        return result

    def waiting_command(self, command, injections):
        # a statistics command taken during the P event, before the resets that fall while it waits; it runs once
        # their abort has ended, after the pass and with the pass's rows as the abort left them, unless a ck_div4
        # reset ends it
        slot, word = command
        later = [kind for start, kind, _ in injections if start > slot]
        assert later, (self.name, "no reset falls while the command waits")
        assert not any(kind in DIV4_KINDS for start, kind, _ in injections if start <= slot), self.name
        cut = any(kind in DIV4_KINDS for kind in later)
        responses = self.detector.cut_command(word) if cut else self.detector.word(word)
        self.lines.append("W %d %08x" % (slot, word))
        for response in responses:
            self.lines.append("%s %08x" % ("Q" if cut else "R", response))

    def score(self, signal, result):
        first = signal.data_start
        last = min(first + signal.data_count, result.joint_count - 16)
        for j in range(first, last):
            truth = signal.track.bit(channel.decided_position(j, signal.delay))
            self.bits += 1
            self.errors += result.decisions[j] != truth

    def slots(self):
        return len(self.sample_lines)

    def write(self):
        self.lines.append("E")
        folder = os.path.join(CASES, self.folder)
        os.makedirs(folder, exist_ok=True)
        for name, lines in (("stimulus.txt", self.lines), ("samples.txt", self.sample_lines),
                            ("groups.txt", self.group_lines)):
            with open(os.path.join(folder, name), "w", newline="\n") as handle:
                handle.write("\n".join(lines) + "\n")


def seeded(case, label):
    return random.Random("%s/%s" % (case.name, label))


def signal_pass(case, setup, delay, lead, data_count, label, injection=None, drain=True, more=(), race=None,
                gap=None, command=None, **options):
    def make(attempt):
        rng = seeded(case, "%s/%d" % (label, attempt))
        return make_signal(rng, setup, delay, lead, data_count, **options)
    return case.run(make, injection, drain, more, race, gap, command)


def standard_pass(case, setup, delay, lead, data_len, label, injection=None, drain=True, more=(), **options):
    case.stage(setup, delay, lead)
    case.reg_write(REG_DATA_LEN, data_len & 0xFFFF)
    case.arm(setup.offset)
    return signal_pass(case, setup, delay, lead, options.pop("data_count", data_len), label, injection, drain,
                       more, **options)


def after_pass(case):
    case.reg_read(REG_STATUS)
    case.reg_read(REG_SYNC_POS)
    case.clear_status()


# runs

def build_workload():
    case = Case("workload")
    case.prologue()
    delays = (600, 612, 37, 300, 5, 900, 128, 1023)
    leads = (0, 1, 1, 0, 1, 0, 0, 1)
    for offset in range(8):
        case.write_offset(setup_for(offset))
    case.reg_write(REG_SYNC_MARK, RESET_SYNC_MARK)
    case.reg_write(REG_DATA_LEN, 2560)
    for offset in range(8):
        setup = setup_for(offset)
        case.stage(setup, delays[offset], leads[offset])
        case.arm(offset)
        signal_pass(case, setup, delays[offset], leads[offset], 2560, "pass%d" % offset, sync_slot=offset % 4)
        after_pass(case)
    for offset in range(8):
        for p in sorted({offset, 15 - offset, (3 * offset + 5) % 16}):
            for bank in range(2):
                case.stats_read(bank, (offset << 4) | p)
    case.reg_read(REG_STATUS)
    return case


def build_delays():
    case = Case("delays")
    case.prologue()
    setups = (setup_for(2), setup_for(5))
    for setup in setups:
        case.write_offset(setup)
    case.reg_write(REG_DATA_LEN, 128)
    delays = list(range(21)) + [24, 28, 32, 40, 48, 64, 100, 1022, 1023]
    index = 0
    for lead in (0, 1):
        for delay in delays:
            setup = setups[index % 2]
            case.stage(setup, delay, lead)
            case.arm(setup.offset)
            signal_pass(case, setup, delay, lead, 128, "d%d_l%d" % (delay, lead), sync_slot=index % 4)
            index += 1
            case.reg_read(REG_STATUS)
            case.reg_read(REG_SYNC_POS)
            case.clear_status()
    for setup in setups:
        for p in (0, 3, 6, 9, 12, 15):
            for bank in range(2):
                case.stats_read(bank, (setup.offset << 4) | p)
    return case


def build_sync_slots():
    case = Case("sync_slots")
    case.prologue()
    setup = setup_for(1)
    other = setup_for(6)
    case.write_offset(setup)
    case.write_offset(other)
    for slot, length in ((0, 401), (1, 402), (2, 403), (3, 400)):
        standard_pass(case, setup, 21, slot & 1, length, "slot%d" % slot, sync_slot=slot)
        after_pass(case)

    # another mark value, and data ending on the last decided bit
    case.reg_write(REG_SYNC_MARK, 0xA3C5)
    standard_pass(case, other, 9, 1, 301, "mark", sync_slot=2, sync=0xA3C5)
    after_pass(case)
    case.reg_write(REG_SYNC_MARK, RESET_SYNC_MARK)
    start = first_joint(14)
    preamble = 24 + (1 - (24 + 15)) % 4
    length = 4 * 90 + 3 - start
    count = pass_slots(length) - start - preamble - 16
    standard_pass(case, setup, 14, 0, count, "exact", sync_slot=1, tail=length - start - preamble - 16 - count,
                  data_count=count)
    after_pass(case)

    # sync miss and short pass
    case.stage(other, 33, 0)
    case.reg_write(REG_DATA_LEN, 200)
    case.arm(other.offset)
    signal_pass(case, other, 33, 0, 300, "miss", sync=None)
    case.reg_read(REG_STATUS)
    case.clear_status()
    standard_pass(case, setup, 50, 1, 0, "short", data_count=300, sync_slot=3)
    after_pass(case)

    # passes that end by their J0, which decide no bit, each followed by a clean pass
    for index, (delay, lead, length) in enumerate(((200, 0, 100), (64, 1, 63))):
        case.stage(other, delay, lead)
        case.arm(other.offset)
        result = empty_pass(case, delay, length, "empty%d" % index)
        assert result.started and not result.groups, case.name
        case.reg_read(REG_STATUS)
        case.reg_read(REG_SYNC_POS)
        case.clear_status()
        standard_pass(case, setup, 50, 1, 200, "after_empty%d" % index, sync_slot=index)
        after_pass(case)
    case.reg_write(REG_DATA_LEN, 0x8000)
    for setup_ in (setup, other):
        for p in (1, 7, 14):
            for bank in range(2):
                case.stats_read(bank, (setup_.offset << 4) | p)
    return case


def empty_pass(case, delay, length, label):
    def make(attempt):
        rng = seeded(case, "%s/%d" % (label, attempt))
        samples = [[rng.randint(-200, 199) for _ in range(length)] for _ in range(2)]
        return Signal(samples[0], samples[1], None, delay, 0, 0, None)

    return case.run(make)


def longest_records():
    record = ParamRecord(ta0=-512, ta1=-512, tb0=511, tb1=511, tpa=-512, tpb=511, bias0=63, bias1=40)
    return [record] * 16


def longest_pass(case):
    case.stats_clear(every=True)
    setup = setup_for(3)
    records = longest_records()
    for p, record in enumerate(records):
        case.param_write((3 << 4) | p, record)
    case.reg_write(REG_SYNC_MARK, 0xFFFF)
    length = 65532
    data_len = pass_slots(length) - 16
    case.reg_write(REG_DATA_LEN, data_len)
    case.stage(setup, 0, 0)
    case.arm(3)
    geometry = channel.Geometry(setup.geometry.gain, setup.geometry.left, setup.geometry.right,
                                setup.geometry.phase, boost=(2.5, -2.5))

    def make(attempt):
        rng = random.Random("longest/pass/%d" % attempt)
        track = channel.Track(-64, [1] * (length + 256))
        samples0, samples1 = channel.simulate(track, geometry, 0, 0, length, rng)
        return Signal(samples0, samples1, track, 0, 16, 0, 15)

    result = case.run(make)
    assert all(result.decisions)
    after_pass(case)
    for p in (0, 7, 15):
        for bank in range(2):
            case.stats_read(bank, (3 << 4) | p)


def build_commands():
    case = Case("commands")
    rng = random.Random("commands")
    case.prologue()

    # reset values and masks
    for address in (REG_ID, REG_STATUS, REG_SYNC_MARK, REG_DATA_LEN, REG_SYNC_POS, REG_ALIGN0_LO, REG_ALIGN0_HI,
                    REG_ALIGN1_LO, REG_ALIGN1_HI, REG_DELAY):
        case.reg_read(address)
    writable = (REG_SYNC_MARK, REG_DATA_LEN, REG_ALIGN0_LO, REG_ALIGN0_HI, REG_ALIGN1_LO, REG_ALIGN1_HI, REG_DELAY)
    for address in writable:
        case.reg_write(address, 0x7FFFFFFF)
        case.reg_read(address)
    for address in writable:
        case.reg_write(address, rng.getrandbits(31), ignored=rng.getrandbits(19))
        case.reg_read(address)
    for address in (REG_ID, REG_SYNC_POS):
        case.reg_write(address, rng.getrandbits(31))
        case.reg_read(address)

    # status write one to clear
    case.reg_write(REG_STATUS, 0x7FFFFEFB)
    case.reg_read(REG_STATUS)
    case.reg_write(REG_STATUS, 0x4)
    case.reg_read(REG_STATUS)

    # parameter rows
    rows = [0x00, 0x0F, 0x35, 0x7F, 0x40]
    values = {}
    for row in rows:
        values[row] = rng.getrandbits(128)
        case.param_write(row, values[row], ignored=rng.getrandbits(20))
    for row in rows:
        case.param_read(row)

    # framing errors
    case.send(rng.getrandbits(31))
    case.reg_read(REG_STATUS)
    for _ in range(3):
        case.send(rng.getrandbits(31))
    case.reg_read(REG_STATUS)
    case.send(header(OP_PARAM_WRITE, 0x35))
    case.send(rng.getrandbits(31))
    case.send(rng.getrandbits(31))
    case.reg_read(REG_STATUS)
    case.param_read(0x35)
    case.send(header(OP_REG_WRITE, REG_SYNC_MARK))
    case.reg_write(REG_DATA_LEN, 0x1234)
    case.reg_read(REG_SYNC_MARK)
    case.reg_read(REG_DATA_LEN)
    for opcode in (0, 8, 15):
        case.send(header(opcode, rng.getrandbits(27)))
        case.reg_read(REG_STATUS)
        case.send(header(opcode, rng.getrandbits(27)))
        case.send(rng.getrandbits(31))
        case.send(rng.getrandbits(31))
        case.reg_read(REG_STATUS)
    for _ in range(250):
        case.send(header(9 + rng.randrange(7), rng.getrandbits(27)))
    case.reg_read(REG_STATUS)
    case.reg_write(REG_STATUS, 0x100)
    case.reg_read(REG_STATUS)

    # step, pass and statistics
    setup = setup_for(4)
    case.write_offset(setup)
    case.reg_write(REG_SYNC_MARK, RESET_SYNC_MARK)
    case.reg_write(REG_DATA_LEN, 240)
    case.stage(setup, 26, 1)
    case.step(4, ignored=rng.getrandbits(24))
    case.wait(LOAD_WAIT)
    case.reg_read(REG_STATUS)
    case.wait(0)
    signal_pass(case, setup, 26, 1, 240, "pass", sync_slot=2)
    after_pass(case)
    for address in (REG_ALIGN0_LO, REG_ALIGN0_HI, REG_ALIGN1_LO, REG_ALIGN1_HI, REG_DELAY):
        case.reg_read(address)
    for p in (0, 5, 10, 15):
        for bank in range(2):
            case.stats_read(bank, (4 << 4) | p)
    case.stats_clear(1, (4 << 4) | 5)
    case.stats_read(1, (4 << 4) | 5)
    case.stats_read(0, (4 << 4) | 5)
    case.stats_clear(every=True)
    case.stats_read(0, (4 << 4) | 5)
    case.stats_read(1, (4 << 4) | 10)
    case.send(header(OP_STATS_CLEAR, 0xE00 | (1 << 8)))
    case.stats_read(1, 0x7F)
    case.param_read(0x40)
    case.reg_read(REG_STATUS)

    # header bits above the operand of commands that answer
    for row in (0x0F, 0x35):
        case.param_read(row, ignored=rng.getrandbits(20) | 1)
    case.reg_read(REG_DATA_LEN, ignored=rng.getrandbits(19) | 1)
    case.reg_read(REG_ID, ignored=0x7FFFF)
    case.stats_read(1, (4 << 4) | 10, ignored=rng.getrandbits(19) | 1)
    case.stats_read(0, (4 << 4) | 5, ignored=0x7FFFF)
    return case


def build_collisions():
    case = Case("collisions")
    case.prologue()
    setup = setup_for(5)
    second = setup_for(0)
    case.write_offset(setup)
    case.write_offset(second)
    case.reg_write(REG_DATA_LEN, 320)

    # parameter write during the shadow load, statistics read during the pass
    case.stage(setup, 44, 0)
    case.step(5)
    changed = ParamRecord.unpack(setup.records[9].pack())
    changed.ta0 = max(-512, changed.ta0 - 40)
    changed.ta1 = max(-512, changed.ta1 - 40)
    changed.bias0 = 63
    case.param_write((5 << 4) | 9, changed)
    case.param_read((5 << 4) | 9)
    case.wait(LOAD_WAIT)
    case.reg_read(REG_STATUS)
    case.wait(0)
    signal_pass(case, setup, 44, 0, 320, "load", drain=False, sync_slot=1)
    case.stats_read(0, (5 << 4) | 9)
    case.stats_read(1, (5 << 4) | 9)
    case.stats_clear(0, (5 << 4) | 3)
    case.stats_read(0, (5 << 4) | 3)
    case.drain()
    after_pass(case)
    case.param_write((5 << 4) | 9, setup.records[9])

    # step and staged writes during the pass
    case.stage(setup, 12, 1)
    case.arm(5)
    signal_pass(case, setup, 12, 1, 320, "step", drain=False, sync_slot=3)
    case.stage(second, 70, 0)
    case.step(0)
    case.wait(DRAIN + LOAD_WAIT)
    case.reg_read(REG_STATUS)
    case.wait(0)
    signal_pass(case, second, 70, 0, 320, "after_step", sync_slot=0)
    after_pass(case)

    # runs of one context for back-to-back updates of one row in both banks
    runs = [1] * 48 + [0] * 48 + [1, 0] * 24 + [1, 1, 0, 0] * 12 + [1] * 40 + [0] * 40
    fill = random.Random("runs")
    runs += [fill.getrandbits(1) for _ in range(320 - len(runs))]
    case.stage(second, 3, 1)
    case.arm(0)
    signal_pass(case, second, 3, 1, len(runs), "runs", data=runs, sync_slot=2)
    case.reg_read(REG_STATUS)
    for p in (0, 15, 5, 10, 3, 12, 6, 9):
        for bank in range(2):
            case.stats_read(bank, p)

    # status written during a pass that sets other flags
    case.stage(setup, 8, 0)
    case.arm(5)
    signal_pass(case, setup, 8, 0, 300, "miss", drain=False, sync=None)
    case.reg_write(REG_STATUS, 0x10)
    case.drain()
    case.reg_read(REG_STATUS)
    case.arm(5)
    signal_pass(case, setup, 8, 0, 300, "found", drain=False, sync_slot=1)
    case.reg_write(REG_STATUS, 0x20)
    case.drain()
    after_pass(case)

    # resets during a shadow load, then samples while disarmed
    case.stage(setup, 40, 1)
    case.step(5)
    case.inject("rst_div4")
    case.reg_read(REG_STATUS)
    case.reg_write(REG_DATA_LEN, 320)
    case.stage(setup, 40, 1)
    # the ck_div4 reset restarts the drain, which must end before the step for the next reset to meet its load
    case.drain()
    spare = random.Random("spare")
    case.param_write(0x3C, spare.getrandbits(128))
    case.step(5)
    case.inject("rst_in")
    # the reset ends the step but not its load, so this write meets the load and must wait for it
    case.param_write(0x3C, spare.getrandbits(128))
    case.wait(LOAD_WAIT)
    case.param_read(0x3C)
    case.reg_read(REG_STATUS)
    signal_pass(case, setup, 40, 1, 200, "disarmed")
    for p in range(16):
        case.param_read((5 << 4) | p)
    case.reg_read(REG_STATUS)

    # div_sync during a pass, phases agreeing and not
    case.arm(5)
    signal_pass(case, setup, 40, 1, 320, "sync_agree", injection=(150, "sync0", 2), sync_slot=2)
    after_pass(case)
    case.arm(5)
    signal_pass(case, setup, 40, 1, 320, "sync_move", injection=(150, "sync2", 2), sync_slot=2)
    case.reg_read(REG_STATUS)
    case.clear_status()
    case.stats_clear(every=True)
    case.arm(5)
    signal_pass(case, setup, 40, 1, 320, "clean", sync_slot=0)
    after_pass(case)
    for p in (2, 13):
        for bank in range(2):
            case.stats_read(bank, (5 << 4) | p)

    # statistics commands while armed, each followed by a sector that must start no pass
    for bank, p, clear in ((0, 6, False), (1, 9, True)):
        row = (5 << 4) | p
        case.arm(5)
        if clear:
            case.stats_clear(bank, row)
        else:
            case.stats_read(bank, row)
        case.wait(0)
        assert not case.reg_read(REG_STATUS) & STATUS_ARMED
        case.wait(0)
        label = "armed_clear" if clear else "armed_read"
        assert not signal_pass(case, setup, 40, 1, 320, label + "/dropped", sync_slot=0).started
        case.reg_read(REG_STATUS)
        case.stats_read(bank, row)
        case.arm(5)
        result = signal_pass(case, setup, 40, 1, 320, label + "/next", sync_slot=0)
        assert (bank, p) in result.updates
        after_pass(case)
        case.stats_read(bank, row)

    # a statistics read that meets a pass start, the sector 0 to 3 ck_div4 cycles behind the command
    for gap in (None, 0, 1, 2):
        case.arm(5)
        word = header(OP_STATS_READ, (5 << 4) | 6)
        label = "race/%s" % gap
        signal_pass(case, setup, 40, 1, 320, label, race=word, gap=gap, sync_slot=0)
        after_pass(case)
        case.stats_clear(every=True)
        case.join()
    case.arm(5)
    signal_pass(case, setup, 40, 1, 320, "race/next", sync_slot=0)
    after_pass(case)
    for bank in range(2):
        case.stats_read(bank, (5 << 4) | 6)
    return case


def build_reset_one(kind):
    case = Case("reset_" + kind.split("_")[1])
    case.prologue()
    setup = setup_for(6)
    case.write_offset(setup)
    standard_pass(case, setup, 200, 0, 800, "first", sync_slot=1)
    after_pass(case)

    # reset in mid-pass
    standard_pass(case, setup, 200, 0, 800, "abort", injection=(700, kind, RESET_LENGTH), drain=False,
                  sync_slot=2)
    case.reg_read(REG_STATUS)
    case.drain()
    case.reg_read(REG_STATUS)

    # idle reset with the block armed, command right after release
    case.stage(setup, 200, 0)
    case.reg_write(REG_DATA_LEN, 800)
    case.arm(6)
    case.inject(kind)
    case.reg_read(REG_STATUS)
    case.reg_read(REG_ID)

    if kind == "rst_div4":
        reset_in_packet(case, setup)
        reset_in_statistics_wait(case, setup)

    # clean pass after clearing
    case.clear_status()
    case.stats_clear(every=True)
    standard_pass(case, setup, 200, 0, 800, "clean", sync_slot=3)
    after_pass(case)
    for p in (4, 11):
        for bank in range(2):
            case.stats_read(bank, (6 << 4) | p)

    # step at once after an idle reset of either phase, with no row of the offset changing
    for length in (RESET_LENGTH, RESET_LENGTH + 1):
        case.inject(kind, length)
        case.step(6)
        case.wait(LOAD_WAIT)
        case.reg_read(REG_STATUS)
    read_offset(case, 6)

    if kind == "rst_div2":
        late_abort(case, setup, (("rst_div2", "rst_div4")))
    if kind == "rst_div4":
        reset_in_statistics_clear(case)
        late_abort(case, setup, ("rst_div4",))
    if kind in ("rst_in", "rst_div2"):
        waiting_statistics(case, kind, 6, 1)
    if kind == "rst_div2":
        # in mid-pass and after the last sample slot, in each ck_in cycle of two ck_div4 cycles
        plan = [(kind, after, RESET_LENGTH) for after in list(range(-48, -40)) + list(range(12, 20))]
        leaving_aborts(case, setup, plan, "leaving")
    return case


def leaving_aborts(case, setup, plan, label):
    # injections at a slot counted from the end of a sync miss, while its groups leave; each is followed by the
    # status after the drain, which shows the abort and no other pass flag, and by a clean pass
    length = signal_length(0, LEAVING_DATA, marked=False)
    case.clear_status()
    for index, (kind, after, duration) in enumerate(plan):
        lead = index & 1
        result = standard_pass(case, setup, 0, lead, 0, "%s%d" % (label, index),
                               injection=(pass_slots(length) + after, kind, duration), sync=None,
                               data_count=LEAVING_DATA)
        assert result.aborted == (kind != "sync0"), (case.name, label, index)
        status = case.reg_read(REG_STATUS)
        flags = STATUS_SYNC_MISS | STATUS_PASS_DONE if kind == "sync0" else STATUS_ABORTED
        if kind in ("sync1", "sync2", "sync3"):
            flags |= STATUS_PHASE_MOVED
        assert status & 0xFC == flags, (case.name, label, index, hex(status))
        case.clear_status()
        standard_pass(case, setup, 0, lead, CLEAN_DATA, "%s%d/clean" % (label, index), sync_slot=index % 4)
        after_pass(case)


def late_abort(case, setup, kinds):
    # a ck_div4 reset late in a pass, with the step sent at once, while decisions of the aborted pass are still
    # on their way to the statistics; none of them may reach the rows of the new offset
    other = setup_for(5)
    case.write_offset(other)
    slot = signal_length(200, 800, 1) - RESET_LENGTH
    standard_pass(case, setup, 200, 0, 0, "late", injection=(slot, kinds[0], RESET_LENGTH),
                  more=tuple((slot, kind, RESET_LENGTH) for kind in kinds[1:]), drain=False, data_count=800,
                  sync_slot=1)
    case.step(5)
    case.wait(LOAD_WAIT)
    case.reg_read(REG_STATUS)
    read_offset(case, 5)


def read_offset(case, offset):
    for p in range(16):
        for bank in range(2):
            case.stats_read(bank, (offset << 4) | p)


def reset_in_statistics_wait(case, setup):
    # a read that waits for the drain is dropped, and the pass's last updates may be cut
    standard_pass(case, setup, 200, 0, 800, "wait", drain=False, sync_slot=0)
    case.send_dropped(header(OP_STATS_READ, (6 << 4) | 1))
    case.inject("rst_div4")
    case.forget_offset(6)
    case.reg_read(REG_STATUS)
    case.stats_read(1, 0x01)


def reset_in_statistics_clear(case):
    # a clear of every row stops part way and must leave no request behind, so the read after it reads its own
    # row and not the data that the read before the clear left in the even bank
    case.stats_read(0, (6 << 4) | 9)
    case.cut_clear()
    case.stats_read(0, 0x03)
    case.stats_read(1, 0x7F)
    case.reg_read(REG_STATUS)
    case.stats_clear(every=True)
    case.stats_read(0, (6 << 4) | 9)


def reset_in_packet(case, setup):
    rng = random.Random("packet")
    row = (6 << 4) | 2
    for sent in range(1, 7):
        record = rng.getrandbits(128)
        words = [header(OP_PARAM_WRITE, row)] + pack_words(record, 5)
        for word in words[:sent]:
            case.send(word)
        if sent == 6:
            case.wait(4)
        case.inject("rst_div4")
        for word in words[sent:]:
            case.send(word)
        case.param_read(row)
        case.reg_read(REG_STATUS)
        case.param_write(row, setup.records[2])
        case.param_read(row)
        case.reg_read(REG_STATUS)


def build_reset_all():
    case = Case("reset_all")
    case.prologue()
    setup = setup_for(7)
    case.write_offset(setup)

    # all three together, then each alone, in each ck_in cycle of a group
    plan = [("rst_all", 600), ("rst_all", 601), ("rst_all", 602), ("rst_all", 603),
            ("rst_in", 605), ("rst_div2", 606), ("rst_div4", 607)]
    for index, (kind, slot) in enumerate(plan):
        standard_pass(case, setup, 64, index & 1, 700, "mid%d" % index, injection=(slot, kind, RESET_LENGTH),
                      drain=False, sync_slot=index % 4)
        case.reg_read(REG_STATUS)
        case.drain()

    # idle resets with the block armed, in each ck_in cycle of a group
    plan = [("rst_all", -40), ("rst_all", -39), ("rst_all", -38), ("rst_all", -37), ("rst_in", -36),
            ("rst_div2", -35), ("rst_div4", -34)]
    for index, (kind, slot) in enumerate(plan):
        case.stage(setup, 64, 0)
        case.reg_write(REG_DATA_LEN, 700)
        case.arm(7)
        signal_pass(case, setup, 64, 0, 40, "idle%d" % index, injection=(slot, kind, RESET_LENGTH), sync=None,
                    tail=8, drain=False)
        case.reg_read(REG_STATUS)

    case.clear_status()
    case.stats_clear(every=True)
    standard_pass(case, setup, 64, 1, 700, "clean", sync_slot=1)
    after_pass(case)
    for p in (1, 14):
        for bank in range(2):
            case.stats_read(bank, (7 << 4) | p)

    waiting_statistics(case, "rst_all", 7, 2)

    # after the last sample slot, while the groups leave
    plan = ([("rst_all", after, RESET_LENGTH) for after in range(12, 20)]
            + [("rst_in", after, RESET_LENGTH) for after in range(12, 16)]
            + [("rst_div4", after, RESET_LENGTH) for after in range(16, 20)])
    leaving_aborts(case, setup, plan, "leaving")
    return case


WAITING_BEHIND = ("pass", "abort")
WAITING_COMMANDS = ("read", "row", "every")
WAITING_GAPS = {"read": 12, "row": 64, "every": 256}


def waiting_statistics(case, kind, offset, other, behinds=WAITING_BEHIND, commands=WAITING_COMMANDS):
    # a statistics command that waits, behind a pass or behind the abort of a reset of another domain, when the
    # reset falls; a pass at offset other fills rows first, and a pass at offset is the one that the reset aborts
    setup = setup_for(offset)
    case.write_offset(setup_for(other))
    held = "rst_in" if kind == "rst_div2" else "rst_div2"
    index = 0
    for behind in behinds:
        for command in commands:
            case.stats_clear(every=True)
            fill(case, other, 120, "waiting%d/fill" % index)
            known = filled_rows(case, (other,))
            bank, row = known[index % len(known)]
            if command == "read":
                word = header(OP_STATS_READ, (bank << 7) | row)
                checked = [(bank, row)]
            elif command == "row" and behind == "pass":
                target = (offset << 4) | (3 * index) % 16
                word = header(OP_STATS_CLEAR, (bank << 7) | target)
                checked = [(bank, target), (bank, row)]
            elif command == "row":
                word = header(OP_STATS_CLEAR, (bank << 7) | row)
                checked = [(bank, row), (1 - bank, row)]
            else:
                word = header(OP_STATS_CLEAR, 0x100)
                checked = [(side, (offset << 4) | p) for side in range(2) for p in (0, 15)] + known[:2]

            label = "waiting%d/%s" % (index, behind)
            if behind == "pass":
                # the word is taken in mid-pass, and the reset ends with the pass's last slot
                delay = 8 * index + 3
                length = signal_length(delay, 300, index % 4)
                standard_pass(case, setup, delay, index & 1, 0, label,
                              injection=(length - RESET_LENGTH, kind, RESET_LENGTH), drain=False, data_count=300,
                              sync_slot=index % 4, command=(length - RESET_LENGTH - WAITING_GAPS[command], word))
            else:
                # the word is taken while another domain's reset is held, once the synchronizer and the retiming
                # have passed it on to ck_div4, and the reset falls before that one is released
                idle_pass(case, injection=(0, held, 2 * RESET_LENGTH),
                          more=((24 + index % 4, kind, RESET_LENGTH),), command=(12, word))
            index += 1

            case.reg_read(REG_STATUS)
            for bank, row in checked:
                if case.detector.stats[bank][row] is not None:
                    case.read_row(bank, row)
            case.reg_read(REG_STATUS)
            if kind in DIV4_KINDS:
                case.stats_clear(every=True)
            case.clear_status()


def idle_pass(case, injection, more, command):
    # a P event while the block is disarmed, whose samples are dropped, carrying the injections and a command word;
    # it ends as the last reset is released
    length = max(start + length for start, _, length in (injection,) + more)
    assert not case.detector.armed, case.name

    def make(attempt):
        return Signal([0] * length, [0] * length, None, 0, 0, 0, None)

    return case.run(make, injection, False, more, command=command)


def phase_move_event(case, reset, kind, capture, start):
    # an idle P event with a phase-moving rise captured at slot capture and a reset at its minimum length first
    # sampled low at slot start, then the STATUS read after the event
    rise = (capture, kind, 2)
    held = (start, reset, RESET_LENGTH)
    first, second = (held, rise) if start < capture else (rise, held)
    idle_pass(case, first, (second,), None)
    case.drain(10)
    return case.reg_read(REG_STATUS)


def phase_move_resets(case, reset):
    # a phase-moving rise with rst_ck_in_n or rst_ck_div2_n first sampled low from 16 cycles before the edge that
    # captures the rise to 3 after it; only a ck_div4 reset clears STATUS, so the move is reported in every case
    for kind in ("sync1", "sync2", "sync3"):
        capture = sync_capture_slot(RESET_LENGTH, kind)
        for offset in range(-RESET_LENGTH, 4):
            status = phase_move_event(case, reset, kind, capture, capture + offset)
            assert status & 0xFC == STATUS_PHASE_MOVED, (case.name, reset, kind, offset, hex(status))
            case.clear_status()


# rises captured this many ck_in cycles after the ck_div4 reset pin is first sampled high again, the first while
# the pin is still low
DIV4_DISTANCES = (-8, 0, 3, 6, 9)


def phase_move_div4_resets(case):
    # the move is lost with the rest of STATUS up to 3 cycles after the pin and reported from 6 cycles on; the
    # clear of every row lets stats_cut fall, so that each case starts from the same STATUS
    for reset in DIV4_KINDS:
        for kind in ("sync1", "sync2", "sync3"):
            capture = sync_capture_slot(RESET_LENGTH + max(DIV4_DISTANCES), kind)
            for distance in DIV4_DISTANCES:
                status = phase_move_event(case, reset, kind, capture, capture - distance - RESET_LENGTH)
                expected = STATUS_STATS_CUT | STATUS_ABORTED
                if distance >= MOVE_KEPT_FIRST:
                    expected |= STATUS_PHASE_MOVED
                assert status == expected, (case.name, reset, kind, distance, hex(status))
                case.stats_clear(every=True)
                case.clear_status()


def build_div_sync(states=16):
    case = Case("div_sync", states)
    case.prologue()
    setup = setup_for(2, states)
    case.write_offset(setup)
    case.clear_status()

    # idle rises at each counter value
    for kind, length in (("sync0", 2), ("sync1", 2), ("sync2", 3), ("sync3", 1)):
        case.inject(kind, length)
        case.reg_read(REG_STATUS)
        case.clear_status()

    # rises in mid-pass, each followed by a pass on the new phase
    for index, (kind, length) in enumerate((("sync0", 2), ("sync1", 2), ("sync2", 3), ("sync3", 1))):
        standard_pass(case, setup, 100, index & 1, 500, "mid%d" % index, injection=(400 + index, kind, length),
                      sync_slot=index)
        case.reg_read(REG_STATUS)
        if kind == "sync0":
            case.reg_read(REG_SYNC_POS)
        case.clear_status()

    case.stats_clear(every=True)
    standard_pass(case, setup, 100, 0, 500, "clean", sync_slot=2)
    after_pass(case)
    for p in (6, 9):
        for bank in range(2):
            case.stats_read(bank, (2 << 4) | (p % states))

    # a rise captured in each of the first twenty slots of a pass; those at slots 2, 6, 10 and so on find the phases
    # agreeing, the others move the phase and abort the pass before joint sample 16, so no row may change
    case.stats_clear(every=True)
    delays = (0, 3, 6, 1, 4, 0, 2, 5, 7, 1, 0, 3, 6, 2, 5, 0, 4, 1, 7, 3)
    for slot, delay in enumerate(delays):
        kind = next(kind for kind in SYNC_KINDS if sync_capture_slot(slot, kind) == slot)
        result = standard_pass(case, setup, delay, slot & 1, 200, "early%d" % slot,
                               injection=(slot, kind, 1 + slot % 3), sync_slot=slot % 4)
        assert result.aborted == (kind != "sync0"), (case.name, slot)
        case.reg_read(REG_STATUS)
        case.reg_read(REG_SYNC_POS)
        case.clear_status()
        standard_pass(case, setup, delay, slot & 1, 200, "after%d" % slot, sync_slot=(slot + 1) % 4)
        after_pass(case)

    for p in (0, 5, 10, 15):
        for bank in range(2):
            case.stats_read(bank, (2 << 4) | (p % states))

    # rises after the last sample slot, while the groups leave, captured 12 to 19 slots after it
    plan = []
    for after in (12, 16):
        for kind in ("sync2", "sync3", "sync0", "sync1"):
            plan.append((kind, after, 1 + len(plan) % 3))
    leaving_aborts(case, setup, plan, "leaving")

    case.clear_status()
    phase_move_resets(case, "rst_in")
    phase_move_resets(case, "rst_div2")
    phase_move_div4_resets(case)
    return case


def sweep(window, whole):
    if whole:
        return list(range(window))
    return sorted(set(range(12)) | set(range(12, window - 12, 8)) | set(range(window - 12, window)))


def sweep_plan(whole):
    # start cycles of each window; the read and one-row windows are short enough to sweep whole in every run
    return {"read": sweep(SWEEP_READ, True), "row": sweep(SWEEP_ROW, True), "every": sweep(SWEEP_EVERY, whole)}


def filled_rows(case, offsets):
    rows = []
    for offset in offsets:
        for p in range(16):
            for bank in range(2):
                fields = case.detector.stats[bank][(offset << 4) | p]
                if isinstance(fields, list) and fields[0]:
                    rows.append((bank, (offset << 4) | p))
    return rows


def fill(case, offset, data_count, label):
    setup = setup_for(offset)
    standard_pass(case, setup, 4 * offset, offset & 1, data_count, label, sync_slot=offset % 4)


def build_reset_stats(name="reset_stats", whole=False):
    case = Case(name)
    plan = sweep_plan(whole)
    case.prologue()
    for offset in range(8):
        case.write_offset(setup_for(offset))

    # reads of rows that hold data, each followed by the same read without a reset
    for offset in (1, 2, 3, 4):
        fill(case, offset, 300, "fill%d" % offset)
    rows = filled_rows(case, (1, 2, 3, 4))
    assert len(rows) >= 4 * SWEEP_ROW + 1, len(rows)
    bank, row = rows[0]
    case.stats_window(header(OP_STATS_READ, (bank << 7) | row), SWEEP_READ)
    index = 0
    for kind in RESET_KINDS:
        for cycle in plan["read"]:
            bank, row = rows[index % len(rows)]
            index += 1
            case.stats_reset(header(OP_STATS_READ, (bank << 7) | row), kind, cycle)
            case.reg_read(REG_STATUS)
            case.read_row(bank, row)
            case.reg_read(REG_STATUS)

    # one-row clears, each of its own row, then that row and the same row of the other bank
    bank, row = rows.pop()
    case.stats_window(header(OP_STATS_CLEAR, (bank << 7) | row), SWEEP_ROW)
    index = 0
    for kind in RESET_KINDS:
        for cycle in plan["row"]:
            bank, row = rows[index]
            index += 1
            case.stats_reset(header(OP_STATS_CLEAR, (bank << 7) | row), kind, cycle)
            case.reg_read(REG_STATUS)
            case.read_row(bank, row)
            case.read_row(1 - bank, row)
            case.reg_read(REG_STATUS)

    # clears of every row, each after a short pass that fills rows of one offset, which are then read
    case.stats_clear(every=True)
    fill(case, 0, 40, "every")
    case.stats_window(header(OP_STATS_CLEAR, 0x100), SWEEP_EVERY)
    index = 0
    for kind in RESET_KINDS:
        for cycle in plan["every"]:
            offset = index % 8
            index += 1
            fill(case, offset, 40, "every%d" % index)
            rows = filled_rows(case, (offset,))
            checked = []
            for bank in range(2):
                own = [row for row_bank, row in rows if row_bank == bank]
                checked += [(bank, own[0]), (bank, own[-1])]
            cut = case.stats_reset(header(OP_STATS_CLEAR, 0x100), kind, cycle)
            case.reg_read(REG_STATUS)
            for bank, row in checked:
                case.read_row(bank, row)
            case.reg_read(REG_STATUS)
            if cut:
                case.stats_clear(every=True)
    return case


def random_record(rng):
    values = {}
    for name, _, width, is_signed in PARAM_FIELDS:
        values[name] = rng.randrange(-(1 << (width - 1)), 1 << (width - 1)) if is_signed else rng.getrandbits(width)
    return ParamRecord(**values)


def tied_records(rng, scale, predictor, factor):
    # the records of a pass differ by a unit or so, so that paths through different states nearly tie and
    # a unit error in any metric changes decisions; odd factors make bit 0 of every product count
    ta, tb, tpa, tpb = (rng.randint(-scale, scale) for _ in range(4))
    weights = [rng.randint(-predictor, predictor) | 1 for _ in range(4)]
    laa = rng.randint(factor // 2, factor) | 1
    lba = rng.randint(-factor // 2, factor // 2) | 1
    lbb = rng.randint(factor // 2, factor) | 1
    records = []
    for _ in range(16):
        near = [max(-512, min(511, centre + rng.randint(-1, 1))) for centre in (ta, ta, tb, tb, tpa, tpb)]
        records.append(ParamRecord(*near, *weights, laa, lba, lbb, rng.getrandbits(1), rng.getrandbits(1)))
    return records


def random_pass(case, offset, records, taps, delay, lead, length, span, label):
    for p, record in enumerate(records):
        case.param_write((offset << 4) | p, record)
    low, high = taps_to_registers(taps[0])
    case.reg_write(REG_ALIGN0_LO, low)
    case.reg_write(REG_ALIGN0_HI, high)
    low, high = taps_to_registers(taps[1])
    case.reg_write(REG_ALIGN1_LO, low)
    case.reg_write(REG_ALIGN1_HI, high)
    case.reg_write(REG_DELAY, delay | (lead << 10))
    case.arm(offset)

    def make(attempt):
        rng = seeded(case, "%s/%d" % (label, attempt))
        samples = [[rng.randint(-span, span - 1) for _ in range(length)] for _ in range(2)]
        return Signal(samples[0], samples[1], None, delay, 0, 0, None)

    result = case.run(make)
    after_pass(case)
    return result


def build_metrics():
    case = Case("metrics")
    rng = random.Random("metrics")
    case.prologue()
    case.reg_write(REG_DATA_LEN, 0)

    # full-range records, samples and taps
    records = [random_record(rng) for _ in range(16)]
    taps = [tuple(rng.randint(-128, 127) for _ in range(6)) for _ in range(2)]
    random_pass(case, 0, records, taps, rng.randint(0, 1023), 1, 2000, 512, "full")

    # nearly tied records at several scales, reset taps
    plan = ((100, 60, 12), (200, 60, 12), (200, 60, 20), (100, 20, 20), (150, 40, 16), (100, 60, 20))
    for index, (scale, predictor, factor) in enumerate(plan):
        records = tied_records(rng, scale, predictor, factor)
        random_pass(case, index + 1, records, (RESET_TAPS, RESET_TAPS), rng.randint(0, 40), index & 1, 2500,
                    scale, "tied%d" % index)

    for offset in range(len(plan) + 1):
        for p in (rng.randrange(16), rng.randrange(16)):
            for bank in range(2):
                case.stats_read(bank, (offset << 4) | p)

    # the longest pass, with statistics near the width of every field
    longest_pass(case)
    return case


BUILDERS = {
    "workload": build_workload,
    "delays": build_delays,
    "sync_slots": build_sync_slots,
    "commands": build_commands,
    "collisions": build_collisions,
    "reset_in": lambda: build_reset_one("rst_in"),
    "reset_div2": lambda: build_reset_one("rst_div2"),
    "reset_div4": lambda: build_reset_one("rst_div4"),
    "reset_all": build_reset_all,
    "div_sync": build_div_sync,
    "metrics": build_metrics,
    "reset_stats": build_reset_stats,
    "reset_stats_full": lambda: build_reset_stats("reset_stats_full", whole=True),
}


# runs that are also written for the design at 8 states, each into a folder of its own under states8
SMALL_BUILDERS = {
    "div_sync": lambda: build_div_sync(8),
}

PURPOSES = {
    "workload": "eight passes at offsets 0 to 7 with their own parameters, delays and leading readers",
    "delays": "short passes at every delay from 0 to 20 and at 24 to 1023, with each leading reader",
    "sync_slots": "sync mark in each slot, partial last group, other mark, exact end, sync miss, short pass, no "
                  "decided bit",
    "commands": "every command and register, masks, ignored header bits, W1C, framing errors, lost counter",
    "collisions": "requests that meet on one resource, statistics commands while armed and against a pass start",
    "reset_in": "rst_ck_in_n alone in mid-pass and idle, a clean pass, steps right after idle resets, waiting "
                "statistics commands",
    "reset_div2": "rst_ck_div2_n in mid-pass, idle and while the groups leave, steps right after it, also late in a "
                  "pass, waiting statistics commands",
    "reset_div4": "rst_ck_div4_n in mid-pass and idle, in a parameter write and in statistics commands",
    "reset_all": "the resets together and alone at minimum length in each ck_in cycle of a group, also while the "
                 "groups leave, waiting statistics commands",
    "div_sync": "div_sync rises at each counter value, idle, in mid-pass, in the first 20 slots of a pass and while "
                "its groups leave, and under every reset",
    "metrics": "random records and samples, so that decisions rest on the exact metrics, then the longest pass",
    "reset_stats": "each reset alone and all three at minimum length in each ck_div2 cycle of statistics commands",
    "reset_stats_full": "reset_stats with a clear of every row swept in every ck_div2 cycle of its window",
}

SMALL_PURPOSES = {
    "div_sync": "div_sync for the design at 8 states",
}

README = """Bench cases
===========

Each directory holds one run of the testbench, and the folder states8 holds the runs for the design at 8 states.
The files are written by the reference model (model/make_cases.py) from the specification and the interface
specification, and are committed so that the bench needs no Python. Rebuild them with ``make cases``, which runs
``python3 model/make_cases.py``. A single run is rebuilt with ``python3 model/make_cases.py NAME``, at both sizes
where it has both, and ``--states 16`` or ``--states 8`` keeps to one size. Seeds are fixed, so a rebuild gives the
same files byte for byte. The model's own tests run with ``python3 model/test_model.py``.

Runs
----

.. table:: Runs

{table}

Files
-----

stimulus.txt holds one event a line, executed in order.

.. table:: Events

   ======================= ==========================================================================================
   line                    event
   ======================= ==========================================================================================
   ``C hhhhhhhh``          send the word on cmd_in, waiting for cmd_in_ready
   ``R hhhhhhhh``          the next word on cmd_out must equal this word
   ``Y n hhhhhhhh``        the same, but only if P event n of the run (from 0) started a pass
   ``N n hhhhhhhh``        the same, but only if P event n started none
   ``Q hhhhhhhh``          a word of a response that the next T line may cut (see below)
   ``U hhhhhhhh gggggggg`` the next word must equal h if its row is as it was, g if it was cleared (see below)
   ``I n``                 wait until every response listed so far has arrived, then n more ck_div4 cycles
   ``D n``                 wait n ck_div4 cycles without activity
   ``P len j0 spos``       from the next group boundary, hold rdr_valid high for len slots with the next len lines of
                           samples.txt, then low; j0 is the pass's J0 and spos the sync position i_s, or -1
   ``S slot kind dur``     inject at sample slot ``slot`` of the next P, counted from its slot 0 (negative: before it)
   ``W slot hhhhhhhh``     offer the word on cmd_in from sample slot ``slot`` of the next P; it must be taken before
                           the injections of that P that start after ``slot``
   ``A kind dur``          inject now, once the previous events have completed
   ``T kind dur k``        inject from ck_div2 cycle k after the ck_div4 edge that took the last C word
   ``K n``                 the last C word must have been taken less than n ck_div2 cycles after the one before it
   ``H n``                 hold cmd_out_ready high (1), or return it to the run's backpressure (0)
   ``E``                   end of the run
   ======================= ==========================================================================================

An injection at slot s changes its pin in the ck_in cycle before the edge that captures sample slot s, so a reset
pin is first sampled low by its synchronizer, and a div_sync pulse is first captured by its port register, at that
edge. An injection of kind rst_in, rst_div2 or rst_div4 holds that reset pin low for dur ck_in cycles, and rst_all
holds all three. Injections of one P may overlap on a pin, which then rises when the last of them ends. Kind syncN
is a div_sync pulse of dur ck_in cycles whose rise finds the divider counter at N in the cycle after the port
register captures it, so sync0 finds the phases agreeing. Inside a pass the rise is captured at the first slot from
``slot`` at which the counter reads N then (slot s gives (s + 2) mod 4), and one that moves the phase is never
captured before slot 0. An injection may also start after the last sample slot of its pass, and the P event then
lasts until the last pin rises. The model places none later than 32 ck_in cycles before the last group of its pass
can leave. That group left 55 to 58 cycles after slot J0 + f in the simulator, f being its first decided bit, and a
reset reaches the output within its minimum length of 16 cycles.

A P line that follows a STEP is always preceded by a STATUS read that shows the block armed, and a STATUS or
SYNC_POS read after a pass is always preceded by a drain of 64 ck_div4 cycles, so no expected word depends on the
exact cycle of a command. The exception is a command sent on purpose against a pass start, with the P event 0 to
3 ck_div4 cycles behind it. A P line right after a C line starts in the ck_div4 cycle in which that word is taken.
The words that depend on the outcome are given as Y and N lines.

Consecutive Q lines are the words of a response that a ck_div4 reset ends. The words that arrive before that
reset's pin rises must match the leading Q lines in order, and no word of the response may come after it, so a
received word that matches no further Q line is compared with the next R line. Consecutive U lines are the words of
one statistics read of a row that a cut clear leaves either cleared or as it was, and every word of the row must
take the same side. With the option +keep_going the bench counts every wrong response word instead of stopping at
the first, and the run still fails.

samples.txt holds one line per slot of every P event: rdr0_sample and rdr1_sample as three hex digits each
(10-bit two's complement).

groups.txt holds the dec_valid groups of every P event in order, one line each with dec_bits and dec_mark as
hex digits, and a line ``-`` after the last group of the pass. A P event that starts no pass (the block not
armed) has the ``-`` line alone, and so has a pass that ends by its J0 and decides no bit. An aborted pass lists
every group of the pass but its last, followed by ``a``, and any prefix of them is accepted. No listed group
carries dec_mark[1], because every injection ends its pass before the last group can leave. Statistics rows of an
aborted pass are cleared before they are read again, unless the abort came before joint sample 16 of the pass,
before any decision, which leaves every row as it was. A pass that a command meets at its start lists its groups
followed by ``?``, and either gives exactly those groups or none. The bench takes it as started at its first group,
and as started none when no group has come 48 ck_div4 cycles after its last slot. Y and N words wait until then.

Resets against statistics commands
----------------------------------

The reset_stats run starts each reset alone and all three together, held for the minimum length of 16 ck_in
cycles, in each ck_div2 cycle of a statistics command. The bench cannot see the request, so the cycles are counted
from the ck_div4 edge that takes the command's header, which comes before the request rises. The specification
puts no figure on the handshake, so each window is derived from the work that the command does after it:

.. table:: Sweep windows

   =================== ========= =====================================================================
   command             window    derivation (ck_div2 cycles)
   =================== ========= =====================================================================
   STATS_READ          56        header and 17 payload words at one per ck_div4 cycle (36), and 20
   one-row STATS_CLEAR 24        one row (2 or fewer), and 20
   STATS_CLEAR of all  148       128 rows of each bank at one per ck_div2 cycle (128), and 20
   =================== ========= =====================================================================

The 20 ck_div2 cycles cover the request, the acknowledge and the registers at the region boundary. Each sweep is
preceded by the same command without a reset, followed by a STATUS read, and a K line fails the run if the command
ended (the STATUS read was taken) outside the window, so the sweep reaches past its last word or last row cleared.
cmd_out_ready is held high from each swept command to the end of its reset, so the windows hold with
backpressure too.

A read and a one-row clear are swept in every cycle of their windows. In reset_stats, a clear of every row is swept
in its first and last 12 cycles and in every 8th cycle between (40 of 148), because each case needs a pass to fill
rows first and the whole window would take the run past its time budget. The run reset_stats_full is the same run
with the clear of every row swept in all 148 cycles. It takes about three times as long, so it is not one of the
sign-off bench's runs and is run on its own in the simulator.

Every case is followed by a STATUS read offered in the first ck_div4 cycle after the reset pin rises, a statistics
read that must complete with its data checked, and a second STATUS read that shows STATUS.stats_cut fallen. A read
is read again from the same row. A one-row clear reads its row and the same row of the other bank, and each row is
used by one case only, after passes at offsets 1 to 4 have filled it. A clear of every row comes after a short pass
at one offset (offsets 0 to 7 in turn) and reads the first and the last filled row of that offset in each bank. A
ck_div4 reset, alone or with the others, makes a read a Q group and leaves each row of a clear either way (U lines),
and a clear of every row then follows to bring the rows back to known contents.

Statistics commands that wait
-----------------------------

A statistics command that is taken while a pass runs, or while rst_ck_in_n or rst_ck_div2_n is low, waits until
the pass has drained and the abort has ended. The runs reset_in, reset_div2 and reset_all each let their own reset
(all three together in reset_all) fall, at the minimum length, while a read, a one-row clear or a clear of every row
waits. Each command waits in two ways:

* Behind a pass. The reset starts 16 slots before the end of the pass and aborts it, so its pin rises with the
  pass's last slot. The word is offered 12 (read), 64 (one-row clear) or 256 (clear of every row) slots before the
  reset. A one-row clear names a row of the aborted pass's offset, and a read names a row that an earlier pass at
  another offset filled.
* Behind another reset. With the block disarmed, the reset of another domain (rst_ck_in_n in reset_div2,
  rst_ck_div2_n in the others) is held for 32 ck_in cycles, and the word is taken 16 cycles after it falls, once
  the two synchronizer stages and the abort register of ck_div4 have passed it on. The run's reset falls 24 to 27 cycles
  after the other one, so in reset_all rst_ck_div2_n stays low until all three are released.

rst_ck_in_n and rst_ck_div2_n alone let the command complete once the abort has ended, so a read returns the row's
content and a clear leaves zeros, also in a row of the aborted pass. With all three the command ends as under
rst_ck_div4_n alone (Q lines for a read, U lines for the rows of a clear). Each case is followed by a STATUS read
offered in the first ck_div4 cycle after the reset pin rises, by statistics reads with their data checked, and by a
second STATUS read. A read is read again. A one-row clear is followed by reads of its row and of a row that it did
not name, and a clear of every row by reads of four rows of the aborted pass's offset and two rows that held data.
Rows of the aborted pass that no clear has reached are not read.

Aborts while the groups leave
-----------------------------

The runs reset_div2, reset_all and div_sync abort a sync miss of 96 random bits (145 slots, so S = 148, with
D = 0) while its groups leave. In reset_div2, rst_ck_div2_n is held for its minimum length from each of eight
consecutive slots, 100 to 107 in mid-pass and S + 12 to S + 19 after the last sample slot, so that its
synchronizer meets both ck_div2 edges of a ck_div4 cycle from every ck_in phase. In reset_all, the three resets
start together from S + 12 to S + 19, rst_ck_in_n alone from S + 12 to S + 15 and rst_ck_div4_n alone from
S + 16 to S + 19. In div_sync, a rise of each counter value is captured twice between S + 12 and S + 19, and the
sync0 rises leave the pass to end normally. Each of these passes is followed, after the drain, by a STATUS read
and by a clean pass of 40 data bits. The read shows aborted (with phase_moved after a phase move) and no other
pass flag, or pass_done and sync_miss after a sync0 rise.

The sync_slots run holds two passes that end by their J0, of 100 slots at D = 200 and of 63 slots at D = 64, so
that no bit is decided. Neither sends a group, and the STATUS read after the drain shows pass_done and sync_miss,
while SYNC_POS keeps the value of the pass before. A clean pass follows each.

Phase moves under a reset
-------------------------

The div_sync run ends with 150 cases in which a phase-moving div_sync rise meets a reset held low for its minimum
length of 16 ck_in cycles. The rise is a pulse of two ck_in cycles of kind sync1, sync2 or sync3, and the edge that
captures it is E0 in the interface specification (Divider alignment). The reset and the rise are the two S lines of
one P event.

In the first 60 cases rst_ck_in_n, and in the next 60 rst_ck_div2_n, is first sampled low at E0 + k for each k from
-16 to 3, with the rise captured at slot 19, 16 or 17. The range runs from a reset that ends just before the capture
to one that starts three cycles after it. Neither reset returns STATUS to its reset value, so STATUS must show
phase_moved as its only sticky flag in every case.

In the last 30 cases rst_ck_div4_n alone, or all three pins together, are first sampled high again d cycles before
E0, for d = -8, 0, 3, 6 and 9, with the rise captured at slot 27, 28 or 25. At d = -8 the rise is captured while the
pins are low. The ck_div4 reset holds STATUS at its reset value (0x80004) until its synchronizer releases, up to
about 8 cycles after the pin, so a move captured up to d = 3 is lost and STATUS reads that value. From d = 6 on the
move is reported, and STATUS reads 0x8000c. At d = 4 and 5 the outcome depends on the phases, and the model refuses
such a case.

The block is disarmed throughout, so rdr_valid is high over the P event's slots while no pass starts and every
sample is dropped. rdr_valid then plays no part in the outcome. The event ends when the last pin returns to its
idle level, and a STATUS read follows after a wait of 10 ck_div4 cycles. A clear of STATUS precedes each case, and
after a ck_div4 reset a STATS_CLEAR of every row comes first, so that stats_cut has fallen and every case starts
from the same STATUS.

Runs at 8 states
----------------

The bench instantiates the design with its own STATES of 16. Built with the second top kelibia_det_states8
(tb/kelibia_det_states8.sv), which sets STATES to 8, and run with +case_root=tests/cases/states8, it takes the
runs of that folder, and ``make sim`` runs them after the runs of the sign-off bench. Only div_sync is written at 8 states. It is the whole 16-state run, with parameter records
derived for eight pattern contexts, and its statistics reads name pattern p mod 8 where the 16-state run names
pattern p.

Signals
-------

Every pass carries a 2T preamble, the sync mark and random data. Each reader is a partial-response channel
(target 1, 2, 1 for reader 0 and 1, 2, 2, 1 for reader 1) with a raised-cosine pulse, sampled at its own
fractional phase, which the aligner taps of the offset interpolate out. Both readers see the two adjacent tracks
with gains that depend on the offset, transition jitter and media noise common to both readers, and coloured
electronics noise of their own. The leading reader sees each bit D periods earlier. The parameter records are
estimated from a training record of the same channel with known bits (targets, predictor, whitening factor and
biases), quantized to the record's formats. The metrics run takes uniform random samples and random records, in
one pass with every field and tap drawn over its full range and in passes whose sixteen records differ by a unit
or so, so that paths through different states nearly tie and the decisions rest on the exact metrics. No sync mark
is found in those passes, and every decided bit leaves in natural groups. Its last pass, of 65,536 slots in one
context, instead writes all ones through a saturating channel with records that make every decision a one, so that
one row of each bank takes nearly 32,768 updates of the largest size.
"""


def write_readme(rows):
    header_row = ("run", "passes", "slots", "groups", "words in", "words out", "contents")
    cells = [header_row] + rows
    widths = [max(len(str(row[i])) for row in cells) for i in range(len(header_row))]
    rule = "   " + " ".join("=" * w for w in widths)

    def line(row):
        return ("   " + " ".join(str(value).ljust(w) for value, w in zip(row, widths))).rstrip()

    table = "\n".join([rule, line(header_row), rule] + [line(row) for row in rows] + [rule])
    with open(os.path.join(CASES, "README.rst"), "w", newline="\n") as handle:
        handle.write(README.format(table=table))


def summary(case, purpose):
    rate = case.errors / case.bits if case.bits else 0.0
    words_in = sum(line.startswith("C") for line in case.lines)
    words_out = sum(line.startswith(("R", "Y", "Q", "U")) for line in case.lines)
    groups = sum(len(result.groups) for result in case.passes)
    print("%-16s %3d passes %6d slots %6d groups %5d words in %5d out, %d/%d data bit errors (%.1e)" % (
        case.folder, len(case.passes), case.slots(), groups, words_in, words_out, case.errors, case.bits, rate))
    return (case.folder, len(case.passes), "{:,}".format(case.slots()), "{:,}".format(groups),
            "{:,}".format(words_in), "{:,}".format(words_out), purpose)


def main():
    parser = argparse.ArgumentParser(description="write the bench cases from the reference model")
    parser.add_argument("names", nargs="*", help="runs to write (all by default)")
    parser.add_argument("--states", type=int, choices=(8, 16), help="write only the runs for this size")
    options = parser.parse_args()
    unknown = [name for name in options.names if name not in BUILDERS]
    if unknown:
        parser.error("unknown runs: %s" % ", ".join(unknown))
    rows = []
    for states in (16, 8) if options.states is None else (options.states,):
        builders, purposes = (BUILDERS, PURPOSES) if states == 16 else (SMALL_BUILDERS, SMALL_PURPOSES)
        names = [name for name in options.names if name in builders] if options.names else list(builders)
        if options.states is not None and len(names) < len(options.names):
            parser.error("runs written at %d states: %s" % (states, ", ".join(builders)))
        for name in names:
            case = builders[name]()
            case.write()
            rows.append(summary(case, purposes[name]))
    if not options.names and options.states is None:
        write_readme(rows)


if __name__ == "__main__":
    main()
