"""Give the spare flops of a metal-only ECO the names of the RTL registers that they implement.

usage: rename_registers.py MAP SYNTHESIZED.v NETLIST.v OUT.v

MAP has one line per flop, 'INSTANCE REGISTER' (spare_21_flop u_host.status_holding[77]). The register's
instance name is taken from the synthesized netlist of the same RTL, whose flop for it is named REGISTER
followed by '$' and the kind of flop. Only instance names change. Fails if a register or an instance is not
found exactly once.
"""
import re
import sys


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    map_file, synthesized_file, netlist_file, out_file = argv
    with open(synthesized_file) as handle:
        synthesized = handle.read()
    with open(netlist_file) as handle:
        netlist = handle.read()
    with open(map_file) as handle:
        pairs = [line.split() for line in handle if line.strip()]
    if not pairs:
        sys.exit("%s: no flop to rename" % map_file)
    for fields in pairs:
        if len(fields) != 2:
            sys.exit("%s: unreadable line: %s" % (map_file, " ".join(fields)))
        instance, register = fields
        names = re.findall(r"\\(%s\$\S*) " % re.escape(register), synthesized)
        if len(names) != 1:
            sys.exit("%s: %d flops named %s" % (synthesized_file, len(names), register))
        pattern = re.compile(r"(\n\s*\w+ )%s( \()" % re.escape(instance))
        netlist, count = pattern.subn(lambda match: "%s\\%s %s" % (match.group(1), names[0], match.group(2)[1:]), netlist)
        if count != 1:
            sys.exit("%s: %d instances named %s" % (netlist_file, count, instance))
        print("%s is %s" % (instance, names[0]))
    with open(out_file, "w") as handle:
        handle.write(netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
