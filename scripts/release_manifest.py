#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

try:
    import tomllib
except ModuleNotFoundError:
    tomllib = None

MANIFEST = "eco/release-inputs.sha256"
CONFIGS = [
    "signoff/iwate_bf.toml",
    "signoff/iwate_bf_eco1.toml",
    "signoff/iwate_bf_eco2.toml",
    "signoff/iwate_bf_eco3.toml",
    "signoff/iwate_bf_square.toml",
]
TRACE_COMMAND = "strace -f -qq -e trace=open,openat,execve"

LEFT_OUT = {
    "mk/ci.mk": "it only sequences CI's steps, each a target defined in another file or a check command, "
    "and holds no rule or input of a release build",
    "doc/spec.rst": "it is the specification, which the design files name for sign-off's design check and which "
    "each release extends with its own sections; no build step, layout or limit of a release comes from it",
}

CALL = re.compile(r"^(\d+)\s+(open|openat|execve)\((.*)$")
RESUMED = re.compile(r"^(\d+)\s+<\.\.\. (open|openat|execve) resumed>(.*)$")
QUOTED = re.compile(r'"((?:[^"\\]|\\.)*)"')
RESULT = re.compile(r"\)\s+=\s+(-?\d+)(?:\s[^=]*)?$")
DIGEST_LINE = re.compile(r"([0-9a-f]{64})  (\S.*)")


class ManifestError(Exception):
    pass


def git(*arguments, data=None):
    result = subprocess.run(["git", *arguments], input=data, capture_output=True)
    if result.returncode != 0:
        raise ManifestError(f"git {' '.join(arguments)}: {result.stderr.decode().strip()}")
    return result.stdout


def unescape(text):
    return text.encode("latin-1", "backslashreplace").decode("unicode_escape").encode("latin-1").decode(
        "utf-8", "surrogateescape")


# tracing

def trace_calls(trace):
    pending = {}
    with open(trace, encoding="utf-8", errors="surrogateescape") as lines:
        for line in lines:
            line = line.rstrip("\n")
            call = CALL.match(line)
            if call:
                pid, name, rest = call.groups()
                if rest.endswith("<unfinished ...>"):
                    pending[pid] = (name, rest)
                    continue
                yield name, rest, rest
                continue
            resumed = RESUMED.match(line)
            if resumed:
                pid, name, rest = resumed.groups()
                started = pending.pop(pid, None)
                if started is None or started[0] != name:
                    # an execve from a second thread resumes under the id of the process, not of the thread
                    print(f"note: {name} resumed in process {pid} without its start", file=sys.stderr)
                    continue
                yield name, started[1], rest


def traced_reads(trace, trace_root):
    reads = set()
    writes = set()
    outside_root = set()
    unresolved = set()
    command = None
    calls = 0
    for name, arguments, ending in trace_calls(trace):
        calls += 1
        result = RESULT.search(ending)
        if result is None or int(result.group(1)) < 0:
            continue
        first = QUOTED.search(arguments)
        if first is None:
            raise ManifestError(f"{trace}: {name} without a path: {arguments[:80]}")
        path = unescape(first.group(1))
        if name == "execve":
            if command is None:
                command = [unescape(word) for word in QUOTED.findall(arguments[first.end():].split("], ")[0])]
            flags = "O_RDONLY"
        else:
            flags = arguments[first.end():]
        if "O_DIRECTORY" in flags:
            continue
        if name == "openat" and not path.startswith("/") and not arguments.startswith("AT_FDCWD"):
            if "O_WRONLY" not in flags:
                unresolved.add(path)
            continue
        if path.startswith("/"):
            if not path.startswith(trace_root + "/"):
                continue
            path = path[len(trace_root) + 1:]
        path = os.path.normpath(path)
        if path == ".." or path.startswith("../"):
            outside_root.add(path)
            continue
        if "O_WRONLY" in flags or "O_RDWR" in flags:
            writes.add(path)
        if "O_WRONLY" not in flags:
            reads.add(path)
    if calls == 0 or command is None:
        raise ManifestError(f"{trace}: no traced call")
    return command, reads, writes, outside_root, unresolved


# sign-off configurations

def config_paths(commit, configs, tracked):
    directories = {}
    for path in tracked:
        parts = path.split("/")
        for depth in range(1, len(parts)):
            directories.setdefault("/".join(parts[:depth]), []).append(path)

    def named(value, variables, found):
        if isinstance(value, dict):
            for item in value.values():
                named(item, variables, found)
        elif isinstance(value, list):
            for item in value:
                named(item, variables, found)
        elif isinstance(value, str):
            text = re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), value)
            path = os.path.normpath(text)
            if path in tracked:
                found.add(path)
            elif path in directories:
                found.update(directories[path])

    def blob(path):
        if path not in tracked:
            raise ManifestError(f"{path} is named by a sign-off configuration but not tracked at {commit}")
        return git("show", f"{commit}:{path}").decode()

    found = set()
    seen = set()
    queue = list(configs)
    while queue:
        config = queue.pop(0)
        if config in seen:
            continue
        seen.add(config)
        found.add(config)
        try:
            table = tomllib.loads(blob(config))
        except tomllib.TOMLDecodeError as error:
            raise ManifestError(f"{config} at {commit}: {error}")
        variables = {key: str(value) for key, value in table.get("vars", {}).items()}
        named(table, variables, found)
        queue.extend(table.get("include", []))
        design = table.get("design")
        if design:
            found.add(design)
            named(json.loads(blob(design)), variables, found)
    return found


# writing

def write_manifest(args):
    if tomllib is None:
        raise ManifestError("python 3.11 or later is needed to read the sign-off configurations")
    commit = git("rev-parse", "--verify", f"{args.commit}^{{commit}}").decode().strip()
    entries = {}
    for record in git("ls-tree", "-r", "-z", "--full-tree", commit).split(b"\0"):
        if record:
            info, path = record.split(b"\t", 1)
            mode, _, blob = info.decode().split()
            entries[path.decode("utf-8", "surrogateescape")] = (mode, blob)
    tracked = set(entries)

    command, reads, writes, outside_root, unresolved = traced_reads(args.trace, os.path.abspath(args.trace_root))
    if not reads & tracked:
        raise ManifestError(
            f"the trace reads no file tracked at {commit[:7]}; is {args.trace_root} the traced checkout?")
    listed = (reads & tracked) | config_paths(commit, CONFIGS, tracked)
    for path in LEFT_OUT:
        listed.discard(path)
    if not listed:
        raise ManifestError("no tracked file is read")

    # build/ holds the build's own outputs, so only untracked files elsewhere are worth a note
    untracked = sorted(path for path in reads - tracked if path != "build" and not path.startswith("build/"))
    for path in untracked:
        print(f"note: read but not tracked at {commit[:7]}: {path}", file=sys.stderr)
    for path in sorted(writes & tracked):
        print(f"note: a tracked file was opened for writing: {path}", file=sys.stderr)
    for path in sorted(outside_root):
        print(f"note: relative path out of the checkout: {path}", file=sys.stderr)
    if unresolved:
        print(f"note: {len(unresolved)} files read relative to a folder the trace does not name, left out: "
              f"{', '.join(sorted(unresolved))}", file=sys.stderr)

    links = sorted(path for path in listed if entries[path][0] == "120000")
    if links:
        raise ManifestError(f"tracked links cannot be digested as files: {', '.join(links)}")
    paths = sorted(listed)
    contents = git("cat-file", "--batch", data="".join(f"{entries[path][1]}\n" for path in paths).encode())
    digests = {}
    offset = 0
    for path in paths:
        end = contents.index(b"\n", offset)
        size = int(contents[offset:end].split()[2])
        digests[path] = hashlib.sha256(contents[end + 1:end + 1 + size]).hexdigest()
        offset = end + 1 + size + 1

    lines = [
        "# generated by scripts/release_manifest.py; renew with make release-manifest, not by hand",
        f"# commit: {commit[:7]} ({commit})",
        f"# build: {' '.join(command)}, in a checkout of {commit[:7]} at {os.path.abspath(args.trace_root)}",
        f"# trace: {os.path.abspath(args.trace)}, made by {TRACE_COMMAND}",
        f"# sign-off configurations: {', '.join(CONFIGS)}, with their includes, design files and what they name",
        f"# renewed: {args.run}",
    ]
    lines += [f"# left out: {path}, since {reason}" for path, reason in sorted(LEFT_OUT.items())]
    lines += [f"{digests[path]}  {path}" for path in paths]
    with open(args.out, "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(paths)} files of {commit[:7]}")
    return 0


# checking

def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(args):
    try:
        with open(args.manifest, encoding="utf-8", errors="surrogateescape") as manifest:
            text = manifest.read()
    except OSError as error:
        print(f"FAIL cannot read {args.manifest}: {error.strerror}")
        return 1

    entries = []
    seen = set()
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = DIGEST_LINE.fullmatch(line)
        path = match.group(2) if match else ""
        if not match or path.startswith("/") or os.path.normpath(path).startswith("..") or path in seen:
            print(f"FAIL {args.manifest} line {number} is not a digest and a path of the checkout: {line}")
            return 1
        seen.add(path)
        entries.append(match.groups())
    if not entries:
        print(f"FAIL {args.manifest} lists no file")
        return 1

    differ = 0
    for digest, path in entries:
        try:
            actual = file_digest(os.path.join(args.root, path))
        except (FileNotFoundError, NotADirectoryError):
            print(f"FAIL missing: {path}")
            differ += 1
            continue
        except OSError as error:
            print(f"FAIL unreadable: {path} ({error.strerror})")
            differ += 1
            continue
        if actual != digest:
            print(f"FAIL changed: {path}")
            differ += 1
    print(f"{len(entries)} files, {differ} differ")
    return 1 if differ else 0


def main():
    parser = argparse.ArgumentParser(description="Manifest of the repository files that a release build reads.")
    parser.add_argument("--check", action="store_true", help="compare the listed files with the manifest's digests")
    parser.add_argument("--manifest", default=MANIFEST, help="manifest to read in --check")
    parser.add_argument("--root", default=".", help="checkout whose files --check reads")
    parser.add_argument("--trace", help="strace output of the release build")
    parser.add_argument("--trace-root", help="checkout the traced build ran in")
    parser.add_argument("--commit", help="commit of that checkout")
    parser.add_argument("--run", help="the run that renewed the manifest, for its header")
    parser.add_argument("--out", default=MANIFEST, help="manifest to write")
    args = parser.parse_args()

    if args.check:
        return check_manifest(args)
    missing = [option for option in ("trace", "trace_root", "commit", "run") if not getattr(args, option)]
    if missing:
        parser.error("writing needs " + ", ".join("--" + option.replace("_", "-") for option in missing))
    try:
        return write_manifest(args)
    except (ManifestError, OSError, ValueError) as error:
        print(f"release_manifest: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
