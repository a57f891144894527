#!/usr/bin/env python3
# ------------------------------------------------------------------
# reached_proof.py: step proof of a reached mutant of the channel
# ------------------------------------------------------------------
"""Prove that a mutant of reached changes no port of the canceller channel.

The channel RTL and the mutant are read whole, with CHANNEL 0, and every
register is cut into its present value (an input) and its next value (an
output). One step of both is then proved for every input and every state
in which the two agree on all registers but reached, and agree on reached
too wherever primed is set: the outputs and the code buffer macro pins
agree, and so does the next state, under the same rule. Two copies that
start from the same state, after the same reset, therefore agree at every
port for ever.

The model of the step takes each kit clock gate as an enable of its
registers, the code buffer macro as a box whose read data is the same in
both designs (its pins agree in every earlier step), an asynchronous reset
as acting within the step, and a table read past its end as zero in both.

Exit code 0: proved. 1: a step breaks the rule (the proof fails). 2: the
proof could not be run.
"""

import argparse
import json
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import channel_mutant  # noqa: E402

BOXES = HERE / "channel_boxes.sv"
REGISTER_TYPES = ("$dff", "$dffe", "$aldff", "$aldffe")


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"yosys failed, see {log}")
        sys.exit(2)


# ------------------------------------------------------------------
# Gated clocks as enables, registers named by their nets
# ------------------------------------------------------------------
# Every register behind a kit clock gate takes the clock of the gate and
# the gate's enable (GATE or SCE), which is what the latch of the gate lets
# through to the next rising edge. The gate must drive registers alone.
def ungate(module):
    cells = module["cells"]
    clock = module["ports"]["clk"]["bits"][0]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != "sg13g2_slgcp_1":
            continue
        pins = cell["connections"]
        if pins["CLK"] != [clock]:
            raise ValueError(f"{name}: gate not on clk")
        cells[name + ".enable"] = {
            "hide_name": 0, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["GATE"], "B": pins["SCE"], "Y": [next_bit]},
        }
        gates[pins["GCLK"][0]] = next_bit
        next_bit += 1
        del cells[name]

    moved = 0
    for name, cell in cells.items():
        pins = cell["connections"]
        if pins.get("CLK", [None])[0] not in gates:
            continue
        if cell["type"] not in ("$dff", "$aldff"):
            raise ValueError(f"{name}: {cell['type']} on a gated clock")
        cell["type"] += "e"
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        pins["EN"] = [gates[pins["CLK"][0]]]
        pins["CLK"] = [clock]
        moved += 1

    read = {bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits}
    read |= {bit for port in module["ports"].values() for bit in port["bits"]}
    if read & set(gates):
        raise ValueError("a gated clock reaches more than registers")
    return len(gates), moved


def name_registers(module):
    nets = {}
    for name, net in module["netnames"].items():
        if not net["hide_name"]:
            nets.setdefault(tuple(net["bits"]), []).append(name)
    named = {}
    for name, cell in module["cells"].items():
        if cell["type"] in REGISTER_TYPES:
            found = nets.get(tuple(cell["connections"]["Q"]))
            if not found:
                raise ValueError(f"{name}: register without a net of its own")
            name = "state." + min(found)
        named[name] = cell
    module["cells"] = named


# ------------------------------------------------------------------
# Registers cut into present and next value
# ------------------------------------------------------------------
def cut_registers(module):
    for name, cell in list(module["cells"].items()):
        if cell["type"] == "$dff" and name.startswith("state."):
            base = name[len("state."):]
            module["ports"][base + ".q"] = {"direction": "input", "bits": cell["connections"]["Q"]}
            module["ports"][base + ".d"] = {"direction": "output", "bits": cell["connections"]["D"]}
            del module["cells"][name]
    left = [name for name, cell in module["cells"].items() if "dff" in cell["type"] or "latch" in cell["type"]]
    if left:
        raise ValueError(f"registers left uncut: {left[:5]}")


def design(label, channel, sources, folder):
    raw = folder / f"{label}_read.json"
    yosys(f"read_slang --ignore-assertions --top canceller_channel -G CHANNEL=0 {sources} {BOXES} {channel}; "
          "hierarchy -top canceller_channel; proc; flatten; memory_map; opt_clean; "
          f"write_json {raw}", folder / f"{label}_read.log")

    data = json.loads(raw.read_text())
    module = data["modules"]["canceller_channel"]
    gates, moved = ungate(module)
    name_registers(module)
    enabled = folder / f"{label}_enabled.json"
    enabled.write_text(json.dumps(data))

    # table reads past the end give x, taken as zero in both designs
    cut = folder / f"{label}_cut.json"
    yosys(f"read_json {enabled}; hierarchy -top canceller_channel; techmap t:$shiftx; opt_clean; "
          "setundef -zero; setundef -zero -undriven; async2sync; dffunmap; "
          f"expose -evert t:RM_IHPSG13_1P_512x32_c2_bm_bist; write_json {cut}", folder / f"{label}_cut.log")

    data = json.loads(cut.read_text())
    module = data["modules"].pop("canceller_channel")
    cut_registers(module)
    data["modules"] = {label: module}
    (folder / f"{label}.json").write_text(json.dumps(data))
    print(f"{label}: {gates} clock gates, {moved} gated registers, "
          f"{sum(name.endswith('.q') for name in module['ports'])} registers cut")
    return module["ports"]


# ------------------------------------------------------------------
# Step of both designs
# ------------------------------------------------------------------
def identifier(name):
    return name if name.isidentifier() else f"\\{name} "


def step_module(ports):
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    width = {name: len(port["bits"]) for name, port in ports.items()}

    def vector(name):
        return f"[{width[name] - 1}:0] " if width[name] > 1 else ""

    lines = ["module reached_step ("]
    lines.append(",\n".join([f"  input wire {vector(name)}in_{index}" for index, name in enumerate(inputs)]
                            + ["  input wire mutant_reached"]))
    lines.append(");")
    for side in ("channel", "mutant"):
        for index, name in enumerate(outputs):
            lines.append(f"  wire {vector(name)}{side}_{index};")
    for side in ("channel", "mutant"):
        pins = []
        for index, name in enumerate(inputs):
            source = "mutant_reached" if side == "mutant" and name == "reached.q" else f"in_{index}"
            pins.append(f"    .{identifier(name)}({source})")
        pins += [f"    .{identifier(name)}({side}_{index})" for index, name in enumerate(outputs)]
        lines.append(f"  {side} u_{side} (\n" + ",\n".join(pins) + "\n  );")

    primed_q = f"in_{inputs.index('primed.q')}"
    reached_q = f"in_{inputs.index('reached.q')}"
    primed_d = outputs.index("primed.d")
    reached_d = outputs.index("reached.d")
    checks = {}
    for index, name in enumerate(outputs):
        if name != "reached.d":
            checks[f"same_{index}"] = (f"channel_{index} == mutant_{index}", name)
    checks["same_reached"] = (f"!channel_{primed_d} || channel_{reached_d} == mutant_{reached_d}",
                              "reached.d where primed.d is set")
    for wire, (condition, name) in checks.items():
        lines.append(f"  wire {wire} = {condition};")
    lines.append("  always @* begin")
    lines.append(f"    assume (!{primed_q} || {reached_q} == mutant_reached);")
    for wire in checks:
        lines.append(f"    assert ({wire});")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", {wire: name for wire, (condition, name) in checks.items()}


# ------------------------------------------------------------------
# Run folder, port comparison and the proof of one step
# ------------------------------------------------------------------
def run_folder(path):
    folder = pathlib.Path(path).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.iterdir():
        if old.is_file():
            old.unlink()
    return folder


def same_ports(channel_ports, mutant_ports):
    if {name: port["direction"] for name, port in channel_ports.items()} != \
       {name: port["direction"] for name, port in mutant_ports.items()}:
        print("the two designs differ in their registers or ports")
        sys.exit(2)


def prove_step(folder, top, text, checks, generator):
    """Prove the step module and exit: 0 proved, 1 refuted, 2 no answer."""
    (folder / "step.sv").write_text(f"// generated by {generator}\n" + text)
    log = folder / "step.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p",
                             f"read_json {folder / 'channel.json'}; read_json {folder / 'mutant.json'}; "
                             f"read_verilog -formal {folder / 'step.sv'}; hierarchy -top {top}; proc; chformal -lower; "
                             "flatten; opt; sat -prove-asserts -set-assumes -verify "
                             + " ".join(f"-show {wire}" for wire in checks)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    report = log.read_text()
    if result.returncode == 0 and "SUCCESS!" in report:
        print(f"proved: ports, macro pins and next values agree in every step ({len(checks)} checks)")
        sys.exit(0)
    if "proof did fail" in report:
        broken = [checks[fields[0].lstrip("\\")] for fields in (line.split() for line in report.splitlines())
                  if len(fields) >= 4 and fields[0].lstrip("\\") in checks and fields[-1] == "0"]
        print(f"refuted: a step breaks the rule at {', '.join(broken) or 'a check'}, see {log}")
        sys.exit(1)
    print(f"no answer, see {log}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mutant", choices=sorted(channel_mutant.MUTANTS))
    parser.add_argument("folder", help="run folder, emptied first")
    arguments = parser.parse_args()

    folder = run_folder(arguments.folder)

    rtl = pathlib.Path("rtl")
    channel = rtl / "canceller_channel.sv"
    mutant = folder / "mutant" / "canceller_channel.sv"
    try:
        channel_mutant.write(arguments.mutant, channel, mutant)
    except ValueError as error:
        print(error)
        sys.exit(2)
    sources = " ".join(str(path) for path in [rtl / "agraffe_pkg.sv", rtl / "lib" / "register_clock_gate.sv",
                                              rtl / "lib" / "sram_1p_512x32.sv"]
                       + sorted(path for path in rtl.glob("canceller_*.sv") if path != channel))

    try:
        channel_ports = design("channel", channel, sources, folder)
        mutant_ports = design("mutant", mutant, sources, folder)
    except ValueError as error:
        print(error)
        sys.exit(2)
    same_ports(channel_ports, mutant_ports)

    text, checks = step_module(channel_ports)
    prove_step(folder, "reached_step", text, checks, "scripts/proofs/reached_proof.py")


if __name__ == "__main__":
    main()
