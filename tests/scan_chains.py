import re
import sys

CHAINS = 8
FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if len(re.findall(r"^module ", text, re.M)) != 1:
        raise ValueError(f"{path} must hold exactly the flat top module")

    # LOADS BY NET
    loads = {}
    flops = {}
    for match in INSTANCE.finditer(text):
        master, instance, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if FLOP.match(master):
            flops[instance] = pins
            if pins.get("SI"):
                loads.setdefault(pins["SI"], []).append(("flop", instance))
        elif BUFFER.match(master) or INVERTER.match(master):
            if pins.get("A") and pins.get("Y"):
                kind = "inverter" if INVERTER.match(master) else "buffer"
                loads.setdefault(pins["A"], []).append((kind, pins["Y"]))
    for target, source in ASSIGN.findall(text):
        loads.setdefault(source.strip(), []).append(("buffer", target.strip()))
    for chain in range(CHAINS):
        loads.setdefault(f"scan_out[{chain}]", []).append(("port", chain))
    if not flops:
        raise ValueError(f"{path} holds no scan flop")
    return loads, flops


# Every SI pin and scan_out port reached from a net through buffers and inverters, with the
# number of inversions on the way.
def reach(loads, start):
    found = []
    pending = [(start, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for kind, target in loads.get(net, []):
            if kind == "flop" or kind == "port":
                found.append((kind, target, inversions))
            elif kind == "buffer":
                pending.append((target, inversions))
            else:
                pending.append((target, inversions + 1))
    return found


def trace(loads, flops, chain):
    members = []
    inversions = 0
    visited = set()
    net = f"scan_in[{chain}]"
    where = f"scan_in[{chain}]"
    while True:
        found = reach(loads, net)
        if len(found) == 0:
            return None, f"chain {chain} is cut after {where}: it reaches no SI pin and no scan_out"
        if len(found) > 1:
            targets = ", ".join(str(target) if kind == "flop" else f"scan_out[{target}]"
                                for kind, target, _ in found)
            return None, f"chain {chain} forks after {where} into {targets}"
        kind, target, extra = found[0]
        inversions += extra
        if kind == "port":
            if target != chain:
                return None, f"chain {chain} ends on scan_out[{target}] after {where}"
            return (members, inversions), None
        if target in visited:
            return None, f"chain {chain} loops back to {target}"
        visited.add(target)
        members.append(target)
        # Every SDFH stage gives QN, so each one inverts.
        inversions += 1
        net = flops[target].get("QN")
        where = target
        if not net:
            return None, f"chain {chain} is cut at {target}, whose QN is unconnected"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains.py NETLIST OUTPUT")
    try:
        loads, flops = read_netlist(sys.argv[1])
    except (OSError, ValueError) as error:
        sys.exit(f"SCAN SHIFT FAILED: {error}")

    problems = []
    lines = []
    stitched = 0
    for chain in range(CHAINS):
        result, problem = trace(loads, flops, chain)
        if problem:
            problems.append(problem)
            continue
        members, inversions = result
        stitched += len(members)
        lines.append(f"{chain} {len(members)} {inversions % 2}")
        print(f"chain {chain}: {len(members)} flops, {inversions} inversions, "
              f"{members[0]} to {members[-1]}")

    # A scan flop outside every chain is a cut as well.
    if not problems and stitched != len(flops):
        problems.append(f"{len(flops) - stitched} of {len(flops)} scan flops are on no chain")

    for problem in problems:
        print(f"SCAN SHIFT FAILED: {problem}")
    if problems:
        sys.exit(1)
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
