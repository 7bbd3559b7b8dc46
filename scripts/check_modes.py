#!/usr/bin/env python3
# ===========================================================================
# check_modes.py : the scan enable's constant in every sign-off mode
# ===========================================================================
"""Reads a sign-off configuration's modes and, for each, runs
scripts/check_modes.tcl in a timer of its own, all modes at once, with the
caller's environment and the mode's variables on top, as a sign-off run
started from the same shell sets them. The mode func must hold scan_en at 0 and the mode shift at 1
(Specification, section 5.1), with no timing path from it.

Usage: check_modes.py CONFIG TOP NETLIST...   (the top's netlist last)

Prints a PASS or FAIL line for each mode and a line 'N passed, N failed';
exits 1 if any mode fails or cannot be checked.
"""

import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

# Value of scan_en in each mode, Specification, section 5.1
EXPECTED = {"func": "0", "shift": "1"}
TIMEOUT_S = 900


def substitute(text, config_vars):
    """Replaces $name with the configuration's [vars] entry of that name."""
    def one(match):
        name = match.group(1)
        if name not in config_vars:
            raise KeyError(f"${name} is not in [vars]")
        return str(config_vars[name])
    return re.sub(r"\$([A-Za-z_][A-Za-z0-9_]*)", one, text)


def check_mode(mode, config_vars, top, netlists):
    name = mode.get("name", "")
    if name not in EXPECTED:
        return False, f"FAIL mode {name}: no expected value of scan_en for this mode"
    if not mode.get("sdc"):
        return False, f"FAIL mode {name}: no SDC files"
    env = dict(os.environ)
    try:
        for key, value in mode.get("vars", {}).items():
            env[key] = substitute(str(value), config_vars)
    except KeyError as error:
        return False, f"FAIL mode {name}: {error.args[0]}"
    env.update({
        "CHECK_NETLISTS": " ".join(netlists),
        "CHECK_TOP": top,
        "CHECK_SDC": " ".join(mode["sdc"]),
        "CHECK_MODE": name,
        "CHECK_VALUE": EXPECTED[name],
    })
    command = ["sta", "-no_init", "-no_splash", "-exit", "scripts/check_modes.tcl"]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=TIMEOUT_S)
    except FileNotFoundError:
        return False, f"FAIL mode {name}: the timer sta is not on PATH"
    except subprocess.TimeoutExpired:
        return False, f"FAIL mode {name}: the timer took more than {TIMEOUT_S} s"
    lines = [line for line in result.stdout.splitlines() if re.match(r"^(PASS|FAIL) ", line)]
    if len(lines) != 1:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-10:])
        return False, f"FAIL mode {name}: no verdict from the timer (exit {result.returncode})\n{tail}"
    passed = lines[0].startswith("PASS ") and result.returncode == 0
    return passed, lines[0]


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        print("0 passed, 1 failed")
        return 1
    config_path, top, netlists = argv[1], argv[2], argv[3:]
    for path in [config_path] + netlists:
        if not os.path.isfile(path):
            print(f"FAIL: {path} does not exist")
            print("0 passed, 1 failed")
            return 1
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    modes = config.get("mode", [])
    if not modes:
        print(f"FAIL: {config_path} has no [[mode]]")
        print("0 passed, 1 failed")
        return 1
    config_vars = config.get("vars", {})
    passed = failed = 0
    # Each mode runs in a timer of its own, all at once.
    with ThreadPoolExecutor(max_workers=len(modes)) as pool:
        results = list(pool.map(lambda mode: check_mode(mode, config_vars, top, netlists), modes))
    for ok, line in results:
        print(f"{line} ({config_path})")
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
