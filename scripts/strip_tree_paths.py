#!/usr/bin/env python3
# ============================================================================
# strip_tree_paths.py : Liberty copy without clock tree path arcs
# ============================================================================
"""Copy a Liberty view, leaving out every timing group of type
min_clock_tree_path or max_clock_tree_path. Usage: strip_tree_paths.py IN OUT"""

import re
import sys


def strip(text):
    out = []
    position = 0
    removed = 0
    for match in re.finditer(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", text):
        openings = [found.start() for found in re.finditer(r"timing\s*\(\s*\)\s*\{", text[position:match.start()])]
        if not openings:
            raise SystemExit("strip_tree_paths: clock tree path outside a timing group")
        start = position + openings[-1]
        start = text.rfind("\n", 0, start) + 1
        depth = 0
        end = text.index("{", start)
        while True:
            char = text[end]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        end = text.index("\n", end) + 1
        if start < position:
            raise SystemExit("strip_tree_paths: nested clock tree path groups")
        out.append(text[position:start])
        position = end
        removed += 1
    out.append(text[position:])
    return "".join(out), removed


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    with open(sys.argv[1]) as handle:
        text = handle.read()
    result, removed = strip(text)
    if removed != 2:
        raise SystemExit(f"strip_tree_paths: {removed} clock tree path groups in {sys.argv[1]}, expected 2")
    with open(sys.argv[2], "w") as handle:
        handle.write(result)


if __name__ == "__main__":
    main()
