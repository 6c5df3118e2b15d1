#!/usr/bin/env python3
# ============================================================================
# cost_breakdown.py
# Cell area and power of the final block by group
# ============================================================================

import argparse
import json
import re
import sys
import tomllib

TOLERANCE = 0.005

CLOCK_PREFIXES = ("clkbuf_", "delaybuf_", "memory_clock_buffer_", "port_clock_buffer_",
                  "table_clock_buffer_")

SUMS = {
    "clock network":  ("clock buffers and inverters", "clock dummy loads", "clock gates"),
    "registers":      ("flip-flops", "latches"),
    "standard cells": ("clock buffers and inverters", "clock dummy loads", "clock gates",
                       "flip-flops", "latches", "hold cells", "other logic"),
    "physical cells": ("taps", "fillers", "decaps"),
}

# Rows of the table and their indent. The macros go before the last two.
LAYOUT = [
    ("clock buffers and inverters", 2), ("clock dummy loads", 2), ("clock gates", 2),
    ("clock network", 0),
    ("flip-flops", 2), ("latches", 2), ("registers", 0),
    ("hold cells", 0), ("other logic", 0), (None, 0),
    ("standard cells", 0), (None, 0),
    ("taps", 2), ("fillers", 2), ("decaps", 2), ("physical cells", 0), (None, 0),
    ("macros", 0), (None, 0),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# The first ten of a kind, then their number
def fail_all(messages):
    for message in messages[:10]:
        fail(message)
    if len(messages) > 10:
        fail(f"{len(messages) - 10} more like the last")


def stop(message):
    print(f"FAIL {message}")
    print("RESULT FAIL cannot run")
    sys.exit(1)


def read_text(path, what):
    try:
        return open(path)
    except OSError as error:
        stop(f"cannot read the {what} {path}: {error.strerror}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ============================================================================
# LEF
# ============================================================================

def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for number, line in enumerate(read_text(path, "LEF"), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"class": None, "size": None, "outputs": set(), "file": path}
                name = words[1]
                pin = None
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    if macro["size"] is None or macro["class"] is None:
                        stop(f"{path}:{number}: macro {name} has no SIZE or CLASS")
                    known = masters.get(name)
                    if known and known["size"] != macro["size"]:
                        stop(f"macro {name} is {known['size']} in {known['file']} and "
                             f"{macro['size']} in {path}")
                    masters[name] = macro
                    macro = None
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(";").strip()
            elif words[0] == "SIZE" and pin is None:
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    stop(f"{path}:{number}: unparsed SIZE line")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1].startswith("OUTPUT"):
                macro["outputs"].add(pin)
        if macro is not None:
            stop(f"{path}: macro {name} has no END")
    if not masters:
        stop("no macro in the LEF files")
    return masters


# ============================================================================
# DEF
# ============================================================================

# Components and, for each net of USE CLOCK, the pins on it
def read_def(path):
    components = {}
    clock_pins = []
    section = None
    declared = {}
    statement = None
    nets = 0
    for number, line in enumerate(read_text(path, "DEF"), 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                section = words[0]
                declared[section] = int(words[1])
            continue
        if words[0] == "END" and words[1:2] == [section]:
            if statement is not None:
                stop(f"{path}:{number}: {section} ends inside a statement")
            section = None
            continue

        if section == "COMPONENTS":
            statement = (statement or []) + words
            if words[-1] != ";":
                continue
            if len(statement) < 3 or statement[0] != "-":
                stop(f"{path}:{number}: unparsed component '{' '.join(statement)}'")
            instance = unescape(statement[1])
            if instance in components:
                stop(f"{path}:{number}: instance {instance} appears twice")
            components[instance] = statement[2]
            statement = None
            continue

        if words[0] == "-":
            if statement is not None:
                stop(f"{path}:{number}: net statement before the last one ended")
            statement = {"pins": [], "use": None, "header": True}
            nets += 1
            words = words[2:]
        elif statement is None:
            stop(f"{path}:{number}: unparsed net line")
        text = " ".join(words)
        if statement["header"]:
            head, plus, _ = text.partition("+")
            statement["pins"] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            statement["header"] = not plus
        use = re.search(r"\+\s*USE\s+(\w+)", text)
        if use:
            statement["use"] = use.group(1)
        if text.endswith(";"):
            if statement["use"] == "CLOCK":
                clock_pins += [(unescape(inst), pin) for inst, pin in statement["pins"] if inst != "PIN"]
            statement = None

    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            stop(f"{path} has no {section} section")
    if len(components) != declared["COMPONENTS"]:
        stop(f"{path} declares {declared['COMPONENTS']} components and holds {len(components)}")
    if nets != declared["NETS"]:
        stop(f"{path} declares {declared['NETS']} nets and holds {nets}")
    return components, clock_pins


# ============================================================================
# Power table, figures and macro power
# ============================================================================

def read_power(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    power = {}
    with read_text(path, "power table") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            stop(f"{path}: header is not {' '.join(columns)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(columns):
                    raise ValueError
                total = float(fields[5])
            except ValueError:
                stop(f"{path}:{number}: unparsed line")
            if fields[0] in power:
                stop(f"{path}:{number}: instance {fields[0]} appears twice")
            power[fields[0]] = (fields[1], total * 1e3)
    if not power:
        stop(f"{path} has no instance")
    return power


def read_figures(path, names):
    try:
        figures = json.load(read_text(path, "sign-off report"))["figures"]
    except (ValueError, KeyError, TypeError):
        stop(f"{path} has no figures")
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        stop(f"{path} lacks the figures {' '.join(missing)}")
    return figures


# Sign-off adds power.macro_mw to each instance of a macro, on top of the
# Liberty power in the table. It may sit in the configuration or in any
# file that it includes, and includes are read from the working folder, so
# the script runs from the project's root.
def read_macro_power(path, seen=()):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        stop(f"cannot read the configuration {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        stop(f"{path}: {error}")
    added = dict(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        if include in seen:
            stop(f"{path} includes {include} in a loop")
        for name, value in read_macro_power(include, seen + (path,)).items():
            if name in added:
                stop(f"power.macro_mw.{name} is given twice")
            added[name] = value
    return added


# ============================================================================
# Groups
# ============================================================================

def group_of(instance, master, lef_class, drives_clock):
    if lef_class == "BLOCK":
        return master
    if lef_class in ("CORE WELLTAP", "ENDCAP") or lef_class.startswith("ENDCAP"):
        return "taps"
    if lef_class == "CORE SPACER":
        return "decaps" if master.startswith("DECAP") else "fillers"
    if lef_class.split()[0] != "CORE":
        return None
    if re.fullmatch(r"hold\d+", instance):
        return "hold cells"
    if re.match(r"(DFF|SDF|DFH)", master):
        return "flip-flops"
    if re.match(r"(DHL|DLL)", master):
        return "latches"
    if instance.startswith("clkload"):
        return "clock dummy loads"
    if master.startswith("ICG"):
        return "clock gates"
    if instance.startswith(CLOCK_PREFIXES) or drives_clock:
        return "clock buffers and inverters"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description="cell area and power by group")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--config", required=True)
    options = parser.parse_args()

    compared = ("cell_area_um2", "macro_area_um2", "placed_cells", "power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    figures = read_figures(options.figures, compared)
    masters = read_lefs(options.lef)
    components, clock_pins = read_def(options.def_file)
    power = read_power(options.power)
    added_power = read_macro_power(options.config)

    print("cost_breakdown: cell area and power by group")
    print(f"layout        {options.def_file}")
    print(f"power table   {options.power}")
    print(f"figures       {options.figures}")
    print("")

    # Instances in the table and in the layout
    fail_all([f"power table instance {name} is not in the DEF" for name in power if name not in components])
    fail_all([f"DEF instance {name} is not in the power table" for name in components if name not in power])
    fail_all([f"{name} is {cell} in the power table and {components[name]} in the DEF"
              for name, (cell, _) in power.items() if name in components and components[name] != cell])

    clock_drivers = {instance for instance, pin in clock_pins
                     if instance in components and components[instance] in masters
                     and pin in masters[components[instance]]["outputs"]}

    # Sums by group
    totals = {}
    strays = []
    for instance, master in components.items():
        if master not in masters:
            strays.append(f"{instance}: master {master} is in no LEF")
            continue
        group = group_of(instance, master, masters[master]["class"], instance in clock_drivers)
        if group is None:
            strays.append(f"{instance} ({master}, class {masters[master]['class']}) falls in no group")
            continue
        width, height = masters[master]["size"]
        milliwatts = power.get(instance, (None, 0.0))[1]
        if masters[master]["class"] == "BLOCK":
            milliwatts += added_power.get(master, 0.0)
        count, area, total = totals.get(group, (0, 0.0, 0.0))
        totals[group] = (count + 1, area + width * height, total + milliwatts)
    fail_all(strays)

    macro_names = sorted(master for master in set(components.values())
                         if masters.get(master, {}).get("class") == "BLOCK")
    sums = dict(SUMS, macros=tuple(macro_names))
    for name, members in sums.items():
        totals[name] = tuple(sum(totals.get(member, (0, 0, 0))[column] for member in members)
                             for column in range(3))

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------

    cell_area = totals["standard cells"][1]
    all_power = sum(totals[name][2] for name in ("standard cells", "physical cells", "macros"))
    standard = set(sums["standard cells"]) | {"clock network", "registers", "standard cells"}
    layout = LAYOUT[:-2] + [(name, 2) for name in macro_names] + LAYOUT[-2:]

    print(f"{'group':<30} {'cells':>7} {'area um2':>10} {'area %':>7} {'power mW':>9} {'power %':>8}")
    for name, indent in layout:
        if name is None:
            print("")
            continue
        count, area, total = totals.get(name, (0, 0.0, 0.0))
        share = f"{100 * area / cell_area:7.1f}" if name in standard else " " * 7
        label = " " * indent + name
        print(f"{label:<30} {count:7d} {area:10.1f} {share} {total:9.3f} {100 * total / all_power:8.1f}")
    count = sum(totals[name][0] for name in ("standard cells", "physical cells", "macros"))
    print(f"{'all instances':<30} {count:7d} {'':10} {'':7} {all_power:9.3f} {100.0:8.1f}")

    print("")
    print("Cell area counts the standard cells alone, without taps, fillers and decaps.")
    for name in macro_names:
        if name in added_power:
            print(f"Macro power of {name} includes {added_power[name]:.3f} mW an instance from power.macro_mw.")

    # ------------------------------------------------------------------------
    # Against sign-off
    # ------------------------------------------------------------------------

    # Sign-off's clock power holds every cell on the clock network but the
    # registers, and its combinational power every other standard cell.
    measured = {
        "cell_area_um2": cell_area,
        "macro_area_um2": totals["macros"][1],
        "placed_cells": totals["standard cells"][0],
        "power_mw": all_power,
        "clock_power_mw": totals["clock network"][2],
        "sequential_power_mw": totals["registers"][2],
        "combinational_power_mw": sum(totals[name][2] for name in ("hold cells", "other logic",
                                                                   "physical cells")),
        "macro_power_mw": totals["macros"][2],
    }
    print("")
    print(f"{'figure':<24} {'sign-off':>10} {'groups':>10} {'difference':>11}  result")
    for name in compared:
        reference = float(figures[name])
        value = measured[name]
        if name == "placed_cells":
            ok = value == reference
        else:
            ok = abs(value - reference) <= TOLERANCE * abs(reference)
        difference = round(100 * (value - reference) / reference, 2) + 0.0 if reference else float("inf")
        print(f"{name:<24} {reference:10.3f} {value:10.3f} {difference:10.2f}%  {'PASS' if ok else 'FAIL'}")
        if not ok:
            failures.append(name)

    print("")
    print("RESULT PASS" if not failures else f"RESULT FAIL {len(failures)} items")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
