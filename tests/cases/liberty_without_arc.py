"""Copy of a timing model with every timing group of one pin taken out."""
import re
import sys

source, pin, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()


def group_end(start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"{source}: unbalanced group at offset {start}")


match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
if not match:
    sys.exit(f"{source} has no pin {pin}")
pin_end = group_end(match.start())
body = text[match.start():pin_end]

# Timing groups of the pin, removed from the last so that offsets hold
groups = []
for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
    groups.append((timing.start(), group_end(match.start() + timing.start()) - match.start()))
if not groups:
    sys.exit(f"{source}: pin {pin} has no timing group")
for start, end in reversed(groups):
    body = body[:start] + body[end:]
open(target, "w").write(text[:match.start()] + body + text[pin_end:])
print(f"{pin}: {len(groups)} timing groups removed")
