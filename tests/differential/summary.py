import pathlib
import re
import sys

COUNTS = ["pixel", "event", "other", "busy", "pending", "busy_and_pending", "pending_state"]
FAILING = ["pixel", "event", "other"]

logs = [pathlib.Path(name) for name in sys.argv[1:]]

totals = dict.fromkeys(COUNTS, 0)
pending_later = {}
unfinished = []
for log in logs:
    text = log.read_text(errors="replace") if log.exists() else ""
    result = re.findall(r"^RESULT (.*)$", text, flags=re.M)
    status = re.findall(r"^EXIT (\d+)$", text, flags=re.M)
    if len(result) != 1 or status != ["0"]:
        unfinished.append(log.stem)
        print(f"{log.stem}: no RESULT line or a nonzero exit ({', '.join(status) or 'no exit status'})")
        continue
    values = dict((key, int(value)) for key, value in re.findall(r"(\w+)=(-?\d+)", result[0]))
    for key in COUNTS:
        totals[key] += values[key]
    later = re.search(r"^STATS pending_later (.*)$", text, flags=re.M)
    for key, value in re.findall(r"(-?\d+|beyond):(\d+)", later.group(1)):
        pending_later[key] = pending_later.get(key, 0) + int(value)
    shift = re.search(r"shift_violations=(\d+)", text)
    print(f"{log.stem}: pixel {values['pixel']} (shift violations {shift.group(1)}), event {values['event']}, "
          f"other {values['other']}, busy {values['busy']}, pending {values['pending']}, "
          f"busy and pending {values['busy_and_pending']}, pending state {values['pending_state']} hclk cycles")

print(f"total over {len(logs)} seeds: " + ", ".join(f"{key} {totals[key]}" for key in COUNTS))
print("PENDING falls later by hclk cycles: " + ", ".join(f"{key}: {value}" for key, value in pending_later.items()))

differing = [key for key in FAILING if totals[key]]
if unfinished:
    print(f"DIFFERENTIAL FAIL: {len(unfinished)} seeds did not finish ({' '.join(unfinished)})")
    sys.exit(1)
if differing:
    print("DIFFERENTIAL FAIL: " + ", ".join(f"{totals[key]} {key}" for key in differing) + " differences")
    sys.exit(1)
print("DIFFERENTIAL PASS: no pixel, event or other difference")
