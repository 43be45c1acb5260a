# Severn-VSE build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build/flow
STAMPS := $(BUILD)/stamps
THREADS := 4
RTL := $(sort $(wildcard rtl/*.v))
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
PROGRESS := { grep --line-buffered -E '^(synth|floorplan|pdn|gpl|place):|ERROR|Error' || true; }

.PHONY: synth floorplan pdn gpl place ci ci-bench ci-flow ci-early check-floorplan test-check-floorplan FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
gpl: $(BUILD)/gpl.odb
place: $(BUILD)/place.odb

# Stamps change only with the content behind them, so a rewritten file with
# the same content does not start the next stage again
define content_stamp
	@mkdir -p $(@D)
	@{ echo $(1); cat $(1); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(STAMPS)/rtl.md5: FORCE
	$(call content_stamp,$(RTL))

$(STAMPS)/synth.md5: $(BUILD)/synth.v
	$(call content_stamp,$<)

$(STAMPS)/floorplan.md5: $(BUILD)/floorplan.odb
	$(call content_stamp,$<)

$(STAMPS)/pdn.md5: $(BUILD)/pdn.odb
	$(call content_stamp,$<)

$(STAMPS)/gpl.md5: $(BUILD)/gpl.odb
	$(call content_stamp,$<)

# Stages
$(BUILD)/synth.v: $(STAMPS)/rtl.md5 flow/synth.tcl flow/settings.tcl
	@mkdir -p $(@D)
	yosys -q -c flow/synth.tcl -l $(BUILD)/synth.log | $(PROGRESS)

$(BUILD)/floorplan.odb: $(STAMPS)/synth.md5 flow/floorplan.tcl flow/settings.tcl constraints/func.sdc
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log | $(PROGRESS)

$(BUILD)/pdn.odb: $(STAMPS)/floorplan.md5 flow/pdn.tcl flow/settings.tcl
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn.log | $(PROGRESS)

$(BUILD)/gpl.odb: $(STAMPS)/pdn.md5 flow/gpl.tcl flow/settings.tcl constraints/func.sdc
	$(OPENROAD) flow/gpl.tcl 2>&1 | tee $(BUILD)/gpl.log | $(PROGRESS)

$(BUILD)/place.odb: $(STAMPS)/gpl.md5 flow/place.tcl flow/settings.tcl constraints/func.sdc
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/place.log | $(PROGRESS)

# Floorplan targets on the globally placed design
check-floorplan: $(BUILD)/gpl.odb
	python3 scripts/check_floorplan.py $(BUILD)/gpl.def

# The check must reject a floorplan that breaks its rules
test-check-floorplan:
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def; then \
		echo "test-check-floorplan: the bad floorplan passed"; exit 1; \
	else \
		echo "test-check-floorplan: the bad floorplan was rejected"; \
	fi

ci-flow: test-check-floorplan check-floorplan

# Constraints and taps of the placed design, by the sign-off tool
ci-early: $(BUILD)/gpl.odb
	signoff run signoff/vse.toml --early $(BUILD)/gpl.odb -j $(THREADS) --out build/signoff/early

# Sources, bench and mutants, by the sign-off tool
ci-bench:
	python3 tests/gen_cases.py --check
	python3 tests/model/test_model.py
	signoff run signoff/vse.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci

# Everything that CI runs
ci: ci-bench ci-flow ci-early

FORCE:
