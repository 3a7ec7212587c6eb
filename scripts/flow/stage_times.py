# Stage wall time and peak memory

import pathlib
import re
import sys

ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\. .*Peak memory: (\d+)KB\.$")
STAGES = ["1_1_yosys_canonicalize", "1_2_yosys", "1_synth", "2_1_floorplan", "2_3_floorplan_tapcell",
          "2_4_floorplan_pdn", "3_1_place_gp_skip_io", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp",
          "4_1_cts", "5_1_grt", "5_2_route", "5_3_fillcell", "6_1_fill", "6_report"]


def read_stage(path):
    # The last Elapsed line of a stage's log holds its time and memory
    found = None
    for line in path.read_text(errors="replace").splitlines():
        match = ELAPSED.match(line.strip())
        if match:
            hours, minutes, seconds, memory = match.groups()
            found = (int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds), int(memory) / 1024 ** 2)
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: stage_times.py LOG_FOLDER")
    folder = pathlib.Path(sys.argv[1])
    total = 0.0
    peak = 0.0
    rows = []
    for stage in STAGES:
        path = folder / f"{stage}.log"
        if not path.exists():
            continue
        result = read_stage(path)
        if result is None:
            sys.exit(f"stage_times: FAIL, {path} has no Elapsed line")
        seconds, memory = result
        total += seconds
        peak = max(peak, memory)
        rows.append((stage, seconds, memory))
    if not rows:
        sys.exit(f"stage_times: FAIL, no stage log in {folder}")

    # Print an rst table for the run records
    print(".. list-table::\n   :header-rows: 1\n\n   * - Stage\n     - Wall time (min)\n     - Peak memory (GB)")
    for stage, seconds, memory in rows:
        print(f"   * - {stage}\n     - {seconds / 60:.1f}\n     - {memory:.1f}")
    print(f"   * - all stages\n     - {total / 60:.1f}\n     - {peak:.1f}")


if __name__ == "__main__":
    main()
