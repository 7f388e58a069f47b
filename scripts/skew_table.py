"""Join the clock reports of one layout, check the clock plan's limits and write the skew table.

usage: skew_table.py [--window=EARLY,LATE] [--prefix=PREFIX] RUN SS_FUNC FF_FUNC SS_SHIFT FF_SHIFT TABLE PENDING

The reports are written by scripts/clock_report.tcl, one corner and one mode a session. RUN names the layout in the
table's heading. A missed limit whose name has a row in PENDING is reported as pending. Exit 1 if a limit is missed
and not pending, or a report lacks a line this script needs. --window gives a grade's own SRAM offset window in ps
(release 1.0's is -100,-60). --prefix makes a row PREFIX+NAME in PENDING list the limit NAME as well, so that one
design's misses can be listed apart from the others'.
"""

import sys

# the specification's clock tree limits (section Clock tree), in ps at SS
NOMINAL_MAX = 300.0
INSERTION_MAX = 380.0
UNSCHEDULED_SKEW_MAX = 60.0
SRAM_OFFSET = (-100.0, -60.0)
OFFSET_SPAN = 100.0
LATE_OFFSET_MARGIN = 30.0
# margins behind the SRAM window: input hold at FF and input setup at SS
SRAM_HOLD_MARGIN = 20.0
SRAM_SETUP_MARGIN = 20.0


def read_report(path):
    clocks, ports, srams, slack, heading = {}, {}, [], None, None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if line.startswith("# stage"):
                heading = line[2:]
                continue
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            kind = fields[0]
            try:
                if kind == "clock":
                    name, count, mean, earliest, latest, early, late = fields[1:]
                    clocks[name] = dict(count=int(count), mean=float(mean), earliest=float(earliest),
                                        latest=float(latest), early=float(early), late=float(late))
                elif kind == "ports":
                    name, count, mean, early, late = fields[1:]
                    ports[name] = dict(count=int(count), mean=float(mean), early=float(early), late=float(late))
                elif kind == "sram":
                    (name, master, arrival, pins, in_setup, in_setup_pin, in_hold, in_hold_pin,
                     out_setup, out_setup_end, out_hold, out_hold_end) = fields[1:]
                    srams.append(dict(name=name, master=master, arrival=float(arrival), pins=int(pins),
                                      in_setup=float(in_setup), in_setup_pin=in_setup_pin, in_hold=float(in_hold),
                                      in_hold_pin=in_hold_pin, out_setup=float(out_setup), out_setup_end=out_setup_end,
                                      out_hold=float(out_hold), out_hold_end=out_hold_end))
                elif kind == "slack":
                    _, setup, _, hold = fields[1:]
                    slack = dict(setup=float(setup), hold=float(hold))
                else:
                    raise ValueError("unknown line kind " + kind)
            except ValueError as error:
                sys.exit("%s:%d: unreadable line (%s): %s" % (path, number, error, line))
    if heading is None or slack is None:
        sys.exit("%s: no heading or no slack line; the report is cut short" % path)
    return dict(clocks=clocks, ports=ports, srams=srams, slack=slack, heading=heading)


def main():
    global SRAM_OFFSET
    arguments = sys.argv[1:]
    if arguments and arguments[0].startswith("--window="):
        early, late = (float(value) for value in arguments.pop(0).split("=", 1)[1].split(","))
        if not early < late < 0:
            sys.exit("skew_table: the window must run from an earlier to a later negative offset")
        SRAM_OFFSET = (early, late)
    prefix = None
    if arguments and arguments[0].startswith("--prefix="):
        prefix = arguments.pop(0).split("=", 1)[1]
    if len(arguments) != 7:
        sys.exit(__doc__)
    run, ss_path, ff_path, shift_path, fast_shift_path, table_path, pending_path = arguments
    with open(pending_path) as pending:
        listed = {line.split()[0] for line in pending if line.strip() and not line.startswith("#")}
    if prefix:
        listed |= {name[len(prefix):] for name in listed if name.startswith(prefix)}
    ss, ff = read_report(ss_path), read_report(ff_path)
    shift, fast_shift = read_report(shift_path), read_report(fast_shift_path)
    for report, path in ((ss, ss_path), (ff, ff_path)):
        if "core_clk" not in report["clocks"] or "hclk" not in report["clocks"]:
            sys.exit("%s: core_clk or hclk is missing" % path)
        if "core_clk" not in report["ports"] or "hclk" not in report["ports"]:
            sys.exit("%s: the port registers of core_clk or hclk are missing" % path)
        if not report["srams"]:
            sys.exit("%s: no SRAM lines" % path)
    for report, path in ((shift, shift_path), (fast_shift, fast_shift_path)):
        if "scan_clk" not in report["clocks"]:
            sys.exit("%s: scan_clk is missing" % path)
    fast = {sram["name"]: sram for sram in ff["srams"]}
    if sorted(fast) != sorted(sram["name"] for sram in ss["srams"]):
        sys.exit("the SRAMs of the SS and FF reports differ")

    results = []

    def check(name, ok, text):
        results.append((name, ok, text))
        print("%s %s: %s" % ("pass" if ok else ("pending" if name in listed else "FAIL"), name, text))

    core = ss["clocks"]["core_clk"]
    nominal = core["mean"]
    skew = core["latest"] - core["earliest"]
    offsets = [sram["arrival"] - nominal for sram in ss["srams"]]
    late_offsets = [offset for offset in offsets if offset > 0]
    insertion = nominal + max(late_offsets + [0.0]) + skew / 2
    check("nominal_insertion", nominal <= NOMINAL_MAX,
          "core_clk register mean %.1f ps at SS (at most %.0f)" % (nominal, NOMINAL_MAX))
    check("insertion_with_offsets", insertion <= INSERTION_MAX,
          "nominal %.1f + latest offset %.1f + half the skew %.1f = %.1f ps (at most %.0f)"
          % (nominal, max(late_offsets + [0.0]), skew / 2, insertion, INSERTION_MAX))
    check("unscheduled_skew", skew <= UNSCHEDULED_SKEW_MAX,
          "core_clk registers %.1f to %.1f ps, %.1f ps apart at SS (at most %.0f)"
          % (core["earliest"], core["latest"], skew, UNSCHEDULED_SKEW_MAX))
    outside = [(sram["name"], offset) for sram, offset in zip(ss["srams"], offsets)
               if not SRAM_OFFSET[0] <= offset <= SRAM_OFFSET[1]]
    check("sram_offsets", not outside,
          "%d SRAMs, offsets %.1f to %.1f ps at SS (window %.0f to %.0f); %d outside%s"
          % (len(offsets), min(offsets), max(offsets), SRAM_OFFSET[0], SRAM_OFFSET[1], len(outside),
             ": " + ", ".join("%s %.1f" % item for item in outside[:4]) + (" and more" if len(outside) > 4 else "")
             if outside else ""))
    # the window's bounds as this layout gives them: the least early offset that keeps input hold at FF within
    # its margin, each SRAM's FF offset scaling with its SS offset, and the most early one that keeps input setup
    # at SS within its margin, at most the offset span
    fast_core_mean = ff["clocks"]["core_clk"]["mean"]
    least, most = 0.0, OFFSET_SPAN
    for sram, offset in zip(ss["srams"], offsets):
        other = fast[sram["name"]]
        ratio = (other["arrival"] - fast_core_mean) / offset
        least = max(least, -offset - (other["in_hold"] - SRAM_HOLD_MARGIN) / ratio)
        most = min(most, -offset + sram["in_setup"] - SRAM_SETUP_MARGIN)
    check("sram_window_basis", least <= -SRAM_OFFSET[1] and most >= -SRAM_OFFSET[0],
          "this layout allows offsets from %.1f to %.1f ps at SS (input hold at FF and input setup at SS each keep "
          "%.0f ps of slack); the window is %.0f to %.0f" % (-most, -least, SRAM_HOLD_MARGIN,
                                                           SRAM_OFFSET[0], SRAM_OFFSET[1]))
    check("offset_span", all(abs(offset) <= OFFSET_SPAN for offset in offsets),
          "every offset within %.0f ps of the nominal latency" % OFFSET_SPAN)
    late_limit = INSERTION_MAX - nominal - LATE_OFFSET_MARGIN
    check("late_offsets", all(offset <= late_limit for offset in late_offsets),
          "%d late offsets (at most %.1f ps each)" % (len(late_offsets), late_limit))
    worst = {
        "in_setup_ss": min(sram["in_setup"] for sram in ss["srams"]),
        "in_hold_ff": min(sram["in_hold"] for sram in ff["srams"]),
        "out_setup_ss": min(sram["out_setup"] for sram in ss["srams"]),
        "out_hold_ff": min(sram["out_hold"] for sram in ff["srams"]),
    }
    check("sram_slack", min(worst.values()) >= 0,
          "worst SRAM input setup %.1f ps at SS, input hold %.1f ps at FF, output setup %.1f ps at SS, "
          "output hold %.1f ps at FF" % (worst["in_setup_ss"], worst["in_hold_ff"], worst["out_setup_ss"],
                                         worst["out_hold_ff"]))

    lines = [
        ".. Generated by scripts/skew_table.py from scripts/clock_report.tcl on the routed database; do not edit.",
        "",
        "Skew table",
        "==========",
        "",
        "Layout: %s, read in four sessions (%s)."
        % (run, "; ".join(report["heading"].split(";")[0] for report in (ss, ff, shift, fast_shift))),
        "",
        "Times are in ps. An arrival is the clock pin's, midway between the early and late derated",
        "arrivals; an offset is an SRAM's arrival less the mean of the core_clk registers at the same corner.",
        "Parasitics are extracted from the routed database with the kit's rules.",
        "",
        "Clock trees",
        "-----------",
        "",
        "Early is the earliest register's early arrival, late the latest register's late arrival, and mean",
        "the registers' mean arrival; the port registers are those that an input port reaches or that reach",
        "an output port.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - clock (mode)",
        "     - registers",
        "     - SS early / mean / late",
        "     - SS spread",
        "     - FF early / mean / late",
        "     - FF spread",
        "     - port registers: mean SS / FF",
    ]
    trees = (("core_clk", "func", ss, ff), ("hclk", "func", ss, ff), ("scan_clk", "shift", shift, fast_shift))
    for name, mode, slow_report, fast_report in trees:
        slow, fast_clock = slow_report["clocks"][name], fast_report["clocks"][name]
        port_means = "%.1f / %.1f" % (slow_report["ports"][name]["mean"], fast_report["ports"][name]["mean"]) \
            if name in slow_report["ports"] and name in fast_report["ports"] else "none"
        lines += ["   * - %s (%s)" % (name, mode), "     - %d" % slow["count"],
                  "     - %.1f / %.1f / %.1f" % (slow["early"], slow["mean"], slow["late"]),
                  "     - %.1f" % (slow["latest"] - slow["earliest"]),
                  "     - %.1f / %.1f / %.1f" % (fast_clock["early"], fast_clock["mean"], fast_clock["late"]),
                  "     - %.1f" % (fast_clock["latest"] - fast_clock["earliest"]),
                  "     - %s" % port_means]
    lines += [
        "",
        "hclk is delayed at its root to the core_clk mean, so that both trees carry scan_clk alike in shift mode;",
        "that delay is no offset against core_clk, whose crossings are bounded without clock latency.",
        "",
        "Limits",
        "------",
        "",
    ]
    for name, ok, text in results:
        lines.append("* %s: %s. %s" % (name.replace("_", " "), "met" if ok else
                                       "MISSED (listed as pending)" if name in listed else "MISSED", text))
    lines += [
        "",
        "Offsets",
        "-------",
        "",
        "Every SRAM is clocked early; no register has a late offset. Each row is one offset and the endpoints",
        "it serves: the SRAM's input pins (setup and hold at the macro) and the registers that its read data",
        "reaches (the worst of each named).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - SRAM",
        "     - offset SS",
        "     - offset FF",
        "     - inputs: setup SS / FF",
        "     - inputs: hold SS / FF",
        "     - read paths: setup SS / FF",
        "     - read paths: hold SS / FF",
        "     - worst endpoints",
    ]
    fast_core = ff["clocks"]["core_clk"]["mean"]
    for sram in ss["srams"]:
        other = fast[sram["name"]]
        lines += [
            "   * - %s (%s)" % (sram["name"], sram["master"]),
            "     - %.1f" % (sram["arrival"] - nominal),
            "     - %.1f" % (other["arrival"] - fast_core),
            "     - %.1f / %.1f" % (sram["in_setup"], other["in_setup"]),
            "     - %.1f / %.1f" % (sram["in_hold"], other["in_hold"]),
            "     - %.1f / %.1f" % (sram["out_setup"], other["out_setup"]),
            "     - %.1f / %.1f" % (sram["out_hold"], other["out_hold"]),
            "     - %d input pins; setup %s, hold %s; read %s" % (sram["pins"], sram["in_setup_pin"],
                                                              other["in_hold_pin"], other["out_hold_end"]),
        ]
    lines += [
        "",
        "Whole-design worst slack in the same sessions: setup %.1f ps at SS, %.1f at FF; hold %.1f at SS, %.1f at FF."
        % (ss["slack"]["setup"], ff["slack"]["setup"], ss["slack"]["hold"], ff["slack"]["hold"]),
        "",
    ]
    with open(table_path, "w") as table:
        table.write("\n".join(lines))
    print("wrote %s" % table_path)
    failed = [name for name, ok, _ in results if not ok and name not in listed]
    pending = [name for name, ok, _ in results if not ok and name in listed]
    if failed:
        print("clock plan: FAIL (%s)" % ", ".join(failed))
        sys.exit(1)
    print("clock plan: pass%s" % (" with pending misses (%s)" % ", ".join(pending) if pending else ""))


if __name__ == "__main__":
    main()
