# ------------------------------------------------------------------------------
# scan_report.py  Scan chain lengths and balance of a stitched database
# ------------------------------------------------------------------------------

import re
import sys

import odb

CHAINS = 8
BALANCE = 1
SCAN_CLOCKS = ("clk", "spi_sck")
TAP = re.compile(r"^u_core\.u_tap\.")
FIRST_STAGE = re.compile(r"^u_core\..*\.stage1(_port)?(\$|$)")


def master(inst):
    return inst.getMaster().getName()


def is_scan_flop(inst):
    return master(inst).startswith("sg13g2_sdf")


def is_latch(inst):
    return master(inst).startswith("sg13g2_dllrq")


# Buffers and the delay cells of hold repair both pass A to X
def is_buffer(inst):
    return master(inst).startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0 / um, (box.yMin() + box.yMax()) / 2.0 / um)


def port_pad(name):
    port = block.findBTerm(name)
    if port is None:
        return None
    for iterm in port.getNet().getITerms():
        if master(iterm.getInst()).startswith("sg13g2_IOPad"):
            return iterm.getInst()
    return None


def pin_key(iterm):
    return (iterm.getInst().getName(), iterm.getMTerm().getName())


def net_name(iterm):
    net = iterm.getNet()
    return net.getName() if net else ""


# The net behind any buffers that repair put in front of it
def root(net):
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None or not is_buffer(driver.getInst()):
            return net
        net = driver.getInst().findITerm("A").getNet()
    return None


def clock_port(net):
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        name = master(inst)
        if name.startswith("sg13g2_IOPad"):
            return inst.findITerm("pad").getNet().getName()
        if is_buffer(inst) or name.startswith("sg13g2_inv_"):
            net = inst.findITerm("A").getNet()
        elif "lgcp" in name:
            net = inst.findITerm("CLK").getNet()
        else:
            return None
    return None


# Scan data pins reached from a net, through buffers
def scan_loads(net):
    loads = []
    pending = [net]
    while pending:
        for iterm in pending.pop().getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_buffer(inst) and pin == "A":
                pending.append(inst.findITerm("X").getNet())
            elif (is_scan_flop(inst) and pin == "SCD") or (is_latch(inst) and pin == "D"):
                loads.append(iterm)
            elif pin_key(iterm) in tail_pins:
                loads.append(iterm)
    return loads


# ==============================================================================
# Database
# ==============================================================================

failures = []
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
um = float(block.getDbUnitsPerMicron())

# Chain 2K runs from siteK_dq[0] to siteK_dq[2], chain 2K+1 from siteK_dq[1]
# to siteK_dq[3], and each ends on the A1 pin of the mux in front of its pad.
ends = {}
select_nets = set()
for chain in range(CHAINS):
    site, lane = divmod(chain, 2)
    inputs, outputs = f"site{site}_dq[{lane}]", f"site{site}_dq[{lane + 2}]"
    in_pad, out_pad = port_pad(inputs), port_pad(outputs)
    if in_pad is None or out_pad is None:
        failures.append(f"chain {chain}: no pad on {inputs} or {outputs}")
        continue
    driver = out_pad.findITerm("c2p").getNet().getFirstOutput()
    if driver is None or not master(driver.getInst()).startswith("sg13g2_mux2"):
        failures.append(f"chain {chain}: {outputs} is not driven by a scan pad mux")
        continue
    mux = driver.getInst()
    ends[chain] = (inputs, outputs, in_pad, out_pad, mux.findITerm("A1"))
    select_nets.add(root(mux.findITerm("S").getNet()).getName())
tail_pins = {pin_key(end[4]): chain for chain, end in ends.items()}

if len(select_nets) != 1:
    failures.append(f"the scan pad muxes select on {len(select_nets)} nets")

# ==============================================================================
# Chains
# ==============================================================================

rows = []
chained = set()
for chain, (inputs, outputs, in_pad, out_pad, tail) in sorted(ends.items()):
    net = in_pad.findITerm("p2c").getNet()
    cells = []
    while True:
        loads = scan_loads(net)
        if len(loads) != 1:
            failures.append(f"chain {chain}: {len(loads)} scan loads after "
                            f"{cells[-1].getName() if cells else inputs}")
            break
        load = loads[0]
        if pin_key(load) in tail_pins:
            if tail_pins[pin_key(load)] != chain:
                failures.append(f"chain {chain} ends at the output of chain {tail_pins[pin_key(load)]}")
            break
        inst = load.getInst()
        if inst.getName() in chained:
            failures.append(f"chain {chain}: {inst.getName()} is reached twice")
            break
        chained.add(inst.getName())
        cells.append(inst)
        net = inst.findITerm("Q").getNet()

    flops = [cell for cell in cells if is_scan_flop(cell)]
    latches = [cell for cell in cells if is_latch(cell)]
    domains = {flop.getName(): clock_port(flop.findITerm("CLK").getNet()) for flop in flops}

    for flop in flops:
        name = flop.getName()
        output = net_name(flop.findITerm("Q"))
        if domains[name] not in SCAN_CLOCKS:
            failures.append(f"chain {chain}: {name} is clocked from {domains[name]}")
        if TAP.search(name) or FIRST_STAGE.search(name) or FIRST_STAGE.search(output):
            failures.append(f"chain {chain}: {name} is a TAP register or synchronizer first stage")
        enable = root(flop.findITerm("SCE").getNet())
        if enable is None or enable.getName() not in select_nets:
            failures.append(f"chain {chain}: {name} does not shift on the gated scan enable")

    # A change of clock needs a lockup latch on the launching clock, held
    # out of reset by a tie cell.
    crossings = 0
    previous = None
    latch = None
    for cell in cells:
        if is_latch(cell):
            latch = cell
            continue
        if previous is not None and domains[cell.getName()] != domains[previous.getName()]:
            crossings += 1
            launch = domains[previous.getName()]
            if latch is None:
                failures.append(f"chain {chain}: no lockup latch from {previous.getName()} "
                                f"({launch}) to {cell.getName()}")
            else:
                gate = clock_port(latch.findITerm("GATE_N").getNet())
                reset = latch.findITerm("RESET_B").getNet().getFirstOutput()
                if gate != launch:
                    failures.append(f"chain {chain}: {latch.getName()} is gated by {gate}, not {launch}")
                if reset is None or "tiehi" not in master(reset.getInst()):
                    failures.append(f"chain {chain}: {latch.getName()} reset is not tied high")
        previous = cell
        latch = None

    points = [centre(in_pad)] + [centre(cell) for cell in cells] + [centre(out_pad)]
    wire = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
    sck = sum(1 for domain in domains.values() if domain == "spi_sck")
    rows.append((chain, inputs, outputs, len(flops), sck, len(latches), crossings, wire))

# ==============================================================================
# Balance and coverage
# ==============================================================================

scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
orphans = [inst.getName() for inst in scan_flops if inst.getName() not in chained]
for name in orphans[:10]:
    failures.append(f"{name} is a scan flop on no chain")
if len(orphans) > 10:
    failures.append(f"{len(orphans) - 10} more scan flops on no chain")
plain_flops = sum(1 for inst in block.getInsts() if master(inst).startswith("sg13g2_df"))

lengths = [row[3] for row in rows]
if len(rows) != CHAINS:
    failures.append(f"{len(rows)} chains traced, {CHAINS} expected")
elif max(lengths) - min(lengths) > BALANCE:
    failures.append(f"chains differ by {max(lengths) - min(lengths)} flops, "
                    f"more than {BALANCE}")

# ==============================================================================
# Report
# ==============================================================================

print("Chain  Input         Output          Flops  SCK  Latches  Crossings  Wire (um)")
for chain, inputs, outputs, flops, sck, latches, crossings, wire in rows:
    print(f"{chain:<5}  {inputs:<12}  {outputs:<12}  {flops:>6}  {sck:>3}  {latches:>7}  "
          f"{crossings:>9}  {wire:>9.0f}")
if lengths:
    print(f"scan_report: {sum(lengths)} flops in {len(rows)} chains of {min(lengths)} to "
          f"{max(lengths)}, {sum(row[5] for row in rows)} lockup latches, "
          f"{plain_flops} flops left out of scan, {sum(row[7] for row in rows):.0f} um of chain")
for failure in failures:
    print(f"scan_report: FAIL {failure}")
print(f"scan_report: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
