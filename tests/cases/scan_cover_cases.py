"""Write the scan coverage check's test inputs from a level's good netlist and chain list."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import parse_netlist, pin_net, trace_chains, read_chains  # noqa: E402

CUT = (3, 100)
BYPASS = (7, 200)
SYNC_ON_CHAIN = (11, 50)
SYNC_FLAT_ON_CHAIN = (12, 80)
SYNC_SCAN_FLOPS = (14, 120)
SPARE_SPLICED = (15, 60)
SECOND_CLOCK = (13, 10)
ASYNC_FLOP = "DFFASRHQNx1_ASAP7_75t_R"
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
PLAIN_FLOP = "DFFHQNx1_ASAP7_75t_R"
TIE_HIGH = "TIEHIx1_ASAP7_75t_R"


def instance(text, name):
    found = re.search(rf"\s{re.escape(name)}\s+\(", text)
    if not found:
        raise SystemExit(f"scan_cover_cases: no instance {name}")
    return found.start(), text.index(";", found.start())


def connection(text, name, pin):
    start, end = instance(text, name)
    found = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if not found:
        raise SystemExit(f"scan_cover_cases: no pin {pin} on {name}")
    return found.group(1)


def reconnect(text, name, pin, net):
    start, end = instance(text, name)
    changed, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"scan_cover_cases: no pin {pin} on {name}")
    return text[:start] + changed + text[end:]


def add(text, level, wires, cells, modules=""):
    """New wires after the level's header, new cells before its endmodule, new modules after it."""
    header = text.index(";", text.index(f"module {level} ")) + 1
    text = text[:header] + "".join(f"\n wire {wire};" for wire in wires) + text[header:]
    end = text.index("endmodule", header)
    return text[:end] + cells + text[end:end + len("endmodule")] + modules + text[end + len("endmodule"):]


def new_cell(master, name, pins):
    return f" {master} {name} (" + ",\n    ".join(f".{pin}({net})" for pin, net in pins if net) + ");\n"


def flat_pair(data="scan_cover_high", first_clock="clk", second_clock="clk", second_master=ASYNC_FLOP, scan_in=None):
    """Two flops with a buffer between them in the level's own module, with plain names, and a tie cell."""
    second_pins = [("CLK", second_clock), ("D", "scan_cover_b_d"), ("QN", "scan_cover_b_n")]
    if second_master == ASYNC_FLOP:
        second_pins += [("RESETN", "rst_n"), ("SETN", "1'b1")]
    elif second_master == SCAN_FLOP:
        second_pins += [("SE", "scan_en"), ("SI", scan_in)]
    return (new_cell(TIE_HIGH, "scan_cover_tie", [("H", "scan_cover_high")])
            + new_cell(ASYNC_FLOP, "scan_cover_flop_a", [("CLK", first_clock), ("D", data), ("QN", "scan_cover_a_n"),
                                                         ("RESETN", "rst_n"), ("SETN", "1'b1")])
            + new_cell("BUFx2_ASAP7_75t_R", "scan_cover_buffer", [("A", "scan_cover_a_n"), ("Y", "scan_cover_b_d")])
            + new_cell(second_master, "scan_cover_flop_b", second_pins))


def stage(traced, chain, position):
    order = traced[chain]["order"]
    if traced[chain]["problem"] or not 1 < position < len(order):
        raise SystemExit(f"scan_cover_cases: chain {chain} has no stage {position} to use")
    return order[position - 2], order[position - 1], order[position]


def lengthened(chains, index, added=1):
    """The chain list with more flops on a chain, for flops stitched into it."""
    pattern = rf"^(chain {index} .* length )(\d+)$"
    if not re.search(pattern, chains, flags=re.M):
        raise SystemExit(f"scan_cover_cases: no chain {index} in the chain list")
    return re.sub(pattern, lambda found: f"{found.group(1)}{int(found.group(2)) + added}", chains, flags=re.M)


def display(name):
    return name.lstrip("\\")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True, help="folder of the cases")
    settings = parser.parse_args()

    out = Path(settings.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(settings.netlist).read_text()
    chains = Path(settings.chains).read_text()
    module = parse_netlist(settings.netlist)[settings.level]
    indices = [chain["index"] for chain in read_chains(settings.chains)]
    traced = trace_chains(module, "scan_in", "scan_out", indices)
    cells = {name: cell for cell, name, pins in module.instances}

    def write(case, netlist, expected):
        if netlist is not None:
            (out / f"{case}.v").write_text(netlist)
        (out / f"{case}.expect").write_text("".join(line + "\n" for line in expected))

    # Scan input of a flop tied low: the chain stops there
    chain, position = CUT
    _, flop, _ = stage(traced, chain, position)
    write("cut_si", reconnect(text, flop, "SI", "1'b0"),
          [f"  missing {display(flop)} {cells[flop]}"])

    # A flop left out of its chain: the next flop takes its scan input
    chain, position = BYPASS
    _, flop, following = stage(traced, chain, position)
    bypassed = reconnect(text, following, "SI", connection(text, flop, "SI"))
    write("bypass", reconnect(bypassed, flop, "SI", "1'b0"),
          [f"  missing {display(flop)} {cells[flop]}"])

    # A plain flop added after stitching
    data = connection(text, stage(traced, *CUT)[1], "QN")
    write("added_flop", add(text, settings.level, ["scan_cover_added_qn"],
                            f" DFFHQNx1_ASAP7_75t_R scan_cover_added_flop (.CLK(clk),\n"
                            f"    .D({data}),\n    .QN(scan_cover_added_qn));\n"),
          ["  missing scan_cover_added_flop DFFHQNx1_ASAP7_75t_R"])

    # Reset synchronizer in its own module, as synthesis keeps it, with stage 1 made a scan flop and stitched
    def reset_synchronizer(first_master):
        if first_master == SCAN_FLOP:
            ports = ["clk", "async_rst_n", "scan_en", "scan_in", "scan_out", "sync_rst_n"]
            first = [("CLK", "clk"), ("D", "1'b1"), ("QN", "scan_out"), ("SE", "scan_en"), ("SI", "scan_in")]
            stage1_n = "scan_out"
        else:
            ports = ["clk", "async_rst_n", "sync_rst_n"]
            first = [("CLK", "clk"), ("D", "1'b1"), ("QN", "stage1_n"), ("RESETN", "async_rst_n"), ("SETN", "1'b1")]
            stage1_n = "stage1_n"
        directions = {"scan_out": "output", "sync_rst_n": "output"}
        return (f"module rxu_reset_sync ({', '.join(ports)});\n"
                + "".join(f" {directions.get(port, 'input')} {port};\n" for port in ports)
                + " wire stage1_n;\n wire stage1;\n wire stage2_n;\n\n"
                + new_cell(first_master, "stage1_reg", first)
                + new_cell("INVx1_ASAP7_75t_R", "stage1_inv", [("A", stage1_n), ("Y", "stage1")])
                + new_cell(ASYNC_FLOP, "stage2_reg", [("CLK", "clk"), ("D", "stage1"), ("QN", "stage2_n"),
                                                      ("RESETN", "async_rst_n"), ("SETN", "1'b1")])
                + new_cell("INVx1_ASAP7_75t_R", "stage2_inv", [("A", "stage2_n"), ("Y", "sync_rst_n")])
                + "endmodule\n")

    chain, position = SYNC_ON_CHAIN
    _, flop, following = stage(traced, chain, position)
    netlist = add(reconnect(text, following, "SI", "scan_cover_sync_scan_out"), settings.level,
                  ["scan_cover_sync_scan_out", "scan_cover_sync_out"],
                  new_cell("rxu_reset_sync", "u_scan_cover_sync",
                           [("clk", "clk"), ("async_rst_n", "rst_n"), ("scan_en", "scan_en"),
                            ("scan_in", connection(text, flop, "QN")), ("scan_out", "scan_cover_sync_scan_out"),
                            ("sync_rst_n", "scan_cover_sync_out")]),
                  "\n" + reset_synchronizer(SCAN_FLOP))
    write("sync_on_chain", netlist,
          [f"  on chain {chain}: u_scan_cover_sync/stage1_reg {SCAN_FLOP}, stage 1 of a synchronizer with "
           "u_scan_cover_sync/stage2_reg",
           f"  missing u_scan_cover_sync/stage2_reg {ASYNC_FLOP}: stage 2 of a synchronizer whose stage 1 "
           f"u_scan_cover_sync/stage1_reg ({SCAN_FLOP}) is on chain {chain}"])
    (out / "sync_on_chain.chains").write_text(lengthened(chains, chain))

    # The same synchronizer off the chains, found by its connections alone
    netlist = add(text, settings.level, ["scan_cover_sync_out"],
                  new_cell("rxu_reset_sync", "u_scan_cover_sync", [("clk", "clk"), ("async_rst_n", "rst_n"),
                                                                   ("sync_rst_n", "scan_cover_sync_out")]),
                  "\n" + reset_synchronizer(ASYNC_FLOP))
    write("sync_off_chain", netlist,
          ["synchronizer flops: 2",
           f"  synchronizer u_scan_cover_sync/stage1_reg {ASYNC_FLOP}: stage 1 of 2, clock clk, D from the "
           "constant 1'b1",
           f"  synchronizer u_scan_cover_sync/stage2_reg {ASYNC_FLOP}: stage 2 of 2 after "
           "u_scan_cover_sync/stage1_reg, clock clk"])

    # A synchronizer flattened into the level, with plain names, a tie cell on D and a buffer between the stages
    flat_wires = ["scan_cover_high", "scan_cover_a_n", "scan_cover_b_d", "scan_cover_b_n"]
    write("sync_flat", add(text, settings.level, flat_wires, flat_pair()),
          ["synchronizer flops: 2",
           f"  synchronizer scan_cover_flop_a {ASYNC_FLOP}: stage 1 of 2, clock clk, D from scan_cover_tie/H "
           f"({TIE_HIGH})",
           f"  synchronizer scan_cover_flop_b {ASYNC_FLOP}: stage 2 of 2 after scan_cover_flop_a, clock clk"])

    # A flattened crossing from a register on a second clock. The pair is found, and the source register, which
    # no chain holds, fails the check.
    source_flop = new_cell(PLAIN_FLOP, "scan_cover_source",
                           [("CLK", "link_valid"), ("D", connection(text, stage(traced, *CUT)[1], "QN")),
                            ("QN", "scan_cover_source_n")])
    write("sync_crossing", add(text, settings.level, flat_wires + ["scan_cover_source_n"],
                               source_flop + flat_pair(data="scan_cover_source_n")),
          ["synchronizer flops: 2",
           f"  synchronizer scan_cover_flop_a {ASYNC_FLOP}: stage 1 of 2, clock clk, D from scan_cover_source/QN "
           f"({PLAIN_FLOP}) on link_valid",
           f"  synchronizer scan_cover_flop_b {ASYNC_FLOP}: stage 2 of 2 after scan_cover_flop_a, clock clk",
           f"  missing scan_cover_source {PLAIN_FLOP}"])

    # A flattened synchronizer whose second stage was made a scan flop and stitched between two flops
    chain, position = SYNC_FLAT_ON_CHAIN
    _, flop, following = stage(traced, chain, position)
    stitched = flat_pair(second_master=SCAN_FLOP, scan_in=connection(text, flop, "QN"))
    netlist = add(reconnect(text, following, "SI", "scan_cover_b_n"), settings.level, flat_wires, stitched)
    write("sync_flat_on_chain", netlist,
          [f"  on chain {chain}: scan_cover_flop_b {SCAN_FLOP}, stage 2 of a synchronizer with scan_cover_flop_a",
           f"  missing scan_cover_flop_a {ASYNC_FLOP}: stage 1 of a synchronizer whose stage 2 scan_cover_flop_b "
           f"({SCAN_FLOP}) is on chain {chain}"])
    (out / "sync_flat_on_chain.chains").write_text(lengthened(chains, chain))

    # A flattened synchronizer of plain flops, both made scan flops and stitched, as a synchronizer written without
    # an asynchronous reset would be
    chain, position = SYNC_SCAN_FLOPS
    _, flop, following = stage(traced, chain, position)
    scan_pair = (new_cell(TIE_HIGH, "scan_cover_tie", [("H", "scan_cover_high")])
                 + new_cell(SCAN_FLOP, "scan_cover_flop_a", [("CLK", "clk"), ("D", "scan_cover_high"),
                                                             ("QN", "scan_cover_a_n"), ("SE", "scan_en"),
                                                             ("SI", connection(text, flop, "QN"))])
                 + new_cell("BUFx2_ASAP7_75t_R", "scan_cover_buffer", [("A", "scan_cover_a_n"),
                                                                       ("Y", "scan_cover_b_d")])
                 + new_cell(SCAN_FLOP, "scan_cover_flop_b", [("CLK", "clk"), ("D", "scan_cover_b_d"),
                                                             ("QN", "scan_cover_b_n"), ("SE", "scan_en"),
                                                             ("SI", "scan_cover_a_n")]))
    netlist = add(reconnect(text, following, "SI", "scan_cover_b_n"), settings.level, flat_wires, scan_pair)
    write("sync_scan_flops", netlist,
          [f"  on chain {chain}: scan_cover_flop_a {SCAN_FLOP}, stage 1 of a synchronizer with scan_cover_flop_b",
           f"  on chain {chain}: scan_cover_flop_b {SCAN_FLOP}, stage 2 of a synchronizer with scan_cover_flop_a",
           "missing: 0"])
    (out / "sync_scan_flops.chains").write_text(lengthened(chains, chain, 2))

    # A flattened synchronizer whose second stage is a plain flop that the scan swap missed
    write("sync_plain_flop", add(text, settings.level, flat_wires, flat_pair(second_master=PLAIN_FLOP)),
          [f"  missing scan_cover_flop_a {ASYNC_FLOP}: stage 1 of a synchronizer with scan_cover_flop_b, but "
           "scan_cover_flop_b is no asynchronous set/reset flop",
           f"  missing scan_cover_flop_b {PLAIN_FLOP}: stage 2 of a synchronizer with scan_cover_flop_a, but "
           "scan_cover_flop_b is no asynchronous set/reset flop"])

    # Pairs that break one rule each: stage 1 also drives other logic, takes a port, a register of its own clock
    # or logic on D or nothing, stage 2 is on another clock, and both stages are on a clock made by logic
    def broken_pair(case, fault, wires=(), logic="", **pair):
        write(case, add(text, settings.level, flat_wires + list(wires), flat_pair(**pair) + logic),
              [f"  missing scan_cover_flop_a {ASYNC_FLOP}: stage 1 of scan_cover_flop_b in no synchronizer: {fault}",
               f"  missing scan_cover_flop_b {ASYNC_FLOP}: stage 2 of scan_cover_flop_a, which fails as stage 1"])

    broken_pair("sync_fanout", "its output also reaches scan_cover_fanout/A (AND2x2_ASAP7_75t_R)",
                ["scan_cover_fanout_y"],
                new_cell("AND2x2_ASAP7_75t_R", "scan_cover_fanout", [("A", "scan_cover_a_n"), ("B", "link_valid"),
                                                                     ("Y", "scan_cover_fanout_y")]))
    broken_pair("sync_port_d", "its D comes from input port link_valid, whose clock the netlist does not give",
                data="link_valid")
    source = stage(traced, *CUT)[1]
    broken_pair("sync_same_clock", f"its D comes from {display(source)} ({cells[source]}) on its own clock clk",
                data=connection(text, source, "QN"))
    broken_pair("sync_logic_d", "its D comes from scan_cover_logic/Y (AND2x2_ASAP7_75t_R), not from a tie cell or a "
                "register", ["scan_cover_logic_y"],
                new_cell("AND2x2_ASAP7_75t_R", "scan_cover_logic", [("A", "link_valid"), ("B", "test_mode"),
                                                                    ("Y", "scan_cover_logic_y")]),
                data="scan_cover_logic_y")
    broken_pair("sync_open_d", "its D comes from nothing", data=None)
    broken_pair("sync_two_clocks", "clock clk, stage 2 on link_valid", second_clock="link_valid")
    broken_pair("sync_logic_clock", "its clock comes from net scan_cover_clock", ["scan_cover_clock"],
                new_cell("AND2x2_ASAP7_75t_R", "scan_cover_clock_and", [("A", "clk"), ("B", "test_mode"),
                                                                        ("Y", "scan_cover_clock")]),
                first_clock="scan_cover_clock", second_clock="scan_cover_clock")

    # One asynchronous flop feeding logic
    lone = (new_cell(TIE_HIGH, "scan_cover_tie", [("H", "scan_cover_high")])
            + new_cell(ASYNC_FLOP, "scan_cover_flop_a", [("CLK", "clk"), ("D", "scan_cover_high"),
                                                         ("QN", "scan_cover_a_n"), ("RESETN", "rst_n"),
                                                         ("SETN", "1'b1")])
            + new_cell("AND2x2_ASAP7_75t_R", "scan_cover_fanout", [("A", "scan_cover_a_n"), ("B", "link_valid"),
                                                                   ("Y", "scan_cover_fanout_y")]))
    write("sync_lone", add(text, settings.level, ["scan_cover_high", "scan_cover_a_n", "scan_cover_fanout_y"], lone),
          [f"  missing scan_cover_flop_a {ASYNC_FLOP}: in no synchronizer: its output reaches the D of 0 registers, "
           f"and its D comes from scan_cover_tie/H ({TIE_HIGH})"])

    # The good netlist's spare flops, each listed with its island's tie cell
    ties = {}
    for master, name, pins in module.instances:
        for pin in ("H", "L"):
            if re.match(r"TIE(HI|LO)", master) and pin_net(pins, pin, module):
                ties[pin_net(pins, pin, module)] = (name, master)
    spares = [(name, master, pins) for master, name, pins in module.instances
              if re.fullmatch(r"spare_\d+_flop_\d+", display(name))]
    if len(spares) < 3:
        raise SystemExit("scan_cover_cases: fewer than three spare flops in the netlist")
    expected = [f"spares: {len(spares)}"]
    for name, master, pins in spares[:2]:
        nets = {pin_net(pins, pin, module) for pin in ("CLK", "D", "SE", "SI")}
        if len(nets) != 1 or next(iter(nets)) not in ties:
            raise SystemExit(f"scan_cover_cases: {name} is not tied off by one tie cell")
        net = nets.pop()
        expected.append(f"  spare {display(name)} {master}: CLK D SE SI on {display(net)} "
                        f"({display(ties[net][0])} {ties[net][1]}), output open")
    write("spare_listed", None, expected)

    # A spare flop's data input moved onto a design net, the output of a flop on a chain
    spare, master, pins = spares[0]
    write("spare_untied", reconnect(text, spare, "D", connection(text, stage(traced, *CUT)[1], "QN")),
          [f"  missing {display(spare)} {master}: named as a spare, not tied off"])

    # The same spare flop listed as used by a metal-only change, with its reason, and the same netlist with a
    # used-spares file that the check cannot read
    untied = reconnect(text, spare, "D", connection(text, stage(traced, *CUT)[1], "QN"))
    reason = "D from a chain flop, a register of a metal-only fix"
    (out / "spare_used_listed.used").write_text(
        "# Used spares of the scan-cover case spare_used_listed\n"
        f"{settings.level} {display(spare)} {reason}\n"
        f"rxu_desc {display(spare)} another level's entry, which the lane's check passes over\n")
    write("spare_used_listed", untied, [f"  used spare {display(spare)} {master}: {reason}"])
    (out / "spare_used_bad_line.used").write_text(f"{settings.level} {display(spare)}\n")
    write("spare_used_bad_line", untied, [])

    # A spare flop's inputs on the tie cell of another island
    island = pin_net(pins, "CLK", module)
    other = next((net for net in ties if net != island and re.fullmatch(r"spare_\d+_low", display(net))), None)
    if other is None:
        raise SystemExit("scan_cover_cases: no second island's tie net")
    moved = text
    for pin in ("CLK", "D", "SE", "SI"):
        moved = reconnect(moved, spare, pin, other)
    driver = f"{display(ties[other][0])}/L ({ties[other][1]})"
    write("spare_other_tie", moved,
          [f"  not tied off {display(spare)} {master}: "
           + "; ".join(f"{pin} on {display(other)}, driven by {driver}, not the island's tie cell"
                       for pin in ("CLK", "D", "SE", "SI"))])

    # A spare flop's output taken by a buffer, and a spare flop swapped for a flop without scan pins
    _, end = instance(text, spare)
    loaded = text[:end - 1] + ",\n    .QN(scan_cover_spare_qn))" + text[end:]
    write("spare_loaded", add(loaded, settings.level, ["scan_cover_spare_qn", "scan_cover_spare_y"],
                              new_cell("BUFx2_ASAP7_75t_R", "scan_cover_spare_load",
                                       [("A", "scan_cover_spare_qn"), ("Y", "scan_cover_spare_y")])),
          [f"  not tied off {display(spare)} {master}: QN drives scan_cover_spare_load/A (BUFx2_ASAP7_75t_R)"])
    spare, master, pins = spares[1]
    start, end = instance(text, spare)
    start = text.rindex("\n", 0, start) + 1
    tie = pin_net(pins, "CLK", module)
    plain = new_cell(PLAIN_FLOP, spare, [("CLK", tie), ("D", tie)])
    write("spare_plain_flop", text[:start] + plain.rstrip("\n") + text[end + 1:],
          [f"  not tied off {display(spare)} {PLAIN_FLOP}: {PLAIN_FLOP} is no scan flop"])

    # A spare flop taken into use and spliced into a chain, as a metal-only change does, counts as a chain flop
    spare, master, pins = spares[2]
    chain, position = SPARE_SPLICED
    _, flop, following = stage(traced, chain, position)
    spliced = text
    for pin, net in (("CLK", "clk"), ("D", connection(text, stage(traced, *CUT)[1], "QN")), ("SE", "scan_en"),
                     ("SI", connection(text, flop, "QN"))):
        spliced = reconnect(spliced, spare, pin, net)
    _, end = instance(spliced, spare)
    spliced = spliced[:end - 1] + ",\n    .QN(scan_cover_spare_qn))" + spliced[end:]
    spliced = reconnect(spliced, following, "SI", "scan_cover_spare_qn")
    total = sum(entry["length"] for entry in read_chains(settings.chains))
    write("spare_spliced", add(spliced, settings.level, ["scan_cover_spare_qn"], ""),
          [f"on chains: {total + 1}", f"spares: {len(spares) - 1}"])
    (out / "spare_spliced.chains").write_text(lengthened(chains, chain))

    # One flop of a chain clocked from another input
    chain, position = SECOND_CLOCK
    _, flop, _ = stage(traced, chain, position)
    write("second_clock", reconnect(text, flop, "CLK", "link_valid"), [])

    # A netlist cut off in the middle of a cell
    (out / "truncated.v").write_text(text[:instance(text, flop)[1] - 10])

    # Chain lists with a line cut short, and with a chain over the length limit
    (out / "unparsed.chains").write_text(chains + "chain 99 clock clk edge SDFH\n")
    (out / "over_length.chains").write_text(re.sub(r"^(chain 0 .* length )\d+$", r"\g<1>401", chains, flags=re.M))


if __name__ == "__main__":
    main()
