# Fault case for scan_shift: chain 1 broken, and chains 4 and 6 crossed by two swapped flops (openroad -python)
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()


def next_flop(net):
    # scan input on the net, or behind one repeater
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI":
            return iterm.getInst()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isOutputSignal() and inst.getMaster().getName().startswith(("BUF", "INV")):
            return next_flop(inst.getFirstOutput().getNet())
    sys.exit(f"no scan flop behind {net.getName()}")


def flop_on_chain(chain, position):
    flop = next_flop(block.findBTerm(f"scan_in[{chain}]").getNet())
    for _ in range(position):
        flop = next_flop(flop.findITerm("QN").getNet())
    return flop


# chain 1 loses the scan input of its sixth flop
flop_on_chain(1, 5).findITerm("SI").disconnect()

# The 11th flop of chain 4 and the 21st of chain 6 take each other's scan input.
first = flop_on_chain(4, 10).findITerm("SI")
second = flop_on_chain(6, 20).findITerm("SI")
first_net = first.getNet()
second_net = second.getNet()
first.disconnect()
second.disconnect()
first.connect(second_net)
second.connect(first_net)

odb.write_db(database, target)
