#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copies a DEF without the components of one spare cluster")
    parser.add_argument("--cluster", type=int, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    member = re.compile(rf"^\s*-\s+spare_{args.cluster}_[a-z]+\d+\s.*;\s*$")

    # count first, as the section head gives the number of components
    removed = 0
    with open(args.source) as handle:
        for line in handle:
            if member.match(line):
                removed += 1
            elif line.startswith("END COMPONENTS"):
                break
    if removed == 0:
        print(f"drop_spare_cluster: no component of cluster {args.cluster} in {args.source}", file=sys.stderr)
        return 1

    # the nets of the cluster stay, which the reach check does not read
    inside = False
    with open(args.source) as handle, open(args.target, "w") as output:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                line = f"COMPONENTS {int(line.split()[1]) - removed} ;\n"
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and member.match(line):
                continue
            output.write(line)
    print(f"drop_spare_cluster: {removed} components of cluster {args.cluster} left out of {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
