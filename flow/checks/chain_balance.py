#!/usr/bin/env python3
# ==============================================================================
# chain_balance.py     Scan chain lengths counted in the final netlist
# ==============================================================================
"""usage: chain_balance.py NETLIST CHAIN_REPORT CHAINS SPREAD_PCT"""
import re
import sys
from collections import defaultdict

FOLLOWED = re.compile(r"^(BUF|HB)")


def fail(message):
    print(f"MISS  {message}")
    print("CHAIN BALANCE CHECK FAIL")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def read_netlist(path):
    sinks = defaultdict(list)
    outputs = {}
    masters = {}
    alias = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "//")):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)", statement)
            if match:
                alias[net_name(match.group(2))] = net_name(match.group(1))
            continue
        match = instance.match(statement)
        if not match:
            continue
        master, name = match.group(1), net_name(match.group(2))
        masters[name] = master
        for pin_name, net in pin.findall(match.group(3)):
            if not net:
                continue
            net = net_name(net)
            if pin_name in ("Y", "QN", "Q", "GCLK"):
                outputs[name] = net
            else:
                sinks[net].append((name, pin_name))
    return sinks, outputs, masters, alias


def next_stage(net, depth, netlist, forks):
    sinks, outputs, masters, _ = netlist
    stages = [inst for inst, pin_name in sinks.get(net, [])
              if (masters[inst].startswith("SDFH") and pin_name == "SI")
              or (masters[inst].startswith("DLL") and pin_name == "D")
              or (re.match(r"scan_(in|out)_gate_\d+$", inst) and pin_name == "A")]
    if len(stages) > 1:
        forks.append(net)
    if stages:
        return stages[0]
    if depth > 0:
        for inst, pin_name in sinks.get(net, []):
            if FOLLOWED.match(masters[inst]) and inst in outputs:
                found = next_stage(outputs[inst], depth - 1, netlist, forks)
                if found:
                    return found
    return None


def trace(chain, netlist, forks):
    _, outputs, masters, alias = netlist
    target = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    flops = 0
    seen = set()
    while True:
        inst = next_stage(net, 16, netlist, forks)
        if inst is None or inst in seen or inst not in outputs:
            return flops, False
        seen.add(inst)
        if masters[inst].startswith("SDFH"):
            flops += 1
        net = outputs[inst]
        if net == target or alias.get(net) == target:
            return flops, True
        if re.match(r"scan_out_gate_\d+$", inst):
            # Buffers may stand between the port gate and the port.
            for _ in range(16):
                if net == target or alias.get(net) == target:
                    return flops, True
                stage = [s for s, p in netlist[0].get(net, []) if FOLLOWED.match(masters[s])]
                if not stage:
                    return flops, False
                net = outputs[stage[0]]
            return flops, False


# ------------------------------------------------------------------------------
# Flow report
# ------------------------------------------------------------------------------
def read_report(path, chains):
    lengths = {}
    try:
        report = open(path)
    except OSError as error:
        fail(f"cannot read the chain list: {error}")
    with report:
        for line in report:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit() and fields[1].isdigit():
                lengths[int(fields[0])] = int(fields[1])
    if sorted(lengths) != list(range(chains)):
        fail(f"{path} lists chains {sorted(lengths)}, expected 0 to {chains - 1}")
    return lengths


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    netlist_path, report_path, chains, spread = sys.argv[1], sys.argv[2], int(sys.argv[3]), float(sys.argv[4])
    netlist = read_netlist(netlist_path)
    reported = read_report(report_path, chains)
    scan_flops = sum(1 for master in netlist[2].values() if master.startswith("SDFH"))
    if scan_flops == 0:
        fail(f"no scan flops in {netlist_path}")

    misses = []
    lengths = []
    print(f"{'chain':<6} {'netlist':>8} {'report':>8}")
    for chain in range(chains):
        forks = []
        flops, ended = trace(chain, netlist, forks)
        lengths.append(flops)
        print(f"{chain:<6} {flops:>8} {reported[chain]:>8}")
        if not ended:
            misses.append(f"chain {chain} does not reach scan_out[{chain}] after {flops} flops")
        for net in forks:
            misses.append(f"chain {chain} forks at net {net}")
        if flops != reported[chain]:
            misses.append(f"chain {chain} has {flops} flops in the netlist, {reported[chain]} in {report_path}")

    shortest, longest = min(lengths), max(lengths)
    if shortest == 0 or longest > (1 + spread / 100) * shortest:
        misses.append(f"chain lengths {shortest} to {longest}, allowed within {spread:g}%")
    if sum(lengths) != scan_flops:
        misses.append(f"{sum(lengths)} of {scan_flops} scan flops are on a chain")

    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        print(f"CHAIN BALANCE CHECK FAIL: {len(misses)} misses")
        sys.exit(1)
    print(f"CHAIN BALANCE CHECK PASS: {chains} chains of {shortest} to {longest} flops, {scan_flops} scan flops")


if __name__ == "__main__":
    main()
