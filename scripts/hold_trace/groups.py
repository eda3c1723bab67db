#!/usr/bin/env python3
# hold buffers by class and endpoint group, chains and buffers per endpoint, for two layouts
import collections
import json
import re
import sys

layouts = [("1.06", "bluegill_csm"), ("compact", "bluegill_csm_compact")]
folder = "build/t25_hold"


def group_of(label, record):
    ends = record["ends"]
    if label == "sram":
        for inst, pin in ends:
            if inst.endswith("u_macro"):
                return inst + "/" + re.sub(r"\[\d+\]$", "", pin)
    if label == "port":
        source = record["source"][1]
        return "port " + re.sub(r"\[\d+\]$", "", source)
    inst, pin = ends[0] if ends else ("?", "?")
    if inst == "port":
        return "output port " + re.sub(r"\[\d+\]$", "", pin)
    base = re.sub(r"\$_.*$", "", inst)
    base = re.sub(r"\[\d+\]$", "", base)
    base = re.sub(r"\[\d+\]$", "", base)
    if label == "scan":
        return re.sub(r"\\?\[\d+\\?\]", "[*]", base) + "/SI"
    return base + "/" + pin


def coarse(group):
    return re.sub(r"\\?\[\d+\\?\]", "[*]", group)


data = {}
for title, name in layouts:
    records = json.load(open(f"{folder}/{name}.chains.json"))["records"]
    per_group = collections.Counter()
    per_endpoint = collections.Counter()
    endpoint_group = {}
    per_coarse = collections.Counter()
    for record in records:
        label = record["class"]
        group = group_of(label, record)
        per_group[(label, group)] += 1
        per_coarse[(label, coarse(group))] += 1
        key = tuple(sorted(tuple(end) for end in record["ends"]))
        per_endpoint[(label, key)] += 1
        endpoint_group[(label, key)] = coarse(group)
    data[title] = {"group": per_group, "coarse": per_coarse, "endpoint": per_endpoint, "endpoint_group": endpoint_group,
                   "records": records}

mode = sys.argv[1] if len(sys.argv) > 1 else "coarse"
if mode == "coarse":
    keys = set(data["1.06"]["coarse"]) | set(data["compact"]["coarse"])
    rows = []
    for key in keys:
        a, b = data["1.06"]["coarse"].get(key, 0), data["compact"]["coarse"].get(key, 0)
        # endpoints (chain end sets) and buffers per endpoint in each
        stats = []
        for title in ("1.06", "compact"):
            ends = [count for k, count in data[title]["endpoint"].items() if k[0] == key[0] and data[title]["endpoint_group"][k] == key[1]]
            stats.append((len(ends), sum(ends) / len(ends) if ends else 0.0))
        rows.append((b - a, key, a, b, stats))
    for delta, key, a, b, stats in sorted(rows, key=lambda row: (row[1][0], -abs(row[0]))):
        if a + b >= int(sys.argv[2] if len(sys.argv) > 2 else 20):
            print(f"{key[0]:6s} {key[1]:70s} {a:6d} {b:6d} {delta:+6d}  ends {stats[0][0]:5d} {stats[1][0]:5d}  per end {stats[0][1]:5.2f} {stats[1][1]:5.2f}")
elif mode == "class":
    for title in ("1.06", "compact"):
        counts = collections.Counter(r["class"] for r in data[title]["records"])
        ends = collections.Counter(k[0] for k in data[title]["endpoint"])
        print(title, dict(counts), "endpoint sets", dict(ends))
if mode == "detail":
    want_label, pattern = sys.argv[2], sys.argv[3]
    for title in ("1.06", "compact"):
        sources = collections.Counter()
        ends = collections.Counter()
        for record in data[title]["records"]:
            if record["class"] != want_label or not re.search(pattern, coarse(group_of(want_label, record))):
                continue
            source = record["source"]
            sources[(re.sub(r"\[\d+\]", "[]", re.sub(r"\$_.*", "", source[0])) if source else None, source and re.sub(r"\[\d+\]", "[]", source[1]), record["source_cell"])] += 1
            for inst, pin in record["ends"]:
                ends[(re.sub(r"\[\d+\]", "[]", re.sub(r"\$_.*", "", inst)), pin)] += 1
        print(title, "sources", sources.most_common(8))
        print(title, "ends", ends.most_common(8))
if mode == "stage":
    last_tree = {"1.06": 13803, "compact": 12683}
    table = collections.defaultdict(lambda: [0, 0, 0, 0])
    for column, title in enumerate(("1.06", "compact")):
        for record in data[title]["records"]:
            stage = 0 if int(record["name"][4:]) <= last_tree[title] else 1
            key = (record["class"], coarse(group_of(record["class"], record)))
            table[key][column * 2 + stage] += 1
            table[(record["class"], "(class total)")][column * 2 + stage] += 1
    print(f"{'class':6s} {'group':62s} {'tree':>11s} {'routed':>11s}")
    for key, (a_tree, a_eco, b_tree, b_eco) in sorted(table.items(), key=lambda item: (item[0][0], -abs(item[1][2] + item[1][3] - item[1][0] - item[1][1]))):
        if abs(b_tree + b_eco - a_tree - a_eco) >= int(sys.argv[2]) or key[1] == "(class total)":
            print(f"{key[0]:6s} {key[1][:62]:62s} {a_tree:5d} {b_tree:5d} {a_eco:5d} {b_eco:5d}  {b_tree + b_eco - a_tree - a_eco:+5d}")
