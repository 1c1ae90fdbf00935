#!/usr/bin/env python3
import argparse
import sys

from check_support import mutate


def main():
    parser = argparse.ArgumentParser(description="copies a file with its first match of a pattern replaced")
    parser.add_argument("--pattern", required=True)
    parser.add_argument("--replacement", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    try:
        mutate(args.source, args.target, args.pattern, args.replacement)
    except (OSError, ValueError) as error:
        print(f"mutate_file: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
