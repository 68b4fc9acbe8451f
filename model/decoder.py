"""Frame decoder that reads the bitstream backwards."""

from . import fse, huffman
from .coder import FRAME_COMPRESSED, FRAME_STORED, HEADER_BYTES
from .parse import Literal, Match, RecordEnd
from .tables import DICTIONARY_BYTES


class DecodeError(Exception):
    pass


class BackwardReader:
    def __init__(self, payload, bit_count):
        self.value = int.from_bytes(payload, "little")
        self.position = bit_count

    def read(self, count):
        if count > self.position:
            raise DecodeError("bitstream underrun")
        self.position -= count
        return (self.value >> self.position) & ((1 << count) - 1)


def length_value(code, read):
    if code < 8:
        return code
    size = code - 4
    return (1 << (size - 1)) + read(size - 1)


def offset_value(code, read):
    return (1 << code) + read(code)


def decode_header(data):
    value = int.from_bytes(data[:HEADER_BYTES], "little")
    frame_type = value & 3
    cut = (value >> 2) & 1
    length = (value >> 8) & 0x3FF
    bits = (value >> 32) & 0x1FFF
    if value & ~(3 | (1 << 2) | (0x3FF << 8) | (0x1FFF << 32)):
        raise DecodeError("reserved header bits are set")
    return frame_type, cut, length, bits


def decode_frame(data, configuration):
    """Record bytes, cut bit and parse symbols of a frame."""
    frame_type, cut, length, bits = decode_header(data)
    payload = bytes(data[HEADER_BYTES:])
    if frame_type == FRAME_STORED:
        if bits != 8 * length or len(payload) != length:
            raise DecodeError("stored frame length mismatch")
        return payload, cut, None
    if frame_type != FRAME_COMPRESSED:
        raise DecodeError(f"frame type {frame_type}")
    if len(payload) != (bits + 7) // 8:
        raise DecodeError("payload length mismatch")
    if bits % 8 and payload[-1] >> (bits % 8):
        raise DecodeError("unused payload bits are not zero")

    reader = BackwardReader(payload, bits)
    read = reader.read
    literal_decoder = huffman.Decoder(configuration.literal)
    decoders = [fse.Decoder(table) for table in configuration.fse]

    # read the trailer
    sequence_count = read(8)
    trailing_count = read(10)
    states = [0, 0, 0]
    states[0] = fse.STATES + read(6)
    states[1] = fse.STATES + read(6)
    states[2] = fse.STATES + read(6)

    def read_literals(count):
        found = [literal_decoder.decode(read) for _ in range(count)]
        return found[::-1]

    trailing = read_literals(trailing_count)

    # read sequences from the last
    found = []
    for _ in range(sequence_count):
        codes = [decoders[table].symbol[states[table] - fse.STATES] for table in range(3)]
        offset = offset_value(codes[2], read)
        match_length = length_value(codes[1], read) + 4
        literal_length = length_value(codes[0], read)
        for table in (2, 1, 0):
            _, states[table] = decoders[table].previous(states[table], read)
        literals = read_literals(literal_length)
        found.append((literals, match_length, offset))
    if reader.position != 0:
        raise DecodeError(f"{reader.position} bits left over")
    if states != [fse.STATES] * 3:
        raise DecodeError(f"initial states {states}")

    # rebuild the record
    dictionary = configuration.dictionary
    record = bytearray()
    symbols = []

    def put_literals(literals):
        for byte in literals:
            record.append(byte)
            symbols.append(Literal(byte))

    for literals, match_length, offset in reversed(found):
        put_literals(literals)
        position = len(record)
        if offset <= position:
            for i in range(match_length):
                record.append(record[position - offset + i])
        else:
            source = position + DICTIONARY_BYTES - offset
            if source < 0 or source + match_length > DICTIONARY_BYTES:
                raise DecodeError(f"dictionary match at {source} of {match_length} bytes")
            record.extend(dictionary[source:source + match_length])
        symbols.append(Match(match_length, offset))
    put_literals(trailing)
    if len(record) != length:
        raise DecodeError(f"decoded {len(record)} bytes, header says {length}")
    symbols.append(RecordEnd(length, cut))
    return bytes(record), cut, symbols
