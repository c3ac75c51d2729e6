#!/usr/bin/env python3
import hashlib
import os
import sys

stamp = sys.argv[1]
words, files = [], []
target = words
for argument in sys.argv[2:]:
    if argument == "--":
        target = files
    else:
        target.append(argument)

digest = hashlib.sha256()
for word in words:
    digest.update(word.encode() + b"\0")
for name in files:
    with open(name, "rb") as content:
        digest.update(name.encode() + b"\0" + hashlib.sha256(content.read()).digest())
value = digest.hexdigest() + "\n"

try:
    with open(stamp) as old:
        if old.read() == value:
            sys.exit(0)
except FileNotFoundError:
    pass
os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
with open(stamp, "w") as new:
    new.write(value)
print(f"{stamp}: inputs changed")
