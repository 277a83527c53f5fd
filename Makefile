# Build of the fmbconv block: synthesis to GDS, the hand-off views and sign-off

DESIGN      := fmbconv
BUILD_DIR   ?= build/$(DESIGN)

RTL_FILES   := $(sort $(wildcard rtl/*.sv))
SDC_FILE    := constraints/fmbconv.sdc
RESULTS     := $(BUILD_DIR)/results
REPORTS     := $(BUILD_DIR)/reports
LOGS        := $(BUILD_DIR)/logs
HASHES      := $(BUILD_DIR)/hashes
THREADS     := 8

# Platform
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
VT_TAGS      := L SL
SC_LEFS      := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
slow_libs     = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
LIB_FILES    := $(call slow_libs,LVT) $(call slow_libs,SLVT)
corner_libs   = $(subst _SS_,_$(2)_,$(call slow_libs,$(1)))
FAST_LIB_FILES    := $(call corner_libs,LVT,FF) $(call corner_libs,SLVT,FF)
TYPICAL_LIB_FILES := $(call corner_libs,LVT,TT) $(call corner_libs,SLVT,TT)
MACROS       := fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram_32x46
MACRO_LEFS   := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
MACRO_LIB_FILES := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
RC_FILE      := $(PLATFORM_DIR)/setRC.tcl
TRACKS_FILE  := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RCX_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Cells kept out of synthesis and repair
# The plain flops without a scan twin and the smallest drive strengths stay out;
# scan flops come in only by the swap after the floorplan.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF*

export DESIGN RTL_FILES SDC_FILE THREADS PLATFORM_DIR TECH_LEF SC_LEFS LIB_FILES MACRO_LEFS MACRO_LIB_FILES \
       RC_FILE TRACKS_FILE DONT_USE_CELLS FAST_LIB_FILES TYPICAL_LIB_FILES RCX_RULES
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export LOGS_DIR    := $(LOGS)
FINAL       := $(BUILD_DIR)/final
VIEWS       := $(BUILD_DIR)/views
export FINAL_DIR := $(FINAL)
export VIEWS_DIR := $(VIEWS)

FLOW_COMMON := flow/load.tcl flow/settings.tcl flow/checks.tcl $(SDC_FILE)

include tools/tools.mk
include tools/sim.mk
FLOW_COMMON += $(LAYOUT_HOOKS)

# Stages
.PHONY: all synth floorplan place_global scan place cts route_global route finish views equivalence picture \
        check_floorplan test_floorplan_check clean
all: finish views
synth:        $(RESULTS)/1_synth.v
floorplan:    $(RESULTS)/2_floorplan.odb
place_global: $(RESULTS)/3_place_global.odb
scan:         $(RESULTS)/4_scan.odb
place:        $(RESULTS)/5_place.odb
cts:          $(RESULTS)/6_cts.odb
route_global: $(RESULTS)/7_route_global.odb
route:        $(RESULTS)/8_route.odb
finish:       $(FINAL)/$(DESIGN).gds
views:        $(VIEWS)/$(DESIGN).lef

# Content hashes
# Each stage hashes its inputs and its settings; the hash file is rewritten only
# when they change, so a stage reruns on new content and not on a new date.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's/ .*//'; printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_VARS = $(DESIGN) $(THREADS) $(LIB_FILES) $(MACRO_LIB_FILES) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(DONT_USE_CELLS)
LATE_VARS = $(FLOW_VARS) $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES) $(RCX_RULES)

$(HASHES)/synth: FORCE
	$(call hash_inputs,$(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(SYNTH_NAMES),$(FLOW_VARS) $(SYNTH_DONT_USE))
$(HASHES)/floorplan: FORCE | $(RESULTS)/1_synth.v
	$(call hash_inputs,$(RESULTS)/1_synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pins_frozen.tcl flow/power.tcl flow/scan_swap.tcl,$(FLOW_VARS))
$(HASHES)/place_global: FORCE | $(RESULTS)/2_floorplan.odb
	$(call hash_inputs,$(RESULTS)/2_floorplan.odb $(FLOW_COMMON) flow/place_global.tcl flow/spares.tcl,$(FLOW_VARS))
$(HASHES)/scan: FORCE | $(RESULTS)/3_place_global.odb
	$(call hash_inputs,$(RESULTS)/3_place_global.odb $(FLOW_COMMON) flow/scan_stitch.tcl flow/scan_trace.tcl,$(FLOW_VARS))
$(HASHES)/place: FORCE | $(RESULTS)/4_scan.odb
	$(call hash_inputs,$(RESULTS)/4_scan.odb $(FLOW_COMMON) flow/place_detail.tcl,$(FLOW_VARS))

$(HASHES)/cts: FORCE | $(RESULTS)/5_place.odb
	$(call hash_inputs,$(RESULTS)/5_place.odb $(FLOW_COMMON) flow/cts.tcl flow/scan_order.tcl flow/scan_trace.tcl flow/clock_copies.tcl,$(LATE_VARS))
$(HASHES)/route_global: FORCE | $(RESULTS)/6_cts.odb
	$(call hash_inputs,$(RESULTS)/6_cts.odb $(FLOW_COMMON) flow/route_global.tcl,$(LATE_VARS))
$(HASHES)/route: FORCE | $(RESULTS)/7_route_global.odb
	$(call hash_inputs,$(RESULTS)/7_route_global.odb $(FLOW_COMMON) flow/route_detail.tcl,$(LATE_VARS))
$(HASHES)/finish: FORCE | $(RESULTS)/8_route.odb
	$(call hash_inputs,$(RESULTS)/8_route.odb $(FLOW_COMMON) flow/finish.tcl flow/hold_buffers.tcl flow/sram_hold.tcl flow/spares_check.tcl flow/finish_gds.py,$(LATE_VARS) $(KLAYOUT_TECH) $(CELL_GDS))
$(HASHES)/views: FORCE | $(RESULTS)/9_final.odb
	$(call hash_inputs,$(RESULTS)/9_final.odb $(FLOW_COMMON) flow/views.tcl flow/views_corner.tcl,$(LATE_VARS))

$(RESULTS)/1_synth.v: $(HASHES)/synth
	$(call run_synth)
$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def &: $(HASHES)/floorplan
	$(call run_layout,floorplan)
$(RESULTS)/3_place_global.odb: $(HASHES)/place_global
	$(call run_layout,place_global)
$(RESULTS)/4_scan.odb $(RESULTS)/4_scan.v $(RESULTS)/4_scan.def &: $(HASHES)/scan
	$(call run_layout,scan_stitch)
$(RESULTS)/5_place.odb $(RESULTS)/5_place.def &: $(HASHES)/place
	$(call run_layout,place_detail)
$(RESULTS)/6_cts.odb: $(HASHES)/cts
	$(call run_layout,cts)
$(RESULTS)/7_route_global.odb: $(HASHES)/route_global
	$(call run_layout,route_global)
$(RESULTS)/8_route.odb: $(HASHES)/route
	$(call run_layout,route_detail)

# Final layout
# Fill, the last checks, the DEF and the netlist come from the router's
# database; the GDS is merged from the DEF and the cells' layouts.
$(RESULTS)/9_final.odb $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v &: $(HASHES)/finish
	@mkdir -p $(FINAL)
	$(call run_layout,finish)
$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).def flow/finish_gds.py
	$(call run_gds_merge,$(FINAL)/$(DESIGN).def,$@)

# Hand-off views
# The LEF, netlist, SPEF and SDC of each mode come from one session; each
# Liberty model, one for each corner and mode, from a session of its own.
$(VIEWS)/$(DESIGN).lef: $(HASHES)/views
	@mkdir -p $(VIEWS)
	$(call run_layout,views)
	$(call run_view_corner,slow,func)
	$(call run_view_corner,typical,func)
	$(call run_view_corner,fast,func)
	$(call run_view_corner,slow,shift)
	$(call run_view_corner,typical,shift)
	$(call run_view_corner,fast,shift)

# Continuous integration
# The flow through scan stitching after the first global placement, with its
# checks, the floorplan check on that placement, and the proof that the
# stitched netlist equals the RTL.
.PHONY: ci
ci:
	$(MAKE) scan
	$(MAKE) check_floorplan PLACED_DEF=$(RESULTS)/4_scan.def
	$(MAKE) test_floorplan_check PLACED_DEF=$(RESULTS)/4_scan.def
	$(MAKE) equivalence

equivalence: $(RESULTS)/4_scan.v
	$(call run_equivalence,$(RESULTS)/4_scan.v,equivalence)

# The synthesis against the RTL. Sign-off's equiv check compares the final
# netlist with this synthesis, so the two proofs join the layout to the RTL.
.PHONY: equivalence_release
equivalence_release: $(RESULTS)/1_synth.v
	$(call run_equivalence,$(RESULTS)/1_synth.v,equivalence)

# The final netlist against the RTL, directly. The job's copy of the netlist
# names the renamed array bits as the reference does.
.PHONY: equivalence_final
equivalence_final: $(FINAL)/$(DESIGN).v
	$(call run_equivalence,$(FINAL)/$(DESIGN).v,equivalence_final,$(RESULTS)/1_synth_registers.tsv)

# Frozen pins, from the abstract of release 1.0
.PHONY: pins_frozen
pins_frozen:
	git show 1.0:views/$(DESIGN).lef > $(BUILD_DIR)/release_1.0.lef
	python3 flow/freeze_pins.py $(BUILD_DIR)/release_1.0.lef "release 1.0 (commit cf0a70a)" > flow/pins_frozen.tcl

# Views and checks
# The picture and the floorplan check run in OpenROAD, from the DEF.
OPENROAD_VIEW = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD_DIR))/xdg openroad -no_splash -exit
picture: $(REPORTS)/final.png doc/images/routed.png doc/images/spares.png
$(REPORTS)/5_place.png: $(RESULTS)/5_place.def flow/picture.tcl
	@mkdir -p -m 700 $(BUILD_DIR)/xdg
	PICTURE_DEF=$< PICTURE_FILE=$@ $(OPENROAD_VIEW) flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -20 $(LOGS)/picture.log; exit 1; }
$(REPORTS)/final.png: $(FINAL)/$(DESIGN).def flow/picture.tcl
	@mkdir -p -m 700 $(BUILD_DIR)/xdg
	PICTURE_DEF=$< PICTURE_FILE=$@ $(OPENROAD_VIEW) flow/picture.tcl > $(LOGS)/picture_final.log 2>&1 \
	  || { tail -20 $(LOGS)/picture_final.log; exit 1; }
	@# On a loaded machine the offscreen drawing can end before the cells are drawn.
	@test $$(stat -c %s $@) -gt 500000 || { echo "picture: $@ holds no cells"; rm -f $@; exit 1; }
# The committed pictures of the routed block, made small: as routed, and
# with the spare clusters (white), revision ties (orange) and SRAM clock
# gates (filled yellow) marked
doc/images/routed.png: $(REPORTS)/final.png
	convert $< -resize 900x -colors 64 -strip $@
$(REPORTS)/final_spares.png: $(REPORTS)/final.png $(FINAL)/$(DESIGN).def flow/picture_marks.py
	python3 flow/picture_marks.py $(FINAL)/$(DESIGN).def $< $@
doc/images/spares.png: $(REPORTS)/final_spares.png
	convert $< -resize 1200x -colors 64 -strip $@
PLACED_DEF ?= $(RESULTS)/5_place.def
check_floorplan: $(RESULTS)/2_floorplan.def $(PLACED_DEF)
	@CHECK_STAGE=floorplan CHECK_DEF=$(RESULTS)/2_floorplan.def openroad -no_splash -exit flow/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan.log 2>&1; status=$$?; grep '^check_floorplan\|^FAULT\|^Error' $(LOGS)/check_floorplan.log; \
	  exit $$status
	@CHECK_STAGE=placed CHECK_DEF=$(PLACED_DEF) openroad -no_splash -exit flow/check_floorplan.tcl \
	  > $(LOGS)/check_placed.log 2>&1; status=$$?; grep '^check_floorplan\|^FAULT\|^Error' $(LOGS)/check_placed.log; \
	  exit $$status
test_floorplan_check: $(PLACED_DEF)
	tests/floorplan_check/moved_port.sh $<

# Sign-off
# The build from the RTL to the GDS and the views, then the sign-off command
# and the project's own checks with the equivalence of the synthesis and of
# the final netlist. Both always run, and the target fails if either does.
.PHONY: signoff
signoff:
	$(MAKE) synth finish views
	@mkdir -p $(LOGS)
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) > $(LOGS)/signoff.log 2>&1; verdict=$$?; tail -60 $(LOGS)/signoff.log; \
	  $(MAKE) own_checks equivalence_release equivalence_final; checks=$$?; exit $$((verdict || checks))

clean:
	rm -rf $(BUILD_DIR)

FORCE:
.PHONY: FORCE

# Own checks
include tools/checks.mk
include checks/checks.mk

include doc/doc.mk

# Landing tests, as CI runs them
.PHONY: test
test:
	tests/run_all.sh
