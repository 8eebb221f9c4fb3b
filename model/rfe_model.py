# Ustka-RFE reference model

from blob import Blob
from packets import fold, ones_sum, ipv4_header_checksum, UDP, IPV6_FRAGMENT

NUM_CONTEXTS = 256
NUM_BANKS = 16
SLOTS_PER_BANK = 32
NUM_PAGES = NUM_BANKS * SLOTS_PER_BANK
PAGE_BYTES = 256
RECORD_SLOTS = 8
RUN_SLOTS = 4
MAX_PAYLOAD = 16383
BEAT_BYTES = 32

# A fragment whose key beat comes at most this many cycles after the last
# beat of the fragment that completes its context, or drops it at the update
# stage, is still in flight there. The cases keep every same-key fragment out
# of the window after it, where the outcome would depend on the pipeline depth.
IN_FLIGHT_CYCLES = 2
AMBIGUOUS_CYCLES = 64

# A datagram dropped at a verdict loses its tag at the verdict, this many
# cycles after the dropping fragment's key beat, so a same-key fragment whose
# key beat comes later misses the tag and starts a new context. The cases keep
# same-key key beats more than one cycle clear of the verdict.
VERDICT_DELAY = 4

REGISTERS = {
    "ID": 0x000, "CONTROL": 0x004, "TIMEOUT_TICK": 0x008, "AGE_LIMIT": 0x00C, "MTU": 0x010,
    "FREE_PAGES": 0x014, "CONTEXTS_IN_USE": 0x018, "MTU_ALT": 0x01C,
    "RX_FRAMES": 0x100, "RX_FRAGMENTS": 0x104, "TX_FRAMES": 0x108, "TX_DATAGRAMS": 0x10C,
    "DROPS": 0x110, "DROP_HEADER": 0x114, "DROP_TOO_LONG": 0x118, "DROP_NO_CONTEXT": 0x11C,
    "DROP_NO_RECORD": 0x120, "DROP_NO_PAGE": 0x124, "DROP_COLLISION": 0x128,
    "DROP_DUPLICATE": 0x12C, "DROP_CHECKSUM": 0x130, "DROP_LENGTH": 0x134,
    "DROP_TIMEOUT": 0x138, "DROP_DF": 0x13C, "DROP_MTU": 0x140,
}

RESET_VALUES = {
    "ID": 0x52464501, "CONTROL": 0, "TIMEOUT_TICK": 1350000, "AGE_LIMIT": 8, "MTU": 1500,
    "FREE_PAGES": NUM_PAGES, "CONTEXTS_IN_USE": 0, "MTU_ALT": 0,
}

WRITE_MASKS = {"CONTROL": 0x1, "TIMEOUT_TICK": 0xFFFFFF, "AGE_LIMIT": 0xF, "MTU": 0x7FF}

COUNTERS = [name for name, address in REGISTERS.items() if address >= 0x100]
DROP_REASONS = [name for name in COUNTERS if name.startswith("DROP_")]


class Parsed:
    """Outer header fields of one frame, as the ingress parser reports them."""

    def __init__(self):
        self.header_error = False
        self.length_error = False
        self.is_fragment = False
        self.is_v6 = False
        self.header_bytes = 0
        self.offset = 0
        self.more = False
        self.dont_fragment = False
        self.payload = Blob()
        self.key = None
        self.source = b""
        self.destination = b""
        self.identification = 0


def key_hash(key_value, key_bits):
    result = 0
    for low in range(0, key_bits, 20):
        result ^= (key_value >> low) & 0xFFFFF
    return result


def parse(frame, tuser):
    data = frame.to_bytes()
    size = len(data)
    parsed = Parsed()
    if size < 1:
        parsed.header_error = True
        return parsed
    version = data[0] >> 4
    if version == 4:
        if size < 20:
            parsed.header_error = True
            return parsed
        header = (data[0] & 0xF) * 4
        flags = (data[6] << 8) | data[7]
        parsed.more = bool(flags & 0x2000)
        parsed.dont_fragment = bool(flags & 0x4000)
        parsed.offset = flags & 0x1FFF
        parsed.is_fragment = parsed.more or parsed.offset != 0
        total_length = (data[2] << 8) | data[3]
        if header < 20 or size < header or data[9] != UDP or total_length <= header:
            parsed.header_error = True
            return parsed
        parsed.header_bytes = header
        parsed.source = data[12:16]
        parsed.destination = data[16:20]
        parsed.identification = (data[4] << 8) | data[5]
        key_value = (int.from_bytes(parsed.source, "big") << 56) | (int.from_bytes(parsed.destination, "big") << 24) \
            | (parsed.identification << 8) | UDP
        parsed.key = (key_value, 88)
        ip_payload = total_length - header
        parsed.length_error = total_length != size
    elif version == 6:
        if size < 40:
            parsed.header_error = True
            return parsed
        parsed.is_v6 = True
        next_header = data[6]
        payload_field = (data[4] << 8) | data[5]
        if next_header == UDP:
            header = 40
            parsed.identification = 0
        elif next_header == IPV6_FRAGMENT:
            parsed.is_fragment = True
            if size < 48:
                parsed.header_error = True
                return parsed
            header = 48
            offset_field = (data[42] << 8) | data[43]
            parsed.offset = offset_field >> 3
            parsed.more = bool(offset_field & 1)
            parsed.identification = int.from_bytes(data[44:48], "big")
            if data[40] != UDP:
                parsed.header_error = True
                return parsed
        else:
            parsed.header_error = True
            return parsed
        if 40 + payload_field <= header:
            parsed.header_error = True
            return parsed
        parsed.header_bytes = header
        parsed.source = data[8:24]
        parsed.destination = data[24:40]
        key_value = (int.from_bytes(parsed.source, "big") << 160) | (int.from_bytes(parsed.destination, "big") << 32) \
            | parsed.identification
        parsed.key = (key_value, 288)
        ip_payload = 40 + payload_field - header
        parsed.length_error = 40 + payload_field != size
    else:
        parsed.header_error = True
        return parsed
    if tuser & 0x100:
        parsed.header_error = True
        return parsed
    if parsed.more and ip_payload % 8:
        parsed.header_error = True
        return parsed
    parsed.ip_payload = ip_payload
    parsed.payload = frame.slice(header, min(size, header + ip_payload))
    return parsed


def offset_zero_fields(payload):
    """UDP length, zero checksum flag and inner length check of an offset-0 payload."""
    data = payload.to_bytes()
    if len(data) < 8:
        return 0, False, False
    udp_length = (data[4] << 8) | data[5]
    checksum_zero = data[6] == 0 and data[7] == 0
    if len(data) < 16:
        return udp_length, checksum_zero, False
    flags = data[8]
    gtp_length = (data[10] << 8) | data[11]
    optional = 4 if flags & 0x7 else 0
    if gtp_length != udp_length - 16:
        return udp_length, checksum_zero, False
    if flags & 0x4:
        return udp_length, checksum_zero, True
    inner = 16 + optional
    if len(data) < inner + 1:
        return udp_length, checksum_zero, False
    version = data[inner] >> 4
    if version == 4 and len(data) >= inner + 4:
        inner_length = (data[inner + 2] << 8) | data[inner + 3]
    elif version == 6 and len(data) >= inner + 6:
        inner_length = ((data[inner + 4] << 8) | data[inner + 5]) + 40
    else:
        return udp_length, checksum_zero, False
    return udp_length, checksum_zero, inner_length == gtp_length - optional


def copied_options(options):
    """IPv4 options that every later fragment carries, padded to whole words with end-of-list bytes."""
    result = bytearray()
    position = 0
    while position < len(options):
        kind = options[position]
        if kind == 0:
            break
        if kind == 1:
            position += 1
            continue
        if position + 1 >= len(options) or options[position + 1] < 2:
            break
        length = options[position + 1]
        if position + length > len(options):
            break
        if kind & 0x80:
            result += options[position:position + length]
        position += length
    return bytes(result + bytes((-len(result)) % 4))


class Context:
    def __init__(self, index, key, tagged, parsed, tuser):
        self.index = index
        self.key = key
        self.tagged = tagged
        self.is_v6 = parsed.is_v6
        self.is_fragment = parsed.is_fragment
        self.source = parsed.source
        self.destination = parsed.destination
        self.identification = parsed.identification
        self.tuser = tuser & 0xFF
        self.records = []
        self.runs = []
        self.total = None
        self.sum = 0
        self.pages = 0
        self.overlap = False
        self.udp_length = 0
        self.checksum_zero = False
        self.inner_ok = False
        self.has_offset_zero = False
        self.template = None
        self.template_dont_fragment = False
        self.closed_at = None
        self.verdict_cycle = None


class Output:
    """One datagram sent by the engine."""

    def __init__(self, frames, tuser, completer):
        self.frames = frames
        self.tuser = tuser
        self.completer = completer
        self.optional = False
        self.latency_flags = 0
        self.backlog_flags = 0


# The engine sees frames in arrival order with the cycles of their first and
# last beats. It finishes the gather of a completed datagram at once, so pages
# and contexts come back at completion; the cases wait for the egress wherever
# the real engine must have done the same.
class Engine:
    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = dict(RESET_VALUES)
        self.counters = {name: 0 for name in COUNTERS}
        self.contexts = {}
        self.tags = {}
        self.free_pages = NUM_PAGES
        self.identification_counter = 0
        self.closed = []
        self.outputs = []
        self.frame_number = 0

    # Registers

    def write_register(self, address, value, strobe=0xF):
        for name, register_address in REGISTERS.items():
            if register_address == address and name in WRITE_MASKS:
                mask = 0
                for lane in range(4):
                    if strobe >> lane & 1:
                        mask |= 0xFF << (8 * lane)
                old = self.registers[name]
                self.registers[name] = ((old & ~mask) | (value & mask)) & WRITE_MASKS[name]

    def read_register(self, address):
        for name, register_address in REGISTERS.items():
            if register_address == address:
                if name in self.counters:
                    return self.counters[name] & 0xFFFFFFFF
                if name == "FREE_PAGES":
                    return self.free_pages
                if name == "CONTEXTS_IN_USE":
                    return len(self.contexts)
                return self.registers[name]
        return 0

    # Counters

    def drop(self, reason):
        self.counters["DROP_" + reason] += 1
        self.counters["DROPS"] += 1

    # Contexts

    def allocate(self, key, tagged, parsed, tuser):
        for index in range(NUM_CONTEXTS):
            if index not in self.contexts:
                context = Context(index, key, tagged, parsed, tuser)
                self.contexts[index] = context
                if tagged:
                    self.tags[key_hash(*key)] = context
                return context
        return None

    def release(self, context, cycle, verdict_cycle=None):
        self.free_pages += context.pages
        context.pages = 0
        if self.tags.get(key_hash(*context.key)) is context and context.tagged:
            del self.tags[key_hash(*context.key)]
        del self.contexts[context.index]
        context.closed_at = cycle
        context.verdict_cycle = verdict_cycle
        self.closed.append(context)

    def forget(self, context):
        if self.tags.get(key_hash(*context.key)) is context and context.tagged:
            del self.tags[key_hash(*context.key)]
        del self.contexts[context.index]

    def drop_datagram(self, context, reason, cycle, verdict_cycle=None):
        self.drop(reason)
        self.release(context, cycle, verdict_cycle)

    def in_flight_context(self, key, key_cycle):
        """The context that completed or dropped while a same-key fragment was in flight."""
        hashed = key_hash(*key)
        for context in reversed(self.closed):
            if not context.tagged or key_hash(*context.key) != hashed:
                continue
            if context.verdict_cycle is not None:
                if key_cycle > context.verdict_cycle + 1:
                    return None
                raise ValueError("fragment %d arrives %d cycles after its datagram's verdict drop"
                                 % (self.frame_number, key_cycle - context.verdict_cycle))
            distance = key_cycle - context.closed_at
            if distance <= IN_FLIGHT_CYCLES:
                return context
            if distance <= AMBIGUOUS_CYCLES:
                raise ValueError("fragment %d arrives %d cycles after its context closed"
                                 % (self.frame_number, distance))
            return None
        return None

    # Frames

    def receive(self, frame, tuser, first_cycle, last_cycle, number):
        """One frame at the ingress, first and last beat at the given cycles."""
        self.frame_number = number
        parsed = parse(frame, tuser)
        self.counters["RX_FRAMES"] += 1
        if parsed.is_fragment:
            self.counters["RX_FRAGMENTS"] += 1
        if parsed.header_error:
            self.drop("HEADER")
            return
        key_cycle = first_cycle + (0 if parsed.header_bytes <= BEAT_BYTES else 1)
        if not parsed.is_fragment:
            parsed.offset = 0
        start = parsed.offset * 8
        length = parsed.ip_payload
        too_long = start + length > MAX_PAYLOAD

        # Tag match
        context = None
        hit = False
        if parsed.is_fragment:
            context = self.tags.get(key_hash(*parsed.key))
            hit = context is not None
            if not hit and self.in_flight_context(parsed.key, key_cycle) is not None:
                # Context closed behind the key beat: the fragment still finds it
                self.drop("DUPLICATE")
                return

        # Verdict
        verdict_cycle = key_cycle + VERDICT_DELAY
        if too_long:
            self.drop("TOO_LONG")
            if hit:
                self.release(context, last_cycle, verdict_cycle)
            return
        if context is None:
            context = self.allocate(parsed.key, parsed.is_fragment, parsed, tuser)
            if context is None:
                self.drop("NO_CONTEXT")
                return
        pages = max(1, -(-length // PAGE_BYTES))
        if pages > self.free_pages:
            self.drop_datagram(context, "NO_PAGE", last_cycle, verdict_cycle)
            return

        # Update
        if hit and context.key != parsed.key:
            self.drop("COLLISION")
            return
        if parsed.length_error:
            # A fragment that fails the frame length check holds nothing, so a
            # context that it opened is forgotten as if it had not arrived
            self.drop("HEADER")
            if not context.records:
                self.forget(context)
            return
        end_unit = start // 8 + -(-length // 8)
        runs = [list(run) for run in context.runs]
        overlap = any(low < end_unit and start // 8 < high for low, high in runs)
        runs.append([start // 8, end_unit])
        runs.sort()
        merged = []
        for low, high in runs:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        # Check record slots and runs
        if len(context.records) >= RECORD_SLOTS or len(merged) > RUN_SLOTS:
            self.drop_datagram(context, "NO_RECORD", last_cycle)
            return
        context.runs = merged
        context.overlap |= overlap
        context.records.append((start, length, parsed.payload))
        context.pages += pages
        self.free_pages -= pages
        context.sum = fold(context.sum + ones_sum(parsed.payload.to_bytes()))
        if not parsed.more:
            context.total = start + length
        if start == 0:
            context.udp_length, context.checksum_zero, context.inner_ok = offset_zero_fields(parsed.payload)
            context.has_offset_zero = True
            context.template = frame.slice(0, parsed.header_bytes)
            context.template_dont_fragment = parsed.dont_fragment
        self.complete(context, number, last_cycle)

    def complete(self, context, number, cycle):
        if context.total is None or len(context.runs) != 1:
            return
        if context.runs[0] != [0, -(-context.total // 8)]:
            return
        pseudo = fold(ones_sum(bytes(context.source) + bytes(context.destination)) + UDP + context.udp_length)
        if context.checksum_zero:
            if context.is_v6 and not self.registers["CONTROL"] & 1:
                self.drop_datagram(context, "CHECKSUM", cycle)
                return
        elif not context.overlap and fold(context.sum + pseudo) != 0xFFFF:
            self.drop_datagram(context, "CHECKSUM", cycle)
            return
        if context.udp_length != context.total or not context.inner_ok:
            self.drop_datagram(context, "LENGTH", cycle)
            return
        self.release(context, cycle)
        self.gather(context, number)

    # Gather and re-fragmenter

    def rebuild(self, context):
        """Datagram bytes where the newest record supplies every byte it covers."""
        owner = [None] * context.total
        for slot, (start, length, _) in enumerate(context.records):
            for position in range(start, min(start + length, context.total)):
                owner[position] = slot
        result = Blob()
        position = 0
        while position < context.total:
            slot = owner[position]
            end = position
            while end < context.total and owner[end] == slot:
                end += 1
            start, _, payload = context.records[slot]
            result = result + payload.slice(position - start, end - start)
            position = end
        return result

    def gather(self, context, number):
        datagram = self.rebuild(context)
        if context.overlap and not context.checksum_zero:
            pseudo = fold(ones_sum(bytes(context.source) + bytes(context.destination)) + UDP + context.udp_length)
            if fold(ones_sum(datagram.to_bytes()) + pseudo) != 0xFFFF:
                self.drop("CHECKSUM")
                return
        mtu = self.registers["MTU"]
        total = context.total
        stored = bytearray(context.template.to_bytes())
        if context.is_v6:
            whole_header = 40
            first_header = 48
            later_header = 48
        else:
            whole_header = len(stored)
            first_header = len(stored)
            later_header = 20 + len(copied_options(stored[20:]))
        if whole_header + total <= mtu:
            pieces = [(0, total, False)]
        else:
            if not context.is_v6 and context.template_dont_fragment:
                self.drop("DF")
                return
            if mtu - first_header < 8:
                self.drop("MTU")
                return
            pieces = []
            offset = 0
            while offset < total:
                size = (mtu - (first_header if offset == 0 else later_header)) // 8 * 8
                length = min(size, total - offset)
                pieces.append((offset, length, offset + length < total))
                offset += length
        whole = len(pieces) == 1
        if context.is_v6 and not whole:
            if context.is_fragment:
                identification = context.identification
            else:
                identification = self.identification_counter
                self.identification_counter = (self.identification_counter + 1) & 0xFFFFFFFF
        frames = []
        for offset, length, more in pieces:
            if context.is_v6:
                header = bytearray(stored[:40])
                if whole:
                    header[4:6] = total.to_bytes(2, "big")
                    header[6] = UDP
                else:
                    header[4:6] = (8 + length).to_bytes(2, "big")
                    header[6] = IPV6_FRAGMENT
                    fragment = bytearray(8)
                    fragment[0] = UDP
                    fragment[2:4] = ((offset // 8) << 3 | (1 if more else 0)).to_bytes(2, "big")
                    fragment[4:8] = identification.to_bytes(4, "big")
                    header += fragment
            else:
                if offset == 0:
                    header = bytearray(stored)
                else:
                    header = bytearray(stored[:20]) + copied_options(stored[20:])
                    header[0] = 0x40 | (len(header) // 4)
                header[2:4] = (len(header) + length).to_bytes(2, "big")
                flags = ((header[6] << 8) | header[7]) & 0xC000
                flags |= (0x2000 if more else 0) | (offset // 8)
                header[6:8] = flags.to_bytes(2, "big")
                header[10:12] = ipv4_header_checksum(header).to_bytes(2, "big")
            frames.append(Blob.literal(bytes(header)) + datagram.slice(offset, offset + length))
        self.counters["TX_FRAMES"] += len(frames)
        self.counters["TX_DATAGRAMS"] += 1
        self.outputs.append(Output(frames, context.tuser, number))

    # Timeouts

    def expire_all(self, cycle):
        """Every live context times out (a wait far longer than the age limit)."""
        for context in sorted(self.contexts.values(), key=lambda item: item.index):
            self.drop_datagram(context, "TIMEOUT", cycle)

    def counter_values(self):
        values = {name: self.read_register(REGISTERS[name]) for name in COUNTERS}
        values["FREE_PAGES"] = self.free_pages
        values["CONTEXTS_IN_USE"] = len(self.contexts)
        return values
