# ============================================================================
# ses_reference.py  functional reference of the sender
# ============================================================================

RUN_TAGS = 128
LANES = 4
DESTINATIONS = 64
DESTS_PER_SLICE = 8
CRC_CHECK = 0xCBF43926


# CRC-32, IEEE 802.3 reflected

def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            if value & 1:
                value = (value >> 1) ^ 0xEDB88320
            else:
                value >>= 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def key_crc(key):
    return crc32(key.to_bytes(4, "little"))


# Routing

def destination(key):
    return key_crc(key) & 0x3F


def slice_of(dest):
    return dest // DESTS_PER_SLICE


# Run formation

class RunFormer:
    """Cuts each destination's tags into runs, in the order they were taken."""

    def __init__(self):
        self.open = [[] for _ in range(DESTINATIONS)]
        self.runs = [[] for _ in range(DESTINATIONS)]

    def take(self, tag):
        dest = destination(tag[0])
        self.open[dest].append(tag)
        if len(self.open[dest]) == RUN_TAGS:
            self._seal(dest)

    def flush(self):
        for dest in range(DESTINATIONS):
            if self.open[dest]:
                self._seal(dest)

    def _seal(self, dest):
        self.runs[dest].append(self.open[dest])
        self.open[dest] = []


def form_runs(events):
    """events: tags as (key, handle) and the string "flush", in ingest order."""
    former = RunFormer()
    for event in events:
        if event == "flush":
            former.flush()
        else:
            former.take(event)
    return former


# Sorted runs and egress beats

def run_beats(dest, tags):
    ordered = sorted(tags, key=lambda tag: tag[0])
    count = (len(ordered) + LANES - 1) // LANES
    beats = []
    for index in range(count):
        chunk = ordered[LANES * index:LANES * index + LANES]
        beats.append({
            "dest": dest,
            "lanes": (1 << len(chunk)) - 1,
            "first": index == 0,
            "last": index == count - 1,
            "tags": chunk,
        })
    return beats


def check_run(dest, beats, expected):
    """Returns the faults of one run's beats against the tags it must hold."""
    faults = []
    count = (len(expected) + LANES - 1) // LANES
    if len(beats) != count:
        faults.append("dest %d: %d beats, expected %d" % (dest, len(beats), count))
        return faults
    keys = []
    for index, beat in enumerate(beats):
        size = len(beat["tags"])
        if beat["dest"] != dest:
            faults.append("dest %d: beat %d has dest %d" % (dest, index, beat["dest"]))
        if beat["first"] != (index == 0) or beat["last"] != (index == count - 1):
            faults.append("dest %d: beat %d has wrong first or last" % (dest, index))
        if beat["lanes"] != (1 << size) - 1:
            faults.append("dest %d: beat %d lanes not contiguous" % (dest, index))
        if index < count - 1 and size != LANES:
            faults.append("dest %d: beat %d not full" % (dest, index))
        keys.extend(tag[0] for tag in beat["tags"])
    if any(keys[i] > keys[i + 1] for i in range(len(keys) - 1)):
        faults.append("dest %d: keys do not ascend" % dest)
    sent = sorted(tag for beat in beats for tag in beat["tags"])
    if sent != sorted(expected):
        faults.append("dest %d: tags differ from the run" % dest)
    return faults


# Self-checks

def self_check(rng):
    faults = []

    if crc32(b"123456789") != CRC_CHECK:
        faults.append("CRC-32 check value wrong")

    # Runs of 128, a flush cut and an empty flush
    dest_zero = []
    while len(dest_zero) < 300:
        key = rng.getrandbits(32)
        if destination(key) == 0:
            dest_zero.append((key, len(dest_zero)))
    former = form_runs(dest_zero + ["flush", "flush"])
    lengths = [len(run) for run in former.runs[0]]
    if lengths != [128, 128, 44]:
        faults.append("run lengths %s, expected [128, 128, 44]" % lengths)

    # Beat format for every length, equal keys and keys of all ones
    for length in range(1, RUN_TAGS + 1):
        tags = [(rng.choice([0, 7, 0xFFFFFFFF, rng.getrandbits(32)]), n) for n in range(length)]
        faults.extend(check_run(5, run_beats(5, tags), tags))
    top = run_beats(5, [(0xFFFFFFFF, 0), (1, 1), (0xFFFFFFFF, 2)])
    if top[0]["tags"][0][0] != 1:
        faults.append("keys of all ones not sorted as the largest")

    # The run check itself must reject a damaged run
    tags = [(rng.getrandbits(32), n) for n in range(9)]
    damaged = run_beats(3, tags)
    damaged[-1]["lanes"] = 0b10
    if not check_run(3, damaged, tags):
        faults.append("run check accepted a damaged beat")

    return faults
