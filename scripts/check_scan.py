import argparse
import re
import subprocess
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
EXTRA_CYCLES = 64


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


# NETLIST
# Instances as (master, name, {pin: net}), and assign statements as pairs of names for one net.
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise SystemExit("FAIL scan: %s is not a flat netlist of one module" % path)
    body = text[text.index(");") + 2:]
    instances = []
    aliases = []
    statement = re.compile(r"\s*(.*?);", re.S)
    for match in statement.finditer(body):
        line = match.group(1).strip()
        if not line or line.startswith(("input", "output", "inout", "wire", "endmodule")):
            continue
        if line.startswith("assign"):
            parts = re.match(r"assign\s+(\S+(?: )?)\s*=\s*(\S+(?: )?)$", line)
            if not parts:
                raise SystemExit("FAIL scan: unread line in the netlist: " + line[:120])
            aliases.append((net_name(parts.group(1)), net_name(parts.group(2))))
            continue
        parts = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", line, re.S)
        if not parts:
            raise SystemExit("FAIL scan: unread line in the netlist: " + line[:120])
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", parts.group(3)):
            if net:
                pins[pin] = net_name(net)
        instances.append((parts.group(1), net_name(parts.group(2)), pins))
    return instances, aliases


class Nets:
    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)

    def find(self, name):
        while self.parent.get(name, name) != name:
            name = self.parent[name]
        return name


# CHAINS
# From each scan_in bit, through buffers and inverters, from SI to QN of one scan flop after the
# other, to the scan_out bit of the same index. Each flop inverts, since SDFH has only QN.
def trace_chains(instances, nets, chain_count):
    loads = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads.setdefault(nets.find(net), []).append((master, name, pin))
    outputs = {name: (master, pins) for master, name, pins in instances}

    chains = []
    faults = []
    for chain in range(chain_count):
        end = nets.find("scan_out[%d]" % chain)
        net = nets.find("scan_in[%d]" % chain)
        parity = 0
        flops = []
        while True:
            reached_end = []
            reached_flops = []
            pending = [(net, parity)]
            while pending:
                current, current_parity = pending.pop()
                if current == end:
                    reached_end.append(current_parity)
                for master, name, pin in loads.get(current, []):
                    if pin == "SI" and SCAN_FLOP.match(master):
                        reached_flops.append((name, current_parity))
                    elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                        output = outputs[name][1].get("Y")
                        if output is not None:
                            pending.append((nets.find(output), current_parity ^ (1 if INVERTER.match(master) else 0)))
            if reached_end and not reached_flops:
                parity = reached_end[0]
                break
            if len(reached_flops) != 1 or reached_end:
                faults.append("chain %d reaches %d SI pins and %d ends after %d flops"
                              % (chain, len(reached_flops), len(reached_end), len(flops)))
                flops = None
                break
            name, parity = reached_flops[0]
            flops.append(name)
            if len(flops) > len(instances):
                faults.append("chain %d loops" % chain)
                flops = None
                break
            output = outputs[name][1].get("QN")
            if output is None:
                faults.append("chain %d ends at %s, whose QN is open" % (chain, name))
                flops = None
                break
            net = nets.find(output)
            parity ^= 1
        chains.append(None if flops is None else (len(flops), parity, flops))
    return chains, faults


# SIMULATION
# Lines 'SHIFT cycle scan_in scan_out', with bit 0 last.
def read_shifts(path, chain_count):
    inputs = []
    outputs = []
    done = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SHIFT DONE"):
                done = True
            elif line.startswith("SHIFT "):
                fields = line.split()
                if len(fields) != 4 or int(fields[1]) != len(inputs) or len(fields[2]) != chain_count \
                        or len(fields[3]) != chain_count:
                    raise SystemExit("FAIL scan: unread simulation line: " + line.strip())
                inputs.append(fields[2][::-1])
                outputs.append(fields[3][::-1])
    return inputs, outputs, done


def arrivals(inputs, outputs, chain, delay, parity):
    misses = 0
    for cycle in range(delay, len(outputs)):
        expected = str(int(inputs[cycle - delay][chain]) ^ parity)
        if outputs[cycle][chain] != expected:
            misses += 1
    return misses


def measured_delay(inputs, outputs, chain):
    for delay in range(1, len(outputs) - EXTRA_CYCLES // 2):
        for parity in (0, 1):
            if arrivals(inputs, outputs, chain, delay, parity) == 0:
                return delay, parity
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--links", required=True)
    parser.add_argument("simulator", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist)
    nets = Nets(aliases)
    with open(args.netlist) as handle:
        header = handle.read(200000)
    widths = dict((name, int(high) + 1) for high, name in
                  re.findall(r"output\s+\[(\d+):0\]\s+(scan_out|phy_tx_valid)\s*;", header))
    if len(widths) != 2:
        raise SystemExit("FAIL scan: no scan_out or phy_tx_valid bus in " + args.netlist)
    chain_count = widths["scan_out"]
    with open(args.links, "w") as handle:
        handle.write("`define CHECK_LINKS %d\n" % widths["phy_tx_valid"])

    chains, faults = trace_chains(instances, nets, chain_count)
    if chain_count != 2 * widths["phy_tx_valid"] + 2:
        faults.append("%d chains for %d links" % (chain_count, widths["phy_tx_valid"]))
    scan_flops = [name for master, name, pins in instances if SCAN_FLOP.match(master)]
    on_chains = [flop for chain in chains if chain for flop in chain[2]]
    if len(set(on_chains)) != len(on_chains):
        faults.append("%d flops stand on more than one chain" % (len(on_chains) - len(set(on_chains))))
    if len(set(on_chains)) != len(scan_flops):
        faults.append("%d of %d scan flops on no traced chain" % (len(scan_flops) - len(set(on_chains)), len(scan_flops)))
    with open(args.chains, "w") as listing:
        for index, chain in enumerate(chains):
            for flop in (chain[2] if chain else []):
                listing.write("%d %s\n" % (index, flop))

    longest = max([chain[0] for chain in chains if chain] + [0])
    cycles = longest + EXTRA_CYCLES
    command = args.simulator[1:] if args.simulator[:1] == ["--"] else args.simulator
    with open(args.log, "w") as log:
        try:
            status = subprocess.run(command + ["+cycles=%d" % cycles], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=1200).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    inputs, outputs, done = read_shifts(args.log, chain_count)
    if status != 0 or not done or len(outputs) != cycles:
        faults.append("simulation ended with %s after %d of %d cycles" % (status, len(outputs), cycles))

    # VERDICT
    failed = 0
    for index, chain in enumerate(chains):
        delay, parity = measured_delay(inputs, outputs, index) if len(outputs) == cycles else (None, None)
        if delay is None:
            seen = "no arrival seen"
        else:
            seen = "arrives after %d cycles%s" % (delay, ", inverted" if parity else "")
        if chain is None:
            print("chain %d not traced: %s, FAIL" % (index, seen))
            failed += 1
            continue
        length, expected_parity, flops = chain
        misses = arrivals(inputs, outputs, index, length, expected_parity) if len(outputs) == cycles else cycles
        ok = misses == 0
        failed += 0 if ok else 1
        print("chain %d length %d %s: %s, %d misses%s" % (index, length, "inverting" if expected_parity else "in phase",
                                                          seen, misses, "" if ok else ", FAIL"))
    for fault in faults:
        print("fault: " + fault)
    print("FIGURE scan_chains_failed %d of %d" % (failed, chain_count))
    print("FIGURE scan_longest_chain %d" % longest)
    print("FIGURE scan_flops_on_chains %d of %d" % (len(set(on_chains)), len(scan_flops)))
    if failed or faults:
        print("FAIL scan: %d chains failed, %d faults" % (failed, len(faults)))
        return 1
    print("PASS scan: every chain shifts in %d cycles or fewer" % longest)
    return 0


if __name__ == "__main__":
    sys.exit(main())
