#!/usr/bin/env python3
# Clock tree check

import argparse
import concurrent.futures
import glob
import os
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CLOCKS = ("clk", "fclk")
TYPICAL_SLEW_LIMIT_PS = 60.0


def progress(message):
    print(f"clocks: {message}", flush=True)


def run_session(arguments, environment, log_path):
    command = [arguments.openroad, "-threads", "1", "-no_splash", "-exit", arguments.script]
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, **environment)).returncode
    return status


# Pick the parasitics of each corner
# The sign-off run's extraction serves when it is newer than the layout.
# Otherwise the layout is extracted here once, since the kit has one set of
# extraction rules for every corner.
def parasitics(arguments, work):
    layout_time = os.path.getmtime(arguments.layout)
    chosen = {}
    for corner in CORNERS:
        candidates = sorted(glob.glob(os.path.join(arguments.signoff_parasitics, f"*{corner}*.spef")))
        fresh = [path for path in candidates if os.path.getmtime(path) >= layout_time]
        if fresh:
            chosen[corner] = fresh[0]
    if len(chosen) == len(CORNERS):
        progress(f"using the sign-off parasitics in {arguments.signoff_parasitics}")
        return chosen

    own = os.path.join(work, "dme.spef")
    if not os.path.exists(own) or os.path.getmtime(own) < layout_time:
        progress(f"no fresh sign-off parasitics, extracting {arguments.layout}")
        if os.path.exists(own):
            os.remove(own)
        status = run_session(arguments, {"CLOCKS_STEP": "extract", "CHECK_DEF": arguments.layout,
                                         "CLOCKS_SPEF": own}, os.path.join(work, "extract.log"))
        if status != 0 or not os.path.exists(own):
            raise RuntimeError(f"the extraction failed, see {os.path.join(work, 'extract.log')}")
    return {corner: chosen.get(corner, own) for corner in CORNERS}


def read_results(path):
    figures = {"errors": [], "limit": None}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "error":
                figures["errors"].append(" ".join(fields[1:]))
            elif kind == "limit":
                figures["limit"] = float(fields[2])
            elif kind == "insertion":
                figures.setdefault(fields[1], {})["insertion"] = (int(fields[2]), *map(float, fields[3:6]))
            elif kind == "ports":
                count = int(fields[2])
                spread = (count, *map(float, fields[3:6]), fields[6]) if count else (0,)
                figures.setdefault(fields[1], {})["ports"] = spread
            elif kind == "slew":
                figures.setdefault(fields[1], {})["slew"] = (float(fields[2]), fields[3] if len(fields) > 3 else "")
            elif kind in ("gates", "macros"):
                figures.setdefault(fields[1], {})[kind] = (int(fields[2]), *map(float, fields[3:5]))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Measure the clock trees of a routed layout at every corner")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--layout", required=True, help="routed DEF")
    parser.add_argument("--signoff-parasitics", required=True, help="parasitics folder of the sign-off run")
    parser.add_argument("--output", required=True, help="report folder of the outline")
    parser.add_argument("--script", required=True, help="the session script")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2, help="sessions at a time, one thread each")
    arguments = parser.parse_args()

    work = os.path.join(arguments.output, "clocks")
    os.makedirs(work, exist_ok=True)
    report_path = os.path.join(arguments.output, "clocks.rpt")
    misses = []
    results = {}
    sources = {}

    try:
        if not os.path.exists(arguments.layout):
            raise RuntimeError(f"no layout at {arguments.layout}")
        layout_time = os.path.getmtime(arguments.layout)
        sources = parasitics(arguments, work)

        # Time each mode at each corner in a session of its own
        sessions = [(mode, corner) for corner in CORNERS for mode in MODES]
        progress(f"timing {len(sessions)} sessions, {arguments.threads} at a time")
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
            futures = {}
            for mode, corner in sessions:
                results_path = os.path.join(work, f"{mode}_{corner}.txt")
                if os.path.exists(results_path):
                    os.remove(results_path)
                environment = {"CLOCKS_STEP": "measure", "CHECK_DEF": arguments.layout,
                               "CLOCKS_SPEF": sources[corner], "CLOCKS_CORNER": corner,
                               "CLOCKS_MODE": mode, "CLOCKS_RESULTS": results_path}
                log_path = os.path.join(work, f"{mode}_{corner}.log")
                futures[pool.submit(run_session, arguments, environment, log_path)] = (mode, corner, results_path)
            for future in concurrent.futures.as_completed(futures):
                mode, corner, results_path = futures[future]
                status = future.result()
                if status != 0 or not os.path.exists(results_path):
                    misses.append(f"{mode} at {corner}: the session failed with {status}, "
                                  f"see {results_path[:-4]}.log")
                    continue
                results[(mode, corner)] = read_results(results_path)
                progress(f"{mode} at {corner} done")
        if os.path.getmtime(arguments.layout) != layout_time:
            raise RuntimeError(f"{arguments.layout} was rewritten during the check")
    except (OSError, RuntimeError) as error:
        misses.append(str(error))

    # Judge and tabulate
    lines = [f"Clock trees of the {arguments.outline} outline", "",
             f"Layout: {arguments.layout}"]
    for corner in CORNERS:
        if corner in sources:
            lines.append(f"Parasitics at {corner}: {sources[corner]}")
    lines.append("")
    lines.append("Arrivals are the rising clock edge at each register's clock pin, midway between early")
    lines.append("and late. Insertion and skew count the flip-flops. Port registers are those of the data")
    lines.append("and scan ports, and their offset counts from the mean of all flip-flops of their clock.")
    lines.append("")
    header = (f"{'Mode':<6} {'Corner':<6} {'Clock':<5} {'Sinks':>5} {'Min':>7} {'Mean':>7} {'Max':>7} "
              f"{'Skew':>6} {'Ports':>5} {'Offset from mean':>18} {'Slew':>6}")
    lines.append(header)
    lines.append("-" * len(header))
    worst_offset = 0.0
    worst_typical_slew = 0.0
    worst_skew = {}
    for corner in CORNERS:
        for mode in MODES:
            figures = results.get((mode, corner))
            if figures is None:
                continue
            for error in figures["errors"]:
                misses.append(f"{mode} at {corner}: {error}")
            limit = figures["limit"]
            if limit is None:
                misses.append(f"{mode} at {corner}: no port register limit in the results")
                limit = 0.0
            for clock in CLOCKS:
                clock_figures = figures.get(clock)
                if not clock_figures or "insertion" not in clock_figures:
                    misses.append(f"{mode} at {corner}: no arrival found for {clock}")
                    continue
                sinks, low, mean, high = clock_figures["insertion"]
                skew = high - low
                worst_skew[clock] = max(worst_skew.get(clock, 0.0), skew)
                ports = clock_figures.get("ports", (0,))
                slew, slew_pin = clock_figures.get("slew", (0.0, ""))
                if ports[0] == 0:
                    misses.append(f"{mode} at {corner}: no port register found on {clock}")
                    offset_text = "none"
                else:
                    count, lowest, highest, worst, worst_pin = ports
                    worst_offset = max(worst_offset, abs(worst))
                    offset_text = f"{lowest:+.1f} to {highest:+.1f}"
                    if abs(worst) > limit:
                        misses.append(f"{mode} at {corner}: {clock} port register {worst_pin} sits {worst:+.1f} ps "
                                      f"from the mean, limit {limit:.0f} ps")
                if corner == "TT":
                    worst_typical_slew = max(worst_typical_slew, slew)
                    if slew > TYPICAL_SLEW_LIMIT_PS:
                        misses.append(f"{mode} at TT: {clock} clock-pin slew {slew:.1f} ps at {slew_pin}, "
                                      f"limit {TYPICAL_SLEW_LIMIT_PS:.0f} ps")
                lines.append(f"{mode:<6} {corner:<6} {clock:<5} {sinks:>5} {low:>7.1f} {mean:>7.1f} {high:>7.1f} "
                             f"{skew:>6.1f} {ports[0]:>5} {offset_text:>18} {slew:>6.1f}")
                for kind, label in (("gates", "clock gates"), ("macros", "register files")):
                    if kind in clock_figures:
                        count, first, last = clock_figures[kind]
                        lines.append(f"{'':<20}{label}: {count} clock pins, arrival {first:.1f} to {last:.1f}")
    lines.append("")
    lines.append("Times in ps. Slew is the worst at any clock pin of the clock, flip-flops, clock gates and")
    lines.append(f"register files alike, and is held to {TYPICAL_SLEW_LIMIT_PS:.0f} ps at TT.")
    lines.append("")
    if not results:
        misses.append("no session gave results")
    elif len(results) != len(CORNERS) * len(MODES):
        misses.append(f"{len(results)} of {len(CORNERS) * len(MODES)} sessions gave results")

    if misses:
        lines.append("Misses:")
        lines.extend(f"  {miss}" for miss in misses[:40])
        summary = f"clocks {arguments.outline}: FAIL, {len(misses)} misses, first: {misses[0]}"
    else:
        skews = ", ".join(f"{clock} {worst_skew[clock]:.1f} ps" for clock in CLOCKS)
        summary = (f"clocks {arguments.outline}: PASS, port registers within {worst_offset:.1f} ps of the mean "
                   f"(limit {limit:.0f}), TT clock-pin slew {worst_typical_slew:.1f} ps "
                   f"(limit {TYPICAL_SLEW_LIMIT_PS:.0f}), worst skew {skews}")
    lines.append(summary)
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines[lines.index(header):] if line != summary))
    print(summary)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
