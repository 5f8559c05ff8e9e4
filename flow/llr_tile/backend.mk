TILE_SDC := flow/constraints/llr_tile.func.sdc
TILE_STAGE_FLOW := flow/common.tcl flow/stage_report.tcl $(TILE_SDC)
# the stage whose database, views and GDS are handed off
TILE_FINAL := 9_swap
TILE_VIEWS := $(TILE_BUILD)/llr_tile.lef $(foreach corner,SS TT FF,$(TILE_BUILD)/llr_tile_$(corner).lib)
TILE_CLOCK_REPORT = $(call run,env $(TILE_ENV) DATABASE=$(1) SDC=$(TILE_SDC) REPORT=$@ $(2) \
  $(OPENROAD_RUN) flow/clock_report.tcl,$(TILE_BUILD),$(basename $(notdir $@)))

.PHONY: tile-cts tile-route tile-final tile-views

tile-cts: $(TILE_BUILD)/4_cts.odb $(TILE_BUILD)/reports/cts_clock.txt
tile-route: $(TILE_BUILD)/5_route.odb $(TILE_BUILD)/reports/route_clock.txt $(TILE_BUILD)/reports/route.png
tile-final: $(TILE_BUILD)/$(TILE_FINAL).gds $(TILE_BUILD)/reports/final_clock.txt $(TILE_BUILD)/reports/final_slots.txt
tile-views: $(TILE_VIEWS)

# clock tree
$(TILE_BUILD)/stamps/cts: $(TILE_BUILD)/3_place.odb FORCE
	$(call stamp,$(TILE_BUILD)/3_place.odb flow/llr_tile/4_cts.tcl $(TILE_STAGE_FLOW),$(TOOL_VERSIONS))

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/stamps/cts
	$(call run,env $(TILE_ENV) $(OPENROAD_RUN) flow/llr_tile/4_cts.tcl,$(TILE_BUILD),4_cts)
	$(call unmatched,$(TILE_BUILD)/logs/4_cts.log)

$(TILE_BUILD)/reports/cts_clock.txt: $(TILE_BUILD)/4_cts.odb flow/clock_report.tcl
	$(call TILE_CLOCK_REPORT,$<)

# routing
$(TILE_BUILD)/stamps/route: $(TILE_BUILD)/4_cts.odb FORCE
	$(call stamp,$(TILE_BUILD)/4_cts.odb flow/llr_tile/5_route.tcl $(TILE_STAGE_FLOW),$(TOOL_VERSIONS))

$(TILE_BUILD)/5_route.odb: $(TILE_BUILD)/stamps/route
	$(call run,env $(TILE_ENV) $(OPENROAD_RUN) flow/llr_tile/5_route.tcl,$(TILE_BUILD),5_route)
	$(call unmatched,$(TILE_BUILD)/logs/5_route.log)

$(TILE_BUILD)/reports/route_clock.txt: $(TILE_BUILD)/5_route.odb flow/clock_report.tcl
	$(call TILE_CLOCK_REPORT,$<,SPEF=$(TILE_BUILD)/5_route.spef)

$(TILE_BUILD)/reports/route.png: $(TILE_BUILD)/5_route.odb flow/image.py
	$(call run,env DEF=$(TILE_BUILD)/5_route.def IMAGE=$@ klayout -zz -r flow/image.py,$(TILE_BUILD),route_image)

# threshold swaps, fill, final database, netlist and parasitics
$(TILE_BUILD)/stamps/final: $(TILE_BUILD)/5_route.odb FORCE
	$(call stamp,$(TILE_BUILD)/5_route.odb $(TILE_BUILD)/5_route.swaps flow/llr_tile/6_final.tcl $(TILE_STAGE_FLOW),$(TOOL_VERSIONS))

$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/stamps/final
	$(call run,env $(TILE_ENV) $(OPENROAD_RUN) flow/llr_tile/6_final.tcl,$(TILE_BUILD),6_final)
	$(call unmatched,$(TILE_BUILD)/logs/6_final.log)

# the last setup misses of the routed tile, by threshold swaps on its extracted parasitics
$(TILE_BUILD)/stamps/eco: $(TILE_BUILD)/6_final.odb FORCE
	$(call stamp,$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef flow/llr_tile/7_eco_swaps.tcl flow/llr_tile/7_eco.tcl $(TILE_STAGE_FLOW),$(TOOL_VERSIONS))

$(TILE_BUILD)/7_eco.odb: $(TILE_BUILD)/stamps/eco
	$(call run,env $(TILE_ENV) $(OPENROAD_RUN) flow/llr_tile/7_eco_swaps.tcl,$(TILE_BUILD),7_eco_swaps)
	$(call run,env $(TILE_ENV) $(OPENROAD_RUN) flow/llr_tile/7_eco.tcl,$(TILE_BUILD),7_eco)
	$(call unmatched,$(TILE_BUILD)/logs/7_eco.log)

# the slew and setup misses that swaps leave, read on the extracted parasitics: each such net's far loads
# get a buffer at their centroid, and only those nets are routed again
.PHONY: tile-eco-route
tile-eco-route: $(TILE_BUILD)/8_eco.odb

$(TILE_BUILD)/stamps/eco_route: $(TILE_BUILD)/7_eco.odb FORCE
	$(call stamp,$(TILE_BUILD)/7_eco.odb $(TILE_BUILD)/7_eco.spef flow/llr_tile/8_eco.tcl $(TILE_STAGE_FLOW),$(TOOL_VERSIONS))

$(TILE_BUILD)/8_eco.odb: $(TILE_BUILD)/stamps/eco_route
	$(call run,env $(TILE_ENV) $(OPENROAD_RUN) flow/llr_tile/8_eco.tcl,$(TILE_BUILD),8_eco)
	$(call unmatched,$(TILE_BUILD)/logs/8_eco.log)

# the last setup and hold misses, by threshold swaps on the routed database
.PHONY: tile-swap
tile-swap: $(TILE_BUILD)/9_swap.odb

$(TILE_BUILD)/stamps/swap: $(TILE_BUILD)/8_eco.odb FORCE
	$(call stamp,$(TILE_BUILD)/8_eco.odb $(TILE_BUILD)/8_eco.spef flow/llr_tile/9_swap.tcl flow/constraints/llr_tile.shift.sdc \
	  flow/constraints/llr_tile.func_mode.sdc $(TILE_STAGE_FLOW),$(TOOL_VERSIONS))

$(TILE_BUILD)/9_swap.odb: $(TILE_BUILD)/stamps/swap
	$(call run,env $(TILE_ENV) $(OPENROAD_RUN) flow/llr_tile/9_swap.tcl,$(TILE_BUILD),9_swap)
	$(call unmatched,$(TILE_BUILD)/logs/9_swap.log)

$(TILE_BUILD)/stamps/gds: $(TILE_BUILD)/$(TILE_FINAL).odb FORCE
	$(call stamp,$(TILE_BUILD)/$(TILE_FINAL).def flow/stream.py,$(TOOL_VERSIONS))

$(TILE_BUILD)/$(TILE_FINAL).gds: $(TILE_BUILD)/stamps/gds
	$(call run,env DESIGN=llr_tile DEF=$(TILE_BUILD)/$(TILE_FINAL).def GDS=$@ klayout -zz -r flow/stream.py,$(TILE_BUILD),gds)

$(TILE_BUILD)/reports/final_clock.txt: $(TILE_BUILD)/$(TILE_FINAL).odb flow/clock_report.tcl
	$(call TILE_CLOCK_REPORT,$<,SPEF=$(TILE_BUILD)/$(TILE_FINAL).spef)

$(TILE_BUILD)/reports/final_slots.txt: $(TILE_BUILD)/$(TILE_FINAL).odb $(TILE_BUILD)/slots.tsv flow/check_slots.tcl
	$(call run,env DATABASE=$< SLOTS=$(TILE_BUILD)/slots.tsv REPORT=$@ $(OPENROAD_RUN) flow/check_slots.tcl,$(TILE_BUILD),final_slots)

# hand-off views, one session each
.PRECIOUS: $(TILE_BUILD)/stamps/views_%
$(TILE_BUILD)/stamps/views_%: $(TILE_BUILD)/$(TILE_FINAL).odb FORCE
	$(call stamp,$(TILE_BUILD)/$(TILE_FINAL).odb $(TILE_BUILD)/$(TILE_FINAL).spef flow/llr_tile/views.tcl flow/common.tcl $(TILE_SDC),$* $(TILE_FINAL) $(TOOL_VERSIONS))

$(TILE_BUILD)/llr_tile.lef: $(TILE_BUILD)/stamps/views_lef
	$(call run,env $(TILE_ENV) TILE_FINAL=$(TILE_FINAL) VIEW=lef $(OPENROAD_RUN) flow/llr_tile/views.tcl,$(TILE_BUILD),views_lef)

$(TILE_BUILD)/llr_tile_%.lib: $(TILE_BUILD)/stamps/views_%
	$(call run,env $(TILE_ENV) TILE_FINAL=$(TILE_FINAL) VIEW=$* $(OPENROAD_RUN) flow/llr_tile/views.tcl,$(TILE_BUILD),views_$*)
