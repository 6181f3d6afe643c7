#!/usr/bin/env python3
"""Compares the port traces of the bench runs on two RTL trees.

Each folder holds trace.txt (one TRACE line for each bench run, in the order of
design.json), status.txt (one line "NAME pass" or "NAME fail" for each run) and
the run logs NAME.log. The working tree must pass every run. A run that the
reference passes must print the same trace line on both trees: the same refused
cycles and the same records in the same cycles. A run that the reference fails
is compared only where the reference fails the egress rules of the bench alone
(a set waiting while rec_ready is high, or a set later than 10 cycles with
rec_ready high): both trees must then send the same number of records, in the
same order (the order digest). The bench prints at most 25 error lines, so
errors beyond those are counted by the bench but not classified here.

Exit status 0 when every run passes its comparison, 1 otherwise; a line that
does not parse, a missing file or a run that is not in both folders fails.
"""
import re
import sys
from pathlib import Path

TRACE = re.compile(
    r"^TRACE (?P<test>\S+) seed (?P<seed>\d+): (?P<edges>\d+) edges, (?P<refused>\d+) refused cycles, "
    r"(?P<records>\d+) records, digest (?P<digest>[0-9a-f]{16}), order (?P<order>[0-9a-f]{16})$")
STATUS = re.compile(r"^(?P<name>\S+) (?P<result>pass|fail)$")
EGRESS_RULES = [
    re.compile(r"^ERROR run \S+ seed \d+ edge \d+: rec_ready high and packet \d+ [0-9a-f]+, accepted at edge \d+ "
               r"and due at edge \d+, waiting, but no set left$"),
    re.compile(r"^ERROR run \S+ seed \d+ edge \d+: packet \d+ [0-9a-f]+ accepted at edge \d+ left \d+ cycles "
               r"after acceptance, with rec_ready high from edge \d+ on$"),
]
ERROR_COUNT = re.compile(r"^(\d+) errors$")


def read_folder(folder):
    traces = []
    for number, line in enumerate((folder / "trace.txt").read_text().splitlines(), 1):
        match = TRACE.match(line)
        if not match:
            raise ValueError(f"{folder}/trace.txt line {number} does not parse: {line}")
        traces.append((line, match))
    statuses = []
    for number, line in enumerate((folder / "status.txt").read_text().splitlines(), 1):
        match = STATUS.match(line)
        if not match:
            raise ValueError(f"{folder}/status.txt line {number} does not parse: {line}")
        statuses.append((match["name"], match["result"]))
    if len(traces) != len(statuses):
        raise ValueError(f"{folder}: {len(traces)} trace lines for {len(statuses)} runs")
    return traces, statuses


def egress_only(log):
    """Whether every printed error of a failed reference run is one of the egress rules."""
    errors = [line for line in log.read_text().splitlines() if line.startswith("ERROR")]
    counts = [int(match[1]) for match in map(ERROR_COUNT.match, log.read_text().splitlines()) if match]
    if not errors or len(counts) != 1:
        return False, f"{len(errors)} error lines and {len(counts)} error counts in {log}"
    others = [line for line in errors if not any(rule.match(line) for rule in EGRESS_RULES)]
    if others:
        return False, f"a failure outside the egress rules: {others[0]}"
    return True, f"{counts[0]} errors, the {len(errors)} printed all of the egress rules"


def main():
    if len(sys.argv) != 3:
        print("usage: trace_compare.py REFERENCE_FOLDER WORKING_FOLDER")
        return 1
    reference, working = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        reference_traces, reference_statuses = read_folder(reference)
        working_traces, working_statuses = read_folder(working)
    except (OSError, ValueError) as error:
        print(f"FAIL trace: {error}")
        return 1
    if [name for name, _ in reference_statuses] != [name for name, _ in working_statuses]:
        print("FAIL trace: the two folders hold different runs")
        return 1

    failures = 0
    runs = zip(reference_statuses, working_statuses, reference_traces, working_traces)
    for (name, reference_result), (_, working_result), (reference_line, old), (working_line, new) in runs:
        if working_result != "pass":
            print(f"FAIL  {name}: the working tree fails the bench")
            failures += 1
        elif reference_result == "pass":
            if reference_line == working_line:
                print(f"equal {name}: {working_line}")
            else:
                print(f"FAIL  {name}: the traces differ\n  ref:  {reference_line}\n  work: {working_line}")
                failures += 1
        else:
            only, reason = egress_only(reference / f"{name}.log")
            same_order = old["records"] == new["records"] and old["order"] == new["order"]
            if only and same_order:
                print(f"order {name}: the reference fails the egress rules ({reason}); the same {new['records']} "
                      f"records in the same order, {old['edges']} and {new['edges']} edges, "
                      f"{old['refused']} and {new['refused']} refused cycles")
            else:
                print(f"FAIL  {name}: " + (reason if not only else
                      f"records {old['records']} and {new['records']}, order {old['order']} and {new['order']}"))
                failures += 1
    if failures:
        print(f"FAIL trace: {failures} of {len(working_statuses)} runs")
        return 1
    print(f"pass trace: {len(working_statuses)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
