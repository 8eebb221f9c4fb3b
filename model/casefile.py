# Bench case files

import os

from blob import Blob
from rfe_model import Engine, REGISTERS, RESET_VALUES, COUNTERS, BEAT_BYTES

# Stimulus operations
OP_FRAME = 0x01
OP_BYTES = 0x02
OP_PATTERN = 0x03
OP_SEND = 0x04
OP_SEGMENT = 0x05
OP_WRITE = 0x10
OP_READ = 0x11
OP_AXI_WAIT = 0x12
OP_WRITE_READ = 0x13
OP_IDLE = 0x20
OP_WAIT_TX = 0x21
OP_TREADY = 0x22
OP_RX_STRICT = 0x23
OP_EGRESS_RATE = 0x24
OP_CORE_RESET = 0x30
OP_CTRL_RESET = 0x31
OP_RESET_ACCESS = 0x32
OP_COUNTER = 0x10
OP_END = 0xFF

# Read checks
READ_EQUAL = 0
READ_RISING = 1
READ_AT_MOST = 2
READ_CUT = 3
READ_EITHER = 4

# Egress tready patterns
TREADY_HIGH = 0
TREADY_TOGGLE = 1
TREADY_RANDOM = 2
TREADY_LOW = 3
TREADY_MOSTLY = 4

# Frame flags
FRAME_MEASURE = 0x1
FRAME_TAIL_LANES = 0x2
DATAGRAM_FIRST = 0x1
DATAGRAM_LAST = 0x2
DATAGRAM_OPTIONAL = 0x4
LATENCY_CONTENTION = 0x8
LATENCY_OTHER_BANK = 0x10
LATENCY_BOUND = 0x20
EGRESS_BACKLOG = 0x40
EGRESS_BACKLOG_LAST = 0x80
RATE_BACKLOG = 0x100
RATE_BACKLOG_LAST = 0x200

# Cycles credited to an operation whose length depends on the engine
UNKNOWN_CYCLES = 5000

HEADER_LINE = "// Written by model/gen_cases.py from the reference model; regenerate, do not edit"


def line(op, a=0, b=0, data=0):
    """One 320-bit word: data[255:0], b[31:0], a[23:0], op[7:0] from the top; zero data is left out."""
    fields = "%08x_%06x_%02x" % (b & 0xFFFFFFFF, a & 0xFFFFFF, op)
    data &= (1 << 256) - 1
    return ("%x_" % data + fields) if data else fields


def blob_lines(blob):
    lines = []
    for segment in blob.segments:
        if segment[0] == "b":
            data = segment[1]
            for start in range(0, len(data), BEAT_BYTES):
                chunk = data[start:start + BEAT_BYTES]
                lines.append(line(OP_BYTES, len(chunk), 0, int.from_bytes(chunk, "little")))
        else:
            _, seed, start, length = segment
            lines.append(line(OP_PATTERN, length, seed, start))
    return lines


class Case:
    """One bench run: stimulus operations and the model's expected outcome."""

    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.engine = Engine()
        self.stimulus = []
        self.segments = [[]]
        self.cycle = 0
        self.frame_count = 0
        self.last_frame_op = None
        self.last_frame_length = 0
        self.finished = False
        self.waited_outputs = 0

    def _unknown(self):
        self.cycle += UNKNOWN_CYCLES
        self.last_frame_op = None

    # Traffic

    def frame(self, blob, tuser=0, idle=0, cut_after=0, reset_cycles=0, tail=b""):
        """tail holds the bytes that the last beat carries in its lanes outside tkeep, from lane 0."""
        if isinstance(blob, (bytes, bytearray)):
            blob = Blob.literal(blob)
        length = len(blob)
        if idle == 0 and self.last_frame_op is not None and self.last_frame_length == 1500:
            op_index = self.last_frame_op
            fields = self.stimulus[op_index].split("_")
            flags_tuser = int(fields[-3], 16) | (FRAME_MEASURE << 16)
            self.stimulus[op_index] = "_".join(fields[:-3] + ["%08x" % flags_tuser] + fields[-2:])
        self.last_frame_op = len(self.stimulus)
        self.last_frame_length = length
        data = (idle & 0xFFFF) | ((cut_after & 0xFFFF) << 16) | ((reset_cycles & 0xFFFF) << 32)
        flags = 0
        if tail:
            assert len(tail) <= 24
            data |= int.from_bytes(bytes(tail), "little") << 64
            flags = FRAME_TAIL_LANES
        self.stimulus.append(line(OP_FRAME, length, (tuser & 0xFFFF) | (flags << 16), data))
        self.stimulus.extend(blob_lines(blob))
        self.stimulus.append(line(OP_SEND))
        first = self.cycle + idle
        beats = max(1, -(-length // BEAT_BYTES))
        last = first + beats - 1
        self.cycle = last + 1
        number = self.frame_count
        self.frame_count += 1
        if cut_after:
            self._core_reset_model()
            self.last_frame_op = None
            return
        self.engine.receive(blob, tuser, first, last, number)

    def frames(self, blobs, tuser=0, idle=0):
        for index, blob in enumerate(blobs):
            self.frame(blob, tuser, idle if index == 0 else 0)

    # Control

    def write(self, name_or_address, value, strobe=0xF):
        address = REGISTERS.get(name_or_address, name_or_address)
        self.stimulus.append(line(OP_WRITE, address, value, strobe))
        self.engine.write_register(address, value, strobe)
        self.last_frame_op = None

    def read(self, name_or_address, expect=None, mask=0xFFFFFFFF, mode=READ_EQUAL, alternative=0):
        """Post a read; READ_EITHER takes expect or alternative, READ_RISING no value."""
        address = REGISTERS.get(name_or_address, name_or_address)
        if expect is None:
            expect = self.engine.read_register(address)
        if mode == READ_EITHER:
            mask = alternative
        elif mode != READ_EQUAL:
            mask = 0xFFFFFFFF
        self.stimulus.append(line(OP_READ, address, expect, (mode << 32) | mask))
        self.last_frame_op = None

    def write_read(self, name_or_address, value):
        """Write and read one register in the same cycle; the read sees the write."""
        address = REGISTERS.get(name_or_address, name_or_address)
        self.engine.write_register(address, value)
        expect = self.engine.read_register(address)
        self.stimulus.append(line(OP_WRITE_READ, address, value, expect))
        self.last_frame_op = None

    def axi_wait(self):
        self.stimulus.append(line(OP_AXI_WAIT))
        self._unknown()

    def idle(self, cycles):
        self.stimulus.append(line(OP_IDLE, cycles))
        self.cycle += cycles
        self.last_frame_op = None

    def wait_tx(self, idle=64):
        """Wait until every datagram expected so far has left, then idle."""
        count = sum(len(output.frames) for output in self.engine.outputs)
        self.stimulus.append(line(OP_WAIT_TX, count, idle))
        self.waited_outputs = len(self.engine.outputs)
        self._unknown()

    def tready(self, mode):
        self.stimulus.append(line(OP_TREADY, mode))
        self.last_frame_op = None

    def rx_strict(self, enable):
        self.stimulus.append(line(OP_RX_STRICT, 1 if enable else 0))

    def egress_rate(self, enable):
        self.stimulus.append(line(OP_EGRESS_RATE, 1 if enable else 0))

    def expire(self, wait_cycles):
        """Idle long enough for every live context to time out."""
        self.idle(wait_cycles)
        self.engine.expire_all(self.cycle)
        self._unknown()

    def _core_reset_model(self):
        self.segments.append([])
        self._close_segment()
        self.engine.reset()
        self._unknown()

    def _close_segment(self):
        # Datagrams not waited for before a core reset may be lost in it
        for output in self.engine.outputs[self.waited_outputs:]:
            output.optional = True
        closed = self.segments[-2]
        closed.extend(self.engine.outputs)
        self.engine.outputs = []
        self.waited_outputs = 0

    def core_reset(self, cycles=12, cut_read=None, delay=1, between_edges=False):
        """Core reset alone; cut_read names a register whose read the reset meets, and between_edges
        releases it on the clk edge between two ctrl_clk edges."""
        mode = 2 if between_edges else 0
        data = 0
        if cut_read is not None:
            address = REGISTERS.get(cut_read, cut_read)
            data = (self.engine.read_register(address) & 0xFFFFFFFF) | (address << 32) | ((delay & 0xFF) << 48)
            mode |= 1
        self.stimulus.append(line(OP_CORE_RESET, cycles, mode, data))
        self._core_reset_model()

    def reset_access(self, edge, late_phase, read, register, value, cycles=10):
        """Core reset with one access offered at control edge edge of it; late_phase makes ctrl_clk rise
        with the second edge that samples rst_n low instead of the first. The bench takes SLVERR for an
        access taken up to the fourth edge, and otherwise OKAY after the reset, with the value read or
        written; a write is read back, which gives the register's reset value after SLVERR."""
        address = REGISTERS.get(register, register)
        reset_value = RESET_VALUES.get(register, 0)
        mode = (1 if read else 0) | ((1 if late_phase else 0) << 4) | ((edge & 0xFF) << 8)
        data = (value & 0xFFFFFFFF) | (address << 32) | ((reset_value & 0xFFFFFFFF) << 64)
        self.stimulus.append(line(OP_RESET_ACCESS, cycles, mode, data))
        self._core_reset_model()
        if not read:
            # The write may or may not land, so the generator writes the register again
            self.write(address, reset_value)

    def ctrl_reset(self, cycles=6, cut_write=None, cut_read=None, delay=1):
        """Control reset alone, optionally meeting a write (register, value) or a read."""
        data = (delay & 0xFF) << 48
        mode = 0
        if cut_write is not None:
            address = REGISTERS.get(cut_write[0], cut_write[0])
            data |= (cut_write[1] & 0xFFFFFFFF) | (address << 32)
            mode = 1
        elif cut_read is not None:
            address = REGISTERS.get(cut_read, cut_read)
            data |= (self.engine.read_register(address) & 0xFFFFFFFF) | (address << 32)
            mode = 2
        self.stimulus.append(line(OP_CTRL_RESET, cycles, mode, data))
        self.last_frame_op = None

    # Output

    def finish(self, drain_cycles=400, uncertain=()):
        """Drain the egress and compare every counter; uncertain names are only read."""
        self.stimulus.append(line(OP_AXI_WAIT))
        self.stimulus.append(line(OP_WAIT_TX, sum(len(o.frames) for o in self.engine.outputs), drain_cycles))
        self.stimulus.append(line(OP_END))
        self.segments[-1].extend(self.engine.outputs)
        self.engine.outputs = []
        self.uncertain = set(uncertain)
        self.finished = True

    def expected_lines(self):
        lines = []
        for index, segment in enumerate(self.segments):
            if index:
                lines.append(line(OP_SEGMENT))
            for output in segment:
                for position, frame in enumerate(output.frames):
                    flags = 0
                    if position == 0:
                        flags |= DATAGRAM_FIRST | output.latency_flags | output.backlog_flags
                    if position == len(output.frames) - 1:
                        flags |= DATAGRAM_LAST
                    if output.optional:
                        flags |= DATAGRAM_OPTIONAL
                    lines.append(line(OP_FRAME, len(frame), (flags << 16) | output.tuser, output.completer))
                    lines.extend(blob_lines(frame))
                    lines.append(line(OP_SEND))
        values = self.engine.counter_values()
        for name in COUNTERS + ["FREE_PAGES", "CONTEXTS_IN_USE"]:
            exact = 0 if name in self.uncertain else 1
            lines.append(line(OP_COUNTER, REGISTERS[name], values[name], exact))
        lines.append(line(OP_END))
        return lines

    def mark_latency(self, contention):
        """The bench prints the latency of the datagram that the last frame completed, named by whether
        the next fragment's first page meets the datagram's head page in its bank."""
        output = self.engine.outputs[-1]
        assert output.completer == self.frame_count - 1
        output.latency_flags = LATENCY_CONTENTION if contention else LATENCY_OTHER_BANK

    def mark_latency_bound(self):
        """The bench holds the datagram that the last frame completed to the measured latency."""
        output = self.engine.outputs[-1]
        assert output.completer == self.frame_count - 1
        output.latency_flags |= LATENCY_BOUND

    def mark_backlog(self, count):
        """The bench measures how fast the last count datagrams, held behind tx_axis_tready, leave. They
        must be all that the egress holds since the last wait."""
        assert len(self.engine.outputs) - self.waited_outputs == count
        outputs = self.engine.outputs[-count:]
        for output in outputs:
            output.backlog_flags = EGRESS_BACKLOG
        outputs[-1].backlog_flags |= EGRESS_BACKLOG_LAST

    def mark_rate_backlog(self, count):
        """The bench holds the last count datagrams, held behind tx_axis_tready, to one beat a cycle from
        their first output beat to their last. They must be all that the egress holds since the last wait."""
        assert len(self.engine.outputs) - self.waited_outputs == count
        outputs = self.engine.outputs[-count:]
        for output in outputs:
            output.backlog_flags |= RATE_BACKLOG
        outputs[-1].backlog_flags |= RATE_BACKLOG_LAST

    def mark_optional(self, count):
        """The last count datagrams may be missing from the output."""
        for output in self.engine.outputs[-count:]:
            output.optional = True

    def write_files(self, folder):
        assert self.finished
        stimulus_path = os.path.join(folder, self.name + ".stim.hex")
        expected_path = os.path.join(folder, self.name + ".exp.hex")
        with open(stimulus_path, "w") as handle:
            handle.write(HEADER_LINE + "\n")
            handle.write("// " + self.description + "\n")
            handle.write("\n".join(self.stimulus) + "\n")
        with open(expected_path, "w") as handle:
            handle.write(HEADER_LINE + "\n")
            handle.write("// " + self.description + "\n")
            handle.write("\n".join(self.expected_lines()) + "\n")
        return stimulus_path, expected_path
