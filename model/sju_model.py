#!/usr/bin/env python3
"""Reference model of the Linden-SJU join as seen at the unit's ports."""

import argparse
import os
import sys
from dataclasses import dataclass, field

LANES = 4
LEAVES = 16
FIBERS = LANES * LEAVES
JOB_SLOTS = 4
WORDS_PER_BLOCK = 8
BLOCK_BYTES = 32
ADDRESS_LIMIT = 1 << 48
COORD_MASK = 0xFFFF_FFFF

UNION = 0
INTERSECTION = 1
OP_NAMES = ("union", "intersection")

OKAY = 0
SLVERR = 2
DECERR = 3

# After an error the lane may already have requested later blocks of the
# fiber, and the fabric answers them. A read error arrives while its own block
# still holds a prefetch slot, so at most three later blocks can be out. An
# order error can be found after its block's slot was freed, which allows four.
READ_AHEAD_AFTER_READ_ERROR = 3
READ_AHEAD_AFTER_ORDER_ERROR = 4


@dataclass
class Descriptor:
    base: int
    length: int
    active: bool
    op: int = UNION

    @classmethod
    def decode(cls, word):
        return cls(
            base=word & (ADDRESS_LIMIT - 1),
            length=(word >> 48) & 0xFFFF,
            active=bool((word >> 64) & 1),
            op=(word >> 65) & 1,
        )

    def encode(self):
        return self.base | self.length << 48 | int(self.active) << 64 | self.op << 65


@dataclass
class Block:
    data: int
    response: int = OKAY
    latency: int = 0

    def encode(self, address):
        return self.data | address << 256 | self.response << 304 | self.latency << 312

    @classmethod
    def decode(cls, word):
        address = (word >> 256) & (ADDRESS_LIMIT - 1)
        block = cls(word & ((1 << 256) - 1), (word >> 304) & 3, (word >> 312) & 0xFF)
        return address, block


@dataclass(frozen=True)
class Read:
    address: int
    lane: int
    leaf: int
    job: int
    optional: bool = False

    def encode(self):
        return (self.address | self.lane << 48 | self.leaf << 50
                | (self.job & 0x3F) << 54 | int(self.optional) << 63)


@dataclass
class Fiber:
    coords: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    optional_blocks: list = field(default_factory=list)
    read_error: bool = False
    order_error: bool = False
    range_error: bool = False


@dataclass
class LaneJob:
    op: int
    active: int
    slot: int
    read_error: bool
    order_error: bool
    range_error: bool
    beats: list
    elements: int

    @property
    def groups(self):
        return len(self.beats) - 2

    def flags(self):
        names = [name for name, value in (("read", self.read_error), ("order", self.order_error),
                                          ("range", self.range_error)) if value]
        return ",".join(names) or "-"


@dataclass
class CaseResult:
    jobs: list
    reads: list

    def lane_beats(self, lane):
        return [beat for job in self.jobs for beat in job[lane].beats]


def block_span(base, length):
    offset = (base >> 2) % WORDS_PER_BLOCK
    count = (offset + length + WORDS_PER_BLOCK - 1) // WORDS_PER_BLOCK if length else 0
    return offset, count


def run_fiber(descriptor, memory):
    fiber = Fiber()
    base = descriptor.base & ~3
    length = descriptor.length
    if not descriptor.active or length == 0:
        return fiber
    if base + 4 * length - 1 >= ADDRESS_LIMIT:
        fiber.range_error = True
        return fiber

    offset, count = block_span(base, length)
    first = base & ~(BLOCK_BYTES - 1)
    for index in range(count):
        address = first + BLOCK_BYTES * index
        fiber.blocks.append(address)
        if address not in memory:
            raise ValueError(f"block 0x{address:012x} is read but not in memory")
        block = memory[address]

        # error response, else the words of this fiber
        if block.response in (SLVERR, DECERR):
            fiber.read_error = True
            ahead = READ_AHEAD_AFTER_READ_ERROR
        else:
            low = max(0, WORDS_PER_BLOCK * index - offset)
            high = min(length, WORDS_PER_BLOCK * (index + 1) - offset)
            for position in range(low, high):
                word = (offset + position) % WORDS_PER_BLOCK
                coord = (block.data >> (32 * word)) & COORD_MASK
                if fiber.coords and coord <= fiber.coords[-1]:
                    fiber.order_error = True
                    break
                fiber.coords.append(coord)
            if not fiber.order_error:
                continue
            ahead = READ_AHEAD_AFTER_ORDER_ERROR

        # blocks that may already be requested when the fiber ends
        for later in range(index + 1, min(count, index + 1 + ahead)):
            address = first + BLOCK_BYTES * later
            fiber.optional_blocks.append(address)
            if address in memory and memory[address].response in (SLVERR, DECERR):
                raise ValueError(f"block 0x{address:012x} may be discarded yet returns an error")
        break
    return fiber


def group_beat(coord, positions):
    beat = coord
    for leaf, position in positions.items():
        beat |= 1 << (32 + leaf) | position << (48 + 16 * leaf)
    return beat


def control_beat(kind, op, active, slot, read_error=False, order_error=False, range_error=False):
    return (kind << 48 | op << 49 | active << 50 | int(read_error) << 66
            | int(order_error) << 67 | int(range_error) << 68 | slot << 69)


def run_lane(descriptors, op, slot, memory):
    fibers = [run_fiber(descriptor, memory) for descriptor in descriptors]
    active = sum(1 << leaf for leaf, descriptor in enumerate(descriptors) if descriptor.active)
    read_error = any(fiber.read_error for fiber in fibers)
    order_error = any(fiber.order_error for fiber in fibers)
    range_error = any(fiber.range_error for fiber in fibers)

    # gather equal coordinates into groups
    groups = {}
    for leaf, fiber in enumerate(fibers):
        for position, coord in enumerate(fiber.coords):
            groups.setdefault(coord, {})[leaf] = position

    beats = [control_beat(0, op, active, slot, range_error=range_error)]
    for coord in sorted(groups):
        positions = groups[coord]
        mask = sum(1 << leaf for leaf in positions)
        if op == INTERSECTION and mask != active:
            continue
        beats.append(group_beat(coord, positions))
    beats.append(control_beat(1, op, active, slot, read_error, order_error, range_error))

    elements = sum(len(fiber.coords) for fiber in fibers)
    lane_job = LaneJob(op, active, slot, read_error, order_error, range_error, beats, elements)
    return lane_job, fibers


def run_case(descriptor_words, memory):
    if len(descriptor_words) % FIBERS:
        raise ValueError(f"{len(descriptor_words)} descriptor beats is not a whole number of jobs")
    jobs = []
    reads = []
    for job in range(len(descriptor_words) // FIBERS):
        descriptors = [Descriptor.decode(word) for word in descriptor_words[FIBERS * job:FIBERS * (job + 1)]]
        op = descriptors[0].op
        slot = job % JOB_SLOTS
        lanes = []
        for lane in range(LANES):
            lane_job, fibers = run_lane(descriptors[LEAVES * lane:LEAVES * (lane + 1)], op, slot, memory)
            lanes.append(lane_job)
            for leaf, fiber in enumerate(fibers):
                reads += [Read(address, lane, leaf, job) for address in fiber.blocks]
                reads += [Read(address, lane, leaf, job, True) for address in fiber.optional_blocks]
        jobs.append(lanes)
    return CaseResult(jobs, reads)


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    if not words or (words[0] & COORD_MASK) != len(words) - 1:
        raise ValueError(f"{path}: entry count does not match the file")
    return words[1:]


def load_case(prefix):
    descriptor_words = read_hex(prefix + ".desc.hex")
    memory = dict(Block.decode(word) for word in read_hex(prefix + ".mem.hex"))
    return descriptor_words, memory


def expected_words(result):
    return [lane << 312 | beat for job in result.jobs for lane in range(LANES) for beat in job[lane].beats]


def summary(name, result, memory):
    lines = [f"case {name}: {len(result.jobs)} jobs, {len(memory)} memory blocks"]
    for index, job in enumerate(result.jobs):
        lines.append(f"job {index} slot {index % JOB_SLOTS} {OP_NAMES[job[0].op]}")
        for lane, lane_job in enumerate(job):
            lines.append(f"  lane {lane}  active 0x{lane_job.active:04x}  elements {lane_job.elements:6d}"
                         f"  groups {lane_job.groups:6d}  errors {lane_job.flags()}")
    lines.append("lane  beats  reads  optional  elements")
    for lane in range(LANES):
        lane_reads = [read for read in result.reads if read.lane == lane]
        optional = sum(read.optional for read in lane_reads)
        elements = sum(job[lane].elements for job in result.jobs)
        lines.append(f"{lane:4d}  {len(result.lane_beats(lane)):5d}  {len(lane_reads) - optional:5d}"
                     f"  {optional:8d}  {elements:8d}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Run the join model on a case and check its expected files.")
    parser.add_argument("case", help="case name in tests/cases, or a path without the .desc.hex suffix")
    args = parser.parse_args()

    prefix = args.case
    if os.sep not in prefix:
        prefix = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", prefix)
    descriptor_words, memory = load_case(prefix)
    result = run_case(descriptor_words, memory)
    print(summary(os.path.basename(prefix), result, memory))

    # memory words against the reads
    failures = 0
    read_addresses = {read.address for read in result.reads}
    if read_addresses != set(memory) or len(read_addresses) != len(result.reads):
        print("mem: MISMATCH, the memory words are not exactly the blocks read once each")
        failures += 1

    # compare with the committed expectations
    checks = (("exp", expected_words(result)), ("reads", [read.encode() for read in result.reads]))
    for suffix, words in checks:
        path = f"{prefix}.{suffix}.hex"
        if not os.path.exists(path):
            print(f"{suffix}: no file")
            failures += 1
        elif read_hex(path) != words:
            print(f"{suffix}: MISMATCH with {path}")
            failures += 1
        else:
            print(f"{suffix}: match")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
