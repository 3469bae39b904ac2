#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

LIBERTY = [
    "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib",
]
CLOCKS = ["clk_sym", "clk_mgmt"]
SCAN_OUTPUT = "scan_out"


def without_output(text, port):
    """The netlist with one output taken off the module's ports; its drivers stay on a plain wire."""
    header = re.search(r"\bmodule\s+rxdsp\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        sys.exit("equiv_job: no module rxdsp in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"equiv_job: the netlist has no port {port}")
    ports = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + ports + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){port}\s*;", rf"\1wire\2{port};", text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"equiv_job: no single output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Write the reference and job file that prove a netlist equal to the RTL.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", default="build/equiv", type=Path)
    parser.add_argument("--stages", default="build/synth/stages", type=Path)
    parser.add_argument("--rtl", default="rtl", type=Path, help="folder of the RTL that the netlist must equal")
    parser.add_argument("--ffe-taps", default="8")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3600", help="seconds")
    args = parser.parse_args()

    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    libraries = [str(kit / name) for name in LIBERTY]
    sources = sorted(glob.glob(str(args.rtl / "*.sv")))
    if not sources:
        sys.exit(f"equiv_job: no {args.rtl}/*.sv")

    # The checker refuses paths through links and inputs beside its job file.
    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)

    # REFERENCE
    command = ["gatesyn", "ref", "--top", "rxdsp", "-G", f"FFE_TAPS={args.ffe_taps}", "--threads", args.threads,
               "--remove-port", SCAN_OUTPUT, "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
    for library in libraries:
        command += ["--lib", library]
    subprocess.run(command + sources, check=True)

    # NETLIST
    netlist = without_output(args.netlist.read_text(), SCAN_OUTPUT)
    (inputs / "net.v").write_text(netlist)
    hints = []
    if args.stages.is_dir():
        shutil.copytree(os.path.realpath(args.stages), inputs / "stages")
        hints = ["in/stages"]

    # JOB
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: rxdsp",
        "verilog_design2_top: rxdsp",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(CLOCKS) + "]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"hints: [{', '.join(hints)}]",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(work / "job.yaml")


if __name__ == "__main__":
    main()
