# =============================================================================
# checks.mk : project checks, and the bad input each must fail on
# =============================================================================

# Included by the Makefile, which sets RESULTS and OPENROAD. After a
# metal-only ECO it also sets USED_SPARES, the list of the spares in use.
# While that is empty, every spare counts as unused.
CHECKS       := $(CURDIR)/build/checks
BAD          := $(CHECKS)/bad
PYTHON_EXE   ?= python3
FLOW_HOME    ?= /opt/orfs/flow
RUN_CHECK     = $(OPENROAD) -exit -no_init -no_splash

FLOORPLANNED  = $(RESULTS)/2_floorplan.odb
PLACED        = $(RESULTS)/3_3_place_gp.odb
FINAL         = $(RESULTS)/6_final.odb
CHAINS        = $(RESULTS)/scan_chains.txt

.PHONY: checks-placed checks-final checks-bad ci-four-state
.PHONY: check-floorplan check-keepout check-m7-share check-quiet-rail check-slvt-share
.PHONY: check-scan-shift check-scan-shift-placed check-four-state check-spares

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

checks-placed: check-floorplan check-scan-shift-placed check-four-state

checks-final: check-floorplan check-keepout check-m7-share check-quiet-rail check-slvt-share check-scan-shift
checks-final: check-spares check-four-state

# The four-state run needs only the RTL and takes seconds, so CI runs it too.
ci-four-state: check-four-state

check-floorplan:
	FLOORPLAN_ODB=$(FLOORPLANNED) PLACED_ODB=$(PLACED) SCAN_CHAINS=$(CHAINS) USED_SPARES=$(USED_SPARES) \
	  $(RUN_CHECK) checks/floorplan_check.tcl

check-keepout:
	ODB=$(FINAL) $(RUN_CHECK) checks/keepout_check.tcl

check-m7-share:
	ODB=$(FINAL) $(RUN_CHECK) checks/m7_share_check.tcl

check-quiet-rail:
	ODB=$(FINAL) $(RUN_CHECK) checks/quiet_rail_check.tcl

check-slvt-share:
	ODB=$(FINAL) $(RUN_CHECK) checks/slvt_share_check.tcl

check-scan-shift:
	ODB=$(FINAL) SCAN_CHAINS=$(CHAINS) USED_SPARES=$(USED_SPARES) WORK=$(CHECKS)/scan_shift \
	  $(RUN_CHECK) checks/scan_shift_sim.tcl

check-scan-shift-placed:
	ODB=$(PLACED) SCAN_CHAINS=$(CHAINS) USED_SPARES=$(USED_SPARES) WORK=$(CHECKS)/scan_shift_placed \
	  $(RUN_CHECK) checks/scan_shift_sim.tcl

check-four-state:
	$(PYTHON_EXE) checks/four_state_sim.py --work $(CHECKS)/four_state

check-spares:
	ODB=$(FINAL) SCAN_CHAINS=$(CHAINS) USED_SPARES=$(USED_SPARES) $(RUN_CHECK) checks/spare_check.tcl

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# Each target spoils one thing in a copy and succeeds only when the check
# fails on it.
checks-bad: bad-floorplan bad-keepout bad-m7-share bad-quiet-rail bad-slvt-share
checks-bad: bad-scan-chains bad-scan-shift bad-four-state bad-spares bad-core-size
.PHONY: bad-floorplan bad-keepout bad-m7-share bad-quiet-rail bad-slvt-share
.PHONY: bad-scan-chains bad-scan-shift bad-four-state bad-spares bad-core-size

$(BAD):
	mkdir -p $@

# The western feature macro turned so that its pins face west
bad-floorplan: | $(BAD)
	printf '%s\n' 'read_db $(PLACED)' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if { [[$$inst getMaster] getName] == "fakeram_256x128" && [$$inst getOrient] == "MY" } {' \
	  '    $$inst setPlacementStatus PLACED' \
	  '    $$inst setOrient R0' \
	  '  }' \
	  '}' \
	  'write_db $(BAD)/floorplan.odb' >$(BAD)/floorplan.tcl
	$(RUN_CHECK) $(BAD)/floorplan.tcl
	! FLOORPLAN_ODB=$(FLOORPLANNED) PLACED_ODB=$(BAD)/floorplan.odb SCAN_CHAINS=$(CHAINS) USED_SPARES=$(USED_SPARES) \
	  $(RUN_CHECK) checks/floorplan_check.tcl

# One logic cell moved to 1 um west of the sensor
bad-keepout: | $(BAD)
	printf '%s\n' 'read_db $(FINAL)' 'set block [ord::get_db_block]' \
	  'foreach inst [$$block getInsts] {' \
	  '  if { [[$$inst getMaster] getName] == "droop_sensor" } { set sensor [$$inst getBBox] }' \
	  '}' \
	  'foreach inst [$$block getInsts] {' \
	  '  if { [regexp {^(INV|BUF|NAND|NOR)} [[$$inst getMaster] getName]] } { break }' \
	  '}' \
	  '$$inst setLocation [expr { [$$sensor xMin] - [$$block getDbUnitsPerMicron] }] [$$sensor yMin]' \
	  'write_db $(BAD)/keepout.odb' >$(BAD)/keepout.tcl
	$(RUN_CHECK) $(BAD)/keepout.tcl
	! ODB=$(BAD)/keepout.odb $(RUN_CHECK) checks/keepout_check.tcl

# A VDD strap on the fourth M7 track, which is reserved
bad-m7-share: | $(BAD)
	printf '%s\n' 'read_db $(FINAL)' 'set block [ord::get_db_block]' \
	  'set dbu [$$block getDbUnitsPerMicron]' \
	  'set x [expr { [[$$block getDieArea] xMin] + round((0.016 + 3 * 0.064) * $$dbu) }]' \
	  'set swire [odb::dbSWire_create [$$block findNet VDD] ROUTED]' \
	  'odb::dbSBox_create $$swire [[ord::get_db_tech] findLayer M7] [expr { $$x - round(0.016 * $$dbu) }] 0 [expr { $$x + round(0.016 * $$dbu) }] [expr { 10 * $$dbu }] STRIPE' \
	  'write_db $(BAD)/m7_share.odb' >$(BAD)/m7_share.tcl
	$(RUN_CHECK) $(BAD)/m7_share.tcl
	! ODB=$(BAD)/m7_share.odb $(RUN_CHECK) checks/m7_share_check.tcl

# A VDD copy of one VDDA strap
bad-quiet-rail: | $(BAD)
	printf '%s\n' 'read_db $(FINAL)' 'set block [ord::get_db_block]' \
	  'foreach sbox [[lindex [[$$block findNet VDDA] getSWires] 0] getWires] {' \
	  '  if { ![$$sbox isVia] } { break }' \
	  '}' \
	  'set swire [odb::dbSWire_create [$$block findNet VDD] ROUTED]' \
	  'odb::dbSBox_create $$swire [$$sbox getTechLayer] [$$sbox xMin] [$$sbox yMin] [$$sbox xMax] [$$sbox yMax] STRIPE' \
	  'write_db $(BAD)/quiet_rail.odb' >$(BAD)/quiet_rail.tcl
	$(RUN_CHECK) $(BAD)/quiet_rail.tcl
	! ODB=$(BAD)/quiet_rail.odb $(RUN_CHECK) checks/quiet_rail_check.tcl

# Every cell with an SLVT twin swapped to it, but for the dont_touch
# spares, which odb refuses to swap
bad-slvt-share: | $(BAD)
	printf '%s\n' 'read_db $(FINAL)' \
	  'if { [[ord::get_db] findMaster INVx1_ASAP7_75t_SL] == "NULL" } {' \
	  '  read_lef -library $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef' \
	  '}' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if { ![$$inst isDoNotTouch] && [regexp {^(.*_ASAP7_75t_)(R|L)$$} [[$$inst getMaster] getName] -> base] } {' \
	  '    set twin [[ord::get_db] findMaster $${base}SL]' \
	  '    if { $$twin != "NULL" } { $$inst swapMaster $$twin }' \
	  '  }' \
	  '}' \
	  'write_db $(BAD)/slvt_share.odb' >$(BAD)/slvt_share.tcl
	$(RUN_CHECK) $(BAD)/slvt_share.tcl
	! ODB=$(BAD)/slvt_share.odb $(RUN_CHECK) checks/slvt_share_check.tcl

# Two flops of chain 0 listed on chain 1, which leaves the clk chains at
# least three flops apart
bad-scan-chains: | $(BAD)
	awk '$$1 == "chain" && $$2 == 0 { $$4 -= 2; print; getline first; getline second; next } \
	  $$1 == "chain" && $$2 == 1 { $$4 += 2; print; print first; print second; next } { print }' \
	  $(CHAINS) >$(BAD)/scan_chains.txt
	! FLOORPLAN_ODB=$(FLOORPLANNED) PLACED_ODB=$(PLACED) SCAN_CHAINS=$(BAD)/scan_chains.txt USED_SPARES=$(USED_SPARES) \
	  $(RUN_CHECK) checks/floorplan_check.tcl >$(BAD)/scan_chains.log
	grep '^FAIL  scan_chain_length 1 ' $(BAD)/scan_chains.log

# Chain 3 listed one flop short
bad-scan-shift: | $(BAD)
	awk '$$1 == "chain" && $$2 == 3 { $$4 = $$4 - 1 } { print }' $(CHAINS) >$(BAD)/scan_chains.txt
	! ODB=$(PLACED) SCAN_CHAINS=$(BAD)/scan_chains.txt USED_SPARES=$(USED_SPARES) WORK=$(BAD)/scan_shift \
	  $(RUN_CHECK) checks/scan_shift_sim.tcl

# The drain's buffer-full flags left out of reset, so px_valid comes from
# flops that stay unknown
bad-four-state: | $(BAD)
	mkdir -p $(BAD)/four_state
	sed "/^ *buffer_full *<= *2'b00;/d" rtl/rast_drain.sv >$(BAD)/four_state/rast_drain.sv
	! cmp -s rtl/rast_drain.sv $(BAD)/four_state/rast_drain.sv
	! $(PYTHON_EXE) checks/four_state_sim.py --work $(BAD)/four_state/run \
	  --replace $(BAD)/four_state/rast_drain.sv >$(BAD)/four_state.log
	grep '^FAIL  px_valid ' $(BAD)/four_state.log

# Four copies, one fault each. Cluster 39, in the open east half, is
# removed with its tie net. One input of an unused NAND2 is left open. A
# used spare is put back on its tie net, or with no list a spare that is
# still tied is listed. A gate's input is moved to the output of an unused
# buffer. The reach is a rule of the layout that adds the spares, so the
# first copy is checked without the list. The dont_touch flags of a cell
# and of its net are cleared for a change and set again.
bad-spares: | $(BAD)
	printf '%s\n' 'read_db $(FINAL)' 'set block [ord::get_db_block]' \
	  'set net [$$block findNet spare_39_low]' \
	  '$$net setDoNotTouch 0' \
	  'foreach inst [$$block getInsts] {' \
	  '  if { [string match spare_39_* [$$inst getName]] } {' \
	  '    $$inst setDoNotTouch 0' \
	  '    odb::dbInst_destroy $$inst' \
	  '  }' \
	  '}' \
	  'odb::dbNet_destroy $$net' \
	  'write_db $(BAD)/spare_cluster.odb' >$(BAD)/spare_cluster.tcl
	$(RUN_CHECK) $(BAD)/spare_cluster.tcl
	! ODB=$(BAD)/spare_cluster.odb SCAN_CHAINS=$(CHAINS) USED_SPARES= \
	  $(RUN_CHECK) checks/spare_check.tcl >$(BAD)/spare_cluster.log
	grep '^FAIL  spare_clusters ' $(BAD)/spare_cluster.log
	grep '^FAIL  spare_reach ' $(BAD)/spare_cluster.log
	printf '%s\n' 'read_db $(FINAL)' 'set block [ord::get_db_block]' \
	  'source checks/used_spares.tcl' \
	  'set used [used_spares_read]' \
	  'for { set index 5 } { [dict exists $$used spare_$${index}_nand20] } { incr index } {}' \
	  'set inst [$$block findInst spare_$${index}_nand20]' \
	  'set net [$$block findNet spare_$${index}_low]' \
	  '$$inst setDoNotTouch 0' \
	  '$$net setDoNotTouch 0' \
	  'foreach iterm [$$inst getITerms] {' \
	  '  if { [$$iterm isInputSignal] } { $$iterm disconnect; break }' \
	  '}' \
	  '$$inst setDoNotTouch 1' \
	  '$$net setDoNotTouch 1' \
	  'write_db $(BAD)/spare_input.odb' >$(BAD)/spare_input.tcl
	USED_SPARES=$(USED_SPARES) $(RUN_CHECK) $(BAD)/spare_input.tcl
	! ODB=$(BAD)/spare_input.odb SCAN_CHAINS=$(CHAINS) USED_SPARES=$(USED_SPARES) \
	  $(RUN_CHECK) checks/spare_check.tcl >$(BAD)/spare_input.log
	grep '^FAIL  spare_inputs_tied ' $(BAD)/spare_input.log
	printf '%s\n' 'read_db $(FINAL)' 'set block [ord::get_db_block]' \
	  'source checks/used_spares.tcl' \
	  'set used [used_spares_read]' \
	  'set list [open $(BAD)/spare_retied.txt w]' \
	  'if { [dict size $$used] == 0 } {' \
	  '  puts $$list "spare_5_nand21 NAND2x1_ASAP7_75t_R 5 tied"' \
	  '}' \
	  'foreach name [lsort [dict keys $$used]] {' \
	  '  puts $$list "$$name [join [dict get $$used $$name]]"' \
	  '  regexp {^spare_(\d+)_} $$name -> index' \
	  '  set net [$$block findNet spare_$${index}_low]' \
	  '  if { ![info exists retied] && $$net != "NULL" } {' \
	  '    set retied [$$block findInst $$name]' \
	  '    $$retied setDoNotTouch 0' \
	  '    $$net setDoNotTouch 0' \
	  '    foreach iterm [$$retied getITerms] {' \
	  '      if { [$$iterm isInputSignal] } { $$iterm disconnect; $$iterm connect $$net }' \
	  '    }' \
	  '    $$net setDoNotTouch 1' \
	  '  }' \
	  '}' \
	  'close $$list' \
	  'write_db $(BAD)/spare_retied.odb' >$(BAD)/spare_retied.tcl
	USED_SPARES=$(USED_SPARES) $(RUN_CHECK) $(BAD)/spare_retied.tcl
	! ODB=$(BAD)/spare_retied.odb SCAN_CHAINS=$(CHAINS) USED_SPARES=$(BAD)/spare_retied.txt \
	  $(RUN_CHECK) checks/spare_check.tcl >$(BAD)/spare_retied.log
	grep '^FAIL  spare_used_logic ' $(BAD)/spare_retied.log
	printf '%s\n' 'read_db $(FINAL)' 'set block [ord::get_db_block]' \
	  'source checks/used_spares.tcl' \
	  'set used [used_spares_read]' \
	  'for { set index 9 } { [dict exists $$used spare_$${index}_buf0] } { incr index } {}' \
	  'set spare [$$block findInst spare_$${index}_buf0]' \
	  'foreach inst [$$block getInsts] {' \
	  '  if { ![string match spare_* [$$inst getName]] && ![$$inst isDoNotTouch] && [regexp {^NAND2x} [[$$inst getMaster] getName]] } { break }' \
	  '}' \
	  'set pin [$$inst findITerm A]' \
	  'set net [odb::dbNet_create $$block spare_$${index}_load]' \
	  '$$pin disconnect' \
	  '$$pin connect $$net' \
	  '$$spare setDoNotTouch 0' \
	  '[$$spare findITerm Y] connect $$net' \
	  '$$spare setDoNotTouch 1' \
	  'write_db $(BAD)/spare_load.odb' >$(BAD)/spare_load.tcl
	USED_SPARES=$(USED_SPARES) $(RUN_CHECK) $(BAD)/spare_load.tcl
	! ODB=$(BAD)/spare_load.odb SCAN_CHAINS=$(CHAINS) USED_SPARES=$(USED_SPARES) \
	  $(RUN_CHECK) checks/spare_check.tcl >$(BAD)/spare_load.log
	grep '^FAIL  spare_outputs_open ' $(BAD)/spare_load.log

# The outline's core 5 % smaller each way, on a copy of the synthesized
# netlist so that the flow's core_size.txt stands. Every variant built in
# this tree, the metal ECO's included, has a synthesis of its own.
SYNTHESIZED = $(RESULTS)/1_synth.odb

bad-core-size: | $(BAD)
	mkdir -p $(BAD)/core_size
	cp $(SYNTHESIZED) $(BAD)/core_size/
	awk '$$1 == "export" && $$2 == "CORE_AREA" { $$6 = $$4 + 0.95 * ($$6 - $$4); $$7 = $$5 + 0.95 * ($$7 - $$5) } { print }' \
	  flow/outline.mk >$(BAD)/core_size/outline.mk
	! RESULTS_DIR=$(BAD)/core_size OUTLINE=$(BAD)/core_size/outline.mk TAP_CELL_NAME=TAPCELL_ASAP7_75t_L \
	  $(RUN_CHECK) flow/core_size.tcl >$(BAD)/core_size/core_size.log 2>&1
	grep 'FLW-0969' $(BAD)/core_size/core_size.log
