# ---------------------------------------------------------------
# eqy.mk: new RTL against the release, gates as enables
# ---------------------------------------------------------------

EQY_BUILD      ?= build/eqy
EQY_RELEASE    ?= 2309f38
EQY_JOBS       ?= 4
EQY_TIME_LIMIT ?= 3600
EQY_FAULT      := $(EQY_BUILD)/fault
EQY_GATING     := scripts/eqy_gating.sh -r $(EQY_RELEASE) -j $(EQY_JOBS) -t $(EQY_TIME_LIMIT)

.PHONY: eqy-gating eqy-gating-fault

# A check that stops without its own FAIL line gets one
eqy-gating:
	@mkdir -p $(EQY_BUILD); set -o pipefail; \
	$(EQY_GATING) -o $(EQY_BUILD) 2>&1 | tee $(EQY_BUILD)/eqy_gating.log || { status=$$?; \
		grep -q '^FAIL eqy_gating' $(EQY_BUILD)/eqy_gating.log \
			|| echo "FAIL eqy_gating: stopped with exit $$status, see $(EQY_BUILD)/eqy_gating.log"; \
		exit $$status; }

# ---------------------------------------------------------------
# Planted fault
# ---------------------------------------------------------------

# The line bank's gate enable goes through one more flip-flop, so the bank
# loads a cycle late. The check must fail on that bank.
EQY_LATE_BANK  := ^FAIL eqy_gating: .*u_grower\.u_work\.(pending_q|release_set|seen_before_q) \(not equivalent\)

eqy-gating-fault:
	@rm -rf $(EQY_FAULT)/source; mkdir -p $(EQY_FAULT)/source
	@cp -r rtl design.json $(EQY_FAULT)/source/
	@sed -i -e '/^    wid_clock_gate u_line_gate (/i\    logic line_enable_late;\n\n    always_ff @(posedge clk) begin\n        line_enable_late <= restart | line_end;\n    end\n' \
		-e '/u_line_gate (/,/);/s/\.enable      (restart | line_end)/.enable      (line_enable_late)/' \
		$(EQY_FAULT)/source/rtl/wid_grower_work.sv
	@grep -q '\.enable      (line_enable_late)' $(EQY_FAULT)/source/rtl/wid_grower_work.sv \
		|| { echo "eqy: fault not planted, u_line_gate not found in rtl/wid_grower_work.sv"; exit 1; }
	@if $(EQY_GATING) -o $(EQY_FAULT) -n $(EQY_FAULT)/source > $(EQY_FAULT)/eqy_gating.log 2>&1; then \
		echo "eqy: fault late_line_enable was not caught, see $(EQY_FAULT)/eqy_gating.log"; exit 1; \
	elif ! grep -qE '$(EQY_LATE_BANK)' $(EQY_FAULT)/eqy_gating.log; then \
		echo "eqy: fault late_line_enable failed without '$(EQY_LATE_BANK)', see $(EQY_FAULT)/eqy_gating.log"; exit 1; \
	else \
		echo "eqy: fault late_line_enable caught:"; grep -E '^eqy_gating: (read|open)|^FAIL' $(EQY_FAULT)/eqy_gating.log; \
	fi
