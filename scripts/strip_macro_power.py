#!/usr/bin/env python3
import argparse
import re
import sys

POWER_GROUPS = ("internal_power", "leakage_power")
POWER_ATTRIBUTES = ("cell_leakage_power",)


def strip(text):
    out = []
    position = 0
    group = re.compile(r"^[ \t]*(%s)\s*\([^)]*\)\s*\{" % "|".join(POWER_GROUPS), re.M)
    while True:
        match = group.search(text, position)
        if not match:
            out.append(text[position:])
            break
        out.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                sys.exit("unbalanced braces after %s" % match.group(1))
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if index < len(text) and text[index] == "\n":
            index += 1
        position = index
    attribute = re.compile(r"^[ \t]*(%s)\s*:[^;]*;[ \t]*\n" % "|".join(POWER_ATTRIBUTES), re.M)
    return attribute.sub("", "".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    with open(arguments.source) as source:
        text = strip(source.read())
    if re.search(r"\b(internal_power|leakage_power)\s*\(", text):
        sys.exit("%s: power groups remain" % arguments.source)
    with open(arguments.target, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
