#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rendezvous_model as rm

SEED = 20250212
STRIPE_SIZE = 12
RAIL_WEIGHT = 0x1213  # rail 0 weight 3, rail 1 weight 1, rail 2 weight 2, rail 3 weight 1
RAIL_ENABLE = 0xF


def message_lengths(rng):
    size = 1 << STRIPE_SIZE
    lengths = [0, 0, 0, 0, 1, 1, 2, 3, 63, 64, 65, size - 1, size, size + 1, 10000,
               32 * size - 1, 32 * size, 32 * size + 1, 64 * size, 64 * size + 1,
               1 << 26, (1 << 26) + 1, 1 << 30, (1 << 31) - 1, 1 << 31, 1 << 31]
    lengths += [k * size for k in range(1, 33)]
    lengths += [k * size + 1 for k in (1, 2, 7, 31)]
    lengths += [k * size - 1 for k in (2, 3, 16, 32)]
    for _ in range(66):
        lengths.append(rng.randrange(1, 32 * size) | 1)
    for _ in range(40):
        lengths.append(rng.randrange(32 * size, 1 << 31))
    for _ in range(18):
        lengths.append(rng.randrange(2, 4 * size))
    return lengths


def bad_descriptors():
    """(opcode, length, reserved) of descriptors that fail the field check."""
    return [
        (0x00, 4096, 0),
        (0x02, 4096, 0),
        (0xFF, 0, 0),
        (0x01, (1 << 31) + 1, 0),
        (0x01, 0xFFFFFFFF, 0),
        (0x01, 4096, 1),
        (0x01, 1, 1 << 143),
        (0x01, 8192, 0x5A << 60),
    ]


def build_descriptors(rng):
    contexts = list(range(rm.CONTEXTS))
    rng.shuffle(contexts)

    fields = [(rm.OPCODE_RENDEZVOUS, length, 0) for length in message_lengths(rng)]
    fields += bad_descriptors()
    rng.shuffle(fields)
    if len(fields) > rm.CONTEXTS:
        raise SystemExit("more descriptors than contexts")

    # Every context is used once, so the bench can send back to back without a drop.
    words = []
    for context, (opcode, length, reserved) in zip(contexts, fields):
        host_tag = rng.getrandbits(64)
        words.append(rm.encode_descriptor(context, length, host_tag, opcode, reserved))
    return words


def run(words):
    engine = rm.RendezvousEngine()
    for rail in range(rm.RAILS):
        engine.set_rail_up(rail, True)
    for address, value in ((rm.STRIPE_SIZE, STRIPE_SIZE), (rm.RAIL_WEIGHT, RAIL_WEIGHT),
                           (rm.RAIL_ENABLE, RAIL_ENABLE), (rm.RAIL_RELEASE, 0xF)):
        if engine.reg_write(address, value):
            raise SystemExit("register write 0x%04X refused" % address)

    commands = [[] for _ in range(rm.RAILS)]
    sequence = [0] * rm.RAILS
    records = []
    for word in words:
        outcome = engine.offer_descriptor(word)
        if outcome not in ("accepted", "error"):
            raise SystemExit("descriptor %064X %s" % (word, outcome))

        # Rails always ready, each completion successful with the full stripe length.
        busy = True
        while busy:
            busy = False
            for rail in range(rm.RAILS):
                command = engine.take_command(rail)
                if command is None:
                    continue
                busy = True
                commands[rail].append(command)
                fields = rm.decode_command(command)
                completion = rm.encode_completion(fields["context"], fields["generation"],
                                                  fields["stripe"], fields["bytes"],
                                                  sequence[rail])
                sequence[rail] = (sequence[rail] + 1) % (1 << 20)
                engine.complete({rail: completion})

        record = engine.pop_record()
        while record is not None:
            records.append(record)
            record = engine.pop_record()

    if len(records) != len(words):
        raise SystemExit("%d records for %d descriptors" % (len(records), len(words)))
    if any(engine.stale_count) or any(engine.dup_count) or engine.drop_count:
        raise SystemExit("unexpected stale, duplicate or dropped traffic")
    records.sort(key=lambda word: rm.decode_record(word)["context"])
    return commands, records


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*X\n" % (digits, word))
        handle.write("F" * digits + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join("tb", "vectors"))
    args = parser.parse_args()

    rng = random.Random(SEED)
    words = build_descriptors(rng)
    commands, records = run(words)

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "settings.hex"),
              [STRIPE_SIZE, RAIL_WEIGHT, RAIL_ENABLE], 8)
    write_hex(os.path.join(args.out, "descriptors.hex"), words, 64)
    for rail in range(rm.RAILS):
        write_hex(os.path.join(args.out, "commands_r%d.hex" % rail), commands[rail], 12)
    write_hex(os.path.join(args.out, "records.hex"), records, 32)

    total = sum(len(rail_commands) for rail_commands in commands)
    print("%d descriptors, %d commands (%s), %d records"
          % (len(words), total, " ".join(str(len(c)) for c in commands), len(records)))


if __name__ == "__main__":
    main()
