#!/usr/bin/env python3
import argparse
import os
import sys

PORTS = [
    ("input", 1, "clk"), ("input", 1, "rst_n"),
    ("input", 1, "in_tvalid"), ("output", 1, "in_tready"), ("input", 64, "in_tdata"), ("input", 1, "in_tlast"),
    ("input", 11, "in_tuser"),
    ("output", 1, "out_tvalid"), ("input", 1, "out_tready"), ("output", 64, "out_tdata"), ("output", 1, "out_tlast"),
    ("output", 9, "out_tuser"),
    ("input", 1, "reg_clk"), ("input", 1, "reg_rst_n"), ("input", 1, "reg_req"), ("input", 1, "reg_we"),
    ("input", 16, "reg_addr"), ("input", 32, "reg_wdata"), ("output", 1, "reg_ack"), ("output", 32, "reg_rdata"),
    ("input", 1, "scan_en"), ("input", 1, "test_mode"), ("input", 32, "scan_in"), ("output", 32, "scan_out"),
]
FLAVOURS = ("R", "L", "SL")
SPARE_CELLS = [
    ("dff", 2, "SDFHx1_ASAP7_75t_R", ("CLK", "D", "SE", "SI")), ("nand", 4, "NAND2x1_ASAP7_75t_L", ("A", "B")),
    ("nor", 4, "NOR2x1_ASAP7_75t_L", ("A", "B")), ("aoi", 2, "AOI22x1_ASAP7_75t_L", ("A1", "A2", "B1", "B2")),
    ("oai", 2, "OAI22x1_ASAP7_75t_L", ("A1", "A2", "B1", "B2")), ("xor", 1, "XOR2x2_ASAP7_75t_L", ("A", "B")),
    ("xnor", 1, "XNOR2x2_ASAP7_75t_L", ("A", "B")), ("inv", 4, "INVx2_ASAP7_75t_L", ("A",)),
    ("buf", 2, "BUFx4_ASAP7_75t_L", ("A",)),
]
USED_NAND = ("spare-used", "spare-used-untied")
SPLICED = ("spare-chained", "spare-used-chained", "spare-used-scan")
USED_SPARE = {"spare-used": "spare_0_nand0", "spare-used-untied": "spare_0_nand0",
              "spare-used-chained": "spare_0_dff1", "spare-used-scan": "spare_0_dff1"}


def module_head(name, ports):
    lines = [f"module {name} ({', '.join(port for _, _, port in ports)});"]
    for direction, width, port in ports:
        lines.append(f"  {direction} {'[' + str(width - 1) + ':0] ' if width > 1 else ''}{port};")
    return lines


def spare_clusters(count, fault):
    # the untied fault takes a scan enable, the chained one sits between the first two flops of chain 3; a used
    # NAND takes two flop outputs and drives the enable of macro 5, and with it a NOR may tap a third flop; a used
    # flip-flop spliced into chain 3 shifts there only on the scan enable and the clock
    lines = []
    rows = ["instance,function,cell,flavour,cluster,x_um,y_um,orientation,release,connections"]
    for cluster in range(count):
        for tie in range(2):
            lines.append(f"  wire spare_{cluster}_lo{tie};")
            lines.append(f"  TIELOx1_ASAP7_75t_R spare_{cluster}_tie{tie} (.L(spare_{cluster}_lo{tie}));")
            rows.append(f"spare_{cluster}_tie{tie},tie,TIELOx1_ASAP7_75t_R,R,{cluster},{10 * cluster:.3f},"
                        f"{tie:.3f},R0,,")
        spare = 0
        for function, number, cell, inputs in SPARE_CELLS:
            for index in range(number):
                name = f"spare_{cluster}_{function}{index}"
                pins = {pin: f"spare_{cluster}_lo{spare % 2}" for pin in inputs}
                outputs = {}
                if fault == "spare-untied" and name == "spare_1_dff0":
                    pins["SE"] = "scan_en"
                if fault in SPLICED and name == "spare_0_dff1":
                    pins["SI"] = "chain3_q0"
                    outputs["QN"] = "spare_splice"
                if fault == "spare-used-scan" and name == "spare_0_dff1":
                    pins.update(CLK="clk", SE="scan_en")
                if fault in USED_NAND and name == "spare_0_nand0":
                    pins.update(A="chain1_q0", B="chain2_q0")
                    outputs["Y"] = "spare_0_nand0_y"
                if fault == "spare-used-untied" and name == "spare_1_nor0":
                    pins["A"] = "chain5_q0"
                connections = ", ".join(f".{pin}({net})" for pin, net in {**pins, **outputs}.items())
                lines.append(f"  {cell} {name} ({connections});")
                used = USED_SPARE.get(fault) == name
                listed = " ".join(f"{pin}={net}" for pin, net in {**pins, **outputs}.items()) if used else ""
                rows.append(f"{name},{function},{cell},{cell[-1]},{cluster},{10 * cluster:.3f},{2 + spare:.3f},R0,"
                            f"{'1.3' if used else ''},{listed}")
                spare += 1
    return lines, rows


def scan_design(folder, fault, chain_count, macro_count, spares):
    # a few flops a chain, odd chains end on an inverter, chain 0 starts in reg_clk behind a lockup latch
    lines = module_head("iwate_bf", PORTS)
    if fault in SPLICED:
        lines.append("  wire spare_splice;")
    if fault in USED_NAND:
        lines.append("  wire spare_0_nand0_y;")
    lines.append("  wire scan_enable_low;")
    lines.append("  INVx1_ASAP7_75t_R u_scan_enable_inverter (.A(scan_en), .Y(scan_enable_low));")
    report = []
    for chain in range(chain_count):
        length = 2 + chain % 3
        flops = []
        previous = f"scan_in[{chain}]"
        inverted = False
        for flop in range(length):
            output = f"chain{chain}_q{flop}"
            clock = "reg_clk" if chain == 0 and flop == 0 else "clk"
            flavour = FLAVOURS[(chain + flop) % 3]
            scan_input = f"scan_in[{chain}]" if fault == "bypass" and chain == 3 and flop == 1 else previous
            if fault in SPLICED and chain == 3 and flop == 1:
                scan_input = "spare_splice"
            lines.append(f"  wire {output};")
            lines.append(f"  SDFHx1_ASAP7_75t_{flavour} u_chain{chain}_flop{flop} (.CLK({clock}), .D({output}), "
                         f".SE(scan_en), .SI({scan_input}), .QN({output}));")
            inverted = not inverted
            flops.append(f"  {'inverted' if inverted else 'true'} {clock} u_chain{chain}_flop{flop}")
            previous = output
            if fault == "spare-used-scan" and chain == 3 and flop == 0:
                inverted = not inverted
                flops.append(f"  {'inverted' if inverted else 'true'} clk spare_0_dff1")
            if chain == 0 and flop == 0:
                lines.append(f"  wire chain{chain}_lockup;")
                lines.append(f"  DLLx1_ASAP7_75t_R u_chain{chain}_lockup (.CLK(reg_clk), .D({previous}), "
                             f".Q(chain{chain}_lockup));")
                previous = f"chain{chain}_lockup"
                flops.append(f"  latch u_chain{chain}_lockup reg_clk to clk")
        listed = len([line for line in flops if not line.startswith("  latch")])
        header = f"chain {chain} length {listed} from scan_in[{chain}] to scan_out[{chain}]"
        if chain % 2:
            lines.append(f"  INVx1_ASAP7_75t_L u_chain{chain}_output (.A({previous}), .Y(scan_out[{chain}]));")
            header += f" inversions {listed + 1}"
        else:
            lines.append(f"  assign scan_out[{chain}] = {previous};")
        report += [header] + flops

    for macro in range(macro_count):
        source = f"chain{macro % chain_count}_q0"
        if fault in USED_NAND and macro == 5:
            source = "spare_0_nand0_y"
        enable = f"macro{macro}_enable"
        lines.append(f"  wire {enable};")
        if fault == "access" and macro == 7:
            lines.append(f"  assign {enable} = {source};")
        else:
            lines.append(f"  AND2x2_ASAP7_75t_R u_macro{macro}_enable (.A({source}), .B(scan_enable_low), "
                         f".Y({enable}));")
        lines.append(f"  fakeram7_128x64 u_macro{macro} (.clk(clk), .ce_in({enable}), .we_in(1'b0), "
                     f".addr_in(7'd0), .wd_in(64'd0), .rd_out());")

    for direction, width, port in PORTS:
        if direction == "output" and port != "scan_out":
            lines.append(f"  assign {port} = {width}'d0;")
    spare_lines, spare_rows = spare_clusters(spares, fault)
    lines += spare_lines
    lines.append("  TAPCELL_ASAP7_75t_R u_tap ();")
    lines.append("endmodule")

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "iwate_bf.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "chains.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    if spares:
        with open(os.path.join(folder, "spares.csv"), "w") as handle:
            handle.write("\n".join(spare_rows) + "\n")


def slvt_netlist(path):
    # two of three logic cells are SLVT; the tap is left out of the count
    lines = module_head("many_slvt", [("input", 1, "a"), ("output", 1, "y"), ("output", 1, "z")])
    lines += [
        "  wire middle;",
        "  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(middle));",
        "  INVx1_ASAP7_75t_SL u_second (.A(middle), .Y(y));",
        "  BUFx2_ASAP7_75t_R u_third (.A(a), .Y(z));",
        "  TAPCELL_ASAP7_75t_R u_tap ();",
        "endmodule",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def timing_design(folder, inverters):
    # a launch flop, a chain of inverters into the macro enable and a capture flop behind the read data
    lines = module_head("macro_path", [("input", 1, "clk"), ("input", 1, "d"), ("output", 1, "q")])
    lines.append("  wire [63:0] read_data;")
    lines.append("  wire launch;")
    lines.append("  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(d), .QN(launch));")
    previous = "launch"
    for stage in range(inverters):
        lines.append(f"  wire stage{stage};")
        lines.append(f"  INVx1_ASAP7_75t_R u_stage{stage} (.A({previous}), .Y(stage{stage}));")
        previous = f"stage{stage}"
    lines.append(f"  fakeram7_128x64 u_macro (.clk(clk), .ce_in({previous}), .we_in(1'b0), .addr_in(7'd0), "
                 ".wd_in(64'd0), .rd_out(read_data));")
    lines.append("  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(read_data[0]), .QN(q));")
    lines.append("endmodule")
    constraints = [
        "create_clock -name clk -period 680 [get_ports clk]",
        "set_input_delay 0 -clock clk [get_ports d]",
        "set_output_delay 0 -clock clk [get_ports q]",
    ]
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "macro_path.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "macro_path.sdc"), "w") as handle:
        handle.write("\n".join(constraints) + "\n")


def main():
    parser = argparse.ArgumentParser(description="small inputs for the self-tests of the checks")
    commands = parser.add_subparsers(dest="kind", required=True)
    scan = commands.add_parser("scan", help="scan netlist with its chain report")
    scan.add_argument("--fault", choices=("none", "bypass", "access", "spare-untied", "spare-chained", "spare-used",
                                          "spare-used-untied", "spare-used-chained", "spare-used-scan"),
                      default="none")
    scan.add_argument("--spares", type=int, default=0, help="clusters of spare cells")
    scan.add_argument("--chains", type=int, default=32)
    scan.add_argument("--macros", type=int, default=40)
    scan.add_argument("folder")
    timing = commands.add_parser("timing", help="one macro behind a chain of inverters")
    timing.add_argument("--inverters", type=int, default=4)
    timing.add_argument("folder")
    slvt = commands.add_parser("slvt", help="netlist with too many SLVT cells")
    slvt.add_argument("netlist")
    args = parser.parse_args()

    if args.kind == "scan":
        if args.fault.startswith("spare") and args.spares < 2:
            parser.error(f"the {args.fault} fault needs two clusters of spares")
        scan_design(args.folder, args.fault, args.chains, args.macros, args.spares)
    elif args.kind == "timing":
        timing_design(args.folder, args.inverters)
    else:
        slvt_netlist(args.netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
