"""Writes the table of times of make signoff or make ci (scripts/steps.sh) as a table for a run record."""

import sys
import time


def clock(seconds):
    return f"{seconds // 3600}:{seconds // 60 % 60:02d}:{seconds % 60:02d}"


def duration(seconds):
    if seconds >= 3600:
        return f"{seconds // 3600} h {seconds // 60 % 60} min"
    if seconds >= 60:
        return f"{seconds // 60} min {seconds % 60} s"
    return f"{seconds} s"


def read(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in ("step", "stage"):
                raise SystemExit(f"{path}:{number}: not a row of kind, name, threads, start, end, status")
            kind, name, threads, start, end, status = fields
            rows.append((int(start), int(end), kind, name, threads, int(status)))
    if not rows:
        raise SystemExit(f"{path}: no rows")
    return sorted(rows, key=lambda row: (row[0], -row[1]))


def main():
    rows = read(sys.argv[1])
    first = rows[0][0]
    last = max(row[1] for row in rows)
    began = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(first))
    header = ("Step or stage", "Kind", "Threads", "Start", "End", "Duration", "Exit")
    lines = [(name, kind, threads, clock(start - first), clock(end - first), duration(end - start), str(status))
             for start, end, kind, name, threads, status in rows]
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    print(f"Run begun {began} and ended after {duration(last - first)}. Start and end count from its beginning.")
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)


main()
