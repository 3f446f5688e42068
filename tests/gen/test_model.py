# Reference model self-tests

import math
import os
import random
import shutil
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import tdec_model as model  # noqa: E402


def expected_quads(encoded, frame):
    """Quads straight from the encoder's quantized values."""
    spec = encoded.spec
    quads = []
    for index, values in enumerate(encoded.coefficients[frame]):
        block = index % 4
        entries = encoded.context.quant[model.BLOCK_CLASS[block]]
        kept = [model.dequantize(values[p], entry) for p, entry in zip(model.KEPT_POSITIONS, entries)]
        quads.append(model.pack_quad(kept, block, spec.stream, index == 0))
    return quads


def lane_of(packets):
    """Lane entries for (header bytes, payload bytes, bytes sent) tuples, back to back."""
    entries = []
    for header, payload, sent in packets:
        data = bytes(header) + bytes(payload)[:sent]
        entries.append(0x300 | data[0])
        entries.extend(0x200 | byte for byte in data[1:])
    return entries


class HuffmanTests(unittest.TestCase):
    def test_lengths_limited_and_all_ones_free(self):
        print("huffman: 162 skewed symbols")
        weights = {}
        a, b = 1, 1
        for symbol in model.AC_SYMBOLS:
            weights[symbol] = a
            a, b = b, a + b
        table = model.huffman_table(weights)
        self.assertEqual(sum(table.counts), 162)
        self.assertFalse(table.has_all_ones())
        kraft = sum(count / 2 ** (length + 1) for length, count in enumerate(table.counts))
        self.assertAlmostEqual(kraft + 2 ** -16, 1.0)

    def test_single_symbol(self):
        print("huffman: one symbol")
        table = model.huffman_table({5: 10})
        self.assertEqual(table.codes(), {5: (0, 1)})


class RoundTripTests(unittest.TestCase):
    def test_encoder_to_decoder(self):
        for kind in model.PICTURE_KINDS:
            for mode in model.TABLE_MODES:
                with self.subTest(picture=kind, tables=mode):
                    print(f"round trip: {kind} picture, {mode} tables")
                    spec = model.StreamSpec(stream=3, width=4, height=2, frames=2, pictures=(kind,), tables=mode,
                                            quant=2)
                    encoded = model.encode_stream(spec, random.Random(kind + mode))
                    for table in encoded.context.tables:
                        self.assertLessEqual(len(table.values), 162)
                        self.assertFalse(table.has_all_ones())
                    context = model.Context.from_words(encoded.context.words())
                    self.assertEqual(context, encoded.context)
                    for frame, payload in enumerate(encoded.payloads):
                        outcome = model.decode_frame(payload, context, 4, 2, 3)
                        self.assertIsNone(outcome.error)
                        self.assertEqual(outcome.quads, expected_quads(encoded, frame))
                        self.assertEqual(outcome.symbols, encoded.symbol_counts[frame])

    def test_padding_is_skipped(self):
        print("round trip: bytes after the last MCU")
        spec = model.StreamSpec(width=2, height=1, frames=2, pictures=("text",), padding=9)
        encoded = model.encode_stream(spec, random.Random(6))
        for frame, payload in enumerate(encoded.payloads):
            outcome = model.decode_frame(payload, encoded.context, 2, 1, 0)
            self.assertIsNone(outcome.error)
            self.assertEqual(outcome.quads, expected_quads(encoded, frame))

    def test_full_tables_hold_every_symbol(self):
        print("round trip: full tables hold 12 and 162 symbols")
        spec = model.StreamSpec(width=2, height=1, frames=1, tables="full")
        encoded = model.encode_stream(spec, random.Random(1))
        self.assertEqual([len(table.values) for table in encoded.context.tables], [12, 162, 12, 162])


class ErrorTests(unittest.TestCase):
    def test_each_error_aborts_its_block(self):
        for kind in model.ERROR_KINDS:
            with self.subTest(kind=kind):
                print(f"error: {kind}")
                error = {"frame": 1, "kind": kind, "mcu": 1, "block": 2}
                spec = model.StreamSpec(width=2, height=2, frames=2, pictures=("noise",), errors=(error,))
                encoded = model.encode_stream(spec, random.Random(kind))
                good = model.decode_frame(encoded.payloads[0], encoded.context, 2, 2, 0)
                self.assertIsNone(good.error)
                outcome = model.decode_frame(encoded.payloads[1], encoded.context, 2, 2, 0)
                self.assertIsNotNone(outcome.error)
                self.assertEqual(outcome.quads[-1], model.abort_quad(0))
                if kind == "truncate":
                    self.assertLessEqual(len(outcome.quads) - 1, 6)
                    self.assertIn("ends", outcome.error)
                else:
                    self.assertEqual(len(outcome.quads) - 1, 6)
                    self.assertEqual(outcome.quads[:-1], expected_quads(encoded, 1)[:6])

    def test_zrl_reaching_63_ends_block(self):
        print("error: ZRL from position 48 fills the block")
        dc = model.HuffmanTable(counts=[1] + [0] * 15, values=[0])
        ac = model.HuffmanTable(counts=[1, 1] + [0] * 14, values=[0xF0, 0xE1])
        decoders = [model.HuffmanDecoder(table) for table in (dc, ac, dc, ac)]

        # Code DC 0, ZRL, ZRL, run 14 size 1, then ZRL from position 48
        reader = model.BitReader(bytes([0b00010101]))
        values = model.decode_block(reader, decoders, 0)
        self.assertEqual(values, [0] * 47 + [1] + [0] * 16)
        self.assertEqual(reader.position, 7)
        self.assertEqual(reader.symbols, 5)


class TransformTests(unittest.TestCase):
    def test_weights_match_inverse_dct(self):
        print("transform: weights from the 8x8 inverse DCT")
        mean = sum(math.cos((2 * x + 1) * math.pi / 16) for x in range(4)) / 4
        self.assertEqual(round(256 / 8), 32)
        self.assertEqual(round(256 * mean / (4 * math.sqrt(2))), 29)
        self.assertEqual(round(256 * mean * mean / 4), 26)

    def test_known_answers(self):
        print("transform: known answers")
        self.assertEqual(model.block_pixels([64, 0, 0, 0]), [[136, 136], [136, 136]])
        self.assertEqual(model.block_pixels([0, 100, 0, 0]), [[139, 117], [139, 117]])
        self.assertEqual(model.block_pixels([0, 0, 100, 0]), [[139, 139], [117, 117]])
        self.assertEqual(model.block_pixels([0, 0, 0, -100]), [[118, 138], [138, 118]])
        self.assertEqual(model.block_pixels([2047, 0, 0, 0]), [[255, 255], [255, 255]])
        self.assertEqual(model.block_pixels([-2048, 0, 0, 0]), [[0, 0], [0, 0]])

    def test_thumbnail_follows_picture(self):
        print("transform: gradient thumbnail against the quarter means")
        spec = model.StreamSpec(width=4, height=2, frames=1, pictures=("gradient",), quant=1)
        encoded = model.encode_stream(spec, random.Random(7))
        planes = model.make_picture("gradient", 4, 2, 0, random.Random(7))
        outcome = model.decode_frame(encoded.payloads[0], encoded.context, 4, 2, 0)
        for index, quad in enumerate(outcome.quads):
            mcu, block = divmod(index, 4)
            samples = model.block_samples(planes, mcu % 4, mcu // 4, block)
            pixels = model.block_pixels(model.unpack_quad(quad)["coefficients"])
            for y in range(2):
                for x in range(2):
                    quarter = [samples[4 * y + r][4 * x + c] for r in range(4) for c in range(4)]
                    self.assertLessEqual(abs(128 + sum(quarter) / 16 - pixels[y][x]), 2)

    def test_uyvy_order(self):
        print("transform: UYVY byte order")
        blocks = [[[1, 2], [3, 4]], [[5, 6], [7, 8]], [[9, 10], [11, 12]], [[13, 14], [15, 16]]]
        top, bottom = model.mcu_words(blocks)
        self.assertEqual(top.to_bytes(8, "little"), bytes([9, 1, 13, 2, 10, 5, 14, 6]))
        self.assertEqual(bottom.to_bytes(8, "little"), bytes([11, 3, 15, 4, 12, 7, 16, 8]))


class BurstTests(unittest.TestCase):
    def test_split_at_4k(self):
        print("bursts: base 960, pitch 3840, line 4, segment 0")
        address = 960 + 4 * 3840
        self.assertEqual(address, 0x3FC0)
        self.assertEqual(model.split_burst(address, 8), [(0x3FC0, 4), (0x4000, 4)])
        self.assertEqual(model.split_burst(0x3F80, 8), [(0x3F80, 8)])

    def test_frame_store_split(self):
        print("bursts: a 16 x 3 MCU frame in mosaic column 1")
        spec = model.StreamSpec(stream=1, width=16, height=3, frames=1, base=960, pitch=3840)
        encoded = model.encode_stream(spec, random.Random(2))
        outcome = model.decode_frame(encoded.payloads[0], encoded.context, 16, 3, 1)
        store = model.frame_store(outcome.quads, 16, 3, 960, 3840)
        self.assertEqual(store.frames, 1)
        self.assertEqual(len(store.bursts), 7)
        self.assertIn((0x3FC0, 3), store.bursts)
        self.assertIn((0x4000, 3), store.bursts)
        self.assertEqual(len(store.beats), 6 * 8)

    def test_abort_discards_partial_segment(self):
        print("bursts: an abort in the second MCU row")
        error = {"frame": 0, "kind": "ac_symbol", "mcu": 3, "block": 1}
        spec = model.StreamSpec(width=2, height=2, frames=1, errors=(error,))
        encoded = model.encode_stream(spec, random.Random(3))
        outcome = model.decode_frame(encoded.payloads[0], encoded.context, 2, 2, 0)
        store = model.frame_store(outcome.quads, 2, 2, 0, 16)
        self.assertEqual(store.frames, 0)
        self.assertEqual(store.bursts, [(0, 0), (16, 0)])


class DemuxTests(unittest.TestCase):
    def setUp(self):
        spec = model.StreamSpec(width=2, height=1, frames=1)
        self.encoded = model.encode_stream(spec, random.Random(4))
        self.payload = self.encoded.payloads[0]
        self.configs = {0: (True, 2, 1, self.encoded.context.words()), 1: (False, 2, 1, self.encoded.context.words())}

    def header(self, stream, flags, length=None):
        length = len(self.payload) if length is None else length
        return [stream, flags, length >> 8, length & 0xFF]

    def test_rules(self):
        print("demux: malformed, disabled, cut, out of order")
        full = len(self.payload)
        packets = [
            (self.header(8, 3), self.payload, full),
            (self.header(0, 7), self.payload, full),
            (self.header(0, 3, 0), b"", 0),
            (self.header(0, 3, 1025), self.payload, full),
            (self.header(1, 3), self.payload, full),
            (self.header(0, 2), self.payload, full),
            (self.header(0, 3), self.payload, full),
            (self.header(0, 3), self.payload, full - 1),
            (self.header(0, 2), self.payload, full),
            (self.header(0, 1), self.payload, full),
            (self.header(0, 1), self.payload, full),
            (self.header(0, 3), self.payload, full),
            (self.header(0, 2), self.payload, full),
        ]
        result = model.run_channel(lane_of(packets), self.configs, 8)
        state = result.streams[0]
        self.assertEqual(result.lane_bad, 4)
        self.assertEqual(result.lane_cut, 1)
        self.assertEqual(state.drops, 2)
        self.assertEqual(state.frames, 2)
        self.assertEqual(state.log, ["sync", "frame", "cut", "sync", "drop: frame start inside a frame", "sync",
                                     "frame", "drop: no frame start"])
        self.assertEqual(result.streams[1].frames, 0)

    def test_trailing_bytes_ignored(self):
        print("demux: bytes after the payload")
        entries = lane_of([(self.header(0, 3), self.payload, len(self.payload))]) + [0x2AA, 0x255, 0]
        entries += lane_of([(self.header(0, 3), self.payload, len(self.payload))])
        result = model.run_channel(entries, self.configs, 8)
        self.assertEqual(result.streams[0].frames, 2)
        self.assertEqual(result.lane_cut, 0)


class LaneTests(unittest.TestCase):
    def test_pacing_rule(self):
        print("lane: pacing rule over every interval")
        options = model.LaneOptions(frame_cycles=0, symbol_cycles=0, mcu_cycles=0)
        streams = {}
        for stream in (0, 5):
            spec = model.StreamSpec(stream=stream, width=8, height=2, frames=4, pictures=("noise",), quant=1,
                                    packet=(600, 1024))
            encoded = model.encode_stream(spec, random.Random(stream))
            frames = model.packetize(encoded, random.Random(stream))
            streams[stream] = (frames, model.service_estimate(encoded, options), set())
        entries = model.schedule_lane(streams, options, 8, random.Random(5))
        starts = {0: [], 5: []}
        for cycle, entry in enumerate(entries):
            if entry >> 8 & 1:
                stream = entry & 0xFF
                length = entries[cycle + 2] << 8 & 0xFF00 | entries[cycle + 3] & 0xFF
                starts[stream].append((cycle, length))
        for stream, sends in starts.items():
            self.assertGreater(sum(length for _, length in sends), 4 * model.PACING_BUCKET)
            for first in range(len(sends)):
                total = 0
                for last in range(first, len(sends)):
                    total += sends[last][1]
                    microseconds = (sends[last][0] - sends[first][0]) * model.RX_PERIOD_NS / 1000
                    self.assertLessEqual(total, model.PACING_BUCKET + model.PACING_BYTES_PER_US * microseconds)
        decoded = model.run_channel(entries, {}, 8)
        self.assertEqual(decoded.lane_bad + decoded.lane_cut, 0)


class GeneratorTests(unittest.TestCase):
    def test_repeatable(self):
        print("generator: two runs give the same files")
        source = os.path.join(REPOSITORY, "tests", "cases", "smoke_chan", "case.json")
        outputs = []
        for run in range(2):
            with tempfile.TemporaryDirectory() as folder:
                case = os.path.join(folder, "smoke_chan")
                os.mkdir(case)
                shutil.copy(source, case)
                subprocess.run([sys.executable, os.path.join(HERE, "make_case.py"), case], check=True,
                               stdout=subprocess.DEVNULL)
                files = {}
                for name in sorted(os.listdir(case)):
                    with open(os.path.join(case, name)) as handle:
                        files[name] = handle.read()
                outputs.append(files)
        self.assertEqual(outputs[0], outputs[1])
        self.assertIn("quads0.hex", outputs[0])


if __name__ == "__main__":
    unittest.main()
