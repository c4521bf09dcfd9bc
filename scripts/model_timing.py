#!/usr/bin/env python3
"""Partition pin slack with the Liberty model against flat timing.

Usage: scripts/model_timing.py [--flat PORTS_CSV] [--no-spef] [--no-top-tree]
           [--liberty FILE] [--top-netlist FILE] [--top-spef FILE]
           [--top-sdc FILE] [--tolerance NS] [--timeout SECONDS] OUT_DIR

CORNER in a path stands for the corner's name (slow, fast).
"""
import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = {"slow": "setup", "fast": "hold"}


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def flat_figures(path, basis):
    """Flat slack of each (instance, port, corner) in function mode, setup at
    slow and hold at fast, the clock and held pins, and every pin, from
    ports.csv."""
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows:
        raise SystemExit(f"FAIL  model_timing: {path} has no rows")
    figures, untimed, ports = {}, set(), set()
    for row in rows:
        ports.add((row["context"], row["port"]))
        if row["basis"] != basis:
            raise SystemExit(f"FAIL  model_timing: {path} is timed on '{row['basis']}', the model run on '{basis}'")
        if row["mode"] == "func" and CHECKS.get(row["corner"]) == row["check"]:
            figures[(row["context"], row["port"], row["corner"])] = row["flat_slack_ns"]
        elif row["check"] in ("clock", "case"):
            untimed.add((row["context"], row["port"]))
    return figures, untimed, ports


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[1])
    parser.add_argument("out")
    parser.add_argument("--flat", default=os.path.join(ROOT, "build", "flat", "ports.csv"))
    parser.add_argument("--no-spef", action="store_true")
    parser.add_argument("--no-top-tree", action="store_true")
    parser.add_argument("--liberty")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--top-sdc")
    parser.add_argument("--tolerance", type=float, default=0.0)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each sta session")
    arguments = parser.parse_args()

    estimate = [text for flag, text in ((arguments.no_spef, "no parasitics"),
                                        (arguments.no_top_tree, "ideal top clock")) if flag]
    basis = f"ESTIMATE ({', '.join(estimate)})" if estimate else "extracted"
    if not os.path.isfile(arguments.flat):
        print(f"FAIL  model_timing: {arguments.flat} cannot be read")
        return 1
    flat, untimed, ports = flat_figures(arguments.flat, basis)

    # The flat tables must come from the top netlist and SPEFs timed here.
    with open(arguments.flat) as handle:
        timed = set(re.findall(r" ([0-9a-f]{12})[,.]", handle.readline()))
    top = [arguments.top_netlist or os.path.join(ROOT, "build", "priego_sde", "6_final.v")]
    if not arguments.no_spef:
        spef = arguments.top_spef or os.path.join(ROOT, "build", "priego_sde", "6_final_CORNER.spef")
        top += [spef.replace("CORNER", corner) for corner in CHECKS]
    for path in top:
        if not os.path.isfile(path):
            print(f"FAIL  model_timing: {path} cannot be read")
            return 1
        if checksum(path) not in timed:
            print(f"FAIL  model_timing: {arguments.flat} was not timed on {path}")
            return 1

    # MODEL SESSIONS
    # The top with each partition as its Liberty model, as sign-off times it,
    # one sta session for each corner.
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    environment = dict(os.environ, MODEL_OUT=out, MODEL_NO_SPEF=str(int(arguments.no_spef)),
                       MODEL_NO_TOP_TREE=str(int(arguments.no_top_tree)),
                       MODEL_REFERENCES=os.path.join(os.path.dirname(os.path.abspath(arguments.flat)), "references.tsv"))
    for name, value in (("MODEL_LIBERTY", arguments.liberty), ("MODEL_TOP_NETLIST", arguments.top_netlist),
                        ("MODEL_TOP_SPEF", arguments.top_spef), ("MODEL_TOP_SDC", arguments.top_sdc)):
        if value:
            environment[name] = os.path.abspath(value)
    sessions = {}
    for corner in CHECKS:
        log = open(os.path.join(out, f"model_{corner}.log"), "w")
        sessions[corner] = (subprocess.Popen(["sta", "-no_splash", "-threads", "1", "-exit", "scripts/model_timing.tcl"],
                                             cwd=ROOT, env=dict(environment, MODEL_CORNER=corner),
                                             stdout=log, stderr=subprocess.STDOUT), log)
    broken = []
    for corner, (process, log) in sessions.items():
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            status = "a time-out"
        log.close()
        if status != 0:
            with open(log.name) as handle:
                reasons = [line.strip() for line in handle if line.startswith(("FAIL", "Error"))]
            broken.append(f"{corner} stopped with {status}: {reasons[-1] if reasons else 'see ' + log.name}")
    if broken:
        print(f"FAIL  model_timing: {'; '.join(broken)}")
        return 1

    # COMPARISON
    # A positive difference is the model's optimism. A port that flat timing
    # leaves unconstrained but the model times is listed apart; one that the
    # model leaves unconstrained but flat timing times counts as optimistic.
    rows = []
    for corner, check in CHECKS.items():
        with open(os.path.join(out, f"model_{corner}.tsv"), newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["check"] != check or (row["context"], row["port"]) in untimed:
                    continue
                # The model's supply pins are no ports of the netlist.
                if (row["context"], row["port"]) not in ports and row["model_slack_ns"] == "unconstrained":
                    continue
                key = (row["context"], row["port"], corner)
                if key not in flat:
                    print(f"FAIL  model_timing: {row['context']}/{row['port']} has no {check} row at {corner} in {arguments.flat}")
                    return 1
                rows.append((key, check, row["direction"], row["model_slack_ns"], flat.pop(key)))
    if flat:
        missing = sorted(f"{context}/{port} {corner}" for context, port, corner in flat)
        print(f"FAIL  model_timing: {len(missing)} flat rows have no model pin, as {', '.join(missing[:5])}")
        return 1

    table = [["context", "port", "direction", "corner", "check", "model_slack_ns", "flat_slack_ns", "difference_ns", "verdict"]]
    optimistic, model_only, compared = [], [], []
    for (context, port, corner), check, direction, model, figure in rows:
        numbers = [value not in ("unconstrained", "-", "") for value in (model, figure)]
        if all(numbers):
            difference = float(model) - float(figure)
            verdict = "optimistic" if difference > arguments.tolerance + 5e-4 else "ok"
            compared.append((abs(difference), difference, context, port, corner))
        elif numbers[0]:
            difference, verdict = None, "model only"
            model_only.append(f"{context}/{port} {corner}")
        elif numbers[1]:
            difference, verdict = None, "optimistic"
        else:
            difference, verdict = None, "neither"
        if verdict == "optimistic":
            optimistic.append((difference, context, port, corner, check))
        table.append([context, port, direction, corner, check, model, figure,
                      "-" if difference is None else f"{difference:.3f}", verdict])
    with open(os.path.join(out, "model_ports.csv"), "w", newline="") as handle:
        csv.writer(handle).writerows(table)
    if not compared:
        print("FAIL  model_timing: no port has a slack in both the model and flat timing")
        return 1

    lines = [f"{basis} model against {arguments.flat}: {len(compared)} pin figures compared, "
             f"{len(model_only)} timed by the model only"]
    size, difference, context, port, corner = max(compared)
    lines.append(f"{basis} largest difference {difference:+.3f} ns at {context}/{port} ({CHECKS[corner]}, {corner})")
    for label, pick in (("optimism", max), ("pessimism", min)):
        size, difference, context, port, corner = pick(compared, key=lambda item: item[1])
        lines.append(f"{basis} largest {label} {difference:+.3f} ns at {context}/{port} ({CHECKS[corner]}, {corner})")
    for difference, context, port, corner, check in sorted(optimistic, key=lambda item: -(item[0] or 1e9)):
        amount = "unconstrained in the model" if difference is None else f"by {difference:.3f} ns"
        lines.append(f"{basis} optimistic {amount}: {context}/{port} ({check}, {corner})")
    verdict = f"FAIL  model_timing: the model is optimistic at {len(optimistic)} pins" if optimistic else \
        "model_timing: the model is nowhere optimistic"
    lines.append(f"{verdict} (tolerance {arguments.tolerance:.3f} ns), table in {os.path.join(out, 'model_ports.csv')}")
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    body = lines[:-1]
    shown = body[:22] + ([f"{basis} and {len(body) - 22} more optimistic pins in {os.path.join(out, 'summary.txt')}"]
                         if len(body) > 22 else []) + lines[-1:]
    print("\n".join(shown))
    return 1 if optimistic else 0


if __name__ == "__main__":
    sys.exit(main())
