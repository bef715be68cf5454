#!/usr/bin/env python3
"""Time each timing model in a wrapper, with the stand-alone constraints'
clocks and port delays, and hold its port slacks to the block's own, timed
from the netlist and SPEF under the same constraints.

Tolerance: a model's port slack must be within 1.0 ps of the block's. The
model stores the block's paths as tables over the port's slew and load,
which read within a few tenths of a picosecond at the constraints' own
slews and loads. Ports timed against a divided clock forwarded on a port
(the tap port against tap_clk) may read up to 40.0 ps worse: the launch and
the forwarded clock share the block's clock trunk, whose reconvergence
credit the timer takes inside the block but not across the model's two
separate arcs. That credit is the derate spread (0.95 to 1.05) on the shared
part of the two clock paths, so it is less than 10% of the forwarded clock's
latency at its port, which is under 400 ps at SS (12.5 ps read at SS on
route-7, 26.5 ps on route-14, whose gated trunk is longer). Clock ports, ports held by case
analysis and ports bounded with set_max_delay -ignore_clock_latency are
listed and not compared. The model has no arcs for a held port, and it folds
the clock insertion into its arcs, which -ignore_clock_latency cannot take
out again.
"""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_sessions import CORNERS, MODES, Unmeasured, read_result, run_sessions  # noqa: E402


def write_wrapper(netlist, path):
    """A top that holds the block, port for port."""
    header = []
    with open(netlist) as handle:
        for line in handle:
            if not line.startswith("module") and re.match(r"\s*(wire\b|endmodule\b|[A-Za-z_]\w*\s+\S+\s*\()", line):
                break
            header.append(line)
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);", "".join(header), re.M)
    if not declarations:
        raise Unmeasured(f"no ports found in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module bpp_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append("  bpp u_bpp (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return names


def wrapper_constraints(text):
    """The stand-alone constraints as they apply to the model: clocks on
    ports only, and no driver, since the model was written without one."""
    clock_ports = dict(re.findall(r"^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]", text, re.M))
    out = []
    divided = []
    for line in text.splitlines():
        if line.startswith("set_driving_cell"):
            continue

        # The SRAM derates are inside the model's arcs already.
        if line.startswith("set_timing_derate") and "get_lib_cells" in line:
            continue
        if line.startswith("create_generated_clock"):
            if re.search(r"\[get_pins \{[^}]*\}\]$", line):
                continue
            master = re.search(r"-master_clock (\S+)", line).group(1)
            name = re.search(r"-name (\S+)", line).group(1)
            line = re.sub(r"-source \[get_pins \{[^}]*\}\]", f"-source [get_ports {{{clock_ports[master]}}}]", line)
            edges = re.search(r"-edges \{(\d+) \d+ (\d+)\}", line)
            if edges:
                divided.append((master, name, (int(edges.group(2)) - int(edges.group(1))) // 2))
        if line.startswith("set_propagated_clock"):
            # The model launches and captures the divided clock's ports on
            # the master's edges, so move its paths to the divided edges.
            for master, name, ratio in divided:
                out.append(f"# {name} divides {master} by {ratio} inside the block")
                out.append(f"set_multicycle_path -setup -start {ratio} -from [get_clocks {master}] -to [get_clocks {name}]")
                out.append(f"set_multicycle_path -hold -start {ratio - 1} -from [get_clocks {master}] -to [get_clocks {name}]")
                out.append(f"set_multicycle_path -setup -end {ratio} -from [get_clocks {name}] -to [get_clocks {master}]")
                out.append(f"set_multicycle_path -hold -end {ratio - 1} -from [get_clocks {name}] -to [get_clocks {master}]")
        out.append(line)
    return "\n".join(out) + "\n"


def port_pattern(pattern):
    """A regular expression for a get_ports pattern."""
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


def forwarded_ports(text):
    """Ports whose delays count from a divided clock on a port."""
    clocks = re.findall(r"^create_generated_clock -name (\S+) .*-edges .*\[get_ports \{\S+\}\]$", text, re.M)
    patterns = []
    for clock in clocks:
        for ports in re.findall(rf"^set_(?:input|output)_delay -clock {clock} .*\[get_ports \{{([^}}]*)\}}\]", text, re.M):
            patterns += [port_pattern(port) for port in ports.split()]
    return patterns


def skipped_ports(text):
    """{port: reason} of the ports that are not compared."""
    skipped = {}
    for port in re.findall(r"^set_case_analysis \S+ \[get_ports \{(\S+)\}\]", text, re.M):
        skipped[port] = "case analysis"
    for port in re.findall(r"^create_(?:generated_)?clock .*\[get_ports \{(\S+)\}\]", text, re.M):
        skipped[port] = "clock port"
    for ports in re.findall(r"^set_max_delay -ignore_clock_latency .*-from \[get_ports \{([^}]*)\}\]", text, re.M):
        for port in ports.split():
            skipped[port] = "set_max_delay -ignore_clock_latency"
    return skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--router", required=True, help="command that runs a timing script on the netlist")
    parser.add_argument("--sta", required=True, help="command that runs a timing script on the wrapper")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--liberty-dir", help="models to check, the hand-off's own by default")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps, either way")
    parser.add_argument("--forwarded-worse", type=float, default=40.0,
                        help="ps that a port on a forwarded divided clock may read worse")
    args = parser.parse_args()

    handoff = Path(args.handoff).resolve()
    liberty_dir = Path(args.liberty_dir).resolve() if args.liberty_dir else handoff / "liberty"
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        netlist = handoff / "netlist" / "bpp.v"
        write_wrapper(netlist, work / "wrapper.v")
        sessions = []
        skipped = {}
        forwarded = {}
        for mode in MODES:
            for corner in CORNERS:
                name = f"{mode}_{corner}"
                standalone = handoff / "sdc" / f"bpp_{name}.sdc"
                model = liberty_dir / f"bpp_{name}.lib"
                for path in (standalone, model):
                    if not path.is_file():
                        raise Unmeasured(f"{path} not found")
                text = standalone.read_text()
                skipped[name] = skipped_ports(text)
                forwarded[name] = forwarded_ports(text)
                block_sdc = work / f"block_{name}.sdc"
                block_sdc.write_text("".join(line + "\n" for line in text.splitlines()
                                             if not line.startswith("set_driving_cell")))
                wrapper_sdc = work / f"wrapper_{name}.sdc"
                wrapper_sdc.write_text(wrapper_constraints(text))
                sessions.append((f"block {name}", args.router,
                                 {"CORNER": corner, "NETLIST": str(netlist), "SDC_FILE": str(block_sdc),
                                  "SPEF_FILE": str(handoff / "spef" / f"bpp_{corner}.spef")},
                                 work / f"block_{name}.log", work / f"block_{name}.tsv"))
                sessions.append((f"model {name}", args.sta,
                                 {"CORNER": corner, "MODEL": str(model), "WRAPPER": str(work / "wrapper.v"),
                                  "SDC_FILE": str(wrapper_sdc)},
                                 work / f"model_{name}.log", work / f"model_{name}.tsv"))
        failed = run_sessions(sessions, args.jobs)
        if failed:
            raise Unmeasured(f"sessions failed: {', '.join(failed)}")
        results = {}
        for mode in MODES:
            for corner in CORNERS:
                for kind in ("block", "model"):
                    results[(kind, mode, corner)] = read_result(work / f"{kind}_{mode}_{corner}.tsv")[1]
    except (Unmeasured, OSError, ValueError, KeyError, AttributeError) as error:
        print(f"HANDOFF MODEL FAIL: {error}")
        return 1

    misses = 0
    print(f"model minus block, ps (within {args.tolerance}, or {args.forwarded_worse} worse on a forwarded clock)")
    print(f"{'mode':6} {'corner':6} {'ports':>5} {'setup':>17} {'hold':>17}  worst port")
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            block = results[("block", mode, corner)]
            model = results[("model", mode, corner)]
            if set(block) != set(model):
                print(f"{name}: the block and the wrapper list different ports")
                misses += 1
                continue
            spread = {"setup": [0.0, 0.0], "hold": [0.0, 0.0]}
            worst = (0.0, "")
            compared = 0
            for port in sorted(block):
                if port in skipped[name]:
                    continue
                compared += 1
                worse = args.forwarded_worse if any(pattern.match(port) for pattern in forwarded[name]) else args.tolerance
                for index, check in ((1, "setup"), (2, "hold")):
                    block_slack, model_slack = block[port][index], model[port][index]
                    if math.isinf(block_slack) and math.isinf(model_slack):
                        continue
                    difference = model_slack - block_slack
                    if not math.isfinite(difference) or difference > args.tolerance or difference < -worse:
                        misses += 1
                        print(f"  MISS {name} {port} {check}: model {model_slack:.2f}, block {block_slack:.2f}")
                        continue
                    spread[check][0] = min(spread[check][0], difference)
                    spread[check][1] = max(spread[check][1], difference)
                    if abs(difference) > abs(worst[0]):
                        worst = (difference, f"{port} {check}")
            print(f"{mode:6} {corner:6} {compared:5} {spread['setup'][0]:+8.2f} {spread['setup'][1]:+8.2f} "
                  f"{spread['hold'][0]:+8.2f} {spread['hold'][1]:+8.2f}  {worst[1]} {worst[0]:+.2f}")
    for name in sorted(skipped):
        if skipped[name]:
            print(f"not compared in {name}: " + ", ".join(f"{port} ({reason})" for port, reason in sorted(skipped[name].items())))
            break
    if misses:
        print(f"HANDOFF MODEL FAIL: {misses} port slacks of the models out of bounds")
        return 1
    print(f"HANDOFF MODEL PASS: every compared port of the {len(MODES) * len(CORNERS)} models within bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
