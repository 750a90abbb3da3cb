# HAND-OFF VIEWS
# Everything is built from the final layout in $(BUILD); none of the flow's stages is run again.
VIEWS ?= build/views
VIEW_WORK := $(VIEWS)/work
VIEW_LAYOUT ?= R58
VIEW_MODES := mode_b mode_a scan_shift
VIEW_CORNERS := SS FF
VIEW_DB := $(BUILD)/6_final.odb
VIEW_DEF := $(BUILD)/6_final.def
VIEW_GDS := $(BUILD)/6_final.gds
VIEW_NOTE = Written by make views (scripts/views.mk) from layout $(VIEW_LAYOUT)

# The SRAM LEF of the cell kit is read too, as sign-off reads it for its extraction.
VIEW_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef \
  fakeram7_2048x39.lef fakeram7_256x32.lef)

# Liberty with the clock gate arcs that sign-off times
VIEW_KIT := $(KIT)/views
VIEW_LIBS_SS := $(patsubst $(KIT)/asap7sc7p5t_SEQ_%,$(VIEW_KIT)/asap7sc7p5t_SEQ_%,$(SLOW_LIBS))
VIEW_LIBS_FF := $(patsubst $(KIT)/asap7sc7p5t_SEQ_%,$(VIEW_KIT)/asap7sc7p5t_SEQ_%,$(FAST_LIBS))

$(VIEW_KIT)/asap7sc7p5t_SEQ_%.lib: $(KIT)/asap7sc7p5t_SEQ_%.lib scripts/views/gate_arcs.py
	@mkdir -p $(dir $@)
	python3 scripts/views/gate_arcs.py $< $@.part && mv $@.part $@

VIEW_SMALL := $(VIEWS)/privet_ulc.lef $(VIEWS)/clocks.rpt \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/privet_ulc_$(mode).sdc \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/privet_ulc_$(mode)_$(corner).lib))
VIEW_LARGE := $(VIEWS)/privet_ulc.gds $(VIEWS)/privet_ulc.v $(VIEWS)/privet_ulc.pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/privet_ulc_$(corner).spef)

.PHONY: views check-views check-views-fails check-models check-abstract check-models-fails check-abstract-fails

views: $(VIEW_SMALL) $(VIEW_LARGE) $(VIEWS)/manifest.sha256

# GDS
$(VIEWS)/privet_ulc.gds: $(VIEW_GDS) scripts/views/steady_gds.py
	@mkdir -p $(VIEWS)
	python3 scripts/views/steady_gds.py $< $@.part && mv $@.part $@

# ABSTRACT AND NETLISTS
$(VIEWS)/privet_ulc.lef $(VIEWS)/privet_ulc.v $(VIEWS)/privet_ulc.pg.v &: $(VIEW_DB) scripts/views/abstract.tcl scripts/views/stamp.py
	@mkdir -p $(VIEW_WORK)
	VIEW_DB=$(VIEW_DB) VIEW_LEF=$(VIEW_WORK)/abstract.lef VIEW_NETLIST=$(VIEW_WORK)/netlist.v \
	  VIEW_PG_NETLIST=$(VIEW_WORK)/netlist.pg.v nice -n 5 $(PNR_RUN) scripts/views/abstract.tcl > $(VIEW_WORK)/abstract.log 2>&1
	python3 scripts/views/stamp.py $(VIEW_WORK)/abstract.lef $(VIEWS)/privet_ulc.lef lef "$(VIEW_NOTE)"
	mv $(VIEW_WORK)/netlist.v $(VIEWS)/privet_ulc.v
	mv $(VIEW_WORK)/netlist.pg.v $(VIEWS)/privet_ulc.pg.v

# PARASITICS
# Sign-off extracts one model for every corner, so each corner's SPEF holds the same wires. The
# writer's date line is fixed, so that a rebuild gives the same bytes.
$(VIEW_WORK)/extracted.spef: $(VIEW_DEF) $(VIEW_LEFS) scripts/views/extract.tcl
	@mkdir -p $(VIEW_WORK)
	VIEW_LEFS="$(VIEW_LEFS)" VIEW_DEF=$(VIEW_DEF) VIEW_SPEF=$@.part PLATFORM_DIR=$(PLATFORM_DIR) \
	  nice -n 5 $(EXTRACT_RUN) scripts/views/extract.tcl > $(VIEW_WORK)/extract.log 2>&1
	mv $@.part $@

$(VIEWS)/privet_ulc_%.spef: $(VIEW_WORK)/extracted.spef
	sed '1,10s/^\*DATE ".*"$$/*DATE "layout $(VIEW_LAYOUT)"/' $< > $@.part
	head -n 10 $@.part | grep -qx '\*DATE "layout $(VIEW_LAYOUT)"'
	mv $@.part $@

# CONSTRAINTS AND TIMING MODELS
# For each mode and corner, in a session of its own: the reference arrivals of the port budgets
# as sign-off reads them, then the model from the standalone SDC less its driving cells.
define view_timing
$(VIEW_WORK)/arrivals_$(1)_$(2).tsv: $(VIEW_DEF) $(VIEW_LEFS) $(VIEW_WORK)/extracted.spef $(VIEW_LIBS_$(2)) $(SDC_FILES) scripts/views/arrivals.tcl
	VIEW_LIBS="$(VIEW_LIBS_$(2))" VIEW_LEFS="$(VIEW_LEFS)" VIEW_DEF=$(VIEW_DEF) VIEW_SPEF=$(VIEW_WORK)/extracted.spef VIEW_MODE=$(1) \
	  VIEW_ARRIVALS=$$@.part nice -n 5 $(TIMER_RUN) scripts/views/arrivals.tcl > $(VIEW_WORK)/arrivals_$(1)_$(2).log 2>&1
	mv $$@.part $$@

$(VIEW_WORK)/privet_ulc_$(1)_$(2).raw.lib: $(VIEW_DB) $(VIEW_WORK)/extracted.spef $(VIEW_LIBS_$(2)) $(VIEW_WORK)/model_$(1).sdc scripts/views/timing_model.tcl $(TIMER_SETUP)
	VIEW_LIBS="$(VIEW_LIBS_$(2))" VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_WORK)/extracted.spef VIEW_CORNER=$(2) \
	  VIEW_SDC=$(VIEW_WORK)/model_$(1).sdc VIEW_LIBRARY=privet_ulc_$(1)_$(2) VIEW_MODEL=$$@.part \
	  nice -n 5 $(PNR_RUN) scripts/views/timing_model.tcl > $(VIEW_WORK)/model_$(1)_$(2).log 2>&1
	mv $$@.part $$@

$(VIEWS)/privet_ulc_$(1)_$(2).lib: $(VIEW_WORK)/privet_ulc_$(1)_$(2).raw.lib $(VIEWS)/privet_ulc_$(1).sdc scripts/views/derate_arcs.py scripts/views/stamp.py
	python3 scripts/views/derate_arcs.py $$< $(VIEWS)/privet_ulc_$(1).sdc $(VIEW_WORK)/privet_ulc_$(1)_$(2).derated.lib
	python3 scripts/views/stamp.py $(VIEW_WORK)/privet_ulc_$(1)_$(2).derated.lib $$@ lib "$(VIEW_NOTE), mode $(1), corner $(2)"
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,$(mode),$(corner)))))

$(VIEWS)/privet_ulc_%.sdc: $(VIEW_WORK)/arrivals_%_SS.tsv $(VIEW_WORK)/arrivals_%_FF.tsv $(SDC_FILES) $(VIEW_DEF) scripts/views/standalone_sdc.py
	python3 scripts/views/standalone_sdc.py constraints/$*.sdc $@.part --layout $(VIEW_LAYOUT) \
	  --def-digest $$(sha256sum < $(VIEW_DEF) | cut -c1-64) \
	  --arrivals SS=$(VIEW_WORK)/arrivals_$*_SS.tsv FF=$(VIEW_WORK)/arrivals_$*_FF.tsv
	mv $@.part $@

# A driving cell on the clock port would be counted into every arc of the model.
$(VIEW_WORK)/model_%.sdc: $(VIEWS)/privet_ulc_%.sdc
	grep -v '^set_driving_cell' $< > $@.part
	test $$(grep -c '^set_driving_cell' $<) -eq 1
	mv $@.part $@

# CLOCK REPORT
# The project's clock report on the view SPEF, with the build's paths cut from its title.
$(VIEWS)/clocks.rpt: $(VIEW_DB) $(VIEWS)/privet_ulc_SS.spef $(VIEWS)/privet_ulc_FF.spef $(SLOW_LIBS) $(FAST_LIBS) $(SDC_FILES) $(FLOW_SETUP) \
    scripts/clock_report scripts/clock_report.tcl
	$(CHECK_ENV) SPEF_SS=$(VIEWS)/privet_ulc_SS.spef SPEF_FF=$(VIEWS)/privet_ulc_FF.spef nice -n 5 scripts/clock_report $(VIEW_DB) $(VIEW_WORK)/clock_report \
	  > $(VIEW_WORK)/clock_report.log 2>&1 || { tail -n 5 $(VIEW_WORK)/clock_report.log; exit 1; }
	sed -e 's#$(VIEW_DB)#6_final.odb of layout $(VIEW_LAYOUT)#g' -e 's#$(VIEWS)/##g' \
	  $(VIEW_WORK)/clock_report/clocks.rpt > $@.part
	! grep -q '$(BUILD)\|$(VIEWS)' $@.part
	mv $@.part $@

# MANIFEST
# The large views are not committed. Their checksums and that of the final DEF are.
$(VIEWS)/manifest.sha256: $(VIEW_LARGE) $(VIEW_DEF)
	{ echo "# $(VIEW_NOTE). The first line is the final DEF, the rest are the views."; \
	  sha256sum < $(VIEW_DEF) | sed 's/ -$$/ 6_final.def/'; \
	  cd $(VIEWS) && sha256sum $(notdir $(VIEW_LARGE)); } > $@.part
	mv $@.part $@

# VIEW CHECKS
# The models against sign-off's flat slacks of the same ports. A model may read a port up to
# MODEL_PESSIMISM_MAX ps worse than flat timing and at most MODEL_OPTIMISM_MAX ps better.
SIGNOFF_RUN ?= build/signoff/$(DESIGN)
MODEL_OPTIMISM_MAX ?= 4
MODEL_PESSIMISM_MAX ?= 12
# Bound by set_max_delay alone, with no clock, so the model holds no budget for them
MODEL_UNCOMPARED := rst_n cpri_rst_n
VIEW_CHECKS := $(VIEW_WORK)/checks

$(VIEW_CHECKS)/wrapper.v: $(VIEWS)/privet_ulc.v scripts/views/wrapper.py
	@mkdir -p $(VIEW_CHECKS)
	python3 scripts/views/wrapper.py $< $@

# Flat port slacks, each mode and corner in a session of its own: the worst path of every port,
# which sign-off's rows (the worst path of every end) do not always hold.
define flat_ports
$(VIEW_CHECKS)/flat_$(1)_$(2).tsv: $(VIEW_DEF) $(VIEW_LEFS) $(VIEW_WORK)/extracted.spef $(VIEW_LIBS_$(2)) $(SDC_FILES) scripts/views/flat_ports.tcl
	@mkdir -p $(VIEW_CHECKS)
	VIEW_LIBS="$(VIEW_LIBS_$(2))" VIEW_LEFS="$(VIEW_LEFS)" VIEW_DEF=$(VIEW_DEF) VIEW_SPEF=$(VIEW_WORK)/extracted.spef VIEW_MODE=$(1) \
	  VIEW_FLAT=$$@.part nice -n 5 $(TIMER_RUN) scripts/views/flat_ports.tcl > $(VIEW_CHECKS)/flat_$(1)_$(2).log 2>&1
	mv $$@.part $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call flat_ports,$(mode),$(corner)))))
VIEW_FLATS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/flat_$(mode)_$(corner).tsv))

# model_slack MODE CORNER MODEL LABEL
model_slack = VIEW_LIBS="$(VIEW_LIBS_$(2))" VIEW_MODEL=$(3) VIEW_WRAPPER=$(VIEW_CHECKS)/wrapper.v VIEW_CORNER=$(2) \
	  VIEW_SDC=$(VIEWS)/privet_ulc_$(1).sdc VIEW_SLACKS=$(VIEW_CHECKS)/$(4).slacks \
	  $(PNR_RUN) scripts/views/wrapper_timing.tcl > $(VIEW_CHECKS)/$(4).log 2>&1 && \
	python3 scripts/views/compare_slacks.py --flat $(VIEW_CHECKS)/flat_$(1)_$(2).tsv \
	  --signoff $(SIGNOFF_RUN)/timing/$(1)/$(2)/sta.tsv \
	  --model $(VIEW_CHECKS)/$(4).slacks --label "$(1) $(2)" --optimism $(MODEL_OPTIMISM_MAX) \
	  --pessimism $(MODEL_PESSIMISM_MAX) --skip $(MODEL_UNCOMPARED) --table $(VIEW_CHECKS)/$(4).txt

check-views: check-models check-abstract

check-models: $(VIEW_SMALL) $(VIEW_CHECKS)/wrapper.v $(VIEW_FLATS) $(VIEW_LIBS_SS) $(VIEW_LIBS_FF)
	@failed=0; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	  $(call model_slack,$(mode),$(corner),$(VIEWS)/privet_ulc_$(mode)_$(corner).lib,$(mode)_$(corner)) || failed=1;)) \
	test $$failed -eq 0

check-abstract: $(VIEWS)/privet_ulc.lef $(VIEWS)/privet_ulc.gds $(VIEW_DEF)
	python3 scripts/views/abstract_check.py --lef $(VIEWS)/privet_ulc.lef --def $(VIEW_DEF) \
	  --gds $(VIEWS)/privet_ulc.gds --layers $(PLATFORM_DIR)/KLayout/asap7.lyt

# BAD VIEWS
check-views-fails: check-models-fails check-abstract-fails

# The model as the writer leaves it, whose clock-to-output arcs lack the derates. It must fail on
# its slacks, not for a missing input.
check-models-fails: $(VIEW_WORK)/privet_ulc_mode_b_SS.raw.lib $(VIEWS)/privet_ulc_mode_b.sdc $(VIEW_CHECKS)/wrapper.v \
    $(VIEW_CHECKS)/flat_mode_b_SS.tsv $(VIEW_LIBS_SS)
	test -f $(SIGNOFF_RUN)/timing/mode_b/SS/sta.tsv
	if $(call model_slack,mode_b,SS,$(VIEW_WORK)/privet_ulc_mode_b_SS.raw.lib,underated_mode_b_SS) \
	    > $(VIEW_CHECKS)/underated.out; then \
	  cat $(VIEW_CHECKS)/underated.out; echo "model_slack passed a model without derates on its output arcs"; exit 1; \
	fi; \
	cat $(VIEW_CHECKS)/underated.out; grep -q 'port slacks off' $(VIEW_CHECKS)/underated.out
	@echo "model_slack rejected the model without derates on its output arcs, as it must"

# pll_clk moves by one M4 track (0.048 um) along the edge.
check-abstract-fails: $(VIEWS)/privet_ulc.lef $(VIEWS)/privet_ulc.gds $(VIEW_DEF)
	@mkdir -p $(VIEW_CHECKS)
	python3 scripts/views/move_pin.py $(VIEWS)/privet_ulc.lef $(VIEW_CHECKS)/moved_pin.lef pll_clk 0.048
	if python3 scripts/views/abstract_check.py --lef $(VIEW_CHECKS)/moved_pin.lef --def $(VIEW_DEF) \
	    --gds $(VIEWS)/privet_ulc.gds --layers $(PLATFORM_DIR)/KLayout/asap7.lyt > $(VIEW_CHECKS)/moved_pin.out; then \
	  cat $(VIEW_CHECKS)/moved_pin.out; echo "abstract_check passed a moved pin"; exit 1; \
	fi; \
	cat $(VIEW_CHECKS)/moved_pin.out; grep -q 'pin pll_clk: LEF shapes' $(VIEW_CHECKS)/moved_pin.out
	@echo "abstract_check rejected the moved pin, as it must"
