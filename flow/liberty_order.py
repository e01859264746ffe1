#!/usr/bin/env python3
# Liberty timing group order

import os
import re
import sys
from pathlib import Path

ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def say(message):
    print(f"liberty_order: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


class Group:
    def __init__(self, header, number):
        self.header = header
        self.name = header.split("(", 1)[0].strip()
        self.number = number
        self.items = []
        self.closing = None

    def lines(self):
        return [self.header] + flatten(self.items) + [self.closing]

    def attribute(self, name):
        for item in self.items:
            match = isinstance(item, str) and ATTRIBUTE.match(item)
            if match and match[1] == name:
                return match[2]
        return ""


def flatten(items):
    text = []
    for item in items:
        text += item.lines() if isinstance(item, Group) else [item]
    return text


# Count the braces of a line outside quoted strings
def braces(line):
    depth = 0
    quoted = False
    for character in line:
        if character == '"':
            quoted = not quoted
        elif not quoted and character == "{":
            depth += 1
        elif not quoted and character == "}":
            depth -= 1
    return depth


# Build the group tree, one line per statement, header or closing brace
def parse(path, lines):
    top = Group("", 0)
    stack = [top]
    for number, line in enumerate(lines, 1):
        depth = braces(line)
        if depth == 1:
            group = Group(line, number)
            stack[-1].items.append(group)
            stack.append(group)
        elif depth == -1 and line.strip() == "}":
            if len(stack) == 1:
                fail(f"{path}:{number}: closing brace without a group")
            stack.pop().closing = line
        elif depth == 0:
            stack[-1].items.append(line)
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}', one group must open or close per line")
    if len(stack) != 1:
        fail(f"{path}: group at line {stack[-1].number} is not closed")
    return top


def pins(group):
    for item in group.items:
        if isinstance(item, Group):
            if item.name == "pin":
                yield item
            yield from pins(item)


def main():
    if len(sys.argv) != 2:
        print("usage: liberty_order.py LIBERTY")
        sys.exit(2)
    path = Path(sys.argv[1])
    if not path.is_file():
        fail(f"{path} does not exist")
    text = path.read_text()
    lines = text.split("\n")
    top = parse(path, lines)

    # Sort the timing groups of every pin into the places that they held
    # The whole text breaks ties, so two groups with one related pin and type still come out in one order.
    count = 0
    pin_count = 0
    for pin in pins(top):
        places = [index for index, item in enumerate(pin.items) if isinstance(item, Group) and item.name == "timing"]
        timing = [pin.items[index] for index in places]
        timing.sort(key=lambda group: (group.attribute("related_pin"), group.attribute("timing_type"),
                                       "\n".join(group.lines())))
        for index, group in zip(places, timing):
            pin.items[index] = group
        count += len(timing)
        pin_count += 1

    # Check that only whole groups moved
    ordered = flatten(top.items)
    if sorted(ordered) != sorted(lines):
        fail(f"{path}: the ordered text does not hold the same lines")
    temporary = Path(str(path) + ".new")
    temporary.write_text("\n".join(ordered))
    os.replace(temporary, path)
    say(f"{path}: {count} timing groups of {pin_count} pins in order of related pin and timing type")


if __name__ == "__main__":
    main()
