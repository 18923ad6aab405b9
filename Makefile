# ============================================================================
# Makefile  Eibar-LJD build from RTL to placed databases
# ============================================================================

LEVEL         ?= ljd_slice
STAGE         ?= 6_detail

SHELL         := /bin/bash
OPENROAD      := openroad -no_init -no_splash -threads 8 -exit
YOSYS         := yosys

LEVELS        := ljd_slice ljd_top
STAGES        := synth floorplan pdn scan place stitch detail cts groute route final gds
SLICE         := build/ljd_slice
SLICE_VIEWS   := $(SLICE)/ljd_slice.lef $(SLICE)/ljd_slice_ss.lib $(SLICE)/ljd_slice_tt.lib $(SLICE)/ljd_slice_ff.lib \
                 $(SLICE)/ljd_slice.v $(SLICE)/ljd_slice.spef $(SLICE)/ljd_slice.sdc

RTL           := $(sort $(wildcard rtl/*.sv))
SYNTH_FILES   := $(sort $(wildcard flow/synth/*))
MACRO_LIBS    := $(sort $(wildcard macros/lib/*.lib))
SETTINGS      := flow/pnr/settings.tcl

# Kit views of the GDS stream
PLATFORM      := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE    ?= python3
KIT_LEFS      := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach name,fakeregfile_128x64 fakeram_256x128 fakeram_256x64,$(PLATFORM)/lef/$(name).lef)
KIT_GDS       := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Layout pictures are drawn without a display
export QT_QPA_PLATFORM := offscreen

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all $(STAGES) eco top-eco abstract check scan-sim signoff ci model rtl-equiv rtl-equiv-case clean FORCE \
        $(foreach level,slice top,$(addprefix $(level)-,$(STAGES) check))

all: detail

# ============================================================================
# Content stamps
# ============================================================================

# Each stage depends on a stamp that holds the hash of its inputs. The stamp
# is rewritten only when that hash changes, so a stage reruns on new content
# and never on a new date alone.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a stage script of level $*, with its log beside its database
define run
LEVEL=$* RESULTS=$(CURDIR)/build/$* SDC=flow/sdc/$*.sdc \
  $(OPENROAD) flow/pnr/$(1).tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
endef

FORCE:

# ============================================================================
# Stages
# ============================================================================

build/%/1_synth.sha: $(RTL) $(SYNTH_FILES) $(MACRO_LIBS) FORCE
	$(stamp)

build/%/1_synth.v: build/%/1_synth.sha
	DESIGN=$* OUT=$(CURDIR)/$@ $(YOSYS) -c flow/synth/synth.tcl > build/$*/1_synth.log 2>&1 \
	  || { tail -20 build/$*/1_synth.log; exit 1; }

build/%/2_floorplan.sha: build/%/1_synth.v $(SETTINGS) flow/pnr/levels/%.tcl flow/pnr/floorplan.tcl flow/pnr/levels/%_floorplan.tcl $(MACRO_LIBS) FORCE
	$(stamp)

build/%/2_floorplan.odb: build/%/2_floorplan.sha
	$(call run,floorplan)

build/%/3_pdn.sha: build/%/2_floorplan.odb $(SETTINGS) flow/pnr/levels/%.tcl flow/pnr/pdn.tcl flow/pnr/levels/%_pdn.tcl FORCE
	$(stamp)

build/%/3_pdn.odb: build/%/3_pdn.sha
	$(call run,pdn)

build/%/4_scan.sha: build/%/3_pdn.odb $(SETTINGS) flow/pnr/levels/%.tcl flow/pnr/scan_swap.tcl FORCE
	$(stamp)

build/%/4_scan.odb: build/%/4_scan.sha
	$(call run,scan_swap)

build/%/5_place.sha: build/%/4_scan.odb $(SETTINGS) flow/pnr/levels/%.tcl flow/pnr/global_place.tcl flow/sdc/%.sdc $(MACRO_LIBS) FORCE
	$(stamp)

build/%/5_place.odb: build/%/5_place.sha
	$(call run,global_place)

build/%/5_stitch.sha: build/%/5_place.odb $(SETTINGS) flow/pnr/levels/%.tcl flow/pnr/scan_stitch.tcl flow/sdc/%.sdc $(MACRO_LIBS) FORCE
	$(stamp)

# The stitch writes the chain description beside its database
build/%/5_stitch.odb: build/%/5_stitch.sha
	$(call run,scan_stitch)

build/ljd_slice/ljd_slice_chains.txt: build/ljd_slice/5_stitch.odb ;
build/ljd_top/ljd_top_chains.txt: build/ljd_top/5_stitch.odb ;

build/%/6_detail.sha: build/%/5_stitch.odb $(SETTINGS) flow/pnr/levels/%.tcl flow/pnr/detail_place.tcl flow/sdc/%.sdc $(MACRO_LIBS) FORCE
	$(stamp)

build/%/6_detail.odb: build/%/6_detail.sha
	$(call run,detail_place)

build/%/7_cts.sha: build/%/6_detail.odb $(SETTINGS) flow/pnr/levels/%.tcl flow/pnr/cts.tcl flow/sdc/%.sdc $(MACRO_LIBS) FORCE
	$(stamp)

build/%/7_cts.odb: build/%/7_cts.sha
	$(call run,cts)

build/%/8_groute.sha: build/%/7_cts.odb $(SETTINGS) flow/pnr/levels/%.tcl flow/pnr/global_route.tcl flow/sdc/%.sdc $(MACRO_LIBS) FORCE
	$(stamp)

build/%/8_groute.odb: build/%/8_groute.sha
	$(call run,global_route)

build/%/9_route.sha: build/%/8_groute.odb $(SETTINGS) flow/pnr/levels/%.tcl flow/pnr/detail_route.tcl FORCE
	$(stamp)

build/%/9_route.odb: build/%/9_route.sha
	$(call run,detail_route)

# Both levels mend hold and setup on their routed databases before the
# finish, in sessions of their own, since an extraction spoils the
# incremental route after it
ECO_SCRIPTS := flow/pnr/eco_extract.tcl flow/pnr/eco_buffers.tcl flow/pnr/eco.tcl

# Leave the hold buffers out and swap flavors on the routed database alone.
# Their route stopped with DRT-1231 at a scan enable pin in runs T16 and T17,
# and the retry in the same session routed nearly the whole top again.
TOP_ECO_BUFFERS := 0
ECO_BUFFERS      = $(if $(filter ljd_top,$*),$(TOP_ECO_BUFFERS),0)
ECO_STEPS        = eco_extract $(if $(filter 1,$(ECO_BUFFERS)),eco_buffers) eco

build/%/9_eco.sha: build/%/9_route.odb $(SETTINGS) flow/pnr/levels/%.tcl $(ECO_SCRIPTS) flow/sdc/%.sdc $(MACRO_LIBS) FORCE
	$(stamp)

build/ljd_top/9_eco.sha: flow/pnr/levels/ljd_top_hold.tcl $(SLICE_VIEWS)

build/%/9_eco.odb: build/%/9_eco.sha
	for step in $(ECO_STEPS); do \
	  LEVEL=$* RESULTS=$(CURDIR)/build/$* SDC=flow/sdc/$*.sdc ECO_BUFFERS=$(ECO_BUFFERS) \
	    $(OPENROAD) flow/pnr/$$step.tcl > build/$*/9_$$step.log 2>&1 \
	    || { tail -20 build/$*/9_$$step.log; exit 1; }; \
	done

build/%/final.sha: build/%/9_eco.odb $(SETTINGS) flow/pnr/levels/%.tcl flow/pnr/finish.tcl flow/sdc/%.sdc $(MACRO_LIBS) FORCE
	$(stamp)

# The finish also writes the extracted SPEF and its timing report
build/%/final.odb build/%/final.def: build/%/final.sha
	$(call run,finish)

build/%/final_gds.sha: build/%/final.def flow/gds/write_gds.py $(KIT_LEFS) $(KIT_GDS) FORCE
	$(stamp)

# The SRAMs of the kit have no layout, so their cells stay empty
build/%/final.gds: build/%/final_gds.sha
	$(PYTHON_EXE) flow/gds/write_gds.py --def build/$*/final.def --top $* --out $@ \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --allow-empty 'fake.*' \
	  $(addprefix --lef ,$(KIT_LEFS) $(if $(filter ljd_top,$*),$(SLICE)/ljd_slice.lef)) \
	  $(addprefix --gds ,$(KIT_GDS)) $(if $(filter ljd_top,$*),--block $(SLICE)/final.gds) \
	  > build/$*/final_gds.log 2>&1 || { tail -20 build/$*/final_gds.log; exit 1; }

# The top's tree and route stages run steps of their own
build/ljd_top/7_cts.sha: flow/pnr/levels/ljd_top_before_tree.tcl flow/pnr/levels/ljd_top_after_tree.tcl \
                          flow/pnr/levels/ljd_top_tree_hold.tcl flow/pnr/levels/ljd_top_hold.tcl
build/ljd_top/8_groute.sha: flow/pnr/levels/ljd_top_after_route.tcl flow/pnr/levels/ljd_top_hold.tcl

# The top places each slice as a hardened block
build/ljd_top/2_floorplan.sha build/ljd_top/5_place.sha build/ljd_top/6_detail.sha: $(SLICE_VIEWS)
build/ljd_top/7_cts.sha build/ljd_top/8_groute.sha build/ljd_top/final.sha: $(SLICE_VIEWS)
build/ljd_top/final_gds.sha: $(SLICE)/final.gds $(SLICE)/ljd_slice.lef

# The top's chain description repeats the slices' chains
build/ljd_top/5_stitch.sha: $(SLICE)/ljd_slice_chains.txt

# ============================================================================
# Slice views for the top
# ============================================================================

# One session a corner, since a session with several corners loaded writes
# the slow clock-to-output into every view. The SS session runs first and
# extracts the SPEF that the other two read.
$(SLICE)/views.sha: $(SLICE)/final.odb $(SETTINGS) flow/pnr/levels/ljd_slice.tcl flow/pnr/slice_views.tcl flow/sdc/ljd_slice.sdc $(MACRO_LIBS) FORCE
	$(stamp)

$(SLICE_VIEWS) &: $(SLICE)/views.sha
	for corner in ss tt ff; do \
	  LEVEL=ljd_slice RESULTS=$(CURDIR)/$(SLICE) SDC=flow/sdc/ljd_slice.sdc CORNER=$$corner \
	    $(OPENROAD) flow/pnr/slice_views.tcl > $(SLICE)/views_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE)/views_$$corner.log; exit 1; }; \
	done

# ============================================================================
# Targets
# ============================================================================

synth:     build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_floorplan.odb
pdn:       build/$(LEVEL)/3_pdn.odb
scan:      build/$(LEVEL)/4_scan.odb
place:     build/$(LEVEL)/5_place.odb
stitch:    build/$(LEVEL)/5_stitch.odb
detail:    build/$(LEVEL)/6_detail.odb
cts:       build/$(LEVEL)/7_cts.odb
groute:    build/$(LEVEL)/8_groute.odb
route:     build/$(LEVEL)/9_route.odb
eco:       build/$(LEVEL)/9_eco.odb
final:     build/$(LEVEL)/final.odb
gds:       build/$(LEVEL)/final.gds
abstract:  $(SLICE_VIEWS)

# The check reads the detailed placement, or STAGE=5_place for CI
check: build/$(LEVEL)/$(STAGE).odb
	LEVEL=$(LEVEL) RESULTS=$(CURDIR)/build/$(LEVEL) ODB=$< \
	  $(OPENROAD) flow/check/floorplan_check.tcl

# Static patterns, since make skips implicit rules for phony targets
$(addprefix slice-,$(STAGES) check): slice-%:
	$(MAKE) $* LEVEL=ljd_slice

$(addprefix top-,$(STAGES) eco check): top-%:
	$(MAKE) $* LEVEL=ljd_top

# Shift, capture and unload through every chain of a level's netlists,
# written from the databases of SCAN_STAGE
SCAN_STAGE ?= 6_detail
scan-sim: build/$(LEVEL)/$(SCAN_STAGE).odb build/$(LEVEL)/$(LEVEL)_chains.txt \
          $(if $(filter ljd_top,$(LEVEL)),$(SLICE)/$(SCAN_STAGE).odb)
	tclsh tb/scan/scan_sim.tcl $(LEVEL) $(SCAN_STAGE)

# The bump array of the top's power grid, as signoff's power sources. The
# committed copy in signoff/ must equal this one, which signoff's rebuilt
# check judges.
build/ljd_top/ljd_top.bumps.toml: build/ljd_top/3_pdn.odb flow/pnr/bump_sources.py
	python3 flow/pnr/bump_sources.py build/ljd_top/3_pdn_bumps.csv $@

# Both levels to GDS, then signoff and the own checks, outside CI
signoff:
	bash flow/ci/signoff.sh

# The top's RTL against its synthesized netlist, with models of the clock
# unit's kit cells, in place of signoff's rtl check
rtl-equiv: build/ljd_top/1_synth.v
	python3 flow/check/rtl_equiv.py $<

# The same check on a copy with one cell of another function, which must fail
rtl-equiv-case: build/ljd_top/1_synth.v
	python3 tests/cases/rtl_equiv/wrong_netlist.py $< build/ljd_top/rtl_equiv_case/1_synth.v
	! WORK=build/ljd_top/rtl_equiv_case/work python3 flow/check/rtl_equiv.py build/ljd_top/rtl_equiv_case/1_synth.v

model:
	$(MAKE) -C model/murphi all

ci:
	bash flow/ci/ci.sh

clean:
	rm -rf $(addprefix build/,$(LEVELS))

include flow/views/views.mk
