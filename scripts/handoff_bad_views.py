"""Bad copies of hand-off views, each with one fault, for the negative runs of check_views.py.

Usage:
  python3 scripts/handoff_bad_views.py drop-pin LEF OUTPUT            LEF without its first signal pin
  python3 scripts/handoff_bad_views.py scale-arc LIB OUTPUT PIN TYPE  Liberty with one timing group's values doubled
  python3 scripts/handoff_bad_views.py drop-line SDC OUTPUT PREFIX    SDC without the first line that starts with PREFIX
  python3 scripts/handoff_bad_views.py lengthen-chain RST OUTPUT      chain document with chain 0 one cell longer
Prints what it changed.
"""

import re
import sys

command, source, output = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

if command == "drop-pin":
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1\n", text, re.S):
        if "USE SIGNAL" in match.group(2):
            text = text[:match.start()] + "\n" + text[match.end():]
            print(f"dropped pin {match.group(1)}")
            break
    else:
        raise SystemExit(f"no signal pin in {source}")

elif command == "scale-arc":
    pin, timing_type = sys.argv[4:6]
    start = text.find(f'pin("{pin}")')
    group = re.compile(rf'timing\(\) \{{[^{{}}]*?timing_type : {timing_type};').search(text, start)
    if start < 0 or group is None:
        raise SystemExit(f"no {timing_type} arc on pin {pin} in {source}")
    end = text.find("\n      }\n", group.end())

    def doubled(match):
        return 'values("' + ",".join(f"{2 * float(value):.5f}" for value in match.group(1).split(",")) + '")'

    text = text[:group.start()] + re.sub(r'values\("([^"]*)"\)', doubled, text[group.start():end]) + text[end:]
    print(f"doubled the {timing_type} arc of pin {pin}")

elif command == "drop-line":
    prefix = sys.argv[4]
    lines = text.split("\n")
    found = [index for index, line in enumerate(lines) if line.startswith(prefix)]
    if not found:
        raise SystemExit(f"no line starting with {prefix} in {source}")
    print(f"dropped: {lines.pop(found[0])}")
    text = "\n".join(lines)

elif command == "lengthen-chain":
    match = re.search(r"\n   \* - 0\n     - \d+\n     - \d+\n     - (\d+)\n", text)
    if match is None:
        raise SystemExit(f"no row of chain 0 in {source}")
    text = text[:match.start(1)] + str(int(match.group(1)) + 1) + text[match.end(1):]
    print(f"chain 0 is {int(match.group(1)) + 1} long")

else:
    raise SystemExit(f"unknown command {command}")

with open(output, "w") as handle:
    handle.write(text)
