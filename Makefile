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
TOP_LEFS := $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(foreach m,$(TOP_MACROS),$(SRAM_LEF)/$(m).lef) $(PART)/abstract/ftr_part.lef

.PHONY: all ci synth-part sizing-part floorplan-part pdn-part place-part abstract-part check-part \
        synth-top floorplan-top pdn-top place-top check-top ci-flow clean
.DELETE_ON_ERROR:

all: place-part check-part place-top check-top sizing-part

# Synthesis: DESIGN, SOURCES, MACROS, BLACKBOXES and PARAMETERS select the level
synthesize = mkdir -p $(@D)/logs && \
	DESIGN=$(1) SOURCES="$(2)" MACROS="$(3)" BLACKBOXES="$(4)" PARAMETERS="$(5)" \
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

# Top, with the partition as a black box
synth-top: $(TOP)/ftr_top.v
$(TOP)/ftr_top.v: $(TOP_RTL) flow/synth/synth.tcl flow/synth/abc.script
	$(call synthesize,ftr_top,$(TOP_RTL),$(TOP_MACROS) $(PART_MACROS),ftr_part,)

floorplan-top: $(TOP)/floorplan.odb
$(TOP)/floorplan.odb: $(TOP)/ftr_top.v $(PART)/abstract/ftr_part.lef flow/ftr_top/floorplan.tcl $(TOP_SETUP) $(TOP_SDC) \
                      $(foreach c,slow typ fast,$(PART)/abstract/ftr_part_$(c).lib)
	$(call stage,flow/ftr_top/floorplan.tcl,$(TOP_SDC))

pdn-top: $(TOP)/pdn.odb
$(TOP)/pdn.odb: $(TOP)/floorplan.odb flow/ftr_top/pdn.tcl
	$(call stage,flow/ftr_top/pdn.tcl,$(TOP_SDC))

place-top: $(TOP)/place.odb $(TOP)/reports/place.png
$(TOP)/place.odb: $(TOP)/pdn.odb flow/ftr_top/place.tcl
	$(call stage,flow/ftr_top/place.tcl,$(TOP_SDC))
$(TOP)/reports/place.png: $(TOP)/place.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(TOP)/place.def $@ $(TOP_LEFS)

# Flow, floorplan and scan checks on the placed top
check-top: $(TOP)/place.odb
	LEVEL=ftr_top SDC=$(TOP_SDC) $(OPENROAD) -log $(TOP)/logs/check_flow.log flow/check_flow.tcl
	LEVEL=ftr_top SDC=$(TOP_SDC) $(OPENROAD) -log $(TOP)/logs/check_floorplan.log flow/check_floorplan.tcl

# Partition through placement with the flow checks, for CI
ci-flow: check-part

# Every check of a landing: model tests, benches, the partition's flow, early sign-off of both levels
ci:
	THREADS=$(THREADS) tests/ci.sh

clean:
	rm -rf $(PART) $(TOP)
