#!/usr/bin/env python3
"""Pin plan for rfg_top on the LFE5U-85F CABGA554

Checks every assignment against the Trellis I/O database and writes constraints/rfg.lpf.
"""

import argparse
import json
import os
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

# bank supply voltages
VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 4: 3.3, 6: 2.5, 7: 2.5, 8: 3.3}

# assumed board clocks in MHz
REF_CLK_MHZ = 27.12
ADC_BIT_CLK_MHZ = 284.76
ETH_CLK_MHZ = 125.0

# OSCG at the top of its +/-15 % range around 62 MHz (specification, Safety and resets)
OSC_MAX_MHZ = 71.3

# (port, pin, io_type, direction, clock, rule, meaning)
# rule: pclk, gpll:<corner>, lvds_in, lvds_out, oddr71, config:<function> or ""
# ADCs 0 and 1 share bank 7, because the left CLKDIVF 0 and 1 reach only ECLK 0 and 1 of a
# bank and nextpnr hands out the ECLKs of each bank in order.
ADC_GROUPS = [
    # adc, lane bank, clock pin, clock rule, lane pins (V0, V1, I0, I1, frame)
    (0, 7, "K4", "pclk", ["F5", "H5", "J6", "H4", "K5"]),
    (1, 7, "N6", "pclk", ["C4", "D4", "B1", "D2", "E3"]),
    (2, 6, "C2", "gpll:ULC", ["H3", "H2", "K2", "K3", "L2"]),
    (3, 6, "W2", "gpll:LLC", ["V3", "V1", "U1", "P2", "T2"]),
]
LANE_NAMES = ["voltage lane 0", "voltage lane 1", "current lane 0", "current lane 1"]


def plan():
    rows = []

    def add(port, pin, io_type, direction, clock, rule, meaning, group):
        rows.append(dict(port=port, pin=pin, io_type=io_type, direction=direction,
                         clock=clock, rule=rule, meaning=meaning, group=group))

    # ADC bit clocks and lanes
    for adc, _bank, clock_pin, clock_rule, lanes in ADC_GROUPS:
        source = "PCLK pin" if clock_rule == "pclk" else "PLL input pin"
        add(f"adc_clk[{adc}]", clock_pin, "LVDS", "in", "-", clock_rule + ",lvds_in",
            f"ADC {adc} bit clock, 284.76 MHz ({source})", "adc")
        for lane in range(4):
            add(f"adc_data[{4 * adc + lane}]", lanes[lane], "LVDS", "in", f"adc_clk[{adc}]",
                "lvds_in", f"ADC {adc} {LANE_NAMES[lane]}", "adc")
        add(f"adc_frame[{adc}]", lanes[4], "LVDS", "in", f"adc_clk[{adc}]", "lvds_in",
            f"ADC {adc} frame lane", "adc")
        for row in rows[-5:]:
            row["lane_bank"] = _bank

    # ADC configuration port
    for name, pin, direction, meaning in [
            ("adc_spi_sclk", "K1", "out", "ADC configuration clock"),
            ("adc_spi_mosi", "L1", "out", "ADC configuration data out"),
            ("adc_spi_miso", "N1", "in", "ADC configuration data in"),
            ("adc_spi_cs_n[0]", "N2", "out", "ADC 0 select"),
            ("adc_spi_cs_n[1]", "N3", "out", "ADC 1 select"),
            ("adc_spi_cs_n[2]", "M3", "out", "ADC 2 select"),
            ("adc_spi_cs_n[3]", "P4", "out", "ADC 3 select")]:
        add(name, pin, "LVCMOS25", direction, "clk_dp", "", meaning, "adc_spi")

    # reference clock
    add("ref_clk", "C25", "LVCMOS25", "in", "-", "gpll:URC",
        "board reference, 27.12 MHz assumed", "ref")

    # drive outputs and rail gates
    for output, pin in enumerate(["D23", "D25", "F25", "F22"]):
        add(f"drv[{output}]", pin, "LVDS", "out", "clk_drv_edge", "lvds_out,oddr71",
            f"drive {output} serial output", "drive")
    for output, pin in enumerate(["J21", "K22", "K23", "C23"]):
        add(f"pwm_hi[{output}]", pin, "LVCMOS25", "out", "clk_drv_edge", "oddr71",
            f"rail {output} high-side gate", "drive")
    for output, pin in enumerate(["B26", "E24", "E23", "H22"]):
        add(f"pwm_lo[{output}]", pin, "LVCMOS25", "out", "clk_drv_edge", "oddr71",
            f"rail {output} low-side gate", "drive")

    # enables, faults, interlock
    for output, pin in enumerate(["H24", "H25", "K25", "K24"]):
        add(f"drv_en[{output}]", pin, "LVCMOS25", "out", "clk_osc", "",
            f"drive {output} enable", "safety")
    for output, pin in enumerate(["J24", "H26", "J26", "L24"]):
        add(f"rail_en[{output}]", pin, "LVCMOS25", "out", "clk_osc", "",
            f"rail {output} enable", "safety")
    for output, pin in enumerate(["L25", "K26", "M26", "L26"]):
        add(f"rail_fault_n[{output}]", pin, "LVCMOS25", "in", "async", "",
            f"rail {output} fault, low when faulty", "safety")
    add("interlock_n", "N26", "LVCMOS25", "in", "async", "",
        "external interlock, low when open", "safety")

    # Ethernet clocks on top PCLK pins
    add("phy_clk125", "A12", "LVCMOS33", "in", "-", "pclk", "PHY 125 MHz clock", "eth_clock")
    add("rgmii_rxc", "D13", "LVCMOS33", "in", "-", "pclk", "RGMII receive clock", "eth_clock")

    # SRAM on the top banks
    top_pins = [pin for pin in TOP_ORDER if pin not in ("A12", "A13", "D13", "D14")]
    sram = ([f"sram_a[{i}]" for i in range(19)] + [f"sram_dq[{i}]" for i in range(36)] +
            ["sram_clk", "sram_cen_n", "sram_we_n", "sram_oe_n", "sram_adv_ld_n"] +
            [f"sram_bw_n[{i}]" for i in range(4)] + ["sram_cke_n", "sram_zz"])
    for name, pin in zip(sram, top_pins):
        direction = "inout" if name.startswith("sram_dq") else "out"
        add(name, pin, "LVCMOS33", direction, "clk_sram", "", SRAM_MEANING.get(
            name.split("[")[0], ""), "sram")

    # RGMII data, management and reset on bank 4
    for name, pin, direction, clock, meaning in [
            ("rgmii_rxd[0]", "AA22", "in", "rgmii_rxc", "RGMII receive data"),
            ("rgmii_rxd[1]", "AA23", "in", "rgmii_rxc", "RGMII receive data"),
            ("rgmii_rxd[2]", "AB24", "in", "rgmii_rxc", "RGMII receive data"),
            ("rgmii_rxd[3]", "AA24", "in", "rgmii_rxc", "RGMII receive data"),
            ("rgmii_rx_ctl", "AB25", "in", "rgmii_rxc", "RGMII receive control"),
            ("rgmii_txc", "AA25", "out", "clk_eth", "RGMII transmit clock, 90 degrees"),
            ("rgmii_txd[0]", "AE25", "out", "clk_eth", "RGMII transmit data"),
            ("rgmii_txd[1]", "AD25", "out", "clk_eth", "RGMII transmit data"),
            ("rgmii_txd[2]", "AF25", "out", "clk_eth", "RGMII transmit data"),
            ("rgmii_txd[3]", "AE26", "out", "clk_eth", "RGMII transmit data"),
            ("rgmii_tx_ctl", "AD26", "out", "clk_eth", "RGMII transmit control"),
            ("mdc", "AC26", "out", "clk_eth", "PHY management clock"),
            ("mdio", "AB26", "inout", "clk_eth", "PHY management data"),
            ("phy_rst_n", "AA26", "out", "clk_osc", "PHY reset, low active")]:
        add(name, pin, "LVCMOS33", direction, clock, "", meaning, "eth")

    # configuration flash, clock through USRMCLK
    for name, pin, direction, function, meaning in [
            ("flash_cs_n", "AA2", "out", "CSSPIN", "flash select"),
            ("flash_mosi", "AE2", "out", "MOSI", "flash data out (IO0)"),
            ("flash_miso", "AD2", "in", "MISO", "flash data in (IO1)"),
            ("flash_wp_n", "AF2", "out", "IO2", "flash write protect (IO2)"),
            ("flash_hold_n", "AE1", "out", "IO3", "flash hold (IO3)")]:
        add(name, pin, "LVCMOS33", direction, "clk_eth", "config:" + function, meaning, "flash")
    return rows


SRAM_MEANING = {
    "sram_a": "SRAM address",
    "sram_dq": "SRAM data",
    "sram_clk": "SRAM clock",
    "sram_cen_n": "SRAM chip enable",
    "sram_we_n": "SRAM write enable",
    "sram_oe_n": "SRAM output enable",
    "sram_adv_ld_n": "SRAM advance or load",
    "sram_bw_n": "SRAM byte write enable",
    "sram_cke_n": "SRAM clock enable",
    "sram_zz": "SRAM sleep",
}

# top bank pins in column order, bank 0 then bank 1
TOP_ORDER = """A2 A3 B4 A4 D5 C5 E6 D6 C6 B6 A5 A6 A8 A9 B8 C8 E8 D8 D9 C9 E10 D10 C10 B10 A10 A11
C11 B11 E11 D11 A12 A13 E13 E14 D13 D14 C13 C14 B13 B14 A14 A15 D16 E16 B16 C16 A16 A17 B17 C17
D17 E17 C18 D18 E19 D19 C19 B19 A18 A19 A21 A22 B21 C21 D21 E21 C22 D22 A23 B23 A24 A25""".split()

EXPECTED_BANKS = {
    "adc": (6, 7), "adc_spi": (6, 7), "ref": (2, 3), "drive": (2, 3), "safety": (2, 3),
    "eth_clock": (0, 1), "sram": (0, 1), "eth": (4,), "flash": (8,),
}

FREQUENCIES = [("ref_clk", REF_CLK_MHZ, "assumed board reference")] + \
    [(f"adc_clk[{adc}]", ADC_BIT_CLK_MHZ, "ADC bit clock") for adc in range(4)] + \
    [("phy_clk125", ETH_CLK_MHZ, "PHY clock"), ("rgmii_rxc", ETH_CLK_MHZ, "RGMII receive clock")]


def load_database(path):
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for pin, location in database["packages"][PACKAGE].items():
        key = (location["col"], location["row"], location["pio"])
        pins[pin] = dict(metadata[key], pin=pin)
    return pins


def complement(pins, info):
    partner = {"A": "B", "C": "D"}.get(info["pio"])
    if partner is None:
        return None
    for other in pins.values():
        if (other["col"], other["row"], other["pio"]) == (info["col"], info["row"], partner):
            return other
    return None


def check(rows, pins):
    errors = []
    used = {}

    def claim(pin, port):
        if pin in used:
            errors.append(f"{port}: pin {pin} already used by {used[pin]}")
        used[pin] = port

    for row in rows:
        port, pin = row["port"], row["pin"]
        info = pins.get(pin)
        if info is None:
            errors.append(f"{port}: pin {pin} is not bonded in {PACKAGE}")
            continue
        row["bank"] = info["bank"]
        row["function"] = info.get("function", "")
        row["site"] = f"R{info['row']}C{info['col']}{info['pio']}"
        claim(pin, port)

        # check the bank and its voltage
        if info["bank"] not in EXPECTED_BANKS[row["group"]]:
            errors.append(f"{port}: pin {pin} is in bank {info['bank']}, "
                          f"expected {EXPECTED_BANKS[row['group']]}")
        volts = 2.5 if row["io_type"] in ("LVDS", "LVCMOS25") else 3.3
        if VCCIO[info["bank"]] != volts:
            errors.append(f"{port}: {row['io_type']} in bank {info['bank']} at {VCCIO[info['bank']]} V")

        # keep each ADC's lanes in the bank of its edge clock
        if "lane_bank" in row and info["bank"] != row["lane_bank"]:
            errors.append(f"{port}: pin {pin} is in bank {info['bank']}, its edge clock serves "
                          f"bank {row['lane_bank']}")

        # check the pin function each rule needs
        function = info.get("function", "")
        for rule in filter(None, row["rule"].split(",")):
            if rule == "pclk" and not function.startswith("PCLKT"):
                errors.append(f"{port}: pin {pin} is not a PCLK true pin ({function or 'plain'})")
            elif rule.startswith("gpll:"):
                corner = rule.split(":")[1]
                if not (function.startswith(corner + "_GPLL") and function.endswith("T_IN")):
                    errors.append(f"{port}: pin {pin} is not a {corner} PLL input ({function or 'plain'})")
            elif rule in ("lvds_in", "oddr71"):
                if info["pio"] not in ("A", "C"):
                    errors.append(f"{port}: pin {pin} is PIO {info['pio']}, must be A or C")
            elif rule == "lvds_out":
                if info["pio"] != "A":
                    errors.append(f"{port}: pin {pin} is PIO {info['pio']}, true LVDS output needs A")
            elif rule.startswith("config:"):
                wanted = rule.split(":")[1]
                if wanted not in function.replace("/", " ").split():
                    errors.append(f"{port}: pin {pin} is {function or 'plain'}, expected {wanted}")

        # reserve the complement pin of a pair or of a 7:1 gearing
        if row["io_type"] == "LVDS" or "oddr71" in row["rule"]:
            other = complement(pins, info)
            if other is None:
                errors.append(f"{port}: pin {pin} has no bonded complement")
            else:
                row["complement"] = other["pin"]
                claim(other["pin"], port + " (complement)")
    return errors


def lpf_text(rows):
    out = ["# Generated by scripts/pinplan.py from the Trellis I/O database, do not edit", ""]
    out.append("# board clocks")
    for port, mhz, meaning in FREQUENCIES:
        out.append(f'FREQUENCY PORT "{port}" {mhz:.2f} MHz;')
    out.append("")
    out.append("# internal oscillator, timed at its fastest")
    out.append(f'FREQUENCY NET "clk_osc" {OSC_MAX_MHZ:.1f} MHz;')
    out.append("")

    titles = [("ref", "reference clock"), ("adc", "ADC lanes and bit clocks"),
              ("adc_spi", "ADC configuration"), ("drive", "drive outputs and rail gates"),
              ("safety", "enables, faults and interlock"), ("eth_clock", "Ethernet clocks"),
              ("eth", "RGMII and PHY management"), ("sram", "SRAM"),
              ("flash", "configuration flash")]
    for group, title in titles:
        out.append(f"# {title}")
        for row in (r for r in rows if r["group"] == group):
            out.append(f'LOCATE COMP "{row["port"]}" SITE "{row["pin"]}";')
            attributes = [f"IO_TYPE={row['io_type']}"]
            if row["io_type"] == "LVDS" and row["direction"] == "in":
                attributes.append("DIFFRESISTOR=100")
            if row["group"] in ("sram", "eth") and row["direction"] != "in":
                attributes.append("SLEWRATE=FAST")
            if row["port"].startswith(("rail_fault_n", "interlock_n")):
                attributes.append("PULLMODE=DOWN")
            if row["port"] in ("mdio", "flash_miso", "adc_spi_miso"):
                attributes.append("PULLMODE=UP")
            out.append(f'IOBUF PORT "{row["port"]}" {" ".join(attributes)};')
        out.append("")
    return "\n".join(out)


def rst_table(rows):
    # gather the bits of a bus into one row, bit 0 first
    merged = []
    for row in rows:
        base = row["port"].split("[")[0]
        bus = row["group"] in ("sram", "eth") and "[" in row["port"]
        last = merged[-1] if merged else None
        if bus and last and last["base"] == base:
            last["pins"].append(row["pin"])
            last["high"] = row["port"].split("[")[1].rstrip("]")
            continue
        pin = row["pin"] + (f" / {row['complement']}" if row["io_type"] == "LVDS" else "")
        merged.append(dict(row, base=base, pins=[pin], bus=bus,
                           low=row["port"].split("[")[1].rstrip("]") if bus else None))
    out = [".. list-table::", "   :header-rows: 1", "   :widths: 16 22 6 10 8 12 26", "",
           "   * - Port", "     - Pin", "     - Bank", "     - I/O standard",
           "     - Direction", "     - Clock", "     - Meaning"]
    for row in merged:
        port = f"{row['base']}[{row['high']}:{row['low']}]" if row["bus"] else row["port"]
        out += [f"   * - {port}", f"     - {', '.join(row['pins'])}", f"     - {row['bank']}",
                f"     - {row['io_type']}", f"     - {row['direction']}",
                f"     - {row['clock']}", f"     - {row['meaning']}"]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="check the pin plan and write the LPF")
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..",
                                                      "constraints", "rfg.lpf"))
    parser.add_argument("--set", action="append", default=[], metavar="PORT=PIN",
                        help="move one port to another pin before checking")
    parser.add_argument("--rst", action="store_true", help="print the pin table in RST")
    args = parser.parse_args()

    print(f"pinplan: reading {args.database}")
    pins = load_database(args.database)
    rows = plan()
    for item in args.set:
        port, pin = item.split("=")
        matches = [row for row in rows if row["port"] == port]
        if not matches:
            sys.exit(f"pinplan: no port {port}")
        matches[0]["pin"] = pin
        print(f"pinplan: {port} moved to {pin}")

    print(f"pinplan: checking {len(rows)} ports")
    errors = check(rows, pins)
    for error in errors:
        print(f"pinplan: error: {error}")
    if errors:
        sys.exit(f"pinplan: {len(errors)} errors, LPF not written")

    banks = {}
    for row in rows:
        count = 2 if row["io_type"] == "LVDS" or "oddr71" in row["rule"] else 1
        banks[row["bank"]] = banks.get(row["bank"], 0) + count
    totals = {bank: sum(1 for p in pins.values() if p["bank"] == bank) for bank in banks}
    for bank in sorted(banks):
        print(f"pinplan: bank {bank}: {banks[bank]} of {totals[bank]} pins")
    print(f"pinplan: {sum(banks.values())} of {len(pins)} pins")

    if args.rst:
        print(rst_table(rows))
    with open(args.out, "w") as handle:
        handle.write(lpf_text(rows))
    print(f"pinplan: wrote {os.path.normpath(args.out)}")


if __name__ == "__main__":
    main()
