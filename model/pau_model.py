#!/usr/bin/env python3
"""Transaction-level reference model of Greenshank-PAU, and the generator of the testbench's directed vectors."""

import argparse
import random
import re
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


# The lane count is the design's sizing parameter, read from the RTL package as the testbench does
def design_lanes(package=ROOT / "rtl" / "pau_pkg.sv"):
    match = re.search(r"^\s*localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", package.read_text(), re.M)
    if not match:
        raise SystemExit(f"no LANES parameter in {package}")
    return int(match.group(1))


LANES = design_lanes()
SOURCES = 4096

STATUS_OK = 0
STATUS_ACCESS_ERROR = 1
STATUS_MEMORY_ERROR = 2
STATUS_DUPLICATE = 3

REG_ID = 0x0000
REG_CONTROL = 0x0001
REG_STATUS = 0x0002
REG_TS_INTERVAL = 0x0100
REG_PERMISSION = 0x1000
REG_DECODER = 0x2000
COUNTERS = {
    "requests": 0x0010,
    "lines": 0x0011,
    "duplicates": 0x0012,
    "access_errors": 0x0013,
    "parity_errors": 0x0014,
    "memory_errors": 0x0015,
    "stray_responses": 0x0016,
}
CONTROL_ENABLE = 1
CONTROL_PARITY_INVERT = 2

# Segments and source rows, as the testbench package names them
SEG_DATA_FIRST = 1
SEG_DATA_COUNT = 4
SEG_READ_ONLY = 5
SEG_SMALL = 6
SEG_INVALID = 7
SEG_CLOSED = 8
SEG_WRAP = 9
SEG_SPARE = 10
DATA_LIMIT_MIB = 256
WORKLOAD_SOURCES = 8 * LANES
ROW_ORDER_FIRST = WORKLOAD_SOURCES
ROW_ORDER_SECOND = WORKLOAD_SOURCES + 1
ROW_CLOSED = WORKLOAD_SOURCES + 2
ROW_PARITY = WORKLOAD_SOURCES + 3
ROW_SPARE = WORKLOAD_SOURCES + 4

WORKLOAD_MASK = 0x0000FFFF
CLOSED_MASK = 0x0000FFFD
CLOSED_DOMAIN = 20

OP_END = 0
OP_REGISTER_WRITE = 1
OP_REQUEST = 2
OP_REGISTER_READ = 3
OP_COUNTER_DELTA = 4
OP_COUNTER_MARK = 5
OP_QUIET = 6


def steer_lane(src):
    total = 0
    value = src
    for _ in range(12):
        total += value % LANES
        value //= LANES
    return total % LANES


def key_set(src, tag):
    key = (src << 14) | tag
    return (key & 0x7F) ^ ((key >> 7) & 0x7F) ^ ((key >> 14) & 0x7F) ^ ((key >> 21) & 0x1F)


def parity(value):
    return bin(value).count("1") & 1


@dataclass
class DecoderEntry:
    valid: int
    writable: int
    domain: int
    base: int
    limit: int
    reserved: int = 0

    def encode(self):
        return (self.valid << 63) | (self.writable << 62) | (self.domain << 57) | (self.base << 31) \
            | (self.limit << 7) | self.reserved

    @staticmethod
    def decode(value):
        return DecoderEntry((value >> 63) & 1, (value >> 62) & 1, (value >> 57) & 0x1F, (value >> 31) & 0x3FFFFFF,
                            (value >> 7) & 0xFFFFFF, value & 0x7F)


@dataclass
class Request:
    write: int
    src: int
    addr: int
    length: int
    tag: int
    status: int = None
    parity_error: bool = False
    lines: list = field(default_factory=list)
    remaining: int = 0
    error: bool = False

    @property
    def key(self):
        return (self.src << 14) | self.tag


@dataclass
class Completion:
    write: int
    status: int
    src: int
    tag: int
    line: int = 0
    addr: int = None


class PauModel:
    """The unit as its ports and registers show it, one transaction at a time."""

    def __init__(self):
        self.control = 0
        self.permission = {}
        self.decoder = {}
        self.held_low = 0
        self.ts_interval = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.outstanding = {}
        self.next_seq = {}
        self.reset_core()

    def reset_core(self):
        self.control = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.outstanding = {}
        self.next_seq = {}

    # Register port
    def register_write(self, addr, data):
        if addr == REG_CONTROL:
            self.control = data & 3
        elif addr == REG_TS_INTERVAL:
            self.ts_interval = data & 0xFFFF
        elif REG_PERMISSION <= addr < REG_PERMISSION + SOURCES:
            stored = parity(data) ^ ((self.control >> 1) & 1)
            self.permission[addr - REG_PERMISSION] = (stored, data)
        elif REG_DECODER <= addr < REG_DECODER + 512:
            seg = (addr - REG_DECODER) >> 1
            if addr & 1:
                self.decoder[seg] = (data << 32) | self.held_low
            else:
                self.held_low = data

    def register_read(self, addr):
        if addr == REG_ID:
            return 0x50410000 + LANES
        if addr == REG_CONTROL:
            return self.control
        if addr == REG_STATUS:
            return 1
        for name, counter_addr in COUNTERS.items():
            if addr == counter_addr:
                return self.counters[name] & 0xFFFFFFFF
        if addr == REG_TS_INTERVAL:
            return self.ts_interval
        if REG_PERMISSION <= addr < REG_PERMISSION + SOURCES:
            return self.permission[addr - REG_PERMISSION][1]
        if REG_DECODER <= addr < REG_DECODER + 512:
            value = self.decoder[(addr - REG_DECODER) >> 1]
            return (value >> 32) if addr & 1 else value & 0xFFFFFFFF
        return 0

    # Checks and translation
    def check(self, write, src, addr, length):
        if addr & 0x3F or length % 64 or not 64 <= length <= 512:
            return STATUS_ACCESS_ERROR, False
        stored, mask = self.permission[src]
        if parity(mask) ^ stored:
            return STATUS_ACCESS_ERROR, True
        entry = DecoderEntry.decode(self.decoder[addr >> 44])
        if not entry.valid or (write and not entry.writable):
            return STATUS_ACCESS_ERROR, False
        if not (mask >> entry.domain) & 1:
            return STATUS_ACCESS_ERROR, False
        offset = addr & ((1 << 44) - 1)
        if (offset + length - 1) >> 20 >= entry.limit:
            return STATUS_ACCESS_ERROR, False
        return STATUS_OK, False

    def translate(self, addr, line):
        entry = DecoderEntry.decode(self.decoder[addr >> 44])
        offset = addr & ((1 << 44) - 1)
        return ((entry.base << 14) + (offset >> 6) + line) % (1 << 40)

    # Fabric request
    def request(self, write, src, addr, length, tag):
        request = Request(write, src, addr, length, tag)
        self.counters["requests"] += 1
        if request.key in self.outstanding:
            request.status = STATUS_DUPLICATE
            self.counters["duplicates"] += 1
            return request
        status, parity_error = self.check(write, src, addr, length)
        if status != STATUS_OK:
            request.status = status
            request.parity_error = parity_error
            self.counters["access_errors"] += 1
            self.counters["parity_errors"] += int(parity_error)
            return request
        count = length // 64
        for line in range(count):
            seq = self.next_seq.get(src, 0)
            self.next_seq[src] = (seq + 1) % 256
            request.lines.append((self.translate(addr, line), seq))
        self.counters["lines"] += count
        request.remaining = count
        self.outstanding[request.key] = request
        return request

    # Memory response of one line
    def respond(self, request, line, error=False):
        self.counters["memory_errors"] += int(error)
        request.remaining -= 1
        request.error |= error
        completions = []
        if not request.write:
            status = STATUS_MEMORY_ERROR if error else STATUS_OK
            completions.append(Completion(0, status, request.src, request.tag, line, request.lines[line][0]))
        if request.remaining == 0:
            del self.outstanding[request.key]
            if request.write:
                status = STATUS_MEMORY_ERROR if request.error else STATUS_OK
                completions.append(Completion(1, status, request.src, request.tag))
        return completions

    def drain(self):
        completions = []
        for request in list(self.outstanding.values()):
            for line in range(len(request.lines)):
                completions += self.respond(request, line)
        return completions


# Vector rows
def operation(op, write=0, wait=0, src=0, addr=0, length=0, tag=0, status=0, parity_error=False, expect=False,
              beats=0, line0=0, delay=0, register=0, data=0):
    value = op << 188
    value |= write << 187 | wait << 186 | int(parity_error) << 185 | int(expect) << 184
    if op in (OP_REGISTER_WRITE, OP_REGISTER_READ, OP_COUNTER_DELTA):
        value |= register << 168
    else:
        value |= src << 172 | addr << 120 | length << 110 | tag << 96
    value |= status << 94 | beats << 90 | line0 << 50 | delay << 42 | (data & 0xFFFFFFFF)
    return value


class Generator:
    """Builds the table set-up and the directed sequences, and runs each through the model."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.model = PauModel()
        self.setup = []
        self.sources = self.choose_sources()
        self.tags = {}

    def choose_sources(self):
        per_lane = {lane: [] for lane in range(LANES)}
        src = 5
        while min(len(chosen) for chosen in per_lane.values()) < WORKLOAD_SOURCES // LANES:
            lane = steer_lane(src)
            if len(per_lane[lane]) < WORKLOAD_SOURCES // LANES:
                per_lane[lane].append(src)
            src = (src + 389) % SOURCES
        rows = [per_lane[lane][index] for index in range(WORKLOAD_SOURCES // LANES) for lane in range(LANES)]

        # Two sources of one lane sharing an order-state word (eight local indices a word)
        first = 0x200
        second = next(candidate for candidate in range(first + 1, SOURCES)
                      if steer_lane(candidate) == steer_lane(first)
                      and candidate // LANES // 8 == first // LANES // 8)
        special = {ROW_ORDER_FIRST: first, ROW_ORDER_SECOND: second, ROW_CLOSED: 0x7A3, ROW_PARITY: 0x5C1,
                   ROW_SPARE: 0x3E8}
        rows += [special[row] for row in range(len(rows), len(rows) + len(special))]
        if len(set(rows)) != len(rows):
            raise SystemExit("a special source is also a workload source; choose another")
        return rows

    def write(self, addr, data):
        self.setup.append((addr, data))
        self.model.register_write(addr, data)

    def build_setup(self):
        for row, src in enumerate(self.sources):
            mask = CLOSED_MASK if row == ROW_CLOSED else WORKLOAD_MASK
            self.write(REG_PERMISSION + src, mask)
        entries = {}
        for index in range(SEG_DATA_COUNT):
            base = self.random.randrange(1 << 20, 1 << 26)
            entries[SEG_DATA_FIRST + index] = DecoderEntry(1, 1, 1 + index, base, DATA_LIMIT_MIB,
                                                           self.random.randrange(128))
        entries[SEG_READ_ONLY] = DecoderEntry(1, 0, 5, self.random.randrange(1 << 26), 16)
        entries[SEG_SMALL] = DecoderEntry(1, 1, 6, self.random.randrange(1 << 26), 1)
        entries[SEG_INVALID] = DecoderEntry(0, 1, 7, self.random.randrange(1 << 26), 64)
        entries[SEG_CLOSED] = DecoderEntry(1, 1, CLOSED_DOMAIN, self.random.randrange(1 << 26), 64)
        entries[SEG_WRAP] = DecoderEntry(1, 1, 9, (1 << 26) - 1, 4)
        entries[SEG_SPARE] = DecoderEntry(1, 1, 10, self.random.randrange(1 << 26), 32)
        for seg, entry in sorted(entries.items()):
            value = entry.encode()
            self.write(REG_DECODER + 2 * seg, value & 0xFFFFFFFF)
            self.write(REG_DECODER + 2 * seg + 1, value >> 32)
        self.model.register_write(REG_CONTROL, CONTROL_ENABLE)

    def next_tag(self, src):
        tag = self.tags.get(src, 0x2000)
        self.tags[src] = tag + 1
        return tag

    def data_address(self, seg, length, limit_mib=DATA_LIMIT_MIB):
        offset = self.random.randrange(0, ((limit_mib << 20) - length) >> 6) << 6
        return (seg << 44) | offset

    def request(self, rows, write, src, addr, length, wait=1, tag=None, beats=None, delay=0):
        tag = self.next_tag(src) if tag is None else tag
        if beats is None:
            beats = max(1, length // 64) if write else 1
        outcome = self.model.request(write, src, addr, length, tag)
        status = STATUS_OK if outcome.status is None else outcome.status
        line0 = outcome.lines[0][0] if outcome.lines else 0
        rows.append(operation(OP_REQUEST, write=write, wait=wait, src=src, addr=addr, length=length, tag=tag,
                              status=status, parity_error=outcome.parity_error, expect=True, beats=beats,
                              line0=line0, delay=delay))
        if wait:
            self.model.drain()
        return tag

    def quiet(self, rows):
        rows.append(operation(OP_QUIET))
        self.model.drain()

    def counter_deltas(self, rows, start):
        for name, addr in COUNTERS.items():
            if name in ("memory_errors", "stray_responses"):
                continue
            delta = (self.model.counters[name] - start[name]) & 0xFFFFFFFF
            rows.append(operation(OP_COUNTER_DELTA, register=addr, data=delta))

    def register(self, rows, addr, data):
        rows.append(operation(OP_REGISTER_WRITE, register=addr, data=data))
        self.model.register_write(addr, data)

    def errors_case(self):
        rows = [operation(OP_COUNTER_MARK)]
        start = dict(self.model.counters)
        source = self.sources[0]
        seg = SEG_DATA_FIRST
        self.request(rows, 0, source, self.data_address(seg, 64), 64)

        # Length and alignment
        for length in (96, 0, 576, 1023, 32):
            self.request(rows, 0, source, self.data_address(seg, 64), length)
        for misalign in (8, 32, 1):
            self.request(rows, 0, source, self.data_address(seg, 64) + misalign, 64)
        self.request(rows, 1, source, self.data_address(seg, 128), 100, beats=2)
        self.request(rows, 1, source, self.data_address(seg, 128) + 16, 128)

        # Permission, segment, writability and limit
        self.request(rows, 0, source, self.data_address(SEG_CLOSED, 64, 64), 64)
        self.request(rows, 0, self.sources[ROW_CLOSED], self.data_address(SEG_DATA_FIRST, 64), 64)
        self.request(rows, 0, self.sources[ROW_CLOSED], self.data_address(SEG_DATA_FIRST + 2, 64), 64)
        self.request(rows, 0, source, self.data_address(SEG_INVALID, 64, 64), 64)
        self.request(rows, 1, source, self.data_address(SEG_INVALID, 64, 64), 64)
        self.request(rows, 1, source, self.data_address(SEG_READ_ONLY, 256, 16), 256)
        self.request(rows, 0, source, self.data_address(SEG_READ_ONLY, 256, 16), 256)
        self.request(rows, 0, source, (SEG_SMALL << 44) | 0xFFFC0, 128)
        self.request(rows, 0, source, (SEG_SMALL << 44) | 0xFFF80, 128)
        self.request(rows, 1, source, (SEG_SMALL << 44) | 0xFFFC0, 64)
        self.request(rows, 1, source, (SEG_SMALL << 44) | 0x100000, 64)

        # Translation across the top of the line address space
        self.request(rows, 0, source, (SEG_WRAP << 44) | 0xFFF80, 256)
        self.request(rows, 1, source, (SEG_WRAP << 44) | 0xFFF80, 256)

        # Full-length requests
        self.request(rows, 0, self.sources[1], self.data_address(SEG_DATA_FIRST + 1, 512), 512)
        self.request(rows, 1, self.sources[2], self.data_address(SEG_DATA_FIRST + 2, 512), 512)

        # Parity failure, stored through CONTROL.parity_invert, then repaired
        parity_source = self.sources[ROW_PARITY]
        self.register(rows, REG_CONTROL, CONTROL_ENABLE | CONTROL_PARITY_INVERT)
        self.register(rows, REG_PERMISSION + parity_source, WORKLOAD_MASK)
        self.register(rows, REG_CONTROL, CONTROL_ENABLE)
        self.request(rows, 0, parity_source, self.data_address(seg, 64), 64)
        self.request(rows, 1, parity_source, self.data_address(seg, 128), 128)
        self.register(rows, REG_PERMISSION + parity_source, WORKLOAD_MASK)
        self.request(rows, 0, parity_source, self.data_address(seg, 64), 64)
        for addr in (REG_CONTROL, REG_PERMISSION + parity_source, REG_DECODER + 2 * SEG_WRAP,
                     REG_DECODER + 2 * SEG_WRAP + 1, REG_ID):
            rows.append(operation(OP_REGISTER_READ, register=addr, data=self.model.register_read(addr)))

        # Write beats delayed after the header, accepted, rejected and dropped
        self.request(rows, 1, self.sources[3], self.data_address(seg, 256), 256, delay=30)
        self.request(rows, 1, self.sources[3], self.data_address(SEG_READ_ONLY, 256, 16), 256, delay=200)
        writer = self.sources[4]
        tag = self.request(rows, 1, writer, self.data_address(seg, 256), 256, wait=0)
        self.request(rows, 1, writer, self.data_address(seg, 256), 256, wait=0, tag=tag, delay=200)
        self.quiet(rows)

        # The same in every lane, so that each line engine waits for its own beats
        for lane in range(LANES):
            writer = self.sources[lane]
            self.request(rows, 1, writer, self.data_address(seg, 256), 256, delay=40)
            self.request(rows, 1, writer, self.data_address(SEG_READ_ONLY, 256, 16), 256, delay=40)

        self.counter_deltas(rows, start)
        rows.append(operation(OP_END))
        return rows

    def duplicates_case(self):
        rows = [operation(OP_COUNTER_MARK)]
        start = dict(self.model.counters)

        # Sixteen copies of one read, then eight of a two-line write
        source = self.sources[5]
        addr = self.data_address(SEG_DATA_FIRST + 3, 64)
        tag = self.next_tag(source)
        for _ in range(16):
            self.request(rows, 0, source, addr, 64, wait=0, tag=tag)
        source = self.sources[6]
        addr = self.data_address(SEG_DATA_FIRST + 3, 128)
        tag = self.next_tag(source)
        for _ in range(8):
            self.request(rows, 1, source, addr, 128, wait=0, tag=tag)
        self.quiet(rows)

        self.counter_deltas(rows, start)
        rows.append(operation(OP_END))
        return rows


def write_rows(path, rows, digits, title):
    with open(path, "w") as out:
        out.write(f"// Generated by 'python3 model/pau_model.py' at LANES = {LANES}: {title}\n")
        for row in rows:
            out.write(f"{row:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outdir", nargs="?", default=ROOT / "tests" / "cases",
                        type=Path)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    generator = Generator(args.seed)
    generator.build_setup()
    errors = generator.errors_case()
    duplicates = generator.duplicates_case()

    args.outdir.mkdir(parents=True, exist_ok=True)
    write_rows(args.outdir / "setup.hex", [(addr << 32) | data for addr, data in generator.setup], 12,
               "register writes of the tables, {address, data}")
    write_rows(args.outdir / "sources.hex", generator.sources, 3, "source IDs by row")
    write_rows(args.outdir / "errors.hex", errors, 48, "check failures and late write beats")
    write_rows(args.outdir / "duplicates.hex", duplicates, 48, "bursts of copies of one key")


if __name__ == "__main__":
    main()
