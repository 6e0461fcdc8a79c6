#!/usr/bin/env python3
import re
import sys

# Yosys writes each Liberty function as a chain of one-operator assigns through its own
# wires (_0_, _1_, ...). Folding them back into one expression per output makes Icarus
# evaluate one net per cell instead of five to ten, which sets the flush run time.
INTERNAL = re.compile(r"\b_\d+_\b")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(.*);\s*$")
WIRE = re.compile(r"^\s*wire\s+(_\d+_)\s*;\s*$")


def fold(lines):
    definitions = {}
    for line in lines:
        found = ASSIGN.match(line)
        if found and INTERNAL.fullmatch(found.group(1)):
            definitions[found.group(1)] = found.group(2)

    def expand(expression, depth=0):
        if depth > 64:
            sys.exit("cell_models: loop in a cell function")
        return INTERNAL.sub(lambda name: "(" + expand(definitions[name.group(0)], depth + 1) + ")"
                            if name.group(0) in definitions else name.group(0), expression)

    folded = []
    for line in lines:
        found = ASSIGN.match(line)
        if found and INTERNAL.fullmatch(found.group(1)):
            continue
        if WIRE.match(line) and WIRE.match(line).group(1) in definitions:
            continue
        folded.append(expand(line))
    return folded


def main():
    source, target = sys.argv[1:3]
    output = []
    module = []
    with open(source) as lines:
        for line in lines:
            if line.startswith("module "):
                module = [line]
            elif module:
                module.append(line)
                if line.startswith("endmodule"):
                    output.extend(fold(module))
                    module = []
            else:
                output.append(line)
    if module:
        sys.exit(f"cell_models: {source} ends inside a module")
    with open(target, "w") as models:
        models.writelines(output)


if __name__ == "__main__":
    main()
