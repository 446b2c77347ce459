# Implementation flow of the partition and the top

THREADS ?= 4
SIGNOFF_MODE ?= func
PYTHON_EXE ?= python3
export THREADS SIGNOFF_MODE

OPENROAD := openroad -threads $(THREADS) -no_init -exit
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PERIOD_PS := 8333

# Sources and constraints of each level
PART_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL ?= $(PART_RTL) $(sort $(wildcard rtl/top/*.sv))
PART_TOP_FILE ?= rtl/part/ftr_part.sv
PART_SDC ?= flow/sdc/ftr_part.sdc
TOP_SDC ?= flow/sdc/ftr_top.sdc
PART_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

PART := build/ftr_part
TOP := build/ftr_top
PART_SETUP := flow/ftr_part/setup.tcl $(wildcard flow/lib/*.tcl)
TOP_SETUP := flow/ftr_top/setup.tcl $(wildcard flow/lib/*.tcl)
PART_LEFS := $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(foreach m,$(PART_MACROS),$(SRAM_LEF)/$(m).lef)
# The top reads the placed partition's estimate views, or with PART_VIEWS=$(PART)/views the routed one's
PART_VIEWS ?= $(PART)/abstract
TOP_LEFS := $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(foreach m,$(TOP_MACROS),$(SRAM_LEF)/$(m).lef) $(PART_VIEWS)/ftr_part.lef

.PHONY: all ci scansim fourstate synth-part sizing-part floorplan-part pdn-part place-part abstract-part check-part \
        cts-part route-part gds-part views-part \
        synth-top floorplan-top pdn-top place-top check-top ci-flow clean
.DELETE_ON_ERROR:

all: place-part check-part place-top check-top sizing-part

# Synthesis: DESIGN, SOURCES, MACROS, BLACKBOXES and PARAMETERS select the level; a sixth
# argument adds settings such as KEEP_REGISTERS=1
synthesize = mkdir -p $(@D)/logs && \
	$(6) DESIGN=$(1) SOURCES="$(2)" MACROS="$(3)" BLACKBOXES="$(4)" PARAMETERS="$(5)" \
	OUT_DIR=$(@D) REPORT_DIR=$(@D)/reports FLOW_DIR=flow PERIOD_PS=$(PERIOD_PS) \
	yosys -q -l $(@D)/logs/synth.log -c flow/synth/synth.tcl

# One OpenROAD session a stage, each from the previous stage's database
stage = mkdir -p $(@D)/logs && $(3) SDC=$(2) $(OPENROAD) -log $(@D)/logs/$(notdir $(basename $@)).log $(1)

# Partition
synth-part: $(PART)/ftr_part.v
$(PART)/ftr_part.v: $(PART_RTL) flow/synth/synth.tcl flow/synth/abc.script
	$(call synthesize,ftr_part,$(PART_RTL),$(PART_MACROS),,)

# Cell counts with one and with two multipliers, for the sizing rule
sizing-part: $(PART)/sizing/one/synth_stat.json $(PART)/sizing/two/synth_stat.json
	$(PYTHON_EXE) flow/check_sizing.py --one $(PART)/sizing/one/synth_stat.json \
	  --two $(PART)/sizing/two/synth_stat.json --rtl $(PART_TOP_FILE)
$(PART)/sizing/one/synth_stat.json: $(PART_RTL) flow/synth/synth.tcl flow/synth/abc.script
	$(call synthesize,ftr_part,$(PART_RTL),$(PART_MACROS),,MULTIPLIERS=1)
	mv $(@D)/reports/synth_stat.json $@
$(PART)/sizing/two/synth_stat.json: $(PART_RTL) flow/synth/synth.tcl flow/synth/abc.script
	$(call synthesize,ftr_part,$(PART_RTL),$(PART_MACROS),,MULTIPLIERS=2)
	mv $(@D)/reports/synth_stat.json $@

floorplan-part: $(PART)/floorplan.odb
$(PART)/floorplan.odb: $(PART)/ftr_part.v flow/ftr_part/floorplan.tcl $(PART_SETUP) $(PART_SDC)
	$(call stage,flow/ftr_part/floorplan.tcl,$(PART_SDC))

pdn-part: $(PART)/pdn.odb
$(PART)/pdn.odb: $(PART)/floorplan.odb flow/ftr_part/pdn.tcl
	$(call stage,flow/ftr_part/pdn.tcl,$(PART_SDC))

place-part: $(PART)/place.odb $(PART)/reports/place.png
$(PART)/place.odb: $(PART)/pdn.odb flow/ftr_part/place.tcl
	$(call stage,flow/ftr_part/place.tcl,$(PART_SDC))
$(PART)/reports/place.png: $(PART)/place.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(PART)/place.def $@ $(PART_LEFS)

# Estimate views of the placed partition for the top, one session a corner
abstract-part: $(PART)/abstract/ftr_part.lef $(foreach c,slow typ fast,$(PART)/abstract/ftr_part_$(c).lib)
$(PART)/abstract/ftr_part.lef: $(PART)/place.odb flow/ftr_part/abstract.tcl
	$(call stage,flow/ftr_part/abstract.tcl,$(PART_SDC))
$(PART)/abstract/ftr_part_%.lib: $(PART)/place.odb flow/ftr_part/abstract.tcl
	$(call stage,flow/ftr_part/abstract.tcl,$(PART_SDC),CORNER=$*)

# Flow, floorplan and scan checks on the placed partition
check-part: $(PART)/place.odb
	LEVEL=ftr_part SDC=$(PART_SDC) $(OPENROAD) -log $(PART)/logs/check_flow.log flow/check_flow.tcl
	LEVEL=ftr_part SDC=$(PART_SDC) $(OPENROAD) -log $(PART)/logs/check_floorplan.log flow/check_floorplan.tcl

# Clock tree, routing and finishing of the partition
cts-part: $(PART)/cts.odb
$(PART)/cts.odb: $(PART)/place.odb flow/ftr_part/clock.tcl
	$(call stage,flow/ftr_part/clock.tcl,$(PART_SDC))

route-part: $(PART)/final.odb $(PART)/reports/route.png
$(PART)/grt.odb: $(PART)/cts.odb flow/ftr_part/route.tcl flow/ftr_part/route_common.tcl
	$(call stage,flow/ftr_part/route.tcl,$(PART_SDC),ROUTE_STEP=global)
$(PART)/route.odb: $(PART)/grt.odb flow/ftr_part/route.tcl flow/ftr_part/route_common.tcl
	$(call stage,flow/ftr_part/route.tcl,$(PART_SDC),ROUTE_STEP=detailed)
# The ECO rounds have a script of their own, so that a change to them leaves the route stages'
# inputs as they were
$(PART)/eco.odb: $(PART)/route.odb flow/ftr_part/eco.tcl flow/ftr_part/route_common.tcl
	$(call stage,flow/ftr_part/eco.tcl,$(PART_SDC),)
$(PART)/eco2.odb: $(PART)/eco.odb flow/ftr_part/eco.tcl flow/ftr_part/route_common.tcl
	$(call stage,flow/ftr_part/eco.tcl,$(PART_SDC),ECO_FROM=eco ECO_TO=eco2)
$(PART)/final.odb: $(PART)/eco2.odb flow/ftr_part/finish.tcl
	$(call stage,flow/ftr_part/finish.tcl,$(PART_SDC))
$(PART)/final.def $(PART)/final.spef: $(PART)/final.odb ;
$(PART)/reports/route.png: $(PART)/final.def flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(PART)/final.def $@ $(PART_LEFS)

# GDS: the routed DEF streamed with the kit's layer map, cells and banks merged from their own GDS.
# KLayout reads the LEFs named in the technology file relative to the DEF's folder.
KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
PART_GDS := $(KIT_DIR)/gds/sg13g2_stdcell.gds \
            $(foreach m,$(PART_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(m).gds)
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
gds-part: $(PART)/final.gds
$(PART)/final.gds: $(PART)/final.def $(PART_GDS)
	mkdir -p $(PART)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/sg13g2.lyt \
	  --output $(PART)/klayout.lyt --lef-files $(PART_LEFS) --reference-dir $(PART) --map-files $(KIT_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=ftr_part -rd in_def=$(PART)/final.def \
	  -rd in_files="$(PART_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(PART)/klayout.lyt \
	  -rd layer_map=$(KIT_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(PART)/logs/gds.log 2>&1 \
	  || (tail -20 $(PART)/logs/gds.log; exit 1)

# Views of the routed partition for the top, one session a corner
views-part: $(PART)/views/ftr_part.lef $(foreach c,slow typ fast,$(PART)/views/ftr_part_$(c).lib)
$(PART)/views/ftr_part.lef: $(PART)/final.odb flow/ftr_part/abstract.tcl
	$(call stage,flow/ftr_part/abstract.tcl,$(PART_SDC),VIEW_STAGE=final)
$(PART)/views/ftr_part_%.lib: $(PART)/final.odb flow/ftr_part/abstract.tcl
	$(call stage,flow/ftr_part/abstract.tcl,$(PART_SDC),VIEW_STAGE=final CORNER=$*)

# Top, with the partition as a black box; its equal registers are kept apart and its adders
# take parallel-prefix carries (see synth.tcl)
synth-top: $(TOP)/ftr_top.v
$(TOP)/ftr_top.v: $(TOP_RTL) flow/synth/synth.tcl flow/synth/abc.script
	$(call synthesize,ftr_top,$(TOP_RTL),$(TOP_MACROS) $(PART_MACROS),ftr_part,,KEEP_REGISTERS=1 LCU_MAP=kogge-stone)

floorplan-top: $(TOP)/floorplan.odb
$(TOP)/floorplan.odb: $(TOP)/ftr_top.v $(PART_VIEWS)/ftr_part.lef flow/ftr_top/floorplan.tcl $(TOP_SETUP) $(TOP_SDC) \
                      $(foreach c,slow typ fast,$(PART_VIEWS)/ftr_part_$(c).lib)
	$(call stage,flow/ftr_top/floorplan.tcl,$(TOP_SDC),PART_VIEWS=$(PART_VIEWS))

pdn-top: $(TOP)/pdn.odb
$(TOP)/pdn.odb: $(TOP)/floorplan.odb flow/ftr_top/pdn.tcl
	$(call stage,flow/ftr_top/pdn.tcl,$(TOP_SDC),PART_VIEWS=$(PART_VIEWS))

place-top: $(TOP)/place.odb $(TOP)/reports/place.png
$(TOP)/place.odb: $(TOP)/pdn.odb flow/ftr_top/place.tcl
	$(call stage,flow/ftr_top/place.tcl,$(TOP_SDC),PART_VIEWS=$(PART_VIEWS))
$(TOP)/reports/place.png: $(TOP)/place.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(TOP)/place.def $@ $(TOP_LEFS)

# Flow, floorplan and scan checks on the placed top
check-top: $(TOP)/place.odb
	LEVEL=ftr_top SDC=$(TOP_SDC) $(OPENROAD) -log $(TOP)/logs/check_flow.log flow/check_flow.tcl
	LEVEL=ftr_top SDC=$(TOP_SDC) $(OPENROAD) -log $(TOP)/logs/check_floorplan.log flow/check_floorplan.tcl

# Clock tree, routing and finishing of the top. PART_CLOCK_LATENCY (ns, slow corner) is the
# partition's own clock latency, which the trunks to its clock pins allow for. On the routed
# partition's views it is the mean behind the clock pin that its final report gives; on the placed
# estimate views the setting in flow/ftr_top/setup.tcl stands.
.PHONY: cts-top route-top gds-top
part_latency = $(if $(filter $(PART)/views,$(PART_VIEWS)),PART_CLOCK_LATENCY=$$(awk '$$1 == "clock_latency_behind_pin_slow_ns" {print $$2}' $(PART)/reports/final.rpt))
cts-top: $(TOP)/cts.odb
$(TOP)/cts.odb: $(TOP)/place.odb flow/ftr_top/clock.tcl flow/ftr_top/closure.tcl
	$(call stage,flow/ftr_top/clock.tcl,$(TOP_SDC),PART_VIEWS=$(PART_VIEWS) $(part_latency))

route-top: $(TOP)/final.odb $(TOP)/reports/route.png
$(TOP)/grt.odb: $(TOP)/cts.odb flow/ftr_top/route.tcl
	$(call stage,flow/ftr_top/route.tcl,$(TOP_SDC),PART_VIEWS=$(PART_VIEWS) $(part_latency) ROUTE_STEP=global)
$(TOP)/route.odb: $(TOP)/grt.odb flow/ftr_top/route.tcl
	$(call stage,flow/ftr_top/route.tcl,$(TOP_SDC),PART_VIEWS=$(PART_VIEWS) $(part_latency) ROUTE_STEP=detailed)
$(TOP)/eco.odb: $(TOP)/route.odb flow/ftr_top/route.tcl
	$(call stage,flow/ftr_top/route.tcl,$(TOP_SDC),PART_VIEWS=$(PART_VIEWS) $(part_latency) ROUTE_STEP=eco)
# A second ECO round from the first, by resizing alone, which keeps the first's database where
# it meets everything
$(TOP)/eco2.odb: $(TOP)/eco.odb flow/ftr_top/route.tcl
	$(call stage,flow/ftr_top/route.tcl,$(TOP_SDC),PART_VIEWS=$(PART_VIEWS) $(part_latency) ROUTE_STEP=eco ECO_FROM=eco ECO_TO=eco2 ECO_SIZING=1)
$(TOP)/final.odb: $(TOP)/eco2.odb flow/ftr_top/finish.tcl
	$(call stage,flow/ftr_top/finish.tcl,$(TOP_SDC),PART_VIEWS=$(PART_VIEWS) $(part_latency))
$(TOP)/final.def $(TOP)/final.spef: $(TOP)/final.odb ;
$(TOP)/reports/route.png: $(TOP)/final.def flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(TOP)/final.def $@ $(TOP_LEFS)

# GDS of the top: the routed DEF streamed with the cells and SRAMs as for the partition and the
# partition left empty, then the routed partition's GDS merged into it (flow/merge_gds.py).
# That GDS is the partition flow's product and is not built from here.
TOP_GDS := $(KIT_DIR)/gds/sg13g2_stdcell.gds \
           $(foreach m,$(TOP_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(m).gds)
gds-top: $(TOP)/final.gds
$(TOP)/final.gds: $(TOP)/final.def $(TOP_GDS) flow/merge_gds.py
	@test -f $(PART)/final.gds || (echo "$(PART)/final.gds is missing: make gds-part builds it"; exit 1)
	mkdir -p $(TOP)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/sg13g2.lyt \
	  --output $(TOP)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP) --map-files $(KIT_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)|ftr_part' klayout -zz -rd design_name=ftr_top -rd in_def=$(TOP)/final.def \
	  -rd in_files="$(TOP_GDS)" -rd seal_file= -rd out_file=$(TOP)/final_unmerged.gds -rd tech_file=$(TOP)/klayout.lyt \
	  -rd layer_map=$(KIT_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/gds.log 2>&1 \
	  || (tail -20 $(TOP)/logs/gds.log; exit 1)
	klayout -zz -rd in_file=$(TOP)/final_unmerged.gds -rd block_file=$(PART)/final.gds -rd block=ftr_part \
	  -rd out_file=$@ -r flow/merge_gds.py >> $(TOP)/logs/gds.log 2>&1 || (tail -20 $(TOP)/logs/gds.log; exit 1)

# Netlist simulations: every scan chain shifted at both levels, a four-state run in which no
# control output of the top is unknown after reset, and March C- on all SRAMs through the TAP.
# They take the routed netlists unless told otherwise, and never build one: a missing netlist
# fails the run.
TOP_NETLIST ?= $(TOP)/final.v
PART_NETLIST ?= $(PART)/final.v
.PHONY: mbistsim
scansim:
	THREADS=$(THREADS) $(PYTHON_EXE) tests/netlist/scan_shift.py --top-netlist $(TOP_NETLIST) --part-netlist $(PART_NETLIST)

fourstate:
	tests/netlist/fourstate.sh $(TOP_NETLIST) $(PART_NETLIST)

mbistsim:
	$(PYTHON_EXE) tests/netlist/mbist.py --top-netlist $(TOP_NETLIST) --part-netlist $(PART_NETLIST)

# The RTL against release 1.2's in lock-step under random traffic, resets, MBIST and scan
# bursts; lockstep-fault plants LOCKSTEP_FAULT in a copy and passes only if the run then fails
LOCKSTEP_FAULT ?= mask_pins
.PHONY: lockstep lockstep-fault
lockstep:
	THREADS=$(THREADS) tests/lockstep/run.sh

lockstep-fault:
	! THREADS=$(THREADS) SEEDS=1 FAULT=$(LOCKSTEP_FAULT) tests/lockstep/run.sh

# Every gated register with a reset behind gates open in that reset, at both levels; and the
# lock-step test with each domain's reset cut into the cycles where a gated group is live
SWEEP_FAULT ?= mbist_sync_reset
.PHONY: gate-resets reset-sweep reset-sweep-fault
gate-resets:
	$(PYTHON_EXE) tests/lockstep/gate_resets.py --top ftr_part
	$(PYTHON_EXE) tests/lockstep/gate_resets.py --top ftr_top

reset-sweep:
	THREADS=$(THREADS) tests/lockstep/reset_sweep.sh

reset-sweep-fault:
	! THREADS=$(THREADS) SEEDS=11 FAULT=$(SWEEP_FAULT) tests/lockstep/reset_sweep.sh

# The top-level bench with every partition at MULTIPLIERS = 2, from a copy of the partition's
# source; multipliers-fault runs it on a copy of rtl/ with MULTIPLIERS_FAULT applied and
# passes only if a run then fails
MULTIPLIERS_FAULT ?= tests/faults/dual_filter_ky.patch
.PHONY: multipliers multipliers-fault
multipliers:
	BUILD_DIR=build/multipliers THREADS=$(THREADS) tests/multipliers/run.sh

multipliers-fault:
	BUILD_DIR=build/multipliers_fault THREADS=$(THREADS) tests/multipliers/run.sh --fault $(MULTIPLIERS_FAULT)

# Partition through placement with the flow checks, for CI
ci-flow: check-part

# Every check of a landing: model tests, benches, the partition's flow, early sign-off of both levels
ci:
	THREADS=$(THREADS) tests/ci.sh

clean:
	rm -rf $(PART) $(TOP)

# Wire capacitance per routing layer fitted to the top's extraction (the values in
# flow/ftr_top/route.tcl come from a trial top's route stage, runs/wire_rc_1.rst)
.PHONY: wire-rc-fit
wire-rc-fit: $(TOP)/route.odb
	PART_VIEWS=$(PART_VIEWS) SDC=$(TOP_SDC) $(OPENROAD) -log $(TOP)/logs/wire_rc_dump.log flow/ftr_top/wire_rc_dump.tcl
	$(PYTHON_EXE) flow/wire_rc_fit.py --def $(TOP)/reports/wire_rc_route.def --caps $(TOP)/reports/wire_caps_route.txt

# LEF abstract of the finished top, by the hand-off's script, for the outline check. It is
# written again on every call, since a rule on the database would let make rebuild the top.
.PHONY: views-top
views-top:
	rm -f $(TOP)/views/ftr_top.lef
	mkdir -p $(TOP)/logs
	TOP_DB=$(TOP)/final.odb OUT=$(TOP)/views/ftr_top.lef $(OPENROAD) -log $(TOP)/logs/views_lef.log \
	  flow/handoff/abstract.tcl

# The project's own checks on the finished levels, beside sign-off: flat timing of every mode at
# both corners (one corner a session), supply EM and the IR shares from sign-off's runs, the
# floorplan of both levels and the sizing rule. Nothing here rebuilds the layout, and every
# check runs even when an earlier one fails.
FINAL_PART_DB ?= $(PART)/final.odb
# Sign-off's extraction of each level, whose RC follows the corner (CORNER stands for its name)
FLAT_TOP_SPEF ?= build/signoff/ftr_top/parasitics/CORNER.spef
FLAT_PART_SPEF ?= build/signoff/ftr_part/parasitics/CORNER.spef
FINAL_TOP_DB ?= $(TOP)/final.odb
.PHONY: own-checks
own-checks:
	mkdir -p build/checks
	status=0; \
	for corner in slow fast; do \
	  for mode in func shift mbist; do \
	    CORNER=$$corner SIGNOFF_MODE=$$mode TOP_SPEF=$(FLAT_TOP_SPEF) PART_SPEF=$(FLAT_PART_SPEF) \
	      sta -threads $(THREADS) -no_splash -exit checks/flat_timing.tcl || status=1; \
	  done; \
	done; \
	openroad -python -no_splash -exit checks/em.py < /dev/null || status=1; \
	$(PYTHON_EXE) checks/ir_share.py || status=1; \
	DB=$(FINAL_PART_DB) $(OPENROAD) checks/floorplan.tcl || status=1; \
	DB=$(FINAL_TOP_DB) $(OPENROAD) checks/floorplan.tcl || status=1; \
	echo $$status > build/checks/own_checks.status
	$(MAKE) --no-print-directory sizing-part || echo 1 > build/checks/own_checks.status
	$(MAKE) --no-print-directory views-top || echo 1 > build/checks/own_checks.status
	$(PYTHON_EXE) checks/outline.py --report build/checks/outline.txt \
	  ftr_part:$(PART)/final.gds:$(PART)/views/ftr_part.lef:$(PART)/final.def \
	  ftr_top:$(TOP)/final_unmerged.gds:$(TOP)/views/ftr_top.lef:$(TOP)/final.def \
	  ftr_top:$(TOP)/final.gds:$(TOP)/views/ftr_top.lef:$(TOP)/final.def || echo 1 > build/checks/own_checks.status
	exit $$(cat build/checks/own_checks.status)

# Sign-off of both levels from a clean checkout: the partition to its GDS and views, the top
# on those views to its GDS, the sign-off command at each level (the partition first, since the
# top's levels check reads its run), the stricter antenna deck on both GDS, the netlist
# simulations and the own checks. The partition's sign-off and antenna runs go alongside the
# top's flow, and the top's antenna run and the simulations alongside its sign-off. Every step
# runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_ARGS ?= --record
.PHONY: signoff antenna
signoff:
	mkdir -p build/checks
	rm -f build/checks/*.status
	status=0; \
	$(MAKE) --no-print-directory gds-part views-part || status=1; \
	( signoff run signoff/ftr_part.toml $(SIGNOFF_ARGS) > build/checks/signoff_ftr_part.out 2>&1; \
	  echo $$? > build/checks/signoff_ftr_part.status ) & \
	( $(PYTHON_EXE) checks/antenna.py ftr_part:$(PART)/final.gds --out build/checks/antenna_part \
	  > build/checks/antenna_part.out 2>&1; echo $$? > build/checks/antenna_part.status ) & \
	$(MAKE) --no-print-directory gds-top PART_VIEWS=$(PART)/views || status=1; \
	wait; \
	( $(PYTHON_EXE) checks/antenna.py ftr_top:$(TOP)/final.gds --out build/checks/antenna_top \
	  > build/checks/antenna_top.out 2>&1; echo $$? > build/checks/antenna_top.status ) & \
	( $(MAKE) --no-print-directory scansim fourstate mbistsim > build/checks/netlist_sims.out 2>&1; \
	  echo $$? > build/checks/netlist_sims.status ) & \
	signoff run signoff/ftr_top.toml $(SIGNOFF_ARGS) || status=1; \
	wait; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	for step in signoff_ftr_part antenna_part antenna_top netlist_sims; do \
	  echo "$$step: exit $$(cat build/checks/$$step.status 2>/dev/null || echo missing)"; \
	  test "$$(cat build/checks/$$step.status 2>/dev/null)" = 0 || status=1; \
	done; \
	exit $$status

# Power breakdown of each level from its sign-off run (runs/power_1.rst), and the flow's
# estimate of a stage with that run's activity: make power-estimate LEVEL=ftr_part STAGE=grt
.PHONY: power-breakdown power-estimate
power-breakdown:
	mkdir -p build/checks
	$(PYTHON_EXE) flow/power_breakdown.py --run build/signoff/ftr_part --netlist $(PART)/final.v \
	  > build/checks/power_ftr_part.txt
	$(PYTHON_EXE) flow/power_breakdown.py --run build/signoff/ftr_top --netlist $(TOP)/final.v \
	  > build/checks/power_ftr_top.txt
LEVEL ?= ftr_part
STAGE ?= grt
power-estimate:
	mkdir -p build/$(LEVEL)/logs
	LEVEL=$(LEVEL) STAGE=$(STAGE) GRT=$(if $(filter grt route eco final,$(STAGE)),1,0) \
	  ACTIVITY=build/signoff/$(LEVEL)/activity/activity.tcl PART_VIEWS=$(PART)/views \
	  SDC=flow/sdc/$(LEVEL).sdc $(OPENROAD) -log build/$(LEVEL)/logs/power_$(STAGE).log flow/power_estimate.tcl

# The stricter antenna deck on both levels' final GDS
antenna:
	$(PYTHON_EXE) checks/antenna.py ftr_part:$(PART)/final.gds ftr_top:$(TOP)/final.gds
include flow/handoff/handoff.mk
