# Reference model checks

import os
import re
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
from blob import Blob, pattern_byte
from casefile import HEADER_LINE
from gen_cases import v4, v6, V4_DESTINATION, v4_address
from packets import ones_sum, ipv4_header_checksum, fold
from rfe_model import (Engine, COUNTERS, DROP_REASONS, NUM_BANKS, NUM_PAGES, SLOTS_PER_BANK, copied_options, key_hash,
                       parse)


def feed(engine, frames, start=0, gap=100, tuser=0):
    cycle = start
    for index, frame in enumerate(frames):
        beats = max(1, -(-len(frame) // 32))
        engine.receive(frame, tuser, cycle, cycle + beats - 1, engine.frame_number + 1 if index or start else 0)
        cycle += beats + gap
    return cycle


def output_bytes(engine):
    return [[frame.to_bytes() for frame in output.frames] for output in engine.outputs]


def check_sums(test, engine):
    test.assertEqual(engine.counters["DROPS"], sum(engine.counters[name] for name in DROP_REASONS))


class BlobTest(unittest.TestCase):
    def test_pattern_vector(self):
        # The testbench computes the same bytes; these values pin the function
        self.assertEqual([pattern_byte(1, k) for k in range(6)], [0x07, 0xF0, 0x97, 0x30, 0x8E, 0x9B])

    def test_slice_and_join(self):
        blob = Blob.literal(b"abcd") + Blob.pattern(5, 10, 20) + Blob.literal(b"xyz")
        data = blob.to_bytes()
        self.assertEqual(len(blob), 27)
        for start, end in ((0, 27), (2, 9), (4, 24), (10, 27), (5, 6)):
            self.assertEqual(blob.slice(start, end).to_bytes(), data[start:end])
        self.assertEqual(blob.replace(3, b"QQ").to_bytes(), data[:3] + b"QQ" + data[5:])


class PacketTest(unittest.TestCase):
    def test_ipv4_header_checksum(self):
        flow = v4(100, 1, 0x1234)
        header = flow.whole().to_bytes()[:20]
        self.assertEqual(ones_sum(header), 0xFFFF)
        self.assertEqual(ipv4_header_checksum(header), (header[10] << 8) | header[11])

    def test_udp_checksum_verifies(self):
        for flow in (v4(1000, 2, 7), v6(999, 3, 8), v4(300, 4, 9, inner_version=6, extension=2)):
            data = flow.datagram.to_bytes()
            pseudo = ones_sum(bytes(flow.source) + bytes(flow.destination)) + 17 + len(data)
            self.assertEqual(fold(ones_sum(data) + pseudo), 0xFFFF)

    def test_key_hash_slices(self):
        key = (1 << 87) | (1 << 20) | 5
        self.assertEqual(key_hash(key, 88), (1 << 7) ^ 1 ^ 5)

    def test_parse_fields(self):
        flow = v4(3000, 5, 0x4321, options=bytes([1]) * 8)
        frame = flow.piece(1480, 1480, True)
        parsed = parse(frame, 0)
        self.assertFalse(parsed.header_error)
        self.assertTrue(parsed.is_fragment)
        self.assertEqual((parsed.header_bytes, parsed.offset, parsed.ip_payload), (28, 185, 1480))
        self.assertTrue(parse(frame, 0x100).header_error)


class EngineTest(unittest.TestCase):
    def test_reassembly_in_any_order(self):
        for order in ([0, 1, 2, 3], [3, 2, 1, 0], [2, 0, 3, 1]):
            engine = Engine()
            flow = v4(3000, 10, 0x100)
            pieces = flow.fragments(800)
            feed(engine, [pieces[i] for i in order])
            self.assertEqual(len(engine.outputs), 1)
            frames = output_bytes(engine)[0]
            self.assertEqual(len(frames), 3)
            payload = b"".join(frame[20:] for frame in frames)
            self.assertEqual(payload, flow.datagram.to_bytes())
            for frame in frames:
                self.assertEqual(ones_sum(frame[:20]), 0xFFFF)
            self.assertEqual(engine.free_pages, NUM_PAGES)
            self.assertEqual(len(engine.contexts), 0)

    def test_unfragmented_passes_unchanged(self):
        engine = Engine()
        frame = v4(500, 11, 0x200, dont_fragment=True).whole()
        feed(engine, [frame])
        self.assertEqual(output_bytes(engine), [[frame.to_bytes()]])

    def test_refragment_offsets_and_flags(self):
        engine = Engine()
        engine.write_register(0x010, 576)
        flow = v4(2000, 12, 0x300, options=bytes([1]) * 12)
        feed(engine, flow.fragments(1000))
        frames = output_bytes(engine)[0]
        self.assertEqual([len(frame) for frame in frames], [576, 572, 572, 20 + 2000 - 544 - 2 * 552])
        self.assertEqual([frame[0] for frame in frames], [0x48, 0x45, 0x45, 0x45])
        for index, frame in enumerate(frames):
            flags = (frame[6] << 8) | frame[7]
            self.assertEqual(flags & 0x1FFF, (0, 544, 1096, 1648)[index] // 8)
            self.assertEqual(bool(flags & 0x2000), index < 3)

    def test_copied_options_walk(self):
        record_route = bytes([7, 11, 4]) + bytes(8) + bytes([0])
        self.assertEqual(copied_options(record_route), b"")
        mixed = bytes([1, 0x94, 4, 0, 0, 7, 7, 4, 0, 0, 0, 0, 0x83, 7, 4, 10, 9, 8, 7, 0])
        self.assertEqual(copied_options(mixed), bytes([0x94, 4, 0, 0, 0x83, 7, 4, 10, 9, 8, 7, 0]))
        self.assertEqual(copied_options(bytes([0, 0x94, 4, 0, 0])), b"")

    def test_offset_zero_header_in_either_order(self):
        record_route = bytes([7, 11, 4]) + bytes(8) + bytes([0])
        flow = v4(2960, 30, 0x610)
        first = flow.piece(0, 1480, True, options=record_route)
        second = flow.piece(1480, 1480, False)
        for order in ([first, second], [second, first]):
            engine = Engine()
            feed(engine, order)
            frames = output_bytes(engine)[0]
            self.assertEqual([len(frame) for frame in frames], [32 + 1464, 20 + 1480, 20 + 16])
            self.assertEqual([frame[0] for frame in frames], [0x48, 0x45, 0x45])
            self.assertEqual(frames[0][20:32], record_route)
            self.assertEqual(b"".join(frame[frame[0] % 16 * 4:] for frame in frames), flow.datagram.to_bytes())
            for frame in frames:
                header = frame[:frame[0] % 16 * 4]
                self.assertEqual(ipv4_header_checksum(header), (header[10] << 8) | header[11])

    def test_offset_zero_header_over_ipv6(self):
        flow = v6(2000, 31, 0x620)
        later = flow.piece(1000, 1000, False, class_flow=0x6FF12345, hop_limit=9)
        first = flow.piece(0, 1000, True)
        engine = Engine()
        feed(engine, [later, first])
        frames = output_bytes(engine)[0]
        self.assertEqual([len(frame) for frame in frames], [48 + 1448, 48 + 552])
        for frame in frames:
            self.assertEqual(frame[:4] + frame[7:8], first.to_bytes()[:4] + first.to_bytes()[7:8])

    def test_length_error_first_fragment_holds_nothing(self):
        for version, extra in ((4, -3), (4, 5), (6, -3), (6, 5)):
            for bad_frames in (1, 2):
                engine = Engine()
                flow = (v4 if version == 4 else v6)(240, 32, 0x630)
                pieces = flow.fragments(80)
                data = pieces[0].to_bytes()
                bad = data[:extra] if extra < 0 else data + bytes(extra)
                cycle = feed(engine, [Blob.literal(bad)] * bad_frames, gap=0)
                feed(engine, pieces, start=cycle, gap=0)
                self.assertEqual(engine.counters["DROP_HEADER"], bad_frames)
                self.assertEqual(engine.counters["DROPS"], bad_frames)
                self.assertEqual(output_bytes(engine), [[flow.whole().to_bytes()]])
                self.assertEqual((len(engine.contexts), engine.free_pages), (0, NUM_PAGES))

    def test_dropped_copy_keeps_stored_header(self):
        flow = v4(600, 33, 0x640)
        pieces = [flow.piece(offset, 200, offset < 400, ttl=40, tos=0x20) for offset in (0, 200, 400)]
        copy = flow.piece(0, 200, True, ttl=99, tos=0x88, options=bytes([1, 1, 1, 0])).to_bytes()
        for bad in (copy[:-3], copy + bytes(5)):
            engine = Engine()
            cycle = feed(engine, [pieces[0], Blob.literal(bad)], gap=6)
            feed(engine, pieces[1:], start=cycle, gap=0)
            self.assertEqual(engine.counters["DROP_HEADER"], 1)
            frame = output_bytes(engine)[0][0]
            self.assertEqual((len(frame), frame[0], frame[1], frame[8]), (620, 0x45, 0x20, 40))
        engine = Engine()
        last = feed(engine, pieces, gap=0)
        engine.receive(flow.piece(0, 200, True, ttl=120, tos=0xB8), 0, last, last + 6, 3)
        self.assertEqual(engine.counters["DROP_DUPLICATE"], 1)
        frame = output_bytes(engine)[0][0]
        self.assertEqual((frame[1], frame[8]), (0x20, 40))

    def test_ipv6_identification_counter(self):
        engine = Engine()
        engine.write_register(0x010, 1280)
        feed(engine, [v6(1460, 13, 0).whole(), v6(1460, 14, 0).whole()])
        feed(engine, v6(2000, 15, 0xABCDEF01).fragments(1000), start=10000)
        identifications = [int.from_bytes(output.frames[0].to_bytes()[44:48], "big") for output in engine.outputs]
        self.assertEqual(identifications, [0, 1, 0xABCDEF01])
        self.assertEqual(engine.outputs[0].frames[0].to_bytes()[6], 44)

    def test_df_and_mtu_drops(self):
        engine = Engine()
        feed(engine, [v4(1600, 16, 0x400, dont_fragment=True).whole()])
        engine.write_register(0x010, 27)
        feed(engine, [v4(100, 17, 0x401).whole()], start=10000)
        engine.write_register(0x010, 28)
        feed(engine, [v4(100, 18, 0x402).whole()], start=20000)
        self.assertEqual((engine.counters["DROP_DF"], engine.counters["DROP_MTU"]), (1, 1))
        self.assertEqual(len(engine.outputs[0].frames), 13)
        check_sums(self, engine)

    def test_newest_record_wins(self):
        engine = Engine()
        flow = v4(1600, 19, 0x500, zero_checksum=True)
        other = Blob.literal(bytes(range(256)) * 3 + bytes(32))
        feed(engine, [flow.piece(800, 800, False, payload=other), flow.piece(800, 800, False),
                      flow.piece(0, 800, True)])
        payload = b"".join(frame[20:] for frame in output_bytes(engine)[0])
        self.assertEqual(payload, flow.datagram.to_bytes())
        engine = Engine()
        feed(engine, [flow.piece(800, 800, False), flow.piece(0, 800, True),
                      flow.piece(800, 800, False, payload=other)])
        self.assertEqual(engine.counters["DROP_DUPLICATE"], 0)

    def test_overlap_checksum_over_rebuilt_bytes(self):
        engine = Engine()
        flow = v4(1600, 20, 0x600)
        zeroed = flow.datagram.slice(800, 1600).replace(64, bytes(64))
        feed(engine, [flow.piece(800, 800, False), flow.piece(0, 800, True)])
        feed(engine, [v4(1600, 21, 0x601).piece(800, 800, False)], start=5000)
        flow = v4(1600, 22, 0x602)
        feed(engine, [flow.piece(800, 800, False), flow.piece(800, 800, False, payload=zeroed),
                      flow.piece(0, 800, True)], start=10000)
        self.assertEqual(engine.counters["DROP_CHECKSUM"], 1)

    def test_fifth_run_and_ninth_record(self):
        engine = Engine()
        flow = v4(400, 23, 0x700)
        feed(engine, flow.pieces([(0, 16, True), (32, 16, True), (64, 16, True), (96, 16, True),
                                  (128, 16, True)]))
        flow = v4(640, 24, 0x701)
        pieces = flow.fragments(64)
        feed(engine, pieces[1:9] + [pieces[0]], start=10000)
        self.assertEqual(engine.counters["DROP_NO_RECORD"], 2)
        self.assertEqual(len(engine.contexts), 0)
        self.assertEqual(engine.free_pages, NUM_PAGES)

    def test_ninth_record_drops_at_update(self):
        engine = Engine()
        flow = v4(1024, 29, 0x702)
        held = flow.pieces([(offset, 64, True) for offset in range(64, 576, 64)])
        last = feed(engine, held, gap=0)
        ninth = flow.piece(576, 448, False)
        first = flow.piece(0, 576, True)
        engine.receive(ninth, 0, last, last + 14, 8)
        self.assertEqual((engine.counters["DROP_NO_RECORD"], len(engine.contexts)), (1, 0))
        engine.receive(first, 0, last + 15, last + 33, 9)
        self.assertEqual((engine.counters["DROP_NO_RECORD"], engine.counters["DROP_DUPLICATE"]), (1, 1))
        self.assertEqual((len(engine.contexts), engine.free_pages), (0, NUM_PAGES))
        with self.assertRaises(ValueError):
            engine.receive(first, 0, last + 40, last + 58, 10)
        engine.receive(first, 0, last + 200, last + 218, 11)
        engine.receive(ninth, 0, last + 219, last + 233, 12)
        self.assertEqual(len(engine.outputs), 1)
        self.assertEqual(output_bytes(engine)[0][0][20:], flow.datagram.to_bytes())
        self.assertEqual((len(engine.contexts), engine.free_pages), (0, NUM_PAGES))

    def test_duplicate_in_flight_and_window(self):
        engine = Engine()
        flow = v4(1600, 25, 0x800)
        pieces = flow.fragments(800)
        last = feed(engine, pieces, gap=0)
        engine.receive(pieces[0], 0, last, last + 26, 2)
        self.assertEqual(engine.counters["DROP_DUPLICATE"], 1)
        with self.assertRaises(ValueError):
            engine.receive(pieces[0], 0, last + 30, last + 56, 3)

    def test_fragment_behind_verdict_drop_starts_context(self):
        engine = Engine()
        flow = v4(2400, 28, 0x900)
        pieces = flow.fragments(800)
        too_long = flow.piece(16000, 400, False, payload=Blob.pattern(3, 0, 400))
        engine.receive(pieces[0], 0, 0, 25, 0)
        engine.receive(too_long, 0, 100, 113, 1)
        engine.receive(pieces[1], 0, 114, 139, 2)
        self.assertEqual((engine.counters["DROP_TOO_LONG"], engine.counters["DROP_DUPLICATE"]), (1, 0))
        self.assertEqual(len(engine.contexts), 1)
        engine.receive(pieces[0], 0, 400, 425, 3)
        engine.receive(pieces[2], 0, 426, 451, 4)
        self.assertEqual(len(engine.outputs), 1)
        self.assertEqual(engine.free_pages, NUM_PAGES)
        engine.receive(pieces[0], 0, 600, 625, 5)
        engine.receive(too_long, 0, 700, 701, 6)
        with self.assertRaises(ValueError):
            engine.receive(pieces[1], 0, 702, 727, 7)

    def test_collision(self):
        engine = Engine()
        flow_a = v4(1600, 26, 0x0123, host=5)
        key_b = gen_cases.colliding_identification(0x0123, v4_address(5), V4_DESTINATION)
        flow_b = v4(1600, 27, (key_b >> 8) & 0xFFFF, host=5,
                    destination=((key_b >> 24) & 0xFFFFFFFF).to_bytes(4, "big"))
        feed(engine, [flow_a.fragments(800)[0], flow_b.fragments(800)[1], flow_a.fragments(800)[1]])
        self.assertEqual(engine.counters["DROP_COLLISION"], 1)
        self.assertEqual(len(engine.outputs), 1)

    def test_collisions_on_consecutive_key_beats(self):
        engine = Engine()
        held = [v4(600, 34 + index, 0x650 + index, host=5) for index in range(2)]
        intruders = [gen_cases.colliding_flow(4, flow, 36 + index) for index, flow in enumerate(held)]
        cycle = feed(engine, [flow.piece(0, 200, True) for flow in held])
        cycle = feed(engine, [flow.piece(0, 8, True) for flow in intruders], start=cycle, gap=0)
        feed(engine, [flow.piece(offset, 200, offset < 400) for flow in held for offset in (200, 400)], start=cycle)
        self.assertEqual((engine.counters["DROP_COLLISION"], engine.counters["DROPS"]), (2, 2))
        self.assertEqual(output_bytes(engine), [[flow.whole().to_bytes()] for flow in held])

    def test_resources(self):
        engine = Engine()
        held = NUM_PAGES // 6
        flows = [v4(1680, 100 + index, index, host=index + 1) for index in range(held + 1)]
        feed(engine, [flow.piece(0, 1480, True) for flow in flows])
        self.assertEqual((engine.free_pages, len(engine.contexts)), (NUM_PAGES % 6, held))
        self.assertEqual(engine.counters["DROP_NO_PAGE"], 1)
        engine.expire_all(10 ** 6)
        self.assertEqual((engine.free_pages, len(engine.contexts)), (NUM_PAGES, 0))
        self.assertEqual(engine.counters["DROP_TIMEOUT"], held)
        check_sums(self, engine)

    def test_page_count_matches_rtl(self):
        with open(os.path.join(ROOT, "rtl", "rfe_pkg.sv")) as handle:
            package = handle.read()
        sizes = dict(re.findall(r"localparam int (\w+)\s*=\s*(\d+);", package))
        self.assertEqual((int(sizes["NUM_BANKS"]), int(sizes["SLOTS_PER_BANK"])), (NUM_BANKS, SLOTS_PER_BANK))
        self.assertEqual(NUM_BANKS % 2, 0)


class ProbeTest(unittest.TestCase):
    def test_key_probes_differ_in_one_hash_bit(self):
        key = gen_cases.v6_key(gen_cases.v6_address(0x0E02), gen_cases.V6_DESTINATION, 0x0B000001)
        for bit in range(288):
            probe = gen_cases.key_flow(6, key ^ (1 << bit), bit).piece(0, 24, True)
            parsed = parse(probe, 0)
            self.assertEqual(parsed.key, (key ^ (1 << bit), 288))
            self.assertEqual(key_hash(*parsed.key) ^ key_hash(key, 288), 1 << (bit % 20))

    def test_checksum_pairs_land_where_asked(self):
        generator = gen_cases.random.Random(1)
        for target in (65535, 131070):
            for bit in range(17):
                for sign, carry in ((-1, False), (1, True)):
                    pair = gen_cases.checksum_pair(target + sign * (1 << bit), bit, carry, 64, generator)
                    if pair is None:
                        continue
                    running, udp_length = pair
                    self.assertTrue(1 <= running <= 0xFFFF and 0 <= udp_length <= 0xFFFF)
                    self.assertEqual(running + udp_length + 17, target + sign * (1 << bit))
                    self.assertNotEqual(fold(running + udp_length + 17), 0xFFFF)


class CaseTest(unittest.TestCase):
    def test_cases_regenerate_identically(self):
        for case in gen_cases.build_all():
            for suffix, lines in ((".stim.hex", case.stimulus), (".exp.hex", case.expected_lines())):
                path = os.path.join(ROOT, "tests", "cases", case.name + suffix)
                with open(path) as handle:
                    stored = handle.read().splitlines()
                self.assertEqual(stored[0], HEADER_LINE)
                self.assertEqual(stored[2:], lines, "%s is stale: run python3 model/gen_cases.py" % path)

    def test_every_case_balances(self):
        for case in gen_cases.build_all():
            values = case.engine.counter_values()
            self.assertEqual(values["DROPS"], sum(values[name] for name in DROP_REASONS), case.name)
            self.assertEqual(values["FREE_PAGES"], NUM_PAGES, case.name)
            self.assertEqual(values["CONTEXTS_IN_USE"], 0, case.name)
            self.assertEqual(set(COUNTERS) - set(values), set())


if __name__ == "__main__":
    unittest.main()
