# Functional ECO of release 1.1 on the released top. The patches in eco/ are applied to a copy
# of the frozen RTL and testbench under $(ECO)/src, which the patched synthesis, the ECO's
# sign-off configuration and its netlist simulations read; the frozen files are not touched.
ECO := build/ftr_top_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/part/*.sv)) \
          $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv))
STD_LIB := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# The ECO starts from the top that make signoff built on the routed partition's views. With the
# default PART_VIEWS, make would take the released top as out of date and build another one on
# the placed partition's estimate views in its place.
ECO_GOALS := eco-top eco-gds eco-picture $(ECO)/%
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS))$(filter $(ECO),$(HANDOFF_TOP_DIR)),)
ifneq ($(PART_VIEWS),$(PART)/views)
$(error the ECO is built on the released top, whose partition views are $(PART)/views: add PART_VIEWS=$(PART)/views)
endif
endif

.PHONY: eco-src eco-synth eco-top eco-gds eco-sims eco-checks
eco-src: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(TOP_RTL) tb/ftr_top_tb.sv $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch --quiet --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	touch $@

# The patched RTL through the frozen synthesis script, with the top's settings
eco-synth: $(ECO)/ftr_top.v
$(ECO)/ftr_top.v: $(ECO_SRC)/patched flow/synth/synth.tcl flow/synth/abc.script
	$(call synthesize,ftr_top,$(ECO_RTL),$(TOP_MACROS) $(PART_MACROS),ftr_part,,KEEP_REGISTERS=1 LCU_MAP=kogge-stone)

# Changed cones between the released and the patched synthesis
$(ECO)/cones.tcl: $(TOP)/ftr_top.v $(ECO)/ftr_top.v $(TOP)/final.odb flow/eco/cones.py
	$(PYTHON_EXE) flow/eco/cones.py --released $(TOP)/ftr_top.v --patched $(ECO)/ftr_top.v \
	  --placed $(TOP)/final.v --standard $(STD_LIB) --out $@ \
	  --liberty $(STD_LIB) $(foreach m,$(TOP_MACROS),$(SRAM_LIB_DIR)/$(m)_slow_1p08V_125C.lib) \
	  $(PART)/views/ftr_part_slow.lib > $(ECO)/cones.txt

# The ECO on the released top's final database, with the routed partition's views; the start's
# hashes are kept beside its reports, to be compared with release 1.0's
eco-top: $(ECO)/final.odb
$(ECO)/final.odb: $(TOP)/final.odb $(ECO)/cones.tcl flow/ftr_top/eco_func.tcl flow/ftr_top/route.tcl
	mkdir -p $(ECO)/logs $(ECO)/reports
	sha256sum $(TOP)/final.odb $(PART)/final.odb > $(ECO)/reports/start_sha256.txt
	BUILD_DIR=$(ECO) ECO_START=$(TOP)/final.odb SDC=$(TOP_SDC) PART_VIEWS=$(PART)/views \
	  $(OPENROAD) -log $(ECO)/logs/eco_func.log flow/ftr_top/eco_func.tcl
$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef: $(ECO)/final.odb ;

eco-gds: $(ECO)/final.gds
$(ECO)/final.gds: $(ECO)/final.def $(TOP_GDS) flow/merge_gds.py $(PART)/final.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/sg13g2.lyt \
	  --output $(ECO)/klayout.lyt --lef-files $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef \
	  $(foreach m,$(TOP_MACROS),$(SRAM_LEF)/$(m).lef) $(PART)/views/ftr_part.lef \
	  --reference-dir $(ECO) --map-files $(KIT_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)|ftr_part' klayout -zz -rd design_name=ftr_top -rd in_def=$(ECO)/final.def \
	  -rd in_files="$(TOP_GDS)" -rd seal_file= -rd out_file=$(ECO)/final_unmerged.gds -rd tech_file=$(ECO)/klayout.lyt \
	  -rd layer_map=$(KIT_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(ECO)/logs/gds.log 2>&1 \
	  || (tail -20 $(ECO)/logs/gds.log; exit 1)
	klayout -zz -rd in_file=$(ECO)/final_unmerged.gds -rd block_file=$(PART)/final.gds -rd block=ftr_part \
	  -rd out_file=$@ -r flow/merge_gds.py >> $(ECO)/logs/gds.log 2>&1 || (tail -20 $(ECO)/logs/gds.log; exit 1)

# Netlist simulations of the ECO's top: scan shift, four-state and MBIST through the TAP
eco-sims:
	$(MAKE) --no-print-directory scansim fourstate mbistsim TOP_NETLIST=$(ECO)/final.v

# Own checks on the ECO's top, beside its sign-off run: flat timing of every mode at both
# corners, supply EM and the IR shares from that run, and its floorplan
ECO_SIGNOFF := build/signoff/ftr_top_eco
eco-checks:
	mkdir -p build/checks
	status=0; \
	for corner in slow fast; do \
	  for mode in func shift mbist; do \
	    CORNER=$$corner SIGNOFF_MODE=$$mode TOP_NETLIST=$(ECO)/final.v TOP_SPEF=$(ECO_SIGNOFF)/parasitics/CORNER.spef \
	      PART_SPEF=$(FLAT_PART_SPEF) REPORT_DIR=build/checks/flat_timing_eco \
	      sta -threads $(THREADS) -no_splash -exit checks/flat_timing.tcl || status=1; \
	  done; \
	done; \
	openroad -python -no_splash -exit checks/em.py \
	  ftr_top_eco:$(ECO_SIGNOFF)/ir:$(ECO_SIGNOFF)/layout/final.odb < /dev/null || status=1; \
	$(PYTHON_EXE) checks/ir_share.py --top $(ECO_SIGNOFF)/report.json || status=1; \
	DB=$(ECO)/final.odb PLACED_DB=$(TOP)/place.odb $(OPENROAD) checks/floorplan.tcl || status=1; \
	exit $$status

# Picture of the ECO's area with the new cells boxed (runs/img/ftr_top_eco_area.png)
.PHONY: eco-picture
eco-picture: $(ECO)/final.gds
	$(PYTHON_EXE) flow/eco/eco_picture.py $(ECO)/final.gds $(ECO)/final.def $(TOP)/final.def $(ECO)/reports/eco_area.png
