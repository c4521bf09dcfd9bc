#!/usr/bin/env python3
"""The top's Liberty model against the top's own timing at its ports.

Usage: scripts/top_model_check.py [--model FILE] [--odb FILE] [--spef FILE]
           [--partition-views DIR] [--sdc FILE] [--slews NS NS]
           [--tolerance NS] [--timeout SECONDS] OUT_DIR

CORNER in a path stands for the corner's name (slow, fast). Setup is checked
at slow and hold at fast, in function mode, each input at the transition that
the SDC's driver gives it and at the heavier ones of --slews, each clock at
its driver's transition, and each output's clock-to-output delay at the SDC's
load.
"""
import argparse
import csv
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import liberty_tables  # noqa: E402

CHECKS = {"slow": "setup", "fast": "hold"}
CONDITIONS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"), "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")


class Broken(Exception):
    pass


def read_tsv(path, columns):
    if not os.path.isfile(path):
        raise Broken(f"{path} was not written")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        if None in row or any(row.get(name) in (None, "") for name in columns):
            raise Broken(f"{path}: unparsed line {row}")
    return rows


def harness(model, path):
    """A netlist that joins a port of each of the model's pins to it."""
    library = liberty_tables.parse(model)
    cells = library.groups("cell")
    if len(cells) != 1:
        raise Broken(f"{model} has not exactly one cell")
    widths = {}
    for kind in library.groups("type"):
        values = {item[0]: item[1] for item in kind.items if isinstance(item, tuple)}
        widths[kind.args[0].strip('"')] = (int(values["bit_from"]), int(values["bit_to"]))
    ports = []
    for group in cells[0].groups():
        if group.kind == "bus":
            bits = widths.get((group.attribute("bus_type") or "").strip('"'))
            if bits is None or not group.groups("pin"):
                raise Broken(f"{model}: bus {group.args[0]} has no type or no pins")
            direction = group.attribute("direction") or group.groups("pin")[0].attribute("direction")
            ports.append((group.args[0].strip('"'), direction, f"[{bits[0]}:{bits[1]}] "))
        elif group.kind == "pin":
            ports.append((group.args[0].strip('"'), group.attribute("direction"), ""))
    ports = [port for port in ports if port[0] not in ("VDD", "VSS")]
    if not ports or any(direction not in ("input", "output") for _, direction, _ in ports):
        raise Broken(f"{model}: pins without a direction of input or output")
    name = cells[0].args[0].strip('"')
    lines = [f"module top_model_harness ({', '.join(port for port, _, _ in ports)});"]
    lines += [f"  {direction} {width}{port};" for port, direction, width in ports]
    lines.append(f"  {name} model ({', '.join(f'.{port}({port})' for port, _, _ in ports)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_sessions(phase, corners, environment, out, timeout):
    """One session a corner at once, each on one thread."""
    tool = ["sta", "-no_splash", "-threads", "1", "-exit"] if phase == "model" else \
        ["openroad", "-exit", "-no_init", "-threads", "1"]
    sessions = {}
    for corner in corners:
        log = open(os.path.join(out, f"{phase}_{corner}.log"), "w")
        sessions[corner] = (subprocess.Popen(tool + ["scripts/top_model_check.tcl"], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                             env=dict(environment[corner], CHECK_PHASE=phase)), log)
    broken = []
    for corner, (process, log) in sessions.items():
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = f"a time-out after {timeout} s"
        log.close()
        with open(log.name) as handle:
            text = handle.read()
        reasons = [line.strip() for line in text.splitlines() if line.startswith(("FAIL", "Error", "[ERROR"))]
        if status != 0 or reasons:
            broken.append(f"{phase} {corner} stopped with {status}: {reasons[-1] if reasons else 'see ' + log.name}")
    if broken:
        raise Broken("; ".join(broken))


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[1])
    parser.add_argument("out")
    parser.add_argument("--model", default="build/priego_sde/views/priego_sde_CORNER.lib")
    parser.add_argument("--odb", default="build/priego_sde/6_final.odb")
    parser.add_argument("--spef", default="build/priego_sde/6_final_CORNER.spef")
    parser.add_argument("--partition-views", default="build/sde_correlator/views")
    parser.add_argument("--sdc", default="constraints/priego_sde/func.sdc")
    parser.add_argument("--slews", nargs=2, type=float, default=[0.3, 0.8])
    parser.add_argument("--tolerance", type=float, default=0.02)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    try:
        return check(arguments, out)
    except (Broken, SystemExit) as error:
        text = str(error)
        print(text if text.startswith("FAIL") else f"FAIL  top_model_check: {text}")
        return 1
    except Exception as error:
        print(f"FAIL  top_model_check: stopped on {type(error).__name__}: {error}")
        return 1


def check(arguments, out):
    # FILES
    absolute = lambda path: os.path.abspath(os.path.join(ROOT, path))
    environment, files = {}, []
    for corner in CHECKS:
        conditions = CONDITIONS[corner]
        libraries = [f"{os.environ.get('FLOW_HOME', '')}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{conditions[0]}.lib"]
        libraries += [f"{os.environ.get('PDK_ROOT', '')}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{sram}_{conditions[1]}.lib" for sram in SRAMS]
        libraries.append(absolute(os.path.join(arguments.partition_views, f"sde_correlator_{corner}.lib")))
        model = absolute(arguments.model.replace("CORNER", corner))
        spef = absolute(arguments.spef.replace("CORNER", corner))
        files += libraries + [model, spef]
        environment[corner] = dict(os.environ, CHECK_CORNER=corner, CHECK_OUT=out, CHECK_SDC=absolute(arguments.sdc),
                                   CHECK_ODB=absolute(arguments.odb), CHECK_SPEF=spef, CHECK_LIBS=" ".join(libraries),
                                   CHECK_MODEL=model, CHECK_HARNESS=os.path.join(out, f"harness_{corner}.v"),
                                   CHECK_SLEWS=" ".join(f"{slew:g}" for slew in arguments.slews))
    files += [absolute(arguments.odb), absolute(arguments.sdc)]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise Broken(f"missing file {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
    for corner in CHECKS:
        harness(environment[corner]["CHECK_MODEL"], environment[corner]["CHECK_HARNESS"])

    # SESSIONS
    for phase in ("driver", "top", "model"):
        run_sessions(phase, CHECKS, environment, out, arguments.timeout)

    # COMPARISON
    # A positive difference is the model's optimism: a smaller setup or a
    # larger hold constraint than the top's own, an earlier latest or a later
    # earliest clock-to-output delay. A figure of the top's that the model
    # leaves unconstrained counts as optimistic.
    table = [["corner", "check", "kind", "port", "edge", "point", "slew_ns", "clock", "top_ns", "model_ns",
              "difference_ns", "verdict", "top_path_end", "note"]]
    compared, optimistic, listed = [], [], []
    for corner, check in CHECKS.items():
        top = read_tsv(os.path.join(out, f"top_{corner}.tsv"), ("kind", "port", "edge", "point", "clock", "value_ns"))
        model = read_tsv(os.path.join(out, f"model_{corner}.tsv"), ("kind", "port", "edge", "point", "value_ns"))
        figures = {(row["kind"], row["port"], row["edge"], row["point"]): row["value_ns"] for row in model}
        for row in top:
            if row["kind"] == "clock-period":
                continue
            key = (row["kind"], row["port"], row["edge"], row["point"])
            label = check if row["kind"] == "input" else ("latest" if corner == "slow" else "earliest") + " output"
            if row["value_ns"] == "-":
                figures.pop(key, None)
                listed.append(f"{row['port']} {row['edge']} ({label}, {corner}, {row['point']}): {row['note']} at {row['path_end']}")
                continue
            if key not in figures:
                raise Broken(f"the model session gives no figure for {' '.join(key)} at {corner}")
            own, figure = float(row["value_ns"]), figures.pop(key)
            if figure == "unconstrained":
                difference, verdict = None, "optimistic"
            else:
                sign = 1 if (row["kind"] == "input") == (check == "setup") else -1
                difference = sign * (own - float(figure))
                verdict = "optimistic" if difference > arguments.tolerance + 5e-4 else "ok"
                compared.append((difference, row["port"], row["edge"], row["point"], corner, label, row["path_end"], row["note"]))
            if verdict == "optimistic":
                optimistic.append((difference, row["port"], row["edge"], row["point"], corner, label))
            table.append([corner, check, row["kind"], row["port"], row["edge"], row["point"], row["slew_ns"], row["clock"],
                          row["value_ns"], figure, "-" if difference is None else f"{difference:.4f}", verdict,
                          row["path_end"], row["note"]])
        if figures:
            raise Broken(f"the model session gives {len(figures)} figures at {corner} that the top does not, as {' '.join(next(iter(figures)))}")
    with open(os.path.join(out, "top_model_ports.csv"), "w", newline="") as handle:
        csv.writer(handle).writerows(table)
    if not compared:
        raise Broken("no port figure in both the top and the model")

    # SUMMARY
    lines = [f"top model against the top at {len(compared)} port figures ({', '.join(f'{c} at {k}' for k, c in CHECKS.items())}), "
             f"{len(listed)} top figures not compared"]
    for kind in ("input", "output"):
        chosen = [item for item in compared if (item[5] in CHECKS.values()) == (kind == "input")]
        for name, pick in (("optimism", max), ("pessimism", min)):
            if chosen:
                difference, port, edge, point, corner, label, end, note = pick(chosen, key=lambda item: item[0])
                lines.append(f"largest {kind} {name} {difference:+.4f} ns at {port} {edge} ({label}, {corner}, input "
                             f"transition {point}), top path at {end}" + ("" if note == "-" else f", {note}"))
    for kind in sorted({item[5] for item in compared}):
        for corner in CHECKS:
            for point in ["driver"] + [f"{slew:g}" for slew in arguments.slews]:
                values = [item[0] for item in compared if item[5] == kind and item[4] == corner and item[3] == point]
                if values:
                    lines.append(f"{kind} at {corner}, input transition {point}: {len(values)} figures, "
                                 f"from {min(values):+.4f} to {max(values):+.4f} ns")
    lines += [f"not compared: {text}" for text in listed[:6]]
    if len(listed) > 6:
        lines.append(f"not compared: and {len(listed) - 6} more, in {os.path.join(out, 'top_model_ports.csv')}")
    for difference, port, edge, point, corner, label in sorted(optimistic, key=lambda item: -(item[0] or 1e9))[:20]:
        amount = "unconstrained in the model" if difference is None else f"by {difference:.4f} ns"
        lines.append(f"optimistic {amount}: {port} {edge} ({label}, {corner}, input transition {point})")
    bits = {(item[1], item[4]) for item in optimistic}
    verdict = f"FAIL  top_model_check: the model is optimistic at {len(bits)} port bits" if optimistic else \
        "top_model_check: the model is nowhere optimistic"
    lines.append(f"{verdict} (tolerance {arguments.tolerance:.3f} ns), table in {os.path.join(out, 'top_model_ports.csv')}")
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if optimistic else 0


if __name__ == "__main__":
    sys.exit(main())
