import sys

# the flow's endpoints.tsv, sign-off's timing folder of the main mode, and how many worst endpoints of each
flow_file, signoff_folder, count = sys.argv[1], sys.argv[2], int(sys.argv[3])

flow = {"max": {}, "min": {}}
with open(flow_file) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3 or fields[0] not in flow:
            sys.exit(f"{flow_file}:{number}: not a line of side, endpoint and slack: {line!r}")
        flow[fields[0]][fields[1]] = float(fields[2])

# sign-off's facts: slack, side, check, flag, slack in ns, endpoint, startpoint
signoff = {"max": {}, "min": {}}
for side, corner in (("max", "SS"), ("min", "FF")):
    path = f"{signoff_folder}/{corner}/sta.tsv"
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                sys.exit(f"{path}: a slack line without seven fields: {line!r}")
            slack = 1000 * float(fields[4])
            endpoint = fields[5]
            signoff[side][endpoint] = min(slack, signoff[side].get(endpoint, slack))
    if not signoff[side]:
        sys.exit(f"{path}: no {side} slack")
    if not flow[side]:
        sys.exit(f"{flow_file}: no {side} slack")

# The flow lists endpoints within 60 ps of failing, so one beyond that is shown as such.
flow_limit = 60.0
for side, title in (("max", "setup at SS"), ("min", "hold at FF")):
    worst_signoff = sorted(signoff[side], key=signoff[side].get)[:count]
    worst_flow = sorted(flow[side], key=flow[side].get)[:count]
    names = sorted(set(worst_signoff) | set(worst_flow), key=lambda name: signoff[side].get(name, 1e9))
    print(f"{title}: the {count} worst endpoints of each, slack in ps")
    print(f"{'endpoint':64} {'flow':>8} {'sign-off':>9} {'flow - sign-off':>16}")
    for name in names:
        if name not in signoff[side]:
            sys.exit(f"{name}: in the flow's list, not in sign-off's {side} slack")
        theirs = signoff[side][name]
        if name in flow[side]:
            ours = flow[side][name]
            print(f"{name:64} {ours:8.1f} {theirs:9.1f} {ours - theirs:16.1f}")
        else:
            print(f"{name:64} {'>' + format(flow_limit, '.0f'):>8} {theirs:9.1f} {'':>16}")
    print()
