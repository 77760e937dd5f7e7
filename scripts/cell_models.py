import re
import sys

# Run as: python3 scripts/cell_models.py NETLIST LIBERTY MODELS.v
# Writes a Verilog model of every standard cell that the netlist uses, from the
# Liberty functions. Registers and latches update 0.1 ns after their edge, so a
# flop behind a deeper clock buffer still takes its neighbour's old value.
DELAY = "#0.1"


def cell_text(liberty, name):
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), liberty)
    if not start:
        return None
    depth, position = 1, start.end()
    while depth:
        brace = re.compile(r"[{}]").search(liberty, position)
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    return liberty[start.end():position - 1]


def groups(text, kind):
    """Each top-level group of this kind in text, as (arguments, body)."""
    found, position = [], 0
    pattern = re.compile(r"\b%s\s*\(([^)]*)\)\s*\{" % kind)
    while match := pattern.search(text, position):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        found.append((match.group(1).replace('"', "").strip(), text[match.end():position - 1]))
    return found


def attribute(text, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, text)
    return match.group(1).strip() if match else None


def expression(function):
    return function.replace("!", "~").replace("*", " & ").replace("+", " | ")


def model(name, text):
    for _, body in groups(text, "test_cell"):
        text = text.replace(body, "")
    pins = {}
    for pin, body in groups(text, "pin"):
        pins[pin] = (attribute(body, "direction"), attribute(body, "function"), body)
    ports = [pin for pin, (direction, _, _) in pins.items() if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  {pins[pin][0]} {pin};" for pin in ports]

    for kind in ("ff", "latch"):
        for arguments, body in groups(text, kind):
            state, inverse = [part.strip() for part in arguments.split(",")]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            clear, preset = attribute(body, "clear"), attribute(body, "preset")
            reset = [f"if ({expression(clear)}) {state} <= {DELAY} 1'b0;"] if clear else []
            reset += [f"if ({expression(preset)}) {state} <= {DELAY} 1'b1;"] if preset else []
            if kind == "ff":
                events = []
                for role, function in (("clock", attribute(body, "clocked_on")), ("clear", clear), ("preset", preset)):
                    if function:
                        lines.append(f"  wire {role}_{state} = {expression(function)};")
                        events.append(f"posedge {role}_{state}")
                update = f"{state} <= {DELAY} {expression(attribute(body, 'next_state'))};"
                lines.append(f"  always @({' or '.join(events)})")
            else:
                update = f"if ({expression(attribute(body, 'enable'))}) {state} <= {DELAY} {expression(attribute(body, 'data_in'))};"
                lines.append("  always @*")
            branches = reset + [update]
            lines.append("    " + "\n    else ".join(branches))

    # Integrated clock gate: the enable latch is open while the clock is low.
    if attribute(text, "clock_gating_integrated_cell"):
        role = {key: next(pin for pin, (_, _, body) in pins.items() if attribute(body, key) == "true")
                for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin")}
        test = [pin for pin, (_, _, body) in pins.items() if attribute(body, "clock_gate_test_pin") == "true"]
        enable = " | ".join([role["clock_gate_enable_pin"]] + test)
        clock = role["clock_gate_clock_pin"]
        lines += ["  reg enable_latch;", f"  always @* if (!{clock}) enable_latch = {enable};",
                  f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latch;"]
    else:
        for pin in ports:
            direction, function, _ = pins[pin]
            if direction == "output":
                if function is None:
                    raise SystemExit(f"{name}: output {pin} has no function")
                lines.append(f"  assign {pin} = {expression(function)};")
    return "\n".join(lines + ["endmodule", ""])


netlist_path, liberty_path, output_path = sys.argv[1:4]
with open(netlist_path) as stream:
    used = sorted(set(re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", stream.read(), re.M)))
with open(liberty_path) as stream:
    liberty = stream.read()
models, missing = [], []
for name in used:
    text = cell_text(liberty, name)
    if text is None:
        missing.append(name)
    else:
        models.append(model(name, text))
with open(output_path, "w") as stream:
    stream.write("`timescale 1ns/1ps\n\n" + "\n".join(models))
print(f"{len(models)} cell models written to {output_path}; not in the Liberty: {' '.join(missing) or 'none'}")
