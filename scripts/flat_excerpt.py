#!/usr/bin/env python3
# ============================================================================
# flat_excerpt.py : short flat timing excerpts for a run record
# ============================================================================

import argparse
import os
import re
import sys

SESSIONS = ["func_ss", "shift_ss", "func_ff", "shift_ff"]


def fail(message):
    print(f"FLAT FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def shown(path, root):
    path = os.path.abspath(path)
    return os.path.relpath(path, root) if path.startswith(root + os.sep) else path


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as stream:
        return stream.read()


# A path of report_checks runs from its Startpoint line to its slack line.
def first_path(path):
    lines = read(path).splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("Startpoint:")), None)
    if start is None:
        fail(f"{path} holds no path")
    for index in range(start, len(lines)):
        if re.match(r"^\s+-?[0-9.]+\s+slack \((MET|VIOLATED)\)", lines[index]):
            return "\n".join(lines[start:index + 1]) + "\n"
    fail(f"{path}: the first path has no slack line")


def write(folder, name, sources, what, text, root):
    files = ", ".join(shown(source, root) for source in sources)
    header = f"Written by 'make flat-excerpt' from {files} ({what}).\n\n"
    with open(os.path.join(folder, name), "w") as stream:
        stream.write(header + text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="FLAT_OUT of the flat timing run")
    parser.add_argument("folder", help="folder for the excerpts")
    parser.add_argument("--root", required=True, help="repository root, for shorter file names")
    arguments = parser.parse_args()
    timing = arguments.timing
    root = os.path.abspath(arguments.root)

    # Every source is read before anything is written.
    summary = os.path.join(timing, "summary.txt")
    excerpts = [("flat_summary.txt", [summary], "whole", read(summary))]
    for session in SESSIONS:
        boundary = os.path.join(timing, session, "boundary.rpt")
        excerpts.append((f"flat_boundary_{session}.txt", [boundary], "whole", read(boundary)))
        if session.endswith("_ss"):
            setup = os.path.join(timing, session, "setup.rpt")
            excerpts.append((f"flat_setup_{session}.txt", [setup], "its worst path", first_path(setup)))
        hold = os.path.join(timing, session, "hold.rpt")
        excerpts.append((f"flat_hold_{session}.txt", [hold], "its worst path", first_path(hold)))

    os.makedirs(arguments.folder, exist_ok=True)
    for name, sources, what, text in excerpts:
        write(arguments.folder, name, sources, what, text, root)
        print(f"flat-excerpt: {os.path.join(arguments.folder, name)}")


if __name__ == "__main__":
    main()
