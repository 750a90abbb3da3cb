# OWN CHECKS
include tools/sim.mk

CHECKS ?= build/checks
CHECK_ENV = SIM_RUN="$(SIM_RUN)" PNR_RUN="$(PNR_RUN)" BUILD=$(BUILD) CHECKS=$(CHECKS) LANES=$(LANES) \
  THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)
CHECK_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v

# The newest layout, routed ahead of placed, unless CHECK_DB names one. It is fixed once, so that a
# stage the flow finishes meanwhile does not change it halfway.
CHECK_DB := $(or $(CHECK_DB),$(firstword $(wildcard $(BUILD)/6_final.odb $(BUILD)/5_route.odb $(BUILD)/4_cts.odb $(BUILD)/3_place.odb)))
CHECK_NETLIST := $(CHECKS)/layout/$(basename $(notdir $(CHECK_DB))).v

# Extracted parasitics of each corner are used only with the final layout they come from:
# sign-off's where a sign-off run has made them, else the final stage's own for both corners. A
# file named here that does not exist fails the check that reads it.
SIGNOFF_RUN ?= build/signoff/$(DESIGN)
FINAL_SPEF = $(if $(filter %/6_final.odb,$(CHECK_DB)),$(BUILD)/6_final.spef)
SPEF_SS := $(or $(SPEF_SS),$(if $(FINAL_SPEF),$(firstword $(wildcard $(SIGNOFF_RUN)/parasitics/SS.spef) $(FINAL_SPEF))))
SPEF_FF := $(or $(SPEF_FF),$(if $(FINAL_SPEF),$(firstword $(wildcard $(SIGNOFF_RUN)/parasitics/FF.spef) $(FINAL_SPEF))))
SPEF_ENV = SPEF_SS="$(SPEF_SS)" SPEF_FF="$(SPEF_FF)"

.PHONY: checks checks-fail check-reset check-reset-fails check-scan check-scan-fails check-vt \
        check-vt-fails check-clocks check-clocks-fails check-gating check-gating-fails check-layout \
        check-ir check-ir-fails

checks: check-reset check-scan check-vt check-clocks check-gating check-views check-ir

checks-fail: check-reset-fails check-scan-fails check-vt-fails check-clocks-fails check-gating-fails check-views-fails \
  check-ir-fails

check-layout:
	@test -n "$(CHECK_DB)" || { echo "FAIL checks: no layout database in $(BUILD)"; exit 1; }

$(CHECK_NETLIST): $(CHECK_DB) scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	LAYOUT_DB=$(CHECK_DB) LAYOUT_NETLIST=$@.part $(PNR_RUN) scripts/write_netlist.tcl > $@.log 2>&1
	mv $@.part $@

check-reset:
	$(CHECK_ENV) scripts/four_state_reset

check-scan: check-layout $(CHECK_NETLIST)
	$(CHECK_ENV) scripts/scan_flush $(CHECK_NETLIST)

check-vt: check-layout $(CHECK_NETLIST)
	$(CHECK_ENV) scripts/vt_share $(CHECK_NETLIST)

check-clocks: check-layout kit
	$(CHECK_ENV) $(SPEF_ENV) scripts/clock_report $(CHECK_DB)

check-gating: check-layout kit
	$(CHECK_ENV) $(SPEF_ENV) scripts/gating_report $(CHECK_DB)

# The project's static drop limit, which sign-off's configuration cannot take (signoff/pending,
# ir_drop_limit), on the drop that sign-off's ir check found in SIGNOFF_RUN.
IR_DROP_MAX ?= 2.0
check-ir:
	scripts/ir_limit $(SIGNOFF_RUN) $(IR_DROP_MAX)

# BAD INPUTS
# A copy of the sign-off report whose VSS drop reads 2.05%, just above the limit.
check-ir-fails:
	rm -rf $(CHECKS)/bad_ir && mkdir -p $(CHECKS)/bad_ir
	python3 -c 'import json, re, sys; r = json.load(open(sys.argv[1])); \
	  [i.update(text=re.sub(r"^[0-9.]+ %", "2.05 %", i["text"])) for i in r["checks"]["ir"]["items"] if i["name"] == "drop/VSS"]; \
	  json.dump(r, open(sys.argv[2], "w"))' $(SIGNOFF_RUN)/report.json $(CHECKS)/bad_ir/report.json
	if scripts/ir_limit $(CHECKS)/bad_ir $(IR_DROP_MAX); then \
	  echo "ir_limit passed a drop of 2.05%"; exit 1; \
	else \
	  echo "ir_limit failed a drop of 2.05%, as it must"; \
	fi

# The output register of up_tvalid loses its reset. With the fabric stalled it stays unknown.
check-reset-fails:
	rm -rf $(CHECKS)/bad_reset && mkdir -p $(CHECKS)/bad_reset && cp -r rtl $(CHECKS)/bad_reset/rtl
	sed -i '/if (rst) begin/,/end else/{/up_tvalid <= 1.b0;/d}' $(CHECKS)/bad_reset/rtl/egress_port.v
	! cmp -s rtl/egress_port.v $(CHECKS)/bad_reset/rtl/egress_port.v
	if $(CHECK_ENV) scripts/four_state_reset $(CHECKS)/bad_reset/rtl $(CHECKS)/bad_reset; then \
	  echo "four_state_reset passed a register without reset"; exit 1; \
	else \
	  echo "four_state_reset rejected the register without reset, as it must"; \
	fi

# The middle flop of chain 2 takes its scan input from the middle of chain 5, and the divider's
# scan input is tied to the value that leaves pll_half_clk high in shift.
check-scan-fails: check-layout $(CHECK_NETLIST)
	python3 scripts/cut_chain.py $(CHECK_NETLIST) $(CHECKS)/cut_chain.v --models $(CHECK_MODELS)
	if $(CHECK_ENV) scripts/scan_flush $(CHECKS)/cut_chain.v $(CHECKS)/bad_scan; then \
	  echo "scan_flush passed a cut chain"; exit 1; \
	else \
	  echo "scan_flush rejected the cut chain, as it must"; \
	fi
	python3 scripts/flip_divider_tie.py $(CHECK_NETLIST) $(CHECKS)/flipped_divider.v
	if $(CHECK_ENV) scripts/scan_flush $(CHECKS)/flipped_divider.v $(CHECKS)/bad_divider; then \
	  echo "scan_flush passed a divider that leaves the mode A clock high in shift"; exit 1; \
	else \
	  echo "scan_flush rejected the divider that leaves the mode A clock high in shift, as it must"; \
	fi

# Every RVT cell of the layout becomes its SLVT twin.
check-vt-fails: check-layout $(CHECK_NETLIST)
	sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)R /\1SL /' $(CHECK_NETLIST) > $(CHECKS)/all_slvt.v
	if $(CHECK_ENV) scripts/vt_share $(CHECKS)/all_slvt.v; then \
	  echo "vt_share passed a netlist of SLVT cells"; exit 1; \
	else \
	  echo "vt_share rejected the netlist of SLVT cells, as it must"; \
	fi

# A skew limit of 1 ps, which no tree meets.
check-clocks-fails: check-layout kit
	if $(CHECK_ENV) $(SPEF_ENV) SKEW_MAX=1 scripts/clock_report $(CHECK_DB) $(CHECKS)/tight_clocks; then \
	  echo "clock_report passed a skew limit of 1 ps"; exit 1; \
	else \
	  echo "clock_report failed the skew limit of 1 ps, as it must"; \
	fi

# Six delay cells in front of the enable of the lane 1 clock gate, whose setup check must then fail
# at SS in both functional modes. A missing FF file must fail as well.
LATE_ENABLE := $(CHECKS)/late_enable
check-gating-fails: check-layout kit
	rm -rf $(LATE_ENABLE) && mkdir -p $(LATE_ENABLE)
	LAYOUT_DB=$(CHECK_DB) LATE_ENABLE_DB=$(LATE_ENABLE)/late_enable.odb $(PNR_RUN) scripts/late_enable.tcl \
	  > $(LATE_ENABLE)/write.log 2>&1
	if $(CHECK_ENV) $(SPEF_ENV) scripts/gating_report $(LATE_ENABLE)/late_enable.odb $(LATE_ENABLE) \
	    > $(LATE_ENABLE)/report.txt; then \
	  echo "gating_report passed a late lane enable"; exit 1; \
	fi
	for mode in mode_b mode_a; do \
	  grep -E "^$$mode +ss +u_lane\[1\]\.u_gate\.u_icg +ENA +core_clk +-[0-9.]+ .* FAIL" $(LATE_ENABLE)/report.txt \
	    || { echo "gating_report failed, but not on the late lane enable in $$mode"; exit 1; }; \
	done
	if $(CHECK_ENV) SPEF_SS="$(SPEF_SS)" SPEF_FF=$(LATE_ENABLE)/missing.spef scripts/gating_report $(CHECK_DB) \
	    $(LATE_ENABLE)/no_spef; then \
	  echo "gating_report passed without FF parasitics"; exit 1; \
	fi
	echo "gating_report rejected the late lane enable and the missing FF parasitics, as it must"
