#!/usr/bin/env python3
# =============================================================================
# compare_traces.py
# Compare a candidate run's trace with the reference's
# =============================================================================

import argparse
import re
import sys

SAME             = 0
DIFFERENT        = 1
CANDIDATE_FAILED = 2
UNUSABLE         = 3

ESTIMATE = re.compile(r"est (\d+) ([0-9a-f]{32})")
READ     = re.compile(r"read (\d+) ([0-3]) ([0-9a-f]{8})")
END      = re.compile(r"end (\d+) (\d+)")


class Unusable(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_lines(path, label):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        raise Unusable(f"{label} {path}: {error.strerror}")


def read_trace(path, label):
    """Lists of (cycle, word) for estimates and (cycle, (rresp, rdata)) for reads."""
    lines = read_lines(path, f"{label} trace")
    if not lines:
        raise Unusable(f"{label} trace {path} is empty")
    estimates, reads = [], []
    for number, line in enumerate(lines, 1):
        where = f"{label} trace {path} line {number}"
        match = ESTIMATE.fullmatch(line)
        if match:
            estimates.append((int(match[1]), match[2]))
            continue
        match = READ.fullmatch(line)
        if match:
            reads.append((int(match[1]), (match[2], match[3])))
            continue
        match = END.fullmatch(line)
        if not match:
            raise Unusable(f"{where} cannot be parsed: {line!r}")
        if number != len(lines):
            raise Unusable(f"{where}: lines follow the end line")
        if (int(match[1]), int(match[2])) != (len(estimates), len(reads)):
            raise Unusable(f"{where}: end line counts {match[1]} estimates and {match[2]} reads, "
                           f"the trace holds {len(estimates)} and {len(reads)}")
        break
    else:
        raise Unusable(f"{label} trace {path} is cut short: no end line")
    if not estimates and not reads:
        raise Unusable(f"{label} trace {path} holds no estimate and no read")
    for name, events in (("estimate", estimates), ("read", reads)):
        for index in range(1, len(events)):
            if events[index][0] <= events[index - 1][0]:
                raise Unusable(f"{label} trace {path}: {name} {index} at cycle {events[index][0]} "
                               f"does not follow cycle {events[index - 1][0]}")
    return estimates, reads


def run_failure(path, label):
    """Why the bench run did not pass, or None where it passed."""
    lines = [line for line in read_lines(path, f"{label} log") if not line.startswith("- ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        return failures[0]
    if not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS at the end of " + path
    return None


# -----------------------------------------------------------------------------
# Compare
# -----------------------------------------------------------------------------

def show(name, event):
    cycle, value = event
    if name == "read":
        return f"rresp {value[0]} rdata {value[1]} at cycle {cycle}"
    return f"{value} at cycle {cycle}"


def first_difference(name, reference, candidate, cycles):
    for index, (wanted, got) in enumerate(zip(reference, candidate)):
        if wanted[1] != got[1] or (cycles and wanted[0] != got[0]):
            return (f"{name} {index}: reference {show(name, wanted)}, "
                    f"candidate {show(name, got)}")
    if len(reference) != len(candidate):
        index = min(len(reference), len(candidate))
        if len(reference) > index:
            return f"{name} {index}: reference {show(name, reference[index])}, candidate has none"
        return f"{name} {index}: candidate {show(name, candidate[index])}, reference has none"
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Compare the estimate and read trace of a candidate run with the reference's.",
        epilog="Exit status: 0 same, 1 different, 2 candidate run failed, 3 a trace or log unusable "
               "or the reference run failed.")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--order", action="store_true", help="compare words in order, not cycles")
    mode.add_argument("--cycles", action="store_true", help="also compare the cycle of each event")
    parser.add_argument("--reference-log", required=True, help="simulator log of the reference run")
    parser.add_argument("--candidate-log", required=True, help="simulator log of the candidate run")
    parser.add_argument("reference", help="reference trace")
    parser.add_argument("candidate", help="candidate trace")
    arguments = parser.parse_args()

    try:
        reference = read_trace(arguments.reference, "reference")
        candidate = read_trace(arguments.candidate, "candidate")
        reference_failure = run_failure(arguments.reference_log, "reference")
        candidate_failure = run_failure(arguments.candidate_log, "candidate")
    except Unusable as error:
        print(f"UNUSABLE {error}")
        return UNUSABLE
    if reference_failure:
        print(f"UNUSABLE reference run failed: {reference_failure}")
        return UNUSABLE

    differences = [first_difference(name, wanted, got, arguments.cycles)
                   for name, wanted, got in zip(("estimate", "read"), reference, candidate)]
    differences = [difference for difference in differences if difference]
    if candidate_failure:
        print(f"FAILED candidate run: {candidate_failure}")
    for difference in differences:
        print(f"DIFFERENT {difference}")
    if candidate_failure:
        return CANDIDATE_FAILED
    if differences:
        return DIFFERENT
    print(f"SAME {'cycles' if arguments.cycles else 'order'}: {len(reference[0])} estimates, "
          f"{len(reference[1])} reads")
    return SAME


if __name__ == "__main__":
    sys.exit(main())
