#!/usr/bin/env python3
import re
import sys

# Messages of a query that found nothing, and of an exception left without
# objects: laypnr's (OpenSTA's codes) and gatesyn's. Both mean a constraint
# that matches nothing.
UNMATCHED = re.compile(r"\[WARNING STA-(0363|0364|0365|0366|0367|0368|0471)\]|\[SDC-002\].*(nothing is named|names nothing)")
ERROR = re.compile(r"^\[ERROR |^Error: |^ERROR: ")


def main():
    faults = []
    for path in sys.argv[1:]:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            faults.append("%s: cannot read (%s)" % (path, error))
            continue
        if not lines:
            faults.append("%s: empty log" % path)
        for number, line in enumerate(lines, 1):
            if UNMATCHED.search(line) or ERROR.search(line):
                faults.append("%s:%d: %s" % (path, number, line.strip()))
    for fault in faults:
        print("check_log: FAIL " + fault)
    if faults:
        sys.exit(1)
    print("check_log: PASS %d logs" % (len(sys.argv) - 1))


if __name__ == "__main__":
    main()
