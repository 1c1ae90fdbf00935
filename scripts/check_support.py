import os
import re
import subprocess


def run_logged(command, log_path, cwd=None):
    os.makedirs(os.path.dirname(os.path.abspath(log_path)), exist_ok=True)
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace")
    except OSError as error:
        text = f"cannot start {command[0]}: {error}\n"
        status = None
    else:
        text = result.stdout
        status = result.returncode
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.write(text)
    return status, text


def verdict(name, passed, figure):
    print(f"{name}: {'PASS' if passed else 'FAIL'} {figure}")
    return 0 if passed else 1


def failure(name, reason):
    return verdict(name, False, reason)


def command_after_dashes(arguments):
    if arguments and arguments[0] == "--":
        arguments = arguments[1:]
    return arguments


def mutate(source, target, pattern, replacement):
    with open(source) as handle:
        text = handle.read()
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE)
    if count == 0:
        raise ValueError(f"{source}: no match for {pattern!r}")
    with open(target, "w") as handle:
        handle.write(changed)
