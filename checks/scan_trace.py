import re
import sys

from netlist import Netlist, NetlistError

CHAINS = 16


# flops from scan_in to scan_out in order, the inversion on the way, and what breaks the chain
def trace(netlist, loads, chain):
    # scan inputs and scan output ports fed by a net, through buffers and inverters
    def reached(net, inverted):
        found = [("port", port, inverted) for port in ports.get(net, [])]
        for name, pin in loads.get(net, []):
            cell, pins = netlist.instances[name]
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", name, inverted))
            elif re.match(r"(BUF|HB\d|INV|CKINV)", cell) and pin == "A" and pins.get("Y"):
                found += reached(netlist.find(pins["Y"][0]), inverted ^ cell.startswith(("INV", "CKINV")))
        return found

    ports = {}
    for port in netlist.ports:
        if port.startswith("scan_out["):
            ports.setdefault(netlist.find(port), []).append(port)
    flops = []
    seen = set()
    inverted = 0
    net = netlist.find(f"scan_in[{chain}]")
    while True:
        found = reached(net, inverted)
        if len(found) != 1:
            return flops, inverted, f"the scan net after {len(flops)} flops feeds {len(found)} scan inputs or ports"
        kind, name, inverted = found[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return flops, inverted, f"it ends on {name}"
            if not flops:
                return flops, inverted, "it holds no flop"
            return flops, inverted, None
        if name in seen:
            return flops, inverted, f"it loops at {name}"
        seen.add(name)
        flops.append(name)
        inverted ^= 1
        output = netlist.instances[name][1].get("QN")
        if not output:
            return flops, inverted, f"{name} has no output"
        net = netlist.find(output[0])


# one line a chain for the bench: length and inversion, length 0 for a broken chain
if __name__ == "__main__":
    try:
        netlist = Netlist(sys.argv[1])
    except (OSError, ValueError, IndexError, NetlistError) as error:
        sys.exit(f"FAIL  scan/trace: {sys.argv[1]}: {error}")
    loads = netlist.loads()
    with open(sys.argv[2], "w") as chains:
        for chain in range(CHAINS):
            flops, inverted, problem = trace(netlist, loads, chain)
            if problem:
                print(f"FAIL  scan/chain{chain}: {problem}")
                chains.write("0 0\n")
            else:
                print(f"trace scan/chain{chain}: {len(flops)} flops, {'inverted' if inverted else 'not inverted'}")
                chains.write(f"{len(flops)} {inverted}\n")
