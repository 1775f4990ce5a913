#!/usr/bin/env python3
"""Finds the nets of the start's netlist that the quadrant ECO reads, by simulating the fan-in of
the arbiter's registers on random words and comparing every net with the wanted functions.

    find_nets.py NETLIST LIBERTY

prints each function with the nets (or, after ~, inverted nets) that match it on every word.
"""
import random
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
SUPPLIES = {"VPWR", "VGND", "VPB", "VNB"}
WIDTH = 8192
MASK = (1 << WIDTH) - 1


def read_netlist(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\n\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", match.group(3), re.S))
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return cells


def read_functions(path, masters):
    text = open(path).read()
    functions = {}
    for master in masters:
        start = text.find('cell ("%s")' % master)
        if start < 0:
            sys.exit("find_nets: %s is not in %s" % (master, path))
        end = text.find("\n    cell (", start + 10)
        body = text[start:end if end > 0 else len(text)]
        functions[master] = {}
        for pin in re.finditer(r'pin \("(\w+)"\)\s*\{(.*?)\n\s{8}\}', body, re.S):
            found = re.search(r'function : "(.*?)"', pin.group(2))
            if found:
                expression = found.group(1).replace("!", "~")
                functions[master][pin.group(1)] = re.sub(r"\)\s+\(", ") & (", expression)
    return functions


def main():
    cells = read_netlist(sys.argv[1])
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name, master, pin
    register = lambda master: "dfxtp" in master or "dlxtn" in master

    # fan-in of the arbiter's registers, in order, down to registers and ports
    roots = [pins["D"] for name, (master, pins) in cells.items() if name.startswith("u_hit_arbiter.") and register(master)]
    order, leaves, seen = [], set(), set()
    stack = [(net, False) for net in roots]
    while stack:
        net, done = stack.pop()
        if done:
            order.append(net)
            continue
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or register(driver[1]):
            leaves.add(net)
            continue
        stack.append((net, True))
        for pin, source in cells[driver[0]][1].items():
            if pin not in OUTPUTS and pin not in SUPPLIES:
                stack.append((source, False))

    # Words are uniform, mostly 0 or mostly 1 in equal parts, so that rare terms such as a
    # crossing of 0 or every FIFO empty occur. FIFO heads are mostly empty.
    generator = random.Random(1)
    mode = [generator.getrandbits(WIDTH) for _ in range(2)]
    def word(bias=None):
        uniform = generator.getrandbits(WIDTH)
        low = uniform & generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
        high = uniform | generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH)
        if bias == "low":
            return low & generator.getrandbits(WIDTH)
        if bias == "high":
            return high
        return (uniform & ~mode[0] & ~mode[1]) | (low & mode[0] & ~mode[1]) | (high & ~mode[0] & mode[1]) | (uniform & mode[0] & mode[1])
    value = {"1'b0": 0, "1'b1": MASK}
    for net in sorted(leaves):
        value[net] = word("low" if "head_valid" in net else "high" if net in ("hit_valid", "rst_n") else None) & MASK
    functions = read_functions(sys.argv[2], sorted({drivers[net][1] for net in order}))
    for net in order:
        name, master, pin = drivers[net]
        inputs = {p: value[source] for p, source in cells[name][1].items() if p not in OUTPUTS and p not in SUPPLIES}
        value[net] = eval(functions[master][pin], {}, inputs) & MASK

    # wanted functions
    def bit(name):
        return value[name]
    any_head = 0
    for group in range(8):
        any_head |= bit("\\g_region[%d].u_region_fifo.head_valid" % group)
    zero_bcid = MASK
    for k in range(9):
        zero_bcid &= ~bit("\\bcid_q[%d]" % k)
    last_crossing = MASK
    for k in range(9):
        last_crossing &= bit("\\crossing[%d]" % k)
    restart = bit("bcid_step_q") & zero_bcid & ~last_crossing & MASK
    running = bit("rst_n") & ~restart & MASK
    hit_next = value[cells["u_hit_arbiter.hit_valid$_SDFFE_PN0P_"][1]["D"]]
    # With every FIFO empty and no reset, the hit register's next state is 0 exactly where it is
    # free, and an empty register is always free.
    free_care = bit("rst_n") & ~any_head & MASK
    free = ~(bit("hit_valid") & hit_next) & MASK
    empty = ~bit("hit_valid") & MASK
    wanted = {"any FIFO head valid": (any_head, MASK, 0), "no reset and no restart": (running, MASK, 0),
              "hit register free": (free, free_care, empty)}

    for label, (function, care, ones) in wanted.items():
        found = []
        for net in order:
            for name, candidate in ((net, value[net]), ("~" + net, ~value[net] & MASK)):
                if (candidate ^ function) & care == 0 and ones & ~candidate & MASK == 0:
                    found.append(name)
        print("%s (%d of %d words set): %s" % (label, bin(function & care).count("1"), bin(care).count("1"), " ".join(found) or "none"))


main()
