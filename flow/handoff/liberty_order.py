import re
import sys
from pathlib import Path

NAME = r"[A-Za-z_][A-Za-z0-9_]*"
GROUP_OPEN = re.compile(rf"\s*({NAME})\s*\(([^(){{}}]*)\)\s*\{{\s*")
GROUP_CLOSE = re.compile(r"\s*\}\s*")
SIMPLE = re.compile(rf"\s*({NAME})\s*:\s*([^;{{}}]*?)\s*;?\s*")
COMPLEX = re.compile(rf"\s*{NAME}\s*\([^{{}}]*\)\s*;\s*")
BLANK = re.compile(r"\s*(/\*.*\*/)?\s*")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, number, line):
        self.kind = kind
        self.number = number
        self.lines = [line]
        self.items = []

    def text(self):
        parts = [self.lines[0]]
        for item in self.items:
            parts.extend(item.text() if isinstance(item, Group) else [item])
        parts.extend(self.lines[1:])
        return parts


def parse(lines, path):
    root = Group("file", 0, None)
    stack = [root]
    for number, line in enumerate(lines, 1):
        opened = GROUP_OPEN.fullmatch(line)
        if opened:
            group = Group(opened.group(1), number, line)
            stack[-1].items.append(group)
            stack.append(group)
        elif GROUP_CLOSE.fullmatch(line):
            if len(stack) == 1:
                raise LibertyError(f"{path}:{number}: closing brace with no open group")
            stack.pop().lines.append(line)
        elif SIMPLE.fullmatch(line) or COMPLEX.fullmatch(line) or BLANK.fullmatch(line):
            stack[-1].items.append(line)
        else:
            raise LibertyError(f"{path}:{number}: line not read: {line.strip()}")
    if len(stack) > 1:
        raise LibertyError(f"{path}:{stack[-1].number}: {stack[-1].kind} group never closed")
    return root


def timing_key(group, path):
    attributes = {}
    for item in group.items:
        if isinstance(item, str):
            simple = SIMPLE.fullmatch(item)
            if simple:
                name = simple.group(1)
                if name in attributes:
                    raise LibertyError(f"{path}:{group.number}: timing group sets {name} twice")
                attributes[name] = simple.group(2).strip('"')
    if "timing_type" not in attributes:
        raise LibertyError(f"{path}:{group.number}: timing group without timing_type")
    # the group's own text breaks the last ties, and groups that tie on it are identical
    return (attributes.get("related_pin", ""), attributes["timing_type"],
            attributes.get("timing_sense", ""), group.text())


def order(group, path, counts):
    slots = [index for index, item in enumerate(group.items)
             if isinstance(item, Group) and item.kind == "timing"]
    if slots and group.kind != "pin":
        raise LibertyError(f"{path}:{group.number}: timing group inside {group.kind}, not inside a pin")
    if slots:
        timings = [group.items[index] for index in slots]
        ordered = sorted(timings, key=lambda timing: timing_key(timing, path))
        for index, timing in zip(slots, ordered):
            group.items[index] = timing
        counts["timing"] += len(timings)
        counts["moved"] += ordered != timings
    for item in group.items:
        if isinstance(item, Group):
            if item.kind == "pin":
                counts["pin"] += 1
            if item.kind == "lu_table_template":
                counts["template"] += 1
            order(item, path, counts)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_order.py INPUT OUTPUT")
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    lines = source.read_text().split("\n")
    counts = {"pin": 0, "timing": 0, "moved": 0, "template": 0}
    try:
        root = parse(lines, source)
        order(root, source, counts)
        # Table templates are numbered in the order that the writer meets them, which can
        # follow memory order as well. With a single template there is nothing to number.
        if counts["template"] > 1:
            raise LibertyError(f"{source}: {counts['template']} table templates, whose names "
                               "may depend on the order of the arcs")
        if not counts["timing"]:
            raise LibertyError(f"{source}: no timing group")
    except LibertyError as error:
        sys.exit(f"liberty_order: {error}")
    result = root.text()[1:]
    if sorted(result) != sorted(lines):
        sys.exit(f"liberty_order: {source}: lines lost or added while ordering")
    target.write_text("\n".join(result))
    print(f"liberty_order: {counts['timing']} timing groups in {counts['pin']} pins, "
          f"{counts['moved']} pins reordered")


if __name__ == "__main__":
    main()
