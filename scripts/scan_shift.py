#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a level's netlist in simulation."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gate_netlist as gn

PROJECT_ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CLOCKS = ("core_clk", "ring_clk")
HELD_HIGH = ("scan_en", "test_mode")
PERIOD_NS = 10.0


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.own_flops = []
        self.inverters = 0
        self.inverted = 0
        self.partitions = []


class Tracer:
    """Follows scan_in to scan_out through buffers, inverters, scan flops and partitions."""

    def __init__(self, module, library, partition_chains):
        self.module = module
        self.library = library
        self.partition_chains = partition_chains
        self.nets = gn.Nets(module)
        self.kinds = {}
        for instance in module.instances:
            if instance.cell not in self.kinds and instance.cell not in partition_chains:
                self.kinds[instance.cell] = library.kind(instance.cell)
        self.clock_of_net = {}

    def kind(self, instance):
        return self.kinds.get(instance.cell) or ("other", None, None)

    def sinks(self, start):
        """Chain elements fed by a net, through buffers and inverters."""
        found = []
        seen = set()
        pending = [(start, 0, 0)]
        while pending:
            net, inverted, inverters = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.nets.ports.get(net, []):
                if bit.startswith("scan_out["):
                    found.append(("port", bit, inverted, inverters))
            for instance, pin, index in self.nets.pins.get(net, []):
                if instance.cell in self.partition_chains:
                    if pin == "scan_in":
                        found.append(("partition", (instance, index), inverted, inverters))
                    continue
                kind, data, output = self.kind(instance)
                if kind == "scan" and pin == "SI":
                    found.append(("flop", instance, inverted, inverters))
                elif kind in ("buffer", "inverter") and pin == data:
                    step = 1 if kind == "inverter" else 0
                    for bit in instance.pins.get(output, []):
                        pending.append((self.nets.find(bit), inverted ^ step, inverters + step))
        return found

    def trace(self, index):
        chain = Chain(index)
        visited = set()
        net = self.nets.find("scan_in[%d]" % index)
        where = "scan_in[%d]" % index
        while True:
            found = self.sinks(net)
            if not found:
                raise ChainError("chain %d ends after %s with no scan input or scan_out" % (index, where))
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found[:4])
                raise ChainError("chain %d forks after %s into %s" % (index, where, names))
            kind, item, inverted, inverters = found[0]
            chain.inverted ^= inverted
            chain.inverters += inverters
            if kind == "port":
                if item != "scan_out[%d]" % index:
                    raise ChainError("chain %d ends at %s" % (index, item))
                return chain
            if kind == "flop":
                if item.name in visited:
                    raise ChainError("chain %d passes %s twice" % (index, item.name))
                visited.add(item.name)
                chain.flops += 1
                chain.inverted ^= 1
                chain.own_flops.append(item)
                outputs = item.pins.get("QN", [])
                if not outputs:
                    raise ChainError("chain %d: %s has no QN net" % (index, item.name))
                net = self.nets.find(outputs[0])
                where = item.name
                continue
            instance, bit = item
            inner = self.partition_chains[instance.cell].get(bit)
            if inner is None:
                raise ChainError("chain %d enters %s at scan_in[%d], which has no chain"
                                 % (index, instance.name, bit))
            if (instance.name, bit) in visited:
                raise ChainError("chain %d passes %s twice" % (index, instance.name))
            visited.add((instance.name, bit))
            chain.flops += inner.flops
            chain.inverted ^= inner.inverted
            chain.inverters += inner.inverters
            chain.partitions.append("%s chain %d" % (instance.name, bit))
            outputs = instance.pins.get("scan_out", [])
            position = len(outputs) - 1 - bit
            if position < 0 or not outputs[position]:
                raise ChainError("chain %d: %s has no scan_out[%d] net" % (index, instance.name, bit))
            net = self.nets.find(outputs[position])
            where = "%s scan_out[%d]" % (instance.name, bit)

    def clock(self, instance):
        """The clock port that reaches a flop, through buffers, inverters and clock gates."""
        net = self.nets.find(instance.pins["CLK"][0])
        path = []
        while net not in self.clock_of_net:
            path.append(net)
            ports = [bit for bit in self.nets.ports.get(net, []) if self.module.directions.get(bit) == "input"]
            if ports:
                self.clock_of_net[net] = ports[0]
                break
            driver = None
            for other, pin, _ in self.nets.pins.get(net, []):
                if self.library.directions(other.cell).get(pin) == "output":
                    driver = other
            if driver is None:
                raise ChainError("the clock of %s has no driver" % instance.name)
            kind, data, _ = self.kind(driver)
            if kind in ("buffer", "inverter"):
                net = self.nets.find(driver.pins[data][0])
            elif "CLK" in driver.pins and "GCLK" in driver.pins:
                net = self.nets.find(driver.pins["CLK"][0])
            else:
                raise ChainError("the clock of %s passes %s (%s)" % (instance.name, driver.name, driver.cell))
        for step in path:
            self.clock_of_net[step] = self.clock_of_net[net]
        return self.clock_of_net[net]


def describe(item):
    kind, value = item[0], item[1]
    if kind == "flop":
        return value.name
    if kind == "partition":
        return "%s scan_in[%d]" % (value[0].name, value[1])
    return value


def scan_ports(module):
    widths = {}
    for port in ("scan_in", "scan_out"):
        if port not in module.directions:
            raise ChainError("%s has no %s port" % (module.name, port))
        widths[port] = len(module.port_bits(port))
    if widths["scan_in"] != widths["scan_out"]:
        raise ChainError("%s has %d scan inputs and %d scan outputs"
                         % (module.name, widths["scan_in"], widths["scan_out"]))
    return widths["scan_in"]


def read_scan_chains(config):
    text = open(config).read().replace("\\\n", " ")
    match = re.search(r"^\s*(?:export\s+)?SCAN_CHAINS\s*\??=\s*(.*)$", text, flags=re.M)
    if not match:
        raise ChainError("%s sets no SCAN_CHAINS" % config)
    chains = {}
    for entry in match.group(1).split():
        clock, index = entry.split(":")
        chains[int(index)] = clock
    return chains


def trace_level(module, library, partition_chains, own_chains):
    tracer = Tracer(module, library, partition_chains)
    chains = {}
    errors = []
    count = scan_ports(module)
    for index in range(count):
        try:
            chains[index] = tracer.trace(index)
        except ChainError as error:
            errors.append(str(error))

    # a port for each chain of the settings and each chain of the partitions
    expected = len(own_chains) + sum(len(partition_chains[instance.cell]) for instance in module.instances
                                     if instance.cell in partition_chains)
    if count != expected:
        errors.append("%s has %d scan ports, where its own and its partitions' chains make %d"
                      % (module.name, count, expected))
    for index in sorted(own_chains):
        if index >= count:
            errors.append("%s: chain %d of SCAN_CHAINS has no scan port" % (module.name, index))

    # every scan flop but the spares is on a chain, and on the clock the settings give it
    on_chain = {flop.name for chain in chains.values() for flop in chain.own_flops}
    off_chain = [instance.name for instance in module.instances
                 if tracer.kind(instance)[0] == "scan"
                 and instance.name not in on_chain
                 and not instance.name.startswith("spare_")]
    if off_chain and not errors:
        errors.append("%s: %d scan flops are on no chain, such as %s"
                      % (module.name, len(off_chain), ", ".join(off_chain[:3])))
    for index, chain in sorted(chains.items()):
        if chain.own_flops and index not in own_chains:
            errors.append("%s: chain %d holds %d flops of its own, but SCAN_CHAINS does not list it"
                          % (module.name, index, len(chain.own_flops)))
            continue
        try:
            clocks = {tracer.clock(flop) for flop in chain.own_flops}
        except ChainError as error:
            errors.append("%s: chain %d: %s" % (module.name, index, error))
            continue
        wrong = clocks - {own_chains.get(index)}
        if wrong:
            errors.append("%s: chain %d is listed on %s but holds flops on %s"
                          % (module.name, index, own_chains.get(index), ", ".join(sorted(wrong))))
    return chains, errors


# Each chain shifts its own marker, so that a swap of two chains shows as well as a wrong length.
# The zeros that follow make every shift of the pattern, inverted or not, differ from it.
def pattern(index):
    return "0011" * 4 + "1" + format(index, "08b") + "1" + "0011" * 4


def write_bench(module, chains, cycles, path):
    count = len(chains)
    width = len(pattern(0))
    lines = ["`timescale 1ns/1ps",
             "",
             "module scan_shift_tb;",
             "",
             "  logic clock = 1'b0;",
             "  logic [%d:0] scan_in = '0;" % (count - 1),
             "  wire [%d:0] scan_out;" % (count - 1),
             "  logic [%d:0] patterns [%d];" % (width - 1, count),
             ""]
    connections = []
    for port in module.ports:
        if port in CLOCKS and module.directions[port] == "input":
            connections.append(".%s(clock)" % port)
        elif port in HELD_HIGH:
            connections.append(".%s(1'b1)" % port)
        elif port in ("scan_in", "scan_out"):
            connections.append(".%s(%s)" % (port, port))
        elif module.directions[port] == "input":
            connections.append(".%s('0)" % port)
        else:
            connections.append(".%s()" % port)
    lines.append("  %s dut (" % module.name)
    lines.append(",\n".join("    " + connection for connection in connections))
    lines += ["  );",
              "",
              "  always #%g clock = ~clock;" % (PERIOD_NS / 2),
              "",
              "  initial begin"]
    for index in range(count):
        lines.append("    patterns[%d] = %d'b%s;" % (index, width, pattern(index)))
    lines += ["    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles,
              "      @(negedge clock);",
              "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
              "      for (int chain = 0; chain < %d; chain++)" % count,
              "        scan_in[chain] = cycle < %d ? patterns[chain][%d - cycle] : 1'b0;" % (width, width - 1),
              "    end",
              "    $display(\"SHIFT DONE\");",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def expected_input(index, cycle):
    bits = pattern(index)
    return int(bits[cycle]) if 0 <= cycle < len(bits) else 0


def check_log(log_path, chains, cycles):
    samples = {}
    done = False
    for line in open(log_path, errors="replace"):
        match = re.match(r"\s*SHIFT (\d+) ([01xXzZ]+)\s*$", line)
        if match:
            samples[int(match.group(1))] = match.group(2)
        elif line.strip() == "SHIFT DONE":
            done = True
    errors = []
    if not done or len(samples) != cycles:
        return ["the simulation ended after %d of %d cycles" % (len(samples), cycles)]
    count = len(chains)
    for index, chain in sorted(chains.items()):
        for cycle in range(chain.flops, cycles):
            value = samples[cycle][count - 1 - index]
            expected = expected_input(index, cycle - chain.flops) ^ chain.inverted
            if value not in "01":
                errors.append("chain %d: scan_out is %s at cycle %d" % (index, value, cycle))
                break
            if int(value) != expected:
                errors.append("chain %d: scan_out is %s at cycle %d, %d shifts after bit %d went in, "
                              "where %d was expected" % (index, value, cycle, chain.flops,
                                                         cycle - chain.flops, expected))
                break
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=NETLIST",
                        help="a partition's netlist, for the top")
    parser.add_argument("--config", help="the level's flow settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--models", nargs="*", default=[], help="own models of SRAMs and clock gates")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for the file list and {top} for the top")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", required=True, help="folder for the testbench and the log")
    args = parser.parse_args()

    inputs = [args.netlist] + [entry.split("=", 1)[1] for entry in args.partition]
    for path in inputs + args.models:
        if not os.path.isfile(path):
            sys.exit("scan shift: %s is missing" % path)
    os.makedirs(args.out, exist_ok=True)
    config = args.config or os.path.join(PROJECT_ROOT, "flow", args.level, "config.mk")
    library = gn.CellLibrary(args.flow_home, args.models)

    errors = []
    partition_chains = {}
    partition_modules = {}
    cells = set()
    for entry in args.partition:
        name, path = entry.split("=", 1)
        module = gn.read_netlist(path).get(name)
        if module is None:
            sys.exit("scan shift: %s holds no module %s" % (path, name))
        partition_config = os.path.join(os.path.dirname(config), "..", name, "config.mk")
        chains, found = trace_level(module, library, {}, read_scan_chains(partition_config))
        errors += found
        partition_chains[name] = chains
        partition_modules[name] = module
        cells |= {instance.cell for instance in module.instances}

    module = gn.read_netlist(args.netlist).get(args.level)
    if module is None:
        sys.exit("scan shift: %s holds no module %s" % (args.netlist, args.level))
    missing = {instance.cell for instance in module.instances
               if instance.cell in ("afc_slice", "afc_loop") and instance.cell not in partition_chains}
    if missing:
        sys.exit("scan shift: the netlist instantiates %s; give its netlist with --partition"
                 % ", ".join(sorted(missing)))
    chains, found = trace_level(module, library, partition_chains, read_scan_chains(config))
    errors += found
    cells |= {instance.cell for instance in module.instances if instance.cell not in partition_chains}

    print("%-6s %8s %10s %9s  %s" % ("chain", "flops", "inverters", "inverted", "through"))
    for index, chain in sorted(chains.items()):
        through = ", ".join(chain.partitions) or "own flops"
        print("%-6d %8d %10d %9s  %s" % (index, chain.flops, chain.inverters,
                                         "yes" if chain.inverted else "no", through))
    if errors:
        for error in errors:
            print("FAIL " + error)
        print("SCAN SHIFT FAIL: %d chains traced, %d errors" % (len(chains), len(errors)))
        sys.exit(1)

    models = os.path.join(args.out, "cell_models.v")
    library.write_models(cells, models)
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    cycles = max(chain.flops for chain in chains.values()) + len(pattern(0)) + 8
    write_bench(module, chains, cycles, bench)
    files = [models] + args.models + [path for entry in args.partition for path in [entry.split("=", 1)[1]]]
    files += [args.netlist, bench]
    status, log_path = gn.run_simulator(args.simulator, files, "scan_shift_tb", args.out, "scan_shift.log")

    errors = check_log(log_path, chains, cycles)
    if status != 0:
        errors.append("the simulator exited with %d (%s)" % (status, log_path))
    for error in errors:
        print("FAIL " + error)
    if errors:
        print("SCAN SHIFT FAIL: %d chains, %d errors" % (len(chains), len(errors)))
        sys.exit(1)
    print("SCAN SHIFT PASS: %d chains, %d cycles, each pattern out after exactly its chain's length"
          % (len(chains), cycles))


if __name__ == "__main__":
    main()
