#!/usr/bin/env python3
"""Checks the pin constraints against the pin and bank plan and the clock plan."""

import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"

# interface rules of the pin and bank plan: name pattern, allowed banks, I/O standard
INTERFACES = [
    (r"osc_clk|board_rst_n", {0}, "LVCMOS33"),
    (r"sdram_.*", {0, 1}, "LVCMOS33"),
    (r"usb_.*", {4}, "LVCMOS33"),
    (r"rx_clk|rxd\[\d\]|rx_ctl|txc|txd\[\d\]|tx_ctl|mdc|mdio|phy_rst_n|phy_int_n", {6, 7}, "LVCMOS25"),
    (r"dac_.*", {3}, "LVDS"),
]

# clock plan: input clocks and the frequency each must be timed at, in MHz; usb_clk is the
# PLL C output, which nextpnr cannot derive under user feedback
CLOCKS = {"osc_clk": 25.0, "rx_clk": 125.0, "dac_ref_clk": 100.01, "usb_clkout": 60.0, "usb_clk": 60.0}
CLOCK_NETS = {"usb_clk"}

# pins that must sit on a clock-capable input
CLOCK_PINS = {"osc_clk": "GPLL", "rx_clk": "PCLK", "dac_ref_clk": "PCLK"}

VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}


def top_ports(path):
    text = path.read_text()
    header = text[text.index("module rpd_top"):]
    header = header[:header.index(");")]
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def parse_lpf(path):
    sites, io_types, frequencies = {}, {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        if match := re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', text):
            sites[match.group(1)] = match.group(2)
        elif match := re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)*);', text):
            fields = dict(item.split("=") for item in match.group(2).split())
            io_types[match.group(1)] = fields.get("IO_TYPE")
        elif match := re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ;', text):
            frequencies[match.group(2)] = float(match.group(3))
        else:
            raise SystemExit(f"{path}:{number}: line not understood: {line}")
    return sites, io_types, frequencies


def main():
    lpf = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "constr" / "rpd_top.lpf"
    if not IODB.exists():
        raise SystemExit(f"missing {IODB}")
    database = json.loads(IODB.read_text())
    package = database["packages"][PACKAGE]
    metadata = {(pio["row"], pio["col"], pio["pio"]): pio for pio in database["pio_metadata"]}

    ports = top_ports(ROOT / "rtl" / "rpd_top.sv")
    sites, io_types, frequencies = parse_lpf(lpf)
    errors = []
    bank_voltage = {}
    used = {}

    for port in ports:
        site = sites.get(port)
        io_type = io_types.get(port)
        if site is None:
            errors.append(f"{port}: no LOCATE")
            continue
        if io_type is None:
            errors.append(f"{port}: no IO_TYPE")
            continue
        if site not in package:
            errors.append(f"{port}: site {site} is not a {PACKAGE} I/O")
            continue
        if site in used:
            errors.append(f"{port}: site {site} already holds {used[site]}")
        used[site] = port
        location = package[site]
        pio = metadata[(location["row"], location["col"], location["pio"])]
        bank = pio["bank"]
        rule = next((r for r in INTERFACES if re.fullmatch(r[0], port)), None)
        if rule is None:
            errors.append(f"{port}: belongs to no interface of the pin plan")
            continue
        if bank not in rule[1]:
            errors.append(f"{port}: bank {bank}, the plan allows {sorted(rule[1])}")
        if io_type != rule[2]:
            errors.append(f"{port}: {io_type}, the plan needs {rule[2]}")
        voltage = VCCIO.get(io_type)
        if voltage is None:
            errors.append(f"{port}: unknown I/O standard {io_type}")
        elif bank_voltage.setdefault(bank, (voltage, port))[0] != voltage:
            errors.append(f"{port}: bank {bank} VCCIO {voltage} V against {bank_voltage[bank][1]}")
        if io_type == "LVDS":
            if location["pio"] not in ("A", "C"):
                errors.append(f"{port}: LVDS on pin {site}, which is not the true side of a pair")
            if ports[port] == "output" and location["pio"] != "A":
                errors.append(f"{port}: LVDS output on {site}, which has no true LVDS driver")
            partner = {"A": "B", "C": "D"}.get(location["pio"])
            for other_site, other in package.items():
                if (other["row"], other["col"], other["pio"]) == (location["row"], location["col"], partner) \
                        and other_site in used:
                    errors.append(f"{port}: complement pin {other_site} is used by {used[other_site]}")
        needed = CLOCK_PINS.get(port)
        if needed and needed not in pio.get("function", ""):
            errors.append(f"{port}: site {site} ({pio.get('function', 'no function')}) is not a {needed} pin")

    for name in (set(sites) | set(io_types)) - CLOCK_NETS:
        if name not in ports:
            errors.append(f"{name}: constrained but not a top-level port")

    for clock, frequency in CLOCKS.items():
        if clock not in frequencies:
            errors.append(f"{clock}: no FREQUENCY constraint")
        elif abs(frequencies[clock] - frequency) > 1e-6:
            errors.append(f"{clock}: constrained at {frequencies[clock]} MHz, the clock plan needs {frequency}")
    for clock in frequencies:
        if clock not in CLOCKS:
            errors.append(f"{clock}: FREQUENCY on a port or net that is not a clock of the plan")

    for error in errors:
        print(error)
    print(f"{len(ports)} ports, {len(errors)} constraint errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
