# Hand-off views for chip integration, built into HANDOFF from the finished databases and
# sign-off's runs on them; nothing of them is committed. TOP_RUN and PART_RUN name the runs
# that made the databases (e.g. TOP_RUN=top_route_6 PART_RUN=part_eco_2), for the manifest.
# Finished databases are taken as they are with make -o, e.g. -o $(HANDOFF_TOP_DIR)/final.odb.
HANDOFF ?= build/handoff
SIGNOFF_DIR ?= build/signoff
# The top's database, its sign-off run and the name of its sign-off configuration
HANDOFF_TOP_DIR ?= $(TOP)
HANDOFF_TOP_SIGNOFF ?= $(SIGNOFF_DIR)/ftr_top
HANDOFF_TOP_CONFIG ?= ftr_top
HANDOFF_TOP := $(HANDOFF)/ftr_top
HANDOFF_PART := $(HANDOFF)/ftr_part
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := slow typ fast
HANDOFF_RC_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift mbist
# The top's outline and pins as released, which every later LEF must keep
HANDOFF_PIN_TABLE ?= flow/handoff/ftr_top_pins_release_1_1.csv

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(and $(TOP_RUN),$(PART_RUN)),)
$(error TOP_RUN and PART_RUN name the runs that made $(HANDOFF_TOP_DIR)/final.odb and $(PART)/final.odb)
endif
endif

HANDOFF_TOP_LIBS := $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ftr_top_$(c).lib)
HANDOFF_TOP_SHIFT_LIBS := $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ftr_top_shift_$(c).lib)
HANDOFF_TOP_FILES := $(HANDOFF_TOP)/ftr_top.gds $(HANDOFF_TOP)/ftr_top.lef $(HANDOFF_TOP)/ftr_top.v \
  $(HANDOFF_TOP_LIBS) $(HANDOFF_TOP_SHIFT_LIBS) \
  $(foreach c,$(HANDOFF_RC_CORNERS),$(HANDOFF_TOP)/ftr_top_$(c).spef) \
  $(foreach m,$(HANDOFF_MODES),$(HANDOFF_TOP)/ftr_top_$(m).sdc) $(HANDOFF_TOP)/ftr_top_supply.rst
HANDOFF_PART_FILES := $(HANDOFF_PART)/ftr_part.gds $(HANDOFF_PART)/ftr_part.lef $(HANDOFF_PART)/ftr_part.v \
  $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_PART)/ftr_part_$(c).lib) \
  $(foreach c,$(HANDOFF_RC_CORNERS),$(HANDOFF_PART)/ftr_part_$(c).spef) $(HANDOFF_PART)/ftr_part_supply.rst
HANDOFF_PART_LIBS := $(foreach c,$(HANDOFF_CORNERS),$(PART)/views/ftr_part_$(c).lib)
HANDOFF_TCL := flow/handoff/setup.tcl $(wildcard flow/lib/*.tcl)
# Environment of the OpenROAD sessions on the top. CORNER in the SPEF's name stands for the
# kit's corner name.
HANDOFF_TOP_SPEF ?= $(HANDOFF_TOP_SIGNOFF)/parasitics/CORNER.spef
handoff_inputs = TOP_DB=$(HANDOFF_TOP_DIR)/final.odb PART_VIEWS=$(PART)/views SDC=$(TOP_SDC) TOP_RUN=$(TOP_RUN) \
  TOP_SPEF=$(HANDOFF_TOP_SPEF)
handoff_session = $(handoff_inputs) OUT=$@

.PHONY: handoff handoff-check handoff-driving-cell
handoff: $(HANDOFF_TOP_FILES) $(HANDOFF_PART_FILES)
	$(PYTHON_EXE) flow/handoff/manifest.py --out $(HANDOFF)/MANIFEST.txt \
	  --level ftr_top:$(TOP_RUN):$(HANDOFF_TOP_DIR)/final.odb --level ftr_part:$(PART_RUN):$(PART)/final.odb \
	  --record $(HANDOFF_LOGS)/ftr_top_signoff.txt --record $(HANDOFF_LOGS)/ftr_part_signoff.txt \
	  $(HANDOFF_TOP_FILES) $(HANDOFF_PART_FILES)

# Sign-off's run of each level must have read the same database, or its extraction and IR
# files belong to another layout
$(HANDOFF_LOGS)/ftr_top_signoff.txt: $(HANDOFF_TOP_DIR)/final.odb flow/handoff/signoff_match.py $(wildcard $(HANDOFF_TOP_SIGNOFF)/report.json)
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/handoff/signoff_match.py --level ftr_top --database $(HANDOFF_TOP_DIR)/final.odb \
	  --signoff $(HANDOFF_TOP_SIGNOFF) --configuration $(HANDOFF_TOP_CONFIG) --out $@
$(HANDOFF_LOGS)/ftr_part_signoff.txt: $(PART)/final.odb flow/handoff/signoff_match.py $(wildcard $(SIGNOFF_DIR)/ftr_part/report.json)
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/handoff/signoff_match.py --level ftr_part --database $(PART)/final.odb \
	  --signoff $(SIGNOFF_DIR)/ftr_part --out $@

# Top: GDS with the partitions merged, netlist, abstract
$(HANDOFF_TOP)/ftr_top.gds: $(HANDOFF_TOP_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_TOP)/ftr_top.v: $(HANDOFF_TOP_DIR)/final.odb
	mkdir -p $(@D)
	cp $(HANDOFF_TOP_DIR)/final.v $@
$(HANDOFF_TOP)/ftr_top.lef: $(HANDOFF_TOP_DIR)/final.odb flow/handoff/abstract.tcl $(HANDOFF_TCL)
	mkdir -p $(HANDOFF_LOGS)
	$(handoff_session) $(OPENROAD) -log $(HANDOFF_LOGS)/ftr_top_lef.log flow/handoff/abstract.tcl

# Liberty of the top in modes func and shift, one corner and mode a session. mbist has func's
# constraints, so the func view serves it.
$(HANDOFF_TOP_LIBS): $(HANDOFF_TOP)/ftr_top_%.lib: $(HANDOFF_TOP_DIR)/final.odb $(PART)/views/ftr_part_%.lib \
                     $(HANDOFF_LOGS)/ftr_top_signoff.txt $(TOP_SDC) flow/handoff/liberty.tcl $(HANDOFF_TCL)
	mkdir -p $(HANDOFF_LOGS)
	$(handoff_session) CORNER=$* SIGNOFF_MODE=func $(OPENROAD) -log $(HANDOFF_LOGS)/ftr_top_$*_lib.log flow/handoff/liberty.tcl
$(HANDOFF_TOP_SHIFT_LIBS): $(HANDOFF_TOP)/ftr_top_shift_%.lib: $(HANDOFF_TOP_DIR)/final.odb $(PART)/views/ftr_part_%.lib \
                           $(HANDOFF_LOGS)/ftr_top_signoff.txt $(TOP_SDC) flow/handoff/liberty.tcl $(HANDOFF_TCL)
	mkdir -p $(HANDOFF_LOGS)
	$(handoff_session) CORNER=$* SIGNOFF_MODE=shift $(OPENROAD) -log $(HANDOFF_LOGS)/ftr_top_shift_$*_lib.log \
	  flow/handoff/liberty.tcl

# Constraints of each mode
$(HANDOFF_TOP)/ftr_top_%.sdc: $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_PART_LIBS) $(HANDOFF_LOGS)/ftr_top_signoff.txt \
                              $(TOP_SDC) flow/handoff/sdc.tcl $(HANDOFF_TCL)
	mkdir -p $(HANDOFF_LOGS)
	$(handoff_session) SIGNOFF_MODE=$* $(OPENROAD) -log $(HANDOFF_LOGS)/ftr_top_$*_sdc.log flow/handoff/sdc.tcl

# Partition: GDS, netlist, and the routed views that the top was built on
$(HANDOFF_PART)/ftr_part.gds: $(PART)/final.gds
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_PART)/ftr_part.v: $(PART)/final.odb
	mkdir -p $(@D)
	cp $(PART)/final.v $@
$(HANDOFF_PART)/ftr_part.lef: $(PART)/views/ftr_part.lef
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_PART)/ftr_part_%.lib: $(PART)/views/ftr_part_%.lib
	mkdir -p $(@D)
	cp $< $@

# Both levels: sign-off's extraction at each RC corner, and IR drop and supply EM at the peak
# workload. checks/em.py fails while a level's supply EM does, and its table is still written:
# only a missing table stops the report.
$(HANDOFF_TOP)/ftr_top_%.spef: $(HANDOFF_LOGS)/ftr_top_signoff.txt
	mkdir -p $(@D)
	cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$*.spef $@
$(HANDOFF_PART)/ftr_part_%.spef: $(HANDOFF_LOGS)/ftr_part_signoff.txt
	mkdir -p $(@D)
	cp $(SIGNOFF_DIR)/ftr_part/parasitics/$*.spef $@

handoff_em = rm -f $@ && openroad -python -no_splash -exit checks/em.py --report $@ $(1):$(3)/ir:$(2) \
  < /dev/null > $(HANDOFF_LOGS)/$(1)_em.log 2>&1 || test -s $@ || (tail -5 $(HANDOFF_LOGS)/$(1)_em.log; exit 1)
$(HANDOFF_LOGS)/ftr_top_em.json: $(HANDOFF_LOGS)/ftr_top_signoff.txt checks/em.py
	$(call handoff_em,ftr_top,$(HANDOFF_TOP_DIR)/final.odb,$(HANDOFF_TOP_SIGNOFF))
	tail -1 $(HANDOFF_LOGS)/ftr_top_em.log
$(HANDOFF_LOGS)/ftr_part_em.json: $(HANDOFF_LOGS)/ftr_part_signoff.txt checks/em.py
	$(call handoff_em,ftr_part,$(PART)/final.odb,$(SIGNOFF_DIR)/ftr_part)
	tail -1 $(HANDOFF_LOGS)/ftr_part_em.log

$(HANDOFF_TOP)/ftr_top_supply.rst: $(HANDOFF_LOGS)/ftr_top_em.json flow/handoff/supply_report.py
	$(PYTHON_EXE) flow/handoff/supply_report.py --level ftr_top --run $(TOP_RUN) --database $(HANDOFF_TOP_DIR)/final.odb \
	  --signoff $(HANDOFF_TOP_SIGNOFF) --em $< --out $@
$(HANDOFF_PART)/ftr_part_supply.rst: $(HANDOFF_LOGS)/ftr_part_em.json flow/handoff/supply_report.py
	$(PYTHON_EXE) flow/handoff/supply_report.py --level ftr_part --run $(PART_RUN) --database $(PART)/final.odb \
	  --signoff $(SIGNOFF_DIR)/ftr_part --em $< --out $@

# The views read back by themselves: the manifest against its files, the top LEF's outline and
# pins against the released pin table, then the top's LEF with the Liberty of func and of shift at
# each corner, one corner and mode a session, under a wrapper that instantiates ftr_top. Each
# mode's SDC is then read in full on ftr_top.v linked on the partition's LEF and Liberty, with
# the top's extraction at every corner, and ftr_part.v with its own. Last, both GDS files against
# their LEF outlines and the partitions in the top's GDS against the partition's. It builds
# nothing of the hand-off, so a missing view fails it. Every step runs even when an earlier one
# fails.
handoff-check:
	mkdir -p $(HANDOFF)/check
	rm -f $(HANDOFF)/check/ftr_top_wrapper.v
	status=0; \
	$(PYTHON_EXE) flow/handoff/manifest.py --verify $(HANDOFF)/MANIFEST.txt || status=1; \
	$(PYTHON_EXE) flow/handoff/pin_table.py --lef $(HANDOFF_TOP)/ftr_top.lef --compare $(HANDOFF_PIN_TABLE) || status=1; \
	$(PYTHON_EXE) flow/handoff/wrapper.py --lef $(HANDOFF_TOP)/ftr_top.lef --out $(HANDOFF)/check/ftr_top_wrapper.v \
	  || status=1; \
	for mode in func shift; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    view=$$(test $$mode = func && echo $$corner || echo $${mode}_$$corner); \
	    CORNER=$$corner SIGNOFF_MODE=$$mode VIEWS=$(HANDOFF_TOP) WRAPPER=$(HANDOFF)/check/ftr_top_wrapper.v \
	      REPORT=$(HANDOFF)/check/ftr_top_$$view.rpt \
	      $(OPENROAD) -log $(HANDOFF)/check/ftr_top_$$view.log flow/handoff/check.tcl || status=1; \
	  done; \
	done; \
	for mode in $(HANDOFF_MODES); do \
	  LEVEL=ftr_top SIGNOFF_MODE=$$mode VIEWS=$(HANDOFF_TOP) PART_VIEWS=$(HANDOFF_PART) \
	    REPORT=$(HANDOFF)/check/ftr_top_netlist_$$mode.rpt \
	    $(OPENROAD) -log $(HANDOFF)/check/ftr_top_netlist_$$mode.log flow/handoff/check_netlist.tcl || status=1; \
	done; \
	LEVEL=ftr_part PART_VIEWS=$(HANDOFF_PART) REPORT=$(HANDOFF)/check/ftr_part_netlist.rpt \
	  $(OPENROAD) -log $(HANDOFF)/check/ftr_part_netlist.log flow/handoff/check_netlist.tcl || status=1; \
	$(PYTHON_EXE) checks/outline.py ftr_top:$(HANDOFF_TOP)/ftr_top.gds:$(HANDOFF_TOP)/ftr_top.lef \
	  ftr_part:$(HANDOFF_PART)/ftr_part.gds:$(HANDOFF_PART)/ftr_part.lef > $(HANDOFF)/check/outline.txt || status=1; \
	grep -E '^(PASS|FAIL|  error)' $(HANDOFF)/check/outline.txt; \
	$(PYTHON_EXE) flow/handoff/gds_partitions.py --top $(HANDOFF_TOP)/ftr_top.gds --part $(HANDOFF_PART)/ftr_part.gds \
	  || status=1; \
	exit $$status

# The clk arcs of the top's func Liberty at one corner, written as the hand-off writes it and
# again with the constraints' driving cell (sg13g2_buf_4) on the clock ports, and compared arc by
# arc. It reads the database, the partition's views and the extraction that make handoff reads
# (HANDOFF_TOP_DIR, PART, HANDOFF_TOP_SPEF) where they are, and builds nothing of the hand-off.
HANDOFF_DRIVE_CORNER ?= slow
handoff_drive = $(HANDOFF)/check/ftr_top_$(HANDOFF_DRIVE_CORNER)
handoff-driving-cell:
	mkdir -p $(HANDOFF)/check
	rm -f $(handoff_drive)_undriven.lib $(handoff_drive)_driven.lib $(handoff_drive)_driving_cell.rpt
	$(handoff_inputs) CORNER=$(HANDOFF_DRIVE_CORNER) SIGNOFF_MODE=func OUT=$(handoff_drive)_undriven.lib \
	  $(OPENROAD) -log $(handoff_drive)_undriven.log flow/handoff/liberty.tcl
	$(handoff_inputs) CORNER=$(HANDOFF_DRIVE_CORNER) SIGNOFF_MODE=func OUT=$(handoff_drive)_driven.lib \
	  $(OPENROAD) -log $(handoff_drive)_driven.log flow/handoff/driving_cell.tcl
	cmp -s $(handoff_drive)_undriven.lib $(HANDOFF_TOP)/ftr_top_$(HANDOFF_DRIVE_CORNER).lib \
	  && echo "the view without driving cell is the hand-off's ftr_top_$(HANDOFF_DRIVE_CORNER).lib" \
	  || echo "the view without driving cell differs from $(HANDOFF_TOP)/ftr_top_$(HANDOFF_DRIVE_CORNER).lib or that is missing"
	$(PYTHON_EXE) flow/handoff/clock_arc_shift.py --before $(handoff_drive)_undriven.lib \
	  --after $(handoff_drive)_driven.lib --clock clk --out $(handoff_drive)_driving_cell.rpt
