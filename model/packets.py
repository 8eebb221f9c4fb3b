# GTP-U packet builders

from blob import Blob

GTPU_PORT = 2152
UDP = 17
IPV6_FRAGMENT = 44


def ones_sum(data, start=0):
    total = start
    for index in range(0, len(data) - 1, 2):
        total += (data[index] << 8) | data[index + 1]
    if len(data) % 2:
        total += data[-1] << 8
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def fold(value):
    while value >> 16:
        value = (value & 0xFFFF) + (value >> 16)
    return value


def add16(a, b):
    return fold(a + b)


def ipv4_header_checksum(header):
    cleared = bytearray(header)
    cleared[10] = 0
    cleared[11] = 0
    return (~ones_sum(cleared)) & 0xFFFF


def address_sum(source, destination):
    return ones_sum(bytes(source) + bytes(destination))


def udp_checksum(source, destination, udp_bytes, udp_length=None):
    length = len(udp_bytes) if udp_length is None else udp_length
    pseudo = add16(address_sum(source, destination), UDP + length)
    value = (~ones_sum(udp_bytes, pseudo)) & 0xFFFF
    return value if value else 0xFFFF


def inner_ipv4(length, seed):
    header = bytearray(20)
    header[0] = 0x45
    header[2:4] = length.to_bytes(2, "big")
    header[4:6] = (seed & 0xFFFF).to_bytes(2, "big")
    header[8] = 64
    header[9] = 6
    header[12:16] = bytes([10, 20, (seed >> 8) & 0xFF, seed & 0xFF])
    header[16:20] = bytes([10, 30, 1, 1])
    header[10:12] = ipv4_header_checksum(header).to_bytes(2, "big")
    return bytes(header)


def inner_ipv6(length, seed):
    header = bytearray(40)
    header[0] = 0x60
    header[4:6] = (length - 40).to_bytes(2, "big")
    header[6] = 6
    header[7] = 64
    header[8:24] = bytes([0x20, 0x01, 0x0D, 0xB8]) + bytes(10) + (seed & 0xFFFF).to_bytes(2, "big")
    header[24:40] = bytes([0x20, 0x01, 0x0D, 0xB8]) + bytes(11) + bytes([1])
    return bytes(header)


def gtpu_datagram(total, seed, source, destination, inner_version=4, extension=0, teid=0x1000,
                  zero_checksum=False, udp_length=None, gtp_length=None, inner_length=None):
    """UDP datagram of total bytes: UDP, GTP-U and inner IP headers, then pattern bytes."""
    option_bytes = 4 if extension else 0
    inner_header = 20 if inner_version == 4 else 40
    prefix_length = 16 + option_bytes + inner_header
    if total < prefix_length:
        raise ValueError("datagram too short for its headers")
    gtp = total - 16 if gtp_length is None else gtp_length
    inner = gtp - option_bytes if inner_length is None else inner_length
    header = bytearray(16 + option_bytes)
    header[0:2] = GTPU_PORT.to_bytes(2, "big")
    header[2:4] = GTPU_PORT.to_bytes(2, "big")
    header[4:6] = (total if udp_length is None else udp_length).to_bytes(2, "big")
    header[8] = 0x30 | extension
    header[9] = 0xFF
    header[10:12] = gtp.to_bytes(2, "big")
    header[12:16] = teid.to_bytes(4, "big")
    if option_bytes:
        header[16:18] = (seed & 0xFFFF).to_bytes(2, "big")
    if inner_version == 4:
        header += inner_ipv4(inner, seed)
    else:
        header += inner_ipv6(inner, seed)
    body = Blob.literal(bytes(header)) + Blob.pattern(seed, 0, total - prefix_length)
    if not zero_checksum:
        checksum = udp_checksum(source, destination, body.to_bytes(), udp_length)
        body = body.replace(6, checksum.to_bytes(2, "big"))
    return body


def ipv4_header(source, destination, identification, payload_length, more=False, offset=0,
                dont_fragment=False, options=b"", ttl=64, protocol=UDP, total_length=None,
                version=4, ihl=None, tos=0):
    options = bytes(options) + bytes((-len(options)) % 4)
    header = bytearray(20) + options
    length = len(header)
    header[0] = (version << 4) | ((length // 4) if ihl is None else ihl)
    header[1] = tos
    header[2:4] = ((length + payload_length) if total_length is None else total_length).to_bytes(2, "big")
    header[4:6] = identification.to_bytes(2, "big")
    flags = (0x4000 if dont_fragment else 0) | (0x2000 if more else 0) | (offset // 8)
    header[6:8] = flags.to_bytes(2, "big")
    header[8] = ttl
    header[9] = protocol
    header[12:16] = bytes(source)
    header[16:20] = bytes(destination)
    header[10:12] = ipv4_header_checksum(header).to_bytes(2, "big")
    return bytes(header)


def ipv6_header(source, destination, payload_length, fragment=None, next_header=None,
                payload_length_field=None, fragment_next=UDP, class_flow=0x600A005C, hop_limit=64):
    """fragment is (offset_bytes, more, identification) or None; class_flow holds version, traffic class
    and flow label."""
    header = bytearray(40)
    header[0:4] = class_flow.to_bytes(4, "big")
    extra = 8 if fragment is not None else 0
    field = (payload_length + extra) if payload_length_field is None else payload_length_field
    header[4:6] = field.to_bytes(2, "big")
    if next_header is None:
        next_header = IPV6_FRAGMENT if fragment is not None else UDP
    header[6] = next_header
    header[7] = hop_limit
    header[8:24] = bytes(source)
    header[24:40] = bytes(destination)
    if fragment is not None:
        offset, more, identification = fragment
        fragment_header = bytearray(8)
        fragment_header[0] = fragment_next
        fragment_header[2:4] = (((offset // 8) << 3) | (1 if more else 0)).to_bytes(2, "big")
        fragment_header[4:8] = identification.to_bytes(4, "big")
        header += fragment_header
    return bytes(header)


def fragment_ipv4(datagram, source, destination, identification, pieces, options=b"",
                  dont_fragment=False):
    """pieces: list of (offset, length, more). Returns frames as Blobs."""
    frames = []
    for offset, length, more in pieces:
        header = ipv4_header(source, destination, identification, length, more, offset,
                             dont_fragment, options)
        frames.append(Blob.literal(header) + datagram.slice(offset, offset + length))
    return frames


def fragment_ipv6(datagram, source, destination, identification, pieces):
    frames = []
    for offset, length, more in pieces:
        header = ipv6_header(source, destination, length, (offset, more, identification))
        frames.append(Blob.literal(header) + datagram.slice(offset, offset + length))
    return frames


def split(total, size):
    """Pieces of size bytes (a multiple of 8) covering total bytes in order."""
    pieces = []
    offset = 0
    while offset < total:
        length = min(size, total - offset)
        pieces.append((offset, length, offset + length < total))
        offset += length
    return pieces
