# EQUIVALENCE
# The last layout netlist is proved against the RTL. The checker refuses paths through a symbolic
# link and inputs in its own folder, so it runs in the real build folder with its inputs below it.
EQUIV_BUILD ?= build/equiv/$(DESIGN)
EQUIV_INPUTS := $(EQUIV_BUILD)/inputs
EQUIV_CLOCKS ?= pll_clk cpri_clk scan_clk
EQUIV_CONSTANTS ?= scan_en=0
EQUIV_REMOVED_PORTS ?= scan_out
EQUIV_BUDGET_S ?= 3600
EQUIV_THREADS ?= 4

# The newest layout database, unless EQUIV_STAGE names one. A later stage left from an older run is
# older than the stage that was run again, so it is passed over.
EQUIV_DATABASES := $(wildcard $(foreach stage,3_place 4_cts 5_route 6_final,$(BUILD)/$(stage).odb))
ifndef EQUIV_STAGE
EQUIV_STAGE := $(if $(EQUIV_DATABASES),$(basename $(notdir $(firstword $(shell ls -t $(EQUIV_DATABASES))))))
endif
EQUIV_DB = $(BUILD)/$(EQUIV_STAGE).odb
EQUIV_NETLIST = $(EQUIV_BUILD)/$(EQUIV_STAGE).v

EQUIV_JOB = python3 tools/equiv_job.py --folder $(EQUIV_BUILD) --top $(DESIGN) --libs $(SLOW_LIBS) \
  --clocks $(EQUIV_CLOCKS) --constants $(EQUIV_CONSTANTS) --remove-ports $(EQUIV_REMOVED_PORTS) \
  --budget $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS)
EQUIV_RUN = cd $$(realpath $(EQUIV_BUILD)) && eqcheck --config

.PHONY: equiv equiv-reference equiv-netlist equiv-fails equiv-fails-port

# Synthesis again, with the stages kept as hints. Its netlist must match the flow's, or the hints
# describe another netlist. The RTL ties scan_out low and the layout drives it from the chains, so
# the port is taken off both sides.
equiv-reference: kit
	@mkdir -p $(EQUIV_INPUTS) $(EQUIV_BUILD)/reports
	SYNTH_SCRIPT=$(SYNTH_SCRIPT) SYNTH_NETLIST=$(EQUIV_BUILD)/1_synth.v REPORTS=$(EQUIV_BUILD)/reports \
	EQUIV_STAGES=$(EQUIV_INPUTS)/stages \
	$(STAGE) 1_stages --build $(EQUIV_BUILD) \
	  --inputs $(RTL_FILES) $(SYNTH_SDC_FILES) $(TOOL_FILES) tools/equiv_synth.tcl $(SLOW_LIBS) \
	  --values "$(SYNTH_PARAMETERS)" "$(SYNTH_DONT_USE)" "$(SYNTH_EFFORT)" \
	  --outputs $(EQUIV_INPUTS)/stages/hints.lec $(EQUIV_BUILD)/1_synth.v -- gatesyn tools/equiv_synth.tcl
	@if cmp -s $(EQUIV_BUILD)/1_synth.v $(BUILD)/1_synth.v; then \
	  echo "equiv: the hints come from a synthesis equal to the flow's"; \
	else \
	  echo "equiv: this synthesis differs from $(BUILD)/1_synth.v, so the hints may not fit"; \
	fi
	$(STAGE) 1_reference --build $(EQUIV_BUILD) --inputs $(RTL_FILES) $(SLOW_LIBS) $(TOOL_FILES) \
	  --values "$(SYNTH_PARAMETERS)" "$(EQUIV_REMOVED_PORTS)" \
	  --outputs $(EQUIV_INPUTS)/reference.v -- \
	  gatesyn ref --top $(DESIGN) $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix --lib ,$(SLOW_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(EQUIV_INPUTS)/reference.findings \
	  -o $(EQUIV_INPUTS)/reference.v $(RTL_FILES)

equiv-netlist:
	@test -n "$(EQUIV_STAGE)" || { echo "equiv: no layout database in $(BUILD)"; exit 1; }
	@mkdir -p $(EQUIV_BUILD)
	LAYOUT_DB=$(EQUIV_DB) LAYOUT_NETLIST=$(EQUIV_NETLIST) \
	$(STAGE) 2_netlist_$(EQUIV_STAGE) --build $(EQUIV_BUILD) --inputs $(EQUIV_DB) scripts/write_netlist.tcl \
	  --outputs $(EQUIV_NETLIST) -- $(PNR_RUN) scripts/write_netlist.tcl

# Only exit status 0 of the checker passes. No answer (2) within the budget is a failure.
equiv: equiv-reference equiv-netlist
	$(EQUIV_JOB) --name $(EQUIV_STAGE) --netlist $(EQUIV_NETLIST)
	$(EQUIV_RUN) $(EQUIV_STAGE).yaml > $(EQUIV_STAGE).out 2>&1; \
	status=$$?; tail -n 20 $(EQUIV_STAGE).out; \
	echo "equiv: $(EQUIV_STAGE) against the RTL, exit status $$status"; exit $$status

# A netlist with one AND behind the buffer write data turned into an OR must not pass. The checker
# may find the difference (1) or give no answer (2), since it has to search for a trace from
# power-up. The unchanged netlist must pass first, so that a refused setup cannot count as a catch.
EQUIV_FAILS_BUDGET_S ?= 900

equiv-fails: equiv
	$(EQUIV_JOB) --budget $(EQUIV_FAILS_BUDGET_S) --name $(EQUIV_STAGE)_changed --netlist $(EQUIV_NETLIST) --mutate
	$(EQUIV_RUN) $(EQUIV_STAGE)_changed.yaml > $(EQUIV_STAGE)_changed.out 2>&1; \
	status=$$?; tail -n 20 $(EQUIV_STAGE)_changed.out; \
	case $$status in \
	  1) echo "equiv: the changed netlist was found unequal";; \
	  2) echo "equiv: the checker gave no answer on the changed netlist, so it does not pass";; \
	  *) echo "equiv: the changed netlist ended with exit status $$status"; exit 1;; \
	esac

# A netlist whose output port driver is swapped for its opposite must be refuted with a trace. The
# port follows a register that the reset clears, so the checker finds the difference within a few
# cycles of power-up, and only exit status 1 passes.
EQUIV_INVERTED_PORT ?= up_tvalid

equiv-fails-port: equiv
	$(EQUIV_JOB) --budget $(EQUIV_FAILS_BUDGET_S) --name $(EQUIV_STAGE)_port --netlist $(EQUIV_NETLIST) \
	  --invert-port $(EQUIV_INVERTED_PORT)
	$(EQUIV_RUN) $(EQUIV_STAGE)_port.yaml > $(EQUIV_STAGE)_port.out 2>&1; \
	status=$$?; tail -n 20 $(EQUIV_STAGE)_port.out; \
	case $$status in \
	  1) echo "equiv: the netlist with $(EQUIV_INVERTED_PORT) inverted was refuted";; \
	  *) echo "equiv: the netlist with $(EQUIV_INVERTED_PORT) inverted ended with exit status $$status, not 1"; exit 1;; \
	esac
