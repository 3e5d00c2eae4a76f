#!/usr/bin/env python3
import argparse
import sys

from mzdsp import BANK_COLUMNS, bank_of, entry_of, rotate_right6


def location(state, step):
    return rotate_right6(state, step % 6)


def check_map(bfly, bank):
    faults = []
    banks = 2 * bfly
    places = {(bank(address), entry_of(address, bfly)) for address in range(64)}
    if len(places) != 64 or any(place[0] >= banks for place in places):
        faults.append("B=%d: locations do not map one to one onto %d banks" % (bfly, banks))
    for step in range(6):
        for cycle in range(32 // bfly):
            used = []
            for index in range(bfly):
                j = cycle * bfly + index
                read = (location(j, step), location(j + 32, step))
                written = (location(2 * j, step + 1), location(2 * j + 1, step + 1))
                if read != written:
                    faults.append("B=%d t=%d c=%d: butterfly %d writes %s after reading %s"
                                  % (bfly, step, cycle, j, written, read))
                used.extend(bank(address) for address in read)
            if len(set(used)) != banks:
                faults.append("B=%d t=%d c=%d: banks %s" % (bfly, step, cycle, used))
    return faults


def main():
    argparse.ArgumentParser(description="check the metric bank maps").parse_args()
    faults = []
    for bfly in sorted(BANK_COLUMNS):
        bank = lambda address, width=bfly: bank_of(address, width)
        found = check_map(bfly, bank)
        print("B=%d: %d cycles checked, %s" % (bfly, 6 * (32 // bfly), "%d conflicts" % len(found)
                                                 if found else "conflict free"))
        faults.extend(found)
    for fault in faults[:10]:
        print(fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
