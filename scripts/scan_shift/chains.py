"""Scan chains traced back from each scan_out bit through the netlist."""

import re

from netlist import port_bits

SCAN_FLOP = re.compile(r"^SDFH")
STEPS_LIMIT = 100000


class Trace:
    def __init__(self, chain, start=None, flops=0, inverted=False, problem=None):
        self.chain = chain
        self.start = start
        self.flops = flops
        self.inverted = inverted
        self.problem = problem
        self.members = []


def drivers(module, cell_outputs, blocks):
    """Net bit -> (instance, pin, bit index) for every output pin in the module."""
    found = {}
    for instance in module.instances:
        if instance.master in cell_outputs:
            pins = cell_outputs[instance.master]
        elif instance.master in blocks:
            pins = [p for p, d in blocks[instance.master].directions.items() if d == "output"]
        else:
            continue
        for pin in pins:
            for index, bit in enumerate(instance.pins.get(pin, [])):
                found[bit] = (instance, pin, index)
    return found


def trace(module, cell_outputs, repeater_cells, blocks, block_traces, chains):
    """One Trace per scan_out bit of module, from the bit back to the scan_in bit it starts at."""
    driver = drivers(module, cell_outputs, blocks)
    assigned = {}
    for left, right in module.assigns:
        for l, r in zip(left, right):
            assigned[l] = r
    inputs = {}
    for name, direction in module.directions.items():
        if direction == "input":
            for bit in port_bits(module, name):
                inputs[bit] = bit
    outs = port_bits(module, "scan_out")

    traces = []
    for chain in range(chains):
        bit = f"scan_out[{chain}]"
        if bit not in outs:
            traces.append(Trace(chain, problem=f"no port {bit}"))
            continue
        result = Trace(chain)
        net = bit
        for _ in range(STEPS_LIMIT):
            if net in inputs:
                match = re.fullmatch(r"scan_in\[(\d+)\]", net)
                if match:
                    result.start = int(match.group(1))
                else:
                    result.problem = f"starts at input {net}"
                break
            if net in assigned:
                net = assigned[net]
                continue
            if re.fullmatch(r"\d+'[bB][01xXzZ]+", net):
                result.problem = f"tied to {net}"
                break
            if net not in driver:
                result.problem = f"net {net} has no driver"
                break
            instance, pin, index = driver[net]
            master = instance.master
            if SCAN_FLOP.match(master) and pin == "QN":
                result.flops += 1
                result.members.append(instance)
                result.inverted = not result.inverted
                net = instance.pins["SI"][0]
            elif master in repeater_cells and pin == repeater_cells[master][1]:
                input_pin, _, inverting = repeater_cells[master]
                result.inverted ^= inverting
                net = instance.pins[input_pin][0]
            elif master in block_traces and pin == "scan_out":
                block = blocks[master]
                out_bit = port_bits(block, "scan_out")[index]
                inner = block_traces[master][int(re.search(r"\[(\d+)\]", out_bit).group(1))]
                if inner.problem is not None:
                    result.problem = f"{instance.name}: {inner.problem}"
                    break
                result.flops += inner.flops
                result.inverted ^= inner.inverted
                in_bits = port_bits(block, "scan_in")
                net = instance.pins["scan_in"][in_bits.index(f"scan_in[{inner.start}]")]
            else:
                result.problem = f"net {net} is driven by {master} {instance.name}/{pin}"
                break
        else:
            result.problem = "no start found"
        traces.append(result)
    return traces
