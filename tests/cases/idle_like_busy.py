"""Idle-window SAIF made from the busy one, toggling at a given fraction of the busy rate."""
import re
import sys

busy_path, idle_length, fraction, out_path = sys.argv[1], int(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
text = open(busy_path).read()
busy_length = int(re.search(r"\(DURATION (\d+)\)", text).group(1))
scale = idle_length / busy_length

# State times keep the busy duty cycle, so that only the toggle rate changes.
def rescale(match):
    count = int(match.group(2)) * scale
    if match.group(1) in ("TC", "IG"):
        count *= fraction
    return f"({match.group(1)} {round(count)})"

text, windows = re.subn(r"\(DURATION \d+\)", f"(DURATION {idle_length})", text, count=1)
text, fields = re.subn(r"\((T0|T1|TX|TZ|TB|TC|IG) (\d+)\)", rescale, text)
if windows != 1 or fields == 0:
    sys.exit(f"{busy_path} has no DURATION or no activity fields")
open(out_path, "w").write(text)
