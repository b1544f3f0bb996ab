#!/usr/bin/env python3
"""Stage key: a hash of a stage's input files and settings, rewritten only when it changes."""

import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 3 or "--" not in sys.argv:
        sys.exit("usage: stage_key.py KEY FILE... -- NAME=VALUE...")
    split = sys.argv.index("--")
    key = pathlib.Path(sys.argv[1])
    files = sys.argv[2:split]
    settings = sys.argv[split + 1:]

    # Hash every input by name and content, then the settings in order
    digest = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage key {key}: missing input {name}")
        digest.update(name.encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())
    for setting in settings:
        digest.update(setting.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    # Leave the key and its date alone when nothing changed
    if key.is_file() and key.read_text() == text:
        print(f"{key.parent.name}: inputs unchanged")
        return
    key.parent.mkdir(parents=True, exist_ok=True)
    key.write_text(text)
    print(f"{key.parent.name}: inputs changed, stage will run")


if __name__ == "__main__":
    main()
