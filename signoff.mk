# SIGN-OFF AND CI
PYTHON ?= python3
LEVELS = brx_demod brx_chip
SIGNOFF_QUICK = lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 8
# Extra options of the whole runs, such as --record for a release run
SIGNOFF_FLAGS ?=

.PHONY: signoff-demod signoff-chip ci ci-model ci-unit ci-bench ci-flow ci-gate timing-gate ci-early ci-floorplan ci-layout-cases ci-equiv signoff

# The model's own tests
ci-model:
	$(PYTHON) -m pytest -q tests/model

# Unit testbenches of both levels, the partition's lint, and the top's fault copies, each of which must miss
ci-unit:
	status=0; tools/run_unit_demod.sh || status=1; tools/run_unit_chip.sh || status=1; \
	tools/run_unit_chip.sh --faults || status=1; exit $$status

# The layout checks and the top's TopMetal2 deck, flat timing, hand-off and unchained-flop checks on small inputs
# that are built to pass or to miss one target each
ci-layout-cases:
	$(PYTHON) -m pytest -q tests/layout tests/flat tests/handoff tests/gate

# Bench and its coverage on the RTL at each level, with its own output folder
ci-bench:
	status=0; for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --only $(SIGNOFF_QUICK) -j $(SIGNOFF_CORES) --out build/signoff/$$level-quick || status=1; \
	done; \
	exit $$status

# Full-size flow of both levels through detailed routing. The top takes the partition's views from its routed
# and filled database.
ci-flow:
	$(MAKE) demod-route demod-final demod-views
	$(MAKE) chip-route

# Routed timing and the router's violations against the pending list. Each level's routed database is timed on
# its extracted wires, in one session for each mode that its constraints define, setup and hold at both corners.
# Sign-off reads the slow corner at maximum RC and the fast one at minimum RC, 1.12 and 0.88 times the kit's
# nominal capacitance, and the cells' Liberty from the platform's copy, whose paths read about 1% faster than the
# kit's later revision that the top's flow loads, so the gate does the same.
GATE = build/gate
GATE_MODES = func shift bist
GATE_RC_SCALES = slow 1.12 fast 0.88
gate_mode = $(lastword $(subst _, ,$(basename $(notdir $(1)))))
gate_env = GATE_RCX_RULES=$(CHIP_RCX_RULES) GATE_BOND_CELLS='bondpad_*' GATE_RC_SCALES="$(GATE_RC_SCALES)" \
    GATE_SDC=$(2) GATE_MODE=$(call gate_mode,$(2)) GATE_SPEF_DIR=$(GATE)/$(1)_$(call gate_mode,$(2))_spef \
    GATE_REPORT=$(GATE)/$(1)_$(call gate_mode,$(2)).txt
demod_gate_env = GATE_LOADER=flow/demod/libraries.tcl DEMOD_CORNERS="slow fast" GATE_DB=$(DEMOD)/10_eco.odb \
    $(call gate_env,brx_demod,$(1))
chip_gate_env = $(CHIP_ENV) GATE_LOADER=flow/chip/load.tcl GATE_DB=$(CHIP)/10_eco.odb \
    CHIP_LIBS_SLOW="$(subst $(CHIP_STD_LIB_DIR),$(STD_LIB_DIR),$(CHIP_LIBS_SLOW))" \
    CHIP_LIBS_FAST="$(subst $(CHIP_STD_LIB_DIR),$(STD_LIB_DIR),$(CHIP_LIBS_FAST))" \
    $(call gate_env,brx_chip,$(1))
gate_session = $(call $(2)_gate_env,$(3)) $(PNR_RUN) flow/timing_gate.tcl > $(GATE)/$(1)_$(call gate_mode,$(3)).log 2>&1
gate_modes = $(foreach mode,$(GATE_MODES),--mode $(mode) $(GATE)/$(1)_$(mode).log $(GATE)/$(1)_$(mode).txt)

ci-gate: ci-flow
	$(MAKE) timing-gate

# The gate on whatever routed databases lie in DEMOD and CHIP, without a flow stage. Reports of an earlier call
# are removed first, so that a session that stops leaves its mode without one, which the gate script fails.
timing-gate:
	@mkdir -p $(GATE)
	rm -f $(foreach level,$(LEVELS),$(foreach mode,$(GATE_MODES),$(GATE)/$(level)_$(mode).txt))
	status=0; \
	$(foreach sdc,$(DEMOD_SDCS),$(call gate_session,brx_demod,demod,$(sdc)) || status=1; ) \
	$(foreach sdc,$(CHIP_SDCS),$(call gate_session,brx_chip,chip,$(sdc)) || status=1; ) \
	python3 flow/check_gate.py --level brx_demod --stage route --modes "$(GATE_MODES)" $(call gate_modes,brx_demod) \
	    --route-log $(DEMOD)/logs/10_route.log --pending signoff/pending || status=1; \
	python3 flow/check_gate.py --level brx_chip --stage route --modes "$(GATE_MODES)" $(call gate_modes,brx_chip) \
	    --route-log $(CHIP)/logs/10_eco.log --pending signoff/pending || status=1; \
	exit $$status

# Constraints and taps of each placed level
ci-early: ci-flow
	signoff run signoff/brx_demod.toml --early $(DEMOD)/7_placed.def --out build/signoff/brx_demod-early
	signoff run signoff/brx_chip.toml --early $(CHIP)/7_placed.def --out build/signoff/brx_chip-early

ci-floorplan: ci-flow
	$(MAKE) demod-check chip-check

# Equivalence of each level's last netlist in CI with its RTL. A proof that does not end equivalent fails unless
# the pending list names it, and a listed proof that passes fails too, so that its row is removed.
EQ_LEVELS = demod:brx_demod chip:brx_chip

ci-equiv: ci-flow
	status=0; for pair in $(EQ_LEVELS); do \
	    target=eq-$${pair%%:*}; key=eq-$${pair#*:}; \
	    if $(MAKE) --no-print-directory $$target; then \
	        if grep -q "^$$key[[:space:]]" signoff/pending; then echo "FAIL $$key passes, so its pending row must go"; status=1; fi; \
	    elif grep -q "^$$key[[:space:]]" signoff/pending; then echo "pending $$key"; \
	    else echo "FAIL $$key"; status=1; fi; \
	done; exit $$status

ci: ci-model ci-unit ci-layout-cases ci-bench ci-gate ci-early ci-floorplan ci-equiv

# SIGN-OFF
# Both levels from a clean checkout to their GDS, the whole sign-off run of each and the project's own checks.
# Every check runs even after a failure, at either level, and the target fails at the end if any did. The chip
# comes second, since its levels check reads the partition's whole run.
signoff:
	status=0; \
	$(MAKE) signoff-demod || status=1; \
	$(MAKE) signoff-chip || status=1; \
	exit $$status

signoff-demod:
	$(MAKE) demod-route demod-final demod-views
	status=0; \
	signoff run signoff/brx_demod.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) demod-check || status=1; \
	$(MAKE) demod-check-layout || status=1; \
	$(MAKE) gate-demod || status=1; \
	$(MAKE) eq-demod || status=1; \
	exit $$status

signoff-chip:
	$(MAKE) demod-route demod-final demod-views chip-route chip-gds
	status=0; \
	signoff run signoff/brx_chip.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) chip-check-route || status=1; \
	$(MAKE) chip-check-layout || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) gate-chip || status=1; \
	$(MAKE) eq-chip || status=1; \
	exit $$status
