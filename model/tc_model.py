import re
from dataclasses import dataclass
from pathlib import Path

ORBIT_CROSSINGS = 3564
LANES = 12
SLICES = 4
SLICE_CELLS = 12
CELLS = 48
ROWS = 4
MERGED = 16
SLIPS = 32
COARSE_SUMS = 8
CODE_BITS = 9
HEADER_BITS = 16
MAP_BITS = 48
FIXED_BITS = 136
SLOT_BITS = 256
WORD_BITS = 128
EDGE_BITS = 21
COARSE_BITS = 23

WORD_MASK = (1 << 32) - 1
DATA_MASK = (1 << 28) - 1
STREAM_MASK = (1 << WORD_BITS) - 1

CONTROL = 0x004
GAIN_BASE = 0x400
THRESHOLD_BASE = 0x600
UNITY_GAIN = 0x100

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "tc_pkg.sv"


def package_parameter(name, path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"\b" + name + r"\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{name} not found in {path}")
    return int(match.group(1))


# codes

def input_value(code):
    exponent = code >> 3
    mantissa = code & 7
    if exponent == 0:
        return mantissa
    return (8 + mantissa) << (exponent - 1)


def output_code(value):
    if value < 32:
        return value
    position = value.bit_length() - 1
    exponent = position - 4
    if exponent > 15:
        raise ValueError(f"{value} is beyond the output code")
    return exponent << 5 | (value >> (position - 5)) & 31


def output_value(code):
    exponent = code >> 5
    mantissa = code & 31
    if exponent == 0:
        return mantissa
    return (32 + mantissa) << (exponent - 1)


def coarse_code(total):
    return output_code(total >> 3)


def coarse_value(code):
    return output_value(code) << 3


def coarse_index(address):
    column, row = divmod(address, ROWS)
    region = ((column + 1) % LANES) // 3
    return 2 * region + row // 2


# lane aligner

class LaneAligner:
    def __init__(self):
        self.locked = False
        self.slip = 0
        self.run = 0
        self.miss = 0
        self.last_h = 0
        self.delay = 0
        self.delay_error = False
        self.previous = 0
        self.history = [0, 0, 0, 0]

    def step(self, word, crossing, offset):
        # the funnel holds only one sampled word in crossing 0
        if crossing == 0:
            self.previous = word
            return 0

        window = (((self.previous << 32) | word) >> (32 - self.slip)) & WORD_MASK
        self.previous = word
        self.history = [window & DATA_MASK] + self.history[:3]
        valid = window >> 30 == 2
        h = (window >> 28) & 3
        locking = False

        if not self.locked:
            if not valid or (self.run > 0 and h != (self.last_h + 1) % 4):
                self.slip = (self.slip + 1) % SLIPS
                self.run = 0
            else:
                self.run += 1
                self.last_h = h
                if self.run == 4:
                    self.locked = True
                    self.miss = 0
                    locking = True
        else:
            if valid and h == (self.last_h + 1) % 4:
                self.miss = 0
                self.last_h = h
            else:
                self.miss += 1
                self.last_h = (self.last_h + 1) % 4
                if self.miss == 4:
                    self.locked = False
                    self.run = 0

        # delay follows the state after this crossing's update
        if self.locked and valid:
            delay = (h - (crossing - 1 - offset)) % 4
            if locking:
                self.delay = delay
            elif delay != self.delay:
                self.delay_error = True
                self.delay = delay

        if self.locked:
            return self.history[self.delay]
        return 0


# frames

@dataclass
class Frame:
    index: int
    event: int
    offset: int
    count: int
    lane_fault: bool
    folded: bool
    resync: bool
    sent: list
    coarse_codes: list
    coarse_sums: list = None
    lane_data: list = None

    @property
    def length(self):
        return FIXED_BITS + CODE_BITS * self.count

    @property
    def header(self):
        return ((self.event & 0xFF)
                | self.count << 8
                | int(self.lane_fault) << 13
                | int(self.folded) << 14
                | int(self.resync) << 15)

    @property
    def address_map(self):
        value = 0
        for address, _ in self.sent:
            value |= 1 << address
        return value

    def bits(self):
        value = self.header | self.address_map << HEADER_BITS
        position = HEADER_BITS + MAP_BITS
        for _, code in self.sent:
            value |= code << position
            position += CODE_BITS
        for code in self.coarse_codes:
            value |= code << position
            position += CODE_BITS
        return value

    def fields(self):
        return (self.index, self.event & 0xFF, self.offset, self.count,
                self.lane_fault, self.folded, self.resync,
                list(self.sent), list(self.coarse_codes))


def lane_codes(data):
    return [(data >> (7 * row)) & 0x7F for row in range(ROWS)]


def limit_for(index):
    # the model's events follow each other under one OFFSET, so the next two
    # frames are those of the next two indices
    if (index + 1) % ORBIT_CROSSINGS == 2:
        return 0
    if (index + 2) % ORBIT_CROSSINGS == 2:
        return 120
    return 127


class Concentrator:
    def __init__(self, top_k=None):
        self.top_k = package_parameter("TOP_K") if top_k is None else top_k
        self.gains = [UNITY_GAIN] * CELLS
        self.thresholds = [0] * CELLS
        self.lane_offset = 0
        self.aligners = [LaneAligner() for _ in range(LANES)]
        self.crossing = 0
        self.next_offset = 0
        self.frames = []
        self.words = []

    def write(self, address, data):
        if address == CONTROL:
            self.lane_offset = data & 3
        elif GAIN_BASE <= address < GAIN_BASE + 4 * CELLS and address % 4 == 0:
            self.gains[(address - GAIN_BASE) // 4] = data & 0x3FF
        elif THRESHOLD_BASE <= address < THRESHOLD_BASE + 4 * CELLS and address % 4 == 0:
            self.thresholds[(address - THRESHOLD_BASE) // 4] = data & 0x1FF
        else:
            raise ValueError(f"no writable register at {address:#05x}")

    def lane_status(self, slice_index):
        value = 0
        for lane in range(3):
            aligner = self.aligners[3 * slice_index + lane]
            value |= int(aligner.locked) << lane
            value |= int(aligner.delay_error) << (3 + lane)
            value |= aligner.delay << (6 + 2 * lane)
            value |= aligner.slip << (12 + 5 * lane)
        return value

    def step(self, lane_words):
        crossing = self.crossing
        outputs = [aligner.step(word, crossing, self.lane_offset)
                   for aligner, word in zip(self.aligners, lane_words)]
        lane_fault = not all(aligner.locked for aligner in self.aligners)
        self.crossing += 1

        index = crossing - 1 - self.lane_offset
        if index < 0:
            return None
        frame = self.event_frame(index, outputs, lane_fault)
        self.append(frame)
        self.frames.append(frame)
        return frame

    def event_frame(self, index, outputs, lane_fault):
        top_k = self.top_k

        # calibration and threshold
        codes = []
        energies = []
        for address in range(CELLS):
            lane, row = divmod(address, ROWS)
            value = input_value(lane_codes(outputs[lane])[row])
            energy = value * self.gains[address] >> 8
            code = output_code(energy)
            if code == 0 or code < self.thresholds[address]:
                code = 0
                energy = 0
            codes.append(code)
            energies.append(energy)
        total = sum(energies)

        def key(address):
            return (-codes[address], address)

        # slice sort and contributions
        candidates = []
        contribution = [0] * CELLS
        for slice_index in range(SLICES):
            cells = range(SLICE_CELLS * slice_index, SLICE_CELLS * (slice_index + 1))
            forwarded = sorted(cells, key=key)[:top_k]
            candidates.extend(forwarded)
            for address in cells:
                contribution[address] = energies[address]
                if address in forwarded:
                    contribution[address] -= output_value(codes[address])

        # edge exchange and coarse summer
        edges = []
        for slice_index in range(SLICES):
            base = SLICE_CELLS * slice_index + 8
            edge = [contribution[base] + contribution[base + 1],
                    contribution[base + 2] + contribution[base + 3]]
            assert max(edge) < 1 << EDGE_BITS
            edges.append(edge)
        sums = [0] * COARSE_SUMS
        for slice_index in range(SLICES):
            for half in range(2):
                own = SLICE_CELLS * slice_index + 2 * half
                total_half = edges[slice_index - 1][half]
                total_half += contribution[own] + contribution[own + 1]
                total_half += contribution[own + 4] + contribution[own + 5]
                sums[2 * slice_index + half] = total_half

        # merge
        ranked = sorted(candidates, key=key)
        merged = ranked[:MERGED]
        for address in ranked[MERGED:]:
            sums[coarse_index(address)] += output_value(codes[address])

        # packer
        event = index % ORBIT_CROSSINGS
        limit = limit_for(index)
        offset = self.next_offset
        nonzero = sum(1 for address in merged if codes[address])
        room = (120 + limit - offset) // 9
        assert room >= 0
        count = min(nonzero, MERGED, room)
        sent = merged[:count]
        for address in merged[count:]:
            sums[coarse_index(address)] += output_value(codes[address])

        sent_energy = sum(output_value(codes[address]) for address in sent)
        if sent_energy + sum(sums) != total:
            raise AssertionError(f"energy identity fails for event {index}")
        assert max(sums) < 1 << COARSE_BITS
        if event == 2:
            assert offset == 0

        return Frame(
            index=index,
            event=event,
            offset=offset,
            count=count,
            lane_fault=lane_fault,
            folded=nonzero > count,
            resync=event == 2,
            sent=[(address, codes[address]) for address in sorted(sent)],
            coarse_codes=[coarse_code(total_half) for total_half in sums],
            coarse_sums=sums,
            lane_data=outputs,
        )

    def append(self, frame):
        start = SLOT_BITS * frame.index + frame.offset
        first = start // WORD_BITS
        shifted = frame.bits() << (start % WORD_BITS)
        needed = first + 4
        if len(self.words) < needed:
            self.words.extend([0] * (needed - len(self.words)))
        for word in range(4):
            self.words[first + word] |= (shifted >> (WORD_BITS * word)) & STREAM_MASK

        self.next_offset = max(0, frame.offset + frame.length - SLOT_BITS)
        assert self.next_offset <= limit_for(frame.index)

    def stream(self):
        return self.words[:2 * len(self.frames)]


# frame decoder

def read_bits(words, start, length):
    first = start // WORD_BITS
    last = (start + length - 1) // WORD_BITS
    value = 0
    for word in range(last, first - 1, -1):
        value = value << WORD_BITS | words[word]
    return (value >> (start % WORD_BITS)) & ((1 << length) - 1)


def decode_stream(words, slot=0, offset=0):
    frames = []
    available = len(words) * WORD_BITS
    while SLOT_BITS * slot + offset + HEADER_BITS <= available:
        start = SLOT_BITS * slot + offset
        header = read_bits(words, start, HEADER_BITS)
        count = (header >> 8) & 31
        if count > MERGED:
            raise ValueError(f"slot {slot}: cell count {count}")
        length = FIXED_BITS + CODE_BITS * count
        if start + length > available:
            break

        address_map = read_bits(words, start + HEADER_BITS, MAP_BITS)
        addresses = [address for address in range(CELLS) if address_map >> address & 1]
        if len(addresses) != count:
            raise ValueError(f"slot {slot}: map holds {len(addresses)} cells, header {count}")
        position = start + HEADER_BITS + MAP_BITS
        sent = []
        for address in addresses:
            sent.append((address, read_bits(words, position, CODE_BITS)))
            position += CODE_BITS
        coarse = []
        for _ in range(COARSE_SUMS):
            coarse.append(read_bits(words, position, CODE_BITS))
            position += CODE_BITS

        resync = bool(header >> 15 & 1)
        if resync and offset != 0:
            raise ValueError(f"slot {slot}: resync frame at offset {offset}")
        end = offset + length
        if end < SLOT_BITS and SLOT_BITS * (slot + 1) <= available:
            if read_bits(words, SLOT_BITS * slot + end, SLOT_BITS - end):
                raise ValueError(f"slot {slot}: nonzero bits after the frame")

        frames.append(Frame(
            index=slot,
            event=header & 0xFF,
            offset=offset,
            count=count,
            lane_fault=bool(header >> 13 & 1),
            folded=bool(header >> 14 & 1),
            resync=resync,
            sent=sent,
            coarse_codes=coarse,
        ))
        offset = max(0, end - SLOT_BITS)
        slot += 1
    return frames
