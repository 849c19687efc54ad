# Ibanda-AGU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.SUFFIXES:
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

# Tools
override THREADS := 8
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
YOSYS := yosys
OPENROAD := openroad
OPENROAD_RUN := $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
# The top's detailed routes (the first and each repair round's) run alone
# on the machine, and the router used 7.2 of its 8 threads (run signoff_05:
# 6 h 55 min of processor time in 57 min 42 s), so they take 14 of the 15
# cores. The count is fixed, so that a route repeats exactly.
override TOP_ROUTE_THREADS := 14
TOP_ROUTE_RUN := $(OPENROAD) -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS)
TIMER := /usr/bin/time -f "%e s, %M kB"

# Kit
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at the OpenROAD flow scripts' flow folder)
endif
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_DIR := build/kit
KIT_VTS := LVT RVT SLVT
KIT_CORNERS := SS FF TT
KIT_LIBS := $(foreach vt,$(KIT_VTS),$(foreach corner,$(KIT_CORNERS), \
  $(KIT_DIR)/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib \
  $(KIT_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
  $(KIT_DIR)/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib \
  $(KIT_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib))

# Unpack the kit's Liberty files
$(KIT_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.tmp && mv $@.tmp $@

.PHONY: kit
kit: $(KIT_LIBS)

# Content stamps
# A fresh checkout gives every file a new date, so dates say nothing about
# content. Each stage instead depends on a stamp that holds the SHA-256 of
# every input and the stage's settings, and the stamp is rewritten only when
# that content changes.
FORCE:
.PHONY: FORCE

# $(call restamp,STAMP,FILES,SETTINGS)
# A missing input file leaves its error message in the hash, so the stage
# runs and reports it.
define restamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) 2>&1 || true; echo 'settings: $(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "make: inputs of $(notdir $(1)) changed"; fi
endef

# Shared inputs of every OpenROAD stage
PLATFORM_TCL := flow/platform.tcl

# ---------------------------------------------------------------------------
# Array tile (agu_tile)
# ---------------------------------------------------------------------------

TILE := agu_tile
TILE_DIR := build/$(TILE)
TILE_STAMPS := $(TILE_DIR)/stamps
TILE_RTL_DIRS := rtl
TILE_PERIOD_PS := 943
TILE_KEEP_SIZE := 0
TILE_SDC := constraints/agu_tile_func.sdc
TILE_SDC_FILES := $(TILE_SDC) constraints/agu_tile_common.tcl
TILE_ENV := DESIGN=$(TILE) RESULT_DIR=$(TILE_DIR) THREADS=$(THREADS)

.PHONY: tile-synth tile-floorplan tile-pdn tile-gpl tile-place tile-check tile-check-fails
tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-pdn: $(TILE_DIR)/3_pdn.odb
tile-gpl: $(TILE_DIR)/4_1_global.odb
tile-place: $(TILE_DIR)/4_place.odb $(TILE_DIR)/4_place.png

# Synthesis
# The RTL files are those that the last synthesis read (listed in
# 1_synth.sources) and the top file; the list is refreshed after each run.
TILE_SYNTH_FILES = $$(cat $(TILE_DIR)/1_synth.sources 2>/dev/null) \
  $(firstword $(TILE_RTL_DIRS))/$(TILE).v flow/synth.tcl $(PLATFORM_TCL)
TILE_SYNTH_SETTINGS := $(TILE_RTL_DIRS) $(TILE_PERIOD_PS) $(TILE_KEEP_SIZE) $(PLATFORM_DIR)

$(TILE_STAMPS)/synth: FORCE
	$(call restamp,$@,$(TILE_SYNTH_FILES),$(TILE_SYNTH_SETTINGS))

$(TILE_DIR)/1_synth.v: $(TILE_STAMPS)/synth | $(KIT_LIBS)
	@echo "make: synthesis of $(TILE)"
	$(TILE_ENV) CLOCK_PERIOD=$(TILE_PERIOD_PS) SYNTH_KEEP_SIZE=$(TILE_KEEP_SIZE) \
	  RTL_DIRS="$(TILE_RTL_DIRS)" $(TIMER) $(YOSYS) -q -l $(TILE_DIR)/1_synth.log -c flow/synth.tcl
	$(call restamp,$<,$(TILE_SYNTH_FILES),$(TILE_SYNTH_SETTINGS))
	@touch $@

# Floorplan
$(TILE_STAMPS)/floorplan: $(TILE_DIR)/1_synth.v FORCE
	$(call restamp,$@,$< flow/tile_floorplan.tcl $(PLATFORM_TCL),$(PLATFORM_DIR))

$(TILE_DIR)/2_1_floorplan.odb: $(TILE_STAMPS)/floorplan | $(KIT_LIBS)
	@echo "make: floorplan of $(TILE)"
	$(TILE_ENV) $(TIMER) $(OPENROAD_RUN) flow/tile_floorplan.tcl 2>&1 | tee $(TILE_DIR)/2_1_floorplan.log

# Scan flop swap
$(TILE_STAMPS)/scan: $(TILE_DIR)/2_1_floorplan.odb FORCE
	$(call restamp,$@,$< flow/scan_replace.tcl $(PLATFORM_TCL),$(PLATFORM_DIR))

$(TILE_DIR)/2_floorplan.odb: $(TILE_STAMPS)/scan
	@echo "make: scan flops of $(TILE)"
	$(TILE_ENV) DB_IN=$(TILE_DIR)/2_1_floorplan.odb DB_OUT=$@ \
	  $(TIMER) $(OPENROAD_RUN) flow/scan_replace.tcl 2>&1 | tee $(TILE_DIR)/2_2_scan.log

# Power grid
$(TILE_STAMPS)/pdn: $(TILE_DIR)/2_floorplan.odb FORCE
	$(call restamp,$@,$< flow/tile_pdn.tcl $(PLATFORM_TCL),$(PLATFORM_DIR))

$(TILE_DIR)/3_pdn.odb: $(TILE_STAMPS)/pdn
	@echo "make: power grid of $(TILE)"
	$(TILE_ENV) $(TIMER) $(OPENROAD_RUN) flow/tile_pdn.tcl 2>&1 | tee $(TILE_DIR)/3_pdn.log

# Global placement
# This stage stops on an unconstrained endpoint, a constraint that matches
# nothing, or a cell off the supply, so CI can run the tile this far.
$(TILE_STAMPS)/global: $(TILE_DIR)/3_pdn.odb FORCE
	$(call restamp,$@,$< flow/place.tcl $(TILE_SDC_FILES) $(PLATFORM_TCL),$(TILE_SDC) $(PLATFORM_DIR))

$(TILE_DIR)/4_1_global.odb: $(TILE_STAMPS)/global | $(KIT_LIBS)
	@echo "make: global placement of $(TILE)"
	$(TILE_ENV) PLACE_STEP=global SDC=$(TILE_SDC) \
	  $(TIMER) $(OPENROAD_RUN) flow/place.tcl 2>&1 | tee $(TILE_DIR)/4_1_global.log

# Repair and detailed placement
$(TILE_STAMPS)/place: $(TILE_DIR)/4_1_global.odb FORCE
	$(call restamp,$@,$< flow/place.tcl $(TILE_SDC_FILES) $(PLATFORM_TCL),$(TILE_SDC) $(PLATFORM_DIR))

$(TILE_DIR)/4_place.odb: $(TILE_STAMPS)/place | $(KIT_LIBS)
	@echo "make: detailed placement of $(TILE)"
	$(TILE_ENV) PLACE_STEP=detail SDC=$(TILE_SDC) \
	  $(TIMER) $(OPENROAD_RUN) flow/place.tcl 2>&1 | tee $(TILE_DIR)/4_place.log

# Layout picture
$(TILE_STAMPS)/image: $(TILE_DIR)/4_place.odb FORCE
	$(call restamp,$@,$< flow/layout_image.tcl,)

$(TILE_DIR)/4_place.png: $(TILE_STAMPS)/image
	DB_IN=$(TILE_DIR)/4_place.odb IMAGE=$@ $(OPENROAD_RUN) flow/layout_image.tcl

# Floorplan and scan check
tile-check: $(TILE_DIR)/4_place.odb
	CHECK_DB=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Show the check failing on two bad inputs: a tighter utilization limit and
# a copy of the placed tile with one pin moved to the west edge.
tile-check-fails: $(TILE_DIR)/4_place.odb
	@echo "make: checking with a 40% utilization limit, which must fail"
	CHECK_DB=$< CHECK_MAX_UTILIZATION=0.40 $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	  > $(TILE_DIR)/check_tight.log 2>&1; test $$? -eq 1
	grep "check: FAIL utilization" $(TILE_DIR)/check_tight.log
	@echo "make: checking with col_valid moved to the east edge, which must fail"
	printf '%s\n' 'read_db $<' \
	  'place_pin -pin_name col_valid -layer M4 -location {96.726 40.044} -pin_size {0.192 0.024}' \
	  'write_db $(TILE_DIR)/check_moved_pin.odb' > $(TILE_DIR)/check_moved_pin.tcl
	$(OPENROAD_RUN) $(TILE_DIR)/check_moved_pin.tcl > /dev/null
	CHECK_DB=$(TILE_DIR)/check_moved_pin.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	  > $(TILE_DIR)/check_moved_pin.log 2>&1; test $$? -eq 1
	grep "check: FAIL pins" $(TILE_DIR)/check_moved_pin.log
	@echo "make: the check failed on both bad inputs"

# Scan chains
# Six chains of the core clock on scan_in[5:0] and scan_out[5:0], stitched
# in placement order. The chain report goes beside the database.
TILE_SCAN_ENV := SCAN_CHAINS=clk:6 SCAN_PORT_OFFSET=0 SCAN_REPORT=$(TILE_DIR)/4_2_scan_chains.rpt

.PHONY: tile-scan tile-cts
tile-scan: $(TILE_DIR)/4_2_scan.odb

$(TILE_STAMPS)/stitch: $(TILE_DIR)/4_place.odb FORCE
	$(call restamp,$@,$< flow/stitch.tcl flow/scan_stitch.tcl $(PLATFORM_TCL),$(TILE_SCAN_ENV) $(PLATFORM_DIR))

$(TILE_DIR)/4_2_scan.odb: $(TILE_STAMPS)/stitch | $(KIT_LIBS)
	@echo "make: scan chains of $(TILE)"
	$(TILE_ENV) $(TILE_SCAN_ENV) $(TIMER) $(OPENROAD_RUN) flow/stitch.tcl 2>&1 | tee $(TILE_DIR)/4_2_scan.log

# Clock tree, timing repair at both corners
# Hold is repaired in shift mode too, the only mode that times scan_en.
TILE_SHIFT_SDC := constraints/agu_tile_shift.sdc
tile-cts: $(TILE_DIR)/4_3_cts.odb

$(TILE_STAMPS)/cts: $(TILE_DIR)/4_2_scan.odb FORCE
	$(call restamp,$@,$< flow/cts.tcl flow/reports.tcl $(TILE_SDC_FILES) $(TILE_SHIFT_SDC) $(PLATFORM_TCL),$(TILE_SDC) $(PLATFORM_DIR))

$(TILE_DIR)/4_3_cts.odb: $(TILE_STAMPS)/cts | $(KIT_LIBS)
	@echo "make: clock tree of $(TILE)"
	$(TILE_ENV) SDC=$(TILE_SDC) SHIFT_SDC=$(TILE_SHIFT_SDC) $(TIMER) $(OPENROAD_RUN) flow/cts.tcl 2>&1 | tee $(TILE_DIR)/4_3_cts.log

# Global routing and repair
.PHONY: tile-grt
tile-grt: $(TILE_DIR)/5_1_grt.odb

$(TILE_STAMPS)/grt: $(TILE_DIR)/4_3_cts.odb FORCE
	$(call restamp,$@,$< flow/global_route.tcl flow/reports.tcl $(TILE_SDC_FILES) $(TILE_SHIFT_SDC) $(PLATFORM_TCL),$(TILE_SDC) $(PLATFORM_DIR))

$(TILE_DIR)/5_1_grt.odb: $(TILE_STAMPS)/grt | $(KIT_LIBS)
	@echo "make: global routing of $(TILE)"
	$(TILE_ENV) SDC=$(TILE_SDC) SHIFT_SDC=$(TILE_SHIFT_SDC) $(TIMER) $(OPENROAD_RUN) flow/global_route.tcl 2>&1 | tee $(TILE_DIR)/5_1_grt.log

# Detailed routing and antenna check
.PHONY: tile-route tile-fill
tile-route: $(TILE_DIR)/5_2_route.odb

$(TILE_STAMPS)/route: $(TILE_DIR)/5_1_grt.odb FORCE
	$(call restamp,$@,$< flow/route.tcl $(PLATFORM_TCL),$(PLATFORM_DIR))

$(TILE_DIR)/5_2_route.odb: $(TILE_STAMPS)/route
	@echo "make: detailed routing of $(TILE)"
	$(TILE_ENV) $(TIMER) $(OPENROAD_RUN) flow/route.tcl 2>&1 | tee $(TILE_DIR)/5_2_route.log

# Row fill
tile-fill: $(TILE_DIR)/5_3_fill.odb

$(TILE_STAMPS)/fill: $(TILE_DIR)/5_2_route.odb FORCE
	$(call restamp,$@,$< flow/fill.tcl $(PLATFORM_TCL),$(PLATFORM_DIR))

$(TILE_DIR)/5_3_fill.odb: $(TILE_STAMPS)/fill
	@echo "make: row fill of $(TILE)"
	$(TILE_ENV) $(TIMER) $(OPENROAD_RUN) flow/fill.tcl 2>&1 | tee $(TILE_DIR)/5_3_fill.log

# Final database, netlist, DEF and parasitics
.PHONY: tile-final tile-reports tile-gds tile-image tile-handoff
tile-final: $(TILE_DIR)/6_final.odb

$(TILE_STAMPS)/final: $(TILE_DIR)/5_3_fill.odb FORCE
	$(call restamp,$@,$< flow/finish.tcl $(PLATFORM_TCL),$(PLATFORM_DIR))

$(TILE_DIR)/6_final.odb: $(TILE_STAMPS)/final
	@echo "make: final database of $(TILE)"
	$(TILE_ENV) $(TIMER) $(OPENROAD_RUN) flow/finish.tcl 2>&1 | tee $(TILE_DIR)/6_final.log

$(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.v $(TILE_DIR)/6_final.spef: $(TILE_DIR)/6_final.odb

# Timing reports, one session for each mode and corner
# The slow corner's sessions also write each mode's constraints as read,
# for hand-off.
TILE_MODES := func shift
TILE_REPORT_CORNERS := slow fast typical
TILE_REPORTS := $(foreach mode,$(TILE_MODES),$(foreach corner,$(TILE_REPORT_CORNERS),$(TILE_DIR)/6_report_$(mode)_$(corner).rpt))
TILE_HANDOFF_DIR := $(TILE_DIR)/views
report_mode = $(word 1,$(subst _, ,$(1)))
report_corner = $(word 2,$(subst _, ,$(1)))
tile-reports: $(TILE_REPORTS)

$(TILE_DIR)/6_report_%.rpt: $(TILE_DIR)/6_final.odb flow/final_report.tcl flow/reports.tcl $(TILE_SDC_FILES) constraints/agu_tile_shift.sdc | $(KIT_LIBS)
	@mkdir -p $(TILE_HANDOFF_DIR)
	$(TILE_ENV) MODE=$(call report_mode,$*) CORNER=$(call report_corner,$*) \
	  SDC=constraints/agu_tile_$(call report_mode,$*).sdc \
	  $(if $(filter slow,$(call report_corner,$*)),SDC_OUT=$(TILE_HANDOFF_DIR)/$(TILE)_$(call report_mode,$*).sdc) \
	  $(OPENROAD_RUN) flow/final_report.tcl 2>&1 | tee $(TILE_DIR)/6_report_$*.log

# GDS
# KLayout reads the DEF with the kit's technology file, whose LEF paths are
# made relative to the DEF's folder, and merges the kit's cell layouts.
TILE_CELL_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
tile-gds: $(TILE_DIR)/6_final.gds

$(TILE_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TILE_CELL_LEFS) \
	  --reference-dir $(TILE_DIR)

$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.def $(TILE_DIR)/klayout.lyt
	@echo "make: GDS of $(TILE)"
	$(TIMER) klayout -zz -rd design_name=$(TILE) -rd in_def=$(TILE_DIR)/6_final.def \
	  -rd in_files="$(TILE_CELL_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(TILE_DIR)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE_DIR)/6_gds.log
	! grep -q "ERROR\|WARNING" $(TILE_DIR)/6_gds.log

# Layout pictures of the routed tile, full size and for the README
tile-image: $(TILE_DIR)/6_final.png $(TILE_DIR)/6_final_small.png

$(TILE_DIR)/6_final.png: $(TILE_DIR)/6_final.odb flow/layout_image.tcl
	DB_IN=$< IMAGE=$@ $(OPENROAD_RUN) flow/layout_image.tcl

$(TILE_DIR)/6_final_small.png: $(TILE_DIR)/6_final.odb flow/layout_image.tcl
	DB_IN=$< IMAGE=$@ IMAGE_WIDTH=420 $(OPENROAD_RUN) flow/layout_image.tcl

# Hand-off views
# The abstract and the Liberty views come from the routed tile and its
# extracted parasitics, each Liberty view in a session of its own corner
# (flow/tile_abstract.tcl). The shift-mode constraints keep the scan arcs.
TILE_HANDOFF_SDC := constraints/agu_tile_shift.sdc
TILE_HANDOFF_ENV := DESIGN=$(TILE) RESULT_DIR=$(TILE_HANDOFF_DIR) DB_IN=$(TILE_DIR)/6_final.odb \
  SPEF=$(TILE_DIR)/6_final.spef CLOCK_TREE=1 SDC=$(TILE_HANDOFF_SDC)
TILE_HANDOFF_LIBS := $(foreach code,SS TT FF,$(TILE_HANDOFF_DIR)/$(TILE)_$(code).lib)
view_corner_SS := slow
view_corner_TT := typical
view_corner_FF := fast
tile-handoff: $(TILE_HANDOFF_DIR)/$(TILE).lef $(TILE_HANDOFF_LIBS) $(TILE_HANDOFF_DIR)/$(TILE).spef \
  $(TILE_DIR)/6_report_func_slow.rpt $(TILE_DIR)/6_report_shift_slow.rpt

$(TILE_HANDOFF_DIR)/$(TILE).lef: $(TILE_DIR)/6_final.odb flow/tile_abstract.tcl
	@mkdir -p $(@D)
	$(TILE_HANDOFF_ENV) VIEW=lef $(OPENROAD_RUN) flow/tile_abstract.tcl

$(TILE_HANDOFF_DIR)/$(TILE)_%.lib: $(TILE_DIR)/6_final.odb flow/tile_abstract.tcl $(TILE_HANDOFF_SDC) constraints/agu_tile_common.tcl | $(KIT_LIBS)
	@mkdir -p $(@D)
	$(TILE_HANDOFF_ENV) VIEW=$(view_corner_$*) $(OPENROAD_RUN) flow/tile_abstract.tcl \
	  2>&1 | tee $(TILE_HANDOFF_DIR)/$(TILE)_$*.log
	mv $(TILE_HANDOFF_DIR)/$(TILE)_$(view_corner_$*).lib $@

$(TILE_HANDOFF_DIR)/$(TILE).spef: $(TILE_DIR)/6_final.spef
	cp $< $@

# Sign-off of the tile and the project's own checks on the final layout
TILE_SIGNOFF_OUT ?= build/signoff/$(TILE)
.PHONY: tile-signoff tile-scan-sim tile-slvt tile-check-final
tile-signoff: $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.gds
	signoff run signoff/$(TILE).toml --out $(TILE_SIGNOFF_OUT) -j 6

tile-scan-sim: $(TILE_DIR)/6_final.v
	python3 scripts/scan_shift_sim.py $< --top $(TILE) --clocks clk \
	  --chains $(TILE_DIR)/4_2_scan_chains.rpt --work $(TILE_DIR)/scan_shift

tile-slvt: $(TILE_DIR)/6_final.odb
	SLVT_INPUT=$< $(OPENROAD_RUN) scripts/slvt_share.tcl

tile-check-final: $(TILE_DIR)/6_final.odb
	CHECK_DB=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl

# ---------------------------------------------------------------------------
# Top level (agu)
# ---------------------------------------------------------------------------

TOP := agu
TOP_DIR := build/$(TOP)
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_PERIOD_PS := 943
TOP_SDC := constraints/agu_func.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/agu_shift.sdc constraints/agu_common.tcl
TOP_ENV := DESIGN=$(TOP) RESULT_DIR=$(TOP_DIR) THREADS=$(THREADS)

.PHONY: tile-views top-synth top-floorplan top-pdn top-gpl top-place top-image top-check-m7 top-check-m7-fails

# Tile views
# The top reads the routed tile's hand-off views: its abstract, and a
# timing view for each corner, each written in a session of its own corner
# from the shift-mode SDC, which leaves scan_en free so that the views keep
# the scan arcs besides every functional arc.
TILE_VIEW_DIR := $(TILE_HANDOFF_DIR)
TILE_LEF := $(TILE_VIEW_DIR)/$(TILE).lef
TILE_LIBS := $(foreach code,SS FF TT,$(TILE_VIEW_DIR)/$(TILE)_$(code).lib)
tile-views: tile-handoff

# Macro views
SRAM_MASTERS := fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64
SRAM_LEFS := $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
SRAM_LIBS := $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
TOP_MACRO_ENV = MACRO_LEFS="$(SRAM_LEFS) $(TILE_LEF)" \
  MACRO_LIBS_SLOW="$(SRAM_LIBS) $(TILE_VIEW_DIR)/$(TILE)_SS.lib" \
  MACRO_LIBS_FAST="$(SRAM_LIBS) $(TILE_VIEW_DIR)/$(TILE)_FF.lib" \
  MACRO_LIBS_TYPICAL="$(SRAM_LIBS) $(TILE_VIEW_DIR)/$(TILE)_TT.lib"

# Synthesis
# The tile and the SRAMs stay black boxes. The SRAMs come in as Liberty
# cells and the tile as its RTL interface, and the RTL folder is read
# through a run-time copy of links that leaves out the tile's own file, so
# that the elaborator cannot find its body.
TOP_RTL_DIR := $(TOP_DIR)/rtl
TOP_SYNTH_FILES = $$(cat $(TOP_DIR)/1_synth.sources 2>/dev/null) \
  rtl/$(TOP).v rtl/$(TILE).v flow/synth.tcl $(PLATFORM_TCL)
TOP_SYNTH_SETTINGS := $(TOP_PERIOD_PS) $(SRAM_MASTERS) $(PLATFORM_DIR)

top-synth: $(TOP_DIR)/1_synth.v

$(TOP_STAMPS)/synth: FORCE
	$(call restamp,$@,$(TOP_SYNTH_FILES),$(TOP_SYNTH_SETTINGS))

$(TOP_DIR)/1_synth.v: $(TOP_STAMPS)/synth | $(KIT_LIBS)
	@echo "make: synthesis of $(TOP)"
	rm -rf $(TOP_RTL_DIR) && mkdir -p $(TOP_RTL_DIR)
	for file in rtl/*.v; do \
	  if [ $$file != rtl/$(TILE).v ]; then ln -s $(CURDIR)/$$file $(TOP_RTL_DIR)/; fi; \
	done
	$(TOP_ENV) CLOCK_PERIOD=$(TOP_PERIOD_PS) SYNTH_KEEP_SIZE=0 RTL_DIRS=$(TOP_RTL_DIR) \
	  $(TIMER) $(YOSYS) -q -l $(TOP_DIR)/1_synth.log \
	  -p "read_liberty -lib $(SRAM_LIBS); read_verilog -lib rtl/$(TILE).v; tcl flow/synth.tcl"
	$(call restamp,$<,$(TOP_SYNTH_FILES),$(TOP_SYNTH_SETTINGS))
	@touch $@

# Floorplan, macros, pins and taps
TOP_FLOORPLAN_FILES := flow/top_floorplan.tcl flow/top_pins.tcl $(PLATFORM_TCL)
TOP_PIN_TRACKS ?= 2

top-floorplan: $(TOP_DIR)/2_floorplan.odb

$(TOP_STAMPS)/floorplan: $(TOP_DIR)/1_synth.v $(TILE_LEF) $(TILE_VIEW_DIR)/$(TILE)_SS.lib FORCE
	$(call restamp,$@,$(TOP_DIR)/1_synth.v $(TILE_LEF) $(TOP_FLOORPLAN_FILES),$(SRAM_MASTERS) $(PLATFORM_DIR)$(if $(filter-out 2,$(TOP_PIN_TRACKS)), pin_tracks=$(TOP_PIN_TRACKS)))

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_STAMPS)/floorplan | $(KIT_LIBS)
	@echo "make: floorplan of $(TOP)"
	$(TOP_ENV) $(TOP_MACRO_ENV) PIN_TRACKS=$(TOP_PIN_TRACKS) $(TIMER) $(OPENROAD_RUN) flow/top_floorplan.tcl 2>&1 | tee $(TOP_DIR)/2_1_floorplan.log

# Scan flop swap
$(TOP_STAMPS)/scan: $(TOP_DIR)/2_1_floorplan.odb FORCE
	$(call restamp,$@,$< flow/scan_replace.tcl $(PLATFORM_TCL),$(PLATFORM_DIR))

$(TOP_DIR)/2_floorplan.odb: $(TOP_STAMPS)/scan
	@echo "make: scan flops of $(TOP)"
	$(TOP_ENV) DB_IN=$(TOP_DIR)/2_1_floorplan.odb DB_OUT=$@ \
	  $(TIMER) $(OPENROAD_RUN) flow/scan_replace.tcl 2>&1 | tee $(TOP_DIR)/2_2_scan.log

# Power grid
top-pdn: $(TOP_DIR)/3_pdn.odb

$(TOP_STAMPS)/pdn: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call restamp,$@,$< flow/top_pdn.tcl $(PLATFORM_TCL),$(PLATFORM_DIR))

$(TOP_DIR)/3_pdn.odb: $(TOP_STAMPS)/pdn
	@echo "make: power grid of $(TOP)"
	$(TOP_ENV) $(TIMER) $(OPENROAD_RUN) flow/top_pdn.tcl 2>&1 | tee $(TOP_DIR)/3_pdn.log

# Global placement
# The macros' timing views and the top's routing layers are passed to
# place.tcl as MACRO_LIBS_<CORNER> and MAX_ROUTE_LAYER.
TOP_PLACE_ENV = $(TOP_ENV) $(TOP_MACRO_ENV) MAX_ROUTE_LAYER=M7 SDC=$(TOP_SDC) MIRRORING=$(TOP_MIRRORING) \
  BORDER_REGISTERS=$(TOP_BORDER_REGISTERS) PLACE_DENSITY=$(TOP_PLACE_DENSITY)
# TOP_MIRRORING=1 adds the mirroring step to the top's detailed placement
# and tree stages. The step is not repeatable: two sessions on the same
# global placement at the same thread count mirrored 3 of about 65,000
# cells differently, and the top's layout drifts from there (runs
# signoff_02 and signoff_05). Without it, two runs of placement, scan
# stitching and the tree stage gave the same databases byte for byte (run
# top_place_03), for 0.8% more half-perimeter wire. The default leaves the
# step out, so that the top builds the same layout from every checkout
# (run repeat_01). The tile keeps its step: its views have come out the
# same in every clean run.
TOP_MIRRORING ?= 0
# Trial settings of the top's placement, off by default (run top_route_04).
# TOP_BORDER_REGISTERS=1 places each stream port's border registers in the
# band between its pin and the tile columns before global placement
# (flow/top_border.tcl). TOP_PLACE_DENSITY sets the global placement's
# target density, 0.65 as for the tile. TOP_PIN_TRACKS, with the
# floorplan, sets the M5 tracks from one stream pin to the next (2).
TOP_BORDER_REGISTERS ?= 0
TOP_PLACE_DENSITY ?= 0.65
TOP_PLACE_SETTINGS := $(if $(filter-out 0,$(TOP_BORDER_REGISTERS))$(filter-out 0.65,$(TOP_PLACE_DENSITY)), border=$(TOP_BORDER_REGISTERS) density=$(TOP_PLACE_DENSITY))

top-gpl: $(TOP_DIR)/4_1_global.odb

$(TOP_STAMPS)/global: $(TOP_DIR)/3_pdn.odb $(TILE_LIBS) FORCE
	$(call restamp,$@,$< $(TILE_LIBS) flow/place.tcl flow/top_border.tcl $(TOP_SDC_FILES) $(PLATFORM_TCL),$(TOP_SDC) $(PLATFORM_DIR)$(TOP_PLACE_SETTINGS))

$(TOP_DIR)/4_1_global.odb: $(TOP_STAMPS)/global | $(KIT_LIBS)
	@echo "make: global placement of $(TOP)"
	$(TOP_PLACE_ENV) PLACE_STEP=global $(TIMER) $(OPENROAD_RUN) flow/place.tcl 2>&1 | tee $(TOP_DIR)/4_1_global.log

# Repair and detailed placement
top-place: $(TOP_DIR)/4_place.odb

$(TOP_STAMPS)/place: $(TOP_DIR)/4_1_global.odb FORCE
	$(call restamp,$@,$< $(TILE_LIBS) flow/place.tcl $(TOP_SDC_FILES) $(PLATFORM_TCL),$(TOP_SDC) $(PLATFORM_DIR) mirroring=$(TOP_MIRRORING))

$(TOP_DIR)/4_place.odb: $(TOP_STAMPS)/place | $(KIT_LIBS)
	@echo "make: detailed placement of $(TOP)"
	$(TOP_PLACE_ENV) PLACE_STEP=detail $(TIMER) $(OPENROAD_RUN) flow/place.tcl 2>&1 | tee $(TOP_DIR)/4_place.log

# Placement picture
top-image: $(TOP_DIR)/3_place.png

$(TOP_DIR)/3_place.png: $(TOP_DIR)/4_place.odb flow/layout_image.tcl
	DB_IN=$< IMAGE=$@ $(OPENROAD_RUN) flow/layout_image.tcl

# Reserved M7 tracks
# The check reads any stage of the top (TOP_M7_DB) and lists every M7
# shape in m7_shapes.txt. Its proof plants a VDD stripe on reserved track
# 90 (x = 5.776 um) in a copy of the grid and must see the check fail there.
TOP_M7_DB ?= $(TOP_DIR)/4_place.odb

top-check-m7: $(TOP_M7_DB)
	$(OPENROAD_RUN) -python scripts/check_reserved_m7.py $< $(TOP_DIR)/m7_shapes.txt

top-check-m7-fails: $(TOP_DIR)/3_pdn.odb
	printf '%s\n' 'read_db $<' \
	  'set wire [odb::dbSWire_create [[ord::get_db_block] findNet VDD] ROUTED]' \
	  'odb::dbSBox_create $$wire [[ord::get_db_tech] findLayer M7] 5760 1000 5792 100000 STRIPE' \
	  'write_db $(TOP_DIR)/m7_planted.odb' > $(TOP_DIR)/m7_plant.tcl
	$(OPENROAD_RUN) $(TOP_DIR)/m7_plant.tcl
	$(OPENROAD_RUN) -python scripts/check_reserved_m7.py $(TOP_DIR)/m7_planted.odb \
	  > $(TOP_DIR)/m7_planted.log 2>&1; status=$$?; cat $(TOP_DIR)/m7_planted.log; \
	  test $$status -ne 0 && grep -q "special wire VDD (5.760 1.000) (5.792 100.000) on the reserved line at x = 5.776" $(TOP_DIR)/m7_planted.log
	@echo "make: the reserved-track check failed on the planted stripe, as it must"

# Scan chains
# Fifteen chains of the core clock on scan_in[62:48] and scan_out[62:48],
# and one of the ring clock on scan_in[63] and scan_out[63], stitched in
# placement order. Chains 0 to 47 run inside the tiles.
TOP_SCAN_ENV := SCAN_CHAINS="clk:15 ring_clk:1" SCAN_PORT_OFFSET=48 SCAN_REPORT=$(TOP_DIR)/4_2_scan_chains.rpt
TOP_SHIFT_SDC := constraints/agu_shift.sdc
TOP_BACK_FILES := flow/top_common.tcl flow/reports.tcl $(TOP_SDC_FILES) $(TILE_LIBS) $(PLATFORM_TCL)

.PHONY: top-scan top-cts top-grt top-route top-vt top-fill top-final top-reports top-gds top-final-image
top-scan: $(TOP_DIR)/4_2_scan.odb

$(TOP_STAMPS)/stitch: $(TOP_DIR)/4_place.odb FORCE
	$(call restamp,$@,$< flow/top_stitch.tcl flow/scan_stitch.tcl $(PLATFORM_TCL),$(TOP_SCAN_ENV) $(PLATFORM_DIR))

$(TOP_DIR)/4_2_scan.odb: $(TOP_STAMPS)/stitch | $(KIT_LIBS)
	@echo "make: scan chains of $(TOP)"
	$(TOP_ENV) $(TOP_SCAN_ENV) $(TIMER) $(OPENROAD_RUN) flow/top_stitch.tcl 2>&1 | tee $(TOP_DIR)/4_2_scan.log

# Clock trees, timing repair at both corners
top-cts: $(TOP_DIR)/4_3_cts.odb

$(TOP_STAMPS)/cts: $(TOP_DIR)/4_2_scan.odb FORCE
	$(call restamp,$@,$< flow/top_cts.tcl $(TOP_BACK_FILES),$(TOP_SDC) $(PLATFORM_DIR) mirroring=$(TOP_MIRRORING))

$(TOP_DIR)/4_3_cts.odb: $(TOP_STAMPS)/cts | $(KIT_LIBS)
	@echo "make: clock trees of $(TOP)"
	$(TOP_ENV) $(TOP_MACRO_ENV) SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) MIRRORING=$(TOP_MIRRORING) \
	  $(TIMER) $(OPENROAD_RUN) flow/top_cts.tcl 2>&1 | tee $(TOP_DIR)/4_3_cts.log

# Global routing and repair
top-grt: $(TOP_DIR)/5_1_grt.odb

# TOP_GRT_SETUP_MARGIN and TOP_GRT_HOLD_MARGIN set the stage's repair
# margins in ps (5 and 10, the tree stage's; run top_route_04 tried 30 and
# 15, the slack that detailed routing took in signoff_06).
TOP_GRT_SETUP_MARGIN ?= 5
TOP_GRT_HOLD_MARGIN ?= 10
TOP_GRT_SETTINGS := $(if $(filter-out 5,$(TOP_GRT_SETUP_MARGIN))$(filter-out 10,$(TOP_GRT_HOLD_MARGIN)), margins=$(TOP_GRT_SETUP_MARGIN)/$(TOP_GRT_HOLD_MARGIN))

$(TOP_STAMPS)/grt: $(TOP_DIR)/4_3_cts.odb FORCE
	$(call restamp,$@,$< flow/top_global_route.tcl $(TOP_BACK_FILES),$(TOP_SDC) $(PLATFORM_DIR)$(TOP_GRT_SETTINGS))

$(TOP_DIR)/5_1_grt.odb: $(TOP_STAMPS)/grt | $(KIT_LIBS)
	@echo "make: global routing of $(TOP)"
	$(TOP_ENV) $(TOP_MACRO_ENV) SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
	  GRT_SETUP_MARGIN=$(TOP_GRT_SETUP_MARGIN) GRT_HOLD_MARGIN=$(TOP_GRT_HOLD_MARGIN) \
	  $(TIMER) $(OPENROAD_RUN) flow/top_global_route.tcl 2>&1 | tee $(TOP_DIR)/5_1_grt.log

# Detailed routing
top-route: $(TOP_DIR)/5_2_route.odb

$(TOP_STAMPS)/route: $(TOP_DIR)/5_1_grt.odb FORCE
	$(call restamp,$@,$< flow/top_route.tcl flow/top_common.tcl $(PLATFORM_TCL),$(PLATFORM_DIR) threads=$(TOP_ROUTE_THREADS))

$(TOP_DIR)/5_2_route.odb: $(TOP_STAMPS)/route
	@echo "make: detailed routing of $(TOP)"
	$(TOP_ENV) $(TIMER) $(TOP_ROUTE_RUN) flow/top_route.tcl 2>&1 | tee $(TOP_DIR)/5_2_route.log

# Routed repair
# Each round has three sessions: one extracts the routed wires and lists
# the clock pins near the clock slew limit, a second reads them, times the
# tiles' clock branches on them, splits the listed clock leaves, clocks the
# boundary registers of slow input paths later and repairs slew, setup and
# hold, and a third routes the changed nets again. From the second round
# on, the repair session first reads the routed top and ends the stage
# when it meets timing, slew and clock slew, so a round runs only to
# repair what the previous round's route lost (runs signoff_02 and
# top_eco_03: 10 to 50 ps on cache-read input paths). Two rounds at most.
TOP_ECO_ROUNDS ?= 2
# TOP_ECO_ROUTE=full takes the wires off every net and routes the whole
# block again from its global routes; TOP_ECO_ROUTE=incremental routes only
# the changed nets and falls back to the whole block if the router stops on
# a pin without access point (DRT-1231). The whole block is the default: on
# run top_route_03 the incremental route of about 2,000 nets stopped so
# after 38 minutes, in its second repair pass, and the whole block then
# routed with no violation in 51 minutes, about as long as run top_eco_01's
# incremental routes took. For the incremental route the repair legalizes
# its new cells a site apart from their neighbours, and
# flow/eco_clear_access.py takes the wires off every other net that crosses
# a new cell's pin layers, so that each new pin finds an access point; no
# routed run has tried it yet.
TOP_ECO_ROUTE ?= full
# ECO_SRAM_HOLD_PS, unset by default, gives each SRAM input with less hold
# than that after hold repair a buffer of its own (flow/top_eco.tcl; tried
# in a repair session only, run top_eco_05).
ECO_SRAM_HOLD_PS ?=
# TOP_ECO_ESTIMATE says where the repair session gives the nets whose pins
# changed their placement estimates: edits (before slew and setup repair,
# commit 0829c37) or hold (before hold repair only); see flow/top_eco.tcl
# and runs/top_eco_06.
TOP_ECO_ESTIMATE ?= edits
.PHONY: top-eco
top-eco: $(TOP_DIR)/5_2_eco.odb

# $(call eco_route,ENVIRONMENT,EDITED DB,ROUTED DB,LOG)
# Each attempt keeps its log.
define eco_route
for attempt in $(if $(filter incremental,$(TOP_ECO_ROUTE)),1 2,2); do \
  full=$$([ $$attempt -eq 2 ] && echo 1 || echo 0); \
  input=$(2); \
  if [ $$full -eq 0 ]; then \
    DB_IN=$(2) DB_OUT=$(TOP_DIR)/5_2_eco_clear.odb ECO_CHANGED=$(TOP_DIR)/5_2_eco_changed.txt \
      $(OPENROAD_RUN) -python flow/eco_clear_access.py > $(4).clear 2>&1 || exit 1; \
    tail -n 1 $(4).clear; input=$(TOP_DIR)/5_2_eco_clear.odb; \
  fi; \
  $(1) DB_IN=$$input DB_OUT=$(3) ECO_STEP=route ECO_FULL_ROUTE=$$full \
    $(TIMER) $(TOP_ROUTE_RUN) flow/top_eco.tcl > $(4).$$attempt 2>&1; status=$$?; \
  cp $(4).$$attempt $(4); tail -n 5 $(4); \
  [ $$status -eq 0 ] && break; \
  [ $$attempt -eq 1 ] && grep -q 'DRT-1231' $(4) || exit 1; \
  echo "make: $$(grep -m1 -o 'Pin .* does not have access point' $(4)), routing the whole block again"; \
done; test -f $(3)
endef

$(TOP_STAMPS)/eco: $(TOP_DIR)/5_2_route.odb FORCE
	$(call restamp,$@,$< flow/top_eco.tcl flow/eco_clear_access.py $(TOP_BACK_FILES),$(TOP_SDC) $(PLATFORM_DIR) rounds=$(TOP_ECO_ROUNDS) route=$(TOP_ECO_ROUTE) sram_hold=$(ECO_SRAM_HOLD_PS) estimate=$(TOP_ECO_ESTIMATE) threads=$(TOP_ROUTE_THREADS))

$(TOP_DIR)/5_2_eco.odb: $(TOP_STAMPS)/eco | $(KIT_LIBS)
	@echo "make: routed repair of $(TOP), $(TOP_ECO_ROUNDS) rounds"
	rm -f $@ $(TOP_DIR)/5_2_eco_r*.odb
	db=$(TOP_DIR)/5_2_route.odb; \
	for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
	  echo "make: routed repair round $$round from $$db"; \
	  $(TOP_ENV) $(TOP_MACRO_ENV) DB_IN=$$db SDC=$(TOP_SDC) ECO_STEP=extract \
	    $(TIMER) $(OPENROAD_RUN) flow/top_eco.tcl > $(TOP_DIR)/5_2_eco_r$${round}_extract.log 2>&1 || exit 1; \
	  tail -n 3 $(TOP_DIR)/5_2_eco_r$${round}_extract.log; \
	  $(TOP_ENV) $(TOP_MACRO_ENV) DB_IN=$$db SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) ECO_STEP=repair ECO_ROUND=$$round ECO_ESTIMATE=$(TOP_ECO_ESTIMATE) ECO_PAD=$(if $(filter incremental,$(TOP_ECO_ROUTE)),1,0) \
	    $(TIMER) $(OPENROAD_RUN) flow/top_eco.tcl > $(TOP_DIR)/5_2_eco_r$${round}.log 2>&1 || exit 1; \
	  grep -E '^(slack|eco: [0-9]+ new|eco: round)' $(TOP_DIR)/5_2_eco_r$${round}.log; \
	  grep -q '^eco: round [0-9]* not needed' $(TOP_DIR)/5_2_eco_r$${round}.log && break; \
	  $(call eco_route,$(TOP_ENV),$(TOP_DIR)/5_2_eco_edit.odb,$(TOP_DIR)/5_2_eco_r$${round}.odb,$(TOP_DIR)/5_2_eco_r$${round}_route.log) || exit 1; \
	  db=$(TOP_DIR)/5_2_eco_r$${round}.odb; \
	done; \
	cp $$db $@

# Threshold-voltage swap after the last route
# The repair stage's last route has no repair after it. This stage swaps
# cells of the paths under TOP_VT_TARGET_PS of setup at SS to their SLVT
# twins, which share the footprint and pins, so no wire changes.
TOP_VT_TARGET_PS ?= 5.0
top-vt: $(TOP_DIR)/5_2_vt.odb

$(TOP_STAMPS)/vt: $(TOP_DIR)/5_2_eco.odb FORCE
	$(call restamp,$@,$< flow/top_vt_swap.tcl $(TOP_BACK_FILES),$(TOP_SDC) $(PLATFORM_DIR) target=$(TOP_VT_TARGET_PS))

$(TOP_DIR)/5_2_vt.odb: $(TOP_STAMPS)/vt | $(KIT_LIBS)
	@echo "make: threshold-voltage swap of $(TOP)"
	$(TOP_ENV) DB_IN=$(TOP_DIR)/5_2_eco.odb DB_OUT=$@ VT_STEP=extract \
	  $(TIMER) $(OPENROAD_RUN) flow/top_vt_swap.tcl > $(TOP_DIR)/5_2_vt_extract.log 2>&1 || { tail -n 5 $(TOP_DIR)/5_2_vt_extract.log; exit 1; }
	$(TOP_ENV) $(TOP_MACRO_ENV) DB_IN=$(TOP_DIR)/5_2_eco.odb DB_OUT=$@ VT_STEP=swap SDC=$(TOP_SDC) VT_SETUP_TARGET_PS=$(TOP_VT_TARGET_PS) \
	  $(TIMER) $(OPENROAD_RUN) flow/top_vt_swap.tcl > $(TOP_DIR)/5_2_vt.log 2>&1 || { tail -n 5 $(TOP_DIR)/5_2_vt.log; exit 1; }
	grep -E '^(slack|vt: )' $(TOP_DIR)/5_2_vt.log
	test -f $@

# Row fill
# TOP_ECO=0 fills the routed database as it stands, without the routed
# repair stage and the swap.
TOP_ECO ?= 1
TOP_FILL_IN := $(if $(filter 0,$(TOP_ECO)),$(TOP_DIR)/5_2_route.odb,$(TOP_DIR)/5_2_vt.odb)
top-fill: $(TOP_DIR)/5_3_fill.odb

$(TOP_STAMPS)/fill: $(TOP_FILL_IN) FORCE
	$(call restamp,$@,$< flow/top_fill.tcl $(PLATFORM_TCL),$(PLATFORM_DIR))

$(TOP_DIR)/5_3_fill.odb: $(TOP_STAMPS)/fill
	@echo "make: row fill of $(TOP)"
	$(TOP_ENV) DB_IN=$(TOP_FILL_IN) $(TIMER) $(OPENROAD_RUN) flow/top_fill.tcl 2>&1 | tee $(TOP_DIR)/5_3_fill.log

# Final database, netlist, DEF and parasitics
top-final: $(TOP_DIR)/6_final.odb

$(TOP_STAMPS)/final: $(TOP_DIR)/5_3_fill.odb FORCE
	$(call restamp,$@,$< flow/finish.tcl $(PLATFORM_TCL),$(PLATFORM_DIR))

$(TOP_DIR)/6_final.odb: $(TOP_STAMPS)/final
	@echo "make: final database of $(TOP)"
	$(TOP_ENV) $(TIMER) $(OPENROAD_RUN) flow/finish.tcl 2>&1 | tee $(TOP_DIR)/6_final.log

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb

# Timing reports, one session for each mode and corner
TOP_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast typical,$(TOP_DIR)/6_report_$(mode)_$(corner).rpt))
TOP_HANDOFF_DIR := $(TOP_DIR)/views
top-reports: $(TOP_REPORTS)

$(TOP_DIR)/6_report_%.rpt: $(TOP_DIR)/6_final.odb flow/final_report.tcl flow/reports.tcl $(TOP_SDC_FILES) $(TILE_LIBS) | $(KIT_LIBS)
	@mkdir -p $(TOP_HANDOFF_DIR)
	$(TOP_ENV) $(TOP_MACRO_ENV) MODE=$(call report_mode,$*) CORNER=$(call report_corner,$*) \
	  SDC=constraints/agu_$(call report_mode,$*).sdc \
	  $(if $(filter slow,$(call report_corner,$*)),SDC_OUT=$(TOP_HANDOFF_DIR)/$(TOP)_$(call report_mode,$*).sdc) \
	  $(OPENROAD_RUN) flow/final_report.tcl 2>&1 | tee $(TOP_DIR)/6_report_$*.log

# GDS
# The tile's GDS and the kit's cell layouts are merged. The kit's SRAMs
# have no layout, so their cells stay empty, which is the only warning
# that the merge may give.
TOP_GDS_ALLOW := fake.*
top-gds: $(TOP_DIR)/6_final.gds

$(TOP_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TILE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TILE_CELL_LEFS) $(SRAM_LEFS) $(abspath $(TILE_LEF)) \
	  --reference-dir $(TOP_DIR)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(TOP_DIR)/klayout.lyt $(TILE_DIR)/6_final.gds
	@echo "make: GDS of $(TOP)"
	GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW)' $(TIMER) klayout -zz -rd design_name=$(TOP) -rd in_def=$(TOP_DIR)/6_final.def \
	  -rd in_files="$(TILE_CELL_GDS) $(TILE_DIR)/6_final.gds" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(TOP_DIR)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_DIR)/6_gds.log
	! grep "ERROR\|WARNING" $(TOP_DIR)/6_gds.log | grep -v "LEF Cell 'fake[a-z0-9_]*' ignored. Matches GDS_ALLOW_EMPTY"

# Hand-off views
# As for the tile, each Liberty view is written in a session of its own
# corner, from the shift-mode SDC, which keeps the scan arcs.
TOP_HANDOFF_ENV = DESIGN=$(TOP) RESULT_DIR=$(TOP_HANDOFF_DIR) DB_IN=$(TOP_DIR)/6_final.odb \
  SPEF=$(TOP_DIR)/6_final.spef CLOCK_TREE=1 SDC=$(TOP_SHIFT_SDC) $(TOP_MACRO_ENV)
TOP_HANDOFF_LIBS := $(foreach code,SS TT FF,$(TOP_HANDOFF_DIR)/$(TOP)_$(code).lib)
.PHONY: top-handoff
top-handoff: $(TOP_HANDOFF_DIR)/$(TOP).lef $(TOP_HANDOFF_LIBS) $(TOP_HANDOFF_DIR)/$(TOP).spef \
  $(TOP_HANDOFF_DIR)/$(TOP).v $(TOP_DIR)/6_report_func_slow.rpt $(TOP_DIR)/6_report_shift_slow.rpt

$(TOP_HANDOFF_DIR)/$(TOP).lef: $(TOP_DIR)/6_final.odb flow/top_abstract.tcl
	@mkdir -p $(@D)
	$(TOP_HANDOFF_ENV) VIEW=lef $(OPENROAD_RUN) flow/top_abstract.tcl

$(TOP_HANDOFF_DIR)/$(TOP)_%.lib: $(TOP_DIR)/6_final.odb flow/top_abstract.tcl $(TOP_SDC_FILES) $(TILE_LIBS) | $(KIT_LIBS)
	@mkdir -p $(@D)
	$(TOP_HANDOFF_ENV) VIEW=$(view_corner_$*) $(OPENROAD_RUN) flow/top_abstract.tcl \
	  2>&1 | tee $(TOP_HANDOFF_DIR)/$(TOP)_$*.log
	mv $(TOP_HANDOFF_DIR)/$(TOP)_$(view_corner_$*).lib $@

$(TOP_HANDOFF_DIR)/$(TOP).spef: $(TOP_DIR)/6_final.spef
	cp $< $@

$(TOP_HANDOFF_DIR)/$(TOP).v: $(TOP_DIR)/6_final.v
	cp $< $@

# Layout pictures of the routed top, full size and for the README
top-final-image: $(TOP_DIR)/6_final.png $(TOP_DIR)/6_final_small.png

$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.odb flow/layout_image.tcl
	DB_IN=$< IMAGE=$@ $(OPENROAD_RUN) flow/layout_image.tcl

$(TOP_DIR)/6_final_small.png: $(TOP_DIR)/6_final.odb flow/layout_image.tcl
	DB_IN=$< IMAGE=$@ IMAGE_WIDTH=420 $(OPENROAD_RUN) flow/layout_image.tcl

# Own sign-off checks, flat timing and make signoff
include flow/flat.mk
include flow/checks.mk
include flow/images.mk
include flow/handoff.mk
include flow/study.mk

# ---------------------------------------------------------------------------

.PHONY: all clean-tile
all: tile-place

clean-tile:
	rm -rf $(TILE_DIR)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# The test command: model, cases, function at both levels, the tile through
# placement with its checks, the top's netlist, and the early sign-off runs
.PHONY: ci
ci:
	scripts/ci.sh
