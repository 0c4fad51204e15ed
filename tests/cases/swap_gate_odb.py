"""Copy of a routed database with the driver of one net given another function, an input on which b0_nets.py
must fail. Run with openroad -python."""

import argparse

import odb

# Cells with the same pins and another function
OTHER = {"AND2": "OR2", "OR2": "AND2", "AND3": "OR3", "OR3": "AND3", "NAND2": "NOR2", "NOR2": "NAND2", "AO21": "OA21", "OA21": "AO21",
         "AO22": "OA22", "OA22": "AO22", "AOI21": "OAI21", "OAI21": "AOI21", "AOI22": "OAI22", "OAI22": "AOI22"}

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--net", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
net = block.findNet(args.net)
if net is None:
    raise SystemExit(f"no net {args.net}")
driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
if driver is None:
    raise SystemExit(f"{args.net} has no driving cell")
master = driver.getMaster().getName()
kind, size, rest = master.partition("x")
if kind not in OTHER:
    raise SystemExit(f"{master} drives {args.net}, and it has no counterpart here")
other = database.findMaster(f"{OTHER[kind]}x{rest}")
if other is None:
    raise SystemExit(f"no cell {OTHER[kind]}x{rest} for {master}")
driver.swapMaster(other)
odb.write_db(database, args.out)
print(f"{driver.getName()}: {master} became {other.getName()} in {args.out}")
