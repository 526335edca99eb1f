"""Reads the per-port table that make budgets writes (FLAT_DIR/budgets/budgets_CORNER_ports.txt) and prints, for
each port group and check, the port that uses the most of the outside budget (the largest outside delay for
setup, the smallest for hold) with its inside delay and slack, and the port with the least slack in the group.
A flag of make budgets says how the routed layout splits a path between the top and the partition; this shows
whether the whole path still meets timing. Usage: python3 scripts/budget_reading.py PORTS_TABLE"""
import collections
import sys


def main(path):
    groups = collections.defaultdict(list)
    with open(path) as table:
        header = table.readline().split()
        if header[:4] != ["group", "check", "outside", "inside"]:
            sys.exit(f"budget reading: {path} does not start with the ports table's header")
        for number, line in enumerate(table, start=2):
            fields = line.split()
            if len(fields) != 8:
                sys.exit(f"budget reading: {path} line {number} cannot be read: {line.rstrip()}")
            name, check = " ".join(fields[:3]), fields[3]
            try:
                outside, inside, slack = (float(value) for value in fields[4:7])
            except ValueError:
                sys.exit(f"budget reading: {path} line {number} has a figure that is not a number: {line.rstrip()}")
            groups[(name, check)].append((outside, inside, slack, fields[7]))
    if not groups:
        sys.exit(f"budget reading: {path} has no ports")
    print(f"{'group':28s} {'check':5s} {'ports':>5s} {'outside':>8s} {'inside':>7s} {'slack':>7s} "
          f"{'at port':34s} {'least slack':>11s} at port")
    for (name, check), ports in sorted(groups.items()):
        pick = max if check == "setup" else min
        worst = pick(ports, key=lambda port: port[0])
        least = min(ports, key=lambda port: port[2])
        print(f"{name:28s} {check:5s} {len(ports):5d} {worst[0]:8.1f} {worst[1]:7.1f} {worst[2]:7.1f} "
              f"{worst[3]:34s} {least[2]:11.1f} {least[3]}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
