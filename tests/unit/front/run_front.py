#!/usr/bin/env python3
"""Run the front-end unit testbench and compare it with the reference models."""

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from fft import fft_segment  # noqa: E402
from fourth_power import fourth_power  # noqa: E402

RTL = ["sample_input.v", "fourth_power.v", "capture_buffer.v", "fft_engine.v",
       "fft_twiddle_rom.v", "sram_512x32.v", "sram_256x32.v", "clock_gate.v"]
DUMP_LENGTH = 20
WINDOW = 2048
SEGMENT = 256


def kit_files():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    return [os.path.join(kit, "sky130_fd_sc_hd", "verilog", "primitives.v"),
            os.path.join(kit, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v"),
            os.path.join(kit, "sky130_sram_macros", "verilog", "sky130_sram_2kbyte_1rw1r_32x512_8.v"),
            os.path.join(kit, "sky130_sram_macros", "verilog", "sky130_sram_1kbyte_1rw1r_32x256_8.v")]


def sources(spoil=None):
    """Source files, with a spoiled copy in place of the RTL file of the same name."""
    bench = os.path.join(ROOT, "tests", "unit", "front", "front_tb.sv")
    rtl = [os.path.join(ROOT, "rtl", name) for name in RTL]
    if spoil:
        rtl = [os.path.abspath(spoil) if os.path.basename(path) == os.path.basename(spoil) else path
               for path in rtl]
    return kit_files() + rtl + [bench]


def write_file_list(build, spoil=None):
    listing = os.path.join(build, "front.f")
    with open(listing, "w") as handle:
        handle.write("+define+FUNCTIONAL\n+define+UNIT_DELAY=\n")
        handle.write("\n".join(sources(spoil)) + "\n")
    return listing


def build_verilator(build, spoil=None):
    target = os.path.join(build, "verilator")
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "front_tb", "-Mdir", target, "-o", "front_tb",
               "-f", write_file_list(build, spoil)]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return [os.path.join(target, "front_tb")]


def simulator_command(build, template, seed, spoil=None):
    """Command of a simulator that compiles and runs in one step, from a template."""
    return template.format(filelist=write_file_list(build, spoil), top="front_tb", seed=seed).split()


# test signals
def to_int16(values):
    return np.clip(np.round(values), -32768, 32767).astype(np.int64)


def tone(rng, count, amplitude, frequency, noise=0.0, qpsk_symbol=0):
    n = np.arange(count)
    phase = 2 * np.pi * frequency * n + rng.uniform(0, 2 * np.pi)
    if qpsk_symbol:
        phase = phase + np.pi / 2 * rng.integers(0, 4, count // qpsk_symbol + 1).repeat(qpsk_symbol)[:count]
    signal = amplitude * np.exp(1j * phase) + noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return to_int16(signal.real), to_int16(signal.imag)


def uniform(rng, count):
    return rng.integers(-32768, 32768, count), rng.integers(-32768, 32768, count)


def make_case(name, rng):
    count = 2400
    if name == "random":
        ddc = uniform(rng, count)
        rot = uniform(rng, 512)
        return dict(ddc=ddc, rot=rot, source=1, fourth=0, gain=0, gaps=1)
    if name == "full_scale":
        ddc = tone(rng, count, 32767.0, 23 / 256)
        rot = tone(rng, 512, 32767.0, -2 / 256)
        return dict(ddc=ddc, rot=rot, source=0, fourth=0, gain=0, gaps=0)
    if name == "corner":
        side = np.where(rng.integers(0, 2, count) == 1, 32767, -32768)
        ddc = (side, np.where(rng.integers(0, 2, count) == 1, 32767, -32768))
        rot = (np.full(512, -32768), np.full(512, -32768))
        return dict(ddc=ddc, rot=rot, source=0, fourth=0, gain=0, gaps=0, saturates=True)
    if name == "qpsk_fourth":
        ddc = tone(rng, count, 9000.0, 5.3 / 1024, noise=3000.0, qpsk_symbol=10)
        rot = tone(rng, 512, 9000.0, 0.4 / 1024, noise=3000.0, qpsk_symbol=10)
        return dict(ddc=ddc, rot=rot, source=1, fourth=1, gain=2, gaps=1)
    if name == "weak_fourth":
        ddc = tone(rng, count, 300.0, -31.0 / 1024, noise=60.0, qpsk_symbol=64)
        rot = tone(rng, 512, 300.0, 1.0 / 1024, noise=60.0, qpsk_symbol=64)
        return dict(ddc=ddc, rot=rot, source=0, fourth=1, gain=10, gaps=0)
    if name == "random_fourth":
        ddc = uniform(rng, count)
        corners = np.array([-32768, 32767])
        for part in ddc:
            part[::7] = corners[rng.integers(0, 2, len(part[::7]))]
        rot = uniform(rng, 512)
        return dict(ddc=ddc, rot=rot, source=1, fourth=1, gain=int(rng.integers(0, 16)), gaps=1)
    if name == "reset_in_fft":
        ddc = tone(rng, count, 9000.0, 5.3 / 1024, noise=3000.0, qpsk_symbol=10)
        rot = uniform(rng, 512)
        return dict(ddc=ddc, rot=rot, source=1, fourth=1, gain=2, gaps=1, reset_in_fft=4000)
    if name == "rotated":
        # The derotated stream runs on from the residual capture through its FFT into the
        # capture of source 3, so it needs about 2,700 samples.
        ddc = tone(rng, count, 9000.0, 5.3 / 1024, noise=3000.0, qpsk_symbol=10)
        rot = tone(rng, 4096, 9000.0, 0.4 / 1024, noise=3000.0, qpsk_symbol=10)
        return dict(ddc=ddc, rot=rot, source=1, fourth=1, gain=2, gaps=0, rotated=1)
    raise ValueError(name)


CASES = ["random", "full_scale", "corner", "qpsk_fourth", "weak_fourth", "random_fourth", "reset_in_fft", "rotated"]


def write_hex(path, i, q):
    with open(path, "w") as handle:
        for a, b in zip(i, q):
            handle.write(f"{int(a) & 0xFFFF:04x}{int(b) & 0xFFFF:04x}\n")


def signed16(value):
    return value - 65536 if value & 0x8000 else value


def buffer_address(segment, point):
    """Capture buffer address {macro, word} of point k of segment s."""
    return ((segment >> 2) << 10) | ((point >> 7) << 9) | ((segment & 3) << 7) | (point & 127)


def new_result(stalls=0):
    return dict(writes=[], reads=[], stream=[], cycles={}, exponents=[], cap_indices=[], stalls=stalls)


def parse(path):
    result = new_result()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "RESET":
                result = new_result(result["stalls"])
            elif words[0] == "W":
                result["writes"].append((int(words[1], 16), int(words[2], 16)))
            elif words[0] == "P":
                if int(words[1], 16) == 0:
                    result["reads"].append([])
                result["reads"][-1].append(int(words[2], 16))
            elif words[0] == "S":
                result["stream"].append((int(words[1], 16), int(words[2], 16), int(words[3], 16)))
            elif words[0] == "CYCLES":
                result["cycles"][int(words[1])] = int(words[2])
            elif words[0] == "EXP":
                result["exponents"].append(int(words[1], 16))
            elif words[0] == "CAPINDEX":
                result.setdefault("cap_index", int(words[1]))
                result["cap_indices"].append(int(words[1]))
            elif words[0] == "ROTFIRST":
                result["rotated_first"] = int(words[1])
            elif words[0] == "LATENCY":
                result["latency"] = int(words[1])
            elif words[0] == "STALL":
                result["stalls"] += 1
            elif words[0] == "END":
                result["end"] = True
    return result


def check_case(name, case, result, mark):
    errors = []

    def expect(condition, message):
        if not condition and len(errors) < 20:
            errors.append(message)

    expect(result.get("end"), "run did not finish")
    expect(result["stalls"] == 0, f"{result['stalls']} stall cycles")
    start = result.get("cap_index", -1)
    if case["source"] == 1:
        expect(start == mark, f"cap_index {start}, expected {mark}")
    rotated = case.get("rotated", 0)
    if rotated:
        # a first sample at a dump start would let a capture that waits for one pass
        first = result.get("rotated_first", 0)
        expect(first % DUMP_LENGTH != 0, f"first derotated sample {first} after cap_start is at a dump start")
    if errors:
        return errors

    # Captured samples. The window comes from the DDC stream, and each single segment from
    # the derotated stream: the residual check's from dump 3, and the one of source 3 from
    # the first sample after its cap_start.
    ddc_i, ddc_q = case["ddc"]
    window_i = np.asarray(ddc_i[start:start + WINDOW])
    window_q = np.asarray(ddc_q[start:start + WINDOW])
    rot_i, rot_q = case["rot"]
    segments = [("residual", 3 * DUMP_LENGTH)]
    if rotated:
        segments.append(("rotated", result["rotated_first"]))
    segments = [(label, np.asarray(rot_i[first:first + SEGMENT]), np.asarray(rot_q[first:first + SEGMENT]))
                for label, first in segments]
    if case["fourth"]:
        # away from saturation the model stays within 2 LSB of z^4 * 2^(2 gain) / 2^45
        z = window_i + 1j * window_q
        exact = z ** 4 * 2.0 ** (2 * case["gain"] - 45)
        clean = (np.abs(z) ** 2 * 2.0 ** case["gain"] < 0.99 * 2 ** 30) & (np.abs(exact.real) < 32000) \
            & (np.abs(exact.imag) < 32000)
        window_i, window_q = fourth_power(window_i, window_q, case["gain"])
        deviation = max(np.max(np.abs(window_i - exact.real)[clean], initial=0),
                        np.max(np.abs(window_q - exact.imag)[clean], initial=0))
        expect(deviation <= 2, f"fourth-power model deviates {deviation:.2f} LSB from z^4")
        segments = [(label, *fourth_power(part_i, part_q, case["gain"])) for label, part_i, part_q in segments]

    writes = result["writes"]
    expect(len(writes) == WINDOW + SEGMENT * len(segments), f"{len(writes)} capture writes")
    for count, (address, data) in enumerate(writes[:WINDOW]):
        segment, point, i, q = count >> 8, count & 255, window_i[count], window_q[count]
        expect(address == buffer_address(segment, point), f"write {count}: address {address:03x}")
        expect((signed16(data >> 16), signed16(data & 0xFFFF)) == (i, q),
               f"write {count}: sample {signed16(data >> 16)},{signed16(data & 0xFFFF)} expected {i},{q}")
    for number, (label, part_i, part_q) in enumerate(segments):
        base = WINDOW + number * SEGMENT
        for point, (address, data) in enumerate(writes[base:base + SEGMENT]):
            i, q = part_i[point], part_q[point]
            expect(address == buffer_address(0, point), f"{label} write {point}: address {address:03x}")
            expect((signed16(data >> 16), signed16(data & 0xFFFF)) == (i, q),
                   f"{label} write {point}: sample {signed16(data >> 16)},{signed16(data & 0xFFFF)} expected {i},{q}")

    # cap_index holds n0 of the window through the derotated captures
    expect(result["cap_indices"][1:] == [start] * len(segments),
           f"cap_index {result['cap_indices']} over the captures, expected {start} throughout")

    # The model itself must stay close to a floating-point transform, except where the
    # rotation saturates on purpose.
    for segment in range(8 if not case.get("saturates") else 0):
        part = slice(segment * SEGMENT, (segment + 1) * SEGMENT)
        power, exponent = fft_segment(window_i[part], window_q[part])
        reference = np.abs(np.fft.fft(window_i[part] + 1j * window_q[part])) ** 2 / 4.0 ** exponent
        deviation = np.max(np.abs(power - reference)) / np.max(reference)
        expect(deviation < 0.05, f"segment {segment}: model deviates {deviation:.3f} from a float FFT")

    # window spectra
    expect(len(result["reads"]) == 1 + len(segments), f"{len(result['reads'])} buffer reads")
    reads = result["reads"][0] if result["reads"] else []
    expect(len(reads) == WINDOW, f"{len(reads)} words read after the window FFT")
    for segment in range(8):
        power, exponent = fft_segment(window_i[segment * SEGMENT:(segment + 1) * SEGMENT],
                                      window_q[segment * SEGMENT:(segment + 1) * SEGMENT])
        got_exponent = (result["exponents"][0] >> (4 * segment)) & 15
        expect(got_exponent == exponent, f"segment {segment}: exponent {got_exponent} expected {exponent}")
        for b in range(SEGMENT):
            got = reads[buffer_address(segment, b)] if len(reads) == WINDOW else -1
            expect(got == power[b], f"segment {segment} bin {b}: power {got} expected {power[b]}")

    # single-segment spectra and their power streams
    stream = result["stream"]
    expect(len(stream) == 128 * (1 + len(segments)),
           f"{len(stream)} power stream entries, expected 128 for each FFT")
    for number, (label, part_i, part_q) in enumerate(segments, start=1):
        power, exponent = fft_segment(part_i, part_q)
        got_exponent = result["exponents"][number] & 15 if len(result["exponents"]) > number else -1
        expect(got_exponent == exponent, f"{label} exponent {got_exponent} expected {exponent}")
        reads = result["reads"][number] if len(result["reads"]) > number else []
        expect(len(reads) == 1024, f"{len(reads)} words read after the {label} FFT")
        for b in range(SEGMENT if len(reads) == 1024 else 0):
            got = reads[buffer_address(0, b)]
            expect(got == power[b], f"{label} bin {b}: power {got} expected {power[b]}")
        for entry, (b, low, high) in enumerate(stream[128 * number:128 * (number + 1)]):
            expect(b == entry and low == power[b] and high == power[b + 128],
                   f"{label} stream entry {entry}: bin {b} values {low} {high}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator-command", metavar="TEMPLATE",
                        help="simulator command with {filelist}, {top} and {seed}, instead of Verilator")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "front"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spoil", metavar="FILE", help="spoiled copy of one RTL file, used in its place")
    parser.add_argument("cases", nargs="*", default=CASES)
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    if arguments.simulator_command:
        command = simulator_command(arguments.build, arguments.simulator_command, arguments.seed, arguments.spoil)
        simulator = command[0]
    else:
        command = build_verilator(arguments.build, arguments.spoil)
        simulator = "verilator"

    failures = 0
    for number, name in enumerate(arguments.cases):
        rng = np.random.default_rng(arguments.seed * 100 + number)
        case = make_case(name, rng)
        mark = 100 + number
        prefix = os.path.join(arguments.build, f"{simulator}_{name}")
        write_hex(prefix + "_ddc.hex", *case["ddc"])
        write_hex(prefix + "_rot.hex", *case["rot"])
        plusargs = [f"+ddc={prefix}_ddc.hex", f"+rot={prefix}_rot.hex", f"+out={prefix}.out",
                    f"+ddc_count={len(case['ddc'][0])}", f"+rot_count={len(case['rot'][0])}",
                    f"+source={case['source']}", f"+fourth={case['fourth']}", f"+gain={case['gain']}",
                    f"+gaps={case['gaps']}", f"+mark={mark}", "+dump=3", f"+seed={arguments.seed + number}",
                    f"+reset_in_fft={case.get('reset_in_fft', 0)}", f"+rotated={case.get('rotated', 0)}"]
        run = subprocess.run(command + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log = [line for line in run.stdout.splitlines() if " Reading " not in line and " Writing " not in line]
        with open(prefix + ".log", "w") as handle:
            handle.write("\n".join(log) + "\n")
        result = parse(prefix + ".out")
        errors = check_case(name, case, result, mark)
        if run.returncode != 0:
            errors.insert(0, f"simulator exit {run.returncode}, see {prefix}.log")
        status = "FAIL" if errors else "PASS"
        cycles = ", ".join(f"FFT of {segments} segments {count} cycles"
                           for segments, count in sorted(result["cycles"].items()))
        print(f"{status} {name}: {cycles}, capture done {result.get('latency')} cycles after the last sample")
        for error in errors:
            print("    " + error)
        failures += bool(errors)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
