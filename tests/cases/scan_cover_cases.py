"""Write the scan coverage check's test inputs from a level's good netlist and chain list."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import parse_netlist, trace_chains, read_chains  # noqa: E402

CUT = (3, 100)
BYPASS = (7, 200)
SYNC_ON_CHAIN = (11, 50)
SECOND_CLOCK = (13, 10)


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


def stage(traced, chain, position):
    order = traced[chain]["order"]
    if traced[chain]["problem"] or not 1 < position < len(order):
        raise SystemExit(f"scan_cover_cases: chain {chain} has no stage {position} to use")
    return order[position - 2], order[position - 1], order[position]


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
    module = parse_netlist(settings.netlist)[settings.level]
    indices = [chain["index"] for chain in read_chains(settings.chains)]
    traced = trace_chains(module, "scan_in", "scan_out", indices)
    cells = {name: cell for cell, name, pins in module.instances}

    def write(case, netlist, expected):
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

    # A synchronizer whose flop was made a scan flop and stitched between two stages
    chain, position = SYNC_ON_CHAIN
    _, flop, following = stage(traced, chain, position)
    scan_out = connection(text, flop, "QN")
    synchronizer = ("module rxu_sync (clk,\n    scan_en,\n    scan_in,\n    async_in,\n    sync_out);\n"
                    " input clk;\n input scan_en;\n input scan_in;\n input async_in;\n output sync_out;\n\n"
                    " SDFHx1_ASAP7_75t_R stage1 (.CLK(clk),\n    .D(async_in),\n    .QN(sync_out),\n"
                    "    .SE(scan_en),\n    .SI(scan_in));\nendmodule\n")
    netlist = add(reconnect(text, following, "SI", "scan_cover_sync_out"), settings.level, ["scan_cover_sync_out"],
                  f" rxu_sync u_scan_cover_sync (.clk(clk),\n    .scan_en(scan_en),\n    .scan_in({scan_out}),\n"
                  f"    .async_in(link_valid),\n    .sync_out(scan_cover_sync_out));\n", "\n" + synchronizer)
    write("sync_on_chain", netlist,
          [f"  on chain {chain}: u_scan_cover_sync/stage1 SDFHx1_ASAP7_75t_R in u_scan_cover_sync (module rxu_sync)"])

    # A two-flop synchronizer off the chains, which must pass with both flops excluded
    synchronizer = ("module rxu_sync (clk,\n    rst_n,\n    async_in,\n    sync_out);\n"
                    " input clk;\n input rst_n;\n input async_in;\n output sync_out;\n wire stage1_n;\n wire stage1;\n"
                    " wire stage2_n;\n\n"
                    " DFFASRHQNx1_ASAP7_75t_R stage1_reg (.CLK(clk),\n    .D(async_in),\n    .QN(stage1_n),\n"
                    "    .RESETN(rst_n),\n    .SETN(1'b1));\n"
                    " INVx1_ASAP7_75t_R stage1_inv (.A(stage1_n),\n    .Y(stage1));\n"
                    " DFFASRHQNx1_ASAP7_75t_R stage2_reg (.CLK(clk),\n    .D(stage1),\n    .QN(stage2_n),\n"
                    "    .RESETN(rst_n),\n    .SETN(1'b1));\n"
                    " INVx1_ASAP7_75t_R stage2_inv (.A(stage2_n),\n    .Y(sync_out));\nendmodule\n")
    netlist = add(text, settings.level, ["scan_cover_sync_out"],
                  " rxu_sync u_scan_cover_sync (.clk(clk),\n    .rst_n(rst_n),\n    .async_in(link_valid),\n"
                  "    .sync_out(scan_cover_sync_out));\n", "\n" + synchronizer)
    write("sync_off_chain", netlist,
          [f"  excluded u_scan_cover_sync/{name} DFFASRHQNx1_ASAP7_75t_R in u_scan_cover_sync "
           "(module rxu_sync, excluded as rxu_sync)" for name in ("stage1_reg", "stage2_reg")])

    # One flop of a chain clocked from another input
    chain, position = SECOND_CLOCK
    _, flop, _ = stage(traced, chain, position)
    write("second_clock", reconnect(text, flop, "CLK", "link_valid"), [])

    # A netlist cut off in the middle of a cell
    (out / "truncated.v").write_text(text[:instance(text, flop)[1] - 10])

    # Chain lists with a line cut short, and with a chain over the length limit
    chains = Path(settings.chains).read_text()
    (out / "unparsed.chains").write_text(chains + "chain 99 clock clk edge SDFH\n")
    (out / "over_length.chains").write_text(re.sub(r"^(chain 0 .* length )\d+$", r"\g<1>401", chains, flags=re.M))


if __name__ == "__main__":
    main()
