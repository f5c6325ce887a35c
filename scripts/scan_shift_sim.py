#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

# Model the flops with a unit delay on their outputs. In a zero-delay simulation the kit's models can
# switch in the same time step as the clock, so a register clocked a few gates later, behind the tree
# or a clock gate, could take its neighbour's new value and the chain would lose a bit.
FLOP_MODELS = {
    "sg13g2_sdfrbpq": ("Q, CLK, D, RESET_B, SCD, SCE", "SCE ? SCD : D", "1'b1", False),
    "sg13g2_sdfrbp": ("Q, Q_N, CLK, D, RESET_B, SCD, SCE", "SCE ? SCD : D", "1'b1", True),
    "sg13g2_sdfbbp": ("Q, Q_N, CLK, D, RESET_B, SCD, SCE, SET_B", "SCE ? SCD : D", "SET_B", True),
    "sg13g2_dfrbpq": ("Q, CLK, D, RESET_B", "D", "1'b1", False),
    "sg13g2_dfrbp": ("Q, Q_N, CLK, D, RESET_B", "D", "1'b1", True),
}

SEQUENTIAL_PRIMITIVE = re.compile(r"\bihp_(dff|latch)")
MODULE = re.compile(r"^module\s+(\w+)", re.M)
PORT = re.compile(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([\w,\s]+);", re.M)


def flop_model(name, ports, next_state, set_b, has_q_n):
    inputs = [p.strip() for p in ports.split(",") if p.strip() not in ("Q", "Q_N")]
    events = "posedge CLK or negedge RESET_B" + (" or negedge SET_B" if set_b == "SET_B" else "")
    lines = [
        f"module {name} ({ports});",
        "  output Q, Q_N;" if has_q_n else "  output Q;",
        f"  input {', '.join(inputs)};",
        "  reg state;",
        f"  always @({events})",
        "    if (!RESET_B) state <= 1'b0;",
        f"    else if (!{set_b}) state <= 1'b1;",
        f"    else state <= {next_state};",
        "  assign #1 Q = state;",
    ]
    if has_q_n:
        lines.append("  assign #1 Q_N = ~state;")
    lines.append("endmodule\n")
    return "\n".join(lines)


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split(maxsplit=4)
        if not fields:
            continue
        if len(fields) < 4 or fields[0] != "chain":
            sys.exit(f"scan_shift_sim: FAIL, cannot read chain list line: {line[:80]}")
        chains[int(fields[1])] = (fields[2], int(fields[3]))
    return chains


def netlist_ports(text, top):
    start = re.search(rf"^module\s+{top}\b", text, re.M)
    if not start:
        sys.exit(f"scan_shift_sim: FAIL, module {top} is not in the netlist")
    header = text[start.start():text.index(");", start.start())]
    body = text[start.start():]
    body = body[:re.search(r"^\s*(wire|sg13g2_|RM_|assign|endmodule)", body, re.M).start()]
    ports = []
    for direction, _, msb, lsb, names in PORT.findall(body):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for name in names.replace("\n", " ").split(","):
            ports.append((direction, name.strip(), width))
    if not ports or len(ports) != header.count(",") + 1:
        sys.exit(f"scan_shift_sim: FAIL, cannot read the ports of {top}")
    return ports


def write_cells(kit, used, work):
    cells = (Path(kit) / "sg13g2_stdcell/verilog/sg13g2_stdcell.v").read_text()
    kept = []
    replaced = []
    # Keep the kit's cells but the flops and the clock gate, whose models come from here and the testbench
    for chunk in re.split(r"(?=^`timescale)", cells, flags=re.M):
        found = MODULE.search(chunk)
        name = found.group(1) if found else None
        family = name and re.sub(r"_\d+$", "", name)
        if name == "sg13g2_slgcp_1" or family in FLOP_MODELS:
            replaced.append(name)
            continue
        if name in used and SEQUENTIAL_PRIMITIVE.search(chunk):
            sys.exit(f"scan_shift_sim: FAIL, {name} is sequential and has no model here")
        kept.append(chunk)
    models = ["`timescale 1ns/10ps\n"]
    for name in replaced:
        family = re.sub(r"_\d+$", "", name)
        if family in FLOP_MODELS:
            models.append(flop_model(name, *FLOP_MODELS[family]))
    (work / "cells.v").write_text("".join(kept))
    (work / "flops.v").write_text("\n".join(models))


def write_testbench(ports, chains, top, work):
    longest = max(length for _, length in chains.values())
    cycles = 2 * longest + 32
    lengths = ", ".join(str(chains[i][1]) for i in range(len(chains)))
    driven = {"ch_clk": "clock", "fab_clk": "clock", "ch_rst_n": "'1", "fab_rst_n": "'1",
              "scan_en": "'1", "test_mode": "'1", "scan_in": "pattern_bits"}
    zero = "'0"
    declarations = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            declarations.append(f"  wire {vector}{name};")
        else:
            declarations.append(f"  wire {vector}{name} = {driven.get(name, zero)};")
    text = f"""`timescale 1ns/10ps
module scan_shift_tb;
  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] pattern_bits = '0;
{chr(10).join(declarations)}

  {top} dut (.*);

  // Walking one, a quiet stretch, then alternating bits, offset by chain
  function automatic logic pattern(int chain, int t);
    int u = t - chain;
    if (u < 0) return 1'b0;
    if (u == 0) return 1'b1;
    if (u < 24) return 1'b0;
    return u[0];
  endfunction

  int errors [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];

  // Shift at 25 MHz, driving after the falling edge and comparing just before the rising edge
  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      errors[i] = 0;
      checked[i] = 0;
      first_error[i] = -1;
    end
    for (int t = 0; t < CYCLES; t++) begin
      for (int i = 0; i < CHAINS; i++) pattern_bits[i] = pattern(i, t);
      #19;
      for (int i = 0; i < CHAINS; i++) begin
        if (t >= LENGTH[i]) begin
          checked[i]++;
          if (scan_out[i] !== pattern(i, t - LENGTH[i])) begin
            if (errors[i] == 0) first_error[i] = t;
            errors[i]++;
          end
        end
      end
      #1 clock = 1'b1;
      #20 clock = 1'b0;
      if (t % 200 == 0) $display("shift cycle %0d of %0d", t, CYCLES);
    end
    for (int i = 0; i < CHAINS; i++)
      $display("CHAIN %0d length %0d checked %0d errors %0d first_error_cycle %0d",
               i, LENGTH[i], checked[i], errors[i], first_error[i]);
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""
    (work / "scan_shift_tb.sv").write_text(text)
    return cycles


def run_simulation(name, command, work, progress, done, time_limit=1800):
    """Run the simulator in work, echo its progress lines, and exit with FAIL unless it prints done."""
    started = time.time()
    output = []
    with open(work / "sim.log", "w") as log:
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(time_limit, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            output.append(line)
            if line.startswith(progress):
                print(f"{name}: {line.strip()}", flush=True)
        process.wait()
        timer.cancel()
    elapsed = time.time() - started
    if elapsed >= time_limit:
        sys.exit(f"{name}: FAIL, the simulation took over {time_limit} s, see {work}/sim.log")
    if process.returncode != 0 or not any(line.startswith(done) for line in output):
        print("".join(output[-20:]))
        sys.exit(f"{name}: FAIL, the simulation did not finish (exit {process.returncode}), see {work}/sim.log")
    return output, elapsed


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="percale_enc")
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    parser.add_argument("--sram", required=True, help="SRAM master name")
    parser.add_argument("--clock-gate-model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--expected-chains", type=int, default=10)
    args = parser.parse_args()

    simulate = os.environ.get("SIMULATE", "")
    if not simulate:
        sys.exit("scan_shift_sim: FAIL, SIMULATE names no simulator command")
    for path in (args.netlist, args.chains, args.clock_gate_model):
        if not Path(path).is_file():
            sys.exit(f"scan_shift_sim: FAIL, {path} is missing")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read the chains and the netlist's ports
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(args.expected_chains)):
        sys.exit(f"scan_shift_sim: FAIL, chain list has chains {sorted(chains)}, "
                 f"expected 0 to {args.expected_chains - 1}")
    netlist = Path(args.netlist).read_text()
    ports = netlist_ports(netlist, args.top)
    print(f"scan_shift_sim: {len(chains)} chains, {sum(c[1] for c in chains.values())} registers, "
          f"netlist {args.netlist}")

    # Write cell models, testbench and file list
    used = set(re.findall(r"^\s*(sg13g2_\w+)\s", netlist, re.M))
    write_cells(args.kit, used, work)
    cycles = write_testbench(ports, chains, args.top, work)
    sram = Path(args.kit) / "sg13g2_sram/verilog"
    files = [work / "cells.v", Path(args.kit) / "sg13g2_stdcell/verilog/sg13g2_udp.v", work / "flops.v",
             Path(args.clock_gate_model), sram / f"{args.sram}.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             Path(args.netlist), work / "scan_shift_tb.sv"]
    (work / "files.f").write_text("".join(f"{Path(f).resolve()}\n" for f in files))

    # Simulate
    print(f"scan_shift_sim: shifting {cycles} cycles through every chain")
    command = shlex.split(simulate) + ["scan_shift_tb", "-f", str((work / "files.f").resolve())]
    output, elapsed = run_simulation("scan_shift_sim", command, work, ("shift cycle",), "SHIFT DONE")

    # Judge each chain
    failed = 0
    results = {}
    for line in output:
        found = re.match(r"CHAIN (\d+) length (\d+) checked (\d+) errors (\d+) first_error_cycle (-?\d+)", line)
        if found:
            results[int(found.group(1))] = tuple(int(v) for v in found.groups()[1:])
    for index in sorted(chains):
        domain, length = chains[index]
        if index not in results:
            print(f"FAIL  chain {index}: no result")
            failed += 1
            continue
        _, checked, errors, first = results[index]
        if errors or checked <= length:
            print(f"FAIL  chain {index} on {domain}: {length} registers, {errors} of {checked} bits wrong, "
                  f"first at cycle {first}")
            failed += 1
        else:
            print(f"PASS  chain {index} on {domain}: {length} registers, {checked} bits out after exactly {length} shifts")
    verdict = "FAIL" if failed else "PASS"
    print(f"scan_shift_sim: {verdict}, {len(chains) - failed} of {len(chains)} chains shift, "
          f"{cycles} cycles in {elapsed:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
