"""Fail on negative slack that the pending list does not name.

usage: check_slack.py PENDING REPORT...

Each REPORT is written by scripts/clock_report.tcl for one corner and one mode, and ends with a slack line. A
negative setup or hold slack passes only where PENDING has a row for it, keyed as sign-off keys its items:
lmu:slack:setup/MODE/CORNER or lmu:slack:hold/MODE/CORNER.
"""

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    pending_path, reports = sys.argv[1], sys.argv[2:]
    with open(pending_path) as pending:
        listed = {line.split()[0] for line in pending if line.strip() and not line.startswith("#")}
    failed = 0
    for path in reports:
        heading = slack = None
        with open(path) as report:
            for line in report:
                match = re.match(r"# stage (\S+) corner (ss|ff) mode (func|shift);", line)
                if match:
                    heading = match.groups()
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack":
                    if len(fields) != 5 or fields[1] != "setup" or fields[3] != "hold":
                        sys.exit("%s: unreadable slack line: %s" % (path, line.strip()))
                    slack = {"setup": float(fields[2]), "hold": float(fields[4])}
        if heading is None or slack is None:
            sys.exit("%s: no heading or no slack line; the report is cut short" % path)
        stage, corner, mode = heading
        for kind, value in slack.items():
            key = "lmu:slack:%s/%s/%s" % (kind, mode, corner.upper())
            if value >= 0:
                print("pass %s: %.1f ps (%s stage)" % (key, value, stage))
            elif key in listed:
                print("pending %s: %.1f ps, listed in %s" % (key, value, pending_path))
            else:
                print("FAIL %s: %.1f ps, not listed in %s" % (key, value, pending_path))
                failed += 1
    if failed:
        sys.exit("check_slack: FAIL, %d negative slacks not pending" % failed)
    print("check_slack: pass")


if __name__ == "__main__":
    main()
