#!/usr/bin/env python3
"""Write zero-delay Verilog models of the standard cells that a netlist uses, from Liberty."""

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?\\?\S+\s*\(", re.M)


class LibertyError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


# Liberty groups
def parse_group(tokens, position):
    """Parse the body of a group from just after its '{' and return (attributes, groups, position)."""
    attributes = {}
    groups = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return attributes, groups, position + 1
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            # One value, and the semicolon is optional (some kit files leave it out)
            attributes[name] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following == "(":
            end = tokens.index(")", position + 2)
            arguments = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                body_attributes, body_groups, position = parse_group(tokens, position + 1)
                groups.append((name, arguments, body_attributes, body_groups))
            continue
        raise LibertyError(f"unexpected token {token!r} after {tokens[max(0, position - 5):position]}")
    raise LibertyError("group not closed")


def cell_blocks(text, wanted):
    blocks = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted or name in blocks:
            continue
        depth = 1
        position = match.end()
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_close < 0:
                raise LibertyError(f"cell {name} not closed")
            if 0 <= next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        body = text[match.end():position]
        body = re.sub(r"/\*.*?\*/", " ", body, flags=re.S).replace("\\\n", " ")
        attributes, groups, _ = parse_group(TOKEN.findall(body), 0)
        blocks[name] = (attributes, groups)
    return blocks


# Boolean functions
def verilog_expression(function, names):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|^()']|\S", function)
    out = []
    previous_operand = False
    for token in tokens:
        if re.match(r"[A-Za-z_]\w*$", token):
            if token not in names:
                raise LibertyError(f"unknown name {token} in '{function}'")
            if previous_operand:
                raise LibertyError(f"implied AND in '{function}'")
            out.append(token)
            previous_operand = True
        elif token == "(":
            if previous_operand:
                raise LibertyError(f"implied AND in '{function}'")
            out.append("(")
            previous_operand = False
        elif token == ")":
            out.append(")")
            previous_operand = True
        elif token == "!":
            out.append("~")
            previous_operand = False
        elif token in "*&":
            out.append("&")
            previous_operand = False
        elif token in "+|":
            out.append("|")
            previous_operand = False
        elif token == "^":
            out.append("^")
            previous_operand = False
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
            previous_operand = True
        else:
            raise LibertyError(f"cannot read '{function}'")
    return " ".join(out)


def cell_model(name, attributes, groups):
    pins = [(arguments[0], body) for kind, arguments, body, _ in groups if kind == "pin"]
    inputs = [pin for pin, body in pins if body.get("direction") == "input"]
    outputs = [pin for pin, body in pins if body.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    names = set(inputs)

    sequential = [(kind, arguments, body) for kind, arguments, body, _ in groups if kind in ("ff", "latch")]
    if "clock_gating_integrated_cell" in attributes:
        style = attributes["clock_gating_integrated_cell"]
        if style != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"} or outputs != ["GCLK"]:
            raise LibertyError(f"{name}: clock gate style {style} with pins {inputs} {outputs}")
        # The enable latch is open while CLK is low, and the gated clock is CLK while it holds 1.
        lines += ["  reg enable_latch;",
                  "  always @(CLK or ENA or SE)",
                  "    if (!CLK)",
                  "      enable_latch = ENA | SE;",
                  "  assign GCLK = CLK & enable_latch;",
                  "endmodule"]
        return "\n".join(lines)

    for kind, arguments, body in sequential:
        if len(arguments) != 2:
            raise LibertyError(f"{name}: {kind} with variables {arguments}")
        state, inverse = arguments
        if body.get("clear_preset_var1", "L") != "L":
            raise LibertyError(f"{name}: clear and preset together give {body['clear_preset_var1']}")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        if kind == "ff":
            clock = verilog_expression(body["clocked_on"], names)
            lines.append(f"  wire {state}_clock = {clock};")
            events = [f"posedge {state}_clock"]
            for action in ("clear", "preset"):
                if action in body:
                    lines.append(f"  wire {state}_{action} = {verilog_expression(body[action], names)};")
                    events.append(f"posedge {state}_{action}")
            lines.append(f"  always @({' or '.join(events)})")
            branch = "if"
            if "clear" in body:
                lines.append(f"    if ({state}_clear) {state} <= 1'b0;")
                branch = "else if"
            if "preset" in body:
                lines.append(f"    {branch} ({state}_preset) {state} <= 1'b1;")
                branch = "else if"
            prefix = "    else " if branch != "if" else "    "
            lines.append(f"{prefix}{state} <= {verilog_expression(body['next_state'], names)};")
        else:
            enable = verilog_expression(body["enable"], names)
            data = verilog_expression(body["data_in"], names)
            lines.append(f"  always @(*)")
            lines.append(f"    if ({enable})")
            lines.append(f"      {state} = {data};")
        names |= {state, inverse}

    for pin, body in pins:
        if body.get("direction") != "output":
            continue
        if "function" not in body:
            raise LibertyError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(body['function'], names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, action="append")
    parser.add_argument("--skip", action="append", default=[], help="masters modelled elsewhere")
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    wanted = set()
    for path in arguments.netlist:
        with open(path) as handle:
            text = handle.read()
        wanted |= {master for master in INSTANCE.findall(text) if master not in ("module", "input", "output", "wire", "assign")}
    wanted -= set(arguments.skip)
    wanted = {master for master in wanted if "_ASAP7_" in master}
    if not wanted:
        print(f"FAIL cell models: no kit cells found in {' '.join(arguments.netlist)}")
        return 1

    found = {}
    try:
        for path in arguments.liberty:
            found.update(cell_blocks(open_text(path), wanted - set(found)))
        # Taps, fill and decap have no Liberty view and no signal pins.
        physical = {master for master in wanted - set(found) if PHYSICAL.match(master)}
        missing = sorted(wanted - set(found) - physical)
        if missing:
            print(f"FAIL cell models: {len(missing)} masters have no Liberty cell, e.g. {missing[0]}")
            return 1
        models = [cell_model(name, *found[name]) for name in sorted(found)]
        models += [f"module {name} ();\nendmodule" for name in sorted(physical)]
    except (LibertyError, KeyError, ValueError) as error:
        print(f"FAIL cell models: {error}")
        return 1

    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(models) + "\n")
    print(f"cell models: {len(models)} masters written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
