#!/usr/bin/env python3
# Bench case generator

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from blob import Blob
from casefile import (Case, READ_RISING, READ_AT_MOST, READ_EITHER, TREADY_HIGH, TREADY_TOGGLE,
                      TREADY_RANDOM, TREADY_LOW, TREADY_MOSTLY)
from packets import (GTPU_PORT, address_sum, fold, gtpu_datagram, ipv4_header, ipv6_header, ones_sum, split,
                     udp_checksum)
from rfe_model import REGISTERS, RESET_VALUES, WRITE_MASKS, COUNTERS, NUM_CONTEXTS, NUM_PAGES, PAGE_BYTES, key_hash

CASES_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def v4_address(host):
    return bytes([10, 0, (host >> 8) & 0xFF, host & 0xFF])


def v6_address(host):
    return bytes([0x20, 0x01, 0x0D, 0xB8, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, (host >> 8) & 0xFF, host & 0xFF])


V4_DESTINATION = bytes([192, 168, 7, 1])
V6_DESTINATION = bytes([0x20, 0x01, 0x0D, 0xB8, 0, 0x99] + [0] * 9 + [1])


class Flow:
    """One GTP-U datagram and the outer frames that carry it."""

    def __init__(self, version, total, seed, identification, host=1, options=b"", dont_fragment=False,
                 destination=None, source=None, **fields):
        self.version = version
        self.identification = identification
        self.options = options
        self.dont_fragment = dont_fragment
        if version == 4:
            self.source = v4_address(host) if source is None else source
            self.destination = V4_DESTINATION if destination is None else destination
        else:
            self.source = v6_address(host) if source is None else source
            self.destination = V6_DESTINATION if destination is None else destination
        self.datagram = gtpu_datagram(total, seed, self.source, self.destination, **fields)
        self.total = total

    def piece(self, offset, length, more, payload=None, **header_fields):
        body = self.datagram.slice(offset, offset + length) if payload is None else payload
        if self.version == 4:
            fields = {"options": self.options}
            fields.update(header_fields)
            header = ipv4_header(self.source, self.destination, self.identification, len(body), more, offset,
                                 self.dont_fragment, **fields)
        else:
            header = ipv6_header(self.source, self.destination, len(body), (offset, more, self.identification),
                                 **header_fields)
        return Blob.literal(header) + body

    def fragments(self, size):
        return [self.piece(offset, length, more) for offset, length, more in split(self.total, size)]

    def pieces(self, pieces):
        return [self.piece(offset, length, more) for offset, length, more in pieces]

    def whole(self):
        if self.version == 4:
            header = ipv4_header(self.source, self.destination, self.identification, self.total,
                                 dont_fragment=self.dont_fragment, options=self.options)
        else:
            header = ipv6_header(self.source, self.destination, self.total)
        return Blob.literal(header) + self.datagram


def v4(total, seed, identification, **options):
    return Flow(4, total, seed, identification, **options)


def v6(total, seed, identification, **options):
    return Flow(6, total, seed, identification, **options)


ADDRESS_SAMPLES = 1200


def address_word(generator):
    """A 16-bit address word, mostly with long runs of ones or zeros."""
    kind = generator.randrange(6)
    low = generator.randrange(16)
    high = generator.randrange(low, 17)
    run = ((1 << high) - 1) ^ ((1 << low) - 1)
    if kind == 0:
        return generator.randrange(0x10000)
    if kind == 1:
        return run
    if kind == 2:
        return 0xFFFF ^ run
    if kind == 3:
        return 0xFFFF ^ (1 << low)
    if kind == 4:
        return 1 << low
    return generator.choice([0x0000, 0xFFFF, 0x8000, 0x7FFF, 0x0001, 0xFFFE])


def interleave(lists):
    result = []
    for index in range(max(len(frames) for frames in lists)):
        for frames in lists:
            if index < len(frames):
                result.append(frames[index])
    return result


# Workload

def workload():
    case = Case("workload", "sustained 1,500-byte IPv4 fragments, bench figures, back-to-back two-beat traffic")
    case.rx_strict(True)
    case.tready(TREADY_HIGH)

    # Measure latency with traffic behind every completing fragment
    flows = [v4(2960, 100 + index, 0x1000 + index, host=index + 1) for index in range(9)]
    frames = [flow.fragments(1480) for flow in flows]
    case.frame(frames[0][0])
    for index in range(8):
        case.frame(frames[index][1])
        case.frame(frames[index + 1][0])
        case.idle(120)
    case.frame(frames[8][1])
    case.wait_tx()

    # Build a backlog, then keep both streams busy
    case.tready(TREADY_LOW)
    for index in range(24):
        flow = v4(5920, 200 + index, 0x2000 + index, host=20 + index % 7)
        for fragment in flow.fragments(1480):
            case.frame(fragment)
        if index == 2:
            case.tready(TREADY_HIGH)
    case.wait_tx()

    # Back-to-back two-beat packets and fragments
    for index in range(48):
        if index % 3 == 2:
            flow = v4(80, 300 + index, 0x3000 + index, host=40 + index)
            for fragment in flow.fragments(40):
                case.frame(fragment, tuser=index & 0xFF)
        else:
            flow = v4(44, 300 + index, 0x3000 + index, host=40 + index)
            case.frame(flow.whole(), tuser=index & 0xFF)
    short_datagram_latency(case)
    unequal_short_fragments(case)
    records_after_the_job(case)
    bounded_short_fragments(case)
    interleaved_first_fragments(case)
    lead_rows_of_late_records(case)
    case.finish()
    return case


def extension_flow(total, seed, identification, host, version=4):
    """A datagram shorter than an inner IP header: UDP and GTP-U headers with the E flag, whose inner
    length is not checked, four bytes of extension fields and pattern bytes."""
    flow = Flow(version, 40, seed, identification, host=host)
    header = bytearray(20)
    header[0:2] = GTPU_PORT.to_bytes(2, "big")
    header[2:4] = GTPU_PORT.to_bytes(2, "big")
    header[4:6] = total.to_bytes(2, "big")
    header[8] = 0x34
    header[9] = 0xFF
    header[10:12] = (total - 16).to_bytes(2, "big")
    header[12:16] = (0x1000).to_bytes(4, "big")
    header[16:18] = (seed & 0xFFFF).to_bytes(2, "big")
    body = Blob.literal(bytes(header)) + Blob.pattern(seed, 0, total - len(header))
    checksum = udp_checksum(flow.source, flow.destination, body.to_bytes())
    flow.datagram = body.replace(6, checksum.to_bytes(2, "big"))
    flow.total = total
    return flow


def short_datagram_latency(case):
    """Short datagrams of several fragments, each completing with the egress idle, are held to the
    measured latency."""
    case.tready(TREADY_HIGH)
    case.wait_tx()

    # Send 24 bytes at offset 0 and then the last 10
    flow = extension_flow(34, 3700, 0x3700, host=70)
    case.frames(flow.pieces([(0, 24, True), (24, 10, False)]), tuser=0x70)
    case.mark_latency_bound()
    case.wait_tx()

    # Send datagrams of two to eight fragments of 24 bytes
    for count in range(2, 9):
        flow = v4(24 * count, 3710 + count, 0x3710 + count, host=71 + count)
        case.frames(flow.fragments(24), tuser=0x70 + count)
        case.mark_latency_bound()
        case.wait_tx()

    # Send an eight-fragment datagram right behind two fragments of each of three datagrams. Their
    # last fragments follow after it has been sent, so that the egress is idle when it completes.
    held = [v4(72, 3720 + index, 0x3720 + index, host=80 + index) for index in range(3)]
    for index, flow in enumerate(held):
        case.frames(flow.pieces([(0, 24, True), (24, 24, True)]), tuser=0x78 + index)
    flow = v4(192, 3730, 0x3730, host=84)
    case.frames(flow.fragments(24), tuser=0x7C)
    case.mark_latency_bound()
    case.wait_tx()
    for index, flow in enumerate(held):
        case.frame(flow.piece(48, 24, False), tuser=0x78 + index)
        case.wait_tx()


def in_order_pieces(sizes):
    pieces = []
    offset = 0
    for position, size in enumerate(sizes):
        pieces.append((offset, size, position < len(sizes) - 1))
        offset += size
    return pieces


def unequal_short_fragments(case):
    """Datagrams of three to eight short in-order fragments of different lengths, which the gather takes
    from its record list with each row sized by its own record."""
    case.tready(TREADY_HIGH)
    case.wait_tx()
    lengths = [[24, 16, 8, 32, 20], [32, 8, 24, 16, 12], [24, 8, 17], [24, 8, 16, 8, 32, 16, 8, 20]]

    # Send each datagram over IPv4 and IPv6 with the egress idle
    number = 0
    for sizes in lengths:
        for version in (4, 6):
            flow = Flow(version, sum(sizes), 3740 + number, 0x3740 + number, host=90 + number)
            case.frames(flow.pieces(in_order_pieces(sizes)), tuser=0x90 + number)
            case.wait_tx()
            number += 1

    # Send an IPv4 and an IPv6 datagram back to back
    for version in (4, 6):
        flow = Flow(version, 100, 3740 + number, 0x3740 + number, host=90 + number)
        case.frames(flow.pieces(in_order_pieces(lengths[0])), tuser=0x90 + number)
        number += 1
    case.wait_tx()


def bounded_short_fragments(case):
    """IPv4 datagrams of 24-byte and shorter in-order fragments, ending with two of 8 bytes, each completing
    with the egress idle, are held to the measured latency. Each one-beat fragment meets the update of the
    one before it, of the same datagram, and must take its runs without waiting for the write back."""
    case.tready(TREADY_HIGH)
    case.wait_tx()
    for number, sizes in enumerate(([24, 24, 8, 8], [24, 16, 8, 8, 8])):
        flow = Flow(4, sum(sizes), 3790 + number, 0x3790 + number, host=140 + number)
        case.frames(flow.pieces(in_order_pieces(sizes)), tuser=0xD0 + number)
        case.mark_latency_bound()
        case.wait_tx()


def interleaved_first_fragments(case):
    """Three to six IPv4 datagrams of 48 bytes in fragments of 24, 8, 8 and 8 bytes, whose first three
    fragments arrive interleaved back to back. Each last fragment then arrives alone with the egress idle
    and is held to the measured latency."""
    case.tready(TREADY_HIGH)
    case.wait_tx()
    number = 0
    for count in range(3, 7):
        flows = [v4(48, 8200 + number + index, 0x8200 + number + index, host=160) for index in range(count)]
        pieces = [flow.pieces(in_order_pieces([24, 8, 8, 8])) for flow in flows]

        # Send the first three fragments round robin. Back-to-back one-beat frames of different
        # contexts may cost a cycle each, so the ingress may stall here.
        case.rx_strict(False)
        for position in range(3):
            for index in range(count):
                case.frame(pieces[index][position], tuser=0xE0 + number + index)
        case.rx_strict(True)
        case.idle(200)

        # Send each last fragment alone, 200 cycles after the datagram before it has left
        for index in range(count):
            case.frame(pieces[index][3], tuser=0xE0 + number + index)
            case.mark_latency_bound()
            case.wait_tx(idle=200)
        number += count


def lead_rows_of_late_records(case):
    """IPv4 datagrams of 24, 8, 64 and 8 bytes whose 64-byte record at 32 bytes arrives second or third,
    each completing with the egress idle and held to the measured latency. The gather takes each from
    its record table by its lead, which only the records of the first 32 bytes may form. Each is sent
    twice, so that both record tables hold it. Last, a datagram whose lead records arrive first."""
    case.tready(TREADY_HIGH)
    case.wait_tx()
    number = 0
    for slot in (1, 2):
        others = [(0, 24), (24, 8), (96, 8)]
        pieces = others[:slot] + [(32, 64)] + others[slot:]
        for _ in range(2):
            flow = v4(104, 3800 + number, 0x3800 + number, host=170 + number)
            case.frames(flow.pieces([(start, length, start + length < 104) for start, length in pieces]),
                        tuser=0x38 + number)
            case.mark_latency_bound()
            case.wait_tx()
            number += 1

    # Send a 24-byte record at 32 bytes after both lead records, and a long last one
    flow = v4(152, 3800 + number, 0x3800 + number, host=170 + number)
    case.frames(flow.pieces([(24, 8, True), (0, 24, True), (32, 24, True), (56, 96, False)]), tuser=0x38 + number)
    case.mark_latency_bound()
    case.wait_tx()


def records_after_the_job(case):
    """Datagrams whose records the gather does not find in its record list, each completing with the
    egress idle, are held to the measured latency."""
    case.tready(TREADY_HIGH)
    case.wait_tx()

    # Send all but the last 24-byte fragment of X, all eight of Y right behind, and X's last alone
    for number, (version, total) in enumerate(((4, 96), (4, 72), (6, 96))):
        held = Flow(version, total, 3760 + number, 0x3760 + number, host=110 + number)
        other = Flow(version, 192, 3770 + number, 0x3770 + number, host=120 + number)
        pieces = held.fragments(24)
        case.frames(pieces[:-1], tuser=0xB0 + number)
        case.frames(other.fragments(24), tuser=0xB8 + number)
        case.mark_latency_bound()
        case.idle(200)
        case.frame(pieces[-1], tuser=0xC0 + number)
        case.mark_latency_bound()
        case.wait_tx()

    # Send 1,297 bytes as six 216-byte fragments and one of a byte, and 2,593 bytes as six of 432
    for number, (version, total, size) in enumerate(((4, 1297, 216), (4, 2593, 432), (6, 1297, 216))):
        flow = Flow(version, total, 3780 + number, 0x3780 + number, host=130 + number)
        case.frames(flow.fragments(size), tuser=0xC8 + number)
        case.mark_latency_bound()
        case.wait_tx()


def short_pieces(total, generator):
    """IPv4 pieces of one or two beats: a first piece that holds the inner header, then 8, 16 or 40 bytes."""
    while True:
        pieces = [(0, generator.choice([24, 40]), True)]
        offset = pieces[0][1]
        while total - offset > 44:
            length = generator.choice([8, 8, 16, 40])
            pieces.append((offset, length, True))
            offset += length
        pieces.append((offset, total - offset, False))
        if len(pieces) <= 8:
            return pieces


def sent_while_in_flight(case):
    """A long duplicate is still in flight when its short datagram has been sent; a new packet follows it."""
    variants = [(4, 0, False), (4, 1, False), (4, 2, False), (4, 4, False), (4, 8, False), (4, 0, True),
                (6, 0, False), (6, 0, True)]
    for index, (version, gap, fragmented) in enumerate(variants):
        flow = Flow(version, 64, 1700 + index, 0x0520 + index)
        case.frames(flow.fragments(32), tuser=0x80 + index)
        body = flow.datagram.slice(0, 32) + Blob.pattern(10, 1448 * index, 1448)
        case.frame(flow.piece(0, 1480, True, payload=body), tuser=0x90 + index)
        follower = Flow(version, 200, 1720 + index, 0x0530 + index, host=3)
        if fragmented:
            case.frame(follower.piece(0, 104, True), tuser=0xA0 + index, idle=gap)
            case.idle(200)
            case.read("CONTEXTS_IN_USE", 1)
            case.read("DROP_DUPLICATE")
            case.axi_wait()
            case.frame(follower.piece(104, 96, False), tuser=0xB0 + index)
        else:
            case.frame(follower.whole(), tuser=0xA0 + index, idle=gap)
        case.wait_tx()
        case.read("DROP_DUPLICATE")
        case.read("FREE_PAGES", NUM_PAGES)
        case.read("CONTEXTS_IN_USE", 0)
        case.axi_wait()


def dropped_at_verdict(case):
    """A datagram dropped at a verdict while its next fragment arrives; that fragment starts a new context."""
    for index, version in enumerate((4, 6)):
        flow = Flow(version, 2400, 1740 + index, 0x0540 + index)
        pieces = flow.fragments(800)
        case.frame(pieces[0], tuser=0x41)
        case.idle(50)
        case.frame(flow.piece(16000, 400, False, payload=Blob.pattern(11, 400 * index, 400)), tuser=0x42)
        case.frame(pieces[1], tuser=0x43)
        case.idle(100)
        case.read("CONTEXTS_IN_USE", 1)
        case.read("FREE_PAGES")
        case.read("DROP_TOO_LONG")
        case.axi_wait()
        case.frame(pieces[0], tuser=0x44)
        case.frame(pieces[2], tuser=0x45)
        case.wait_tx()


def ninth_record_at_update(case):
    """A ninth record drops its datagram at its update, a fragment right behind it is a duplicate."""
    flow = v4(1024, 1745, 0x0548)
    held = [(offset, 64, True) for offset in range(64, 576, 64)]
    case.frames(flow.pieces(held), tuser=0x46)
    case.frame(flow.piece(576, 448, False), tuser=0x47)
    case.frame(flow.piece(0, 576, True), tuser=0x48)
    case.idle(100)
    case.read("CONTEXTS_IN_USE", 0)
    case.read("FREE_PAGES", NUM_PAGES)
    case.read("DROP_NO_RECORD")
    case.read("DROP_DUPLICATE")
    case.axi_wait()

    # Send the datagram again into a new context
    case.frame(flow.piece(0, 576, True), tuser=0x49)
    case.frame(flow.piece(576, 448, False), tuser=0x4A)
    case.wait_tx()
    case.read("FREE_PAGES", NUM_PAGES)
    case.read("CONTEXTS_IN_USE", 0)
    case.axi_wait()


def context_loop_sequences(case):
    """One-beat fragments close together, so each update must see the state of the one before."""
    for index, (gap, reverse) in enumerate(((1, False), (1, True), (0, False), (2, True), (3, False))):
        flow = v4(80, 1750 + index, 0x0550 + index)
        pieces = [(0, 24, True)] + [(offset, 8, offset < 72) for offset in range(24, 80, 8)]
        frames = flow.pieces(pieces)
        if reverse:
            frames.reverse()
        for position, frame in enumerate(frames):
            case.frame(frame, tuser=0x60 + index, idle=gap if position else 0)
        case.wait_tx()

    # Two beats of X, one beat of Y, one beat of X
    for index in range(2):
        flow_x = v4(96, 1760 + index, 0x0558 + index)
        flow_y = v4(48, 1762 + index, 0x055C + index)
        x_pieces = flow_x.pieces([(0, 40, True), (40, 8, True), (48, 40, True), (88, 8, False)])
        y_pieces = flow_y.pieces([(0, 24, True), (24, 8, True), (32, 8, True), (40, 8, False)])
        case.frame(y_pieces[0], tuser=0x70 + index)
        case.idle(30)
        case.frames([x_pieces[0], y_pieces[1], x_pieces[1], x_pieces[2], y_pieces[2], x_pieces[3], y_pieces[3]],
                    tuser=0x72 + index)
        case.wait_tx()

    # Seeded mix of one- and two-beat fragments of two or three datagrams
    generator = random.Random(17)
    identification = 0x0700
    for group in range(40):
        lists = []
        for _ in range(generator.randint(2, 3)):
            identification += 1
            flow = v4(generator.randint(48, 160), 1800 + identification, identification, host=9)
            frames = flow.pieces(short_pieces(flow.total, generator))
            generator.shuffle(frames)
            lists.append(frames)
        while any(lists):
            frames = generator.choice([frames for frames in lists if frames])
            case.frame(frames.pop(0), tuser=group, idle=generator.choice([0, 0, 1, 1, 2]))
        if group % 10 == 9:
            case.wait_tx(idle=0)
    case.wait_tx()
    case.read("FREE_PAGES", NUM_PAGES)
    case.read("CONTEXTS_IN_USE", 0)
    case.axi_wait()


def head_bank_contention(case):
    """A fragment right behind a completing one writes its first page in the bank of the datagram's head page."""
    # With every page free and the gather idle, the allocator alternates bank parity and takes the
    # bank of that parity with the most free pages, the lowest on a tie. The datagram's 16 pages then
    # take one page from each bank of its head page's parity, and the next fragment's first page ties
    # back into the head page's bank. Two pages held by another datagram move the tie onto the
    # completing fragment's own page, so that in the second pass the next fragment takes the next bank up.
    for index, contention in enumerate((True, False)):
        flow = v4(3960, 1780 + index, 0x0580 + index, host=6)
        pieces = flow.pieces([(0, 1480, True), (1480, 1480, True), (2960, 1000, False)])
        holder = v4(400, 1782 + index, 0x0582 + index, host=7)
        follower = v4(2960, 1784 + index, 0x0584 + index, host=8)
        case.frames(pieces[:2], tuser=0x50 + index)
        if not contention:
            case.frame(holder.piece(0, 304, True), tuser=0x52 + index)
        case.frame(pieces[2], tuser=0x54 + index)
        case.mark_latency(contention)
        case.frame(follower.piece(0, 1480, True), tuser=0x56 + index)
        case.idle(100)
        case.frame(follower.piece(1480, 1480, False), tuser=0x58 + index)
        if not contention:
            case.frame(holder.piece(304, 96, False), tuser=0x5A + index)
        case.wait_tx()
        case.read("FREE_PAGES", NUM_PAGES)
        case.read("CONTEXTS_IN_USE", 0)
        case.axi_wait()


# Order

def order():
    case = Case("order", "reverse and interleaved order, IPv4 options, IPv6, unfragmented and same-key packets, "
                         "and datagrams completed right behind a whole packet whose first page is read ahead")

    # In order, reverse and scrambled
    flow = v4(3000, 11, 0x0101)
    case.frames(flow.fragments(1000))
    flow = v4(3001, 12, 0x0102)
    case.frames(list(reversed(flow.fragments(1000))))
    flow = v4(2401, 13, 0x0103, inner_version=6)
    pieces = flow.fragments(480)
    case.frames([pieces[2], pieces[0], pieces[5], pieces[4], pieces[1], pieces[3]])

    # Three datagrams interleaved, tuser of the first fragment to arrive
    flows = [v4(1200 + 8 * index, 20 + index, 0x0200 + index, host=2 + index) for index in range(3)]
    lists = [flow.fragments(400) for flow in flows]
    lists[1].reverse()
    for position, fragment in enumerate(interleave(lists)):
        case.frame(fragment, tuser=0x10 + position)

    # IPv4 options move the key beat
    for index, option_length in enumerate((4, 20, 40)):
        flow = v4(900 + index, 30 + index, 0x0300 + index, options=bytes([1]) * option_length)
        case.frames(list(reversed(flow.fragments(304))))
    flow = v4(700, 34, 0x0304, options=bytes([1]) * 40)
    case.frame(flow.whole())

    # IPv6, GTP-U optional fields, inner IPv6
    flow = v6(2500, 40, 0x00ABCDEF, extension=0x2)
    case.frames(flow.fragments(1000))
    flow = v6(1800, 41, 0x12345678, inner_version=6, extension=0x4)
    case.frames(list(reversed(flow.fragments(600))))
    flow = v6(333, 42, 7)
    case.frame(flow.whole(), tuser=0x55)
    flow = v6(200, 43, 0x99)
    case.frame(flow.piece(0, 200, False))
    flow = v4(1001, 44, 0x0400)
    case.frame(flow.whole(), tuser=0x66)
    case.wait_tx()

    # Same-key unfragmented packets back to back
    for index in range(3):
        flow = v4(100 + 40 * index, 50 + index, 0, dont_fragment=True)
        case.frame(flow.whole(), tuser=index)
    for index in range(3):
        flow = v6(120 + 40 * index, 53 + index, 0)
        case.frame(flow.whole(), tuser=0x20 + index)
    case.wait_tx()

    # Duplicate fragment right behind the completing one
    flow = v4(1600, 60, 0x0500)
    fragments = flow.fragments(800)
    case.frames(fragments)
    case.frame(fragments[0])
    case.idle(200)
    flow = v6(1600, 61, 0x0501)
    fragments = flow.fragments(800)
    case.frames(fragments)
    case.frame(fragments[1])
    case.wait_tx()
    sent_while_in_flight(case)
    dropped_at_verdict(case)
    context_loop_sequences(case)
    head_bank_contention(case)

    # Address sums with long carry chains
    generator = random.Random(5)
    for index in range(ADDRESS_SAMPLES):
        version = 4 if index % 2 == 0 else 6
        words = [address_word(generator) for _ in range(4 if version == 4 else 16)]
        addresses = b"".join(word.to_bytes(2, "big") for word in words)
        half = len(addresses) // 2
        flow = Flow(version, 40, 3000 + index, 0, source=addresses[:half], destination=addresses[half:])
        case.frame(flow.whole(), tuser=index & 0xFF)
        if index % 40 == 39:
            case.wait_tx(idle=0)
    case.wait_tx()
    ninth_record_at_update(case)
    case.wait_tx()
    read_ahead(case)
    dropped_copies_of_offset_zero(case)
    offset_zero_headers(case)
    interleaved_datagrams(case)
    hinted_read_at_replacement(case)
    case.finish()
    return case


def interleaved_datagrams(case):
    """Three or more datagrams of 24-byte fragments, interleaved fragment by fragment and back to back,
    each starting with the egress idle. Every datagram must leave with its own bytes."""
    case.tready(TREADY_HIGH)
    case.wait_tx()
    variants = [((4, 96), (4, 96), (4, 96)),
                ((4, 96), (4, 96), (4, 96), (4, 96)),
                ((6, 96), (6, 96), (4, 96)),
                ((4, 96), (6, 96), (4, 96), (4, 96)),
                ((4, 96), (4, 120), (4, 96))]
    number = 0
    for variant in variants:
        flows = [Flow(version, total, 8100 + number + index, 0x5000 + number + index, host=0x0E10)
                 for index, (version, total) in enumerate(variant)]
        lists = [flow.fragments(24) for flow in flows]
        sent = len(case.engine.outputs)

        # Send fragment n of every datagram before fragment n + 1 of any
        for position in range(max(len(frames) for frames in lists)):
            for index, frames in enumerate(lists):
                if position < len(frames):
                    case.frame(frames[position], tuser=0xE0 + number + index)
        assert len(case.engine.outputs) == sent + len(flows)
        case.wait_tx()
        number += len(flows)
    case.read("FREE_PAGES", NUM_PAGES)
    case.read("CONTEXTS_IN_USE", 0)
    case.axi_wait()


def hinted_read_at_replacement(case):
    """A record write of a new context takes the gather's record table whose context has a hinted read
    returning in the same cycle. From reset and 20 to 35 idle cycles, with the egress idle: X (126 bytes)
    completes while Y (158), Z (83) and W (146) stay in reassembly, and X must leave with its own first
    24 bytes, not Y's offset-0 record, which is read back for Y's table as X's last record is written.
    A core reset after each X clears the other three."""
    case.wait_tx()
    for index, settle in enumerate(range(20, 36)):
        case.core_reset()
        case.tready(TREADY_HIGH)
        case.idle(settle)
        x, y, z, w = [v4(total, 8400 + 4 * index + number, 0x5200 + 4 * index + number, host=0x0E30)
                      for number, total in enumerate((126, 158, 83, 146))]
        tuser = 0x40 + index
        case.frame(x.piece(24, 24, True), tuser=tuser)
        case.frame(x.piece(0, 24, True), tuser=tuser)
        case.frame(x.piece(48, 32, True), tuser=tuser)
        case.frame(y.piece(56, 8, True), tuser=tuser, idle=2)
        case.frame(y.piece(120, 16, True), tuser=tuser, idle=14)
        case.frame(z.piece(56, 8, True), tuser=tuser)
        case.frame(x.piece(80, 24, True), tuser=tuser)
        case.frame(y.piece(0, 24, True), tuser=tuser)
        case.frame(y.piece(24, 32, True), tuser=tuser, idle=1)
        case.frame(w.piece(48, 8, True), tuser=tuser)
        case.frame(x.piece(104, 22, False), tuser=tuser, idle=2)
        case.wait_tx()
    case.core_reset()


def offset_zero_headers(case):
    """The offset-0 fragment's header is the datagram's, first or last: its options go into the first output
    fragment, and the later ones carry only the copied options (RFC 791 sections 3.1 and 3.2, RFC 8200
    section 4.5). The cases idle instead of waiting for the egress, and the case whose frame count depends
    on the header taken comes last, so that a wrong count cannot shift the comparison of the others."""
    case.wait_tx()

    # IPv6 offset-0 fragment last, with its own traffic class, flow label and hop limit
    flow = v6(2000, 933, 0x8063)
    case.frames([flow.piece(1000, 1000, False), flow.piece(0, 1000, True, class_flow=0x6B812345, hop_limit=17)])
    case.idle(400)

    # Record Route on the offset-0 fragment alone, which arrives first
    record_route = bytes([7, 11, 4]) + bytes(8) + bytes([0])
    flow = v4(2960, 930, 0x8060)
    case.frames([flow.piece(0, 1480, True, options=record_route), flow.piece(1480, 1480, False)])
    case.idle(400)

    # Router Alert and Loose Source Route copied, No Operation and Record Route not
    mixed = bytes([1, 0x94, 4, 0, 0, 7, 7, 4, 0, 0, 0, 0, 0x83, 7, 4, 10, 9, 8, 7, 0])
    copied = bytes([0x94, 4, 0, 0, 0x83, 7, 4, 10, 9, 8, 7, 0])
    case.write("MTU", 576)
    case.axi_wait()
    flow = v4(2000, 932, 0x8062, options=copied)
    case.frames([flow.piece(800, 800, True), flow.piece(1600, 400, False), flow.piece(0, 800, True, options=mixed)])
    case.idle(400)
    case.write("MTU", 1500)
    case.axi_wait()

    # Record Route on the offset-0 fragment alone, which arrives last
    flow = v4(2960, 931, 0x8061)
    case.frames([flow.piece(1480, 1480, False), flow.piece(0, 1480, True, options=record_route)])


# Overlap

def modified(payload, position, delta):
    """Two 16-bit words changed by +delta and -delta, so the ones-complement sum stays."""
    data = bytearray(payload.to_bytes())
    first = (data[position] << 8) | data[position + 1]
    second = (data[position + 2] << 8) | data[position + 3]
    first = (first + delta) % 0xFFFF
    second = (second - delta) % 0xFFFF
    data[position:position + 2] = first.to_bytes(2, "big")
    data[position + 2:position + 4] = second.to_bytes(2, "big")
    return Blob.literal(bytes(data))


def overlap():
    case = Case("overlap", "overlaps with newest-wins, duplicates, zero-sum copies, fifth run, nine fragments")

    # Exact duplicate before completion
    flow = v4(2400, 70, 0x0601)
    fragments = flow.fragments(800)
    case.frames([fragments[0], fragments[1], fragments[1], fragments[2]])

    # Partial overlap with the same bytes
    flow = v4(2000, 71, 0x0602)
    case.frames(flow.pieces([(0, 1000, True), (800, 800, True), (1600, 400, False), (400, 800, True)]))

    # Newer copy with other bytes of the same sum is sent with its bytes
    flow = v4(1600, 72, 0x0603)
    newer = modified(flow.datagram.slice(800, 1600), 100, 0x1234)
    case.frame(flow.piece(0, 800, True))
    case.frame(flow.piece(800, 800, False))
    case.wait_tx()
    flow = v4(1600, 73, 0x0604)
    newer = modified(flow.datagram.slice(800, 1600), 100, 0x1234)
    case.frame(flow.piece(800, 800, False))
    case.frame(flow.piece(0, 800, True))
    case.frame(flow.piece(800, 800, False, payload=newer))
    case.wait_tx()

    # The reverse order: the older copy carries the changed bytes
    flow = v4(1600, 74, 0x0605)
    changed = modified(flow.datagram.slice(0, 800), 200, 0x0F0F)
    case.frame(flow.piece(0, 800, True, payload=changed))
    case.frame(flow.piece(0, 800, True))
    case.frame(flow.piece(800, 800, False))

    # Zero-sum newer copy with other bytes fails the rebuilt checksum
    flow = v4(1600, 75, 0x0606)
    zeroed = flow.datagram.slice(800, 1600).replace(64, bytes(64))
    case.frame(flow.piece(800, 800, False))
    case.frame(flow.piece(0, 800, True))
    case.frame(flow.piece(800, 800, False, payload=zeroed))
    case.wait_tx()

    # Zero UDP checksum over IPv4 skips the check, newest bytes are sent
    flow = v4(1600, 76, 0x0607, zero_checksum=True)
    other = flow.datagram.slice(800, 1600).replace(8, bytes(range(1, 41)))
    case.frame(flow.piece(800, 800, False, payload=other))
    case.frame(flow.piece(800, 800, False))
    case.frame(flow.piece(0, 800, True))
    case.frame(flow.piece(400, 800, True))

    # Fifth coverage run drops the datagram
    flow = v4(400, 77, 0x0608)
    case.frames(flow.pieces([(0, 16, True), (32, 16, True), (64, 16, True), (96, 16, True), (128, 16, True)]))

    # Eight fragments complete, a ninth drops its datagram
    flow = v4(512, 78, 0x0609)
    case.frames(flow.fragments(64))
    flow = v4(576, 79, 0x060A)
    pieces = flow.fragments(64)
    case.frames(pieces[1:])
    case.frame(pieces[0])

    # Overlaps of more than one older record, IPv6
    flow = v6(3000, 80, 0x0A0B0C0D)
    case.frames(flow.pieces([(0, 1000, True), (1000, 1000, True), (2000, 1000, False), (504, 1600, True)]))
    chain_bank_tail(case)
    chain_bank_collision(case)
    case.finish()
    return case


def chain_bank_tail(case):
    """A fragment's first page must leave the bank of its datagram's tail page while another datagram's
    page was the last one granted."""
    # With every page free and the gather idle, each page goes to the bank of the other parity with
    # the most free pages, the lowest on a tie. A one-page fragment of datagram A and fifteen held
    # pages of datagram B leave one page taken in every bank, so the tie for A's next fragment falls
    # on the lowest bank of the parity that B's last page left, which is the bank of A's only page.
    case.wait_tx()
    first = v4(400, 4800, 0x4800, host=90)
    other = v4(4000, 4801, 0x4801, host=91)
    case.frame(first.piece(0, 200, True), tuser=0x90)
    case.frames(other.pieces([(0, 1480, True), (1480, 1480, True), (2960, 768, True)]), tuser=0x91, idle=4)
    case.frame(first.piece(200, 200, False), tuser=0x92, idle=4)
    case.frame(other.piece(3728, 272, False), tuser=0x93, idle=4)
    case.wait_tx()
    case.read("FREE_PAGES", NUM_PAGES)
    case.read("CONTEXTS_IN_USE", 0)
    case.axi_wait()


def chain_bank_collision(case):
    """A collision on a datagram's tag must not move the tail bank that its next fragment leaves."""
    # The layout of chain_bank_tail, with a two-page fragment of another key of the same hash between
    # the held pages and the last fragment. Its key check waits in the allocator's status queue until
    # its end, and the allocator must pass it over. Taken as joining, its last page would replace the
    # tail bank, and the tie for the last fragment would fall on the bank of the first fragment's page.
    # Each attempt queues seven statuses, so the two attempts read the collision from two different
    # queue entries.
    for attempt in range(2):
        base = 0x4810 + 0x10 * attempt
        case.wait_tx()
        first = v4(400, base, base, host=92 + attempt)
        other = v4(4000, base + 1, base + 1, host=94 + attempt)
        colliding = colliding_identification(base, v4_address(92 + attempt), V4_DESTINATION)
        intruder = v4(800, base + 2, (colliding >> 8) & 0xFFFF, host=92 + attempt,
                      destination=((colliding >> 24) & 0xFFFFFFFF).to_bytes(4, "big"))
        assert key_hash(colliding, 88) == key_hash(v4_key(v4_address(92 + attempt), V4_DESTINATION, base), 88)
        case.frame(first.piece(0, 200, True), tuser=0x94)
        case.frames(other.pieces([(0, 1480, True), (1480, 1480, True), (2960, 768, True)]), tuser=0x95, idle=4)
        case.frame(intruder.piece(400, 296, True), tuser=0x96, idle=4)
        case.frame(first.piece(200, 200, False), tuser=0x97, idle=4)
        case.frame(other.piece(3728, 272, False), tuser=0x98, idle=4)
        case.wait_tx()
        case.read("FREE_PAGES", NUM_PAGES)
        case.read("CONTEXTS_IN_USE", 0)
        case.axi_wait()


# Drops

def colliding_identification(flow_a_identification, source, destination):
    """An identification and source whose IPv4 key has the same hash as the given one."""
    key_a = (int.from_bytes(source, "big") << 56) | (int.from_bytes(destination, "big") << 24) \
        | (flow_a_identification << 8) | 17
    return key_a ^ (1 << 8) ^ (1 << 48)


def v4_key(source, destination, identification):
    return (int.from_bytes(source, "big") << 56) | (int.from_bytes(destination, "big") << 24) \
        | (identification << 8) | 17


def v6_key(source, destination, identification):
    return (int.from_bytes(source, "big") << 160) | (int.from_bytes(destination, "big") << 32) | identification


def key_flow(version, key, seed):
    """A 48-byte datagram whose key is the given one."""
    if version == 4:
        source = ((key >> 56) & 0xFFFFFFFF).to_bytes(4, "big")
        destination = ((key >> 24) & 0xFFFFFFFF).to_bytes(4, "big")
        return v4(48, seed, (key >> 8) & 0xFFFF, source=source, destination=destination)
    source = ((key >> 160) & ((1 << 128) - 1)).to_bytes(16, "big")
    destination = ((key >> 32) & ((1 << 128) - 1)).to_bytes(16, "big")
    return v6(48, seed, key & 0xFFFFFFFF, source=source, destination=destination)


def key_probes(case):
    """Datagrams whose keys differ from a held one in one bit, so the hashes differ in one bit."""
    for version, key, first_bit, key_bits in ((4, v4_key(v4_address(0x0E01), V4_DESTINATION, 0x0B00), 8, 88),
                                              (6, v6_key(v6_address(0x0E02), V6_DESTINATION, 0x0B000001), 0, 288)):
        held = key_flow(version, key, 4000 + version)
        case.frame(held.piece(0, 24, True))
        for bit in range(first_bit, key_bits):
            probe = key_flow(version, key ^ (1 << bit), 4100 + 300 * version + bit)
            case.frames(probe.fragments(24))
        case.frame(held.piece(24, 24, False))
        case.idle(100)

    # A key that collides with a held IPv6 key through slices 8 and 9
    key = v6_key(v6_address(0x0E03), V6_DESTINATION, 0x0B000002)
    other = key ^ (1 << 173) ^ (1 << 193)
    assert key_hash(key, 288) == key_hash(other, 288)
    held = key_flow(6, key, 4010)
    case.frame(held.piece(0, 24, True))
    case.frames(key_flow(6, other, 4011).fragments(24))
    case.frame(held.piece(24, 24, False))


def checksum_pair(value, carry_bit, carry, total, generator):
    """A running sum and 17 plus a UDP length that add to value with the given carry into carry_bit."""
    candidates = [total + 17] + [generator.randrange(17, 0xFFFF + 18) for _ in range(4000)]
    for plus in candidates:
        running = value - plus
        if not 1 <= running <= 0xFFFF:
            continue
        mask = (1 << carry_bit) - 1
        if ((running & mask) + (plus & mask) > mask) == carry:
            return running, plus - 17
    return None


def checksum_probes(case):
    """Whole datagrams whose running sum plus 17 plus the UDP length is 65535 or 131070, or differs from
    them in one bit position only because a carry went missing or appeared."""
    total = 64
    generator = random.Random(7)
    pairs = []
    for target in (65535, 131070):
        pairs.append(checksum_pair(target, 0, False, total, generator))
        pairs.append(checksum_pair(target, 0, False, 0xFFFF, generator))
        for bit in range(17):
            pairs.append(checksum_pair(target - (1 << bit), bit, False, total, generator))
            pairs.append(checksum_pair(target + (1 << bit), bit, True, total, generator))
    for number, pair in enumerate(pair for pair in pairs if pair is not None):
        running, udp_length = pair
        flow = v4(total, 4800 + number, 0x0C00 + number, host=0x0C00 + number, udp_length=udp_length)
        data = flow.datagram.to_bytes()
        base = fold(ones_sum(data[:6] + bytes(2) + data[8:]) + address_sum(flow.source, flow.destination))
        checksum = (running - base) % 0xFFFF or 0xFFFF
        assert fold(base + checksum) == running
        flow.datagram = flow.datagram.replace(6, checksum.to_bytes(2, "big"))
        case.frame(flow.whole())


def drops():
    case = Case("drops", "every drop reason of the parser, context manager and gather, with counters")

    # Header errors
    flow = v4(200, 90, 0x0701)
    whole = bytearray(flow.whole().to_bytes())
    bad_version = bytearray(whole)
    bad_version[0] = 0x55
    case.frame(bytes(bad_version))
    bad_protocol = bytearray(whole)
    bad_protocol[9] = 6
    case.frame(bytes(bad_protocol))
    bad_ihl = bytearray(whole)
    bad_ihl[0] = 0x44
    case.frame(bytes(bad_ihl))
    case.frame(bytes(whole), tuser=0x100)
    case.frame(bytes(whole[:12]))
    empty = ipv4_header(v4_address(1), V4_DESTINATION, 0x0702, 0)
    case.frame(empty + bytes(8), idle=2)
    flow = v6(200, 91, 0)
    bad_next = bytearray(flow.whole().to_bytes())
    bad_next[6] = 6
    case.frame(bytes(bad_next))
    flow = v6(200, 92, 0x0703)
    bad_fragment = bytearray(flow.piece(0, 200, False).to_bytes())
    bad_fragment[40] = 6
    case.frame(bytes(bad_fragment))
    flow = v4(300, 93, 0x0704)
    case.frame(flow.piece(0, 100, True))

    # Frame length against the IP length, on a later fragment
    flow = v4(1200, 94, 0x0705)
    fragments = flow.fragments(400)
    case.frame(fragments[0])
    case.frame(fragments[1] + bytes(8))
    case.frame(fragments[2].slice(0, 300))
    case.frames(fragments[1:])
    case.wait_tx()

    # Too long, with the datagram it hits, beside a held datagram in the context below it
    neighbour = v4(800, 94, 0x0716)
    case.frame(neighbour.piece(0, 400, True))
    flow = v4(800, 95, 0x0706)
    case.frame(flow.piece(0, 400, True))
    case.frame(flow.piece(16000, 400, False, payload=Blob.pattern(7, 0, 400)))
    case.frame(neighbour.piece(400, 400, False))
    flow = v4(16400, 96, 0x0707)
    case.frame(flow.whole())
    case.wait_tx()

    # Key collision: same hash, different key
    flow_a = v4(1600, 97, 0x0123, host=5)
    key_b = colliding_identification(0x0123, v4_address(5), V4_DESTINATION)
    identification_b = (key_b >> 8) & 0xFFFF
    destination_b = ((key_b >> 24) & 0xFFFFFFFF).to_bytes(4, "big")
    flow_b = v4(1600, 98, identification_b, host=5, destination=destination_b)
    key_a = key_b ^ (1 << 8) ^ (1 << 48)
    assert key_a != key_b and key_hash(key_a, 88) == key_hash(key_b, 88)
    fragments_a = flow_a.fragments(800)
    case.frame(fragments_a[0])
    case.frame(flow_b.fragments(800)[1])
    case.frame(fragments_a[1])
    case.wait_tx()
    key_probes(case)
    case.wait_tx()
    checksum_probes(case)
    case.wait_tx()

    # Checksums
    flow = v4(1000, 99, 0x0708)
    damaged = flow.datagram.replace(700, bytes([flow.datagram.to_bytes()[700] ^ 0x40]))
    case.frames([flow.piece(0, 600, True), flow.piece(600, 400, False, payload=damaged.slice(600, 1000))])
    flow = v6(600, 100, 0x0709, zero_checksum=True)
    case.frames(flow.fragments(304))
    flow = v4(600, 101, 0x070A, zero_checksum=True)
    case.frames(flow.fragments(304))
    case.wait_tx()
    case.write("CONTROL", 1)
    case.axi_wait()
    flow = v6(600, 102, 0x070B, zero_checksum=True)
    case.frames(flow.fragments(304))
    case.wait_tx()
    case.write("CONTROL", 0)
    case.axi_wait()

    # Checksum failures back to back
    # Each failure releases its page, and the ingress must still take one beat a cycle.
    case.rx_strict(True)
    for index in range(32):
        flow = v4(44, 5000 + index, 0x0D00 + index, host=0x0D00 + index)
        flow.datagram = flow.datagram.replace(6, bytes([0xBA, 0xD0]))
        case.frame(flow.whole())
    case.rx_strict(False)
    case.idle(100)
    case.read("FREE_PAGES", NUM_PAGES)
    case.axi_wait()

    # Lengths
    case.frame(v4(500, 103, 0x070C, udp_length=504).whole())
    case.frames(v4(900, 104, 0x070D, gtp_length=880).fragments(304))
    case.frame(v4(500, 105, 0x070E, inner_length=400).whole())
    case.frame(v6(500, 106, 0, inner_version=6, inner_length=460).whole())
    case.frame(v4(500, 107, 0x070F, extension=0x4, inner_length=400).whole())
    case.wait_tx()

    # DF and MTU at the gather
    case.frame(v4(1600, 108, 0x0710, dont_fragment=True).whole())
    case.frame(v4(1400, 109, 0x0711, dont_fragment=True).whole())
    case.wait_tx()
    case.write("MTU", 27)
    case.axi_wait()
    case.frame(v4(100, 110, 0x0712).whole())
    case.frame(v4(60, 111, 0x0713).whole())
    case.wait_tx()
    case.write("MTU", 1500)
    case.axi_wait()
    case.frame(v4(300, 112, 0x0714).whole())
    first_fragment_length_errors(case)
    header_errors_that_are_not_fragments(case)
    collisions_on_held_datagrams(case)
    case.finish()
    return case


def first_fragment_length_errors(case):
    """The offset-0 fragment of a new datagram arrives 3 bytes short or 5 bytes long, once or twice, and the
    datagram's three fragments follow zero to two cycles later. The bad frames are dropped alone."""
    identification = 0x0E00
    for version in (4, 6):
        for bad_frames, extra, gap in ((1, -3, 0), (1, -3, 1), (1, -3, 2), (1, 5, 0), (1, 5, 1), (1, 5, 2),
                                       (2, -3, 0), (2, 5, 2)):
            identification += 1
            flow = Flow(version, 240, identification, identification, host=3)
            pieces = flow.fragments(80)
            data = pieces[0].to_bytes()
            bad = data[:extra] if extra < 0 else data + bytes(range(1, extra + 1))
            for _ in range(bad_frames):
                case.frame(bad, tuser=identification & 0xFF)
            case.frames(pieces, tuser=identification & 0xFF, idle=gap)
    case.wait_tx()
    for name in ("DROP_HEADER", "DROP_DUPLICATE", "CONTEXTS_IN_USE"):
        case.read(name)
    case.axi_wait()


def header_errors_that_are_not_fragments(case):
    """Frames whose version is neither 4 nor 6 with MF and an offset in bytes 6 and 7, and IPv4 frames of one
    to seven bytes with MF in lane 6, outside tkeep up to six bytes. Each is a header drop and no fragment."""
    flow = v4(240, 0x0E40, 0x0E40)
    piece = flow.piece(80, 80, True).to_bytes()
    for version in (0, 1, 5, 7, 15):
        frame = bytearray(piece)
        frame[0] = (version << 4) | 5
        case.frame(bytes(frame))
    whole = flow.whole().to_bytes()
    flags = bytes([0x20, 0x0A])
    for length in range(1, 8):
        frame = (whole[:6] + flags)[:length]
        case.frame(frame, tail=bytes(length) + (bytes(6) + flags)[length:])
    case.wait_tx()
    for name in ("RX_FRAGMENTS", "DROP_HEADER"):
        case.read(name)
    case.axi_wait()


def twelve_byte_packet(host, seed):
    """A whole 32-byte IPv4 packet, one beat, whose 12-byte UDP datagram is too short for a GTP-U header
    and fails the length check."""
    source = v4_address(host)
    body = bytearray(12)
    body[0:2] = GTPU_PORT.to_bytes(2, "big")
    body[2:4] = GTPU_PORT.to_bytes(2, "big")
    body[4:6] = (12).to_bytes(2, "big")
    body[8:12] = Blob.pattern(seed, 0, 4).to_bytes()
    body[6:8] = udp_checksum(source, V4_DESTINATION, bytes(body)).to_bytes(2, "big")
    return Blob.literal(ipv4_header(source, V4_DESTINATION, 0, 12) + bytes(body))


def colliding_flow(version, flow, seed):
    """A 48-byte datagram whose key has the hash of the given flow's key and differs from it."""
    if version == 4:
        key = v4_key(flow.source, flow.destination, flow.identification)
        other = colliding_identification(flow.identification, flow.source, flow.destination)
        bits = 88
    else:
        key = v6_key(flow.source, flow.destination, flow.identification)
        other = key ^ (1 << 173) ^ (1 << 193)
        bits = 288
    assert other != key and key_hash(other, bits) == key_hash(key, bits)
    return key_flow(version, other, seed)


def collisions_on_held_datagrams(case):
    """Offset-0 fragments of other keys hit the tags of held datagrams on consecutive key beats. Each is
    dropped alone as a collision, and every held datagram is then sent."""
    # Each variant gives the version, the held datagrams, the whole packets before and after the
    # colliding fragments, and the idle cycles between those fragments
    variants = [(4, 2, 3, 6, 0), (4, 2, 0, 0, 0), (4, 3, 3, 6, 0), (6, 2, 3, 6, 0), (4, 2, 3, 6, 1)]
    number = 0
    for version, count, before, after, gap in variants:
        held = []
        for _ in range(count):
            identification = 0x0F10 + number
            held.append(Flow(version, 600, identification, identification, host=0x0F10))
            number += 1
        for flow in held:
            case.frame(flow.piece(0, 200, True), tuser=0x10 + number)
        case.idle(20)

        # Send the colliding offset-0 fragments of 8 bytes among one-beat packets
        intruders = [colliding_flow(version, flow, 0x0F40 + number + index) for index, flow in enumerate(held)]
        for index in range(before):
            case.frame(twelve_byte_packet(0x0F60 + index, 0x0F60 + number + index))
        for index, intruder in enumerate(intruders):
            case.frame(intruder.piece(0, 8, True), tuser=0x20 + number, idle=gap if index else 0)
        for index in range(after):
            case.frame(twelve_byte_packet(0x0F70 + index, 0x0F70 + number + index))

        # Complete the held datagrams, two fragments after 10 idle cycles each
        for flow in held:
            case.frames([flow.piece(200, 200, True), flow.piece(400, 200, False)], tuser=0x30 + number, idle=10)
        case.idle(200)
        case.read("DROP_COLLISION")
        case.axi_wait()

        # Send a whole packet, so that a datagram that never leaves is reported before it
        case.frame(v4(200, 0x0F80 + number, 0, host=0x0F80 + number).whole(), tuser=0x38 + number)
        case.wait_tx()
    case.read("CONTEXTS_IN_USE", 0)
    case.read("FREE_PAGES", NUM_PAGES)
    case.axi_wait()


def dropped_copies_of_offset_zero(case):
    """A copy of a datagram's offset-0 fragment with another header is dropped, for its frame length or as
    a duplicate behind the completing fragment. The datagram must leave with the header of its stored
    offset-0 fragment."""
    # Each variant gives the version, the bytes added to the copy's frame (a negative number cuts
    # bytes), the copy's IPv4 options and the idle cycles before the later fragments
    variants = [(4, -3, b"", 6), (4, 5, b"", 7), (4, -3, bytes([1, 1, 1, 0]), 8), (4, 5, bytes([1, 1, 1, 0]), 6),
                (6, -3, b"", 7), (6, 5, b"", 8)]
    for index, (version, extra, options, gap) in enumerate(variants):
        identification = 0x0F80 + index
        flow = Flow(version, 600, identification, identification, host=0x0F80)
        if version == 4:
            stored = {"ttl": 40, "tos": 0x20}
            copied = {"ttl": 99, "tos": 0x88, "options": options}
        else:
            stored = {"hop_limit": 50, "class_flow": 0x6100005C}
            copied = {"hop_limit": 99, "class_flow": 0x6880005C}
        pieces = [flow.piece(offset, 200, offset < 400, **stored) for offset in (0, 200, 400)]
        data = flow.piece(0, 200, True, **copied).to_bytes()
        copy = data[:extra] if extra < 0 else data + bytes(range(1, extra + 1))
        case.frame(pieces[0], tuser=0x40 + index)
        case.frame(copy, tuser=0x48 + index, idle=6)
        case.frames(pieces[1:], tuser=0x50 + index, idle=gap)
        case.wait_tx()
    case.read("DROP_HEADER")
    case.axi_wait()

    # Send a copy right behind the completing fragment, and one a cycle later over IPv4
    for index, (version, gap) in enumerate(((4, 0), (4, 1), (6, 0))):
        identification = 0x0F90 + index
        flow = Flow(version, 480, identification, identification, host=0x0F90)
        if version == 4:
            stored = {"ttl": 30, "tos": 0x10}
            copied = {"ttl": 120, "tos": 0xB8}
        else:
            stored = {"hop_limit": 30, "class_flow": 0x6100005C}
            copied = {"hop_limit": 120, "class_flow": 0x6B80005C}
        pieces = [flow.piece(offset, 160, offset < 320, **stored) for offset in (0, 160, 320)]
        case.frames(pieces, tuser=0x60 + index)
        case.frame(flow.piece(0, 160, True, **copied), tuser=0x68 + index, idle=gap)
        case.wait_tx()
    case.read("DROP_DUPLICATE")
    case.read("CONTEXTS_IN_USE", 0)
    case.axi_wait()


# Exhaustion

def exhaust():
    case = Case("exhaust", "page, record and context exhaustion without ingress stalls, all resources return")
    case.rx_strict(True)

    # Pages: held fragments of six pages until fewer than six are left, then a refused one
    fragment_pages = -(-1480 // PAGE_BYTES)
    held = NUM_PAGES // fragment_pages
    flows = [v4(1680, 400 + index, 0x4000 + index, host=index + 1) for index in range(held + 1)]
    for flow in flows:
        case.frame(flow.piece(0, 1480, True))
    case.idle(100)
    case.read("FREE_PAGES", NUM_PAGES - held * fragment_pages)
    case.read("CONTEXTS_IN_USE", held)
    case.axi_wait()

    # Complete them in growing batches, each at most half the pages free before it
    position = 0
    free = NUM_PAGES - held * fragment_pages
    while position < held:
        batch = min(max(free // 2, 1), held - position)
        for flow in flows[position:position + batch]:
            case.frame(flow.piece(1480, 200, False))
        position += batch
        free += batch * fragment_pages
        case.wait_tx()
    case.read("FREE_PAGES", NUM_PAGES)
    case.read("CONTEXTS_IN_USE", 0)
    case.axi_wait()

    # Records: eight fragments held, the ninth drops its datagram
    flow = v4(600, 500, 0x4100)
    pieces = flow.fragments(64)
    case.frames(pieces[1:9])
    case.frame(pieces[0])
    case.wait_tx()

    # Contexts: every context held by a one-page datagram, then refused fragments and packets
    flows = [v4(80, 600 + index, 0x5000 + index, host=index + 1) for index in range(NUM_CONTEXTS + 1)]
    for index, flow in enumerate(flows):
        if index % 4:
            flow.datagram = flow.datagram.replace(6, bytes([0xBA, 0xD0]))
    for flow in flows[:NUM_CONTEXTS]:
        case.frame(flow.piece(0, 40, True))
    case.idle(100)
    case.read("CONTEXTS_IN_USE", NUM_CONTEXTS)
    case.read("FREE_PAGES", NUM_PAGES - NUM_CONTEXTS)
    case.axi_wait()
    case.frame(flows[NUM_CONTEXTS].piece(0, 40, True))
    case.frame(v4(80, 900, 0x5200).whole())
    case.frame(v6(80, 901, 0).whole())

    # Complete them in batches that fit in the pages free before them, the last 128 back to back
    last_batch = NUM_CONTEXTS // 2
    position = 0
    free = NUM_PAGES - NUM_CONTEXTS
    while position < NUM_CONTEXTS:
        if position < NUM_CONTEXTS - last_batch:
            batch = min(free // 2, NUM_CONTEXTS - last_batch - position)
        else:
            batch = last_batch
        assert 0 < batch <= free
        for flow in flows[position:position + batch]:
            case.frame(flow.piece(40, 40, False))
        position += batch
        free += batch
        case.wait_tx()
    case.read("FREE_PAGES", NUM_PAGES)
    case.read("CONTEXTS_IN_USE", 0)
    case.axi_wait()

    # Every context completes while the egress is held, so the completion queue fills
    flows = [v4(80, 1600 + index, 0x5400 + index, host=index + 1) for index in range(NUM_CONTEXTS)]
    for flow in flows:
        case.frame(flow.piece(0, 40, True))
    case.idle(100)
    case.read("CONTEXTS_IN_USE", NUM_CONTEXTS)
    case.axi_wait()

    # Drop the datagrams of the second and third context of every group of sixteen at their verdict
    dropped = [group * 16 + position for group in range(NUM_CONTEXTS // 16) for position in (1, 2)]
    for index in dropped:
        case.frame(flows[index].piece(16000, 400, False, payload=Blob.pattern(8, index, 400)))
    case.tready(TREADY_LOW)
    for index, flow in enumerate(flows):
        if index not in dropped:
            case.frame(flow.piece(40, 40, False))
    case.idle(200)
    case.tready(TREADY_HIGH)
    case.wait_tx()
    case.read("FREE_PAGES", NUM_PAGES)
    case.read("CONTEXTS_IN_USE", 0)
    short_fragment_bursts(case)
    case.finish()
    return case


def short_fragment_bursts(case):
    """Datagrams of two-beat fragments back to back, with the egress ready; the ingress must take one
    beat a cycle."""
    case.axi_wait()
    case.tready(TREADY_HIGH)
    case.wait_tx()

    # Send 40 IPv4 datagrams of three 24-byte fragments
    for index in range(40):
        flow = v4(72, 4900 + index, 0x4900 + index, host=100 + index)
        case.frames(flow.fragments(24), tuser=index)
    case.wait_tx()

    # Send 40 IPv6 datagrams of three 8-byte fragments, too short for their headers, which are dropped
    for index in range(40):
        flow = v6(40, 4950 + index, 0x49500000 + index, host=150)
        payload = flow.datagram.slice(0, 24)
        case.frames([flow.piece(offset, 8, offset < 16, payload=payload.slice(offset, offset + 8))
                     for offset in (0, 8, 16)], tuser=index)
    case.wait_tx()

    # Send 40 IPv4 datagrams of four 24-byte fragments
    for index in range(40):
        flow = v4(96, 5000 + index, 0x4A00 + index, host=200 + index)
        case.frames(flow.fragments(24), tuser=index)
    case.wait_tx()
    case.read("FREE_PAGES", NUM_PAGES)
    case.read("CONTEXTS_IN_USE", 0)
    case.axi_wait()


# Timeout

# Tick periods of the full-queue attempts, one attempt each. An attempt fills the update queue only
# when its period falls in a window of four, whose place follows the pipeline depths of the ingress
# and the context manager (83 to 86 as the RTL stands). The periods step by the window's width, so
# one of them stays in it while the window moves by up to 11 cycles down or 8 up.
FULL_QUEUE_TICKS = (75, 79, 83, 87, 91)

# Tick period that ages each attempt's early datagram by one tick before ageing is stopped
EARLY_TICK = 200

# Size of the packets held behind the egress in the second round of attempts. With 44-byte packets
# the last job waiting for the gather is taken a cycle before the queue fills. Each 1,000-byte frame
# holds the gather's next job for about 33 cycles, so two job headers are read over the full queue.
LONG_HELD_BYTES = 1000


def update_queue_full(case, tick, attempt, held_bytes=44, trailing=False):
    """A timeout fills the update queue behind a release backlog, and job headers are read over it.
    With trailing, a third fragment of the short datagram waits right behind the one at the update
    stage, and must merge with the runs that the stalled update leaves."""
    base = 0x6100 + 0x100 * attempt
    seed = 1100 + 100 * attempt

    # Age one datagram by one tick, then stop ageing while the backlog is built
    case.write("TIMEOUT_TICK", 0)
    case.axi_wait()
    case.write("TIMEOUT_TICK", EARLY_TICK)
    case.axi_wait()
    early = v4(3000, seed, base)
    case.frame(early.piece(0, 64, True))
    case.idle(EARLY_TICK)
    case.write("TIMEOUT_TICK", 0)
    case.axi_wait()

    # Hold five chains of 42 pages, 24 datagrams of one page and the first fragment of a short datagram
    chains = [v4(12000, seed + 10 + index, base + 0x10 + index) for index in range(5)]
    for flow in chains:
        case.frames([flow.piece(offset, 1480, True) for offset in range(0, 7 * 1480, 1480)])
    singles = [v4(3000, seed + 20 + index, base + 0x20 + index) for index in range(24)]
    for flow in singles:
        case.frame(flow.piece(0, 64, True))
    target = v4(56 if trailing else 48, seed + 50, base + 0x50)
    case.frame(target.piece(0, 40, True))
    case.idle(60)

    # Queue six completed packets behind a held egress
    case.tready(TREADY_LOW)
    for index in range(6):
        case.frame(v4(held_bytes, seed + 60 + index, base + 0x60 + index).whole())
    case.idle(60)

    # Start ageing again, so that the early datagram expires at the first tick, a tick before any other
    case.write("TIMEOUT_TICK", tick)
    case.axi_wait()

    # Drop 23 datagrams as too long with one-beat fragments, which fills the release queue
    def too_long(flow, index):
        return flow.piece(16376, 8, False, payload=Blob.pattern(12, 8 * index, 8))

    for index, flow in enumerate(chains + singles[:18]):
        case.frame(too_long(flow, index))

    # Send the rest of the short datagram, which then waits at the update stage for release room
    if trailing:
        case.frame(target.piece(40, 8, True))
        case.frame(target.piece(48, 8, False))
    else:
        case.frame(target.piece(40, 8, False))

    # Send three keys, a gap and three more. The early timeout fills the eighth queue entry when it
    # comes with the first three keys or in the gap.
    for index, flow in enumerate(singles[18:21]):
        case.frame(too_long(flow, 30 + index), idle=40 if index == 0 else 0)
    for index, flow in enumerate(singles[21:]):
        case.frame(too_long(flow, 40 + index), idle=1 if index == 0 else 0)

    # Release the egress, whose job headers are read while the queue is full
    case.tready(TREADY_HIGH)
    case.idle(300)
    case.read("DROP_COLLISION", 0)
    case.axi_wait()
    case.wait_tx()
    case.expire(2 * tick + 300)
    case.read("FREE_PAGES", NUM_PAGES)
    case.read("CONTEXTS_IN_USE", 0)
    case.axi_wait()


def timeout():
    case = Case("timeout", "timeouts, one expiring during a long last fragment, no page freed twice")
    case.write("TIMEOUT_TICK", 200)
    case.write("AGE_LIMIT", 2)
    case.axi_wait()

    # Held datagrams time out and give back their pages
    for index in range(3):
        case.frame(v4(3000, 700 + index, 0x6000 + index).piece(0, 1480, True))
    for index in range(2):
        case.frame(v6(3000, 710 + index, 0x6010 + index).piece(1000, 1000, True))
    case.expire(1600)
    case.read("FREE_PAGES", NUM_PAGES)
    case.read("CONTEXTS_IN_USE", 0)
    case.read("DROP_TIMEOUT")
    case.axi_wait()

    # Datagrams that complete within a tick are sent
    for index in range(4):
        case.frames(v4(1200, 720 + index, 0x6020 + index).fragments(600))
    case.wait_tx()

    # A datagram dropped at its verdict, the fragment right behind starts a context that times out
    flow = v4(2400, 760, 0x6070)
    pieces = flow.fragments(800)
    case.frame(pieces[0])
    case.idle(50)
    case.frame(flow.piece(16000, 400, False, payload=Blob.pattern(9, 0, 400)))
    case.frame(pieces[1])
    case.idle(20)
    case.read("CONTEXTS_IN_USE", 1)
    case.read("FREE_PAGES", NUM_PAGES - 4)
    case.axi_wait()
    case.expire(1600)
    case.read("FREE_PAGES", NUM_PAGES)
    case.read("CONTEXTS_IN_USE", 0)
    case.read("DROP_TOO_LONG", 1)
    case.read("DROP_TIMEOUT")
    case.axi_wait()

    # Age limit reached around a long last fragment, new keys right behind
    for index in range(10):
        flow = v4(1520, 730 + index, 0x6030 + index)
        case.frame(flow.piece(0, 40, True))
        case.idle(190 + 25 * index)
        case.frame(flow.piece(40, 1480, False))
        case.mark_optional(1)
        case.frame(v4(44, 750 + index, 0x6050 + index).whole())
        case.read("FREE_PAGES", NUM_PAGES, mode=READ_AT_MOST)
        case.idle(500)
    case.expire(1600)
    case.read("FREE_PAGES", NUM_PAGES)
    case.read("CONTEXTS_IN_USE", 0)
    case.axi_wait()

    # Full update queue at a job header read
    for attempt, tick in enumerate(FULL_QUEUE_TICKS):
        update_queue_full(case, tick, attempt)

    # Again with longer packets behind the held egress, whose jobs are taken while the queue is full
    for attempt, tick in enumerate(FULL_QUEUE_TICKS):
        update_queue_full(case, tick, len(FULL_QUEUE_TICKS) + attempt, held_bytes=LONG_HELD_BYTES)

    # Again with a fragment of the waiting datagram right behind the stalled update
    update_queue_full(case, FULL_QUEUE_TICKS[2], 2 * len(FULL_QUEUE_TICKS), trailing=True)
    sustained_short_fragments(case, 6)
    case.finish(uncertain=("TX_FRAMES", "TX_DATAGRAMS", "DROPS", "DROP_TIMEOUT", "DROP_DUPLICATE"))
    return case


# Backpressure

def backpressure():
    case = Case("backpressure", "tx_axis_tready toggling and random, interleaved 200-byte fragments at egress rate")

    # Toggling and random tready
    for mode in (TREADY_TOGGLE, TREADY_RANDOM):
        case.tready(mode)
        for index in range(6):
            flow = v4(700 + 300 * index, 800 + 10 * mode + index, 0x7000 + 16 * mode + index)
            case.frames(flow.fragments(1000 if index % 2 else 480))
            flow = v6(500 + 100 * index, 820 + 10 * mode + index, 0x7100 + 16 * mode + index)
            case.frame(flow.whole())
        case.wait_tx()

    # Interleaved 200-byte fragments, backlog first, then the rate is asserted
    case.tready(TREADY_LOW)
    flows = [v4(1408, 850 + index, 0x7200 + index, options=bytes([1]) * 4) for index in range(16)]
    for group in range(4):
        lists = [flow.fragments(176) for flow in flows[4 * group:4 * group + 4]]
        for fragment in interleave(lists):
            case.frame(fragment)
        if group == 1:
            case.tready(TREADY_HIGH)
            case.egress_rate(True)
    case.wait_tx()
    case.egress_rate(False)
    case.tready(TREADY_MOSTLY)
    for index in range(4):
        case.frames(v4(3000, 880 + index, 0x7300 + index).fragments(1000))
    egress_rate_short(case)
    two_beat_backlog(case)
    three_fragment_backlog(case)
    unequal_cut_backlog(case)
    sustained_short_fragments(case, 4)
    case.finish()
    return case


def unequal_cut_backlog(case):
    """Whole IPv4 packets of different lengths, cut at MTU 64, complete behind a held tx_axis_tready.
    Every gather slot is then taken while the next job waits, and each packet must still be cut by its
    own length."""
    case.wait_tx()
    case.write("MTU", 64)
    case.axi_wait()
    case.tready(TREADY_LOW)
    for index, total in enumerate((400, 260, 480, 320, 440, 200, 360, 520)):
        case.frame(v4(total, 7900 + index, 0x7900 + index, host=460 + index).whole(), tuser=index)
    case.idle(200)
    case.tready(TREADY_HIGH)
    case.wait_tx()
    case.write("MTU", 1500)
    case.axi_wait()


def held_egress_backlog(case, flows):
    """Whole packets complete while the egress is held, then must leave at one beat a cycle."""
    case.tready(TREADY_LOW)
    for index, flow in enumerate(flows):
        case.frame(flow.whole(), tuser=index)
    case.idle(200)
    case.tready(TREADY_HIGH)
    case.egress_rate(True)
    case.wait_tx()
    case.egress_rate(False)


# Whole packets of two beats in each held backlog
BACKLOG_PACKETS = 30


def two_beat_backlog(case):
    """Whole IPv4 packets of 44-byte frames, then IPv6 packets of 64-byte frames, complete behind a held
    tx_axis_tready. The bench measures the beats and cycles in which each backlog leaves, and holds it to
    one beat a cycle."""
    for version, seed in ((4, 7700), (6, 7740)):
        case.wait_tx()
        case.tready(TREADY_LOW)
        for index in range(BACKLOG_PACKETS):
            flow = extension_flow(24, seed + index, 0x7700 + index, host=400 + index, version=version)
            case.frame(flow.whole(), tuser=index)
        case.mark_backlog(BACKLOG_PACKETS)
        case.mark_rate_backlog(BACKLOG_PACKETS)
        case.idle(200)
        case.tready(TREADY_HIGH)
    case.wait_tx()


def three_fragment_backlog(case):
    """IPv4 and IPv6 datagrams of three 24-byte fragments complete behind a held tx_axis_tready, and
    each backlog must leave at one beat a cycle."""
    for version, seed in ((4, 7800), (6, 7840)):
        case.wait_tx()
        case.tready(TREADY_LOW)
        for index in range(BACKLOG_PACKETS):
            flow = Flow(version, 72, seed + index, 0x7800 + index, host=440)
            case.frames(flow.fragments(24), tuser=index)
        case.mark_rate_backlog(BACKLOG_PACKETS)
        case.idle(200)
        case.tready(TREADY_HIGH)
    case.wait_tx()


# Datagrams offered back to back in each sustained run of short fragments
SUSTAINED_DATAGRAMS = 1000


def sustained_short_fragments(case, version):
    """Datagrams of three short fragments offered back to back with tx_axis_tready high, IPv4 as three
    24-byte fragments and IPv6 as 40, 16 and 16 bytes. A block that sends them at one beat a cycle holds
    a few of them at a time, so none may be dropped and rx_axis_tready may never fall. With a short
    timeout any datagram cut by a drop times out within the run."""
    case.write("TIMEOUT_TICK", 1000)
    case.write("AGE_LIMIT", 4)
    case.axi_wait()
    case.tready(TREADY_HIGH)
    case.wait_tx()
    case.rx_strict(True)
    sizes = [24, 24, 24] if version == 4 else [40, 16, 16]
    for index in range(SUSTAINED_DATAGRAMS):
        flow = Flow(version, 72, 20000 + index, 0x9000 + index, host=0x900)
        case.frames(flow.pieces(in_order_pieces(sizes)), tuser=index & 0xFF)

    # Send a whole packet, so that datagrams lost at the end are reported before it
    case.idle(100)
    case.frame(Flow(version, 200, 21000, 0, host=0x901).whole())
    case.wait_tx()
    case.rx_strict(False)
    for name in ("DROP_NO_PAGE", "DROP_NO_CONTEXT", "FREE_PAGES", "CONTEXTS_IN_USE"):
        case.read(name)
    case.write("TIMEOUT_TICK", RESET_VALUES["TIMEOUT_TICK"])
    case.write("AGE_LIMIT", RESET_VALUES["AGE_LIMIT"])
    case.axi_wait()


# Cycle period in units of 0.1 ps, and the framing around each packet of an Ethernet port
CYCLE_TENTHS_PS = 7407
ETHERNET_FRAMING = 38

# Contexts held in reassembly while packets arrive at the port group's rate
RATE_HELD = 192


def port_group_rate(case, frame_bytes, count, seed, identification):
    """Whole IPv4 packets offered at the rate of a 200 Gb/s port group, with the egress ready."""
    # Each frame and its framing take 8 bits at 5 ps a bit, so frame n starts at n times
    # 400 (frame_bytes + 38) tenths of a picosecond, rounded down to a cycle.
    spacing = 400 * (frame_bytes + ETHERNET_FRAMING)
    beats = -(-frame_bytes // 32)
    next_free = 0
    for index in range(count):
        start = index * spacing // CYCLE_TENTHS_PS
        flow = v4(frame_bytes - 20, seed + index, (identification + index) & 0xFFFF, host=index & 0xFFF)
        case.frame(flow.whole(), tuser=index & 0xFF, idle=start - next_free)
        next_free = start + beats
    case.wait_tx()
    case.read("DROP_NO_CONTEXT", 0)
    case.read("CONTEXTS_IN_USE", RATE_HELD)
    case.axi_wait()


def egress_rate_short(case):
    """The egress sends one beat a cycle for short datagrams and fragments, and loses nothing at the
    port group's rate."""
    case.wait_tx()

    # Hold thirty 220-byte IPv4 packets, then thirty 80-byte IPv6 packets
    held_egress_backlog(case, [v4(200, 7400 + index, 0x7400 + index, host=300 + index) for index in range(30)])
    held_egress_backlog(case, [v6(40, 7440 + index, 0, host=340 + index) for index in range(30)])

    # Cut thirty 420-byte IPv4 packets into ten 60-byte fragments each
    case.write("MTU", 64)
    case.axi_wait()
    held_egress_backlog(case, [v4(400, 7480 + index, 0x7480 + index, host=380 + index) for index in range(30)])
    case.write("MTU", 1500)
    case.axi_wait()

    # Offer 64-, 96-, 128- and 160-byte packets at the port group's rate, while 192 datagrams are held
    # in reassembly. An egress that spends about ten cycles a datagram fills the other 64 contexts
    # after about 130, 180, 280 and 550 packets, and the counts are near twice those. The held
    # datagrams then complete.
    case.tready(TREADY_HIGH)
    held = [v4(80, 7600 + index, 0x7600 + index, host=index + 1) for index in range(RATE_HELD)]
    for flow in held:
        case.frame(flow.piece(0, 40, True))
    for frame_bytes, count, seed in ((64, 250, 10000), (96, 300, 12000), (128, 450, 14000), (160, 900, 16000)):
        port_group_rate(case, frame_bytes, count, seed, seed)
    for flow in held:
        case.frame(flow.piece(40, 40, False))
    case.wait_tx()
    case.read("FREE_PAGES", NUM_PAGES)
    case.read("CONTEXTS_IN_USE", 0)
    case.axi_wait()


# Read-ahead and a second job

def read_ahead_hazard(case, version, index, first, whole, head, gap):
    """A whole packet completes between the two fragments of a datagram, whose offset-0 fragment
    completes it while the gather still reads the packet's first page ahead of its records."""
    flow = Flow(version, first, 2100 + index, 0x0600 + index, host=10)
    packet = Flow(version, whole, 2140 + index, 0x0640 + index, host=11)
    case.frame(flow.piece(head, first - head, False), tuser=0x60 + index)
    case.frame(packet.whole(), tuser=0x70 + index)
    case.frame(flow.piece(0, head, True), tuser=0x80 + index, idle=gap)
    case.wait_tx()
    case.read("FREE_PAGES", NUM_PAGES)
    case.read("CONTEXTS_IN_USE", 0)
    case.axi_wait()


def read_ahead(case):
    """Jobs taken while the gather still reads a whole packet's first page ahead, from an idle egress."""
    case.tready(TREADY_HIGH)

    # Vary the sizes, the gap before the completing fragment and the version
    variants = [(4, 1064, 624, 64, 0), (4, 1064, 624, 64, 3), (4, 240, 200, 40, 0), (4, 1608, 1480, 128, 1),
                (6, 1064, 624, 64, 0)]
    for index, (version, first, whole, head, gap) in enumerate(variants):
        read_ahead_hazard(case, version, index, first, whole, head, gap)

    # Send a short whole packet right behind a long one
    for index, (version, whole, short) in enumerate(((4, 624, 64), (6, 1200, 100))):
        case.frame(Flow(version, whole, 2180 + index, 0x0680 + index, host=12).whole(), tuser=0xA0 + index)
        case.frame(Flow(version, short, 2190 + index, 0x0690 + index, host=13).whole(), tuser=0xB0 + index)
        case.wait_tx()
    case.read("FREE_PAGES", NUM_PAGES)
    case.read("CONTEXTS_IN_USE", 0)
    case.axi_wait()


# MTU

def mtu():
    case = Case("mtu", "MTU changes during traffic, smallest MTUs, IPv6 identification counter, IPv4 DF")
    case.frames(v4(3000, 900, 0x8000).fragments(1480))

    # New MTU written while fragments arrive
    case.wait_tx()
    held = [v4(2000, 901 + index, 0x8010 + index) for index in range(3)]
    case.frame(held[0].piece(0, 1000, True))
    case.write("MTU", 576)
    case.frame(held[1].piece(1000, 1000, False))
    case.frame(held[2].piece(0, 1000, True))
    case.axi_wait()
    case.frame(held[0].piece(1000, 1000, False))
    case.frame(held[1].piece(0, 1000, True))
    case.frame(held[2].piece(1000, 1000, False))
    case.frame(v4(1000, 905, 0x8020, options=bytes([1]) * 12).whole())
    case.wait_tx()

    # IPv6 cut at 1,280: counter for unfragmented arrivals, own identification otherwise
    case.write("MTU", 1280)
    case.axi_wait()
    for index in range(3):
        case.frame(v6(1460, 910 + index, 0).whole())
    case.frames(v6(2000, 915, 0xCAFE0001).fragments(1000))
    case.frame(v6(1000, 916, 0).whole())

    # IPv4 DF over and under the MTU
    case.frame(v4(1460, 917, 0x8030, dont_fragment=True).whole())
    case.frame(v4(1200, 918, 0x8031, dont_fragment=True).whole())
    case.frames(v4(2000, 919, 0x8032).fragments(1000))
    case.wait_tx()

    # Smallest MTUs
    for mtu_value, flows in ((28, [v4(100, 920, 0x8040)]),
                             (27, [v4(100, 921, 0x8041), v4(50, 922, 0x8042)]),
                             (0, [v4(100, 923, 0x8043)]),
                             (56, [v6(64, 924, 0)]),
                             (55, [v6(64, 925, 0)]),
                             (68, [v4(80, 926, 0x8044, options=bytes([1]) * 40)]),
                             (67, [v4(80, 927, 0x8045, options=bytes([1]) * 40)]),
                             (100, [v4(80, 928, 0x8046)])):
        case.write("MTU", mtu_value)
        case.axi_wait()
        for flow in flows:
            case.frame(flow.whole())
        case.wait_tx()
    case.write("MTU", 1500)
    case.axi_wait()
    case.frames(v4(1600, 929, 0x8050).fragments(800))

    # New MTU written while the gather reads a job ahead of its slot. The held egress keeps that job
    # waiting for a slot, and the 1,000-byte packet arrives after the write, so it must be cut at 576
    # although it starts reading in the cycle after that job is taken.
    case.wait_tx()
    case.tready(TREADY_LOW)
    for index in range(5):
        case.frame(v4(100, 930 + index, 0x8060 + index).whole(), tuser=index)
    case.idle(100)
    case.write("MTU", 576)
    case.axi_wait()
    case.frame(v4(1000, 935, 0x8065).whole(), tuser=5)
    case.idle(100)
    case.tready(TREADY_HIGH)
    case.wait_tx()
    case.write("MTU", 1500)
    case.axi_wait()
    case.finish()
    return case


# Registers

def registers():
    case = Case("registers", "register reset values, fields, strobes, read-only and unmapped addresses, counters")
    for name, value in RESET_VALUES.items():
        case.read(name, value)
    for name in COUNTERS:
        case.read(name, 0)
    for address in (0x020, 0x0FC, 0x144, 0x800, 0xFFC):
        case.read(address, 0)

    # Read-write fields and byte strobes
    for name, mask in WRITE_MASKS.items():
        case.write(name, 0xFFFFFFFF)
        case.read(name)
        case.write(name, 0xA5A5A5A5)
        case.read(name)
        case.write(name, 0x00000000, strobe=0x1)
        case.read(name)
        case.write(name, 0x5A5A5A5A, strobe=0x6)
        case.read(name)
    for name in ("ID", "FREE_PAGES", "CONTEXTS_IN_USE", "MTU_ALT", "RX_FRAMES", "DROPS"):
        case.write(name, 0x12345678)
        case.read(name)
    case.write(0x020, 0xFFFFFFFF)
    case.read(0x020, 0)

    # Write and read of one register in the same cycle
    case.write_read("MTU", 1234)
    case.write_read("AGE_LIMIT", 5)
    case.write_read("TIMEOUT_TICK", 0x123456)
    for name, value in RESET_VALUES.items():
        if name in WRITE_MASKS:
            case.write(name, value)
    case.axi_wait()

    # Counters read while they count
    for index in range(12):
        case.read("RX_FRAMES", mode=READ_RISING)
        case.read("TX_FRAMES", mode=READ_RISING)
        flow = v4(400 + 8 * index, 1000 + index, 0x9000 + index)
        case.frame(flow.whole())
        case.frames(v4(1000, 1020 + index, 0x9100 + index).fragments(504))
    case.wait_tx()
    case.finish()
    return case


# Resets

def read_reset_values(case):
    for name, value in RESET_VALUES.items():
        case.read(name, value)
    for name in COUNTERS:
        case.read(name, 0)


def traffic(case, base, count, tuser=0):
    for index in range(count):
        flow = v4(1200 + 40 * index, base + index, base + index, host=base % 200 + index)
        case.frames(flow.fragments(600), tuser=tuser + index)
        flow = v6(900, base + 50 + index, base + index, host=base % 200 + index)
        case.frame(flow.whole(), tuser=tuser + index)


def core_reset():
    case = Case("core_reset", "core reset alone in mid-traffic and during an access, access right after it")
    case.write("MTU", 1000)
    case.axi_wait()
    traffic(case, 1100, 4)

    # Reset in the middle of an input frame with the egress busy
    big = v4(5920, 1110, 0x1110)
    case.frames(big.fragments(1480))
    case.frame(v4(3000, 1111, 0x1111).piece(0, 1480, True), cut_after=20, reset_cycles=24)
    case.read("MTU", 1500)
    case.read("FREE_PAGES", NUM_PAGES)
    case.axi_wait()
    traffic(case, 1200, 4, tuser=0x40)
    case.wait_tx()

    # Reset released on the clk edge between two ctrl_clk edges, every reset value read after it
    traffic(case, 1250, 2, tuser=0x60)
    case.core_reset(cycles=17, between_edges=True)
    read_reset_values(case)
    case.axi_wait()
    traffic(case, 1260, 2, tuser=0x70)
    case.wait_tx()

    reset_accesses(case)

    # Reset that meets a read, traffic still arriving
    traffic(case, 1300, 2, tuser=0x80)
    case.core_reset(cycles=20, cut_read="MTU", delay=1)
    traffic(case, 1400, 5, tuser=0xC0)
    case.finish()
    return case


def reset_accesses(case):
    """A write, then a read, offered at each control edge of a core reset from the fall of rst_n, with
    ctrl_clk rising with the first and then the second edge that samples rst_n low."""
    for late_phase in (False, True):
        for edge in range(6):
            case.reset_access(edge, late_phase, False, "AGE_LIMIT", 5)
            case.reset_access(edge, late_phase, True, "ID", RESET_VALUES["ID"])
    case.axi_wait()


def ctrl_reset():
    case = Case("ctrl_reset", "control reset alone in mid-traffic and during accesses, access right after it")
    case.write("MTU", 1400)
    case.axi_wait()
    traffic(case, 1500, 3)

    # Control reset while frames flow
    case.ctrl_reset(cycles=6)
    traffic(case, 1510, 3, tuser=0x10)
    case.read("MTU", 1400)

    # Control reset that meets a write, then one that meets a read
    case.ctrl_reset(cycles=5, cut_write=("TIMEOUT_TICK", 1000000), delay=1)
    traffic(case, 1520, 3, tuser=0x20)
    case.read("TIMEOUT_TICK", 1350000, mode=READ_EITHER, alternative=1000000)
    case.write("TIMEOUT_TICK", 1350000)
    case.ctrl_reset(cycles=7, cut_read="MTU", delay=2)
    traffic(case, 1530, 3, tuser=0x30)
    case.ctrl_reset(cycles=4, cut_write=("AGE_LIMIT", 9), delay=0)
    traffic(case, 1540, 2, tuser=0x40)
    case.read("AGE_LIMIT", 8, mode=READ_EITHER, alternative=9)
    case.write("AGE_LIMIT", 8)
    case.read("MTU", 1400)
    case.finish()
    return case


# Random mix

def random_mix(seed=1):
    generator = random.Random(seed)
    case = Case("random", "random mix of fragmented, unfragmented, damaged and overlapping traffic (seed %d)" % seed)
    identification = 0xA000
    for group in range(8):
        case.tready(generator.choice([TREADY_HIGH, TREADY_TOGGLE, TREADY_RANDOM, TREADY_MOSTLY]))
        if group % 3 == 2:
            case.write("MTU", generator.choice([576, 1280, 1500, 2000]))
            case.axi_wait()
        lists = []
        for _ in range(generator.randint(2, 5)):
            identification += 1
            version = generator.choice([4, 4, 6])
            total = generator.randint(40, 3000)
            options = bytes([1]) * (4 * generator.randint(0, 10)) if version == 4 and generator.random() < 0.3 else b""
            flow = Flow(version, total, 2000 + identification, identification, host=identification & 0xFFF,
                        options=options, extension=generator.choice([0, 0, 2, 4]),
                        inner_version=generator.choice([4, 6]) if total >= 60 else 4)
            kind = generator.random()
            if kind < 0.25:
                frames = [flow.whole()]
            else:
                size = 8 * generator.randint(8, 190)
                frames = flow.fragments(size)
                if len(frames) > 8:
                    frames = flow.fragments(8 * (-(-total // 64)))
                generator.shuffle(frames)
                if kind > 0.85 and 1 < len(frames) < 8:
                    copy = generator.choice(frames)
                    frames.insert(generator.randint(0, len(frames) - 1), copy)
            if generator.random() < 0.1:
                damaged = bytearray(frames[-1].to_bytes())
                damaged[-1] ^= 0x01
                frames[-1] = Blob.literal(bytes(damaged))
            lists.append(frames)
        if generator.random() < 0.3:
            bad = bytearray(v4(100, 1999, 0x0BAD).whole().to_bytes())
            bad[9] = 1
            lists.append([Blob.literal(bytes(bad))])
        for frame in interleave(lists):
            case.frame(frame, tuser=generator.randint(0, 255), idle=generator.choice([0, 0, 0, 1, 5, 20]))
        case.wait_tx(idle=32)

    # Send two seeded blocks of interleaved short fragments
    for seed, long_group in ((73, 5), (72, 0)):
        interleaved_short_fragments(case, seed, 48, long_group)
    case.finish()
    return case


def short_fragment_sizes(generator):
    """Two to eight fragment sizes of 8 to 32 bytes, now and then a longer one. The offset-0 fragment holds
    the inner IP length, and every fragment but the last is a whole number of 8-byte units."""
    while True:
        sizes = [generator.choice([24, 32])]
        for _ in range(generator.randint(0, 6)):
            if generator.random() < 0.1:
                sizes.append(8 * generator.randint(5, 32))
            else:
                sizes.append(generator.choice([8, 16, 24, 32]))
        if generator.random() < 0.1:
            sizes.append(generator.randint(33, 256))
        else:
            sizes.append(generator.randint(1, 32))
        if sum(sizes) >= 40:
            return sizes


def interleaved_short_fragments(case, seed, groups, long_group):
    """Groups of two to seven datagrams of short fragments, in any order and interleaved among the
    datagrams, with tx_axis_tready high. Group long_group also holds an IPv4 datagram of 453 bytes whose
    four fragments (13, 216, 192 and 32 bytes) arrive last to first among the other datagrams' fragments."""
    generator = random.Random(seed)
    case.tready(TREADY_HIGH)
    case.write("MTU", 1500)
    case.axi_wait()
    case.wait_tx()
    number = 0
    for group in range(groups):

        # Draw the group's datagrams and shuffle each one's fragments
        lists = []
        for _ in range(generator.randint(2, 7)):
            version = 6 if generator.random() < 0.25 else 4
            sizes = short_fragment_sizes(generator)
            flow = Flow(version, sum(sizes), 1000 * seed + number, 0x6000 + number, host=0x0F00 + seed)
            frames = [(frame, number) for frame in flow.pieces(in_order_pieces(sizes))]
            generator.shuffle(frames)
            lists.append(frames)
            number += 1

        # Interleave the datagrams' fragments at random
        order = []
        while any(lists):
            frames = generator.choice([frames for frames in lists if frames])
            order.append(frames.pop(0))

        # Put the 453-byte datagram's fragments, last first, between the others
        if group == long_group:
            flow = Flow(4, 453, 1000 * seed + number, 0x6000 + number, host=0x0F00 + seed)
            pieces = flow.pieces([(440, 13, False), (224, 216, True), (32, 192, True), (0, 32, True)])
            spacing = len(order) // len(pieces)
            for position, piece in enumerate(pieces):
                order.insert(1 + position * (spacing + 1), (piece, number))
            number += 1

        # Send the group, and wait for the egress after every fourth
        sent = len(case.engine.outputs)
        for frame, datagram in order:
            case.frame(frame, tuser=datagram & 0xFF, idle=generator.choice([0, 0, 0, 0, 1, 2]))
        assert len(case.engine.outputs) == sent + len(set(datagram for _, datagram in order))
        if group % 4 == 3:
            case.wait_tx(idle=0)
    case.wait_tx()
    case.read("FREE_PAGES", NUM_PAGES)
    case.read("CONTEXTS_IN_USE", 0)
    case.axi_wait()


CASES = [workload, order, overlap, drops, exhaust, timeout, backpressure, mtu, registers, core_reset, ctrl_reset,
         random_mix]


def build_all():
    return [make() for make in CASES]


def main():
    os.makedirs(CASES_FOLDER, exist_ok=True)
    total = 0
    for case in build_all():
        paths = case.write_files(CASES_FOLDER)
        size = sum(os.path.getsize(path) for path in paths)
        total += size
        counters = case.engine.counter_values()
        outputs = sum(len(segment) for segment in case.segments)
        print("%-13s %6d bytes  %4d frames in  %4d datagrams out  %4d drops"
              % (case.name, size, case.frame_count, outputs, counters["DROPS"]))
    print("total %d bytes in %s" % (total, CASES_FOLDER))


if __name__ == "__main__":
    main()
