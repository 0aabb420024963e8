#!/usr/bin/env python3
import argparse
import filecmp
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rendezvous_model as rm

VECTOR_FILES = ["settings.hex", "descriptors.hex", "commands_r0.hex", "commands_r1.hex",
                "commands_r2.hex", "commands_r3.hex", "records.hex"]

# length, stripe size, exponent, stripes, last stripe bytes
PLAN_CASES = [
    (10000, 12, 12, 3, 1808),
    (1 << 31, 12, 26, 32, 1 << 26),
    (0, 12, 12, 0, 0),
    (1, 6, 6, 1, 1),
    (32 * 4096, 12, 12, 32, 4096),
    (32 * 4096 + 1, 12, 13, 17, 1),
]

failures = []
passes = 0


def expect(name, seen, expected):
    global passes
    if seen == expected:
        passes += 1
    else:
        failures.append(name)
        print("FAIL %s: expected %r, seen %r" % (name, expected, seen))


def started_engine(weight=0x1111, stripe_size=12):
    engine = rm.RendezvousEngine()
    for rail in range(rm.RAILS):
        engine.set_rail_up(rail, True)
    expect("stripe size write", engine.reg_write(rm.STRIPE_SIZE, stripe_size), False)
    expect("weight write", engine.reg_write(rm.RAIL_WEIGHT, weight), False)
    expect("release", engine.reg_write(rm.RAIL_RELEASE, 0xF), False)
    return engine


def take_all(engine):
    taken = []
    for rail in range(rm.RAILS):
        command = engine.take_command(rail)
        while command is not None:
            taken.append((rail, rm.decode_command(command)))
            command = engine.take_command(rail)
    return taken


def check_plans(cases):
    for length, size, exponent, count, last in cases:
        seen = rm.stripe_plan(length, size)
        expect("plan of %d bytes at stripe size %d" % (length, size), seen,
               (exponent, count, last))


def check_round_robin():
    engine = started_engine(weight=0x1213)
    engine.offer_descriptor(rm.encode_descriptor(7, 10 * 4096, 0x1234))
    taken = take_all(engine)
    order = [rail for rail, fields in sorted(taken, key=lambda item: item[1]["stripe"])]
    expect("rail order at weights 3 1 2 1", order, [0, 0, 0, 1, 2, 2, 3, 0, 0, 0])
    expect("first use generation", {fields["generation"] for _, fields in taken}, {1})


def check_descriptor_error():
    engine = started_engine()
    outcome = engine.offer_descriptor(rm.encode_descriptor(9, 4096, 0xBEEF, opcode=0x02))
    expect("bad opcode outcome", outcome, "error")
    record = rm.decode_record(engine.pop_record())
    expect("bad opcode record",
           (record["status"], record["stripes"], record["exponent"], record["generation"]),
           (rm.STATUS_DESCRIPTOR_ERROR, 0, 0, 0))
    expect("bad opcode sends nothing", take_all(engine), [])


def check_merge():
    engine = started_engine()
    engine.offer_descriptor(rm.encode_descriptor(5, 3 * 4096, 0x55))
    engine.offer_descriptor(rm.encode_descriptor(5, 4096, 0x66))
    expect("busy context drop", engine.drop_count, 1)
    taken = take_all(engine)
    expect("three commands", len(taken), 3)

    # Rails 1 and 3 both complete stripe 0 in one cycle; the lower rail takes the bit.
    both = rm.encode_completion(5, 1, 0, 4096, sequence=3)
    engine.complete({3: both, 1: both})
    expect("duplicate on rail 3", (engine.dup_count[1], engine.dup_count[3]), (0, 1))
    engine.complete({0: rm.encode_completion(5, 2, 1, 4096)})
    expect("stale generation", engine.stale_count[0], 1)
    engine.complete({1: rm.encode_completion(5, 1, 1, 4096, sequence=4),
                     2: rm.encode_completion(5, 1, 2, 4096, sequence=9, status=2)})
    record = rm.decode_record(engine.pop_record())
    expect("stripe error record", (record["status"], record["stripes"]),
           (rm.STATUS_STRIPE_ERROR, 3))

    engine.reg_write(rm.PROGRESS_SELECT, 1 << 8 | 5)
    low, _ = engine.reg_read(rm.PROGRESS_BYTES_LO)
    sequence, _ = engine.reg_read(rm.PROGRESS_SEQUENCE)
    expect("progress of rail 1", (low, sequence), (8192, 4))


def check_fence_walk():
    engine = started_engine()
    engine.offer_descriptor(rm.encode_descriptor(1, 4 * 4096, 0x11))
    first = {rail: engine.take_command(rail) for rail in range(rm.RAILS)}
    engine.rail_timer_expired(2)
    expect("fenced status", engine.reg_read(rm.RAIL_RELEASE)[0] & 0xF, 0x4)
    reissued = take_all(engine)
    expect("stripe 2 reissued on rail 0", [(rail, fields["stripe"]) for rail, fields in reissued],
           [(0, 2)])
    expect("release refused while up", engine.reg_write(rm.RAIL_RELEASE, 0x4), True)
    engine.set_rail_up(2, False)
    engine.set_rail_up(2, True)
    expect("release after rail reset", engine.reg_write(rm.RAIL_RELEASE, 0x4), False)
    expect("one command per rail first", sorted(first), [0, 1, 2, 3])


def complete_all(engine, taken):
    for rail, fields in taken:
        engine.complete({rail: rm.encode_completion(fields["context"], fields["generation"],
                                                    fields["stripe"], fields["bytes"])})
    records = []
    record = engine.pop_record()
    while record is not None:
        records.append(rm.decode_record(record)["context"])
        record = engine.pop_record()
    return sorted(records)


def stripes_of(taken):
    return sorted((fields["context"], fields["stripe"]) for _, fields in taken)


def check_release_before_walk():
    # Rail 0 is released while the walk is still behind its stripes.
    engine = started_engine()
    engine.reg_write(rm.RAIL_ENABLE, 0x1)
    for context in (1, 2, 3):
        engine.offer_descriptor(rm.encode_descriptor(context, 32 * 4096, context))
        take_all(engine)
    engine.reg_write(rm.RAIL_ENABLE, 0x2)
    engine.set_rail_up(0, False)
    engine.set_rail_up(0, True)
    expect("walk waits on rail 1", engine.reg_read(rm.ENGINE_STATUS)[0] >> 4 & 1, 1)
    expect("release of rail 0 during the walk", engine.reg_write(rm.RAIL_RELEASE, 0x1), False)
    reissued = take_all(engine)
    expect("walk behind a release reissues every stripe", stripes_of(reissued),
           [(context, stripe) for context in (1, 2, 3) for stripe in range(32)])
    expect("records after a release during the walk", complete_all(engine, reissued), [1, 2, 3])

    # The only enabled rail falls, so the walk waits for it and the release comes first.
    engine = started_engine()
    engine.reg_write(rm.RAIL_ENABLE, 0x1)
    engine.offer_descriptor(rm.encode_descriptor(4, 4 * 4096, 4))
    take_all(engine)
    engine.set_rail_up(0, False)
    engine.set_rail_up(0, True)
    engine.reg_write(rm.RAIL_RELEASE, 0x1)
    reissued = take_all(engine)
    expect("walk after the release reissues on rail 0",
           [(rail, fields["stripe"]) for rail, fields in reissued],
           [(0, stripe) for stripe in range(4)])
    expect("record after the release", complete_all(engine, reissued), [4])

    # The only enabled rail falls while the planner is inside message 6, whose stripes 0 to 2
    # are planned. The rest of message 6 goes to the released rail and must not be reissued.
    engine = started_engine()
    engine.reg_write(rm.RAIL_ENABLE, 0x1)
    engine.offer_descriptor(rm.encode_descriptor(5, 32 * 4096, 5))
    engine.offer_descriptor(rm.encode_descriptor(6, 8 * 4096, 6))
    engine.take_command(0)
    engine.take_command(0)
    engine.set_rail_up(0, False)
    engine.set_rail_up(0, True)
    engine.reg_write(rm.RAIL_RELEASE, 0x1)
    sent = take_all(engine)
    expect("planner finishes, then the walk reissues the held stripes",
           [(fields["context"], fields["stripe"]) for _, fields in sent],
           [(6, stripe) for stripe in range(3, 8)] + [(5, stripe) for stripe in range(32)]
           + [(6, stripe) for stripe in range(3)])
    expect("records after a fall inside a message", complete_all(engine, sent), [5, 6])
    expect("no duplicate after a fall inside a message", engine.dup_count, [0] * rm.RAILS)
    expect("walk finished", engine.reg_read(rm.ENGINE_STATUS)[0] >> 4 & 1, 0)


def check_vectors(directory):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "make_vectors.py")
        subprocess.run([sys.executable, script, "--out", scratch], check=True,
                       stdout=subprocess.DEVNULL)
        for name in VECTOR_FILES:
            committed = os.path.join(directory, name)
            if not os.path.exists(committed):
                expect("vector file %s present" % name, False, True)
                continue
            expect("vector file %s up to date" % name,
                   filecmp.cmp(committed, os.path.join(scratch, name), shallow=False), True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", default=os.path.join("tb", "vectors"))
    parser.add_argument("--case", action="append", default=[],
                        help="extra plan case LENGTH,STRIPE_SIZE,EXPONENT,STRIPES,LAST")
    args = parser.parse_args()

    extra = [tuple(int(value, 0) for value in case.split(",")) for case in args.case]
    check_plans(PLAN_CASES + extra)
    check_round_robin()
    check_descriptor_error()
    check_merge()
    check_fence_walk()
    check_release_before_walk()
    check_vectors(args.vectors)

    print("model-check: %d passed, %d failed" % (passes, len(failures)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
