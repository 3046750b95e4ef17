#!/usr/bin/env python3
"""Four-state reset of a level's netlist: no control output stays unknown after reset."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gate_netlist as gn

# Control outputs must be known once reset is released. A data bus may be unknown only
# while its valid is low; with a valid of several bits, bit k qualifies the k-th group.
OUTPUTS = {
    "afc_slice": {
        "control": ["chip_valid", "sts_rvalid", "sts_overrun"],
        "data": [("chip_data", "chip_valid"), ("sts_rdata", "sts_rvalid")],
    },
    "afc_loop": {
        "control": ["frq_valid", "sts_restart_done", "sts_overflow", "sts_range", "sts_discard"],
        "data": [("frq_user", "frq_valid"), ("frq_word", "frq_valid"), ("frq_old", "frq_valid"),
                 ("frq_restart", "frq_valid")],
    },
    "afc_top": {
        "control": ["chip_valid", "ring_out_valid"],
        "data": [("chip_data", "chip_valid"), ("ring_out_data", "ring_out_valid")],
    },
}
SHIFT_ONLY = ["scan_out"]

# Clocks and minimum reset lengths from the specification, section Resets
CLOCK_NS = {"core_clk": 0.8888, "ring_clk": 20.0}
RESET_CYCLES = {"core_rst_n": ("core_clk", 144), "ring_rst_n": ("ring_clk", 4)}
AFTER_RESET_CYCLES = 400

# Inputs held at a known value; the rest are unknown
STATIC_INPUTS = {"cfg_kp": 0, "cfg_ki": 3, "cfg_squelch": 0, "scan_en": 0, "test_mode": 0, "scan_in": 0}


class BenchError(Exception):
    pass


def width(module, port):
    return len(module.port_bits(port))


def write_bench(module, level, path):
    outputs = OUTPUTS[level]
    checked = set(outputs["control"]) | {data for data, _ in outputs["data"]} | set(SHIFT_ONLY)
    unlisted = [port for port in module.ports if module.directions[port] == "output" and port not in checked]
    if unlisted:
        raise BenchError("outputs with no rule: %s" % ", ".join(unlisted))

    clocks = [port for port in module.ports if port in CLOCK_NS]
    resets = [port for port in module.ports if port in RESET_CYCLES]
    if "core_clk" not in clocks or "core_rst_n" not in resets:
        raise BenchError("%s has no core_clk or core_rst_n" % module.name)

    lines = ["`timescale 1ns/1ps", "", "module reset_x_tb;", ""]
    for clock in clocks:
        lines.append("  logic %s = 1'b0;" % clock)
    for reset in resets:
        lines.append("  logic %s = 1'b0;" % reset)
    lines.append("  logic released = 1'b0;")
    for port in module.ports:
        if module.directions[port] == "output":
            lines.append("  wire [%d:0] %s;" % (width(module, port) - 1, port))

    connections = []
    for port in module.ports:
        if port in clocks or port in resets or module.directions[port] == "output":
            connections.append(".%s(%s)" % (port, port))
        elif port.endswith("_valid"):
            connections.append(".%s('0)" % port)
        elif port in STATIC_INPUTS:
            connections.append(".%s(%d'd%d)" % (port, width(module, port), STATIC_INPUTS[port]))
        else:
            connections.append(".%s('x)" % port)
    lines += ["", "  %s dut (" % module.name, ",\n".join("    " + item for item in connections), "  );", ""]

    for clock in clocks:
        lines.append("  always #%g %s = ~%s;" % (CLOCK_NS[clock] / 2, clock, clock))
    lines.append("")

    # each reset is released on a falling edge of its own clock
    lines.append("  initial begin")
    lines.append("    fork")
    for reset in resets:
        clock, cycles = RESET_CYCLES[reset]
        lines.append("      begin")
        lines.append("        repeat (%d) @(posedge %s);" % (cycles, clock))
        lines.append("        @(negedge %s);" % clock)
        lines.append("        %s = 1'b1;" % reset)
        lines.append("      end")
    lines.append("    join")
    lines.append("    released = 1'b1;")
    lines.append("    repeat (%d) @(posedge core_clk);" % AFTER_RESET_CYCLES)
    lines.append("    @(negedge core_clk);")
    lines.append("    $display(\"RESETX DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")

    # one line a core cycle: controls as they are, and for each data bus the groups that
    # are unknown while their valid is not low
    fields = []
    values = []
    for port in outputs["control"]:
        fields.append("%s=%%b" % port)
        values.append(port)
    for data, valid in outputs["data"]:
        groups = width(module, valid)
        size = width(module, data) // groups
        if size * groups != width(module, data):
            raise BenchError("%s does not split into %d groups" % (data, groups))
        terms = ["$isunknown(%s[%d +: %d]) && %s[%d] !== 1'b0" % (data, size * group, size, valid, group)
                 for group in reversed(range(groups))]
        fields.append("%s=%%b" % data)
        values.append("{%s}" % ", ".join(terms))
    lines.append("  always @(negedge core_clk)")
    lines.append("    $display(\"RESETX %%0t %%b %s\", $realtime, released, %s);"
                 % (" ".join(fields), ", ".join(values)))
    lines += ["", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def check_log(log_path, level):
    outputs = OUTPUTS[level]
    errors = []
    released = 0
    known_at = None
    samples = 0
    done = False
    for line in open(log_path, errors="replace"):
        if line.strip() == "RESETX DONE":
            done = True
            continue
        match = re.match(r"\s*RESETX (\S+) ([01]) (.*)$", line)
        if not match:
            continue
        samples += 1
        values = dict(field.split("=", 1) for field in match.group(3).split())
        unknown = [port for port in outputs["control"] if re.search(r"[xXzZ]", values[port])]
        if not unknown and known_at is None:
            known_at = samples
        if match.group(2) != "1":
            continue
        released += 1
        for port in unknown:
            errors.append("%s is %s at %s ps, after reset" % (port, values[port], match.group(1)))
        for data, valid in outputs["data"]:
            if "1" in values[data]:
                errors.append("%s is unknown at %s ps while %s is not low (groups %s)"
                              % (data, match.group(1), valid, values[data]))
        if len(errors) > 10:
            break
    if not done and not errors:
        errors.append("the simulation did not finish")
    # the first and last samples race the release and the finish
    if released < AFTER_RESET_CYCLES - 2 and not errors:
        errors.append("only %d samples after reset" % released)
    return errors, known_at, released


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(OUTPUTS))
    parser.add_argument("netlist")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=NETLIST",
                        help="a partition's netlist, for the top")
    parser.add_argument("--models", nargs="*", default=[], help="own models of SRAMs and clock gates")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for the file list and {top} for the top")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", required=True, help="folder for the testbench and the log")
    args = parser.parse_args()

    partitions = [entry.split("=", 1) for entry in args.partition]
    for path in [args.netlist] + [path for _, path in partitions] + args.models:
        if not os.path.isfile(path):
            sys.exit("reset check: %s is missing" % path)
    os.makedirs(args.out, exist_ok=True)

    library = gn.CellLibrary(args.flow_home, args.models)
    cells = set()
    for name, path in partitions:
        module = gn.read_netlist(path).get(name)
        if module is None:
            sys.exit("reset check: %s holds no module %s" % (path, name))
        cells |= {instance.cell for instance in module.instances}
    module = gn.read_netlist(args.netlist).get(args.level)
    if module is None:
        sys.exit("reset check: %s holds no module %s" % (args.netlist, args.level))
    names = {name for name, _ in partitions}
    missing = {instance.cell for instance in module.instances
               if instance.cell in OUTPUTS and instance.cell not in names}
    if missing:
        sys.exit("reset check: the netlist instantiates %s; give its netlist with --partition"
                 % ", ".join(sorted(missing)))
    cells |= {instance.cell for instance in module.instances if instance.cell not in names}

    models = os.path.join(args.out, "cell_models.v")
    bench = os.path.join(args.out, "reset_x_tb.sv")
    try:
        library.write_models(cells, models)
        write_bench(module, args.level, bench)
    except (gn.NetlistError, BenchError) as error:
        sys.exit("reset check: %s" % error)
    files = [models] + args.models + [path for _, path in partitions] + [args.netlist, bench]
    status, log_path = gn.run_simulator(args.simulator, files, "reset_x_tb", args.out, "reset_x.log")

    errors, known_at, released = check_log(log_path, args.level)
    if status != 0:
        errors.append("the simulator exited with %d (%s)" % (status, log_path))
    for error in errors:
        print("FAIL " + error)
    if errors:
        print("RESET X FAIL: %s, %d errors" % (args.level, len(errors)))
        sys.exit(1)
    print("RESET X PASS: %s, controls known from core cycle %d, none unknown in %d cycles after reset"
          % (args.level, known_at, released))


if __name__ == "__main__":
    main()
