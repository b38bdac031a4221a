# ------------------------------------------------------------------------------
# chain_order.py  Flop order of every scan chain in a database
# ------------------------------------------------------------------------------

import sys

import odb

CHAINS = 8


def master(inst):
    return inst.getMaster().getName()


def is_buffer(inst):
    return master(inst).startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def pad_of(port_name):
    port = block.findBTerm(port_name)
    if port is None:
        return None
    for iterm in port.getNet().getITerms():
        if master(iterm.getInst()).startswith("sg13g2_IOPad"):
            return iterm.getInst()
    return None


# The next scan data pin after a net, through buffers
def scan_loads(net):
    loads = []
    pending = [net]
    while pending:
        for iterm in pending.pop().getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_buffer(inst) and pin == "A":
                pending.append(inst.findITerm("X").getNet())
            elif master(inst).startswith("sg13g2_sdf") and pin == "SCD":
                loads.append(iterm)
            elif master(inst).startswith("sg13g2_dllrq") and pin == "D":
                loads.append(iterm)
            elif pin == "A1" and inst.getName() in tails:
                loads.append(iterm)
    return loads


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# ==============================================================================
# Trace
# ==============================================================================

flop_count = sum(1 for inst in block.getInsts() if master(inst).startswith("sg13g2_sdf"))

# The mux in front of each scan output pad
tails = set()
for chain in range(CHAINS):
    site, lane = divmod(chain, 2)
    out_pad = pad_of(f"site{site}_dq[{lane + 2}]")
    if out_pad is not None:
        driver = out_pad.findITerm("c2p").getNet().getFirstOutput()
        if driver is not None:
            tails.add(driver.getInst().getName())

# Lockup latches are passed over, since they hold no bit of their own in a
# shift cycle. A chain ends on the A1 pin of the mux in front of its output pad.
failures = []
print("Chain  Position  Flop")
for chain in range(CHAINS):
    site, lane = divmod(chain, 2)
    in_pad = pad_of(f"site{site}_dq[{lane}]")
    if in_pad is None:
        failures.append(f"chain {chain}: no input pad")
        continue
    net = in_pad.findITerm("p2c").getNet()
    position = 0
    while True:
        loads = scan_loads(net)
        if len(loads) != 1:
            failures.append(f"chain {chain}: {len(loads)} scan loads after position {position}")
            break
        inst = loads[0].getInst()
        if inst.getName() in tails:
            break
        if master(inst).startswith("sg13g2_sdf"):
            # The database escapes the brackets that the netlist writes plainly
            name = inst.getName().replace("\\", "")
            print(f"{chain:<5}  {position:<8}  {name}")
            position += 1
        net = inst.findITerm("Q").getNet()
        if position > flop_count:
            failures.append(f"chain {chain}: loop")
            break

for failure in failures:
    print(f"chain_order: FAIL {failure}")
sys.exit(1 if failures else 0)
