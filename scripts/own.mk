# ---------------------------------------------------------------
# own.mk: the project's own sign-off scripts
# ---------------------------------------------------------------

OWN_BUILD      ?= build/own
OWN_FAULTS     := $(OWN_BUILD)/faults
OWN_OPENROAD   := TMPDIR=/tmp openroad -no_init -no_splash -threads 4 -exit
OWN_PYROAD     := TMPDIR=/tmp openroad -python -no_splash -exit

# Inputs, overridable on the command line
XPROP_NETLIST  ?=
SCAN_NETLIST   ?= build/flow/6_final.v
INSERTION_ODB  ?= build/flow/6_final.odb
INSERTION_SPEF ?= build/flow/6_final_slow.spef
EM_IR          ?= build/signoff/hurghada_wid/ir
EM_ODB         ?= build/flow/6_final.odb
TRUNK_ODB      ?= build/flow/6_final.odb
TM2_ODB        ?= build/flow/6_final.odb
CELLS_ODB      ?= build/flow/6_final.odb
CELLS_REPORT   ?= $(OWN_BUILD)/cells/cells.txt
POWER_ODB      ?= build/flow/6_final.odb
ANTENNA_GDS    ?= build/flow/6_final.gds
POWER_RUN      ?= build/signoff/hurghada_wid
POWER_SPEF     ?= $(POWER_RUN)/parasitics/typ_1p20V_25C.spef
POWER_OUT      ?= $(OWN_BUILD)/power_levers
POWER_REPORT   ?= $(POWER_OUT)/levers.txt

.PHONY: own xprop scan-shift insertion em trunk tm2-spacing taps bist-mutant cells power-levers own-faults
.PHONY: own-fault-xprop own-fault-scan own-fault-insertion own-fault-em own-fault-trunk own-fault-tm2
.PHONY: own-fault-bist-mutant own-fault-cells scan-reopen own-fault-scan-reopen union-valid own-fault-union-valid
.PHONY: antenna-strict own-fault-antenna-strict

own: xprop scan-shift insertion em tm2-spacing taps bist-mutant trunk cells restart ports packer antenna-strict

# $(call own_check,NAME,COMMAND) keeps the log, and a check that stops or
# times out without its own FAIL line gets one
OWN_TIME_LIMIT := 3600
own_check = @mkdir -p $(OWN_BUILD); set -o pipefail; \
	timeout $(OWN_TIME_LIMIT) env $(2) 2>&1 | tee $(OWN_BUILD)/$(1).log || { status=$$?; \
		reason="stopped with exit $$status"; [ $$status -ne 124 ] || reason="timed out after $(OWN_TIME_LIMIT) s"; \
		grep -q '^FAIL $(1)' $(OWN_BUILD)/$(1).log || echo "FAIL $(1): $$reason, see $(OWN_BUILD)/$(1).log"; \
		exit $$status; }

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

xprop:
	tests/xprop/run_xprop.sh -o $(OWN_BUILD)/xprop/rtl
	$(if $(XPROP_NETLIST),tests/xprop/run_xprop.sh -n $(XPROP_NETLIST) -o $(OWN_BUILD)/xprop/netlist)

scan-shift:
	$(call own_check,scan,tests/scan/run_scan_shift.sh $(SCAN_NETLIST) $(OWN_BUILD)/scan/shift)

insertion:
	$(call own_check,insertion,INSERTION_ODB=$(INSERTION_ODB) INSERTION_SPEF=$(INSERTION_SPEF) \
		$(OWN_OPENROAD) scripts/check_insertion.tcl)

em:
	$(call own_check,em,$(OWN_PYROAD) scripts/check_em.py --ir $(EM_IR) --odb $(EM_ODB))

trunk:
	$(call own_check,trunk,TRUNK_ODB=$(TRUNK_ODB) $(OWN_OPENROAD) scripts/check_trunk.tcl)

tm2-spacing:
	$(OWN_PYROAD) scripts/check_tm2_spacing.py $(TM2_ODB)

# The grower's mutant 111 (root_is_open stuck at 0) that the locked
# testbench lets through, against the scan_reopen case, on the top-level
# testbench built from rtl/ and from a mutated copy; outside make own
scan-reopen:
	$(call own_check,scan_reopen,tests/survivors/run_scan_reopen.sh -o $(OWN_BUILD)/scan_reopen)

# An equivalent rewrite in place of the mutation survives the case, so
# the script must fail on it; outside make own-faults
own-fault-scan-reopen:
	$(call own_fault,scan_reopen_equivalent,tests/survivors/run_scan_reopen.sh -o $(OWN_FAULTS)/scan_reopen \
		-e 's/root_is_open\[p\] = root_is_open\[p\] | is_open\[p\]\[j\];/root_is_open[p] = is_open[p][j] | root_is_open[p];/',^FAIL scan_reopen: the mutant passes the case)

# The grower's mutant that sets union_valid for every valid beat, which
# the locked testbench lets through, against the union_valid case, on the
# top-level testbench built from rtl/ and from a mutated copy; outside
# make own
union-valid:
	$(call own_check,union_valid,tests/union_valid/run_union_valid.sh -o $(OWN_BUILD)/union_valid)

# The same logic with its operands swapped survives the case, and a line
# without the expression's match changes nothing; outside make own-faults
own-fault-union-valid:
	$(call own_fault,union_valid_equivalent,tests/union_valid/run_union_valid.sh -o $(OWN_FAULTS)/union_valid \
		-e 's/{2{s2_valid}} & union_now;/union_now \& {2{s2_valid}};/',^FAIL union_valid: the mutant passes the case)
	$(call own_fault,union_valid_unmatched,tests/union_valid/run_union_valid.sh -o $(OWN_FAULTS)/union_valid -l 419,^FAIL union_valid: .* changes 0 lines)

# The packer's two mutants that the locked testbench lets through (the
# BIST-start trim and the full flag at 511), against the packer's unit
# testbench built from rtl/ and from a mutated copy for each
.PHONY: packer
packer:
	$(call own_check,packer,tests/packer/run_packer.sh -o $(OWN_BUILD)/packer)

# Restarts by framing errors while the grower opens a region, against the
# model's records on the top-level testbench at SCALES 2 and 4, with the
# RTL's assertions on
.PHONY: restart ports own-fault-restart own-fault-ports
restart:
	$(call own_check,restart,tests/restart/run_restart.sh -o $(OWN_BUILD)/restart)

# Port-level tests on rtl/ with SCALES 2 and 4: a record at every ready
# edge after a stall, the status after power-up from a random state, and
# an update while the pixel domain is in reset
ports:
	$(call own_check,ports,tests/ports/run_ports.sh -o $(OWN_BUILD)/ports)

# Both must fail on the RTL of release 1.4 (f7196bb), which has the four
# faults they were written for; outside make own-faults, since they need
# the repository's history
RELEASE_14_RTL := $(OWN_FAULTS)/rtl_f7196bb
$(RELEASE_14_RTL)/rtl:
	mkdir -p $(RELEASE_14_RTL)
	git archive f7196bb rtl | tar -x -C $(RELEASE_14_RTL)

own-fault-restart: $(RELEASE_14_RTL)/rtl
	$(call own_fault,restart_release_14,tests/restart/run_restart.sh -r $(RELEASE_14_RTL)/rtl -o $(OWN_FAULTS)/restart,^FAIL restart: SCALES 2: .*retired_label_written)

own-fault-ports: $(RELEASE_14_RTL)/rtl
	$(call own_fault,ports_gap_release_14,tests/ports/run_ports.sh -r $(RELEASE_14_RTL)/rtl -s 2 -t record_gap \
		-o $(OWN_FAULTS)/ports_gap,^FAIL ports: record_gap scales 2)
	$(call own_fault,ports_powerup_release_14,tests/ports/run_ports.sh -r $(RELEASE_14_RTL)/rtl -s 2 -t status_powerup \
		-o $(OWN_FAULTS)/ports_powerup,^FAIL ports: status_powerup scales 2)
	$(call own_fault,ports_reset_release_14,tests/ports/run_ports.sh -r $(RELEASE_14_RTL)/rtl -s 2 -t update_in_reset \
		-o $(OWN_FAULTS)/ports_reset,^FAIL ports: update_in_reset scales 2)

# The kit's antenna deck with each diode and driver counted only from
# the metal that joins it, on the final GDS. It takes about half an hour.
antenna-strict: OWN_TIME_LIMIT := 7200
antenna-strict:
	$(call own_check,antenna_strict,scripts/check_antenna_strict.sh -g $(ANTENNA_GDS) -o $(OWN_BUILD)/antenna_strict)

# The read enable's mutant that the top-level testbench cannot catch,
# against the planted-fault BIST run
bist-mutant:
	$(call own_check,bist_mutant,tests/bist/run_bist_mutant.sh -o $(OWN_BUILD)/bist_mutant)

# A report, not a check: the current through each supply tap
taps:
	@mkdir -p $(OWN_BUILD); set -o pipefail; python3 scripts/tap_currents.py --ir $(EM_IR) | tee $(OWN_BUILD)/taps.log

# The placed cells by kind, prefix and unit. A cell whose name no flow
# step gives fails it.
cells:
	$(call own_check,cells,CELLS_ODB=$(CELLS_ODB) CELLS_REPORT=$(CELLS_REPORT) $(OWN_OPENROAD) scripts/cell_breakdown.tcl)

POWER_PYTHON = python3 scripts/power_levers.py --walk $(POWER_OUT)/clock_walk.tsv --power $(POWER_RUN)/power \
	--parasitics $(POWER_SPEF)

# A report, not a check: clock gates, idle registers and clock levels
# against the power of the sign-off run POWER_RUN, which must be of
# POWER_ODB, and its typical SPEF
power-levers:
	$(call own_check,power_levers,POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_OUT=$(POWER_OUT) \
		$(OWN_OPENROAD) scripts/power_levers.tcl)
	$(call own_check,power_levers,$(POWER_PYTHON) --activity $(POWER_RUN)/activity/activity.tcl \
		--nets $(POWER_OUT)/clock_nets.tsv --cones $(POWER_OUT)/enable_cones.tsv --out $(POWER_REPORT) \
		--open-draw $(POWER_OUT)/open_draw.tsv)

# A report, not a check: static drop with every clock gate open (the
# power-levers case "every gate, p95, with logic", from power-levers' last
# run in POWER_OUT). The project's model solves each rail with the sign-off
# powers and with that draw, four runs side by side, and the ratio of its
# two solutions scales the sign-off run's drop node by node.
OPEN_OUT       ?= $(OWN_BUILD)/open_gates
OPEN_DROP      = DROP_ODB=$(POWER_ODB) TMPDIR=/tmp openroad -no_init -no_splash -threads 2 -exit scripts/open_gates_drop.tcl
.PHONY: open-gates-drop own-fault-open-gates
open-gates-drop:
	@mkdir -p $(OPEN_OUT)
	awk -F'\t' 'NR == 1 { print "instance\ttotal_w"; next } { print $$1 "\t" $$6 }' \
		$(POWER_RUN)/power/instances.tsv > $(OPEN_OUT)/signoff_power.tsv
	@for net in VDD VSS; do \
		for case in signoff open; do \
			power=$(OPEN_OUT)/signoff_power.tsv; [ $$case = signoff ] || power=$(POWER_OUT)/open_draw.tsv; \
			log=$(OPEN_OUT)/$${case}_$$net.log; \
			( DROP_POWER=$$power DROP_OUT=$(OPEN_OUT)/$$case DROP_NET=$$net timeout $(OWN_TIME_LIMIT) env $(OPEN_DROP) \
				> $$log 2>&1 || echo "FAIL open_gates: $$case $$net stopped, see $$log" >> $$log ) & \
		done; \
	done; wait; grep -h "^open_gates_drop: .* worst\|^FAIL" $(OPEN_OUT)/*_V*.log; \
	! grep -q "^FAIL" $(OPEN_OUT)/*_V*.log
	$(call own_check,open_gates,python3 scripts/open_gates_scale.py --signoff $(POWER_RUN)/ir \
		--model-signoff $(OPEN_OUT)/signoff --model-open $(OPEN_OUT)/open)

# A power map that names an instance the database lacks fails the model
own-fault-open-gates:
	@mkdir -p $(OWN_FAULTS)/open_gates
	@printf 'instance\ttotal_w\nno_such_instance\t1e-6\n' > $(OWN_FAULTS)/open_gates/power.tsv
	$(call own_fault,open_gates_instance,DROP_POWER=$(OWN_FAULTS)/open_gates/power.tsv \
		DROP_OUT=$(OWN_FAULTS)/open_gates DROP_NET=VDD $(OPEN_DROP),^FAIL open_gates_drop: .* names no instance: no_such_instance)

# ---------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------

# Each check runs on a damaged copy in the build folder and must fail
# with its FAIL line. A check that passes its fault fails this target.
FAULT_NETLIST  ?= build/flow/1_synth.v
FAULT_ODB      ?= build/flow/5_2_cts.odb
EM_PROBE       := $(OWN_FAULTS)/em_probe
FAULT_CSV      ?= $(EM_PROBE)/VDD.current.csv
EM_HOT_FAIL    := ^FAIL em: VDD: .*worst [0-9]{3,}\.[0-9]% of it \(TopMetal2

# The planted loads add about 1.8 ns at every clock pin, so the figure
# must reach 4 ns, well above a database that meets the 3.0 ns limit.
INSERTION_SLOW := ^FAIL insertion: pix_clk insertion delay ([4-9]|[1-9][0-9])\.[0-9]{3} ns over
TRUNK_NARROW   := ^trunk: under twice minimum width: pix_clk \(wire Metal2

# $(call own_fault,NAME,COMMAND,PATTERN)
own_fault = @mkdir -p $(OWN_FAULTS); \
	if $(2) > $(OWN_FAULTS)/$(1).log 2>&1; then \
		echo "own: fault $(1) was not caught"; exit 1; \
	elif ! grep -qE '$(3)' $(OWN_FAULTS)/$(1).log; then \
		echo "own: fault $(1) failed without '$(3)', see $(OWN_FAULTS)/$(1).log"; exit 1; \
	else \
		echo "own: fault $(1) caught:"; grep -m2 -E '$(3)' $(OWN_FAULTS)/$(1).log; \
	fi

own-faults: own-fault-xprop own-fault-scan own-fault-insertion own-fault-em own-fault-trunk own-fault-tm2 \
	own-fault-bist-mutant own-fault-cells own-fault-antenna-strict

# A gate under a Metal2 plate with no diode (ratio 900)
own-fault-antenna-strict:
	@mkdir -p $(OWN_FAULTS)
	klayout -zz -r tests/antenna/antenna_fault_gds.py -rd out=$(OWN_FAULTS)/antenna_fault.gds
	$(call own_fault,antenna_strict_plate,scripts/check_antenna_strict.sh -g $(OWN_FAULTS)/antenna_fault.gds \
		-t antenna_fault -o $(OWN_FAULTS)/antenna_strict,^FAIL antenna_strict: 1 gates over 220)

own-fault-xprop:
	@mkdir -p $(OWN_FAULTS)
	@sed '0,/\.Q(pix_tready),/s//.Q(),/' $(FAULT_NETLIST) > $(OWN_FAULTS)/xprop_open_tready.v
	$(call own_fault,xprop_open_tready,tests/xprop/run_xprop.sh -n $(OWN_FAULTS)/xprop_open_tready.v \
		-o $(OWN_FAULTS)/xprop,^FAIL xprop)

# A chain cut at one flip-flop's scan input fails the trace. A scan
# enable held low on one flip-flop passes the trace and fails the shift.
own-fault-scan:
	@mkdir -p $(OWN_FAULTS)
	@printf 'read_db %s\nwrite_verilog %s\n' $(FAULT_ODB) $(OWN_FAULTS)/scan_source.v > $(OWN_FAULTS)/scan_source.tcl
	@$(OWN_OPENROAD) $(OWN_FAULTS)/scan_source.tcl > $(OWN_FAULTS)/scan_source.log 2>&1
	@sed -E '0,/\.SCD\([^)]*\)/s//.SCD(1'"'"'b0)/' $(OWN_FAULTS)/scan_source.v > $(OWN_FAULTS)/scan_cut_chain.v
	$(call own_fault,scan_cut_chain,tests/scan/run_scan_shift.sh $(OWN_FAULTS)/scan_cut_chain.v \
		$(OWN_FAULTS)/scan,^FAIL scan: chains traced)
	@perl -0pe 's/(sg13g2_sdfrbpq_\d \S+ \(\.Q\([^;]*?\.SCD\(([^)]*)\),\s*\.D\((?!\2\))[^)]*\),\s*\.SCE\()[^)]*\)/$${1}1\x27b0)/' \
		$(OWN_FAULTS)/scan_source.v > $(OWN_FAULTS)/scan_enable_low.v
	$(call own_fault,scan_enable_low,tests/scan/run_scan_shift.sh $(OWN_FAULTS)/scan_enable_low.v \
		$(OWN_FAULTS)/scan,^FAIL scan: chains broken)
	$(call own_fault,scan_missing,tests/scan/run_scan_shift.sh $(OWN_FAULTS)/missing.v $(OWN_FAULTS)/scan_missing,^FAIL scan: missing)

own-fault-insertion:
	@mkdir -p $(OWN_FAULTS)
	@$(OWN_PYROAD) scripts/plant_insertion_fault.py $(FAULT_ODB) $(OWN_FAULTS)/insertion_loaded.odb \
		> $(OWN_FAULTS)/insertion_plant.log 2>&1
	$(call own_fault,insertion_loaded,INSERTION_ODB=$(OWN_FAULTS)/insertion_loaded.odb INSERTION_SPEF= \
		$(OWN_OPENROAD) scripts/check_insertion.tcl,$(INSERTION_SLOW))
	@$(OWN_PYROAD) scripts/plant_insertion_fault.py $(FAULT_ODB) $(OWN_FAULTS)/insertion_macro.odb 300 macro \
		> $(OWN_FAULTS)/insertion_macro_plant.log 2>&1
	$(call own_fault,insertion_macro,INSERTION_ODB=$(OWN_FAULTS)/insertion_macro.odb INSERTION_SPEF= \
		$(OWN_OPENROAD) scripts/check_insertion.tcl,^FAIL insertion: macro clock lead)
	$(call own_fault,insertion_missing,INSERTION_ODB=$(OWN_FAULTS)/missing.odb \
		$(OWN_OPENROAD) scripts/check_insertion.tcl,^FAIL insertion: missing)

# Unless FAULT_CSV is given, the supply currents come from the fault
# database itself, so that every row of the clean file matches a shape.
# The database is no prerequisite, which would let make rebuild it.
own-fault-em:
	@if [ "$(FAULT_CSV)" = "$(EM_PROBE)/VDD.current.csv" ] && [ ! "$(FAULT_CSV)" -nt "$(FAULT_ODB)" ]; then \
		mkdir -p $(EM_PROBE); \
		printf '%s\n' 'read_liberty $$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib' \
			'read_db $(FAULT_ODB)' 'set_pdnsim_net_voltage -net VDD -voltage 1.2' \
			'analyze_power_grid -net VDD -voltage_file $(EM_PROBE)/VDD.voltage.csv -enable_em -em_outfile $(FAULT_CSV)' \
			> $(EM_PROBE)/probe.tcl; \
		echo "own: supply currents of $(FAULT_ODB)"; \
		$(OWN_OPENROAD) $(EM_PROBE)/probe.tcl > $(EM_PROBE)/probe.log 2>&1 \
			|| { tail -5 $(EM_PROBE)/probe.log; rm -f $(FAULT_CSV); exit 1; }; \
	fi
	@mkdir -p $(OWN_FAULTS)/em_hot $(OWN_FAULTS)/em_garbled $(OWN_FAULTS)/em_stray
	@awk -F, 'BEGIN { OFS = "," } $$1 == "TopMetal2" && $$4 == "TopMetal2" && !done { $$7 = "5.0e+00"; done = 1 } { print }' \
		$(FAULT_CSV) > $(OWN_FAULTS)/em_hot/VDD.current.csv
	$(call own_fault,em_hot,$(OWN_PYROAD) scripts/check_em.py --ir $(OWN_FAULTS)/em_hot --odb $(FAULT_ODB) --nets VDD,$(EM_HOT_FAIL))
	@head -c 4000 $(FAULT_CSV) | sed '3s/.*/Metal1,5.0350,oops,Metal1/' > $(OWN_FAULTS)/em_garbled/VDD.current.csv
	$(call own_fault,em_garbled,$(OWN_PYROAD) scripts/check_em.py --ir $(OWN_FAULTS)/em_garbled --odb $(FAULT_ODB) --nets VDD,^FAIL em: .*cannot be read)
	@{ cat $(FAULT_CSV); echo 'Metal1,-40.0000,-40.0000,Metal1,-30.0000,-40.0000,1.0e-05'; } > $(OWN_FAULTS)/em_stray/VDD.current.csv
	$(call own_fault,em_stray,$(OWN_PYROAD) scripts/check_em.py --ir $(OWN_FAULTS)/em_stray --odb $(FAULT_ODB) --nets VDD,^FAIL em: VDD: 1 rows with current match no supply shape)

own-fault-trunk:
	@mkdir -p $(OWN_FAULTS)
	@for damage in rule narrow; do \
		$(OWN_PYROAD) scripts/plant_trunk_fault.py $(FAULT_ODB) $(OWN_FAULTS)/trunk_$$damage.odb $$damage \
			> $(OWN_FAULTS)/trunk_plant_$$damage.log 2>&1; \
	done
	$(call own_fault,trunk_rule,TRUNK_ODB=$(OWN_FAULTS)/trunk_rule.odb $(OWN_OPENROAD) scripts/check_trunk.tcl,^trunk: without the clock_trunk rule: pix_clk$$)
	$(call own_fault,trunk_narrow,TRUNK_ODB=$(OWN_FAULTS)/trunk_narrow.odb $(OWN_OPENROAD) scripts/check_trunk.tcl,$(TRUNK_NARROW))
	$(call own_fault,trunk_missing,TRUNK_ODB=$(OWN_FAULTS)/missing.odb $(OWN_OPENROAD) scripts/check_trunk.tcl,^FAIL trunk: missing)

own-fault-tm2:
	@mkdir -p $(OWN_FAULTS)
	@$(OWN_PYROAD) scripts/plant_tm2_fault.py $(FAULT_ODB) $(OWN_FAULTS)/tm2_close.odb > $(OWN_FAULTS)/tm2_plant.log 2>&1
	$(call own_fault,tm2_close,$(OWN_PYROAD) scripts/check_tm2_spacing.py $(OWN_FAULTS)/tm2_close.odb,^FAIL tm2_spacing: .*minimum 3\.000 um)

# A mutation that leaves the line's function as it was survives the
# planted-fault run, and one that matches nothing changes no line.
own-fault-bist-mutant:
	$(call own_fault,bist_mutant_null,tests/bist/run_bist_mutant.sh -o $(OWN_FAULTS)/bist_mutant_null \
		-e 's/bist_ren  <= ~is_write;/bist_ren  <= ~is_write ;/',^FAIL bist_mutant: the planted-fault run passes)
	$(call own_fault,bist_mutant_unmatched,tests/bist/run_bist_mutant.sh -o $(OWN_FAULTS)/bist_mutant_unmatched \
		-e 's/no_such_signal/x/',^FAIL bist_mutant: .* changes 0 lines)

# One synthesized cell renamed to a name that no flow step gives
CELLS_UNKNOWN  := ^FAIL cells: unknown prefix for 1 instances, first: unlisted_cell$$

own-fault-cells:
	@mkdir -p $(OWN_FAULTS)
	@printf '%s\n' 'read_db $(FAULT_ODB)' 'set renamed 0' \
		'foreach inst [[ord::get_db_block] getInsts] { if {[regexp {^_[0-9]+_$$} [$$inst getName]]} { set renamed [$$inst rename unlisted_cell]; break } }' \
		'if {!$$renamed} { error "no synthesized cell to rename in $(FAULT_ODB)" }' 'write_db $(OWN_FAULTS)/cells_renamed.odb' \
		> $(OWN_FAULTS)/cells_plant.tcl
	@$(OWN_OPENROAD) $(OWN_FAULTS)/cells_plant.tcl > $(OWN_FAULTS)/cells_plant.log 2>&1 || { tail -5 $(OWN_FAULTS)/cells_plant.log; exit 1; }
	$(call own_fault,cells_renamed,CELLS_ODB=$(OWN_FAULTS)/cells_renamed.odb CELLS_REPORT=$(OWN_FAULTS)/cells_renamed.txt \
		$(OWN_OPENROAD) scripts/cell_breakdown.tcl,$(CELLS_UNKNOWN))
	$(call own_fault,cells_missing,CELLS_ODB=$(OWN_FAULTS)/missing.odb CELLS_REPORT=$(OWN_FAULTS)/cells_missing.txt \
		$(OWN_OPENROAD) scripts/cell_breakdown.tcl,^FAIL cells: missing database)

# Runs on the tables of the last power-levers run in POWER_OUT. The D pin
# of a reset synchronizer stage is cut from the activity, the clock net
# table is cut short, one cone row is garbled and the SPEF is missing.
POWER_FAULTS   := $(OWN_FAULTS)/power_levers
POWER_NO_D     := ^FAIL power_levers: no activity for u_pix_rst_sync\.stage1.*\.D$$
POWER_NO_NETS  := ^FAIL power_levers: [0-9]+ clock cells are missing from
POWER_GARBLED  := ^FAIL power_levers: .*enable_cones\.tsv line 3 cannot be read

.PHONY: own-fault-power-levers
own-fault-power-levers:
	@mkdir -p $(POWER_FAULTS)
	@sed '/activity(u_pix_rst_sync\.stage1.*\.D)"/d' $(POWER_RUN)/activity/activity.tcl > $(POWER_FAULTS)/activity.tcl
	@head -n 1000 $(POWER_OUT)/clock_nets.tsv > $(POWER_FAULTS)/clock_nets.tsv
	@sed '3s/^\([^\t]*\t[^\t]*\t\)[0-9]*/\1deep/' $(POWER_OUT)/enable_cones.tsv > $(POWER_FAULTS)/enable_cones.tsv
	$(call own_fault,power_levers_d_pin,$(POWER_PYTHON) --activity $(POWER_FAULTS)/activity.tcl \
		--nets $(POWER_OUT)/clock_nets.tsv --cones $(POWER_OUT)/enable_cones.tsv --out $(POWER_FAULTS)/d_pin.txt,$(POWER_NO_D))
	$(call own_fault,power_levers_nets,$(POWER_PYTHON) --activity $(POWER_RUN)/activity/activity.tcl \
		--nets $(POWER_FAULTS)/clock_nets.tsv --cones $(POWER_OUT)/enable_cones.tsv --out $(POWER_FAULTS)/nets.txt,$(POWER_NO_NETS))
	$(call own_fault,power_levers_cones,$(POWER_PYTHON) --activity $(POWER_RUN)/activity/activity.tcl \
		--nets $(POWER_OUT)/clock_nets.tsv --cones $(POWER_FAULTS)/enable_cones.tsv --out $(POWER_FAULTS)/cones.txt,$(POWER_GARBLED))
	$(call own_fault,power_levers_spef,POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_FAULTS)/missing.spef \
		POWER_OUT=$(POWER_FAULTS) $(OWN_OPENROAD) scripts/power_levers.tcl,^FAIL power_levers: missing parasitics)
