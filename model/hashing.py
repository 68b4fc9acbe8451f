"""Record and dictionary hashes."""

MULTIPLIER = 0x9E3779B1


def mix(data, position):
    word = int.from_bytes(data[position:position + 4], "little")
    return (word * MULTIPLIER) & 0xFFFFFFFF


def own_bucket(mixed):
    return mixed >> 23


def own_check(mixed):
    return (mixed >> 18) & 0x1F


def dictionary_bucket(mixed):
    return mixed >> 19


def dictionary_check(mixed):
    return (mixed >> 10) & 0x1FF


def index_bank(bucket):
    return bucket & 3
