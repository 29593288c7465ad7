"""Copy the rows of the named levels from one runs/signoff.csv into another, keeping the other rows.

usage: python3 scripts/record_rows.py FROM.csv INTO.csv NAME [NAME ...]

make eco-signoff SIGNOFF_RECORD=1 records the ECO levels in the patched copy; this brings
their rows back to the checkout's record. It fails if a named level has no row in FROM.
"""
import csv
import sys


def main():
    if len(sys.argv) < 4:
        print(__doc__.strip().splitlines()[2])
        return 2
    source, target, names = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    with open(source, newline="") as handle:
        new = [row for row in csv.reader(handle)]
    with open(target, newline="") as handle:
        old = [row for row in csv.reader(handle)]
    if not new or not old or new[0] != old[0]:
        print(f"record_rows: {source} and {target} do not share a header")
        return 1
    header = old[0]
    kept = [row for row in old[1:] if row[0] not in names]
    taken = [row for row in new[1:] if row[0] in names]
    missing = names - {row[0] for row in taken}
    if missing:
        print(f"record_rows: no rows for {', '.join(sorted(missing))} in {source}")
        return 1
    rows = sorted(kept + taken, key=lambda row: (row[0], row[1]))
    with open(target, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)
    print(f"record_rows: {len(taken)} rows of {', '.join(sorted(names))} written into {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
