"""Judge the ECO's new paths from status/paths.tcl's reports.

usage: check_paths.py [--hold-floor=PS] REPORT...

Each REPORT holds one corner and mode. Every endpoint of a used spare flop and every path through a joined net
must have a timed setup and hold slack of at least 0 ps, and hold at FF at least the floor. A report without its
heading, with an unreadable line or with no endpoint fails.
"""
import sys


def main(argv):
    floor = 0.0
    paths = []
    for argument in argv:
        if argument.startswith("--hold-floor="):
            floor = float(argument.split("=", 1)[1])
        else:
            paths.append(argument)
    if not paths:
        sys.exit(__doc__)
    failed = 0
    for path in paths:
        corner = mode = None
        endpoints = 0
        worst = {"setup": None, "hold": None}
        with open(path) as report:
            for line in report:
                fields = line.rstrip("\n").split("\t")
                if line.startswith("# corner"):
                    words = line.split()
                    corner, mode = words[2], words[4].rstrip(";")
                    continue
                if line.startswith("#") or not line.strip():
                    continue
                if len(fields) != 4 or fields[0] not in ("endpoint", "net"):
                    sys.exit("%s: unreadable line: %s" % (path, line.strip()))
                kind, name, setup, hold = fields
                if kind == "endpoint":
                    endpoints += 1
                    if setup == "-" or hold == "-":
                        print("FAIL paths: %s %s/%s: %s is not timed" % (name, corner, mode, kind))
                        failed += 1
                        continue
                for check, value in (("setup", setup), ("hold", hold)):
                    if value == "-":
                        continue
                    value = float(value)
                    limit = floor if check == "hold" and corner == "ff" else 0.0
                    if value < limit:
                        print("FAIL paths: %s %s at %s/%s is %.1f ps, under %.1f" % (name, check, corner, mode, value, limit))
                        failed += 1
                    if worst[check] is None or value < worst[check]:
                        worst[check] = value
        if corner is None or endpoints == 0:
            sys.exit("%s: no heading or no endpoint; the report is cut short" % path)
        print("paths %s/%s: %d endpoints, worst setup %s ps, worst hold %s ps"
              % (corner, mode, endpoints, worst["setup"], worst["hold"]))
    if failed:
        print("FAIL paths: %d slacks under their limits" % failed)
        return 1
    print("pass paths: every new path meets setup and hold")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
