#!/usr/bin/env python3
"""Clock nets of an ECO layout against its start: same pins and the same wiring, net by net."""
import sys


def clock_nets(path):
    nets = {}
    with open(path) as handle:
        inside = False
        entry = []
        for line in handle:
            text = line.strip()
            if not inside:
                if text.startswith("NETS "):
                    inside = True
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                entry = [text]
            elif entry:
                entry.append(text)
            if entry and text.endswith(";"):
                if "+ USE CLOCK" in " ".join(entry):
                    nets[entry[0].split()[1]] = "\n".join(entry)
                entry = []
    return nets


def main():
    if len(sys.argv) != 3:
        print("usage: check_clock_wiring.py START.def ECO.def")
        return 1
    try:
        start = clock_nets(sys.argv[1])
        eco = clock_nets(sys.argv[2])
    except OSError as error:
        print(f"CLOCK WIRING FAIL: cannot read {error.filename}")
        return 1
    if not start:
        print(f"CLOCK WIRING FAIL: no clock net in {sys.argv[1]}")
        return 1
    missing = sorted(set(start) - set(eco))
    added = sorted(set(eco) - set(start))
    changed = sorted(name for name in set(start) & set(eco) if start[name] != eco[name])
    if missing or added or changed:
        print(f"CLOCK WIRING FAIL: of {len(start)} clock nets, {len(changed)} changed, "
              f"{len(missing)} missing, {len(added)} new: {' '.join((changed + missing + added)[:5])}")
        return 1
    print(f"CLOCK WIRING PASS: {len(start)} clock nets with the same pins and wiring as the start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
