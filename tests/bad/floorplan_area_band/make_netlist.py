#!/usr/bin/env python3
"""Writes synth.v: cells and SRAMs of 8,485.3 um2, 2.4 um2 over the 56% band of the tile core."""

lines = ["// written by make_netlist.py", "module car_tile(scan_in, scan_out);", "  input [0:0] scan_in;", "  output [0:0] scan_out;"]
for index in range(5):
    lines.append(f"  fakeram_256x128 \\u_bank{index}.u_macro  ();")
for index in range(2):
    lines.append(f"  fakeram_256x64 \\u_luma{index}.u_macro  ();")
for index in range(200):
    lines.append(f"  DFFHQNx1_ASAP7_75t_R \\u_hold.flop{index}  (.D(scan_in[0]), .QN());")
lines.append("  BUFx2_ASAP7_75t_R scan_end_0 (.A(scan_in[0]), .Y(scan_out[0]));")
lines.append("endmodule")
with open("synth.v", "w") as text:
    text.write("\n".join(lines) + "\n")
