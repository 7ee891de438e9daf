#!/usr/bin/env python3
import re
import sys

# Only the netlist proofs read this copy, and they hold scan_en at 0, under which no flip-flop reads
# its SI pin. Joining a spare's scan input straight to the pins that its QN fed therefore changes
# nothing that the proof compares, and leaves every flip-flop with a partner of the same name.

INSTANCE = re.compile(r"^ (?P<cell>[A-Za-z]\w*) (?P<name>\\\S+ |\w+) ?\((?P<pins>[^;]*)\);\n", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
TIE_NET = re.compile(r"spare_\w+_tie\d+_net$")
SCAN_PINS = {"CLK", "SE", "SI"}
REPEATER = re.compile(r"(BUF|INV)\w*_ASAP7_75t_\w+$")


class NetlistError(Exception):
    pass


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        if match["cell"] in {"module", "input", "output", "wire", "inout"}:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match["pins"])}
        instances[match["name"].strip()] = (match["cell"], pins)
    return instances


def loads_of(instances):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in {"Y", "QN", "Q", "L", "H", "CON", "SN"}:
                loads.setdefault(net, []).append((name, pin))
    return loads


# the pins that a net reaches through repeaters
def scan_ends(net, instances, loads, seen=()):
    if net in seen:
        raise NetlistError(f"net {net} comes back to itself through repeaters")
    ends = []
    for name, pin in loads.get(net, []):
        cell, pins = instances[name]
        if REPEATER.match(cell) and pin == "A":
            ends += scan_ends(pins["Y"], instances, loads, seen + (net,))
        else:
            ends.append((name, pin))
    return ends


def untaken_spares(instances):
    spares = []
    for name, (cell, pins) in instances.items():
        if not (name.startswith("spare_") and cell.startswith("SDF")):
            continue
        data = {pin: net for pin, net in pins.items() if pin not in SCAN_PINS | {"QN"}}
        if not data or not all(TIE_NET.match(net) for net in data.values()):
            raise NetlistError(f"{name} ({cell}) keeps a spare's name but has an input off its tie: {data}")
        spares.append(name)
    return spares


def unchain(text):
    instances = read_instances(text)
    loads = loads_of(instances)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name

    spares = untaken_spares(instances)
    if not spares:
        raise NetlistError("no untaken spare flip-flop (spare_*, SDF*) found")

    # each spare's QN net stands for its SI net
    source_of = {}
    for name in spares:
        cell, pins = instances[name]
        scan_in, output = pins.get("SI", ""), pins.get("QN", "")
        if not scan_in:
            raise NetlistError(f"{name}: SI is open")
        if scan_in not in drivers and not scan_in.startswith("scan_in["):
            raise NetlistError(f"{name}: SI net {scan_in} has no driver")
        if not output or drivers.get(output) != name:
            raise NetlistError(f"{name}: QN is open or shares its net {output} with another driver")
        ends = scan_ends(output, instances, loads)
        if not ends:
            raise NetlistError(f"{name}: QN net {output} reaches no scan input")
        for end, pin in ends:
            chain_end = end.startswith("scan_out_gate_") and pin == "B"
            if not chain_end and not (instances[end][0].startswith("SDF") and pin == "SI"):
                raise NetlistError(f"{name}: QN net {output} reaches {end} pin {pin}, not a scan input")
        source_of[output] = scan_in

    def source(net):
        seen = set()
        while net in source_of:
            if net in seen:
                raise NetlistError(f"spare flip-flops feed one another in a ring at {net}")
            seen.add(net)
            net = source_of[net]
        return net

    # remove the spares and join their loads to the source of their chain
    spare_names = set(spares)
    removed = []
    joined = []

    def rewrite(match):
        name = match["name"].strip()
        if name in spare_names:
            removed.append(name)
            return ""
        body = match["pins"]
        for pin, net in PIN.findall(body):
            if net.strip() in source_of:
                new = source(net.strip())
                if new.startswith("\\"):
                    new += " "
                body = body.replace(f".{pin}({net})", f".{pin}({new})")
                joined.append((name, pin))
        return match.group(0).replace(match["pins"], body, 1)

    edited = INSTANCE.sub(rewrite, text)

    if len(removed) != len(spares):
        raise NetlistError(f"{len(removed)} flip-flops removed, {len(spares)} untaken spares found")
    stale = []
    for name, (cell, pins) in read_instances(edited).items():
        for net in pins.values():
            if set(re.split(r"[{},\s]+", net)) & set(source_of):
                stale.append(name)
    if stale:
        raise NetlistError(f"still on a removed spare's output: {', '.join(sorted(stale)[:4])}")
    return edited, len(spares), len(joined)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unchain_spare_flops.py EDITED.v PROOF_COPY.v")
    text = open(sys.argv[1]).read()
    try:
        edited, count, joined = unchain(text)
    except NetlistError as error:
        sys.exit(f"spare flip-flops: {sys.argv[1]}: {error}")
    with open(sys.argv[2], "w") as out:
        out.write(edited)
    print(f"spare flip-flops: {count} untaken, taken out of their chains; {joined} pins joined to their chain's source")


if __name__ == "__main__":
    main()
