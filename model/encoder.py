from decoder import (QUEUE_BACKGROUND, QUEUE_BOTH, QUEUE_ROI, REVISIONS, SLICE_P, SliceHeader, coefficient_entry,
                     end_entry, header_entry, macroblock_entry)
from tables import NEXT_LPS, NEXT_MPS, RLPS


class ArithmeticEncoder:
    def __init__(self):
        self.low = 0
        self.range = 510
        self.outstanding = 0
        self.first = True
        self.bits = []
        # bits the decoder has read once each bin is complete
        self.needed = 9
        self.needs = []

    def put(self, bit):
        if self.first:
            self.first = False
        else:
            self.bits.append(bit)
        while self.outstanding:
            self.bits.append(1 - bit)
            self.outstanding -= 1

    def renormalize(self):
        while self.range < 256:
            if self.low < 256:
                self.put(0)
            elif self.low >= 512:
                self.low -= 512
                self.put(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1
            self.needed += 1

    def regular(self, contexts, index, value):
        context = contexts[index]
        state = context & 63
        mps = context >> 6
        lps = RLPS[state][self.range >> 6 & 3]
        self.range -= lps
        if value != mps:
            self.low += self.range
            self.range = lps
            if state == 0:
                mps = 1 - mps
            state = NEXT_LPS[state]
        else:
            state = NEXT_MPS[state]
        contexts[index] = mps << 6 | state
        self.renormalize()
        self.needs.append(self.needed)

    def bypass(self, value):
        self.low <<= 1
        if value:
            self.low += self.range
        if self.low >= 1024:
            self.put(1)
            self.low -= 1024
        elif self.low < 512:
            self.put(0)
        else:
            self.low -= 512
            self.outstanding += 1
        self.needed += 1
        self.needs.append(self.needed)

    def terminate(self, value):
        self.range -= 2
        if not value:
            self.renormalize()
            self.needs.append(self.needed)
            return
        self.low += self.range
        self.needs.append(self.needed)

        # flush: the decoder reads no further than the stop bit written last
        self.range = 2
        needed = self.needed
        self.renormalize()
        self.needed = needed
        self.put(self.low >> 9 & 1)
        self.bits.append(self.low >> 8 & 1)
        self.bits.append(1)
        if len(self.bits) != self.needed:
            raise AssertionError("flush wrote %d bits, decoder reads %d" % (len(self.bits), self.needed))

    def words(self):
        bits = self.bits + [0] * (-len(self.bits) % 64)
        words = []
        for start in range(0, len(bits), 64):
            word = 0
            for bit in bits[start:start + 64]:
                word = word << 1 | bit
            words.append(word)
        return words


def initial_contexts(table_words, slice_qp):
    qp = slice_qp if slice_qp < 51 else 51
    contexts = [0] * 1024
    for address, word in enumerate(table_words):
        for pair in range(4):
            field = word >> (16 * pair) & 0xFFFF
            m = (field >> 8) - 256 * (field >> 15)
            n = (field & 255) - 256 * (field >> 7 & 1)
            pre = (m * qp >> 4) + n
            pre = 1 if pre < 1 else (126 if pre > 126 else pre)
            # from 64 up, pre is already the context byte with mps set
            contexts[4 * address + pair] = pre if pre >= 64 else 63 - pre
    return contexts


LUMA_GRID = {(2 * (index >> 2 & 1) + (index & 1), 2 * (index >> 3) + (index >> 1 & 1)): index
             for index in range(16)}


def block_order(macroblock):
    luma = macroblock["cbp_luma"]
    chroma = macroblock["cbp_chroma"]
    order = []
    for quadrant in range(4):
        if luma >> quadrant & 1:
            order += [4 * quadrant + index for index in range(4)]
    if chroma >= 1:
        order += [16, 17]
    if chroma == 2:
        order += [18 + index for index in range(8)]
    return order


class SliceEncoder:
    def __init__(self, slice_type, slice_qp, width, first_mb, channel, table_words, revision="base"):
        if revision not in REVISIONS:
            raise ValueError("unknown revision %s" % revision)
        self.revision = revision
        self.table_words = table_words
        self.slice_type = slice_type
        self.slice_qp = slice_qp
        self.width = width or 256
        self.first_mb = first_mb
        self.channel = channel
        self.header_word = SliceHeader.word(slice_type, slice_qp, width, first_mb)
        contexts = initial_contexts(table_words, slice_qp)
        self.shared = contexts[:8]
        self.banks = [list(contexts), list(contexts)]
        self.coder = ArithmeticEncoder()
        self.coded = {}
        self.records = []
        self.previous_qp_delta = 0
        self.layer = 0
        self.events = [(0, QUEUE_BOTH, header_entry(channel, SliceHeader(self.header_word)))]
        self.end_flags = []

        # macroblock number and context of every regular bin
        self.selections = []

    @property
    def bins(self):
        return len(self.coder.needs)

    def bin(self, index, value):
        contexts = self.shared if index < 8 else self.banks[self.layer]
        self.coder.regular(contexts, index, value)
        self.selections.append((len(self.records), index))

    def event(self, queues, entry):
        self.events.append((self.bins, queues, entry))

    def unary(self, value, maximum, contexts):
        for index in range(min(value, maximum)):
            self.bin(contexts[min(index, len(contexts) - 1)], 1)
        if value < maximum:
            self.bin(contexts[min(value, len(contexts) - 1)], 0)

    def exp_golomb(self, value, order):
        while value >= 1 << order:
            self.coder.bypass(1)
            value -= 1 << order
            order += 1
        self.coder.bypass(0)
        for shift in range(order - 1, -1, -1):
            self.coder.bypass(value >> shift & 1)

    # neighbors by address

    def left_of(self, address):
        if address % self.width == 0 or address - 1 < self.first_mb:
            return None
        return self.coded[address - 1]

    def above(self, address):
        if address - self.width < self.first_mb:
            return None
        return self.coded[address - self.width]

    def macroblock(self, record):
        address = record["address"]
        a = self.left_of(address)
        b = self.above(address)
        neighbors = [mb for mb in (a, b) if mb is not None]
        queue = QUEUE_ROI if record["layer"] else QUEUE_BACKGROUND

        if self.slice_type == SLICE_P:
            self.bin(sum(1 - mb["skip"] for mb in neighbors), record["skip"])
        self.bin(3 + sum(mb["layer"] for mb in neighbors), record["layer"])
        self.layer = record["layer"]

        # eco1: from here on a neighbor of the other layer is unavailable
        if self.revision == "eco1":
            a = a if a is not None and a["layer"] == self.layer else None
            b = b if b is not None and b["layer"] == self.layer else None
            neighbors = [mb for mb in (a, b) if mb is not None]

        if not record["skip"]:
            self.prediction(record, a, b, neighbors)
        self.event(queue, macroblock_entry(self.channel, record))
        self.previous_qp_delta = record["qp_delta"]

        for block in block_order(record):
            self.block(record, block, a, b, queue)
        self.coded[address] = record
        self.records.append(record)

    def end_of_slice(self, last):
        self.coder.terminate(last)
        self.end_flags.append(self.bins)

    def prediction(self, record, a, b, neighbors):
        base = 16 if self.slice_type == SLICE_P else 8
        first = sum(1 for mb in neighbors if not mb["skip"] and mb["mb_type"] != 0)
        self.unary(record["mb_type"], 5, [base + first, base + 3, base + 4, base + 5])

        if self.slice_type == SLICE_P and record["mb_type"] < 3:
            for component in (0, 1):
                base = 24 + 8 * component
                total = sum(abs(mb["mvd"][component]) for mb in neighbors)
                first = 2 if total > 32 else (1 if total > 2 else 0)
                value = record["mvd"][component]
                magnitude = abs(value)
                self.unary(magnitude, 9, [base + first, base + 3, base + 4, base + 5, base + 6])
                if magnitude >= 9:
                    self.exp_golomb(magnitude - 9, 3)
                if magnitude:
                    self.coder.bypass(1 if value < 0 else 0)

        # quadrant (column, row) of this macroblock or a neighbor
        def quadrant_clear(mb, column, row):
            if mb is None:
                return 0
            return 1 - (mb["cbp_luma"] >> (2 * row + column) & 1)

        for quadrant in range(4):
            column = quadrant & 1
            row = quadrant >> 1
            left = quadrant_clear(record, 0, row) if column else quadrant_clear(a, 1, row)
            top = quadrant_clear(record, column, 0) if row else quadrant_clear(b, column, 1)
            self.bin(40 + left + 2 * top, record["cbp_luma"] >> quadrant & 1)

        chroma = record["cbp_chroma"]
        left = int(a is not None and a["cbp_chroma"] > 0)
        top = int(b is not None and b["cbp_chroma"] > 0)
        self.bin(44 + left + 2 * top, int(chroma > 0))
        if chroma:
            left = int(a is not None and a["cbp_chroma"] == 2)
            top = int(b is not None and b["cbp_chroma"] == 2)
            self.bin(48 + left + 2 * top, int(chroma == 2))

        if record["cbp_luma"] or chroma:
            delta = record["qp_delta"]
            code = 2 * delta - 1 if delta > 0 else -2 * delta
            self.unary(code, 52, [52 + int(self.previous_qp_delta != 0), 54, 55])

    def flag_of(self, mb, block):
        if mb is None:
            return 0
        return int(block in mb["blocks"])

    def block_flag_context(self, record, block, a, b):
        if block < 16:
            column = 2 * (block >> 2 & 1) + (block & 1)
            row = 2 * (block >> 3) + (block >> 1 & 1)
            grid = LUMA_GRID
            left = self.flag_of(record, grid[(column - 1, row)]) if column else self.flag_of(a, grid[(3, row)])
            top = self.flag_of(record, grid[(column, row - 1)]) if row else self.flag_of(b, grid[(column, 3)])
        elif block < 18:
            left = self.flag_of(a, block)
            top = self.flag_of(b, block)
        else:
            component = (block - 18) >> 2
            index = (block - 18) & 3
            column = index & 1
            row = index >> 1
            start = 18 + 4 * component
            left = self.flag_of(record, start + 2 * row) if column else self.flag_of(a, start + 2 * row + 1)
            top = self.flag_of(record, start + column) if row else self.flag_of(b, start + 2 + column)
        return left + 2 * top

    def block(self, record, block, a, b, queue):
        category = 0 if block < 16 else (1 if block < 18 else 2)
        size = (16, 4, 15)[category]
        base = 64 + 44 * category
        levels = record["blocks"].get(block)
        self.bin(base + self.block_flag_context(record, block, a, b), int(levels is not None))
        if levels is None:
            return

        positions = sorted(position for position, _ in levels)
        highest = positions[-1]
        for index in range(size - 1):
            significant = int(index in positions)
            self.bin(base + 4 + index, significant)
            if significant:
                self.bin(base + 19 + index, int(index == highest))
                if index == highest:
                    break

        above_one = 0
        equal_one = 0
        group = []
        for count, (position, level) in enumerate(levels):
            value = abs(level) - 1
            first = base + 34 + (0 if above_one else min(4, 1 + equal_one))
            self.unary(value, 14, [first, base + 39 + min(4, above_one)])
            if value >= 14:
                self.exp_golomb(value - 14, 0)
            self.coder.bypass(int(level < 0))
            if value:
                above_one += 1
            else:
                equal_one += 1
            group.append((position, level))
            last = count == len(levels) - 1
            if len(group) == 4 or last:
                self.event(queue, coefficient_entry(self.channel, record["address"], block, group, int(last)))
                group = []

    def predicted_entries(self, length):
        """Entries the decoder must give when the slice bitstream holds length bits."""
        needs = self.coder.needs
        completed = 0
        while completed < len(needs) and needs[completed] <= length:
            completed += 1
        entries = [(queues, entry) for count, queues, entry in self.events if count <= completed]
        macroblocks = sum(1 for count in self.end_flags if count <= completed)
        aborted = int(completed < len(needs))
        entries.append((QUEUE_BOTH, end_entry(self.channel, macroblocks, aborted, completed)))
        return entries, macroblocks, completed, aborted


# random syntax

class Knobs:
    """Probabilities and scales of the random syntax; any can be overridden per slice."""

    def __init__(self, **settings):
        self.skip = 0.35
        self.intra = 0.1
        self.i_types = (0.35, 0.2, 0.15, 0.1, 0.1, 0.1)
        self.p_types = (0.6, 0.25, 0.15)
        self.quadrant = 0.6
        self.chroma = (0.4, 0.3, 0.3)
        self.block = 0.65
        self.density = 0.55
        self.decay = 0.78
        self.magnitude = 2.5
        self.ones = 0.6
        self.large_level = 0.004
        self.qp_delta = 0.15
        self.mvd = 6.0
        self.large_mvd = 0.02
        self.medium_mvd = 0.15
        self.mvd_values = None
        self.extreme = 0.0
        self.full = 0.0
        self.layer = ("rectangle", 0.25, 0.65, 0, 1 << 16)
        self.skipped = None
        for key, value in settings.items():
            if not hasattr(self, key):
                raise KeyError(key)
            setattr(self, key, value)


class SyntaxGenerator:
    def __init__(self, rng, knobs, slice_type, width, first_mb):
        self.rng = rng
        self.knobs = knobs
        self.slice_type = slice_type
        self.width = width or 256
        self.first_mb = first_mb
        self.previous_layer = 0
        self.extremes = 0

    def chance(self, probability):
        return self.rng.random() < probability

    def integer(self, low, high):
        return low + int(self.rng.random() * (high - low + 1))

    def pick(self, weights):
        point = self.rng.random() * sum(weights)
        for index, weight in enumerate(weights):
            point -= weight
            if point < 0:
                return index
        return len(weights) - 1

    # drawn by repeated trials, so no library rounding can change a case
    def geometric(self, mean):
        keep = mean / (1.0 + mean)
        value = 0
        while self.rng.random() < keep:
            value += 1
        return value

    # both ends of a range in turn
    def extreme_value(self, low, high):
        self.extremes += 1
        return high if self.extremes & 1 else low

    def layer(self, address):
        mode = self.knobs.layer
        kind = mode[0]
        index = address - self.first_mb
        if kind == "roi":
            value = 1
        elif kind == "background":
            value = 0
        elif kind == "alternate":
            value = (index + mode[1]) & 1
        elif kind == "rows":
            value = (address // self.width - self.first_mb // self.width + mode[1]) & 1
        elif kind == "random":
            value = int(self.chance(mode[1]))
        elif kind == "list":
            value = mode[1][index % len(mode[1])]
        elif kind == "runs":
            switch = mode[2] if self.previous_layer else mode[1]
            value = 1 - self.previous_layer if self.chance(switch) else self.previous_layer
        else:
            # columns as a fraction of the width, rows counted from the slice's first row
            x = (address % self.width) / self.width
            y = address // self.width - self.first_mb // self.width
            value = int(mode[1] <= x < mode[2] and mode[3] <= y < mode[4])
        self.previous_layer = value
        return value

    def macroblock(self, address):
        knobs = self.knobs
        record = {"address": address, "skip": 0, "layer": self.layer(address), "mb_type": 0, "mvd": [0, 0],
                  "cbp_luma": 0, "cbp_chroma": 0, "qp_delta": 0, "blocks": {}}
        p_slice = self.slice_type == SLICE_P
        if knobs.skipped is not None:
            skipped = address - self.first_mb in knobs.skipped
        else:
            skipped = p_slice and self.chance(knobs.skip)
        if p_slice and skipped:
            record["skip"] = 1
            return record

        if p_slice and not self.chance(knobs.intra):
            record["mb_type"] = self.pick(knobs.p_types)
            record["mvd"] = [self.motion(), self.motion()]
        elif p_slice:
            record["mb_type"] = 3 + self.integer(0, 2)
        else:
            record["mb_type"] = self.pick(knobs.i_types)

        luma = 0
        for quadrant in range(4):
            luma |= int(self.chance(knobs.quadrant)) << quadrant
        record["cbp_luma"] = luma
        chroma = self.pick(knobs.chroma)
        record["cbp_chroma"] = chroma

        if luma or chroma:
            if self.chance(knobs.extreme):
                record["qp_delta"] = self.extreme_value(-26, 26)
            elif self.chance(knobs.qp_delta):
                magnitude = 1 + self.geometric(1.0)
                record["qp_delta"] = min(magnitude, 26) * (1 if self.chance(0.5) else -1)

        for quadrant in range(4):
            if luma >> quadrant & 1:
                self.fill(record, [4 * quadrant + index for index in range(4)], 16)
        if chroma:
            self.fill(record, [16, 17], 4)
        if chroma == 2:
            self.fill(record, list(range(18, 26)), 15)
        return record

    def motion(self):
        knobs = self.knobs
        if knobs.mvd_values:
            magnitude = knobs.mvd_values[self.integer(0, len(knobs.mvd_values) - 1)]
            return -magnitude if self.chance(0.5) else magnitude
        if self.chance(knobs.extreme):
            return self.extreme_value(-8192, 8191)
        if self.chance(knobs.large_mvd):
            magnitude = self.integer(9, 2000)
        elif self.chance(knobs.medium_mvd):
            magnitude = self.integer(10, 40)
        elif self.chance(0.3):
            return 0
        else:
            magnitude = 1 + self.geometric(knobs.mvd)
        magnitude = min(magnitude, 8191)
        return -magnitude if self.chance(0.5) else magnitude

    def fill(self, record, blocks, size):
        coded = [block for block in blocks if self.chance(self.knobs.block)]
        if not coded:
            coded = [blocks[self.integer(0, len(blocks) - 1)]]
        for block in coded:
            record["blocks"][block] = self.coefficients(size)

    def coefficients(self, size):
        knobs = self.knobs
        if self.chance(knobs.full):
            positions = list(range(size))
        else:
            positions = []
            probability = knobs.density
            for index in range(size):
                if self.chance(probability):
                    positions.append(index)
                probability *= knobs.decay
        if not positions:
            positions = [min(self.geometric(1.5), size - 1)]
        levels = []
        for count, position in enumerate(reversed(positions)):
            if self.chance(knobs.extreme):
                magnitude = 32767
            elif self.chance(knobs.large_level):
                magnitude = self.integer(15, 3000)
            elif count < 3 and self.chance(knobs.ones):
                magnitude = 1
            else:
                mean = knobs.magnitude * (1.0 - position / size) + 0.2
                magnitude = 1 + self.geometric(mean)
            level = -magnitude if self.chance(0.5) else magnitude
            levels.append((position, level))
        return levels


def reencode(encoder, revision):
    """Encode the macroblocks of an encoded slice again with the contexts of another revision."""
    again = SliceEncoder(encoder.slice_type, encoder.slice_qp, encoder.header_word >> 48 & 255, encoder.first_mb,
                         encoder.channel, encoder.table_words, revision)
    for count, record in enumerate(encoder.records):
        again.macroblock(record)
        again.end_of_slice(int(count == len(encoder.records) - 1))
    return again


def encode_slice(rng, knobs, slice_type, slice_qp, width, first_mb, channel, table_words,
                 bins=None, macroblocks=None, revision="base"):
    """Generate and encode one slice, ending at a bin or macroblock count."""
    encoder = SliceEncoder(slice_type, slice_qp, width, first_mb, channel, table_words, revision)
    generator = SyntaxGenerator(rng, knobs, slice_type, width, first_mb)
    address = first_mb
    while True:
        if address > 0xFFFF:
            raise ValueError("slice runs past macroblock address 65535")
        encoder.macroblock(generator.macroblock(address))
        count = len(encoder.records)
        if macroblocks is not None:
            last = count >= macroblocks
        else:
            last = encoder.bins + 1 >= bins
        encoder.end_of_slice(int(last))
        if last:
            return encoder
        address += 1
