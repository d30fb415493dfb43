"""Usage: openroad -python -exit tests/cases/spare_faults.py IN.odb OUT.odb missing|wired"""
import sys

import odb

database = odb.dbDatabase.create()
database = odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# One group taken out whole
if sys.argv[3] == "missing":
    group = [inst for inst in block.getInsts() if inst.getName().startswith("spare_g33_")]
    # dont_touch on an instance or on a net it is on stops its removal
    for inst in group:
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                iterm.getNet().setDoNotTouch(False)
    for inst in group:
        odb.dbInst_destroy(inst)

# A spare inverter's input moved from its tie to a register output
elif sys.argv[3] == "wired":
    inverter = block.findInst("spare_g00_inv_0")
    register = next(inst for inst in block.getInsts()
                    if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_"))
    inverter.setDoNotTouch(False)
    pin = inverter.findITerm("A")
    pin.getNet().setDoNotTouch(False)
    pin.disconnect()
    pin.connect(register.findITerm("QN").getNet())
else:
    sys.exit(f"unknown fault {sys.argv[3]}")

odb.write_db(database, sys.argv[2])
