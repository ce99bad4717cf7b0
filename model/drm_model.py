import argparse
import random
import sys

from drm_frame import deinterleave_frame, first_deinterleave, first_interleave, transmit_frame
from drm_ratematch import (FIRST_PERMUTATION, MAX_SUM, accumulator_parameters, frames_of_code,
                           rate_dematch, saturate_value)

# REGISTER MAP
ADDRESS_ID = 0x0000
ADDRESS_CONTROL = 0x0001
ADDRESS_ERROR = 0x0002
ADDRESS_TFCI_TIMEOUT = 0x0003
ADDRESS_DROP_COUNT = 0x0004
ADDRESS_FRAME_COUNT = 0x0005
ADDRESS_REGION_RESERVED = 0x0008
ADDRESS_LANE_MAP = 0x0040
ADDRESS_RMPARAM = 0x0100
ADDRESS_TFCS = 0x0200
ADDRESS_END = 0xFFFF

ID_VALUE = 0x44524D01
TIMEOUT_RESET = 0x00FFFF

# ERROR BITS
ERROR_TFCI_RANGE = 0
ERROR_SIZE_MISMATCH = 1
ERROR_TFCI_LATE = 2
ERROR_TFCI_TIMEOUT = 3
ERROR_FRAME_LENGTH = 4
ERROR_CONFIG = 5
ERROR_TFCI_REPLACED = 6
ERROR_LANE_DESC = 7

LANES = 4
USERS = 64
REGIONS = 32
TTI_WORDS = 1024
MAX_FRAME = 2560

# A frame's last beat reaches the TFCI store and starts its time-out a few
# cycles after it is taken, and the model does not count those cycles. A
# TFCI within TIMEOUT_MARGIN cycles of its frame's time-out, or within
# PRESENT_CYCLES of a frame's last beat that met a full store, has an outcome
# that depends on timing, so the model refuses it.
TIMEOUT_MARGIN = 50
PRESENT_CYCLES = 16


class ModelError(Exception):
    pass


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


# TABLE WORDS

def context_word(phch_m1, tfcs_base, tfc_count, channels_m1, formats_m1, channel_base):
    """User context word of the rate-matching parameter memory."""
    return (phch_m1 | tfcs_base << 2 | tfc_count << 10 | channels_m1 << 18
            | formats_m1 << 21 | channel_base << 23)


def unpack_context(word):
    return {
        "phch_m1": field(word, 0, 2),
        "tfcs_base": field(word, 2, 8),
        "tfc_count": field(word, 10, 8),
        "channels_m1": field(word, 18, 3),
        "formats_m1": field(word, 21, 2),
        "channel_base": field(word, 23, 8),
    }


def channel_word(tti_code, turbo, alternate, region, base_a, base_b):
    """Channel parameter word of the rate-matching parameter memory."""
    return (tti_code | int(turbo) << 2 | int(alternate) << 3 | region << 4
            | base_a << 9 | base_b << 19)


def unpack_channel(word):
    return {
        "tti": field(word, 0, 2),
        "turbo": field(word, 2, 1),
        "alternate": field(word, 3, 1),
        "region": field(word, 4, 5),
        "base_a": field(word, 9, 10),
        "base_b": field(word, 19, 10),
    }


def tfcs_word(n, delta):
    """TFCS row: N in bits 12:0, dN signed in bits 26:13."""
    return n | (delta & 0x3FFF) << 13


def unpack_tfcs(word):
    return field(word, 0, 13), signed(field(word, 13, 14), 14)


# DESCRIPTORS

def header_beat(length, phch_m1, u, drop, segments, user, cfn):
    """Descriptor header beat (kind 0)."""
    return ((length & 0xFFF) | phch_m1 << 12 | (u & 0xFFF) << 14 | int(drop) << 26
            | segments << 27 | user << 31 | cfn << 37)


def mark_segment(trch, tti_code, base, region, index):
    """A dropped frame's region update: no symbols, no writes, B and C zero."""
    frames = frames_of_code(tti_code)
    return {"received": 0, "n": 0, "mode": 0, "column": base, "trch": trch,
            "close": index == frames - 1, "tti": tti_code, "base": base, "region": region,
            "mark": 1, "index": index, "e_ini1": 0, "e_plus1": 0, "e_minus1": 0, "e_ini2": 0,
            "e_plus2": 0, "e_minus2": 0, "type_first": 0, "type_step": 0, "tail_start": 0}


def segment_beats(segment):
    """Beats A, B and C (kinds 1 to 3) of one segment.

    segment is a dict with received, n, column, trch, close, tti, base,
    region, mark, index and the accumulator fields of
    accumulator_parameters (mode, e_ini1 ... tail_start).
    """
    beat_a = (1 << 62 | segment["received"] | segment["n"] << 12 | segment["mode"] << 25
              | segment["column"] << 27 | segment["trch"] << 37 | int(segment["close"]) << 40
              | segment["tti"] << 41 | segment["base"] << 43 | segment["region"] << 53
              | int(segment["mark"]) << 58 | segment["index"] << 59)
    beat_b = (2 << 62 | segment["e_ini1"] | segment["e_plus1"] << 15
              | segment["e_minus1"] << 30 | segment["e_ini2"] << 45)
    beat_c = (3 << 62 | segment["e_plus2"] | segment["e_minus2"] << 15
              | segment["type_first"] << 30 | segment["type_step"] << 32
              | segment["tail_start"] << 33)
    return [beat_a, beat_b, beat_c]


def frame_descriptor_beats(header, segments):
    """All descriptor beats of one frame: the header, then A, B and C of
    each segment in channel order. header holds the arguments of
    header_beat except segments, which is taken from the list."""
    beats = [header_beat(header["length"], header["phch_m1"], header["u"], header["drop"],
                         len(segments), header["user"], header["cfn"])]
    for segment in segments:
        beats.extend(segment_beats(segment))
    return beats


def tti_place(channel, cfn):
    """(F, frame index n, region, base) of a channel for a frame's CFN."""
    frames = frames_of_code(channel["tti"])
    odd = channel["alternate"] and (cfn // frames) % 2 == 1
    region = channel["region"] ^ 1 if odd else channel["region"]
    base = channel["base_b"] if odd else channel["base_a"]
    return frames, cfn % frames, region, base


def column_word(base, frames, index, n):
    """First TTI-buffer word of frame index n's column."""
    return base + FIRST_PERMUTATION[frames][index] * (-(-n // 8))


def block_beats(values):
    """dec_ beats of one block: lists of up to eight values."""
    return [values[start:start + 8] for start in range(0, len(values), 8)]


# TOP BEHAVIOUR

class Region:
    """Both halves of a region's state. The top keeps reserved and written,
    the lane bad, open, expected, tti and last_n. The reservation only
    delays frames, so the model keeps it clear: every block has left by the
    time the registers are read."""

    def __init__(self):
        self.reserved = 0
        self.written = 0
        self.bad = 0
        self.open = 0
        self.expected = 0
        self.tti = None
        self.last_n = 0


class Frame:
    def __init__(self, user, cfn):
        self.user = user
        self.cfn = cfn
        self.symbols = []
        self.complete = None
        self.lane = None
        self.outcome = None                                  # ("bound", TFCI) or ("drop", bit)


class TopModel:
    """Order-level model of drm_top: the register file and tables, the TFCI
    store, the scheduler's drop rules and region state, the lanes' data path
    and TTI buffers, and the blocks that leave on dec_."""

    def __init__(self):
        self.control = 0
        self.error = 0
        self.timeout = TIMEOUT_RESET
        self.drop_count = 0
        self.frame_count = 0
        self.lane_map = [0] * USERS
        self.rmparam = [0] * 256
        self.tfcs = [0] * 256
        self.store = [None] * USERS
        self.waiting = [[] for _ in range(LANES)]
        self.regions = [[Region() for _ in range(REGIONS)] for _ in range(LANES)]
        self.memory = [dict() for _ in range(LANES)]
        self.time = 0
        self.current = None
        self.store_met = {}
        self.blocks = []
        self.descriptors = [[] for _ in range(LANES)]
        self.log = []

    # registers

    def write(self, address, data):
        if address == ADDRESS_CONTROL:
            self.control = data & 1
        elif address == ADDRESS_ERROR:
            self.error &= ~data & 0xFF
        elif address == ADDRESS_TFCI_TIMEOUT:
            self.timeout = data & 0xFFFFFF
        elif address == ADDRESS_DROP_COUNT:
            self.drop_count = 0
        elif ADDRESS_LANE_MAP <= address < ADDRESS_LANE_MAP + USERS:
            self.lane_map[address - ADDRESS_LANE_MAP] = data & 7
        elif ADDRESS_RMPARAM <= address < ADDRESS_RMPARAM + 256:
            self.rmparam[address - ADDRESS_RMPARAM] = data
        elif ADDRESS_TFCS <= address < ADDRESS_TFCS + 512:
            row = (address - ADDRESS_TFCS) >> 1
            if address & 1 == 0:
                self.tfcs[row] = (self.tfcs[row] & ~0xFFFFFFFF) | data
            else:
                self.tfcs[row] = (self.tfcs[row] & 0xFFFFFFFF) | data << 32
        else:
            raise ModelError("write to unmapped address 0x%04X" % address)

    def read(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_CONTROL:
            return self.control
        if address == ADDRESS_ERROR:
            return self.error
        if address == ADDRESS_TFCI_TIMEOUT:
            return self.timeout
        if address == ADDRESS_DROP_COUNT:
            return self.drop_count
        if address == ADDRESS_FRAME_COUNT:
            return self.frame_count & 0xFFFF
        if ADDRESS_REGION_RESERVED <= address < ADDRESS_REGION_RESERVED + LANES:
            lane = address - ADDRESS_REGION_RESERVED
            return sum(region.reserved << index for index, region in enumerate(self.regions[lane]))
        if ADDRESS_LANE_MAP <= address < ADDRESS_LANE_MAP + USERS:
            return self.lane_map[address - ADDRESS_LANE_MAP]
        raise ModelError("read of unmodelled address 0x%04X" % address)

    def set_error(self, bit):
        self.error |= 1 << bit

    # stimulus

    def run(self, events):
        """Apply stimulus events in order: ("beat", count, first, last, user,
        cfn, symbols), ("tfci", user, cfn, value), ("idle", cycles),
        ("advance", cycles), ("mark", number). An advance moves the
        scheduler's cycle counter on, which only brings time-outs nearer.
        Frames still waiting at the end time out."""
        for event in events:
            kind = event[0]
            if kind == "beat":
                self.time += 1
                self.beat(*event[1:])
            elif kind == "tfci":
                self.time += 1
                self.tfci(*event[1:])
            elif kind in ("idle", "advance"):
                self.time += event[1]
            elif kind != "mark":
                raise ModelError("unknown event %r" % (event,))
            self.advance()
        self.time += self.timeout + 10 * TIMEOUT_MARGIN
        self.advance()
        for lane in range(LANES):
            if self.waiting[lane]:
                raise ModelError("frames left waiting on lane %d" % lane)

    def beat(self, count, first, last, user, cfn, symbols):
        count = count or 8
        if first:
            if self.current is not None:
                self.finish_frame()
            self.current = Frame(user, cfn)
        if self.current is None:
            raise ModelError("beat outside a frame")
        self.current.symbols.extend(symbols[:count])
        if last:
            self.finish_frame()

    def finish_frame(self):
        frame = self.current
        self.current = None
        frame.complete = self.time
        if not self.control:
            raise ModelError("frame offered while CONTROL enable is 0")
        lane_entry = self.lane_map[frame.user]
        if not lane_entry & 4:
            self.set_error(ERROR_CONFIG)
            self.log.append("user %d cfn %d discarded, no lane" % (frame.user, frame.cfn))
            return
        frame.lane = lane_entry & 3
        self.waiting[frame.lane].append(frame)
        if self.store[frame.user] is not None:
            self.store_met[frame.user] = self.time
        self.bind(frame.user)

    def unbound(self, user):
        return [frame for lane in range(LANES) for frame in self.waiting[lane]
                if frame.user == user and frame.outcome is None]

    def tfci(self, user, cfn, value):
        self.expire()
        for frame in self.unbound(user):
            if self.time >= frame.complete + self.timeout - TIMEOUT_MARGIN:
                raise ModelError("TFCI for user %d cfn %d within %d cycles of the time-out of "
                                 "frame cfn %d" % (user, cfn, TIMEOUT_MARGIN, frame.cfn))
        met = self.store_met.get(user)
        if met is not None and self.time - met < PRESENT_CYCLES:
            raise ModelError("TFCI for user %d within %d cycles of a frame that met a full "
                             "store" % (user, PRESENT_CYCLES))
        if self.store[user] is not None:
            self.set_error(ERROR_TFCI_REPLACED)
        self.store[user] = (cfn, value)
        self.bind(user)

    # The oldest unbound frame of the user takes the stored TFCI, however far
    # it is from its lane's head. A later CFN drops it and stays stored for
    # the next one.
    def bind(self, user):
        for frame in self.unbound(user):
            entry = self.store[user]
            if entry is None:
                return
            stored_cfn, value = entry
            ahead = (stored_cfn - frame.cfn) % 256
            if ahead == 0:
                self.store[user] = None
                frame.outcome = ("bound", value)
            elif ahead <= 127:
                frame.outcome = ("drop", ERROR_TFCI_LATE)
            else:
                self.store[user] = None
                return

    def expire(self):
        for lane in range(LANES):
            for frame in self.waiting[lane]:
                if frame.outcome is None and self.time >= frame.complete + self.timeout + TIMEOUT_MARGIN:
                    frame.outcome = ("drop", ERROR_TFCI_TIMEOUT)

    def advance(self):
        self.expire()
        progress = True
        while progress:
            progress = False
            for lane in range(LANES):
                if not self.waiting[lane] or self.waiting[lane][0].outcome is None:
                    continue
                frame = self.waiting[lane].pop(0)
                kind, value = frame.outcome
                if kind == "bound":
                    self.schedule(frame, value)
                else:
                    self.drop(frame, value)
                progress = True

    # scheduler

    def user_tables(self, user):
        context = unpack_context(self.rmparam[user])
        channels = [unpack_channel(self.rmparam[(context["channel_base"] + i) & 0xFF])
                    for i in range(context["channels_m1"] + 1)]
        return context, channels

    def schedule(self, frame, tfci):
        context, channels = self.user_tables(frame.user)
        length = len(frame.symbols)
        physical = context["phch_m1"] + 1
        if length > MAX_FRAME or length == 0 or length % physical:
            return self.drop(frame, ERROR_FRAME_LENGTH)
        if tfci >= context["tfc_count"]:
            return self.drop(frame, ERROR_TFCI_RANGE)
        formats = context["formats_m1"] + 1
        count = len(channels)
        chosen = None
        for format_index in range(formats):
            row = context["tfcs_base"] + (tfci * formats + format_index) * count
            sizes = [unpack_tfcs(self.tfcs[(row + i) & 0xFF]) for i in range(count)]
            if sum(n + delta for n, delta in sizes) == length:
                chosen = sizes
                break
        if chosen is None:
            return self.drop(frame, ERROR_SIZE_MISMATCH)
        for (n, delta), channel in zip(chosen, channels):
            if delta > 7 * n or n + delta < 0:
                return self.drop(frame, ERROR_CONFIG)
            if channel["turbo"] and delta < 0 and (-delta + 1) // 2 > n // 3:
                return self.drop(frame, ERROR_CONFIG)
        self.release(frame, context, channels, chosen)

    def release(self, frame, context, channels, sizes):
        lane = frame.lane
        length = len(frame.symbols)
        physical = context["phch_m1"] + 1
        stream = deinterleave_frame(frame.symbols, physical)
        segments = []
        taken = 0
        for trch, (channel, (n, delta)) in enumerate(zip(channels, sizes)):
            frames, index, region_number, base = tti_place(channel, frame.cfn)
            region = self.regions[lane][region_number]
            fields = accumulator_parameters(n, delta, frames, index, channel["turbo"])
            column = column_word(base, frames, index, n)
            close = index == frames - 1
            tti_number = frame.cfn // frames
            if n > 0:
                region.written = 1
                if index == 0:
                    region.open = 1
                    region.bad = 0
                elif not region.open or index != region.expected or tti_number != region.tti:
                    region.bad = 1
                region.open = 1
                region.expected = index + 1
                region.tti = tti_number
                region.last_n = n
            values = rate_dematch(stream[taken:taken + n + delta], n, delta, frames, index,
                                  channel["turbo"])
            taken += n + delta
            self.write_column(lane, column, values)
            segment = dict(fields, received=n + delta, n=n, column=column, trch=trch,
                           close=close, tti=channel["tti"], base=base, region=region_number,
                           mark=0, index=index)
            segments.append(segment)
            if close and n > 0:
                self.close(lane, frame, trch, region, base, frames, n)
        self.frame_count += 1
        header = {"length": length, "phch_m1": context["phch_m1"], "u": length // physical,
                  "drop": 0, "user": frame.user, "cfn": frame.cfn}
        self.descriptors[lane].append(frame_descriptor_beats(header, segments))
        self.log.append("user %d cfn %d lane %d released" % (frame.user, frame.cfn, lane))

    def drop(self, frame, bit):
        self.set_error(bit)
        self.drop_count = min(self.drop_count + 1, 0xFFFF)
        lane = frame.lane
        context, channels = self.user_tables(frame.user)
        segments = []
        for trch, channel in enumerate(channels):
            frames, index, region_number, base = tti_place(channel, frame.cfn)
            region = self.regions[lane][region_number]
            segments.append(mark_segment(trch, channel["tti"], base, region_number, index))
            region.bad = 1
            region.open = 1
            region.expected = index + 1
            region.tti = frame.cfn // frames
            if index != frames - 1:
                continue
            region.open = 0
            region.expected = 0
            # The top reserves on its written bit and the lane sends on its
            # last N, so the two halves must agree.
            if bool(region.written) != (region.last_n != 0):
                raise ModelError("region %d of lane %d: written and last N disagree"
                                 % (region_number, lane))
            if region.written:
                self.close(lane, frame, trch, region, base, frames, region.last_n)
        length = len(frame.symbols)
        physical = context["phch_m1"] + 1
        header = {"length": length, "phch_m1": context["phch_m1"], "u": length // physical,
                  "drop": 1, "user": frame.user, "cfn": frame.cfn}
        self.descriptors[lane].append(frame_descriptor_beats(header, segments))
        self.log.append("user %d cfn %d lane %d dropped, error bit %d"
                        % (frame.user, frame.cfn, lane, bit))

    # lane data path

    def write_column(self, lane, column, values):
        memory = self.memory[lane]
        for row, value in enumerate(values):
            word = column + row // 8
            if word >= TTI_WORDS:
                raise ModelError("column beyond the TTI buffer")
            memory.setdefault(word, [None] * 8)[row % 8] = value

    def close(self, lane, frame, trch, region, base, frames, n):
        width = -(-n // 8)
        memory = self.memory[lane]
        values = []
        for row in range(n):
            for column in range(frames):
                word = memory.get(base + column * width + row // 8)
                value = None if word is None else word[row % 8]
                if value is None:
                    raise ModelError("block of user %d channel %d reads unwritten values"
                                     % (frame.user, trch))
                values.append(value)
        self.blocks.append({"user": frame.user, "trch": trch, "bad": region.bad,
                            "tti": frame.cfn // frames, "cfn": frame.cfn, "values": values})


# SELF-CHECK

def transmit_check(generator, sizes, physical, cfn_count):
    """Transmit tagged positions through the whole chain, receive them with
    the model's receive side and compare every TTI position with the sum of
    the symbols sent for it (0 where punctured)."""
    channels = len(sizes)
    frames = [frames_of_code(code) for _, _, code, _ in sizes]
    symbols_of = {}
    received_columns = {}
    for cfn in range(cfn_count):
        segments = []
        for trch, (n, delta, code, turbo) in enumerate(sizes):
            f = frames[trch]
            tti = cfn // f
            items = [(trch, tti, position) for position in range(n * f)]
            segments.append((first_interleave(items, f)[cfn % f], delta, f, cfn % f, turbo))
        sent = transmit_frame(segments, physical)
        received = []
        for tag in sent:
            symbol = generator.randint(-32, 31)
            symbols_of.setdefault(tag, []).append(symbol)
            received.append(symbol)
        stream = deinterleave_frame(received, physical)
        taken = 0
        for trch, (n, delta, code, turbo) in enumerate(sizes):
            f = frames[trch]
            values = rate_dematch(stream[taken:taken + n + delta], n, delta, f, cfn % f, turbo)
            taken += n + delta
            received_columns[(trch, cfn // f, cfn % f)] = values
    for trch, (n, delta, code, turbo) in enumerate(sizes):
        f = frames[trch]
        for tti in range(cfn_count // f):
            columns = [received_columns[(trch, tti, index)] for index in range(f)]
            values = first_deinterleave(columns, f)
            for position, value in enumerate(values):
                copies = symbols_of.get((trch, tti, position), [])
                if len(copies) > MAX_SUM:
                    raise ModelError("more than eight copies")
                if value != saturate_value(sum(copies)):
                    raise ModelError("channel %d TTI %d position %d: %d, sent %r"
                                     % (trch, tti, position, value, copies))
                if delta == 0 and len(copies) != 1:
                    raise ModelError("unmatched channel lost a position")
                if turbo and delta < 0 and not copies and position % 3 == 0:
                    raise ModelError("systematic position %d punctured" % position)
        if turbo and delta < 0:
            punctured = [0, 0, 0]
            for tti in range(cfn_count // f):
                for position in range(n * f):
                    if (trch, tti, position) not in symbols_of:
                        punctured[position % 3] += 1
            frame_total = cfn_count // f * f
            if punctured != [0, frame_total * ((1 - delta) // 2), frame_total * (-delta // 2)]:
                raise ModelError("parity puncturing %r for dN %d" % (punctured, delta))
    return sum(len(copies) for copies in symbols_of.values())


def self_check():
    generator = random.Random(25212)
    layouts = [
        ([(300, 0, 0, False)] * 8, 1),
        ([(1000, -200, 0, False), (200, 0, 1, False)], 1),
        ([(1000, -440, 3, False), (560, 0, 0, False)], 1),
        ([(150, 1050, 2, False)], 1),
        ([(100, 700, 3, False), (90, 10, 1, False)], 2),
        ([(999, -90, 1, True), (400, -40, 2, False), (43, 8, 3, False)], 2),
        ([(1001, -130, 3, True), (600, -59, 3, True), (95, 5, 0, True)], 1),
        ([(640, -87, 2, True), (200, 7, 1, True)], 1),
        ([(320, 0, 0, False)], 1),
        ([(900, 60, 1, False)], 1),
    ]
    total = 0
    for sizes, physical in layouts:
        total += transmit_check(generator, sizes, physical, 16)
    print("self-check passed: %d layouts, %d symbols" % (len(layouts), total))


# CASE FILES

def hex_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def load_case(folder):
    """A TopModel with the register writes of folder/config.hex applied,
    and the events of folder/stim.hex."""
    model = TopModel()
    for word in hex_words(folder + "/config.hex"):
        if word >> 32 == ADDRESS_END:
            break
        model.write(word >> 32, word & 0xFFFFFFFF)
    events = []
    for word in hex_words(folder + "/stim.hex"):
        kind = word >> 88
        if kind == 0x01:
            count = field(word, 85, 3)
            symbols = [signed(field(word, 6 * slot, 6), 6) for slot in range(count or 8)]
            events.append(("beat", count, field(word, 84, 1), field(word, 83, 1),
                           field(word, 77, 6), field(word, 69, 8), symbols))
        elif kind == 0x02:
            events.append(("tfci", field(word, 77, 6), field(word, 69, 8), field(word, 0, 10)))
        elif kind == 0x03:
            events.append(("idle", field(word, 0, 32)))
        elif kind == 0x04:
            events.append(("mark", field(word, 0, 8)))
        elif kind == 0x05:
            events.append(("advance", field(word, 0, 32)))
        elif kind == 0xFF:
            break
        else:
            raise ModelError("unknown stimulus kind 0x%02X" % kind)
    return model, events


def print_descriptors(folder):
    model, events = load_case(folder)
    model.run(events)
    for lane in range(LANES):
        for beats in model.descriptors[lane]:
            print("lane %d " % lane + " ".join("%016X" % beat for beat in beats))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-check", action="store_true")
    parser.add_argument("--descriptors", metavar="CASE_FOLDER",
                        help="print each lane's descriptor beats, one frame a line")
    parser.add_argument("--parameters", nargs=5, metavar=("N", "DN", "F", "INDEX", "TURBO"),
                        type=int, help="print the accumulator parameters of one segment")
    arguments = parser.parse_args()
    if arguments.parameters:
        n, delta, frames, index, turbo = arguments.parameters
        print(accumulator_parameters(n, delta, frames, index, bool(turbo)))
    if arguments.descriptors:
        print_descriptors(arguments.descriptors)
    if arguments.self_check or not (arguments.parameters or arguments.descriptors):
        self_check()
    return 0


if __name__ == "__main__":
    sys.exit(main())
