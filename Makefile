DESIGN  := privet_ulc
LANES   ?= 3
# Thread count of the layout of record (R33). Each stage's stamp holds it, so another count
# builds another layout; this is the one place that sets it.
THREADS ?= 8
BUILD   ?= build/$(DESIGN)
KIT     ?= build/kit

include tools/tools.mk

STAGE = python3 scripts/stage.py
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

export THREADS BUILD KIT LANES PLATFORM_DIR

.PHONY: all synth floorplan place cts route eco final early check-floorplan check-floorplan-fails \
        drop-map ir-breakdown tree-levels \
        picture sim bench test model-check layout-check signoff clean kit

all: place

# KIT
# Run-time copies of the slow and fast Liberty, unpacked once. The SRAMs have one view for both.
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_ORDER := LVT SLVT RVT
CELL_LIBS := $(foreach vt,$(VT_ORDER), \
  $(KIT)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
  $(KIT)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
  $(KIT)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib \
  $(KIT)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
  $(KIT)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FAST_CELL_LIBS := $(foreach vt,$(VT_ORDER), \
  $(KIT)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib \
  $(KIT)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib \
  $(KIT)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib \
  $(KIT)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib \
  $(KIT)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
MACRO_LIBS := $(KIT)/fakeram7_2048x39.lib $(KIT)/fakeram7_256x32.lib
export SLOW_LIBS := $(CELL_LIBS) $(MACRO_LIBS)
export FAST_LIBS := $(FAST_CELL_LIBS) $(MACRO_LIBS)

$(KIT)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(KIT)
	zcat $< > $@.part && mv $@.part $@

$(KIT)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(KIT)
	cp $< $@

kit: $(SLOW_LIBS) $(FAST_LIBS)

# SYNTHESIS
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SYNTH_SDC_FILES := constraints/mode_b.sdc constraints/functional.sdc constraints/electrical.sdc
export TOP := $(DESIGN)
export RTL_FILES
export SYNTH_LIBS := $(SLOW_LIBS)
export SYNTH_PARAMETERS := LANES=$(LANES)
export SYNTH_SDC := constraints/mode_b.sdc
export SYNTH_EFFORT ?= medium
export SYNTH_DONT_USE := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
export SYNTH_NETLIST := $(BUILD)/1_synth.v
export REPORTS := $(BUILD)/reports

synth: kit
	@mkdir -p $(REPORTS)
	$(STAGE) 1_synth --build $(BUILD) --inputs $(RTL_FILES) $(SYNTH_SDC_FILES) $(TOOL_FILES) $(SLOW_LIBS) \
	  --values "$(SYNTH_PARAMETERS)" "$(SYNTH_DONT_USE)" "$(SYNTH_EFFORT)" \
	  --outputs $(SYNTH_NETLIST) -- $(SYNTH_RUN)

# LAYOUT
FLOW_SETUP := flow/config.tcl flow/setup.tcl $(TOOL_FILES)

floorplan: synth
	$(STAGE) 2_floorplan --build $(BUILD) \
	  --inputs $(BUILD)/1_synth.v $(FLOW_SETUP) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl \
	  --outputs $(BUILD)/2_floorplan.odb -- $(PNR_RUN) flow/floorplan.tcl

place: floorplan
	$(STAGE) 3_place --build $(BUILD) \
	  --inputs $(BUILD)/2_floorplan.odb $(FLOW_SETUP) $(SDC_FILES) flow/place.tcl flow/pdn.tcl flow/scan.tcl \
	  --outputs $(BUILD)/3_place.odb $(BUILD)/3_place.def -- $(PNR_RUN) flow/place.tcl

cts: place
	$(STAGE) 4_cts --build $(BUILD) \
	  --inputs $(BUILD)/3_place.odb $(FLOW_SETUP) $(SDC_FILES) flow/cts.tcl flow/clock_tree.tcl flow/scan.tcl \
	  --outputs $(BUILD)/4_cts.odb -- $(PNR_RUN) flow/cts.tcl

route: cts
	$(STAGE) 5_route --build $(BUILD) \
	  --inputs $(BUILD)/4_cts.odb $(FLOW_SETUP) $(SDC_FILES) flow/route.tcl \
	  --outputs $(BUILD)/5_route.odb -- $(PNR_RUN) flow/route.tcl

# The ECO and the final stage read their wires from sign-off's extraction (flow/extract.tcl).
EXTRACT_FILES := flow/extract.tcl scripts/views/extract.tcl
export EXTRACT_RUN
export EXTRACT_LEFS = $(VIEW_LEFS)

# The ECO repairs what is left on the routed, extracted layout, and passes it on unchanged when
# nothing fails.
eco: route
	$(STAGE) 5_eco --build $(BUILD) \
	  --inputs $(BUILD)/5_route.odb $(FLOW_SETUP) $(SDC_FILES) flow/eco.tcl flow/clock_tree.tcl $(EXTRACT_FILES) \
	  --outputs $(BUILD)/5_eco.odb -- $(PNR_RUN) flow/eco.tcl

final: eco
	$(STAGE) 6_final --build $(BUILD) \
	  --inputs $(BUILD)/5_eco.odb $(FLOW_SETUP) $(SDC_FILES) flow/final.tcl $(EXTRACT_FILES) \
	  --outputs $(BUILD)/6_final.def -- $(PNR_RUN) flow/final.tcl
	$(STAGE) 6_gds --build $(BUILD) --inputs $(BUILD)/6_final.def scripts/gds_merge.py \
	  --outputs $(BUILD)/6_final.gds -- python3 scripts/gds_merge.py $(BUILD)/6_final.def $(BUILD)/6_final.gds

# CHECKS
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

check-floorplan: place
	$(PNR_RUN) scripts/check_floorplan.tcl

# The check must reject the placed DEF once one buffer SRAM is turned.
check-floorplan-fails: place
	python3 scripts/turn_macro.py $(BUILD)/3_place.def $(BUILD)/turned.def
	if CHECK_DEF=$(BUILD)/turned.def $(PNR_RUN) scripts/check_floorplan.tcl; then \
	  echo "The floorplan check passed a turned SRAM"; exit 1; \
	else \
	  echo "The floorplan check rejected the turned SRAM, as it must"; \
	fi

picture: final
	QT_QPA_PLATFORM=offscreen $(VIEW_RUN) scripts/picture.tcl
	mkdir -p doc/images
	python3 scripts/shrink_png.py $(BUILD)/placed_full.png doc/images/placed.png

# SUPPLY AND CLOCK TREE DIAGNOSIS
# The drop map of both rails from a sign-off run's ir check, the drop of each group of layers
# (scripts/ir_breakdown) and the clock tree by level (scripts/tree_delay.tcl, scripts/tree_levels.py).
DROP_LAYOUT ?= R42
drop-map:
	python3 scripts/drop_map.py $(SIGNOFF_RUN)/ir doc/images/drop_$(DROP_LAYOUT).png

ir-breakdown:
	PNR_RUN="$(PNR_RUN)" scripts/ir_breakdown $(SIGNOFF_RUN) $(BUILD)/6_final.odb $(BUILD)/ir_breakdown

tree-levels: kit
	LAYOUT_DB=$(BUILD)/6_final.odb SPEF_SS=$(BUILD)/6_final.spef TREE_REPORT=$(BUILD)/tree_delay.rpt \
	  $(PNR_RUN) scripts/tree_delay.tcl > $(BUILD)/tree_delay.log 2>&1 && cat $(BUILD)/tree_delay.rpt
	python3 scripts/tree_levels.py $(BUILD)/6_final.def

# SIMULATION
SIGNOFF_JOBS ?= $(THREADS)

model-check:
	python3 tests/test_model.py
	python3 tests/gen_cases.py --lanes $(LANES) --check

sim bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

# The test command: the model, the cases, the testbench with its coverage and mutants.
test: model-check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/test

# LAYOUT CHECKS
# The routed layout's constraints, macros, supplies, wiring and slack, held to the open items.
layout-check: final
	signoff run $(SIGNOFF_CONFIG) --only lock,macros,grid,routing,constrained,sdc,exceptions,slack -j $(SIGNOFF_JOBS) --out build/signoff/layout_check

# SIGN-OFF
# Every stage from a clean build folder to GDS and the hand-off views, the whole sign-off, then the
# project's own checks, each on the layout and on its bad input; -k runs all of them past a
# failure. SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff: final views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) -k checks checks-fail; checks=$$?; \
	test $$status -eq 0 -a $$checks -eq 0

clean:
	rm -rf $(BUILD)

include scripts/checks.mk
include tools/timer.mk
include scripts/views.mk
include tools/equiv.mk
