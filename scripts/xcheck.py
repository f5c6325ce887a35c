#!/usr/bin/env python3
# Unknown control outputs after reset

import argparse
import os
import re
import shlex
import sys
from pathlib import Path

# Keep the shared helpers from leaving a bytecode folder in the checkout
sys.dont_write_bytecode = True
from scan_shift_sim import run_simulation, write_cells  # noqa: E402

OUTPUTS = ["s_axis_tready", "ahb_hreadyout", "ahb_hresp", "irq", "chan_valid", "chan_frame"]
REGIONAL_GATES = ["u_cg_ldc", "u_cg_bis", "u_cg_bank0", "u_cg_bank1", "u_cg_frame", "u_cg_mod"]
GATE_CELL = "sg13g2_slgcp_1"


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the design from unknown registers.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="folder of the RTL, one module a file")
    source.add_argument("--netlist", help="flat netlist of the design")
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    parser.add_argument("--sram", required=True, help="SRAM master name")
    parser.add_argument("--clock-gate-model", required=True)
    parser.add_argument("--testbench", default=str(Path(__file__).with_name("xcheck_tb.sv")))
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    simulate = os.environ.get("SIMULATE", "")
    if not simulate:
        sys.exit("xcheck: FAIL, SIMULATE names no simulator command")
    design = Path(args.rtl or args.netlist)
    if args.rtl and not (design / "percale_enc.sv").is_file():
        sys.exit(f"xcheck: FAIL, {design} holds no percale_enc.sv")
    for path in (args.clock_gate_model, args.testbench) + ((args.netlist,) if args.netlist else ()):
        if not Path(path).is_file():
            sys.exit(f"xcheck: FAIL, {path} is missing")

    # Write the file list
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sram = Path(args.kit) / "sg13g2_sram/verilog"
    lines = [str(sram / f"{args.sram}.v"), str(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
             str(Path(args.clock_gate_model).resolve()), str(Path(args.testbench).resolve())]
    if args.rtl:
        # Kit cells that the RTL instantiates, such as tie cells, come from the kit's models
        used = set()
        for path in design.glob("*.sv"):
            used |= set(re.findall(r"^\s*(sg13g2_\w+)\s", path.read_text(), re.M))
        write_cells(args.kit, used, work)
        lines += [str((work / "cells.v").resolve()), str(Path(args.kit) / "sg13g2_stdcell/verilog/sg13g2_udp.v"),
                  f"-y {design.resolve()}", "+libext+.sv"]
        gate_cells = None
    else:
        netlist = design.read_text()
        gate_cells = len(re.findall(rf"^\s*{GATE_CELL}\s", netlist, re.M))
        write_cells(args.kit, set(re.findall(r"^\s*(sg13g2_\w+)\s", netlist, re.M)), work)
        lines += [str((work / "cells.v").resolve()), str(Path(args.kit) / "sg13g2_stdcell/verilog/sg13g2_udp.v"),
                  str((work / "flops.v").resolve()), str(design.resolve())]
    (work / "files.f").write_text("\n".join(lines) + "\n")

    # Simulate from unknown registers
    print(f"xcheck: simulating {design} from unknown registers, both resets at their minimum length")
    command = shlex.split(simulate) + ["xcheck_tb", "-f", str((work / "files.f").resolve())]
    output, elapsed = run_simulation("xcheck", command, work, ("resets:", "checked"), "XCHECK DONE")

    # Judge each control output
    if not any(line.startswith("XCHECK start s_axis_tready unknown") for line in output):
        sys.exit("xcheck: FAIL, registers did not start unknown, so the run cannot show an unknown output")
    results = {}
    for line in output:
        found = re.match(r"XCHECK (\w+) clock (\w+) cycles (\d+) unknown (\d+) first (\S+)", line)
        if found:
            results[found.group(1)] = found.groups()[1:]
    failed = 0
    for name in OUTPUTS:
        if name not in results:
            print(f"FAIL  {name}: no result")
            failed += 1
            continue
        clock, cycles, unknown, first = results[name]
        if int(unknown) or int(cycles) == 0:
            print(f"FAIL  {name}: unknown in {unknown} of {cycles} {clock} cycles, first at {first} ns")
            failed += 1
        else:
            print(f"PASS  {name}: known in all {cycles} {clock} cycles")

    # Judge each gated clock, named by its gate wrapper
    gates = {}
    for line in output:
        found = re.match(r"XCHECK gate (\S+) samples (\d+) unknown (\d+) first (\S+)", line)
        if found:
            name = re.sub(r"^xcheck_tb\.dut\.|\.u_cell\.u_xcheck_probe$", "", found.group(1))
            gates[name] = found.groups()[1:]
    gates_failed = 0
    for name in REGIONAL_GATES:
        if name not in gates:
            print(f"FAIL  gate {name}: no probe reported it")
            gates_failed += 1
    if gate_cells is not None and gate_cells != len(gates):
        print(f"FAIL  gates: the netlist holds {gate_cells} {GATE_CELL} cells, {len(gates)} probes reported")
        gates_failed += 1
    for name, (samples, unknown, first) in sorted(gates.items(), key=lambda item: [
            int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item[0])]):
        if int(unknown) or int(samples) == 0:
            print(f"FAIL  gate {name}: gated clock unknown in {unknown} of {samples} samples, first at {first} ns")
            gates_failed += 1
        else:
            print(f"PASS  gate {name}: gated clock known in all {samples} samples")
    gates_known = sum(1 for samples, unknown, _ in gates.values() if int(samples) and not int(unknown))

    verdict = "FAIL" if failed or gates_failed else "PASS"
    print(f"xcheck: {verdict}, {len(OUTPUTS) - failed} of {len(OUTPUTS)} control outputs and {gates_known} of "
          f"{len(gates)} gated clocks known after reset ({elapsed:.0f} s)")
    return 1 if failed or gates_failed else 0


if __name__ == "__main__":
    sys.exit(main())
