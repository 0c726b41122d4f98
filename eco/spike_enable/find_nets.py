"""Finds the nets of release 1.2's top that the spike enable patch reads.

Run as: python3 eco/spike_enable/find_nets.py NETLIST LIBERTY...

The final netlist's logic is simulated from random register values, and each
net is compared with the RTL's expression for the signal it should carry. A
net that matches over every sample is printed with the signal's name; a
signal that no net carries is printed as missing. Sign-off's equivalence
check of the patched top proves the result.
"""
import itertools
import random
import re
import sys

SAMPLES = 1024


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            depth, end = 1, match.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            body = text[match.end():end]
            sequential = bool(re.search(r"\b(ff|latch)\s*\(", body)) or "clock_gating_integrated_cell" in body
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                pins[pin.group(1)] = (direction and direction.group(1), function and function.group(1))
            cells[match.group(1)] = (sequential, pins)
    return cells


def read_netlist(path):
    text = open(path).read()
    insts = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body))
        insts.append((cell, name.strip(), pins))
    return insts


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f'v["{m.group(1)}"]', expression).strip()


def simulate(cells, insts):
    mask = (1 << SAMPLES) - 1
    rng = random.Random(1)
    driver = {}
    for index, (cell, name, pins) in enumerate(insts):
        lib_pins = cells.get(cell, (True, {}))[1]
        for pin, net in pins.items():
            if lib_pins.get(pin, ("output" if cell not in cells else None, None))[0] == "output":
                driver[net] = (index, pin)
    values = {}
    compiled = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = driver.get(current)
            cell, name, pins = insts[source[0]] if source else (None, None, None)
            sequential, lib_pins = cells.get(cell, (True, {}))
            function = lib_pins.get(source[1], (None, None))[1] if source else None
            if source is None or sequential or function is None:
                values[current] = rng.getrandbits(SAMPLES)
                stack.pop()
                continue
            inputs = [pin for pin, (direction, _) in lib_pins.items() if direction == "input"]
            waiting = [pins[pin] for pin in inputs if pin in pins and pins[pin] not in values]
            if waiting:
                stack.extend(waiting)
                continue
            if function.strip() in ("0", "1"):
                values[current] = mask if function.strip() == "1" else 0
            else:
                key = (cell, source[1])
                if key not in compiled:
                    compiled[key] = compile(python_expression(function), cell, "eval")
                values[current] = eval(compiled[key], {}, {"v": {pin: values[pins[pin]] for pin in inputs if pin in pins}}) & mask
            stack.pop()
        return values[net]

    for net in list(driver) + [net for _, _, pins in insts for net in pins.values()]:
        value(net)
    return values, mask


def main():
    cells = read_liberty(sys.argv[2:])
    insts = read_netlist(sys.argv[1])
    values, mask = simulate(cells, insts)
    outputs = {}
    for cell, name, pins in insts:
        if "QN" in pins:
            outputs[name] = ~values[pins["QN"]] & mask
        elif "Q" in pins:
            outputs[name] = values[pins["Q"]]

    def register(name):
        return outputs[name]

    def head(bit, entries=range(8)):
        word = 0
        for entry in entries:
            word |= register(f"\\u_event_fifo.read_select[{entry}]_reg") & register(f"\\u_event_fifo.entries[{entry}][{bit}]_reg")
        return word

    def equal(first, second):
        same = mask
        for a, b in zip(first, second):
            same &= ~(a ^ b) & mask
        return same

    # RTL EXPRESSIONS
    read_pointer = [register(f"\\read_pointer[{i}]_reg") for i in range(4)]
    write_pointer = [register(f"\\u_decoder.write_pointer[{i}]_reg") for i in range(4)]
    mark = [register(f"\\u_decoder.mark[{i}]_reg") for i in range(4)]
    core_open = register("core_open_reg")
    head_valid = core_open & ~equal(read_pointer, write_pointer) & mask
    tick_taken = register("\\u_step_ctrl.tick_registered_reg") & register("done_reg")
    mark_now = tick_taken & ((~core_open & mask) | equal(read_pointer, write_pointer))
    step_due = mark_now | (register("\\u_decoder.mark_pending_reg")
                           & (register("\\u_decoder.mark_flushed_reg") | equal(read_pointer, mark)))
    signals = {
        "not (head_valid and not step_due)": ~(head_valid & ~step_due) & mask,
        "bit 63 or bit 62": head(63) | head(62),
        "not bit 62": ~head(62) & mask,
        "not bit 57": ~head(57) & mask,
        "bit 56": head(56),
        "core_reset": register("core_reset_reg"),
    }
    for bit in range(8):
        signals[f"not head_data[{bit}]"] = ~head(bit) & mask
    for bit in (6, 7):
        for size in range(1, 8):
            for entries in itertools.combinations(range(8), size):
                signals[f"head_data[{bit}] from entries {' '.join(map(str, entries))}"] = head(bit, entries)

    by_value = {}
    for net, word in values.items():
        by_value.setdefault(word, []).append(net)
    for signal, word in signals.items():
        nets = sorted(by_value.get(word, []))
        if nets:
            print(f"{signal:40s} {' '.join(nets)}")
        elif not signal.startswith("head_data"):
            print(f"{signal:40s} missing")


main()
