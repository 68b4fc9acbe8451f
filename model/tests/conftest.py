"""Shared test configuration."""

import random

import pytest

from model import fse, huffman, index
from model.tables import Configuration

PHRASES = [b'{"user_id":', b'"session":"', b'"created_at":17', b'order:', b'"status":"active"', b'user:',
           b'"email":"', b'@example.com"', b'"items":[', b'"price":', b'"currency":"EUR"', b'"ttl":3600']


def phrase_dictionary(seed):
    """A 32 KB dictionary of phrases and random bytes, its last bytes known to the tests."""
    generator = random.Random(seed)
    data = bytearray()
    while len(data) < 32768:
        if generator.random() < 0.6:
            data.extend(generator.choice(PHRASES))
        else:
            data.extend(generator.randrange(256) for _ in range(generator.randrange(1, 24)))
    return bytes(data[:32768])


def make_configuration(seed=3):
    generator = random.Random(seed)
    dictionary = phrase_dictionary(seed)
    counts = [generator.randrange(1, 400) if 32 <= value < 127 else generator.randrange(1, 20)
              for value in range(256)]
    literal = huffman.build_entries(counts)
    tables = []
    for size in (15, 14, 16):
        weights = [generator.randrange(1, 100) for _ in range(size)] + [0] * (16 - size)
        tables.append(fse.build_entries(fse.normalize(weights)))
    return Configuration.loaded(dictionary, index.build_index(dictionary), literal, tables)


@pytest.fixture(scope="session")
def configuration():
    return make_configuration()
