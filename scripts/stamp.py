#!/usr/bin/env python3
"""usage: stamp.py STAMP [--output FILE]... [--word TEXT]... [--settings FILE]... INPUT... -- COMMAND...

Inputs count byte for byte, comments included, but settings files count
without their comments and blank lines.
"""

import hashlib
import os
import subprocess
import sys


def digest(inputs, settings, words):
    total = hashlib.sha256()
    for word in words:
        total.update(b"word\0" + word.encode() + b"\0")
    for path in settings:
        total.update(b"settings\0" + path.encode() + b"\0")
        for line in open(path):
            line = line.split("#", 1)[0].strip()
            if line:
                total.update(line.encode() + b"\n")
    for path in inputs:
        total.update(b"file\0" + path.encode() + b"\0")
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main(argv):
    if "--" not in argv or len(argv) < 3:
        sys.exit(__doc__)
    split = argv.index("--")
    stamp, options, command = argv[0], argv[1:split], argv[split + 1:]
    inputs, outputs, words, settings = [], [], [], []
    index = 0
    while index < len(options):
        if options[index] == "--output":
            outputs.append(options[index + 1])
            index += 2
        elif options[index] == "--word":
            words.append(options[index + 1])
            index += 2
        elif options[index] == "--settings":
            settings.append(options[index + 1])
            index += 2
        else:
            inputs.append(options[index])
            index += 1

    missing = [path for path in inputs + settings if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stamp: missing input {' '.join(missing)}")

    name = os.path.basename(stamp)
    wanted = digest(inputs, settings, words)
    try:
        with open(stamp) as stream:
            stored = stream.read().strip()
    except FileNotFoundError:
        stored = ""
    if stored == wanted and all(os.path.exists(path) for path in outputs):
        print(f"stamp: {name} is up to date")
        return 0

    print(f"stamp: {name} runs", flush=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    lost = [path for path in outputs if not os.path.exists(path)]
    if lost:
        sys.exit(f"stamp: {name} did not write {' '.join(lost)}")
    os.makedirs(os.path.dirname(os.path.abspath(stamp)), exist_ok=True)
    with open(stamp, "w") as stream:
        stream.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
