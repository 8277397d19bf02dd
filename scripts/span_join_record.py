import argparse
import os
import pathlib
import re
import sys

import span_fit
import span_replay


def span_name(part, run):
    """The span trace's run name for a run of the joined model's record."""
    if part == "sweep":
        seed = re.fullmatch(r"seed_(\d+)", run).group(1)
        return f"random_collision_drawn_only_seed-{seed}_cases-12_pace_ns-2500", int(seed)
    if part == "seed1":
        return "random_collision_seed-1", 1
    offset = re.fullmatch(r"offset_(\d+)", run).group(1)
    return f"sync_position_geometry-0_offset-{offset}_wdb-9.0_probe", 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="record folder of the joined model's sweep")
    parser.add_argument("out")
    parser.add_argument("variant")
    parser.add_argument("spans", nargs="+", help="folders of span_trace.sh runs")
    args = parser.parse_args()
    record = pathlib.Path(args.record).resolve()
    out = pathlib.Path(args.out)

    # LINKED RECORD
    # Every file of the record is linked, and the lane traces are written again with the spans replaced
    edited = 0
    for part in ("sweep", "probe", "seed1"):
        runs = out / part / "runs"
        runs.mkdir(parents=True, exist_ok=True)
        for link in [out / part / "bench_source"] + list(runs.iterdir()):
            if link.is_symlink() or link.exists():
                link.unlink()
        os.symlink(record / part / "bench_source", out / part / "bench_source")
        for source in sorted((record / part / "runs").iterdir()):
            name = source.name
            if not name.endswith("_lane0.txt"):
                os.symlink(source, runs / name)
                continue
            run = name[:-len("_lane0.txt")]
            traced, seed = span_name(part, run)
            folder = next((f for f in args.spans if pathlib.Path(f, traced + ".span").exists()), None)
            if folder is None:
                sys.exit(f"SPAN RECORD FAIL no span trace for {part}/{run}")
            rows = span_fit.spans(f"{folder}/{traced}.span", f"{folder}/{traced}.bench.log", None, seed)
            misses = span_fit.two_edge_misses(rows)
            if misses:
                sys.exit(f"SPAN RECORD FAIL {part}/{run}: {misses[0]}")
            span_replay.edit_trace(source, rows, args.variant, runs / name)
            edited += 1
    print(f"span record: {edited} lane traces with the {args.variant} spans in {out}")


if __name__ == "__main__":
    main()
