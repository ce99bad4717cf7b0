import argparse
import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from drm_frame import first_interleave, transmit_frame
from drm_model import (ADDRESS_CONTROL, ADDRESS_DROP_COUNT, ADDRESS_END, ADDRESS_ERROR,
                       ADDRESS_FRAME_COUNT, ADDRESS_ID, ADDRESS_LANE_MAP, ADDRESS_REGION_RESERVED,
                       ADDRESS_RMPARAM, ADDRESS_TFCI_TIMEOUT, ADDRESS_TFCS, LANES, REGIONS,
                       TTI_WORDS, ModelError, TopModel, block_beats, channel_word,
                       context_word, tfcs_word)
from drm_ratematch import frames_of_code, saturate_value

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
GENERATOR = "model/gen_cases.py"

KIND_SYMBOL = 0x01
KIND_TFCI = 0x02
KIND_IDLE = 0x03
KIND_MARK = 0x04
KIND_ADVANCE = 0x05                                          # scheduler cycle counter moved on
KIND_END = 0xFF
MARK_HOLD_OUTPUT = 5                                         # dec_ready held low
MARK_RELEASE_OUTPUT = 6
FIRST_CHANNEL_WORD = 64
TFCI_SPACING = 220                                           # cycles from the user's last frame


# CASE BUILDER

class Channel:
    def __init__(self, tti_code, turbo=False, alternate=False):
        self.tti_code = tti_code
        self.turbo = turbo
        self.alternate = alternate
        self.region = None
        self.base_a = 0
        self.base_b = 0


class User:
    def __init__(self, number, lane, physical, channels, tfcs):
        self.number = number
        self.lane = lane
        self.physical = physical
        self.channels = channels
        self.tfcs = tfcs  # tfcs[tfc][format][channel] = (N, dN)
        self.tfcs_base = 0
        self.channel_base = 0


class Case:
    def __init__(self, name, seed, timeout=None):
        self.name = name
        self.random = random.Random(seed)
        self.timeout = timeout
        self.users = {}
        self.events = []
        self.comments = {}
        self.time = 0
        self.completed = {}
        self.sizes = {}
        self.symbols_of = {}
        self.bias = {}
        self.frames = 0

    def user(self, number, lane, physical, channels, tfcs):
        self.users[number] = User(number, lane, physical, channels, tfcs)

    # table and region layout

    def layout(self):
        row = 0
        word = FIRST_CHANNEL_WORD
        used_words = [0] * LANES
        used_regions = [0] * LANES
        for user in self.users.values():
            formats = len(user.tfcs[0])
            user.tfcs_base = row
            row += len(user.tfcs) * formats * len(user.channels)
            user.channel_base = word
            word += len(user.channels)
            for index, channel in enumerate(user.channels):
                largest = max(tfc[f][index][0] for tfc in user.tfcs for f in range(formats))
                size = -(-largest // 8) * frames_of_code(channel.tti_code)
                lane = user.lane
                if channel.alternate:
                    used_regions[lane] += used_regions[lane] % 2
                channel.region = used_regions[lane]
                used_regions[lane] += 2 if channel.alternate else 1
                channel.base_a = used_words[lane]
                used_words[lane] += size
                if channel.alternate:
                    channel.base_b = used_words[lane]
                    used_words[lane] += size
        assert row <= 256 and word <= 256
        assert max(used_words) <= TTI_WORDS and max(used_regions) <= REGIONS

    def config_writes(self):
        writes = []
        if self.timeout is not None:
            writes.append((ADDRESS_TFCI_TIMEOUT, self.timeout, "TFCI_TIMEOUT"))
        for user in self.users.values():
            context = context_word(user.physical - 1, user.tfcs_base, len(user.tfcs),
                                   len(user.channels) - 1, len(user.tfcs[0]) - 1,
                                   user.channel_base)
            writes.append((ADDRESS_RMPARAM + user.number, context,
                           "user %d context" % user.number))
            for index, channel in enumerate(user.channels):
                writes.append((ADDRESS_RMPARAM + user.channel_base + index,
                               channel_word(channel.tti_code, channel.turbo, channel.alternate,
                                            channel.region, channel.base_a, channel.base_b),
                               "user %d channel %d" % (user.number, index)))
            row = user.tfcs_base
            for tfc, formats in enumerate(user.tfcs):
                for format_index, sizes in enumerate(formats):
                    for index, (n, delta) in enumerate(sizes):
                        # Bits 63:32 of a row are unused, so only the low word is written.
                        writes.append((ADDRESS_TFCS + 2 * row, tfcs_word(n, delta),
                                       "user %d tfc %d format %d channel %d"
                                       % (user.number, tfc, format_index, index)))
                        row += 1
        for user in self.users.values():
            writes.append((ADDRESS_LANE_MAP + user.number, 4 | user.lane,
                           "user %d lane %d" % (user.number, user.lane)))
        writes.append((ADDRESS_CONTROL, 1, "enable"))
        return writes

    # stimulus

    def idle(self, cycles):
        self.events.append(("idle", cycles))
        self.time += cycles

    def mark(self, number):
        self.events.append(("mark", number))

    def advance(self, cycles):
        self.events.append(("advance", cycles))

    def tfci(self, user, cfn, value, spacing=TFCI_SPACING):
        last = self.completed.get(user)
        if last is not None and self.time - last < spacing:
            self.idle(spacing - (self.time - last))
        self.events.append(("tfci", user, cfn, value))
        self.time += 1

    def symbol(self, tag, strong):
        if tag not in self.bias:
            self.bias[tag] = self.random.choice((-1, 0, 1)) if strong else 0
        sign = self.bias[tag]
        if sign > 0:
            value = self.random.randint(12, 31)
        elif sign < 0:
            value = self.random.randint(-32, -12)
        else:
            value = self.random.randint(-32, 31)
        self.symbols_of.setdefault(tag, []).append(value)
        return value

    def frame_symbols(self, user, cfn, tfc, format_index, strong):
        segments = []
        for index, channel in enumerate(user.channels):
            n, delta = user.tfcs[tfc][format_index][index]
            frames = frames_of_code(channel.tti_code)
            key = (user.number, index, cfn // frames)
            assert self.sizes.setdefault(key, n) == n, "N changes inside a TTI"
            tags = [key + (position,) for position in range(n * frames)]
            segments.append((first_interleave(tags, frames)[cfn % frames], delta, frames,
                             cfn % frames, channel.turbo))
        return [self.symbol(tag, strong) for tag in transmit_frame(segments, user.physical)]

    def frame(self, number, cfn, tfc=0, format_index=0, tfci="last", value=None,
              duplicate=False, extra=None, length=None, counts=None, strong=False,
              spacing=TFCI_SPACING):
        """Send one frame. tfci is "last" (TFCI just before the last beat),
        "first" (before the first beat), a beat number (before that beat),
        ("before", k) (k cycles before the first beat), ("after", k) (k
        cycles after the cycle in which the last beat is taken) or None; value overrides the TFCI value, extra = (cfn, value)
        sends another TFCI before the last beat, length replaces the frame
        by random symbols of that length, counts gives the beat sizes, and
        spacing is the least number of cycles from the user's previous
        frame to the TFCI."""
        user = self.users[number]
        if length is None:
            symbols = self.frame_symbols(user, cfn, tfc, format_index, strong)
        else:
            symbols = [self.random.randint(-32, 31) for _ in range(length)]
        if counts is None:
            counts = [8] * (len(symbols) // 8) + ([len(symbols) % 8] if len(symbols) % 8 else [])
        assert sum(counts) == len(symbols) and all(1 <= count <= 8 for count in counts)
        tfci_value = tfc if value is None else value
        self.comments[len(self.events)] = "user %d cfn %d length %d tfci %s" % (
            number, cfn, len(symbols), tfci_value if tfci else "none")
        if tfci == "first":
            self.tfci(number, cfn, tfci_value, spacing)
        if isinstance(tfci, tuple) and tfci[0] == "before":
            self.tfci(number, cfn, tfci_value, spacing)
            self.idle(tfci[1] - 1)
        taken = 0
        for index, count in enumerate(counts):
            last = index == len(counts) - 1
            if tfci == index:
                self.tfci(number, cfn, tfci_value, spacing)
            if last:
                if tfci == "last":
                    self.tfci(number, cfn, tfci_value)
                    if duplicate:
                        self.tfci(number, cfn, tfci_value)
                if extra is not None:
                    self.tfci(number, extra[0], extra[1])
            self.events.append(("beat", count % 8, index == 0, last, number, cfn,
                                symbols[taken:taken + count]))
            taken += count
            self.time += 1
        self.completed[number] = self.time
        self.frames += 1

        if isinstance(tfci, tuple) and tfci[0] == "after":
            if tfci[1] > 1:
                self.idle(tfci[1] - 1)
            self.tfci(number, cfn, tfci_value, spacing=0)

    # model run and files

    def expected_values(self, block):
        user = self.users[block["user"]]
        frames = frames_of_code(user.channels[block["trch"]].tti_code)
        key = (block["user"], block["trch"], block["tti"])
        return [saturate_value(sum(self.symbols_of.get(key + (position,), [])))
                for position in range(self.sizes[key] * frames)]

    def run(self):
        model = TopModel()
        for address, data, _ in self.config_writes():
            model.write(address, data)
        model.run(self.events)
        good = 0
        for block in model.blocks:
            if not block["bad"]:
                if block["values"] != self.expected_values(block):
                    raise ModelError("%s: user %d channel %d TTI %d differs from the "
                                     "transmitted values" % (self.name, block["user"],
                                                             block["trch"], block["tti"]))
                good += 1
        self.model = model
        self.good_blocks = good
        return model

    def result_reads(self):
        model = self.model
        reads = [(ADDRESS_ID, model.read(ADDRESS_ID), "ID"),
                 (ADDRESS_ERROR, model.read(ADDRESS_ERROR), "ERROR"),
                 (ADDRESS_DROP_COUNT, model.read(ADDRESS_DROP_COUNT), "DROP_COUNT")]
        if model.drop_count == 0:
            reads.append((ADDRESS_FRAME_COUNT, model.read(ADDRESS_FRAME_COUNT), "FRAME_COUNT"))
        for lane in range(LANES):
            reads.append((ADDRESS_REGION_RESERVED + lane,
                          model.read(ADDRESS_REGION_RESERVED + lane),
                          "REGION_RESERVED lane %d" % lane))
        return reads

    def write(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        header = "// generated by %s, case %s\n" % (GENERATOR, self.name)

        lines = [header]
        for address, data, note in self.config_writes():
            lines.append("%04X%08X // %s\n" % (address, data, note))
        lines.append("%04X%08X\n" % (ADDRESS_END, 0))
        write_file(os.path.join(path, "config.hex"), lines)

        lines = [header]
        for position, event in enumerate(self.events):
            if position in self.comments:
                lines.append("// %s\n" % self.comments[position])
            lines.append("%024X\n" % stimulus_word(event))
        lines.append("%024X\n" % (KIND_END << 88))
        write_file(os.path.join(path, "stim.hex"), lines)

        lines = [header]
        for block in self.model.blocks:
            lines.append("// user %d channel %d TTI %d%s\n" % (
                block["user"], block["trch"], block["tti"], " bad" if block["bad"] else ""))
            beats = block_beats(block["values"])
            for index, values in enumerate(beats):
                data = 0
                for slot, item in enumerate(values):
                    data |= (item & 0xFF) << (8 * slot)
                word = (KIND_SYMBOL << 88 | (len(values) % 8) << 85 | int(index == 0) << 84
                        | int(index == len(beats) - 1) << 83 | block["user"] << 77
                        | block["trch"] << 74 | block["bad"] << 73 | data)
                lines.append("%024X\n" % word)
        lines.append("%024X\n" % (KIND_END << 88))
        write_file(os.path.join(path, "expect.hex"), lines)

        lines = [header]
        for address, data, note in self.result_reads():
            lines.append("%04X%08X // %s\n" % (address, data, note))
        lines.append("%04X%08X\n" % (ADDRESS_END, 0))
        write_file(os.path.join(path, "result.hex"), lines)

    def summary(self):
        model = self.model
        beats = sum(-(-len(block["values"]) // 8) for block in model.blocks)
        symbols = sum(1 for event in self.events if event[0] == "beat")
        return ("%-13s frames %3d  blocks %4d (bad %3d)  dec beats %5d  sym beats %5d  "
                "ring writes %3d  stimulus cycles >= %6d  ERROR 0x%02X  DROP_COUNT %d"
                % (self.name, self.frames, len(model.blocks),
                   len(model.blocks) - self.good_blocks, beats, symbols,
                   len(self.config_writes()), self.time, model.error, model.drop_count))


# FILE WORDS

def stimulus_word(event):
    kind = event[0]
    if kind == "beat":
        count, first, last, user, cfn, symbols = event[1:]
        data = 0
        for slot, symbol in enumerate(symbols):
            data |= (symbol & 0x3F) << (6 * slot)
        return (KIND_SYMBOL << 88 | count << 85 | int(first) << 84 | int(last) << 83
                | user << 77 | cfn << 69 | data)
    if kind == "tfci":
        user, cfn, value = event[1:]
        return KIND_TFCI << 88 | user << 77 | cfn << 69 | value
    if kind == "idle":
        return KIND_IDLE << 88 | event[1]
    if kind == "advance":
        return KIND_ADVANCE << 88 | event[1]
    return KIND_MARK << 88 | event[1]


def write_file(path, lines):
    with open(path, "w") as handle:
        handle.writelines(lines)


# CASES

def workload():
    case = Case("workload", 1)
    for number in range(4):
        channels = [Channel(0, alternate=True) for _ in range(8)]
        case.user(number, number, 1, channels, [[[(300, 0)] * 8]])
    case.layout()
    case.mark(1)
    for cfn in range(6):
        case.frame(0, cfn)
    case.mark(2)
    case.mark(3)
    for round_index in range(3):
        for number in range(4):
            case.frame(number, 6 + round_index if number == 0 else round_index)
    case.mark(4)
    return case


def puncture():
    case = Case("puncture", 2)
    case.user(10, 0, 1, [Channel(0, alternate=True), Channel(1), Channel(3),
                         Channel(0, alternate=True)],
              [[[(1000, -200), (1250, -550), (100, 700), (100, 0)]]])
    case.user(11, 2, 1, [Channel(3), Channel(1), Channel(0), Channel(0)],
              [[[(500, -220), (1000, -200), (150, 1050), (280, 0)]]])
    case.layout()
    for cfn in range(8):
        case.frame(10, cfn, strong=True)
        case.frame(11, cfn, strong=True)
    return case


def turbo():
    case = Case("turbo", 3)
    case.user(12, 1, 1, [Channel(1, alternate=True), Channel(1, turbo=True), Channel(2)],
              [[[(300, 30), (2000, -181), (240, 11)]]])
    case.user(13, 3, 2, [Channel(2, turbo=True), Channel(2), Channel(2)],
              [[[(1000, -100), (200, -20), (110, 10)]]])
    case.user(14, 0, 1, [Channel(3, turbo=True), Channel(0, turbo=True)],
              [[[(501, -81), (150, 30)]]])
    case.layout()
    for cfn in range(8):
        case.frame(12, cfn)
        case.frame(13, cfn)
        case.frame(14, cfn)
    return case


# The lane's two segment slots hold the parity-2 e_plus of a turbo segment (300) while a long
# segment runs ahead of it and the segment behind it (e_plus 100) fills the other slot.
def turbo_slots():
    case = Case("turbo_slots", 12)
    case.user(15, 0, 1, [Channel(0), Channel(0, turbo=True), Channel(0, turbo=True)],
              [[[(1200, 0), (900, -90), (300, -30)]]])
    case.layout()
    for cfn in range(4):
        case.frame(15, cfn, strong=True)
    return case


def tti():
    case = Case("tti", 4)
    case.user(20, 0, 1, [Channel(0, alternate=True), Channel(1, alternate=True), Channel(2),
                         Channel(3)],
              [[[(150, 0), (200, 0), (100, 0), (150, 0)]]])
    case.user(21, 0, 1, [Channel(3, alternate=True), Channel(0)],
              [[[(100, 150), (200, 150)]]])
    case.user(22, 0, 1, [Channel(2, alternate=True), Channel(1), Channel(0, alternate=True)],
              [[[(120, 15), (100, 10), (50, 5)]]])
    case.user(23, 2, 2, [Channel(3, alternate=True), Channel(0), Channel(2)],
              [[[(250, -10), (300, 0), (60, 0)]]])
    case.user(24, 3, 4, [Channel(1, alternate=True), Channel(3)],
              [[[(400, -20), (200, 20)]]])
    case.layout()
    for step in range(16):
        case.frame(20, step)
        case.frame(23, (248 + step) % 256)
        case.frame(21, step)
        case.frame(24, step)
        case.frame(22, step)
    return case


# Four 10 ms TTIs of N = 2,050 in a row pass through every entry of the reader's job queue
# with bit 11 of N set.
def long_blocks():
    case = Case("long_blocks", 13)
    case.user(16, 0, 1, [Channel(0)], [[[(2050, 0)]]])
    case.layout()
    for cfn in range(4):
        case.frame(16, cfn)
    return case


# Lanes 2 and 3 take three and four physical channels. User 17 loses a frame that closes a 20 ms and a
# 10 ms TTI, so the two closing marks follow each other, and user 19 has a segment with dN = 3.2 N
# that waits in the queue behind a long one.
def lane_mix():
    case = Case("lane_mix", 14)
    case.user(17, 2, 3, [Channel(1), Channel(0)], [[[(300, 0), (30, 0)]]])
    case.user(18, 2, 4, [Channel(0)], [[[(400, 0)]]])
    case.user(19, 3, 3, [Channel(0), Channel(0)], [[[(600, 0), (100, 320)]]])
    case.user(20, 3, 4, [Channel(1), Channel(0)], [[[(200, 0), (40, 0)]]])
    case.layout()
    for cfn in range(4):
        case.frame(17, cfn, value=5 if cfn == 3 else None)
        case.frame(18, cfn)
        case.frame(19, cfn)
        case.frame(20, cfn)
    return case


def compressed():
    case = Case("compressed", 5)
    case.user(30, 0, 1, [Channel(0), Channel(1, alternate=True), Channel(2)],
              [[[(600, 60), (400, 30), (100, 10)], [(600, -60), (400, -60), (100, -20)]],
               [[(600, 430), (0, 0), (100, 70)], [(600, 230), (0, 0), (100, 30)]]])
    case.user(31, 1, 1, [Channel(0), Channel(1)], [[[(200, 0), (120, 0)]]])
    case.user(32, 2, 2, [Channel(2)], [[[(600, 40)]]])
    case.user(33, 3, 1, [Channel(0)], [[[(200, 100)], [(200, -50)]]])
    case.layout()
    compressed_frames = (2, 5, 6)
    for cfn in range(8):
        tfc = 1 if cfn in (4, 5) else 0
        case.frame(30, cfn, tfc=tfc, format_index=1 if cfn in compressed_frames else 0)
        if cfn < 4:
            case.frame(31, cfn)
            case.frame(32, cfn)
        case.frame(33, cfn, format_index=cfn % 2)
    return case


# After the error frames of user 40, two of its frames get their TFCI one and two cycles after
# the last beat. A frame enters its queue two or three cycles after its last beat is taken, so one
# of them meets the TFCI in the store's port register in that very cycle. Frame 14 then waits with
# no TFCI until the TFCI of CFN 15 comes, which drops it as late and stays stored for frame 15.
# Last, each of the 64 users stores a TFCI of its own CFN before its frame comes, so that every
# store entry must hold its own TFCI and no other.
SWEEP_USERS = [number for number in range(64) if number not in (40, 41, 42, 43)]


def tfci_errors():
    case = Case("tfci_errors", 6, timeout=512)
    case.user(40, 0, 1, [Channel(0, alternate=True), Channel(1)],
              [[[(300, 0), (300, 0)]], [[(200, 100), (300, 0)]]])
    for number, lane in ((41, 1), (42, 2), (43, 3)):
        case.user(number, lane, 1, [Channel(0), Channel(2, alternate=True)],
                  [[[(250, 50), (300, 0)]]])
    for number in SWEEP_USERS:
        case.user(number, number % 4, 1, [Channel(0)], [[[(8, 0)]]])
    case.layout()
    background = {41: 0, 42: 0, 43: 0}

    def others(count):
        for _ in range(count):
            for number in (41, 42, 43):
                case.frame(number, background[number])
                background[number] += 1

    case.frame(40, 0)
    others(1)
    case.frame(40, 1, tfc=1)
    others(1)
    case.frame(40, 2, value=5)
    others(1)
    case.frame(40, 3)
    others(1)
    case.frame(40, 4, length=480)
    others(1)
    case.frame(40, 5)
    others(1)
    case.frame(40, 6, tfci=None)
    others(4)
    case.frame(40, 7, duplicate=True)
    others(1)
    case.frame(40, 8, tfci="first")
    others(1)
    case.frame(40, 9, tfci=None, extra=(10, 0))
    others(1)
    case.frame(40, 10, tfci=None)
    others(1)
    case.frame(40, 11, tfc=1)
    others(1)

    # TFCI at the queue entry
    case.frame(40, 12, tfci=("after", 1))
    others(1)
    case.frame(40, 13, tfci=("after", 2))
    others(1)

    # later TFCI for a waiting frame
    case.frame(40, 14, tfci=None)
    case.idle(40)
    case.tfci(40, 15, 0, spacing=0)
    case.idle(40)
    case.frame(40, 15, tfci=None)
    case.idle(300)

    # every store entry
    cfns = {40: 16, 41: background[41], 42: background[42], 43: background[43]}
    for number in SWEEP_USERS:
        cfns[number] = 64 + number
    for number in range(64):
        case.tfci(number, cfns[number], 0, spacing=0)
    for number in range(64):
        case.frame(number, cfns[number], tfci=None)
    return case


def drop_tti():
    case = Case("drop_tti", 7)
    case.user(50, 2, 1, [Channel(2), Channel(0)], [[[(400, 0), (200, 0)]]])
    case.user(51, 0, 1, [Channel(2, alternate=True)], [[[(500, 100)]]])
    case.layout()
    for cfn in range(16):
        if cfn == 4:
            case.frame(50, cfn, value=1)
        elif cfn == 11:
            case.frame(50, cfn, length=592)
        else:
            case.frame(50, cfn)
        case.frame(51, cfn)
    return case


def short_frames():
    case = Case("short_frames", 8)
    case.user(60, 1, 1, [Channel(0), Channel(1)], [[[(100, 0), (50, 0)]]])
    case.user(61, 2, 1, [Channel(2)], [[[(300, 0)]]])
    case.user(62, 3, 1, [Channel(0, alternate=True)], [[[(140, 21)]]])
    case.user(63, 0, 1, [Channel(0)], [[[(4, 3)], [(4, -3)]]])
    case.layout()
    irregular = [3, 8, 5, 1, 8, 8, 2, 7] + [8] * 14 + [6, 1]
    for cfn in range(8):
        case.frame(60, cfn)
        case.frame(61, cfn)
        case.frame(62, cfn, counts=irregular if cfn == 5 else None)
        case.frame(63, cfn, format_index=cfn % 2)
    return case


def odd_sizes():
    case = Case("odd_sizes", 9)
    case.user(1, 0, 1, [Channel(0), Channel(1), Channel(2), Channel(0, turbo=True)],
              [[[(3, 0), (7, 5), (13, 3), (11, -2)]]])
    case.user(2, 0, 1, [Channel(0), Channel(3), Channel(1, turbo=True)],
              [[[(15, 9), (6, -1), (19, -4)]]])
    case.user(3, 1, 1, [Channel(1), Channel(0)], [[[(5, -1), (9, 20)]]])
    case.user(4, 2, 2, [Channel(0), Channel(0), Channel(0)], [[[(2, 1), (1, 0), (23, -5)]]])
    case.user(5, 3, 1, [Channel(2), Channel(0)], [[[(27, 40), (17, -3)]]])
    case.layout()
    for cfn in range(8):
        for number in range(1, 6):
            case.frame(number, cfn, strong=True)
    return case


# Light repetition (dN = N/3 or N/2) lets the dematcher place three positions in most cycles,
# so three-position steps meet the end of a segment at every offset of the TTI word. User 5
# has two physical channels of 32 symbols, and its first segment ends three positions into
# the second one, whose symbols come some 20 cycles after the first one's. The next segment,
# punctured for a 10 ms TTI, is queued behind those three positions meanwhile, and its first
# position takes no symbol.
def segment_ends():
    case = Case("segment_ends", 10)
    case.user(5, 0, 2, [Channel(0), Channel(0)], [[[(35, 0), (40, -11)]]])
    case.user(6, 0, 1, [Channel(0), Channel(1), Channel(0), Channel(2)],
              [[[(99, 33), (120, 60), (45, 15), (64, 32)]]])
    case.user(7, 1, 1, [Channel(1), Channel(0), Channel(0)],
              [[[(30, 10), (200, 100), (91, 30)]]])
    case.user(8, 2, 2, [Channel(3), Channel(0), Channel(1)],
              [[[(90, 45), (61, 20), (37, 19)]]])
    case.user(9, 3, 1, [Channel(0), Channel(0), Channel(0), Channel(0), Channel(0)],
              [[[(21, 7), (22, 11), (23, 8), (25, 12), (26, 9)]]])
    case.layout()
    # The scheduler spends much longer on a round of these many-segment frames than the input
    # does, so each round waits for it, and no TFCI can replace one that is still waiting.
    for cfn in range(8):
        for number in (5, 6, 7, 8, 9):
            case.frame(number, cfn)
        case.idle(600)
    return case


# Frames of three physical channels, frames that break the length and configuration rules,
# turbo puncturing of a third of the parity bits and of a single bit, and frames of one lane
# that follow each other in consecutive cycles. A 16-symbol frame ends in a beat that gives two
# frame-buffer words and a partial one, and each frame after it starts in the next cycle.
def frame_rules():
    case = Case("frame_rules", 11)
    case.user(24, 1, 3, [Channel(0), Channel(1)], [[[(300, 0), (150, 30)]]])
    case.user(25, 2, 1, [Channel(0)], [[[(100, 0)]]])
    case.user(26, 0, 1, [Channel(0), Channel(0, turbo=True)],
              [[[(40, 0), (20, 0)]], [[(2, 20), (10, 0)]], [[(10, -12), (30, 0)]],
               [[(40, 0), (6, -6)]]])
    case.user(27, 1, 1, [Channel(0, turbo=True), Channel(1, turbo=True), Channel(2, turbo=True)],
              [[[(300, -100), (60, -1), (90, -60)]]])
    for number, size in ((20, 16), (21, 7), (22, 16), (23, 3)):
        case.user(number, 3, 1, [Channel(0)], [[[(size, 0)]]])
    case.layout()
    for cfn in range(4):
        case.frame(24, cfn)
        case.frame(27, cfn)
        case.frame(26, cfn, tfc=cfn, length=(None, 32, 28, 40)[cfn])
        for second in (21, 22, 23):
            case.frame(20, 3 * cfn + second - 21)
            case.frame(second, cfn)
            case.idle(300)
    case.frame(24, 4, length=481)
    case.frame(25, 0, length=2600)
    case.idle(300)
    case.frame(25, 1, length=4200)
    case.idle(300)
    case.frame(25, 2)
    case.frame(24, 5)
    return case


# Eight-symbol repetition in frames of two and four short physical channels. In every frame a
# position starts in the last four symbols of one physical channel, and its other symbols come
# with the next channel's block some 20 cycles later.
def repetition_gap():
    case = Case("repetition_gap", 12)
    case.user(15, 0, 2, [Channel(0)], [[[(9, 63)]]])
    case.user(16, 1, 2, [Channel(1)], [[[(11, 77)]]])
    case.user(17, 2, 4, [Channel(0)], [[[(5, 35)]]])
    case.layout()
    for cfn in range(4):
        for number in (15, 16, 17):
            case.frame(number, cfn)
        case.idle(300)
    return case


# A closing segment of one to four positions is placed in the cycle after the segment before it,
# which belongs to a channel of another TTI length, so the reader must take the F of the closing
# channel for each block. Every lane has four users, one for each pair: a 10 ms channel closing
# behind an open 20 ms one, a 20 ms channel closing behind a closing 10 ms one, a 40 ms channel
# closing behind a closing 20 ms one, and a 10 ms channel closing behind an open 80 ms one. The
# first segment of a pair repeats positions, so it is placed more slowly than it is generated
# and the short segment's positions are ready when it ends. Each pair's frame follows a long
# frame of the lane's user 56 to 59, so its descriptors wait in the lane while the long segment
# runs, and one lane is served at a time.
def short_closings():
    case = Case("short_closings", 15)
    pairs = (((1, 20, 20), (0, 3, 0)), ((0, 12, 12), (1, 4, 0)), ((1, 16, 8), (2, 2, 1)),
             ((3, 10, 15), (0, 1, 0)))
    for lane in range(4):
        for index, (first, second) in enumerate(pairs):
            case.user(40 + 4 * index + lane, lane, 1, [Channel(first[0]), Channel(second[0])],
                      [[[first[1:], second[1:]]]])
        case.user(56 + lane, lane, 1, [Channel(2)], [[[(960, 0)]]])
    case.layout()
    for lane in range(4):
        long_cfn = 0
        for cfn in range(4):
            for index in range(len(pairs)):
                case.frame(56 + lane, long_cfn)
                case.frame(40 + 4 * index + lane, cfn)
                long_cfn += 1
        case.idle(2000)
    return case


# Throughput with uneven segments. One user of eight 10 ms channels has a TFC for each split of a
# 2,400-symbol frame, and each split is played as six back-to-back frames between the workload's
# throughput marks. Short closing segments right behind a long one each need a reader job while the
# long TTI is still being read. The per-channel maxima fill 1,000 of the lane's 1,024 TTI words.
UNEVEN_SPLITS = (
    (1, 1, 1, 1, 1, 1, 1, 2393),
    (200, 1, 1, 1, 1, 1, 1, 2194),
    (1, 1, 1, 400, 1, 1, 1, 1994),
    (3, 7, 20, 60, 150, 9, 1, 2150),
    (1, 1, 1, 1, 1, 1, 800, 1594),
)


def uneven_segments():
    case = Case("uneven_segments", 16)
    channels = [Channel(0, alternate=True) for _ in range(8)]
    case.user(0, 0, 1, channels, [[[(size, 0) for size in split]] for split in UNEVEN_SPLITS])
    case.layout()
    cfn = 0
    for tfc in range(len(UNEVEN_SPLITS)):
        case.mark(1)
        for _ in range(6):
            case.frame(0, cfn, tfc=tfc)
            cfn += 1
        case.mark(2)
    return case


# Two users alternate frames on one lane, each frame's TFCI comes 20 beats into it, and every
# region is plain, so each frame's block must leave before the user's next frame can go on. Each
# lane's two users hold the TFCs of two splits, so that their channel maxima fit the lane's
# 1,024 TTI words, and the lanes are played one after the other. The pipeline drains between
# splits, because a split that follows a slower one is otherwise measured on its tail.
ALTERNATING_SPLITS = (
    ((2393, 1, 1, 1, 1, 1, 1, 1), (2000, 100, 100, 100, 50, 25, 20, 5)),
    ((1, 2393, 1, 1, 1, 1, 1, 1), (1198, 1196, 1, 1, 1, 1, 1, 1)),
    ((600, 600, 600, 596, 1, 1, 1, 1), (1100, 1100, 100, 50, 30, 10, 6, 4)),
    ((752, 706, 76, 449, 366, 44, 2, 5), (300, 300, 300, 300, 300, 300, 300, 300)),
)
ALTERNATING_ROUNDS = 4


def alternating_splits():
    case = Case("alternating_splits", 17)
    for lane, splits in enumerate(ALTERNATING_SPLITS):
        for number in (2 * lane, 2 * lane + 1):
            case.user(number, lane, 1, [Channel(0) for _ in range(8)],
                      [[[(size, 0) for size in split]] for split in splits])
    case.layout()
    for lane, splits in enumerate(ALTERNATING_SPLITS):
        cfn = 0
        for tfc in range(len(splits)):
            case.mark(1)
            for _ in range(ALTERNATING_ROUNDS):
                case.frame(2 * lane, cfn, tfc=tfc, tfci=20)
                case.frame(2 * lane + 1, cfn, tfc=tfc, tfci=20)
                cfn += 1
            case.mark(2)
            case.idle(1500)
    return case


# Frames lost inside a TTI, where the frames that follow carry the indices that the region
# expects next. User 11 (20 ms) loses CFN 11 and 12, user 12 (40 ms) loses CFN 10 to 13, and
# user 13 (20 ms, alternate regions) loses CFN 9 and 12. Each TTI that reaches its last frame
# with a lost one must leave flagged bad.
def lost_frames():
    case = Case("lost_frames", 18)
    case.user(11, 0, 1, [Channel(1)], [[[(16, 0)]]])
    case.user(12, 1, 1, [Channel(2)], [[[(16, 0)]]])
    case.user(13, 2, 1, [Channel(1, alternate=True)], [[[(16, 0)]]])
    case.layout()
    sequences = {11: [8, 9, 10, 13, 14, 15],
                 12: list(range(10)) + list(range(14, 20)),
                 13: [8, 10, 11, 13]}
    for step in range(max(len(cfns) for cfns in sequences.values())):
        for number, cfns in sequences.items():
            if step < len(cfns):
                case.frame(number, cfns[step], tfci="first")
    return case


# Frame A of each user closes its region and its block is held at dec_, so frame B waits for the
# region. The TFCI of each user's next CFN comes 20, 50 or 80 cycles after the last B, while the
# scheduler may still be serving other lanes, and must leave B its own TFCI.
def waiting_frames(name, seed, first_user, lane_counts):
    case = Case(name, seed)
    groups = []
    number = first_user
    for gap in (20, 50, 80):
        for lanes in lane_counts:
            users = list(range(number, number + lanes))
            for lane, user in enumerate(users):
                case.user(user, lane, 1, [Channel(0)], [[[(64, 0)]]])
            groups.append((gap, users))
            number += lanes
    case.layout()
    for gap, users in groups:
        case.mark(MARK_HOLD_OUTPUT)
        for user in users:
            case.frame(user, 16, tfci="first", spacing=20)
            case.frame(user, 17, tfci="first", spacing=20)
        case.idle(gap)
        for user in users:
            case.tfci(user, 18, 0, spacing=0)
        case.idle(300)
        case.mark(MARK_RELEASE_OUTPUT)
        case.idle(300)
    return case


def tfci_waiting():
    return waiting_frames("tfci_waiting", 19, 32, (3, 1))


def tfci_waiting_four():
    return waiting_frames("tfci_waiting_four", 22, 20, (4,))


# The last four of a frame's eight segments are punctured to 25 symbols of 1,000 positions, so the
# frame leaves its frame buffer some 800 cycles before its last segment is sent, and the next
# frame waits behind it for that long. User 44 sends such frames back to back on lane 0, each
# frame's TFCI 200 beats into it, so the TFCI of frame n + 1 comes while frame n waits.
SLOW_TAIL = [(575, 0)] * 4 + [(1000, -975)] * 4


def tfci_behind():
    case = Case("tfci_behind", 20)
    case.user(44, 0, 1, [Channel(0) for _ in range(8)], [[SLOW_TAIL]])
    case.layout()
    for cfn in range(8):
        case.frame(44, cfn, tfci=200, spacing=0)
    return case


# User 45 leaves a stale TFCI in the store before frame B, which waits behind a frame of the
# same kind, and B's own TFCI follows 48, 100, 200 or 400 cycles after B's last beat. The stale
# TFCI must be gone by then.
def tfci_stale():
    case = Case("tfci_stale", 23)
    case.user(45, 1, 1, [Channel(0) for _ in range(8)], [[SLOW_TAIL]])
    case.layout()
    cfn = 100
    for gap in (48, 100, 200, 400):
        case.frame(45, cfn, tfci="first")
        case.tfci(45, cfn - 3, 0, spacing=20)
        case.frame(45, cfn + 1, tfci=None)
        case.idle(gap)
        case.tfci(45, cfn + 1, 0, spacing=0)
        case.idle(3000)
        cfn += 2
    return case


# Frame Z closes the region of its user and its block is held at dec_, so frame A waits for the
# region with no TFCI. A's TFCI comes 400, 800 or 1,200 cycles after its last beat, beyond
# TFCI_TIMEOUT = 300, so A is dropped and its TTI's block leaves flagged bad.
def tfci_timeout_final():
    case = Case("tfci_timeout_final", 21, timeout=300)
    for number in (27, 28, 29):
        case.user(number, 3, 1, [Channel(0)], [[[(40, 0)]]])
    case.layout()
    for number, gap in ((27, 400), (28, 800), (29, 1200)):
        case.mark(MARK_HOLD_OUTPUT)
        case.frame(number, 60, tfci="first")
        case.frame(number, 61, tfci=None)
        case.idle(gap)
        case.tfci(number, 61, 0, spacing=0)
        case.idle(100)
        case.mark(MARK_RELEASE_OUTPUT)
        case.idle(300)
    return case


# Frame A of each user closes its region and its block is held at dec_, frame B waits for the region
# and frame C waits behind B in the lane's other frame buffer. Frame D then finds no free frame buffer
# and stays whole in the symbol input's beat buffer, where the TFCI of the user's next CFN comes 20 to
# 320 cycles after D is taken. D must keep its own TFCI, and frame E, sent without one once the output
# has drained, takes the stored one. The rounds play one lane, two and three lanes at once, and one lane
# with one-beat frames of users on free lanes held behind D in the beat buffer.
BUFFER_GAPS = (20, 80, 140, 200, 260, 320)
BUFFER_STEPS = (40, 150, 60)                                 # cycles after frames A, B and C
BUFFER_TFCI_LEAD = 10


def buffered_round(case, cfns, stopped, behind, gap):
    case.mark(MARK_HOLD_OUTPUT)
    for step in range(4):
        for number in stopped:
            case.frame(number, cfns[number], tfci=("before", BUFFER_TFCI_LEAD), spacing=0)
            cfns[number] += 1
        if step < len(BUFFER_STEPS):
            case.idle(BUFFER_STEPS[step])
    for number in behind:
        case.frame(number, cfns[number], tfci=("before", BUFFER_TFCI_LEAD), spacing=0)
        cfns[number] += 1
    case.idle(gap - 1)
    for number in stopped + behind:
        case.tfci(number, cfns[number], 0, spacing=0)
    case.idle(300)
    case.mark(MARK_RELEASE_OUTPUT)
    case.idle(600)
    for number in stopped + behind:
        case.frame(number, cfns[number], tfci=None)
        cfns[number] += 1
    case.idle(300)


def tfci_buffer_frames():
    case = Case("tfci_buffer_frames", 24)
    users = (20, 21, 22)
    for lane, number in enumerate(users):
        case.user(number, lane, 1, [Channel(0)], [[[(8, 0)]]])
    case.layout()
    cfns = {number: 40 for number in users}
    rounds = [(users[:lanes], ()) for lanes in (1, 2, 3)] + [(users[:1], users[1:])]
    for stopped, behind in rounds:
        for gap in BUFFER_GAPS:
            buffered_round(case, cfns, stopped, behind, gap)
    return case


# Users 12 to 15, one on each lane, each send a frame with its TFCI and then a frame of the next CFN
# without one, 6 cycles after the user before, so the four frames meet the time-out check in different
# phases. Once all four wait, the scheduler's cycle counter is moved on to 256 cycles short of 2^24,
# and each frame must then be dropped for its time-out, with its TTI's block flagged bad. The time-out
# is the largest value of TFCI_TIMEOUT or just below it.
def timeout_top(name, seed, timeout):
    case = Case(name, seed, timeout=timeout)
    users = (12, 13, 14, 15)
    for lane, number in enumerate(users):
        case.user(number, lane, 1, [Channel(0)], [[[(8, 0)]]])
    case.layout()
    for number in users:
        case.frame(number, 4, tfci="first", spacing=0)
    case.idle(300)
    for number in users:
        case.frame(number, 5, tfci=None)
        case.idle(5)
    case.idle(20)
    case.advance(0xFFFF00)
    case.idle(600)
    return case


def tfci_timeout_top():
    return timeout_top("tfci_timeout_top", 25, 0xFFFFFF)


def tfci_timeout_fffffe():
    return timeout_top("tfci_timeout_fffffe", 26, 0xFFFFFE)


def tfci_timeout_fffffd():
    return timeout_top("tfci_timeout_fffffd", 27, 0xFFFFFD)


BUILDERS = (workload, puncture, turbo, tti, compressed, tfci_errors, drop_tti, short_frames,
            odd_sizes, segment_ends, frame_rules, repetition_gap, turbo_slots, long_blocks,
            lane_mix, short_closings, uneven_segments, alternating_splits, lost_frames,
            tfci_timeout_final, tfci_stale, tfci_behind, tfci_waiting, tfci_waiting_four,
            tfci_buffer_frames, tfci_timeout_top, tfci_timeout_fffffe, tfci_timeout_fffffd)


def generate(folder, verbose):
    for builder in BUILDERS:
        case = builder()
        case.run()
        case.write(folder)
        if verbose:
            print(case.summary())


def compare(reference, fresh):
    differences = []
    if os.path.isdir(reference):
        # Loose files beside the case folders are other tests' inputs.
        for name in sorted(os.listdir(reference)):
            stale = os.path.isdir(os.path.join(reference, name)) and not os.path.isdir(os.path.join(fresh, name))
            if stale:
                differences.append(name)
    for name in sorted(os.listdir(fresh)):
        for file_name in sorted(os.listdir(os.path.join(fresh, name))):
            old = os.path.join(reference, name, file_name)
            new = os.path.join(fresh, name, file_name)
            if not os.path.exists(old) or not filecmp.cmp(old, new, shallow=False):
                differences.append(os.path.join(name, file_name))
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with tests/cases")
    parser.add_argument("--output", default=CASES)
    arguments = parser.parse_args()
    if arguments.check:
        with tempfile.TemporaryDirectory() as folder:
            generate(folder, False)
            differences = compare(arguments.output, folder)
        for name in differences:
            print("differs: %s" % name)
        print("%d case files differ" % len(differences))
        return 1 if differences else 0
    generate(arguments.output, True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
