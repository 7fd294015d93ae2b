#!/usr/bin/env python3
# ==============================================================================
# liberty_sort.py : timing groups of each Liberty pin in fixed order
# ==============================================================================
# OpenROAD's write_timing_model lists a pin's timing groups in the order of
# OpenSTA's clock edge objects in memory, which changes from run to run. Each
# pin's timing groups are sorted here by related pin, timing type, timing sense
# and then their whole text, and every other byte is kept. Anything that does
# not parse is an error, and the file is then left as it was.

import os
import sys
from pathlib import Path

NAME_CHARACTERS = frozenset("abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789_.")


class LibertyError(Exception):
    def __init__(self, text, offset, message):
        super().__init__(f"line {text.count(chr(10), 0, offset) + 1}: {message}")


class Group:
    def __init__(self, name, start):
        self.name = name
        self.start = start
        self.end = None
        self.attributes = {}
        self.children = []


# ------------------------------------------------------------------------------
# Parser
# ------------------------------------------------------------------------------
class Parser:
    def __init__(self, text):
        self.text = text
        self.position = 0

    def error(self, message, offset=None):
        raise LibertyError(self.text, self.position if offset is None else offset, message)

    def at_end(self):
        return self.position >= len(self.text)

    def skip_space(self):
        text = self.text
        while not self.at_end():
            if text[self.position] in " \t\r\n":
                self.position += 1
            elif text.startswith("\\\n", self.position):
                self.position += 2
            elif text.startswith("/*", self.position):
                close = text.find("*/", self.position + 2)
                if close < 0:
                    self.error("comment does not close")
                self.position = close + 2
            else:
                return

    def name(self):
        start = self.position
        while not self.at_end() and self.text[self.position] in NAME_CHARACTERS:
            self.position += 1
        if self.position == start:
            self.error(f"expected a name, found {self.text[start:start + 20]!r}")
        return self.text[start:self.position]

    def string(self):
        start = self.position
        self.position += 1
        while True:
            if self.at_end():
                self.error("string does not close", start)
            character = self.text[self.position]
            if character == "\\":
                self.position += 2
            elif character == "\n":
                self.error("string runs past the end of its line", start)
            else:
                self.position += 1
                if character == '"':
                    return

    # Text up to the closing parenthesis, or up to the semicolon or the end of
    # the line, outside strings. write_timing_model ends the cell's area
    # attribute with the line alone, which OpenSTA's reader accepts too.
    def enclosed(self, closing, what):
        start = self.position
        while True:
            if self.at_end():
                self.error(f"{what} does not close", start)
            character = self.text[self.position]
            if character == '"':
                self.string()
            elif character == closing:
                self.position += 1
                return self.text[start:self.position - 1]
            elif character == "\n" and closing == ";" and not self.text.startswith("\\\n", self.position - 1):
                return self.text[start:self.position]
            elif character in "{}();":
                self.error(f"unexpected {character!r} in {what}")
            else:
                self.position += 1

    def statements(self, group):
        """Statements up to the group's closing brace, or to the end of the text."""
        found = []
        while True:
            self.skip_space()
            if self.at_end():
                if group is not None:
                    self.error(f"group {group.name} does not close", group.start)
                return found
            if self.text[self.position] == "}":
                if group is None:
                    self.error("'}' closes no group")
                self.position += 1
                group.end = self.position
                return found
            start = self.position
            name = self.name()
            self.skip_space()
            character = self.text[self.position] if not self.at_end() else ""
            if character == ":":
                self.position += 1
                value = self.enclosed(";", f"attribute {name}").strip()
                if group is None:
                    self.error(f"attribute {name} outside every group", start)
                group.attributes.setdefault(name, value)
            elif character == "(":
                self.position += 1
                self.enclosed(")", f"arguments of {name}")
                self.skip_space()
                character = self.text[self.position] if not self.at_end() else ""
                if character == "{":
                    self.position += 1
                    child = Group(name, start)
                    child.children = self.statements(child)
                    found.append(child)
                elif character == ";":
                    self.position += 1
                else:
                    self.error(f"expected '{{' or ';' after {name}(...)")
            else:
                self.error(f"expected ':' or '(' after {name}")


def parse(text):
    groups = Parser(text).statements(None)
    if [group.name for group in groups] != ["library"]:
        raise LibertyError(text, 0, f"expected one library group, found {[group.name for group in groups]}")
    return groups[0]


# ------------------------------------------------------------------------------
# Sorting
# ------------------------------------------------------------------------------
# The clock tree groups of a clock pin have no related pin
def timing_key(text, group):
    if "timing_type" not in group.attributes:
        raise LibertyError(text, group.start, "timing group without timing_type")
    return (group.attributes.get("related_pin", "").strip('"'),
            group.attributes["timing_type"].strip('"'),
            group.attributes.get("timing_sense", "").strip('"'),
            text[group.start:group.end])


def sorted_text(text):
    edits, counts = [], {"groups": 0, "pins": 0, "moved": 0}

    def visit(group):
        timings = [child for child in group.children if child.name == "timing"]
        if timings:
            counts["groups"] += len(timings)
            counts["pins"] += 1
            ordered = sorted(timings, key=lambda timing: timing_key(text, timing))
            if ordered != timings:
                counts["moved"] += 1
            for slot, source in zip(timings, ordered):
                edits.append((slot.start, slot.end, text[source.start:source.end]))
        for child in group.children:
            if child.name != "timing":
                visit(child)

    visit(parse(text))
    pieces, position = [], 0
    for start, end, replacement in sorted(edits):
        pieces += [text[position:start], replacement]
        position = end
    result = "".join(pieces) + text[position:]
    if sorted(result.splitlines()) != sorted(text.splitlines()):
        raise LibertyError(text, 0, "sorting changed more than the order of timing groups")
    return result, counts


def main():
    if len(sys.argv) < 2:
        print("usage: liberty_sort.py LIBERTY...", file=sys.stderr)
        return 2
    status = 0
    for path in map(Path, sys.argv[1:]):
        try:
            text = path.read_text()
            result, counts = sorted_text(text)
        except (OSError, UnicodeDecodeError, LibertyError) as error:
            print(f"liberty_sort.py: {path}: {error}", file=sys.stderr)
            status = 1
            continue
        if result != text:
            temporary = path.with_name(path.name + ".sorting")
            temporary.write_text(result)
            os.replace(temporary, path)
        print(f"liberty_sort.py: {path}: {counts['groups']} timing groups on {counts['pins']} pins, "
              f"{counts['moved']} pins reordered")
    return status


if __name__ == "__main__":
    sys.exit(main())
