#!/usr/bin/env python3
"""Scan shift simulation of a layout's netlist, with a result for every chain."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_shift_tb.sv"
CHAINS = 16


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if line.startswith("chain "):
            chains.append({"clock": fields[2], "length": int(fields[3]), "flops": []})
        elif fields:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"chain {index} lists {len(chain['flops'])} flops but gives length {chain['length']}")
    if len(chains) != CHAINS:
        sys.exit(f"{path} has {len(chains)} chains, not {CHAINS}")
    return chains


def write_netlist(database, netlist, out):
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    command = shlex.split(os.environ["SCAN_ROUTER"]) + [str(script)]
    with open(out / "write_netlist.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"the router could not write the netlist, see {out / 'write_netlist.log'}")


def cut_chain(text, chains, where):
    chain, position = (int(value) for value in where.split(":"))
    flop = chains[chain]["flops"][position]
    plain = re.fullmatch(r"[A-Za-z_][\w$]*", flop)
    name = re.escape(flop) + r"\s" if plain else re.escape("\\" + flop + " ")
    pattern = re.compile(r"(\s" + name + r"\s*\([^;]*?\.SI\()[^)]*(\))")
    text, count = pattern.subn(r"\g<1>1'b0\g<2>", text, count=1)
    if count != 1:
        sys.exit(f"flop {flop} not found in the netlist")
    print(f"cut: SI of {flop} (chain {chain}, flop {position}) tied low")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--database", help="layout database to write the netlist from")
    source.add_argument("--netlist", help="netlist to simulate as it is")
    parser.add_argument("--chains", default="build/pnr/scan_chains.txt", help="chain report of the scan stage")
    parser.add_argument("--out", default="build/scan", help="build folder")
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob(str(ROOT / "models" / "*.sv"))),
                        help="simulation models of the macros")
    parser.add_argument("--cut", metavar="CHAIN:POSITION",
                        help="tie the scan input of one flop low in the simulated copy, to see the check fail")
    args = parser.parse_args()

    needed = ["FLOW_HOME", "SCAN_SIMULATOR"] + (["SCAN_ROUTER"] if args.database else [])
    for variable in needed:
        if not os.environ.get(variable):
            sys.exit(f"{variable} is not set; run through make scan-shift")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)

    # Netlist
    if args.database:
        netlist = out / "greenshank_pau.v"
        write_netlist(Path(args.database).resolve(), netlist.resolve(), out)
    else:
        netlist = Path(args.netlist)
    text = netlist.read_text()
    if args.cut:
        text = cut_chain(text, chains, args.cut)

    # The kit has Verilog models of its RVT cells alone. LVT and SLVT cells have the same
    # function, so the simulated copy takes the RVT names.
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
    simulated = out / "simulated.v"
    simulated.write_text(text)

    # Simulation
    cells = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = sorted(glob.glob(str(cells / "asap7sc7p5t_*_RVT_*.v"))) + [str(cells / "empty.v")]
    sources += args.models + [str(simulated), str(BENCH)]
    plusargs = [f"+length{index}={chain['length']}" for index, chain in enumerate(chains)]
    command = shlex.split(os.environ["SCAN_SIMULATOR"]) + sources + plusargs
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    log_path = out / "shift.log"
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    log = log_path.read_text()

    # Results
    results = dict(re.findall(r"^chain (\d+) length \d+: ((?:PASS|FAIL).*)$", log, flags=re.M))
    failed = 0
    for index, chain in enumerate(chains):
        result = results.get(str(index), "FAIL (no result)")
        failed += not result.startswith("PASS")
        print(f"chain {index:2} {chain['clock']:9} {chain['length']:5} flops  {result}")
    if status != 0 or failed or not re.search(r"^SCAN PASS$", log, flags=re.M):
        print(f"SCAN FAIL (simulator exit {status}, {failed} chains failed, log in {log_path})")
        return 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
