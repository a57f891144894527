#!/usr/bin/env python3
# ------------------------------------------------------------------
# load_duty.py: load duty of register groups and SRAM ports
# ------------------------------------------------------------------
import argparse
import collections
import csv
import re
import sys

from power_breakdown import BreakdownError, read_netlist, table
from register_groups import classify, register_name

REGISTER_CELL = re.compile(r"^sg13g2_(s?df|dl[hl])")
GATE_CELL = re.compile(r"^sg13g2_slgcp_")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_")
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
INDEX = re.compile(r"\[\d+\]$")


class DutyError(Exception):
    pass


# ------------------------------------------------------------------
# Netlist: registers, gates and SRAM macros
# ------------------------------------------------------------------
def design_items(path):
    cells = read_netlist(path)
    registers = {}
    gates = {}
    macros = []
    clock_loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                clock_loads[net].append((name, pin))
    for name, (cell, pins) in cells.items():
        if REGISTER_CELL.match(cell):
            found = classify(name)
            if found is None:
                raise DutyError(f"{name}: in no register group")
            registers[name] = found
        elif SRAM_CELL.match(cell):
            macros.append((name, cell))
        elif GATE_CELL.match(cell):
            gates[name] = pins.get("GCLK", [])

    # registers behind each gate, through any buffers of the tree
    gated = {}
    for gate, nets in gates.items():
        reached = []
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in clock_loads[net]:
                cell, pins = cells[load]
                if load in registers:
                    reached.append(load)
                elif BUFFER_CELL.match(cell):
                    pending += [out for key, outs in pins.items() if key in ("X", "Y") for out in outs]
        gated[gate] = reached
    return registers, gated, macros


# ------------------------------------------------------------------
# Value change dump
# ------------------------------------------------------------------
def read_header(file):
    """Full name of each variable, mapped to its identifier code."""
    scopes = []
    variables = {}
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            variables[".".join(scopes + [words[4]])] = words[3]
        elif words[0] == "$enddefinitions":
            return variables
    raise DutyError("the dump ends inside its header")


def register_variable(variables, top, name):
    """Dumped variable of one register bit: the element or vector holding it."""
    parts = register_name(name).split(".")
    scope = ".".join([top] + parts[:-1])
    reference = parts[-1]
    while True:
        found = variables.get(f"{scope}.{reference}")
        if found:
            return found
        if not INDEX.search(reference):
            raise DutyError(f"{name}: no variable in the dump (scope {scope})")
        reference = INDEX.sub("", reference)


class Port:
    """One port of an SRAM macro, sampled at the rising edges of its clock."""

    def __init__(self, macro, letter, variables, top, memory):
        self.name = f"{macro} {letter}"
        self.memory = memory
        scope = f"{top}.{macro}"
        self.codes = {}
        for pin in ("CLK", "MEN", "REN", "WEN", "ADDR"):
            code = variables.get(f"{scope}.{letter}_{pin}")
            if code is None:
                raise DutyError(f"{scope}: no pin {letter}_{pin} in the dump")
            self.codes[pin] = code
        self.cycles = self.enabled = self.reads = self.writes = self.idle = self.repeated = 0
        self.last_read = None

    def edge(self, settled):
        memory = self.memory
        self.cycles += 1
        enable, read, write = (settled.get(self.codes[pin]) == "1" for pin in ("MEN", "REN", "WEN"))
        address = settled.get(self.codes["ADDR"])
        if not enable:
            return
        self.enabled += 1
        self.reads += read
        self.writes += write
        self.idle += not (read or write)
        if write:
            memory["written"].add(address)
        if read:
            if address == self.last_read and address not in memory["written"]:
                self.repeated += 1
            self.last_read = address
            memory["written"].discard(address)


def measure(path, top, registers, gated, macros, clocks):
    with open(path, errors="replace") as file:
        variables = read_header(file)

        # identifiers of interest
        clock_code = {}
        for clock in clocks:
            code = variables.get(f"{top.rsplit('.', 1)[0]}.{clock}")
            if code is None:
                raise DutyError(f"no {clock} in the dump")
            clock_code[code] = clock
        group_codes = collections.defaultdict(set)
        for name, (group, _) in registers.items():
            group_codes[register_variable(variables, top, name)].add(group)
        gate_enable = {}
        gate_clock = collections.defaultdict(list)
        for gate in gated:
            scope = f"{top}.{register_name(gate).rsplit('.', 1)[0]}"
            enable, clock = variables.get(f"{scope}.enable"), variables.get(f"{scope}.clk")
            if enable is None or clock is None:
                raise DutyError(f"{scope}: no enable or clk of the clock gate in the dump")
            gate_enable[gate] = enable
            gate_clock[clock].append(gate)
        ports = []
        for macro, cell in macros:
            memory = {"written": set()}
            letters = "A" if "_1P_" in cell else "AB"
            ports += [Port(macro, letter, variables, top, memory) for letter in letters]
        port_clock = collections.defaultdict(list)
        for port in ports:
            port_clock[port.codes["CLK"]].append(port)
        sampled = {code for port in ports for code in port.codes.values()} | set(gate_enable.values())
        watched = set(clock_code) | set(group_codes) | sampled | set(gate_clock) | set(port_clock)

        # Values are sampled as they stood before the time step of the edge,
        # because registers loaded at that edge change within the same step.
        value = {}
        settled = {}
        step_changes = set()
        rising = []
        edges = collections.Counter()
        loaded = collections.Counter()
        last_cycle = {}
        gate_open = collections.Counter()
        gate_cycles = collections.Counter()

        def close_step():
            for code in rising:
                if code in clock_code:
                    edges[clock_code[code]] += 1
                for gate in gate_clock.get(code, ()):
                    gate_cycles[gate] += 1
                    gate_open[gate] += settled.get(gate_enable[gate]) == "1"
                for port in port_clock.get(code, ()):
                    port.edge(settled)
            for code in step_changes:
                for group in group_codes.get(code, ()):
                    clock = group_clock[group]
                    cycle = edges[clock]
                    if cycle and last_cycle.get(group) != cycle:
                        last_cycle[group] = cycle
                        loaded[group] += 1
            for code in step_changes:
                settled[code] = value[code]
            rising.clear()
            step_changes.clear()

        group_clock = {group: clock for group, clock in registers.values()}
        for line in file:
            head = line[:1]
            if head == "#":
                close_step()
                continue
            if head in "bBrR":
                payload, _, code = line[1:].rstrip("\n").partition(" ")
            elif head in "01xXzZ":
                payload, code = head, line[1:].rstrip("\n")
            else:
                continue
            if code not in watched:
                continue
            if value.get(code) == payload:
                continue
            if payload == "1" and value.get(code) == "0" and (code in clock_code or code in gate_clock
                                                              or code in port_clock):
                rising.append(code)
            value[code] = payload
            step_changes.add(code)
        close_step()

    if not all(edges[clock] for clock in clocks):
        raise DutyError(f"a clock never rose: {dict(edges)}")
    return edges, loaded, gate_open, gate_cycles, ports


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Load duty of register groups and SRAM ports from a dump.")
    parser.add_argument("vcd", help="value change dump of the bench's workload run")
    parser.add_argument("--netlist", required=True, help="netlist whose registers keep their RTL names")
    parser.add_argument("--top", default="agraffe_isu_tb.dut", help="scope of the design in the dump")
    parser.add_argument("--out", help="table of the group duties for power_breakdown.py")
    arguments = parser.parse_args()
    try:
        registers, gated, macros = design_items(arguments.netlist)
        clocks = sorted({clock for _, clock in registers.values()})
        edges, loaded, gate_open, gate_cycles, ports = measure(arguments.vcd, arguments.top, registers,
                                                               gated, macros, clocks)
    except (DutyError, BreakdownError, OSError) as error:
        print(f"load_duty: {error}", file=sys.stderr)
        return 1

    # group duty: changes, or the enables of the gates that clock its bits
    bits = collections.Counter(group for group, _ in registers.values())
    behind = collections.defaultdict(list)
    for gate, reached in gated.items():
        for register in reached:
            behind[registers[register][0]].append(gate)
    rows = []
    for group in sorted(bits):
        clock = next(clock for name, clock in registers.values() if name == group)
        cycles = edges[clock]
        change = loaded[group] / cycles
        if behind[group]:
            duty = sum(gate_open[gate] / gate_cycles[gate] for gate in behind[group]) / len(behind[group])
            duty = (duty * len(behind[group]) + change * (bits[group] - len(behind[group]))) / bits[group]
            source = f"gate enable, {len(behind[group])} of {bits[group]} bits"
        else:
            duty, source = change, "change"
        rows.append((group, clock, bits[group], cycles, loaded[group], duty, source))

    table(f"Register groups: cycles with a load, {arguments.vcd}",
          ["Group", "Clock", "Bits", "Cycles", "Changed", "Duty", "Measured by"],
          [[group, clock, count, cycles, changed, f"{100 * duty:.1f}%", source]
           for group, clock, count, cycles, changed, duty, source in rows])
    table("Register clock gates: share of their clock's cycles with the enable high",
          ["Gate", "Registers", "Cycles", "Open", "Duty"],
          [[register_name(gate).rsplit(".", 1)[0], len(gated[gate]), gate_cycles[gate], gate_open[gate],
            f"{100 * gate_open[gate] / gate_cycles[gate]:.1f}%" if gate_cycles[gate] else "-"]
           for gate in sorted(gated, key=register_name)])
    table("SRAM ports: share of clock cycles with each enable, and of enabled cycles",
          ["Port", "Cycles", "Enable", "Read", "Write", "Enable alone", "Read repeated"],
          [[port.name, port.cycles] + [f"{100 * count / port.cycles:.1f}%" if port.cycles else "-"
                                       for count in (port.enabled, port.reads, port.writes)]
           + [f"{100 * count / port.enabled:.1f}%" if port.enabled else "-" for count in (port.idle, port.repeated)]
           for port in ports])
    print(f"clock edges: {', '.join(f'{clock} {edges[clock]}' for clock in clocks)}")

    if arguments.out:
        with open(arguments.out, "w", newline="") as file:
            file.write("# written by scripts/load_duty.py\n")
            writer = csv.writer(file, delimiter="\t", lineterminator="\n")
            writer.writerow(["kind", "name", "clock", "bits", "cycles", "loaded", "duty", "source"])
            for group, clock, count, cycles, changed, duty, source in rows:
                writer.writerow(["group", group, clock, count, cycles, changed, f"{duty:.6f}",
                                 "change" if source == "change" else "gate"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
