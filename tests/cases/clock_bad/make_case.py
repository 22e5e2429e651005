#!/usr/bin/env python3
from pathlib import Path

# One 256x48 macro and four flops on pix_clk. The flops take the clock port directly and the
# macro takes it through six small buffers, so its clock arrives after theirs, not 1 ns ahead.
# The parasitics are lumped, 10 fF and 1 ohm a net.
here = Path(__file__).parent
buffers = 6
flops = [f"flop_{index}" for index in range(4)]

components = [("u_macro", "RM_IHPSG13_1P_256x48_c2_bm_bist", 100000, 150000, "N")]
components += [(name, "sg13g2_dfrbp_1", 20160 + 20160 * index, 37800, "N") for index, name in enumerate(flops)]
components += [(f"clock_buffer_{index}", "sg13g2_buf_1", 120000 + 4800 * index, 37800, "N") for index in range(buffers)]

nets = {"pix_clk": [("PIN", "pix_clk"), ("clock_buffer_0", "A")] + [(name, "CLK") for name in flops]}
for index in range(buffers):
    load = [("clock_buffer_" + str(index + 1), "A")] if index + 1 < buffers else [("u_macro", "A_CLK")]
    nets[f"clock_{index}"] = [(f"clock_buffer_{index}", "X")] + load

rows = [f"ROW ROW_{index} CoreSite 20160 {30240 + 3780 * index} {'N' if index % 2 else 'FS'} DO 1500 BY 1 STEP 480 0 ;" for index in range(10)]
definition = [
    "# Written by make_case.py: a macro clocked through six buffers after its registers.",
    "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN gavelo_bin ;", "UNITS DISTANCE MICRONS 1000 ;",
    "DIEAREA ( 0 0 ) ( 760000 300000 ) ;", *rows,
    f"COMPONENTS {len(components)} ;",
    *[f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;" for name, master, x, y, orient in components],
    "END COMPONENTS",
    "PINS 1 ;",
    "    - pix_clk + NET pix_clk + DIRECTION INPUT + USE CLOCK + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 20000 0 ) N ;",
    "END PINS",
    f"NETS {len(nets)} ;",
    *[f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " + USE CLOCK ;" for net, pins in nets.items()],
    "END NETS", "END DESIGN",
]
(here / "small.def").write_text("\n".join(definition) + "\n")

spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "gavelo_bin"', '*DATE ""', '*VENDOR ""', '*PROGRAM "make_case.py"', '*VERSION ""',
        '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
        "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
for net, pins in nets.items():
    spef += [f"*D_NET {net} 0.01", "*CONN"]
    for instance, pin in pins:
        if instance == "PIN":
            spef.append(f"*P {pin} I")
        else:
            spef.append(f"*I {instance}:{pin} {'O' if pin == 'X' else 'I'}")
    nodes = [pin if instance == "PIN" else f"{instance}:{pin}" for instance, pin in pins]
    spef += ["*CAP", f"1 {nodes[0]} 0.01", "*RES"]
    spef += [f"{index} {nodes[0]} {node} 1.0" for index, node in enumerate(nodes[1:], start=1)]
    spef += ["*END", ""]
(here / "small.spef").write_text("\n".join(spef))

(here / "func.sdc").write_text("create_clock -name pix_clk -period 7.1429 [get_ports pix_clk]\n")
