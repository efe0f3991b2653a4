#!/usr/bin/env python3
"""Nets of the routed second revision that the ID change reconnects.

The read data of the register file is held in response_data, whose flops load
the read view when a request executes. For each bit in which the new ID
differs from the old one, this finds the gate in front of that flop and its
input that carries the read view, and checks by simulation that the input
holds the old ID bit whenever the request addresses ID (0x000), either alone or
ANDed with the execute strobe where synthesis merged the two. It also finds
every net whose function of the AXI address registers is the ID decode or its
complement, by evaluating the netlist on all their patterns, and writes all
of it for the metal-only stage.

    id_taps.py NETLIST LIBERTY OLD_ID NEW_ID OUT.tcl
"""

import random
import re
import sys

from eco_taps import cell_functions, evaluate, propagate

ADDRESS_BITS = 10
STATE_CELLS = r"__(s?e?df|dl[xr]|s?dlclkp)|sky130_sram_"


def parse_cells(netlist):
    text = open(netlist).read()
    inputs = []
    for msb, lsb, name in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        inputs += [name] if msb == "" else [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
    cells = []
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3))}
        cells.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return inputs, cells


def address_is(v, value):
    match_write = match_read = -1
    for bit in range(ADDRESS_BITS):
        write_bit = v[f"aw_address[{bit}]"]
        read_bit = v[f"ar_address[{bit}]"]
        match_write &= write_bit if (value >> bit) & 1 else ~write_bit
        match_read &= read_bit if (value >> bit) & 1 else ~read_bit
    return (v["request_write"] & match_write) | (~v["request_write"] & match_read)


def register(cells, name):
    pattern = re.escape(name) + r"\$_\w+"
    found = [(master, inst, pins) for master, inst, pins in cells if re.fullmatch(pattern, inst)]
    if len(found) != 1:
        sys.exit(f"id_taps: register {name} found {len(found)} times")
    return found[0]


def candidates(values, table, mask):
    found = []
    for net, value in sorted(values.items()):
        if value == table:
            found.append((net.lstrip("\\"), 0))
        elif value == (~table & mask):
            found.append((net.lstrip("\\"), 1))
    return found


def simulate(cells, functions, seeds, width):
    """Every combinational net from the flop, macro and tie outputs, in parallel words."""
    mask = (1 << width) - 1
    values = dict(seeds)
    for master, _, pins in cells:
        if master.endswith("__conb_1"):
            values[pins.get("HI", "")] = mask
            values[pins.get("LO", "")] = 0
    gates = [(functions[master], pins) for master, _, pins in cells
             if not re.search(STATE_CELLS, master) and functions.get(master)]
    propagate(gates, values, mask)
    return values


def main():
    netlist, liberty, old_text, new_text, out = sys.argv[1:6]
    old_id = int(old_text, 16)
    new_id = int(new_text, 16)
    functions = cell_functions(liberty)
    inputs, cells = parse_cells(netlist)

    # ID decode and execute, on every pattern of the address registers
    registers = (["u_axi.request", "u_register_file.acknowledge", "u_axi.request_write"]
                 + [f"u_axi.aw_address[{bit}]" for bit in range(ADDRESS_BITS)]
                 + [f"u_axi.ar_address[{bit}]" for bit in range(ADDRESS_BITS)])
    values, variables, mask = evaluate(cells, functions, registers)
    id_table = address_is(variables, 0) & mask
    execute_table = variables["request"] & ~variables["acknowledge"] & mask
    id_nets = candidates(values, id_table, mask)
    execute_candidates = candidates(values, execute_table, mask)
    execute_nets = {net for net, _ in execute_candidates}
    execute_true = [net for net, inverted in execute_candidates if not inverted]
    print(f"id_taps: {len(id_nets)} nets carry the ID decode, {len(execute_nets)} carry execute")
    if not id_nets:
        sys.exit("id_taps: no net of the layout carries the ID decode")

    # Gate in front of each changed response_data bit, and its read-view input
    drivers = {}
    for master, inst, pins in cells:
        for pin, net in pins.items():
            if pin in functions.get(master, {}):
                drivers[net] = (master, inst, pins)
    changes = []
    for bit in range(32):
        if not ((old_id ^ new_id) >> bit) & 1:
            continue
        _, flop, flop_pins = register(cells, f"u_register_file.response_data[{bit}]")
        master, gate, gate_pins = drivers[flop_pins["D"]]
        outputs = functions[master]
        read_pins = [pin for pin, net in gate_pins.items()
                     if pin not in outputs and net.lstrip("\\") not in execute_nets and net != flop_pins["Q"]]
        if len(read_pins) != 1:
            sys.exit(f"id_taps: {gate} in front of {flop} has read-view inputs {read_pins}, expected one")
        changes.append((bit, (new_id >> bit) & 1, flop, gate, read_pins[0], gate_pins[read_pins[0]]))

    # The read-view input holds the old ID bit whenever ID is addressed, or
    # that bit ANDed with execute. Every flop and macro output starts random,
    # and half the words address ID.
    generator = random.Random(1)
    width = 64
    word_mask = (1 << width) - 1
    state_outputs = [pins[pin] for master, _, pins in cells if re.search(STATE_CELLS, master)
                     for pin in pins if pin in ("Q", "Q_N") or pin.startswith("dout")]
    address_nets = {}
    for side in ("aw", "ar"):
        for bit in range(ADDRESS_BITS):
            address_nets[register(cells, f"u_axi.{side}_address[{bit}]")[2]["Q"]] = 1
    if not execute_true:
        sys.exit("id_taps: no net of the layout carries execute")
    gated = {bit: True for bit, *_ in changes}
    states = []
    for trial in range(8):
        seeds = {net: generator.getrandbits(width) for net in state_outputs + inputs}
        # functional mode, out of reset
        seeds.update({"scan_en": 0, "test_mode": 0, "rst_core_n": word_mask, "rst_axi_n": word_mask})
        addressed = generator.getrandbits(width)
        for net in address_nets:
            seeds[net] &= ~addressed & word_mask
        state = simulate(cells, functions, seeds, width)
        execute_word = state.get(execute_true[0], state.get("\\" + execute_true[0]))
        if execute_word is None:
            sys.exit(f"id_taps: execute net {execute_true[0]} was not evaluated")
        states.append((addressed, execute_word, state))
        for bit, _, flop, gate, pin, net in changes:
            if net not in state:
                sys.exit(f"id_taps: {net} at {gate}/{pin} was not evaluated")
            # a read view that synthesis merged with execute is low whenever execute is
            if state[net] & ~execute_word & word_mask:
                gated[bit] = False
    for addressed, execute_word, state in states:
        for bit, _, flop, gate, pin, net in changes:
            expected = word_mask if (old_id >> bit) & 1 else 0
            if gated[bit]:
                expected &= execute_word
            if (state[net] ^ expected) & addressed:
                sys.exit(f"id_taps: {net} at {gate}/{pin} does not read bit {bit} of ID when ID is addressed")
    print(f"id_taps: read-view inputs checked on {8 * width} random states")

    with open(out, "w") as tcl:
        tcl.write("# Generated by scripts/id_taps.py from the second revision's netlist\n")
        tcl.write(f"set id_old 0x{old_id:08x}\n")
        tcl.write(f"set id_new 0x{new_id:08x}\n")
        tcl.write("set id_decode_candidates {" + " ".join(f"{{{net} {inverted}}}" for net, inverted in id_nets) + "}\n")
        tcl.write("set id_execute_candidates {" + " ".join(f"{{{net} {inverted}}}" for net, inverted in execute_candidates) + "}\n")
        tcl.write("# bit, its new value, flop, gate in front of it, the gate's read-view pin and net,\n")
        tcl.write("# and 1 where that net is the read view ANDed with execute\n")
        tcl.write("set id_changes {\n")
        for bit, value, flop, gate, pin, net in changes:
            tcl.write(f"    {{{bit} {value} {{{flop}}} {{{gate}}} {pin} {{{net.lstrip(chr(92))}}} {1 if gated[bit] else 0}}}\n")
        tcl.write("}\n")
    for bit, value, flop, gate, pin, net in changes:
        form = "the read view and execute" if gated[bit] else "the read view"
        print(f"id_taps: bit {bit} becomes {value}: {gate}/{pin} on {net} ({form}) feeds {flop}")


if __name__ == "__main__":
    main()
