#!/usr/bin/env python3
# usage: scripts/res_chip_timing.py DUMP FIRST_SAMPLE RATE_ERROR [SYNC_CHIPS]
# DUMP is a chip dump of the residual model bench (+chip_dump), FIRST_SAMPLE the telegram's first
# preamble chip and RATE_ERROR its chip-rate error (0.03 for 3% fast).
import sys

dump, first, rate = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
sync_chips = int(sys.argv[4]) if len(sys.argv) > 4 else 48
period = 4.0 / (1.0 + rate)

# CHIPS
# Each boundary is set against the nearest boundary of the chips sent, in samples, positive late
chips = []
for line in open(dump):
    field = line.split()
    if not field or field[0] != "chip":
        continue
    if len(field) != 11:
        sys.exit(f"res_chip_timing: chip line with {len(field)} fields, not 11: {line.strip()}")
    boundary = float(field[4])
    number = round((boundary - first) / period)
    chips.append({"number": number, "error": boundary - first - number * period, "telegram": field[5] == "1",
                  "metric": int(field[6]), "plus": int(field[7]), "minus": int(field[8]), "period": float(field[10])})
if not chips:
    sys.exit("res_chip_timing: no chip lines in " + dump)

# SEARCH AND TELEGRAM
search = [c for c in chips if not c["telegram"] and -2 <= c["number"] <= sync_chips]
telegram = [c for c in chips if c["telegram"] and c["number"] >= sync_chips]
print("search:", " ".join(f"{c['number']}:{c['error']:+.2f}" for c in search))
if telegram:
    first_chip = telegram[0]
    print(f"first telegram chip {first_chip['number']}: error {first_chip['error']:+.2f} samples, period "
          f"{first_chip['period']:.3f} against {period:.3f}, levels {first_chip['plus']} / {first_chip['minus']}")
    block = telegram[:112]
    errors = [c["error"] for c in block]
    print(f"first 112 telegram chips: error {min(errors):+.2f} to {max(errors):+.2f} samples")
else:
    print("no telegram chip after the sync")
