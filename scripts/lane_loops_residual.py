#!/usr/bin/env python3
"""usage: lane_loops_residual.py feed DUMP RES_TRACE OUT_TRACE
       lane_loops_residual.py score BENCH_LOG TRUTH FBW [FBW_CHIP]"""
import re
import sys


def fail(text):
    print(f"RESIDUAL FAIL {text}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# FEED
# The residual demodulator's inputs of a chip run with every cleaned word replaced by the model's.
# A word arrives as its low pair in the word_valid cycle and its high pair in the next cycle.
def feed(dump_path, trace_path, out_path):
    stream = []
    for line in read_lines(dump_path):
        parts = line.split()
        if parts[0] == "WORD":
            if len(parts) < 8:
                fail(f"{dump_path}: WORD line without word_valid")
            if parts[7] == "1":
                stream.append((int(parts[1]), int(parts[5], 16)))
    lines = read_lines(trace_path)
    taken = 0
    changed = 0
    for k, line in enumerate(lines):
        parts = line.split()
        if not parts or parts[0] != "in" or parts[5] != "1":
            continue
        if taken >= len(stream):
            fail(f"{trace_path}: more words than the model streams ({len(stream)})")
        index, clean = stream[taken]
        width = 4 * len(parts[7])
        if int(parts[7], 16) != index % (1 << width):
            fail(f"{trace_path}: word {taken} has index {int(parts[7], 16)}, the model's {index}")
        after = k + 1
        while after < len(lines) and not lines[after].startswith("in "):
            after += 1
        following = lines[after].split() if after < len(lines) else []
        if following[:2] != ["in", str(int(parts[1]) + 1)]:
            fail(f"{trace_path}: no input record in the cycle after {parts[1]}")
        low = f"{clean & 0xFFFFFFFF:08x}"
        high = f"{clean >> 32:08x}"
        changed += (parts[6] != low) + (following[6] != high)
        parts[6] = low
        following[6] = high
        lines[k] = " ".join(parts)
        lines[after] = " ".join(following)
        taken += 1
    if taken != len(stream):
        fail(f"{trace_path}: {taken} words against the model's {len(stream)}")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"fed {taken} words, {changed} pairs differ from the chip's")


# SCORE
# Records committed by the residual demodulator, rebuilt from its frame-buffer writes, against
# each telegram's blocks as sent, and the reference model's reading of the same telegrams
def records_of(path):
    records = []
    open_bytes = {}
    for line in read_lines(path):
        parts = line.split()
        if not parts or parts[0] != "fbw":
            continue
        op, writer, offset, mask, data = int(parts[2], 16), parts[3], int(parts[5], 16), int(parts[6], 16), int(parts[7], 16)
        if op == 0:
            open_bytes[writer] = {}
        elif op == 1 and offset >= 2:
            for lane in range(4):
                if (mask >> lane) & 1:
                    open_bytes.setdefault(writer, {})[4 * (offset - 2) + lane] = (data >> (8 * lane)) & 255
        elif op == 2:
            header = data
            taken = open_bytes.pop(writer, {})
            count = (header >> 10) & 31
            records.append({"channel": (header >> 22) & 7, "source": (header >> 27) & 1, "mode": (header >> 21) & 1,
                            "block": (header >> 15) & 15, "aborted": (header >> 19) & 1, "crc": (header >> 20) & 1,
                            "bytes": bytes(taken.get(j, 0) for j in range(count))})
    return records


def score(log_path, truth_path, fbw_paths):
    expected = {}
    for line in read_lines(log_path):
        match = re.match(r"^MODEL (.*) ch (\d+) telegram (\d+) mode .*?:((?: [LR-])*)$", line)
        if match:
            expected[(match.group(1), int(match.group(2)), int(match.group(3)))] = match.group(4).split()
    telegrams = []
    for line in read_lines(truth_path):
        if line.startswith("TELEGRAM "):
            name, channel, number, base, mode = line[9:].split("|")[:5]
            telegrams.append({"key": (name, int(channel), int(number)), "mode": int(mode), "blocks": []})
        elif line.startswith("BLOCK ") and line.split()[3] != "-":
            telegrams[-1]["blocks"].append(bytes.fromhex(line.split()[3]))
    if not telegrams or not expected:
        fail(f"no telegram in {truth_path} or no MODEL line in {log_path}")
    sources = [records_of(path) for path in fbw_paths]
    below = 0
    for telegram in telegrams:
        key = telegram["key"]
        if key not in expected:
            fail(f"no MODEL line for {key}")
        marks = []
        for records in sources:
            text = ""
            for b, data in enumerate(telegram["blocks"]):
                found = any(r["channel"] == key[1] and r["source"] == 1 and r["crc"] and not r["aborted"] and r["mode"] == telegram["mode"]
                            and r["block"] == b and r["bytes"] == data for r in records)
                text += "R" if found else "-"
            marks.append(text)
        reference = "".join(expected[key])
        if "R" not in reference:
            continue
        lost = [b for b, mark in enumerate(reference) if mark == "R" and marks[0][b] != "R"]
        below += 1 if lost else 0
        print(f"{key[0]} ch {key[1]} telegram {key[2]}: reference {reference} model {' chip '.join(marks)}"
              f"{'  BELOW ' + ' '.join(map(str, lost)) if lost else ''}")
    print(f"telegrams below the reference model {below}")


def main():
    if len(sys.argv) >= 5 and sys.argv[1] == "feed":
        feed(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) >= 5 and sys.argv[1] == "score":
        score(sys.argv[2], sys.argv[3], sys.argv[4:])
    else:
        fail(__doc__)


if __name__ == "__main__":
    main()
