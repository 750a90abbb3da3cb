#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--flat", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--agree", type=float, default=0.1)
parser.add_argument("--model", required=True)
parser.add_argument("--label", required=True)
parser.add_argument("--optimism", type=float, required=True)
parser.add_argument("--pessimism", type=float, required=True)
parser.add_argument("--skip", nargs="*", default=[])
parser.add_argument("--table", required=True)
args = parser.parse_args()


def fail(text):
    print(f"FAIL model_slack {args.label}: {text}")
    sys.exit(1)


# FLAT SLACKS
# The worst path of each port in the flat session (scripts/views/flat_ports.tcl), in ps.
flat = {}
flat_path = {}
try:
    lines = open(args.flat).read().splitlines()
except OSError as error:
    fail(f"no flat port slacks: {error}")
for line in lines:
    words = line.split("\t")
    if len(words) != 5 or words[0] not in ("max", "min"):
        fail(f"unparsed flat line: {line}")
    side, port, slack, start, end = words
    flat[(side, port)] = float(slack)
    flat_path[(side, port)] = (start, end)
if not flat:
    fail(f"no port paths in {args.flat}")

# SIGN-OFF'S ROWS
# Sign-off lists the worst path to each end. Where such a row is a port's worst path in the flat
# session too, the two slacks must agree; and no row may start or end at a port with a slack below
# that port's flat worst. Either miss means the flat session does not read the layout as sign-off.
signoff = {}
try:
    lines = open(args.signoff).read().splitlines()
except OSError as error:
    fail(f"no sign-off timing facts: {error}")
for line in lines:
    words = line.split("\t")
    if words[0] != "slack":
        continue
    if len(words) != 7:
        fail(f"unparsed sign-off line: {line}")
    side, check, slack, end, start = words[1], words[2], float(words[4]) * 1000, words[5], words[6]
    if check.startswith("output"):
        port = end
    elif "/" not in start:
        port = start
    else:
        continue
    key = (side, port)
    if key not in flat:
        continue
    if slack < flat[key] - args.agree:
        fail(f"sign-off reads {port} ({side}) at {slack:.2f} ps, below the flat session's worst {flat[key]:.2f} ps")
    if (start, end) == flat_path[key]:
        if abs(slack - flat[key]) > args.agree:
            fail(f"{port} ({side}) {start} to {end}: sign-off {slack:.2f} ps, flat session {flat[key]:.2f} ps")
        signoff[key] = slack
if not signoff:
    fail(f"no path of {args.flat} is among sign-off's rows in {args.signoff}")

# MODEL SLACKS
model = {}
for line in open(args.model).read().splitlines():
    words = line.split("\t")
    if len(words) != 4:
        fail(f"unparsed wrapper line: {line}")
    side, end, start, slack = words
    port = end[len("u_block/"):] if end.startswith("u_block/") else end
    model[(side, port)] = float(slack)

# COMPARISON
rows = []
failures = []
for key in sorted(set(flat) | set(model)):
    side, port = key
    if port in args.skip:
        rows.append((side, port, signoff.get(key), flat.get(key), model.get(key), None, "not compared"))
        continue
    if key not in model or key not in flat:
        failures.append(f"{port} ({side}) only in {'the flat run' if key in flat else 'the model'}")
        rows.append((side, port, signoff.get(key), flat.get(key), model.get(key), None, "FAIL"))
        continue
    difference = model[key] - flat[key]
    verdict = "pass" if -args.pessimism <= difference <= args.optimism else "FAIL"
    if verdict != "pass":
        failures.append(f"{port} ({side}) differs by {difference:+.2f} ps")
    rows.append((side, port, signoff.get(key), flat[key], model[key], difference, verdict))


def show(value):
    return "-" if value is None else f"{value:.2f}"


compared = [row for row in rows if row[5] is not None]
worst = {side: max((row for row in compared if row[0] == side), key=lambda row: abs(row[5]), default=None)
         for side in ("max", "min")}
with open(args.table, "w") as out:
    out.write(f"{args.label}: port slacks in ps; flat is the port's worst path in the flat session, "
              f"sign-off its row where sign-off lists that path; model minus flat within "
              f"-{args.pessimism} to +{args.optimism} ps\n")
    out.write(f"{'side':5} {'port':18} {'sign-off':>9} {'flat':>9} {'model':>9} {'diff':>7} verdict\n")
    for side, port, signoff_slack, flat_slack, model_slack, difference, verdict in rows:
        out.write(f"{side:5} {port:18} {show(signoff_slack):>9} {show(flat_slack):>9} {show(model_slack):>9} "
                  f"{show(difference):>7} {verdict}\n")

summary = ", ".join(f"{side} worst {worst[side][5]:+.2f} ps at {worst[side][1]}" for side in ("max", "min") if worst[side])
if failures:
    fail(f"{len(failures)} of {len(rows)} port slacks off: {'; '.join(failures[:6])}")
print(f"PASS model_slack {args.label}: {len(compared)} port slacks within -{args.pessimism} to +{args.optimism} ps, "
      f"{summary}; {len(signoff)} flat paths equal to sign-off's rows")
