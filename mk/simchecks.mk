# Scan shift and four-state simulations

BUILD := build/flow
SIMCHECKS := build/simchecks
NETLIST ?= $(BUILD)/final.v
CHAINS ?= $(BUILD)/reports/scan_chains.txt

.PHONY: scan-shift test-scan-shift scan-netlist four-state test-four-state

# Shift a pattern through every chain of the netlist
scan-shift: $(NETLIST) $(CHAINS)
	python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --build $(SIMCHECKS)/scan_shift

# The shift check must fail on a copy with a skipped register, two crossed
# chains and an output gate without scan_en
test-scan-shift: $(NETLIST) $(CHAINS)
	tests/scan/test_damaged.sh $(NETLIST) $(CHAINS) $(SIMCHECKS)/scan_damaged

# Netlist of the stitched database, to run the shift check before routing:
# make scan-shift NETLIST=build/simchecks/stitch.v
scan-netlist: $(SIMCHECKS)/stitch.v

$(SIMCHECKS)/stitch.v: $(BUILD)/stitch.odb tests/scan/write_netlist.tcl flow/settings.tcl
	@mkdir -p $(@D)
	SCAN_DATABASE=$< SCAN_NETLIST=$@ openroad -no_init -no_splash -threads 4 -exit tests/scan/write_netlist.tcl

# No control output unknown after reset, in Icarus on the RTL
four-state:
	tests/four_state/run.sh rtl $(SIMCHECKS)/four_state

# The four-state check must fail on RTL whose column output valid has lost its reset
test-four-state:
	tests/four_state/test_damaged.sh $(SIMCHECKS)/four_state_damaged
