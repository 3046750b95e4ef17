#!/usr/bin/env python3
"""Run each layout check on small layouts that it must pass or refuse."""

import argparse
import os
import shlex
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
UNITS = 1000
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054

BLOCK_LEF = """VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk
END blk
END LIBRARY
"""


def cell(kind, vt="L"):
    return f"{kind}_ASAP7_75t_{vt}"


def write_def(path, design, rows, components, nets=()):
    """rows: (x, y, sites, count) in um; components: (name, master, x, y); nets: (name, pins, use)."""
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", "DIEAREA ( 0 0 ) ( 200000 200000 ) ;"]
    for x, y, sites, count in rows:
        for index in range(count):
            orient = "FS" if index % 2 == 0 else "N"
            lines.append(f"ROW ROW_{len(lines)} asap7sc7p5t {round(x * UNITS)} {round((y + index * ROW_HEIGHT) * UNITS)}"
                         f" {orient} DO {sites} BY 1 STEP {round(SITE_WIDTH * UNITS)} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {round(x * UNITS)} {round(y * UNITS)} ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"NETS {len(nets)} ;")
    for name, pins, use in nets:
        lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + f" + USE {use} ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def cluster(index, x, y, vt="L", clock="clk"):
    """One spare cluster in a row from (x, y), with its tie, select and clock nets."""
    members = [("tie", "TIELOx1", 0.162), ("nand2", "NAND2x1", 0.324), ("nor2", "NOR2x1", 0.324),
               ("xor2", "XOR2x1", 0.648), ("inv", "INVx1", 0.162), ("mux2_inv", "INVx1", 0.162),
               ("mux2_ao22", "AO22x1", 0.486), ("flop", "SDFHx1", 1.35)]
    components = []
    for kind, master, width in members:
        components.append((f"spare_{index}_{kind}", cell(master, vt), x, y))
        x += width
    name = f"spare_{index}"
    low = [(f"{name}_tie", "L")]
    for kind, pins in (("nand2", "A B"), ("nor2", "A B"), ("xor2", "A B"), ("inv", "A"), ("mux2_inv", "A"),
                       ("mux2_ao22", "A1 A2 B2"), ("flop", "D SE SI")):
        low += [(f"{name}_{kind}", pin) for pin in pins.split()]
    nets = [(f"{name}_low", low, "SIGNAL"),
            (f"{name}_select_n", [(f"{name}_mux2_inv", "Y"), (f"{name}_mux2_ao22", "B1")], "SIGNAL"),
            (clock, [(f"{name}_flop", "CLK")], "CLOCK")]
    return components, nets


def merge_nets(nets):
    merged = {}
    for name, pins, use in nets:
        if name in merged:
            merged[name] = (name, merged[name][1] + pins, use)
        else:
            merged[name] = (name, list(pins), use)
    return list(merged.values())


def spef(design, nets):
    """A SPEF with one node a net, each pin joined to it by 10 ohm; nets: (name, cap in pF, [connections])."""
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "selftest"',
             '*PROGRAM "selftest"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
             "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for name, cap, connections in nets:
        lines += [f"*D_NET {name} {cap}", "*CONN"] + connections + ["*CAP", f"1 {name}:1 {cap}", "*RES"]
        for index, connection in enumerate(connections, 1):
            lines.append(f"{index} {name}:1 {connection.split()[1]} 10")
        lines += ["*END", ""]
    return "\n".join(lines) + "\n"


BLOCK_NETLIST = """module blk (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_L i1 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(n2), .QN(q));
endmodule
"""

TOP_NETLIST = """module top (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_a;
  wire mid;
  BUFx2_ASAP7_75t_L cb (.A(clk), .Y(clk_a));
  blk u_a (.clk(clk_a), .d(d), .q(mid));
  blk u_b (.clk(clk_a), .d(mid), .q(q));
endmodule
"""

BLOCK_NETS = [
    ("clk", 0.001, ["*P clk I", "*I r1:CLK I", "*I r2:CLK I"]),
    ("d", 0.001, ["*P d I", "*I r1:D I"]),
    ("n1", 0.001, ["*I r1:QN O", "*I i1:A I"]),
    ("n2", 0.001, ["*I i1:Y O", "*I r2:D I"]),
    ("q", 0.001, ["*I r2:QN O", "*P q O"]),
]


def top_nets(clock_cap=0.002, without=()):
    nets = [
        ("clk", 0.001, ["*P clk I", "*I cb:A I"]),
        ("clk_a", clock_cap, ["*I cb:Y O", "*I u_a:clk I", "*I u_b:clk I"]),
        ("d", 0.001, ["*P d I", "*I u_a:d I"]),
        ("mid", 0.001, ["*I u_a:q O", "*I u_b:d I"]),
        ("q", 0.001, ["*I u_b:q O", "*P q O"]),
    ]
    return [net for net in nets if net[0] not in without]


def constraints(period=500, output_delay=True, max_transition=None):
    lines = [f"create_clock -name clk -period {period} [get_ports clk]",
             "set_input_delay 80 -clock clk [get_ports d]"]
    if output_delay:
        lines.append("set_output_delay 0 -clock clk [get_ports q]")
    if max_transition is not None:
        lines.append(f"set_max_transition {max_transition} [current_design]")
    return "\n".join(lines) + "\n"


class Runner:
    def __init__(self, out):
        self.out = out
        self.failures = []
        self.count = 0

    def path(self, name, text=None):
        path = os.path.join(self.out, name)
        if text is not None:
            with open(path, "w") as stream:
                stream.write(text)
        return path

    def expect(self, label, command, status, texts, env=None):
        """Run command and require its exit status and some lines of its output."""
        self.count += 1
        result = subprocess.run(command, capture_output=True, text=True, env=env, cwd=self.out)
        output = result.stdout + result.stderr
        report = os.path.join(self.out, "timing", label, "report.txt")
        if os.path.exists(report):
            output += open(report).read()
        texts = [texts] if isinstance(texts, str) else texts
        missing = [text for text in texts if text not in output]
        passed = result.returncode == status and not missing
        print(f"{'ok  ' if passed else 'FAIL'} {label}: exit {result.returncode} (want {status}), "
              + (f"not seen: '{missing[0]}'" if missing else " and ".join(f"'{text}'" for text in texts) + " seen"))
        if not passed:
            self.failures.append(label)
            print("\n".join("    " + line for line in output.strip().splitlines()[-15:]))


def geometry_cases(run, lefs):
    python = [sys.executable]
    block_lef = run.path("blk.lef", BLOCK_LEF)
    all_lefs = lefs + [block_lef]
    row = [(0, 0, 370, 74)]

    # SLVT share: 1 of 4 passes, 2 of 3 misses; taps and fill are not counted
    write_def(run.path("slvt_good.def"), "level", row, [
        ("a", cell("NAND2x1", "SL"), 1, 1), ("b", cell("NAND2x1"), 2, 1), ("c", cell("INVx1"), 3, 1),
        ("d", cell("INVx1"), 4, 1), ("t", cell("TAPCELL", "SL"), 5, 1), ("f", cell("FILLER", "SL"), 6, 1)])
    write_def(run.path("slvt_bad.def"), "level", row, [
        ("a", cell("NAND2x1", "SL"), 1, 1), ("b", cell("NAND2x1", "SL"), 2, 1), ("c", cell("INVx1"), 3, 1)])
    slvt = python + [os.path.join(SCRIPTS, "check_slvt.py")]
    run.expect("slvt-good", slvt + [run.path("slvt_good.def"), "--lef"] + all_lefs, 0, "1 SLVT of 4 cells")
    run.expect("slvt-over", slvt + [run.path("slvt_bad.def"), "--lef"] + all_lefs, 1, "66.67% against 28% MISSED")

    # Flat count: 10 top cells and two partitions of 4 SLVT and 1 LVT cells
    write_def(run.path("slvt_top.def"), "top", row,
              [(f"c{index}", cell("INVx1"), 1 + index, 1) for index in range(10)]
              + [("u_a", "blk", 0, 5), ("u_b", "blk", 30, 5)])
    write_def(run.path("slvt_blk.def"), "blk", row,
              [(f"s{index}", cell("INVx1", "SL"), 1 + index, 1) for index in range(4)] + [("l", cell("INVx1"), 8, 1)])
    run.expect("slvt-flat", slvt + [run.path("slvt_top.def"), "--partition", run.path("slvt_blk.def"),
                                    "--lef"] + all_lefs, 1, "8 SLVT of 20 cells, 40.00% against 28% MISSED")
    run.expect("slvt-no-partition-layout", slvt + [run.path("slvt_top.def"), "--lef"] + all_lefs, 2,
               "no layout given for u_a")
    run.expect("slvt-missing-def", slvt + [run.path("nothing.def"), "--lef"] + all_lefs, 2, "cannot read")

    # Utilization: a 19.98 x 19.98 um core; 200 um2 of block and 0.4 of cells is 50.2%, with the fill left out
    write_def(run.path("util_good.def"), "level", row,
              [("u_a", "blk", 0, 0), ("a", cell("SDFHx1"), 1, 12), ("t", cell("TAPCELL"), 3, 12)]
              + [(f"f{index}", cell("DECAPx1"), 5, 12 + index * ROW_HEIGHT) for index in range(20)])
    write_def(run.path("util_bad.def"), "level", row,
              [("u_a", "blk", 0, 0)] + [(f"c{index}", cell("SDFHx1"), 1 + 1.5 * (index % 10),
                                         12 + (index // 10) * ROW_HEIGHT) for index in range(40)])
    utilization = python + [os.path.join(SCRIPTS, "check_utilization.py")]
    run.expect("utilization-good", utilization + [run.path("util_good.def"), "--limit", "52", "--lef"] + all_lefs,
               0, "utilization 50.20% against 52% met")
    run.expect("utilization-over", utilization + [run.path("util_bad.def"), "--limit", "52", "--lef"] + all_lefs,
               1, "against 52% MISSED")
    run.expect("utilization-band", utilization + [run.path("util_good.def"), "--min", "49.5", "--limit", "52",
               "--lef"] + all_lefs, 0, "utilization 50.20% against 49.5% to 52% met")
    run.expect("utilization-under", utilization + [run.path("util_good.def"), "--min", "51.5", "--limit", "52",
               "--lef"] + all_lefs, 1, "utilization 50.20% against 51.5% to 52% MISSED")

    # Channels: boxes of 20 x 10 um in a 60 x 20 um core
    core = [(0, 0, 1111, 74)]
    write_def(run.path("channels_good.def"), "top", core, [("u_a", "blk", 8, 8), ("u_b", "blk", 38, 8)])
    write_def(run.path("channels_bad.def"), "top", core, [("u_a", "blk", 6, 8), ("u_b", "blk", 38, 8)])
    write_def(run.path("channels_overlap.def"), "top", core, [("u_a", "blk", 8, 8), ("u_b", "blk", 20, 8)])
    channels = python + [os.path.join(SCRIPTS, "check_channels.py")]
    run.expect("channels-good", channels + [run.path("channels_good.def"), "--lef"] + all_lefs, 0,
               "widest channel 10.000 um against 10 um met")
    run.expect("channels-wide", channels + [run.path("channels_bad.def"), "--lef"] + all_lefs, 1,
               "12.000 um between u_a and u_b MISSED")
    run.expect("channels-overlap", channels + [run.path("channels_overlap.def"), "--lef"] + all_lefs, 1,
               "between u_a and u_b OVERLAP")

    # Hold cells: a chain of two to a scan input, one to a data input, one to a
    # port and a cell input at once
    hold_cells = [("f1", cell("SDFHx1"), 1, 1), ("f2", cell("SDFHx1"), 4, 1), ("g", cell("NAND2x1"), 8, 1),
                  ("hold0", cell("BUFx2"), 10, 1), ("hold1", cell("HB1xp67"), 11, 1),
                  ("hold2", cell("BUFx2"), 12, 1), ("hold3", cell("BUFx4"), 13, 1)]
    hold_nets = [("a", [("f1", "QN"), ("hold0", "A"), ("hold2", "A"), ("hold3", "A")], "SIGNAL"),
                 ("b", [("hold0", "Y"), ("hold1", "A")], "SIGNAL"),
                 ("c", [("hold1", "Y"), ("f2", "SI")], "SIGNAL"),
                 ("d", [("hold2", "Y"), ("f2", "D")], "SIGNAL"),
                 ("e", [("hold3", "Y"), ("PIN", "out"), ("g", "A")], "SIGNAL")]
    write_def(run.path("hold_good.def"), "level", row, hold_cells, hold_nets)
    write_def(run.path("hold_not_buffer.def"), "level", row,
              hold_cells + [("hold9", cell("NAND2x1"), 15, 1)], hold_nets)
    write_def(run.path("hold_unknown.def"), "level", row, hold_cells,
              hold_nets + [("z", [("hold3", "Y"), ("ghost", "A")], "SIGNAL")])
    with open(run.path("hold_good.def")) as stream:
        run.path("hold_unparsed.def", stream.read().replace("- hold2 BUFx2_ASAP7_75t_L", "- hold2"))
    hold = python + [os.path.join(SCRIPTS, "hold_cells.py")]
    run.expect("hold-cells-good", hold + [run.path("hold_good.def"), "--lef"] + all_lefs, 0,
               ["4 hold cells; scan 2, data 1, sram 0, port 0, other 0, mixed 1; 1 feed another hold cell",
                "chains (a chain's last cell drives no hold cell): 3; scan 1, data 1"])
    run.expect("hold-cells-not-buffer", hold + [run.path("hold_not_buffer.def"), "--lef"] + all_lefs, 1,
               "hold9 is a NAND2x1_ASAP7_75t_L, not a buffer")
    run.expect("hold-cells-unknown-cell", hold + [run.path("hold_unknown.def"), "--lef"] + all_lefs, 1,
               "connects ghost, which is not a component")
    run.expect("hold-cells-unparsed", hold + [run.path("hold_unparsed.def"), "--lef"] + all_lefs, 1,
               "hold-cells: FAIL")

    # Spares: one cluster at (10, 10) among ten cells; each fault alone
    wide = [(0, 0, 1111, 111)]
    def spare_layout(name, cells=None, drop=(), extra_nets=(), clock_use="CLOCK", rewire=None):
        components, nets = cluster(0, 10, 10)
        components = [component for component in components if component[0] not in drop]
        nets = [(net, [pin for pin in pins if pin[0] not in drop], clock_use if net == "clk" else use)
                for net, pins, use in nets]
        if rewire:
            nets = rewire(nets)
        cells = cells if cells is not None else [(f"c{index}", cell("NAND2x2"), 5 + index, 12) for index in range(10)]
        write_def(run.path(name), "level", wide, components + cells, merge_nets(nets + list(extra_nets)))
        return run.path(name)

    spares = python + [os.path.join(SCRIPTS, "check_spares.py")]
    run.expect("spares-good", spares + [spare_layout("spares_good.def"), "--lef"] + all_lefs, 0, "spares met")
    run.expect("spares-none", spares + [run.path("slvt_good.def"), "--lef"] + all_lefs, 1,
               "0 spare clusters")
    run.expect("spares-far-cell", spares + [spare_layout(
        "spares_far.def", cells=[("far", cell("NAND2x2"), 40, 10)]), "--lef"] + all_lefs, 1,
        "no nand2 within 20 um: 1")
    run.expect("spares-pair-broken", spares + [spare_layout(
        "spares_pair.def", drop=("spare_0_mux2_inv",)), "--lef"] + all_lefs, 1, "only spare_0_mux2_ao22")
    run.expect("spares-clock-off", spares + [spare_layout(
        "spares_clock.def", clock_use="SIGNAL"), "--lef"] + all_lefs, 1, "flop off the clock tree: 1")
    run.expect("spares-output-used", spares + [spare_layout(
        "spares_output.def", extra_nets=[("n1", [("spare_0_nand2", "Y"), ("c0", "A")], "SIGNAL")]),
        "--lef"] + all_lefs, 1, "spare_0_nand2/Y drives c0/A")
    run.expect("spares-input-floating", spares + [spare_layout(
        "spares_floating.def", rewire=lambda nets: [(net, [pin for pin in pins if pin != ("spare_0_xor2", "B")], use)
                                                   for net, pins, use in nets]),
        "--lef"] + all_lefs, 1, "spare_0_xor2/B is unconnected")
    run.expect("spares-area", spares + [spare_layout(
        "spares_area.def", cells=[(f"c{index}", cell("SDFHx1"), 5 + (index % 10) * 1.4, 12 + (index // 10) * ROW_HEIGHT)
                                  for index in range(200)]), "--lef"] + all_lefs, 1, "against 2% MISSED")


def route_cases(run):
    """The router's DRC reports: the last one present counts."""
    check = [sys.executable, os.path.join(SCRIPTS, "route_violations.py")]
    dirty = run.path("route_dirty.rpt", "violation type: Metal Spacing\n\tsrcs: net:a net:VSS\n"
                     "\tbbox = (1.0, 0.45) - (1.02, 0.51) on Layer M5\n")
    clean = run.path("route_clean.rpt", "")
    garbled = run.path("route_garbled.rpt", "Metal Spacing at 1.0 0.45\n")
    run.expect("route-clean-last", check + [dirty, clean], 0, "route_clean.rpt: 0 violations")
    run.expect("route-dirty-last", check + [clean, dirty, run.path("absent.rpt")], 1,
               ["route_dirty.rpt: 1 violations", "1 Metal Spacing"])
    run.expect("route-unreadable", check + [garbled], 2, "unreadable line")
    run.expect("route-no-report", check + [run.path("absent.rpt")], 2, "error: none of")


def timing_cases(run, pnr, libs):
    run.path("blk.v", BLOCK_NETLIST)
    run.path("top.v", TOP_NETLIST)
    run.path("blk.spef", spef("blk", BLOCK_NETS))
    run.path("top.spef", spef("top", top_nets()))
    run.path("top_without_mid.spef", spef("top", top_nets(without=("mid",))))
    run.path("top_heavy_clock.spef", spef("top", top_nets(clock_cap=2.0)))
    run.path("good.sdc", constraints())
    run.path("tight.sdc", constraints(period=40))
    run.path("open_output.sdc", constraints(output_delay=False))
    run.path("transition.sdc", constraints(max_transition=5))

    def timing(label, script, status, text, spef_file="top.spef", partitions="blk=blk.spef", sdc="good.sdc",
               netlists="blk.v top.v"):
        env = dict(os.environ, TIMING_LEVEL="top", TIMING_MODE="func", TIMING_CORNER="slow",
                   TIMING_LIBS=" ".join(libs), TIMING_NETLISTS=netlists, TIMING_SPEF=spef_file,
                   TIMING_PARTITIONS=partitions, TIMING_SDC=sdc, TIMING_OUT=os.path.join("timing", label))
        run.expect(label, shlex.split(pnr) + ["-exit", "-no_splash", "-threads", "1",
                                              os.path.join(SCRIPTS, script)], status, text, env)

    timing("flat-good", "flat_timing.tcl", 0, "top func slow (flat, 2 partition instances): met")
    timing("flat-setup", "flat_timing.tcl", 1, ["setup WNS -", "MISSED, setup slack"], sdc="tight.sdc")
    timing("flat-no-partition-parasitics", "flat_timing.tcl", 1, "drivers without parasitics", partitions="")
    timing("flat-top-net-missing", "flat_timing.tcl", 1, "annotated in part: u_a/r2/QN",
           spef_file="top_without_mid.spef")
    timing("flat-unconstrained", "flat_timing.tcl", 1, "unexplained: q", sdc="open_output.sdc")
    timing("flat-missing-spef", "flat_timing.tcl", 2, "missing input", partitions="blk=nothing.spef")
    timing("flat-missing-netlist", "flat_timing.tcl", 2, "top does not link", netlists="top.v")
    timing("slew-good", "clock_slew.tcl", 0, "clock-pin slew met")
    timing("slew-liberty", "clock_slew.tcl", 1, ["as the constraints set no limit", "clock-pin slew MISSED"],
           spef_file="top_heavy_clock.spef")
    timing("slew-constraints", "clock_slew.tcl", 1, ["the lower of the constraints' 5", "clock-pin slew MISSED"],
           sdc="transition.sdc")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the layouts and reports")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--pnr", help="the layout executable, for the timing checks")
    parser.add_argument("--libs", nargs="*", default=[], help="slow-corner Liberty files")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    run = Runner(os.path.abspath(args.out))
    lefs = [os.path.abspath(path) for path in args.lef]
    geometry_cases(run, lefs)
    route_cases(run)
    if args.pnr:
        timing_cases(run, args.pnr, [os.path.abspath(path) for path in args.libs])
    else:
        run.failures.append("timing checks (no layout executable given)")
        print("FAIL timing checks: no layout executable given, so they did not run")
    print(f"{run.count - len(run.failures)} of {run.count} cases as expected"
          + (f"; not as expected: {', '.join(run.failures)}" if run.failures else ""))
    return 1 if run.failures else 0


if __name__ == "__main__":
    sys.exit(main())
