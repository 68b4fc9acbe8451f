#!/usr/bin/env python3
"""Write the matching bench vectors: dictionary, index, records and the expected parse."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import casefiles, records  # noqa: E402
from model.tables import Configuration  # noqa: E402
from model.block import Block  # noqa: E402
from model.parse import Literal, Match, RecordEnd, parse_record  # noqa: E402

KIND_CODE = {Literal: 0, Match: 1, RecordEnd: 2}


def special_records(dictionary, generator):
    """Records that reach the corners of the parse."""
    found = []
    found.append(bytes([0x41] * 512))
    found.append(bytes(generator.randrange(256) for _ in range(100)))
    found.extend(bytes(generator.randrange(4) for _ in range(length)) for length in (1, 2, 3, 4, 5, 6, 7))
    found.append((b"abcdefg" * 80)[:500])
    found.append(bytes(dictionary[32768 - 90:]) + b"tail of the dictionary")
    found.append(bytes(dictionary[1000:1300]))
    found.append(bytes(dictionary[5000:5040]) + bytes(dictionary[9000:9100]) + bytes(dictionary[5000:5040]))
    found.append(bytes(generator.randrange(256) for _ in range(512)))
    found.append(bytes(dictionary[32768 - 33:]) + bytes(dictionary[32768 - 33:]))
    pattern = bytes(generator.randrange(256) for _ in range(40))
    found.append((pattern * 13)[:512])
    found.append(bytes(dictionary[2000:2600]))
    return found


def directed_record(name, dictionary):
    """The record of a directed scenario."""
    if name == "s1":
        # position 0 matches all 128 bytes, positions 1 to 7 have candidates in 15 other lines
        return bytes(dictionary[8015:8143])
    if name == "s1index":
        # the same after two literals, whose index banks make the long match's lookup wait
        return bytes([0x1C, 0x2E]) + bytes(dictionary[8015:8143])
    if name == "s3":
        # position 21 is an own match of 4 that squashes 22 to 24, which share lines 1019 and 1020 with position 25
        return bytes.fromhex("88d6d27e4f0d8a973a2c227574ab5585fb37a2e9f73a2c22757365725f6964223a323031322c227473223a313731")
    # random bytes give literals, so slots free one at a time
    generator = random.Random(4)
    return bytes(generator.randrange(256) for _ in range(512))


def composed_record(dictionary, generator):
    """A record built from dictionary slices, repeats of its own bytes, runs and random bytes."""
    length = generator.choice([generator.randint(1, 40), generator.randint(64, 512), generator.randint(400, 600)])
    data = bytearray()
    while len(data) < length:
        kind = generator.randrange(5)
        size = generator.randint(1, 80)
        if kind == 0:
            start = generator.choice([generator.randrange(32768), 32768 - generator.randint(1, 64)])
            data += dictionary[start:start + size]
        elif kind == 1 and data:
            start = generator.randrange(len(data))
            for k in range(size):
                data.append(data[start + k])
        elif kind == 2:
            data += bytes([generator.randrange(256)]) * size
        else:
            data += bytes(generator.randrange(256) for _ in range(size))
    return bytes(data[:length])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--workload", type=int, default=40)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--unconfigured", action="store_true")
    parser.add_argument("--composed", type=int, default=0)
    parser.add_argument("--reload", action="store_true", help="change the dictionary after half of the records")
    parser.add_argument("--record", action="append", default=[], help="record bytes in hex (repeatable)")
    parser.add_argument("--only", action="store_true", help="take the --record records alone, in their order")
    parser.add_argument("--scenario", choices=("s1", "s1index", "s3", "s4"), help="the record of a directed scenario alone")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    print(f"vectors: reading the configuration", flush=True)
    configured = casefiles.configured_block().configuration
    configuration = Block().configuration if arguments.unconfigured else configured

    generator = random.Random(arguments.seed)
    given = [bytes.fromhex(text) for text in arguments.record]
    if arguments.scenario:
        chosen = [directed_record(arguments.scenario, configured.dictionary)]
    elif arguments.only:
        chosen = given
    else:
        chosen = records.workload_records(arguments.workload) + special_records(configured.dictionary, generator)
        chosen += [composed_record(configured.dictionary, generator) for _ in range(arguments.composed)]
        chosen += given
        generator.shuffle(chosen)

    # dictionary lines and index words always hold the trained contents
    # a second dictionary of the same kind, for a reload between two halves of the records
    second = bytearray(configured.dictionary)
    for start in range(0, 32768, 32):
        second[start + 7] ^= 0x20
        second[start + 23] ^= 0x20
    # keep the index, so that the same lines are asked for again and a stale line would show
    reloaded = Configuration.loaded(second, configured.index, configured.literal, configured.fse)
    reload_at = 0
    if arguments.reload:
        half = len(chosen) // 2
        slice_record = bytes(configured.dictionary[3000:3400])
        chosen[half:half] = [slice_record, slice_record[-96:], slice_record]
        reload_at = half + 1

    for name, source in (("dictionary", configured), ("dictionary2", reloaded)):
        with open(out / f"{name}.hex", "w") as handle:
            for line in range(1024):
                handle.write(bytes(source.dictionary[32 * line:32 * line + 32])[::-1].hex() + "\n")
        with open(out / f"{name.replace('dictionary', 'index')}.hex", "w") as handle:
            for word in source.index:
                handle.write(f"{word:010x}\n")

    words = []
    lengths = []
    symbols = []
    for number, record in enumerate(chosen):
        if reload_at and number >= reload_at and not arguments.unconfigured:
            configuration = reloaded
        cut = int(len(record) > 512)
        record = record[:512]
        lengths.append(f"{len(record) | (cut << 10):03x}")
        padded = record + bytes(-len(record) % 32)
        for start in range(0, len(padded), 32):
            words.append(padded[start:start + 32][::-1].hex())
        for symbol in parse_record(record, configuration, cut):
            if isinstance(symbol, Literal):
                first, second = 0, symbol.byte
            elif isinstance(symbol, Match):
                first, second = symbol.length, symbol.offset
            else:
                first, second = symbol.length, symbol.cut
            symbols.append(f"{(KIND_CODE[type(symbol)] << 26) | (first << 16) | second:07x}")

    (out / "words.hex").write_text("\n".join(words) + "\n")
    (out / "lengths.hex").write_text("\n".join(lengths) + "\n")
    (out / "symbols.hex").write_text("\n".join(symbols) + "\n")
    (out / "counts.hex").write_text(f"{len(lengths):x}\n{len(words):x}\n{len(symbols):x}\n"
                                    f"{0 if arguments.unconfigured else 1:x}\n{reload_at:x}\n")
    matches = sum(1 for text in symbols if text[0] == "4")
    print(f"vectors: {len(lengths)} records, {len(words)} words, {len(symbols)} symbols "
          f"({matches} matches) in {out}", flush=True)


if __name__ == "__main__":
    main()
