#!/usr/bin/env python3
"""Sample path unit test

Runs one band through fdr_input_fifo, fdr_delay_line and fdr_tap_window and
checks every issued window against the front-end sample sequence. With
--offset N the bench expects samples N places later, and the run must then
fail.
"""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--taps", type=int, default=6)
    parser.add_argument("--coarse", type=int, default=40)
    parser.add_argument("--offset", type=int, default=0)
    parser.add_argument("--models", type=pathlib.Path, required=True,
                        help="folder with behavioural models of the delay-line macro and the clock-gate and flop cells")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "datapath" / "unit_sample_path")
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        print("FAIL: verilator not found")
        return 1
    models = sorted(arguments.models.glob("*.sv")) + sorted(arguments.models.glob("*.v"))
    if not models:
        print(f"FAIL: no models in {arguments.models}")
        return 1

    folder = arguments.build / f"taps{arguments.taps}_coarse{arguments.coarse}_offset{arguments.offset}"
    folder.mkdir(parents=True, exist_ok=True)
    print(f"building the testbench in {folder}")
    names = ("fdr_input_fifo.sv", "fdr_delay_line.sv", "fdr_tap_window_band.sv", "fdr_tap_window.sv",
             "fdr_sync_bus.sv", "fdr_sync_cell.sv", "fdr_clock_gate.sv", "fdr_sram_fifo.sv", "fdr_sram_delay.sv")
    sources = [ROOT / "rtl" / name for name in names] + [ROOT / "tb" / "models" / "fakeregfile_64x64.sv"] + models
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               f"-I{ROOT / 'rtl'}", "--top-module", "tb_sample_path",
               f"-GFARROW_TAPS={arguments.taps}", f"-GCOARSE={arguments.coarse}",
               f"-GCHECK_OFFSET={arguments.offset}",
               "--Mdir", str(folder / "obj"), *map(str, sources),
               str(pathlib.Path(__file__).with_name("tb_sample_path.sv"))]
    build = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=900)
    if build.returncode != 0:
        print(build.stdout[-3000:], build.stderr[-3000:])
        print("FAIL: build")
        return 1

    print("running")
    try:
        run = subprocess.run([str(folder / "obj" / "Vtb_sample_path")], cwd=folder,
                             capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        print("FAIL: time-out")
        return 1
    print(run.stdout.strip())
    if run.returncode != 0 or "PASS" not in run.stdout:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
