#!/usr/bin/env python3
import argparse
import re
import sys

COMMENT = re.compile(r'^(\s*)comment\s*:\s*"[^"]*"\s*;\s*$')
LIBRARY = re.compile(r"^\s*library\s*\(")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--note", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()
    library = next((index for index, line in enumerate(lines) if LIBRARY.match(line)), None)
    if library is None:
        print(f"mark_estimate: {arguments.source} has no library group", file=sys.stderr)
        return 1

    # the library's own comment carries the note, or a new one is put first in the group
    note = arguments.note.replace('"', "'")
    for index in range(library + 1, min(library + 20, len(lines))):
        match = COMMENT.match(lines[index])
        if match:
            lines[index] = f'{match.group(1)}comment : "{note}";\n'
            break
    else:
        lines.insert(library + 1, f'  comment : "{note}";\n')

    with open(arguments.target, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
