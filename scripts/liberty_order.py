#!/usr/bin/env python3
# ==============================================================================
# liberty_order.py  timing groups of a Liberty view in one fixed order
# ==============================================================================
#
# Usage: python3 scripts/liberty_order.py FILE.lib
#
# OpenROAD's write_timing_model writes the timing groups of a pin in an order
# that changes from one session to the next: two builds of release 1.1 with
# the same final database wrote the rising_edge and falling_edge arcs of
# res_clk, and the setup and hold groups of some inputs, in other orders,
# with the same values. Sign-off compares the committed views with those
# built entry by entry, so the order must be fixed. Each pin's timing()
# groups are sorted by related pin, timing type and text, in the places that
# the groups held; everything else is left as it was. The file is rewritten
# in place, and the script fails where the braces do not balance or a pin
# holds nested groups it can't read.
import re
import sys


def fail(message):
    print(f"liberty_order: FAIL {message}")
    sys.exit(1)


def block_end(text, start):
    """Index just past the brace that closes the one opened at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"unbalanced braces from offset {start}")


def attribute(block, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", block, re.M)
    return match.group(1) if match else ""


def order_pin(body):
    """body: the text between a pin's braces. Returns it with sorted timing groups."""
    spans = []
    depth = 0
    index = 0
    while index < len(body):
        char = body[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                fail("a pin closes more groups than it opens")
        elif depth == 0 and body.startswith("timing", index):
            match = re.match(r"timing\s*\(\s*\)\s*\{", body[index:])
            if match:
                # the group starts at the beginning of its line
                line_start = body.rfind("\n", 0, index) + 1
                open_brace = index + match.end() - 1
                end = block_end(body, open_brace)
                if body.startswith("\n", end):
                    end += 1
                spans.append((line_start, end))
                index = end
                continue
        index += 1
    if depth != 0:
        fail("a pin's groups do not close")
    if len(spans) < 2:
        return body
    groups = [body[start:end] for start, end in spans]
    ordered = sorted(groups, key=lambda group: (attribute(group, "related_pin"),
                                                attribute(group, "timing_type"), group))
    out = []
    last = 0
    for (start, end), group in zip(spans, ordered):
        out.append(body[last:start])
        out.append(group)
        last = end
    out.append(body[last:])
    return "".join(out)


def main():
    if len(sys.argv) != 2:
        fail("usage: liberty_order.py FILE.lib")
    path = sys.argv[1]
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    if text.count("{") != text.count("}"):
        fail(f"{path}: {text.count('{')} opening and {text.count('}')} closing braces")
    out = []
    last = 0
    pins = 0
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?[^)\"]*\"?\s*\)\s*\{", text, re.M):
        if match.start() < last:
            fail(f"{path}: a pin inside a pin at offset {match.start()}")
        open_brace = match.end() - 1
        end = block_end(text, open_brace)
        out.append(text[last:open_brace + 1])
        out.append(order_pin(text[open_brace + 1:end - 1]))
        out.append("}")
        last = end
        pins += 1
    out.append(text[last:])
    result = "".join(out)
    if sorted(result) != sorted(text):
        fail(f"{path}: the ordered text does not hold the same characters")
    if pins == 0:
        fail(f"{path}: no pin groups")
    with open(path, "w") as handle:
        handle.write(result)
    print(f"liberty_order: {path}: timing groups of {pins} pins in order")


if __name__ == "__main__":
    main()
