# =============================================================================
# metal.mk : stages of the metal-only ECO of release 1.3
# =============================================================================

# Included by the Makefile, which sets METAL_RESULTS, METAL_ORFS,
# REL11_RESULTS and REL12_RESULTS. `make metal` runs these stages in turn
# when its inputs change; each stage can also be run alone.
METAL_WORK   = $(METAL_RESULTS)/metal_work
METAL_SCOPE := u_apb. u_cdc. u_regs.

.PHONY: metal-run metal-compare metal-apply metal-route metal-wires trace-metal bad-metal-patch
.PHONY: bad-metal-route metal-drc-seeds metal-drc-windows metal-clock-leaf

metal-run: metal-compare metal-apply metal-route metal-wires

# flow/eco/patch.py proves by SAT which register cones of the new
# synthesis differ from release 1.2's netlist, which is release 1.1's.
metal-compare:
	mkdir -p $(METAL_WORK)
	env ECO_COMPARE_ONLY=1 ECO_BASE_ODB=$(REL12_RESULTS)/6_final.odb \
	  ECO_OLD_NETLIST=$(REL11_RESULTS)/1_2_yosys.v ECO_NEW_NETLIST=$(METAL_RESULTS)/1_2_yosys.v \
	  ECO_REPORT=$(METAL_RESULTS)/6_metal_endpoints.txt ECO_WORK=$(METAL_WORK)/compare \
	  ECO_SCOPE='$(METAL_SCOPE)' \
	  $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/patch.py RUN_LOG_NAME_STEM=6_metal_compare

# The patch on spare cells, the new flop's clock and chain, and the list
# of the nets whose pins changed
metal-apply:
	env METAL_BASE_ODB=$(REL12_RESULTS)/6_final.odb \
	  METAL_OLD_NETLIST=$(REL11_RESULTS)/1_2_yosys.v METAL_NEW_NETLIST=$(METAL_RESULTS)/1_2_yosys.v \
	  METAL_ENDPOINTS=$(METAL_RESULTS)/6_metal_endpoints.txt \
	  METAL_BASE_CHAINS=$(REL12_RESULTS)/scan_chains.txt METAL_CHAINS=$(METAL_RESULTS)/scan_chains.txt \
	  METAL_PATCHED_ODB=$(METAL_RESULTS)/6_metal_patched.odb METAL_ROUTE_NETS=$(METAL_RESULTS)/6_metal_route_nets.txt \
	  METAL_USED=$(METAL_RESULTS)/used_spares.txt METAL_REPORT=$(METAL_RESULTS)/6_metal_patch.txt \
	  METAL_WORK=$(METAL_WORK)/apply \
	  $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/metal/apply.py RUN_LOG_NAME_STEM=6_metal_apply

# Only the changed nets are routed, and every other wire is held
metal-route:
	env METAL_PATCHED_ODB=$(METAL_RESULTS)/6_metal_patched.odb \
	  METAL_ROUTE_NETS=$(METAL_RESULTS)/6_metal_route_nets.txt \
	  METAL_ROUTED_ODB=$(METAL_RESULTS)/6_1_fill.odb METAL_WORK=$(METAL_WORK)/route \
	  $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/metal/route_held.tcl RUN_LOG_NAME_STEM=6_metal_route

# Every wire of release 1.2 but those of the changed nets is held: the
# comparison fails on any other change and names the layers with changed
# shapes, which are the masks that the release changes.
metal-wires:
	$(OPENROAD) -python -exit -no_splash flow/metal/wire_diff.py $(REL12_RESULTS)/6_final.odb \
	  $(METAL_RESULTS)/6_1_fill.odb $(METAL_RESULTS)/6_metal_wires.txt \
	  --held-except $(METAL_RESULTS)/6_metal_route_nets.txt --boxes $(METAL_RESULTS)/6_metal_boxes.txt

# The comparison must fail on a held wire moved: one path of the clk net
# shifted by 36 database units on a copy
bad-metal-route:
	mkdir -p $(CURDIR)/build/checks/bad/metal_route
	$(OPENROAD) -python -exit -no_splash flow/metal/move_wire.py $(METAL_RESULTS)/6_1_fill.odb \
	  $(CURDIR)/build/checks/bad/metal_route/held.odb clk 0 36
	! $(OPENROAD) -python -exit -no_splash flow/metal/wire_diff.py $(REL12_RESULTS)/6_final.odb \
	  $(CURDIR)/build/checks/bad/metal_route/held.odb $(CURDIR)/build/checks/bad/metal_route/wires.txt \
	  --held-except $(METAL_RESULTS)/6_metal_route_nets.txt
	grep 'FAIL held net clk changed' $(CURDIR)/build/checks/bad/metal_route/wires.txt

# Sign-off's DRC on four more seeds, and the windows that hold the ECO's
# changed shapes with the runs that judged them
METAL_DRC_SEEDS := 2 3 4 5
metal-drc-seeds:
	for seed in $(METAL_DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed --out build/signoff/drc_seed$$seed || exit 1; \
	done

metal-drc-windows:
	$(PYTHON_EXE) flow/metal/drc_windows.py --boxes $(METAL_RESULTS)/6_metal_boxes.txt \
	  --run default=build/signoff/rovuma_rast \
	  $(foreach seed,$(METAL_DRC_SEEDS),--run seed$(seed)=build/signoff/drc_seed$(seed)) \
	  --table $(METAL_RESULTS)/6_metal_drc_windows.txt --csv $(METAL_RESULTS)/6_metal_drc_windows.csv

# The clock leaf net that the new flop joined: latency at each sink and
# skew, per corner, on release 1.2 and on release 1.3 (flow's SPEF)
METAL_LEAF = $(shell sed -n 's/.*clock pin on leaf net \([^ ]*\) .*/\1/p' $(METAL_RESULTS)/6_metal_patch.txt)
metal-clock-leaf:
	test -n "$(METAL_LEAF)"
	env LEAF_ODB=$(REL12_RESULTS)/6_final.odb LEAF_SPEF=$(REL12_RESULTS)/6_final.spef LEAF_NET=$(METAL_LEAF) \
	  LEAF_SDC=$(CURDIR)/constraints/rovuma_rast_func.sdc LEAF_REPORT=$(METAL_RESULTS)/clock_leaf_before.txt \
	  $(TRACE_ORFS) FLOW_VARIANT=metal run RUN_SCRIPT=$(CURDIR)/flow/metal/clock_leaf.tcl RUN_LOG_NAME_STEM=clock_leaf_before
	env LEAF_ODB=$(METAL_RESULTS)/6_final.odb LEAF_SPEF=$(METAL_RESULTS)/6_final.spef LEAF_NET=$(METAL_LEAF) \
	  LEAF_SDC=$(CURDIR)/constraints/rovuma_rast_func.sdc LEAF_REPORT=$(METAL_RESULTS)/clock_leaf_after.txt \
	  $(TRACE_ORFS) FLOW_VARIANT=metal run RUN_SCRIPT=$(CURDIR)/flow/metal/clock_leaf.tcl RUN_LOG_NAME_STEM=clock_leaf_after

# Slack changes of the metal ECO in each mode, traced to the paths and the
# wires (flow/eco/trace_slack.tcl)
trace-metal:
	for mode in func shift; do \
	  env TRACE_BEFORE_ODB=$(REL12_RESULTS)/6_final.odb TRACE_BEFORE_SPEF=$(REL12_RESULTS)/6_final.spef \
	    TRACE_AFTER_ODB=$(METAL_RESULTS)/6_final.odb TRACE_AFTER_SPEF=$(METAL_RESULTS)/6_final.spef \
	    TRACE_SDC=$(CURDIR)/constraints/rovuma_rast_$$mode.sdc TRACE_SDC_LAST=1 \
	    TRACE_REPORT=$(METAL_RESULTS)/trace_slack_$$mode.txt \
	    $(TRACE_ORFS) FLOW_VARIANT=metal run RUN_SCRIPT=$(CURDIR)/flow/eco/trace_slack.tcl \
	    RUN_LOG_NAME_STEM=trace_slack_$$mode || exit 1; \
	done

# The patch's own proof must fail on a spoiled mapping: the first NAND2 of
# the mapped patch turned into a NOR2, in a work folder of its own
bad-metal-patch:
	mkdir -p $(CURDIR)/build/checks/bad/metal_patch
	! env METAL_SPOIL=1 METAL_BASE_ODB=$(REL12_RESULTS)/6_final.odb \
	  METAL_OLD_NETLIST=$(REL11_RESULTS)/1_2_yosys.v METAL_NEW_NETLIST=$(METAL_RESULTS)/1_2_yosys.v \
	  METAL_ENDPOINTS=$(METAL_RESULTS)/6_metal_endpoints.txt \
	  METAL_BASE_CHAINS=$(REL12_RESULTS)/scan_chains.txt METAL_CHAINS=$(CURDIR)/build/checks/bad/metal_patch/scan_chains.txt \
	  METAL_PATCHED_ODB=$(CURDIR)/build/checks/bad/metal_patch/patched.odb \
	  METAL_ROUTE_NETS=$(CURDIR)/build/checks/bad/metal_patch/route_nets.txt \
	  METAL_USED=$(CURDIR)/build/checks/bad/metal_patch/used_spares.txt \
	  METAL_REPORT=$(CURDIR)/build/checks/bad/metal_patch/patch.txt \
	  METAL_WORK=$(CURDIR)/build/checks/bad/metal_patch/work \
	  $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/metal/apply.py RUN_LOG_NAME_STEM=bad_metal_patch \
	  >$(CURDIR)/build/checks/bad/metal_patch/apply.log 2>&1
	grep 'is not proven equal to the new cone' $(CURDIR)/build/checks/bad/metal_patch/apply.log
