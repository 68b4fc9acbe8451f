"""Hash index builder."""

from . import hashing
from .tables import DICTIONARY_BYTES, INDEX_BUCKETS, index_word


def build_index(dictionary):
    """Index words of the 8192 buckets for a 32,768-byte dictionary."""
    if len(dictionary) != DICTIONARY_BYTES:
        raise ValueError(f"the dictionary has {len(dictionary)} bytes")
    found = [dict() for _ in range(INDEX_BUCKETS)]
    for position in range(DICTIONARY_BYTES - 3):
        mixed = hashing.mix(dictionary, position)
        bucket = hashing.dictionary_bucket(mixed)
        check = hashing.dictionary_check(mixed)
        found[bucket].setdefault(check, []).append(position)

    words = []
    for checks in found:
        if not checks:
            words.append(0)
            continue
        check = min(checks, key=lambda value: (-len(checks[value]), value))
        latest = checks[check]
        first = latest[-1]
        second = latest[-2] if len(latest) > 1 else first
        words.append(index_word(check, first, second))
    return words
