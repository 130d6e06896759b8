# ---------------------------------------------------------------
# flow.mk: make targets of the physical flow
# ---------------------------------------------------------------

# Run from the repository root, alone (make -f flow/flow.mk place) or
# included by the top Makefile. A stage is redone only when the hash of
# its inputs changes, so touching a file without changing it does nothing.

FLOW_DIR      := flow
FLOW_BUILD    := build/flow
FLOW_REPORTS  := $(FLOW_BUILD)/reports
FLOW_LOGS     := $(FLOW_BUILD)/logs
FLOW_STAMPS   := $(FLOW_BUILD)/stamps
FLOW_THREADS  := 4
FLOW_ROUTE_THREADS := 8

PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------

DESIGN_TOP    := hurghada_wid
DESIGN_UNITS  := u_intake u_filter u_tracker u_grower u_packer u_ring u_bist
DESIGN_JSON   := design.json

json_list      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))' 2>/dev/null)
RTL_FILES     := $(call json_list,files)
RTL_INCS      := $(call json_list,inc)
RTL_DEFINES   := $(call json_list,defines)

ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif
FLOW_RTL_KIND := rtl

MACROS        := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
                 RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Synthesis maps for the pixel clock
PIX_PERIOD_NS := 8.585

# ---------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------

TECH_LEF        := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STD_LEF         := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STD_LIB_SLOW    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LEFS      := $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
MACRO_LIBS_SLOW := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# Hold is repaired and judged at the fast corner too from the clock tree
# on; the SRAMs' fast view is characterized at -55 C.
STD_LIB_FAST    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LIBS_FAST := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
STD_GDS         := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS       := $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)

# The platform's list less sg13g2_slgcp_1, which the RTL instantiates as
# its clock gate
DONT_USE_CELLS  := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# ---------------------------------------------------------------
# Stage settings
# ---------------------------------------------------------------

ABC_SCRIPT    := $(FLOW_HOME)/scripts/abc_area.script
ABC_DRIVER    := sg13g2_buf_4
ABC_LOAD_FF   := 6.0

SIGNAL_LAYERS := Metal2-Metal5
CLOCK_LAYERS  := Metal2-Metal5

FUNC_SDC      := constraints/func.sdc

# Full flow: timing-driven global placement and setup repair. CI:
# wirelength only and no timing repair, which is enough to judge
# constraints, macros and the grid in a few minutes.
PLACE_TIMING_DRIVEN    := 1
CI_PLACE_TIMING_DRIVEN := 0

export FLOW_DIR FLOW_RTL_KIND DESIGN_TOP DESIGN_UNITS RTL_FILES RTL_INCS RTL_DEFINES MACROS
export PIX_PERIOD_NS FLOW_THREADS FLOW_BUILD FLOW_REPORTS
export TECH_LEF STD_LEF STD_LIB_SLOW MACRO_LEFS MACRO_LIBS_SLOW PLATFORM_DIR
export DONT_USE_CELLS ABC_SCRIPT ABC_DRIVER ABC_LOAD_FF SIGNAL_LAYERS CLOCK_LAYERS FUNC_SDC
export STD_LIB_FAST MACRO_LIBS_FAST

# Yosys's abc hangs under a long TMPDIR
FLOW_ENV      := TMPDIR=/tmp
OPENROAD      := $(FLOW_ENV) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
YOSYS         := $(FLOW_ENV) yosys -q

# ---------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------

# $(call flow_stamp,NAME,FILES,SETTINGS) writes the hash of the files'
# contents and the settings, and replaces the stamp only when it differs
flow_stamp = @mkdir -p $(FLOW_STAMPS); \
	{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(FLOW_STAMPS)/$(1).new; \
	cmp -s $(FLOW_STAMPS)/$(1).new $(FLOW_STAMPS)/$(1) || mv $(FLOW_STAMPS)/$(1).new $(FLOW_STAMPS)/$(1); \
	rm -f $(FLOW_STAMPS)/$(1).new

# run a stage with its log, keeping the tool's exit status
flow_run_sh = mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS); \
	echo "flow: $(1)"; start=$$(date +%s); \
	{ $(2); } > $(FLOW_LOGS)/$(1).log 2>&1; status=$$?; \
	echo "flow: $(1) took $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(FLOW_LOGS)/times.log; \
	exit $$status
flow_run = @$(call flow_run_sh,$(1),$(2))

.PHONY: FORCE synth floorplan pdn place ci-place flow-clean
FORCE:

# ---------------------------------------------------------------
# Stages
# ---------------------------------------------------------------

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb

# setup.tcl reads the fitted layer figures
SETUP_FILES := $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/layer_rc.tcl

SYNTH_SETTINGS := $(FLOW_RTL_KIND) $(RTL_FILES) $(RTL_INCS) $(RTL_DEFINES) $(DESIGN_UNITS) \
                  $(DONT_USE_CELLS) $(ABC_SCRIPT) $(ABC_DRIVER) $(ABC_LOAD_FF) $(PIX_PERIOD_NS)

$(FLOW_STAMPS)/synth: FORCE
	$(call flow_stamp,synth,$(RTL_FILES) $(FLOW_DIR)/synth.tcl,$(SYNTH_SETTINGS))

$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/synth
	$(call flow_run,1_synth,$(YOSYS) -c $(FLOW_DIR)/synth.tcl)

FLOORPLAN_SETTINGS := $(MACROS) $(DONT_USE_CELLS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS)

$(FLOW_STAMPS)/floorplan: $(FLOW_BUILD)/1_synth.v FORCE
	$(call flow_stamp,floorplan,$< $(SETUP_FILES) $(FLOW_DIR)/floorplan.tcl,$(FLOORPLAN_SETTINGS))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan
	$(call flow_run,2_floorplan,$(OPENROAD) $(FLOW_DIR)/floorplan.tcl)

$(FLOW_STAMPS)/pdn: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call flow_stamp,pdn,$< $(SETUP_FILES) $(FLOW_DIR)/pdn.tcl,$(MACROS))

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_STAMPS)/pdn
	$(call flow_run,3_pdn,$(OPENROAD) $(FLOW_DIR)/pdn.tcl)

PLACE_INPUTS := $(FLOW_BUILD)/3_pdn.odb $(SETUP_FILES) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/channels.tcl $(FLOW_DIR)/report.tcl \
                $(FLOW_DIR)/planned_nets.tcl \
                $(FUNC_SDC) $(FLOW_DIR)/layout_shapes.tcl $(FLOW_DIR)/layout_image.py

$(FLOW_STAMPS)/place: $(FLOW_BUILD)/3_pdn.odb FORCE
	$(call flow_stamp,place,$(PLACE_INPUTS),$(PLACE_TIMING_DRIVEN) $(FLOW_RTL_KIND))

$(FLOW_BUILD)/4_place.odb: $(FLOW_STAMPS)/place
	$(call flow_run,4_place,PLACE_OUTPUT=$@ PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) PLACE_REPAIR_TIMING=1 $(OPENROAD) $(FLOW_DIR)/place.tcl)
	$(call flow_run,4_place_image,SHAPES_ODB=$@ SHAPES_OUTPUT=$(FLOW_BUILD)/4_place_shapes.txt \
		$(OPENROAD) $(FLOW_DIR)/layout_shapes.tcl && klayout -zz -r $(FLOW_DIR)/layout_image.py \
		-rd shapes=$(FLOW_BUILD)/4_place_shapes.txt -rd png=$(FLOW_REPORTS)/4_place.png)

# CI places without timing-driven iterations into its own database
$(FLOW_STAMPS)/place_ci: $(FLOW_BUILD)/3_pdn.odb FORCE
	$(call flow_stamp,place_ci,$(PLACE_INPUTS),$(CI_PLACE_TIMING_DRIVEN) $(FLOW_RTL_KIND))

$(FLOW_BUILD)/4_place_ci.odb: $(FLOW_STAMPS)/place_ci
	$(call flow_run,4_place_ci,PLACE_OUTPUT=$@ PLACE_TIMING_DRIVEN=$(CI_PLACE_TIMING_DRIVEN) PLACE_REPAIR_TIMING=0 $(OPENROAD) $(FLOW_DIR)/place.tcl)

# ---------------------------------------------------------------
# Stages after placement
# ---------------------------------------------------------------

.PHONY: scan cts grt route eco reroute timing stubs final

scan: $(FLOW_BUILD)/5_1_scan.odb
cts: $(FLOW_BUILD)/5_2_cts.odb
grt: $(FLOW_BUILD)/5_3_grt.odb
route: $(FLOW_BUILD)/5_4_route.odb
eco: $(FLOW_BUILD)/5_5_eco.odb
reroute: $(FLOW_BUILD)/5_6_reroute.odb
timing: $(FLOW_BUILD)/5_7_timing.odb
stubs: $(FLOW_BUILD)/5_8_stubs.odb
final: $(FLOW_BUILD)/6_final.gds $(FLOW_REPORTS)/6_final.png

POST_PLACE_INPUTS := $(SETUP_FILES) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/report.tcl $(FUNC_SDC)

# Registers lag the macros' clock pins by the buffers of each register
# tap: one buffer gives about 1.2 ns at the slow corner, two about 1.35,
# which takes the latest registers past the 3.0 ns insertion limit.
CTS_REGISTER_TAP_DEPTH := 1

# Share of each layer's capacity that global routing leaves free for
# the detailed router. Metal2 holds back most, where the cell pins
# crowd: at a flat 0.20 global route left Metal2 37% used against 11 to
# 13% on Metal4 and Metal5, and the detailed router's markers were
# nearly all Metal2 shorts and spacing (run r04).
GRT_ADJUSTMENT := Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15

# The router stops after this many passes; a run that has not
# converged by then is judged from its marker count.
DRT_END_ITERATION := 40

# Overflow that detailed routing may start from, outside the macros and
# over them. Over the macros global routing gives Metal5 no capacity in
# single gcells beside the grid's via stacks, where the detailed router
# sees the free tracks: the report of run r05 lists 606 overflow, 599
# of it over the macros (236 gcells at zero capacity in all) and 7 outside.
# Run r08 left 76 outside, at one to four a gcell in 63 gcells at three
# spots (the line-buffer channel of u_lb_ram0 and u_lb_ram1, the gap
# between the FIFO and the region tables, the foot of u_label_ram3),
# which the detailed router can take up; its own markers are judged at
# sign-off with no allowance.
GRT_OVERFLOW_ACCEPTED := 100
GRT_MACRO_OVERFLOW_ACCEPTED := 1000

export CTS_REGISTER_TAP_DEPTH GRT_ADJUSTMENT DRT_END_ITERATION FLOW_ROUTE_THREADS GRT_OVERFLOW_ACCEPTED GRT_MACRO_OVERFLOW_ACCEPTED

# $(call flow_stage,NAME,INPUT,OUTPUT,SCRIPT) runs a stage on its input
flow_stage = $(call flow_run,$(1),STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) $(OPENROAD) $(4))

$(FLOW_STAMPS)/scan: $(FLOW_BUILD)/4_place.odb FORCE
	$(call flow_stamp,scan,$< $(FLOW_DIR)/scan.tcl $(POST_PLACE_INPUTS),)

$(FLOW_BUILD)/5_1_scan.odb: $(FLOW_STAMPS)/scan
	$(call flow_stage,5_1_scan,$(FLOW_BUILD)/4_place.odb,$@,$(FLOW_DIR)/scan.tcl)

$(FLOW_STAMPS)/cts: $(FLOW_BUILD)/5_1_scan.odb FORCE
	$(call flow_stamp,cts,$< $(FLOW_DIR)/cts.tcl $(POST_PLACE_INPUTS),$(CTS_REGISTER_TAP_DEPTH) $(STD_LIB_FAST) $(MACRO_LIBS_FAST))

$(FLOW_BUILD)/5_2_cts.odb: $(FLOW_STAMPS)/cts
	$(call flow_stage,5_2_cts,$(FLOW_BUILD)/5_1_scan.odb,$@,$(FLOW_DIR)/cts.tcl)

$(FLOW_STAMPS)/grt: $(FLOW_BUILD)/5_2_cts.odb FORCE
	$(call flow_stamp,grt,$< $(FLOW_DIR)/groute.tcl $(FLOW_DIR)/diodes.tcl $(POST_PLACE_INPUTS),$(GRT_ADJUSTMENT))

$(FLOW_BUILD)/5_3_grt.odb: $(FLOW_STAMPS)/grt
	$(call flow_stage,5_3_grt,$(FLOW_BUILD)/5_2_cts.odb,$@,$(FLOW_DIR)/groute.tcl)

$(FLOW_STAMPS)/route: $(FLOW_BUILD)/5_3_grt.odb FORCE
	$(call flow_stamp,route,$< $(FLOW_DIR)/droute.tcl $(FLOW_DIR)/routing.tcl $(SETUP_FILES) $(FLOW_DIR)/corners.tcl,$(DRT_END_ITERATION) $(GRT_OVERFLOW_ACCEPTED) $(GRT_MACRO_OVERFLOW_ACCEPTED) $(FLOW_ROUTE_THREADS))

$(FLOW_BUILD)/5_4_route.odb: $(FLOW_STAMPS)/route
	$(call flow_stage,5_4_route,$(FLOW_BUILD)/5_3_grt.odb,$@,$(FLOW_DIR)/droute.tcl)

# Timing repair on the routed database, with extracted parasitics
$(FLOW_STAMPS)/eco: $(FLOW_BUILD)/5_4_route.odb FORCE
	$(call flow_stamp,eco,$< $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/held_wires.tcl $(FLOW_DIR)/eco_edits.tcl $(FLOW_DIR)/long_nets.tcl $(FLOW_DIR)/trunk_stubs.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/rcx.tcl $(FLOW_DIR)/routing.tcl $(POST_PLACE_INPUTS),$(ECO_DRT_END_ITERATION) $(FLOW_ROUTE_THREADS))

# The ECO's router stops after 12 passes. In run r08 it came down to
# 17 to 27 markers by the ninth pass and stayed there for 25 more, beside
# the widened trunk stubs that it holds fixed; the final stage takes back
# the stubs at the markers of the ECO's last route.
ECO_DRT_END_ITERATION := 12

$(FLOW_BUILD)/5_5_eco.odb: $(FLOW_STAMPS)/eco
	$(call flow_run,5_5_eco_extract,STAGE_INPUT=$(FLOW_BUILD)/5_4_route.odb SPEF_BASE=$(FLOW_BUILD)/5_4_route $(OPENROAD) $(FLOW_DIR)/extract.tcl)
	$(call flow_run,5_5_eco,STAGE_INPUT=$(FLOW_BUILD)/5_4_route.odb SPEF_BASE=$(FLOW_BUILD)/5_4_route STAGE_OUTPUT=$@ \
		DRT_END_ITERATION=$(ECO_DRT_END_ITERATION) $(OPENROAD) $(FLOW_DIR)/eco.tcl)

# Trunk nets that keep a tapered stub after the final stage's shapes are
# routed again, alone among the held wires of every other net; antennas
# that their route leaves are repaired, and the stage fails on any left
$(FLOW_STAMPS)/reroute: $(FLOW_BUILD)/5_5_eco.odb FORCE
	$(call flow_stamp,reroute,$< $(FLOW_DIR)/trunk_reroute.tcl $(FLOW_DIR)/held_wires.tcl $(FLOW_DIR)/trunk_stubs.tcl $(FLOW_DIR)/trunk_sides.tcl $(FLOW_DIR)/routing.tcl $(FLOW_DIR)/rcx.tcl $(POST_PLACE_INPUTS),$(GRT_ADJUSTMENT) $(ECO_DRT_END_ITERATION) $(FLOW_ROUTE_THREADS))

$(FLOW_BUILD)/5_6_reroute.odb: $(FLOW_STAMPS)/reroute
	$(call flow_run,5_6_reroute,STAGE_INPUT=$(FLOW_BUILD)/5_5_eco.odb STAGE_OUTPUT=$@ \
		DRT_END_ITERATION=$(ECO_DRT_END_ITERATION) $(OPENROAD) $(FLOW_DIR)/trunk_reroute.tcl)

# Setup misses that the routes of the ECO and the reroute left, resized
# on the extracted wires, with the nets of the resized cells routed again
# among the held wires of every other net
$(FLOW_STAMPS)/timing: $(FLOW_BUILD)/5_6_reroute.odb FORCE
	$(call flow_stamp,timing,$< $(FLOW_DIR)/timing_eco.tcl $(FLOW_DIR)/long_nets.tcl $(FLOW_DIR)/held_wires.tcl $(FLOW_DIR)/trunk_stubs.tcl $(FLOW_DIR)/routing.tcl $(FLOW_DIR)/rcx.tcl $(POST_PLACE_INPUTS),$(GRT_ADJUSTMENT) $(ECO_DRT_END_ITERATION) $(FLOW_ROUTE_THREADS))

# A session whose route leaves markers beside resized cells lists them
# in the keep list and fails; the next session, in a new process, keeps
# them at their size. Three sessions at most; a failure that lists no new
# cell stops the flow.
TIMING_KEEP_FILE := $(FLOW_BUILD)/5_7_timing_keep.txt
TIMING_STAGE = STAGE_INPUT=$(FLOW_BUILD)/5_6_reroute.odb SPEF_BASE=$(FLOW_BUILD)/5_6_reroute STAGE_OUTPUT=$@ \
	TIMING_KEEP=$(TIMING_KEEP_FILE) DRT_END_ITERATION=$(ECO_DRT_END_ITERATION) $(OPENROAD) $(FLOW_DIR)/timing_eco.tcl

$(FLOW_BUILD)/5_7_timing.odb: $(FLOW_STAMPS)/timing
	@rm -f $@ $(TIMING_KEEP_FILE); listed=0; \
	for session in "" _2 _3; do \
		( $(call flow_run_sh,5_7_timing$$session,$(TIMING_STAGE)) ) && break; \
		now=$$(cat $(TIMING_KEEP_FILE) 2>/dev/null | wc -l); \
		[ $$now -gt $$listed ] || exit 1; listed=$$now; \
	done; test -f $@

# Trunk nets that the timing stage leaves with a tapered stub, and the
# nets in the way of each stub, routed again among the held wires of
# every other net, then the cells under the stubs left mirrored and their
# nets routed again, in a second session (flow/stub_reroute.tcl)
$(FLOW_STAMPS)/stubs: $(FLOW_BUILD)/5_7_timing.odb FORCE
	$(call flow_stamp,stubs,$< $(FLOW_DIR)/stub_reroute.tcl $(FLOW_DIR)/trunk_reroute.tcl $(FLOW_DIR)/held_wires.tcl $(FLOW_DIR)/trunk_stubs.tcl $(FLOW_DIR)/trunk_sides.tcl $(FLOW_DIR)/routing.tcl $(FLOW_DIR)/rcx.tcl $(POST_PLACE_INPUTS),$(GRT_ADJUSTMENT) $(ECO_DRT_END_ITERATION) $(FLOW_ROUTE_THREADS))

$(FLOW_BUILD)/5_8_stubs.odb: $(FLOW_STAMPS)/stubs
	$(call flow_run,5_8_stubs_route,STAGE_INPUT=$(FLOW_BUILD)/5_7_timing.odb STAGE_OUTPUT=$(FLOW_BUILD)/5_8_stubs_route.odb \
		STUB_PASS=route DRT_END_ITERATION=$(ECO_DRT_END_ITERATION) $(OPENROAD) $(FLOW_DIR)/stub_reroute.tcl)
	$(call flow_run,5_8_stubs,STAGE_INPUT=$(FLOW_BUILD)/5_8_stubs_route.odb STAGE_OUTPUT=$@ \
		STUB_PASS=mirror DRT_END_ITERATION=$(ECO_DRT_END_ITERATION) $(OPENROAD) $(FLOW_DIR)/stub_reroute.tcl)

$(FLOW_STAMPS)/final: $(FLOW_BUILD)/5_8_stubs.odb FORCE
	$(call flow_stamp,final,$< $(FLOW_DIR)/final.tcl $(FLOW_DIR)/net_names.tcl $(FLOW_DIR)/trunk_stubs.tcl $(FLOW_DIR)/trunk_sides.tcl $(FLOW_DIR)/top_grid.tcl $(FLOW_DIR)/rcx.tcl $(POST_PLACE_INPUTS),)

$(FLOW_BUILD)/6_final.odb: $(FLOW_STAMPS)/final
	$(call flow_stage,6_final,$(FLOW_BUILD)/5_8_stubs.odb,$@,$(FLOW_DIR)/final.tcl)

# GDS from the final DEF, the cells' and the SRAMs' layouts
STREAM_LEFS := $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_DIR)/stream.py
	$(call flow_run,6_final_gds,klayout -zz -r $(FLOW_DIR)/stream.py \
		-rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
		-rd lefs="$(STREAM_LEFS)" -rd in_def=$(FLOW_BUILD)/6_final.def \
		-rd gds="$(STD_GDS) $(MACRO_GDS)" -rd top=$(DESIGN_TOP) -rd out=$@)

$(FLOW_REPORTS)/6_final.png: $(FLOW_BUILD)/6_final.gds $(FLOW_DIR)/gds_image.py
	$(call flow_run,6_final_image,klayout -zz -r $(FLOW_DIR)/gds_image.py \
		-rd gds=$< -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=$@)

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

.PHONY: ci-checks check-floorplan check-floorplan-start check-floorplan-placed check-scan flow-faults

# $(call flow_check,LOG,COMMAND) runs a check into its log and shows it
flow_check = @mkdir -p $(FLOW_LOGS); $(2) > $(FLOW_LOGS)/$(1).log 2>&1; status=$$?; \
	grep -E '^(ci|floorplan):' $(FLOW_LOGS)/$(1).log; \
	if [ $$status -ne 0 ]; then echo "flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; fi; exit $$status

CI_ODB := $(FLOW_BUILD)/4_place_ci.odb

ci-checks: $(CI_ODB)
	$(call flow_check,ci_checks,CHECK_ODB=$(CI_ODB) $(OPENROAD) $(FLOW_DIR)/ci_checks.tcl)

check-floorplan: $(FLOW_BUILD)/2_floorplan.odb $(CI_ODB)
	@status=0; \
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk check-floorplan-start || status=1; \
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk check-floorplan-placed || status=1; \
	exit $$status

check-floorplan-start: $(FLOW_BUILD)/2_floorplan.odb
	$(call flow_check,check_floorplan_start,CHECK_ODB=$< CHECK_STAGE=floorplan \
		$(OPENROAD) scripts/check_floorplan.tcl)

# Chains and the placed targets on the stitched database
check-scan: $(FLOW_BUILD)/5_1_scan.odb
	$(call flow_check,check_scan,CHECK_ODB=$< CHECK_STAGE=scan \
		$(OPENROAD) scripts/check_floorplan.tcl)

check-floorplan-placed: $(CI_ODB)
	$(call flow_check,check_floorplan_placed,CHECK_ODB=$< CHECK_STAGE=placed \
		$(OPENROAD) scripts/check_floorplan.tcl)

# Both checks run, and the target fails if either failed
ci-place: $(CI_ODB)
	@status=0; \
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk ci-checks || status=1; \
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk check-floorplan || status=1; \
	exit $$status

# Each own check must fail on a planted fault: two SDC faults and three
# damaged databases. A check that passes a fault fails this target.
FAULTS_DIR := $(FLOW_BUILD)/faults

flow_fault = @mkdir -p $(FAULTS_DIR); \
	if $(2) > $(FAULTS_DIR)/$(1).log 2>&1; then \
		echo "flow: fault $(1) was not caught"; exit 1; \
	elif ! grep -q 'FAIL $(3)' $(FAULTS_DIR)/$(1).log; then \
		echo "flow: fault $(1) failed without 'FAIL $(3)', see $(FAULTS_DIR)/$(1).log"; exit 1; \
	else \
		echo "flow: fault $(1) caught:"; grep -m2 'FAIL $(3)' $(FAULTS_DIR)/$(1).log; \
	fi

flow_damage = @mkdir -p $(FAULTS_DIR); FAULT=$(1) FAULT_ODB=$(CI_ODB) FAULT_OUTPUT=$(FAULTS_DIR)/$(1).odb \
	$(OPENROAD) $(FLOW_DIR)/faults.tcl > $(FAULTS_DIR)/$(1)_plant.log 2>&1 || \
	{ echo "flow: planting $(1) failed, see $(FAULTS_DIR)/$(1)_plant.log"; exit 1; }

flow-faults: $(CI_ODB)
	@mkdir -p $(FAULTS_DIR)
	@{ cat $(FUNC_SDC); echo 'set_false_path -hold -to [get_pins u_missing/D]'; } > $(FAULTS_DIR)/unmatched.sdc
	$(call flow_fault,sdc_unmatched,FUNC_SDC=$(FAULTS_DIR)/unmatched.sdc CHECK_ODB=$(CI_ODB) \
		$(OPENROAD) $(FLOW_DIR)/ci_checks.tcl,sdc_match)
	@grep -v 'ring_sdo' $(FUNC_SDC) > $(FAULTS_DIR)/unconstrained.sdc
	$(call flow_fault,sdc_unconstrained,FUNC_SDC=$(FAULTS_DIR)/unconstrained.sdc CHECK_ODB=$(CI_ODB) \
		$(OPENROAD) $(FLOW_DIR)/ci_checks.tcl,constrained)
	$(call flow_damage,macro_in_notch)
	$(call flow_fault,macro_in_notch,CHECK_ODB=$(FAULTS_DIR)/macro_in_notch.odb \
		$(OPENROAD) $(FLOW_DIR)/ci_checks.tcl,macros)
	$(call flow_damage,open_supply)
	$(call flow_fault,open_supply,CHECK_ODB=$(FAULTS_DIR)/open_supply.odb \
		$(OPENROAD) $(FLOW_DIR)/ci_checks.tcl,supply)
	$(call flow_damage,flat_macro_and_moved_pin)
	$(call flow_fault,flat_macro,CHECK_ODB=$(FAULTS_DIR)/flat_macro_and_moved_pin.odb CHECK_STAGE=placed \
		$(OPENROAD) scripts/check_floorplan.tcl,orientation)
	$(call flow_fault,moved_pin,CHECK_ODB=$(FAULTS_DIR)/flat_macro_and_moved_pin.odb CHECK_STAGE=placed \
		$(OPENROAD) scripts/check_floorplan.tcl,pins)

flow-clean:
	rm -rf $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.txt $(FLOW_STAMPS) \
		$(FLOW_BUILD)/6_final.* $(FLOW_BUILD)/scan_chains.tsv \
		$(FLOW_REPORTS) $(FLOW_LOGS) $(FAULTS_DIR)
