#!/usr/bin/env python3
# ===========================================================================
# check_power_sources.py : committed bump model against the floorplan's
# ===========================================================================

import sys
import tomllib


def sources(path):
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power")
    if not isinstance(power, dict) or "sources" not in power:
        raise ValueError(f"{path}: no [power] sources")
    table = {}
    for net in ("VDD", "VSS"):
        points = power["sources"].get(net)
        if not points:
            raise ValueError(f"{path}: no feed points for {net}")
        table[net] = {(layer, round(x, 3), round(y, 3)) for layer, x, y in points}
    return power.get("mode"), table


def summary(points):
    xs = sorted({x for _, x, _ in points})
    return f"{len(points)} points, x from {xs[0]:.3f} to {xs[-1]:.3f} um"


def main():
    if len(sys.argv) != 3:
        print("usage: check_power_sources.py GENERATED COMMITTED")
        return 2
    generated, committed = sys.argv[1:]
    try:
        generated_mode, expected = sources(generated)
        committed_mode, actual = sources(committed)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL power_sources: {error}")
        return 1

    failed = False
    if generated_mode != committed_mode:
        print(f"FAIL power_sources mode: {committed_mode} against {generated_mode}")
        failed = True
    for net in ("VDD", "VSS"):
        missing = expected[net] - actual[net]
        extra = actual[net] - expected[net]
        if missing or extra:
            print(f"FAIL power_sources {net}: committed {summary(actual[net])}; "
                  f"floorplan {summary(expected[net])}; {len(missing)} missing, {len(extra)} not on the floorplan's bumps")
            failed = True
        else:
            print(f"PASS power_sources {net}: {summary(actual[net])}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
