# Byte strings with generated runs

# Large payloads are kept as pattern runs, so that the case files stay small.
# The testbench rebuilds the same bytes with the same function.
def pattern_byte(seed, index):
    value = (seed * 0x9E3779B1 + index * 0x85EBCA77) & 0xFFFFFFFF
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & 0xFFFFFFFF
    value ^= value >> 16
    return value & 0xFF


class Blob:
    def __init__(self, segments=None):
        self.segments = []
        self._bytes = None
        for segment in segments or []:
            self._append(segment)

    @classmethod
    def literal(cls, data):
        return cls([("b", bytes(data))]) if len(data) else cls()

    @classmethod
    def pattern(cls, seed, start, length):
        return cls([("p", seed, start, length)]) if length else cls()

    def _append(self, segment):
        self._bytes = None
        if segment[0] == "b":
            if not segment[1]:
                return
            if self.segments and self.segments[-1][0] == "b":
                self.segments[-1] = ("b", self.segments[-1][1] + segment[1])
                return
        else:
            if segment[3] == 0:
                return
            if self.segments and self.segments[-1][0] == "p":
                last = self.segments[-1]
                if last[1] == segment[1] and last[2] + last[3] == segment[2]:
                    self.segments[-1] = ("p", last[1], last[2], last[3] + segment[3])
                    return
        self.segments.append(segment)

    def __len__(self):
        return sum(len(s[1]) if s[0] == "b" else s[3] for s in self.segments)

    def __add__(self, other):
        if isinstance(other, (bytes, bytearray)):
            other = Blob.literal(other)
        result = Blob(self.segments)
        for segment in other.segments:
            result._append(segment)
        return result

    def slice(self, start, end):
        result = Blob()
        position = 0
        for segment in self.segments:
            size = len(segment[1]) if segment[0] == "b" else segment[3]
            low = max(start, position)
            high = min(end, position + size)
            if low < high:
                if segment[0] == "b":
                    result._append(("b", segment[1][low - position:high - position]))
                else:
                    result._append(("p", segment[1], segment[2] + low - position, high - low))
            position += size
        return result

    def to_bytes(self):
        if self._bytes is None:
            parts = []
            for segment in self.segments:
                if segment[0] == "b":
                    parts.append(segment[1])
                else:
                    seed, start, length = segment[1], segment[2], segment[3]
                    parts.append(bytes(pattern_byte(seed, start + k) for k in range(length)))
            self._bytes = b"".join(parts)
        return self._bytes

    def replace(self, start, data):
        head = self.slice(0, start)
        tail = self.slice(start + len(data), len(self))
        return head + Blob.literal(data) + tail
