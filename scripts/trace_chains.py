#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

from check_floorplan import PLATFORM, read_def, read_lef, unescape

PARTITION_CHAINS = 2
TOP_CHAINS = 20
BANKS = 8
SWITCHED_BANKS = range(4, 8)
MOST_STEPS = 100000


class ChainError(Exception):
    pass


def connect(design):
    design["net_of"] = {}
    design["loads"] = {}
    design["ports"] = {unescape(name): port for name, port in design["pins"].items()}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            design["net_of"][(instance, unescape(pin))] = net
            design["loads"].setdefault(net, []).append((instance, unescape(pin)))
    return design


def driver_of(design, pins, net):
    found = []
    for instance, pin in design["loads"].get(net, []):
        if instance == "PIN":
            if design["ports"].get(pin, {}).get("direction") == "INPUT":
                found.append((instance, pin))
            continue
        master = design["components"].get(instance, {}).get("master")
        if master is None:
            raise ChainError(f"net {net} names {instance}, which is no component")
        if pins.get(master, {}).get(pin) == "OUTPUT":
            found.append((instance, pin))
    if len(found) != 1:
        raise ChainError(f"net {net} has {len(found)} drivers")
    return found[0]


def trace(design, pins, port, partitions=None):
    """Walks one chain back from its scan output port to a scan input port.

    Returns the flops, the inversions, the partition chains passed as (instance, chain) and the clamps passed.
    """
    net_of = design["net_of"]
    net = net_of.get(("PIN", port))
    flops = 0
    inversions = 0
    passed = []
    clamps = []
    for _ in range(MOST_STEPS):
        if net is None:
            raise ChainError(f"{port}: the chain ends on an unconnected pin")
        instance, pin = driver_of(design, pins, net)
        if instance == "PIN":
            return pin, flops, inversions, passed, clamps
        name = unescape(instance)
        master = design["components"][instance]["master"]
        bus = re.fullmatch(r"scan_out\[(\d+)\]", pin)
        if master.startswith("SDFH") and pin == "QN":
            flops += 1
            inversions += 1
            net = net_of.get((instance, "SI"))
        elif re.match(r"INVx", master):
            inversions += 1
            net = net_of.get((instance, "A"))
        elif re.match(r"(BUFx|HB\dx)", master):
            net = net_of.get((instance, "A"))
        elif re.match(r"AND2x", master) and (".u_scan_clamp." in name or re.fullmatch(r"scan_chain\d+_gate", name)):
            # A clamp or the top's own output gate, with the data on A and the enable on B.
            clamps.append(name)
            net = net_of.get((instance, "A"))
        elif partitions is not None and master in partitions and bus:
            chain = int(bus.group(1))
            length, inverted = partitions[master][chain]
            flops += length
            inversions += inverted
            passed.append((name, chain))
            net = net_of.get((instance, f"scan_in[{chain}]"))
        else:
            raise ChainError(f"{port}: {name} ({master}, pin {pin}) is no scan flop, buffer, inverter or clamp")
    raise ChainError(f"{port}: no scan input within {MOST_STEPS} cells")


def scan_ports(design, prefix, count):
    ports = {}
    for name in design["pins"]:
        match = re.fullmatch(prefix + r"\[(\d+)\]", unescape(name))
        if match:
            ports[int(match.group(1))] = unescape(name)
    if sorted(ports) != list(range(count)):
        raise ChainError(f"{len(ports)} {prefix} ports, {count} expected")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition_def", help="routed DEF of lpm_bank")
    parser.add_argument("top_def", help="routed DEF of palila_lpm")
    parser.add_argument("--partition-lef", required=True, help="abstract of lpm_bank, for its pin directions")
    parser.add_argument("--plusargs", required=True, help="file for the simulator's plusargs")
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(PLATFORM, "lef", "fakeram_256x128.lef"), args.partition_lef]
    for path in lefs:
        if not os.path.exists(path):
            raise SystemExit(f"FAIL  no LEF {path}")
    _, pins = read_lef(lefs)
    failures = 0
    plusargs = []

    # PARTITION CHAINS
    partition = connect(read_def(args.partition_def))
    chains = {}
    for chain, port in sorted(scan_ports(partition, "scan_out", PARTITION_CHAINS).items()):
        start, flops, inversions, _, _ = trace(partition, pins, port)
        good = start == f"scan_in[{chain}]" and flops > 0
        failures += not good
        chains[chain] = (flops, inversions)
        print(f"{'PASS' if good else 'FAIL'}  lpm_bank chain {chain}: {flops} flops, {inversions} inversions, "
              f"from {start}")
    partitions = {"lpm_bank": chains}

    # TOP CHAINS
    top = connect(read_def(args.top_def))
    banks = sorted(unescape(name) for name, component in top["components"].items()
                   if component["master"] == "lpm_bank")
    if banks != [f"u_bank{bank}" for bank in range(BANKS)]:
        raise SystemExit(f"FAIL  partitions in the top: {', '.join(banks) or 'none'}")
    lengths = []
    for chain, port in sorted(scan_ports(top, "scan_out", TOP_CHAINS).items()):
        start, flops, inversions, passed, clamps = trace(top, pins, port, partitions)
        if chain < 2 * BANKS:
            bank = chain // 2
            wanted = [(f"u_bank{bank}", chain % 2)]
            gates = [name for name in clamps if ".u_scan_clamp." in name] if bank in SWITCHED_BANKS else []
        else:
            wanted = []
            gates = [f"scan_chain{chain}_gate"]
        good = (start == f"scan_in[{chain}]" and flops > 0 and passed == wanted and clamps == gates and
                len(clamps) == (1 if chain >= 2 * BANKS or bank in SWITCHED_BANKS else 0))
        failures += not good
        route = "".join(f", through {name} chain {index}" for name, index in passed)
        route += f" and {len(clamps)} clamp" if clamps and chain < 2 * BANKS else ""
        route += f", gated by {clamps[0]}" if clamps and chain >= 2 * BANKS else ""
        print(f"{'PASS' if good else 'FAIL'}  chain {chain}: {flops} flops, {inversions} inversions{route}, "
              f"from {start}")
        lengths.append(flops)
        plusargs.append(f"+chain{chain}_length={flops} +chain{chain}_inverted={inversions % 2}")

    with open(args.plusargs, "w") as out:
        out.write("\n".join(plusargs) + "\n")
    print(f"trace_chains: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except ChainError as error:
        print(f"FAIL  {error}")
        print("trace_chains: stopped")
        sys.exit(1)
