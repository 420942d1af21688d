#!/usr/bin/env python3
"""Check when the updates of the ownership case's failed-command steps land.

Reads the lines that the ownership window monitor (tb/ccm_own_window.sv) prints in a
run of the ownership case, and judges the three
steps of the case generator's failed_command_order (interface specification,
Command ownership):

  halt in release    the update of key (3, 2) with marker 5551 is taken before
                     the command's ownership of that key is granted
  update in own      the update of key (3, 3) with marker 6661 is taken while
                     the owned key covers it
  evict, event held  the update of key (3, 4) with marker 7771 is taken after
                     the ownership of that key is released

Exit 0 only if every step is found exactly once and lands where it must.
"""
import argparse
import re
import sys

LINE = re.compile(r"^OWN-WINDOW\s+(\d+(?:\.\d+)?)(?:\s*ns)?\s+(grant|release|update)\s+key\s+([0-9a-f]{3})\s+"
                  r"(?:wide\s+([01])|covered\s+([01])\s+marker\s+([0-9a-f]{8}))\s*$")


def make_key(slot, dci):
    return ((slot - 1) << 5) | dci


def covers(key, owner, wide):
    return key >> 5 == owner >> 5 and (wide or key & 31 == owner & 31)


STEPS = [
    ("halt in release", make_key(3, 2), 0x5551, "before grant"),
    ("update in own", make_key(3, 3), 0x6661, "inside"),
    ("evict, event held", make_key(3, 4), 0x7771, "after release"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="simulation log of the ownership run with the monitor bound")
    args = parser.parse_args()

    events = []
    bad = 0
    with open(args.log) as handle:
        for number, text in enumerate(handle, 1):
            if not text.startswith("OWN-WINDOW"):
                continue
            match = LINE.match(text.strip())
            if not match:
                print(f"FAIL line {number} is not understood: {text.strip()}")
                bad += 1
                continue
            time, kind, key = float(match[1]), match[2], int(match[3], 16)
            if kind == "update":
                events.append((time, kind, key, int(match[5]), int(match[6], 16)))
            else:
                events.append((time, kind, key, int(match[4]), None))
    if bad:
        return 1
    if not events:
        print("FAIL no monitor line in the log: the monitor was not bound or the run did not start")
        return 1

    failed = 0
    for name, key, marker, where in STEPS:
        found = [i for i, e in enumerate(events) if e[1] == "update" and e[2] == key and e[4] == marker]
        if len(found) != 1:
            print(f"FAIL {name}: {len(found)} updates of key {key:03x} with marker {marker:04x}, expected 1")
            failed += 1
            continue
        index = found[0]
        time, _, _, covered, _ = events[index]
        # ownership events of a key that covers this update's key, before and after it
        owners = [(i, e) for i, e in enumerate(events)
                  if e[1] in ("grant", "release") and covers(key, e[2], e[3])]
        before = [e for i, e in owners if i < index]
        after = [e for i, e in owners if i > index]
        last = before[-1][1] if before else None
        nxt = after[0][1] if after else None
        if where == "inside":
            ok = covered == 1 and last == "grant" and nxt == "release"
        elif where == "before grant":
            ok = covered == 0 and last != "grant" and nxt == "grant"
        else:
            ok = covered == 0 and last == "release"
        state = (f"taken at {time:.0f} ns with covered {covered}, last ownership event "
                 f"{last or 'none'}, next {nxt or 'none'}")
        print(f"{'PASS' if ok else 'FAIL'} {name}: key {key:03x} marker {marker:04x} {state}; "
              f"must land {where}")
        failed += not ok
    print(f"own window: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
