"""Copies a SPEF without its first net that has a cell load and no port, and names that net."""

import argparse
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--record", required=True, help="file that receives the dropped net's name")
arguments = parser.parse_args()

names = {}
block = []
dropped = None
with open(arguments.spef) as source, open(arguments.output, "w") as output:
    for line in source:
        fields = line.split()
        if block:
            block.append(line)
            if fields[:1] != ["*END"]:
                continue

            # A net is dropped only once, and only one that a cell reads
            connections = [row.split() for row in block if row.startswith(("*I ", "*P "))]
            loaded = any(row[0] == "*I" and row[2] == "I" for row in connections)
            if dropped is None and loaded and all(row[0] == "*I" for row in connections):
                key = block[0].split()[1]
                dropped = names.get(key, key).replace("\\", "")
            else:
                output.writelines(block)
            block = []
        elif fields[:1] == ["*D_NET"]:
            block = [line]
        else:
            if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            output.write(line)

if dropped is None:
    raise SystemExit(f"{arguments.spef}: no net with a cell load to drop")
pathlib.Path(arguments.record).write_text(dropped + "\n")
print(f"dropped net {dropped}")
