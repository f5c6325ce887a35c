#!/usr/bin/env python3
# Corrupted ECO lists for the derivation self-check

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TIE_PINS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
DERIVE = ROOT / "scripts" / "eco_derive.py"

START = r"""module tiny (a, b, c, clk, rst_n, scan_en, test_mode, y, scan_in, scan_out);
 input a;
 input b;
 input c;
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 output y;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire clknet_0;
 wire sce_0;
 wire n1;
 wire x1;
 wire d2;
 wire \u_core.r[0] ;
 wire \u_core.r[1] ;
 wire \u_core.r[2] ;
 sg13g2_buf_4 clkbuf_0 (.A(clk), .X(clknet_0));
 sg13g2_buf_1 scan_enable_buffer (.A(scan_en), .X(sce_0));
 sg13g2_sdfrbpq_1 \u_core.r[0]$_DFF_PP0_  (.Q(\u_core.r[0] ), .CLK(clknet_0), .RESET_B(rst_n), .SCD(scan_in[0]), .D(a), .SCE(sce_0));
 sg13g2_sdfrbpq_1 \u_core.r[1]$_DFF_PP0_  (.Q(\u_core.r[1] ), .CLK(clknet_0), .RESET_B(rst_n), .SCD(\u_core.r[0] ), .D(n1), .SCE(sce_0));
 sg13g2_sdfrbpq_1 \u_core.r[2]$_DFF_PP0_  (.Q(\u_core.r[2] ), .CLK(clknet_0), .RESET_B(rst_n), .SCD(\u_core.r[1] ), .D(d2), .SCE(sce_0));
 sg13g2_nand2_1 _10_ (.A(\u_core.r[0] ), .B(b), .Y(n1));
 sg13g2_xor2_1 _11_ (.A(\u_core.r[1] ), .B(c), .X(x1));
 sg13g2_dlygate4sd3_1 hold1 (.A(x1), .X(d2));
 sg13g2_buf_1 output1 (.A(\u_core.r[2] ), .X(y));
 sg13g2_antennanp ANTENNA_1 (.A(x1));
 sg13g2_fill_2 FILLER_0_0 ();
 assign scan_out[0] = \u_core.r[2] ;
endmodule
"""

NEW = r"""module tiny (a, b, c, clk, rst_n, scan_en, test_mode, y, scan_in, scan_out);
 input a;
 input b;
 input c;
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 output y;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire n1;
 wire d1;
 wire x1;
 wire d2;
 wire \u_core.r[0] ;
 wire \u_core.r[1] ;
 wire \u_core.r[2] ;
 wire \u_core.revision ;
 wire \u_core.flag ;
 wire \u_core.u_sync.stage1_q ;
 wire \u_core.u_sync.q ;
 sg13g2_dfrbpq_1 \u_core.r[0]$_DFF_PP0_  (.Q(\u_core.r[0] ), .CLK(clk), .RESET_B(rst_n), .D(a));
 sg13g2_dfrbpq_1 \u_core.r[1]$_DFF_PP0_  (.Q(\u_core.r[1] ), .CLK(clk), .RESET_B(rst_n), .D(d1));
 sg13g2_dfrbpq_1 \u_core.r[2]$_DFF_PP0_  (.Q(\u_core.r[2] ), .CLK(clk), .RESET_B(rst_n), .D(d2));
 sg13g2_dfrbpq_1 \u_core.u_sync.stage1_q$_DFF_PP0_  (.Q(\u_core.u_sync.stage1_q ), .CLK(clk), .RESET_B(rst_n), .D(b));
 sg13g2_dfrbpq_1 \u_core.u_sync.q$_DFF_PP0_  (.Q(\u_core.u_sync.q ), .CLK(clk), .RESET_B(rst_n), .D(\u_core.u_sync.stage1_q ));
 sg13g2_nand2_1 _20_ (.A(\u_core.r[0] ), .B(c), .Y(n1));
 sg13g2_and2_1 _25_ (.A(n1), .B(\u_core.revision ), .X(d1));
 sg13g2_tiehi \u_core.u_revision.u_cell  (.L_HI(\u_core.revision ));
 sg13g2_xor2_1 _21_ (.A(\u_core.r[1] ), .B(c), .X(x1));
 sg13g2_xor2_1 _22_ (.A(x1), .B(\u_core.u_sync.q ), .X(d2));
 sg13g2_dfrbpq_1 \u_core.flag$_DFF_PP0_  (.Q(\u_core.flag ), .CLK(clk), .RESET_B(rst_n), .D(c));
 sg13g2_xor2_1 _23_ (.A(\u_core.r[2] ), .B(\u_core.flag ), .X(y));
 sg13g2_tielo _24_ (.L_LO(scan_out[0]));
endmodule
"""

DEF = """VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 11 ;
    - clkbuf_0 sg13g2_buf_4 + PLACED ( 10000 20000 ) N ;
    - scan_enable_buffer sg13g2_buf_1 + PLACED ( 12000 30000 ) N ;
    - u_core.r\\[0\\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 20000 20000 ) N ;
    - u_core.r\\[1\\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 40000 20000 ) N ;
    - u_core.r\\[2\\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 60000 20000 ) N ;
    - _10_ sg13g2_nand2_1 + PLACED ( 30000 20000 ) N ;
    - _11_ sg13g2_xor2_1 + PLACED ( 50000 20000 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 55000 20000 ) N ;
    - output1 sg13g2_buf_1 + PLACED ( 90000 20000 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 50000 23780 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 10 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 20000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 22000 ) N ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 100000 24000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PLACED ( 0 25000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 26000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 28000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 30000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 100000 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 32000 ) N ;
    - scan_out[0] + NET u_core.r\\[2\\] + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 100000 22000 ) N ;
END PINS
END DESIGN
"""

CHAINS = "chain 0 clk 3 {u_core.r\\[0\\]$_DFF_PP0_} {u_core.r\\[1\\]$_DFF_PP0_} {u_core.r\\[2\\]$_DFF_PP0_}\n"


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True)
    Path(log).write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def tiny_design(work):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
    liberty = kit / "sg13g2_stdcell_slow_1p08V_125C.lib"
    if not liberty.exists():
        sys.exit(f"eco_derive_bad: FAIL, {liberty} is missing")
    for name, text in (("start.v", START), ("new.v", NEW), ("start.def", DEF), ("chains.txt", CHAINS)):
        (work / name).write_text(text)
    inputs = ["--start", str(work / "start.v"), "--chains", str(work / "chains.txt"),
              "--new", str(work / "new.v"), "--lib", str(liberty)]

    # Derive the list, which must pass its own check
    eco_list = work / "tiny.eco"
    command = [sys.executable, str(DERIVE), *inputs, "--def", str(work / "start.def"), "--out", str(eco_list),
               "--near", "u_core.u_sync.*=u_core.r[1]*", "--scan-twins", "sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1"]
    code, output = run(command, work / "derive.log")
    if code != 0 or "self-check PASS" not in output:
        print(output)
        sys.exit("eco_derive_bad: FAIL, the tiny design's own ECO list does not pass its check")
    print(f"eco_derive_bad: tiny design derived, {len(read_lines(eco_list))} lines, check passes")
    return eco_list, inputs


def read_lines(path):
    return [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]


def fields(line):
    inner = line.strip()[1:-1]
    return [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", inner)]


def line_of(record):
    return "{" + record[0] + " " + " ".join("{" + field + "}" for field in record[1:]) + "}"


def check_bad(bad_lines, inputs, work, label, where, wanted, extra=()):
    bad = work / f"{label.replace(' ', '_')}.eco"
    bad.write_text("\n".join(bad_lines) + "\n")
    code, output = run([sys.executable, str(DERIVE), *inputs, "--check", str(bad), *extra], work / f"{bad.stem}.log")
    caught = code != 0 and wanted in output
    verdict = "caught" if caught else "MISSED"
    print(f"eco_derive_bad: {label} ({where}): {verdict}, exit {code}")
    if not caught:
        print(output[-2000:])
    return caught


def corrupt(eco_list, inputs, work, pick, expected, label):
    lines = read_lines(eco_list)
    target = next((line for line in lines if pick(fields(line))), None)
    if target is None:
        print(f"eco_derive_bad: FAIL, the list has no line to {label}")
        return False
    bad_lines = [line for line in lines if line is not target]
    return check_bad(bad_lines, inputs, work, label, " ".join(fields(target)[1:3]), expected(fields(target)))


def short_patch_input(eco_list, inputs, work):
    lines = read_lines(eco_list)
    records = [fields(line) for line in lines]
    outputs = {record[2].split()[-1]: record[1] for record in records
               if record[0] == "net" and record[2].startswith("output of eco_patch_")}
    cell = next((name for name, net in outputs.items()
                 if sum(1 for record in records if record[0] == "connect" and record[1] == name and record[3] != net) >= 2), None)
    if cell is None:
        print("eco_derive_bad: FAIL, the list has no patch cell with two inputs to short")
        return False

    # Tie the patch cell's second input to its first, which must change an endpoint behind it
    first, second = [record for record in records
                     if record[0] == "connect" and record[1] == cell and record[3] != outputs[cell]][:2]
    bad_lines = [line_of(["connect", cell, second[2], first[3]]) if record == second else line
                 for line, record in zip(lines, records)]
    rewire = next((record for record in records if record[0] == "rewire" and record[4] == outputs[cell]), None)
    wanted = f"{rewire[1]}/{rewire[2]} differs" if rewire else "differs"
    return check_bad(bad_lines, inputs, work, "short a patch input", f"{cell} {second[2]}", wanted)


def turn_tie_over(eco_list, inputs, work):
    lines = read_lines(eco_list)
    tie = next((fields(line) for line in lines if fields(line)[0] == "cell" and fields(line)[2] in TIE_PINS), None)
    if tie is None:
        print("eco_derive_bad: FAIL, the list has no tie cell to turn over")
        return False

    # Swap the tie's level, which only the check with the ties at their levels can see
    other = next(master for master in TIE_PINS if master != tie[2])
    bad_lines = []
    for line in lines:
        record = fields(line)
        if record == tie:
            record = ["cell", tie[1], other, *tie[3:]]
        elif record[0] == "connect" and record[1] == tie[1]:
            record = ["connect", tie[1], TIE_PINS[other], record[3]]
        bad_lines.append(line_of(record))
    return check_bad(bad_lines, inputs, work, "turn a tie over", tie[1], "differs with the ties at their levels")


def main():
    parser = argparse.ArgumentParser(description="Show that the derivation's check fails on a corrupted ECO list")
    parser.add_argument("--list", help="ECO list to corrupt instead of the tiny design's own")
    parser.add_argument("check_inputs", nargs=argparse.REMAINDER,
                        help="after --, the --start, --chains, --new and --lib options of that list")
    options = parser.parse_args()
    work = Path(tempfile.mkdtemp(prefix="eco_derive_bad."))

    if options.list:
        eco_list = Path(options.list)
        inputs = [a for a in options.check_inputs if a != "--"]
        if not inputs:
            parser.error("--list needs the check inputs after --")
    else:
        eco_list, inputs = tiny_design(work)

    # Drop one functional rewire, then one scan rewire
    results = [corrupt(eco_list, inputs, work,
                       lambda f: f[0] == "rewire" and f[1] != "port" and f[2] not in ("SCD", "SCE"),
                       lambda f: f"{f[1]}/{f[2]} differs", "drop a functional rewire")]
    if any(f[0] == "rewire" and f[2] == "SCD" for f in map(fields, read_lines(eco_list))):
        results.append(corrupt(eco_list, inputs, work, lambda f: f[0] == "rewire" and f[2] == "SCD",
                               lambda f: "chain", "drop a scan rewire"))

    # Short a patch gate, then swap a tie of the RTL to the other level
    results.append(short_patch_input(eco_list, inputs, work))
    results.append(turn_tie_over(eco_list, inputs, work))

    # Check the unchanged list against a fanout limit of 2, which its clock and scan enable loads exceed
    results.append(check_bad(read_lines(eco_list), inputs, work, "lower the fanout limit", "limit 2", "above 2",
                             ["--max-fanout", "2"]))
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    if all(results):
        shutil.rmtree(work)
        sys.exit(0)
    print(f"eco_derive_bad: logs in {work}")
    sys.exit(1)


if __name__ == "__main__":
    main()
