"""Vectors for the lane coder bench: rin beats, symbols and expected frame beats."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import casefiles, records  # noqa: E402
from model.coder import encode_frame  # noqa: E402
from model.parse import Literal, Match  # noqa: E402
from model.tables import Configuration  # noqa: E402

KIND_RECORD = 0
KIND_CUT = 1
TABLE_KINDS = (2, 3, 4, 5)
STATUS_KIND = 6


def rin_word(kind, last, count, data):
    return (kind << 68) | (last << 67) | ((count - 1) << 64) | data


def record_beats(record, cut):
    words = []
    for start in range(0, len(record), 8):
        chunk = record[start:start + 8]
        last = int(start + 8 >= len(record))
        kind = KIND_CUT if (cut and last) else KIND_RECORD
        words.append(rin_word(kind, last, len(chunk), int.from_bytes(chunk, "little")))
    return words


def table_beats(configuration, literal_beats=256):
    words = []
    tables = [configuration.literal] + list(configuration.fse)
    for kind, table in zip(TABLE_KINDS, tables):
        count = literal_beats if kind == 2 else len(table)
        for k in range(count):
            words.append(rin_word(kind, int(k == count - 1), 8, table[k % len(table)]))
    return words


def symbol_word(symbol):
    if isinstance(symbol, Literal):
        return symbol.byte << 26
    if isinstance(symbol, Match):
        return (1 << 34) | (symbol.length << 16) | symbol.offset
    return (2 << 34) | (symbol.length << 16) | symbol.cut


def frame_words(data):
    words = []
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        last = int(start + 8 >= len(data))
        words.append((last << 67) | ((len(chunk) - 1) << 64) | int.from_bytes(chunk, "little"))
    return words


def build_records(seed, count):
    source = random.Random(seed)
    generator = records.RecordGenerator(seed + 10)
    found = []
    for length in (1, 2, 3, 4, 5, 7, 8, 9, 31, 32, 33, 64, 65, 255, 256, 511, 512):
        found.append((generator.record(max(length, 64))[:length], 0))
        found.append((bytes(source.randrange(256) for _ in range(length)), 0))
    found.append((generator.record(512), 1))
    found.append((bytes([0x41]) * 512, 0))
    found.append((b"ab" * 100, 0))
    for _ in range(count):
        choice = source.random()
        length = source.randrange(1, 513)
        if choice < 0.7:
            found.append((generator.record(max(length, 64))[:length], 0))
        elif choice < 0.85:
            found.append((bytes(source.randrange(256) for _ in range(length)), 0))
        else:
            found.append((bytes(source.randrange(4) + 0x61 for _ in range(length)), 0))
    return found


def write_hex(path, words, digits):
    Path(path).write_text("".join(f"{word:0{digits}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--records", type=int, default=200)
    parser.add_argument("--unconfigured", action="store_true")
    parser.add_argument("--short-table", action="store_true", help="send the literal table one beat short")
    parser.add_argument("--workload", action="store_true", help="use the workload records of the model")
    arguments = parser.parse_args()

    directory = Path(arguments.directory)
    directory.mkdir(parents=True, exist_ok=True)
    configuration = casefiles.configured_block().configuration
    rin = []
    coding = configuration
    if not arguments.unconfigured:
        rin += table_beats(configuration, 255 if arguments.short_table else 256)
        rin.append(rin_word(STATUS_KIND, 1, 8, 1))
    if arguments.unconfigured:
        coding = Configuration(configuration.dictionary, configuration.index, configuration.literal,
                               configuration.fse, False, False, False, [False, False, False])
    elif arguments.short_table:
        coding = Configuration(configuration.dictionary, configuration.index, configuration.literal,
                               configuration.fse, True, True, False, [True, True, True])
    table_count = len(rin)

    symbols = []
    frames = []
    stored = 0
    if arguments.workload:
        chosen = [(record, 0) for record in records.workload_records(arguments.records)]
    else:
        chosen = build_records(arguments.seed, arguments.records)
    for record, cut in chosen:
        rin += record_beats(record, cut)
        frame = encode_frame(record, coding, cut)
        stored += frame.stored
        symbols += [symbol_word(symbol) for symbol in frame.symbols]
        frames += frame_words(frame.data)

    write_hex(directory / "rin.hex", rin, 18)
    write_hex(directory / "symbols.hex", symbols, 9)
    write_hex(directory / "frames.hex", frames, 17)
    dictionary = configuration.dictionary
    lines = [int.from_bytes(dictionary[32 * line:32 * line + 32], "little") for line in range(1024)]
    write_hex(directory / "dictionary.hex", lines, 64)
    write_hex(directory / "index.hex", configuration.index, 10)
    (directory / "counts.txt").write_text(f"{len(rin)} {table_count} {len(symbols)} {len(frames)}\n")
    print(f"wrote {len(rin)} rin beats ({table_count} table beats), {len(symbols)} symbols, "
          f"{len(frames)} frame beats, {stored} stored frames")


if __name__ == "__main__":
    main()
