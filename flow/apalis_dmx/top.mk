# Apalis-DMX top: synthesis with the partition as a black box, floorplan, placement and checks

TOP_DIR ?= build/apalis_dmx
PARTITION_DIR ?= build/dmx_lane_pair
TOP_SDC ?= constraints/apalis_dmx/func.sdc
TOP_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/pair/*.sv) $(wildcard rtl/spine/*.sv) rtl/apalis_dmx.sv
TOP_FLOW := flow/apalis_dmx/setup.tcl flow/common/openroad.tcl flow/common/platform.tcl
TOP_OPENROAD = TOP_DIR=$(TOP_DIR) PARTITION_DIR=$(PARTITION_DIR) SDC_FILE=$(TOP_SDC) openroad -exit -no_init

.PHONY: top-synth top-floorplan top-place top-check-floorplan pair-check-floorplan check-floorplan-cases early-apalis_dmx early-dmx_lane_pair

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place: $(TOP_DIR)/place.odb

# synthesis
# The partition is read for its ports only and kept as a black box.
$(TOP_DIR)/synth.v: $(TOP_RTL) flow/synth/synth.tcl flow/synth/abc_delay.script flow/common/platform.tcl
	mkdir -p $(TOP_DIR)
	LEVEL=apalis_dmx SYNTH_BLACKBOXES=dmx_lane_pair SYNTH_FILES="$(TOP_RTL)" SYNTH_NETLIST=$@ \
	  SYNTH_REPORTS=$(TOP_DIR)/reports yosys -q -l $(TOP_DIR)/synth.log -c flow/synth/synth.tcl

# floorplan and placement, from the partition's abstract
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(PARTITION_DIR)/dmx_lane_pair.lef $(TOP_SDC) \
    flow/apalis_dmx/floorplan.tcl flow/apalis_dmx/pdn.tcl $(TOP_FLOW)
	$(TOP_OPENROAD) flow/apalis_dmx/floorplan.tcl > $(TOP_DIR)/floorplan.log 2>&1 || (tail -20 $(TOP_DIR)/floorplan.log; exit 1)

$(TOP_DIR)/place.odb: $(TOP_DIR)/floorplan.odb flow/apalis_dmx/place.tcl $(TOP_FLOW)
	$(TOP_OPENROAD) flow/apalis_dmx/place.tcl > $(TOP_DIR)/place.log 2>&1 || (tail -20 $(TOP_DIR)/place.log; exit 1)

# floorplan targets
top-check-floorplan: $(TOP_DIR)/place.odb
	python3 scripts/check_floorplan.py apalis_dmx $< --report $(TOP_DIR)/floorplan_report.json

# The partition's flow routes signals on M2 to M5 and does not record it in the database.
pair-check-floorplan: $(PARTITION_DIR)/place.odb
	python3 scripts/check_floorplan.py dmx_lane_pair $< --report $(PARTITION_DIR)/floorplan_report.json --setting routing_layers=M2-M5

# The check must fail on each hand-written bad floorplan.
check-floorplan-cases:
	! python3 scripts/check_floorplan.py apalis_dmx tests/cases/floorplan_top_unmirrored.json
	! python3 scripts/check_floorplan.py dmx_lane_pair tests/cases/floorplan_pair_bad.json --setting routing_layers=M2-M5

# constraints before routing
early-apalis_dmx: $(TOP_DIR)/place.odb
	signoff run signoff/apalis_dmx.toml --early $< --out build/signoff/apalis_dmx.early -j 4

early-dmx_lane_pair: $(PARTITION_DIR)/place.odb
	signoff run signoff/dmx_lane_pair.toml --early $< --out build/signoff/dmx_lane_pair.early -j 4
