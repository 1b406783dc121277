import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netlist

SCAN_CLOCK = {"nrb_chan": "core_clk", "nrb_top": "scan_clk"}
TRAILER = 32                            # shifts beyond twice the longest chain
HALF_PERIOD_NS = 5.0                    # scan_clk at 100 MHz


# CHAIN TRACE
# Walks back from a scan output through flops (SI), lockup latches (D),
# buffers and inverters, and through hardened partitions by their own chains.
def trace(modules, module, net, chains_below):
    flops = 0
    inversions = 0
    latches = 0
    for _ in range(1000000):
        base, _, _ = net.partition("[")
        if base in module.ports and module.ports[base][0] == "input":
            return {"source": net, "flops": flops, "inversions": inversions, "latches": latches}
        if net not in module.drivers:
            raise ValueError(f"{module.name}: scan path stops at undriven net {net}")
        instance, pin = module.drivers[net]
        cell = module.instances[instance][0]
        bits = module.bits[instance]
        if cell.startswith("SDFH") and pin == "QN":
            flops += 1
            inversions += 1
            net = bits["SI"]
        elif cell.startswith("DLL") and pin == "Q":
            latches += 1
            net = bits["D"]
        elif cell.startswith(("BUF", "HB")):
            net = bits["A"]
        elif cell.startswith(("INV", "CKINVDC")):
            inversions += 1
            net = bits["A"]
        elif cell in modules:
            below = chains_below(cell, pin)
            flops += below["flops"]
            inversions += below["inversions"]
            latches += below["latches"]
            net = bits[below["source"]]
        else:
            raise ValueError(f"{module.name}: scan path from {net} passes through {cell} {instance}/{pin}")
    raise ValueError(f"{module.name}: scan path from {net} does not end")


def trace_level(modules, level):
    cache = {}

    def chains_below(cell, port):
        key = (cell, port)
        if key not in cache:
            cache[key] = trace(modules, modules[cell], port, chains_below)
        return cache[key]

    top = modules[level]
    msb, lsb = top.ports["scan_out"][1]
    chains = []
    for index in range(min(msb, lsb), max(msb, lsb) + 1):
        chain = trace(modules, top, f"scan_out[{index}]", chains_below)
        chain["index"] = index
        match = re.fullmatch(r"scan_in\[(\d+)\]", chain["source"])
        if not match:
            raise ValueError(f"chain to scan_out[{index}] starts at {chain['source']}")
        chain["input"] = int(match.group(1))
        chains.append(chain)
    return chains


# TESTBENCH
def port_declarations(module, clock):
    lines = []
    connections = []
    for name, (direction, width) in module.ports.items():
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            lines.append(f"    logic {range_text}{name};")
        else:
            lines.append(f"    wire {range_text}{name};")
        connections.append(f"        .{name} ({name})")
    tied = [name for name, (direction, _) in module.ports.items()
            if direction == "input" and name not in (clock, "scan_mode", "scan_en", "scan_in")]
    return lines, connections, tied


def write_testbench(path, module, clock, chains):
    longest = max(chain["flops"] for chain in chains)
    shifts = 2 * longest + TRAILER
    declarations, connections, tied = port_declarations(module, clock)
    lengths = ", ".join(str(chain["flops"]) for chain in chains)
    parities = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    inputs = ", ".join(str(chain["input"]) for chain in chains)
    outputs = ", ".join(str(chain["index"]) for chain in chains)
    count = len(chains)
    text = f"""`timescale 1ns/10ps
module scan_shift_tb;

{chr(10).join(declarations)}

    {module.name} dut (
{(","+chr(10)).join(connections)}
    );

    localparam int CHAINS = {count};
    localparam int SHIFTS = {shifts};
    localparam int LENGTH [CHAINS] = '{{{lengths}}};
    localparam bit PARITY [CHAINS] = '{{{parities}}};
    localparam int IN_BIT [CHAINS] = '{{{inputs}}};
    localparam int OUT_BIT [CHAINS] = '{{{outputs}}};

    bit pattern [CHAINS][SHIFTS];
    int errors [CHAINS];
    int unknown [CHAINS];

    initial begin
        bit [31:0] lfsr;
        int failed;

        // PATTERNS
        for (int c = 0; c < CHAINS; c++) begin
            lfsr = 32'h1234_5678 ^ (c * 32'h9e37_79b9);
            for (int n = 0; n < SHIFTS; n++) begin
                lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
                pattern[c][n] = lfsr[0];
            end
            errors[c] = 0;
            unknown[c] = 0;
        end

        // SHIFT MODE
{chr(10).join(f"        {name} = '0;" for name in tied)}
        {clock} = 1'b0;
        scan_mode = 1'b1;
        scan_en = 1'b1;
        scan_in = '0;

        // SHIFT AND COMPARE
        // Data is driven and compared at the falling edge of the scan clock.
        for (int n = 0; n < SHIFTS; n++) begin
            for (int c = 0; c < CHAINS; c++) begin
                scan_in[IN_BIT[c]] = pattern[c][n];
            end
            #{HALF_PERIOD_NS} {clock} = 1'b1;
            #{HALF_PERIOD_NS} {clock} = 1'b0;
            for (int c = 0; c < CHAINS; c++) begin
                if (n >= LENGTH[c] - 1) begin
                    if ($isunknown(scan_out[OUT_BIT[c]])) begin
                        unknown[c]++;
                    end else if (scan_out[OUT_BIT[c]] !== (pattern[c][n - LENGTH[c] + 1] ^ PARITY[c])) begin
                        errors[c]++;
                    end
                end
            end
        end

        // RESULTS
        failed = 0;
        for (int c = 0; c < CHAINS; c++) begin
            $display("chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, %0d compared, %0d wrong, %0d unknown",
                     c, IN_BIT[c], OUT_BIT[c], LENGTH[c], SHIFTS - LENGTH[c] + 1, errors[c], unknown[c]);
            if (errors[c] != 0 || unknown[c] != 0) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
        end else begin
            $display("scan shift: all %0d chains pass", CHAINS);
        end
        $finish;
    end

endmodule
"""
    Path(path).write_text(text)


def main():
    level = sys.argv[1]
    simulate = os.environ.get("SIMULATE")
    if not simulate:
        sys.exit("scan_shift: SIMULATE is not set (the simulator command from the make include)")
    work = Path(f"build/scan_shift/{level}")
    work.mkdir(parents=True, exist_ok=True)

    # NETLISTS
    # A netlist named on the command line replaces the level's latest one.
    files = [Path(sys.argv[2]) if len(sys.argv) > 2 else netlist.latest_netlist(level)]
    if level == "nrb_top":
        files.append(Path(sys.argv[3]) if len(sys.argv) > 3 else netlist.latest_netlist("nrb_chan"))
    modules = {}
    for path in reversed(files):
        modules.update(netlist.read_netlist(path))
    for module in modules.values():
        netlist.index_drivers(module, modules)
    print(f"scan_shift {level}: " + ", ".join(str(path) for path in files))

    # CHAINS
    chains = trace_level(modules, level)
    for chain in chains:
        print(f"chain scan_in[{chain['input']}] -> scan_out[{chain['index']}]: {chain['flops']} flops, "
              f"{chain['latches']} lockup latches, {chain['inversions']} inversions")
        if chain["flops"] == 0:
            sys.exit(f"scan_shift: chain to scan_out[{chain['index']}] holds no flop")
        if chain["input"] != chain["index"]:
            sys.exit(f"scan_shift: scan_out[{chain['index']}] is fed from scan_in[{chain['input']}]")

    # SIMULATION
    testbench = work / "scan_shift_tb.sv"
    write_testbench(testbench, modules[level], SCAN_CLOCK[level], chains)
    sources = [str(path) for path in netlist.write_cell_models(work / "models")]
    sources += [str(path) for path in sorted(Path("sim").glob("fakeram*.v"))]
    sources += [str(path) for path in sorted(Path("sim").glob("fakeregfile*.v"))]
    sources += [str(path) for path in files] + [str(testbench)]
    (work / "files.f").write_text("\n".join(sources) + "\n")
    log = work / "simulation.log"
    with open(log, "w") as output:
        result = subprocess.run(simulate.split() + [str(work / "files.f"), "scan_shift_tb"],
                                stdout=output, stderr=subprocess.STDOUT)
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(("chain ", "scan shift")) or "rror" in line:
            print(line)
    passed = result.returncode == 0 and f"all {len(chains)} chains pass" in text
    print(f"scan_shift {level}: {'PASS' if passed else 'FAIL'} ({len(chains)} chains, log {log})")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
