# ---------------------------------------------------------------
# handoff.mk: hand-off views from the final database
# ---------------------------------------------------------------

# Included by the top Makefile after flow.mk, whose settings it uses.
# The views are written from the flow's final database in FLOW_BUILD
# (make final first); every target here reads the flow's results and
# never remakes them.

HANDOFF_DIR      := $(FLOW_DIR)/handoff
HANDOFF_BUILD    := build/handoff
HANDOFF_LOGS     := $(HANDOFF_BUILD)/logs
HANDOFF_FAULTS   := $(HANDOFF_BUILD)/faults
HANDOFF_CONFIG   := signoff/hurghada_wid.toml
HANDOFF_CORNERS  := slow fast
HANDOFF_MODES    := $(basename $(notdir $(wildcard constraints/*.sdc)))
HANDOFF_FINAL    := $(FLOW_BUILD)/6_final
PYTHON           ?= python3

STD_CDL          := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl

# Supply taps of the sign-off configuration, as NET LAYER X Y
handoff_taps = $(shell $(PYTHON) $(HANDOFF_DIR)/taps.py $(HANDOFF_CONFIG))

export HANDOFF_DIR HANDOFF_BUILD STD_CDL

# $(call handoff_run,NAME,COMMAND) runs a step into its log, shows the
# step's own result lines and keeps its exit status
handoff_run = @mkdir -p $(HANDOFF_LOGS); start=$$(date +%s); \
	{ $(2); } > $(HANDOFF_LOGS)/$(1).log 2>&1; status=$$?; \
	grep -E '^(FAIL )?[a-z_]+: ' $(HANDOFF_LOGS)/$(1).log; \
	echo "handoff: $(1) took $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(HANDOFF_LOGS)/times.log; \
	exit $$status

# $(call handoff_copy,FROM,TO) copies a flow result unchanged
handoff_copy = cp -f $(1) $(2) && cmp $(1) $(2) && echo "copy: $(notdir $(2)) equals $(1)"

HANDOFF_SDC_TARGETS    := $(addprefix handoff-sdc-,$(HANDOFF_MODES))
HANDOFF_TIMING_TARGETS := $(addprefix handoff-timing-,$(HANDOFF_CORNERS))

.PHONY: handoff handoff-inputs handoff-gds handoff-spef handoff-netlist handoff-abstract handoff-sdc \
	handoff-timing handoff-pins handoff-faults $(HANDOFF_SDC_TARGETS) $(HANDOFF_TIMING_TARGETS)

handoff: handoff-gds handoff-spef handoff-netlist handoff-abstract handoff-sdc handoff-timing handoff-pins
	@echo "handoff: views of $(HANDOFF_FINAL).odb in $(HANDOFF_BUILD)"

handoff-inputs:
	@status=0; \
	for file in $(HANDOFF_FINAL).odb $(HANDOFF_FINAL).gds $(HANDOFF_FINAL).v $(HANDOFF_FINAL).spef \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FINAL)_$(corner).spef); do \
		[ -s $$file ] || { echo "handoff: missing $$file (make final)"; status=1; }; \
	done; \
	[ -n "$(HANDOFF_MODES)" ] || { echo "handoff: no mode SDC in constraints/"; status=1; }; \
	exit $$status
	@mkdir -p $(HANDOFF_BUILD)/sdc $(HANDOFF_BUILD)/checks $(HANDOFF_LOGS)

# ---------------------------------------------------------------
# Layout and parasitics
# ---------------------------------------------------------------

handoff-gds: handoff-inputs
	$(call handoff_run,gds,$(call handoff_copy,$(HANDOFF_FINAL).gds,$(HANDOFF_BUILD)/$(DESIGN_TOP).gds))

# The slow and fast corners' parasitics, and the nominal ones that the
# typical corner uses
handoff-spef: handoff-inputs
	$(call handoff_run,spef,$(foreach corner,$(HANDOFF_CORNERS), \
		$(call handoff_copy,$(HANDOFF_FINAL)_$(corner).spef,$(HANDOFF_BUILD)/$(DESIGN_TOP)_$(corner).spef) &&) \
		$(call handoff_copy,$(HANDOFF_FINAL).spef,$(HANDOFF_BUILD)/$(DESIGN_TOP)_nominal.spef))

handoff-netlist: handoff-inputs
	$(call handoff_run,netlist,$(OPENROAD) $(HANDOFF_DIR)/netlist.tcl)
	$(call handoff_run,netlist_check,$(OPENROAD) $(HANDOFF_DIR)/check_netlist.tcl)

# ---------------------------------------------------------------
# Abstract and pin order
# ---------------------------------------------------------------

handoff-abstract: handoff-inputs
	$(call handoff_run,abstract,$(OPENROAD) $(HANDOFF_DIR)/abstract.tcl)
	$(call handoff_run,abstract_check,HANDOFF_TAPS="$(handoff_taps)" $(OPENROAD) $(HANDOFF_DIR)/check_abstract.tcl)

handoff-pins: handoff-inputs
	$(call handoff_run,pins,$(OPENROAD) $(HANDOFF_DIR)/pins.tcl)

# ---------------------------------------------------------------
# Constraints and timing models
# ---------------------------------------------------------------

handoff-sdc: $(HANDOFF_SDC_TARGETS)

$(HANDOFF_SDC_TARGETS): handoff-sdc-%: handoff-inputs
	$(call handoff_run,sdc_$*,HANDOFF_MODE=$* HANDOFF_SDC_SOURCE=constraints/$*.sdc $(OPENROAD) $(HANDOFF_DIR)/mode_sdc.tcl)
	$(call handoff_run,sdc_$*_check,HANDOFF_MODE=$* $(OPENROAD) $(HANDOFF_DIR)/check_sdc.tcl)

# The models are written from the functional mode's handed-off SDC
handoff-timing: $(HANDOFF_TIMING_TARGETS)
	$(call handoff_run,timing_check,$(OPENROAD) $(HANDOFF_DIR)/check_timing_model.tcl)

$(HANDOFF_TIMING_TARGETS): handoff-timing-%: handoff-sdc-func
	$(call handoff_run,timing_$*,HANDOFF_CORNER=$* $(OPENROAD) $(HANDOFF_DIR)/timing_model.tcl)

# ---------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------

# Each check of the hand-off reads a damaged copy of a view that make
# handoff built, and must fail with its FAIL line. A check that passes
# its fault fails this target.
handoff_fault = @mkdir -p $(HANDOFF_FAULTS); \
	if $(2) > $(HANDOFF_FAULTS)/$(1).log 2>&1; then \
		echo "handoff: fault $(1) was not caught"; exit 1; \
	elif ! grep -qE '$(3)' $(HANDOFF_FAULTS)/$(1).log; then \
		echo "handoff: fault $(1) failed without '$(3)', see $(HANDOFF_FAULTS)/$(1).log"; exit 1; \
	else \
		echo "handoff: fault $(1) caught:"; grep -m2 -E '$(3)' $(HANDOFF_FAULTS)/$(1).log; \
	fi

HANDOFF_LEF := $(HANDOFF_BUILD)/$(DESIGN_TOP).lef

handoff-faults:
	@for file in $(HANDOFF_LEF) $(HANDOFF_BUILD)/sdc/func.sdc $(HANDOFF_BUILD)/$(DESIGN_TOP)_supply.v \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/$(DESIGN_TOP)_$(corner).lib); do \
		[ -s $$file ] || { echo "handoff: missing $$file (make handoff)"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_FAULTS)
	@awk '!done && /^ +RECT / { $$2 += 0.48; $$4 += 0.48; print "       ", $$0; done = 1; next } { print }' \
		$(HANDOFF_LEF) > $(HANDOFF_FAULTS)/moved_pin.lef
	$(call handoff_fault,abstract_moved_pin,HANDOFF_LEF=$(HANDOFF_FAULTS)/moved_pin.lef HANDOFF_TAPS="$(handoff_taps)" \
		$(OPENROAD) $(HANDOFF_DIR)/check_abstract.tcl,^FAIL abstract: pin .* shapes)
	@awk '/^  SIZE / { width = $$2 } { print } \
		/^  OBS$$/ { printf "    LAYER Metal4 ;\n      RECT %g 5 %g 10 ;\n", width - 10, width - 5 }' \
		$(HANDOFF_LEF) > $(HANDOFF_FAULTS)/notch_obstructed.lef
	$(call handoff_fault,abstract_notch,HANDOFF_LEF=$(HANDOFF_FAULTS)/notch_obstructed.lef HANDOFF_TAPS="$(handoff_taps)" \
		$(OPENROAD) $(HANDOFF_DIR)/check_abstract.tcl,^FAIL abstract: Metal4 obstruction covers the notch)
	$(call handoff_fault,abstract_tap,HANDOFF_TAPS="$(wordlist 1,2,$(handoff_taps)) 20.0 $(wordlist 4,100,$(handoff_taps))" \
		$(OPENROAD) $(HANDOFF_DIR)/check_abstract.tcl,^FAIL abstract: no .* pin on .* covers the tap)
	@{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_BUILD)/sdc/func.sdc; } > $(HANDOFF_FAULTS)/sourcing.sdc
	$(call handoff_fault,sdc_sourcing,HANDOFF_MODE=func HANDOFF_SDC=$(HANDOFF_FAULTS)/sourcing.sdc \
		$(OPENROAD) $(HANDOFF_DIR)/check_sdc.tcl,^FAIL sdc_func: line 1 needs another file)
	@sed '0,/-max 3.0 /s//-max 2.5 /' $(HANDOFF_BUILD)/sdc/func.sdc > $(HANDOFF_FAULTS)/budget.sdc
	$(call handoff_fault,sdc_budget,HANDOFF_MODE=func HANDOFF_SDC=$(HANDOFF_FAULTS)/budget.sdc \
		$(OPENROAD) $(HANDOFF_DIR)/check_sdc.tcl,^FAIL sdc_func: lost: set_input_delay 3.0000)
	@sed 's/$(DESIGN_TOP)_slow/$(DESIGN_TOP)_fast/' $(HANDOFF_BUILD)/$(DESIGN_TOP)_slow.lib > $(HANDOFF_FAULTS)/fast_as_slow.lib
	$(call handoff_fault,timing_corners,HANDOFF_LIB_FAST=$(HANDOFF_FAULTS)/fast_as_slow.lib \
		$(OPENROAD) $(HANDOFF_DIR)/check_timing_model.tcl,^FAIL timing_model: .* fast .* not below slow)
	@awk '/^ *pin\("ring_/ { ring = 1 } !done && ring && /related_pin : "ring_clk"/ { sub(/ring_clk/, "pix_clk"); done = 1 } { print }' \
		$(HANDOFF_BUILD)/$(DESIGN_TOP)_slow.lib > $(HANDOFF_FAULTS)/wrong_clock.lib
	$(call handoff_fault,timing_clock,HANDOFF_LIB_SLOW=$(HANDOFF_FAULTS)/wrong_clock.lib \
		$(OPENROAD) $(HANDOFF_DIR)/check_timing_model.tcl,^FAIL timing_model: slow model times .* from pix_clk, its budget from ring_clk)
	@sed '0,/ \.VDD(VDD),$$/s///' $(HANDOFF_BUILD)/$(DESIGN_TOP)_supply.v > $(HANDOFF_FAULTS)/open_supply.v
	$(call handoff_fault,netlist_supply,HANDOFF_SUPPLY_NETLIST=$(HANDOFF_FAULTS)/open_supply.v \
		$(OPENROAD) $(HANDOFF_DIR)/check_netlist.tcl,^FAIL netlist: .* has its VDD on '')
