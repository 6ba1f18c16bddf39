"""Prints chosen paths stage by stage on two sets of parasitics.

Usage: rc_study_stages.py BEFORE.stages.tsv AFTER.stages.tsv
(files of rc_study_timing.tcl run with STUDY_PATHS)
"""

import collections
import sys


def read_stages(path):
    paths = collections.OrderedDict()
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 5:
                paths.setdefault(fields[0], []).append(fields[1:])
    return paths


def main(before_file, after_file):
    before = read_stages(before_file)
    after = read_stages(after_file)
    for endpoint, stages in before.items():
        print(f"{endpoint}")
        print(f"  {'pin':48s} {'cell':24s} {'before':>8s} {'after':>8s} {'change':>8s}")
        last_before = last_after = None
        for old, new in zip(stages, after.get(endpoint, [])):
            time_before = float(old[3])
            time_after = float(new[3])
            step_before = time_before - last_before if last_before is not None else time_before
            step_after = time_after - last_after if last_after is not None else time_after
            kind = "net" if old[2] == "input" else "cell"
            print(f"  {old[0][-48:]:48s} {old[1][:20] + ' ' + kind:24s} {step_before:8.1f} "
                  f"{step_after:8.1f} {step_after - step_before:+8.1f}")
            last_before, last_after = time_before, time_after


if __name__ == "__main__":
    main(*sys.argv[1:])
