# Ammolite-FDR build

# Stage environment
# The layout scripts in flow/ read these variables:
#   FLOW_NETLIST       synthesized netlist, read by the floorplan
#   FLOW_SDC           constraints of a layout session (the wide mode)
#   FLOW_IN_DB         database a stage starts from (empty: the previous stage's in FLOW_OUT_DIR)
#   FLOW_OUT_DIR       folder where each stage writes STAGE.odb and STAGE.def
#   FLOW_THREADS       threads of each run
#   FLOW_VT            threshold flavours, the first giving flops, taps and clock buffers
#   FLOW_CORNERS       corners of a layout session
#   FLOW_PLATFORM_DIR  ASAP7 platform folder
#   FLOW_CTS_ARGS      options of the tree builder (tools/tools.mk)
#   FLOW_CTS_HOLD_ARGS options of the tree stage's hold repair (tools/tools.mk)
#   FLOW_CTS_GATE_HOOK script that hands the register gates to the tree builder as leaves (tools/)
#   FLOW_STOP_AFTER    global_route: the routing stage ends after the global route
#   FLOW_OVERFLOW_LIMIT overflowing tracks of the first global route that the routing stage lets pass (0)
#   FLOW_MODE          mode of a hand-off or clock report session, whose constraints FLOW_SDC names
#   FLOW_HANDOFF_DIR   folder of the hand-off views
#   FLOW_READBACK_SDC  file that a hand-off session writes one-file constraints back into
#   FLOW_REPORT_DIR    folder of the clock report
#   FLOW_ECO_REPAIR_ARGS  options of the timing ECO's setup repair (tools/tools.mk)
#   FLOW_ROUTE_SETUP_ARGS, FLOW_ROUTE_HOLD_ARGS  options of the repairs at global route (tools/tools.mk)
#
# A stage is redone when the content of its inputs or its command changes, not their dates. Each stage has a
# content hash in build/stamps/STAGE.sha, which is rewritten only when it differs. Each make call writes the hash
# to a file of its own first, so that make calls can run side by side.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route finish gds handoff eco equiv routed-equiv early check placed-timing routed-check \
	clock-report ci signoff signoff-runs lock clean FORCE \
	switch-test four-state scan-shift routed-simulations picture congestion-picture spare-table

TOP := ammolite_fdr
CONFIG := signoff/$(TOP).toml
BUILD := build
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(BUILD)/equiv
FLOW_OUT_DIR := $(BUILD)/flow

all: place

# Sources
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDE := rtl
RTL_HEADERS := $(wildcard rtl/*.svh)
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

# Libraries
FLOW_HOME ?= /opt/orfs/flow
FLOW_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(FLOW_PLATFORM_DIR)/lib/NLDM
FLOW_VT := L R SL
FLOW_CORNERS := ss ff
vt_name = $(if $(filter SL,$(1)),SLVT,$(if $(filter L,$(1)),LVT,RVT))
cell_libs = $(foreach vt,$(FLOW_VT),$(foreach group,INVBUF_$(call vt_name,$(vt))_$(1)_nldm_220122 \
	AO_$(call vt_name,$(vt))_$(1)_nldm_211120 OA_$(call vt_name,$(vt))_$(1)_nldm_211120 \
	SIMPLE_$(call vt_name,$(vt))_$(1)_nldm_211120 SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123,\
	$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group).lib*)))
CELL_LIBS := $(call cell_libs,SS)
MACROS := fakeregfile_64x64 fakeram7_256x32 fakeram_256x64
SYNTH_LIBS := $(CELL_LIBS) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Synthesis settings
# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan. Flops of the other
# flavours are barred so that every register takes the first flavour.
SYNTH_SDC := constraints/wide.sdc
SYNTH_THREADS := 8
other_vt := $(wordlist 2,3,$(FLOW_VT))
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
	$(foreach vt,$(other_vt),DFF*_ASAP7_75t_$(vt) DHL*_ASAP7_75t_$(vt) DLL*_ASAP7_75t_$(vt))

# Layout settings
FLOW_SDC := constraints/wide.sdc
FLOW_THREADS := 8

include tools/tools.mk

# Content hash of files and settings
# Usage: $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { printf '%s\n' '$(strip $(2))'; sha256sum $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

FORCE:

# Synthesis
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sha: FORCE
	$(call stamp,design.json $(RTL_FILES) $(RTL_HEADERS) $(CONSTRAINTS) tools/synth.tcl,$(SYNTH_CMD))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@echo "== synthesis of $(TOP)"
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@python3 scripts/cell_count.py $(SYNTH_DIR)/cell_usage.txt

# Layout stages
FLOW_ENV = FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_OUT_DIR=$(FLOW_OUT_DIR) \
	FLOW_THREADS=$(FLOW_THREADS) FLOW_VT="$(FLOW_VT)" FLOW_CORNERS="$(FLOW_CORNERS)" \
	FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR)
LAYOUT_SCRIPTS := flow/setup.tcl flow/scan.tcl

floorplan: $(FLOW_OUT_DIR)/pdn.def

$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/floorplan.tcl flow/pdn.tcl,$(FLOW_ENV) $(LAYOUT_CMD))

$(FLOW_OUT_DIR)/pdn.def: $(STAMPS)/floorplan.sha
	@echo "== floorplan and power grid"
	@mkdir -p $(FLOW_OUT_DIR)
	$(FLOW_ENV) $(LAYOUT_CMD) flow/floorplan.tcl 2>&1 | tee $(FLOW_OUT_DIR)/floorplan.log
	$(FLOW_ENV) $(LAYOUT_CMD) flow/pdn.tcl 2>&1 | tee $(FLOW_OUT_DIR)/pdn.log

place: $(FLOW_OUT_DIR)/place.checked

$(STAMPS)/place.sha: $(FLOW_OUT_DIR)/pdn.def FORCE
	$(call stamp,$(FLOW_OUT_DIR)/pdn.def $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/place.tcl flow/gates.tcl,$(FLOW_ENV) $(LAYOUT_CMD))

$(FLOW_OUT_DIR)/place.v: $(STAMPS)/place.sha
	@echo "== global placement"
	$(FLOW_ENV) $(LAYOUT_CMD) flow/place.tcl 2>&1 | tee $(FLOW_OUT_DIR)/place.log
	$(FLOW_ENV) FLOW_STAGE=place $(LAYOUT_CMD) scripts/export_netlist.tcl 2>&1 | tee -a $(FLOW_OUT_DIR)/place.log

# The placed design must have no unconstrained endpoint, no constraint that names nothing, no illegal macro
# and no open supply pin. In the low-power constraints, the flag's path into its synchronizer must be the only
# path from clk_lp to clk_core.
$(FLOW_OUT_DIR)/place.checked: $(FLOW_OUT_DIR)/place.v scripts/check_stage.tcl scripts/check_exceptions.tcl
	@echo "== checks of the placed design"
	@if grep -E '\[WARNING STA-[0-9]+\] .* not found' $(addprefix $(FLOW_OUT_DIR)/,floorplan.log pdn.log place.log); then \
		echo "FAIL the constraints name objects that the design lacks"; exit 1; fi
	$(FLOW_ENV) FLOW_STAGE=place $(LAYOUT_CMD) scripts/check_stage.tcl 2>&1 | tee $(FLOW_OUT_DIR)/place_check.log
	$(FLOW_ENV) FLOW_STAGE=place FLOW_SDC=constraints/lowpower.sdc $(LAYOUT_CMD) scripts/check_exceptions.tcl 2>&1 | \
		tee $(FLOW_OUT_DIR)/place_exceptions.log
	@touch $@

# Clock tree and repair
CTS_ENV = $(FLOW_ENV) FLOW_CTS_ARGS="$(LAYOUT_CTS_ARGS)" FLOW_CTS_HOLD_ARGS="$(LAYOUT_CTS_HOLD_ARGS)" \
	FLOW_CTS_GATE_HOOK=$(LAYOUT_CTS_GATE_HOOK)

cts: $(FLOW_OUT_DIR)/cts.def

$(STAMPS)/cts.sha: $(FLOW_OUT_DIR)/place.v FORCE
	$(call stamp,$(FLOW_OUT_DIR)/place.def $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/cts.tcl $(LAYOUT_CTS_GATE_HOOK),$(CTS_ENV) $(LAYOUT_CMD))

$(FLOW_OUT_DIR)/cts.def: $(STAMPS)/cts.sha
	@echo "== clock tree and timing repair"
	$(CTS_ENV) $(LAYOUT_CMD) flow/cts.tcl 2>&1 | tee $(FLOW_OUT_DIR)/cts.log

# Global and detailed routing
# The stage stops before detailed routing when the first global route leaves any overflow. The congestion picture
# is drawn from the map that the stage wrote, whether it passed or not, and doc/images/congestion.png is a copy
# reduced to 64 colours (convert -colors 64).
# ROUTE_OVERFLOW_LIMIT is 0: any overflow of the first global route stops the stage. A run that must go on to
# detailed routing in spite of it sets a limit on the make line, and its record lists the overflow as a miss.
ROUTE_OVERFLOW_LIMIT := 0
ROUTE_ENV = $(FLOW_ENV) FLOW_ROUTE_SETUP_ARGS="$(LAYOUT_ROUTE_SETUP_ARGS)" FLOW_ROUTE_HOLD_ARGS="$(LAYOUT_ROUTE_HOLD_ARGS)" \
	FLOW_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT)
CONGESTION_MAP := $(FLOW_OUT_DIR)/global_route_congestion.map
CONGESTION_PICTURE := $(FLOW_OUT_DIR)/congestion.png
CONGESTION_PICTURE_CMD = FLOW_OUT_DIR=$(FLOW_OUT_DIR) FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	FLOW_PICTURE_DEF=$(FLOW_OUT_DIR)/cts.def FLOW_CONGESTION_MAP=$(CONGESTION_MAP) FLOW_PICTURE=$(CONGESTION_PICTURE) \
	FLOW_PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/congestion.tcl

route: $(FLOW_OUT_DIR)/route.def

$(STAMPS)/route.sha: $(FLOW_OUT_DIR)/cts.def FORCE
	$(call stamp,$(FLOW_OUT_DIR)/cts.def $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/route.tcl flow/overflow.tcl,$(ROUTE_ENV) \
		$(LAYOUT_CMD))

$(FLOW_OUT_DIR)/route.def: $(STAMPS)/route.sha
	@echo "== global and detailed routing"
	@rm -f $(CONGESTION_MAP) $(CONGESTION_PICTURE)
	@status=0; $(ROUTE_ENV) $(LAYOUT_CMD) flow/route.tcl 2>&1 | tee $(FLOW_OUT_DIR)/route.log || status=$$?; \
	if [ -f $(CONGESTION_MAP) ]; then \
		$(CONGESTION_PICTURE_CMD) > $(FLOW_OUT_DIR)/congestion.log 2>&1 || { echo "congestion picture failed"; status=1; }; \
		grep -E '^(congestion map|picture written)' $(FLOW_OUT_DIR)/congestion.log || true; fi; \
	exit $$status

# Draw the picture again from the last map
congestion-picture:
	$(CONGESTION_PICTURE_CMD)

# Timing ECO on the routed wires
# The routed design is extracted, the last setup and hold misses are repaired, and only the touched nets are routed
# again.
ECO_ENV = $(FLOW_ENV) FLOW_ECO_REPAIR_ARGS="$(LAYOUT_ECO_REPAIR_ARGS)"

eco: $(FLOW_OUT_DIR)/eco.def

$(STAMPS)/eco.sha: $(FLOW_OUT_DIR)/route.def FORCE
	$(call stamp,$(FLOW_OUT_DIR)/route.def $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/eco.tcl,$(ECO_ENV) $(LAYOUT_CMD))

$(FLOW_OUT_DIR)/eco.def: $(STAMPS)/eco.sha
	@echo "== timing ECO on the routed design"
	$(ECO_ENV) $(LAYOUT_CMD) flow/eco.tcl 2>&1 | tee $(FLOW_OUT_DIR)/eco.log

# Fill, final checks, netlist, abstract and parasitics
FINAL_DEF := $(FLOW_OUT_DIR)/final.def
FINAL_GDS := $(FLOW_OUT_DIR)/final.gds

finish: $(FINAL_DEF)

$(STAMPS)/finish.sha: $(FLOW_OUT_DIR)/eco.def FORCE
	$(call stamp,$(FLOW_OUT_DIR)/eco.def $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/finish.tcl,$(FLOW_ENV) $(LAYOUT_CMD))

$(FINAL_DEF): $(STAMPS)/finish.sha
	@echo "== fill and final checks"
	$(FLOW_ENV) $(LAYOUT_CMD) flow/finish.tcl 2>&1 | tee $(FLOW_OUT_DIR)/finish.log
	python3 scripts/decap_count.py $@ 2>&1 | tee -a $(FLOW_OUT_DIR)/finish.log

# GDS with the cells' own layouts
# The SRAM views have no layout, so their cells stay empty and are read as black boxes.
PYTHON_EXE ?= python3
GDS_LEFS := $(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(FLOW_VT),$(FLOW_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(FLOW_PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,$(FLOW_VT),$(FLOW_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MERGE_GDS_CMD = $(PYTHON_EXE) scripts/merge_gds.py --tech $(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt \
	$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) --allow-empty ^fake

gds: $(FINAL_GDS)

$(STAMPS)/gds.sha: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) scripts/merge_gds.py,$(MERGE_GDS_CMD))

$(FINAL_GDS): $(STAMPS)/gds.sha
	@echo "== GDS"
	$(MERGE_GDS_CMD) $(FINAL_DEF) $@ 2>&1 | tee $(FLOW_OUT_DIR)/gds.log

# The finished layout that the reports, views and simulations below read
RELEASE_DIR := $(FLOW_OUT_DIR)
RELEASE_DEF := $(RELEASE_DIR)/final.def
RELEASE_GDS := $(RELEASE_DIR)/final.gds

# Hand-off views
# Each timing view and the constraints as signed off are written in a session of its own mode and corner, and the
# constraint files of each mode are put in one file with the registers that the typical session picked. The LEF
# takes the M8 and M9 straps, which the chip connects, as its supply pins. The views are checked against the netlist
# and the sessions' own timing on the way out, and a failed check fails the target.
# HANDOFF_THREADS bounds the sessions' threads without a change to the other stages' hashes.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_MODES := wide lowpower shift
MODE_SDC_DIR := constraints
HANDOFF_CORNERS := tt ss ff
HANDOFF_THREADS := $(FLOW_THREADS)
HANDOFF_SUPPLY_LAYERS := M8 M9
HANDOFF_TOLERANCE := 2.0
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks.txt
HANDOFF_SCRIPTS := flow/setup.tcl flow/handoff.tcl $(sort $(wildcard scripts/handoff_*))
HANDOFF_ARGS = --top $(TOP) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --figures $(RELEASE_DIR)

handoff: $(HANDOFF_CHECKS)

$(STAMPS)/handoff.sha: $(RELEASE_GDS) FORCE
	$(call stamp,$(RELEASE_DEF) $(RELEASE_GDS) $(CONSTRAINTS) $(HANDOFF_SCRIPTS),$(FLOW_ENV) $(LAYOUT_CMD) \
		$(HANDOFF_MODES) $(HANDOFF_CORNERS) $(HANDOFF_SUPPLY_LAYERS) $(HANDOFF_TOLERANCE))

$(HANDOFF_CHECKS): private FLOW_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_CHECKS): $(STAMPS)/handoff.sha
	@echo "== hand-off views"
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		$(FLOW_ENV) FLOW_OUT_DIR=$(RELEASE_DIR) FLOW_MODE=$$mode FLOW_SDC=$(MODE_SDC_DIR)/$$mode.sdc FLOW_CORNERS=$$corner FLOW_HANDOFF_DIR=$(HANDOFF_DIR) \
			$(LAYOUT_CMD) flow/handoff.tcl 2>&1 | tee $(RELEASE_DIR)/handoff_$${mode}_$$corner.log; done; done
	@{ printf '%-9s %-3s %9s %9s %9s %9s %9s\n' mode corner insertion skew out_mean forward offset; \
		cat $(HANDOFF_DIR)/clocks_*.txt; } > $(HANDOFF_DIR)/clocks.txt
	@rm -f $(HANDOFF_DIR)/clocks_*.txt && cat $(HANDOFF_DIR)/clocks.txt
	cp $(RELEASE_GDS) $(HANDOFF_DIR)/$(TOP).gds
	cp $(RELEASE_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(RELEASE_DIR)/final_pg.v $(HANDOFF_DIR)/$(TOP)_pg.v
	for corner in $(HANDOFF_CORNERS); do cp $(RELEASE_DIR)/final.spef $(HANDOFF_DIR)/$(TOP)_$$corner.spef; done
	python3 scripts/handoff_lef.py --def $(RELEASE_DEF) $(addprefix --layer ,$(HANDOFF_SUPPLY_LAYERS)) \
		$(RELEASE_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).lef
	for mode in $(HANDOFF_MODES); do \
		python3 scripts/handoff_sdc.py \
			$(foreach corner,$(HANDOFF_CORNERS),--references $(corner)=$(RELEASE_DIR)/handoff_$${mode}_$(corner).txt) \
			$(MODE_SDC_DIR)/$$mode.sdc $(HANDOFF_DIR)/$(TOP)_$${mode}_source.sdc; \
		$(FLOW_ENV) FLOW_OUT_DIR=$(RELEASE_DIR) FLOW_SDC=$(HANDOFF_DIR)/$(TOP)_$${mode}_source.sdc FLOW_CORNERS=tt \
			FLOW_READBACK_SDC=$(RELEASE_DIR)/handoff_$${mode}_readback.sdc \
			$(LAYOUT_CMD) scripts/handoff_readback.tcl 2>&1 | tee $(RELEASE_DIR)/handoff_$${mode}_readback.log; done
	python3 scripts/handoff_readme.py $(HANDOFF_ARGS) $(HANDOFF_DIR)
	python3 scripts/handoff_check.py $(HANDOFF_ARGS) $(addprefix --supply-layer ,$(HANDOFF_SUPPLY_LAYERS)) \
		--tolerance $(HANDOFF_TOLERANCE) --copy $(RELEASE_GDS) $(HANDOFF_DIR)/$(TOP).gds \
		--copy $(RELEASE_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v --copy $(RELEASE_DIR)/final_pg.v $(HANDOFF_DIR)/$(TOP)_pg.v \
		$(foreach corner,$(HANDOFF_CORNERS),--copy $(RELEASE_DIR)/final.spef $(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
		$(HANDOFF_DIR) | tee $@

# Equivalence with the RTL
# make equiv proves the placed netlist, and make routed-equiv the finished one. Both take the stages of synthesis as
# hints.
ROUTED_EQUIV_DIR := $(BUILD)/equiv_routed

define equiv_recipe
	@rm -rf $(2) && mkdir -p $(2)/in
	$(EQUIV_REF_CMD) -o $(2)/in/ref.v $(RTL_FILES)
	python3 scripts/drop_ports.py --top $(TOP) --port scan_out $(1) $(2)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBS@|$(EQUIV_LIBS)|" $(EQUIV_JOB) > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV_RUN)
	@touch $@
endef

equiv: $(EQUIV_DIR)/equivalent

$(STAMPS)/equiv.sha: $(FLOW_OUT_DIR)/place.v $(SYNTH_NETLIST) FORCE
	$(call stamp,$(FLOW_OUT_DIR)/place.v design.json $(RTL_FILES) $(RTL_HEADERS) $(EQUIV_JOB) scripts/drop_ports.py,$(EQUIV_REF_CMD) $(EQUIV_RUN))

$(EQUIV_DIR)/equivalent: $(STAMPS)/equiv.sha
	@echo "== equivalence of place.v with the RTL"
	$(call equiv_recipe,$(FLOW_OUT_DIR)/place.v,$(EQUIV_DIR))

routed-equiv: $(ROUTED_EQUIV_DIR)/equivalent

$(STAMPS)/routed_equiv.sha: $(RELEASE_DEF) $(SYNTH_NETLIST) FORCE
	$(call stamp,$(RELEASE_DIR)/final.v design.json $(RTL_FILES) $(RTL_HEADERS) $(EQUIV_JOB) scripts/drop_ports.py,$(EQUIV_REF_CMD) $(EQUIV_RUN))

$(ROUTED_EQUIV_DIR)/equivalent: $(STAMPS)/routed_equiv.sha
	@echo "== equivalence of final.v with the RTL"
	$(call equiv_recipe,$(RELEASE_DIR)/final.v,$(ROUTED_EQUIV_DIR))

comma := ,
space := $(subst ,, )
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS),'$(lib)'))

# Netlist simulations
# Each takes its netlist from the command line (make switch-test SIM_NETLIST=FILE), by default the
# synthesized one, and the scan shift the placed one with its chain list.
SIM_NETLIST ?= $(SYNTH_NETLIST)
SCAN_NETLIST ?= $(FLOW_OUT_DIR)/place.v
SCAN_CHAINS ?= $(FLOW_OUT_DIR)/scan_chains.txt

SIM_OUT_DIR := $(BUILD)/vscripts

switch-test: $(SIM_NETLIST)
	python3 scripts/switch_test/run_switch_test.py --netlist $(SIM_NETLIST) --simulator '$(SIM_NETLIST_CMD)' \
		--out $(SIM_OUT_DIR)/switch_test

four-state: $(SIM_NETLIST)
	python3 scripts/four_state/run_four_state.py --netlist $(SIM_NETLIST) --simulator '$(SIM_NETLIST_CMD)' \
		--out $(SIM_OUT_DIR)/four_state

scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift/run_scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--simulator '$(SIM_NETLIST_CMD)' --out $(SIM_OUT_DIR)/scan_shift

# Sign-off runs
early: $(FLOW_OUT_DIR)/place.v
	signoff run $(CONFIG) -D build=$(BUILD) --early $(FLOW_OUT_DIR)/place.def --out $(BUILD)/signoff/early

# Floorplan, scan and SLVT targets
# make check reads the placed design and make routed-check the finished layout. Utilization is judged at
# placement in both, because the clock tree and the repairs add cells after the outline was set.
SPARE_CLUSTERS := 35

check: $(FLOW_OUT_DIR)/place.v
	python3 scripts/check_floorplan.py $(FLOW_OUT_DIR)/place.def --spare-clusters $(SPARE_CLUSTERS)
	python3 scripts/slvt_share.py $(FLOW_OUT_DIR)/place.def

routed-check: $(RELEASE_DEF)
	python3 scripts/check_floorplan.py --placed $(FLOW_OUT_DIR)/place.def --spare-clusters $(SPARE_CLUSTERS) $(RELEASE_DEF)
	python3 scripts/slvt_share.py $(RELEASE_DEF)

# Placed timing target
# The placement is timed alone in wide mode at SS, with ideal clocks and the placement wire estimate, and fails when
# its worst setup slack is below -5% of the period.
placed-timing: $(FLOW_OUT_DIR)/place.v
	@mkdir -p $(REPORT_DIR)
	$(FLOW_ENV) FLOW_CORNERS=ss FLOW_SDC=$(MODE_SDC_DIR)/wide.sdc FLOW_REPORT_DIR=$(REPORT_DIR) \
		$(LAYOUT_CMD) scripts/placed_timing.tcl 2>&1 | tee $(REPORT_DIR)/placed_timing.log

# Spare cell table of the finished layout, as the integration notes give it
spare-table: $(RELEASE_DEF)
	@mkdir -p $(REPORT_DIR)
	python3 scripts/spare_table.py $(RELEASE_DEF) > $(REPORT_DIR)/spare_cells.rst

# Core clock report
# Each mode and corner is timed in a session of its own, because generated clocks mix corners otherwise. A session
# writes its row of the table and fails when the derated insertion or skew exceeds its limit. The finished layout is
# read with its extracted parasitics. CLOCK_REPORT_STAGE=cts reads the trial tree with the placement estimate instead,
# holds it to 10 ps inside each limit and writes into build/reports/cts.
REPORT_DIR := $(BUILD)/reports
CLOCK_REPORT_STAGE := final
CLOCK_REPORT_DIR := $(REPORT_DIR)$(if $(filter-out final,$(CLOCK_REPORT_STAGE)),/$(CLOCK_REPORT_STAGE))
CLOCK_REPORT := $(CLOCK_REPORT_DIR)/clock_report.txt
CLOCK_REPORT_MODES := wide lowpower
CLOCK_REPORT_CORNERS := ss tt ff
CLOCK_REPORT_ROWS := $(foreach mode,$(CLOCK_REPORT_MODES),$(foreach corner,$(CLOCK_REPORT_CORNERS),$(mode)_$(corner)))

CLOCK_REPORT_LAYOUT = $(if $(filter final,$(CLOCK_REPORT_STAGE)),$(RELEASE_DIR),$(FLOW_OUT_DIR))

clock-report: $(CLOCK_REPORT_LAYOUT)/$(CLOCK_REPORT_STAGE).def
	@mkdir -p $(CLOCK_REPORT_DIR) && rm -f $(CLOCK_REPORT_DIR)/clock_*.txt $(CLOCK_REPORT_DIR)/gates_*.txt
	@failures=0; for row in $(CLOCK_REPORT_ROWS); do mode=$${row%_*}; corner=$${row##*_}; \
		$(FLOW_ENV) FLOW_OUT_DIR=$(CLOCK_REPORT_LAYOUT) FLOW_MODE=$$mode FLOW_SDC=$(MODE_SDC_DIR)/$$mode.sdc FLOW_CORNERS=$$corner \
			FLOW_REPORT_DIR=$(CLOCK_REPORT_DIR) FLOW_REPORT_STAGE=$(CLOCK_REPORT_STAGE) \
			$(LAYOUT_CMD) scripts/clock_report.tcl 2>&1 | tee $(CLOCK_REPORT_DIR)/clock_$$row.log || failures=$$((failures + 1)); \
	done; \
	{ printf '%-16s %6s %17s %17s %25s %15s %15s\n' "" "" "tree as built" "derated (held)" clk_core_out clk_fe clk_ring; \
	printf '%-9s %-6s %6s %9s %7s %9s %7s %8s %8s %7s %8s %6s %8s %6s  %s\n' mode corner sinks insertion skew \
		insertion skew out_mean arrival offset mean offset mean offset verdict; \
	for row in $(CLOCK_REPORT_ROWS); do cat $(CLOCK_REPORT_DIR)/clock_$$row.txt 2>/dev/null || echo "$$row: no result"; done; \
	echo; \
	printf '%-16s %37s %44s %19s\n' "" "sinks behind no register gate" "sinks behind register gates" "gate stage"; \
	printf '%-9s %-6s %6s %8s %8s %8s %6s %6s %8s %8s %8s %6s %5s %6s %6s\n' mode corner sinks earliest mean latest \
		skew sinks earliest mean latest skew gates least most; \
	for row in $(CLOCK_REPORT_ROWS); do cat $(CLOCK_REPORT_DIR)/gates_$$row.txt 2>/dev/null || echo "$$row: no result"; done; \
	echo "Times in ps from the clock port, on $(CLOCK_REPORT_STAGE).odb$(if $(filter final,$(CLOCK_REPORT_STAGE)), with final.spef, with the placement estimate)."; \
	echo "Limits 350 ps insertion and 80 ps skew$(if $(filter final,$(CLOCK_REPORT_STAGE)),, less 10 ps of margin for routing)."; \
	echo "Forwarded clock and port registers without derates, offset from the mean of their registers."; \
	echo "Gated and ungated sinks and the gate stage (clock pin to output) with derates."; \
	} > $(CLOCK_REPORT); \
	cat $(CLOCK_REPORT); \
	passed=$$(grep -c ' pass$$' $(CLOCK_REPORT) || true); \
	if [ $$failures -ne 0 ] || [ $$passed -ne $(words $(CLOCK_REPORT_ROWS)) ]; then \
		echo "clock report: FAIL, $$failures sessions failed, $$passed of $(words $(CLOCK_REPORT_ROWS)) rows pass"; exit 1; fi; \
	echo "clock report: pass"

# Timing exception report on the finished layout
# Each mode is read at SS in a session of its own, which lists every exception of its constraints with the
# endpoints that it covers and governs, and fails on one that it can't count, that lacks a written reason or that
# governs no timed path.
.PHONY: exception-report
EXCEPTION_REPORT := $(REPORT_DIR)/exceptions.txt
EXCEPTION_REPORT_MODES := wide lowpower shift

exception-report: $(RELEASE_DEF)
	@mkdir -p $(REPORT_DIR) && rm -f $(REPORT_DIR)/exceptions_*.txt
	@failures=0; for mode in $(EXCEPTION_REPORT_MODES); do \
		$(FLOW_ENV) FLOW_OUT_DIR=$(RELEASE_DIR) FLOW_MODE=$$mode FLOW_SDC=$(MODE_SDC_DIR)/$$mode.sdc FLOW_CORNERS=ss FLOW_REPORT_DIR=$(REPORT_DIR) \
			$(LAYOUT_CMD) scripts/exception_report.tcl 2>&1 | tee $(REPORT_DIR)/exceptions_$$mode.log || failures=$$((failures + 1)); \
	done; \
	{ printf '%-9s %-22s %7s %8s  %s\n' mode source covered governed "exception, then its written reason"; \
	for mode in $(EXCEPTION_REPORT_MODES); do cat $(REPORT_DIR)/exceptions_$$mode.txt 2>/dev/null || echo "$$mode: no result"; done; \
	echo "Endpoints are register data and asynchronous pins and output ports, on final.odb with final.spef at SS."; \
	} > $(EXCEPTION_REPORT); \
	cat $(EXCEPTION_REPORT); \
	if [ $$failures -ne 0 ]; then echo "exception report: FAIL, $$failures of $(words $(EXCEPTION_REPORT_MODES)) sessions failed"; exit 1; fi; \
	echo "exception report: pass"

# Hold buffers by the stage that inserted them
# Each stage's DEF is read in flow order, and the buffers of the finished layout are followed into registers on gated
# clocks.
.PHONY: hold-report
HOLD_REPORT := $(REPORT_DIR)/hold_buffers.txt
HOLD_STAGES := tree=$(FLOW_OUT_DIR)/cts.def global_route=$(FLOW_OUT_DIR)/global_route.def eco=$(FLOW_OUT_DIR)/eco.def

hold-report: $(FINAL_DEF)
	@mkdir -p $(REPORT_DIR)
	python3 scripts/hold_buffers.py $(addprefix --stage ,$(HOLD_STAGES)) $(FINAL_DEF) | tee $(HOLD_REPORT)

lock:
	signoff lock

ci:
	bash .ci/run

# Netlist simulations of the routed netlist
FINAL_NETLIST := $(RELEASE_DIR)/final.v

routed-simulations: $(RELEASE_GDS)
	$(MAKE) switch-test four-state SIM_NETLIST=$(FINAL_NETLIST)
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(RELEASE_DIR)/scan_chains_tree.txt

# Layout picture of the finished layout
# doc/images/layout.png is a copy of this picture reduced to 64 colours (convert -colors 64).
picture: $(RELEASE_GDS)
	FLOW_OUT_DIR=$(RELEASE_DIR) FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) FLOW_PICTURE_DEF=$(RELEASE_DEF) \
		FLOW_PICTURE=$(BUILD)/layout.png FLOW_PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -gui -exit flow/picture.tcl

# Full sign-off
# make signoff builds the layout and its GDS, runs the project's own checks on the finished layout and then the whole
# sign-off, and the power run on the low-power workload into a folder of its own. A failed project check does not
# hold back the sign-off runs, which take most of the time, but it fails the target. SIGNOFF_ARGS passes options
# such as --record or --release to the whole run.
SIGNOFF_ARGS :=
SIGNOFF_THREADS := 12
PROJECT_CHECKS := gds check placed-timing routed-check clock-report exception-report equiv routed-equiv routed-simulations handoff
LOWPOWER_WORKLOAD := test=lowpower +ring_period_fs=20000000

signoff:
	@failures=0; \
	$(MAKE) --no-print-directory -k $(PROJECT_CHECKS) || failures=$$((failures + 1)); \
	[ -f $(RELEASE_GDS) ] || { echo "sign-off: no layout $(RELEASE_GDS)"; exit 1; }; \
	$(MAKE) --no-print-directory signoff-runs || failures=$$((failures + 1)); \
	if [ $$failures -ne 0 ]; then echo "make signoff: the project checks or the sign-off failed"; exit 1; fi

signoff-runs:
	@failures=0; \
	signoff run $(CONFIG) -D build=$(BUILD) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || failures=$$((failures + 1)); \
	signoff run $(CONFIG) -D build=$(BUILD) -j $(SIGNOFF_THREADS) --only power -D power_mode=lowpower \
		-D power_workload="$(LOWPOWER_WORKLOAD)" -D power_from=lowpower_from_ns --out $(BUILD)/signoff/$(TOP)_lowpower \
		|| failures=$$((failures + 1)); \
	if [ $$failures -ne 0 ]; then echo "sign-off: $$failures of 2 runs failed"; exit 1; fi

# Power by unit and by cell class
# It reads the instance power table of the last whole sign-off run, so it follows make signoff.
.PHONY: power-report
POWER_TABLE := $(BUILD)/signoff/$(TOP)/power/instances.tsv

power-report:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/power_by_unit.py $(POWER_TABLE) $(RELEASE_DEF) | tee $(REPORT_DIR)/power_by_unit.txt

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(EQUIV_DIR) $(ROUTED_EQUIV_DIR) $(FLOW_OUT_DIR) $(HANDOFF_DIR)
