#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gated_share import DEFAULT_LIBERTY, CheckError, is_spare, is_tie, liberty_cells, parse_netlist  # noqa: E402

SCAN_INPUTS = ["x_sample[0]", "x_sample[1]", "x_sample[2]", "y_sample[0]",
               "y_sample[1]", "y_sample[2]", "ref_sample[0]", "ref_sample[1]"]
SCAN_OUTPUTS = [f"result_data[{index}]" for index in range(8)]
CHAIN_CLOCKS = ["clk"] * 7 + ["sample_clk"]
TEST_PORT = "test_mode"


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        for instance, (cell, pins) in netlist.instances.items():
            for pin, nets in pins.items():
                direction = "output" if cell == "<assign>" and pin == "Y" else \
                    "input" if cell == "<assign>" else cells[cell].pins[pin]["direction"]
                for net in nets:
                    if direction in ("output", "inout"):
                        self.drivers[net] = (instance, pin)
                    if direction in ("input", "inout"):
                        self.loads.setdefault(net, []).append((instance, pin))

        # the scan enable as the registers see it, through every buffered and inverted branch of its tree
        roots = set()
        for instance, (cell, pins) in netlist.instances.items():
            if cell != "<assign>" and cells[cell].kind == "flop" and len(pins.get("SCE", [])) == 1:
                net, parity = pins["SCE"][0], 0
                for _ in range(50):
                    driver = self.drivers.get(net)
                    if driver is None or driver[0] not in netlist.instances:
                        break
                    inputs = self.data_inputs(driver[0])
                    inverted = self.passes(driver[0], inputs[0]) if len(inputs) == 1 else None
                    if inverted is None:
                        break
                    net, parity = self.pin_net(driver[0], inputs[0]), parity ^ inverted
                roots.add((net, parity))
        self.scan_enable_nets = set()
        seen = set()
        pending = list(roots)
        while pending:
            net, parity = pending.pop()
            if (net, parity) in seen:
                continue
            seen.add((net, parity))
            if parity == 0:
                self.scan_enable_nets.add(net)
            for instance, pin in self.loads.get(net, []):
                inverted = self.passes(instance, pin)
                if inverted is not None and instance in netlist.instances:
                    pending.append((self.pin_net(instance, self.output_pin(instance)), parity ^ inverted))

    def data_inputs(self, instance):
        cell = self.cell(instance)
        if cell == "<assign>":
            return ["A"]
        return [pin for pin, info in self.cells[cell].pins.items()
                if info["direction"] == "input" and pin in self.netlist.instances[instance][1]]

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            raise CheckError(f"{instance}: pin {pin} is not connected to one net")
        return nets[0]

    def output_pin(self, instance):
        cell = self.cell(instance)
        outputs = [name for name, info in self.cells[cell].pins.items()
                   if info["direction"] == "output" and name in self.netlist.instances[instance][1]]
        if len(outputs) != 1:
            raise CheckError(f"{instance} ({cell}): not one connected output")
        return outputs[0]

    def passes(self, instance, pin):
        """Whether a value on this input pin reaches the output unchanged (buffer, pad) or inverted."""
        cell = self.cell(instance)
        if cell == "<assign>":
            return 0
        info = self.cells[cell]
        outputs = [name for name, pin_info in info.pins.items()
                   if pin_info["direction"] == "output" and name in self.netlist.instances[instance][1]]
        if len(outputs) != 1:
            return None
        output = outputs[0]
        function = (info.pins[output]["function"] or "").replace(" ", "")
        function = re.sub(r"\((!?\w+'?)\)", r"\1", function)
        function = re.sub(r"\((!?\w+'?)\)", r"\1", function)
        if function == pin:
            return 0
        if function in (f"!{pin}", f"{pin}'"):
            return 1
        return None

    def enable_gate_input(self, instance, pin):
        """Whether this pin is the data input of a two-input AND whose other input is the scan enable."""
        cell = self.cell(instance)
        if cell == "<assign>":
            return False
        info = self.cells[cell]
        pins = self.netlist.instances[instance][1]
        inputs = [name for name, pin_info in info.pins.items() if pin_info["direction"] == "input" and name in pins]
        outputs = [name for name, pin_info in info.pins.items() if pin_info["direction"] == "output" and name in pins]
        if len(inputs) != 2 or len(outputs) != 1 or pin not in inputs:
            return False
        other = [name for name in inputs if name != pin][0]
        function = re.sub(r"[\s()]", "", info.pins[outputs[0]]["function"] or "")
        if function not in (f"{pin}&{other}", f"{other}&{pin}", f"{pin}*{other}", f"{other}*{pin}"):
            return False
        return self.pin_net(instance, other) in self.scan_enable_nets

    def port_behind(self, net, depth=0):
        """The input port that drives this net through buffers, inverters and pads, and the inversions."""
        if net in self.netlist.ports and net not in self.drivers:
            return net, 0
        if net not in self.drivers or depth > 50:
            return None, 0
        instance, _ = self.drivers[net]
        cell = self.cell(instance)
        inputs = ["A"] if cell == "<assign>" else \
            [pin for pin, info in self.cells[cell].pins.items()
             if info["direction"] == "input" and pin in self.netlist.instances[instance][1]]
        inverted = self.passes(instance, inputs[0]) if len(inputs) == 1 else None
        if inverted is None:
            return None, 0
        port, inversions = self.port_behind(self.pin_net(instance, inputs[0]), depth + 1)
        return port, inversions + inverted

    def test_mux_input(self, instance):
        """The data pin that a mux selected by test_mode passes in test mode, else None."""
        pins = self.netlist.instances[instance][1]
        if not {"S", "A0", "A1"} <= set(pins):
            return None
        port, inversions = self.port_behind(self.pin_net(instance, "S"))
        if port != TEST_PORT:
            return None
        return "A0" if inversions % 2 else "A1"

    def tied_off(self, net, depth=0):
        """Whether a net is held by a tie cell or a constant, through buffers and inverters."""
        if net.startswith("const:"):
            return True
        if net not in self.drivers or depth > 50:
            return False
        instance, _ = self.drivers[net]
        cell = self.cell(instance)
        if cell != "<assign>" and is_tie(self.cells[cell]):
            return True
        inputs = ["A"] if cell == "<assign>" else \
            [pin for pin, info in self.cells[cell].pins.items()
             if info["direction"] == "input" and pin in self.netlist.instances[instance][1]]
        if len(inputs) != 1 or self.passes(instance, inputs[0]) is None:
            return False
        return self.tied_off(self.pin_net(instance, inputs[0]), depth + 1)

    def clock_of(self, net, depth=0):
        """Clock port and inversion count of a clock net in test mode."""
        if depth > 100:
            raise CheckError(f"clock path too deep at {net}")
        if net in self.netlist.ports and net not in self.drivers:
            return net, 0
        if net not in self.drivers:
            raise CheckError(f"clock net {net} has no driver")
        instance, _ = self.drivers[net]
        cell = self.cell(instance)
        kind = "logic" if cell == "<assign>" else self.cells[cell].kind
        pins = self.netlist.instances[instance][1]
        if kind == "gate":
            clock_pins = [name for name, info in self.cells[cell].pins.items() if info["clock"]]
            return self.clock_of(self.pin_net(instance, clock_pins[0]), depth + 1)
        if kind in ("flop", "latch", "macro"):
            raise CheckError(f"clock net {net} comes from {instance} ({cell}) in test mode")
        if {"S", "A0", "A1"} <= set(pins):
            selected = self.test_mux_input(instance)
            if selected is None:
                raise CheckError(f"clock mux {instance} is not selected by {TEST_PORT}")
            return self.clock_of(self.pin_net(instance, selected), depth + 1)
        inputs = [pin for pin in pins if cell == "<assign>" or self.cells[cell].pins[pin]["direction"] == "input"]
        if len(inputs) == 1:
            inverted = self.passes(instance, inputs[0])
            if inverted is not None:
                port, inversions = self.clock_of(self.pin_net(instance, inputs[0]), depth + 1)
                return port, inversions + inverted
        raise CheckError(f"clock net {net} passes {instance} ({cell}), which is not a buffer, gate or mux")


def trace_chain(design, scan_input, scan_output):
    """Follows a chain from its scan input port to its scan output port."""
    net = scan_input
    members = []
    inversions = 0
    visited = set()
    for _ in range(200000):
        if net in visited:
            raise CheckError(f"chain from {scan_input} loops at {net}")
        visited.add(net)
        scan_loads = []
        through = []
        for instance, pin in design.loads.get(net, []):
            cell = design.cell(instance)
            if cell != "<assign>" and design.cells[cell].kind == "flop" and pin == "SCD":
                scan_loads.append(instance)
            elif cell == "<assign>" or design.cells[cell].kind in ("logic", "pad"):
                inverted = design.passes(instance, pin)
                if inverted is None and design.enable_gate_input(instance, pin):
                    inverted = 0
                if inverted is not None:
                    through.append((instance, inverted))
        if scan_output in design.netlist.ports and net == scan_output:
            return members, inversions
        if len(scan_loads) > 1:
            raise CheckError(f"chain from {scan_input} forks at {net} into {len(scan_loads)} registers")
        if scan_loads:
            flop = scan_loads[0]
            members.append(flop)
            net = design.pin_net(flop, "Q")
            continue
        # no register here: follow buffers, pads and the test-mode output mux
        candidates = []
        for instance, inverted in through:
            candidates.append((design.pin_net(instance, design.output_pin(instance)), inverted))
        for instance, pin in design.loads.get(net, []):
            if pin in ("A0", "A1") and design.test_mux_input(instance) == pin:
                candidates.append((design.pin_net(instance, design.output_pin(instance)), 0))
        onward = [(next_net, inverted) for next_net, inverted in candidates if reaches_scan(design, next_net, scan_output)]
        if len(onward) != 1:
            raise CheckError(f"chain from {scan_input} ends at {net} after {len(members)} registers")
        net, inverted = onward[0]
        inversions += inverted
    raise CheckError(f"chain from {scan_input} has no end")


def reaches_scan(design, net, scan_output, depth=0):
    if net == scan_output:
        return True
    if depth > 20:
        return False
    for instance, pin in design.loads.get(net, []):
        cell = design.cell(instance)
        if cell != "<assign>" and design.cells[cell].kind == "flop":
            if pin == "SCD":
                return True
            continue
        if design.passes(instance, pin) is not None or design.enable_gate_input(instance, pin) \
                or (pin in ("A0", "A1") and design.test_mux_input(instance) == pin):
            if reaches_scan(design, design.pin_net(instance, design.output_pin(instance)), scan_output, depth + 1):
                return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--extra", type=int, default=96, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    simulator = os.environ.get("SIM_RUN")
    if not simulator:
        print("scan shift: FAIL (SIM_RUN is not set; run it through make, which takes the simulator from tools/tools.mk)")
        return 1
    here = os.path.dirname(os.path.abspath(__file__))
    os.makedirs(args.out, exist_ok=True)

    # chains from the netlist
    try:
        cells = {}
        for path in args.liberty or DEFAULT_LIBERTY:
            cells.update(liberty_cells(path))
        netlist = parse_netlist(args.netlist)
        unknown = sorted({cell for cell, _ in netlist.instances.values() if cell != "<assign>" and cell not in cells})
        if unknown:
            raise CheckError("cell types without a Liberty model: " + ", ".join(unknown))
        design = Design(netlist, cells)
        flops = [instance for instance, (cell, _) in netlist.instances.items()
                 if cell != "<assign>" and cells[cell].kind == "flop"]
        chains = []
        seen = set()
        for index, (scan_input, scan_output) in enumerate(zip(SCAN_INPUTS, SCAN_OUTPUTS)):
            members, inversions = trace_chain(design, scan_input, scan_output)
            rising = 0
            for flop in members:
                clock_pin = [name for name, info in cells[design.cell(flop)].pins.items() if info["clock"]][0]
                port, clock_inversions = design.clock_of(design.pin_net(flop, clock_pin))
                if port != CHAIN_CLOCKS[index]:
                    raise CheckError(f"chain {index}: {flop} is clocked from {port}, not {CHAIN_CLOCKS[index]}")
                rising += clock_inversions % 2 == 0
            overlap = seen.intersection(members)
            if overlap:
                raise CheckError(f"chain {index} shares registers with another chain, for example {sorted(overlap)[0]}")
            seen.update(members)
            chains.append((len(members), rising, inversions % 2))
            print(f"chain {index}: {scan_input} to {scan_output}, {len(members)} registers "
                  f"({len(members) - rising} on the falling edge), {'inverting' if inversions % 2 else 'not inverting'}")
        spares = [flop for flop in flops if is_spare(flop)]
        print(f"spare flip-flops on no chain: {len(set(spares) - seen)}")
        chained = sorted(seen.intersection(spares))
        if chained:
            raise CheckError(f"{len(chained)} spare flip-flops on a chain, for example {chained[0]}")
        loose = []
        for flop in spares:
            clock_pin = [name for name, info in cells[design.cell(flop)].pins.items() if info["clock"]][0]
            if not design.tied_off(design.pin_net(flop, clock_pin)):
                loose.append(flop)
        if loose:
            raise CheckError(f"{len(loose)} spare flip-flops with a clock that is not tied off, for example {loose[0]}")
        missing = sorted(set(flops) - seen - set(spares))
        if missing:
            raise CheckError(f"{len(missing)} flip-flops on no chain, for example {missing[0]}")
    except (CheckError, OSError) as error:
        print(f"scan shift: FAIL ({error})")
        return 1

    # shift simulation
    cycles = max(rising for _, rising, _ in chains) + args.extra
    plusargs = [f"+cycles={cycles}", f"+seed={args.seed}"]
    for index, (_, rising, inverting) in enumerate(chains):
        plusargs += [f"+delay{index}={rising}", f"+invert{index}={inverting}"]
    command = shlex.split(simulator) + [args.netlist, os.path.join(here, "scan_shift_tb.sv"),
                                         "--top", "scan_shift_tb"] + plusargs
    log_path = os.path.join(args.out, os.path.basename(args.netlist) + ".log")
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"scan shift: FAIL (simulation still running after {args.timeout} s, see {log_path})")
            return 1
        except OSError as error:
            print(f"scan shift: FAIL (simulator did not start: {error})")
            return 1
    lines = open(log_path).read().splitlines()
    for line in lines:
        if line.startswith(("shift chain", "scan shift:")):
            print(line)
    verdicts = [line for line in lines if line.startswith("SCAN SHIFT ")]
    reported = sum(1 for line in lines if re.match(r"shift chain \d:", line))
    if status != 0 or verdicts != ["SCAN SHIFT PASS"] or reported != len(chains):
        print(f"scan shift: FAIL (simulator exit {status}, see {log_path})")
        return 1
    print(f"scan shift: PASS ({cycles} shift cycles)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
