"""Beat files read by the testbench with $readmemh."""

from pathlib import Path

from .block import Beat

WORD_DIGITS = 38


def write_words(path, words):
    Path(path).write_text("".join(f"{word:0{WORD_DIGITS}x}\n" for word in words))


def read_words(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_beats(path):
    return [Beat.from_word(word) for word in read_words(path)]


def write_lengths(path, counts):
    Path(path).write_text("".join(f"{count:x}\n" for count in counts))


def read_lengths(path):
    return [int(line, 16) for line in Path(path).read_text().split()]
