"""Synthetic key-value records."""

import random
import struct

MINIMUM_LENGTH = 64
MAXIMUM_LENGTH = 512
TRAINING_SEED = 1
WORKLOAD_SEED = 2

FIRST_NAMES = ["anna", "ben", "carla", "david", "elena", "felix", "greta", "hugo", "irene", "jonas", "karin",
               "lukas", "maria", "nils", "olga", "paul", "rosa", "simon", "tanja", "viktor"]
LAST_NAMES = ["berg", "costa", "dahl", "eriksen", "fischer", "garcia", "hansen", "ito", "jensen", "kowalski",
              "larsen", "meyer", "novak", "oliveira", "petrov", "quinn", "rossi", "schmidt", "tanaka", "weber"]
DOMAINS = ["example.com", "mail.example.org", "corp.example.net", "example.io"]
CITIES = ["Berlin", "Lisbon", "Oslo", "Madrid", "Vienna", "Prague", "Dublin", "Warsaw", "Zurich", "Milan"]
COUNTRIES = ["DE", "PT", "NO", "ES", "AT", "CZ", "IE", "PL", "CH", "IT"]
STATUSES = ["active", "pending", "suspended", "closed"]
ORDER_STATES = ["created", "paid", "packed", "shipped", "delivered", "returned"]
CURRENCIES = ["EUR", "USD", "GBP", "CHF"]
AGENTS = ["Mozilla/5.0 (X11; Linux x86_64)", "Mozilla/5.0 (Windows NT 10.0; Win64; x64)",
          "Mozilla/5.0 (Macintosh; Intel Mac OS X 13_4)", "okhttp/4.11.0", "curl/8.4.0"]
EVENTS = ["login", "logout", "view_item", "add_to_cart", "checkout", "search", "password_reset"]
PRODUCTS = ["cable", "adapter", "keyboard", "monitor", "charger", "headset", "router", "ssd", "mouse", "dock"]

BASE_TIME = 1717200000


class RecordGenerator:
    """Records of a key-value store log entry: a fixed header, the key, then the value."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.clock = BASE_TIME * 1000000

    # pick helpers
    def user_id(self):
        return self.random.randrange(1, 60000)

    def timestamp(self):
        self.clock += self.random.randrange(1000, 4000000)
        return self.clock

    def iso_time(self, microseconds=None):
        seconds = (microseconds if microseconds is not None else self.clock) // 1000000
        days, rest = divmod(seconds - BASE_TIME, 86400)
        hours, rest = divmod(rest, 3600)
        minutes, second = divmod(rest, 60)
        return f"2024-06-{1 + days % 30:02d}T{hours:02d}:{minutes:02d}:{second:02d}Z"

    def person(self):
        first = self.random.choice(FIRST_NAMES)
        last = self.random.choice(LAST_NAMES)
        return first, last, f"{first}.{last}{self.random.randrange(100)}@{self.random.choice(DOMAINS)}"

    # value kinds
    def profile(self, user, length):
        first, last, email = self.person()
        city = self.random.randrange(len(CITIES))
        fields = [f'"user_id":{user}', f'"name":"{first.title()} {last.title()}"', f'"email":"{email}"',
                  f'"status":"{self.random.choice(STATUSES)}"', f'"created_at":"{self.iso_time()}"',
                  f'"city":"{CITIES[city]}"', f'"country":"{COUNTRIES[city]}"',
                  f'"newsletter":{self.random.choice(["true", "false"])}',
                  f'"last_login":{self.clock // 1000000 - self.random.randrange(86400 * 30)}',
                  f'"plan":"{self.random.choice(["free", "basic", "pro", "team"])}"',
                  f'"locale":"{self.random.choice(["en-GB", "de-DE", "pt-PT", "es-ES", "it-IT"])}"']
        return self.json(fields, length)

    def order(self, user, length):
        fields = [f'"order_id":{self.random.randrange(10 ** 7, 10 ** 8)}', f'"user_id":{user}',
                  f'"state":"{self.random.choice(ORDER_STATES)}"', f'"currency":"{self.random.choice(CURRENCIES)}"',
                  f'"updated_at":"{self.iso_time()}"']
        items = []
        for _ in range(self.random.randrange(1, 6)):
            items.append(f'{{"sku":"SKU-{self.random.randrange(100000):05d}",'
                         f'"name":"{self.random.choice(PRODUCTS)}",'
                         f'"qty":{self.random.randrange(1, 5)},"price":{self.random.randrange(199, 49999) / 100}}}')
        fields.append('"items":[' + ",".join(items) + "]")
        fields.append(f'"total":{self.random.randrange(500, 200000) / 100}')
        return self.json(fields, length)

    def event(self, user, length):
        fields = [f'"event":"{self.random.choice(EVENTS)}"', f'"user_id":{user}', f'"ts":{self.clock // 1000}',
                  f'"ip":"10.{self.random.randrange(256)}.{self.random.randrange(256)}.{self.random.randrange(256)}"',
                  f'"agent":"{self.random.choice(AGENTS)}"', f'"duration_ms":{self.random.randrange(2, 900)}']
        return self.json(fields, length)

    def session(self, user, length):
        token = bytes(self.random.randrange(256) for _ in range(16))
        expiry = self.clock + 3600 * 1000000 * self.random.choice([1, 8, 24])
        agent = self.random.choice(AGENTS).encode()
        data = bytearray(b"\x01SES")
        data += struct.pack("<IQQ", user, self.clock, expiry) + token
        data += bytes([0x10, 4]) + bytes(self.random.randrange(256) for _ in range(4))
        data += bytes([0x11, len(agent)]) + agent
        data += bytes([0x12, 8]) + b"ttl=3600"
        while len(data) < length:
            data += bytes([0x20, 8]) + struct.pack("<Q", self.clock - self.random.randrange(10 ** 9))
        return bytes(data[:length])

    def metrics(self, user, length):
        data = bytearray(b"\x02MTR") + struct.pack("<IQ", user, self.clock)
        counter = self.random.randrange(1000)
        while len(data) < length:
            counter += self.random.randrange(0, 40)
            data += struct.pack("<IH", counter, self.random.randrange(0, 2000))
        return bytes(data[:length])

    def json(self, fields, length):
        text = "{" + ",".join(fields) + "}"
        while len(text) < length:
            text = text[:-1] + f',"note_{len(text) % 97}":"{self.random.choice(PRODUCTS)} {self.random.choice(CITIES)}"}}'
        return text[:length].encode()

    def record(self, length=None):
        kind = self.random.choices(["profile", "order", "event", "session", "metrics"], [3, 3, 3, 2, 1])[0]
        user = self.user_id()
        low, high = {"profile": (150, 400), "order": (180, 512), "event": (100, 260), "session": (64, 160),
                     "metrics": (64, 512)}[kind]
        if length is None:
            length = self.random.randint(low, high)
        key = {
            "profile": f"user:{user:08d}:profile",
            "order": f"order:{user:08d}:{self.random.randrange(10 ** 6):06d}",
            "event": f"event:{self.iso_time()[:10]}:{user:08d}",
            "session": f"session:{self.random.getrandbits(64):016x}",
            "metrics": f"metrics:node{self.random.randrange(64):02d}",
        }[kind].encode()
        stamp = self.timestamp()
        value_length = max(length - 13 - len(key), 1)
        value = getattr(self, kind)(user, value_length)
        header = struct.pack("<BQHH", 1, stamp, len(key), len(value))
        return (header + key + value)[:length]

    def records(self, count):
        return [self.record() for _ in range(count)]


def training_records(count=2000):
    return RecordGenerator(TRAINING_SEED).records(count)


def workload_records(count=160):
    return RecordGenerator(WORKLOAD_SEED).records(count)
