# Host packets

REQUEST_SYNC = 0xA5
WRITE_TABLE = 0x1
WRITE_FACTORS = 0x2
WRITE_PARAMS = 0x3
RUN = 0x4
STOP = 0x5
READ = 0x6
WRITE_STATE = 0x8
ALL_PARTITIONS = 15
STATE_TARGET = 9
MAXIMUM_DATA_WORDS = 63
MASK32 = 0xFFFFFFFF


def header(kind, target, length, tag):
    return (REQUEST_SYNC << 24) | (kind << 20) | (target << 16) | (length << 8) | (tag & 0xFF)


def packet(kind, target, payload, tag):
    words = [header(kind, target, len(payload), tag)] + [value & MASK32 for value in payload]
    words.append(-sum(words) & MASK32)
    return words


class PacketWriter:
    def __init__(self):
        self.words = []
        self.packets = []
        self.tag = 0

    def add(self, kind, target, payload):
        words = packet(kind, target, payload, self.tag)
        self.tag = (self.tag + 1) & 0xFF
        self.packets.append(words)
        self.words += words
        return words

    # Split a block write into packets of at most 63 data words
    def block(self, kind, target, start, values):
        for offset in range(0, len(values), MAXIMUM_DATA_WORDS):
            chunk = values[offset:offset + MAXIMUM_DATA_WORDS]
            self.add(kind, target, [start + offset] + list(chunk))

    def table(self, target, words, start=0):
        self.block(WRITE_TABLE, target, start, words)

    def factors(self, words, target=ALL_PARTITIONS, start=0):
        self.block(WRITE_FACTORS, target, start, words)

    def parameters(self, values, start=0):
        self.block(WRITE_PARAMS, 0, start, values)

    def state(self, start, values):
        self.add(WRITE_STATE, STATE_TARGET, [start] + list(values))

    def run(self):
        self.add(RUN, 0, [])

    def stop(self):
        self.add(STOP, 0, [])

    def read(self, target, start, count):
        self.add(READ, target, [start, count])
