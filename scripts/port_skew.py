"""Port registers' clock arrival against their mean, from clock_arrivals.tcl."""
import argparse
import statistics
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()

    registers = {}
    for line in open(args.report):
        if not line.startswith("port register "):
            continue
        fields = line.split()
        if len(fields) != 9 or fields[5] != "slow" or fields[7] != "fast":
            sys.exit(f"unparsed line: {line.rstrip()}")
        registers[fields[4]] = (float(fields[6]), float(fields[8]), fields[3])
    if not registers:
        sys.exit(f"no port register in {args.report}")

    for index, corner in ((0, "SS"), (1, "FF")):
        mean = statistics.mean(value[index] for value in registers.values())
        early = min(registers.items(), key=lambda item: item[1][index])
        late = max(registers.items(), key=lambda item: item[1][index])
        print(f"{corner}: {len(registers)} port registers, mean {mean:.1f} ps, "
              f"earliest {early[1][index] - mean:+.1f} ps ({early[0]} at {early[1][2]}), "
              f"latest {late[1][index] - mean:+.1f} ps ({late[0]} at {late[1][2]})")


if __name__ == "__main__":
    main()
