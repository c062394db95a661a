#!/usr/bin/env python3
import json
import sys

value = json.load(open("design.json"))
for key in sys.argv[1:] or ["files"]:
    value = value[key]
print(" ".join(value) if isinstance(value, list) else value)
