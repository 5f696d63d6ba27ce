#!/usr/bin/env python3
import re
import sys


# LIBERTY READER
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(stream, group):
    while True:
        word = next(stream)
        if word == "}":
            return group
        following = next(stream)
        if following == ":":
            value = []
            for item in stream:
                if item == ";":
                    break
                value.append(unquote(item))
            group.attributes[word] = " ".join(value)
        elif following == "(":
            args = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    args.append(unquote(item))
            after = next(stream)
            if after == "{":
                group.groups.append(parse(stream, Group(word, args)))
            elif after != ";":
                raise ValueError(f"unexpected {after!r} after {word}")
        else:
            raise ValueError(f"unexpected {following!r} after {word}")


def read_library(path):
    with open(path) as handle:
        stream = tokens(handle.read())
    kind = next(stream)
    assert next(stream) == "("
    name = unquote(next(stream))
    assert next(stream) == ")" and next(stream) == "{"
    return parse(stream, Group(kind, [name]))


# BOOLEAN FUNCTIONS
# Liberty precedence, from the loosest: OR (+ |), AND (* & or a space), XOR (^),
# then NOT (! before, ' after).
def expression(text, names):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            value = f"~{primary()}"
        elif item == "(":
            value = f"({disjunction()})"
            if take() != ")":
                raise ValueError(f"unbalanced {text!r}")
        elif item in ("0", "1"):
            value = f"1'b{item}"
        elif re.match(r"[A-Za-z_]", item):
            value = names.get(item, item)
        else:
            raise ValueError(f"cannot read {text!r}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"{value} ^ {primary()}"
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"{value} & {exclusive()}"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"{value} | {conjunction()}"
        return value

    result = disjunction()
    if position != len(items):
        raise ValueError(f"cannot read {text!r}")
    return result


# MODELS
def model(cell):
    name = cell.args[0]
    pins = {}
    for pin in cell.children("pin"):
        for pin_name in pin.args:
            pins[pin_name] = pin
    for bus in cell.children("bus"):
        raise ValueError(f"{name}: bus pins are not modelled")
    ports = [pin for pin in pins if pins[pin].attributes.get("direction") in ("input", "output", "inout")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin_name in ports:
        lines.append(f"  {pins[pin_name].attributes['direction']} {pin_name};")

    states = {}
    for kind in ("ff", "latch"):
        for group in cell.children(kind):
            true_name, inverse_name = group.args
            states[true_name] = f"state_{true_name}"
            states[inverse_name] = f"state_{inverse_name}"
            lines.append(f"  reg state_{true_name};")
            lines.append(f"  reg state_{inverse_name};")

            # clear and preset together take the clear_preset variables
            clear = group.attributes.get("clear")
            preset = group.attributes.get("preset")
            both_true = {"L": "1'b0", "H": "1'b1", "N": f"state_{true_name}", "T": f"~state_{true_name}",
                         "X": "1'bx"}.get(group.attributes.get("clear_preset_var1", "L"), "1'bx")
            both_inverse = {"L": "1'b0", "H": "1'b1", "N": f"state_{inverse_name}",
                            "T": f"~state_{inverse_name}",
                            "X": "1'bx"}.get(group.attributes.get("clear_preset_var2", "H"), "1'bx")
            steps = []
            if clear and preset:
                steps.append((f"({expression(clear, {})}) && ({expression(preset, {})})", both_true, both_inverse))
            if clear:
                steps.append((expression(clear, {}), "1'b0", "1'b1"))
            if preset:
                steps.append((expression(preset, {}), "1'b1", "1'b0"))

            if kind == "ff":
                clock = expression(group.attributes["clocked_on"], {})
                data = expression(group.attributes["next_state"], {})
                events = [f"posedge clocked_{true_name}"]
                lines.append(f"  wire clocked_{true_name} = {clock};")
                for index, (condition, _, _) in enumerate(steps):
                    lines.append(f"  wire forced_{true_name}_{index} = {condition};")
                    events.append(f"posedge forced_{true_name}_{index}")
                lines.append(f"  always @({' or '.join(events)}) begin")
                keyword = "if"
                for index, (_, true_value, inverse_value) in enumerate(steps):
                    lines.append(f"    {keyword} (forced_{true_name}_{index}) begin")
                    lines.append(f"      state_{true_name} <= {true_value};")
                    lines.append(f"      state_{inverse_name} <= {inverse_value};")
                    lines.append("    end")
                    keyword = "else if"
                if steps:
                    lines.append("    else begin")
                else:
                    lines.append("    begin")
                lines.append(f"      state_{true_name} <= {data};")
                lines.append(f"      state_{inverse_name} <= ~({data});")
                lines.append("    end")
                lines.append("  end")
            else:
                enable = expression(group.attributes["enable"], {})
                data = expression(group.attributes["data_in"], {})
                lines.append("  always @* begin")
                keyword = "if"
                for condition, true_value, inverse_value in steps:
                    lines.append(f"    {keyword} ({condition}) begin")
                    lines.append(f"      state_{true_name} = {true_value};")
                    lines.append(f"      state_{inverse_name} = {inverse_value};")
                    lines.append("    end")
                    keyword = "else if"
                lines.append(f"    {keyword} ({enable}) begin")
                lines.append(f"      state_{true_name} = {data};")
                lines.append(f"      state_{inverse_name} = ~({data});")
                lines.append("    end")
                lines.append("  end")

    # Integrated clock gates: the Liberty gives a statetable, read here from the
    # pin roles. The enable latch is open while the clock is low.
    if cell.children("statetable"):
        clock = [pin for pin in ports if pins[pin].attributes.get("clock_gate_clock_pin") == "true"]
        enables = [pin for pin in ports if pins[pin].attributes.get("clock_gate_enable_pin") == "true"
                   or pins[pin].attributes.get("clock_gate_test_pin") == "true"]
        nodes = [pin for pin in pins if pins[pin].attributes.get("direction") == "internal"]
        if len(clock) != 1 or not enables or len(nodes) != 1:
            raise ValueError(f"{name}: statetable that is not a clock gate")
        states[nodes[0]] = f"state_{nodes[0]}"
        lines.append(f"  reg state_{nodes[0]};")
        lines.append(f"  always @({' or '.join(clock + enables)}) begin")
        lines.append(f"    if (!{clock[0]})")
        lines.append(f"      state_{nodes[0]} = {' | '.join(enables)};")
        lines.append("  end")

    for pin_name in ports:
        attributes = pins[pin_name].attributes
        function = attributes.get("function") or attributes.get("state_function")
        if attributes["direction"] == "input" or (attributes["direction"] == "inout" and function is None):
            continue
        if function is None:
            raise ValueError(f"{name}: output {pin_name} has no function")
        value = expression(function, states)
        if "three_state" in attributes:
            value = f"({expression(attributes['three_state'], states)}) ? 1'bz : ({value})"
        lines.append(f"  assign {pin_name} = {value};")

    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: idle_power_cells.py OUTPUT.v LIBERTY...")
    text = ["`timescale 1ns/1ps", ""]
    for path in sys.argv[2:]:
        count = 0
        library = read_library(path)
        for cell in library.children("cell"):
            # A cell left out here fails the build of any netlist that uses it.
            try:
                text.append(model(cell))
            except ValueError as error:
                print(f"idle_power_cells: left out {error}", file=sys.stderr)
                continue
            text.append("")
            count += 1
        print(f"idle_power_cells: {count} cells from {path}")
    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(text))


if __name__ == "__main__":
    main()
