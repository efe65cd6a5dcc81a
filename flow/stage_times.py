#!/usr/bin/env python3
"""Stage times of a build, as rows of runs/stages.csv."""

import argparse
import csv
import pathlib
import sys

STAGES = ["1_synth", "2_floorplan", "3_pdn", "4_1_gpl", "4_place", "5_cts", "6_1_grt", "6_route",
          "6_route_extract", "6_eco", "6_eco_extract", "6_eco_shift", "6_eco_shift_extract", "6_eco_shift_2", "final", "gds", "abstract_lef", "abstract_ss", "abstract_tt", "abstract_ff"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run number, as in runs/runs.csv")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--threads", required=True)
    parser.add_argument("--append", help="CSV file to append to, with a header if new")
    parser.add_argument("levels", nargs="+", help="build folders, such as build/rre_tile")
    args = parser.parse_args()

    # Read each stage's wall time and peak memory, written by make's TIMED prefix
    rows = []
    for folder in map(pathlib.Path, args.levels):
        for stage in STAGES:
            path = folder / "logs" / f"{stage}.time"
            if not path.exists():
                continue
            fields = path.read_text().split()
            if len(fields) != 2:
                sys.exit(f"stage_times: cannot read {path}: {path.read_text()!r}")
            seconds, kilobytes = float(fields[0]), int(fields[1])
            rows.append([args.run, args.commit, folder.name, stage, args.threads,
                         f"{seconds:.0f}", f"{kilobytes / 1048576:.2f}"])
        print(f"stage_times: {folder.name}: {sum(1 for row in rows if row[2] == folder.name)} stages")
    if not rows:
        sys.exit("stage_times: no stage times found")

    # Print or append the rows
    header = ["run", "commit", "level", "stage", "threads", "wall_s", "peak_gb"]
    if args.append:
        path = pathlib.Path(args.append)
        new = not path.exists()
        with path.open("a", newline="") as file:
            writer = csv.writer(file)
            if new:
                writer.writerow(header)
            writer.writerows(rows)
        print(f"stage_times: appended {len(rows)} rows to {path}")
    else:
        writer = csv.writer(sys.stdout)
        writer.writerow(header)
        writer.writerows(rows)


if __name__ == "__main__":
    main()
