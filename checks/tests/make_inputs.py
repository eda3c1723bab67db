#!/usr/bin/env python3
"""Writes the small inputs, good and bad, on which the checks are seen to pass and to fail."""

import argparse
import os

FLOP = "DFFHQNx1_ASAP7_75t_L"
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
GATE = "ICGx4_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"
INVERTER = "INVx1_ASAP7_75t_L"
LOCKUP = "DLLx1_ASAP7_75t_L"


def module(name, ports, declarations, body):
    return (f"module {name} ({', '.join(ports)});\n" + "".join(f"  {line}\n" for line in declarations)
            + "".join(f"  {line}\n" for line in body) + "endmodule\n")


def gating_netlist(gated):
    body = [f"{GATE} gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));",
            f"{BUFFER} tree_a (.A(gated), .Y(gated_a));",
            f"{INVERTER} tree_b (.A(gated_a), .Y(gated_b));",
            f"{INVERTER} tree_c (.A(gated_b), .Y(gated_c));"]
    for index in range(10):
        clock = "gated_c" if index < gated else "clk"
        body.append(f"{FLOP} \\state_q[{index}] (.CLK({clock}), .D(d[{index}]), .QN(q[{index}]));")
    return module("gating_example", ["clk", "enable", "scan_en", "d", "q"],
                  ["input clk, enable, scan_en;", "input [9:0] d;", "output [9:0] q;",
                   "wire gated, gated_a, gated_b, gated_c;"], body)


def vt_netlist(slvt):
    body = []
    for index in range(10):
        flavour = "SL" if index < slvt else "L"
        body.append(f"INVx1_ASAP7_75t_{flavour} inverter_{index} (.A(a[{index}]), .Y(y[{index}]));")
    body.append("FILLER_ASAP7_75t_SL filler_0 ();")
    body.append("TAPCELL_ASAP7_75t_L tap_0 ();")
    return module("vt_example", ["a", "y"], ["input [9:0] a;", "output [9:0] y;"], body)


def scan_netlist(broken):
    """Eight chains, chain i with i + 2 scan flops and an inverter in every third. Chain 7 starts with three
    cfg_clk flops (four where the latch is left out at the other parity) and hands over to its core_clk flops
    through a latch on cfg_clk, open while it is low."""
    body = [f"{GATE} core_gate (.CLK(core_clk), .ENA(tie_low), .SE(scan_en), .GCLK(core_gated));",
            "TIELOx1_ASAP7_75t_L tie (.L(tie_low));"]
    handover = 4 if broken == "no latch, fourth" else 3
    for chain in range(8):
        previous = f"scan_in[{chain}]"
        for position in range(chain + 2):
            if chain == 7 and position == handover and not (broken or "").startswith("no latch"):
                master, clock = {"latch high": ("DHLx1_ASAP7_75t_L", "cfg_clk"),
                                 "latch on core": ("DLLx1_ASAP7_75t_L", "core_clk")}.get(broken,
                                                                                        (LOCKUP, "cfg_clk"))
                body.append(f"{master} lockup (.CLK({clock}), .D({previous}), .Q(lockup_q));")
                previous = "lockup_q"
            if chain == 7:
                clock = "cfg_clk" if position < handover else "core_clk"
            else:
                clock = "core_gated" if chain % 2 else "core_clk"
            enable = "tie_low" if broken == "enable" and chain == 3 and position == 2 else "scan_en"
            scan_input = "tie_low" if broken == "cut" and chain == 5 and position == 1 else previous
            name = f"c{chain}_q{position}"
            body.append(f"{SCAN_FLOP} {name} (.CLK({clock}), .D(data[{chain}]), .SE({enable}), .SI({scan_input}), "
                        f".QN({name}_qn));")
            previous = f"{name}_qn"
            if chain % 3 == 0 and position == 0:
                body.append(f"{INVERTER} {name}_inv (.A({previous}), .Y({name}_inv_y));")
                previous = f"{name}_inv_y"
        body.append(f"{BUFFER} out_{chain} (.A({previous}), .Y(scan_out[{chain}]));")
    return module("scan_example", ["core_clk", "cfg_clk", "scan_en", "test_mode", "data", "scan_in", "scan_out"],
                  ["input core_clk, cfg_clk, scan_en, test_mode;", "input [7:0] data;", "input [7:0] scan_in;",
                   "output [7:0] scan_out;", "wire tie_low, core_gated, lockup_q;"], body)


def hold_netlist():
    """Hold buffers on each kind of path: two in a row to a scan input, one to an SRAM pin, one from an input port to
    a D pin, one from a register to a D pin, and a plain buffer that is not a hold buffer."""
    body = [f"{SCAN_FLOP} launch (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in), .QN(launch_qn));",
            f"{BUFFER} hold1 (.A(launch_qn), .Y(scan_a));",
            f"{BUFFER} hold2 (.A(scan_a), .Y(scan_b));",
            f"{SCAN_FLOP} capture (.CLK(clk), .D(port_b), .SE(scan_en), .SI(scan_b), .QN(capture_qn));",
            f"{BUFFER} hold3 (.A(capture_qn), .Y(sram_enable));",
            "fakeram7_256x256 sram (.clk(clk), .ce_in(sram_enable));",
            f"{BUFFER} data_buffer (.A(data), .Y(port_a));",
            f"{BUFFER} hold4 (.A(port_a), .Y(port_b));",
            f"{BUFFER} hold5 (.A(launch_qn), .Y(inner));",
            f"{SCAN_FLOP} other (.CLK(clk), .D(inner), .SE(scan_en), .SI(capture_qn), .QN(q));"]
    return module("hold_example", ["clk", "data", "scan_en", "scan_in", "q"],
                  ["input clk, data, scan_en, scan_in;", "output q;",
                   "wire launch_qn, scan_a, scan_b, capture_qn, sram_enable, port_a, port_b, inner;"], body)


def x_top():
    ports = ["core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n", "point_valid", "point_ready", "point_data",
             "point_first", "point_last", "result_valid", "result_ready", "result_data", "grid_tvalid",
             "grid_tready", "grid_tdata", "grid_tlast", "axil_awvalid", "axil_awready", "axil_awaddr",
             "axil_wvalid", "axil_wready", "axil_wdata", "axil_wstrb", "axil_bvalid", "axil_bready", "axil_bresp",
             "axil_arvalid", "axil_arready", "axil_araddr", "axil_rvalid", "axil_rready", "axil_rdata",
             "axil_rresp", "irq", "scan_en", "test_mode", "scan_in", "scan_out"]
    declarations = [
        "input logic core_clk, cfg_clk, core_rst_n, cfg_rst_n;",
        "input logic point_valid, point_first, point_last, result_ready, grid_tvalid, grid_tlast;",
        "input logic [31:0] point_data;", "input logic [255:0] grid_tdata;",
        "input logic axil_awvalid, axil_wvalid, axil_bready, axil_arvalid, axil_rready, scan_en, test_mode;",
        "input logic [11:0] axil_awaddr, axil_araddr;", "input logic [31:0] axil_wdata;",
        "input logic [3:0] axil_wstrb;", "input logic [7:0] scan_in;",
        "output logic point_ready, result_valid, grid_tready, axil_awready, axil_wready, axil_bvalid;",
        "output logic axil_arready, axil_rvalid, irq;", "output logic [63:0] result_data;",
        "output logic [1:0] axil_bresp, axil_rresp;", "output logic [31:0] axil_rdata;",
        "output logic [7:0] scan_out;"]
    body = [
        "always_ff @(posedge core_clk or negedge core_rst_n)",
        "  if (!core_rst_n) {point_ready, result_valid, grid_tready} <= '0;",
        "  else {point_ready, result_valid, grid_tready} <= 3'b101;",
        "always_ff @(posedge cfg_clk or negedge cfg_rst_n)",
        "  if (!cfg_rst_n) {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid} <= '0;",
        "  else {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid} <= '0;",
        "// the interrupt register has no reset, so it stays unknown",
        "always_ff @(posedge cfg_clk) irq <= irq;",
        "assign result_data = '0;", "assign axil_bresp = '0;", "assign axil_rresp = '0;",
        "assign axil_rdata = '0;", "assign scan_out = '0;"]
    return module("bluegill_csm", ports, declarations, body)


def power_netlist():
    """Flops that toggle in every cycle, whatever the test, and an SRAM that a two-bit count writes and reads:
    ones to word 1 and zeros to word 0, then both back, so that its read-outs toggle."""
    body = ["TIEHIx1_ASAP7_75t_L tie (.H(tie_high));", "TIELOx1_ASAP7_75t_L tie_low_cell (.L(tie_low));"]
    for index in range(8):
        body.append(f"DFFASRHQNx1_ASAP7_75t_L toggle_{index} (.CLK(clk), .D(q[{index}]), .RESETN(rst_n), "
                    f".SETN(tie_high), .QN(q[{index}]));")
    body += ["XOR2xp5_ASAP7_75t_L count_xor (.A(q[0]), .B(count_qn), .Y(count_d));",
             "DFFASRHQNx1_ASAP7_75t_L count_1 (.CLK(clk), .D(count_d), .RESETN(rst_n), .SETN(tie_high), "
             ".QN(count_qn));",
             "fakeram7_256x256 sram (.clk(clk), .ce_in(tie_high), .we_in(count_qn), "
             f".addr_in({{{', '.join(['tie_low'] * 7 + ['q[0]'])}}}), .wd_in({{{', '.join(['q[0]'] * 256)}}}), "
             ".rd_out(read));"]
    for index in range(256):
        body.append(f"{BUFFER} read_buffer_{index} (.A(read[{index}]), .Y(data[{index}]));")
    return module("power_example", ["clk", "rst_n", "q", "data"],
                  ["input clk, rst_n;", "output [7:0] q;", "output [255:0] data;",
                   "wire tie_high, tie_low, count_d, count_qn;", "wire [255:0] read;"], body)


POWER_BENCH = """`timescale 1ns/1ps
module power_example_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] q;
  logic [255:0] data;
  string test_name;
  power_example dut (.clk(clk), .rst_n(rst_n), .q(q), .data(data));
  always #0.4715 clk = ~clk;
  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, core period 943 ps", test_name);
    #2 rst_n = 1'b1;
    #10;
    $display("FIGURE %s_start_ns %0d", test_name, 12);
    #200;
    $display("FIGURE %s_end_ns %0d", test_name, 212);
    $display("BENCH PASS");
    $finish;
  end
endmodule
"""

POWER_SDC = """create_clock -name clk -period 943 [get_ports clk]
set_load 5 [all_outputs]
"""


def def_layout(path, die, cells, nets, pins, units=1000):
    """A placed DEF on the kit's site; cells are (name, master, x, y) in um."""
    width, height = die
    site_width, row_height = 0.054, 0.270
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN example ;",
             f"UNITS DISTANCE MICRONS {units} ;", f"DIEAREA ( 0 0 ) ( {int(width * units)} {int(height * units)} ) ;"]
    rows = int(height / row_height)
    sites = int(width / site_width)
    for row in range(rows):
        orient = "FS" if row % 2 else "N"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {int(row * row_height * units)} {orient} DO {sites} BY 1 "
                     f"STEP {int(site_width * units)} 0 ;")
    lines.append(f"COMPONENTS {len(cells)} ;")
    for name, master, x, y in cells:
        row = int(round(y / row_height))
        orient = "FS" if row % 2 else "N"
        lines.append(f"- {name} {master} + PLACED ( {int(x * units)} {int(row * row_height * units)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, x, y in pins:
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( {int(x * units)} {int(y * units)} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets.items():
        terminals = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        lines.append(f"- {name} {terminals} ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def clock_layout(path, chain):
    """Two flops on core_clk, one straight from the port and one behind a buffer chain, one flop on cfg_clk."""
    cells = []
    nets = {"core_clk": [("PIN", "core_clk")], "cfg_clk": [("PIN", "cfg_clk")],
            "point_valid": [("PIN", "point_valid")], "point_ready": [("PIN", "point_ready")],
            "axil_awvalid": [("PIN", "axil_awvalid")], "axil_awready": [("PIN", "axil_awready")]}
    previous = "core_clk"
    for index in range(chain):
        name = f"clock_buffer_{index}"
        cells.append((name, BUFFER, 2.0 + 0.5 * (index % 40), 0.27 * (2 + index // 40)))
        nets.setdefault(previous, []).append((name, "A"))
        previous = f"clock_net_{index}"
        nets[previous] = [(name, "Y")]
    cells += [("point_q", FLOP, 10.0, 5.4), ("ready_q", FLOP, 14.0, 5.4), ("config_q", FLOP, 18.0, 5.4)]
    nets["core_clk"].append(("point_q", "CLK"))
    nets.setdefault(previous, []).append(("ready_q", "CLK"))
    nets["cfg_clk"].append(("config_q", "CLK"))
    nets["point_valid"].append(("point_q", "D"))
    nets["point_q_qn"] = [("point_q", "QN"), ("ready_q", "D")]
    nets["point_ready"].append(("ready_q", "QN"))
    nets["axil_awvalid"].append(("config_q", "D"))
    nets["axil_awready"].append(("config_q", "QN"))
    pins = [("core_clk", "INPUT", 0.0, 1.0), ("cfg_clk", "INPUT", 0.0, 2.0), ("point_valid", "INPUT", 0.0, 3.0),
            ("point_ready", "OUTPUT", 0.0, 4.0), ("axil_awvalid", "INPUT", 0.0, 5.0),
            ("axil_awready", "OUTPUT", 0.0, 6.0)]
    def_layout(path, (27.0, 13.5), cells, nets, pins)


CLOCK_SDC = """create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name cfg_clk -period 1886 -waveform {0 943} [get_ports cfg_clk]
set_input_delay -clock core_clk 100 [get_ports point_valid]
set_output_delay -clock core_clk 100 [get_ports point_ready]
set_input_delay -clock cfg_clk 100 [get_ports axil_awvalid]
set_output_delay -clock cfg_clk 100 [get_ports axil_awready]
"""


def power_stale_layout(path):
    """The power example's layout as an earlier netlist named it: the same ports, its cells named otherwise."""
    cells = [("tie_cell", "TIEHIx1_ASAP7_75t_L", 0.54, 0.27)]
    nets = {"clk": [("PIN", "clk")], "rst_n": [("PIN", "rst_n")], "high": [("tie_cell", "H")]}
    for index in range(8):
        name = f"state_{index}"
        cells.append((name, "DFFASRHQNx1_ASAP7_75t_L", 1.08 + 2.16 * index, 0.54))
        nets["clk"].append((name, "CLK"))
        nets["rst_n"].append((name, "RESETN"))
        nets["high"].append((name, "SETN"))
        nets[f"q[{index}]"] = [("PIN", f"q[{index}]"), (name, "QN"), (name, "D")]
    pins = [("clk", "INPUT", 0.0, 0.5), ("rst_n", "INPUT", 0.0, 1.0)]
    pins += [(f"q[{index}]", "OUTPUT", 1.08 + 2.16 * index, 2.7) for index in range(8)]
    def_layout(path, (19.44, 2.7), cells, nets, pins)


def utilization_layout(path, die, share):
    count = int(round(share * die[0] * die[1] / (0.162 * 0.27)))
    per_row = int(die[0] / 0.162)
    cells = [(f"cell_{index}", "INVx1_ASAP7_75t_L", 0.162 * (index % per_row), 0.27 * (index // per_row))
             for index in range(count)]
    cells.append(("tap_0", "TAPCELL_ASAP7_75t_L", 0.0, 0.0))
    def_layout(path, die, cells, {}, [])


def dropin_lef():
    """A small block abstract: signal pins on M4 at the west edge and on M5 at the north and south, supplies on M9."""
    pins = [("clk", "INPUT", "M5", (5.400, 0.000, 5.424, 0.084)),
            ("data[0]", "INPUT", "M4", (0.000, 2.019, 0.084, 2.043)),
            ("data[1]", "INPUT", "M4", (0.000, 2.499, 0.084, 2.523)),
            ("ready", "OUTPUT", "M5", (3.600, 8.016, 3.624, 8.100)),
            ("valid", "OUTPUT", "M4", (0.000, 4.419, 0.084, 4.443))]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO dropin_example", "  FOREIGN dropin_example 0 0 ;", "  CLASS BLOCK ;",
             "  SIZE 10.8 BY 8.1 ;"]
    for name, direction, layer, box in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT  " + " ".join(f"{value:g}" for value in box) + " ;",
                  "    END", f"  END {name}"]
    for name, use, x in (("VDD", "POWER", 2.0), ("VSS", "GROUND", 6.0)):
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M9 ;",
                  f"        RECT  {x:g} 0.5 {x + 1.6:g} 7.6 ;", "    END", f"  END {name}"]
    lines += ["  OBS"] + [f"    LAYER {layer} ;\n     RECT  0 0 10.8 8.1 ;" for layer in ("M1", "M2", "M3")]
    lines += ["  END", "END dropin_example", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    files = {
        "gating_good.v": gating_netlist(9),
        "gating_bad.v": gating_netlist(4),
        "vt_good.v": vt_netlist(3),
        "vt_bad.v": vt_netlist(5),
        "scan_good.v": scan_netlist(None),
        "scan_enable_broken.v": scan_netlist("enable"),
        "scan_cut.v": scan_netlist("cut"),
        "scan_no_latch.v": scan_netlist("no latch"),
        "scan_no_latch_fourth.v": scan_netlist("no latch, fourth"),
        "scan_latch_high.v": scan_netlist("latch high"),
        "scan_latch_on_core.v": scan_netlist("latch on core"),
        "hold_example.v": hold_netlist(),
        "x_top.sv": x_top(),
        "power_example.v": power_netlist(),
        "power_example_tb.sv": POWER_BENCH,
        "power_example.sdc": POWER_SDC,
        "clock_example.sdc": CLOCK_SDC,
        "dropin_example.lef": dropin_lef(),
    }
    for name, text in files.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)
    power_stale_layout(os.path.join(args.out, "power_stale.def"))
    clock_layout(os.path.join(args.out, "clock_good.def"), 2)
    clock_layout(os.path.join(args.out, "clock_bad.def"), 60)
    utilization_layout(os.path.join(args.out, "floorplan_good.def"), (7.56, 5.4), 0.53)
    utilization_layout(os.path.join(args.out, "final_good.def"), (7.56, 5.4), 0.53)
    utilization_layout(os.path.join(args.out, "floorplan_bad.def"), (8.64, 4.32), 0.1)
    utilization_layout(os.path.join(args.out, "final_bad.def"), (8.64, 4.32), 0.1)
    print(f"inputs written to {args.out}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
