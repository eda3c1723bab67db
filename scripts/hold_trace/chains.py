#!/usr/bin/env python3
# hold buffer chains of a routed netlist by endpoint, with driver, class and chain length
import json
import re
import sys

sys.path.insert(0, "/work/main/checks")
import readers

netlist_path, out_path = sys.argv[1], sys.argv[2]
lib_dir = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
libs = []
for vt in ("LVT", "SLVT", "RVT"):
    libs += [f"{lib_dir}/asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
             f"{lib_dir}/asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
             f"{lib_dir}/asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
             f"{lib_dir}/asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
             f"{lib_dir}/asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz"]
libs.append(f"{lib_dir}/fakeram7_256x256.lib")
liberty = readers.load_liberty(libs, "/work/main/build/checks/cache")
netlist = readers.Netlist(netlist_path, "bluegill_csm")
netlist.connect(liberty)
cells = {name: cell for name, cell, _ in netlist.instances}
pins_of = {name: conn for name, _, conn in netlist.instances}
macro = "fakeram7_256x256"


def kind(name):
    cell = liberty.get(cells.get(name))
    return readers.buffer_kind(cell) if cell else None


holds = [n for n in cells if re.fullmatch(r"hold\d+", n) and kind(n)]
hold_set = set(holds)


def out_net(name):
    return netlist.find(pins_of[name][readers.output_pins(liberty[cells[name]])[0]][0])


def in_net(name):
    return netlist.find(pins_of[name][readers.input_pins(liberty[cells[name]])[0]][0])


def ends(name):
    found, pending, seen = [], [out_net(name)], set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads.get(net, []):
            if inst != "port" and inst in hold_set:
                pending.append(out_net(inst))
            else:
                found.append((inst, pin))
    return found


def source(name):
    # first driver that is not a buffer or inverter, as the check finds it
    for _ in range(1000):
        drivers = netlist.drivers.get(in_net(name), [])
        if len(drivers) != 1:
            return None
        name = drivers[0][0]
        if name == "port" or not kind(name):
            return drivers[0]
    return None


def depth(name):
    # hold buffers between this one and the first driver that is not a hold buffer
    count = 0
    while True:
        drivers = netlist.drivers.get(in_net(name), [])
        if len(drivers) != 1 or drivers[0][0] == "port" or drivers[0][0] not in hold_set:
            return count
        name = drivers[0][0]
        count += 1


records = []
for name in holds:
    pins = ends(name)
    driver = source(name)
    if any(i != "port" and cells[i] == macro for i, _ in pins):
        label = "sram"
    elif pins and all(i != "port" and p == "SI" for i, p in pins):
        label = "scan"
    elif driver is not None and driver[0] == "port":
        label = "port"
    else:
        label = "other"
    first = netlist.drivers.get(in_net(name), [])
    records.append({
        "name": name, "master": cells[name], "class": label,
        "ends": [[i, p] for i, p in pins],
        "source": list(driver) if driver else None,
        "source_cell": (cells.get(driver[0]) if driver and driver[0] != "port" else "port") if driver else None,
        "driver": list(first[0]) if len(first) == 1 else None,
        "depth": depth(name),
    })
json.dump({"netlist": netlist_path, "records": records}, open(out_path, "w"))
print(netlist_path, len(records))
