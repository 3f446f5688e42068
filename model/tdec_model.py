# TDEC reference model

import heapq
import math
from dataclasses import dataclass, field

# Block geometry
CHANNELS = 4
ENGINES = 2
STREAMS_PER_ENGINE = 4
STREAM_STRIDE = 8
GLOBAL_STREAMS = CHANNELS * STREAM_STRIDE
SEGMENT_MCUS = 16
BEAT_BYTES = 16
SPLIT_BYTES = 4096

# Lane and buffer limits
MAX_PAYLOAD = 1024
BUFFER_BYTES = 2048
SERVE_BYTES = 864
PACING_BUCKET = 1024
PACING_BYTES_PER_US = 37.5
RX_PERIOD_NS = 1.6
CORE_PERIOD_NS = 1000.0 / 850.0

# Stream format limits
DC_SIZE_MAX = 11
AC_SIZE_MAX = 10
COEF_MIN = -2048
COEF_MAX = 2047
KEPT_POSITIONS = (0, 1, 2, 4)
TABLE_CAPACITY = (12, 162, 12, 162)
TABLE_OFFSET = (0, 12, 174, 186)
BLOCK_COMPONENT = (0, 0, 1, 2)
BLOCK_CLASS = (0, 0, 1, 1)

# Context words
CONTEXT_WORDS = 16
COUNT_WORDS = (11, 11, 12, 12)
QUANT_WORD = 13
WRITTEN_WORDS = 14

# Channel register words
STREAM_CFG = 0x00
CTX_ADDR = 0x28
CTX_CMD = 0x29
CTX_DATA = 0x30

# Top registers
CHANNEL_WINDOW = 0x400
BASE_REG = 0x800
PITCH_REG = 0x804
CFG_REG = 0x808

PICTURE_KINDS = ("flat", "gradient", "bars", "noise", "text")
TABLE_MODES = ("stats", "full", "fixed")
ERROR_KINDS = ("invalid_code", "dc_size", "ac_size", "ac_symbol", "coef_past", "zrl_past", "truncate")


class ModelError(Exception):
    pass


class DecodeError(Exception):
    pass


def clamp(value, low, high):
    return max(low, min(high, value))


def zigzag_order():
    order = []
    for diagonal in range(15):
        cells = [(row, diagonal - row) for row in range(8) if 0 <= diagonal - row < 8]
        if diagonal % 2 == 0:
            cells.reverse()
        order.extend(cells)
    return order


ZIGZAG = zigzag_order()
DC_SYMBOLS = list(range(DC_SIZE_MAX + 1))
AC_SYMBOLS = [0x00, 0xF0] + [(run << 4) | size for run in range(16) for size in range(1, AC_SIZE_MAX + 1)]


# Synthetic pictures

# 75% colour bars as (Y, Cb, Cr), white to black
COLOUR_BARS = (
    (180, 128, 128), (162, 44, 142), (131, 156, 44), (112, 72, 58),
    (84, 184, 198), (65, 100, 212), (35, 212, 114), (16, 128, 128),
)

# Seven strokes of a glyph cell as (row, column) lists
GLYPH_STROKES = (
    [(0, c) for c in range(5)],
    [(r, 4) for r in range(4)],
    [(r, 4) for r in range(3, 7)],
    [(6, c) for c in range(5)],
    [(r, 0) for r in range(3, 7)],
    [(r, 0) for r in range(4)],
    [(3, c) for c in range(5)],
)


def plane(rows, columns, value):
    return [[value] * columns for _ in range(rows)]


def make_picture(kind, width, height, frame, rng):
    """Return (Y, Cb, Cr) planes of a 4:2:2 picture of width x height MCUs."""
    rows = 8 * height
    luma_columns = 16 * width
    chroma_columns = 8 * width
    luma = plane(rows, luma_columns, 128)
    blue = plane(rows, chroma_columns, 128)
    red = plane(rows, chroma_columns, 128)

    if kind == "flat":
        level = 40 + 50 * (frame % 4)
        luma = plane(rows, luma_columns, level)
        blue = plane(rows, chroma_columns, 128 + 8 * (frame % 3))
        red = plane(rows, chroma_columns, 128 - 8 * (frame % 3))

    elif kind == "gradient":
        span = luma_columns + 2 * rows
        for r in range(rows):
            for c in range(luma_columns):
                luma[r][c] = 16 + 219 * ((c + 2 * r + 6 * frame) % span) // span
            for c in range(chroma_columns):
                blue[r][c] = 64 + 128 * c // chroma_columns
                red[r][c] = 192 - 128 * r // rows

    elif kind == "bars":
        for r in range(rows):
            for c in range(luma_columns):
                luma[r][c] = COLOUR_BARS[(8 * c // luma_columns + frame) % 8][0]
            for c in range(chroma_columns):
                bar = COLOUR_BARS[(8 * c // chroma_columns + frame) % 8]
                blue[r][c] = bar[1]
                red[r][c] = bar[2]

    elif kind == "noise":
        for r in range(rows):
            luma[r] = [rng.randrange(256) for _ in range(luma_columns)]
            blue[r] = [128 + rng.randrange(-96, 97) for _ in range(chroma_columns)]
            red[r] = [128 + rng.randrange(-96, 97) for _ in range(chroma_columns)]

    elif kind == "text":
        luma = plane(rows, luma_columns, 24)
        for cell_row in range(rows // 8):
            for cell_column in range(luma_columns // 6):
                strokes = rng.getrandbits(7)
                for index, cells in enumerate(GLYPH_STROKES):
                    if strokes >> index & 1:
                        for r, c in cells:
                            luma[8 * cell_row + r][6 * cell_column + c] = 235
            tint = 112 if cell_row % 2 else 144
            for r in range(8 * cell_row, 8 * cell_row + 8):
                blue[r] = [tint] * chroma_columns

    else:
        raise ModelError(f"unknown picture kind {kind!r}")

    return luma, blue, red


# Forward transform and quantizer

DCT_MATRIX = [
    [(math.sqrt(0.5) if u == 0 else 1.0) * 0.5 * math.cos((2 * x + 1) * u * math.pi / 16) for x in range(8)]
    for u in range(8)
]


def forward_dct(samples):
    """8x8 forward DCT of level-shifted samples, returned as F[v][u]."""
    rows = [[sum(DCT_MATRIX[u][x] * samples[y][x] for x in range(8)) for u in range(8)] for y in range(8)]
    return [[sum(DCT_MATRIX[v][y] * rows[y][u] for y in range(8)) for u in range(8)] for v in range(8)]


def quant_table(scale, chroma):
    """Quantizer of 64 entries in row order, growing with frequency."""
    extra = 2 if chroma else 0
    return [clamp(int(scale * (2 + v + u + extra) / 2 + 0.5), 1, 255) for v in range(8) for u in range(8)]


def quantize(coefficients, table):
    """Quantize F[v][u] and return the 64 values in zig-zag order."""
    values = []
    for v, u in ZIGZAG:
        ratio = coefficients[v][u] / table[8 * v + u]
        level = int(math.floor(abs(ratio) + 0.5))
        values.append(level if ratio >= 0 else -level)
    values[1:] = [clamp(value, -1023, 1023) for value in values[1:]]
    return values


def block_samples(planes, mcu_x, mcu_y, block):
    if block < 2:
        source = planes[0]
        left = 16 * mcu_x + 8 * block
    else:
        source = planes[block - 1]
        left = 8 * mcu_x
    return [[source[8 * mcu_y + r][left + c] - 128 for c in range(8)] for r in range(8)]


# Canonical Huffman tables

@dataclass
class HuffmanTable:
    counts: list
    values: list

    def codes(self):
        """Return {symbol: (code, length)} in canonical order."""
        result = {}
        code = 0
        index = 0
        for length in range(1, 17):
            for _ in range(self.counts[length - 1]):
                result[self.values[index]] = (code, length)
                code += 1
                index += 1
            code <<= 1
        return result

    def has_all_ones(self):
        return any(code == (1 << length) - 1 for code, length in self.codes().values())


def huffman_table(frequencies):
    """Build a table with code lengths of at most 16 that leaves the all-ones code free."""
    ranked = sorted(frequencies, key=lambda symbol: (-frequencies[symbol], symbol))

    # Add a reserved leaf of weight 0 so that the all-ones code is the one left over
    weights = [frequencies[symbol] for symbol in ranked] + [0]
    lengths = [0] * len(weights)
    heap = [(weight, index, [index]) for index, weight in enumerate(weights)]
    heapq.heapify(heap)
    sequence = len(heap)
    while len(heap) > 1:
        weight_a, _, leaves_a = heapq.heappop(heap)
        weight_b, _, leaves_b = heapq.heappop(heap)
        for leaf in leaves_a + leaves_b:
            lengths[leaf] += 1
        heapq.heappush(heap, (weight_a + weight_b, sequence, leaves_a + leaves_b))
        sequence += 1

    bits = [0] * (max(max(lengths), 16) + 1)
    for length in lengths:
        bits[length] += 1

    # Limit to 16 bits, keeping the code complete
    for longest in range(len(bits) - 1, 16, -1):
        while bits[longest] > 0:
            shorter = longest - 2
            while bits[shorter] == 0:
                shorter -= 1
            bits[longest] -= 2
            bits[longest - 1] += 1
            bits[shorter + 1] += 2
            bits[shorter] -= 1

    # Drop the reserved leaf from the longest length
    longest = 16
    while bits[longest] == 0:
        longest -= 1
    bits[longest] -= 1
    return HuffmanTable(counts=bits[1:17], values=ranked)


def fixed_weight(table, symbol):
    """Weight of a symbol in the fixed tables, independent of the picture."""
    if table % 2 == 0:
        return 1 << (DC_SIZE_MAX + 1 - symbol)
    if symbol == 0x00:
        return 1 << 14
    if symbol == 0xF0:
        return 1 << 3
    run, size = symbol >> 4, symbol & 15
    return 1 << max(1, 13 - run - size)


def stream_tables(usage, mode):
    """Four tables from the symbol counts of a stream's coded data."""
    tables = []
    for table in range(4):
        used = usage[table]
        legal = DC_SYMBOLS if table % 2 == 0 else AC_SYMBOLS
        frequencies = dict(used)
        if not frequencies:
            frequencies[legal[0]] = 1

        if mode in ("full", "fixed"):
            if mode == "fixed":
                frequencies = {symbol: fixed_weight(table, symbol) if symbol in legal else 1 for symbol in frequencies}
            else:
                frequencies = {symbol: count + 1 for symbol, count in frequencies.items()}
            spare = sorted((symbol for symbol in legal if symbol not in frequencies),
                           key=lambda symbol: (-fixed_weight(table, symbol), symbol))
            room = TABLE_CAPACITY[table] - len(frequencies)
            for symbol in spare[:max(room, 0)]:
                frequencies[symbol] = fixed_weight(table, symbol) if mode == "fixed" else 1

        elif mode != "stats":
            raise ModelError(f"unknown table mode {mode!r}")

        if len(frequencies) > TABLE_CAPACITY[table]:
            raise ModelError(f"table {table} needs {len(frequencies)} symbols, more than {TABLE_CAPACITY[table]}")
        tables.append(huffman_table(frequencies))
    return tables


# Context words

@dataclass
class Context:
    tables: list
    quant: list

    def words(self):
        """The 16 context words of 256 bits, byte b in bits 8b + 7 to 8b."""
        image = bytearray(32 * CONTEXT_WORDS)
        for table, huffman in enumerate(self.tables):
            offset = TABLE_OFFSET[table]
            image[offset:offset + len(huffman.values)] = bytes(huffman.values)
            count_offset = 32 * COUNT_WORDS[table] + 16 * (table % 2)
            image[count_offset:count_offset + 16] = bytes(huffman.counts)
        image[32 * QUANT_WORD:32 * QUANT_WORD + 8] = bytes(self.quant[0] + self.quant[1])
        return [int.from_bytes(image[32 * word:32 * word + 32], "little") for word in range(CONTEXT_WORDS)]

    @classmethod
    def from_words(cls, words):
        image = b"".join(word.to_bytes(32, "little") for word in words)
        tables = []
        for table in range(4):
            count_offset = 32 * COUNT_WORDS[table] + 16 * (table % 2)
            counts = list(image[count_offset:count_offset + 16])
            total = sum(counts)
            if total > TABLE_CAPACITY[table]:
                raise ModelError(f"table {table} holds {total} codes, more than {TABLE_CAPACITY[table]}")
            offset = TABLE_OFFSET[table]
            tables.append(HuffmanTable(counts=counts, values=list(image[offset:offset + total])))
        quant_bytes = image[32 * QUANT_WORD:32 * QUANT_WORD + 8]
        return cls(tables=tables, quant=[list(quant_bytes[0:4]), list(quant_bytes[4:8])])


# Stream encoder

def magnitude(value):
    """Return (size, bits) of a coefficient or difference."""
    size = abs(value).bit_length()
    return size, value if value >= 0 else value + (1 << size) - 1


def block_symbols(values, predictor, dc_table):
    """Code one block: a list of (table, symbol, size, bits) entries."""
    ac_table = dc_table + 1
    size, bits = magnitude(values[0] - predictor)
    symbols = [(dc_table, size, size, bits)]
    run = 0
    for position in range(1, 64):
        value = values[position]
        if value == 0:
            run += 1
            continue
        while run > 15:
            symbols.append((ac_table, 0xF0, 0, 0))
            run -= 16
        size, bits = magnitude(value)
        symbols.append((ac_table, (run << 4) | size, size, bits))
        run = 0
    if run > 0:
        symbols.append((ac_table, 0x00, 0, 0))
    return symbols


def error_symbols(kind, block_code, rng):
    """Replace the start of a block's code with a deliberate fault."""
    dc_entry = block_code[0]
    ac_table = dc_entry[0] + 1
    zero_run = (ac_table, 0xF0, 0, 0)
    if kind == "invalid_code":
        return [(None, 0, 16, 0xFFFF)] + block_code
    if kind == "dc_size":
        return [(dc_entry[0], 12, 12, rng.getrandbits(12))] + block_code[1:]
    if kind == "ac_size":
        return [dc_entry, (ac_table, 0x0B, 11, rng.getrandbits(11))] + block_code[1:]
    if kind == "ac_symbol":
        return [dc_entry, (ac_table, 0x50, 0, 0)] + block_code[1:]
    if kind == "coef_past":
        return [dc_entry, zero_run, zero_run, zero_run, (ac_table, 0xF1, 1, 1)] + block_code[1:]
    if kind == "zrl_past":
        return [dc_entry, zero_run, zero_run, zero_run, zero_run] + block_code[1:]
    raise ModelError(f"unknown error kind {kind!r}")


@dataclass
class StreamSpec:
    channel: int = 0
    stream: int = 0
    width: int = 2
    height: int = 1
    frames: int = 2
    pictures: tuple = ("gradient",)
    tables: str = "stats"
    quant: object = 4
    dequant: object = None
    base: int = 0
    pitch: int = 128
    enable: bool = True
    packet: tuple = (64, 256)
    errors: tuple = ()
    drops: tuple = ()
    padding: int = 0

    @property
    def global_stream(self):
        return STREAM_STRIDE * self.channel + self.stream

    def cfg_value(self):
        return int(self.enable) | self.width << 8 | self.height << 16


@dataclass
class EncodedStream:
    spec: StreamSpec
    context: Context
    payloads: list
    coefficients: list
    symbol_counts: list


def encode_stream(spec, rng):
    """Code a stream's frames and build its context."""
    if spec.width % 2 or not 2 <= spec.width <= 120 or not 1 <= spec.height <= 135:
        raise ModelError(f"stream {spec.global_stream}: {spec.width} x {spec.height} MCUs is not a legal frame")

    # Pick quantizer tables
    if isinstance(spec.quant, dict):
        quantizers = [list(spec.quant["luma"]), list(spec.quant["chroma"])]
    else:
        quantizers = [quant_table(spec.quant, False), quant_table(spec.quant, True)]
    if any(len(table) != 64 or not all(1 <= entry <= 255 for entry in table) for table in quantizers):
        raise ModelError(f"stream {spec.global_stream}: a quantizer needs 64 entries of 1 to 255")

    # Code every block as symbols
    frame_codes = []
    frame_values = []
    for frame in range(spec.frames):
        kind = spec.pictures[frame % len(spec.pictures)]
        planes = make_picture(kind, spec.width, spec.height, frame, rng)
        predictors = [0, 0, 0]
        blocks = []
        values_of_frame = []
        for mcu_y in range(spec.height):
            for mcu_x in range(spec.width):
                for block in range(4):
                    class_index = BLOCK_CLASS[block]
                    component = BLOCK_COMPONENT[block]
                    coefficients = forward_dct(block_samples(planes, mcu_x, mcu_y, block))
                    values = quantize(coefficients, quantizers[class_index])
                    values[0] = clamp(values[0], predictors[component] - 2047, predictors[component] + 2047)
                    blocks.append(block_symbols(values, predictors[component], 2 * class_index))
                    values_of_frame.append(values)
                    predictors[component] = values[0]
        frame_codes.append(blocks)
        frame_values.append(values_of_frame)

    # Put in the requested faults
    truncations = {}
    for error in spec.errors:
        frame = error["frame"]
        index = 4 * error.get("mcu", 0) + error.get("block", 0)
        if not 0 <= frame < spec.frames or not 0 <= index < len(frame_codes[frame]):
            raise ModelError(f"stream {spec.global_stream}: error {error} is outside the stream")
        if error["kind"] == "truncate":
            truncations[frame] = index
        else:
            frame_codes[frame][index] = error_symbols(error["kind"], frame_codes[frame][index], rng)

    # Build the tables from the symbol statistics
    usage = [{} for _ in range(4)]
    for blocks in frame_codes:
        for code in blocks:
            for table, symbol, _, _ in code:
                if table is not None:
                    usage[table][symbol] = usage[table].get(symbol, 0) + 1
    tables = stream_tables(usage, spec.tables)
    codebooks = [table.codes() for table in tables]

    # Pack the bits, padding each frame with ones
    payloads = []
    symbol_counts = []
    for frame, blocks in enumerate(frame_codes):
        parts = []
        length = 0
        block_starts = []
        count = 0
        for code in blocks:
            block_starts.append(length)
            for table, symbol, size, value in code:
                if table is not None:
                    word, code_length = codebooks[table][symbol]
                    parts.append(format(word, f"0{code_length}b"))
                    length += code_length
                    count += 1
                if size:
                    parts.append(format(value, f"0{size}b"))
                    length += size
        stream_bits = "".join(parts)
        if frame in truncations:
            stream_bits = stream_bits[:max(8, -(-block_starts[truncations[frame]] // 8) * 8)]
        stream_bits += "1" * (-len(stream_bits) % 8)
        payload = int(stream_bits, 2).to_bytes(len(stream_bits) // 8, "big")

        # Add bytes after the last MCU for the engine to skip
        if frame not in truncations:
            payload += bytes(rng.randrange(256) for _ in range(spec.padding))
        payloads.append(payload)
        symbol_counts.append(count)

    # Keep the quantizer entries of the four kept positions
    if spec.dequant is not None:
        quant = [list(spec.dequant[0:4]), list(spec.dequant[4:8])]
    else:
        quant = [[table[8 * ZIGZAG[p][0] + ZIGZAG[p][1]] for p in KEPT_POSITIONS] for table in quantizers]
    context = Context(tables=tables, quant=quant)
    return EncodedStream(spec=spec, context=context, payloads=payloads, coefficients=frame_values,
                         symbol_counts=symbol_counts)


# Packetizer and lane

@dataclass
class Packet:
    stream: int
    frame: int
    flags: int
    payload: bytes
    sent: int
    first: bool
    last: bool

    def header(self):
        return bytes([self.stream, self.flags, len(self.payload) >> 8, len(self.payload) & 0xFF])


def packetize(encoded, rng):
    """Split each frame into packets and apply the requested packet faults."""
    spec = encoded.spec
    low, high = spec.packet
    if not 1 <= low <= high <= MAX_PAYLOAD:
        raise ModelError(f"stream {spec.global_stream}: packet sizes {spec.packet} are not within 1 to {MAX_PAYLOAD}")

    frames = []
    for frame, payload in enumerate(encoded.payloads):
        packets = []
        position = 0
        while position < len(payload):
            size = min(rng.randint(low, high), len(payload) - position)
            packets.append(Packet(stream=spec.stream, frame=frame, flags=0, payload=payload[position:position + size],
                                  sent=size, first=position == 0, last=position + size == len(payload)))
            position += size
        packets[0].flags |= 1
        packets[-1].flags |= 2
        frames.append(packets)

    # Apply drops to frames small enough that the engine never starts them
    for drop in spec.drops:
        frame = drop["frame"]
        if not 0 <= frame < len(frames):
            raise ModelError(f"stream {spec.global_stream}: drop {drop} is outside the stream")
        if len(encoded.payloads[frame]) >= SERVE_BYTES - 64:
            raise ModelError(f"stream {spec.global_stream}: frame {frame} is too long for a drop, "
                             f"keep it under {SERVE_BYTES - 64} bytes")
        packets = frames[frame]
        if drop["kind"] == "cut":
            packet = packets[drop.get("packet", 0)]
            packet.sent = drop.get("at", 0)
            if not 0 <= packet.sent < len(packet.payload):
                raise ModelError(f"stream {spec.global_stream}: cut at {packet.sent} is not inside the packet")
        elif drop["kind"] == "no_end":
            packets[-1].flags &= ~2
        elif drop["kind"] == "no_start":
            packets[0].flags &= ~1
        else:
            raise ModelError(f"unknown drop kind {drop['kind']!r}")
    return frames


@dataclass
class LaneOptions:
    pacing: str = "rule"
    gap: float = 0.0
    spacing: int = 0
    trailer: int = 0
    lead_in: int = 8
    shuffle: bool = False
    bad_headers: tuple = ()
    symbol_cycles: int = 8
    mcu_cycles: int = 64
    frame_cycles: int = 2000


def bad_header(kind, streams, rng):
    """A malformed header and a few bytes of payload."""
    length = rng.randint(1, 8)
    if kind == "stream":
        header = [rng.randint(streams, 15), 1, 0, length]
    elif kind == "reserved":
        header = [rng.randrange(streams), 1 | 4 << rng.randrange(6), 0, length]
    elif kind == "length_zero":
        header = [rng.randrange(streams), 1, 0, 0]
    elif kind == "length_long":
        header = [rng.randrange(streams), 1, 0x04, 0x01]
    else:
        raise ModelError(f"unknown bad header kind {kind!r}")
    return bytes(header) + bytes(rng.randrange(256) for _ in range(length))


def schedule_lane(streams, options, stream_count, rng):
    """Interleave the packets of a lane's streams into one entry per rx_clk cycle.

    streams maps the stream number to (frames of packets, per-frame service estimate in rx cycles,
    set of frames that must be decoded alone).
    """
    entries = [0] * options.lead_in
    rate = PACING_BYTES_PER_US * RX_PERIOD_NS / 1000.0
    order = sorted(streams)
    queues = {s: [packet for packets in streams[s][0] for packet in packets] for s in order}
    position = {s: 0 for s in order}
    tokens = {s: (float(PACING_BUCKET), 0) for s in order}
    done = {s: [] for s in order}
    sent_bytes = {s: {} for s in order}
    bad = sorted(options.bad_headers, key=lambda item: item["after"])
    packets_sent = 0
    turn = 0

    def ready_time(s, packet):
        now = len(entries)
        times = [now]
        alone = streams[s][2]
        frame = packet.frame

        # Keep back-to-back traffic within the buffer, falling back to the pacing rule for a long frame
        paced = options.pacing == "rule"
        if options.pacing == "burst":
            waiting = [g for g in range(frame) if done[s][g] > now]
            held = sum(sent_bytes[s].get(g, 0) for g in waiting) + sent_bytes[s].get(frame, 0)
            if held + len(packet.payload) > BUFFER_BYTES - 2 * BEAT_BYTES:
                if waiting:
                    times.append(min(done[s][g] for g in waiting))
                else:
                    paced = True

        # Keep to the pacing bucket
        if paced:
            level, since = tokens[s]
            level = min(PACING_BUCKET, level + rate * (now - since))
            if level < len(packet.payload):
                times.append(now + math.ceil((len(packet.payload) - level) / rate))

        # Hold a frame with a fault until the frame before is decoded, and the one after it too
        if packet.first and frame > 0 and (frame in alone or frame - 1 in alone):
            times.append(done[s][frame - 1])

        # Never let a third frame end wait in the buffer
        if packet.last and frame > 1:
            times.append(done[s][frame - 2])

        return max(times)

    while any(position[s] < len(queues[s]) for s in order) or bad:
        # Insert malformed packets where asked
        if bad and bad[0]["after"] <= packets_sent:
            data = bad_header(bad.pop(0)["kind"], stream_count, rng)
            entries.append(0x300 | data[0])
            entries.extend(0x200 | byte for byte in data[1:])
            entries.extend([0] * options.spacing)
            continue

        # Pick the next stream that may send
        candidates = [s for s in order if position[s] < len(queues[s])]
        if not candidates:
            packets_sent = bad[0]["after"]
            continue
        rotation = [s for s in order[turn:] + order[:turn] if s in candidates]
        if options.shuffle:
            rng.shuffle(rotation)
        times = {s: ready_time(s, queues[s][position[s]]) for s in rotation}
        chosen = next((s for s in rotation if times[s] <= len(entries)), None)
        if chosen is None:
            entries.extend([0] * (min(times.values()) - len(entries)))
            continue
        turn = (order.index(chosen) + 1) % len(order)
        packet = queues[chosen][position[chosen]]
        position[chosen] += 1
        packets_sent += 1

        # Take the payload from the bucket
        now = len(entries)
        level, since = tokens[chosen]
        level = min(PACING_BUCKET, level + rate * (now - since))
        tokens[chosen] = (level - len(packet.payload), now)

        # Send header and payload, with idle cycles between bytes if asked
        data = packet.header() + packet.payload[:packet.sent]
        entries.append(0x300 | data[0])
        for byte in data[1:]:
            if options.gap and rng.random() < options.gap:
                entries.append(0)
            entries.append(0x200 | byte)
        if packet.sent == len(packet.payload) and options.trailer:
            entries.extend(0x200 | rng.randrange(256) for _ in range(rng.randint(0, options.trailer)))
        entries.extend([0] * options.spacing)

        # Estimate when the engine has finished the frame
        frame = packet.frame
        sent_bytes[chosen][frame] = sent_bytes[chosen].get(frame, 0) + len(packet.payload)
        if packet.last:
            previous = done[chosen][frame - 1] if frame else 0
            done[chosen].append(max(len(entries), previous) + streams[chosen][1][frame])

    return entries


def service_estimate(encoded, options):
    """Conservative decode time of each frame, in rx_clk cycles."""
    spec = encoded.spec
    mcus = spec.width * spec.height
    core_cycles = [options.symbol_cycles * symbols + options.mcu_cycles * mcus + options.frame_cycles
                   for symbols in encoded.symbol_counts]
    return [math.ceil(cycles * CORE_PERIOD_NS / RX_PERIOD_NS) for cycles in core_cycles]


# Demux

@dataclass
class LanePacket:
    data: bytearray = field(default_factory=bytearray)
    length: int = None
    cut: bool = False

    def complete(self):
        return self.length is not None and len(self.data) >= 4 + self.length


def parse_lane(entries):
    """Split lane entries into packets; a packet that a sop cuts short is marked cut."""
    packets = []
    current = None
    for entry in entries:
        if not entry >> 9 & 1:
            continue
        byte = entry & 0xFF
        if entry >> 8 & 1:
            if current is not None and not current.complete():
                current.cut = True
            current = LanePacket()
            packets.append(current)
        if current is None or current.complete():
            continue
        current.data.append(byte)
        if len(current.data) == 4:
            current.length = current.data[2] << 8 | current.data[3]
    return packets


@dataclass
class StreamState:
    sync: bool = False
    frame: bytearray = None
    drops: int = 0
    errors: int = 0
    frames: int = 0
    symbols: int = 0
    quads: list = field(default_factory=list)
    log: list = field(default_factory=list)

    def lose(self):
        self.sync = False
        self.frame = None


@dataclass
class ChannelResult:
    streams: list
    lane_bad: int = 0
    lane_cut: int = 0
    pending: int = 0


def run_channel(entries, configs, stream_count):
    """Demux a lane and decode each completed frame.

    configs maps a stream to (enabled, width, height, context words). Frames are decoded as soon as their
    frame-end packet is accepted, which the lane scheduler makes safe.
    """
    result = ChannelResult(streams=[StreamState() for _ in range(stream_count)])
    for packet in parse_lane(entries):
        if len(packet.data) < 4:
            # Count a cut header under LANE_BAD once the bytes it holds are already malformed
            partial = packet.data
            malformed = (len(partial) >= 1 and partial[0] >= stream_count) or (len(partial) >= 2 and partial[1] >> 2)
            if packet.cut and malformed:
                result.lane_bad += 1
            elif packet.cut:
                result.lane_cut += 1
            else:
                result.pending += 1
            continue

        # Drop a malformed header
        stream, flags = packet.data[0], packet.data[1]
        if stream >= stream_count or flags >> 2 or not 1 <= packet.length <= MAX_PAYLOAD:
            result.lane_bad += 1
            continue
        state = result.streams[stream]
        if stream not in configs or not configs[stream][0]:
            continue

        # Drop a cut packet
        if packet.cut:
            result.lane_cut += 1
            state.lose()
            state.log.append("cut")
            continue
        if not packet.complete():
            result.pending += 1
            continue

        # Keep the frame order
        frame_start = flags & 1
        frame_end = flags >> 1 & 1
        if not state.sync:
            if not frame_start:
                continue
            state.sync = True
            state.frame = bytearray()
            state.log.append("sync")
        elif frame_start and state.frame is not None:
            state.drops += 1
            state.lose()
            state.log.append("drop: frame start inside a frame")
            continue
        elif not frame_start and state.frame is None:
            state.drops += 1
            state.lose()
            state.log.append("drop: no frame start")
            continue
        elif frame_start:
            state.frame = bytearray()

        state.frame += packet.data[4:4 + packet.length]
        if not frame_end:
            continue

        # Decode the completed frame
        _, width, height, words = configs[stream]
        outcome = decode_frame(bytes(state.frame), Context.from_words(words), width, height, stream)
        state.quads.extend(outcome.quads)
        state.symbols += outcome.symbols
        if outcome.error:
            state.errors += 1
            state.lose()
            state.log.append(f"error: {outcome.error}")
        else:
            state.frames += 1
            state.frame = None
            state.log.append("frame")
    return result


# Engine and dequantizer

class HuffmanDecoder:
    def __init__(self, table):
        self.values = table.values
        self.max_code = [-1] * 17
        self.min_code = [0] * 17
        self.first_index = [0] * 17
        code = 0
        index = 0
        for length in range(1, 17):
            count = table.counts[length - 1]
            self.min_code[length] = code
            self.first_index[length] = index
            if count:
                self.max_code[length] = code + count - 1
            code = (code + count) << 1
            index += count

    def decode(self, reader):
        code = 0
        for length in range(1, 17):
            code = code << 1 | reader.bit()
            if code <= self.max_code[length]:
                return self.values[self.first_index[length] + code - self.min_code[length]]
        raise DecodeError("invalid code")


class BitReader:
    def __init__(self, payload):
        self.value = int.from_bytes(payload, "big")
        self.limit = 8 * len(payload)
        self.position = 0
        self.symbols = 0

    def bit(self):
        if self.position >= self.limit:
            raise DecodeError("payload ends before the last MCU")
        self.position += 1
        return self.value >> (self.limit - self.position) & 1

    def bits(self, count):
        value = 0
        for _ in range(count):
            value = value << 1 | self.bit()
        return value


def extend(bits, size):
    if size == 0:
        return 0
    return bits if bits >> (size - 1) else bits - (1 << size) + 1


def decode_block(reader, decoders, class_index):
    """Parse one block; returns its 64 values in zig-zag order with the DC as a difference."""
    size = decoders[2 * class_index].decode(reader)
    if size > DC_SIZE_MAX:
        raise DecodeError(f"DC size {size}")
    values = [0] * 64
    values[0] = extend(reader.bits(size), size)
    reader.symbols += 1

    ac = decoders[2 * class_index + 1]
    position = 1
    while position < 64:
        symbol = ac.decode(reader)
        run, size = symbol >> 4, symbol & 15
        if symbol == 0x00:
            reader.symbols += 1
            break
        if symbol == 0xF0:
            if position + 15 > 63:
                raise DecodeError(f"ZRL past position 63 from {position}")
            reader.symbols += 1
            position += 16
            continue
        if size == 0:
            raise DecodeError(f"AC symbol 0x{symbol:02X}")
        if size > AC_SIZE_MAX:
            raise DecodeError(f"AC size {size}")
        if position + run > 63:
            raise DecodeError(f"coefficient at position {position + run}")
        values[position + run] = extend(reader.bits(size), size)
        reader.symbols += 1
        position += run + 1
    return values


def dequantize(value, entry):
    return clamp(value * entry, COEF_MIN, COEF_MAX)


def pack_quad(coefficients, block, stream, frame_start):
    word = 0
    for index, value in enumerate(coefficients):
        word |= (value & 0xFFF) << (12 * index)
    return word | block << 48 | stream << 50 | int(frame_start) << 54


def abort_quad(stream):
    return 1 << 55 | stream << 50


@dataclass
class FrameOutcome:
    quads: list
    symbols: int
    error: str = None


def decode_frame(payload, context, width, height, stream):
    """Engine parse, DPCM, keep decision and dequantizer for one frame."""
    decoders = [HuffmanDecoder(table) for table in context.tables]
    reader = BitReader(payload)
    predictors = [0, 0, 0]
    quads = []
    try:
        for mcu in range(width * height):
            for block in range(4):
                class_index = BLOCK_CLASS[block]
                values = decode_block(reader, decoders, class_index)
                # Keep the DC sum in 12 bits two's complement, as the engine does
                total = (predictors[BLOCK_COMPONENT[block]] + values[0]) & 0xFFF
                predictors[BLOCK_COMPONENT[block]] = total - 0x1000 if total & 0x800 else total
                values[0] = predictors[BLOCK_COMPONENT[block]]
                kept = [dequantize(values[p], entry) for p, entry in zip(KEPT_POSITIONS, context.quant[class_index])]
                quads.append(pack_quad(kept, block, stream, mcu == 0 and block == 0))
    except DecodeError as error:
        quads.append(abort_quad(stream))
        return FrameOutcome(quads=quads, symbols=reader.symbols, error=str(error))
    return FrameOutcome(quads=quads, symbols=reader.symbols)


def unpack_quad(quad):
    coefficients = []
    for index in range(4):
        value = quad >> (12 * index) & 0xFFF
        coefficients.append(value - 0x1000 if value & 0x800 else value)
    return {
        "coefficients": coefficients,
        "block": quad >> 48 & 3,
        "stream": quad >> 50 & 15,
        "frame_start": quad >> 54 & 1,
        "abort": quad >> 55 & 1,
    }


# Top: transform, UYVY words, segments and bursts

def block_pixels(coefficients):
    """2x2 inverse transform of one block: pixels[y][x]."""
    f00, f01, f10, f11 = coefficients
    pixels = []
    for y in range(2):
        sy = 1 if y == 0 else -1
        row = []
        for x in range(2):
            sx = 1 if x == 0 else -1
            total = 32 * f00 + 29 * sx * f01 + 29 * sy * f10 + 26 * sx * sy * f11 + 128
            row.append(clamp(128 + (total >> 8), 0, 255))
        pixels.append(row)
    return pixels


def mcu_words(blocks):
    """Two 64-bit UYVY words of an MCU from the pixels of Y0, Y1, Cb and Cr."""
    luma0, luma1, blue, red = blocks
    words = []
    for y in range(2):
        line = [blue[y][0], luma0[y][0], red[y][0], luma0[y][1], blue[y][1], luma1[y][0], red[y][1], luma1[y][1]]
        words.append(int.from_bytes(bytes(line), "little"))
    return words


def split_burst(address, beats):
    """Return [(address, beats)], split where the burst would cross a 4 KB boundary."""
    room = (SPLIT_BYTES - address % SPLIT_BYTES) // BEAT_BYTES
    if beats <= room:
        return [(address, beats)]
    return [(address, room), ((address + room * BEAT_BYTES) & 0xFFFFFFFF, beats - room)]


@dataclass
class StoreResult:
    bursts: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    frames: int = 0


def frame_store(quads, width, height, base, pitch):
    """Follow one stream's quads through the assembler, tile bank and AXI master."""
    result = StoreResult()
    mcu = None
    blocks = []
    segment = ([], [])
    for quad in quads:
        fields = unpack_quad(quad)

        # Discard the partial MCU and segment on abort
        if fields["abort"]:
            mcu = None
            blocks = []
            segment = ([], [])
            continue
        if fields["frame_start"]:
            mcu = 0
            blocks = []
            segment = ([], [])
            frame_base, frame_pitch = base, pitch
        if mcu is None:
            raise ModelError("a quad arrived outside a frame")
        if fields["block"] != len(blocks):
            raise ModelError(f"block {fields['block']} arrived in place of block {len(blocks)}")
        blocks.append(block_pixels(fields["coefficients"]))
        if len(blocks) < 4:
            continue

        # Add the MCU to its segment
        x, y = mcu % width, mcu // width
        for half, word in enumerate(mcu_words(blocks)):
            segment[half].append(word)
        blocks = []
        mcu += 1

        # Write both lines once the segment is complete
        if (x + 1) % SEGMENT_MCUS == 0 or x + 1 == width:
            offset = 8 * SEGMENT_MCUS * (x // SEGMENT_MCUS)
            for half in range(2):
                words = segment[half]
                address = (frame_base + (2 * y + half) * frame_pitch + offset) & 0xFFFFFFFF
                data = [words[2 * i] | words[2 * i + 1] << 64 for i in range(len(words) // 2)]
                start = 0
                for burst_address, beats in split_burst(address, len(data)):
                    result.bursts.append((burst_address, beats - 1))
                    for i in range(beats):
                        result.beats.append(((burst_address + BEAT_BYTES * i) & 0xFFFFFFFF, data[start + i]))
                    start += beats
            segment = ([], [])
            if mcu == width * height:
                result.frames += 1
                mcu = None
    return result


# Register writes

def context_writes(encoded_streams):
    """Control-bus writes that load the context of a channel's streams.

    A CTX_DATA word is written only when the staging register does not hold it already.
    """
    writes = []
    staging = None
    for word in range(WRITTEN_WORDS):
        for encoded in encoded_streams:
            value = encoded.context.words()[word]
            parts = [value >> (32 * i) & 0xFFFFFFFF for i in range(8)]
            for i, part in enumerate(parts):
                if staging is None or staging[i] != part:
                    writes.append((CTX_DATA + i, part))
            staging = parts
            writes.append((CTX_ADDR, encoded.spec.stream << 4 | word))
            writes.append((CTX_CMD, 1))
    return writes


def channel_setup(encoded_streams):
    """Control-bus writes of a channel-level bench: contexts, then STREAM_CFG."""
    writes = context_writes(encoded_streams)
    for encoded in encoded_streams:
        writes.append((STREAM_CFG + encoded.spec.stream, encoded.spec.cfg_value()))
    return writes


def top_setup(encoded_streams):
    """Register-port writes: contexts through each channel window, then BASE, PITCH and CFG."""
    writes = []
    for channel in range(CHANNELS):
        members = [encoded for encoded in encoded_streams if encoded.spec.channel == channel]
        for word, data in context_writes(members):
            writes.append((CHANNEL_WINDOW + 0x100 * channel + 4 * word, data))
    for encoded in encoded_streams:
        offset = 0x10 * encoded.spec.global_stream
        writes.append((BASE_REG + offset, encoded.spec.base & 0xFFFFFFF0))
        writes.append((PITCH_REG + offset, encoded.spec.pitch & 0xFFF0))
        writes.append((CFG_REG + offset, encoded.spec.cfg_value()))
    return writes
