"""Configuration state and table entry fields."""

from dataclasses import dataclass, field

DICTIONARY_BYTES = 32768
INDEX_BUCKETS = 8192
LITERAL_ENTRIES = 256
FSE_ENTRIES = 64
FSE_SYMBOLS = 16

KIND_RECORD = 0
KIND_DICTIONARY = 1
KIND_INDEX = 2
KIND_LITERAL = 3
KIND_FSE = (4, 5, 6)

PACKET_BEATS = {
    KIND_DICTIONARY: 2048,
    KIND_INDEX: INDEX_BUCKETS,
    KIND_LITERAL: LITERAL_ENTRIES,
    4: FSE_ENTRIES,
    5: FSE_ENTRIES,
    6: FSE_ENTRIES,
}


def index_word(check, first, second):
    return (check << 30) | (first << 15) | second


def index_fields(word):
    return (word >> 30) & 0x1FF, (word >> 15) & 0x7FFF, word & 0x7FFF


def literal_entry(length, code):
    return (length << 16) | code


def literal_fields(entry):
    return (entry >> 16) & 0x1F, entry & 0xFFFF


def fse_entry(next_slot, delta_bits=0, delta_find=0):
    return next_slot | (delta_bits << 6) | ((delta_find & 0x7F) << 17)


def fse_fields(entry):
    find = (entry >> 17) & 0x7F
    if find >= 64:
        find -= 128
    return entry & 0x3F, (entry >> 6) & 0x7FF, find


@dataclass
class Configuration:
    """Contents and loaded flags of the dictionary, the index and the lane tables."""

    dictionary: bytearray = field(default_factory=lambda: bytearray(DICTIONARY_BYTES))
    index: list = field(default_factory=lambda: [0] * INDEX_BUCKETS)
    literal: list = field(default_factory=lambda: [0] * LITERAL_ENTRIES)
    fse: list = field(default_factory=lambda: [[0] * FSE_ENTRIES for _ in range(3)])
    dictionary_loaded: bool = False
    index_loaded: bool = False
    literal_loaded: bool = False
    fse_loaded: list = field(default_factory=lambda: [False, False, False])

    @property
    def dictionary_usable(self):
        return self.dictionary_loaded and self.index_loaded

    @property
    def tables_loaded(self):
        return self.literal_loaded and all(self.fse_loaded)

    def reset(self):
        self.dictionary_loaded = False
        self.index_loaded = False
        self.literal_loaded = False
        self.fse_loaded = [False, False, False]

    @classmethod
    def loaded(cls, dictionary, index, literal, fse):
        return cls(bytearray(dictionary), list(index), list(literal), [list(table) for table in fse],
                   True, True, True, [True, True, True])
