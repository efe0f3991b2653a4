#!/usr/bin/env python3
"""Nets of the routed base that carry the late change's control signals.

The clamp needs the tracking unit's step and handoff, and the flag needs the
register file's decodes of IRQ_STATUS and IRQ_ENABLE. The base computes each
of them from a few registers and spreads buffered and inverted copies. This
finds every net whose function of those registers equals each signal or its
complement, by evaluating the netlist on all input patterns with the cells'
Liberty functions, and writes them for the ECO stage, which takes the copy
nearest to its region.

    eco_taps.py NETLIST LIBERTY OUT.tcl
"""

import re
import sys


def tracking_signals(v):
    handoff = v["load_ready"] & v["input_load"] & v["input_valid"] & v["input_mark"] & ~v["input_stop"]
    step = v["input_valid"] & ~v["input_stop"] & (v["active"] | handoff)
    return {"step": step, "handoff": handoff}


def register_file_signals(v):
    def address_is(value):
        match_write = match_read = -1
        for bit in range(10):
            write_bit = v[f"aw_address[{bit}]"]
            read_bit = v[f"ar_address[{bit}]"]
            match_write &= write_bit if (value >> bit) & 1 else ~write_bit
            match_read &= read_bit if (value >> bit) & 1 else ~read_bit
        return (v["request_write"] & match_write) | (~v["request_write"] & match_read)

    execute = v["request"] & ~v["acknowledge"]
    write_enable = execute & v["request_write"]
    status = address_is(0x004)
    enable = address_is(0x005)
    return {
        "execute": execute,
        "write_enable": write_enable,
        "status_write": write_enable & status & v["w_strobe[0]"],
        "enable_write": write_enable & enable & v["w_strobe[0]"],
        "status_address": status,
        "enable_address": enable,
        "status_read": execute & status,
        "enable_read": execute & enable,
        "status_written": write_enable & status,
        "enable_written": write_enable & enable,
    }


# Each group: the registers (RTL names) and the signals made from them
GROUPS = [
    (["u_tracking.input_valid", "u_tracking.input_stop", "u_tracking.input_load", "u_tracking.input_mark",
      "u_tracking.load_ready", "u_tracking.active"], tracking_signals),
    (["u_axi.request", "u_register_file.acknowledge", "u_axi.request_write", "u_axi.w_strobe[0]"]
     + [f"u_axi.aw_address[{bit}]" for bit in range(10)]
     + [f"u_axi.ar_address[{bit}]" for bit in range(10)], register_file_signals),
]


def cell_functions(liberty):
    text = open(liberty).read()
    functions = {}
    starts = list(re.finditer(r'cell \("(sky130_fd_sc_hd__\w+)"\)', text))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        outputs = {}
        for pin in re.finditer(r'pin \("(\w+)"\) \{(.*?)\n        \}', body, re.S):
            function = re.search(r'function : "([^"]*)"', pin.group(2))
            if function and 'direction : "output"' in pin.group(2):
                outputs[pin.group(1)] = compile(python_expression(function.group(1)), match.group(1), "eval")
        functions[match.group(1)] = outputs
    return functions


def python_expression(function):
    expression = function.replace("!", " ~").replace("&", " & ").replace("|", " | ").replace("^", " ^ ")
    return re.sub(r"\b([A-Z]\w*)\b", r'v["\1"]', expression)


def variable_table(position, count):
    """All 2^count patterns, as an integer whose bit p is bit `position` of p."""
    size = 1 << count
    if position < 3:
        byte = {0: 0xAA, 1: 0xCC, 2: 0xF0}[position]
        return int.from_bytes(bytes([byte]) * (size // 8), "little")
    run = 1 << (position - 3)
    block = b"\x00" * run + b"\xff" * run
    return int.from_bytes(block * (size // 8 // len(block)), "little")


def evaluate(cells, functions, registers):
    count = len(registers)
    mask = (1 << (1 << count)) - 1
    values = {}
    variables = {}
    for position, register in enumerate(registers):
        pattern = re.escape(register) + r"\$_\w+"
        found = [pins["Q"] for _, name, pins in cells if re.fullmatch(pattern, name)]
        if len(found) != 1:
            sys.exit(f"eco_taps: register {register} found {len(found)} times")
        values[found[0]] = variable_table(position, count)
        variables[register.split(".")[-1]] = values[found[0]]

    # Every net whose cone reaches only these registers
    propagate([(functions[master], pins) for master, _, pins in cells if functions.get(master)], values, mask)
    return values, variables, mask


def propagate(gates, values, mask):
    """Values of every output whose inputs all have one, until none is left."""
    changed = True
    while changed:
        changed = False
        for outputs, pins in gates:
            inputs = [pin for pin in pins if pin not in outputs]
            if not inputs or not all(pins[pin] in values for pin in inputs):
                continue
            for pin, code in outputs.items():
                if pin in pins and pins[pin] not in values:
                    v = {name: values[pins[name]] for name in inputs}
                    values[pins[pin]] = eval(code) & mask
                    changed = True


def main():
    netlist, liberty, out = sys.argv[1:4]
    functions = cell_functions(liberty)
    text = open(netlist).read()
    cells = []
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3))}
        cells.append((match.group(1), match.group(2).lstrip("\\"), pins))

    with open(out, "w") as tcl:
        tcl.write("# Generated by scripts/eco_taps.py from the base netlist: nets that carry each\n")
        tcl.write("# control signal of the late change (0) or its complement (1)\n")
        for registers, signals in GROUPS:
            values, variables, mask = evaluate(cells, functions, registers)
            for signal, table in signals(variables).items():
                table &= mask
                found = []
                for net, value in sorted(values.items()):
                    name = net.lstrip("\\")
                    if value == table:
                        found.append(f"{{{name} 0}}")
                    elif value == (~table & mask):
                        found.append(f"{{{name} 1}}")
                tcl.write(f"set tap_candidates({signal}) {{{' '.join(found)}}}\n")
                print(f"{signal}: {len(found)} nets")


if __name__ == "__main__":
    main()
