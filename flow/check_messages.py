#!/usr/bin/env python3
import json
import sys

metrics = json.load(open(sys.argv[1]))
codes = set(sys.argv[2:])
found = {key.split(":", 1)[1]: count for key, count in metrics.items()
         if ":" in key and key.split(":", 1)[1] in codes}
print("constraints matching nothing:", ", ".join(f"{code} {count} times" for code, count in found.items()) or "none")
sys.exit(1 if found else 0)
