"""Fail on negative slack that the pending list does not name.

usage: check_slack.py [--design=NAME] [--hold-floor=PS] PENDING REPORT...

Each REPORT is written by scripts/clock_report.tcl for one corner and one mode, and ends with a slack line. A
negative setup or hold slack passes only where PENDING has a row for it, keyed as sign-off keys its items:
NAME:slack:setup/MODE/CORNER or NAME:slack:hold/MODE/CORNER (NAME is lmu unless given). With a hold floor, hold at
FF below it fails as well, unless PENDING has a row hold_floor_MODE for it.
"""

import re
import sys


def main():
    arguments = sys.argv[1:]
    design, floor = "lmu", None
    while arguments and arguments[0].startswith("--"):
        option, _, value = arguments.pop(0).partition("=")
        if option == "--design" and value:
            design = value
        elif option == "--hold-floor" and value:
            floor = float(value)
        else:
            sys.exit("check_slack: unknown option %s\n%s" % (option, __doc__))
    if len(arguments) < 2:
        sys.exit(__doc__)
    pending_path, reports = arguments[0], arguments[1:]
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
            key = "%s:slack:%s/%s/%s" % (design, kind, mode, corner.upper())
            under_floor = floor is not None and kind == "hold" and corner == "ff" and 0 <= value < floor
            if under_floor:
                floor_key = "hold_floor_%s" % mode
                state = "pending" if floor_key in listed else "FAIL"
                print("%s %s: %.1f ps, under the floor of %.1f ps, %slisted in %s"
                      % (state, floor_key, value, floor, "" if state == "pending" else "not ", pending_path))
                failed += state == "FAIL"
            elif value >= 0:
                print("pass %s: %.1f ps (%s stage)" % (key, value, stage))
            elif key in listed:
                print("pending %s: %.1f ps, listed in %s" % (key, value, pending_path))
            else:
                print("FAIL %s: %.1f ps, not listed in %s" % (key, value, pending_path))
                failed += 1
    if failed:
        sys.exit("check_slack: FAIL, %d slacks negative or under the floor and not pending" % failed)
    print("check_slack: pass")


if __name__ == "__main__":
    main()
