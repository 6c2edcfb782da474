#!/usr/bin/env python3
# ============================================================================
# rate_probe.py   Tables of the rate probe's runs
# ============================================================================

import re
import sys
from collections import defaultdict
from pathlib import Path

PORTS = 4
RATE = re.compile(r"^PROBE rate pattern (\S*) run (\d+) interval (\d+) port (\d) taken (\d+) offered (\d+)$")
SPAN = re.compile(r"^PROBE drain round (\d+) port (\d) first \d+ span (\d+)$")
SHARE = re.compile(r"^PROBE drain ports (\d) port (\d) sent (\d+) cycles (\d+)$")


def log_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",") + ".log"


def main(cases_file, log_dir):
    problems = []
    taken = defaultdict(dict)
    spans = []
    shares = defaultdict(lambda: defaultdict(lambda: [0, 0]))
    rounds = 0

    # Every run must end with its verdict and give each port's figure
    for line in Path(cases_file).read_text().splitlines():
        if not line.startswith("+"):
            continue
        log = Path(log_dir) / log_name(line)
        if not log.exists():
            problems.append(f"{log.name}: missing")
            continue
        text = [entry for entry in log.read_text(errors="replace").splitlines() if not entry.startswith("- ")]
        verdict = text[-1] if text else ""
        drain = "+test=drain_backlogs" in line
        if not verdict.startswith("BENCH PASS" if drain else "BENCH "):
            problems.append(f"{log.name}: ends with '{verdict}'")
            continue

        if drain:
            found = [SPAN.match(entry) for entry in text]
            found = [match for match in found if match]
            wanted = int(re.search(r"\+drain_rounds=(\d+)", line).group(1))
            if len(found) != wanted * PORTS:
                problems.append(f"{log.name}: {len(found)} drains, expected {wanted * PORTS}")
            spans += [int(match.group(3)) for match in found]
            rounds += wanted
            for entry in text:
                match = SHARE.match(entry)
                if match:
                    share = shares[int(match.group(1))][int(match.group(2))]
                    share[0] += int(match.group(3))
                    share[1] += int(match.group(4))
            continue

        ports = {}
        for entry in text:
            match = RATE.match(entry)
            if match:
                key = (match.group(1) or "in_turn", int(match.group(2)))
                ports[int(match.group(4))] = int(match.group(5))
                interval = int(match.group(3))
        if sorted(ports) != list(range(PORTS)):
            problems.append(f"{log.name}: figures for ports {sorted(ports)}")
            continue
        taken[key][interval] = min(ports.values())

    # Words taken by the slowest port, of 2,000 offered in 3,000 cycles
    intervals = sorted({interval for row in taken.values() for interval in row})
    print("Slowest port's words taken of 2,000 offered in 3,000 cycles")
    print(f"{'pattern':<14} {'run':>4} " + " ".join(f"{'int ' + str(i):>8}" for i in intervals))
    for (pattern, run), row in sorted(taken.items()):
        length = "1-8" if run == 0 and pattern in ("random_other", "least_used", "pair") else str(run)
        print(f"{pattern:<14} {length:>4} " + " ".join(f"{row.get(i, '-'):>8}" for i in intervals))

    # Drains
    if spans:
        print()
        print(f"Drains of 300 descriptors: {len(spans)} in {rounds} rounds, "
              f"mean {sum(spans) / len(spans):.0f} cycles ({300 * len(spans) / sum(spans):.3f} a cycle), "
              f"worst {max(spans)} cycles ({300 / max(spans):.3f} a cycle)")
        for count in sorted(shares):
            rates = [sent / cycles for sent, cycles in shares[count].values() if cycles > 0]
            cycles = sum(entry[1] for entry in shares[count].values())
            print(f"  with {count} draining: {min(rates):.3f} to {max(rates):.3f} a cycle by port, over {cycles} port-cycles")

    for problem in problems:
        print(f"FAIL  {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: rate_probe.py CASES LOG_DIR")
    sys.exit(main(sys.argv[1], sys.argv[2]))
