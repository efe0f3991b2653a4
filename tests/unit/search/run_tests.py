#!/usr/bin/env python3
"""Build and run the search unit tests in Verilator or in the four-state simulator."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)

import acquisition_cases  # noqa: E402
import handoff_vectors  # noqa: E402
import search_cases  # noqa: E402
import sequence_vectors  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_MODELS = [
    "-DFUNCTIONAL",
    "-DUNIT_DELAY=",
    os.path.join(KIT, "sky130_fd_sc_hd", "verilog", "primitives.v"),
    os.path.join(KIT, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v"),
    os.path.join(KIT, "sky130_sram_macros", "verilog", "sky130_sram_1kbyte_1rw1r_32x256_8.v"),
]


# a spoiled copy of an RTL file that takes the place of the file of the same name
SPOILED = {}


def rtl(*names):
    return [SPOILED.get(name + ".v", os.path.join(ROOT, "rtl", name + ".v")) for name in names]


SEARCH_FILES = CELL_MODELS + [
    os.path.join(KIT, "sky130_sram_macros", "verilog", "sky130_sram_2kbyte_1rw1r_32x512_8.v"),
] + rtl("clock_gate", "sram_256x32", "sram_512x32", "capture_buffer", "chirp_offset", "search_lane", "rate_search")


def benches():
    """name: (top module, sources, defines)"""
    return {
        "rate_search": ("tb_rate_search", SEARCH_FILES, []),
        "rate_search_buffer": ("tb_rate_search", SEARCH_FILES, ["SEARCH_REAL_BUFFER=1"]),
        "handoff": ("tb_handoff", rtl("handoff"), []),
        "acq_control": ("tb_acq_control", rtl("handoff", "acq_control", "register_file"), []),
        "acquisition": ("tb_acquisition", SEARCH_FILES + rtl("sample_input", "fourth_power", "fft_twiddle_rom", "fft_engine",
                                                             "handoff", "acq_control"), []),
        "acquisition_tracking": ("tb_acquisition",
                                 SEARCH_FILES + rtl("sample_input", "fourth_power", "fft_twiddle_rom", "fft_engine",
                                                    "handoff", "acq_control", "sample_pipe", "tracking", "carrier_nco",
                                                    "sincos_rom", "derotator", "integrate_dump", "frequency_detector",
                                                    "loop_discriminator", "loop_filter", "lock_detector"),
                                 ["REAL_TRACKING=1"]),
    }


def file_list(out, bench, lanes):
    top, sources, defines = benches()[bench]
    path = os.path.join(out, f"{bench}_{lanes}.f")
    lines = [f"+define+SEARCH_LANES={lanes}"] + [f"+define+{define}" for define in defines]
    lines += sources + [os.path.join(HERE, top + ".v")]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def runs(out, lanes):
    """(bench, plusargs, label) of every run at one lane count."""
    cases = os.path.join(out, "cases")
    for name in search_cases.CASES:
        yield "rate_search", [f"+case={os.path.join(cases, name)}"], name
    for name in search_cases.CASES:
        yield "rate_search_buffer", [f"+case={os.path.join(cases, name)}"], name + "_buffer"
    yield "handoff", [f"+vectors={os.path.join(out, f'handoff_{lanes}.mem')}"], "handoff"
    sequence = os.path.join(out, f"sequence_{lanes}.mem")
    yield "acq_control", [f"+vectors={sequence}", "+slip_held"], "sequence"
    yield "acq_control", [f"+vectors={sequence}", "+stall"], "sequence_stall"
    for edge in (1, 2):
        yield "acq_control", [f"+vectors={sequence}", f"+slip_edge={edge}"], f"slip_edge_{edge}"
    yield "acq_control", [f"+vectors={sequence}", "+end_abort=1"], "end_abort"
    yield "acq_control", [f"+vectors={sequence}", "+end_abort=2"], "end_abort_late"
    yield "acq_control", [f"+vectors={os.path.join(out, f'sequence_far_{lanes}.mem')}", "+far"], "pll_far"
    for name in acquisition_cases.CASES:
        yield "acquisition", [f"+case={os.path.join(out, f'{name}_{lanes}')}"], "chain_" + name
    for name in acquisition_cases.STREAM_ENDS:
        yield "acquisition_tracking", [f"+case={os.path.join(out, f'{name}_{lanes}')}", "+stream_end"], name


def prepare(out, lanes_list):
    os.makedirs(os.path.join(out, "cases"), exist_ok=True)
    for name in search_cases.CASES:
        search_cases.write_case(name, os.path.join(out, "cases"))
    for lanes in lanes_list:
        handoff_vectors.write_vectors(os.path.join(out, f"handoff_{lanes}.mem"), lanes)
        sequence_vectors.write_vectors(os.path.join(out, f"sequence_{lanes}.mem"), lanes)
        sequence_vectors.write_vectors(os.path.join(out, f"sequence_far_{lanes}.mem"), lanes, far=True)
        for name in list(acquisition_cases.CASES) + list(acquisition_cases.STREAM_ENDS):
            acquisition_cases.write_case(name, out, lanes)


def command_for(args, bench, lanes, plusargs, out):
    listing = file_list(out, bench, lanes)
    top = benches()[bench][0]
    if args.simulator == "verilator":
        build = os.path.join(out, "verilator", f"{bench}_{lanes}")
        binary = os.path.join(build, "V" + top)
        os.makedirs(build, exist_ok=True)
        if not os.path.exists(binary) or args.rebuild:
            subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "-j", "4", "--top-module", top, "-f", listing, "-Mdir", build],
                           check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        return [binary] + plusargs
    template = args.command.split()
    return [word.replace("{list}", listing).replace("{top}", top) for word in template] + plusargs


def selected(args, label):
    return not args.runs or label in args.runs.split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("simulator", choices=["verilator", "fourstate"])
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "search", "unit"))
    parser.add_argument("--lanes", default="4 3 2")
    parser.add_argument("--command", default="", help="four-state simulator, with {list} and {top}")
    parser.add_argument("--rebuild", action="store_true")
    parser.add_argument("--spoil", action="append", default=[], help="spoiled copy of an RTL file")
    parser.add_argument("--runs", default="", help="labels of the runs to make (default: all)")
    args = parser.parse_args()
    for path in args.spoil:
        SPOILED[os.path.basename(path)] = os.path.abspath(path)
    if args.simulator == "fourstate" and not args.command:
        parser.error("the four-state simulator needs --command")

    lanes_list = [int(word) for word in args.lanes.split()]
    out = os.path.abspath(args.out)
    prepare(out, lanes_list)
    failures = 0
    for lanes in lanes_list:
        if args.simulator == "verilator":
            args.rebuild = True
            for bench in sorted({bench for bench, _, label in runs(out, lanes) if selected(args, label)}):
                command_for(args, bench, lanes, [], out)
            args.rebuild = False
        for bench, plusargs, label in runs(out, lanes):
            if not selected(args, label):
                continue
            log = os.path.join(out, f"{args.simulator}_{lanes}_{label}.log")
            with open(log, "w") as handle:
                status = subprocess.run(command_for(args, bench, lanes, plusargs, out), stdout=handle,
                                        stderr=subprocess.STDOUT).returncode
            with open(log) as handle:
                text = handle.read()
            passed = status == 0 and "\nPASS" in text and "FAIL" not in text and "Assertion failed" not in text
            result = re.search(r"^RESULT (.*)$", text, re.MULTILINE)
            print(f"{'PASS' if passed else 'FAIL'} lanes {lanes} {label:22s} {result.group(1) if result else ''}")
            failures += not passed
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
