#!/usr/bin/env python3
# usage: mutant_miter.py GOLD.json GATE.json OUT.v [--hold NAME=VALUE] [--drive NAME=EXPR]
#                        [--loose NAME] [--invariant EXPR]
# In EXPR, G(name) and M(name) are a port of the original and of the mutant, E(name) is true where
# the two are equal, and I(name) is a free input of the miter. A driven input stays a free input
# of the miter, and both units get EXPR in its place.
#
# Where the mutant's registers were cut (an input NAME.i for the logic that reads register NAME),
# that input takes the original's register, or the mutant's own for a loose register. The mutant's
# register itself is still compared, so the miter fails in the first cycle in which the two differ,
# and up to that cycle the substitution changes nothing.

import argparse
import json
import re


def identifier(prefix, name):
    return prefix + re.sub(r"\W", "_", name)


def expand(text):
    text = re.sub(r"E\(([\w.\[\]$]+)\)",
                  lambda match: f"({identifier('g_', match.group(1))} == {identifier('m_', match.group(1))})",
                  text)
    text = re.sub(r"G\(([\w.\[\]$]+)\)", lambda match: identifier("g_", match.group(1)), text)
    text = re.sub(r"M\(([\w.\[\]$]+)\)", lambda match: identifier("m_", match.group(1)), text)
    return re.sub(r"I\(([\w.\[\]$]+)\)", lambda match: identifier("i_", match.group(1)), text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gold")
    parser.add_argument("gate")
    parser.add_argument("out")
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--drive", action="append", default=[])
    parser.add_argument("--loose", action="append", default=[])
    parser.add_argument("--invariant", action="append", default=[])
    options = parser.parse_args()

    ports = json.load(open(options.gold))["modules"]["gold"]["ports"]
    inputs = {name: len(port["bits"]) for name, port in ports.items() if port["direction"] == "input"}
    outputs = {name: len(port["bits"]) for name, port in ports.items() if port["direction"] == "output"}
    gate_ports = json.load(open(options.gate))["modules"]["gate"]["ports"]
    cuts = [name for name in gate_ports if name not in ports]
    for name in cuts:
        if not name.endswith(".i") or name[:-2] not in outputs:
            raise SystemExit(f"mutant_miter: the mutant's port {name} is not a cut register")
    for name in ports:
        if name not in gate_ports:
            raise SystemExit(f"mutant_miter: the mutant has no port {name}")

    held = dict(item.split("=", 1) for item in options.hold)
    driven = dict(item.split("=", 1) for item in options.drive)
    for name in list(held) + list(driven):
        if name not in inputs:
            raise SystemExit(f"mutant_miter: no input {name}")
    for name in options.loose:
        if name + ".i" not in cuts:
            raise SystemExit(f"mutant_miter: {name} is not a register of the mutant")

    def width(bits):
        return f"[{bits - 1}:0] " if bits > 1 else ""

    lines = ["`default_nettype none", "", "module proof ("]
    free = [name for name in inputs if name not in held]
    heads = [f"  input {width(inputs[name])}{identifier('i_', name)}" for name in free]
    heads.append("  output bad_outputs")
    heads += [f"  output bad_invariant_{index}" for index in range(len(options.invariant))]
    lines.append(",\n".join(heads))
    lines.append(");")
    lines.append("")

    connections = {}
    for name, bits in inputs.items():
        if name in held:
            connections[name] = held[name]
        elif name in driven:
            wire = identifier("d_", name)
            lines.append(f"  wire {width(bits)}{wire} = {expand(driven[name])};")
            connections[name] = wire
        else:
            connections[name] = identifier("i_", name)
    for name, bits in outputs.items():
        lines.append(f"  wire {width(bits)}{identifier('g_', name)};")
        lines.append(f"  wire {width(bits)}{identifier('m_', name)};")
    lines.append("")

    for module, prefix, instance in (("gold", "g_", "u_gold"), ("gate", "m_", "u_gate")):
        pins = [f"    .\\{name} ({connections[name]})" for name in inputs]
        pins += [f"    .\\{name} ({identifier(prefix, name)})" for name in outputs]
        if module == "gate":
            for name in cuts:
                source = "m_" if name[:-2] in options.loose else "g_"
                pins.append(f"    .\\{name} ({identifier(source, name[:-2])})")
        lines.append(f"  {module} {instance} (")
        lines.append(",\n".join(pins))
        lines.append("  );")
        lines.append("")

    compared = [name for name in outputs if name not in options.loose]
    terms = [f"({identifier('g_', name)} != {identifier('m_', name)})" for name in compared]
    lines.append("  assign bad_outputs = " + " |\n    ".join(terms or ["1'b0"]) + ";")
    for index, expression in enumerate(options.invariant):
        lines.append(f"  assign bad_invariant_{index} = !({expand(expression)});")
    lines.append("")
    lines.append("endmodule")
    open(options.out, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
