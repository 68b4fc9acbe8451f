"""FSE tables with a table log of 6."""

import math

TABLE_LOG = 6
STATES = 1 << TABLE_LOG
SYMBOLS = 16
SPREAD_STEP = 43

from .tables import fse_entry, fse_fields


def normalize(counts):
    """Normalized counts summing to 64, every symbol at least 1, by greatest coding gain."""
    counts = list(counts) + [0] * (SYMBOLS - len(counts))
    normalized = [1] * SYMBOLS
    for _ in range(STATES - SYMBOLS):
        gains = [counts[symbol] * math.log2((normalized[symbol] + 1) / normalized[symbol])
                 for symbol in range(SYMBOLS)]
        best = max(range(SYMBOLS), key=lambda symbol: (gains[symbol], -symbol))
        normalized[best] += 1
    return normalized


def spread(normalized):
    slots = [0] * STATES
    slot = 0
    for symbol in range(SYMBOLS):
        for _ in range(normalized[symbol]):
            slots[slot] = symbol
            slot = (slot + SPREAD_STEP) % STATES
    return slots


def build_entries(normalized):
    """The 64 table entries: next states, and delta_bits and delta_find in entries 0 to 15."""
    if len(normalized) != SYMBOLS or sum(normalized) != STATES or min(normalized) < 1:
        raise ValueError(f"normalized counts must be 16 values of at least 1 summing to 64: {normalized}")
    slots = spread(normalized)
    next_slots = []
    for symbol in range(SYMBOLS):
        next_slots.extend(slot for slot in range(STATES) if slots[slot] == symbol)

    entries = []
    total = 0
    for k in range(STATES):
        if k < SYMBOLS:
            count = normalized[k]
            if count == 1:
                delta_bits = (TABLE_LOG << 8) - STATES
            else:
                shift = TABLE_LOG - int(math.floor(math.log2(count - 1)))
                delta_bits = (shift << 8) - (count << shift)
            delta_find = total - count
            total += count
            entries.append(fse_entry(next_slots[k], delta_bits, delta_find))
        else:
            entries.append(fse_entry(next_slots[k]))
    return entries


class Encoder:
    """One table's coding state through a frame."""

    def __init__(self, entries):
        fields = [fse_fields(entry) for entry in entries]
        self.next_slots = [item[0] for item in fields]
        self.delta_bits = [item[1] for item in fields[:SYMBOLS]]
        self.delta_find = [item[2] for item in fields[:SYMBOLS]]
        self.state = STATES

    def encode(self, symbol):
        """Return (value, bit count) of the state bits and move to the next state."""
        state = self.state
        count = (state + self.delta_bits[symbol]) >> 8
        bits = state & ((1 << count) - 1)
        self.state = STATES + self.next_slots[((state >> count) + self.delta_find[symbol]) % STATES]
        return bits, count


class Decoder:
    """Decoding view of a table, derived from its entries alone."""

    def __init__(self, entries):
        fields = [fse_fields(entry) for entry in entries]
        next_slots = [item[0] for item in fields]
        delta_find = [item[2] for item in fields[:SYMBOLS]]

        # recover the counts from delta_find
        counts = []
        total = 0
        for symbol in range(SYMBOLS):
            count = total - delta_find[symbol]
            counts.append(count)
            total += count
        if total != STATES or min(counts) < 1:
            raise ValueError(f"table counts do not sum to 64: {counts}")

        # map each slot to its symbol and substate
        self.symbol = [None] * STATES
        self.substate = [None] * STATES
        start = 0
        for symbol in range(SYMBOLS):
            for j in range(counts[symbol]):
                slot = next_slots[start + j]
                if self.symbol[slot] is not None:
                    raise ValueError(f"slot {slot} is listed twice")
                self.symbol[slot] = symbol
                self.substate[slot] = counts[symbol] + j
            start += counts[symbol]

    def previous(self, state, read):
        """Symbol of a state, and the state before it, reading its bits through read(count)."""
        slot = state - STATES
        substate = self.substate[slot]
        count = TABLE_LOG - (substate.bit_length() - 1)
        return self.symbol[slot], (substate << count) | read(count)
