"""Scan shift testbench for the stitched netlist"""

import argparse
import os
import random
import re
import sys

KIT = "$PDK_ROOT/sky130A/libs.ref"
CELL_MODELS = [
    f"{KIT}/sky130_fd_sc_hd/verilog/primitives.v",
    f"{KIT}/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
]
SRAM_MODELS = f"{KIT}/sky130_sram_macros/verilog"

PERIOD_NS = 40
PATTERN_BITS = 128

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def fail(message):
    sys.exit(f"scan shift: {message}")


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"no chain report {path}")
    chains = []
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) >= 3 and words[0].isdigit():
                chains.append((int(words[0]), words[1], int(words[2])))
    if not chains or [chain for chain, _, _ in chains] != list(range(len(chains))):
        fail(f"{path} does not list chains 0 to N-1")
    return chains


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    with open(path) as netlist:
        text = netlist.read()
    header = re.search(r"^module\s+(\w+)", text, re.M)
    if header is None:
        fail(f"{path} holds no module")
    body = text[header.end():]
    first_instance = INSTANCE.search(body)
    ports = {}
    for direction, msb, lsb, name in PORT.findall(body[: first_instance.start() if first_instance else None]):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports[name] = (direction, width)
    macros = [(cell, name) for cell, name in INSTANCE.findall(text) if cell.startswith("sky130_sram_")]
    return text, header.group(1), ports, macros


# Chain tracing
# Each statement is one cell. The scan path runs from SCD to Q, and from
# the port to the first SCD, and can pass through buffers and inverter pairs
# that the placer's repair put in.
def connections(statement):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^(){},]*?)\s*\)", statement)}


def trace(text, chain, length):
    registers = {}
    repeaters = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = connections(match.group(3))
        if "SCD" in pins:
            registers[pins["SCD"]] = (match.group(2), pins.get("Q"), match)
        elif set(pins) in ({"A", "X"}, {"A", "Y"}):
            repeaters.setdefault(pins["A"], []).append(pins.get("X", pins.get("Y")))

    def next_register(net):
        level = [net]
        for _ in range(16):
            for net in level:
                if net in registers:
                    return registers[net]
            level = [output for net in level for output in repeaters.get(net, [])]
        return None

    order = []
    found = next_register(f"scan_in[{chain}]")
    while found is not None and len(order) <= length:
        name, output, match = found
        order.append((name, match))
        found = next_register(output)
    return order


# Broken copy
# The SCD pin of the middle register of one chain is tied low.
def break_chain(text, chain, length):
    order = trace(text, chain, length)
    if len(order) != length:
        fail(f"chain {chain} traces to {len(order)} registers, the report gives {length}")
    position = length // 2
    name, match = order[position]
    statement = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", match.group(0), count=1)
    name = name.lstrip("\\")
    print(f"scan shift: chain {chain} broken at register {position} of {length} ({name}), SCD tied low")
    return text[: match.start()] + statement + text[match.end():]


def bench(top, ports, chains, macros, seed):
    cycles = max(length for _, _, length in chains) + PATTERN_BITS
    clocks = sorted({clock for _, clock, _ in chains})
    tied = {"test_mode": "1'b1", "scan_en": "1'b1"}
    for name in ("test_mode", "scan_en", "scan_in", "scan_out", *clocks):
        if name not in ports:
            fail(f"{top} has no port {name}")
    for name in ("scan_in", "scan_out"):
        if ports[name][1] != len(chains):
            fail(f"{name} is {ports[name][1]} bits wide for {len(chains)} chains")

    # The resets are active low and the synchronizers are bypassed in test
    # mode, so they are held high for the registers to shift.
    connect = []
    for name, (direction, width) in ports.items():
        if name in clocks:
            value = "clock"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif name in tied:
            value = tied[name]
        elif direction == "output":
            value = ""
        elif re.match(r"rst_\w*_n$", name):
            value = f"{width}'b1"
        else:
            value = f"{width}'b0"
        connect.append(f"        .{name} ({value})")

    generator = random.Random(seed)
    patterns = []
    while len(patterns) < len(chains):
        bits = generator.getrandbits(cycles)
        if bits not in patterns:
            patterns.append(bits)
    digits = (cycles + 3) // 4

    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"    localparam CHAINS = {len(chains)};",
        f"    localparam CYCLES = {cycles};",
        "",
        "    reg clock = 1'b0;",
        f"    always #{PERIOD_NS // 2} clock = ~clock;",
        "",
        "    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};",
        "    wire [CHAINS-1:0] scan_out;",
        "",
        f"    {top} dut (",
        ",\n".join(connect),
        "    );",
        "",
    ]
    if macros:
        lines.append("    // Quiet SRAM models, whose inputs toggle at random in shift")
        for _, instance in macros:
            lines.append(f"    defparam dut.{instance} .VERBOSE = 0;")
        lines.append("")
    lines += [
        "    // Patterns, first bit shifted in leftmost",
        "    reg [0:CYCLES-1] pattern [0:CHAINS-1];",
        "    integer length [0:CHAINS-1];",
        f"    reg [8*{max(len(clock) for clock in clocks)}-1:0] clock_name [0:CHAINS-1];",
        "    initial begin",
    ]
    for (chain, clock, length), bits in zip(chains, patterns):
        lines.append(f"        pattern[{chain}] = {cycles}'h{bits:0{digits}x};")
        lines.append(f'        length[{chain}] = {length};')
        lines.append(f'        clock_name[{chain}] = "{clock}";')
    lines += [
        "    end",
        "",
        "    // Shift",
        "    // Inputs change just after the falling edge and outputs are sampled",
        "    // 5 ns before the rising one. Before rising edge k the last register of a",
        "    // chain of length L holds pattern bit k - L, which is known from k = L on.",
        "    integer cycle, chain, failures;",
        "    integer checked [0:CHAINS-1];",
        "    integer wrong [0:CHAINS-1];",
        "    initial begin",
        "        for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "            checked[chain] = 0;",
        "            wrong[chain] = 0;",
        "        end",
        "        #1;",
        "        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "            for (chain = 0; chain < CHAINS; chain = chain + 1)",
        "                scan_in[chain] = pattern[chain][cycle];",
        f"            #{PERIOD_NS // 2 - 5 - 1};",
        "            for (chain = 0; chain < CHAINS; chain = chain + 1)",
        "                if (cycle >= length[chain]) begin",
        "                    checked[chain] = checked[chain] + 1;",
        "                    if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin",
        "                        if (wrong[chain] == 0)",
        '                            $display("chain %0d: scan_out[%0d] is %b at cycle %0d, expected pattern bit %0d (%b)",',
        "                                     chain, chain, scan_out[chain], cycle, cycle - length[chain],",
        "                                     pattern[chain][cycle - length[chain]]);",
        "                        wrong[chain] = wrong[chain] + 1;",
        "                    end",
        "                end",
        f"            #{PERIOD_NS // 2 + 5 + 1};",
        "        end",
        "",
        "        // Results",
        "        failures = 0;",
        '        $display("chain  clock     length  checked  result");',
        "        for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "            if (wrong[chain] == 0)",
        '                $display("%5d  %8s  %6d  %7d  pass", chain, clock_name[chain], length[chain], checked[chain]);',
        "            else begin",
        '                $display("%5d  %8s  %6d  %7d  FAIL, %0d bits wrong", chain, clock_name[chain], length[chain],',
        "                         checked[chain], wrong[chain]);",
        "                failures = failures + 1;",
        "            end",
        "        end",
        "        if (failures == 0)",
        '            $display("SCAN SHIFT PASS");',
        "        else",
        '            $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);',
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist")
    parser.add_argument("chains", help="chain report of the stitching stage")
    parser.add_argument("out", help="folder for the testbench and its file list")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN", help="tie the scan input of the middle register of CHAIN low, in a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    chains = read_chains(options.chains)
    text, top, ports, macros = read_netlist(options.netlist)
    os.makedirs(options.out, exist_ok=True)

    netlist = os.path.abspath(options.netlist)
    if options.break_chain is not None:
        if not 0 <= options.break_chain < len(chains):
            fail(f"no chain {options.break_chain}")
        netlist = os.path.abspath(os.path.join(options.out, "netlist.v"))
        with open(netlist, "w") as copy:
            copy.write(break_chain(text, options.break_chain, chains[options.break_chain][2]))

    testbench = os.path.abspath(os.path.join(options.out, "scan_shift_tb.sv"))
    with open(testbench, "w") as output:
        output.write(bench(top, ports, chains, macros, options.seed))

    with open(os.path.join(options.out, "scan_shift_tb.f"), "w") as files:
        files.write("-DFUNCTIONAL\n-DUNIT_DELAY=\n")
        for model in CELL_MODELS + [f"{SRAM_MODELS}/{cell}.v" for cell in sorted({cell for cell, _ in macros})]:
            files.write(f"-v {model}\n")
        files.write(f"{netlist}\n{testbench}\n")


if __name__ == "__main__":
    main()
