from tables import NEXT_LPS, NEXT_MPS, RLPS

SLICE_I = 0
SLICE_P = 1

QUEUE_BACKGROUND = 1
QUEUE_ROI = 2
QUEUE_BOTH = 3

KIND_HEADER = 0
KIND_MACROBLOCK = 1
KIND_COEFFICIENT = 2
KIND_END = 7

PACKET_CONFIG = 1
PACKET_SLICE = 2

# slice numbers this high never have entries, so the testbench misroutes them on purpose
STRAY_SLICE = 1024

REVISIONS = ("base", "eco1", "eco2", "eco3")

CATEGORY_SIZE = (16, 4, 15)
SHARED_CONTEXTS = 8


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def luma_block(column, row):
    return 8 * (row >> 1) + 4 * (column >> 1) + 2 * (row & 1) + (column & 1)


def luma_position(block):
    column = 2 * (block >> 2 & 1) + (block & 1)
    row = 2 * (block >> 3) + (block >> 1 & 1)
    return column, row


def residual_blocks(cbp_luma, cbp_chroma):
    blocks = [block for block in range(16) if cbp_luma >> (block >> 2) & 1]
    if cbp_chroma:
        blocks += [16, 17]
    if cbp_chroma == 2:
        blocks += list(range(18, 26))
    return blocks


def block_category(block):
    if block < 16:
        return 0
    if block < 18:
        return 1
    return 2


# context initialization

def init_contexts(table_words, slice_qp):
    qp = min(slice_qp, 51)
    contexts = []
    for word in table_words:
        for pair in range(4):
            m = signed(word >> (16 * pair + 8), 8)
            n = signed(word >> (16 * pair), 8)
            pre = min(126, max(1, ((m * qp) >> 4) + n))
            if pre <= 63:
                contexts.append(63 - pre)
            else:
                contexts.append(64 | (pre - 64))
    return contexts


# entries

def tag(channel, first=0, last=0, error=0):
    return (channel & 31) << 123 | first << 119 | last << 118 | error << 117


def header_entry(channel, header):
    payload = KIND_HEADER << 114
    payload |= header.slice_type << 113
    payload |= header.slice_qp << 107
    payload |= header.width_field << 99
    payload |= header.first_mb << 83
    return tag(channel, first=1) | payload


def macroblock_entry(channel, macroblock):
    payload = KIND_MACROBLOCK << 114
    payload |= (macroblock["address"] & 0xFFFF) << 98
    payload |= macroblock["skip"] << 97
    payload |= macroblock["layer"] << 96
    payload |= macroblock["mb_type"] << 93
    payload |= macroblock["cbp_luma"] << 89
    payload |= macroblock["cbp_chroma"] << 87
    payload |= (macroblock["qp_delta"] & 0x7F) << 80
    payload |= (macroblock["mvd"][0] & 0x3FFF) << 66
    payload |= (macroblock["mvd"][1] & 0x3FFF) << 52
    return tag(channel) | payload


def coefficient_entry(channel, address, block, levels, last):
    payload = KIND_COEFFICIENT << 114
    payload |= (address & 0xFFFF) << 98
    payload |= block << 93
    payload |= last << 92
    payload |= (len(levels) - 1) << 90
    for index, (position, level) in enumerate(levels):
        payload |= (position << 16 | level & 0xFFFF) << (20 * index)
    return tag(channel) | payload


def end_entry(channel, macroblocks, aborted, bins, error=0):
    payload = KIND_END << 114
    payload |= (macroblocks & 0xFFFF) << 98
    payload |= aborted << 97
    payload |= (bins & 0xFFFFFFFF) << 65
    return tag(channel, last=1, error=error) | payload


# slice header

class SliceHeader:
    def __init__(self, word):
        self.slice_type = word >> 63 & 1
        self.slice_qp = word >> 56 & 63
        self.width_field = word >> 48 & 255
        self.first_mb = word >> 32 & 0xFFFF
        self.width = self.width_field or 256

    @staticmethod
    def word(slice_type, slice_qp, width, first_mb):
        return slice_type << 63 | slice_qp << 56 | (width & 255) << 48 | first_mb << 32


# arithmetic decoding

class Truncated(Exception):
    pass


class StreamError(Exception):
    pass


class ArithmeticDecoder:
    def __init__(self, words, trace=None, checked=False):
        self.words = words
        self.length = 64 * len(words)
        self.position = 0
        self.bins = 0
        self.range = 510
        self.offset = 0
        self.trace = trace
        self.checked = checked

    def log(self, kind, value, context="", state=""):
        if self.trace:
            self.trace("%6d %-9s %4s %4s %3d %3d %6d  %d" % (self.bins, kind, context, state, self.range,
                                                            self.offset, self.position, value))

    def start(self):
        for _ in range(9):
            self.offset = self.offset << 1 | self.read()
        self.check()

    # eco2: the slice is abandoned once the offset reaches the range
    def check(self):
        if self.checked and self.offset >= self.range:
            self.log("error", 1)
            raise StreamError

    def read(self):
        if self.position >= self.length:
            raise Truncated
        bit = self.words[self.position >> 6] >> (63 - (self.position & 63)) & 1
        self.position += 1
        return bit

    def regular(self, contexts, index):
        context = contexts[index]
        state = context & 63
        mps = context >> 6
        lps = RLPS[state][self.range >> 6 & 3]
        self.range -= lps
        if self.offset >= self.range:
            value = 1 - mps
            self.offset -= self.range
            self.range = lps
            if state == 0:
                mps = 1 - mps
            state = NEXT_LPS[state]
        else:
            value = mps
            state = NEXT_MPS[state]
        contexts[index] = mps << 6 | state
        while self.range < 256:
            self.range <<= 1
            self.offset = self.offset << 1 | self.read()
        self.log("regular", value, index, "%02X" % contexts[index])
        self.bins += 1
        self.check()
        return value

    def bypass(self):
        self.offset = self.offset << 1 | self.read()
        value = int(self.offset >= self.range)
        if value:
            self.offset -= self.range
        self.log("bypass", value)
        self.bins += 1
        self.check()
        return value

    def terminate(self):
        self.range -= 2

        # a 1 leaves the offset at or above the range, and ends the slice before any check
        if self.offset >= self.range:
            self.log("terminate", 1)
            self.bins += 1
            return 1
        while self.range < 256:
            self.range <<= 1
            self.offset = self.offset << 1 | self.read()
        self.log("terminate", 0)
        self.bins += 1
        self.check()
        return 0


# neighbor state kept per macroblock

class Neighbor:
    def __init__(self, macroblock):
        self.skip = macroblock["skip"]
        self.layer = macroblock["layer"]
        self.mb_type = macroblock["mb_type"]
        self.abs_mvd = [abs(component) for component in macroblock["mvd"]]
        self.cbp_luma = macroblock["cbp_luma"]
        self.cbp_chroma = macroblock["cbp_chroma"]
        self.flags = [0] * 26
        for block in macroblock["blocks"]:
            self.flags[block] = 1


class SliceDecoder:
    def __init__(self, header, channel, table_words, trace=None, revision="base"):
        if revision not in REVISIONS:
            raise ValueError("unknown revision %s" % revision)
        self.revision = revision
        self.header = header
        self.channel = channel
        self.table_words = table_words
        contexts = init_contexts(table_words, header.slice_qp)
        self.shared = contexts[:SHARED_CONTEXTS]
        self.banks = [list(contexts), list(contexts)]
        self.layer = 0
        self.line = [None] * 256
        self.left = None
        self.previous_qp_delta = 0
        self.entries = []
        self.macroblocks = []
        self.completed = 0
        self.aborted = 0
        self.error = 0
        self.trace = trace

    def emit(self, queues, value):
        self.entries.append((queues, value))
        if self.trace:
            self.trace("entry %d %032X" % (queues, value))

    def bin(self, index):
        if index < SHARED_CONTEXTS:
            return self.engine.regular(self.shared, index)
        return self.engine.regular(self.banks[self.layer], index)

    def run(self, words):
        self.emit(QUEUE_BOTH, header_entry(self.channel, self.header))
        self.engine = ArithmeticDecoder(words, self.trace, checked=self.revision == "eco2")
        try:
            self.engine.start()
            address = self.header.first_mb
            while True:
                if self.macroblock(address):
                    break
                address += 1
        except Truncated:
            self.aborted = 1
        except StreamError:
            self.aborted = 1
            self.error = 1
        self.emit(QUEUE_BOTH, end_entry(self.channel, self.completed, self.aborted, self.engine.bins, self.error))
        return self

    def neighbors(self, address):
        width = self.header.width
        first = self.header.first_mb
        left = self.left if address % width > 0 and address - 1 >= first else None
        top = self.line[address % width] if address - width >= first else None
        return left, top

    def macroblock(self, address):
        left, top = self.neighbors(address)
        p_slice = self.header.slice_type == SLICE_P
        macroblock = {"address": address, "skip": 0, "layer": 0, "mb_type": 0, "mvd": [0, 0],
                      "cbp_luma": 0, "cbp_chroma": 0, "qp_delta": 0, "blocks": {}}
        self.macroblocks.append(macroblock)

        # skip and layer flags on shared contexts
        if p_slice:
            increment = sum(1 for neighbor in (left, top) if neighbor and not neighbor.skip)
            macroblock["skip"] = self.bin(0 + increment)
        increment = sum(1 for neighbor in (left, top) if neighbor and neighbor.layer)
        macroblock["layer"] = self.bin(3 + increment)
        self.layer = macroblock["layer"]
        queue = QUEUE_ROI if self.layer else QUEUE_BACKGROUND

        # eco1: from here on a neighbor of the other layer is unavailable
        if self.revision == "eco1":
            left = left if left and left.layer == self.layer else None
            top = top if top and top.layer == self.layer else None

        if not macroblock["skip"]:
            self.macroblock_header(macroblock, left, top, p_slice)
        self.emit(queue, macroblock_entry(self.channel, macroblock))
        self.previous_qp_delta = macroblock["qp_delta"]

        for block in residual_blocks(macroblock["cbp_luma"], macroblock["cbp_chroma"]):
            self.residual_block(macroblock, block, left, top, queue)

        end = self.engine.terminate()
        self.completed += 1
        neighbor = Neighbor(macroblock)
        self.left = neighbor
        self.line[address % self.header.width] = neighbor
        return end

    def macroblock_header(self, macroblock, left, top, p_slice):
        # mb_type
        base = 16 if p_slice else 8
        increment = sum(1 for neighbor in (left, top) if neighbor and not neighbor.skip and neighbor.mb_type)
        increments = (increment, 3, 4, 5, 5)
        value = 0
        while value < 5 and self.bin(base + increments[value]):
            value += 1
        macroblock["mb_type"] = value

        # motion vector differences
        if p_slice and value <= 2:
            for component, base in ((0, 24), (1, 32)):
                total = sum(neighbor.abs_mvd[component] for neighbor in (left, top) if neighbor)
                first = 0 if total < 3 else (1 if total <= 32 else 2)
                macroblock["mvd"][component] = self.motion_difference(base, first)

        # coded block pattern
        luma = 0
        for quadrant in range(4):
            if quadrant & 1:
                condition_left = not luma >> (quadrant - 1) & 1
            else:
                condition_left = left is not None and not left.cbp_luma >> (quadrant + 1) & 1
            if quadrant >= 2:
                condition_top = not luma >> (quadrant - 2) & 1
            else:
                condition_top = top is not None and not top.cbp_luma >> (quadrant + 2) & 1
            luma |= self.bin(40 + condition_left + 2 * condition_top) << quadrant
        macroblock["cbp_luma"] = luma

        condition_left = left is not None and left.cbp_chroma != 0
        condition_top = top is not None and top.cbp_chroma != 0
        chroma = self.bin(44 + condition_left + 2 * condition_top)
        if chroma:
            condition_left = left is not None and left.cbp_chroma == 2
            condition_top = top is not None and top.cbp_chroma == 2
            chroma += self.bin(48 + condition_left + 2 * condition_top)
        macroblock["cbp_chroma"] = chroma

        # mb_qp_delta
        if luma or chroma:
            code = 0
            index = 52 + (self.previous_qp_delta != 0)
            while code < 52 and self.bin(index):
                code += 1
                index = 54 if code == 1 else 55
            macroblock["qp_delta"] = (code + 1) // 2 if code & 1 else -(code // 2)

    def exp_golomb(self, order):
        value = 0
        while self.engine.bypass():
            value += 1 << order
            order += 1
        suffix = 0
        for _ in range(order):
            suffix = suffix << 1 | self.engine.bypass()
        return value + suffix

    def motion_difference(self, base, first):
        increments = (first, 3, 4, 5, 6, 6, 6, 6, 6)
        value = 0
        while value < 9 and self.bin(base + increments[value]):
            value += 1
        if value == 9:
            value += self.exp_golomb(3)
        if value and self.engine.bypass():
            value = -value
        return signed(value, 14)

    def block_flag_increment(self, macroblock, block, left, top):
        own = macroblock["blocks"]
        if block < 16:
            column, row = luma_position(block)
            if column > 0:
                condition_left = luma_block(column - 1, row) in own
            else:
                condition_left = left is not None and left.flags[luma_block(3, row)]
            if row > 0:
                condition_top = luma_block(column, row - 1) in own
            else:
                condition_top = top is not None and top.flags[luma_block(column, 3)]
        elif block < 18:
            condition_left = left is not None and left.flags[block]
            condition_top = top is not None and top.flags[block]
        else:
            first = 18 if block < 22 else 22
            column = (block - first) & 1
            row = (block - first) >> 1
            if column > 0:
                condition_left = first + 2 * row in own
            else:
                condition_left = left is not None and left.flags[first + 2 * row + 1]
            if row > 0:
                condition_top = first + column in own
            else:
                condition_top = top is not None and top.flags[first + 2 + column]
        return int(bool(condition_left)) + 2 * int(bool(condition_top))

    def residual_block(self, macroblock, block, left, top, queue):
        category = block_category(block)
        size = CATEGORY_SIZE[category]
        base = 64 + 44 * category
        if not self.bin(base + self.block_flag_increment(macroblock, block, left, top)):
            return

        # significance map
        positions = []
        for index in range(size - 1):
            if self.bin(base + 4 + index):
                positions.append(index)
                if self.bin(base + 19 + index):
                    break
        else:
            positions.append(size - 1)

        # levels, highest position first
        levels = []
        macroblock["blocks"][block] = levels
        greater = 0
        equal = 0
        pending = []
        for count, position in enumerate(reversed(positions)):
            index = base + 34 + (0 if greater else min(4, 1 + equal))
            value = 0
            while value < 14 and self.bin(index):
                value += 1
                index = base + 34 + 5 + min(4, greater)
            if value == 14:
                value += self.exp_golomb(0)
            magnitude = value + 1
            level = -magnitude if self.engine.bypass() else magnitude
            level = signed(level, 16)
            levels.append((position, level))
            if magnitude > 1:
                greater += 1
            else:
                equal += 1
            pending.append((position, level))
            last = count == len(positions) - 1
            if len(pending) == 4 or last:
                self.emit(queue, coefficient_entry(self.channel, macroblock["address"], block, pending, int(last)))
                pending = []


def decode_slice(header_word, words, table_words, channel, trace=None, revision="base"):
    """Decode one slice; words is its bitstream without the slice header."""
    header = SliceHeader(header_word)
    return SliceDecoder(header, channel, table_words, trace, revision).run(words)


# block model in stream order

class Packet:
    def __init__(self, kind, slice_number, words):
        self.kind = kind
        self.slice_number = slice_number
        self.words = words

    @property
    def header(self):
        return self.words[0]

    @property
    def payload(self):
        return self.words[1:5]


class BlockModel:
    def __init__(self, trace=None, traced=None, revision="base"):
        self.revision = revision
        self.tables = [[0] * 256, [0] * 256]
        self.loaded = [[False] * 256, [False] * 256]
        self.map = 0b10
        self.trace = trace
        self.traced = traced

    def configure(self, packet):
        header = packet.header
        if header >> 62 != 1:
            return
        target = header >> 60 & 3
        if target == 2:
            self.map = header & 3
        elif target < 2:
            address = header >> 48 & 255
            for word in packet.payload:
                self.tables[target][address] = word
                self.loaded[target][address] = True
                address = (address + 1) & 255

    def table_for(self, slice_type):
        number = self.map >> slice_type & 1
        if not all(self.loaded[number]):
            raise ValueError("slice uses init table %d before it is loaded" % number)
        return list(self.tables[number])

    def run(self, packets):
        """Return {slice number: SliceDecoder} for the slices of a packet list."""
        slices = {}
        order = []
        for packet in packets:
            if packet.kind == PACKET_CONFIG:
                self.configure(packet)
                continue
            if packet.slice_number >= STRAY_SLICE:
                continue
            header = packet.header
            if header >> 62 != 0:
                continue
            if header >> 53 & 1:
                slice_header = SliceHeader(packet.payload[0])
                slices[packet.slice_number] = {
                    "header": packet.payload[0],
                    "channel": header >> 54 & 31,
                    "table": self.table_for(slice_header.slice_type),
                    "words": list(packet.payload[1:]),
                }
                order.append(packet.slice_number)
            elif packet.slice_number in slices:
                slices[packet.slice_number]["words"] += packet.payload
            else:
                raise ValueError("packet of slice %d before its first packet" % packet.slice_number)
        results = {}
        for number in order:
            item = slices[number]
            trace = self.trace if number == self.traced else None
            results[number] = decode_slice(item["header"], item["words"], item["table"], item["channel"], trace,
                                           self.revision)
        return results


# case files

def read_stream(path):
    packets = []
    words = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("//"):
                continue
            value = int(line, 16)
            kind = value >> 76
            if kind == 15:
                break
            words.append(value & (1 << 64) - 1)
            if value >> 64 & 1:
                packets.append(Packet(kind, value >> 65 & 0x7FF, words))
                words = []
    if words:
        raise ValueError("%s ends inside a packet" % path)
    return packets


def stream_lines(packets, comment):
    lines = ["// " + comment]
    for packet in packets:
        for index, word in enumerate(packet.words):
            last = int(index == len(packet.words) - 1)
            lines.append("%020X" % (packet.kind << 76 | packet.slice_number << 65 | last << 64 | word))
    lines.append("F" + "0" * 19)
    return lines


def expected_lines(results, comment):
    lines = ["// " + comment]
    for number in sorted(results):
        for queues, value in results[number].entries:
            lines.append("%036X" % (number << 130 | queues << 128 | value))
    lines.append("F" + "0" * 35)
    return lines


def read_expected(path):
    entries = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("//"):
                continue
            value = int(line, 16)
            if value >> 140 == 15:
                break
            number = value >> 130 & 0x3FF
            entries.setdefault(number, []).append((value >> 128 & 3, value & (1 << 128) - 1))
    return entries


def bank_words(contexts):
    return [sum(contexts[4 * word + index] << (8 * index) for index in range(4)) for word in range(256)]


if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser(description="decode a case's stream.hex to the lines of expected.hex")
    parser.add_argument("stream")
    parser.add_argument("--trace", type=int, metavar="SLICE",
                        help="print every bin and entry of one slice instead: bin, kind, context and its new "
                             "byte, range and offset after the bin, bits read, value")
    parser.add_argument("--contexts", type=int, metavar="SLICE",
                        help="print the 256 context bank words that initialization writes for one slice")
    parser.add_argument("--revision", choices=REVISIONS, default="base", help="decoding process of a late change")
    arguments = parser.parse_args()
    model = BlockModel(print, arguments.trace, arguments.revision)
    results = model.run(read_stream(arguments.stream))
    if arguments.contexts is not None:
        result = results[arguments.contexts]
        for word in bank_words(init_contexts(result.table_words, result.header.slice_qp)):
            print("%08X" % word)
    elif arguments.trace is None:
        for line in expected_lines(results, "decoded by model/decoder.py"):
            print(line)
