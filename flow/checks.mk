# Scan shift and four-state reset simulations of the final netlists

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
CHECK_OUT ?= build/check
QUAD_NETLIST ?= build/aff_quad/results/asap7/aff_quad/eco/6_final.v
TOP_NETLIST ?= build/aff_top/results/asap7/aff_top/eco/6_final.v
GATE_SIM = FLOW_HOME=$(FLOW_HOME) $(PYTHON)

.PHONY: scan-shift-quad scan-shift-top xcheck-quad xcheck-top

scan-shift-quad:
	$(GATE_SIM) flow/scripts/scan_shift.py --level quad --netlist $(QUAD_NETLIST) \
		--out $(CHECK_OUT)/scan_shift_quad

xcheck-quad:
	$(GATE_SIM) flow/scripts/xcheck.py --level quad --netlist $(QUAD_NETLIST) \
		--out $(CHECK_OUT)/xcheck_quad

# The top's netlist holds the quadrants as macros, so its runs read QUAD_NETLIST too
scan-shift-top:
	$(GATE_SIM) flow/scripts/scan_shift.py --level top --netlist $(TOP_NETLIST) \
		--quad-netlist $(QUAD_NETLIST) --out $(CHECK_OUT)/scan_shift_top

xcheck-top:
	$(GATE_SIM) flow/scripts/xcheck.py --level top --netlist $(TOP_NETLIST) \
		--quad-netlist $(QUAD_NETLIST) --out $(CHECK_OUT)/xcheck_top
