"""Length-limited canonical Huffman code for literals."""

from .tables import literal_entry, literal_fields

LIMIT = 12


def code_lengths(counts, limit=LIMIT):
    """Optimal code lengths under a length limit, by package-merge."""
    symbols = len(counts)
    leaves = sorted(((counts[symbol], (symbol,)) for symbol in range(symbols)), key=lambda item: item[0])
    current = list(leaves)
    for _ in range(limit - 1):
        packages = [(current[i][0] + current[i + 1][0], current[i][1] + current[i + 1][1])
                    for i in range(0, len(current) - 1, 2)]
        current = sorted(leaves + packages, key=lambda item: item[0])
    lengths = [0] * symbols
    for _, members in current[:2 * symbols - 2]:
        for symbol in members:
            lengths[symbol] += 1
    return lengths


def canonical_codes(lengths):
    order = sorted(range(len(lengths)), key=lambda symbol: (lengths[symbol], symbol))
    codes = [0] * len(lengths)
    code = 0
    previous = lengths[order[0]]
    for symbol in order:
        code <<= lengths[symbol] - previous
        previous = lengths[symbol]
        codes[symbol] = code
        code += 1
    return codes


def build_entries(counts):
    """Literal table entries for byte counts; every byte value gets a code."""
    counts = [max(count, 1) for count in counts]
    lengths = code_lengths(counts)
    codes = canonical_codes(lengths)
    return [literal_entry(lengths[symbol], codes[symbol]) for symbol in range(256)]


class Decoder:
    def __init__(self, entries):
        self.codes = {}
        for symbol, entry in enumerate(entries):
            length, code = literal_fields(entry)
            if length < 1 or length > 16:
                raise ValueError(f"literal {symbol:02x} has code length {length}")
            self.codes[(length, code & ((1 << length) - 1))] = symbol

    def decode(self, read):
        """Read a code from its most significant bit, one bit at a time."""
        code = 0
        for length in range(1, 17):
            code = (code << 1) | read(1)
            symbol = self.codes.get((length, code))
            if symbol is not None:
                return symbol
        raise ValueError("no literal code matches")
