FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
export FLOW_HOME PDK_ROOT NUM_THREADS
export TMPDIR := /tmp
export FLOW_DIR := $(CURDIR)/flow

# ABC's delay target is the register-to-register budget at SS with a tenth left for wires.
# The budget is (903.3 - 30) / 1.05 less about 95 ps of clock-to-output and setup, near 740 ps.
CLOCK_PERIOD := 903
export ABC_DELAY := 660
WRAPPERS := clock_gate reset_sync sync_2ff
TOOL_VERSIONS := $(shell $(YOSYS) -V 2>/dev/null; $(OPENROAD) -version 2>/dev/null)

.DELETE_ON_ERROR:
.PHONY: FORCE tile-synth tile-floorplan tile-place tile-slots ci-tile

# a stage depends on a stamp that holds the hashes of its inputs and settings.
# The stamp is rewritten only when they differ, so new file dates alone rerun nothing.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# run a tool with its log under the build folder, and show the end of the log when it fails
define run
	@mkdir -p $(2)/logs $(2)/reports
	@echo "$(2): $(3)"
	@$(1) > $(2)/logs/$(3).log 2>&1 || { tail -30 $(2)/logs/$(3).log; exit 1; }
endef

# a constraint whose object is not found fails the stage
define unmatched
	@if grep -E "WARNING STA-[0-9]+\] [a-z_ ]+ '[^']+' not found" $(1); then echo "$(1): a constraint matches nothing"; exit 1; fi
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS)

# tile
TILE_BUILD ?= build/llr_tile
TILE_RTL := rtl/clock_gate.sv rtl/tile_table.sv rtl/tile_slicer.sv rtl/tile_branch.sv \
  rtl/tile_distance.sv rtl/tile_stats.sv rtl/tile_llr.sv rtl/llr_tile.sv
TILE_UNITS := tile_*
TILE_CANDIDATES ?= 3
TILE_PARAMETERS := CANDIDATES=$(TILE_CANDIDATES)
TILE_FLOW := flow/common.tcl flow/scan.tcl
TILE_ENV := BUILD_DIR=$(TILE_BUILD) CANDIDATES=$(TILE_CANDIDATES)

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-place: $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/reports/place.png
tile-slots: $(TILE_BUILD)/reports/place_slots.txt
ci-tile: tile-place tile-slots

$(TILE_BUILD)/stamps/synth: FORCE
	$(call stamp,$(TILE_RTL) flow/synth.tcl flow/common.tcl,$(TILE_PARAMETERS) $(ABC_DELAY) $(TOOL_VERSIONS))

$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/stamps/synth
	$(call run,env DESIGN=llr_tile NETLIST=$@ REPORT_DIR=$(TILE_BUILD)/reports \
	  KEEP_UNITS='$(TILE_UNITS)' WRAPPERS='$(WRAPPERS)' PARAMETERS='$(TILE_PARAMETERS)' RTL_FILES='$(TILE_RTL)' \
	  $(YOSYS) -c flow/synth.tcl,$(TILE_BUILD),1_synth)

$(TILE_BUILD)/stamps/floorplan: $(TILE_BUILD)/1_synth.v FORCE
	$(call stamp,$(TILE_BUILD)/1_synth.v $(TILE_BUILD)/1_synth.wrapped.txt flow/llr_tile/2_floorplan.tcl $(TILE_FLOW),$(TOOL_VERSIONS))

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/stamps/floorplan
	$(call run,env $(TILE_ENV) $(OPENROAD_RUN) flow/llr_tile/2_floorplan.tcl,$(TILE_BUILD),2_floorplan)

$(TILE_BUILD)/stamps/place: $(TILE_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(TILE_BUILD)/2_floorplan.odb flow/llr_tile/3_place.tcl flow/place_registers.tcl \
	  flow/constraints/llr_tile.func.sdc $(TILE_FLOW),$(TILE_CANDIDATES) $(TOOL_VERSIONS))

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/stamps/place
	$(call run,env $(TILE_ENV) $(OPENROAD_RUN) flow/llr_tile/3_place.tcl,$(TILE_BUILD),3_place)
	$(call unmatched,$(TILE_BUILD)/logs/3_place.log)

$(TILE_BUILD)/stamps/slots: $(TILE_BUILD)/3_place.odb FORCE
	$(call stamp,$(TILE_BUILD)/3_place.odb $(TILE_BUILD)/slots.tsv flow/check_slots.tcl,$(TOOL_VERSIONS))

$(TILE_BUILD)/reports/place_slots.txt: $(TILE_BUILD)/stamps/slots
	$(call run,env DATABASE=$(TILE_BUILD)/3_place.odb SLOTS=$(TILE_BUILD)/slots.tsv REPORT=$@ \
	  $(OPENROAD_RUN) flow/check_slots.tcl,$(TILE_BUILD),check_slots)

$(TILE_BUILD)/stamps/image: $(TILE_BUILD)/3_place.odb FORCE
	$(call stamp,$(TILE_BUILD)/3_place.def flow/image.py,$(TOOL_VERSIONS))

$(TILE_BUILD)/reports/place.png: $(TILE_BUILD)/stamps/image
	$(call run,env DEF=$(TILE_BUILD)/3_place.def IMAGE=$@ klayout -zz -r flow/image.py,$(TILE_BUILD),place_image)

FORCE:

-include flow/llr_tile/backend.mk
-include flow/llr_top/rules.mk

# checks
.PHONY: ci model-test reset-sim four-candidates bench cases

ci:
	tests/ci.sh

model-test:
	python3 -m pytest -q model/test_model.py

reset-sim:
	tests/reset_sim/run.sh

four-candidates:
	tests/four_candidates/run.sh

bench:
	signoff run signoff/llr_top.toml --only lock,design,bench --out build/signoff/bench_top

cases:
	python3 model/cases.py --out tests/cases

# sign-off of both levels from their final databases; each step's log is under build/signoff/steps
.PHONY: signoff
signoff: tile-final tile-views top-final
	flow/signoff.sh

# scan shift through every chain of both levels, on the final databases
.PHONY: scan-shift
scan-shift:
	TILE_DB=$(TILE_BUILD)/$(TILE_FINAL).odb TOP_DB=$(TOP_BUILD)/6_final.odb tests/scan_shift/run.sh
