#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def digest(inputs, values, command):
    total = hashlib.sha256()
    for path in sorted(set(inputs)):
        total.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    total.update(("\0".join(values) + "\0" + " ".join(command)).encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--build", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    args = parser.parse_args(words[:split])
    command = words[split + 1:]
    if not command:
        sys.exit(f"{args.name}: no command")

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: missing input {' '.join(missing)}")

    stamp = os.path.join(args.build, f"{args.name}.hash")
    log = os.path.join(args.build, "logs", f"{args.name}.log")
    wanted = digest(args.inputs, args.values, command)
    done = all(os.path.exists(path) for path in args.outputs)
    if done and os.path.isfile(stamp) and open(stamp).read().strip() == wanted:
        print(f"{args.name}: up to date ({wanted[:12]})")
        return 0

    os.makedirs(os.path.dirname(log), exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"{args.name}: running, log in {log}", flush=True)
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        for line in process.stdout:
            output.write(line.decode(errors="replace"))
            output.flush()
        status = process.wait()
    if status != 0:
        print(f"{args.name}: failed with status {status}, see {log}")
        subprocess.run(["tail", "-n", "30", log])
        return status
    absent = [path for path in args.outputs if not os.path.exists(path)]
    if absent:
        print(f"{args.name}: finished without {' '.join(absent)}")
        return 1
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{args.name}: done ({wanted[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
